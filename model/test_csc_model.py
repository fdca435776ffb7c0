import os
import shutil
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np                                      # noqa: E402

import csc_model as m                                   # noqa: E402
import make_cases                                       # noqa: E402
import scenario as s                                    # noqa: E402


class Arithmetic(unittest.TestCase):

    def test_luma(self):
        self.assertEqual(m.luma(255, 255, 255), 255)
        self.assertEqual(m.luma(0, 0, 0), 0)
        # (54 * 100 + 183 * 50 + 19 * 200 + 128) >> 8 = 18478 >> 8
        self.assertEqual(m.luma(100, 50, 200), 72)

    def test_gradient_of_a_ramp(self):
        image = np.array([[0, 10, 20], [0, 10, 20]])
        gx, gy = m.gradient(image)
        self.assertEqual(gx[0].tolist(), [0, 0, 0])
        self.assertEqual(gx[1].tolist(), [0, 20, 20])
        self.assertEqual(gy[1].tolist(), [0, 0, 0])

    def test_magnitude(self):
        self.assertEqual(int(m.magnitude(3, 4)), 5)
        self.assertEqual(int(m.magnitude(510, 510)), 721)
        self.assertEqual(int(m.magnitude(1, 1)), 1)
        self.assertEqual(int(m.magnitude(-7, 0)), 7)

    def test_bins(self):
        cases = [((10, 0), 0), ((0, 10), 3), ((0, 0), 0), ((10, 4), 0), ((10, 5), 1),
                 ((10, 9), 1), ((10, 10), 2), ((10, 24), 2), ((10, 25), 3),
                 ((10, -5), 6), ((-10, 10), 5), ((-10, -10), 2)]
        for (gx, gy), expected in cases:
            self.assertEqual(int(m.orientation_bin(gx, gy)), expected, (gx, gy))

    def test_signature_fields(self):
        # one block of 64 lines: N = 8192, all magnitude in bin 2
        word = m.signature(8192 * 100 + 4095, 300, [0, 0, 8192 * 10, 0, 0, 0, 0, 0], 64)
        fields = m.signature_fields(word)
        self.assertEqual(fields[0], 100)
        self.assertEqual(fields[1:9], [0, 0, 31, 0, 0, 0, 0, 0])
        self.assertEqual(fields[9], 255)
        self.assertEqual(fields[10], 10)

    def test_signature_rounding(self):
        # mean rounds half up: S + N/2 = N * 2 exactly
        word = m.signature(8192 + 4096, 0, [0] * 8, 64)
        self.assertEqual(word >> 56, 2)
        self.assertEqual(word & 0xFFFFFFFFFFFF, 0)
        # bins: (62 * B + T) // (2 T) with B = T / 2 gives 16
        word = m.signature(0, 0, [50, 50, 0, 0, 0, 0, 0, 0], 16)
        self.assertEqual(m.signature_fields(word)[1:3], [16, 16])

    def test_distance(self):
        first = m.signature(8192 * 10, 5, [100] * 8, 64)
        second = m.signature(8192 * 13, 7, [100] * 8, 64)
        self.assertEqual(m.distance(first, second), 3 + 2)
        self.assertEqual(m.distance((255 << 56) | (0x1F << 51) | 0xFFFF, 0), 255 + 31 + 510)

    def test_checksum_term(self):
        self.assertEqual(m.checksum_term(0x12345678_0000FFFF), 0x1234A987)


class Judging(unittest.TestCase):

    settings = {"FROZEN_MARGIN": 10, "MATCH_LIMIT": 0, "MAX_DELAY": 3, "WARMUP_LIMIT": 2}

    def test_delay_ties_go_to_the_smaller(self):
        judge = m.ChannelJudge()
        _, valid, delay, score, _ = judge.judge([None, (5, 0), (5, 0), (9, 1), None], 1, self.settings)
        self.assertEqual((valid, delay, score), (0b01110, 2, 5))

    def test_incomplete_holds_back_and_no_history(self):
        judge = m.ChannelJudge()
        results = [(50, 1)] * 5
        flags = judge.judge([None] * 5, 1, self.settings)[0]
        self.assertEqual(flags, m.FLAG_INCOMPLETE)
        flags = judge.judge(results, 2, self.settings)[0]
        self.assertEqual(flags, m.FLAG_INCOMPLETE)
        flags = judge.judge(results, 3, self.settings)[0]
        self.assertEqual(flags, m.FLAG_NO_MATCH)
        judge = m.ChannelJudge()
        flags = [judge.judge([None] * 5, 1, self.settings)[0] for _ in range(4)]
        self.assertEqual([bool(f & m.FLAG_NO_HISTORY) for f in flags], [False, False, True, True])

    def test_frozen_holds_until_the_checksum_changes(self):
        judge = m.ChannelJudge()
        results = [(50, 0)] * 5
        flags = [judge.judge(results, cs, self.settings)[0] for cs in (1, 2, 2, 2, 3)]
        self.assertEqual([bool(f & m.FLAG_FROZEN) for f in flags], [False, False, True, True, False])
        low = [(4, 0)] * 5
        judge = m.ChannelJudge()
        flags = [judge.judge(r, cs, self.settings)[0]
                 for r, cs in ((results, 1), (results, 2), (results, 2), (low, 2), (low, 4))]
        self.assertEqual([bool(f & m.FLAG_FROZEN) for f in flags], [False, False, True, True, False])

    def test_verdict_words(self):
        words = m.verdict_words(2, 1025, m.FLAG_FROZEN, 300, 0b11111, 4, 30, 2, 0x123456, 7)
        self.assertEqual(words, [0x88010002, 0xFFFC1E02, 0x23456, 7])
        self.assertEqual(m.watchdog_words(1, 9)[0], 0x84090208)


class Link(unittest.TestCase):

    def test_decoder(self):
        registers = m.RegisterFile()
        self.assertEqual(m.decode_inbound([0x20000000], registers), [0x90000000, 0x43534313])
        self.assertEqual(m.decode_inbound([0x5000ABCD], registers), [0xE001ABCD])
        self.assertEqual(m.decode_inbound([0x10000002], registers), [0xE0020002])
        self.assertEqual(m.decode_inbound([0x2000000B], registers), [0xE003000B])
        self.assertEqual(m.decode_inbound([0x1000000A, 1], registers), [0xE003000A])
        self.assertEqual(m.decode_inbound(m.mask_write_packet(3, 1), registers), [0xE0040000])
        self.assertEqual(m.decode_inbound([0x10000005, 0xFF], registers), [])
        self.assertEqual(m.decode_inbound([0x20000005], registers), [0x90000005, 7])

    def test_mask_drops_bit_255(self):
        registers = m.RegisterFile()
        m.decode_inbound(m.mask_write_packet(1, (1 << 256) - 1), registers)
        self.assertEqual(registers.masks[1], (1 << 255) - 1)


class Scene(unittest.TestCase):

    def test_scene_matches_itself_only(self):
        first = m.frame_signatures(20, 3, 256, 64, 64)
        again = m.frame_signatures(20, 3, 256, 64, 64)
        other = m.frame_signatures(21, 3, 256, 64, 64)
        self.assertEqual(first, again)
        self.assertGreater(sum(m.distance(first[b], other[b]) for b in first), 0)

    def test_frame_timing(self):
        frame = s.Frame(tap=0, start=100, content=0, beats=4, lines=2, hblank=3, gap_every=2)
        self.assertEqual(frame.eol_times(), [104, 112])


class OneBeatCut(unittest.TestCase):
    """A sof that cuts an open frame and also carries eof ends two frames."""

    def scenario(self, tap, blank_after=2000, one_beats=1):
        scenario = s.Scenario("one_beat")
        period = 32 * 128 + 1200
        for n in range(4):
            scenario.add_frame(tap=tap ^ 1, start=103 + n * period, content=20 + n, seed=9,
                               lines=32)
        for n in range(2):
            scenario.add_frame(tap=tap, start=100 + n * period, content=20 + n, seed=9, lines=32)
        cut = scenario.add_frame(tap=tap, start=100 + 2 * period, content=22, seed=9, lines=32,
                                 sent=20)
        one_beat = cut.end_of_beats() + 1
        for k in range(one_beats):
            scenario.add_frame(tap=tap, start=one_beat + k, content=0, seed=9, beats=1, lines=1)
        scenario.add_frame(tap=tap, start=one_beat + one_beats - 1 + blank_after, content=23,
                           seed=9, lines=32)
        scenario.end_time = 100 + 5 * period
        return scenario

    def test_two_ends_in_order(self):
        scenario = self.scenario(0, blank_after=30)
        frames = scenario.lane_frames(0)
        cut, one_beat = frames[2], frames[3]
        self.assertTrue(cut.ended and cut.truncated)
        self.assertTrue(one_beat.ended and one_beat.error and not one_beat.truncated)
        self.assertIs(one_beat.late, False)
        self.assertGreater(one_beat.end.lo, cut.end.lo)

    def test_display_verdict_of_its_own(self):
        scenario = self.scenario(1)
        verdicts = [m.decode_verdict(v.words) for v in scenario.run()]
        flags = {v["frame"]: v["flags"] for v in verdicts}
        self.assertEqual(sorted(flags), [0, 1, 2, 3, 4])
        self.assertTrue(flags[2] & m.FLAG_TRUNCATED)
        self.assertTrue(flags[3] & m.FLAG_GEOMETRY)
        self.assertFalse(flags[3] & m.FLAG_TRUNCATED)

    def test_camera_restarts_history(self):
        scenario = self.scenario(0)
        verdicts = [m.decode_verdict(v.words) for v in scenario.run()]
        verdicts = {v["frame"]: v for v in verdicts}
        self.assertEqual(verdicts[1]["valid"], 0b1)
        # the display frame ending next sees the error and no candidate from before it
        self.assertTrue(verdicts[2]["flags"] & m.FLAG_GEOMETRY)
        self.assertEqual(verdicts[2]["valid"], 0)
        self.assertEqual(verdicts[3]["valid"], 0)

    def test_sof_in_the_next_cycle(self):
        scenario = self.scenario(1, blank_after=1)
        frames = scenario.lane_frames(1)
        one_beat, following = frames[3], frames[4]
        self.assertTrue(one_beat.cuts_open and one_beat.error)
        self.assertEqual(following.sof, one_beat.sof + 1)
        self.assertFalse(following.error or following.truncated)
        verdicts = {v["frame"]: v for v in (m.decode_verdict(v.words) for v in scenario.run())}
        self.assertTrue(verdicts[3]["flags"] & m.FLAG_GEOMETRY)
        self.assertFalse(verdicts[4]["flags"] & (m.FLAG_GEOMETRY | m.FLAG_TRUNCATED))
        self.assertEqual(verdicts[4]["blocks"], 2)

    def test_second_one_beat_frame(self):
        scenario = self.scenario(1, one_beats=2)
        frames = scenario.lane_frames(1)
        first, second = frames[3], frames[4]
        self.assertTrue(first.cuts_open)
        self.assertFalse(second.cuts_open or second.truncated)
        self.assertTrue(second.error and second.late is False)
        verdicts = [m.decode_verdict(v.words) for v in scenario.run()]
        flags = {v["frame"]: v["flags"] for v in verdicts}
        self.assertEqual(sorted(flags), [0, 1, 2, 3, 4, 5])
        self.assertTrue(flags[3] & flags[4] & m.FLAG_GEOMETRY)
        self.assertFalse((flags[3] | flags[4]) & m.FLAG_TRUNCATED)

    def test_camera_restarts_after_both(self):
        scenario = self.scenario(0, one_beats=2)
        verdicts = {v["frame"]: v for v in (m.decode_verdict(v.words) for v in scenario.run())}
        self.assertTrue(verdicts[2]["flags"] & m.FLAG_GEOMETRY)
        self.assertEqual(verdicts[2]["valid"], 0)
        self.assertEqual(verdicts[3]["valid"], 0)


def burst_scenario(tap, one_beats, burst=5, count=9, disabled=None):
    """Frames of channel 0 with a cut and `one_beats` one-beat frames on `tap` in frame `burst`."""
    scenario = s.Scenario("burst")
    period = 32 * 128 + 1200
    for n in range(count):
        t = 100 + n * period
        for own, start, content in ((0, t, 20 + n), (1, t + 3 * 128, 20 + n - 1)):
            if own == tap and n == burst:
                frame = scenario.add_frame(tap=own, start=start, content=content, seed=9,
                                           lines=32, sent=20)
                cut = frame.end_of_beats() + 1
                for k in range(one_beats):
                    scenario.add_frame(tap=own, start=cut + k, content=0, seed=9, beats=1, lines=1)
            else:
                scenario.add_frame(tap=own, start=start, content=content, seed=9, lines=32)
    if disabled is not None:
        scenario.write(100 + disabled[0] * period + 1000, 0x1, 0b110)
        scenario.write(100 + disabled[1] * period + 1000, 0x1, 0b111)
    scenario.end_time = 100 + count * period + 1000
    return scenario


def queue_fates(scenario, tap, depth=s.QUEUE_DEPTH):
    """Fates of a tap's ends at every slot phase, by frame number."""
    frames = scenario.lane_frames(tap)
    queue = s.EndQueue(frames, 54, depth)
    fates = []
    for phase in range(54):
        results = queue.run(phase, 1 << 40)
        fates.append({f.number: results[id(f)] for f in frames if id(f) in results})
    return fates


class EndQueue(unittest.TestCase):

    def test_three_ends_kept_in_order(self):
        for fates in queue_fates(burst_scenario(0, 2), 0):
            self.assertEqual([fates[n][0] for n in (5, 6, 7)], ["emit"] * 3)
            emits = [fates[n][3] for n in (5, 6, 7)]
            self.assertEqual([b - a for a, b in zip(emits, emits[1:])], [54, 54])

    def test_two_deep_queue_drops_the_third(self):
        for fates in queue_fates(burst_scenario(0, 2), 0, depth=2):
            self.assertEqual([fates[n][0] for n in (5, 6, 7)], ["emit", "emit", "lost"])

    def test_five_ends_lose_the_last_two(self):
        for fates in queue_fates(burst_scenario(1, 4), 1):
            self.assertEqual([fates[n][0] for n in range(5, 10)], ["emit"] * 3 + ["lost"] * 2)

    def test_pending_flush_holds_the_first_emit(self):
        scenario = burst_scenario(0, 2)
        cut = [f for f in scenario.frames if f.tap == 0 and f.sent < f.lines][0]
        flush = cut.end_of_beats() + s.LANE_DELAY
        emits = [fates[5][3] for fates in queue_fates(scenario, 0)]
        self.assertGreaterEqual(min(emits) - flush, 54)
        self.assertLess(max(emits) - flush, 108)

    def test_row_end_goes_in_before_the_event_end(self):
        scenario = burst_scenario(0, 2)
        cut = max(f.start for f in scenario.frames if f.tap == 0 and f.beats == 1) - 1
        scenario.add_frame(tap=0, start=cut + 44, content=0, seed=9, beats=64, lines=1)
        scenario.add_frame(tap=0, start=cut + 130, content=0, seed=9, beats=1, lines=1)
        for fates in queue_fates(scenario, 0):
            self.assertEqual([fates[n][0] for n in range(5, 10)], ["emit"] * 4 + ["lost"])

    def test_slot_phase_that_decides_a_camera_loss_is_refused(self):
        scenario = burst_scenario(0, 2)
        cut = max(f.start for f in scenario.frames if f.tap == 0 and f.beats == 1) - 1
        scenario.add_frame(tap=0, start=cut + 80, content=0, seed=9, beats=1, lines=1)
        with self.assertRaisesRegex(ValueError, "slot phase decides"):
            scenario.run()

    def test_display_end_that_may_be_lost_is_droppable(self):
        scenario = burst_scenario(1, 2)
        cut = max(f.start for f in scenario.frames if f.tap == 1 and f.beats == 1) - 1
        scenario.add_frame(tap=1, start=cut + 80, content=0, seed=9, beats=1, lines=1)
        fates = queue_fates(scenario, 1)
        self.assertEqual({fate[8][0] for fate in fates}, {"lost", "emit"})
        scenario.run()
        verdicts = {m.decode_verdict(v.words)["frame"]: v for v in scenario.verdicts}
        self.assertEqual(sorted(verdicts), list(range(12)))
        self.assertTrue(verdicts[8].droppable)
        self.assertFalse(verdicts[7].droppable or verdicts[9].droppable)
        # the next verdict's dropped count is 0 or 1, so the model leaves it open
        self.assertEqual(verdicts[9].masks[1] >> 24, 0)
        self.assertEqual(verdicts[10].masks[1] >> 24, 0xFF)


class FrameNumberGap(unittest.TestCase):

    def test_display_count_in_the_next_verdict(self):
        scenario = burst_scenario(1, 4)
        scenario.run()
        lost = [v for v in scenario.verdicts if v.lost]
        self.assertEqual([m.decode_verdict(v.words)["frame"] for v in lost], [8, 9])
        self.assertTrue(all(v.droppable for v in lost))
        following = [v for v in scenario.verdicts
                     if not v.lost and m.decode_verdict(v.words)["frame"] == 10][0]
        self.assertEqual(m.decode_verdict(following.words)["dropped"], 2)
        self.assertEqual(following.masks[1] >> 24, 0xFF)
        self.assertGreater(scenario.verdicts.index(following), scenario.verdicts.index(lost[-1]))

    def test_disabled_channel_discards_the_count(self):
        scenario = burst_scenario(1, 4, disabled=(5, 7))
        scenario.run()
        self.assertFalse(any(v.lost for v in scenario.verdicts))
        frames = [m.decode_verdict(v.words) for v in scenario.verdicts]
        self.assertEqual([v["frame"] for v in frames], [0, 1, 2, 3, 4, 11, 12])
        self.assertEqual([v["dropped"] for v in frames], [0] * 7)

    def test_camera_loss_restarts_the_history(self):
        scenario = burst_scenario(0, 4)
        scenario.run()
        cameras = scenario.taps[0]
        self.assertEqual([f.number for f in cameras if f.lost], [8, 9])
        self.assertTrue(cameras[10].after_loss)
        verdicts = {v["frame"]: v for v in (m.decode_verdict(v.words) for v in scenario.verdicts)}
        # display 6 is judged after camera 10's end, with the camera error seen
        self.assertTrue(verdicts[6]["flags"] & m.FLAG_GEOMETRY)
        self.assertEqual([verdicts[n]["valid"] for n in (6, 7, 8)], [0, 1, 3])

    def test_lost_armed_frame_is_disarmed(self):
        scenario = burst_scenario(0, 2, count=13)
        cut = max(f.start for f in scenario.frames if f.tap == 0 and f.beats == 1) - 1
        scenario.add_frame(tap=0, start=cut + 44, content=0, seed=9, beats=64, lines=1)
        scenario.write(cut + 45, 0x2, 40)
        scenario.add_frame(tap=0, start=cut + 130, content=0, seed=9, beats=1, lines=1)
        scenario.run()
        cameras = scenario.taps[0]
        self.assertTrue(cameras[9].lost and cameras[9].threshold_changed)
        verdicts = [m.decode_verdict(v.words) for v in scenario.verdicts]
        self.assertEqual(verdicts[-1]["valid"], 0x1F)
        self.assertEqual(verdicts[-1]["flags"], 0)


class PairingRecords(unittest.TestCase):

    def displays(self, pairs, masks=None):
        frames = []
        for number, paired in enumerate(pairs):
            frame = s.Frame(tap=1, start=100 * number, content=0)
            display = s.TapFrame(frame, number, 0, frame.start, decision=frame.start + 10,
                                 paired=paired, signatures={0: 0})
            display.mask = (masks or [0] * len(pairs))[number]
            frames.append(display)
        return frames

    def test_fourth_next_frame_with_other_camera_frame_is_refused(self):
        camera, other = object(), object()
        displays = self.displays([camera] * 4 + [other])
        scenario = s.Scenario("records")
        scenario.check_records(displays[0], displays, s.Interval(0, 390))
        with self.assertRaisesRegex(ValueError, "loses its pairing"):
            scenario.check_records(displays[0], displays, s.Interval(0, 420))

    def test_fourth_next_frame_with_the_same_pairing_is_accepted(self):
        camera = object()
        displays = self.displays([camera] * 5)
        s.Scenario("records").check_records(displays[0], displays, s.Interval(0, 420))

    def test_mask_of_second_next_frame(self):
        camera = object()
        displays = self.displays([camera] * 3, masks=[0, 0, 1])
        scenario = s.Scenario("records")
        scenario.check_records(displays[0], displays, s.Interval(0, 199))
        with self.assertRaisesRegex(ValueError, "loses its mask"):
            scenario.check_records(displays[0], displays, s.Interval(0, 200))
        displays[2].mask = 0
        scenario.check_records(displays[0], displays, s.Interval(0, 200))

    def test_cut_frame_keeps_its_own_camera_frame(self):
        # camera 6 starts in the display's last line before the cut
        scenario = s.Scenario("records")
        period = 32 * 128 + 1200
        offset = period - 19 * 128 - 64
        for n in range(9):
            t = 100 + n * period
            scenario.add_frame(tap=0, start=t, content=20 + n, seed=9, lines=32)
            if n == 5:
                frame = scenario.add_frame(tap=1, start=t + offset, content=20 + n - 1, seed=9,
                                           lines=32, sent=20)
                cut = frame.end_of_beats() + 1
                for k in range(2):
                    scenario.add_frame(tap=1, start=cut + k, content=0, seed=9, beats=1, lines=1)
            elif n != 6:
                scenario.add_frame(tap=1, start=t + offset, content=20 + n - 1, seed=9, lines=32)
        scenario.end_time = 100 + 9 * period + offset + 1000
        scenario.run()
        displays = scenario.taps[1]
        self.assertEqual([d.paired.number for d in displays[4:9]], [4, 5, 6, 6, 7])
        verdicts = {v["frame"]: v for v in (m.decode_verdict(v.words) for v in scenario.verdicts)}
        self.assertFalse(verdicts[6]["flags"] & m.FLAG_STALLED)
        self.assertTrue(verdicts[7]["flags"] & m.FLAG_STALLED)
        self.assertFalse(verdicts[8]["flags"] & m.FLAG_STALLED)


class CommittedCases(unittest.TestCase):

    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

    def test_regenerated_cases_equal_the_committed_ones(self):
        self.assertEqual(make_cases.compare_runs(self.cases), [])

    def test_one_changed_byte_is_found(self):
        with tempfile.TemporaryDirectory() as scratch:
            for kind in ("frames", "commands", "verdicts"):
                shutil.copy(os.path.join(self.cases, f"workload.{kind}.hex"), scratch)
            path = os.path.join(scratch, "workload.verdicts.hex")
            with open(path, "r+b") as handle:
                handle.seek(200)
                byte = handle.read(1)
                handle.seek(200)
                handle.write(b"0" if byte != b"0" else b"1")
            self.assertEqual(make_cases.compare_runs(scratch, ["workload"]),
                             ["workload.verdicts.hex"])


class CombinedRuns(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.alone = make_cases.jitter()
        cls.combined = make_cases.jitter_blanking()

    def test_first_part_equals_the_run_alone(self):
        part = make_cases.Part(self.combined, 0, self.alone.end_time)
        self.assertEqual([v.words for v in part.verdicts], [v.words for v in self.alone.verdicts])
        self.assertEqual([f.number for f in part.taps[1]], list(range(12)))

    def test_second_part_is_numbered_from_its_first_frame(self):
        part = make_cases.Part(self.combined, self.alone.end_time, self.combined.end_time)
        self.assertEqual(part.taps[1][0].number, 0)
        self.assertEqual(m.decode_verdict(part.verdicts[0].words)["frame"], 0)

    def test_checks_fail_on_other_parts(self):
        part = make_cases.Part(self.combined, self.alone.end_time, self.combined.end_time)
        with self.assertRaises(AssertionError):
            make_cases.jitter_checks(part)


class LaterPartsOfBursts(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.combined = make_cases.bursts()
        cls.alone = {name: make_cases.RUNS[name]() for name in ("late_rows", "stale_end")}
        cls.parts = {name: make_cases.Part(cls.combined, *cls.combined.windows[name])
                     for name in ("late_rows", "stale_end", "burst_depth")}

    def test_parts_equal_the_runs_alone(self):
        for name, alone in self.alone.items():
            part = self.parts[name]
            self.assertEqual([v.words for v in part.verdicts], [v.words for v in alone.verdicts])
            self.assertEqual([v.masks for v in part.verdicts], [v.masks for v in alone.verdicts])

    def test_late_rows_checks_fail_on_a_blank_past_two_drained_columns(self):
        with self.assertRaises(AssertionError):
            make_cases.late_rows_checks(self.alone["late_rows"], blank=200)

    def test_checks_fail_on_other_parts(self):
        with self.assertRaises(AssertionError):
            make_cases.late_rows_checks(self.parts["burst_depth"], blank=160)
        with self.assertRaises(AssertionError):
            make_cases.stale_end_checks(self.parts["late_rows"])


class SaturatedDrops(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.alone = make_cases.saturated_drops()
        cls.combined = make_cases.jitter_blanking()

    def test_checks_fail_on_a_short_window(self):
        with self.assertRaises(AssertionError):
            make_cases.saturated_drops_checks(self.alone, window=(0, 10000))

    def test_third_part_of_jitter_blanking_holds_the_drops(self):
        part = make_cases.Part(self.combined, *self.combined.windows["saturated_drops"])
        self.assertEqual(len(part.verdicts), len(self.alone.verdicts))
        self.assertEqual(make_cases.lost_frames(part, 0), make_cases.lost_frames(self.alone, 0))


class FarDelay(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.alone = make_cases.far_delay()
        cls.combined = make_cases.jitter_blanking()
        cls.part = make_cases.Part(cls.combined, *cls.combined.windows["far_delay"])

    def test_fourth_part_of_jitter_blanking_equals_the_run_alone(self):
        ours = make_cases.numbered(self.part, 0)
        alone = make_cases.numbered(self.alone, 0)
        for n in range(4, 8):
            self.assertEqual(ours[n]["delay"], alone[n]["delay"])
            self.assertEqual(ours[n]["score"], alone[n]["score"])

    def test_checks_fail_on_other_parts(self):
        with self.assertRaises(AssertionError):
            make_cases.far_delay_checks(make_cases.Part(self.combined, 0, 100000))


class FullFifo(unittest.TestCase):

    def test_every_response_word_is_its_own(self):
        scenario = make_cases.full_fifo()
        expected = [c.args[0] for c in scenario.commands if c.op == s.OP_EXPECT]
        self.assertEqual(len(expected), 4 * 21)
        self.assertEqual(len(set(expected)), len(expected))

    def test_checks_fail_on_other_parts(self):
        with self.assertRaises(AssertionError):
            make_cases.full_fifo_checks(make_cases.Part(make_cases.bursts(), 0, 100000),
                                        windows=[(0, 1)] * 4)


class LastPartsOfWarmupFrozen(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.combined = make_cases.warmup_frozen()
        end = cls.combined.end_time
        middle = end - make_cases.disabled_watchdog().end_time
        start = middle - make_cases.shape_mismatch().end_time
        cls.shape = make_cases.Part(cls.combined, start, middle)
        cls.watchdog = make_cases.Part(cls.combined, middle, end)

    def test_shape_mismatch_flags_every_verdict(self):
        # the history of channel 1 goes on from frozen, so only the flags equal the run alone
        make_cases.shape_mismatch_checks(self.shape)
        flags = [m.decode_verdict(v.words)["flags"] & m.FLAG_GEOMETRY for v in self.shape.verdicts]
        self.assertEqual(flags, [m.FLAG_GEOMETRY] * 5)

    def test_disabled_watchdog_fixes_the_stalled_flag(self):
        make_cases.disabled_watchdog_checks(self.watchdog)
        first = [v for v in self.watchdog.verdicts if v.channel == 2][0]
        self.assertEqual(m.decode_verdict(first.words)["frame"], 0)

    def test_checks_fail_on_other_parts(self):
        with self.assertRaises(AssertionError):
            make_cases.shape_mismatch_checks(self.watchdog)
        with self.assertRaises(AssertionError):
            make_cases.disabled_watchdog_checks(self.shape)


class ResetPartsOfJitterBlanking(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.combined = make_cases.jitter_blanking()
        cls.parts = {name: make_cases.Part(cls.combined, *cls.combined.windows[name])
                     for name in ("watchdog_reset", "first_ends")}

    def test_parts_equal_the_runs_alone(self):
        for name, part in self.parts.items():
            scenario = make_cases.RUNS[name]()
            alone = make_cases.Part(scenario, 0, scenario.end_time)
            self.assertEqual([v.words for v in part.verdicts], [v.words for v in alone.verdicts])
            self.assertEqual([v.masks for v in part.verdicts], [v.masks for v in alone.verdicts])

    def test_frames_after_a_reset_keep_numbers_of_their_own(self):
        displays = self.parts["watchdog_reset"].taps[1]
        self.assertEqual([f.number for f in displays], [0, 1, 2, 3])
        self.assertEqual([f.epoch for f in displays], [1, 1, 2, 2])

    def test_watchdog_checks_fail_on_a_reset_after_the_verdicts(self):
        with self.assertRaises(AssertionError):
            make_cases.alone("late_reset", lambda scenario: make_cases.watchdog_reset_stimulus(
                scenario, after=60), make_cases.watchdog_reset_checks)

    def test_first_ends_checks_fail_without_lost_ends(self):
        with self.assertRaises(AssertionError):
            make_cases.alone("no_loss", lambda scenario: make_cases.first_ends_stimulus(
                scenario, one_beats=2), make_cases.first_ends_checks)


class EndQueuePartsOfBursts(unittest.TestCase):

    def test_error_line_checks_fail_on_an_earlier_display_end(self):
        # the late frame's end may then come after the judging
        with self.assertRaises(AssertionError):
            make_cases.alone("early", lambda scenario: make_cases.error_line_stimulus(
                scenario, display_after=290), make_cases.error_line_checks)

    def test_armed_after_loss_checks_fail_on_a_later_write(self):
        # the threshold then changes at the frame after the armed one
        with self.assertRaises(AssertionError):
            make_cases.alone("later", lambda scenario: make_cases.armed_after_loss_stimulus(
                scenario, lead=-100), make_cases.armed_after_loss_checks)


class RepairedRules(unittest.TestCase):
    """The rules of candidate validity, no history, the watchdog verdict, pairing and link drops."""

    def one_channel(self, camera_lines, display_lines, count, period=9000, slow=()):
        """Channel 0 with one-column frames, display n paired with camera n and showing n - 1."""
        scenario = s.Scenario("repaired")
        for n in range(count):
            t = 100 + n * period
            scenario.add_frame(tap=0, start=t, content=20 + n, seed=9, beats=64,
                               lines=camera_lines(n))
            scenario.add_frame(tap=1, start=t + period - 200, content=20 + n - 1, seed=9,
                               beats=64, lines=display_lines(n), hblank=20 if n in slow else 0)
        scenario.end_time = 100 + (count + 1) * period
        scenario.run()
        return {v["frame"]: v for v in (m.decode_verdict(v.words) for v in scenario.verdicts)}

    def test_newer_camera_frame_leaves_older_candidates_invalid(self):
        # camera frame 7 has one block row and ends long before display 6, paired with frame 6
        verdicts = self.one_channel(lambda n: 128 if n < 7 else 64,
                                    lambda n: 128 if n < 8 else 64, 10)
        self.assertEqual([verdicts[n]["valid"] for n in range(5, 10)], [0x1F, 0, 0, 0x1, 0x3])
        self.assertEqual(verdicts[6]["delay"], 0)
        self.assertEqual(verdicts[6]["flags"], m.FLAG_INCOMPLETE | m.FLAG_GEOMETRY)

    def test_start_up_candidates_before_frame_0_are_invalid(self):
        # long display lines, so camera frame n + 1 ends before display n is judged
        verdicts = self.one_channel(lambda n: 64, lambda n: 64, 7, period=5500, slow=range(5))
        self.assertEqual([verdicts[n]["valid"] for n in range(6)], [0, 1, 3, 7, 0xF, 0x1F])

    def test_no_history_from_the_256th_verdict_at_limit_255(self):
        for limit, first in ((255, 255), (254, 254), (12, 12)):
            judge = m.ChannelJudge()
            settings = dict(Judging.settings, WARMUP_LIMIT=limit)
            flags = [judge.judge([None] * 5, n, settings)[0] for n in range(300)]
            rises = [bool(f & m.FLAG_NO_HISTORY) for f in flags]
            self.assertEqual(rises, [False] * first + [True] * (300 - first), limit)

    def test_watchdog_verdict_names_the_frame_at_the_expiry(self):
        scenario = s.Scenario("watchdog")
        scenario.write(40, 0x8, 1000)
        sofs = [600, 1599, 2600]
        for n, sof in enumerate(sofs):
            scenario.add_frame(tap=1, start=sof, content=20 + n, seed=9, beats=64, lines=1)
        for tap in (3, 5):
            for n in range(5):
                scenario.add_frame(tap=tap, start=600 + 900 * n, content=20, seed=9, beats=64,
                                   lines=1)
        scenario.end_time = 4100
        scenario.run()
        expiries = [(m.decode_verdict(v.words)["frame"], v.judged.lo + 20)
                    for v in scenario.verdicts if v.watchdog and v.channel == 0]
        self.assertEqual(expiries, [(1, 2599), (2, 3600)])

    def test_display_paired_at_its_guard_line_after_a_late_end(self):
        scenario = s.Scenario("pairing")
        t = 100
        for n in range(4):
            display = scenario.add_frame(tap=1, start=t, content=20 + n - 1, seed=9, beats=64)
            scenario.add_frame(tap=0, start=t + 4, content=20 + n, seed=9, beats=64)
            t = display.end_of_beats() + 4
        scenario.end_time = t + 1500
        scenario.run()
        displays = scenario.taps[1]
        self.assertEqual([d.paired.number for d in displays], [0, 1, 2, 3])
        self.assertEqual([d.decision - d.sof for d in displays], [63] * 4)

    def link_scenario(self, **reset):
        """Channel 0 video every 4,460 cycles, frame n judged from about 4,713 + 4,460 n."""
        scenario = s.Scenario("link_reset")
        for n in range(8):
            t = 500 + 4460 * n
            scenario.add_frame(tap=0, start=t, content=20 + n, seed=9, beats=64)
            scenario.add_frame(tap=1, start=t + 4, content=20 + n - 1, seed=9, beats=64)
        if reset:
            scenario.core_reset(**reset)
        scenario.end_time = 500 + 8 * 4460 + 1500
        scenario.run()
        return scenario

    def dropped(self, scenario):
        """Dropped field of each frame verdict, None where it is not fixed."""
        return [m.decode_verdict(v.words)["dropped"] if v.masks[1] >> 24 == 0xFF else None
                for v in scenario.verdicts]

    def test_verdicts_refused_in_a_link_reset_are_counted(self):
        cycles = 3 * 4460 + 500
        scenario = self.link_scenario(time=12000, kind=s.RESET_FABRIC,
                                      length_ns=round(cycles * s.CORE_PERIOD_NS),
                                      window=s.Interval(12000, 12000 + cycles + 10))
        # frames 2 to 4 are refused, each passing its field on plus one
        self.assertEqual(self.dropped(scenario), [0, 0, 0, 1, 2, 3, 0, 0])
        self.assertEqual([v.droppable for v in scenario.verdicts], [False] * 2 + [True] * 3
                         + [False] * 3)

    def test_short_link_reset_leaves_the_count_unknown(self):
        # a 50 ns reset in frame 2's judge may or may not drop it
        scenario = self.link_scenario(time=500 + 2 * 4460 + 4200, kind=s.RESET_FABRIC)
        self.assertEqual(scenario.link_refused, [])
        self.assertEqual(self.dropped(scenario), [0, 0, 0, None, 0, 0, 0, 0])

    def test_core_reset_clears_the_count(self):
        # a core reset between frames: frame 2's verdict may be lost, the next counts from 0
        scenario = self.link_scenario(time=500 + 2 * 4460 + 4400)
        frames = [m.decode_verdict(v.words)["frame"] for v in scenario.verdicts]
        self.assertEqual(frames, [0, 1, 2, 0, 1, 2, 3, 4])
        self.assertEqual(self.dropped(scenario), [0, 0, 0, 0, 0, 0, 0, 0])
        self.assertEqual([v.epoch for v in scenario.verdicts], [0, 0, 0, 1, 1, 1, 1, 1])

    def test_geometry_is_compared_by_block_rows(self):
        # a one-line display against 64-line camera frames: one block row each
        scenario = s.Scenario("rows")
        for n in range(4):
            scenario.add_frame(tap=0, start=100 + 5000 * n, content=20 + n, seed=9, beats=64)
            scenario.add_frame(tap=1, start=100 + 5000 * n + 4500, content=20 + n, seed=9,
                               beats=64, lines=1)
        scenario.end_time = 100 + 4 * 5000 + 1000
        scenario.run()
        flags = [m.decode_verdict(v.words)["flags"] for v in scenario.verdicts]
        self.assertFalse(any(f & m.FLAG_GEOMETRY for f in flags), flags)
        self.assertEqual(scenario.taps[1][0].shape, scenario.taps[0][0].shape)

    def test_verdict_ending_in_the_abort_word_is_refused(self):
        scenario = s.Scenario("abort")
        scenario.add_frame(tap=1, start=100, content=0, seed=9, beats=64, lines=1)
        scenario.end_time = 2000
        signature = {0: m.ABORT_WORD >> 24 << 56}
        original = m.frame_signatures
        try:
            m.frame_signatures = lambda *args, **kwargs: signature
            with self.assertRaisesRegex(ValueError, "abort word"):
                scenario.run()
        finally:
            m.frame_signatures = original


class RepairRuns(unittest.TestCase):
    """The checks of each repair run fail on the input without the case it was built for."""

    def test_validity_checks_fail_without_the_geometry_change(self):
        with self.assertRaises(AssertionError):
            make_cases.alone("bad", lambda scenario: make_cases.validity_stimulus(
                scenario, change_at=None), make_cases.validity_checks)

    def test_warmup_checks_fail_at_limit_254(self):
        with self.assertRaises(AssertionError):
            make_cases.alone("bad", lambda scenario: make_cases.warmup_limit_stimulus(
                scenario, limit=254), make_cases.warmup_limit_checks)

    def test_watchdog_checks_fail_with_later_sofs(self):
        gaps = (8999, 9000, 9002, 9002, 8998, 9003)
        with self.assertRaises(AssertionError):
            make_cases.alone("bad", lambda scenario: make_cases.watchdog_number_stimulus(
                scenario, gaps=gaps), make_cases.watchdog_number_checks)

    def test_pairing_checks_fail_with_cameras_after_the_guard_line(self):
        with self.assertRaises(AssertionError):
            make_cases.alone("bad", lambda scenario: make_cases.pairing_end_stimulus(
                scenario, camera_delay=70), make_cases.pairing_end_checks)

    def test_link_reset_checks_fail_on_a_shorter_reset(self):
        with self.assertRaises(AssertionError):
            make_cases.alone("bad", lambda scenario: make_cases.link_reset_stimulus(
                scenario, cycles=30000), make_cases.link_reset_checks)

    def test_short_frame_checks_fail_with_frames_as_long_as_the_guard(self):
        with self.assertRaises(AssertionError):
            make_cases.alone("bad", lambda scenario: make_cases.short_frame_stimulus(
                scenario, guard=2), make_cases.short_frame_checks)

    def test_dropped_saturation_checks_fail_on_a_short_burst(self):
        with self.assertRaises(AssertionError):
            make_cases.alone("bad", lambda scenario: make_cases.dropped_saturation_stimulus(
                scenario, one_beats=10), make_cases.dropped_saturation_checks)


class CheckerCatchesFaults(unittest.TestCase):
    """A wrong value must fail the checks above; each is run once on a bad input."""

    def test_bad_luma_fails(self):
        with self.assertRaises(AssertionError):
            Arithmetic("test_luma").assertEqual(m.luma(100, 60, 200), 72)

    def test_bad_bin_fails(self):
        with self.assertRaises(AssertionError):
            self.assertEqual(int(m.orientation_bin(10, -5)), 1)


if __name__ == "__main__":
    unittest.main()
