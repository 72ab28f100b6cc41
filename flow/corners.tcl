# Timing and area figures after the tree

# Read the SDC again with the tree built, so that the port budgets count from the registers' mean arrival
proc read_constraints_after_tree {} {
    set ::clock_tree_built 1
    read_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
}

# Repair setup, strip the chains of rebuffer cells that repair_timing can string on a side path, and repair again
# Such a chain grows by one buffer an iteration while the worst slack stands still, and its side path then
# misses by up to 2 ns (gap_reg in the partition), so the second pass does not buffer. The names are listed
# because remove_buffers with no argument strips every buffer, the clock tree too.
proc repair_setup {} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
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
    set names [lsort -unique $names]
    puts "repair: [llength $names] rebuffer cells in chains"
    if {[llength $names]} {
        remove_buffers {*}$names
        estimate_parasitics {*}$::parasitics_source
        repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffering -verbose
    }
}

# Worst and total negative slack at each corner, in ns: {corner {setup_wns setup_tns hold_wns hold_tns}}
proc corner_slacks {} {
    set figures {}
    foreach corner $::corners {
        set values {}
        foreach side {max min} {
            lappend values [expr {[sta::worst_slack_scene $corner $side] * 1e9}]
            lappend values [expr {[sta::total_negative_slack_scene_cmd $corner $side] * 1e9}]
        }
        dict set figures $corner $values
    }
    return $figures
}

# Cell area without fill and decap, macros apart, and their share of the core
proc area_figures {} {
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    return [list cells $cells cell_area $cell_area macro_area $macro_area core_area $core_area \
        utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# Write a stage's summary: slack at each corner, area and any further figures
proc write_summary {path {extra {}}} {
    set stream [open $path w]
    dict for {corner values} [corner_slacks] {
        lassign $values setup_wns setup_tns hold_wns hold_tns
        puts $stream [format "%-26s %.3f" setup_wns_${corner}_ns $setup_wns]
        puts $stream [format "%-26s %.3f" setup_tns_${corner}_ns $setup_tns]
        puts $stream [format "%-26s %.3f" hold_wns_${corner}_ns $hold_wns]
        puts $stream [format "%-26s %.3f" hold_tns_${corner}_ns $hold_tns]
    }
    set area [area_figures]
    puts $stream [format "%-26s %d" cells [dict get $area cells]]
    puts $stream [format "%-26s %.0f" cell_area_um2 [dict get $area cell_area]]
    puts $stream [format "%-26s %.0f" macro_area_um2 [dict get $area macro_area]]
    puts $stream [format "%-26s %.0f" core_area_um2 [dict get $area core_area]]
    puts $stream [format "%-26s %.1f" utilization_pct [dict get $area utilization]]
    foreach {name value} $extra {
        puts $stream [format "%-26s %s" $name $value]
    }
    close $stream
    puts "summary: [string map {\n { }} [exec cat $path]]"
}

# Report the worst paths and the electrical violators at each corner
proc report_corners {path} {
    report_to $path {
        foreach corner $::corners {
            puts "corner $corner"
            report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded \
                -fields {slew cap input_pins fanout} -digits 3
            report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 3
            report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 -format end
            report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 -format end
        }
        report_check_types -max_slew -max_capacitance -max_fanout -violators
        report_clock_skew
        report_clock_latency
    }
}

# Extract the wires with the kit's rules and write one SPEF a corner
# Each corner's copy differs from the nominal one only in its capacitance unit, as sign-off reads them.
# Extraction drops the router's patches from the database, so the caller writes its database first.
proc write_corner_spefs {name} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file [extraction_rules]
    set nominal $::build_dir/$name.spef
    write_spef $nominal
    set stream [open $nominal]
    set text [read $stream]
    close $stream
    foreach corner {slow typ fast} {
        if {![regexp {\*C_UNIT\s+(\S+)\s+PF} $text -> unit]} { fail "$nominal has no capacitance unit in pF" }
        set scaled [expr {$unit * $::capacitance_factor($corner)}]
        regsub {\*C_UNIT\s+\S+\s+PF} $text "*C_UNIT $scaled PF" corner_text
        set stream [open $::build_dir/${name}_$corner.spef w]
        puts -nonewline $stream $corner_text
        close $stream
    }
}

# Read the SPEF of each loaded corner
proc read_corner_spefs {name} {
    foreach corner $::corners {
        set path $::build_dir/${name}_$corner.spef
        if {![file exists $path]} { fail "$path is missing" }
        if {[info exists ::env(CORNERS)]} {
            read_spef -corner $corner $path
        } else {
            read_spef $path
        }
    }
}
