// ===========================================================================
// qdec_sequencer.sv : Decode phases, freeze, tokens and commit
// ===========================================================================

module qdec_sequencer
  import qdec_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  // Round intake
  input  logic                            offer_taken,
  input  logic                            offer_flush,
  output logic                            round_ready,

  // Output register
  input  logic                            output_full,
  output logic                            commit,
  output logic                            commit_message,

  // Meshes, X first
  input  logic [1:0]                      touch_any,
  input  logic [1:0]                      winner_valid,
  input  logic [1:0][INDEX_BITS-1:0]      winner,
  input  logic [1:0]                      root_any,
  output command_t [1:0]                  command,

  // Status
  output logic                            busy,
  output logic                            flushing,
  output logic                            phase_done,
  output logic [PHASE_COUNT_BITS-1:0]     phase_cycles
);

  // Ages in cycles from the restart command. The nodes act one cycle after a
  // command (quadrant register), so the layer-0 OR is current from age 2, the
  // stage-1 OR from age 3, and the tree's first wave of growth steps (step 0)
  // reaches the winner registers at age 6.
  localparam int ROOT_AGE  = 2;
  localparam int TOUCH_AGE = 3;
  localparam int WAVE_AGE  = TREE_STAGES + 3;

  // The last growth step lands one cycle after the freeze register rises, and
  // its flags need the tree depth to come out.
  localparam int DRAIN_LAST = TREE_STAGES + 1;

  localparam int AGE_BITS   = 4;
  localparam int COUNT_BITS = 4;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    RESTART,
    GROW,
    TOKEN,
    COMMIT,
    SLIDE
  } state_t;

  state_t                        state_q;
  logic                          load_flush_q;
  logic [WINDOW_ROUNDS-1:0]      held_q;
  logic                          flushing_q;
  logic [COUNT_BITS-1:0]         slides_q;
  logic [AGE_BITS-1:0]           age_q;
  logic                          freeze_q;
  logic [COUNT_BITS-1:0]         drain_q;
  logic [1:0]                    found_q;
  logic [1:0][INDEX_BITS-1:0]    winner_q;
  logic [COUNT_BITS-1:0]         token_last_q;
  logic [COUNT_BITS-1:0]         token_q;
  logic [PHASE_COUNT_BITS-1:0]   phase_count_q;
  logic [PHASE_COUNT_BITS-1:0]   phase_cycles_q;
  logic                          phase_done_q;
  logic                          busy_q;
  logic                          round_ready_q;

  // =========================================================================
  // Phase control
  // =========================================================================

  logic [1:0] wave_taken;

  always_comb begin
    for (int mesh = 0; mesh < 2; mesh++) begin
      wave_taken[mesh] = state_q == GROW && int'(age_q) >= WAVE_AGE && winner_valid[mesh] && !found_q[mesh];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q        <= IDLE;
      load_flush_q   <= 1'b0;
      held_q         <= '0;
      flushing_q     <= 1'b0;
      slides_q       <= '0;
      age_q          <= '0;
      freeze_q       <= 1'b0;
      drain_q        <= '0;
      found_q        <= 2'b00;
      winner_q       <= '0;
      token_last_q   <= '0;
      token_q        <= '0;
      phase_count_q  <= '0;
      phase_cycles_q <= '0;
      phase_done_q   <= 1'b0;
    end else begin
      phase_done_q <= 1'b0;
      if (state_q == RESTART) begin
        age_q <= AGE_BITS'(1);
      end else if (age_q != '1) begin
        age_q <= age_q + 1'b1;
      end
      if (phase_count_q != '1) begin
        phase_count_q <= phase_count_q + 1'b1;
      end

      case (state_q)
        IDLE: begin
          if (offer_taken) begin
            load_flush_q <= offer_flush;
            flushing_q   <= offer_flush;
            slides_q     <= COUNT_BITS'(WINDOW_ROUNDS - 2);
            state_q      <= LOAD;
          end
        end

        SLIDE: begin
          if (!output_full) begin
            state_q <= LOAD;
          end
        end

        LOAD: begin
          held_q        <= {~load_flush_q, held_q[WINDOW_ROUNDS-1:1]};
          phase_count_q <= PHASE_COUNT_BITS'(2);
          state_q       <= RESTART;
        end

        RESTART: begin
          freeze_q <= 1'b0;
          drain_q  <= '0;
          found_q  <= 2'b00;
          token_q  <= '0;
          state_q  <= GROW;
        end

        GROW: begin
          if (int'(age_q) == ROOT_AGE && !(|root_any)) begin
            state_q <= COMMIT;
          end
          if (int'(age_q) >= TOUCH_AGE && (|touch_any)) begin
            freeze_q <= 1'b1;
          end
          for (int mesh = 0; mesh < 2; mesh++) begin
            if (wave_taken[mesh]) begin
              found_q[mesh]  <= 1'b1;
              winner_q[mesh] <= winner[mesh];
              token_last_q   <= COUNT_BITS'(int'(age_q) - WAVE_AGE + 1);
            end
          end
          if (freeze_q) begin
            drain_q <= drain_q + 1'b1;
            if (int'(drain_q) == DRAIN_LAST) begin
              state_q <= TOKEN;
            end
          end
        end

        // Launch, then one hop a cycle. A token path from a touch at step s
        // has at most s + 1 hops, and a token at its root clears the event a
        // cycle later.
        TOKEN: begin
          token_q <= token_q + 1'b1;
          if (token_q == token_last_q) begin
            state_q <= RESTART;
          end
        end

        COMMIT: begin
          phase_done_q   <= 1'b1;
          phase_cycles_q <= phase_count_q;
          if (flushing_q && slides_q != '0) begin
            slides_q <= slides_q - 1'b1;
            state_q  <= SLIDE;
          end else begin
            flushing_q <= 1'b0;
            state_q    <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // =========================================================================
  // Commands to the meshes
  // =========================================================================

  always_comb begin
    for (int mesh = 0; mesh < 2; mesh++) begin
      command[mesh].reset   = reset;
      command[mesh].load    = state_q == LOAD;
      command[mesh].flush   = load_flush_q;
      command[mesh].restart = state_q == RESTART;
      command[mesh].grow    = state_q == GROW && !freeze_q;
      command[mesh].token   = state_q == TOKEN;
      command[mesh].launch  = state_q == TOKEN && token_q == '0 && found_q[mesh];
      command[mesh].winner  = winner_q[mesh];
      command[mesh].clear   = state_q == COMMIT;
    end
  end

  assign commit         = state_q == COMMIT;
  assign commit_message = held_q[0];

  // =========================================================================
  // Handshake and status
  // =========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      round_ready_q <= 1'b0;
      busy_q        <= 1'b0;
    end else begin
      round_ready_q <= state_q == IDLE && !output_full && !offer_taken;
      busy_q        <= state_q != IDLE || flushing_q || output_full;
    end
  end

  assign round_ready  = round_ready_q;
  assign busy         = busy_q;
  assign flushing     = flushing_q;
  assign phase_done   = phase_done_q;
  assign phase_cycles = phase_cycles_q;

endmodule
