--- a/tb/bowfin_sfa_tb.sv
+++ b/tb/bowfin_sfa_tb.sv
@@ -101,6 +101,7 @@
     int allin_time;
     int start_time;
     int ahead;
+    bit desc_held;
     int accepted[$];
 
     function new(int id, int length, bit dummy, int nsym, int stall_at, int stall_len);
@@ -444,6 +445,10 @@
   counter_event_t events[$];
   int underruns_seen[BEAMS];
 
+  // data CUs of a beam as the lanes showed them, by the frame in each, -1 for a dummy CU
+  bit record_cus[BEAMS];
+  int cu_frames[BEAMS][$];
+
   // copy window of the last SNAPSHOT with restart, or of the core reset before one
   int restart_first = -NEVER;
   int restart_last = -NEVER;
@@ -956,6 +961,8 @@
       endcase
       if (strict_fill && cu_kind[beam] != KIND_FRAME)
         fail($sformatf("beam %0d: data CU %0d carries no frame in the workload", beam, data_index));
+      if (record_cus[beam])
+        cu_frames[beam].push_back(cu_kind[beam] == KIND_FRAME ? current[beam].id : -1);
     end
     if (cu_kind[beam] == KIND_FRAME) begin
       frame_slot(beam, value, turns);
@@ -1117,7 +1124,7 @@
       desc_valid[b] = 1'b0;
       desc_length[11 * b +: 11] = 11'($urandom);
       desc_dummy[b] = 1'($urandom);
-      if (desc_plan[b].size() > 0 && $urandom_range(99, 0) >= desc_gap_pct[b]) begin
+      if (desc_plan[b].size() > 0 && !desc_plan[b][0].desc_held && $urandom_range(99, 0) >= desc_gap_pct[b]) begin
         offered_desc[b] = desc_plan[b][0];
         desc_valid[b] = 1'b1;
         desc_length[11 * b +: 11] = 11'(offered_desc[b].length);
@@ -2074,6 +2081,7 @@
     auto_on_time = 0;
     wait_position(HEADER + 450);
     snapshot_check("integrity drained");
+    check_short_end_from_next_sof();
   endtask
 
   // Every beam: a train of short frames at full rate, each ended at once by the next in_sof, so the end
@@ -2118,6 +2126,199 @@
     end
   endtask
 
+  // First slot of the first data CU that begins at or after cycle at: in the running superframe, or else
+  // CU 0 of the next
+  function automatic int data_cu_from(int at);
+    for (int unit = 0; unit < active.sf_cus; unit++) begin
+      int first = sf_start + HEADER + CU * unit;
+      if (first >= at && !is_pilot(active, unit))
+        return first;
+    end
+    return sf_start + sf_len + HEADER;
+  endfunction
+
+  function automatic string start_text(Frame f);
+    return f.start_time == NEVER ? "never started" : $sformatf("started at cycle %0d", f.start_time);
+  endfunction
+
+  function automatic string cu_text(int beam);
+    string text = "";
+    foreach (cu_frames[beam][k])
+      text = {text, cu_frames[beam][k] < 0 ? " -" : $sformatf(" %0d", cu_frames[beam][k])};
+    return text;
+  endfunction
+
+  task automatic wait_started(Frame f, int limit);
+    int give_up = cycle + limit;
+    while (f.start_time == NEVER && cycle < give_up)
+      @(posedge core_clk);
+  endtask
+
+  // Waits until a frame has sent all its slots
+  task automatic wait_sent(int beam, Frame f, int limit);
+    int give_up = cycle + limit;
+    wait_started(f, limit);
+    while (current[beam] == f && state[beam] != IDLE && cycle < give_up)
+      @(posedge core_clk);
+  endtask
+
+  // A one-CU frame of 17 symbols, DESC_DEPTH - 1 dummy descriptors and then the frame whose in_sof ends
+  // it. The descriptor queue is full before that frame's descriptor can go in, so the block must take the
+  // end of the short frame from the in_sof alone, or the beam stops for good.
+  task automatic short_end_with_full_queue(int beam);
+    Frame short_frame;
+    Frame next_frame;
+    int due = NEVER;
+    int give_up;
+    int first = -1;
+    bit in_order;
+
+    wait_position(HEADER + 10);
+    give_up = cycle + 300;
+    plan(beam, 1, 0, 17);
+    for (int k = 0; k < DESC_DEPTH - 1; k++)
+      plan(beam, 1, 1);
+    plan(beam, 1);
+    short_frame = desc_plan[beam][0];
+    next_frame = desc_plan[beam][DESC_DEPTH];
+    cu_frames[beam].delete();
+    record_cus[beam] = 1;
+
+    while (next_frame.accepted.size() == 0 && cycle < give_up)
+      @(posedge core_clk);
+    if (next_frame.accepted.size() == 0)
+      fail($sformatf("beam %0d: in_sof of frame %0d not taken after a short frame", beam, next_frame.id));
+    else
+      due = data_cu_from(next_frame.accepted[0] + MARGIN);
+
+    // three superframes bound the wait
+    wait_superframes(3);
+    record_cus[beam] = 0;
+    if (short_frame.start_time > due)
+      fail($sformatf("beam %0d: short frame %0d %s, expected the data CU at cycle %0d after the in_sof that ended it",
+                     beam, short_frame.id, start_text(short_frame), due));
+    if (next_frame.desc_time == NEVER)
+      fail($sformatf("beam %0d: descriptor of frame %0d never taken behind %0d dummy descriptors", beam,
+                     next_frame.id, DESC_DEPTH - 1));
+    if (next_frame.start_time == NEVER || state[beam] != IDLE)
+      fail($sformatf("beam %0d: frame %0d not sent within three superframes", beam, next_frame.id));
+    if (in_ready[beam] !== 1'b1 || desc_ready[beam] !== 1'b1)
+      fail($sformatf("beam %0d: in_ready %b and desc_ready %b three superframes after the short frame", beam,
+                     in_ready[beam], desc_ready[beam]));
+
+    // the short frame, one dummy CU for each dummy descriptor, then the next frame
+    foreach (cu_frames[beam][k])
+      if (first < 0 && cu_frames[beam][k] >= 0)
+        first = k;
+    in_order = first >= 0 && cu_frames[beam].size() >= first + DESC_DEPTH + 1;
+    for (int k = 0; in_order && k <= DESC_DEPTH; k++)
+      if (cu_frames[beam][first + k] != (k == 0 ? short_frame.id : (k == DESC_DEPTH ? next_frame.id : -1)))
+        in_order = 0;
+    if (!in_order)
+      fail($sformatf("beam %0d: data CUs carried%s, expected frame %0d, %0d dummy CUs and frame %0d", beam,
+                     cu_text(beam), short_frame.id, DESC_DEPTH - 1, next_frame.id));
+  endtask
+
+  // A 17-symbol frame whose next in_sof comes 60 cycles after it, with that frame's descriptor three CUs
+  // after the in_sof
+  task automatic short_end_before_descriptor(int beam);
+    Frame short_frame;
+    Frame next_frame;
+    int due = NEVER;
+    int give_up;
+
+    wait_position(HEADER + 10);
+    give_up = cycle + 300;
+    plan(beam, 1, 0, 17);
+    plan(beam, 1, 0, -1, 0, 60);
+    short_frame = desc_plan[beam][0];
+    next_frame = desc_plan[beam][1];
+    next_frame.desc_held = 1;
+
+    while (next_frame.accepted.size() == 0 && cycle < give_up)
+      @(posedge core_clk);
+    if (next_frame.accepted.size() == 0)
+      fail($sformatf("beam %0d: in_sof of frame %0d not taken ahead of its descriptor", beam, next_frame.id));
+    else
+      due = data_cu_from(next_frame.accepted[0] + MARGIN);
+    tick(3 * CU);
+    next_frame.desc_held = 0;
+
+    wait_sent(beam, next_frame, 3000);
+    if (short_frame.start_time > due)
+      fail($sformatf("beam %0d: short frame %0d %s, expected cycle %0d from the in_sof at cycle %0d, not its descriptor at %0d",
+                     beam, short_frame.id, start_text(short_frame), due, next_frame.accepted[0], next_frame.desc_time));
+    if (next_frame.start_time == NEVER)
+      fail($sformatf("beam %0d: frame %0d never started", beam, next_frame.id));
+  endtask
+
+  // A three-CU frame of 200 symbols that starts on its threshold. The next in_sof comes in its slot 50,
+  // 150 slots before the first missing one, and that frame's descriptor only after its last slot.
+  task automatic short_end_after_start(int beam);
+    Frame short_frame;
+    Frame next_frame;
+
+    wait_position(HEADER + 10);
+    plan(beam, 3, 0, 200);
+    plan(beam, 1, 0, -1, 0, NEVER);
+    short_frame = desc_plan[beam][0];
+    next_frame = desc_plan[beam][1];
+    next_frame.desc_held = 1;
+
+    wait_started(short_frame, 3000);
+    while (current[beam] == short_frame && slot[beam] < 49 && cycle < short_frame.start_time + 400)
+      @(posedge core_clk);
+    next_frame.stall_len = 0;
+    wait_sent(beam, short_frame, 1000);
+    next_frame.desc_held = 0;
+    wait_sent(beam, next_frame, 3000);
+    if (short_frame.start_time == NEVER || next_frame.start_time == NEVER)
+      fail($sformatf("beam %0d: frame %0d %s and frame %0d %s", beam, short_frame.id, start_text(short_frame),
+                     next_frame.id, start_text(next_frame)));
+    else if (next_frame.accepted[0] > short_frame.start_time + 60)
+      fail($sformatf("bench: in_sof of frame %0d taken at cycle %0d, late for slot 50 of frame %0d", next_frame.id,
+                     next_frame.accepted[0], short_frame.id));
+  endtask
+
+  // Short frames whose end shows only by the next in_sof, ahead of that frame's descriptor. Each must pad
+  // its missing slots and count once in SHORT, with no UNDERRUN.
+  task automatic check_short_end_from_next_sof();
+    config_t c = make_config(8, 7, 5, 8'h63, 11);
+    logic [31:0] counters_before[COUNTERS];
+    logic [31:0] counters_after[COUNTERS];
+
+    step("short frames ended by an in_sof ahead of its descriptor");
+    configure(c, 40);
+    use_traffic_config(c);
+    fire_anchor();
+    wait_superframes(1);
+    wait_header_done();
+    if (active != c)
+      fail("bench: the configuration for the frame ends is not active");
+    snapshot_check("before the frame ends");
+    read_counters(counters_before);
+
+    fork
+      short_end_before_descriptor(1);
+      short_end_after_start(2);
+    join
+    short_end_with_full_queue(0);
+
+    tick(CU);
+    snapshot_check("after the frame ends");
+    read_counters(counters_after);
+    for (int b = 0; b < 3; b++) begin
+      int short_id = beam_counter(b, C_SHORT);
+      int underrun_id = beam_counter(b, C_UNDERRUN);
+      if (counters_after[short_id] - counters_before[short_id] != 1)
+        fail($sformatf("beam %0d: SHORT rose by %0d over one short frame ended by the next in_sof", b,
+                       counters_after[short_id] - counters_before[short_id]));
+      if (counters_after[underrun_id] != counters_before[underrun_id])
+        fail($sformatf("beam %0d: UNDERRUN rose by %0d over a short frame ended by the next in_sof", b,
+                       counters_after[underrun_id] - counters_before[underrun_id]));
+    end
+  endtask
+
   task automatic run_anchors();
     config_t c = make_config(20, 3, 6, 8'h40, 9);
     int start;
@@ -2175,6 +2376,92 @@
     drain();
     wait_position(HEADER + 200);
     snapshot_check("anchors drained");
+    check_anchor_on_decided_frame();
+  endtask
+
+  // An early anchor whose header starts shift edges after the first slot of a frame decided for CU 3.
+  // Beam 0 carries A and B, beam 1 A, a dummy frame and C, and beam 2 A, B and C, where A (three CUs)
+  // takes CUs 0 to 2. A frame whose first slot has not been sent must stay at the head for CU 0 of the
+  // new superframe, and one that has sent it is cut.
+  task automatic anchor_near_decided_frame(int shift);
+    Frame first[3];
+    Frame second[3];
+    Frame third[3];
+    int start;
+    int slot_time;
+    int restart;
+    logic [31:0] counters_before[COUNTERS];
+    logic [31:0] counters_after[COUNTERS];
+    int kinds[3] = '{C_UNDERRUN, C_SHORT, C_DROPPED};
+
+    step($sformatf("early anchor %0d edges from the first slot of a decided frame", shift));
+    snapshot_check("before an anchor on a decided frame");
+    read_counters(counters_before);
+
+    // offered from the last data CU of the superframe before
+    wait_position(HEADER + CU * 8);
+    for (int b = 0; b < 3; b++) begin
+      plan(b, 3);
+      plan(b, 1, b == 1);
+      if (b > 0)
+        plan(b, 1);
+      first[b] = desc_plan[b][0];
+      second[b] = desc_plan[b][1];
+      third[b] = b > 0 ? desc_plan[b][2] : null;
+    end
+
+    wait_superframes(1);
+    start = sf_start;
+    slot_time = start + HEADER + CU * 3;
+    schedule_anchor(slot_time - 7 + shift, 1);
+    wait_superframes(1);
+    restart = sf_start;
+    wait_position(HEADER + CU * 2);
+
+    for (int b = 0; b < 3; b++) begin
+      int second_due = shift > 0 ? slot_time : restart + HEADER;
+      int third_due = shift > 0 ? restart + HEADER : restart + HEADER + CU;
+      string ahead = second[b].dummy ? "dummy frame" : "frame";
+      if (!second[b].dummy && (second[b].accepted.size() < CU || second[b].accepted[CU - 1] > slot_time - MARGIN))
+        fail($sformatf("bench: beam %0d frame %0d not in by cycle %0d", b, second[b].id, slot_time - MARGIN));
+      if (first[b].start_time != start + HEADER)
+        fail($sformatf("beam %0d: frame %0d %s, expected CU 0 at cycle %0d", b, first[b].id, start_text(first[b]),
+                       start + HEADER));
+      if (!second[b].dummy && second[b].start_time != second_due)
+        fail($sformatf("beam %0d: frame %0d, decided for cycle %0d with the header from cycle %0d, %s, expected cycle %0d",
+                       b, second[b].id, slot_time, slot_time + shift, start_text(second[b]), second_due));
+      if (third[b] != null && third[b].start_time != third_due)
+        fail($sformatf("beam %0d: frame %0d behind %s %0d %s, expected cycle %0d", b, third[b].id, ahead,
+                       second[b].id, start_text(third[b]), third_due));
+    end
+
+    snapshot_check("after an anchor on a decided frame");
+    read_counters(counters_after);
+    if (counters_after[C_EARLY] - counters_before[C_EARLY] != 1)
+      fail($sformatf("EARLY_ANCHORS rose by %0d over one early anchor",
+                     counters_after[C_EARLY] - counters_before[C_EARLY]));
+    for (int b = 0; b < 3; b++)
+      foreach (kinds[k]) begin
+        int id = beam_counter(b, kinds[k]);
+        if (counters_after[id] != counters_before[id])
+          fail($sformatf("%s rose by %0d over an anchor on a decided frame", counter_name(id),
+                         counters_after[id] - counters_before[id]));
+      end
+  endtask
+
+  // SF_CUS 10 with PILOT_SPACING 9: data CUs 0 to 8, then a pilot CU
+  task automatic check_anchor_on_decided_frame();
+    config_t c = make_config(10, 9, 4, 8'h1C, 7);
+    configure(c, 40);
+    use_traffic_config(c);
+    fire_anchor();
+    wait_superframes(1);
+    wait_header_done();
+    if (active != c)
+      fail("bench: the configuration for the anchors on decided frames is not active");
+    anchor_near_decided_frame(-1);
+    anchor_near_decided_frame(1);
+    anchor_near_decided_frame(0);
   endtask
 
   task automatic run_registers();
