module hog_detector_tb;

  import hog_pkg::*;

  // BENCH LIMITS
  localparam int MAX_SAMPLES = 1 << 21;
  localparam int MAX_RECORDS = 1 << 15;
  localparam int MAX_CASE_LEVELS = 32;
  localparam int TABLE_ADDRESSES = 2048;
  localparam int TB1_BASE = 1024;
  localparam int TB0_LOAD_WORDS = TABLE_WORDS / 2 + 1;   // TB0 words 0 to 990, so a full load is an odd count
  localparam int LOAD_WORDS = TB0_LOAD_WORDS + TABLE_WORDS / 2;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RESET_NS = 320.0;                       // the specification's minimum reset length
  localparam int RING_SETTLE = 6;                         // ring cycles from a ring reset to the next frame
  localparam int FIRST_TAKEN_EDGE = 3;                    // ring edge after the release that takes the first byte
  localparam int PACE_MARGIN = 9;                         // paced source: cycles a block row lags the scorer
  localparam int FINAL_UPDATE_LEAD = 5;                   // core reset this many cycles before a strip's records
  localparam int MAX_SENDS = 40;                          // levels in one expected stretch of the stream
  localparam logic [31:0] EXPECTED_ID = 32'h484F_4702;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0005;
  localparam logic [15:0] REG_QUEUE = 16'h0006;
  localparam logic [15:0] REG_THRESHOLD = 16'h0008;
  localparam logic [15:0] REG_GEOMETRY = 16'h0010;
  localparam logic [15:0] REG_TABLE_ADDRESS = 16'h0050;
  localparam logic [15:0] REG_TABLE_DATA = 16'h0058;
  localparam logic [7:0] COMMAND_READ = 8'h00;
  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam int CONTROL_MARKER = 1;
  localparam logic [7:0] OTHER_STOP = 8'h21;

  // STATUS BITS
  localparam int IDLE = 0;
  localparam int CORE_READY = 1;
  localparam int WRITE_REFUSED = 2;
  localparam int LINE_ERROR = 3;
  localparam int START_ERROR = 4;
  localparam int ORPHAN_ERROR = 5;
  localparam int GEOMETRY_ERROR = 6;
  localparam logic [7:0] STICKY_MASK = 8'h7C;
  localparam logic [7:0] READY_AND_IDLE = (8'h1 << IDLE) | (8'h1 << CORE_READY);

  // SOURCE AND SINK MODES
  localparam int PIXEL_ALWAYS = 0;
  localparam int PIXEL_GAPS = 1;
  localparam int PIXEL_PACED = 2;         // one block row of samples every pace_cycles
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_OSCILLATE = 3;
  localparam int READY_NEVER = 4;
  localparam int READY_MANUAL = 5;        // the test drives det_tready itself

  // MARKER RULES OF A LEVEL
  localparam int MARKER_PENDING = 0;      // the level is not yet accepted
  localparam int MARKER_NONE = 1;
  localparam int MARKER_ONE = 2;
  localparam int MARKER_EITHER = 3;       // accepted while a change of level_marker was crossing

  // RESET KINDS
  localparam int RESET_CORE = 1;
  localparam int RESET_RING = 2;
  localparam int RESET_BOTH = 3;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  pix_tdata = 8'h00;
  logic [4:0]  pix_tuser = 5'h00;
  logic        pix_tlast = 1'b0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tready;
  logic [63:0] det_tdata;
  logic        det_tvalid;
  logic        det_tready = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;

  hog_detector dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_tdata      (pix_tdata),
    .pix_tuser      (pix_tuser),
    .pix_tlast      (pix_tlast),
    .pix_tvalid     (pix_tvalid),
    .pix_tready     (pix_tready),
    .det_tdata      (det_tdata),
    .det_tvalid     (det_tvalid),
    .det_tready     (det_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // DOWNSTREAM RING MODEL
  logic checks_on = 1'b0;
  int   ring_monitor_errors;
  int   ring_frames_passed;
  int   ring_bytes_dropped;
  int   ring_falls_checked;

  hog_ring_monitor downstream (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .active         (checks_on),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .errors         (ring_monitor_errors),
    .frames_passed  (ring_frames_passed),
    .bytes_dropped  (ring_bytes_dropped),
    .falls_checked  (ring_falls_checked)
  );

  // RUN STATE
  string       test_name = "";
  int          errors = 0;
  int          cycle = 0;
  int          cycle_limit = 3000000;
  int          ring_cycle = 0;
  real         clk_period_ns = 10.0;
  real         ring_phase_ns = 0.0;
  logic [31:0] prng_state = 32'h1234_5678;

  // CASE DATA
  string       case_name = "";
  int          case_level_count = 0;
  int          case_sample_count = 0;
  int          case_record_count = 0;
  logic [31:0] case_summary [3];
  logic [63:0] case_level_words [MAX_CASE_LEVELS];
  logic [63:0] case_table [TABLE_ADDRESSES];
  logic [7:0]  case_pixels [MAX_SAMPLES];
  logic [63:0] case_expected [MAX_RECORDS];
  logic [63:0] case_marked [MAX_RECORDS + MAX_CASE_LEVELS];
  logic [63:0] case_marker [MAX_CASE_LEVELS];
  string       case_root = "tests/cases";
  int          level_width [MAX_CASE_LEVELS];
  int          level_height [MAX_CASE_LEVELS];
  int          level_index [MAX_CASE_LEVELS];
  logic [19:0] level_threshold [MAX_CASE_LEVELS];
  int          level_sample_first [MAX_CASE_LEVELS];
  int          level_record_first [MAX_CASE_LEVELS];
  int          level_record_count [MAX_CASE_LEVELS];

  // REGISTER VALUES THE HOST HAS PROGRAMMED
  logic [19:0] host_threshold = '0;
  int          host_width [16];
  int          host_height [16];
  logic [63:0] host_table [TABLE_ADDRESSES];
  bit          host_table_known = 1'b0;

  // SCOREBOARD
  int          expect_next = 0;
  int          expect_end = 0;
  int          records_taken = 0;
  int          valid_low_cycles = 0;
  int          record_cycle [MAX_RECORDS];
  logic [63:0] det_held = '0;
  bit          det_waiting = 1'b0;
  int          reset_edges = 0;

  // LEVEL SENDS AND THEIR MARKERS
  // Each level expected in the stream is a send: its window records are case_expected[send_first to send_end - 1],
  // followed by send_marker when its rule asks for one. A send of level -1 is a geometry drop that the bench made.
  int          send_count = 0;
  int          send_level [MAX_SENDS];
  int          send_first [MAX_SENDS];
  int          send_end [MAX_SENDS];
  logic [63:0] send_marker [MAX_SENDS];
  int          send_rule [MAX_SENDS];
  int          sends_accepted = 0;
  int          marker_send = 0;          // first send whose marker question is still open
  int          markers_taken = 0;
  int          either_with_marker = 0;
  int          either_without_marker = 0;

  // LEVEL_MARKER AS THE HOST WROTE IT
  // Every change is kept with the time of the ring edge that takes it, or of the second ring edge after a ring reset
  // falls, where the reset takes effect. The rule of a level follows from the time its first sample is taken.
  bit          marker_wanted = 1'b0;     // the host's setting, written with every CONTROL byte
  bit          marker_register = 1'b0;
  realtime     marker_change_time [$];
  bit          marker_change_value [$];

  // RESETS
  int  core_resets = 0;
  int  ring_resets = 0;
  int  words_since_ring_reset = 0;

  // RING HOST
  bit         frame_active = 1'b0;
  bit         frame_cut = 1'b0;
  bit         frame_abort_on_cut = 1'b0;
  bit         frame_start_now = 1'b0;
  int         frame_edge [$];
  realtime    ring_edge_time [64];
  logic       ring_out_valid_at [64];
  logic [7:0] ring_out_data_at [64];
  int         release_cycle = 0;
  int         snap_taken [64];
  int         snap_low [64];

  // RESET HOOK ON A FRAME BYTE
  bit         hook_armed = 1'b0;
  bit         hook_request = 1'b0;
  bit         hook_busy = 1'b0;
  int         hook_byte = 0;
  int         hook_kind = 0;
  real        hook_delay_ns = 0.0;
  real        hook_length_ns = RESET_NS;

  // PIXEL SOURCE
  int         pixel_mode = PIXEL_ALWAYS;
  bit         pixel_request = 1'b0;
  bit         pixels_busy = 1'b0;
  bit         pixels_aborted = 1'b0;
  int         pixel_first_level = 0;
  int         pixel_last_level = 0;
  bit         pixel_start_now = 1'b0;
  int         last_pixel_cycle = 0;
  int         samples_sent = 0;
  int         inject_early_tlast = -1;
  int         inject_missing_tlast = -1;
  int         inject_start = -1;
  int         pause_at [3];
  int         pause_left = 0;
  int         duty_percent = 100;
  int         duty_left = 0;
  int         pace_cycles = 0;
  int         pace_start = 0;
  int         pace_row_samples = 1;

  // START OF LEVEL
  // A sample offered while no level is in progress waits START_WAIT edges with pix_tready low once the core is idle
  // and enabled. The host knows that it is from a STATUS read showing idle and core_ready at least ENABLE_TAKE ring
  // edges after a CONTROL read showing the enable, with no sample, reset or CONTROL write since.
  localparam int START_WAIT = 3;
  localparam int ENABLE_TAKE = 2;
  bit         enable_seen = 1'b0;
  int         enable_seen_edge = 0;
  bit         start_known = 1'b0;
  realtime    start_taken_time = 0;
  int         starts_exact = 0;
  int         starts_bounded = 0;

  // RECORD SINK
  int         ready_mode = READY_ALWAYS;
  int         ready_count = 0;
  int         ready_target = 0;
  bit         ready_phase_fast = 1'b0;
  int         ready_phase_left = 0;

  // ===========================================================================================================
  // UTILITIES
  // ===========================================================================================================

  function automatic logic [31:0] prng();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 17;
    prng_state ^= prng_state << 5;
    return prng_state;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(prng() % 32'(high - low + 1));
  endfunction

  function automatic real rand_real(input real low, input real high);
    return low + (high - low) * real'(prng() % 32'd1000000) / 1000000.0;
  endfunction

  function automatic string record_text(input logic [63:0] record);
    return $sformatf("%016h (level %0d, row %0d, column %0d, score %0d)", record, record[63:56], record[55:44],
                     record[43:32], $signed(record[31:0]));
  endfunction

  function automatic void fail(input string what);
    errors++;
    $display("BENCH FAIL: %s: %s (clk cycle %0d, %0.1f ns)", test_name, what, cycle, $realtime / 1ns);
    $error("%s", what);
  endfunction

  function automatic void note(input string what);
    $display("[%0.1f ns, cycle %0d] %s", $realtime / 1ns, cycle, what);
  endfunction

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // ===========================================================================================================
  // CLOCK-DOMAIN MONITORS
  // ===========================================================================================================

  // Outputs are sampled at the rising edge before the design updates them, and inputs change at falling edges.
  always @(posedge clk) begin
    cycle++;
    if (cycle == cycle_limit) begin
      fail($sformatf("watchdog: the run passed its limit of %0d clk cycles", cycle_limit));
      $finish;
    end

    if (checks_on) begin
      if (rst_n !== 1'b1) begin
        reset_edges++;
        det_waiting = 1'b0;
        if (reset_edges >= 3 && (pix_tready !== 1'b0 || det_tvalid !== 1'b0)) begin
          fail($sformatf("during the core reset pix_tready is %b and det_tvalid is %b, both must be low",
                         pix_tready, det_tvalid));
        end
      end else begin
        reset_edges = 0;

        // AXI RULES ON THE RECORD STREAM
        if (det_waiting && det_tvalid !== 1'b1) begin
          fail("det_tvalid fell before the record was taken");
        end else if (det_waiting && det_tdata !== det_held) begin
          fail($sformatf("det_tdata changed from %016h to %016h before the record was taken", det_held, det_tdata));
        end

        // RECORD CHECK
        if (det_tvalid === 1'b1 && det_tready) begin
          take_record(det_tdata);
        end
        if (det_tvalid !== 1'b1) begin
          valid_low_cycles++;
        end
        det_waiting = (det_tvalid === 1'b1) && !det_tready;
        det_held = det_tdata;
      end
    end
  end

  function automatic void take_record(input logic [63:0] record);
    records_taken++;
    if (record[63]) begin
      take_marker(record);
    end else if (expect_next >= expect_end) begin
      fail($sformatf("unexpected record %s after all %0d expected records of case %s", record_text(record),
                     expect_end, case_name));
    end else begin
      close_sends_before_window();
      if (record !== case_expected[expect_next]) begin
        fail($sformatf("record %0d of case %s: expected %s, got %s", expect_next, case_name,
                       record_text(case_expected[expect_next]), record_text(record)));
      end
      record_cycle[expect_next] = cycle;
      expect_next++;
    end
  endfunction

  function automatic string marker_text(input logic [63:0] record);
    return $sformatf("%016h (marker of level index %0d, geometry drop %b, %0d records)", record, record[59:56],
                     record[62], record[31:0]);
  endfunction

  function automatic string send_name(input int send);
    if (send_level[send] < 0) begin
      return $sformatf("the dropped level at geometry entry %0d", send_marker[send][59:56]);
    end
    return $sformatf("level %0d (index %0d) of case %s", send_level[send], level_index[send_level[send]], case_name);
  endfunction

  // A window record that follows every record of a send closes that send's marker question.
  function automatic void close_sends_before_window();
    while (marker_send < send_count && send_end[marker_send] <= expect_next) begin
      case (send_rule[marker_send])
        MARKER_ONE: begin
          fail($sformatf("record %0d of case %s arrived before the marker of %s", expect_next, case_name,
                         send_name(marker_send)));
        end
        MARKER_PENDING: begin
          fail($sformatf("record %0d of case %s arrived before %s was accepted", expect_next, case_name,
                         send_name(marker_send)));
        end
        MARKER_EITHER: begin
          either_without_marker++;
        end
        default: begin
        end
      endcase
      marker_send++;
    end
  endfunction

  function automatic void take_marker(input logic [63:0] record);
    forever begin
      if (marker_send >= send_count) begin
        fail($sformatf("unexpected marker %s, no level of case %s is owed one", marker_text(record), case_name));
        return;
      end
      if (send_end[marker_send] > expect_next) begin
        fail($sformatf("marker %s arrived after %0d of the %0d records of %s", marker_text(record),
                       expect_next - send_first[marker_send], send_end[marker_send] - send_first[marker_send],
                       send_name(marker_send)));
        return;
      end
      case (send_rule[marker_send])
        MARKER_NONE: begin
          marker_send++;
        end
        MARKER_PENDING: begin
          fail($sformatf("marker %s arrived for %s, which was never accepted", marker_text(record),
                         send_name(marker_send)));
          return;
        end
        MARKER_EITHER: begin
          if (record === send_marker[marker_send]) begin
            either_with_marker++;
            markers_taken++;
            marker_send++;
            return;
          end
          either_without_marker++;
          marker_send++;
        end
        default: begin
          if (record !== send_marker[marker_send]) begin
            fail($sformatf("marker of %s: expected %s, got %s", send_name(marker_send),
                           marker_text(send_marker[marker_send]), marker_text(record)));
          end
          markers_taken++;
          marker_send++;
          return;
        end
      endcase
    end
  endfunction

  // Every window record taken, and every marker that a send must have.
  function automatic bit stream_done();
    if (expect_next < expect_end) begin
      return 1'b0;
    end
    for (int send = marker_send; send < send_count; send++) begin
      if (send_rule[send] == MARKER_ONE || send_rule[send] == MARKER_PENDING) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Markers still to come, counting a level not yet accepted by the register as the host left it.
  function automatic int markers_left();
    int count;
    count = 0;
    for (int send = marker_send; send < send_count; send++) begin
      if (send_rule[send] == MARKER_ONE || (send_rule[send] == MARKER_PENDING && marker_register)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string stream_missing();
    return $sformatf("%0d window records (%0d to %0d) and %0d markers", expect_end - expect_next, expect_next,
                     expect_end - 1, markers_left());
  endfunction

  // LEVEL_MARKER CHANGES
  // A ring reset that takes effect at the edge of a CONTROL byte clears the bit after that byte.
  function automatic void note_marker_change(input realtime when, input bit value, input bit at_reset);
    int position;
    position = marker_change_time.size();
    while (position > 0 && (marker_change_time[position - 1] > when ||
                            (!at_reset && marker_change_time[position - 1] == when))) begin
      position--;
    end
    marker_change_time.insert(position, when);
    marker_change_value.insert(position, value);
    marker_register = marker_change_value[marker_change_value.size() - 1];
  endfunction

  // A level uses the new value when its first sample is taken at the fourth clk edge after the change or later,
  // and either value before that.
  function automatic int marker_rule_at(input realtime taken);
    bit settled;
    bit seen [2];
    settled = 1'b0;
    seen[0] = 1'b0;
    seen[1] = 1'b0;
    foreach (marker_change_time[i]) begin
      if (marker_change_time[i] < taken - 3.0 * clk_period_ns * 1ns) begin
        settled = marker_change_value[i];
      end else if (marker_change_time[i] <= taken) begin
        seen[marker_change_value[i]] = 1'b1;
      end
    end
    seen[settled] = 1'b1;
    if (seen[0] && seen[1]) begin
      return MARKER_EITHER;
    end
    return seen[1] ? MARKER_ONE : MARKER_NONE;
  endfunction

  function automatic void level_accepted(input realtime taken);
    if (sends_accepted >= send_count) begin
      fail($sformatf("a level was accepted beyond the %0d that the bench expects", send_count));
      return;
    end
    send_rule[sends_accepted] = marker_rule_at(taken);
    sends_accepted++;
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    snap_taken[ring_cycle % 64] = records_taken;
    snap_low[ring_cycle % 64] = valid_low_cycles;
    ring_edge_time[ring_cycle % 64] = $realtime;
    ring_out_valid_at[ring_cycle % 64] = ring_out_valid;
    ring_out_data_at[ring_cycle % 64] = ring_out_data;
  end

  // ===========================================================================================================
  // RESETS
  // ===========================================================================================================

  task automatic apply_reset(input int kind, input real length_ns);
    start_known = 1'b0;
    if ((kind & RESET_RING) != 0) begin
      enable_seen = 1'b0;
    end
    if ((kind & RESET_CORE) != 0) begin
      rst_n = 1'b0;
      core_resets++;
    end
    if ((kind & RESET_RING) != 0) begin
      ring_rst_n = 1'b0;
      ring_resets++;
      note_marker_change(next_ring_edge() + RING_PERIOD_NS * 1ns, 1'b0, 1'b1);
      words_since_ring_reset = 0;
      if (frame_active) begin
        frame_cut = 1'b1;
      end
    end
    #(length_ns * 1ns);
    if ((kind & RESET_CORE) != 0) begin
      rst_n = 1'b1;
    end
    if ((kind & RESET_RING) != 0) begin
      ring_rst_n = 1'b1;
    end
  endtask

  // The hook fires a reset a set time after the ring edge that captures a chosen frame byte.
  always begin
    wait (hook_request);
    hook_request = 1'b0;
    @(posedge ring_clk);
    #(hook_delay_ns * 1ns);
    apply_reset(hook_kind, hook_length_ns);
    hook_busy = 1'b0;
  end

  task automatic arm_hook(input int byte_index, input int kind, input real delay_ns, input real length_ns);
    hook_byte = byte_index;
    hook_kind = kind;
    hook_delay_ns = delay_ns;
    hook_length_ns = length_ns;
    hook_busy = 1'b1;
    hook_armed = 1'b1;
  endtask

  task automatic wait_hook();
    while (hook_busy) begin
      @(negedge ring_clk);
    end
    hook_armed = 1'b0;
    if ((hook_kind & RESET_RING) != 0) begin
      ring_cycles(RING_SETTLE);
    end
  endtask

  // A ring reset whose fall, and so its rise, lies well between two ring_clk edges. Edge n after the rise is ring
  // cycle release_cycle + n.
  task automatic ring_reset_mid_cycle();
    @(posedge ring_clk);
    #(rand_real(8.0, 32.0) * 1ns);
    apply_reset(RESET_RING, RESET_NS);
    release_cycle = ring_cycle;
  endtask

  // Called at the rise of ring_rst_n. The next ring access drives its first byte so that edge n after the rise takes
  // it.
  task automatic start_at_release_edge(input int edge_number);
    if (edge_number > 1) begin
      repeat (edge_number - 1) begin
        @(posedge ring_clk);
      end
      @(negedge ring_clk);
    end
    frame_start_now = 1'b1;
  endtask

  // ===========================================================================================================
  // RING HOST
  // ===========================================================================================================

  // Every ring access runs in this one process, so its code exists once. Byte k of a frame is driven at a falling
  // edge of ring_clk, captured at the next rising edge and read back from ring_out at the falling edge after that.
  // With frame_start_now the first byte is driven at once, for an access at a chosen edge after a reset.
  localparam int OP_FRAME = 0;            // op_frame as it is, bytes back in op_returned
  localparam int OP_WRITE = 1;            // op_count bytes of op_value at op_address
  localparam int OP_READ = 2;             // op_count bytes at op_address into op_result and op_returned
  localparam int OP_EXPECT = 3;           // read op_count bytes and compare with op_value
  localparam int OP_WAIT_STATUS = 4;      // read STATUS until its bits under op_mask equal op_value
  localparam int OP_TABLE = 5;            // op_count table words from address op_address
  localparam int OP_GEOMETRY = 6;         // all 16 geometry entries from host_width and host_height
  localparam int OP_CHECK = 7;            // THRESHOLD and GEOMETRY against the host's values

  bit          op_busy = 1'b0;
  bit          op_request = 1'b0;
  bit          op_done = 1'b0;
  int          op_code = 0;
  logic [15:0] op_address = '0;
  int          op_count = 0;
  logic [31:0] op_value = '0;
  logic [7:0]  op_mask = '0;
  real         op_limit_us = 0.0;
  string       op_what = "";
  logic [31:0] op_result = '0;
  bit          op_tolerant = 1'b0;     // a frame may be lost to a ring reset that the caller does not time
  logic [7:0]  op_frame [$];
  logic [7:0]  op_returned [$];
  int          op_hook_word = -1;
  int          op_hook_kind = 0;
  real         op_hook_delay_ns = 0.0;
  real         op_hook_length_ns = 0.0;

  function automatic void frame_header(ref logic [7:0] frame [$], input logic [7:0] stop, input logic [7:0] command,
                                       input logic [15:0] address);
    frame = {};
    frame.push_back(stop);
    frame.push_back(command);
    frame.push_back(address[15:8]);
    frame.push_back(address[7:0]);
  endfunction

  task automatic drive_frame(input logic [7:0] frame [$], output logic [7:0] returned [$]);
    int count;
    int samples_before;
    int resets_before;
    bit reset_before;
    samples_before = samples_sent;
    resets_before = core_resets + ring_resets;
    reset_before = rst_n !== 1'b1 || ring_rst_n !== 1'b1;
    count = frame.size();
    frame_active = 1'b1;
    frame_cut = 1'b0;
    returned = {};
    frame_edge = {};
    for (int k = 0; k <= count; k++) begin
      if (k == 0 && frame_start_now) begin
        frame_start_now = 1'b0;
      end else begin
        @(negedge ring_clk);
        if (k == 1 && ring_cycle < frame_edge[0]) begin
          @(negedge ring_clk);
        end
      end
      if (k > 0 && ring_out_valid === 1'b1) begin
        returned.push_back(ring_out_data);
      end
      if (ring_rst_n !== 1'b1) begin
        frame_cut = 1'b1;
      end
      if (k == count || (frame_cut && frame_abort_on_cut)) begin
        ring_in_valid = 1'b0;
        ring_in_data = 8'(prng());
        break;
      end
      ring_in_valid = 1'b1;
      ring_in_data = frame[k];
      frame_edge.push_back(ring_cycle + 1);
      note_control_byte(frame, k);
      if (hook_armed && k == hook_byte) begin
        hook_armed = 1'b0;
        hook_request = 1'b1;
      end
    end
    frame_active = 1'b0;
    track_enable_and_idle(frame, returned, samples_before == samples_sent && !reset_before
                          && resets_before == core_resets + ring_resets);
  endtask

  // The rising ring_clk edge that takes a byte driven now.
  function automatic realtime next_ring_edge();
    real first_ns;
    real now_ns;
    int periods;
    first_ns = ring_phase_ns + RING_PERIOD_NS / 2.0;
    now_ns = $realtime / 1ns;
    periods = (now_ns <= first_ns) ? 0 : int'($ceil((now_ns - first_ns) / RING_PERIOD_NS));
    if (first_ns + periods * RING_PERIOD_NS <= now_ns) begin
      periods++;
    end
    return (first_ns + periods * RING_PERIOD_NS) * 1ns;
  endfunction

  // Notes level_marker from a CONTROL byte of a write frame for this stop, at the edge that takes the byte.
  function automatic void note_control_byte(input logic [7:0] frame [$], input int k);
    logic [15:0] address;
    if (k < 4 || frame.size() < 5 || frame[0] != RING_STOP_ADDRESS || frame[1] != COMMAND_WRITE) begin
      return;
    end
    address = {frame[2], frame[3]};
    for (int i = 4; i < k; i++) begin
      address = (address == REG_TABLE_DATA + 16'd7) ? REG_TABLE_DATA : address + 16'd1;
    end
    if (address == REG_CONTROL) begin
      note_marker_change(next_ring_edge(), frame[k][CONTROL_MARKER], 1'b0);
    end
  endfunction

  // Follows CONTROL and STATUS through the frames the host sends, for the start-of-level check.
  function automatic void track_enable_and_idle(input logic [7:0] frame [$], input logic [7:0] returned [$],
                                                input bit quiet);
    logic [15:0] address;
    if (frame.size() < 5 || frame[0] != RING_STOP_ADDRESS) begin
      return;
    end
    address = {frame[2], frame[3]};
    for (int i = 4; i < frame.size(); i++) begin
      if (frame[1] == COMMAND_WRITE && address == REG_CONTROL) begin
        enable_seen = 1'b0;
        start_known = 1'b0;
      end
      if (frame[1] == COMMAND_READ && !frame_cut && returned.size() == frame.size()) begin
        if (address == REG_CONTROL) begin
          enable_seen = returned[i][0];
          enable_seen_edge = frame_edge[i];
          if (!returned[i][0]) begin
            start_known = 1'b0;
          end
        end
        if (address == REG_STATUS && quiet && enable_seen && frame_edge[i] >= enable_seen_edge + ENABLE_TAKE
            && returned[i][IDLE] && returned[i][CORE_READY]) begin
          start_known = 1'b1;
        end
      end
      address = (address == REG_TABLE_DATA + 16'd7) ? REG_TABLE_DATA : address + 16'd1;
    end
  endfunction

  // Read frame of count bytes, the data bytes back in data and their value little-endian in value.
  task automatic read_frame(input logic [15:0] address, input int count, output logic [7:0] data [$],
                            output logic [31:0] value);
    logic [7:0] frame [$];
    logic [7:0] returned [$];
    frame_header(frame, RING_STOP_ADDRESS, COMMAND_READ, address);
    repeat (count) begin
      frame.push_back(8'(prng()));
    end
    drive_frame(frame, returned);
    data = {};
    value = '0;
    if (returned.size() == frame.size()) begin
      for (int i = 4; i < returned.size(); i++) begin
        data.push_back(returned[i]);
        if (i < 8) begin
          value[8 * (i - 4) +: 8] = returned[i];
        end
      end
    end else if (!frame_cut && !op_tolerant) begin
      fail($sformatf("read frame from %04h came back with %0d of %0d bytes", address, returned.size(), frame.size()));
    end
  endtask

  task automatic write_frame(input logic [7:0] frame [$]);
    logic [7:0] returned [$];
    drive_frame(frame, returned);
    if (!frame_cut && returned.size() != frame.size()) begin
      fail($sformatf("write frame to %02h%02h came back with %0d of %0d bytes", frame[2], frame[3], returned.size(),
                     frame.size()));
    end
  endtask

  always begin
    logic [7:0] frame [$];
    logic [7:0] data [$];
    logic [31:0] value;
    logic [31:0] entry;
    int polls;
    int word;
    wait (op_request);
    op_request = 1'b0;
    case (op_code)
      OP_FRAME: begin
        drive_frame(op_frame, op_returned);
      end
      OP_WRITE: begin
        frame_header(frame, RING_STOP_ADDRESS, COMMAND_WRITE, op_address);
        for (int i = 0; i < op_count; i++) begin
          frame.push_back(i < 4 ? op_value[8 * i +: 8] : 8'(prng()));
        end
        write_frame(frame);
      end
      OP_READ: begin
        read_frame(op_address, op_count, op_returned, op_result);
      end
      OP_EXPECT: begin
        read_frame(op_address, op_count, data, value);
        if (data.size() == op_count && value !== op_value) begin
          fail($sformatf("%s: register %04h reads %0h, expected %0h", op_what, op_address, value, op_value));
        end
      end
      OP_WAIT_STATUS: begin
        polls = 0;
        forever begin
          read_frame(REG_STATUS, 1, data, value);
          op_result = value;
          if ((value[7:0] & op_mask) == op_value[7:0]) begin
            break;
          end
          polls++;
          if (polls * 0.28 > op_limit_us) begin
            fail($sformatf("%s: STATUS stayed %02h, waiting for %02h under mask %02h", op_what, value[7:0],
                           op_value[7:0], op_mask));
            break;
          end
        end
      end
      OP_TABLE: begin
        frame_header(frame, RING_STOP_ADDRESS, COMMAND_WRITE, REG_TABLE_DATA);
        for (int w = 0; w < op_count; w++) begin
          word = (int'(op_address) + w) % TABLE_ADDRESSES;
          for (int b = 0; b < 8; b++) begin
            frame.push_back(case_table[word][8 * b +: 8]);
          end
        end
        if (op_hook_word >= 0) begin
          hook_byte = 4 + 8 * op_hook_word + 7;
          hook_kind = op_hook_kind;
          hook_delay_ns = op_hook_delay_ns;
          hook_length_ns = op_hook_length_ns;
          hook_busy = 1'b1;
          hook_armed = 1'b1;
        end
        write_frame(frame);
        if (op_hook_word >= 0) begin
          wait_hook();
        end
      end
      OP_GEOMETRY: begin
        frame_header(frame, RING_STOP_ADDRESS, COMMAND_WRITE, REG_GEOMETRY);
        for (int level = 0; level < 16; level++) begin
          entry = '0;
          entry[10:0] = 11'(host_width[level]);
          entry[25:16] = 10'(host_height[level]);
          for (int i = 0; i < 4; i++) begin
            frame.push_back(entry[8 * i +: 8]);
          end
        end
        write_frame(frame);
      end
      OP_CHECK: begin
        read_frame(REG_THRESHOLD, 3, data, value);
        if (data.size() == 3 && value !== 32'(host_threshold)) begin
          fail($sformatf("%s: THRESHOLD reads %06h, expected %06h", op_what, value, host_threshold));
        end
        read_frame(REG_GEOMETRY, 64, data, value);
        if (data.size() == 64) begin
          for (int level = 0; level < 16; level++) begin
            entry = {data[4 * level + 3], data[4 * level + 2], data[4 * level + 1], data[4 * level]};
            if (entry !== {6'd0, 10'(host_height[level]), 5'd0, 11'(host_width[level])}) begin
              fail($sformatf("%s: GEOMETRY %0d reads %08h, expected width %0d and height %0d", op_what, level, entry,
                             host_width[level], host_height[level]));
            end
          end
        end
      end
      default: begin
        fail($sformatf("unknown ring operation %0d", op_code));
      end
    endcase
    op_done = 1'b1;
  end

  task automatic ring_op(input int code, input logic [15:0] address, input int count, input logic [31:0] value,
                         input string what, input bit tolerant = 1'b0);
    while (op_busy) begin
      @(negedge ring_clk);
    end
    op_busy = 1'b1;
    op_tolerant = tolerant;
    op_code = code;
    op_address = address;
    op_count = count;
    op_value = value;
    op_what = what;
    op_done = 1'b0;
    op_request = 1'b1;
    wait (op_done);
    op_busy = 1'b0;
  endtask

  // The result of the last operation is read in the same time step as its end, before another can start.
  task automatic ring_frame(input logic [7:0] frame [$], output logic [7:0] returned [$]);
    op_frame = frame;
    ring_op(OP_FRAME, 16'h0000, 0, '0, "");
    returned = op_returned;
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [7:0] data [$]);
    logic [7:0] frame [$];
    logic [7:0] returned [$];
    frame_header(frame, RING_STOP_ADDRESS, COMMAND_WRITE, address);
    foreach (data[i]) begin
      frame.push_back(data[i]);
    end
    ring_frame(frame, returned);
    if (!frame_cut && returned.size() != frame.size()) begin
      fail($sformatf("write frame to %04h came back with %0d of %0d bytes", address, returned.size(), frame.size()));
    end
  endtask

  task automatic write_value(input logic [15:0] address, input int count, input logic [31:0] value);
    ring_op(OP_WRITE, address, count, value, "");
  endtask

  task automatic read_value(input logic [15:0] address, input int count, output logic [31:0] value);
    ring_op(OP_READ, address, count, '0, "");
    value = op_result;
  endtask

  task automatic ring_read(input logic [15:0] address, input int count, output logic [7:0] data [$]);
    ring_op(OP_READ, address, count, '0, "");
    data = op_returned;
  endtask

  task automatic read_status(output logic [7:0] status);
    ring_op(OP_READ, REG_STATUS, 1, '0, "");
    status = op_result[7:0];
  endtask

  task automatic expect_value(input logic [15:0] address, input int count, input logic [31:0] expected,
                              input string what);
    ring_op(OP_EXPECT, address, count, expected, what);
  endtask

  task automatic wait_status(input logic [7:0] mask, input logic [7:0] wanted, input int limit_us, input string what);
    op_mask = mask;
    op_limit_us = real'(limit_us);
    ring_op(OP_WAIT_STATUS, REG_STATUS, 1, 32'(wanted), what);
  endtask

  task automatic wait_idle(input string what);
    wait_status(READY_AND_IDLE, READY_AND_IDLE, 20000, what);
  endtask

  // CONFIGURATION
  task automatic write_threshold(input logic [19:0] threshold);
    write_value(REG_THRESHOLD, 3, 32'(threshold));
  endtask

  task automatic write_geometry_all();
    ring_op(OP_GEOMETRY, REG_GEOMETRY, 64, '0, "");
  endtask

  task automatic check_configuration(input string what);
    ring_op(OP_CHECK, REG_THRESHOLD, 0, '0, what);
  endtask

  task automatic set_enable(input bit enable);
    write_value(REG_CONTROL, 1, 32'({marker_wanted, enable}));
  endtask

  // An accepted enable set clears the sticky bits, so both are checked here.
  task automatic enable_detector(input string what);
    set_enable(1'b1);
    expect_value(REG_CONTROL, 1, 32'({marker_wanted, 1'b1}), {what, ": enable set"});
    wait_status(STICKY_MASK, 8'h00, 1, {what, ": sticky bits after an accepted enable set"});
  endtask

  task automatic disable_detector(input string what);
    set_enable(1'b0);
    wait_idle(what);
  endtask

  // TABLE PORT
  function automatic int load_address(input int word);
    return (word < TB0_LOAD_WORDS) ? word : TB1_BASE + word - TB0_LOAD_WORDS;
  endfunction

  // words of the load order that stay inside one bank from this word on
  function automatic int run_left(input int word);
    return (word < TB0_LOAD_WORDS) ? TB0_LOAD_WORDS - word : LOAD_WORDS - word;
  endfunction

  task automatic set_table_address(input int address);
    write_value(REG_TABLE_ADDRESS, 2, 32'(address));
  endtask

  task automatic read_table_address(output int address);
    logic [31:0] value;
    read_value(REG_TABLE_ADDRESS, 2, value);
    address = int'(value);
  endtask

  // One frame of TABLE_DATA words from case_table, optionally with a reset hook on the commit of one word.
  task automatic table_frame(input int address, input int count, input int hook_word, input int kind,
                             input real delay_ns, input real length_ns);
    op_hook_word = hook_word;
    op_hook_kind = kind;
    op_hook_delay_ns = delay_ns;
    op_hook_length_ns = length_ns;
    ring_op(OP_TABLE, 16'(address), count, '0, "");
    op_hook_word = -1;
  endtask

  task automatic note_table_loaded();
    for (int a = 0; a < TABLE_ADDRESSES; a++) begin
      host_table[a] = case_table[a];
    end
    host_table_known = 1'b1;
  endtask

  function automatic bit table_matches_case();
    if (!host_table_known) begin
      return 1'b0;
    end
    for (int word = 0; word < LOAD_WORDS; word++) begin
      if (host_table[load_address(word)] !== case_table[load_address(word)]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The normal load streams each bank in one frame, so no word may be refused.
  task automatic load_table_plain();
    int address;
    set_table_address(0);
    table_frame(0, TB0_LOAD_WORDS, -1, 0, 0.0, 0.0);
    set_table_address(TB1_BASE);
    table_frame(TB1_BASE, LOAD_WORDS - TB0_LOAD_WORDS, -1, 0, 0.0, 0.0);
    words_since_ring_reset += LOAD_WORDS;
    read_table_address(address);
    if (address != load_address(LOAD_WORDS - 1) + 1) begin
      fail($sformatf("TABLE_ADDRESS reads %0d after a clean load, expected %0d", address,
                     load_address(LOAD_WORDS - 1) + 1));
    end
    wait_status(8'h1 << WRITE_REFUSED, 8'h00, 1, "write_refused after a clean table load");
    note_table_loaded();
  endtask

  // Loads words first to last of the load order in frames of at most chunk words, checking the address after each.
  task automatic load_table_range(input int first, input int last, input int chunk);
    int word;
    int count;
    int address;
    word = first;
    while (word <= last) begin
      count = chunk;
      if (count > run_left(word)) begin
        count = run_left(word);
      end
      if (count > last - word + 1) begin
        count = last - word + 1;
      end
      set_table_address(load_address(word));
      table_frame(load_address(word), count, -1, 0, 0.0, 0.0);
      words_since_ring_reset += count;
      read_table_address(address);
      if (address != load_address(word) + count) begin
        fail($sformatf("TABLE_ADDRESS reads %0d after %0d words from %0d, expected %0d", address, count,
                       load_address(word), load_address(word) + count));
      end
      word += count;
    end
  endtask

  // ===========================================================================================================
  // CASES
  // ===========================================================================================================

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit case_exists(input string name);
    return file_exists({case_root, "/", name, "/summary.hex"});
  endfunction

  task automatic load_case(input string name);
    string directory;
    int samples;
    int record;
    int key;
    int last_key;
    int windows;
    directory = {case_root, "/", name, "/"};
    case_name = name;
    foreach (case_summary[i]) begin
      case_summary[i] = '1;
    end
    foreach (case_level_words[i]) begin
      case_level_words[i] = '0;
    end
    foreach (case_table[i]) begin
      case_table[i] = '0;
    end

    // FILES
    if (!file_exists({directory, "summary.hex"}) || !file_exists({directory, "levels.hex"}) ||
        !file_exists({directory, "table.hex"}) || !file_exists({directory, "pixels.hex"}) ||
        !file_exists({directory, "expected.hex"}) || !file_exists({directory, "marked.hex"})) begin
      fail($sformatf("case %s is missing from %s (summary, levels, table, pixels, expected and marked)", name,
                     case_root));
      $finish;
    end
    $readmemh({directory, "summary.hex"}, case_summary);
    case_level_count = int'(case_summary[0]);
    case_sample_count = int'(case_summary[1]);
    case_record_count = int'(case_summary[2]);
    if (case_level_count < 1 || case_level_count > MAX_CASE_LEVELS || case_sample_count < 1 ||
        case_sample_count > MAX_SAMPLES || case_record_count < 0 || case_record_count > MAX_RECORDS) begin
      fail($sformatf("case %s: summary.hex gives %0d levels, %0d samples, %0d records, outside the bench limits",
                     name, case_level_count, case_sample_count, case_record_count));
      $finish;
    end
    $readmemh({directory, "levels.hex"}, case_level_words);
    $readmemh({directory, "table.hex"}, case_table);
    $readmemh({directory, "pixels.hex"}, case_pixels, 0, case_sample_count - 1);
    if (case_record_count > 0) begin
      $readmemh({directory, "expected.hex"}, case_expected, 0, case_record_count - 1);
    end
    foreach (case_marked[i]) begin
      case_marked[i] = '1;
    end
    $readmemh({directory, "marked.hex"}, case_marked, 0, case_record_count + case_level_count - 1);

    // LEVELS
    samples = 0;
    for (int level = 0; level < case_level_count; level++) begin
      level_width[level] = int'(case_level_words[level][63:48]);
      level_height[level] = int'(case_level_words[level][47:32]);
      level_index[level] = int'(case_level_words[level][31:28]);
      level_threshold[level] = case_level_words[level][19:0];
      level_sample_first[level] = samples;
      samples += level_width[level] * level_height[level];
    end
    if (samples != case_sample_count) begin
      fail($sformatf("case %s: the levels hold %0d samples, the summary says %0d", name, samples, case_sample_count));
      $finish;
    end

    // RECORDS OF EACH LEVEL
    // A level's records are the run that carries its index with windows in raster order.
    record = 0;
    for (int level = 0; level < case_level_count; level++) begin
      level_record_first[level] = record;
      last_key = -1;
      windows = (level_width[level] / 8 - 5) * (level_height[level] / 8 - 11);
      while (record < case_record_count && int'(case_expected[record][63:56]) == level_index[level]) begin
        key = int'(case_expected[record][55:44]) * 4096 + int'(case_expected[record][43:32]);
        if (key <= last_key) begin
          break;
        end
        last_key = key;
        record++;
      end
      level_record_count[level] = record - level_record_first[level];
      if (level_record_count[level] > windows) begin
        fail($sformatf("case %s: level %0d has %0d records for %0d windows", name, level, level_record_count[level],
                       windows));
      end
    end
    if (record != case_record_count) begin
      fail($sformatf("case %s: expected.hex does not split into its levels (record %0d)", name, record));
      $finish;
    end

    // MARKED STREAM
    // marked.hex is each level's records followed by its marker, so its window records must be expected.hex and
    // its markers must split it as above.
    record = 0;
    for (int level = 0; level < case_level_count; level++) begin
      for (int i = 0; i < level_record_count[level]; i++) begin
        if (case_marked[record + level] !== case_expected[record]) begin
          fail($sformatf("case %s: marked.hex entry %0d is %016h, expected.hex record %0d is %016h", name,
                         record + level, case_marked[record + level], record, case_expected[record]));
          $finish;
        end
        record++;
      end
      case_marker[level] = case_marked[record + level];
      if (case_marker[level][63] !== 1'b1 || int'(case_marker[level][59:56]) != level_index[level] ||
          case_marker[level][31:0] !== 32'(level_record_count[level])) begin
        fail($sformatf("case %s: marked.hex entry %0d is %016h, not the marker of level %0d", name, record + level,
                       case_marker[level], level));
        $finish;
      end
    end
    note($sformatf("case %s: %0d levels, %0d samples, %0d records", name, case_level_count, case_sample_count,
                   case_record_count));
  endtask

  function automatic int level_windows(input int level);
    return (level_width[level] / 8 - 5) * (level_height[level] / 8 - 11);
  endfunction

  function automatic int level_strips(input int level);
    return (level_height[level] / 8 - 1) * ((level_width[level] / 8 - 1 + LANES - 1) / LANES);
  endfunction

  // ===========================================================================================================
  // PIXEL SOURCE
  // ===========================================================================================================

  function automatic bit pixel_gap(input int sample);
    if (pixel_mode == PIXEL_ALWAYS) begin
      return 1'b0;
    end
    if (pixel_mode == PIXEL_PACED) begin
      return cycle < pace_start + int'(longint'(sample) * pace_cycles / pace_row_samples);
    end
    if (pause_left > 0) begin
      pause_left--;
      return 1'b1;
    end
    foreach (pause_at[k]) begin
      if (pause_at[k] == sample) begin
        pause_at[k] = -1;
        pause_left = rand_range(1500, 9000);
        return 1'b1;
      end
    end
    if (duty_left == 0) begin
      case (rand_range(0, 3))
        0: duty_percent = 30;
        1: duty_percent = 50;
        2: duty_percent = 75;
        default: duty_percent = 100;
      endcase
      duty_left = rand_range(64, 600);
    end
    duty_left--;
    return rand_range(0, 99) >= duty_percent;
  endfunction

  // Sends one level, or orphan samples, without dropping pix_tvalid at the end so levels can follow back to back.
  task automatic send_stream(input int index, input int width, input int height, input int source, input bit orphan,
                             input bit start_now, output bit aborted);
    int total;
    int sample;
    int resets_at_start;
    bit pending;
    bit first_wait;
    bit outside;
    bit known;
    int waited;
    string stream_kind;
    stream_kind = orphan ? "orphan stream" : "level";
    total = width * height;
    sample = 0;
    waited = 0;
    known = 1'b0;
    pending = 1'b0;
    first_wait = start_now;
    aborted = 1'b0;
    resets_at_start = core_resets;
    pace_start = cycle;
    pace_row_samples = 8 * width;
    foreach (pause_at[k]) begin
      pause_at[k] = (pixel_mode == PIXEL_GAPS) ? rand_range(1, total - 1) : -1;
    end
    while (sample < total) begin
      if (first_wait) begin
        first_wait = 1'b0;
      end else begin
        @(negedge clk);
      end
      if (core_resets != resets_at_start) begin
        aborted = 1'b1;
        pix_tvalid = 1'b0;
        return;
      end
      if (!pending) begin
        if (pixel_gap(sample)) begin
          pix_tvalid = 1'b0;
          pix_tdata = 8'(prng());
          pix_tuser = 5'(prng());
          pix_tlast = prng() % 2 == 0;
        end else begin
          pix_tvalid = 1'b1;
          pix_tdata = case_pixels[(source + sample) % case_sample_count];
          pix_tuser = {4'(prng()), 1'b0};
          if (sample == 0 && !orphan) begin
            pix_tuser = {4'(index), 1'b1};
          end
          if (sample == inject_start) begin
            pix_tuser = {4'(index), 1'b1};
          end
          pix_tlast = (sample % width) == width - 1;
          if (sample == inject_early_tlast || sample == inject_missing_tlast) begin
            pix_tlast = !pix_tlast;
          end
          pending = 1'b1;
        end
      end
      @(posedge clk);
      outside = sample == 0 || orphan;
      if (outside && !pending && pix_tready === 1'b1 && rst_n) begin
        fail($sformatf("pix_tready is high with no level in progress and no sample offered (%s %0dx%0d, sample %0d)",
                       stream_kind, width, height, sample));
      end
      if (pix_tvalid && pix_tready === 1'b1 && rst_n) begin
        if (outside) begin
          check_start_wait(waited, known, sample, orphan);
          start_taken_time = $realtime;
          if (!orphan) begin
            level_accepted($realtime);
          end
        end
        start_known = 1'b0;
        waited = 0;
        sample++;
        samples_sent++;
        pending = 1'b0;
        last_pixel_cycle = cycle;
      end else if (pending && rst_n) begin
        if (waited == 0) begin
          known = start_known;
        end
        waited++;
      end
      if (pending && cycle - last_pixel_cycle > 1000000) begin
        fail($sformatf("pix_tready stayed low for a million cycles at sample %0d of a %0dx%0d level", sample, width,
                       height));
        $finish;
      end
    end
  endtask

  // Edges at which the sample was offered with pix_tready low before the edge that took it.
  function automatic void check_start_wait(input int waited, input bit known, input int sample, input bit orphan);
    string what;
    what = orphan ? $sformatf("orphan sample %0d", sample) : "the start-of-level sample";
    if (known) begin
      starts_exact++;
      if (waited != START_WAIT) begin
        fail($sformatf("%s, offered to an idle and enabled core, was taken after %0d cycles, not %0d", what, waited,
                       START_WAIT));
      end
    end else begin
      starts_bounded++;
      if (waited < START_WAIT) begin
        fail($sformatf("%s was taken after %0d cycles, at least %0d are due", what, waited, START_WAIT));
      end
    end
  endfunction

  task automatic pixel_idle();
    @(negedge clk);
    pix_tvalid = 1'b0;
    pix_tdata = 8'(prng());
    pix_tuser = 5'(prng());
    pix_tlast = 1'b0;
  endtask

  // A raw stream (orphan samples or an out-of-range level) goes first when one is requested.
  bit raw_request = 1'b0;
  int raw_index = 0;
  int raw_width = 0;
  int raw_height = 0;
  bit raw_orphan = 1'b0;

  always begin
    bit aborted;
    wait (pixel_request);
    pixel_request = 1'b0;
    pixels_aborted = 1'b0;
    if (raw_request) begin
      raw_request = 1'b0;
      send_stream(raw_index, raw_width, raw_height, 0, raw_orphan, 1'b0, aborted);
      pixels_aborted = aborted;
    end
    for (int level = pixel_first_level; level <= pixel_last_level && !pixels_aborted; level++) begin
      send_stream(level_index[level], level_width[level], level_height[level], level_sample_first[level], 1'b0,
                  pixel_start_now && level == pixel_first_level, aborted);
      if (aborted) begin
        pixels_aborted = 1'b1;
        break;
      end
    end
    if (!pixels_aborted) begin
      pixel_idle();
    end
    pixels_busy = 1'b0;
  end

  task automatic start_raw(input int index, input int width, input int height, input bit orphan);
    raw_index = index;
    raw_width = width;
    raw_height = height;
    raw_orphan = orphan;
    raw_request = 1'b1;
  endtask

  task automatic start_pixels(input int first, input int last, input bit start_now);
    pixel_first_level = first;
    pixel_last_level = last;
    pixel_start_now = start_now;
    pixels_busy = 1'b1;
    pixel_request = 1'b1;
  endtask

  task automatic wait_pixels(input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while (pixels_busy) begin
      @(posedge clk);
      waited++;
      if (waited == limit_cycles) begin
        fail($sformatf("%s: the level's samples were not all taken in %0d cycles (%0d sent, pix_tready %b)", what,
                       limit_cycles, samples_sent, pix_tready));
        $finish;
      end
    end
  endtask

  // ===========================================================================================================
  // RECORD SINK
  // ===========================================================================================================

  always @(negedge clk) begin
    case (ready_mode)
      READY_ALWAYS: begin
        det_tready = 1'b1;
      end
      READY_RANDOM: begin
        if (ready_count > 0) begin
          ready_count--;
          det_tready = 1'b0;
        end else if (rand_range(0, 2999) == 0) begin
          ready_count = rand_range(300, 3000);
          det_tready = 1'b0;
        end else begin
          det_tready = rand_range(0, 99) < 70;
        end
      end
      READY_STALLS: begin
        if (ready_count > 0) begin
          ready_count--;
          det_tready = 1'b0;
        end else if (det_tready && records_taken >= ready_target) begin
          ready_count = rand_range(3000, 12000);
          det_tready = 1'b0;
        end else if (!det_tready) begin
          ready_target = records_taken + rand_range(1, 20);
          det_tready = 1'b1;
        end
      end
      READY_NEVER: begin
        det_tready = 1'b0;
      end
      READY_OSCILLATE: begin
        if (ready_phase_left > 0) begin
          ready_phase_left--;
        end else begin
          ready_phase_fast = !ready_phase_fast;
          ready_phase_left = rand_range(1000, 5000);
        end
        if (ready_count > 0) begin
          ready_count--;
          det_tready = 1'b0;
        end else if (det_tready && records_taken >= ready_target) begin
          ready_count = ready_phase_fast ? rand_range(10, 120) : rand_range(150, 900);
          det_tready = 1'b0;
        end else if (!det_tready) begin
          ready_target = records_taken + rand_range(1, 4);
          det_tready = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // ===========================================================================================================
  // LEVELS
  // ===========================================================================================================

  // A level that may or may not have had a marker and is past its records counts as one without.
  function automatic void close_open_sends();
    for (int send = marker_send; send < send_count; send++) begin
      if (send_rule[send] == MARKER_EITHER && send_end[send] <= expect_next) begin
        either_without_marker++;
      end
    end
  endfunction

  function automatic string rule_name(input int rule);
    case (rule)
      MARKER_NONE: return "without a marker";
      MARKER_ONE: return "with a marker";
      MARKER_EITHER: return "with or without a marker";
      default: return "not accepted";
    endcase
  endfunction

  task automatic expect_levels(input int first, input int last);
    close_open_sends();
    expect_next = level_record_first[first];
    expect_end = level_record_first[last] + level_record_count[last];
    send_count = 0;
    for (int level = first; level <= last; level++) begin
      send_level[send_count] = level;
      send_first[send_count] = level_record_first[level];
      send_end[send_count] = level_record_first[level] + level_record_count[level];
      send_marker[send_count] = case_marker[level];
      send_rule[send_count] = MARKER_PENDING;
      send_count++;
    end
    sends_accepted = 0;
    marker_send = 0;
  endtask

  // No record and no marker may follow.
  task automatic expect_nothing();
    close_open_sends();
    expect_end = expect_next;
    send_count = 0;
    sends_accepted = 0;
    marker_send = 0;
  endtask

  // A level dropped for its geometry goes ahead of the expected levels: no record, and a marker with bit 62 set.
  task automatic expect_dropped_first(input int index);
    for (int send = send_count; send > 0; send--) begin
      send_level[send] = send_level[send - 1];
      send_first[send] = send_first[send - 1];
      send_end[send] = send_end[send - 1];
      send_marker[send] = send_marker[send - 1];
      send_rule[send] = send_rule[send - 1];
    end
    send_level[0] = -1;
    send_first[0] = expect_next;
    send_end[0] = expect_next;
    send_marker[0] = {1'b1, 1'b1, 2'b00, 4'(index), 24'd0, 32'd0};
    send_rule[0] = MARKER_PENDING;
    send_count++;
  endtask

  function automatic int level_budget(input int first, input int last);
    int budget;
    budget = 200000;
    for (int level = first; level <= last; level++) begin
      budget += level_width[level] * level_height[level] * ((pixel_mode != PIXEL_ALWAYS) ? 5 : 2);
      budget += level_strips(level) * 1100 * ((ready_mode == READY_STALLS) ? 6 : 2);
      if (ready_mode == READY_STALLS) begin
        budget += level_record_count[level] * 1200;
      end
    end
    return budget;
  endfunction

  task automatic wait_records(input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while (!stream_done()) begin
      @(posedge clk);
      waited++;
      if (waited == limit_cycles) begin
        fail($sformatf("%s: %s missing after %0d cycles (det_tvalid %b)", what, stream_missing(), limit_cycles,
                       det_tvalid));
        $finish;
      end
    end
  endtask

  // Sends levels first to last back to back and checks every record and the count.
  task automatic run_levels(input int first, input int last, input string what);
    int budget;
    budget = level_budget(first, last);
    expect_levels(first, last);
    start_pixels(first, last, 1'b0);
    wait_pixels(budget, what);
    wait_records(budget, what);
    ring_cycles(4);
    wait_idle({what, ": idle after the level"});
    clk_cycles(400);
    if (!stream_done()) begin
      fail($sformatf("%s: %s missing", what, stream_missing()));
    end
  endtask

  // Levels that share the threshold and have no clash of geometry entries run back to back.
  function automatic int group_end(input int first);
    int last;
    last = first;
    while (last + 1 < case_level_count && level_threshold[last + 1] == level_threshold[first]) begin
      for (int level = first; level <= last; level++) begin
        if (level_index[level] == level_index[last + 1] &&
            (level_width[level] != level_width[last + 1] || level_height[level] != level_height[last + 1])) begin
          return last;
        end
      end
      last++;
    end
    return last;
  endfunction

  // Programs threshold and geometry for levels first to last, loads the table if it differs, and enables.
  task automatic program_levels(input int first, input int last);
    disable_detector("programming");
    host_threshold = level_threshold[first];
    for (int level = 0; level < 16; level++) begin
      host_width[level] = MIN_WIDTH;
      host_height[level] = MIN_HEIGHT;
    end
    for (int level = first; level <= last; level++) begin
      host_width[level_index[level]] = level_width[level];
      host_height[level_index[level]] = level_height[level];
    end
    write_threshold(host_threshold);
    write_geometry_all();
    check_configuration("programming");
    if (!table_matches_case()) begin
      load_table_plain();
    end
    enable_detector("programming");
  endtask

  task automatic run_case(input string what);
    int first;
    int last;
    first = 0;
    while (first < case_level_count) begin
      last = group_end(first);
      if (first > 0) begin
        program_levels(first, last);
      end
      run_levels(first, last, $sformatf("%s, levels %0d to %0d", what, first, last));
      first = last + 1;
    end
  endtask

  // STRIP CADENCE
  // With det_tready high the records of a strip leave as its lanes are scanned, so the first record of each strip
  // less its lane gives the strip's start. A strip takes CYCLES_PER_STRIP cycles, and a wait for the next strip comes
  // after a whole drain position, so consecutive starts are either exactly one strip apart or at least one strip and
  // one position apart.
  function automatic int check_strip_cadence(input int level, input string what);
    int strips_per_row;
    int record;
    int column;
    int strip;
    int last_strip;
    int start;
    int last_start;
    int interval;
    int waits;
    strips_per_row = (level_width[level] / 8 - 1 + LANES - 1) / LANES;
    last_strip = -1;
    last_start = 0;
    waits = 0;
    for (record = level_record_first[level]; record < level_record_first[level] + level_record_count[level];
         record++) begin
      column = int'(case_expected[record][43:32]);
      strip = (int'(case_expected[record][55:44]) + 10) * strips_per_row + (column + 4) / LANES;
      if (strip != last_strip) begin
        start = record_cycle[record] - (column + 4) % LANES;
        if (last_strip >= 0 && strip == last_strip + 1) begin
          interval = start - last_start;
          if (interval != CYCLES_PER_STRIP && interval < CYCLES_PER_STRIP + WORDS_PER_POSITION) begin
            fail($sformatf("%s: strip %0d started %0d cycles after the strip before, neither %0d nor a drain of %0d %s",
                           what, strip, interval, CYCLES_PER_STRIP, WORDS_PER_POSITION, "cycles and a wait"));
          end
          if (interval != CYCLES_PER_STRIP) begin
            waits++;
          end
        end
        last_strip = strip;
        last_start = start;
      end
    end
    return waits;
  endfunction

  // ===========================================================================================================
  // QUEUE READS
  // ===========================================================================================================

  // Bounds on the fill level in a window of ring edges, from what the ports show: pops are seen, pushes are not.
  int queue_total = 0;
  int queue_all_pushed_edge = -1;
  int queue_last_value = -1;
  int queue_last_start = 0;
  int queue_reads = 0;
  int queue_values_seen [17];

  function automatic void queue_bounds(input int start_edge, input int end_edge, output int low, output int high);
    int taken_start;
    int taken_end;
    taken_start = snap_taken[start_edge % 64];
    taken_end = snap_taken[end_edge % 64];
    low = 0;
    high = queue_total - taken_start;
    if (high > QUEUE_DEPTH) begin
      high = QUEUE_DEPTH;
    end
    if (snap_low[(end_edge - 1) % 64] == snap_low[start_edge % 64]) begin
      low = 1;
    end
    if (queue_all_pushed_edge >= 0 && start_edge >= queue_all_pushed_edge && queue_total - taken_end > low) begin
      low = queue_total - taken_end;
    end
  endfunction

  task automatic check_queue_read(input string what);
    logic [7:0] data [$];
    int value_edge;
    int flag_edge;
    int low;
    int high;
    int flag_low;
    int flag_high;
    int value;
    int pops;
    ring_read(REG_QUEUE, 2, data);
    if (data.size() != 2) begin
      return;
    end
    value_edge = frame_edge[4];
    flag_edge = frame_edge[5];
    value = int'(data[0][4:0]);
    queue_reads++;
    if (data[0][7:5] != 0 || data[1][7:4] != 0) begin
      fail($sformatf("%s: QUEUE reads %02h%02h, bits 15:12 and 7:5 must read 0", what, data[1], data[0]));
    end
    queue_bounds(value_edge - 4, value_edge, low, high);
    if (queue_last_value >= 0 && value_edge - queue_last_start < 60) begin
      pops = snap_taken[value_edge % 64] - snap_taken[queue_last_start % 64];
      if (queue_last_value - pops > low) begin
        low = queue_last_value - pops;
      end
    end
    if (value < low || value > high) begin
      fail($sformatf("%s: QUEUE fill level reads %0d, the queue held %0d to %0d in the last ring cycles%s", what,
                     value, low, high, (queue_all_pushed_edge >= 0 && value_edge - 4 >= queue_all_pushed_edge) ?
                     " (STATUS had reported idle, so every record was in the queue or taken)" : ""));
    end
    if (value <= QUEUE_DEPTH) begin
      queue_values_seen[value]++;
    end
    queue_last_value = value;
    queue_last_start = value_edge - 4;

    // FLAGS
    queue_bounds(flag_edge - 5, flag_edge, flag_low, flag_high);
    if (data[1][0] ? flag_low != 0 : flag_high < 1) begin
      fail($sformatf("%s: QUEUE empty flag %b while the level was %0d to %0d", what, data[1][0], flag_low, flag_high));
    end
    if (data[1][1] ? flag_low > QUEUE_ALMOST_EMPTY : flag_high <= QUEUE_ALMOST_EMPTY) begin
      fail($sformatf("%s: QUEUE almost empty flag %b while the level was %0d to %0d", what, data[1][1], flag_low,
                     flag_high));
    end
    if (data[1][2] ? flag_high <= QUEUE_DEPTH - LANES : flag_low > QUEUE_DEPTH - LANES) begin
      fail($sformatf("%s: QUEUE almost full flag %b while the level was %0d to %0d", what, data[1][2], flag_low,
                     flag_high));
    end
    if (data[1][3] ? flag_high != QUEUE_DEPTH : flag_low == QUEUE_DEPTH) begin
      fail($sformatf("%s: QUEUE full flag %b while the level was %0d to %0d", what, data[1][3], flag_low, flag_high));
    end
  endtask

  // Reads QUEUE over the ring until every expected record is taken, then once more on the empty queue.
  task automatic poll_queue_until_done(input int limit_cycles, input string what);
    logic [7:0] status;
    int start_cycle;
    int idle_edge;
    queue_total = records_taken + expect_end - expect_next + markers_left();
    queue_all_pushed_edge = -1;
    queue_reads = 0;
    foreach (queue_values_seen[i]) begin
      queue_values_seen[i] = 0;
    end
    queue_last_value = -1;
    start_cycle = cycle;
    while (!stream_done()) begin
      check_queue_read(what);
      if (queue_all_pushed_edge < 0 && !pixels_busy && cycle > last_pixel_cycle + 100 && queue_reads % 4 == 0) begin
        read_status(status);
        idle_edge = frame_edge[4];
        if (status[IDLE]) begin
          queue_all_pushed_edge = idle_edge;
        end
      end
      if (cycle - start_cycle > limit_cycles) begin
        fail($sformatf("%s: %s missing after %0d cycles", what, stream_missing(), limit_cycles));
        $finish;
      end
    end
    ring_cycles(4);
    check_queue_read({what, ", queue drained"});
    if (queue_last_value != 0) begin
      fail($sformatf("%s: QUEUE reads %0d after every record was taken", what, queue_last_value));
    end
  endtask

  // ===========================================================================================================
  // BRING-UP
  // ===========================================================================================================

  task automatic bring_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(200ns);
    checks_on = 1'b1;
    #((RESET_NS - 200.0 + rand_real(0.0, 80.0)) * 1ns);
    ring_rst_n = 1'b1;
    #(rand_real(0.0, 30.0) * 1ns);
    rst_n = 1'b1;
    ring_cycles(RING_SETTLE);
    expect_value(REG_ID, 4, EXPECTED_ID, "ID after reset");
    wait_idle("bring-up");
  endtask

  // ===========================================================================================================
  // RUNS
  // ===========================================================================================================

  // WORKLOAD
  task automatic run_workload();
    int groups;
    int first_cycle;
    int last_cycle;
    int key;
    int last_key;
    int intervals;
    int interval_sum;
    int figure;
    cycle_limit = 1500000;
    marker_wanted = 1'b1;
    load_case("workload");
    for (int level = 0; level < case_level_count; level++) begin
      if (level_record_count[level] != level_windows(level)) begin
        fail($sformatf("case workload: level %0d reports %0d of %0d windows, the figure needs every window", level,
                       level_record_count[level], level_windows(level)));
      end
    end
    bring_up();
    program_levels(0, group_end(0));
    pixel_mode = PIXEL_ALWAYS;
    ready_mode = READY_ALWAYS;
    run_case("workload");

    // STRIP INTERVALS
    // Strip (r, c0) finishes windows of row r - 10 and columns c0 - 4 to c0 + LANES - 5, so a record's strip
    // index is (column + 4) / LANES, and a group starts at its first record.
    intervals = 0;
    interval_sum = 0;
    for (int level = 0; level < case_level_count; level++) begin
      groups = 0;
      last_key = -1;
      first_cycle = 0;
      last_cycle = 0;
      for (int record = level_record_first[level]; record < level_record_first[level] + level_record_count[level];
           record++) begin
        key = int'(case_expected[record][55:44]) * 1024 + (int'(case_expected[record][43:32]) + 4) / LANES;
        if (key != last_key) begin
          if (groups == 0) begin
            first_cycle = record_cycle[record];
          end
          last_cycle = record_cycle[record];
          groups++;
          last_key = key;
        end
      end
      if (groups < 2) begin
        fail($sformatf("workload level %0d has %0d strip groups, too few to measure", level, groups));
      end else begin
        intervals += groups - 1;
        interval_sum += last_cycle - first_cycle;
      end
    end
    if (check_strip_cadence(0, "workload") != 0) begin
      fail("the scorer waited at a strip boundary with the source always valid");
    end
    if (intervals > 0) begin
      figure = (interval_sum + intervals - 1) / intervals;
      $display("FIGURE cycles_per_strip %0d", figure);
      note($sformatf("%0d strip intervals over %0d cycles", intervals, interval_sum));
      if (figure > CYCLES_PER_STRIP) begin
        fail($sformatf("cycles_per_strip is %0d, the limit is %0d", figure, CYCLES_PER_STRIP));
      end
    end
  endtask

  // ONE CASE AS IT IS
  task automatic run_plain(input string name, input int ready, input int limit);
    int records;
    cycle_limit = limit;
    marker_wanted = 1'b1;
    load_case(name);
    bring_up();
    program_levels(0, group_end(0));
    pixel_mode = PIXEL_ALWAYS;
    ready_mode = ready;
    run_case(name);
    records = records_taken;
    clk_cycles(20000);
    if (records_taken != records) begin
      fail("records arrived after the last level was complete");
    end
  endtask

  // Waits until QUEUE reads full, which the ports cannot show.
  task automatic wait_queue_full(input int limit_cycles, input string what);
    logic [7:0] data [$];
    int start_cycle;
    start_cycle = cycle;
    forever begin
      ring_read(REG_QUEUE, 2, data);
      if (data.size() == 2 && data[0][4:0] == 5'(QUEUE_DEPTH) && data[1][3]) begin
        return;
      end
      if (cycle - start_cycle > limit_cycles) begin
        fail($sformatf("%s: the queue never read full in %0d cycles", what, limit_cycles));
        $finish;
      end
    end
  endtask

  // SMALL
  // With det_tready high, the record and the marker of a level each meet an empty queue and go straight to the
  // output register. With det_tready low until the level is idle, the record waits in the output register and the
  // marker goes into the store, whose write slot moves on by one a level, so fifteen such levels put a marker into
  // every store entry.
  task automatic run_small();
    logic [7:0] data [$];
    run_plain("small", READY_ALWAYS, 2500000);

    // A MARKER IN EVERY QUEUE ENTRY
    for (int pass = 0; pass < QUEUE_DEPTH - 1; pass++) begin
      ready_mode = READY_NEVER;
      expect_levels(0, 0);
      start_pixels(0, 0, 1'b0);
      wait_pixels(level_budget(0, 0), "small level held in the queue");
      wait_idle("small level held in the queue");
      ring_read(REG_QUEUE, 2, data);
      if (data.size() == 2 && data[0][4:0] != 5'(level_record_count[0] + 1)) begin
        fail($sformatf("QUEUE reads %0d on an idle core with the records and the marker of a level held, not %0d",
                       data[0][4:0], level_record_count[0] + 1));
      end
      ready_mode = READY_ALWAYS;
      wait_records(level_budget(0, 0), "small level held in the queue");
    end

    // NO RECORD, A GEOMETRY DROP AND A FEW RECORDS, BACK TO BACK
    load_case("marker");
    if (level_record_count[2] != 0 || level_width[3] >= MIN_WIDTH || level_record_count[4] == 0 ||
        group_end(2) != 4) begin
      fail("case marker: levels 2 to 4 must be one group, without records, dropped and with records");
    end
    program_levels(2, 4);
    run_levels(2, 4, "a level without records, a dropped level and a level with records");
    check_sticky(8'h1 << GEOMETRY_ERROR, "the dropped level of case marker");
  endtask

  // ODD
  // The case runs once with the marker off, which must give the released records exactly, and once with
  // level_marker changed inside every level but the last, so the levels alternate with and without a marker.
  task automatic run_odd();
    int last;
    int base;
    cycle_limit = 3000000;
    load_case("odd");
    bring_up();
    last = group_end(0);
    if (last != case_level_count - 1) begin
      fail("case odd must be one group of levels");
    end
    pixel_mode = PIXEL_ALWAYS;
    ready_mode = READY_RANDOM;

    // MARKER OFF
    marker_wanted = 1'b0;
    program_levels(0, last);
    run_levels(0, last, "odd with the marker off");

    // MARKER CHANGED INSIDE THE LEVELS
    marker_wanted = 1'b1;
    set_enable(1'b1);
    expect_levels(0, last);
    base = samples_sent;
    start_pixels(0, last, 1'b0);
    for (int level = 0; level < last; level++) begin
      while (samples_sent < base + level_sample_first[level] + level_width[level] * level_height[level] / 2) begin
        @(posedge clk);
      end
      marker_wanted = !marker_wanted;
      set_enable(1'b1);
    end
    wait_pixels(level_budget(0, last), "odd with level_marker changed inside the levels");
    wait_records(level_budget(0, last), "odd with level_marker changed inside the levels");
    wait_idle("odd with level_marker changed inside the levels");
    for (int send = 0; send <= last; send++) begin
      if (send_rule[send] != ((send % 2 == 0) ? MARKER_ONE : MARKER_NONE)) begin
        fail($sformatf("level %0d of odd was not taken with level_marker settled at %0d", send, send % 2 == 0));
      end
    end
  endtask

  // GAPS
  task automatic run_gaps();
    int full_reads;
    int waits;
    cycle_limit = 2500000;
    marker_wanted = 1'b1;
    load_case(case_exists("sweep") ? "sweep" : "basic");
    bring_up();
    program_levels(0, group_end(0));
    pixel_mode = PIXEL_GAPS;
    ready_mode = READY_RANDOM;
    run_case("valid and ready gaps");

    // QUEUE FULL WITH A STALLING SOURCE
    load_case("queue");
    program_levels(0, group_end(0));
    pixel_mode = PIXEL_GAPS;
    ready_mode = READY_STALLS;
    for (int level = 0; level < case_level_count; level++) begin
      if (level_record_count[level] != level_windows(level)) begin
        fail($sformatf("case queue: level %0d reports %0d of %0d windows, the run needs every window", level,
                       level_record_count[level], level_windows(level)));
      end
    end
    expect_levels(0, group_end(0));
    start_pixels(0, group_end(0), 1'b0);
    poll_queue_until_done(level_budget(0, group_end(0)), "queue filled by long det_tready stalls");
    wait_pixels(1000, "queue");
    note($sformatf("%0d QUEUE reads, fill levels seen: %p", queue_reads, queue_values_seen));
    full_reads = 0;
    for (int level = QUEUE_DEPTH - LANES + 1; level <= QUEUE_DEPTH; level++) begin
      full_reads += queue_values_seen[level];
    end
    if (full_reads == 0) begin
      fail("the queue never read almost full, so the scorer never had to wait for room");
    end
    ready_mode = READY_ALWAYS;
    wait_idle("queue case");
    if (group_end(0) + 1 < case_level_count) begin
      fail("case queue must be one group of levels");
    end

    // SOURCE JUST SLOWER THAN THE SCORER
    // A block row of samples arrives every strip row plus PACE_MARGIN cycles, so the scorer waits a little at the
    // start of every block row and each of those waits follows a drain position.
    load_case("workload");
    program_levels(0, 0);
    pixel_mode = PIXEL_PACED;
    ready_mode = READY_ALWAYS;
    pace_cycles = (level_width[0] / 8 - 1 + LANES - 1) / LANES * CYCLES_PER_STRIP + PACE_MARGIN;
    run_levels(0, 0, "source paced just below the scorer");
    waits = check_strip_cadence(0, "source paced just below the scorer");
    note($sformatf("paced source: %0d waits at strip boundaries", waits));
    if (waits == 0) begin
      fail("the paced source never made the scorer wait at a strip boundary");
    end
    marker_queue_full();
  endtask

  // MARKER DUE WITH THE QUEUE FULL
  // With det_tready low, the 16 records of level 0 of case marker fill the queue, so its marker waits, and level 1
  // is offered at once behind it. A single pop lets the marker in at that edge, the core is idle from then on, and
  // level 1 must be taken START_WAIT edges after the next one.
  task automatic marker_queue_full();
    logic [7:0] data [$];
    logic [7:0] status;
    int base;
    int held;
    int waited;
    realtime pop_time;
    real delay_ns;
    load_case("marker");
    if (level_record_count[0] != QUEUE_DEPTH || group_end(0) < 1) begin
      fail("case marker: level 0 must have 16 records and share its group with level 1");
    end
    program_levels(0, 1);
    pixel_mode = PIXEL_ALWAYS;
    ready_mode = READY_MANUAL;
    @(negedge clk);
    det_tready = 1'b0;
    expect_levels(0, 1);
    base = samples_sent;
    start_pixels(0, 1, 1'b0);
    wait_queue_full(level_budget(0, 0), "marker due with the queue full");
    clk_cycles(3 * CYCLES_PER_STRIP);

    // The marker must wait, and the next level with it.
    held = samples_sent;
    read_status(status);
    if (status[IDLE]) begin
      fail("STATUS reads idle while the marker waits for a free queue entry");
    end
    ring_read(REG_QUEUE, 2, data);
    if (data.size() == 2 && (data[0][4:0] != 5'(QUEUE_DEPTH) || !data[1][3])) begin
      fail($sformatf("QUEUE reads %02h%02h while the marker waits, not full", data[1], data[0]));
    end
    clk_cycles(rand_range(100, 1000));
    if (held != base + level_width[0] * level_height[0] || samples_sent != held) begin
      fail($sformatf("%0d samples were taken while the marker waited, level 0 has %0d", samples_sent - base,
                     level_width[0] * level_height[0]));
    end

    // ONE POP
    @(negedge clk);
    det_tready = 1'b1;
    @(posedge clk);
    pop_time = $realtime;
    @(negedge clk);
    det_tready = 1'b0;
    waited = 0;
    while (samples_sent == held && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    delay_ns = (start_taken_time - pop_time) / 1ns;
    if (samples_sent == held || delay_ns < (START_WAIT + 1) * clk_period_ns - 0.01 ||
        delay_ns > (START_WAIT + 1) * clk_period_ns + 0.01) begin
      fail($sformatf("level 1 was taken %0.1f ns after the pop that let the marker in, not %0d cycles",
                     (samples_sent == held) ? -1.0 : delay_ns, START_WAIT + 1));
    end
    ready_mode = READY_ALWAYS;
    wait_pixels(level_budget(0, 1), "level after the waiting marker");
    wait_records(level_budget(0, 1), "level after the waiting marker");
    wait_idle("level after the waiting marker");
  endtask

  // STREAM ERRORS
  // Stream errors reach STATUS through the crossing, so the check waits a few microseconds for the wanted bits.
  task automatic check_sticky(input logic [7:0] wanted, input string what);
    wait_status(STICKY_MASK, wanted, 3, what);
  endtask

  task automatic clear_sticky(input string what);
    disable_detector(what);
    enable_detector(what);
  endtask

  task automatic send_bad_geometry(input int width, input int height, input int level, input string what);
    disable_detector(what);
    host_width[15] = width;
    host_height[15] = height;
    write_geometry_all();
    check_configuration(what);
    enable_detector(what);

    // The out-of-range level is followed at once by the good level, so the count must keep step.
    expect_levels(level, level);
    expect_dropped_first(15);
    start_raw(15, width, height, 1'b0);
    start_pixels(level, level, 1'b0);
    wait_pixels(level_budget(level, level), what);
    wait_records(level_budget(level, level), what);
    wait_idle(what);
    check_sticky(8'h1 << GEOMETRY_ERROR, what);
  endtask

  task automatic run_errors();
    int width;
    cycle_limit = 2500000;
    marker_wanted = 1'b1;
    load_case("basic");
    if (level_index[0] == 15) begin
      fail("case basic must not use geometry entry 15, the bench uses it for out-of-range levels");
    end
    bring_up();
    program_levels(0, 0);
    pixel_mode = PIXEL_ALWAYS;
    ready_mode = READY_RANDOM;
    width = level_width[0];

    // SAMPLES BEFORE ANY START OF LEVEL
    expect_levels(0, 0);
    expect_nothing();
    start_raw(level_index[0], 7, 1, 1'b1);
    start_pixels(0, -1, 1'b0);
    wait_pixels(10000, "orphan samples");
    check_sticky(8'h1 << ORPHAN_ERROR, "samples before any start of level");

    // A CORE RESET CLEARS THE STREAM ERRORS
    #(rand_real(0.0, 10.0) * 1ns);
    apply_reset(RESET_CORE, RESET_NS);
    wait_idle("core reset after the orphan samples");
    check_sticky(8'h00, "core reset after the orphan samples");

    // PIX_TLAST IN THE WRONG PLACE
    inject_early_tlast = 3 * width + width / 2;
    inject_missing_tlast = 6 * width - 1;
    run_levels(0, 0, "level with pix_tlast errors");
    inject_early_tlast = -1;
    inject_missing_tlast = -1;
    check_sticky(8'h1 << LINE_ERROR, "pix_tlast errors");
    clear_sticky("after the pix_tlast errors");

    // START OF LEVEL INSIDE A LEVEL
    inject_start = 10 * width + 7;
    run_levels(0, 0, "level with a start of level inside");
    inject_start = -1;
    check_sticky(8'h1 << START_ERROR, "start of level inside a level");
    clear_sticky("after the start error");

    // GEOMETRY OUTSIDE THE LIMITS
    send_bad_geometry(MIN_WIDTH - 8, MIN_HEIGHT + 24, 0, "level 40 wide");
    clear_sticky("after the narrow level");
    send_bad_geometry(MIN_WIDTH, MAX_HEIGHT + 1, 0, "level 721 tall");
    clear_sticky("after the tall level");

    // A CLEAN LEVEL
    run_levels(0, 0, "clean level after the errors");
    check_sticky(8'h00, "clean level after the errors");
  endtask

  // REFUSED WRITES
  task automatic expect_refused(input string what);
    logic [7:0] status;
    read_status(status);
    if (!status[WRITE_REFUSED]) begin
      fail($sformatf("%s: write_refused is not set (STATUS %02h)", what, status));
    end
  endtask

  task automatic expect_busy(input string what);
    logic [7:0] status;
    read_status(status);
    if (status[IDLE]) begin
      fail($sformatf("%s: the level ended before the check, the check did not run while busy", what));
    end
  endtask

  task automatic refused_commit(input int address, input string what);
    logic [7:0] data [$];
    int read_back;
    set_table_address(address);
    for (int b = 0; b < 8; b++) begin
      data.push_back(8'hA5 ^ 8'(b));
    end
    ring_write(REG_TABLE_DATA, data);
    read_table_address(read_back);
    if (read_back != address) begin
      fail($sformatf("%s: TABLE_ADDRESS moved from %0d to %0d on a refused commit", what, address, read_back));
    end
    expect_refused(what);
  endtask

  task automatic clear_by_ring_reset(input string what);
    logic [7:0] status;
    #(rand_real(0.0, 40.0) * 1ns);
    apply_reset(RESET_RING, RESET_NS);
    ring_cycles(RING_SETTLE);
    read_status(status);
    if (status[WRITE_REFUSED]) begin
      fail($sformatf("%s: write_refused still set after a ring reset", what));
    end
    expect_value(REG_CONTROL, 1, 32'h00, {what, ": enable after a ring reset"});
  endtask

  task automatic configuration_burst(input string what);
    logic [7:0] data [$];
    for (int i = 0; i < 8 + 64; i++) begin
      data.push_back(8'(prng()));
    end
    ring_write(REG_THRESHOLD, data);
    check_configuration(what);
    expect_refused(what);
  endtask

  // TABLE_ADDRESS and TABLE_DATA bytes 0 to 6 are never refused, so they leave write_refused clear while busy.
  task automatic accepted_while_busy(input string what);
    logic [7:0] data [$];
    logic [7:0] status;
    int address;
    address = rand_range(0, TABLE_ADDRESSES - 1);
    set_table_address(address);
    for (int b = 0; b < 7; b++) begin
      data.push_back(8'(prng()));
    end
    ring_write(REG_TABLE_DATA, data);
    read_status(status);
    if (status[WRITE_REFUSED]) begin
      fail($sformatf("%s: write_refused is set (STATUS %02h)", what, status));
    end
    expect_value(REG_TABLE_ADDRESS, 2, 32'(address), what);
    expect_value(REG_TABLE_DATA + 16'd4, 3, {8'd0, data[6], data[5], data[4]}, what);
    expect_busy(what);
  endtask

  task automatic run_refused();
    logic [7:0] status;
    int address;
    cycle_limit = 2000000;
    marker_wanted = 1'b1;
    load_case("basic");
    bring_up();
    program_levels(0, 0);
    pixel_mode = PIXEL_ALWAYS;
    ready_mode = READY_ALWAYS;

    // ENABLED AND IDLE
    write_threshold(host_threshold ^ 20'h5A5A5);
    check_configuration("THRESHOLD write while enabled");
    expect_refused("THRESHOLD write while enabled");
    set_enable(1'b1);
    expect_refused("enable written again while enabled");
    clear_sticky("after the THRESHOLD write");
    write_value(REG_GEOMETRY + 16'(4 * (level_index[0] ^ 1)), 4, 32'h0060_0040);
    check_configuration("GEOMETRY write while enabled");
    expect_refused("GEOMETRY write while enabled");
    clear_sticky("after the GEOMETRY write");
    refused_commit(5, "table commit while enabled");
    clear_sticky("after the table commit");
    configuration_burst("configuration burst while enabled and idle");
    clear_sticky("after the configuration burst");

    // BUSY
    expect_levels(0, 0);
    start_pixels(0, 0, 1'b0);
    clk_cycles(level_width[0] * 4);
    accepted_while_busy("TABLE_ADDRESS and TABLE_DATA writes while enabled and busy");
    write_threshold(host_threshold ^ 20'h0F0F0);
    write_value(REG_GEOMETRY + 16'(4 * level_index[0]), 4, 32'h0060_0040);
    check_configuration("configuration writes while enabled and busy");
    expect_refused("configuration writes while enabled and busy");
    expect_busy("configuration writes while enabled and busy");

    // Ring reset in mid-level, then the host programs again from the first edge that takes a byte.
    ring_reset_mid_cycle();
    start_at_release_edge(FIRST_TAKEN_EDGE);
    write_threshold(host_threshold ^ 20'h00FFF);
    write_value(REG_GEOMETRY + 16'(4 * level_index[0]), 4, {6'd0, 10'(level_height[0] + 8), 5'd0,
                                                            11'(level_width[0] + 8)});
    set_enable(1'b1);
    expect_value(REG_CONTROL, 1, 32'({marker_wanted, 1'b0}), "enable set while busy after a ring reset");
    check_configuration("programming while busy after a ring reset");
    expect_refused("programming while busy after a ring reset");
    expect_busy("programming while busy after a ring reset");

    clear_by_ring_reset("table commit while busy");
    refused_commit(5, "table commit while busy");
    clear_by_ring_reset("enable set while busy");
    write_value(REG_CONTROL, 1, 32'h02);
    expect_value(REG_CONTROL, 1, 32'h02, "level_marker written alone while busy");
    read_status(status);
    if (status[WRITE_REFUSED]) begin
      fail($sformatf("a CONTROL write of level_marker alone while busy set write_refused (STATUS %02h)", status));
    end
    set_enable(1'b1);
    expect_value(REG_CONTROL, 1, 32'({marker_wanted, 1'b0}), "enable set while busy");
    expect_refused("enable set while busy");
    clear_by_ring_reset("THRESHOLD write while busy with enable clear");
    write_threshold(host_threshold ^ 20'h11111);
    check_configuration("THRESHOLD write while busy with enable clear");
    expect_refused("THRESHOLD write while busy with enable clear");
    expect_busy("refused writes while busy");

    // The level keeps its own configuration.
    wait_pixels(level_budget(0, 0), "level during refused writes");
    wait_records(level_budget(0, 0), "level during refused writes");
    wait_idle("level during refused writes");
    read_table_address(address);
    if (address != 5) begin
      fail($sformatf("TABLE_ADDRESS reads %0d after refused commits at 5", address));
    end

    // RELOAD AND SCORE
    // The refused words aimed at word 5, which is not reloaded, so a word written in spite of the refusal would show.
    write_threshold(host_threshold);
    write_geometry_all();
    check_configuration("programming after the level");
    load_table_range(TB0_LOAD_WORDS - 40, TB0_LOAD_WORDS + 40, 16);
    enable_detector("reload after refused writes");
    run_levels(0, 0, "level after refused writes and reload");
  endtask

  // CORE RESET
  // Table load with core resets: after a frame, at random times relative to the crossing of its last word and with
  // both parities of the word count, then one reset inside a frame that outlasts it, so the rest is refused.
  task automatic load_table_core_resets();
    int word;
    int count;
    int address;
    int parity_seen [2];
    int resets;
    logic [7:0] status;
    parity_seen[0] = 0;
    parity_seen[1] = 0;
    word = 0;
    resets = 0;
    while (word < LOAD_WORDS) begin
      count = rand_range(1, 6);
      if (resets < 12 && ((words_since_ring_reset + count) % 2) != (resets % 2)) begin
        count++;
      end
      if (resets == 12) begin
        count = 12;
      end
      if (resets > 12) begin
        count = 400;
      end
      if (count > run_left(word)) begin
        count = run_left(word);
      end
      set_table_address(load_address(word));
      if (resets < 12) begin
        table_frame(load_address(word), count, count - 1, RESET_CORE, rand_real(0.0, 40.0 * clk_period_ns),
                    RESET_NS);
        words_since_ring_reset += count;
        parity_seen[words_since_ring_reset % 2]++;
        resets++;
        wait_idle("core reset after a table word");
        read_table_address(address);
        if (address != load_address(word) + count) begin
          fail($sformatf("TABLE_ADDRESS reads %0d after a core reset behind word %0d, expected %0d", address,
                         load_address(word + count - 1), load_address(word) + count));
        end
        word += count;
      end else if (resets == 12 && count == 12) begin
        table_frame(load_address(word), 12, 3, RESET_CORE, rand_real(0.0, 40.0), 4000.0);
        resets++;
        wait_idle("core reset inside a table frame");
        read_status(status);
        read_table_address(address);
        if (address != load_address(word) + 4) begin
          fail($sformatf("TABLE_ADDRESS reads %0d after a core reset at word %0d of a frame, expected %0d", address,
                         load_address(word + 3), load_address(word) + 4));
        end
        if (!status[WRITE_REFUSED]) begin
          fail("write_refused not set after table words committed during a core reset");
        end
        words_since_ring_reset += 4;
        word = (address >= TB1_BASE) ? address - TB1_BASE + TB0_LOAD_WORDS : address;
        if (word < 0 || word > LOAD_WORDS) begin
          word = 0;
        end
      end else begin
        table_frame(load_address(word), count, -1, 0, 0.0, 0.0);
        words_since_ring_reset += count;
        read_table_address(address);
        if (address != load_address(word) + count) begin
          fail($sformatf("TABLE_ADDRESS reads %0d after %0d words from %0d", address, count, load_address(word)));
        end
        word += count;
      end
    end
    note($sformatf("core resets behind a table word: %0d at an even word count, %0d at an odd one", parity_seen[0],
                   parity_seen[1]));
    if (parity_seen[0] == 0 || parity_seen[1] == 0) begin
      fail("core resets did not cover both parities of the word count");
    end
    note_table_loaded();
  endtask

  task automatic run_core_reset();
    int level;
    int budget;
    int strip_start;
    int strip_index;
    int last_start;
    int last_index;
    cycle_limit = 2500000;
    marker_wanted = 1'b1;
    load_case(case_exists("workload") ? "workload" : "basic");
    level = 0;
    bring_up();
    disable_detector("core reset run");
    host_threshold = level_threshold[0];
    for (int entry = 0; entry < 16; entry++) begin
      host_width[entry] = MIN_WIDTH;
      host_height[entry] = MIN_HEIGHT;
    end
    host_width[level_index[0]] = level_width[0];
    host_height[level_index[0]] = level_height[0];
    write_threshold(host_threshold);
    write_geometry_all();
    load_table_core_resets();
    check_configuration("after the table load with core resets");
    enable_detector("after the table load with core resets");

    // MID-TRAFFIC
    pixel_mode = PIXEL_ALWAYS;
    ready_mode = READY_RANDOM;
    budget = level_budget(level, level);
    expect_levels(level, level);
    start_pixels(level, level, 1'b0);
    while (records_taken < 3 || expect_next == level_record_first[level]) begin
      @(posedge clk);
      if (!pixels_busy) begin
        fail("the level's samples were all sent before its first records, no mid-traffic reset possible");
        break;
      end
    end
    clk_cycles(rand_range(0, 300));
    #(rand_real(0.0, clk_period_ns) * 1ns);
    note($sformatf("core reset after %0d records, %0d samples", expect_next - level_record_first[level], samples_sent));
    if (!pixels_busy) begin
      fail("pixels no longer flowing at the core reset");
    end
    fork
      apply_reset(RESET_CORE, RESET_NS);
      begin
        repeat (3) @(posedge clk);
        expect_levels(level, level);
      end
    join
    wait_pixels(100, "source stop at the core reset");

    // The level is sent again from the first cycle after the reset.
    start_pixels(level, level, 1'b1);
    wait_pixels(budget, "level after the core reset");
    wait_records(budget, "level after the core reset");
    wait_idle("level after the core reset");

    // IN A STRIP'S FINAL UPDATE
    // With det_tready high and the source ahead, strips start one strip time apart, so the next strip's records are
    // due at a known cycle. The reset falls just before them, while their final update runs, and the discarded level
    // must send no record afterwards.
    ready_mode = READY_ALWAYS;
    expect_levels(level, level);
    start_pixels(level, level, 1'b0);
    strip_start = -1;
    strip_index = -1;
    forever begin
      last_start = strip_start;
      last_index = strip_index;
      wait_strip_start(level, budget, strip_start, strip_index);
      if (last_index >= 0 && strip_index == last_index + 1 && strip_start - last_start == CYCLES_PER_STRIP) begin
        break;
      end
    end
    while (cycle < strip_start + CYCLES_PER_STRIP - FINAL_UPDATE_LEAD) begin
      @(posedge clk);
    end
    @(negedge clk);
    note($sformatf("core reset %0d cycles before the records of strip %0d are due", FINAL_UPDATE_LEAD,
                   strip_index + 1));
    fork
      apply_reset(RESET_CORE, RESET_NS);
      begin
        repeat (3) @(posedge clk);
        expect_next = level_record_first[level];
        expect_nothing();
      end
    join
    wait_pixels(100, "source stop at the core reset in a final update");
    repeat (2000) begin
      @(posedge clk);
      if (det_tvalid !== 1'b0) begin
        fail("det_tvalid is high after a core reset, before any level was sent again");
        break;
      end
    end
    wait_idle("core reset in a final update");
    marker_core_reset();
  endtask

  // CORE RESET WHILE THE MARKER WAITS
  // Level 0 of case marker fills the queue with det_tready low, so its marker waits. The core reset must discard
  // the records and the marker, and the level sent again must end in exactly one marker.
  task automatic marker_core_reset();
    logic [7:0] status;
    load_case("marker");
    program_levels(0, 0);
    pixel_mode = PIXEL_ALWAYS;
    ready_mode = READY_NEVER;
    expect_levels(0, 0);
    start_pixels(0, 0, 1'b0);
    wait_pixels(level_budget(0, 0), "level whose marker waits");
    wait_queue_full(level_budget(0, 0), "level whose marker waits");
    clk_cycles(3 * CYCLES_PER_STRIP);
    read_status(status);
    if (status[IDLE]) begin
      fail("STATUS reads idle while the marker waits for a free queue entry");
    end
    #(rand_real(0.0, clk_period_ns) * 1ns);
    fork
      apply_reset(RESET_CORE, RESET_NS);
      begin
        repeat (3) @(posedge clk);
        expect_nothing();
      end
    join
    ready_mode = READY_ALWAYS;
    repeat (2000) begin
      @(posedge clk);
      if (det_tvalid !== 1'b0) begin
        fail("det_tvalid is high after a core reset that discarded a waiting marker");
        break;
      end
    end
    wait_idle("core reset while the marker waited");
    expect_value(REG_QUEUE, 2, 32'h0300, "QUEUE after a core reset while the marker waited");
    run_levels(0, 0, "level after a core reset while its marker waited");
  endtask

  // Waits for the first record of a new strip, and gives the strip's start as its first record's cycle less its lane.
  task automatic wait_strip_start(input int level, input int limit_cycles, output int start, output int strip);
    int taken;
    int column;
    int strips_per_row;
    int waited;
    strips_per_row = (level_width[level] / 8 - 1 + LANES - 1) / LANES;
    taken = expect_next;
    waited = 0;
    forever begin
      @(posedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fail("no record arrived while waiting for the next strip");
        $finish;
      end
      if (expect_next > taken) begin
        column = int'(case_expected[taken][43:32]);
        if (taken == level_record_first[level] ||
            case_expected[taken][55:44] != case_expected[taken - 1][55:44] ||
            (column + 4) / LANES != (int'(case_expected[taken - 1][43:32]) + 4) / LANES) begin
          start = record_cycle[taken] - (column + 4) % LANES;
          strip = (int'(case_expected[taken][55:44]) + 10) * strips_per_row + (column + 4) / LANES;
          return;
        end
        taken++;
      end
    end
  endtask

  // RING RESET RELEASE
  // After a ring reset with the input idle throughout, a frame whose first byte is taken at edge 3 after the rise is
  // answered and passed on like any other, and a frame that is still valid at edge 2 is cut whole.
  task automatic frame_after_release(input int edge_number, input logic [7:0] frame [$],
                                     output logic [7:0] returned [$], input string what);
    ring_reset_mid_cycle();
    start_at_release_edge(edge_number);
    ring_frame(frame, returned);
    if (frame_edge.size() == 0 || frame_edge[0] != release_cycle + edge_number) begin
      fail($sformatf("%s: the bench drove the first byte for edge %0d after the rise, not edge %0d", what,
                     frame_edge.size() == 0 ? 0 : frame_edge[0] - release_cycle, edge_number));
    end
    ring_cycles(3);
  endtask

  task automatic first_edge_read(input string what);
    logic [7:0] frame [$];
    logic [7:0] returned [$];
    logic [7:0] expected;
    logic       valid;
    logic [7:0] data;
    int position;
    frame_header(frame, RING_STOP_ADDRESS, COMMAND_READ, REG_ID);
    repeat (4) begin
      frame.push_back(8'(prng()));
    end
    frame_after_release(FIRST_TAKEN_EDGE, frame, returned, what);
    for (int edge_number = 1; edge_number <= FIRST_TAKEN_EDGE + 9; edge_number++) begin
      position = edge_number - FIRST_TAKEN_EDGE - 1;
      valid = ring_out_valid_at[(release_cycle + edge_number) % 64];
      data = ring_out_data_at[(release_cycle + edge_number) % 64];
      if (position >= 0 && position < 8) begin
        expected = (position < 4) ? frame[position] : EXPECTED_ID[8 * (position - 4) +: 8];
        if (valid !== 1'b1 || data !== expected) begin
          fail($sformatf("%s: ID read taken from edge %0d after the ring reset: ring_out_valid/data %b/%02h %s %0d, %s",
                         what, FIRST_TAKEN_EDGE, valid, data, "at edge", edge_number,
                         $sformatf("expected 1/%02h", expected)));
        end
      end else if (valid !== 1'b0) begin
        fail($sformatf("%s: ID read taken from edge %0d after the ring reset: ring_out_valid high at edge %0d", what,
                       FIRST_TAKEN_EDGE, edge_number));
      end
    end
  endtask

  task automatic first_cycle_access(input string what, input bit configurable);
    logic [7:0] frame [$];
    logic [7:0] returned [$];
    logic [19:0] threshold;
    int address_before;
    int address_moved;
    int address_after;

    // READ AT THE FIRST EDGE
    first_edge_read(what);

    // WRITES AT THE FIRST EDGE
    read_table_address(address_before);
    address_moved = (address_before ^ 32'h0155) & 32'h07FF;
    frame_header(frame, RING_STOP_ADDRESS, COMMAND_WRITE, REG_TABLE_ADDRESS);
    frame.push_back(8'(address_moved));
    frame.push_back(8'(address_moved >> 8));
    frame_after_release(FIRST_TAKEN_EDGE, frame, returned, what);
    if (returned.size() != frame.size()) begin
      fail($sformatf("%s: %0d of the %0d bytes of a TABLE_ADDRESS write taken from edge %0d after the ring reset %s",
                     what, returned.size(), frame.size(), FIRST_TAKEN_EDGE, "were passed on"));
    end
    read_table_address(address_after);
    if (address_after != address_moved) begin
      fail($sformatf("%s: TABLE_ADDRESS reads %0d after a write of %0d taken from edge %0d after the ring reset", what,
                     address_after, address_moved, FIRST_TAKEN_EDGE));
    end
    if (configurable) begin
      threshold = host_threshold ^ 20'h5A5A5;
      frame_header(frame, RING_STOP_ADDRESS, COMMAND_WRITE, REG_THRESHOLD);
      for (int i = 0; i < 3; i++) begin
        frame.push_back(8'(24'(threshold) >> (8 * i)));
      end
      frame_after_release(FIRST_TAKEN_EDGE, frame, returned, what);
      if (returned.size() != frame.size()) begin
        fail($sformatf("%s: %0d of the %0d bytes of a THRESHOLD write taken from edge %0d after the ring reset %s",
                       what, returned.size(), frame.size(), FIRST_TAKEN_EDGE, "were passed on"));
      end
      expect_value(REG_THRESHOLD, 3, 32'(threshold), {what, ": THRESHOLD written from the first edge"});
      wait_status(8'h1 << WRITE_REFUSED, 8'h00, 1, {what, ": write_refused after a THRESHOLD write at the first edge"});
      write_threshold(host_threshold);
    end

    // FRAMES STILL VALID AT EDGE 2
    for (int edge_number = 1; edge_number < FIRST_TAKEN_EDGE; edge_number++) begin
      frame_header(frame, RING_STOP_ADDRESS, COMMAND_WRITE, REG_TABLE_ADDRESS);
      frame.push_back(8'(address_before));
      frame.push_back(8'(address_before >> 8));
      frame_after_release(edge_number, frame, returned, what);
      if (returned.size() != 0) begin
        fail($sformatf("%s: %0d bytes of a frame taken from edge %0d after the ring reset were passed on", what,
                       returned.size(), edge_number));
      end
      read_table_address(address_after);
      if (address_after != address_moved) begin
        fail($sformatf("%s: TABLE_ADDRESS moved from %0d to %0d on a frame taken from edge %0d after the ring reset",
                       what, address_moved, address_after, edge_number));
      end
    end
    set_table_address(address_before);
  endtask

  task automatic cut_downstream_frame(input string what);
    logic [7:0] frame [$];
    logic [7:0] returned [$];
    int cut_byte;
    frame_header(frame, OTHER_STOP, COMMAND_WRITE, 16'h0010);
    for (int i = 0; i < 48; i++) begin
      frame.push_back(8'(prng()));
    end
    cut_byte = rand_range(5, 30);
    arm_hook(cut_byte, RESET_RING, rand_real(8.0, 32.0), RESET_NS);
    ring_frame(frame, returned);
    wait_hook();
    if (returned.size() != cut_byte + 2) begin
      fail($sformatf("%s: %0d bytes of the frame were passed on, expected %0d, up to the byte taken at the first %s",
                     what, returned.size(), cut_byte + 2, "edge after the fall"));
    end
    ring_cycles(3);
  endtask

  // Table load with ring resets at every clk cycle offset from the capture of a word's commit. After each the host
  // writes the word in flight again, since a reset before its acknowledge may lose it.
  task automatic load_table_ring_resets();
    int word;
    int count;
    int address;
    int offset;
    bit hooked;
    int parity_seen [2];
    parity_seen[0] = 0;
    parity_seen[1] = 0;
    word = 0;
    offset = 0;
    while (word < LOAD_WORDS) begin
      count = (offset < 32) ? rand_range(1, 5) : 256;
      if (offset < 32 && ((words_since_ring_reset + count) % 2) != (offset % 2)) begin
        count++;
      end
      if (count > run_left(word)) begin
        count = run_left(word);
      end
      set_table_address(load_address(word));
      hooked = offset < 32;
      if (hooked) begin
        parity_seen[(words_since_ring_reset + count) % 2]++;
        table_frame(load_address(word), count, count - 1, RESET_RING,
                    (real'(offset) + rand_real(0.0, 1.0)) * clk_period_ns, RESET_NS);
        offset++;
        ring_cycles(2);
      end else begin
        table_frame(load_address(word), count, -1, 0, 0.0, 0.0);
        words_since_ring_reset += count;
      end
      read_table_address(address);
      if (address != load_address(word) + count) begin
        fail($sformatf("TABLE_ADDRESS reads %0d after %0d words from %0d (ring reset offset %0d), expected %0d",
                       address, count, load_address(word), offset - 1, load_address(word) + count));
      end
      word += count;
      if (hooked) begin
        word--;
      end
    end
    note($sformatf("ring resets behind a table word: %0d at an even word count, %0d at an odd one", parity_seen[0],
                   parity_seen[1]));
    if (parity_seen[0] == 0 || parity_seen[1] == 0) begin
      fail("ring resets did not cover both parities of the word count");
    end
    note_table_loaded();
  endtask

  // Ring resets at every clk cycle offset from two ring cycles before the edge that takes the enable set, so that the
  // reset takes effect at that edge or in each ring cycle of the configuration copy after it.
  function automatic int enable_lead_cycles();
    return int'(2.0 * RING_PERIOD_NS / clk_period_ns);
  endfunction

  task automatic enable_with_ring_resets();
    logic [7:0] frame [$];
    logic [7:0] returned [$];
    logic [7:0] status;
    for (int offset = 0; offset < 24; offset++) begin
      frame_header(frame, RING_STOP_ADDRESS, COMMAND_WRITE, REG_CONTROL);
      frame.push_back({6'd0, marker_wanted, 1'b1});
      arm_hook(2, RESET_RING, (real'(offset) + rand_real(0.0, 1.0)) * clk_period_ns, RESET_NS);
      ring_frame(frame, returned);
      wait_hook();
      ring_cycles(3);
      read_status(status);
      if (status[WRITE_REFUSED] || !status[IDLE]) begin
        fail($sformatf("STATUS %02h after a ring reset falling %0d cycles from the enable set", status,
                       offset - enable_lead_cycles()));
      end
      expect_value(REG_CONTROL, 1, 32'h00, "enable after a ring reset in the configuration copy");
      clk_cycles(rand_range(0, 20));
    end
    check_configuration("after ring resets in the configuration copy");
  endtask

  // RING RESET ASSERTION IN A WRITE FRAME
  // The fall lands well between the edges that take frame bytes K - 1 and K. The stop writes bytes K and K + 1 as
  // usual and passes on byte K alone. It takes nothing more of the frame, whose tail runs on past the release.
  localparam int REGISTER_FIRST = 16'h0008;              // THRESHOLD to TABLE_ADDRESS in one frame
  localparam int REGISTER_BYTES = 16'h0052 - REGISTER_FIRST;
  localparam int FALL_WORDS = 5;
  localparam int FALL_SLOT_WORDS = 240;                  // each case has words of its own, so none mends another

  task automatic frame_with_fall(input logic [7:0] frame [$], input int fall_byte, input string what);
    logic [7:0] returned [$];
    arm_hook(fall_byte - 1, RESET_RING, rand_real(8.0, 32.0), RESET_NS);
    ring_frame(frame, returned);
    wait_hook();
    if (returned.size() != fall_byte + 1) begin
      fail($sformatf("%s: %0d bytes of the frame were passed on, expected %0d, up to the byte taken at the first %s",
                     what, returned.size(), fall_byte + 1, "edge after the fall"));
    end
    expect_value(REG_CONTROL, 1, 32'h00, {what, ": CONTROL"});
    wait_status(8'h1 << WRITE_REFUSED, 8'h00, 1, {what, ": write_refused"});
  endtask

  function automatic logic [7:0] register_mask(input int address);
    if (address == REG_THRESHOLD + 2) begin
      return 8'h0F;
    end
    if (address == REG_TABLE_ADDRESS + 1) begin
      return 8'h07;
    end
    if (address >= REG_GEOMETRY && address < REG_GEOMETRY + 64) begin
      case (address % 4)
        1: return 8'h07;
        3: return 8'h03;
        default: return 8'hFF;
      endcase
    end
    if ((address >= REG_THRESHOLD && address < REG_THRESHOLD + 2) || address == REG_TABLE_ADDRESS) begin
      return 8'hFF;
    end
    return 8'h00;
  endfunction

  // Register bytes: a frame of random values from THRESHOLD through GEOMETRY to TABLE_ADDRESS, with the enable clear.
  task automatic register_frame_with_fall(input int fall_address);
    logic [7:0] frame [$];
    logic [7:0] values_before [$];
    logic [7:0] values_after [$];
    logic [7:0] expected;
    int fall_byte;
    string what;
    what = $sformatf("ring reset falling before the edge that takes register %04h", fall_address);

    // CONTROL and write_refused set, so that their clearing shows
    write_value(REG_CONTROL, 1, 32'h01);
    write_value(REG_THRESHOLD, 1, 32'(prng()));
    write_value(REG_CONTROL, 1, 32'h02);
    expect_value(REG_CONTROL, 1, 32'h02, {what, ": CONTROL before the frame"});
    wait_status(8'h1 << WRITE_REFUSED, 8'h1 << WRITE_REFUSED, 1, {what, ": write_refused before the frame"});

    ring_read(16'(REGISTER_FIRST), REGISTER_BYTES, values_before);
    frame_header(frame, RING_STOP_ADDRESS, COMMAND_WRITE, 16'(REGISTER_FIRST));
    for (int i = 0; i < REGISTER_BYTES; i++) begin
      frame.push_back(8'(prng()));
    end
    fall_byte = 4 + fall_address - REGISTER_FIRST;
    frame_with_fall(frame, fall_byte, what);
    ring_read(16'(REGISTER_FIRST), REGISTER_BYTES, values_after);
    if (values_before.size() != REGISTER_BYTES || values_after.size() != REGISTER_BYTES) begin
      fail($sformatf("%s: register reads came back short", what));
      return;
    end
    for (int i = 0; i < REGISTER_BYTES; i++) begin
      expected = (4 + i <= fall_byte + 1) ? frame[4 + i] & register_mask(REGISTER_FIRST + i) : values_before[i];
      if (values_after[i] !== expected) begin
        fail($sformatf("%s: register %04h reads %02h, expected %02h (%s)", what, REGISTER_FIRST + i, values_after[i],
                       expected, (4 + i <= fall_byte + 1) ? "taken at or before the second edge" : "not taken"));
      end
    end
  endtask

  // Table words: the fall lands at a set edge from the commit (byte 7) of one word of a frame that rewrites words
  // holding their inverse. TABLE_ADDRESS and TABLE_DATA must show exactly the bytes taken. A word committed at the
  // first or second edge after the fall must reach the table, so the host reloads from the address read back, and a
  // word committed just before the fall is written again, as its acknowledge may be lost. The level after these
  // frames shows whether every word arrived whole, since each inverted word moves every window's score.
  task automatic table_frame_with_fall(input int commit_edge, input int parity, input int slot);
    logic [7:0] data [$];
    logic [7:0] frame [$];
    logic [7:0] expected;
    int base;
    int target;
    int extra;
    int fall_byte;
    int last_taken;
    int commits;
    int resume;
    int address;
    string what;
    base = (slot % 2) * TB1_BASE + (slot / 2) * FALL_SLOT_WORDS + rand_range(1, FALL_SLOT_WORDS - FALL_WORDS);
    target = rand_range(1, 2);
    extra = ((words_since_ring_reset + FALL_WORDS + target + 1) % 2 != parity) ? 1 : 0;
    what = $sformatf("ring reset with a commit at edge %0d after the fall, request %0d, word %0d", commit_edge,
                     parity, base + target);

    // INVERTED WORDS
    set_table_address(base - extra);
    data = {};
    if (extra == 1) begin
      for (int b = 0; b < 8; b++) begin
        data.push_back(case_table[base - 1][8 * b +: 8]);
      end
    end
    for (int w = 0; w < FALL_WORDS; w++) begin
      for (int b = 0; b < 8; b++) begin
        data.push_back(~case_table[base + w][8 * b +: 8]);
      end
      host_table[base + w] = ~case_table[base + w];
    end
    ring_write(REG_TABLE_DATA, data);
    words_since_ring_reset += extra + FALL_WORDS;
    read_table_address(address);
    if (address != base + FALL_WORDS) begin
      fail($sformatf("%s: TABLE_ADDRESS reads %0d after the inverted words, expected %0d", what, address,
                     base + FALL_WORDS));
    end

    // WORDS WITH THE FALL
    set_table_address(base);
    frame_header(frame, RING_STOP_ADDRESS, COMMAND_WRITE, REG_TABLE_DATA);
    for (int w = 0; w < FALL_WORDS; w++) begin
      for (int b = 0; b < 8; b++) begin
        frame.push_back(case_table[base + w][8 * b +: 8]);
      end
    end
    fall_byte = 4 + 8 * target + 7 - commit_edge + 1;
    last_taken = fall_byte + 1;
    commits = 0;
    for (int w = 0; w < FALL_WORDS; w++) begin
      if (4 + 8 * w + 7 <= last_taken) begin
        commits++;
      end
    end
    frame_with_fall(frame, fall_byte, what);
    read_table_address(address);
    if (address != base + commits) begin
      fail($sformatf("%s: TABLE_ADDRESS reads %0d, expected %0d after %0d commits", what, address, base + commits,
                     commits));
    end
    ring_read(REG_TABLE_DATA, 8, data);
    for (int b = 0; b < 8 && data.size() == 8; b++) begin
      expected = ~case_table[base + FALL_WORDS - 1][8 * b +: 8];
      for (int i = 4 + b; i <= last_taken && i < frame.size(); i += 8) begin
        expected = frame[i];
      end
      if (data[b] !== expected) begin
        fail($sformatf("%s: TABLE_DATA byte %0d reads %02h, expected %02h", what, b, data[b], expected));
      end
    end

    // RELOAD
    resume = base + commits - ((commit_edge == 0) ? 1 : 0);
    for (int w = 0; w < commits; w++) begin
      host_table[base + w] = case_table[base + w];
    end
    set_table_address(resume);
    table_frame(resume, base + FALL_WORDS - resume, -1, 0, 0.0, 0.0);
    words_since_ring_reset += base + FALL_WORDS - resume;
    read_table_address(address);
    if (address != base + FALL_WORDS) begin
      fail($sformatf("%s: TABLE_ADDRESS reads %0d after the reload, expected %0d", what, address, base + FALL_WORDS));
    end
    for (int w = 0; w < FALL_WORDS; w++) begin
      host_table[base + w] = case_table[base + w];
    end
  endtask

  task automatic write_frames_with_falls();
    int falls_before;
    int fall_cases;
    falls_before = ring_falls_checked;
    fall_cases = 0;

    // REGISTER BYTES
    register_frame_with_fall(REG_THRESHOLD + 1);
    register_frame_with_fall(rand_range(REG_GEOMETRY + 1, REG_GEOMETRY + 61));
    register_frame_with_fall(REG_GEOMETRY + 62);
    register_frame_with_fall(REG_GEOMETRY + 63);
    register_frame_with_fall(REG_TABLE_ADDRESS + 1);
    fall_cases += 5;
    write_threshold(host_threshold);
    write_geometry_all();
    check_configuration("after ring resets in register bytes");

    // TABLE WORDS
    for (int commit_edge = 0; commit_edge <= 3; commit_edge++) begin
      for (int parity = 0; parity < 2; parity++) begin
        table_frame_with_fall(commit_edge, parity, 2 * commit_edge + parity);
        fall_cases++;
      end
    end
    if (!table_matches_case()) begin
      fail("the host's table differs from the case after the reloads");
    end
    if (ring_falls_checked - falls_before != fall_cases) begin
      fail($sformatf("the fall of ring_rst_n met a byte on ring_out in %0d of %0d write frames",
                     ring_falls_checked - falls_before, fall_cases));
    end
  endtask

  task automatic run_ring_reset();
    int level;
    int budget;
    cycle_limit = 3000000;
    marker_wanted = 1'b1;
    load_case("basic");
    level = 0;
    bring_up();

    // FIRST CYCLE AFTER A RING RESET
    set_table_address(32'h0123);
    first_cycle_access("after bring-up", 1'b1);

    // A clean load of 1,981 words leaves an odd word count behind the ring reset that follows while scoring.
    apply_reset(RESET_RING, RESET_NS);
    ring_cycles(RING_SETTLE);
    program_levels(level, level);
    if (words_since_ring_reset != LOAD_WORDS) begin
      fail("the clean load did not follow the ring reset directly");
    end
    pixel_mode = PIXEL_ALWAYS;
    ready_mode = READY_ALWAYS;
    budget = level_budget(level, level);
    expect_levels(level, level);
    start_pixels(level, level, 1'b0);
    clk_cycles(rand_range(CYCLES_PER_STRIP * 2, CYCLES_PER_STRIP * 4));
    cut_downstream_frame("ring reset while scoring, in a downstream frame");
    clk_cycles(rand_range(100, CYCLES_PER_STRIP));
    first_cycle_access("ring reset while scoring", 1'b0);
    expect_busy("ring resets while scoring");
    wait_pixels(budget, "level across ring resets");
    wait_records(budget, "level across ring resets");
    wait_idle("level across ring resets");
    expect_value(REG_CONTROL, 1, 32'h00, "enable after ring resets");

    // TABLE WORDS AND CONFIGURATION COPY
    load_table_ring_resets();
    enable_with_ring_resets();
    write_frames_with_falls();
    enable_detector("after ring resets in table and copy");
    run_levels(level, level, "level after ring resets in table words, configuration copy and write frames");
    marker_enable_window();
  endtask

  // RING RESET AROUND AN ENABLE SET WITH LEVEL_MARKER
  // A start of level waits while the enable is clear. One CONTROL byte sets enable and level_marker, and a ring
  // reset falls from two ring cycles before the edge that takes it to one after, a clk cycle apart, so it takes effect
  // at that edge or one or two ring cycles later. If the core saw the short enable the level may be taken, with or
  // without a marker as the rule of its start allows, and the next level must then end in exactly one marker.
  localparam int WINDOW_OFFSETS = 12;

  task automatic marker_enable_window();
    logic [7:0] frame [$];
    logic [7:0] returned [$];
    logic [7:0] status;
    int sent_before;
    int caught;
    int budget;
    load_case("small");
    program_levels(0, 0);
    pixel_mode = PIXEL_ALWAYS;
    ready_mode = READY_ALWAYS;
    budget = level_budget(0, 0);
    caught = 0;
    for (int offset = 0; offset < WINDOW_OFFSETS; offset++) begin
      marker_wanted = 1'b0;
      disable_detector("before an enable set with level_marker");
      marker_wanted = 1'b1;
      expect_levels(0, 0);
      sent_before = samples_sent;
      start_pixels(0, 0, 1'b0);
      clk_cycles(rand_range(10, 40));
      frame_header(frame, RING_STOP_ADDRESS, COMMAND_WRITE, REG_CONTROL);
      frame.push_back(8'h03);
      arm_hook(2, RESET_RING, (real'(offset) + rand_real(0.0, 1.0)) * clk_period_ns, RESET_NS);
      ring_frame(frame, returned);
      wait_hook();
      read_status(status);
      if (status[WRITE_REFUSED]) begin
        fail($sformatf("STATUS %02h after a ring reset falling %0d cycles from an enable set", status,
                       offset - enable_lead_cycles()));
      end
      expect_value(REG_CONTROL, 1, 32'h00, "CONTROL after a ring reset around an enable set with level_marker");
      note($sformatf("ring reset falling %0d cycles from an enable set: the waiting level was %s",
                     offset - enable_lead_cycles(),
                     (samples_sent != sent_before) ? $sformatf("taken, %s", rule_name(send_rule[0])) : "not taken"));
      if (samples_sent != sent_before) begin
        caught++;
        wait_pixels(budget, "level taken before a ring reset cleared the enable");
        wait_records(budget, "level taken before a ring reset cleared the enable");
        wait_idle("level taken before a ring reset cleared the enable");
        enable_detector("after a level taken around an enable set");
        if (send_rule[0] != MARKER_ONE) begin
          run_levels(0, 0, "level after one taken around an enable set");
        end
      end else begin
        enable_detector("after a ring reset that cleared the enable");
        wait_pixels(budget, "waiting level after the enable set again");
        wait_records(budget, "waiting level after the enable set again");
        wait_idle("waiting level after the enable set again");
      end
    end
    note($sformatf("ring resets around an enable set: the waiting level was taken at %0d of %0d offsets", caught,
                   WINDOW_OFFSETS));
    if (caught == 0) begin
      fail("no ring reset around an enable set let the waiting level in, so the window went untested");
    end
  endtask

  // BOTH RESETS
  bit poll_on = 1'b0;
  bit poll_running = 1'b0;

  // STATUS reads that keep the ring busy, so a reset meets a frame at a random byte.
  task automatic poll_status_background();
    poll_running = 1'b1;
    while (poll_on) begin
      ring_op(OP_READ, REG_STATUS, 1, '0, "", 1'b1);
    end
    poll_running = 1'b0;
  endtask

  task automatic run_resets();
    int kinds [6];
    int level;
    int budget;
    int wait_cycles;
    int word;
    int count;
    int address;
    bit done_before;
    logic [7:0] status;
    cycle_limit = 2500000;
    marker_wanted = 1'b1;
    load_case("basic");
    level = 0;
    bring_up();
    program_levels(level, level);
    pixel_mode = PIXEL_ALWAYS;
    ready_mode = READY_RANDOM;
    budget = level_budget(level, level);
    kinds = '{RESET_CORE, RESET_RING, RESET_BOTH, RESET_CORE, RESET_RING, RESET_BOTH};
    for (int i = 5; i > 0; i--) begin
      int j;
      int swap;
      j = rand_range(0, i);
      swap = kinds[i];
      kinds[i] = kinds[j];
      kinds[j] = swap;
    end

    foreach (kinds[i]) begin
      expect_levels(level, level);
      start_pixels(level, level, 1'b0);
      wait_cycles = rand_range(0, level_width[level] * level_height[level] + level_strips(level) * CYCLES_PER_STRIP);
      poll_on = 1'b1;
      fork
        begin
          clk_cycles(wait_cycles);
          #(rand_real(0.0, 40.0) * 1ns);
        end
        poll_status_background();
      join_any
      done_before = (expect_next == expect_end);
      note($sformatf("reset kind %0d after %0d cycles, %0d records taken", kinds[i], wait_cycles,
                     expect_next - level_record_first[level]));
      fork
        apply_reset(kinds[i], RESET_NS);
        begin
          repeat (3) @(posedge clk);
          if ((kinds[i] & RESET_CORE) != 0) begin
            expect_levels(level, level);
          end
        end
      join
      poll_on = 1'b0;
      while (poll_running) begin
        @(negedge ring_clk);
      end
      ring_cycles(RING_SETTLE);
      if ((kinds[i] & RESET_RING) != 0) begin
        expect_value(REG_CONTROL, 1, 32'h00, "enable after a ring reset");
      end
      check_configuration("registers that the resets leave alone");

      // The level in progress goes on after a ring reset alone, and the enable is set again once it is idle.
      if (kinds[i] == RESET_RING) begin
        wait_idle("ring reset");
        enable_detector("after a ring reset");
        wait_pixels(budget, "level across a ring reset");
        wait_records(budget, "level across a ring reset");
      end else begin
        wait_pixels(budget, "source stop at the reset");
        if (kinds[i] == RESET_BOTH) begin
          wait_idle("both resets");
          enable_detector("after both resets");
        end
        if (!done_before || kinds[i] == RESET_BOTH) begin
          expect_levels(level, level);
          start_pixels(level, level, 1'b0);
          wait_pixels(budget, "level after a reset");
          wait_records(budget, "level after a reset");
        end
      end
      wait_idle("level after a reset");
      read_status(status);
      if (!status[IDLE] || ((kinds[i] & RESET_RING) != 0 && (status & STICKY_MASK) != 0)) begin
        fail($sformatf("STATUS %02h after reset kind %0d", status, kinds[i]));
      end
    end

    // BOTH RESETS ACROSS TABLE WORDS
    disable_detector("table words with both resets");
    word = 0;
    for (int i = 0; i < 8; i++) begin
      count = rand_range(1, 6);
      set_table_address(load_address(word));
      table_frame(load_address(word), count, count - 1, RESET_BOTH, rand_real(0.0, 30.0 * clk_period_ns), RESET_NS);
      wait_idle("both resets behind a table word");
      read_table_address(address);
      if (address != load_address(word) + count) begin
        fail($sformatf("TABLE_ADDRESS reads %0d after both resets behind word %0d", address,
                       load_address(word + count - 1)));
      end
      word += count - 1;
    end
    load_table_range(word, word, 1);
    enable_detector("after table words with both resets");
    run_levels(level, level, "clean level after the resets");
  endtask

  // REGISTERS AND QUEUE LEVEL
  task automatic run_status();
    int byte_order [64];
    logic [7:0] data [$];
    logic [7:0] frame [$];
    logic [7:0] returned [$];
    int sent_before;
    realtime enable_time;
    real start_delay_ns;
    real start_limit_ns;
    cycle_limit = 2500000;
    load_case("workload");
    bring_up();

    // RESET VALUES
    expect_value(REG_CONTROL, 1, 32'h00, "CONTROL after reset");
    expect_value(REG_STATUS, 1, 32'h03, "STATUS after reset");
    expect_value(REG_QUEUE, 2, 32'h0300, "QUEUE after reset");
    ring_read(REG_ID, 16, data);
    if (data.size() == 16) begin
      if ({data[3], data[2], data[1], data[0]} !== EXPECTED_ID || data[4] !== 8'h00 || data[5] !== 8'h03 ||
          data[6] !== 8'h00 || data[7] !== 8'h03 || data[11] !== 8'h00 || data[12] !== 8'h00 || data[13] !== 8'h00 ||
          data[14] !== 8'h00 || data[15] !== 8'h00) begin
        fail($sformatf("registers 0000 to 000F read %p after reset", data));
      end
    end

    // READ-ONLY AND UNUSED ADDRESSES
    write_value(REG_ID, 4, 32'h0000_0000);
    write_value(REG_STATUS, 3, 32'hFF_FFFF);
    write_value(16'h000B, 4, 32'hFFFF_FFFF);
    write_value(16'h0052, 4, 32'hFFFF_FFFF);
    expect_value(REG_ID, 4, EXPECTED_ID, "ID after writes");
    expect_value(REG_STATUS, 3, 32'h03_0003, "STATUS and QUEUE after writes");
    expect_value(16'h000B, 4, 32'h0000_0000, "unused 000B to 000E");
    expect_value(16'h000F, 1, 32'h0000_0000, "unused 000F");
    expect_value(16'h0052, 4, 32'h0000_0000, "unused 0052 to 0055");
    expect_value(16'h0056, 2, 32'h0000_0000, "unused 0056 to 0057");
    expect_value(16'h0060, 4, 32'h0000_0000, "unused 0060 to 0063");
    expect_value(16'h1234, 2, 32'h0000_0000, "unused 1234");

    // READ-BACK
    host_threshold = 20'hABCDE;
    write_value(REG_THRESHOLD, 3, 32'hFABCDE);
    expect_value(REG_THRESHOLD, 4, 32'h000A_BCDE, "THRESHOLD read-back");
    for (int level = 0; level < 16; level++) begin
      host_width[level] = 2047;
      host_height[level] = 1023;
    end
    data = {};
    repeat (64) begin
      data.push_back(8'hFF);
    end
    ring_write(REG_GEOMETRY, data);
    check_configuration("GEOMETRY read-back of all ones");
    for (int level = 0; level < 16; level++) begin
      host_width[level] = rand_range(0, 2047);
      host_height[level] = rand_range(0, 1023);
    end
    write_geometry_all();
    check_configuration("GEOMETRY read-back");

    // GEOMETRY ONE BYTE A FRAME
    // Every byte is a register byte of its own, so single-byte frames in random order must build the same entries.
    for (int level = 0; level < 16; level++) begin
      host_width[level] = host_width[level] ^ int'({3'(rand_range(1, 7)), 8'(rand_range(1, 255))});
      host_height[level] = host_height[level] ^ int'({2'(rand_range(1, 3)), 8'(rand_range(1, 255))});
    end
    for (int i = 0; i < 64; i++) begin
      byte_order[i] = i;
    end
    for (int i = 63; i > 0; i--) begin
      int j;
      int swap;
      j = rand_range(0, i);
      swap = byte_order[i];
      byte_order[i] = byte_order[j];
      byte_order[j] = swap;
    end
    foreach (byte_order[i]) begin
      logic [31:0] entry;
      entry = {6'd0, 10'(host_height[byte_order[i] / 4]), 5'd0, 11'(host_width[byte_order[i] / 4])};
      write_value(REG_GEOMETRY + 16'(byte_order[i]), 1, 32'(entry[8 * (byte_order[i] % 4) +: 8]));
    end
    check_configuration("GEOMETRY written one byte a frame in random order");

    // Highest byte first, so a byte write that touched another byte of its entry would show.
    for (int level = 0; level < 16; level++) begin
      host_width[level] = host_width[level] ^ int'({3'(rand_range(1, 7)), 8'(rand_range(1, 255))});
      host_height[level] = host_height[level] ^ int'({2'(rand_range(1, 3)), 8'(rand_range(1, 255))});
      if (host_height[level] / 256 == host_width[level] % 4) begin
        host_height[level] = host_height[level] ^ 512;
      end
    end
    for (int i = 63; i >= 0; i--) begin
      logic [31:0] entry;
      entry = {6'd0, 10'(host_height[i / 4]), 5'd0, 11'(host_width[i / 4])};
      write_value(REG_GEOMETRY + 16'(i), 1, 32'(entry[8 * (i % 4) +: 8]));
    end
    check_configuration("GEOMETRY written one byte a frame, highest byte first");
    write_value(REG_TABLE_ADDRESS, 2, 32'hFFFF);
    expect_value(REG_TABLE_ADDRESS, 2, 32'h07FF, "TABLE_ADDRESS read-back");
    write_value(REG_TABLE_DATA, 4, 32'h3322_1100);
    expect_value(REG_TABLE_DATA, 4, 32'h3322_1100, "TABLE_DATA bytes 0 to 3 before the commit");
    expect_value(REG_TABLE_ADDRESS, 2, 32'h07FF, "TABLE_ADDRESS before the commit");

    // COMMIT AND WRAP ON AN UNUSED WORD
    data = {};
    for (int b = 0; b < 8; b++) begin
      data.push_back(8'h10 * 8'(b) + 8'h0F);
    end
    ring_write(REG_TABLE_DATA, data);
    expect_value(REG_TABLE_ADDRESS, 2, 32'h0000, "TABLE_ADDRESS after a commit at 2047");
    expect_value(REG_TABLE_DATA, 4, 32'h3F2F_1F0F, "TABLE_DATA bytes 0 to 3 after the commit");
    expect_value(REG_TABLE_DATA + 16'd4, 4, 32'h7F6F_5F4F, "TABLE_DATA bytes 4 to 7 after the commit");
    expect_value(REG_STATUS, 1, 32'h03, "STATUS after the commit");
    write_value(REG_TABLE_ADDRESS, 2, 32'h03FF);
    ring_write(REG_TABLE_DATA, data);
    expect_value(REG_TABLE_ADDRESS, 2, 32'h0400, "TABLE_ADDRESS after a commit at 1023");

    // FRAMES THAT DO NOTHING
    frame_header(frame, OTHER_STOP, COMMAND_WRITE, REG_THRESHOLD);
    frame.push_back(8'h11);
    frame.push_back(8'h22);
    ring_frame(frame, returned);
    frame_header(frame, RING_STOP_ADDRESS, 8'h02, REG_THRESHOLD);
    frame.push_back(8'h33);
    ring_frame(frame, returned);
    frame_header(frame, RING_STOP_ADDRESS, COMMAND_WRITE, REG_THRESHOLD);
    ring_frame(frame, returned);
    frame_header(frame, OTHER_STOP, COMMAND_READ, REG_ID);
    frame.push_back(8'h5A);
    frame.push_back(8'hC3);
    ring_frame(frame, returned);
    if (returned.size() != 6 || returned[4] !== 8'h5A || returned[5] !== 8'hC3) begin
      fail("a read frame for another stop did not pass unchanged");
    end
    expect_value(REG_THRESHOLD, 3, 32'h0A_BCDE, "THRESHOLD after frames that do nothing");

    // CONTROL
    write_value(REG_CONTROL, 1, 32'hFF);
    expect_value(REG_CONTROL, 1, 32'h03, "CONTROL after writing FF");
    expect_value(REG_STATUS, 1, 32'h03, "STATUS after the enable set");

    // WRITES THAT ARE NEVER REFUSED
    // With the enable set, TABLE_ADDRESS, TABLE_DATA bytes 0 to 6, a second enable set and read-only or unused
    // addresses take their writes, or ignore them, without write_refused.
    write_value(REG_CONTROL, 1, 32'h01);
    expect_value(REG_CONTROL, 1, 32'h01, "level_marker cleared with the enable set");
    write_value(REG_CONTROL, 1, 32'h03);
    expect_value(REG_CONTROL, 1, 32'h03, "level_marker set with the enable set");
    write_value(REG_TABLE_ADDRESS, 2, 32'h0000_0536);
    data = {};
    for (int b = 0; b < 7; b++) begin
      data.push_back(8'h91 + 8'h22 * 8'(b));
    end
    ring_write(REG_TABLE_DATA, data);
    write_value(REG_CONTROL, 1, 32'h01);
    write_value(REG_ID, 4, 32'h0000_0000);
    write_value(REG_STATUS, 3, 32'hFF_FFFF);
    write_value(16'h000B, 4, 32'hFFFF_FFFF);
    write_value(16'h0060, 4, 32'hFFFF_FFFF);
    expect_value(REG_STATUS, 1, 32'h03, "STATUS after writes that are never refused, enable set");
    expect_value(REG_CONTROL, 1, 32'h01, "CONTROL after a second enable set");
    expect_value(REG_TABLE_ADDRESS, 2, 32'h0536, "TABLE_ADDRESS written with the enable set");
    expect_value(REG_TABLE_DATA, 4, 32'hF7D5_B391, "TABLE_DATA bytes 0 to 3 written with the enable set");
    expect_value(REG_TABLE_DATA + 16'd4, 3, 32'h005D_3B19, "TABLE_DATA bytes 4 to 6 written with the enable set");
    write_value(REG_CONTROL, 1, 32'h00);
    expect_value(REG_CONTROL, 1, 32'h00, "CONTROL after clearing");
    expect_value(REG_STATUS, 1, 32'h03, "STATUS after clearing the enable");

    // LEVEL_MARKER ALONE
    write_value(REG_CONTROL, 1, 32'h02);
    expect_value(REG_CONTROL, 1, 32'h02, "level_marker written with the enable clear");
    expect_value(REG_STATUS, 1, 32'h03, "STATUS after writing level_marker alone");
    #(rand_real(0.0, 40.0) * 1ns);
    apply_reset(RESET_RING, RESET_NS);
    ring_cycles(RING_SETTLE);
    expect_value(REG_CONTROL, 1, 32'h00, "CONTROL after a ring reset with level_marker set");
    expect_value(REG_THRESHOLD, 3, 32'h0A_BCDE, "THRESHOLD after a ring reset");

    // No start of level is taken while the enable is clear.
    marker_wanted = 1'b1;
    pixel_mode = PIXEL_ALWAYS;
    ready_mode = READY_ALWAYS;
    program_levels(0, 0);
    set_enable(1'b0);
    wait_idle("enable clear");
    expect_levels(0, 0);
    sent_before = samples_sent;
    start_pixels(0, 0, 1'b0);
    clk_cycles(2000);
    if (samples_sent != sent_before) begin
      fail($sformatf("%0d samples taken while the enable was clear", samples_sent - sent_before));
    end

    // The waiting start of level is taken within the enable's own delay and the start-of-level wait.
    ready_mode = READY_OSCILLATE;
    set_enable(1'b1);
    enable_time = ring_edge_time[frame_edge[4] % 64];
    expect_value(REG_CONTROL, 1, 32'h03, "queue reads: enable set");
    wait_status(STICKY_MASK, 8'h00, 1, "queue reads: sticky bits after an accepted enable set");
    while (samples_sent == sent_before) begin
      @(posedge clk);
    end
    start_delay_ns = (start_taken_time - enable_time) / 1ns;
    start_limit_ns = ENABLE_TAKE * RING_PERIOD_NS + (START_WAIT + 1) * clk_period_ns;
    if (start_delay_ns < START_WAIT * clk_period_ns || start_delay_ns > start_limit_ns) begin
      fail($sformatf("the start of level waiting for the enable was taken %0.1f ns after the CONTROL byte, not %s",
                     start_delay_ns, $sformatf("%0.1f to %0.1f ns", START_WAIT * clk_period_ns, start_limit_ns)));
    end
    note($sformatf("start of level taken %0.1f ns after the enable set", start_delay_ns));

    // QUEUE LEVEL WHILE RECORDS FLOW
    poll_queue_until_done(level_budget(0, 0) * 3, "QUEUE reads while records flow");
    wait_pixels(1000, "queue reads");
    ready_mode = READY_ALWAYS;
    wait_idle("after queue reads");
    note($sformatf("%0d QUEUE reads, fill levels seen: %p", queue_reads, queue_values_seen));

    // The level above was offered before the enable, so its start is checked again on an idle, enabled core.
    run_levels(0, 0, "start on an idle core");
  endtask

  // Each run is a process of its own, which keeps the simulator's generated code in pieces of moderate size.
  bit test_selected = 1'b0;
  bit test_finished = 1'b0;

  always begin
    wait (test_selected);
    if (test_name == "workload") begin
      run_workload();
      test_finished = 1'b1;
    end
    wait (0);
  end

  always begin
    wait (test_selected);
    if (test_name == "small") begin
      run_small();
      test_finished = 1'b1;
    end
    wait (0);
  end

  always begin
    wait (test_selected);
    if (test_name == "wide") begin
      run_plain("wide", READY_ALWAYS, 1500000);
      test_finished = 1'b1;
    end
    wait (0);
  end

  always begin
    wait (test_selected);
    if (test_name == "tall") begin
      run_plain("tall", READY_RANDOM, 1500000);
      test_finished = 1'b1;
    end
    wait (0);
  end

  always begin
    wait (test_selected);
    if (test_name == "odd") begin
      run_odd();
      test_finished = 1'b1;
    end
    wait (0);
  end

  always begin
    wait (test_selected);
    if (test_name == "gaps") begin
      run_gaps();
      test_finished = 1'b1;
    end
    wait (0);
  end

  always begin
    wait (test_selected);
    if (test_name == "errors") begin
      run_errors();
      test_finished = 1'b1;
    end
    wait (0);
  end

  always begin
    wait (test_selected);
    if (test_name == "refused") begin
      run_refused();
      test_finished = 1'b1;
    end
    wait (0);
  end

  always begin
    wait (test_selected);
    if (test_name == "core_reset") begin
      run_core_reset();
      test_finished = 1'b1;
    end
    wait (0);
  end

  always begin
    wait (test_selected);
    if (test_name == "ring_reset") begin
      run_ring_reset();
      test_finished = 1'b1;
    end
    wait (0);
  end

  always begin
    wait (test_selected);
    if (test_name == "resets") begin
      run_resets();
      test_finished = 1'b1;
    end
    wait (0);
  end

  always begin
    wait (test_selected);
    if (test_name == "status") begin
      run_status();
      test_finished = 1'b1;
    end
    wait (0);
  end

  always begin
    wait (test_selected);
    if (!(test_name inside {"workload", "small", "wide", "tall", "odd", "gaps", "errors", "refused", "core_reset",
                            "ring_reset", "resets", "status"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_finished = 1'b1;
    end
    wait (0);
  end

  // ===========================================================================================================
  // MAIN
  // ===========================================================================================================

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 10.0;
    end
    void'($value$plusargs("cases=%s", case_root));
    seed = 1;
    for (int i = 0; i < test_name.len(); i++) begin
      seed = seed * 31 + int'(test_name[i]);
    end
    void'($value$plusargs("seed=%d", seed));
    prng_state = 32'(seed) ^ 32'h9E37_79B9;
    if (prng_state == 0) begin
      prng_state = 32'h1;
    end
    repeat (4) begin
      void'(prng());
    end
    foreach (queue_values_seen[i]) begin
      queue_values_seen[i] = 0;
    end
    for (int level = 0; level < 16; level++) begin
      host_width[level] = MIN_WIDTH;
      host_height[level] = MIN_HEIGHT;
    end

    // Ring edges keep clear of clk edges: the phase is a random whole number of ns plus 1.3 ns.
    ring_phase_ns = real'(rand_range(0, 38)) + 1.3;
    note($sformatf("test %s, seed %0d, clk period %0.3f ns, ring_clk period %0.1f ns at phase %0.1f ns", test_name,
                   seed, clk_period_ns, RING_PERIOD_NS, ring_phase_ns));
    fork
      forever begin
        #(clk_period_ns * 0.5ns);
        clk = ~clk;
      end
      begin
        #(ring_phase_ns * 1ns);
        forever begin
          #(RING_PERIOD_NS * 0.5ns);
          ring_clk = ~ring_clk;
        end
      end
    join_none

    test_selected = 1'b1;
    wait (test_finished);

    ring_cycles(4);
    errors += ring_monitor_errors;
    note($sformatf("%0d records checked, %0d core resets, %0d ring resets, %0d ring frames passed", records_taken,
                   core_resets, ring_resets, ring_frames_passed));
    note($sformatf("start-of-level wait checked exactly at %0d samples and as a bound at %0d", starts_exact,
                   starts_bounded));
    if (starts_exact == 0) begin
      fail("no sample was offered to a core known to be idle and enabled, so the start-of-level wait went unchecked");
    end
    note($sformatf("%0d markers checked; levels accepted while level_marker crossed: %0d with a marker, %0d without",
                   markers_taken, either_with_marker, either_without_marker));
    if (markers_taken == 0) begin
      fail("no marker was checked in this run");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
