--- a/tb/bowfin_sfa_tb.sv
+++ b/tb/bowfin_sfa_tb.sv
@@ -443,6 +443,10 @@
 
   counter_event_t events[$];
   int underruns_seen[BEAMS];
+
+  // copy window of the last SNAPSHOT with restart, or of the core reset before one
+  int restart_first = -NEVER;
+  int restart_last = -NEVER;
   int ahead_most = 0;
   int sof_before_descriptor = 0;
   int sof_with_descriptor = 0;
@@ -588,6 +592,8 @@
     applies.delete();
     active = reset_config();
     events.delete();
+    restart_first = -NEVER;
+    restart_last = -NEVER;
     for (int b = 0; b < beam_count; b++)
       underruns_seen[b] = 0;
   endfunction
@@ -1539,18 +1545,26 @@
     return n;
   endfunction
 
-  // What a counter may hold when copied between cycles first and last
-  function automatic void counter_bounds(int id, int first, int last, output int lo, output int hi);
+  // Events of one counter that are certainly (lo) or possibly (hi) counted from one copy edge up to another,
+  // given the windows in which the two edges fall. An event on the first copy edge is in the count.
+  function automatic void count_between(ref counter_event_t list[$], input int id, input int from_first,
+                                        input int from_last, input int to_first, input int to_last, output int lo,
+                                        output int hi);
     lo = 0;
     hi = 0;
-    foreach (events[k]) begin
-      if (events[k].id != id)
+    foreach (list[k]) begin
+      if (list[k].id != id)
         continue;
-      if (!events[k].optional && events[k].hi < first)
+      if (!list[k].optional && list[k].lo >= from_last && list[k].hi < to_first)
         lo++;
-      if (events[k].lo <= last)
+      if (list[k].hi >= from_first && list[k].lo <= to_last)
         hi++;
     end
+  endfunction
+
+  // What a counter may hold when copied between cycles first and last
+  function automatic void counter_bounds(int id, int first, int last, output int lo, output int hi);
+    count_between(events, id, restart_first, restart_last, first, last, lo, hi);
     hi += possible_later(id);
     if (lo > 65535)
       lo = 65535;
@@ -2821,6 +2835,524 @@
     snapshot_check("random");
   endtask
 
+  // SNAPSHOT with restart
+
+  localparam logic [31:0] SNAPSHOT_COPY = 32'h1;
+  localparam logic [31:0] SNAPSHOT_RESTART = 32'h3;
+  localparam int RESTART_DESCRIPTORS = 96;
+  localparam int STREAM_EDGES = 3000;
+
+  logic [31:0] snapshot_value[COUNTERS];
+  longint snapshot_sum[COUNTERS];
+  int snapshot_waits;
+  int snapshot_first;
+  int snapshot_last;
+
+  // Writes SNAPSHOT with data and checks every counter against the events since the last restart
+  task automatic snapshot_write_check(string label, logic [31:0] data, int wait_limit = 16);
+    int response;
+    ahb(1'b1, A_SNAPSHOT, data, 3'd2, response);
+    if (response != R_OKAY) begin
+      fail($sformatf("%s: SNAPSHOT %08h response %0d", label, data, response));
+      return;
+    end
+    if (ahb_waits > wait_limit)
+      fail($sformatf("%s: SNAPSHOT %08h held %0d hclk cycles", label, data, ahb_waits));
+    snapshot_waits = ahb_waits;
+    snapshot_first = ahb_start;
+    snapshot_last = ahb_end;
+    read_counters(snapshot_value);
+    while (cycle < snapshot_last + PIPE + 8)
+      @(posedge core_clk);
+    for (int id = 0; id < counter_count; id++) begin
+      int lo;
+      int hi;
+      counter_bounds(id, snapshot_first, snapshot_last, lo, hi);
+      if (snapshot_value[id] < lo || snapshot_value[id] > hi)
+        fail($sformatf("%s: %s reads %0d, expected %0d to %0d", label, counter_name(id), snapshot_value[id], lo, hi));
+      snapshot_sum[id] += snapshot_value[id];
+    end
+    if (data[1:0] == 2'b11) begin
+      restart_first = snapshot_first;
+      restart_last = snapshot_last;
+    end
+  endtask
+
+  function automatic bit work_left();
+    for (int b = 0; b < beam_count; b++)
+      if (desc_plan[b].size() > 0 || symbol_plan[b].size() > 0 || expected[b].size() > 0 || state[b] != IDLE)
+        return 1;
+    return 0;
+  endfunction
+
+  task automatic wait_work_done(int limit = 120000);
+    int give_up = cycle + limit;
+    while (work_left() && cycle < give_up)
+      @(posedge core_clk);
+    if (work_left())
+      fail("bench: planned frames did not go out");
+    tick(PIPE + 8);
+  endtask
+
+  // No frame left and no superframe start for room cycles, so that the counters stand still
+  task automatic wait_quiet(int room);
+    int number;
+    forever begin
+      @(posedge core_clk);
+      if (!(lanes_on && header_done && !work_left() && pos >= HEADER && sf_len - pos > room + PIPE + 8))
+        continue;
+      number = sf_count;
+      tick(PIPE + 8);
+      if (sf_count == number && !work_left())
+        break;
+    end
+  endtask
+
+  // One event of every beam counter: a dropped descriptor, a short, a long and an underrunning frame
+  task automatic plan_event_batch(int variant);
+    for (int b = 0; b < beam_count; b++) begin
+      plan(b, 0, variant % 2);
+      plan(b, 1, 0, 50 + b + variant % 7);
+      plan(b, 1, 0, 120 + b + variant % 5);
+      plan(b, 3, 0, -1, 190, 700);
+      plan(b, 1);
+    end
+  endtask
+
+  // The bench's accounting of copies and restarts against the model's counter, edge by edge
+  task automatic check_restart_vectors();
+    logic [15:0] stream[4 * STREAM_EDGES];
+    counter_event_t list[$];
+    int from_first = -NEVER;
+    int from_last = -NEVER;
+    int mismatches = 0;
+    foreach (stream[i])
+      stream[i] = 16'hDEAD;
+    $readmemh("tests/cases/restart_stream.hex", stream);
+    for (int edge_number = 0; edge_number < STREAM_EDGES; edge_number++) begin
+      counter_event_t item;
+      int lo;
+      int hi;
+      logic [15:0] write = stream[4 * edge_number + 1];
+      if (write > 3 || stream[4 * edge_number] > 1)
+        mismatches++;
+      if (write[0]) begin
+        count_between(list, 0, from_first, from_last, edge_number, edge_number, lo, hi);
+        if (lo != hi || 16'(lo) != stream[4 * edge_number + 3])
+          mismatches++;
+        if (write[1]) begin
+          from_first = edge_number;
+          from_last = edge_number;
+        end
+      end
+      if (stream[4 * edge_number] == 1) begin
+        item.id = 0;
+        item.lo = edge_number;
+        item.hi = edge_number;
+        item.optional = 0;
+        list.push_back(item);
+      end
+      count_between(list, 0, from_first, from_last, edge_number + 1, edge_number + 1, lo, hi);
+      if (lo != hi || 16'(lo) != stream[4 * edge_number + 2])
+        mismatches++;
+    end
+    if (mismatches > 0)
+      fail($sformatf("bench counter accounting differs from the model's restart stream in %0d places", mismatches));
+  endtask
+
+  // A sustained workload from the model's descriptor list, with a SNAPSHOT with restart in every superframe.
+  // The snapshots of each counter must add up to every event that the lanes showed, and to the model's totals.
+  task automatic run_restart_workload();
+    config_t c = make_config(40, 7, 6, 8'h23, 5);
+    logic [15:0] words[BEAMS * RESTART_DESCRIPTORS * 3 + BEAMS * 3];
+    int stalls = 0;
+    step("workload with a restart in every superframe");
+    foreach (words[i])
+      words[i] = 16'hDEAD;
+    $readmemh("tests/cases/restart_workload.hex", words);
+    configure(c, 40);
+    use_traffic_config(c);
+    for (int id = 0; id < counter_count; id++)
+      snapshot_sum[id] = 0;
+
+    // Every fourth full frame of three CUs or more stalls past its start threshold, for underruns.
+    for (int b = 0; b < beam_count; b++)
+      for (int k = 0; k < RESTART_DESCRIPTORS; k++) begin
+        int base = 3 * (RESTART_DESCRIPTORS * b + k);
+        int length = words[base];
+        bit dummy = words[base + 1][0];
+        int symbols = words[base + 2];
+        if (!dummy && length >= 3 && length <= data_cus(c) && symbols == CU * length && (k + b) % 4 == 0) begin
+          plan(b, length, 0, symbols, 185 + 3 * (k % 8), 300 + 20 * (k % 4));
+          stalls++;
+        end else begin
+          plan(b, length, dummy, dummy || length == 0 ? -1 : symbols);
+        end
+      end
+    tick(400);
+    fire_anchor();
+
+    // anchors on time, missed, and early in the header, in turn
+    for (int k = 0; k < 16 && (work_left() || k < 3); k++) begin
+      int number;
+      int position;
+      wait_header_done();
+      number = sf_count;
+      if (k % 3 == 0)
+        schedule_anchor(next_natural - 7, 1);
+      position = k % 4 == 3 ? sf_len - 15 - 7 * (k % 3) : HEADER + CU * (k * 7 % 30) + k * 11 % CU;
+      wait_position(position);
+      snapshot_write_check($sformatf("workload, superframe %0d", sf_count), SNAPSHOT_RESTART);
+      while (sf_count == number)
+        @(posedge core_clk);
+      if (k % 3 == 2) begin
+        wait_position(560 + 25 * (k % 5));
+        fire_anchor();
+        while (sf_count == number + 1)
+          @(posedge core_clk);
+      end
+    end
+    if (work_left())
+      fail("bench: the restart workload did not drain in 16 superframes");
+    wait_quiet(600);
+    snapshot_write_check("workload, last", SNAPSHOT_RESTART);
+
+    for (int id = 0; id < counter_count; id++) begin
+      int lo;
+      int hi;
+      count_between(events, id, -NEVER, -NEVER, restart_first, restart_last, lo, hi);
+      if (snapshot_sum[id] < lo || snapshot_sum[id] > hi)
+        fail($sformatf("%s: restart snapshots add up to %0d, the lanes showed %0d to %0d events", counter_name(id),
+                       snapshot_sum[id], lo, hi));
+      if (hi == 0)
+        fail($sformatf("bench: the restart workload gave %s no event", counter_name(id)));
+    end
+    for (int b = 0; b < beam_count; b++) begin
+      int base = 3 * (RESTART_DESCRIPTORS * BEAMS + b);
+      int kinds[3] = '{C_DROPPED, C_SHORT, C_LONG};
+      foreach (kinds[k])
+        if (snapshot_sum[beam_counter(b, kinds[k])] != longint'(words[base + k]))
+          fail($sformatf("%s: restart snapshots add up to %0d, the model counts %0d", counter_name(beam_counter(b, kinds[k])),
+                         snapshot_sum[beam_counter(b, kinds[k])], words[base + k]));
+    end
+    $display("restart workload: %0d stalled frames, UNDERRUN 0 %0d, DROPPED 0 %0d, SUPERFRAMES %0d, EARLY %0d, MISSED %0d",
+             stalls, snapshot_sum[beam_counter(0, C_UNDERRUN)], snapshot_sum[beam_counter(0, C_DROPPED)],
+             snapshot_sum[C_SUPERFRAMES], snapshot_sum[C_EARLY], snapshot_sum[C_MISSED]);
+  endtask
+
+  // SNAPSHOT writes of each kind, an event on the copy edge, and the restart of saturated counters
+  task automatic run_restart_directed();
+    config_t c = make_config(2000, 0, 3, 8'h05, 3);
+    logic [31:0] earlier[COUNTERS];
+    logic [31:0] later[COUNTERS];
+    logic [31:0] copied[COUNTERS];
+    int base_first;
+    int base_last;
+    int streak_start;
+    configure(c, 40);
+    use_traffic_config(c);
+    tick(300);
+    fire_anchor();
+    wait_header_done();
+    wait_position(HEADER + CU * 2);
+    snapshot_write_check("first restart", SNAPSHOT_RESTART);
+
+    step("SNAPSHOT with bit 1 alone");
+    plan_event_batch(0);
+    wait_work_done();
+    read_counters(earlier);
+    reg_write(A_SNAPSHOT, 32'h0000_0002);
+    reg_write(A_SNAPSHOT, 32'hFFFF_FFFE, R_OKAY, 1);
+    read_counters(later);
+    foreach (earlier[id])
+      if (earlier[id] != later[id])
+        fail($sformatf("%s changed by a SNAPSHOT write with bit 1 alone: %0d then %0d", counter_name(id), earlier[id],
+                       later[id]));
+    snapshot_write_check("after bit 1 alone", SNAPSHOT_COPY);
+    for (int b = 0; b < beam_count; b++)
+      if (snapshot_value[beam_counter(b, C_SHORT)] == 0 || snapshot_value[beam_counter(b, C_DROPPED)] == 0)
+        fail($sformatf("bench: beam %0d has no SHORT or DROPPED event to tell a restart by", b));
+
+    step("SNAPSHOT with bit 0 alone");
+    copied = snapshot_value;
+    plan_event_batch(1);
+    wait_work_done();
+    snapshot_write_check("bit 0 alone, other bits set", 32'hFFFF_FFFD);
+    plan_event_batch(2);
+    wait_work_done();
+    snapshot_write_check("bit 0 alone, again", SNAPSHOT_COPY);
+    foreach (copied[id])
+      if (snapshot_value[id] < copied[id])
+        fail($sformatf("%s fell from %0d to %0d over SNAPSHOT writes with bit 0 alone", counter_name(id), copied[id],
+                       snapshot_value[id]));
+
+    // Every beam underruns in every slot around the copy edge, so the edge's own event must be counted
+    // once, in the next snapshot.
+    step("restart in a run of underruns");
+    base_first = restart_first;
+    base_last = restart_last;
+    for (int b = 0; b < beam_count; b++)
+      plan(b, 20, 0, -1, 185, 1400);
+    streak_start = underruns_seen[0];
+    while (underruns_seen[0] < streak_start + 300)
+      @(posedge core_clk);
+    snapshot_write_check("in a run of underruns", SNAPSHOT_RESTART);
+    copied = snapshot_value;
+    wait_work_done();
+    snapshot_write_check("after the run of underruns", SNAPSHOT_COPY);
+    for (int id = 0; id < counter_count; id++) begin
+      int lo;
+      int hi;
+      count_between(events, id, base_first, base_last, snapshot_first, snapshot_last, lo, hi);
+      if (lo != hi)
+        fail($sformatf("bench: %s has events in a copy window of the underrun run", counter_name(id)));
+      if (copied[id] + snapshot_value[id] != lo)
+        fail($sformatf("%s: %0d before the restart and %0d after it, but %0d events", counter_name(id), copied[id],
+                       snapshot_value[id], lo));
+    end
+
+    step("restart of saturated counters");
+    for (int b = 0; b < beam_count; b++)
+      for (int k = 0; k < 14; k++)
+        plan(b, 60, 0, -1, 184, 450 + 10 * b);
+    wait_work_done(200000);
+    for (int b = 0; b < beam_count; b++) begin
+      int lo;
+      int hi;
+      count_between(events, beam_counter(b, C_UNDERRUN), restart_first, restart_last, cycle, cycle, lo, hi);
+      if (lo <= 65535)
+        fail($sformatf("bench: beam %0d has only %0d underruns since the last restart", b, lo));
+    end
+    snapshot_write_check("saturated", SNAPSHOT_RESTART);
+    for (int b = 0; b < beam_count; b++)
+      if (snapshot_value[beam_counter(b, C_UNDERRUN)] != 32'hFFFF)
+        fail($sformatf("UNDERRUN %0d copied %0d at its restart, expected 65535", b, snapshot_value[beam_counter(b, C_UNDERRUN)]));
+    snapshot_write_check("after the restart of saturated counters", SNAPSHOT_COPY);
+    for (int b = 0; b < beam_count; b++)
+      if (snapshot_value[beam_counter(b, C_UNDERRUN)] != 0)
+        fail($sformatf("UNDERRUN %0d reads %0d after the restart of a saturated counter", b,
+                       snapshot_value[beam_counter(b, C_UNDERRUN)]));
+    plan_event_batch(3);
+    wait_work_done();
+    snapshot_write_check("counting again after saturation", SNAPSHOT_RESTART);
+  endtask
+
+  config_t mirror_before_hreset;
+  int restart_outcomes[string];
+
+  // Waits for an hclk falling edge after which the rising edge comes at this fraction of a core_clk cycle.
+  // Successive hclk edges move on by a quarter of a core_clk cycle, so every quarter comes within four.
+  task automatic wait_core_phase(real target);
+    real phase;
+    forever begin
+      @(negedge hclk);
+      phase = ($realtime + 2.0 - core_rise_time) / period_ns;
+      phase = phase - $floor(phase);
+      if (phase - target <= 0.125 && target - phase < 0.125)
+        break;
+    end
+  endtask
+
+  // One SNAPSHOT with restart cut by a core reset (kind 0) or hresetn (kind 1), k hclk edges after its address
+  // phase. The bank and the counters must show one outcome: all copied and restarted, or neither.
+  task automatic cut_restart(int kind, int k, real phase, int access, real write_phase = -1.0);
+    logic [31:0] kept[COUNTERS];
+    logic [31:0] bank[COUNTERS];
+    logic [31:0] counts[COUNTERS];
+    int copy_value[COUNTERS];
+    logic [31:0] first_read;
+    int first_id = (7 * k + access) % COUNTERS;
+    int response;
+    int cut_response;
+    int cut_start;
+    realtime done_time;
+    bit cut;
+    bit copied = 1;
+    bit unchanged = 1;
+    real core_phase;
+    string outcome;
+
+    // Two restarts in a quiet stretch leave the bank at zero. A missed start, an early one and a batch then
+    // give every counter at least one event. The batch goes in during the header, so that its frames start
+    // in the next data CUs and the stalled one underruns.
+    wait_quiet(1000);
+    snapshot_write_check("restart before a cut", SNAPSHOT_RESTART);
+    snapshot_write_check("restart before a cut, again", SNAPSHOT_RESTART);
+    kept = snapshot_value;
+    begin
+      int number = sf_count;
+      while (sf_count == number)
+        @(posedge core_clk);
+      wait_position(20);
+      plan_event_batch(k);
+      wait_position(100);
+      fire_anchor();
+    end
+    wait_work_done();
+    wait_quiet(1000);
+    for (int id = 0; id < counter_count; id++) begin
+      int lo;
+      int hi;
+      counter_bounds(id, cycle, cycle, lo, hi);
+      if (lo != hi || lo == int'(kept[id]))
+        fail($sformatf("bench: %s cannot tell a copy before the cut (bank %0d, counter %0d to %0d)", counter_name(id),
+                       kept[id], lo, hi));
+      copy_value[id] = lo;
+    end
+
+    if (write_phase >= 0.0)
+      wait_core_phase(write_phase);
+    fork
+      begin
+        ahb(1'b1, A_SNAPSHOT, SNAPSHOT_RESTART, 3'd2, cut_response, write_phase >= 0.0);
+        cut_start = ahb_start;
+        done_time = $realtime;
+        if (kind == 0 && ahb_waits > 16)
+          fail($sformatf("SNAPSHOT with restart cut by a core reset %0d hclk edges in held %0d hclk cycles", k,
+                         ahb_waits));
+      end
+      begin
+        wait (hsel === 1'b1);
+        @(posedge hclk);
+        repeat (k)
+          @(posedge hclk);
+        if (kind == 0) begin
+          core_reset(phase);
+          set_traffic(1, 1, 3);
+          if (ahb_pending)
+            restart_outcomes["core reset: the write still held at the release"]++;
+          reg_read(counter_address(first_id), first_read);
+          if (ahb_start > core_rise + 5)
+            $display("core reset %0d hclk edges into a SNAPSHOT with restart: the first access after the release went out %0d core_clk cycles late",
+                     k, ahb_start - core_rise);
+        end else begin
+          core_phase = ($realtime - core_rise_time) / period_ns;
+          ahb_reset();
+          case (access)
+            0: reg_read(counter_address(first_id), first_read, 1);
+            1: reg_check(A_SF_CUS, 32'd6798, 1);
+            default: begin
+              ahb(1'b1, A_SNAPSHOT, SNAPSHOT_RESTART, 3'd2, response);
+              if (response != R_OKAY || ahb_waits > 32)
+                fail($sformatf("SNAPSHOT with restart right after hresetn: response %0d after %0d wait states",
+                               response, ahb_waits));
+            end
+          endcase
+        end
+      end
+    join
+
+    cut = kind == 0 ? reset_fall_time < done_time : cut_response == R_ABANDONED;
+    if (kind == 0) begin
+      if (cut_response != R_OKAY && cut_response != R_ERROR)
+        fail($sformatf("SNAPSHOT with restart cut by a core reset %0d hclk edges in: response %0d", k, cut_response));
+      check_first_transfers();
+      set_traffic(0);
+      read_counters(bank);
+      for (int id = 0; id < counter_count; id++) begin
+        if (bank[id] != 32'(copy_value[id]))
+          copied = 0;
+        if (bank[id] != kept[id])
+          unchanged = 0;
+      end
+      if (first_read != bank[first_id])
+        fail($sformatf("%s read %0d in the first cycle after the core reset and %0d later", counter_name(first_id),
+                       first_read, bank[first_id]));
+      if (cut_response == R_OKAY && !copied)
+        fail($sformatf("SNAPSHOT with restart cut by a core reset %0d hclk edges in ended OKAY without the copy", k));
+      restart_lanes();
+    end else begin
+      if (cut_response != R_OKAY && cut_response != R_ABANDONED)
+        fail($sformatf("SNAPSHOT with restart cut by hresetn %0d hclk edges in: response %0d", k, cut_response));
+      repeat (20)
+        @(posedge hclk);
+      read_counters(bank);
+      if (access == 2) begin
+        // The write after hresetn restarted the counters again, and its copy holds what the cut one left.
+        for (int id = 0; id < counter_count; id++) begin
+          if (bank[id] != 0)
+            copied = 0;
+          if (bank[id] != 32'(copy_value[id]))
+            unchanged = 0;
+        end
+        restart_first = ahb_start;
+        restart_last = ahb_end;
+      end else begin
+        ahb(1'b1, A_SNAPSHOT, SNAPSHOT_COPY, 3'd2, response);
+        if (response != R_OKAY)
+          fail($sformatf("SNAPSHOT after a cut one: response %0d", response));
+        read_counters(counts);
+        for (int id = 0; id < counter_count; id++) begin
+          if (bank[id] != 32'(copy_value[id]) || counts[id] != 0)
+            copied = 0;
+          if (bank[id] != kept[id] || counts[id] != 32'(copy_value[id]))
+            unchanged = 0;
+        end
+        if (first_read != kept[first_id] && first_read != 32'(copy_value[first_id]) && access == 0)
+          fail($sformatf("%s read %0d in the first cycle after hresetn, neither the bank's %0d nor the copy's %0d",
+                         counter_name(first_id), first_read, kept[first_id], copy_value[first_id]));
+        if (copied) begin
+          restart_first = cut_start;
+          restart_last = cycle;
+        end
+      end
+      write_config(mirror_before_hreset);
+    end
+
+    if (copied == unchanged) begin
+      fail($sformatf("SNAPSHOT with restart, %s %0d hclk edges in: the counters show %s outcome",
+                     kind == 0 ? "core reset" : "hresetn", k, copied ? "more than one" : "no single"));
+      for (int id = 0; id < counter_count; id++)
+        fail($sformatf("  %s: bank %0d, counter %0d; before the cut bank %0d, counter %0d", counter_name(id), bank[id],
+                       kind == 0 ? 0 : counts[id], kept[id], copy_value[id]));
+    end
+    if (!cut && !copied)
+      fail($sformatf("SNAPSHOT with restart that ended before %s did not copy",
+                     kind == 0 ? "the core reset" : "hresetn"));
+    outcome = $sformatf("%s%s, %s", kind == 0 ? "core reset" : "hresetn", cut ? "" : " after the write",
+                        copied ? "copied and restarted" : "neither");
+    restart_outcomes[outcome]++;
+    if (kind == 1)
+      $display("hresetn %0d hclk edges into a SNAPSHOT with restart, at core_clk phase %0.2f: %s", k, core_phase,
+               outcome);
+  endtask
+
+  // Core reset and hresetn, at their minimum lengths, in each hclk cycle of a SNAPSHOT with restart
+  task automatic run_restart_resets();
+    config_t c = make_config(32, 0, 7, 8'h48, 9);
+    int hold;
+
+    // Events before the last restart can no longer count, and a saturation leaves half a million of them.
+    events = events.find(item) with (item.hi >= restart_first);
+    configure(c, 40);
+    use_traffic_config(c);
+    mirror_before_hreset = mirror;
+    tick(300);
+    fire_anchor();
+    wait_header_done();
+    wait_quiet(600);
+    snapshot_write_check("uncut", SNAPSHOT_RESTART);
+    hold = snapshot_waits;
+    step($sformatf("core reset in a SNAPSHOT with restart held %0d hclk cycles", hold));
+    for (int k = 0; k <= hold + 1; k++)
+      for (int j = 0; j < 2; j++)
+        cut_restart(0, k, 0.1 + 0.2 * ((k + 2 * j) % 5), 0);
+    step("hresetn in a SNAPSHOT with restart");
+    for (int k = 0; k <= hold + 1; k++)
+      for (int j = 0; j < 4; j++)
+        cut_restart(1, k, 0.0, (k + j) % 3, 0.125 + 0.25 * j);
+    foreach (restart_outcomes[name])
+      $display("cut restarts: %0d %s", restart_outcomes[name], name);
+  endtask
+
+  task automatic run_restart();
+    power_on();
+    check_restart_vectors();
+    run_restart_workload();
+    run_restart_directed();
+    run_restart_resets();
+  endtask
+
   // Test selection and watchdog
 
   initial begin
@@ -2846,6 +3378,8 @@
     end
     if (test_name == "saturation")
       limit = 150us;
+    if (test_name == "restart")
+      limit = 900us;
     fork
       begin
         #(limit);
@@ -2865,6 +3399,19 @@
       "reset_sweep": run_reset_sweep();
       "saturation": run_saturation();
       "random": run_random();
+      "restart": run_restart();
+      "restart_workload": begin
+        power_on();
+        run_restart_workload();
+      end
+      "restart_directed": begin
+        power_on();
+        run_restart_directed();
+      end
+      "restart_resets": begin
+        power_on();
+        run_restart_resets();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("%s: %0d cycles, %0d superframes", test_name, cycle, sf_count);
