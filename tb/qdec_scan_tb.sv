// ===========================================================================
// qdec_scan_tb.sv : Scan shift check of a gate netlist
// ===========================================================================

`timescale 1ns/1ps

module qdec_scan_tb;

  // =========================================================================
  // Level
  // =========================================================================

  // Top with QDEC_SCAN_TOP, else tile
`ifdef QDEC_SCAN_TOP
  localparam int CHAINS         = 34;
  localparam int SESSIONS       = 8;
  localparam int UNLOAD_PASSES  = 1;
  localparam int OWN_FIRST      = 32;
`else
  localparam int CHAINS         = 4;
  localparam int SESSIONS       = 1;
  localparam int UNLOAD_PASSES  = 1;
  localparam int OWN_FIRST      = 0;
`endif

  localparam int  TILE_CHAINS   = 4;
  localparam int  SPINE_FIRST   = 32;
  localparam real SHIFT_PERIOD  = 10.0;
  localparam int  REPORT_LIMIT  = 10;

  // Pattern after the flush
  localparam int WALKING_ONE_END  = 64;
  localparam int WALKING_ZERO_END = 128;
  localparam int WALKING_ZERO_AT  = 96;

  // =========================================================================
  // Design
  // =========================================================================

  logic              clk = 1'b0;
  logic              scan_en;
  logic [2:0]        scan_session;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) clk = ~clk;

`ifdef QDEC_SCAN_TOP
  qdec_top dut (
    .core_clk     (1'b0),
    .core_rst_n   (1'b1),
    .hclk         (1'b0),
    .hresetn      (1'b1),
    .scan_clk     (clk),
    .syn_valid    (1'b0),
    .syn_ready    (),
    .syn_data     (64'd0),
    .syn_patch    (3'd0),
    .syn_last     (1'b0),
    .corr_valid   (),
    .corr_ready   (1'b0),
    .corr_data    (),
    .corr_patch   (),
    .corr_last    (),
    .hsel         (1'b0),
    .haddr        (32'd0),
    .htrans       (2'd0),
    .hwrite       (1'b0),
    .hsize        (3'd0),
    .hburst       (3'd0),
    .hprot        (4'd0),
    .hmastlock    (1'b0),
    .hready       (1'b1),
    .hwdata       (32'd0),
    .hrdata       (),
    .hreadyout    (),
    .hresp        (),
    .scan_mode    (1'b1),
    .scan_en      (scan_en),
    .scan_session (scan_session),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  qdec_tile dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .round_valid  (1'b0),
    .round_flush  (1'b0),
    .round_x      (60'd0),
    .round_z      (60'd0),
    .round_ready  (),
    .corr_valid   (),
    .corr_ready   (1'b0),
    .corr_x       (),
    .corr_z       (),
    .busy         (),
    .flushing     (),
    .phase_done   (),
    .phase_cycles (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // =========================================================================
  // Chain records
  // =========================================================================

  // Bits in and out, by shift
  bit   in_bits  [CHAINS][$];
  logic out_bits [CHAINS][$];

  int   chain_length [CHAINS];
  bit   chain_inverts [CHAINS];
  bit   chain_measured [CHAINS];
  int   errors = 0;
  int   shifts = 0;
  int   limit = 4096;
  int   seed = 1;
  int   scan_flops = -1;
  int   tile_flops = -1;
  logic [31:0] random_state [CHAINS];
  logic [31:0] idle_state = 32'h1357_9bdf;

  function automatic string chain_name(int chain);
    if (chain >= SPINE_FIRST)
      return $sformatf("chain %0d (spine %0d)", chain, chain - SPINE_FIRST);
`ifdef QDEC_SCAN_TOP
    return $sformatf("chain %0d (tile %0d chain %0d)", chain, chain / TILE_CHAINS, chain % TILE_CHAINS);
`else
    return $sformatf("chain %0d", chain);
`endif
  endfunction

  // Session table (interface section 7)
  function automatic bit chain_shifts(int chain, int session);
`ifdef QDEC_SCAN_TOP
    if (chain >= SPINE_FIRST)
      return 1'b1;
    return session == 0;
`else
    return 1'b1;
`endif
  endfunction

  // Maximal 32-bit LFSR step
  function automatic logic [31:0] next_random(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 4 * REPORT_LIMIT)
      $error("%s", message);
  endtask

  // =========================================================================
  // Shift cycle
  // =========================================================================

  // Chains that must hold get random bits, so that a stray shift shows.
  task automatic shift_cycle(input logic [CHAINS-1:0] bits, input logic [CHAINS-1:0] active);
    logic [CHAINS-1:0] held;
    for (int chain = 0; chain < CHAINS; chain++) begin
      held[chain] = out_bits[chain][$];
      if (!active[chain]) begin
        idle_state = next_random(idle_state);
        bits[chain] = idle_state[0];
      end
    end
    scan_in = bits;
    @(posedge clk);
    for (int chain = 0; chain < CHAINS; chain++)
      if (active[chain])
        in_bits[chain].push_back(bits[chain]);
    @(negedge clk);
    shifts++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (active[chain]) begin
        out_bits[chain].push_back(scan_out[chain]);
      end else if (scan_out[chain] !== held[chain]) begin
        fail($sformatf("%s moved from %b to %b in session %0d, where it must hold",
                       chain_name(chain), held[chain], scan_out[chain], scan_session));
        out_bits[chain][$] = scan_out[chain];
      end
    end
  endtask

  // =========================================================================
  // Sessions
  // =========================================================================

  function automatic bit pattern_bit(int chain, int index);
    if (index < WALKING_ONE_END)
      return index == 0;
    if (index < WALKING_ZERO_END)
      return index != WALKING_ZERO_AT;
    random_state[chain] = next_random(random_state[chain]);
    return random_state[chain][0];
  endfunction

  // Flush, walking one, pattern
  task automatic measure_session(int session);
    logic [CHAINS-1:0] active;
    logic [CHAINS-1:0] bits;
    int                start [CHAINS];
    time               began;

    began = $time;
    scan_session = 3'(session);
    for (int chain = 0; chain < CHAINS; chain++) begin
      active[chain] = chain_shifts(chain, session);
      start[chain]  = in_bits[chain].size() + limit;
    end

    repeat (limit)
      shift_cycle('0, active);
    for (int index = 0; index < limit; index++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        bits[chain] = pattern_bit(chain, index);
      shift_cycle(bits, active);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      logic flushed;
      int   length;
      if (!active[chain])
        continue;
      flushed = out_bits[chain][start[chain]];
      if ($isunknown(flushed)) begin
        fail($sformatf("%s: output is %b after a flush of %0d shifts", chain_name(chain), flushed, limit));
        continue;
      end
      length = 0;
      for (int step = 1; step < limit && length == 0; step++)
        if (out_bits[chain][start[chain] + step] !== flushed)
          length = step;
      if (length == 0) begin
        fail($sformatf("%s: the walking one did not come out within %0d shifts", chain_name(chain), limit));
        continue;
      end
      if ($isunknown(out_bits[chain][start[chain] + length])) begin
        fail($sformatf("%s: output went unknown %0d shifts after the walking one", chain_name(chain), length));
        continue;
      end
      if (!chain_measured[chain]) begin
        chain_length[chain]   = length;
        chain_inverts[chain]  = flushed;
        chain_measured[chain] = 1'b1;
        $display("CHAIN %0d length %0d %s  %s", chain, length,
                 flushed ? "inverting" : "non-inverting", chain_name(chain));
      end else if (length != chain_length[chain] || flushed != chain_inverts[chain]) begin
        fail($sformatf("%s: measured %0d flops, inversion %b in session %0d, against %0d and %b before",
                       chain_name(chain), length, flushed, session, chain_length[chain], chain_inverts[chain]));
      end
    end
    $display("SESSION %0d shifted %0d cycles in %0t", session, 2 * limit, $time - began);
  endtask

  // Shift the last patterns out, so that each bit is compared once, also in
  // tiles that held through other sessions.
  task automatic unload_session(int session);
    logic [CHAINS-1:0] active;
    int                longest;

    scan_session = 3'(session);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      active[chain] = chain_shifts(chain, session);
      if (active[chain] && chain_measured[chain] && chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    repeat (longest)
      shift_cycle('0, active);
    $display("UNLOAD %0d shifted %0d cycles", session, longest);
  endtask

  // =========================================================================
  // Comparison
  // =========================================================================

  task automatic compare_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int compared;
      if (!chain_measured[chain]) begin
        fail($sformatf("%s was never measured", chain_name(chain)));
        continue;
      end
      mismatches = 0;
      compared   = 0;
      for (int n = chain_length[chain]; n < out_bits[chain].size(); n++) begin
        logic expected;
        expected = in_bits[chain][n - chain_length[chain]] ^ chain_inverts[chain];
        compared++;
        if (out_bits[chain][n] !== expected) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT)
            fail($sformatf("%s: after shift %0d the output is %b, expected %b",
                           chain_name(chain), n, out_bits[chain][n], expected));
        end
      end
      if (mismatches > 0)
        fail($sformatf("%s: %0d of %0d output bits differ", chain_name(chain), mismatches, compared));
      else
        $display("COMPARED %0d bits of %s", compared, chain_name(chain));
    end
  endtask

  // Chain flops against the netlist
  task automatic compare_flop_counts();
    int level_sum;
    if (scan_flops < 0)
      return;
    level_sum = 0;
    for (int chain = OWN_FIRST; chain < CHAINS; chain++)
      level_sum += chain_length[chain];
    if (level_sum != scan_flops)
      fail($sformatf("the chains hold %0d flops, the netlist %0d", level_sum, scan_flops));
    else
      $display("FLOPS %0d on the chains, as in the netlist", level_sum);
`ifdef QDEC_SCAN_TOP
    for (int tile = 0; tile < SPINE_FIRST / TILE_CHAINS; tile++) begin
      int tile_sum;
      tile_sum = 0;
      for (int chain = tile * TILE_CHAINS; chain < (tile + 1) * TILE_CHAINS; chain++)
        tile_sum += chain_length[chain];
      if (tile_sum != tile_flops)
        fail($sformatf("the chains of tile %0d hold %0d flops, the tile netlist %0d", tile, tile_sum, tile_flops));
    end
`endif
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scan_flops=%d", scan_flops));
    void'($value$plusargs("tile_flops=%d", tile_flops));
    $timeformat(-9, 0, " ns", 0);
    for (int chain = 0; chain < CHAINS; chain++)
      random_state[chain] = 32'(seed) * 32'h9E37_79B9 + 32'(chain) * 32'h85EB_CA6B + 32'd1;

    scan_en      = 1'b1;
    scan_session = 3'd0;
    scan_in      = '0;
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++)
      out_bits[chain].push_back(scan_out[chain]);

    for (int session = 0; session < SESSIONS; session++)
      measure_session(session);
    for (int session = 0; session < UNLOAD_PASSES; session++)
      unload_session(session);
    compare_chains();
    compare_flop_counts();

    if (errors == 0)
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, shifts);
    else
      $display("SCAN FAIL %0d errors", errors);
    $finish;
  end

endmodule
