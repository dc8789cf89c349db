#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

# TARGETS
# Outline, utilization, macro places, halo, channels and column densities come from the layout description.
NEAR_UM = 100.0       # a resampler's cells this close to its COEF macro count as beside it
NEAR_CELLS = 100
ASPECT = 2.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAIN_CLOCKS = ["clk_core"] * 8 + ["clk_lane0", "clk_lane1", "clk_lane2", "clk_apb"]
SUMMARY_FIELDS = ["cell_area_um2", "macro_area_um2", "core_area_um2", "utilization", "wns_ns", "tns_ns",
                  "overflow", "signal_layers"]
ROUTED_FIELDS = ["cell_area_um2", "utilization", "fillers"]
PHYSICAL_ONLY = "CORE SPACER"     # fillers and decaps, left out of the cell area
WIRING = {"ROUTED", "FIXED", "COVER"}
LAYOUT_FIELDS = [("slot_um",), ("outline", "rows"), ("outline", "row_um"), ("outline", "site_um"),
                 ("outline", "margin_rows"), ("outline", "margin_sites"), ("utilization", "placed"),
                 ("utilization", "tolerance"), ("macros", "channel_um"), ("macros", "halo_um"), ("macros", "places"),
                 ("bands", "columns"), ("bands", "max_density")]
# Orientations as the description names them, and as DEF does
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS",
                "MXR90": "FW"}

MACROS = {
    "aln0": ("u_delay0", "u_ram", "u_macro"),
    "aln1": ("u_delay1", "u_ram", "u_macro"),
    "aln2": ("u_delay2", "u_ram", "u_macro"),
    "lbl": ("u_labeler", "u_lbl", "u_macro"),
    "blob0": ("u_labeler", "u_blob0", "u_macro"),
    "blob1": ("u_labeler", "u_blob1", "u_macro"),
    "blob2": ("u_labeler", "u_blob2", "u_macro"),
    "coef0": ("u_resampler0", "u_coef", "u_macro"),
    "coef1": ("u_resampler1", "u_coef", "u_macro"),
    "coef2": ("u_resampler2", "u_coef", "u_macro"),
}
# Spare clusters by unit: how many, and the kit of each, as the spare stage places them.
SPARE_PLAN = {
    "u_lane0": (1, "lane"), "u_lane1": (1, "lane"), "u_lane2": (1, "lane"), "u_apb": (1, "logic"),
    "u_regs": (2, "logic"), "u_deskew": (2, "logic"), "u_delay0": (1, "logic"), "u_delay1": (1, "logic"),
    "u_delay2": (1, "logic"), "u_resampler0": (2, "logic"), "u_resampler1": (2, "logic"),
    "u_resampler2": (2, "logic"), "u_normalizer0": (2, "logic"), "u_normalizer1": (2, "logic"),
    "u_normalizer2": (2, "logic"), "u_fusion": (1, "logic"), "u_labeler": (12, "logic"), "u_sizer": (2, "logic"),
}
SPARE_KITS = {
    "logic": {"sg13g2_sdfrbp_1": 2, "sg13g2_sdfbbp_1": 1, "sg13g2_inv_1": 3, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2,
              "sg13g2_nor2b_1": 1, "sg13g2_a21oi_1": 2, "sg13g2_o21ai_1": 1, "sg13g2_xor2_1": 1, "sg13g2_mux2_1": 1},
    "lane": {"sg13g2_sdfrbp_1": 7, "sg13g2_sdfbbp_1": 2, "sg13g2_inv_1": 4, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2,
             "sg13g2_nor2b_1": 2, "sg13g2_and2_1": 1, "sg13g2_a21oi_1": 3, "sg13g2_o21ai_1": 1, "sg13g2_xor2_1": 1,
             "sg13g2_mux2_1": 1},
}
SPARE_NEAR_UM = 30.0      # a cluster's centre must have this many cells of its unit this close
SPARE_NEAR_CELLS = 20
TIE_FANOUT = 8
TIE_LEVELS = {"sg13g2_tielo": "low", "sg13g2_tiehi": "high"}
SPARE_HIGH_PINS = ("RESET_B", "SET_B")
SPARE_GATE_LEVEL = "low"
# Clock of each spare flop in kit order, the last entry holding for the rest. A channel clock is the output of
# that channel's gate.
SPARE_CLOCKS = {
    "u_lane0": ["lane0"] * 4 + ["core"] * 3 + ["lane0", "core"],
    "u_lane1": ["lane1"] * 4 + ["core"] * 3 + ["lane1", "core"],
    "u_lane2": ["lane2"] * 4 + ["core"] * 3 + ["lane2", "core"],
    "u_apb": ["apb"], "u_regs": ["core"], "u_deskew": ["core"], "u_delay0": ["core"], "u_delay1": ["core"],
    "u_delay2": ["core"], "u_resampler0": ["channel0"], "u_resampler1": ["channel1"],
    "u_resampler2": ["channel2"], "u_normalizer0": ["channel0"], "u_normalizer1": ["channel1"],
    "u_normalizer2": ["channel2"], "u_fusion": ["core"], "u_labeler": ["core"], "u_sizer": ["core"],
}
SPARE_CLOCK_PORTS = {"core": "clk_core", "apb": "clk_apb", "lane0": "clk_lane0", "lane1": "clk_lane1",
                     "lane2": "clk_lane2"}
# Each cluster of a unit serves its own part of the unit's cells, and two clusters within 100 um would serve the
# same logic. The spare stage keeps them 110 um apart.
SPARE_SPREAD_UM = 100.0

NORTH_ROW = ["aln0", "blob0", "blob1"]
SOUTH_ROW = ["aln1", "aln2", "lbl", "blob2"]
BAND = ["coef0", "coef1", "coef2"]

# Ports that every floorplan must hold, and ports by edge as name patterns.
REQUIRED_PORTS = (["clk_core", "rst_n", "clk_apb", "presetn", "clk_lane0", "clk_lane1", "clk_lane2", "scan_en",
                   "scan_mode", "pix_valid", "rec_valid", "rec_ready"]
                  + [f"scan_in[{chain}]" for chain in range(12)] + [f"scan_out[{chain}]" for chain in range(12)])
EDGES = {
    "west": [r"clk_lane\d", r"lane\d_.*"],
    "east": [r"pix_.*", r"rec_.*"],
    "north": [r"clk_core", r"rst_n", r"clk_apb", r"presetn", r"apb_.*"],
    "south": [r"scan_.*"],
}


class Report:
    def __init__(self):
        self.faults = []

    def fail(self, key, text):
        self.faults.append((key, text))
        print(f"FAIL {key}: {text}")

    def passed(self, key, text):
        print(f"ok   {key}: {text}")


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lef(path, masters):
    """Master sizes, pin directions and signal pin boxes; site sizes."""
    sites = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        body = match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS ([A-Z ]+?)\s*;", body)
        master = {"size": (float(size.group(1)), float(size.group(2))), "pins": {}, "boxes": [],
                  "class": kind.group(1) if kind else None}
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
            direction = re.search(r"DIRECTION (\w+)", pin.group(2))
            use = re.search(r"USE (\w+)", pin.group(2))
            kind = use.group(1) if use else "SIGNAL"
            master["pins"][pin.group(1)] = (direction.group(1) if direction else "INOUT", kind)
            if kind == "SIGNAL":
                for box in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2)):
                    master["boxes"].append(tuple(float(v) for v in box))
        masters[match.group(1)] = master
    return sites


# DEF
def read_def(path):
    text = Path(path).read_text()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(), "blockages": [],
              "routed": False}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise ValueError("DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(v) / scale for v in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count, _, step, _ = row.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count) * int(step) / scale))

    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        sections[name] = match.group(1) if match else None
    for name in ("COMPONENTS", "PINS", "NETS"):
        if sections[name] is None:
            raise ValueError(f"DEF has no {name} section")

    for entry in sections["COMPONENTS"].split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "place": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                component["place"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale,
                                      words[index + 5], word)
            if word == "HALO":
                component["halo"] = tuple(int(v) / scale for v in words[index + 1:index + 5])
        design["components"][unescape(words[1])] = component

    for entry in sections["PINS"].split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"direction": None, "layers": [], "place": None, "special": "SPECIAL" in words, "shapes": []}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            if word == "LAYER":
                pin["layers"].append(words[index + 1])
                pin["shapes"].append(tuple(int(words[index + k]) / scale for k in (3, 4, 7, 8)))
            if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                pin["place"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        design["pins"][unescape(words[1])] = pin

    # A routed net lists its wires after the first "+", and their points are also in parentheses, so only the
    # connections ahead of it are read.
    for entry in sections["NETS"].split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        terminals = []
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            if close < index + 3:
                raise ValueError(f"net {words[1]} has a connection without a pin")
            terminals.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index = close + 1
        if index < len(words) and words[index] != "+":
            raise ValueError(f"net {words[1]} has {words[index]} where a connection or option should be")
        if any(word in WIRING for word in words[index:]):
            design["routed"] = True
        design["nets"][unescape(words[1])] = terminals

    if sections["SPECIALNETS"]:
        design["special_layers"] = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", sections["SPECIALNETS"]))
    if sections["BLOCKAGES"]:
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", sections["BLOCKAGES"]):
            design["blockages"].append(tuple(int(v) / scale for v in box))
    return design


# LAYOUT DESCRIPTION
def read_layout(path):
    layout = json.loads(Path(path).read_text())
    for field in LAYOUT_FIELDS:
        value = layout
        for key in field:
            if not isinstance(value, dict) or key not in value:
                raise ValueError(f"{path} lacks {'.'.join(field)}")
            value = value[key]
        if field == ("macros", "places") or field == ("slot_um",):
            continue
        if isinstance(value, bool) or not isinstance(value, (int, float)) or value < 0:
            raise ValueError(f"{path}: {'.'.join(field)} is {value!r}, not a number of zero or more")
    slot = layout["slot_um"]
    if (not isinstance(slot, list) or len(slot) != 2
            or not all(isinstance(v, (int, float)) and not isinstance(v, bool) and v > 0 for v in slot)):
        raise ValueError(f"{path}: slot_um is {slot!r}, not a width and a height")
    if not isinstance(layout["bands"]["columns"], int) or layout["bands"]["columns"] < 1:
        raise ValueError(f"{path}: bands.columns is {layout['bands']['columns']!r}, not a count")
    places = layout["macros"]["places"]
    if not isinstance(places, dict) or sorted(places) != sorted(MACROS):
        raise ValueError(f"{path}: macros.places does not name the macros {', '.join(MACROS)}")
    for key, place in places.items():
        if (not isinstance(place, list) or len(place) != 3 or place[2] not in ORIENTATIONS
                or not all(isinstance(v, (int, float)) and not isinstance(v, bool) for v in place[:2])):
            raise ValueError(f"{path}: the place of {key} is {place!r}, not x, y and an orientation")
    return layout


# GEOMETRY
def footprint(component, masters):
    x, y, orientation, _ = component["place"]
    width, height = masters[component["master"]]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge_in_r0(master):
    """The macro edge that holds every signal pin, in R0."""
    width, height = master["size"]
    edges = set()
    for x1, y1, x2, y2 in master["boxes"]:
        if y1 <= 0.0:
            edges.add("south")
        elif y2 >= height:
            edges.add("north")
        elif x1 <= 0.0:
            edges.add("west")
        elif x2 >= width:
            edges.add("east")
        else:
            edges.add("inside")
    return edges.pop() if len(edges) == 1 else None


def facing(edge, orientation):
    flips = {"N": {}, "FN": {"west": "east", "east": "west"}, "FS": {"south": "north", "north": "south"},
             "S": {"south": "north", "north": "south", "west": "east", "east": "west"}}
    if orientation not in flips:
        return None
    return flips[orientation].get(edge, edge)


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2])
    dy = max(second[1] - first[3], first[1] - second[3])
    return max(dx, dy)


def clip(box, window):
    x1, y1 = max(box[0], window[0]), max(box[1], window[1])
    x2, y2 = min(box[2], window[2]), min(box[3], window[3])
    return (x1, y1, x2, y2) if x1 < x2 and y1 < y2 else None


def union_area(boxes):
    """Area covered by boxes that may overlap."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


# CHECKS
def check_outline(design, core, layout, report):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    slot_width, slot_height = layout["slot_um"]
    outline = layout["outline"]
    row = outline["row_um"]
    size = f"die {width:.2f} x {height:.2f} um"
    faults = []

    # Slot
    for side, length, room, rows in (("width", width, slot_width, 2), ("height", height, slot_height, 1)):
        if length > room + 1e-6:
            faults.append(f"{size}: the {side} exceeds the slot's {room:g} um")
        elif room - length >= rows * row - 1e-6:
            faults.append(f"{size}: the {side} leaves {room - length:.2f} um of the slot's {room:g} um, "
                          f"{'two rows' if rows == 2 else 'a row'} or more")
    if abs(width - ASPECT * height) >= row - 1e-6 or width <= height:
        faults.append(f"{size} is not {ASPECT:g}:1 west to east to within a row")

    # Rows and margins
    margin_y = outline["margin_rows"] * row
    margin_x = outline["margin_sites"] * outline["site_um"]
    wanted = (outline["rows"] + 2 * outline["margin_rows"]) * row
    if abs(height - wanted) > 1e-3:
        faults.append(f"{size}: the height is not {outline['rows']} rows with {outline['margin_rows']} margin rows "
                      f"at each edge ({wanted:.2f} um)")
    core_height = core[3] - core[1]
    if abs(core_height - outline["rows"] * row) > 1e-3 or abs(core[1] - y1 - margin_y) > 1e-3:
        faults.append(f"the rows span {core[1]:.2f} to {core[3]:.2f} um, not {outline['rows']} rows from "
                      f"{y1 + margin_y:.2f} um")
    east = x2 - core[2]
    if abs(core[0] - x1 - margin_x) > 1e-3 or east < margin_x - 1e-3 or east >= margin_x + outline["site_um"] - 1e-3:
        faults.append(f"the rows span {core[0]:.2f} to {core[2]:.2f} um across, not {outline['margin_sites']} sites "
                      f"({margin_x:.2f} um) in from the west edge and within a site of that from the east edge")

    for fault in faults:
        report.fail("outline", fault)
    if not faults:
        report.passed("outline", f"{size} in the {slot_width:g} x {slot_height:g} um slot, {outline['rows']} rows")


def core_box(design, sites):
    boxes = []
    for site, x, y, length in design["rows"]:
        boxes.append((x, y, x + length, y + sites[site][1]))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def check_utilization(design, masters, core, summary, routed, layout, report):
    target = layout["utilization"]["placed"]
    tolerance = layout["utilization"]["tolerance"]
    area = 0.0
    fillers = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == PHYSICAL_ONLY:
            fillers += 1
            continue
        width, height = master["size"]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    if routed is None:
        if abs(utilization - target) > tolerance + 1e-9:
            report.fail("utilization", f"{utilization:.4f}, target {target} +/- {tolerance}")
        else:
            report.passed("utilization", f"{utilization:.4f} of a {core_area / 1e6:.3f} mm2 core")
        if abs(summary["utilization"] - utilization) > 0.005:
            report.fail("utilization", f"the flow reports {summary['utilization']:.4f}, the DEF gives {utilization:.4f}")
        return

    # The target belongs to placement. The clock tree, hold repair and the timing repair after it change cells
    # later, so the routed DEF is held to the routed summary instead.
    placed = summary["utilization"]
    if abs(placed - target) > tolerance + 1e-9:
        report.fail("utilization", f"placement reports {placed:.4f}, target {target} +/- {tolerance}")
    if abs(routed["utilization"] - utilization) > 0.005:
        report.fail("utilization", f"the routed summary reports {routed['utilization']:.4f}, the DEF gives "
                    f"{utilization:.4f}")
    if fillers != routed["fillers"]:
        report.fail("utilization", f"the routed summary counts {routed['fillers']} fillers, the DEF holds {fillers}")
    if not any(key == "utilization" for key, _ in report.faults):
        report.passed("utilization", f"placed {placed:.4f}, routed {utilization:.4f} of a {core_area / 1e6:.3f} mm2 "
                      f"core without its {fillers} fillers, {utilization - placed:+.4f} after placement")


def find_macros(design, masters, report):
    found = {}
    for key, path in MACROS.items():
        pattern = re.compile("^" + r"[./]".join(path) + "$")
        hits = [name for name, component in design["components"].items()
                if pattern.match(name) and component["master"].startswith("RM_IHPSG13_")]
        if len(hits) != 1 or design["components"][hits[0]]["place"] is None:
            report.fail("macros", f"{'/'.join(path)} found {len(hits)} times or unplaced")
            continue
        found[key] = hits[0]
    blocks = [name for name, c in design["components"].items() if c["master"].startswith("RM_IHPSG13_")]
    if len(blocks) != len(MACROS):
        report.fail("macros", f"{len(blocks)} SRAM instances, the plan has {len(MACROS)}")
    return found


def check_places(design, macros, layout, report):
    named = {value: key for key, value in ORIENTATIONS.items()}
    misplaced = 0
    for key, name in macros.items():
        x, y, orientation, _ = design["components"][name]["place"]
        want_x, want_y, want_orientation = layout["macros"]["places"][key]
        if abs(x - want_x) > 5e-4 or abs(y - want_y) > 5e-4:
            report.fail("macros", f"{key} is at ({x:.2f}, {y:.2f}), not at ({want_x:.2f}, {want_y:.2f})")
            misplaced += 1
        if orientation != ORIENTATIONS[want_orientation]:
            report.fail("macros", f"{key} is turned {orientation} ({named.get(orientation, 'unknown')}), not "
                        f"{ORIENTATIONS[want_orientation]} ({want_orientation})")
            misplaced += 1
    if not misplaced and len(macros) == len(MACROS):
        report.passed("macros", f"{len(macros)} macros at their places and orientations")


def check_macros(design, masters, core, macros, layout, report):
    boxes = {key: footprint(design["components"][name], masters) for key, name in macros.items()}
    row_height = layout["outline"]["row_um"]
    halo_um = layout["macros"]["halo_um"]
    channel_um = layout["macros"]["channel_um"]

    # Keep-outs
    for key, name in macros.items():
        component = design["components"][name]
        halo = component["halo"]
        if component["place"][3] != "FIXED":
            report.fail("keepout", f"{key} is not fixed")
        if halo is None or min(halo) < halo_um - 1e-6:
            report.fail("keepout", f"{key} has halo {halo}, at least {halo_um:g} um on every side is required")
        keep = (boxes[key][0] - (halo or (0,) * 4)[0], boxes[key][1] - (halo or (0,) * 4)[1],
                boxes[key][2] + (halo or (0,) * 4)[2], boxes[key][3] + (halo or (0,) * 4)[3])
        for site, x, y, length in design["rows"]:
            if x < keep[2] - 1e-6 and keep[0] < x + length - 1e-6 and y < keep[3] - 1e-6 and keep[1] < y + row_height - 1e-6:
                report.fail("keepout", f"a row at ({x:.2f}, {y:.2f}) enters the keep-out of {key}")
                break

    if not any(key == "keepout" for key, _ in report.faults):
        report.passed("keepout", f"{len(macros)} macros fixed with halos, no rows inside them")

    # Channels
    keys = sorted(boxes)
    for index, first in enumerate(keys):
        for second in keys[index + 1:]:
            distance = gap(boxes[first], boxes[second])
            if distance < channel_um - 1e-6:
                report.fail("channels", f"{first} and {second} leave {distance:.2f} um")
    if not any(key == "channels" for key, _ in report.faults):
        report.passed("channels", f"at least {channel_um:g} um between macros")

    # Rows and orientation
    for row, side, keys_in_row in (("north", "south", NORTH_ROW), ("south", "north", SOUTH_ROW)):
        present = [key for key in keys_in_row if key in boxes]
        xs = [boxes[key][0] for key in present]
        if xs != sorted(xs):
            report.fail("rows", f"{row} row is not in the order {', '.join(keys_in_row)} from west to east")
        for key in present:
            box = boxes[key]
            at_edge = (core[3] - box[3] < row_height) if row == "north" else (box[1] - core[1] < row_height)
            if not at_edge:
                report.fail("rows", f"{key} is not on the {row} edge of the core")
            component = design["components"][macros[key]]
            edge = facing(pin_edge_in_r0(masters[component["master"]]), component["place"][2])
            if edge != side:
                report.fail("orientation", f"{key} pins face {edge}, not {side} toward the band")
    north_bottom = min((boxes[k][1] for k in NORTH_ROW if k in boxes), default=core[3])
    south_top = max((boxes[k][3] for k in SOUTH_ROW if k in boxes), default=core[1])
    middle = (core[0] + core[2]) / 2.0
    for channel, key in enumerate(BAND):
        if key not in boxes:
            continue
        box = boxes[key]
        if box[1] < south_top or box[3] > north_bottom or (box[0] + box[2]) / 2.0 > middle:
            report.fail("rows", f"{key} is not in the west half of the band")
        component = design["components"][macros[key]]
        edge = facing(pin_edge_in_r0(masters[component["master"]]), component["place"][2])
        near = [c["place"][1] for name, c in design["components"].items()
                if name.startswith(f"u_resampler{channel}.") and not c["master"].startswith("RM_")
                and c["place"] is not None
                and box[0] - NEAR_UM <= c["place"][0] <= box[2] + NEAR_UM
                and box[1] - NEAR_UM <= c["place"][1] <= box[3] + NEAR_UM]
        if len(near) < NEAR_CELLS:
            report.fail("orientation", f"only {len(near)} cells of u_resampler{channel} lie beside {key}")
            continue
        middle_y = (box[1] + box[3]) / 2.0
        north = sum(1 for y in near if y > middle_y) / len(near)
        if (edge == "north") != (north > 0.5):
            report.fail("orientation", f"{key} pins face {edge}, but {north:.0%} of the resampler cells beside it "
                        "lie north")
    if not any(key == "orientation" or key == "rows" for key, _ in report.faults):
        report.passed("rows", "north, south and band macros in place, pins facing the band and the resamplers")


def check_bands(design, masters, core, layout, report):
    columns = layout["bands"]["columns"]
    bound = layout["bands"]["max_density"]
    step = (core[2] - core[0]) / columns
    windows = [(core[0] + index * step, core[1], core[0] + (index + 1) * step, core[3]) for index in range(columns)]

    # Cells, and macros grown by their halos
    keepouts = []
    cells = []
    unplaced = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == PHYSICAL_ONLY:
            continue
        if component["place"] is None:
            unplaced += 1
            continue
        box = footprint(component, masters)
        if master["class"] == "BLOCK" or component["master"].startswith("RM_IHPSG13_"):
            halo = component["halo"] or (layout["macros"]["halo_um"],) * 4
            keepouts.append((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]))
        else:
            cells.append(box)
    if unplaced:
        report.fail("bands", f"{unplaced} cells are not placed")
    outside = sum(1 for box in cells if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6
                  or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6)
    if outside:
        report.fail("bands", f"{outside} cells lie partly or wholly outside the rows")

    # Cells by column
    areas = [0.0] * columns
    for box in cells:
        first = max(0, min(columns - 1, int((box[0] - core[0]) // step)))
        last = max(0, min(columns - 1, int((box[2] - core[0]) // step)))
        for index in range(first, last + 1):
            part = clip(box, windows[index])
            if part is not None:
                areas[index] += (part[2] - part[0]) * (part[3] - part[1])

    for index, window in enumerate(windows):
        column_area = (window[2] - window[0]) * (window[3] - window[1])
        blocked = union_area([part for part in (clip(box, window) for box in keepouts) if part is not None])
        free = column_area - blocked
        where = f"column {index + 1} of {columns} (x {window[0]:.2f} to {window[2]:.2f} um)"
        if free <= 0.0:
            report.fail("bands", f"{where} has no free area, and {areas[index] / 1e6:.4f} mm2 of cells")
            continue
        density = areas[index] / free
        figures = (f"{where}: {density:.3f}, {areas[index] / 1e6:.4f} mm2 of cells in {free / 1e6:.4f} mm2 "
                   f"outside the macros and halos")
        if density > bound + 1e-9:
            report.fail("bands", f"{figures}, more than {bound}")
        else:
            report.passed("bands", f"{figures}, at most {bound}")


def pin_side(pin, die):
    x, y = pin["place"]
    sides = set()
    for x1, y1, x2, y2 in pin["shapes"]:
        if x + x1 <= die[0] + 1e-6:
            sides.add("west")
        if x + x2 >= die[2] - 1e-6:
            sides.add("east")
        if y + y1 <= die[1] + 1e-6:
            sides.add("south")
        if y + y2 >= die[3] - 1e-6:
            sides.add("north")
    return sides.pop() if len(sides) == 1 else None


def check_pins(design, masters, macros, report):
    die = design["die"]
    boxes = {key: footprint(design["components"][name], masters) for key, name in macros.items()}
    signal = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    absent = [name for name in REQUIRED_PORTS if name not in signal]
    if absent:
        report.fail("pins", f"{len(absent)} ports are missing, such as {absent[0]}")
    count = 0
    for name, pin in signal.items():
        base = re.sub(r"\[\d+\]$", "", name)
        edges = [edge for edge, patterns in EDGES.items() if any(re.fullmatch(p, base) for p in patterns)]
        if len(edges) != 1:
            report.fail("pins", f"{name} belongs to no interface")
            continue
        if pin["place"] is None:
            report.fail("pins", f"{name} is not placed")
            continue
        side = pin_side(pin, die)
        if side != edges[0]:
            report.fail("pins", f"{name} is on the {side} edge, not {edges[0]}")
            continue
        for layer in pin["layers"]:
            if layer not in SIGNAL_LAYERS:
                report.fail("layers", f"{name} has a pin shape on {layer}")
        x, y = pin["place"]
        if edges[0] == "west" and not (die[3] / 3.0 <= y <= 2.0 * die[3] / 3.0):
            report.fail("pins", f"{name} is outside the middle third of the west edge")
        if edges[0] == "north" and "aln0" in boxes and "blob0" in boxes:
            if not boxes["aln0"][2] <= x <= boxes["blob0"][0]:
                report.fail("pins", f"{name} is outside the pin window between ALN0 and BLOB0")
            middle = (die[0] + die[2]) / 2.0
            window_middle = (boxes["aln0"][2] + boxes["blob0"][0]) / 2.0
            if name == "clk_core" and abs(x - middle) > abs(window_middle - middle):
                report.fail("pins", "clk_core is not in the half of the pin window nearest the middle")
        if edges[0] == "south":
            for key in SOUTH_ROW:
                if key in boxes and boxes[key][0] < x < boxes[key][2]:
                    report.fail("pins", f"{name} lies under {key}, not in a gap of the south row")
        count += 1
    if not any(key == "pins" for key, _ in report.faults):
        report.passed("pins", f"{count} signal pins on their interfaces' edges")


# SCAN
def driver(design, masters, net):
    for component, pin in design["nets"].get(net, []):
        if component == "PIN":
            continue
        master = masters[design["components"][component]["master"]]
        if master["pins"].get(pin, ("", ""))[0] == "OUTPUT":
            return component, pin
    return None


def net_of(design, component, pin, index):
    return index.get((component, pin))


def clock_source(design, masters, index, component):
    net = net_of(design, component, "CLK", index)
    for _ in range(64):
        if net is None:
            return None
        for name, pin in design["nets"][net]:
            if name == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT":
                return pin
        source = driver(design, masters, net)
        if source is None:
            return None
        master = masters[design["components"][source[0]]["master"]]
        if "CLK" in master["pins"]:
            net = net_of(design, source[0], "CLK", index)
            continue
        inputs = [p for p, (direction, use) in master["pins"].items() if direction == "INPUT" and use == "SIGNAL"]
        if len(inputs) != 1:
            return None
        net = net_of(design, source[0], inputs[0], index)
    return None


def clock_path(design, masters, index, component):
    """The clock port behind a clock pin, the clock gates passed on the way and whether the path inverts."""
    net = net_of(design, component, "CLK", index)
    gates = []
    inverted = False
    for _ in range(64):
        if net is None:
            return None
        for name, pin in design["nets"][net]:
            if name == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT":
                return pin, gates, inverted
        source = driver(design, masters, net)
        if source is None:
            return None
        master_name = design["components"][source[0]]["master"]
        master = masters[master_name]
        if "CLK" in master["pins"]:
            gates.append(source[0])
            net = net_of(design, source[0], "CLK", index)
            continue
        inputs = [p for p, (direction, use) in master["pins"].items() if direction == "INPUT" and use == "SIGNAL"]
        if len(inputs) != 1:
            return None
        inverted = inverted != master_name.startswith("sg13g2_inv")
        net = net_of(design, source[0], inputs[0], index)
    return None


def data_source(design, masters, index, component):
    net = net_of(design, component, "D", index)
    for _ in range(16):
        if net is None:
            return None
        source = driver(design, masters, net)
        if source is None:
            return None
        master = masters[design["components"][source[0]]["master"]]
        inputs = [p for p, (direction, use) in master["pins"].items() if direction == "INPUT" and use == "SIGNAL"]
        if len(inputs) != 1 or "SCD" in master["pins"] or "CLK" in master["pins"]:
            return source[0]
        net = net_of(design, source[0], inputs[0], index)
    return None


def check_chains(design, masters, chains_path, used, report):
    index = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            index[terminal] = net
    scan = {name for name, c in design["components"].items() if "SCD" in masters[c["master"]]["pins"]}
    flops = {name for name in scan if not name.startswith("spare_") or used.get(name) == []}
    plain = [name for name, c in design["components"].items()
             if re.match(r"sg13g2_dfr", c["master"]) or re.match(r"sg13g2_dl[hl]", c["master"])]
    if plain:
        report.fail("chains", f"{len(plain)} registers are not scan flops, such as {plain[0]}")
    domain = {name: clock_source(design, masters, index, name) for name in scan}

    def port_behind(net):
        """The input port that drives a net, in its own polarity, through buffers and inverters."""
        inverted = False
        for _ in range(32):
            if net is None:
                return None
            for component, pin in design["nets"][net]:
                if component == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return None if inverted else pin
            source = driver(design, masters, net)
            if source is None:
                return None
            master = masters[design["components"][source[0]]["master"]]
            inputs = [p for p, (direction, use) in master["pins"].items() if direction == "INPUT" and use == "SIGNAL"]
            if len(inputs) != 1 or not master_name(source[0]).startswith(("sg13g2_buf", "sg13g2_inv")):
                return None
            inverted = inverted != master_name(source[0]).startswith("sg13g2_inv")
            net = index.get((source[0], inputs[0]))
        return None

    def master_name(component):
        return design["components"][component]["master"]

    def successors(net, chain):
        """Scan inputs and the scan output that a net reaches through buffers and inverters."""
        found = []
        frontier = [(net, False)]
        visited = set()
        while frontier:
            net, inverted = frontier.pop()
            if net in visited:
                continue
            visited.add(net)
            for component, pin in design["nets"][net]:
                if component == "PIN":
                    if pin == f"scan_out[{chain}]":
                        found.append((pin, inverted))
                    continue
                if pin == "SCD" and component in scan:
                    found.append((component, inverted))
                    continue
                master = masters[design["components"][component]["master"]]
                if master["pins"].get(pin, ("", ""))[0] != "INPUT" or "CLK" in master["pins"]:
                    continue
                inputs = [p for p, (direction, use) in master["pins"].items()
                          if direction == "INPUT" and use == "SIGNAL"]
                outputs = [p for p, (direction, use) in master["pins"].items() if direction == "OUTPUT"]
                if len(inputs) == 1 and len(outputs) == 1 and (component, outputs[0]) in index:
                    frontier.append((index[(component, outputs[0])],
                                     inverted != design["components"][component]["master"].startswith("sg13g2_inv")))
                # The chain's output gate passes the last Q to scan_out only while scan_mode is high.
                elif (design["components"][component]["master"].startswith("sg13g2_and2") and len(outputs) == 1
                      and (component, outputs[0]) in index
                      and any(port_behind(index.get((component, other))) == "scan_mode"
                              for other in inputs if other != pin)):
                    frontier.append((index[(component, outputs[0])], inverted))
        return found

    seen = set()
    traced = []
    for chain, clock in enumerate(CHAIN_CLOCKS):
        net = index.get(("PIN", f"scan_in[{chain}]"))
        order = []
        ended = False
        while net is not None:
            found = successors(net, chain)
            if len(found) != 1 or found[0][0] in seen:
                break
            name, inverted = found[0]
            if inverted:
                report.fail("chains", f"chain {chain} inverts on its way to {name}")
            if name == f"scan_out[{chain}]":
                ended = True
                break
            seen.add(name)
            order.append(name)
            net = index.get((name, "Q"))
        if not order or not ended:
            report.fail("chains", f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            traced.append([])
            continue
        clocks = {domain[name] for name in order}
        if clocks != {clock}:
            report.fail("chains", f"chain {chain} is clocked by {sorted(map(str, clocks))}, not {clock} alone")
        source = data_source(design, masters, index, order[-1])
        if source is not None:
            master = design["components"][source]["master"]
            if master.startswith("sg13g2_tie") or (source in flops and domain[source] != clock):
                report.fail("chains", f"chain {chain} ends on the synchronizer first stage {order[-1]}")
        traced.append(order)
    missing = flops - seen
    if missing:
        report.fail("chains", f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")

    listed = {}
    for line in Path(chains_path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, clock, position, name, _ = line.split()
        listed.setdefault(int(chain), []).append(unescape(name))
    for chain, order in enumerate(traced):
        if order and listed.get(chain) != order:
            report.fail("chains", f"chain {chain} in the flow's listing differs from the DEF")
    if not any(key == "chains" for key, _ in report.faults):
        lengths = ", ".join(str(len(order)) for order in traced)
        report.passed("chains", f"12 chains, one domain each, lengths {lengths}")
    return traced, listed


def spare_cluster(name):
    """The cluster of a spare instance or tie net, from names like spare_labeler_3_low0."""
    match = re.fullmatch(r"spare_(.+)_(?:low|high)?\d+", name)
    return match.group(1) if match else None


def planned_clusters():
    clusters = {}
    for unit, (count, kit) in SPARE_PLAN.items():
        base = unit[2:]
        for index in range(count):
            clusters[base if count == 1 else f"{base}_{index}"] = (unit, kit)
    return clusters


def spare_use(design, masters):
    """Spares that a change has taken, each with the faults that leave it half used."""
    index = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            index[terminal] = net

    def source(net):
        terminals = design["nets"].get(net, [])
        if any(name == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT" for name, pin in terminals):
            return "logic"
        found = driver(design, masters, net) if net is not None else None
        if found is None:
            return None
        return "tie" if design["components"][found[0]]["master"] in TIE_LEVELS else "logic"

    used = {}
    for name, component in design["components"].items():
        if not name.startswith("spare_") or component["master"] in TIE_LEVELS:
            continue
        inputs = {}
        loaded = []
        for pin, (direction, use) in masters[component["master"]]["pins"].items():
            net = index.get((name, pin))
            if direction == "INPUT" and use == "SIGNAL" and pin != "CLK":
                inputs[pin] = (source(net), net)
            elif direction == "OUTPUT" and any(t != (name, pin) for t in design["nets"].get(net, [])):
                loaded.append(pin)
        if not loaded and all(kind != "logic" for kind, _ in inputs.values()):
            continue

        # A used spare counts as logic, so every input must have left the ties and an output must drive a load.
        # A used flop may keep its set and reset on the high tie, where they are inactive.
        faults = []
        for pin, (kind, net) in sorted(inputs.items()):
            if kind is None:
                faults.append(f"{name} is half used: {pin} is floating")
            elif kind == "tie":
                tie = driver(design, masters, net)[0]
                if pin in SPARE_HIGH_PINS and TIE_LEVELS[design["components"][tie]["master"]] == "high":
                    continue
                faults.append(f"{name} is half used: {pin} is still on the tie {tie}")
        if not loaded:
            faults.append(f"{name} is used but drives nothing")
        used[name] = faults
    return used


def check_spares(design, masters, traced, listed, used, report):
    index = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            index[terminal] = net
    # A half-used spare stays under the rules of a free one as well.
    every = {name: c for name, c in design["components"].items() if name.startswith("spare_")}
    spares = {name: c for name, c in every.items() if name not in used or used[name]}
    plan = planned_clusters()

    # Clusters, kits and places
    members = {}
    for name, component in every.items():
        cluster = spare_cluster(name)
        if cluster not in plan:
            report.fail("spare_clusters", f"{name} belongs to no planned cluster")
            continue
        members.setdefault(cluster, []).append(name)
    cells = {}
    for name, component in design["components"].items():
        match = re.match(r"(u_[a-z]+\d?)[./]", name)
        if match and match.group(1) in SPARE_PLAN and component["place"] is not None \
                and not component["master"].startswith("RM_"):
            cells.setdefault(match.group(1), []).append(component)
    centres = {}
    for cluster, (unit, kit) in sorted(plan.items()):
        names = members.get(cluster, [])
        if not names:
            report.fail("spare_clusters", f"cluster {cluster} of {unit} is missing")
            continue
        kinds = {}
        for name in names:
            master = every[name]["master"]
            if master not in TIE_LEVELS:
                kinds[master] = kinds.get(master, 0) + 1
        if kinds != SPARE_KITS[kit]:
            short = {m: n - kinds.get(m, 0) for m, n in SPARE_KITS[kit].items() if kinds.get(m, 0) < n}
            report.fail("spare_clusters", f"cluster {cluster} holds {sum(kinds.values())} cells, not the {kit} kit "
                        f"(short of {short or 'nothing'})")
        placed = [every[name] for name in names if every[name]["place"] is not None]
        if len(placed) != len(names):
            report.fail("spare_clusters", f"cluster {cluster} has {len(names) - len(placed)} unplaced cells")
            continue
        boxes = [footprint(component, masters) for component in placed]
        x = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2.0
        y = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2.0
        centres[cluster] = (x, y)
        near = sum(1 for c in cells.get(unit, []) if math.hypot(c["place"][0] - x, c["place"][1] - y) <= SPARE_NEAR_UM)
        if near < SPARE_NEAR_CELLS:
            report.fail("spare_clusters", f"cluster {cluster} at ({x:.1f}, {y:.1f}) has {near} cells of {unit} within "
                        f"{SPARE_NEAR_UM:.0f} um")
    if not any(key == "spare_clusters" for key, _ in report.faults):
        report.passed("spare_clusters", f"{len(plan)} clusters, {len(every)} cells, each beside its unit")

    # Used spares
    half = [fault for name in sorted(used) for fault in used[name]]
    by_cluster = {}
    for name in used:
        by_cluster[spare_cluster(name)] = by_cluster.get(spare_cluster(name), 0) + 1
    for fault in half[:5]:
        report.fail("spare_used", fault)
    if len(half) > 5:
        report.fail("spare_used", f"{len(half) - 5} more half-used pins")
    if not half:
        total = sum(1 for c in every.values() if c["master"] not in TIE_LEVELS)
        clusters = ", ".join(f"{cluster} {count}" for cluster, count in sorted(by_cluster.items()))
        report.passed("spare_used", f"{len(used)} of {total} spares used as logic" + (f" ({clusters})" if used else ""))

    # No spare on a chain
    chained = sorted({name for order in traced for name in order if name in spares}
                     | {name for order in listed.values() for name in order if name in spares})
    if chained:
        report.fail("spare_chains", f"{len(chained)} spares are on a scan chain, such as {chained[0]}")
    else:
        report.passed("spare_chains", "no chain passes a spare")

    # Inputs on their cluster's ties, within the fanout limit
    def tie_level(net):
        source = driver(design, masters, net) if net is not None else None
        if source is None:
            return None
        return TIE_LEVELS.get(design["components"][source[0]]["master"])

    faults = []
    gate_levels = []
    for name, component in sorted(spares.items()):
        master = masters[component["master"]]
        for pin, (direction, use) in master["pins"].items():
            if direction != "INPUT" or use != "SIGNAL" or pin == "CLK":
                continue
            net = index.get((name, pin))
            level = tie_level(net)
            wanted = "high" if pin in SPARE_HIGH_PINS else "low"
            if level is None:
                faults.append(f"{name}/{pin} is not on a tie cell")
            elif level != wanted and (wanted == "high" or "SCD" in master["pins"]):
                faults.append(f"{name}/{pin} is tied {level}, not {wanted}")
            elif "SCD" not in master["pins"] and level != SPARE_GATE_LEVEL:
                gate_levels.append(f"{name}/{pin} is tied {level}, not {SPARE_GATE_LEVEL}")
    for name, component in spares.items():
        if component["master"] in TIE_LEVELS:
            net = index.get((name, "L_LO" if component["master"] == "sg13g2_tielo" else "L_HI"))
            loads = len(design["nets"].get(net, [])) - 1
            if loads > TIE_FANOUT:
                faults.append(f"{name} drives {loads} pins, more than {TIE_FANOUT}")
    for fault in faults[:5]:
        report.fail("spare_inputs", fault)
    if len(faults) > 5:
        report.fail("spare_inputs", f"{len(faults) - 5} more inputs")
    if not faults:
        report.passed("spare_inputs", "every spare input on a tie cell, resets and sets high")
    for fault in gate_levels[:5]:
        report.fail("spare_gate_levels", fault)
    if len(gate_levels) > 5:
        report.fail("spare_gate_levels", f"{len(gate_levels) - 5} more gate inputs")
    if not gate_levels:
        report.passed("spare_gate_levels", f"every spare gate input tied {SPARE_GATE_LEVEL}")

    # Ties shared only within their cluster
    sharing = []
    for name, component in sorted(spares.items()):
        master = component["master"]
        if master in TIE_LEVELS:
            output = "L_LO" if master == "sg13g2_tielo" else "L_HI"
            for other, pin in design["nets"].get(index.get((name, output)), []):
                if (other, pin) == (name, output):
                    continue
                if (other == "PIN" or other not in every or spare_cluster(other) != spare_cluster(name) or pin == "CLK"
                        or masters[every[other]["master"]]["pins"].get(pin, ("",))[0] != "INPUT"):
                    sharing.append(f"{name} of {spare_cluster(name)} drives {other}/{pin}")
            continue
        for pin, (direction, use) in masters[master]["pins"].items():
            if direction != "INPUT" or use != "SIGNAL" or pin == "CLK":
                continue
            source = driver(design, masters, index.get((name, pin)))
            if source is not None and design["components"][source[0]]["master"] in TIE_LEVELS \
                    and spare_cluster(source[0]) != spare_cluster(name):
                sharing.append(f"{name}/{pin} of {spare_cluster(name)} is on {source[0]}, not a tie of its cluster")
    for fault in sharing[:5]:
        report.fail("spare_ties", fault)
    if len(sharing) > 5:
        report.fail("spare_ties", f"{len(sharing) - 5} more pins")
    if not sharing:
        report.passed("spare_ties", "every tie serves only the inputs of its own cluster")

    # Clocks
    unclocked = [name for name, component in sorted(every.items())
                 if "CLK" in masters[component["master"]]["pins"] and clock_source(design, masters, index, name) is None]
    if unclocked:
        report.fail("spare_clocks", f"{len(unclocked)} spare flops trace to no clock port, such as {unclocked[0]}")
    else:
        report.passed("spare_clocks", "every spare flop on a clock tree")

    # Clock of each kit position
    kit_flops = {kit: [master for master in cells if "CLK" in masters[master]["pins"] for _ in range(cells[master])]
                 for kit, cells in SPARE_KITS.items()}
    domains = []
    checked = 0
    for cluster, (unit, kit) in sorted(plan.items()):
        flops = sorted((name for name in members.get(cluster, []) if "CLK" in masters[every[name]["master"]]["pins"]),
                       key=lambda name: int(re.search(r"\d+$", name).group()))
        order = [every[name]["master"] for name in flops]
        if order != kit_flops[kit][:len(order)]:
            domains.append(f"flops of {cluster} are not in the order of the {kit} kit")
            continue
        for position, name in enumerate(flops):
            path = clock_path(design, masters, index, name)
            if path is None or name not in spares:
                continue
            port, gates, inverted = path
            key = SPARE_CLOCKS[unit][min(position, len(SPARE_CLOCKS[unit]) - 1)]
            channel = re.fullmatch(r"channel(\d)", key)
            if channel:
                wanted = f"the gated clock of channel {channel.group(1)}"
                right = (port == "clk_core" and len(gates) == 1
                         and re.match(rf"u_gate_channel{channel.group(1)}[./]", gates[0]) is not None
                         and design["components"][gates[0]]["master"].startswith("sg13g2_slgcp"))
            else:
                wanted = SPARE_CLOCK_PORTS[key]
                right = port == wanted and not gates
            checked += 1
            if not right or inverted:
                through = f" through {', '.join(gates)}" if gates else ""
                domains.append(f"{name}, flop {position} of {cluster}, is clocked by {port}{through}"
                               f"{' inverted' if inverted else ''}, not {wanted}")
    for fault in domains[:5]:
        report.fail("spare_clock_domains", fault)
    if len(domains) > 5:
        report.fail("spare_clock_domains", f"{len(domains) - 5} more flops")
    if not domains:
        report.passed("spare_clock_domains", f"{checked} spare flops on the clock of their kit position")

    # Outputs open, and ties serve only their spares
    loaded = []
    for name, component in sorted(spares.items()):
        for pin, (direction, use) in masters[component["master"]]["pins"].items():
            if direction != "OUTPUT":
                continue
            others = [terminal for terminal in design["nets"].get(index.get((name, pin)), []) if terminal != (name, pin)]
            if component["master"] in TIE_LEVELS:
                others = [terminal for terminal in others if not terminal[0].startswith("spare_")]
            if others:
                loaded.append(f"{name}/{pin} drives {others[0][0]}/{others[0][1]}")
    for fault in loaded[:5]:
        report.fail("spare_outputs", fault)
    if not loaded:
        report.passed("spare_outputs", "spare outputs open")

    # Clusters of one unit apart
    closest = None
    close = []
    for unit in SPARE_PLAN:
        placed = sorted(cluster for cluster, (owner, _) in plan.items() if owner == unit and cluster in centres)
        for number, first in enumerate(placed):
            for second in placed[number + 1:]:
                distance = math.dist(centres[first], centres[second])
                if closest is None or distance < closest[0]:
                    closest = (distance, first, second)
                if distance < SPARE_SPREAD_UM:
                    close.append(f"clusters {first} and {second} of {unit} are {distance:.1f} um apart, "
                                 f"less than {SPARE_SPREAD_UM:.0f} um")
    for fault in close[:5]:
        report.fail("spare_spread", fault)
    if len(close) > 5:
        report.fail("spare_spread", f"{len(close) - 5} more pairs")
    if closest is None:
        report.fail("spare_spread", "no unit has two placed clusters")
    elif not close:
        report.passed("spare_spread", f"clusters of one unit at least {SPARE_SPREAD_UM:.0f} um apart, closest "
                      f"{closest[1]} and {closest[2]} at {closest[0]:.1f} um")


def check_layers(design, summary, report):
    layers = summary["signal_layers"]
    if (len(layers) != 2 or any(layer not in SIGNAL_LAYERS for layer in layers)
            or layers[1] != SIGNAL_LAYERS[-1]):
        report.fail("layers", f"signal layers {layers}, expected within Metal1 to Metal5 up to Metal5")
    if "TopMetal2" in design["special_layers"]:
        report.fail("layers", "the grid uses TopMetal2, which belongs to the chip")
    if not {"Metal1", "Metal5", "TopMetal1"} <= design["special_layers"]:
        report.fail("layers", f"the grid uses {sorted(design['special_layers'])}, not Metal1, Metal5 and TopMetal1")
    if not any(key == "layers" for key, _ in report.faults):
        report.passed("layers", f"signals on {layers[0]} to {layers[1]}, grid on {sorted(design['special_layers'])}")


def check_congestion(summary, report):
    if summary["overflow"] != 0:
        report.fail("congestion", f"global route overflow {summary['overflow']}")
    else:
        report.passed("congestion", "global route without overflow")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets on the placed design.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--layout", required=True, help="the layout description (JSON)")
    parser.add_argument("--routed-summary", help="the flow's summary of a routed DEF")
    args = parser.parse_args()
    report = Report()

    try:
        layout = read_layout(args.layout)
        summary = json.loads(Path(args.summary).read_text())
        missing = [field for field in SUMMARY_FIELDS if field not in summary]
        if missing:
            raise ValueError(f"{args.summary} lacks {', '.join(missing)}")
        routed = None
        if args.routed_summary:
            routed = json.loads(Path(args.routed_summary).read_text())
            missing = [field for field in ROUTED_FIELDS if field not in routed]
            if missing:
                raise ValueError(f"{args.routed_summary} lacks {', '.join(missing)}")
        design = read_def(args.def_path)
        if design["routed"] and routed is None:
            raise ValueError(f"{args.def_path} is routed and needs the routed summary (--routed-summary)")
        if routed is not None and not design["routed"]:
            raise ValueError(f"{args.def_path} has no routed net, but a routed summary was given")
        if not Path(args.chains).is_file():
            raise ValueError(f"no chain listing {args.chains}")
        masters = {}
        library = Path(args.lef_dir)
        sites = read_lef(library / "sg13g2_stdcell/lef/sg13g2_tech.lef", masters)
        sites.update(read_lef(library / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", masters))
        for master in sorted({c["master"] for c in design["components"].values()}):
            if master not in masters:
                sites.update(read_lef(library / f"sg13g2_sram/lef/{master}.lef", masters))
        core = core_box(design, sites)
        if core is None:
            raise ValueError("DEF has no rows")
    except (OSError, ValueError, KeyError, AttributeError, json.JSONDecodeError) as error:
        report.fail("inputs", str(error))
        return 1

    check_outline(design, core, layout, report)
    check_utilization(design, masters, core, summary, routed, layout, report)
    check_bands(design, masters, core, layout, report)
    macros = find_macros(design, masters, report)
    check_places(design, macros, layout, report)
    check_macros(design, masters, core, macros, layout, report)
    check_pins(design, masters, macros, report)
    used = spare_use(design, masters)
    traced, listed = check_chains(design, masters, args.chains, used, report)
    check_spares(design, masters, traced, listed, used, report)
    check_layers(design, summary, report)
    check_congestion(summary, report)

    if report.faults:
        print(f"floorplan check FAILED: {len(report.faults)} faults")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
