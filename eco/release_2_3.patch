Release 2.3: the status handshake restarts in phase after a reset of the symbol domain alone, and the ID reads 0x46444123
RTL and testbench changes against release 2.2's copy (release 2.1's sources with eco/eco2.patch), applied with patch -p1 to that copy

diff -ruN a/rtl/apb_registers.sv b/rtl/apb_registers.sv
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -8,6 +8,7 @@
     // APB3
     input  logic        apb_clk,
     input  logic        apb_reset_n,
+    input  logic        status_reset_n,
     input  logic        apb_psel,
     input  logic        apb_penable,
     input  logic        apb_pwrite,
@@ -66,7 +67,13 @@
     // only when the handshake is idle and then toggles status_toggle, and
     // loads it again only after the APB side has copied it and returned the
     // toggle. status_hold has no reset, so a reset of the symbol domain never
-    // changes it under an APB copy.
+    // changes it under an APB copy. The APB half of the handshake (the toggle
+    // synchronizer and the acknowledge) is reset by either domain's reset
+    // (status_reset_n, from a reset synchronizer of its own in fidenza_acq).
+    // A reset of the symbol domain alone thus clears both halves together,
+    // and they restart in phase. A reset of the APB domain alone clears the
+    // APB half only: the symbol half keeps its toggle, and a transfer in
+    // flight is copied once the APB half leaves reset.
 
     // ------------------------------------------------------------------------
     // Register map
@@ -82,7 +89,7 @@
     localparam logic [7:0]  ADDRESS_STATUS       = 8'h1C;
     localparam logic [7:0]  ADDRESS_SUPPRESSED   = 8'h20;
 
-    localparam logic [31:0] BLOCK_ID             = 32'h4644_4122;
+    localparam logic [31:0] BLOCK_ID             = 32'h4644_4123;
     localparam logic [15:0] RESET_THRESHOLD      = 16'hFFFF;
     localparam logic [7:0]  RESET_PRETRIGGER     = 8'd128;
     localparam logic [19:0] RESET_SUPERFRAME     = 20'd612540;
@@ -394,9 +401,10 @@
     // Status handshake, symbol side
     // ------------------------------------------------------------------------
 
-    // The acknowledge synchronizer resets to 1, so after a reset of the symbol
-    // domain alone the hold register waits for the true acknowledge and is
-    // not reloaded while the APB side may still be copying it.
+    // A reset of the symbol domain also resets the APB half of the handshake,
+    // whose acknowledge is then low until its first copy. The acknowledge
+    // synchronizer resets to 1, so the first load after the reset waits until
+    // it shows that low acknowledge.
     status_t status_hold;
     logic    status_toggle;
     logic    status_acknowledge;
@@ -443,18 +451,28 @@
         .RESET_VALUE (1'b0)
     ) u_status_request_sync (
         .clk      (apb_clk),
-        .reset_n  (apb_reset_n),
+        .reset_n  (status_reset_n),
         .data_in  (status_toggle),
         .data_out (status_request_sync)
     );
 
-    always_ff @(posedge apb_clk or negedge apb_reset_n) begin
-        if (!apb_reset_n) begin
+    logic status_copy_enable;
+
+    assign status_copy_enable = status_request_sync != status_acknowledge;
+
+    always_ff @(posedge apb_clk or negedge status_reset_n) begin
+        if (!status_reset_n) begin
             status_acknowledge <= 1'b0;
-            status_copy        <= '0;
-        end else if (status_request_sync != status_acknowledge) begin
+        end else if (status_copy_enable) begin
             status_acknowledge <= status_request_sync;
-            status_copy        <= status_hold;
+        end
+    end
+
+    always_ff @(posedge apb_clk or negedge apb_reset_n) begin
+        if (!apb_reset_n) begin
+            status_copy <= '0;
+        end else if (status_copy_enable) begin
+            status_copy <= status_hold;
         end
     end
 
diff -ruN a/rtl/fidenza_acq.sv b/rtl/fidenza_acq.sv
--- a/rtl/fidenza_acq.sv
+++ b/rtl/fidenza_acq.sv
@@ -71,6 +71,18 @@
         .reset_out_n (apb_reset_sym_n)
     );
 
+    // The APB half of the status handshake, reset by either domain's reset
+    // so that a reset of the symbol domain alone, however short, restarts
+    // both halves of the handshake together
+    logic status_reset_n;
+
+    reset_synchronizer u_status_reset (
+        .clk         (apb_pclk),
+        .reset_in_n  (apb_presetn & sym_rst_n),
+        .test_mode   (test_mode),
+        .reset_out_n (status_reset_n)
+    );
+
     // Scan chains are stitched in the layout
     assign scan_out = 8'd0;
 
@@ -386,6 +398,7 @@
     apb_registers u_apb_registers (
         .apb_clk                   (apb_pclk),
         .apb_reset_n               (apb_reset_n),
+        .status_reset_n            (status_reset_n),
         .apb_psel                  (apb_psel),
         .apb_penable               (apb_penable),
         .apb_pwrite                (apb_pwrite),
diff -ruN a/tb/fidenza_acq_tb.sv b/tb/fidenza_acq_tb.sv
--- a/tb/fidenza_acq_tb.sv
+++ b/tb/fidenza_acq_tb.sv
@@ -26,7 +26,7 @@
     localparam logic [7:0]  ADDRESS_INPUT        = 8'h18;
     localparam logic [7:0]  ADDRESS_STATUS       = 8'h1C;
     localparam logic [7:0]  ADDRESS_SUPPRESSED   = 8'h20;
-    localparam logic [31:0] ID_VALUE             = 32'h46444122;
+    localparam logic [31:0] ID_VALUE             = 32'h46444123;
     localparam real         APB_PERIOD           = 20.0;
 
     // ------------------------------------------------------------------------
diff -ruN a/tb/status_latency_tb.sv b/tb/status_latency_tb.sv
--- a/tb/status_latency_tb.sv
+++ b/tb/status_latency_tb.sv
@@ -9,7 +9,7 @@
     localparam logic [7:0]  ADDRESS_ID      = 8'h00;
     localparam logic [7:0]  ADDRESS_CONTROL = 8'h04;
     localparam logic [7:0]  ADDRESS_STATUS  = 8'h1C;
-    localparam logic [31:0] ID_VALUE        = 32'h46444122;
+    localparam logic [31:0] ID_VALUE        = 32'h46444123;
     localparam real         PHASE_MARGIN    = 0.5;
     localparam real         PHASE_STEP      = 0.5;
     localparam int          READ_LIMIT      = 60;
