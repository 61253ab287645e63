module ring_stage (
  input  logic        ring_clk,
  input  logic        rst_n,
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
  output logic        access,
  output logic        access_write,
  output logic [3:0]  access_addr,
  output logic [15:0] access_wdata,
  input  logic [15:0] read_data
);

  logic passing;

  // addressed frame
  assign passing = in_valid && !in_taken;
  assign access = rst_n && passing && (in_hops == 6'd0);
  assign access_write = in_write;
  assign access_addr = in_addr;
  assign access_wdata = in_data;

  // frame register
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_write <= 1'b0;
      out_taken <= 1'b0;
      out_hops <= 6'd0;
      out_addr <= 4'd0;
      out_data <= 16'd0;
    end else begin
      out_valid <= in_valid;
      out_write <= in_write;
      out_addr <= in_addr;
      if (access) begin
        out_taken <= 1'b1;
        out_hops <= in_hops;
        out_data <= in_write ? in_data : read_data;
      end else if (passing) begin
        out_taken <= 1'b0;
        out_hops <= in_hops - 6'd1;
        out_data <= in_data;
      end else begin
        out_taken <= in_taken;
        out_hops <= in_hops;
        out_data <= in_data;
      end
    end
  end

endmodule
