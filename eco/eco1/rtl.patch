--- a/rtl/vd_tap.sv
+++ b/rtl/vd_tap.sv
@@ -3,7 +3,7 @@
 // of the best state in each half with the finder's two indices while the last
 // compare runs, then takes one of the two, registering with it which level
 // table belongs to the pair's epoch. The rebuild forms the two ideal levels from the pair and its three
-// context bits, and the output registers take the saturated errors. The first
+// context bits, and the output registers take the clamped errors. The first
 // two valid slots after a core reset only load the context.
 
 module vd_tap
@@ -154,8 +154,18 @@
 
   assign overflow0 = difference0[LEVEL_WIDTH-1] ^ difference0[LEVEL_WIDTH-2];
   assign overflow1 = difference1[LEVEL_WIDTH-1] ^ difference1[LEVEL_WIDTH-2];
-  assign error0 = overflow0 ? {difference0[LEVEL_WIDTH-1], {(ERROR_WIDTH-1){~difference0[LEVEL_WIDTH-1]}}} : difference0[ERROR_WIDTH-1:0];
-  assign error1 = overflow1 ? {difference1[LEVEL_WIDTH-1], {(ERROR_WIDTH-1){~difference1[LEVEL_WIDTH-1]}}} : difference1[ERROR_WIDTH-1:0];
+  // The clamp is symmetric, so a difference of -128 or less gives -127. Bit 0
+  // is forced from the difference itself, beside the saturation and not after
+  // it, because the error stage has the least room on the slower kit.
+  logic floor0;
+  logic floor1;
+
+  assign floor0 = difference0[LEVEL_WIDTH-1] & (~difference0[LEVEL_WIDTH-2] | (difference0[LEVEL_WIDTH-3:0] == '0));
+  assign floor1 = difference1[LEVEL_WIDTH-1] & (~difference1[LEVEL_WIDTH-2] | (difference1[LEVEL_WIDTH-3:0] == '0));
+  assign error0[ERROR_WIDTH-1:1] = overflow0 ? {difference0[LEVEL_WIDTH-1], {(ERROR_WIDTH-2){~difference0[LEVEL_WIDTH-1]}}} : difference0[ERROR_WIDTH-1:1];
+  assign error1[ERROR_WIDTH-1:1] = overflow1 ? {difference1[LEVEL_WIDTH-1], {(ERROR_WIDTH-2){~difference1[LEVEL_WIDTH-1]}}} : difference1[ERROR_WIDTH-1:1];
+  assign error0[0] = (overflow0 ? ~difference0[LEVEL_WIDTH-1] : difference0[0]) | floor0;
+  assign error1[0] = (overflow1 ? ~difference1[LEVEL_WIDTH-1] : difference1[0]) | floor1;
 
   // Output registers
   logic                   out_valid_register;
