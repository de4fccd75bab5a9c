// INGRESS DRIVER
int send_queue[$];
int send_packet = -1;
int send_offset = 0;
int ingress_gap_percent = 0;
int split_percent = 0;    // chance that a beat carries segment 0 alone

bit offer_valid = 1'b0;
int offer_start [2] = '{-1, -1};
bit accept_pending = 1'b0;
int accept_cycle = 0;

// EXPECTATIONS
typedef struct {
  int packet;
  int order;
  int accept_cycle;
  bit optional;
} expected_t;

expected_t expected[$];
int order_next = 0;
int accepted_count = 0;
int out_count = 0;
int accept_cycles[$];
int accept_passes[$];
int egress_start_cycles[$];

// Totals since the last core reset; counts_known falls when a disturbance makes them uncertain
int count_in = 0;
int count_out = 0;
int count_zero_udp = 0;
int count_unsupported = 0;
int count_recirc = 0;
bit counts_known = 1'b1;

int worst_latency = 0;
int worst_two_pass_latency = 0;
bit check_latency = 1'b0;

task automatic clear_counts();
  count_in = 0;
  count_out = 0;
  count_zero_udp = 0;
  count_unsupported = 0;
  count_recirc = 0;
  counts_known = 1'b1;
endtask

function automatic void register_start(input int packet, input int when);
  expected_t entry;
  entry.packet = packet;
  entry.order = order_next;
  entry.accept_cycle = when;
  entry.optional = 1'b0;
  order_next++;
  expected.push_back(entry);
  accepted_count++;
  accept_cycles.push_back(when);
  accept_passes.push_back(is_two_pass(packet) ? 2 : 1);
  count_in++;
  if (!is_dropped(packet)) count_out++;
  if ((pool[packet].flags & FLAG_ZERO_UDP) != 0) count_zero_udp++;
  if ((pool[packet].flags & FLAG_UNSUPPORTED) != 0) count_unsupported++;
  if (is_two_pass(packet)) count_recirc++;
endfunction

// One beat is offered and then held, as the stream rules require, until ing_tready takes it.
function automatic void build_offer();
  logic [511:0] data;
  logic [63:0] keep;
  logic [1:0] last;
  logic [127:0] user;
  logic [1:0] valid;
  int length;
  int at;
  int count;
  data = {16{32'($urandom)}};
  user = {4{32'($urandom)}};
  keep = {2{32'($urandom)}};
  last = '0;
  valid = '0;
  offer_start = '{-1, -1};
  if (ingress_gap_percent > 0 && $urandom_range(99) < ingress_gap_percent) begin
    ing_tvalid = '0;
    ing_tkeep = keep;
    offer_valid = 1'b0;
    return;
  end
  for (int s = 0; s < 2; s++) begin
    if (s == 1 && !valid[0]) break;
    if (s == 1 && split_percent > 0 && $urandom_range(99) < split_percent) break;
    if (send_packet < 0) begin
      if (send_queue.size() == 0) break;
      send_packet = send_queue.pop_front();
      send_offset = 0;
      offer_start[s] = send_packet;
      user[64*s +: 64] = pool[send_packet].in_user;
    end
    length = pool[send_packet].in_length;
    at = pool[send_packet].in_start + send_offset;
    count = (length - send_offset > SEG_BYTES) ? SEG_BYTES : length - send_offset;
    for (int b = 0; b < count; b++) data[256*s + 8*b +: 8] = pool_bytes[at + b];
    keep[32*s +: 32] = (count == SEG_BYTES) ? '1 : ((32'd1 << count) - 1);
    valid[s] = 1'b1;
    send_offset += count;
    if (send_offset >= length) begin
      last[s] = 1'b1;
      send_packet = -1;
    end
  end
  ing_tdata = data;
  ing_tkeep = keep;
  ing_tlast = last;
  ing_tuser = user;
  ing_tvalid = valid;
  offer_valid = valid != 0;
endfunction

task automatic ingress_step();
  if (!rst_n) begin
    // AXI masters hold tvalid low in reset, and the packet in progress is abandoned
    ing_tvalid = '0;
    offer_valid = 1'b0;
    accept_pending = 1'b0;
    send_packet = -1;
    return;
  end
  if (accept_pending) begin
    for (int s = 0; s < 2; s++) begin
      if (offer_start[s] >= 0) register_start(offer_start[s], accept_cycle);
    end
    offer_valid = 1'b0;
    accept_pending = 1'b0;
  end
  if (!offer_valid) build_offer();
  if (offer_valid && ing_tready === 1'b1) begin
    accept_pending = 1'b1;
    accept_cycle = cycle;
  end
endtask

// EGRESS READY PATTERNS
int ready_percent = 100;
int stall_percent = 0;    // chance per cycle of starting a long stall
int stall_left = 0;
bit ready_force_low = 1'b0;

function automatic void ready_step();
  if (ready_force_low) begin
    egr_tready = 1'b0;
  end else if (stall_left > 0) begin
    stall_left--;
    egr_tready = 1'b0;
  end else if (stall_percent > 0 && $urandom_range(999) < stall_percent * 10) begin
    stall_left = $urandom_range(300, 40);
    egr_tready = 1'b0;
  end else begin
    egr_tready = $urandom_range(99) < ready_percent;
  end
endfunction

// EGRESS CHECKER
logic [7:0] egress_bytes [EGRESS_MAX + 64];
int egress_length = 0;
bit egress_in_packet = 1'b0;
logic [63:0] egress_user;
int egress_start_cycle = -1;
int egress_visible_cycle = -1;
bit egress_quiet = 1'b0;   // no egress transfer allowed now
bit egress_disturbed = 1'b0;

logic [511:0] held_data;
logic [63:0] held_keep;
logic [1:0] held_last;
logic [127:0] held_user;
logic [1:0] held_valid = '0;
bit held = 1'b0;

function automatic bit keep_contiguous(input logic [31:0] keep);
  return keep != 0 && ((keep & (keep + 32'd1)) == 0);
endfunction

function automatic bit packet_matches(input int packet);
  if (pool[packet].out_length != egress_length) return 1'b0;
  if (pool[packet].out_user !== egress_user) return 1'b0;
  for (int i = 0; i < egress_length; i++) begin
    if (pool_bytes[pool[packet].out_start + i] !== egress_bytes[i]) return 1'b0;
  end
  return 1'b1;
endfunction

function automatic string describe_mismatch(input int packet);
  if (pool[packet].out_length != egress_length)
    return $sformatf("length %0d, expected %0d", egress_length, pool[packet].out_length);
  if (pool[packet].out_user !== egress_user)
    return $sformatf("tuser %h, expected %h", egress_user, pool[packet].out_user);
  for (int i = 0; i < egress_length; i++) begin
    if (pool_bytes[pool[packet].out_start + i] !== egress_bytes[i])
      return $sformatf("byte %0d is %h, expected %h", i, egress_bytes[i], pool_bytes[pool[packet].out_start + i]);
  end
  return "no difference";
endfunction

task automatic record_latency(input expected_t entry);
  int latency;
  if (!check_latency) return;
  latency = egress_start_cycle - entry.accept_cycle;
  if (is_two_pass(entry.packet)) begin
    int limit;
    int first_pass_bytes;

    // The first pass's output lies between the input and the final length, so the larger one
    // bounds its segment count.
    first_pass_bytes = pool[entry.packet].in_length > pool[entry.packet].out_length ?
                       pool[entry.packet].in_length : pool[entry.packet].out_length;
    limit = TWO_PASS_LATENCY_BASE + (first_pass_bytes + SEG_BYTES - 1) / SEG_BYTES;
    if (limit < TWO_PASS_LATENCY_MAX) limit = TWO_PASS_LATENCY_MAX;
    if (latency > worst_two_pass_latency) worst_two_pass_latency = latency;
    if (latency > limit)
      bench_error($sformatf("ICMP error packet %0d (%0d bytes) first beat after %0d cycles, limit %0d",
                            entry.order, pool[entry.packet].in_length, latency, limit));
  end else begin
    if (latency > worst_latency) worst_latency = latency;
    if (latency > LATENCY_MAX)
      bench_error($sformatf("packet %0d (%0d bytes, start segment %0d) first beat after %0d cycles, limit %0d",
                            entry.order, pool[entry.packet].in_length, entry.accept_cycle, latency, LATENCY_MAX));
  end
endtask

// Single-pass packets leave in ingress order. An ICMP error leaves at its second dispatch, so it
// may fall behind later packets but never passes an earlier one.
task automatic packet_done();
  int found;
  found = -1;
  out_count++;
  if (egress_user[U_SECOND_PASS]) begin
    for (int i = 0; i < expected.size(); i++) begin
      if (is_two_pass(expected[i].packet) && !is_dropped(expected[i].packet) && packet_matches(expected[i].packet)) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      bench_error($sformatf("two-pass packet of %0d bytes (tuser %h) matches no outstanding ICMP error",
                            egress_length, egress_user));
      return;
    end
    for (int i = 0; i < found; i++) begin
      if (!expected[i].optional && !is_dropped(expected[i].packet) && !is_two_pass(expected[i].packet))
        bench_error($sformatf("ICMP error packet %0d left before packet %0d", expected[found].order, expected[i].order));
    end
  end else begin
    for (int i = 0; i < expected.size(); i++) begin
      if (is_dropped(expected[i].packet) || is_two_pass(expected[i].packet)) continue;
      if (packet_matches(expected[i].packet)) begin
        found = i;
        break;
      end
      if (!expected[i].optional) begin
        bench_error($sformatf("packet %0d: %s", expected[i].order, describe_mismatch(expected[i].packet)));
        expected.delete(i);
        return;
      end
    end
    if (found < 0) begin
      bench_error($sformatf("packet of %0d bytes (tuser %h) left with nothing outstanding", egress_length, egress_user));
      return;
    end
  end
  record_latency(expected[found]);
  expected.delete(found);

  // Drops ahead of the oldest single pass have been answered
  while (expected.size() > 0 && is_dropped(expected[0].packet) && !is_two_pass(expected[0].packet)) expected.pop_front();
endtask

task automatic egress_segment(input int s);
  logic [31:0] keep;
  int count;
  keep = egr_tkeep[32*s +: 32];
  if (!egress_in_packet) begin
    egress_in_packet = 1'b1;
    egress_length = 0;
    egress_user = egr_tuser[64*s +: 64];
    egress_start_cycle = egress_visible_cycle;
    egress_visible_cycle = -1;
    egress_start_cycles.push_back(cycle);
  end else if (egr_tuser[64*s +: 64] != 0) begin
    bench_error($sformatf("egress tuser %h on a segment that is not first", egr_tuser[64*s +: 64]));
  end
  if (!egr_tlast[s] && keep != '1) bench_error($sformatf("egress tkeep %h inside a packet", keep));
  if (egr_tlast[s] && !keep_contiguous(keep)) bench_error($sformatf("egress tkeep %h on a last segment", keep));
  count = $countones(keep);
  if (egress_length + count > EGRESS_MAX) begin
    bench_error("egress packet longer than the largest frame");
    egress_in_packet = 1'b0;
    return;
  end
  for (int b = 0; b < count; b++) egress_bytes[egress_length + b] = egr_tdata[256*s + 8*b +: 8];
  egress_length += count;
  if (egr_tlast[s]) begin
    egress_in_packet = 1'b0;
    packet_done();
  end
endtask

task automatic egress_step();
  bit transfer;
  if (!rst_n) begin
    held = 1'b0;
    return;
  end
  if (egr_tvalid === 2'b10 || $isunknown(egr_tvalid)) bench_error($sformatf("egress tvalid %b", egr_tvalid));

  // Hold while not ready
  if (held && !egress_disturbed) begin
    if (egr_tvalid != held_valid || egr_tdata != held_data || egr_tkeep != held_keep ||
        egr_tlast != held_last || egr_tuser != held_user)
      bench_error($sformatf("egress beat changed while egr_tready was low (tvalid %b to %b)", held_valid, egr_tvalid));
  end
  transfer = egr_tvalid != 0 && egr_tready;
  held = egr_tvalid != 0 && !egr_tready;
  held_valid = egr_tvalid;
  held_data = egr_tdata;
  held_keep = egr_tkeep;
  held_last = egr_tlast;
  held_user = egr_tuser;

  // Invalid segment
  for (int s = 0; s < 2; s++) begin
    if (!egr_tvalid[s] && egr_tkeep[32*s +: 32] != 0) bench_error($sformatf("egress tkeep %h on an invalid segment", egr_tkeep[32*s +: 32]));
  end

  // First sight of a packet start
  if (egr_tvalid != 0 && egress_visible_cycle < 0) begin
    if (!egress_in_packet || (egr_tlast[0] && egr_tvalid[1])) egress_visible_cycle = cycle;
  end

  if (!transfer) return;
  if (egress_quiet) bench_error("egress transfer while nothing may leave");
  for (int s = 0; s < 2; s++) begin
    if (egr_tvalid[s]) egress_segment(s);
  end
endtask

// Reset rules on the stream ports
int reset_low_cycles = 0;

task automatic reset_rules_step();
  if (rst_n) begin
    reset_low_cycles = 0;
    return;
  end
  reset_low_cycles++;
  if (reset_low_cycles <= RESET_GRACE) return;
  if (ing_tready !== 1'b0) bench_error("ing_tready high in reset");
  if (egr_tvalid !== 2'b00) bench_error("egr_tvalid high in reset");
endtask

// Inputs change on the falling edge, so a transfer is judged there from the outputs now showing and
// the inputs just driven, both of which the next rising edge samples.
always @(negedge clk) begin
  reset_rules_step();
  ready_step();
  egress_step();
  ingress_step();
end

// DISTURBANCES
// Before a reset or mode change, outstanding packets may or may not leave.
task automatic disturbance_begin();
  for (int i = 0; i < expected.size(); i++) expected[i].optional = 1'b1;
  egress_disturbed = 1'b1;
endtask

// Once the datapath is known to have been reset, nothing from before may leave.
task automatic disturbance_end();
  expected_t kept[$];
  foreach (expected[i]) begin
    if (!expected[i].optional) kept.push_back(expected[i]);
  end
  expected = kept;
  egress_in_packet = 1'b0;
  egress_visible_cycle = -1;
  held = 1'b0;
  egress_disturbed = 1'b0;
endtask

// WAITS
function automatic int outstanding();
  int count;
  count = 0;
  foreach (expected[i]) begin
    if (!is_dropped(expected[i].packet)) count++;
  end
  return count;
endfunction

task automatic wait_cycles(input int count);
  repeat (count) @(posedge clk);
endtask

// Wait until everything queued has gone in and every expected packet is out. Dropped packets are answered
// without output, so the wait ends with settle_cycles for them to clear the lanes.
task automatic wait_drain(input int limit_cycles = 20000, input int settle_cycles = 64);
  int waited;
  int last_out;
  waited = 0;
  last_out = out_count;
  while (send_queue.size() > 0 || send_packet >= 0 || offer_valid || accept_pending || outstanding() > 0) begin
    @(posedge clk);
    waited++;
    if (out_count != last_out) begin
      last_out = out_count;
      waited = 0;
    end
    if (waited > limit_cycles) begin
      bench_error($sformatf("no progress for %0d cycles: %0d queued, %0d packets outstanding",
                            limit_cycles, send_queue.size(), outstanding()));
      foreach (expected[i]) begin
        if (!is_dropped(expected[i].packet) && i < 4)
          $display("  outstanding packet %0d: %0d bytes in, %0d out, flags %h", expected[i].order,
                   pool[expected[i].packet].in_length, pool[expected[i].packet].out_length, pool[expected[i].packet].flags);
      end
      finish_bench();
    end
  end

  wait_cycles(settle_cycles);
  expected = {};
endtask

task automatic send_all(input int packets[$]);
  foreach (packets[i]) send_queue.push_back(packets[i]);
endtask

// Cycles per 1000 passes between two accepted packets, counting an ICMP error as two passes.
function automatic int cycles_per_kpass(input int first, input int last);
  int passes;
  passes = 0;
  for (int i = first; i < last; i++) passes += accept_passes[i];
  if (passes == 0) return 0;
  return ((accept_cycles[last] - accept_cycles[first]) * 1000 + passes / 2) / passes;
endfunction
