// Dispatcher that sends one fresh or recirculated pass a cycle to a lane and writes the order list.
module hse_dispatch
  import hse_pkg::*;
#(
  parameter int ORDER_DEPTH = 64,
  parameter int RC_RESERVE = LANES + 1
) (
  input  logic             clk,
  input  logic             rst,

  // FRESH HEAD
  input  logic [511:0]     head_data,
  input  logic [1:0]       head_valid,
  input  logic [1:0]       head_sop,
  input  logic [1:0]       head_eop,
  input  logic [31:0]      head_end_keep,
  input  logic [63:0]      head_user,
  input  logic             head_icmp,       // the starting packet may be an ICMP error
  output logic [1:0]       head_take,

  // RECIRCULATED HEAD
  input  logic             rc_head_valid,   // registered, not yet masked by rc_go
  input  logic             rc_end,          // last segment of the recirculated pass leaves
  output logic             rc_go,
  output logic [2:0]       rc_lane,

  // LANE FLAGS
  input  logic [LANES-1:0] lane_room,
  input  logic [LANES-1:0] lane_rc_room,
  input  logic [LANES-1:0] lane_enable,

  // ORDER LIST
  output logic             order_valid,
  output logic [2:0]       order_lane,
  output logic             order_token,
  input  logic [2:0]       order_retire,
  input  logic [1:0]       token_release,   // tokens freed in the cycle before, counted by the merge

  // DISPATCHED BEAT
  output logic [511:0]     beat_data,
  output logic [1:0]       beat_valid,
  output logic [5:0]       beat_lane,       // lane of segment 1, lane of segment 0
  output logic [1:0]       beat_sop,
  output logic [1:0]       beat_eop,
  output logic [31:0]      beat_end_keep,
  output logic [63:0]      beat_user
);

  localparam int COUNT_BITS = $clog2(ORDER_DEPTH + 1);
  localparam int REUSE_CYCLES = 8;
  localparam int AGE_LIMIT = 8;
  localparam int TOKEN_BITS = $clog2(LANES + 1);

  // SIDES
  function automatic int side_size(input int side);
    return (side == 0) ? WEST_LANES : LANES - WEST_LANES;
  endfunction

  // Lane k steps after, or before, the side's lane last, which is counted within the side.
  function automatic logic [2:0] side_lane(input int side, input logic [2:0] last, input int k, input bit back);
    int offset;
    if (back) begin
      offset = int'(last) - k;
      if (offset < 0) begin
        offset = offset + side_size(side);
      end
    end else begin
      offset = int'(last) + 1 + k;
      if (offset >= side_size(side)) begin
        offset = offset - side_size(side);
      end
    end
    return 3'(((side == 0) ? 0 : WEST_LANES) + offset);
  endfunction

  // LANE STATE
  logic [2:0]       reuse_count [LANES];
  logic [LANES-1:0] open_lane;               // registered in_room and enable
  logic [LANES-1:0] open_rc;                 // registered in_rc_room and enable
  logic             fresh_active;
  logic [2:0]       fresh_lane;
  logic             closing;                 // a fresh packet ended in the last take
  logic [2:0]       closing_lane;
  logic             rc_active;
  logic [2:0]       rc_busy_lane;
  logic [LANES-1:0] free;
  logic [LANES-1:0] fresh_ok;
  logic [LANES-1:0] rc_ok;
  logic             kept_valid;
  logic [2:0]       kept_lane;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      free[l] = (reuse_count[l] == 3'd0)
             && !(fresh_active && fresh_lane == 3'(l))
             && !(closing && closing_lane == 3'(l))
             && !(rc_active && rc_busy_lane == 3'(l));
      fresh_ok[l] = free[l] && open_lane[l] && !(kept_valid && kept_lane == 3'(l));
      rc_ok[l] = free[l] && open_rc[l];
    end
  end

  // ORDER LIST SPACE
  // Fresh passes leave room in the order list for the recirculated passes that the
  // recirculation bus may need to drain before the oldest entry can retire.
  logic [COUNT_BITS-1:0] outstanding;
  logic                  fresh_room;
  logic                  rc_room;

  assign fresh_room = outstanding < COUNT_BITS'(ORDER_DEPTH - RC_RESERVE);
  assign rc_room = outstanding < COUNT_BITS'(ORDER_DEPTH);

  // FRESH HEAD
  logic has_start;
  logic start_seg0;
  logic tail_seg0;

  assign start_seg0 = head_valid[0] && head_sop[0];
  assign has_start = start_seg0 || (head_valid[1] && head_sop[1]);
  assign tail_seg0 = head_valid[0] && !head_sop[0];

  // LANE CHOICE
  // Passes go to the west and east sides in turn, so that neighbouring order entries use both merge sides,
  // and round robin within each side. The search tries the lanes of the other side first, then those of
  // the side just used, each from the lane after its last one. With an odd lane count the east side has
  // one lane more, so under light load its lanes are used a little less often than the west ones.
  logic       last_side;              // side of the last fresh pass, 1 for east
  logic [2:0] last_lane [2];          // last fresh lane of each side, counted within the side
  logic [2:0] new_lane;
  logic       lane_found;
  logic [2:0] rc_pick;
  logic       rc_found;
  logic [2:0] keep_pick;
  logic       keep_found;

  // The search visits every lane, so the found flags are plain ORs. Taken from the search, they would put
  // the rotation on the path to head_take.
  assign lane_found = |fresh_ok;
  assign rc_found = |rc_ok;

  always_comb begin
    logic [2:0] lane;
    logic       fresh_seen;
    logic       rc_seen;
    new_lane = '0;
    fresh_seen = 1'b0;
    rc_pick = '0;
    rc_seen = 1'b0;
    keep_pick = '0;
    keep_found = 1'b0;
    for (int step = 0; step < LANES; step++) begin
      if (last_side) begin
        lane = (step < WEST_LANES) ? side_lane(0, last_lane[0], step, 1'b0)
                                   : side_lane(1, last_lane[1], step - WEST_LANES, 1'b0);
      end else begin
        lane = (step < LANES - WEST_LANES) ? side_lane(1, last_lane[1], step, 1'b0)
                                           : side_lane(0, last_lane[0], step - (LANES - WEST_LANES), 1'b0);
      end
      if (!fresh_seen && fresh_ok[lane]) begin
        new_lane = lane;
        fresh_seen = 1'b1;
      end
      if (!rc_seen && rc_ok[lane]) begin
        rc_pick = lane;
        rc_seen = 1'b1;
      end
    end

    // The lane kept for a waiting head is the one used most recently, so the rotation goes on around it.
    for (int k = 0; k < LANES - WEST_LANES; k++) begin
      for (int order = 0; order < 2; order++) begin
        for (int side = 0; side < 2; side++) begin
          if (k < side_size(side) && (((side == 1) == last_side) == (order == 0))) begin
            lane = side_lane(side, last_lane[side], k, 1'b1);
            if (!keep_found && open_rc[lane]) begin
              keep_pick = lane;
              keep_found = 1'b1;
            end
          end
        end
      end
    end

    if (kept_valid && rc_ok[kept_lane]) begin
      rc_pick = kept_lane;
    end
  end

  // ICMP TOKENS
  // A pass that may be an ICMP error holds one of LANES tokens until its answer retires, or until its second
  // pass is answered. So no more than LANES second passes can be pending, and a lane without in_rc_room holds
  // one of them, which leaves a lane with in_rc_room for a waiting head.
  logic [TOKEN_BITS-1:0] tokens;
  logic                  token_free;

  assign token_free = tokens != '0;

  // AGING
  // While a token is free, a fresh start goes ahead of the recirculated head until the head has waited
  // AGE_LIMIT cycles, so the head takes a cycle in which no fresh packet starts (the second beat of an
  // ICMP error) and the lane that becomes free in that cycle is not left idle. With no token free the
  // older head wins, ties going to the recirculated one, since the answer to its second pass frees a token.
  logic [3:0] fresh_age;
  logic [3:0] rc_age;
  logic       fresh_want;
  logic       rc_want;
  logic       rc_first;
  logic       pick_fresh;
  logic       pick_rc;
  logic       rc_head;

  assign fresh_want = has_start && lane_found && fresh_room && (!head_icmp || token_free);

  // The recirculation FIFO flags its head from registers, so the head just sent by rc_go is masked here.
  assign rc_head = rc_head_valid && !rc_go;
  assign rc_want = rc_head && rc_found && rc_room;
  assign rc_first = token_free ? rc_age == 4'(AGE_LIMIT) : rc_age >= fresh_age;
  assign pick_rc = rc_want && (!fresh_want || rc_first);
  assign pick_fresh = fresh_want && !pick_rc;

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_age <= '0;
      rc_age <= '0;
    end else begin
      if (!has_start || pick_fresh) begin
        fresh_age <= '0;
      end else if (fresh_age != 4'(AGE_LIMIT)) begin
        fresh_age <= fresh_age + 4'd1;
      end

      if (!rc_head || pick_rc) begin
        rc_age <= '0;
      end else if (rc_age != 4'(AGE_LIMIT)) begin
        rc_age <= rc_age + 4'd1;
      end
    end
  end

  // KEPT LANE
  // While the head waits, one lane with in_rc_room takes no fresh pass, so the head gets it once its
  // reuse time is over.
  always_ff @(posedge clk) begin
    if (rst) begin
      kept_valid <= 1'b0;
      kept_lane <= '0;
    end else if (!rc_head || pick_rc) begin
      kept_valid <= 1'b0;
    end else if (!kept_valid || !open_rc[kept_lane]) begin
      kept_valid <= keep_found;
      kept_lane <= keep_pick;
    end
  end

  // TOKEN COUNT
  // The merge frees tokens a cycle after the answers, so that count is added here to find a free one.
  always_ff @(posedge clk) begin
    if (rst) begin
      tokens <= TOKEN_BITS'(LANES);
    end else begin
      tokens <= tokens - TOKEN_BITS'(pick_fresh && head_icmp) + TOKEN_BITS'(token_release);
    end
  end

  // SEGMENTS TAKEN
  // Without a lane the tail in segment 0 still goes, so that its lane finishes the packet.
  always_comb begin
    if (!has_start || pick_fresh) begin
      head_take = head_valid;
    end else begin
      head_take = {1'b0, tail_seg0};
    end
  end

  // STREAM STATE
  // A lane waits one more cycle after a fresh packet's last segment before its next pass. An ingress frame
  // has at least 60 bytes, so a beat ends at most one packet.
  logic       last_taken_eop;
  logic [2:0] seg0_lane;
  logic [2:0] seg1_lane;

  assign last_taken_eop = head_take[1] ? head_eop[1] : head_eop[0];
  assign seg0_lane = start_seg0 ? new_lane : fresh_lane;
  assign seg1_lane = has_start ? new_lane : fresh_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      closing <= 1'b0;
    end else begin
      closing <= (head_take & head_eop) != 2'b00;
    end
    closing_lane <= (head_take[1] && head_eop[1]) ? seg1_lane : seg0_lane;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_active <= 1'b0;
      fresh_lane <= '0;
      last_side <= 1'b1;
      last_lane[0] <= 3'(WEST_LANES - 1);
      last_lane[1] <= 3'(LANES - WEST_LANES - 1);
      rc_active <= 1'b0;
      rc_busy_lane <= '0;
    end else begin
      if (head_take != 2'b00) begin
        fresh_active <= !last_taken_eop;
      end
      if (pick_fresh) begin
        fresh_lane <= new_lane;
        last_side <= new_lane >= 3'(WEST_LANES);
        if (new_lane >= 3'(WEST_LANES)) begin
          last_lane[1] <= new_lane - 3'(WEST_LANES);
        end else begin
          last_lane[0] <= new_lane;
        end
      end

      if (pick_rc) begin
        rc_active <= 1'b1;
        rc_busy_lane <= rc_pick;
      end else if (rc_end) begin
        rc_active <= 1'b0;
      end
    end
  end

  // REUSE TIMERS
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        reuse_count[l] <= '0;
      end else if ((pick_fresh && new_lane == 3'(l)) || (pick_rc && rc_pick == 3'(l))) begin
        reuse_count[l] <= 3'(REUSE_CYCLES - 1);
      end else if (reuse_count[l] != 3'd0) begin
        reuse_count[l] <= reuse_count[l] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_lane <= '0;
      open_rc <= '0;
    end else begin
      open_lane <= lane_room & lane_enable;
      open_rc <= lane_rc_room & lane_enable;
    end
  end

  // ORDER ENTRY
  always_ff @(posedge clk) begin
    if (rst) begin
      order_valid <= 1'b0;
      order_lane <= '0;
      order_token <= 1'b0;
      rc_go <= 1'b0;
      rc_lane <= '0;
      outstanding <= '0;
    end else begin
      order_valid <= pick_fresh || pick_rc;
      order_lane <= pick_rc ? rc_pick : new_lane;
      order_token <= pick_rc || head_icmp;
      rc_go <= pick_rc;
      rc_lane <= rc_pick;
      outstanding <= outstanding + COUNT_BITS'(pick_fresh || pick_rc) - COUNT_BITS'(order_retire);
    end
  end

  // DISPATCHED BEAT
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 2'b00;
    end else begin
      beat_valid <= head_take;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= head_data;
    beat_lane[2:0] <= seg0_lane;
    beat_lane[5:3] <= seg1_lane;
    beat_sop <= head_sop & head_take;
    beat_eop <= head_eop & head_take;
    beat_end_keep <= head_end_keep;
    beat_user <= head_user;
  end

endmodule
