// Cell histograms: line partial sums and their read-modify-write into CH0 and CH1.
module hog_cell_hist
  import hog_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // LEVEL AND SAMPLES
  input  logic         level_start,
  input  logic [7:0]   level_cell_cols,
  input  logic         sample_valid,
  input  logic [3:0]   sample_bin,
  input  logic [7:0]   sample_magnitude,
  output logic [6:0]   cell_row_limit,     // highest cell row that may be accumulated

  // NORMALIZER
  input  logic [6:0]   block_rows_done,
  output logic [6:0]   cell_rows_done,
  input  logic         cell_read_request,
  input  logic         cell_read_tag,
  input  logic [8:0]   cell_read_addr,
  output logic         cell_read_grant,
  output logic         cell_read_valid,
  output logic         cell_read_valid_tag,
  output logic [125:0] cell_read_data,

  // CELL BANKS
  output logic         ch_read_en,
  output logic         ch_write_en,
  output logic [8:0]   ch_addr,
  output logic [127:0] ch_write_data,
  input  logic [127:0] ch_read_data
);

  localparam int BINS = 9;
  localparam int PARTIAL_BITS = 11;        // eight samples of at most 255
  localparam logic [8:0] SLOT_CELLS = 9'd160;

  // CELL POSITION
  logic [2:0] sample_in_cell;
  logic [7:0] cell_col;
  logic [2:0] line_in_row;
  logic [8:0] cell_addr;
  logic [8:0] row_base;
  logic [8:0] next_row_base;
  logic       first_sample;
  logic       handoff;
  logic       last_col;

  assign first_sample = (sample_in_cell == 3'd0);
  assign handoff = sample_valid && (sample_in_cell == 3'd7);
  assign last_col = (cell_col == level_cell_cols - 8'd1);
  assign next_row_base = (row_base == 2 * SLOT_CELLS) ? 9'd0 : row_base + SLOT_CELLS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_in_cell <= '0;
      cell_col <= '0;
      line_in_row <= '0;
      cell_addr <= '0;
      row_base <= '0;
    end else if (level_start) begin
      sample_in_cell <= '0;
      cell_col <= '0;
      line_in_row <= '0;
      cell_addr <= '0;
      row_base <= '0;
    end else if (sample_valid) begin
      sample_in_cell <= sample_in_cell + 3'd1;
      if (handoff) begin
        if (!last_col) begin
          cell_col <= cell_col + 8'd1;
          cell_addr <= cell_addr + 9'd1;
        end else begin
          cell_col <= '0;
          line_in_row <= line_in_row + 3'd1;
          if (line_in_row == 3'd7) begin
            row_base <= next_row_base;
            cell_addr <= next_row_base;
          end else begin
            cell_addr <= row_base;
          end
        end
      end
    end
  end

  // LINE PARTIAL SUMS
  // Each bin register is clocked only when its bin is hit, or cleared by the first sample of a cell.
  logic [PARTIAL_BITS-1:0] partial [BINS];
  logic [PARTIAL_BITS-1:0] sample_sum;

  assign sample_sum = (first_sample ? '0 : partial[sample_bin]) + PARTIAL_BITS'(sample_magnitude);

  for (genvar b = 0; b < BINS; b++) begin : g_partial
    logic                    bin_clk;
    logic [PARTIAL_BITS-1:0] bin_total;

    hog_clock_gate u_gate (
      .clk       (clk),
      .enable    (sample_valid && (first_sample || (sample_bin == 4'(b)))),
      .scan_en   (scan_en),
      .gated_clk (bin_clk)
    );

    always_ff @(posedge bin_clk) begin
      bin_total <= (sample_bin == 4'(b)) ? sample_sum : '0;
    end

    assign partial[b] = bin_total;
  end

  // CELL UPDATE
  logic [PARTIAL_BITS-1:0] update [BINS];
  logic                    update_row_end;
  logic [8:0]              update_addr;
  logic                    update_clk;

  hog_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (handoff),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk) begin
    for (int b = 0; b < BINS; b++) begin
      update[b] <= (sample_bin == 4'(b)) ? sample_sum : partial[b];
    end
    update_row_end <= (line_in_row == 3'd7) && last_col;
    update_addr <= cell_addr;
  end

  // BANK PORT
  // The update reads the cell in the cycle after the handoff, and writes the sum two cycles
  // later while the read data sits in the bank registers. The cycle between is free for the
  // normalizer, whose reads are granted only when the update does not need the next cycle.
  logic read_stage1;
  logic read_stage2;
  logic write_add;
  logic grant_stage1;
  logic grant_stage2;
  logic tag_stage1;
  logic tag_stage2;

  assign cell_read_grant = cell_read_request && !handoff && !read_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_read_en <= 1'b0;
      ch_write_en <= 1'b0;
      ch_addr <= '0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      write_add <= 1'b0;
      grant_stage1 <= 1'b0;
      grant_stage2 <= 1'b0;
      cell_read_valid <= 1'b0;
      tag_stage1 <= 1'b0;
      tag_stage2 <= 1'b0;
      cell_read_valid_tag <= 1'b0;
    end else begin
      ch_read_en <= (handoff && (line_in_row != 3'd0)) || cell_read_grant;
      ch_write_en <= (handoff && (line_in_row == 3'd0)) || read_stage2;
      if (handoff) begin
        ch_addr <= cell_addr;
      end else if (read_stage2) begin
        ch_addr <= update_addr;
      end else if (cell_read_grant) begin
        ch_addr <= cell_read_addr;
      end
      read_stage1 <= handoff && (line_in_row != 3'd0);
      read_stage2 <= read_stage1;
      write_add <= read_stage2;
      grant_stage1 <= cell_read_grant;
      grant_stage2 <= grant_stage1;
      cell_read_valid <= grant_stage2;
      tag_stage1 <= cell_read_tag;
      tag_stage2 <= tag_stage1;
      cell_read_valid_tag <= tag_stage2;
    end
  end

  always_comb begin
    ch_write_data = '0;
    for (int b = 0; b < BINS; b++) begin
      ch_write_data[BIN_BITS * b +: BIN_BITS] = (write_add ? ch_read_data[BIN_BITS * b +: BIN_BITS] : '0)
                                               + BIN_BITS'(update[b]);
    end
  end

  assign cell_read_data = ch_read_data[125:0];

  // ROW HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_rows_done <= '0;
      cell_row_limit <= 7'd2;
    end else begin
      if (level_start) begin
        cell_rows_done <= '0;
      end else if (read_stage2 && update_row_end) begin
        cell_rows_done <= cell_rows_done + 7'd1;
      end
      cell_row_limit <= block_rows_done + 7'd2;
    end
  end

endmodule
