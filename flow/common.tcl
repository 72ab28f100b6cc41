# OpenROAD session set-up

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set partition afc_stream

set_thread_count $::env(THREADS)

# Stop the stage on a failed check
proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# Record a check in the stage's check report, if it keeps one, and stop the stage on any problem
proc record_check {name problems} {
    set line [expr {[llength $problems] ? "FAIL $name: [llength $problems] problems, first [lindex $problems 0]" : "PASS $name"}]
    if {[info exists ::check_report]} {
        set stream [open $::check_report a]
        puts $stream $line
        close $stream
    }
    puts "check: $line"
    if {[llength $problems]} { fail "$name: [lindex $problems 0]" }
}

# Name the kit's Liberty for one corner. The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Write a run-time copy of the SRAM's Liberty with its output load limit in pF
# The kit gives A_DOUT a max_capacitance of 6.4e-14, in farads, which stops repair_design (RSZ-0169).
proc sram_liberty {name} {
    global kit sram sram_corner build_dir
    set stream [open $kit/lib/${sram}_$sram_corner($name).lib]
    set text [read $stream]
    close $stream
    if {[regsub -all {max_capacitance\s*:\s*"6.4e-14"} $text {max_capacitance : 0.064} text] == 0} {
        fail "the SRAM's Liberty no longer holds the limit that the flow corrects"
    }
    set path $build_dir/${sram}_$name.lib
    set stream [open $path w]
    puts -nonewline $stream $text
    close $stream
    return $path
}

# Load the technology, cells and macros
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/$sram.lef
if {$level ne $partition} {
    read_lef $::env(PARTITION_DIR)/$partition.lef
}

# Load one corner, or the corners that CORNERS names for repair at several corners
set corners [list $corner]
set corner_option {}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
    define_corners {*}$corners
}
foreach name $corners {
    if {[info exists ::env(CORNERS)]} { set corner_option [list -corner $name] }
    read_liberty {*}$corner_option $kit/lib/sg13g2_stdcell_$cell_corner($name).lib
    read_liberty {*}$corner_option [sram_liberty $name]
    if {$level ne $partition} {
        read_liberty {*}$corner_option $::env(PARTITION_DIR)/${partition}_$name.lib
    }
}

# Load the previous stage's database
proc load_stage {stage} {
    global build_dir
    set path $build_dir/$stage.odb
    if {![file exists $path]} { fail "$path is missing" }
    read_db $path

    # Keep the resizer off the kit's special cells, as the kit's own flow does
    set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}]

    # Keep it off the cells that a kit update bans
    if {[info exists ::env(BANNED_CELLS)]} {
        set banned [read_list $::env(BANNED_CELLS)]
        if {$banned eq {}} { fail "$::env(BANNED_CELLS) lists no cell" }
        set_dont_use [get_lib_cells $banned]
    }
}

# Read a list file, one name a line, without comments
proc read_list {path} {
    if {![file exists $path]} { fail "$path is missing" }
    set stream [open $path]
    set names {}
    foreach line [split [read $stream] \n] {
        set line [string trim [regsub {#.*$} $line {}]]
        if {$line ne {}} { lappend names $line }
    }
    close $stream
    return $names
}

# Run a script and copy what it prints to a file
proc report_to {path script} {
    utl::teeFileBegin $path
    set code [catch {uplevel 1 $script} result]
    utl::teeFileEnd
    if {$code} { return -code error $result }
    return $result
}

# Read an SDC and fail on any object that it names but that does not exist
proc read_constraints {path} {
    if {![file exists $path]} { fail "constraints $path are missing" }
    set log [file rootname [file tail $path]]
    set log $::build_dir/sdc_[string map {. _} $log].log
    report_to $log { read_sdc -echo $path }
    set stream [open $log]
    set text [read $stream]
    close $stream
    record_check "constraints name existing objects" [regexp -all -line -inline {^.*(not found|no valid objects).*$} $text]
}

# Per-layer wire RC for estimates, the kit's or an updated copy
proc layer_rc_file {} {
    if {[info exists ::env(LAYER_RC)]} { return $::env(LAYER_RC) }
    return $::kit/setRC.tcl
}

# Extraction rules, the kit's or an updated copy
proc extraction_rules {} {
    if {[info exists ::env(EXTRACTION_RULES)]} { return $::env(EXTRACTION_RULES) }
    return $::kit/rcx_patterns.rules
}

# Wire capacitance of each corner against the kit's nominal extraction
# Sign-off extracts once with the kit's rules and reads 12% more capacitance at the slow corner and 12%
# less at the fast one, with resistance unchanged. The first routed partition missed setup by 0.145 ns at
# sign-off while the flow, timing nominal wires, saw it met.
array set capacitance_factor {slow 1.12 typ 1.0 fast 0.88}

# Apply the kit's wire parasitics, scaled for each corner, and the derates for on-chip variation
proc set_parasitics_and_derates {} {
    set stream [open [layer_rc_file]]
    set lines [split [read $stream] \n]
    close $stream
    foreach name $::corners {
        set corner_option [expr {[info exists ::env(CORNERS)] ? [list -corner $name] : {}}]
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
            if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line -> head value tail]} {
                set line "$head[expr {$value * $::capacitance_factor($name)}]$tail"
            }
            eval $line $corner_option
        }
    }
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
}

# Give every eight tie loads a tie cell of their own, ahead of remove_buffers
# Flops without a reset tie RESET_B high, so one tie cell would otherwise drive thousands of pins. The
# resizer gives each load its own tie cell, over 4,000 in the partition, where the fanout limit of 8 needs
# an eighth of them. Loads are grouped in the order of their cells' names, which keeps the bits of a
# register together.
proc repair_ties {} {
    set block [ord::get_db_block]
    foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
        set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
        repair_tie_fanout -separation 0 $library/$cell/$port

        # Share each tie cell among up to eight loads
        set ties {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $cell} continue
            set net [[$inst findITerm $port] getNet]
            if {$net eq "NULL"} continue
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst} { lappend loads $iterm }
            }
            if {[llength $loads] != 1} continue
            lappend ties [list [[[lindex $loads 0] getInst] getName] $inst [lindex $loads 0]]
        }
        set ties [lsort -dictionary -index 0 $ties]
        set removed 0
        for {set first 0} {$first < [llength $ties]} {incr first 8} {
            set keeper [lindex $ties $first 1]
            set shared [[$keeper findITerm $port] getNet]
            foreach entry [lrange $ties [expr {$first + 1}] [expr {$first + 7}]] {
                lassign $entry name inst load
                set net [$load getNet]
                $load disconnect
                $load connect $shared
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
            }
        }
        puts "repair_ties: [llength $ties] loads of $cell share [expr {[llength $ties] - $removed}] cells"
    }

    # Leave the new ties to the placer: those beside a placed macro came out placed
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { $inst setPlacementStatus NONE }
    }
}

# Set the IHP routing tracks on the cells' grid
proc make_ihp_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Spread pins evenly along one edge, on the tracks of Metal3 (west, east) or Metal2 (north, south)
# Pins are listed south to north or west to east. The location is the pin's centre, half of its 0.72 um
# length inside the die.
proc place_pin_line {pins side center pitch} {
    set track [expr {$side in {west east} ? 0.42 : 0.48}]
    set position [snap [expr {$center - ([llength $pins] - 1) * $pitch / 2.0}] $track]
    foreach pin $pins {
        place_edge_pin $pin $side $position
        set position [expr {$position + $pitch}]
    }
}

# Place one pin on an edge at a position along it
proc place_edge_pin {pin side position} {
    set die [[ord::get_db_block] getDieArea]
    switch $side {
        west  { place_pin -pin_name $pin -layer Metal3 -pin_size {0.72 0.2} -location [list 0.36 $position] }
        east  { place_pin -pin_name $pin -layer Metal3 -pin_size {0.72 0.2} \
                    -location [list [expr {[ord::dbu_to_microns [$die xMax]] - 0.36}] $position] }
        south { place_pin -pin_name $pin -layer Metal2 -pin_size {0.2 0.72} -location [list $position 0.36] }
        north { place_pin -pin_name $pin -layer Metal2 -pin_size {0.2 0.72} \
                    -location [list $position [expr {[ord::dbu_to_microns [$die yMax]] - 0.36}]] }
    }
}

# Name the bits of a bus
proc bus {name width} {
    set pins {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend pins "$name\[$bit\]" }
    return $pins
}

# Refuse a port that no pin list names, or a listed pin that is no port
proc check_pin_lists {listed} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] { lappend ports [$bterm getName] }
    foreach port $ports {
        if {$port ni $listed} { fail "port $port has no place on an edge" }
    }
    foreach pin $listed {
        if {$pin ni $ports} { fail "pin $pin is no port" }
    }
    if {[llength $listed] != [llength [lsort -unique $listed]]} { fail "a pin is listed twice" }
}

# Round a length in microns to a multiple of a grid
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}
