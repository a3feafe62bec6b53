include = "signoff/hog_detector.limits.toml"
name = "hog_detector_eco"
design = "build/eco/src/design.json"
patience = 4

[files]
synth = "build/eco/synth/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# The GDS carries Activ, GatPoly and metal fill (flow/fill.py), so DRC runs the kit's density rules too.
[decks]
density = true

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

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["ring_enable", "table_request", "status_core_ready", "status_idle", "table_acknowledge",
        "u_ring_stop.g_level_sync[*].u_level_sync.d", "u_ring_stop.g_status_sync[*].u_error_sync.d",
        "u_ring_stop.g_status_sync[*].u_flag_sync.d"]
reason = "two-flop synchronizers: the enable level and the table request toggle into clk; core ready, idle, the acknowledge toggle, the Gray-coded queue fill level, the sticky errors and the queue flags into ring_clk, each a level that moves at most one bit at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_level_marker.u_marker_sync.d"]
reason = "two-flop synchronizer: CONTROL level_marker into clk, a static level that the core latches only at an accepted start of level"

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
reason = "rst_n is asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
reason = "ring_rst_n is asserted asynchronously at both stages and released through the ring reset synchronizer"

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

# START DATABASE
# The ECO is a change to the release 1.1 database before fill, which make rebuilds from the frozen sources.
[frozen]
start = "build/final_unfilled.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# eco_* are the cells that the patch adds, named so by its plan. Its new flops join the existing tree.
except = ["eco_*"]
reason = "clock_tree: the new flops of the patch (eco_*) join the existing tree at their units' clock gates, or at a new gate where the patched RTL gates them"

# ECO SIZE
# Set from the patch plan before the ECO's first routed run: 530 cells copied from the patched synthesis (509 logic
# cells and 21 scan flops) on 1,055 rewired endpoint pins, 530 new nets and 399 start nets that gain or lose pins.
# The bounds leave about 30% for repair buffers and for neighbours that the router rips up. Note that nets_rerouted
# also counts the new metal fill as one net.
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "nets_rerouted"
max = 1200

# HAND-OFF VIEWS
# Release 1.2 is handed over, so its views take views/, and release 1.1 keeps its own under views/release_1_1.
[[rebuilt]]
committed = "views/hog_detector.lef"
built = "build/eco/views/hog_detector.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/eco/views/*.lib"
