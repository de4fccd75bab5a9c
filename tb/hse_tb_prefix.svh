// PREFIX REWRITES UNDER TRAFFIC
// Each round toggles one PREFIX word that every packet selects, by unicast and by broadcast, while
// IPv4 to IPv6 traffic runs. A pass may use either value, so each packet is expected in two forms,
// and every egress packet must carry the L4 checksum of the addresses that it was sent with.
localparam int RACE_ROUNDS = 6;
localparam int RACE_VARIANTS = 48;        // distinct packets in a round, each sent many times

int race_partner [int];                   // pool index sent -> same packet built with the other word
bit race_on = 1'b0;
bit race_feeding = 1'b0;
int race_checked = 0;
logic [7:0] race_bytes [EGRESS_MAX + 64];
int race_length = 0;

function automatic logic [15:0] race_word(input int at);
  return {pool_bytes[at], pool_bytes[at + 1]};
endfunction

function automatic logic [15:0] race_fold(input logic [31:0] total);
  while (total > 32'hFFFF) total = {16'd0, total[15:0]} + {16'd0, total[31:16]};
  return total[15:0];
endfunction

// Copy of a translated IPv4 to IPv6 packet with other prefix selects and table. The prefix words are
// replaced and the L4 checksum is updated for them as RFC 1624 gives.
function automatic int race_variant(input int packet, input logic [1:0] src_sel, input logic [1:0] dst_sel,
                                    input logic [7:0] table_bytes [48]);
  int index;
  int at;
  int l3;
  int checksum_at;
  logic [31:0] total;
  logic [15:0] old_word;
  logic [15:0] new_word;
  logic [15:0] result;
  index = pool_new(pool[packet].in_length, pool[packet].out_length);
  for (int i = 0; i < pool[packet].in_length; i++) pool_bytes[pool[index].in_start + i] = pool_bytes[pool[packet].in_start + i];
  for (int i = 0; i < pool[packet].out_length; i++) pool_bytes[pool[index].out_start + i] = pool_bytes[pool[packet].out_start + i];
  pool[index].in_user = pool[packet].in_user;
  pool[index].in_user[U_SRC_SEL_LO +: 2] = src_sel;
  pool[index].in_user[U_DST_SEL_LO +: 2] = dst_sel;
  pool[index].out_user = pool[index].in_user;

  at = pool[index].out_start;
  l3 = 14;
  repeat (2) begin
    if (race_word(at + l3 - 2) == 16'h8100 || race_word(at + l3 - 2) == 16'h88A8) l3 += 4;
  end
  case (pool_bytes[at + l3 + 6])
    8'd6:    checksum_at = at + l3 + 56;
    8'd17:   checksum_at = at + l3 + 46;
    default: checksum_at = at + l3 + 42;
  endcase

  total = {16'd0, ~race_word(checksum_at)};
  for (int k = 0; k < 12; k++) begin
    int word_at;
    int entry;
    word_at = at + l3 + ((k < 6) ? 8 : 12) + 2 * k;
    entry = (k < 6) ? int'(src_sel) : int'(dst_sel);
    old_word = race_word(word_at);
    new_word = {table_bytes[12 * entry + 2 * (k % 6)], table_bytes[12 * entry + 2 * (k % 6) + 1]};
    total += {16'd0, ~old_word} + {16'd0, new_word};
    pool_bytes[word_at] = new_word[15:8];
    pool_bytes[word_at + 1] = new_word[7:0];
  end
  result = ~race_fold(total);
  if (pool_bytes[at + l3 + 6] == 8'd17 && result == 16'h0000) result = 16'hFFFF;
  pool_bytes[checksum_at] = result[15:8];
  pool_bytes[checksum_at + 1] = result[7:0];
  return index;
endfunction

// CHECKSUM OF EVERY EGRESS PACKET
// Sampled on the rising edge where the beat transfers.
task automatic race_check_packet();
  int l3;
  int length;
  logic [31:0] total;
  logic [7:0] next_header;
  race_checked++;
  l3 = 14;
  repeat (2) begin
    if ({race_bytes[l3 - 2], race_bytes[l3 - 1]} == 16'h8100 || {race_bytes[l3 - 2], race_bytes[l3 - 1]} == 16'h88A8) l3 += 4;
  end
  next_header = race_bytes[l3 + 6];
  length = int'({race_bytes[l3 + 4], race_bytes[l3 + 5]});
  if ({race_bytes[l3 - 2], race_bytes[l3 - 1]} != 16'h86DD || !(next_header inside {8'd6, 8'd17, 8'd58}) ||
      l3 + 40 + length > race_length) begin
    bench_error($sformatf("egress packet of %0d bytes is not a translated TCP, UDP or ICMPv6 packet", race_length));
    return;
  end

  // Pseudo-header and L4 segment
  total = {24'd0, next_header} + 32'(length);
  for (int i = l3 + 8; i < l3 + 40; i += 2) total += {16'd0, race_bytes[i], race_bytes[i + 1]};
  for (int i = 0; i < length; i += 2)
    total += {16'd0, race_bytes[l3 + 40 + i], (i + 1 < length) ? race_bytes[l3 + 41 + i] : 8'h00};
  if (race_fold(total) != 16'hFFFF)
    bench_error($sformatf("egress packet %0d (%0d bytes, next header %0d): L4 checksum does not match its addresses, off by %h",
                          race_checked, race_length, next_header, ~race_fold(total)));
endtask

always @(posedge clk) begin
  if (race_on && rst_n && egr_tready && egr_tvalid != 2'b00) begin
    for (int s = 0; s < 2; s++) begin
      if (egr_tvalid[s]) begin
        for (int b = 0; b < $countones(egr_tkeep[32*s +: 32]); b++) begin
          if (race_length < EGRESS_MAX + 64) race_bytes[race_length] = egr_tdata[256*s + 8*b +: 8];
          race_length++;
        end
        if (egr_tlast[s]) begin
          race_check_packet();
          race_length = 0;
        end
      end
    end
  end
end

// Both forms of a packet are optional entries, so the egress checker takes whichever arrives.
task automatic race_watch();
  while (race_on) begin
    @(posedge clk);
    for (int i = 0; i < expected.size(); i++) begin
      if (race_partner.exists(expected[i].packet) && !expected[i].optional) begin
        expected_t partner;
        expected[i].optional = 1'b1;
        partner = expected[i];
        partner.packet = race_partner[expected[i].packet];
        expected.insert(i + 1, partner);
        i++;
      end
    end
  end
endtask

task automatic race_feed(input int packets[$]);
  while (race_feeding) begin
    @(posedge clk);
    if (send_queue.size() < 4) send_queue.push_back(packets[$urandom_range(packets.size() - 1)]);
  end
endtask

task automatic test_prefix_race();
  int base[$];
  int loaded[$];
  int sent[$];
  int first_index;
  int out_start;
  int accepted_start;
  int waited;
  int entry;
  int word;
  int lanes[2];
  logic [7:0] table_old [48];
  logic [7:0] table_new [48];
  logic [15:0] value_old;
  logic [15:0] value_new;
  logic [1:0] src_sel;
  logic [1:0] dst_sel;

  // Single-pass IPv4 packets of TCP, UDP and ICMP echo
  load_case_list("small,workload", loaded);
  foreach (loaded[i]) begin
    if (pool[loaded[i]].flags == 0 && pool[loaded[i]].out_length > 0 && pool[loaded[i]].in_user[U_TRANSLATE] &&
        !pool[loaded[i]].in_user[U_TO_IPV4])
      base.push_back(loaded[i]);
  end
  default_prefixes(table_old);
  check_prefixes(1, table_old);
  first_index = pool_count;
  race_on = 1'b1;
  fork
    race_watch();
  join_none

  for (int round = 0; round < RACE_ROUNDS; round++) begin
    entry = round % 4;
    word = (round * 5 + 3) % 6;
    value_old = {table_old[12 * entry + 2 * word], table_old[12 * entry + 2 * word + 1]};
    do value_new = 16'($urandom); while (value_new == value_old || (value_new == 16'hFFFF && value_old == 16'h0000));
    table_new = table_old;
    table_new[12 * entry + 2 * word] = value_new[15:8];
    table_new[12 * entry + 2 * word + 1] = value_new[7:0];

    // Every packet selects the entry as source, destination or both
    sent = {};
    race_partner.delete();
    for (int i = 0; i < RACE_VARIANTS; i++) begin
      int packet;
      int old_form;
      packet = base[$urandom_range(base.size() - 1)];
      src_sel = (i % 3 == 1) ? 2'($urandom) : 2'(entry);
      dst_sel = (i % 3 == 0) ? 2'($urandom) : 2'(entry);
      old_form = race_variant(packet, src_sel, dst_sel, table_old);
      race_partner[old_form] = race_variant(packet, src_sel, dst_sel, table_new);
      sent.push_back(old_form);
    end

    // Writes under traffic: one lane, then all, and back
    out_start = out_count;
    accepted_start = accepted_count;
    lanes[0] = $urandom_range(LANES, 1);
    lanes[1] = $urandom_range(LANES, 1);
    race_feeding = 1'b1;
    fork
      race_feed(sent);
    join_none
    wait_cycles(40);
    ring_write(lanes[0], REG_PREFIX + 8'(6 * entry + word), value_new);
    ring_write(HOP_BROADCAST, REG_PREFIX + 8'(6 * entry + word), value_new);
    ring_write(lanes[1], REG_PREFIX + 8'(6 * entry + word), value_old);
    ring_write(HOP_BROADCAST, REG_PREFIX + 8'(6 * entry + word), value_old);
    race_feeding = 1'b0;

    // Drain, then drop the forms that did not come out
    waited = 0;
    while ((send_queue.size() > 0 || send_packet >= 0 || offer_valid || accept_pending ||
            out_count - out_start < accepted_count - accepted_start) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 4000)
      bench_error($sformatf("prefix round %0d: %0d of %0d packets came out", round, out_count - out_start,
                            accepted_count - accepted_start));
    wait_cycles(8);
    for (int i = expected.size() - 1; i >= 0; i--) begin
      if (expected[i].packet >= first_index) expected.delete(i);
    end
    $display("prefix round %0d: PREFIX[%0d] word %0d %h to %h, %0d packets", round, entry, word, value_old, value_new,
             accepted_count - accepted_start);
  end

  race_on = 1'b0;
  @(posedge clk);
  for (int hop = 1; hop <= LANES; hop++) check_prefixes(hop, table_old);
  $display("prefix rewrites: %0d egress checksums checked", race_checked);
  check_counters();
endtask
