# Floorplan with a turned bank and a stray pin

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]

# Turn bank 1 to R0, so that its pins face the south edge
set bank [$block findInst u_bank1.u_sram]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM

# Move smp_valid from the west edge to the middle of the north edge
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bpin [[$block findBTerm smp_valid] getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - 200}] [expr {$x + 200}] [$die yMax]
    }
}

write_db $::env(BAD_DB)
puts "floorplan case: wrote $::env(BAD_DB) with bank 1 in R0 and smp_valid on the north edge"
