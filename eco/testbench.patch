--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=drop",
       "+test=window",
       "+test=cuts",
-      "+test=scan"
+      "+test=scan",
+      "+test=pll_guard"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/baotou_tb.sv
+++ b/tb/baotou_tb.sv
@@ -14,6 +14,7 @@
   localparam logic [6:0] STATUS = 7'h06;
   localparam logic [6:0] COUNTS = 7'h07;
 
+  localparam logic [15:0] CHIP_ID = 16'hB702;
   localparam logic [15:0] PIPE_RST = 16'h0001;
   localparam logic [15:0] RX_RST = 16'h0002;
 
@@ -136,7 +137,7 @@
 
   task automatic check_reset_values(string when, bit counts = 1'b1);
     if (counts) spi_expect(COUNTS, 16'h0000, 16'hFFFF, when);
-    spi_expect(ID, 16'hB701, 16'hFFFF, when);
+    spi_expect(ID, CHIP_ID, 16'hFFFF, when);
     spi_expect(CONTROL, 16'h0000, 16'hFFFF, when);
     spi_expect(ANGLE_ORDER, 16'h0036, 16'hFFFF, when);
     spi_expect(EPS_COLOR, 16'h0040, 16'hFFFF, when);
@@ -417,7 +418,7 @@
     spi_write(EPS_COLOR, 16'h0777, 16);
     spi_write(EPS_ANGLE, 16'h0777, 1);
     u_spi.transfer(1'b0, ID, 16'h0000, scratch, 12);
-    spi_expect(ID, 16'hB701, 16'hFFFF, "after a read of 12 edges");
+    spi_expect(ID, CHIP_ID, 16'hFFFF, "after a read of 12 edges");
     spi_write(ANGLE_ORDER, 16'h00E4, 8);
     check_settings(8'h36, 16'h0040, 16'h0010, "after cut frames");
     spi_write(PLL_CFG, 16'h0406, 32);
@@ -591,7 +592,7 @@
         value = patterns[k];
         if (address == PLL_CFG) value = {value[15:8], 8'h06};
         spi_write(7'(address), value);
-        spi_expect(7'(address), (address == ID) ? 16'hB701 : value & masks[address],
+        spi_expect(7'(address), (address == ID) ? CHIP_ID : value & masks[address],
                    (address >= STATUS) ? 16'h0000 : 16'hFFFF, "read back");
       end
     end
@@ -600,14 +601,11 @@
     write_settings(8'h36, 16'h0040, 16'h0010);
     check_reset_values("after read-back");
 
-    // The feedback divider bits; the PLL may lose lock while the divider is not 6
+    // A feedback divider other than 6 is refused, and the PLL keeps its lock
     note("PLL feedback divider");
-    set_quiet(1'b1);
     spi_write(PLL_CFG, 16'h04F9);
-    spi_expect(PLL_CFG, 16'h04F9, 16'hFFFF, "divider read back");
-    spi_write(PLL_CFG, 16'h0406);
-    wait_lock("divider restored");
-    set_quiet(1'b0);
+    spi_expect(PLL_CFG, 16'h0406, 16'hFFFF, "divider refused");
+    spi_expect(STATUS, 16'h0001, 16'h0001, "divider refused");
 
     // Addresses outside the map read 0 and take no write
     note("unmapped addresses");
@@ -1148,6 +1146,100 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // PLL_CFG writes with a feedback divider other than 6, which the chip refuses
+
+  // OCLK stops while the PLL is unlocked, so a gap in it shows a lock loss between STATUS reads
+  bit lock_watch = 1'b0;
+
+  task automatic watch_lock();
+    lock_watch = 1'b1;
+    while (lock_watch) begin
+      #(25.0);
+      if (lock_watch && $realtime - u_monitor.last_edge > 25.0) begin
+        fail($sformatf("OCLK stopped at %0.1f ns: the PLL lost lock", u_monitor.last_edge));
+        lock_watch = 1'b0;
+      end
+    end
+  endtask
+
+  task automatic refused_write(logic [15:0] value, logic [15:0] kept, string what);
+    spi_write(PLL_CFG, value);
+    spi_expect(PLL_CFG, kept, 16'hFFFF, what);
+    spi_expect(STATUS, 16'h0001, 16'h0001, what);
+  endtask
+
+  task automatic run_pll_guard();
+    int frame;
+    int sent;
+    int frames_done;
+    logic [7:0] dividers[9];
+
+    frame = load_case("spi_16x8", 16, 8, 2);
+
+    // Divider 7 in the first SPI frame after RST_N rises
+    note("PLL_CFG divider 7 in the first SPI frame after RST_N");
+    set_quiet(1'b1);
+    rst_n = 1'b0;
+    #(2000.0);
+    frames_done = u_spi.frames;
+    release_rst_n();
+    fork
+      spi_write(PLL_CFG, 16'h0F07);
+    join_none
+    wait (u_monitor.edges_awake > 2);
+    fork
+      watch_lock();
+    join_none
+    wait (u_spi.frames != frames_done);
+    spi_expect(PLL_CFG, 16'h0406, 16'hFFFF, "divider 7 after RST_N");
+    check_reset_values("divider 7 after RST_N");
+    counts_baseline();
+    play(frame);
+    wait_output(20_000.0, "divider 7 after RST_N");
+
+    // Divider 0 while a frame is received and processed
+    note("PLL_CFG divider 0 in mid-frame");
+    sent = plan(frame + 1);
+    fork
+      u_sensor.send_frame(sent, 7);
+    join_none
+    wait_line(sent, 5);
+    spi_write(PLL_CFG, 16'h0000);
+    if (u_sensor.sending != sent) fail("divider 0 landed after the frame");
+    note($sformatf("divider 0 landed on input line %0d, output row %0d", u_sensor.line,
+                   u_monitor.row_sent == sent ? u_monitor.row_started : -1));
+    spi_expect(STATUS, 16'h0003, 16'h0003, "divider 0 in mid-frame");
+    spi_expect(PLL_CFG, 16'h0406, 16'hFFFF, "divider 0 in mid-frame");
+    wait_sensor_idle();
+    play(frame);
+    wait_output(20_000.0, "divider 0 in mid-frame");
+
+    // Each divider one bit away from 6, and the complement of 6
+    note("PLL_CFG dividers one bit away from 6");
+    dividers = '{8'h07, 8'h04, 8'h02, 8'h0E, 8'h16, 8'h26, 8'h46, 8'h86, 8'hF9};
+    for (int k = 0; k < 9; k++) begin
+      refused_write({4'(k), 4'(15 - k), dividers[k]}, 16'h0406, $sformatf("divider %02h", dividers[k]));
+    end
+
+    // A new charge-pump setting with divider 6 is taken, and a refused write keeps it
+    note("PLL_CFG charge-pump setting 5");
+    spi_write(PLL_CFG, 16'h0506);
+    spi_expect(PLL_CFG, 16'h0506, 16'hFFFF, "charge pump 5");
+    spi_expect(STATUS, 16'h0001, 16'h0001, "charge pump 5");
+    refused_write(16'h0407, 16'h0506, "divider 7 after charge pump 5");
+    play(frame + 1);
+    wait_output(20_000.0, "charge pump 5");
+    spi_write(PLL_CFG, 16'h0406);
+    spi_expect(PLL_CFG, 16'h0406, 16'hFFFF, "charge pump 4");
+
+    note("ID of the revision");
+    spi_expect(ID, CHIP_ID, 16'hFFFF, "revision");
+    spi_expect(STATUS, 16'h0001, 16'hFFFF, "end of PLL_CFG writes");
+    lock_watch = 1'b0;
+    check_counts(0, 1'b0, "pll_guard");
+  endtask
+
+  //--------------------------------------------------------------------------
 
   initial begin
     if (!$value$plusargs("test=%s", test)) test = "workload";
@@ -1171,6 +1263,7 @@
       "cuts": run_cuts();
       "scan": run_scan();
       "window": run_window();
+      "pll_guard": run_pll_guard();
       default: fail($sformatf("no run named %s", test));
     endcase
     if (u_monitor.expected_count == 0 && test != "spi") fail("run expected no frame");
