"""The 133 MHz grade's design description is design.json with only clk_core's period changed."""
import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "grade_design.py"


def check(source, target):
    return subprocess.run([sys.executable, str(SCRIPT), "--check", str(source), str(target)],
                          capture_output=True, text=True)


class GradeDesign(unittest.TestCase):
    def test_committed_file_is_generated(self):
        result = check(ROOT / "design.json", ROOT / "design_133.json")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_only_the_core_period_differs(self):
        standard = json.loads((ROOT / "design.json").read_text())
        fast = json.loads((ROOT / "design_133.json").read_text())
        core = [c for c in fast["clocks"] if c["port"] == "clk_core"]
        self.assertEqual([(c["period_ns"], c["target_ns"]) for c in core], [(7.5, 7.5)])
        for clock in fast["clocks"]:
            if clock["port"] != "clk_core":
                self.assertIn(clock, standard["clocks"])
        self.assertEqual({k: v for k, v in fast.items() if k != "clocks"},
                         {k: v for k, v in standard.items() if k != "clocks"})

    def test_stale_file_fails(self):
        fast = json.loads((ROOT / "design_133.json").read_text())
        fast["bench"]["seconds"] = 80
        with tempfile.TemporaryDirectory() as folder:
            stale = Path(folder) / "design_133.json"
            stale.write_text(json.dumps(fast, indent=2) + "\n")
            result = check(ROOT / "design.json", stale)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("is not the 133 MHz grade", result.stdout)


if __name__ == "__main__":
    unittest.main()
