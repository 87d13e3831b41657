// ============================================================================
// fse_snoop.sv : snoop port, broadcast and hit response
// ============================================================================

module fse_snoop
  import fse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Snoop port
  input  logic                 snp_valid,
  input  logic [ADDR_BITS-1:0] snp_addr,
  output logic                 snp_rsp_valid,
  output logic                 snp_rsp_hit,

  // Broadcast to the banks and the hit chain's east end
  output logic                 snoop_valid,
  output logic [LINE_BITS-1:0] snoop_line,
  input  logic                 hit
);

  logic [1:0] waiting;

  // Cycle 0: port register, which drives the banks directly
  always_ff @(posedge clk) begin
    if (!rst_n)
      snoop_valid <= 1'b0;
    else
      snoop_valid <= snp_valid;
  end

  always_ff @(posedge clk) begin
    snoop_line <= snp_addr[ADDR_BITS-1:6];
  end

  // Cycles 1 and 2: compare and bank hit registers in the banks
  always_ff @(posedge clk) begin
    if (!rst_n)
      waiting <= 2'b00;
    else
      waiting <= {waiting[0], snoop_valid};
  end

  // Cycle 3: response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_rsp_valid <= 1'b0;
      snp_rsp_hit   <= 1'b0;
    end else begin
      snp_rsp_valid <= waiting[1];
      snp_rsp_hit   <= waiting[1] & hit;
    end
  end

endmodule
