# Partition floorplan

source flow/common.tcl

read_verilog $build_dir/synth.v
link_design $partition

repair_ties

# Remove the buffers that ABC put in, so that repair_design buffers by placement
remove_buffers

# Size the outline
# The first routed partition held 603,263 um2 of standard cells (clock tree and repair buffers
# included, fill left out) beside 186,361 um2 of banks, so 52% asks for a core of 1,518,508 um2.
# The height then follows from the top's 1.6:1 outline, four strips high plus 102 um of channels and
# margins, one strip wide plus 190 um of column and margins: 129 rows, and the width from the area.
set row_height 3.78
set site_width 0.48
set margin_x [expr {20 * $site_width}]
set margin_y $row_height
set rows 129
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]

set bank [[ord::get_db] findMaster $sram]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set bank_west 200.0
set halo 8.0
set utilization 0.52
set routed_cell_area 603263.0
set macro_area [expr {2 * $bank_width * $bank_height}]

set core_area [expr {($routed_cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
puts [format "floorplan: core %.2f x %.2f um for %.0f um2 of routed cells and %.0f um2 of banks, die %.2f x %.2f um" \
    $core_width $core_height $routed_cell_area $macro_area $die_width $die_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_ihp_tracks

# Find the banks by master and path
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram} { lappend banks [$inst getName] }
}
set banks [lsort $banks]
if {$banks ne {u_bank0.u_sram u_bank1.u_sram}} { fail "expected the banks u_bank0.u_sram and u_bank1.u_sram, found: $banks" }

# Place bank 0 on the north edge and bank 1 mirrored on the south edge, pins toward the band
set bank_x [snap $bank_west $site_width]
place_macro -macro_name u_bank0.u_sram -location [list $bank_x [expr {$die_height - $margin_y - $bank_height}]] -orientation R0
place_macro -macro_name u_bank1.u_sram -location [list $bank_x $margin_y] -orientation MX
foreach name $banks {
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
}

# Cut the rows under the banks and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Place the samples on the west edge
set west [concat smp_valid [bus smp_data 32]]
place_pin_line $west west [expr {$die_height / 2}] 2.52

# Place everything else on the east edge
set east [concat \
    pstat_gap pstat_drop pstat_clamp \
    rep_valid [bus rep_finger 4] [bus rep_el 16] [bus rep_energy 16] [bus rep_cross 16] \
    chip_valid [bus chip_finger 4] [bus chip_i 10] [bus chip_q 10] \
    scan_en test_mode [bus scan_in 8] [bus scan_out 8] \
    rst_n core_clk \
    tim_valid [bus tim_finger 4] [bus tim_step 8] \
    [bus rot_word 16] \
    cfg_valid [bus cfg_addr 7] [bus cfg_data 18]]
place_pin_line $east east [expr {$die_height / 2}] 2.52

check_pin_lists [concat $west $east]

# Report the outline and the banks
set report [open $build_dir/floorplan.rpt w]
puts $report [format "die_um           %.2f x %.2f" $die_width $die_height]
puts $report [format "core_um          %.2f x %.2f" $core_width $core_height]
puts $report [format "routed_cell_um2  %.0f" $routed_cell_area]
puts $report [format "macro_area_um2   %.0f" $macro_area]
puts $report [format "rows             %d" [llength [[ord::get_db_block] getRows]]]
foreach name $banks {
    set inst [[ord::get_db_block] findInst $name]
    set box [$inst getBBox]
    puts $report [format "%-16s %s at %.2f %.2f to %.2f %.2f" $name [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $report

write_db $build_dir/floorplan.odb
