// Lane output: answers every pass in order on egress or recirculation, and reports skid room and counters.
module hse_lane_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         dp_rst,

  // PASS STARTS AT THE LANE INPUT
  input  logic         pass_start,
  input  logic         pass_fresh,

  // ARRIVALS AT THE SKID
  input  logic         shift_valid,
  input  logic         shift_eop,
  input  logic         shift_pass_valid,
  input  logic         shift_pass_drop,

  // SKID BEATS
  input  logic         skid_valid,
  input  logic [511:0] skid_data,
  input  logic         skid_eop,
  input  logic [6:0]   skid_bytes,
  output logic         skid_ready,

  // SKID RECORDS
  input  logic         pass_valid,
  input  logic [63:0]  pass_user,
  input  logic         pass_drop,
  input  logic         pass_recirc,
  input  logic         pass_second,
  input  logic         pass_zero_udp,
  input  logic         pass_unsupported,
  output logic         pass_pop,
  input  logic [7:0]   skid_used,
  input  logic [3:0]   skid_passes,

  output logic         in_room,
  output logic         in_rc_room,

  // EGRESS
  output logic [511:0] out_data,
  output logic [1:0]   out_valid,
  output logic [1:0]   out_eop,
  output logic [5:0]   out_bytes,
  output logic [63:0]  out_user,
  output logic         out_skip,
  input  logic         out_ready,

  // RECIRCULATION
  output logic [255:0] rc_data,
  output logic         rc_valid,
  output logic         rc_sop,
  output logic         rc_eop,
  output logic [5:0]   rc_bytes,
  output logic [63:0]  rc_user,
  output logic         rc_req,
  input  logic         rc_grant,

  // COUNTERS, TWO WORDS EACH, HIGH WORD FIRST
  output logic [159:0] stat
);

  localparam int SKID_BEATS = 128;
  localparam int SKID_RECORDS = 8;
  localparam int PACKET_BEATS = 25;              // 1,546 bytes out
  localparam int RESERVE_BEATS = 21;             // second pass of a 1,274-byte recirculated pass, up to 1,294 bytes out

  // The room flags reach the dispatcher and bring back its last pass within 4 cycles (this register, the top
  // register, the dispatch decision, the broadcast register). Reuse of a lane takes 8, so at most one pass can still
  // arrive after a flag falls. Fresh passes always leave one reserve free, so only a second pass can take the last
  // reserve of a lane.
  localparam int ROOM_BEATS = PACKET_BEATS + RESERVE_BEATS;
  localparam int ROOM_RECORDS = 3;
  localparam int RESERVE_RECORDS = 1;

  logic first_beat;
  logic token_owed;
  logic rc_segment;
  logic rc_wait_low;
  logic rc_granted;                             // rc_grant one cycle late
  logic skip_zero_udp;
  logic skip_unsupported;

  // PASS AT THE HEAD
  logic out_free;
  logic send_token;
  logic send_beat;
  logic rc_active;
  logic rc_send;
  logic rc_two;
  logic rc_last;

  assign out_free = !(out_valid != 2'b00 || out_skip) || out_ready;
  assign send_token = pass_valid && (pass_drop || (pass_recirc && token_owed)) && out_free;
  assign send_beat = pass_valid && !pass_drop && !pass_recirc && skid_valid && out_free;

  assign rc_active = pass_valid && pass_recirc && !token_owed;
  // The grant is registered at the lane edge, since it crosses up to half the strip and the skid read
  // logic behind it is deep. A granted segment therefore leaves two cycles after the grant.
  always_ff @(posedge clk) begin
    if (dp_rst) begin
      rc_granted <= 1'b0;
    end else begin
      rc_granted <= rc_grant;
    end
  end

  assign rc_send = rc_active && rc_granted && !rc_wait_low && skid_valid;
  assign rc_two = !skid_eop || skid_bytes > 7'd32;
  assign rc_last = rc_segment || !rc_two;

  assign skid_ready = send_beat || (rc_send && rc_last);
  assign pass_pop = send_token || (send_beat && skid_eop);
  assign rc_req = rc_active;

  always_ff @(posedge clk) begin
    if (dp_rst) begin
      first_beat <= 1'b1;
      token_owed <= 1'b0;
      rc_segment <= 1'b0;
      rc_wait_low <= 1'b0;
    end else begin
      if (skid_ready) begin
        first_beat <= skid_eop;
      end

      if (send_token) begin
        token_owed <= 1'b0;
      end else if (rc_send && rc_last && skid_eop) begin
        token_owed <= 1'b1;
      end

      if (rc_send) begin
        rc_segment <= !rc_last;
      end

      // Grants still high after the last segment belong to this pass, so they are ignored until one low cycle.
      if (rc_send && rc_last && skid_eop) begin
        rc_wait_low <= 1'b1;
      end else if (!rc_granted) begin
        rc_wait_low <= 1'b0;
      end
    end
  end

  // EGRESS REGISTER
  logic       seg1_last;
  logic [5:0] last_bytes;

  assign seg1_last = skid_bytes > 7'd32;
  assign last_bytes = seg1_last ? 6'(skid_bytes - 7'd32) : skid_bytes[5:0];

  always_ff @(posedge clk) begin
    if (dp_rst) begin
      out_valid <= 2'b00;
      out_eop <= 2'b00;
      out_skip <= 1'b0;
    end else if (send_token) begin
      out_valid <= 2'b00;
      out_eop <= 2'b00;
      out_skip <= 1'b1;
    end else if (send_beat) begin
      out_valid <= skid_eop && !seg1_last ? 2'b01 : 2'b11;
      out_eop <= skid_eop ? (seg1_last ? 2'b10 : 2'b01) : 2'b00;
      out_skip <= 1'b0;
    end else if (out_ready) begin
      out_valid <= 2'b00;
      out_eop <= 2'b00;
      out_skip <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_token) begin
      skip_zero_udp <= pass_drop && pass_zero_udp;
      skip_unsupported <= pass_drop && pass_unsupported;
    end
    if (send_beat) begin
      out_data <= skid_data;
      out_bytes <= last_bytes;
      out_user <= first_beat ? {pass_user[63:3], pass_second, pass_user[1:0]} : 64'd0;
    end
  end

  // RECIRCULATION REGISTER
  always_ff @(posedge clk) begin
    if (dp_rst) begin
      rc_valid <= 1'b0;
    end else begin
      rc_valid <= rc_send;
    end
  end

  always_ff @(posedge clk) begin
    if (rc_send) begin
      rc_data <= rc_segment ? skid_data[511:256] : skid_data[255:0];
      rc_sop <= first_beat && !rc_segment;
      rc_eop <= skid_eop && rc_last;
      rc_bytes <= rc_segment ? last_bytes : skid_bytes[5:0];
      rc_user <= first_beat && !rc_segment ? pass_user : 64'd0;
    end
  end

  // PASSES ON THEIR WAY TO THE SKID
  logic [2:0] open_passes;
  logic [4:0] arrived_beats;
  logic       pass_closed;
  logic       drop_closed;

  assign pass_closed = shift_valid && shift_eop;
  assign drop_closed = shift_pass_valid && shift_pass_drop;

  always_ff @(posedge clk) begin
    if (dp_rst) begin
      open_passes <= 3'd0;
      arrived_beats <= 5'd0;
    end else begin
      open_passes <= open_passes + 3'(pass_start) - 3'(pass_closed) - 3'(drop_closed);
      if (pass_closed) begin
        arrived_beats <= 5'd0;
      end else if (shift_valid && arrived_beats != 5'(PACKET_BEATS - 1)) begin
        arrived_beats <= arrived_beats + 5'd1;
      end
    end
  end

  // PASSES WITHOUT A RECORD
  logic [2:0] unrecorded;

  always_ff @(posedge clk) begin
    if (dp_rst) begin
      unrecorded <= 3'd0;
    end else begin
      unrecorded <= unrecorded + 3'(pass_start) - 3'(shift_pass_valid);
    end
  end

  // ROOM
  logic signed [10:0] free_beats;
  logic signed [5:0]  free_records;

  assign free_beats = 11'(SKID_BEATS) - 11'(skid_used) - 11'(open_passes) * 11'(PACKET_BEATS)
                      + 11'(arrived_beats);
  assign free_records = 6'(SKID_RECORDS) - 6'(skid_passes) - 6'(unrecorded);

  always_ff @(posedge clk) begin
    if (dp_rst) begin
      in_room <= 1'b0;
      in_rc_room <= 1'b0;
    end else begin
      in_room <= free_beats >= 11'(ROOM_BEATS) && free_records >= 6'(ROOM_RECORDS);
      in_rc_room <= free_beats >= 11'(RESERVE_BEATS) && free_records >= 6'(RESERVE_RECORDS);
    end
  end

  // COUNTERS
  logic [31:0] count_in;
  logic [31:0] count_out;
  logic [31:0] count_zero_udp;
  logic [31:0] count_unsupported;
  logic [31:0] count_recirc;
  logic        token_done;

  assign token_done = out_skip && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_in <= 32'd0;
      count_out <= 32'd0;
      count_zero_udp <= 32'd0;
      count_unsupported <= 32'd0;
      count_recirc <= 32'd0;
    end else begin
      if (pass_start && pass_fresh) begin
        count_in <= count_in + 32'd1;
      end
      if (out_ready && out_eop != 2'b00) begin
        count_out <= count_out + 32'd1;
      end
      if (token_done && skip_zero_udp) begin
        count_zero_udp <= count_zero_udp + 32'd1;
      end
      if (token_done && skip_unsupported) begin
        count_unsupported <= count_unsupported + 32'd1;
      end
      if (rc_valid && rc_eop) begin
        count_recirc <= count_recirc + 32'd1;
      end
    end
  end

  assign stat = {count_recirc[15:0], count_recirc[31:16],
                 count_unsupported[15:0], count_unsupported[31:16],
                 count_zero_udp[15:0], count_zero_udp[31:16],
                 count_out[15:0], count_out[31:16],
                 count_in[15:0], count_in[31:16]};

endmodule
