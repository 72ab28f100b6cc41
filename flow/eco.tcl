# Kit-update ECO on the frozen routed database

source flow/common.tcl
source flow/corners.tcl
source flow/diodes.tcl

load_stage frozen
set check_report $build_dir/eco_checks.rpt
file delete $check_report
set_routing_layers -signal $::env(ROUTING_LAYERS)
read_constraints_after_tree
set_parasitics_and_derates
set block [ord::get_db_block]

# Time the frozen wires as extracted with the kit's rules
read_corner_spefs frozen
write_summary $build_dir/eco_frozen.rpt

# Raise the frozen wires' capacitance by the update's 10%, as a stand-in for their new extraction
# The partition's wires lie on Metal1 to Metal5, where this is the update itself. The top's TopMetal1
# wires rise by 6% only, so there it errs on the safe side.
set update_factor 1.10
foreach corner $::corners {
    set stream [open $build_dir/frozen_$corner.spef]
    set text [read $stream]
    close $stream
    if {![regexp {\*C_UNIT\s+(\S+)\s+PF} $text -> unit]} { fail "frozen_$corner.spef has no capacitance unit in pF" }
    regsub {\*C_UNIT\s+\S+\s+PF} $text "*C_UNIT [expr {$unit * $update_factor}] PF" text
    set stream [open $build_dir/update_$corner.spef w]
    puts -nonewline $stream $text
    close $stream
}
read_corner_spefs update
write_summary $build_dir/eco_update.rpt

# Sort the banned instances by class
set banned [read_list $::env(BANNED_CELLS)]
set classes {a221oi mux4 ebufn einvn}
foreach class $classes { set found($class) {} }
set unknown {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $banned} continue
    if {![regexp {^sg13g2_([a-z0-9]+)_\d+$} $master -> class] || $class ni $classes} {
        lappend unknown "[$inst getName] ($master)"
        continue
    }
    lappend found($class) $inst
}
foreach class $classes {
    puts "eco: [llength $found($class)] banned $class instances"
}
if {[llength $unknown]} {
    fail "banned cells without a replacement rule: [join [lrange $unknown 0 9] {, }]"
}

# Refuse tri-state drivers
# No allowed cell drives a shared bus, so these need a change of the netlist, not a swap.
set tristate {}
foreach class {ebufn einvn} {
    foreach inst $found($class) { lappend tristate "[$inst getName] ([[$inst getMaster] getName])" }
}
if {[llength $tristate]} {
    fail "[llength $tristate] tri-state cells have no same-function replacement: [join [lrange $tristate 0 9] {, }]"
}

# Refuse a replacement that the update bans too
set replacements {sg13g2_a22oi_1 sg13g2_nor2b_1 sg13g2_a21o_1 sg13g2_a21oi_1 sg13g2_mux2_1}
foreach master $replacements {
    if {$master in $banned} { fail "replacement cell $master is banned too" }
    if {[[ord::get_db] findMaster $master] eq "NULL"} { fail "replacement cell $master is not in the library" }
}

# Find the worst setup slack at each input of a cell, in ns
proc input_slacks {inst} {
    set slacks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set slack [get_property [get_pins [$inst getName]/$pin] slack_max]
        if {![string is double -strict $slack]} { set slack 1e30 }
        dict set slacks $pin $slack
    }
    return $slacks
}

# Pick the pin with the least slack
proc critical_pin {slacks} {
    set worst {}
    dict for {pin slack} $slacks {
        if {$worst eq {} || $slack < [dict get $slacks $worst]} { set worst $pin }
    }
    return $worst
}

# Choose each a221oi's replacement by its critical input while the frozen timing is loaded
# The pair keeps the critical input on one inverting stage, as in the a221oi. For C1 that is the nor2b's
# A input behind an a22oi of the four AND inputs. For an AND pair it is the a21oi's A inputs behind an
# a21o of the other pair and C1.
set plans {}
foreach inst $found(a221oi) {
    set slacks [input_slacks $inst]
    set pin [critical_pin $slacks]
    switch -glob $pin {
        C1 { set plan a22oi_nor2b }
        A* { set plan a21o_a21oi_A }
        B* { set plan a21o_a21oi_B }
        default { fail "[$inst getName] has no critical input" }
    }
    lappend plans [list $inst $plan $pin [dict get $slacks $pin]]
}
foreach inst $found(mux4) {
    lappend plans [list $inst mux2_tree {} {}]
}

# Note each cell's master, place and nets, to count what the ECO changed
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

# Tell whether a cell kept its master and place
proc kept_place {before after name} {
    if {![dict exists $before $name] || ![dict exists $after $name]} { return 0 }
    return [expr {[lrange [dict get $before $name] 0 2] eq [lrange [dict get $after $name] 0 2]}]
}

# Remove the fill, then note the frozen cells
remove_fillers
set before [cell_states]
global_route -start_incremental

# Make a cell at the old cell's place, with its orientation
proc make_cell {name master old offset} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} { fail "cannot create cell $name" }
    lassign [$old getLocation] x y
    $cell setOrient [$old getOrient]
    $cell setLocation [expr {$x + $offset}] $y
    $cell setPlacementStatus PLACED
    return $cell
}

# Connect a new cell's pins, each to the net of an old pin or to a new net: {pin old_pin_or_net ...}
proc connect_cell {cell old_nets connections} {
    foreach {pin source} $connections {
        set iterm [$cell findITerm $pin]
        if {$iterm eq "NULL"} { fail "[[$cell getMaster] getName] has no pin $pin" }
        set net [expr {[dict exists $old_nets $source] ? [dict get $old_nets $source] : $source}]
        if {$net eq "NULL"} continue
        $iterm connect $net
    }
}

# List the net on each signal pin of the old cell
proc pin_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    return $nets
}

# Make a net for a new cell's output
proc make_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { fail "cannot create net $name" }
    return $net
}

# Swap the banned cells
set added {}
set removed {}
set choice_lines {}
foreach plan $plans {
    lassign $plan inst kind pin slack
    set name [$inst getName]
    set old_master [[$inst getMaster] getName]
    set nets [pin_nets $inst]
    switch $kind {
        a22oi_nor2b {
            set mid [make_net eco_${name}_n]
            set a [make_cell eco_${name}_a sg13g2_a22oi_1 $inst 0]
            set b [make_cell eco_${name}_b sg13g2_nor2b_1 $inst [[$a getMaster] getWidth]]
            connect_cell $a $nets [list A1 A1 A2 A2 B1 B1 B2 B2 Y $mid]
            connect_cell $b $nets [list A C1 B_N $mid Y Y]
            set new [list $a $b]
        }
        a21o_a21oi_A {
            set mid [make_net eco_${name}_n]
            set a [make_cell eco_${name}_a sg13g2_a21o_1 $inst 0]
            set b [make_cell eco_${name}_b sg13g2_a21oi_1 $inst [[$a getMaster] getWidth]]
            connect_cell $a $nets [list A1 B1 A2 B2 B1 C1 X $mid]
            connect_cell $b $nets [list A1 A1 A2 A2 B1 $mid Y Y]
            set new [list $a $b]
        }
        a21o_a21oi_B {
            set mid [make_net eco_${name}_n]
            set a [make_cell eco_${name}_a sg13g2_a21o_1 $inst 0]
            set b [make_cell eco_${name}_b sg13g2_a21oi_1 $inst [[$a getMaster] getWidth]]
            connect_cell $a $nets [list A1 A1 A2 A2 B1 C1 X $mid]
            connect_cell $b $nets [list A1 B1 A2 B2 B1 $mid Y Y]
            set new [list $a $b]
        }
        mux2_tree {
            set low [make_net eco_${name}_na]
            set high [make_net eco_${name}_nb]
            set width [[[ord::get_db] findMaster sg13g2_mux2_1] getWidth]
            set a [make_cell eco_${name}_a sg13g2_mux2_1 $inst 0]
            set b [make_cell eco_${name}_b sg13g2_mux2_1 $inst $width]
            set c [make_cell eco_${name}_c sg13g2_mux2_1 $inst [expr {2 * $width}]]
            connect_cell $a $nets [list A0 A0 A1 A1 S S0 X $low]
            connect_cell $b $nets [list A0 A2 A1 A3 S S0 X $high]
            connect_cell $c $nets [list A0 $low A1 $high S S1 X X]
            set new [list $a $b $c]
        }
    }
    odb::dbInst_destroy $inst
    lappend removed $name
    foreach cell $new { lappend added [$cell getName] }
    lappend choice_lines [format "%-12s %-16s %-14s %-4s %s" $name $old_master $kind $pin $slack]
}
global_connect

# Delay the clock of the registers that end the update's setup misses, inside the frozen tree's spread
# On the partition these are mostly the derotator's sample registers, which the input phase reaches
# through about 25 levels of logic, while their own paths keep about 4 ns. Each round puts one
# sg13g2_buf_2 (about 0.1 ns) in front of the clock pin of each register still short of the setup margin
# whose paths onward keep 1 ns of setup slack. A buffer that would clock its register later than the
# latest sink of its clock before the ECO, less a guard, is taken out again, so that the ECO keeps the
# frozen tree's skew (release 1.2: with two buffers a round and no bound, the partition's skew rose from
# 0.368 to 0.820 ns). Each register gets a buffer of its own, since a leaf's registers can lie far apart:
# one buffer for the short registers of a leaf drove three of them up to 225 um apart, and routed it
# clocked shifted_i_odd[5] at 2.749 ns (with derates), about 0.13 ns later than its estimate here, where
# the new net's wire is not yet known; the partition's skew then read 0.437 ns. The guard of 0.06 ns
# keeps room for the wire of the new nets. The repair stage mends the hold that the delays cost.
source flow/clock_sizing.tcl
map_clock_pins
set latest {}
dict for {clock values} [clock_sink_latencies] {
    dict set latest $clock [tcl::mathfunc::max {*}$values]
    puts [format "eco: %s sinks from %.3f to %.3f ns before the clock delays" $clock \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set skew_guard 0.06
set skew_group 0
set skew_kept 0
set skew_undone 0
for {set round 1} {$round <= 4} {incr round} {
    set late_pins {}
    foreach cell [get_cells -filter "ref_name =~ sg13g2_*df*" *] {
        set name [get_full_name $cell]
        set slack [get_property [get_pins $name/D] slack_max]
        if {![string is double -strict $slack] || $slack >= $::env(SETUP_MARGIN)} continue
        set onward [get_property [get_pins $name/Q] slack_max]
        if {![string is double -strict $onward] || $onward < 1.0} continue
        set clock_pin [find_clock_pin $name/CLK]
        dict set late_pins $name [list [list $name $clock_pin]]
    }
    set delayed 0
    dict for {net_name members} $late_pins {
        set pins [lmap member $members {lindex $member 1}]
        set load [sta::sta_to_db_pin [lindex $pins 0]]
        set old_net [$load getNet]
        set buffer_name eco_skew_$skew_group
        set new_net_name eco_skew_net_$skew_group
        incr skew_group
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -buffer_name $buffer_name -net_name $new_net_name
        # The resizer may add a number to the names that it is given, so the new net is found from a load
        mark_clock_net $load
        set new_net [$load getNet]
        set buffer NULL
        foreach iterm [$new_net getITerms] {
            if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
        }
        if {$new_net eq $old_net || $buffer eq "NULL"} { fail "insert_buffer put no buffer in front of [lindex $members 0 0]" }
        set buffer_name [$buffer getName]
        # Read the registers' clock arrival behind the new buffer
        set over {}
        foreach member $members {
            lassign $member name pin
            set clocks [get_property $pin clocks]
            if {[llength $clocks] != 1} { fail "$name/CLK has [llength $clocks] clocks" }
            set arrival [get_property $pin arrival_max_rise]
            set bound [expr {[dict get $latest [get_name [lindex $clocks 0]]] - $skew_guard}]
            if {$arrival > $bound} { lappend over [format "%s %.3f > %.3f" $name $arrival $bound] }
        }
        if {$over eq {}} {
            incr delayed [llength $members]
            incr skew_kept
            continue
        }
        # Take the buffer out again: the loads go back to the net that it split
        foreach iterm [$new_net getITerms] {
            if {[$iterm getInst] eq $buffer} continue
            $iterm disconnect
            $iterm connect $old_net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $new_net
        incr skew_undone
        puts "eco: round $round took $buffer_name out again: [join $over {, }]"
    }
    puts "eco: round $round delayed the clock of $delayed registers, slow WNS [format %.3f [expr {[sta::worst_slack_scene slow max] * 1e9}]] ns"
    if {$delayed == 0} break
}
puts "eco: $skew_kept clock delay buffers kept, $skew_undone taken out for the frozen latest sink less $skew_guard ns"
write_summary $build_dir/eco_skew.rpt

# Repair load, slew and setup on the raised wires, by sizing and buffering
# The new nets fall back to estimates from their global routes. Pin swaps are left out, since on wires
# that keep their old parasitics they read better than they route.
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_pin_swap -verbose

# Give each one-size gate short of setup a twin that takes the farther half of its loads
# The kit has its xor and xnor gates in one size, and on the derotator's paths from the input phase one
# of them drives eight loads with a 0.6 ns edge. The resizer cannot buffer there (RSZ-0075: the new nets
# have no estimate). The twin has the same inputs, so both halves of the loads keep one gate delay.
set twins 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_xnor2_1 sg13g2_xor2_1}} continue
    set output [$inst findITerm [expr {$master eq "sg13g2_xor2_1" ? "X" : "Y"}]]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set slack [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max]
    if {![string is double -strict $slack] || $slack >= $::env(SETUP_MARGIN)} continue
    lassign [$inst getLocation] x y
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] located load_x load_y
        lappend loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $iterm]
    }
    if {[llength $loads] < 3 || [llength [$net getBTerms]] > 0} continue
    set twin [make_cell eco_twin_$twins $master $inst [[$inst getMaster] getWidth]]
    set nets [pin_nets $inst]
    connect_cell $twin $nets [list A A B B]
    set twin_net [make_net eco_twin_${twins}_n]
    [$twin findITerm [[$output getMTerm] getName]] connect $twin_net
    set moved [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
    foreach entry $moved {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $twin_net
    }
    puts [format "eco: %s (%s, slack %.3f ns) gives %d of its %d loads to eco_twin_%d" [$inst getName] $master \
        $slack [llength $moved] [llength $loads] $twins]
    incr twins
}
puts "eco: $twins one-size gates twinned"
global_connect
write_summary $build_dir/eco_repair.rpt

# Check the new cells' supplies
set current [cell_states]
set added {}
dict for {name state} $current {
    if {![dict exists $before $name]} { lappend added $name }
}
set open {}
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend open "$name/[[$iterm getMTerm] getName] is open" }
    }
}
record_check "new cells' supply pins connected" $open

# Legalize the new and resized cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {![kept_place $before $current [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "eco: [llength $locked] cells held in place, [llength $added] new cells"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength [place_block_diodes {PLACED FIRM LOCKED COVER}]] antenna diodes beside guarded pins that the swap or the repair moved"
global_connect
set problems {}
if {[catch {check_placement -verbose} message]} { lappend problems $message }
record_check "placement legal after the swap" $problems
check_block_diodes

# Check that no frozen cell of the same master moved
set after [cell_states]
set moved {}
set resized 0
dict for {name state} $before {
    if {![dict exists $after $name]} continue
    if {[lindex $state 0] ne [lindex [dict get $after $name] 0]} {
        incr resized
        continue
    }
    if {![kept_place $before $after $name]} { lappend moved $name }
}
record_check "frozen cells of the same master in place" $moved

# Strip the wires of every net on a cell that was added, resized, moved or reconnected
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
puts "eco: [llength $removed] cells removed, [llength $added] added, $resized resized, [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

# Find the nets on the pins that a router message names
proc named_nets {message} {
    set block [ord::get_db_block]
    set nets {}
    foreach word [regexp -all -inline {[^\s,;:()']+} $message] {
        set word [string trimright $word .]
        set net [$block findNet $word]
        if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin]} {
            if {$inst_name eq "PIN"} {
                set bterm [$block findBTerm $pin]
                if {$bterm ne "NULL"} { set net [$bterm getNet] }
            } else {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} { set net [[$inst findITerm $pin] getNet] }
            }
        }
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
    return $nets
}

# Route the changed nets in detail
# The detailed router can stop with DRT-1231 on a pin of a net that the ECO left alone. Its wires are then
# stripped as well and the route is run once more.
file delete $build_dir/eco_drc.rpt
set route_options [list -output_drc $build_dir/eco_drc.rpt -drc_report_iter_step 10 -verbose 1]
if {[catch {detailed_route {*}$route_options} message]} {
    set retry [named_nets $message]
    if {![string match *DRT-1231* $message] && ![string match {*access point*} $message]} { fail "detailed_route: $message" }
    if {![dict size $retry]} { fail "detailed_route: $message (no net found in the message)" }
    puts "eco: detailed_route stopped on [join [dict keys $retry] {, }], routing those nets again"
    global_route -start_incremental
    dict for {name net} $retry {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        dict set touched $name $net
    }
    global_route -end_incremental
    detailed_route {*}$route_options
}

# Repair what antenna violations the new routes left
set antenna_rounds 0
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    global_connect
    detailed_route {*}$route_options
    set antenna_rounds $round
}
report_to $build_dir/eco_antennas.rpt { check_antennas -verbose -report_violating_nets }
set antenna_nets [check_antennas]

# Count the router's violations
set violations 0
if {[file exists $build_dir/eco_drc.rpt]} {
    set stream [open $build_dir/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
}
puts "eco: $violations violations after detailed routing, $antenna_nets nets with antenna violations"

# Write the swaps, one line per banned cell
set stream [open $build_dir/eco_swaps.rpt w]
puts $stream [format "%-12s %-16s %-14s %-4s %s" cell master replacement pin slack_ns]
puts $stream [join $choice_lines \n]
close $stream

write_db $build_dir/route.odb

# Write the ECO's figures
# Slack is left to the extract and repair stages, since the new nets carry no parasitics here.
set figures {}
foreach class $classes { lappend figures banned_$class [llength $found($class)] }
lappend figures cells_removed [llength $removed] cells_added [llength $added] cells_resized $resized \
    nets_rerouted [dict size $touched] antenna_rounds $antenna_rounds \
    drc_violations $violations antenna_nets $antenna_nets
set area [area_figures]
lappend figures cells [dict get $area cells] cell_area_um2 [format %.0f [dict get $area cell_area]]
set stream [open $build_dir/eco.rpt w]
foreach {name value} $figures {
    puts $stream [format "%-26s %s" $name $value]
}
close $stream
puts "summary: $figures"
