// fakeram_256x64 simulation model

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // write replaces the word, read returns the old one
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      // The macro output is undefined without ce_in, so it is inverted here to make a stray use visible.
      rd_out <= ~rd_out;
    end
  end

endmodule
