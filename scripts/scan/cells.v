// Sequential cell and macro models for the scan bench

`define PKTZ_SDFH(name) \
module name (output QN, input CLK, input D, input SE, input SI); \
  reg state; \
  always @(posedge CLK) state <= SE ? SI : D; \
  assign QN = ~state; \
endmodule

`define PKTZ_DFFHQN(name) \
module name (output QN, input CLK, input D); \
  reg state; \
  always @(posedge CLK) state <= D; \
  assign QN = ~state; \
endmodule

// The enable is latched while the clock is low, so a gate with SE high passes every clock.
`define PKTZ_ICG(name) \
module name (output GCLK, input CLK, input ENA, input SE); \
  reg enable_latched; \
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

// The SRAM holds no scan flops, so its read data is tied low.
module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);
  assign rd_out = 64'd0;
endmodule
