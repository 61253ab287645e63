`timescale 1ns/1ps

module reset_traffic_tb;

  localparam int MAX_WORDS = 1 << 17;
  localparam int ADDR_CTRL = 0;
  localparam int ADDR_FREQ = 7;
  localparam int ADDR_STATUS = 8;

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

  cdr_lane dut (.*);

  real    clk_period;
  real    clk_high;
  real    ring_period;
  int     resets;
  string  case_name;
  logic [48:0] adc_mem [0:MAX_WORDS-1];
  logic [16:0] cfg_mem [0:7];
  int     words;
  int     word_index;
  longint unsigned rng_state;

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    clk_period = 0.941;
    ring_period = 10.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("ring_ns=%f", ring_period));
    clk_high = real'(longint'(clk_period * 500.0)) / 1000.0;
    fork
      forever begin
        #(clk_high);
        clk = 1'b1;
        #(clk_period - clk_high);
        clk = 1'b0;
      end
      begin
        #(0.37 * ring_period + 0.113);
        forever begin
          ring_clk = ~ring_clk;
          #(ring_period / 2.0);
        end
      end
    join_none
  end

  // case words in a loop, also while the core is in reset
  always @(negedge clk) begin
    if (words > 0) begin
      adc_data = adc_mem[word_index][47:0];
      word_index = (word_index + 1) % words;
    end
  end

  // ring access
  task automatic ring_frame(input logic write, input int addr, input logic [15:0] data);
    @(negedge ring_clk);
    {ring_in_valid, ring_in_write, ring_in_taken, ring_in_hops, ring_in_addr, ring_in_data} =
      {1'b1, write, 1'b0, 6'd0, 4'(addr), data};
  endtask

  task automatic ring_idle();
    @(negedge ring_clk);
    {ring_in_valid, ring_in_write, ring_in_taken, ring_in_hops, ring_in_addr, ring_in_data} = '0;
  endtask

  task automatic ring_write(input int addr, input logic [15:0] data);
    ring_frame(1'b1, addr, data);
    ring_idle();
  endtask

  // the frame sent at one falling edge comes back before the next one
  task automatic wait_status();
    bit clear;
    clear = 0;
    ring_frame(1'b0, ADDR_STATUS, 16'h0000);
    for (int i = 0; i < 200 && !clear; i++) begin
      ring_frame(1'b0, ADDR_STATUS, 16'h0000);
      clear = ring_out_valid && ring_out_taken && ring_out_data == 16'h0000;
    end
    ring_idle();
    if (!clear) begin
      $display("RESET-TRAFFIC FAIL: STATUS does not clear at %0.3f ns", $realtime);
      $finish;
    end
  endtask

  task automatic read_all();
    for (int a = 0; a < 9; a++)
      ring_frame(1'b0, a, 16'h0000);
    ring_idle();
  endtask

  task automatic core_reset();
    realtime length;
    length = 40.0 + real'(random_below(60000)) / 1000.0;
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  initial begin
    int seed;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    adc_data = '0;
    {ring_in_valid, ring_in_write, ring_in_taken, ring_in_hops, ring_in_addr, ring_in_data} = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    words = 0;
    word_index = 0;
    resets = 120;
    void'($value$plusargs("resets=%d", resets));
    rng_state = 64'h2545f4914f6cdd1d;
    if ($value$plusargs("seed=%d", seed))
      rng_state = rng_state ^ (longint'(seed) * 64'h9e3779b97f4a7c15);

    // case words and settings
    case_name = "lock";
    void'($value$plusargs("case=%s", case_name));
    for (int i = 0; i < MAX_WORDS; i++)
      adc_mem[i] = 49'h1000000000000;
    for (int i = 0; i < 8; i++)
      cfg_mem[i] = 17'h10000;
    $readmemh({"tests/cases/", case_name, "/adc.mem"}, adc_mem);
    $readmemh({"tests/cases/", case_name, "/cfg.mem"}, cfg_mem);
    while (words < MAX_WORDS && !adc_mem[words][48])
      words++;
    if (words == 0 || cfg_mem[7][16]) begin
      $display("RESET-TRAFFIC FAIL: tests/cases/%s cannot be read", case_name);
      $finish;
    end

    // start-up
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(6.0 * ring_period);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    for (int a = 1; a < 8; a++)
      ring_write(a, cfg_mem[a][15:0]);
    ring_write(ADDR_CTRL, cfg_mem[ADDR_CTRL][15:0]);
    wait_status();

    // Every second reset lands in the first cycles after the lane restarts
    // from the reset before it, while the detector has no valid word yet,
    // because only such a reset shuts the integrator gate once the reset term
    // is lost. The others are placed at random in locked traffic, each after
    // a new preset that the next restart loads.
    for (int n = 0; n < resets; n++) begin
      if (n % 2 == 0) begin
        ring_write(ADDR_FREQ, 16'(random_below(2048) - 512));
        wait_status();
        repeat (300 + random_below(3000)) @(posedge clk);
        read_all();
        repeat (random_below(200)) @(posedge clk);
      end else begin
        wait (dut.lane_active);
        repeat (random_below(12)) @(negedge clk);
      end
      #(real'(random_below(int'(clk_period * 1000.0))) / 1000.0);
      core_reset();
      if (n % 2 == 1)
        wait_status();
    end
    repeat (2000) @(posedge clk);
    read_all();
    repeat (100) @(posedge clk);
    $display("RESET-TRAFFIC DONE: %0d core resets", resets);
    $finish;
  end

  initial begin
    #(2.0e6);
    $display("RESET-TRAFFIC FAIL: watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
