module symbol_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] sym_data,
  input  logic [3:0]  sym_count,
  output logic [15:0] pcs_data,
  output logic        pcs_valid
);

  logic [13:0] queue;
  logic [2:0]  queue_level;
  logic [29:0] merged;
  logic [4:0]  total;
  logic        word_ready;

  // new symbols go behind the leftovers
  // the OR relies on zero bits above the count in both the queue and sym_data
  assign merged = {16'd0, queue} | ({14'd0, sym_data} << {queue_level, 1'b0});
  assign total = {2'd0, queue_level} + {1'b0, sym_count};
  assign word_ready = total >= 5'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue <= 14'd0;
      queue_level <= 3'd0;
      pcs_data <= 16'd0;
      pcs_valid <= 1'b0;
    end else begin
      queue_level <= total[2:0];
      pcs_valid <= word_ready;
      if (word_ready) begin
        pcs_data <= merged[15:0];
        queue <= merged[29:16];
      end else begin
        pcs_data <= 16'd0;
        queue <= merged[13:0];
      end
    end
  end

endmodule
