// simulation model only, sign-off uses the kit's macro views
// a write replaces the stored word, whereas the kit's model ORs it into the old
// word and would leave a second capture mixed with the first
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input       [7:0]  addr_in,
  input              we_in,
  input       [63:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] storage [0:255];

  // read returns the old word on a write
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        storage[addr_in] <= wd_in;
      rd_out <= storage[addr_in];
    end
  end

endmodule
