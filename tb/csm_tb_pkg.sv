`timescale 1ns/1ps

package csm_tb_pkg;

  // RECORDS
  typedef logic [103:0] record_t;

  localparam int STREAM_CONTROL = 4;
  localparam int STREAM_EXPECT  = 5;

  // lane commands
  localparam int L_END    = 0;
  localparam int L_PERIOD = 1;
  localparam int L_AT     = 2;
  localparam int L_WORD   = 3;
  localparam int L_SEND   = 4;
  localparam int L_IDLE   = 5;
  localparam int L_STOP   = 6;
  localparam int L_REPEAT = 7;

  // register script
  localparam int C_END         = 0;
  localparam int C_AT          = 1;
  localparam int C_WRITE       = 2;
  localparam int C_READ        = 3;
  localparam int C_RANGE       = 4;
  localparam int C_RESET       = 5;
  localparam int C_READY       = 6;
  localparam int C_WAIT        = 7;
  localparam int C_FULLNESS    = 8;
  localparam int C_CUT         = 9;
  localparam int C_HRESET_CUT  = 10;
  localparam int C_HELD_WRITE  = 11;
  localparam int C_PAIR        = 12;
  localparam int C_WATCHDOG    = 13;
  localparam int C_FLAGS       = 14;
  localparam int C_IGNORED     = 15;

  // kinds of C_HELD_WRITE
  localparam int HOLD_WRITE          = 0;
  localparam int CUT_WRITE           = 1;
  localparam int CUT_READ            = 2;
  localparam int CUT_WRITE_AT_CORE   = 3;
  localparam int CUT_READ_AT_CORE    = 4;

  // expected output
  localparam int E_END   = 0;
  localparam int E_WORD  = 1;
  localparam int E_CHUNK = 2;
  localparam int E_CUT   = 3;

  localparam int MODE_EXACT  = 0;
  localparam int MODE_PAD    = 1;

  localparam int KIND_A   = 0;
  localparam int KIND_B   = 1;
  localparam int KIND_PPS = 2;

  localparam int CHUNK_WORDS = 120;
  localparam int NO_LIMIT    = 16'hFFFF;

  function automatic int stream_of(record_t r);
    return int'(r[103:100]);
  endfunction

  function automatic int op_of(record_t r);
    return int'(r[99:96]);
  endfunction

  // lane record fields
  function automatic int lane_gap(record_t r);     return int'(r[95:88]); endfunction
  function automatic int lane_frame(record_t r);   return int'(r[87:80]); endfunction
  function automatic int lane_line(record_t r);    return int'(r[79:68]); endfunction
  function automatic int lane_kind(record_t r);    return int'(r[67:64]); endfunction
  function automatic int lane_count(record_t r);   return int'(r[63:52]); endfunction
  function automatic int lane_start(record_t r);   return int'(r[51:44]); endfunction
  function automatic int lane_flip(record_t r);    return int'(r[43:36]); endfunction
  function automatic logic [31:0] arg_of(record_t r); return r[31:0]; endfunction

  // control record fields
  function automatic logic [11:0] ctl_addr(record_t r); return r[95:84]; endfunction
  function automatic int ctl_sub(record_t r);           return int'(r[83:80]); endfunction
  function automatic int ctl_p16(record_t r);           return int'(r[79:64]); endfunction
  function automatic logic [31:0] ctl_a(record_t r);    return r[63:32]; endfunction
  function automatic logic [31:0] ctl_b(record_t r);    return r[31:0]; endfunction

  // expect record fields
  function automatic int exp_mode(record_t r);  return int'(r[95:94]); endfunction
  function automatic bit exp_eol(record_t r);   return r[93]; endfunction
  function automatic bit exp_sof(record_t r);   return r[92]; endfunction
  function automatic bit exp_measure(record_t r); return r[91]; endfunction
  function automatic bit exp_timed(record_t r);   return r[90]; endfunction
  function automatic int exp_lane(record_t r);  return int'(r[43:36]); endfunction

  // TEST CONTENT
  function automatic logic [31:0] mix32(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h045D9F3B;
    value = value ^ (value >> 16);
    value = value * 32'h045D9F3B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [31:0] content_seed(int frame, int lane, int kind, int line, int index);
    logic [31:0] seed;
    seed[31:24] = frame[7:0];
    seed[23:22] = lane[1:0];
    seed[21:20] = kind[1:0];
    seed[19:8]  = line[11:0];
    seed[7:0]   = index[7:0];
    return seed;
  endfunction

  function automatic logic [15:0] half_word(int frame, int lane, int kind, int line, int index);
    logic [31:0] mixed;
    if (kind == KIND_PPS) begin
      lane = 0;
      line = 0;
    end
    mixed = mix32(content_seed(frame, lane, kind, line, index));
    return mixed[31:16];
  endfunction

  // Word i of an expected chunk: the record gives the first half-word and how many are real.
  function automatic logic [31:0] chunk_word(record_t r, int index);
    int count;
    int start;
    logic [15:0] high;
    logic [15:0] low;
    count = lane_count(r);
    start = lane_start(r);
    if (exp_mode(r) == MODE_PAD || 2 * index >= count) return 32'h0;
    high = half_word(lane_frame(r), exp_lane(r), lane_kind(r), lane_line(r), start + 2 * index);
    low = 16'h0;
    if (2 * index + 1 < count)
      low = half_word(lane_frame(r), exp_lane(r), lane_kind(r), lane_line(r), start + 2 * index + 1);
    return {high, low};
  endfunction

endpackage
