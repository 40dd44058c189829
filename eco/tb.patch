diff --git a/tb/kamchatka_model_pkg.sv b/tb/kamchatka_model_pkg.sv
index fad1bd2..5de598d 100644
--- a/tb/kamchatka_model_pkg.sv
+++ b/tb/kamchatka_model_pkg.sv
@@ -49,6 +49,7 @@ package kamchatka_model_pkg;
     int radius_scale;
     int line_count;
     int sample_words;
+    bit end_on_flag;
   } sector_geometry;
 
   typedef struct {
@@ -115,6 +116,7 @@ package kamchatka_model_pkg;
     g.radius_scale = int'(word1[47:32]);
     g.line_count = int'(word1[54:48]) + 1;
     g.sample_words = (word1[61:56] > 6'd31) ? 32 : int'(word1[61:56]) + 1;
+    g.end_on_flag = word1[62];
     return g;
   endfunction
 
@@ -127,19 +129,31 @@ package kamchatka_model_pkg;
     return word;
   endfunction
 
-  function automatic bit [63:0] geometry_word1(int radius_start, int radius_scale, int line_count, int sample_words);
+  function automatic bit [63:0] geometry_word1(int radius_start, int radius_scale, int line_count, int sample_words,
+                                               bit end_on_flag = 0);
     bit [63:0] word;
     word[23:0] = 24'(radius_start);
     word[47:32] = 16'(radius_scale);
     word[54:48] = 7'(line_count - 1);
     word[61:56] = 6'(sample_words - 1);
+    word[62] = end_on_flag;
     return word;
   endfunction
 
+  function automatic bit [63:0] line_header(int line, bit start, int words, bit end_flag = 0);
+    bit [63:0] header;
+    header = {TYPE_LINE, 56'd0};
+    header[6:0] = 7'(line);
+    header[8] = start;
+    header[9] = end_flag;
+    header[24:16] = 9'(words * 8);
+    return header;
+  endfunction
+
   function automatic string geometry_text(sector_geometry g);
-    return $sformatf("apex (%0d,%0d) angle %0d scale %0d radius %0d scale %0d, %0d lines of %0d words",
+    return $sformatf("apex (%0d,%0d) angle %0d scale %0d radius %0d scale %0d, %0d lines of %0d words%s",
                      g.apex_x, g.apex_y, g.angle_start, g.line_scale, g.radius_start, g.radius_scale,
-                     g.line_count, g.sample_words);
+                     g.line_count, g.sample_words, g.end_on_flag ? ", end on flag" : "");
   endfunction
 
   function automatic pixel_position locate(sector_geometry g, int x, int y);
@@ -225,6 +239,7 @@ package kamchatka_model_pkg;
     parse_state_t parse;
     int beat;
     int line_index;
+    bit line_flag;
     bit line_active;
     int line_words;
     int target;
@@ -296,9 +311,17 @@ package kamchatka_model_pkg;
       buffer_geometry[writer][1] = pending[1];
     endfunction
 
+    // with end_on_flag in the buffer's copy the frame-end flag ends the frame,
+    // otherwise its line line_count - 1
+    function bit frame_ends();
+      sector_geometry g;
+      g = geometry_of(writer);
+      return g.end_on_flag ? line_flag : line_index == g.line_count - 1;
+    endfunction
+
     function void finish_line();
       frame_image image;
-      if (line_active && line_index == geometry_of(writer).line_count - 1) begin
+      if (line_active && frame_ends()) begin
         state[writer] = BUFFER_COMPLETE;
         image = new();
         for (int l = 0; l < LINES; l++) begin
@@ -424,6 +447,7 @@ package kamchatka_model_pkg;
           case (data[63:56])
             TYPE_LINE: begin
               line_index = int'(data[6:0]);
+              line_flag = data[9];
               line_words = (data[24:19] == 0) ? WORDS : int'(data[24:19]);
               if (data[8]) begin
                 start_frame();
diff --git a/tb/kamchatka_tb.sv b/tb/kamchatka_tb.sv
index b323bb1..34eb6f3 100644
--- a/tb/kamchatka_tb.sv
+++ b/tb/kamchatka_tb.sv
@@ -49,6 +49,7 @@ module kamchatka_tb;
 
   localparam int PIXELS_PER_FRAME = IMAGE_WIDTH * IMAGE_HEIGHT;
   localparam int LINE_PERIOD_NUMERATOR = 833333;
+  localparam int FLAG_ROWS = 24;
 
   typedef struct {
     bit [63:0] data;
@@ -85,6 +86,9 @@ module kamchatka_tb;
   sector_geometry single_geometry;
   sector_geometry far_geometry;
   sector_geometry near_geometry;
+  sector_geometry flag_geometry;
+  sector_geometry sweep_geometry;
+  sector_geometry nine_geometry;
 
   // table contents
   int range_values [128];
@@ -127,6 +131,7 @@ module kamchatka_tb;
   int bursts_seen = 0;
   int burst_shortest = 0;
   bit check_pixels = 1;
+  int check_rows = IMAGE_HEIGHT;
   bit prompt_check = 0;
   frame_image shown;
   int frame_beat = 0;
@@ -256,9 +261,9 @@ module kamchatka_tb;
 
   function automatic sector_geometry make_geometry(int apex_x, int apex_y, int angle_start, int line_scale,
                                                    int radius_start, int radius_scale, int line_count,
-                                                   int sample_words);
+                                                   int sample_words, bit end_on_flag = 0);
     return decode_geometry(geometry_word0(apex_x, apex_y, angle_start, line_scale),
-                           geometry_word1(radius_start, radius_scale, line_count, sample_words));
+                           geometry_word1(radius_start, radius_scale, line_count, sample_words, end_on_flag));
   endfunction
 
   // input packets
@@ -305,7 +310,7 @@ module kamchatka_tb;
   task automatic send_geometry(sector_geometry g);
     push({TYPE_CONFIG, 52'd0, 4'(TARGET_GEOMETRY)}, 0);
     push(geometry_word0(g.apex_x, g.apex_y, g.angle_start, g.line_scale), 0);
-    push(geometry_word1(g.radius_start, g.radius_scale, g.line_count, g.sample_words), 1);
+    push(geometry_word1(g.radius_start, g.radius_scale, g.line_count, g.sample_words, g.end_on_flag), 1);
   endtask
 
   task automatic send_table(int target);
@@ -349,12 +354,10 @@ module kamchatka_tb;
     send_gain(gain);
   endtask
 
-  task automatic send_line_beats(int pattern, int frame, int line, bit start, int words, int beats_sent);
+  task automatic send_line_beats(int pattern, int frame, int line, bit start, int words, int beats_sent,
+                                 bit end_flag = 0);
     bit [63:0] header;
-    header = {TYPE_LINE, 56'd0};
-    header[6:0] = 7'(line);
-    header[8] = start;
-    header[24:16] = 9'(words * 8);
+    header = line_header(line, start, words, end_flag);
     header[18:16] = 3'(line);
     push(header, beats_sent == 0);
     for (int w = 0; w < beats_sent; w++) begin
@@ -362,8 +365,8 @@ module kamchatka_tb;
     end
   endtask
 
-  task automatic send_line(int pattern, int frame, int line, bit start, int words);
-    send_line_beats(pattern, frame, line, start, words, words);
+  task automatic send_line(int pattern, int frame, int line, bit start, int words, bit end_flag = 0);
+    send_line_beats(pattern, frame, line, start, words, words, end_flag);
   endtask
 
   task automatic send_frame(int pattern, int frame, sector_geometry g);
@@ -602,7 +605,7 @@ module kamchatka_tb;
       return;
     end
 
-    if (check_pixels) begin
+    if (check_pixels && row < check_rows) begin
       for (int p = 0; p < 4; p++) begin
         trace = model.render(shown, 4 * column + p, row);
         value = int'(m_axis_tdata[8 * p +: 8]);
@@ -888,7 +891,7 @@ module kamchatka_tb;
     word1[31:24] = 8'hff;
     word1[55] = 1;
     word1[61:56] = 6'd63;
-    word1[63:62] = 2'b11;
+    word1[63] = 1;
     push({TYPE_CONFIG, 52'hfffffffffffff, 4'(TARGET_GEOMETRY)}, 0);
     push(geometry_word0(example_geometry.apex_x, example_geometry.apex_y, example_geometry.angle_start,
                         example_geometry.line_scale), 0);
@@ -1600,6 +1603,359 @@ module kamchatka_tb;
     report_coverage("workload");
   endtask
 
+  // frame-end flag
+
+  // lines first to last in arrival order, the frame-start flag on the first
+  // and the frame-end flag on flag_line
+  task automatic send_sweep(int frame, sector_geometry g, int first, int last, bit start, int flag_line);
+    int step;
+    step = (last >= first) ? 1 : -1;
+    for (int l = first; l != last + step; l += step) begin
+      send_line(PATTERN_TEXTURE, frame, l, start && l == first, g.sample_words, l == flag_line);
+    end
+  endtask
+
+  task automatic new_epoch(sector_geometry g);
+    reset_dut(3);
+    send_sync();
+    send_geometry(g);
+  endtask
+
+  // a frame that completes while the sequencer idles is shown at once
+  task automatic expect_shown(int number, string what, longint limit = 40000);
+    longint start;
+    start = cycle;
+    while (shown == null || shown.number != number || frame_beat < check_rows * BEATS_PER_ROW) begin
+      @(posedge clk);
+      if (cycle - start > limit) begin
+        fail($sformatf("%s: acoustic frame %0d not shown within %0d cycles (%0d completed)", what, number, limit,
+                       model.frames_completed));
+      end
+    end
+    for (int l = 0; l < shown.geometry.line_count - 1; l++) begin
+      if (!line_window_seen[l]) begin
+        fail($sformatf("%s: no checked window at line %0d", what, l));
+      end
+    end
+    $display("%s: acoustic frame %0d shown, rows 0 to %0d match the model", what, number, check_rows - 1);
+  endtask
+
+  // no frame may be shown while the sequencer idles and no frame has ended
+  task automatic expect_idle(string what, bit filling);
+    wait_input_done(20000);
+    if (frame_beat != 0 || model.complete_frames.size() > 0) begin
+      fail($sformatf("%s: bench error, a frame is shown or due", what));
+    end
+    if ((model.state[model.writer] == BUFFER_FILLING) != filling) begin
+      fail($sformatf("%s: bench model %s a filling frame", what, filling ? "holds no" : "holds"));
+    end
+    repeat (600) begin
+      @(posedge clk);
+      if (m_axis_tvalid) begin
+        fail($sformatf("%s: a frame is shown, but no frame has ended", what));
+      end
+    end
+    $display("%s: nothing shown", what);
+  endtask
+
+  // the geometry word and the header after it are taken at consecutive edges
+  task automatic send_geometry_then_start(sector_geometry g, int frame, int line);
+    wait_input_done(1000);
+    accept_cycles.delete();
+    accept_watch = inputs_accepted;
+    send_geometry(g);
+    send_line(PATTERN_TEXTURE, frame, line, 1, g.sample_words, 1);
+    wait_input_done(1000);
+    accept_watch = -1;
+    if (accept_cycles.size() < 4 || accept_cycles[3] != accept_cycles[2] + 1) begin
+      fail("geometry word 1 and the frame-start header not taken at consecutive edges");
+    end
+  endtask
+
+  task automatic run_frame_end();
+    int number;
+    prompt_check = 1;
+    check_rows = FLAG_ROWS;
+    configure(flag_geometry, 8'h24);
+
+    // reversed frame
+    number = model.frames_completed;
+    send_sweep(0, flag_geometry, 7, 1, 1, -1);
+    expect_idle("frame_end: reversed frame, lines 7 to 1", 1);
+    send_line(PATTERN_TEXTURE, 0, 0, 0, flag_geometry.sample_words, 1);
+    expect_shown(number, "frame_end: reversed frame, flag on line 0");
+
+    // one-line frame
+    new_epoch(flag_geometry);
+    number = model.frames_completed;
+    send_line(PATTERN_TEXTURE, 1, 3, 1, flag_geometry.sample_words, 1);
+    expect_shown(number, "frame_end: one-line frame, flag on frame-start line 3");
+
+    // flags ignored with end_on_flag clear
+    new_epoch(sweep_geometry);
+    number = model.frames_completed;
+    send_sweep(2, sweep_geometry, 0, 6, 1, 0);
+    send_line(PATTERN_TEXTURE, 2, 3, 0, sweep_geometry.sample_words, 1);
+    expect_idle("frame_end: end_on_flag clear, flags on lines 0 and 3", 1);
+    send_line(PATTERN_TEXTURE, 2, 7, 0, sweep_geometry.sample_words);
+    expect_shown(number, "frame_end: end_on_flag clear, frame ended by line 7");
+    report_coverage("frame_end");
+  endtask
+
+  task automatic run_frame_end_rules();
+    int number;
+    prompt_check = 1;
+    check_rows = FLAG_ROWS;
+    configure(flag_geometry, 8'h24);
+
+    // known content in the writer's buffer
+    // the store's content after power-up is unknown, and the first epoch
+    // reads lines that it does not write
+    number = model.frames_completed;
+    send_sweep(9, flag_geometry, 0, 7, 1, 7);
+    expect_shown(number, "frame_end_rules: frame that fills the writer's buffer");
+    new_epoch(flag_geometry);
+
+    // dropped flagged line, no frame started
+    send_line(PATTERN_TEXTURE, 10, 2, 0, flag_geometry.sample_words, 1);
+    expect_idle("frame_end_rules: flagged line with no frame started", 0);
+    number = model.frames_completed;
+    send_line(PATTERN_TEXTURE, 11, 5, 1, flag_geometry.sample_words, 1);
+    expect_shown(number, "frame_end_rules: one-line frame after it, line 2 unwritten");
+
+    // flag on a line index at or above the line count
+    new_epoch(flag_geometry);
+    number = model.frames_completed;
+    send_sweep(12, flag_geometry, 0, 6, 1, -1);
+    send_line(PATTERN_TEXTURE, 12, 8, 0, flag_geometry.sample_words, 1);
+    expect_shown(number, "frame_end_rules: flag on line 8 of 8");
+    new_epoch(nine_geometry);
+    number = model.frames_completed;
+    send_line(PATTERN_TEXTURE, 13, 4, 1, nine_geometry.sample_words, 1);
+    expect_shown(number, "frame_end_rules: line 8 of that frame read by a 9-line frame");
+
+    // flag on a short packet
+    new_epoch(flag_geometry);
+    number = model.frames_completed;
+    send_sweep(14, flag_geometry, 7, 4, 1, -1);
+    send_sweep(14, flag_geometry, 2, 0, 0, -1);
+    send_line_beats(PATTERN_TEXTURE, 14, 3, 0, flag_geometry.sample_words, 1, 1);
+    expect_shown(number, "frame_end_rules: flag on a packet of 1 of 4 words");
+
+    // flag on a header with tlast
+    new_epoch(flag_geometry);
+    number = model.frames_completed;
+    send_sweep(15, flag_geometry, 7, 1, 1, -1);
+    push(line_header(0, 0, flag_geometry.sample_words, 1), 1);
+    expect_shown(number, "frame_end_rules: flag on a line header with tlast");
+    new_epoch(flag_geometry);
+    number = model.frames_completed;
+    push(line_header(6, 1, flag_geometry.sample_words, 1), 1);
+    expect_shown(number, "frame_end_rules: flag on a frame-start header with tlast");
+
+    // line line_count - 1 without the flag
+    new_epoch(flag_geometry);
+    number = model.frames_completed;
+    send_sweep(16, flag_geometry, 0, 7, 1, -1);
+    expect_idle("frame_end_rules: lines 0 to 7 without the flag", 1);
+    send_line(PATTERN_TEXTURE, 17, 3, 0, flag_geometry.sample_words, 1);
+    expect_shown(number, "frame_end_rules: line 3 again with the flag");
+
+    // frame-start line before the flag, end_on_flag set then clear
+    new_epoch(flag_geometry);
+    number = model.frames_completed;
+    send_sweep(18, flag_geometry, 7, 4, 1, -1);
+    send_geometry(sweep_geometry);
+    send_sweep(19, sweep_geometry, 0, 2, 1, 2);
+    expect_idle("frame_end_rules: partial frame abandoned, new frame with end_on_flag clear and a flag on line 2", 1);
+    send_sweep(19, sweep_geometry, 3, 7, 0, -1);
+    expect_shown(number, "frame_end_rules: new frame ended by line 7");
+
+    // and clear then set
+    new_epoch(sweep_geometry);
+    number = model.frames_completed;
+    send_sweep(20, sweep_geometry, 0, 3, 1, -1);
+    send_geometry(flag_geometry);
+    send_line(PATTERN_TEXTURE, 21, 7, 1, flag_geometry.sample_words);
+    expect_idle("frame_end_rules: partial frame abandoned, new frame with end_on_flag set after line 7", 1);
+    send_sweep(21, flag_geometry, 6, 0, 0, 0);
+    expect_shown(number, "frame_end_rules: new frame ended by the flag on line 0");
+
+    // geometry write while filling, end_on_flag set kept
+    new_epoch(flag_geometry);
+    number = model.frames_completed;
+    send_sweep(22, flag_geometry, 7, 4, 1, -1);
+    send_geometry(sweep_geometry);
+    send_sweep(22, flag_geometry, 3, 0, 0, 0);
+    expect_shown(number, "frame_end_rules: end_on_flag cleared while filling, frame ended by the flag");
+
+    // and end_on_flag clear kept
+    new_epoch(sweep_geometry);
+    number = model.frames_completed;
+    send_sweep(23, sweep_geometry, 0, 3, 1, -1);
+    send_geometry(flag_geometry);
+    send_sweep(23, sweep_geometry, 4, 6, 0, 5);
+    expect_idle("frame_end_rules: end_on_flag set while filling, flag on line 5", 1);
+    send_line(PATTERN_TEXTURE, 23, 7, 0, sweep_geometry.sample_words);
+    expect_shown(number, "frame_end_rules: end_on_flag set while filling, frame ended by line 7");
+
+    // geometry word just before a frame-start header
+    new_epoch(sweep_geometry);
+    number = model.frames_completed;
+    send_geometry_then_start(flag_geometry, 24, 5);
+    expect_shown(number, "frame_end_rules: end_on_flag set by the word before a flagged frame-start line");
+    new_epoch(flag_geometry);
+    number = model.frames_completed;
+    send_geometry_then_start(sweep_geometry, 25, 0);
+    expect_idle("frame_end_rules: end_on_flag cleared by the word before a flagged frame-start line", 1);
+    send_sweep(25, sweep_geometry, 1, 7, 0, -1);
+    expect_shown(number, "frame_end_rules: that frame ended by line 7");
+    report_coverage("frame_end_rules");
+  endtask
+
+  // the internal reset asserts once that many beats of the flagged packet are taken
+  task automatic cut_flagged_line(int frame, int line, bit start, int beat, ref bit cut_seen [5]);
+    longint target;
+    int completed;
+    int cut;
+    completed = model.frames_completed;
+    target = beats_pushed;
+    send_line(PATTERN_TEXTURE, frame, line, start, flag_geometry.sample_words, 1);
+    reset_at_beat(target + beat - 2, 3 + $urandom_range(0, 3));
+    if (model.frames_completed != completed) begin
+      fail($sformatf("flagged line of frame %0d not cut by the reset", frame));
+    end
+    cut = int'(reset_accept_mark - target);
+    if (cut >= 0 && cut < 5) begin
+      cut_seen[cut] = 1;
+    end
+
+    // the detection block finishes the cut packet, then synchronizes
+    send_sync();
+    send_geometry(flag_geometry);
+    expect_idle($sformatf("frame_end_resets: flagged line %0d cut after %0d beats", line, cut), 0);
+  endtask
+
+  task automatic run_frame_end_resets();
+    int number;
+    int covered;
+    bit cut_seen [5];
+    bit start_seen [5];
+    prompt_check = 1;
+    check_rows = FLAG_ROWS;
+    configure(flag_geometry, 8'h24);
+    wait_input_done(10000);
+
+    // flagged line cut by a reset
+    for (int j = 0; j < 5; j++) begin
+      cut_seen[j] = 0;
+      start_seen[j] = 0;
+    end
+    for (int j = 0; j < 5; j++) begin
+      send_sweep(30 + j, flag_geometry, 7, 1, 1, -1);
+      cut_flagged_line(30 + j, 0, 0, j, cut_seen);
+    end
+    for (int j = 0; j < 5; j++) begin
+      send_sync();
+      send_sync();
+      cut_flagged_line(35 + j, 3, 1, j, start_seen);
+    end
+    covered = 0;
+    for (int j = 0; j < 5; j++) begin
+      covered += cut_seen[j] + start_seen[j];
+    end
+    if (covered < 10) begin
+      fail($sformatf("resets cut the flagged packets at only %0d of 10 beats", covered));
+    end
+    number = model.frames_completed;
+    send_sweep(40, flag_geometry, 7, 0, 1, 0);
+    expect_shown(number, "frame_end_resets: whole frame after the cuts");
+
+    // reset between the flag and the swap
+    new_epoch(flag_geometry);
+    number = model.frames_completed;
+    send_sweep(41, flag_geometry, 7, 0, 1, 0);
+    expect_shown(number, "frame_end_resets: frame shown before the reset");
+    send_sweep(42, flag_geometry, 0, 7, 1, 7);
+    send_line(PATTERN_TEXTURE, 43, 2, 1, flag_geometry.sample_words, 1);
+    wait_cycles(300);
+    if (!held_active || s_axis_tready || model.frames_completed != number + 2) begin
+      fail("flagged frame-start line not held after the flag ended the next frame");
+    end
+    reset_dut(3);
+    send_sync();
+    expect_idle("frame_end_resets: reset between the flag and the swap, the complete frame lost", 0);
+    send_geometry(flag_geometry);
+    number = model.frames_completed;
+    send_line(PATTERN_TEXTURE, 44, 6, 1, flag_geometry.sample_words, 1);
+    expect_shown(number, "frame_end_resets: one-line frame after the reset");
+    report_coverage("frame_end_resets");
+  endtask
+
+  // with two buffers a strict alternation keeps each buffer in one mode, so
+  // frame 2 also follows an abandoned frame of the other mode in its buffer
+  task automatic run_frame_end_alternate();
+    int number;
+    longint mark;
+    prompt_check = 1;
+    check_rows = FLAG_ROWS;
+    configure(flag_geometry, 8'h24);
+    number = model.frames_completed;
+
+    // frame 0 reversed, end_on_flag set
+    send_sweep(50, flag_geometry, 7, 0, 1, 0);
+
+    // frame 1 forward, end_on_flag clear, a flag on line 2
+    send_geometry(sweep_geometry);
+    send_sweep(51, sweep_geometry, 0, 7, 1, 2);
+
+    // flagged line dropped while frame 1 waits for the swap
+    send_line(PATTERN_TEXTURE, 52, 5, 0, sweep_geometry.sample_words, 1);
+    expect_shown(number, "frame_end_alternate: frame 0, reversed, end_on_flag set");
+    expect_shown(number + 1, "frame_end_alternate: frame 1, forward, end_on_flag clear", 900000);
+
+    // the writer's buffer is now empty and its copy still has end_on_flag set
+    // from frame 0, so a flagged line there must not end a frame
+    send_line(PATTERN_TEXTURE, 53, 6, 0, flag_geometry.sample_words, 1);
+
+    // frame 2 reversed, end_on_flag set, abandons a partial frame with it clear
+    send_sweep(54, sweep_geometry, 0, 5, 1, -1);
+    send_geometry(flag_geometry);
+    send_sweep(55, flag_geometry, 7, 0, 1, 0);
+    wait_cycles(300);
+    if (beats.size() > 0 || s_axis_tvalid) begin
+      fail("frame 2 held after a dropped flagged line, although no frame was complete");
+    end
+    if (model.frames_completed != number + 3) begin
+      fail("bench model did not complete frame 2");
+    end
+
+    // frame 3 is a flagged frame-start header with tlast, held until the swap
+    // and complete as it starts
+    push(line_header(4, 1, flag_geometry.sample_words, 1), 1);
+    wait_cycles(100);
+    if (!held_active || s_axis_tready) begin
+      fail("flagged frame-start line of frame 3 not held while frame 2 waited");
+    end
+
+    // and the next frame-start line waits for frame 3
+    send_line(PATTERN_TEXTURE, 57, 2, 1, flag_geometry.sample_words);
+    expect_shown(number + 2, "frame_end_alternate: frame 2, reversed, end_on_flag set", 900000);
+    if (model.frames_completed != number + 4) begin
+      fail("bench model did not complete frame 3");
+    end
+    if (!held_active || s_axis_tready || beats.size() == 0) begin
+      fail("frame-start line after frame 3 not held");
+    end
+    mark = inputs_accepted;
+    wait_cycles(2000);
+    if (inputs_accepted != mark || s_axis_tready) begin
+      fail("frame-start line after frame 3 taken while frame 3 waited");
+    end
+    $display("frame_end_alternate: frame 3 taken after the swap and complete, the next frame-start line held");
+    report_coverage("frame_end_alternate");
+  endtask
+
   // main
   initial begin
     test_name = "basic";
@@ -1611,6 +1967,8 @@ module kamchatka_tb;
       "swap": watchdog_cycles = 1900000;
       "workload": watchdog_cycles = 1000000;
       "r6", "resets", "config_reset": watchdog_cycles = 300000;
+      "frame_end", "frame_end_rules", "frame_end_resets": watchdog_cycles = 1000000;
+      "frame_end_alternate": watchdog_cycles = 1800000;
       default: watchdog_cycles = 200000;
     endcase
 
@@ -1624,6 +1982,9 @@ module kamchatka_tb;
     single_geometry = make_geometry(512, -20, -8192, 0, 0, 20000, 1, 1);
     far_geometry = make_geometry(512, -30000, -200, 65535, 790346, 65535, 13, 32);
     near_geometry = make_geometry(512, -600, -7424, 17900, 15700, 65535, 128, 32);
+    flag_geometry = make_geometry(512, -40, -8192, 1024, 1054, 65535, 8, 4, 1);
+    sweep_geometry = make_geometry(512, -40, -8192, 1024, 1054, 65535, 8, 4);
+    nine_geometry = make_geometry(512, -40, -8192, 1024, 1054, 65535, 9, 4, 1);
     make_spatial(0, 0.9);
     make_spatial(1, 1.2);
     make_intensity(12.0, 64);
@@ -1649,6 +2010,14 @@ module kamchatka_tb;
       "config_reset": run_config_reset();
       "swap": run_swap();
       "workload": run_workload();
+      "frame_end": begin
+        run_frame_end();
+        reset_dut(3);
+        run_frame_end_resets();
+      end
+      "frame_end_rules": run_frame_end_rules();
+      "frame_end_resets": run_frame_end_resets();
+      "frame_end_alternate": run_frame_end_alternate();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
