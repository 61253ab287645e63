module dfe_slicer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  dfe_tap,
  input  logic [7:0]  threshold,
  input  logic [71:0] equalized,
  input  logic        equalized_drop,
  input  logic        equalized_valid,
  output logic [71:0] delayed_equalized,
  output logic [15:0] levels,
  output logic [1:0]  last_level,
  output logic        levels_drop,
  output logic        levels_valid
);

  logic signed [8:0]  feedback [4];
  logic signed [10:0] offset_low [4];
  logic signed [10:0] offset_zero [4];
  logic signed [10:0] offset_high [4];
  logic               below_low [8][4];
  logic               below_zero [8][4];
  logic               below_high [8][4];

  // stage 11, a map per symbol from the previous decision to this one
  logic [7:0]         candidates [8];
  logic [71:0]        candidate_equalized;
  logic               candidate_drop;
  logic               candidate_valid;

  // stage 12, maps from the previous word's last decision
  logic [7:0]         pair_maps [8];
  logic [7:0]         quad_maps [8];
  logic [7:0]         word_maps [8];
  logic [7:0]         composed [8];
  logic [7:0]         composed_last;
  logic               composed_drop;
  logic               composed_valid;

  // later after earlier, entry p is the decision that follows a previous decision p
  function automatic logic [7:0] compose(input logic [7:0] later, input logic [7:0] earlier);
    logic [7:0] result;
    for (int p = 0; p < 4; p++) begin
      result[2*p +: 2] = later[2*earlier[2*p +: 2] +: 2];
    end
    return result;
  endfunction

  // speculative candidates, u = z - h1 * a for a = -3, -1, +1, +3, and each
  // slicer compare is the sign of z plus an offset taken from the configuration
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      feedback[p] = 9'(signed'(dfe_tap)) * 9'(2 * p - 3);
      offset_low[p] = 11'(threshold) - 11'(feedback[p]);
      offset_zero[p] = -11'(feedback[p]);
      offset_high[p] = -11'(threshold) - 11'(feedback[p]);
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int p = 0; p < 4; p++) begin
        below_low[k][p] = (11'(signed'(equalized[9*k +: 9])) + offset_low[p]) < 11'sd0;
        below_zero[k][p] = (11'(signed'(equalized[9*k +: 9])) + offset_zero[p]) < 11'sd0;
        below_high[k][p] = (11'(signed'(equalized[9*k +: 9])) + offset_high[p]) < 11'sd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      for (int p = 0; p < 4; p++) begin
        if (below_low[k][p]) begin
          candidates[k][2*p +: 2] <= 2'd0;
        end else if (below_zero[k][p]) begin
          candidates[k][2*p +: 2] <= 2'd1;
        end else if (below_high[k][p]) begin
          candidates[k][2*p +: 2] <= 2'd2;
        end else begin
          candidates[k][2*p +: 2] <= 2'd3;
        end
      end
    end
    candidate_equalized <= equalized;
    candidate_drop <= equalized_drop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= equalized_valid;
    end
  end

  // prefix composition in three levels
  always_comb begin
    pair_maps[0] = candidates[0];
    for (int k = 1; k < 8; k++) begin
      pair_maps[k] = compose(candidates[k], candidates[k - 1]);
    end
    for (int k = 0; k < 2; k++) begin
      quad_maps[k] = pair_maps[k];
    end
    for (int k = 2; k < 8; k++) begin
      quad_maps[k] = compose(pair_maps[k], pair_maps[k - 2]);
    end
    for (int k = 0; k < 4; k++) begin
      word_maps[k] = quad_maps[k];
    end
    for (int k = 4; k < 8; k++) begin
      word_maps[k] = compose(quad_maps[k], quad_maps[k - 4]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      composed[k] <= word_maps[k];
    end
    composed_last <= candidate_drop ? word_maps[6] : word_maps[7];
    composed_drop <= candidate_drop;
    delayed_equalized <= candidate_equalized;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      composed_valid <= 1'b0;
    end else begin
      composed_valid <= candidate_valid;
    end
  end

  // stage 13, decision loop, the previous word's last decision picks one entry of each map
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      levels[2*k +: 2] <= composed[k][2*last_level +: 2];
    end
    levels_drop <= composed_drop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_level <= 2'd0;
      levels_valid <= 1'b0;
    end else begin
      last_level <= composed_valid ? composed_last[2*last_level +: 2] : 2'd0;
      levels_valid <= composed_valid;
    end
  end

endmodule
