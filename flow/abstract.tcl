# Partition abstract, one corner per session
# With several corners loaded, the fast view gets the slow corner's clock-to-output and hides hold misses.

source flow/common.tcl

load_stage final

# Read the constraints without the port drivers, with the tree built
# write_timing_model would count the driving cell into every arc, so the views come from an SDC without it.
rename set_driving_cell set_driving_cell_from_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_from_sdc set_driving_cell
set_propagated_clock [all_clocks]

# Leave the derates to the top, which applies its own to the views' arcs
unset_timing_derate

# Time the routed partition on its extracted wires
read_spef $build_dir/final_$corner.spef

write_timing_model -library_name ${partition}_$corner -cell_name $partition $build_dir/${partition}_$corner.lib
puts "abstract: wrote $build_dir/${partition}_$corner.lib"

# Write the LEF once, in the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$partition.lef
    puts "abstract: wrote $build_dir/$partition.lef"
}
