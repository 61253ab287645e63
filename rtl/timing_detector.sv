module timing_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [71:0]        delayed_equalized,
  input  logic [15:0]        levels,
  input  logic [1:0]         last_level,
  input  logic               levels_drop,
  input  logic               levels_valid,
  output logic signed [15:0] error,
  output logic               error_valid
);

  localparam int ROWS = 17;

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

  // stage 13, z and 3z beside the decisions
  logic signed [8:0]  equalized [8];
  logic signed [10:0] tripled [8];

  // the previous word's last symbol
  logic signed [8:0]  previous_equalized;
  logic signed [10:0] previous_tripled;
  logic [1:0]         previous_level;
  logic               previous_valid;

  logic signed [8:0]  earlier_equalized [8];
  logic signed [10:0] earlier_tripled [8];
  logic [1:0]         earlier_level [8];
  logic [7:0]         term_used;
  logic [3:0]         negated_count;
  logic [15:0]        sum;

  // z * (2 * level - 3) in one's complement, the +1 of each negative row is counted apart
  function automatic logic [15:0] scale_row(input logic signed [8:0] z, input logic signed [10:0] z3, input logic [1:0] level);
    logic signed [10:0] magnitude;
    magnitude = (level[1] == level[0]) ? z3 : 11'(z);
    return level[1] ? 16'(magnitude) : ~16'(magnitude);
  endfunction

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      equalized[k] <= delayed_equalized[9*k +: 9];
      tripled[k] <= 11'(signed'(delayed_equalized[9*k +: 9])) * 11'sd3;
    end
  end

  // stage 14, e = sum of z(k) * a(k-1) - z(k-1) * a(k), with -a(k) the level 3 - L(k)
  always_comb begin
    earlier_equalized[0] = previous_equalized;
    earlier_tripled[0] = previous_tripled;
    earlier_level[0] = previous_level;
    for (int k = 1; k < 8; k++) begin
      earlier_equalized[k] = equalized[k - 1];
      earlier_tripled[k] = tripled[k - 1];
      earlier_level[k] = levels[2*(k - 1) +: 2];
    end

    term_used[0] = previous_valid;
    for (int k = 1; k < 7; k++) begin
      term_used[k] = 1'b1;
    end
    term_used[7] = !levels_drop;
  end

  // decision L(j) weights z(j+1) * a(j), negated for L(j) < 2, and
  // -z(j-1) * a(j), negated for L(j) >= 2, so wherever both terms are used
  // exactly one row is negated and only the word's ends need decision bits
  always_comb begin
    negated_count = 4'd5;
    negated_count = negated_count + 4'(previous_valid || !levels[1]);
    negated_count = negated_count + 4'(!levels_drop || levels[13]);
    negated_count = negated_count + 4'(!levels_drop && levels[15]);
    negated_count = negated_count + 4'(previous_valid && !previous_level[1]);
  end

  for (genvar level = 0; level <= DEPTH; level++) begin : tree
    logic [15:0] row [rows_after(level)];
  end

  for (genvar k = 0; k < 8; k++) begin : product
    assign tree[0].row[2*k] = term_used[k] ? scale_row(equalized[k], tripled[k], earlier_level[k]) : 16'd0;
    assign tree[0].row[2*k + 1] = term_used[k] ? scale_row(earlier_equalized[k], earlier_tripled[k], ~levels[2*k +: 2]) : 16'd0;
  end

  assign tree[0].row[16] = 16'(negated_count);

  // carry-save reduction, three rows to two per full adder
  for (genvar level = 0; level < DEPTH; level++) begin : reduce
    localparam int GROUPS = rows_after(level) / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : adder
      logic [15:0] a;
      logic [15:0] b;
      logic [15:0] c;
      logic [15:0] majority;

      assign a = tree[level].row[3*g];
      assign b = tree[level].row[3*g + 1];
      assign c = tree[level].row[3*g + 2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign tree[level + 1].row[2*g] = a ^ b ^ c;
      assign tree[level + 1].row[2*g + 1] = {majority[14:0], 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < rows_after(level); r++) begin : pass
      assign tree[level + 1].row[r - GROUPS] = tree[level].row[r];
    end
  end

  assign sum = tree[DEPTH].row[0] + tree[DEPTH].row[1];

  always_ff @(posedge clk) begin
    error <= signed'(sum);
    previous_equalized <= levels_drop ? equalized[6] : equalized[7];
    previous_tripled <= levels_drop ? tripled[6] : tripled[7];
    previous_level <= last_level;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      error_valid <= levels_valid;
      previous_valid <= levels_valid;
    end
  end

endmodule
