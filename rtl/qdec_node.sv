// ===========================================================================
// qdec_node.sv : Stabilizer node with window, growth and tokens
// ===========================================================================

module qdec_node
  import qdec_pkg::*;
#(
  parameter int MESH  = MESH_X,
  parameter int INDEX = 0
) (
  input  logic                                clk,
  input  logic                                scan_en,

  // Commands
  input  logic                                reset,
  input  logic                                load,
  input  logic                                flush,
  input  logic                                restart,
  input  logic                                grow,
  input  logic                                token,
  input  logic                                launch,
  input  logic                                clear,
  input  logic                                raw,

  // To the linked nodes
  output logic                                root_claimed,
  output logic [1:0]                          sign_u,
  output logic [1:0]                          sign_v,
  output logic [GROWTH_LAYERS-1:1]            targets,
  output logic [3:0][1:0]                     hop,
  output logic [3:0]                          strike,
  output logic [LAYER_BITS-1:0]               strike_layer,

  // From the linked nodes, by direction
  input  logic [3:0]                          link_root_claimed,
  input  logic [3:0][1:0]                     link_sign_u,
  input  logic [3:0][1:0]                     link_sign_v,
  input  logic [3:0][GROWTH_LAYERS-1:1]       link_targets,
  input  logic [3:0][1:0]                     link_hop,
  input  logic [3:0]                          link_strike,
  input  logic [3:0][LAYER_BITS-1:0]          link_strike_layer,

  // Status and corrections
  output logic                                touched,
  output logic                                root_event,
  output logic [3:0]                          corrections
);

  localparam logic [3:0] LINKS          = link_mask(MESH, INDEX);
  localparam logic [3:0] BOUNDARY       = boundary_mask(MESH, INDEX);
  localparam logic [3:0] OWNED          = owned_mask(MESH, INDEX);
  localparam logic [1:0] FIRST_BOUNDARY = 2'(first_boundary(MESH, INDEX));
  localparam logic       ON_BOUNDARY    = |BOUNDARY;

  // Window state
  logic [WINDOW_ROUNDS-1:0]   event_q;
  logic                       previous_q;
  logic [1:0]                 walker_q;
  logic [3:0]                 edge_q;

  // Growth state. A position above layer 0 is always claimed one step after
  // the position below it and takes its octant, so the octant is kept once a
  // node and the claims form a thermometer over the layers.
  logic [GROWTH_LAYERS-1:0]   claimed_q;
  logic [1:0]                 sign_u_q;
  logic [1:0]                 sign_v_q;
  logic                       touched_q;
  logic                       partner_newer_q;
  logic [1:0]                 partner_direction_q;
  logic [LAYER_BITS-1:0]      partner_layer_q;

  // =========================================================================
  // Clock gates
  // =========================================================================

  logic growth_clk;
  logic window_clk;

  qdec_clock_gate u_growth_gate (
    .clk         (clk),
    .enable      (reset | restart | grow),
    .test_enable (scan_en),
    .gated_clk   (growth_clk)
  );

  qdec_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (reset | load | token | clear),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // =========================================================================
  // Growth
  // =========================================================================

  // Region test against each linked node
  logic [3:0] same_region;
  logic [3:0] foreign;

  always_comb begin
    same_region[DIR_MINUS_U] = (link_sign_v[DIR_MINUS_U] == sign_v_q) && (link_sign_u[DIR_MINUS_U] == SIGN_MINUS || sign_u_q == SIGN_PLUS);
    same_region[DIR_PLUS_U]  = (link_sign_v[DIR_PLUS_U]  == sign_v_q) && (link_sign_u[DIR_PLUS_U]  == SIGN_PLUS  || sign_u_q == SIGN_MINUS);
    same_region[DIR_MINUS_V] = (link_sign_u[DIR_MINUS_V] == sign_u_q) && (link_sign_v[DIR_MINUS_V] == SIGN_MINUS || sign_v_q == SIGN_PLUS);
    same_region[DIR_PLUS_V]  = (link_sign_u[DIR_PLUS_V]  == sign_u_q) && (link_sign_v[DIR_PLUS_V]  == SIGN_PLUS  || sign_v_q == SIGN_MINUS);
    foreign                  = link_root_claimed & LINKS & ~same_region;
  end

  // Claim source in priority order
  logic       source_any;
  logic [1:0] source_sign_u;
  logic [1:0] source_sign_v;

  always_comb begin
    source_any = |(link_root_claimed & LINKS);
    if (link_root_claimed[DIR_MINUS_U] && LINKS[DIR_MINUS_U]) begin
      source_sign_u = SIGN_PLUS;
      source_sign_v = link_sign_v[DIR_MINUS_U];
    end else if (link_root_claimed[DIR_PLUS_U] && LINKS[DIR_PLUS_U]) begin
      source_sign_u = SIGN_MINUS;
      source_sign_v = link_sign_v[DIR_PLUS_U];
    end else if (link_root_claimed[DIR_MINUS_V] && LINKS[DIR_MINUS_V]) begin
      source_sign_u = link_sign_u[DIR_MINUS_V];
      source_sign_v = SIGN_PLUS;
    end else begin
      source_sign_u = link_sign_u[DIR_PLUS_V];
      source_sign_v = SIGN_MINUS;
    end
  end

  // =========================================================================
  // Touch and record
  // =========================================================================

  logic [GROWTH_LAYERS-1:0]      newer_target;
  logic [GROWTH_LAYERS-1:0][3:0] edge_partner;
  logic [GROWTH_LAYERS-1:0]      touch;

  for (genvar layer = 0; layer < GROWTH_LAYERS; layer++) begin : g_layer
    if (layer + 1 < WINDOW_ROUNDS) begin : g_newer
      assign newer_target[layer] = event_q[layer + 1];
    end else begin : g_top
      assign newer_target[layer] = 1'b0;
    end

    // A boundary or region touch in an upper layer implies one in layer 0,
    // and a target in the older layer implies a touch two layers down, so
    // neither can decide the lowest touched layer.
    if (layer == 0) begin : g_root
      assign edge_partner[layer] = foreign;
      assign touch[layer]        = claimed_q[layer] & (newer_target[layer] | (|foreign) | ON_BOUNDARY);
    end else begin : g_target
      for (genvar direction = 0; direction < 4; direction++) begin : g_direction
        assign edge_partner[layer][direction] = link_targets[direction][layer] & LINKS[direction];
      end
      assign touch[layer] = claimed_q[layer] & (newer_target[layer] | (|edge_partner[layer]));
    end
  end

  // Partner of a layer-0 touch
  logic [1:0] root_direction;

  always_comb begin
    root_direction = FIRST_BOUNDARY;
    if (foreign[DIR_PLUS_U]) begin
      root_direction = 2'(DIR_PLUS_U);
    end else if (foreign[DIR_MINUS_U]) begin
      root_direction = 2'(DIR_MINUS_U);
    end else if (foreign[DIR_PLUS_V]) begin
      root_direction = 2'(DIR_PLUS_V);
    end else if (foreign[DIR_MINUS_V]) begin
      root_direction = 2'(DIR_MINUS_V);
    end
  end

  // Partner of the lowest upper-layer touch, which only targets can cause.
  // It needs no neighbour claim, so it is ready early for the final select.
  logic                  upper_newer;
  logic [3:0]            upper_edge;
  logic [1:0]            upper_direction;
  logic [LAYER_BITS-1:0] upper_layer;
  logic                  touched_below;

  always_comb begin
    touched_below = 1'b0;
    upper_newer   = 1'b0;
    upper_edge    = 4'b0000;
    upper_layer   = '0;
    for (int layer = 1; layer < GROWTH_LAYERS; layer++) begin
      if (touch[layer] && !touched_below) begin
        upper_newer = newer_target[layer];
        upper_edge  = edge_partner[layer];
        upper_layer = LAYER_BITS'(layer);
      end
      touched_below = touched_below | touch[layer];
    end

    upper_direction = 2'(DIR_MINUS_V);
    if (upper_edge[DIR_PLUS_U]) begin
      upper_direction = 2'(DIR_PLUS_U);
    end else if (upper_edge[DIR_MINUS_U]) begin
      upper_direction = 2'(DIR_MINUS_U);
    end else if (upper_edge[DIR_PLUS_V]) begin
      upper_direction = 2'(DIR_PLUS_V);
    end
  end

  // Record of the lowest touched layer
  logic                  pick_newer;
  logic [1:0]            pick_direction;
  logic [LAYER_BITS-1:0] pick_layer;

  always_comb begin
    if (touch[0]) begin
      pick_newer     = newer_target[0];
      pick_direction = root_direction;
      pick_layer     = '0;
    end else begin
      pick_newer     = upper_newer;
      pick_direction = upper_direction;
      pick_layer     = upper_layer;
    end
  end

  // Growth registers, clocked only for reset, restart and growth steps
  always_ff @(posedge growth_clk) begin
    if (reset || restart) begin
      claimed_q <= GROWTH_LAYERS'(reset ? 1'b0 : event_q[0]);
      sign_u_q  <= SIGN_ZERO;
      sign_v_q  <= SIGN_ZERO;
      touched_q <= 1'b0;
    end else begin
      claimed_q <= claimed_q | {claimed_q[GROWTH_LAYERS-2:0], source_any};
      touched_q <= touched_q | (|touch);
      if (!claimed_q[0]) begin
        sign_u_q <= source_sign_u;
        sign_v_q <= source_sign_v;
      end
    end
  end

  // The record follows every step until the first touch and then holds. It
  // is read only while the node is touched, so it needs no reset.
  always_ff @(posedge growth_clk) begin
    if (!touched_q) begin
      partner_newer_q     <= pick_newer;
      partner_direction_q <= pick_direction;
      partner_layer_q     <= pick_layer;
    end
  end

  // =========================================================================
  // Tokens
  // =========================================================================

  // A walking token takes every hop in time before any link, and hops in
  // time toggle nothing, so walking tokens are kept in layer 0 only. Plane 0
  // walks from the winner and plane 1 from its partner.

  // First inward link of a walking token
  logic       at_root;
  logic [3:0] inward;

  always_comb begin
    at_root = (sign_u_q == SIGN_ZERO) && (sign_v_q == SIGN_ZERO);
    inward  = 4'b0000;
    if (sign_u_q == SIGN_PLUS && LINKS[DIR_MINUS_U]) begin
      inward[DIR_MINUS_U] = 1'b1;
    end else if (sign_u_q == SIGN_MINUS && LINKS[DIR_PLUS_U]) begin
      inward[DIR_PLUS_U] = 1'b1;
    end else if (sign_v_q == SIGN_PLUS && LINKS[DIR_MINUS_V]) begin
      inward[DIR_MINUS_V] = 1'b1;
    end else if (sign_v_q == SIGN_MINUS && LINKS[DIR_PLUS_V]) begin
      inward[DIR_PLUS_V] = 1'b1;
    end
  end

  // Launch at the winning position
  logic       launch_newer;
  logic [3:0] launch_cross;
  logic       partner_in_root_layer;

  always_comb begin
    launch_newer          = launch && partner_newer_q;
    partner_in_root_layer = (partner_layer_q == '0);
    for (int direction = 0; direction < 4; direction++) begin
      launch_cross[direction] = launch && !partner_newer_q && partner_direction_q == 2'(direction);
    end
  end

  // Hops and strikes to the linked nodes
  always_comb begin
    for (int direction = 0; direction < 4; direction++) begin
      hop[direction][0] = walker_q[0] & inward[direction];
      hop[direction][1] = (walker_q[1] & inward[direction]) | (launch_cross[direction] & LINKS[direction] & partner_in_root_layer);
      strike[direction] = launch_cross[direction] & LINKS[direction] & ~partner_in_root_layer;
    end
  end

  // Next window state in a token cycle
  logic [1:0]               walker_next;
  logic [WINDOW_ROUNDS-1:0] event_clear;
  logic [3:0]               edge_toggle;

  always_comb begin
    walker_next[0] = launch | (|{link_hop[3][0], link_hop[2][0], link_hop[1][0], link_hop[0][0]});
    walker_next[1] = |{link_hop[3][1], link_hop[2][1], link_hop[1][1], link_hop[0][1]};

    event_clear    = '0;
    event_clear[0] = (|walker_q) & at_root;
    for (int layer = 1; layer < GROWTH_LAYERS; layer++) begin
      for (int direction = 0; direction < 4; direction++) begin
        event_clear[layer] = event_clear[layer] | (link_strike[direction] && link_strike_layer[direction] == LAYER_BITS'(layer));
      end
    end
    for (int layer = 1; layer <= GROWTH_LAYERS && layer < WINDOW_ROUNDS; layer++) begin
      event_clear[layer] = event_clear[layer] | (launch_newer && partner_layer_q == LAYER_BITS'(layer - 1));
    end

    for (int direction = 0; direction < 4; direction++) begin
      edge_toggle[direction] = OWNED[direction]
                             & (hop[direction][0] ^ (walker_q[1] & inward[direction]) ^ launch_cross[direction]
                              ^ link_hop[direction][0] ^ link_hop[direction][1] ^ link_strike[direction]);
    end
  end

  // Window registers, clocked only for reset, load, tokens and commit
  always_ff @(posedge window_clk) begin
    if (reset) begin
      event_q    <= '0;
      previous_q <= 1'b0;
      walker_q   <= 2'b00;
      edge_q     <= 4'b0000;
    end else if (load) begin
      event_q <= {~flush & (raw ^ previous_q), event_q[WINDOW_ROUNDS-1:1]};
      if (!flush) begin
        previous_q <= raw;
      end
    end else if (clear) begin
      edge_q <= 4'b0000;
    end else begin
      event_q  <= event_q & ~event_clear;
      walker_q <= walker_next;
      edge_q   <= edge_q ^ edge_toggle;
    end
  end

  // =========================================================================
  // Outputs
  // =========================================================================

  assign root_claimed = claimed_q[0];
  assign sign_u       = sign_u_q;
  assign sign_v       = sign_v_q;
  assign targets      = event_q[GROWTH_LAYERS-1:1];
  assign strike_layer = partner_layer_q;
  assign touched      = touched_q;
  assign root_event   = event_q[0];
  assign corrections  = edge_q & OWNED;

endmodule
