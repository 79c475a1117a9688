Release 2.2, ECO 2: the block version in the ID register, 0x46444101 to 0x46444122
RTL and testbench changes against release 2.1, applied with patch -p1 to a copy

diff -ruN a/rtl/apb_registers.sv b/rtl/apb_registers.sv
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -82,7 +82,7 @@
     localparam logic [7:0]  ADDRESS_STATUS       = 8'h1C;
     localparam logic [7:0]  ADDRESS_SUPPRESSED   = 8'h20;
 
-    localparam logic [31:0] BLOCK_ID             = 32'h4644_4101;
+    localparam logic [31:0] BLOCK_ID             = 32'h4644_4122;
     localparam logic [15:0] RESET_THRESHOLD      = 16'hFFFF;
     localparam logic [7:0]  RESET_PRETRIGGER     = 8'd128;
     localparam logic [19:0] RESET_SUPERFRAME     = 20'd612540;
diff -ruN a/tb/fidenza_acq_tb.sv b/tb/fidenza_acq_tb.sv
--- a/tb/fidenza_acq_tb.sv
+++ b/tb/fidenza_acq_tb.sv
@@ -26,7 +26,7 @@
     localparam logic [7:0]  ADDRESS_INPUT        = 8'h18;
     localparam logic [7:0]  ADDRESS_STATUS       = 8'h1C;
     localparam logic [7:0]  ADDRESS_SUPPRESSED   = 8'h20;
-    localparam logic [31:0] ID_VALUE             = 32'h46444101;
+    localparam logic [31:0] ID_VALUE             = 32'h46444122;
     localparam real         APB_PERIOD           = 20.0;
 
     // ------------------------------------------------------------------------
diff -ruN a/tb/status_latency_tb.sv b/tb/status_latency_tb.sv
--- a/tb/status_latency_tb.sv
+++ b/tb/status_latency_tb.sv
@@ -9,7 +9,7 @@
     localparam logic [7:0]  ADDRESS_ID      = 8'h00;
     localparam logic [7:0]  ADDRESS_CONTROL = 8'h04;
     localparam logic [7:0]  ADDRESS_STATUS  = 8'h1C;
-    localparam logic [31:0] ID_VALUE        = 32'h46444101;
+    localparam logic [31:0] ID_VALUE        = 32'h46444122;
     localparam real         PHASE_MARGIN    = 0.5;
     localparam real         PHASE_STEP      = 0.5;
     localparam int          READ_LIMIT      = 60;
