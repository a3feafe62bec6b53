`timescale 1ns/1ps
module scan_tb;

  localparam real SHIFT_PERIOD_NS = 40.0;   // both clocks at 25 MHz in the shift mode
  localparam real RING_PHASE_NS = 10.0;
  localparam int  REPORT_LIMIT = 3;        // lines of each kind for each chain

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic        pix_tready;
  logic [63:0] det_tdata;
  logic        det_tvalid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;

  hog_detector dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_tdata      (8'h00),
    .pix_tuser      (5'h00),
    .pix_tlast      (1'b0),
    .pix_tvalid     (1'b0),
    .pix_tready     (pix_tready),
    .det_tdata      (det_tdata),
    .det_tvalid     (det_tvalid),
    .det_tready     (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'h00),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAINS
  // The generated file gives CHAINS, LONGEST_CHAIN, the functions chain_length, chain_on_ring and chain_start, and
  // flop_state, which holds the Q of every chain flop in chain order.
  `include "scan_chains.svh"

  // Every chain gets its own pseudo-random stream, long enough to fill the longest chain and then to push all of it
  // out again.
  localparam int SHIFTS = 2 * LONGEST_CHAIN + 8;

  function automatic logic pattern_bit(input int chain, input int index);
    logic [31:0] x;
    x = (32'(chain) * 32'h9E37_79B9) ^ (32'(index) * 32'h85EB_CA6B) ^ 32'hC2B2_AE35;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x[0];
  endfunction

  // CLOCKS
  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(SHIFT_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // SHIFT AND COMPARE
  // scan_in changes and scan_out is sampled at the falling edge of the chain's clock. After s rising edges a chain
  // of length L shows bit s - L of its stream at scan_out, and once s = L its flop at position p holds bit L - 1 - p.
  int output_errors [CHAINS];
  int content_errors [CHAINS];
  int first_wrong [CHAINS];
  int compared [CHAINS];
  int shifted [CHAINS];
  int output_reported [CHAINS];
  int content_reported [CHAINS];

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    wire chain_clk = chain_on_ring(c) ? ring_clk : clk;

    initial begin
      output_errors[c] = 0;
      content_errors[c] = 0;
      first_wrong[c] = -1;
      output_reported[c] = 0;
      content_reported[c] = 0;
      compared[c] = 0;
      shifted[c] = 0;
      scan_in[c] = pattern_bit(c, 0);
    end

    always @(posedge chain_clk) begin
      shifted[c] = shifted[c] + 1;
    end

    always @(negedge chain_clk) begin
      if (shifted[c] >= chain_length(c) && shifted[c] < SHIFTS) begin
        compared[c] = compared[c] + 1;
        if (scan_out[c] !== pattern_bit(c, shifted[c] - chain_length(c))) begin
          output_errors[c] = output_errors[c] + 1;
          if (output_reported[c] < REPORT_LIMIT) begin
            output_reported[c]++;
            $display("output: chain %0d after %0d shifts, scan_out %b, expected %b", c, shifted[c], scan_out[c],
                     pattern_bit(c, shifted[c] - chain_length(c)));
          end
        end
      end
      if (shifted[c] == chain_length(c)) begin
        for (int p = 0; p < chain_length(c); p++) begin
          if (flop_state[chain_start(c) + p] !== pattern_bit(c, chain_length(c) - 1 - p)) begin
            content_errors[c] = content_errors[c] + 1;
            if (first_wrong[c] < 0) begin
              first_wrong[c] = p;
            end
            if (content_reported[c] < REPORT_LIMIT) begin
              content_reported[c]++;
              $display("content: chain %0d position %0d holds %b, expected %b", c, p, flop_state[chain_start(c) + p],
                       pattern_bit(c, chain_length(c) - 1 - p));
            end
          end
        end
      end
      scan_in[c] = pattern_bit(c, shifted[c]);
    end
  end

  // VERDICT
  initial begin
    int failed;
    int shortest;
    failed = 0;
    do begin
      @(negedge clk);
      shortest = SHIFTS;
      for (int c = 0; c < CHAINS; c++) begin
        shortest = shifted[c] < shortest ? shifted[c] : shortest;
      end
    end while (shortest < SHIFTS);
    #1;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: length %0d on %0s, %0d shifts, %0d bits compared at scan_out, %0d wrong, %0d flops wrong",
               c, chain_length(c), chain_on_ring(c) ? "ring_clk" : "clk", shifted[c], compared[c], output_errors[c],
               content_errors[c]);
      if (first_wrong[c] >= 0) begin
        $display("break: chain %0d position %0d is the first flop that holds a wrong bit", c, first_wrong[c]);
      end
      if (output_errors[c] != 0 || content_errors[c] != 0 || compared[c] < chain_length(c)) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #((SHIFTS + 10) * SHIFT_PERIOD_NS + RING_PHASE_NS);
    $display("SCAN FAIL: watchdog expired");
    $finish;
  end

endmodule
