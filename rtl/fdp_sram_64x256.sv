module fdp_sram_64x256 (
  input  logic clk,
  input  logic test_enable,
  input  logic ce,
  input  logic we,
  input  logic [5:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // the macro's clock pin is charged on every edge, so its clock runs only on access cycles
  logic ram_clk;

  fdp_clock_gate u_gate (
    .clk(clk),
    .enable(ce),
    .test_enable(test_enable),
    .gated_clk(ram_clk)
  );

  fakeram7_64x256 u_ram (
    .clk(ram_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
