Release 1.3: INTAKE_STALLS status counter in the intake, register crossing and AHB slave
diff -Nru a/rtl/qdec_ahb_regs.sv b/rtl/qdec_ahb_regs.sv
--- a/rtl/qdec_ahb_regs.sv
+++ b/rtl/qdec_ahb_regs.sv
@@ -40,7 +40,8 @@
   input  logic [31:0]        snapshot_rounds_in,
   input  logic [31:0]        snapshot_messages_out,
   input  logic [31:0]        snapshot_malformed,
-  input  logic [31:0]        snapshot_dropped
+  input  logic [31:0]        snapshot_dropped,
+  input  logic [31:0]        snapshot_intake_stalls
 );
 
   // Register offsets, word address
@@ -54,6 +55,7 @@
   localparam logic [9:0]  ADDR_MESSAGES_OUT = 10'h007;
   localparam logic [9:0]  ADDR_MALFORMED    = 10'h008;
   localparam logic [9:0]  ADDR_DROPPED      = 10'h009;
+  localparam logic [9:0]  ADDR_STALLS       = 10'h00A;
 
   localparam logic [31:0] BLOCK_ID          = 32'h5144_4543;
   localparam logic [7:0]  CTRL_RESET        = 8'hFF;
@@ -93,6 +95,7 @@
   logic [31:0]            status_messages_out;
   logic [31:0]            status_malformed;
   logic [31:0]            status_dropped;
+  logic [31:0]            status_intake_stalls;
   logic                   config_loaded;
 
   assign hreadyout = 1'b1;
@@ -192,6 +195,7 @@
       status_messages_out <= '0;
       status_malformed    <= '0;
       status_dropped      <= '0;
+      status_intake_stalls <= '0;
     end else if (status_capture) begin
       status_flush_busy   <= snapshot_flush_busy;
       status_enable       <= snapshot_enable;
@@ -201,6 +205,7 @@
       status_messages_out <= snapshot_messages_out;
       status_malformed    <= snapshot_malformed;
       status_dropped      <= snapshot_dropped;
+      status_intake_stalls <= snapshot_intake_stalls;
     end
   end
 
@@ -221,6 +226,7 @@
       ADDR_MESSAGES_OUT: read_value = status_messages_out;
       ADDR_MALFORMED:    read_value = status_malformed;
       ADDR_DROPPED:      read_value = status_dropped;
+      ADDR_STALLS:       read_value = status_intake_stalls;
       default:           read_value = 32'd0;
     endcase
   end
diff -Nru a/rtl/qdec_intake.sv b/rtl/qdec_intake.sv
--- a/rtl/qdec_intake.sv
+++ b/rtl/qdec_intake.sv
@@ -35,7 +35,8 @@
   output logic [PATCHES-1:0]            flush_busy,
   output logic [31:0]                   rounds_in,
   output logic [31:0]                   malformed,
-  output logic [31:0]                   dropped
+  output logic [31:0]                   dropped,
+  output logic [31:0]                   intake_stalls
 );
 
   localparam int                 COLUMNS        = 4;
@@ -113,12 +114,16 @@
   logic [PATCHES-1:0]               credit_return;
 
   // Status towards the centre
+  logic                             stall_armed;
+  logic                             stall_event;
   logic                             round_event_head;
   logic                             drop_event_head;
   logic [1:0]                       malformed_event_head;
+  logic                             stall_event_head;
   logic                             round_event_mid;
   logic                             drop_event_mid;
   logic [1:0]                       malformed_event_mid;
+  logic                             stall_event_mid;
   logic                             counter_clear;
   logic [PATCHES-1:0]               head_flush_mid;
   logic [PATCHES-1:0]               outer_status;
@@ -386,6 +391,22 @@
   assign credit_return = return_chain[0];
 
   // -------------------------------------------------------------------------
+  // Intake stalls
+  // -------------------------------------------------------------------------
+
+  // Stalls count only once the port has shown ready after a core reset, so
+  // that the wait for the first configuration is never counted.
+  assign stall_event = syn_valid & ~ready_q & stall_armed;
+
+  always_ff @(posedge clk) begin
+    if (!column_rst_n[0]) begin
+      stall_armed <= 1'b0;
+    end else if (ready_q) begin
+      stall_armed <= 1'b1;
+    end
+  end
+
+  // -------------------------------------------------------------------------
   // Status towards the centre
   // -------------------------------------------------------------------------
 
@@ -393,9 +414,11 @@
     round_event_head     <= round_event;
     drop_event_head      <= drop_event;
     malformed_event_head <= malformed_event;
+    stall_event_head     <= stall_event;
     round_event_mid      <= round_event_head;
     drop_event_mid       <= drop_event_head;
     malformed_event_mid  <= malformed_event_head;
+    stall_event_mid      <= stall_event_head;
     head_flush_mid       <= flush_pending | marker_outstanding;
     outer_status         <= slot_status & OUTER_PATCHES;
   end
@@ -447,4 +470,11 @@
     .count     (dropped)
   );
 
+  qdec_event_counter u_stall_counter (
+    .clk       (clk),
+    .clear     (counter_clear),
+    .increment ({1'b0, stall_event_mid}),
+    .count     (intake_stalls)
+  );
+
 endmodule
diff -Nru a/rtl/qdec_reg_cdc.sv b/rtl/qdec_reg_cdc.sv
--- a/rtl/qdec_reg_cdc.sv
+++ b/rtl/qdec_reg_cdc.sv
@@ -28,6 +28,7 @@
   output logic [31:0]        snapshot_messages_out,
   output logic [31:0]        snapshot_malformed,
   output logic [31:0]        snapshot_dropped,
+  output logic [31:0]        snapshot_intake_stalls,
 
   // Core side
   input  logic               core_clk,
@@ -42,7 +43,8 @@
   input  logic [31:0]        rounds_in,
   input  logic [31:0]        messages_out,
   input  logic [31:0]        malformed,
-  input  logic [31:0]        dropped
+  input  logic [31:0]        dropped,
+  input  logic [31:0]        intake_stalls
 );
 
   localparam int DRAIN_CYCLES = 4;
@@ -199,6 +201,7 @@
       snapshot_messages_out <= messages_out;
       snapshot_malformed    <= malformed;
       snapshot_dropped      <= dropped;
+      snapshot_intake_stalls <= intake_stalls;
     end
   end
 
diff -Nru a/rtl/qdec_top.sv b/rtl/qdec_top.sv
--- a/rtl/qdec_top.sv
+++ b/rtl/qdec_top.sv
@@ -109,6 +109,7 @@
   logic [31:0]                     messages_out;
   logic [31:0]                     malformed;
   logic [31:0]                     dropped;
+  logic [31:0]                     intake_stalls;
 
   // Fabric side of the crossings
   logic                            config_request;
@@ -129,6 +130,7 @@
   logic [31:0]                     snapshot_messages_out;
   logic [31:0]                     snapshot_malformed;
   logic [31:0]                     snapshot_dropped;
+  logic [31:0]                     snapshot_intake_stalls;
 
   // -------------------------------------------------------------------------
   // Clocks and resets
@@ -211,7 +213,8 @@
     .flush_busy    (flush_busy),
     .rounds_in     (rounds_in),
     .malformed     (malformed),
-    .dropped       (dropped)
+    .dropped       (dropped),
+    .intake_stalls (intake_stalls)
   );
 
   // -------------------------------------------------------------------------
@@ -299,7 +302,8 @@
     .snapshot_rounds_in    (snapshot_rounds_in),
     .snapshot_messages_out (snapshot_messages_out),
     .snapshot_malformed    (snapshot_malformed),
-    .snapshot_dropped      (snapshot_dropped)
+    .snapshot_dropped      (snapshot_dropped),
+    .snapshot_intake_stalls (snapshot_intake_stalls)
   );
 
   qdec_reg_cdc u_reg_cdc (
@@ -323,6 +327,7 @@
     .snapshot_messages_out (snapshot_messages_out),
     .snapshot_malformed    (snapshot_malformed),
     .snapshot_dropped      (snapshot_dropped),
+    .snapshot_intake_stalls (snapshot_intake_stalls),
     .core_clk              (core_tree_clk),
     .centre_rst_n          (centre_rst_n),
     .patch_enable          (patch_enable),
@@ -335,7 +340,8 @@
     .rounds_in             (rounds_in),
     .messages_out          (messages_out),
     .malformed             (malformed),
-    .dropped               (dropped)
+    .dropped               (dropped),
+    .intake_stalls         (intake_stalls)
   );
 
   // -------------------------------------------------------------------------
