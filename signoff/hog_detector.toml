include = "signoff/hog_detector.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth.v"
odb = "build/final.odb"
gds = "build/final.gds"

# The GDS carries Activ, GatPoly and metal fill (flow/fill.py), so DRC runs the kit's density rules too.
[decks]
density = true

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

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["ring_enable", "table_request", "status_core_ready", "status_idle", "table_acknowledge",
        "u_ring_stop.g_level_sync[*].u_level_sync.d", "u_ring_stop.g_status_sync[*].u_error_sync.d",
        "u_ring_stop.g_status_sync[*].u_flag_sync.d"]
reason = "two-flop synchronizers: the enable level and the table request toggle into clk; core ready, idle, the acknowledge toggle, the Gray-coded queue fill level, the sticky errors and the queue flags into ring_clk, each a level that moves at most one bit at a time"

[[crossing]]
scheme = "synchroniser"
from = ["ring_level_marker"]
reason = "two-flop synchronizer (u_level_marker.u_marker_sync): CONTROL level_marker, the ring stop register ring_level_marker, into clk, a static level that the core latches only at an accepted start of level"

[[crossing]]
scheme = "qualified"
from = ["held_geometry_width", "held_geometry_height", "held_threshold"]
reason = "the ring stop refuses configuration writes while enable is 1, and the core copies the held registers through a clock gate that opens only after the synchronized enable rises"

[[crossing]]
scheme = "qualified"
from = ["held_table_word", "held_table_address", "held_table_valid"]
reason = "the held table word and its valid flag change only at a request toggle or at an acknowledge that needs core ready, so they are static whenever the synchronized request is pending or the core rewrites the word after its reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "rst_n is asynchronous to clk and reaches only the first stage of the core reset synchronizer, as data, so both its assertion and its release reach the core at clk edges"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1"]
reason = "ring_rst_n is asynchronous to ring_clk and reaches only the first stage of the ring reset synchronizer, as data, so both its assertion and its release reach the ring stop at ring_clk edges"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "scan_mode bypasses both reset synchronizers so that the tester drives every flop reset directly, and holds both resets static while it shifts"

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

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/hog_detector.lef"
built = "build/views/hog_detector.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"
