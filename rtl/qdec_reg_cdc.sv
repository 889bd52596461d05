// ===========================================================================
// qdec_reg_cdc.sv : Configuration and status crossings between clocks
// ===========================================================================

module qdec_reg_cdc
  import qdec_pkg::*;
(
  // Fabric side
  input  logic               fabric_clk,
  input  logic               hresetn,
  input  logic               config_request,
  input  logic [PATCHES-1:0] config_enable,
  input  logic               config_enable_update,
  input  logic [PATCHES-1:0] config_flush,
  input  logic               config_clear,
  output logic               config_load,
  output logic               config_landed,
  output logic               status_capture,
  output logic               status_release,
  output logic               core_ready,

  // Snapshot holding register, read on status_capture
  output logic [PATCHES-1:0] snapshot_flush_busy,
  output logic [PATCHES-1:0] snapshot_enable,
  output logic [PATCHES-1:0] snapshot_tile_busy,
  output logic [11:0]        snapshot_decode_max,
  output logic [31:0]        snapshot_rounds_in,
  output logic [31:0]        snapshot_messages_out,
  output logic [31:0]        snapshot_malformed,
  output logic [31:0]        snapshot_dropped,
  output logic [31:0]        snapshot_intake_stalls,

  // Core side
  input  logic               core_clk,
  input  logic               centre_rst_n,
  output logic [PATCHES-1:0] patch_enable,
  output logic               config_valid,
  output logic [PATCHES-1:0] flush_command,
  output logic               clear,
  input  logic [PATCHES-1:0] flush_busy,
  input  logic [PATCHES-1:0] tile_busy,
  input  logic [11:0]        decode_max,
  input  logic [31:0]        rounds_in,
  input  logic [31:0]        messages_out,
  input  logic [31:0]        malformed,
  input  logic [31:0]        dropped,
  input  logic [31:0]        intake_stalls
);

  localparam int DRAIN_CYCLES = 4;

  // Configuration crossing
  logic               config_req;
  logic               config_ack;
  logic               config_req_synced;
  logic               config_ack_synced;
  logic               config_capture;
  logic [PATCHES-1:0] hold_enable;
  logic               hold_enable_update;
  logic [PATCHES-1:0] hold_flush;
  logic               hold_clear;

  // Status crossing
  logic               status_req;
  logic               status_ack;
  logic               status_req_synced;
  logic               status_ack_synced;
  logic               snapshot_load;

  // Fabric side after its reset
  logic [DRAIN_CYCLES-1:0] ack_history;
  logic                    drained;

  // -------------------------------------------------------------------------
  // Synchronizers
  // -------------------------------------------------------------------------

  qdec_sync u_config_req_sync (
    .clk (core_clk),
    .d   (config_req),
    .q   (config_req_synced)
  );

  // Set, not cleared, by hresetn: after the reset the fabric side reads the
  // acknowledge as high until the true level has passed both stages.
  qdec_sync_set u_config_ack_sync (
    .clk   (fabric_clk),
    .set_n (hresetn),
    .d     (config_ack),
    .q     (config_ack_synced)
  );

  qdec_sync u_status_req_sync (
    .clk (fabric_clk),
    .d   (status_req),
    .q   (status_req_synced)
  );

  qdec_sync u_status_ack_sync (
    .clk (core_clk),
    .d   (status_ack),
    .q   (status_ack_synced)
  );

  qdec_sync u_core_ready_sync (
    .clk (fabric_clk),
    .d   (config_valid),
    .q   (core_ready)
  );

  // -------------------------------------------------------------------------
  // Fabric side
  // -------------------------------------------------------------------------

  // An acknowledge that the core raised for a request cut short by hresetn
  // can still be in its synchronizer when the reset ends. The fabric side
  // waits until the acknowledge has read low for four cycles in a row, so
  // that such an acknowledge never completes the next transfer, and the same
  // wait follows every transfer. The samples shift on every cycle, with no
  // enable, so an unknown sample from the unreset synchronizer at power-up
  // has left after four cycles.
  assign drained = ack_history == '0;

  assign config_load    = drained & ~config_req & ~config_ack_synced & (config_request | ~core_ready);
  assign config_landed  = config_req & config_ack_synced;
  assign status_capture = drained & status_req_synced & ~status_ack;
  assign status_release = status_ack & ~status_req_synced;

  always_ff @(posedge fabric_clk) begin
    if (!hresetn) begin
      ack_history <= '1;
      config_req  <= 1'b0;
      status_ack  <= 1'b0;
    end else begin
      ack_history <= {ack_history[DRAIN_CYCLES-2:0], config_ack_synced};
      if (config_load) begin
        config_req <= 1'b1;
      end else if (config_landed) begin
        config_req <= 1'b0;
      end
      status_ack <= drained & status_req_synced;
    end
  end

  // Configuration holding register, written only while request and
  // acknowledge are both low, and cleared by neither reset
  always_ff @(posedge fabric_clk) begin
    if (config_load) begin
      hold_enable        <= config_enable;
      hold_enable_update <= config_enable_update;
      hold_flush         <= config_flush;
      hold_clear         <= config_clear;
    end
  end

  // -------------------------------------------------------------------------
  // Core side
  // -------------------------------------------------------------------------

  assign config_capture = config_req_synced & ~config_ack;
  assign snapshot_load  = centre_rst_n & ~status_req & ~status_ack_synced;

  // Without a configuration the core takes PATCH_ENABLE from any transfer.
  // After that only a write to CTRL changes it, so that an AHB reset alone
  // leaves the decoder on its last configuration.
  always_ff @(posedge core_clk) begin
    if (!centre_rst_n) begin
      config_ack    <= 1'b0;
      config_valid  <= 1'b0;
      patch_enable  <= '0;
      flush_command <= '0;
      clear         <= 1'b0;
      status_req    <= 1'b0;
    end else begin
      config_ack    <= config_req_synced;
      flush_command <= config_capture ? hold_flush : '0;
      clear         <= config_capture & hold_clear;
      if (config_capture) begin
        config_valid <= 1'b1;
      end
      if (config_capture & (hold_enable_update | ~config_valid)) begin
        patch_enable <= hold_enable;
      end
      if (snapshot_load) begin
        status_req <= 1'b1;
      end else if (status_ack_synced) begin
        status_req <= 1'b0;
      end
    end
  end

  // Snapshot holding register, written only while request and acknowledge
  // are both low, and cleared by neither reset
  always_ff @(posedge core_clk) begin
    if (snapshot_load) begin
      snapshot_flush_busy   <= flush_busy;
      snapshot_enable       <= patch_enable;
      snapshot_tile_busy    <= tile_busy;
      snapshot_decode_max   <= decode_max;
      snapshot_rounds_in    <= rounds_in;
      snapshot_messages_out <= messages_out;
      snapshot_malformed    <= malformed;
      snapshot_dropped      <= dropped;
      snapshot_intake_stalls <= intake_stalls;
    end
  end

endmodule
