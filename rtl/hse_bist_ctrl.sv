// Mode and BIST start into the core clock, and collection of the lane BIST results.
module hse_bist_ctrl #(
  parameter int LANES = hse_pkg::LANES
) (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic [1:0]                               mode_tck,
  output logic                                     bist_mode,
  output logic                                     mode_hold,
  output logic                                     port_hold,
  input  logic                                     bist_start_tck,
  output logic                                     bist_start,
  input  logic [LANES-1:0]                         lane_done,
  input  logic [LANES*4-1:0]                       lane_fail,
  input  logic [LANES*24-1:0]                      lane_fail_addr,
  output logic [LANES*hse_pkg::BIST_LANE_BITS-1:0] bist_status,
  output logic [15:0]                              bist_summary
);

  localparam int HOLD_CYCLES = 16;

  // MODE CROSSING
  logic [1:0] mode_sync;
  logic [1:0] mode;
  logic [4:0] hold_count;

  hse_sync #(
    .WIDTH (2)
  ) u_mode_sync (
    .clk      (clk),
    .async_in (mode_tck),
    .sync_out (mode_sync)
  );

  // Both mode bits can land in different cycles, so a change may pass through a third value.
  // Each step restarts the hold, which therefore covers the whole transition.
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= hse_pkg::MODE_FUNC;
      hold_count <= '0;
    end else begin
      mode <= mode_sync;
      if (mode_sync != mode) begin
        hold_count <= 5'(HOLD_CYCLES);
      end else if (hold_count != 0) begin
        hold_count <= hold_count - 5'd1;
      end
    end
  end

  assign bist_mode = (mode == hse_pkg::MODE_BIST);
  assign mode_hold = (hold_count != 0);

  // The ports stay closed outside func. The synchronized mode is included because it has no reset, so the
  // ports stay closed while a core reset in scan or bist mode returns the mode register to func.
  assign port_hold = mode_hold || mode != hse_pkg::MODE_FUNC || mode_sync != hse_pkg::MODE_FUNC;

  // START CROSSING
  hse_sync #(
    .WIDTH (1)
  ) u_start_sync (
    .clk      (clk),
    .async_in (bist_start_tck),
    .sync_out (bist_start)
  );

  // STATUS FOR THE TAP
  // The TAP captures these lane registers on tck without synchronizing, because they are static once done is set.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      bist_status[lane*hse_pkg::BIST_LANE_BITS +: hse_pkg::BIST_LANE_BITS] = {
        lane_fail_addr[lane*24 +: 24],
        lane_fail[lane*4 +: 4],
        lane_done[lane]
      };
    end
  end

  // SUMMARY FOR THE RING
  // The lane results pass one register between the strip and the summary in the west block.
  logic [LANES-1:0] done_seen;
  logic [7:0]       lane_failed;
  logic [7:0]       failed_seen;

  always_comb begin
    lane_failed = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_failed[lane] = |lane_fail[lane*4 +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_seen <= '0;
      failed_seen <= '0;
      bist_summary <= '0;
    end else begin
      done_seen <= lane_done;
      failed_seen <= lane_failed;
      bist_summary <= {&done_seen, 7'd0, failed_seen};
    end
  end

endmodule
