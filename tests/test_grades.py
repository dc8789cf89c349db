"""Each speed grade's design description and constraints differ from the standard grade's only in clk_core's period
and, for the bench, in the cases whose LINE_TIMEOUT is set for one grade."""
import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "grade_design.py"
SDC_SCRIPT = ROOT / "scripts" / "grade_sdc.py"
SDC_BAD = ROOT / "tests" / "cases" / "grade_sdc_bad"


def check(source, target):
    return subprocess.run([sys.executable, str(SCRIPT), "--check", str(source), str(target)],
                          capture_output=True, text=True)


class GradeDesign(unittest.TestCase):
    def test_committed_file_is_generated(self):
        result = check(ROOT / "design.json", ROOT / "design_133.json")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_only_the_core_period_and_grade_cases_differ(self):
        standard = json.loads((ROOT / "design.json").read_text())
        fast = json.loads((ROOT / "design_133.json").read_text())
        core = [c for c in fast["clocks"] if c["port"] == "clk_core"]
        self.assertEqual([(c["period_ns"], c["target_ns"]) for c in core], [(7.5, 7.5)])
        for clock in fast["clocks"]:
            if clock["port"] != "clk_core":
                self.assertIn(clock, standard["clocks"])
        self.assertEqual({k: v for k, v in fast.items() if k not in ("clocks", "bench")},
                         {k: v for k, v in standard.items() if k not in ("clocks", "bench")})
        self.assertEqual({k: v for k, v in fast["bench"].items() if k != "plusargs"},
                         {k: v for k, v in standard["bench"].items() if k != "plusargs"})
        for line, graded in zip(standard["bench"]["plusargs"], fast["bench"]["plusargs"], strict=True):
            words, graded_words = line.split(), graded.split()
            self.assertEqual(len(words), len(graded_words))
            for word, graded_word in zip(words, graded_words):
                if word != graded_word:
                    names = word.removeprefix("+case=").split(",")
                    graded_names = graded_word.removeprefix("+case=").split(",")
                    self.assertTrue(word.startswith("+case=") and graded_word.startswith("+case="), graded_word)
                    for name, graded_name in zip(names, graded_names, strict=True):
                        self.assertIn(graded_name, (name, name + "_133"))
                        self.assertTrue((ROOT / "tests" / "cases" / graded_name).is_dir(), graded_name)

    def test_stale_file_fails(self):
        fast = json.loads((ROOT / "design_133.json").read_text())
        fast["bench"]["seconds"] = 80
        with tempfile.TemporaryDirectory() as folder:
            stale = Path(folder) / "design_133.json"
            stale.write_text(json.dumps(fast, indent=2) + "\n")
            result = check(ROOT / "design.json", stale)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("is not the 133 MHz grade", result.stdout)


def grade_sdc(period, source, target):
    return subprocess.run([sys.executable, str(SDC_SCRIPT), "--period", period, str(source), str(target)],
                          capture_output=True, text=True)


class GradeSdc(unittest.TestCase):
    def test_each_grade_fixes_only_the_period(self):
        source = (ROOT / "constraints" / "func.sdc").read_text().splitlines()
        start = source.index("# SPEED GRADE")
        end = source.index("# CLOCKS")
        for period in ("8.51", "7.5"):
            with tempfile.TemporaryDirectory() as folder:
                target = Path(folder) / "func.sdc"
                result = grade_sdc(period, ROOT / "constraints" / "func.sdc", target)
                self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
                lines = target.read_text().splitlines()
            self.assertNotIn("::env(", "\n".join(lines))
            self.assertEqual([line for line in lines if line.startswith("set core_period")],
                             [f"set core_period {period}"])
            self.assertEqual(lines[:start], source[:start])
            self.assertEqual(lines[lines.index("# CLOCKS"):], source[end:])

    def test_bad_sources_fail(self):
        faults = {"env_outside.sdc": "a line outside SPEED GRADE reads the environment",
                  "no_grade.sdc": "the SPEED GRADE section appears 0 times"}
        for name, fault in faults.items():
            with tempfile.TemporaryDirectory() as folder:
                target = Path(folder) / "func.sdc"
                result = grade_sdc("7.5", SDC_BAD / name, target)
                self.assertEqual(result.returncode, 1, name + ": " + result.stdout + result.stderr)
                self.assertIn(fault, result.stdout)
                self.assertFalse(target.exists(), name)


if __name__ == "__main__":
    unittest.main()
