--- a/rtl/lane/jdec_huff_decoder.sv
+++ b/rtl/lane/jdec_huff_decoder.sv
@@ -362,8 +362,10 @@
   end
 
   // errors in the order a serial decoder meets them
-  assign code_error_c = no_match_c || (!short_code_c && value_error_c);
-  assign short_error = !no_match_c && (short_code_c || (!value_error_c && win_over));
+  // Past the interval's data the window pads with ones, which no code matches, so a no-match that reached
+  // the padding is short data and not a bad code.
+  assign code_error_c = !short_code_c && (no_match_c || value_error_c);
+  assign short_error = short_code_c || (!no_match_c && !value_error_c && win_over);
   assign any_error = symbol_c && (code_error_c || short_error);
   assign interval_end = symbol_c && block_end_c && (blocks_left == 20'd1);
   assign item_out = symbol_c && (dc_c || coefficient_c) && !any_error;
