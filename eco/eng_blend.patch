diff --git a/rtl/engine/eng_blend.sv b/rtl/engine/eng_blend.sv
index 19bc1f4..21115aa 100644
--- a/rtl/engine/eng_blend.sv
+++ b/rtl/engine/eng_blend.sv
@@ -10,8 +10,9 @@ module eng_blend (
   logic [7:0]  weight;
   logic [15:0] source_product;
   logic [15:0] destination_product;
-  logic [7:0]  destination_delayed;
   logic [15:0] sum;
+  logic [15:0] biased;
+  logic [15:0] corrected;
 
   // PRODUCTS
   assign weight = 8'd255 - alpha;
@@ -19,17 +20,18 @@ module eng_blend (
   always_ff @(posedge clk_core) begin
     source_product      <= alpha * source;
     destination_product <= weight * destination;
-    destination_delayed <= destination;
   end
 
   // SUM
-  // The extra destination term makes the weight of the destination 256 - alpha,
-  // and the sum never exceeds 255 * 256, so 16 bits hold it.
   always_ff @(posedge clk_core) begin
-    sum <= source_product + destination_product + {8'd0, destination_delayed};
+    sum <= source_product + destination_product;
   end
 
   // NORMALIZE
-  assign result = sum[15:8];
+  // Rounded division by 255 in two adders. The sum is at most 255 * 255, so
+  // neither adder carries out of 16 bits and the quotient is exact.
+  assign biased    = sum + 16'd128;
+  assign corrected = biased + {8'd0, biased[15:8]};
+  assign result    = corrected[15:8];
 
 endmodule
