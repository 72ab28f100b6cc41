# Moved cells

# Shift every tenth placed standard cell one site east
set block [ord::get_db_block]
set index 0
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED" || [incr index] % 10} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 480}] $y
    incr moved
}
puts "eco_compare case: moved $moved of $index standard cells by one site"
