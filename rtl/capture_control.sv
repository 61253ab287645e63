module capture_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [47:0] adc_word,
  input  logic [15:0] sym_data,
  input  logic [3:0]  sym_count,
  input  logic        command_request,
  input  logic        command_read,
  input  logic [7:0]  command_data,
  output logic        command_acknowledge,
  output logic        capture_busy,
  output logic        capture_done,
  output logic [63:0] read_result,
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram_read_data
);

  logic        request_synced;
  logic        request_stale;
  logic        command_take;
  logic        command_valid;
  logic        taken_read;
  logic [7:0]  taken_data;
  logic        capture_start;
  logic        read_issue;
  logic        read_returning;
  logic        capture_last;
  logic        capture_source;
  logic [7:0]  write_address;
  logic [15:0] decision_data;
  logic [3:0]  decision_count;
  logic        command_clk;
  logic        capture_clk;
  logic        result_clk;

  sync_cell request_sync (
    .clk (clk),
    .d   (command_request),
    .q   (request_synced)
  );

  // a request left high from before a core reset must fall before one is taken
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_stale <= 1'b1;
    else if (!request_synced)
      request_stale <= 1'b0;
  end

  // command taken from the ring transfer register
  assign command_take = request_synced && !request_stale && !command_acknowledge && !command_valid;

  clock_gate command_gate (
    .clk         (clk),
    .enable      (command_take),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    taken_read <= command_read;
    taken_data <= command_data;
  end

  // a command runs only while its request is still high, so a ring reset cancels it
  assign capture_start = command_valid && request_synced && !taken_read;
  assign read_issue = command_valid && request_synced && taken_read && !capture_busy && !read_returning;

  always_ff @(posedge clk) begin
    if (!rst_n)
      command_valid <= 1'b0;
    else if (command_take)
      command_valid <= 1'b1;
    else if (capture_start || read_returning || !request_synced)
      command_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_returning <= 1'b0;
    else
      read_returning <= read_issue;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      command_acknowledge <= 1'b0;
    else if (capture_start || read_returning)
      command_acknowledge <= 1'b1;
    else if (!request_synced)
      command_acknowledge <= 1'b0;
  end

  // capture state
  assign capture_last = capture_busy && (write_address == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_busy <= 1'b0;
      capture_done <= 1'b0;
    end else if (capture_start) begin
      capture_busy <= 1'b1;
      capture_done <= 1'b0;
    end else if (capture_last) begin
      capture_busy <= 1'b0;
      capture_done <= 1'b1;
    end
  end

  clock_gate capture_gate (
    .clk         (clk),
    .enable      (capture_start || capture_busy),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // decision words come from the tile's north edge and are registered once before the sram
  always_ff @(posedge capture_clk) begin
    decision_data <= sym_data;
    decision_count <= sym_count;
    if (capture_start) begin
      capture_source <= taken_data[1];
      write_address <= 8'd0;
    end else begin
      write_address <= write_address + 8'd1;
    end
  end

  // sram port
  assign ram_enable = capture_busy || read_issue;
  assign ram_write = capture_busy;
  assign ram_address = capture_busy ? write_address : taken_data;

  always_comb begin
    if (capture_source)
      ram_write_data = {44'd0, decision_count, decision_data};
    else
      ram_write_data = {16'd0, adc_word};
  end

  // held read result
  clock_gate result_gate (
    .clk         (clk),
    .enable      (read_returning),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    read_result <= ram_read_data;
  end

endmodule
