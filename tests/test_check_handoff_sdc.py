"""The hand-off check refuses an SDC that, read alone, leaves a clock ideal."""
import re
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_handoff.py"
CLOCKS = ["clk_core", "clk_lane0", "clk_lane1", "clk_lane2", "clk_apb"]
PORTS = {"lane0_sync": ("-0.1200", "0.0800"), "rec_ready": ("1.2100", "0.8800")}


def table(side, clocks, hold_shift=0.0):
    rows = [["session", side, "func"]]
    rows += [["clock", clock, kind] for clock, kind in clocks.items()]
    for port, (setup, hold) in PORTS.items():
        for scene in ("func_slow", "func_fast"):
            rows.append(["port", port, scene, setup, f"{float(hold) + hold_shift:.4f}"])
    rows.append(["end", str(len(rows))])
    return "".join("\t".join(row) + "\n" for row in rows)


def check(handoff, helper):
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        (folder / "pteropod_func.sdc").write_text("set_propagated_clock [all_clocks]\n")
        (folder / "handoff_func.tsv").write_text(handoff)
        (folder / "helper_func.tsv").write_text(helper)
        result = subprocess.run([sys.executable, str(SCRIPT), "--sdc-only", "--sdc", str(folder / "pteropod_func.sdc"),
                                 "--tables", str(folder)], capture_output=True, text=True)
    faults = set(re.findall(r"(?m)^FAIL (\S+): ", result.stdout))
    return result, faults


class IdealClocks(unittest.TestCase):
    propagated = {clock: "propagated" for clock in CLOCKS}

    def test_propagated_passes(self):
        result, faults = check(table("handoff", self.propagated), table("helper", self.propagated))
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("ok   sdc:func:propagated", result.stdout)

    def test_ideal_clock_fails_even_with_equal_slacks(self):
        ideal = dict(self.propagated, clk_lane0="ideal")
        result, faults = check(table("handoff", ideal), table("helper", self.propagated))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertEqual(faults, {"sdc:func:ideal"})
        self.assertIn("clk_lane0", result.stdout)

    def test_ideal_lane_hold_shows_in_the_slacks(self):
        ideal = {clock: "ideal" for clock in CLOCKS}
        result, faults = check(table("handoff", ideal, hold_shift=0.549), table("helper", self.propagated))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertEqual(faults, {"sdc:func:ideal", "sdc:func:timing"})

    def test_no_clock_rows_fail(self):
        result, faults = check(table("handoff", {}), table("helper", self.propagated))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("sdc:func:ideal", faults)

    def test_ideal_helper_fails(self):
        ideal = dict(self.propagated, clk_core="ideal")
        result, faults = check(table("handoff", self.propagated), table("helper", ideal))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertEqual(faults, {"sdc:func:helper"})

    def test_clock_sets_differ(self):
        fewer = {clock: kind for clock, kind in self.propagated.items() if clock != "clk_apb"}
        result, faults = check(table("handoff", fewer), table("helper", self.propagated))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertEqual(faults, {"sdc:func:clocks"})

    def test_unknown_clock_state_is_unreadable(self):
        odd = table("handoff", self.propagated).replace("clk_apb\tpropagated", "clk_apb\tmaybe")
        result, faults = check(odd, table("helper", self.propagated))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertEqual(faults, {"sdc:func:table"})


if __name__ == "__main__":
    unittest.main()
