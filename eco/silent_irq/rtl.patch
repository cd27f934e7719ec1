diff --git a/rtl/hub/lbist_hub.sv b/rtl/hub/lbist_hub.sv
index 4472051..3c8c995 100644
--- a/rtl/hub/lbist_hub.sv
+++ b/rtl/hub/lbist_hub.sv
@@ -199,6 +199,7 @@ module lbist_hub (
   logic [17:0] wf_status;
   logic [15:0] wf_dropped;
   logic        wf_done;
+  logic        wf_silent;
 
   lbist_regs u_regs (
     .clk                 (clk),
@@ -236,6 +237,7 @@ module lbist_hub (
     .wf_status           (wf_status),
     .wf_dropped          (wf_dropped),
     .wf_done             (wf_done),
+    .wf_silent           (wf_silent),
     .irq                 (irq)
   );
 
@@ -349,7 +351,8 @@ module lbist_hub (
     .out_ready          (wf_out_ready),
     .status             (wf_status),
     .dropped            (wf_dropped),
-    .done_event         (wf_done)
+    .done_event         (wf_done),
+    .silent_event       (wf_silent)
   );
 
   // CORRIDOR
diff --git a/rtl/hub/lbist_regs.sv b/rtl/hub/lbist_regs.sv
index b797e15..9f1e580 100644
--- a/rtl/hub/lbist_regs.sv
+++ b/rtl/hub/lbist_regs.sv
@@ -45,6 +45,7 @@ module lbist_regs (
   input  logic [17:0] wf_status,
   input  logic [15:0] wf_dropped,
   input  logic        wf_done,
+  input  logic        wf_silent,
 
   output logic        irq
 );
@@ -75,9 +76,9 @@ module lbist_regs (
 
   access_state_t state;
   logic          abandoned;      // the AXI reset dropped this read before its ring response
-  logic [2:0]    irq_status;
-  logic [2:0]    irq_enable;
-  logic [2:0]    irq_clear;
+  logic [3:0]    irq_status;
+  logic [3:0]    irq_enable;
+  logic [3:0]    irq_clear;
   logic [31:0]   read_data;
 
   logic       start;
@@ -159,8 +160,8 @@ module lbist_regs (
     end else if (first_page) begin
       case (word)
         HUB_ID:           read_data = {24'd0, hub_id};
-        IRQ_STATUS:       read_data = {29'd0, irq_status};
-        IRQ_ENABLE:       read_data = {29'd0, irq_enable};
+        IRQ_STATUS:       read_data = {28'd0, irq_status};
+        IRQ_ENABLE:       read_data = {28'd0, irq_enable};
         MARCH_SELECT:     read_data = {22'd0, march_select};
         MARCH_LAST:       read_data = march_last;
         MARCH_TIMEOUT:    read_data = {22'd0, march_timeout};
@@ -200,7 +201,7 @@ module lbist_regs (
           HUB_ID:
             hub_id <= request_data[7:0];
           IRQ_ENABLE:
-            irq_enable <= request_data[2:0];
+            irq_enable <= request_data[3:0];
           MARCH_SELECT:
             march_select <= request_data[9:0];
           MARCH_LAST:
@@ -229,14 +230,14 @@ module lbist_regs (
 
   // INTERRUPT
   // An event in the same cycle as its clearing write wins, so no event is lost.
-  assign irq_clear = (local_write && word == IRQ_STATUS) ? request_data[2:0] : 3'd0;
+  assign irq_clear = (local_write && word == IRQ_STATUS) ? request_data[3:0] : 4'd0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       irq_status <= '0;
       irq <= 1'b0;
     end else begin
-      irq_status <= (irq_status & ~irq_clear) | {record_valid, wf_done, march_done};
+      irq_status <= (irq_status & ~irq_clear) | {wf_silent, record_valid, wf_done, march_done};
       irq <= |(irq_status & irq_enable);
     end
   end
diff --git a/rtl/hub/lbist_wavefront.sv b/rtl/hub/lbist_wavefront.sv
index 0b1c33c..fcf6b63 100644
--- a/rtl/hub/lbist_wavefront.sv
+++ b/rtl/hub/lbist_wavefront.sv
@@ -35,7 +35,8 @@ module lbist_wavefront (
   // STATUS
   output logic [17:0]      status,
   output logic [15:0]      dropped,
-  output logic             done_event
+  output logic             done_event,
+  output logic             silent_event    // an expected input is marked silent
 );
 
   localparam logic [3:0] KIND_START = 4'd1;
@@ -68,6 +69,7 @@ module lbist_wavefront (
   logic [3:0]       silent;
   logic [3:0]       silent_pending;
   logic [3:0]       silent_sent;
+  logic [3:0]       silent_mark;
 
   for (genvar port = 0; port < 4; port++) begin : g_input
     lbist_wf_input u_input (
@@ -96,7 +98,8 @@ module lbist_wavefront (
       .ended          (ended[port]),
       .silent         (silent[port]),
       .silent_pending (silent_pending[port]),
-      .silent_sent    (silent_sent[port])
+      .silent_sent    (silent_sent[port]),
+      .silent_mark    (silent_mark[port])
     );
   end
 
@@ -468,5 +471,6 @@ module lbist_wavefront (
   end
 
   assign status = {ended, silent, wave_done, wave_open, wave};
+  assign silent_event = |silent_mark;
 
 endmodule
diff --git a/rtl/hub/lbist_wf_input.sv b/rtl/hub/lbist_wf_input.sv
index 85ab8ee..6a18503 100644
--- a/rtl/hub/lbist_wf_input.sv
+++ b/rtl/hub/lbist_wf_input.sv
@@ -33,7 +33,8 @@ module lbist_wf_input (
   output logic        ended,
   output logic        silent,
   output logic        silent_pending,
-  input  logic        silent_sent
+  input  logic        silent_sent,
+  output logic        silent_mark     // the input is marked silent in this cycle
 );
 
   localparam logic [3:0] KIND_START = 4'd1;
@@ -201,6 +202,8 @@ module lbist_wf_input (
   end
 
   // INPUT STATE
+  assign silent_mark = rst_n && !open_event && timeout_now;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ended <= 1'b0;
