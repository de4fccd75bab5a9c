// Header parser that locates the header to translate, its L4 fields and the checksum partial sums.
module hse_parser
  import hse_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // PREFIX TABLE
  input  logic [383:0] prefix,

  // BEATS IN
  input  logic         in_valid,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [6:0]   in_bytes,
  input  logic [511:0] in_data,
  input  logic [5:0]   in_ahead_bytes,
  input  logic [255:0] in_ahead,
  input  logic [63:0]  in_user,
  input  logic         in_fresh,

  // BEATS OUT
  output logic         out_valid,
  output logic         out_sop,
  output logic         out_eop,
  output logic [6:0]   out_bytes,
  output logic [511:0] out_data,
  output logic [5:0]   out_ahead_bytes,
  output logic [255:0] out_ahead,
  output logic         out_cks_hit,      // checksum word lies in this beat or its ahead segment
  output logic [15:0]  out_cks_old,

  // PASS FIELDS (valid with out_sop)
  output logic [63:0]  out_user,
  output logic         out_second,
  output logic [4:0]   out_l3,
  output logic [6:0]   out_xoff,         // header to translate
  output logic [5:0]   out_xlen,
  output logic [7:0]   out_xl4,
  output logic [15:0]  out_olen,         // outer length word of a second pass
  output logic [15:0]  out_ohck,         // outer IPv4 header checksum of a second pass
  output logic [7:0]   out_tos,
  output logic [7:0]   out_ttl,
  output logic [7:0]   out_proto,
  output logic [15:0]  out_ulen,
  output logic [31:0]  out_src_lo,
  output logic [31:0]  out_dst_lo,
  output logic         out_icmp,
  output logic         out_udp,
  output logic [15:0]  out_l4_word0,     // ICMP type and code
  output logic [15:0]  out_l4_word2,
  output logic [15:0]  out_l4_word3,
  output logic [15:0]  out_icmp_tc,
  output logic         out_icmp_error,
  output logic         out_rest_write,
  output logic [15:0]  out_rest_hi,
  output logic [15:0]  out_rest_lo,
  output logic         out_port_ok,
  output logic [7:0]   out_port_pos,
  output logic [15:0]  out_port_old,
  output logic         out_cks_en,
  output logic [7:0]   out_cks_pos,
  output logic [15:0]  out_sum [8],      // carry-save pairs of the checksum change
  output logic [95:0]  out_src_prefix,   // table words of the selected entries, zero towards IPv4
  output logic [95:0]  out_dst_prefix,
  output logic [31:0]  out_v4_sum,       // carry-save pair of a built IPv4 header
  output logic         out_unsupported,
  output logic         out_zero_udp
);

  // WORD ACCESS
  function automatic logic [15:0] word_of(input logic [1023:0] bytes, input int unsigned at);
    word_of = {bytes[8*at +: 8], bytes[8*(at+1) +: 8]};
  endfunction

  // ONES-COMPLEMENT SUMS
  // Carry-save tree whose carry out of bit 15 wraps into bit 0, so every partial sum stays 16 bits
  // wide. Unused terms are zero and fold away, and the builder resolves the pairs.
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

  // STAGE 1: L3 OFFSET AND HEADER WINDOW
  logic [1023:0] window_in;
  logic          tag_one;
  logic          tag_two;
  logic [15:0]   ether_type;
  logic [4:0]    l3;
  logic          second_in;
  logic          to_ipv4_in;
  logic [6:0]    xoff;
  logic [319:0]  xhdr;
  logic [15:0]   olen;
  logic [15:0]   ohck;
  logic [3:0]    x_version;
  logic [3:0]   x_ihl;
  logic          x_ipv4;
  logic          version_ok;
  logic [5:0]    xlen;
  logic [7:0]    xl4;
  logic          l3_ok;
  logic [15:0]   ulen;
  logic [6:0]    window_bytes;
  logic [7:0]    x_proto;
  logic [95:0]   src_prefix_in;
  logic [95:0]   dst_prefix_in;

  assign window_in = {256'd0, in_ahead, in_data};
  assign second_in = !in_fresh;
  assign to_ipv4_in = in_user[U_TO_IPV4];

  assign tag_one = (word_of(window_in, 12) == 16'h8100) || (word_of(window_in, 12) == 16'h88A8);
  assign tag_two = tag_one && ((word_of(window_in, 16) == 16'h8100) || (word_of(window_in, 16) == 16'h88A8));

  always_comb begin
    if (tag_two) begin
      l3 = 5'd22;
      ether_type = word_of(window_in, 20);
    end else if (tag_one) begin
      l3 = 5'd18;
      ether_type = word_of(window_in, 16);
    end else begin
      l3 = 5'd14;
      ether_type = word_of(window_in, 12);
    end
  end

  // A second pass carries the outer header built by the first pass (20 or 40 bytes, no options),
  // so the inner header sits at one of six fixed offsets.
  always_comb begin
    case ({second_in, to_ipv4_in, tag_two, tag_one})
      4'b1001: xoff = 7'd66;
      4'b1011: xoff = 7'd70;
      4'b1101: xoff = 7'd46;
      4'b1111: xoff = 7'd50;
      4'b1000: xoff = 7'd62;
      4'b1100: xoff = 7'd42;
      default: xoff = {2'b00, l3};
    endcase
  end

  always_comb begin
    case (xoff)
      7'd18:   xhdr = window_in[8*18 +: 320];
      7'd22:   xhdr = window_in[8*22 +: 320];
      7'd42:   xhdr = window_in[8*42 +: 320];
      7'd46:   xhdr = window_in[8*46 +: 320];
      7'd50:   xhdr = window_in[8*50 +: 320];
      7'd62:   xhdr = window_in[8*62 +: 320];
      7'd66:   xhdr = window_in[8*66 +: 320];
      7'd70:   xhdr = window_in[8*70 +: 320];
      default: xhdr = window_in[8*14 +: 320];
    endcase
  end

  always_comb begin
    case (l3)
      5'd18: begin
        olen = to_ipv4_in ? word_of(window_in, 20) : word_of(window_in, 22);
        ohck = word_of(window_in, 28);
      end
      5'd22: begin
        olen = to_ipv4_in ? word_of(window_in, 24) : word_of(window_in, 26);
        ohck = word_of(window_in, 32);
      end
      default: begin
        olen = to_ipv4_in ? word_of(window_in, 16) : word_of(window_in, 18);
        ohck = word_of(window_in, 24);
      end
    endcase
  end

  assign x_version = xhdr[7:4];
  assign x_ihl = xhdr[3:0];
  assign x_ipv4 = !to_ipv4_in;
  assign version_ok = x_ipv4 ? ((x_version == 4'd4) && (x_ihl >= 4'd5)) : (x_version == 4'd6);
  assign xlen = x_ipv4 ? {x_ihl, 2'b00} : 6'd40;
  assign xl4 = {1'b0, xoff} + {2'b00, xlen};
  assign l3_ok = second_in || (to_ipv4_in ? (ether_type == 16'h86DD) : (ether_type == 16'h0800));
  assign ulen = x_ipv4 ? ({xhdr[23:16], xhdr[31:24]} - {10'd0, xlen}) : {xhdr[39:32], xhdr[47:40]};
  assign window_bytes = in_eop ? in_bytes : (7'd64 + {1'b0, in_ahead_bytes});
  assign x_proto = x_ipv4 ? xhdr[79:72] : xhdr[55:48];

  // The pass takes its own copy of the two prefix entries, so that the address and the checksum
  // change see the same version of a word that the ring rewrites.
  assign src_prefix_in = to_ipv4_in ? 96'd0 : prefix[96*int'(in_user[U_SRC_SEL_LO +: 2]) +: 96];
  assign dst_prefix_in = to_ipv4_in ? 96'd0 : prefix[96*int'(in_user[U_DST_SEL_LO +: 2]) +: 96];

  logic         p1_valid;
  logic         p1_sop;
  logic         p1_eop;
  logic [6:0]   p1_bytes;
  logic [511:0] p1_data;
  logic [5:0]   p1_ahead_bytes;
  logic [255:0] p1_ahead;
  logic [63:0]  p1_user;
  logic         p1_second;
  logic [4:0]   p1_l3;
  logic [6:0]   p1_xoff;
  logic [319:0] p1_xhdr;
  logic [15:0]  p1_olen;
  logic [15:0]  p1_ohck;
  logic         p1_version_ok;
  logic         p1_ulen_ok;
  logic [5:0]   p1_xlen;
  logic [7:0]   p1_xl4;
  logic         p1_l3_ok;
  logic [15:0]  p1_ulen;
  logic [6:0]   p1_window_bytes;
  logic         p1_tcp;
  logic         p1_udp;
  logic         p1_icmp;
  logic [95:0]  p1_src_prefix;
  logic [95:0]  p1_dst_prefix;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p1_sop <= 1'b0;
    end else begin
      p1_valid <= in_valid;
      if (in_valid)
        p1_sop <= in_sop;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      p1_eop <= in_eop;
      p1_bytes <= in_bytes;
      p1_data <= in_data;
      p1_ahead_bytes <= in_ahead_bytes;
      p1_ahead <= in_ahead;
    end
    if (in_valid && in_sop) begin
      p1_user <= in_user;
      p1_second <= second_in;
      p1_l3 <= l3;
      p1_xoff <= xoff;
      p1_xhdr <= xhdr;
      p1_olen <= olen;
      p1_ohck <= ohck;
      p1_version_ok <= version_ok;
      p1_ulen_ok <= !x_ipv4 || ({xhdr[23:16], xhdr[31:24]} >= {10'd0, xlen});
      p1_xlen <= xlen;
      p1_xl4 <= xl4;
      p1_l3_ok <= l3_ok;
      p1_ulen <= ulen;
      p1_window_bytes <= window_bytes;
      p1_tcp <= x_proto == 8'd6;
      p1_udp <= x_proto == 8'd17;
      p1_icmp <= x_proto == (x_ipv4 ? 8'd1 : 8'd58);
      p1_src_prefix <= src_prefix_in;
      p1_dst_prefix <= dst_prefix_in;
    end
  end

  // STAGE 2: HEADER FIELDS
  logic [1023:0] window;
  logic          to_ipv4;
  logic          x4;
  logic [15:0]   hword [20];
  logic [7:0]    tos;
  logic [7:0]    ttl;
  logic [7:0]    proto;
  logic [31:0]   src_lo;
  logic [31:0]   dst_lo;
  logic          fragment;
  logic          is_tcp;
  logic          is_udp;
  logic          is_icmp;

  assign window = {256'd0, p1_ahead, p1_data};
  assign to_ipv4 = p1_user[U_TO_IPV4];
  assign x4 = !to_ipv4;

  always_comb begin
    for (int k = 0; k < 20; k++)
      hword[k] = {p1_xhdr[16*k +: 8], p1_xhdr[16*k+8 +: 8]};
  end

  always_comb begin
    if (x4) begin
      tos = p1_xhdr[15:8];
      ttl = p1_xhdr[71:64];
      proto = p1_xhdr[79:72];
      src_lo = {hword[6], hword[7]};
      dst_lo = {hword[8], hword[9]};
      fragment = hword[3][13:0] != 14'd0;
    end else begin
      tos = {p1_xhdr[3:0], p1_xhdr[15:12]};
      ttl = p1_xhdr[63:56];
      proto = p1_xhdr[55:48];
      src_lo = {hword[10], hword[11]};
      dst_lo = {hword[18], hword[19]};
      fragment = 1'b0;
    end
  end

  assign is_tcp = p1_tcp;
  assign is_udp = p1_udp;
  assign is_icmp = p1_icmp;

  // L4 WORDS
  logic [63:0]  l4_bytes;
  logic [15:0]  l4_word [4];
  logic         l4_missing;

  // Every header offset is 2 modulo 4 and every header length a multiple of 4, so the L4 offset is
  // too, and the selector steps in 4-byte units.
  assign l4_bytes = window[32*p1_xl4[7:2] + 16 +: 64];

  always_comb begin
    for (int k = 0; k < 4; k++)
      l4_word[k] = {l4_bytes[16*k +: 8], l4_bytes[16*k+8 +: 8]};
  end

  assign l4_missing = p1_ulen < (is_tcp ? 16'd20 : 16'd8);

  // ICMP TYPE MAPPING
  logic [7:0]  icmp_type;
  logic [7:0]  icmp_code;
  logic [7:0]  new_type;
  logic [7:0]  new_code;
  logic        icmp_ok;
  logic        icmp_error;
  logic        rest_write;
  logic [15:0] rest_hi;
  logic [15:0] rest_lo;
  logic [7:0]  pointer_in;
  logic [7:0]  pointer_out;
  logic        pointer_ok;
  logic [16:0] mtu_up;
  logic [17:0] mtu_down;

  assign icmp_type = l4_word[0][15:8];
  assign icmp_code = l4_word[0][7:0];
  assign pointer_in = x4 ? l4_word[2][15:8] : l4_word[3][7:0];
  assign mtu_up = {1'b0, l4_word[3]} + 17'd20;
  assign mtu_down = {1'b0, l4_word[2][0], l4_word[3]} - 18'd20;

  always_comb begin
    pointer_out = 8'd0;
    pointer_ok = 1'b1;
    if (x4) begin
      case (pointer_in)
        8'd0:                  pointer_out = 8'd0;
        8'd1:                  pointer_out = 8'd1;
        8'd2, 8'd3:            pointer_out = 8'd4;
        8'd8:                  pointer_out = 8'd7;
        8'd9:                  pointer_out = 8'd6;
        8'd12, 8'd13, 8'd14,
        8'd15:                 pointer_out = 8'd8;
        8'd16, 8'd17, 8'd18,
        8'd19:                 pointer_out = 8'd24;
        default:               pointer_ok = 1'b0;
      endcase
    end else begin
      if ((l4_word[2] != 16'd0) || (l4_word[3][15:8] != 8'd0))
        pointer_ok = 1'b0;
      else if (pointer_in == 8'd0)
        pointer_out = 8'd0;
      else if (pointer_in == 8'd1)
        pointer_out = 8'd1;
      else if ((pointer_in == 8'd4) || (pointer_in == 8'd5))
        pointer_out = 8'd2;
      else if (pointer_in == 8'd6)
        pointer_out = 8'd9;
      else if (pointer_in == 8'd7)
        pointer_out = 8'd8;
      else if ((pointer_in >= 8'd8) && (pointer_in <= 8'd23))
        pointer_out = 8'd12;
      else if ((pointer_in >= 8'd24) && (pointer_in <= 8'd39))
        pointer_out = 8'd16;
      else
        pointer_ok = 1'b0;
    end
  end

  always_comb begin
    new_type = icmp_type;
    new_code = icmp_code;
    icmp_ok = 1'b1;
    icmp_error = 1'b0;
    rest_write = 1'b0;
    rest_hi = 16'd0;
    rest_lo = 16'd0;
    if (x4) begin
      case (icmp_type)
        8'd8: new_type = 8'd128;
        8'd0: new_type = 8'd129;
        8'd3: begin
          icmp_error = 1'b1;
          new_type = 8'd1;
          case (icmp_code)
            8'd0, 8'd1, 8'd5, 8'd6, 8'd7, 8'd8, 8'd11, 8'd12: new_code = 8'd0;
            8'd3:                                              new_code = 8'd4;
            8'd9, 8'd10, 8'd13, 8'd15:                         new_code = 8'd1;
            8'd4: begin
              new_type = 8'd2;
              new_code = 8'd0;
              rest_write = 1'b1;
              rest_hi = {15'd0, mtu_up[16]};
              if (!mtu_up[16] && (mtu_up[15:0] < 16'd1280))
                rest_lo = 16'd1280;
              else
                rest_lo = mtu_up[15:0];
            end
            8'd2: begin
              new_type = 8'd4;
              new_code = 8'd1;
              rest_write = 1'b1;
              rest_lo = 16'd6;
            end
            default: icmp_ok = 1'b0;
          endcase
        end
        8'd11: begin
          icmp_error = 1'b1;
          new_type = 8'd3;
        end
        8'd12: begin
          icmp_error = 1'b1;
          new_type = 8'd4;
          new_code = 8'd0;
          rest_write = 1'b1;
          rest_lo = {8'd0, pointer_out};
          icmp_ok = ((icmp_code == 8'd0) || (icmp_code == 8'd2)) && pointer_ok;
        end
        default: icmp_ok = 1'b0;
      endcase
    end else begin
      case (icmp_type)
        8'd128: new_type = 8'd8;
        8'd129: new_type = 8'd0;
        8'd1: begin
          icmp_error = 1'b1;
          new_type = 8'd3;
          case (icmp_code)
            8'd0, 8'd2, 8'd3: new_code = 8'd1;
            8'd1:             new_code = 8'd10;
            8'd4:             new_code = 8'd3;
            default:          icmp_ok = 1'b0;
          endcase
        end
        8'd2: begin
          icmp_error = 1'b1;
          new_type = 8'd3;
          new_code = 8'd4;
          rest_write = 1'b1;

          // The 32-bit MTU less 20 saturates at the 16-bit ICMPv4 field.
          if (l4_word[2][15:1] != 15'd0)
            rest_lo = 16'hFFFF;
          else if (mtu_down[17])
            rest_lo = 16'd0;
          else if (mtu_down[16])
            rest_lo = 16'hFFFF;
          else
            rest_lo = mtu_down[15:0];
        end
        8'd3: begin
          icmp_error = 1'b1;
          new_type = 8'd11;
        end
        8'd4: begin
          icmp_error = 1'b1;
          rest_write = 1'b1;
          if (icmp_code == 8'd0) begin
            new_type = 8'd12;
            rest_hi = {pointer_out, 8'd0};
            icmp_ok = pointer_ok;
          end else if (icmp_code == 8'd1) begin
            new_type = 8'd3;
            new_code = 8'd2;
          end else begin
            icmp_ok = 1'b0;
          end
        end
        default: icmp_ok = 1'b0;
      endcase
    end
  end

  // PORT WORD
  // Port or echo identifier that the binding rewrites. The inner packet of a second pass travelled
  // the other way, so source and destination swap. Its ICMP type is never translated, and only an
  // inner ICMPv4 echo (IPv4 to IPv6) has its identifier rewritten.
  logic [1:0]  port_index;
  logic        port_ok;
  logic [7:0]  port_pos;
  logic        echo;

  assign echo = (icmp_type == (x4 ? 8'd8 : 8'd128)) || (icmp_type == (x4 ? 8'd0 : 8'd129));

  always_comb begin
    port_ok = is_tcp || is_udp;
    if (is_icmp) begin
      port_index = 2'd2;
      port_ok = echo && (x4 || !p1_second);
    end else if (x4 ^ p1_second) begin
      port_index = 2'd1;
    end else begin
      port_index = 2'd0;
    end
  end

  assign port_pos = p1_xl4 + {5'd0, port_index, 1'b0};

  // CHECKSUM POSITION
  logic [7:0] cks_pos_new;
  logic       cks_en_new;

  always_comb begin
    cks_en_new = 1'b1;
    if (p1_second)
      cks_pos_new = {3'd0, p1_l3} + (to_ipv4 ? 8'd22 : 8'd42);
    else if (is_tcp)
      cks_pos_new = p1_xl4 + 8'd16;
    else if (is_udp)
      cks_pos_new = p1_xl4 + 8'd6;
    else if (is_icmp)
      cks_pos_new = p1_xl4 + 8'd2;
    else begin
      cks_pos_new = p1_xl4;
      cks_en_new = 1'b0;
    end
  end

  // CHECKSUM WORD OF EVERY BEAT
  logic [2:0]  beat_index;
  logic [7:0]  cks_pos_held;
  logic [7:0]  cks_pos;
  logic [2:0]  cks_beat;
  logic        cks_in_main;
  logic        cks_in_ahead;
  logic [15:0] cks_main;
  logic [15:0] cks_ahead;

  always_ff @(posedge clk) begin
    if (rst)
      beat_index <= 3'd0;
    else if (p1_valid)
      beat_index <= p1_sop ? 3'd1 : (beat_index == 3'd7 ? 3'd7 : beat_index + 3'd1);
  end

  always_ff @(posedge clk) begin
    if (p1_valid && p1_sop)
      cks_pos_held <= cks_pos_new;
  end

  assign cks_pos = p1_sop ? cks_pos_new : cks_pos_held;
  assign cks_beat = p1_sop ? 3'd0 : beat_index;
  assign cks_in_main = (cks_beat < 3'd4) && (cks_pos[7:6] == cks_beat[1:0]);
  assign cks_in_ahead = (cks_beat < 3'd3) && (cks_pos[7:6] == cks_beat[1:0] + 2'd1) && !cks_pos[5];
  assign cks_main = word_of({512'd0, p1_data}, {26'd0, cks_pos[5:0]});
  assign cks_ahead = word_of({768'd0, p1_ahead}, {27'd0, cks_pos[4:0]});

  // PARTIAL SUMS
  // Terms that lower the checksum enter as complemented words, so every group stays a plain sum.
  logic [15:0] addr_hi;
  logic [15:0] addr_lo;
  logic [19:0] word_mask;
  logic        word_negate;
  logic [15:0] term [20];
  logic [127:0] zero_terms;
  logic [159:0] head_terms [2];
  logic [7:0]  v4_proto;
  logic [31:0] v4_src;
  logic [31:0] v4_dst;
  logic [7:0]  v6_next;
  logic [15:0] growth;
  logic [15:0] ulen_negated;

  assign addr_hi = p1_user[U_ADDR_LO+16 +: 16];
  assign addr_lo = p1_user[U_ADDR_LO +: 16];
  assign v6_next = (proto == 8'd1) ? 8'd58 : proto;
  assign growth = 16'd40 - {10'd0, p1_xlen};
  assign ulen_negated = ~p1_ulen;

  always_comb begin
    word_mask = 20'd0;
    word_negate = 1'b1;
    zero_terms = 128'd0;
    if (!p1_second) begin
      if (x4 && is_icmp) begin
        word_mask = 20'h000C0;
        word_negate = 1'b0;
        zero_terms = {64'd0, 16'd58, p1_ulen, addr_lo, addr_hi};
      end else if (x4) begin
        word_mask = 20'h00300;
        zero_terms = {96'd0, addr_lo, addr_hi};
      end else if (is_icmp) begin
        word_mask = 20'hFFFF0;
        zero_terms = {96'd0, 16'hFFC5, ulen_negated};
      end else begin
        word_mask = 20'h3FFF0;
        zero_terms = {96'd0, addr_lo, addr_hi};
      end
    end else if (x4) begin
      // The old IPv4 destination appears in the new header too, so both drop out.
      for (int k = 0; k < 20; k++)
        word_mask[k] = (k < 2 * int'(p1_xlen[5:2])) && (k != 8) && (k != 9);
      zero_terms = {32'd0, growth, addr_lo, addr_hi, v6_next, ttl, p1_ulen, 4'h6, tos, 4'h0};
    end else begin
      word_mask = 20'hFFFFF;
    end
  end

  always_comb begin
    for (int k = 0; k < 20; k++)
      term[k] = word_mask[k] ? (word_negate ? ~hword[k] : hword[k]) : 16'd0;
    for (int k = 0; k < 10; k++) begin
      head_terms[0][16*k +: 16] = term[k];
      head_terms[1][16*k +: 16] = term[10+k];
    end
  end

  // BUILT IPV4 HEADER SUM
  // Covers the first pass and the inner header of a second pass, without the checksum itself.
  assign v4_proto = (proto == 8'd58) ? 8'd1 : proto;
  assign v4_src = p1_second ? src_lo : p1_user[U_ADDR_LO +: 32];
  assign v4_dst = p1_second ? p1_user[U_ADDR_LO +: 32] : dst_lo;

  // STAGE 2 REGISTERS
  logic        unsupported;
  logic        inner_ok;
  logic [16:0] packet_end;
  logic [7:0]  header_end;
  logic [8:0]  port_end;

  // The embedded packet of a second pass ends with the outer IP packet, and Ethernet padding
  // behind it in the window is no part of it.
  assign packet_end = {12'd0, p1_l3} + {1'b0, p1_olen} + (to_ipv4 ? 17'd0 : 17'd40);
  assign header_end = {1'b0, p1_xoff} + {2'b00, p1_xlen};
  assign port_end = {1'b0, port_pos} + 9'd2;

  always_comb begin
    inner_ok = 1'b1;
    if (p1_second) begin
      inner_ok = (header_end <= {1'b0, p1_window_bytes}) && ({9'd0, header_end} <= packet_end) &&
                 (p1_xlen <= 6'd40) &&
                 (!p1_user[U_PORT_EN] || !port_ok ||
                  ((port_end <= {2'b00, p1_window_bytes}) && ({8'd0, port_end} <= packet_end)));

      // An identifier is rewritten only in an echo, so the ICMP type must have arrived.
      if (x4 && is_icmp && p1_user[U_PORT_EN])
        inner_ok = inner_ok && (p1_xl4 < {1'b0, p1_window_bytes}) && ({9'd0, p1_xl4} < packet_end);
      if (!x4)
        inner_ok = inner_ok && (is_tcp || is_udp || is_icmp);
    end
  end

  always_comb begin
    unsupported = !p1_l3_ok || !p1_version_ok || !p1_ulen_ok || fragment || !inner_ok;
    if (!p1_second) begin
      if (!x4 && !(is_tcp || is_udp || is_icmp))
        unsupported = 1'b1;
      if ((is_tcp || is_udp || is_icmp) && l4_missing)
        unsupported = 1'b1;
      if (is_icmp && !icmp_ok)
        unsupported = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
    end else begin
      out_valid <= p1_valid;
      if (p1_valid) begin
        out_sop <= p1_sop;
        out_eop <= p1_eop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      out_bytes <= p1_bytes;
      out_data <= p1_data;
      out_ahead_bytes <= p1_ahead_bytes;
      out_ahead <= p1_ahead;
      out_cks_hit <= cks_in_main || cks_in_ahead;
      out_cks_old <= cks_in_main ? cks_main : cks_ahead;
    end
    if (p1_valid && p1_sop) begin
      out_user <= p1_user;
      out_second <= p1_second;
      out_l3 <= p1_l3;
      out_xoff <= p1_xoff;
      out_xlen <= p1_xlen;
      out_xl4 <= p1_xl4;
      out_olen <= p1_olen;
      out_ohck <= p1_ohck;
      out_tos <= tos;
      out_ttl <= ttl;
      out_proto <= proto;
      out_ulen <= p1_ulen;
      out_src_lo <= src_lo;
      out_dst_lo <= dst_lo;
      out_icmp <= is_icmp;
      out_udp <= is_udp;
      out_l4_word0 <= l4_word[0];
      out_l4_word2 <= l4_word[2];
      out_l4_word3 <= l4_word[3];
      out_icmp_tc <= {new_type, new_code};
      out_icmp_error <= is_icmp && icmp_error;
      out_rest_write <= rest_write;
      out_rest_hi <= rest_hi;
      out_rest_lo <= rest_lo;
      out_port_ok <= port_ok;
      out_port_pos <= port_pos;
      out_port_old <= l4_word[port_index];
      out_cks_en <= cks_en_new;
      out_cks_pos <= cks_pos_new;
      {out_sum[1], out_sum[0]} <= pair_sum({192'd0, zero_terms});
      {out_sum[3], out_sum[2]} <= pair_sum({160'd0, head_terms[0]});
      {out_sum[5], out_sum[4]} <= pair_sum({160'd0, head_terms[1]});
      {out_sum[7], out_sum[6]} <= pair_sum({128'd0, p1_dst_prefix, p1_src_prefix});
      out_src_prefix <= p1_src_prefix;
      out_dst_prefix <= p1_dst_prefix;
      // Total length is the upper-layer length plus 20, added here as part of the constant 16'h4014.
      out_v4_sum <= pair_sum({192'd0, v4_dst, v4_src, ttl, v4_proto, 16'h4014, p1_ulen, 8'h45, tos});
      out_unsupported <= unsupported;
      out_zero_udp <= !p1_second && x4 && is_udp && (l4_word[3] == 16'd0);
    end
  end

endmodule
