// Skid buffer that holds shifted beats in four SRAMs and keeps one record per pass.
module hse_skid (
  input  logic          clk,
  input  logic          rst,

  // SHIFTED BEATS
  input  logic          shift_next,
  input  logic [511:0]  shift_data,
  input  logic          shift_valid,
  input  logic          shift_eop,
  input  logic [6:0]    shift_bytes,

  // PASS RECORDS IN
  input  logic          shift_pass_valid,
  input  logic [63:0]   shift_pass_user,
  input  logic          shift_pass_drop,
  input  logic          shift_pass_recirc,
  input  logic          shift_pass_second,
  input  logic          shift_pass_zero_udp,
  input  logic          shift_pass_unsupported,

  // BEATS OUT
  output logic          skid_valid,
  output logic [511:0]  skid_data,
  output logic          skid_eop,
  output logic [6:0]    skid_bytes,
  input  logic          skid_ready,

  // PASS RECORDS OUT
  output logic          pass_valid,
  output logic [63:0]   pass_user,
  output logic          pass_drop,
  output logic          pass_recirc,
  output logic          pass_second,
  output logic          pass_zero_udp,
  output logic          pass_unsupported,
  input  logic          pass_pop,

  // OCCUPANCY
  output logic [7:0]    skid_used,                // beats, 0..128
  output logic [3:0]    skid_passes,              // records, 0..8

  // MEMORY TEST
  input  logic          bist_mode,
  input  logic          mem_ce,
  input  logic          mem_we,
  input  logic [5:0]    mem_addr,
  input  logic [255:0]  mem_wdata,
  output logic [1023:0] mem_rdata
);

  localparam int RECORDS = 8;
  localparam int ENDS = 8;

  logic [7:0]   write_pointer;                    // next address handed out
  logic [7:0]   read_pointer;                     // next stored beat to read
  logic [7:0]   take_pointer;                     // next beat for the output register
  logic [1:0]   read_flight;                      // per bank, read in the macro this cycle
  logic [1:0]   read_held;                        // per bank, read data waiting on rd_out

  logic         even_ce;
  logic         even_we;
  logic [5:0]   even_addr;
  logic         odd_ce;
  logic         odd_we;
  logic [5:0]   odd_addr;
  logic [255:0] s0_even_rdata;
  logic [255:0] s0_odd_rdata;
  logic [255:0] s1_even_rdata;
  logic [255:0] s1_odd_rdata;

  // OUTPUT CHOICE
  // Every beat is written, and a beat that finds the buffer empty is also taken straight into the output register.
  logic [7:0] beat_address;
  logic       output_free;
  logic       bypass;
  logic       take_bank;
  logic       take;

  assign beat_address = write_pointer - 8'd1;
  assign output_free = !skid_valid || skid_ready;
  assign bypass = shift_valid && take_pointer == read_pointer && read_pointer == beat_address && output_free;
  assign take_bank = take_pointer[0];
  assign take = !bypass && take_pointer != read_pointer && read_held[take_bank] && output_free;

  // READ ISSUE
  // rd_out holds until the next read of that macro, so it serves as the buffer for a read the output cannot take yet.
  logic       read_bank;
  logic       write_bank;
  logic [1:0] bank_busy;
  logic       read_issue;

  assign read_bank = read_pointer[0];
  assign write_bank = write_pointer[0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_busy[b] = read_flight[b] || (read_held[b] && !(take && take_bank == 1'(b)));
    end
  end

  assign read_issue = read_pointer != write_pointer && !bypass && !bank_busy[read_bank]
                      && !(shift_next && write_bank == read_bank);

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      take_pointer <= 8'd0;
      read_flight <= 2'b00;
      read_held <= 2'b00;
    end else begin
      if (shift_next) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_issue || bypass) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (take || bypass) begin
        take_pointer <= take_pointer + 8'd1;
      end
      for (int b = 0; b < 2; b++) begin
        read_flight[b] <= read_issue && read_bank == 1'(b);
        read_held[b] <= read_flight[b] || (read_held[b] && !(take && take_bank == 1'(b)));
      end
    end
  end

  // MACRO INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      even_ce <= 1'b0;
      odd_ce <= 1'b0;
    end else begin
      even_ce <= (shift_next && !write_bank) || (read_issue && !read_bank);
      odd_ce <= (shift_next && write_bank) || (read_issue && read_bank);
    end
  end

  always_ff @(posedge clk) begin
    even_we <= shift_next && !write_bank;
    odd_we <= shift_next && write_bank;
    even_addr <= shift_next && !write_bank ? write_pointer[6:1] : read_pointer[6:1];
    odd_addr <= shift_next && write_bank ? write_pointer[6:1] : read_pointer[6:1];
  end

  // MACROS
  // The write data comes straight from the shift bank output register. In bist_mode the BIST owns every pin.
  logic         even_ce_pin;
  logic         even_we_pin;
  logic [5:0]   even_addr_pin;
  logic         odd_ce_pin;
  logic         odd_we_pin;
  logic [5:0]   odd_addr_pin;
  logic [255:0] s0_wdata_pin;
  logic [255:0] s1_wdata_pin;

  assign even_ce_pin = bist_mode ? mem_ce : even_ce;
  assign even_we_pin = bist_mode ? mem_we : even_we;
  assign even_addr_pin = bist_mode ? mem_addr : even_addr;
  assign odd_ce_pin = bist_mode ? mem_ce : odd_ce;
  assign odd_we_pin = bist_mode ? mem_we : odd_we;
  assign odd_addr_pin = bist_mode ? mem_addr : odd_addr;
  assign s0_wdata_pin = bist_mode ? mem_wdata : shift_data[255:0];
  assign s1_wdata_pin = bist_mode ? mem_wdata : shift_data[511:256];

  hse_sram_64x256 u_sram_s0_even (
    .clk   (clk),
    .ce    (even_ce_pin),
    .we    (even_we_pin),
    .addr  (even_addr_pin),
    .wdata (s0_wdata_pin),
    .rdata (s0_even_rdata)
  );

  hse_sram_64x256 u_sram_s0_odd (
    .clk   (clk),
    .ce    (odd_ce_pin),
    .we    (odd_we_pin),
    .addr  (odd_addr_pin),
    .wdata (s0_wdata_pin),
    .rdata (s0_odd_rdata)
  );

  hse_sram_64x256 u_sram_s1_even (
    .clk   (clk),
    .ce    (even_ce_pin),
    .we    (even_we_pin),
    .addr  (even_addr_pin),
    .wdata (s1_wdata_pin),
    .rdata (s1_even_rdata)
  );

  hse_sram_64x256 u_sram_s1_odd (
    .clk   (clk),
    .ce    (odd_ce_pin),
    .we    (odd_we_pin),
    .addr  (odd_addr_pin),
    .wdata (s1_wdata_pin),
    .rdata (s1_odd_rdata)
  );

  assign mem_rdata = {s1_odd_rdata, s1_even_rdata, s0_odd_rdata, s0_even_rdata};

  // LAST BEATS IN MEMORY
  // Only a stored last beat needs its address and length kept, since a bypassed one carries them along.
  logic [ENDS-1:0][6:0] end_address;
  logic [ENDS-1:0][6:0] end_bytes;
  logic [3:0]           end_head;
  logic [3:0]           end_tail;
  logic                 end_push;
  logic                 end_hit;

  assign end_push = shift_valid && shift_eop && !bypass;
  assign end_hit = end_head != end_tail && end_address[end_head[2:0]] == take_pointer[6:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      end_head <= 4'd0;
      end_tail <= 4'd0;
    end else begin
      if (end_push) begin
        end_tail <= end_tail + 4'd1;
      end
      if (take && end_hit) begin
        end_head <= end_head + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_push) begin
      end_address[end_tail[2:0]] <= beat_address[6:0];
      end_bytes[end_tail[2:0]] <= shift_bytes;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (bypass || take) begin
      skid_valid <= 1'b1;
    end else if (skid_ready) begin
      skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass) begin
      skid_data <= shift_data;
      skid_eop <= shift_eop;
      skid_bytes <= shift_bytes;
    end else if (take) begin
      skid_data <= take_bank ? {s1_odd_rdata, s0_odd_rdata} : {s1_even_rdata, s0_even_rdata};
      skid_eop <= end_hit;
      skid_bytes <= end_hit ? end_bytes[end_head[2:0]] : 7'd64;
    end
  end

  // PASS RECORDS
  logic [RECORDS-1:0][63:0] record_user;
  logic [RECORDS-1:0][4:0]  record_flags;
  logic [3:0]               record_head;
  logic [3:0]               record_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_head <= 4'd0;
      record_tail <= 4'd0;
    end else begin
      if (shift_pass_valid) begin
        record_tail <= record_tail + 4'd1;
      end
      if (pass_pop) begin
        record_head <= record_head + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift_pass_valid) begin
      record_user[record_tail[2:0]] <= shift_pass_user;
      record_flags[record_tail[2:0]] <= {shift_pass_drop, shift_pass_recirc, shift_pass_second,
                                          shift_pass_zero_udp, shift_pass_unsupported};
    end
  end

  assign pass_valid = record_head != record_tail;
  assign pass_user = record_user[record_head[2:0]];
  assign {pass_drop, pass_recirc, pass_second, pass_zero_udp, pass_unsupported} = record_flags[record_head[2:0]];

  // OCCUPANCY
  assign skid_used = write_pointer - take_pointer;
  assign skid_passes = record_tail - record_head;

endmodule
