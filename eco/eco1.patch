diff -ruN a/rtl/apb_registers.sv b/rtl/apb_registers.sv
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -21,6 +21,7 @@
     // Symbol domain
     input  logic        sym_clk,
     input  logic        sym_reset_n,
+    input  logic        apb_reset_sym_n,
     output logic        engine_run,
     output logic [15:0] config_threshold,
     output logic [7:0]  config_pretrigger,
@@ -39,20 +40,22 @@
     // Crossings
     // ------------------------------------------------------------------------
 
-    // Five signals cross, each through one synchronizer:
+    // Seven signals cross, each through one synchronizer:
     //
     //   request              APB to symbol   load request, level
     //   load_acknowledge     symbol to APB   load acknowledge, level
     //   configured           symbol to APB   loaded configuration, STATUS[2]
     //   status_toggle        symbol to APB   status handshake request
     //   status_acknowledge   APB to symbol   status handshake acknowledge
+    //   apb_reset_sym_n      APB to symbol   APB-domain reset, as a level
+    //   apb_settled          symbol to APB   settled after that reset
     //
     // The load is a four-phase handshake. The request changes only while it
     // equals the acknowledge, so it stays high until the acknowledge has
     // risen and rises again only after it has fallen, whatever the clock
-    // ratio. The symbol side copies the RWL registers as it raises the
-    // acknowledge, and they cannot be written while the request is high, so
-    // they cross as held data.
+    // ratio. The symbol side copies the RWL registers three cycles before it
+    // raises the acknowledge, and they cannot be written while the request
+    // is high, so they cross as held data.
     //
     // The acknowledge differs from configured only after a reset of the
     // symbol domain, which sets it. A request that is high then is
@@ -250,20 +253,34 @@
 
     // The request follows enable at the next phase change, so the last
     // value written is carried by the next handshake and none is lost. The
-    // acknowledge synchronizer resets to 1, so after an APB-domain reset no
-    // request rises before the symbol side is seen to have dropped the old one.
+    // acknowledge synchronizer resets to 1, and after an APB-domain reset no
+    // request rises before the symbol side is seen settled: out of the
+    // handshake that the reset cut, with the request low and its acknowledge
+    // low. A commit of that handshake can otherwise land after the release
+    // and acknowledge a new request.
     logic load_acknowledge;
     logic configured;
+    logic apb_settled;
+    logic settled;
 
     always_ff @(posedge apb_clk or negedge apb_reset_n) begin
         if (!apb_reset_n) begin
             request <= 1'b0;
         end else if (request == acknowledge) begin
-            request <= enable;
+            request <= enable & settled;
         end
     end
 
     synchronizer #(
+        .RESET_VALUE (1'b0)
+    ) u_settled_sync (
+        .clk      (apb_clk),
+        .reset_n  (apb_reset_n),
+        .data_in  (apb_settled),
+        .data_out (settled)
+    );
+
+    synchronizer #(
         .RESET_VALUE (1'b1)
     ) u_acknowledge_sync (
         .clk      (apb_clk),
@@ -303,6 +320,50 @@
     assign load       = request_sync & ~load_acknowledge;
     assign engine_run = configured & request_sync;
 
+    // Copy, then commit
+    // A reset of the APB domain alone returns the RWL registers to their
+    // reset values while the synchronized request may still be high, so a
+    // copy can catch them as they change. The copy is therefore committed
+    // three cycles later, and only if the APB domain was seen out of reset
+    // in every cycle from the copy on. Its reset reaches this side held for
+    // two cycles after its release and passes a synchronizer as a level, so
+    // that every reset which began before the copy is seen by the commit.
+    logic       apb_running;
+    logic [1:0] load_age;
+    logic       copy;
+    logic       commit;
+
+    synchronizer #(
+        .RESET_VALUE (1'b0)
+    ) u_apb_running_sync (
+        .clk      (sym_clk),
+        .reset_n  (sym_reset_n),
+        .data_in  (apb_reset_sym_n),
+        .data_out (apb_running)
+    );
+
+    assign copy   = load & apb_running & (load_age == 2'd0);
+    assign commit = load & apb_running & (load_age == 2'd3);
+
+    // Settled after an APB-domain reset
+    always_ff @(posedge sym_clk or negedge apb_reset_sym_n) begin
+        if (!apb_reset_sym_n) begin
+            apb_settled <= 1'b0;
+        end else if (apb_running & ~request_sync & ~load_acknowledge) begin
+            apb_settled <= 1'b1;
+        end
+    end
+
+    always_ff @(posedge sym_clk or negedge sym_reset_n) begin
+        if (!sym_reset_n) begin
+            load_age <= 2'd0;
+        end else if (~load | ~apb_running) begin
+            load_age <= 2'd0;
+        end else if (load_age != 2'd3) begin
+            load_age <= load_age + 2'd1;
+        end
+    end
+
     always_ff @(posedge sym_clk or negedge sym_reset_n) begin
         if (!sym_reset_n) begin
             load_acknowledge          <= 1'b1;
@@ -313,14 +374,15 @@
             config_accumulation_count <= 5'(RESET_ACCUMULATION) + 5'd1;
             config_gain               <= 2'd0;
         end else begin
-            if (load) begin
-                load_acknowledge          <= 1'b1;
-                configured                <= 1'b1;
+            if (copy) begin
                 config_threshold          <= threshold;
                 config_pretrigger         <= pretrigger;
                 config_superframe_length  <= superframe_length;
                 config_accumulation_count <= 5'(accumulation) + 5'd1;
                 config_gain               <= gain;
+            end else if (commit) begin
+                load_acknowledge          <= 1'b1;
+                configured                <= 1'b1;
             end else if (~request_sync & engine_idle) begin
                 load_acknowledge <= 1'b0;
                 configured       <= 1'b0;
diff -ruN a/rtl/fidenza_acq.sv b/rtl/fidenza_acq.sv
--- a/rtl/fidenza_acq.sv
+++ b/rtl/fidenza_acq.sv
@@ -45,6 +45,7 @@
 
     logic sym_reset_n;
     logic apb_reset_n;
+    logic apb_reset_sym_n;
 
     reset_synchronizer u_sym_reset (
         .clk         (sym_clk),
@@ -60,6 +61,16 @@
         .reset_out_n (apb_reset_n)
     );
 
+    // The APB domain's own reset, the one that clears its registers, seen in
+    // the symbol domain and held there for two symbol cycles after its
+    // release
+    reset_synchronizer u_apb_reset_sym (
+        .clk         (sym_clk),
+        .reset_in_n  (apb_reset_n),
+        .test_mode   (test_mode),
+        .reset_out_n (apb_reset_sym_n)
+    );
+
     // Scan chains are stitched in the layout
     assign scan_out = 8'd0;
 
@@ -382,6 +393,7 @@
         .scan_en                   (scan_en),
         .sym_clk                   (sym_clk),
         .sym_reset_n               (sym_reset_n),
+        .apb_reset_sym_n           (apb_reset_sym_n),
         .engine_run                (engine_run),
         .config_threshold          (config_threshold),
         .config_pretrigger         (config_pretrigger),
