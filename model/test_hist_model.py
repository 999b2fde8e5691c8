# ============================================================================
# test_hist_model.py: unit tests of the Bangor-HIST reference model
# ============================================================================

import json
import math
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_vectors
import hist_model as hm

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"

# Bin counts of the releases, with the background window's reset values,
# and the tags of NODE_ID
BIN_COUNTS = (hm.BINS, hm.LONG_RANGE_BINS)
RESET_WINDOW = {512: (0x01C0, 0x01FF), 1024: (0x03C0, 0x03FF)}
NODE_ID_TAGS = (0x48, 0x4C)


def exact_rate(n, d):
    return -math.log1p(-n / d) * 32768


def settled_model(release="1.0", bins=hm.BINS, tag=hm.NODE_ID_TAG):
    """A model past CLEAR, waiting in SYNC with the reset updates applied."""
    model = hm.HistTop(release, bins, tag)
    model.run(model.sizes.clear_cycles + hm.CLEAR_GUARD + 1)
    return model


def set_params(model, channel, shots, spads):
    model.parts[channel // hm.PIXELS].pending[channel % hm.PIXELS] = \
        hm.FrameParams(shots, spads)


def rate_of(beats, channel, bin_index):
    pixel = channel % hm.PIXELS
    bins = beats[0].sizes.bins
    return beats[pixel * bins + bin_index].lanes[channel // hm.PIXELS]


def close_and_stream(model, tready=True):
    model.cycle(frame=True)
    return model.run(model.sizes.readout_end + 1, tready=tready)


def ring_read(model, node, address):
    reply = model.ring_packet(hm.packet(hm.CMD_READ, node, address))
    return reply[0], (reply[2] << 8) | reply[3]


def ring_write(model, node, address, value):
    return model.ring_packet(hm.packet(hm.CMD_WRITE, node, address, value))


def ring_commit(model, hooks=None):
    return model.ring_packet(hm.packet(hm.CMD_COMMIT), hooks)


class SizedCases:
    """Cases that run once for each bin count and NODE_ID tag."""

    bins = hm.BINS
    tag = hm.NODE_ID_TAG

    @property
    def sizes(self):
        return hm.Sizes(self.bins)

    def model(self, release="1.0"):
        return hm.HistTop(release, self.bins, self.tag)

    def settled(self, release="1.0"):
        return settled_model(release, self.bins, self.tag)

    def node_id(self, node):
        return (self.tag << 8) | node


def at_each_size(cases):
    """Add a test class of the cases for every bin count and tag."""
    for bins in BIN_COUNTS:
        for tag in NODE_ID_TAGS:
            name = f"{cases.__name__}{bins}"
            if tag != hm.NODE_ID_TAG:
                name += f"Tag{tag:02X}"
            globals()[name] = type(name, (cases, unittest.TestCase),
                                   {"bins": bins, "tag": tag})
    return cases


# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

class TestSizes(unittest.TestCase):
    def test_figures(self):
        # bins: clearing pass, beats, last correction write, readout end,
        # least frame gap
        figures = {512: (512, 2048, 2112, 2650, 2700),
                   1024: (1024, 4096, 4160, 5210, 5260)}
        for bins, expected in figures.items():
            sizes = hm.Sizes(bins)
            self.assertEqual((sizes.clear_cycles, sizes.frame_beats,
                              sizes.correct_end, sizes.readout_end,
                              sizes.frame_gap), expected, bins)
            window = sizes.part_staged
            self.assertEqual((window[hm.BG_FIRST][0], window[hm.BG_LAST][0]),
                             RESET_WINDOW[bins])
            self.assertEqual({mask for _, mask in window.values()}, {bins - 1})

    def test_default_is_released(self):
        self.assertEqual(hm.HistTop().sizes, hm.Sizes(512))
        self.assertEqual((hm.CLEAR_CYCLES, hm.CORRECT_END, hm.READOUT_END),
                         (512, 2112, 2650))
        self.assertEqual(hm.PART_STAGED, {hm.BG_FIRST: (0x01C0, 0x1FF),
                                          hm.BG_LAST: (0x01FF, 0x1FF)})

    def test_bin_count_checked(self):
        for bins in (0, 32, 1000, 1536):
            with self.assertRaises(ValueError):
                hm.Sizes(bins)


class TestNodeIdTag(unittest.TestCase):
    def test_default_is_released(self):
        model = hm.HistTop()
        self.assertEqual(model.node_id_tag, 0x48)
        self.assertEqual([ring_read(model, node, hm.NODE_ID)[1]
                          for node in range(5)],
                         [0x4800, 0x4801, 0x4802, 0x4803, 0x4804])
        self.assertEqual(hm.NODE_ID_BASE, 0x4800)

    def test_release_21(self):
        model = hm.HistTop("1.1", hm.LONG_RANGE_BINS, 0x4C)
        self.assertEqual([ring_read(model, node, hm.NODE_ID)[1]
                          for node in range(5)],
                         [0x4C00, 0x4C01, 0x4C02, 0x4C03, 0x4C04])
        for node in range(5):
            self.assertEqual(hm.node_id(node, 0x4C) ^ hm.node_id(node),
                             1 << 10)

    def test_tag_checked(self):
        for tag in (0x00, 0x49, 0x4800, -1):
            with self.assertRaises(ValueError):
                hm.HistTop(node_id_tag=tag)


# ----------------------------------------------------------------------------
# Logarithm table
# ----------------------------------------------------------------------------

class TestTable(unittest.TestCase):
    def test_end_points(self):
        self.assertEqual(len(hm.LOG_TABLE), 129)
        self.assertEqual(hm.LOG_TABLE[0], 0)
        self.assertEqual(hm.LOG_TABLE[128], 181704)

    def test_against_float(self):
        for k, value in enumerate(hm.LOG_TABLE):
            expected = math.floor(math.log(1 + k / 128) * 2 ** 18 + 0.5)
            self.assertEqual(value, expected, f"T[{k}]")

    def test_increasing(self):
        steps = [b - a for a, b in zip(hm.LOG_TABLE, hm.LOG_TABLE[1:])]
        self.assertTrue(all(step > 0 for step in steps))


# ----------------------------------------------------------------------------
# Rate arithmetic
# ----------------------------------------------------------------------------

class TestRate(unittest.TestCase):
    def test_hand_cases(self):
        cases = json.loads((CASES / "coates_hand.json").read_text())["cases"]
        self.assertGreaterEqual(sum(c["rule"] == "log" for c in cases), 5)
        for case in cases:
            with self.subTest(n=case["n"], D=case["D"]):
                steps = hm.coates_steps(case["n"], case["D"])
                for key, value in case.items():
                    if key not in ("n", "D"):
                        self.assertEqual(steps[key], value, key)
                self.assertEqual(hm.coates_rate(case["n"], case["D"]),
                                 case["r"])

    def test_special_rules(self):
        for d in (0, 1, 1000, (1 << 23) - 1):
            self.assertEqual(hm.coates_rate(0, d), 0)
        for n, d in ((1, 0), (0xFFFF, 0), (1, 1), (0xFFFF, 0xFFFF), (9, 3)):
            self.assertEqual(hm.coates_rate(n, d), hm.RATE_MAX)

    def test_every_shift(self):
        shifts = set()
        for n in range(1, 65536):
            shifts.add(hm.coates_steps(n, 0x10000)["s"])
        shifts.add(hm.coates_steps(1, 0x10001)["s"])
        self.assertEqual(shifts, set(range(17)))

    def test_fraction_is_even(self):
        # m = x << s with s >= 1 whenever f can be non-zero, so f = 511
        # is never reached.
        fractions = {hm.coates_steps(n, 0x10000)["f"] for n in range(1, 65536)}
        self.assertEqual(max(fractions), 510)
        self.assertTrue(all(f % 2 == 0 for f in fractions))

    def sample(self):
        rng = random.Random(7)
        pairs = [(n, d) for d in (47893, 77218, 0x10000, 103195)
                 for n in range(1, min(d, 0x10000))]

        # Worst case below the estimate, from a scan of every q
        pairs.append((63893, 74177))

        for _ in range(40000):
            d = rng.randint(2, (1 << 23) - 1)
            pairs.append((rng.randint(1, min(d - 1, 0xFFFF)), d))
        return pairs

    def test_accuracy(self):
        # The error stays within 2 LSB up to p = 0.6. Above that the floor in
        # q costs up to 0.5 / (1 - p) LSB, and near saturation the error
        # reaches 4.14 LSB (n = 63,893, D = 74,177), always towards a lower
        # rate.
        worst_low = worst_high = 0.0
        for n, d in self.sample():
            rate = hm.coates_rate(n, d)
            if rate == hm.RATE_MAX:
                continue
            error = abs(rate - exact_rate(n, d))
            if n / d <= 0.6:
                worst_low = max(worst_low, error)
            else:
                worst_high = max(worst_high, error)
        self.assertLessEqual(worst_low, 2.0)
        self.assertLessEqual(worst_high, 4.2)

    def test_saturation_point(self):
        for d in (1000, 0x10000, 75000):
            for n in range(1, min(d, 0x10000)):
                p = n / d
                rate = hm.coates_rate(n, d)
                if p < 0.8646:
                    self.assertLess(rate, hm.RATE_MAX, (n, d))
                if p > 0.8648:
                    self.assertEqual(rate, hm.RATE_MAX, (n, d))

    def test_monotonic_in_count(self):
        for d in (2, 3, 1000, 0xFFFF, 0x10000, 0x10001, 100003, 8322945):
            rates = [hm.coates_rate(n, d) for n in range(0, 0x10000)]
            self.assertTrue(all(a <= b for a, b in zip(rates, rates[1:])), d)

    def test_monotonic_in_denominator(self):
        for n in (1, 2, 100, 30000, 0xFFFF):
            denominators = range(1, 1 << 23, 97)
            rates = [hm.coates_rate(n, d) for d in denominators]
            self.assertTrue(all(a >= b for a, b in zip(rates, rates[1:])), n)


# ----------------------------------------------------------------------------
# Correction walk
# ----------------------------------------------------------------------------

@at_each_size
class TestCorrection(SizedCases):
    def test_running_denominator(self):
        counts = [10, 20, 0, 5] + [0] * (self.bins - 4)
        rates, _ = hm.correct_pixel(counts, 100, 1, 0)
        self.assertEqual(rates[:4], [hm.coates_rate(10, 100),
                                     hm.coates_rate(20, 90), 0,
                                     hm.coates_rate(5, 70)])

    def test_denominator_floor(self):
        counts = [10, 10, 3, 0] + [0] * (self.bins - 4)
        rates, _ = hm.correct_pixel(counts, 15, 1, 0)
        self.assertEqual(rates[:4], [hm.coates_rate(10, 15), hm.RATE_MAX,
                                     hm.RATE_MAX, 0])

    def test_background(self):
        first, last = RESET_WINDOW[self.bins]
        counts = [0] * self.bins
        counts[first], counts[last], counts[first - 1] = 3, 5, 7
        rates, background = hm.correct_pixel(counts, 10000, first, last)
        self.assertEqual(background, rates[first] + rates[last])
        self.assertEqual(hm.correct_pixel(counts, 10000, last, last)[1],
                         rates[last])
        self.assertEqual(hm.correct_pixel(counts, 10000, 300, 200)[1], 0)

    def test_background_saturates(self):
        counts = [1] * self.bins
        _, background = hm.correct_pixel(counts, 0, 0, self.bins - 1)
        self.assertEqual(background, hm.RATE_MAX)


# ----------------------------------------------------------------------------
# Lanes, frames and stream
# ----------------------------------------------------------------------------

@at_each_size
class TestFrames(SizedCases):
    def test_shot_window(self):
        model = self.settled()
        set_params(model, 0, 100, 64)
        set_params(model, 1, 1000, 64)
        model.cycle(frame=True)
        for _ in range(3):
            model.cycle(hits={0: 5, 1: 5})
        for _ in range(1000):
            model.cycle(shot=True, hits={0: 5, 1: 5})
            model.cycle(hits={0: 6})
        beats = close_and_stream(model)

        self.assertEqual(len(beats), self.sizes.frame_beats)
        self.assertEqual(rate_of(beats, 0, 5), hm.coates_rate(100, 6400))
        self.assertEqual(rate_of(beats, 0, 6), hm.coates_rate(100, 6300))
        self.assertEqual(rate_of(beats, 1, 5), hm.coates_rate(1000, 64000))
        discarded = model.parts[0].status[hm.HITS_DISCARDED]
        self.assertEqual(discarded, 3 + 3 + 900 + 900)
        self.assertEqual(model.uncertain, [])

    def test_window_edges(self):
        model = self.settled()
        set_params(model, 0, 2, 1)
        model.cycle(frame=True)
        model.cycle(hits={0: 1})
        model.cycle(shot=True, hits={0: 2})
        model.cycle(shot=True, hits={0: 3})
        model.cycle(hits={0: 4})
        model.cycle(shot=True, hits={0: 5})
        counts = model.parts[0].lanes[0].bins
        self.assertEqual(counts[1:6], [0, 1, 1, 1, 0])

    def test_closing_cycle(self):
        model = self.settled()
        set_params(model, 0, 5000, 10)
        model.cycle(frame=True)
        for _ in range(4):
            model.cycle(shot=True)
        model.cycle(shot=True, frame=True, hits={0: 9})
        beats = model.run(self.sizes.readout_end + 1)
        self.assertEqual(rate_of(beats, 0, 9), hm.coates_rate(1, 50))
        self.assertEqual(model.parts[0].status[hm.STROBES_IGNORED], 0)
        self.assertEqual(model.parts[0].status[hm.FRAMES_SKIPPED], 0)

    def test_saturation(self):
        model = self.settled()
        model.cycle(frame=True)
        model.cycle(shot=True)
        for _ in range(0xFFFF + 65):
            model.cycle(hits={2: 7})
        self.assertEqual(model.parts[0].lanes[2].bins[7], hm.COUNT_MAX)
        self.assertEqual(model.parts[0].status[hm.HITS_SATURATED], 65)
        self.assertEqual(model.parts[0].status[hm.HITS_DISCARDED], 0)

    def test_same_bin_bursts(self):
        gaps = [0, 0, 0, 1, 2, 3, 0, 4, 0, 1, 0, 2, 0, 3, 5, 0]
        for bin_index in (300, self.bins - 1):
            model = self.settled()
            model.cycle(frame=True)
            model.cycle(shot=True)
            for gap in gaps:
                model.run(gap)
                model.cycle(hits={channel: bin_index
                                  for channel in (0, 5, 10, 15)})
            for channel in (0, 5, 10, 15):
                lane = model.parts[channel // 4].lanes[channel % 4]
                self.assertEqual(lane.bins[bin_index], len(gaps), bin_index)

    def test_stream_format(self):
        bins, beat_count = self.bins, self.sizes.frame_beats
        model = self.settled()
        model.cycle(frame=True)
        model.cycle(shot=True, hits={6: 100, 13: bins - 1})
        beats = close_and_stream(model)
        self.assertEqual([b.tuser for b in beats], list(range(beat_count)))
        self.assertEqual([b.tlast for b in beats].index(True), beat_count - 1)
        nonzero = [(i, b.tdata) for i, b in enumerate(beats) if b.tdata]
        rate = hm.coates_rate(1, 64)
        self.assertEqual(nonzero, [(1 * bins + bins - 1, rate << 48),
                                   (2 * bins + 100, rate << 16)])
        self.assertEqual(model.status[hm.FRAMES_OUT], 1)
        self.assertEqual(model.parts[1].status[hm.FRAMES_DONE], 1)

    def test_bins_across_halves(self):
        # Bins on both sides of the middle, where the top address bit
        # changes, and the last bin
        half = self.bins // 2
        model = self.settled()
        model.cycle(frame=True)
        model.cycle(shot=True, hits={0: half - 1, 7: half, 10: self.bins - 1})
        model.cycle(hits={0: half, 15: 0})
        beats = close_and_stream(model)
        rate = hm.coates_rate(1, 64)
        expected = {(0, half - 1): rate, (0, half): hm.coates_rate(1, 63),
                    (3, half): rate << 16, (2, self.bins - 1): rate << 32,
                    (3, 0): rate << 48}
        nonzero = {(b.pixel, b.bin): b.tdata for b in beats if b.tdata}
        self.assertEqual(nonzero, expected)
        for pixel, bin_index in expected:
            beat = beats[pixel * self.bins + bin_index]
            self.assertEqual(beat.tuser,
                             (pixel << self.sizes.bin_bits) | bin_index)

    def test_histogram_cleared(self):
        model = self.settled()
        model.cycle(frame=True)
        model.cycle(shot=True, hits={0: 1})
        close_and_stream(model)
        model.cycle(shot=True)
        beats = close_and_stream(model)
        self.assertTrue(all(b.tdata == 0 for b in beats))

    def test_phases(self):
        model = self.model()
        model.cycle(frame=True, shot=True, hits={0: 1})
        self.assertEqual(model.phase, hm.CLEAR)
        model.run(self.sizes.clear_cycles + hm.CLEAR_GUARD)
        self.assertEqual(model.phase, hm.SYNC)
        model.cycle(shot=True, frame=True, hits={0: 1})
        self.assertEqual(model.phase, hm.ACCUM)
        model.cycle(frame=True)
        seen = [model.phase]
        for _ in range(self.sizes.readout_end + 1):
            model.cycle()
            if model.phase != seen[-1]:
                seen.append(model.phase)
        self.assertEqual(seen, [hm.DRAIN, hm.CORRECT, hm.READOUT, hm.ACCUM])
        status = model.parts[3].status
        self.assertEqual(status[hm.STROBES_IGNORED], 3)
        self.assertEqual(status[hm.HITS_DISCARDED], 0)
        self.assertEqual(model.parts[0].status[hm.HITS_DISCARDED], 2)
        self.assertEqual(model.uncertain, [])

    def test_clear_boundary_flagged(self):
        model = self.model()
        model.run(self.sizes.clear_cycles - 1)
        self.assertEqual(model.phase, hm.CLEAR)
        model.cycle(frame=True)
        self.assertEqual(model.phase, hm.SYNC)
        self.assertEqual(len(model.uncertain), 1)


# ----------------------------------------------------------------------------
# Skip rule
# ----------------------------------------------------------------------------

@at_each_size
class TestSkipRule(SizedCases):
    def frame_then_shot(self, shot_delay, tready_low=0):
        model = self.settled()
        model.cycle(frame=True)
        model.cycle(shot=True, hits={0: 1})
        model.cycle(frame=True)
        for cycle in range(1, shot_delay):
            model.cycle(tready=cycle > tready_low)
        model.cycle(shot=True, tready=shot_delay > tready_low)
        model.run(tready_low + self.sizes.readout_end)
        model.cycle(hits={0: 2})
        return model

    def test_gap_kept(self):
        model = self.frame_then_shot(self.sizes.frame_gap)
        self.assertEqual(model.phase, hm.ACCUM)
        self.assertEqual(model.parts[0].lanes[0].bins[2], 1)
        self.assertEqual(model.parts[0].status[hm.FRAMES_SKIPPED], 0)
        self.assertEqual(model.uncertain, [])

    def test_early_shot_skips(self):
        model = self.frame_then_shot(100)
        self.assertEqual(model.phase, hm.SYNC)
        self.assertEqual(model.parts[0].lanes[0].bins[2], 0)
        self.assertEqual(model.parts[2].status[hm.FRAMES_SKIPPED], 1)
        self.assertEqual(model.parts[2].status[hm.STROBES_IGNORED], 1)
        self.assertEqual(model.uncertain, [])
        model.cycle(frame=True)
        self.assertEqual(model.phase, hm.ACCUM)

    def test_stall_skips(self):
        gap = self.sizes.frame_gap
        model = self.frame_then_shot(gap, tready_low=gap + 300)
        self.assertEqual(model.status[hm.FRAMES_OUT], 1)
        self.assertEqual(model.phase, hm.SYNC)
        self.assertEqual(model.parts[0].status[hm.FRAMES_SKIPPED], 1)
        self.assertEqual(model.uncertain, [])

    def test_near_end_flagged(self):
        model = self.frame_then_shot(self.sizes.frame_gap - 100)
        self.assertEqual(len(model.uncertain), 1)


# ----------------------------------------------------------------------------
# Frame parameters and exposure control
# ----------------------------------------------------------------------------

class TestExposureLaw(unittest.TestCase):
    def test_law(self):
        law = json.loads((CASES / "exposure_law.json").read_text())
        config = hm.reset_values(hm.TOP_STAGED)
        config[hm.BG_HIGH], config[hm.BG_LOW] = law["bg_high"], law["bg_low"]
        for sequence in law["sequences"]:
            control = hm.ExposureCtrl()
            for number, step in enumerate(sequence["steps"]):
                with self.subTest(sequence=sequence["name"], step=number):
                    update = control.report(9, step["report"], config)
                    self.assertEqual(control.filtered[9], step["filtered"])
                    self.assertEqual((update.atten, update.shots,
                                      update.spads),
                                     (step["atten"], step["shots"],
                                      step["spads"]))


@at_each_size
class TestExposure(SizedCases):
    def test_reset_updates(self):
        model = self.model()
        model.run(64)
        updates = model.updates
        self.assertEqual([u.channel for u in updates], list(range(16)))
        self.assertTrue(all((u.shots, u.spads, u.atten) == (1000, 64, 0)
                            for u in updates))
        self.assertLess(max(u.cycle for u in updates), 64)
        self.assertEqual(model.status[hm.EXP_COUNT], 16)

    def test_update_at_strobe_waits(self):
        model = self.model()
        for _ in range(5):
            model.cycle()
        model.cycle(frame=True)
        active = model.parts[1].active
        self.assertEqual((active[0].shots, active[0].spads), (1000, 64))
        self.assertEqual((active[1].shots, active[1].spads), (0, 0))
        self.assertEqual(model.parts[1].pending[1].shots, 1000)

    def test_report_order(self):
        model = self.settled()
        model.cycle(frame=True)
        model.cycle(shot=True)
        close_and_stream(model)
        frame_updates = model.updates[16:]
        order = [4 * k + j for j in range(4) for k in range(4)]
        self.assertEqual([u.channel for u in frame_updates], order)
        cycles = [u.cycle for u in frame_updates]
        self.assertEqual(len(set(cycles)), 16)

    def test_loop_through_frames(self):
        # A bright background in channel 0 raises its code by one per frame,
        # and the next frame strobe makes the new SPAD count active.
        model = self.settled()
        model.cycle(frame=True)
        model.cycle(shot=True)
        for _ in range(64):
            model.cycle(hits={0: self.bins - 12})
        close_and_stream(model)
        update = [u for u in model.updates[16:] if u.channel == 0][0]
        self.assertEqual((update.atten, update.spads), (1, 60))
        self.assertEqual(model.parts[0].active[0].spads, 64)
        model.cycle(frame=True)
        self.assertEqual(model.parts[0].active[0].spads, 60)

    def test_target_mid_range(self):
        # The reset window is the last 64 bins, so a bright target just
        # below the middle of the range leaves the code at 0
        model = self.settled()
        half = self.bins // 2
        for _ in range(3):
            model.cycle(frame=True)
            model.cycle(shot=True)
            for bin_index in range(half - 64, half):
                model.cycle(hits={0: bin_index, 5: bin_index})
            close_and_stream(model)
        frame_updates = [u for u in model.updates[16:] if u.channel in (0, 5)]
        self.assertEqual(len(frame_updates), 6)
        self.assertTrue(all(u.atten == 0 for u in frame_updates))


# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------

@at_each_size
class TestRing(SizedCases):
    def test_node_id(self):
        model = self.settled()
        for node in range(5):
            byte0, value = ring_read(model, node, hm.NODE_ID)
            self.assertEqual(value, self.node_id(node))
            self.assertEqual(byte0, hm.BYTE0_DONE | node)

    def test_node_id_in_core_reset(self):
        model = self.settled()
        model.core_reset()
        for node in range(5):
            self.assertEqual(ring_read(model, node, hm.NODE_ID),
                             (hm.BYTE0_DONE | node, self.node_id(node)))
        model.core_release()
        for node in range(5):
            self.assertEqual(ring_read(model, node, hm.NODE_ID)[1],
                             self.node_id(node))

    def test_node_id_in_traffic(self):
        model = self.settled()
        ring_write(model, 0, hm.BG_HIGH, 0x1234)
        ring_write(model, 2, hm.BG_FIRST, 0x0040)
        self.assertTrue(ring_commit(model)[0] & hm.BYTE0_DONE)
        model.cycle(frame=True)
        model.cycle(shot=True, hits={0: 3, 9: 3})
        for node in range(5):
            self.assertEqual(ring_read(model, node, hm.NODE_ID)[1],
                             self.node_id(node))
            ring_write(model, node, hm.NODE_ID, 0xFFFF)
            ring_read(model, node, hm.BG_HIGH if node == 0 else hm.PHASE)
        self.assertEqual(ring_read(model, 0, hm.BG_HIGH)[1], 0x1234)
        self.assertEqual(ring_read(model, 2, hm.BG_FIRST)[1], 0x0040)
        for node in range(5):
            self.assertEqual(ring_read(model, node, hm.NODE_ID)[1],
                             self.node_id(node))

    def test_node_id_after_ring_reset(self):
        # A read whose start byte comes at R + 1 is taken by no node and
        # leaves unchanged, one at R + 2 returns the tag
        model = self.model("1.1")
        for node in range(5):
            read = hm.packet(hm.CMD_READ, node, hm.NODE_ID, 0x5AC3)
            for offset in (1, 2):
                with self.subTest(node=node, offset=offset):
                    cycles = idle(offset) + cycles_of(read) + idle(1)
                    out = model.ring_stream(cycles, after_ring_reset=True)
                    answer = out[offset:offset + hm.PACKET_BYTES]
                    if offset == 1:
                        self.assertEqual(out, [(False, False, data)
                                               for _, _, data in cycles])
                    else:
                        self.assertEqual(
                            answer,
                            [(True, True, read[0] | hm.BYTE0_DONE),
                             (True, False, hm.NODE_ID),
                             (True, False, self.tag),
                             (True, False, node)])
                    self.assertEqual(flags(model), 0)

    def test_reset_values(self):
        model = self.settled()
        expected = {hm.BG_HIGH: 0x2000, hm.BG_LOW: 0x0800, hm.RING_FLAGS: 0,
                    hm.FRAMES_OUT: 0, hm.EXP_COUNT: 16}
        for code in range(16):
            expected[hm.SPADS_BASE + code] = 64 - 4 * code
            expected[hm.SHOTS_BASE + code] = 1000
        for address, value in expected.items():
            self.assertEqual(ring_read(model, 0, address)[1], value, address)
        first, last = RESET_WINDOW[self.bins]
        self.assertEqual(ring_read(model, 2, hm.BG_FIRST)[1], first)
        self.assertEqual(ring_read(model, 2, hm.BG_LAST)[1], last)
        self.assertEqual(ring_read(model, 2, hm.PHASE)[1], hm.SYNC)

    def test_write_masks_and_misses(self):
        model = self.settled()
        ring_write(model, 0, hm.SPADS_BASE + 3, 0xFFFF)
        ring_write(model, 4, hm.BG_FIRST, 0xFFFF)
        self.assertEqual(ring_read(model, 0, hm.SPADS_BASE + 3)[1], 0x7F)
        self.assertEqual(ring_read(model, 4, hm.BG_FIRST)[1],
                         RESET_WINDOW[self.bins][1])

        reply = ring_write(model, 1, hm.NODE_ID, 0x1234)
        self.assertTrue(reply[0] & hm.BYTE0_DONE)
        self.assertEqual(ring_read(model, 1, hm.NODE_ID)[1], self.node_id(1))
        self.assertEqual(ring_read(model, 1, 0x77), (hm.BYTE0_DONE | 1, 0))

    def test_pass_through(self):
        model = self.settled()
        done = [hm.BYTE0_DONE | 2, hm.BG_FIRST, 0xAB, 0xCD]
        for packet in (done, hm.packet(hm.CMD_READ, 6, hm.NODE_ID, 0x55AA),
                       hm.packet(hm.CMD_NOP, 0, 0x12, 0x3456)):
            self.assertEqual(model.ring_packet(packet), packet)

    def test_commit_applies_at_strobe(self):
        model = self.settled()
        ring_write(model, 0, hm.BG_HIGH, 0x1234)
        ring_write(model, 3, hm.BG_LAST, 0x1F0)
        self.assertTrue(ring_commit(model)[0] & hm.BYTE0_DONE)
        self.assertEqual(ring_read(model, 0, hm.RING_FLAGS)[1],
                         hm.FLAG_PENDING)
        ring_write(model, 0, hm.BG_HIGH, 0x4321)
        self.assertEqual(model.committed[hm.BG_HIGH], 0x2000)

        model.cycle(frame=True)
        self.assertEqual(model.committed[hm.BG_HIGH], 0x1234)
        self.assertEqual(model.parts[2].committed[hm.BG_LAST], 0x1F0)
        self.assertEqual(ring_read(model, 0, hm.RING_FLAGS)[1], 0)

    def test_commit_refused(self):
        model = self.model()
        model.ring_idle(15)
        reply = ring_commit(model)
        self.assertFalse(reply[0] & hm.BYTE0_DONE)
        model.ring_idle(1)
        self.assertTrue(ring_commit(model)[0] & hm.BYTE0_DONE)
        self.assertFalse(ring_commit(model)[0] & hm.BYTE0_DONE)
        flags = ring_read(model, 0, hm.RING_FLAGS)[1]
        self.assertEqual(flags, hm.FLAG_PENDING | hm.FLAG_REFUSED)
        ring_write(model, 0, hm.FLAG_CLEAR, 0x7)
        self.assertEqual(ring_read(model, 0, hm.RING_FLAGS)[1],
                         hm.FLAG_PENDING)

    def test_commit_with_core_reset(self):
        for stage in range(6):
            with self.subTest(stage=stage):
                model = self.settled()
                ring_write(model, 0, hm.BG_LOW, 0x0100)
                ring_write(model, 1, hm.BG_FIRST, 0x010)
                reply = ring_commit(model, {stage: model.core_reset})
                flags = ring_read(model, 0, hm.RING_FLAGS)[1]
                self.assertFalse(reply[0] & hm.BYTE0_DONE)
                expected = hm.FLAG_REFUSED if stage == 0 else hm.FLAG_CANCELLED
                self.assertEqual(flags, expected)
                model.core_release()
                model.run(self.sizes.clear_cycles + hm.CLEAR_GUARD + 1)
                model.cycle(frame=True)
                self.assertEqual(model.committed[hm.BG_LOW], 0x0800)
                self.assertEqual(model.parts[0].committed[hm.BG_FIRST],
                                 RESET_WINDOW[self.bins][0])
                self.assertEqual(ring_read(model, 1, hm.BG_FIRST)[1], 0x010)

    def test_reset_pulse_during_commit(self):
        model = self.settled()
        ring_write(model, 0, hm.BG_LOW, 0x0100)
        hooks = {2: model.core_reset, 4: model.core_release}
        reply = ring_commit(model, hooks)
        self.assertFalse(reply[0] & hm.BYTE0_DONE)
        self.assertFalse(model.request)
        self.assertEqual(ring_read(model, 0, hm.RING_FLAGS)[1],
                         hm.FLAG_CANCELLED)

    def test_status_in_reset(self):
        model = self.settled()
        model.core_reset()
        byte0, value = ring_read(model, 3, hm.HITS_DISCARDED)
        self.assertEqual((byte0 & hm.BYTE0_IN_RESET, value),
                         (hm.BYTE0_IN_RESET, 0))
        byte0, value = ring_read(model, 0, hm.BG_HIGH)
        self.assertEqual((byte0 & hm.BYTE0_IN_RESET, value), (0, 0x2000))
        self.assertFalse(model.cycle(hits={0: 1}).pix_ready)

    def test_status_write_in_reset(self):
        model = self.settled()
        model.core_reset()
        for node, address, in_reset in ((2, hm.HITS_SATURATED, hm.BYTE0_IN_RESET),
                                        (0, hm.EXP_COUNT, hm.BYTE0_IN_RESET),
                                        (4, hm.NODE_ID, 0), (1, hm.BG_FIRST, 0)):
            write = hm.packet(hm.CMD_WRITE, node, address, 0x1234)
            reply = ring_write(model, node, address, 0x1234)
            self.assertEqual(reply, [write[0] | hm.BYTE0_DONE | in_reset]
                             + write[1:], (node, address))
        model.core_release()
        reply = ring_write(model, 2, hm.HITS_SATURATED, 0x1234)
        self.assertEqual(reply[0] & hm.BYTE0_IN_RESET, 0)
        self.assertEqual(ring_read(model, 2, hm.HITS_SATURATED)[1], 0)

    def test_ring_reset_keeps_commit(self):
        model = self.settled()
        ring_write(model, 0, hm.SHOTS_BASE, 77)
        ring_commit(model)
        model.ring_reset()
        self.assertEqual(ring_read(model, 0, hm.SHOTS_BASE)[1], 1000)
        model.cycle(frame=True)
        self.assertEqual(model.committed[hm.SHOTS_BASE], 77)


# ----------------------------------------------------------------------------
# Cut packets
# ----------------------------------------------------------------------------

def cycles_of(packet, taken=hm.PACKET_BYTES, start=True):
    return [(True, start and index == 0, byte)
            for index, byte in enumerate(packet[:taken])]


def idle(count, data=0x00):
    return [(False, False, data)] * count


@at_each_size
class TestCutPackets(SizedCases):
    def test_cut_write_changes_nothing(self):
        model = self.settled()
        for taken in (1, 2, 3):
            with self.subTest(taken=taken):
                write = hm.packet(hm.CMD_WRITE, 0, hm.BG_HIGH, 0x1234)
                reply = model.ring_packet(write, taken=taken,
                                          follow=hm.BG_HIGH)
                self.assertEqual(reply, [write[0] | hm.BYTE0_DONE]
                                 + write[1:taken])
                self.assertEqual(ring_read(model, 0, hm.BG_HIGH)[1], 0x2000)
        ring_write(model, 0, hm.BG_HIGH, 0x1234)
        self.assertEqual(ring_read(model, 0, hm.BG_HIGH)[1], 0x1234)

    def test_cut_read_is_prefix(self):
        model = self.settled()
        rng = random.Random(5)
        addresses = [hm.BG_HIGH, hm.BG_LAST, hm.RING_FLAGS, hm.FRAMES_OUT,
                     hm.PHASE, hm.NODE_ID, hm.SHOTS_BASE + 2, 0x44]
        for _ in range(200):
            node = rng.randrange(8)
            address = rng.choice(addresses)
            read = hm.packet(hm.CMD_READ, node, address, rng.randrange(0x10000))
            whole = model.ring_packet(read)
            taken = rng.randrange(1, 4)
            cut = model.ring_packet(read, taken=taken, follow=address)
            self.assertEqual(cut, whole[:taken], (node, address, taken))

    def test_cut_flag_clear(self):
        model = self.model()
        ring_commit(model)
        self.assertEqual(ring_read(model, 0, hm.RING_FLAGS)[1], hm.FLAG_REFUSED)
        clear = hm.packet(hm.CMD_WRITE, 0, hm.FLAG_CLEAR, 0xFFFF)
        for taken in (1, 2, 3):
            model.ring_packet(clear, taken=taken, follow=hm.FLAG_CLEAR)
            self.assertEqual(ring_read(model, 0, hm.RING_FLAGS)[1],
                             hm.FLAG_REFUSED)
        model.ring_packet(clear)
        self.assertEqual(ring_read(model, 0, hm.RING_FLAGS)[1], 0)

    def test_cut_commit_acts(self):
        model = self.settled()
        ring_write(model, 0, hm.SHOTS_BASE + 4, 321)
        ring_write(model, 2, hm.BG_FIRST, 0x40)
        reply = model.ring_packet(hm.packet(hm.CMD_COMMIT), taken=1)
        self.assertEqual(reply, [(hm.CMD_COMMIT << 6) | hm.BYTE0_DONE])
        self.assertEqual(ring_read(model, 0, hm.RING_FLAGS)[1], hm.FLAG_PENDING)
        reply = model.ring_packet(hm.packet(hm.CMD_COMMIT), taken=3)
        self.assertEqual(reply, [hm.CMD_COMMIT << 6, 0, 0])
        model.cycle(frame=True)
        self.assertEqual(model.committed[hm.SHOTS_BASE + 4], 321)
        self.assertEqual(model.parts[1].committed[hm.BG_FIRST], 0x40)
        self.assertEqual(ring_read(model, 0, hm.RING_FLAGS)[1], hm.FLAG_REFUSED)

    def test_header_only_in_reset(self):
        model = self.settled()
        model.core_reset()
        read = hm.packet(hm.CMD_READ, 3)
        for follow, in_reset in ((hm.FRAMES_DONE, hm.BYTE0_IN_RESET),
                                 (hm.NODE_ID, 0), (hm.BG_FIRST, 0)):
            reply = model.ring_packet(read, taken=1, follow=follow)
            self.assertEqual(reply, [read[0] | hm.BYTE0_DONE | in_reset])
        reply = model.ring_packet(hm.packet(hm.CMD_READ, 0), taken=1,
                                  follow=hm.EXP_COUNT)
        self.assertEqual(reply, [hm.BYTE0_DONE | hm.BYTE0_IN_RESET])

    def test_stream_gap_and_dropped_bytes(self):
        model = self.settled()
        write = hm.packet(hm.CMD_WRITE, 1, hm.BG_FIRST, 0x0123)
        read = hm.packet(hm.CMD_READ, 1, hm.BG_FIRST)
        cycles = (cycles_of(write, 2) + idle(3, 0xA5)
                  + cycles_of(write[2:], start=False) + idle(1, 0x3C)
                  + cycles_of(read))
        out = model.ring_stream(cycles)
        self.assertEqual([valid for valid, _, _ in out],
                         [True, True] + [False] * 6 + [True] * 4)
        self.assertEqual(out[:2], [(True, True, write[0] | hm.BYTE0_DONE),
                                   (True, False, hm.BG_FIRST)])
        self.assertEqual(out[2:8], [(False, False, data)
                                    for _, _, data in cycles[2:8]])
        self.assertEqual([data for _, _, data in out[8:]],
                         [read[0] | hm.BYTE0_DONE, hm.BG_FIRST,
                          *RESET_WINDOW[self.bins][0].to_bytes(2, "big")])

    def test_stream_start_cuts_packet(self):
        model = self.settled()
        first = hm.packet(hm.CMD_WRITE, 0, hm.BG_LOW, 0x0AAA)
        second = hm.packet(hm.CMD_WRITE, 0, hm.BG_LOW, 0x0555)
        out = model.ring_stream(cycles_of(first, 3) + cycles_of(second)
                                + cycles_of(first[3:], start=False))
        self.assertEqual([(valid, start) for valid, start, _ in out],
                         [(True, True), (True, False), (True, False),
                          (True, True), (True, False), (True, False),
                          (True, False), (False, False)])
        self.assertEqual(ring_read(model, 0, hm.BG_LOW)[1], 0x0555)

    def test_stream_random_gaps(self):
        rng = random.Random(11)
        model = self.settled()
        reference = self.settled()
        addresses = {0: [hm.BG_HIGH, hm.SPADS_BASE + 1, hm.NODE_ID],
                     2: [hm.BG_FIRST, hm.BG_LAST, hm.NODE_ID]}
        for _ in range(300):
            node = rng.choice(list(addresses))
            address = rng.choice(addresses[node])
            command = rng.choice((hm.CMD_READ, hm.CMD_WRITE))
            packet = hm.packet(command, node, address, rng.randrange(0x10000))
            taken = rng.randrange(1, 5)
            gap = rng.randrange(1, 4)
            cycles = cycles_of(packet, taken) + idle(gap, rng.randrange(256))
            if taken == 1:
                cycles[1] = (False, False, address)
            out = model.ring_stream(cycles)
            expected = reference.ring_packet(packet, taken=taken,
                                             follow=address)
            reference.ring_idle(gap)
            self.assertEqual([data for valid, _, data in out if valid],
                             expected)
            self.assertEqual(out[taken:], cycles[taken:])
        for node, listed in addresses.items():
            for address in listed:
                self.assertEqual(ring_read(model, node, address),
                                 ring_read(reference, node, address))


# ----------------------------------------------------------------------------
# Flag CUT
# ----------------------------------------------------------------------------

def flags(model):
    return ring_read(model, 0, hm.RING_FLAGS)[1]


@at_each_size
class TestCutFlag(SizedCases):
    def test_every_command_and_position(self):
        models = [self.settled(release) for release in hm.RELEASES]
        packets = [hm.packet(hm.CMD_READ, 2, hm.BG_FIRST),
                   hm.packet(hm.CMD_WRITE, 0, hm.BG_HIGH, 0x1357),
                   hm.packet(hm.CMD_COMMIT),
                   hm.packet(hm.CMD_NOP, 3, 0x21, 0xBEEF),
                   hm.packet(hm.CMD_READ, 6, hm.NODE_ID)]
        for packet in packets:
            for taken in (1, 2, 3):
                with self.subTest(packet=packet, taken=taken):
                    old, new = (model.ring_packet(packet, taken=taken,
                                                  follow=packet[1])
                                for model in models)
                    self.assertEqual(new, old)
                    old, new = (flags(model) for model in models)
                    self.assertEqual(new, old | hm.FLAG_CUT)
                    for model in models:
                        ring_write(model, 0, hm.FLAG_CLEAR, hm.FLAG_CUT)
                    self.assertEqual(flags(models[1]), flags(models[0]))

    def test_release_10_has_no_cut(self):
        model = self.model()
        self.assertEqual(model.release, "1.0")
        model.ring_packet(hm.packet(hm.CMD_READ, 1, hm.NODE_ID), taken=2)
        self.assertEqual(flags(model), 0)
        with self.assertRaises(ValueError):
            hm.HistTop(release="1.2")

    def test_whole_packets_leave_it(self):
        model = self.settled("1.1")
        for node in range(8):
            ring_read(model, node, hm.NODE_ID)
            ring_write(model, node, hm.BG_FIRST, 0x0101)
        ring_commit(model)
        self.assertEqual(flags(model) & hm.FLAG_CUT, 0)

    def test_clear_bits(self):
        model = self.model(release="1.1")
        ring_commit(model)
        model.ring_packet(hm.packet(hm.CMD_NOP), taken=1)
        for value in (0xFFF7, 0x0001):
            ring_write(model, 0, hm.FLAG_CLEAR, value)
        ring_write(model, 1, hm.FLAG_CLEAR, 0xFFFF)
        self.assertEqual(flags(model), hm.FLAG_CUT)
        ring_write(model, 0, hm.FLAG_CLEAR, 0xFFFF)
        self.assertEqual(flags(model), 0)

    def test_cut_flag_clear_sets_it(self):
        model = self.model(release="1.1")
        ring_commit(model)
        clear = hm.packet(hm.CMD_WRITE, 0, hm.FLAG_CLEAR, 0xFFFF)
        for taken in (1, 2, 3):
            model.ring_packet(clear, taken=taken, follow=hm.FLAG_CLEAR)
            self.assertEqual(flags(model), hm.FLAG_REFUSED | hm.FLAG_CUT)
        model.ring_packet(clear)
        self.assertEqual(flags(model), 0)

    def test_resets(self):
        model = self.settled("1.1")
        model.ring_packet(hm.packet(hm.CMD_READ), taken=3)
        model.core_reset()
        self.assertEqual(flags(model), hm.FLAG_CUT)
        model.core_release()
        self.assertEqual(flags(model), hm.FLAG_CUT)
        model.ring_reset()
        self.assertEqual(flags(model), 0)

    def test_stream_cuts_in_order(self):
        model = self.model(release="1.1")
        read = hm.packet(hm.CMD_READ, 0, hm.RING_FLAGS)
        clear = hm.packet(hm.CMD_WRITE, 0, hm.FLAG_CLEAR, hm.FLAG_CUT)
        cases = ((cycles_of(read, 2) + cycles_of(read), hm.FLAG_CUT),
                 (cycles_of(read, 2) + idle(2) + cycles_of(read), hm.FLAG_CUT),
                 (cycles_of(read, 3) + cycles_of(clear) + cycles_of(read), 0),
                 (cycles_of(clear) + cycles_of(read, 1) + cycles_of(read),
                  hm.FLAG_CUT))
        for cycles, expected in cases:
            with self.subTest(expected=expected):
                out = model.ring_stream(cycles + idle(1))
                answer = [data for valid, _, data in out if valid][-2:]
                self.assertEqual(answer[1] & hm.FLAG_CUT, expected)
                model.ring_reset()

    def test_stream_after_ring_reset(self):
        model = self.model(release="1.1")
        write = hm.packet(hm.CMD_WRITE, 0, hm.BG_LOW, 0x0246)
        for offset in range(3):
            for taken in (1, 2, 3, 4):
                with self.subTest(offset=offset, taken=taken):
                    cycles = (idle(offset) + cycles_of(write, taken)
                              + idle(1, hm.BG_LOW))
                    out = model.ring_stream(cycles, after_ring_reset=True)
                    kept = offset == 2
                    self.assertEqual(any(valid for valid, _, _ in out), kept)
                    cut = hm.FLAG_CUT if kept and taken < 4 else 0
                    self.assertEqual(flags(model), cut)
                    low = 0x0246 if kept and taken == 4 else 0x0800
                    self.assertEqual(ring_read(model, 0, hm.BG_LOW)[1], low)


# ----------------------------------------------------------------------------
# Vector file
# ----------------------------------------------------------------------------

class TestVectors(unittest.TestCase):
    def test_file_is_current(self):
        self.assertEqual(gen_vectors.OUTPUT.read_text(), gen_vectors.render())

    def test_vectors(self):
        lines = [line for line in gen_vectors.OUTPUT.read_text().splitlines()
                 if not line.startswith("//")]
        self.assertLessEqual(len(lines), 512)
        vectors = [(int(line[0:4], 16), int(line[4:10], 16),
                    int(line[10:14], 16)) for line in lines]
        self.assertTrue(all(len(line) == 14 for line in lines))
        shifts, indices, fractions = set(), set(), set()
        for n, d, r in vectors:
            self.assertEqual(hm.coates_rate(n, d), r, (n, d))
            steps = hm.coates_steps(n, d)
            if steps["rule"] == "log":
                shifts.add(steps["s"])
                indices.add(steps["i"])
                fractions.add(steps["f"])
        self.assertEqual(shifts, set(range(17)))
        self.assertEqual(indices, set(range(128)))
        self.assertTrue({0, 510} <= fractions)
        self.assertIn((0, 0, 0), vectors)
        self.assertIn((1, 0, hm.RATE_MAX), vectors)


if __name__ == "__main__":
    unittest.main()
