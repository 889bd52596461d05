// ===========================================================================
// qdec_top.sv : Cumnock-QDEC top level, eight tiles on the spine
// ===========================================================================

module qdec_top
  import qdec_pkg::*;
(
  // Clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_clk,

  // Syndrome stream
  input  logic        syn_valid,
  output logic        syn_ready,
  input  logic [63:0] syn_data,
  input  logic [2:0]  syn_patch,
  input  logic        syn_last,

  // Correction stream
  output logic        corr_valid,
  input  logic        corr_ready,
  output logic [63:0] corr_data,
  output logic [2:0]  corr_patch,
  output logic        corr_last,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // Test
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [2:0]  scan_session,
  input  logic [33:0] scan_in,
  output logic [33:0] scan_out
);

  // Clock trees
  logic                            core_tree_clk;
  logic                            fabric_tree_clk;
  logic [PATCHES-1:0]              tile_clk;
  logic [PATCHES-1:0]              tile_clock_enable;
  logic [PATCHES-1:0]              tile_clock_on;

  // Resets
  logic [3:0]                      column_rst_n;
  logic                            centre_rst_n;
  logic                            west_port_enable;
  logic                            east_port_enable;

  // Tile rounds
  logic [PATCHES-1:0]              round_valid;
  logic [PATCHES-1:0]              round_flush;
  logic [PATCHES-1:0][NODES-1:0]   round_x;
  logic [PATCHES-1:0][NODES-1:0]   round_z;
  logic [PATCHES-1:0]              round_ready;

  // Tile commits and status
  logic [PATCHES-1:0]              commit_valid;
  logic [PATCHES-1:0]              commit_ready;
  logic [PATCHES-1:0][QUBITS-1:0]  commit_x;
  logic [PATCHES-1:0][QUBITS-1:0]  commit_z;
  logic [PATCHES-1:0]              tile_busy;
  logic [PATCHES-1:0]              tile_flushing;
  logic [PATCHES-1:0]              phase_done;
  logic [PATCHES-1:0][11:0]        phase_cycles;

  // Beat requests and beats
  logic [PATCHES-1:0]              slot_filled;
  logic                            request_valid;
  logic [2:0]                      request_patch;
  logic [1:0]                      request_beat;
  logic                            beat_valid;
  logic [2:0]                      beat_patch;
  logic                            beat_last;
  logic [63:0]                     beat_data;

  // Functional outputs before quieting
  logic                            syn_ready_out;
  logic                            corr_valid_out;
  logic [63:0]                     corr_data_out;
  logic [2:0]                      corr_patch_out;
  logic                            corr_last_out;
  logic [31:0]                     hrdata_out;

  // Core configuration and status
  logic [PATCHES-1:0]              patch_enable;
  logic                            config_valid;
  logic [PATCHES-1:0]              flush_command;
  logic                            clear;
  logic [PATCHES-1:0]              flush_busy;
  logic [PATCHES-1:0]              busy_status;
  logic [11:0]                     decode_max;
  logic [31:0]                     rounds_in;
  logic [31:0]                     messages_out;
  logic [31:0]                     malformed;
  logic [31:0]                     dropped;
  logic [31:0]                     intake_stalls;

  // Fabric side of the crossings
  logic                            config_request;
  logic [PATCHES-1:0]              config_enable;
  logic                            config_enable_update;
  logic [PATCHES-1:0]              config_flush;
  logic                            config_clear;
  logic                            config_load;
  logic                            config_landed;
  logic                            status_capture;
  logic                            status_release;
  logic                            core_ready;
  logic [PATCHES-1:0]              snapshot_flush_busy;
  logic [PATCHES-1:0]              snapshot_enable;
  logic [PATCHES-1:0]              snapshot_tile_busy;
  logic [11:0]                     snapshot_decode_max;
  logic [31:0]                     snapshot_rounds_in;
  logic [31:0]                     snapshot_messages_out;
  logic [31:0]                     snapshot_malformed;
  logic [31:0]                     snapshot_dropped;
  logic [31:0]                     snapshot_intake_stalls;

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------

  qdec_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (core_tree_clk)
  );

  qdec_clock_mux u_fabric_clock_mux (
    .func_clk  (hclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (fabric_tree_clk)
  );

  qdec_reset_sync u_reset_sync (
    .clk              (core_tree_clk),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .column_rst_n     (column_rst_n),
    .centre_rst_n     (centre_rst_n),
    .west_port_enable (west_port_enable),
    .east_port_enable (east_port_enable)
  );

  qdec_test_ctrl u_test_ctrl (
    .clk               (core_tree_clk),
    .scan_mode         (scan_mode),
    .scan_session      (scan_session),
    .column_rst_n      (column_rst_n),
    .tile_busy         (tile_busy),
    .slot_offer        (round_valid),
    .commit_pending    (commit_valid),
    .tile_clock_enable (tile_clock_enable),
    .tile_clock_on     (tile_clock_on),
    .west_port_enable  (west_port_enable),
    .east_port_enable  (east_port_enable),
    .syn_ready_in      (syn_ready_out),
    .corr_valid_in     (corr_valid_out),
    .corr_data_in      (corr_data_out),
    .corr_patch_in     (corr_patch_out),
    .corr_last_in      (corr_last_out),
    .hrdata_in         (hrdata_out),
    .syn_ready         (syn_ready),
    .corr_valid        (corr_valid),
    .corr_data         (corr_data),
    .corr_patch        (corr_patch),
    .corr_last         (corr_last),
    .hrdata            (hrdata)
  );

  // -------------------------------------------------------------------------
  // Syndrome intake
  // -------------------------------------------------------------------------

  qdec_intake u_intake (
    .clk           (core_tree_clk),
    .column_rst_n  (column_rst_n),
    .centre_rst_n  (centre_rst_n),
    .syn_valid     (syn_valid),
    .syn_ready     (syn_ready_out),
    .syn_data      (syn_data[NODES-1:0]),
    .syn_patch     (syn_patch),
    .syn_last      (syn_last),
    .patch_enable  (patch_enable),
    .config_valid  (config_valid),
    .flush_command (flush_command),
    .clear         (clear),
    .round_valid   (round_valid),
    .round_flush   (round_flush),
    .round_x       (round_x),
    .round_z       (round_z),
    .round_ready   (round_ready),
    .tile_flushing (tile_flushing),
    .tile_clock_on (tile_clock_on),
    .flush_busy    (flush_busy),
    .rounds_in     (rounds_in),
    .malformed     (malformed),
    .dropped       (dropped),
    .intake_stalls (intake_stalls)
  );

  // -------------------------------------------------------------------------
  // Correction staging and output
  // -------------------------------------------------------------------------

  qdec_staging u_staging (
    .clk           (core_tree_clk),
    .scan_en       (scan_en),
    .column_rst_n  (column_rst_n),
    .centre_rst_n  (centre_rst_n),
    .commit_valid  (commit_valid),
    .commit_ready  (commit_ready),
    .commit_x      (commit_x),
    .commit_z      (commit_z),
    .tile_clock_on (tile_clock_on),
    .request_valid (request_valid),
    .request_patch (request_patch),
    .request_beat  (request_beat),
    .slot_filled   (slot_filled),
    .beat_valid    (beat_valid),
    .beat_patch    (beat_patch),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .tile_busy     (tile_busy),
    .phase_done    (phase_done),
    .phase_cycles  (phase_cycles),
    .clear         (clear),
    .busy_status   (busy_status),
    .decode_max    (decode_max)
  );

  qdec_output u_output (
    .clk           (core_tree_clk),
    .column_rst_n  (column_rst_n),
    .centre_rst_n  (centre_rst_n),
    .slot_filled   (slot_filled),
    .request_valid (request_valid),
    .request_patch (request_patch),
    .request_beat  (request_beat),
    .beat_valid    (beat_valid),
    .beat_patch    (beat_patch),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .corr_valid    (corr_valid_out),
    .corr_ready    (corr_ready),
    .corr_data     (corr_data_out),
    .corr_patch    (corr_patch_out),
    .corr_last     (corr_last_out),
    .clear         (clear),
    .messages_out  (messages_out)
  );

  // -------------------------------------------------------------------------
  // Registers and crossings
  // -------------------------------------------------------------------------

  qdec_ahb_regs u_ahb_regs (
    .hclk                  (fabric_tree_clk),
    .hresetn               (hresetn),
    .hsel                  (hsel),
    .haddr                 (haddr[11:2]),
    .htrans_active         (htrans[1]),
    .hwrite                (hwrite),
    .hsize                 (hsize),
    .hready                (hready),
    .hwdata                (hwdata[PATCHES-1:0]),
    .hrdata                (hrdata_out),
    .hreadyout             (hreadyout),
    .hresp                 (hresp),
    .config_request        (config_request),
    .config_enable         (config_enable),
    .config_enable_update  (config_enable_update),
    .config_flush          (config_flush),
    .config_clear          (config_clear),
    .config_load           (config_load),
    .config_landed         (config_landed),
    .status_capture        (status_capture),
    .status_release        (status_release),
    .core_ready            (core_ready),
    .snapshot_flush_busy   (snapshot_flush_busy),
    .snapshot_enable       (snapshot_enable),
    .snapshot_tile_busy    (snapshot_tile_busy),
    .snapshot_decode_max   (snapshot_decode_max),
    .snapshot_rounds_in    (snapshot_rounds_in),
    .snapshot_messages_out (snapshot_messages_out),
    .snapshot_malformed    (snapshot_malformed),
    .snapshot_dropped      (snapshot_dropped),
    .snapshot_intake_stalls (snapshot_intake_stalls)
  );

  qdec_reg_cdc u_reg_cdc (
    .fabric_clk            (fabric_tree_clk),
    .hresetn               (hresetn),
    .config_request        (config_request),
    .config_enable         (config_enable),
    .config_enable_update  (config_enable_update),
    .config_flush          (config_flush),
    .config_clear          (config_clear),
    .config_load           (config_load),
    .config_landed         (config_landed),
    .status_capture        (status_capture),
    .status_release        (status_release),
    .core_ready            (core_ready),
    .snapshot_flush_busy   (snapshot_flush_busy),
    .snapshot_enable       (snapshot_enable),
    .snapshot_tile_busy    (snapshot_tile_busy),
    .snapshot_decode_max   (snapshot_decode_max),
    .snapshot_rounds_in    (snapshot_rounds_in),
    .snapshot_messages_out (snapshot_messages_out),
    .snapshot_malformed    (snapshot_malformed),
    .snapshot_dropped      (snapshot_dropped),
    .snapshot_intake_stalls (snapshot_intake_stalls),
    .core_clk              (core_tree_clk),
    .centre_rst_n          (centre_rst_n),
    .patch_enable          (patch_enable),
    .config_valid          (config_valid),
    .flush_command         (flush_command),
    .clear                 (clear),
    .flush_busy            (flush_busy),
    .tile_busy             (busy_status),
    .decode_max            (decode_max),
    .rounds_in             (rounds_in),
    .messages_out          (messages_out),
    .malformed             (malformed),
    .dropped               (dropped),
    .intake_stalls         (intake_stalls)
  );

  // -------------------------------------------------------------------------
  // Tiles
  // -------------------------------------------------------------------------

  // Tile 0, column 0, bottom row
  qdec_clock_gate u_tile_gate0 (
    .clk         (core_tree_clk),
    .enable      (tile_clock_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (tile_clk[0])
  );

  qdec_tile u_tile0 (
    .clk          (tile_clk[0]),
    .rst_n        (column_rst_n[0]),
    .round_valid  (round_valid[0]),
    .round_flush  (round_flush[0]),
    .round_x      (round_x[0]),
    .round_z      (round_z[0]),
    .round_ready  (round_ready[0]),
    .corr_valid   (commit_valid[0]),
    .corr_ready   (commit_ready[0]),
    .corr_x       (commit_x[0]),
    .corr_z       (commit_z[0]),
    .busy         (tile_busy[0]),
    .flushing     (tile_flushing[0]),
    .phase_done   (phase_done[0]),
    .phase_cycles (phase_cycles[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  // Tile 1, column 1, bottom row
  qdec_clock_gate u_tile_gate1 (
    .clk         (core_tree_clk),
    .enable      (tile_clock_enable[1]),
    .test_enable (1'b0),
    .gated_clk   (tile_clk[1])
  );

  qdec_tile u_tile1 (
    .clk          (tile_clk[1]),
    .rst_n        (column_rst_n[1]),
    .round_valid  (round_valid[1]),
    .round_flush  (round_flush[1]),
    .round_x      (round_x[1]),
    .round_z      (round_z[1]),
    .round_ready  (round_ready[1]),
    .corr_valid   (commit_valid[1]),
    .corr_ready   (commit_ready[1]),
    .corr_x       (commit_x[1]),
    .corr_z       (commit_z[1]),
    .busy         (tile_busy[1]),
    .flushing     (tile_flushing[1]),
    .phase_done   (phase_done[1]),
    .phase_cycles (phase_cycles[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  // Tile 2, column 2, bottom row
  qdec_clock_gate u_tile_gate2 (
    .clk         (core_tree_clk),
    .enable      (tile_clock_enable[2]),
    .test_enable (1'b0),
    .gated_clk   (tile_clk[2])
  );

  qdec_tile u_tile2 (
    .clk          (tile_clk[2]),
    .rst_n        (column_rst_n[2]),
    .round_valid  (round_valid[2]),
    .round_flush  (round_flush[2]),
    .round_x      (round_x[2]),
    .round_z      (round_z[2]),
    .round_ready  (round_ready[2]),
    .corr_valid   (commit_valid[2]),
    .corr_ready   (commit_ready[2]),
    .corr_x       (commit_x[2]),
    .corr_z       (commit_z[2]),
    .busy         (tile_busy[2]),
    .flushing     (tile_flushing[2]),
    .phase_done   (phase_done[2]),
    .phase_cycles (phase_cycles[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  // Tile 3, column 3, bottom row
  qdec_clock_gate u_tile_gate3 (
    .clk         (core_tree_clk),
    .enable      (tile_clock_enable[3]),
    .test_enable (1'b0),
    .gated_clk   (tile_clk[3])
  );

  qdec_tile u_tile3 (
    .clk          (tile_clk[3]),
    .rst_n        (column_rst_n[3]),
    .round_valid  (round_valid[3]),
    .round_flush  (round_flush[3]),
    .round_x      (round_x[3]),
    .round_z      (round_z[3]),
    .round_ready  (round_ready[3]),
    .corr_valid   (commit_valid[3]),
    .corr_ready   (commit_ready[3]),
    .corr_x       (commit_x[3]),
    .corr_z       (commit_z[3]),
    .busy         (tile_busy[3]),
    .flushing     (tile_flushing[3]),
    .phase_done   (phase_done[3]),
    .phase_cycles (phase_cycles[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // Tile 4, column 0, top row
  qdec_clock_gate u_tile_gate4 (
    .clk         (core_tree_clk),
    .enable      (tile_clock_enable[4]),
    .test_enable (1'b0),
    .gated_clk   (tile_clk[4])
  );

  qdec_tile u_tile4 (
    .clk          (tile_clk[4]),
    .rst_n        (column_rst_n[0]),
    .round_valid  (round_valid[4]),
    .round_flush  (round_flush[4]),
    .round_x      (round_x[4]),
    .round_z      (round_z[4]),
    .round_ready  (round_ready[4]),
    .corr_valid   (commit_valid[4]),
    .corr_ready   (commit_ready[4]),
    .corr_x       (commit_x[4]),
    .corr_z       (commit_z[4]),
    .busy         (tile_busy[4]),
    .flushing     (tile_flushing[4]),
    .phase_done   (phase_done[4]),
    .phase_cycles (phase_cycles[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16])
  );

  // Tile 5, column 1, top row
  qdec_clock_gate u_tile_gate5 (
    .clk         (core_tree_clk),
    .enable      (tile_clock_enable[5]),
    .test_enable (1'b0),
    .gated_clk   (tile_clk[5])
  );

  qdec_tile u_tile5 (
    .clk          (tile_clk[5]),
    .rst_n        (column_rst_n[1]),
    .round_valid  (round_valid[5]),
    .round_flush  (round_flush[5]),
    .round_x      (round_x[5]),
    .round_z      (round_z[5]),
    .round_ready  (round_ready[5]),
    .corr_valid   (commit_valid[5]),
    .corr_ready   (commit_ready[5]),
    .corr_x       (commit_x[5]),
    .corr_z       (commit_z[5]),
    .busy         (tile_busy[5]),
    .flushing     (tile_flushing[5]),
    .phase_done   (phase_done[5]),
    .phase_cycles (phase_cycles[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20])
  );

  // Tile 6, column 2, top row
  qdec_clock_gate u_tile_gate6 (
    .clk         (core_tree_clk),
    .enable      (tile_clock_enable[6]),
    .test_enable (1'b0),
    .gated_clk   (tile_clk[6])
  );

  qdec_tile u_tile6 (
    .clk          (tile_clk[6]),
    .rst_n        (column_rst_n[2]),
    .round_valid  (round_valid[6]),
    .round_flush  (round_flush[6]),
    .round_x      (round_x[6]),
    .round_z      (round_z[6]),
    .round_ready  (round_ready[6]),
    .corr_valid   (commit_valid[6]),
    .corr_ready   (commit_ready[6]),
    .corr_x       (commit_x[6]),
    .corr_z       (commit_z[6]),
    .busy         (tile_busy[6]),
    .flushing     (tile_flushing[6]),
    .phase_done   (phase_done[6]),
    .phase_cycles (phase_cycles[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24])
  );

  // Tile 7, column 3, top row
  qdec_clock_gate u_tile_gate7 (
    .clk         (core_tree_clk),
    .enable      (tile_clock_enable[7]),
    .test_enable (1'b0),
    .gated_clk   (tile_clk[7])
  );

  qdec_tile u_tile7 (
    .clk          (tile_clk[7]),
    .rst_n        (column_rst_n[3]),
    .round_valid  (round_valid[7]),
    .round_flush  (round_flush[7]),
    .round_x      (round_x[7]),
    .round_z      (round_z[7]),
    .round_ready  (round_ready[7]),
    .corr_valid   (commit_valid[7]),
    .corr_ready   (commit_ready[7]),
    .corr_x       (commit_x[7]),
    .corr_z       (commit_z[7]),
    .busy         (tile_busy[7]),
    .flushing     (tile_flushing[7]),
    .phase_done   (phase_done[7]),
    .phase_cycles (phase_cycles[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28])
  );

  // Spine chains 32 and 33 are stitched after placement
  assign scan_out[33:32] = 2'b00;

endmodule
