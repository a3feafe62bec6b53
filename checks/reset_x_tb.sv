`timescale 1ns/1ps
module reset_x_tb;

  localparam real CORE_PERIOD_NS = 10.0;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 7.0;      // keeps ring edges off the core edges
  localparam real RESET_NS = 320.0;         // minimum reset length, 8 ring_clk cycles
  localparam int  ACT_CLK_EDGES = 3;        // the core reset has reached the port logic by the third clk edge
  localparam int  ACT_RING_EDGES = 2;       // the ring reset reaches the ring stop at the second ring_clk edge
  localparam int  WATCH_CYCLES = 400;       // core cycles watched after the release
  localparam int  READ_AT_RING_CYCLE = 20;  // status read, counted in ring_clk cycles after the release
  localparam int  READ_BYTES = 8;           // ID, CONTROL, STATUS and QUEUE
  localparam int  REPORT_LIMIT = 20;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [7:0]  pix_tdata = 8'h00;
  logic [4:0]  pix_tuser = 5'h00;
  logic        pix_tlast = 1'b0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tready;
  logic [63:0] det_tdata;
  logic        det_tvalid;
  logic        det_tready = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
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

  // CLOCKS
  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // RESETS
  // Both resets fall together 1 ns in and rise together after the minimum length, with both clocks running. Every
  // flop starts unknown, as Icarus leaves it.
  logic core_watching = 1'b0;
  logic ring_watching = 1'b0;
  logic released = 1'b0;
  real  release_ns;

  initial begin
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    release_ns = $realtime;
    released = 1'b1;
  end

  // Each domain is watched once its synchronizer has passed the reset on.
  initial begin
    wait (ring_rst_n === 1'b0);
    repeat (ACT_RING_EDGES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_watching = 1'b1;
  end

  initial begin
    wait (rst_n === 1'b0);
    repeat (ACT_CLK_EDGES) @(posedge clk);
    @(negedge clk);
    core_watching = 1'b1;
  end

  // STATUS READ
  // One read frame for this stop over ID, CONTROL, STATUS and QUEUE, driven at falling ring_clk edges.
  logic [7:0] read_frame [4 + READ_BYTES];
  logic [7:0] returned [$];

  initial begin
    read_frame[0] = 8'h48;
    read_frame[1] = 8'h00;
    read_frame[2] = 8'h00;
    read_frame[3] = 8'h00;
    for (int k = 0; k < READ_BYTES; k++) begin
      read_frame[4 + k] = 8'h00;
    end
    wait (released);
    repeat (READ_AT_RING_CYCLE) @(negedge ring_clk);
    for (int k = 0; k < 4 + READ_BYTES; k++) begin
      ring_in_valid = 1'b1;
      ring_in_data = read_frame[k];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  end

  always @(posedge ring_clk) begin
    if (released && ring_out_valid === 1'b1) begin
      returned.push_back(ring_out_data);
    end
  end

  // CONTROL OUTPUTS
  // Each output is sampled half a period after the edge of its own clock, and scan_out on both clocks. Data outputs
  // are judged only while their valid is high.
  int unknown_count = 0;
  int core_samples = 0;
  int ring_samples = 0;

  task automatic report_unknown(input string name, input string value);
    string phase;
    phase = "in reset";
    if (released) begin
      phase = "after the release";
    end
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT) begin
      $display("unknown: %s = %s at %0.1f ns, %s", name, value, $realtime, phase);
    end
  endtask

  always @(negedge clk) begin
    if (core_watching) begin
      core_samples++;
      if ($isunknown(pix_tready)) report_unknown("pix_tready", $sformatf("%b", pix_tready));
      if ($isunknown(det_tvalid)) report_unknown("det_tvalid", $sformatf("%b", det_tvalid));
      if (det_tvalid === 1'b1 && $isunknown(det_tdata)) report_unknown("det_tdata", $sformatf("%h", det_tdata));
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_watching) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) report_unknown("ring_out_data", $sformatf("%h", ring_out_data));
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  // VERDICT
  initial begin
    string read_text;
    wait (released);
    repeat (WATCH_CYCLES) @(posedge clk);
    @(negedge clk);
    #1;
    read_text = "";
    for (int k = 4; k < returned.size(); k++) begin
      read_text = {read_text, $sformatf(" %h", returned[k])};
    end
    $display("reset: both resets low for %0.1f ns, released at %0.1f ns", RESET_NS, release_ns);
    $display("watched: %0d clk and %0d ring_clk samples from the reset taking effect", core_samples, ring_samples);
    $display("last values: pix_tready %b, det_tvalid %b, ring_out_valid %b, scan_out %b",
             pix_tready, det_tvalid, ring_out_valid, scan_out);
    $display("status read: %0d of %0d frame bytes returned, register bytes 0 to %0d:%s", returned.size(),
             4 + READ_BYTES, READ_BYTES - 1, read_text);
    if (returned.size() != 4 + READ_BYTES) begin
      $display("RESET_X FAIL: the status read returned %0d of %0d bytes", returned.size(), 4 + READ_BYTES);
    end else if (unknown_count != 0 || core_samples == 0 || ring_samples == 0) begin
      $display("RESET_X FAIL: %0d unknown control output samples", unknown_count);
    end else begin
      $display("RESET_X PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(RESET_NS + (WATCH_CYCLES + 100) * CORE_PERIOD_NS);
    $display("RESET_X FAIL: watchdog expired");
    $finish;
  end

endmodule
