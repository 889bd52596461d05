// ===========================================================================
// qdec_intake.sv : Syndrome intake, beat bus and per-patch slots
// ===========================================================================

module qdec_intake
  import qdec_pkg::*;
(
  input  logic                          clk,
  input  logic [3:0]                    column_rst_n,
  input  logic                          centre_rst_n,

  // Syndrome port
  input  logic                          syn_valid,
  output logic                          syn_ready,
  input  logic [NODES-1:0]              syn_data,
  input  logic [2:0]                    syn_patch,
  input  logic                          syn_last,

  // Configuration at the spine centre
  input  logic [PATCHES-1:0]            patch_enable,
  input  logic                          config_valid,
  input  logic [PATCHES-1:0]            flush_command,
  input  logic                          clear,

  // Tile round inputs
  output logic [PATCHES-1:0]            round_valid,
  output logic [PATCHES-1:0]            round_flush,
  output logic [PATCHES-1:0][NODES-1:0] round_x,
  output logic [PATCHES-1:0][NODES-1:0] round_z,
  input  logic [PATCHES-1:0]            round_ready,
  input  logic [PATCHES-1:0]            tile_flushing,
  input  logic [PATCHES-1:0]            tile_clock_on,

  // Status at the spine centre
  output logic [PATCHES-1:0]            flush_busy,
  output logic [31:0]                   rounds_in,
  output logic [31:0]                   malformed,
  output logic [31:0]                   dropped,
  output logic [31:0]                   intake_stalls
);

  localparam int                 COLUMNS        = 4;
  localparam logic [2:0]         TRANSIT_CYCLES = 3'd4;
  localparam logic [PATCHES-1:0] COLUMN_PATCHES = 8'b0001_0001;
  localparam logic [PATCHES-1:0] OUTER_PATCHES  = 8'b1001_1001;

  // Configuration towards the head
  logic [PATCHES-1:0]               enable_mid;
  logic                             valid_mid;
  logic [PATCHES-1:0]               flush_mid;
  logic [PATCHES-1:0]               enable_head;
  logic                             valid_head;
  logic [PATCHES-1:0]               flush_head;

  // Skid buffer
  logic                             ready_q;
  logic                             accept;
  logic                             front_free;
  logic                             front_valid;
  logic [NODES-1:0]                 front_data;
  logic [2:0]                       front_patch;
  logic                             front_last;
  logic                             front_enabled;
  logic [PATCHES-1:0]               front_flush;
  logic                             skid_valid;
  logic                             skid_valid_next;
  logic [NODES-1:0]                 skid_data;
  logic [2:0]                       skid_patch;
  logic                             skid_last;
  logic [PATCHES-1:0]               skid_flush;

  // Head state
  logic [PATCHES-1:0]               credit;
  logic [PATCHES-1:0]               consume;
  logic                             held_valid;
  logic [2:0]                       held_patch;
  logic                             held_enabled;
  logic [PATCHES-1:0]               flush_pending;
  logic [PATCHES-1:0]               marker_outstanding;
  logic [PATCHES-1:0]               flush_to_front;
  logic [PATCHES-1:0]               flush_to_skid;
  logic [PATCHES-1:0]               flush_released;

  // Head decisions
  logic [PATCHES-1:0]               marker_ready;
  logic                             marker_send;
  logic [2:0]                       marker_patch;
  logic [PATCHES-1:0]               marker_sent;
  logic                             front_credit;
  logic                             handle_beat;
  logic                             held_match;
  logic                             completes;
  logic                             drop_held;
  logic                             opens;
  logic                             stray;
  logic                             open_ok;
  logic                             head_take;
  logic                             forward_beat;
  logic                             round_event;
  logic                             drop_event;
  logic [1:0]                       malformed_event;

  // Beat bus, one stage a column
  logic [COLUMNS-1:0]               bus_valid;
  logic [COLUMNS-1:0]               bus_flush;
  logic [COLUMNS-1:0]               bus_last;
  logic [COLUMNS-1:0][2:0]          bus_patch;
  logic [COLUMNS-1:0][NODES-1:0]    bus_data;

  // Slots and credit return
  logic [PATCHES-1:0]               slot_take;
  logic [PATCHES-1:0]               flush_wait;
  logic [PATCHES-1:0]               flushing_seen;
  logic [PATCHES-1:0]               slot_status;
  logic [COLUMNS-1:0][PATCHES-1:0]  return_chain;
  logic [COLUMNS-1:0][PATCHES-1:0]  return_from_east;
  logic [PATCHES-1:0]               credit_return;

  // Status towards the centre
  logic                             stall_armed;
  logic                             stall_event;
  logic                             round_event_head;
  logic                             drop_event_head;
  logic [1:0]                       malformed_event_head;
  logic                             stall_event_head;
  logic                             round_event_mid;
  logic                             drop_event_mid;
  logic [1:0]                       malformed_event_mid;
  logic                             stall_event_mid;
  logic                             counter_clear;
  logic [PATCHES-1:0]               head_flush_mid;
  logic [PATCHES-1:0]               outer_status;
  logic [2:0]                       transit_count;
  logic [PATCHES-1:0]               transit_patches;

  // -------------------------------------------------------------------------
  // Configuration towards the head
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!column_rst_n[1]) begin
      enable_mid <= '0;
      valid_mid  <= 1'b0;
      flush_mid  <= '0;
    end else begin
      enable_mid <= patch_enable;
      valid_mid  <= config_valid;
      flush_mid  <= flush_command;
    end
  end

  always_ff @(posedge clk) begin
    if (!column_rst_n[0]) begin
      enable_head <= '0;
      valid_head  <= 1'b0;
      flush_head  <= '0;
    end else begin
      enable_head <= enable_mid;
      valid_head  <= valid_mid;
      flush_head  <= flush_mid;
    end
  end

  // -------------------------------------------------------------------------
  // Skid buffer
  // -------------------------------------------------------------------------

  assign accept          = syn_valid & ready_q;
  assign front_free      = ~front_valid | head_take;
  assign skid_valid_next = (skid_valid | accept) & ~front_free;
  assign syn_ready       = ready_q;

  always_ff @(posedge clk) begin
    if (!column_rst_n[0]) begin
      ready_q     <= 1'b0;
      front_valid <= 1'b0;
      skid_valid  <= 1'b0;
    end else begin
      ready_q    <= valid_head & ~skid_valid_next;
      skid_valid <= skid_valid_next;
      if (front_free) begin
        front_valid <= skid_valid | accept;
      end
    end
  end

  // The enable bit is taken once, as the beat is loaded into the head
  always_ff @(posedge clk) begin
    if (front_free & skid_valid) begin
      front_data    <= skid_data;
      front_patch   <= skid_patch;
      front_last    <= skid_last;
      front_enabled <= enable_head[skid_patch];
    end else if (front_free & accept) begin
      front_data    <= syn_data;
      front_patch   <= syn_patch;
      front_last    <= syn_last;
      front_enabled <= enable_head[syn_patch];
    end
    if (accept & ~front_free) begin
      skid_data  <= syn_data;
      skid_patch <= syn_patch;
      skid_last  <= syn_last;
    end
  end

  // -------------------------------------------------------------------------
  // Head
  // -------------------------------------------------------------------------

  // Flush markers
  for (genvar p = 0; p < PATCHES; p++) begin : gen_marker
    assign marker_ready[p] = flush_pending[p] & credit[p] & ~(held_valid & (held_patch == 3'(p)));
    assign marker_sent[p]  = marker_send & (marker_patch == 3'(p));
  end

  always_comb begin
    marker_patch = '0;
    for (int p = PATCHES - 1; p >= 0; p--) begin
      if (marker_ready[p]) begin
        marker_patch = 3'(p);
      end
    end
  end

  // A flush command follows the newest beat then buffered, and becomes
  // pending when that beat leaves the head. A pending flush goes before any
  // later first beat of its patch, so each flush keeps its own place among
  // the patch's rounds.
  assign flush_to_skid  = skid_valid ? flush_head : '0;
  assign flush_to_front = (front_valid & ~skid_valid) ? flush_head : '0;
  assign flush_released = (~front_valid & ~skid_valid) ? flush_head :
                          head_take ? (front_flush | flush_to_front) : '0;

  always_ff @(posedge clk) begin
    if (!column_rst_n[0]) begin
      front_flush <= '0;
      skid_flush  <= '0;
    end else begin
      if (front_free) begin
        front_flush <= skid_valid ? (skid_flush | flush_to_skid) : '0;
      end else begin
        front_flush <= front_flush | flush_to_front;
      end
      if (front_free) begin
        skid_flush <= '0;
      end else begin
        skid_flush <= skid_flush | flush_to_skid;
      end
    end
  end

  assign marker_send = |marker_ready;

  // Beat classification. A first beat goes on the bus at once and the head
  // keeps only its patch, so the port never waits for the second beat.
  assign front_credit  = credit[front_patch];
  assign handle_beat   = front_valid & ~marker_send;
  assign held_match    = held_valid & front_last & (front_patch == held_patch);
  assign completes     = handle_beat & held_match;
  assign drop_held     = handle_beat & held_valid & ~held_match;
  assign opens         = handle_beat & ~held_match & ~front_last;
  assign stray         = handle_beat & ~held_match & front_last;
  assign open_ok       = opens & ((front_credit & ~flush_pending[front_patch]) | ~front_enabled);
  assign head_take     = completes | stray | open_ok;
  assign forward_beat  = (completes & held_enabled) | (open_ok & front_enabled);

  // Events
  assign round_event     = completes & held_enabled;
  assign drop_event      = completes & ~held_enabled;
  assign malformed_event = {1'b0, drop_held} + {1'b0, stray};

  // A credit is spent by the last beat of a round or by a flush marker, and
  // comes back when the tile takes the offer
  for (genvar p = 0; p < PATCHES; p++) begin : gen_consume
    assign consume[p] = (round_event & (held_patch == 3'(p))) | marker_sent[p];
  end

  always_ff @(posedge clk) begin
    if (!column_rst_n[0]) begin
      credit             <= '1;
      held_valid         <= 1'b0;
      flush_pending      <= '0;
      marker_outstanding <= '0;
    end else begin
      credit             <= (credit & ~consume) | credit_return;
      flush_pending      <= (flush_pending & ~marker_sent) | flush_released;
      marker_outstanding <= (marker_outstanding & ~credit_return) | marker_sent;
      if (open_ok) begin
        held_valid <= 1'b1;
      end else if (completes | drop_held) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_ok) begin
      held_patch   <= front_patch;
      held_enabled <= front_enabled;
    end
  end

  // -------------------------------------------------------------------------
  // Beat bus
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!column_rst_n[0]) begin
      bus_valid[0] <= 1'b0;
    end else begin
      bus_valid[0] <= forward_beat | marker_send;
    end
  end

  always_ff @(posedge clk) begin
    bus_flush[0] <= marker_send;
    bus_last[0]  <= front_last;
    bus_patch[0] <= marker_send ? marker_patch : front_patch;
    if (forward_beat) begin
      bus_data[0] <= front_data;
    end
  end

  for (genvar c = 1; c < COLUMNS; c++) begin : gen_bus
    always_ff @(posedge clk) begin
      if (!column_rst_n[c]) begin
        bus_valid[c] <= 1'b0;
      end else begin
        bus_valid[c] <= bus_valid[c-1];
      end
    end

    always_ff @(posedge clk) begin
      bus_flush[c] <= bus_flush[c-1];
      bus_last[c]  <= bus_last[c-1];
      bus_patch[c] <= bus_patch[c-1];
      bus_data[c]  <= bus_data[c-1];
    end
  end

  // -------------------------------------------------------------------------
  // Slots
  // -------------------------------------------------------------------------

  for (genvar p = 0; p < PATCHES; p++) begin : gen_slot
    localparam int C = p % COLUMNS;

    logic hit;
    logic fills;

    assign hit          = bus_valid[C] & (bus_patch[C] == 3'(p));
    assign fills        = hit & (bus_flush[C] | bus_last[C]);
    assign slot_take[p] = round_valid[p] & round_ready[p] & tile_clock_on[p];

    always_ff @(posedge clk) begin
      if (!column_rst_n[C]) begin
        round_valid[p]   <= 1'b0;
        round_flush[p]   <= 1'b0;
        flush_wait[p]    <= 1'b0;
        flushing_seen[p] <= 1'b0;
      end else begin
        flushing_seen[p] <= tile_flushing[p];
        if (fills) begin
          round_valid[p] <= 1'b1;
          round_flush[p] <= bus_flush[C];
        end else if (slot_take[p]) begin
          round_valid[p] <= 1'b0;
        end
        if (slot_take[p] & round_flush[p]) begin
          flush_wait[p] <= 1'b1;
        end else if (flushing_seen[p]) begin
          flush_wait[p] <= 1'b0;
        end
      end
    end

    // A first beat reaches the bus only for an enabled patch whose slot
    // holds credit, so it never overwrites an offer. The head passes a
    // disabled patch's first beat without credit but keeps it off the bus.
    // One that the head later drops as malformed is overwritten by the next
    // first beat of the patch.
    always_ff @(posedge clk) begin
      if (hit & ~bus_flush[C] & ~bus_last[C]) begin
        round_x[p] <= bus_data[C];
      end
      if (hit & ~bus_flush[C] & bus_last[C]) begin
        round_z[p] <= bus_data[C];
      end
    end

    // Flush held, handed over, or running in the tile
    always_ff @(posedge clk) begin
      slot_status[p] <= (round_valid[p] & round_flush[p]) | flush_wait[p] | flushing_seen[p];
    end
  end

  // -------------------------------------------------------------------------
  // Credit return
  // -------------------------------------------------------------------------

  assign return_from_east = {PATCHES'(0), return_chain[COLUMNS-1:1]};

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_return
    always_ff @(posedge clk) begin
      if (!column_rst_n[c]) begin
        return_chain[c] <= '0;
      end else begin
        return_chain[c] <= return_from_east[c] | (slot_take & (COLUMN_PATCHES << c));
      end
    end
  end

  assign credit_return = return_chain[0];

  // -------------------------------------------------------------------------
  // Intake stalls
  // -------------------------------------------------------------------------

  // Stalls count only once the port has shown ready after a core reset, so
  // that the wait for the first configuration is never counted.
  assign stall_event = syn_valid & ~ready_q & stall_armed;

  always_ff @(posedge clk) begin
    if (!column_rst_n[0]) begin
      stall_armed <= 1'b0;
    end else if (ready_q) begin
      stall_armed <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Status towards the centre
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    round_event_head     <= round_event;
    drop_event_head      <= drop_event;
    malformed_event_head <= malformed_event;
    stall_event_head     <= stall_event;
    round_event_mid      <= round_event_head;
    drop_event_mid       <= drop_event_head;
    malformed_event_mid  <= malformed_event_head;
    stall_event_mid      <= stall_event_head;
    head_flush_mid       <= flush_pending | marker_outstanding | front_flush | skid_flush;
    outer_status         <= slot_status & OUTER_PATCHES;
  end

  // A flush command takes four cycles to show at the head and come back, so
  // the centre holds it as busy for that long.
  always_ff @(posedge clk) begin
    if (!centre_rst_n) begin
      transit_count   <= 3'd0;
      transit_patches <= '0;
    end else if (|flush_command) begin
      transit_count   <= TRANSIT_CYCLES;
      transit_patches <= transit_patches | flush_command;
    end else if (transit_count != 3'd0) begin
      transit_count <= transit_count - 3'd1;
    end else begin
      transit_patches <= '0;
    end
  end

  always_ff @(posedge clk) begin
    flush_busy <= transit_patches | head_flush_mid | outer_status | (slot_status & ~OUTER_PATCHES);
  end

  // -------------------------------------------------------------------------
  // Counters
  // -------------------------------------------------------------------------

  assign counter_clear = !centre_rst_n || clear;

  qdec_event_counter u_rounds_counter (
    .clk       (clk),
    .clear     (counter_clear),
    .increment ({1'b0, round_event_mid}),
    .count     (rounds_in)
  );

  qdec_event_counter u_malformed_counter (
    .clk       (clk),
    .clear     (counter_clear),
    .increment (malformed_event_mid),
    .count     (malformed)
  );

  qdec_event_counter u_dropped_counter (
    .clk       (clk),
    .clear     (counter_clear),
    .increment ({1'b0, drop_event_mid}),
    .count     (dropped)
  );

  qdec_event_counter u_stall_counter (
    .clk       (clk),
    .clear     (counter_clear),
    .increment ({1'b0, stall_event_mid}),
    .count     (intake_stalls)
  );

endmodule
