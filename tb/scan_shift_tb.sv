`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = 4;
  localparam int PatternBits = 128;
  localparam int Search = 32;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  // shift mode, both clocks at 100 MHz and in phase
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

`ifdef TOP
  wire [127:0] pcs_data;
  wire [7:0]   pcs_valid;
`else
  wire [15:0]  sym_data;
  wire [3:0]   sym_count;
`endif
  wire         ring_out_valid;
  wire         ring_out_write;
  wire         ring_out_taken;
  wire [5:0]   ring_out_hops;
  wire [3:0]   ring_out_addr;
  wire [15:0]  ring_out_data;

`ifdef TOP
  alkaid_cdr dut (
    .clk(clk), .rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),
    .adc_data(384'd0), .pcs_data(pcs_data), .pcs_valid(pcs_valid),
`else
  cdr_lane dut (
    .clk(clk), .rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),
    .adc_data(48'd0), .sym_data(sym_data), .sym_count(sym_count),
`endif
    .ring_in_valid(1'b0), .ring_in_write(1'b0), .ring_in_taken(1'b0),
    .ring_in_hops(6'd0), .ring_in_addr(4'd0), .ring_in_data(16'd0),
    .ring_out_valid(ring_out_valid), .ring_out_write(ring_out_write), .ring_out_taken(ring_out_taken),
    .ring_out_hops(ring_out_hops), .ring_out_addr(ring_out_addr), .ring_out_data(ring_out_data),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  int length [Chains];
  int inversions [Chains];
  string clock_name [Chains];
  int cycles;
  bit stream [];
  logic observed [];
  bit [30:0] prbs;

  // a walking 1, a walking 0, then a 31-bit PRBS that differs by chain
  function automatic bit marker_bit(int index);
    if (index == 8) return 1'b1;
    if (index < 24) return 1'b0;
    if (index == 32) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int failures;
    int longest;
    failures = 0;
    longest = 0;

    for (int chain = 0; chain < Chains; chain++) begin
      int value_length;
      int value_inversions;
      string value_clock;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value_length) ||
          !$value$plusargs($sformatf("inversions%0d=%%d", chain), value_inversions) ||
          !$value$plusargs($sformatf("clock%0d=%%s", chain), value_clock)) begin
        $display("SCAN FAIL chain %0d: length, inversions or clock not given", chain);
        $finish;
      end
      length[chain] = value_length;
      inversions[chain] = value_inversions;
      clock_name[chain] = value_clock;
      if (value_length > longest) longest = value_length;
    end
    cycles = longest + PatternBits;

    stream = new[Chains * cycles];
    observed = new[Chains * cycles];
    for (int chain = 0; chain < Chains; chain++) begin
      prbs = 31'h1234567 + 31'(chain) * 31'h0101_0101;
      for (int index = 0; index < cycles; index++) begin
        if (index < 48) begin
          stream[chain * cycles + index] = marker_bit(index);
        end else begin
          prbs = {prbs[29:0], prbs[30] ^ prbs[27]};
          stream[chain * cycles + index] = prbs[0];
        end
      end
    end

    // sample before driving, half a period from either edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        observed[chain * cycles + cycle] = scan_out[chain];
        scan_in[chain] = stream[chain * cycles + cycle];
      end
    end
    @(negedge clk);

    $display("chain  length  inversions  polarity     clock  compared  mismatches  unknown  result");
    for (int chain = 0; chain < Chains; chain++) begin
      bit invert;
      int compared;
      int mismatches;
      int unknown;
      int first;
      string arrival;
      invert = inversions[chain] % 2;
      compared = 0;
      mismatches = 0;
      unknown = 0;
      first = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        logic value;
        compared++;
        // copied first, as Icarus returns 1 for $isunknown of a dynamic array element
        value = observed[chain * cycles + cycle];
        if ($isunknown(value)) begin
          unknown++;
          if (first < 0) first = cycle;
        end else if (value !== (stream[chain * cycles + cycle - length[chain]] ^ invert)) begin
          mismatches++;
          if (first < 0) first = cycle;
        end
      end
      $display("%5d  %6d  %10d  %8s  %8s  %8d  %10d  %7d  %s", chain, length[chain], inversions[chain],
               invert ? "inverted" : "true", clock_name[chain], compared, mismatches, unknown,
               (mismatches || unknown) ? "FAIL" : "PASS");
      if (mismatches || unknown) begin
        failures++;
        // where the pattern does arrive, if anywhere near
        arrival = "";
        for (int delay = length[chain] - Search; delay <= length[chain] + Search; delay++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            bit aligned;
            aligned = delay >= 0 && delay + PatternBits <= cycles;
            for (int cycle = delay; aligned && cycle < cycles; cycle++)
              if (observed[chain * cycles + cycle] !== (stream[chain * cycles + cycle - delay] ^ polarity[0]))
                aligned = 0;
            if (aligned)
              arrival = {arrival, $sformatf(" %0d cycles %s;", delay, polarity ? "inverted" : "true")};
          end
        end
        if (arrival.len() == 0)
          arrival = " no delay within 32 cycles of the length";
        $display("       first bad bit at cycle %0d, pattern found at:%s", first, arrival);
      end
    end

    if (failures)
      $display("SCAN FAIL %0d of %0d chains", failures, Chains);
    else
      $display("SCAN PASS %0d chains, %0d cycles", Chains, cycles);
    $finish;
  end

endmodule
