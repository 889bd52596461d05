// ===========================================================================
// qdec_sync.sv : Two-stage level synchronizer
// ===========================================================================

module qdec_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // Neither stage has a reset, so a reset on one side never truncates a level
  // that the other side is still sampling.
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
