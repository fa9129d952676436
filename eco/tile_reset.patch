--- a/rtl/pqs_notch.sv
+++ b/rtl/pqs_notch.sv
@@ -62,9 +62,18 @@
     end
   end
 
-  // Release the reset and open the clamps in test mode, so scan loads are neither cleared nor
-  // clamped while these flops shift
-  assign tile_rst_n = !reset_hold | test_mode;
+  // Keep test_mode's inverse as a net of its own
+  // Synthesis then builds the tile reset as an AND-OR whose core reset input a low test_mode
+  // blocks. Built as one OA222 with a consensus term, it left the timer a path from the core reset
+  // to each tile at the functional period, which no functional input can sensitize.
+  (* keep *) logic test_mode_n;
+
+  // Follow the core reset in test mode, so that one core reset empties the tiles and the top, and
+  // a scan load is left alone while the core reset is released
+  assign test_mode_n = !test_mode;
+  assign tile_rst_n = (test_mode & rst_n) | (test_mode_n & !reset_hold);
+
+  // Open the clamps in test mode, so scan loads are not clamped while these flops shift
   assign clamp_enable = clamp_open | test_mode;
   assign clamp_iso_n = clamp_enable;
 
