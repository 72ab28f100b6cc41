# Partition power grid

source flow/common.tcl

load_stage scan

# Join every supply pin, the banks' array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with the TopMetal1 straps as the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -spacing 35.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the banks' Metal4 supply pins with Metal5 straps
# The kit's grid does not reach the SRAM otherwise: its VDD!, VDDARRAY! and VSS! pins run upright on Metal4.
define_pdn_grid -macro -name banks -cells $sram -voltage_domains CORE -halo 1.0 -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 5.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

# Check every supply pin and both nets
set open {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
if {[llength $open]} { fail "[llength $open] supply pins are open, first [lindex $open 0]" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result]} { fail "check_power_grid on $net: $result" }
    if {!$result} { fail "check_power_grid found $net open" }
}

write_db $build_dir/pdn.odb
