// ===========================================================================
// qdec_ahb_regs.sv : AHB-Lite slave with control and status registers
// ===========================================================================

module qdec_ahb_regs
  import qdec_pkg::*;
(
  input  logic               hclk,
  input  logic               hresetn,

  // AHB-Lite slave
  input  logic               hsel,
  input  logic [11:2]        haddr,
  input  logic               htrans_active,
  input  logic               hwrite,
  input  logic [2:0]         hsize,
  input  logic               hready,
  input  logic [PATCHES-1:0] hwdata,
  output logic [31:0]        hrdata,
  output logic               hreadyout,
  output logic               hresp,

  // Configuration crossing
  output logic               config_request,
  output logic [PATCHES-1:0] config_enable,
  output logic               config_enable_update,
  output logic [PATCHES-1:0] config_flush,
  output logic               config_clear,
  input  logic               config_load,
  input  logic               config_landed,

  // Status crossing
  input  logic               status_capture,
  input  logic               status_release,
  input  logic               core_ready,
  input  logic [PATCHES-1:0] snapshot_flush_busy,
  input  logic [PATCHES-1:0] snapshot_enable,
  input  logic [PATCHES-1:0] snapshot_tile_busy,
  input  logic [11:0]        snapshot_decode_max,
  input  logic [31:0]        snapshot_rounds_in,
  input  logic [31:0]        snapshot_messages_out,
  input  logic [31:0]        snapshot_malformed,
  input  logic [31:0]        snapshot_dropped,
  input  logic [31:0]        snapshot_intake_stalls
);

  // Register offsets, word address
  localparam logic [9:0]  ADDR_ID           = 10'h000;
  localparam logic [9:0]  ADDR_CTRL         = 10'h001;
  localparam logic [9:0]  ADDR_FLUSH        = 10'h002;
  localparam logic [9:0]  ADDR_CLEAR        = 10'h003;
  localparam logic [9:0]  ADDR_STATUS       = 10'h004;
  localparam logic [9:0]  ADDR_DECODE_MAX   = 10'h005;
  localparam logic [9:0]  ADDR_ROUNDS_IN    = 10'h006;
  localparam logic [9:0]  ADDR_MESSAGES_OUT = 10'h007;
  localparam logic [9:0]  ADDR_MALFORMED    = 10'h008;
  localparam logic [9:0]  ADDR_DROPPED      = 10'h009;
  localparam logic [9:0]  ADDR_STALLS       = 10'h00A;

  localparam logic [31:0] BLOCK_ID          = 32'h5144_4543;
  localparam logic [7:0]  CTRL_RESET        = 8'hFF;
  localparam logic [2:0]  SIZE_WORD         = 3'd2;

  // Data phase
  logic                   phase_valid;
  logic                   phase_write;
  logic                   phase_word;
  logic [9:0]             phase_addr;
  logic                   write_strobe;
  logic                   write_ctrl;
  logic                   write_flush;
  logic                   write_clear;
  logic [31:0]            read_value;

  // Registers and commands
  logic [PATCHES-1:0]     ctrl;
  logic                   command_unsent;
  logic                   ctrl_unsent;
  logic                   clear_unsent;
  logic [PATCHES-1:0]     flush_written;
  logic [PATCHES-1:0]     flush_unsent;
  logic [PATCHES-1:0]     flush_sent;
  logic [PATCHES-1:0]     flush_landed;
  logic [PATCHES-1:0]     flush_armed;
  logic [PATCHES-1:0]     flush_loaded;
  logic [PATCHES-1:0]     flush_done;
  logic [PATCHES-1:0]     flush_pending;

  // Status copy
  logic [PATCHES-1:0]     status_flush_busy;
  logic [PATCHES-1:0]     status_enable;
  logic [PATCHES-1:0]     status_tile_busy;
  logic [11:0]            status_decode_max;
  logic [31:0]            status_rounds_in;
  logic [31:0]            status_messages_out;
  logic [31:0]            status_malformed;
  logic [31:0]            status_dropped;
  logic [31:0]            status_intake_stalls;
  logic                   config_loaded;

  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;

  // -------------------------------------------------------------------------
  // Address and data phases
  // -------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= hsel & hready & htrans_active;
    end
  end

  always_ff @(posedge hclk) begin
    if (hsel & hready & htrans_active) begin
      phase_write <= hwrite;
      phase_word  <= hsize == SIZE_WORD;
      phase_addr  <= haddr;
    end
  end

  assign write_strobe  = phase_valid & phase_write & phase_word;
  assign write_ctrl    = write_strobe & (phase_addr == ADDR_CTRL);
  assign write_flush   = write_strobe & (phase_addr == ADDR_FLUSH);
  assign write_clear   = write_strobe & (phase_addr == ADDR_CLEAR);
  assign flush_written = write_flush ? hwdata : '0;

  // -------------------------------------------------------------------------
  // Control registers and commands
  // -------------------------------------------------------------------------

  // A write that lands on the edge of a load stays unsent for the next
  // transfer, because the load takes the values from before the edge.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl           <= CTRL_RESET;
      command_unsent <= 1'b0;
      ctrl_unsent    <= 1'b0;
      clear_unsent   <= 1'b0;
    end else begin
      if (write_ctrl) begin
        ctrl <= hwdata;
      end
      command_unsent <= (command_unsent & ~config_load) | write_ctrl | write_flush | write_clear;
      ctrl_unsent    <= (ctrl_unsent & ~config_load) | write_ctrl;
      clear_unsent   <= (clear_unsent & ~config_load) | (write_clear & hwdata[0]);
    end
  end

  assign config_request       = command_unsent;
  assign config_enable        = ctrl;
  assign config_enable_update = ctrl_unsent;
  assign config_flush         = flush_unsent;
  assign config_clear         = clear_unsent;

  // -------------------------------------------------------------------------
  // Flush tracking
  // -------------------------------------------------------------------------

  // A flush bit reads pending until a snapshot taken after the flush reached
  // the core shows it idle. The core takes a new snapshot only after it sees
  // the status acknowledge fall, so the bit is armed at the first release
  // after its transfer lands and cleared by a later capture.
  assign flush_loaded  = config_load ? flush_unsent : '0;
  assign flush_done    = status_capture ? ~snapshot_flush_busy : '0;
  assign flush_pending = flush_unsent | flush_sent | flush_landed | flush_armed;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      flush_unsent <= '0;
      flush_sent   <= '0;
      flush_landed <= '0;
      flush_armed  <= '0;
    end else begin
      flush_unsent <= (flush_unsent & ~flush_loaded) | flush_written;
      flush_sent   <= flush_loaded | (flush_sent & ~{PATCHES{config_landed}});
      flush_landed <= (flush_landed & ~flush_loaded & ~{PATCHES{status_release}}) | (flush_sent & {PATCHES{config_landed}});
      flush_armed  <= (flush_armed & ~flush_loaded & ~flush_done) | (flush_landed & {PATCHES{status_release}});
    end
  end

  // -------------------------------------------------------------------------
  // Status copy
  // -------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_flush_busy   <= '0;
      status_enable       <= '0;
      status_tile_busy    <= '0;
      status_decode_max   <= '0;
      status_rounds_in    <= '0;
      status_messages_out <= '0;
      status_malformed    <= '0;
      status_dropped      <= '0;
      status_intake_stalls <= '0;
    end else if (status_capture) begin
      status_flush_busy   <= snapshot_flush_busy;
      status_enable       <= snapshot_enable;
      status_tile_busy    <= snapshot_tile_busy;
      status_decode_max   <= snapshot_decode_max;
      status_rounds_in    <= snapshot_rounds_in;
      status_messages_out <= snapshot_messages_out;
      status_malformed    <= snapshot_malformed;
      status_dropped      <= snapshot_dropped;
      status_intake_stalls <= snapshot_intake_stalls;
    end
  end

  assign config_loaded = core_ready & (status_enable == ctrl);

  // -------------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------------

  always_comb begin
    case (phase_addr)
      ADDR_ID:           read_value = BLOCK_ID;
      ADDR_CTRL:         read_value = {24'd0, ctrl};
      ADDR_FLUSH:        read_value = {24'd0, flush_pending};
      ADDR_STATUS:       read_value = {8'd0, status_tile_busy, 6'd0, core_ready, config_loaded, status_flush_busy};
      ADDR_DECODE_MAX:   read_value = {20'd0, status_decode_max};
      ADDR_ROUNDS_IN:    read_value = status_rounds_in;
      ADDR_MESSAGES_OUT: read_value = status_messages_out;
      ADDR_MALFORMED:    read_value = status_malformed;
      ADDR_DROPPED:      read_value = status_dropped;
      ADDR_STALLS:       read_value = status_intake_stalls;
      default:           read_value = 32'd0;
    endcase
  end

  assign hrdata = (phase_valid & ~phase_write) ? read_value : 32'd0;

endmodule
