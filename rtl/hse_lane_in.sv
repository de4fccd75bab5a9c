// Lane input stage that packs fresh or recirculated segments into beats starting at byte 0.
module hse_lane_in (
  input  logic         clk,
  input  logic         rst,

  // FRESH BROADCAST
  input  logic [511:0] in_data,
  input  logic [1:0]   in_sel,
  input  logic [1:0]   in_sop,
  input  logic [1:0]   in_eop,
  input  logic [5:0]   in_bytes,
  input  logic [63:0]  in_user,

  // RECIRCULATED PASS
  input  logic [255:0] in_rc_data,
  input  logic         in_rc_sel,
  input  logic         in_rc_sop,
  input  logic         in_rc_eop,
  input  logic [5:0]   in_rc_bytes,
  input  logic [63:0]  in_rc_user,

  // PASS EVENTS
  output logic         pass_start,
  output logic         pass_fresh,
  output logic         pass_icmp,

  // REALIGNED BEATS
  output logic         beat_valid,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic [6:0]   beat_bytes,      // valid bytes, 64 unless beat_eop
  output logic [511:0] beat_data,
  output logic [5:0]   beat_ahead_bytes, // 0 when no segment follows yet
  output logic [255:0] beat_ahead,
  output logic [63:0]  beat_user,
  output logic         beat_fresh
);

  // INCOMING SEGMENTS
  // Fresh and recirculated passes never overlap in one lane, and a lane never gets the end of one
  // pass and the start of the next in the same beat, so at most two segments of one pass arrive.
  logic         fresh_any;
  logic [1:0]   arrive_count;
  logic [255:0] arrive_data [2];
  logic [1:0]   arrive_sop;
  logic [1:0]   arrive_eop;
  logic [5:0]   arrive_bytes [2];
  logic [63:0]  arrive_user;

  assign fresh_any = |in_sel;

  always_comb begin
    arrive_count = 2'd0;
    arrive_data[0] = in_data[255:0];
    arrive_data[1] = in_data[511:256];
    arrive_sop = 2'b00;
    arrive_eop = 2'b00;
    arrive_bytes[0] = 6'd32;
    arrive_bytes[1] = 6'd32;
    arrive_user = in_user;

    if (in_sel == 2'b11) begin
      arrive_count = 2'd2;
      arrive_sop[0] = in_sop[0];
      arrive_eop = in_eop;
      if (in_eop[0])
        arrive_bytes[0] = in_bytes;
      if (in_eop[1])
        arrive_bytes[1] = in_bytes;
    end else if (in_sel == 2'b01) begin
      arrive_count = 2'd1;
      arrive_sop[0] = in_sop[0];
      arrive_eop[0] = in_eop[0];
      if (in_eop[0])
        arrive_bytes[0] = in_bytes;
    end else if (in_sel == 2'b10) begin
      arrive_count = 2'd1;
      arrive_data[0] = in_data[511:256];
      arrive_sop[0] = in_sop[1];
      arrive_eop[0] = in_eop[1];
      if (in_eop[1])
        arrive_bytes[0] = in_bytes;
    end else if (in_rc_sel) begin
      arrive_count = 2'd1;
      arrive_data[0] = in_rc_data;
      arrive_sop[0] = in_rc_sop;
      arrive_eop[0] = in_rc_eop;
      if (in_rc_eop)
        arrive_bytes[0] = in_rc_bytes;
      arrive_user = in_rc_user;
    end
  end

  // PASS REGISTERS
  logic [63:0] pass_user;
  logic        pass_is_fresh;

  always_ff @(posedge clk) begin
    if (arrive_sop[0]) begin
      pass_user <= arrive_user;
      pass_is_fresh <= fresh_any;
    end
  end

  // ICMP CHECK ON THE FIRST SEGMENT
  // The protocol byte sits at most at byte 31, so the first segment always holds it.
  logic [15:0] ether_word [3];
  logic        tag_one;
  logic        tag_two;
  logic [15:0] ether_type;
  logic [7:0]  v4_protocol;
  logic [7:0]  v6_next;
  logic        first_is_icmp;

  always_comb begin
    for (int k = 0; k < 3; k++)
      ether_word[k] = {arrive_data[0][8*(12+4*k) +: 8], arrive_data[0][8*(13+4*k) +: 8]};
  end

  assign tag_one = (ether_word[0] == 16'h8100) || (ether_word[0] == 16'h88A8);
  assign tag_two = tag_one && ((ether_word[1] == 16'h8100) || (ether_word[1] == 16'h88A8));

  always_comb begin
    if (tag_two) begin
      ether_type = ether_word[2];
      v4_protocol = arrive_data[0][8*31 +: 8];
      v6_next = arrive_data[0][8*28 +: 8];
    end else if (tag_one) begin
      ether_type = ether_word[1];
      v4_protocol = arrive_data[0][8*27 +: 8];
      v6_next = arrive_data[0][8*24 +: 8];
    end else begin
      ether_type = ether_word[0];
      v4_protocol = arrive_data[0][8*23 +: 8];
      v6_next = arrive_data[0][8*20 +: 8];
    end
  end

  assign first_is_icmp = ((ether_type == 16'h0800) && (v4_protocol == 8'd1)) ||
                         ((ether_type == 16'h86DD) && (v6_next == 8'd58));

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_start <= 1'b0;
      pass_fresh <= 1'b0;
      pass_icmp <= 1'b0;
    end else begin
      pass_start <= arrive_sop[0];
      pass_fresh <= arrive_sop[0] && fresh_any;
      pass_icmp <= arrive_sop[0] && first_is_icmp;
    end
  end

  // SEGMENT QUEUE
  // Up to two segments wait here. A beat leaves once the segment after it has arrived or the beat
  // ends the pass, and that following segment rides along so the shift bank never waits for it.
  logic [255:0] hold_data [2];
  logic [1:0]   hold_sop;
  logic [1:0]   hold_eop;
  logic [5:0]   hold_bytes [2];
  logic [1:0]   hold_count;

  logic [255:0] avail_data [4];
  logic [3:0]   avail_sop;
  logic [3:0]   avail_eop;
  logic [5:0]   avail_bytes [4];
  logic [2:0]   avail_count;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      avail_data[k] = arrive_data[0];
      avail_sop[k] = 1'b0;
      avail_eop[k] = 1'b0;
      avail_bytes[k] = 6'd32;
    end

    for (int k = 0; k < 2; k++) begin
      if (hold_count > k[1:0]) begin
        avail_data[k] = hold_data[k];
        avail_sop[k] = hold_sop[k];
        avail_eop[k] = hold_eop[k];
        avail_bytes[k] = hold_bytes[k];
      end
    end

    for (int j = 0; j < 2; j++) begin
      for (int k = 0; k < 4; k++) begin
        if ((arrive_count > j[1:0]) && ({1'b0, hold_count} + j[2:0] == k[2:0])) begin
          avail_data[k] = arrive_data[j];
          avail_sop[k] = arrive_sop[j];
          avail_eop[k] = arrive_eop[j];
          avail_bytes[k] = arrive_bytes[j];
        end
      end
    end

    avail_count = {1'b0, hold_count} + {1'b0, arrive_count};
  end

  // BEAT DECISION
  logic       emit;
  logic       emit_single;
  logic       emit_last;
  logic [1:0] used;

  always_comb begin
    emit = 1'b0;
    emit_single = 1'b0;
    emit_last = 1'b0;
    used = 2'd0;
    if ((avail_count >= 3'd1) && avail_eop[0]) begin
      emit = 1'b1;
      emit_single = 1'b1;
      emit_last = 1'b1;
      used = 2'd1;
    end else if ((avail_count >= 3'd2) && avail_eop[1]) begin
      emit = 1'b1;
      emit_last = 1'b1;
      used = 2'd2;
    end else if (avail_count >= 3'd3) begin
      emit = 1'b1;
      used = 2'd2;
    end
  end

  // QUEUE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= 2'd0;
    end else begin
      hold_count <= 2'(avail_count - {1'b0, used});
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      hold_data[k] <= avail_data[k + int'(used)];
      hold_sop[k] <= avail_sop[k + int'(used)];
      hold_eop[k] <= avail_eop[k + int'(used)];
      hold_bytes[k] <= avail_bytes[k + int'(used)];
    end
  end

  // BEAT REGISTER
  logic next_ahead;

  assign next_ahead = emit && !emit_last && (avail_count > {1'b0, used});

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_sop <= 1'b0;
      beat_eop <= 1'b0;
      beat_ahead_bytes <= 6'd0;
    end else begin
      beat_valid <= emit;
      beat_ahead_bytes <= next_ahead ? avail_bytes[2] : 6'd0;
      if (emit) begin
        beat_sop <= avail_sop[0];
        beat_eop <= emit_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      beat_data[255:0] <= avail_data[0];
      beat_data[511:256] <= emit_single ? 256'd0 : avail_data[1];
      if (emit_single)
        beat_bytes <= {1'b0, avail_bytes[0]};
      else if (emit_last)
        beat_bytes <= 7'd32 + {1'b0, avail_bytes[1]};
      else
        beat_bytes <= 7'd64;
      beat_user <= (avail_sop[0] && (hold_count == 2'd0)) ? arrive_user : pass_user;
      beat_fresh <= (avail_sop[0] && (hold_count == 2'd0)) ? fresh_any : pass_is_fresh;
    end
  end

  assign beat_ahead = hold_data[0];

endmodule
