# Edge repair at the partitions' inputs, on the extracted routes of the top
#
# The routed repair judges the nets that it buffers on their global routes. Routed, and with any antenna
# diode that its repair adds, such a net can load its buffer more than the estimate did, and the edge
# at the pin then misses the limit that the partition's view sets. In the release build's first pass two
# pins of the top read 0.566 and 0.498 ns at sign-off, and two of the ECO top 0.827 and 0.456 ns, against
# 0.4 ns, each behind an sg13g2_buf_1 that a repair had put in.
#
# The stage runs in rounds, each in two sessions, because extraction drops the router's patches from the
# session's database, which must then not be written:
#   EDGE_STEP=find   extract the routed database, find every partition input whose edge exceeds EDGE_SHARE
#                    of the view's limit at any loaded corner, and choose for each net's driver the smallest
#                    cell of the same function that brings all its partition pins under that share; write
#                    the choices to edges_ROUND.txt, one "cell master" a line, and the pins to edges_ROUND.rpt
#   EDGE_STEP=apply  resize the chosen cells, legalize them with every other cell held in place, route
#                    their nets again with antenna repair, and write repair.odb

source flow/common.tcl
source flow/corners.tcl
source flow/diodes.tcl

foreach name {EDGE_STEP EDGE_ROUND EDGE_SHARE} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set step $::env(EDGE_STEP)
set round $::env(EDGE_ROUND)
set share $::env(EDGE_SHARE)
set choices_path $build_dir/edges_$round.txt
set report_path $build_dir/edges_$round.rpt

load_stage repair
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTING_LAYERS)

# The edge limit on the partition's inputs, read from its views; every view must give one and the same
proc view_input_limit {} {
    set limits {}
    foreach name $::corners {
        set path $::env(PARTITION_DIR)/${::partition}_$name.lib
        if {![file exists $path]} { fail "$path is missing" }
        set stream [open $path]
        set text [read $stream]
        close $stream
        set found [regexp -all -inline -line {^\s*direction : input;\n\s*max_transition : (\S+);$} $text]
        if {$found eq {}} { fail "$path gives no edge limit on its inputs" }
        foreach {line value} $found { lappend limits $value }
    }
    set limits [lsort -unique -real $limits]
    if {[llength $limits] != 1} { fail "the partition's views give several input edge limits: $limits" }
    return [lindex $limits 0]
}

# The larger cells of a driver's function, smallest first, without the cells that the flow keeps out
# A cell's drive strength is the number after its last underscore, as in sg13g2_buf_4.
proc larger_cells {master} {
    if {![regexp {^(.+)_(\d+)$} $master -> family strength]} { return {} }
    set kept_out [list sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp]
    if {[info exists ::env(BANNED_CELLS)]} { lappend kept_out {*}[read_list $::env(BANNED_CELLS)] }
    set sizes {}
    foreach cell [get_lib_cells ${family}_*] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $family]_(\\d+)\$" $name -> size]} continue
        if {$size <= $strength || $name in $kept_out} continue
        lappend sizes [list $size $name]
    }
    set names {}
    foreach entry [lsort -integer -index 0 -unique $sizes] { lappend names [lindex $entry 1] }
    return $names
}

# The worst edge, in ns, over the partition pins that a net drives
proc worst_edge {pins} {
    set worst 0.0
    foreach pin $pins {
        set slew [get_property [get_pins $pin] slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}

if {$step eq "find"} {
    read_constraints_after_tree
    set_parasitics_and_derates
    write_corner_spefs edges
    read_corner_spefs edges
    set limit [view_input_limit]
    set target [expr {$limit * $share}]
    set slacks_before [corner_slacks]

    # Every partition input with its net, by net
    set nets {}
    set checked 0
    set worst_before 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            set slew [get_property [get_pins $pin] slew_max]
            incr checked
            if {$slew > $worst_before} { set worst_before $slew }
            dict lappend nets [[$iterm getNet] getName] $pin
        }
    }
    if {$checked == 0} { fail "no partition input pin found" }

    # Size up the driver of every net with a partition pin over the target
    set choices {}
    set lines {}
    set short 0
    dict for {net_name pins} $nets {
        set before [worst_edge $pins]
        if {$before <= $target} continue
        set net [$block findNet $net_name]
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq {} || [[[$driver getInst] getMaster] isBlock]} {
            # A port or another partition drives the net: no cell to size
            lappend lines [format "%-34s %6.3f  %-30s %-16s %-16s %6.3f" [lindex $pins 0] $before \
                "(port or partition)" - - $before]
            incr short
            continue
        }
        set inst [$driver getInst]
        set old [[$inst getMaster] getName]
        set chosen {}
        set after $before
        foreach candidate [larger_cells $old] {
            replace_cell [get_cells [$inst getName]] $candidate
            set chosen $candidate
            set after [worst_edge $pins]
            if {$after <= $target} break
        }
        if {$after > $target} { incr short }
        if {$chosen ne {}} { lappend choices "[$inst getName] $chosen" }
        lappend lines [format "%-34s %6.3f  %-30s %-16s %-16s %6.3f" [lindex $pins 0] $before \
            [$inst getName] $old [expr {$chosen eq {} ? "-" : $chosen}] $after]
    }

    # Write the choices and the round's report
    set stream [open $choices_path w]
    if {[llength $choices]} { puts $stream [join $choices \n] }
    close $stream
    set slacks_after [corner_slacks]
    set stream [open $report_path w]
    puts $stream [format "round %s: %d partition input pins, view limit %.3f ns, target %.3f ns" $round $checked $limit $target]
    puts $stream [format "worst edge before %.3f ns; %d nets over the target, %d sized, %d left over it" \
        $worst_before [llength $lines] [llength $choices] $short]
    foreach corner $corners {
        lassign [dict get $slacks_before $corner] setup_before - hold_before -
        lassign [dict get $slacks_after $corner] setup_after - hold_after -
        puts $stream [format "%s: setup %.3f -> %.3f ns, hold %.3f -> %.3f ns under the stage's constraints, with the choices, before legalizing" \
            $corner $setup_before $setup_after $hold_before $hold_after]
    }
    puts $stream [format "%-34s %6s  %-30s %-16s %-16s %6s" pin edge_ns driver master new_master after_ns]
    if {[llength $lines]} { puts $stream [join $lines \n] }
    close $stream
    puts "edges: [exec cat $report_path]"
    exit 0
}

if {$step ne "apply"} { fail "EDGE_STEP is $step, not find or apply" }

# Resize the chosen drivers
set resized {}
global_route -start_incremental
foreach line [read_list $choices_path] {
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "$choices_path names $name, which is no cell" }
    replace_cell [get_cells $name] $master
    lappend resized $inst
}
if {$resized eq {}} { fail "$choices_path names no cell" }

# Legalize the resized cells with every other cell held in place
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $resized || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set diodes [place_block_diodes {PLACED FIRM LOCKED COVER}]
global_connect
puts "edges: [llength $diodes] antenna diodes beside guarded pins that the legalizer moved"
set check_report $build_dir/edges_checks.rpt
set problems {}
if {[catch {check_placement -verbose} message]} { lappend problems $message }
record_check "placement legal after edge repair round $round" $problems
check_block_diodes

# Route the nets of the resized cells again
set touched {}
foreach inst [concat $resized $diodes] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $build_dir/edges_congestion_$round.rpt
set drc_path $build_dir/edges_drc_$round.rpt
file delete $drc_path
set route_options [list -output_drc $drc_path -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options
for {set antenna_round 1} {$antenna_round <= 3 && [check_antennas] > 0} {incr antenna_round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    global_connect
    detailed_route {*}$route_options
}
set antenna_nets [check_antennas]
set violations 0
if {[file exists $drc_path]} {
    set stream [open $drc_path]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
}
set stream [open $report_path a]
puts $stream "applied: [llength $resized] cells resized, [dict size $touched] nets routed again,\
    $violations router violations, $antenna_nets nets with antenna violations"
close $stream
puts "edges: round $round applied, [llength $resized] cells resized, [dict size $touched] nets routed again,\
    $violations violations, $antenna_nets antenna nets"
write_db $build_dir/repair.odb
