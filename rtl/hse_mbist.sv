// March C- engine for the four skid macros of a lane.
module hse_mbist (
  input  logic          clk,
  input  logic          rst,
  input  logic          bist_mode,
  input  logic          bist_start,
  output logic          mem_ce,
  output logic          mem_we,
  output logic [5:0]    mem_addr,
  output logic [255:0]  mem_wdata,
  input  logic [1023:0] mem_rdata,
  output logic          bist_done,
  output logic [3:0]    bist_fail,
  output logic [23:0]   bist_fail_addr
);

  localparam int MACROS = 4;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // START DETECT
  logic start_seen;
  logic start;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= bist_start;
    end
  end

  assign start = bist_mode && bist_start && !start_seen;

  // MARCH SEQUENCER
  // Elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0.
  logic       running;
  logic [2:0] element;
  logic       second;
  logic [5:0] address;
  logic       element_pair;
  logic       element_down;
  logic       address_last;
  logic       op_write;
  logic       op_value;

  assign element_pair = (element != 3'd0) && (element != LAST_ELEMENT);
  assign element_down = (element >= 3'd3);
  assign address_last = element_down ? (address == 6'd0) : (address == 6'd63);
  assign op_write = (element == 3'd0) || second;
  assign op_value = second ? element[0] : (element == 3'd2 || element == 3'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else if (start) begin
      running <= 1'b1;
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else if (!bist_mode) begin
      running <= 1'b0;
    end else if (running) begin
      if (element_pair && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!address_last) begin
          address <= element_down ? address - 6'd1 : address + 6'd1;
        end else if (element == LAST_ELEMENT) begin
          running <= 1'b0;
        end else begin
          element <= element + 3'd1;
          address <= (element >= 3'd2) ? 6'd63 : 6'd0;
        end
      end
    end
  end

  // MACRO PORT
  logic write_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= '0;
      write_value <= 1'b0;
    end else begin
      mem_ce <= running && bist_mode && !start;
      mem_we <= op_write;
      mem_addr <= address;
      write_value <= op_value;
    end
  end

  assign mem_wdata = {256{write_value}};

  // READ CHECK
  // Read data arrives the cycle after the read, so the expected value and address travel one stage behind.
  logic       check_valid;
  logic       check_value;
  logic [5:0] check_address;
  logic       check_last;
  logic       compare_valid;
  logic [5:0] compare_address;
  logic       compare_last;
  logic [3:0] mismatch;
  logic       final_read;

  assign final_read = !running && (element == LAST_ELEMENT) && !start;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      check_valid <= 1'b0;
      check_last <= 1'b0;
    end else begin
      check_valid <= mem_ce && !mem_we;
      check_last <= mem_ce && final_read;
    end
    check_value <= write_value;
    check_address <= mem_addr;
  end

  // A 256-bit compare after the macro access time leaves little of the cycle, so the mismatch is registered first.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      compare_valid <= 1'b0;
      compare_last <= 1'b0;
    end else begin
      compare_valid <= check_valid;
      compare_last <= check_last;
    end
    for (int m = 0; m < MACROS; m++) begin
      mismatch[m] <= |(mem_rdata[m*256 +: 256] ^ {256{check_value}});
    end
    compare_address <= check_address;
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (rst || start) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
      bist_fail_addr <= '0;
    end else begin
      if (compare_valid) begin
        for (int m = 0; m < MACROS; m++) begin
          if (mismatch[m] && !bist_fail[m]) begin
            bist_fail[m] <= 1'b1;
            bist_fail_addr[m*6 +: 6] <= compare_address;
          end
        end
      end
      if (compare_last) begin
        bist_done <= 1'b1;
      end
    end
  end

endmodule
