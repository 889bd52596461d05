// ===========================================================================
// qdec_tile.sv : Hardened decoder tile for one patch
// ===========================================================================

module qdec_tile
  import qdec_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Round input
  input  logic                        round_valid,
  input  logic                        round_flush,
  input  logic [NODES-1:0]            round_x,
  input  logic [NODES-1:0]            round_z,
  output logic                        round_ready,

  // Correction output
  output logic                        corr_valid,
  input  logic                        corr_ready,
  output logic [QUBITS-1:0]           corr_x,
  output logic [QUBITS-1:0]           corr_z,

  // Status
  output logic                        busy,
  output logic                        flushing,
  output logic                        phase_done,
  output logic [PHASE_COUNT_BITS-1:0] phase_cycles,

  // Scan
  input  logic                        scan_en,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out
);

  // =========================================================================
  // Reset and round input register
  // =========================================================================

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  logic             offer_taken;
  logic             input_clk;
  logic [NODES-1:0] round_x_q;
  logic [NODES-1:0] round_z_q;

  assign offer_taken = round_valid & round_ready;

  qdec_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (reset_q | offer_taken),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    round_x_q <= round_x;
    round_z_q <= round_z;
  end

  // =========================================================================
  // Sequencer
  // =========================================================================

  logic                          commit;
  logic                          commit_message;
  logic [1:0]                    touch_any;
  logic [1:0]                    winner_valid;
  logic [1:0][INDEX_BITS-1:0]    winner;
  logic [1:0]                    root_any;
  command_t [1:0]                command;

  qdec_sequencer u_sequencer (
    .clk            (clk),
    .reset          (reset_q),
    .offer_taken    (offer_taken),
    .offer_flush    (round_flush),
    .round_ready    (round_ready),
    .output_full    (corr_valid),
    .commit         (commit),
    .commit_message (commit_message),
    .touch_any      (touch_any),
    .winner_valid   (winner_valid),
    .winner         (winner),
    .root_any       (root_any),
    .command        (command),
    .busy           (busy),
    .flushing       (flushing),
    .phase_done     (phase_done),
    .phase_cycles   (phase_cycles)
  );

  // =========================================================================
  // Meshes and touch trees
  // =========================================================================

  logic [NODES-1:0]  touched_x;
  logic [NODES-1:0]  touched_z;
  logic [QUBITS-1:0] corrections_x;
  logic [QUBITS-1:0] corrections_z;

  qdec_mesh #(
    .MESH (MESH_X)
  ) u_mesh_x (
    .clk         (clk),
    .scan_en     (scan_en),
    .command     (command[MESH_X]),
    .raw         (round_x_q),
    .touched     (touched_x),
    .root_any    (root_any[MESH_X]),
    .corrections (corrections_x)
  );

  qdec_mesh #(
    .MESH (MESH_Z)
  ) u_mesh_z (
    .clk         (clk),
    .scan_en     (scan_en),
    .command     (command[MESH_Z]),
    .raw         (round_z_q),
    .touched     (touched_z),
    .root_any    (root_any[MESH_Z]),
    .corrections (corrections_z)
  );

  qdec_touch_tree u_tree_x (
    .clk          (clk),
    .touched      (touched_x),
    .touch_any    (touch_any[MESH_X]),
    .winner_valid (winner_valid[MESH_X]),
    .winner       (winner[MESH_X])
  );

  qdec_touch_tree u_tree_z (
    .clk          (clk),
    .touched      (touched_z),
    .touch_any    (touch_any[MESH_Z]),
    .winner_valid (winner_valid[MESH_Z]),
    .winner       (winner[MESH_Z])
  );

  // =========================================================================
  // Correction output register
  // =========================================================================

  logic output_clk;

  // The data register is held open in reset so that it clears to the
  // meshes' reset value.
  qdec_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (reset_q | (commit & commit_message)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    corr_x <= corrections_x;
    corr_z <= corrections_z;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      corr_valid <= 1'b0;
    end else if (commit && commit_message) begin
      corr_valid <= 1'b1;
    end else if (corr_ready) begin
      corr_valid <= 1'b0;
    end
  end

  // Chains are stitched in the layout flow
  assign scan_out = 4'b0000;

endmodule
