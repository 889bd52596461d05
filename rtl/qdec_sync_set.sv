// ===========================================================================
// qdec_sync_set.sv : Two-stage level synchronizer with synchronous set
// ===========================================================================

module qdec_sync_set (
  input  logic clk,
  input  logic set_n,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    if (!set_n) begin
      meta <= 1'b1;
      q    <= 1'b1;
    end else begin
      meta <= d;
      q    <= meta;
    end
  end

endmodule
