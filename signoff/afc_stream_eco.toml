# afc_stream partition sign-off after the kit update

include = "signoff/afc_stream_eco.limits.toml"
design = "designs/afc_stream.json"

# The ECO changes no function, so equivalence compares its layout with the frozen synthesis
[files]
synth = "build/afc_stream/synth.v"
odb = "build/afc_stream_eco/final.odb"
gds = "build/afc_stream_eco/final.gds"

# corners, extracted with the updated rules
# The rules keep the kit's file name, so that the slow and fast corners spread them as they do the kit's.
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

# against the frozen partition
# The banned cells' replacements change the gates behind them, so logic is left to equiv and rtl, and the
# placement to the ECO's own comparison, which allows the replaced and resized cells to move. The clock
# tree is left out, since the ECO delays the clock of the registers that the update makes miss setup.
[frozen]
start = "build/afc_stream/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the kit update is absorbed without moving the ports, the pins or the outline"

# The kit's main rules, as at a release. The extra rules took 56 minutes of the partition's 62-minute run
# on the first pass, where they found nothing, and grow with the die.
[decks]
extra_rules = false

# modes
[[mode]]
name = "func"
sdc = ["constraints/afc_stream.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afc_stream.shift.sdc"]

# macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# west samples, straight from the top's ports
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

# east ports, registered on both sides of the edge
[[timing.port]]
name = ["rot_word*", "tim_*", "cfg_*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["chip_*", "rep_*", "pstat_*"]
modes = ["func"]
output_ns = [0.0, 3.6]

# synchronized reset, from the top's synchronizer to every flip-flop of the strip
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.25, 2.5]

# scan chains, from one partition straight to the next
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 30.0]
output_ns = [0.0, 30.0]

# drivers and loads, as at the top
[[timing.port]]
name = ["core_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flip-flops by scan flip-flops and stitches the chains after placement"
