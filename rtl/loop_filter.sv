module loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               lane_active,
  input  logic signed [15:0] error,
  input  logic               error_valid,
  input  logic               held,
  input  logic [3:0]         kp,
  input  logic [3:0]         ki,
  input  logic signed [11:0] freq_preset,
  output logic signed [19:0] freq,
  output logic signed [18:0] prop
);

  localparam logic signed [19:0] FREQ_MIN = -20'sd131072;
  localparam logic signed [19:0] FREQ_MAX = 20'sd393215;
  localparam logic signed [18:0] PROP_MAX = 19'sd262143;

  logic signed [30:0] error_wide;
  logic signed [26:0] prop_scaled;
  logic [14:0]        limit_mask;
  logic               upper_bits_set;
  logic               lower_bits_set;
  logic               prop_high;
  logic               prop_low;
  logic signed [18:0] prop_limited;
  logic signed [22:0] increment;
  logic signed [23:0] freq_sum;
  logic signed [6:0]  freq_sum_top;
  logic signed [19:0] freq_limited;
  logic signed [19:0] preset_limited;
  logic               freeze;
  logic               integrator_enable;
  logic               integrator_clk;

  assign error_wide = 31'(error);

  // proportional path, the limits are found from e and KP beside the shifter:
  // (e << KP) >>> 4 leaves the 19-bit range when e reaches 2**(22 - KP)
  assign prop_scaled = 27'((error_wide <<< kp) >>> 4);

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      limit_mask[i] = (i + 32'(kp)) >= 22;
    end
  end

  assign upper_bits_set = (error[14:0] | ~limit_mask) == 15'h7fff;
  assign lower_bits_set = (error[14:0] & ~limit_mask) != 15'd0;
  assign prop_high = !error[15] && ((error[14:0] & limit_mask) != 15'd0);

  // a negative e clamps from -2**(22 - KP) down, which needs KP of 7 or more
  assign prop_low = error[15] && (kp >= 4'd7) && !(upper_bits_set && lower_bits_set);

  always_comb begin
    if (prop_high) begin
      prop_limited = PROP_MAX;
    end else if (prop_low) begin
      prop_limited = -PROP_MAX;
    end else begin
      prop_limited = prop_scaled[18:0];
    end
  end

  assign prop = error_valid ? prop_limited : 19'sd0;

  // integral path, FREQ_MAX + 1 is 3 * 2**17 and FREQ_MIN is -2**17
  assign increment = 23'((error_wide <<< ki) >>> 8);
  assign freq_sum = 24'(freq) + 24'(increment);
  assign freq_sum_top = freq_sum[23:17];

  always_comb begin
    if (freq_sum_top >= 7'sd3) begin
      freq_limited = FREQ_MAX;
    end else if (freq_sum_top <= -7'sd2) begin
      freq_limited = FREQ_MIN;
    end else begin
      freq_limited = freq_sum[19:0];
    end
  end

  // preset
  always_comb begin
    if (freq_preset >= 12'sd1536) begin
      preset_limited = FREQ_MAX;
    end else if (freq_preset < -12'sd512) begin
      preset_limited = FREQ_MIN;
    end else begin
      preset_limited = {freq_preset, 8'd0};
    end
  end

  // integrator, decreases frozen while the phase is held
  assign freeze = held && error[15];
  assign integrator_enable = !rst_n || !lane_active || (error_valid && !freeze);

  clock_gate integrator_gate (
    .clk         (clk),
    .enable      (integrator_enable),
    .test_enable (scan_en),
    .gated_clk   (integrator_clk)
  );

  always_ff @(posedge integrator_clk) begin
    if (!rst_n) begin
      freq <= 20'sd0;
    end else if (!lane_active) begin
      freq <= preset_limited;
    end else begin
      freq <= freq_limited;
    end
  end

endmodule
