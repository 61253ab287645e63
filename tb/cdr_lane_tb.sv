`timescale 1ns/1ps

module cdr_lane_tb;

  localparam int MAX_WORDS = 1 << 17;
  localparam int MAX_TX_LINES = 1 << 17;
  localparam int MAX_SYMBOLS = 8 * MAX_WORDS;

  localparam int TILE_LATENCY = 13;
  localparam longint PHASE_ONE = 1 << 20;

  localparam int KIND_FREE = 0;
  localparam int KIND_ZERO = 1;
  localparam int KIND_DATA = 2;
  localparam int KIND_IDLE = 3;
  localparam int KIND_RECORD = 4;
  localparam int KIND_MODEL = 5;

  localparam int MODE_ZERO = 0;
  localparam int MODE_DATA = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_SAMPLES = 3;

  localparam int ADDR_CTRL = 0;
  localparam int ADDR_THRESH = 6;
  localparam int ADDR_STATUS = 8;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic        taken;
    logic [5:0]  hops;
    logic [3:0]  addr;
    logic [15:0] data;
  } frame_t;

  // expected output of one tile input word
  typedef struct packed {
    logic [2:0]  kind;
    logic [17:0] index;
    logic        unknown_data;
    logic        loop_en;
    logic [5:0]  dfe;
    logic [7:0]  thresh;
    logic [11:0] preset;
  } tag_t;

  // ports
  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic [47:0] adc_data;
  logic [15:0] sym_data;
  logic [3:0]  sym_count;
  logic        ring_in_valid;
  logic        ring_in_write;
  logic        ring_in_taken;
  logic [5:0]  ring_in_hops;
  logic [3:0]  ring_in_addr;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_taken;
  logic [5:0]  ring_out_hops;
  logic [3:0]  ring_out_addr;
  logic [15:0] ring_out_data;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  cdr_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .adc_data       (adc_data),
    .sym_data       (sym_data),
    .sym_count      (sym_count),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_taken  (ring_in_taken),
    .ring_in_hops   (ring_in_hops),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_taken (ring_out_taken),
    .ring_out_hops  (ring_out_hops),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name;
  string case_name;
  real   clk_period;
  real   clk_high;
  real   ring_period;
  real   watchdog_us;
  longint unsigned rng_state;

  // case vectors, the top bit marks a line that the file did not fill
  logic [16:0] cfg_mem [0:7];
  logic [48:0] adc_mem [0:MAX_WORDS-1];
  logic [20:0] out_mem [0:MAX_WORDS-1];
  logic [16:0] tx_mem [0:MAX_TX_LINES-1];
  logic [32:0] info_mem [0:3];
  int case_words;
  int case_lock;
  int case_symbols_after;
  int case_errors_after;
  int tx_lines;
  logic [15:0] case_cfg [0:7];

  // outputs seen for the data words of a case
  logic [3:0]  seen_count [0:MAX_WORDS-1];
  logic [15:0] seen_data [0:MAX_WORDS-1];
  logic [1:0]  symbols [0:MAX_SYMBOLS-1];
  int          symbol_word [0:MAX_SYMBOLS-1];
  int          word_first [0:MAX_WORDS];

  int errors;
  int report_limit;
  bit verbose;
  longint clk_edges;
  longint ring_edges;

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic void mismatch(input string what);
    errors = errors + 1;
    if (errors <= report_limit)
      $display("MISMATCH at %0.3f ns (clk edge %0d, ring edge %0d): %s", $realtime, clk_edges, ring_edges, what);
    if (errors == report_limit)
      $display("further mismatches are counted but not printed");
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    clk_period = 0.941;
    ring_period = 10.0;
    void'($value$plusargs("ring_ns=%f", ring_period));
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high = real'(longint'(clk_period * 500.0)) / 1000.0;
    fork
      forever begin
        #(clk_high);
        clk = 1'b1;
        #(clk_period - clk_high);
        clk = 1'b0;
      end
      begin
        // ring edges start off the core edges, the clocks are asynchronous
        #(0.37 * ring_period + 0.113);
        forever begin
          ring_clk = ~ring_clk;
          #(ring_period / 2.0);
        end
      end
    join_none
  end

  // register map
  function automatic logic [15:0] register_mask(input int addr);
    case (addr)
      0: return 16'h0ff1;
      1, 2, 3, 4, 5: return 16'h003f;
      6: return 16'h00ff;
      7: return 16'h0fff;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] register_reset(input int addr);
    case (addr)
      2: return 16'd16;
      6: return 16'd64;
      default: return 16'd0;
    endcase
  endfunction

  // ring model and checker
  logic [15:0] reg_model [0:7];
  realtime ring_rise_time;
  realtime ring_change_time;
  frame_t ring_expected;
  bit     ring_expected_accept;
  bit     ring_expected_status;
  int     ring_edges_since_release;
  bit     ring_check_on;
  longint ring_checked;
  logic [15:0] ring_result [0:255];

  task automatic reset_register_model();
    for (int a = 0; a < 8; a++)
      reg_model[a] = register_reset(a);
  endtask

  // the synchronizer falls at once, the registers clear at the next ring edge
  bit ring_reset_seen;

  always @(negedge ring_rst_n)
    ring_reset_seen = 1;

  always @(posedge ring_clk) begin
    frame_t incoming;
    bit accept;
    incoming = {ring_in_valid, ring_in_write, ring_in_taken, ring_in_hops, ring_in_addr, ring_in_data};
    ring_edges = ring_edges + 1;
    ring_rise_time = $realtime;
    if (!ring_rst_n || ring_reset_seen) begin
      reset_register_model();
      ring_edges_since_release = 0;
    end else if (ring_edges_since_release < 1000)
      ring_edges_since_release = ring_edges_since_release + 1;
    ring_reset_seen = 0;

    // the third edge after the release is the first that accepts a frame,
    // the first in test mode
    accept = ring_rst_n && ring_edges_since_release >= (test_mode ? 1 : 3);
    ring_expected_accept = accept;
    ring_expected_status = 0;
    ring_expected = incoming;
    if (accept && incoming.valid && !incoming.taken) begin
      if (incoming.hops == 6'd0) begin
        ring_expected.taken = 1'b1;
        if (incoming.write) begin
          if (incoming.addr < 4'd8)
            reg_model[incoming.addr[2:0]] = incoming.data & register_mask(int'(incoming.addr));
        end else if (incoming.addr < 4'd8) begin
          ring_expected.data = reg_model[incoming.addr[2:0]];
        end else if (int'(incoming.addr) == ADDR_STATUS) begin
          ring_expected.data = 16'h0000;
          ring_expected_status = 1;
        end else begin
          ring_expected.data = 16'h0000;
        end
      end else begin
        ring_expected.hops = incoming.hops - 6'd1;
      end
    end
  end

  always @(ring_out_valid or ring_out_write or ring_out_taken or ring_out_hops or ring_out_addr or ring_out_data) begin
    ring_change_time = $realtime;
    #0.001;
    if (ring_check_on && ring_change_time != ring_rise_time)
      mismatch($sformatf("ring frame changes at %0.3f ns, off the ring_clk edge at %0.3f ns", ring_change_time,
                         ring_rise_time));
  end

  always @(negedge ring_clk) begin
    frame_t outgoing;
    outgoing = {ring_out_valid, ring_out_write, ring_out_taken, ring_out_hops, ring_out_addr, ring_out_data};
    if (ring_check_on) begin
      // a frame registered before the ring reset fell stays until the next ring edge
      if (!ring_expected_accept) begin
        if (outgoing.valid)
          mismatch($sformatf("ring frame %h leaves a node that is in reset or not yet accepting", outgoing));
      end else if (ring_expected_status) begin
        if ({outgoing[28:16], outgoing.data[15:2]} != {ring_expected[28:16], ring_expected.data[15:2]})
          mismatch($sformatf("STATUS read frame %h, expected %h with bits [1:0] free", outgoing, ring_expected));
        if (outgoing.data[0] && !outgoing.data[1])
          mismatch("STATUS shows CORE_RESET without COPY_BUSY, but a core that is not loaded owes a transfer");
      end else if (outgoing != ring_expected) begin
        mismatch($sformatf("ring frame out %h, expected %h", outgoing, ring_expected));
      end
    end
    ring_result[ring_edges[7:0]] = outgoing.data;
    ring_checked = ring_edges;
  end

  // ring access
  task automatic ring_drive(input frame_t frame, output longint capture_edge);
    @(negedge ring_clk);
    {ring_in_valid, ring_in_write, ring_in_taken, ring_in_hops, ring_in_addr, ring_in_data} = frame;
    capture_edge = ring_edges + 1;
  endtask

  task automatic ring_idle();
    longint capture_edge;
    ring_drive('0, capture_edge);
  endtask

  function automatic frame_t write_frame(input int addr, input logic [15:0] data);
    return {1'b1, 1'b1, 1'b0, 6'd0, 4'(addr), data};
  endfunction

  function automatic frame_t read_frame(input int addr);
    return {1'b1, 1'b0, 1'b0, 6'd0, 4'(addr), 16'h0000};
  endfunction

  task automatic ring_result_of(input longint capture_edge, output logic [15:0] data);
    wait (ring_checked >= capture_edge);
    data = ring_result[capture_edge[7:0]];
  endtask

  task automatic ring_write(input int addr, input logic [15:0] data);
    longint capture_edge;
    ring_drive(write_frame(addr, data), capture_edge);
    ring_idle();
  endtask

  task automatic ring_read(input int addr, output logic [15:0] data);
    longint capture_edge;
    ring_drive(read_frame(addr), capture_edge);
    ring_idle();
    ring_result_of(capture_edge, data);
  endtask

  // reads STATUS every ring cycle until it is 0
  task automatic poll_status(input string why);
    longint edges [$];
    logic [15:0] status;
    bit clear;
    longint capture_edge;
    clear = 0;
    for (int i = 0; i < 80 && !clear; i++) begin
      ring_drive(read_frame(ADDR_STATUS), capture_edge);
      edges.push_back(capture_edge);
      if (edges.size() > 1) begin
        ring_result_of(edges.pop_front(), status);
        clear = (status == 16'h0000);
      end
    end
    ring_idle();
    if (!clear)
      mismatch($sformatf("STATUS stays %h after %s", status, why));
  endtask

  // reads every address and lets the ring checker compare
  task automatic read_all();
    longint capture_edge;
    logic [15:0] last;
    for (int a = 0; a < 16; a++)
      if (a != ADDR_STATUS)
        ring_drive(read_frame(a), capture_edge);
    ring_idle();
    ring_result_of(capture_edge, last);
  endtask

  task automatic write_all_random();
    longint capture_edge;
    for (int a = 0; a < 8; a++)
      ring_drive(write_frame(a, 16'(random32())), capture_edge);
    ring_idle();
  endtask

  // core-domain reset tracking
  bit     core_reset_seen;
  longint last_reset_edge;
  int     release_edges;
  realtime clk_rise_time;

  always @(negedge rst_n)
    core_reset_seen = 1;

  // word source
  tag_t   tags [0:63];
  logic [47:0] words [0:63];
  int     sample_range;
  bit     model_tagging;
  int     drive_mode;
  bit     zero_tagging;
  bit     idle_tagging;
  bit     data_record;
  int     data_next;
  int     data_check_end;
  int     data_drive_end;
  bit     data_done;

  // after rst_n rises the synchronizer takes two edges, the shadows load at
  // the third at the earliest and the active state follows at the fourth, so
  // no word captured before the fifth edge can be valid. Test mode bypasses the
  // synchronizer and moves this two edges earlier.
  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    clk_rise_time = $realtime;
    if (core_reset_seen || !rst_n) begin
      last_reset_edge = clk_edges;
      release_edges = test_mode ? 2 : 4;
    end
    core_reset_seen = 0;
  end

  function automatic tag_t zero_tag();
    tag_t tag;
    tag = '0;
    tag.kind = 3'(KIND_ZERO);
    tag.loop_en = reg_model[0][0];
    tag.dfe = reg_model[5][5:0];
    tag.thresh = reg_model[6][7:0];
    tag.preset = reg_model[7][11:0];
    return tag;
  endfunction

  always @(negedge clk) begin
    tag_t tag;
    tag_t previous;
    logic [47:0] word;
    tag = '0;
    word = '0;
    if (drive_mode == MODE_DATA) begin
      word = adc_mem[data_next][47:0];
      if (data_next < data_check_end) begin
        tag.kind = data_record ? 3'(KIND_RECORD) : 3'(KIND_DATA);
        tag.index = 18'(data_next);
      end
      data_next = data_next + 1;
      if (data_next >= data_drive_end) begin
        drive_mode = MODE_ZERO;
        zero_tagging = 0;
        data_done = 1;
      end
    end else if (drive_mode == MODE_RANDOM) begin
      word = {random32(), 16'(random32())};
    end else if (drive_mode == MODE_SAMPLES) begin
      for (int k = 0; k < 8; k++)
        word[6*k +: 6] = sample_range == 0 ? 6'd0 : 6'(random_below(2 * sample_range) - sample_range);
      if (model_tagging)
        tag.kind = 3'(KIND_MODEL);
    end else if (zero_tagging) begin
      tag = zero_tag();
    end
    if (idle_tagging)
      tag.kind = 3'(KIND_IDLE);

    // a zero word's last symbols depend on the word after it
    previous = tags[clk_edges[5:0]];
    if (word != '0 && previous.kind == 3'(KIND_ZERO)) begin
      previous.unknown_data = 1'b1;
      tags[clk_edges[5:0]] = previous;
    end
    adc_data = word;
    tags[6'(clk_edges + 1)] = tag;
    words[6'(clk_edges + 1)] = word;
  end

  // lane reference for a run of valid words that starts from an inactive lane.
  // Word n is the one captured at clk edge n. The word after a checked word is
  // taken as valid, so the bench keeps the lane running past the last word it
  // checks.
  localparam longint FREQ_MIN = -512 * 256;
  localparam longint FREQ_MAX = 1536 * 256 - 1;

  bit     model_started;
  longint model_first;
  int     model_checked;
  longint model_phase;
  longint model_freq;
  bit     model_held;
  int     model_taps [4];
  int     model_h1;
  int     model_thresh;
  int     model_kp;
  int     model_ki;
  int     model_y [0:63][0:7];
  int     model_count [0:63];
  int     model_last_z [0:63];
  int     model_last_level [0:63];
  longint model_error [0:63];

  function automatic longint floor_div(input longint a, input longint b);
    longint q;
    q = a / b;
    if (a % b != 0 && (a < 0) != (b < 0))
      q = q - 1;
    return q;
  endfunction

  function automatic longint saturate(input longint x, input int bits);
    longint top;
    top = (longint'(1) << (bits - 1)) - 1;
    if (x > top)
      return top;
    if (x < -top - 1)
      return -top - 1;
    return x;
  endfunction

  function automatic int farrow(input int xm1, input int x0, input int x1, input int x2, input int m);
    longint d;
    longint c3;
    longint c2;
    longint c1;
    longint v2;
    longint v1;
    longint v0;
    d = floor_div(longint'(x2 - xm1) * 64 + 3, 6);
    c3 = d + longint'(x0 - x1) * 32;
    c2 = longint'(xm1 + x1) * 32 - longint'(x0) * 64;
    c1 = longint'(x1) * 64 - longint'(x0 + xm1) * 32 - d;
    v2 = c2 + ((c3 * m) >>> 7);
    v1 = c1 + ((v2 * m) >>> 7);
    v0 = longint'(x0) * 64 + ((v1 * m) >>> 7);
    return int'(saturate((v0 + 8) >>> 4, 8));
  endfunction

  function automatic int model_sample(input longint n, input int s);
    logic [47:0] word;
    if (s < 0) begin
      if (n - 1 < model_first)
        return 0;
      word = words[6'(n - 1)];
      s = s + 8;
    end else if (s > 7) begin
      word = words[6'(n + 1)];
      s = s - 8;
    end else begin
      word = words[6'(n)];
    end
    return int'($signed(word[6*s +: 6]));
  endfunction

  function automatic void model_start(input longint n);
    longint preset;
    model_started = 1;
    model_first = n;
    for (int t = 0; t < 4; t++)
      model_taps[t] = int'($signed(reg_model[1 + t][5:0]));
    model_h1 = int'($signed(reg_model[5][5:0]));
    model_thresh = int'(reg_model[6][7:0]);
    model_kp = int'(reg_model[0][7:4]);
    model_ki = int'(reg_model[0][11:8]);
    preset = longint'($signed(reg_model[7][11:0])) * 256;
    model_phase = 0;
    model_freq = preset < FREQ_MIN ? FREQ_MIN : preset > FREQ_MAX ? FREQ_MAX : preset;
    model_held = 0;
  endfunction

  // stage 2: slot phases, counts and interpolated symbols, then the loop update
  function automatic void model_slots(input longint n);
    longint f;
    longint slot_phase;
    longint last_phase;
    longint next_phase;
    longint e;
    longint prop;
    longint inc;
    int offset;
    int fraction;
    int base;
    bit drop;
    bit error_valid;

    f = model_freq >>> 8;
    last_phase = model_phase + 7 * f;
    if (last_phase < -PHASE_ONE)
      last_phase = -PHASE_ONE;
    drop = last_phase >= PHASE_ONE;
    model_count[n[5:0]] = drop ? 7 : 8;
    for (int j = 0; j < 8; j++) begin
      slot_phase = model_phase + j * f;
      if (slot_phase < -PHASE_ONE)
        slot_phase = -PHASE_ONE;
      offset = int'(slot_phase >>> 20);
      fraction = int'((slot_phase >>> 13) & 127);
      base = j + offset;
      if (j < model_count[n[5:0]])
        model_y[n[5:0]][j] = farrow(model_sample(n, base - 1), model_sample(n, base), model_sample(n, base + 1),
                                    model_sample(n, base + 2), fraction);
      else
        model_y[n[5:0]][j] = 0;
    end

    error_valid = n - 13 >= model_first;
    e = error_valid ? model_error[6'(n - 13)] : 0;
    prop = (e * (longint'(1) << model_kp)) >>> 4;
    if (prop > (1 << 18) - 1)
      prop = (1 << 18) - 1;
    if (prop < -((1 << 18) - 1))
      prop = -((1 << 18) - 1);
    if (!error_valid)
      prop = 0;
    inc = (e * (longint'(1) << model_ki)) >>> 8;
    if (error_valid && !(model_held && inc < 0)) begin
      model_freq = model_freq + inc;
      if (model_freq < FREQ_MIN)
        model_freq = FREQ_MIN;
      if (model_freq > FREQ_MAX)
        model_freq = FREQ_MAX;
    end
    if (drop) begin
      model_phase = model_phase + 7 * f + prop - PHASE_ONE;
      model_held = 0;
    end else begin
      next_phase = model_phase + 8 * f + prop;
      model_held = next_phase < -PHASE_ONE;
      model_phase = model_held ? -PHASE_ONE : next_phase;
    end
  endfunction

  // stages 8 to 14: FFE, slicer with DFE, detector sum and tile output
  function automatic void model_decide(input longint n, output logic [3:0] count, output logic [15:0] data);
    int y [-2:8];
    int z [0:7];
    int level [0:7];
    int previous_count;
    int previous_level;
    int previous_z;
    bit previous_valid;
    longint acc;
    longint e;
    int a;
    int a_before;

    count = 4'(model_count[n[5:0]]);
    previous_valid = n - 1 >= model_first;
    previous_count = previous_valid ? model_count[6'(n - 1)] : 8;
    y[-2] = previous_valid ? model_y[6'(n - 1)][previous_count - 2] : 0;
    y[-1] = previous_valid ? model_y[6'(n - 1)][previous_count - 1] : 0;
    for (int k = 0; k < 8; k++)
      y[k] = model_y[n[5:0]][k];
    y[int'(count)] = model_y[6'(n + 1)][0];

    data = '0;
    previous_level = previous_valid ? model_last_level[6'(n - 1)] : 0;
    previous_z = previous_valid ? model_last_z[6'(n - 1)] : 0;
    e = 0;
    for (int k = 0; k < int'(count); k++) begin
      acc = longint'(model_taps[0]) * y[k + 1] + longint'(model_taps[1]) * y[k] +
            longint'(model_taps[2]) * y[k - 1] + longint'(model_taps[3]) * y[k - 2];
      z[k] = int'(saturate((acc + 8) >>> 4, 9));
      level[k] = decide(z[k] - model_h1 * (2 * previous_level - 3), model_thresh);
      data[2*k +: 2] = gray(level[k]);
      a = 2 * level[k] - 3;
      a_before = 2 * previous_level - 3;
      if (k > 0 || previous_valid)
        e = e + longint'(z[k]) * a_before - longint'(previous_z) * a;
      previous_level = level[k];
      previous_z = z[k];
    end
    model_last_level[n[5:0]] = previous_level;
    model_last_z[n[5:0]] = previous_z;
    model_error[n[5:0]] = e;
  endfunction

  // zero-input lane: the phase and the DFE are the only state that moves
  longint zero_phase;
  int     zero_level;
  bit     zero_started;
  bit     previous_invalid;

  function automatic int decide(input int u, input int thresh);
    if (u < -thresh)
      return 0;
    if (u < 0)
      return 1;
    if (u < thresh)
      return 2;
    return 3;
  endfunction

  function automatic logic [1:0] gray(input int level);
    case (level)
      0: return 2'b00;
      1: return 2'b01;
      2: return 2'b11;
      default: return 2'b10;
    endcase
  endfunction

  function automatic void zero_word(input tag_t tag, output logic [3:0] count, output logic [15:0] data);
    int f;
    int h1;
    longint last_slot;
    bit drop;
    f = int'($signed(tag.preset));
    if (f < -512)
      f = -512;
    if (f > 1535)
      f = 1535;
    h1 = int'($signed(tag.dfe));
    last_slot = zero_phase + 7 * f;
    if (last_slot < -PHASE_ONE)
      last_slot = -PHASE_ONE;
    drop = last_slot >= PHASE_ONE;
    count = drop ? 4'd7 : 4'd8;
    data = '0;
    for (int k = 0; k < int'(count); k++) begin
      zero_level = decide(-h1 * (2 * zero_level - 3), int'(tag.thresh));
      data[2*k +: 2] = gray(zero_level);
    end
    if (drop)
      zero_phase = zero_phase + 7 * f - PHASE_ONE;
    else if (zero_phase + 8 * f < -PHASE_ONE)
      zero_phase = -PHASE_ONE;
    else
      zero_phase = zero_phase + 8 * f;
  endfunction

  // after a ring reset the lane may run on until the reset values arrive
  int soft_state;
  int soft_drain;
  bit core_check_on;

  // outputs are registers and move only at a rising edge of their clock
  realtime tile_change_time;

  always @(sym_data or sym_count) begin
    tile_change_time = $realtime;
    #0.001;
    if (core_check_on && tile_change_time != clk_rise_time)
      mismatch($sformatf("tile output changes at %0.3f ns, off the clk edge at %0.3f ns", tile_change_time,
                         clk_rise_time));
  end

  always @(negedge clk) begin
    if (core_check_on)
      check_tile_output();
  end

  function automatic void check_tile_output();
    tag_t tag;
    logic [3:0] count;
    logic [15:0] data;
    logic [3:0] expected_count;
    logic [15:0] expected_data;
    longint captured;
    bit killed;
    bit invalid;

    captured = clk_edges - TILE_LATENCY;
    tag = tags[captured[5:0]];
    count = sym_count;
    data = sym_data;
    invalid = (count == 4'd0);

    if (count != 4'd0 && count != 4'd7 && count != 4'd8)
      mismatch($sformatf("sym_count %0d", count));
    if (count <= 4'd8 && (data >> (2 * count)) != 16'h0000)
      mismatch($sformatf("sym_data %h has bits above symbol %0d", data, count));

    // the output keeps its last word until the first edge after rst_n falls,
    // and stays invalid until the lane can have loaded after the release
    killed = last_reset_edge + release_edges >= captured;
    if (killed) begin
      if ((!invalid || data != 16'h0000) && last_reset_edge >= captured)
        mismatch($sformatf("output %0d/%h while the core reset clears the word", count, data));
      else if (!invalid || data != 16'h0000)
        mismatch($sformatf("output %0d/%h from a word captured %0d edges after rst_n rose, before the lane can load",
                           count, data, captured - last_reset_edge));
      zero_started = 0;
      model_started = 0;
      previous_invalid = 1;
      return;
    end

    if (int'(tag.kind) != KIND_MODEL)
      model_started = 0;
    case (int'(tag.kind))
      KIND_IDLE: begin
        if (!invalid || data != 16'h0000)
          mismatch($sformatf("output %0d/%h from an idle lane", count, data));
        zero_started = 0;
      end
      KIND_ZERO: begin
        if (!tag.loop_en) begin
          if (!invalid || data != 16'h0000)
            mismatch($sformatf("output %0d/%h with LOOP_EN 0", count, data));
          zero_started = 0;
        end else if (!zero_started && invalid) begin
          if (data != 16'h0000)
            mismatch($sformatf("invalid word carries data %h", data));
        end else begin
          if (!zero_started) begin
            if (!previous_invalid)
              mismatch("zero words turn valid without an invalid word before them");
            zero_phase = 0;
            zero_level = 0;
            zero_started = 1;
          end
          zero_word(tag, expected_count, expected_data);
          if (count != expected_count || (!tag.unknown_data && data != expected_data))
            mismatch($sformatf("zero word output %0d/%h, expected %0d/%h%s", count, data, expected_count,
                               expected_data, tag.unknown_data ? " (data free)" : ""));
        end
      end
      KIND_DATA: begin
        seen_count[tag.index] = count;
        seen_data[tag.index] = data;
        expected_count = out_mem[tag.index][19:16];
        expected_data = out_mem[tag.index][15:0];
        if (soft_state == 0 || (soft_state == 1 && count == expected_count && data == expected_data)) begin
          if (count != expected_count || data != expected_data)
            mismatch($sformatf("word %0d output %0d/%h, expected %0d/%h", tag.index, count, data,
                               expected_count, expected_data));
        end else if (soft_state == 3 || invalid) begin
          if (!invalid || data != 16'h0000)
            mismatch($sformatf("word %0d output %0d/%h after the lane went idle", tag.index, count, data));
          soft_state = 3;
        end else begin
          soft_state = 2;
          soft_drain = soft_drain + 1;
          if (soft_drain > TILE_LATENCY)
            mismatch($sformatf("word %0d output %0d/%h: more than %0d words differ before the lane goes idle",
                               tag.index, count, data, TILE_LATENCY));
        end
        zero_started = 0;
      end
      KIND_MODEL: begin
        if (!model_started && invalid) begin
          if (data != 16'h0000)
            mismatch($sformatf("invalid word carries data %h", data));
        end else begin
          if (!model_started) begin
            if (!previous_invalid)
              mismatch("random words turn valid without an invalid word before them");
            model_start(captured);
            model_slots(captured);
          end
          model_slots(captured + 1);
          model_decide(captured, expected_count, expected_data);
          model_checked++;
          if (count != expected_count || data != expected_data)
            mismatch($sformatf("random word %0d of the run output %0d/%h, expected %0d/%h", captured - model_first,
                               count, data, expected_count, expected_data));
        end
        zero_started = 0;
      end
      KIND_RECORD: begin
        seen_count[tag.index] = count;
        seen_data[tag.index] = data;
        zero_started = 0;
      end
      default: begin
        zero_started = 0;
      end
    endcase
    previous_invalid = invalid;
  endfunction

  // case files
  task automatic load_case(input string name);
    string folder;
    int words_in_file;
    int out_lines;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 8; i++)
      cfg_mem[i] = 17'h10000;
    for (int i = 0; i < 4; i++)
      info_mem[i] = 33'h100000000;
    for (int i = 0; i < MAX_WORDS; i++) begin
      adc_mem[i] = 49'h1000000000000;
      out_mem[i] = 21'h100000;
    end
    for (int i = 0; i < MAX_TX_LINES; i++)
      tx_mem[i] = 17'h10000;
    $readmemh({folder, "cfg.mem"}, cfg_mem);
    $readmemh({folder, "info.mem"}, info_mem);
    $readmemh({folder, "adc.mem"}, adc_mem);
    $readmemh({folder, "out.mem"}, out_mem);
    $readmemh({folder, "tx.mem"}, tx_mem);

    for (int i = 0; i < 8; i++) begin
      if (cfg_mem[i][16])
        mismatch($sformatf("%scfg.mem is missing or has fewer than 8 lines", folder));
      case_cfg[i] = cfg_mem[i][15:0];
    end
    for (int i = 0; i < 4; i++)
      if (info_mem[i][32])
        mismatch($sformatf("%sinfo.mem is missing or has fewer than 4 lines", folder));
    case_words = int'(info_mem[0][31:0]);
    case_lock = int'(info_mem[1][31:0]);
    case_symbols_after = int'(info_mem[2][31:0]);
    case_errors_after = int'(info_mem[3][31:0]);
    if (case_words <= 0 || case_words > MAX_WORDS - 4) begin
      mismatch($sformatf("%s holds %0d words, outside 1 to %0d", folder, case_words, MAX_WORDS - 4));
      case_words = 0;
    end
    words_in_file = 0;
    while (words_in_file < MAX_WORDS && !adc_mem[words_in_file][48])
      words_in_file++;
    out_lines = 0;
    while (out_lines < MAX_WORDS && !out_mem[out_lines][20])
      out_lines++;
    tx_lines = 0;
    while (tx_lines < MAX_TX_LINES && !tx_mem[tx_lines][16])
      tx_lines++;
    if (words_in_file != case_words)
      mismatch($sformatf("%sadc.mem has %0d words, info.mem states %0d", folder, words_in_file, case_words));
    if (out_lines != case_words)
      mismatch($sformatf("%sout.mem has %0d lines, info.mem states %0d", folder, out_lines, case_words));
    if (tx_lines == 0)
      mismatch($sformatf("%stx.mem is missing", folder));
    $display("case %s: %0d words, lock at word %0d, %0d symbols after lock, %0d tx lines",
             name, case_words, case_lock, case_symbols_after, tx_lines);
  endtask

  // sequence steps
  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic startup();
    drive_mode = MODE_ZERO;
    zero_tagging = 1;
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(2);
    core_check_on = 1;
    ring_check_on = 1;
    wait_ring(4);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ring(3);
  endtask

  // registers 1 to 7, then CTRL. A scrambled write puts a wrong value first,
  // so the right one arrives while that transfer is in progress.
  task automatic configure(input bit scramble);
    longint capture_edge;
    for (int a = 1; a < 8; a++) begin
      if (scramble)
        ring_drive(write_frame(a, 16'(random32())), capture_edge);
      ring_drive(write_frame(a, case_cfg[a]), capture_edge);
    end
    ring_drive(write_frame(0, case_cfg[0]), capture_edge);
    ring_idle();
    poll_status("the configuration writes");
  endtask

  // drives case words 0 onward; words past check_end are driven but not judged
  task automatic play_data(input int check_end, input int drive_end, input bit record);
    @(posedge clk);
    data_next = 0;
    data_check_end = check_end;
    data_drive_end = drive_end;
    data_record = record;
    data_done = 0;
    drive_mode = MODE_DATA;
    wait (data_done);
    wait_clk(TILE_LATENCY + 4);
  endtask

  // LOOP_EN off and on again, so the next valid word starts from a clean lane
  task automatic restart_lane();
    zero_tagging = 0;
    ring_write(ADDR_CTRL, case_cfg[ADDR_CTRL] & 16'hfffe);
    poll_status("LOOP_EN cleared");
    zero_tagging = 1;
    ring_write(ADDR_CTRL, case_cfg[ADDR_CTRL]);
    poll_status("LOOP_EN set");
    wait_clk(40);
  endtask

  task automatic start_case(input bit scramble);
    startup();
    configure(scramble);
    wait_clk(40);
  endtask

  // decisions against the transmitted symbols
  task automatic check_symbols(input bit exact, input bit need_lock, input int lock_limit, input bit figures);
    int total;
    int first_after_lock;
    int tail;
    int best_offset;
    int best_errors;
    int last_error;
    int own_lock;
    int errors_after;
    int tx_symbols;
    int window_symbols;
    longint index;
    int e;

    total = 0;
    first_after_lock = -1;
    for (int w = 0; w < case_words; w++) begin
      if (w == case_lock)
        first_after_lock = total;
      for (int k = 0; k < int'(seen_count[w]) && k < 8; k++) begin
        symbols[total] = seen_data[w][2*k +: 2];
        symbol_word[total] = w;
        total++;
      end
    end
    tx_symbols = 8 * tx_lines;
    if (case_errors_after != 0)
      mismatch($sformatf("the case states %0d decision errors after its lock point", case_errors_after));
    if (case_lock >= case_words) begin
      if (need_lock)
        mismatch($sformatf("the case states no lock point (%0d)", case_lock));
      return;
    end
    if (total < 64) begin
      mismatch($sformatf("only %0d symbols decided", total));
      return;
    end

    // symbol i is transmitted symbol i + offset, found on the last decisions
    tail = total < 256 ? total : 256;
    best_offset = 0;
    best_errors = tail + 1;
    for (int offset = -512; offset <= 512 && best_errors != 0; offset++) begin
      e = 0;
      for (int i = total - tail; i < total && e < best_errors; i++) begin
        index = longint'(i) + offset;
        if (index < 0 || index >= tx_symbols || tx_mem[index / 8][2*(index % 8) +: 2] != symbols[i])
          e++;
      end
      if (e < best_errors) begin
        best_errors = e;
        best_offset = offset;
      end
    end
    if (best_errors > tail / 4) begin
      mismatch($sformatf("the last %0d decisions fit no stretch of tx.mem (best %0d errors)", tail, best_errors));
      return;
    end

    last_error = -1;
    errors_after = 0;
    for (int i = 0; i < total; i++) begin
      index = longint'(i) + best_offset;
      if (index < 0 || index >= tx_symbols || tx_mem[index / 8][2*(index % 8) +: 2] != symbols[i]) begin
        last_error = i;
        if (symbol_word[i] >= case_lock)
          errors_after++;
      end
    end
    own_lock = last_error < 0 ? 0 : symbol_word[last_error] + 1;
    $display("decisions: %0d symbols, offset %0d to tx.mem, error-free from word %0d (case states %0d)",
             total, best_offset, own_lock, case_lock);
    if (lock_limit > 0)
      $display("FIGURE lock_words %0d", own_lock);

    if (errors_after != 0)
      mismatch($sformatf("%0d decision errors after the lock point, last at word %0d", errors_after,
                         symbol_word[last_error]));
    if (lock_limit > 0 && (own_lock > lock_limit || case_lock > lock_limit))
      mismatch($sformatf("lock at word %0d (case %0d), later than %0d cycles after the data start", own_lock,
                         case_lock, lock_limit));
    if (first_after_lock >= 0 && exact && total - first_after_lock != case_symbols_after)
      mismatch($sformatf("%0d symbols after lock, case states %0d", total - first_after_lock, case_symbols_after));

    // every symbol sent is delivered up to the end of the data
    if (tx_symbols - (total + best_offset) > 32)
      mismatch($sformatf("the last decision is tx symbol %0d of %0d", total - 1 + best_offset, tx_symbols));

    if (figures && first_after_lock >= 0) begin
      window_symbols = total - first_after_lock;
      $display("FIGURE lane_symbols %0d", window_symbols);
      $display("FIGURE lane_cycles %0d", case_words - case_lock);
      if (real'(window_symbols) < 7.99 * real'(case_words - case_lock))
        mismatch($sformatf("%0d symbols in %0d cycles, below 7.99 per cycle", window_symbols,
                           case_words - case_lock));
    end
  endtask

  // best alignment of decisions first to last - 1 against tx.mem, within span of centre
  function automatic int fit_offset(input int first, input int last, input int centre, input int span,
                                    output int best);
    int chosen;
    int count;
    longint index;
    chosen = centre;
    best = last - first + 1;
    for (int offset = centre - span; offset <= centre + span; offset++) begin
      count = 0;
      for (int i = first; i < last && count < best; i++) begin
        index = longint'(i) + offset;
        if (index < 0 || index >= 8 * tx_lines || tx_mem[index / 8][2*(index % 8) +: 2] != symbols[i])
          count++;
      end
      if (count < best) begin
        best = count;
        chosen = offset;
      end
    end
    return chosen;
  endfunction

  // Decisions may be wrong, but every block of words after the lock point must
  // fit the transmitted symbols at one alignment, so no symbol is lost or
  // repeated. The case finds its lock point on blocks of 256 words, so the
  // blocks start 256 words later. The output itself is checked against out.mem
  // word by word.
  task automatic check_sustained();
    localparam int BLOCK_WORDS = 128;
    localparam int SETTLE_WORDS = 256;
    int total;
    int first_after_lock;
    int offset;
    int block_offset;
    int block_errors;
    int blocks;
    int errors_after;
    int window_symbols;
    int settled;
    int stop;

    total = 0;
    first_after_lock = -1;
    for (int w = 0; w < case_words; w++) begin
      word_first[w] = total;
      if (w == case_lock)
        first_after_lock = total;
      for (int k = 0; k < int'(seen_count[w]) && k < 8; k++) begin
        symbols[total] = seen_data[w][2*k +: 2];
        total++;
      end
    end
    word_first[case_words] = total;
    if (first_after_lock < 0) begin
      mismatch($sformatf("the case states no lock point (%0d)", case_lock));
      return;
    end
    if (total - first_after_lock != case_symbols_after)
      mismatch($sformatf("%0d symbols after lock, case states %0d", total - first_after_lock, case_symbols_after));
    if (case_words - case_lock < SETTLE_WORDS + BLOCK_WORDS) begin
      mismatch($sformatf("only %0d words after lock", case_words - case_lock));
      return;
    end

    settled = word_first[case_lock + SETTLE_WORDS];
    offset = fit_offset(settled, word_first[case_lock + SETTLE_WORDS + BLOCK_WORDS], 0, 512, block_errors);
    blocks = 0;
    for (int w = case_lock + SETTLE_WORDS; w < case_words; w += BLOCK_WORDS) begin
      stop = word_first[w + BLOCK_WORDS < case_words ? w + BLOCK_WORDS : case_words];
      block_offset = fit_offset(word_first[w], stop, offset, 16, block_errors);
      if (block_offset != offset || 2 * block_errors > stop - word_first[w]) begin
        mismatch($sformatf("symbols %0d to %0d (words %0d on) fit tx.mem at offset %0d with %0d errors, the lock point at %0d",
                           word_first[w], stop - 1, w, block_offset, block_errors, offset));
        return;
      end
      blocks++;
    end
    // decision errors are counted and printed, not judged
    void'(fit_offset(first_after_lock, total, offset, 0, errors_after));
    $display("decisions: %0d symbols, %0d after lock at word %0d, one offset (%0d) to tx.mem in %0d blocks from word %0d, %0d decision errors after lock",
             total, total - first_after_lock, case_lock, offset, blocks, case_lock + SETTLE_WORDS, errors_after);
    $display("FIGURE decision_errors %0d", errors_after);

    // every symbol sent is delivered up to the end of the data
    if (8 * tx_lines - (total + offset) > 32)
      mismatch($sformatf("the last decision is tx symbol %0d of %0d", total - 1 + offset, 8 * tx_lines));

    window_symbols = total - first_after_lock;
    $display("FIGURE lane_symbols %0d", window_symbols);
    $display("FIGURE lane_cycles %0d", case_words - case_lock);
    if (real'(window_symbols) < 7.99 * real'(case_words - case_lock))
      mismatch($sformatf("%0d symbols in %0d cycles, below 7.99 per cycle", window_symbols, case_words - case_lock));
  endtask

  // runs
  task automatic run_sustained();
    load_case(case_name);
    start_case(0);
    play_data(case_words, case_words, 0);
    wait_clk(8);
    check_sustained();
  endtask

  task automatic run_case(input bit exact, input bit need_lock, input int lock_limit, input bit figures);
    load_case(case_name);
    start_case(0);
    play_data(case_words, case_words, !exact);
    wait_clk(8);
    check_symbols(exact, need_lock, lock_limit, figures);
  endtask

  // two lock points, one on each side of a sample boundary
  task automatic run_jitter0();
    load_case("jitter0_a");
    start_case(0);
    play_data(case_words, case_words, 0);
    wait_clk(8);
    check_symbols(1, 1, 0, 0);

    zero_tagging = 0;
    ring_write(ADDR_CTRL, 16'h0000);
    poll_status("LOOP_EN cleared");
    zero_tagging = 1;
    load_case("jitter0_b");
    configure(0);
    wait_clk(40);
    play_data(case_words, case_words, 0);
    wait_clk(8);
    check_symbols(1, 1, 0, 0);
  endtask

  task automatic run_ring();
    logic [15:0] value;
    longint capture_edge;
    longint status_edge;
    frame_t frame;
    int first_length;
    int length;

    load_case(case_name);
    startup();

    // reset values, read while the transfer after the ring reset may still run
    read_all();
    poll_status("the ring reset");
    ring_read(ADDR_STATUS, value);
    if (value != 16'h0000)
      mismatch($sformatf("STATUS %h when idle", value));

    // At the specified ring period the core answers each step of the handshake
    // within one ring cycle, so every transfer from an idle tile takes the same
    // number of ring cycles, whatever the phase of clk.
    measure_transfer(first_length);
    for (int i = 0; i < 16; i++) begin
      measure_transfer(length);
      if (length != first_length)
        mismatch($sformatf("a transfer takes %0d ring cycles, the first one %0d", length, first_length));
    end

    // all ones and zeros; STATUS in the next cycle owes the transfer
    // (LOOP_EN toggles with the data, so the zero words are not predicted here)
    zero_tagging = 0;
    for (int a = 0; a < 8; a++) begin
      ring_drive(write_frame(a, 16'hffff), capture_edge);
      ring_drive(read_frame(ADDR_STATUS), status_edge);
      ring_drive(read_frame(a), capture_edge);
      ring_idle();
      ring_result_of(status_edge, value);
      if (value != 16'h0002)
        mismatch($sformatf("STATUS %h in the cycle after a write to %0d, expected 0002", value, a));
      poll_status("a write");
    end
    read_all();
    for (int a = 7; a >= 0; a--) begin
      ring_drive(write_frame(a, 16'h0000), capture_edge);
      ring_drive(read_frame(a), capture_edge);
    end
    ring_idle();
    poll_status("the zero writes");
    read_all();

    // walking ones
    for (int b = 0; b < 16; b++) begin
      for (int a = 0; a < 8; a++)
        ring_drive(write_frame(a, 16'(1 << b)), capture_edge);
      ring_idle();
      read_all();
    end
    poll_status("walking ones");
    repeat (6) begin
      write_all_random();
      read_all();
    end
    poll_status("random writes");

    // STATUS ignores writes, unmapped addresses read 0, and neither owes a transfer
    ring_drive(write_frame(ADDR_STATUS, 16'hffff), capture_edge);
    for (int a = 9; a < 16; a++)
      ring_drive(write_frame(a, 16'hffff), capture_edge);
    ring_drive(read_frame(ADDR_STATUS), status_edge);
    ring_idle();
    ring_result_of(status_edge, value);
    if (value != 16'h0000)
      mismatch($sformatf("STATUS %h after writes to STATUS and unmapped addresses", value));
    read_all();

    // frames for later nodes, taken frames and invalid frames pass
    for (int h = 1; h < 64; h++) begin
      frame = {1'b1, 1'(random32()), 1'b0, 6'(h), 4'(random32()), 16'(random32())};
      ring_drive(frame, capture_edge);
    end
    for (int i = 0; i < 48; i++) begin
      frame = {1'b1, 1'(random32()), 1'b1, (i % 3 == 0) ? 6'd0 : 6'(random32()), 4'(random32()), 16'(random32())};
      ring_drive(frame, capture_edge);
    end
    for (int i = 0; i < 48; i++) begin
      frame = {1'b0, 1'(random32()), 1'(random32()), (i % 3 == 0) ? 6'd0 : 6'(random32()), 4'(random32()),
               16'(random32())};
      ring_drive(frame, capture_edge);
    end
    ring_drive(read_frame(ADDR_STATUS), status_edge);
    ring_idle();
    ring_result_of(status_edge, value);
    if (value != 16'h0000)
      mismatch($sformatf("STATUS %h after frames that address no register of the tile", value));
    read_all();

    // mixed traffic in every cycle
    for (int i = 0; i < 600; i++) begin
      frame = {1'(random_below(8) != 0), 1'(random32()), 1'(random_below(4) == 0),
               random_below(2) == 0 ? 6'd0 : 6'(random_below(3)), 4'(random32()), 16'(random32())};
      ring_drive(frame, capture_edge);
    end
    ring_idle();
    poll_status("mixed traffic");
    read_all();

    // test mode bypasses the reset synchronizers, so the node accepts a frame
    // at the first ring edge after the release
    zero_tagging = 0;
    ring_write(ADDR_CTRL, 16'h0000);
    poll_status("LOOP_EN cleared");
    test_mode = 1'b1;
    write_all_random();
    @(posedge ring_clk);
    #(0.3 * ring_period);
    ring_rst_n = 1'b0;
    rst_n = 1'b0;
    #(4.0 * ring_period);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    ring_drive(write_frame(ADDR_THRESH, 16'h00a5), capture_edge);
    read_all();
    poll_status("a reset in test mode");
    write_all_random();
    read_all();
    ring_write(ADDR_CTRL, 16'h0000);
    poll_status("LOOP_EN cleared");
    test_mode = 1'b0;

    // the datapath uses the last value written during a transfer
    zero_tagging = 1;
    configure(1);
    wait_clk(40);
    play_data(case_words < 400 ? case_words : 400, case_words < 402 ? case_words : 402, 0);
    read_all();
  endtask

  // an access in the first ring cycle after rst_n rises, STATUS read in the other cycles
  task automatic core_reset_pulse(input bit writes_during_reset);
    realtime assert_time;
    realtime release_time;
    realtime length;
    realtime next_edge;
    longint capture_edge;
    longint status_edges [$];
    logic [15:0] status;
    bit seen_core_reset;
    bit access_done;
    int cycle;

    length = 4.0 * ring_period > 40.0 ? 4.0 * ring_period : 40.0;
    @(posedge ring_clk);
    #(0.1 * ring_period);
    assert_time = $realtime;
    release_time = assert_time + length;
    rst_n = 1'b0;
    drive_mode = MODE_ZERO;
    zero_tagging = 1;
    fork
      begin
        #(length);
        rst_n = 1'b1;
      end
    join_none

    seen_core_reset = 0;
    access_done = 0;
    cycle = 0;
    while (!access_done) begin
      @(negedge ring_clk);
      next_edge = $realtime + ring_period / 2.0;
      if (next_edge > release_time && next_edge - ring_period <= release_time) begin
        // first ring edge after the release
        if (writes_during_reset)
          {ring_in_valid, ring_in_write, ring_in_taken, ring_in_hops, ring_in_addr, ring_in_data} =
            write_frame(ADDR_THRESH, case_cfg[ADDR_THRESH]);
        else
          {ring_in_valid, ring_in_write, ring_in_taken, ring_in_hops, ring_in_addr, ring_in_data} =
            write_frame(ADDR_CTRL, case_cfg[ADDR_CTRL]);
        access_done = 1;
      end else if (writes_during_reset && cycle == 1) begin
        {ring_in_valid, ring_in_write, ring_in_taken, ring_in_hops, ring_in_addr, ring_in_data} =
          write_frame(ADDR_CTRL, case_cfg[ADDR_CTRL] & 16'hfffe);
      end else if (writes_during_reset && cycle == 2) begin
        {ring_in_valid, ring_in_write, ring_in_taken, ring_in_hops, ring_in_addr, ring_in_data} =
          write_frame(ADDR_THRESH, case_cfg[ADDR_THRESH] ^ 16'h0055);
      end else begin
        {ring_in_valid, ring_in_write, ring_in_taken, ring_in_hops, ring_in_addr, ring_in_data} =
          read_frame(ADDR_STATUS);
        status_edges.push_back(ring_edges + 1);
      end
      cycle++;
    end
    for (int i = 0; i < 12; i++) begin
      ring_drive(read_frame(ADDR_STATUS), capture_edge);
      status_edges.push_back(capture_edge);
    end
    ring_idle();
    while (status_edges.size() > 0) begin
      ring_result_of(status_edges.pop_front(), status);
      if (status[0])
        seen_core_reset = 1;
    end
    if (!seen_core_reset)
      mismatch("STATUS never showed CORE_RESET around a core reset");
    poll_status("the core reset");
    read_all();
  endtask

  task automatic run_core_reset();
    load_case(case_name);
    start_case(0);

    // mid-traffic, with the ring registers untouched
    data_next = 0;
    data_check_end = case_words;
    data_drive_end = case_words;
    data_record = 0;
    data_done = 0;
    @(posedge clk);
    drive_mode = MODE_DATA;
    wait (data_next >= 1500);
    core_reset_pulse(0);
    wait_clk(40);
    play_data(1200, 1202, 0);

    // writes during the reset clear LOOP_EN and spoil THRESH, and THRESH is
    // restored in the first cycle after the reset
    restart_lane();
    data_next = 0;
    data_check_end = case_words;
    data_drive_end = case_words;
    data_done = 0;
    @(posedge clk);
    drive_mode = MODE_DATA;
    wait (data_next >= 700);
    core_reset_pulse(1);
    ring_write(ADDR_CTRL, case_cfg[ADDR_CTRL]);
    poll_status("LOOP_EN set");
    wait_clk(40);
    play_data(1200, 1202, 0);
    read_all();
  endtask

  task automatic run_ring_reset();
    realtime length;
    realtime release_time;
    realtime capture_time;
    longint capture_edge;
    int after;

    load_case(case_name);
    start_case(0);

    data_next = 0;
    data_check_end = case_words;
    data_drive_end = case_words;
    data_record = 0;
    data_done = 0;
    @(posedge clk);
    drive_mode = MODE_DATA;
    wait (data_next >= 1500);

    // reads in every ring cycle, so the reset lands while a read frame sits in the output register
    for (int i = 0; i < 6; i++)
      ring_drive(read_frame(i), capture_edge);
    @(posedge ring_clk);
    #(0.2 * ring_period);
    length = 4.0 * ring_period > 4.0 * clk_period ? 4.0 * ring_period : 4.0 * clk_period;
    release_time = $realtime + length;
    ring_rst_n = 1'b0;
    fork
      begin
        #(length);
        ring_rst_n = 1'b1;
        // the reset values cannot load before the ring synchronizer lets go
        wait_ring(2);
        soft_drain = 0;
        soft_state = 1;
      end
    join_none

    // writes during the reset and in the two cycles after it are discarded,
    // the one at the third edge after the release is served
    after = 0;
    while (after < 3) begin
      @(negedge ring_clk);
      capture_time = $realtime + ring_period / 2.0;
      if (capture_time < release_time) begin
        {ring_in_valid, ring_in_write, ring_in_taken, ring_in_hops, ring_in_addr, ring_in_data} =
          write_frame(ring_edges % 8, ~register_reset(int'(ring_edges % 8)));
      end else begin
        after++;
        {ring_in_valid, ring_in_write, ring_in_taken, ring_in_hops, ring_in_addr, ring_in_data} =
          write_frame(after + 2, 16'h0015 * after);
      end
    end
    ring_idle();

    poll_status("the ring reset");
    read_all();
    idle_tagging = 1;
    wait_clk(300);

    // restart
    drive_mode = MODE_ZERO;
    wait_clk(TILE_LATENCY + 4);
    idle_tagging = 0;
    zero_tagging = 1;
    soft_state = 0;
    configure(0);
    wait_clk(40);
    play_data(1200, 1202, 0);
    read_all();
  endtask

  // length of one transfer in ring cycles, from the write to STATUS 0
  task automatic measure_transfer(output int cycles);
    longint capture_edge;
    longint write_edge;
    longint edges [$];
    logic [15:0] status;
    ring_drive(write_frame(ADDR_THRESH, case_cfg[ADDR_THRESH]), write_edge);
    cycles = 0;
    for (int i = 0; i < 40; i++) begin
      ring_drive(read_frame(ADDR_STATUS), capture_edge);
      edges.push_back(capture_edge);
    end
    ring_idle();
    for (int i = 0; i < 40; i++) begin
      ring_result_of(edges.pop_front(), status);
      if (status[1] && cycles == i)
        cycles = i + 1;
    end
    if (cycles == 0 || cycles >= 40)
      mismatch($sformatf("a transfer keeps COPY_BUSY for %0d ring cycles", cycles));
  endtask

  // one reset placed at offset ns after the write edge that starts a transfer
  task automatic reset_trial(input int kind, input realtime offset);
    longint capture_edge;
    realtime core_length;
    realtime ring_length;
    int a;

    // random start state
    zero_tagging = 0;
    drive_mode = MODE_RANDOM;
    write_all_random();
    poll_status("random writes");
    read_all();

    a = random_below(8);
    if (verbose)
      $display("%0.3f ns: %s reset %0.3f ns after a write to register %0d", $realtime,
               kind == 0 ? "core" : kind == 1 ? "ring" : "core and ring", offset, a);
    ring_drive(write_frame(a, 16'(random32())), capture_edge);
    fork
      ring_idle();
    join_none
    #(ring_period / 2.0 + offset);

    core_length = 4.0 * ring_period > 40.0 ? 4.0 * ring_period : 40.0;
    ring_length = 4.0 * ring_period > 4.0 * clk_period ? 4.0 * ring_period : 4.0 * clk_period;
    if (kind != 1)
      rst_n = 1'b0;
    if (kind != 0)
      ring_rst_n = 1'b0;
    drive_mode = MODE_ZERO;
    zero_tagging = (kind != 1);
    fork
      if (kind != 1) begin
        #(core_length);
        rst_n = 1'b1;
      end
      if (kind != 0) begin
        #(ring_length);
        ring_rst_n = 1'b1;
      end
    join
    wait_ring(3);
    poll_status("the reset");
    zero_tagging = 1;
    read_all();

    // restart with the case
    if (reg_model[0][0]) begin
      zero_tagging = 0;
      ring_write(ADDR_CTRL, 16'h0000);
      poll_status("LOOP_EN cleared");
      zero_tagging = 1;
    end
    configure(0);
    wait_clk(40);
    play_data(64, 66, 0);
    read_all();
  endtask

  // random words of a chosen range under random settings, checked against the
  // lane reference. A zero range leaves u = -h1 * a(k-1), so its thresholds are
  // put at and next to h1 and 3 * h1, where a slicer compare turns on one LSB.
  task automatic run_random_input();
    int ranges [7] = '{0, 1, 2, 4, 8, 16, 32};
    int presets [8] = '{0, 700, 1535, 1536, 2047, -512, -513, -2048};
    int trials;
    int h1;
    int threshold;
    int preset;
    longint capture_edge;

    startup();
    poll_status("the start-up");
    drive_mode = MODE_SAMPLES;
    trials = 100;
    void'($value$plusargs("trials=%d", trials));
    for (int trial = 0; trial < trials; trial++) begin
      sample_range = ranges[trial % 7];
      h1 = random_below(64) - 32;
      if (sample_range == 0 && random_below(3) != 2)
        threshold = (random_below(2) == 0 ? 3 : 1) * (h1 < 0 ? -h1 : h1) + random_below(3) - 1;
      else
        threshold = random_below(2) == 0 ? random_below(64) : random_below(256);
      if (threshold < 0)
        threshold = 0;
      preset = random_below(2) == 0 ? int'(random32() % 4096) - 2048 : presets[random_below(8)];
      if (verbose)
        $display("%0.3f ns: random input in +-%0d, h1 %0d, threshold %0d, preset %0d", $realtime, sample_range, h1,
                 threshold, preset);

      // the lane runs on past the last checked word until LOOP_EN clears
      if (reg_model[0][0]) begin
        model_tagging = 0;
        ring_write(ADDR_CTRL, 16'h0000);
        poll_status("LOOP_EN cleared");
      end
      model_tagging = 1;
      for (int a = 1; a < 4; a++)
        ring_drive(write_frame(a, 16'(random32())), capture_edge);
      // FFE3 stays 0, because its use depends on FFE_TAPS
      ring_drive(write_frame(4, 16'h0000), capture_edge);
      ring_drive(write_frame(5, 16'(h1)), capture_edge);
      ring_drive(write_frame(ADDR_THRESH, 16'(threshold)), capture_edge);
      ring_drive(write_frame(7, 16'(preset)), capture_edge);
      ring_drive(write_frame(ADDR_CTRL, {4'h0, 8'(random32()), 4'h1}), capture_edge);
      ring_idle();
      poll_status("the settings");
      wait_clk(200);
    end
    model_tagging = 0;
    ring_write(ADDR_CTRL, 16'h0000);
    poll_status("LOOP_EN cleared");
    drive_mode = MODE_ZERO;
    read_all();
    $display("%0d random words checked in %0d runs", model_checked, trials);
    if (model_checked < 150 * trials)
      mismatch("too few random words were valid");
  endtask

  task automatic run_resets();
    int transfer_cycles;
    int sweep;
    int step;
    load_case(case_name);
    start_case(0);
    measure_transfer(transfer_cycles);
    sweep = int'((transfer_cycles + 1) * ring_period / clk_period);
    step = 1;
    void'($value$plusargs("sweep_step=%d", step));
    $display("transfer %0d ring cycles, reset placed at %0d offsets per kind", transfer_cycles, (sweep + step - 1) / step);
    for (int kind = 0; kind < 3; kind++)
      for (int j = 0; j < sweep; j += step)
        reset_trial(kind, (real'(j) + 0.3) * clk_period);
  endtask

  // run
  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    adc_data = '0;
    {ring_in_valid, ring_in_write, ring_in_taken, ring_in_hops, ring_in_addr, ring_in_data} = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    report_limit = 25;
    void'($value$plusargs("report_limit=%d", report_limit));
    verbose = $test$plusargs("verbose");
    clk_edges = 0;
    ring_edges = 0;
    ring_checked = 0;
    ring_edges_since_release = 0;
    ring_check_on = 0;
    core_check_on = 0;
    core_reset_seen = 0;
    ring_reset_seen = 0;
    last_reset_edge = -1000;
    release_edges = 4;
    model_started = 0;
    model_checked = 0;
    model_tagging = 0;
    sample_range = 0;
    clk_rise_time = 0.0;
    ring_rise_time = 0.0;
    drive_mode = MODE_ZERO;
    zero_tagging = 0;
    idle_tagging = 0;
    data_record = 0;
    data_next = 0;
    data_check_end = 0;
    data_drive_end = 0;
    data_done = 0;
    zero_phase = 0;
    zero_level = 0;
    zero_started = 0;
    previous_invalid = 1;
    soft_state = 0;
    soft_drain = 0;
    ring_expected = '0;
    ring_expected_accept = 0;
    ring_expected_status = 0;
    for (int i = 0; i < 64; i++) begin
      tags[i] = '0;
      words[i] = '0;
    end
    reset_register_model();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "lock";
    case_name = test_name;
    if (test_name == "ring" || test_name == "core_reset" || test_name == "ring_reset" || test_name == "resets")
      case_name = "lock";
    if (test_name == "sustained")
      case_name = "workload";
    void'($value$plusargs("case=%s", case_name));
    rng_state = 64'h2545f4914f6cdd1d;
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        rng_state = rng_state ^ (longint'(seed) * 64'h9e3779b97f4a7c15);
    end
    case (test_name)
      "lock": watchdog_us = 90.0;
      "jitter0": watchdog_us = 60.0;
      "resets": watchdog_us = 700.0;
      "random_input": watchdog_us = 200.0;
      default: watchdog_us = 40.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        mismatch($sformatf("watchdog: the run did not finish in %0.1f us", watchdog_us));
        finish_run();
      end
    join_none

    $display("test %s, case %s, clk %0.3f ns, ring_clk %0.3f ns", test_name, case_name, clk_period, ring_period);
    case (test_name)
      "lock": run_case(1, 1, 40000, 0);
      "workload": run_case(1, 1, 0, 1);
      "sustained": run_sustained();
      "jitter0": run_jitter0();
      "gains_max", "saturation", "precursor": run_case(1, 0, 0, 0);
      "relock": run_case(0, 1, 0, 0);
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "resets": run_resets();
      "random_input": run_random_input();
      default: mismatch({"unknown test ", test_name});
    endcase
    finish_run();
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", clk_edges);
    if (errors != 0)
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
    else
      $display("BENCH PASS");
    $finish;
  endtask

endmodule
