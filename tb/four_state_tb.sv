`timescale 1ns/1ps

// compile with -DTOP_LEVEL for alkaid_cdr, without it for cdr_lane
`ifdef TOP_LEVEL
`define LEVEL_NAME "alkaid_cdr"
`define TILE(k) dut.lanes[k].tile
`else
`define LEVEL_NAME "cdr_lane"
`define TILE(k) dut
`endif

// reduction XOR, because Icarus 13 returns wrong results from $isunknown on a
// concatenation of port nets
`define UNKNOWN(value) ((^(value)) === 1'bx)

module four_state_tb;

`ifdef TOP_LEVEL
  localparam int LANES = 8;
`else
  localparam int LANES = 1;
`endif

  localparam int ADC_BITS = 48 * LANES;
  localparam int REPORT_LIMIT = 12;

  // scenario
  string scenario = "default";
  real core_fall_ns = 0.1;
  real ring_fall_ns = 0.1;
  real core_hold_ns = 40.0;
  real ring_hold_ns = 40.0;
  real ring_phase_ns = 3.7;
  int cycles = 1500;
  int seed = 1;

  // ports
  logic                clk = 1'b0;
  logic                ring_clk = 1'b0;
  logic                rst_n = 1'b1;
  logic                ring_rst_n = 1'b1;
  logic [ADC_BITS-1:0] adc_data = '0;
  logic                ring_in_valid = 1'b0;
  logic                ring_in_write = 1'b0;
  logic                ring_in_taken = 1'b0;
  logic [5:0]          ring_in_hops = 6'd0;
  logic [3:0]          ring_in_addr = 4'd0;
  logic [15:0]         ring_in_data = 16'd0;
  logic                ring_out_valid;
  logic                ring_out_write;
  logic                ring_out_taken;
  logic [5:0]          ring_out_hops;
  logic [3:0]          ring_out_addr;
  logic [15:0]         ring_out_data;
  logic [3:0]          scan_out;

`ifdef TOP_LEVEL
  logic [127:0]        pcs_data;
  logic [7:0]          pcs_valid;

  alkaid_cdr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .adc_data       (adc_data),
    .pcs_data       (pcs_data),
    .pcs_valid      (pcs_valid),
`else
  logic [15:0]         sym_data;
  logic [3:0]          sym_count;

  cdr_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .adc_data       (adc_data),
    .sym_data       (sym_data),
    .sym_count      (sym_count),
`endif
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

  // loop registers and lane state of every tile
  logic signed [21:0] phase [LANES];
  logic signed [19:0] freq [LANES];
  logic               held [LANES];
  logic               lane_active [LANES];

  for (genvar k = 0; k < LANES; k++) begin : watch
    assign phase[k] = `TILE(k).phase_loop.phase;
    assign freq[k] = `TILE(k).filter.freq;
    assign held[k] = `TILE(k).phase_loop.held;
    assign lane_active[k] = `TILE(k).config_registers.lane_active;
  end

  // settings
  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("core_fall_ns=%f", core_fall_ns));
    void'($value$plusargs("ring_fall_ns=%f", ring_fall_ns));
    void'($value$plusargs("core_hold_ns=%f", core_hold_ns));
    void'($value$plusargs("ring_hold_ns=%f", ring_hold_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
  end

  // clocks, 941 ps and 10 ns, asynchronous
  initial begin
    #0.001;
    forever begin
      #0.470 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  initial begin
    #0.001;
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
      #5.0;
    end
  end

  // resets, each held for its own length from its own fall
  initial begin
    #0.001;
    #(core_fall_ns);
    rst_n = 1'b0;
    #(core_hold_ns);
    rst_n = 1'b1;
  end

  initial begin
    #0.001;
    #(ring_fall_ns);
    ring_rst_n = 1'b0;
    #(ring_hold_ns);
    ring_rst_n = 1'b1;
  end

  // random known ADC words, changed away from the capturing edge
  int unsigned rng;

  initial rng = 32'h9e3779b9 ^ seed;

  function automatic logic [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  always @(negedge clk) begin
    for (int b = 0; b < ADC_BITS; b += 16)
      adc_data[b +: 16] = random32() >> 8;
  end

  // checking starts at the first edge of each clock after its reset fell,
  // because that edge clears the domain
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  bit core_released = 1'b0;
  bit ring_released = 1'b0;
  longint core_samples = 0;
  longint ring_samples = 0;
  int unknowns = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      core_checking <= 1'b1;
    if (core_checking && rst_n === 1'b1)
      core_released <= 1'b1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0)
      ring_checking <= 1'b1;
    if (ring_checking && ring_rst_n === 1'b1)
      ring_released <= 1'b1;
  end

  function automatic string phase_of_run(input bit released);
    return released ? "after release" : "during reset";
  endfunction

  function automatic void unknown(input string name, input string value, input bit released);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("UNKNOWN at %0.3f ns (%s): %s = %s", $realtime, phase_of_run(released), name, value);
    if (unknowns == REPORT_LIMIT)
      $display("further unknown samples are counted but not printed");
  endfunction

  // core-domain outputs and loop registers, sampled mid-cycle
  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
`ifdef TOP_LEVEL
      if (`UNKNOWN(pcs_valid))
        unknown("pcs_valid", $sformatf("%b", pcs_valid), core_released);
      if (`UNKNOWN(pcs_data))
        unknown("pcs_data", $sformatf("%h", pcs_data), core_released);
`else
      if (`UNKNOWN(sym_count))
        unknown("sym_count", $sformatf("%b", sym_count), core_released);
      if (`UNKNOWN(sym_data))
        unknown("sym_data", $sformatf("%h", sym_data), core_released);
`endif
      for (int k = 0; k < LANES; k++) begin
        if (`UNKNOWN(phase[k]))
          unknown($sformatf("tile %0d phase", k), $sformatf("%b", phase[k]), core_released);
        if (`UNKNOWN(freq[k]))
          unknown($sformatf("tile %0d freq", k), $sformatf("%b", freq[k]), core_released);
        if (`UNKNOWN(held[k]))
          unknown($sformatf("tile %0d held", k), $sformatf("%b", held[k]), core_released);
      end
    end
  end

  // ring outputs, the frame fields are defined only in a valid frame
  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_samples++;
      if (`UNKNOWN({ring_out_valid, ring_out_write, ring_out_taken}))
        unknown("ring_out valid/write/taken", $sformatf("%b", {ring_out_valid, ring_out_write, ring_out_taken}),
                ring_released);
      if (ring_out_valid !== 1'b0 && `UNKNOWN({ring_out_hops, ring_out_addr, ring_out_data}))
        unknown("ring_out hops/addr/data", $sformatf("%h/%h/%h", ring_out_hops, ring_out_addr, ring_out_data),
                ring_released);
    end
  end

  // coverage of the run, so that an idle design cannot pass
  bit active_seen [LANES];
  bit phase_moved [LANES];
  bit output_seen [LANES];
  int frames_out = 0;
  int reads_answered = 0;

  always @(negedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (lane_active[k] === 1'b1)
        active_seen[k] = 1'b1;
      if (phase[k] !== 22'sd0 && !`UNKNOWN(phase[k]))
        phase_moved[k] = 1'b1;
`ifdef TOP_LEVEL
      if (core_released && pcs_valid[k] === 1'b1)
        output_seen[k] = 1'b1;
`else
      if (core_released && sym_count !== 4'd0 && !`UNKNOWN(sym_count))
        output_seen[k] = 1'b1;
`endif
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released && ring_out_valid === 1'b1) begin
      frames_out++;
      if (ring_out_write === 1'b0 && ring_out_taken === 1'b1)
        reads_answered++;
    end
  end

  // ring frames, driven between ring edges
  task automatic send(input bit write, input int hops, input int addr, input logic [15:0] data);
    @(negedge ring_clk);
    {ring_in_valid, ring_in_write, ring_in_taken, ring_in_hops, ring_in_addr, ring_in_data} =
      {1'b1, write, 1'b0, 6'(hops), 4'(addr), data};
  endtask

  task automatic idle();
    @(negedge ring_clk);
    {ring_in_valid, ring_in_write, ring_in_taken, ring_in_hops, ring_in_addr, ring_in_data} = '0;
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // CTRL: LOOP_EN, KP 4, KI 2; FREQ preset 100
  localparam logic [15:0] CTRL_VALUE = 16'h0241;
  localparam logic [15:0] FREQ_VALUE = 16'd100;

  initial begin : traffic
    // a write while the ring domain is in reset, to be discarded
    wait (ring_rst_n === 1'b0);
    ring_cycles(1);
    send(1'b1, 1, 0, CTRL_VALUE);
    idle();

    // the third ring edge after both releases is the first that accepts a frame
    wait (core_released && ring_released);
    ring_cycles(4);

`ifdef TOP_LEVEL
    // tile k sits at hop 2k+1, lane k's capture node at hop 2k
    for (int k = 0; k < LANES; k++) begin
      send(1'b1, 2 * k + 1, 7, FREQ_VALUE);
      send(1'b1, 2 * k + 1, 0, CTRL_VALUE);
    end
    send(1'b1, 0, 0, 16'h0003);
    send(1'b1, 4, 0, 16'h0001);
    for (int k = 0; k < LANES; k++)
      send(1'b0, 2 * k, 2, 16'd0);
    send(1'b0, 15, 8, 16'd0);
    send(1'b1, 20, 3, 16'h1234);
    idle();
    ring_cycles(30);

    // read back captured words once the captures are done
    send(1'b1, 0, 1, 16'd3);
    send(1'b1, 4, 1, 16'd200);
    idle();
    ring_cycles(6);
    for (int a = 0; a < 8; a++) begin
      send(1'b0, 0, a, 16'd0);
      send(1'b0, 4, a, 16'd0);
    end
    forever begin
      for (int k = 0; k < LANES; k++) begin
        send(1'b0, 2 * k + 1, 8, 16'd0);
        send(1'b0, 2 * k, 2, 16'd0);
      end
      idle();
      ring_cycles(10);
    end
`else
    send(1'b1, 0, 7, FREQ_VALUE);
    send(1'b1, 0, 0, CTRL_VALUE);
    send(1'b0, 0, 8, 16'd0);
    send(1'b0, 0, 0, 16'd0);
    send(1'b0, 0, 9, 16'd0);
    send(1'b1, 3, 2, 16'h00aa);
    forever begin
      for (int a = 0; a < 10; a++)
        send(1'b0, 0, a, 16'd0);
      idle();
      ring_cycles(10);
    end
`endif
  end

  // end of run
  initial begin : finish
    string gaps;
    wait (core_released && ring_released);
    repeat (cycles) @(posedge clk);
    @(negedge clk);

    gaps = "";
    for (int k = 0; k < LANES; k++) begin
      if (!active_seen[k])
        gaps = {gaps, $sformatf(" tile %0d never active;", k)};
      else if (!phase_moved[k])
        gaps = {gaps, $sformatf(" tile %0d phase never left 0;", k)};
      if (!output_seen[k])
        gaps = {gaps, $sformatf(" lane %0d output never carried symbols;", k)};
    end
    if (reads_answered == 0)
      gaps = {gaps, " no read frame came back;"};

    $display("core samples %0d, ring samples %0d, frames out %0d, reads answered %0d", core_samples, ring_samples,
             frames_out, reads_answered);
    if (unknowns == 0 && gaps == "")
      $display("FOUR-STATE PASS level=%s scenario=%s unknown=0", `LEVEL_NAME, scenario);
    else if (unknowns == 0)
      $display("FOUR-STATE FAIL level=%s scenario=%s unknown=0 incomplete run:%s", `LEVEL_NAME, scenario, gaps);
    else
      $display("FOUR-STATE FAIL level=%s scenario=%s unknown=%0d%s", `LEVEL_NAME, scenario, unknowns, gaps);
    $finish;
  end

endmodule
