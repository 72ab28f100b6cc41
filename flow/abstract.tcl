# Partition abstract, one corner per session
# With several corners loaded, the fast view gets the slow corner's clock-to-output and hides hold misses.

source flow/common.tcl

load_stage place

# Read the constraints without the port drivers
# write_timing_model would count the driving cell into every arc, so the views come from an SDC without it.
rename set_driving_cell set_driving_cell_from_sdc
proc set_driving_cell {args} {}
read_constraints $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_from_sdc set_driving_cell

# Leave the derates to the top, which applies its own to the views' arcs
unset_timing_derate
source $kit/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${partition}_$corner -cell_name $partition $build_dir/${partition}_$corner.lib
puts "abstract: wrote $build_dir/${partition}_$corner.lib"

# Write the LEF once, in the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$partition.lef
    puts "abstract: wrote $build_dir/$partition.lef"
}
