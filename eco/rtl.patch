--- a/rtl/umq_slice_engine.sv
+++ b/rtl/umq_slice_engine.sv
@@ -1261,6 +1261,16 @@
   logic [2:0]  insert_new_from;
   logic        insert_refused;
 
+  // Refusal cause, stage 7. It is loaded in every cycle beside the stage
+  // registers and read only for a refused insert, so it needs no reset. The
+  // two bits give 1 (disabled), 2 (header store full) or 3 (tag level full)
+  // whenever the insert is refused.
+  logic [1:0]  refuse_cause;
+
+  always_ff @(posedge clk) begin
+    refuse_cause <= {cfg_enable, ~cfg_enable | header_any};
+  end
+
   // Stage 7 results
   logic        cancel_ok;
   logic        release_entry;
@@ -1575,6 +1585,14 @@
     walk_hold     = 1'b0;
     pass_finish   = 1'b0;
 
+    // src[2:0] of an insert is this slice's own index, which the spine
+    // knows from the reply queue, so a refused insert gives its cause in
+    // src[1:0]. Only a refused insert walk sets s[7].refused, and the cause
+    // replaces the request's field ahead of the header store's read data.
+    if (s[7].refused) begin
+      reply_src[1:0] = refuse_cause;
+    end
+
     if (s[7].valid & (s[7].pass == PASS_WALK)) begin
       logic removes;
       logic head_removal;
--- a/rtl/umq_spine_result.sv
+++ b/rtl/umq_spine_result.sv
@@ -114,7 +114,9 @@
     end
   end
 
-  assign word = {chosen[54:52], 9'd0, chosen[51:0]};
+  // Bits 53:52 take the answering slice's index into the result register.
+  // The output side uses it for a refused insert only (below).
+  assign word = {chosen[54:52], 7'd0, head_slice[1:0], chosen[51:0]};
 
   // --------------------------------------------------------------------------
   // Firing
@@ -187,6 +189,21 @@
   logic        out_load;
   logic        skid_load;
 
+  // A refused insert's reply holds the refusal cause in src[1:0]. The cause
+  // moves to bits 53:52 and the slice's index returns to src[1:0]. Every
+  // other kind leaves bits 53:52 at 0. The swap is made behind the result
+  // register, because the reduction's path into that register has no time
+  // to spare.
+  logic        refused;
+  logic [1:0]  cause;
+  logic [1:0]  source_low;
+  logic [63:0] result_word;
+
+  assign refused     = (result_data[63:61] == 3'd1);
+  assign cause       = refused ? result_data[41:40] : 2'd0;
+  assign source_low  = refused ? result_data[53:52] : result_data[41:40];
+  assign result_word = {result_data[63:54], cause, result_data[51:42], source_low, result_data[39:0]};
+
   assign taken     = out_valid & res_ready;
   assign out_load  = (result_move & (~out_valid | taken)) | (taken & skid_valid);
   assign skid_load = result_move & out_valid & ~taken;
@@ -207,7 +224,7 @@
     .clk     (clk),
     .scan_en (scan_en),
     .enable  (out_load),
-    .d       (skid_valid ? skid_data : result_data),
+    .d       (skid_valid ? skid_data : result_word),
     .q       (out_data)
   );
 
@@ -217,7 +234,7 @@
     .clk     (clk),
     .scan_en (scan_en),
     .enable  (skid_load),
-    .d       (result_data),
+    .d       (result_word),
     .q       (skid_data)
   );
 
