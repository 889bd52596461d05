// ===========================================================================
// qdec_output.sv : Round-robin message scheduler and correction port
// ===========================================================================

module qdec_output
  import qdec_pkg::*;
(
  input  logic               clk,
  input  logic [3:0]         column_rst_n,
  input  logic               centre_rst_n,

  // Scheduler at the west end
  input  logic [PATCHES-1:0] slot_filled,
  output logic               request_valid,
  output logic [2:0]         request_patch,
  output logic [1:0]         request_beat,

  // Beats at the east end
  input  logic               beat_valid,
  input  logic [2:0]         beat_patch,
  input  logic               beat_last,
  input  logic [63:0]        beat_data,

  // Correction port
  output logic               corr_valid,
  input  logic               corr_ready,
  output logic [63:0]        corr_data,
  output logic [2:0]         corr_patch,
  output logic               corr_last,

  // Status at the spine centre
  input  logic               clear,
  output logic [31:0]        messages_out
);

  localparam int         COLUMNS       = 4;
  localparam int         QUEUE_DEPTH   = 4;
  localparam logic [2:0] CAPACITY      = 3'(QUEUE_DEPTH + 1);
  localparam logic [2:0] MESSAGE_BEATS = 3'd4;

  // Scheduler
  logic [PATCHES-1:0]            waiting;
  logic [PATCHES-1:0]            started;
  logic [2:0]                    credits;
  logic [2:0]                    last_patch;
  logic [2:0]                    next_patch;
  logic                          found;
  logic                          start;

  // Credit return, east end to west end
  logic                          sent_east;
  logic [COLUMNS-2:0]            return_chain;
  logic [COLUMNS-2:0]            return_from_east;

  // Queue and port register
  logic [QUEUE_DEPTH-1:0][63:0]  queue_data;
  logic [QUEUE_DEPTH-1:0][2:0]   queue_patch;
  logic [QUEUE_DEPTH-1:0]        queue_last;
  logic [1:0]                    write_index;
  logic [1:0]                    read_index;
  logic [2:0]                    queue_count;
  logic                          pop;

  // Message count
  logic                          message_east;
  logic                          message_mid;
  logic                          counter_clear;

  // -------------------------------------------------------------------------
  // Scheduler
  // -------------------------------------------------------------------------

  // Round-robin from the patch after the last one sent
  always_comb begin
    found      = 1'b0;
    next_patch = last_patch;
    for (int step = 1; step <= PATCHES; step++) begin
      if (!found && waiting[3'(last_patch + 3'(step))]) begin
        found      = 1'b1;
        next_patch = 3'(last_patch + 3'(step));
      end
    end
  end

  // A message starts only when the east end has room for all four beats, so
  // a beat on the chain always finds a place when corr_ready falls.
  assign start = ~request_valid & found & (credits >= MESSAGE_BEATS);

  for (genvar p = 0; p < PATCHES; p++) begin : gen_started
    assign started[p] = start & (next_patch == 3'(p));
  end

  always_ff @(posedge clk) begin
    if (!column_rst_n[0]) begin
      waiting       <= '0;
      credits       <= CAPACITY;
      last_patch    <= 3'(PATCHES - 1);
      request_valid <= 1'b0;
      request_beat  <= 2'd0;
    end else begin
      waiting <= (waiting & ~started) | slot_filled;
      credits <= credits - (start ? MESSAGE_BEATS : 3'd0) + {2'd0, return_chain[0]};
      if (start) begin
        last_patch    <= next_patch;
        request_valid <= 1'b1;
        request_beat  <= 2'd0;
      end else if (request_valid) begin
        request_beat <= request_beat + 2'd1;
        if (request_beat == 2'd3) begin
          request_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      request_patch <= next_patch;
    end
  end

  // -------------------------------------------------------------------------
  // Credit return
  // -------------------------------------------------------------------------

  assign return_from_east = {sent_east, return_chain[COLUMNS-2:1]};

  always_ff @(posedge clk) begin
    if (!column_rst_n[COLUMNS-1]) begin
      sent_east <= 1'b0;
    end else begin
      sent_east <= corr_valid & corr_ready;
    end
  end

  for (genvar c = 0; c < COLUMNS - 1; c++) begin : gen_return
    always_ff @(posedge clk) begin
      if (!column_rst_n[c]) begin
        return_chain[c] <= 1'b0;
      end else begin
        return_chain[c] <= return_from_east[c];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Queue and port register
  // -------------------------------------------------------------------------

  assign pop = (queue_count != 3'd0) & (~corr_valid | corr_ready);

  // Patch and last are reset with valid, so that no control output of the
  // port is unknown before the first message.
  always_ff @(posedge clk) begin
    if (!column_rst_n[COLUMNS-1]) begin
      write_index <= 2'd0;
      read_index  <= 2'd0;
      queue_count <= 3'd0;
      corr_valid  <= 1'b0;
      corr_patch  <= 3'd0;
      corr_last   <= 1'b0;
    end else begin
      queue_count <= queue_count + {2'd0, beat_valid} - {2'd0, pop};
      if (beat_valid) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
        corr_valid <= 1'b1;
        corr_patch <= queue_patch[read_index];
        corr_last  <= queue_last[read_index];
      end else if (corr_ready) begin
        corr_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      queue_data[write_index]  <= beat_data;
      queue_patch[write_index] <= beat_patch;
      queue_last[write_index]  <= beat_last;
    end
    if (pop) begin
      corr_data <= queue_data[read_index];
    end
  end

  // -------------------------------------------------------------------------
  // Message count
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    message_east <= corr_valid & corr_ready & corr_last;
    message_mid  <= message_east;
  end

  assign counter_clear = !centre_rst_n || clear;

  qdec_event_counter u_messages_counter (
    .clk       (clk),
    .clear     (counter_clear),
    .increment ({1'b0, message_mid}),
    .count     (messages_out)
  );

endmodule
