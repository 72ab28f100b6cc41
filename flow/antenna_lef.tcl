# Antenna figures of an abstract's pins

# Read the gate and diffusion areas of every pin that a cell or macro LEF gives: {master {pin {gate um2 diff um2}}}
proc read_antenna_areas {paths} {
    set areas {}
    foreach path $paths {
        set stream [open $path]
        set master ""
        set pin ""
        while {[gets $stream line] >= 0} {
            set words [regexp -all -inline {\S+} $line]
            switch -- [lindex $words 0] {
                MACRO { set master [lindex $words 1] }
                PIN { set pin [lindex $words 1] }
                END { if {[lindex $words 1] eq $pin} { set pin "" } }
                ANTENNAGATEAREA - ANTENNADIFFAREA {
                    if {$master eq "" || $pin eq ""} { fail "$path: [lindex $words 0] outside a pin" }
                    set value [lindex $words 1]
                    if {![string is double -strict $value]} { fail "$path: cannot read '$line'" }
                    set kind [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "gate" : "diff"}]
                    set sum [expr {[dict exists $areas $master $pin $kind] ? [dict get $areas $master $pin $kind] : 0.0}]
                    dict set areas $master $pin $kind [expr {$sum + $value}]
                }
            }
        }
        close $stream
    }
    return $areas
}

# Sum the areas that each signal pin of the loaded block sees on its net: {pin {layer gate diff}}
# Inside the block, every gate behind an input and every driver and diode on the pin's net count. A cell pin
# without the figure that its direction needs stops the stage, since the abstract would then understate it.
proc pin_antenna_areas {areas} {
    set block [ord::get_db_block]
    set figures {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL"} { fail "pin $name has no net" }
        set layer ""
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { set layer [[$box getTechLayer] getName] }
        }
        if {$layer eq ""} { fail "pin $name has no shape" }
        set gate 0.0
        set diff 0.0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            set cell [$master getName]
            set terminal [[$iterm getMTerm] getName]
            set known [dict exists $areas $cell $terminal]
            if {[$iterm isInputSignal] && [$master getType] ne "CORE_ANTENNACELL"} {
                if {!$known || ![dict exists $areas $cell $terminal gate]} { fail "no gate area for $cell/$terminal on $name" }
            }
            if {[$iterm isOutputSignal] || [$master getType] eq "CORE_ANTENNACELL"} {
                if {!$known || ![dict exists $areas $cell $terminal diff]} { fail "no diffusion area for $cell/$terminal on $name" }
            }
            if {!$known} continue
            if {[dict exists $areas $cell $terminal gate]} { set gate [expr {$gate + [dict get $areas $cell $terminal gate]}] }
            if {[dict exists $areas $cell $terminal diff]} { set diff [expr {$diff + [dict get $areas $cell $terminal diff]}] }
        }
        if {$gate == 0.0 && $diff == 0.0} { fail "pin $name reaches no gate, driver or diode" }
        dict set figures $name [list $layer $gate $diff]
    }
    return $figures
}

# Sum the metal and cut area of each signal pin's net inside the loaded block: {pin {layer um2 ...}}
# Every wire and via of the net counts, their metal enclosures too, and overlaps are counted twice. Behind
# a buffered input that is the wire to its buffer, and behind an output the wire from its driver. The pin's
# own shape is left out, since the LEF's port already gives it.
proc pin_wire_areas {} {
    set block [ord::get_db_block]
    set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set figures {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set wire [[$bterm getNet] getWire]
        if {$wire eq "NULL"} { fail "pin $name has no routed wire" }
        set boxes {}
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set piece [$shape cget -shape]
                if {![$piece isVia]} {
                    lappend boxes [$piece getTechLayer] [expr {[$piece getDX] * [$piece getDY]}]
                    continue
                }
                set via [$piece getTechVia]
                if {$via eq "NULL"} { set via [$piece getVia] }
                foreach box [$via getBoxes] {
                    lappend boxes [$box getTechLayer] [expr {[$box getDX] * [$box getDY]}]
                }
            }
        }

        # Sum by layer, bottom up
        set sums {}
        foreach {layer area} $boxes {
            dict incr sums [format "%03d %s" [$layer getNumber] [$layer getName]] $area
        }
        set areas {}
        foreach key [lsort [dict keys $sums]] {
            lappend areas [lindex $key 1] [expr {[dict get $sums $key] / $scale}]
        }
        dict set figures $name $areas
    }
    return $figures
}

# Write the figures into each pin of an abstract, in the form of the kit's cell LEF
# With the wire areas, each pin also gets its net's metal and cut area on every layer and, behind a gate,
# the ratio of the metal at or below the pin's layer to the gate area, which is how a macro carries its
# share of the kit's cumulative rule on metal.
proc write_lef_antennas {path figures {wires {}}} {
    set tech [[ord::get_db] getTech]
    set stream [open $path]
    set lines [split [read $stream] \n]
    close $stream
    set written {}
    set pin ""
    set out {}
    foreach line $lines {
        lappend out $line
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set pin $name }
        if {$pin eq "" || ![regexp {^\s*USE\s+SIGNAL\s*;} $line]} continue
        if {![dict exists $figures $pin]} { fail "$path has pin $pin, which the block lacks" }
        lassign [dict get $figures $pin] layer gate diff
        set below 0.0
        if {[dict exists $wires $pin]} {
            set level [[$tech findLayer $layer] getRoutingLevel]
            set cuts {}
            dict for {name area} [dict get $wires $pin] {
                set wire_layer [$tech findLayer $name]
                if {[$wire_layer getType] eq "CUT"} {
                    lappend cuts [format "    ANTENNAPARTIALCUTAREA %.4f LAYER %s ;" $area $name]
                    continue
                }
                lappend out [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $area $name]
                if {[$wire_layer getRoutingLevel] <= $level} { set below [expr {$below + $area}] }
            }
            lappend out {*}$cuts
        }
        if {$diff > 0} { lappend out [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer] }
        if {$gate > 0} {
            lappend out "    ANTENNAMODEL OXIDE1 ;"
            lappend out [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
            if {$below > 0} { lappend out [format "      ANTENNAMAXAREACAR %.4f LAYER %s ;" [expr {$below / $gate}] $layer] }
        }
        lappend written $pin
        set pin ""
    }
    set missing [expr {[dict size $figures] - [llength [lsort -unique $written]]}]
    if {$missing} { fail "$path lacks $missing of the block's signal pins" }
    set stream [open $path w]
    puts -nonewline $stream [join $out \n]
    close $stream
    return [llength $written]
}
