--- a/rtl/fme_control_port.sv
+++ b/rtl/fme_control_port.sv
@@ -27,6 +27,9 @@
   logic        core_acknowledge;
   logic        core_acknowledge_synced;
   logic        request_synced;
+  logic        core_in_reset;
+  logic        abandoned;
+  logic        start;
 
   // port registers
   always_ff @(posedge clk_ctl) begin
@@ -47,17 +50,40 @@
     .data_out(core_acknowledge_synced)
   );
 
-  // front end handshake
+  // The core's synchronized reset, seen in the control clock. While it is high the core side is idle, so the front
+  // end may drop its request there and nowhere else.
+  fme_sync #(
+    .WIDTH(1)
+  ) u_core_reset_seen (
+    .clk     (clk_ctl),
+    .reset   (1'b0),
+    .data_in (reset_core),
+    .data_out(core_in_reset)
+  );
+
+  // Front end handshake. The access registers are loaded while a request waits and the handshake is idle; the access
+  // starts (request rises) only outside a control reset. A control reset does not cut the handshake short: the access
+  // in flight finishes in the core, and its completion is not acknowledged (abandoned). A new access starts only once
+  // the core has lowered its acknowledge for the previous one, whatever the ratio of the two clocks.
   assign forward = request_pin & ~request & ~acknowledge & ~core_acknowledge_synced;
+  assign start = forward & ~reset_ctl;
   assign complete = request & core_acknowledge_synced;
 
   always_ff @(posedge clk_ctl) begin
-    if (reset_ctl) begin
+    if (core_in_reset) begin
       request <= 1'b0;
+    end else begin
+      request <= start | (request & ~complete);
+    end
+  end
+
+  always_ff @(posedge clk_ctl) begin
+    if (reset_ctl) begin
+      abandoned <= 1'b1;
       acknowledge <= 1'b0;
     end else begin
-      request <= forward | (request & ~complete);
-      acknowledge <= complete | (acknowledge & request_pin);
+      abandoned <= abandoned & ~forward;
+      acknowledge <= (complete & ~abandoned) | (acknowledge & request_pin);
     end
   end
 
--- a/rtl/fme_registers.sv
+++ b/rtl/fme_registers.sv
@@ -22,7 +22,7 @@
   input  logic        pu_in_flight
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h464D4501;
+  localparam logic [31:0] IDENTIFIER = 32'h464D4502;
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
   localparam logic [7:0] ADDRESS_STATUS = 8'h01;
