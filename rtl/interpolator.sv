module interpolator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] word,
  input  logic [11:0] previous_samples,
  input  logic [47:0] next_word,
  input  logic        word_valid,
  input  logic [15:0] slot_offset,
  input  logic [55:0] slot_fraction,
  input  logic        drop,
  output logic [63:0] symbols,
  output logic        symbols_drop,
  output logic        symbols_valid
);

  // samples -2 to 9 of the word
  logic signed [5:0]  window [12];

  // floor(32 x / 3) and its remainder per sample, so that
  // D = round_div6(64 (x2 - x-1)) needs no divider between the samples
  logic [11:0]        scaled [12];
  logic [9:0]         third_scaled [12];
  logic [1:0]         third_remainder [12];

  // coefficients for base samples -1 to 7, and a copy for slot 7's unused late input
  logic signed [1:0]  third_carry [9];
  logic [5:0][12:0]   c3_rows [9];
  logic [5:0][12:0]   c2_rows [9];
  logic [5:0][12:0]   c1_rows [9];
  logic [12:0]        c3 [9];
  logic [12:0]        c2 [9];
  logic [12:0]        c1 [9];
  logic [44:0]        coefficients [10];

  logic [4:0]         drop_pipe;
  logic [4:0]         valid_pipe;

  function automatic logic [25:0] compress(input logic [12:0] a, input logic [12:0] b, input logic [12:0] c);
    logic [12:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[11:0], 1'b0, a ^ b ^ c};
  endfunction

  // six rows in three full-adder levels and one carry-propagate add
  function automatic logic [12:0] sum6(input logic [5:0][12:0] rows);
    logic [25:0] first;
    logic [25:0] second;
    logic [25:0] third;
    logic [25:0] last;
    first = compress(rows[0], rows[1], rows[2]);
    second = compress(rows[3], rows[4], rows[5]);
    third = compress(first[12:0], first[25:13], second[12:0]);
    last = compress(third[12:0], third[25:13], second[25:13]);
    return last[12:0] + last[25:13];
  endfunction

  always_comb begin
    window[0] = previous_samples[5:0];
    window[1] = previous_samples[11:6];
    for (int s = 0; s < 8; s++) begin
      window[s + 2] = word[6*s +: 6];
    end
    window[10] = next_word[5:0];
    window[11] = next_word[11:6];
  end

  // offset by 3 * 342 to keep the division unsigned
  always_comb begin
    for (int s = 0; s < 12; s++) begin
      scaled[s] = 12'((13'(window[s]) <<< 5) + 13'sd1026);
      third_scaled[s] = 10'(scaled[s] / 12'd3) - 10'd342;
      third_remainder[s] = 2'(scaled[s] % 12'd3);
    end
  end

  // Farrow coefficients per base, window[b] to window[b + 3] are x-1 to x2
  always_comb begin
    for (int b = 0; b < 9; b++) begin
      if (third_remainder[b + 3] == 2'd2 && third_remainder[b] == 2'd0) begin
        third_carry[b] = 2'sd1;
      end else if (third_remainder[b + 3] == 2'd0 && third_remainder[b] == 2'd2) begin
        third_carry[b] = -2'sd1;
      end else begin
        third_carry[b] = 2'sd0;
      end

      // c3 = D + 32 (x0 - x1)
      c3_rows[b][0] = 13'(signed'(third_scaled[b + 3]));
      c3_rows[b][1] = ~13'(signed'(third_scaled[b]));
      c3_rows[b][2] = 13'(window[b + 1]) <<< 5;
      c3_rows[b][3] = ~(13'(window[b + 2]) <<< 5);
      c3_rows[b][4] = 13'(third_carry[b]) + 13'd2;
      c3_rows[b][5] = 13'd0;

      // c2 = 32 (x-1 + x1) - 64 x0
      c2_rows[b][0] = 13'(window[b]) <<< 5;
      c2_rows[b][1] = 13'(window[b + 2]) <<< 5;
      c2_rows[b][2] = ~(13'(window[b + 1]) <<< 6);
      c2_rows[b][3] = 13'd1;
      c2_rows[b][4] = 13'd0;
      c2_rows[b][5] = 13'd0;

      // c1 = 64 x1 - 32 (x0 + x-1) - D
      c1_rows[b][0] = 13'(window[b + 2]) <<< 6;
      c1_rows[b][1] = ~(13'(window[b + 1]) <<< 5);
      c1_rows[b][2] = ~(13'(window[b]) <<< 5);
      c1_rows[b][3] = ~13'(signed'(third_scaled[b + 3]));
      c1_rows[b][4] = 13'(signed'(third_scaled[b]));
      c1_rows[b][5] = 13'd3 - 13'(third_carry[b]);

      c3[b] = sum6(c3_rows[b]);
      c2[b] = sum6(c2_rows[b]);
      c1[b] = sum6(c1_rows[b]);
      coefficients[b] = {c3[b], c2[b], c1[b], window[b + 1]};
    end
    coefficients[9] = coefficients[8];
  end

  for (genvar j = 0; j < 8; j++) begin : slot
    farrow_slot interpolate (
      .clk                 (clk),
      .early_coefficients  (coefficients[j]),
      .centre_coefficients (coefficients[j + 1]),
      .late_coefficients   (coefficients[j + 2]),
      .offset              (slot_offset[2*j +: 2]),
      .fraction            (slot_fraction[7*j +: 7]),
      .symbol              (symbols[8*j +: 8])
    );
  end

  // stages 3 to 7
  always_ff @(posedge clk) begin
    drop_pipe <= {drop_pipe[3:0], drop};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= 5'd0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], word_valid};
    end
  end

  assign symbols_drop = drop_pipe[4];
  assign symbols_valid = valid_pipe[4];

endmodule
