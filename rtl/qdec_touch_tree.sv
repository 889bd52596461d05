// ===========================================================================
// qdec_touch_tree.sv : Registered OR and lowest-index tree
// ===========================================================================

module qdec_touch_tree
  import qdec_pkg::*;
(
  input  logic                  clk,
  input  logic [NODES-1:0]      touched,
  output logic                  touch_any,
  output logic                  winner_valid,
  output logic [INDEX_BITS-1:0] winner
);

  localparam int GROUPS = (NODES + 3) / 4;
  localparam int BLOCKS = (GROUPS + 3) / 4;

  // =========================================================================
  // Stage 1: full OR, and lowest flag in each group of four nodes
  // =========================================================================

  logic [GROUPS*4-1:0]        flags;
  logic [GROUPS-1:0]          group_any_q;
  logic [GROUPS-1:0][1:0]     group_index_q;

  assign flags = (GROUPS*4)'(touched);

  always_ff @(posedge clk) begin
    touch_any <= |touched;
    for (int group = 0; group < GROUPS; group++) begin
      group_any_q[group]   <= |flags[4*group +: 4];
      group_index_q[group] <= lowest_of_four(flags[4*group +: 4]);
    end
  end

  // =========================================================================
  // Stage 2: lowest group in each block of four groups
  // =========================================================================

  logic [BLOCKS*4-1:0]        groups_present;
  logic [BLOCKS*4-1:0][1:0]   groups_index;
  logic [BLOCKS-1:0][1:0]     block_lowest;
  logic [BLOCKS-1:0]          block_any_q;
  logic [BLOCKS-1:0][3:0]     block_index_q;

  assign groups_present = (BLOCKS*4)'(group_any_q);
  assign groups_index   = (BLOCKS*4*2)'(group_index_q);

  always_comb begin
    for (int block = 0; block < BLOCKS; block++) begin
      block_lowest[block] = lowest_of_four(groups_present[4*block +: 4]);
    end
  end

  always_ff @(posedge clk) begin
    for (int block = 0; block < BLOCKS; block++) begin
      block_any_q[block]   <= |groups_present[4*block +: 4];
      block_index_q[block] <= {block_lowest[block], groups_index[4*block + int'(block_lowest[block])]};
    end
  end

  // =========================================================================
  // Stage 3: lowest block
  // =========================================================================

  logic [3:0]                 blocks_present;
  logic [3:0][3:0]            blocks_index;

  assign blocks_present = 4'(block_any_q);
  assign blocks_index   = 16'(block_index_q);

  always_ff @(posedge clk) begin
    winner_valid <= |blocks_present;
    winner       <= {lowest_of_four(blocks_present), blocks_index[lowest_of_four(blocks_present)]};
  end

  function automatic logic [1:0] lowest_of_four(logic [3:0] present);
    if (present[0]) return 2'd0;
    if (present[1]) return 2'd1;
    if (present[2]) return 2'd2;
    return 2'd3;
  endfunction

endmodule
