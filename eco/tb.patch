diff -ruN a/tb/hog_detector_tb.sv b/tb/hog_detector_tb.sv
--- a/tb/hog_detector_tb.sv
+++ b/tb/hog_detector_tb.sv
@@ -15,6 +15,8 @@
   localparam int RING_SETTLE = 6;                         // ring cycles from a ring reset to the next frame
   localparam int PACE_MARGIN = 9;                         // paced source: cycles a block row lags the scorer
   localparam int FINAL_UPDATE_LEAD = 5;                   // core reset this many cycles before a strip's records
+  localparam int MAX_SENDS = 40;                          // levels in one expected stretch of the stream
+  localparam logic [31:0] EXPECTED_ID = 32'h484F_4702;
 
   // REGISTER MAP
   localparam logic [15:0] REG_ID = 16'h0000;
@@ -27,6 +29,7 @@
   localparam logic [15:0] REG_TABLE_DATA = 16'h0058;
   localparam logic [7:0] COMMAND_READ = 8'h00;
   localparam logic [7:0] COMMAND_WRITE = 8'h01;
+  localparam int CONTROL_MARKER = 1;
   localparam logic [7:0] OTHER_STOP = 8'h21;
 
   // STATUS BITS
@@ -48,6 +51,14 @@
   localparam int READY_RANDOM = 1;
   localparam int READY_STALLS = 2;
   localparam int READY_OSCILLATE = 3;
+  localparam int READY_NEVER = 4;
+  localparam int READY_MANUAL = 5;        // the test drives det_tready itself
+
+  // MARKER RULES OF A LEVEL
+  localparam int MARKER_PENDING = 0;      // the level is not yet accepted
+  localparam int MARKER_NONE = 1;
+  localparam int MARKER_ONE = 2;
+  localparam int MARKER_EITHER = 3;       // accepted while a change of level_marker was crossing
 
   // RESET KINDS
   localparam int RESET_CORE = 1;
@@ -138,6 +149,9 @@
   logic [63:0] case_table [TABLE_ADDRESSES];
   logic [7:0]  case_pixels [MAX_SAMPLES];
   logic [63:0] case_expected [MAX_RECORDS];
+  logic [63:0] case_marked [MAX_RECORDS + MAX_CASE_LEVELS];
+  logic [63:0] case_marker [MAX_CASE_LEVELS];
+  string       case_root = "tests/cases";
   int          level_width [MAX_CASE_LEVELS];
   int          level_height [MAX_CASE_LEVELS];
   int          level_index [MAX_CASE_LEVELS];
@@ -163,6 +177,29 @@
   bit          det_waiting = 1'b0;
   int          reset_edges = 0;
 
+  // LEVEL SENDS AND THEIR MARKERS
+  // Each level expected in the stream is a send: its window records are case_expected[send_first to send_end - 1],
+  // followed by send_marker when its rule asks for one. A send of level -1 is a geometry drop that the bench made.
+  int          send_count = 0;
+  int          send_level [MAX_SENDS];
+  int          send_first [MAX_SENDS];
+  int          send_end [MAX_SENDS];
+  logic [63:0] send_marker [MAX_SENDS];
+  int          send_rule [MAX_SENDS];
+  int          sends_accepted = 0;
+  int          marker_send = 0;          // first send whose marker question is still open
+  int          markers_taken = 0;
+  int          either_with_marker = 0;
+  int          either_without_marker = 0;
+
+  // LEVEL_MARKER AS THE HOST WROTE IT
+  // Every change is kept with the time of the ring edge that takes it (or of a ring reset), so the rule of a level
+  // follows from the time its first sample is taken.
+  bit          marker_wanted = 1'b0;     // the host's setting, written with every CONTROL byte
+  bit          marker_register = 1'b0;
+  realtime     marker_change_time [$];
+  bit          marker_change_value [$];
+
   // RESETS
   int  core_resets = 0;
   int  ring_resets = 0;
@@ -315,10 +352,13 @@
 
   function automatic void take_record(input logic [63:0] record);
     records_taken++;
-    if (expect_next >= expect_end) begin
+    if (record[63]) begin
+      take_marker(record);
+    end else if (expect_next >= expect_end) begin
       fail($sformatf("unexpected record %s after all %0d expected records of case %s", record_text(record),
                      expect_end, case_name));
     end else begin
+      close_sends_before_window();
       if (record !== case_expected[expect_next]) begin
         fail($sformatf("record %0d of case %s: expected %s, got %s", expect_next, case_name,
                        record_text(case_expected[expect_next]), record_text(record)));
@@ -328,6 +368,152 @@
     end
   endfunction
 
+  function automatic string marker_text(input logic [63:0] record);
+    return $sformatf("%016h (marker of level index %0d, geometry drop %b, %0d records)", record, record[59:56],
+                     record[62], record[31:0]);
+  endfunction
+
+  function automatic string send_name(input int send);
+    if (send_level[send] < 0) begin
+      return $sformatf("the dropped level at geometry entry %0d", send_marker[send][59:56]);
+    end
+    return $sformatf("level %0d (index %0d) of case %s", send_level[send], level_index[send_level[send]], case_name);
+  endfunction
+
+  // A window record that follows every record of a send closes that send's marker question.
+  function automatic void close_sends_before_window();
+    while (marker_send < send_count && send_end[marker_send] <= expect_next) begin
+      case (send_rule[marker_send])
+        MARKER_ONE: begin
+          fail($sformatf("record %0d of case %s arrived before the marker of %s", expect_next, case_name,
+                         send_name(marker_send)));
+        end
+        MARKER_PENDING: begin
+          fail($sformatf("record %0d of case %s arrived before %s was accepted", expect_next, case_name,
+                         send_name(marker_send)));
+        end
+        MARKER_EITHER: begin
+          either_without_marker++;
+        end
+        default: begin
+        end
+      endcase
+      marker_send++;
+    end
+  endfunction
+
+  function automatic void take_marker(input logic [63:0] record);
+    forever begin
+      if (marker_send >= send_count) begin
+        fail($sformatf("unexpected marker %s, no level of case %s is owed one", marker_text(record), case_name));
+        return;
+      end
+      if (send_end[marker_send] > expect_next) begin
+        fail($sformatf("marker %s arrived after %0d of the %0d records of %s", marker_text(record),
+                       expect_next - send_first[marker_send], send_end[marker_send] - send_first[marker_send],
+                       send_name(marker_send)));
+        return;
+      end
+      case (send_rule[marker_send])
+        MARKER_NONE: begin
+          marker_send++;
+        end
+        MARKER_PENDING: begin
+          fail($sformatf("marker %s arrived for %s, which was never accepted", marker_text(record),
+                         send_name(marker_send)));
+          return;
+        end
+        MARKER_EITHER: begin
+          if (record === send_marker[marker_send]) begin
+            either_with_marker++;
+            markers_taken++;
+            marker_send++;
+            return;
+          end
+          either_without_marker++;
+          marker_send++;
+        end
+        default: begin
+          if (record !== send_marker[marker_send]) begin
+            fail($sformatf("marker of %s: expected %s, got %s", send_name(marker_send),
+                           marker_text(send_marker[marker_send]), marker_text(record)));
+          end
+          markers_taken++;
+          marker_send++;
+          return;
+        end
+      endcase
+    end
+  endfunction
+
+  // Every window record taken, and every marker that a send must have.
+  function automatic bit stream_done();
+    if (expect_next < expect_end) begin
+      return 1'b0;
+    end
+    for (int send = marker_send; send < send_count; send++) begin
+      if (send_rule[send] == MARKER_ONE || send_rule[send] == MARKER_PENDING) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // Markers still to come, counting a level not yet accepted by the register as the host left it.
+  function automatic int markers_left();
+    int count;
+    count = 0;
+    for (int send = marker_send; send < send_count; send++) begin
+      if (send_rule[send] == MARKER_ONE || (send_rule[send] == MARKER_PENDING && marker_register)) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic string stream_missing();
+    return $sformatf("%0d window records (%0d to %0d) and %0d markers", expect_end - expect_next, expect_next,
+                     expect_end - 1, markers_left());
+  endfunction
+
+  // LEVEL_MARKER CHANGES
+  function automatic void note_marker_change(input realtime when, input bit value);
+    marker_change_time.push_back(when);
+    marker_change_value.push_back(value);
+    marker_register = value;
+  endfunction
+
+  // A level uses the new value when its first sample is taken at the fourth clk edge after the change or later,
+  // and either value before that.
+  function automatic int marker_rule_at(input realtime taken);
+    bit settled;
+    bit seen [2];
+    settled = 1'b0;
+    seen[0] = 1'b0;
+    seen[1] = 1'b0;
+    foreach (marker_change_time[i]) begin
+      if (marker_change_time[i] < taken - 3.0 * clk_period_ns * 1ns) begin
+        settled = marker_change_value[i];
+      end else if (marker_change_time[i] <= taken) begin
+        seen[marker_change_value[i]] = 1'b1;
+      end
+    end
+    seen[settled] = 1'b1;
+    if (seen[0] && seen[1]) begin
+      return MARKER_EITHER;
+    end
+    return seen[1] ? MARKER_ONE : MARKER_NONE;
+  endfunction
+
+  function automatic void level_accepted(input realtime taken);
+    if (sends_accepted >= send_count) begin
+      fail($sformatf("a level was accepted beyond the %0d that the bench expects", send_count));
+      return;
+    end
+    send_rule[sends_accepted] = marker_rule_at(taken);
+    sends_accepted++;
+  endfunction
+
   always @(posedge ring_clk) begin
     ring_cycle++;
     snap_taken[ring_cycle % 64] = records_taken;
@@ -351,6 +537,7 @@
     if ((kind & RESET_RING) != 0) begin
       ring_rst_n = 1'b0;
       ring_resets++;
+      note_marker_change($realtime, 1'b0);
       words_since_ring_reset = 0;
       if (frame_active) begin
         frame_cut = 1'b1;
@@ -477,6 +664,7 @@
       ring_in_valid = 1'b1;
       ring_in_data = frame[k];
       frame_edge.push_back(ring_cycle + 1);
+      note_control_byte(frame, k);
       if (hook_armed && k == hook_byte) begin
         hook_armed = 1'b0;
         hook_request = 1'b1;
@@ -492,6 +680,35 @@
                           && resets_before == core_resets + ring_resets);
   endtask
 
+  // The rising ring_clk edge that takes a byte driven now.
+  function automatic realtime next_ring_edge();
+    real first_ns;
+    real now_ns;
+    int periods;
+    first_ns = ring_phase_ns + RING_PERIOD_NS / 2.0;
+    now_ns = $realtime / 1ns;
+    periods = (now_ns <= first_ns) ? 0 : int'($ceil((now_ns - first_ns) / RING_PERIOD_NS));
+    if (first_ns + periods * RING_PERIOD_NS <= now_ns) begin
+      periods++;
+    end
+    return (first_ns + periods * RING_PERIOD_NS) * 1ns;
+  endfunction
+
+  // Notes level_marker from a CONTROL byte of a write frame for this stop, at the edge that takes the byte.
+  function automatic void note_control_byte(input logic [7:0] frame [$], input int k);
+    logic [15:0] address;
+    if (k < 4 || frame.size() < 5 || frame[0] != RING_STOP_ADDRESS || frame[1] != COMMAND_WRITE) begin
+      return;
+    end
+    address = {frame[2], frame[3]};
+    for (int i = 4; i < k; i++) begin
+      address = (address == REG_TABLE_DATA + 16'd7) ? REG_TABLE_DATA : address + 16'd1;
+    end
+    if (address == REG_CONTROL) begin
+      note_marker_change(next_ring_edge(), frame[k][CONTROL_MARKER]);
+    end
+  endfunction
+
   // Follows CONTROL and STATUS through the frames the host sends, for the start-of-level check.
   function automatic void track_enable_and_idle(input logic [7:0] frame [$], input logic [7:0] returned [$],
                                                 input bit quiet);
@@ -742,13 +959,13 @@
   endtask
 
   task automatic set_enable(input bit enable);
-    write_value(REG_CONTROL, 1, 32'(enable));
+    write_value(REG_CONTROL, 1, 32'({marker_wanted, enable}));
   endtask
 
   // An accepted enable set clears the sticky bits, so both are checked here.
   task automatic enable_detector(input string what);
     set_enable(1'b1);
-    expect_value(REG_CONTROL, 1, 32'h01, {what, ": enable set"});
+    expect_value(REG_CONTROL, 1, 32'({marker_wanted, 1'b1}), {what, ": enable set"});
     wait_status(STICKY_MASK, 8'h00, 1, {what, ": sticky bits after an accepted enable set"});
   endtask
 
@@ -865,7 +1082,7 @@
   endfunction
 
   function automatic bit case_exists(input string name);
-    return file_exists({"tests/cases/", name, "/summary.hex"});
+    return file_exists({case_root, "/", name, "/summary.hex"});
   endfunction
 
   task automatic load_case(input string name);
@@ -875,7 +1092,7 @@
     int key;
     int last_key;
     int windows;
-    directory = {"tests/cases/", name, "/"};
+    directory = {case_root, "/", name, "/"};
     case_name = name;
     foreach (case_summary[i]) begin
       case_summary[i] = '1;
@@ -890,8 +1107,9 @@
     // FILES
     if (!file_exists({directory, "summary.hex"}) || !file_exists({directory, "levels.hex"}) ||
         !file_exists({directory, "table.hex"}) || !file_exists({directory, "pixels.hex"}) ||
-        !file_exists({directory, "expected.hex"})) begin
-      fail($sformatf("case %s is missing from tests/cases (summary, levels, table, pixels and expected)", name));
+        !file_exists({directory, "expected.hex"}) || !file_exists({directory, "marked.hex"})) begin
+      fail($sformatf("case %s is missing from %s (summary, levels, table, pixels, expected and marked)", name,
+                     case_root));
       $finish;
     end
     $readmemh({directory, "summary.hex"}, case_summary);
@@ -910,6 +1128,10 @@
     if (case_record_count > 0) begin
       $readmemh({directory, "expected.hex"}, case_expected, 0, case_record_count - 1);
     end
+    foreach (case_marked[i]) begin
+      case_marked[i] = '1;
+    end
+    $readmemh({directory, "marked.hex"}, case_marked, 0, case_record_count + case_level_count - 1);
 
     // LEVELS
     samples = 0;
@@ -951,6 +1173,28 @@
       fail($sformatf("case %s: expected.hex does not split into its levels (record %0d)", name, record));
       $finish;
     end
+
+    // MARKED STREAM
+    // marked.hex is each level's records followed by its marker, so its window records must be expected.hex and
+    // its markers must split it as above.
+    record = 0;
+    for (int level = 0; level < case_level_count; level++) begin
+      for (int i = 0; i < level_record_count[level]; i++) begin
+        if (case_marked[record + level] !== case_expected[record]) begin
+          fail($sformatf("case %s: marked.hex entry %0d is %016h, expected.hex record %0d is %016h", name,
+                         record + level, case_marked[record + level], record, case_expected[record]));
+          $finish;
+        end
+        record++;
+      end
+      case_marker[level] = case_marked[record + level];
+      if (case_marker[level][63] !== 1'b1 || int'(case_marker[level][59:56]) != level_index[level] ||
+          case_marker[level][31:0] !== 32'(level_record_count[level])) begin
+        fail($sformatf("case %s: marked.hex entry %0d is %016h, not the marker of level %0d", name, record + level,
+                       case_marker[level], level));
+        $finish;
+      end
+    end
     note($sformatf("case %s: %0d levels, %0d samples, %0d records", name, case_level_count, case_sample_count,
                    case_record_count));
   endtask
@@ -1068,6 +1312,9 @@
         if (outside) begin
           check_start_wait(waited, known, sample, orphan);
           start_taken_time = $realtime;
+          if (!orphan) begin
+            level_accepted($realtime);
+          end
         end
         start_known = 1'b0;
         waited = 0;
@@ -1208,6 +1455,9 @@
           det_tready = 1'b1;
         end
       end
+      READY_NEVER: begin
+        det_tready = 1'b0;
+      end
       READY_OSCILLATE: begin
         if (ready_phase_left > 0) begin
           ready_phase_left--;
@@ -1235,9 +1485,65 @@
   // LEVELS
   // ===========================================================================================================
 
+  // A level that may or may not have had a marker and is past its records counts as one without.
+  function automatic void close_open_sends();
+    for (int send = marker_send; send < send_count; send++) begin
+      if (send_rule[send] == MARKER_EITHER && send_end[send] <= expect_next) begin
+        either_without_marker++;
+      end
+    end
+  endfunction
+
+  function automatic string rule_name(input int rule);
+    case (rule)
+      MARKER_NONE: return "without a marker";
+      MARKER_ONE: return "with a marker";
+      MARKER_EITHER: return "with or without a marker";
+      default: return "not accepted";
+    endcase
+  endfunction
+
   task automatic expect_levels(input int first, input int last);
+    close_open_sends();
     expect_next = level_record_first[first];
     expect_end = level_record_first[last] + level_record_count[last];
+    send_count = 0;
+    for (int level = first; level <= last; level++) begin
+      send_level[send_count] = level;
+      send_first[send_count] = level_record_first[level];
+      send_end[send_count] = level_record_first[level] + level_record_count[level];
+      send_marker[send_count] = case_marker[level];
+      send_rule[send_count] = MARKER_PENDING;
+      send_count++;
+    end
+    sends_accepted = 0;
+    marker_send = 0;
+  endtask
+
+  // No record and no marker may follow.
+  task automatic expect_nothing();
+    close_open_sends();
+    expect_end = expect_next;
+    send_count = 0;
+    sends_accepted = 0;
+    marker_send = 0;
+  endtask
+
+  // A level dropped for its geometry goes ahead of the expected levels: no record, and a marker with bit 62 set.
+  task automatic expect_dropped_first(input int index);
+    for (int send = send_count; send > 0; send--) begin
+      send_level[send] = send_level[send - 1];
+      send_first[send] = send_first[send - 1];
+      send_end[send] = send_end[send - 1];
+      send_marker[send] = send_marker[send - 1];
+      send_rule[send] = send_rule[send - 1];
+    end
+    send_level[0] = -1;
+    send_first[0] = expect_next;
+    send_end[0] = expect_next;
+    send_marker[0] = {1'b1, 1'b1, 2'b00, 4'(index), 24'd0, 32'd0};
+    send_rule[0] = MARKER_PENDING;
+    send_count++;
   endtask
 
   function automatic int level_budget(input int first, input int last);
@@ -1256,12 +1562,12 @@
   task automatic wait_records(input int limit_cycles, input string what);
     int waited;
     waited = 0;
-    while (expect_next < expect_end) begin
+    while (!stream_done()) begin
       @(posedge clk);
       waited++;
       if (waited == limit_cycles) begin
-        fail($sformatf("%s: %0d of the expected records %0d to %0d missing after %0d cycles (det_tvalid %b)", what,
-                       expect_end - expect_next, expect_next, expect_end - 1, limit_cycles, det_tvalid));
+        fail($sformatf("%s: %s missing after %0d cycles (det_tvalid %b)", what, stream_missing(), limit_cycles,
+                       det_tvalid));
         $finish;
       end
     end
@@ -1278,8 +1584,8 @@
     ring_cycles(4);
     wait_idle({what, ": idle after the level"});
     clk_cycles(400);
-    if (expect_next != expect_end) begin
-      fail($sformatf("%s: %0d records missing", what, expect_end - expect_next));
+    if (!stream_done()) begin
+      fail($sformatf("%s: %s missing", what, stream_missing()));
     end
   endtask
 
@@ -1468,7 +1774,7 @@
     logic [7:0] status;
     int start_cycle;
     int idle_edge;
-    queue_total = records_taken + expect_end - expect_next;
+    queue_total = records_taken + expect_end - expect_next + markers_left();
     queue_all_pushed_edge = -1;
     queue_reads = 0;
     foreach (queue_values_seen[i]) begin
@@ -1476,7 +1782,7 @@
     end
     queue_last_value = -1;
     start_cycle = cycle;
-    while (expect_next < expect_end) begin
+    while (!stream_done()) begin
       check_queue_read(what);
       if (queue_all_pushed_edge < 0 && !pixels_busy && cycle > last_pixel_cycle + 100 && queue_reads % 4 == 0) begin
         read_status(status);
@@ -1486,7 +1792,7 @@
         end
       end
       if (cycle - start_cycle > limit_cycles) begin
-        fail($sformatf("%s: %0d records missing after %0d cycles", what, expect_end - expect_next, limit_cycles));
+        fail($sformatf("%s: %s missing after %0d cycles", what, stream_missing(), limit_cycles));
         $finish;
       end
     end
@@ -1511,7 +1817,7 @@
     #(rand_real(0.0, 30.0) * 1ns);
     rst_n = 1'b1;
     ring_cycles(RING_SETTLE);
-    expect_value(REG_ID, 4, DETECTOR_ID, "ID after reset");
+    expect_value(REG_ID, 4, EXPECTED_ID, "ID after reset");
     wait_idle("bring-up");
   endtask
 
@@ -1530,6 +1836,7 @@
     int interval_sum;
     int figure;
     cycle_limit = 1500000;
+    marker_wanted = 1'b1;
     load_case("workload");
     for (int level = 0; level < case_level_count; level++) begin
       if (level_record_count[level] != level_windows(level)) begin
@@ -1589,6 +1896,7 @@
   task automatic run_plain(input string name, input int ready, input int limit);
     int records;
     cycle_limit = limit;
+    marker_wanted = 1'b1;
     load_case(name);
     bring_up();
     program_levels(0, group_end(0));
@@ -1602,11 +1910,109 @@
     end
   endtask
 
+  // Waits until QUEUE reads full, which the ports cannot show.
+  task automatic wait_queue_full(input int limit_cycles, input string what);
+    logic [7:0] data [$];
+    int start_cycle;
+    start_cycle = cycle;
+    forever begin
+      ring_read(REG_QUEUE, 2, data);
+      if (data.size() == 2 && data[0][4:0] == 5'(QUEUE_DEPTH) && data[1][3]) begin
+        return;
+      end
+      if (cycle - start_cycle > limit_cycles) begin
+        fail($sformatf("%s: the queue never read full in %0d cycles", what, limit_cycles));
+        $finish;
+      end
+    end
+  endtask
+
+  // SMALL
+  // With det_tready high, the record and the marker of a level each meet an empty queue and go straight to the
+  // output register. With det_tready low until the level is idle, the record waits in the output register and the
+  // marker goes into the store, whose write slot moves on by one a level, so fifteen such levels put a marker into
+  // every store entry.
+  task automatic run_small();
+    logic [7:0] data [$];
+    run_plain("small", READY_ALWAYS, 2500000);
+
+    // A MARKER IN EVERY QUEUE ENTRY
+    for (int pass = 0; pass < QUEUE_DEPTH - 1; pass++) begin
+      ready_mode = READY_NEVER;
+      expect_levels(0, 0);
+      start_pixels(0, 0, 1'b0);
+      wait_pixels(level_budget(0, 0), "small level held in the queue");
+      wait_idle("small level held in the queue");
+      ring_read(REG_QUEUE, 2, data);
+      if (data.size() == 2 && data[0][4:0] != 5'(level_record_count[0] + 1)) begin
+        fail($sformatf("QUEUE reads %0d on an idle core with the records and the marker of a level held, not %0d",
+                       data[0][4:0], level_record_count[0] + 1));
+      end
+      ready_mode = READY_ALWAYS;
+      wait_records(level_budget(0, 0), "small level held in the queue");
+    end
+
+    // NO RECORD, A GEOMETRY DROP AND A FEW RECORDS, BACK TO BACK
+    load_case("marker");
+    if (level_record_count[2] != 0 || level_width[3] >= MIN_WIDTH || level_record_count[4] == 0 ||
+        group_end(2) != 4) begin
+      fail("case marker: levels 2 to 4 must be one group, without records, dropped and with records");
+    end
+    program_levels(2, 4);
+    run_levels(2, 4, "a level without records, a dropped level and a level with records");
+    check_sticky(8'h1 << GEOMETRY_ERROR, "the dropped level of case marker");
+  endtask
+
+  // ODD
+  // The case runs once with the marker off, which must give the released records exactly, and once with
+  // level_marker changed inside every level but the last, so the levels alternate with and without a marker.
+  task automatic run_odd();
+    int last;
+    int base;
+    cycle_limit = 3000000;
+    load_case("odd");
+    bring_up();
+    last = group_end(0);
+    if (last != case_level_count - 1) begin
+      fail("case odd must be one group of levels");
+    end
+    pixel_mode = PIXEL_ALWAYS;
+    ready_mode = READY_RANDOM;
+
+    // MARKER OFF
+    marker_wanted = 1'b0;
+    program_levels(0, last);
+    run_levels(0, last, "odd with the marker off");
+
+    // MARKER CHANGED INSIDE THE LEVELS
+    marker_wanted = 1'b1;
+    set_enable(1'b1);
+    expect_levels(0, last);
+    base = samples_sent;
+    start_pixels(0, last, 1'b0);
+    for (int level = 0; level < last; level++) begin
+      while (samples_sent < base + level_sample_first[level] + level_width[level] * level_height[level] / 2) begin
+        @(posedge clk);
+      end
+      marker_wanted = !marker_wanted;
+      set_enable(1'b1);
+    end
+    wait_pixels(level_budget(0, last), "odd with level_marker changed inside the levels");
+    wait_records(level_budget(0, last), "odd with level_marker changed inside the levels");
+    wait_idle("odd with level_marker changed inside the levels");
+    for (int send = 0; send <= last; send++) begin
+      if (send_rule[send] != ((send % 2 == 0) ? MARKER_ONE : MARKER_NONE)) begin
+        fail($sformatf("level %0d of odd was not taken with level_marker settled at %0d", send, send % 2 == 0));
+      end
+    end
+  endtask
+
   // GAPS
   task automatic run_gaps();
     int full_reads;
     int waits;
     cycle_limit = 2500000;
+    marker_wanted = 1'b1;
     load_case(case_exists("sweep") ? "sweep" : "basic");
     bring_up();
     program_levels(0, group_end(0));
@@ -1657,6 +2063,74 @@
     if (waits == 0) begin
       fail("the paced source never made the scorer wait at a strip boundary");
     end
+    marker_queue_full();
+  endtask
+
+  // MARKER DUE WITH THE QUEUE FULL
+  // With det_tready low, the 16 records of level 0 of case marker fill the queue, so its marker waits, and level 1
+  // is offered at once behind it. A single pop lets the marker in at that edge, the core is idle from then on, and
+  // level 1 must be taken START_WAIT edges after the next one.
+  task automatic marker_queue_full();
+    logic [7:0] data [$];
+    logic [7:0] status;
+    int base;
+    int held;
+    int waited;
+    realtime pop_time;
+    real delay_ns;
+    load_case("marker");
+    if (level_record_count[0] != QUEUE_DEPTH || group_end(0) < 1) begin
+      fail("case marker: level 0 must have 16 records and share its group with level 1");
+    end
+    program_levels(0, 1);
+    pixel_mode = PIXEL_ALWAYS;
+    ready_mode = READY_MANUAL;
+    @(negedge clk);
+    det_tready = 1'b0;
+    expect_levels(0, 1);
+    base = samples_sent;
+    start_pixels(0, 1, 1'b0);
+    wait_queue_full(level_budget(0, 0), "marker due with the queue full");
+    clk_cycles(3 * CYCLES_PER_STRIP);
+
+    // The marker must wait, and the next level with it.
+    held = samples_sent;
+    read_status(status);
+    if (status[IDLE]) begin
+      fail("STATUS reads idle while the marker waits for a free queue entry");
+    end
+    ring_read(REG_QUEUE, 2, data);
+    if (data.size() == 2 && (data[0][4:0] != 5'(QUEUE_DEPTH) || !data[1][3])) begin
+      fail($sformatf("QUEUE reads %02h%02h while the marker waits, not full", data[1], data[0]));
+    end
+    clk_cycles(rand_range(100, 1000));
+    if (held != base + level_width[0] * level_height[0] || samples_sent != held) begin
+      fail($sformatf("%0d samples were taken while the marker waited, level 0 has %0d", samples_sent - base,
+                     level_width[0] * level_height[0]));
+    end
+
+    // ONE POP
+    @(negedge clk);
+    det_tready = 1'b1;
+    @(posedge clk);
+    pop_time = $realtime;
+    @(negedge clk);
+    det_tready = 1'b0;
+    waited = 0;
+    while (samples_sent == held && waited < 100) begin
+      @(posedge clk);
+      waited++;
+    end
+    delay_ns = (start_taken_time - pop_time) / 1ns;
+    if (samples_sent == held || delay_ns < (START_WAIT + 1) * clk_period_ns - 0.01 ||
+        delay_ns > (START_WAIT + 1) * clk_period_ns + 0.01) begin
+      fail($sformatf("level 1 was taken %0.1f ns after the pop that let the marker in, not %0d cycles",
+                     (samples_sent == held) ? -1.0 : delay_ns, START_WAIT + 1));
+    end
+    ready_mode = READY_ALWAYS;
+    wait_pixels(level_budget(0, 1), "level after the waiting marker");
+    wait_records(level_budget(0, 1), "level after the waiting marker");
+    wait_idle("level after the waiting marker");
   endtask
 
   // STREAM ERRORS
@@ -1680,6 +2154,7 @@
 
     // The out-of-range level is followed at once by the good level, so the count must keep step.
     expect_levels(level, level);
+    expect_dropped_first(15);
     start_raw(15, width, height, 1'b0);
     start_pixels(level, level, 1'b0);
     wait_pixels(level_budget(level, level), what);
@@ -1691,6 +2166,7 @@
   task automatic run_errors();
     int width;
     cycle_limit = 2500000;
+    marker_wanted = 1'b1;
     load_case("basic");
     if (level_index[0] == 15) begin
       fail("case basic must not use geometry entry 15, the bench uses it for out-of-range levels");
@@ -1703,7 +2179,7 @@
 
     // SAMPLES BEFORE ANY START OF LEVEL
     expect_levels(0, 0);
-    expect_end = expect_next;
+    expect_nothing();
     start_raw(level_index[0], 7, 1, 1'b1);
     start_pixels(0, -1, 1'b0);
     wait_pixels(10000, "orphan samples");
@@ -1820,6 +2296,7 @@
     logic [7:0] status;
     int address;
     cycle_limit = 2000000;
+    marker_wanted = 1'b1;
     load_case("basic");
     bring_up();
     program_levels(0, 0);
@@ -1861,7 +2338,7 @@
     write_value(REG_GEOMETRY + 16'(4 * level_index[0]), 4, {6'd0, 10'(level_height[0] + 8), 5'd0,
                                                             11'(level_width[0] + 8)});
     set_enable(1'b1);
-    expect_value(REG_CONTROL, 1, 32'h00, "enable set while busy after a ring reset");
+    expect_value(REG_CONTROL, 1, 32'({marker_wanted, 1'b0}), "enable set while busy after a ring reset");
     check_configuration("programming while busy after a ring reset");
     expect_refused("programming while busy after a ring reset");
     expect_busy("programming while busy after a ring reset");
@@ -1869,8 +2346,14 @@
     clear_by_ring_reset("table commit while busy");
     refused_commit(5, "table commit while busy");
     clear_by_ring_reset("enable set while busy");
+    write_value(REG_CONTROL, 1, 32'h02);
+    expect_value(REG_CONTROL, 1, 32'h02, "level_marker written alone while busy");
+    read_status(status);
+    if (status[WRITE_REFUSED]) begin
+      fail($sformatf("a CONTROL write of level_marker alone while busy set write_refused (STATUS %02h)", status));
+    end
     set_enable(1'b1);
-    expect_value(REG_CONTROL, 1, 32'h00, "enable set while busy");
+    expect_value(REG_CONTROL, 1, 32'({marker_wanted, 1'b0}), "enable set while busy");
     expect_refused("enable set while busy");
     clear_by_ring_reset("THRESHOLD write while busy with enable clear");
     write_threshold(host_threshold ^ 20'h11111);
@@ -1983,6 +2466,7 @@
     int last_start;
     int last_index;
     cycle_limit = 2500000;
+    marker_wanted = 1'b1;
     load_case(case_exists("workload") ? "workload" : "basic");
     level = 0;
     bring_up();
@@ -2062,7 +2546,7 @@
       begin
         repeat (3) @(posedge clk);
         expect_next = level_record_first[level];
-        expect_end = expect_next;
+        expect_nothing();
       end
     join
     wait_pixels(100, "source stop at the core reset in a final update");
@@ -2074,6 +2558,46 @@
       end
     end
     wait_idle("core reset in a final update");
+    marker_core_reset();
+  endtask
+
+  // CORE RESET WHILE THE MARKER WAITS
+  // Level 0 of case marker fills the queue with det_tready low, so its marker waits. The core reset must discard
+  // the records and the marker, and the level sent again must end in exactly one marker.
+  task automatic marker_core_reset();
+    logic [7:0] status;
+    load_case("marker");
+    program_levels(0, 0);
+    pixel_mode = PIXEL_ALWAYS;
+    ready_mode = READY_NEVER;
+    expect_levels(0, 0);
+    start_pixels(0, 0, 1'b0);
+    wait_pixels(level_budget(0, 0), "level whose marker waits");
+    wait_queue_full(level_budget(0, 0), "level whose marker waits");
+    clk_cycles(3 * CYCLES_PER_STRIP);
+    read_status(status);
+    if (status[IDLE]) begin
+      fail("STATUS reads idle while the marker waits for a free queue entry");
+    end
+    #(rand_real(0.0, clk_period_ns) * 1ns);
+    fork
+      apply_reset(RESET_CORE, RESET_NS);
+      begin
+        repeat (3) @(posedge clk);
+        expect_nothing();
+      end
+    join
+    ready_mode = READY_ALWAYS;
+    repeat (2000) begin
+      @(posedge clk);
+      if (det_tvalid !== 1'b0) begin
+        fail("det_tvalid is high after a core reset that discarded a waiting marker");
+        break;
+      end
+    end
+    wait_idle("core reset while the marker waited");
+    expect_value(REG_QUEUE, 2, 32'h0300, "QUEUE after a core reset while the marker waited");
+    run_levels(0, 0, "level after a core reset while its marker waited");
   endtask
 
   // Waits for the first record of a new strip, and gives the strip's start as its first record's cycle less its lane.
@@ -2216,7 +2740,7 @@
     logic [7:0] status;
     for (int offset = 0; offset < 24; offset++) begin
       frame_header(frame, RING_STOP_ADDRESS, COMMAND_WRITE, REG_CONTROL);
-      frame.push_back(8'h01);
+      frame.push_back({6'd0, marker_wanted, 1'b1});
       arm_hook(4, RESET_RING, (real'(offset) + rand_real(0.0, 1.0)) * clk_period_ns, RESET_NS);
       ring_frame(frame, returned);
       wait_hook();
@@ -2234,7 +2758,8 @@
   task automatic run_ring_reset();
     int level;
     int budget;
-    cycle_limit = 2500000;
+    cycle_limit = 3000000;
+    marker_wanted = 1'b1;
     load_case("basic");
     level = 0;
     bring_up();
@@ -2270,6 +2795,69 @@
     enable_with_ring_resets();
     enable_detector("after ring resets in table and copy");
     run_levels(level, level, "level after ring resets in table words and configuration copy");
+    marker_enable_window();
+  endtask
+
+  // RING RESET AROUND AN ENABLE SET WITH LEVEL_MARKER
+  // A start of level waits while the enable is clear. One CONTROL byte sets enable and level_marker, and a ring
+  // reset follows it after 0 to 11 clk cycles. If the core saw the short enable the level may be taken, with or
+  // without a marker as the rule of its start allows, and the next level must then end in exactly one marker.
+  localparam int WINDOW_OFFSETS = 12;
+
+  task automatic marker_enable_window();
+    logic [7:0] frame [$];
+    logic [7:0] returned [$];
+    logic [7:0] status;
+    int sent_before;
+    int caught;
+    int budget;
+    load_case("small");
+    program_levels(0, 0);
+    pixel_mode = PIXEL_ALWAYS;
+    ready_mode = READY_ALWAYS;
+    budget = level_budget(0, 0);
+    caught = 0;
+    for (int offset = 0; offset < WINDOW_OFFSETS; offset++) begin
+      marker_wanted = 1'b0;
+      disable_detector("before an enable set with level_marker");
+      marker_wanted = 1'b1;
+      expect_levels(0, 0);
+      sent_before = samples_sent;
+      start_pixels(0, 0, 1'b0);
+      clk_cycles(rand_range(10, 40));
+      frame_header(frame, RING_STOP_ADDRESS, COMMAND_WRITE, REG_CONTROL);
+      frame.push_back(8'h03);
+      arm_hook(4, RESET_RING, (real'(offset) + rand_real(0.0, 1.0)) * clk_period_ns, RESET_NS);
+      ring_frame(frame, returned);
+      wait_hook();
+      read_status(status);
+      if (status[WRITE_REFUSED]) begin
+        fail($sformatf("STATUS %02h after a ring reset %0d cycles after an enable set", status, offset));
+      end
+      expect_value(REG_CONTROL, 1, 32'h00, "CONTROL after a ring reset around an enable set with level_marker");
+      note($sformatf("ring reset %0d cycles after an enable set: the waiting level was %s", offset,
+                     (samples_sent != sent_before) ? $sformatf("taken, %s", rule_name(send_rule[0])) : "not taken"));
+      if (samples_sent != sent_before) begin
+        caught++;
+        wait_pixels(budget, "level taken before a ring reset cleared the enable");
+        wait_records(budget, "level taken before a ring reset cleared the enable");
+        wait_idle("level taken before a ring reset cleared the enable");
+        enable_detector("after a level taken around an enable set");
+        if (send_rule[0] != MARKER_ONE) begin
+          run_levels(0, 0, "level after one taken around an enable set");
+        end
+      end else begin
+        enable_detector("after a ring reset that cleared the enable");
+        wait_pixels(budget, "waiting level after the enable set again");
+        wait_records(budget, "waiting level after the enable set again");
+        wait_idle("waiting level after the enable set again");
+      end
+    end
+    note($sformatf("ring resets around an enable set: the waiting level was taken at %0d of %0d offsets", caught,
+                   WINDOW_OFFSETS));
+    if (caught == 0) begin
+      fail("no ring reset around an enable set let the waiting level in, so the window went untested");
+    end
   endtask
 
   // BOTH RESETS
@@ -2296,6 +2884,7 @@
     bit done_before;
     logic [7:0] status;
     cycle_limit = 2500000;
+    marker_wanted = 1'b1;
     load_case("basic");
     level = 0;
     bring_up();
@@ -2413,7 +3002,7 @@
     expect_value(REG_QUEUE, 2, 32'h0300, "QUEUE after reset");
     ring_read(REG_ID, 16, data);
     if (data.size() == 16) begin
-      if ({data[3], data[2], data[1], data[0]} !== DETECTOR_ID || data[4] !== 8'h00 || data[5] !== 8'h03 ||
+      if ({data[3], data[2], data[1], data[0]} !== EXPECTED_ID || data[4] !== 8'h00 || data[5] !== 8'h03 ||
           data[6] !== 8'h00 || data[7] !== 8'h03 || data[11] !== 8'h00 || data[12] !== 8'h00 || data[13] !== 8'h00 ||
           data[14] !== 8'h00 || data[15] !== 8'h00) begin
         fail($sformatf("registers 0000 to 000F read %p after reset", data));
@@ -2425,7 +3014,7 @@
     write_value(REG_STATUS, 3, 32'hFF_FFFF);
     write_value(16'h000B, 4, 32'hFFFF_FFFF);
     write_value(16'h0052, 4, 32'hFFFF_FFFF);
-    expect_value(REG_ID, 4, DETECTOR_ID, "ID after writes");
+    expect_value(REG_ID, 4, EXPECTED_ID, "ID after writes");
     expect_value(REG_STATUS, 3, 32'h03_0003, "STATUS and QUEUE after writes");
     expect_value(16'h000B, 4, 32'h0000_0000, "unused 000B to 000E");
     expect_value(16'h000F, 1, 32'h0000_0000, "unused 000F");
@@ -2534,12 +3123,16 @@
 
     // CONTROL
     write_value(REG_CONTROL, 1, 32'hFF);
-    expect_value(REG_CONTROL, 1, 32'h01, "CONTROL after writing FF");
+    expect_value(REG_CONTROL, 1, 32'h03, "CONTROL after writing FF");
     expect_value(REG_STATUS, 1, 32'h03, "STATUS after the enable set");
 
     // WRITES THAT ARE NEVER REFUSED
     // With the enable set, TABLE_ADDRESS, TABLE_DATA bytes 0 to 6, a second enable set and read-only or unused
     // addresses take their writes, or ignore them, without write_refused.
+    write_value(REG_CONTROL, 1, 32'h01);
+    expect_value(REG_CONTROL, 1, 32'h01, "level_marker cleared with the enable set");
+    write_value(REG_CONTROL, 1, 32'h03);
+    expect_value(REG_CONTROL, 1, 32'h03, "level_marker set with the enable set");
     write_value(REG_TABLE_ADDRESS, 2, 32'h0000_0536);
     data = {};
     for (int b = 0; b < 7; b++) begin
@@ -2560,7 +3153,18 @@
     expect_value(REG_CONTROL, 1, 32'h00, "CONTROL after clearing");
     expect_value(REG_STATUS, 1, 32'h03, "STATUS after clearing the enable");
 
+    // LEVEL_MARKER ALONE
+    write_value(REG_CONTROL, 1, 32'h02);
+    expect_value(REG_CONTROL, 1, 32'h02, "level_marker written with the enable clear");
+    expect_value(REG_STATUS, 1, 32'h03, "STATUS after writing level_marker alone");
+    #(rand_real(0.0, 40.0) * 1ns);
+    apply_reset(RESET_RING, RESET_NS);
+    ring_cycles(RING_SETTLE);
+    expect_value(REG_CONTROL, 1, 32'h00, "CONTROL after a ring reset with level_marker set");
+    expect_value(REG_THRESHOLD, 3, 32'h0A_BCDE, "THRESHOLD after a ring reset");
+
     // No start of level is taken while the enable is clear.
+    marker_wanted = 1'b1;
     pixel_mode = PIXEL_ALWAYS;
     ready_mode = READY_ALWAYS;
     program_levels(0, 0);
@@ -2578,7 +3182,7 @@
     ready_mode = READY_OSCILLATE;
     set_enable(1'b1);
     enable_time = ring_edge_time[frame_edge[4] % 64];
-    expect_value(REG_CONTROL, 1, 32'h01, "queue reads: enable set");
+    expect_value(REG_CONTROL, 1, 32'h03, "queue reads: enable set");
     wait_status(STICKY_MASK, 8'h00, 1, "queue reads: sticky bits after an accepted enable set");
     while (samples_sent == sent_before) begin
       @(posedge clk);
@@ -2618,7 +3222,7 @@
   always begin
     wait (test_selected);
     if (test_name == "small") begin
-      run_plain("small", READY_ALWAYS, 1000000);
+      run_small();
       test_finished = 1'b1;
     end
     wait (0);
@@ -2645,7 +3249,7 @@
   always begin
     wait (test_selected);
     if (test_name == "odd") begin
-      run_plain("odd", READY_RANDOM, 2500000);
+      run_odd();
       test_finished = 1'b1;
     end
     wait (0);
@@ -2736,6 +3340,7 @@
     if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
       clk_period_ns = 10.0;
     end
+    void'($value$plusargs("cases=%s", case_root));
     seed = 1;
     for (int i = 0; i < test_name.len(); i++) begin
       seed = seed * 31 + int'(test_name[i]);
@@ -2786,6 +3391,11 @@
     if (starts_exact == 0) begin
       fail("no sample was offered to a core known to be idle and enabled, so the start-of-level wait went unchecked");
     end
+    note($sformatf("%0d markers checked; levels accepted while level_marker crossed: %0d with a marker, %0d without",
+                   markers_taken, either_with_marker, either_without_marker));
+    if (markers_taken == 0) begin
+      fail("no marker was checked in this run");
+    end
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
