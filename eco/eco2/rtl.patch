--- a/rtl/beam_input.sv
+++ b/rtl/beam_input.sv
@@ -154,6 +154,7 @@
   logic        receive_take;
   logic [7:0]  take_start_address;
   logic        receiving;
+  logic        receive_ended;
   logic        mark_threshold;
   logic        mark_complete;
   logic [7:0]  complete_end_address;
@@ -229,6 +230,7 @@
   logic is_sof;
   logic is_body;
   logic sof_go;
+  logic frame_ending;
   logic body_keep;
   logic body_emit;
   logic body_go;
@@ -257,22 +259,28 @@
   assign threshold_symbol = received_symbols == 7'd89
                          && ((received_cus == 11'd0 && receive_length == 11'd1) || received_cus == 11'd1);
 
+  // A frame has ended once the next in_sof waits in main, whether or not that frame's descriptor
+  // is in. Waiting for the descriptor would hold a short frame back, and with the queue full it
+  // would never start.
+  assign frame_ending = is_sof & receiving & ~receive_ended & (~pair_valid | word_space);
+
   assign input_advance = walk;
   assign receive_take = sof_go;
   assign take_start_address = word_pointer + {7'd0, pair_valid};
-  assign mark_complete = sof_go & receiving & ~discard_now;
+  assign mark_complete = frame_ending & ~discard_now;
   assign complete_end_address = take_start_address;
   assign complete_odd = pair_valid;
   assign mark_threshold = body_go & body_keep & threshold_symbol;
 
-  // words out: a frame's odd last symbol leaves alone when the next frame starts
-  assign word_valid = (sof_go & pair_valid) | (body_go & body_emit);
+  // words out: a frame's odd last symbol leaves alone as the frame ends
+  assign word_valid = (frame_ending & pair_valid) | (body_go & body_emit);
   assign word_address = word_pointer[6:0];
   assign word_data = is_sof ? {32'd0, pair_data} : {main_data, pair_data};
 
   always_ff @(posedge clk) begin
     if (rst) begin
       receiving <= 1'b0;
+      receive_ended <= 1'b0;
       discarding <= 1'b0;
       receive_length <= '0;
       received_cus <= '0;
@@ -294,6 +302,7 @@
 
       if (sof_go) begin
         receiving <= 1'b1;
+        receive_ended <= 1'b0;
         discarding <= input_closed;
         receive_length <= input_length;
         received_cus <= '0;
@@ -313,7 +322,10 @@
         if (body_go & receiving & frame_full) begin
           long_counted <= 1'b1;
         end
-        if (discard_now) begin
+        if (frame_ending) begin
+          receive_ended <= 1'b1;
+        end
+        if (discard_now | frame_ending) begin
           pair_valid <= 1'b0;
         end else if (body_keep & body_go) begin
           pair_valid <= ~pair_valid;
--- a/rtl/frame_queue.sv
+++ b/rtl/frame_queue.sv
@@ -307,6 +307,7 @@
 
   // reader state
   logic                     playing;
+  logic                     starting;
   logic                     playing_dummy;
   logic [3:0]               play_sequence;
   logic [3:0]               played_count;
@@ -357,14 +358,17 @@
   assign frame_end = slot_data & slot_last & playing & frame_cus_left == '0;
   assign head_has_symbols = ~head_dummy & head_length != '0;
 
-  assign head_pop = ~cut & (start_frame | drop_frame);
+  // A started frame leaves the head of the queue, and is counted, only with its first slot. An anchor
+  // cut in that slot leaves it at the head for the new superframe, since it has sent nothing.
+  assign head_pop = (starting & ~cut) | (~cut & drop_frame);
   assign head_close = ~cut & drop_frame;
-  assign close_frame = playing & (cut | frame_end);
+  assign close_frame = playing & ((cut & ~starting) | frame_end);
   assign close_index = frame_index;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       playing <= 1'b0;
+      starting <= 1'b0;
       playing_dummy <= 1'b0;
       play_sequence <= '0;
       played_count <= '0;
@@ -385,6 +389,7 @@
       dropped_event <= 1'b0;
     end else begin
       frame_busy <= playing & frame_cus_left != '0;
+      starting <= ~cut & start_frame & head_valid;
       near_end <= playing_symbols & frame_cus_left == '0 & need_word >= 6'd41;
       near_end_sequence <= play_sequence;
 
@@ -435,10 +440,13 @@
         short_counted <= 1'b0;
         if (~head_dummy) begin
           play_sequence <= played_count;
-          played_count <= played_count + 4'd1;
         end
       end
 
+      if (starting & ~cut & ~playing_dummy) begin
+        played_count <= played_count + 4'd1;
+      end
+
       if (~cut & drop_frame & head_has_symbols) begin
         played_count <= played_count + 4'd1;
       end
