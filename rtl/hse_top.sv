// Eight-lane NAT64 header-swap engine.
module hse_top
  import hse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // INGRESS
  input  logic [511:0] ing_tdata,
  input  logic [63:0]  ing_tkeep,
  input  logic [1:0]   ing_tlast,
  input  logic [127:0] ing_tuser,
  input  logic [1:0]   ing_tvalid,
  output logic         ing_tready,

  // EGRESS
  output logic [511:0] egr_tdata,
  output logic [63:0]  egr_tkeep,
  output logic [1:0]   egr_tlast,
  output logic [127:0] egr_tuser,
  output logic [1:0]   egr_tvalid,
  input  logic         egr_tready,

  // REGISTER RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  // TAP
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
