# Floorplan with one pin moved along its edge

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]

# Move rst_n 3.78 um north on the east edge, past core_clk, still on a Metal3 track
set shift [ord::microns_to_dbu 3.78]
foreach bpin [[$block findBTerm rst_n] getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set corners [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer {*}$corners
    }
}

write_db $::env(BAD_DB)
puts "pin order case: moved rst_n 3.78 um north along the east edge, wrote $::env(BAD_DB)"
