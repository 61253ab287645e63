module phase_accumulator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               lane_active,
  input  logic               next_valid,
  input  logic signed [19:0] freq,
  input  logic signed [18:0] prop,
  output logic               held,
  output logic [15:0]        slot_offset,
  output logic [55:0]        slot_fraction,
  output logic               drop
);

  localparam logic signed [22:0] PHASE_ONE = 23'sd1048576;
  localparam logic signed [21:0] PHASE_FLOOR = -22'sd1048576;

  logic signed [21:0] phase;
  logic signed [22:0] phase_wide;
  logic signed [22:0] step [9];
  logic signed [22:0] slot_phase [8];
  logic               slot_below [8];
  logic               word_drops;

  logic [45:0]        rows8;
  logic [45:0]        rows7;
  logic signed [22:0] phase_next8;
  logic signed [22:0] phase_next7;
  logic               below_floor;
  logic               loop_enable;
  logic               loop_clk;

  // one full-adder level ahead of the adder keeps prop's path short
  function automatic logic [45:0] compress(input logic [22:0] a, input logic [22:0] b, input logic [22:0] c);
    logic [22:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[21:0], 1'b0, a ^ b ^ c};
  endfunction

  // multiples of the per-symbol frequency
  assign step[0] = 23'sd0;
  assign step[1] = 23'(signed'(freq[19:8]));
  assign step[2] = step[1] <<< 1;
  assign step[4] = step[1] <<< 2;
  assign step[8] = step[1] <<< 3;
  assign step[3] = step[2] + step[1];
  assign step[5] = step[4] + step[1];
  assign step[6] = step[4] + step[2];
  assign step[7] = step[8] - step[1];

  assign phase_wide = 23'(phase);

  // slot phases, p >>> 20 is the sign-extended field [22:20], so the limit
  // at -1 sample and the drop at +1 sample are tests on those three bits
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      slot_phase[j] = phase_wide + step[j];
      slot_below[j] = slot_phase[j][22] && !(slot_phase[j][21] && slot_phase[j][20]);
    end
  end

  assign word_drops = !slot_phase[7][22] && (slot_phase[7][21] || slot_phase[7][20]);

  // stage 2
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      slot_offset[2*j +: 2] <= slot_below[j] ? 2'b11 : slot_phase[j][21:20];
      slot_fraction[7*j +: 7] <= slot_below[j] ? 7'd0 : slot_phase[j][19:13];
    end
    drop <= word_drops;
  end

  // loop update
  assign rows8 = compress(phase_wide, step[8], 23'(prop));
  assign rows7 = compress(slot_phase[7], 23'(prop), -PHASE_ONE);
  assign phase_next8 = rows8[22:0] + rows8[45:23];
  assign phase_next7 = rows7[22:0] + rows7[45:23];
  assign below_floor = phase_next8[22] && !(phase_next8[21] && phase_next8[20]);

  // loop registers
  assign loop_enable = !rst_n || !lane_active || next_valid;

  clock_gate loop_gate (
    .clk         (clk),
    .enable      (loop_enable),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (!rst_n || !lane_active) begin
      phase <= 22'sd0;
      held <= 1'b0;
    end else if (word_drops) begin
      phase <= phase_next7[21:0];
      held <= 1'b0;
    end else if (below_floor) begin
      phase <= PHASE_FLOOR;
      held <= 1'b1;
    end else begin
      phase <= phase_next8[21:0];
      held <= 1'b0;
    end
  end

endmodule
