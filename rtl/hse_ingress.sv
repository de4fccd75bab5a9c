// Ingress register and two-beat skid with packet start detection in front of the dispatcher.
module hse_ingress
  import hse_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         stop,           // reset starts next cycle

  // INGRESS PINS
  input  logic [511:0] ing_tdata,
  input  logic [63:0]  ing_tkeep,
  input  logic [1:0]   ing_tlast,
  input  logic [127:0] ing_tuser,
  input  logic [1:0]   ing_tvalid,
  output logic         ing_tready,

  // HEAD BEAT
  output logic [511:0] head_data,
  output logic [1:0]   head_valid,     // segments still to be taken
  output logic [1:0]   head_sop,
  output logic [1:0]   head_eop,
  output logic [31:0]  head_end_keep,  // tkeep of the segment that ends a packet
  output logic [63:0]  head_user,      // metadata of the packet that starts in the beat
  output logic         head_icmp,      // that packet is translated ICMP or ICMPv6
  input  logic [1:0]   head_take,

  output logic         packet_in
);

  // INPUT DECODE
  logic       transfer;
  logic       in_packet;
  logic [1:0] new_valid;
  logic [1:0] new_sop;
  logic [1:0] new_eop;

  assign transfer = ing_tready && (ing_tvalid != 2'b00);
  assign new_valid = transfer ? ing_tvalid : 2'b00;
  assign new_sop[0] = new_valid[0] && !in_packet;
  assign new_sop[1] = new_valid[1] && ing_tlast[0];
  assign new_eop = new_valid & ing_tlast;
  assign packet_in = |new_sop;

  // ICMP CLASS
  // The protocol byte lies at most at byte 31 (IPv4 behind two tags), so the first segment decides.
  // An echo request or reply never recirculates. When the packet starts in segment 0 of a beat with both
  // segments valid and has no IPv4 options, its ICMP type byte (byte 62 at most) is in the same beat, and
  // an echo takes no ICMP token.
  logic [255:0] start_segment;
  logic [63:0]  start_user;
  logic [15:0]  type_0;
  logic [15:0]  type_1;
  logic [15:0]  type_2;
  logic         tag_0;
  logic         tag_1;
  logic [15:0]  ether_type;
  logic [7:0]   ipv4_protocol;
  logic [7:0]   ipv6_next;
  logic [7:0]   ipv4_first;     // version and header length
  logic [7:0]   ipv4_type;      // ICMP type when the header has no options
  logic [7:0]   ipv6_type;
  logic         new_echo;
  logic         new_icmp;

  assign start_segment = new_sop[0] ? ing_tdata[255:0] : ing_tdata[511:256];
  assign start_user = new_sop[0] ? ing_tuser[63:0] : ing_tuser[127:64];
  assign type_0 = {start_segment[12*8 +: 8], start_segment[13*8 +: 8]};
  assign type_1 = {start_segment[16*8 +: 8], start_segment[17*8 +: 8]};
  assign type_2 = {start_segment[20*8 +: 8], start_segment[21*8 +: 8]};
  assign tag_0 = type_0 == 16'h8100 || type_0 == 16'h88A8;
  assign tag_1 = type_1 == 16'h8100 || type_1 == 16'h88A8;

  always_comb begin
    if (!tag_0) begin
      ether_type = type_0;
      ipv4_protocol = start_segment[23*8 +: 8];
      ipv6_next = start_segment[20*8 +: 8];
      ipv4_first = start_segment[14*8 +: 8];
      ipv4_type = ing_tdata[34*8 +: 8];
      ipv6_type = ing_tdata[54*8 +: 8];
    end else if (!tag_1) begin
      ether_type = type_1;
      ipv4_protocol = start_segment[27*8 +: 8];
      ipv6_next = start_segment[24*8 +: 8];
      ipv4_first = start_segment[18*8 +: 8];
      ipv4_type = ing_tdata[38*8 +: 8];
      ipv6_type = ing_tdata[58*8 +: 8];
    end else begin
      ether_type = type_2;
      ipv4_protocol = start_segment[31*8 +: 8];
      ipv6_next = start_segment[28*8 +: 8];
      ipv4_first = start_segment[22*8 +: 8];
      ipv4_type = ing_tdata[42*8 +: 8];
      ipv6_type = ing_tdata[62*8 +: 8];
    end
  end

  assign new_echo = new_sop[0] && ing_tvalid[1]
                 && ((ether_type == 16'h0800 && ipv4_first == 8'h45 && (ipv4_type == 8'd0 || ipv4_type == 8'd8))
                  || (ether_type == 16'h86DD && (ipv6_type == 8'd128 || ipv6_type == 8'd129)));

  assign new_icmp = start_user[U_TRANSLATE] && !new_echo
                 && ((ether_type == 16'h0800 && ipv4_protocol == 8'd1)
                  || (ether_type == 16'h86DD && ipv6_next == 8'd58));

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
    end else if (transfer) begin
      in_packet <= ing_tvalid[1] ? !ing_tlast[1] : !ing_tlast[0];
    end
  end

  // BEAT SLOTS
  // Two slots take the ingress beats in turn, and the older one is the head. A slot loads whenever
  // ing_tready is high and the write side points at it, because ready is raised only while that slot is
  // free. The wide registers therefore never wait on head_take, which comes from the dispatch decision.
  logic [511:0] slot_data [2];
  logic [1:0]   slot_valid [2];
  logic [1:0]   slot_sop [2];
  logic [1:0]   slot_eop [2];
  logic [31:0]  slot_end_keep [2];
  logic [63:0]  slot_user [2];
  logic         slot_icmp [2];
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   head_left;
  logic         head_done;
  logic         full_next;

  assign head_data = slot_data[read_slot];
  assign head_valid = slot_valid[read_slot];
  assign head_sop = slot_sop[read_slot];
  assign head_eop = slot_eop[read_slot];
  assign head_end_keep = slot_end_keep[read_slot];
  assign head_user = slot_user[read_slot];
  assign head_icmp = slot_icmp[read_slot];

  assign head_left = head_valid & ~head_take;
  assign head_done = head_valid != 2'b00 && head_left == 2'b00;

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      slot_valid[0] <= 2'b00;
      slot_valid[1] <= 2'b00;
    end else begin
      if (transfer) begin
        write_slot <= !write_slot;
      end
      if (head_done) begin
        read_slot <= !read_slot;
      end
      for (int i = 0; i < 2; i++) begin
        if (transfer && write_slot == 1'(i)) begin
          slot_valid[i] <= new_valid;
        end else if (read_slot == 1'(i)) begin
          slot_valid[i] <= head_left;
        end
      end
    end
  end

  // SLOT DATA
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (ing_tready && write_slot == 1'(i)) begin
        slot_data[i] <= ing_tdata;
        slot_sop[i] <= new_sop;
        slot_eop[i] <= new_eop;
        slot_end_keep[i] <= ing_tlast[0] ? ing_tkeep[31:0] : ing_tkeep[63:32];
        slot_user[i] <= start_user;
        slot_icmp[i] <= new_icmp;
      end
    end
  end

  // READY
  // Ready is registered, so it falls one beat late, and the second slot takes that beat.
  assign full_next = head_left != 2'b00 && (slot_valid[!read_slot] != 2'b00 || transfer);

  always_ff @(posedge clk) begin
    if (rst) begin
      ing_tready <= 1'b0;
    end else begin
      ing_tready <= !full_next && !stop;
    end
  end

endmodule
