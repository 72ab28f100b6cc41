# afc_stream partition sign-off

include = "signoff/afc_stream.limits.toml"
design = "designs/afc_stream.json"

[files]
synth = "build/afc_stream/synth.v"
odb = "build/afc_stream/final.odb"
gds = "build/afc_stream/final.gds"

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
