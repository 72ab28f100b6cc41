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

# Limit the edge at every input to what the view assumes
# The view is written without a driving cell, so its checks hold for a sharp edge only. In the second full
# pass a sg13g2_buf_1 of the top drove rst_n with a 1.1 ns edge, which cost 0.43 ns inside the partition
# that the top could not see. A limit of 0.4 ns in the view makes the top's repair keep its edges sharp,
# and sign-off holds the top to it. The partition's rst_n loads 0.17 pF, which no cell drives at the slow
# corner in under 0.28 ns, so 0.25 ns cannot be met there.
set path $build_dir/${partition}_$corner.lib
set stream [open $path]
set text [read $stream]
close $stream
set limited [regsub -all -line {^(\s*)direction : input;$} $text "\\1direction : input;\n\\1max_transition : 0.4;" text]
if {$limited == 0} { fail "the view of $corner has no input pin to limit" }
set stream [open $path w]
puts -nonewline $stream $text
close $stream
puts "abstract: wrote $path, with an edge limit on $limited input pins and buses"

# Write the LEF once, in the slow session, with the antenna figures and the wire areas of every signal pin
if {$corner eq "slow"} {
    source flow/antenna_lef.tcl
    write_abstract_lef -bloat_occupied_layers $build_dir/$partition.lef
    set areas [read_antenna_areas [list $kit/lef/sg13g2_stdcell.lef $kit/lef/$sram.lef]]
    set count [write_lef_antennas $build_dir/$partition.lef [pin_antenna_areas $areas] [pin_wire_areas]]
    puts "abstract: wrote $build_dir/$partition.lef, with antenna figures on $count pins"
}
