diff --git a/rtl/prs_ahb.sv b/rtl/prs_ahb.sv
index b04c0f8..1ec2588 100644
--- a/rtl/prs_ahb.sv
+++ b/rtl/prs_ahb.sv
@@ -4,8 +4,9 @@
 // the bus while its command crosses to clk through a four-phase
 // request/acknowledge with held data, and ends OKAY or ERROR on the
 // acknowledge. The request flop is kept out of hresetn, so a command that
-// is already on its way finishes its handshake in the background and the
-// next command waits for that before it raises the request again.
+// is already on its way finishes its handshake in the background. The next
+// command, and any DATA write, waits for that handshake to return to idle,
+// so the held data never changes under a command.
 module prs_ahb (
     input  logic        hclk,
     input  logic        hresetn,
@@ -110,9 +111,11 @@ module prs_ahb (
 
     // Command checks
     logic handshake_idle;
+    logic data_write;
     logic op_defined;
 
     assign handshake_idle = !cmd_req && !ack_sync;
+    assign data_write = write && ((register_select == REG_LO) || (register_select == REG_HI));
     assign op_defined = (hwdata[31:28] != 4'd0) && (hwdata[31:28] <= OP_BIST_START);
 
     // Bus state
@@ -139,9 +142,12 @@ module prs_ahb (
                     end
                 end
 
+                // A DATA write waits here while a handshake is open.
                 ACCESS: begin
-                    hreadyout <= 1'b1;
-                    state <= IDLE;
+                    if (handshake_idle || !data_write) begin
+                        hreadyout <= 1'b1;
+                        state <= IDLE;
+                    end
                 end
 
                 // hwdata stays valid for the whole data phase, so the op is
@@ -218,8 +224,8 @@ module prs_ahb (
     logic [31:0] data_lo;
     logic [31:0] data_hi;
 
-    assign lo_enable = (state == ACCESS) && write && (register_select == REG_LO);
-    assign hi_enable = (state == ACCESS) && write && (register_select == REG_HI);
+    assign lo_enable = (state == ACCESS) && handshake_idle && write && (register_select == REG_LO);
+    assign hi_enable = (state == ACCESS) && handshake_idle && write && (register_select == REG_HI);
     assign cmd_enable = (state == COMMAND) && handshake_idle;
 
     prs_icg u_lo_icg (
@@ -243,10 +249,6 @@ module prs_ahb (
         .gated_clk (cmd_clk)
     );
 
-    // A DATA write after hresetn can land while a dropped command is still
-    // pending, but no sooner than three hclk cycles (6 ns) after its request
-    // rose. prs_cfg copies the data on the edge that takes the request, at
-    // most five clk cycles (5.3 ns) after it rose, so the copy comes first.
     always_ff @(posedge lo_clk) begin
         data_lo <= hwdata;
     end
