include = "signoff/hog_detector.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth.v"
odb = "build/final.odb"
gds = "build/final.gds"

[limits]
# The specification plans about 32,000 cells; the locked planned size is twice that,
# so the ratio is tightened to hold synthesis to 1.5 times 32,000.
size_ratio = 0.75

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the flow after placement"

# CLOCK, RESET AND SCAN PORTS
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

# MUTANTS
# A mutant on the kit cell's clock pin only inserts a zero-delay gate in the clock
# path, which turns the gated registers' capture into a simulation race.
[[mutants.keep]]
module = "hog_clock_gate"
reason = "the wrapper holds only the kit's clock gate cell, whose clock pin is a clock net"
