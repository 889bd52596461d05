Release 1.3: INTAKE_STALLS predicted from the syndrome port and checked at every read
diff -Nru a/tb/qdec_tb.sv b/tb/qdec_tb.sv
--- a/tb/qdec_tb.sv
+++ b/tb/qdec_tb.sv
@@ -22,19 +22,25 @@
   localparam int QUIET_LIMIT  = 12000;
   localparam int RESET_HOLD   = 32;
 
+  // A stall cycle reaches INTAKE_STALLS this many cycles after the port,
+  // and the bench keeps this many cycles of its own count
+  localparam int STALL_LATENCY = 3;
+  localparam int STALL_HISTORY = 256;
+
   // Register offsets and values
-  localparam logic [31:0] REG_ID           = 32'h0000_0000;
-  localparam logic [31:0] REG_CTRL         = 32'h0000_0004;
-  localparam logic [31:0] REG_FLUSH        = 32'h0000_0008;
-  localparam logic [31:0] REG_CLEAR        = 32'h0000_000C;
-  localparam logic [31:0] REG_STATUS       = 32'h0000_0010;
-  localparam logic [31:0] REG_DECODE_MAX   = 32'h0000_0014;
-  localparam logic [31:0] REG_ROUNDS_IN    = 32'h0000_0018;
-  localparam logic [31:0] REG_MESSAGES_OUT = 32'h0000_001C;
-  localparam logic [31:0] REG_MALFORMED    = 32'h0000_0020;
-  localparam logic [31:0] REG_DROPPED      = 32'h0000_0024;
-  localparam logic [31:0] ID_VALUE         = 32'h5144_4543;
-  localparam logic [31:0] CTRL_RESET       = 32'h0000_00FF;
+  localparam logic [31:0] REG_ID            = 32'h0000_0000;
+  localparam logic [31:0] REG_CTRL          = 32'h0000_0004;
+  localparam logic [31:0] REG_FLUSH         = 32'h0000_0008;
+  localparam logic [31:0] REG_CLEAR         = 32'h0000_000C;
+  localparam logic [31:0] REG_STATUS        = 32'h0000_0010;
+  localparam logic [31:0] REG_DECODE_MAX    = 32'h0000_0014;
+  localparam logic [31:0] REG_ROUNDS_IN     = 32'h0000_0018;
+  localparam logic [31:0] REG_MESSAGES_OUT  = 32'h0000_001C;
+  localparam logic [31:0] REG_MALFORMED     = 32'h0000_0020;
+  localparam logic [31:0] REG_DROPPED       = 32'h0000_0024;
+  localparam logic [31:0] REG_INTAKE_STALLS = 32'h0000_0028;
+  localparam logic [31:0] ID_VALUE          = 32'h5144_4543;
+  localparam logic [31:0] CTRL_RESET        = 32'h0000_00FF;
 
   // STATUS fields
   localparam int STATUS_CONFIG_LOADED = 8;
@@ -175,6 +181,11 @@
   bit  setup_done  = 1'b0;
   bit  test_started = 1'b0;
 
+  // Status snapshot age and CLEAR landing time, about 40 ns and 25 ns
+  // (interface, section 5.3), each with a quarter added
+  real snapshot_age_ns = 50.0;
+  real clear_land_ns   = 32.0;
+
   function automatic void fail(string message);
     error_count++;
     if (error_count <= ERROR_LIMIT)
@@ -581,6 +592,20 @@
   logic [67:0]  last_corr_beat   = '0;
   logic         last_core_rst_n  = 1'b1;
 
+  // INTAKE_STALLS model
+  longint       stall_total        = 0;
+  longint       stall_history      [STALL_HISTORY];
+  longint       stall_reset_cycle  = 0;
+  bit           stall_reset_seen   = 1'b0;
+  bit           stall_armed        = 1'b0;
+  longint       clear_base_low     = 0;
+  longint       clear_base_high    = 0;
+  longint       clear_prior_base   = 0;
+  bit           clear_open         = 1'b0;
+  longint       clear_close_cycle  = 0;
+  longint       clear_settle_cycle = 0;
+  real          ahb_release_ns     = -1.0e9;
+
   task automatic progress();
     last_progress = cycle;
   endtask
@@ -622,6 +647,29 @@
     if (syn_valid && syn_ready === 1'b1)
       progress();
 
+    // INTAKE_STALLS model, armed by the first syn_ready after a core reset
+    if (core_rst_n !== 1'b1) begin
+      stall_reset_seen   = 1'b1;
+      stall_armed        = 1'b0;
+      stall_total        = 0;
+      stall_reset_cycle  = cycle;
+      clear_base_low     = 0;
+      clear_base_high    = 0;
+      clear_prior_base   = 0;
+      clear_open         = 1'b0;
+      clear_settle_cycle = 0;
+    end else if (stall_reset_seen && !scan_mode && !stream_undefined) begin
+      if (stall_armed && syn_valid && syn_ready !== 1'b1)
+        stall_total = stall_total + 1;
+      if (syn_ready === 1'b1)
+        stall_armed = 1'b1;
+    end
+    if (clear_open && cycle >= clear_close_cycle) begin
+      clear_base_high = stall_total;
+      clear_open      = 1'b0;
+    end
+    stall_history[int'(cycle % STALL_HISTORY)] = stall_total;
+
     // Correction beats. Test mode leaves every register undefined until both
     // resets have been applied (interface, section 7), so beats sent between
     // the fall of scan_mode and the reset are not judged.
@@ -668,6 +716,67 @@
     last_hresetn = hresetn;
   end
 
+  // =========================================================================
+  // Intake stall prediction
+  // =========================================================================
+
+  // Model count at an earlier cycle, 0 before the last core reset or past
+  // the history, which keeps every bound that uses it on the safe side
+  function automatic longint stalls_at(longint at);
+    if (at <= stall_reset_cycle || at <= cycle - STALL_HISTORY || at > cycle)
+      return 0;
+    return stall_history[int'(at % STALL_HISTORY)];
+  endfunction
+
+  // Cycles by which a read may trail the port: the snapshot age, the two
+  // bus phases and the counter's own latency
+  function automatic longint snapshot_lag();
+    return longint'((snapshot_age_ns + 2.0 * hclk_period) / core_period) + STALL_LATENCY + 2;
+  endfunction
+
+  // A CLEAR lands within clear_land_ns of its write. The stall cycles still
+  // on their way to the counter when it lands may be counted on either side.
+  function automatic void note_clear();
+    longint land;
+    land = longint'(clear_land_ns / core_period) + 1;
+    clear_prior_base   = clear_base_low;
+    clear_base_low     = stalls_at(cycle - STALL_LATENCY - 1);
+    clear_base_high    = stall_total;
+    clear_open         = 1'b1;
+    clear_close_cycle  = cycle + land;
+    clear_settle_cycle = cycle + land + snapshot_lag();
+  endfunction
+
+  // Bounds of a read taken now: the snapshot may be snapshot_lag() cycles
+  // old, and until a CLEAR's landing window has aged out it may be older
+  // than the CLEAR
+  function automatic void stall_window(output longint low, output longint high);
+    low = stalls_at(cycle - snapshot_lag()) - (clear_open ? stall_total : clear_base_high);
+    if (low < 0)
+      low = 0;
+    high = stall_total - ((cycle < clear_settle_cycle) ? clear_prior_base : clear_base_low);
+  endfunction
+
+  // Judged as soon as the read returns. A read of 0 passes within the
+  // snapshot age of an AHB reset, which clears the AHB copy.
+  function automatic void judge_stalls(logic [31:0] data, string what);
+    longint low;
+    longint high;
+    stall_window(low, high);
+    if ($isunknown(data)) begin
+      fail($sformatf("INTAKE_STALLS %s: read %h", what, data));
+      return;
+    end
+    if (data == '0 && $realtime - ahb_release_ns < snapshot_age_ns)
+      return;
+    if (longint'(data) < low || longint'(data) > high) begin
+      if (low == high)
+        fail($sformatf("INTAKE_STALLS %s: read %0d, expected %0d", what, data, low));
+      else
+        fail($sformatf("INTAKE_STALLS %s: read %0d, expected %0d to %0d", what, data, low, high));
+    end
+  endfunction
+
   task automatic check_quiet();
     if (syn_ready !== 1'b0 || corr_valid !== 1'b0 || corr_data !== '0 || corr_patch !== '0 ||
         corr_last !== 1'b0 || hrdata !== '0 || hresp !== 1'b0 || hreadyout !== 1'b1)
@@ -833,6 +942,9 @@
           ahb_rdata[i - 1] = hrdata;
           if (hresp !== 1'b0)
             fail($sformatf("hresp is %b for address %h", hresp, ahb_address[i - 1]));
+          if (ahb_write_bit[i - 1] && ahb_trans[i - 1][1] && ahb_size[i - 1] == SIZE_WORD &&
+              ahb_address[i - 1][11:2] == REG_CLEAR[11:2] && ahb_wdata[i - 1][0] && hresetn === 1'b1)
+            note_clear();
         end
         #(hclk_drive);
       end
@@ -867,6 +979,12 @@
       fail($sformatf("%s: read %h at %h, expected %h under mask %h", what, data, address, value, mask));
   endtask
 
+  task automatic check_stalls(input string what);
+    logic [31:0] data;
+    ahb_read(REG_INTAKE_STALLS, data);
+    judge_stalls(data, what);
+  endtask
+
   task automatic wait_ns(input real delay);
     #(delay);
   endtask
@@ -1204,7 +1322,8 @@
       core_rst_n = 1'b1;
       @(posedge hclk);
       #(hclk_drive);
-      hresetn = 1'b1;
+      hresetn        = 1'b1;
+      ahb_release_ns = $realtime;
     end
     core_enable = 8'hFF;
     wait_core_ready(2000.0);
@@ -1257,6 +1376,7 @@
     hwrite  = 1'b0;
     hwdata  = 32'h0000_0000;
     hresetn = 1'b1;
+    ahb_release_ns = $realtime;
     flush_pending = '0;
     patch_blocked = '0;
   endtask
@@ -1284,7 +1404,8 @@
             break;
         end
         #(hclk_drive);
-        hresetn = 1'b1;
+        hresetn        = 1'b1;
+        ahb_release_ns = $realtime;
       end
     join
     flush_pending = '0;
@@ -1310,6 +1431,7 @@
     expect_register(REG_MESSAGES_OUT, count_messages, '1, "MESSAGES_OUT");
     expect_register(REG_MALFORMED, count_malformed, '1, "MALFORMED");
     expect_register(REG_DROPPED, count_dropped, '1, "DROPPED");
+    check_stalls("with the other counters");
   endtask
 
   task automatic check_residuals(input bit logical_is_error);
@@ -1407,6 +1529,7 @@
 
   task automatic test_workload();
     logic [31:0] value;
+    logic [31:0] stalls;
     real         start_ns;
     real         end_ns;
     int          peak_round;
@@ -1453,6 +1576,12 @@
     $display("FIGURE workload_start_ns %0d", longint'(start_ns));
     $display("FIGURE workload_end_ns %0d", longint'(end_ns));
 
+    // INTAKE_STALLS against the printed stall figure
+    ahb_read(REG_INTAKE_STALLS, stalls);
+    if (stalls !== 32'(stall_cycles))
+      fail($sformatf("INTAKE_STALLS reads %0d after the workload, with %0d stall cycles at the port",
+                     stalls, stall_cycles));
+
     find_peak(start_ns, end_ns, peak_round);
     find_decode_window(peak_round, start_ns, end_ns);
     if (value[11:0] > DECODE_LIMIT)
@@ -1584,6 +1713,12 @@
           @(posedge core_clk);
         ready_stretch = 3200;
         $display("NOTE corr_ready low for 3200 cycles from %0.1f ns", $realtime);
+
+        // INTAKE_STALLS with the correction stream held
+        repeat (6) begin
+          wait_ns(400.0);
+          check_stalls("with corr_ready held low");
+        end
       end
     join
     count_stalls = 1'b0;
@@ -1601,7 +1736,18 @@
     pace_mode    = PACE_BURST;
     stall_cycles = 0;
     count_stalls = 1'b1;
-    drive_case();
+    fork
+      drive_case();
+
+      // INTAKE_STALLS in the burst
+      begin
+        wait (driver_active == 1'b1);
+        while (driver_active) begin
+          wait_ns(250.0);
+          check_stalls("in back-to-back rounds");
+        end
+      end
+    join
     count_stalls = 1'b0;
     burst_stalls = stall_cycles;
     finish_case(1'b0);
@@ -1613,6 +1759,7 @@
     // is the reset state, so the next case needs no reset before it
     ahb_write(REG_CLEAR, 32'h1);
     wait_ns(200.0);
+    check_stalls("after CLEAR");
     load_case("traffic");
     begin_case();
 
@@ -1720,6 +1867,7 @@
 
   task automatic test_ahb();
     logic [31:0] value;
+    int          stall_run;
 
     // Identity and reset values
     expect_register(REG_ID, ID_VALUE, '1, "ID");
@@ -1732,10 +1880,12 @@
     expect_register(REG_MESSAGES_OUT, 32'h0, '1, "MESSAGES_OUT reset value");
     expect_register(REG_MALFORMED, 32'h0, '1, "MALFORMED reset value");
     expect_register(REG_DROPPED, 32'h0, '1, "DROPPED reset value");
+    expect_register(REG_INTAKE_STALLS, 32'h0, '1, "INTAKE_STALLS reset value");
 
     // Address bits that are ignored
     expect_register(32'hFFFF_F003, ID_VALUE, '1, "ID with haddr[31:12] and [1:0] set");
     expect_register(32'h1234_5006, CTRL_RESET, '1, "CTRL with haddr[31:12] and [1:0] set");
+    expect_register(32'hABCD_E02B, 32'h0, '1, "INTAKE_STALLS with haddr[31:12] and [1:0] set");
 
     // Narrow transfers
     ahb_write(REG_CTRL, 32'h0000_0000, SIZE_BYTE);
@@ -1749,10 +1899,12 @@
       fail($sformatf("halfword read of ID gives %h", value));
 
     // Unmapped addresses
-    ahb_write(32'h0000_0028, 32'hFFFF_FFFF);
+    ahb_write(32'h0000_002C, 32'hFFFF_FFFF);
+    ahb_write(32'h0000_0030, 32'hFFFF_FFFF);
     ahb_write(32'h0000_0800, 32'hFFFF_FFFF);
     ahb_write(32'h0000_0FFC, 32'hFFFF_FFFF);
-    expect_register(32'h0000_0028, 32'h0, '1, "unmapped 0x028");
+    expect_register(32'h0000_002C, 32'h0, '1, "unmapped 0x02C");
+    expect_register(32'h0000_0030, 32'h0, '1, "unmapped 0x030");
     expect_register(32'h0000_0800, 32'h0, '1, "unmapped 0x800");
     expect_register(32'h0000_0FFC, 32'h0, '1, "unmapped 0xFFC");
     expect_register(REG_CTRL, CTRL_RESET, '1, "CTRL after unmapped writes");
@@ -1760,7 +1912,9 @@
     // Read-only registers ignore writes
     ahb_write(REG_ID, 32'h0);
     ahb_write(REG_STATUS, 32'hFFFF_FFFF);
+    ahb_write(REG_INTAKE_STALLS, 32'hFFFF_FFFF);
     expect_register(REG_ID, ID_VALUE, '1, "ID after a write");
+    expect_register(REG_INTAKE_STALLS, 32'h0, '1, "INTAKE_STALLS after a write");
 
     // Back-to-back transfers, reads right after writes
     ahb_acquire();
@@ -1797,6 +1951,38 @@
     check_counters();
     expect_register(REG_STATUS, 32'h0000_0300, 32'h00FF_03FF, "STATUS after CLEAR");
 
+    // INTAKE_STALLS across a CLEAR written in a stall. With corr_ready low
+    // the port stalls for good once a round waits at the head of the stream,
+    // longer than any decode phase. A core reset then ends the stream, since
+    // the source may not withdraw a beat that is held.
+    load_case("traffic");
+    begin_case();
+    pace_mode  = PACE_BURST;
+    ready_mode = READY_LOW;
+    fork
+      drive_case();
+      begin
+        stall_run = 0;
+        while (stall_run < 2 * DECODE_LIMIT) begin
+          @(posedge core_clk);
+          stall_run = (syn_valid && syn_ready !== 1'b1) ? stall_run + 1 : 0;
+        end
+        progress();
+        ahb_write(REG_INTAKE_STALLS, 32'h0);
+        check_stalls("in a stall, after a write to it");
+        expect_register(32'h0000_002C, 32'h0, '1, "unmapped 0x02C in a stall");
+        ahb_write(REG_CLEAR, 32'h1);
+        repeat (10) begin
+          wait_ns(20.0);
+          check_stalls("in a stall across CLEAR");
+        end
+        $display("NOTE %0d stall cycles before the CLEAR, %0d to %0d after it", clear_base_low,
+                 stall_total - clear_base_high, stall_total - clear_base_low);
+        core_reset_pulse(4);
+      end
+    join
+    wait_core_ready(2000.0);
+
     // TILE_BUSY with corr_ready low: a patch given W + 2 rounds holds commits
     // in its tile and staging slot, one given W - 1 rounds has none
     core_reset_pulse(4);
@@ -1851,6 +2037,7 @@
         ahb_write(REG_CTRL, 32'h0000_007F);
         while (rounds_sent < 3 * round_total / 4)
           @(posedge core_clk);
+        check_stalls("before a core reset in traffic");
         $display("NOTE core reset after %0d rounds and %0d messages", rounds_sent, count_messages);
         ahb_acquire();
         fork
@@ -1921,6 +2108,9 @@
 
   task automatic test_reset_ahb();
     logic [31:0] status;
+    longint      low;
+    longint      high;
+    int          seen;
 
     // AHB reset in mid-traffic while the core runs an older CTRL
     load_case("traffic");
@@ -1948,12 +2138,15 @@
         ahb_set(0, REG_CTRL, 1'b0, '0);
         ahb_set(1, REG_FLUSH, 1'b0, '0);
         ahb_set(2, REG_ID, 1'b0, '0);
-        ahb_sequence(3);
+        ahb_set(3, REG_INTAKE_STALLS, 1'b0, '0);
+        ahb_sequence(4);
         ahb_release();
         if (ahb_rdata[0] !== CTRL_RESET || ahb_rdata[1] !== 32'h0 || ahb_rdata[2] !== ID_VALUE)
           fail($sformatf("first reads after the AHB reset: CTRL %h FLUSH %h ID %h",
                          ahb_rdata[0], ahb_rdata[1], ahb_rdata[2]));
+        judge_stalls(ahb_rdata[3], "in the first transfers after an AHB reset in traffic");
         wait_ns(200.0);
+        check_stalls("in traffic 200 ns after an AHB reset");
         ahb_read(REG_STATUS, status);
         if (status[STATUS_CONFIG_LOADED] !== 1'b0 || status[STATUS_CORE_READY] !== 1'b1)
           fail($sformatf("STATUS %h while the core runs CTRL 7F and the register holds FF", status));
@@ -1965,6 +2158,35 @@
     join
     finish_case(1'b0);
 
+    // INTAKE_STALLS across an AHB reset alone, with a count at rest that the
+    // reset must leave in the core. The first transfer after the release
+    // finds the cleared AHB copy, since a new snapshot has to cross the
+    // synchronizers first, and later ones read 0 until it has.
+    stall_window(low, high);
+    if (low != high || high == 0)
+      fail($sformatf("INTAKE_STALLS is not at rest above 0 before the AHB reset (%0d to %0d)", low, high));
+    ahb_acquire();
+    ahb_reset_pulse();
+    for (int i = 0; i < 16; i++)
+      ahb_set(i, REG_INTAKE_STALLS, 1'b0, '0);
+    ahb_sequence(16);
+    ahb_release();
+    if (ahb_rdata[0] !== 32'h0)
+      fail($sformatf("INTAKE_STALLS reads %0d in the first transfer after an AHB reset, expected 0",
+                     ahb_rdata[0]));
+    seen = -1;
+    for (int i = 0; i < 16; i++)
+      if (ahb_rdata[i] === 32'(high)) begin
+        if (seen < 0)
+          seen = i;
+      end else if (ahb_rdata[i] !== 32'h0 || seen >= 0) begin
+        fail($sformatf("INTAKE_STALLS reads %0d in transfer %0d after an AHB reset, expected 0 and then %0d",
+                       ahb_rdata[i], i, high));
+      end
+    $display("NOTE INTAKE_STALLS of %0d read back from transfer %0d after the AHB reset", high, seen);
+    wait_ns(100.0);
+    check_stalls("100 ns after an AHB reset alone");
+
     // AHB reset while the core is in reset as well
     @(posedge core_clk);
     #(core_period * random_fraction());
@@ -1981,16 +2203,22 @@
     if (ahb_rdata[1] !== 32'h3C || ahb_rdata[2] !== ID_VALUE)
       fail($sformatf("first transfers after the AHB reset with the core in reset: CTRL %h ID %h",
                      ahb_rdata[1], ahb_rdata[2]));
+    begin_case();
     wait_ns(20.0);
     core_rst_n = 1'b1;
     core_enable = 8'h3C;
-    wait_core_ready(2000.0);
 
-    // The core loaded 3C: a round to each patch is taken or dropped
-    begin_case();
-    direct_start();
-    for (int p = 0; p < PATCHES; p++)
-      send_round(p, random_word(), random_word());
+    // The core loaded 3C: a round to each patch is taken or dropped. Its
+    // first beat is held from the first cycle after the release, which
+    // INTAKE_STALLS must not count.
+    fork
+      wait_core_ready(2000.0);
+      begin
+        direct_start();
+        for (int p = 0; p < PATCHES; p++)
+          send_round(p, random_word(), random_word());
+      end
+    join
     wait_ns(200.0);
     check_counters();
 
@@ -2027,14 +2255,23 @@
     for (int offset = 0; offset < steps; offset++) begin
       ahb_write(REG_CTRL, values[offset % 4]);
       repeat (offset) @(posedge core_clk);
-      both_reset_pulse(random_fraction());
-      check_after_reset($sformatf("after both resets %0d cycles into a transfer", offset));
-
-      // Every patch enabled in the core
       begin_case();
-      direct_start();
-      for (int p = 0; p < PATCHES; p++)
-        send_round(p, random_word(), random_word());
+
+      // Every patch enabled in the core. The first beat is held from the
+      // first cycle after the core release, which INTAKE_STALLS must not count.
+      fork
+        begin
+          both_reset_pulse(random_fraction());
+          check_after_reset($sformatf("after both resets %0d cycles into a transfer", offset));
+        end
+        begin
+          wait (core_rst_n === 1'b0);
+          wait (core_rst_n === 1'b1);
+          direct_start();
+          for (int p = 0; p < PATCHES; p++)
+            send_round(p, random_word(), random_word());
+        end
+      join
       wait_ns(100.0);
       check_counters();
     end
@@ -2065,6 +2302,7 @@
         for (int p = 0; p < PATCHES; p++)
           if (patch_blocked[p] && rounds_at_flush[p] >= WINDOW + 2)
             waiting++;
+        check_stalls("with the correction stream held");
         ahb_read(REG_FLUSH, value);
         if ((value[7:0] & patch_blocked) !== patch_blocked)
           fail($sformatf("FLUSH reads %h with flushes %h waiting on a held stream", value, patch_blocked));
