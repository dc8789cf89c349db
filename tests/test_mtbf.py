import json
import math
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import mtbf  # noqa: E402

SETTINGS = json.loads((ROOT / "scripts" / "mtbf_settings.json").read_text())
NOMINAL = 0.5e-9


def resolving_flop(tau, window):
    """Clock-to-Q of a flop that is log-linear close to the balance point and nominal far from it."""
    distances = [10 ** (-14 + 0.125 * step) for step in range(33)]
    return [(d, NOMINAL + tau * math.log(1 + window / 2 / d)) for d in distances]


class Fit(unittest.TestCase):
    def test_recovers_tau_and_window(self):
        fit = mtbf.fit_region(resolving_flop(80e-12, 60e-12), NOMINAL, SETTINGS, "synthetic")
        self.assertAlmostEqual(fit["tau_s"] / 80e-12, 1, delta=0.02)
        width = mtbf.window_width(fit["t0_s"], fit["tau_s"], NOMINAL)
        self.assertAlmostEqual(width / 60e-12, 1, delta=0.1)
        self.assertGreaterEqual(fit["points"], SETTINGS["min_fit_points"])
        self.assertLessEqual(fit["d_max_s"], 60e-12)

    def test_exact_line(self):
        distances = [10 ** (-14 + 0.25 * step) for step in range(12)]
        t0, tau, residuals = mtbf.fit_log([(d, -2e-9 - 50e-12 * math.log(d)) for d in distances])
        self.assertAlmostEqual(tau, 50e-12, delta=1e-18)
        self.assertAlmostEqual(t0, -2e-9, delta=1e-17)
        self.assertLess(max(abs(r) for r in residuals), 1e-17)

    def test_refuses_points_far_from_the_boundary(self):
        far = [(d, t) for d, t in resolving_flop(80e-12, 60e-12) if d > 30e-12]
        with self.assertRaisesRegex(mtbf.Refused, "at least 10 needed"):
            mtbf.fit_region(far, NOMINAL, SETTINGS, "synthetic")

    def test_refuses_noisy_curve(self):
        noisy = [(d, t + (20e-12 if index % 2 else -20e-12))
                 for index, (d, t) in enumerate(resolving_flop(80e-12, 60e-12))]
        with self.assertRaisesRegex(mtbf.Refused, "log-linear metastable region"):
            mtbf.fit_region(noisy, NOMINAL, SETTINGS, "synthetic")

    def test_refuses_negative_tau(self):
        rising = [(d, NOMINAL + 1e-9 + 50e-12 * math.log(d / 1e-14)) for d, _ in resolving_flop(80e-12, 60e-12)]
        with self.assertRaisesRegex(mtbf.Refused, "not positive"):
            mtbf.fit_region(rising, NOMINAL, SETTINGS, "synthetic")


class Formula(unittest.TestCase):
    def test_mtbf(self):
        # exp(1 ns / 0.1 ns) / (100 ps * 100 MHz * 10 MHz)
        self.assertAlmostEqual(mtbf.mtbf_seconds(1e-9, 0.1e-9, 100e-12, 1e8, 1e7), math.exp(10) / 1e5, delta=1e-9)

    def test_rates_add(self):
        single = mtbf.log_failure_rate(1e-9, 0.1e-9, 100e-12, 1e8, 1e7)
        self.assertAlmostEqual(mtbf.combine_rates([single, single]), single + math.log(2), places=12)
        self.assertAlmostEqual(mtbf.log10_years(mtbf.combine_rates([single] * 10)),
                               math.log10(mtbf.mtbf_seconds(1e-9, 0.1e-9, 100e-12, 1e8, 1e7) / 10
                                          / mtbf.SECONDS_PER_YEAR), places=9)

    def test_huge_margin_does_not_overflow(self):
        rate = mtbf.log_failure_rate(20e-9, 20e-12, 50e-12, 5e7, 5e7)
        self.assertGreater(mtbf.log10_years(rate), 400)
        self.assertEqual(mtbf.years_text(435.3), "2.00e+435")

    def test_window_both_sides(self):
        self.assertAlmostEqual(mtbf.window_width(NOMINAL + 0.1e-9 * math.log(30e-12), 0.1e-9, NOMINAL), 60e-12,
                               delta=1e-18)

    def test_gray_shares(self):
        self.assertEqual(mtbf.gray_shares(4), [0.5, 0.25, 0.125, 0.125])
        self.assertEqual(mtbf.gray_shares(1), [1.0])


class Output(unittest.TestCase):
    def test_refuses_unparsed_line(self):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "out.txt"
            rows = [f" {1e-11 * step:.6e} {0.0:.6e}" for step in range(20)]
            path.write_text(" time v(q)\n" + "\n".join(rows[:5] + [" 5.0e-11 nan? 3"] + rows[6:]) + "\n")
            with self.assertRaisesRegex(mtbf.Refused, "line 7 cannot be parsed"):
                mtbf.waveform(path, 1.9e-10, 1e-11)

    def test_refuses_short_run(self):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "out.txt"
            path.write_text(" time v(q)\n" + "".join(f" {1e-11 * step:.6e} 0\n" for step in range(20)))
            with self.assertRaisesRegex(mtbf.Refused, "before"):
                mtbf.waveform(path, 1e-9, 1e-11)


if __name__ == "__main__":
    unittest.main()
