// Shift network, window accumulators and threshold compare.
module hog_window_acc
  import hog_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // LANE SUMS
  input  logic [LANES*LANE_SUM_BITS-1:0] lane_sums,
  input  logic                           sum_copy,

  // UPDATES FROM THE SEQUENCER
  input  logic                           update_valid,
  input  logic [3:0]                     update_wr,
  input  logic [2:0]                     update_wc,
  input  logic [3:0]                     update_level,
  input  logic [6:0]                     update_row,
  input  logic [7:0]                     update_col,
  input  logic [7:0]                     update_block_cols,
  input  logic [6:0]                     update_block_rows,
  input  logic [SCORE_BITS-1:0]          threshold,
  output logic                           acc_busy,

  // ACCUMULATOR BANKS
  output logic                           wa_read_en,
  output logic                           wa_write_en,
  output logic [8:0]                     wa_addr,
  output logic [127:0]                   wa_write_data,
  input  logic [127:0]                   wa_read_data,

  // DETECTION RECORDS
  output logic                           record_push,
  output logic [63:0]                    record_data
);

  localparam int POSITION_ROWS = 11;
  localparam int POSITION_COLUMNS = POSITIONS / POSITION_ROWS;
  localparam int SHIFT = POSITION_COLUMNS - 1;              // largest column offset
  localparam int SPAN = LANES + SHIFT;                      // last columns of the group before, then the strip's group
  localparam int BLOCK_COLS_MAX = MAX_WIDTH / 8 - 1;
  localparam int GROUPS = (BLOCK_COLS_MAX - 1) / LANES + 1;
  localparam int WORD_SLOTS = 128 / SCORE_BITS;
  localparam int GROUP_WORDS = (LANES <= WORD_SLOTS) ? 1 : 2;
  localparam int UPPER_SLOTS = (GROUP_WORDS == 1) ? LANES
                               : (LANES - WORD_SLOTS > SHIFT) ? LANES - WORD_SLOTS : SHIFT;
  localparam int LOWER_SLOTS = LANES - UPPER_SLOTS;
  localparam int ROW_STRIDE = GROUPS * GROUP_WORDS;
  localparam int ACCESSES = GROUP_WORDS + 1;
  localparam int DATA_STEP = 3;                             // a word read at step a is in wa_read_data at step a + 3
  localparam int SCAN_STEP = DATA_STEP + 1;
  localparam int LAST_STEP = SCAN_STEP + LANES - 1;

  // WORD LAYOUT
  // A group takes one word when its LANES scores fit 128 bits, else two, and
  // slot m of a word sits at bits 20 m. The last word of a group holds at
  // least its last four columns, so the group before costs one access.
  // Access 0 is that word, accesses 1 and 2 are the words of the strip's
  // group, and columns are counted from the start of the group before.
  function automatic int access_base(int access);
    if (access == 0) begin
      return LANES - UPPER_SLOTS;
    end else if (access == 1) begin
      return LANES;
    end
    return LANES + LOWER_SLOTS;
  endfunction

  function automatic int access_slots(int access);
    if (access == 1 && GROUP_WORDS == 2) begin
      return LOWER_SLOTS;
    end
    return UPPER_SLOTS;
  endfunction

  function automatic int final_access(int lane);
    if (lane < SHIFT) begin
      return 0;
    end else if (GROUP_WORDS == 1 || lane - SHIFT < LOWER_SLOTS) begin
      return 1;
    end
    return 2;
  endfunction

  // INPUT REGISTER
  logic signed [LANE_SUM_BITS-1:0] lane_input [LANES];

  always_ff @(posedge clk) begin
    if (sum_copy) begin
      for (int i = 0; i < LANES; i++) begin
        lane_input[i] <= lane_sums[i * LANE_SUM_BITS +: LANE_SUM_BITS];
      end
    end
  end

  // SHIFT NETWORK
  // Output r holds window column c0 + r - 4 of the update's row, taken from
  // lane r - 4 + wc. A lane past the row's last block always lands on a column
  // at or past WC, so the column test masks it as well.
  logic signed [LANE_SUM_BITS-1:0] shift_next [SPAN];
  logic [SPAN-1:0]                 column_valid;
  logic signed [LANE_SUM_BITS-1:0] shift_sum [SPAN];
  logic [SPAN-1:0]                 shift_valid;

  always_comb begin
    for (int r = 0; r < SPAN; r++) begin
      shift_next[r] = '0;
      for (int w = 0; w <= SHIFT; w++) begin
        if (r - SHIFT + w >= 0 && r - SHIFT + w < LANES && update_wc == 3'(w)) begin
          shift_next[r] = lane_input[r - SHIFT + w];
        end
      end
      column_valid[r] = 9'(update_col) + 9'(r) >= 9'(SHIFT)
                        && 9'(update_col) + 9'(r) < 9'(update_block_cols);
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      for (int r = 0; r < SPAN; r++) begin
        shift_sum[r] <= shift_next[r];
      end
      shift_valid <= column_valid;
    end
  end

  // UPDATE CONTEXT
  logic       row_valid;
  logic [6:0] window_row;
  logic       ctx_first;
  logic       ctx_final;
  logic       ctx_previous;
  logic [3:0] ctx_level;
  logic [6:0] ctx_window_row;
  logic [3:0] ctx_row_slot;
  logic [4:0] ctx_group;
  logic [7:0] ctx_col;

  assign window_row = update_row - 7'(update_wr);
  assign row_valid = update_row >= 7'(update_wr)
                     && 8'(update_row) + 8'(POSITION_ROWS - 1) < 8'(update_block_rows) + 8'(update_wr);

  always_ff @(posedge clk) begin
    if (update_valid) begin
      ctx_first <= update_wr == 4'd0 && update_wc == 3'd0;
      ctx_final <= update_wr == 4'(POSITION_ROWS - 1) && update_wc == 3'(SHIFT);
      ctx_previous <= update_wc != 3'd0 && update_col != 8'd0;
      ctx_level <= update_level;
      ctx_window_row <= window_row;
      ctx_row_slot <= 4'(window_row % 7'(POSITION_ROWS));
      ctx_group <= 5'(update_col / 8'(LANES));
      ctx_col <= update_col;
    end
  end

  // STEP COUNTER
  // An update whose window row lies outside the level starts no steps, so
  // it neither touches the banks nor sends records.
  logic       running;
  logic [4:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
    end else if (update_valid && row_valid) begin
      running <= 1'b1;
      step <= '0;
    end else if (running) begin
      running <= step != 5'(LAST_STEP);
      step <= step + 5'd1;
    end
  end

  // READ AND WRITE ORDER
  // The read of access a is issued at step a and its write at step a + 3,
  // once its word has come through the bank's capture register. The first
  // position writes without reading, and the last reads without writing,
  // since its slots are free once the scores have left.
  logic [8:0] base_address;
  logic [4:0] data_access;
  logic       read_next;
  logic       write_next;

  assign base_address = 9'(ctx_row_slot * ROW_STRIDE) + 9'(ctx_group * GROUP_WORDS);
  assign data_access = step - 5'(DATA_STEP);
  assign read_next = running && step < 5'(ACCESSES) && (step != 5'd0 || ctx_previous) && !ctx_first;
  assign write_next = running && step >= 5'(DATA_STEP) && step < 5'(DATA_STEP + ACCESSES)
                      && (data_access != 5'd0 || ctx_previous) && !ctx_final;

  // WORD UPDATE
  logic signed [SCORE_BITS-1:0] word_old [WORD_SLOTS];
  logic signed [SCORE_BITS-1:0] word_addend [WORD_SLOTS];
  logic signed [SCORE_BITS-1:0] word_new [WORD_SLOTS];
  logic [127:0]                 word_data;

  always_comb begin
    word_data = '0;
    for (int m = 0; m < WORD_SLOTS; m++) begin
      word_old[m] = ctx_first ? '0 : wa_read_data[m * SCORE_BITS +: SCORE_BITS];
      word_addend[m] = '0;
      for (int a = 0; a < ACCESSES; a++) begin
        if (m < access_slots(a) && access_base(a) + m - LANES + SHIFT >= 0 && access_base(a) + m - LANES + SHIFT < SPAN
            && data_access == 5'(a) && shift_valid[access_base(a) + m - LANES + SHIFT]) begin
          word_addend[m] = SCORE_BITS'(shift_sum[access_base(a) + m - LANES + SHIFT]);
        end
      end
      word_new[m] = word_old[m] + word_addend[m];
      word_data[m * SCORE_BITS +: SCORE_BITS] = word_new[m];
    end
  end

  // BANK PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wa_read_en <= 1'b0;
      wa_write_en <= 1'b0;
    end else begin
      wa_read_en <= read_next;
      wa_write_en <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_next) begin
      wa_addr <= base_address + 9'(step) - 9'd1;
    end else if (write_next) begin
      wa_addr <= base_address + 9'(data_access) - 9'd1;
      wa_write_data <= word_data;
    end
  end

  // FINAL SCORES
  logic signed [SCORE_BITS-1:0] score [LANES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (ctx_final && data_access == 5'(final_access(i))) begin
        score[i] <= word_new[LANES - SHIFT + i - access_base(final_access(i))];
      end
    end
  end

  // RECORDS
  // Lane i of the last position holds window column c0 + i - 4, so taking the
  // lanes in order sends the row's records in increasing column order.
  logic [4:0]                   scan_lane;
  logic                         scan_active;
  logic signed [SCORE_BITS-1:0] scan_score;
  logic                         scan_valid;
  logic                         push_next;

  assign scan_lane = step - 5'(SCAN_STEP);
  assign scan_active = running && ctx_final && step >= 5'(SCAN_STEP);

  always_comb begin
    scan_score = '0;
    scan_valid = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (scan_lane == 5'(i)) begin
        scan_score = score[i];
        scan_valid = shift_valid[i];
      end
    end
  end

  assign push_next = scan_active && scan_valid && scan_score >= $signed(threshold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_push <= 1'b0;
    end else begin
      record_push <= push_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push_next) begin
      record_data <= {4'd0, ctx_level, 12'(ctx_window_row), 12'(ctx_col) + 12'(scan_lane) - 12'(SHIFT),
                      {(32 - SCORE_BITS){scan_score[SCORE_BITS-1]}}, scan_score};
    end
  end

  assign acc_busy = running || record_push;

endmodule
