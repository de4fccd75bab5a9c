// PASSES BEHIND A FLUSH
// A growing pass whose last input beat holds more than 44 bytes leaves one output beat more than it took in. A
// one-beat pass that the dispatcher sends right after the idle cycle behind it reaches the shift bank in the
// cycle of that extra beat.
task automatic test_flush_follower();
  int packets[$];
  int mixed[$];
  load_case_list("flush", packets);
  load_case_list("flush_mix", mixed);
  if (packets.size() == 0 || mixed.size() == 0) return;

  // One lane with egress ready, the first packet drained, then the rest back to back
  ring_write(TOP_HOP, REG_LANE_ENABLE, 16'h0001);
  ready_percent = 100;
  send_queue.push_back(packets[0]);
  wait_drain(2000);
  send_all(packets[1:$]);
  wait_drain(2000);

  // Sizes from 60 to 700 bytes, first with random gaps at ingress, then back to back
  ingress_gap_percent = 20;
  send_all(mixed);
  wait_drain(2000);
  ingress_gap_percent = 0;
  send_all(mixed);
  wait_drain(2000);
  ring_write(TOP_HOP, REG_LANE_ENABLE, 16'((1 << LANES) - 1));
endtask
