// ===========================================================================
// qdec_pkg.sv : Cumnock-QDEC shared constants
// ===========================================================================

package qdec_pkg;

  // Window depth in syndrome rounds, set from trial synthesis (4 to 10)
  localparam int WINDOW_ROUNDS = 8;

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

  // Partner kinds of a touch record
  localparam logic [1:0] PARTNER_NEWER = 2'd0;
  localparam logic [1:0] PARTNER_OLDER = 2'd1;
  localparam logic [1:0] PARTNER_EDGE  = 2'd2;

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

  localparam logic [7:0] NONE = 8'hFF;

  typedef logic [1:0][SITES-1:0][SITES-1:0][7:0] site_table_t;
  typedef logic [1:0][NODES-1:0][7:0]            node_table_t;
  typedef logic [1:0][NODES-1:0][3:0][7:0]       direction_table_t;
  typedef logic [1:0][QUBITS-1:0][7:0]           qubit_table_t;

  function automatic bit plaquette_exists(int mesh, int a, int b);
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

  // Node number of each plaquette site, in increasing a, then b
  function automatic site_table_t build_site_nodes();
    site_table_t table_out;
    int          count;
    for (int mesh = 0; mesh < 2; mesh++) begin
      count = 0;
      for (int a = 0; a < SITES; a++) begin
        for (int b = 0; b < SITES; b++) begin
          table_out[mesh][a][b] = NONE;
          if (plaquette_exists(mesh, a, b)) begin
            table_out[mesh][a][b] = 8'(count);
            count++;
          end
        end
      end
    end
    return table_out;
  endfunction

  localparam site_table_t SITE_NODE = build_site_nodes();

  function automatic node_table_t build_node_sites(bit column);
    node_table_t table_out;
    for (int mesh = 0; mesh < 2; mesh++) begin
      for (int a = 0; a < SITES; a++) begin
        for (int b = 0; b < SITES; b++) begin
          if (SITE_NODE[mesh][a][b] != NONE) begin
            table_out[mesh][SITE_NODE[mesh][a][b]] = 8'(column ? b : a);
          end
        end
      end
    end
    return table_out;
  endfunction

  localparam node_table_t NODE_ROW    = build_node_sites(1'b0);
  localparam node_table_t NODE_COLUMN = build_node_sites(1'b1);

  // Linked node (a +- 1, b +- 1) and the data qubit crossed, by direction
  function automatic direction_table_t build_directions(bit qubits);
    direction_table_t table_out;
    int               a;
    int               b;
    int               i;
    int               j;
    for (int mesh = 0; mesh < 2; mesh++) begin
      for (int node = 0; node < NODES; node++) begin
        for (int direction = 0; direction < 4; direction++) begin
          a = int'(NODE_ROW[mesh][node]) + ((direction == DIR_PLUS_U || direction == DIR_PLUS_V) ? 1 : -1);
          b = int'(NODE_COLUMN[mesh][node]) + ((direction == DIR_PLUS_U || direction == DIR_MINUS_V) ? 1 : -1);
          i = int'(NODE_ROW[mesh][node]) - ((direction == DIR_MINUS_U || direction == DIR_MINUS_V) ? 1 : 0);
          j = int'(NODE_COLUMN[mesh][node]) - ((direction == DIR_MINUS_U || direction == DIR_PLUS_V) ? 1 : 0);
          table_out[mesh][node][direction] = NONE;
          if (qubits && i >= 0 && j >= 0 && i < SIDE && j < SIDE) begin
            table_out[mesh][node][direction] = 8'(SIDE * i + j);
          end
          if (!qubits && a >= 0 && b >= 0 && a < SITES && b < SITES) begin
            table_out[mesh][node][direction] = SITE_NODE[mesh][a][b];
          end
        end
      end
    end
    return table_out;
  endfunction

  localparam direction_table_t NEIGHBOUR  = build_directions(1'b0);
  localparam direction_table_t EDGE_QUBIT = build_directions(1'b1);

  function automatic int opposite(int direction);
    return direction ^ 1;
  endfunction

  function automatic int neighbour(int mesh, int node, int direction);
    return (NEIGHBOUR[mesh][node][direction] == NONE) ? -1 : int'(NEIGHBOUR[mesh][node][direction]);
  endfunction

  function automatic logic [3:0] link_mask(int mesh, int node);
    logic [3:0] mask;
    for (int direction = 0; direction < 4; direction++) begin
      mask[direction] = NEIGHBOUR[mesh][node][direction] != NONE;
    end
    return mask;
  endfunction

  // A data qubit on only one plaquette of the type is a boundary edge
  function automatic logic [3:0] boundary_mask(int mesh, int node);
    logic [3:0] mask;
    for (int direction = 0; direction < 4; direction++) begin
      mask[direction] = NEIGHBOUR[mesh][node][direction] == NONE && EDGE_QUBIT[mesh][node][direction] != NONE;
    end
    return mask;
  endfunction

  // A node owns its +u and +v links and its boundary edges
  function automatic logic [3:0] owned_mask(int mesh, int node);
    logic [3:0] mask;
    mask             = boundary_mask(mesh, node);
    mask[DIR_PLUS_U] = mask[DIR_PLUS_U] | (NEIGHBOUR[mesh][node][DIR_PLUS_U] != NONE);
    mask[DIR_PLUS_V] = mask[DIR_PLUS_V] | (NEIGHBOUR[mesh][node][DIR_PLUS_V] != NONE);
    return mask;
  endfunction

  // Boundary edge of the lower qubit index, or 0 where there is none
  function automatic int first_boundary(int mesh, int node);
    logic [3:0] mask;
    int         best;
    mask = boundary_mask(mesh, node);
    best = -1;
    for (int direction = 0; direction < 4; direction++) begin
      if (mask[direction] && (best < 0 || EDGE_QUBIT[mesh][node][direction] < EDGE_QUBIT[mesh][node][best])) begin
        best = direction;
      end
    end
    return (best < 0) ? 0 : best;
  endfunction

  // Owner of each correction bit, as node and direction
  function automatic qubit_table_t build_owners(bit directions);
    qubit_table_t table_out;
    logic [3:0]   mask;
    for (int mesh = 0; mesh < 2; mesh++) begin
      for (int node = 0; node < NODES; node++) begin
        mask = owned_mask(mesh, node);
        for (int direction = 0; direction < 4; direction++) begin
          if (mask[direction]) begin
            table_out[mesh][EDGE_QUBIT[mesh][node][direction]] = 8'(directions ? direction : node);
          end
        end
      end
    end
    return table_out;
  endfunction

  localparam qubit_table_t QUBIT_OWNER_NODE      = build_owners(1'b0);
  localparam qubit_table_t QUBIT_OWNER_DIRECTION = build_owners(1'b1);

  // Tile quadrant of a node, from its site in the plaquette array
  function automatic int node_quadrant(int mesh, int node);
    return 2 * int'(int'(NODE_ROW[mesh][node]) >= SITES / 2) + int'(int'(NODE_COLUMN[mesh][node]) >= SITES / 2);
  endfunction

endpackage
