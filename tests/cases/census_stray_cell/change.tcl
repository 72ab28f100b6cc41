# Stray buffer

# Place a buffer under a name that no flow step gives, beside the first flop
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_2]
set stray [odb::dbInst_create $block $master eco_patch_0]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        $stray setLocation {*}[$inst getLocation]
        break
    }
}
$stray setPlacementStatus PLACED
puts "census case: added eco_patch_0 ([$master getName])"
