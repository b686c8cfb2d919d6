--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -34,11 +34,12 @@
   localparam logic [6:0] AddrStatus = 7'h06;
   localparam logic [6:0] AddrCounts = 7'h07;
 
-  localparam logic [15:0] ChipId = 16'hB701;
+  localparam logic [15:0] ChipId = 16'hB702;
   localparam logic [7:0] AngleOrderReset = 8'h36;
   localparam logic [15:0] EpsColorReset = 16'h0040;
   localparam logic [15:0] EpsAngleReset = 16'h0010;
   localparam logic [11:0] PllCfgReset = 12'h406;
+  localparam logic [7:0] PllDivider = 8'd6;
 
   logic [7:0]  angle_order;
   logic [15:0] eps_color;
@@ -85,7 +86,8 @@
       if (write & (write_address == AddrEpsAngle)) begin
         eps_angle <= write_data;
       end
-      if (write & (write_address == AddrPllCfg)) begin
+      // Refuse a feedback divider on which the PLL cannot lock
+      if (write & (write_address == AddrPllCfg) & (write_data[7:0] == PllDivider)) begin
         pll_cfg <= write_data[11:0];
       end
       if (settings_write) begin
