module hog_ring_monitor (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       active,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data,
  output int         errors,
  output int         frames_passed,
  output int         bytes_dropped
);

  import hog_pkg::*;

  // INPUT FRAME STATE
  logic       last_in_valid = 1'b0;
  logic [7:0] last_in_data = 8'h00;
  int         last_in_position = 0;
  logic       last_in_replaced = 1'b0;
  logic [7:0] in_stop = 8'h00;
  logic [7:0] in_command = 8'h00;

  // OUTPUT FRAME STATE
  logic last_out_valid = 1'b0;
  int   out_position = 0;

  // RESET RECOVERY
  // Bytes may go missing from the assertion of ring_rst_n until the stop has been out of reset for a few cycles and
  // has seen an idle input cycle. A frame may be cut there, but no frame may start from the middle of an input frame.
  logic drop_allowed = 1'b1;
  int   released_edges = 0;

  // RESET ASSERTION
  // The ring reset is asserted asynchronously, so ring_out_valid is already low at the first ring_clk edge after
  // ring_rst_n falls, and stays low while it is held.
  realtime reset_fall_time = 0.0;

  always @(negedge ring_rst_n) begin
    reset_fall_time = $realtime;
  end

  // COUNTS
  int error_count = 0;
  int frame_count = 0;
  int drop_count = 0;

  assign errors = error_count;
  assign frames_passed = frame_count;
  assign bytes_dropped = drop_count;

  function automatic void report(string what);
    error_count++;
    $display("BENCH FAIL: ring monitor at %0.1f ns: %s", $realtime / 1ns, what);
    $error("ring monitor: %s", what);
  endfunction

  always @(posedge ring_clk) begin
    if (active && ring_rst_n === 1'b0 && $realtime > reset_fall_time && ring_out_valid !== 1'b0) begin
      report("ring_out_valid is high at a ring_clk edge while ring_rst_n is low");
    end
    if (ring_rst_n !== 1'b1) begin
      drop_allowed = 1'b1;
      released_edges = 0;
    end else if (released_edges < 1000) begin
      released_edges++;
    end

    // OUTPUT BYTE AGAINST THE INPUT BYTE OF THE CYCLE BEFORE
    if (active && ring_out_valid === 1'b1) begin
      out_position = last_out_valid ? out_position + 1 : 0;
      if (out_position == 0) begin
        frame_count++;
      end
      if (!last_in_valid) begin
        report("ring_out_valid high without an input byte one cycle earlier");
      end else if (out_position != last_in_position) begin
        report($sformatf("output frame byte %0d carries input frame byte %0d: a frame was passed on from its middle",
                         out_position, last_in_position));
      end else if (!last_in_replaced && ring_out_data !== last_in_data) begin
        report($sformatf("frame byte %0d changed from %02h to %02h", out_position, last_in_data, ring_out_data));
      end
    end else if (active && last_in_valid && !drop_allowed) begin
      drop_count++;
      report($sformatf("input frame byte %0d was not passed on", last_in_position));
    end
    last_out_valid = (ring_out_valid === 1'b1);

    // END OF THE RECOVERY WINDOW
    if (drop_allowed && released_edges >= 5 && !ring_in_valid) begin
      drop_allowed = 1'b0;
    end

    // INPUT BYTE CAPTURED AT THIS EDGE
    if (ring_in_valid) begin
      last_in_position = last_in_valid ? last_in_position + 1 : 0;
      if (last_in_position == 0) begin
        in_stop = ring_in_data;
      end
      if (last_in_position == 1) begin
        in_command = ring_in_data;
      end
      last_in_replaced = (last_in_position >= 4) && (in_stop == RING_STOP_ADDRESS) && (in_command == 8'h00);
    end
    last_in_valid = ring_in_valid;
    last_in_data = ring_in_data;
  end

endmodule
