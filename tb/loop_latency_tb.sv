`timescale 1ns/1ps

// Loop latency of alkaid_cdr measured on its eight lanes. Lane 0 is the
// reference and lane 7 a control, both fed the same words as every other
// lane. Lanes 1 to 6 each see one word changed, at a different position.
module loop_latency_tb;

  localparam int LANES = 8;
  localparam int REFERENCE = 0;
  localparam int CONTROL = 7;

  // CTRL: LOOP_EN, KP 4, KI 4. With KP 4 the proportional term equals e and
  // never reaches its limit, so any change of e moves the phase.
  localparam logic [15:0] CTRL_VALUE = 16'h0441;

  int seed = 1;
  int first_word = 24;
  int word_spacing = 5;
  int tail_cycles = 80;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic [383:0] adc_data = '0;
  logic [127:0] pcs_data;
  logic [7:0]   pcs_valid;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic         ring_in_taken = 1'b0;
  logic [5:0]   ring_in_hops = 6'd0;
  logic [3:0]   ring_in_addr = 4'd0;
  logic [15:0]  ring_in_data = 16'd0;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_taken;
  logic [5:0]   ring_out_hops;
  logic [3:0]   ring_out_addr;
  logic [15:0]  ring_out_data;
  logic [3:0]   scan_out;

  alkaid_cdr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .adc_data       (adc_data),
    .pcs_data       (pcs_data),
    .pcs_valid      (pcs_valid),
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // observed registers of every lane
  logic [47:0]        adc_word [LANES];
  logic signed [15:0] error [LANES];
  logic signed [21:0] phase [LANES];
  logic signed [19:0] freq [LANES];
  logic               lane_active [LANES];

  for (genvar k = 0; k < LANES; k++) begin : watch
    assign adc_word[k] = dut.lanes[k].adc_register.adc_word;
    assign error[k] = dut.lanes[k].tile.detector.error;
    assign phase[k] = dut.lanes[k].tile.phase_loop.phase;
    assign freq[k] = dut.lanes[k].tile.filter.freq;
    assign lane_active[k] = dut.lanes[k].tile.config_registers.lane_active;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("first_word=%d", first_word));
    void'($value$plusargs("word_spacing=%d", word_spacing));
  end

  // clocks
  initial begin
    #0.001;
    forever begin
      #0.470 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  initial begin
    #3.701;
    forever begin
      ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
      #5.0;
    end
  end

  // words
  int unsigned rng;
  bit data_on = 1'b0;
  int word_index = -1;

  initial rng = 32'h2545f491 ^ seed;

  function automatic logic [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int perturbed_word(input int lane);
    return first_word + (lane - 1) * word_spacing;
  endfunction

  // Only samples 2 to 7 of a word change. Samples 0 and 1 also reach the
  // previous word's interpolator window and FFE pre-cursor, so changing them
  // would move the previous word's detector sum, one cycle early.
  always @(negedge clk) begin
    logic [47:0] word;
    word = '0;
    if (data_on) begin
      word_index++;
      word = {random32(), random32()} >> 16;
    end
    for (int k = 0; k < LANES; k++) begin
      adc_data[48*k +: 48] = word;
      if (data_on && k != REFERENCE && k != CONTROL && word_index == perturbed_word(k))
        adc_data[48*k +: 48] = word ^ {{6{6'b100000}}, 12'd0};
    end
  end

  // first edge at which each lane's registers differ from the reference lane
  longint edges = 0;
  longint word_edge [LANES];
  longint error_edge [LANES];
  longint loop_edge [LANES];

  initial begin
    for (int k = 0; k < LANES; k++) begin
      word_edge[k] = -1;
      error_edge[k] = -1;
      loop_edge[k] = -1;
    end
  end

  always @(posedge clk)
    edges++;

  always @(negedge clk) begin
    if (data_on) begin
      for (int k = 0; k < LANES; k++) begin
        if (word_edge[k] < 0 && adc_word[k] !== adc_word[REFERENCE])
          word_edge[k] = edges;
        if (error_edge[k] < 0 && error[k] !== error[REFERENCE])
          error_edge[k] = edges;
        if (loop_edge[k] < 0 && (phase[k] !== phase[REFERENCE] || freq[k] !== freq[REFERENCE]))
          loop_edge[k] = edges;
      end
    end
  end

  // ring frames
  task automatic send(input int hops, input int addr, input logic [15:0] data);
    @(negedge ring_clk);
    {ring_in_valid, ring_in_write, ring_in_taken, ring_in_hops, ring_in_addr, ring_in_data} =
      {1'b1, 1'b1, 1'b0, 6'(hops), 4'(addr), data};
  endtask

  task automatic idle();
    @(negedge ring_clk);
    {ring_in_valid, ring_in_write, ring_in_taken, ring_in_hops, ring_in_addr, ring_in_data} = '0;
  endtask

  function automatic bit all_active();
    for (int k = 0; k < LANES; k++)
      if (lane_active[k] !== 1'b1)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit loop_state_equal(input int k);
    return phase[k] === phase[REFERENCE] && freq[k] === freq[REFERENCE];
  endfunction

  initial begin : run
    int latency;
    int best;
    int changed;
    string problems;

    // resets for 40 ns, the minimum for both
    #0.101;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #40.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    // every lane active on zero input, where the phase stays 0 and the
    // integrator at its preset of 0, so that the lanes start the data alike
    // whatever cycle each became active in
    for (int k = 0; k < LANES; k++)
      send(2 * k + 1, 0, CTRL_VALUE);
    idle();
    for (int wait_cycles = 0; !all_active(); wait_cycles++) begin
      if (wait_cycles == 1000) begin
        $display("LOOP-LATENCY ERROR lanes not all active after 1000 cycles");
        $finish;
      end
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
    for (int k = 0; k < LANES; k++)
      if (!loop_state_equal(k) || phase[k] !== 22'sd0) begin
        $display("LOOP-LATENCY ERROR lane %0d does not start at phase 0 with the reference integrator", k);
        $finish;
      end

    @(posedge clk);
    data_on = 1'b1;
    wait (word_index == perturbed_word(CONTROL - 1) + tail_cycles);
    @(posedge clk);

    // A changed word can leave its own detector sum as it was, because the
    // Mueller-Muller terms can cancel, and the loop then first moves on a later
    // word's sum. The smallest latency over the lanes is therefore the loop's.
    problems = "";
    if (word_edge[CONTROL] >= 0 || error_edge[CONTROL] >= 0 || loop_edge[CONTROL] >= 0)
      problems = {problems, " control lane differs from the reference;"};
    best = -1;
    changed = 0;
    for (int k = 1; k < CONTROL; k++) begin
      if (word_edge[k] < 0) begin
        problems = {problems, $sformatf(" lane %0d word never captured;", k)};
        continue;
      end
      if (loop_edge[k] < 0) begin
        $display("lane %0d: word %0d captured at edge %0d, loop registers unchanged", k, perturbed_word(k),
                 word_edge[k]);
        continue;
      end
      if (loop_edge[k] < word_edge[k] || (error_edge[k] >= 0 && error_edge[k] < word_edge[k])) begin
        problems = {problems, $sformatf(" lane %0d differs before its changed word;", k)};
        continue;
      end
      latency = int'(loop_edge[k] - word_edge[k]);
      changed++;
      $display("lane %0d: word %0d captured at edge %0d, detector sum differs after %0d, loop registers after %0d",
               k, perturbed_word(k), word_edge[k], error_edge[k] - word_edge[k], latency);
      if (best < 0 || latency < best)
        best = latency;
    end
    if (changed == 0)
      problems = {problems, " no changed word reached the loop registers;"};

    if (problems != "")
      $display("LOOP-LATENCY ERROR%s", problems);
    else
      $display("LOOP-LATENCY %0d lanes=%0d", best, changed);
    $finish;
  end

endmodule
