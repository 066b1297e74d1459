// SRAM stub for netlist simulation

// Each macro is a black box here: its read data is always unknown, so no check can pass on its contents.
module fakeram7_128x64 (
  output wire [63:0] rd_out,
  input  wire [6:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  assign rd_out = 64'bx;

endmodule

module fakeram7_256x32 (
  output wire [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  assign rd_out = 32'bx;

endmodule
