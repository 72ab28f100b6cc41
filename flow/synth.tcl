# Synthesis

yosys -import
package require json

set top $::env(TOP)
set build_dir $::env(BUILD_DIR)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $kit/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# Read the cells and the SRAM as black boxes
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib

# Elaborate the RTL
set rtl_dir $::env(RTL_DIR)
set slang_args [list -I $rtl_dir --top $top]
foreach module [split $::env(BLACKBOXES)] {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[lsort [glob $rtl_dir/*.v]]
hierarchy -check -top $top

# Keep every register of the RTL apart
# Merged registers (bank 1's write data with bank 0's, pipeline copies of a finger number in two units)
# leave RTL registers without a partner in the netlist, and the register comparison then fails on all
# that they feed.
setattr -set keep 1 {t:$*dff*}

# Run the generic passes and flatten
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
tee -o $build_dir/synth_check.rpt check -assert

# Name every register after the wire that it drives
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops to cells that have a scan twin
# The kit's dfrbp_2 is kept out, as in the kit's own flow.
set dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_antennanp sg13g2_dlygate4sd*}
if {[info exists ::env(BANNED_CELLS)]} {
    set stream [open $::env(BANNED_CELLS)]
    foreach line [split [read $stream] \n] {
        set line [string trim [regsub {#.*$} $line {}]]
        if {$line ne {}} { lappend dont_use $line }
    }
    close $stream
}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# Map the logic for delay
# This script maps for least delay, and it met a 7 ns clock on this kit where the default script missed by 1.25 ns.
# It takes no delay target: ABC sees neither registers nor wires, so a 7.233 ns target would only let it
# trade speed back for area.
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints

# Pin ABC's wire-load model to 30k, in a run-time copy of the cell library
# ABC picks the model by the mapped area, and the partition's 188,942 um2 lay just under the 30k model's
# bound of 190,512 um2. Gating ten more register groups crossed it, and the 50k model then added about
# 4,000 buffers and larger gates. Both levels have always mapped with 30k.
set stream [open $cell_lib]
set text [read $stream]
close $stream
set pinned [regsub -line {^(\s*)default_wire_load : "[^"]*";$} $text {\1default_wire_load : "30k";} text]
set unselected [regsub -line {^\s*default_wire_load_selection : "[^"]*";\n} $text {} text]
if {$pinned != 1 || $unselected != 1} { fail "the cell library's wire-load defaults were not found" }
set abc_lib $build_dir/abc_cells.lib
set stream [open $abc_lib w]
puts -nonewline $stream $text
close $stream
abc -script flow/abc_delay.script -liberty $abc_lib {*}$dont_use_args -constr $build_dir/abc.constr
setundef -zero
splitnets
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Refuse a flop or latch without a scan twin
select -assert-none t:sg13g2_*df* t:sg13g2_dl* %u t:sg13g2_dfrbp_1 t:sg13g2_dfrbpq_1 %u t:sg13g2_dfrbpq_2 %u %d

# Drop the parameter that a black box keeps from its RTL, which the timer's netlist reader refuses
# The partition is hardened with its default FINGERS, so the parameter carries nothing.
foreach module [split $::env(BLACKBOXES)] {
    setparam -unset FINGERS t:$module
}

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# Count cells with and without buffers
tee -o $build_dir/synth_stat.rpt stat -liberty $cell_lib -liberty $sram_lib
tee -q -o $build_dir/synth_stat.json stat -json -liberty $cell_lib -liberty $sram_lib
set stream [open $build_dir/synth_stat.json]
set stat [json::json2dict [read $stream]]
close $stream
set design [dict get $stat design]
set total [dict get $design num_cells]
set buffers 0
dict for {type count} [dict get $design num_cells_by_type] {
    if {[string match sg13g2_buf_* $type]} { incr buffers $count }
}
set flops 0
dict for {type count} [dict get $design num_cells_by_type] {
    if {[string match sg13g2_*df* $type]} { incr flops $count }
}
set report [open $build_dir/synth_cells.rpt w]
puts $report "design            $top"
puts $report "cells             $total"
puts $report "buffers           $buffers"
puts $report "cells_no_buffers  [expr {$total - $buffers}]"
puts $report "flops             $flops"
puts $report "area_um2          [dict get $design area]"
close $report
puts "synth: $top has $total cells, [expr {$total - $buffers}] without buffers, $flops flops"
