#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

from check_floorplan import (SPARE_NEAR_UM, TIE_LEVELS, footprint, planned_clusters, read_def, read_lef, spare_cluster,
                             spare_use)


def main():
    parser = argparse.ArgumentParser(description="Spare clusters of a layout: unit, place and cells by kind.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = read_def(args.def_path)
    masters = {}
    library = Path(args.lef_dir)
    read_lef(library / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", masters)
    for master in sorted({c["master"] for c in design["components"].values()}):
        if master not in masters:
            read_lef(library / f"sg13g2_sram/lef/{master}.lef", masters)
    plan = planned_clusters()
    used = spare_use(design, masters)

    index = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            index[terminal] = net

    members = {}
    for name, component in design["components"].items():
        if name.startswith("spare_"):
            members.setdefault(spare_cluster(name), []).append(name)
    unknown = [cluster for cluster in members if cluster not in plan]
    missing = [cluster for cluster in plan if cluster not in members]
    if unknown or missing:
        print(f"spares: clusters outside the plan {unknown}, planned but missing {missing}")
        return 1

    # Unit cells by unit, for the distance to the logic
    cells = {}
    for name, component in design["components"].items():
        unit = name.split(".")[0]
        if component["place"] is not None and not component["master"].startswith(("RM_", "sg13g2_fill")):
            cells.setdefault(unit, []).append(component["place"][:2])

    rows = []
    for cluster, (unit, kit) in plan.items():
        names = members[cluster]
        boxes = [footprint(design["components"][name], masters) for name in names]
        x = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2.0
        y = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2.0
        kinds = {}
        for name in names:
            master = design["components"][name]["master"]
            kinds[master] = kinds.get(master, 0) + 1
        flops = sum(n for master, n in kinds.items() if "SCD" in masters[master]["pins"])
        ties = sum(n for master, n in kinds.items() if master in TIE_LEVELS)
        clocks = sorted({index.get((name, "CLK"), "-") for name in names if (name, "CLK") in index})
        near = sum(1 for cx, cy in cells.get(unit, []) if math.hypot(cx - x, cy - y) <= SPARE_NEAR_UM)
        kind_text = " ".join(f"{master.replace('sg13g2_', '')}:{n}" for master, n in sorted(kinds.items()))
        taken = sorted((name for name in names if name in used), key=lambda name: int(name.rsplit("_", 1)[1]))
        taken_text = " ".join(f"{name}:{design['components'][name]['master'].replace('sg13g2_', '')}"
                              for name in taken) or "-"
        rows.append([cluster, unit, f"{x:.1f}", f"{y:.1f}", str(len(names)), str(flops),
                     str(len(names) - flops - ties), str(ties), str(near), str(len(clocks)), kind_text,
                     str(len(taken)), str(len(names) - ties - len(taken)), taken_text])

    header = ["cluster", "unit", "x_um", "y_um", "cells", "flops", "gates", "ties",
              f"unit_cells_within_{SPARE_NEAR_UM:.0f}um", "clock_nets", "kinds", "used", "free", "used_cells"]
    table = "\n".join("\t".join(row) for row in [header] + rows) + "\n"
    Path(args.out).write_text(table)

    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header) - 1)]
    for row in [header] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[-1])
    total = sum(int(row[4]) for row in rows)
    print(f"spares: {len(rows)} clusters, {total} cells, "
          f"{sum(int(row[5]) for row in rows)} flops, {sum(int(row[6]) for row in rows)} gates, "
          f"{sum(int(row[7]) for row in rows)} ties, {sum(int(row[11]) for row in rows)} used, "
          f"{sum(int(row[12]) for row in rows)} free; table in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
