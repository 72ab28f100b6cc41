# Hand-off views read back against the pin order

source scripts/pin_order.tcl

set level $::env(VIEW_LEVEL)
set view_dir $::env(VIEW_DIR)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set problems {}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# Read the kit's technology and cells, then the block's views
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $view_dir/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} { fail "$view_dir/$level.lef holds no macro $level" }

# Take the signal pins and the die from the pin order
set lines [read_pin_order $view_dir/$level.pins]
set die [lsearch -inline -index 0 $lines die]
set pins {}
foreach line $lines {
    if {[lindex $line 0] in {north east south west}} { lappend pins [lindex $line end] [lindex $line 3] }
}
if {![llength $pins]} { fail "$view_dir/$level.pins lists no signal pin" }

# Compare the LEF's size and pins
set size [list die [format %.3f [ord::dbu_to_microns [$master getWidth]]] [format %.3f [ord::dbu_to_microns [$master getHeight]]]]
if {$size ne $die} { lappend problems "the LEF's size is [lrange $size 1 2], the pin order's die [lrange $die 1 2]" }
foreach {pin layer} $pins {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
        lappend problems "the LEF has no pin $pin"
        continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
    }
    if {$layers ne [list $layer]} { lappend problems "the LEF puts $pin on [join $layers {, }], the pin order on $layer" }
}
foreach net {VDD VSS} {
    if {[$master findMTerm $net] eq "NULL"} { lappend problems "the LEF has no supply pin $net" }
}
puts "views: $level.lef is [lrange $size 1 2] um with [llength [$master getMTerms]] pins"

# Compare each corner's Liberty cell
foreach corner {slow typ fast} {
    set path $view_dir/${level}_$corner.lib
    read_liberty $path
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq {}} {
        lappend problems "$path has no cell $level in library ${level}_$corner"
        continue
    }
    set missing 0
    foreach {pin layer} $pins {
        if {[get_lib_pins -quiet ${level}_$corner/$level/$pin] eq {}} { incr missing }
    }
    if {$missing} { lappend problems "$path lacks $missing of the [expr {[llength $pins] / 2}] signal pins" }
    puts "views: ${level}_$corner.lib holds $level with [llength [get_lib_pins -of_objects $cell]] pins and buses"
}

foreach problem $problems { puts "views: $problem" }
if {[llength $problems]} { fail "[llength $problems] problems in the views of $level" }
puts "views: PASS, the LEF and the three Liberty views of $level carry the [expr {[llength $pins] / 2}] signal pins of the pin order"
