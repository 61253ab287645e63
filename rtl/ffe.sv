module ffe #(
  parameter int FFE_TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  tap0,
  input  logic [5:0]  tap1,
  input  logic [5:0]  tap2,
  input  logic [5:0]  tap3,
  input  logic [63:0] symbols,
  input  logic        symbols_drop,
  input  logic        symbols_valid,
  output logic [71:0] equalized,
  output logic        equalized_drop,
  output logic        equalized_valid
);

  localparam int WIDTH = 16;
  localparam int ROWS = 6 * FFE_TAPS + 1;

  // inverted sign bits and the two's complement of each tap's sign row are
  // corrected by one constant row, which also carries the rounding half
  localparam logic [WIDTH-1:0] BIAS = WIDTH'(FFE_TAPS * (32 - (63 << 7)) + 8);

  function automatic int rows_after(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int count;
    int depth;
    count = ROWS;
    depth = 0;
    while (count > 2) begin
      count = count - count / 3;
      depth = depth + 1;
    end
    return depth;
  endfunction

  localparam int DEPTH = tree_depth();

  logic [5:0]         taps [4];

  // stage 8, the word waits for the next word's symbol 0
  logic [63:0]        held_symbols;
  logic               held_drop;
  logic               held_valid;
  logic [7:0]         previous_last [2];

  // stage 9 operands, stream[k + 2] is symbol k, stream[10] the next word's symbol 0
  logic [7:0]         stream [11];
  logic [7:0]         last_symbol;
  logic [7:0]         second_last_symbol;

  logic [WIDTH-1:0]   partial_sum [8];
  logic [WIDTH-1:0]   partial_carry [8];
  logic [WIDTH-1:0]   total [8];
  logic signed [11:0] rounded [8];
  logic               partial_drop;
  logic               partial_valid;

  assign taps[0] = tap0;
  assign taps[1] = tap1;
  assign taps[2] = tap2;
  assign taps[3] = tap3;

  // stage 8
  assign last_symbol = held_drop ? held_symbols[55:48] : held_symbols[63:56];
  assign second_last_symbol = held_drop ? held_symbols[47:40] : held_symbols[55:48];

  always_ff @(posedge clk) begin
    held_symbols <= symbols;
    held_drop <= symbols_drop;
    previous_last[0] <= held_valid ? second_last_symbol : 8'd0;
    previous_last[1] <= held_valid ? last_symbol : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= symbols_valid;
    end
  end

  // stage 9, symbol 6 of a dropping word is the word's last one
  always_comb begin
    stream[0] = previous_last[0];
    stream[1] = previous_last[1];
    for (int k = 0; k < 8; k++) begin
      stream[k + 2] = held_symbols[8*k +: 8];
    end
    stream[10] = symbols_valid ? symbols[7:0] : 8'd0;
    if (held_drop) begin
      stream[9] = stream[10];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : symbol

    for (genvar level = 0; level <= DEPTH; level++) begin : tree
      logic [WIDTH-1:0] row [rows_after(level)];
    end

    // partial products, tap i multiplies symbol k + 1 - i
    for (genvar i = 0; i < FFE_TAPS; i++) begin : product
      logic [7:0] operand;
      logic [7:0] negated;

      assign operand = stream[k + 3 - i];
      assign negated = ~(operand & {8{taps[i][5]}});

      for (genvar b = 0; b < 5; b++) begin : bit_row
        assign tree[0].row[6*i + b] = WIDTH'({~(operand[7] & taps[i][b]), operand[6:0] & {7{taps[i][b]}}}) << b;
      end

      assign tree[0].row[6*i + 5] = WIDTH'({~negated[7], negated[6:0]}) << 5;
    end

    assign tree[0].row[ROWS - 1] = BIAS;

    // carry-save reduction, three rows to two per full adder
    for (genvar level = 0; level < DEPTH; level++) begin : reduce
      localparam int GROUPS = rows_after(level) / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;

        assign a = tree[level].row[3*g];
        assign b = tree[level].row[3*g + 1];
        assign c = tree[level].row[3*g + 2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign tree[level + 1].row[2*g] = a ^ b ^ c;
        assign tree[level + 1].row[2*g + 1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar r = 3 * GROUPS; r < rows_after(level); r++) begin : pass
        assign tree[level + 1].row[r - GROUPS] = tree[level].row[r];
      end
    end

    always_ff @(posedge clk) begin
      partial_sum[k] <= tree[DEPTH].row[0];
      partial_carry[k] <= tree[DEPTH].row[1];
    end

  end

  always_ff @(posedge clk) begin
    partial_drop <= held_drop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= held_valid;
    end
  end

  // stage 10, z = sat(round(sum, 4), 9)
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      total[k] = partial_sum[k] + partial_carry[k];
      rounded[k] = total[k][15:4];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (rounded[k] > 12'sd255) begin
        equalized[9*k +: 9] <= 9'd255;
      end else if (rounded[k] < -12'sd256) begin
        equalized[9*k +: 9] <= 9'd256;
      end else begin
        equalized[9*k +: 9] <= rounded[k][8:0];
      end
    end
    equalized_drop <= partial_drop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      equalized_valid <= 1'b0;
    end else begin
      equalized_valid <= partial_valid;
    end
  end

endmodule
