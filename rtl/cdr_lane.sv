module cdr_lane #(
  parameter int FFE_TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [47:0] adc_data,
  output logic [15:0] sym_data,
  output logic [3:0]  sym_count,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_taken,
  input  logic [5:0]  ring_in_hops,
  input  logic [3:0]  ring_in_addr,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_taken,
  output logic [5:0]  ring_out_hops,
  output logic [3:0]  ring_out_addr,
  output logic [15:0] ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic               core_rst_n;
  logic               ring_node_rst_n;

  // configuration in use
  logic               lane_active;
  logic [3:0]         kp;
  logic [3:0]         ki;
  logic [5:0]         ffe_tap0;
  logic [5:0]         ffe_tap1;
  logic [5:0]         ffe_tap2;
  logic [5:0]         ffe_tap3;
  logic [5:0]         dfe_tap;
  logic [7:0]         threshold;
  logic [11:0]        freq_preset;

  // stages 1 and 2
  logic [47:0]        next_word;
  logic               next_valid;
  logic [47:0]        word;
  logic [11:0]        previous_samples;
  logic               word_valid;
  logic [15:0]        slot_offset;
  logic [55:0]        slot_fraction;
  logic               drop;

  // stages 7 to 13
  logic [63:0]        symbols;
  logic               symbols_drop;
  logic               symbols_valid;
  logic [71:0]        equalized;
  logic               equalized_drop;
  logic               equalized_valid;
  logic [71:0]        delayed_equalized;
  logic [15:0]        levels;
  logic [1:0]         last_level;
  logic               levels_drop;
  logic               levels_valid;

  // timing loop
  logic signed [15:0] error;
  logic               error_valid;
  logic signed [19:0] freq;
  logic signed [18:0] prop;
  logic               held;

  // chains are stitched after synthesis
  assign scan_out = 4'd0;

  reset_sync core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_node_rst_n)
  );

  lane_config config_registers (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_node_rst_n),
    .scan_en        (scan_en),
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
    .lane_active    (lane_active),
    .kp             (kp),
    .ki             (ki),
    .ffe_tap0       (ffe_tap0),
    .ffe_tap1       (ffe_tap1),
    .ffe_tap2       (ffe_tap2),
    .ffe_tap3       (ffe_tap3),
    .dfe_tap        (dfe_tap),
    .threshold      (threshold),
    .freq_preset    (freq_preset)
  );

  lane_input input_registers (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .lane_active      (lane_active),
    .adc_data         (adc_data),
    .next_word        (next_word),
    .next_valid       (next_valid),
    .word             (word),
    .previous_samples (previous_samples),
    .word_valid       (word_valid)
  );

  phase_accumulator phase_loop (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lane_active   (lane_active),
    .next_valid    (next_valid),
    .freq          (freq),
    .prop          (prop),
    .held          (held),
    .slot_offset   (slot_offset),
    .slot_fraction (slot_fraction),
    .drop          (drop)
  );

  interpolator interpolate (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .word             (word),
    .previous_samples (previous_samples),
    .next_word        (next_word),
    .word_valid       (word_valid),
    .slot_offset      (slot_offset),
    .slot_fraction    (slot_fraction),
    .drop             (drop),
    .symbols          (symbols),
    .symbols_drop     (symbols_drop),
    .symbols_valid    (symbols_valid)
  );

  ffe #(
    .FFE_TAPS (FFE_TAPS)
  ) equalizer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .tap0            (ffe_tap0),
    .tap1            (ffe_tap1),
    .tap2            (ffe_tap2),
    .tap3            (ffe_tap3),
    .symbols         (symbols),
    .symbols_drop    (symbols_drop),
    .symbols_valid   (symbols_valid),
    .equalized       (equalized),
    .equalized_drop  (equalized_drop),
    .equalized_valid (equalized_valid)
  );

  dfe_slicer slicer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .dfe_tap           (dfe_tap),
    .threshold         (threshold),
    .equalized         (equalized),
    .equalized_drop    (equalized_drop),
    .equalized_valid   (equalized_valid),
    .delayed_equalized (delayed_equalized),
    .levels            (levels),
    .last_level        (last_level),
    .levels_drop       (levels_drop),
    .levels_valid      (levels_valid)
  );

  timing_detector detector (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .delayed_equalized (delayed_equalized),
    .levels            (levels),
    .last_level        (last_level),
    .levels_drop       (levels_drop),
    .levels_valid      (levels_valid),
    .error             (error),
    .error_valid       (error_valid)
  );

  loop_filter filter (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .lane_active (lane_active),
    .error       (error),
    .error_valid (error_valid),
    .held        (held),
    .kp          (kp),
    .ki          (ki),
    .freq_preset (freq_preset),
    .freq        (freq),
    .prop        (prop)
  );

  // stage 14, tile output in Gray code
  always_ff @(posedge clk) begin
    if (!core_rst_n || !levels_valid) begin
      sym_data <= 16'd0;
      sym_count <= 4'd0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        sym_data[2*k +: 2] <= {levels[2*k + 1], levels[2*k + 1] ^ levels[2*k]};
      end
      if (levels_drop) begin
        sym_data[15:14] <= 2'b00;
        sym_count <= 4'd7;
      end else begin
        sym_count <= 4'd8;
      end
    end
  end

endmodule
