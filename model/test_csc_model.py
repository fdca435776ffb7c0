import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np                                      # noqa: E402

import csc_model as m                                   # noqa: E402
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
