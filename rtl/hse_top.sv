// NAT64 header-swap engine of LANES lanes under a shared top.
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

  localparam int RING_RETURN = 2;
  localparam int STAT_WORDS = 17;

  // TEST ACCESS
  logic [1:0]                     tap_mode;
  logic                           tap_bist_start;
  logic [LANES*BIST_LANE_BITS-1:0] bist_status;
  logic                           test_mode;

  hse_tap #(
    .LANES (LANES)
  ) u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .mode        (tap_mode),
    .bist_start  (tap_bist_start),
    .bist_status (bist_status)
  );

  assign test_mode = tap_mode == MODE_SCAN;

  // RESETS
  logic core_rst;
  logic ring_rst;
  logic rst_q;
  logic north_dp_rst;
  logic recirc_dp_rst;
  logic egress_dp_rst;
  logic ring_rst_q;
  logic mode_hold;
  logic port_hold;
  logic dp_stop;
  logic port_stop;

  hse_reset_sync u_rst_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst)
  );

  hse_reset_sync u_ring_rst_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst         (ring_rst)
  );

  // RESET DISTRIBUTION
  // Three register stages after the synchronizer, since a wire from the centre to the farthest lane takes
  // about a cycle. The first stage is one register, the second and third have a copy for each destination:
  // every lane, the north band units, each band of the recirculation unit and the egress merge, so that
  // every lane and the top leave reset in the same cycle. The ports' early stops take two stages, one copy
  // for the ingress and one for the egress, and close the ports a cycle ahead of the datapath reset. They
  // also keep the ports closed in scan and bist mode. Each register is kept as its own cell: merged, one
  // flop would drive the whole strip.
  logic rst_early;
  logic stop_early;
  logic ingress_stop_early;
  logic egress_stop_early;
  logic ingress_stop;
  logic egress_stop;
  logic rst_mid;
  logic north_dp_mid;
  logic recirc_dp_mid;
  logic recirc_south_mid;
  logic egress_dp_mid;
  logic recirc_south_rst;

  assign dp_stop = core_rst || mode_hold;
  assign port_stop = core_rst || port_hold;

  (* keep *) always_ff @(posedge clk) rst_early <= core_rst;
  (* keep *) always_ff @(posedge clk) stop_early <= dp_stop;
  (* keep *) always_ff @(posedge clk) ingress_stop_early <= port_stop;
  (* keep *) always_ff @(posedge clk) egress_stop_early <= port_stop;

  (* keep *) always_ff @(posedge clk) ingress_stop <= ingress_stop_early;
  (* keep *) always_ff @(posedge clk) egress_stop <= egress_stop_early;
  (* keep *) always_ff @(posedge clk) rst_mid <= rst_early;
  (* keep *) always_ff @(posedge clk) north_dp_mid <= stop_early;
  (* keep *) always_ff @(posedge clk) recirc_dp_mid <= stop_early;
  (* keep *) always_ff @(posedge clk) recirc_south_mid <= stop_early;
  (* keep *) always_ff @(posedge clk) egress_dp_mid <= stop_early;

  (* keep *) always_ff @(posedge clk) rst_q <= rst_mid;
  (* keep *) always_ff @(posedge clk) north_dp_rst <= north_dp_mid;
  (* keep *) always_ff @(posedge clk) recirc_dp_rst <= recirc_dp_mid;
  (* keep *) always_ff @(posedge clk) recirc_south_rst <= recirc_south_mid;
  (* keep *) always_ff @(posedge clk) egress_dp_rst <= egress_dp_mid;
  (* keep *) always_ff @(posedge ring_clk) ring_rst_q <= ring_rst;

  // BIST CONTROL
  logic                 bist_mode;
  logic                 bist_start;
  logic [LANES-1:0]     lane_bist_done;
  logic [LANES*4-1:0]   lane_bist_fail;
  logic [LANES*24-1:0]  lane_bist_fail_addr;
  logic [15:0]          bist_summary;

  hse_bist_ctrl #(
    .LANES (LANES)
  ) u_bist_ctrl (
    .clk            (clk),
    .rst            (rst_q),
    .mode_tck       (tap_mode),
    .bist_mode      (bist_mode),
    .mode_hold      (mode_hold),
    .port_hold      (port_hold),
    .bist_start_tck (tap_bist_start),
    .bist_start     (bist_start),
    .lane_done      (lane_bist_done),
    .lane_fail      (lane_bist_fail),
    .lane_fail_addr (lane_bist_fail_addr),
    .bist_status    (bist_status),
    .bist_summary   (bist_summary)
  );

  // INGRESS
  logic [511:0] head_data;
  logic [1:0]   head_valid;
  logic [1:0]   head_sop;
  logic [1:0]   head_eop;
  logic [31:0]  head_end_keep;
  logic [63:0]  head_user;
  logic         head_icmp;
  logic [1:0]   head_take;
  logic         packet_in;

  hse_ingress u_ingress (
    .clk           (clk),
    .rst           (north_dp_rst),
    .stop          (ingress_stop),
    .ing_tdata     (ing_tdata),
    .ing_tkeep     (ing_tkeep),
    .ing_tlast     (ing_tlast),
    .ing_tuser     (ing_tuser),
    .ing_tvalid    (ing_tvalid),
    .ing_tready    (ing_tready),
    .head_data     (head_data),
    .head_valid    (head_valid),
    .head_sop      (head_sop),
    .head_eop      (head_eop),
    .head_end_keep (head_end_keep),
    .head_user     (head_user),
    .head_icmp     (head_icmp),
    .head_take     (head_take),
    .packet_in     (packet_in)
  );

  // DISPATCH
  logic             rc_head_valid;
  logic             rc_end;
  logic             rc_go;
  logic [2:0]       rc_lane;
  logic             rc_first_valid;
  logic [2:0]       rc_first_lane;
  logic [LANES-1:0] lane_room;
  logic [LANES-1:0] lane_rc_room;
  logic [LANES-1:0] lane_enable;
  logic             order_valid;
  logic [2:0]       order_lane;
  logic             order_token;
  logic [2:0]       order_retire;
  logic [1:0]       token_release;
  logic [511:0]     beat_data;
  logic [1:0]       beat_valid;
  logic [5:0]       beat_lane;
  logic [1:0]       beat_sop;
  logic [1:0]       beat_eop;
  logic [31:0]      beat_end_keep;
  logic [63:0]      beat_user;

  hse_dispatch u_dispatch (
    .clk           (clk),
    .rst           (north_dp_rst),
    .head_data     (head_data),
    .head_valid    (head_valid),
    .head_sop      (head_sop),
    .head_eop      (head_eop),
    .head_end_keep (head_end_keep),
    .head_user      (head_user),
    .head_icmp      (head_icmp),
    .head_take      (head_take),
    .rc_head_valid  (rc_head_valid),
    .rc_end         (rc_end),
    .rc_go          (rc_go),
    .rc_lane        (rc_lane),
    .lane_room      (lane_room),
    .lane_rc_room   (lane_rc_room),
    .lane_enable    (lane_enable),
    .order_valid    (order_valid),
    .order_lane     (order_lane),
    .order_token    (order_token),
    .order_retire   (order_retire),
    .token_release  (token_release),
    .beat_data     (beat_data),
    .beat_valid    (beat_valid),
    .beat_lane     (beat_lane),
    .beat_sop      (beat_sop),
    .beat_eop      (beat_eop),
    .beat_end_keep (beat_end_keep),
    .beat_user     (beat_user)
  );

  // BROADCAST
  logic [1023:0]      in_data;
  logic [LANES*2-1:0] in_sel;
  logic [3:0]         in_sop;
  logic [3:0]         in_eop;
  logic [11:0]        in_bytes;
  logic [127:0]       in_user;

  hse_broadcast u_broadcast (
    .clk           (clk),
    .rst           (north_dp_rst),
    .beat_data     (beat_data),
    .beat_valid    (beat_valid),
    .beat_lane     (beat_lane),
    .beat_sop      (beat_sop),
    .beat_eop      (beat_eop),
    .beat_end_keep (beat_end_keep),
    .beat_user     (beat_user),
    .in_data       (in_data),
    .in_sel        (in_sel),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_bytes      (in_bytes),
    .in_user       (in_user)
  );

  // RECIRCULATION
  logic [LANES*256-1:0] rc_data;
  logic [LANES-1:0]     rc_valid;
  logic [LANES-1:0]     rc_sop;
  logic [LANES-1:0]     rc_eop;
  logic [LANES*6-1:0]   rc_bytes;
  logic [LANES*64-1:0]  rc_user;
  logic [LANES-1:0]     rc_req;
  logic [LANES-1:0]     rc_req_q;
  logic [LANES-1:0]     rc_grant;
  logic [511:0]         in_rc_data;
  logic [LANES-1:0]     in_rc_sel;
  logic [1:0]           in_rc_sop;
  logic [1:0]           in_rc_eop;
  logic [11:0]          in_rc_bytes;
  logic [127:0]         in_rc_user;

  hse_recirc u_recirc (
    .clk         (clk),
    .rst         (recirc_dp_rst),
    .rst_south   (recirc_south_rst),
    .rc_data     (rc_data),
    .rc_valid    (rc_valid),
    .rc_sop      (rc_sop),
    .rc_eop      (rc_eop),
    .rc_bytes    (rc_bytes),
    .rc_user     (rc_user),
    .rc_req      (rc_req_q),
    .rc_grant    (rc_grant),
    .head_valid  (rc_head_valid),
    .go          (rc_go),
    .go_lane     (rc_lane),
    .stream_end  (rc_end),
    .first_valid (rc_first_valid),
    .first_lane  (rc_first_lane),
    .in_rc_data  (in_rc_data),
    .in_rc_sel   (in_rc_sel),
    .in_rc_sop   (in_rc_sop),
    .in_rc_eop   (in_rc_eop),
    .in_rc_bytes (in_rc_bytes),
    .in_rc_user  (in_rc_user)
  );

  // EGRESS MERGE
  logic [LANES*512-1:0] out_data;
  logic [LANES*2-1:0]   out_valid;
  logic [LANES*2-1:0]   out_eop;
  logic [LANES*6-1:0]   out_bytes;
  logic [LANES*64-1:0]  out_user;
  logic [LANES-1:0]     out_skip;
  logic [LANES-1:0]     out_ready;
  logic                 packet_out;

  hse_egress_merge u_egress_merge (
    .clk           (clk),
    .rst           (egress_dp_rst),
    .stop          (egress_stop),
    .order_valid   (order_valid),
    .order_lane    (order_lane),
    .order_token   (order_token),
    .order_retire  (order_retire),
    .first_valid   (rc_first_valid),
    .first_lane    (rc_first_lane),
    .token_release (token_release),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_eop       (out_eop),
    .out_bytes     (out_bytes),
    .out_user      (out_user),
    .out_skip      (out_skip),
    .out_ready     (out_ready),
    .egr_tdata     (egr_tdata),
    .egr_tkeep     (egr_tkeep),
    .egr_tlast     (egr_tlast),
    .egr_tuser     (egr_tuser),
    .egr_tvalid    (egr_tvalid),
    .egr_tready    (egr_tready),
    .packet_out    (packet_out)
  );

  // COUNTERS
  // Each event passes two registers before its counter, so that the counters can stand beside the ring
  // node in the west block, far from the ingress, the egress and the dispatcher.
  logic [1:0]  in_event;
  logic [1:0]  out_event;
  logic [1:0]  recirc_event;
  logic [31:0] count_in;
  logic [31:0] count_out;
  logic [31:0] count_recirc;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      in_event <= '0;
      out_event <= '0;
      recirc_event <= '0;
      count_in <= '0;
      count_out <= '0;
      count_recirc <= '0;
    end else begin
      in_event <= {in_event[0], packet_in};
      out_event <= {out_event[0], packet_out};
      recirc_event <= {recirc_event[0], rc_go};
      count_in <= count_in + 32'(in_event[1]);
      count_out <= count_out + 32'(out_event[1]);
      count_recirc <= count_recirc + 32'(recirc_event[1]);
    end
  end

  // TOP RING NODE
  logic [15:0]             ring_data [LANES+RING_RETURN+1];
  logic                    ring_valid [LANES+RING_RETURN+1];
  logic [15:0]             enable_word;
  logic [STAT_WORDS*16-1:0] stat;

  always_comb begin
    stat = '0;
    stat[0*16 +: 16] = count_in[31:16];
    stat[1*16 +: 16] = count_in[15:0];
    stat[2*16 +: 16] = count_out[31:16];
    stat[3*16 +: 16] = count_out[15:0];
    stat[4*16 +: 16] = count_recirc[31:16];
    stat[5*16 +: 16] = count_recirc[15:0];
    stat[16*16 +: 16] = bist_summary;
  end

  hse_ring_node #(
    .CFG_WORDS  (1),
    .CFG_RESET  (16'h00FF),
    .STAT_WORDS (STAT_WORDS),
    .NODE_ID    (16'h5401),
    .CFG_BASE   (8'h02),
    .CFG_MASK   (16'h00FF)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst_q),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_data[0]),
    .ring_out_valid (ring_valid[0]),
    .clk            (clk),
    .rst            (rst_q),
    .cfg            (enable_word),
    .stat           (stat)
  );

  // The configuration copy stands between the ring node in the west block and the dispatcher.
  always_ff @(posedge clk) begin
    lane_enable <= enable_word[LANES-1:0];
  end

  // LANES
  logic [LANES*12-1:0] lane_scan_out;

  for (genvar l = 0; l < LANES; l++) begin : u_lane
    localparam int H = (l < WEST_LANES) ? 0 : 1;

    // CONTROL PORT REGISTERS
    // Each lane has its own copy of the resets and BIST controls, placed beside its west pins, and a copy
    // of each a stage before, between the source and the lane. The lane's rc_req comes late from its
    // output logic, so it is registered there too before the recirculation grant sees it.
    logic port_rst_mid;
    logic port_dp_mid;
    logic port_bist_mode_mid;
    logic port_bist_start_mid;
    logic port_rst;
    logic port_dp_rst;
    logic port_ring_rst;
    logic port_bist_mode;
    logic port_bist_start;
    logic port_rc_req;

    (* keep *) always_ff @(posedge clk) port_rst_mid <= rst_early;
    (* keep *) always_ff @(posedge clk) port_dp_mid <= stop_early;
    (* keep *) always_ff @(posedge clk) port_bist_mode_mid <= bist_mode;
    (* keep *) always_ff @(posedge clk) port_bist_start_mid <= bist_start;

    (* keep *) always_ff @(posedge clk) port_rst <= port_rst_mid;
    (* keep *) always_ff @(posedge clk) port_dp_rst <= port_dp_mid;
    (* keep *) always_ff @(posedge ring_clk) port_ring_rst <= ring_rst;
    (* keep *) always_ff @(posedge clk) port_bist_mode <= port_bist_mode_mid;
    (* keep *) always_ff @(posedge clk) port_bist_start <= port_bist_start_mid;

    always_ff @(posedge clk) begin
      if (port_dp_rst) begin
        port_rc_req <= 1'b0;
      end else begin
        port_rc_req <= rc_req[l];
      end
    end

    assign rc_req_q[l] = port_rc_req;

    hse_lane u_lane (
      .clk            (clk),
      .rst            (port_rst),
      .dp_rst         (port_dp_rst),
      .ring_clk       (ring_clk),
      .ring_rst       (port_ring_rst),
      .in_data        (in_data[512*H +: 512]),
      .in_sel         (in_sel[2*l +: 2]),
      .in_sop         (in_sop[2*H +: 2]),
      .in_eop         (in_eop[2*H +: 2]),
      .in_bytes       (in_bytes[6*H +: 6]),
      .in_user        (in_user[64*H +: 64]),
      .in_room        (lane_room[l]),
      .in_rc_room     (lane_rc_room[l]),
      .in_rc_data     (in_rc_data[256*H +: 256]),
      .in_rc_sel      (in_rc_sel[l]),
      .in_rc_sop      (in_rc_sop[H]),
      .in_rc_eop      (in_rc_eop[H]),
      .in_rc_bytes    (in_rc_bytes[6*H +: 6]),
      .in_rc_user     (in_rc_user[64*H +: 64]),
      .out_data       (out_data[512*l +: 512]),
      .out_valid      (out_valid[2*l +: 2]),
      .out_eop        (out_eop[2*l +: 2]),
      .out_bytes      (out_bytes[6*l +: 6]),
      .out_user       (out_user[64*l +: 64]),
      .out_skip       (out_skip[l]),
      .out_ready      (out_ready[l]),
      .rc_data        (rc_data[256*l +: 256]),
      .rc_valid       (rc_valid[l]),
      .rc_sop         (rc_sop[l]),
      .rc_eop         (rc_eop[l]),
      .rc_bytes       (rc_bytes[6*l +: 6]),
      .rc_user        (rc_user[64*l +: 64]),
      .rc_req         (rc_req[l]),
      .rc_grant       (rc_grant[l]),
      .ring_in_data   (ring_data[l]),
      .ring_in_valid  (ring_valid[l]),
      .ring_out_data  (ring_data[l+1]),
      .ring_out_valid (ring_valid[l+1]),
      .scan_en        (scan_en),
      .scan_in        (12'd0),
      .scan_out       (lane_scan_out[12*l +: 12]),
      .bist_mode      (port_bist_mode),
      .bist_start     (port_bist_start),
      .bist_done      (lane_bist_done[l]),
      .bist_fail      (lane_bist_fail[4*l +: 4]),
      .bist_fail_addr (lane_bist_fail_addr[24*l +: 24])
    );
  end

  // RING RETURN
  // The ring comes back west along the south band in two registers.
  always_ff @(posedge ring_clk) begin
    for (int i = 0; i < RING_RETURN; i++) begin
      if (ring_rst_q) begin
        ring_valid[LANES+i+1] <= 1'b0;
      end else begin
        ring_valid[LANES+i+1] <= ring_valid[LANES+i];
      end
      ring_data[LANES+i+1] <= ring_data[LANES+i];
    end
  end

  assign ring_out_data = ring_data[LANES+RING_RETURN];
  assign ring_out_valid = ring_valid[LANES+RING_RETURN];

  // SCAN
  // Chains are stitched in the flow, so the RTL drives the outputs low and reads no chain input.
  logic unused_bits;

  assign scan_out = '0;
  assign unused_bits = ^{scan_in, lane_scan_out, enable_word[15:LANES]};

endmodule
