diff --git a/rtl/csc_lane.sv b/rtl/csc_lane.sv
index ab84d51..59415b8 100644
--- a/rtl/csc_lane.sv
+++ b/rtl/csc_lane.sv
@@ -161,6 +161,7 @@ module csc_lane #(
     logic [10:0] event_lines_less;
     logic [9:0]  next_number;
     logic [2:0]  next_slot;
+    logic        end_pending;     // a one-beat frame has ended, its end not yet sent
 
     assign taken = input_valid & (input_sof | frame_open);
     assign take_sof = taken & input_sof;
@@ -184,7 +185,7 @@ module csc_lane #(
     assign columns_now = (take_eol & first_line) ? ((length_columns > 5'd15) ? 4'd15 : length_columns[3:0]) : (input_sof ? 4'd0 : frame_columns);
 
     assign lines_now = in_rows ? (line_index + 11'd1) : 11'(MAX_LINES);
-    assign event_lines = take_cut ? line_count : lines_now;
+    assign event_lines = take_cut ? line_count : (end_pending ? 11'd1 : lines_now);
     assign event_lines_less = event_lines - 11'd1;
 
     assign next_number = frame_number + 10'd1;
@@ -222,6 +223,18 @@ module csc_lane #(
         end
     end
 
+    // A sof that cuts an open frame and also carries eof ends two frames: the
+    // beat takes the truncation down the pipeline, and the one-beat frame's end
+    // (a geometry error) follows on the next cycle. If that cycle brings a sof,
+    // the end rides on it as a cut's does.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            end_pending <= 1'b0;
+        end else begin
+            end_pending <= take_sof & input_eof & (frame_open | end_pending);
+        end
+    end
+
     // ---------------------------------------------------------------
     // STAGE 1: FRAME COUNTERS AND SETTINGS
     // ---------------------------------------------------------------
@@ -369,22 +382,22 @@ module csc_lane #(
         tag_0.segment_first = (beat_index[5:0] == 6'd0);
         tag_0.segment_last = (beat_index[5:0] == 6'd63);
         tag_0.sof = take_sof;
-        tag_0.finish = take_eof | take_cut;
+        tag_0.finish = take_eof | take_cut | end_pending;
         tag_0.truncated = take_cut;
-        tag_0.error = take_cut ? frame_error : error_now;
-        tag_0.columns = take_cut ? frame_columns : columns_now;
+        tag_0.error = take_cut ? frame_error : (end_pending | error_now);
+        tag_0.columns = take_cut ? frame_columns : (end_pending ? 4'd0 : columns_now);
         tag_0.rows = event_lines[10:6] + {4'd0, (event_lines[5:0] != 6'd0)};
         tag_0.last_lines = (event_lines == 11'd0) ? 7'd0 : ({1'b0, event_lines_less[5:0]} + 7'd1);
         tag_0.column = beat_column;
         tag_0.row = line_index[10:6];
         tag_0.row_start = (line_index[5:0] == 6'd0);
-        tag_0.number = (take_sof & ~take_cut) ? next_number : frame_number;
-        tag_0.slot = (take_sof & ~take_cut) ? next_slot : frame_slot;
+        tag_0.number = (take_sof & ~take_cut & ~end_pending) ? next_number : frame_number;
+        tag_0.slot = (take_sof & ~take_cut & ~end_pending) ? next_slot : frame_slot;
     end
 
     csc_clock_gate u_gate_1 (
         .clk         (clk),
-        .enable      (taken),
+        .enable      (taken | end_pending),
         .test_enable (scan_en),
         .gated_clk   (clk_1)
     );
@@ -393,7 +406,7 @@ module csc_lane #(
         if (!rst_n) begin
             valid_1 <= 1'b0;
         end else begin
-            valid_1 <= taken;
+            valid_1 <= taken | end_pending;
         end
     end
 
diff --git a/model/make_cases.py b/model/make_cases.py
index f85339f..8520529 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -60,6 +60,12 @@ def flags_of(scenario, channel):
             result.append(fields)
     return result
 
+
+def verdicts_from(scenario, channel, time):
+    """Decoded verdicts of a channel judged from `time` on."""
+    judged = [v.judged.lo for v in scenario.verdicts if v.channel == channel]
+    return [v for v, lo in zip(flags_of(scenario, channel), judged) if lo >= time]
+
 # RUNS
 
 def workload():
@@ -323,7 +329,7 @@ def blanking():
 
 
 def geometry():
-    """S3: full line width, a partial last block row, bad line lengths, cut frames."""
+    """S3: full line width, a partial last block row, bad line lengths, cut and one-beat frames."""
     scenario = s.Scenario("geometry")
     full = 128 * 960 + 54 * 17 + 200
     for n in range(2):
@@ -350,11 +356,118 @@ def geometry():
         scenario.add_frame(tap=5, start=t + LINE, content=60 + n - 1, seed=43, **shape)
         scenario.check_alarm_at(t + 2000)
         t += short_period(32) + 200
+
+    # one-beat frames whose sof cuts an open frame, on camera 2 and display 1
+    t = START + 9 * tall
+    camera_cut = None
+    for n in range(9, 15):
+        camera = dict(lines=32, sent=20) if n == 10 else dict(lines=32)
+        scenario.add_frame(tap=4, start=t, content=60 + n, seed=43, **camera)
+        if n == 10:
+            camera_cut = t + 20 * LINE + 200
+            scenario.add_frame(tap=4, start=camera_cut, content=0, seed=43, beats=1, lines=1)
+        scenario.add_frame(tap=5, start=t + LINE, content=60 + n - 1, seed=43, lines=32)
+        scenario.check_alarm_at(t + 2000)
+        t += short_period(32) + 200
+    t = START + 9 * tall
+    for n in range(9, 12):
+        display = dict(lines=100, sent=80) if n == 9 else dict(lines=100)
+        scenario.add_frame(tap=2, start=t, content=40 + n, seed=42, lines=100)
+        cut = scenario.add_frame(tap=3, start=t + 7, content=40 + n - 1, seed=42, **display)
+        if n == 9:
+            # the one-beat frame takes the beat slot right after the cut frame's last line
+            scenario.add_frame(tap=3, start=cut.end_of_beats() + 1, content=0, seed=42, beats=1,
+                               lines=1)
+        t += tall
+
+    # a new frame on display 2 in the cycle after a one-beat cut
+    period = short_period(32) + 200
+    t = START + 9 * tall + 6 * period
+    follow_cut = None
+    for n in range(15, 28):
+        scenario.add_frame(tap=4, start=t, content=60 + n, seed=43, lines=32)
+        if n == 18:
+            # the frame after the one-beat frame runs in the place of display frame 19
+            cut = scenario.add_frame(tap=5, start=t + LINE, content=60 + n - 1, seed=43, lines=32,
+                                     sent=20)
+            follow_cut = cut.end_of_beats() + 41
+            scenario.add_frame(tap=5, start=follow_cut, content=0, seed=43, beats=1, lines=1)
+            scenario.add_frame(tap=5, start=follow_cut + 1, content=60 + n - 1, seed=43, lines=32)
+        elif n != 19:
+            scenario.add_frame(tap=5, start=t + LINE, content=60 + n - 1, seed=43, lines=32)
+        scenario.check_alarm_at(t + 2000)
+        t += period
+    t = START + 12 * tall
+    for n in range(12, 17):
+        scenario.add_frame(tap=2, start=t, content=40 + n, seed=42, lines=100)
+        scenario.add_frame(tap=3, start=t + 7, content=40 + n - 1, seed=42, lines=100)
+        t += tall
+
     scenario.end_time = START + 2 * full + 1500
     scenario.run()
+
     ch1 = flags_of(scenario, 1)
-    assert sum(1 for v in ch1 if v["flags"] & m.FLAG_TRUNCATED) == 2
-    assert any(v["flags"] & m.FLAG_GEOMETRY for v in flags_of(scenario, 2))
+    assert sum(1 for v in ch1 if v["flags"] & m.FLAG_TRUNCATED) == 3
+    one_beat = [v for v in ch1 if v["blocks"] == 0]
+    assert len(one_beat) == 1 and one_beat[0]["flags"] & m.FLAG_GEOMETRY, one_beat
+    assert not one_beat[0]["flags"] & m.FLAG_TRUNCATED, one_beat
+    ch2 = flags_of(scenario, 2)
+    assert any(v["flags"] & m.FLAG_GEOMETRY for v in ch2)
+
+    # channel 2 verdicts after the camera cut see the restart, with no candidate from before it
+    after = verdicts_from(scenario, 2, camera_cut + 1)
+    assert after[0]["flags"] & m.FLAG_GEOMETRY and after[0]["valid"] == 0, after[0]
+    assert after[1]["valid"] == 0 and after[2]["valid"] == 1, after[:3]
+
+    # display 2: truncated, one-beat, then the frame that started a cycle later matches; it is
+    # stalled only because the two frames before it paired with the same camera frame
+    cut, one_beat, following = verdicts_from(scenario, 2, follow_cut)[:3]
+    assert cut["flags"] & m.FLAG_TRUNCATED and one_beat["blocks"] == 0, (cut, one_beat)
+    assert one_beat["flags"] & m.FLAG_GEOMETRY and not one_beat["flags"] & m.FLAG_TRUNCATED
+    assert following["flags"] == m.FLAG_STALLED and following["valid"] == 0x1F, following
+    assert following["delay"] == 1 and following["blocks"] == 2, following
+
+    return scenario
+
+
+def end_burst():
+    """A cut and two one-beat frames in three cycles, on display 1 and camera 2."""
+    scenario = s.Scenario("end_burst")
+    period = short_period(32) + 200
+    count = 12
+    cuts = {}
+    for n in range(count):
+        t = START + n * period
+        for channel in range(3):
+            seed = 51 + channel
+            for tap, start, content in ((2 * channel, t + 3 * channel, 20 + n),
+                                        (2 * channel + 1, t + LINE + 5 * channel, 20 + n - 1)):
+                # the first one-beat frame cuts the open frame after its line 20
+                cut = (tap, n) in ((3, 5), (4, 7))
+                shape = dict(lines=32, sent=20) if cut else dict(lines=32)
+                frame = scenario.add_frame(tap=tap, start=start, content=content, seed=seed,
+                                           **shape)
+                if cut:
+                    cuts[tap] = frame.end_of_beats() + 1
+                    for k in range(2):
+                        scenario.add_frame(tap=tap, start=cuts[tap] + k, content=0, seed=seed,
+                                           beats=1, lines=1)
+        scenario.check_alarm_at(t + 2000)
+    scenario.end_time = START + count * period + 1500
+    scenario.run()
+
+    # display 1: truncated, two one-beat frames, then a clean frame
+    after = verdicts_from(scenario, 1, cuts[3])[:4]
+    assert after[0]["flags"] & m.FLAG_TRUNCATED, after[0]
+    for v in after[1:3]:
+        assert v["blocks"] == 0 and v["flags"] & m.FLAG_GEOMETRY, v
+        assert not v["flags"] & m.FLAG_TRUNCATED, v
+    assert after[3]["flags"] == 0 and after[3]["valid"] == 0x1F, after[3]
+
+    # channel 2 restarts its history after both one-beat camera frames
+    after = verdicts_from(scenario, 2, cuts[4])
+    assert after[0]["flags"] & m.FLAG_GEOMETRY and after[0]["valid"] == 0, after[0]
+    assert after[1]["valid"] == 0 and after[2]["valid"] == 1, after[:3]
     return scenario
 
 
@@ -546,6 +659,7 @@ RUNS = {
     "settings": settings_run,
     "blanking": blanking,
     "geometry": geometry,
+    "end_burst": end_burst,
     "link": link,
     "resets": resets,
     "reset_random": reset_random,
diff --git a/model/scenario.py b/model/scenario.py
index ca6b963..e1d0151 100644
--- a/model/scenario.py
+++ b/model/scenario.py
@@ -101,6 +101,7 @@ class TapFrame:
     edge_threshold: int = 64
     threshold_changed: bool = False
     blocks_lost: bool = False   # a late end whose last row the next frame never hands over
+    cuts_open: bool = False     # a one-beat frame whose sof cut an open frame
     decision: int = None
     paired: object = None       # camera TapFrame or None
     signatures: dict = None
@@ -304,6 +305,7 @@ class Scenario:
             if following is not None and self.epoch_of(following) != epoch:
                 following = None
             drain = 54 * max(columns, 1)
+            cut = result[-1] if result else None
             if frame.has_eof:
                 eof = frame.end_of_beats()
                 if eof >= reset_cut:
@@ -311,7 +313,13 @@ class Scenario:
                     continue
                 tap_frame.ended = True
                 blank = None if following is None else following - eof
-                if blank is None or blank >= drain + 80:
+                if (frame.lines == 1 and frame.line_beats(0) == 1 and cut is not None
+                        and cut.truncated and cut.end.lo == frame.start):
+                    # sof and eof on one beat: the truncation goes first, this end a round later
+                    tap_frame.cuts_open = True
+                    tap_frame.late = False
+                    tap_frame.end = Interval(cut.end.lo + 1, cut.end.hi + 60)
+                elif blank is None or blank >= drain + 80:
                     tap_frame.late = False
                     tap_frame.end = Interval(eof + 17, eof + drain + 135)
                 elif blank <= 2:
@@ -326,7 +334,9 @@ class Scenario:
             elif following is not None:
                 tap_frame.ended = True
                 tap_frame.truncated = True
-                tap_frame.end = Interval(following, following + 60)
+                # a flush still pending from the last line holds the end back by a round
+                settled = max(following, frame.end_of_beats() + 80)
+                tap_frame.end = Interval(following, settled + 60)
             if tap_frame.ended and tap_frame.end.lo >= reset_cut:
                 tap_frame.ended = False
             result.append(tap_frame)
@@ -442,8 +452,8 @@ class Scenario:
                       previous_paired, previous_judged):
         frame = display.frame
         late_fuzz = frame.line_cycles(0) + 260
-        if display.truncated:
-            judged = Interval(display.end.lo, display.end.lo + 60)
+        if display.truncated or display.cuts_open:
+            judged = Interval(display.end.lo, display.end.hi)
         elif display.late is False:
             columns = max(display.geometry[0], 1)
             judged = Interval(frame.end_of_beats() + 17, frame.end_of_beats() + 54 * columns + 200)
diff --git a/model/test_csc_model.py b/model/test_csc_model.py
index 2f92f6f..4a689c3 100644
--- a/model/test_csc_model.py
+++ b/model/test_csc_model.py
@@ -138,6 +138,88 @@ class Scene(unittest.TestCase):
         self.assertEqual(frame.eol_times(), [104, 112])
 
 
+class OneBeatCut(unittest.TestCase):
+    """A sof that cuts an open frame and also carries eof ends two frames."""
+
+    def scenario(self, tap, blank_after=2000, one_beats=1):
+        scenario = s.Scenario("one_beat")
+        period = 32 * 128 + 1200
+        for n in range(4):
+            scenario.add_frame(tap=tap ^ 1, start=103 + n * period, content=20 + n, seed=9,
+                               lines=32)
+        for n in range(2):
+            scenario.add_frame(tap=tap, start=100 + n * period, content=20 + n, seed=9, lines=32)
+        cut = scenario.add_frame(tap=tap, start=100 + 2 * period, content=22, seed=9, lines=32,
+                                 sent=20)
+        one_beat = cut.end_of_beats() + 1
+        for k in range(one_beats):
+            scenario.add_frame(tap=tap, start=one_beat + k, content=0, seed=9, beats=1, lines=1)
+        scenario.add_frame(tap=tap, start=one_beat + one_beats - 1 + blank_after, content=23,
+                           seed=9, lines=32)
+        scenario.end_time = 100 + 5 * period
+        return scenario
+
+    def test_two_ends_in_order(self):
+        scenario = self.scenario(0, blank_after=30)
+        frames = scenario.lane_frames(0)
+        cut, one_beat = frames[2], frames[3]
+        self.assertTrue(cut.ended and cut.truncated)
+        self.assertTrue(one_beat.ended and one_beat.error and not one_beat.truncated)
+        self.assertIs(one_beat.late, False)
+        self.assertGreater(one_beat.end.lo, cut.end.lo)
+
+    def test_display_verdict_of_its_own(self):
+        scenario = self.scenario(1)
+        verdicts = [m.decode_verdict(v.words) for v in scenario.run()]
+        flags = {v["frame"]: v["flags"] for v in verdicts}
+        self.assertEqual(sorted(flags), [0, 1, 2, 3, 4])
+        self.assertTrue(flags[2] & m.FLAG_TRUNCATED)
+        self.assertTrue(flags[3] & m.FLAG_GEOMETRY)
+        self.assertFalse(flags[3] & m.FLAG_TRUNCATED)
+
+    def test_camera_restarts_history(self):
+        scenario = self.scenario(0)
+        verdicts = [m.decode_verdict(v.words) for v in scenario.run()]
+        verdicts = {v["frame"]: v for v in verdicts}
+        self.assertEqual(verdicts[1]["valid"], 0b1)
+        # the display frame ending next sees the error and no candidate from before it
+        self.assertTrue(verdicts[2]["flags"] & m.FLAG_GEOMETRY)
+        self.assertEqual(verdicts[2]["valid"], 0)
+        self.assertEqual(verdicts[3]["valid"], 0)
+
+    def test_sof_in_the_next_cycle(self):
+        scenario = self.scenario(1, blank_after=1)
+        frames = scenario.lane_frames(1)
+        one_beat, following = frames[3], frames[4]
+        self.assertTrue(one_beat.cuts_open and one_beat.error)
+        self.assertEqual(following.sof, one_beat.sof + 1)
+        self.assertFalse(following.error or following.truncated)
+        verdicts = {v["frame"]: v for v in (m.decode_verdict(v.words) for v in scenario.run())}
+        self.assertTrue(verdicts[3]["flags"] & m.FLAG_GEOMETRY)
+        self.assertFalse(verdicts[4]["flags"] & (m.FLAG_GEOMETRY | m.FLAG_TRUNCATED))
+        self.assertEqual(verdicts[4]["blocks"], 2)
+
+    def test_second_one_beat_frame(self):
+        scenario = self.scenario(1, one_beats=2)
+        frames = scenario.lane_frames(1)
+        first, second = frames[3], frames[4]
+        self.assertTrue(first.cuts_open)
+        self.assertFalse(second.cuts_open or second.truncated)
+        self.assertTrue(second.error and second.late is False)
+        verdicts = [m.decode_verdict(v.words) for v in scenario.run()]
+        flags = {v["frame"]: v["flags"] for v in verdicts}
+        self.assertEqual(sorted(flags), [0, 1, 2, 3, 4, 5])
+        self.assertTrue(flags[3] & flags[4] & m.FLAG_GEOMETRY)
+        self.assertFalse((flags[3] | flags[4]) & m.FLAG_TRUNCATED)
+
+    def test_camera_restarts_after_both(self):
+        scenario = self.scenario(0, one_beats=2)
+        verdicts = {v["frame"]: v for v in (m.decode_verdict(v.words) for v in scenario.run())}
+        self.assertTrue(verdicts[2]["flags"] & m.FLAG_GEOMETRY)
+        self.assertEqual(verdicts[2]["valid"], 0)
+        self.assertEqual(verdicts[3]["valid"], 0)
+
+
 class CheckerCatchesFaults(unittest.TestCase):
     """A wrong value must fail the checks above; each is run once on a bad input."""
 
diff --git a/tb/verdite_csc_tb.sv b/tb/verdite_csc_tb.sv
index a001169..d1c5dd2 100644
--- a/tb/verdite_csc_tb.sv
+++ b/tb/verdite_csc_tb.sv
@@ -25,6 +25,7 @@ module verdite_csc_tb;
     logic scan_en = 1'b0;
     bit fabric_stopped = 1'b0;
     string test_name = "workload";
+    string cases_dir = "tests/cases";
 
     initial begin
         void'($value$plusargs("period_ns=%f", core_period));
@@ -151,7 +152,8 @@ module verdite_csc_tb;
     initial begin
         string base;
         void'($value$plusargs("test=%s", test_name));
-        base = {"tests/cases/", test_name};
+        void'($value$plusargs("cases=%s", cases_dir));
+        base = {cases_dir, "/", test_name};
         foreach (frame_table[i]) frame_table[i] = '1;
         foreach (command_table[i]) command_table[i] = '1;
         foreach (verdict_table[i]) verdict_table[i] = '1;
@@ -270,6 +272,82 @@ module verdite_csc_tb;
         end
     end
 
+    // ONE-BEAT CUTS
+
+    // sof with eof on a tap whose frame is open, counted while every other tap is inside a frame
+    bit tap_open [TAPS];
+    bit cut_before [TAPS];                  // the last cycle carried such a beat
+    int one_beat_cuts [TAPS];
+    int cuts_then_sof [TAPS];               // next cycle a sof that opens a frame
+    int cuts_then_one_beat [TAPS];          // next cycle another sof with eof
+
+    initial foreach (tap_open[t]) begin
+        tap_open[t] = 1'b0;
+        cut_before[t] = 1'b0;
+        one_beat_cuts[t] = 0;
+        cuts_then_sof[t] = 0;
+        cuts_then_one_beat[t] = 0;
+    end
+
+    always @(posedge core_clk) begin
+        for (int t = 0; t < TAPS; t++) begin
+            bit cut_now;
+            cut_now = 1'b0;
+            if (cut_before[t] && tap_valid[t] && tap_sof[t]) begin
+                if (tap_eof[t]) cuts_then_one_beat[t]++;
+                else cuts_then_sof[t]++;
+            end
+            if (tap_valid[t] && tap_sof[t] && tap_eof[t] && tap_open[t]) begin
+                bit others_open;
+                others_open = 1'b1;
+                for (int o = 0; o < TAPS; o++) if (o != t && !tap_open[o]) others_open = 1'b0;
+                if (others_open) begin
+                    one_beat_cuts[t]++;
+                    cut_now = 1'b1;
+                end
+            end
+            cut_before[t] = cut_now;
+        end
+        for (int t = 0; t < TAPS; t++) begin
+            if (tap_valid[t] && (tap_sof[t] || tap_eof[t])) tap_open[t] = tap_sof[t] && !tap_eof[t];
+        end
+        if (!core_rst_n) foreach (tap_open[t]) begin
+            tap_open[t] = 1'b0;
+            cut_before[t] = 1'b0;
+        end
+    end
+
+    // S3: the vectors must cut a camera frame and a display frame of another channel this way,
+    // and follow such a cut on a display at once by a new frame
+    task automatic check_one_beat_cuts();
+        bit covered;
+        bit followed;
+        covered = 1'b0;
+        followed = 1'b0;
+        for (int c = 0; c < CHANNELS; c++) begin
+            for (int d = 0; d < CHANNELS; d++) begin
+                if (c != d && one_beat_cuts[2*c] > 0 && one_beat_cuts[2*d+1] > 0) covered = 1'b1;
+            end
+            if (cuts_then_sof[2*c+1] > 0) followed = 1'b1;
+        end
+        if (!covered) fail("no one-beat frame cut a camera frame and a display frame of another channel");
+        if (!followed) fail("no display frame started in the cycle after a one-beat cut");
+    endtask
+
+    // three frame ends in three cycles: a cut followed at once by a second one-beat frame
+    task automatic check_end_bursts();
+        bit camera_repeated;
+        bit display_repeated;
+        camera_repeated = 1'b0;
+        display_repeated = 1'b0;
+        for (int c = 0; c < CHANNELS; c++) begin
+            if (cuts_then_one_beat[2*c] > 0) camera_repeated = 1'b1;
+            if (cuts_then_one_beat[2*c+1] > 0) display_repeated = 1'b1;
+        end
+        if (!camera_repeated) fail("no one-beat camera frame came in the cycle after a one-beat cut");
+        if (!display_repeated) fail("no one-beat display frame came in the cycle after a one-beat cut");
+    endtask
+
     // INBOUND LINK
 
     logic [32:0] send_queue [$];            // {last, data}
@@ -786,6 +864,8 @@ module verdite_csc_tb;
             if (!expected_droppable[i]) fail($sformatf("response never came: %08x", expected_words[0]));
         end
         if (capture_requested) capture_access();
+        if (test_name == "geometry") check_one_beat_cuts();
+        if (test_name == "end_burst") check_end_bursts();
         if (test_name == "workload") begin
             real least;
             least = 1.0e9;
diff --git a/tests/cases/end_burst.commands.hex b/tests/cases/end_burst.commands.hex
new file mode 100644
index 0000000..251a016
--- /dev/null
+++ b/tests/cases/end_burst.commands.hex
@@ -0,0 +1,14 @@
+// generated by python3 model/make_cases.py, do not edit
+00000a28 00000005 00000000 00000000 00000000 00000000 00000000 00000000
+00001c90 00000005 00000000 00000000 00000000 00000000 00000000 00000000
+00002ef8 00000005 00000000 00000000 00000000 00000000 00000000 00000000
+00004160 00000005 00000000 00000000 00000000 00000000 00000000 00000000
+000053c8 00000005 00000000 00000000 00000000 00000000 00000000 00000000
+00006630 00000005 00000000 00000000 00000000 00000000 00000000 00000000
+00007898 00000005 00000001 00000000 00000000 00000000 00000000 00000000
+00008b00 00000005 00000000 00000000 00000000 00000000 00000000 00000000
+00009d68 00000005 00000001 00000000 00000000 00000000 00000000 00000000
+0000afd0 00000005 00000000 00000000 00000000 00000000 00000000 00000000
+0000c238 00000005 00000000 00000000 00000000 00000000 00000000 00000000
+0000d4a0 00000005 00000000 00000000 00000000 00000000 00000000 00000000
+0000e514 00000008 00000000 00000000 00000000 00000000 00000000 00000000
diff --git a/tests/cases/end_burst.frames.hex b/tests/cases/end_burst.frames.hex
new file mode 100644
index 0000000..222a1c7
--- /dev/null
+++ b/tests/cases/end_burst.frames.hex
@@ -0,0 +1,78 @@
+// generated by python3 model/make_cases.py, do not edit
+00000000 00000258 00000014 00000033 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000002 0000025b 00000014 00000034 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000004 0000025e 00000014 00000035 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000001 000002d8 00000013 00000033 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000003 000002dd 00000013 00000034 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 000002e2 00000013 00000035 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000000 000014c0 00000015 00000033 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000002 000014c3 00000015 00000034 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000004 000014c6 00000015 00000035 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000001 00001540 00000014 00000033 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000003 00001545 00000014 00000034 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 0000154a 00000014 00000035 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000000 00002728 00000016 00000033 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000002 0000272b 00000016 00000034 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000004 0000272e 00000016 00000035 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000001 000027a8 00000015 00000033 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000003 000027ad 00000015 00000034 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 000027b2 00000015 00000035 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000000 00003990 00000017 00000033 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000002 00003993 00000017 00000034 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000004 00003996 00000017 00000035 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000001 00003a10 00000016 00000033 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000003 00003a15 00000016 00000034 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 00003a1a 00000016 00000035 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000000 00004bf8 00000018 00000033 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000002 00004bfb 00000018 00000034 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000004 00004bfe 00000018 00000035 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000001 00004c78 00000017 00000033 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000003 00004c7d 00000017 00000034 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 00004c82 00000017 00000035 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000000 00005e60 00000019 00000033 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000002 00005e63 00000019 00000034 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000004 00005e66 00000019 00000035 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000001 00005ee0 00000018 00000033 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000003 00005ee5 00000018 00000034 00000080 00000020 00000000 00000000 00000014 ffffffff 00000000 00000000
+00000005 00005eea 00000018 00000035 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000003 000068e5 00000000 00000034 00000001 00000001 00000000 00000000 00000001 ffffffff 00000000 00000000
+00000003 000068e6 00000000 00000034 00000001 00000001 00000000 00000000 00000001 ffffffff 00000000 00000000
+00000000 000070c8 0000001a 00000033 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000002 000070cb 0000001a 00000034 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000004 000070ce 0000001a 00000035 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000001 00007148 00000019 00000033 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000003 0000714d 00000019 00000034 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 00007152 00000019 00000035 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000000 00008330 0000001b 00000033 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000002 00008333 0000001b 00000034 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000004 00008336 0000001b 00000035 00000080 00000020 00000000 00000000 00000014 ffffffff 00000000 00000000
+00000001 000083b0 0000001a 00000033 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000003 000083b5 0000001a 00000034 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 000083ba 0000001a 00000035 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000004 00008d36 00000000 00000035 00000001 00000001 00000000 00000000 00000001 ffffffff 00000000 00000000
+00000004 00008d37 00000000 00000035 00000001 00000001 00000000 00000000 00000001 ffffffff 00000000 00000000
+00000000 00009598 0000001c 00000033 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000002 0000959b 0000001c 00000034 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000004 0000959e 0000001c 00000035 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000001 00009618 0000001b 00000033 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000003 0000961d 0000001b 00000034 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 00009622 0000001b 00000035 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000000 0000a800 0000001d 00000033 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000002 0000a803 0000001d 00000034 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000004 0000a806 0000001d 00000035 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000001 0000a880 0000001c 00000033 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000003 0000a885 0000001c 00000034 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 0000a88a 0000001c 00000035 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000000 0000ba68 0000001e 00000033 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000002 0000ba6b 0000001e 00000034 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000004 0000ba6e 0000001e 00000035 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000001 0000bae8 0000001d 00000033 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000003 0000baed 0000001d 00000034 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 0000baf2 0000001d 00000035 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000000 0000ccd0 0000001f 00000033 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000002 0000ccd3 0000001f 00000034 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000004 0000ccd6 0000001f 00000035 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000001 0000cd50 0000001e 00000033 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000003 0000cd55 0000001e 00000034 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 0000cd5a 0000001e 00000035 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff
diff --git a/tests/cases/end_burst.verdicts.hex b/tests/cases/end_burst.verdicts.hex
new file mode 100644
index 0000000..16b58ca
--- /dev/null
+++ b/tests/cases/end_burst.verdicts.hex
@@ -0,0 +1,40 @@
+// generated by python3 model/make_cases.py, do not edit
+00000000 00000000 00000000 80000080 00000200 00000000 56d6b30b ffffffff ffffffff ffffffff ffffffff
+00000001 00000000 00000000 84000080 00000200 00000000 d5d6735b ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 88000080 00000200 00000000 55d6730b ffffffff ffffffff ffffffff ffffffff
+00000000 00000000 00000000 80010080 00090200 00000000 a7d6730d ffffffff ffffffff ffffffff ffffffff
+00000001 00000000 00000000 84010080 00090200 00000000 a6d6730d ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 88010080 00090200 00000000 a7d6730d ffffffff ffffffff ffffffff ffffffff
+00000000 00000000 00000000 80020080 00190200 00000000 4bd6b35b ffffffff ffffffff ffffffff ffffffff
+00000001 00000000 00000000 84020080 00190200 00000000 cbd6b35b ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 88020080 00190200 00000000 cbd6730b ffffffff ffffffff ffffffff ffffffff
+00000000 00000000 00000000 80030080 00390200 00000000 92d6735d ffffffff ffffffff ffffffff ffffffff
+00000001 00000000 00000000 84030080 00390200 00000000 12d6735d ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 88030080 00390200 00000000 93d6730d ffffffff ffffffff ffffffff ffffffff
+00000000 00000000 00000000 80040080 00790200 00000000 fdd6b35b ffffffff ffffffff ffffffff ffffffff
+00000001 00000000 00000000 84040080 00790200 00000000 7dd6b35b ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 88040080 00790200 00000000 fef6735c ffffffff ffffffff ffffffff ffffffff
+00000001 00000000 00000000 840500d0 00f90000 00000000 00000000 ffffffef ffffffff ffffffff ffffffff
+00000001 00000000 00000000 84060018 00f90000 00000000 00000000 fffffff8 fff80000 00000000 00000000
+00000001 00000000 00000000 84070018 00f90000 00000000 00000000 fffffff8 fff80000 00000000 00000000
+00000000 00000000 00000000 80050080 00f90200 00000000 86f672bd ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 88050080 00f90200 00000000 05f672bd ffffffff ffffffff ffffffff ffffffff
+00000000 00000000 00000000 80060000 00f90200 00000000 fff6b35b ffffffff ffffffff ffffffff ffffffff
+00000001 00000000 00000000 84080000 00f90200 00000000 eef6b35b ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 88060000 00f90200 00000000 eef6f35b ffffffff ffffffff ffffffff ffffffff
+00000000 00000000 00000000 80070000 00f90200 00000000 36f6b30c ffffffff ffffffff ffffffff ffffffff
+00000001 00000000 00000000 84090000 00f90200 00000000 36f6b35c ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 88070090 00000200 00000000 38f6f35c ffffffff ffffffff ffffffff ffffffff
+00000000 00000000 00000000 80080000 00f90200 00000000 81f6735a ffffffff ffffffff ffffffff ffffffff
+00000001 00000000 00000000 840a0000 00f90200 00000000 01f6735b ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 88080080 00000200 00000000 02f6730a ffffffff ffffffff ffffffff ffffffff
+00000000 00000000 00000000 80090000 00f90200 00000000 2af6730d ffffffff ffffffff ffffffff ffffffff
+00000001 00000000 00000000 840b0000 00f90200 00000000 29f6730d ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 88090080 00090200 00000000 2af6730d ffffffff ffffffff ffffffff ffffffff
+00000000 00000000 00000000 800a0000 00f90200 00000000 b2f6b35b ffffffff ffffffff ffffffff ffffffff
+00000001 00000000 00000000 840c0000 00f90200 00000000 b2f6735b ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 880a0080 00190200 00000000 33f6b30b ffffffff ffffffff ffffffff ffffffff
+00000000 00000000 00000000 800b0000 00f90200 00000000 5bf6b30b ffffffff ffffffff ffffffff ffffffff
+00000001 00000000 00000000 840d0000 00f90200 00000000 5bf6b35b ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 880b0080 00390200 00000000 5bf6b30b ffffffff ffffffff ffffffff ffffffff
+ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff
diff --git a/tests/cases/geometry.commands.hex b/tests/cases/geometry.commands.hex
index e61153b..3c65074 100644
--- a/tests/cases/geometry.commands.hex
+++ b/tests/cases/geometry.commands.hex
@@ -5,4 +5,22 @@
 00004160 00000005 00000000 00000000 00000000 00000000 00000000 00000000
 000053c8 00000005 00000001 00000000 00000000 00000000 00000000 00000000
 00007898 00000005 00000000 00000000 00000000 00000000 00000000 00000000
+0001f7bc 00000005 00000000 00000000 00000000 00000000 00000000 00000000
+00020a24 00000005 00000001 00000000 00000000 00000000 00000000 00000000
+00021c8c 00000005 00000001 00000000 00000000 00000000 00000000 00000000
+00022ef4 00000005 00000001 00000000 00000000 00000000 00000000 00000000
+0002415c 00000005 00000001 00000000 00000000 00000000 00000000 00000000
+000253c4 00000005 00000001 00000000 00000000 00000000 00000000 00000000
+0002662c 00000005 00000001 00000000 00000000 00000000 00000000 00000000
+00027894 00000005 00000001 00000000 00000000 00000000 00000000 00000000
+00028afc 00000005 00000000 00000000 00000000 00000000 00000000 00000000
+00029d64 00000005 00000001 00000000 00000000 00000000 00000000 00000000
+0002afcc 00000005 00000001 00000000 00000000 00000000 00000000 00000000
+0002c234 00000005 00000000 00000000 00000000 00000000 00000000 00000000
+0002d49c 00000005 00000000 00000000 00000000 00000000 00000000 00000000
+0002e704 00000005 00000000 00000000 00000000 00000000 00000000 00000000
+0002f96c 00000005 00000000 00000000 00000000 00000000 00000000 00000000
+00030bd4 00000005 00000000 00000000 00000000 00000000 00000000 00000000
+00031e3c 00000005 00000000 00000000 00000000 00000000 00000000 00000000
+000330a4 00000005 00000000 00000000 00000000 00000000 00000000 00000000
 0003d0f0 00000008 00000000 00000000 00000000 00000000 00000000 00000000
diff --git a/tests/cases/geometry.frames.hex b/tests/cases/geometry.frames.hex
index 4499a25..f24124c 100644
--- a/tests/cases/geometry.frames.hex
+++ b/tests/cases/geometry.frames.hex
@@ -37,6 +37,63 @@
 00000003 000173f3 0000002e 0000002a 00000080 00000064 00000000 00000000 00000064 ffffffff 00000000 00000000
 00000002 0001a8b8 00000030 0000002a 00000080 00000064 00000000 00000000 00000064 ffffffff 00000000 00000000
 00000003 0001a8bf 0000002f 0000002a 00000080 00000064 00000000 00000000 00000064 ffffffff 00000000 00000000
+00000002 0001dd84 00000031 0000002a 00000080 00000064 00000000 00000000 00000064 ffffffff 00000000 00000000
+00000004 0001dd84 00000045 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000003 0001dd8b 00000030 0000002a 00000080 00000064 00000000 00000000 00000050 ffffffff 00000000 00000000
+00000005 0001de04 00000044 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
 00000000 0001e6b6 00000015 00000029 000003c0 00000080 00000000 00000000 00000080 ffffffff 00000000 00000000
 00000001 0001e736 00000014 00000029 000003c0 00000080 00000000 00000000 00000080 ffffffff 00000000 00000000
+00000004 0001efec 00000046 0000002b 00000080 00000020 00000000 00000000 00000014 ffffffff 00000000 00000000
+00000005 0001f06c 00000045 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000004 0001fab4 00000000 0000002b 00000001 00000001 00000000 00000000 00000001 ffffffff 00000000 00000000
+00000004 00020254 00000047 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 000202d4 00000046 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000003 0002058b 00000000 0000002a 00000001 00000001 00000000 00000000 00000001 ffffffff 00000000 00000000
+00000002 00021250 00000032 0000002a 00000080 00000064 00000000 00000000 00000064 ffffffff 00000000 00000000
+00000003 00021257 00000031 0000002a 00000080 00000064 00000000 00000000 00000064 ffffffff 00000000 00000000
+00000004 000214bc 00000048 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 0002153c 00000047 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000004 00022724 00000049 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 000227a4 00000048 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000004 0002398c 0000004a 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 00023a0c 00000049 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000002 0002471c 00000033 0000002a 00000080 00000064 00000000 00000000 00000064 ffffffff 00000000 00000000
+00000003 00024723 00000032 0000002a 00000080 00000064 00000000 00000000 00000064 ffffffff 00000000 00000000
+00000004 00024bf4 0000004b 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 00024c74 0000004a 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000004 00025e5c 0000004c 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 00025edc 0000004b 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000004 000270c4 0000004d 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 00027144 0000004c 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000002 00027be8 00000034 0000002a 00000080 00000064 00000000 00000000 00000064 ffffffff 00000000 00000000
+00000003 00027bef 00000033 0000002a 00000080 00000064 00000000 00000000 00000064 ffffffff 00000000 00000000
+00000004 0002832c 0000004e 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 000283ac 0000004d 0000002b 00000080 00000020 00000000 00000000 00000014 ffffffff 00000000 00000000
+00000005 00028dd4 00000000 0000002b 00000001 00000001 00000000 00000000 00000001 ffffffff 00000000 00000000
+00000005 00028dd5 0000004d 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000004 00029594 0000004f 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000004 0002a7fc 00000050 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 0002a87c 0000004f 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000002 0002b0b4 00000035 0000002a 00000080 00000064 00000000 00000000 00000064 ffffffff 00000000 00000000
+00000003 0002b0bb 00000034 0000002a 00000080 00000064 00000000 00000000 00000064 ffffffff 00000000 00000000
+00000004 0002ba64 00000051 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 0002bae4 00000050 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000004 0002cccc 00000052 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 0002cd4c 00000051 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000004 0002df34 00000053 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 0002dfb4 00000052 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000002 0002e580 00000036 0000002a 00000080 00000064 00000000 00000000 00000064 ffffffff 00000000 00000000
+00000003 0002e587 00000035 0000002a 00000080 00000064 00000000 00000000 00000064 ffffffff 00000000 00000000
+00000004 0002f19c 00000054 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 0002f21c 00000053 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000004 00030404 00000055 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 00030484 00000054 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000004 0003166c 00000056 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 000316ec 00000055 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000002 00031a4c 00000037 0000002a 00000080 00000064 00000000 00000000 00000064 ffffffff 00000000 00000000
+00000003 00031a53 00000036 0000002a 00000080 00000064 00000000 00000000 00000064 ffffffff 00000000 00000000
+00000004 000328d4 00000057 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000005 00032954 00000056 0000002b 00000080 00000020 00000000 00000000 00000020 ffffffff 00000000 00000000
+00000002 00034f18 00000038 0000002a 00000080 00000064 00000000 00000000 00000064 ffffffff 00000000 00000000
+00000003 00034f1f 00000037 0000002a 00000080 00000064 00000000 00000000 00000064 ffffffff 00000000 00000000
 ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff
diff --git a/tests/cases/geometry.verdicts.hex b/tests/cases/geometry.verdicts.hex
index 401d35e..0a58103 100644
--- a/tests/cases/geometry.verdicts.hex
+++ b/tests/cases/geometry.verdicts.hex
@@ -18,5 +18,34 @@
 00000001 00000000 00000000 84070000 00f90400 00000000 0bcce662 ffffffff ffffffff ffffffff ffffffff
 00000001 00000000 00000000 84080000 00f90400 00000000 30cce661 ffffffff ffffffff ffffffff ffffffff
 00000000 00000000 00000000 80000080 00001e00 00000000 18b085d5 ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 88090080 00190200 00000000 85b6715b ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 880a0090 00000200 00000000 14b67359 ffffffff ffffffff ffffffff ffffffff
+00000001 00000000 00000000 84090050 00f90200 00000000 37d6730b ffffffef ffffffff ffffffff ffffffff
+00000001 00000000 00000000 840a0018 00f90000 00000000 00000000 fffffff8 fff80000 00000000 00000000
+00000002 00000000 00000000 880b0080 00000200 00000000 b6b6735b ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 880c0180 00090200 00000000 85b6735a ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 880d0180 00190200 00000000 d5d6735c ffffffff ffffffff ffffffff ffffffff
+00000001 00000000 00000000 840b0000 00f90400 00000000 14ace412 ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 880e0180 00390200 00000000 bbd6735b ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 880f0180 00790200 00000000 48d6735b ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 88100180 00f90200 00000000 add67359 ffffffff ffffffff ffffffff ffffffff
+00000001 00000000 00000000 840c0000 00f90400 00000000 53ace413 ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 88110000 00f90200 00000000 f6d6715c ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 88120050 00f90000 00000000 00000000 ffffffef ffffffff ffffffff ffffffff
+00000002 00000000 00000000 88130018 00f90000 00000000 00000000 fffffff8 fff80000 00000000 00000000
+00000002 00000000 00000000 88140008 00f90200 00000000 1ed67359 ffffffff ffffffff ffffffff ffffffff
+00000001 00000000 00000000 840d0000 00f90400 00000000 6eace412 ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 88150000 00f90200 00000000 30d5735a ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 88160000 00f90200 00000000 99d5715b ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 88170000 00f90200 00000000 22b5715b ffffffff ffffffff ffffffff ffffffff
+00000001 00000000 00000000 840e0000 00f90400 00000000 a38ce413 ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 88180000 00f90200 00000000 07b5715c ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 88190000 00f90200 00000000 d8b5735a ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 881a0000 00f90200 00000000 39b56f5c ffffffff ffffffff ffffffff ffffffff
+00000001 00000000 00000000 840f0000 00f90400 00000000 4f8ce412 ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 881b0000 00f90200 00000000 ceb5735b ffffffff ffffffff ffffffff ffffffff
+00000002 00000000 00000000 881c0000 00f90200 00000000 3fb5735a ffffffff ffffffff ffffffff ffffffff
+00000001 00000000 00000000 84100000 00f90400 00000000 e78ce219 ffffffff ffffffff ffffffff ffffffff
+00000001 00000000 00000000 84110000 00f90400 00000000 ad8ce412 ffffffff ffffffff ffffffff ffffffff
 00000000 00000000 00000000 80010080 00091e00 00000000 d0f08183 ffffffff ffffffff ffffffff ffffffff
 ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff ffffffff
