// Reset synchronizer from an asynchronous active-low pin to an active-high synchronous reset.
module hse_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_sync;

  hse_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .async_in (rst_n_async),
    .sync_out (rst_n_sync)
  );

  // The pin drives the reset directly in scan mode, so the tester controls it without a clock.
  assign rst = test_mode ? !rst_n_async : !rst_n_sync;

endmodule
