# One slow leaf clock buffer

# Slow the cell that clocks the latest register, so that the skew grows by the whole 0.6 ns.
set slowdown 0.6

# find the latest register
set latest ""
set latest_arrival -1
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > $latest_arrival} {
        set latest $pin
        set latest_arrival $arrival
    }
}
if {$latest eq ""} { error "no register has a clock arrival" }

# find the cell that drives its clock
set output [get_pins -of_objects [get_nets -of_objects $latest] -filter "direction == output"]
if {[llength $output] != 1} { error "[get_full_name $latest] has no single clock driver" }
set leaf [get_cells -of_objects $output]
set input ""
foreach pin [get_pins -of_objects $leaf -filter "direction == input"] {
    if {[sta::is_clock $pin]} { set input $pin }
}
if {$input eq ""} { error "[get_full_name $leaf] has no clock input" }

# Set each arc to its own delay plus the slowdown, because set_assigned_delay takes absolute values.
foreach edge {rise fall} {
    set delay [expr {[get_property $output arrival_max_$edge] - [get_property $input arrival_max_$edge] + $slowdown}]
    sta::set_assigned_delay -cell -$edge -from $input -to $output $delay
}
puts "clock_tree: case slows [get_full_name $leaf] ([get_property $leaf ref_name]) in front of [get_full_name $latest] by $slowdown ns"
puts [format "FIGURE clock_case_slowdown %s core_clk %s %.3f" $level $corner $slowdown]
