// EVERY LANE
// Each lane unit is exercised through the top, so a case set that must reach every lane is sent once for
// each lane with LANE_ENABLE selecting that lane alone.
localparam int CARRY_TABLES = 4;
localparam int RING_MIN_SPACING = 10;     // ring_clk cycles between writes to one node, header to header
localparam int SNAPSHOT_BURST = 4;

// Writes of a whole table at the shortest spacing that the ring guarantees, so none may be refused.
task automatic write_prefixes_fast(input logic [7:0] prefix_bytes [48]);
  int last_header;
  last_header = -RING_MIN_SPACING;
  for (int word = 0; word < 24; word++) begin
    if (ring_cycle - last_header < RING_MIN_SPACING) ring_wait(RING_MIN_SPACING - (ring_cycle - last_header));
    last_header = ring_cycle;
    ring_write(HOP_BROADCAST, REG_PREFIX + 8'(word), {prefix_bytes[2 * word], prefix_bytes[2 * word + 1]}, 1'b0);
  end
  ring_wait(WRITE_SPACING);
endtask

task automatic load_prefix_file(input string name, output logic [7:0] prefix_bytes [48]);
  string path;
  path = {"tests/cases/", name, "_prefixes.memh"};
  for (int i = 0; i < 48; i++) prefix_bytes[i] = 8'h00;
  if (!file_exists(path)) begin
    bench_error($sformatf("%s not found", path));
    return;
  end
  for (int i = 0; i < FILE_BYTES; i++) file_bytes[i] = 8'h00;
  $readmemh(path, file_bytes);
  for (int i = 0; i < 48; i++) prefix_bytes[i] = file_bytes[i];
endtask

// SNAPSHOT EDGES OF ONE LANE
// The burst is queued on the last ring_clk edge that the lane's snapshot may count, so every packet of it
// enters after that edge and must be missing from the snapshot. Only the lane under test is enabled.
task automatic check_lane_snapshot(input int lane);
  ring_frame_t sent[$];
  ring_frame_t returned[$];
  logic [15:0] header;
  logic [31:0] earlier [LANES];
  logic [31:0] later [LANES];
  logic [31:0] sampled;
  int packet;

  ring_write(TOP_HOP, REG_LANE_ENABLE, 16'(1 << lane));
  read_lane_pkt_in(earlier);

  // Lane n takes the data word n + 1 edges after the top node
  packet = make_passthrough(64);
  header = ring_header(OP_WRITE, 4'(lane + 1), REG_SNAPSHOT);
  sent.push_back({header, 16'h0000});
  fork
    ring_exchange(sent, returned);
    begin
      do @(posedge ring_clk); while (ring_in_valid !== 1'b1 || ring_in_data !== header);
      ring_wait(1 + lane + 1 + SNAPSHOT_LATE);
      for (int i = 0; i < SNAPSHOT_BURST; i++) send_queue.push_back(packet);
    end
  join
  if (returned[0].header[9]) bench_error($sformatf("SNAPSHOT write to lane %0d refused", lane));
  ring_wait(WRITE_SPACING);

  // Snapshot read back, then the count once the burst has gone
  sent = {};
  sent.push_back({ring_header(OP_READ, 4'(lane + 1), REG_PKT_IN), 16'h0000});
  sent.push_back({ring_header(OP_READ, 4'(lane + 1), REG_PKT_IN + 8'd1), 16'h0000});
  ring_exchange(sent, returned);
  sampled = {returned[0].data, returned[1].data};
  wait_drain();
  read_lane_pkt_in(later);
  if (sampled != earlier[lane])
    bench_error($sformatf("lane %0d snapshot PKT_IN %0d, expected %0d from before the burst", lane, sampled, earlier[lane]));
  if (later[lane] != earlier[lane] + SNAPSHOT_BURST)
    bench_error($sformatf("lane %0d PKT_IN %0d after the burst, expected %0d", lane, later[lane],
                          earlier[lane] + SNAPSHOT_BURST));
endtask

task automatic test_lanes();
  int packets[$];
  int error_packet;
  int long_packet;
  int filler;
  int recirculated;
  int carry[$];
  logic [7:0] all_lanes;
  counters_t earlier;
  counters_t later;
  load_case_list(case_names("lanes"), packets);
  if (packets.size() == 0) return;
  all_lanes = 8'((1 << LANES) - 1);

  // An ICMP error just ahead of the longest frame makes its second pass wait on the lane
  error_packet = -1;
  long_packet = -1;
  recirculated = 0;
  foreach (packets[i]) begin
    if (is_two_pass(packets[i])) begin
      recirculated++;
      if (error_packet < 0) error_packet = packets[i];
    end
    if (pool[packets[i]].in_length == FRAME_MAX && !pool[packets[i]].in_user[U_TO_IPV4]) long_packet = packets[i];
  end
  if (error_packet < 0 || long_packet < 0) begin
    bench_error("the lane cases hold no ICMP error or no longest IPv4 frame");
    return;
  end

  // Each lane alone, every second lane with the start segments swapped by a three-segment frame. The
  // counters start from the core reset at power-up.
  filler = make_passthrough(80);
  earlier = '{default: '0};
  for (int lane = 0; lane < LANES; lane++) begin
    ring_write(TOP_HOP, REG_LANE_ENABLE, 16'(1 << lane));
    if (lane % 2 == 1) send_queue.push_back(filler);
    send_all(packets);
    send_queue.push_back(error_packet);
    send_queue.push_back(long_packet);
    wait_drain(4000);
  end
  ring_write(TOP_HOP, REG_LANE_ENABLE, {8'h00, all_lanes});
  read_counters(later);
  for (int lane = 0; lane < LANES; lane++) begin
    logic [31:0] fresh;
    logic [31:0] first_passes;
    fresh = later.lane[lane][0] - earlier.lane[lane][0];
    first_passes = later.lane[lane][4] - earlier.lane[lane][4];
    if (fresh != packets.size() + 2 + lane % 2)
      bench_error($sformatf("lane %0d started %0d fresh passes alone, expected %0d", lane, fresh,
                            packets.size() + 2 + lane % 2));
    if (first_passes != recirculated + 1)
      bench_error($sformatf("lane %0d recirculated %0d first passes alone, expected %0d", lane, first_passes,
                            recirculated + 1));
  end
  compare_counters(later);

  // Prefix tables whose sums carry along long runs, each entry in every lane. The dispatcher visits the
  // lanes in turn, and each packet is sent twice for every lane. The translated addresses show the table.
  earlier = later;
  for (int number = 0; number < CARRY_TABLES; number++) begin
    string name;
    logic [7:0] prefix_bytes [48];
    name = $sformatf("carry_%0d", number);
    load_prefix_file(name, prefix_bytes);
    write_prefixes_fast(prefix_bytes);
    carry = {};
    load_case_list(name, carry);
    foreach (carry[i]) begin
      for (int copy = 0; copy < 2 * LANES; copy++) send_queue.push_back(carry[i]);
    end
    wait_drain();
  end
  read_counters(later);
  for (int lane = 0; lane < LANES; lane++) begin
    if (later.lane[lane][0] - earlier.lane[lane][0] < 4 * CARRY_TABLES)
      bench_error($sformatf("lane %0d took only %0d of the carry packets", lane, later.lane[lane][0] - earlier.lane[lane][0]));
  end
  compare_counters(later);

  // A core reset alone keeps the programmed table, so packets queued during it, and taken from the first
  // cycle of ing_tready, still use the last carry table in every lane.
  fork
    core_reset(RST_MIN_CYCLES);
    begin
      @(negedge rst_n);
      foreach (carry[i]) begin
        for (int copy = 0; copy < 2 * LANES; copy++) send_queue.push_back(carry[i]);
      end
    end
  join
  wait_drain();
  read_counters(later);
  for (int lane = 0; lane < LANES; lane++) begin
    if (later.lane[lane][0] < 4)
      bench_error($sformatf("lane %0d took only %0d carry packets after the core reset", lane, later.lane[lane][0]));
  end
  compare_counters(later);

  // Isolated packets find every lane free. The dispatcher alternates sides and takes the lanes of a side
  // in turn, so the sides' shares differ by one at most, and so do the lanes' shares within a side.
  earlier = later;
  for (int number = 0; number < 2 * LANES; number++) begin
    send_queue.push_back(filler);
    wait_drain();
  end
  read_counters(later);
  begin
    int share [2];
    int least [2];
    int most [2];
    share = '{0, 0};
    least = '{1 << 30, 1 << 30};
    most = '{0, 0};
    for (int lane = 0; lane < LANES; lane++) begin
      int side;
      int taken;
      side = lane >= LANES / 2;
      taken = later.lane[lane][0] - earlier.lane[lane][0];
      share[side] += taken;
      if (taken < least[side]) least[side] = taken;
      if (taken > most[side]) most[side] = taken;
    end
    if (share[0] - share[1] > 1 || share[1] - share[0] > 1)
      bench_error($sformatf("isolated passes split %0d west and %0d east", share[0], share[1]));
    for (int side = 0; side < 2; side++) begin
      if (most[side] - least[side] > 1)
        bench_error($sformatf("isolated passes on side %0d range from %0d to %0d a lane", side, least[side], most[side]));
    end
  end
  compare_counters(later);

  // Snapshot edges of every lane
  for (int lane = 0; lane < LANES; lane++) check_lane_snapshot(lane);
  ring_write(TOP_HOP, REG_LANE_ENABLE, {8'h00, all_lanes});
  check_counters();
endtask
