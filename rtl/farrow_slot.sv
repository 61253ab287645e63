module farrow_slot (
  input  logic        clk,
  input  logic [44:0] early_coefficients,
  input  logic [44:0] centre_coefficients,
  input  logic [44:0] late_coefficients,
  input  logic [1:0]  offset,
  input  logic [6:0]  fraction,
  output logic [7:0]  symbol
);

  localparam int WIDTH = 21;

  // sign bits of the partial products are inverted, and their weights are
  // taken back by these constants (modulo 2**WIDTH)
  localparam logic [WIDTH-1:0] STEP_BIAS = WIDTH'(-(127 << 12) - (1 << 19));
  localparam logic [WIDTH-1:0] LINEAR_BIAS = WIDTH'(-(127 << 13) - (1 << 18) + (1 << 10));

  logic [44:0]        selected;

  logic signed [12:0] c3;
  logic signed [12:0] c2;
  logic signed [12:0] c1;
  logic signed [5:0]  c0;
  logic [6:0]         m3;

  logic [8:0][WIDTH-1:0] cubic_rows;
  logic [2*WIDTH-1:0] cubic_tree;
  logic [WIDTH-1:0]   cubic_total;
  logic signed [12:0] v2;
  logic signed [12:0] c1_stage4;
  logic signed [5:0]  c0_stage4;
  logic [6:0]         m4;

  logic [8:0][WIDTH-1:0] quadratic_rows;
  logic [2*WIDTH-1:0] quadratic_tree;
  logic [WIDTH-1:0]   quadratic_total;
  logic signed [13:0] v1;
  logic signed [5:0]  c0_stage5;
  logic [6:0]         m5;

  logic [8:0][WIDTH-1:0] linear_rows;
  logic [2*WIDTH-1:0] linear_tree;
  logic [19:0]        linear_sum;
  logic [19:0]        linear_carry;
  logic [19:0]        linear_total;
  logic signed [8:0]  rounded;

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] majority;
    sum = a ^ b ^ c;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[WIDTH-2:0], 1'b0, sum};
  endfunction

  // nine rows to carry and sum in four full-adder levels
  function automatic logic [2*WIDTH-1:0] reduce(input logic [8:0][WIDTH-1:0] rows);
    logic [2*WIDTH-1:0] a;
    logic [2*WIDTH-1:0] b;
    logic [2*WIDTH-1:0] c;
    logic [2*WIDTH-1:0] d;
    logic [2*WIDTH-1:0] e;
    logic [2*WIDTH-1:0] f;
    logic [2*WIDTH-1:0] g;
    a = compress(rows[0], rows[1], rows[2]);
    b = compress(rows[3], rows[4], rows[5]);
    c = compress(rows[6], rows[7], rows[8]);
    d = compress(a[WIDTH-1:0], a[2*WIDTH-1:WIDTH], b[WIDTH-1:0]);
    e = compress(b[2*WIDTH-1:WIDTH], c[WIDTH-1:0], c[2*WIDTH-1:WIDTH]);
    f = compress(d[WIDTH-1:0], d[2*WIDTH-1:WIDTH], e[WIDTH-1:0]);
    g = compress(f[WIDTH-1:0], f[2*WIDTH-1:WIDTH], e[2*WIDTH-1:WIDTH]);
    return g;
  endfunction

  // stage 3, window select
  always_comb begin
    case (offset)
      2'b11: selected = early_coefficients;
      2'b01: selected = late_coefficients;
      default: selected = centre_coefficients;
    endcase
  end

  always_ff @(posedge clk) begin
    c3 <= selected[44:32];
    c2 <= selected[31:19];
    c1 <= selected[18:6];
    c0 <= selected[5:0];
    m3 <= fraction;
  end

  // stage 4, v2 = c2 + ((c3 * m) >>> 7)
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      cubic_rows[i] = WIDTH'({~(c3[12] & m3[i]), c3[11:0] & {12{m3[i]}}}) << i;
    end
    cubic_rows[7] = WIDTH'({~c2[12], c2[11:0]}) << 7;
    cubic_rows[8] = STEP_BIAS;
  end

  assign cubic_tree = reduce(cubic_rows);
  assign cubic_total = cubic_tree[WIDTH-1:0] + cubic_tree[2*WIDTH-1:WIDTH];

  always_ff @(posedge clk) begin
    v2 <= cubic_total[19:7];
    c1_stage4 <= c1;
    c0_stage4 <= c0;
    m4 <= m3;
  end

  // stage 5, v1 = c1 + ((v2 * m) >>> 7)
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      quadratic_rows[i] = WIDTH'({~(v2[12] & m4[i]), v2[11:0] & {12{m4[i]}}}) << i;
    end
    quadratic_rows[7] = WIDTH'({~c1_stage4[12], c1_stage4[11:0]}) << 7;
    quadratic_rows[8] = STEP_BIAS;
  end

  assign quadratic_tree = reduce(quadratic_rows);
  assign quadratic_total = quadratic_tree[WIDTH-1:0] + quadratic_tree[2*WIDTH-1:WIDTH];

  always_ff @(posedge clk) begin
    v1 <= quadratic_total[20:7];
    c0_stage5 <= c0_stage4;
    m5 <= m4;
  end

  // stage 6, (v1 * m) + (c0 << 13) + rounding, left in carry-save form
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      linear_rows[i] = WIDTH'({~(v1[13] & m5[i]), v1[12:0] & {13{m5[i]}}}) << i;
    end
    linear_rows[7] = WIDTH'({~c0_stage5[5], c0_stage5[4:0]}) << 13;
    linear_rows[8] = LINEAR_BIAS;
  end

  assign linear_tree = reduce(linear_rows);

  always_ff @(posedge clk) begin
    linear_sum <= linear_tree[19:0];
    linear_carry <= linear_tree[WIDTH+19:WIDTH];
  end

  // stage 7, y = sat(round(v0, 4), 8)
  assign linear_total = linear_sum + linear_carry;
  assign rounded = linear_total[19:11];

  always_ff @(posedge clk) begin
    if (rounded > 9'sd127) begin
      symbol <= 8'd127;
    end else if (rounded < -9'sd128) begin
      symbol <= 8'd128;
    end else begin
      symbol <= rounded[7:0];
    end
  end

endmodule
