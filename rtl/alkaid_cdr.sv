module alkaid_cdr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [383:0] adc_data,
  output logic [127:0] pcs_data,
  output logic [7:0]   pcs_valid,
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic         ring_in_taken,
  input  logic [5:0]   ring_in_hops,
  input  logic [3:0]   ring_in_addr,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_taken,
  output logic [5:0]   ring_out_hops,
  output logic [3:0]   ring_out_addr,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic core_rst_n;
  logic ring_node_rst_n;

  // frame links, link 2k into lane k's node, link 2k+1 into tile k
  logic        link_valid [17];
  logic        link_write [17];
  logic        link_taken [17];
  logic [5:0]  link_hops [17];
  logic [3:0]  link_addr [17];
  logic [15:0] link_data [17];

  // scan links, tile k between link k and link k+1
  logic [3:0]  scan_link [9];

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

  // ring ports
  assign link_valid[0] = ring_in_valid;
  assign link_write[0] = ring_in_write;
  assign link_taken[0] = ring_in_taken;
  assign link_hops[0] = ring_in_hops;
  assign link_addr[0] = ring_in_addr;
  assign link_data[0] = ring_in_data;

  assign ring_out_valid = link_valid[16];
  assign ring_out_write = link_write[16];
  assign ring_out_taken = link_taken[16];
  assign ring_out_hops = link_hops[16];
  assign ring_out_addr = link_addr[16];
  assign ring_out_data = link_data[16];

  // scan ports
  assign scan_link[0] = scan_in;
  assign scan_out = scan_link[8];

  for (genvar lane = 0; lane < 8; lane++) begin : lanes

    logic [47:0] adc_word;
    logic [15:0] sym_data;
    logic [3:0]  sym_count;
    logic        command_request;
    logic        command_read;
    logic [7:0]  command_data;
    logic        command_acknowledge;
    logic        capture_busy;
    logic        capture_done;
    logic [63:0] read_result;
    logic        ram_enable;
    logic        ram_write;
    logic [7:0]  ram_address;
    logic [63:0] ram_write_data;
    logic [63:0] ram_read_data;

    adc_input adc_register (
      .clk      (clk),
      .adc_data (adc_data[48*lane +: 48]),
      .adc_word (adc_word)
    );

    cdr_lane tile (
      .clk            (clk),
      .rst_n          (rst_n),
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_n),
      .adc_data       (adc_word),
      .sym_data       (sym_data),
      .sym_count      (sym_count),
      .ring_in_valid  (link_valid[2*lane+1]),
      .ring_in_write  (link_write[2*lane+1]),
      .ring_in_taken  (link_taken[2*lane+1]),
      .ring_in_hops   (link_hops[2*lane+1]),
      .ring_in_addr   (link_addr[2*lane+1]),
      .ring_in_data   (link_data[2*lane+1]),
      .ring_out_valid (link_valid[2*lane+2]),
      .ring_out_write (link_write[2*lane+2]),
      .ring_out_taken (link_taken[2*lane+2]),
      .ring_out_hops  (link_hops[2*lane+2]),
      .ring_out_addr  (link_addr[2*lane+2]),
      .ring_out_data  (link_data[2*lane+2]),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        (scan_link[lane]),
      .scan_out       (scan_link[lane+1])
    );

    symbol_packer packer (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .sym_data  (sym_data),
      .sym_count (sym_count),
      .pcs_data  (pcs_data[16*lane +: 16]),
      .pcs_valid (pcs_valid[lane])
    );

    ring_node node (
      .ring_clk            (ring_clk),
      .rst_n               (ring_node_rst_n),
      .scan_en             (scan_en),
      .in_valid            (link_valid[2*lane]),
      .in_write            (link_write[2*lane]),
      .in_taken            (link_taken[2*lane]),
      .in_hops             (link_hops[2*lane]),
      .in_addr             (link_addr[2*lane]),
      .in_data             (link_data[2*lane]),
      .out_valid           (link_valid[2*lane+1]),
      .out_write           (link_write[2*lane+1]),
      .out_taken           (link_taken[2*lane+1]),
      .out_hops            (link_hops[2*lane+1]),
      .out_addr            (link_addr[2*lane+1]),
      .out_data            (link_data[2*lane+1]),
      .command_request     (command_request),
      .command_read        (command_read),
      .command_data        (command_data),
      .command_acknowledge (command_acknowledge),
      .capture_busy        (capture_busy),
      .capture_done        (capture_done),
      .core_rst_n          (core_rst_n),
      .read_result         (read_result)
    );

    capture_control capture (
      .clk                 (clk),
      .rst_n               (core_rst_n),
      .scan_en             (scan_en),
      .adc_word            (adc_word),
      .sym_data            (sym_data),
      .sym_count           (sym_count),
      .command_request     (command_request),
      .command_read        (command_read),
      .command_data        (command_data),
      .command_acknowledge (command_acknowledge),
      .capture_busy        (capture_busy),
      .capture_done        (capture_done),
      .read_result         (read_result),
      .ram_enable          (ram_enable),
      .ram_write           (ram_write),
      .ram_address         (ram_address),
      .ram_write_data      (ram_write_data),
      .ram_read_data       (ram_read_data)
    );

    capture_ram memory (
      .clk          (clk),
      .chip_enable  (ram_enable),
      .write_enable (ram_write),
      .address      (ram_address),
      .write_data   (ram_write_data),
      .read_data    (ram_read_data)
    );

  end

endmodule
