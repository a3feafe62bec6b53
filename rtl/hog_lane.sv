// One scorer lane: feature registers, knot select, interpolation and the running sum.
module hog_lane
  import hog_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,

  // SHADOW LOAD
  input  logic                            shadow_shift,
  input  logic [7:0]                      shadow_byte,
  input  logic                            strip_take,

  // BROADCAST AND STAGE CONTROL
  input  logic [63:0]                     tb0_read_data,
  input  logic [63:0]                     tb1_read_data,
  input  logic                            feature_rotate,   // select stage takes a word
  input  logic                            stage_enable,     // a word is in the select or interpolation stages
  input  logic                            sum_enable,
  input  logic                            sum_first,

  output logic signed [LANE_SUM_BITS-1:0] lane_sum
);

  localparam int HALF = WORDS_PER_POSITION;
  localparam int FEATURES = 2 * HALF;

  // CLOCK GATES
  logic shadow_clk;
  logic active_clk;
  logic stage_clk;
  logic sum_clk;

  hog_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (shadow_shift),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  hog_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (strip_take | feature_rotate),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  hog_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_enable),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  hog_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_enable),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // SHADOW REGISTER
  logic [7:0] shadow [FEATURES];

  always_ff @(posedge shadow_clk) begin
    for (int k = 0; k < FEATURES - 1; k++) begin
      shadow[k] <= shadow[k + 1];
    end
    shadow[FEATURES - 1] <= shadow_byte;
  end

  // ACTIVE FEATURES
  // Index 0 of each register is the feature of the word now in the capture
  // registers, so the registers turn once for every word the lane takes.
  logic [7:0] active0 [HALF];
  logic [7:0] active1 [HALF];

  always_ff @(posedge active_clk) begin
    if (strip_take) begin
      for (int k = 0; k < HALF; k++) begin
        active0[k] <= shadow[k];
        active1[k] <= shadow[k + HALF];
      end
    end else begin
      for (int k = 0; k < HALF; k++) begin
        active0[k] <= active0[(k + 1) % HALF];
        active1[k] <= active1[(k + 1) % HALF];
      end
    end
  end

  // KNOT SELECT
  // The top knot is repeated above knot 7, so the flat last segment
  // interpolates between two equal knots and needs no case of its own.
  logic [71:0] word0;
  logic [71:0] word1;
  logic [2:0]  segment0;
  logic [2:0]  segment1;

  assign word0 = {tb0_read_data[63:56], tb0_read_data};
  assign word1 = {tb1_read_data[63:56], tb1_read_data};
  assign segment0 = active0[0][7:5];
  assign segment1 = active1[0][7:5];

  logic signed [7:0] knot_at0;
  logic signed [7:0] knot_next0;
  logic [4:0]        offset0;
  logic signed [7:0] knot_at1;
  logic signed [7:0] knot_next1;
  logic [4:0]        offset1;

  always_ff @(posedge stage_clk) begin
    knot_at0 <= word0[8 * segment0 +: 8];
    knot_next0 <= word0[8 * segment0 + 8 +: 8];
    offset0 <= active0[0][4:0];
    knot_at1 <= word1[8 * segment1 +: 8];
    knot_next1 <= word1[8 * segment1 + 8 +: 8];
    offset1 <= active1[0][4:0];
  end

  // INTERPOLATION, FIRST STAGE
  logic signed [8:0] slope0;
  logic signed [7:0] base0;
  logic [4:0]        step0;
  logic signed [8:0] slope1;
  logic signed [7:0] base1;
  logic [4:0]        step1;

  always_ff @(posedge stage_clk) begin
    slope0 <= 9'(knot_next0) - 9'(knot_at0);
    base0 <= knot_at0;
    step0 <= offset0;
    slope1 <= 9'(knot_next1) - 9'(knot_at1);
    base1 <= knot_at1;
    step1 <= offset1;
  end

  // INTERPOLATION, SECOND STAGE
  // 32 knot + slope t lies between 32 times its two knots, so 13 bits hold it
  // and the floor division is the arithmetic shift by 5.
  logic signed [12:0] scaled0;
  logic signed [12:0] scaled1;
  logic signed [7:0]  value0;
  logic signed [7:0]  value1;

  assign scaled0 = $signed({base0, 5'b0}) + slope0 * $signed({1'b0, step0});
  assign scaled1 = $signed({base1, 5'b0}) + slope1 * $signed({1'b0, step1});

  always_ff @(posedge stage_clk) begin
    value0 <= 8'(scaled0 >>> 5);
    value1 <= 8'(scaled1 >>> 5);
  end

  // RUNNING SUM
  logic signed [LANE_SUM_BITS-1:0] sum_base;

  assign sum_base = sum_first ? '0 : lane_sum;

  always_ff @(posedge sum_clk) begin
    lane_sum <= sum_base + LANE_SUM_BITS'(value0) + LANE_SUM_BITS'(value1);
  end

endmodule
