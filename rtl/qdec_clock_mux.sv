// ===========================================================================
// qdec_clock_mux.sv : Shift clock select on a clock tree
// ===========================================================================

module qdec_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  // The select is static, so the mux needs no glitch protection. It stays
  // behind this wrapper so that a dedicated cell can replace it.
  assign clk = scan_mode ? scan_clk : func_clk;

endmodule
