#!/usr/bin/env python3
import argparse
import importlib.util
import json
import math
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
spec = importlib.util.spec_from_file_location("check_floorplan", ROOT / "scripts" / "check_floorplan.py")
check_floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_floorplan)

# FAULTS
WIDEN_UM = 40.0           # east edge moved out, beyond the slot
MOVED = ("blob1", 4.8)    # east by ten sites, where no row lies under its halo
TURNED = "coef1"
TURNS = {"N": "FS", "FS": "N", "S": "FN", "FN": "S", "W": "FE", "FE": "W", "E": "FW", "FW": "E"}
PILE_MASTER = "sg13g2_buf_16"
PILE_COLUMN = 2           # counted from 1, west to east


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = check_floorplan.read_layout(args.layout)
    summary = json.loads(Path(args.summary).read_text())
    text = Path(args.def_path).read_text()
    design = check_floorplan.read_def(args.def_path)
    masters = {}
    library = Path(args.lef_dir)
    sites = check_floorplan.read_lef(library / "sg13g2_stdcell/lef/sg13g2_tech.lef", masters)
    sites.update(check_floorplan.read_lef(library / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", masters))
    for master in sorted({component["master"] for component in design["components"].values()}):
        if master not in masters:
            check_floorplan.read_lef(library / f"sg13g2_sram/lef/{master}.lef", masters)
    core = check_floorplan.core_box(design, sites)
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = design["die"]

    # Outline
    widen = round(WIDEN_UM * scale)
    die_line = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    east = int(die_line.group(3))
    text = (text[:die_line.start()] + f"DIEAREA ( {die_line.group(1)} {die_line.group(2)} ) ( {east + widen} "
            f"{die_line.group(4)} ) ;" + text[die_line.end():])

    # East pins follow the edge, so that only the outline is wrong
    def shift_pin(match):
        entry = match.group(0)
        place = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", entry)
        right = max((int(x2) for x2 in re.findall(r"LAYER \S+ \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)", entry)),
                    default=None)
        if "+ SPECIAL" in entry or place is None or right is None or int(place.group(1)) + right < east:
            return entry
        return (entry[:place.start()] + f"+ PLACED ( {int(place.group(1)) + widen} {place.group(2)} )"
                + entry[place.end():])

    pins = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.S | re.M)
    text = text[:pins.start()] + re.sub(r"- [^;]*;", shift_pin, pins.group(0)) + text[pins.end():]

    # Macros
    moved_key, moved_um = MOVED
    for key, shift, turn in ((moved_key, round(moved_um * scale), False), (TURNED, 0, True)):
        pattern = r"[./]".join(re.escape(part) for part in check_floorplan.MACROS[key])
        line = re.search(r"^(\s*- " + pattern + r" \S+ \+ FIXED \( )(-?\d+) (-?\d+) \) (\S+)", text, re.M)
        orientation = TURNS[line.group(4)] if turn else line.group(4)
        text = (text[:line.start()] + f"{line.group(1)}{int(line.group(2)) + shift} {line.group(3)} ) {orientation}"
                + text[line.end():])

    # Pile
    # The pile alone holds bands.max_density of the column's whole area, so the column is over its bound
    # whatever its macros leave free. Cells may overlap, since the check reads areas and not legality.
    columns = layout["bands"]["columns"]
    step = (core[2] - core[0]) / columns
    left = core[0] + (PILE_COLUMN - 1) * step
    width, height = masters[PILE_MASTER]["size"]
    site = layout["outline"]["site_um"]
    row = layout["outline"]["row_um"]
    target = layout["bands"]["max_density"] * step * (core[3] - core[1])
    keepouts = []
    for component in design["components"].values():
        if component["master"].startswith("RM_IHPSG13_"):
            box = check_floorplan.footprint(component, masters)
            halo = component["halo"] or (layout["macros"]["halo_um"],) * 4
            keepouts.append((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]))
    spots = []
    first = core[0] + math.ceil((left - core[0]) / site - 1e-9) * site
    for number in range(round((core[3] - core[1]) / row)):
        y = core[1] + number * row
        x = first
        while x + width <= left + step + 1e-9:
            cell = (x, y, x + width, y + height)
            if not any(check_floorplan.clip(cell, keepout) for keepout in keepouts):
                spots.append((x, y))
            x += width
    count = int(target // (width * height)) + 1
    lines = [f"    - pile_{index} {PILE_MASTER} + PLACED ( {round(spots[index % len(spots)][0] * scale)} "
             f"{round(spots[index % len(spots)][1] * scale)} ) N ;" for index in range(count)]
    components = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text[:components.start()] + f"COMPONENTS {int(components.group(1)) + count} ;" + text[components.end():]
    end = text.index("END COMPONENTS")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    note = (f"# generated by tests/cases/floorplan_bad_compact/derive.py from {args.def_path}: die {WIDEN_UM:g} um "
            f"wider, {moved_key} moved {moved_um:g} um east, {TURNED} turned, {count} x {PILE_MASTER} in column "
            f"{PILE_COLUMN}\n")
    (out / "placed.def").write_text(note + text)
    pile = count * width * height
    summary["cell_area_um2"] = round(summary["cell_area_um2"] + pile, 1)
    summary["utilization"] = round(summary["utilization"] + pile / summary["core_area_um2"], 4)
    summary["generated_by"] = f"tests/cases/floorplan_bad_compact/derive.py from {args.summary}"
    (out / "place_summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"{out / 'placed.def'}: die {die[2] - die[0] + WIDEN_UM:.2f} um wide, {moved_key} and {TURNED} off their "
          f"places, {count} cells ({pile / 1e6:.4f} mm2) added in column {PILE_COLUMN}")


if __name__ == "__main__":
    main()
