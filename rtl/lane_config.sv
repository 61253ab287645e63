module lane_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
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
  output logic        lane_active,
  output logic [3:0]  kp,
  output logic [3:0]  ki,
  output logic [5:0]  ffe_tap0,
  output logic [5:0]  ffe_tap1,
  output logic [5:0]  ffe_tap2,
  output logic [5:0]  ffe_tap3,
  output logic [5:0]  dfe_tap,
  output logic [7:0]  threshold,
  output logic [11:0] freq_preset
);

  localparam int CTRL = 0;
  localparam int FFE0 = 1;
  localparam int FFE1 = 2;
  localparam int FFE2 = 3;
  localparam int FFE3 = 4;
  localparam int DFE = 5;
  localparam int THRESH = 6;
  localparam int FREQ = 7;
  localparam int STATUS = 8;

  localparam int CONFIG_BITS = 59;

  logic        access;
  logic        access_write;
  logic [3:0]  access_addr;
  logic [15:0] access_wdata;
  logic [15:0] read_data;

  // ring-domain registers
  logic        ring_loop_enable;
  logic [3:0]  ring_kp;
  logic [3:0]  ring_ki;
  logic [5:0]  ring_ffe_tap0;
  logic [5:0]  ring_ffe_tap1;
  logic [5:0]  ring_ffe_tap2;
  logic [5:0]  ring_ffe_tap3;
  logic [5:0]  ring_dfe_tap;
  logic [7:0]  ring_threshold;
  logic [11:0] ring_freq_preset;

  logic [7:0]  register_write;
  logic        register_written;
  logic [7:0]  register_clk;
  logic        ring_in_reset;

  // transfer, ring side
  logic [CONFIG_BITS-1:0] ring_config;
  logic [CONFIG_BITS-1:0] transfer_config;
  logic        transfer_clk;
  logic        transfer_owed;
  logic        transfer_request;
  logic        transfer_start;
  logic        transfer_idle;
  logic        acknowledge_synced;
  logic        loaded_synced;
  logic        core_rst_n_synced;
  logic        core_in_reset;
  logic        copy_busy;

  // transfer, core side
  logic        request_synced;
  logic        ring_rst_n_synced;
  logic        transfer_acknowledge;
  logic        shadow_load;
  logic        shadow_clk;
  logic        loaded;
  logic        loop_enable;

  ring_stage frame (
    .ring_clk     (ring_clk),
    .rst_n        (ring_rst_n),
    .in_valid     (ring_in_valid),
    .in_write     (ring_in_write),
    .in_taken     (ring_in_taken),
    .in_hops      (ring_in_hops),
    .in_addr      (ring_in_addr),
    .in_data      (ring_in_data),
    .out_valid    (ring_out_valid),
    .out_write    (ring_out_write),
    .out_taken    (ring_out_taken),
    .out_hops     (ring_out_hops),
    .out_addr     (ring_out_addr),
    .out_data     (ring_out_data),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .read_data    (read_data)
  );

  // register writes
  assign ring_in_reset = !ring_rst_n;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      register_write[index] = access && access_write && (access_addr == 4'(index));
    end
  end

  assign register_written = |register_write;

  for (genvar index = 0; index < 8; index++) begin : register_gate
    clock_gate gate (
      .clk         (ring_clk),
      .enable      (register_write[index] || ring_in_reset),
      .test_enable (scan_en),
      .gated_clk   (register_clk[index])
    );
  end

  always_ff @(posedge register_clk[CTRL]) begin
    if (ring_in_reset) begin
      ring_loop_enable <= 1'b0;
      ring_kp <= 4'd0;
      ring_ki <= 4'd0;
    end else begin
      ring_loop_enable <= access_wdata[0];
      ring_kp <= access_wdata[7:4];
      ring_ki <= access_wdata[11:8];
    end
  end

  always_ff @(posedge register_clk[FFE0]) begin
    if (ring_in_reset) begin
      ring_ffe_tap0 <= 6'd0;
    end else begin
      ring_ffe_tap0 <= access_wdata[5:0];
    end
  end

  always_ff @(posedge register_clk[FFE1]) begin
    if (ring_in_reset) begin
      ring_ffe_tap1 <= 6'd16;
    end else begin
      ring_ffe_tap1 <= access_wdata[5:0];
    end
  end

  always_ff @(posedge register_clk[FFE2]) begin
    if (ring_in_reset) begin
      ring_ffe_tap2 <= 6'd0;
    end else begin
      ring_ffe_tap2 <= access_wdata[5:0];
    end
  end

  always_ff @(posedge register_clk[FFE3]) begin
    if (ring_in_reset) begin
      ring_ffe_tap3 <= 6'd0;
    end else begin
      ring_ffe_tap3 <= access_wdata[5:0];
    end
  end

  always_ff @(posedge register_clk[DFE]) begin
    if (ring_in_reset) begin
      ring_dfe_tap <= 6'd0;
    end else begin
      ring_dfe_tap <= access_wdata[5:0];
    end
  end

  always_ff @(posedge register_clk[THRESH]) begin
    if (ring_in_reset) begin
      ring_threshold <= 8'd64;
    end else begin
      ring_threshold <= access_wdata[7:0];
    end
  end

  always_ff @(posedge register_clk[FREQ]) begin
    if (ring_in_reset) begin
      ring_freq_preset <= 12'd0;
    end else begin
      ring_freq_preset <= access_wdata[11:0];
    end
  end

  // register reads
  always_comb begin
    read_data = 16'd0;
    case (access_addr)
      4'(CTRL): read_data = {4'd0, ring_ki, ring_kp, 3'd0, ring_loop_enable};
      4'(FFE0): read_data = {10'd0, ring_ffe_tap0};
      4'(FFE1): read_data = {10'd0, ring_ffe_tap1};
      4'(FFE2): read_data = {10'd0, ring_ffe_tap2};
      4'(FFE3): read_data = {10'd0, ring_ffe_tap3};
      4'(DFE): read_data = {10'd0, ring_dfe_tap};
      4'(THRESH): read_data = {8'd0, ring_threshold};
      4'(FREQ): read_data = {4'd0, ring_freq_preset};
      4'(STATUS): read_data = {14'd0, copy_busy, core_in_reset};
      default: read_data = 16'd0;
    endcase
  end

  // core status
  sync_cell acknowledge_sync (
    .clk (ring_clk),
    .d   (transfer_acknowledge),
    .q   (acknowledge_synced)
  );

  sync_cell loaded_sync (
    .clk (ring_clk),
    .d   (loaded),
    .q   (loaded_synced)
  );

  sync_cell core_reset_sync (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_rst_n_synced)
  );

  assign core_in_reset = !core_rst_n_synced;

  // transfer request
  assign transfer_idle = !transfer_request && !acknowledge_synced;
  assign transfer_start = transfer_owed && transfer_idle && !ring_in_reset;
  assign copy_busy = transfer_owed || transfer_request || acknowledge_synced || !loaded_synced;

  // an unloaded core is only checked while idle, because its loaded flag
  // crosses on its own synchronizer and can trail the acknowledge by a cycle
  always_ff @(posedge ring_clk) begin
    if (ring_in_reset) begin
      transfer_owed <= 1'b1;
    end else if (register_written) begin
      transfer_owed <= 1'b1;
    end else if (transfer_start) begin
      transfer_owed <= 1'b0;
    end else if (transfer_idle && !loaded_synced) begin
      transfer_owed <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_reset) begin
      transfer_request <= 1'b0;
    end else if (transfer_start) begin
      transfer_request <= 1'b1;
    end else if (acknowledge_synced) begin
      transfer_request <= 1'b0;
    end
  end

  // transfer register, no reset so that a ring reset never tears a transfer
  assign ring_config = {
    ring_loop_enable,
    ring_kp,
    ring_ki,
    ring_ffe_tap0,
    ring_ffe_tap1,
    ring_ffe_tap2,
    ring_ffe_tap3,
    ring_dfe_tap,
    ring_threshold,
    ring_freq_preset
  };

  clock_gate transfer_gate (
    .clk         (ring_clk),
    .enable      (transfer_start),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_config <= ring_config;
  end

  // transfer, core side
  sync_cell request_sync (
    .clk (clk),
    .d   (transfer_request),
    .q   (request_synced)
  );

  sync_cell ring_reset_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_synced)
  );

  assign shadow_load = request_synced && !transfer_acknowledge && ring_rst_n_synced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_acknowledge <= 1'b0;
    end else if (shadow_load) begin
      transfer_acknowledge <= 1'b1;
    end else if (!request_synced) begin
      transfer_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (shadow_load) begin
      loaded <= 1'b1;
    end
  end

  // core shadows
  clock_gate shadow_gate (
    .clk         (clk),
    .enable      (shadow_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      loop_enable <= 1'b0;
      kp <= 4'd0;
      ki <= 4'd0;
      ffe_tap0 <= 6'd0;
      ffe_tap1 <= 6'd16;
      ffe_tap2 <= 6'd0;
      ffe_tap3 <= 6'd0;
      dfe_tap <= 6'd0;
      threshold <= 8'd64;
      freq_preset <= 12'd0;
    end else begin
      {loop_enable, kp, ki, ffe_tap0, ffe_tap1, ffe_tap2, ffe_tap3, dfe_tap, threshold, freq_preset} <= transfer_config;
    end
  end

  // active from the cycle after a load, so that the integrator first takes the
  // preset that arrived with LOOP_EN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_active <= 1'b0;
    end else begin
      lane_active <= loaded && loop_enable;
    end
  end

endmodule
