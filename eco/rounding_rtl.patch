# Half-to-even rounding in the requantizer (late change), applied with patch -p1 to a copy
diff -ru a/rtl/requantizer.sv b/rtl/requantizer.sv
--- a/rtl/requantizer.sv	2026-12-21 18:21:54.677542216 +0000
+++ b/rtl/requantizer.sv	2026-12-21 18:21:54.884584815 +0000
@@ -1,4 +1,4 @@
-// Requantizer: scale, round half up, ReLU and saturation of one value a cycle.
+// Requantizer: scale, round half to even, ReLU and saturation of one value a cycle.
 // The product is formed in two halves and summed in the next stage, and the
 // rounding has a stage of its own ahead of the shift and the clamp. The result
 // leaves four cycles after the value enters.
@@ -47,7 +47,7 @@
     shift_scaled_q <= shift_product_q;
   end
 
-  // Round half up
+  // Half added; ties are settled after the shift
   logic signed [49:0] rounded_q;
   logic [5:0]         shift_rounded_q;
   logic [49:0]        half;
@@ -67,23 +67,31 @@
   // Shift, ReLU and saturation to 0..127. The sign and the overflow are taken
   // from the rounded value directly, beside the shift of the seven low bits.
   logic [49:0] overflow_mask;
+  logic [49:0] fraction_mask;
   logic [6:0]  low_bits;
+  logic        tie;
 
   always_comb begin
     for (int i = 0; i < 50; i++) begin
       overflow_mask[i] = i >= int'(shift_rounded_q) + 7;
+      fraction_mask[i] = i < int'(shift_rounded_q);
     end
   end
 
   assign low_bits = 7'(rounded_q >>> shift_rounded_q);
 
+  // Half to even. A tie leaves no fraction after the half-up sum, and its
+  // half-up quotient is odd exactly when the even one lies below it, so
+  // clearing bit 0 gives the even quotient.
+  assign tie = (shift_rounded_q != 6'd0) && ((rounded_q & fraction_mask) == 50'd0);
+
   always_ff @(posedge clk) begin
     if (rounded_q[49]) begin
       result <= 7'd0;
     end else if ((rounded_q & overflow_mask) != 50'd0) begin
       result <= 7'd127;
     end else begin
-      result <= low_bits;
+      result <= {low_bits[6:1], low_bits[0] & !tie};
     end
   end
 
