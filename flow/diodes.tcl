# Antenna diodes at the hardened blocks

# List the pins that need a diode beside them, as {net x y} in database units
# Each block input that logic drives is listed at its pin, and each cell input that a block drives at
# that cell's pin. Inputs from tie cells are left out, because the tie cell sits beside its pins and its
# own diffusion guards them.
proc diode_targets {} {
    set targets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm getIoType] eq "INPUT"} {
                set tied 0
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
                }
                if {$tied} continue
                set pin [$iterm getBBox]
                lappend targets [list $net [$pin xCenter] [$pin yCenter]]
                continue
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set master [[$load getInst] getMaster]
                if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
                lassign [$load getAvgXY] found x y
                if {!$found} { fail "pin [[$load getInst] getName]/[[$load getMTerm] getName] has no shape" }
                lappend targets [list $net $x $y]
            }
        }
    }
    return $targets
}

# Find the distance from a pin to the nearest diode on its net, or -1 for none
proc nearest_diode {net x y} {
    set nearest -1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
    }
    return $nearest
}

# Place a diode on the free site nearest every listed pin that has none within 40 um, and hold it there
# The first placement counts only fixed cells and earlier diodes as taken, and the legalizer then moves
# any placed cell that a diode covers, so that the diodes take the rows next to the pins before the hold
# buffers there. A repair that buffers a guarded net moves its pin away from the diode, and the diode
# that it then gets counts every placed cell as taken, so that no cell has to move.
proc place_block_diodes {{taken_status {FIRM LOCKED COVER}}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width [$master getWidth]
    set height [$master getHeight]
    set reach [ord::microns_to_dbu 40.0]

    # Number the new diodes after the ones that stand
    set index 0
    foreach inst [$block getInsts] {
        if {[regexp {^block_diode_(\d+)$} [$inst getName] -> number] && $number >= $index} { set index [expr {$number + 1}] }
    }

    # Collect the rows and the fixed cells on them
    # A row cut by a macro leaves several rows at one height, so each keeps its own list.
    set rows {}
    array set taken {}
    array set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
        set taken([$box yMin],[$box xMin]) {}
        lappend segments([$box yMin]) [list [$box xMin] [$box xMax]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni $taken_status} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
            if {![info exists segments($y)]} continue
            foreach segment $segments($y) {
                lassign $segment row_min row_max
                if {[$box xMax] > $row_min && [$box xMin] < $row_max} { lappend taken($y,$row_min) [list [$box xMin] [$box xMax]] }
            }
        }
    }

    set diodes {}
    foreach target [diode_targets] {
        lassign $target net pin_x pin_y
        set nearest [nearest_diode $net $pin_x $pin_y]
        if {$nearest >= 0 && $nearest <= $reach} continue
        set want_x [expr {$pin_x - $width / 2}]
        set best {}
        foreach row $rows {
            lassign $row row_y row_min row_max orient site
            set dy [expr {abs($row_y + $height / 2 - $pin_y)}]
            if {$dy > $reach || ($best ne {} && $dy >= [lindex $best 0])} continue

            # Find the free span nearest the pin in this row
            set spans {}
            set start $row_min
            foreach interval [lsort -integer -index 0 $taken($row_y,$row_min)] {
                lassign $interval low high
                if {$low > $start} { lappend spans [list $start $low] }
                if {$high > $start} { set start $high }
            }
            if {$row_max > $start} { lappend spans [list $start $row_max] }
            foreach span $spans {
                lassign $span low high
                set low [expr {$row_min + (($low - $row_min + $site - 1) / $site) * $site}]
                set high [expr {$row_min + (($high - $row_min) / $site) * $site - $width}]
                if {$high < $low} continue
                set x [expr {$row_min + round(double($want_x - $row_min) / $site) * $site}]
                set x [expr {min(max($x, $low), $high)}]
                set cost [expr {abs($x - $want_x) + $dy}]
                if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $x $row_y $orient $row_min] }
            }
        }
        if {$best eq {} || [lindex $best 0] > $reach} {
            fail "no free site within 40 um of the pin of net [$net getName]"
        }
        lassign $best cost x y orient
        set inst [odb::dbInst_create $block $master "block_diode_$index"]
        incr index
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        [$inst findITerm A] connect $net
        lappend taken($y,[lindex $best 4]) [list $x [expr {$x + $width}]]
        lappend diodes $inst
    }
    return $diodes
}

# Check that a diode still lies on the net of each guarded pin, within 40 um of it
# A repair that buffers such a net can leave the diode on the driver's side.
proc check_block_diodes {} {
    set reach [ord::microns_to_dbu 40.0]
    set farthest 0
    set problems {}
    set targets [diode_targets]
    foreach target $targets {
        lassign $target net x y
        set nearest [nearest_diode $net $x $y]
        if {$nearest < 0 || $nearest > $reach} {
            lappend problems "net [$net getName] has no diode within 40 um of its pin at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
        } elseif {$nearest > $farthest} {
            set farthest $nearest
        }
    }
    puts "check: [llength $targets] block pins guarded, the farthest diode [ord::dbu_to_microns $farthest] um from its pin"
    record_check "a diode within 40 um of every guarded block pin" $problems
}
