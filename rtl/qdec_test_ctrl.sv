// ===========================================================================
// qdec_test_ctrl.sv : Tile clock enables, shift sessions, quiet outputs
// ===========================================================================

module qdec_test_ctrl
  import qdec_pkg::*;
(
  input  logic               clk,
  input  logic               scan_mode,
  input  logic [2:0]         scan_session,
  input  logic [3:0]         column_rst_n,

  // Tile clock needs
  input  logic [PATCHES-1:0] tile_busy,
  input  logic [PATCHES-1:0] slot_offer,
  input  logic [PATCHES-1:0] commit_pending,
  output logic [PATCHES-1:0] tile_clock_enable,
  output logic [PATCHES-1:0] tile_clock_on,

  // Functional outputs
  input  logic               west_port_enable,
  input  logic               east_port_enable,
  input  logic               syn_ready_in,
  input  logic               corr_valid_in,
  input  logic [63:0]        corr_data_in,
  input  logic [2:0]         corr_patch_in,
  input  logic               corr_last_in,
  input  logic [31:0]        hrdata_in,
  output logic               syn_ready,
  output logic               corr_valid,
  output logic [63:0]        corr_data,
  output logic [2:0]         corr_patch,
  output logic               corr_last,
  output logic [31:0]        hrdata
);

  // Tiles whose clocks run in shift, by session, bit p for tile p. All
  // eight tiles and the spine shift under the functional peak of the
  // busiest decode round.
  localparam logic [PATCHES-1:0] SHIFT_TILES [8] = '{
    8'b1111_1111,
    8'b0000_0000,
    8'b0000_0000,
    8'b0000_0000,
    8'b0000_0000,
    8'b0000_0000,
    8'b0000_0000,
    8'b0000_0000
  };

  logic [PATCHES-1:0] clock_need;

  // -------------------------------------------------------------------------
  // Functional clock enables
  // -------------------------------------------------------------------------

  // A tile's clock runs while its column is in reset, so that a reset always
  // reaches an idle tile.
  for (genvar p = 0; p < PATCHES; p++) begin : gen_need
    assign clock_need[p] = tile_busy[p] | slot_offer[p] | commit_pending[p] | ~column_rst_n[p % 4];
  end

  // The registered enable also tells the spine whether the tile sees the next
  // edge. A handshake with a stopped tile would otherwise complete on the
  // spine side alone.
  always_ff @(posedge clk) begin
    tile_clock_on <= clock_need;
  end

  // The session select is static, so the gate enable never changes in shift
  assign tile_clock_enable = scan_mode ? SHIFT_TILES[scan_session] : tile_clock_on;

  // -------------------------------------------------------------------------
  // Quiet outputs
  // -------------------------------------------------------------------------

  assign syn_ready  = syn_ready_in & west_port_enable & ~scan_mode;
  assign corr_valid = corr_valid_in & east_port_enable & ~scan_mode;
  assign corr_data  = corr_data_in & {64{~scan_mode}};
  assign corr_patch = corr_patch_in & {3{~scan_mode}};
  assign corr_last  = corr_last_in & ~scan_mode;
  assign hrdata     = hrdata_in & {32{~scan_mode}};

endmodule
