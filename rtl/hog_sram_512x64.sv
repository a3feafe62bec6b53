// Single-port 512 x 64 bank with its read data registered at the macro.
module hog_sram_512x64 (
  input  logic        clk,
  input  logic        read_en,
  input  logic        write_en,
  input  logic [8:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_dout;
  logic        read_done;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_en | write_en),
    .A_WEN       (write_en),
    .A_REN       (read_en),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // CAPTURE AT THE MACRO PINS
  always_ff @(posedge clk) begin
    read_done <= read_en & ~write_en;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= macro_dout;
    end
  end

endmodule
