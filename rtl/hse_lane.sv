// One translation lane: input, parser, builder, shift bank, skid buffer and output.
module hse_lane
  import hse_pkg::*;
(
  input  logic         clk,
  input  logic         rst,            // core reset, synchronous
  input  logic         dp_rst,         // datapath reset: core reset or mode change
  input  logic         ring_clk,
  input  logic         ring_rst,

  // FRESH BROADCAST
  input  logic [511:0] in_data,
  input  logic [1:0]   in_sel,
  input  logic [1:0]   in_sop,
  input  logic [1:0]   in_eop,
  input  logic [5:0]   in_bytes,
  input  logic [63:0]  in_user,
  output logic         in_room,

  // RECIRCULATED PASS
  input  logic [255:0] in_rc_data,
  input  logic         in_rc_sel,
  input  logic         in_rc_sop,
  input  logic         in_rc_eop,
  input  logic [5:0]   in_rc_bytes,
  input  logic [63:0]  in_rc_user,

  // EGRESS
  output logic [511:0] out_data,
  output logic [1:0]   out_valid,
  output logic [1:0]   out_eop,
  output logic [5:0]   out_bytes,
  output logic [63:0]  out_user,
  output logic         out_skip,
  input  logic         out_ready,

  // RECIRCULATION OUTPUT
  output logic [255:0] rc_data,
  output logic         rc_valid,
  output logic         rc_sop,
  output logic         rc_eop,
  output logic [5:0]   rc_bytes,
  output logic [63:0]  rc_user,
  output logic         rc_req,
  input  logic         rc_grant,

  // REGISTER RING
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,
  output logic [23:0]  bist_fail_addr
);

endmodule
