// ===========================================================================
// qdec_reset_x_tb.sv : Known control outputs after minimum resets
// ===========================================================================

`timescale 1ns/1ps

module qdec_reset_x_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam real CORE_PERIOD   = 0.834;
  localparam real HCLK_PERIOD   = 2.5;
  localparam real SCAN_PERIOD   = 10.0;
  localparam real RESET_START   = 2.1;
  localparam int  CORE_MINIMUM  = 4;
  localparam int  HCLK_MINIMUM  = 2;
  localparam int  CHECK_CYCLES  = 600;
  localparam int  REPORT_LIMIT  = 20;

  localparam logic [31:0] REG_ID     = 32'h0000_0000;
  localparam logic [31:0] REG_STATUS = 32'h0000_0010;
  localparam logic [31:0] ID_VALUE   = 32'h5144_4543;
  localparam int          CORE_READY = 9;

  localparam int OUTPUTS = 5;

  // =========================================================================
  // Design
  // =========================================================================

  // Inputs unknown until reset
  logic        core_clk = 1'b0;
  logic        hclk     = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n;
  logic        hresetn;
  logic        syn_valid;
  logic [63:0] syn_data;
  logic [2:0]  syn_patch;
  logic        syn_last;
  logic        corr_ready;
  logic        hsel;
  logic [31:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic        hready;
  logic [31:0] hwdata;
  logic        scan_mode;
  logic        scan_en;
  logic [2:0]  scan_session;
  logic [33:0] scan_in;

  wire         syn_ready;
  wire         corr_valid;
  wire  [63:0] corr_data;
  wire  [2:0]  corr_patch;
  wire         corr_last;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire  [33:0] scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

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
    .hburst       (3'd0),
    .hprot        (4'd0),
    .hmastlock    (1'b0),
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
  // Checks
  // =========================================================================

  logic [OUTPUTS-1:0] controls;
  string              control_names [OUTPUTS] = '{"syn_ready", "corr_valid", "corr_last", "hreadyout", "hresp"};
  realtime            known_from [OUTPUTS];
  realtime            released_at;
  bit                 checking = 1'b0;
  int                 errors = 0;

  assign controls = {hresp, hreadyout, corr_last, corr_valid, syn_ready};

  task automatic fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $error("%s", message);
  endtask

  // When each output became known
  initial
    for (int index = 0; index < OUTPUTS; index++)
      known_from[index] = -1.0;

  always @(controls)
    for (int index = 0; index < OUTPUTS; index++)
      if ($isunknown(controls[index]))
        known_from[index] = -1.0;
      else if (known_from[index] < 0.0)
        known_from[index] = $realtime;

  task automatic check_controls(string clock);
    for (int index = 0; index < OUTPUTS; index++)
      if ($isunknown(controls[index]))
        fail($sformatf("%s is %b at %0.3f ns (%s low phase), %0.3f ns after the release",
                       control_names[index], controls[index], $realtime, clock, $realtime - released_at));
  endtask

  always @(negedge core_clk)
    if (checking)
      check_controls("core_clk");

  always @(negedge hclk)
    if (checking)
      check_controls("hclk");

  // =========================================================================
  // AHB read
  // =========================================================================

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] data);
    @(posedge hclk);
    hsel   <= 1'b1;
    haddr  <= address;
    htrans <= 2'b10;
    hwrite <= 1'b0;
    hsize  <= 3'd2;
    @(posedge hclk);
    hsel   <= 1'b0;
    htrans <= 2'b00;
    @(negedge hclk);
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    data = hrdata;
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    realtime     core_released;
    realtime     hclk_asserted;
    logic [31:0] data;
    int          ready_cycle;
    int          core_cycles;
    int          hclk_cycles;

    // Longer resets, for margin
    core_cycles = CORE_MINIMUM;
    hclk_cycles = HCLK_MINIMUM;
    void'($value$plusargs("core_reset_cycles=%d", core_cycles));
    void'($value$plusargs("hclk_reset_cycles=%d", hclk_cycles));

    // Minimum resets (interface section 4)
    #(RESET_START);
    core_rst_n   = 1'b0;
    syn_valid    = 1'b0;
    syn_data     = '0;
    syn_patch    = '0;
    syn_last     = 1'b0;
    corr_ready   = 1'b1;
    hsel         = 1'b0;
    haddr        = '0;
    htrans       = 2'b00;
    hwrite       = 1'b0;
    hsize        = 3'd0;
    hready       = 1'b1;
    hwdata       = '0;
    scan_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_session = 3'd0;
    scan_in      = '0;

    fork
      begin
        #(core_cycles * CORE_PERIOD);
        core_rst_n = 1'b1;
        core_released = $realtime;
      end
      begin
        @(posedge hclk);
        hresetn <= 1'b0;
        hclk_asserted = $realtime;
        repeat (hclk_cycles)
          @(posedge hclk);
        hresetn <= 1'b1;
      end
    join
    released_at = $realtime;
    checking    = 1'b1;
    $display("RESET core_rst_n low %0.3f ns from %0.3f ns, hresetn low %0.3f ns from %0.3f ns",
             core_released - RESET_START, RESET_START, released_at - hclk_asserted, hclk_asserted);

    ready_cycle = -1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge core_clk);
      if (ready_cycle < 0 && syn_ready === 1'b1)
        ready_cycle = cycle;
    end

    ahb_read(REG_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
    ahb_read(REG_STATUS, data);
    if (data[CORE_READY] !== 1'b1)
      fail($sformatf("STATUS reads %h, without CORE_READY", data));
    if (ready_cycle < 0)
      fail($sformatf("syn_ready did not rise within %0d core_clk cycles of the release", CHECK_CYCLES));
    else
      $display("RESET syn_ready rose %0d core_clk cycles after the release", ready_cycle);
    repeat (4)
      @(posedge hclk);
    checking = 1'b0;

    for (int index = 0; index < OUTPUTS; index++)
      if (known_from[index] >= 0.0)
        $display("KNOWN %-10s from %0.3f ns, %0.3f ns before the release", control_names[index],
                 known_from[index], released_at - known_from[index]);
      else
        $display("KNOWN %-10s not at the end", control_names[index]);
    if (errors == 0)
      $display("RESET PASS %0d outputs known for %0d core_clk cycles", OUTPUTS, CHECK_CYCLES);
    else
      $display("RESET FAIL %0d errors", errors);
    $finish;
  end

endmodule
