# Scan stitching by placement

source flow/common.tcl

load_stage place
set check_report $build_dir/stitch_checks.rpt
file delete $check_report
set_routing_layers -signal $::env(ROUTING_LAYERS)
read_constraints $::env(SDC)
set_parasitics_and_derates
set block [ord::get_db_block]

proc center {box} {
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops [$inst getName] }
}
set flops [lsort $flops]
array set place {}
foreach name $flops {
    set place($name) [center [[$block findInst $name] getBBox]]
}

# Order flops along a path: slice them across the path's direction, and take each slice in nearest-neighbour order
proc nearest_order {names start axis order step} {
    global place
    set slices {}
    set index [expr {$axis eq "x" ? 0 : 1}]
    foreach name $names {
        dict lappend slices [expr {int(floor([lindex $place($name) $index] / $step))}] $name
    }
    set ordered {}
    lassign $start x y
    foreach slice [lsort -integer $order [dict keys $slices]] {
        set left [dict get $slices $slice]
        while {[llength $left]} {
            set best 0
            set best_distance Inf
            for {set candidate 0} {$candidate < [llength $left]} {incr candidate} {
                lassign $place([lindex $left $candidate]) fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
            set name [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend ordered $name
            lassign $place($name) x y
        }
    }
    return $ordered
}

# Sort names by one coordinate of their places
proc by_coordinate {names axis {order -increasing}} {
    global place
    set keyed {}
    foreach name $names { lappend keyed [list $name {*}$place($name)] }
    set sorted {}
    foreach item [lsort $order -real -index [expr {$axis eq "x" ? 1 : 2}] [lsort -index 0 $keyed]] {
        lappend sorted [lindex $item 0]
    }
    return $sorted
}

# Cut a list into parts of equal length, give or take one
proc balanced_parts {names count} {
    set parts {}
    set total [llength $names]
    for {set part 0} {$part < $count} {incr part} {
        lappend parts [lrange $names [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    }
    return $parts
}

# End no chain or segment on a synchronizer's first stage
proc clear_last_stage1 {members} {
    if {![string match *stage1_reg [lindex $members end]]} { return $members }
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
        set name [lindex $members $index]
        if {![string match *stage1_reg $name]} {
            return [concat [lreplace $members $index $index] [list $name]]
        }
    }
    fail "every flop of a chain is a synchronizer's first stage"
}

proc port_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { fail "port $name is missing" }
    return [center [$bterm getBBox]]
}

# Plan the chains: {chain head tail members}
# The partition's ports are all on its east edge, so each chain takes one of eight bands of equal count,
# runs west along the band's upper half and comes back east along its lower half. Its first and last
# flops then lie near the east edge, where the scan budgets leave about 2 ns to the pins.
# At the top, chain k runs from scan_in[k] on the south edge north through a strip of the east column
# to u_stream0/scan_in[k], and chain 8 holds the ring_clk flops between scan_in[8] and scan_out[8].
set step 20.0
set plan {}
if {$level eq $partition} {
    foreach band [balanced_parts [by_coordinate $flops y] 8] chain {0 1 2 3 4 5 6 7} {
        set ys {}
        foreach name $band { lappend ys [lindex $place($name) 1] }
        set middle [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
        set outward {}
        set homeward {}
        foreach name $band {
            if {[lindex $place($name) 1] >= $middle} { lappend outward $name } else { lappend homeward $name }
        }
        set start [port_place "scan_in\[$chain\]"]
        set members [nearest_order $outward $start x -decreasing $step]
        set turn $place([lindex $members end])
        set members [concat $members [nearest_order $homeward $turn x -increasing $step]]
        lappend plan $chain "scan_in\[$chain\]" "scan_out\[$chain\]" [clear_last_stage1 $members]
    }
} else {
    set ring {}
    foreach inst [all_registers -clock ring_clk] {
        set name [[sta::sta_to_db_inst $inst] getName]
        if {$name in $flops} { lappend ring $name }
    }
    set core {}
    foreach name $flops {
        if {$name ni $ring} { lappend core $name }
    }
    puts "stitch: [llength $core] core flops, [llength $ring] ring flops"
    foreach strip [balanced_parts [by_coordinate $core x] 8] chain {0 1 2 3 4 5 6 7} {
        set members [nearest_order $strip [port_place "scan_in\[$chain\]"] y -increasing $step]
        lappend plan $chain "scan_in\[$chain\]" "u_stream0/scan_in\[$chain\]" [clear_last_stage1 $members]
    }
    set members [nearest_order $ring [port_place "scan_in\[8\]"] x -increasing 1e6]
    lappend plan 8 "scan_in\[8\]" "scan_out\[8\]" [clear_last_stage1 $members]
}

# Find a port, or a partition's pin given as INSTANCE/PIN
proc find_end {name} {
    set block [ord::get_db_block]
    if {[regexp {^([^/]+)/(.+)$} $name -> inst pin]} {
        return [[$block findInst $inst] findITerm $pin]
    }
    return [$block findBTerm $name]
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Take every scan input off its old chain
foreach name $flops {
    [[$block findInst $name] findITerm SCD] disconnect
}

# Stitch each chain from its head to its tail in the planned order
foreach {chain head tail members} $plan {
    set head_port [$block findBTerm $head]
    set previous [$head_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block $head]
        $head_port connect $previous
    }
    foreach name $members {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }
    set end [find_end $tail]
    $end disconnect
    $end connect $previous
}

# Remove the buffers of the old chains, which now drive nothing
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { return 0 }
        }
    }
    return 1
}
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        if {![drives_nothing $inst]} continue
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
            odb::dbNet_destroy $output
        }
        incr removed
        set found 1
    }
}
puts "stitch: removed $removed buffers of the old chains"

# Buffer the new scan nets where they are long, then legalize
# scan_en and test_mode stay free here, as in placement, so that repair reaches every net.
unset_case_analysis [get_ports {scan_en test_mode}]

# Buffer every port but the clocks
# Sign-off wants a buffer at each port that switches. The buffers go in after stitching, since stitching
# joins the scan ports straight to the chain ends and would leave buffers placed earlier with no load.
buffer_ports -inputs -outputs

# Move the partition's scan input buffers to their pins
# Placement holds every other input's buffer at its pin, since the top's antenna check cannot see the
# wire from a pin to its first gate. The scan inputs get theirs only here.
set pinned {}
if {$level eq $partition} {
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]]} continue
        set loads [[$bterm getNet] getITerms]
        if {[llength $loads] != 1} { fail "[$bterm getName] has [llength $loads] loads after buffering" }
        set inst [[lindex $loads 0] getInst]
        set box [$bterm getBBox]
        $inst setLocation [expr {[$box xCenter] - [[$inst getMaster] getWidth]}] [$box yCenter]
        lappend pinned $inst
    }
}
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
set problems {}
if {[catch {check_placement -verbose} message]} { lappend problems $message }
record_check "placement legal" $problems

# Hold them there, with their pin nets, so that no repair moves them or puts a cell in front
set farthest 0
foreach inst $pinned {
    $inst setPlacementStatus FIRM
    set net [[$inst findITerm A] getNet]
    set bterm [lindex [$net getBTerms] 0]
    lassign [[$inst findITerm A] getAvgXY] -> x y
    set distance [ord::dbu_to_microns [expr {abs($x - [[$bterm getBBox] xCenter]) + abs($y - [[$bterm getBBox] yCenter])}]]
    set farthest [expr {max($farthest, $distance)}]
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [$net getName]]
}
if {[llength $pinned]} {
    puts [format "stitch: %d scan input buffers held at their pins, the farthest %.2f um away" [llength $pinned] $farthest]
}

# Trace each chain through buffers and check it against the plan
proc next_stop {net tail} {
    set stops {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $tail} { lappend stops $tail }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
            lappend stops [$inst getName]
        } elseif {[string match sg13g2_buf_* $master]} {
            set stops [concat $stops [next_stop [[$inst findITerm X] getNet] $tail]]
        } elseif {"[$inst getName]/$pin" eq $tail} {
            lappend stops $tail
        }
    }
    return $stops
}
set problems {}
set stitched 0
foreach {chain head tail members} $plan {
    set traced {}
    set stops [next_stop [[$block findBTerm $head] getNet] $tail]
    while {[llength $stops] == 1 && [lindex $stops 0] ne $tail} {
        lappend traced [lindex $stops 0]
        set stops [next_stop [output_net [$block findInst [lindex $stops 0]]] $tail]
    }
    if {$traced ne $members} { lappend problems "chain $chain does not follow its plan after [llength $traced] flops" }
    if {$tail ni $stops} { lappend problems "chain $chain does not reach $tail" }
    incr stitched [llength $traced]
}
if {$stitched != [llength $flops]} { lappend problems "the chains hold $stitched of [llength $flops] scan flops" }
record_check "chains stitched as planned" $problems

# Read the partition's chains for the top's report
array set inner {}
if {$level ne $partition} {
    set stream [open $::env(PARTITION_DIR)/scan_chains.rpt]
    foreach line [split [read $stream] \n] {
        if {[regexp {^chain\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)} $line -> chain length first last]} {
            set inner($chain) [list $length $first $last]
        }
    }
    close $stream
}

# Write the chains: a summary line for each, then every flop in shift order
# A line "chain K LENGTH FIRST LAST" counts from the scan input. At the top, chain k runs on through chain k
# of u_stream0 to u_stream3, which the partition's own report lists.
set report [open $build_dir/scan_chains.rpt w]
puts $report "# chain index length first_flop last_flop"
foreach {chain head tail members} $plan {
    set length [llength $members]
    set last [lindex $members end]
    if {[info exists inner($chain)]} {
        lassign $inner($chain) inner_length inner_first inner_last
        set length [expr {$length + 4 * $inner_length}]
        set last u_stream3/$inner_last
    }
    puts $report [format "chain %d %d %s %s" $chain $length [lindex $members 0] $last]
}
puts $report "# flop chain position name"
foreach {chain head tail members} $plan {
    set position 0
    foreach name $members {
        puts $report [format "flop %d %d %s" $chain $position $name]
        incr position
    }
    if {[info exists inner($chain)]} {
        foreach index {0 1 2 3} {
            puts $report [format "partition %d %d u_stream%d %d" $chain $position $index [lindex $inner($chain) 0]]
            incr position [lindex $inner($chain) 0]
        }
    }
}
close $report

# Report the length of scan wiring
set wiring 0.0
foreach {chain head tail members} $plan {
    set previous [port_place $head]
    foreach name $members {
        lassign $previous x y
        lassign $place($name) fx fy
        set wiring [expr {$wiring + abs($fx - $x) + abs($fy - $y)}]
        set previous $place($name)
    }
}
puts [format "stitch: %d chains, %d flops, %.0f um between flops" [expr {[llength $plan] / 4}] $stitched $wiring]

write_db $build_dir/stitch.odb
