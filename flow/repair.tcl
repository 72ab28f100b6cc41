# Timing repair on the routed database

source flow/common.tcl
source flow/corners.tcl
source flow/diodes.tcl

load_stage route
set check_report $build_dir/repair_checks.rpt
file delete $check_report
set_routing_layers -signal $::env(ROUTING_LAYERS)
read_constraints_after_tree
set_parasitics_and_derates
set block [ord::get_db_block]

# Time the extracted wires
read_corner_spefs route
report_corners $build_dir/repair_before.rpt
write_summary $build_dir/repair_before_summary.rpt

# Note each cell's master, place and nets, to find the nets that the repair touches
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $states
}
set before [cell_states]

# Repair load, slew, setup and hold on the extracted wires
# New and changed nets fall back to estimates from their global routes.
global_route -start_incremental

# Pad the early subtrees of the clock tree on the extracted wires (flow/clock_sizing.tcl), in the
# partition's build only: an ECO keeps its frozen tree
if {[info exists ::env(CLOCK_PAD_SPREAD)] && ![info exists ::env(LOCK_UNCHANGED)]} {
    source flow/clock_sizing.tcl
    set pads [pad_routed_clock sg13g2_buf_4 $::env(CLOCK_PAD_SPREAD) 0.12 $::env(SETUP_MARGIN)]
    # Connect the new buffers' supplies before holding them, since global_connect skips a dont_touch cell
    global_connect
    foreach inst [$block getInsts] {
        if {[string match clkroute_pad* [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
    }
    puts "repair: $pads clock buffers put in front of early gates and leaves"
}
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
# Pin swaps are left out: on nets that keep their extracted wires they read better than they route, and
# on the second full pass's partition they took a repair that read +0.101 ns to -0.159 ns once extracted.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffering -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5 -verbose

# Hold the cells that the repair left alone in place while the new and resized ones are legalized
# An ECO must leave the frozen placement as it was, and the legalizer otherwise shifts neighbours too.
set locked {}
if {[info exists ::env(LOCK_UNCHANGED)]} {
    set current [cell_states]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[lrange [dict get $before $name] 0 1] ne [lrange [dict get $current $name] 0 1]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "repair: [llength $locked] unchanged cells held in place"
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "repair: [llength [place_block_diodes {PLACED FIRM LOCKED COVER}]] antenna diodes beside guarded pins that the repair moved"
global_connect
set problems {}
if {[catch {check_placement -verbose} message]} { lappend problems $message }
record_check "placement legal after repair" $problems
check_block_diodes

# Strip the wires of every net whose cells were added, resized, moved or reconnected, then route them again
set after [cell_states]
set touched {}
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "repair: [dict size $after] cells, [expr {[dict size $after] - [dict size $before]}] added, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build_dir/repair_congestion.rpt
set route_options [list -output_drc $build_dir/repair_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options

# Repair what antenna violations the new routes left
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    global_connect
    detailed_route {*}$route_options
}
report_to $build_dir/repair_antennas.rpt { check_antennas -verbose -report_violating_nets }
set antenna_nets [check_antennas]

# Count the router's violations
set violations 0
if {[file exists $build_dir/repair_drc.rpt]} {
    set stream [open $build_dir/repair_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
}
puts "repair: $violations violations after detailed routing, $antenna_nets nets with antenna violations"

write_db $build_dir/repair.odb
write_summary $build_dir/repair.rpt [list drc_violations $violations antenna_nets $antenna_nets nets_rerouted [dict size $touched]]
