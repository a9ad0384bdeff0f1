// ======================================================================
// sram_256x256.sv
// Wrapper of the fakeram7_256x256 SRAM macro
// ======================================================================

module sram_256x256 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // The macro's views charge each clock edge whatever its enable, so
  // its clock runs only on the cycles that read or write it. As every
  // gate of the block, it is open in reset and while scan_en is high.
  logic macro_clk;

  clock_gate macro_gate (
    .clk         (clk),
    .enable      (ce | rst),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
