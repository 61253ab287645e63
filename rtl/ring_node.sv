module ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_write,
  input  logic        in_taken,
  input  logic [5:0]  in_hops,
  input  logic [3:0]  in_addr,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic        out_write,
  output logic        out_taken,
  output logic [5:0]  out_hops,
  output logic [3:0]  out_addr,
  output logic [15:0] out_data,
  output logic        command_request,
  output logic        command_read,
  output logic [7:0]  command_data,
  input  logic        command_acknowledge,
  input  logic        capture_busy,
  input  logic        capture_done,
  input  logic        core_rst_n,
  input  logic [63:0] read_result
);

  localparam logic [3:0] CAP_CTRL = 4'd0;
  localparam logic [3:0] CAP_ADDR = 4'd1;
  localparam logic [3:0] CAP_STATUS = 4'd2;
  localparam logic [3:0] CAP_DATA0 = 4'd4;
  localparam logic [3:0] CAP_DATA1 = 4'd5;
  localparam logic [3:0] CAP_DATA2 = 4'd6;
  localparam logic [3:0] CAP_DATA3 = 4'd7;

  logic        access;
  logic        access_write;
  logic [3:0]  access_addr;
  logic [15:0] access_wdata;
  logic [15:0] read_data;

  logic        acknowledge_synced;
  logic        busy_synced;
  logic        done_synced;
  logic        core_rst_n_synced;
  logic        core_in_reset;

  logic        write_ctrl;
  logic        write_addr;
  logic        write_status;
  logic        read_command;
  logic        command;
  logic        command_accept;
  logic        command_refuse;
  logic        command_drop;
  logic        command_abort;
  logic        command_complete;

  logic        source;
  logic [7:0]  capture_address;
  logic        pending;
  logic        ready;
  logic        refused;
  logic        overrun;
  logic        register_clk;
  logic        transfer_clk;
  logic [15:0] result_part [4];

  ring_stage frame (
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_write     (in_write),
    .in_taken     (in_taken),
    .in_hops      (in_hops),
    .in_addr      (in_addr),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_write    (out_write),
    .out_taken    (out_taken),
    .out_hops     (out_hops),
    .out_addr     (out_addr),
    .out_data     (out_data),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .read_data    (read_data)
  );

  // core status
  sync_cell acknowledge_sync (
    .clk (ring_clk),
    .d   (command_acknowledge),
    .q   (acknowledge_synced)
  );

  sync_cell busy_sync (
    .clk (ring_clk),
    .d   (capture_busy),
    .q   (busy_synced)
  );

  sync_cell done_sync (
    .clk (ring_clk),
    .d   (capture_done),
    .q   (done_synced)
  );

  sync_cell core_reset_status (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_synced)
  );

  assign core_in_reset = !core_rst_n_synced;

  // register writes and commands
  assign write_ctrl = access && access_write && (access_addr == CAP_CTRL);
  assign write_addr = access && access_write && (access_addr == CAP_ADDR);
  assign write_status = access && access_write && (access_addr == CAP_STATUS);
  assign read_command = write_addr;
  assign command = read_command || (write_ctrl && access_wdata[0]);

  assign command_accept = command && !pending && !core_in_reset;
  assign command_refuse = command && !pending && core_in_reset;
  assign command_drop = command && pending;
  assign command_abort = pending && core_in_reset;
  assign command_complete = pending && !core_in_reset && !command_request && !acknowledge_synced;

  // CAP_CTRL and CAP_ADDR
  clock_gate register_gate (
    .clk         (ring_clk),
    .enable      (write_ctrl || write_addr || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      source <= 1'b0;
      capture_address <= 8'd0;
    end else begin
      if (write_ctrl)
        source <= access_wdata[1];
      if (write_addr)
        capture_address <= access_wdata[7:0];
    end
  end

  // transfer register, held from the start of a command until it completes
  clock_gate transfer_gate (
    .clk         (ring_clk),
    .enable      (command_accept),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    command_read <= read_command;
    command_data <= access_wdata[7:0];
  end

  // four-phase handshake
  always_ff @(posedge ring_clk) begin
    if (!rst_n)
      command_request <= 1'b0;
    else if (command_accept)
      command_request <= 1'b1;
    else if (acknowledge_synced || command_abort)
      command_request <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n)
      pending <= 1'b0;
    else if (command_accept)
      pending <= 1'b1;
    else if (command_complete || command_abort)
      pending <= 1'b0;
  end

  // status flags
  always_ff @(posedge ring_clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else if ((command_accept || command_refuse) && read_command)
      ready <= 1'b0;
    else if (command_complete && command_read)
      ready <= 1'b1;
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n)
      refused <= 1'b0;
    else if (command_refuse || command_abort)
      refused <= 1'b1;
    else if (command_accept)
      refused <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n)
      overrun <= 1'b0;
    else if (command_drop)
      overrun <= 1'b1;
    else if (write_status)
      overrun <= 1'b0;
  end

  // CAP_DATA reads 0 until READY, to avoid sampling a result that is still changing
  assign result_part[0] = ready ? read_result[15:0] : 16'd0;
  assign result_part[1] = ready ? read_result[31:16] : 16'd0;
  assign result_part[2] = ready ? read_result[47:32] : 16'd0;
  assign result_part[3] = ready ? read_result[63:48] : 16'd0;

  // register read
  always_comb begin
    case (access_addr)
      CAP_CTRL:   read_data = {14'd0, source, 1'b0};
      CAP_ADDR:   read_data = {8'd0, capture_address};
      CAP_STATUS: read_data = {9'd0, overrun, pending, core_in_reset, refused, ready, done_synced, busy_synced};
      CAP_DATA0:  read_data = result_part[0];
      CAP_DATA1:  read_data = result_part[1];
      CAP_DATA2:  read_data = result_part[2];
      CAP_DATA3:  read_data = result_part[3];
      default:    read_data = 16'd0;
    endcase
  end

endmodule
