// Reset synchronizer, bypassed in scan mode so the reset port controls every flop.
module hog_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // The stages only sample the port, so the reset reaches the domain at a
  // clock edge, both when it asserts and when it releases.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = scan_mode ? rst_n : stage2;

endmodule
