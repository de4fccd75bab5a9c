// ICMP ERRORS THAT START WITH SEGMENT 0 ALONE
// The engine may only read the ICMP type from the first beat when segment 1 is valid. These errors start
// with a beat of tvalid 01 whose idle segment 1 holds an echo type at the type byte's place, so a
// misread would class them as echoes, which take no ICMP token, while their second passes release one.

// One beat driven a quarter period after the stream driver's own edge, held until ing_tready takes it.
task automatic split_beat(input logic [1:0] valid, input logic [511:0] data, input logic [63:0] keep,
                          input logic [1:0] last, input logic [127:0] user, output int when);
  forever begin
    @(negedge clk);
    #(clk_period / 4.0);
    ing_tdata = data;
    ing_tkeep = keep;
    ing_tlast = last;
    ing_tuser = user;
    ing_tvalid = valid;
    if (ing_tready === 1'b1) break;
  end
  when = cycle;
  @(posedge clk);
endtask

// The frame from segment 0, the first beat with segment 0 alone and the type byte at beat byte echo_at.
task automatic send_split(input int packet, input int echo_at, input logic [7:0] echo_type);
  logic [511:0] data;
  logic [63:0] keep;
  logic [1:0] last;
  logic [127:0] user;
  logic [1:0] valid;
  int offset;
  int count;
  int when;
  int first_when;
  offset = 0;
  while (offset < pool[packet].in_length) begin
    bit first;
    first = offset == 0;
    data = {16{32'($urandom)}};
    keep = '0;
    last = '0;
    valid = '0;
    user = '0;
    if (first) begin
      data[8 * echo_at +: 8] = echo_type;
      user[63:0] = pool[packet].in_user;
    end
    for (int s = 0; s < 2; s++) begin
      if (offset >= pool[packet].in_length || (first && s == 1)) break;
      count = (pool[packet].in_length - offset > SEG_BYTES) ? SEG_BYTES : pool[packet].in_length - offset;
      for (int b = 0; b < count; b++) data[256 * s + 8 * b +: 8] = pool_bytes[pool[packet].in_start + offset + b];
      keep[32 * s +: 32] = (count == SEG_BYTES) ? '1 : ((32'd1 << count) - 1);
      valid[s] = 1'b1;
      offset += count;
      last[s] = offset >= pool[packet].in_length;
    end
    split_beat(valid, data, keep, last, user, when);
    if (first) first_when = when;
  end
  register_start(packet, first_when);
endtask

task automatic test_split_errors(input int packets[$]);
  int kinds[$];
  int kind_at[$];
  bit found [2][3];
  int type_at;
  int tags;
  int l3;
  logic [15:0] ether_type;
  logic [7:0] echo_type;

  // One translated two-pass error of each version and tag count
  foreach (packets[i]) begin
    int at;
    if (!is_two_pass(packets[i]) || is_dropped(packets[i]) || (pool[packets[i]].in_user & 64'h1) == 0) continue;
    at = pool[packets[i]].in_start;
    tags = 0;
    ether_type = {pool_bytes[at + 12], pool_bytes[at + 13]};
    while (tags < 2 && (ether_type == 16'h8100 || ether_type == 16'h88A8)) begin
      tags++;
      ether_type = {pool_bytes[at + 12 + 4 * tags], pool_bytes[at + 13 + 4 * tags]};
    end
    l3 = 14 + 4 * tags;
    if (ether_type == 16'h0800 && pool_bytes[at + l3] == 8'h45) type_at = l3 + 20;
    else if (ether_type == 16'h86DD) type_at = l3 + 40;
    else continue;
    if (found[ether_type == 16'h86DD][tags]) continue;
    found[ether_type == 16'h86DD][tags] = 1'b1;
    kinds.push_back(packets[i]);
    kind_at.push_back(type_at);
  end
  if (kinds.size() != 6) bench_error($sformatf("the error cases give %0d of the 6 kinds of split-start error", kinds.size()));

  // Each kind with both echo types, one at a time and each followed by the same error from full beats.
  // Twelve are more than any wrong count of ICMP tokens needs to wrap to zero.
  for (int round = 0; round < 2; round++) begin
    foreach (kinds[k]) begin
      if (kind_at[k] >= 54) echo_type = round ? 8'd129 : 8'd128;
      else echo_type = round ? 8'd0 : 8'd8;
      send_split(kinds[k], kind_at[k], echo_type);
      wait_drain(1000, 16);
      send_queue.push_back(kinds[k]);
      wait_drain(1000, 16);
    end
  end

  // Other traffic still flows
  for (int i = 0; i < 2 * LANES; i++) send_queue.push_back(make_passthrough($urandom_range(200, 60)));
  for (int k = 0; k < kinds.size(); k++) send_queue.push_back(kinds[k]);
  wait_drain(1000);
  check_counters();
endtask
