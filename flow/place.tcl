# Placement

source flow/common.tcl

load_stage pdn
set check_report $build_dir/place_checks.rpt
file delete $check_report

set_routing_layers -signal $::env(ROUTING_LAYERS)
read_constraints $::env(SDC)
set_parasitics_and_derates
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Check that every endpoint is constrained and every register clocked
set clean [report_to $build_dir/place_check_setup.rpt {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}]
set problems {}
if {!$clean} { lappend problems "check_setup reports unconstrained or unclocked logic, see place_check_setup.rpt" }
record_check "every endpoint constrained and clocked" $problems

# Check that every macro is placed, fixed, inside the die and clear of the others
proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set macros {}
    set problems {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "macro $name is [$inst getPlacementStatus]" }
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend problems "macro $name lies outside the die"
        }
        foreach {other other_box} $macros {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend problems "macros $name and $other overlap"
            }
        }
        lappend macros $name $box
    }
    record_check "[expr {[llength $macros] / 2}] macros placed legally" $problems
}
check_macros

# Check that every supply pin is on a supply net
proc check_supplies {} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName] is open" }
        }
    }
    record_check "every supply pin connected" $open
}
check_supplies

# Place the capture registers under their bank's output pins
# A_DOUT has 5.4 ns of clock-to-output and a load limit of 64 fF, so nothing but a short wire may lie
# between the pin and its capture flop. The placer pulled them 100 um and more toward the alignment logic
# and the router then drove 88 fF, so each flop is placed in one of the three rows beside the bank's pin
# edge, right at its pin, and held there through global placement. The pins are 6.06 um apart and a flop
# is 16.8 um wide, hence three rows.
proc place_capture_registers {bank_name} {
    set block [ord::get_db_block]
    set bank [$block findInst $bank_name]
    set box [$bank getBBox]
    set pins_north [expr {[$bank getOrient] eq "MX"}]
    set edge [expr {$pins_north ? [$box yMax] : [$box yMin]}]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} continue
        if {$pins_north && [$row_box yMin] >= $edge} { lappend rows [list [expr {[$row_box yMin] - $edge}] $row] }
        if {!$pins_north && [$row_box yMax] <= $edge} { lappend rows [list [expr {$edge - [$row_box yMax]}] $row] }
    }
    set rows [lrange [lsort -integer -index 0 $rows] 0 2]
    if {[llength $rows] != 3} { fail "found [llength $rows] rows beside the pin edge of $bank_name" }
    set placed 0
    foreach iterm [$bank getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        if {![regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> bit]} { fail "unreadable pin [[$iterm getMTerm] getName]" }
        set flops {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
                lappend flops [$load getInst]
            }
        }
        if {[llength $flops] != 1} { fail "$bank_name/A_DOUT\[$bit\] feeds [llength $flops] scan flops, not one" }
        set flop [lindex $flops 0]
        set row [lindex [lindex $rows [expr {$bit % 3}]] 1]
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set x [expr {[[$iterm getBBox] xCenter] - [[$flop getMaster] getWidth] / 2}]
        set x [expr {$origin + round(double($x - $origin) / $site) * $site}]
        $flop setOrient [$row getOrient]
        $flop setLocation $x [lindex [$row getOrigin] 1]
        $flop setPlacementStatus FIRM
        incr placed
    }
    if {$placed != 64} { fail "placed $placed capture registers at $bank_name, not 64" }
    puts "place: 64 capture registers placed at the pins of $bank_name"
}
if {$level eq $partition} {
    place_capture_registers u_bank0.u_sram
    place_capture_registers u_bank1.u_sram
}

# Buffer every data input at its pin
# The top's antenna check cannot see the partition's wire from a pin to its first gate. In release 1.1 that
# wire ran 13 to 18 um to a hold delay cell, and six of the top's nets then broke the stricter antenna deck.
# Each buffer takes the free row slot whose input lies nearest the pin, is fixed there, and is held with
# its pin's net by dont_touch, so that no later repair moves it, sizes it or puts a cell in front of it.
# The core is inset 9.6 um from the die, which sets the shortest wire. The scan inputs are left to the
# stitch stage, which connects each chain to its port again and buffers the port itself.
proc place_input_buffers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set free {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] == [$core xMax]} { dict set free east $row [$box xMax] }
        if {[$box xMin] == [$core xMin]} { dict set free west $row [$box xMin] }
    }
    set reach [ord::microns_to_dbu 12.0]
    set placed 0
    set farthest {0 none}
    set held {}

    # Take the inputs in order up each edge
    set inputs {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        if {[$bterm getName] eq "core_clk" || [string match scan_in* [$bterm getName]]} continue
        lappend inputs [list [[$bterm getBBox] yCenter] $bterm]
    }
    foreach entry [lsort -integer -index 0 $inputs] {
        set bterm [lindex $entry 1]
        set name [$bterm getName]
        set net [$bterm getNet]
        set pin_x [[$bterm getBBox] xCenter]
        set pin_y [[$bterm getBBox] yCenter]
        set side [expr {$pin_x > [$core xCenter] ? "east" : "west"}]

        # Drive the reset and scan enable trees with a stronger cell
        set cell [expr {$name in {rst_n scan_en test_mode} ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
            -buffer_name input_buffer_ -net_name input_buffer_net_
        set net [$bterm getNet]
        set loads [$net getITerms]
        if {[llength $loads] != 1} { fail "input $name has [llength $loads] loads after buffering" }
        set inst [[lindex $loads 0] getInst]
        set width [[$inst getMaster] getWidth]

        # Try the next free slot of each nearby row, both ways round
        set best {}
        dict for {row edge} [dict get $free $side] {
            set y [lindex [$row getOrigin] 1]
            if {abs($y - $pin_y) > $reach} continue
            set x [expr {$side eq "east" ? $edge - $width : $edge}]
            set orient [$row getOrient]
            foreach turned [list $orient [dict get {R0 MY MX R180} $orient]] {
                $inst setOrient $turned
                $inst setLocation $x $y
                lassign [[$inst findITerm A] getAvgXY] -> input_x input_y
                set distance [expr {abs($input_x - $pin_x) + abs($input_y - $pin_y)}]
                if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $row $x $y $turned] }
            }
        }
        if {$best eq {}} { fail "no free row slot near input $name" }
        lassign $best distance row x y turned
        $inst setOrient $turned
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set free $side $row [expr {$side eq "east" ? $x : $x + $width}]
        lappend held [get_cells [$inst getName]] [get_nets [$net getName]]
        incr placed
        set distance [ord::dbu_to_microns $distance]
        if {$distance > [lindex $farthest 0]} { set farthest [list $distance $name] }
    }

    # Connect the supplies first, since global_connect leaves dont_touch cells alone
    global_connect
    foreach object $held { set_dont_touch $object }
    puts [format "place: %d input buffers at their pins, farthest input %.2f um from its pin (%s)" \
        $placed {*}$farthest]
}
if {$level eq $partition} {
    place_input_buffers
}

# Leave scan_en and test_mode free while placing and repairing
# repair_design skips a net under case analysis, and the scan enable net reaches every flop.
unset_case_analysis [get_ports {scan_en test_mode}]

# Place globally
# Timing-driven placement is a setting, because it has been seen to fail on IHP with scan flops.
set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(PLACE_TIMING_DRIVEN)} { lappend placement_options -timing_driven }
global_placement {*}$placement_options
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design
global_connect

# Legalize
detailed_placement

# Repair setup, then legalize the new and resized cells
repair_timing -setup -verbose

# Remove chains of rebuffer cells, then repair again
# repair_timing can string dozens of rebuffers on a side path and then fail on it. The names are listed
# because remove_buffers with no argument strips every buffer.
proc rebuffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [string match rebuffer* [[$load getInst] getName]]} {
                    lappend names [$inst getName] [[$load getInst] getName]
                }
            }
        }
    }
    return [lsort -unique $names]
}
set chained [rebuffer_chains]
puts "place: [llength $chained] rebuffer cells in chains"
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -verbose
    puts "place: [llength [rebuffer_chains]] rebuffer cells in chains after the second repair"
}
global_connect
detailed_placement
optimize_mirroring
set problems {}
if {[catch {check_placement -verbose} message]} { lappend problems $message }
record_check "placement legal" $problems
check_supplies
check_macros
estimate_parasitics -placement

# Report timing at the slow corner, in functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_to $build_dir/place_timing.rpt {
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3
    report_checks -path_delay min -group_path_count 3 -digits 3
    report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
}

# Report the area
report_to $build_dir/place_area.rpt { report_design_area }

set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set summary [open $build_dir/place.rpt w]
puts $summary [format "wns_ns           %.3f" [sta::worst_slack -max]]
puts $summary [format "tns_ns           %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_slack_ns    %.3f" [sta::worst_slack -min]]
puts $summary [format "cells            %d" $cells]
puts $summary [format "cell_area_um2    %.0f" $cell_area]
puts $summary [format "macro_area_um2   %.0f" $macro_area]
puts $summary [format "core_area_um2    %.0f" $core_area]
puts $summary [format "utilization_pct  %.1f" [expr {100.0 * [rsz::utilization]}]]
puts $summary [format "cell_utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $summary

write_db $build_dir/place.odb
write_def $build_dir/place.def
