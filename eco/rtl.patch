--- a/rtl/mdr_config_parser.sv
+++ b/rtl/mdr_config_parser.sv
@@ -42,7 +42,7 @@
   assign width_write = config_beat & (address == 8'h01) & (value[1:0] == 2'd0) & (value[10:0] >= 11'd32) & (value[10:0] <= 11'd1024);
   assign leak_write = config_beat & (address == 8'h02) & (value[2:0] >= 3'd1) & (value[2:0] <= 3'd5);
   assign gain_write = config_beat & (address == 8'h03);
-  assign floor_write = config_beat & (address == 8'h04);
+  assign floor_write = config_beat & (address == 8'h04) & (value != 16'd0);
   assign commit = config_beat & beat_last;
 
   // staging with this beat's write
@@ -83,7 +83,7 @@
       if (merged[2])
         gain <= merged_gain;
       if (merged[3])
-        noise_floor <= (merged_floor == 16'd0) ? 16'd1 : merged_floor;
+        noise_floor <= merged_floor;
     end
   end
 
