# Moved pin

# Shift the first block pin by two tracks along its edge
set block [ord::get_db_block]
set bterm [lindex [$block getBTerms] 0]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {[$layer getDirection] eq "HORIZONTAL" ? 840 : 960}]
set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
if {[$layer getDirection] eq "HORIZONTAL"} {
    odb::dbBox_create $bpin $layer [lindex $rect 0] [expr {[lindex $rect 1] + $shift}] [lindex $rect 2] [expr {[lindex $rect 3] + $shift}]
} else {
    odb::dbBox_create $bpin $layer [expr {[lindex $rect 0] + $shift}] [lindex $rect 1] [expr {[lindex $rect 2] + $shift}] [lindex $rect 3]
}
puts "eco_compare case: moved pin [$bterm getName] on [$layer getName] by $shift database units"
