#!/usr/bin/env python3
# Tabby-PWU reference model self-test

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pwu_model as model  # noqa: E402
from gen_vectors import config_packet, row_beats, view_beats  # noqa: E402


def flat_table(columns, ra=0xFFFF, rb=0xFFFF):
    return [ra | (rb << 16)] * columns


def small_packet(arm=1, gain=0, beta0=1 << 22, beta_step=0, tilt_offset=0, tilt_slope=0,
                 table=None, groups=2, rows=3):
    return config_packet(groups, rows, arm=arm, gain=gain, beta0=beta0,
                         beta_step=beta_step, scan_end=0xFFFF, tilt_offset=tilt_offset,
                         tilt_slope=tilt_slope, table=table)


def constant_view(value, groups=2, rows=3):
    return view_beats([[value] * (4 * groups) for _ in range(rows)])


def run_model(beats):
    instance = model.PwuModel()
    for beat in beats:
        instance.feed(*beat)
    return instance


class Tables(unittest.TestCase):

    def test_rsqrt_ends(self):
        self.assertEqual(len(model.RSQ_BASE), 49)
        self.assertEqual(model.RSQ_BASE[0], 32768)
        self.assertEqual(model.RSQ_BASE[48], 16384)
        self.assertEqual(max(model.RSQ_DROP), 978)

    def test_sin2_ends(self):
        self.assertEqual(len(model.SIN2_BASE), 33)
        self.assertEqual(model.SIN2_BASE[0], 0)
        self.assertEqual(model.SIN2_BASE[32], 32768)

        # Check the largest step by hand: 16384 - 14778
        self.assertEqual(model.SIN2_BASE[15], 14778)
        self.assertEqual(model.SIN2_BASE[16], 16384)
        self.assertEqual(max(model.SIN2_STEP), 1606)
        self.assertLess(max(model.SIN2_STEP), 1 << 11)


class Arithmetic(unittest.TestCase):

    def test_cosine_on_axis(self):
        self.assertEqual(model.cosine_weight(0, 0), 32768)

    def test_cosine_at_segment_start(self):
        # u = 0.25 gives usq = 4096, the start of segment 1
        self.assertEqual(model.cosine_weight(0x100000, 0), 31790)

    def test_cosine_inside_segment(self):
        # u = 0.3 gives usq = 5898, fraction 1802, drop 896, so 31790 - 394
        self.assertEqual(model.square_term(1258291), 5898)
        self.assertEqual(model.cosine_weight(1258291, 0), 31396)

    def test_cosine_far_corner(self):
        self.assertEqual(model.cosine_weight(0x7FFFFF, 0x800000), 16384)

    def test_parker_ramp(self):
        # beta = 0.1 rad and ra = 4.0 give t = 13104, segment 12, fraction 816
        self.assertEqual(model.parker_weight(209715, 29491, 16384, 4096), 11320)

    def test_parker_flat_and_end(self):
        self.assertEqual(model.parker_weight(1 << 22, 30000, 0xFFFF, 0xFFFF), 32768)
        self.assertEqual(model.parker_weight(30000 << 8, 30000, 0xFFFF, 0xFFFF), 0)
        self.assertEqual(model.parker_weight(1 << 22, 30000, 0, 0xFFFF), 0)

    def test_combined_and_output(self):
        weight = model.combined_weight(31790, 11320)
        self.assertEqual(weight, 10982)
        self.assertEqual(model.output_sample(40000, weight, 0), 13406)

    def test_unity_passes_samples(self):
        unity = model.combined_weight(32768, 32768)
        self.assertEqual(unity, 32768)
        for sample in (0xFFFF, 0xC000, 0x0001, 0x0000):
            self.assertEqual(model.output_sample(sample, unity, 0), sample)

    def test_gain_saturates(self):
        self.assertEqual(model.output_sample(0xC000, 32768, 1), 0xFFFF)
        self.assertEqual(model.output_sample(0x4000, 32768, 1), 0x8000)

    def test_ties_round_up(self):
        self.assertEqual(model.interpolate(1, 2, 128), 2)
        self.assertEqual(model.interpolate(1000, 2000, 128), 1500)
        self.assertEqual(model.output_sample(3, 16384, 0), 2)

    def test_row_position(self):
        # d = -1.25 rows: floor gives -2 rows, fraction 0.75
        self.assertEqual(model.row_position(5, 0, -163840, 0, 9), (3, 4, 192))
        self.assertEqual(model.row_position(0, 0, -163840, 0, 9), (0, 0, 192))
        self.assertEqual(model.row_position(8, 1, 0, 1 << 18, 9), (9, 9, 0))

    def test_tilt_check(self):
        self.assertTrue(model.tilt_accepted(-(1 << 18), 1 << 16, 9))
        self.assertFalse(model.tilt_accepted(1, 1 << 15, 9))
        self.assertFalse(model.tilt_accepted((1 << 18) + 1, 0, 1))
        self.assertTrue(model.tilt_accepted(0, -(1 << 19), 1))

    def test_tilt_check_at_group_zero(self):
        # Past 2.0 rows at group 0 only, on either side
        self.assertFalse(model.tilt_accepted((1 << 18) + 1, -(1 << 15), 5))
        self.assertFalse(model.tilt_accepted(-(1 << 18) - 1, 1 << 16, 5))
        self.assertTrue(model.tilt_accepted(1 << 18, -(1 << 15), 5))

    def test_tilt_check_without_overflow(self):
        # 127 * 8192 is 7.94 rows, and -1/16 row once wrapped to 20 bits
        self.assertFalse(model.tilt_accepted(0, 1 << 13, 128))


class Framing(unittest.TestCase):

    def test_unity_through_model(self):
        beats = small_packet(table=flat_table(8), beta0=1 << 22)
        beats += constant_view(0xFFFF) + constant_view(0xC000)
        instance = run_model(beats)
        words = [tdata for tdata, _, _ in instance.output]
        self.assertEqual(words[:6], [0xFFFFFFFFFFFFFFFF] * 6)
        self.assertEqual(words[6:], [0xC000C000C000C000] * 6)
        self.assertEqual(instance.status_error, 0)

    def test_output_framing(self):
        instance = run_model(small_packet(table=flat_table(8)) + constant_view(7))
        flags = [(tuser, tlast) for _, tuser, tlast in instance.output]
        self.assertEqual(flags, [(1, 0), (0, 1), (0, 0), (0, 1), (0, 0), (0, 1)])

    def test_rejected_packet_keeps_table(self):
        ramp = flat_table(8, ra=0x0800)
        reference = small_packet(table=ramp, beta0=0x20000, beta_step=0x8000)
        reference += constant_view(0x1234) + constant_view(0x1234)

        # Send a rejected packet with a flat table between the views
        rejected = small_packet(table=flat_table(8), tilt_offset=3 << 17, beta0=0x400000)
        beats = reference[:-6] + rejected + reference[-6:]
        expected = run_model(reference)
        instance = run_model(beats)
        self.assertEqual(instance.output, expected.output)
        self.assertEqual(instance.status_error, 1)
        self.assertEqual(instance.table[:8], ramp)

    def test_non_arming_keeps_angle(self):
        beats = small_packet(table=flat_table(8), beta0=0x1000, beta_step=0x100)
        beats += constant_view(1) + constant_view(1)
        beats += small_packet(arm=0, beta0=0x777777, beta_step=0x20)
        beats += constant_view(1) + constant_view(1)
        instance = run_model(beats)
        betas = [line.split()[-1] for line in instance.log if line.startswith("view")]
        self.assertEqual(betas, ["0x001000", "0x001100", "0x001200", "0x001220"])

    def test_beta_wraps(self):
        beats = small_packet(table=flat_table(8), beta0=0xFFFFF0, beta_step=0x20)
        beats += constant_view(1) + constant_view(1)
        instance = run_model(beats)
        self.assertTrue(instance.log[-1].endswith("0x000010"))

    def test_early_tlast_fills_zeros(self):
        beats = small_packet(table=flat_table(8))
        beats += row_beats([5] * 8, first=True, last_group=0)
        beats += row_beats([5] * 8) + row_beats([5] * 8)
        instance = run_model(beats)
        self.assertEqual(instance.output[1][0], 0)
        self.assertEqual(instance.status_error, 1)

    def test_missing_tlast_skips_to_tlast(self):
        beats = small_packet(table=flat_table(8))
        beats += row_beats([5] * 8, first=True, tlast=False)
        beats += row_beats([9] * 8)
        beats += row_beats([6] * 8) + row_beats([6] * 8)
        instance = run_model(beats)
        self.assertEqual(len(instance.output), 6)
        self.assertEqual(instance.output[2][0], 0x0006000600060006)
        self.assertEqual(instance.status_error, 1)

    def test_early_view_end(self):
        beats = small_packet(table=flat_table(8))
        beats += row_beats([5] * 8, first=True)
        beats += row_beats([5] * 8, last_group=0, tlast=False)
        beats += constant_view(3)
        instance = run_model(beats)
        self.assertEqual(len(instance.output), 4 + 6)
        self.assertEqual(instance.output[3][0], 0)
        self.assertEqual(instance.status_error, 1)

    def test_extra_rows_and_clear(self):
        beats = small_packet(table=flat_table(8), tilt_offset=3 << 17)
        beats += small_packet(table=flat_table(8))
        beats += constant_view(3, rows=4)
        instance = run_model(beats)
        self.assertEqual(len(instance.output), 6)
        self.assertEqual(instance.status_error, 0)

    def test_discard_before_arming(self):
        beats = constant_view(3) + small_packet(arm=0, table=flat_table(8)) + constant_view(3)
        self.assertEqual(run_model(beats).output, [])

    def test_packet_cut_before_tilt_beat(self):
        beats = small_packet(table=flat_table(8))
        beats += small_packet(table=flat_table(8, ra=0))[:3] + constant_view(0x100)
        instance = run_model(beats)
        self.assertEqual(instance.output[0][0], 0x0100010001000100)
        self.assertEqual(instance.status_error, 1)

    def test_geometry_cut_by_sample_beat(self):
        beats = small_packet(table=flat_table(8))
        cut = small_packet(arm=0, table=flat_table(8, ra=0x0800))[:5 + 3]
        beats += cut + row_beats([0] * 8, tlast=True) + constant_view(0x100)
        instance = run_model(beats)
        self.assertEqual(instance.table[:8], flat_table(3, ra=0x0800) + flat_table(5))
        self.assertEqual(len(instance.output), 6)
        self.assertEqual(instance.status_error, 1)

    def test_table_loaded_before_arming(self):
        beats = small_packet(arm=0, table=flat_table(8, ra=0x0800)) + constant_view(3)
        beats += small_packet(arm=1, beta0=0x20000) + constant_view(0x1000)
        instance = run_model(beats)
        self.assertEqual(len(instance.output), 6)
        self.assertLess(instance.output[0][0] & 0xFFFF, 0x1000)
        self.assertEqual(instance.status_error, 0)

    def test_one_beat_packet_rejected(self):
        beats = small_packet(table=flat_table(8)) + constant_view(3)
        beats += [(0x0000_0103, 3, 1)] + constant_view(3)
        instance = run_model(beats)
        self.assertEqual(len(instance.output), 12)
        self.assertEqual(instance.registers.groups, 2)
        self.assertEqual(instance.status_error, 1)


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=2, stream=sys.stdout).run(suite)
    failed = len(result.failures) + len(result.errors)
    print("%d passed, %d failed" % (result.testsRun - failed, failed))
    return 0 if result.wasSuccessful() else 1


if __name__ == "__main__":
    sys.exit(main())
