// Register ring node with its configuration and counter copies between ring_clk and clk.
module hse_ring_node #(
  parameter int                      CFG_WORDS = 1,
  parameter logic [CFG_WORDS*16-1:0] CFG_RESET = '0,
  parameter int                      STAT_WORDS = 1,
  parameter logic [15:0]             NODE_ID = 16'h0000,
  parameter logic [7:0]              CFG_BASE = 8'h10,
  parameter logic [CFG_WORDS*16-1:0] CFG_MASK = '1
) (
  input  logic                       ring_clk,
  input  logic                       ring_rst,
  input  logic [15:0]                ring_in_data,
  input  logic                       ring_in_valid,
  output logic [15:0]                ring_out_data,
  output logic                       ring_out_valid,
  input  logic                       clk,
  input  logic                       rst,
  output logic [CFG_WORDS*16-1:0]    cfg,
  input  logic [STAT_WORDS*16-1:0]   stat
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [3:0] HOP_ALL = 4'hf;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SNAPSHOT = 8'h01;
  localparam logic [7:0] STAT_BASE = 8'h40;

  // RING DOMAIN STATE
  logic [CFG_WORDS*16-1:0]  ring_cfg;
  logic [STAT_WORDS*16-1:0] stat_copy;
  logic                     header_phase;    // previous word was a header
  logic                     read_taken;
  logic                     write_taken;
  logic [7:0]               frame_addr;
  logic                     start;           // transfer waits one cycle behind its data
  logic                     req;
  logic                     snap;            // held with req: the transfer also captures stat
  logic                     cfg_written;     // ring_cfg written since ring_rst
  logic                     ack_sync;
  logic                     reload_sync;

  // CLOCK DOMAIN STATE
  logic [STAT_WORDS*16-1:0] stat_hold;
  logic                     ack;
  logic                     reload;
  logic                     req_sync;
  logic                     ring_rst_sync;
  logic                     capture;

  // HEADER DECODE
  logic [1:0]  in_op;
  logic [3:0]  in_hop;
  logic        in_taken;
  logic [7:0]  in_addr;
  logic        in_header;
  logic        in_data;
  logic        access;
  logic        take;
  logic        pass;
  logic        busy;
  logic        refuse;
  logic        accept_write;
  logic [15:0] header_out;

  assign in_op = ring_in_data[15:14];
  assign in_hop = ring_in_data[13:10];
  assign in_taken = ring_in_data[8];
  assign in_addr = ring_in_data[7:0];
  assign in_header = ring_in_valid && !header_phase;
  assign in_data = ring_in_valid && header_phase;

  assign access = (in_op == OP_WRITE) || (in_op == OP_READ);
  assign take = in_header && ((access && !in_taken && in_hop == 4'd0) || (in_op == OP_WRITE && in_hop == HOP_ALL));
  assign pass = in_header && access && !in_taken && in_hop != 4'd0 && in_hop != HOP_ALL;

  assign busy = start || req || ack_sync || write_taken;
  assign refuse = take && (in_op == OP_WRITE) && busy;
  assign accept_write = take && (in_op == OP_WRITE) && !busy;

  always_comb begin
    header_out = ring_in_data;
    if (take) begin
      header_out[8] = 1'b1;
      header_out[9] = ring_in_data[9] || refuse;
    end
    if (pass) begin
      header_out[13:10] = in_hop - 4'd1;
    end
  end

  // REGISTER SELECT
  logic [15:0] read_value;
  logic        cfg_hit;
  logic        cfg_write;
  logic        snap_write;

  always_comb begin
    read_value = '0;
    cfg_hit = 1'b0;
    if (frame_addr == ADDR_ID) begin
      read_value = NODE_ID;
    end
    for (int i = 0; i < CFG_WORDS; i++) begin
      if (frame_addr == CFG_BASE + 8'(i)) begin
        read_value = ring_cfg[i*16 +: 16];
        cfg_hit = 1'b1;
      end
    end
    for (int j = 0; j < STAT_WORDS; j++) begin
      if (frame_addr == STAT_BASE + 8'(j)) begin
        read_value = stat_copy[j*16 +: 16];
      end
    end
  end

  assign cfg_write = in_data && write_taken && cfg_hit;
  assign snap_write = in_data && write_taken && (frame_addr == ADDR_SNAPSHOT);

  // RING STAGE
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      header_phase <= 1'b0;
      read_taken <= 1'b0;
      write_taken <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      header_phase <= in_header;
      read_taken <= take && (in_op == OP_READ);
      write_taken <= accept_write;
      if (in_header) begin
        ring_out_data <= header_out;
      end else if (in_data && read_taken) begin
        ring_out_data <= read_value;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
    if (in_header) begin
      frame_addr <= in_addr;
    end
  end

  // RING SIDE OF THE TRANSFER
  // A reload asked for by the clock domain after rst is skipped while ring_cfg still holds its reset value,
  // because the clock domain has reset its copy to the same value.
  logic reload_go;

  assign reload_go = reload_sync && cfg_written && !busy && !accept_write;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_cfg <= CFG_RESET;
      stat_copy <= '0;
      start <= 1'b0;
      req <= 1'b0;
      snap <= 1'b0;
      cfg_written <= 1'b0;
    end else begin
      for (int i = 0; i < CFG_WORDS; i++) begin
        if (cfg_write && frame_addr == CFG_BASE + 8'(i)) begin
          ring_cfg[i*16 +: 16] <= ring_in_data & CFG_MASK[i*16 +: 16];
        end
      end
      if (cfg_write) begin
        start <= 1'b1;
        cfg_written <= 1'b1;
      end
      if (snap_write) begin
        start <= 1'b1;
        snap <= 1'b1;
      end
      if (start || reload_go) begin
        start <= 1'b0;
        req <= 1'b1;
      end
      if (req && ack_sync) begin
        req <= 1'b0;
        snap <= 1'b0;
        if (snap) begin
          stat_copy <= stat_hold;
        end
      end
    end
  end

  // CROSSINGS
  hse_sync #(
    .WIDTH (2)
  ) u_to_clk (
    .clk      (clk),
    .async_in ({req, ring_rst}),
    .sync_out ({req_sync, ring_rst_sync})
  );

  hse_sync #(
    .WIDTH (2)
  ) u_to_ring (
    .clk      (ring_clk),
    .async_in ({ack, reload}),
    .sync_out ({ack_sync, reload_sync})
  );

  // CLOCK SIDE OF THE TRANSFER
  // The copy runs while rst is asserted, with ack held low, so a reload finishes inside a reset of the stated
  // minimum length. ring_cfg, snap and stat_hold stay unchanged from req rising until ack is seen back low.
  assign capture = req_sync && !ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end

    if (ring_rst_sync) begin
      cfg <= CFG_RESET;
    end else if (capture) begin
      cfg <= ring_cfg;
    end else if (rst) begin
      cfg <= CFG_RESET;
    end

    if (ring_rst_sync) begin
      reload <= 1'b0;
    end else if (rst) begin
      reload <= 1'b1;
    end else if (capture) begin
      reload <= 1'b0;
    end

    // stat_hold is not captured in rst, because the ring side may be copying it after a short ack.
    if (capture && snap && !rst) begin
      stat_hold <= stat;
    end
  end

endmodule
