# Flat timing of the top and its four partitions

proc fail {message} {
    puts "flat_timing: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc need_file {path what} {
    if {![file isfile $path]} { fail "$what $path is missing" }
    puts "flat_timing: $what $path"
    return $path
}

set corner [setting CORNER slow]
# The flow's platform views, which the flow, the partition's timing views and sign-off all read. The kit's
# own libs.ref copy is a later revision (0.1.4 against 0.1.3) whose cells are about 5% slower.
set kit [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set partitions {u_stream0 u_stream1 u_stream2 u_stream3}

# One corner a session, setup at the slow corner and hold at the fast one.
switch -- $corner {
    slow {
        set check max
        set cell_lib sg13g2_stdcell_slow_1p08V_125C
        set sram_lib ${sram}_slow_1p08V_125C
        set spef_names {slow slow_1p08V_125C}
    }
    fast {
        set check min
        set cell_lib sg13g2_stdcell_fast_1p32V_m40C
        set sram_lib ${sram}_fast_1p32V_m55C
        set spef_names {fast fast_1p32V_m40C}
    }
    default { fail "CORNER must be slow (setup) or fast (hold), not $corner" }
}
set report_dir [setting REPORT_DIR build/checks/flat_timing]
file mkdir $report_dir

# Read the levels from build/<level><suffix>, so that an ECO's folders (suffix _eco) stand in for the frozen ones
set suffix [setting BUILD_SUFFIX ""]

# Find one level's parasitics: the sign-off run's, else the flow's.
proc find_spef {level} {
    global spef_names suffix
    set folder $level$suffix
    set tried {}
    foreach name $spef_names {
        lappend tried build/signoff/$folder/parasitics/$name.spef build/$folder/final_$name.spef build/$folder/$name.spef
    }
    lappend tried build/$folder/final.spef
    foreach path $tried {
        if {[file isfile $path]} { return $path }
    }
    fail "no parasitics for $level at this corner, looked for [join $tried {, }]"
}

# inputs
set stream_netlist [need_file [setting STREAM_NETLIST build/afc_stream$suffix/final.v] "partition netlist"]
set top_netlist [need_file [setting TOP_NETLIST build/otaru_afc$suffix/final.v] "top netlist"]
set sdc [need_file [setting SDC constraints/otaru_afc.func.sdc] "constraints"]
set parasitics [setting PARASITICS spef]
if {$parasitics eq "spef"} {
    set stream_spef [setting STREAM_SPEF ""]
    if {$stream_spef eq ""} { set stream_spef [find_spef afc_stream] }
    set top_spef [setting TOP_SPEF ""]
    if {$top_spef eq ""} { set top_spef [find_spef otaru_afc] }
    need_file $stream_spef "partition parasitics"
    need_file $top_spef "top parasitics"
} elseif {$parasitics eq "none"} {
    puts "flat_timing: WARNING no parasitics are read, so these figures only test the set-up"
} else {
    fail "PARASITICS must be spef or none, not $parasitics"
}
set extra_sdc [setting EXTRA_SDC ""]
if {$extra_sdc ne ""} { need_file $extra_sdc "extra constraints" }

# Liberty of the cells and the SRAM at this corner
read_liberty [need_file $kit/$cell_lib.lib "cell Liberty"]
read_liberty [need_file $kit/$sram_lib.lib "SRAM Liberty"]

# both netlists, linked flat
read_verilog $stream_netlist
read_verilog $top_netlist
if {[catch {link_design otaru_afc} message]} { fail "link: $message" }
foreach instance $partitions {
    set found [get_cells -quiet $instance]
    if {[llength $found] != 1} { fail "the top has no partition $instance" }
    if {[get_property $found ref_name] ne "afc_stream"} { fail "$instance is not an afc_stream" }
}
set leaf_count [llength [get_cells -hierarchical *]]
puts "flat_timing: linked otaru_afc with $leaf_count instances"

# parasitics, each partition copy under its own path
if {$parasitics eq "spef"} {
    if {[catch {read_spef $top_spef} message]} { fail "read_spef $top_spef: $message" }
    foreach instance $partitions {
        puts "flat_timing: reading $stream_spef for $instance"
        if {[catch {read_spef -path $instance $stream_spef} message]} { fail "read_spef -path $instance: $message" }
    }
}

# Let the SDC's port budgets count from the propagated clock arrival of the routed tree.
set ::clock_tree_built [expr {[setting CLOCK_TREE 1] ? 1 : 0}]
if {[catch {read_sdc $sdc} message]} { fail "read_sdc $sdc: $message" }
if {$extra_sdc ne ""} {
    if {[catch {read_sdc $extra_sdc} message]} { fail "read_sdc $extra_sdc: $message" }
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    puts "flat_timing: WARNING clocks are ideal"
}

# Apply the 5% derates here too, so that they hold whatever the SDC says.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# check the set-up
check_setup -verbose -unconstrained_endpoints -no_clock -loops
# every driver annotated, in the partitions too
if {$parasitics eq "spef"} {
    report_parasitic_annotation -report_unannotated > $report_dir/$corner.annotation.rpt
    set stream [open $report_dir/$corner.annotation.rpt]
    set text [read $stream]
    close $stream
    if {![regexp {Found (\d+) unannotated drivers} $text -> missing] || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "cannot read $report_dir/$corner.annotation.rpt"
    }
    puts "flat_timing: $missing unannotated and $partial partially annotated drivers"

    # Count only drivers whose net has a load. The tree builder's dummy loads
    # (clkload*) leave their outputs unconnected, and a net that crosses a
    # partition's edge is annotated in two parts, one from each level's SPEF.
    set real_missing 0
    set real_partial 0
    set section missing
    foreach line [split $text "\n"] {
        if {[regexp {partially unannotated} $line]} { set section partial; continue }
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { fail "cannot find the pin $name of $report_dir/$corner.annotation.rpt" }
        set net [get_nets -quiet -of_objects $pin]
        set loads {}
        if {$net ne ""} {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        }
        if {![llength $loads]} continue
        if {$section eq "partial"} {
            set level [lindex [split $name /] 0]
            if {![string match u_stream* $level]} { set level top }
            set crosses 0
            foreach other [get_pins -quiet -of_objects $net] {
                set other_level [lindex [split [get_full_name $other] /] 0]
                if {![string match u_stream* $other_level]} { set other_level top }
                if {$other_level ne $level} { set crosses 1 }
            }
            # a partition's net that carries the name of its port ends at the edge
            if {$level ne "top" && [llength [get_pins -quiet [get_full_name $net]]]} { set crosses 1 }
            if {$crosses} continue
            incr real_partial
        } else {
            incr real_missing
        }
        puts "flat_timing: not annotated: $name"
    }
    puts "flat_timing: $real_missing unannotated and $real_partial partially annotated drivers with loads, away from the partitions' edges"
    if {$real_missing > 0 || $real_partial > 0} { fail "parasitics do not cover the netlists, see $report_dir/$corner.annotation.rpt" }
}

# report
set worst [sta::worst_slack_cmd $check]
set total [sta::total_negative_slack_cmd $check]
if {$check eq "max"} {
    set what setup
} else {
    set what hold
}
report_checks -path_delay $check -group_path_count 20 -format full_clock_expanded -digits 3 > $report_dir/$corner.$what.rpt
report_checks -path_delay $check -group_path_count 1 -fields {slew cap} -digits 3
set worst_ns [sta::time_sta_ui $worst]
set total_ns [sta::time_sta_ui $total]
puts [format "FIGURE flat_%s_wns_ns %.3f" $what $worst_ns]
puts [format "FIGURE flat_%s_tns_ns %.3f" $what $total_ns]
puts "flat_timing: paths in $report_dir/$corner.$what.rpt"
# Exit with 2 on a violation, so that a caller can tell it from a session that could not time the design.
if {$worst < 0} {
    puts [format "flat_timing: FAIL %s slack %.3f ns at the %s corner" $what $worst_ns $corner]
    exit 2
}
puts [format "flat_timing: PASS %s slack %.3f ns at the %s corner" $what $worst_ns $corner]
