import math
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import pteropod_model as model  # noqa: E402
import make_cases  # noqa: E402

TAPS = model.TAPS
PASS_THROUGH = [1024 if t == make_cases.CENTRE[TAPS] else 0 for t in range(TAPS)]
IDENTITY = model.coefficient_word(PASS_THROUGH)


def picture(rows, first_line=0):
    """Events for the labeler from rows of '#' (foreground) and '.', each row a full line."""
    events = []
    for offset, row in enumerate(rows):
        fg = [ch == "#" for ch in row.ljust(model.COLUMNS, ".")]
        events.append(("line", first_line + offset, fg, [(1, 2, 3)] * model.COLUMNS))
    return events


def line_event(index, columns, width=model.COLUMNS, scatter=(1, 2, 3)):
    fg = [c in columns for c in range(width)]
    return ("line", index, fg, [scatter] * width)


def tiny_config(**fields):
    config = model.Config()
    config.enable = 0b111
    config.line_timeout = 0
    config.coef = [[IDENTITY] * model.PHASES for _ in range(model.CHANNELS)]
    for name, value in fields.items():
        setattr(config, name, value)
    return config


def lane(lines, sync_at=(0,)):
    words = []
    for values in lines:
        words += [(1 << 12 if i in sync_at else 0) | v for i, v in enumerate(values)]
    return words


# SIZES

class SizesTest(unittest.TestCase):
    def test_taps_follow_the_package(self):
        package = Path(__file__).resolve().parent.parent / "rtl" / "pteropod_pkg.sv"
        lines = [line.split("//")[0].split() for line in package.read_text().splitlines()]
        values = [words[4].rstrip(";") for words in lines if words[:4] == ["parameter", "int", "TAPS", "="]]
        self.assertEqual(len(values), 1, values)
        self.assertEqual(model.TAPS, int(values[0]))
        self.assertIn(model.TAPS, (3, 4, 5))

    def test_package_parser_fails_loudly(self):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "pkg.sv"
            path.write_text("package p;\n  parameter int TAPS = 3;   // taps\nendpackage\n")
            self.assertEqual(model.package_taps(path), 3)
            for text in ("parameter int TAP = 3;", "// parameter int TAPS = 3;", "parameter int TAPS = 6;",
                         "parameter int TAPS = 2;", "parameter int TAPS = 3;\nparameter int TAPS = 4;",
                         "/* parameter int TAPS = 4; */", "localparam int TAPS = 4;"):
                path.write_text(text)
                with self.assertRaises(RuntimeError, msg=text):
                    model.package_taps(path)
            with self.assertRaises(RuntimeError):
                model.package_taps(Path(folder) / "missing.sv")

    def test_cases_were_written_for_these_taps(self):
        for name in make_cases.CASES:
            self.assertEqual(case_words(name, "meta.hex")[5], TAPS, name)


# RESAMPLER

class ResamplerTest(unittest.TestCase):
    def test_position_index_and_phase(self):
        # p(3) = 0x2100 + 3 * 0x3800 = 51456 = 3 * 16384 + 9 * 256 + 0
        self.assertEqual(model.index_and_phase(3, 0x3800, 0x2100), (3, 9))
        # p(511) = 0x3FFF + 511 * 0x8000 = 16760831, just short of 1023
        self.assertEqual(model.index_and_phase(511, 0x8000, 0x3FFF), (1022, 63))
        self.assertEqual(model.index_and_phase(0, 0x4000, 0x00FF), (0, 0))
        self.assertEqual(model.index_and_phase(0, 0x4000, 0x0100), (0, 1))

    def test_taps_from_coefficient_word(self):
        config = tiny_config()
        # spare field of 28, 16 or 4 bits above taps of 36, 48 or 60 bits
        taps = [-64, 576, 576, -64, 7][:TAPS]
        spare = {3: 0xABCDEF1, 4: 0xABCD, 5: 0xA}[TAPS]
        config.coef[1][5] = model.coefficient_word(taps, spare=spare)
        self.assertEqual(config.taps(1, 5), taps)
        self.assertEqual(config.coef[1][5] >> 12 * TAPS, spare)
        self.assertEqual(config.coef[1][5] >> 60, 0xA)
        self.assertEqual(config.coef[1][5] & 0xFFF, 0xFC0)
        self.assertEqual(config.coef[1][5] >> 12 * (TAPS - 1) & 0xFFF, taps[-1] & 0xFFF)
        with self.assertRaises(AssertionError):
            model.coefficient_word(taps, spare=1 << model.SPARE_W)
        with self.assertRaises(AssertionError):
            model.coefficient_word(taps + [0])

    def test_half_sample_interpolation(self):
        samples = [100, 200, 300, 400, 500][:TAPS]
        taps, expected = {
            # 384*100 + 768*200 - 128*300 = 153600, (153600 + 512) >> 10 = 150
            3: ([384, 768, -128], 150),
            # -64*100 + 576*200 + 576*300 - 64*400 = 256000, (256000 + 512) >> 10 = 250
            4: ([-64, 576, 576, -64], 250),
            # 2400 - 32000 + 216000 + 192000 - 20000 = 358400, (358400 + 512) >> 10 = 350
            5: ([24, -160, 720, 480, -40], 350),
        }[TAPS]
        y, invalid = model.resample(samples, [False] * TAPS, 0, lambda phase: taps, 0x4000, 32 << 8)
        self.assertEqual((y, invalid), (expected, False))

    def test_rounding_is_floor_after_half_added(self):
        rest = [0] * (TAPS - 1)
        for tap, expected in ((-513, -1), (-512, 0), (511, 0), (512, 1), (-1536, -1), (-1537, -2)):
            y, _ = model.resample([1] + rest, [False] * TAPS, 0, lambda p, t=tap: [t] + rest, 0x4000, 0)
            self.assertEqual(y, expected, tap)
            # the last tap weighs the last sample of the window
            y, _ = model.resample(rest + [1], [False] * TAPS, 0, lambda p, t=tap: rest + [t], 0x4000, 0)
            self.assertEqual(y, expected, tap)

    def test_extremes_stay_in_range(self):
        high, low = {
            # 3 * 2047 * 4095 = 25147395 -> 24558, 3 * -2048 * 4095 = -25159680 -> -24570
            3: (24558, -24570),
            # 4 * 2047 * 4095 = 33529860 -> 32744, so TAPS = 4 never reaches the saturation
            4: (32744, -32760),
            # 5 * 2047 * 4095 = 41912325 -> 40930, 5 * -2048 * 4095 = -41932800 -> -40950, both saturate
            5: (32767, -32768),
        }[TAPS]
        y, _ = model.resample([4095] * TAPS, [False] * TAPS, 0, lambda p: [2047] * TAPS, 0x4000, 0)
        self.assertEqual(y, high)
        y, _ = model.resample([4095] * TAPS, [False] * TAPS, 0, lambda p: [-2048] * TAPS, 0x4000, 0)
        self.assertEqual(y, low)
        self.assertEqual(model.sat16(40000), 32767)
        self.assertEqual(model.sat16(-40000), -32768)

    def test_invalid_is_or_of_window(self):
        taps = lambda phase: PASS_THROUGH
        values = [0, 0, 7, 8, 9, 10, 11]
        invalid = [True, True, False, False, False, False, False]
        self.assertTrue(model.resample(values, invalid, 1, taps, 0x4000, 0)[1])
        # the pass-through tap reads x[2] for three taps, x[3] for four, x[4] for five
        self.assertEqual(model.resample(values, invalid, 2, taps, 0x4000, 0), ({3: 7, 4: 8, 5: 9}[TAPS], False))

        # window 0 .. TAPS - 1 is clean, window 1 .. TAPS takes the invalid sample
        invalid = [False] * TAPS + [True]
        self.assertFalse(model.resample(values, invalid, 0, taps, 0x4000, 0)[1])
        self.assertTrue(model.resample(values, invalid, 1, taps, 0x4000, 0)[1])

    def test_pixels_per_line(self):
        # 512 pixels need i(511) + TAPS samples: i(511) is 511 at pitch 1.0, 1022 at 2.0 and 447 at 0.875
        self.assertEqual(model.channel_pixels(511 + TAPS, 0x4000, 0), 512)
        self.assertEqual(model.channel_pixels(510 + TAPS, 0x4000, 0), 511)
        self.assertEqual(model.channel_pixels(1022 + TAPS, 0x8000, 0), 512)
        # i(510) = 1020, so one sample short still gives 511
        self.assertEqual(model.channel_pixels(1021 + TAPS, 0x8000, 0), 511)
        # 0.875 * 511 = 447.1
        self.assertEqual(model.channel_pixels(447 + TAPS, 0x3800, 0), 512)
        self.assertEqual(model.channel_pixels(446 + TAPS, 0x3800, 0), 511)
        self.assertEqual(model.channel_pixels(TAPS - 1, 0x4000, 0), 0)
        self.assertEqual(model.channel_pixels(TAPS, 0x4000, 0), 1)

    def test_lockstep_line_end(self):
        # pitch 2.0 on channel 1 ends all channels at 2k + TAPS - 1 < 600:
        # k <= 298 for three and four taps, k <= 297 for five
        config = tiny_config(pitch=[0x4000, 0x8000, 0x4000])
        self.assertEqual(model.line_pixels(600, config), {3: 299, 4: 299, 5: 298}[TAPS])
        config.enable = 0b101
        self.assertEqual(model.line_pixels(600, config), 512)
        config.enable = 0
        self.assertEqual(model.line_pixels(600, config), 0)


# DESKEW AND DELAY LINE

class DeskewTest(unittest.TestCase):
    def test_lines_start_at_common_sync(self):
        lanes = [
            [5, 6] + lane([[1, 2, 3, 4], [11, 12, 13, 14]]),
            lane([[1, 2, 3, 4], [11, 12, 13, 14]]),
            [9] + lane([[1, 2, 3, 4], [11, 12, 13, 14]]),
        ]
        streams = [[(w >> 12 & 1, w & 0xFFF) for w in words] for words in lanes]
        lines = model.deskew(streams, 0b111, 3)
        self.assertEqual([line.samples[0] for line in lines], [[1, 2, 3], [11, 12, 13]])
        self.assertEqual([line.samples[2] for line in lines], [[1, 2, 3], [11, 12, 13]])
        self.assertEqual([line.start for line in lines], [0, 3])
        self.assertEqual([line.end for line in lines], ["full", "full"])

    def test_short_line_keeps_the_sync(self):
        words = lane([[1, 2, 3, 4, 5, 6]], sync_at=(0, 4))
        streams = [[(w >> 12 & 1, w & 0xFFF) for w in words]] * 3
        lines = model.deskew(streams, 0b111, 6)
        self.assertEqual([(line.samples[1], line.end) for line in lines],
                         [([1, 2, 3, 4], "short"), ([5, 6], "stall")])

    def test_disabled_lane_is_ignored(self):
        good = lane([[1, 2, 3]])
        streams = [[(w >> 12 & 1, w & 0xFFF) for w in words] for words in (good, [7, 7], good)]
        lines = model.deskew(streams, 0b101, 3)
        self.assertEqual(len(lines), 1)
        self.assertEqual(lines[0].samples, [[1, 2, 3], [], [1, 2, 3]])
        self.assertEqual(model.deskew(streams, 0, 3), [])

    def test_blanking_of_unknown_data_is_refused(self):
        streams = model.lane_streams([lane([[1, 2], [3, 4]])] * 3, 2, blanking=3)
        with self.assertRaises(ValueError):
            model.deskew(streams, 0b111, 4)

    def test_lost_word_is_replaced_by_the_next(self):
        words = lane([[1, 2, 3, 4, 5, 6]])
        lines = model.deskew(model.lane_streams([words] * 3, 6, lost={1: {2}}), 0b111, 4)
        self.assertEqual([line.samples for line in lines], [[[1, 2, 3, 4], [1, 2, 4, 5], [1, 2, 3, 4]]])

    def test_elastic_buffer_holds_eight(self):
        self.assertEqual(model.elastic_losses([(8, False)]), [])
        self.assertEqual(model.elastic_losses([(9, False)]), [7])
        self.assertEqual(model.elastic_losses([(12, False)]), [7, 8, 9, 10])
        # the read pointer reaches the lane side two edges after the core emptied the buffer
        self.assertEqual(model.elastic_losses([(8, False), (4, True)]), [7, 8])
        self.assertEqual(model.elastic_losses([(7, False), (4, True)]), [7])
        self.assertEqual(model.elastic_losses([(6, False), (4, True)]), [])
        self.assertEqual(model.elastic_losses([(40, True)]), [])
        self.assertEqual(model.elastic_losses([(8, False), (4, True), (9, False), (4, True)]), [7, 8, 19, 20, 21])

    def test_line_length_zero_takes_one_sample(self):
        words = lane([[1, 2, 3], [4, 5, 6]])
        streams = [[(w >> 12 & 1, w & 0xFFF) for w in words]] * 3
        for length in (0, 1):
            lines = model.deskew(streams, 0b111, length)
            self.assertEqual([(line.samples[0], line.end) for line in lines], [([1], "full"), ([4], "full")])

    def test_line_length_written_between_lines(self):
        config = tiny_config(line_length=3, delay=[2, 0, 0],
                             between_lines={1: [(0x010, 1)], 2: [(0x010, 0)], 3: [(0x010, 2), (0x030, 1)]})
        self.assertEqual(model.line_lengths(config), [3, 1, 0, 2])
        self.assertEqual(model.line_delays(config, 5), [[2, 0, 0]] * 3 + [[1, 0, 0]] * 2)
        words = lane([[1, 2, 3], [4, 5, 6], [7, 8, 9], [10, 11, 12], [13, 14, 15]])
        streams = [[(w >> 12 & 1, w & 0xFFF) for w in words]] * 3
        lines = model.deskew(streams, 0b111, model.line_lengths(config))
        self.assertEqual([line.samples[0] for line in lines], [[1, 2, 3], [4], [7], [10, 11], [13, 14]])

    def test_delay_reads_back_across_lines(self):
        words = lane([[10, 11, 12, 13, 14], [20, 21, 22, 23, 24]])
        streams = [[(w >> 12 & 1, w & 0xFFF) for w in words]] * 3
        lines = model.deskew(streams, 0b111, 5)
        views = model.delayed_lines(lines, 0, 3)
        self.assertEqual(views[0], ([0, 0, 0, 10, 11], [True, True, True, False, False]))
        self.assertEqual(views[1], ([12, 13, 14, 20, 21], [False] * 5))
        self.assertEqual(model.delayed_lines(lines, 0, 0)[1][0], [20, 21, 22, 23, 24])

    def test_delay_written_between_lines(self):
        config = tiny_config(delay=[3, 0, 1], between_lines={1: [(0x030, 0), (0x050, 4)]})
        self.assertEqual(model.line_delays(config, 3), [[3, 0, 1], [0, 0, 4], [0, 0, 4]])
        words = lane([[10, 11, 12, 13, 14], [20, 21, 22, 23, 24]])
        streams = [[(w >> 12 & 1, w & 0xFFF) for w in words]] * 3
        lines = model.deskew(streams, 0b111, 5)
        views = model.delayed_lines(lines, 2, [1, 4])
        self.assertEqual(views[0][0], [0, 10, 11, 12, 13])
        self.assertEqual(views[1], ([11, 12, 13, 14, 20], [False] * 5))
        with self.assertRaises(ValueError):
            model.line_delays(tiny_config(between_lines={1: [(0x034, 0x5000)]}), 2)

    def test_line_length_written_between_lines(self):
        config = tiny_config(line_length=5, between_lines={1: [(0x010, 3)]})
        self.assertEqual(model.line_lengths(config), [5, 3])
        self.assertEqual(model.line_delays(config, 2), [[0, 0, 0], [0, 0, 0]])
        words = lane([[10, 11, 12, 13, 14], [20, 21, 22, 23, 24], [30, 31, 32, 33, 34]])
        streams = [[(w >> 12 & 1, w & 0xFFF) for w in words]] * 3
        lines = model.deskew(streams, 0b111, model.line_lengths(config))
        self.assertEqual([(line.samples[0], line.end) for line in lines],
                         [([10, 11, 12, 13, 14], "full"), ([20, 21, 22], "full"), ([30, 31, 32], "full")])


# NORMALIZER AND FUSION

class NormalizerTest(unittest.TestCase):
    def test_two_full_lines_of_zeros_then_scaling(self):
        normalizer = model.Normalizer()
        self.assertEqual(set(normalizer.line([100] * 512)), {0})
        # mean 100, dev |100 - 0| = 100, recip_next = 2^20 // 100
        self.assertEqual((normalizer.mean, normalizer.dev, normalizer.recip_next, normalizer.recip),
                         (100, 100, 10485, 0))
        self.assertEqual(set(normalizer.line([90, 110] * 256)), {0})
        self.assertEqual((normalizer.mean, normalizer.dev, normalizer.recip_next, normalizer.recip),
                         (100, 10, 104857, 10485))

        # short line: (164 - 100) * 10485 >> 14 = 40, (36 - 100) * 10485 >> 14 = -41
        self.assertEqual(normalizer.line([164, 36, 100]), [40, -41, 0])
        self.assertEqual((normalizer.mean, normalizer.dev, normalizer.recip), (100, 10, 10485))

        out = normalizer.line([164] + [100] * 511)
        self.assertEqual(out[0], 40)
        self.assertEqual(normalizer.recip, 104857)
        # sum = 51264, mean = 100, dev_sum = 64, dev = 0 -> divisor 1
        self.assertEqual((normalizer.mean, normalizer.dev, normalizer.recip_next), (100, 0, 1 << 20))
        # (110 - 100) * 104857 >> 14 = 63, one deviation is 64 units
        self.assertEqual(normalizer.line([110, 90])[0], 63)

    def test_mean_is_arithmetic_shift(self):
        normalizer = model.Normalizer()
        normalizer.line([-1] * 511 + [0])
        self.assertEqual((normalizer.mean, normalizer.dev), (-1, 0))

    def test_saturation(self):
        normalizer = model.Normalizer()
        normalizer.recip = 1 << 20
        normalizer.mean = -5
        self.assertEqual(normalizer.line([1000, -1000]), [32767, -32768])


class FusionTest(unittest.TestCase):
    def test_hysteresis_and_invalid(self):
        scores = [4, 12, 6, 4, 6, 11, 5, -3, 12, 6, 6]
        invalid = [False] * 9 + [True, False]
        normalized = [(s, 0, 0) for s in scores]
        _, fg, _ = model.fuse(normalized, invalid, 10, 5)
        self.assertEqual(fg, [False, True, True, False, False, True, True, False, True, False, False])

    def test_score_and_scatter(self):
        normalized = [(20000, 20000, 0), (-20000, -20000, 5), (640, -64, 16383), (16384, -1, 63)]
        scores, _, scatter = model.fuse(normalized, [False] * 4, 0, 0)
        self.assertEqual(scores, [32767, -32768, 16959, 16446])
        self.assertEqual(scatter, [(255, 255, 0), (0, 0, 0), (10, 0, 255), (255, 0, 0)])


# LABELER

class LabelerTest(unittest.TestCase):
    def one(self, rows):
        particles = model.find_particles(picture(rows) + picture(["."], first_line=len(rows)))
        self.assertEqual(len(particles), 1, [p.pixels for p in particles])
        return particles[0]

    def test_one_hop_arch(self):
        # S at column 0, R arches over X, X merges into R, then one run touches S and R
        rows = [
            "#...########",
            "#...#......#",
            "#...#...###.",
            ".###....#...",
        ]
        particle = self.one(rows)
        self.assertEqual((particle.area, particle.col_min, particle.col_max), (21, 0, 11))
        self.assertEqual(particle.sums, (21, 42, 63))
        self.assertEqual((particle.closing, particle.last), (4, (3, 8)))

    def test_binary_tree_of_merges(self):
        rows = [
            "##..##..##..##..##..##..##..##",
            "######..######..######..######",
            "##############..##############",
            "##############################",
        ]
        particle = self.one(rows)
        self.assertEqual(particle.area, 16 + 24 + 28 + 30)
        self.assertEqual(model.merge_pairs(picture(rows[0:1])[0][2], picture(rows[1:2])[0][2]), 4)
        self.assertEqual(model.merge_pairs(picture(rows[1:2])[0][2], picture(rows[2:3])[0][2]), 2)
        self.assertEqual(model.merge_pairs(picture(rows[2:3])[0][2], picture(rows[3:4])[0][2]), 1)

    def test_repeated_pair_is_logged_once(self):
        # one comb of eight teeth, and a run that starts left of it with a label of its own
        comb = ["..#############################", "..#...#...#...#...#...#...#...#",
                "..#...#...#...#...#...#...#...#", "###############################"]
        self.assertEqual(self.one(comb).area, 29 + 16 + 31)
        rows = [picture(comb)[i][2] for i in range(len(comb))]
        self.assertEqual(model.merge_log(rows), [0, 0, 0, 1])

        # a dot between two teeth breaks the repeat: comb, dot, comb
        rows[2][16] = True
        self.assertEqual(model.merge_log(rows)[-1], 3)

        # a run whose first root is the comb logs the dot alone
        rows[3][0] = False
        self.assertEqual(model.merge_log(rows)[-1], 1)

    def test_log_counts_past_its_size(self):
        # 40 separate bars under one run: every pair differs, so the log overflows
        bars = "".join("#." for _ in range(40))
        self.assertEqual(model.merge_pairs([c == "#" for c in bars.ljust(model.COLUMNS, ".")],
                                           [c < 80 for c in range(model.COLUMNS)]), 39)

    def test_staircases(self):
        down_left = ["..........##", "........##..", "......##....", "....##......", "..##........"]
        particle = self.one(down_left)
        self.assertEqual((particle.area, particle.col_min, particle.col_max), (10, 2, 11))
        self.assertEqual(model.merge_pairs(picture(down_left[0:1])[0][2], picture(down_left[1:2])[0][2]), 1)
        down_right = ["##........", "..##......", "....##....", "......##.."]
        particle = self.one(down_right)
        self.assertEqual((particle.area, particle.last), (8, (3, 7)))
        self.assertEqual(model.merge_pairs(picture(down_right[0:1])[0][2], picture(down_right[1:2])[0][2]), 0)

    def test_u_and_w(self):
        self.assertEqual(self.one(["#......#", "#......#", "#......#", "########"]).area, 14)
        w = [
            "#.....#.....#",
            "#.....#.....#",
            "#.....#.....#",
            "#######.....#",
            "......#######",
        ]
        particle = self.one(w)
        self.assertEqual((particle.area, particle.col_max, particle.last), (9 + 7 + 1 + 7, 12, (4, 12)))

    def test_diagonal_contact_and_separation(self):
        particles = model.find_particles(picture(["#....", ".#..#", "...#.", "....."]))
        self.assertEqual(sorted(p.area for p in particles), [2, 2])
        particles = model.find_particles(picture(["#.#", "#.#", "..."]))
        self.assertEqual(len(particles), 2)

    def test_closure_at_first_line_without_pixels(self):
        particles = model.find_particles(picture(["#...#", "#...#", "....#", "....#", "....."]))
        closing = sorted((p.col_min, p.closing) for p in particles)
        self.assertEqual(closing, [(0, 2), (4, 4)])

    def test_open_without_timeout(self):
        particles = model.find_particles(picture(["...", ".#."]))
        self.assertEqual([p.closing for p in particles], [None])

    def test_timeout_closes_the_last_line(self):
        events = [line_event(0, set()), line_event(1, set()), line_event(2, set(range(100, 106)))]
        events.append(("timeout",))
        events += [line_event(3, {103}), line_event(4, set())]
        particles = sorted(model.find_particles(events), key=lambda p: p.last)
        self.assertEqual([(p.area, p.closing, p.last) for p in particles],
                         [(6, model.TIMEOUT, (2, 105)), (1, 4, (3, 103))])

    def test_short_line_hides_stale_columns(self):
        events = [
            line_event(0, {300}),
            line_event(1, {199}, width=200),
            line_event(2, {10, 200, 300}),
            line_event(3, set()),
        ]
        particles = sorted(model.find_particles(events), key=lambda p: (p.closing, p.col_min))
        self.assertEqual([(p.closing, p.col_min, p.area) for p in particles],
                         [(1, 300, 1), (3, 10, 1), (3, 199, 2), (3, 300, 1)])

    def test_sums_saturate(self):
        events = [line_event(line, set(range(300)), scatter=(255, 0, 1)) for line in range(2)]
        events.append(line_event(2, set()))
        particle = model.find_particles(events)[0]
        self.assertEqual((particle.area, particle.sums, particle.saturated), (600, (65535, 0, 600), True))
        events = [line_event(0, set(range(257)), scatter=(255, 0, 0)), line_event(1, {0}, scatter=(0, 0, 0))]
        particle = model.find_particles(events + [line_event(2, set())])[0]
        self.assertEqual((particle.sums[0], particle.saturated), (65535, True))
        events = [line_event(0, set(range(257)), scatter=(255, 0, 0)), line_event(1, {0}, scatter=(254, 0, 0))]
        particle = model.find_particles(events + [line_event(2, set())])[0]
        self.assertEqual((particle.sums[0], particle.saturated), (65535, True))
        events = [line_event(0, set(range(256)), scatter=(255, 0, 0)), line_event(1, {0}, scatter=(254, 0, 0))]
        particle = model.find_particles(events + [line_event(2, set())])[0]
        self.assertEqual((particle.sums[0], particle.saturated), (65534, False))


# SIZER

class SizerTest(unittest.TestCase):
    def config(self):
        config = tiny_config()
        config.cal_ratio = [100 + 200 * i for i in range(16)]
        config.cal_diameter = [50 + 100 * i for i in range(16)]
        config.cal_slope = [128] * 15
        config.cal_slope[2] = -3
        config.cal_slope[3] = -2048
        config.cal_slope[14] = 0x7FFF
        return config

    def test_ratio(self):
        self.assertEqual(model.scatter_ratio(0, 5, 5), 4095)
        self.assertEqual(model.scatter_ratio(100, 50, 50), 256)
        self.assertEqual(model.scatter_ratio(300, 1, 0), 0)
        self.assertEqual(model.scatter_ratio(3, 1, 1), 170)
        self.assertEqual(model.scatter_ratio(1, 65535, 65535), 4095)

    def test_diameter(self):
        config = self.config()
        self.assertEqual(model.diameter(99, config), 50)
        self.assertEqual(model.diameter(100, config), 50)
        # 50 + floor(199 * 128 / 256) = 149
        self.assertEqual(model.diameter(299, config), 149)
        self.assertEqual(model.diameter(300, config), 150)
        # 250 + floor(1 * -3 / 256) = 249
        self.assertEqual(model.diameter(501, config), 249)
        # 350 + floor(100 * -2048 / 256) = -450, clamped
        self.assertEqual(model.diameter(800, config), 0)
        # past R_15 the last slope still holds: 1450 + floor(300 * 32767 / 256) clamps
        self.assertEqual(model.diameter(3100, config), 4095)
        self.assertEqual(model.diameter(2900, config), 1450)

    def test_record_layout(self):
        particle = model.Particle(pixels=[], area=0x1234, col_min=0x05A, col_max=0x1C3, sums=(100, 50, 50),
                                  saturated=True, closing=3, last=(2, 7))
        config = self.config()
        word = model.record_word(particle, config)
        # ratio 256 lies below R_1 = 300, diameter 50 + floor(156 * 128 / 256) = 128
        self.assertEqual(word, 128 << 52 | 256 << 40 | 0x1234 << 24 | 0x1C3 << 15 | 0x05A << 6 | 1 << 5)


# WHOLE MODEL

class RunTest(unittest.TestCase):
    def test_need_and_delay(self):
        config = tiny_config(line_length=8, delay=[0, 2, 0], pitch=[0x4000, 0x6000, 0x4000])
        samples = [[10 * j + line for j in range(8)] for line in range(2)]
        lanes = [lane(samples)] * 3
        result = model.run(config, lanes, 8, blanking=4)
        # pitch 1.5 gives i(k) = 0, 1, 3, 4, 6 and pixels while i(k) + TAPS - 1 < 8
        count, needs = {3: (4, [2, 3, 5, 6]), 4: (4, [3, 4, 6, 7]), 5: (3, [4, 5, 7])}[TAPS]
        self.assertEqual(result.pixel_counts, [count, count])
        self.assertEqual([p.need for p in result.pixels[:count]], needs)
        # channel 1 reads two positions before the first sample in the windows from 0 and 1
        self.assertEqual([p.invalid for p in result.pixels[:count]], [True, True] + [False] * (count - 2))
        self.assertEqual([p.invalid for p in result.pixels[count:]], [False] * count)

    def test_last_line_closes_by_timeout(self):
        # thresholds at 0 and zero scores on short lines make every valid pixel foreground
        config = tiny_config(line_length=10, line_timeout=0x100)
        lanes = [lane([[100] * 10] * 3)] * 3
        result = model.run(config, lanes, 10, blanking=90)
        # k + TAPS - 1 < 10: 8, 7 or 6 pixels per line
        count = {3: 8, 4: 7, 5: 6}[TAPS]
        self.assertEqual(result.pixel_counts, [count] * 3)
        self.assertEqual([(r[1], r[2], r[3]) for r in result.records], [(model.TIMEOUT, 2, count - 1)])
        self.assertEqual(result.records[0][0] >> 24 & 0xFFFF, {3: 24, 4: 21, 5: 18}[TAPS])
        self.assertEqual(result.flags, 1 << model.ERR_LINE_TIMEOUT)

        config.line_timeout = 0
        result = model.run(config, lanes, 10, blanking=90)
        self.assertEqual((result.records, result.flags, len(result.open_particles)), ([], 0, 1))

    def test_timeout_flag_needs_an_active_enable(self):
        # revision 2: with every enable clear no line starts, and the timeout closes nothing and sets no flag;
        # revision 1 set the flag at every timeout
        config = tiny_config(line_length=10, line_timeout=0x100, enable=0)
        lanes = [lane([[100] * 10] * 3)] * 3
        result = model.run(config, lanes, 10, blanking=90)
        self.assertEqual((result.lines, result.records, result.flags), ([], [], 0))
        # one enabled channel is enough
        config.enable = 0b010
        result = model.run(config, lanes, 10, blanking=90)
        self.assertEqual(result.flags, 1 << model.ERR_LINE_TIMEOUT)

    def test_line_cut_off_by_the_timeout(self):
        # the third line stops after 6 samples: 4, 3 or 2 pixels, and the particle of line 1 closes with it
        config = tiny_config(line_length=10, line_timeout=0x10)
        lanes = [lane([[100] * 10, [100] * 10]) + lane([[100] * 6])] * 3
        result = model.run(config, lanes, 10, blanking=90)
        full, cut = {3: (8, 4), 4: (7, 3), 5: (6, 2)}[TAPS]
        self.assertEqual(result.pixel_counts, [full, full, cut])
        self.assertEqual([(r[1], r[2], r[3]) for r in result.records], [(model.TIMEOUT, 2, cut - 1)])
        config.line_timeout = 0
        self.assertEqual(model.run(config, lanes, 10, blanking=90).records, [])

    def test_timeout_between_lines_starts_a_new_image(self):
        # one column lit on every line: a single particle, or two with a timeout before line 2
        config = tiny_config(line_length=10, line_timeout=0x100)
        lanes = [lane([[100] * 10] * 4)] * 3
        joined = model.run(config, lanes, 10, blanking=90)
        self.assertEqual([(r[1], r[2]) for r in joined.records], [(model.TIMEOUT, 3)])
        config.timeout_before = [2]
        split = model.run(config, lanes, 10, blanking=90)
        self.assertEqual([(r[1], r[2]) for r in split.records], [(model.TIMEOUT, 1), (model.TIMEOUT, 3)])
        self.assertEqual(split.merges, [0, 0, 0, 0])
        config.line_timeout = 0
        with self.assertRaises(ValueError):
            model.run(config, lanes, 10, blanking=90)

    def test_short_line_with_exact_blanking(self):
        config = tiny_config(line_length=12)
        lanes = [lane([[50] * 6] * 3)] * 3
        result = model.run(config, lanes, 6, blanking=4, exact=True)
        self.assertEqual([(line.length, line.end) for line in result.lines],
                         [(10, "short"), (10, "short"), (6, "stall")])
        self.assertEqual(result.flags, 1 << model.ERR_SHORT_LINE)

    def test_overrun_rule(self):
        config = tiny_config(line_length=1026, delay=[511] * 3, pitch=[0x3800, 0x8000, 0x3800])
        lanes = [lane([[300] * 1026] * 2)] * 3
        result = model.run(config, lanes, 1026, blanking=100)
        self.assertEqual(result.flags >> model.ERR_DELAY_OVERRUN & 7, 0b101)
        config.pitch = [0x3800] * 3
        self.assertEqual(model.run(config, lanes, 1026, blanking=100).flags, 0)

    def test_register_round_trip(self):
        config = tiny_config(line_length=515, threshold_high=-5, threshold_low=1200, delay=[1, 2, 511],
                             pitch=[0x3800, 0x8000, 0x4666], offset=[0, 0x3FFF, 5], enable=0b101)
        config.coef[2][63] = model.coefficient_word([-2048, 2047, 1, -1, 5][:TAPS], spare=(1 << model.SPARE_W) - 3)
        make_cases.calibration(config)
        copy = model.config_from_writes(model.config_writes(config))
        self.assertEqual(copy, config)
        writes = model.config_writes(config)
        self.assertEqual(writes[-1], (0x004, 0b101))
        self.assertIn((0x018, 1200 << 16 | 0xFFFB), writes)


# CASE GENERATOR

class FilterTest(unittest.TestCase):
    def test_catmull_rom_phases(self):
        weights = make_cases.filters(4)[0]
        self.assertEqual(make_cases.phase_taps(weights, 0), [0, 1024, 0, 0])
        self.assertEqual(make_cases.phase_taps(weights, 32), [-64, 576, 576, -64])

    def test_quadratic_phases(self):
        # nodes 0, 1, 2 at f: (f - 1)(f - 2) / 2, f(2 - f), f(f - 1) / 2
        for weights in make_cases.filters(3):
            self.assertEqual(make_cases.phase_taps(weights, 0), [1024, 0, 0])
            # f = 1/4: 21/32, 7/16, -3/32
            self.assertEqual(make_cases.phase_taps(weights, 16), [672, 448, -96])
            # f = 1/2: 3/8, 3/4, -1/8
            self.assertEqual(make_cases.phase_taps(weights, 32), [384, 768, -128])
            # f = 63/64: 65/8192, 4095/4096, -63/8192 round to 8.125, 1023.75, -7.875
            self.assertEqual(make_cases.phase_taps(weights, 63), [8, 1024, -8])

    def test_quartic_phases(self):
        # nodes -2 .. 2 at f = 1/2: 3/128, -5/32, 45/64, 15/32, -5/128
        for weights in make_cases.filters(5):
            self.assertEqual(make_cases.phase_taps(weights, 0), [0, 0, 1024, 0, 0])
            self.assertEqual(make_cases.phase_taps(weights, 32), [24, -160, 720, 480, -40])

    def test_every_phase_sums_to_unity(self):
        for taps in (3, 4, 5):
            for weights in make_cases.filters(taps):
                for phase in range(model.PHASES):
                    values = make_cases.phase_taps(weights, phase)
                    self.assertEqual(len(values), taps)
                    self.assertEqual(sum(values), 1024)
                    self.assertTrue(all(-2048 <= t <= 2047 for t in values))

    def test_coefficient_words_carry_the_filters(self):
        words = make_cases.coefficients(7)
        spares = set()
        for channel in range(model.CHANNELS):
            config = tiny_config()
            config.coef = words
            for phase in range(model.PHASES):
                expected = make_cases.phase_taps(make_cases.FILTERS[channel], phase)
                self.assertEqual(config.taps(channel, phase), expected)
                self.assertLess(words[channel][phase], 1 << 64)
                spares.add(words[channel][phase] >> 12 * TAPS)
        # the spare bits hold a pattern, not zeros (five taps leave only 4 of them)
        self.assertGreater(len(spares), min(100, (1 << model.SPARE_W) // 2))


# OVERFLOW CASES

def case_words(name, file):
    lines = (make_cases.ROOT / "tests" / "cases" / name / file).read_text().splitlines()
    assert lines[0] == make_cases.HEADER
    return [int(line, 16) for line in lines[1:]]


def foreground_rows(result):
    rows = [[False] * count for count in result.pixel_counts]
    for pixel in result.pixels:
        rows[pixel.line][pixel.column] = pixel.fg
    return rows


class OverflowCaseTest(unittest.TestCase):
    def test_label_overflow_runs_out_of_labels(self):
        config, _, _, result, _, _, meta_flags, _ = make_cases.case_label_overflow()
        runs = [len(model.runs(row)) for row in foreground_rows(result)]
        asked = [sum(runs[:index + 1]) for index in range(len(runs))]
        self.assertEqual(make_cases.labels_held(result), asked)
        self.assertTrue(all(len({line for line, _ in p.pixels}) == 1 and p.area == 1 for p in result.particles))

        # rec_ready low: only the record FIFO gives labels back
        capacity = make_cases.LABELS + make_cases.RECORD_FIFO
        line = next(index for index, count in enumerate(asked) if count > capacity)
        self.assertEqual(line, 6)
        self.assertGreater(asked[line], 515)
        self.assertLessEqual(asked[line - 1], make_cases.LABELS)
        self.assertEqual(runs[line + 1:], [0] * (len(runs) - line - 1))

        self.assertEqual(result.flags, 1 << model.ERR_LABEL_OVERFLOW)
        self.assertEqual(case_words("label_overflow", "flags.hex"), [1 << 11])
        meta = case_words("label_overflow", "meta.hex")
        self.assertEqual(meta[6], config.enable)
        self.assertEqual(meta_flags & make_cases.META_NO_SCORES, 0)
        self.assertEqual(meta[4], asked[-1])

    def test_merge_overflow_fills_the_log(self):
        _, _, _, result, gap, _, _, _ = make_cases.case_merge_overflow()
        rows = foreground_rows(result)
        merges = [model.merge_pairs(previous, current) for previous, current in zip([None] + rows, rows)]
        self.assertEqual(merges, result.merges)
        self.assertEqual([index for index, count in enumerate(merges) if count > model.MERGE_LOG], [4])
        self.assertGreater(merges[4], 32)

        # the case's blanking after a full log: (2 + 24 * 32) cycles at the lane rate
        self.assertEqual(gap, math.ceil(770 * 100.02 / 117.5))
        self.assertEqual(gap, 656)
        self.assertEqual(result.flags, 1 << model.ERR_MERGE_OVERFLOW)
        self.assertEqual(case_words("merge_overflow", "flags.hex"), [1 << 12])
        self.assertEqual(case_words("merge_overflow", "meta.hex")[7], 656)

    def test_merge_repeat_logs_one_pair(self):
        _, _, _, result, gap, _, _, _ = make_cases.case_merge_repeat()
        rows = foreground_rows(result)
        self.assertEqual(model.merge_log(rows)[8], 1)
        # one previous-line run per tooth: 40 pairs without the repeat filter, past the log
        self.assertEqual(sum(1 for start, _ in model.runs(rows[7]) if start >= 96), 40)
        self.assertEqual((gap, result.flags), (84, 0))
        self.assertEqual(case_words("merge_repeat", "flags.hex"), [0])

    def test_label_stall_ends_on_label_316(self):
        config, _, _, result, _, _, _, _ = make_cases.case_label_stall()
        asked = make_cases.labels_held(result)
        self.assertEqual(asked[2:6], [100, 200, 300, 323])
        self.assertEqual(asked[5] - make_cases.RECORDS_AHEAD, 316)
        self.assertEqual(case_words("label_stall", "meta.hex")[4], 323)
        self.assertEqual(result.flags, 0)


class DelayChangeCaseTest(unittest.TestCase):
    def test_writes_between_lines(self):
        config, _, _, result, _, _, _, _ = make_cases.case_delay_change()
        self.assertEqual(case_words("delay_change", "changes.hex"),
                         [6 << 48 | 0x030 << 32 | 200, 6 << 48 | 0x050 << 32])
        self.assertEqual(case_words("delay_change", "meta.hex")[9], 2)
        self.assertEqual(model.line_delays(config, 10)[5:7], [[32, 5, 20], [200, 5, 0]])
        self.assertEqual(result.flags, 0)


class ScanEndCaseTest(unittest.TestCase):
    def test_groups_join_after_five_line_ends(self):
        self.assertEqual(model.joined_through(4), 0)
        self.assertEqual(model.joined_through(5), 1)
        self.assertEqual(model.joined_through(16), 12)

    def test_scan_end_stall_holds_rec_ready_through_its_last_line(self):
        config, _, layout, result, _, _, _, _ = make_cases.case_scan_end_stall()
        meta = case_words("scan_end_stall", "meta.hex")
        self.assertEqual(meta[14:16], [16, 12])
        self.assertEqual(len(result.lines), 17)
        self.assertEqual([len(line.samples[0]) for line in result.lines], [514] * 3 + [513] * 14)
        self.assertEqual(case_words("scan_end_stall", "changes.hex"), [3 << 48 | 0x010 << 32 | 513])
        self.assertEqual((config.line_timeout, len(result.records)), (0, 54))

    def test_sizer_backlog_keeps_the_short_meta(self):
        _, _, _, result, _, _, _, _ = make_cases.case_sizer_backlog()
        self.assertEqual(len(case_words("sizer_backlog", "meta.hex")), 14)
        self.assertEqual([r[1] for r in result.records], [5] * 238 + [7] * 238 + [9] * 238)


class LineLengthCaseTest(unittest.TestCase):
    def test_lines_of_one_sample(self):
        config, _, layout, result, _, _, _, _ = make_cases.case_line_length_one()
        self.assertEqual(case_words("line_length_one", "changes.hex"),
                         [3 << 48 | 0x010 << 32 | 1, 11 << 48 | 0x010 << 32, 19 << 48 | 0x010 << 32 | 8])
        self.assertEqual(model.line_lengths(config)[-1], 8)
        self.assertEqual([line.length for line in result.lines], [8] * 3 + [1] * 16 + [8] * 3)
        self.assertEqual(sum(result.pixel_counts[3:19]), 0)


class LaneHoldCaseTest(unittest.TestCase):
    def test_timeout_meets_held_records(self):
        config, _, _, result, _, _, _, _ = make_cases.case_timeout_emission()
        meta = case_words("timeout_emission", "meta.hex")
        self.assertEqual(meta[10:12], [8, 6])
        self.assertEqual(config.timeout_before, [8])
        # the closures of lines 6 and 7 and of the timeout, in that order, then the next scan
        closing = [r[1] for r in result.records]
        self.assertEqual(closing[:23], [6] * 8 + [7] * 9 + [model.TIMEOUT] * 6)
        self.assertEqual(closing[23:29], [9] * 6)
        self.assertEqual(case_words("timeout_emission", "flags.hex"), [1 << model.ERR_LINE_TIMEOUT])

    def test_buffer_depth_loses_five_words_a_lane(self):
        _, _, layout, result, _, _, _, _ = make_cases.case_buffer_depth()
        meta = case_words("buffer_depth", "meta.hex")
        self.assertEqual(meta[10:14], [0, 0, 3, 300])
        self.assertEqual(meta[1] - len(result.lines[0].samples[0]), 8)
        for c in range(model.CHANNELS):
            self.assertEqual(sorted(layout.lost[c]), [(3 + c) * meta[1] + 300 + w for w in (7, 8, 19, 20, 21)])
        self.assertEqual(case_words("buffer_depth", "flags.hex"), [0])


if __name__ == "__main__":
    unittest.main()
