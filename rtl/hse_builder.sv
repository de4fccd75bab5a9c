// Header builder that makes the new L3 header, patches fields in place and decides each pass.
module hse_builder
  import hse_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // PARSED BEATS
  input  logic         in_valid,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [6:0]   in_bytes,
  input  logic [511:0] in_data,
  input  logic [5:0]   in_ahead_bytes,
  input  logic [255:0] in_ahead,
  input  logic         in_cks_hit,
  input  logic [15:0]  in_cks_old,

  // PARSED PASS FIELDS
  input  logic [63:0]  in_user,
  input  logic         in_second,
  input  logic [4:0]   in_l3,
  input  logic [6:0]   in_xoff,
  input  logic [5:0]   in_xlen,
  input  logic [7:0]   in_xl4,
  input  logic [15:0]  in_olen,
  input  logic [15:0]  in_ohck,
  input  logic [7:0]   in_tos,
  input  logic [7:0]   in_ttl,
  input  logic [7:0]   in_proto,
  input  logic [15:0]  in_ulen,
  input  logic [31:0]  in_src_lo,
  input  logic [31:0]  in_dst_lo,
  input  logic         in_icmp,
  input  logic         in_udp,
  input  logic [15:0]  in_l4_word0,
  input  logic [15:0]  in_l4_word2,
  input  logic [15:0]  in_l4_word3,
  input  logic [15:0]  in_icmp_tc,
  input  logic         in_icmp_error,
  input  logic         in_rest_write,
  input  logic [15:0]  in_rest_hi,
  input  logic [15:0]  in_rest_lo,
  input  logic         in_port_ok,
  input  logic [7:0]   in_port_pos,
  input  logic [15:0]  in_port_old,
  input  logic         in_cks_en,
  input  logic [7:0]   in_cks_pos,
  input  logic [15:0]  in_sum [8],
  input  logic [95:0]  in_src_prefix,
  input  logic [95:0]  in_dst_prefix,
  input  logic [31:0]  in_v4_sum,
  input  logic         in_unsupported,
  input  logic         in_zero_udp,

  // SPLICE BEATS
  output logic         out_valid,
  output logic         out_sop,
  output logic         out_eop,
  output logic [6:0]   out_bytes,
  output logic [511:0] out_data,
  output logic [5:0]   out_ahead_bytes,
  output logic [255:0] out_ahead,

  // SPLICE PASS FIELDS (valid with out_sop)
  output logic [6:0]   out_cut_start,
  output logic [5:0]   out_cut_len,
  output logic [5:0]   out_new_len,
  output logic [319:0] out_new_hdr,
  output logic         out_drop,
  output logic         out_drop_zero_udp,
  output logic         out_drop_unsupported,
  output logic         out_recirc,
  output logic         out_second,
  output logic [63:0]  out_user
);

  localparam int WRITERS = 7;
  localparam int W_L3 = 0;      // ethertype, or outer length on a second pass
  localparam int W_HCK = 1;     // outer IPv4 header checksum on a second pass
  localparam int W_PORT = 2;
  localparam int W_TC = 3;      // ICMP type and code
  localparam int W_REST_HI = 4;
  localparam int W_REST_LO = 5;
  localparam int W_CKS = 6;

  // ONES-COMPLEMENT SUMS
  // Carry-save tree whose carry out of bit 15 wraps into bit 0, so every partial sum stays 16 bits
  // wide. Unused terms are zero and fold away, and the pair is resolved later by ones_add.
  function automatic logic [31:0] pair_sum(input logic [319:0] terms);
    logic [15:0] level [20];
    logic [15:0] reduced [20];
    logic [15:0] majority;
    int count;
    int kept;
    for (int k = 0; k < 20; k++)
      level[k] = terms[16*k +: 16];
    count = 20;
    for (int step = 0; step < 7; step++) begin
      kept = 0;
      for (int k = 0; k < 20; k++)
        reduced[k] = 16'd0;
      for (int k = 0; k < 20; k += 3) begin
        if (k + 2 < count) begin
          reduced[kept] = level[k] ^ level[k+1] ^ level[k+2];
          majority = (level[k] & level[k+1]) | (level[k] & level[k+2]) | (level[k+1] & level[k+2]);
          reduced[kept+1] = {majority[14:0], majority[15]};
          kept = kept + 2;
        end else if (k < count) begin
          reduced[kept] = level[k];
          kept = kept + 1;
          if (k + 1 < count) begin
            reduced[kept] = level[k+1];
            kept = kept + 1;
          end
        end
      end
      count = kept;
      for (int k = 0; k < 20; k++)
        level[k] = reduced[k];
    end
    pair_sum = {level[1], level[0]};
  endfunction

  // Prefix adder whose own carry out feeds back as the carry in.
  function automatic logic [15:0] ones_add(input logic [31:0] pair);
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    logic [15:0] half_sum;
    logic [15:0] carry;
    half_sum = pair[15:0] ^ pair[31:16];
    generate_bits = pair[15:0] & pair[31:16];
    propagate_bits = half_sum;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 15; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    carry[0] = generate_bits[15];
    for (int i = 1; i < 16; i++)
      carry[i] = generate_bits[i-1] | (propagate_bits[i-1] & generate_bits[15]);
    ones_add = half_sum ^ carry;
  endfunction

  // BINDING
  logic        translate;
  logic        to_ipv4;
  logic        port_en;
  logic [15:0] port;
  logic [31:0] addr;
  logic        first;

  assign translate = in_user[U_TRANSLATE];
  assign to_ipv4 = in_user[U_TO_IPV4];
  assign port_en = in_user[U_PORT_EN];
  assign port = in_user[U_PORT_LO +: 16];
  assign addr = in_user[U_ADDR_LO +: 32];
  assign first = !in_second;

  // DECISION
  logic drop_unsupported;
  logic drop_zero_udp;
  logic active;
  logic recirc;

  assign drop_unsupported = translate && in_unsupported;
  assign drop_zero_udp = translate && !in_unsupported && in_zero_udp;
  assign active = translate && !in_unsupported && !in_zero_udp;
  assign recirc = active && first && in_icmp_error;

  // WRITERS OF THE FIRST BEAT
  logic [7:0]  write_pos [WRITERS];
  logic [15:0] write_val [WRITERS];
  logic        write_en [WRITERS];
  logic [15:0] hck_fold;
  logic [15:0] outer_growth;

  // A second pass lowers the outer IPv4 total length by exactly 20, so the RFC 1624 update of its
  // header checksum reduces to adding the complement of 20.
  assign hck_fold = ones_add({16'hFFEB, ~in_ohck});
  assign outer_growth = to_ipv4 ? 16'hFFEC : (16'd40 - {10'd0, in_xlen});

  always_comb begin
    if (first) begin
      write_pos[W_L3] = {3'd0, in_l3} - 8'd2;
      write_val[W_L3] = to_ipv4 ? 16'h0800 : 16'h86DD;
    end else begin
      write_pos[W_L3] = {3'd0, in_l3} + (to_ipv4 ? 8'd2 : 8'd4);
      write_val[W_L3] = in_olen + outer_growth;
    end
    write_en[W_L3] = active;

    write_pos[W_HCK] = {3'd0, in_l3} + 8'd10;
    write_val[W_HCK] = ~hck_fold;
    write_en[W_HCK] = active && in_second && to_ipv4;

    write_pos[W_PORT] = in_port_pos;
    write_val[W_PORT] = port;
    write_en[W_PORT] = active && port_en && in_port_ok;

    write_pos[W_TC] = in_xl4;
    write_val[W_TC] = in_icmp_tc;
    write_en[W_TC] = active && first && in_icmp;

    write_pos[W_REST_HI] = in_xl4 + 8'd4;
    write_val[W_REST_HI] = in_rest_hi;
    write_en[W_REST_HI] = active && first && in_icmp && in_rest_write;

    write_pos[W_REST_LO] = in_xl4 + 8'd6;
    write_val[W_REST_LO] = in_rest_lo;
    write_en[W_REST_LO] = write_en[W_REST_HI];

    write_pos[W_CKS] = in_cks_pos;
    write_val[W_CKS] = 16'd0;
    write_en[W_CKS] = active && in_cks_en;
  end

  // CHECKSUM CHANGE
  logic [15:0] port_old_negated;
  logic [15:0] tc_old_negated;
  logic [15:0] rest_hi_negated;
  logic [15:0] rest_lo_negated;
  logic [15:0] cks_old_negated;
  logic [255:0] delta_terms;
  logic [31:0]  delta;

  assign port_old_negated = ~in_port_old;
  assign tc_old_negated = ~in_l4_word0;
  assign rest_hi_negated = ~in_l4_word2;
  assign rest_lo_negated = ~in_l4_word3;
  assign cks_old_negated = ~in_cks_old;

  always_comb begin
    delta_terms = 256'd0;
    for (int k = 0; k < 8; k++)
      delta_terms[16*k +: 16] = in_sum[k];
    if (write_en[W_PORT])
      delta_terms[128 +: 32] = {port_old_negated, port};
    if (write_en[W_TC])
      delta_terms[160 +: 32] = {tc_old_negated, in_icmp_tc};
    if (write_en[W_REST_HI])
      delta_terms[192 +: 64] = {rest_lo_negated, in_rest_lo, rest_hi_negated, in_rest_hi};
  end

  assign delta = pair_sum({64'd0, delta_terms});

  // NEW HEADER
  logic [95:0]  src_prefix;
  logic [95:0]  dst_prefix;
  logic [319:0] new_hdr;
  logic [15:0]  v4_fold;
  logic [7:0]   v6_next;
  logic [7:0]   v4_proto;
  logic [15:0]  v4_total;
  logic [31:0]  v4_src;
  logic [31:0]  v4_dst;
  logic [95:0]  v6_src_prefix;
  logic [31:0]  v6_src_tail;
  logic [95:0]  v6_dst_prefix;
  logic [31:0]  v6_dst_tail;

  // Table words hold the earlier wire byte in their upper half.
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      src_prefix[16*j +: 8] = in_src_prefix[16*j + 8 +: 8];
      src_prefix[16*j+8 +: 8] = in_src_prefix[16*j +: 8];
      dst_prefix[16*j +: 8] = in_dst_prefix[16*j + 8 +: 8];
      dst_prefix[16*j+8 +: 8] = in_dst_prefix[16*j +: 8];
    end
  end

  assign v4_fold = ones_add(in_v4_sum);
  assign v6_next = (in_proto == 8'd1) ? 8'd58 : in_proto;
  assign v4_proto = (in_proto == 8'd58) ? 8'd1 : in_proto;
  assign v4_total = in_ulen + 16'd20;
  assign v4_src = in_second ? in_src_lo : addr;
  assign v4_dst = in_second ? addr : in_dst_lo;
  assign v6_src_prefix = in_second ? dst_prefix : src_prefix;
  assign v6_src_tail = in_second ? addr : in_src_lo;
  assign v6_dst_prefix = in_second ? src_prefix : dst_prefix;
  assign v6_dst_tail = in_second ? in_dst_lo : addr;

  always_comb begin
    new_hdr = 320'd0;
    if (to_ipv4) begin
      new_hdr[7:0] = 8'h45;
      new_hdr[15:8] = in_tos;
      new_hdr[23:16] = v4_total[15:8];
      new_hdr[31:24] = v4_total[7:0];
      new_hdr[55:48] = 8'h40;
      new_hdr[71:64] = in_ttl;
      new_hdr[79:72] = v4_proto;
      new_hdr[87:80] = ~v4_fold[15:8];
      new_hdr[95:88] = ~v4_fold[7:0];
      for (int j = 0; j < 4; j++) begin
        new_hdr[96+8*j +: 8] = v4_src[24-8*j +: 8];
        new_hdr[128+8*j +: 8] = v4_dst[24-8*j +: 8];
      end
    end else begin
      new_hdr[7:0] = {4'h6, in_tos[7:4]};
      new_hdr[15:8] = {in_tos[3:0], 4'h0};
      new_hdr[39:32] = in_ulen[15:8];
      new_hdr[47:40] = in_ulen[7:0];
      new_hdr[55:48] = v6_next;
      new_hdr[63:56] = in_ttl;
      new_hdr[64 +: 96] = v6_src_prefix;
      new_hdr[192 +: 96] = v6_dst_prefix;
      for (int j = 0; j < 4; j++) begin
        new_hdr[160+8*j +: 8] = v6_src_tail[24-8*j +: 8];
        new_hdr[288+8*j +: 8] = v6_dst_tail[24-8*j +: 8];
      end
    end
  end

  // HELD PASS STATE
  logic [7:0]  held_pos [WRITERS];
  logic [15:0] held_val [WRITERS];
  logic        held_en [WRITERS];
  logic [31:0] held_delta;
  logic        held_udp;
  logic [2:0]  beat_index;

  always_ff @(posedge clk) begin
    if (in_valid && in_sop) begin
      for (int w = 0; w < WRITERS; w++) begin
        held_pos[w] <= write_pos[w];
        held_val[w] <= write_val[w];
        held_en[w] <= write_en[w];
      end
      held_delta <= delta;
      held_udp <= first && in_udp;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      beat_index <= 3'd0;
    else if (in_valid)
      beat_index <= in_sop ? 3'd1 : (beat_index == 3'd7 ? 3'd7 : beat_index + 3'd1);
  end

  // STAGE 1: WHERE EACH WRITER LANDS IN THIS BEAT
  logic [2:0]  this_beat;
  logic [7:0]  pos_now [WRITERS];
  logic        en_now [WRITERS];
  logic [47:0] select [WRITERS];       // one-hot word slot of beat and ahead segment
  logic [31:0] cks_total;

  assign this_beat = in_sop ? 3'd0 : beat_index;

  always_comb begin
    for (int w = 0; w < WRITERS; w++) begin
      pos_now[w] = in_sop ? write_pos[w] : held_pos[w];
      en_now[w] = in_sop ? write_en[w] : held_en[w];
      select[w] = 48'd0;
      if (en_now[w] && (this_beat < 3'd4) && (pos_now[w][7:6] == this_beat[1:0]))
        select[w][{1'b0, pos_now[w][5:1]}] = 1'b1;
      else if (en_now[w] && (this_beat < 3'd3) && (pos_now[w][7:6] == this_beat[1:0] + 2'd1) && !pos_now[w][5])
        select[w][32 + int'(pos_now[w][4:1])] = 1'b1;

      // Ethertype and outer L3 words lie in the first 34 bytes, so their upper slots are never used.
      if ((w == W_L3) || (w == W_HCK))
        select[w][47:17] = 31'd0;
    end
  end

  assign cks_total = in_sop ? pair_sum({48'd0, cks_old_negated, delta_terms}) :
                              pair_sum({272'd0, cks_old_negated, held_delta});

  logic         b1_valid;
  logic         b1_sop;
  logic         b1_eop;
  logic [6:0]   b1_bytes;
  logic [511:0] b1_data;
  logic [5:0]   b1_ahead_bytes;
  logic [255:0] b1_ahead;
  logic [47:0]  b1_select [WRITERS];
  logic [15:0]  b1_val [WRITERS];
  logic [31:0]  b1_cks_total;
  logic         b1_udp;
  logic [6:0]   b1_cut_start;
  logic [5:0]   b1_cut_len;
  logic [5:0]   b1_new_len;
  logic [319:0] b1_new_hdr;
  logic         b1_drop_zero_udp;
  logic         b1_drop_unsupported;
  logic         b1_recirc;
  logic         b1_second;
  logic [63:0]  b1_user;

  always_ff @(posedge clk) begin
    if (rst) begin
      b1_valid <= 1'b0;
      b1_sop <= 1'b0;
    end else begin
      b1_valid <= in_valid;
      if (in_valid)
        b1_sop <= in_sop;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      b1_eop <= in_eop;
      b1_bytes <= in_bytes;
      b1_data <= in_data;
      b1_ahead_bytes <= in_ahead_bytes;
      b1_ahead <= in_ahead;
      for (int w = 0; w < WRITERS; w++) begin
        b1_select[w] <= ((w != W_CKS) || in_cks_hit) ? select[w] : 48'd0;
        b1_val[w] <= in_sop ? write_val[w] : held_val[w];
      end
      b1_cks_total <= cks_total;
      b1_udp <= in_sop ? (first && in_udp) : held_udp;
    end
    if (in_valid && in_sop) begin
      b1_cut_start <= active ? in_xoff : 7'd0;
      b1_cut_len <= active ? in_xlen : 6'd0;
      b1_new_len <= active ? (to_ipv4 ? 6'd20 : 6'd40) : 6'd0;
      b1_new_hdr <= new_hdr;
      b1_drop_zero_udp <= drop_zero_udp;
      b1_drop_unsupported <= drop_unsupported;
      b1_recirc <= recirc;
      b1_second <= in_second;
      b1_user <= in_user;
      b1_user[U_SECOND_PASS] <= in_user[U_SECOND_PASS] || in_second || recirc;
    end
  end

  // STAGE 2: NEW CHECKSUM AND PATCHES
  logic [15:0]  cks_fold;
  logic         cks_zero;
  logic [15:0]  cks_new;
  logic [767:0] window;
  logic [767:0] patched;
  logic         fixed_hit;
  logic [15:0]  fixed_value;

  assign cks_fold = ones_add(b1_cks_total);

  // UDP sends a computed zero as all ones, because zero means no checksum. The pair sums to zero
  // only as 16'hFFFF or 16'h1FFFE, which is tested beside the adder to keep it off the carry path.
  assign cks_zero = (&(b1_cks_total[15:0] ^ b1_cks_total[31:16])) || (&b1_cks_total);
  assign cks_new = (b1_udp && cks_zero) ? 16'hFFFF : ~cks_fold;
  assign window = {b1_ahead, b1_data};

  // Writers never share a slot, so their values are ORed and the late checksum goes last.
  always_comb begin
    for (int k = 0; k < 48; k++) begin
      fixed_hit = 1'b0;
      fixed_value = 16'd0;
      for (int w = 0; w < W_CKS; w++) begin
        fixed_hit = fixed_hit | b1_select[w][k];
        fixed_value = fixed_value | (b1_select[w][k] ? b1_val[w] : 16'd0);
      end
      if (b1_select[W_CKS][k])
        patched[16*k +: 16] = {cks_new[7:0], cks_new[15:8]};
      else if (fixed_hit)
        patched[16*k +: 16] = {fixed_value[7:0], fixed_value[15:8]};
      else
        patched[16*k +: 16] = window[16*k +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_drop <= 1'b0;
      out_drop_zero_udp <= 1'b0;
      out_drop_unsupported <= 1'b0;
      out_recirc <= 1'b0;
      out_second <= 1'b0;
    end else begin
      out_valid <= b1_valid;
      if (b1_valid) begin
        out_sop <= b1_sop;
        out_eop <= b1_eop;
      end
      if (b1_valid && b1_sop) begin
        out_drop <= b1_drop_zero_udp || b1_drop_unsupported;
        out_drop_zero_udp <= b1_drop_zero_udp;
        out_drop_unsupported <= b1_drop_unsupported;
        out_recirc <= b1_recirc;
        out_second <= b1_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b1_valid) begin
      out_bytes <= b1_bytes;
      out_data <= patched[511:0];
      out_ahead_bytes <= b1_ahead_bytes;
      out_ahead <= patched[767:512];
    end
    if (b1_valid && b1_sop) begin
      out_cut_start <= b1_cut_start;
      out_cut_len <= b1_cut_len;
      out_new_len <= b1_new_len;
      out_new_hdr <= b1_new_hdr;
      out_user <= b1_user;
    end
  end

endmodule
