// Strip sequencer: table reads and writes, lane stage control and the strip boundary waits.
module hog_sequencer
  import hog_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // STRIPS FROM THE NORMALIZER
  input  logic        strip_valid,
  input  logic [3:0]  strip_level,
  input  logic [6:0]  strip_row,
  input  logic [7:0]  strip_col,
  input  logic [7:0]  strip_block_cols,
  input  logic [6:0]  strip_block_rows,
  input  logic        strip_last,
  output logic        strip_take,

  // DETECTION QUEUE
  input  logic [4:0]  queue_level,

  // TABLE WRITES
  input  logic        table_write,
  input  logic [10:0] table_addr,
  input  logic [63:0] table_data,

  // TABLE BANKS
  output logic        tb_read_en,
  output logic        tb0_write_en,
  output logic        tb1_write_en,
  output logic [9:0]  tb_addr,
  output logic [63:0] tb_write_data,

  // LANE STAGES
  output logic        feature_rotate,
  output logic        stage_enable,
  output logic        sum_enable,
  output logic        sum_first,

  // ACCUMULATOR UPDATES
  output logic        sum_copy,
  output logic        update_valid,
  output logic [3:0]  update_wr,
  output logic [2:0]  update_wc,
  output logic [3:0]  update_level,
  output logic [6:0]  update_row,
  output logic [7:0]  update_col,
  output logic [7:0]  update_block_cols,
  output logic [6:0]  update_block_rows,
  input  logic        acc_busy,

  output logic        scorer_idle
);

  localparam int LAST_ADDRESS = CYCLES_PER_STRIP - 1;
  localparam int LAST_COLUMN = WORDS_PER_POSITION - 1;
  localparam int ROOM_LEVEL = QUEUE_DEPTH - LANES;   // highest fill level that leaves LANES entries free
  localparam int DEPTH = 5;                           // bank sampling edge to lane sum

  typedef enum logic [1:0] {
    WAIT_STRIP,
    SCORE,
    HOLD,
    DRAIN
  } state_t;

  // ADDRESS STAGE
  state_t     state;
  state_t     state_next;
  logic [9:0] address;
  logic [9:0] address_next;
  logic [4:0] column;
  logic [4:0] column_next;
  logic       level_open;
  logic       issue;
  logic       issue_drain;
  logic       start;
  logic       room;
  logic       next_strip;
  logic       table_access;

  // STRIP FIELDS
  logic [3:0] strip_level_q;
  logic [6:0] strip_row_q;
  logic [7:0] strip_col_q;
  logic [7:0] strip_block_cols_q;
  logic [6:0] strip_block_rows_q;
  logic       strip_last_q;

  // The queue only empties between a strip's final update and the next
  // boundary, so a room flag one cycle old is safe, and it keeps the queue's
  // wire off the bank address path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= queue_level <= 5'(ROOM_LEVEL);
    end
  end

  assign next_strip = strip_valid && !strip_last_q;

  // At the end of a strip the sequencer holds until LANES queue entries are
  // free, because the next position carries the strip's final update. Without
  // a next strip, one drain position carries that update instead.
  always_comb begin
    state_next = state;
    issue = 1'b0;
    issue_drain = 1'b0;
    start = 1'b0;
    address_next = address + 10'd1;
    column_next = (column == 5'(LAST_COLUMN)) ? 5'd0 : column + 5'd1;

    case (state)
      WAIT_STRIP: begin
        if (strip_valid && !table_write) begin
          start = 1'b1;
        end
      end

      SCORE: begin
        if (address != 10'(LAST_ADDRESS)) begin
          issue = 1'b1;
        end else if (!room) begin
          state_next = HOLD;
        end else if (next_strip) begin
          start = 1'b1;
        end else begin
          issue_drain = 1'b1;
        end
      end

      HOLD: begin
        if (room && next_strip) begin
          start = 1'b1;
        end else if (room) begin
          issue_drain = 1'b1;
        end
      end

      DRAIN: begin
        if (column != 5'(LAST_COLUMN)) begin
          issue = 1'b1;
          issue_drain = 1'b1;
        end else if (next_strip) begin
          start = 1'b1;
        end else begin
          state_next = WAIT_STRIP;
        end
      end
    endcase

    if (start) begin
      issue = 1'b1;
      state_next = SCORE;
    end

    if (issue_drain) begin
      issue = 1'b1;
      state_next = DRAIN;
    end

    if (start || (issue_drain && state != DRAIN)) begin
      address_next = 10'd0;
      column_next = 5'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_STRIP;
      address <= '0;
      column <= '0;
      level_open <= 1'b0;
      strip_take <= 1'b0;
    end else begin
      state <= state_next;
      strip_take <= start;
      if (issue) begin
        address <= address_next;
        column <= column_next;
      end
      if (start) begin
        level_open <= 1'b1;
      end else if (state == DRAIN && state_next == WAIT_STRIP && strip_last_q) begin
        level_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_last_q <= 1'b0;
    end else if (start) begin
      strip_last_q <= strip_last;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      strip_level_q <= strip_level;
      strip_row_q <= strip_row;
      strip_col_q <= strip_col;
      strip_block_cols_q <= strip_block_cols;
      strip_block_rows_q <= strip_block_rows;
    end
  end

  // TABLE BANK PORT
  // The banks sample the next address and read enable, so the macro's input
  // latch is the address register and a read costs no extra edge.
  assign table_access = state == WAIT_STRIP && !level_open && table_write;
  assign tb_read_en = issue;
  assign tb0_write_en = table_access && !table_addr[10];
  assign tb1_write_en = table_access && table_addr[10];
  assign tb_addr = table_access ? table_addr[9:0] : address_next;
  assign tb_write_data = table_data;

  // STAGE TAGS
  // Index d describes the word d edges after its bank read. A word never
  // waits inside the pipeline. A wait stops the reads, and the words already
  // read run on into the lane sums, which then hold.
  logic [DEPTH:1] tag_valid;
  logic [DEPTH:1] tag_first;
  logic [DEPTH:1] tag_strip_start;
  logic [DEPTH:1] tag_drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_first <= '0;
      tag_strip_start <= '0;
      tag_drain <= '0;
    end else begin
      tag_valid <= {tag_valid[DEPTH-1:1], issue};
      tag_first <= {tag_first[DEPTH-1:1], issue && column_next == 5'd0};
      tag_strip_start <= {tag_strip_start[DEPTH-1:1], start};
      tag_drain <= {tag_drain[DEPTH-1:1], issue_drain};
    end
  end

  assign feature_rotate = tag_valid[2];
  assign stage_enable = tag_valid[2] || tag_valid[3] || tag_valid[4];
  assign sum_enable = tag_valid[5];
  assign sum_first = tag_first[5];
  assign sum_copy = tag_valid[5] && tag_first[5];

  // LANE SUM POSITION
  // The first word of a position replaces the lane sums, so the sums of the
  // position before go to the accumulator on that edge.
  logic       sum_open;
  logic       sum_drain;
  logic [3:0] sum_wr;
  logic [2:0] sum_wc;
  logic [3:0] sum_level;
  logic [6:0] sum_row;
  logic [7:0] sum_col;
  logic [7:0] sum_block_cols;
  logic [6:0] sum_block_rows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_open <= 1'b0;
      sum_drain <= 1'b0;
      sum_wr <= '0;
      sum_wc <= '0;
      update_valid <= 1'b0;
    end else begin
      update_valid <= sum_copy && sum_open && !sum_drain;
      if (sum_copy) begin
        sum_open <= 1'b1;
        sum_drain <= tag_drain[5];
        if (tag_strip_start[5]) begin
          sum_wr <= '0;
          sum_wc <= '0;
        end else if (sum_wc == 3'd4) begin
          sum_wr <= sum_wr + 4'd1;
          sum_wc <= '0;
        end else begin
          sum_wc <= sum_wc + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_copy && tag_strip_start[5]) begin
      sum_level <= strip_level_q;
      sum_row <= strip_row_q;
      sum_col <= strip_col_q;
      sum_block_cols <= strip_block_cols_q;
      sum_block_rows <= strip_block_rows_q;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_copy) begin
      update_wr <= sum_wr;
      update_wc <= sum_wc;
      update_level <= sum_level;
      update_row <= sum_row;
      update_col <= sum_col;
      update_block_cols <= sum_block_cols;
      update_block_rows <= sum_block_rows;
    end
  end

  // IDLE
  assign scorer_idle = state == WAIT_STRIP && !level_open && tag_valid == '0 && !update_valid && !acc_busy;

  // LATENCY CHECKS
  // Every word read reaches the lane sums on the fifth edge after the banks
  // sample its address, and the first word of a position arrives with the
  // first flag.
  read_to_sum : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(tb_read_en, DEPTH) || sum_enable);

  first_to_sum : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(tb_read_en && tb_addr == 10'd0, DEPTH) || sum_copy);

endmodule
