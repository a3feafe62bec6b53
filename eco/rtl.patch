diff -ruN a/rtl/hog_det_queue.sv b/rtl/hog_det_queue.sv
--- a/rtl/hog_det_queue.sv
+++ b/rtl/hog_det_queue.sv
@@ -9,6 +9,9 @@
   // RECORDS IN
   input  logic        record_push,
   input  logic [63:0] record_data,
+  input  logic        marker_select,
+  input  logic [63:0] marker_record,
+  output logic        marker_taken,
 
   // DETECTION STREAM
   output logic [63:0] det_tdata,
@@ -33,6 +36,8 @@
   logic [63:0] store [STORE_DEPTH];    // entry outputs
   logic [4:0]  level_next;
   logic        pop;
+  logic        push;
+  logic [63:0] write_data;
   logic        push_accept;
   logic        store_empty;
   logic        output_free;
@@ -47,8 +52,13 @@
   endfunction
 
   // TRANSFER DECISIONS
+  // No window record is pushed while the marker is selected, so the select
+  // alone steers the write port.
   assign pop = det_tvalid & det_tready;
-  assign push_accept = record_push & (~queue_full | pop);
+  assign push = record_push | marker_select;
+  assign write_data = marker_select ? marker_record : record_data;
+  assign push_accept = push & (~queue_full | pop);
+  assign marker_taken = marker_select & (~queue_full | pop);
   assign store_empty = queue_level <= 5'd1;
   assign output_free = ~det_tvalid | pop;
   assign load_from_store = output_free & ~store_empty;
@@ -107,7 +117,7 @@
     );
 
     always_ff @(posedge entry_clk) begin
-      entry <= record_data;
+      entry <= write_data;
     end
 
     assign store[i] = entry;
@@ -125,12 +135,12 @@
     if (load_from_store) begin
       det_tdata <= store[read_slot];
     end else begin
-      det_tdata <= record_data;
+      det_tdata <= write_data;
     end
   end
 
-  // The scorer waits for LANES free entries, so a push never meets a full
-  // queue without a pop.
+  // The scorer waits for LANES free entries, so a window record never meets a
+  // full queue without a pop. The marker waits for a free entry instead.
   a_no_overflow : assert property (@(posedge clk) !record_push || !queue_full || det_tready);
 
 endmodule
diff -ruN a/rtl/hog_detector.sv b/rtl/hog_detector.sv
--- a/rtl/hog_detector.sv
+++ b/rtl/hog_detector.sv
@@ -61,6 +61,7 @@
 
   // RING STOP AND CONFIGURATION
   logic                    ring_enable;
+  logic                    ring_level_marker;
   logic                    table_request;
   logic [19:0]             held_threshold;
   logic [LEVELS-1:0][10:0] held_geometry_width;
@@ -99,6 +100,7 @@
     .ring_out_data           (ring_out_data),
     .ring_out_valid          (ring_out_valid),
     .ring_enable             (ring_enable),
+    .ring_level_marker       (ring_level_marker),
     .table_request           (table_request),
     .held_threshold          (held_threshold),
     .held_geometry_width     (held_geometry_width),
@@ -117,6 +119,9 @@
   // DETECTION QUEUE
   logic        record_push;
   logic [63:0] record_data;
+  logic        marker_select;
+  logic [63:0] marker_record;
+  logic        marker_taken;
   logic [4:0]  queue_level;
   logic        queue_empty;
   logic        queue_almost_empty;
@@ -168,6 +173,9 @@
     .scan_en            (scan_en),
     .record_push        (record_push),
     .record_data        (record_data),
+    .marker_select      (marker_select),
+    .marker_record      (marker_record),
+    .marker_taken       (marker_taken),
     .det_tdata          (det_tdata),
     .det_tvalid         (det_tvalid),
     .det_tready         (det_tready),
@@ -237,6 +245,29 @@
     .read_data  (lb_read_data)
   );
 
+  // LEVEL-END MARKER
+  // The core is idle for a new level only once a due marker is in the queue.
+  logic sequencer_idle;
+  logic marker_due;
+
+  assign scorer_idle = sequencer_idle & ~marker_due;
+
+  hog_level_marker u_level_marker (
+    .clk               (clk),
+    .rst_n             (core_rst_n),
+    .ring_level_marker (ring_level_marker),
+    .level_start       (level_start),
+    .error_geometry    (error_geometry),
+    .level_index       (level_index),
+    .record_push       (record_push),
+    .front_idle        (front_idle),
+    .sequencer_idle    (sequencer_idle),
+    .marker_taken      (marker_taken),
+    .marker_due        (marker_due),
+    .marker_select     (marker_select),
+    .marker_record     (marker_record)
+  );
+
   // CELL HISTOGRAMS
   logic [6:0]   block_rows_done;
   logic [6:0]   cell_rows_done;
@@ -397,7 +428,7 @@
     .update_block_cols (update_block_cols),
     .update_block_rows (update_block_rows),
     .acc_busy          (acc_busy),
-    .scorer_idle       (scorer_idle)
+    .scorer_idle       (sequencer_idle)
   );
 
   hog_sram_1024x64 u_tb0 (
diff -ruN a/rtl/hog_level_marker.sv b/rtl/hog_level_marker.sv
--- a/rtl/hog_level_marker.sv
+++ b/rtl/hog_level_marker.sv
@@ -0,0 +1,80 @@
+// Level-end marker: the level's marker setting, its window record count and the marker record.
+module hog_level_marker (
+  input  logic        clk,
+  input  logic        rst_n,
+
+  // CONTROL BIT 1, RING CLOCK
+  input  logic        ring_level_marker,
+
+  // LEVEL EVENTS
+  input  logic        level_start,
+  input  logic        error_geometry,
+  input  logic [3:0]  level_index,
+  input  logic        record_push,
+  input  logic        front_idle,
+  input  logic        sequencer_idle,
+
+  // QUEUE WRITE PORT
+  input  logic        marker_taken,
+  output logic        marker_due,
+  output logic        marker_select,
+  output logic [63:0] marker_record
+);
+
+  // SETTING
+  logic marker_enable;
+
+  hog_sync u_marker_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (ring_level_marker),
+    .q     (marker_enable)
+  );
+
+  // LEVEL TRACKING
+  // A level is accepted with or without a valid geometry, and only one level
+  // is in the core at a time, so the fields hold until the marker is taken.
+  logic        level_accept;
+  logic        marker_geometry;
+  logic [3:0]  marker_level;
+  logic [13:0] marker_count;             // at most 155 x 79 windows
+
+  assign level_accept = level_start | error_geometry;
+
+  always_ff @(posedge clk) begin
+    if (level_accept) begin
+      marker_geometry <= error_geometry;
+      marker_level <= level_index;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      marker_count <= '0;
+    end else if (level_accept) begin
+      marker_count <= '0;
+    end else if (record_push) begin
+      marker_count <= marker_count + 14'd1;
+    end
+  end
+
+  // MARKER STATE
+  // Front end and sequencer both idle after an accepted start means that the
+  // level's last window record is in the queue.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      marker_due <= 1'b0;
+      marker_select <= 1'b0;
+    end else if (level_accept) begin
+      marker_due <= marker_enable;
+    end else if (marker_taken) begin
+      marker_due <= 1'b0;
+      marker_select <= 1'b0;
+    end else if (marker_due && front_idle && sequencer_idle) begin
+      marker_select <= 1'b1;
+    end
+  end
+
+  assign marker_record = {1'b1, marker_geometry, 2'b00, marker_level, 24'd0, 18'd0, marker_count};
+
+endmodule
diff -ruN a/rtl/hog_pkg.sv b/rtl/hog_pkg.sv
--- a/rtl/hog_pkg.sv
+++ b/rtl/hog_pkg.sv
@@ -27,6 +27,6 @@
 
   // RING STOP
   localparam logic [7:0] RING_STOP_ADDRESS = 8'h48;
-  localparam logic [31:0] DETECTOR_ID = 32'h484F_4701;
+  localparam logic [31:0] DETECTOR_ID = 32'h484F_4702;
 
 endpackage
diff -ruN a/rtl/hog_ring_stop.sv b/rtl/hog_ring_stop.sv
--- a/rtl/hog_ring_stop.sv
+++ b/rtl/hog_ring_stop.sv
@@ -14,6 +14,7 @@
 
   // TOWARD THE CORE
   output logic                    ring_enable,            // level, synchronized in the core
+  output logic                    ring_level_marker,      // level, synchronized in the core
   output logic                    table_request,          // toggle, synchronized in the core
   output logic [19:0]             held_threshold,         // held while enable is 1
   output logic [LEVELS-1:0][10:0] held_geometry_width,    // held while enable is 1
@@ -209,6 +210,7 @@
 
   // WRITE RULES
   logic       control_enable;
+  logic       control_marker;
   logic       write_refused;
   logic       request_outstanding;
   logic       word_pending;
@@ -225,6 +227,7 @@
   logic [7:0]  table_staging [8];
 
   assign ring_enable = control_enable;
+  assign ring_level_marker = control_marker;
 
   // The valid flag is left out of the rules on purpose. A held word that a
   // ring reset left valid is sent again as soon as core ready reads 1, which
@@ -277,6 +280,16 @@
     end
   end
 
+  // The marker bit is taken from every CONTROL write, even one whose enable
+  // set is refused.
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      control_marker <= 1'b0;
+    end else if (write_byte && select_control) begin
+      control_marker <= ring_in_data[1];
+    end
+  end
+
   // TABLE WORD HANDSHAKE
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
@@ -422,7 +435,7 @@
         16'h0001: read_value = DETECTOR_ID[15:8];
         16'h0002: read_value = DETECTOR_ID[23:16];
         16'h0003: read_value = DETECTOR_ID[31:24];
-        ADDRESS_CONTROL: read_value = {7'd0, control_enable};
+        ADDRESS_CONTROL: read_value = {6'd0, control_marker, control_enable};
         ADDRESS_STATUS: read_value = {1'b0, errors_sync, write_refused, core_ready_sync, idle_sync};
         ADDRESS_QUEUE: read_value = {3'd0, queue_level_read};
         ADDRESS_QUEUE + 16'd1: read_value = {4'd0, queue_flags_sync};
