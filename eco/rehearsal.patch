# ============================================================================
# rehearsal.patch
# Rehearsal RTL change for the metal-only ECO
# ============================================================================

diff --git a/rtl/direction.sv b/rtl/direction.sv
index 3ae5124..b24f65a 100644
--- a/rtl/direction.sv
+++ b/rtl/direction.sv
@@ -126,14 +126,26 @@ module direction
   // ==========================================================================
 
   // Pixel 0 takes the registered decision of pixel 1 of the previous beat,
-  // and pixel 1 the decision of pixel 0 in the same cycle.
+  // and pixel 1 the decision of pixel 0 in the same cycle. A vote carried
+  // across the beat boundary by pixel 1 is not carried on by pixel 0 of the
+  // next beat, which then keeps its fixed decision.
   logic [1:0][1:0] decision;
+  logic            chain_q;
 
   always_comb begin
-    decision[0] = vote[0] ? dir_out[1] : fixed[0];
+    decision[0] = (vote[0] & ~chain_q) ? dir_out[1] : fixed[0];
     decision[1] = vote[1] ? decision[0] : fixed[1];
   end
 
+  // vote of pixel 1 in the beat just decided
+  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
+    if (!rst_n) begin
+      chain_q <= 1'b0;
+    end else begin
+      chain_q <= vote[1];
+    end
+  end
+
   always_ff @(posedge stage_clk[1] or negedge rst_n) begin
     if (!rst_n) begin
       tag_out           <= '0;
diff --git a/rtl/stream_output.sv b/rtl/stream_output.sv
index cc85213..81a31cd 100644
--- a/rtl/stream_output.sv
+++ b/rtl/stream_output.sv
@@ -127,7 +127,28 @@ module stream_output
     end
   end
 
-  assign out_sof    = current.sof;
+  // ------------------------------------------------------------------------
+  // Start-of-frame mask
+  // ------------------------------------------------------------------------
+  // A frame is open from a taken beat with sof until a taken beat with eof.
+  // A stray sof inside it is masked at out_sof. A beat with both flags is a
+  // frame of its own, so it leaves the mask clear.
+  logic taken;
+  logic sof_taken;
+
+  assign taken = out_valid & out_ready;
+
+  always_ff @(posedge read_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sof_taken <= 1'b0;
+    end else if (taken & current.eof) begin
+      sof_taken <= 1'b0;
+    end else if (taken & current.sof) begin
+      sof_taken <= 1'b1;
+    end
+  end
+
+  assign out_sof    = current.sof & ~sof_taken;
   assign out_eol    = current.eol;
   assign out_eof    = current.eof;
   assign out_red0   = current.pixel[0].red;
