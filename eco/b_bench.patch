diff -ru a/tb/clutha_htc_tb.sv b/tb/clutha_htc_tb.sv
--- a/tb/clutha_htc_tb.sv
+++ b/tb/clutha_htc_tb.sv
@@ -4,7 +4,7 @@
   import clutha_tb_pkg::*;
 
   localparam int NUM_PEAKS = 4;
-  localparam bit B_STEPPING = 0;
+  localparam bit B_STEPPING = 1;
 
   // REGISTER MAP
   localparam bit [7:0] ADDR_PEAK_THR = 8'h00;
@@ -119,6 +119,15 @@
   snapshot_t sent_before = '0;
   bit sent_settled = 1'b0;
 
+  // SATURATION FLAG AS APB SEES IT
+  // From flag_sure_ns on, STATUS bit 0 reads flag_value, and before it either value. An unsure flag
+  // (a set that may meet a clear, or a snapshot that a reset may drop) reads either value until a
+  // clear that no set can meet.
+  bit flag_value = 1'b0;
+  bit flag_sure = 1'b1;
+  real flag_sure_ns = 0.0;
+  real flag_set_by_ns = -1.0e9;
+
   // RESET HISTORY
   real core_fall_ns = 0.0;
   real core_rise_ns = -1.0e9;
@@ -146,6 +155,9 @@
     track_peak_thr.add(now, now + 100.0, PEAK_THR_RESET);
     track_hit_thr.add(now, now + 100.0, HIT_THR_RESET);
     track_spare.add(now, now + 100.0, SPARE_RESET);
+    // a saturating snapshot still crossing may be dropped; the flag itself belongs to presetn
+    if (flag_set_by_ns >= now)
+      flag_sure = 1'b0;
   endfunction
 
   function automatic void note_core_rise();
@@ -175,6 +187,9 @@
     shadow_peak_thr = PEAK_THR_RESET;
     shadow_hit_thr = HIT_THR_RESET;
     shadow_spare = SPARE_RESET;
+    flag_value = 1'b0;
+    flag_sure = flag_set_by_ns < now;
+    flag_sure_ns = now + 3 * PCLK_NS;
     track_peak_thr.add(now, now + 100.0, PEAK_THR_RESET);
     track_hit_thr.add(now, now + 100.0, HIT_THR_RESET);
     track_spare.add(now, now + 100.0, SPARE_RESET);
@@ -540,6 +555,47 @@
     either_until = (!presetn || apb_rise_ns > now - 200.0) ? FOREVER_NS : now + CROSSING_NS + 2 * PCLK_NS;
     expected.push_back(frame);
     snapshot_jobs.push_back(frame);
+    note_saturation(frame, now + CROSSING_NS + 3 * PCLK_NS, !presetn || apb_rise_ns > now - 200.0);
+  endfunction
+
+  // A snapshot with saturating votes sets the flag by landing_ns, one pclk cycle after the counters.
+  function automatic void note_saturation(frame_expect frame, real landing_ns, bit may_be_lost);
+    bit any = 1'b0;
+    bit all = 1'b1;
+    foreach (frame.results[n]) begin
+      any |= frame.results[n].satvotes != 0;
+      all &= frame.results[n].satvotes != 0;
+    end
+    if (!any)
+      return;
+    flag_set_by_ns = landing_ns;
+    if (!all || may_be_lost) begin
+      flag_sure = 1'b0;
+      return;
+    end
+    if (!(flag_sure && flag_value && flag_sure_ns <= $realtime))
+      flag_sure_ns = landing_ns;
+    flag_value = 1'b1;
+    flag_sure = 1'b1;
+  endfunction
+
+  // A write of 1 to STATUS bit 0 clears the flag, unless a set may land on or after its edge.
+  function automatic void note_flag_clear(real started_ns, bit reset_met);
+    if (reset_met || flag_set_by_ns >= started_ns) begin
+      flag_sure = 1'b0;
+      return;
+    end
+    flag_value = 1'b0;
+    flag_sure = 1'b1;
+    flag_sure_ns = $realtime;
+  endfunction
+
+  // a set and a clear whose edges the test placed have both acted
+  function automatic void note_flag_known(bit value, real set_ns);
+    flag_value = value;
+    flag_sure = 1'b1;
+    flag_sure_ns = $realtime;
+    flag_set_by_ns = set_ns;
   endfunction
 
   // CLUSTER STREAM
@@ -747,12 +803,17 @@
         ADDR_PEAK_THR: wanted = shadow_peak_thr;
         ADDR_HIT_THR:  wanted = shadow_hit_thr;
         ADDR_SPARE:    wanted = shadow_spare;
+        ADDR_STATUS:   wanted = B_STEPPING ? {15'h0000, flag_value} : 16'h0;
         default:       wanted = 16'h0;
       endcase
+      if (address == ADDR_STATUS && B_STEPPING && (reset_met || !flag_sure || started < flag_sure_ns))
+        wanted[0] = rdata[0];
       if ((address <= ADDR_STATUS || address_fails(address)) && rdata !== wanted)
         miss($sformatf("APB read of %h gives %h, expected %h", address, rdata, wanted));
       if (address >= ADDR_FRAMES && !address_fails(address) && !counter_allowed(address, rdata))
         miss($sformatf("APB read of counter %h gives %h; the last snapshot is %s", address, rdata, counters_text(counters_now)));
+    end else if (B_STEPPING && address == ADDR_STATUS && wdata[0]) begin
+      note_flag_clear(started, reset_met);
     end else if (!address_fails(address) && address <= ADDR_SPARE && presetn) begin
       real now = $realtime;
       real settles = rst_n ? now + CROSSING_NS : FOREVER_NS;
@@ -2067,6 +2128,316 @@
     send_frame(hits);
   endtask
 
+  // DISTANCE CUT
+
+  function automatic int nearest_distance(frame_result result, int x, int y);
+    int nearest = 1 << 30;
+    for (int j = 0; j < result.lines; j++) begin
+      int distance = offset_of(result.line[j].angle, x, y) - int'(result.line[j].offset);
+      if (distance < 0)
+        distance = -distance;
+      if (distance < nearest)
+        nearest = distance;
+    end
+    return nearest;
+  endfunction
+
+  function automatic bit cut_differs(hit_t hits[$], int peak_thr, int cut_a, int cut_b);
+    frame_result first = model.run(hits, 0, peak_thr, cut_a, 0);
+    frame_result second = model.run(hits, 0, peak_thr, cut_b, 0);
+    return !first.same_as(second);
+  endfunction
+
+  // Light hits at d_min = near and d_min = far from the lines of two strong tracks, which they must not
+  // change. They follow the tracks, and the last hit of the frame is one at far.
+  function automatic bit probe_frame(ref hit_t hits[$], input int size, input int peak_thr, input int near, input int far);
+    frame_result lines;
+    frame_result after;
+    hit_t near_hits [$];
+    hit_t far_hits [$];
+    hits.delete();
+    add_track(random, hits, size / 3, 500, 900, 0);
+    add_track(random, hits, size / 3, 500, 900, 1);
+    add_noise(random, hits, size - hits.size() - 12, 0, 60);
+    shuffle_hits(random, hits);
+    lines = model.run(hits, 0, peak_thr, 0, 0);
+    if (lines.lines == 0)
+      return 1'b0;
+    for (int tries = 0; tries < 40000 && (near_hits.size() < 6 || far_hits.size() < 6); tries++) begin
+      int x = random.range(0, 255);
+      int y = random.range(0, 255);
+      int distance = nearest_distance(lines, x, y);
+      if (distance == near && near_hits.size() < 6)
+        near_hits.push_back(make_hit(x, y, random.range(20, 60)));
+      if (distance == far && far_hits.size() < 6)
+        far_hits.push_back(make_hit(x, y, random.range(20, 60)));
+    end
+    if (near_hits.size() < 6 || far_hits.size() < 6)
+      return 1'b0;
+    for (int n = 0; n < 6; n++) begin
+      hits.push_back(near_hits[n]);
+      if (n < 5)
+        hits.push_back(far_hits[n]);
+    end
+    hits.push_back(far_hits[5]);
+    after = model.run(hits, 0, peak_thr, 0, 0);
+    if (after.lines != lines.lines)
+      return 1'b0;
+    for (int j = 0; j < lines.lines; j++)
+      if (after.line[j] != lines.line[j])
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic void expect_spare(frame_expect frame, int spare);
+    if (frame.spare.size() != 1 || frame.spare[0] != spare)
+      miss($sformatf("frame %0d took other SPARE values than the test intended (%p, not %h)", frame.number, frame.spare, spare));
+  endfunction
+
+  // cut 0, cuts of every bit with hits at the cut and one beyond it, and a cut written during the
+  // refit, which only the next frame takes
+  task automatic test_cut();
+    hit_t hits [$];
+    hit_t later [$];
+    int cuts [$] = '{1, 2, 7, 16, 45, 100, 130};
+    int closed_before;
+    frame_expect taken;
+    bit [15:0] spare;
+    wait_quiet();
+    set_controls(16'h0300, 16'h0000, 16'h0000);
+
+    // cut 0 keeps the hits that a cut of 1 drops
+    while (!probe_frame(hits, 120, 16'h0300, 1, 2)) ;
+    if (!cut_differs(hits, 16'h0300, 0, 1))
+      miss("test frame for cut 0 gives the same clusters with cut 1");
+    apb_write(ADDR_SPARE, 16'hA500);
+    closed_before = frames_closed;
+    send_frame(hits);
+    wait_handover(closed_before);
+    expect_spare(expected[$], 16'hA500);
+    wait_quiet();
+
+    foreach (cuts[n]) begin
+      int tries = 0;
+      while (!probe_frame(hits, 120, 16'h0300, cuts[n], cuts[n] + 1) && tries < 200)
+        tries++;
+      if (!cut_differs(hits, 16'h0300, cuts[n], cuts[n] - 1) || !cut_differs(hits, 16'h0300, cuts[n], cuts[n] + 1)) begin
+        miss($sformatf("no test frame has hits at cut %0d and one beyond it", cuts[n]));
+        continue;
+      end
+      spare = {8'(random.range(0, 255)), 8'(cuts[n])};
+      apb_write(ADDR_SPARE, spare);
+      closed_before = frames_closed;
+      send_frame(hits);
+      wait_handover(closed_before);
+      expect_spare(expected[$], spare);
+      wait_quiet();
+    end
+
+    // cut 5 taken at the hand-over; 60, written during that refit, would keep the hits read last
+    while (!probe_frame(hits, 400, 16'h0300, 5, 40)) ;
+    while (!probe_frame(later, 200, 16'h0300, 60, 61)) ;
+    if (!cut_differs(hits, 16'h0300, 5, 60) || !cut_differs(later, 16'h0300, 60, 5))
+      miss("test frames for a cut written during the refit give the same clusters with both cuts");
+    apb_write(ADDR_SPARE, 16'h0005);
+    closed_before = frames_closed;
+    send_frame(hits);
+    wait_handover(closed_before);
+    taken = expected[$];
+    closed_before = frames_closed;
+    send_frame(later);
+    wait_cycles(20);
+    apb_write(ADDR_SPARE, 16'h003C);
+    wait_handover(closed_before);
+    expect_spare(taken, 16'h0005);
+    expect_spare(expected[$], 16'h003C);
+  endtask
+
+  // SATURATION FLAG
+
+  task automatic expect_status(bit [15:0] wanted, string when);
+    bit [15:0] value;
+    apb_read(ADDR_STATUS, value);
+    if (value !== wanted)
+      miss($sformatf("STATUS reads %h %s, expected %h", value, when, wanted));
+  endtask
+
+  // Exactly votes saturating votes: 16 full hits bring the bins of one point to 65,520, each further
+  // full hit there saturates all 16 of them, and a light hit on a point that shares one of those bins
+  // saturates that bin alone.
+  function automatic bit votes_frame(ref hit_t hits[$], input int votes);
+    frame_result check;
+    hits.delete();
+    add_point(hits, 90, 170, 4095, 16 + votes / 16);
+    if (votes % 16 != 0)
+      for (int tries = 0; tries < 20000; tries++) begin
+        int x = random.range(0, 255);
+        int y = random.range(0, 255);
+        int common = 0;
+        for (int k = 0; k < ANGLES; k++)
+          common += offset_of(k, x, y) == offset_of(k, 90, 170);
+        if (common == 1) begin
+          add_point(hits, x, y, 100, votes % 16);
+          break;
+        end
+      end
+    check = model.run(hits, 0, 16'h0300, 0, 0);
+    return check.satvotes == votes;
+  endfunction
+
+  // A write of 1 to STATUS with its setup phase ending on P(write_edge) after a saturating snapshot's S
+  // clears on the next edge, and the set lands on the edge after the counters change, P5 (P5 or P6 with
+  // +sync_late). A clear on the set's edge or before it leaves the flag set, and one on an edge that the
+  // set may take or not leaves either value. The write is followed back to back by a read, then by a
+  // clear that no set meets and a second read.
+  task automatic flag_order(hit_t loud[$], int write_edge);
+    bit [15:0] value;
+    bit failed;
+    bit wanted = write_edge <= EDGE_NEW;
+    bit either = write_edge > EDGE_NEW && write_edge <= edge_latest;
+    string set_edges = (edge_latest > EDGE_NEW) ? $sformatf("P%0d or P%0d", EDGE_NEW + 1, edge_latest + 1) : $sformatf("P%0d", EDGE_NEW + 1);
+    for (int tries = 0; tries < 4; tries++) begin
+      real first_edge_ns;
+      apb_write(ADDR_STATUS, 16'h0001);
+      expect_status(16'h0000, "before a clear placed against the set");
+      send_frame(loud);
+      @(snapshot_sent);
+      first_edge_ns = first_edge_after_sent();
+      if (first_edge_ns < 0.0) begin
+        edge_on_s++;
+        wait_quiet();
+        continue;
+      end
+      apb_lock.get(1);
+      drive_for_edge(first_edge_ns, write_edge);
+      apb_transfer(1'b1, ADDR_STATUS, 16'h0001, value, failed, 1'b1, 1'b1);
+      if (edge_of(apb_setup_ns, first_edge_ns) != write_edge)
+        miss($sformatf("the clear meant for P%0d ended its setup phase on P%0d", write_edge, edge_of(apb_setup_ns, first_edge_ns)));
+      apb_transfer(1'b0, ADDR_STATUS, 16'h0, value, failed, 1'b1, 1'b1);
+      if (either ? value[15:1] !== 15'h0000 || $isunknown(value[0]) : value !== {15'h0000, wanted})
+        miss($sformatf("STATUS reads %h after a clear with its setup phase ending on P%0d, against the set on %s; expected %s",
+                       value, write_edge, set_edges, either ? "0000 or 0001" : $sformatf("%h", {15'h0000, wanted})));
+      if (edge_latest > EDGE_NEW)
+        $display("flag order: a clear with its setup phase ending on P%0d leaves STATUS at %h", write_edge, value);
+      note_flag_known(value[0], first_edge_ns + edge_latest * PCLK_NS);
+      apb_transfer(1'b1, ADDR_STATUS, 16'h0001, value, failed, 1'b1, 1'b1);
+      apb_transfer(1'b0, ADDR_STATUS, 16'h0, value, failed, 1'b1, 1'b0);
+      apb_lock.put(1);
+      if (value !== 16'h0000)
+        miss($sformatf("STATUS reads %h after a clear that no set meets", value));
+      wait_quiet();
+      return;
+    end
+    miss("every saturating frame for the flag order had a pclk edge at S");
+  endtask
+
+  // a frame that saturates and one that does not, then sets, clears, clears near a set, and resets
+  task automatic test_flag();
+    hit_t quiet [$];
+    hit_t loud [$];
+    frame_result check;
+    int closed_before;
+    bit [15:0] first;
+    bit [15:0] second;
+    wait_quiet();
+    set_controls(16'h0300, 16'h0000, 16'h0000);
+
+    track_frame(quiet, 120, 3, 100, 400, 100);
+    check = model.run(quiet, 0, 16'h0300, 0, 0);
+    if (check.satvotes != 0)
+      miss("test frame without saturation saturates");
+    loud.delete();
+    add_point(loud, 90, 170, 4095, 20);
+    add_noise(random, loud, 30, 0, 500);
+    shuffle_hits(random, loud);
+    check = model.run(loud, 0, 16'h0300, 0, 0);
+    if (check.satvotes == 0)
+      miss("test frame for saturation does not saturate");
+
+    // set, kept, and cleared only by a write of 1 to bit 0
+    apb_write(ADDR_STATUS, 16'h0001);
+    expect_status(16'h0000, "after a clear");
+    send_frame(quiet);
+    wait_quiet();
+    expect_status(16'h0000, "after a frame without saturation");
+    send_frame(loud);
+    wait_quiet();
+    expect_status(16'h0001, "after a saturating frame");
+    expect_status(16'h0001, "when read again");
+    send_frame(quiet);
+    wait_quiet();
+    expect_status(16'h0001, "after a later frame without saturation");
+    apb_write(ADDR_STATUS, 16'h0000);
+    expect_status(16'h0001, "after a write of 0");
+    apb_write(ADDR_STATUS, 16'hFFFE);
+    expect_status(16'h0001, "after a write of 1 to the other bits");
+    apb_write(ADDR_STATUS, 16'h0001);
+    expect_status(16'h0000, "after a write of 1");
+
+    // each bit of the vote count that a frame can reach sets the flag alone
+    for (int bit_index = 0; bit_index <= 12; bit_index++) begin
+      hit_t counted [$];
+      if (!votes_frame(counted, 1 << bit_index))
+        miss($sformatf("test frame for %0d saturating votes has another count", 1 << bit_index));
+      send_frame(counted);
+      wait_quiet();
+      expect_status(16'h0001, $sformatf("after a frame of %0d saturating votes", 1 << bit_index));
+      apb_write(ADDR_STATUS, 16'h0001);
+    end
+
+    // no second set without a new saturating frame
+    wait_cycles(1200);
+    expect_status(16'h0000, "10 us after the clear");
+    send_frame(quiet);
+    wait_quiet();
+    expect_status(16'h0000, "after a frame without saturation that follows the clear");
+    send_frame(loud);
+    wait_quiet();
+    expect_status(16'h0001, "after a second saturating frame");
+    apb_write(ADDR_STATUS, 16'hFFFF);
+    expect_status(16'h0000, "after a write of FFFF");
+
+    // a clear at each point of a saturating snapshot's crossing; the flag must not change afterwards
+    for (int step = 0; step < 20; step++) begin
+      closed_before = frames_closed;
+      send_frame(loud);
+      wait_handover(closed_before);
+      #(step * 25.0);
+      apb_write(ADDR_STATUS, 16'h0001);
+      #(CROSSING_NS + 3 * PCLK_NS);
+      apb_read(ADDR_STATUS, first);
+      wait_cycles(100);
+      apb_read(ADDR_STATUS, second);
+      if (first !== second || first[15:1] !== 15'h0000)
+        miss($sformatf("STATUS reads %h and then %h after a clear %0d ns into a saturating snapshot's crossing", first, second, step * 25));
+      if (step * 25.0 > CROSSING_NS + 3 * PCLK_NS && first !== 16'h0000)
+        miss($sformatf("a clear after the snapshot landed left STATUS at %h", first));
+      apb_write(ADDR_STATUS, 16'h0001);
+      wait_quiet();
+    end
+
+    // a clear on the edge before the set, on the set's own edge, where the set wins, and after it
+    for (int write_edge = EDGE_NEW - 1; write_edge <= edge_latest + 1; write_edge++)
+      flag_order(loud, write_edge);
+
+    // presetn alone clears the flag; rst_n alone keeps it
+    send_frame(loud);
+    wait_quiet();
+    expect_status(16'h0001, "before presetn");
+    pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
+    after_reset(1'b0);
+    expect_status(16'h0000, "after presetn");
+    set_controls(16'h0300, 16'h0000, 16'h0000);
+    send_frame(loud);
+    wait_quiet();
+    expect_status(16'h0001, "before rst_n");
+    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
+    after_reset(1'b1);
+    expect_status(16'h0001, "after rst_n");
+    apb_write(ADDR_STATUS, 16'h0001);
+    expect_status(16'h0000, "after the clear that follows rst_n");
+  endtask
+
   // MAIN
   initial begin
     real watchdog_ns;
@@ -2113,10 +2484,18 @@
       "reset_core": test_reset_core();
       "reset_apb":  test_reset_apb();
       "reset_min":  test_reset_min();
-      "controls":   test_controls();
+      "controls": begin
+        test_controls();
+        if (B_STEPPING)
+          test_cut();
+      end
       "frames":     test_frames();
       "peaks":      test_peaks();
-      "apb":        test_apb();
+      "apb": begin
+        test_apb();
+        if (B_STEPPING)
+          test_flag();
+      end
       "scan_mode":  test_scan_mode();
       default:      miss($sformatf("unknown test %s", test_name));
     endcase
