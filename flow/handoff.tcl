# Top abstract and timing view, one corner per session
# With several corners loaded, the fast view gets the slow corner's clock-to-output.

source flow/common.tcl

set source_dir $::env(SOURCE_DIR)
set view_dir $::env(VIEW_DIR)
foreach path [list $source_dir/final.odb $source_dir/final_$corner.spef $::env(SDC)] {
    if {![file exists $path]} { fail "$path is missing" }
}
read_db $source_dir/final.odb

# Read the constraints without the port drivers, with the tree built
# write_timing_model would count the driving cell into every arc, as in the partition's views.
rename set_driving_cell set_driving_cell_from_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_from_sdc set_driving_cell
set_propagated_clock [all_clocks]

# Leave the derates to the chip, which applies its own to the view's arcs
unset_timing_derate

# Time the routed top on its extracted wires and the partitions' views
read_spef $source_dir/final_$corner.spef
report_to $build_dir/views_$corner.rpt {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_check_types -max_slew -max_capacitance -violators
}

set path $view_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $path
if {![file exists $path]} { fail "write_timing_model wrote no $path" }
puts "views: wrote $path"

# Write the LEF once, in the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
    puts "views: wrote $view_dir/$level.lef"
}
