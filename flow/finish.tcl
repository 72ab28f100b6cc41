# Fill, final views and extracted timing

source flow/common.tcl
source flow/corners.tcl
source flow/diodes.tcl

load_stage repair
set check_report $build_dir/finish_checks.rpt
file delete $check_report
set_routing_layers -signal $::env(ROUTING_LAYERS)
read_constraints_after_tree
set_parasitics_and_derates

# Fill the rows with plain fill cells
# Decap cells break the kit's rule M1.b, so none are placed.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set problems {}
if {[catch {check_placement -verbose} message]} { lappend problems $message }
record_check "placement legal with fill" $problems

# Check every supply pin, fill included
set open {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName] is open" }
    }
}
record_check "every supply pin connected" $open
check_block_diodes

# Write the database, the DEF and the netlist before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Extract the wires and read them at both corners
write_corner_spefs final
read_corner_spefs final

# Report both corners
report_corners $build_dir/finish_timing.rpt

write_summary $build_dir/finish.rpt
