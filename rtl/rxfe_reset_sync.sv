// Reset synchronizer: asserts and releases on the second edge
module rxfe_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // The port is sampled like any other asynchronous level, with no asynchronous clear, so the
  // assertion reaches every register behind sync_rst_n on one clock edge, as the release does.
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  // Scan takes the reset straight from the port
  assign sync_rst_n = test_mode ? async_rst_n : stage2;

endmodule
