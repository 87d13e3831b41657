// ============================================================================
// fse_sram.sv : bank line store, wrapper of fakeram7_64x256
// ============================================================================

module fse_sram (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  // Line n is held in words 2n (bytes 0 to 31) and 2n+1 (bytes 32 to 63)
  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
