`timescale 1ns/1ps

module alkaid_cdr_tb;
  import alkaid_cdr_tb_pkg::*;

  typedef struct packed {
    logic valid;
    logic write;
    logic taken;
    logic [5:0] hops;
    logic [3:0] addr;
    logic [15:0] data;
  } frame_t;

  typedef struct {
    frame_t frame;
    int id;
    int earliest;
    bit check_idle;
  } request_t;

  typedef struct {
    frame_t frame;
    int id;
    bit dynamic;
    bit check_idle;
    bit either;
  } expect_t;

  typedef struct {
    packer_t before_previous;
    packer_t before_current;
    packer_t now;
    bit previous_emitted;
  } candidate_t;

  typedef class bench_steps;
  bench_steps steps = new;

  localparam int HISTORY = 1 << 15;
  localparam int IDLE = 0;
  localparam int ACTIVE = 1;
  localparam int LOOSE = 2;
  localparam int SRC_ZERO = 0;
  localparam int SRC_CASE = 1;
  localparam int SRC_SYNTH = 2;
  localparam int CASE_WORDS = 8192;

  // run settings
  string test = "workload";
  string case_dir = "tests/cases/top_workload";
  real clk_period = 0.941;
  real ring_period = 10.0;
  int ffe_taps = 3;
  int seed = 1;
  int keep_going = 0;
  int errors = 0;

  // ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [383:0] adc_data = '0;
  logic [127:0] pcs_data;
  logic [7:0] pcs_valid;
  frame_t ring_in = '0;
  frame_t ring_out;
  logic [3:0] scan_out;
  logic test_mode = 1'b0;

  // writes of the resets and test_mode from the steps class are not seen by
  // the simulator as those of a timed process, so logic that reads them
  // without a clock (the reset bypass in test mode) would miss a change. The
  // class fires levels_changed after each write and the ports follow here.
  event levels_changed;
  logic dut_rst_n = 1'b0;
  logic dut_ring_rst_n = 1'b0;
  logic dut_test_mode = 1'b0;

  always @(levels_changed) begin
    dut_rst_n = rst_n;
    dut_ring_rst_n = ring_rst_n;
    dut_test_mode = test_mode;
  end

  alkaid_cdr dut (
    .clk(clk),
    .rst_n(dut_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(dut_ring_rst_n),
    .adc_data(adc_data),
    .pcs_data(pcs_data),
    .pcs_valid(pcs_valid),
    .ring_in_valid(ring_in.valid),
    .ring_in_write(ring_in.write),
    .ring_in_taken(ring_in.taken),
    .ring_in_hops(ring_in.hops),
    .ring_in_addr(ring_in.addr),
    .ring_in_data(ring_in.data),
    .ring_out_valid(ring_out.valid),
    .ring_out_write(ring_out.write),
    .ring_out_taken(ring_out.taken),
    .ring_out_hops(ring_out.hops),
    .ring_out_addr(ring_out.addr),
    .ring_out_data(ring_out.data),
    .scan_en(1'b0),
    .test_mode(dut_test_mode),
    .scan_in(4'b0000),
    .scan_out(scan_out)
  );

  bit finishing = 1'b0;

  // clocks

  int cyc = 0;
  int rcyc = 0;
  bit ring_sampled = 1'b0;
  int ring_edge_cycle [int];

  initial begin
    void'($value$plusargs("test=%s", test));
    if (test == "sustained")
      case_dir = "tests/cases/top_sustained";
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("ring_ns=%f", ring_period));
    void'($value$plusargs("ffe_taps=%d", ffe_taps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("keep_going=%d", keep_going));
    void'($value$plusargs("period_ns=%f", clk_period));
  end

  initial begin
    int high_ps;
    int low_ps;
    #0.001;
    high_ps = int'(clk_period * 1000.0) / 2;
    low_ps = int'(clk_period * 1000.0) - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    int high_ps;
    int low_ps;
    #0.001;
    high_ps = int'(ring_period * 1000.0) / 2;
    low_ps = int'(ring_period * 1000.0) - high_ps;
    #(ring_period * 0.37);
    forever begin
      ring_clk = 1'b1;
      #(real'(high_ps) / 1000.0) ring_clk = 1'b0;
      #(real'(low_ps) / 1000.0);
    end
  end

  always @(posedge clk)
    cyc <= cyc + 1;

  always @(posedge ring_clk) begin
    rcyc <= rcyc + 1;
    ring_sampled = 1'b0;
    ring_edge_cycle[rcyc + 1] = cyc;
  end

  // input sources

  int source [LANES] = '{default: 0};
  int source_start [LANES] = '{default: 0};
  logic [47:0] adc_history [LANES][HISTORY];
  logic [47:0] case_adc [LANES][CASE_WORDS];
  logic [19:0] case_out [LANES][CASE_WORDS];
  logic [15:0] case_pcs [LANES][CASE_WORDS];
  logic [15:0] case_tx [LANES][2 * CASE_WORDS];
  logic [15:0] case_cfg [LANES][8];
  logic [31:0] case_info [LANES][4];
  logic [31:0] case_pcs_count [LANES];
  int case_words [LANES];
  int case_first [LANES];

  real synth_ratio [LANES];
  int synth_level [LANES][$];
  int synth_first [LANES];
  int synth_lfsr [LANES];
  int synth_main [LANES];
  int synth_post [LANES];
  int synth_pre [LANES];

  // lane checkers

  lane_model models [LANES];
  bit stop_loose [LANES];
  int last_emission [LANES];
  bit ready_now [LANES];
  int lane_state [LANES];
  bit may_start [LANES];
  bit may_stop [LANES];
  cfg_t core_cfg [LANES];
  candidate_t candidates [LANES][$];
  logic [19:0] out_history [LANES][HISTORY];
  bit out_known [LANES][HISTORY];
  int activations [LANES];
  int deactivations [LANES];
  bit check_pcs = 1'b0;
  bit skip_pcs = 1'b0;
  bit use_case [LANES];
  int model_mismatches = 0;
  int window_first = -1;
  int window_last = -1;
  longint window_bits = 0;
  logic [15:0] delivered [LANES][$];

  // core reset is seen at the first clock edge after rst_n falls
  always @(posedge clk)
    skip_pcs = 1'b0;

  always @(negedge clk) begin
    int t;
    t = cyc;
    if (check_pcs && !skip_pcs) begin
      if (!rst_n) begin
        if (pcs_valid !== 8'h0 || pcs_data !== '0)
          steps.fail($sformatf("core reset: pcs_valid %h pcs_data %h, expected zero", pcs_valid, pcs_data));
      end else begin
        for (int k = 0; k < LANES; k++)
          steps.check_lane(k, t);
      end
    end
    if (t >= window_first && t <= window_last && window_first >= 0)
      for (int k = 0; k < LANES; k++)
        if (pcs_valid[k])
          window_bits += 16;

    for (int k = 0; k < LANES; k++) begin
      logic [47:0] word;
      word = steps.next_word(k, t + 1);
      adc_history[k][(t + 1) % HISTORY] = word;
      adc_data[48*k +: 48] = word;
    end
  end

  // ring driver and monitor

  request_t send_queue [$];
  expect_t expected [int];
  frame_t results [int];
  bit done [int];
  bit lost [int];
  int next_id = 1;
  int accept_from = 1 << 30;
  int sent_at [int];
  bit ring_checking = 1'b0;
  logic [15:0] tile_regs [LANES][8];

  always @(negedge ring_clk) begin
    int r;
    int s;
    expect_t e;
    request_t q;
    bit dynamic;
    r = rcyc;
    ring_sampled = 1'b1;

    if (expected.exists(r)) begin
      e = expected[r];
      expected.delete(r);
      results[e.id] = ring_out;
      done[e.id] = 1'b1;
      if (e.either && ring_out.valid === 1'b0)
        lost[e.id] = 1'b1;
      else if (ring_out.valid !== e.frame.valid)
        steps.fail($sformatf("ring_out in ring cycle %0d: valid %b, expected %b (frame %0d)", r, ring_out.valid, e.frame.valid, e.id));
      else if (e.frame.valid || e.check_idle) begin
        if (ring_out.write !== e.frame.write || ring_out.taken !== e.frame.taken || ring_out.hops !== e.frame.hops
            || ring_out.addr !== e.frame.addr || (!e.dynamic && ring_out.data !== e.frame.data))
          steps.fail($sformatf("ring_out in ring cycle %0d: write %b taken %b hops %0d addr %0d data %h, expected %b %b %0d %0d %h%s",
                         r, ring_out.write, ring_out.taken, ring_out.hops, ring_out.addr, ring_out.data, e.frame.write,
                         e.frame.taken, e.frame.hops, e.frame.addr, e.frame.data, e.dynamic ? " (data not compared)" : ""));
      end
    end else if (ring_checking && ring_out.valid !== 1'b0) begin
      steps.fail($sformatf("ring_out in ring cycle %0d: valid %b with no frame due", r, ring_out.valid));
    end

    s = r + 1;
    ring_in = '0;
    if (send_queue.size() > 0 && (send_queue[0].earliest < 0 ? (ring_rst_n && s >= accept_from) : send_queue[0].earliest <= s)) begin
      q = send_queue.pop_front();
      ring_in = q.frame;
      sent_at[q.id] = s;
      if (ring_rst_n && s >= accept_from) begin
        e.frame = steps.frame_through(q.frame, dynamic);
        e.id = q.id;
        e.dynamic = dynamic;
        e.check_idle = q.check_idle;
        e.either = 1'b0;
        expected[s + NODES - 1] = e;
      end else begin
        lost[q.id] = 1'b1;
        done[q.id] = 1'b1;
      end
    end
  end

  // configuration, capture and case state
  bit lane_loaded [LANES];
  int capture_ids [LANES];
  int arm_cycle [LANES];
  int done_cycle [LANES];
  int passing [LANES];
  bit saw_busy [LANES];
  logic [47:0] file_adc [CASE_WORDS];
  logic [19:0] file_out [CASE_WORDS];
  logic [15:0] file_pcs [CASE_WORDS];
  logic [15:0] file_tx [2 * CASE_WORDS];
  logic [15:0] file_cfg [8];
  logic [31:0] file_info [4];
  real core_reset_min;
  real ring_reset_min;

  // test steps live in a class, so Verilator compiles each once instead of
  // inlining it at every call
  class bench_steps;

    // a process carries on to its next delay after $finish, so later failures stay quiet
    task automatic fail(string message);
      if (finishing)
        return;
      errors++;
      $display("BENCH FAIL at %.3f ns: %s", $realtime, message);
      if (keep_going == 0 || errors >= keep_going) begin
        $display("BENCH FAIL %0d error(s) in test %s", errors, test);
        finishing = 1'b1;
        $finish;
      end
    endtask

    // a random fraction of a period that keeps clear of the falling edge in the middle
    function automatic real away_from_edges(int low, int high);
      int percent;
      percent = $urandom_range(high, low);
      if (percent > 42 && percent < 58)
        percent = percent - 16;
      return real'(percent) / 100.0;
    endfunction

    // returns just after the given rising edge of ring_clk
    task automatic wait_ring_edge(int target);
      while (rcyc < target) begin
        @(posedge ring_clk);
        #0.01;
      end
    endtask

    task automatic clk_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    task automatic ring_cycles(int count);
      repeat (count) @(negedge ring_clk);
    endtask

    function automatic int lfsr_next(inout int state);
      state = (state >>> 1) ^ ((state & 1) ? 32'h80200003 : 0);
      return state;
    endfunction

    function automatic int synth_symbol_value(int lane, int index);
      while (synth_first[lane] + synth_level[lane].size() <= index + 1)
        synth_level[lane].push_back(2 * (lfsr_next(synth_lfsr[lane]) & 3) - 3);
      while (index - 1 > synth_first[lane] + 8) begin
        void'(synth_level[lane].pop_front());
        synth_first[lane]++;
      end
      return synth_main[lane] * synth_level[lane][index - synth_first[lane]]
        + synth_post[lane] * ((index > synth_first[lane]) ? synth_level[lane][index - 1 - synth_first[lane]] : 0)
        + synth_pre[lane] * synth_level[lane][index + 1 - synth_first[lane]];
    endfunction

    function automatic logic [47:0] synth_word(int lane, int position);
      logic [47:0] word;
      real instant;
      int index;
      real fraction;
      real value;
      int noise;
      int sample;
      for (int s = 0; s < 8; s++) begin
        instant = real'(8 * position + s) * synth_ratio[lane];
        index = int'($floor(instant));
        fraction = instant - real'(index);
        value = (1.0 - fraction) * real'(synth_symbol_value(lane, index)) + fraction * real'(synth_symbol_value(lane, index + 1));
        noise = (lfsr_next(synth_lfsr[lane]) & 3) - 1;
        sample = int'(clamp(longint'($rtoi($floor(value + 0.5))) + noise, -32, 31));
        word[6*s +: 6] = 6'(sample);
      end
      return word;
    endfunction

    function automatic void synth_setup(int lane, int ppm, int main, int post, int pre);
      synth_ratio[lane] = 1.0 / (1.0 + real'(ppm) * 1.0e-6);
      synth_level[lane] = {};
      synth_first[lane] = 0;
      synth_lfsr[lane] = 32'h1234567 + 7919 * lane + 104729 * seed;
      synth_main[lane] = main;
      synth_post[lane] = post;
      synth_pre[lane] = pre;
    endfunction

    function automatic logic [47:0] next_word(int lane, int captured);
      int position;
      position = captured - source_start[lane];
      if (position < 0)
        return 48'h0;
      case (source[lane])
        SRC_CASE: return (position < case_words[lane]) ? case_adc[lane][position] : 48'h0;
        SRC_SYNTH: return synth_word(lane, position);
        default: return 48'h0;
      endcase
    endfunction

    task automatic set_source(int lane, int kind);
      @(negedge clk);
      source[lane] = kind;
      source_start[lane] = cyc + 2;
    endtask

    function automatic candidate_t fresh_candidate(packer_t state);
      candidate_t c;
      c.before_previous = state;
      c.before_current = state;
      c.now = state;
      c.previous_emitted = 1'b1;
      return c;
    endfunction

    function automatic void reset_lane(int lane);
      lane_state[lane] = IDLE;
      candidates[lane] = {};
      candidates[lane].push_back(fresh_candidate('0));
    endfunction

    function automatic bit zero_inputs(int lane, int first, int last);
      for (int i = first; i <= last; i++)
        if (adc_history[lane][i % HISTORY] != 48'h0)
          return 1'b0;
      return 1'b1;
    endfunction

    // expected tile output of word w while active; the case's out.mem takes
    // precedence over the bench's own model inside the case window
    function automatic logic [19:0] model_word(int lane, int w);
      logic [3:0] count;
      logic [15:0] data;
      logic [19:0] own;
      int position;
      void'(models[lane].push(adc_history[lane][(w + 1) % HISTORY], count, data));
      own = {count, data};
      position = w - case_first[lane];
      if (use_case[lane] && position >= 0 && position < case_words[lane]) begin
        if (own !== case_out[lane][position]) begin
          model_mismatches++;
          if (model_mismatches <= 5)
            $display("NOTE lane %0d data word %0d: bench model gives %05h, out.mem %05h", lane, position, own,
                     case_out[lane][position]);
        end
        return case_out[lane][position];
      end
      return own;
    endfunction

    // A ring side in reset starts no transfer, so after a ring reset no lane
    // can change before the first ring edge that accepts frames.
    task automatic check_ring_side_free(int lane, int t);
      if (ring_rst_n && rcyc < accept_from)
        fail($sformatf("lane %0d changes in cycle %0d, before the ring edge that ends the ring reset (%0d ring edges to go)",
                       lane, t, accept_from - rcyc));
    endtask

    task automatic check_lane(int lane, int t);
      int w;
      logic observed_valid;
      logic [15:0] observed_data;
      logic [19:0] tile;
      logic valid;
      logic [15:0] word;
      logic [15:0] unknown;
      candidate_t kept [$];
      candidate_t next;
      string text;
      w = t - 15;
      observed_valid = pcs_valid[lane];
      observed_data = pcs_data[16*lane +: 16];

      if (lane_state[lane] == LOOSE) begin
        out_known[lane][w % HISTORY] = 1'b0;
        if (observed_valid === 1'b1)
          last_emission[lane] = t;
        else if (observed_valid !== 1'b0 || observed_data !== 16'h0)
          fail($sformatf("lane %0d stopping: pcs_valid %b pcs_data %h, expected 0000 with pcs_valid 0", lane, observed_valid, observed_data));
        return;
      end

      if (lane_state[lane] == IDLE) begin
        out_history[lane][w % HISTORY] = 20'h0;
        out_known[lane][w % HISTORY] = 1'b1;
        if (observed_valid !== 1'b1) begin
          if (observed_valid !== 1'b0 || observed_data !== 16'h0)
            fail($sformatf("lane %0d idle: pcs_valid %b pcs_data %h, expected 0 and 0000", lane, observed_valid, observed_data));
          return;
        end
        if (!may_start[lane]) begin
          fail($sformatf("lane %0d: pcs_valid rose in cycle %0d with no configuration transfer that could start it", lane, t));
          return;
        end
        models[lane].configure(core_cfg[lane]);
        models[lane].start(core_cfg[lane][REG_FREQ]);
        void'(models[lane].push(adc_history[lane][w % HISTORY], tile[19:16], tile[15:0]));
        lane_state[lane] = ACTIVE;
        activations[lane]++;
      end

      tile = model_word(lane, w);
      out_history[lane][w % HISTORY] = tile;
      out_known[lane][w % HISTORY] = 1'b1;
      kept = {};
      foreach (candidates[lane][i]) begin
        next.before_previous = candidates[lane][i].before_current;
        next.before_current = candidates[lane][i].now;
        next.now = packer_step(candidates[lane][i].now, tile[19:16], tile[15:0], valid, word, unknown);
        next.previous_emitted = valid;
        if (valid === observed_valid && ((valid ? word : 16'h0) & ~unknown) === (observed_data & ~unknown))
          kept.push_back(next);
      end
      if (kept.size() > 0) begin
        candidates[lane] = kept;
        if (observed_valid && use_case[lane] && w >= case_first[lane] && w < case_first[lane] + case_words[lane])
          delivered[lane].push_back(observed_data);
        return;
      end

      // a transfer that also changes h1 or THRESH reaches words already in the
      // pipeline, so their decisions are left unchecked until the lane is idle
      if (may_stop[lane] && stop_loose[lane] && zero_inputs(lane, w - 4, w + 1)) begin
        check_ring_side_free(lane, t);
        lane_state[lane] = LOOSE;
        last_emission[lane] = t;
        out_known[lane][w % HISTORY] = 1'b0;
        candidates[lane] = {};
        for (int count = 0; count < 8; count++) begin
          next.now.count = 4'(count);
          next.now.symbols = 14'h0;
          next.now.unknown = 14'((30'd1 << (2 * count)) - 1);
          candidates[lane].push_back(fresh_candidate(next.now));
        end
        deactivations[lane]++;
        return;
      end

      if (may_stop[lane] && observed_valid === 1'b0 && observed_data === 16'h0) begin
        if (!zero_inputs(lane, w - 2, w + 1))
          fail($sformatf("lane %0d stopped at word %0d while the bench was driving data", lane, w));
        check_ring_side_free(lane, t);
        kept = {};
        foreach (candidates[lane][i]) begin
          kept.push_back(fresh_candidate(candidates[lane][i].now));
          if (!candidates[lane][i].previous_emitted)
            kept.push_back(fresh_candidate(candidates[lane][i].before_current));
        end
        candidates[lane] = kept;
        out_history[lane][w % HISTORY] = 20'h0;
        out_known[lane][(w - 1) % HISTORY] = 1'b0;
        lane_state[lane] = IDLE;
        deactivations[lane]++;
        return;
      end

      next = fresh_candidate(packer_step(candidates[lane][0].now, tile[19:16], tile[15:0], valid, word, unknown));
      text = $sformatf("lane %0d cycle %0d (word %0d, tile output %0d symbols %h): pcs_valid %b pcs_data %h, expected %b %h",
                       lane, t, w, tile[19:16], tile[15:0], observed_valid, observed_data, valid, valid ? word : 16'h0);
      fail(text);
      candidates[lane] = {};
      candidates[lane].push_back(next);
    endtask

    task automatic core_reset_assert();
      rst_n = 1'b0;
      -> levels_changed;
      skip_pcs = 1'b1;
      for (int k = 0; k < LANES; k++) begin
        reset_lane(k);
        may_start[k] = 1'b0;
        may_stop[k] = 1'b0;
      end
    endtask

    function automatic bit dynamic_read(int node, int addr);
      if (node % 2 == 1)
        return addr == REG_STATUS;
      return addr <= 2 || (addr >= 4 && addr <= 7);
    endfunction

    function automatic logic [15:0] model_read(int node, int addr);
      if (node % 2 == 1 && addr < 8)
        return tile_regs[node / 2][addr];
      return 16'h0;
    endfunction

    function automatic void model_write(int node, int addr, logic [15:0] data);
      if (node % 2 == 1 && addr < 8)
        tile_regs[node / 2][addr] = data & tile_reg_mask(addr);
    endfunction

    function automatic void ring_registers_reset();
      for (int k = 0; k < LANES; k++)
        for (int r = 0; r < 8; r++)
          tile_regs[k][r] = tile_reg_reset(r);
    endfunction

    function automatic int ring_post(bit write, int hops, int addr, logic [15:0] data, int earliest = -1,
                                     bit taken = 1'b0, bit valid = 1'b1, bit check_idle = 1'b0);
      request_t r;
      r.frame.valid = valid;
      r.frame.write = write;
      r.frame.taken = taken;
      r.frame.hops = 6'(hops);
      r.frame.addr = 4'(addr);
      r.frame.data = data;
      r.id = next_id++;
      r.earliest = earliest;
      r.check_idle = check_idle;
      send_queue.push_back(r);
      return r.id;
    endfunction

    task automatic ring_wait(int id);
      while (!done.exists(id) || !done[id])
        @(negedge ring_clk);
    endtask

    task automatic ring_write(int node, int addr, logic [15:0] data);
      void'(ring_post(1'b1, node, addr, data));
    endtask

    task automatic ring_drain();
      while (send_queue.size() > 0 || expected.size() > 0)
        @(negedge ring_clk);
    endtask

    function automatic frame_t frame_through(frame_t f, output bit dynamic);
      frame_t out;
      int node;
      out = f;
      dynamic = 1'b0;
      if (!f.valid || f.taken)
        return out;
      if (f.hops >= NODES) begin
        out.hops = f.hops - NODES;
        return out;
      end
      node = f.hops;
      out.hops = 6'd0;
      out.taken = 1'b1;
      if (f.write) begin
        model_write(node, f.addr, f.data);
      end else begin
        out.data = model_read(node, f.addr);
        dynamic = dynamic_read(node, f.addr);
      end
      return out;
    endfunction

    task automatic ring_reset_assert();
      int cycles [$];
      ring_rst_n = 1'b0;
      -> levels_changed;
      accept_from = 1 << 30;
      // the flops clear at the next ring edge, so a frame due before it may still show
      foreach (expected[r])
        if (r > rcyc)
          cycles.push_back(r);
        else if (r == rcyc && !ring_sampled)
          expected[r].either = 1'b1;
      foreach (cycles[i]) begin
        lost[expected[cycles[i]].id] = 1'b1;
        done[expected[cycles[i]].id] = 1'b1;
        expected.delete(cycles[i]);
      end
      // frames still waiting to be sent are dropped with the ones in flight
      foreach (send_queue[i]) begin
        lost[send_queue[i].id] = 1'b1;
        done[send_queue[i].id] = 1'b1;
      end
      send_queue = {};
      ring_registers_reset();
      for (int k = 0; k < LANES; k++)
        ready_now[k] = 1'b0;
    endtask

    // the first frame accepted is the one at the third rising edge after release,
    // or at the first in test mode, where the synchronizers pass the reset through
    task automatic ring_reset_release();
      ring_rst_n = 1'b1;
      -> levels_changed;
      accept_from = rcyc + (test_mode ? 1 : 3);
    endtask

    function automatic bit expect_active(int lane);
      return lane_loaded[lane] && core_cfg[lane][REG_CTRL][0];
    endfunction

    function automatic int tile_node(int lane);
      return 2 * lane + 1;
    endfunction

    function automatic int capture_node(int lane);
      return 2 * lane;
    endfunction

    task automatic wait_transfers(logic [7:0] mask, int limit = 40);
      int ids [LANES];
      logic [15:0] status;
      int polls;
      polls = 0;
      while (mask != 8'h0) begin
        for (int k = 0; k < LANES; k++)
          if (mask[k])
            ids[k] = ring_post(1'b0, tile_node(k), REG_STATUS, 16'h0);
        for (int k = 0; k < LANES; k++)
          if (mask[k]) begin
            ring_wait(ids[k]);
            status = results[ids[k]].data;
            if (lost.exists(ids[k]))
              fail($sformatf("tile %0d STATUS read lost", k));
            else if (status[15:2] !== 14'h0)
              fail($sformatf("tile %0d STATUS reads %h, unused bits set", k, status));
            else if (status[1:0] === 2'b00)
              mask[k] = 1'b0;
          end
        polls++;
        if (polls > limit && mask != 8'h0) begin
          fail($sformatf("tiles %b still show COPY_BUSY or CORE_RESET after %0d polls", mask, polls));
          return;
        end
      end
    endtask

    // close the activity windows once every lane has had time to show its state
    task automatic settle(logic [7:0] mask);
      clk_cycles(24);
      for (int k = 0; k < LANES; k++)
        if (mask[k]) begin
          if (lane_state[k] == LOOSE) begin
            if (cyc - last_emission[k] < 18)
              fail($sformatf("lane %0d still delivers symbols with LOOP_EN = 0 in use", k));
            lane_state[k] = IDLE;
          end
          may_start[k] = 1'b0;
          may_stop[k] = 1'b0;
          stop_loose[k] = 1'b0;
          if (lane_state[k] == ACTIVE && !expect_active(k))
            fail($sformatf("lane %0d still delivers symbols with LOOP_EN = 0 in use", k));
          if (lane_state[k] == IDLE && expect_active(k))
            fail($sformatf("lane %0d delivers nothing with LOOP_EN = 1 in use", k));
        end
    endtask

    task automatic zero_lanes(logic [7:0] mask);
      @(negedge clk);
      for (int k = 0; k < LANES; k++)
        if (mask[k]) begin
          source[k] = SRC_ZERO;
          source_start[k] = cyc + 2;
        end
      clk_cycles(20);
    endtask

    task automatic stop_lanes(logic [7:0] mask);
      logic [7:0] running;
      running = 8'h0;
      for (int k = 0; k < LANES; k++)
        if (mask[k] && tile_regs[k][REG_CTRL][0])
          running[k] = 1'b1;
      if (running == 8'h0)
        return;
      zero_lanes(running);
      for (int k = 0; k < LANES; k++)
        if (running[k]) begin
          may_stop[k] = 1'b1;
          core_cfg[k][REG_CTRL][0] = 1'b0;
          ring_write(tile_node(k), REG_CTRL, tile_regs[k][REG_CTRL] & 16'hfffe);
        end
      wait_transfers(running);
      settle(running);
    endtask

    // registers 1 to 7, then CTRL, as the start-up convention has it
    // With live set, a stopped lane keeps its input, so it starts on words
    // whose invalid predecessors carry samples.
    task automatic configure(logic [7:0] mask, cfg_t cfgs [LANES], bit live = 1'b0);
      int status_ids [LANES];
      logic [7:0] freq_change;
      stop_lanes(mask);
      if (!live)
        zero_lanes(mask);
      freq_change = 8'h0;
      ring_drain();
      for (int k = 0; k < LANES; k++)
        if (mask[k]) begin
          if (cfgs[k][REG_FREQ][11:0] != tile_regs[k][REG_FREQ][11:0] && cfgs[k][REG_CTRL][0])
            freq_change[k] = 1'b1;
          for (int r = 1; r < 8; r++)
            ring_write(tile_node(k), r, cfgs[k][r]);
        end
      // the integrator takes its preset while the lane is idle, so the preset
      // must be in use before LOOP_EN rises
      if (freq_change != 8'h0)
        wait_transfers(freq_change);
      for (int k = 0; k < LANES; k++)
        if (mask[k]) begin
          core_cfg[k] = cfgs[k];
          for (int r = 0; r < 8; r++)
            core_cfg[k][r] = cfgs[k][r] & tile_reg_mask(r);
          may_start[k] = core_cfg[k][REG_CTRL][0];
          ring_write(tile_node(k), REG_CTRL, cfgs[k][REG_CTRL]);
          status_ids[k] = ring_post(1'b0, tile_node(k), REG_STATUS, 16'h0);
        end
      for (int k = 0; k < LANES; k++)
        if (mask[k]) begin
          ring_wait(status_ids[k]);
          if (results[status_ids[k]].data !== 16'h0002)
            fail($sformatf("tile %0d STATUS right after the CTRL write reads %h, expected 0002 (COPY_BUSY)", k,
                           results[status_ids[k]].data));
        end
      wait_transfers(mask);
      for (int k = 0; k < LANES; k++)
        if (mask[k])
          lane_loaded[k] = 1'b1;
      settle(mask);
      clk_cycles(32);
    endtask

    task automatic read_back_tiles(logic [7:0] mask);
      int ids [$];
      for (int k = 0; k < LANES; k++)
        if (mask[k])
          for (int r = 0; r < 16; r++)
            if (r != REG_STATUS)
              ids.push_back(ring_post(1'b0, tile_node(k), r, 16'h0));
      foreach (ids[i])
        ring_wait(ids[i]);
    endtask

    task automatic startup();
      ring_registers_reset();
      for (int k = 0; k < LANES; k++) begin
        reset_lane(k);
        default_cfg(core_cfg[k]);
        lane_loaded[k] = 1'b0;
        source[k] = SRC_ZERO;
        source_start[k] = 0;
        models[k] = new(ffe_taps);
        may_start[k] = 1'b0;
        may_stop[k] = 1'b0;
        stop_loose[k] = 1'b0;
        ready_now[k] = 1'b0;
        activations[k] = 0;
        deactivations[k] = 0;
        use_case[k] = 1'b0;
      end
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      -> levels_changed;
      ring_cycles(3);
      ring_checking = 1'b1;
      check_pcs = 1'b1;
      ring_cycles(2);
      @(posedge ring_clk);
      #(ring_period * 0.3);
      ring_reset_release();
      #(clk_period * 3.3);
      rst_n = 1'b1;
      -> levels_changed;
      wait_transfers(8'hff);
      for (int k = 0; k < LANES; k++)
        lane_loaded[k] = 1'b1;
      settle(8'hff);
    endtask

    function automatic void random_cfg(output cfg_t cfg, input bit loop_en, input bit with_freq);
      cfg[REG_CTRL] = {4'h0, 4'($urandom_range(9, 2)), 4'($urandom_range(10, 4)), 3'b000, loop_en};
      cfg[1] = 16'($urandom_range(6, 0));
      cfg[2] = 16'($urandom_range(31, 12));
      cfg[3] = 16'($urandom_range(63, 58));
      cfg[4] = 16'($urandom_range(63, 61));
      cfg[REG_DFE] = 16'($urandom_range(12, 0));
      cfg[REG_THRESH] = 16'($urandom_range(90, 40));
      cfg[REG_FREQ] = with_freq ? 16'($urandom_range(1400, 0)) : 16'h0;
    endfunction

    task automatic cap_status_all(logic [7:0] mask, output logic [15:0] status [LANES]);
      for (int k = 0; k < LANES; k++)
        if (mask[k])
          capture_ids[k] = ring_post(1'b0, capture_node(k), CAP_STATUS, 16'h0);
      for (int k = 0; k < LANES; k++)
        if (mask[k]) begin
          ring_wait(capture_ids[k]);
          status[k] = results[capture_ids[k]].data;
          if (status[k][15:7] !== 9'h0)
            fail($sformatf("lane %0d CAP_STATUS %h has unused bits set", k, status[k]));
        end
    endtask

    function automatic string status_text(logic [15:0] status);
      return $sformatf("%h (OVERRUN %b PENDING %b CORE_RESET %b REFUSED %b READY %b DONE %b BUSY %b)", status,
                       status[ST_OVERRUN], status[ST_PENDING], status[ST_CORE_RESET], status[ST_REFUSED],
                       status[ST_READY], status[ST_DONE], status[ST_BUSY]);
    endfunction

    task automatic expect_status(int lane, logic [15:0] status, logic [15:0] expected, logic [15:0] care, string where);
      if ((status & care) !== (expected & care))
        fail($sformatf("lane %0d CAP_STATUS %s: %s, expected %h under mask %h", lane, where, status_text(status), expected, care));
    endtask

    // one firmware read of the same address on several lanes
    task automatic cap_read(logic [7:0] mask, int addr, output logic [63:0] words [LANES]);
      int status_ids [LANES];
      int data_ids [LANES][4];
      int addr_ids [LANES];
      logic [15:0] status [LANES];
      logic [7:0] waiting;
      int polls;
      for (int k = 0; k < LANES; k++)
        if (mask[k]) begin
          ring_write(capture_node(k), CAP_ADDR, 16'(addr));
          status_ids[k] = ring_post(1'b0, capture_node(k), CAP_STATUS, 16'h0);
          ready_now[k] = 1'b0;
        end
      for (int k = 0; k < LANES; k++)
        if (mask[k]) begin
          ring_wait(status_ids[k]);
          expect_status(k, results[status_ids[k]].data, 16'h0020, 16'h007d, $sformatf("right after a read request of %0d", addr));
        end
      waiting = mask;
      polls = 0;
      while (waiting != 8'h0) begin
        cap_status_all(waiting, status);
        for (int k = 0; k < LANES; k++)
          if (waiting[k] && !status[k][ST_PENDING]) begin
            waiting[k] = 1'b0;
            expect_status(k, status[k], 16'h0004, 16'h007d, $sformatf("when the read of %0d is served", addr));
            ready_now[k] = 1'b1;
          end else if (waiting[k]) begin
            expect_status(k, status[k], 16'h0020, 16'h007d, $sformatf("while the read of %0d is pending", addr));
          end
        polls++;
        if (polls > 30 && waiting != 8'h0) begin
          fail($sformatf("reads of %0d still pending on lanes %b", addr, waiting));
          return;
        end
      end
      for (int k = 0; k < LANES; k++)
        if (mask[k]) begin
          for (int i = 0; i < 4; i++)
            data_ids[k][i] = ring_post(1'b0, capture_node(k), CAP_DATA0 + i, 16'h0);
          addr_ids[k] = ring_post(1'b0, capture_node(k), CAP_ADDR, 16'h0);
        end
      for (int k = 0; k < LANES; k++)
        if (mask[k]) begin
          for (int i = 0; i < 4; i++) begin
            ring_wait(data_ids[k][i]);
            words[k][16*i +: 16] = results[data_ids[k][i]].data;
          end
          ring_wait(addr_ids[k]);
          if (results[addr_ids[k]].data !== 16'(addr))
            fail($sformatf("lane %0d CAP_ADDR reads %h after a request of %0d", k, results[addr_ids[k]].data, addr));
        end
    endtask

    // arm and follow the status bits until the capture is done
    task automatic cap_arm(logic [7:0] mask, logic [7:0] decision, bit wait_done = 1'b1);
      int status_ids [LANES];
      int arm_ids [LANES];
      logic [15:0] status [LANES];
      logic [7:0] waiting;
      int polls;
      for (int k = 0; k < LANES; k++)
        if (mask[k]) begin
          arm_ids[k] = ring_post(1'b1, capture_node(k), CAP_CTRL, {14'h0, decision[k], 1'b1});
          status_ids[k] = ring_post(1'b0, capture_node(k), CAP_STATUS, 16'h0);
          saw_busy[k] = 1'b0;
        end
      for (int k = 0; k < LANES; k++)
        if (mask[k]) begin
          ring_wait(status_ids[k]);
          arm_cycle[k] = ring_edge_cycle[sent_at[arm_ids[k]] + capture_node(k)];
          expect_status(k, results[status_ids[k]].data, 16'h0020, 16'h0078, "right after an arm");
        end
      if (!wait_done)
        return;
      // BUSY and DONE have separate synchronizers, so one read in passing may show
      // both or neither; two such reads in a row are wrong
      waiting = mask;
      polls = 0;
      for (int k = 0; k < LANES; k++)
        passing[k] = 0;
      while (waiting != 8'h0) begin
        cap_status_all(waiting, status);
        for (int k = 0; k < LANES; k++)
          if (waiting[k]) begin
            expect_status(k, status[k], 16'h0000, 16'h0058, "during a capture");
            if (status[k][ST_BUSY])
              saw_busy[k] = 1'b1;
            if (status[k][ST_BUSY] == status[k][ST_DONE] && !status[k][ST_PENDING]) begin
              passing[k]++;
              if (passing[k] > 1)
                fail($sformatf("lane %0d CAP_STATUS %s in two reads in a row", k, status_text(status[k])));
            end else begin
              passing[k] = 0;
            end
            if (!status[k][ST_PENDING] && !status[k][ST_BUSY] && status[k][ST_DONE]) begin
              expect_status(k, status[k], {13'h0, ready_now[k], 2'b10}, 16'h007f, "after a capture");
              done_cycle[k] = cyc;
              waiting[k] = 1'b0;
            end
          end
        polls++;
        if (polls > 60 && waiting != 8'h0) begin
          fail($sformatf("captures on lanes %b never completed", waiting));
          return;
        end
      end
    endtask

    // locate the capture window from the first word and check the others
    task automatic cap_check(int lane, bit decision, int addrs [$], logic [63:0] words [$], int first, int last, string what);
      int found [$];
      int keep [$];
      int base;
      logic [63:0] want;
      found = {};
      for (int c = first; c <= last; c++) begin
        if (decision)
          want = out_known[lane][c % HISTORY] ? {44'h0, out_history[lane][c % HISTORY]} : 64'hx;
        else
          want = {16'h0, adc_history[lane][c % HISTORY]};
        if (want === words[0])
          found.push_back(c - addrs[0]);
      end
      if (found.size() == 0) begin
        fail($sformatf("lane %0d %s capture: address %0d holds %h, which is no %s word of cycles %0d to %0d", lane, what,
                       addrs[0], words[0], decision ? "decision" : "ADC", first, last));
        return;
      end
      for (int i = 1; i < addrs.size(); i++) begin
        keep = {};
        foreach (found[j]) begin
          base = found[j] + addrs[i];
          if (decision)
            want = out_known[lane][base % HISTORY] ? {44'h0, out_history[lane][base % HISTORY]} : words[i];
          else
            want = {16'h0, adc_history[lane][base % HISTORY]};
          if (want === words[i])
            keep.push_back(found[j]);
        end
        if (keep.size() == 0) begin
          base = found[0] + addrs[i];
          fail($sformatf("lane %0d %s capture: address %0d holds %h, expected %h (window from address %0d)", lane, what,
                         addrs[i], words[i], decision ? {44'h0, out_history[lane][base % HISTORY]}
                                                      : {16'h0, adc_history[lane][base % HISTORY]}, addrs[0]));
          return;
        end
        found = keep;
      end
    endtask

    task automatic cap_read_check(logic [7:0] mask, logic [7:0] decision, int addrs [$], string what);
      logic [63:0] words [LANES];
      logic [63:0] collected [LANES][$];
      foreach (addrs[i]) begin
        cap_read(mask, addrs[i], words);
        for (int k = 0; k < LANES; k++)
          if (mask[k])
            collected[k].push_back(words[k]);
      end
      for (int k = 0; k < LANES; k++)
        if (mask[k])
          cap_check(k, decision[k], addrs, collected[k], decision[k] ? arm_cycle[k] - 16 : arm_cycle[k] - 1,
                    decision[k] ? done_cycle[k] - 256 - 13 : done_cycle[k] - 255, what);
    endtask

    task automatic load_case();
      string dir;
      for (int k = 0; k < LANES; k++) begin
        dir = $sformatf("%s/lane%0d", case_dir, k);
        file_info[0] = 32'hffff_ffff;
        $readmemh({dir, "/info.mem"}, file_info);
        if (file_info[0] == 32'hffff_ffff || file_info[0] > CASE_WORDS) begin
          fail($sformatf("case %s missing or longer than %0d words", dir, CASE_WORDS));
          return;
        end
        case_info[k] = file_info;
        case_words[k] = file_info[0];
        $readmemh({dir, "/cfg.mem"}, file_cfg);
        $readmemh({dir, "/adc.mem"}, file_adc, 0, case_words[k] - 1);
        $readmemh({dir, "/out.mem"}, file_out, 0, case_words[k] - 1);
        $readmemh({dir, "/tx.mem"}, file_tx);
        $readmemh($sformatf("%s/pcs%0d.mem", case_dir, k), file_pcs);
        case_cfg[k] = file_cfg;
        case_adc[k] = file_adc;
        case_out[k] = file_out;
        case_tx[k] = file_tx;
        case_pcs[k] = file_pcs;
      end
      $readmemh({case_dir, "/pcs_count.mem"}, case_pcs_count);
    endtask

    // after the lock point every transmitted symbol must come out once, in order
    task automatic check_delivery(int lane);
      int lock;
      int first_symbol;
      int after_lock;
      int total;
      int last;
      int offset;
      bit match;
      lock = case_info[lane][1];
      if (case_info[lane][3] != 0)
        fail($sformatf("lane %0d case reports %0d decision errors after lock", lane, case_info[lane][3]));
      first_symbol = 0;
      after_lock = 0;
      for (int i = 0; i < case_words[lane]; i++)
        if (i < lock)
          first_symbol += case_out[lane][i][19:16];
        else
          after_lock += case_out[lane][i][19:16];
      if (after_lock != case_info[lane][2])
        fail($sformatf("lane %0d: %0d symbols after lock in out.mem, info.mem says %0d", lane, after_lock, case_info[lane][2]));
      total = 8 * delivered[lane].size();
      last = first_symbol + after_lock;
      if (last > total)
        last = total;
      if (last - first_symbol < 64) begin
        fail($sformatf("lane %0d: only %0d symbols delivered after lock", lane, last - first_symbol));
        return;
      end
      offset = -1;
      for (int d = 0; d < 8 * CASE_WORDS - last && offset < 0; d++) begin
        match = 1'b1;
        for (int m = 0; m < 48 && match; m++)
          if (delivered[lane][(first_symbol + m) / 8][2*((first_symbol + m) % 8) +: 2]
              !== case_tx[lane][(first_symbol + m + d) / 8][2*((first_symbol + m + d) % 8) +: 2])
            match = 1'b0;
        if (match)
          offset = d;
      end
      if (offset < 0) begin
        fail($sformatf("lane %0d: the symbols delivered after lock are found nowhere in tx.mem", lane));
        return;
      end
      for (int j = first_symbol; j < last; j++)
        if (delivered[lane][j / 8][2*(j % 8) +: 2] !== case_tx[lane][(j + offset) / 8][2*((j + offset) % 8) +: 2]) begin
          fail($sformatf("lane %0d: delivered symbol %0d differs from transmitted symbol %0d", lane, j, j + offset));
          return;
        end
      $display("lane %0d: %0d symbols after lock at word %0d delivered in order", lane, last - first_symbol, lock);
    endtask

    // best alignment of delivered symbols first to last - 1 against tx.mem,
    // within span of centre
    function automatic int fit_offset(int lane, int first, int last, int centre, int span, output int best);
      int chosen;
      int count;
      chosen = centre;
      best = last - first + 1;
      for (int offset = centre - span; offset <= centre + span; offset++) begin
        count = 0;
        for (int j = first; j < last && count < best; j++)
          if (j + offset < 0 || delivered[lane][j / 8][2*(j % 8) +: 2]
                                !== case_tx[lane][(j + offset) / 8][2*((j + offset) % 8) +: 2])
            count++;
        if (count < best) begin
          best = count;
          chosen = offset;
        end
      end
      return chosen;
    endfunction

    // Decisions may be wrong, but every block of words after the lock point
    // must fit the transmitted symbols at one alignment, so no symbol is lost
    // or repeated. The case finds its lock point on blocks of 256 words, so
    // the blocks start 256 words later.
    task automatic check_alignment(int lane, inout int errors_total);
      localparam int BLOCK_WORDS = 128;
      localparam int SETTLE_WORDS = 256;
      int lock;
      int first_symbol;
      int after_lock;
      int last;
      int offset;
      int start;
      int stop;
      int block_offset;
      int block_errors;
      int blocks;
      int errors_after;
      lock = case_info[lane][1];
      if (lock >= case_words[lane]) begin
        fail($sformatf("lane %0d: the case states no lock point", lane));
        return;
      end
      first_symbol = 0;
      after_lock = 0;
      for (int i = 0; i < case_words[lane]; i++)
        if (i < lock)
          first_symbol += case_out[lane][i][19:16];
        else
          after_lock += case_out[lane][i][19:16];
      if (after_lock != case_info[lane][2])
        fail($sformatf("lane %0d: %0d symbols after lock in out.mem, info.mem says %0d", lane, after_lock, case_info[lane][2]));
      last = first_symbol + after_lock;
      if (last > 8 * delivered[lane].size())
        last = 8 * delivered[lane].size();
      if (case_words[lane] - lock < SETTLE_WORDS + BLOCK_WORDS) begin
        fail($sformatf("lane %0d: only %0d words after lock", lane, case_words[lane] - lock));
        return;
      end

      start = first_symbol;
      for (int i = lock; i < lock + SETTLE_WORDS; i++)
        start += case_out[lane][i][19:16];
      if (last - start < 1024) begin
        fail($sformatf("lane %0d: only %0d symbols delivered from word %0d", lane, last - start, lock + SETTLE_WORDS));
        return;
      end
      offset = fit_offset(lane, start, start + 1024, 0, 64, block_errors);
      blocks = 0;
      for (int w = lock + SETTLE_WORDS; w < case_words[lane] && start < last; w += BLOCK_WORDS) begin
        stop = start;
        for (int i = w; i < w + BLOCK_WORDS && i < case_words[lane]; i++)
          stop += case_out[lane][i][19:16];
        if (stop > last)
          stop = last;
        block_offset = fit_offset(lane, start, stop, offset, 16, block_errors);
        if (block_offset != offset || 2 * block_errors > stop - start) begin
          fail($sformatf("lane %0d: symbols %0d to %0d (words %0d on) fit transmitted symbols at offset %0d with %0d errors, the lock point at offset %0d",
                         lane, start, stop - 1, w, block_offset, block_errors, offset));
          return;
        end
        blocks++;
        start = stop;
      end

      void'(fit_offset(lane, first_symbol, last, offset, 0, errors_after));
      errors_total += errors_after;
      $display("lane %0d: %0d symbols after lock at word %0d, one alignment (%0d) in %0d blocks from word %0d, %0d decision errors after lock",
               lane, last - first_symbol, lock, offset, blocks, lock + SETTLE_WORDS, errors_after);
    endtask

    task automatic run_workload(bit sustained = 1'b0);
      cfg_t cfgs [LANES];
      int shortest;
      int longest;
      int decision_errors;
      decision_errors = 0;
      load_case();
      startup();
      for (int k = 0; k < LANES; k++)
        for (int r = 0; r < 8; r++)
          cfgs[k][r] = case_cfg[k][r];
      configure(8'hff, cfgs);

      shortest = CASE_WORDS;
      longest = 0;
      for (int k = 0; k < LANES; k++) begin
        shortest = (case_words[k] < shortest) ? case_words[k] : shortest;
        longest = (case_words[k] > longest) ? case_words[k] : longest;
      end
      @(negedge clk);
      for (int k = 0; k < LANES; k++) begin
        source[k] = SRC_CASE;
        source_start[k] = cyc + 2;
        case_first[k] = cyc + 2;
        use_case[k] = 1'b1;
        delivered[k] = {};
      end
      window_first = case_first[0] + 15;
      window_last = window_first + shortest - 1;
      while (cyc < case_first[0] + 15 + longest + 2) begin
        @(negedge clk);
        for (int k = 0; k < LANES; k++)
          if (cyc == case_first[k] + 15 + case_words[k])
            use_case[k] = 1'b0;
      end

      $display("FIGURE pcs_bits %0d", window_bits);
      $display("FIGURE pcs_cycles %0d", shortest);
      $display("throughput %.2f Gb/s", real'(window_bits) * 1.0625 / real'(shortest));

      for (int k = 0; k < LANES; k++) begin
        if (delivered[k].size() < case_pcs_count[k])
          fail($sformatf("lane %0d delivered %0d words, pcs%0d.mem holds %0d", k, delivered[k].size(), k, case_pcs_count[k]));
        for (int i = 0; i < case_pcs_count[k] && i < delivered[k].size(); i++)
          if (delivered[k][i] !== case_pcs[k][i]) begin
            fail($sformatf("lane %0d pcs word %0d is %h, pcs%0d.mem has %h", k, i, delivered[k][i], k, case_pcs[k][i]));
            break;
          end
        if (sustained)
          check_alignment(k, decision_errors);
        else
          check_delivery(k);
      end
      if (sustained)
        $display("FIGURE decision_errors %0d", decision_errors);
      if (model_mismatches > 0)
        fail($sformatf("the bench's own lane model differs from out.mem in %0d words", model_mismatches));
    endtask

    // At the specified ring period the core answers each step of the handshake
    // within one ring cycle, so every transfer from an idle tile takes the same
    // number of ring cycles, whatever the phase of clk. Each tile's FFE0 is
    // written with its own value and STATUS read in the 12 ring cycles after.
    task automatic measure_transfers(int repeats);
      int ids [$];
      int id;
      int length;
      int first_length;
      for (int r = 0; r < repeats; r++)
        for (int k = 0; k < LANES; k++) begin
          ring_write(tile_node(k), REG_FFE0, tile_regs[k][REG_FFE0]);
          for (int i = 0; i < 12; i++)
            ids.push_back(ring_post(1'b0, tile_node(k), REG_STATUS, 16'h0));
        end
      first_length = -1;
      for (int r = 0; r < repeats; r++)
        for (int k = 0; k < LANES; k++) begin
          length = 0;
          for (int i = 0; i < 12; i++) begin
            id = ids.pop_front();
            ring_wait(id);
            if (results[id].data[1] && length == i)
              length = i + 1;
          end
          if (length == 0 || length == 12)
            fail($sformatf("tile %0d: COPY_BUSY is set in the first %0d of 12 ring cycles after a write", k, length));
          else if (first_length < 0)
            first_length = length;
          else if (length != first_length)
            fail($sformatf("tile %0d: a transfer keeps COPY_BUSY for %0d ring cycles, the first one for %0d", k, length,
                           first_length));
        end
      $display("every configuration transfer keeps COPY_BUSY for %0d ring cycles", first_length);
    endtask

    task automatic run_ring();
      int ids [$];
      int node;
      logic [15:0] value;
      logic [15:0] cap_addr [LANES];
      logic [15:0] cap_data [LANES][4];
      logic [15:0] status [LANES];
      logic [63:0] words [LANES];
      cfg_t cfgs [LANES];
      startup();

      // reset values, every address of every node, back to back
      ids = {};
      for (int n = 0; n < NODES; n++)
        for (int a = 0; a < 16; a++)
          ids.push_back(ring_post(1'b0, n, a, 16'($urandom)));
      foreach (ids[i]) begin
        ring_wait(ids[i]);
        node = i / 16;
        if (node % 2 == 0 && ((i % 16) <= CAP_STATUS || (i % 16) >= CAP_DATA0) && results[ids[i]].data !== 16'h0)
          fail($sformatf("lane %0d capture register %0d reads %h after reset, expected 0", node / 2, i % 16, results[ids[i]].data));
        if (node % 2 == 1 && (i % 16) == REG_STATUS && results[ids[i]].data !== 16'h0)
          fail($sformatf("tile %0d STATUS reads %h after start-up, expected 0", node / 2, results[ids[i]].data));
      end

      measure_transfers(10);

      // every tile register, including STATUS and unmapped addresses
      for (int k = 0; k < LANES; k++)
        for (int a = 0; a < 16; a++)
          ring_write(tile_node(k), a, (a == REG_CTRL) ? 16'($urandom) & 16'hfffe : 16'($urandom));
      read_back_tiles(8'hff);
      wait_transfers(8'hff);
      read_back_tiles(8'hff);

      // configurations in use: zero input shows h1, THRESH and FREQ, data shows the rest
      for (int k = 0; k < LANES; k++) begin
        random_cfg(cfgs[k], 1'b1, 1'b1);
        cfgs[k][REG_FFE0] = 16'(k);
        synth_setup(k, 100 * k, 9, 2, -1);
      end
      configure(8'hff, cfgs);
      clk_cycles(200);
      for (int k = 0; k < LANES; k++)
        set_source(k, SRC_SYNTH);
      clk_cycles(300);

      // frames for a second macro, taken frames and idle frames
      ids = {};
      for (int i = 0; i < 40; i++)
        ids.push_back(ring_post(1'($urandom), $urandom_range(63, 16), $urandom_range(15, 0), 16'($urandom)));
      for (int i = 0; i < 20; i++)
        ids.push_back(ring_post(1'($urandom), $urandom_range(63, 0), $urandom_range(15, 0), 16'($urandom), 0, 1'b1));
      for (int i = 0; i < 20; i++)
        ids.push_back(ring_post(1'($urandom), $urandom_range(63, 0), $urandom_range(15, 0), 16'($urandom), 0,
                                1'($urandom), 1'b0, 1'b1));
      foreach (ids[i])
        ring_wait(ids[i]);
      read_back_tiles(8'hff);

      // capture node registers
      for (int k = 0; k < LANES; k++)
        cap_addr[k] = 16'($urandom_range(255, 0));
      for (int k = 0; k < LANES; k++) begin
        cap_read(8'(1 << k), int'(cap_addr[k]), words);
        for (int i = 0; i < 4; i++)
          cap_data[k][i] = words[k][16*i +: 16];
      end
      ids = {};
      for (int k = 0; k < LANES; k++) begin
        ring_write(capture_node(k), CAP_CTRL, 16'hfffe);
        ids.push_back(ring_post(1'b0, capture_node(k), CAP_CTRL, 16'h0));
        ring_write(capture_node(k), CAP_STATUS, 16'hffff);
        for (int i = 0; i < 4; i++)
          ring_write(capture_node(k), CAP_DATA0 + i, 16'($urandom));
        ring_write(capture_node(k), 3, 16'hffff);
        for (int a = 8; a < 16; a++)
          ring_write(capture_node(k), a, 16'($urandom));
      end
      foreach (ids[i]) begin
        ring_wait(ids[i]);
        if (results[ids[i]].data !== 16'h0002)
          fail($sformatf("lane %0d CAP_CTRL reads %h after writing fffe, expected 0002", i, results[ids[i]].data));
      end
      ring_drain();
      cap_status_all(8'hff, status);
      for (int k = 0; k < LANES; k++) begin
        expect_status(k, status[k], 16'h0004, 16'h007f, "after writes to every capture register");
        ids = {};
        for (int a = 0; a < 16; a++)
          ids.push_back(ring_post(1'b0, capture_node(k), a, 16'h0));
        foreach (ids[a]) begin
          ring_wait(ids[a]);
          value = results[ids[a]].data;
          if (a == CAP_CTRL && value !== 16'h0002)
            fail($sformatf("lane %0d CAP_CTRL reads %h, expected 0002", k, value));
          if (a == CAP_ADDR && value !== cap_addr[k])
            fail($sformatf("lane %0d CAP_ADDR reads %h, expected %h", k, value, cap_addr[k]));
          if (a >= CAP_DATA0 && a < CAP_DATA0 + 4 && value !== cap_data[k][a - CAP_DATA0])
            fail($sformatf("lane %0d CAP_DATA%0d reads %h, expected %h after an ignored write", k, a - CAP_DATA0, value,
                           cap_data[k][a - CAP_DATA0]));
        end
        ring_write(capture_node(k), CAP_CTRL, 16'h0000);
      end

      // an addressed frame is taken, so no later node acts on it (hops wrap after 16);
      // each tile gets its own FFE0 again, which differs from every other tile's
      for (int n = 0; n < NODES; n++) begin
        if (n % 2 == 1)
          ring_write(n, REG_FFE0, tile_regs[n / 2][REG_FFE0]);
        else
          ring_write(n, 3, 16'($urandom));
        ring_write(n, 9, 16'($urandom));
      end
      ring_drain();
      read_back_tiles(8'hff);
      for (int k = 0; k < LANES; k++) begin
        ids = {};
        ids.push_back(ring_post(1'b0, capture_node(k), CAP_ADDR, 16'h0));
        ids.push_back(ring_post(1'b0, capture_node(k), CAP_CTRL, 16'h0));
        ring_wait(ids[0]);
        ring_wait(ids[1]);
        if (results[ids[0]].data !== cap_addr[k] || results[ids[1]].data !== 16'h0)
          fail($sformatf("lane %0d CAP_ADDR %h CAP_CTRL %h after frames addressed to other nodes, expected %h 0000", k,
                         results[ids[0]].data, results[ids[1]].data, cap_addr[k]));
      end
      cap_status_all(8'hff, status);
      for (int k = 0; k < LANES; k++)
        expect_status(k, status[k], 16'h0004, 16'h007f, "after frames addressed to other nodes");
      wait_transfers(8'hff);
      clk_cycles(100);
    endtask

    task automatic start_traffic(logic [7:0] mask, bit with_freq = 1'b0);
      cfg_t cfgs [LANES];
      for (int k = 0; k < LANES; k++) begin
        random_cfg(cfgs[k], 1'b1, with_freq);
        synth_setup(k, 140 * k, $urandom_range(11, 7), $urandom_range(3, 1), -$urandom_range(2, 0));
      end
      configure(mask, cfgs);
      for (int k = 0; k < LANES; k++)
        if (mask[k])
          set_source(k, SRC_SYNTH);
      clk_cycles(200);
    endtask

    task automatic run_capture();
      int spread [$];
      startup();
      start_traffic(8'hff);

      cap_arm(8'hff, 8'haa);
      for (int k = 0; k < LANES; k++)
        if (!saw_busy[k] && ring_period * 40.0 < 256.0 * clk_period)
          fail($sformatf("lane %0d never showed BUSY during its capture", k));
      spread = {0, 255, 1, 128, 37, 200, 254, 64, 100, 3, 170, 77};
      cap_read_check(8'hff, 8'haa, spread, "first");

      cap_arm(8'hff, 8'h55);
      spread = {0, 255, 2, 129, 50, 222, 31, 99};
      cap_read_check(8'hff, 8'h55, spread, "second");
      clk_cycles(50);
    endtask

    task automatic poll_until(int lane, logic [15:0] want, logic [15:0] care, int limit, string what);
      logic [15:0] status [LANES];
      for (int i = 0; i < limit; i++) begin
        cap_status_all(8'(1 << lane), status);
        if ((status[lane] & care) === (want & care))
          return;
      end
      fail($sformatf("lane %0d CAP_STATUS %s never showed %h under mask %h (%s)", lane, status_text(status[lane]), want, care, what));
    endtask

    task automatic run_capture_conflict();
      logic [15:0] status [LANES];
      logic [63:0] words [LANES];
      logic [63:0] first_words [$];
      logic [63:0] read_word;
      int addrs [$];
      int old_base;
      int new_base;
      int cut;
      int id;
      int last_reset_cycle;
      int ids [$];
      int slot;
      int arm_ids;
      startup();
      start_traffic(8'hff);

      // read during a capture: served after the capture's last write
      cap_arm(8'h01, 8'h00, 1'b0);
      poll_until(0, 16'h0001, 16'h0021, 40, "capture running, arm accepted");
      ring_write(capture_node(0), CAP_ADDR, 16'd200);
      cap_status_all(8'h01, status);
      expect_status(0, status[0], 16'h0020, 16'h007c, "right after a read request during a capture");
      while (status[0][ST_PENDING]) begin
        if (status[0][ST_BUSY] == 1'b0 && status[0][ST_PENDING])
          expect_status(0, status[0], 16'h0020, 16'h007c, "read waiting for the capture to end");
        else
          expect_status(0, status[0], 16'h0021, 16'h007d, "read during a capture");
        cap_status_all(8'h01, status);
      end
      expect_status(0, status[0], 16'h0006, 16'h007f, "read served after the capture");
      ready_now[0] = 1'b1;
      done_cycle[0] = cyc;
      for (int i = 0; i < 4; i++) begin
        id = ring_post(1'b0, capture_node(0), CAP_DATA0 + i, 16'h0);
        ring_wait(id);
        read_word[16*i +: 16] = results[id].data;
      end
      cap_read(8'h01, 0, words);
      first_words = {words[0]};
      cap_read(8'h01, 255, words);
      first_words.push_back(words[0]);
      addrs = {0, 255};
      cap_check(0, 1'b0, addrs, first_words, arm_cycle[0] - 1, done_cycle[0] - 255, "read-during-capture");
      cap_read(8'h01, 200, words);
      if (words[0] !== read_word)
        fail($sformatf("lane 0: the read of 200 issued during the capture returned %h, the capture holds %h", read_word, words[0]));

      // arm during a capture: restart at address 0 with the new source
      cap_arm(8'h20, 8'h00, 1'b0);
      poll_until(5, 16'h0001, 16'h0021, 40, "first capture running");
      cap_arm(8'h20, 8'h20);
      addrs = {0, 255, 1, 7, 128, 250, 254};
      cap_read_check(8'h20, 8'h20, addrs, "restarted");

      // a command while another is pending is dropped, and OVERRUN stays until CAP_STATUS is written
      cap_arm(8'h40, 8'h00);
      cap_read(8'h40, 17, words);
      first_words = {words[6]};
      ring_write(capture_node(6), CAP_ADDR, 16'd100);
      ring_write(capture_node(6), CAP_ADDR, 16'd17);
      cap_status_all(8'h40, status);
      expect_status(6, status[6], 16'h0060, 16'h007d, "after a read request and a second one behind it");
      poll_until(6, 16'h0044, 16'h007d, 30, "first read served, second dropped");
      id = ring_post(1'b0, capture_node(6), CAP_ADDR, 16'h0);
      ring_wait(id);
      if (results[id].data !== 16'd17)
        fail($sformatf("lane 6 CAP_ADDR reads %h after a dropped request of 17, expected 0011", results[id].data));
      for (int i = 0; i < 4; i++) begin
        id = ring_post(1'b0, capture_node(6), CAP_DATA0 + i, 16'h0);
        ring_wait(id);
        read_word[16*i +: 16] = results[id].data;
      end
      cap_status_all(8'h40, status);
      expect_status(6, status[6], 16'h0046, 16'h007f, "with OVERRUN standing");
      ring_write(capture_node(6), CAP_STATUS, 16'h0000);
      cap_status_all(8'h40, status);
      expect_status(6, status[6], 16'h0006, 16'h007f, "after a write to CAP_STATUS");
      cap_read(8'h40, 100, words);
      if (words[6] !== read_word)
        fail($sformatf("lane 6: the read kept under overrun returned %h, address 100 holds %h", read_word, words[6]));
      if (words[6] === first_words[0])
        fail("lane 6: addresses 100 and 17 hold the same word, so the overrun case shows nothing");
      void'(ring_post(1'b1, capture_node(6), CAP_CTRL, 16'h0001));
      ring_write(capture_node(6), CAP_ADDR, 16'd5);
      cap_status_all(8'h40, status);
      expect_status(6, status[6], 16'h0060, 16'h0078, "after an arm and a read request behind it");
      poll_until(6, 16'h0042, 16'h007b, 60, "capture done, read dropped");
      ring_write(capture_node(6), CAP_STATUS, 16'h0040);
      cap_status_all(8'h40, status);
      expect_status(6, status[6], 16'h0002, 16'h007b, "after a second write to CAP_STATUS");

      // core reset during a capture, with a read in flight, and commands during the reset
      cap_arm(8'h10, 8'h00);
      cap_read(8'h10, 0, words);
      first_words = {words[4]};
      cap_read(8'h10, 255, words);
      first_words.push_back(words[4]);
      addrs = {0, 255};
      cap_check(4, 1'b0, addrs, first_words, arm_cycle[4] - 1, done_cycle[4] - 255, "first");
      old_base = -1;
      for (int c = arm_cycle[4] - 1; c <= done_cycle[4]; c++)
        if ({16'h0, adc_history[4][c % HISTORY]} === first_words[0] && old_base < 0)
          old_base = c;
      // the read on lane 2 reaches its node about 100 clk cycles into the capture on lane 4
      ring_drain();
      slot = rcyc + 3;
      id = ring_post(1'b1, capture_node(4), CAP_CTRL, 16'h0001, slot);
      arm_ids = ring_post(1'b1, capture_node(2), CAP_ADDR, 16'd9,
                          slot + capture_node(4) - capture_node(2) + 1 + int'(100.0 * clk_period / ring_period));
      ring_wait(id);
      arm_cycle[4] = ring_edge_cycle[sent_at[id] + capture_node(4)];
      id = arm_ids;
      while (!sent_at.exists(id))
        @(negedge ring_clk);
      wait_ring_edge(sent_at[id] + capture_node(2));
      #(ring_period * 0.1);
      core_reset_assert();
      last_reset_cycle = cyc;
      zero_lanes(8'hff);
      poll_until(1, 16'h0010, 16'h0010, 20, "core reset seen");
      poll_until(3, 16'h0010, 16'h0010, 20, "core reset seen");
      ring_write(capture_node(1), CAP_ADDR, 16'd3);
      ring_write(capture_node(3), CAP_CTRL, 16'h0001);
      poll_until(1, 16'h0018, 16'h007d, 20, "read during the core reset refused");
      poll_until(3, 16'h0018, 16'h007b, 20, "arm during the core reset refused");
      poll_until(2, 16'h0018, 16'h007d, 20, "read pending at the core reset refused");
      poll_until(4, 16'h0010, 16'h007b, 20, "capture stopped by the core reset");
      for (int k = 1; k < 3; k++) begin
        ids = {};
        for (int a = CAP_ADDR; a < CAP_DATA0 + 4; a++)
          ids.push_back(ring_post(1'b0, capture_node(k), a, 16'h0));
        foreach (ids[i])
          ring_wait(ids[i]);
        if (results[ids[0]].data !== ((k == 1) ? 16'd3 : 16'd9))
          fail($sformatf("lane %0d CAP_ADDR reads %h after a refused request", k, results[ids[0]].data));
        for (int i = 3; i < 7; i++)
          if (results[ids[i]].data !== 16'h0)
            fail($sformatf("lane %0d CAP_DATA%0d reads %h with READY 0", k, i - 3, results[ids[i]].data));
      end
      ring_cycles(4);
      release_core_reset();
      restart_lanes_after_core_reset();
      for (int k = 1; k < 5; k++)
        poll_until(k, (k == 4) ? 16'h0000 : 16'h0008, 16'h007b, 20, "after the core reset");

      addrs = {0, 1, 2, 5, 10, 20, 40, 60, 80, 120, 160, 200, 240, 255};
      cut = -1;
      new_base = -1;
      foreach (addrs[i]) begin
        cap_read(8'h10, addrs[i], words);
        if (i == 0) begin
          for (int c = arm_cycle[4] - 1; c <= last_reset_cycle; c++)
            if ({16'h0, adc_history[4][c % HISTORY]} === words[4] && new_base < 0)
              new_base = c;
          if (new_base < 0)
            fail($sformatf("lane 4: address 0 holds %h, no ADC word of the interrupted capture", words[4]));
        end else if (cut < 0 && new_base >= 0 && {16'h0, adc_history[4][(new_base + addrs[i]) % HISTORY]} === words[4]) begin
          if (new_base + addrs[i] > last_reset_cycle)
            fail($sformatf("lane 4: address %0d holds a word from after the core reset", addrs[i]));
        end else if ({16'h0, adc_history[4][(old_base + addrs[i]) % HISTORY]} === words[4]) begin
          cut = addrs[i];
        end else begin
          fail($sformatf("lane 4: address %0d holds %h, from neither the interrupted nor the earlier capture", addrs[i], words[4]));
        end
      end
      if (cut < 0)
        fail("lane 4: the capture interrupted by the core reset seems to have completed");
      cap_read(8'h0e, 7, words);
      for (int k = 1; k < 4; k++)
        set_source(k, SRC_SYNTH);
      clk_cycles(200);
    endtask

    task automatic ring_burst(int count, bit writes);
      int lane;
      int r;
      for (int i = 0; i < count; i++) begin
        lane = $urandom_range(LANES - 1, 0);
        r = $urandom_range(7, 0);
        if (writes && i % 3 == 0)
          ring_write(tile_node(lane), r, tile_regs[lane][r]);
        else
          void'(ring_post(1'b0, tile_node(lane), r, 16'h0, ring_rst_n ? -1 : 0));
      end
    endtask

    task automatic expect_tile_status(logic [7:0] mask, logic [15:0] want, string where);
      int ids [LANES];
      for (int k = 0; k < LANES; k++)
        if (mask[k])
          ids[k] = ring_post(1'b0, tile_node(k), REG_STATUS, 16'h0);
      for (int k = 0; k < LANES; k++)
        if (mask[k]) begin
          ring_wait(ids[k]);
          if (results[ids[k]].data !== want)
            fail($sformatf("tile %0d STATUS %s reads %h, expected %h", k, where, results[ids[k]].data, want));
        end
    endtask

    // the release falls early in a ring cycle, so a frame posted now meets the first ring edge after it
    task automatic release_core_reset();
      prepare_restart();
      @(posedge ring_clk);
      #(ring_period * away_from_edges(10, 40));
      rst_n = 1'b1;
      -> levels_changed;
    endtask

    // the release falls early in a ring cycle, so the next three frames meet edges 1, 2 and 3
    task automatic release_ring_reset();
      for (int k = 0; k < LANES; k++) begin
        may_stop[k] = 1'b1;
        stop_loose[k] = 1'b1;
        default_cfg(core_cfg[k]);
      end
      @(posedge ring_clk);
      #(ring_period * away_from_edges(10, 40));
      ring_reset_release();
    endtask

    // lanes may start as soon as the core reset ends, with what the ring registers hold
    function automatic void prepare_restart();
      for (int k = 0; k < LANES; k++) begin
        lane_loaded[k] = 1'b0;
        may_start[k] = tile_regs[k][REG_CTRL][0];
        for (int r = 0; r < 8; r++)
          core_cfg[k][r] = tile_regs[k][r];
      end
    endfunction

    task automatic restart_lanes_after_core_reset();
      wait_transfers(8'hff);
      for (int k = 0; k < LANES; k++)
        lane_loaded[k] = 1'b1;
      settle(8'hff);
    endtask

    task automatic stop_lanes_after_ring_reset();
      for (int k = 0; k < LANES; k++) begin
        may_stop[k] = 1'b1;
        stop_loose[k] = 1'b1;
        default_cfg(core_cfg[k]);
      end
      wait_transfers(8'hff);
      settle(8'hff);
    endtask

    task automatic resume_traffic(logic [7:0] mask);
      clk_cycles(32);
      for (int k = 0; k < LANES; k++)
        if (mask[k] && tile_regs[k][REG_CTRL][0])
          set_source(k, SRC_SYNTH);
    endtask

    task automatic run_resets();
      int ids [$];
      int first;
      logic [15:0] status [LANES];
      cfg_t cfgs [LANES];
      startup();
      start_traffic(8'hff);

      // core reset alone, in mid-traffic
      $display("%.1f ns: core reset alone in mid-traffic", $realtime);
      ring_burst(40, 1'b1);
      clk_cycles($urandom_range(120, 20));
      core_reset_assert();
      zero_lanes(8'hff);
      ring_cycles(3);
      expect_tile_status(8'hff, 16'h0003, "during the core reset");
      cap_status_all(8'hff, status);
      for (int k = 0; k < LANES; k++)
        expect_status(k, status[k], 16'h0010, 16'h007f, "during the core reset");
      read_back_tiles(8'hff);
      ring_drain();
      release_core_reset();
      first = rcyc + 1;
      ids = {};
      ids.push_back(ring_post(1'b0, tile_node(0), REG_STATUS, 16'h0, first));
      ids.push_back(ring_post(1'b1, capture_node(0), CAP_CTRL, 16'h0001, first));
      ids.push_back(ring_post(1'b0, capture_node(0), CAP_STATUS, 16'h0, first));
      foreach (ids[i])
        ring_wait(ids[i]);
      if (results[ids[0]].data !== 16'h0003)
        fail($sformatf("tile 0 STATUS in the first ring cycle after the core reset reads %h, expected 0003", results[ids[0]].data));
      expect_status(0, results[ids[2]].data, 16'h0008, 16'h006b, "just after an arm in the first ring cycle after the core reset");
      restart_lanes_after_core_reset();
      cap_status_all(8'h01, status);
      expect_status(0, status[0], 16'h0008, 16'h007f, "after the refused arm");
      read_back_tiles(8'hff);
      resume_traffic(8'hff);
      clk_cycles(400);

      // ring reset alone, in mid-traffic: the core runs on, frames are lost
      $display("%.1f ns: ring reset alone in mid-traffic", $realtime);
      ring_burst(60, 1'b1);
      ring_cycles($urandom_range(30, 5));
      @(posedge ring_clk);
      #(ring_period * away_from_edges(10, 90));
      ring_reset_assert();
      ring_burst(10, 1'b0);
      clk_cycles(150);
      ring_drain();
      zero_lanes(8'hff);
      release_ring_reset();
      first = rcyc + 1;
      ids = {};
      ids.push_back(ring_post(1'b1, tile_node(3), REG_FFE0, 16'h0015, first));
      ids.push_back(ring_post(1'b1, tile_node(3), 3, 16'h0025, first));
      ids.push_back(ring_post(1'b1, tile_node(3), REG_DFE, 16'h0007, first));
      foreach (ids[i])
        ring_wait(ids[i]);
      if (!lost.exists(ids[0]) || !lost.exists(ids[1]) || lost.exists(ids[2]))
        fail("frames at the first three ring edges after the ring reset: the bench lost track of them");
      stop_lanes_after_ring_reset();
      read_back_tiles(8'hff);
      expect_tile_status(8'hff, 16'h0000, "after the ring reset");
      for (int k = 0; k < LANES; k++)
        random_cfg(cfgs[k], 1'b1, 1'b0);
      configure(8'hff, cfgs);
      resume_traffic(8'hff);
      clk_cycles(400);

      // core reset in test mode, in mid-traffic
      $display("%.1f ns: core reset in test mode", $realtime);
      @(negedge clk);
      test_mode = 1'b1;
      -> levels_changed;
      ring_burst(40, 1'b1);
      clk_cycles($urandom_range(120, 20));
      core_reset_assert();
      zero_lanes(8'hff);
      ring_cycles(3);
      expect_tile_status(8'hff, 16'h0003, "during a core reset in test mode");
      cap_status_all(8'hff, status);
      for (int k = 0; k < LANES; k++)
        expect_status(k, status[k], 16'h0010, 16'h007f, "during a core reset in test mode");
      ring_drain();
      release_core_reset();
      restart_lanes_after_core_reset();
      read_back_tiles(8'hff);
      resume_traffic(8'hff);
      clk_cycles(300);

      // ring reset in test mode: frames at the first ring edges after the release are taken
      $display("%.1f ns: ring reset in test mode", $realtime);
      ring_burst(40, 1'b1);
      ring_cycles($urandom_range(30, 5));
      @(posedge ring_clk);
      #(ring_period * away_from_edges(10, 90));
      ring_reset_assert();
      clk_cycles(150);
      ring_drain();
      zero_lanes(8'hff);
      release_ring_reset();
      first = rcyc + 1;
      ids = {};
      ids.push_back(ring_post(1'b1, capture_node(0), CAP_CTRL, 16'h0002, first));
      ids.push_back(ring_post(1'b1, tile_node(5), REG_DFE, 16'h0009, first));
      ids.push_back(ring_post(1'b0, capture_node(0), CAP_CTRL, 16'h0, first));
      foreach (ids[i])
        ring_wait(ids[i]);
      if (lost.exists(ids[0]) || lost.exists(ids[1]) || lost.exists(ids[2]))
        fail("frames at the first three ring edges after a ring reset in test mode: the bench lost track of them");
      if (results[ids[2]].data !== 16'h0002)
        fail($sformatf("lane 0 CAP_CTRL reads %h after a write at the first ring edge after a ring reset in test mode, expected 0002",
                       results[ids[2]].data));
      stop_lanes_after_ring_reset();
      read_back_tiles(8'hff);
      expect_tile_status(8'hff, 16'h0000, "after the ring reset in test mode");
      for (int k = 0; k < LANES; k++)
        random_cfg(cfgs[k], 1'b1, 1'b0);
      configure(8'hff, cfgs);
      resume_traffic(8'hff);
      clk_cycles(300);
      @(negedge clk);
      test_mode = 1'b0;
      -> levels_changed;
      clk_cycles(100);
    endtask

    task automatic run_reset_min();
      cfg_t cfgs [LANES];
      logic [15:0] status [LANES];
      int lane;
      startup();
      start_traffic(8'hff, 1'b1);
      for (int scenario = 0; scenario < 3; scenario++) begin
        lane = $urandom_range(LANES - 1, 0);
        if (scenario != 1)
          cap_arm(8'(1 << lane), 8'($urandom_range(1, 0) << lane), 1'b0);
        ring_burst(30, 1'b1);
        clk_cycles($urandom_range(200, 1));
        #(clk_period * away_from_edges(5, 95));
        $display("reset scenario %0d at %.3f ns: %s", scenario, $realtime, scenario == 0 ? "rst_n" : scenario == 1 ? "ring_rst_n" : "both");
        if (scenario == 1)
          for (int k = 0; k < LANES; k++) begin
            may_stop[k] = 1'b1;
            stop_loose[k] = 1'b1;
            default_cfg(core_cfg[k]);
          end
        fork
          begin
            if (scenario != 1) begin
              core_reset_assert();
              #(core_reset_min);
              prepare_restart();
              rst_n = 1'b1;
              -> levels_changed;
            end
          end
          begin
            if (scenario != 0) begin
              ring_reset_assert();
              #(ring_reset_min);
              ring_reset_release();
            end
          end
          zero_lanes(8'hff);
        join
        ring_drain();
        if (scenario == 0) begin
          restart_lanes_after_core_reset();
        end else begin
          for (int k = 0; k < LANES; k++) begin
            default_cfg(core_cfg[k]);
            if (scenario == 2) begin
              lane_loaded[k] = 1'b0;
            end else begin
              may_stop[k] = 1'b1;
              stop_loose[k] = 1'b1;
            end
          end
          wait_transfers(8'hff);
          for (int k = 0; k < LANES; k++)
            lane_loaded[k] = 1'b1;
          settle(8'hff);
          read_back_tiles(8'hff);
          if (scenario == 2) begin
            cap_status_all(8'hff, status);
            for (int k = 0; k < LANES; k++)
              expect_status(k, status[k], 16'h0000, 16'h007f, "after both resets");
          end
          for (int k = 0; k < LANES; k++)
            random_cfg(cfgs[k], 1'b1, 1'b1);
          configure(8'hff, cfgs);
        end
        expect_tile_status(8'hff, 16'h0000, "after the reset");
        read_back_tiles(8'hff);
        resume_traffic(8'hff);
        clk_cycles(300);
      end
      cap_arm(8'h81, 8'h80);
      cap_read_check(8'h81, 8'h80, '{0, 255, 77}, "after the resets");
    endtask

    // the ring reset falls in a chosen ring cycle of each tile's transfer
    task automatic run_reset_transfer();
      cfg_t old_cfg [LANES];
      cfg_t new_cfg [LANES];
      int span;
      int ids [$];
      int slot_of [int];
      int slot;
      int ctrl_slot;
      int edge_reset;
      int offset [LANES];
      int groups;
      bit outcome [LANES];
      request_t plan [$];
      request_t r;
      startup();

      // length of one transfer, seen from the ring
      ids = {};
      ring_drain();
      ring_write(tile_node(0), REG_FFE0, 16'h0003);
      for (int i = 0; i < 30; i++)
        ids.push_back(ring_post(1'b0, tile_node(0), REG_STATUS, 16'h0));
      span = -1;
      foreach (ids[i]) begin
        ring_wait(ids[i]);
        if (span < 0 && results[ids[i]].data[1] == 1'b0)
          span = i + 1;
      end
      $display("one configuration transfer takes %0d ring cycles", span);
      if (span < 1) begin
        fail("COPY_BUSY never fell after a single write");
        return;
      end
      groups = (span + 8) / 8;
      if (groups < 2)
        groups = 2;

      for (int direction = 0; direction < 2; direction++)
        for (int group = 0; group < groups; group++) begin
          for (int k = 0; k < LANES; k++) begin
            random_cfg(old_cfg[k], direction == 1, 1'b0);
            random_cfg(new_cfg[k], direction == 0, 1'b0);
            if (direction == 1) begin
              for (int i = 1; i < 8; i++)
                new_cfg[k][i] = old_cfg[k][i];
              new_cfg[k][REG_CTRL][7:4] = old_cfg[k][REG_CTRL][7:4] ^ 4'h3;
              new_cfg[k][REG_CTRL][11:8] = old_cfg[k][REG_CTRL][11:8] ^ 4'h1;
            end else begin
              new_cfg[k][1] = old_cfg[k][1] ^ 16'h0001;
              new_cfg[k][REG_THRESH] = old_cfg[k][REG_THRESH] ^ 16'h0010;
              new_cfg[k][REG_DFE] = old_cfg[k][REG_DFE] ^ 16'h0020;
            end
            offset[k] = 1 + group * 8 + k;
          end
          configure(8'hff, old_cfg);
          zero_lanes(8'hff);
          ring_drain();

          // one CTRL write per tile lands offset[k] edges before the reset
          edge_reset = rcyc + 120;
          slot_of.delete();
          plan = {};
          for (int k = 0; k < LANES; k++) begin
            ctrl_slot = edge_reset - offset[k] - tile_node(k);
            slot_of[ctrl_slot] = k;
            r.frame = {1'b1, 1'b1, 1'b0, 6'(tile_node(k)), 4'(REG_CTRL), new_cfg[k][REG_CTRL]};
            r.earliest = ctrl_slot;
            plan.push_back(r);
          end
          if (direction == 0)
            for (int k = 0; k < LANES; k++) begin
              ctrl_slot = edge_reset - offset[k] - tile_node(k);
              slot = ctrl_slot - 1;
              for (int i = 7; i >= 1; i--) begin
                while (slot_of.exists(slot))
                  slot--;
                slot_of[slot] = k;
                r.frame = {1'b1, 1'b1, 1'b0, 6'(tile_node(k)), 4'(i), new_cfg[k][i]};
                r.earliest = slot;
                plan.push_back(r);
              end
            end
          plan.sort(x) with (x.earliest);
          foreach (plan[i])
            void'(ring_post(plan[i].frame.write, plan[i].frame.hops, plan[i].frame.addr, plan[i].frame.data, plan[i].earliest));
          for (int k = 0; k < LANES; k++) begin
            if (direction == 0) begin
              core_cfg[k] = new_cfg[k];
              may_start[k] = 1'b1;
            end else begin
              may_stop[k] = 1'b1;
            end
          end
          wait_ring_edge(edge_reset - 1);
          #(ring_period * away_from_edges(10, 90));
          ring_reset_assert();
          clk_cycles(80);
          for (int k = 0; k < LANES; k++) begin
            outcome[k] = (lane_state[k] == ACTIVE) != (direction == 0);
            may_start[k] = 1'b0;
            may_stop[k] = 1'b0;
            $display("direction %s, tile %0d, reset %0d ring cycles after the CTRL write: %s configuration in use",
                     direction == 0 ? "on" : "off", k, offset[k], outcome[k] ? "old" : "new");
          end

          // the configuration in use must be exactly the old or the new one
          for (int k = 0; k < LANES; k++)
            set_source(k, SRC_SYNTH);
          clk_cycles(400);
          zero_lanes(8'hff);
          release_ring_reset();
          stop_lanes_after_ring_reset();
          read_back_tiles(8'hff);
        end
    endtask

    // packer: leftovers across idle periods and core resets
    task automatic run_packer();
      cfg_t cfgs [LANES];
      logic [7:0] mask;
      startup();
      for (int k = 0; k < LANES; k++) begin
        random_cfg(cfgs[k], 1'b1, 1'b0);
        cfgs[k][REG_FREQ] = 16'(1535 - 97 * k);
        cfgs[k][REG_DFE] = 16'(14 + k);
        cfgs[k][REG_THRESH] = 16'(50 + 3 * k);
        synth_setup(k, 300 + 90 * k, 9, 2, -1);
      end

      // presets beyond the integrator limits, a backward drift that holds the
      // phase at -1, and the largest gains, which saturate the proportional
      // step upwards. Only with a proportional shift of 14 does the step also
      // reach its negative limit on this channel.
      cfgs[1][REG_FREQ] = 16'h0800;
      cfgs[2][REG_FREQ] = 16'h07ff;
      cfgs[3][REG_FREQ] = 16'h0ed4;
      cfgs[6][REG_CTRL] = 16'h0ff1;
      cfgs[7][REG_CTRL] = 16'h0ff1;
      cfgs[2][REG_CTRL][7:4] = 4'd14;
      cfgs[4][REG_CTRL][7:4] = 4'd14;
      configure(8'hff, cfgs);
      clk_cycles(300);
      for (int round = 0; round < 8; round++) begin
        mask = 8'($urandom_range(255, 0)) | 8'(1 << round) | 8'(1 << ((round + 3) % 8));
        for (int k = 0; k < LANES; k++)
          if (!mask[k] && round % 2 == 1)
            set_source(k, SRC_SYNTH);
        clk_cycles($urandom_range(300, 50));
        stop_lanes(mask);
        clk_cycles($urandom_range(100, 1));
        // even rounds start their lanes on live traffic
        if (round % 2 == 0)
          for (int k = 0; k < LANES; k++)
            if (mask[k])
              set_source(k, SRC_SYNTH);
        configure(mask, cfgs, round % 2 == 0);
        clk_cycles($urandom_range(200, 20));
        zero_lanes(8'hff);
      end
      @(posedge clk);
      #(clk_period * 0.3);
      core_reset_assert();
      #(core_reset_min);
      release_core_reset();
      restart_lanes_after_core_reset();
      for (int k = 0; k < LANES; k++) begin
        $display("lane %0d started %0d times and stopped %0d times", k, activations[k], deactivations[k]);
        if (activations[k] < 4)
          fail($sformatf("lane %0d started only %0d times", k, activations[k]));
      end
      clk_cycles(100);
    endtask
  endclass

  // run selection

  initial begin
    int watchdog_us;
    #0.002;
    watchdog_us = 100;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($urandom(seed));
    core_reset_min = (4.0 * ring_period > 40.0) ? 4.0 * ring_period : 40.0;
    ring_reset_min = (4.0 * ring_period > 4.0 * clk_period) ? 4.0 * ring_period : 4.0 * clk_period;
    $display("test %s: clk %.3f ns, ring_clk %.3f ns, FFE_TAPS %0d, seed %0d", test, clk_period, ring_period, ffe_taps, seed);
    fork
      begin
        #(watchdog_us * 1000.0);
        steps.fail($sformatf("watchdog: test %s still running after %0d us", test, watchdog_us));
      end
    join_none
    case (test)
      "workload": steps.run_workload();
      "sustained": steps.run_workload(1'b1);
      "ring": steps.run_ring();
      "capture": steps.run_capture();
      "capture_conflict": steps.run_capture_conflict();
      "resets": steps.run_resets();
      "reset_min": steps.run_reset_min();
      "reset_transfer": steps.run_reset_transfer();
      "packer": steps.run_packer();
      default: steps.fail($sformatf("unknown test %s", test));
    endcase
    steps.ring_drain();
    steps.clk_cycles(20);
    $display("test %s done at %.1f ns, %0d clk cycles", test, $realtime, cyc);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d error(s)", errors);
    $finish;
  end

endmodule
