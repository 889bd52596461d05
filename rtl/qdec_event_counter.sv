// ===========================================================================
// qdec_event_counter.sv : 32-bit event counter split for timing
// ===========================================================================

module qdec_event_counter (
  input  logic        clk,
  input  logic        clear,
  input  logic [1:0]  increment,
  output logic [31:0] count
);

  logic [15:0] low;
  logic [15:0] high;
  logic [15:0] low_next;
  logic        low_at_max;
  logic        low_near_max;
  logic        carry;

  // The carry into the upper half comes from flags registered with the lower
  // half, so no path runs through all 32 bits. The count is exact in every
  // cycle, so a snapshot never sees a half-updated value.
  assign low_next = low + 16'(increment);
  assign carry    = increment[1] ? low_near_max : (increment[0] & low_at_max);

  always_ff @(posedge clk) begin
    if (clear) begin
      low          <= '0;
      high         <= '0;
      low_at_max   <= 1'b0;
      low_near_max <= 1'b0;
    end else begin
      low          <= low_next;
      low_at_max   <= &low_next;
      low_near_max <= &low_next[15:1];
      if (carry) begin
        high <= high + 16'd1;
      end
    end
  end

  assign count = {high, low};

endmodule
