`timescale 1ns/1ps

// Self-checking top-level testbench of the stream merger, driven by one case file.
module vitebsk_csm_tb;

  import csm_tb_pkg::*;

  localparam int RECORDS = 32768;
  localparam real HCLK_NS = 20.0;
  localparam int LINE_LIMIT = 2000;
  localparam int LATENCY_LIMIT = 10;

  // The specification bounds the receive path from below: a word is read from its
  // elastic buffer no earlier than 2 core cycles after the lane edge of its last half-word.
  localparam int RECEIVE_CYCLES = 2;

  localparam logic [11:0] CTRL_ADDRESS = 12'h004;

  // CLOCKS, RESETS AND PORTS
  real core_period = 11.574;

  logic core_clk = 1'b0;
  bit   core_hold = 1'b0;        // holds core_clk low from its next falling edge
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic [3:0]  lane_clk = '0;
  logic [15:0] lane_data [4];
  logic [1:0]  lane_ctrl [4];
  logic [3:0]  lane_valid = '0;

  logic [31:0] out_data;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic        out_sof;
  logic        out_eol;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [2:0]  hburst = '0;
  logic [3:0]  hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hready_block = 1'b0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic [7:0]  scan_out;

  assign hready = hreadyout & ~hready_block;

  vitebsk_csm dut (
    .lane0_clk   (lane_clk[0]),
    .lane0_data  (lane_data[0]),
    .lane0_ctrl  (lane_ctrl[0]),
    .lane0_valid (lane_valid[0]),
    .lane1_clk   (lane_clk[1]),
    .lane1_data  (lane_data[1]),
    .lane1_ctrl  (lane_ctrl[1]),
    .lane1_valid (lane_valid[1]),
    .lane2_clk   (lane_clk[2]),
    .lane2_data  (lane_data[2]),
    .lane2_ctrl  (lane_ctrl[2]),
    .lane2_valid (lane_valid[2]),
    .lane3_clk   (lane_clk[3]),
    .lane3_data  (lane_data[3]),
    .lane3_ctrl  (lane_ctrl[3]),
    .lane3_valid (lane_valid[3]),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_sof     (out_sof),
    .out_eol     (out_eol),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_clk    (1'b0),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // CHECKER STATE
  int sb_position = 0;           // index into expect_list
  int sb_word = 0;               // word within the current chunk
  realtime chunk_first_time = 0.0;
  realtime frame_first_time = 0.0;
  int timed_chunks = 0;
  realtime line_first_time = 0.0;
  longint words_checked = 0;
  int frames_seen = 0;
  int max_line_cycles = 0;
  int lines_measured = 0;
  int max_latency = -1000;
  int latency_samples = 0;
  bit limits_on = 1'b0;
  bit figures_on = 1'b0;

  bit last_valid = 1'b0;
  bit last_ready = 1'b0;
  logic [31:0] last_data = '0;
  bit last_sof = 1'b0;
  bit last_eol = 1'b0;
  realtime last_appear = 0.0;
  bit core_in_reset = 1'b0;
  bit reset_released_once = 1'b0;
  int reset_cycles = 0;

  int ready_mode = 0;
  int ready_threshold = 0;
  logic [31:0] ready_state = 32'h2545_F491;

  bit cut_pending = 1'b0;
  int cut_kind = 0;
  int cut_marker = 0;

  int control_position = 0;

  // CASE FILE
  record_t records [RECORDS];
  int lane_list [4][$];
  int control_list [$];
  int expect_list [$];
  bit loaded = 1'b0;
  string case_name;

  initial begin
    string directory;
    string path;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 11.574;
    if (!$value$plusargs("case=%s", case_name)) case_name = "workload";
    if (!$value$plusargs("case_dir=%s", directory)) directory = "tests/cases";
    path = {directory, "/", case_name, ".hex"};
    for (int i = 0; i < RECORDS; i++) records[i] = '0;
    $readmemh(path, records);
    for (int i = 0; i < RECORDS; i++) begin
      if (records[i] == '0) break;
      if (stream_of(records[i]) < 4) lane_list[stream_of(records[i])].push_back(i);
      else if (stream_of(records[i]) == STREAM_CONTROL) control_list.push_back(i);
      else if (stream_of(records[i]) == STREAM_EXPECT) expect_list.push_back(i);
    end
    if (control_list.size() == 0 || expect_list.size() == 0 || lane_list[3].size() == 0)
      fail($sformatf("case file %s is missing or incomplete", path));
    $display("case %s: %0d control, %0d expected, lane records %0d %0d %0d %0d, core period %0.3f ns",
             case_name, control_list.size(), expect_list.size(), lane_list[0].size(),
             lane_list[1].size(), lane_list[2].size(), lane_list[3].size(), core_period);
    loaded = 1'b1;
  end

  // $finish only ends the time step, so the calling process is parked to keep it from
  // running on through the rest of its loop in zero time.
  task automatic fail(string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $finish;
    forever #1000.0;
  endtask

  // POWER-UP RESET
  // rst_n is pulsed twice. A two-state simulator starts each synchronizer with a random value,
  // and the second fall gives every synchronized reset an edge even where it started low.
  initial begin
    #5.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #55.0;
    rst_n = 1'b1;
    #60.0;
    rst_n = 1'b0;
  end

  // CLOCK GENERATION
  initial begin
    wait (loaded);
    forever begin
      #(core_period / 2.0);
      if (core_clk || !core_hold) core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #(HCLK_NS / 2.0) hclk = ~hclk;
    end
  end

  // WATCHDOG
  real watchdog_ns = 100000.0;

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns)
        fail($sformatf("watchdog: expected record %0d of %0d, word %0d, control record %0d",
                       sb_position, expect_list.size(), sb_word, control_position));
    end
  end

  // LANE DRIVERS
  // Time of the lane edge that took each slice B half-word, keyed by its content seed.
  realtime b_edge_time [logic [31:0]];
  bit [3:0] lane_done = '0;

  function automatic logic [31:0] next_random(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  task automatic lane_driver(int lane);
    int position;
    int sent;
    int repeats;
    int accumulated;
    int hold_cycles;
    real period;
    real half;
    real edge_time;
    real idle_target;
    bit idle_armed;
    bit have;
    bit keep_time;
    logic [1:0] ctrl;
    logic [15:0] data;
    logic [31:0] key;
    logic [31:0] junk;
    record_t r;

    lane_data[lane] = '0;
    lane_ctrl[lane] = '0;
    junk = 32'h1234_5678 + lane;
    position = 0;
    sent = 0;
    repeats = 0;
    accumulated = 0;
    hold_cycles = 0;
    idle_target = 0.0;
    idle_armed = 1'b0;
    key = '0;
    ctrl = '0;
    data = '0;
    keep_time = 1'b0;
    wait (loaded);
    r = records[lane_list[lane][0]];
    if (op_of(r) != L_PERIOD) fail($sformatf("lane %0d program does not start with its period", lane));
    period = real'(r[15:0]) / 1000.0;
    half = period / 2.0;
    position = 1;
    #(real'(r[31:16]) / 1000.0);

    forever begin
      edge_time = $realtime + half;
      have = 1'b0;
      while (!have && !lane_done[lane]) begin
        if (hold_cycles > 0) begin
          hold_cycles--;
          break;
        end
        r = records[lane_list[lane][position]];
        case (op_of(r))
          L_END: lane_done[lane] = 1'b1;
          L_AT: begin
            if (edge_time < real'(arg_of(r))) break;
            position++;
          end
          L_WORD: begin
            have = 1'b1;
            ctrl = r[17:16];
            data = r[15:0];
            keep_time = 1'b0;
            position++;
          end
          L_SEND: begin
            int index;
            int gap;
            index = (lane_start(r) + sent) & 255;
            have = 1'b1;
            ctrl = 2'(lane_kind(r));
            data = half_word(lane_frame(r), lane, lane_kind(r), lane_line(r), index);
            if (r[15:0] != 16'h0 && index == lane_flip(r)) data = data ^ r[15:0];
            key = content_seed(lane_frame(r), lane, lane_kind(r), lane_line(r), index);
            keep_time = (lane_kind(r) == KIND_B) && (sent < 240);
            gap = lane_gap(r) < 4 ? 4 : lane_gap(r);
            accumulated += gap;
            hold_cycles = accumulated / 4 - 1;
            accumulated = accumulated % 4;
            sent++;
            if (sent == lane_count(r)) begin
              sent = 0;
              accumulated = 0;
              position++;
            end
          end
          L_IDLE: begin
            if (!idle_armed) begin
              idle_target = edge_time + real'(arg_of(r));
              idle_armed = 1'b1;
            end
            if (edge_time < idle_target) break;
            idle_armed = 1'b0;
            position++;
          end
          L_STOP: begin
            lane_valid[lane] = 1'b0;
            #(real'(arg_of(r)));
            edge_time = $realtime + half;
            position++;
          end
          // Goes back over the lane_count(r) records before it until it is reached arg_of(r) times.
          L_REPEAT: begin
            repeats++;
            if (repeats < int'(arg_of(r))) begin
              position -= lane_count(r);
            end else begin
              repeats = 0;
              position++;
            end
          end
          default: fail($sformatf("lane %0d: unknown command %0d", lane, op_of(r)));
        endcase
      end

      // Idle cycles carry junk on data and control, which the receiver must ignore.
      junk = next_random(junk);
      lane_valid[lane] = have;
      lane_ctrl[lane] = have ? ctrl : junk[17:16];
      lane_data[lane] = have ? data : junk[15:0];
      #(half);
      lane_clk[lane] = 1'b1;
      if (have && keep_time) b_edge_time[key] = $realtime;
      #(half);
      lane_clk[lane] = 1'b0;
    end
  endtask

  for (genvar n = 0; n < 4; n++) begin : g_lane
    initial lane_driver(n);
  end

  // OUTPUT SCOREBOARD
  function automatic record_t expected_record(int position);
    return records[expect_list[position]];
  endfunction

  function automatic bit sb_done();
    return op_of(expected_record(sb_position)) == E_END;
  endfunction

  task automatic consume(logic [31:0] data, bit sof, bit eol, realtime appear);
    record_t r;
    logic [31:0] expected;
    int lane;
    int mode;
    bit expected_eol;
    string where;

    while (op_of(expected_record(sb_position)) == E_CUT) sb_position++;
    r = expected_record(sb_position);
    where = $sformatf("expected record %0d word %0d", sb_position, sb_word);
    words_checked++;

    case (op_of(r))
      E_END: fail($sformatf("word %08h after the end of the expected stream", data));
      E_WORD: begin
        if (data !== arg_of(r) || sof !== exp_sof(r) || eol !== exp_eol(r))
          fail($sformatf("%s (PPS): got %08h sof %0b eol %0b, expected %08h sof %0b eol %0b",
                         where, data, sof, eol, arg_of(r), exp_sof(r), exp_eol(r)));
        if (sof) begin
          frames_seen++;
          frame_first_time = appear;
        end
        sb_position++;
      end
      E_CHUNK: begin
        lane = exp_lane(r);
        mode = exp_mode(r);
        expected = chunk_word(r, sb_word);
        expected_eol = exp_eol(r) && sb_word == CHUNK_WORDS - 1;
        if (sof !== 1'b0 || eol !== expected_eol)
          fail($sformatf("%s: flags sof %0b eol %0b, expected sof 0 eol %0b", where, sof, eol,
                         expected_eol));
        if (sb_word == 0) begin
          chunk_first_time = appear;
          if (exp_timed(r)) check_window(r, appear);
        end
        if (mode == MODE_PAD) begin
          if (data !== 32'h0)
            fail($sformatf("%s: lane %0d slice %0d line %0d must be pad, got %08h", where, lane,
                           lane_kind(r), lane_line(r), data));
        end else if (data !== expected) begin
          fail($sformatf("%s: lane %0d slice %0d line %0d frame %0d got %08h expected %08h",
                         where, lane, lane_kind(r), lane_line(r), lane_frame(r), data, expected));
        end

        if (exp_measure(r)) measure(r, appear);

        sb_word++;
        if (sb_word == CHUNK_WORDS) begin
          sb_word = 0;
          sb_position++;
        end
      end
      default: fail($sformatf("%s: bad expected record", where));
    endcase
  endtask

  // A timed chunk must start within its window, in core cycles from its frame's first word.
  task automatic check_window(record_t r, realtime appear);
    int cycles;
    int earliest;
    int latest;
    cycles = int'((appear - frame_first_time) / core_period + 0.5);
    earliest = int'(arg_of(r) >> 16);
    latest = int'(arg_of(r) & 32'hFFFF);
    timed_chunks++;
    $display("lane %0d slice %0d line %0d starts %0d cycles after its frame, at least %0d%s",
             exp_lane(r), lane_kind(r), lane_line(r), cycles, earliest,
             latest == NO_LIMIT ? "" : $sformatf(" and at most %0d", latest));
    if (cycles < earliest || (latest != NO_LIMIT && cycles > latest))
      fail($sformatf("lane %0d slice %0d line %0d started %0d cycles after its frame, outside its window",
                     exp_lane(r), lane_kind(r), lane_line(r), cycles));
  endtask

  // Line time runs from the first word of slot 0 to the last word of slot 7. Latency is taken
  // for slice B words whose lane edge came after the first word of their chunk was already on
  // the port, so the chunk held its grant before the word reached the store. The figure is
  // (port cycle - lane edge) / core period, rounded down, less RECEIVE_CYCLES, which can only
  // overstate the cycles from the elastic buffer read to the port.
  task automatic measure(record_t r, realtime appear);
    int cycles;
    int last;
    logic [31:0] key;
    realtime lane_edge;
    if (exp_lane(r) == 0 && lane_kind(r) == KIND_A && sb_word == 0) line_first_time = appear;
    if (exp_eol(r) && sb_word == CHUNK_WORDS - 1) begin
      cycles = int'((appear - line_first_time) / core_period + 0.5) + 1;
      lines_measured++;
      if (cycles > max_line_cycles) max_line_cycles = cycles;
      if (limits_on && cycles > LINE_LIMIT)
        fail($sformatf("merged line took %0d cycles, limit %0d", cycles, LINE_LIMIT));
    end
    if (lane_kind(r) != KIND_B || exp_mode(r) != MODE_EXACT || 2 * sb_word >= lane_count(r)) return;
    last = 2 * sb_word + 1 < lane_count(r) ? 2 * sb_word + 1 : 2 * sb_word;
    key = content_seed(lane_frame(r), exp_lane(r), KIND_B, lane_line(r), lane_start(r) + last);
    if (!b_edge_time.exists(key)) return;
    lane_edge = b_edge_time[key];
    b_edge_time.delete(key);
    if (lane_edge <= chunk_first_time) return;
    cycles = int'($floor((appear - lane_edge) / core_period + 1.0e-6)) - RECEIVE_CYCLES;
    latency_samples++;
    if (cycles > max_latency) max_latency = cycles;
    if (limits_on && cycles > LATENCY_LIMIT)
      fail($sformatf("word %0d of lane %0d slice B line %0d reached the port %0d cycles after its buffer read, limit %0d",
                     sb_word, exp_lane(r), lane_line(r), cycles, LATENCY_LIMIT));
  endtask

  function automatic bit next_ready();
    if (ready_mode == 0) return 1'b1;
    if (ready_mode == 2) return 1'b0;
    ready_state = next_random(ready_state);
    return int'(ready_state[15:0]) >= ready_threshold;
  endfunction

  // Outputs change on the rising edge, so the value seen at the falling edge is the one the
  // next rising edge takes. out_ready is driven here for that edge.
  always @(negedge core_clk) begin
    bit valid;
    bit ready;
    valid = out_valid;
    if (!rst_n || core_in_reset) begin
      reset_cycles++;
      if (reset_released_once && reset_cycles > 2 && valid)
        fail("out_valid is high while the core is in reset");
      last_valid = 1'b0;
    end else begin
      reset_cycles = 0;
      if (last_valid && last_ready) begin
        consume(last_data, last_sof, last_eol, last_appear);
      end else if (last_valid) begin
        if (!valid) fail("out_valid fell before its word was taken");
        if (out_data !== last_data || out_sof !== last_sof || out_eol !== last_eol)
          fail($sformatf("held word changed from %08h sof %0b eol %0b to %08h sof %0b eol %0b",
                         last_data, last_sof, last_eol, out_data, out_sof, out_eol));
      end
      if (valid && !(last_valid && !last_ready)) last_appear = $realtime - core_period / 2.0;
      last_valid = valid;
      last_data = out_data;
      last_sof = out_sof;
      last_eol = out_eol;
    end
    ready = next_ready();
    out_ready = ready;
    last_ready = ready;
  end

  // AHB-LITE CHECKS
  always @(negedge hclk) begin
    #0.001;
    if ($realtime > 3.0 * HCLK_NS) begin
      if (hresp !== 1'b0) fail("hresp is not OKAY");
      if (!hresetn && hreadyout !== 1'b1) fail("hreadyout is low while hresetn is low");
    end
  end

  // AHB-LITE MASTER
  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  task automatic address_phase(bit write, logic [11:0] address, logic [2:0] size);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = size;
    hburst = 3'b000;
    hprot = 4'b0011;
  endtask

  // Both waits return in a low phase of hclk, once the coming rising edge ends the phase.
  task automatic wait_address();
    #0.001;
    while (hready !== 1'b1) begin
      @(negedge hclk);
      #0.001;
    end
  endtask

  task automatic wait_data();
    #0.001;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
      #0.001;
    end
  endtask

  task automatic note_ctrl_write(logic [11:0] address, logic [31:0] data, bit at_start);
    if (address != CTRL_ADDRESS) return;
    if (at_start && !data[12]) core_in_reset = 1'b0;
    if (!at_start && data[12]) begin
      if (cut_pending && cut_kind == 1) commit_cut();
      core_in_reset = 1'b1;
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [2:0] size, logic [31:0] data);
    note_ctrl_write(address, data, 1'b1);
    @(negedge hclk);
    address_phase(1'b1, address, size);
    wait_address();
    @(negedge hclk);
    bus_idle();
    hwdata = data;
    wait_data();
    note_ctrl_write(address, data, 1'b0);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    address_phase(1'b0, address, 3'd2);
    wait_address();
    @(negedge hclk);
    bus_idle();
    wait_data();
    data = hrdata;
  endtask

  // Write and then read one address back to back: the read's address phase is driven in the
  // write's data phase. kind 1 releases hresetn and kind 2 rst_n in the cycle of the write's
  // address phase, so that phase falls in the first hclk cycle after the release.
  task automatic ahb_pair(int kind, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    note_ctrl_write(address, data, 1'b1);
    @(negedge hclk);
    if (kind == 1) hresetn = 1'b1;
    if (kind == 2) rst_n = 1'b1;
    address_phase(1'b1, address, 3'd2);
    wait_address();
    @(negedge hclk);
    hwdata = data;
    address_phase(1'b0, address, 3'd2);
    wait_data();
    note_ctrl_write(address, data, 1'b0);
    @(negedge hclk);
    bus_idle();
    wait_data();
    read_data = hrdata;
  endtask

  // CUTS
  // A reset in mid-frame truncates the expected stream at an unknown word. The stream
  // resumes after the case's cut marker, with a new frame.
  task automatic commit_cut();
    int position;
    position = sb_position;
    while (position < expect_list.size()) begin
      if (op_of(expected_record(position)) == E_CUT && arg_of(expected_record(position)) == cut_marker)
        break;
      position++;
    end
    if (position >= expect_list.size()) fail($sformatf("cut marker %0d is not ahead", cut_marker));
    $display("reset at expected record %0d word %0d, resuming at record %0d", sb_position, sb_word,
             position + 1);
    sb_position = position + 1;
    sb_word = 0;
    cut_pending = 1'b0;
  endtask

  // REGISTER SCRIPT
  logic [19:0] fullness_last [8];
  int cut_writes_done = 0;
  int cut_writes_lost = 0;

  task automatic check_read(logic [11:0] address, logic [31:0] value, logic [31:0] mask, logic [31:0] expected);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h", address, value,
                     expected & mask, mask));
  endtask

  task automatic fullness_sample(int skip, bit compare, int tolerance);
    logic [31:0] value;
    int slot;
    int difference;
    for (int step = 1; step < 8; step++) begin
      slot = (skip + step) % 8;
      ahb_read(12'h080 + 12'(4 * slot), value);
      if (value[31:20] != '0) fail($sformatf("FULLNESS%0d has bits above 19: %08h", slot, value));
      difference = int'(value[19:0]) - int'(fullness_last[slot]);
      if (compare && (difference > tolerance || difference < -tolerance))
        fail($sformatf("FULLNESS%0d moved from %0d to %0d between line starts", slot,
                       fullness_last[slot], value[19:0]));
      fullness_last[slot] = value[19:0];
    end
  endtask

  task automatic hreset_cut(logic [11:0] address, logic [31:0] old_value, logic [31:0] new_value, int cycles);
    logic [31:0] value;
    @(negedge hclk);
    address_phase(1'b1, address, 3'd2);
    wait_address();
    @(negedge hclk);
    bus_idle();
    hwdata = new_value;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    repeat (2) @(negedge hclk);
    ahb_read(address, value);
    if (value !== old_value && value !== new_value)
      fail($sformatf("write cut by hresetn after %0d cycles left %08h, neither %08h nor %08h", cycles,
                     value, old_value, new_value));
    $display("hresetn %0d cycles into a write: %s value", cycles, value === new_value ? "new" : "old");
    if (value === new_value) cut_writes_done++;
    else cut_writes_lost++;
  endtask

  task automatic held_write(logic [11:0] address, logic [31:0] data, int cycles);
    if (rst_n) fail("held write needs rst_n low");
    @(negedge hclk);
    address_phase(1'b1, address, 3'd2);
    wait_address();
    @(negedge hclk);
    bus_idle();
    hwdata = data;
    repeat (cycles) begin
      #0.001;
      if (hreadyout !== 1'b0) fail("a transfer completed while rst_n held the registers in reset");
      @(negedge hclk);
    end
    rst_n = 1'b1;
    wait_data();
  endtask

  // RST_N CUTS
  // The bridge sees the acknowledge on the first hclk edge after the core edge that carries the
  // transfer out, the third to fifth after the data phase starts. rst_n falling before the first
  // of those hclk edges holds the transfer, and after the last completes it.
  localparam int RST_CUT_CYCLES = 4;
  localparam realtime EDGE_MARGIN = 0.5;
  localparam int OUTCOME_HELD = 0;
  localparam int OUTCOME_DONE = 1;
  localparam int OUTCOME_FREE = 2;
  localparam int OUTCOME_UNKNOWN = 3;

  bit cut_logging = 1'b0;
  realtime cut_core_edges [$];
  realtime cut_hclk_edges [$];
  int rst_cuts = 0;
  int rst_cuts_done_in_reset = 0;
  int rst_cuts_free_held = 0;
  int rst_cuts_free_done = 0;
  int rst_cuts_late_held = 0;

  always @(posedge core_clk) if (cut_logging) cut_core_edges.push_back($realtime);
  always @(posedge hclk) if (cut_logging) cut_hclk_edges.push_back($realtime);

  // An hclk edge within EDGE_MARGIN of the core edge may or may not sample its acknowledge.
  function automatic realtime hclk_after(realtime core_edge, bit latest);
    foreach (cut_hclk_edges[i])
      if (cut_hclk_edges[i] > core_edge + (latest ? EDGE_MARGIN : -EDGE_MARGIN)) return cut_hclk_edges[i];
    return 0.0;
  endfunction

  // late: held, although rst_n fell after the middle one of the core edges that can carry the
  // transfer out
  function automatic int cut_outcome(realtime first_edge, realtime fall, output bit late);
    realtime core_edges [$];
    late = 1'b0;
    foreach (cut_core_edges[i])
      if (cut_core_edges[i] > first_edge) core_edges.push_back(cut_core_edges[i]);
    if (core_edges.size() < 5 || hclk_after(core_edges[4], 1'b1) == 0.0) return OUTCOME_UNKNOWN;
    if (fall < hclk_after(core_edges[2], 1'b0) - EDGE_MARGIN) begin
      late = fall > core_edges[3] + EDGE_MARGIN;
      return OUTCOME_HELD;
    end
    if (fall > hclk_after(core_edges[4], 1'b1) + EDGE_MARGIN) return OUTCOME_DONE;
    return OUTCOME_FREE;
  endfunction

  // rst_n falls position hclk cycles into the data phase, or 1 ns after core edge position, and
  // rises RST_CUT_CYCLES cycles later with a read of the same address in the address phase.
  // The idle cycles ahead let the handshake before return to idle, so that the transfer passes
  // to the core on the first hclk edge of its data phase. Each further idle cycle moves core_clk
  // by 8.4 ns against hclk.
  task automatic rst_cut(int kind, logic [11:0] address, int position, int idle,
                         logic [31:0] reset_value, logic [31:0] value);
    bit read;
    string access;
    bit done_before;
    bit done_in_reset;
    bit done;
    bit late;
    int expected;
    realtime first_edge;
    realtime fall;
    logic [31:0] cut_data;
    logic [31:0] after_data;
    string where;
    string outcome;
    string ending;

    read = kind == CUT_READ || kind == CUT_READ_AT_CORE;
    access = read ? "read" : "write";
    if (!rst_n) fail("a cut by rst_n needs rst_n high");
    if (read) ahb_write(address, 3'd2, value);
    repeat (4 + idle) @(negedge hclk);
    address_phase(!read, address, 3'd2);
    wait_address();
    @(negedge hclk);
    bus_idle();
    hwdata = value;
    first_edge = $realtime + HCLK_NS / 2.0;
    cut_core_edges.delete();
    cut_hclk_edges.delete();
    cut_logging = 1'b1;
    if (kind >= CUT_WRITE_AT_CORE) begin
      @(posedge hclk);
      repeat (position) @(posedge core_clk);
      #1.0;
      where = $sformatf("1 ns after core edge %0d", position);
    end else begin
      repeat (position) @(negedge hclk);
      where = $sformatf("%0d cycles", position);
    end
    fall = $realtime;
    done_before = hreadyout === 1'b1;
    done_in_reset = 1'b0;
    rst_n = 1'b0;
    repeat (RST_CUT_CYCLES) begin
      @(negedge hclk);
      if (!done_before && hreadyout === 1'b1) done_in_reset = 1'b1;
    end
    rst_n = 1'b1;
    address_phase(1'b0, address, 3'd2);
    wait_address();
    cut_data = hrdata;
    @(negedge hclk);
    bus_idle();
    wait_data();
    after_data = hrdata;
    cut_logging = 1'b0;

    // A completed transfer was carried out before the reset, which then cleared the register.
    done = done_before || done_in_reset;
    expected = cut_outcome(first_edge, fall, late);
    if (expected == OUTCOME_UNKNOWN)
      fail($sformatf("rst_n %s into a %s: too few clock edges to place the cut", where, access));
    if (expected == OUTCOME_HELD && done)
      fail($sformatf("rst_n %s into a %s: completed, but the core cannot have answered yet", where, access));
    if (expected == OUTCOME_DONE && !done)
      fail($sformatf("rst_n %s into a %s: held, but the bridge had the acknowledge", where, access));
    ending = done ? "completed" : "was held";
    if (!read && after_data !== (done ? reset_value : value))
      fail($sformatf("rst_n %s into a write that %s: read %08h after the release, expected %08h", where,
                     ending, after_data, done ? reset_value : value));
    if (read && cut_data !== (done ? value : reset_value))
      fail($sformatf("rst_n %s into a read that %s: it returned %08h, expected %08h", where, ending,
                     cut_data, done ? value : reset_value));
    if (read && after_data !== reset_value)
      fail($sformatf("rst_n %s into a read: read %08h after the release, expected %08h", where,
                     after_data, reset_value));
    rst_cuts++;
    if (done_in_reset) rst_cuts_done_in_reset++;
    if (late) rst_cuts_late_held++;
    if (expected == OUTCOME_FREE && done) rst_cuts_free_done++;
    if (expected == OUTCOME_FREE && !done) rst_cuts_free_held++;
    if (done_before) outcome = "completed before";
    else if (done_in_reset) outcome = "completed in the reset";
    else outcome = "held";
    if (expected == OUTCOME_FREE) outcome = {outcome, ", in the window"};
    if (late) outcome = {outcome, ", late"};
    $display("rst_n %s into a %s: %s", where, access, outcome);
  endtask

  // Transfers the slave must not take (kinds 0 to 2, 4) and a SEQ transfer it must take (3).
  task automatic ignored_transfer(logic [11:0] address, int kind, logic [31:0] data);
    @(negedge hclk);
    address_phase(1'b1, address, 3'd2);
    case (kind)
      0: htrans = 2'b00;
      1: htrans = 2'b01;
      2: hready_block = 1'b1;
      3: htrans = 2'b11;
      default: hsel = 1'b0;
    endcase
    @(negedge hclk);
    hready_block = 1'b0;
    bus_idle();
    hwdata = data;
    if (kind == 3) begin
      wait_data();
    end else begin
      repeat (3) begin
        #0.001;
        if (hreadyout !== 1'b1) fail($sformatf("transfer of kind %0d was taken", kind));
        @(negedge hclk);
      end
    end
  endtask

  task automatic finish_case();
    repeat (300) @(negedge core_clk);
    if (last_valid) fail("a word is waiting on the port after the expected stream");
    for (int n = 0; n < 4; n++)
      if (!lane_done[n]) fail($sformatf("lane %0d traffic did not finish", n));
    // Either outcome of one cut is allowed, but a series of cuts must span the handshake.
    if (cut_writes_done + cut_writes_lost > 0 && (cut_writes_done == 0 || cut_writes_lost == 0))
      fail($sformatf("every write cut by hresetn ended alike (%0d done, %0d lost)", cut_writes_done,
                     cut_writes_lost));
    // The rst_n cuts must show a late held transfer, one that completes while rst_n is low, and
    // both outcomes inside the window.
    if (rst_cuts > 0 && (rst_cuts_late_held == 0 || rst_cuts_done_in_reset == 0
                         || rst_cuts_free_held == 0 || rst_cuts_free_done == 0))
      fail($sformatf("rst_n cuts: %0d held late, %0d completed in the reset, %0d held and %0d completed in the window",
                     rst_cuts_late_held, rst_cuts_done_in_reset, rst_cuts_free_held, rst_cuts_free_done));
    $display("checked %0d words in %0d frames, %0d lines timed, %0d chunk starts in a window",
             words_checked, frames_seen, lines_measured, timed_chunks);
    if (figures_on) begin
      if (latency_samples == 0) fail("no slice B word arrived under a cut-through grant");
      $display("latency taken over %0d words", latency_samples);
      $display("FIGURE line_cycles %0d", max_line_cycles);
      $display("FIGURE latency_cycles %0d", max_latency);
    end
    $display("BENCH PASS");
    $finish;
    forever #1000.0;
  endtask

  initial begin
    record_t r;
    logic [31:0] value;
    wait (loaded);
    for (int slot = 0; slot < 8; slot++) fullness_last[slot] = '0;
    forever begin
      if (control_position >= control_list.size()) fail("control script has no end record");
      r = records[control_list[control_position]];
      case (op_of(r))
        C_END: begin
          if (!sb_done()) fail("control script ended before the expected stream");
          finish_case();
        end
        C_AT: begin
          if ($realtime < real'(ctl_b(r))) #(real'(ctl_b(r)) - $realtime);
        end
        C_WRITE: ahb_write(ctl_addr(r), 3'(ctl_sub(r)), ctl_b(r));
        C_READ: begin
          ahb_read(ctl_addr(r), value);
          check_read(ctl_addr(r), value, ctl_a(r), ctl_b(r));
        end
        C_RANGE: begin
          logic [31:0] field_value;
          ahb_read(ctl_addr(r), value);
          field_value = value >> (ctl_p16(r) >> 8);
          if ((ctl_p16(r) & 255) != 0) field_value = field_value & ((32'h1 << (ctl_p16(r) & 255)) - 1);
          if (field_value < ctl_a(r) || field_value > ctl_b(r))
            fail($sformatf("read of %03h gave %08h, field %0d not in %0d to %0d", ctl_addr(r), value,
                           field_value, ctl_a(r), ctl_b(r)));
        end
        C_RESET: begin
          case (ctl_sub(r))
            0: begin
              rst_n = 1'b0;
              if (cut_pending && cut_kind == 0) commit_cut();
            end
            1: rst_n = 1'b1;
            2: begin
              @(negedge hclk);
              bus_idle();
              hresetn = 1'b0;
            end
            default: begin
              @(negedge hclk);
              hresetn = 1'b1;
              reset_released_once = 1'b1;
            end
          endcase
        end
        C_READY: begin
          ready_mode = ctl_sub(r);
          ready_threshold = ctl_p16(r);
          ready_state = ctl_b(r) == 0 ? 32'h1 : ctl_b(r);
        end
        C_WAIT: begin
          // Polled on the clock, because a wait on a bench variable is re-evaluated in every time step.
          if (ctl_sub(r) == 0) while (sb_position < int'(ctl_b(r))) @(negedge core_clk);
          else if (ctl_sub(r) == 1) while (!sb_done()) @(negedge core_clk);
          else if (ctl_sub(r) == 2) repeat (int'(ctl_b(r))) @(negedge core_clk);
          else begin
            core_hold = 1'b1;
            #(real'(ctl_b(r)));
            core_hold = 1'b0;
          end
        end
        C_FULLNESS: fullness_sample(int'(ctl_addr(r)), ctl_sub(r) % 2 == 1, ctl_p16(r));
        C_CUT: begin
          cut_pending = 1'b1;
          cut_kind = ctl_sub(r);
          cut_marker = int'(ctl_b(r));
        end
        C_HRESET_CUT: hreset_cut(ctl_addr(r), ctl_a(r), ctl_b(r), ctl_p16(r));
        C_HELD_WRITE: begin
          if (ctl_sub(r) == HOLD_WRITE) held_write(ctl_addr(r), ctl_b(r), ctl_p16(r));
          else rst_cut(ctl_sub(r), ctl_addr(r), ctl_p16(r) & 255, ctl_p16(r) >> 8, ctl_a(r), ctl_b(r));
        end
        C_PAIR: begin
          repeat (3) begin
            #0.001;
            if (ctl_sub(r) == 1 && hreadyout !== 1'b1) fail("hreadyout is low while hresetn is low");
            @(negedge hclk);
          end
          ahb_pair(ctl_sub(r), ctl_addr(r), ctl_b(r), value);
          check_read(ctl_addr(r), value, ctl_a(r), ctl_b(r));
        end
        C_WATCHDOG: watchdog_ns = real'(ctl_b(r));
        C_FLAGS: begin
          limits_on = (ctl_sub(r) & 1) != 0;
          figures_on = (ctl_sub(r) & 2) != 0;
        end
        C_IGNORED: ignored_transfer(ctl_addr(r), ctl_sub(r), ctl_b(r));
        default: fail($sformatf("unknown control record %0d", op_of(r)));
      endcase
      control_position++;
    end
  end

  always @(posedge rst_n) reset_released_once = 1'b1;

endmodule
