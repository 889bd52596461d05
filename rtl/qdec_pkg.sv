// ===========================================================================
// qdec_pkg.sv : Cumnock-QDEC shared constants
// ===========================================================================

package qdec_pkg;

  // Window depth in syndrome rounds, set from trial synthesis (4 to 10)
  localparam int WINDOW_ROUNDS = 10;

  // Code size
  localparam int NODES   = 60;
  localparam int QUBITS  = 121;
  localparam int PATCHES = 8;
  localparam int SITES   = 12;
  localparam int SIDE    = 11;

  // Every node lies within BOUNDARY_REACH links of a boundary edge, so each
  // mesh touches by that step and no layer above it is claimed before the
  // first touch. Claim and touch logic stops at GROWTH_LAYERS for that reason.
  localparam int BOUNDARY_REACH = 4;
  localparam int GROWTH_LAYERS  = (WINDOW_ROUNDS < BOUNDARY_REACH + 1) ? WINDOW_ROUNDS : BOUNDARY_REACH + 1;
  localparam int LAYER_BITS     = $clog2(GROWTH_LAYERS);
  localparam int INDEX_BITS     = 6;

  // Mesh types
  localparam int MESH_X = 0;
  localparam int MESH_Z = 1;

  // Link directions, in the priority order of growth sources
  localparam int DIR_MINUS_U = 0;
  localparam int DIR_PLUS_U  = 1;
  localparam int DIR_MINUS_V = 2;
  localparam int DIR_PLUS_V  = 3;

  // Octant sign codes
  localparam logic [1:0] SIGN_ZERO  = 2'b00;
  localparam logic [1:0] SIGN_PLUS  = 2'b01;
  localparam logic [1:0] SIGN_MINUS = 2'b10;

  // Touch tree and sequencer latencies
  localparam int TREE_STAGES      = 3;
  localparam int PHASE_COUNT_BITS = 12;

  // Command word from the sequencer to the nodes of a mesh
  typedef struct packed {
    logic                  reset;
    logic                  load;
    logic                  flush;
    logic                  restart;
    logic                  grow;
    logic                  token;
    logic                  launch;
    logic [INDEX_BITS-1:0] winner;
    logic                  clear;
  } command_t;

  // =========================================================================
  // Code geometry
  // =========================================================================

  function automatic bit plaquette_exists(int mesh, int a, int b);
    if (a < 0 || b < 0 || a >= SITES || b >= SITES) return 1'b0;
    if ((a + b) % 2 != mesh) return 1'b0;
    if (a >= 1 && a <= SIDE - 1 && b >= 1 && b <= SIDE - 1) return 1'b1;
    if (mesh == MESH_X) begin
      if (b == 0 && a % 2 == 0 && a >= 2) return 1'b1;
      if (b == SITES - 1 && a % 2 == 1 && a <= SIDE - 2) return 1'b1;
    end else begin
      if (a == 0 && b % 2 == 1 && b <= SIDE - 2) return 1'b1;
      if (a == SITES - 1 && b % 2 == 0 && b >= 2) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Nodes are numbered in increasing a, then b. Rows 1 to 10 of the X mesh
  // hold six plaquettes each, and every row of the Z mesh holds five.
  function automatic int node_number(int mesh, int a, int b);
    if (!plaquette_exists(mesh, a, b)) return -1;
    if (mesh == MESH_X) return 6 * (a - 1) + b / 2;
    return 5 * a + b / 2 - a % 2;
  endfunction

  function automatic int node_row(int mesh, int node);
    return (mesh == MESH_X) ? node / 6 + 1 : node / 5;
  endfunction

  function automatic int node_column(int mesh, int node);
    int a;
    a = node_row(mesh, node);
    if (mesh == MESH_X) return 2 * (node % 6) + a % 2;
    return 2 * (node % 5) + 1 + a % 2;
  endfunction

  function automatic int opposite(int direction);
    return direction ^ 1;
  endfunction

  // Linked node in a direction, or -1
  function automatic int neighbour(int mesh, int node, int direction);
    int a;
    int b;
    a = node_row(mesh, node) + ((direction == DIR_PLUS_U || direction == DIR_PLUS_V) ? 1 : -1);
    b = node_column(mesh, node) + ((direction == DIR_PLUS_U || direction == DIR_MINUS_V) ? 1 : -1);
    return node_number(mesh, a, b);
  endfunction

  // Data qubit crossed in a direction, or -1
  function automatic int edge_qubit(int mesh, int node, int direction);
    int i;
    int j;
    i = node_row(mesh, node) - ((direction == DIR_MINUS_U || direction == DIR_MINUS_V) ? 1 : 0);
    j = node_column(mesh, node) - ((direction == DIR_MINUS_U || direction == DIR_PLUS_V) ? 1 : 0);
    if (i < 0 || j < 0 || i >= SIDE || j >= SIDE) return -1;
    return SIDE * i + j;
  endfunction

  function automatic logic [3:0] link_mask(int mesh, int node);
    logic [3:0] mask;
    for (int direction = 0; direction < 4; direction++) begin
      mask[direction] = neighbour(mesh, node, direction) >= 0;
    end
    return mask;
  endfunction

  // A data qubit on only one plaquette of the type is a boundary edge
  function automatic logic [3:0] boundary_mask(int mesh, int node);
    logic [3:0] mask;
    for (int direction = 0; direction < 4; direction++) begin
      mask[direction] = neighbour(mesh, node, direction) < 0 && edge_qubit(mesh, node, direction) >= 0;
    end
    return mask;
  endfunction

  // A node owns its +u and +v links and its boundary edges
  function automatic logic [3:0] owned_mask(int mesh, int node);
    logic [3:0] mask;
    mask             = boundary_mask(mesh, node);
    mask[DIR_PLUS_U] = mask[DIR_PLUS_U] | (neighbour(mesh, node, DIR_PLUS_U) >= 0);
    mask[DIR_PLUS_V] = mask[DIR_PLUS_V] | (neighbour(mesh, node, DIR_PLUS_V) >= 0);
    return mask;
  endfunction

  // Boundary edge of the lower qubit index, or 0 where there is none
  function automatic int first_boundary(int mesh, int node);
    logic [3:0] mask;
    int         best;
    mask = boundary_mask(mesh, node);
    best = -1;
    for (int direction = 0; direction < 4; direction++) begin
      if (mask[direction] && (best < 0 || edge_qubit(mesh, node, direction) < edge_qubit(mesh, node, best))) begin
        best = direction;
      end
    end
    return (best < 0) ? 0 : best;
  endfunction

  // Qubit (i, j) lies between plaquettes (i, j) and (i+1, j+1) of one type
  // and between (i, j+1) and (i+1, j) of the other. The bit belongs to the
  // first plaquette of its pair where that exists, and to the second where
  // the qubit is a boundary edge of the second.
  function automatic int qubit_owner_node(int mesh, int qubit);
    int i;
    int j;
    i = qubit / SIDE;
    j = qubit % SIDE;
    if ((i + j) % 2 == mesh) begin
      return plaquette_exists(mesh, i, j) ? node_number(mesh, i, j) : node_number(mesh, i + 1, j + 1);
    end
    return plaquette_exists(mesh, i, j + 1) ? node_number(mesh, i, j + 1) : node_number(mesh, i + 1, j);
  endfunction

  function automatic int qubit_owner_direction(int mesh, int qubit);
    int i;
    int j;
    i = qubit / SIDE;
    j = qubit % SIDE;
    if ((i + j) % 2 == mesh) begin
      return plaquette_exists(mesh, i, j) ? DIR_PLUS_U : DIR_MINUS_U;
    end
    return plaquette_exists(mesh, i, j + 1) ? DIR_PLUS_V : DIR_MINUS_V;
  endfunction

  // Tile quadrant of a node, from its site in the plaquette array
  function automatic int node_quadrant(int mesh, int node);
    return 2 * int'(node_row(mesh, node) >= SITES / 2) + int'(node_column(mesh, node) >= SITES / 2);
  endfunction

endpackage
