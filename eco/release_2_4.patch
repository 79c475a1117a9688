Release 2.4: both halves of the status handshake are reset by either domain's reset, and the ID reads 0x46444124
RTL and testbench changes against release 2.3's copy (release 2.1's sources with eco/eco2.patch and eco/release_2_3.patch), applied with patch -p1 to that copy

diff -ruN a/rtl/apb_registers.sv b/rtl/apb_registers.sv
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -23,6 +23,7 @@
     input  logic        sym_clk,
     input  logic        sym_reset_n,
     input  logic        apb_reset_sym_n,
+    input  logic        status_sym_reset_n,
     output logic        engine_run,
     output logic [15:0] config_threshold,
     output logic [7:0]  config_pretrigger,
@@ -66,14 +67,14 @@
     // The status word crosses as held data. The symbol side loads status_hold
     // only when the handshake is idle and then toggles status_toggle, and
     // loads it again only after the APB side has copied it and returned the
-    // toggle. status_hold has no reset, so a reset of the symbol domain never
-    // changes it under an APB copy. The APB half of the handshake (the toggle
-    // synchronizer and the acknowledge) is reset by either domain's reset
-    // (status_reset_n, from a reset synchronizer of its own in fidenza_acq).
-    // A reset of the symbol domain alone thus clears both halves together,
-    // and they restart in phase. A reset of the APB domain alone clears the
-    // APB half only: the symbol half keeps its toggle, and a transfer in
-    // flight is copied once the APB half leaves reset.
+    // toggle. status_hold has no reset, so a reset never changes it under an
+    // APB copy. Each half of the handshake is reset by either domain's reset,
+    // through a reset synchronizer of its own on its own clock in
+    // fidenza_acq: the symbol half (the toggle and the acknowledge
+    // synchronizer) by status_sym_reset_n, the APB half (the toggle
+    // synchronizer and the acknowledge) by status_reset_n. A reset of either
+    // domain alone thus clears both halves together, and each half leaves
+    // reset idle, so they restart in phase whichever leaves first.
 
     // ------------------------------------------------------------------------
     // Register map
@@ -89,7 +90,7 @@
     localparam logic [7:0]  ADDRESS_STATUS       = 8'h1C;
     localparam logic [7:0]  ADDRESS_SUPPRESSED   = 8'h20;
 
-    localparam logic [31:0] BLOCK_ID             = 32'h4644_4123;
+    localparam logic [31:0] BLOCK_ID             = 32'h4644_4124;
     localparam logic [15:0] RESET_THRESHOLD      = 16'hFFFF;
     localparam logic [7:0]  RESET_PRETRIGGER     = 8'd128;
     localparam logic [19:0] RESET_SUPERFRAME     = 20'd612540;
@@ -401,10 +402,10 @@
     // Status handshake, symbol side
     // ------------------------------------------------------------------------
 
-    // A reset of the symbol domain also resets the APB half of the handshake,
-    // whose acknowledge is then low until its first copy. The acknowledge
-    // synchronizer resets to 1, so the first load after the reset waits until
-    // it shows that low acknowledge.
+    // A reset of either domain resets both halves of the handshake, and the
+    // APB half's acknowledge is then low until its first copy. The
+    // acknowledge synchronizer resets to 1, so the first load after the reset
+    // waits until it shows that low acknowledge.
     status_t status_hold;
     logic    status_toggle;
     logic    status_acknowledge;
@@ -415,15 +416,15 @@
         .RESET_VALUE (1'b1)
     ) u_status_acknowledge_sync (
         .clk      (sym_clk),
-        .reset_n  (sym_reset_n),
+        .reset_n  (status_sym_reset_n),
         .data_in  (status_acknowledge),
         .data_out (status_acknowledge_sync)
     );
 
     assign status_send = status_acknowledge_sync == status_toggle;
 
-    always_ff @(posedge sym_clk or negedge sym_reset_n) begin
-        if (!sym_reset_n) begin
+    always_ff @(posedge sym_clk or negedge status_sym_reset_n) begin
+        if (!status_sym_reset_n) begin
             status_toggle <= 1'b0;
         end else if (status_send) begin
             status_toggle <= ~status_toggle;
diff -ruN a/rtl/fidenza_acq.sv b/rtl/fidenza_acq.sv
--- a/rtl/fidenza_acq.sv
+++ b/rtl/fidenza_acq.sv
@@ -71,10 +71,13 @@
         .reset_out_n (apb_reset_sym_n)
     );
 
-    // The APB half of the status handshake, reset by either domain's reset
-    // so that a reset of the symbol domain alone, however short, restarts
-    // both halves of the handshake together
+    // Both halves of the status handshake are reset by either domain's
+    // reset, each through a reset synchronizer of its own on its own clock,
+    // so that a reset of either domain alone, however short, restarts both
+    // halves of the handshake together: status_reset_n for the APB half,
+    // status_sym_reset_n for the symbol half
     logic status_reset_n;
+    logic status_sym_reset_n;
 
     reset_synchronizer u_status_reset (
         .clk         (apb_pclk),
@@ -83,6 +86,13 @@
         .reset_out_n (status_reset_n)
     );
 
+    reset_synchronizer u_status_sym_reset (
+        .clk         (sym_clk),
+        .reset_in_n  (apb_presetn & sym_rst_n),
+        .test_mode   (test_mode),
+        .reset_out_n (status_sym_reset_n)
+    );
+
     // Scan chains are stitched in the layout
     assign scan_out = 8'd0;
 
@@ -411,6 +421,7 @@
         .sym_clk                   (sym_clk),
         .sym_reset_n               (sym_reset_n),
         .apb_reset_sym_n           (apb_reset_sym_n),
+        .status_sym_reset_n        (status_sym_reset_n),
         .engine_run                (engine_run),
         .config_threshold          (config_threshold),
         .config_pretrigger         (config_pretrigger),
diff -ruN a/tb/fidenza_acq_tb.sv b/tb/fidenza_acq_tb.sv
--- a/tb/fidenza_acq_tb.sv
+++ b/tb/fidenza_acq_tb.sv
@@ -26,7 +26,7 @@
     localparam logic [7:0]  ADDRESS_INPUT        = 8'h18;
     localparam logic [7:0]  ADDRESS_STATUS       = 8'h1C;
     localparam logic [7:0]  ADDRESS_SUPPRESSED   = 8'h20;
-    localparam logic [31:0] ID_VALUE             = 32'h46444123;
+    localparam logic [31:0] ID_VALUE             = 32'h46444124;
     localparam real         APB_PERIOD           = 20.0;
 
     // ------------------------------------------------------------------------
diff -ruN a/tb/status_latency_tb.sv b/tb/status_latency_tb.sv
--- a/tb/status_latency_tb.sv
+++ b/tb/status_latency_tb.sv
@@ -9,7 +9,7 @@
     localparam logic [7:0]  ADDRESS_ID      = 8'h00;
     localparam logic [7:0]  ADDRESS_CONTROL = 8'h04;
     localparam logic [7:0]  ADDRESS_STATUS  = 8'h1C;
-    localparam logic [31:0] ID_VALUE        = 32'h46444123;
+    localparam logic [31:0] ID_VALUE        = 32'h46444124;
     localparam real         PHASE_MARGIN    = 0.5;
     localparam real         PHASE_STEP      = 0.5;
     localparam int          READ_LIMIT      = 60;
