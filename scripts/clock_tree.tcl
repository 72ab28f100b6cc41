# Clock tree of one level at one corner

proc fail {message} {
    puts "clock_tree: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc need_file {path what} {
    if {![file isfile $path]} { fail "$what $path is missing" }
    puts "clock_tree: $what $path"
    return $path
}

set corner [setting CORNER slow]
set level [setting LEVEL afc_stream]
# The flow's platform views, the same that flat timing and sign-off read
set kit [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set clock_gate sg13g2_slgcp_1
set partitions {u_stream0 u_stream1 u_stream2 u_stream3}

# pick the corner
switch -- $corner {
    slow {
        set cell_lib sg13g2_stdcell_slow_1p08V_125C
        set sram_lib ${sram}_slow_1p08V_125C
        set spef_names {slow_1p08V_125C slow}
    }
    fast {
        set cell_lib sg13g2_stdcell_fast_1p32V_m40C
        set sram_lib ${sram}_fast_1p32V_m55C
        set spef_names {fast_1p32V_m40C fast}
    }
    default { fail "CORNER must be slow or fast, not $corner" }
}
switch -- $level {
    afc_stream { set clocks {core_clk} }
    otaru_afc { set clocks {core_clk ring_clk} }
    default { fail "LEVEL must be afc_stream or otaru_afc, not $level" }
}
set report_dir [setting REPORT_DIR build/checks/clock_tree]
file mkdir $report_dir
set suffix [setting BUILD_SUFFIX ""]

# Take sign-off's extraction of the current databases, else the flow's. The
# older build/signoff_release top SPEFs come from an earlier top and are never read.
proc find_spef {config} {
    global spef_names suffix
    set folder $config$suffix
    set tried {}
    foreach name $spef_names {
        lappend tried build/signoff/$folder/parasitics/$name.spef build/$folder/final_$name.spef
    }
    foreach path $tried {
        if {[file isfile $path]} { return $path }
    }
    fail "no parasitics for $config at the $corner corner, looked for [join $tried {, }]"
}

# check the inputs
set stream_netlist [need_file [setting STREAM_NETLIST build/afc_stream$suffix/final.v] "partition netlist"]
set stream_spef [need_file [setting STREAM_SPEF [find_spef afc_stream]] "partition parasitics"]
if {$level eq "otaru_afc"} {
    set top_netlist [need_file [setting TOP_NETLIST build/otaru_afc$suffix/final.v] "top netlist"]
    set top_spef [need_file [setting TOP_SPEF [find_spef otaru_afc]] "top parasitics"]
}
set sdc [need_file [setting SDC constraints/$level.func.sdc] "constraints"]
set extra_tcl [setting EXTRA_TCL ""]
if {$extra_tcl ne ""} { need_file $extra_tcl "case script" }

# Liberty of the cells and the SRAM
read_liberty [need_file $kit/$cell_lib.lib "cell Liberty"]
read_liberty [need_file $kit/$sram_lib.lib "SRAM Liberty"]

# link the level, flat at the top
set started [clock seconds]
read_verilog $stream_netlist
if {$level eq "otaru_afc"} { read_verilog $top_netlist }
if {[catch {link_design $level} message]} { fail "link: $message" }
if {$level eq "otaru_afc"} {
    foreach instance $partitions {
        set found [get_cells -quiet $instance]
        if {[llength $found] != 1 || [get_property $found ref_name] ne "afc_stream"} { fail "the top has no afc_stream $instance" }
    }
}
puts "clock_tree: linked $level with [llength [get_cells -hierarchical *]] instances"

# read the parasitics
if {$level eq "otaru_afc"} {
    if {[catch {read_spef $top_spef} message]} { fail "read_spef $top_spef: $message" }
    foreach instance $partitions {
        if {[catch {read_spef -path $instance $stream_spef} message]} { fail "read_spef -path $instance: $message" }
    }
} else {
    if {[catch {read_spef $stream_spef} message]} { fail "read_spef $stream_spef: $message" }
}

# Propagate the clocks before the SDC's port budgets measure the tree, and
# drop its 5% derates afterwards, because these figures are nominal latencies.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { fail "read_sdc $sdc: $message" }
set_propagated_clock [all_clocks]
unset_timing_derate
foreach clock $clocks {
    if {[get_clocks -quiet $clock] eq ""} { fail "$sdc defines no clock $clock" }
}
sta::worst_slack_cmd max
puts "clock_tree: timed in [expr {[clock seconds] - $started}] s"

# Return the partition that holds a hierarchical name, or top.
proc owner {name} {
    if {[regexp {^(u_stream\d+)/} $name -> instance]} { return $instance }
    return top
}

# Return {clock latency} pairs of the rising edge at a pin, the latest path of each clock.
proc rise_latencies {pin} {
    # Ask for the arrival first, because the path iterator alone does not bring the search up to date.
    get_property $pin arrival_max_rise
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set latency [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]]
        if {![dict exists $found $clock] || $latency > [dict get $found $clock]} { dict set found $clock $latency }
    }
    $paths finish
    return $found
}

# collect the sinks
set latches {}
foreach cell [all_registers -level_sensitive -cells] { dict set latches [get_full_name $cell] 1 }
set sinks {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    set name [get_full_name $instance]
    set master [get_property $instance ref_name]
    if {$master eq $clock_gate} continue
    if {$master eq $sram} {
        set kind sram
    } elseif {[dict exists $latches $name]} {
        set kind latch
    } else {
        set kind flop
    }
    set latencies [rise_latencies $pin]
    if {![dict size $latencies]} { incr unclocked }
    dict set sinks $name [list [get_full_name $pin] $kind [owner $name] $latencies]
}
set gate_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name == $clock_gate" *] {
    set pin [get_pins [get_full_name $cell]/CLK]
    dict set gate_pins [get_full_name $pin] [list [owner [get_full_name $cell]] [rise_latencies $pin]]
}
if {$unclocked} { puts "clock_tree: WARNING $unclocked register clock pins see no propagated clock" }

# write every sink's latency
set stream [open $report_dir/$level.$corner.latency.rpt w]
dict for {name record} $sinks {
    lassign $record pin kind where latencies
    puts $stream [format "%-8s %-6s %-60s %s" $where $kind $pin $latencies]
}
close $stream

# Print min, max and skew of one set of {pin latency} pairs.
proc report_spread {prefix tag clock pins} {
    global level corner
    set what [dict get {clock registers clock_sram SRAMs clock_gate "clock gates"} $prefix]
    if {![llength $pins]} { fail "$level has no $what on $clock" }
    set sorted [lsort -real -index 1 $pins]
    lassign [lindex $sorted 0] early_pin early
    lassign [lindex $sorted end] late_pin late
    puts [format "FIGURE %s_sinks%s %s %s %s %d" $prefix $tag $level $clock $corner [llength $pins]]
    puts [format "FIGURE %s_latency_min%s %s %s %s %.3f" $prefix $tag $level $clock $corner $early]
    puts [format "FIGURE %s_latency_max%s %s %s %s %.3f" $prefix $tag $level $clock $corner $late]
    puts [format "FIGURE %s_skew%s %s %s %s %.3f" $prefix $tag $level $clock $corner [expr {$late - $early}]]
    puts [format "clock_tree: %s on %s, earliest %.3f ns at %s, latest %.3f ns at %s" $what $clock $early $early_pin $late $late_pin]
    return [list [llength $pins] $early $late $early_pin $late_pin]
}

# Measure the level's own sinks of each clock and print their spread.
proc measure_level {tag} {
    global level clocks sinks gate_pins
    set rows {}
    foreach clock $clocks {
        set registers {}
        set srams {}
        set counts {flop 0 latch 0 sram 0}
        dict for {name record} $sinks {
            lassign $record pin kind where latencies
            if {$where ne "top" && $level eq "otaru_afc"} continue
            if {![dict exists $latencies $clock]} continue
            lappend registers [list $pin [dict get $latencies $clock]]
            dict incr counts $kind
            if {$kind eq "sram"} { lappend srams [list $pin [dict get $latencies $clock]] }
        }
        set spread [report_spread clock $tag $clock $registers]
        if {[llength $srams]} { report_spread clock_sram $tag $clock $srams }
        set gates {}
        dict for {pin record} $gate_pins {
            lassign $record where latencies
            if {$where ne "top" && $level eq "otaru_afc"} continue
            if {[dict exists $latencies $clock]} { lappend gates [list $pin [dict get $latencies $clock]] }
        }
        if {[llength $gates]} { report_spread clock_gate $tag $clock $gates }
        lappend rows [list $clock $counts $spread [llength $gates]]
    }
    return $rows
}

# Tag the figures before a bad case, so that the case's own figures keep the plain names.
set rows [measure_level [expr {$extra_tcl eq "" ? "" : "_before_case"}]]

# Return 1 if a partition port carries a clock.
proc is_clock_port {port} {
    foreach net [get_nets -quiet -of_objects $port] {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {![$pin is_hierarchical] && [sta::is_clock $pin]} { return 1 }
        }
    }
    return 0
}

# Pair each top register with the partition registers that it exchanges data
# with through a partition port, and keep the worst latency difference.
if {$level eq "otaru_afc"} {
    set pairs {}
    set worst -1
    set off_core 0
    set stream [open $report_dir/$level.$corner.pairs.rpt w]
    foreach partition $partitions {
        foreach port [get_pins $partition/*] {
            if {[is_clock_port $port]} continue
            set starts {}
            foreach pin [get_fanin -to $port -flat -startpoints_only] {
                set name [get_full_name [$pin instance]]
                if {[dict exists $sinks $name]} { lappend starts $name }
            }
            set ends {}
            foreach pin [get_fanout -from $port -flat -endpoints_only] {
                set name [get_full_name [$pin instance]]
                if {[dict exists $sinks $name]} { lappend ends $name }
            }
            set direction [get_property $port direction]
            if {$direction eq "input"} {
                set outer $starts
                set inner $ends
            } else {
                set outer $ends
                set inner $starts
            }
            set outer [lsearch -all -inline -not [lsort -unique $outer] u_stream*]
            set inner [lsearch -all -inline [lsort -unique $inner] $partition/*]
            if {![llength $outer] || ![llength $inner]} continue
            puts $stream [format "%-32s %-7s %4d top %5d partition" [get_full_name $port] $direction [llength $outer] [llength $inner]]
            foreach top_register $outer {
                set top_latencies [lindex [dict get $sinks $top_register] 3]
                if {![dict exists $top_latencies core_clk]} {
                    incr off_core [llength $inner]
                    continue
                }
                foreach partition_register $inner {
                    set difference [expr {abs([dict get $top_latencies core_clk] - [dict get [lindex [dict get $sinks $partition_register] 3] core_clk])}]
                    if {$direction eq "input"} {
                        set pair [list $top_register $partition_register]
                    } else {
                        set pair [list $partition_register $top_register]
                    }
                    dict set pairs $pair 1
                    if {$difference > $worst} {
                        set worst $difference
                        set worst_pair [list {*}$pair [get_full_name $port]]
                    }
                }
            }
        }
    }
    close $stream
    if {![dict size $pairs]} { fail "no top register exchanges data with a partition register" }
    if {$off_core} { puts "clock_tree: $off_core pairs with a top register off core_clk are left out" }
    lassign $worst_pair launch capture crossing
    puts [format "FIGURE clock_pair_count %s core_clk %s %d" $level $corner [dict size $pairs]]
    puts [format "FIGURE clock_pair_skew %s core_clk %s %.3f" $level $corner $worst]
    puts [format "clock_tree: worst pair %s (%.3f ns) to %s (%.3f ns) through %s" \
        $launch [dict get [lindex [dict get $sinks $launch] 3] core_clk] \
        $capture [dict get [lindex [dict get $sinks $capture] 3] core_clk] $crossing]
}

# Return the number of inputs that a pin's net drives. An open output's net reads as NULL.
proc load_count {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} { return 0 }
    return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}

# Sort the level's own clock cells into buffers and dummy loads, by master.
set sources {}
foreach clock [all_clocks] { lappend sources {*}[get_property $clock sources] }
set buffers {}
set loads {}
set gates_on_tree 0
set other_names {}
foreach cell [get_fanout -from $sources -flat -only_cells] {
    set name [get_full_name $cell]
    if {[get_property $cell is_hierarchical]} continue
    if {[owner $name] ne "top" && $level eq "otaru_afc"} continue
    if {[dict exists $sinks $name]} continue
    set master [get_property $cell ref_name]
    if {$master eq $clock_gate} {
        incr gates_on_tree
        continue
    }
    set driving 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[load_count $output]} { set driving 1 }
    }
    if {[string match clkload* $name] || !$driving} {
        dict incr loads $master
    } else {
        dict incr buffers $master
        if {![regexp {^(clkbuf|clksplit)} $name]} { dict incr other_names [lindex [regexp -inline {^[A-Za-z]+} $name] 0] }
    }
}
if {[dict size $other_names]} { puts "clock_tree: clock buffers named otherwise: $other_names" }

# count the hold buffers and clock gates
set holds {}
foreach cell [get_cells -quiet hold*] { dict incr holds [get_property $cell ref_name] }
set gate_count [llength [get_cells -quiet -filter "ref_name == $clock_gate" *]]
if {$gates_on_tree != $gate_count} { puts "clock_tree: WARNING $gate_count clock gates, $gates_on_tree of them on a clock net" }

# print the make-up
foreach {what counts} [list buffer $buffers load $loads hold $holds] {
    dict for {master count} $counts { puts "FIGURE clock_cells $level $what $master $count" }
}
puts "FIGURE clock_buffers $level [tcl::mathop::+ 0 {*}[dict values $buffers]]"
puts "FIGURE clock_dummy_loads $level [tcl::mathop::+ 0 {*}[dict values $loads]]"
puts "FIGURE clock_gates $level $gate_count"
puts "FIGURE hold_buffers $level [tcl::mathop::+ 0 {*}[dict values $holds]]"

# check the clock nets' parasitics
set annotation $report_dir/$level.$corner.annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set text [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers} $text]} { fail "cannot read $annotation" }
set missing 0
set section full
foreach line [split $text "\n"] {
    if {[regexp {partially unannotated} $line]} {
        set section partial
        continue
    }
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { fail "cannot find $name of $annotation" }
    if {![sta::is_clock $pin] || ![load_count $pin]} continue
    # Pass a clock net that crosses a partition's edge, because each level's SPEF annotates its own part.
    if {$section eq "partial" && $level eq "otaru_afc"} {
        set net [get_nets -of_objects $pin]
        set sides {}
        foreach other [get_pins -quiet -of_objects $net] { dict set sides [owner [get_full_name $other]] 1 }
        if {[dict size $sides] > 1 || [llength [get_pins -quiet [get_full_name $net]]]} continue
    }
    puts "clock_tree: clock net not annotated at $name"
    incr missing
}
if {$missing} { fail "$missing clock drivers lack parasitics, see $annotation" }
puts "clock_tree: every clock net is annotated"

# print the table
puts ""
puts [format "%s at the %s corner, propagated clocks with parasitics and no derates" $level $corner]
puts [format "  %-9s %6s %6s %6s %8s %8s %8s %6s" clock flops latches srams "min ns" "max ns" "skew ns" gates]
foreach row $rows {
    lassign $row clock counts spread gated
    lassign $spread count early late
    puts [format "  %-9s %6d %6d %6d %8.3f %8.3f %8.3f %6d" $clock [dict get $counts flop] [dict get $counts latch] [dict get $counts sram] \
        $early $late [expr {$late - $early}] $gated]
}
if {$level eq "otaru_afc"} {
    puts [format "  top to partition pairs %d, worst %.3f ns through %s" [dict size $pairs] $worst $crossing]
}
puts [format "  %-24s %6s" "clock cell" count]
foreach {what counts} [list buffer $buffers "dummy load" $loads "hold buffer" $holds] {
    dict for {master count} $counts { puts [format "  %-24s %6d  %s" $master $count $what] }
}
puts [format "  %-24s %6d  clock gate" $clock_gate $gate_count]
puts ""

# Source a bad case last, so that its figures can be set against the ones above.
if {$extra_tcl ne ""} {
    puts "clock_tree: sourcing $extra_tcl"
    if {[catch {source $extra_tcl} message]} { fail "$extra_tcl: $message" }
    set sinks [dict map {name record} $sinks {
        lassign $record pin kind where
        list $pin $kind $where [rise_latencies [get_pins $pin]]
    }]
    puts "clock_tree: measuring again with the case"
    measure_level ""
}
puts "clock_tree: done in [expr {[clock seconds] - $started}] s"
