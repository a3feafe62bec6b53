// Pixel stream control, line buffer and the gradient magnitude and bin of every cell sample.
module hog_gradient
  import hog_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // PIXEL STREAM
  input  logic [7:0]  pix_tdata,
  input  logic [4:0]  pix_tuser,
  input  logic        pix_tlast,
  input  logic        pix_tvalid,
  output logic        pix_tready,

  // CONFIGURATION AND STATUS
  input  logic        core_enable,
  input  logic        scorer_idle,
  input  logic        front_idle,
  output logic [3:0]  geometry_level,
  input  logic [10:0] geometry_width,
  input  logic [9:0]  geometry_height,
  output logic        error_line,
  output logic        error_start,
  output logic        error_orphan,
  output logic        error_geometry,

  // LINE BUFFER BANK
  output logic        lb_read_en,
  output logic        lb_write_en,
  output logic [8:0]  lb_addr,
  output logic [63:0] lb_write_data,
  input  logic [63:0] lb_read_data,

  // LEVEL AND SAMPLES TO THE HISTOGRAMS
  input  logic [6:0]  cell_row_limit,   // highest cell row that may be accumulated
  output logic        level_start,
  output logic [3:0]  level_index,
  output logic [7:0]  level_cell_cols,
  output logic [6:0]  level_cell_rows,
  output logic        gradient_busy,
  output logic        sample_valid,
  output logic [3:0]  sample_bin,
  output logic [7:0]  sample_magnitude
);

  // LEVEL GEOMETRY
  typedef enum logic [1:0] {
    INPUT_WAIT,
    INPUT_PREPARE,
    INPUT_ARMED,
    INPUT_LEVEL
  } input_state_t;

  input_state_t input_state;
  logic         start_pending;     // the prepared sample carries start of level
  logic         prepare_wait;
  logic         level_valid;       // geometry within the limits, samples are processed
  logic [10:0]  width_last;
  logic [9:0]   height_last;
  logic [8:0]   last_group;        // last four-sample group kept in the line buffer
  logic [8:0]   last_compute_group;
  logic         tail_exists;       // samples right of the last whole cell
  logic         extra_line;        // height is a multiple of 8, so a line is added at the bottom
  logic [9:0]   cell_lines;

  logic geometry_ok;
  logic geometry_empty;

  assign geometry_ok = (geometry_width >= 11'(MIN_WIDTH)) && (geometry_width <= 11'(MAX_WIDTH))
                    && (geometry_height >= 10'(MIN_HEIGHT)) && (geometry_height <= 10'(MAX_HEIGHT));
  assign geometry_empty = (geometry_width == 11'd0) || (geometry_height == 10'd0);
  assign cell_lines = {level_cell_rows, 3'b000};

  // INPUT COUNTERS
  logic [10:0] in_x;
  logic [9:0]  in_y;
  logic        at_line_end;
  logic        at_level_end;
  logic        transfer;
  logic        level_transfer;
  logic        sample_needs_slot;
  logic        sample_ends_group;
  logic        row_in_slots;
  logic        next_row_in_slots;

  assign at_line_end = (in_x == width_last);
  assign at_level_end = at_line_end && (in_y == height_last);
  assign transfer = pix_tvalid && pix_tready;
  assign level_transfer = transfer
                       && ((input_state == INPUT_LEVEL) || ((input_state == INPUT_ARMED) && start_pending));
  assign row_in_slots = level_valid && (in_y <= cell_lines);
  assign next_row_in_slots = level_valid && (in_y < cell_lines);
  assign sample_needs_slot = row_in_slots && (in_x[10:2] <= last_group);
  assign sample_ends_group = sample_needs_slot && ((in_x[1:0] == 2'd3) || at_line_end);

  // GROUP SLOTS
  // Two four-sample slots sit between the stream and the gradient datapath. A slot is
  // full from its last sample until the datapath has written it to the line buffer.
  logic [1:0]  slot_full;
  logic [1:0]  slot_release;
  logic        fill_slot;
  logic [1:0][31:0] slot_word;
  logic        slot_set;
  logic [1:0]  slot_full_next;
  logic        fill_slot_next;
  logic        next_needs_slot;
  logic        next_blocked;
  logic [1:0]  slot_release_next;

  assign slot_set = level_transfer && sample_ends_group;
  assign slot_full_next = (slot_full & ~slot_release) | ({1'b0, slot_set} << fill_slot);
  assign fill_slot_next = fill_slot ^ slot_set;

  always_comb begin
    if (level_transfer) begin
      if (at_line_end) begin
        next_needs_slot = next_row_in_slots;
      end else begin
        next_needs_slot = (in_x[1:0] == 2'd3) && row_in_slots && (in_x[10:2] < last_group);
      end
    end else begin
      next_needs_slot = (in_x[1:0] == 2'd0) && sample_needs_slot;
    end
  end

  // A slot may take the first sample of its next group at the edge that releases it.
  assign next_blocked = next_needs_slot && slot_full_next[fill_slot_next] && !slot_release_next[fill_slot_next];

  // STREAM CONTROL
  logic ready_next;

  always_comb begin
    case (input_state)
      INPUT_PREPARE: ready_next = !prepare_wait;
      INPUT_ARMED:   ready_next = level_transfer && !at_level_end && !next_blocked;
      INPUT_LEVEL:   ready_next = !(transfer && at_level_end) && !next_blocked;
      default:       ready_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_state <= INPUT_WAIT;
      pix_tready <= 1'b0;
      start_pending <= 1'b0;
      prepare_wait <= 1'b0;
      geometry_level <= '0;
    end else begin
      pix_tready <= ready_next;
      case (input_state)
        INPUT_WAIT: begin
          if (pix_tvalid && core_enable && front_idle && scorer_idle) begin
            input_state <= INPUT_PREPARE;
            geometry_level <= pix_tuser[4:1];
            start_pending <= pix_tuser[0];
            prepare_wait <= 1'b1;
          end
        end
        INPUT_PREPARE: begin
          prepare_wait <= 1'b0;
          if (!prepare_wait) begin
            input_state <= INPUT_ARMED;
          end
        end
        INPUT_ARMED: begin
          if (level_transfer && !at_level_end) begin
            input_state <= INPUT_LEVEL;
          end else begin
            input_state <= INPUT_WAIT;
          end
        end
        default: begin
          if (transfer && at_level_end) begin
            input_state <= INPUT_WAIT;
          end
        end
      endcase
    end
  end

  // Level parameters are taken from the geometry entry two cycles after its index, so the
  // lookup may be registered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
      width_last <= '0;
      height_last <= '0;
      level_cell_cols <= '0;
      level_cell_rows <= '0;
      last_group <= '0;
      last_compute_group <= '0;
      tail_exists <= 1'b0;
      extra_line <= 1'b0;
      level_index <= '0;
    end else if ((input_state == INPUT_PREPARE) && !prepare_wait && start_pending) begin
      level_valid <= geometry_ok;
      width_last <= geometry_empty ? 11'd0 : geometry_width - 11'd1;
      height_last <= geometry_empty ? 10'd0 : geometry_height - 10'd1;
      level_cell_cols <= geometry_width[10:3];
      level_cell_rows <= geometry_height[9:3];
      last_group <= {geometry_width[10:3], 1'b0} - {8'd0, (geometry_width[2:0] == 3'd0)};
      last_compute_group <= {geometry_width[10:3], 1'b0} - 9'd1;
      tail_exists <= (geometry_width[2:0] != 3'd0);
      extra_line <= (geometry_height[2:0] == 3'd0);
      level_index <= geometry_level;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_x <= '0;
      in_y <= '0;
    end else if (input_state == INPUT_PREPARE) begin
      in_x <= '0;
      in_y <= '0;
    end else if (level_transfer) begin
      if (at_line_end) begin
        in_x <= '0;
        in_y <= in_y + 10'd1;
      end else begin
        in_x <= in_x + 11'd1;
      end
    end
  end

  // STREAM ERRORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_line <= 1'b0;
      error_start <= 1'b0;
      error_orphan <= 1'b0;
      error_geometry <= 1'b0;
      level_start <= 1'b0;
    end else begin
      error_line <= level_transfer && (pix_tlast != at_line_end);
      error_start <= transfer && (input_state == INPUT_LEVEL) && pix_tuser[0];
      error_orphan <= transfer && (input_state == INPUT_ARMED) && !start_pending;
      error_geometry <= level_transfer && (input_state == INPUT_ARMED) && !level_valid;
      level_start <= level_transfer && (input_state == INPUT_ARMED) && level_valid;
    end
  end

  // SLOT FILL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
      fill_slot <= 1'b0;
    end else if (input_state == INPUT_PREPARE) begin
      slot_full <= '0;
      fill_slot <= 1'b0;
    end else begin
      slot_full <= slot_full_next;
      fill_slot <= fill_slot_next;
    end
  end

  // Each byte has its own enable: a variable part-select write into a word
  // of an array is read differently by the synthesis front end.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int column = 0; column < 4; column++) begin
        if (level_transfer && sample_needs_slot && fill_slot == 1'(slot) && in_x[1:0] == 2'(column)) begin
          slot_word[slot][8 * column +: 8] <= pix_tdata;
        end
      end
    end
  end

  // DATAPATH SEQUENCE
  // Line Y of the stream yields the gradients of line Y - 1. A line buffer word holds four
  // columns of the two lines before the one arriving: the older line in bits 31:0, the newer
  // in bits 63:32. Group h is read in phase 1 of group h - 1 and written in phase 3 of its own.
  typedef enum logic [2:0] {
    DATA_IDLE,
    DATA_LINE,
    DATA_PRIME,
    DATA_READY,
    DATA_GROUP,
    DATA_COPY,
    DATA_COPY_WRITE
  } data_state_t;

  data_state_t data_state;
  logic [9:0]  data_y;
  logic [8:0]  data_group;
  logic [1:0]  data_phase;
  logic        data_slot;
  logic        prime_wait;
  logic [63:0] word;
  logic [7:0]  mid_before;        // newer-line sample left of the group
  logic        virtual_line;      // the added bottom line, no stream samples
  logic        right_exists;
  logic        row_allowed;
  logic        group_go;
  logic        line_done;
  logic [6:0]  data_cell_row;

  assign virtual_line = extra_line && (data_y == cell_lines);
  assign right_exists = (data_group < last_group);
  assign data_cell_row = 7'((data_y - 10'd1) >> 3);
  assign row_allowed = (data_cell_row <= cell_row_limit);
  assign group_go = virtual_line || slot_full[data_slot];
  assign line_done = (data_y == cell_lines);

  always_comb begin
    slot_release = '0;
    if ((data_state == DATA_GROUP) && (data_phase == 2'd3) && !virtual_line) begin
      slot_release[data_slot] = 1'b1;
    end
    if (data_state == DATA_COPY_WRITE) begin
      slot_release[data_slot] = 1'b1;
    end
  end

  always_comb begin
    slot_release_next = '0;
    if ((data_state == DATA_GROUP) && (data_phase == 2'd2) && !virtual_line) begin
      slot_release_next[data_slot] = 1'b1;
    end
    if ((data_state == DATA_COPY) && slot_full[data_slot]) begin
      slot_release_next[data_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_state <= DATA_IDLE;
      data_y <= '0;
      data_group <= '0;
      data_phase <= '0;
      data_slot <= 1'b0;
      prime_wait <= 1'b0;
      lb_read_en <= 1'b0;
      lb_write_en <= 1'b0;
      lb_addr <= '0;
    end else begin
      lb_read_en <= 1'b0;
      lb_write_en <= 1'b0;
      case (data_state)
        DATA_IDLE: begin
          if (level_start) begin
            data_state <= DATA_COPY;
            data_y <= '0;
            data_group <= '0;
            data_slot <= 1'b0;
          end
        end

        DATA_LINE: begin
          if (row_allowed) begin
            lb_read_en <= 1'b1;
            lb_addr <= '0;
            prime_wait <= 1'b1;
            data_state <= DATA_PRIME;
          end
        end

        DATA_PRIME: begin
          prime_wait <= 1'b0;
          if (!prime_wait) begin
            data_state <= DATA_READY;
          end
        end

        DATA_READY: begin
          if (group_go) begin
            data_state <= DATA_GROUP;
            data_phase <= '0;
          end
        end

        DATA_GROUP: begin
          data_phase <= data_phase + 2'd1;
          if ((data_phase == 2'd0) && right_exists) begin
            lb_read_en <= 1'b1;
            lb_addr <= data_group + 9'd1;
          end
          if ((data_phase == 2'd2) && !virtual_line) begin
            lb_write_en <= 1'b1;
            lb_addr <= data_group;
          end
          if (data_phase == 2'd3) begin
            if (!virtual_line) begin
              data_slot <= !data_slot;
            end
            data_group <= data_group + 9'd1;
            if (data_group != last_compute_group) begin
              if (virtual_line || slot_full[!data_slot]) begin
                data_state <= DATA_GROUP;
              end else begin
                data_state <= DATA_READY;
              end
            end else if (tail_exists && !virtual_line) begin
              data_state <= DATA_COPY;
            end else if (line_done) begin
              data_state <= DATA_IDLE;
            end else begin
              data_state <= DATA_LINE;
              data_y <= data_y + 10'd1;
              data_group <= '0;
            end
          end
        end

        // Line 0 and the tail group go to the line buffer without gradients.
        DATA_COPY: begin
          if (slot_full[data_slot]) begin
            lb_write_en <= 1'b1;
            lb_addr <= data_group;
            data_state <= DATA_COPY_WRITE;
          end
        end

        default: begin
          data_slot <= !data_slot;
          if (data_group != last_group) begin
            data_group <= data_group + 9'd1;
            data_state <= DATA_COPY;
          end else if (line_done) begin
            data_state <= DATA_IDLE;
          end else begin
            data_state <= DATA_LINE;
            data_y <= data_y + 10'd1;
            data_group <= '0;
          end
        end
      endcase
    end
  end

  // The group word is taken from the bank read register whenever a group starts.
  logic word_load;

  assign word_load = ((data_state == DATA_READY) && group_go)
                  || ((data_state == DATA_GROUP) && (data_phase == 2'd3) && (data_group != last_compute_group)
                      && (virtual_line || slot_full[!data_slot]));

  always_ff @(posedge clk) begin
    if (word_load) begin
      word <= lb_read_data;
      mid_before <= word[63:56];
    end
  end

  assign lb_write_data = {slot_word[data_slot], (data_state == DATA_COPY_WRITE) ? slot_word[data_slot] : word[63:32]};

  // SAMPLE SELECT
  logic [7:0] left;
  logic [7:0] right;
  logic [7:0] up;
  logic [7:0] down;
  logic       compute_valid;

  assign compute_valid = (data_state == DATA_GROUP);

  always_comb begin
    up = word[8 * data_phase +: 8];
    down = virtual_line ? word[32 + 8 * data_phase +: 8] : slot_word[data_slot][8 * data_phase +: 8];
    case (data_phase)
      2'd0: left = (data_group == 9'd0) ? word[39:32] : mid_before;
      2'd1: left = word[39:32];
      2'd2: left = word[47:40];
      default: left = word[55:48];
    endcase
    case (data_phase)
      2'd0: right = word[47:40];
      2'd1: right = word[55:48];
      2'd2: right = word[63:56];
      default: right = right_exists ? lb_read_data[39:32] : word[63:56];
    endcase
  end

  // DIFFERENCES
  logic       p1_valid;
  logic [7:0] p1_a;
  logic [7:0] p1_b;
  logic       p1_x_negative;
  logic       p1_y_negative;
  logic [8:0] x_forward;
  logic [8:0] y_forward;

  assign x_forward = {1'b0, right} - {1'b0, left};
  assign y_forward = {1'b0, down} - {1'b0, up};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= compute_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_a <= x_forward[8] ? left - right : x_forward[7:0];
    p1_b <= y_forward[8] ? up - down : y_forward[7:0];
    p1_x_negative <= x_forward[8];
    p1_y_negative <= y_forward[8];
  end

  // TANGENT COMPARES
  // Each compare is the sign of 256 b - K a (64 b - 363 a for the steepest), formed as one
  // carry-save sum of shifted copies of a and b. One copy of a is inverted and the +1 that
  // completes its negation enters at the free carry bit.
  function automatic logic not_negative(input logic [17:0] t0, input logic [17:0] t1,
                                        input logic [17:0] t2, input logic [17:0] t3,
                                        input logic [17:0] t4, input logic [17:0] t5);
    logic [17:0] s0;
    logic [17:0] c0;
    logic [17:0] s1;
    logic [17:0] c1;
    logic [17:0] s2;
    logic [17:0] c2;
    logic [17:0] s3;
    logic [17:0] c3;
    logic        total_negative;
    logic [16:0] unused_total;
    s0 = t0 ^ t1 ^ t2;
    c0 = {((t0[16:0] & t1[16:0]) | (t0[16:0] & t2[16:0]) | (t1[16:0] & t2[16:0])), 1'b1};
    s1 = t3 ^ t4 ^ t5;
    c1 = {((t3[16:0] & t4[16:0]) | (t3[16:0] & t5[16:0]) | (t4[16:0] & t5[16:0])), 1'b0};
    s2 = s0 ^ c0 ^ s1;
    c2 = {((s0[16:0] & c0[16:0]) | (s0[16:0] & s1[16:0]) | (c0[16:0] & s1[16:0])), 1'b0};
    s3 = s2 ^ c2 ^ c1;
    c3 = {((s2[16:0] & c2[16:0]) | (s2[16:0] & c1[16:0]) | (c2[16:0] & c1[16:0])), 1'b0};
    {total_negative, unused_total} = s3 + c3;
    return !total_negative;
  endfunction

  logic [17:0] a_wide;
  logic [17:0] b_wide;
  logic [3:0]  steeper;

  assign a_wide = {10'd0, p1_a};
  assign b_wide = {10'd0, p1_b};
  assign steeper[0] = not_negative(b_wide << 8, ~(a_wide << 7), a_wide << 5, a_wide << 1, a_wide, 18'd0);
  assign steeper[1] = not_negative(b_wide << 8, ~(a_wide << 8), a_wide << 5, a_wide << 3, a_wide, 18'd0);
  assign steeper[2] = not_negative(b_wide << 8, ~(a_wide << 9), a_wide << 6, a_wide << 2, a_wide, 18'd0);
  assign steeper[3] = not_negative(b_wide << 6, ~(a_wide << 9), a_wide << 7, a_wide << 4, a_wide << 2, a_wide);

  logic       p2_valid;
  logic [3:0] p2_steeper;
  logic [7:0] p2_larger;
  logic [7:0] p2_smaller;
  logic       p2_opposite;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_steeper <= steeper;
    p2_larger <= (p1_a >= p1_b) ? p1_a : p1_b;
    p2_smaller <= (p1_a >= p1_b) ? p1_b : p1_a;
    p2_opposite <= (p1_a != 8'd0) && (p1_b != 8'd0) && (p1_x_negative != p1_y_negative);
  end

  // MAGNITUDE AND BIN
  logic [11:0] magnitude_sum;
  logic [11:0] magnitude_carry;
  logic [8:0]  magnitude_whole;
  logic [11:0] larger_eighths;
  logic [11:0] smaller_twice;
  logic [11:0] smaller_once;
  logic [2:0]  quadrant;

  assign larger_eighths = {1'b0, p2_larger, 3'b000};
  assign smaller_twice = {3'b000, p2_smaller, 1'b0};
  assign smaller_once = {4'b0000, p2_smaller};
  assign magnitude_sum = larger_eighths ^ smaller_twice ^ smaller_once;
  assign magnitude_carry = {((larger_eighths[10:0] & smaller_twice[10:0]) | (larger_eighths[10:0] & smaller_once[10:0])
                            | (smaller_twice[10:0] & smaller_once[10:0])), 1'b0};
  assign magnitude_whole = 9'((magnitude_sum + magnitude_carry) >> 3);
  assign quadrant = {2'b00, p2_steeper[0]} + {2'b00, p2_steeper[1]} + {2'b00, p2_steeper[2]} + {2'b00, p2_steeper[3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_bin <= p2_opposite ? 4'd8 - {1'b0, quadrant} : {1'b0, quadrant};
    sample_magnitude <= magnitude_whole[8] ? 8'd255 : magnitude_whole[7:0];
  end

  assign gradient_busy = (input_state != INPUT_WAIT) || (data_state != DATA_IDLE) || p1_valid || p2_valid || sample_valid;

endmodule
