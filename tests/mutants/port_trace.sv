module port_trace (
  input logic               clk,
  input logic               ring_clk,
  input logic               rst_n,
  input logic               core_rst_n,
  input logic [15:0]        sym_data,
  input logic [3:0]         sym_count,
  input logic               ring_out_valid,
  input logic               ring_out_write,
  input logic               ring_out_taken,
  input logic [5:0]         ring_out_hops,
  input logic [3:0]         ring_out_addr,
  input logic [15:0]        ring_out_data,
  input logic [3:0]         scan_out,
  input logic               lane_active,
  input logic               error_valid,
  input logic               freeze,
  input logic signed [19:0] freq
);

  int    port_file;
  int    state_file;
  string path;

  initial begin
    if (!$value$plusargs("port_trace=%s", path))
      $fatal(1, "port trace: +port_trace=<file> is missing");
    port_file = $fopen(path, "w");
    if (!$value$plusargs("state_trace=%s", path))
      $fatal(1, "port trace: +state_trace=<file> is missing");
    state_file = $fopen(path, "w");
    if (port_file == 0 || state_file == 0)
      $fatal(1, "port trace: cannot open the trace files");
  end

  // Each output is sampled ahead of every edge of the clock that drives it.
  // The two clocks can share a time step, and their order within it may
  // differ from one build to the next, so every line reads one domain only.
  always @(posedge clk)
    $fwrite(port_file, "c %h %h %h\n", sym_data, sym_count, scan_out);

  always @(posedge ring_clk)
    $fwrite(port_file, "r %b%b%b %h %h %h\n", ring_out_valid, ring_out_write, ring_out_taken, ring_out_hops,
            ring_out_addr, ring_out_data);

  // integrator and the terms of its clock enable
  always @(posedge clk)
    $fwrite(state_file, "%b%b%b%b%b %h\n", rst_n, core_rst_n, lane_active, error_valid, freeze, freq);

  final begin
    $fclose(port_file);
    $fclose(state_file);
  end

endmodule

bind cdr_lane port_trace trace (.*, .freeze(filter.freeze));
