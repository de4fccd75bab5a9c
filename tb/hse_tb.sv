// Self-checking top-level testbench of the header-swap engine.
`timescale 1ns/1ps

module hse_tb;
  import hse_pkg::*;

  // LIMITS
  localparam int LATENCY_MAX = 16;          // first-beat latency, single pass
  localparam int TWO_PASS_LATENCY_MAX = 36; // first-beat latency, ICMP error over both passes
  localparam int TWO_PASS_LATENCY_BASE = 21; // the same, plus the first pass's output segments
  localparam int RESET_GRACE = 6;           // clk cycles for rst_n to reach the ports
  localparam int RING_RESET_GRACE = 4;      // ring_clk cycles for ring_rst_n to reach ring_out
  localparam int RST_MIN_CYCLES = 32;
  localparam int RING_RST_MIN_CYCLES = 16;
  localparam int RING_FIRST_EDGE = 8;
  localparam int READY_AFTER_RESET = 8;      // clk cycles from rst_n rising to ing_tready
  localparam int WRITE_SPACING = 24;        // ring_clk cycles between writes to one node
  localparam int SNAPSHOT_LATE = 2;         // ring_clk cycles after the SNAPSHOT data word that may still count
  localparam int MODE_SETTLE = 64;          // clk cycles after Update-DR before traffic
  localparam real RING_PERIOD = 4.0;
  localparam real TCK_PERIOD = 20.0;

  // CLOCKS AND PINS
  real clk_period = 0.943;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  bit tck_run = 1'b1;

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;

  logic [511:0] ing_tdata = '0;
  logic [63:0] ing_tkeep = '0;
  logic [1:0] ing_tlast = '0;
  logic [127:0] ing_tuser = '0;
  logic [1:0] ing_tvalid = '0;
  logic ing_tready;

  logic [511:0] egr_tdata;
  logic [63:0] egr_tkeep;
  logic [1:0] egr_tlast;
  logic [127:0] egr_tuser;
  logic [1:0] egr_tvalid;
  logic egr_tready = 1'b1;

  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_valid;

  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  hse_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ing_tdata      (ing_tdata),
    .ing_tkeep      (ing_tkeep),
    .ing_tlast      (ing_tlast),
    .ing_tuser      (ing_tuser),
    .ing_tvalid     (ing_tvalid),
    .ing_tready     (ing_tready),
    .egr_tdata      (egr_tdata),
    .egr_tkeep      (egr_tkeep),
    .egr_tlast      (egr_tlast),
    .egr_tuser      (egr_tuser),
    .egr_tvalid     (egr_tvalid),
    .egr_tready     (egr_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // The three clocks start at unrelated phases and never share an edge on purpose.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #(0.13);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(1.71);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #(3.37);
    forever begin
      #(TCK_PERIOD / 2.0);
      tck = tck_run ? ~tck : 1'b0;
    end
  end

  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int unsigned ring_cycle = 0;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // ERRORS
  int errors = 0;
  string test_name = "workload";

  task automatic bench_error(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors >= 20) finish_bench();
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  `include "hse_tb_packets.svh"
  `include "hse_tb_stream.svh"
  `include "hse_tb_ring.svh"
  `include "hse_tb_tap.svh"
  `include "hse_tb_mode_ports.svh"
  `include "hse_tb_tests.svh"
  `include "hse_tb_lanes.svh"
  `include "hse_tb_prefix.svh"
  `include "hse_tb_split.svh"
  `include "hse_tb_rate.svh"
  `include "hse_tb_flush.svh"

  // WATCHDOG
  real watchdog_us = 400.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    bench_error($sformatf("watchdog after %0.0f us in test %s", watchdog_us, test_name));
    finish_bench();
  end

  // MAIN
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("FIGURE lanes %0d", LANES);

    power_up();
    case (test_name)
      "workload": test_rate(1'b0);
      "shrink":   test_rate(1'b1);
      "latency":  test_latency();
      "errors":   test_errors();
      "recirc":   test_recirc();
      "small":    test_small();
      "resets":   test_resets();
      "tap":      test_tap();
      "mode":     test_mode();
      "bist_fault": test_bist_fault();
      "ring":     test_ring();
      "lanes":    test_lanes();
      default:    bench_error($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
