--- a/rtl/mdr_config_parser.sv
+++ b/rtl/mdr_config_parser.sv
@@ -8,6 +8,7 @@
   input  logic        beat_last,
   input  logic [7:0]  address,
   input  logic [15:0] value,
+  input  logic [3:0]  value_nonzero,
   output logic [10:0] width,
   output logic [2:0]  leak,
   output logic [7:0]  gain,
@@ -42,7 +43,7 @@
   assign width_write = config_beat & (address == 8'h01) & (value[1:0] == 2'd0) & (value[10:0] >= 11'd32) & (value[10:0] <= 11'd1024);
   assign leak_write = config_beat & (address == 8'h02) & (value[2:0] >= 3'd1) & (value[2:0] <= 3'd5);
   assign gain_write = config_beat & (address == 8'h03);
-  assign floor_write = config_beat & (address == 8'h04);
+  assign floor_write = config_beat & (address == 8'h04) & (|value_nonzero);
   assign commit = config_beat & beat_last;
 
   // staging with this beat's write
@@ -83,7 +84,7 @@
       if (merged[2])
         gain <= merged_gain;
       if (merged[3])
-        noise_floor <= (merged_floor == 16'd0) ? 16'd1 : merged_floor;
+        noise_floor <= merged_floor;
     end
   end
 
--- a/rtl/mdr_input_stage.sv
+++ b/rtl/mdr_input_stage.sv
@@ -35,6 +35,7 @@
   logic        beat_last;
   logic        beat_user;
   logic [95:0] beat_data;
+  logic [3:0]  beat_value_nonzero;
   logic        config_beat;
   logic        pixel_beat;
   logic        line_beat;
@@ -101,6 +102,10 @@
   always_ff @(posedge gated_clk) begin
     if (load) begin
       beat_data <= s_axis_tdata;
+      beat_value_nonzero[0] <= (s_axis_tdata[19:16] != 4'd0);
+      beat_value_nonzero[1] <= (s_axis_tdata[23:20] != 4'd0);
+      beat_value_nonzero[2] <= (s_axis_tdata[27:24] != 4'd0);
+      beat_value_nonzero[3] <= (s_axis_tdata[31:28] != 4'd0);
       beat_last <= s_axis_tlast;
       beat_user <= s_axis_tuser;
     end
@@ -125,6 +130,7 @@
     .beat_last   (beat_last),
     .address     (beat_data[7:0]),
     .value       (beat_data[31:16]),
+    .value_nonzero (beat_value_nonzero),
     .width       (shadow_width),
     .leak        (shadow_leak),
     .gain        (shadow_gain),
