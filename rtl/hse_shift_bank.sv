// Byte rotator that replaces the old L3 header of each pass with the new one.
module hse_shift_bank (
  input  logic         clk,
  input  logic         rst,

  // SPLICE BEATS
  input  logic [511:0] splice_data,
  input  logic         splice_valid,
  input  logic         splice_sop,
  input  logic         splice_eop,
  input  logic [6:0]   splice_bytes,             // 1..64 in the last beat
  input  logic [255:0] splice_ahead,             // first segment of the next beat of this pass
  input  logic [5:0]   splice_ahead_bytes,       // 0 when not yet known, 32 unless it ends the pass

  // SPLICE PASS FIELDS, WITH THE FIRST BEAT
  input  logic [6:0]   splice_cut_start,
  input  logic [5:0]   splice_cut_len,
  input  logic [5:0]   splice_new_len,
  input  logic [319:0] splice_new_hdr,
  input  logic         splice_drop,
  input  logic         splice_recirc,
  input  logic         splice_drop_zero_udp,
  input  logic         splice_drop_unsupported,
  input  logic         splice_second,
  input  logic [63:0]  splice_user,

  // SHIFTED BEATS
  output logic         shift_next,               // a beat leaves in the next cycle
  output logic [511:0] shift_data,
  output logic         shift_valid,
  output logic         shift_eop,
  output logic [6:0]   shift_bytes,

  // PASS RECORDS
  output logic         shift_pass_valid,
  output logic [63:0]  shift_pass_user,
  output logic         shift_pass_drop,
  output logic         shift_pass_recirc,
  output logic         shift_pass_second,
  output logic         shift_pass_zero_udp,
  output logic         shift_pass_unsupported
);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_GROW,
    MODE_DIRECT,
    MODE_WAIT
  } mode_t;

  mode_t        mode;
  logic         pass_grow;
  logic [5:0]   pass_amount;                     // bytes gained or lost
  logic [6:0]   pass_cut_start;
  logic [5:0]   pass_new_len;
  logic [319:0] pass_header;
  logic [63:0]  pass_user;
  logic         pass_recirc;
  logic         pass_second;
  logic [1:0]   beat_index;                      // saturates at 3, past any header byte
  logic         record_pending;
  logic         last_sent;
  logic         flush_pending;
  logic [6:0]   flush_bytes;

  logic [511:0] window_high;
  logic [511:0] window_low;
  logic         stage_emit;
  logic [5:0]   stage_shift;
  logic         stage_grow;
  logic [6:0]   stage_head_limit;
  logic [6:0]   stage_header_limit;
  logic [5:0]   stage_cut_low;
  logic [319:0] stage_header;
  logic         stage_eop;
  logic [6:0]   stage_bytes;
  logic         stage_record;
  logic [63:0]  stage_user;
  logic         stage_drop;
  logic         stage_recirc;
  logic         stage_second;
  logic         stage_zero_udp;
  logic         stage_unsupported;

  // INPUT BEAT
  // A beat that arrives in a flush cycle waits one cycle, and the bank then works one beat behind its input until
  // the input idles. The builder holds its outputs between beats, so only a beat that follows a waiting one at once
  // needs the copy, and the first segment of the follower is then the waiting beat's ahead segment.
  logic         behind;                          // working on the beat of the previous cycle
  logic         held_sop;
  logic         held_eop;
  logic [6:0]   held_bytes;
  logic [5:0]   held_ahead_bytes;
  logic [511:0] held_data;
  logic         work_valid;
  logic         work_sop;
  logic         work_eop;
  logic [6:0]   work_bytes;
  logic [5:0]   work_ahead_bytes;
  logic [511:0] work_data;
  logic [255:0] work_ahead;
  logic         stall;

  assign work_valid = behind || splice_valid;
  assign work_sop = behind ? held_sop : splice_sop;
  assign work_eop = behind ? held_eop : splice_eop;
  assign work_bytes = behind ? held_bytes : splice_bytes;
  assign work_ahead_bytes = behind ? held_ahead_bytes : splice_ahead_bytes;
  assign work_data = behind ? held_data : splice_data;
  assign work_ahead = (behind && splice_valid) ? splice_data[255:0] : splice_ahead;
  assign stall = flush_pending && work_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      behind <= 1'b0;
    end else begin
      behind <= stall || (behind && splice_valid);
    end
  end

  always_ff @(posedge clk) begin
    held_sop <= splice_sop;
    held_eop <= splice_eop;
    held_bytes <= splice_bytes;
    held_ahead_bytes <= splice_ahead_bytes;
    held_data <= splice_data;
  end

  // FIRST BEAT DECODE
  logic       first;
  logic       new_grow;
  logic [5:0] new_amount;
  logic       new_direct;
  logic       new_emit;
  logic       ahead_valid;

  assign ahead_valid = work_ahead_bytes != 6'd0;
  assign first = work_valid && work_sop && !flush_pending;
  assign new_grow = splice_new_len > splice_cut_len;
  assign new_amount = new_grow ? splice_new_len - splice_cut_len : splice_cut_len - splice_new_len;

  // A shrinking pass leaves its first beat at once only when the bytes it pulls up are already here. Below 32 bytes
  // of shrink a short ahead segment is always the last one, so the end of the pass is known without an eop flag.
  assign new_direct = !new_grow && (new_amount == 6'd0 || work_eop || (ahead_valid && new_amount < 6'd32));
  assign new_emit = first && !splice_drop && (new_grow || new_direct);

  // LATER BEATS OF THE PASS
  logic following;
  logic emit_grow;
  logic emit_wait;
  logic emit_direct;
  logic direct_to_wait;
  logic direct_beat;
  logic emit;

  assign following = work_valid && !work_sop && mode != MODE_IDLE;
  assign emit_grow = following && mode == MODE_GROW;
  assign emit_wait = following && mode == MODE_WAIT;
  assign emit_direct = following && mode == MODE_DIRECT
                       && (ahead_valid || pass_amount == 6'd0 || (work_eop && !last_sent));
  assign direct_to_wait = following && mode == MODE_DIRECT
                          && !ahead_valid && pass_amount != 6'd0 && !work_eop;
  assign direct_beat = (new_emit && !new_grow) || emit_direct;

  assign emit = flush_pending || new_emit || emit_grow || emit_wait || emit_direct;

  // PARAMETERS OF THE EMITTED BEAT
  logic       beat_grow;
  logic [5:0] beat_amount;
  logic [6:0] beat_cut_start;
  logic [5:0] beat_new_len;
  logic [1:0] beat_position;

  assign beat_grow = new_emit ? new_grow : pass_grow;
  assign beat_amount = new_emit ? new_amount : pass_amount;
  assign beat_cut_start = new_emit ? splice_cut_start : pass_cut_start;
  assign beat_new_len = new_emit ? splice_new_len : pass_new_len;
  assign beat_position = new_emit ? 2'd0 : beat_index;

  // HEADER BOUNDARIES IN THIS BEAT
  logic signed [8:0] head_offset;
  logic signed [8:0] header_offset;
  logic [6:0]        head_limit;
  logic [6:0]        header_limit;

  assign head_offset = $signed({2'b00, beat_cut_start}) - $signed({1'b0, beat_position, 6'd0});
  assign header_offset = head_offset + $signed({3'b000, beat_new_len});
  assign head_limit = head_offset < 0 ? 7'd0 : head_offset > 9'sd64 ? 7'd64 : head_offset[6:0];
  assign header_limit = header_offset < 0 ? 7'd0 : header_offset > 9'sd64 ? 7'd64 : header_offset[6:0];

  // LENGTH OF THE EMITTED BEAT
  logic [7:0] grow_total;
  logic [6:0] carry_total;
  logic [6:0] ahead_total;
  logic       grow_flush;
  logic       wait_flush;
  logic       ahead_last;
  logic       beat_eop;
  logic [6:0] beat_bytes;

  assign grow_total = {1'b0, work_bytes} + {2'b00, beat_amount};
  assign carry_total = 7'd64 + work_bytes - {1'b0, beat_amount};
  assign ahead_total = 7'd64 + {1'b0, work_ahead_bytes} - {1'b0, beat_amount};
  assign grow_flush = work_eop && grow_total > 8'd64;
  assign wait_flush = work_eop && work_bytes > {1'b0, beat_amount};
  assign ahead_last = ahead_valid && work_ahead_bytes <= beat_amount;

  always_comb begin
    beat_eop = 1'b0;
    beat_bytes = 7'd64;
    if (flush_pending) begin
      beat_eop = 1'b1;
      beat_bytes = flush_bytes;
    end else if (beat_grow) begin
      beat_eop = work_eop && !grow_flush;
      beat_bytes = beat_eop ? grow_total[6:0] : 7'd64;
    end else if (direct_beat) begin
      if (ahead_last) begin
        beat_eop = 1'b1;
        beat_bytes = ahead_total;
      end else if (work_eop) begin
        beat_eop = 1'b1;
        beat_bytes = work_bytes - {1'b0, beat_amount};
      end
    end else begin
      beat_eop = work_eop && !wait_flush;
      beat_bytes = beat_eop ? carry_total : 7'd64;
    end
  end

  // PASS STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_IDLE;
      record_pending <= 1'b0;
      last_sent <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      if (flush_pending) begin
        flush_pending <= 1'b0;
      end else if ((emit_grow || new_emit) && beat_grow && grow_flush) begin
        flush_pending <= 1'b1;
      end else if (emit_wait && wait_flush) begin
        flush_pending <= 1'b1;
      end

      if (first) begin
        record_pending <= !splice_drop && !new_emit;
        last_sent <= new_emit && !new_grow && (ahead_last || work_eop);
        if (splice_drop) begin
          mode <= MODE_IDLE;
        end else if (new_grow) begin
          mode <= MODE_GROW;
        end else if (new_direct) begin
          mode <= MODE_DIRECT;
        end else begin
          mode <= MODE_WAIT;
        end
      end else begin
        if (emit_wait) begin
          record_pending <= 1'b0;
        end
        if (emit_direct && ahead_last) begin
          last_sent <= 1'b1;
        end
        if (direct_to_wait) begin
          mode <= MODE_WAIT;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first) begin
      pass_grow <= new_grow;
      pass_amount <= new_amount;
      pass_cut_start <= splice_cut_start;
      pass_new_len <= splice_new_len;
      pass_header <= splice_new_hdr;
      pass_user <= splice_user;
      pass_recirc <= splice_recirc;
      pass_second <= splice_second;
    end

    if (first) begin
      beat_index <= new_emit ? 2'd1 : 2'd0;
    end else if (emit && beat_index != 2'd3) begin
      beat_index <= beat_index + 2'd1;
    end

    flush_bytes <= beat_grow ? grow_total[6:0] - 7'd64 : work_bytes - {1'b0, beat_amount};
  end

  // WINDOW
  // The high half keeps the newest beat, which is the held beat for the next emission.
  // A direct beat puts the ahead segment above it, and only the lower half of that needs a mux.
  logic window_high_load;
  logic window_low_load;

  assign window_high_load = direct_beat || (first && !splice_drop) || emit_grow || emit_wait || direct_to_wait;
  assign window_low_load = direct_beat || emit_grow || emit_wait || flush_pending;

  always_ff @(posedge clk) begin
    if (window_high_load) begin
      window_high[511:256] <= work_data[511:256];
      window_high[255:0] <= direct_beat ? work_ahead : work_data[255:0];
    end
    if (window_low_load) begin
      window_low <= direct_beat ? work_data : window_high;
    end
  end

  // FIRST STAGE REGISTERS
  logic record_now;

  assign record_now = (first && splice_drop) || new_emit || (emit_wait && record_pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_emit <= 1'b0;
      stage_record <= 1'b0;
    end else begin
      stage_emit <= emit;
      stage_record <= record_now;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      stage_shift <= beat_grow ? 6'd0 - beat_amount : beat_amount;
      stage_grow <= beat_grow;
      stage_head_limit <= head_limit;
      stage_header_limit <= header_limit;
      stage_cut_low <= beat_cut_start[5:0];
      stage_header <= new_emit ? splice_new_hdr : pass_header;
      stage_eop <= beat_eop;
      stage_bytes <= beat_bytes;
    end
    if (record_now) begin
      stage_user <= first ? splice_user : pass_user;
      stage_drop <= first && splice_drop;
      stage_recirc <= first ? splice_recirc : pass_recirc;
      stage_second <= first ? splice_second : pass_second;
      stage_zero_udp <= first && splice_drop_zero_udp;
      stage_unsupported <= first && splice_drop_unsupported;
    end
  end

  // ROTATION
  // Six 2:1 byte stages pick bytes [shift, shift+64) of the 128-byte window.
  logic [127:0][7:0] funnel_0;
  logic [94:0][7:0]  funnel_1;
  logic [78:0][7:0]  funnel_2;
  logic [70:0][7:0]  funnel_3;
  logic [66:0][7:0]  funnel_4;
  logic [64:0][7:0]  funnel_5;
  logic [63:0][7:0]  rotated;

  assign funnel_0 = {window_high, window_low};

  always_comb begin
    for (int i = 0; i < 95; i++) begin
      funnel_1[i] = stage_shift[5] ? funnel_0[i + 32] : funnel_0[i];
    end
    for (int i = 0; i < 79; i++) begin
      funnel_2[i] = stage_shift[4] ? funnel_1[i + 16] : funnel_1[i];
    end
    for (int i = 0; i < 71; i++) begin
      funnel_3[i] = stage_shift[3] ? funnel_2[i + 8] : funnel_2[i];
    end
    for (int i = 0; i < 67; i++) begin
      funnel_4[i] = stage_shift[2] ? funnel_3[i + 4] : funnel_3[i];
    end
    for (int i = 0; i < 65; i++) begin
      funnel_5[i] = stage_shift[1] ? funnel_4[i + 2] : funnel_4[i];
    end
    for (int i = 0; i < 64; i++) begin
      rotated[i] = stage_shift[0] ? funnel_5[i + 1] : funnel_5[i];
    end
  end

  // HEADER IMAGE
  // Header byte j lands on byte (cut_start + j) mod 64, in this beat or the next.
  logic [63:0][7:0] place_0;
  logic [63:0][7:0] place_1;
  logic [63:0][7:0] place_2;
  logic [63:0][7:0] place_3;
  logic [63:0][7:0] place_4;
  logic [63:0][7:0] place_5;
  logic [63:0][7:0] header_image;

  assign place_0 = {192'd0, stage_header};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      place_1[i] = stage_cut_low[0] ? place_0[(i + 63) % 64] : place_0[i];
      place_2[i] = stage_cut_low[1] ? place_1[(i + 62) % 64] : place_1[i];
      place_3[i] = stage_cut_low[2] ? place_2[(i + 60) % 64] : place_2[i];
      place_4[i] = stage_cut_low[3] ? place_3[(i + 56) % 64] : place_3[i];
      place_5[i] = stage_cut_low[4] ? place_4[(i + 48) % 64] : place_4[i];
      header_image[i] = stage_cut_low[5] ? place_5[(i + 32) % 64] : place_5[i];
    end
  end

  // MERGE
  logic [63:0][7:0] head_bytes;
  logic [63:0][7:0] merged;

  assign head_bytes = stage_grow ? window_high : window_low;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      if (7'(i) < stage_head_limit) begin
        merged[i] = head_bytes[i];
      end else if (7'(i) < stage_header_limit) begin
        merged[i] = header_image[i];
      end else begin
        merged[i] = rotated[i];
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      shift_valid <= 1'b0;
      shift_pass_valid <= 1'b0;
    end else begin
      shift_valid <= stage_emit;
      shift_pass_valid <= stage_record;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_emit) begin
      shift_data <= merged;
      shift_eop <= stage_eop;
      shift_bytes <= stage_bytes;
    end
    if (stage_record) begin
      shift_pass_user <= stage_user;
      shift_pass_drop <= stage_drop;
      shift_pass_recirc <= stage_recirc;
      shift_pass_second <= stage_second;
      shift_pass_zero_udp <= stage_zero_udp;
      shift_pass_unsupported <= stage_unsupported;
    end
  end

  assign shift_next = stage_emit;

endmodule
