// Detection record queue with first-word fall-through, fill level and flags.
module hog_det_queue
  import hog_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // RECORDS IN
  input  logic        record_push,
  input  logic [63:0] record_data,
  input  logic        marker_select,
  input  logic [63:0] marker_record,
  output logic        marker_taken,

  // DETECTION STREAM
  output logic [63:0] det_tdata,
  output logic        det_tvalid,
  input  logic        det_tready,

  // FILL STATE
  output logic [4:0]  queue_level,
  output logic        queue_empty,
  output logic        queue_almost_empty,
  output logic        queue_almost_full,
  output logic        queue_full
);

  // The head record sits in the output register, so det_tdata leaves a flop
  // and the store behind it holds one entry less than the queue.
  localparam int STORE_DEPTH = QUEUE_DEPTH - 1;
  localparam logic [4:0] ALMOST_FULL_LEVEL = 5'(QUEUE_DEPTH - LANES + 1);

  logic [3:0]  read_slot;
  logic [3:0]  write_slot;
  logic [63:0] store [STORE_DEPTH];    // entry outputs
  logic [4:0]  level_next;
  logic        pop;
  logic        push;
  logic [63:0] write_data;
  logic        push_accept;
  logic        store_empty;
  logic        output_free;
  logic        load_from_store;
  logic        load_from_push;
  logic        store_write;
  logic        output_load;
  logic        output_clk;

  function automatic logic [3:0] next_slot(input logic [3:0] slot);
    return (slot == 4'(STORE_DEPTH - 1)) ? 4'd0 : slot + 4'd1;
  endfunction

  // TRANSFER DECISIONS
  // No window record is pushed while the marker is selected, so the select
  // alone steers the write port.
  assign pop = det_tvalid & det_tready;
  assign push = record_push | marker_select;
  assign write_data = marker_select ? marker_record : record_data;
  assign push_accept = push & (~queue_full | pop);
  assign marker_taken = marker_select & (~queue_full | pop);
  assign store_empty = queue_level <= 5'd1;
  assign output_free = ~det_tvalid | pop;
  assign load_from_store = output_free & ~store_empty;
  assign load_from_push = output_free & store_empty & push_accept;
  assign store_write = push_accept & ~load_from_push;
  assign output_load = load_from_store | load_from_push;

  always_comb begin
    level_next = queue_level;
    if (push_accept && !pop) begin
      level_next = queue_level + 5'd1;
    end else if (pop && !push_accept) begin
      level_next = queue_level - 5'd1;
    end
  end

  // POINTERS, LEVEL AND FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 4'd0;
      write_slot <= 4'd0;
      queue_level <= 5'd0;
      det_tvalid <= 1'b0;
      queue_empty <= 1'b1;
      queue_almost_empty <= 1'b1;
      queue_almost_full <= 1'b0;
      queue_full <= 1'b0;
    end else begin
      if (load_from_store) begin
        read_slot <= next_slot(read_slot);
      end
      if (store_write) begin
        write_slot <= next_slot(write_slot);
      end
      queue_level <= level_next;
      det_tvalid <= level_next != 5'd0;
      queue_empty <= level_next == 5'd0;
      queue_almost_empty <= level_next <= 5'(QUEUE_ALMOST_EMPTY);
      queue_almost_full <= level_next >= ALMOST_FULL_LEVEL;
      queue_full <= level_next == 5'(QUEUE_DEPTH);
    end
  end

  // STORE ENTRIES
  // A push and a pop on a full queue write the slot that is being read, which
  // is safe because the output register takes the old word at the same edge.
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry;

    hog_clock_gate u_gate (
      .clk       (clk),
      .enable    (store_write && write_slot == 4'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign store[i] = entry;
  end

  // OUTPUT REGISTER
  hog_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (load_from_store) begin
      det_tdata <= store[read_slot];
    end else begin
      det_tdata <= write_data;
    end
  end

  // The scorer waits for LANES free entries, so a window record never meets a
  // full queue without a pop. The marker waits for a free entry instead.
  a_no_overflow : assert property (@(posedge clk) !record_push || !queue_full || det_tready);

endmodule
