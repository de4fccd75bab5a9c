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
  output logic         in_rc_room,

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
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,
  output logic [23:0]  bist_fail_addr
);

  // LANE INPUT
  logic           pass_start;
  logic           pass_fresh;
  logic           pass_icmp;
  logic           beat_valid;
  logic           beat_sop;
  logic           beat_eop;
  logic [6:0]     beat_bytes;
  logic [511:0]   beat_data;
  logic [5:0]     beat_ahead_bytes;
  logic [255:0]   beat_ahead;
  logic [63:0]    beat_user;
  logic           beat_fresh;

  // PARSER TO BUILDER
  logic           parse_valid;
  logic           parse_sop;
  logic           parse_eop;
  logic [6:0]     parse_bytes;
  logic [511:0]   parse_data;
  logic [5:0]     parse_ahead_bytes;
  logic [255:0]   parse_ahead;
  logic           parse_cks_hit;
  logic [15:0]    parse_cks_old;
  logic [63:0]    parse_user;
  logic           parse_second;
  logic [4:0]     parse_l3;
  logic [6:0]     parse_xoff;
  logic [5:0]     parse_xlen;
  logic [7:0]     parse_xl4;
  logic [15:0]    parse_olen;
  logic [15:0]    parse_ohck;
  logic [7:0]     parse_tos;
  logic [7:0]     parse_ttl;
  logic [7:0]     parse_proto;
  logic [15:0]    parse_ulen;
  logic [31:0]    parse_src_lo;
  logic [31:0]    parse_dst_lo;
  logic           parse_icmp;
  logic           parse_udp;
  logic [15:0]    parse_l4_word0;
  logic [15:0]    parse_l4_word2;
  logic [15:0]    parse_l4_word3;
  logic [15:0]    parse_icmp_tc;
  logic           parse_icmp_error;
  logic           parse_rest_write;
  logic [15:0]    parse_rest_hi;
  logic [15:0]    parse_rest_lo;
  logic           parse_port_ok;
  logic [7:0]     parse_port_pos;
  logic [15:0]    parse_port_old;
  logic           parse_cks_en;
  logic [7:0]     parse_cks_pos;
  logic [15:0]    parse_sum [8];
  logic [95:0]    parse_src_prefix;
  logic [95:0]    parse_dst_prefix;
  logic [31:0]    parse_v4_sum;
  logic           parse_unsupported;
  logic           parse_zero_udp;

  // BUILDER TO SHIFT BANK
  logic           splice_valid;
  logic           splice_sop;
  logic           splice_eop;
  logic [6:0]     splice_bytes;
  logic [511:0]   splice_data;
  logic [5:0]     splice_ahead_bytes;
  logic [255:0]   splice_ahead;
  logic [6:0]     splice_cut_start;
  logic [5:0]     splice_cut_len;
  logic [5:0]     splice_new_len;
  logic [319:0]   splice_new_hdr;
  logic           splice_drop;
  logic           splice_drop_zero_udp;
  logic           splice_drop_unsupported;
  logic           splice_recirc;
  logic           splice_second;
  logic [63:0]    splice_user;

  // SHIFT BANK TO SKID
  logic           shift_next;
  logic [511:0]   shift_data;
  logic           shift_valid;
  logic           shift_eop;
  logic [6:0]     shift_bytes;
  logic           shift_pass_valid;
  logic [63:0]    shift_pass_user;
  logic           shift_pass_drop;
  logic           shift_pass_recirc;
  logic           shift_pass_second;
  logic           shift_pass_zero_udp;
  logic           shift_pass_unsupported;

  // SKID TO LANE OUTPUT
  logic           skid_valid;
  logic [511:0]   skid_data;
  logic           skid_eop;
  logic [6:0]     skid_bytes;
  logic           skid_ready;
  logic           pass_valid;
  logic [63:0]    pass_user;
  logic           pass_drop;
  logic           pass_recirc;
  logic           pass_second;
  logic           pass_zero_udp;
  logic           pass_unsupported;
  logic           pass_pop;
  logic [7:0]     skid_used;
  logic [3:0]     skid_passes;

  // BIST AND REGISTERS
  logic           mem_ce;
  logic           mem_we;
  logic [5:0]     mem_addr;
  logic [255:0]   mem_wdata;
  logic [1023:0]  mem_rdata;
  logic           bist_clk;
  logic           bist_clk_enable;
  logic [383:0]   prefix;
  logic [159:0]   counters;
  logic [335:0]   stat;

  // FRONT
  hse_lane_in u_lane_in (
    .clk              (clk),
    .rst              (dp_rst),
    .in_data          (in_data),
    .in_sel           (in_sel),
    .in_sop           (in_sop),
    .in_eop           (in_eop),
    .in_bytes         (in_bytes),
    .in_user          (in_user),
    .in_rc_data       (in_rc_data),
    .in_rc_sel        (in_rc_sel),
    .in_rc_sop        (in_rc_sop),
    .in_rc_eop        (in_rc_eop),
    .in_rc_bytes      (in_rc_bytes),
    .in_rc_user       (in_rc_user),
    .pass_start       (pass_start),
    .pass_fresh       (pass_fresh),
    .pass_icmp        (pass_icmp),
    .beat_valid       (beat_valid),
    .beat_sop         (beat_sop),
    .beat_eop         (beat_eop),
    .beat_bytes       (beat_bytes),
    .beat_data        (beat_data),
    .beat_ahead_bytes (beat_ahead_bytes),
    .beat_ahead       (beat_ahead),
    .beat_user        (beat_user),
    .beat_fresh       (beat_fresh)
  );

  hse_parser u_parser (
    .clk              (clk),
    .rst              (dp_rst),
    .prefix           (prefix),
    .in_valid         (beat_valid),
    .in_sop           (beat_sop),
    .in_eop           (beat_eop),
    .in_bytes         (beat_bytes),
    .in_data          (beat_data),
    .in_ahead_bytes   (beat_ahead_bytes),
    .in_ahead         (beat_ahead),
    .in_user          (beat_user),
    .in_fresh         (beat_fresh),
    .out_valid        (parse_valid),
    .out_sop          (parse_sop),
    .out_eop          (parse_eop),
    .out_bytes        (parse_bytes),
    .out_data         (parse_data),
    .out_ahead_bytes  (parse_ahead_bytes),
    .out_ahead        (parse_ahead),
    .out_cks_hit      (parse_cks_hit),
    .out_cks_old      (parse_cks_old),
    .out_user         (parse_user),
    .out_second       (parse_second),
    .out_l3           (parse_l3),
    .out_xoff         (parse_xoff),
    .out_xlen         (parse_xlen),
    .out_xl4          (parse_xl4),
    .out_olen         (parse_olen),
    .out_ohck         (parse_ohck),
    .out_tos          (parse_tos),
    .out_ttl          (parse_ttl),
    .out_proto        (parse_proto),
    .out_ulen         (parse_ulen),
    .out_src_lo       (parse_src_lo),
    .out_dst_lo       (parse_dst_lo),
    .out_icmp         (parse_icmp),
    .out_udp          (parse_udp),
    .out_l4_word0     (parse_l4_word0),
    .out_l4_word2     (parse_l4_word2),
    .out_l4_word3     (parse_l4_word3),
    .out_icmp_tc      (parse_icmp_tc),
    .out_icmp_error   (parse_icmp_error),
    .out_rest_write   (parse_rest_write),
    .out_rest_hi      (parse_rest_hi),
    .out_rest_lo      (parse_rest_lo),
    .out_port_ok      (parse_port_ok),
    .out_port_pos     (parse_port_pos),
    .out_port_old     (parse_port_old),
    .out_cks_en       (parse_cks_en),
    .out_cks_pos      (parse_cks_pos),
    .out_sum          (parse_sum),
    .out_src_prefix   (parse_src_prefix),
    .out_dst_prefix   (parse_dst_prefix),
    .out_v4_sum       (parse_v4_sum),
    .out_unsupported  (parse_unsupported),
    .out_zero_udp     (parse_zero_udp)
  );

  hse_builder u_builder (
    .clk              (clk),
    .rst              (dp_rst),
    .in_valid         (parse_valid),
    .in_sop           (parse_sop),
    .in_eop           (parse_eop),
    .in_bytes         (parse_bytes),
    .in_data          (parse_data),
    .in_ahead_bytes   (parse_ahead_bytes),
    .in_ahead         (parse_ahead),
    .in_cks_hit       (parse_cks_hit),
    .in_cks_old       (parse_cks_old),
    .in_user          (parse_user),
    .in_second        (parse_second),
    .in_l3            (parse_l3),
    .in_xoff          (parse_xoff),
    .in_xlen          (parse_xlen),
    .in_xl4           (parse_xl4),
    .in_olen          (parse_olen),
    .in_ohck          (parse_ohck),
    .in_tos           (parse_tos),
    .in_ttl           (parse_ttl),
    .in_proto         (parse_proto),
    .in_ulen          (parse_ulen),
    .in_src_lo        (parse_src_lo),
    .in_dst_lo        (parse_dst_lo),
    .in_icmp          (parse_icmp),
    .in_udp           (parse_udp),
    .in_l4_word0      (parse_l4_word0),
    .in_l4_word2      (parse_l4_word2),
    .in_l4_word3      (parse_l4_word3),
    .in_icmp_tc       (parse_icmp_tc),
    .in_icmp_error    (parse_icmp_error),
    .in_rest_write    (parse_rest_write),
    .in_rest_hi       (parse_rest_hi),
    .in_rest_lo       (parse_rest_lo),
    .in_port_ok       (parse_port_ok),
    .in_port_pos      (parse_port_pos),
    .in_port_old      (parse_port_old),
    .in_cks_en        (parse_cks_en),
    .in_cks_pos       (parse_cks_pos),
    .in_sum           (parse_sum),
    .in_src_prefix    (parse_src_prefix),
    .in_dst_prefix    (parse_dst_prefix),
    .in_v4_sum        (parse_v4_sum),
    .in_unsupported   (parse_unsupported),
    .in_zero_udp      (parse_zero_udp),
    .out_valid        (splice_valid),
    .out_sop          (splice_sop),
    .out_eop          (splice_eop),
    .out_bytes        (splice_bytes),
    .out_data         (splice_data),
    .out_ahead_bytes  (splice_ahead_bytes),
    .out_ahead        (splice_ahead),
    .out_cut_start    (splice_cut_start),
    .out_cut_len      (splice_cut_len),
    .out_new_len      (splice_new_len),
    .out_new_hdr      (splice_new_hdr),
    .out_drop         (splice_drop),
    .out_drop_zero_udp (splice_drop_zero_udp),
    .out_drop_unsupported (splice_drop_unsupported),
    .out_recirc       (splice_recirc),
    .out_second       (splice_second),
    .out_user         (splice_user)
  );

  // BACK
  hse_shift_bank u_shift_bank (
    .clk                    (clk),
    .rst                    (dp_rst),
    .splice_valid           (splice_valid),
    .splice_sop             (splice_sop),
    .splice_eop             (splice_eop),
    .splice_bytes           (splice_bytes),
    .splice_data            (splice_data),
    .splice_ahead_bytes     (splice_ahead_bytes),
    .splice_ahead           (splice_ahead),
    .splice_cut_start       (splice_cut_start),
    .splice_cut_len         (splice_cut_len),
    .splice_new_len         (splice_new_len),
    .splice_new_hdr         (splice_new_hdr),
    .splice_drop            (splice_drop),
    .splice_drop_zero_udp   (splice_drop_zero_udp),
    .splice_drop_unsupported (splice_drop_unsupported),
    .splice_recirc          (splice_recirc),
    .splice_second          (splice_second),
    .splice_user            (splice_user),
    .shift_next             (shift_next),
    .shift_data             (shift_data),
    .shift_valid            (shift_valid),
    .shift_eop              (shift_eop),
    .shift_bytes            (shift_bytes),
    .shift_pass_valid       (shift_pass_valid),
    .shift_pass_user        (shift_pass_user),
    .shift_pass_drop        (shift_pass_drop),
    .shift_pass_recirc      (shift_pass_recirc),
    .shift_pass_second      (shift_pass_second),
    .shift_pass_zero_udp    (shift_pass_zero_udp),
    .shift_pass_unsupported (shift_pass_unsupported)
  );
  hse_skid u_skid (
    .clk                    (clk),
    .rst                    (dp_rst),
    .shift_next             (shift_next),
    .shift_data             (shift_data),
    .shift_valid            (shift_valid),
    .shift_eop              (shift_eop),
    .shift_bytes            (shift_bytes),
    .shift_pass_valid       (shift_pass_valid),
    .shift_pass_user        (shift_pass_user),
    .shift_pass_drop        (shift_pass_drop),
    .shift_pass_recirc      (shift_pass_recirc),
    .shift_pass_second      (shift_pass_second),
    .shift_pass_zero_udp    (shift_pass_zero_udp),
    .shift_pass_unsupported (shift_pass_unsupported),
    .skid_valid             (skid_valid),
    .skid_data              (skid_data),
    .skid_eop               (skid_eop),
    .skid_bytes             (skid_bytes),
    .skid_ready             (skid_ready),
    .pass_valid             (pass_valid),
    .pass_user              (pass_user),
    .pass_drop              (pass_drop),
    .pass_recirc            (pass_recirc),
    .pass_second            (pass_second),
    .pass_zero_udp          (pass_zero_udp),
    .pass_unsupported       (pass_unsupported),
    .pass_pop               (pass_pop),
    .skid_used              (skid_used),
    .skid_passes            (skid_passes),
    .bist_mode              (bist_mode),
    .mem_ce                 (mem_ce),
    .mem_we                 (mem_we),
    .mem_addr               (mem_addr),
    .mem_wdata              (mem_wdata),
    .mem_rdata              (mem_rdata)
  );
  hse_lane_out u_lane_out (
    .clk                    (clk),
    .rst                    (rst),
    .dp_rst                 (dp_rst),
    .pass_start             (pass_start),
    .pass_fresh             (pass_fresh),
    .shift_valid            (shift_valid),
    .shift_eop              (shift_eop),
    .shift_pass_valid       (shift_pass_valid),
    .shift_pass_drop        (shift_pass_drop),
    .skid_valid             (skid_valid),
    .skid_data              (skid_data),
    .skid_eop               (skid_eop),
    .skid_bytes             (skid_bytes),
    .skid_ready             (skid_ready),
    .pass_valid             (pass_valid),
    .pass_user              (pass_user),
    .pass_drop              (pass_drop),
    .pass_recirc            (pass_recirc),
    .pass_second            (pass_second),
    .pass_zero_udp          (pass_zero_udp),
    .pass_unsupported       (pass_unsupported),
    .pass_pop               (pass_pop),
    .skid_used              (skid_used),
    .skid_passes            (skid_passes),
    .in_room                (in_room),
    .in_rc_room             (in_rc_room),
    .out_data               (out_data),
    .out_valid              (out_valid),
    .out_eop                (out_eop),
    .out_bytes              (out_bytes),
    .out_user               (out_user),
    .out_skip               (out_skip),
    .out_ready              (out_ready),
    .rc_data                (rc_data),
    .rc_valid               (rc_valid),
    .rc_sop                 (rc_sop),
    .rc_eop                 (rc_eop),
    .rc_bytes               (rc_bytes),
    .rc_user                (rc_user),
    .rc_req                 (rc_req),
    .rc_grant               (rc_grant),
    .stat                   (counters)
  );
  // MEMORY TEST
  // The engine's clock runs only in BIST mode and while its results are cleared.
  assign bist_clk_enable = bist_mode | rst;

  hse_clock_gate u_bist_clock_gate (
    .clk                    (clk),
    .enable                 (bist_clk_enable),
    .test_enable            (scan_en),
    .gated_clk              (bist_clk)
  );
  hse_mbist u_mbist (
    .clk                    (bist_clk),
    .rst                    (rst),
    .bist_mode              (bist_mode),
    .bist_start             (bist_start),
    .mem_ce                 (mem_ce),
    .mem_we                 (mem_we),
    .mem_addr               (mem_addr),
    .mem_wdata              (mem_wdata),
    .mem_rdata              (mem_rdata),
    .bist_done              (bist_done),
    .bist_fail              (bist_fail),
    .bist_fail_addr         (bist_fail_addr)
  );
  // REGISTER RING
  assign stat = {10'd0,
                 bist_fail_addr[23:18],
                 10'd0,
                 bist_fail_addr[17:12],
                 10'd0,
                 bist_fail_addr[11:6],
                 10'd0,
                 bist_fail_addr[5:0],
                 bist_done,
                 11'd0,
                 bist_fail,
                 96'd0,
                 counters};

  hse_ring_node #(
    .CFG_WORDS (24),
    .CFG_RESET ({4{PREFIX_RESET}}),
    .STAT_WORDS (21),
    .NODE_ID (16'h4C01)
  ) u_ring_node (
    .ring_clk               (ring_clk),
    .ring_rst               (ring_rst),
    .ring_in_data           (ring_in_data),
    .ring_in_valid          (ring_in_valid),
    .ring_out_data          (ring_out_data),
    .ring_out_valid         (ring_out_valid),
    .clk                    (clk),
    .rst                    (rst),
    .cfg                    (prefix),
    .stat                   (stat)
  );
  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
