--- a/rtl/mce_collapse.sv
+++ b/rtl/mce_collapse.sv
@@ -224,17 +224,20 @@
     end
   end
 
+  // Half a unit of the output (two quarters) is added here, so that the
+  // shift below rounds to nearest and a halfway value rounds up.
+  localparam logic [Z_BITS-1:0] ROUND_HALF = Z_BITS'(2);
+
   always_ff @(posedge gclk) begin
     if (advance) begin
       z_even <= {{(Z_BITS-MAPPED_BITS-2){mapped_even[MAPPED_BITS-1]}}, mapped_even, 2'b00}
-                + Z_BITS'(expand_even);
+                + Z_BITS'(expand_even) + ROUND_HALF;
       z_odd <= {{(Z_BITS-MAPPED_BITS-2){mapped_odd[MAPPED_BITS-1]}}, mapped_odd, 2'b00}
-               + Z_BITS'(expand_odd);
+               + Z_BITS'(expand_odd) + ROUND_HALF;
     end
   end
 
   // OUTPUT ROUNDING
-  // Truncation: drop the two fraction bits, rounding towards minus infinity.
   logic signed [Z_BITS-1:0] scaled_even;
   logic signed [Z_BITS-1:0] scaled_odd;
 
