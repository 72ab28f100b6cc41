# Partition floorplan check

if {![info exists ::env(FLOORPLAN_DB)]} {
    puts "floorplan: FAIL set FLOORPLAN_DB to the placed partition's database"
    exit 1
}
set path $::env(FLOORPLAN_DB)
if {![file exists $path]} {
    puts "floorplan: FAIL $path is missing"
    exit 1
}
puts "floorplan: reading $path"
read_db $path
set block [ord::get_db_block]
set failures 0
source [file join [file dirname [info script]] pin_order.tcl]

# read the open items that the project lists for this check
set listed {}
if {[file exists signoff/pending]} {
    set pending [open signoff/pending]
    foreach line [split [read $pending] "\n"] {
        if {[regexp {^(floorplan_\S+)\s} $line -> key]} {
            lappend listed $key
        }
    }
    close $pending
}
set seen_open {}

# A miss listed in signoff/pending is reported as open and does not fail the
# check, but a listed item that passes does, so that its row gets removed.
proc result {what ok text} {
    set key "floorplan_[string map {{ } _} $what]"
    set is_listed [expr {[lsearch -exact $::listed $key] >= 0}]
    if {$ok && !$is_listed} {
        puts "floorplan: ok   $what: $text"
    } elseif {$ok} {
        puts "floorplan: FAIL $what: $text, but signoff/pending still lists $key"
        incr ::failures
    } elseif {$is_listed} {
        puts "floorplan: OPEN $what: $text (listed in signoff/pending as $key)"
        lappend ::seen_open $key
    } else {
        puts "floorplan: FAIL $what: $text"
        incr ::failures
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
result outline [expr {abs($die_height - 495.0) <= 15.0 && $die_width >= 3.0 * $die_height}] \
    [format "die %.2f x %.2f um (a strip about 495 um high, long east-west)" $die_width $die_height]

# utilization of cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_sdf* [$master getName]]} { incr scan_flops }
    if {[string match sg13g2_df* [$master getName]]} { incr plain_flops }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# Allow no margin above 52% here, because the clock tree and repair still add cells after placement.
result utilization [expr {$utilization <= 52.0}] \
    [format "%.1f%% of %.0f um2 (cells %.0f, macros %.0f), at most 52%%" $utilization $core_area $cell_area $macro_area]

# banks: bank 0 north in R0, bank 1 south in MX, pins toward the band
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} { lappend banks [$inst getName] }
}
result banks [expr {[lsort $banks] eq {u_bank0.u_sram u_bank1.u_sram}}] "found [llength $banks]: [lsort $banks]"
set places {u_bank0.u_sram {R0 north} u_bank1.u_sram {MX south}}
set west_edges {}
foreach {name place} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $place orient edge
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    result "$name orientation" [expr {[$inst getOrient] eq $orient && $status in {FIRM LOCKED COVER}}] \
        "[$inst getOrient], $status (wanted $orient, fixed)"
    # Let the bank sit on the core's edge, which may lie a few rows inside the die's.
    if {$edge eq "north"} {
        set gap [expr {[um [$die yMax]] - [um [$box yMax]]}]
        set inside [expr {[um [$core yMax]] - [um [$box yMax]]}]
    } else {
        set gap [expr {[um [$box yMin]] - [um [$die yMin]]}]
        set inside [expr {[um [$box yMin]] - [um [$core yMin]]}]
    }
    result "$name edge" [expr {$inside < 0.01 && $gap >= 0.0 && $gap <= 10.0}] \
        [format "%.2f um from the die's %s edge, %.2f um from the core's (on the core's edge, within 10 um of the die's)" $gap $edge $inside]
    set west [expr {[um [$box xMin]] - [um [$die xMin]]}]
    lappend west_edges $west
    result "$name west" [expr {$west >= 150.0 && $west <= 250.0}] [format "%.2f um from the west edge (about 200)" $west]
}
if {[llength $west_edges] == 2} {
    result "bank alignment" [expr {abs([lindex $west_edges 0] - [lindex $west_edges 1]) < 0.01}] "both banks start at the same x"
    set north [[$block findInst u_bank0.u_sram] getBBox]
    set south [[$block findInst u_bank1.u_sram] getBBox]
    set band [expr {[um [$north yMin]] - [um [$south yMax]]}]
    result band [expr {$band >= 185.0}] [format "%.2f um between the banks' pin edges (at least 185)" $band]
}

# keep-outs around the banks
# Hold every standard cell 8 um clear of a bank, as the floorplan's halo and cut rows intend.
set halo 8.0
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach name $banks {
        set bank [[$block findInst $name] getBBox]
        if {[um [$box xMax]] > [um [$bank xMin]] - $halo && [um [$box xMin]] < [um [$bank xMax]] + $halo &&
            [um [$box yMax]] > [um [$bank yMin]] - $halo && [um [$box yMin]] < [um [$bank yMax]] + $halo} {
            lappend intruders [$inst getName]
        }
    }
}
result keep-outs [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $halo um of a bank [lrange $intruders 0 2]"

# pin sides: samples west, everything else east, on Metal1 to Metal5
set wrong {}
set high {}
set count 0
set supplies {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend supplies [[$box getTechLayer] getName] }
        }
        continue
    }
    incr count
    set side east
    if {[string match smp_* $name]} { set side west }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
            if {$side eq "west" && $x > [um [$die xMin]] + 1.0 || $side eq "east" && $x < [um [$die xMax]] - 1.0} {
                lappend wrong $name
            }
            if {[[$box getTechLayer] getRoutingLevel] > 5} { lappend high $name }
        }
    }
    if {![llength [$bterm getBPins]]} { lappend wrong $name }
}
result "pin sides" [expr {[llength $wrong] == 0}] "[llength $wrong] of $count ports off their edge [lrange $wrong 0 2]"
result "pin layers" [expr {[llength $high] == 0}] "[llength $high] ports above Metal5 [lrange $high 0 2]"
set supply_layers [lsort -unique $supplies]
result "supply pins" [expr {$supply_layers eq "TopMetal1"}] "[llength $supplies] supply pin shapes on [join $supply_layers {, }] (TopMetal1 straps)"

# pin order: every pin where the committed order puts it
set pins_file pins/[$block getName].pins
if {![file exists $pins_file]} {
    result "pin order" 0 "$pins_file is missing"
} else {
    set differences [pin_order_differences [read_pin_order $pins_file] [pin_order_lines $block]]
    foreach difference [lrange $differences 0 4] { puts "floorplan:      $difference" }
    result "pin order" [expr {[llength $differences] == 0}] \
        "[llength $differences] differences from $pins_file, which the floorplan scripts follow"
}

# routing layers
set top_level [$block getMaxRoutingLayer]
result "routing layers" [expr {$top_level == 5}] "the flow's highest signal layer is level $top_level (Metal5 is 5)"

# scan: every flop a scan flop, eight chains once stitched
result "scan flops" [expr {$scan_flops > 0 && $plain_flops == 0}] "$scan_flops scan flops, $plain_flops plain flops"

# Find the scan inputs that a net reaches, through the buffers that repair put on it
proc scan_loads {net} {
    set found {}
    set waiting [list $net]
    set seen [dict create]
    while {[llength $waiting]} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|dlygate|dlyhold)} [[$inst getMaster] getName]]} {
                lappend waiting [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

set lengths {}
set broken {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
    set length 0
    set loads [scan_loads [$port getNet]]
    while {[llength $loads] == 1 && $length <= $scan_flops} {
        incr length
        set loads [scan_loads [[[lindex $loads 0] findITerm Q] getNet]]
    }
    if {[llength $loads] > 1} { lappend broken "chain $chain forks after $length flops" }
    if {$length > 0} { lappend lengths $length }
}
if {![llength $lengths]} {
    puts "floorplan: note scan chains: none stitched in this database yet"
} else {
    # Judge the balance by the longest chain, which sets the shift time.
    set longest [tcl::mathfunc::max {*}$lengths]
    set share [expr {($scan_flops + 7) / 8}]
    set total [tcl::mathop::+ {*}$lengths]
    result "scan chains" [expr {[llength $lengths] == 8 && $longest <= $share && $total == $scan_flops && ![llength $broken]}] \
        "[llength $lengths] chains of $lengths flops, $total of $scan_flops flops (eight, none longer than $share) $broken"
}

if {$failures} {
    puts "floorplan: FAIL $failures checks failed on $path"
    exit 1
}
if {[llength $seen_open]} {
    puts "floorplan: OPEN $path, listed misses: [join $seen_open {, }]"
} else {
    puts "floorplan: PASS $path"
}
