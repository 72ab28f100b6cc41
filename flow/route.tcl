# Global and detailed routing

source flow/common.tcl
source flow/corners.tcl
source flow/diodes.tcl

load_stage cts
set check_report $build_dir/route_checks.rpt
file delete $check_report
set_routing_layers -signal $::env(ROUTING_LAYERS)
read_constraints_after_tree
set_parasitics_and_derates

# Guard the hardened blocks' pins with antenna diodes
# check_antennas sees neither an SRAM's nor a partition's own wire, and the kit's rule counts a driver or a
# diode only from the layer that joins it to the gate. The check's repair alone can therefore leave a net
# across a block's edge over the limit in the GDS, so each such pin gets a diode before global routing.
set count [llength [place_block_diodes]]
global_connect
detailed_placement
set problems {}
if {[catch {check_placement -verbose} message]} { lappend problems $message }
record_check "placement legal with the blocks' diodes" $problems
puts "route: $count antenna diodes beside the hardened blocks' pins"
check_block_diodes

# Set the routing resources
# Leaving more of Metal2 and Metal3 free speeds up detailed routing, which works hardest there.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally and stop on any overflow
report_to $build_dir/route_global_log.rpt {
    global_route -allow_congestion -congestion_iterations 50 \
        -congestion_report_file $build_dir/route_congestion.rpt -verbose
}
set stream [open $build_dir/route_global_log.rpt]
set text [read $stream]
close $stream
set overflow -1
foreach line [split $text \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} { set overflow $total }
}
if {$overflow < 0} { fail "the global router printed no congestion total, see route_global_log.rpt" }
puts "route: global route overflow $overflow"
if {$overflow > 0} {
    write_db $build_dir/route_overflow.odb
    fail "global route overflows by $overflow, see route_congestion.rpt and route_overflow.odb"
}

# Repair at global route, then route again where cells moved
# Setup repair here sizes and swaps but does not buffer. Buffering strings rebuffer chains on side paths,
# and removing them while the router follows the database crashes it (Signal 11 in GlobalRouter::removeNet).
estimate_parasitics -global_routing
write_summary $build_dir/route_global_before_repair.rpt [list overflow $overflow]
global_route -start_incremental
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffering -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
puts "route: [llength [place_block_diodes {PLACED FIRM LOCKED COVER}]] antenna diodes beside guarded pins that the repair moved"
global_connect
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners $build_dir/route_global_timing.rpt
write_summary $build_dir/route_global.rpt [list overflow $overflow]

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
set problems {}
if {[catch {check_placement -verbose} message]} { lappend problems $message }
record_check "placement legal after antenna repair" $problems
check_block_diodes

# Route in detail
set route_options [list -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options

# Repair what antenna violations the detailed routes left
# One round left a net of the top at a ratio of 278 against 200, so up to three are run.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    global_connect
    detailed_route {*}$route_options
}
report_to $build_dir/route_antennas.rpt { check_antennas -verbose -report_violating_nets }
set antenna_nets [check_antennas]

# Count the router's violations
set violations 0
if {[file exists $build_dir/route_drc.rpt]} {
    set stream [open $build_dir/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
}
puts "route: $violations violations after detailed routing, $antenna_nets nets with antenna violations"

write_db $build_dir/route.odb
write_summary $build_dir/route.rpt [list overflow $overflow drc_violations $violations antenna_nets $antenna_nets]
