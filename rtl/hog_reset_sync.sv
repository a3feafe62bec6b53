// Reset synchronizer, bypassed in scan mode so the reset port controls every flop.
module hog_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1   // 0: assertion is synchronized too
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Without asynchronous assertion the stages only sample the port, so the
  // reset reaches the domain at a clock edge and never mid-cycle.
  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      stage1 <= rst_n;
      stage2 <= stage1;
    end
  end

  assign rst_sync_n = scan_mode ? rst_n : stage2;

endmodule
