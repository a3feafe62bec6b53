// Block normalizer: block sums, reciprocal, features and the strip handover to the lane shadows.
module hog_normalizer
  import hog_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // LEVEL
  input  logic             level_start,
  input  logic [3:0]       level_index,
  input  logic [7:0]       level_cell_cols,
  input  logic [6:0]       level_cell_rows,
  input  logic             gradient_busy,
  output logic             front_idle,

  // CELL READS
  input  logic [6:0]       cell_rows_done,
  output logic [6:0]       block_rows_done,
  output logic             cell_read_request,
  output logic             cell_read_tag,     // 1 for the feature engine, 0 for the sum engine
  output logic [8:0]       cell_read_addr,
  input  logic             cell_read_grant,
  input  logic             cell_read_valid,
  input  logic             cell_read_valid_tag,
  input  logic [125:0]     cell_read_data,

  // LANE SHADOWS AND STRIP
  output logic [LANES-1:0] shadow_shift,
  output logic [7:0]       shadow_byte,
  output logic             strip_valid,
  output logic [3:0]       strip_level,
  output logic [6:0]       strip_row,
  output logic [7:0]       strip_col,
  output logic [7:0]       strip_block_cols,
  output logic [6:0]       strip_block_rows,
  output logic             strip_last,
  input  logic             strip_take
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int BINS = 9;
  localparam int RECIPROCAL_BITS = 19;     // 2^24 / 64 at most
  localparam logic [8:0] SLOT_CELLS = 9'd160;

  // LEVEL
  logic [7:0] block_cols;
  logic [6:0] block_rows;
  logic       level_busy;

  assign strip_block_cols = block_cols;
  assign strip_block_rows = block_rows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_cols <= '0;
      block_rows <= '0;
      strip_level <= '0;
    end else if (level_start) begin
      block_cols <= level_cell_cols - 8'd1;
      block_rows <= level_cell_rows - 7'd1;
      strip_level <= level_index;
    end
  end

  function automatic logic [8:0] slot_base(input logic [1:0] slot);
    case (slot)
      2'd0: return 9'd0;
      2'd1: return SLOT_CELLS;
      default: return 2 * SLOT_CELLS;
    endcase
  endfunction

  function automatic logic [1:0] slot_after(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // Address of cell quarter (0 to 3) of the block at column col, with the slots of its two cell rows.
  function automatic logic [8:0] cell_address(input logic [1:0] upper_slot, input logic [7:0] col,
                                              input logic [1:0] quarter);
    logic [1:0] slot;
    slot = quarter[1] ? slot_after(upper_slot) : upper_slot;
    return slot_base(slot) + {1'b0, col} + {8'd0, quarter[0]};
  endfunction

  // SUM ENGINE
  // Reads the four cells of the next block, sums their 36 values and divides 2^24 by S + 64.
  // The quotient waits in the reciprocal register until the feature engine takes it.
  typedef enum logic [2:0] {
    SUM_IDLE,
    SUM_ROWS,
    SUM_READ,
    SUM_COLLECT,
    SUM_DIVIDE_WAIT,
    SUM_DIVIDE
  } sum_state_t;

  sum_state_t sum_state;
  logic [6:0] sum_row;
  logic [1:0] sum_slot;
  logic [7:0] sum_col;
  logic [1:0] sum_cell;
  logic [2:0] sum_landed;
  logic [16:0] block_sum;       // S + 64
  logic [15:0] cell_total;
  logic        cell_total_valid;
  logic [15:0] divisor;
  logic [16:0] remainder;
  logic [4:0]  divide_count;
  logic [RECIPROCAL_BITS-1:0] reciprocal;
  logic        reciprocal_valid;
  logic        reciprocal_take;
  logic        sum_request;
  logic        sum_grant;
  logic        sum_last_block;
  logic        sum_row_end;
  logic        sum_land;
  logic        sum_final;       // the block being divided is the level's last

  assign sum_request = (sum_state == SUM_READ);
  assign sum_last_block = (sum_row == block_rows - 7'd1) && (sum_col == block_cols - 8'd1);
  assign sum_row_end = (sum_col == block_cols - 8'd1);
  assign sum_land = cell_read_valid && !cell_read_valid_tag;

  // Nine bins of one cell in one carry-save tree.
  function automatic logic [15:0] cell_bin_total(input logic [125:0] bins_in);
    logic [15:0] terms [BINS];
    logic [15:0] s0;
    logic [15:0] c0;
    logic [15:0] s1;
    logic [15:0] c1;
    logic [15:0] s2;
    logic [15:0] c2;
    logic [15:0] s3;
    logic [15:0] c3;
    logic [15:0] s4;
    logic [15:0] c4;
    logic [15:0] s5;
    logic [15:0] c5;
    logic [15:0] s6;
    logic [15:0] c6;
    for (int b = 0; b < BINS; b++) begin
      terms[b] = {2'b00, bins_in[BIN_BITS * b +: BIN_BITS]};
    end
    s0 = terms[0] ^ terms[1] ^ terms[2];
    c0 = {((terms[0][14:0] & terms[1][14:0]) | (terms[0][14:0] & terms[2][14:0]) | (terms[1][14:0] & terms[2][14:0])), 1'b0};
    s1 = terms[3] ^ terms[4] ^ terms[5];
    c1 = {((terms[3][14:0] & terms[4][14:0]) | (terms[3][14:0] & terms[5][14:0]) | (terms[4][14:0] & terms[5][14:0])), 1'b0};
    s2 = terms[6] ^ terms[7] ^ terms[8];
    c2 = {((terms[6][14:0] & terms[7][14:0]) | (terms[6][14:0] & terms[8][14:0]) | (terms[7][14:0] & terms[8][14:0])), 1'b0};
    s3 = s0 ^ c0 ^ s1;
    c3 = {((s0[14:0] & c0[14:0]) | (s0[14:0] & s1[14:0]) | (c0[14:0] & s1[14:0])), 1'b0};
    s4 = c1 ^ s2 ^ c2;
    c4 = {((c1[14:0] & s2[14:0]) | (c1[14:0] & c2[14:0]) | (s2[14:0] & c2[14:0])), 1'b0};
    s5 = s3 ^ c3 ^ s4;
    c5 = {((s3[14:0] & c3[14:0]) | (s3[14:0] & s4[14:0]) | (c3[14:0] & s4[14:0])), 1'b0};
    s6 = s5 ^ c5 ^ c4;
    c6 = {((s5[14:0] & c5[14:0]) | (s5[14:0] & c4[14:0]) | (c5[14:0] & c4[14:0])), 1'b0};
    return s6 + c6;
  endfunction

  always_ff @(posedge clk) begin
    if (sum_land) begin
      cell_total <= cell_bin_total(cell_read_data);
    end
  end

  logic [17:0] trial;

  assign trial = {remainder, 1'b0} - {2'b00, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_state <= SUM_IDLE;
      sum_row <= '0;
      sum_slot <= '0;
      sum_col <= '0;
      sum_cell <= '0;
      sum_landed <= '0;
      block_sum <= '0;
      cell_total_valid <= 1'b0;
      divisor <= '0;
      remainder <= '0;
      divide_count <= '0;
      reciprocal <= '0;
      reciprocal_valid <= 1'b0;
      sum_final <= 1'b0;
    end else begin
      cell_total_valid <= sum_land;
      if (reciprocal_take) begin
        reciprocal_valid <= 1'b0;
      end
      if (cell_total_valid) begin
        block_sum <= block_sum + {1'b0, cell_total};
        sum_landed <= sum_landed + 3'd1;
      end

      case (sum_state)
        SUM_IDLE: begin
          if (level_start) begin
            sum_state <= SUM_ROWS;
            sum_row <= '0;
            sum_slot <= '0;
            sum_col <= '0;
          end
        end

        SUM_ROWS: begin
          if (cell_rows_done >= sum_row + 7'd2) begin
            sum_state <= SUM_READ;
            sum_cell <= '0;
            sum_landed <= '0;
            block_sum <= 17'd64;
          end
        end

        SUM_READ: begin
          if (sum_grant) begin
            sum_cell <= sum_cell + 2'd1;
            if (sum_cell == 2'd3) begin
              sum_state <= SUM_COLLECT;
            end
          end
        end

        SUM_COLLECT: begin
          if (sum_landed == 3'd4) begin
            sum_state <= SUM_DIVIDE_WAIT;
          end
        end

        SUM_DIVIDE_WAIT: begin
          if (!reciprocal_valid) begin
            sum_state <= SUM_DIVIDE;
            divisor <= block_sum[15:0];
            remainder <= 17'd32;
            divide_count <= '0;
            sum_final <= sum_last_block;
            if (sum_last_block) begin
              sum_col <= '0;
            end else if (sum_row_end) begin
              sum_col <= '0;
              sum_row <= sum_row + 7'd1;
              sum_slot <= slot_after(sum_slot);
            end else begin
              sum_col <= sum_col + 8'd1;
            end
          end
        end

        default: begin
          // Restoring division, one quotient bit a cycle, most significant first.
          divide_count <= divide_count + 5'd1;
          if (!trial[17]) begin
            remainder <= trial[16:0];
          end else begin
            remainder <= {remainder[15:0], 1'b0};
          end
          reciprocal <= {reciprocal[RECIPROCAL_BITS-2:0], !trial[17]};
          if (divide_count == 5'(RECIPROCAL_BITS - 1)) begin
            reciprocal_valid <= 1'b1;
            if (sum_final) begin
              sum_state <= SUM_IDLE;
            end else begin
              sum_state <= SUM_ROWS;
            end
          end
        end
      endcase
    end
  end

  // FEATURE ENGINE, CELL FETCH
  // One cell buffer feeds the multiplier. The next cell is fetched once the buffer is empty
  // or its last four bins are being issued, so the data arrives after bin 8 has left. A new
  // block is fetched only after its reciprocal is ready, which shows that its rows are complete.
  logic [6:0] fetch_row;
  logic [1:0] fetch_slot;
  logic [7:0] fetch_col;
  logic [1:0] fetch_cell;
  logic       fetch_active;
  logic       fetch_flight;
  logic       fetch_request;
  logic       fetch_grant;
  logic       fetch_last_block;
  logic       fetch_row_end;
  logic       fetch_land;

  logic [125:0] cell_buffer;
  logic         buffer_full;
  logic [3:0]   issue_bin;
  logic         issue;

  assign fetch_last_block = (fetch_row == block_rows - 7'd1) && (fetch_col == block_cols - 8'd1);
  assign fetch_row_end = (fetch_col == block_cols - 8'd1);
  assign fetch_land = cell_read_valid && cell_read_valid_tag;
  assign fetch_request = fetch_active && !fetch_flight
                      && (!buffer_full || (issue && (issue_bin >= 4'd5)))
                      && ((fetch_cell != 2'd0) || reciprocal_valid);

  assign cell_read_request = fetch_request || sum_request;
  assign cell_read_tag = fetch_request;
  assign cell_read_addr = fetch_request ? cell_address(fetch_slot, fetch_col, fetch_cell)
                                        : cell_address(sum_slot, sum_col, sum_cell);
  assign fetch_grant = cell_read_grant && fetch_request;
  assign sum_grant = cell_read_grant && !fetch_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_row <= '0;
      fetch_slot <= '0;
      fetch_col <= '0;
      fetch_cell <= '0;
      fetch_active <= 1'b0;
      fetch_flight <= 1'b0;
      block_rows_done <= '0;
    end else begin
      if (fetch_land) begin
        fetch_flight <= 1'b0;
      end
      if (level_start) begin
        fetch_row <= '0;
        fetch_slot <= '0;
        fetch_col <= '0;
        fetch_cell <= '0;
        fetch_active <= 1'b1;
        block_rows_done <= '0;
      end else if (fetch_grant) begin
        fetch_flight <= 1'b1;
        fetch_cell <= fetch_cell + 2'd1;
        if (fetch_cell == 2'd3) begin
          if (fetch_row_end) begin
            block_rows_done <= fetch_row + 7'd1;
          end
          if (fetch_last_block) begin
            fetch_active <= 1'b0;
          end else if (fetch_row_end) begin
            fetch_col <= '0;
            fetch_row <= fetch_row + 7'd1;
            fetch_slot <= slot_after(fetch_slot);
          end else begin
            fetch_col <= fetch_col + 8'd1;
          end
        end
      end
    end
  end

  logic buffer_clk;

  hog_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (fetch_land),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    cell_buffer <= cell_read_data;
  end

  // FEATURE ENGINE, ISSUE
  logic [6:0]           issue_row;
  logic [7:0]           issue_col;
  logic [LANE_BITS-1:0] issue_lane;
  logic [1:0]           issue_cell;
  logic                 shadow_busy;     // the shadows hold a strip not yet taken
  logic                 block_first;
  logic                 issue_allowed;
  logic                 issue_block_end;
  logic                 issue_strip_end;
  logic                 issue_row_end;

  assign block_first = (issue_cell == 2'd0) && (issue_bin == 4'd0);
  assign issue_allowed = !block_first
                      || (reciprocal_valid && ((issue_lane != '0) || !shadow_busy));
  assign issue = buffer_full && issue_allowed;
  assign reciprocal_take = issue && block_first;
  assign issue_block_end = (issue_cell == 2'd3) && (issue_bin == 4'd8);
  assign issue_row_end = (issue_col == block_cols - 8'd1);
  assign issue_strip_end = issue_row_end || (issue_lane == LANE_BITS'(LANES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
      issue_bin <= '0;
      issue_cell <= '0;
      issue_lane <= '0;
      issue_col <= '0;
      issue_row <= '0;
    end else begin
      if (fetch_land) begin
        buffer_full <= 1'b1;
      end else if (issue && (issue_bin == 4'd8)) begin
        buffer_full <= 1'b0;
      end
      if (level_start) begin
        issue_bin <= '0;
        issue_cell <= '0;
        issue_lane <= '0;
        issue_col <= '0;
        issue_row <= '0;
      end else if (issue) begin
        if (issue_bin != 4'd8) begin
          issue_bin <= issue_bin + 4'd1;
        end else begin
          issue_bin <= '0;
          issue_cell <= issue_cell + 2'd1;
          if (issue_block_end) begin
            if (issue_row_end) begin
              issue_col <= '0;
              issue_lane <= '0;
              issue_row <= issue_row + 7'd1;
            end else begin
              issue_col <= issue_col + 8'd1;
              issue_lane <= issue_strip_end ? '0 : issue_lane + LANE_BITS'(1);
            end
          end
        end
      end
    end
  end

  // MULTIPLIER
  // f = min(255, v R / 2^13) in two stages: the fourteen partial products of v reduce to a
  // carry-save pair, then one add and the saturation. v R stays below 2^24 because v <= S.
  logic [13:0]          product_value;
  logic [RECIPROCAL_BITS-1:0] product_reciprocal;
  logic                 m1_valid;
  logic [LANE_BITS-1:0] m1_lane;
  logic                 m1_end;
  logic [23:0]          m2_sum;
  logic [23:0]          m2_carry;
  logic                 m2_valid;
  logic [LANE_BITS-1:0] m2_lane;
  logic                 m2_end;
  logic                 shift_end;

  always_ff @(posedge clk) begin
    if (issue) begin
      product_value <= cell_buffer[BIN_BITS * issue_bin +: BIN_BITS];
    end
    if (reciprocal_take) begin
      product_reciprocal <= reciprocal;
    end
  end

  function automatic logic [47:0] carry_save_product(input logic [13:0] value,
                                                     input logic [RECIPROCAL_BITS-1:0] factor);
    logic [23:0] rows [16];
    logic [23:0] l1 [11];
    logic [23:0] l2 [8];
    logic [23:0] l3 [6];
    logic [23:0] l4 [4];
    logic [23:0] l5 [3];
    logic [23:0] sum;
    logic [23:0] carry;
    for (int k = 0; k < 16; k++) begin
      rows[k] = '0;
    end
    for (int k = 0; k < 14; k++) begin
      rows[k] = value[k] ? (24'(factor) << k) : 24'd0;
    end
    // 16 -> 11 -> 8 -> 6 -> 4 -> 3 -> 2 rows
    for (int g = 0; g < 5; g++) begin
      l1[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
      l1[2 * g + 1] = ((rows[3 * g] & rows[3 * g + 1]) | (rows[3 * g] & rows[3 * g + 2])
                      | (rows[3 * g + 1] & rows[3 * g + 2])) << 1;
    end
    l1[10] = rows[15];
    for (int g = 0; g < 3; g++) begin
      l2[2 * g] = l1[3 * g] ^ l1[3 * g + 1] ^ l1[3 * g + 2];
      l2[2 * g + 1] = ((l1[3 * g] & l1[3 * g + 1]) | (l1[3 * g] & l1[3 * g + 2])
                      | (l1[3 * g + 1] & l1[3 * g + 2])) << 1;
    end
    l2[6] = l1[9];
    l2[7] = l1[10];
    for (int g = 0; g < 2; g++) begin
      l3[2 * g] = l2[3 * g] ^ l2[3 * g + 1] ^ l2[3 * g + 2];
      l3[2 * g + 1] = ((l2[3 * g] & l2[3 * g + 1]) | (l2[3 * g] & l2[3 * g + 2])
                      | (l2[3 * g + 1] & l2[3 * g + 2])) << 1;
    end
    l3[4] = l2[6];
    l3[5] = l2[7];
    for (int g = 0; g < 2; g++) begin
      l4[2 * g] = l3[3 * g] ^ l3[3 * g + 1] ^ l3[3 * g + 2];
      l4[2 * g + 1] = ((l3[3 * g] & l3[3 * g + 1]) | (l3[3 * g] & l3[3 * g + 2])
                      | (l3[3 * g + 1] & l3[3 * g + 2])) << 1;
    end
    l5[0] = l4[0] ^ l4[1] ^ l4[2];
    l5[1] = ((l4[0] & l4[1]) | (l4[0] & l4[2]) | (l4[1] & l4[2])) << 1;
    l5[2] = l4[3];
    sum = l5[0] ^ l5[1] ^ l5[2];
    carry = ((l5[0] & l5[1]) | (l5[0] & l5[2]) | (l5[1] & l5[2])) << 1;
    return {carry, sum};
  endfunction

  always_ff @(posedge clk) begin
    {m2_carry, m2_sum} <= carry_save_product(product_value, product_reciprocal);
  end

  logic [10:0] feature_whole;

  assign feature_whole = 11'((m2_sum + m2_carry) >> 13);

  always_ff @(posedge clk) begin
    shadow_byte <= (feature_whole[10:8] != 3'd0) ? 8'd255 : feature_whole[7:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_lane <= '0;
      m1_end <= 1'b0;
      m2_valid <= 1'b0;
      m2_lane <= '0;
      m2_end <= 1'b0;
      shadow_shift <= '0;
      shift_end <= 1'b0;
    end else begin
      m1_valid <= issue;
      m1_lane <= issue_lane;
      m1_end <= issue && issue_block_end && issue_strip_end;
      m2_valid <= m1_valid;
      m2_lane <= m1_lane;
      m2_end <= m1_end;
      for (int i = 0; i < LANES; i++) begin
        shadow_shift[i] <= m2_valid && (m2_lane == LANE_BITS'(i));
      end
      shift_end <= m2_end;
    end
  end

  // STRIP HANDOVER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_busy <= 1'b0;
      strip_valid <= 1'b0;
      strip_row <= '0;
      strip_col <= '0;
      strip_last <= 1'b0;
      level_busy <= 1'b0;
      front_idle <= 1'b0;
    end else begin
      if (strip_take && strip_valid) begin
        shadow_busy <= 1'b0;
        strip_valid <= 1'b0;
      end else begin
        if (issue && block_first && (issue_lane == '0)) begin
          shadow_busy <= 1'b1;
          strip_row <= issue_row;
          strip_col <= issue_col;
          strip_last <= (issue_row == block_rows - 7'd1) && ({1'b0, issue_col} + 9'(LANES) >= {1'b0, block_cols});
        end
        if (shift_end) begin
          strip_valid <= 1'b1;
        end
      end

      if (level_start) begin
        level_busy <= 1'b1;
      end else if (strip_take && strip_valid && strip_last) begin
        level_busy <= 1'b0;
      end
      front_idle <= !gradient_busy && !level_busy && !level_start;
    end
  end

endmodule
