"""The floorplan check's reading of the layout description and its outline, band and place rules."""
import contextlib
import copy
import importlib.util
import io
import json
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESCRIPTION = ROOT / "flow" / "compact.json"

spec = importlib.util.spec_from_file_location("check_floorplan", ROOT / "scripts" / "check_floorplan.py")
check_floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_floorplan)


def run(check, *args):
    """Faults and printed lines of one check."""
    report = check_floorplan.Report()
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        check(*args, report)
    return report.faults, output.getvalue().splitlines()


def outline_design(layout, rows=None, width=None, height=None):
    """A die and its core as the floorplan stage draws them from the description."""
    outline = layout["outline"]
    row = outline["row_um"]
    rows = outline["rows"] if rows is None else rows
    margin_x = outline["margin_sites"] * outline["site_um"]
    margin_y = outline["margin_rows"] * row
    die_height = (rows + 2 * outline["margin_rows"]) * row if height is None else height
    die_width = 2.0 * die_height if width is None else width
    sites = int((die_width - 2.0 * margin_x) / outline["site_um"] + 1e-9)
    core = (margin_x, margin_y, margin_x + sites * outline["site_um"], margin_y + rows * row)
    return {"die": (0.0, 0.0, die_width, die_height)}, core


class LayoutDescription(unittest.TestCase):
    def setUp(self):
        self.layout = json.loads(DESCRIPTION.read_text())
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)

    def read(self, layout):
        path = Path(self.folder.name) / "layout.json"
        path.write_text(json.dumps(layout))
        return check_floorplan.read_layout(path)

    def test_description_reads(self):
        layout = check_floorplan.read_layout(DESCRIPTION)
        self.assertEqual(sorted(layout["macros"]["places"]), sorted(check_floorplan.MACROS))

    def test_missing_field(self):
        for section, field in (("utilization", "tolerance"), ("bands", "max_density"), ("outline", "rows")):
            layout = copy.deepcopy(self.layout)
            del layout[section][field]
            with self.assertRaisesRegex(ValueError, f"lacks {section}.{field}"):
                self.read(layout)

    def test_wrong_values(self):
        changes = [("bands", "columns", 0), ("bands", "columns", 2.5), ("utilization", "placed", "0.68"),
                   ("macros", "halo_um", -1.0)]
        for section, field, value in changes:
            layout = copy.deepcopy(self.layout)
            layout[section][field] = value
            with self.assertRaises(ValueError, msg=f"{section}.{field} = {value!r}"):
                self.read(layout)

    def test_wrong_places(self):
        layout = copy.deepcopy(self.layout)
        layout["macros"]["places"]["coef1"][2] = "FS"
        with self.assertRaisesRegex(ValueError, "coef1"):
            self.read(layout)
        layout = copy.deepcopy(self.layout)
        del layout["macros"]["places"]["lbl"]
        with self.assertRaisesRegex(ValueError, "macros.places"):
            self.read(layout)
        layout = copy.deepcopy(self.layout)
        layout["slot_um"] = [2480.0]
        with self.assertRaisesRegex(ValueError, "slot_um"):
            self.read(layout)


class Outline(unittest.TestCase):
    def setUp(self):
        self.layout = check_floorplan.read_layout(DESCRIPTION)
        self.row = self.layout["outline"]["row_um"]

    def faults(self, design, core):
        faults, _ = run(check_floorplan.check_outline, design, core, self.layout)
        return [text for _, text in faults]

    def test_description_passes(self):
        faults, lines = run(check_floorplan.check_outline, *outline_design(self.layout), self.layout)
        self.assertEqual(faults, [])
        self.assertTrue(lines[0].startswith("ok   outline:"))

    def test_beyond_slot(self):
        rows = self.layout["outline"]["rows"] + 1
        faults = self.faults(*outline_design(self.layout, rows=rows))
        self.assertTrue(any("the height exceeds the slot" in text for text in faults), faults)
        self.assertTrue(any("the width exceeds the slot" in text for text in faults), faults)
        self.assertTrue(any(f"is not {self.layout['outline']['rows']} rows" in text for text in faults), faults)

    def test_short_of_slot(self):
        rows = self.layout["outline"]["rows"] - 1
        faults = self.faults(*outline_design(self.layout, rows=rows))
        self.assertTrue(any("the height leaves" in text and "a row or more" in text for text in faults), faults)
        self.assertTrue(any("the width leaves" in text and "two rows or more" in text for text in faults), faults)

    def test_narrow(self):
        width = self.layout["slot_um"][0] - 2.0 * self.row - 0.01
        faults = self.faults(*outline_design(self.layout, width=width))
        self.assertTrue(any("the width leaves" in text for text in faults), faults)
        self.assertTrue(any("is not 2:1" in text for text in faults), faults)

    def test_turned(self):
        design, core = outline_design(self.layout)
        width, height = design["die"][2], design["die"][3]
        faults = self.faults({"die": (0.0, 0.0, height, width)}, (core[1], core[0], core[3], core[2]))
        self.assertTrue(any("west to east" in text for text in faults), faults)

    def test_rows_off_margin(self):
        design, core = outline_design(self.layout)
        faults = self.faults(design, (core[0], core[1] + self.row, core[2], core[3]))
        self.assertEqual(len(faults), 1, faults)
        self.assertIn("the rows span", faults[0])


class Bands(unittest.TestCase):
    """A 100 x 100 um core in two columns, a macro with a 5 um halo and three cells of 10 x 10 um."""

    def setUp(self):
        self.layout = check_floorplan.read_layout(DESCRIPTION)
        self.layout["bands"] = {"columns": 2, "max_density": 0.03}
        self.masters = {"block": {"size": (20.0, 20.0), "class": "BLOCK"},
                        "cell": {"size": (10.0, 10.0), "class": "CORE"},
                        "filler": {"size": (10.0, 10.0), "class": "CORE SPACER"}}
        self.core = (0.0, 0.0, 100.0, 100.0)
        self.components = {
            "macro": {"master": "block", "place": (10.0, 10.0, "N", "FIXED"), "halo": (5.0, 5.0, 5.0, 5.0)},
            "west": {"master": "cell", "place": (0.0, 50.0, "N", "PLACED"), "halo": None},
            "across": {"master": "cell", "place": (45.0, 0.0, "N", "PLACED"), "halo": None},
            "fill": {"master": "filler", "place": (60.0, 0.0, "N", "PLACED"), "halo": None},
        }

    def check(self, components):
        return run(check_floorplan.check_bands, {"components": components}, self.masters, self.core, self.layout)

    def test_columns(self):
        faults, lines = self.check(self.components)
        # West: 100 + 50 um2 of cells in 5,000 less the 30 x 30 um keep-out. East: 50 um2 in 5,000.
        self.assertEqual(len(faults), 1, faults)
        self.assertTrue(lines[0].startswith("FAIL bands: column 1 of 2 (x 0.00 to 50.00 um): 0.037, 0.0001 mm2 of "
                                            "cells in 0.0041 mm2"), lines[0])
        self.assertTrue(lines[0].endswith("more than 0.03"))
        self.assertTrue(lines[1].startswith("ok   bands: column 2 of 2 (x 50.00 to 100.00 um): 0.010,"))

    def test_overlapping_keepouts(self):
        components = dict(self.components)
        components["second"] = {"master": "block", "place": (20.0, 20.0, "N", "FIXED"), "halo": (5.0,) * 4}
        _, lines = self.check(components)
        # The keep-outs (5, 5)-(35, 35) and (15, 15)-(45, 45) cover 900 + 900 - 400 um2.
        self.assertIn("column 1 of 2 (x 0.00 to 50.00 um): 0.042, 0.0001 mm2 of cells in 0.0036 mm2", lines[0])

    def test_unplaced_and_outside(self):
        components = dict(self.components)
        components["loose"] = {"master": "cell", "place": None, "halo": None}
        components["out"] = {"master": "cell", "place": (95.0, 50.0, "N", "PLACED"), "halo": None}
        faults, _ = self.check(components)
        texts = [text for _, text in faults]
        self.assertIn("1 cells are not placed", texts)
        self.assertIn("1 cells lie partly or wholly outside the rows", texts)

    def test_flush_east(self):
        # 2452.8 + 16.8 comes to 2469.6000000000004 in floating point.
        self.core = (10.08, 11.34, 2469.6, 15.12)
        self.masters["flop"] = {"size": (16.8, 3.78), "class": "CORE"}
        faults, _ = self.check({"flop": {"master": "flop", "place": (2452.8, 11.34, "N", "PLACED"), "halo": None}})
        self.assertEqual(faults, [])

    def test_union_area(self):
        self.assertAlmostEqual(check_floorplan.union_area([(0, 0, 10, 10), (5, 5, 15, 15), (20, 0, 30, 5)]), 225.0)
        self.assertAlmostEqual(check_floorplan.union_area([(0, 0, 10, 10), (2, 2, 8, 8)]), 100.0)
        self.assertEqual(check_floorplan.union_area([]), 0.0)


class Places(unittest.TestCase):
    def setUp(self):
        self.layout = check_floorplan.read_layout(DESCRIPTION)
        self.components = {}
        self.macros = {}
        for key, (x, y, orientation) in self.layout["macros"]["places"].items():
            name = ".".join(check_floorplan.MACROS[key])
            self.components[name] = {"place": (x, y, check_floorplan.ORIENTATIONS[orientation], "FIXED")}
            self.macros[key] = name

    def test_in_place(self):
        faults, lines = run(check_floorplan.check_places, {"components": self.components}, self.macros, self.layout)
        self.assertEqual(faults, [])
        self.assertEqual(lines, ["ok   macros: 10 macros at their places and orientations"])

    def test_moved_and_turned(self):
        x, y, orientation, state = self.components["u_labeler.u_blob1.u_macro"]["place"]
        self.components["u_labeler.u_blob1.u_macro"]["place"] = (x + 0.48, y, orientation, state)
        x, y, orientation, state = self.components["u_resampler1.u_coef.u_macro"]["place"]
        self.components["u_resampler1.u_coef.u_macro"]["place"] = (x, y, "S" if orientation == "N" else "N", state)
        faults, _ = run(check_floorplan.check_places, {"components": self.components}, self.macros, self.layout)
        texts = [text for _, text in faults]
        self.assertEqual(len(texts), 2, texts)
        self.assertTrue(texts[0].startswith("blob1 is at ("), texts)
        self.assertTrue(texts[1].startswith("coef1 is turned "), texts)


if __name__ == "__main__":
    unittest.main()
