# Supply pins, leakage and input edges of a timing view

array set supply_voltage {slow 1.08 typ 1.20 fast 1.32}
array set power_scale {fW 1e-15 pW 1e-12 nW 1e-9 uW 1e-6 mW 1e-3 W 1.0}

proc fail {message} {
    puts "FAIL: liberty: $message"
    exit 1
}

set edge_limits 0
if {[lindex $argv 0] eq "-edge_limits"} {
    set edge_limits 1
    set argv [lrange $argv 1 end]
}
if {[llength $argv] != 4} { fail "usage: handoff_liberty.tcl ?-edge_limits? CORNER MEASUREMENT VIEW OUTPUT" }
lassign $argv corner measurement view output
if {![info exists supply_voltage($corner)]} { fail "unknown corner $corner" }
foreach path [list $measurement $view] {
    if {![file exists $path]} { fail "$path is missing" }
}

puts "liberty: $view at the $corner corner, leakage and edges from $measurement"

# Read the measurement
set stream [open $measurement]
set lines [split [read $stream] \n]
close $stream
set number 0
foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq {} || [string index $line 0] eq "#"} continue
    if {[regexp {^level\s+(\S+)$} $line -> measured_level]} continue
    if {[regexp {^corner\s+(\S+)$} $line -> measured_corner]} continue
    if {[regexp {^leakage_w\s+(\S+)$} $line -> leakage] && [string is double -strict $leakage]} continue
    if {[regexp {^edge\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> port rise fall]
            && [string is double -strict $rise] && [string is double -strict $fall]} {
        set edge($port) [expr {max($rise, $fall)}]
        continue
    }
    fail "unparsed line $number of $measurement: $line"
}
foreach name {measured_level measured_corner leakage} {
    if {![info exists $name]} { fail "$measurement has no [string map {measured_ {}} $name]" }
}
if {$measured_corner ne $corner} { fail "$measurement is of the $measured_corner corner, not $corner" }
if {!($leakage > 0)} { fail "$measurement gives a leakage of $leakage W" }
if {$edge_limits && ![array size edge]} { fail "$measurement gives no input edge" }

# Read the chip's input edge and route load from the level's functional SDC, which times every data input with them
if {$edge_limits} {
    set sdc constraints/$measured_level.func.sdc
    if {![file exists $sdc]} { fail "$sdc is missing" }
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    foreach variable {chip_input_edge chip_route_load} {
        if {![regexp -line "^\\s*set\\s+$variable\\s+(\\S+)\\s*\$" $text -> value] || ![string is double -strict $value] || !($value > 0)} {
            fail "$sdc sets no $variable"
        }
        set $variable $value
    }
}

# Parse the view into groups, one statement a line as write_timing_model writes it
# A node is a dict: kind (group, attribute or blank), text, and for a group its type, name, children and closing line.
proc parse_liberty {path} {
    set stream [open $path]
    set lines [split [read -nonewline $stream] \n]
    close $stream
    set stack [list [dict create kind group type root name {} text {} children {}]]
    set number 0
    foreach line $lines {
        incr number
        if {[regexp {^\s*\}\s*$} $line]} {
            if {[llength $stack] < 2} { fail "$path line $number closes a group that is not open" }
            set node [lindex $stack end]
            dict set node closing $line
            set stack [lrange $stack 0 end-1]
            set parent [lindex $stack end]
            dict lappend parent children $node
            lset stack end $parent
        } elseif {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$} $line -> type name]} {
            lappend stack [dict create kind group type $type name [string trim $name "\" "] text $line children {}]
        } elseif {[regexp {^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$} $line -> name value]} {
            set parent [lindex $stack end]
            dict lappend parent children [dict create kind attribute name $name value [string trim $value \"] text $line]
            lset stack end $parent
        } elseif {[regexp {^\s*(\w+)\s*\((.*)\)\s*;?\s*$} $line -> name value]} {
            set parent [lindex $stack end]
            dict lappend parent children [dict create kind attribute name $name value $value text $line]
            lset stack end $parent
        } elseif {[string trim $line] eq {}} {
            set parent [lindex $stack end]
            dict lappend parent children [dict create kind blank text $line]
            lset stack end $parent
        } else {
            fail "unparsed line $number of $path: [string trim $line]"
        }
    }
    if {[llength $stack] != 1} { fail "$path ends inside [dict get [lindex $stack end] type] [dict get [lindex $stack end] name]" }
    return [lindex $stack 0]
}

# Write a node back as lines
proc emit {node} {
    switch [dict get $node kind] {
        blank - attribute { return [list [dict get $node text]] }
    }
    set lines {}
    if {[dict get $node type] ne "root"} { lappend lines [dict get $node text] }
    foreach child [dict get $node children] { lappend lines {*}[emit $child] }
    if {[dict get $node type] ne "root"} { lappend lines [dict get $node closing] }
    return $lines
}

proc children {node kind {name {}}} {
    set found {}
    foreach child [dict get $node children] {
        if {[dict get $child kind] ne $kind} continue
        set key [expr {$kind eq "group" ? "type" : "name"}]
        if {$name eq {} || [dict get $child $key] eq $name} { lappend found $child }
    }
    return $found
}

proc indent {node} {
    regexp {^\s*} [dict get $node text] space
    return $space
}

proc attribute {space name value} {
    return [dict create kind attribute name $name value $value text "$space$name : $value;"]
}

# Round an edge up to the picosecond
proc edge_limit {port} {
    global edge
    if {![info exists edge($port)]} { fail "no edge was measured at input $port" }
    set limit [expr {ceil($edge($port) * 1000.0 - 1e-6) / 1000.0}]
    if {!($limit > 0)} { fail "the edge measured at input $port is $edge($port) ns" }
    return $limit
}

# Give a pin or a bus its supply pins and, on request, the edge limit of an input
proc relate_pin {node} {
    global edge_limits chip_input_edge chip_route_load limited clocks largest view_pins pins buses
    set name [dict get $node name]
    lappend view_pins $name
    if {[dict get $node type] eq "bus"} { incr buses } else { incr pins }
    set directions [children $node attribute direction]
    if {[llength $directions] != 1} { fail "[dict get $node type] $name has [llength $directions] directions" }
    set direction [dict get [lindex $directions 0] value]
    if {$direction ni {input output inout}} { fail "[dict get $node type] $name has direction $direction" }
    foreach related {related_power_pin related_ground_pin} {
        if {[llength [children $node attribute $related]]} { fail "[dict get $node type] $name already has a $related" }
    }

    set members {}
    foreach child [dict get $node children] {
        if {[dict get $child kind] eq "group" && [dict get $child type] eq "pin"} {
            lappend members [relate_pin $child]
        } else {
            lappend members $child
        }
    }
    set limit {}
    set capacitance {}
    if {$edge_limits && $direction ne "output"} {
        if {[llength [children $node attribute max_transition]]} { fail "input $name already has an edge limit" }

        # Limit a clock to its measured edge and every data input to the chip's edge
        set clock [children $node attribute clock]
        if {[dict get $node type] eq "bus"} {
            set bits [children $node group pin]
            if {![llength $bits]} { fail "bus $name has no bits" }
            foreach bit $bits { edge_limit [dict get $bit name] }
            set limit $chip_input_edge
        } elseif {[llength $clock] && [dict get [lindex $clock 0] value] eq "true"} {
            set limit [edge_limit $name]
            incr clocks
        } else {
            set measured [edge_limit $name]
            if {$measured > [lindex $largest 0]} { set largest [list $measured $name] }
            set limit $chip_input_edge
            incr limited

            # Take the chip's route back out of the input's capacitance
            set stated [children $node attribute capacitance]
            if {[llength $stated] != 1} { fail "input $name has [llength $stated] capacitances" }
            set capacitance [expr {[dict get [lindex $stated 0] value] - $chip_route_load}]
            if {$capacitance < 0} {
                fail "input $name has a capacitance of [dict get [lindex $stated 0] value] pF, less than the SDC's route load"
            }
        }
    }

    set children {}
    foreach child $members {
        if {$capacitance ne {} && [dict get $child kind] eq "attribute" && [dict get $child name] eq "capacitance"} {
            set child [attribute [indent $child] capacitance [format %.4f $capacitance]]
        }
        lappend children $child
        if {[dict get $child kind] eq "attribute" && [dict get $child name] eq "direction"} {
            set space [indent $child]
            lappend children [attribute $space related_power_pin VDD] [attribute $space related_ground_pin VSS]
            if {$limit ne {}} { lappend children [attribute $space max_transition [format %.3f $limit]] }
        }
    }
    dict set node children $children
    return $node
}

set root [parse_liberty $view]
set libraries [children $root group library]
if {[llength $libraries] != 1} { fail "$view holds [llength $libraries] libraries" }
set library [lindex $libraries 0]
set cells [children $library group cell]
if {[llength $cells] != 1} { fail "$view holds [llength $cells] cells" }
set cell [lindex $cells 0]
set level [dict get $cell name]
if {$level ne $measured_level} { fail "$measurement is of $measured_level, $view of $level" }

# Check the library's voltage and leakage unit
set voltages [children $library attribute nom_voltage]
if {[llength $voltages] != 1} { fail "$view has no nom_voltage" }
set voltage [dict get [lindex $voltages 0] value]
if {![string is double -strict $voltage] || abs($voltage - $supply_voltage($corner)) > 1e-6} {
    fail "$view is at $voltage V, the $corner corner at $supply_voltage($corner) V"
}
if {[llength [children $library attribute voltage_map]]} {
    fail "$view already has a voltage_map"
}
set units [children $library attribute leakage_power_unit]
set added_unit {}
if {[llength $units] == 0} {
    set unit 1pW
    set added_unit [attribute "  " leakage_power_unit $unit]
} elseif {[llength $units] == 1} {
    set unit [dict get [lindex $units 0] value]
} else {
    fail "$view has [llength $units] leakage power units"
}
if {![regexp {^([0-9.]+)\s*(fW|pW|nW|uW|mW|W)$} $unit -> factor prefix] || ![string is double -strict $factor] || !($factor > 0)} {
    fail "$view has the leakage power unit $unit"
}
set leakage_in_unit [expr {$leakage / ($factor * $power_scale($prefix))}]

# Turn VDD and VSS into supply pins and give every other pin and bus its supplies
foreach name {VDD VSS} {
    set found {}
    foreach pin [children $cell group pin] {
        if {[dict get $pin name] eq $name} { lappend found $pin }
    }
    if {[llength $found] != 1} { fail "$view has [llength $found] pins $name in $level" }
    if {[llength [children [lindex $found 0] group]]} { fail "$name of $level has timing, which a supply pin can't keep" }
}
foreach name {pg_pin leakage_power} {
    if {[llength [children $cell group $name]]} { fail "$level in $view already has a $name group" }
}
if {[llength [children $cell attribute cell_leakage_power]]} { fail "$level in $view already has a cell_leakage_power" }

set limited 0
set clocks 0
set largest {0 none}
set view_pins {}
set pins 0
set buses 0
set children {}
set inserted 0
foreach child [dict get $cell children] {
    if {[dict get $child kind] eq "group"} {
        set type [dict get $child type]
        if {$type ni {pin bus}} { fail "$level has a $type group, which gets no supply pins" }
        if {$type eq "pin" && [dict get $child name] in {VDD VSS}} continue
        if {!$inserted} {
            set space [indent $child]
            lappend children [attribute $space cell_leakage_power [format %.10g $leakage_in_unit]]
            foreach {supply pg_type} {VDD primary_power VSS primary_ground} {
                lappend children [dict create kind attribute text "${space}pg_pin($supply) \{\n$space  voltage_name : $supply;\n$space  pg_type : $pg_type;\n$space\}"]
            }
            set inserted 1
        }
        lappend children [relate_pin $child]
    } elseif {[dict get $child kind] eq "attribute" && [dict get $child name] eq "area" && ![string match {*;} [string trim [dict get $child text]]]} {
        # Close the area with a semicolon, which write_timing_model leaves out
        dict set child text "[string trimright [dict get $child text]];"
        lappend children $child
    } else {
        lappend children $child
    }
}
if {!$inserted} { fail "$level in $view has no signal pin" }
if {$edge_limits && !$limited} { fail "$level in $view has no input to limit" }
dict set cell children $children
foreach port [lsort [array names edge]] {
    if {$port ni $view_pins} { fail "$view has no pin $port, which $measurement names" }
}

# Declare the supply voltages ahead of the library's first group
set children {}
set inserted 0
foreach child [dict get $library children] {
    if {[dict get $child kind] eq "group" && !$inserted} {
        set space [indent $child]
        if {$added_unit ne {}} { lappend children $added_unit }
        lappend children [dict create kind attribute text "${space}voltage_map (VDD, [format %.2f $supply_voltage($corner)]);"]
        lappend children [dict create kind attribute text "${space}voltage_map (VSS, 0.00);"]
        set inserted 1
    }
    if {[dict get $child kind] eq "group" && [dict get $child type] eq "cell"} {
        lappend children $cell
    } else {
        lappend children $child
    }
}
if {!$inserted} { fail "$view has no group in its library" }
dict set library children $children

# Write the view beside its place and move it in once complete
set stream [open $output.part w]
puts $stream [join [emit $library] \n]
close $stream
file rename -force $output.part $output
set summary "VDD at [format %.2f $supply_voltage($corner)] V, leakage [format %.4g [expr {$leakage * 1e6}]] uW\
    ([format %.10g $leakage_in_unit] in units of $unit), supplies on $pins pins and $buses buses"
if {$edge_limits} {
    append summary ", the chip's edge of [format %.3f $chip_input_edge] ns on $limited data inputs (measured up to\
        [format %.3f [lindex $largest 0]] ns at [lindex $largest 1]), whose capacitance leaves out the chip's route of\
        [format %.3f $chip_route_load] pF, and measured edge limits on $clocks clocks"
}
puts "liberty: wrote $output, $summary"
