module rxe_fill_cache (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             rst_n,
  input  logic             scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [3:0]       fc_ce,
  input  logic [3:0]       fc_we,
  input  logic [3:0][7:0]  fc_addr,
  input  logic [3:0][63:0] fc_wdata,
  output logic [3:0][63:0] fc_rdata
);

  // no clock gate, because the unit has no registers
  for (genvar k = 0; k < 4; k++) begin : g_bank
    rxe_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (fc_ce[k]),
      .we    (fc_we[k]),
      .addr  (fc_addr[k]),
      .wdata (fc_wdata[k]),
      .rdata (fc_rdata[k])
    );
  end

endmodule
