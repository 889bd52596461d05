// ===========================================================================
// qdec_reset_sync.sv : Core reset synchronizer, stretch and fan-out
// ===========================================================================

module qdec_reset_sync (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       scan_mode,
  output logic [3:0] column_rst_n,
  output logic       centre_rst_n,
  output logic       west_port_enable,
  output logic       east_port_enable
);

  localparam int STRETCH_CYCLES = 32;

  logic [1:0] centre_sync;
  logic [1:0] west_sync;
  logic [1:0] east_sync;
  logic       test_clear_n;
  logic       released;
  logic [4:0] stretch_count;
  logic       stretch_done;
  logic       root_rst_n;
  logic       west_rst_n;
  logic       east_rst_n;
  logic       centre_delay_n;

  // -------------------------------------------------------------------------
  // Synchronizers
  // -------------------------------------------------------------------------

  // Asserted at once, released on the second edge
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      centre_sync <= 2'b00;
    end else begin
      centre_sync <= {centre_sync[0], 1'b1};
    end
  end

  // Test drives the reset straight from its pin
  assign released = scan_mode ? core_rst_n : centre_sync[1];

  // The stream ports sit two columns from the centre, so each end samples
  // core_rst_n in a synchronizer of its own. Its output drops syn_ready and
  // corr_valid at a clock edge, before the registered reset reaches the logic
  // behind them, and releases them while that reset still holds it.
  // In test mode core_rst_n clears both stages at once, so the outputs are
  // already low when scan_mode falls.
  assign test_clear_n = core_rst_n | ~scan_mode;

  always_ff @(posedge clk or negedge test_clear_n) begin
    if (!test_clear_n) begin
      west_sync <= 2'b00;
    end else begin
      west_sync <= {west_sync[0], core_rst_n};
    end
  end

  always_ff @(posedge clk or negedge test_clear_n) begin
    if (!test_clear_n) begin
      east_sync <= 2'b00;
    end else begin
      east_sync <= {east_sync[0], core_rst_n};
    end
  end

  assign west_port_enable = west_sync[1];
  assign east_port_enable = east_sync[1];

  // -------------------------------------------------------------------------
  // Stretch
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!released) begin
      stretch_count <= '0;
      stretch_done  <= 1'b0;
    end else if (!stretch_done) begin
      stretch_count <= stretch_count + 5'd1;
      stretch_done  <= stretch_count == 5'(STRETCH_CYCLES - 1);
    end
  end

  // -------------------------------------------------------------------------
  // Fan-out
  // -------------------------------------------------------------------------

  // Every column and the centre leave reset on the same edge, so no event
  // from a column reaches a counter that has already been released.
  always_ff @(posedge clk) begin
    root_rst_n     <= stretch_done;
    west_rst_n     <= root_rst_n;
    east_rst_n     <= root_rst_n;
    centre_delay_n <= root_rst_n;
    column_rst_n   <= {east_rst_n, east_rst_n, west_rst_n, west_rst_n};
    centre_rst_n   <= centre_delay_n;
  end

endmodule
