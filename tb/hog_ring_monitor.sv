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
  output int         bytes_dropped,
  output int         falls_checked
);

  import hog_pkg::*;

  // INPUT FRAME STATE
  logic       last_in_valid = 1'b0;
  logic [7:0] last_in_data = 8'h00;
  int         last_in_position = 0;
  logic       last_in_replaced = 1'b0;
  logic       last_in_passed = 1'b0;     // the stop must pass the byte on
  logic       last_zero_after = 1'b0;    // the stop is in reset after the edge that took the byte
  logic [7:0] in_stop = 8'h00;
  logic [7:0] in_command = 8'h00;

  // OUTPUT FRAME STATE
  logic last_out_valid = 1'b0;
  int   out_position = 0;

  // RING RESET
  // Edges are counted from the fall and from the rise of ring_rst_n, the first edge after either being edge 1. The
  // stop works normally at edges 1 and 2 after the fall and its outputs are 0 after edge 2. It takes no byte before
  // edge 3 after the rise, and from there takes a frame only once its input has been idle at edge 2 or later. A fall
  // or rise in the same time step as an edge may count from that edge or the next, so only what both allow is held.
  realtime edge_time = 0.0;
  realtime fall_time = 0.0;
  realtime rise_time = 0.0;
  int      fall_edges = 1000;
  int      rise_edges = 1000;
  bit      fall_on_edge = 1'b0;
  bit      rise_on_edge = 1'b0;
  bit      aligned = 1'b1;
  bit      fall_with_byte = 1'b0;
  bit      fall_changed = 1'b0;

  always @(negedge ring_rst_n) begin
    fall_time = $realtime;
    fall_edges = 0;
    fall_on_edge = ($realtime == edge_time);
    fall_with_byte = active && ring_out_valid === 1'b1;
    fall_changed = 1'b0;
  end

  always @(posedge ring_rst_n) begin
    rise_time = $realtime;
    rise_edges = 0;
    rise_on_edge = ($realtime == edge_time);
  end

  // COUNTS
  int error_count = 0;
  int frame_count = 0;
  int drop_count = 0;
  int fall_count = 0;

  assign errors = error_count;
  assign frames_passed = frame_count;
  assign bytes_dropped = drop_count;
  assign falls_checked = fall_count;

  function automatic void report(string what);
    error_count++;
    $display("BENCH FAIL: ring monitor at %0.1f ns: %s", $realtime / 1ns, what);
    $error("ring monitor: %s", what);
  endfunction

  // OUTPUTS CHANGE ONLY AT EDGES
  logic       held_valid = 1'b0;
  logic [7:0] held_data = 8'h00;

  always @(ring_out_valid or ring_out_data) begin
    if (active && $realtime != edge_time) begin
      if (fall_edges == 0 && !fall_on_edge) begin
        fall_changed = 1'b1;
        report($sformatf("ring_out_valid/ring_out_data changed from %b/%02h to %b/%02h %0.1f ns after the fall of %s",
                         held_valid, held_data, ring_out_valid, ring_out_data, ($realtime - fall_time) / 1ns,
                         "ring_rst_n, before the next ring_clk edge"));
      end else begin
        report($sformatf("ring_out_valid/ring_out_data changed from %b/%02h to %b/%02h between ring_clk edges",
                         held_valid, held_data, ring_out_valid, ring_out_data));
      end
    end
    held_valid = ring_out_valid;
    held_data = ring_out_data;
  end

  always @(posedge ring_clk) begin
    bit must_pass;
    bit zero_after;

    // EDGE COUNTS
    if (fall_edges == 0 && $realtime == fall_time) begin
      fall_on_edge = 1'b1;
    end else if (fall_edges < 1000) begin
      fall_edges++;
      if (fall_edges == 1 && fall_with_byte && !fall_changed) begin
        fall_count++;
      end
    end
    if (rise_edges == 0 && $realtime == rise_time) begin
      rise_on_edge = 1'b1;
    end else if (rise_edges < 1000) begin
      rise_edges++;
    end
    edge_time = $realtime;

    // OUTPUT AGAINST THE INPUT BYTE OF THE EDGE BEFORE
    if (active && last_zero_after && (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)) begin
      if (ring_rst_n !== 1'b1) begin
        report($sformatf("ring_out_valid is %b and ring_out_data %02h at edge %0d after the fall of ring_rst_n, %s",
                         ring_out_valid, ring_out_data, fall_edges, "both must be 0 from edge 3 while it is low"));
      end else begin
        report($sformatf("ring_out_valid is %b and ring_out_data %02h at edge %0d after the rise of ring_rst_n, %s",
                         ring_out_valid, ring_out_data, rise_edges, "both must be 0 up to edge 3"));
      end
    end else if (active && ring_out_valid === 1'b1) begin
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
    end else if (active && last_in_valid && last_in_passed) begin
      drop_count++;
      report($sformatf("input frame byte %0d was not passed on", last_in_position));
    end
    last_out_valid = (ring_out_valid === 1'b1);

    // WHAT THE STOP DOES WITH THE BYTE AT THIS EDGE
    if (ring_rst_n !== 1'b1) begin
      must_pass = aligned && (fall_edges == 0 || (fall_edges == 1 && !fall_on_edge));
      zero_after = fall_edges >= 2;
      if (zero_after) begin
        aligned = 1'b0;
      end else if (!ring_in_valid) begin
        aligned = 1'b1;
      end
    end else if (rise_edges <= 2) begin
      must_pass = 1'b0;
      zero_after = rise_edges < 2 || !rise_on_edge;
      aligned = 1'b0;
      if (rise_edges == 2 && !ring_in_valid) begin
        aligned = 1'b1;
      end
    end else begin
      must_pass = aligned;
      zero_after = 1'b0;
      if (!ring_in_valid) begin
        aligned = 1'b1;
      end
    end
    last_in_passed = must_pass;
    last_zero_after = zero_after;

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
