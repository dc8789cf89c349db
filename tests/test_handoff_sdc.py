"""The hand-off SDCs name the helper's reference pins, propagate every clock and source no file."""
import re
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "handoff_sdc.py"
CLOCKS = ["clk_core", "clk_lane0", "clk_lane1", "clk_lane2", "clk_apb"]
CONDITIONAL = "if {[info exists ::clock_tree_built] && $::clock_tree_built} {\n    set_propagated_clock [all_clocks]\n}\n"

# Every command that tclsh does not know is logged and returns 1, all_clocks a word of its own, so the SDC reads
# as the chip's tool would read it, with no flow variable set.
TCL_LOG = """
proc unknown {command args} {
    puts "$command $args"
    if {$command eq "all_clocks"} { return ALL_CLOCKS }
    return 1
}
source [lindex $argv 0]
"""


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
        self.assertEqual(source.count(CONDITIONAL), 1)
        unconditional = source.replace(CONDITIONAL, "set_propagated_clock [all_clocks]\n")
        kept = [line for line in unconditional.splitlines()
                if "at_mean_arrival" not in line and "signoff/sdc.tcl" not in line]
        self.assertEqual([line for line in out.splitlines() if line in kept], kept)

    def test_clocks_propagated_outright(self):
        tclsh = shutil.which("tclsh")
        self.assertIsNotNone(tclsh, "no tclsh to read the hand-off SDC with")
        for name in ("func.sdc", "shift.sdc"):
            with self.subTest(name):
                result, out = run((ROOT / "constraints" / name).read_text(), self.references)
                self.assertEqual(result.returncode, 0, result.stdout)
                self.assertNotIn("clock_tree_built", out)
                self.assertEqual(len(re.findall(r"(?m)^set_propagated_clock \[all_clocks\]$", out)), 1)
                with tempfile.TemporaryDirectory() as folder:
                    (Path(folder) / "log.tcl").write_text(TCL_LOG)
                    (Path(folder) / "handoff.sdc").write_text(out)
                    read = subprocess.run([tclsh, str(Path(folder) / "log.tcl"), str(Path(folder) / "handoff.sdc")],
                                          capture_output=True, text=True)
                self.assertEqual(read.returncode, 0, read.stderr)
                calls = read.stdout.splitlines()
                self.assertIn("set_propagated_clock ALL_CLOCKS", calls)
                created = [index for index, call in enumerate(calls) if call.startswith("create_clock ")]
                self.assertEqual(len(created), 5)
                self.assertGreater(calls.index("set_propagated_clock ALL_CLOCKS"), max(created))

    def test_refusals(self):
        source = (ROOT / "constraints" / "func.sdc").read_text()
        cases = {
            "second file": (source + "source other.tcl\n", self.references),
            "clock without a pin": (source, {clock: pin for clock, pin in self.references.items() if clock != "clk_apb"}),
            "helper not sourced": (source.replace("source /opt/signoff/sdc.tcl\n", ""), self.references),
            "mean arrival left": (source + "set late [mean_clock_arrival clk_core]\n", self.references),
            "clocks never propagated": (source.replace(CONDITIONAL, ""), self.references),
            "propagated twice": (source.replace(CONDITIONAL, CONDITIONAL * 2), self.references),
            "flow variable read elsewhere": (source + "if {$::clock_tree_built} { set_clock_latency 0.5 [all_clocks] }\n",
                                             self.references),
        }
        for label, (text, references) in cases.items():
            with self.subTest(label):
                result, out = run(text, references)
                self.assertEqual(result.returncode, 1, label)
                self.assertIsNone(out, label)
                self.assertIn("handoff_sdc:", result.stdout)


if __name__ == "__main__":
    unittest.main()
