diff --git a/rtl/kamchatka_geometry.sv b/rtl/kamchatka_geometry.sv
index 0e4dafc..f753b75 100644
--- a/rtl/kamchatka_geometry.sv
+++ b/rtl/kamchatka_geometry.sv
@@ -25,6 +25,7 @@ module kamchatka_geometry
   logic [15:0] radius_scale;
   logic [6:0]  line_last;
   logic [4:0]  word_last;
+  logic        end_on_flag;
 
   logic first_clk;
   logic second_clk;
@@ -67,12 +68,14 @@ module kamchatka_geometry
       radius_scale <= '0;
       line_last <= '0;
       word_last <= '0;
+      end_on_flag <= 1'b0;
     end
     else begin
       radius_start <= word_data[23:0];
       radius_scale <= word_data[47:32];
       line_last <= word_data[54:48];
       word_last <= word_data[61] ? 5'd31 : word_data[60:56];
+      end_on_flag <= word_data[62];
     end
   end
 
@@ -84,6 +87,7 @@ module kamchatka_geometry
   assign pending.radius_scale = radius_scale;
   assign pending.line_last = line_last;
   assign pending.word_last = word_last;
+  assign pending.end_on_flag = end_on_flag;
 
   // buffer copies
   kamchatka_clock_gate u_copy_0_gate (
diff --git a/rtl/kamchatka_pkg.sv b/rtl/kamchatka_pkg.sv
index 66afd7c..777d8ff 100644
--- a/rtl/kamchatka_pkg.sv
+++ b/rtl/kamchatka_pkg.sv
@@ -47,6 +47,7 @@ package kamchatka_pkg;
   localparam logic [3:0] TARGET_GAIN = 4'd4;
 
   typedef struct packed {
+    logic end_on_flag;
     logic signed [15:0] apex_x;
     logic signed [15:0] apex_y;
     logic signed [15:0] angle_start;
diff --git a/rtl/kamchatka_stream_in.sv b/rtl/kamchatka_stream_in.sv
index 4858469..156c515 100644
--- a/rtl/kamchatka_stream_in.sv
+++ b/rtl/kamchatka_stream_in.sv
@@ -94,6 +94,10 @@ module kamchatka_stream_in
   logic [6:0]  line_index_now;
   logic        line_active_now;
   logic [6:0]  line_last_now;
+  logic        line_flag;
+  logic        line_flag_now;
+  logic        end_on_flag_now;
+  logic        line_end_match;
   logic        line_done;
 
   logic        write_go;
@@ -247,7 +251,14 @@ module kamchatka_stream_in
   assign line_index_now = header_now ? input_data[6:0] : line_index;
   assign line_active_now = header_now ? (input_data[8] || writer_state == BUFFER_FILLING) : line_active;
   assign line_last_now = frame_begin ? pending.line_last : writer_geometry.line_last;
-  assign line_done = input_valid && input_line_end && !input_stall && line_active_now && line_index_now == line_last_now;
+
+  // end of frame
+  // with end_on_flag set the frame ends at the line whose header carries the
+  // frame-end flag, and the line index plays no part
+  assign line_flag_now = header_now ? input_data[9] : line_flag;
+  assign end_on_flag_now = frame_begin ? pending.end_on_flag : writer_geometry.end_on_flag;
+  assign line_end_match = end_on_flag_now ? line_flag_now : line_index_now == line_last_now;
+  assign line_done = input_valid && input_line_end && !input_stall && line_active_now && line_end_match;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -260,6 +271,17 @@ module kamchatka_stream_in
     end
   end
 
+  // a held frame-start header stays in the input register, so the flag may
+  // be taken while it waits
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      line_flag <= 1'b0;
+    end
+    else if (header_now) begin
+      line_flag <= input_data[9];
+    end
+  end
+
   // buffer states
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
