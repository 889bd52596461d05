// ===========================================================================
// qdec_tb.sv : Cumnock-QDEC self-checking top-level testbench
// ===========================================================================

`timescale 1ns/1ps

module qdec_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam int WINDOW       = qdec_pkg::WINDOW_ROUNDS;
  localparam int PATCHES      = 8;
  localparam int NODES        = 60;
  localparam int QUBITS       = 121;
  localparam int MAX_ENTRIES  = 4096;
  localparam int ROUND_PERIOD = 1200;
  localparam int STAGGER      = 150;
  localparam int DECODE_LIMIT = 900;
  localparam int ERROR_LIMIT  = 20;
  localparam int QUIET_LIMIT  = 12000;
  localparam int RESET_HOLD   = 32;

  // The core reset reaches syn_ready and corr_valid at the second core_clk
  // edge after its assertion, or the third when it lands this close to an
  // edge (the setup and hold window)
  localparam int  RESET_EDGES     = 2;
  localparam real RESET_WINDOW_NS = 0.05;

  // A stall cycle reaches INTAKE_STALLS this many cycles after the port,
  // and the bench keeps this many cycles of its own count
  localparam int STALL_LATENCY = 3;
  localparam int STALL_HISTORY = 256;

  // Register offsets and values
  localparam logic [31:0] REG_ID            = 32'h0000_0000;
  localparam logic [31:0] REG_CTRL          = 32'h0000_0004;
  localparam logic [31:0] REG_FLUSH         = 32'h0000_0008;
  localparam logic [31:0] REG_CLEAR         = 32'h0000_000C;
  localparam logic [31:0] REG_STATUS        = 32'h0000_0010;
  localparam logic [31:0] REG_DECODE_MAX    = 32'h0000_0014;
  localparam logic [31:0] REG_ROUNDS_IN     = 32'h0000_0018;
  localparam logic [31:0] REG_MESSAGES_OUT  = 32'h0000_001C;
  localparam logic [31:0] REG_MALFORMED     = 32'h0000_0020;
  localparam logic [31:0] REG_DROPPED       = 32'h0000_0024;
  localparam logic [31:0] REG_INTAKE_STALLS = 32'h0000_0028;
  localparam logic [31:0] ID_VALUE          = 32'h5144_4543;
  localparam logic [31:0] CTRL_RESET        = 32'h0000_00FF;

  // STATUS fields
  localparam int STATUS_CONFIG_LOADED = 8;
  localparam int STATUS_CORE_READY    = 9;
  localparam int STATUS_TILE_BUSY     = 16;

  // AHB encodings
  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_BYTE    = 3'd0;
  localparam logic [2:0] SIZE_HALF    = 3'd1;
  localparam logic [2:0] SIZE_WORD    = 3'd2;

  // Line kinds of the case files
  localparam logic [7:0] KIND_ROUND = 8'h00;
  localparam logic [7:0] KIND_FLUSH = 8'h01;
  localparam logic [7:0] KIND_END   = 8'hFF;

  // Pacing of the syndrome stream
  localparam int PACE_BURST  = 0;
  localparam int PACE_PERIOD = 1;
  localparam int PACE_RANDOM = 2;

  // Modes of corr_ready
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  // Malformed beats put before a round
  localparam int INSERT_NONE        = 0;
  localparam int INSERT_LONE_LAST   = 1;
  localparam int INSERT_OTHER_PATCH = 2;
  localparam int INSERT_OTHER_LAST  = 3;
  localparam int INSERT_SAME_PATCH  = 4;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // =========================================================================
  // Ports of the design
  // =========================================================================

  logic        core_clk     = 1'b0;
  logic        core_rst_n   = 1'b1;
  logic        hclk         = 1'b0;
  logic        hresetn      = 1'b1;
  logic        scan_clk     = 1'b0;

  logic        syn_valid    = 1'b0;
  logic        syn_ready;
  logic [63:0] syn_data     = '0;
  logic [2:0]  syn_patch    = '0;
  logic        syn_last     = 1'b0;

  logic        corr_valid;
  logic        corr_ready   = 1'b0;
  logic [63:0] corr_data;
  logic [2:0]  corr_patch;
  logic        corr_last;

  logic        hsel         = 1'b0;
  logic [31:0] haddr        = '0;
  logic [1:0]  htrans       = TRANS_IDLE;
  logic        hwrite       = 1'b0;
  logic [2:0]  hsize        = SIZE_WORD;
  logic [2:0]  hburst       = '0;
  logic [3:0]  hprot        = '0;
  logic        hmastlock    = 1'b0;
  logic        hready;
  logic [31:0] hwdata       = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  logic        scan_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic [2:0]  scan_session = '0;
  logic [33:0] scan_in      = '0;
  logic [33:0] scan_out;

  // The block is the only slave, so the bus ready follows its own
  assign hready = (hreadyout !== 1'b0);

  qdec_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .scan_clk     (scan_clk),
    .syn_valid    (syn_valid),
    .syn_ready    (syn_ready),
    .syn_data     (syn_data),
    .syn_patch    (syn_patch),
    .syn_last     (syn_last),
    .corr_valid   (corr_valid),
    .corr_ready   (corr_ready),
    .corr_data    (corr_data),
    .corr_patch   (corr_patch),
    .corr_last    (corr_last),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hmastlock    (hmastlock),
    .hready       (hready),
    .hwdata       (hwdata),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_session (scan_session),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // =========================================================================
  // Run settings, errors and random numbers
  // =========================================================================

  string       test_name    = "";
  string       case_root    = "tests/cases";
  string       case_name    = "";
  int          seed         = 1;
  int          error_count  = 0;
  logic [31:0] random_state = 32'h1234_5679;

  real core_period = 0.833333;
  real hclk_period = 2.5;
  real scan_period = 10.0;
  real hclk_phase  = 0.7071;
  real scan_phase  = 1.3183;
  real core_drive  = 0.2;
  real hclk_drive  = 0.5;
  bit  setup_done  = 1'b0;
  bit  test_started = 1'b0;

  // Status snapshot age and CLEAR landing time, about 40 ns and 25 ns
  // (interface, section 5.3), each with a quarter added
  real snapshot_age_ns = 50.0;
  real clear_land_ns   = 32.0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic real random_fraction();
    return real'(random_word() % 32'd1000000) / 1000000.0;
  endfunction

  function automatic logic [63:0] random_beat();
    return {random_word(), random_word()};
  endfunction

  task automatic end_run();
    $display("RUN %s time_ns %0.1f errors %0d", test_name, $realtime, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
      $error("bench failed with %0d errors", error_count);
    end
    $finish;
  endtask

  // =========================================================================
  // Clocks
  // =========================================================================

  // Time of the last rising edge, set before any process sees the edge
  real rise_ns = -1.0;

  initial begin : core_clock_source
    longint edge_count;
    edge_count = 0;
    wait (setup_done);
    forever begin
      edge_count++;
      #(0.5 * core_period * real'(edge_count) - $realtime);
      if (!core_clk)
        rise_ns = $realtime;
      core_clk = ~core_clk;
    end
  end

  initial begin : hclk_source
    longint edge_count;
    edge_count = 0;
    wait (setup_done);
    forever begin
      edge_count++;
      #(hclk_phase + 0.5 * hclk_period * real'(edge_count) - $realtime);
      hclk = ~hclk;
    end
  end

  initial begin : scan_clock_source
    longint edge_count;
    edge_count = 0;
    wait (setup_done);
    forever begin
      edge_count++;
      #(scan_phase + 0.5 * scan_period * real'(edge_count) - $realtime);
      scan_clk = ~scan_clk;
    end
  end

  // =========================================================================
  // Code geometry
  // =========================================================================

  // Loop bounds held in variables, so that the simulator keeps these loops
  // as loops rather than unrolling each copy of them
  int node_count  = NODES;
  int qubit_count = QUBITS;
  int patch_count = PATCHES;

  logic [QUBITS-1:0] x_stabilizer [NODES];
  logic [QUBITS-1:0] z_stabilizer [NODES];
  logic [QUBITS-1:0] row_zero;
  logic [QUBITS-1:0] column_zero;

  function automatic bit plaquette_exists(int a, int b);
    if (a >= 1 && a <= 10 && b >= 1 && b <= 10)
      return 1'b1;
    if ((a + b) % 2 == 0)
      return (b == 0 && a % 2 == 0 && a >= 2 && a <= 10) ||
             (b == 11 && a % 2 == 1 && a >= 1 && a <= 9);
    return (a == 0 && b % 2 == 1 && b >= 1 && b <= 9) ||
           (a == 11 && b % 2 == 0 && b >= 2 && b <= 10);
  endfunction

  function automatic logic [QUBITS-1:0] plaquette_qubits(int a, int b);
    logic [QUBITS-1:0] mask;
    mask = '0;
    for (int i = a - 1; i <= a; i++)
      for (int j = b - 1; j <= b; j++)
        if (i >= 0 && i <= 10 && j >= 0 && j <= 10)
          mask[11 * i + j] = 1'b1;
    return mask;
  endfunction

  task automatic build_geometry();
    int x_count;
    int z_count;
    int x_single;
    int z_single;
    int x_touch;
    int z_touch;

    x_count = 0;
    z_count = 0;
    for (int a = 0; a <= 11; a++)
      for (int b = 0; b <= 11; b++)
        if (plaquette_exists(a, b)) begin
          if ((a + b) % 2 == 0) begin
            if (x_count < NODES)
              x_stabilizer[x_count] = plaquette_qubits(a, b);
            x_count++;
          end else begin
            if (z_count < NODES)
              z_stabilizer[z_count] = plaquette_qubits(a, b);
            z_count++;
          end
        end
    if (x_count != NODES || z_count != NODES)
      fail($sformatf("geometry gives %0d X and %0d Z plaquettes", x_count, z_count));

    // Boundary edges, 22 a mesh
    x_single = 0;
    z_single = 0;
    for (int q = 0; q < qubit_count; q++) begin
      x_touch = 0;
      z_touch = 0;
      for (int n = 0; n < node_count; n++) begin
        x_touch += int'(x_stabilizer[n][q]);
        z_touch += int'(z_stabilizer[n][q]);
      end
      if (x_touch == 1) x_single++;
      if (z_touch == 1) z_single++;
      if (x_touch < 1 || x_touch > 2 || z_touch < 1 || z_touch > 2)
        fail($sformatf("geometry gives qubit %0d on %0d X and %0d Z plaquettes", q, x_touch, z_touch));
    end
    if (x_single != 22 || z_single != 22)
      fail($sformatf("geometry gives %0d X and %0d Z boundary edges", x_single, z_single));

    // Logical representatives
    row_zero    = '0;
    column_zero = '0;
    for (int k = 0; k <= 10; k++) begin
      row_zero[k]         = 1'b1;
      column_zero[11 * k] = 1'b1;
    end
  endtask

  // X stabilizers see Z flips, Z stabilizers see X flips
  function automatic logic [NODES-1:0] x_syndrome(logic [QUBITS-1:0] z_flips);
    logic [NODES-1:0] result;
    for (int n = 0; n < node_count; n++)
      result[n] = ^(z_flips & x_stabilizer[n]);
    return result;
  endfunction

  function automatic logic [NODES-1:0] z_syndrome(logic [QUBITS-1:0] x_flips);
    logic [NODES-1:0] result;
    for (int n = 0; n < node_count; n++)
      result[n] = ^(x_flips & z_stabilizer[n]);
    return result;
  endfunction

  // Lower boundary edge of an X node, which a lone root there toggles
  function automatic int x_boundary_qubit(int node);
    int touches;
    for (int q = 0; q < qubit_count; q++)
      if (x_stabilizer[node][q]) begin
        touches = 0;
        for (int n = 0; n < node_count; n++)
          touches += int'(x_stabilizer[n][q]);
        if (touches == 1)
          return q;
      end
    return -1;
  endfunction

  // =========================================================================
  // Case files
  // =========================================================================

  logic [143:0] round_line    [MAX_ENTRIES];
  logic [271:0] expect_line   [MAX_ENTRIES];
  logic [271:0] error_line    [PATCHES];
  int           entry_total   = 0;
  int           round_total   = 0;
  int           patch_entry   [PATCHES][MAX_ENTRIES];
  int           patch_entries [PATCHES];
  int           patch_rounds  [PATCHES];
  int           first_flush   [PATCHES];
  int           expect_index  [PATCHES][MAX_ENTRIES];
  int           expect_total  [PATCHES];
  int           expect_used   = 0;
  logic [241:0] error_flips   [PATCHES];

  // With +workload_rounds=N the workload drives only the first N rounds of
  // each patch, then flushes; it is meant to fail for want of a peak round.
  int short_rounds = 0;

  task automatic load_case(input string name);
    string       folder;
    logic [7:0]  kind;
    int          patch;
    int          expect_lines;

    case_name = name;
    folder = {case_root, "/", name};
    for (int i = 0; i < MAX_ENTRIES; i++) begin
      round_line[i]  = '1;
      expect_line[i] = '1;
    end
    for (int p = 0; p < PATCHES; p++) begin
      error_line[p]    = '1;
      error_flips[p]   = '0;
      patch_entries[p] = 0;
      patch_rounds[p]  = 0;
      first_flush[p]   = -1;
      expect_total[p]  = 0;
    end
    $readmemh({folder, "/rounds.hex"}, round_line);
    $readmemh({folder, "/expected.hex"}, expect_line);
    $readmemh({folder, "/errors.hex"}, error_line);

    // Rounds and flushes
    entry_total = 0;
    round_total = 0;
    while (entry_total < MAX_ENTRIES && round_line[entry_total][143:136] !== KIND_END) begin
      kind  = round_line[entry_total][143:136];
      patch = int'(round_line[entry_total][135:128]);
      if ((kind !== KIND_ROUND && kind !== KIND_FLUSH) || patch >= PATCHES) begin
        fail($sformatf("case %s rounds line %0d is not a round or a flush", name, entry_total));
        break;
      end
      if (kind == KIND_FLUSH && first_flush[patch] < 0)
        first_flush[patch] = patch_entries[patch];
      if (kind == KIND_ROUND) begin
        patch_rounds[patch]++;
        round_total++;
      end
      patch_entry[patch][patch_entries[patch]] = entry_total;
      patch_entries[patch]++;
      entry_total++;
    end
    if (entry_total == 0 || entry_total >= MAX_ENTRIES)
      fail($sformatf("case %s has %0d rounds lines, or none could be read", name, entry_total));

    // Expected messages
    expect_lines = 0;
    while (expect_lines < MAX_ENTRIES && expect_line[expect_lines][271:264] !== KIND_END) begin
      patch = int'(expect_line[expect_lines][263:256]);
      if (expect_line[expect_lines][271:264] !== 8'h00 || patch >= PATCHES) begin
        fail($sformatf("case %s expected line %0d is not a message", name, expect_lines));
        break;
      end
      expect_index[patch][expect_total[patch]] = expect_lines;
      expect_total[patch]++;
      expect_lines++;
    end
    expect_used = expect_lines + 1;

    // Accumulated data errors
    for (int i = 0; i < PATCHES; i++) begin
      patch = int'(error_line[i][263:256]);
      if (error_line[i][271:264] !== 8'h00 || patch >= PATCHES)
        fail($sformatf("case %s errors line %0d is not an error word", name, i));
      else
        error_flips[patch] = error_line[i][241:0];
    end

    for (int p = 0; p < PATCHES; p++)
      if (expect_total[p] != patch_rounds[p])
        fail($sformatf("case %s patch %0d has %0d rounds and %0d expected messages",
                       name, p, patch_rounds[p], expect_total[p]));
    $display("CASE %s entries %0d rounds %0d", name, entry_total, round_total);
  endtask

  // =========================================================================
  // Scoreboard
  // =========================================================================

  int           patch_head       [PATCHES];
  int           patch_limit      [PATCHES];
  int           expect_next      [PATCHES];
  int           messages         [PATCHES];
  int           rounds_taken     [PATCHES];
  int           rounds_at_flush  [PATCHES];
  logic [241:0] correction_sum   [PATCHES];
  logic [59:0]  last_raw_x       [PATCHES];
  logic [59:0]  last_raw_z       [PATCHES];
  real          first_message_ns [PATCHES];
  logic [7:0]   patch_blocked    = '0;
  logic [7:0]   patch_hold       = '0;
  logic [7:0]   core_enable      = 8'hFF;
  logic [31:0]  count_rounds_in  = '0;
  logic [31:0]  count_messages   = '0;
  logic [31:0]  count_malformed  = '0;
  logic [31:0]  count_dropped    = '0;
  int           rounds_sent      = 0;
  int           logical_errors   = 0;
  real          last_round_ns    = 0.0;
  real          first_flush_ns   = 0.0;

  task automatic begin_case();
    for (int p = 0; p < PATCHES; p++) begin
      patch_head[p]       = 0;
      patch_limit[p]      = patch_entries[p];
      expect_next[p]      = 0;
      messages[p]         = 0;
      rounds_taken[p]     = 0;
      rounds_at_flush[p]  = 0;
      correction_sum[p]   = '0;
      last_raw_x[p]       = '0;
      last_raw_z[p]       = '0;
      first_message_ns[p] = -1.0;
    end
    patch_blocked   = '0;
    patch_hold      = '0;
    count_rounds_in = '0;
    count_messages  = '0;
    count_malformed = '0;
    count_dropped   = '0;
    rounds_sent     = 0;
    last_round_ns   = 0.0;
    first_flush_ns  = -1.0;
    logical_errors  = 0;
  endtask

  // A case whose rounds the test sends itself and whose messages it
  // predicts. The raw bits of the last rounds stay, so that a round that
  // repeats them holds no event.
  task automatic begin_direct(input string name);
    logic [59:0] raw_x [PATCHES];
    logic [59:0] raw_z [PATCHES];
    raw_x = last_raw_x;
    raw_z = last_raw_z;
    case_name   = name;
    entry_total = 0;
    round_total = 0;
    expect_used = 0;
    for (int p = 0; p < PATCHES; p++) begin
      patch_entries[p] = 0;
      patch_rounds[p]  = 0;
      first_flush[p]   = -1;
      expect_total[p]  = 0;
      error_flips[p]   = '0;
    end
    begin_case();
    last_raw_x = raw_x;
    last_raw_z = raw_z;
    $display("CASE %s", name);
  endtask

  function automatic void expect_message(int patch, logic [255:0] word);
    expect_line[expect_used] = {8'h00, 8'(patch), word};
    expect_index[patch][expect_total[patch]] = expect_used;
    expect_total[patch]++;
    expect_used++;
  endfunction

  function automatic string bit_name(int position);
    if (position < QUBITS)
      return $sformatf("corr_x[%0d]", position);
    if (position < 2 * QUBITS)
      return $sformatf("corr_z[%0d]", position - QUBITS);
    return $sformatf("spare[%0d]", position);
  endfunction

  function automatic void check_message(int patch, logic [255:0] word);
    logic [255:0] expected;
    logic [255:0] difference;
    string        listing;
    int           shown;
    int           allowed;

    if (word[255:242] != '0)
      fail($sformatf("patch %0d message %0d has spare bits 255..242 = %h",
                     patch, messages[patch], word[255:242]));

    // Model
    if (expect_next[patch] >= expect_total[patch]) begin
      fail($sformatf("patch %0d message %0d is extra (the model expects %0d)",
                     patch, messages[patch], expect_total[patch]));
    end else begin
      expected = expect_line[expect_index[patch][expect_next[patch]]][255:0];
      if (short_rounds > 0 && expect_next[patch] >= short_rounds - (WINDOW - 1)) begin
        // A shortened stream's flush commits rounds that the model's
        // messages commit with later rounds, so they are not compared
      end else if (word !== expected) begin
        difference = word ^ expected;
        listing = "";
        shown = 0;
        for (int b = 0; b < 256 && shown < 8; b++)
          if (difference[b] !== 1'b0) begin
            listing = {listing, " ", bit_name(b)};
            shown++;
          end
        fail($sformatf("patch %0d message %0d differs from the model in %0d bits:%s",
                       patch, messages[patch], $countones(difference), listing));
      end
      expect_next[patch]++;
    end

    // Latency and one message a round
    allowed = rounds_taken[patch] - (WINDOW - 1);
    if (rounds_at_flush[patch] > allowed)
      allowed = rounds_at_flush[patch];
    if (messages[patch] + 1 > allowed)
      fail($sformatf("patch %0d message %0d left with %0d rounds taken and %0d before its flush",
                     patch, messages[patch], rounds_taken[patch], rounds_at_flush[patch]));

    if (first_message_ns[patch] < 0.0)
      first_message_ns[patch] = $realtime;
    messages[patch]++;
    count_messages++;
    correction_sum[patch] = correction_sum[patch] ^ word[241:0];
  endfunction

  // =========================================================================
  // Port monitor
  // =========================================================================

  longint       cycle            = 0;
  longint       last_progress    = 0;
  longint       release_cycles   = 0;
  longint       stall_cycles     = 0;
  bit           count_stalls     = 1'b0;
  bit           core_checks_on   = 1'b0;
  bit           ahb_checks_on    = 1'b0;
  bit           shift_checks_on  = 1'b0;
  longint       reset_edges      = NEVER;
  int           reset_quiet_edge = RESET_EDGES;
  int           beat_index       = 0;
  logic [255:0] message_word     = '0;
  logic [2:0]   message_patch    = '0;
  logic         last_syn_valid   = 1'b0;
  logic         last_syn_ready   = 1'b0;
  logic [68:0]  last_syn_beat    = '0;
  logic         last_corr_valid  = 1'b0;
  logic         last_corr_ready  = 1'b0;
  logic [67:0]  last_corr_beat   = '0;
  logic         last_core_rst_n  = 1'b1;

  // INTAKE_STALLS model
  longint       stall_total        = 0;
  longint       stall_history      [STALL_HISTORY];
  longint       stall_reset_cycle  = 0;
  bit           stall_reset_seen   = 1'b0;
  bit           stall_armed        = 1'b0;
  longint       clear_base_low     = 0;
  longint       clear_base_high    = 0;
  longint       clear_prior_base   = 0;
  bit           clear_open         = 1'b0;
  longint       clear_close_cycle  = 0;
  longint       clear_settle_cycle = 0;
  real          ahb_release_ns     = -1.0e9;

  task automatic progress();
    last_progress = cycle;
  endtask

  // Core reset assertion, timed against the last rising edge
  always @(negedge core_rst_n) begin : reset_assertion
    real next_rise;
    next_rise   = (rise_ns < 0.0) ? 0.5 * core_period : rise_ns + core_period;
    reset_edges = 0;
    if (next_rise - $realtime < RESET_WINDOW_NS || (rise_ns >= 0.0 && $realtime - rise_ns < RESET_WINDOW_NS))
      reset_quiet_edge = RESET_EDGES + 1;
    else
      reset_quiet_edge = RESET_EDGES;
  end

  // Stream outputs change only at rising core_clk edges outside test mode
  always @(syn_ready or corr_valid) begin : port_edges
    if ($realtime > 0.0 && scan_mode === 1'b0 && $realtime != rise_ns) begin
      if (rise_ns < 0.0)
        fail($sformatf("syn_ready %b corr_valid %b changed before the first rising core_clk edge",
                       syn_ready, corr_valid));
      else
        fail($sformatf("syn_ready %b corr_valid %b changed %0.3f ns after a rising core_clk edge",
                       syn_ready, corr_valid, $realtime - rise_ns));
    end
  end

  always @(posedge core_clk) begin : port_monitor
    cycle = cycle + 1;

    // Reset window. The values read at an edge are those that the edge
    // before left, so both outputs read low from the edge after the quiet
    // one. After power-up they are unknown until then.
    if (core_rst_n !== 1'b1)
      release_cycles = 0;
    else if (release_cycles < NEVER)
      release_cycles = release_cycles + 1;
    if (reset_edges < NEVER) begin
      reset_edges = reset_edges + 1;
      if (reset_edges > reset_quiet_edge)
        core_checks_on = 1'b1;
    end

    if (core_checks_on) begin
      if ($isunknown(syn_ready) || $isunknown(corr_valid))
        fail($sformatf("syn_ready %b or corr_valid %b is unknown", syn_ready, corr_valid));
      if (reset_edges > reset_quiet_edge && (core_rst_n !== 1'b1 || release_cycles <= RESET_HOLD)) begin
        if (syn_ready !== 1'b0)
          fail($sformatf("syn_ready is high %0d edges after the core reset assertion, %0d cycles after its release",
                         reset_edges - 1, release_cycles));
        if (corr_valid !== 1'b0)
          fail($sformatf("corr_valid is high %0d edges after the core reset assertion, %0d cycles after its release",
                         reset_edges - 1, release_cycles));
      end
    end

    // Source holds its beat
    if (last_syn_valid && !last_syn_ready && core_rst_n === 1'b1 && last_core_rst_n === 1'b1 && !scan_mode)
      assert (syn_valid && {syn_patch, syn_last, syn_data} == last_syn_beat)
        else fail("syndrome source changed a beat that was not taken");

    // Design holds its beat
    if (last_corr_valid === 1'b1 && !last_corr_ready && core_rst_n === 1'b1 && last_core_rst_n === 1'b1)
      assert (corr_valid === 1'b1 && {corr_patch, corr_last, corr_data} === last_corr_beat)
        else fail("correction beat changed or was withdrawn while corr_ready was low");

    // Intake stalls
    if (count_stalls && syn_valid && syn_ready !== 1'b1)
      stall_cycles = stall_cycles + 1;
    if (syn_valid && syn_ready === 1'b1)
      progress();

    // INTAKE_STALLS model, armed by the first syn_ready after a core reset
    if (core_rst_n !== 1'b1) begin
      stall_reset_seen   = 1'b1;
      stall_armed        = 1'b0;
      stall_total        = 0;
      stall_reset_cycle  = cycle;
      clear_base_low     = 0;
      clear_base_high    = 0;
      clear_prior_base   = 0;
      clear_open         = 1'b0;
      clear_settle_cycle = 0;
    end else if (stall_reset_seen && !scan_mode) begin
      if (stall_armed && syn_valid && syn_ready !== 1'b1)
        stall_total = stall_total + 1;
      if (syn_ready === 1'b1)
        stall_armed = 1'b1;
    end
    if (clear_open && cycle >= clear_close_cycle) begin
      clear_base_high = stall_total;
      clear_open      = 1'b0;
    end
    stall_history[int'(cycle % STALL_HISTORY)] = stall_total;

    // Correction beats
    if (core_rst_n !== 1'b1) begin
      beat_index = 0;
    end else if (corr_valid === 1'b1 && corr_ready) begin
      progress();
      if (beat_index == 0) begin
        message_patch = corr_patch;
        note_message(int'(corr_patch));
      end
      else if (corr_patch !== message_patch)
        fail($sformatf("message of patch %0d has beat %0d of patch %0d",
                       message_patch, beat_index, corr_patch));
      if (corr_last !== (beat_index == 3))
        fail($sformatf("patch %0d beat %0d has corr_last %b", message_patch, beat_index, corr_last));
      message_word[64 * beat_index +: 64] = corr_data;
      if (beat_index == 3) begin
        check_message(int'(message_patch), message_word);
        beat_index = 0;
      end else begin
        beat_index = beat_index + 1;
      end
    end

    last_syn_valid  = syn_valid;
    last_syn_ready  = syn_ready;
    last_syn_beat   = {syn_patch, syn_last, syn_data};
    last_corr_valid = corr_valid;
    last_corr_ready = corr_ready;
    last_corr_beat  = {corr_patch, corr_last, corr_data};
    last_core_rst_n = core_rst_n;
  end

  logic last_hresetn = 1'b1;

  always @(posedge hclk) begin : ahb_monitor
    if (ahb_checks_on) begin
      if ($isunknown(hreadyout) || $isunknown(hresp))
        fail($sformatf("hreadyout %b or hresp %b is unknown", hreadyout, hresp));
      if (!hresetn && !last_hresetn && hreadyout !== 1'b1)
        fail("hreadyout is low during the AHB reset");
    end
    last_hresetn = hresetn;
  end

  // =========================================================================
  // Intake stall prediction
  // =========================================================================

  // Model count at an earlier cycle, 0 before the last core reset or past
  // the history, which keeps every bound that uses it on the safe side
  function automatic longint stalls_at(longint at);
    if (at <= stall_reset_cycle || at <= cycle - STALL_HISTORY || at > cycle)
      return 0;
    return stall_history[int'(at % STALL_HISTORY)];
  endfunction

  // Cycles by which a read may trail the port: the snapshot age, the two
  // bus phases and the counter's own latency
  function automatic longint snapshot_lag();
    return longint'((snapshot_age_ns + 2.0 * hclk_period) / core_period) + STALL_LATENCY + 2;
  endfunction

  // A CLEAR lands within clear_land_ns of its write. The stall cycles still
  // on their way to the counter when it lands may be counted on either side.
  function automatic void note_clear();
    longint land;
    land = longint'(clear_land_ns / core_period) + 1;
    clear_prior_base   = clear_base_low;
    clear_base_low     = stalls_at(cycle - STALL_LATENCY - 1);
    clear_base_high    = stall_total;
    clear_open         = 1'b1;
    clear_close_cycle  = cycle + land;
    clear_settle_cycle = cycle + land + snapshot_lag();
  endfunction

  // Bounds of a read taken now: the snapshot may be snapshot_lag() cycles
  // old, and until a CLEAR's landing window has aged out it may be older
  // than the CLEAR
  function automatic void stall_window(output longint low, output longint high);
    low = stalls_at(cycle - snapshot_lag()) - (clear_open ? stall_total : clear_base_high);
    if (low < 0)
      low = 0;
    high = stall_total - ((cycle < clear_settle_cycle) ? clear_prior_base : clear_base_low);
  endfunction

  // Judged as soon as the read returns. A read of 0 passes within the
  // snapshot age of an AHB reset, which clears the AHB copy.
  function automatic void judge_stalls(logic [31:0] data, string what);
    longint low;
    longint high;
    stall_window(low, high);
    if ($isunknown(data)) begin
      fail($sformatf("INTAKE_STALLS %s: read %h", what, data));
      return;
    end
    if (data == '0 && $realtime - ahb_release_ns < snapshot_age_ns)
      return;
    if (longint'(data) < low || longint'(data) > high) begin
      if (low == high)
        fail($sformatf("INTAKE_STALLS %s: read %0d, expected %0d", what, data, low));
      else
        fail($sformatf("INTAKE_STALLS %s: read %0d, expected %0d to %0d", what, data, low, high));
    end
  endfunction

  task automatic check_quiet();
    if (syn_ready !== 1'b0 || corr_valid !== 1'b0 || corr_data !== '0 || corr_patch !== '0 ||
        corr_last !== 1'b0 || hrdata !== '0 || hresp !== 1'b0 || hreadyout !== 1'b1)
      fail($sformatf({"functional outputs not quiet in test mode: syn_ready %b corr_valid %b ",
                      "corr_data %h corr_patch %b corr_last %b hrdata %h hresp %b hreadyout %b"},
                     syn_ready, corr_valid, corr_data, corr_patch, corr_last, hrdata, hresp, hreadyout));
  endtask

  always @(negedge scan_clk) begin : shift_monitor
    if (shift_checks_on)
      check_quiet();
  end

  // =========================================================================
  // Tile busy spans
  // =========================================================================

  // Each tile's busy span of a round, seen at the ports: from the round's
  // last beat on the syndrome stream to the first beat of the message that
  // the round's decode phase commits, which is that of the round W - 1
  // earlier (specification, section 3)
  localparam int MAX_ROUNDS = 64;

  bit     record_spans = 1'b0;
  int     round_count   [PATCHES];
  int     message_count [PATCHES];
  longint round_cycle   [PATCHES][MAX_ROUNDS];
  real    round_ns      [PATCHES][MAX_ROUNDS];
  longint message_cycle [PATCHES][MAX_ROUNDS];
  real    message_ns    [PATCHES][MAX_ROUNDS];

  function automatic void clear_spans();
    for (int t = 0; t < PATCHES; t++) begin
      round_count[t]   = 0;
      message_count[t] = 0;
    end
  endfunction

  function automatic void note_round(int patch);
    if (!record_spans)
      return;
    if (round_count[patch] < MAX_ROUNDS) begin
      round_cycle[patch][round_count[patch]] = cycle;
      round_ns[patch][round_count[patch]]    = $realtime;
    end
    round_count[patch]++;
  endfunction

  function automatic void note_message(int patch);
    if (!record_spans)
      return;
    if (message_count[patch] < MAX_ROUNDS) begin
      message_cycle[patch][message_count[patch]] = cycle;
      message_ns[patch][message_count[patch]]    = $realtime;
    end
    message_count[patch]++;
  endfunction

  // =========================================================================
  // Watchdogs
  // =========================================================================

  real run_limit_ns = 3000000.0;

  initial begin : progress_watchdog
    wait (setup_done);
    forever begin
      repeat (1000) @(posedge core_clk);
      if (cycle - last_progress > QUIET_LIMIT) begin
        fail($sformatf("no progress for %0d core cycles", cycle - last_progress));
        end_run();
      end
      if (error_count >= ERROR_LIMIT)
        end_run();
    end
  end

  initial begin : time_watchdog
    wait (setup_done);
    #(run_limit_ns);
    fail($sformatf("run limit of %0.0f ns reached", run_limit_ns));
    end_run();
  end

  // =========================================================================
  // AHB master
  // =========================================================================

  bit          ahb_lock      = 1'b0;
  logic [31:0] ahb_address   [16];
  logic        ahb_write_bit [16];
  logic [31:0] ahb_wdata     [16];
  logic [2:0]  ahb_size      [16];
  logic [1:0]  ahb_trans     [16];
  logic [31:0] ahb_rdata     [16];

  task automatic ahb_acquire();
    while (ahb_lock)
      @(posedge hclk);
    ahb_lock = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_lock = 1'b0;
  endtask

  function automatic void ahb_set(int slot, logic [31:0] address, logic write, logic [31:0] data,
                                  logic [2:0] size = SIZE_WORD, logic [1:0] trans = TRANS_NONSEQ);
    ahb_address[slot]   = address;
    ahb_write_bit[slot] = write;
    ahb_wdata[slot]     = data;
    ahb_size[slot]      = size;
    ahb_trans[slot]     = trans;
    ahb_rdata[slot]     = 'x;
  endfunction

  int ahb_count = 0;
  bit ahb_busy  = 1'b0;

  // Transfers back to back, one address phase a cycle, for the holder of the lock
  task automatic ahb_sequence(input int count);
    ahb_count = count;
    ahb_busy  = 1'b1;
    wait (ahb_busy == 1'b0);
  endtask

  // The simulator copies a task into every place that calls it, so the bus
  // master, the stream source and the case checker run as processes of
  // their own and are called through a request bit, to keep the bench small.
  initial begin : ahb_master
    int count;
    forever begin
      wait (ahb_busy == 1'b1);
      count = ahb_count;
      @(posedge hclk);
      #(hclk_drive);
      for (int i = 0; i <= count; i++) begin
        if (i < count) begin
          hsel      = 1'b1;
          htrans    = ahb_trans[i];
          haddr     = ahb_address[i];
          hwrite    = ahb_write_bit[i];
          hsize     = ahb_size[i];
          hburst    = 3'(random_below(8));
          hprot     = 4'(random_below(16));
          hmastlock = 1'(random_below(2));
        end else begin
          hsel      = 1'(random_below(2));
          htrans    = TRANS_IDLE;
          haddr     = random_word();
          hwrite    = 1'(random_below(2));
          hsize     = SIZE_WORD;
          hmastlock = 1'b0;
        end
        if (i > 0 && ahb_write_bit[i - 1])
          hwdata = ahb_wdata[i - 1];
        else
          hwdata = random_word();
        @(posedge hclk);
        if (hreadyout !== 1'b1)
          fail($sformatf("hreadyout is %b in a transfer", hreadyout));
        if (i > 0) begin
          ahb_rdata[i - 1] = hrdata;
          if (hresp !== 1'b0)
            fail($sformatf("hresp is %b for address %h", hresp, ahb_address[i - 1]));
          if (ahb_write_bit[i - 1] && ahb_trans[i - 1][1] && ahb_size[i - 1] == SIZE_WORD &&
              ahb_address[i - 1][11:2] == REG_CLEAR[11:2] && ahb_wdata[i - 1][0] && hresetn === 1'b1)
            note_clear();
        end
        #(hclk_drive);
      end
      hsel     = 1'b0;
      hwrite   = 1'b0;
      ahb_busy = 1'b0;
    end
  end

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] data,
                           input logic [2:0] size = SIZE_WORD);
    ahb_acquire();
    ahb_set(0, address, 1'b1, data, size);
    ahb_sequence(1);
    ahb_release();
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] data,
                          input logic [2:0] size = SIZE_WORD);
    ahb_acquire();
    ahb_set(0, address, 1'b0, '0, size);
    ahb_sequence(1);
    data = ahb_rdata[0];
    ahb_release();
  endtask

  task automatic expect_register(input logic [31:0] address, input logic [31:0] value,
                                 input logic [31:0] mask, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: read %h at %h, expected %h under mask %h", what, data, address, value, mask));
  endtask

  task automatic check_stalls(input string what);
    logic [31:0] data;
    ahb_read(REG_INTAKE_STALLS, data);
    judge_stalls(data, what);
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  // Status snapshots may be about 40 ns old, so polls wait past that first
  task automatic wait_core_ready(input real limit_ns);
    logic [31:0] status;
    real         start;
    start = $realtime;
    forever begin
      ahb_read(REG_STATUS, status);
      if (status[STATUS_CORE_READY] === 1'b1 && status[STATUS_CONFIG_LOADED] === 1'b1)
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("STATUS %h: core not ready %0.0f ns after the reset", status, limit_ns));
        break;
      end
      wait_ns(20.0);
    end
    progress();
  endtask

  task automatic wait_config_loaded();
    logic [31:0] status;
    real         start;
    wait_ns(100.0);
    start = $realtime;
    forever begin
      ahb_read(REG_STATUS, status);
      if (status[STATUS_CONFIG_LOADED] === 1'b1)
        break;
      if ($realtime - start > 1000.0) begin
        fail($sformatf("STATUS %h: configuration not loaded 1 us after a CTRL write", status));
        break;
      end
      wait_ns(20.0);
    end
    progress();
  endtask

  // =========================================================================
  // Flush agent
  // =========================================================================

  logic [7:0] flush_request = '0;
  logic [7:0] flush_pending = '0;

  function automatic void request_flush(logic [7:0] patches);
    for (int p = 0; p < PATCHES; p++)
      if (patches[p]) begin
        rounds_at_flush[p] = rounds_taken[p];
        patch_blocked[p]   = 1'b1;
      end
    if (first_flush_ns < 0.0)
      first_flush_ns = $realtime;
    flush_request = flush_request | patches;
  endfunction

  initial begin : flush_agent
    logic [7:0]  bits;
    logic [31:0] value;
    logic [7:0]  done;
    wait (setup_done);
    forever begin
      @(posedge hclk);
      if (flush_request != '0) begin
        bits          = flush_request;
        flush_request = '0;
        ahb_write(REG_FLUSH, {24'h0, bits});
        flush_pending = flush_pending | bits;
      end
      if (flush_pending != '0) begin
        repeat (8) @(posedge hclk);
        ahb_read(REG_FLUSH, value);
        done          = flush_pending & ~value[7:0];
        flush_pending = flush_pending & value[7:0];
        patch_blocked = patch_blocked & ~done;
      end
    end
  end

  task automatic wait_flushes();
    while (flush_request != '0 || flush_pending != '0)
      @(posedge hclk);
    progress();
  endtask

  // =========================================================================
  // Syndrome source
  // =========================================================================

  int     pace_mode       = PACE_BURST;
  longint pace_base       = 0;
  int     pace_stagger    = STAGGER;
  int     gap_percent     = 0;
  bit     spare_random    = 1'b0;
  bit     driver_abort    = 1'b0;
  bit     driver_pause    = 1'b0;
  bit     driver_paused   = 1'b0;
  bit     driver_active   = 1'b0;
  int     driver_patch    = -1;
  int     insert_kind     [MAX_ENTRIES];

  task automatic source_idle();
    syn_valid = 1'b0;
    syn_data  = random_beat();
    syn_patch = 3'(random_below(8));
    syn_last  = 1'(random_below(2));
  endtask

  // Called at the drive point of a cycle; returns there after the beat is taken
  task automatic send_beat(input int patch, input logic last, input logic [63:0] data,
                           output bit taken);
    syn_valid = 1'b1;
    syn_patch = 3'(patch);
    syn_last  = last;
    syn_data  = data;
    taken     = 1'b0;
    forever begin
      @(posedge core_clk);
      if (driver_abort || core_rst_n !== 1'b1) begin
        #(core_drive);
        source_idle();
        break;
      end
      if (syn_ready === 1'b1) begin
        taken = 1'b1;
        #(core_drive);
        source_idle();
        break;
      end
      #(core_drive);
    end
  endtask

  task automatic idle_cycles(input int count);
    source_idle();
    for (int i = 0; i < count && !driver_abort; i++) begin
      @(posedge core_clk);
      #(core_drive);
    end
  endtask

  // Rounds sent by a test itself rather than from a case
  task automatic direct_start();
    driver_abort = 1'b0;
    @(posedge core_clk);
    #(core_drive);
  endtask

  function automatic logic [3:0] spare_bits();
    return spare_random ? 4'(random_below(16)) : 4'h0;
  endfunction

  task automatic send_round(input int patch, input logic [59:0] raw_x, input logic [59:0] raw_z);
    bit taken;
    driver_patch = patch;
    send_beat(patch, 1'b0, {spare_bits(), raw_x}, taken);
    if (taken && pace_mode == PACE_RANDOM && random_below(100) < gap_percent / 4)
      idle_cycles(1 + random_below(6));
    if (taken)
      send_beat(patch, 1'b1, {spare_bits(), raw_z}, taken);
    if (taken) begin
      if (core_enable[patch]) begin
        note_round(patch);
        rounds_taken[patch]++;
        count_rounds_in++;
        last_raw_x[patch] = raw_x;
        last_raw_z[patch] = raw_z;
      end else begin
        count_dropped++;
      end
      rounds_sent++;
      last_round_ns = $realtime;
    end
    driver_patch = -1;
  endtask

  // A round that repeats the patch's last raw bits, with X node 0 inverted
  // when toggle is set
  task automatic send_quiet(input int patch, input bit toggle = 1'b0);
    send_round(patch, last_raw_x[patch] ^ 60'(toggle), last_raw_z[patch]);
  endtask

  task automatic send_malformed(input int kind, input int patch);
    bit taken;
    int other;
    other = (patch + 1 + random_below(PATCHES - 1)) % PATCHES;
    case (kind)
      INSERT_LONE_LAST: begin
        send_beat(other, 1'b1, random_beat(), taken);
        count_malformed = count_malformed + 1;
      end
      INSERT_OTHER_PATCH: begin
        send_beat(other, 1'b0, random_beat(), taken);
        count_malformed = count_malformed + 1;
      end
      INSERT_OTHER_LAST: begin
        send_beat(patch, 1'b0, random_beat(), taken);
        send_beat(other, 1'b1, random_beat(), taken);
        count_malformed = count_malformed + 2;
      end
      INSERT_SAME_PATCH: begin
        send_beat(patch, 1'b0, random_beat(), taken);
        count_malformed = count_malformed + 1;
      end
      default: ;
    endcase
  endtask

  function automatic longint entry_due(int patch, int index);
    case (pace_mode)
      PACE_PERIOD:
        return pace_base + longint'(index) * ROUND_PERIOD + longint'(patch) * pace_stagger;
      default:
        return 0;
    endcase
  endfunction

  task automatic drive_case();
    while (driver_active)
      @(posedge core_clk);
    driver_active = 1'b1;
    wait (driver_active == 1'b0);
  endtask

  initial begin : stream_source
    int           best;
    int           best_line;
    longint       best_due;
    longint       due;
    bit           remaining;
    int           line;
    logic [143:0] entry;

    forever begin
      wait (driver_active == 1'b1);
      driver_abort = 1'b0;
      @(posedge core_clk);
      #(core_drive);
      forever begin
        if (driver_abort)
          break;

        // A paused source leaves the port to the test
        if (driver_pause) begin
          driver_paused = 1'b1;
          @(posedge core_clk);
          #(core_drive);
          continue;
        end
        driver_paused = 1'b0;

        // Next line, earliest due first, then in file order
        best       = -1;
        best_line  = 0;
        best_due   = NEVER;
        remaining  = 1'b0;
        for (int p = 0; p < PATCHES; p++) begin
          if (patch_head[p] < patch_limit[p]) begin
            remaining = 1'b1;
            if (!patch_blocked[p] && !patch_hold[p]) begin
              due  = entry_due(p, patch_head[p]);
              line = patch_entry[p][patch_head[p]];
              if (due <= cycle && (best < 0 || due < best_due || (due == best_due && line < best_line))) begin
                best      = p;
                best_due  = due;
                best_line = line;
              end
            end
          end
        end
        if (!remaining)
          break;
        if (best < 0) begin
          idle_cycles(1);
          continue;
        end

        // Flush or round
        entry = round_line[best_line];
        patch_head[best]++;
        if (entry[143:136] == KIND_FLUSH) begin
          request_flush(8'(1 << best));
          continue;
        end
        if (insert_kind[rounds_sent] != INSERT_NONE)
          send_malformed(insert_kind[rounds_sent], best);
        send_round(best, entry[59:0], entry[119:60]);
        if (pace_mode == PACE_RANDOM && random_below(100) < gap_percent)
          idle_cycles(random_below(5) == 0 ? 20 + random_below(200) : 1 + random_below(8));
      end
      source_idle();
      driver_active = 1'b0;
    end
  end

  // =========================================================================
  // Correction sink
  // =========================================================================

  int ready_mode    = READY_HIGH;
  int ready_percent = 75;
  int ready_stretch = 0;

  initial begin : correction_sink
    wait (setup_done);
    forever begin
      @(posedge core_clk);
      #(core_drive);
      if (ready_stretch > 0) begin
        corr_ready    = 1'b0;
        ready_stretch = ready_stretch - 1;
      end else begin
        case (ready_mode)
          READY_LOW:    corr_ready = 1'b0;
          READY_RANDOM: corr_ready = (random_below(100) < ready_percent);
          default:      corr_ready = 1'b1;
        endcase
      end
    end
  end

  // =========================================================================
  // Resets
  // =========================================================================

  // With minimum set, both resets are asserted together at their minimum
  // lengths, straight from the simulator's start state
  task automatic power_up(input bit minimum);
    source_idle();
    #(0.1);
    if (minimum) begin
      both_reset_pulse(random_fraction());
    end else begin
      core_rst_n   = 1'b0;
      hresetn      = 1'b0;
      driver_abort = 1'b1;
      repeat (12) @(posedge core_clk);
      #(core_period * random_fraction());
      core_rst_n = 1'b1;
      @(posedge hclk);
      #(hclk_drive);
      hresetn        = 1'b1;
      ahb_release_ns = $realtime;
    end
    core_enable = 8'hFF;
    wait_core_ready(2000.0);
  endtask

  // AHB checks start once the AHB reset has been seen, core checks once the
  // core reset has reached the stream ports (port monitor)
  initial begin : ahb_check_enable
    wait (setup_done);
    wait (hresetn === 1'b0);
    repeat (2) @(posedge hclk);
    ahb_checks_on = 1'b1;
  end

  // Asserted at a random phase, held for exactly the given number of periods
  task automatic core_reset_pulse(input int length);
    @(posedge core_clk);
    #(core_period * (0.1 + 0.8 * random_fraction()));
    core_rst_n   = 1'b0;
    driver_abort = 1'b1;
    #(core_period * real'(length));
    core_rst_n = 1'b1;
    progress();
  endtask

  // Asserted just after an edge and released in step with hclk two edges
  // later. A write presented during the reset must be ignored. The caller
  // holds the bus lock.
  task automatic ahb_reset_pulse();
    @(posedge hclk);
    #(hclk_drive * (0.1 + 0.8 * random_fraction()));
    hresetn = 1'b0;
    @(posedge hclk);
    #(hclk_drive);
    hsel   = 1'b1;
    htrans = TRANS_NONSEQ;
    haddr  = REG_CTRL;
    hwrite = 1'b1;
    hsize  = SIZE_WORD;
    @(posedge hclk);
    #(hclk_drive);
    hsel    = 1'b0;
    htrans  = TRANS_IDLE;
    hwrite  = 1'b0;
    hwdata  = 32'h0000_0000;
    hresetn = 1'b1;
    ahb_release_ns = $realtime;
    flush_pending = '0;
    patch_blocked = '0;
  endtask

  // Both resets at their minimum lengths from the same instant
  task automatic both_reset_pulse(input real phase);
    real start;
    ahb_acquire();
    @(posedge core_clk);
    #(core_period * phase);
    start        = $realtime;
    core_rst_n   = 1'b0;
    hresetn      = 1'b0;
    driver_abort = 1'b1;
    fork
      begin
        #(core_period * 4.0);
        core_rst_n = 1'b1;
      end
      begin
        forever begin
          @(posedge hclk);
          if ($realtime + hclk_drive - start >= 2.0 * hclk_period)
            break;
        end
        #(hclk_drive);
        hresetn        = 1'b1;
        ahb_release_ns = $realtime;
      end
    join
    flush_pending = '0;
    patch_blocked = '0;
    core_enable   = 8'hFF;
    ahb_release();
    progress();
  endtask

  // =========================================================================
  // End of a case
  // =========================================================================

  function automatic bit all_expected_received();
    for (int p = 0; p < PATCHES; p++)
      if (expect_next[p] < expect_total[p])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_counters();
    expect_register(REG_ROUNDS_IN, count_rounds_in, '1, "ROUNDS_IN");
    expect_register(REG_MESSAGES_OUT, count_messages, '1, "MESSAGES_OUT");
    expect_register(REG_MALFORMED, count_malformed, '1, "MALFORMED");
    expect_register(REG_DROPPED, count_dropped, '1, "DROPPED");
    check_stalls("with the other counters");
  endtask

  task automatic check_residuals(input bit logical_is_error);
    logic [241:0]     residual;
    logic [NODES-1:0] x_left;
    logic [NODES-1:0] z_left;
    bit               z_logical;
    bit               x_logical;

    for (int p = 0; p < patch_count; p++) begin
      residual  = error_flips[p] ^ correction_sum[p];
      x_left    = x_syndrome(residual[QUBITS-1:0]);
      z_left    = z_syndrome(residual[2*QUBITS-1:QUBITS]);
      if (x_left != '0 || z_left != '0) begin
        fail($sformatf("patch %0d residual leaves %0d X and %0d Z stabilizers set",
                       p, $countones(x_left), $countones(z_left)));
        if (x_syndrome(error_flips[p][QUBITS-1:0]) != last_raw_x[p] ||
            z_syndrome(error_flips[p][2*QUBITS-1:QUBITS]) != last_raw_z[p])
          $display("NOTE patch %0d: the last round sent does not match the error syndrome", p);
      end
      z_logical = ^(residual[QUBITS-1:0] & row_zero);
      x_logical = ^(residual[2*QUBITS-1:QUBITS] & column_zero);
      if (z_logical || x_logical) begin
        logical_errors += int'(z_logical) + int'(x_logical);
        $display("LOGICAL patch %0d: Z %0d X %0d", p, z_logical, x_logical);
        if (logical_is_error)
          fail($sformatf("patch %0d ends with a logical error", p));
      end
    end
    $display("RESULT case %s logical_errors %0d", case_name, logical_errors);
  endtask

  bit finish_busy    = 1'b0;
  bit finish_logical = 1'b0;

  task automatic finish_case(input bit logical_is_error);
    finish_logical = logical_is_error;
    finish_busy    = 1'b1;
    wait (finish_busy == 1'b0);
  endtask

  // Flushes every patch, drains the stream and checks the whole case
  initial begin : case_checker
    logic [31:0] status;
    logic [31:0] value;
    longint      start;

    forever begin
      wait (finish_busy == 1'b1);
      wait_flushes();
      request_flush(8'hFF);
      wait_flushes();
      ready_mode = READY_HIGH;
      start = cycle;
      while (!all_expected_received() && cycle - start < 20000)
        @(posedge core_clk);
      repeat (500) @(posedge core_clk);
      progress();

      for (int p = 0; p < PATCHES; p++) begin
        if (expect_next[p] != expect_total[p])
          fail($sformatf("patch %0d sent %0d of %0d expected messages", p, expect_next[p], expect_total[p]));
        if (messages[p] != rounds_taken[p])
          fail($sformatf("patch %0d took %0d rounds and sent %0d messages", p, rounds_taken[p], messages[p]));
      end
      expect_register(REG_FLUSH, 32'h0, '1, "FLUSH after the final flush");
      ahb_read(REG_STATUS, status);
      if (status[7:0] !== 8'h00 || status[STATUS_CONFIG_LOADED] !== 1'b1 ||
          status[STATUS_CORE_READY] !== 1'b1 || status[STATUS_TILE_BUSY +: PATCHES] !== 8'h00)
        fail($sformatf("STATUS %h at the end of case %s", status, case_name));
      check_counters();
      ahb_read(REG_DECODE_MAX, value);
      $display("RESULT case %s rounds %0d messages %0d decode_max %0d",
               case_name, count_rounds_in, count_messages, value[11:0]);
      if (short_rounds > 0)
        $display("NOTE shortened stream of %0d rounds a patch: residuals not checked", short_rounds);
      else
        check_residuals(finish_logical);
      finish_busy = 1'b0;
    end
  end

  task automatic run_case(input string name, input int pace, input bit logical_is_error);
    load_case(name);
    begin_case();
    pace_mode = pace;
    pace_base = cycle + 8;
    drive_case();
    finish_case(logical_is_error);
  endtask

  // =========================================================================
  // Tests
  // =========================================================================

  task automatic test_workload();
    logic [31:0] value;
    logic [31:0] stalls;
    real         start_ns;
    real         end_ns;
    int          peak_round;
    bit          shortened;

    load_case("workload");
    begin_case();
    void'($value$plusargs("workload_rounds=%d", short_rounds));
    shortened = 1'b0;
    if (short_rounds > 0)
      for (int p = 0; p < PATCHES; p++)
        if (short_rounds < patch_rounds[p] && (first_flush[p] < 0 || first_flush[p] >= short_rounds)) begin
          patch_limit[p]  = short_rounds;
          expect_total[p] = short_rounds;
          shortened       = 1'b1;
        end
    if (shortened)
      $display("NOTE workload shortened to %0d rounds a patch", short_rounds);
    else
      short_rounds = 0;
    clear_spans();
    record_spans  = 1'b1;
    stall_cycles  = 0;
    count_stalls  = 1'b1;
    ready_mode    = READY_HIGH;
    pace_mode     = PACE_PERIOD;
    pace_stagger  = 0;
    pace_base     = cycle + 8;
    drive_case();
    count_stalls  = 1'b0;

    // Steady window from the last first message to the first flush
    start_ns = 0.0;
    for (int p = 0; p < PATCHES; p++)
      if (first_message_ns[p] > start_ns)
        start_ns = first_message_ns[p];
    end_ns = (first_flush_ns > 0.0) ? first_flush_ns : last_round_ns;
    finish_case(1'b0);
    record_spans  = 1'b0;

    ahb_read(REG_DECODE_MAX, value);
    $display("FIGURE decode_cycles %0d", value[11:0]);
    $display("FIGURE intake_stall_cycles %0d", stall_cycles);
    $display("FIGURE workload_start_ns %0d", longint'(start_ns));
    $display("FIGURE workload_end_ns %0d", longint'(end_ns));

    // INTAKE_STALLS against the printed stall figure
    ahb_read(REG_INTAKE_STALLS, stalls);
    if (stalls !== 32'(stall_cycles))
      fail($sformatf("INTAKE_STALLS reads %0d after the workload, with %0d stall cycles at the port",
                     stalls, stall_cycles));

    find_peak(start_ns, end_ns, peak_round);
    find_decode_window(peak_round, start_ns, end_ns);
    if (value[11:0] > DECODE_LIMIT)
      fail($sformatf("decode phase of %0d cycles exceeds %0d", value[11:0], DECODE_LIMIT));
    if (stall_cycles > 0)
      fail($sformatf("%0d intake stall cycles on the workload", stall_cycles));
    if (start_ns <= 0.0 || end_ns <= start_ns)
      fail($sformatf("no steady window (%0.0f to %0.0f ns)", start_ns, end_ns));
  endtask

  // The busiest round: the one whose eight busy spans hold the most cycles,
  // then the shorter, then the earlier. Its window runs from the first
  // round's last beat to the last message's first beat.
  function automatic void find_peak(real start_ns, real end_ns, output int peak_round);
    int     total;
    bit     complete;
    int     message;
    longint first;
    longint last;
    real    first_ns;
    real    last_ns;
    int     best_round;
    int     best_total;
    longint best_span;
    real    best_start_ns;
    real    best_end_ns;

    peak_round    = -1;
    best_round    = -1;
    best_total    = 0;
    best_span     = 0;
    best_start_ns = 0.0;
    best_end_ns   = 0.0;
    for (int k = WINDOW - 1; k < MAX_ROUNDS; k++) begin
      message  = k - (WINDOW - 1);
      complete = 1'b1;
      total    = 0;
      first    = NEVER;
      last     = 0;
      first_ns = 0.0;
      last_ns  = 0.0;
      for (int t = 0; t < PATCHES; t++) begin
        if (k >= round_count[t] || message >= message_count[t]) begin
          complete = 1'b0;
          break;
        end
        if (round_ns[t][k] < start_ns || message_ns[t][message] > end_ns ||
            message_cycle[t][message] <= round_cycle[t][k]) begin
          complete = 1'b0;
          break;
        end
        total += int'(message_cycle[t][message] - round_cycle[t][k]);
        if (round_cycle[t][k] < first) begin
          first    = round_cycle[t][k];
          first_ns = round_ns[t][k];
        end
        if (message_cycle[t][message] > last) begin
          last    = message_cycle[t][message];
          last_ns = message_ns[t][message];
        end
      end
      if (complete && (best_round < 0 || total > best_total ||
                       (total == best_total && last - first < best_span))) begin
        best_round    = k;
        best_total    = total;
        best_span     = last - first;
        best_start_ns = first_ns;
        best_end_ns   = last_ns;
      end
    end

    if (best_round < 0) begin
      fail($sformatf("no round with a span in every tile lies within %0.0f to %0.0f ns", start_ns, end_ns));
      return;
    end
    $display("NOTE peak round %0d: %0d busy cycles over the tiles in %0d cycles",
             best_round, best_total, best_span);
    $display("FIGURE peak_start_ns %0d", longint'($floor(best_start_ns)));
    $display("FIGURE peak_end_ns %0d", longint'($ceil(best_end_ns)));
    $display("FIGURE peak_busy_cycles %0d", best_total);
    peak_round = best_round;
  endfunction

  // Tile 0's own busy span in the busiest round k, the decode phase seen at
  // the ports: from the last beat of patch 0's round k to the first beat of
  // the message that this phase commits, message k - (W - 1). It is given
  // for the hardened tile's power, since tile 0 decodes for only part of
  // the peak window.
  function automatic void find_decode_window(int k, real start_ns, real end_ns);
    int    message;
    string reason;

    message = k - (WINDOW - 1);
    reason  = "";
    if (k < 0)
      reason = "no busiest round was found";
    else if (k >= round_count[0] || k >= MAX_ROUNDS)
      reason = $sformatf("round %0d of patch 0 was not taken", k);
    else if (message < 0 || message >= message_count[0])
      reason = $sformatf("message %0d of patch 0 was not sent", message);
    else if (message_ns[0][message] < start_ns || message_ns[0][message] > end_ns)
      reason = $sformatf("message %0d of patch 0 at %0.1f ns lies outside the steady window %0.0f to %0.0f ns",
                         message, message_ns[0][message], start_ns, end_ns);
    else if (message_cycle[0][message] <= round_cycle[0][k])
      reason = $sformatf("message %0d of patch 0 does not follow round %0d", message, k);
    if (reason != "") begin
      fail($sformatf("no complete decode-phase window for tile 0: %s", reason));
      return;
    end
    $display("NOTE decode window of tile 0 in round %0d: %0d cycles", k,
             message_cycle[0][message] - round_cycle[0][k]);
    $display("FIGURE decode_start_ns %0d", longint'($floor(round_ns[0][k])));
    $display("FIGURE decode_end_ns %0d", longint'($ceil(message_ns[0][message])));
  endfunction

  task automatic test_traffic();
    load_case("traffic");
    begin_case();
    pace_mode     = PACE_RANDOM;
    gap_percent   = 50;
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    stall_cycles  = 0;
    count_stalls  = 1'b1;
    fork
      drive_case();
      begin
        while (rounds_sent < 5 * round_total / 8)
          @(posedge core_clk);
        ready_stretch = 3200;
        $display("NOTE corr_ready low for 3200 cycles from %0.1f ns", $realtime);

        // INTAKE_STALLS with the correction stream held
        repeat (6) begin
          wait_ns(400.0);
          check_stalls("with corr_ready held low");
        end
      end
    join
    count_stalls = 1'b0;
    $display("RESULT traffic stall_cycles %0d", stall_cycles);
    finish_case(1'b0);
  endtask

  task automatic test_overload();
    longint burst_stalls;

    // Every round back to back
    load_case("overload");
    begin_case();
    ready_mode   = READY_HIGH;
    pace_mode    = PACE_BURST;
    stall_cycles = 0;
    count_stalls = 1'b1;
    fork
      drive_case();

      // INTAKE_STALLS in the burst
      begin
        wait (driver_active == 1'b1);
        while (driver_active) begin
          wait_ns(250.0);
          check_stalls("in back-to-back rounds");
        end
      end
    join
    count_stalls = 1'b0;
    burst_stalls = stall_cycles;
    finish_case(1'b0);
    $display("RESULT overload stall_cycles %0d", burst_stalls);
    if (burst_stalls == 0)
      fail("back-to-back rounds gave no syn_ready stall");

    // The overload case ends every patch flushed with raw bits of 0, which
    // is the reset state, so the next case needs no reset before it
    ahb_write(REG_CLEAR, 32'h1);
    wait_ns(200.0);
    check_stalls("after CLEAR");
    load_case("traffic");
    begin_case();

    // Normal rate through the first messages of every patch, then the rest
    // back to back. The workload keeps the normal rate over its whole stream.
    for (int p = 0; p < PATCHES; p++)
      if (patch_limit[p] > WINDOW + 2)
        patch_limit[p] = WINDOW + 2;
    pace_mode    = PACE_PERIOD;
    pace_base    = cycle + 8;
    stall_cycles = 0;
    count_stalls = 1'b1;
    drive_case();
    count_stalls = 1'b0;
    $display("RESULT overload recovery stall_cycles %0d", stall_cycles);
    if (stall_cycles != 0)
      fail($sformatf("%0d stall cycles at the normal rate after the overload", stall_cycles));
    for (int p = 0; p < PATCHES; p++)
      patch_limit[p] = patch_entries[p];
    pace_mode = PACE_BURST;
    drive_case();
    finish_case(1'b0);
  endtask

  task automatic test_malformed();
    int place;
    int disabled;
    int due;
    int fill;
    int target;

    load_case("traffic");
    begin_case();
    spare_random = 1'b1;
    pace_mode    = PACE_BURST;
    ready_mode   = READY_HIGH;
    insert_kind[round_total / 10 + 1]    = INSERT_LONE_LAST;
    insert_kind[round_total / 5 + 2]     = INSERT_OTHER_PATCH;
    insert_kind[3 * round_total / 10 + 3] = INSERT_OTHER_LAST;
    insert_kind[2 * round_total / 5 + 4]  = INSERT_SAME_PATCH;
    place    = round_total / 2;
    disabled = random_below(PATCHES);
    fork
      drive_case();
      begin
        while (rounds_sent < place)
          @(posedge core_clk);
        driver_pause = 1'b1;
        while (!driver_paused)
          @(posedge core_clk);

        // Drain the messages already due
        due = 0;
        for (int p = 0; p < PATCHES; p++)
          if (rounds_taken[p] >= WINDOW)
            due += rounds_taken[p] - (WINDOW - 1);
        while (count_messages < due)
          @(posedge core_clk);

        // Fill the disabled patch's slot. With corr_ready low the output
        // queue, the staging slot and the tile's output register take one
        // message each, so the fourth round that commits waits in the slot.
        fill = 4;
        if (rounds_taken[disabled] < WINDOW - 1)
          fill += WINDOW - 1 - rounds_taken[disabled];
        target = rounds_taken[disabled] + fill;
        patch_limit[disabled] = patch_head[disabled] + fill;
        patch_hold   = ~(8'h1 << disabled);
        ready_mode   = READY_LOW;
        driver_pause = 1'b0;
        while (rounds_taken[disabled] < target)
          @(posedge core_clk);
        driver_pause = 1'b1;
        while (!driver_paused)
          @(posedge core_clk);

        // Wait for syn_ready. The last round can still sit at the head of the
        // stream until the slot frees, and disabling its patch there would
        // drop it.
        while (syn_ready !== 1'b1)
          @(posedge core_clk);

        // A round for a disabled patch. Its X half is the complement of the
        // waiting round's, so a first beat that reached the slot would change
        // the patch's messages.
        ahb_write(REG_CTRL, 32'hFF & ~(32'h1 << disabled));
        wait_config_loaded();
        core_enable[disabled] = 1'b0;
        @(posedge core_clk);
        #(core_drive);
        send_round(disabled, ~last_raw_x[disabled], random_word());
        core_enable[disabled] = 1'b1;
        wait_ns(100.0);
        expect_register(REG_DROPPED, 32'h1, '1, "DROPPED after a round for a disabled patch");
        ahb_write(REG_CTRL, CTRL_RESET);
        wait_config_loaded();
        patch_limit[disabled] = patch_entries[disabled];
        patch_hold   = '0;
        ready_mode   = READY_HIGH;
        driver_pause = 1'b0;
      end
    join
    finish_case(1'b0);

    test_enable_at_head(disabled);
  endtask

  // Enable bit read when a round's first beat reaches the intake head. With
  // the correction stream held, rounds 9 to 12 of a patch fill the output
  // end, its staging slot, its tile's output register and its intake slot,
  // and round 13 waits at the head. The patch is disabled long after, which
  // must drop only rounds 14 to 16, still outside the port. Round 12
  // misreads X node 0 and round 13 reads it back, so that both messages are
  // zero only when round 13 is decoded.
  task automatic test_enable_at_head(input int patch);
    ahb_write(REG_CLEAR, 32'h1);
    wait_ns(200.0);
    begin_direct("enable_at_head");
    for (int k = 0; k < WINDOW + 4; k++)
      expect_message(patch, '0);

    ready_mode = READY_HIGH;
    direct_start();
    for (int k = 0; k < WINDOW - 1; k++)
      send_quiet(patch);
    ready_mode = READY_LOW;
    fork
      for (int k = WINDOW - 1; k < WINDOW + 7; k++) begin
        if (k < WINDOW + 4)
          send_quiet(patch, k == WINDOW + 2 || k == WINDOW + 3);
        else
          send_round(patch, 60'(random_beat()), 60'(random_beat()));
      end
      begin
        while (rounds_taken[patch] < WINDOW + 4)
          @(posedge core_clk);
        repeat (6000) @(posedge core_clk);
        progress();
        if (rounds_taken[patch] != WINDOW + 4 || syn_valid !== 1'b1 || syn_ready !== 1'b0)
          fail($sformatf("patch %0d has %0d rounds taken with syn_valid %b syn_ready %b, expected %0d and the next held",
                         patch, rounds_taken[patch], syn_valid, syn_ready, WINDOW + 4));
        ahb_write(REG_CTRL, CTRL_RESET & ~(32'h1 << patch));
        core_enable[patch] = 1'b0;
        repeat (2000) @(posedge core_clk);
        progress();
        ready_mode = READY_HIGH;
      end
    join
    ahb_write(REG_CTRL, CTRL_RESET);
    wait_config_loaded();
    core_enable[patch] = 1'b1;
    finish_case(1'b0);
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    int          stall_run;

    // Identity and reset values
    expect_register(REG_ID, ID_VALUE, '1, "ID");
    expect_register(REG_CTRL, CTRL_RESET, '1, "CTRL reset value");
    expect_register(REG_FLUSH, 32'h0, '1, "FLUSH reset value");
    expect_register(REG_CLEAR, 32'h0, '1, "CLEAR read");
    expect_register(REG_STATUS, 32'h0000_0300, 32'h00FF_03FF, "STATUS after reset");
    expect_register(REG_DECODE_MAX, 32'h0, '1, "DECODE_MAX reset value");
    expect_register(REG_ROUNDS_IN, 32'h0, '1, "ROUNDS_IN reset value");
    expect_register(REG_MESSAGES_OUT, 32'h0, '1, "MESSAGES_OUT reset value");
    expect_register(REG_MALFORMED, 32'h0, '1, "MALFORMED reset value");
    expect_register(REG_DROPPED, 32'h0, '1, "DROPPED reset value");
    expect_register(REG_INTAKE_STALLS, 32'h0, '1, "INTAKE_STALLS reset value");

    // Address bits that are ignored
    expect_register(32'hFFFF_F003, ID_VALUE, '1, "ID with haddr[31:12] and [1:0] set");
    expect_register(32'h1234_5006, CTRL_RESET, '1, "CTRL with haddr[31:12] and [1:0] set");
    expect_register(32'hABCD_E02B, 32'h0, '1, "INTAKE_STALLS with haddr[31:12] and [1:0] set");

    // Narrow transfers
    ahb_write(REG_CTRL, 32'h0000_0000, SIZE_BYTE);
    ahb_write(REG_CTRL, 32'h0000_0000, SIZE_HALF);
    expect_register(REG_CTRL, CTRL_RESET, '1, "CTRL after narrow writes");
    ahb_read(REG_ID, value, SIZE_BYTE);
    if (value !== ID_VALUE)
      fail($sformatf("byte read of ID gives %h", value));
    ahb_read(REG_ID, value, SIZE_HALF);
    if (value !== ID_VALUE)
      fail($sformatf("halfword read of ID gives %h", value));

    // Unmapped addresses
    ahb_write(32'h0000_002C, 32'hFFFF_FFFF);
    ahb_write(32'h0000_0030, 32'hFFFF_FFFF);
    ahb_write(32'h0000_0800, 32'hFFFF_FFFF);
    ahb_write(32'h0000_0FFC, 32'hFFFF_FFFF);
    expect_register(32'h0000_002C, 32'h0, '1, "unmapped 0x02C");
    expect_register(32'h0000_0030, 32'h0, '1, "unmapped 0x030");
    expect_register(32'h0000_0800, 32'h0, '1, "unmapped 0x800");
    expect_register(32'h0000_0FFC, 32'h0, '1, "unmapped 0xFFC");
    expect_register(REG_CTRL, CTRL_RESET, '1, "CTRL after unmapped writes");

    // Read-only registers ignore writes
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_INTAKE_STALLS, 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE, '1, "ID after a write");
    expect_register(REG_INTAKE_STALLS, 32'h0, '1, "INTAKE_STALLS after a write");

    // Back-to-back transfers, reads right after writes
    ahb_acquire();
    ahb_set(0, REG_CTRL, 1'b1, 32'h0000_005A);
    ahb_set(1, REG_CTRL, 1'b0, '0);
    ahb_set(2, REG_CTRL, 1'b1, 32'h0000_00A5);
    ahb_set(3, REG_CTRL, 1'b0, '0);
    ahb_set(4, REG_ID, 1'b0, '0);
    ahb_set(5, 32'h0000_0030, 1'b0, '0);
    ahb_set(6, REG_CTRL, 1'b0, '0, SIZE_WORD, TRANS_BUSY);
    ahb_set(7, REG_CTRL, 1'b1, 32'h0000_0000, SIZE_WORD, TRANS_IDLE);
    ahb_set(8, REG_CTRL, 1'b0, '0);
    ahb_set(9, REG_CTRL, 1'b1, CTRL_RESET);
    ahb_set(10, REG_CTRL, 1'b0, '0);
    ahb_sequence(11);
    ahb_release();
    if (ahb_rdata[1] !== 32'h5A || ahb_rdata[3] !== 32'hA5 || ahb_rdata[4] !== ID_VALUE ||
        ahb_rdata[5] !== 32'h0 || ahb_rdata[8] !== 32'hA5 || ahb_rdata[10] !== CTRL_RESET)
      fail($sformatf("back-to-back reads gave %h %h %h %h %h %h", ahb_rdata[1], ahb_rdata[3],
                     ahb_rdata[4], ahb_rdata[5], ahb_rdata[8], ahb_rdata[10]));
    wait_config_loaded();

    // Counters from a short case
    run_case("short", PACE_BURST, 1'b0);

    // CLEAR
    ahb_write(REG_CLEAR, 32'h1);
    expect_register(REG_CLEAR, 32'h0, '1, "CLEAR read after a write");
    wait_ns(200.0);
    count_rounds_in = '0;
    count_messages  = '0;
    count_malformed = '0;
    count_dropped   = '0;
    check_counters();
    expect_register(REG_STATUS, 32'h0000_0300, 32'h00FF_03FF, "STATUS after CLEAR");

    // INTAKE_STALLS across a CLEAR written in a stall. With corr_ready low
    // the port stalls for good once a round waits at the head of the stream,
    // longer than any decode phase. A core reset then ends the stream, since
    // the source may not withdraw a beat that is held.
    load_case("traffic");
    begin_case();
    pace_mode  = PACE_BURST;
    ready_mode = READY_LOW;
    fork
      drive_case();
      begin
        stall_run = 0;
        while (stall_run < 2 * DECODE_LIMIT) begin
          @(posedge core_clk);
          stall_run = (syn_valid && syn_ready !== 1'b1) ? stall_run + 1 : 0;
        end
        progress();
        ahb_write(REG_INTAKE_STALLS, 32'h0);
        check_stalls("in a stall, after a write to it");
        expect_register(32'h0000_002C, 32'h0, '1, "unmapped 0x02C in a stall");
        ahb_write(REG_CLEAR, 32'h1);
        repeat (10) begin
          wait_ns(20.0);
          check_stalls("in a stall across CLEAR");
        end
        $display("NOTE %0d stall cycles before the CLEAR, %0d to %0d after it", clear_base_low,
                 stall_total - clear_base_high, stall_total - clear_base_low);
        core_reset_pulse(4);
      end
    join
    wait_core_ready(2000.0);

    // TILE_BUSY with corr_ready low: a patch given W + 2 rounds holds commits
    // in its tile and staging slot, one given W - 1 rounds has none
    core_reset_pulse(4);
    wait_core_ready(2000.0);
    load_case("traffic");
    begin_case();
    pace_mode  = PACE_BURST;
    ready_mode = READY_LOW;
    for (int p = 0; p < PATCHES; p++)
      patch_limit[p] = (p % 2 == 1) ? WINDOW + 2 : WINDOW - 1;
    drive_case();
    check_tile_busy(8'hAA, "odd patches holding commits");
    for (int p = 0; p < PATCHES; p++)
      patch_limit[p] = WINDOW + 2;
    drive_case();
    check_tile_busy(8'hFF, "every patch holding commits");
    for (int p = 0; p < PATCHES; p++)
      patch_limit[p] = patch_entries[p];
    ready_mode = READY_HIGH;
    drive_case();
    finish_case(1'b0);
  endtask

  // TILE_BUSY once the decode phases have ended
  task automatic check_tile_busy(input logic [7:0] expected, input string what);
    logic [31:0] status;
    repeat (2 * DECODE_LIMIT) @(posedge core_clk);
    progress();
    ahb_read(REG_STATUS, status);
    $display("NOTE STATUS %h with %s", status, what);
    if (status[STATUS_TILE_BUSY +: PATCHES] !== expected)
      fail($sformatf("TILE_BUSY reads %h with %s, expected %h",
                     status[STATUS_TILE_BUSY +: PATCHES], what, expected));
  endtask

  // Core reset with both streams moving. A message waits on a held stream,
  // corr_ready rises and a first beat is offered, and core_rst_n falls in
  // the same cycle, after_edge ns past a rising edge. Both outputs hold
  // until the next edge, stay high after it, and are low after the one
  // following.
  task automatic reset_at_ports(input real after_edge);
    int waited;

    begin_case();
    ready_mode = READY_LOW;
    direct_start();
    for (int k = 0; k < WINDOW; k++)
      send_quiet(0);
    waited = 0;
    while ((corr_valid !== 1'b1 || syn_ready !== 1'b1) && waited < 2 * DECODE_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end

    @(posedge core_clk);
    ready_mode = READY_HIGH;
    #(core_drive);
    syn_valid = 1'b1;
    syn_patch = 3'd1;
    syn_last  = 1'b0;
    syn_data  = random_beat();
    #(after_edge - core_drive);
    if (syn_valid !== 1'b1 || syn_ready !== 1'b1 || corr_valid !== 1'b1 || corr_ready !== 1'b1)
      fail($sformatf("core reset %0.3f ns after an edge: syn_valid %b syn_ready %b corr_valid %b corr_ready %b, expected all high",
                     after_edge, syn_valid, syn_ready, corr_valid, corr_ready));
    core_rst_n   = 1'b0;
    driver_abort = 1'b1;
    fork
      begin
        #(core_period * 4.0);
        core_rst_n = 1'b1;
      end
      begin
        #(0.001);
        judge_reset_ports(after_edge, 1'b1, "1 ps after the assertion");
        @(posedge core_clk);
        #(core_drive);
        syn_last = 1'b1;
        judge_reset_ports(after_edge, 1'b1, "after the first edge");
        @(posedge core_clk);
        #(core_drive);
        source_idle();
        judge_reset_ports(after_edge, 1'b0, "after the second edge");
      end
    join
    progress();
    wait_core_ready(2000.0);
  endtask

  function automatic void judge_reset_ports(real after_edge, logic expected, string when);
    if (syn_ready !== expected || corr_valid !== expected)
      fail($sformatf("core reset %0.3f ns after an edge: syn_ready %b corr_valid %b %s, expected %b",
                     after_edge, syn_ready, corr_valid, when, expected));
  endfunction

  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] status;

    // Core reset in mid-traffic, messages before it checked as a prefix
    load_case("traffic");
    begin_case();
    pace_mode     = PACE_RANDOM;
    gap_percent   = 30;
    ready_mode    = READY_RANDOM;
    ready_percent = 80;
    fork
      drive_case();
      begin
        while (rounds_sent < 5 * round_total / 8)
          @(posedge core_clk);
        ahb_write(REG_CTRL, 32'h0000_007F);
        while (rounds_sent < 3 * round_total / 4)
          @(posedge core_clk);
        check_stalls("before a core reset in traffic");
        $display("NOTE core reset after %0d rounds and %0d messages", rounds_sent, count_messages);
        ahb_acquire();
        fork
          begin
            // The short case offers its first beat in the first cycle after the release
            core_reset_pulse(4);
            load_case("short");
            begin_case();
            pace_mode = PACE_BURST;
            drive_case();
          end
          begin
            // Transfers in every hclk cycle from the assertion into the hold
            wait (core_rst_n === 1'b0);
            ahb_set(0, REG_CTRL, 1'b0, '0);
            ahb_set(1, REG_ID, 1'b0, '0);
            ahb_set(2, REG_CTRL, 1'b1, CTRL_RESET);
            ahb_set(3, REG_CTRL, 1'b0, '0);
            ahb_set(4, REG_ROUNDS_IN, 1'b0, '0);
            ahb_set(5, REG_CTRL, 1'b0, '0);
            ahb_sequence(6);
            ahb_release();
            if (ahb_rdata[0] !== 32'h7F || ahb_rdata[1] !== ID_VALUE ||
                ahb_rdata[3] !== CTRL_RESET || ahb_rdata[5] !== CTRL_RESET)
              fail($sformatf("AHB across the core reset read CTRL %h ID %h CTRL %h CTRL %h",
                             ahb_rdata[0], ahb_rdata[1], ahb_rdata[3], ahb_rdata[5]));
          end
        join
      end
    join
    finish_case(1'b0);

    // Core reset with rounds in the window of idle tiles
    load_case("short");
    begin_case();
    for (int p = 0; p < PATCHES; p++)
      if (first_flush[p] >= 0)
        patch_limit[p] = first_flush[p];
    pace_mode = PACE_BURST;
    drive_case();
    repeat (2000) @(posedge core_clk);
    ahb_read(REG_STATUS, status);
    $display("NOTE idle STATUS before the second core reset %h", status);
    core_reset_pulse(4);
    run_case("short", PACE_BURST, 1'b0);
    ahb_read(REG_CTRL, value);
    if (value !== CTRL_RESET)
      fail($sformatf("CTRL reads %h at the end", value));

    // Core reset alone, the decoder reloads the written CTRL
    ahb_write(REG_CTRL, 32'h0000_007F);
    wait_config_loaded();
    core_enable = 8'h7F;
    core_reset_pulse(4);
    wait_core_ready(2000.0);
    begin_case();
    direct_start();
    for (int p = 0; p < PATCHES; p++)
      send_round(p, random_word(), random_word());
    wait_ns(200.0);
    check_counters();
    ahb_write(REG_CTRL, CTRL_RESET);
    core_enable = 8'hFF;
    core_reset_pulse(4);
    wait_core_ready(2000.0);

    // Core reset 100 ps before an edge and well after one
    reset_at_ports(core_period - 0.1);
    reset_at_ports(0.4 * core_period);
    run_case("short", PACE_BURST, 1'b0);
  endtask

  task automatic test_reset_ahb();
    logic [31:0] status;
    longint      low;
    longint      high;
    int          seen;

    // AHB reset in mid-traffic while the core runs an older CTRL
    load_case("traffic");
    begin_case();
    pace_mode     = PACE_RANDOM;
    gap_percent   = 30;
    ready_mode    = READY_RANDOM;
    ready_percent = 80;
    fork
      drive_case();
      begin
        while (rounds_sent < round_total / 3)
          @(posedge core_clk);
        patch_hold[7] = 1'b1;
        while (driver_patch == 7)
          @(posedge core_clk);
        ahb_write(REG_CTRL, 32'h0000_007F);
        wait_config_loaded();
        core_enable = 8'h7F;
        while (flush_request != '0 || flush_pending != '0)
          @(posedge hclk);

        ahb_acquire();
        ahb_reset_pulse();
        ahb_set(0, REG_CTRL, 1'b0, '0);
        ahb_set(1, REG_FLUSH, 1'b0, '0);
        ahb_set(2, REG_ID, 1'b0, '0);
        ahb_set(3, REG_INTAKE_STALLS, 1'b0, '0);
        ahb_sequence(4);
        ahb_release();
        if (ahb_rdata[0] !== CTRL_RESET || ahb_rdata[1] !== 32'h0 || ahb_rdata[2] !== ID_VALUE)
          fail($sformatf("first reads after the AHB reset: CTRL %h FLUSH %h ID %h",
                         ahb_rdata[0], ahb_rdata[1], ahb_rdata[2]));
        judge_stalls(ahb_rdata[3], "in the first transfers after an AHB reset in traffic");
        wait_ns(200.0);
        check_stalls("in traffic 200 ns after an AHB reset");
        ahb_read(REG_STATUS, status);
        if (status[STATUS_CONFIG_LOADED] !== 1'b0 || status[STATUS_CORE_READY] !== 1'b1)
          fail($sformatf("STATUS %h while the core runs CTRL 7F and the register holds FF", status));
        ahb_write(REG_CTRL, CTRL_RESET);
        wait_config_loaded();
        core_enable   = 8'hFF;
        patch_hold[7] = 1'b0;
      end
    join
    finish_case(1'b0);

    // INTAKE_STALLS across an AHB reset alone, with a count at rest that the
    // reset must leave in the core. The first transfer after the release
    // finds the cleared AHB copy, since a new snapshot has to cross the
    // synchronizers first, and later ones read 0 until it has.
    stall_window(low, high);
    if (low != high || high == 0)
      fail($sformatf("INTAKE_STALLS is not at rest above 0 before the AHB reset (%0d to %0d)", low, high));
    ahb_acquire();
    ahb_reset_pulse();
    for (int i = 0; i < 16; i++)
      ahb_set(i, REG_INTAKE_STALLS, 1'b0, '0);
    ahb_sequence(16);
    ahb_release();
    if (ahb_rdata[0] !== 32'h0)
      fail($sformatf("INTAKE_STALLS reads %0d in the first transfer after an AHB reset, expected 0",
                     ahb_rdata[0]));
    seen = -1;
    for (int i = 0; i < 16; i++)
      if (ahb_rdata[i] === 32'(high)) begin
        if (seen < 0)
          seen = i;
      end else if (ahb_rdata[i] !== 32'h0 || seen >= 0) begin
        fail($sformatf("INTAKE_STALLS reads %0d in transfer %0d after an AHB reset, expected 0 and then %0d",
                       ahb_rdata[i], i, high));
      end
    $display("NOTE INTAKE_STALLS of %0d read back from transfer %0d after the AHB reset", high, seen);
    wait_ns(100.0);
    check_stalls("100 ns after an AHB reset alone");

    // AHB reset while the core is in reset as well
    @(posedge core_clk);
    #(core_period * random_fraction());
    core_rst_n   = 1'b0;
    driver_abort = 1'b1;
    wait_ns(10.0);
    ahb_acquire();
    ahb_reset_pulse();
    ahb_set(0, REG_CTRL, 1'b1, 32'h0000_003C);
    ahb_set(1, REG_CTRL, 1'b0, '0);
    ahb_set(2, REG_ID, 1'b0, '0);
    ahb_sequence(3);
    ahb_release();
    if (ahb_rdata[1] !== 32'h3C || ahb_rdata[2] !== ID_VALUE)
      fail($sformatf("first transfers after the AHB reset with the core in reset: CTRL %h ID %h",
                     ahb_rdata[1], ahb_rdata[2]));
    begin_case();
    wait_ns(20.0);
    core_rst_n = 1'b1;
    core_enable = 8'h3C;

    // The core loaded 3C: a round to each patch is taken or dropped. Its
    // first beat is held from the first cycle after the release, which
    // INTAKE_STALLS must not count.
    fork
      wait_core_ready(2000.0);
      begin
        direct_start();
        for (int p = 0; p < PATCHES; p++)
          send_round(p, random_word(), random_word());
      end
    join
    wait_ns(200.0);
    check_counters();

    ahb_write(REG_CTRL, CTRL_RESET);
    core_enable = 8'hFF;
    core_reset_pulse(4);
    wait_core_ready(2000.0);
    run_case("short", PACE_BURST, 1'b0);
  endtask

  task automatic check_after_reset(input string what);
    logic [31:0] status;
    wait_core_ready(2000.0);
    expect_register(REG_CTRL, CTRL_RESET, '1, {"CTRL ", what});
    expect_register(REG_FLUSH, 32'h0, '1, {"FLUSH ", what});
    ahb_read(REG_STATUS, status);
    if (status[STATUS_CONFIG_LOADED] !== 1'b1 || status[STATUS_CORE_READY] !== 1'b1 || status[7:0] !== 8'h0)
      fail($sformatf("STATUS %h %s", status, what));
  endtask

  task automatic test_reset_both();
    logic [31:0] values [4];
    int          steps;

    values[0] = 32'h0000_0000;
    values[1] = 32'h0000_00A5;
    values[2] = 32'h0000_005A;
    values[3] = 32'h0000_000F;

    check_after_reset("after both resets from the start state");

    // Reset start swept over the cycles of a configuration transfer
    steps = 36;
    for (int offset = 0; offset < steps; offset++) begin
      ahb_write(REG_CTRL, values[offset % 4]);
      repeat (offset) @(posedge core_clk);
      begin_case();

      // Every patch enabled in the core. The first beat is held from the
      // first cycle after the core release, which INTAKE_STALLS must not count.
      fork
        begin
          both_reset_pulse(random_fraction());
          check_after_reset($sformatf("after both resets %0d cycles into a transfer", offset));
        end
        begin
          wait (core_rst_n === 1'b0);
          wait (core_rst_n === 1'b1);
          direct_start();
          for (int p = 0; p < PATCHES; p++)
            send_round(p, random_word(), random_word());
        end
      join
      wait_ns(100.0);
      check_counters();
    end
    $display("NOTE %0d reset starts swept", steps);

    both_reset_pulse(random_fraction());
    check_after_reset("before the short case");
    run_case("short", PACE_BURST, 1'b0);
  endtask

  task automatic test_flush();
    logic [31:0] value;
    int          waiting;

    load_case("overload");
    begin_case();
    pace_mode  = PACE_BURST;
    ready_mode = READY_LOW;
    fork
      drive_case();
      begin
        // Hold the correction stream until the syndrome stream and the flush
        // writes have settled. A heavy decode can stall the port for up to
        // 900 cycles.
        while (cycle - last_progress < 2 * DECODE_LIMIT || flush_request != '0)
          @(posedge core_clk);
        waiting = 0;
        for (int p = 0; p < PATCHES; p++)
          if (patch_blocked[p] && rounds_at_flush[p] >= WINDOW + 2)
            waiting++;
        check_stalls("with the correction stream held");
        ahb_read(REG_FLUSH, value);
        if ((value[7:0] & patch_blocked) !== patch_blocked)
          fail($sformatf("FLUSH reads %h with flushes %h waiting on a held stream", value, patch_blocked));
        $display("NOTE %0d patches flushed with a round waiting in the intake (flushes %h)",
                 waiting, patch_blocked);
        if (waiting == 0)
          fail($sformatf("no patch had %0d rounds taken before its flush", WINDOW + 2));
        ready_mode = READY_HIGH;
        progress();
      end
    join
    finish_case(1'b0);

    test_flush_order(1'b0);
    test_flush_order(1'b1);
  endtask

  // Test mode ends with both resets asserted while scan_mode is still high,
  // and the core reset held for 4 core cycles after scan_mode falls. Both
  // stream outputs must then stay low from the fall of scan_mode, and every
  // beat from then on is judged.
  task automatic leave_test_mode(input bit shift_clear);
    ahb_acquire();
    core_rst_n   = 1'b0;
    hresetn      = 1'b0;
    driver_abort = 1'b1;

    // A held session leaves random data in every register of its tiles and
    // of the spine, which the shift clock clears under the core reset
    if (shift_clear)
      repeat (16) @(posedge scan_clk);
    wait_ns(20.0);
    scan_mode = 1'b0;

    fork
      begin
        #(core_period * (4.0 + random_fraction()));
        core_rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge hclk);
        #(hclk_drive);
        hresetn        = 1'b1;
        ahb_release_ns = $realtime;
      end
    join
    flush_pending = '0;
    patch_blocked = '0;
    core_enable   = 8'hFF;
    ahb_release();
    progress();
  endtask

  // Flush order at the intake head. With the correction stream held, one
  // patch fills its staging slot, its tile's output register and its intake
  // slot, so that its flush waits at the head for the patch's credit, and a
  // round R of the patch follows the flush into the port. A second flush is
  // then written, of patch 7, which has nothing pending, or of the same
  // patch. The round before R misreads X node 0 and R reads it back. With
  // the first flush between them, each pairs with the node's boundary edge
  // and R's message waits for the next flush. With R loaded first, the two
  // pair in time and both messages are zero.
  task automatic test_flush_order(input bit same_patch);
    int           patch;
    int           other;
    logic [255:0] edge_word;

    patch = 4;
    other = 2;
    edge_word = '0;
    edge_word[x_boundary_qubit(0)] = 1'b1;
    ahb_write(REG_CLEAR, 32'h1);
    wait_ns(200.0);
    begin_direct(same_patch ? "flush_twice" : "flush_other");
    for (int k = 0; k < WINDOW; k++)
      expect_message(other, '0);
    for (int k = 0; k < WINDOW + 1; k++)
      expect_message(patch, '0);
    expect_message(patch, edge_word);
    expect_message(patch, edge_word);

    // Full windows, then the stream held: a message of the other patch takes
    // the output end, and three more rounds fill the patch's path
    ready_mode = READY_HIGH;
    direct_start();
    for (int k = 0; k < WINDOW - 1; k++) begin
      send_quiet(patch);
      send_quiet(other);
    end
    ready_mode = READY_LOW;
    send_quiet(other);
    while (corr_valid !== 1'b1 || corr_patch !== 3'(other))
      @(posedge core_clk);
    #(core_drive);
    send_quiet(patch);
    send_quiet(patch);
    send_quiet(patch, 1'b1);

    // The flush, round R behind it, and the second flush
    request_flush(8'(1 << patch));
    while (!flush_pending[patch])
      @(posedge hclk);
    wait_ns(400.0);
    @(posedge core_clk);
    #(core_drive);
    send_quiet(patch, 1'b1);
    wait_ns(50.0);
    request_flush(same_patch ? 8'(1 << patch) : 8'h80);
    while (flush_request != '0)
      @(posedge hclk);
    if (syn_ready !== 1'b0)
      fail($sformatf("syn_ready is %b with a round of patch %0d behind its flush", syn_ready, patch));
    repeat (2000) @(posedge core_clk);
    progress();
    ready_mode = READY_HIGH;
    finish_case(1'b0);
  endtask

  task automatic test_shift();
    int held_session  = -1;
    int fill_cycles   = 2500;
    int window_cycles = 500;
    int sessions;
    int cycles;

    // A held session shifts for a power window. The chains first fill with
    // random data (the longest holds 2,433 flops), so that every flop toggles
    // in the window as it would during a pattern load.
    void'($value$plusargs("shift_session=%d", held_session));
    void'($value$plusargs("shift_fill=%d", fill_cycles));
    void'($value$plusargs("shift_window=%d", window_cycles));
    sessions = (held_session < 0) ? 8 : 1;
    cycles   = (held_session < 0) ? 16 : fill_cycles + window_cycles;

    for (int session = 0; session < sessions; session++) begin
      scan_mode = 1'b1;
      wait_ns(20.0);
      scan_en         = 1'b1;
      shift_checks_on = 1'b1;
      scan_session    = (held_session < 0) ? 3'(session) : 3'(held_session);
      for (int i = 0; i < cycles; i++) begin
        @(posedge scan_clk);
        if (held_session >= 0 && i == fill_cycles)
          $display("FIGURE shift_start_ns %0d", longint'($realtime));
        #(0.25 * scan_period);
        scan_in    = {2'(random_below(4)), random_word()};
        syn_valid  = 1'(random_below(2));
        syn_data   = random_beat();
        syn_patch  = 3'(random_below(8));
        syn_last   = 1'(random_below(2));
        corr_ready = 1'(random_below(2));
        hsel       = 1'(random_below(2));
        htrans     = 2'(random_below(4));
        haddr      = 32'(random_below(64));
        hwrite     = 1'(random_below(2));
        hwdata     = random_word();
        check_quiet();
        if (i % 256 == 255)
          progress();
      end
      progress();
      if (held_session >= 0) begin
        @(posedge scan_clk);
        $display("FIGURE shift_end_ns %0d", longint'($realtime));
      end
      shift_checks_on = 1'b0;
      source_idle();
      hsel    = 1'b0;
      htrans  = TRANS_IDLE;
      scan_en = 1'b0;

      // Out of test mode: no beat, round or busy tile until the stream is used
      leave_test_mode(held_session >= 0);
      check_after_reset($sformatf("after shift session %0d", scan_session));
      begin_case();
      wait_ns(100.0);
      expect_register(REG_STATUS, 32'h0000_0300, 32'h00FF_03FF,
                      $sformatf("STATUS after shift session %0d", scan_session));
      check_counters();
      if (beat_index != 0)
        fail($sformatf("%0d correction beats of a message after shift session %0d", beat_index, scan_session));
    end
    run_case("short", PACE_BURST, 1'b0);
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  initial begin : run
    for (int i = 0; i < MAX_ENTRIES; i++)
      insert_kind[i] = INSERT_NONE;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
    if (random_state == '0)
      random_state = 32'h1;
    core_drive = 0.2 * core_period;
    hclk_drive = 0.2 * hclk_period;
    setup_done = 1'b1;
    $display("RUN %s seed %0d core period %0.6f ns window %0d", test_name, seed, core_period, WINDOW);

    build_geometry();
    power_up(test_name == "reset_both");
    test_started = 1'b1;
  end

  // One process a test keeps each process small for the simulator.
  initial begin : run_workload
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin : run_traffic
    wait (test_started);
    if (test_name == "traffic") begin
      test_traffic();
      end_run();
    end
  end

  initial begin : run_single
    wait (test_started);
    if (test_name == "single") begin
      run_case("single", PACE_BURST, 1'b1);

      // The single case leaves raw bits set, so the sweep starts from a core reset
      core_reset_pulse(4);
      wait_core_ready(2000.0);
      run_case("sweep", PACE_BURST, 1'b1);
      end_run();
    end
  end

  initial begin : run_corner
    wait (test_started);
    if (test_name == "corner") begin
      run_case("corner", PACE_BURST, 1'b0);
      end_run();
    end
  end

  initial begin : run_overload
    wait (test_started);
    if (test_name == "overload") begin
      test_overload();
      end_run();
    end
  end

  initial begin : run_malformed
    wait (test_started);
    if (test_name == "malformed") begin
      test_malformed();
      end_run();
    end
  end

  initial begin : run_ahb
    wait (test_started);
    if (test_name == "ahb") begin
      test_ahb();
      end_run();
    end
  end

  initial begin : run_reset_core
    wait (test_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      end_run();
    end
  end

  initial begin : run_reset_ahb
    wait (test_started);
    if (test_name == "reset_ahb") begin
      test_reset_ahb();
      end_run();
    end
  end

  initial begin : run_reset_both
    wait (test_started);
    if (test_name == "reset_both") begin
      test_reset_both();
      end_run();
    end
  end

  initial begin : run_flush
    wait (test_started);
    if (test_name == "flush") begin
      test_flush();
      end_run();
    end
  end

  initial begin : run_shift
    wait (test_started);
    if (test_name == "shift") begin
      test_shift();
      end_run();
    end
  end

  initial begin : run_unknown
    wait (test_started);
    if (!(test_name inside {"workload", "traffic", "single", "corner", "overload", "malformed",
                            "ahb", "reset_core", "reset_ahb", "reset_both", "flush", "shift"})) begin
      fail($sformatf("unknown test '%s'", test_name));
      end_run();
    end
  end

endmodule
