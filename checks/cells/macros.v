// Macro stubs

// The scan chains never pass through a macro, so each stub keeps only the
// ports of the netlist and ties its read data low.

module fakeram7_128x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [6:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);
  assign rd_out = 64'b0;
endmodule

module fakeram7_64x256 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [5:0]   addr_in,
  input  [255:0] wd_in,
  output [255:0] rd_out
);
  assign rd_out = 256'b0;
endmodule

module fakeregfile_128x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input         wen_in,
  input  [6:0]  raddr_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  output [63:0] rdata_out
);
  assign rdata_out = 64'b0;
endmodule

module fakeregfile_64x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input         wen_in,
  input  [5:0]  raddr_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  output [63:0] rdata_out
);
  assign rdata_out = 64'b0;
endmodule
