"""The hand-off SDCs name the helper's reference pins and source no file."""
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "handoff_sdc.py"
CLOCKS = ["clk_core", "clk_lane0", "clk_lane1", "clk_lane2", "clk_apb"]


def run(source_text, references):
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        (folder / "in.sdc").write_text(source_text)
        (folder / "references.tsv").write_text("".join(f"{clock}\t{pin}\n" for clock, pin in references.items()))
        result = subprocess.run([sys.executable, str(SCRIPT), "--references", str(folder / "references.tsv"),
                                 str(folder / "in.sdc"), str(folder / "out.sdc")], capture_output=True, text=True)
        out = (folder / "out.sdc").read_text() if (folder / "out.sdc").exists() else None
    return result, out


class HandoffSdc(unittest.TestCase):
    references = {clock: f"u_{clock}.stage[0]$_DFF_PP0_/CLK" for clock in CLOCKS}

    def test_both_modes_stand_alone(self):
        for name in ("func.sdc", "shift.sdc"):
            result, out = run((ROOT / "constraints" / name).read_text(), self.references)
            self.assertEqual(result.returncode, 0, result.stdout)
            self.assertNotIn("at_mean_arrival", out)
            self.assertNotIn("signoff", out)
            self.assertNotRegex(out, r"(?m)^\s*source\s")
            for clock, pin in self.references.items():
                self.assertIn(f"dict set references {clock} [list -clock {clock} -reference_pin [get_pins {{{pin}}}]]",
                              out)

    def test_only_the_helper_lines_change(self):
        source = (ROOT / "constraints" / "func.sdc").read_text()
        result, out = run(source, self.references)
        self.assertEqual(result.returncode, 0, result.stdout)
        kept = [line for line in source.splitlines() if "at_mean_arrival" not in line and "signoff/sdc.tcl" not in line]
        self.assertEqual([line for line in out.splitlines() if line in kept], kept)

    def test_refusals(self):
        source = (ROOT / "constraints" / "func.sdc").read_text()
        cases = {
            "second file": (source + "source other.tcl\n", self.references),
            "clock without a pin": (source, {clock: pin for clock, pin in self.references.items() if clock != "clk_apb"}),
            "helper not sourced": (source.replace("source /opt/signoff/sdc.tcl\n", ""), self.references),
            "mean arrival left": (source + "set late [mean_clock_arrival clk_core]\n", self.references),
        }
        for label, (text, references) in cases.items():
            with self.subTest(label):
                result, out = run(text, references)
                self.assertEqual(result.returncode, 1, label)
                self.assertIsNone(out, label)
                self.assertIn("handoff_sdc:", result.stdout)


if __name__ == "__main__":
    unittest.main()
