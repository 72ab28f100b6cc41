# Scan replacement

source flow/common.tcl

load_stage floorplan
read_constraints $::env(SDC)
set block [ord::get_db_block]

# Swap every flop for its scan twin before the grid is built
# scan_replace crashes on IHP once the power grid exists.
scan_replace

# Refuse a flop that kept its plain master
set plain {}
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} { lappend plain "[$inst getName] ($master)" }
    if {[string match sg13g2_sdf* $master]} { lappend flops [$inst getName] }
}
if {[llength $plain]} { fail "[llength $plain] flops have no scan twin, first [lindex $plain 0]" }
set flops [lsort $flops]

# Join every scan enable to scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
foreach name $flops {
    [[$block findInst $name] findITerm SCE] connect $scan_enable
}

# Sort the flops into chains
# The partition has eight chains. At the top, chains 0 to 7 take the top's core flops ahead of the
# partitions' chains, and chain 8 takes the ring_clk flops, so that no chain mixes clocks.
set chains {}
if {$level eq $partition} {
    set groups [list $flops]
    set counts {8}
} else {
    set ring {}
    foreach inst [all_registers -clock ring_clk] { lappend ring [[sta::sta_to_db_inst $inst] getName] }
    set core {}
    foreach name $flops {
        if {$name ni $ring} { lappend core $name }
    }
    puts "scan: [llength $core] core flops, [llength $ring] ring flops"
    set groups [list $core [lsort $ring]]
    set counts {8 1}
}
set chain 0
foreach group $groups count $counts {
    set size [expr {int(ceil([llength $group] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
        set members [lrange $group [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]

        # End no chain on a synchronizer's first stage
        set last [lindex $members end]
        if {[string match *stage1_reg $last]} {
            set members [linsert [lrange $members 0 end-1] 0 $last]
        }
        lappend chains $chain $members
        incr chain
    }
}

# Stitch each chain between its scan_in port and what that port fed, or else its scan_out port
# This order follows the netlist. Stitching by placement replaces it after global placement.
proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

set report [open $build_dir/scan.rpt w]
foreach {chain members} $chains {
    set head_port [$block findBTerm "scan_in\[$chain\]"]
    set tail_port [$block findBTerm "scan_out\[$chain\]"]
    if {$head_port eq "NULL" || $tail_port eq "NULL"} { fail "scan ports of chain $chain are missing" }
    set head [$head_port getNet]
    if {$head eq "NULL"} {
        set head [odb::dbNet_create $block [$head_port getName]]
        $head_port connect $head
    }
    set tail_loads [sinks $head]

    set previous $head
    foreach name $members {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    if {[llength $tail_loads]} {
        foreach iterm $tail_loads {
            $iterm disconnect
            $iterm connect $previous
        }
        set ending "[[[lindex $tail_loads 0] getInst] getName]/[[[lindex $tail_loads 0] getMTerm] getName]"
    } else {
        # Drop the tie that held the scan output low
        set old [$tail_port getNet]
        $tail_port disconnect
        if {$old ne "NULL" && ![llength [sinks $old]] && ![llength [$old getBTerms]]} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
        $tail_port connect $previous
        set ending [$tail_port getName]
    }
    puts $report [format "chain %d  %4d flops  %s to %s" $chain [llength $members] [$head_port getName] $ending]
}

# Remove ties and buffers left without a load
set unloaded {}
foreach inst [$block getInsts] {
    if {![string match {sg13g2_tie*} [[$inst getMaster] getName]] && ![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [sinks [$iterm getNet]]] || [llength [[$iterm getNet] getBTerms]]} { set loaded 1 }
    }
    if {!$loaded} { lappend unloaded $inst }
}
foreach inst $unloaded {
    puts $report "removed [$inst getName] ([[$inst getMaster] getName]), no load"
    odb::dbInst_destroy $inst
}
puts $report "scan_flops [llength $flops]"
close $report
puts "scan: [llength $flops] flops replaced and stitched into [expr {[llength $chains] / 2}] chains"

write_db $build_dir/scan.odb
