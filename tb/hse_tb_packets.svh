// PACKET POOL
localparam int POOL_BYTES = 1 << 21;
localparam int FILE_BYTES = 1 << 19;
localparam int POOL_PACKETS = 4096;
localparam int FRAME_MIN = 60;
localparam int FRAME_MAX = 1526;
localparam int EGRESS_MAX = 1546;

localparam logic [7:0] FLAG_TWO_PASS = 8'h01;
localparam logic [7:0] FLAG_ZERO_UDP = 8'h02;
localparam logic [7:0] FLAG_UNSUPPORTED = 8'h04;

typedef struct {
  int in_start;
  int in_length;
  logic [63:0] in_user;
  bit start_seg1;
  int out_start;
  int out_length;
  logic [63:0] out_user;
  logic [7:0] flags;
} pool_packet_t;

logic [7:0] pool_bytes [POOL_BYTES];
pool_packet_t pool [POOL_PACKETS];
int pool_used_bytes = 0;
int pool_count = 0;
logic [7:0] file_bytes [FILE_BYTES];

function automatic int pool_new(input int in_length, input int out_length);
  int index;
  if (pool_count >= POOL_PACKETS || pool_used_bytes + in_length + out_length > POOL_BYTES) begin
    $display("ERROR: packet pool full");
    $finish;
  end
  index = pool_count;
  pool_count++;
  pool[index].in_start = pool_used_bytes;
  pool[index].in_length = in_length;
  pool[index].out_start = pool_used_bytes + in_length;
  pool[index].out_length = out_length;
  pool[index].start_seg1 = 1'b0;
  pool[index].flags = '0;
  pool_used_bytes += in_length + out_length;
  return index;
endfunction

function automatic bit file_exists(input string path);
  int fd;
  fd = $fopen(path, "r");
  if (fd == 0) return 1'b0;
  $fclose(fd);
  return 1'b1;
endfunction

function automatic logic [63:0] file_user(input int at);
  logic [63:0] user;
  for (int i = 0; i < 8; i++) user = {user[55:0], file_bytes[at + i]};
  return user;
endfunction

// CASE FILES
// Returns the pool indices of a case set, in file order.
task automatic load_cases(input string name, ref int packets[$]);
  string in_path;
  string out_path;
  int at;
  int length;
  int first;
  int count;
  in_path = {"tests/cases/", name, "_in.memh"};
  out_path = {"tests/cases/", name, "_out.memh"};
  if (!file_exists(in_path) || !file_exists(out_path)) begin
    bench_error($sformatf("case set %s not found under tests/cases", name));
    return;
  end

  // Input records
  for (int i = 0; i < FILE_BYTES; i++) file_bytes[i] = 8'h00;
  $readmemh(in_path, file_bytes);
  first = pool_count;
  at = 0;
  forever begin
    if (at + 11 > FILE_BYTES) begin
      bench_error($sformatf("%s has no end record", in_path));
      return;
    end
    length = int'({file_bytes[at], file_bytes[at + 1]});
    if (length == 0) break;
    if (length < FRAME_MIN || length > FRAME_MAX || file_bytes[at + 10] > 1 || at + 11 + length > FILE_BYTES) begin
      bench_error($sformatf("%s: bad record at byte %0d (length %0d)", in_path, at, length));
      return;
    end
    packets.push_back(pool_new(length, 0));
    pool[packets[$]].in_user = file_user(at + 2);
    pool[packets[$]].start_seg1 = file_bytes[at + 10][0];
    for (int i = 0; i < length; i++) pool_bytes[pool[packets[$]].in_start + i] = file_bytes[at + 11 + i];
    at += 11 + length;
  end
  count = pool_count - first;

  // Output records, one per input record, stored after the inputs
  for (int i = 0; i < FILE_BYTES; i++) file_bytes[i] = 8'h00;
  $readmemh(out_path, file_bytes);
  at = 0;
  for (int p = first; p < first + count; p++) begin
    length = int'({file_bytes[at], file_bytes[at + 1]});
    if (length > EGRESS_MAX || at + 11 + length > FILE_BYTES || pool_used_bytes + length > POOL_BYTES) begin
      bench_error($sformatf("%s: bad record at byte %0d (length %0d)", out_path, at, length));
      return;
    end
    pool[p].out_start = pool_used_bytes;
    pool[p].out_length = length;
    pool[p].out_user = file_user(at + 2);
    pool[p].flags = file_bytes[at + 10];
    for (int i = 0; i < length; i++) pool_bytes[pool_used_bytes + i] = file_bytes[at + 11 + i];
    pool_used_bytes += length;
    at += 11 + length;
  end
  $display("case set %s: %0d packets", name, count);
endtask

// Comma-separated list of case set names.
task automatic load_case_list(input string names, ref int packets[$]);
  string name;
  name = "";
  for (int i = 0; i <= names.len(); i++) begin
    if (i == names.len() || names[i] == ",") begin
      if (name.len() > 0) load_cases(name, packets);
      name = "";
    end else begin
      name = {name, names[i]};
    end
  end
endtask

// PASS-THROUGH PACKETS
// With translate clear the engine returns the frame and its metadata unchanged, so the bench
// can make its own traffic of any size without a model.
function automatic int make_passthrough(input int length);
  int index;
  logic [15:0] ethertype;
  int at;
  index = pool_new(length, length);
  case ($urandom_range(3))
    0: ethertype = 16'h0800;
    1: ethertype = 16'h86DD;
    2: ethertype = 16'h8100;
    default: ethertype = 16'h88B5;
  endcase
  at = pool[index].in_start;
  for (int i = 0; i < length; i++) pool_bytes[at + i] = 8'($urandom);
  pool_bytes[at + 12] = ethertype[15:8];
  pool_bytes[at + 13] = ethertype[7:0];
  if (ethertype == 16'h0800) pool_bytes[at + 14] = 8'h45;
  if (ethertype == 16'h86DD) pool_bytes[at + 14] = 8'h60;
  for (int i = 0; i < length; i++) pool_bytes[pool[index].out_start + i] = pool_bytes[at + i];
  pool[index].in_user = {32'($urandom), 16'($urandom), 8'h00, 4'($urandom), 1'($urandom), 1'b0, 1'($urandom), 1'b0};
  pool[index].out_user = pool[index].in_user;
  return index;
endfunction

function automatic bit is_two_pass(input int index);
  return (pool[index].flags & FLAG_TWO_PASS) != 0;
endfunction

function automatic bit is_dropped(input int index);
  return pool[index].out_length == 0;
endfunction

function automatic int segments_of(input int index);
  return (pool[index].in_length + SEG_BYTES - 1) / SEG_BYTES;
endfunction
