// ===========================================================================
// qdec_staging.sv : Correction staging slots, beat chain, tile status
// ===========================================================================

module qdec_staging
  import qdec_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic [3:0]                     column_rst_n,
  input  logic                           centre_rst_n,

  // Tile commits
  input  logic [PATCHES-1:0]             commit_valid,
  output logic [PATCHES-1:0]             commit_ready,
  input  logic [PATCHES-1:0][QUBITS-1:0] commit_x,
  input  logic [PATCHES-1:0][QUBITS-1:0] commit_z,
  input  logic [PATCHES-1:0]             tile_clock_on,

  // Beat requests from the scheduler at the west end
  input  logic                           request_valid,
  input  logic [2:0]                     request_patch,
  input  logic [1:0]                     request_beat,
  output logic [PATCHES-1:0]             slot_filled,

  // Beats at the east end
  output logic                           beat_valid,
  output logic [2:0]                     beat_patch,
  output logic                           beat_last,
  output logic [63:0]                    beat_data,

  // Tile status
  input  logic [PATCHES-1:0]             tile_busy,
  input  logic [PATCHES-1:0]             phase_done,
  input  logic [PATCHES-1:0][11:0]       phase_cycles,
  input  logic                           clear,
  output logic [PATCHES-1:0]             busy_status,
  output logic [11:0]                    decode_max
);

  localparam int                 COLUMNS        = 4;
  localparam int                 SPARE_BITS     = 256 - 2 * QUBITS;
  localparam logic [PATCHES-1:0] COLUMN_PATCHES = 8'b0001_0001;
  localparam logic [PATCHES-1:0] OUTER_PATCHES  = 8'b1001_1001;

  // Slots
  logic [PATCHES-1:0][QUBITS-1:0]  slot_x;
  logic [PATCHES-1:0][QUBITS-1:0]  slot_z;
  logic [PATCHES-1:0]              commit_take;
  logic [PATCHES-1:0][63:0]        slot_beat;

  // Requests, one stage a column
  logic [COLUMNS-1:1]              valid_stage;
  logic [COLUMNS-1:1][2:0]         patch_stage;
  logic [COLUMNS-1:1][1:0]         beat_stage;
  logic [COLUMNS-1:0]              valid_at;
  logic [COLUMNS-1:0][2:0]         patch_at;
  logic [COLUMNS-1:0][1:0]         beat_at;

  // Beat chain and fill events, one stage a column
  logic [COLUMNS-1:0][63:0]        chain;
  logic [COLUMNS-1:0][63:0]        chain_from_west;
  logic [COLUMNS-1:0][PATCHES-1:0] fill_chain;
  logic [COLUMNS-1:0][PATCHES-1:0] fill_from_east;

  // Tile status
  logic [PATCHES-1:0]              busy_seen;
  logic [PATCHES-1:0]              busy_outer;
  logic [PATCHES-1:0][11:0]        phase_length;
  logic [COLUMNS-1:0][11:0]        column_max;
  logic [11:0]                     west_max;
  logic [11:0]                     east_max;

  function automatic logic [11:0] larger(input logic [11:0] a, input logic [11:0] b);
    return (a > b) ? a : b;
  endfunction

  // -------------------------------------------------------------------------
  // Request stages
  // -------------------------------------------------------------------------

  // The scheduler's own register is the stage of column 0
  assign valid_at = {valid_stage, request_valid};
  assign patch_at = {patch_stage, request_patch};
  assign beat_at  = {beat_stage, request_beat};

  for (genvar c = 1; c < COLUMNS; c++) begin : gen_request
    always_ff @(posedge clk) begin
      if (!column_rst_n[c]) begin
        valid_stage[c] <= 1'b0;
      end else begin
        valid_stage[c] <= valid_at[c-1];
      end
    end

    always_ff @(posedge clk) begin
      patch_stage[c] <= patch_at[c-1];
      beat_stage[c]  <= beat_at[c-1];
    end
  end

  // -------------------------------------------------------------------------
  // Slots
  // -------------------------------------------------------------------------

  for (genvar p = 0; p < PATCHES; p++) begin : gen_slot
    localparam int C = p % COLUMNS;

    logic [255:0] message;
    logic         selected;

    assign message        = {{SPARE_BITS{1'b0}}, slot_z[p], slot_x[p]};
    assign selected       = valid_at[C] & (patch_at[C] == 3'(p));
    assign slot_beat[p]   = selected ? message[64*beat_at[C] +: 64] : 64'd0;
    assign commit_take[p] = commit_valid[p] & commit_ready[p] & tile_clock_on[p];

    // The ready register is the slot's empty flag, so a slot takes a commit
    // only when its last message has gone.
    always_ff @(posedge clk) begin
      if (!column_rst_n[C]) begin
        commit_ready[p] <= 1'b1;
      end else if (commit_take[p]) begin
        commit_ready[p] <= 1'b0;
      end else if (selected & (beat_at[C] == 2'd3)) begin
        commit_ready[p] <= 1'b1;
      end
    end

    // Each slot has its own gated clock, so the take drives one clock gate
    // rather than the enables of 242 registers, a path that starts at the
    // tile's output pin.
    logic slot_clk;

    qdec_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (commit_take[p]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_x[p] <= commit_x[p];
      slot_z[p] <= commit_z[p];
    end

    always_ff @(posedge clk) begin
      busy_seen[p] <= tile_busy[p] | ~commit_ready[p];
    end
  end

  // -------------------------------------------------------------------------
  // Beat chain
  // -------------------------------------------------------------------------

  // A request and its beat move one column a cycle in the same direction, so
  // every beat reaches the east end four cycles after its request left the
  // scheduler, whichever slot sent it.
  assign chain_from_west = {chain[COLUMNS-2:0], 64'd0};

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_chain
    always_ff @(posedge clk) begin
      chain[c] <= chain_from_west[c] | slot_beat[c] | slot_beat[c+COLUMNS];
    end
  end

  always_ff @(posedge clk) begin
    if (!column_rst_n[COLUMNS-1]) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= valid_at[COLUMNS-1];
    end
  end

  always_ff @(posedge clk) begin
    beat_patch <= patch_at[COLUMNS-1];
    beat_last  <= beat_at[COLUMNS-1] == 2'd3;
  end

  assign beat_data = chain[COLUMNS-1];

  // -------------------------------------------------------------------------
  // Fill events towards the scheduler
  // -------------------------------------------------------------------------

  assign fill_from_east = {PATCHES'(0), fill_chain[COLUMNS-1:1]};

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_fill
    always_ff @(posedge clk) begin
      if (!column_rst_n[c]) begin
        fill_chain[c] <= '0;
      end else begin
        fill_chain[c] <= fill_from_east[c] | (commit_take & (COLUMN_PATCHES << c));
      end
    end
  end

  assign slot_filled = fill_chain[0];

  // -------------------------------------------------------------------------
  // Tile status towards the centre
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    busy_outer  <= busy_seen & OUTER_PATCHES;
    busy_status <= busy_outer | (busy_seen & ~OUTER_PATCHES);
  end

  // Longest decode phase
  for (genvar p = 0; p < PATCHES; p++) begin : gen_phase
    assign phase_length[p] = phase_done[p] ? phase_cycles[p] : 12'd0;
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column_max
    always_ff @(posedge clk) begin
      column_max[c] <= larger(phase_length[c], phase_length[c+COLUMNS]);
    end
  end

  always_ff @(posedge clk) begin
    west_max <= larger(column_max[0], column_max[1]);
    east_max <= larger(column_max[2], column_max[3]);
  end

  always_ff @(posedge clk) begin
    if (!centre_rst_n || clear) begin
      decode_max <= 12'd0;
    end else begin
      decode_max <= larger(decode_max, larger(west_max, east_max));
    end
  end

endmodule
