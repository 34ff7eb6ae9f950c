// SRAM stub for the write data proof

module hle_sram_256x128 (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [127:0] rdata
);

  // Read any contents in every clock.
  (* anyseq *) logic [127:0] contents;

  assign rdata = contents;

endmodule
