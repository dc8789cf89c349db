"""The floorplan check's spare tables equal the ones that the spare stage places from."""
import importlib.util
import re
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STAGE = ROOT / "flow" / "spares.tcl"
# One change in each table, made to a copy of the spare stage.
CHANGES = [("sg13g2_inv_1 4", "sg13g2_inv_1 5"), ("u_labeler     12 logic", "u_labeler     11 logic"),
           ("u_apb         1  logic  {apb}", "u_apb         1  logic  {core}")]

spec = importlib.util.spec_from_file_location("check_floorplan", ROOT / "scripts" / "check_floorplan.py")
check_floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_floorplan)


def tcl_block(text, name):
    """Words of a braced `set name {...}` block, nested braces kept as one word each."""
    match = re.search(r"^set " + name + r" \{", text, re.MULTILINE)
    if not match:
        raise ValueError(f"no block {name}")
    depth = 1
    words = []
    word = ""
    for char in text[match.end():]:
        if char == "{":
            depth += 1
            if depth > 2:
                word += char
            continue
        if char == "}":
            depth -= 1
            if depth == 0:
                break
            if depth > 1:
                word += char
                continue
            words.append(word.strip())
            word = ""
            continue
        if depth > 1:
            word += char
        elif char.isspace():
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    else:
        raise ValueError(f"block {name} is not closed")
    if word:
        words.append(word)
    return words


def stage_tables(path):
    text = path.read_text()
    kits = {}
    kit_words = tcl_block(text, "kits")
    if len(kit_words) % 2:
        raise ValueError("kits: odd word count")
    for name, body in zip(kit_words[::2], kit_words[1::2]):
        cells = body.split()
        if len(cells) % 2:
            raise ValueError(f"kit {name}: odd word count")
        kits[name] = {master: int(count) for master, count in zip(cells[::2], cells[1::2])}
    plan = {}
    clocks = {}
    plan_words = tcl_block(text, "plan")
    if len(plan_words) % 4:
        raise ValueError("plan: word count is not a multiple of 4")
    for unit, count, kit, unit_clocks in zip(*[iter(plan_words)] * 4):
        plan[unit] = (int(count), kit)
        clocks[unit] = unit_clocks.split()
    return kits, plan, clocks


def differences(path):
    kits, plan, clocks = stage_tables(path)
    found = []
    if kits != check_floorplan.SPARE_KITS:
        found.append("kits")
    if plan != check_floorplan.SPARE_PLAN:
        found.append("plan")
    # The check's lists let the last entry hold for the rest of the kit's flops.
    for unit, listed in check_floorplan.SPARE_CLOCKS.items():
        stage = clocks.get(unit)
        if stage is None or stage[:len(listed)] != listed or any(c != listed[-1] for c in stage[len(listed):]):
            found.append(f"clocks {unit}")
    found += [f"clocks {unit}" for unit in clocks if unit not in check_floorplan.SPARE_CLOCKS]
    return found


class SpareTables(unittest.TestCase):
    def test_stage_and_check_agree(self):
        self.assertEqual(differences(STAGE), [])

    def test_changed_copy_fails(self):
        text = STAGE.read_text()
        for old, new in CHANGES:
            self.assertEqual(text.count(old), 1, old)
            text = text.replace(old, new)
        with tempfile.TemporaryDirectory() as folder:
            changed = Path(folder) / "spares.tcl"
            changed.write_text(text)
            self.assertEqual(differences(changed), ["kits", "plan", "clocks u_apb"])

    def test_unclosed_block_fails(self):
        with self.assertRaises(ValueError):
            tcl_block("set kits {\n    logic {sg13g2_inv_1 3\n", "kits")


if __name__ == "__main__":
    unittest.main()
