// ===========================================================================
// qdec_mesh.sv : Sixty nodes of one stabilizer type and their links
// ===========================================================================

module qdec_mesh
  import qdec_pkg::*;
#(
  parameter int MESH = MESH_X
) (
  input  logic              clk,
  input  logic              scan_en,
  input  command_t          command,
  input  logic [NODES-1:0]  raw,
  output logic [NODES-1:0]  touched,
  output logic              root_any,
  output logic [QUBITS-1:0] corrections
);

  // =========================================================================
  // Command fan-out, one register per tile quadrant
  // =========================================================================

  command_t         quadrant_q [4];
  logic [NODES-1:0] launch_q;

  always_ff @(posedge clk) begin
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      quadrant_q[quadrant] <= command;
    end
  end

  // Winner decoded ahead of the nodes, beside the quadrant registers
  always_ff @(posedge clk) begin
    for (int node = 0; node < NODES; node++) begin
      launch_q[node] <= command.launch && command.winner == INDEX_BITS'(node);
    end
  end

  // =========================================================================
  // Nodes
  // =========================================================================

  logic [NODES-1:0]                    root_claimed;
  logic [NODES-1:0][1:0]               sign_u;
  logic [NODES-1:0][1:0]               sign_v;
  logic [NODES-1:0][GROWTH_LAYERS-1:1] targets;
  logic [NODES-1:0][3:0][1:0]          hop;
  logic [NODES-1:0][3:0]               strike;
  logic [NODES-1:0][LAYER_BITS-1:0]    strike_layer;
  logic [NODES-1:0]                    root_event;
  logic [NODES-1:0][3:0]               node_corrections;

  for (genvar node = 0; node < NODES; node++) begin : g_node
    localparam int QUADRANT = node_quadrant(MESH, node);

    logic [3:0]                    link_root_claimed;
    logic [3:0][1:0]               link_sign_u;
    logic [3:0][1:0]               link_sign_v;
    logic [3:0][GROWTH_LAYERS-1:1] link_targets;
    logic [3:0][1:0]               link_hop;
    logic [3:0]                    link_strike;
    logic [3:0][LAYER_BITS-1:0]    link_strike_layer;

    // Links by direction
    for (genvar direction = 0; direction < 4; direction++) begin : g_link
      localparam int LINKED = neighbour(MESH, node, direction);

      if (LINKED >= 0) begin : g_present
        assign link_root_claimed[direction] = root_claimed[LINKED];
        assign link_sign_u[direction]       = sign_u[LINKED];
        assign link_sign_v[direction]       = sign_v[LINKED];
        assign link_targets[direction]      = targets[LINKED];
        assign link_hop[direction]          = hop[LINKED][opposite(direction)];
        assign link_strike[direction]       = strike[LINKED][opposite(direction)];
        assign link_strike_layer[direction] = strike_layer[LINKED];
      end else begin : g_absent
        assign link_root_claimed[direction] = 1'b0;
        assign link_sign_u[direction]       = SIGN_ZERO;
        assign link_sign_v[direction]       = SIGN_ZERO;
        assign link_targets[direction]      = '0;
        assign link_hop[direction]          = 2'b00;
        assign link_strike[direction]       = 1'b0;
        assign link_strike_layer[direction] = '0;
      end
    end

    qdec_node #(
      .MESH  (MESH),
      .INDEX (node)
    ) u_node (
      .clk               (clk),
      .scan_en           (scan_en),
      .reset             (quadrant_q[QUADRANT].reset),
      .load              (quadrant_q[QUADRANT].load),
      .flush             (quadrant_q[QUADRANT].flush),
      .restart           (quadrant_q[QUADRANT].restart),
      .grow              (quadrant_q[QUADRANT].grow),
      .token             (quadrant_q[QUADRANT].token),
      .launch            (launch_q[node]),
      .clear             (quadrant_q[QUADRANT].clear),
      .raw               (raw[node]),
      .root_claimed      (root_claimed[node]),
      .sign_u            (sign_u[node]),
      .sign_v            (sign_v[node]),
      .targets           (targets[node]),
      .hop               (hop[node]),
      .strike            (strike[node]),
      .strike_layer      (strike_layer[node]),
      .link_root_claimed (link_root_claimed),
      .link_sign_u       (link_sign_u),
      .link_sign_v       (link_sign_v),
      .link_targets      (link_targets),
      .link_hop          (link_hop),
      .link_strike       (link_strike),
      .link_strike_layer (link_strike_layer),
      .touched           (touched[node]),
      .root_event        (root_event[node]),
      .corrections       (node_corrections[node])
    );
  end

  // =========================================================================
  // Corrections and layer-0 events
  // =========================================================================

  // The owner is a parameter, so that simulators fold it rather than call
  // the geometry functions in every evaluation.
  for (genvar qubit = 0; qubit < QUBITS; qubit++) begin : g_qubit
    localparam int OWNER     = qubit_owner_node(MESH, qubit);
    localparam int DIRECTION = qubit_owner_direction(MESH, qubit);

    assign corrections[qubit] = node_corrections[OWNER][DIRECTION];
  end

  always_ff @(posedge clk) begin
    root_any <= |root_event;
  end

endmodule
