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
reason = "placement: the start cells listed first are those that the patch removes, each one logic that drives nothing once the changed endpoints take their new cones, or a buffer or hold cell of a tree that no longer feeds anything (eco/plan's removed list); every other start cell keeps its place. clock_tree: the flops listed last are the 24 scan flops that the patch adds (the marker unit with its synchronizer, the marker record and select registers, and the ring stop's CONTROL bit 1), which join the existing tree at leaves of the clock gates or ports that the patched RTL names; the tree's own cells are unchanged"
# BEGIN except, written by eco/frozen_except.py from the patch plan (make eco_frozen)
except = [
  # placement: the 136 start cells that the patch removes
  "_28407_", "_30855_", "_43238_", "_45895_", "_45916_", "_45940_", "_45952_", "_45995_",
  "place19087", "place19078", "place20686", "place20691", "place20692", "place20709", "place20719", "place20720",
  "place20761", "place20762", "place20783", "place20785", "place20797", "place20798", "hold23004", "hold23082",
  "hold23160", "hold23205", "_23062_", "_23074_", "_28329_", "_28406_", "_28410_", "_28412_",
  "_28654_", "_28675_", "_28694_", "_28716_", "_28878_", "_29031_", "_29460_", "_29657_",
  "_29737_", "_30854_", "_31909_", "_31917_", "_31920_", "_31921_", "_31924_", "_45813_",
  "_45818_", "_45826_", "_45872_", "_45888_", "_45984_", "place18847", "_23032_", "_23041_",
  "_23061_", "_23065_", "_23073_", "_28308_", "_28328_", "_28347_", "_28405_", "_28411_",
  "_30853_", "_31916_", "_31927_", "_43237_", "_23031_", "_23040_", "_23050_", "_23060_",
  "_23064_", "_23072_", "_28307_", "_28327_", "_28337_", "_28338_", "_28346_", "_28404_",
  "_31906_", "_43236_", "_23039_", "_23048_", "_23049_", "_23055_", "_23059_", "_23063_",
  "_23071_", "_28278_", "_28306_", "_28317_", "_28322_", "_28326_", "_28334_", "_28336_",
  "_28341_", "_28342_", "_28343_", "_28345_", "_28403_", "_31905_", "_43235_", "_23047_",
  "_23054_", "_23058_", "_23070_", "_28291_", "_28305_", "_28312_", "_28316_", "_28318_",
  "_28319_", "_28321_", "_28323_", "_28325_", "_28340_", "_31904_", "place19579", "_23053_",
  "_23057_", "_28304_", "_28309_", "_28310_", "_28311_", "_28313_", "_28314_", "_28315_",
  "_28320_", "_23052_", "_23056_", "_23036_", "_23038_", "_23035_", "_23037_", "place20333",
  # clock_tree: the 24 scan flops that the patch adds
  "marker_due$_DFFE_PN0P_", "marker_record[0]$_DFFE_PN0P_", "marker_record[10]$_DFFE_PN0P_", "marker_record[11]$_DFFE_PN0P_",
  "marker_record[12]$_DFFE_PN0P_", "marker_record[13]$_DFFE_PN0P_", "marker_record[1]$_DFFE_PN0P_", "marker_record[2]$_DFFE_PN0P_",
  "marker_record[3]$_DFFE_PN0P_", "marker_record[4]$_DFFE_PN0P_", "marker_record[56]$_DFFE_PP_", "marker_record[57]$_DFFE_PP_",
  "marker_record[58]$_DFFE_PP_", "marker_record[59]$_DFFE_PP_", "marker_record[5]$_DFFE_PN0P_", "marker_record[6]$_DFFE_PN0P_",
  "marker_record[7]$_DFFE_PN0P_", "marker_record[8]$_DFFE_PN0P_", "marker_record[9]$_DFFE_PN0P_", "marker_select$_DFFE_PN0P_",
  "ring_level_marker$_DFFE_PN0P_", "u_level_marker.marker_enable$_DFF_PN0_", "u_level_marker.marker_geometry$_DFFE_PP_", "u_level_marker.u_marker_sync.stage1$_DFF_PN0_",
]
# END except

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
