#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# TARGETS
# The model must give every compared port the flat netlist's setup and hold slack within 20 ps: less than the
# 50 ps hold uncertainty that the constraints carry, and under 0.3% of the clk_core period in either grade.
PORT_TOLERANCE_NS = 0.020
# The hand-off netlist and SPEF must give the clock latency that the database gives with the router's extraction.
LATENCY_TOLERANCE_NS = 0.020
CORNERS = ["slow", "fast"]
SIDES = ["flat", "model", "tree"]
CLOCKS = ["clk_core", "clk_lane0", "clk_lane1", "clk_lane2", "clk_apb"]

# Port groups that every comparison must cover, with their clock and direction.
PORT_GROUPS = {
    **{f"lane{lane}_data": (rf"lane{lane}_data\[\d+\]", f"clk_lane{lane}", "input") for lane in range(3)},
    **{f"lane{lane}_sync": (rf"lane{lane}_sync", f"clk_lane{lane}", "input") for lane in range(3)},
    "pix": (r"pix_.*", "clk_core", "output"),
    "rec_out": (r"rec_(valid|data\[\d+\])", "clk_core", "output"),
    "rec_ready": (r"rec_ready", "clk_core", "input"),
    "apb_in": (r"apb_(psel|penable|pwrite|paddr.*|pwdata.*|pstrb.*|pprot.*)", "clk_apb", "input"),
    "apb_out": (r"apb_(prdata.*|pready|pslverr)", "clk_apb", "output"),
}

# Fields after the section name in each session table.
SECTIONS = {
    "session": ["side", "corner"],
    "annotation": ["count", "value"],
    "port": ["port", "clock", "direction", "setup_ns", "hold_ns"],
    "latency": ["clock", "pins", "unreached", "min_ns", "max_ns"],
}
ANNOTATION_KEYS = ["unannotated", "partial", "unannotated_with_load", "spare_open"]
NEEDED = {"flat": ["annotation", "port", "latency"], "model": ["port", "latency"], "tree": ["latency"]}


class Report:
    def __init__(self, out):
        self.faults = []
        self.rows = []
        self.out = out

    def record(self, item, subject, corner, figures, verdict):
        self.rows.append([item, subject, corner, figures, verdict])

    def fail(self, key, text, item="inputs", subject="", corner="", figures=""):
        self.faults.append(key)
        print(f"FAIL {key}: {text}")
        self.record(item, subject or key, corner, figures or text, "fail")

    def passed(self, key, text, item, subject, corner, figures):
        print(f"ok   {key}: {text}")
        self.record(item, subject, corner, figures, "pass")

    def write(self):
        if not self.out:
            return
        with open(self.out, "w") as file:
            file.write("item\tsubject\tcorner\tfigures\tverdict\n")
            for row in self.rows:
                file.write("\t".join(row) + "\n")


class Unreadable(Exception):
    pass


def number(text, line):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"line {line}: '{text}' is no number")


# ABSTRACT AND ROUTED DEF
def read_lef(path):
    lines = Path(path).read_text().splitlines()
    macro = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    origin = (0, 0)
    size = None
    for line_number, raw in enumerate(lines, 1):
        words = raw.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            if macro is not None:
                raise Unreadable(f"line {line_number}: a second MACRO {words[1]}")
            macro = words[1]
            continue
        if macro is None:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
        if pin is None:
            if words[0] == "SIZE":
                size = (microns(words[1]), microns(words[3]))
            elif words[0] == "ORIGIN":
                origin = (microns(words[1]), microns(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "direction": None, "shapes": set()}
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            continue
        if words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "PORT":
            in_port = True
            layer = None
        elif words[0] == "END" and in_port:
            in_port = False
        elif in_port and words[0] == "LAYER":
            layer = words[1]
        elif in_port and words[0] == "RECT":
            if layer is None or len(words) != 6 or words[-1] != ";":
                raise Unreadable(f"line {line_number}: {raw.strip()}")
            x1, y1, x2, y2 = (microns(word) for word in words[1:5])
            pins[pin]["shapes"].add((layer, min(x1, x2) + origin[0], min(y1, y2) + origin[1],
                                     max(x1, x2) + origin[0], max(y1, y2) + origin[1]))
        elif in_port:
            raise Unreadable(f"line {line_number}: {raw.strip()} is no shape that the check reads")
    if macro is None or size is None:
        raise Unreadable("no MACRO with a SIZE")
    return (0, 0, size[0], size[1]), pins


def microns(text):
    return round(float(text) * 1000)


# Orientations as DEF applies them to a pin's shapes about its placement point.
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    die = None
    scale = None
    entries = []
    with open(path) as file:
        in_pins = False
        entry = ""
        for raw in file:
            line = raw.strip()
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise Unreadable(f"DIEAREA is no rectangle: {line}")
                    die = tuple(int(value) for point in points for value in point)
                elif line.startswith("PINS "):
                    declared = int(line.split()[1])
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            entry += " " + line
            if line.endswith(";"):
                entries.append(entry.strip())
                entry = ""
        else:
            raise Unreadable("no complete PINS section")
    if die is None or scale is None:
        raise Unreadable("no DIEAREA or UNITS")
    if len(entries) != declared:
        raise Unreadable(f"PINS {declared} declared, {len(entries)} found")
    if scale != 1000:
        raise Unreadable(f"{scale} units per micron, the check reads 1000")
    pins = {}
    for entry in entries:
        name, pin = read_def_pin(entry)
        pins[name] = pin
    offset = (die[0], die[1])
    for pin in pins.values():
        pin["shapes"] = {(layer, x1 - offset[0], y1 - offset[1], x2 - offset[0], y2 - offset[1])
                         for layer, x1, y1, x2, y2 in pin["shapes"]}
    return (0, 0, die[2] - die[0], die[3] - die[1]), pins


def read_def_pin(entry):
    tokens = entry.rstrip(";").split()
    if tokens[0] != "-":
        raise Unreadable(f"pin entry '{entry[:60]}'")
    name = tokens[1]
    pin = {"use": "SIGNAL", "direction": None, "shapes": set()}
    ports = [[]]
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise Unreadable(f"{name}: '{tokens[index]}' where a + was due")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            if keyword != "NET":
                pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            if ports[-1]:
                ports.append([])
        elif keyword == "LAYER":
            layer = tokens[index]
            numbers = []
            index += 1
            while len(numbers) < 4:
                if tokens[index] in ("(", ")"):
                    index += 1
                    continue
                if not re.fullmatch(r"-?\d+", tokens[index]):
                    raise Unreadable(f"{name}: LAYER {layer} with '{tokens[index]}'")
                numbers.append(int(tokens[index]))
                index += 1
            index += 1
            ports[-1].append(("shape", layer, numbers))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if tokens[index] != "(" or tokens[index + 3] != ")":
                raise Unreadable(f"{name}: placement '{' '.join(tokens[index:index + 5])}'")
            x, y, orientation = int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 4]
            if orientation not in ORIENTATIONS:
                raise Unreadable(f"{name}: orientation {orientation}")
            ports[-1].append(("place", x, y, orientation))
            index += 5
        else:
            raise Unreadable(f"{name}: + {keyword} is not read by the check")
    for port in ports:
        places = [item for item in port if item[0] == "place"]
        if len(places) != 1:
            raise Unreadable(f"{name}: a port with {len(places)} placements")
        _, x, y, orientation = places[0]
        turn = ORIENTATIONS[orientation]
        for item in port:
            if item[0] != "shape":
                continue
            _, layer, (x1, y1, x2, y2) = item
            (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
            pin["shapes"].add((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return name, pin


def edges_of(shapes, die):
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        if y2 >= die[3]:
            found.add("north")
        if y1 <= die[1]:
            found.add("south")
        if x2 >= die[2]:
            found.add("east")
        if x1 <= die[0]:
            found.add("west")
    return found


def read_model_pins(path):
    text = Path(path).read_text()
    cell = re.search(r'cell\s*\(\s*"?pteropod"?\s*\)', text)
    if not cell:
        raise Unreadable("no cell pteropod")
    return set(re.findall(r'\n\s*pin\s*\(\s*"([^"]+)"\s*\)', text[cell.end():]))


def check_abstract(report, lef_path, def_path, model_paths):
    try:
        lef_die, lef_pins = read_lef(lef_path)
        def_die, def_pins = read_def(def_path)
    except (OSError, Unreadable) as error:
        report.fail("abstract:inputs", str(error), item="abstract")
        return

    size = f"LEF {lef_die[2] / 1000:.3f} x {lef_die[3] / 1000:.3f} um, DEF {def_die[2] / 1000:.3f} x " \
           f"{def_die[3] / 1000:.3f} um"
    if lef_die != def_die:
        report.fail("abstract:size", size, item="abstract", subject="die size")
    else:
        report.passed("abstract:size", size, "abstract", "die size", "", size)

    for name in sorted(set(def_pins) - set(lef_pins)):
        report.fail("abstract:pins", f"{name} is in the routed DEF, not in the LEF", item="abstract", subject=name)
    for name in sorted(set(lef_pins) - set(def_pins)):
        report.fail("abstract:pins", f"{name} is in the LEF, not in the routed DEF", item="abstract", subject=name)
    common = sorted(set(lef_pins) & set(def_pins))
    if not common:
        report.fail("abstract:pins", "no pin in both the LEF and the routed DEF", item="abstract")

    counts = {"layers": 0, "shapes": 0, "edges": 0, "use": 0}
    tally = {}
    for name in common:
        lef, routed = lef_pins[name], def_pins[name]
        if (lef["use"], lef["direction"]) != (routed["use"], routed["direction"]):
            counts["use"] += 1
            report.fail("abstract:use", f"{name}: LEF {lef['use']} {lef['direction']}, DEF {routed['use']} "
                        f"{routed['direction']}", item="abstract", subject=name)
        lef_layers = sorted({shape[0] for shape in lef["shapes"]})
        def_layers = sorted({shape[0] for shape in routed["shapes"]})
        if lef_layers != def_layers or not lef_layers:
            counts["layers"] += 1
            report.fail("abstract:layers", f"{name}: LEF {'/'.join(lef_layers) or 'no shape'}, DEF "
                        f"{'/'.join(def_layers) or 'no shape'}", item="abstract", subject=name)
        elif lef["shapes"] != routed["shapes"]:
            counts["shapes"] += 1
            report.fail("abstract:shapes", f"{name}: {len(lef['shapes'] - routed['shapes'])} LEF shapes and "
                        f"{len(routed['shapes'] - lef['shapes'])} DEF shapes without a match",
                        item="abstract", subject=name)
        lef_edges = edges_of(lef["shapes"], lef_die)
        def_edges = edges_of(routed["shapes"], def_die)
        if lef_edges != def_edges:
            counts["edges"] += 1
            report.fail("abstract:edges", f"{name}: LEF {'/'.join(sorted(lef_edges)) or 'inside'}, DEF "
                        f"{'/'.join(sorted(def_edges)) or 'inside'}", item="abstract", subject=name)
        elif routed["use"] == "SIGNAL" and not def_edges:
            counts["edges"] += 1
            report.fail("abstract:inside", f"{name} is a signal pin on no edge", item="abstract", subject=name)
        key = (routed["use"], "/".join(def_layers), "/".join(sorted(def_edges)) or "inside")
        tally[key] = tally.get(key, 0) + 1
    for (use, layers, edges), count in sorted(tally.items()):
        print(f"     {count:4d} {use.lower()} pins on {layers}, edge {edges}")
    figures = f"{len(common)} pins in both, {len(lef_pins)} in the LEF, {len(def_pins)} in the DEF"
    if len(common) == len(lef_pins) == len(def_pins) and common:
        report.passed("abstract:pins", figures, "abstract", "pin names", "", figures)
    for what, count in counts.items():
        if count == 0 and common:
            report.passed(f"abstract:{what}", f"all {len(common)} pins agree", "abstract", f"pin {what}", "",
                          f"{len(common)} pins")

    signals = {name for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
    for path in model_paths:
        try:
            model = read_model_pins(path)
        except (OSError, Unreadable) as error:
            report.fail("abstract:model_pins", f"{path}: {error}", item="abstract")
            continue
        if model != signals:
            missing = sorted(signals - model)[:5]
            extra = sorted(model - signals)[:5]
            report.fail("abstract:model_pins", f"{Path(path).name}: LEF signal pins missing {missing}, "
                        f"extra {extra}", item="abstract", subject=Path(path).name)
        else:
            report.passed("abstract:model_pins", f"{Path(path).name} has the LEF's {len(signals)} signal pins",
                          "abstract", Path(path).name, "", f"{len(signals)} pins")


# MODEL SESSIONS
# Each model must come from a session that read only its own corner's cells and SRAMs, and from constraints
# without a driving cell.
CORNER_VIEWS = {"slow": ["slow_1p08V_125C"], "fast": ["fast_1p32V_m40C", "fast_1p32V_m55C"]}
LIBRARIES = 4


def check_model_sessions(report, lists, sdc_path):
    if len(lists) != len(CORNERS):
        report.fail("models:libraries", f"{len(lists)} library lists given, expected {len(CORNERS)}", item="models")
    for corner, path in zip(CORNERS, lists):
        try:
            read = Path(path).read_text().split()
        except OSError as error:
            report.fail(f"models:{corner}:libraries", str(error), item="models", corner=corner)
            continue
        foreign = [name for name in read if not any(view in name for view in CORNER_VIEWS[corner])]
        if foreign or len(read) != LIBRARIES:
            report.fail(f"models:{corner}:libraries", f"{len(read)} libraries held, expected {LIBRARIES}; of "
                        f"another corner: {foreign}", item="models", corner=corner)
        else:
            report.passed(f"models:{corner}:libraries", f"{LIBRARIES} libraries, all at {corner}", "models",
                          "libraries", corner, f"{LIBRARIES} libraries")
    try:
        drivers = re.findall(r"^\s*set_driving_cell.*$", Path(sdc_path).read_text(), re.M)
    except OSError as error:
        report.fail("models:sdc", str(error), item="models")
        return
    if drivers:
        report.fail("models:sdc", f"{Path(sdc_path).name} sets a driving cell: {drivers[0].strip()}", item="models")
    else:
        report.passed("models:sdc", f"{Path(sdc_path).name} sets no driving cell", "models", "constraints", "",
                      "no set_driving_cell")


# SESSION TABLES
def read_table(path, side, corner):
    rows = {section: [] for section in SECTIONS if section != "session"}
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise Unreadable("empty")
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        section = fields[0]
        if section == "end":
            if line_number != len(lines) or len(fields) != 2 or fields[1] != str(line_number - 1):
                raise Unreadable(f"line {line_number}: end row '{line}' does not close {line_number - 1} rows")
            break
        if section not in SECTIONS or len(fields) != len(SECTIONS[section]) + 1:
            raise Unreadable(f"line {line_number}: '{line}'")
        row = dict(zip(SECTIONS[section], fields[1:]))
        if line_number == 1:
            if section != "session" or (row["side"], row["corner"]) != (side, corner):
                raise Unreadable(f"line 1: '{line}', expected a {side} session at the {corner} corner")
            continue
        if section == "session":
            raise Unreadable(f"line {line_number}: a second session row")
        if section == "annotation":
            if row["count"] not in ANNOTATION_KEYS or not row["value"].isdigit():
                raise Unreadable(f"line {line_number}: '{line}'")
            row["value"] = int(row["value"])
        elif section == "port":
            if row["direction"] not in ("input", "output") or row["clock"] not in CLOCKS:
                raise Unreadable(f"line {line_number}: '{line}'")
            row["setup_ns"], row["hold_ns"] = number(row["setup_ns"], line_number), number(row["hold_ns"], line_number)
        elif section == "latency":
            if row["clock"] not in CLOCKS or not row["pins"].isdigit() or not row["unreached"].isdigit():
                raise Unreadable(f"line {line_number}: '{line}'")
            row["pins"], row["unreached"] = int(row["pins"]), int(row["unreached"])
            row["min_ns"], row["max_ns"] = number(row["min_ns"], line_number), number(row["max_ns"], line_number)
        rows[section].append(row)
    else:
        raise Unreadable("no end row, the table is cut short")
    for section in NEEDED[side]:
        if not rows[section]:
            raise Unreadable(f"no {section} section")
    return rows


def read_tables(report, folder):
    tables = {}
    for corner in CORNERS:
        for side in SIDES:
            path = Path(folder) / f"{side}_{corner}.tsv"
            try:
                tables[side, corner] = read_table(path, side, corner)
            except FileNotFoundError:
                report.fail(f"table:{side}_{corner}", f"{path} is missing", corner=corner)
            except (OSError, Unreadable) as error:
                report.fail(f"table:{side}_{corner}", f"{path}: {error}", corner=corner)
    return tables


# ANNOTATION
def check_annotation(report, tables):
    for corner in CORNERS:
        table = tables.get(("flat", corner))
        if table is None:
            report.fail(f"annotation:{corner}", "no flat table", item="annotation", corner=corner)
            continue
        counts = {row["count"]: row["value"] for row in table["annotation"]}
        if sorted(counts) != sorted(ANNOTATION_KEYS):
            report.fail(f"annotation:{corner}", f"counts {sorted(counts)}, expected {ANNOTATION_KEYS}",
                        item="annotation", corner=corner)
            continue
        # Open spare outputs have no net, so there is nothing to annotate.
        figures = (f"{counts['unannotated'] - counts['spare_open']} unannotated drivers "
                   f"({counts['unannotated_with_load']} of them with a load), {counts['partial']} partly annotated, "
                   f"{counts['spare_open']} open spare outputs")
        if counts["unannotated"] != counts["spare_open"] or counts["partial"]:
            report.fail(f"annotation:{corner}", figures, item="annotation", subject="hand-off netlist and SPEF",
                        corner=corner, figures=figures)
        else:
            report.passed(f"annotation:{corner}", figures, "annotation", "hand-off netlist and SPEF", corner, figures)


# PORT TIMING
def check_ports(report, tables):
    for corner in CORNERS:
        flat, model = tables.get(("flat", corner)), tables.get(("model", corner))
        if flat is None or model is None:
            report.fail(f"ports:{corner}", "a flat or model table is missing", item="ports", corner=corner)
            continue
        flat_ports = {row["port"]: row for row in flat["port"]}
        model_ports = {row["port"]: row for row in model["port"]}
        for name in sorted(set(flat_ports) ^ set(model_ports)):
            side = "flat" if name in flat_ports else "model"
            report.fail(f"ports:{corner}:set", f"{name} is only in the {side} table", item="ports", subject=name,
                        corner=corner)

        for group, (pattern, clock, direction) in PORT_GROUPS.items():
            members = [name for name in flat_ports if re.fullmatch(pattern, name)]
            timed = [name for name in members if flat_ports[name]["setup_ns"] is not None]
            if not timed:
                report.fail(f"ports:{corner}:{group}", f"no timed port of the group ({len(members)} listed)",
                            item="ports", subject=group, corner=corner)
            for name in members:
                row = flat_ports[name]
                if (row["clock"], row["direction"]) != (clock, direction):
                    report.fail(f"ports:{corner}:{group}", f"{name} is listed as {row['direction']} on "
                                f"{row['clock']}, expected {direction} on {clock}", item="ports", subject=name,
                                corner=corner)

        worst = {}
        for name in sorted(set(flat_ports) & set(model_ports)):
            ours, theirs = flat_ports[name], model_ports[name]
            clock = ours["clock"]
            summary = worst.setdefault(clock, {"ports": 0, "untimed": 0, "setup": (0.0, ""), "hold": (0.0, ""),
                                               "faults": 0})
            summary["ports"] += 1
            for check in ("setup", "hold"):
                flat_slack, model_slack = ours[f"{check}_ns"], theirs[f"{check}_ns"]
                if flat_slack is None and model_slack is None:
                    if check == "setup":
                        summary["untimed"] += 1
                    continue
                if flat_slack is None or model_slack is None:
                    summary["faults"] += 1
                    report.fail(f"ports:{corner}:{name}:{check}", f"flat {fmt(flat_slack)}, model "
                                f"{fmt(model_slack)}: a path on one side only", item="ports", subject=name,
                                corner=corner)
                    continue
                difference = model_slack - flat_slack
                if abs(difference) > abs(summary[check][0]):
                    summary[check] = (difference, name)
                if abs(difference) > PORT_TOLERANCE_NS:
                    summary["faults"] += 1
                    report.fail(f"ports:{corner}:{name}:{check}", f"{check} slack flat {flat_slack:+.4f} ns, model "
                                f"{model_slack:+.4f} ns, {difference * 1000:+.1f} ps", item="ports", subject=name,
                                corner=corner, figures=f"{difference * 1000:+.1f} ps")
        for clock in CLOCKS:
            if clock not in worst:
                report.fail(f"ports:{corner}:{clock}", "no port compared", item="ports", subject=clock, corner=corner)
                continue
            summary = worst[clock]
            figures = (f"{summary['ports']} ports ({summary['untimed']} without a path on both sides), worst "
                       f"model less flat: setup {summary['setup'][0] * 1000:+.1f} ps ({summary['setup'][1]}), "
                       f"hold {summary['hold'][0] * 1000:+.1f} ps ({summary['hold'][1]})")
            if summary["faults"] == 0:
                report.passed(f"ports:{corner}:{clock}", figures, "ports", clock, corner, figures)
            else:
                report.record("ports", clock, corner, figures, "fail")
                print(f"     {clock} {corner}: {figures}")


def fmt(value):
    return "none" if value is None else f"{value:+.4f} ns"


# CLOCK LATENCY
def check_latency(report, tables):
    for corner in CORNERS:
        tree = tables.get(("tree", corner))
        flat = tables.get(("flat", corner))
        model = tables.get(("model", corner))
        if tree is None:
            report.fail(f"latency:{corner}", "no tree table", item="latency", corner=corner)
            continue
        rows = {row["clock"]: row for row in tree["latency"]}
        flat_rows = {row["clock"]: row for row in flat["latency"]} if flat else {}
        model_rows = {row["clock"]: row for row in model["latency"]} if model else {}
        for clock in CLOCKS:
            row = rows.get(clock)
            if row is None or row["pins"] == 0 or row["min_ns"] is None or row["max_ns"] is None:
                report.fail(f"latency:{clock}:{corner}:missing", "no register clock pin with an arrival",
                            item="latency", subject=clock, corner=corner)
                continue
            figures = f"{row['min_ns']:.3f} to {row['max_ns']:.3f} ns over {row['pins']} pins"
            faults = 0
            if row["unreached"]:
                faults += 1
                report.fail(f"latency:{clock}:{corner}:unreached", f"{row['unreached']} register clock pins "
                            "without an arrival", item="latency", subject=clock, corner=corner)
            other = flat_rows.get(clock)
            if other is None or other["min_ns"] is None or other["max_ns"] is None:
                faults += 1
                report.fail(f"latency:{clock}:{corner}:spef", "no latency from the hand-off netlist and SPEF",
                            item="latency", subject=clock, corner=corner)
            else:
                gap = max(abs(other["min_ns"] - row["min_ns"]), abs(other["max_ns"] - row["max_ns"]))
                if gap > LATENCY_TOLERANCE_NS or other["pins"] != row["pins"]:
                    faults += 1
                    report.fail(f"latency:{clock}:{corner}:spef", f"hand-off netlist and SPEF give "
                                f"{other['min_ns']:.3f} to {other['max_ns']:.3f} ns over {other['pins']} pins, the "
                                f"database {figures}", item="latency", subject=clock, corner=corner)
                figures += f", hand-off SPEF {other['min_ns']:.3f} to {other['max_ns']:.3f} ns"
            modelled = model_rows.get(clock)
            if modelled and modelled["min_ns"] is not None:
                figures += f"; model's own clock tree {modelled['min_ns']:.3f} to {modelled['max_ns']:.3f} ns"
            else:
                figures += "; model gives no clock tree delay"
            if faults == 0:
                report.passed(f"latency:{clock}:{corner}", figures, "latency", clock, corner, figures)


# HAND-OFF CONSTRAINTS
# Each hand-off SDC is read with nothing but the hand-off netlist, its SPEFs and the kit's views (the handoff
# table), and must source no file, query no object that is missing and raise no warning. It is read with no flow
# variable set, and every clock that it creates must be propagated. Its port timing must equal that of the original
# constraints, which source sign-off's helper and are read with clock_tree_built set (the helper table).
SDC_MODES = {"_func.sdc": "func", "_shift.sdc": "shift"}
SDC_SCENES = ["slow", "fast"]
SDC_SOURCE = re.compile(r"(^|[\s\[;{])source\s")


def read_constraint_table(path, side, mode):
    rows = {"source": [], "unmatched": [], "warning": [], "error": [], "clock": {}, "port": {}}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["session", side, mode]:
        raise Unreadable(f"line 1 is not a {side} session in {mode} mode")
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if fields[0] == "end":
            if line_number != len(lines) or fields[1:] != [str(line_number - 1)]:
                raise Unreadable(f"line {line_number}: end row '{line}' does not close {line_number - 1} rows")
            break
        if fields[0] in ("source", "error") and len(fields) == 2:
            rows[fields[0]].append(fields[1])
        elif fields[0] in ("unmatched", "warning") and len(fields) == 3:
            rows[fields[0]].append(f"{fields[1]} {fields[2]}")
        elif fields[0] == "clock" and len(fields) == 3 and fields[2] in ("propagated", "ideal"):
            if fields[1] in rows["clock"]:
                raise Unreadable(f"line {line_number}: clock {fields[1]} twice")
            rows["clock"][fields[1]] = fields[2]
        elif fields[0] == "port" and len(fields) == 5 and fields[2] in [f"{mode}_{scene}" for scene in SDC_SCENES]:
            if (fields[1], fields[2]) in rows["port"]:
                raise Unreadable(f"line {line_number}: {fields[1]} twice in {fields[2]}")
            rows["port"][fields[1], fields[2]] = (number(fields[3], line_number), number(fields[4], line_number))
        else:
            raise Unreadable(f"line {line_number}: '{line}'")
    else:
        raise Unreadable("no end row, the table is cut short")
    return rows


def check_constraints(report, sdc_paths, folder):
    if not sdc_paths:
        report.fail("sdc:inputs", "no hand-off SDC given", item="constraints")
    for path in sdc_paths:
        name = Path(path).name
        mode = next((mode for suffix, mode in SDC_MODES.items() if name.endswith(suffix)), None)
        if mode is None:
            report.fail("sdc:inputs", f"{name} names no mode (_func.sdc or _shift.sdc)", item="constraints")
            continue
        try:
            text = Path(path).read_text()
        except OSError as error:
            report.fail(f"sdc:{mode}:source", str(error), item="constraints", subject=name)
            continue
        sourced = [line.strip() for line in text.splitlines()
                   if not line.lstrip().startswith("#") and SDC_SOURCE.search(line)]
        if sourced:
            report.fail(f"sdc:{mode}:source", f"{name} sources another file: {sourced[0]}", item="constraints",
                        subject=name)

        tables = {}
        for side in ("handoff", "helper"):
            table = Path(folder) / f"{side}_{mode}.tsv"
            try:
                tables[side] = read_constraint_table(table, side, mode)
            except FileNotFoundError:
                report.fail(f"sdc:{mode}:table", f"{table} is missing", item="constraints", subject=name)
            except (OSError, Unreadable) as error:
                report.fail(f"sdc:{mode}:table", f"{table}: {error}", item="constraints", subject=name)
        alone = tables.get("handoff")
        if alone is not None:
            faults = 0
            for kind, key, text_of in (("source", "source", "sources"), ("error", "read", "stops the read at"),
                                       ("unmatched", "unmatched", "matches nothing in"),
                                       ("warning", "warning", "warns at")):
                for entry in alone[kind][:3]:
                    report.fail(f"sdc:{mode}:{key}", f"{name} {text_of} {entry}", item="constraints", subject=name)
                faults += len(alone[kind])
                if len(alone[kind]) > 3:
                    print(f"     and {len(alone[kind]) - 3} more of the kind")
            if faults == 0:
                report.passed(f"sdc:{mode}:read", f"{name} reads on the hand-off views alone, every object found",
                              "constraints", name, "", "no source, unmatched query, warning or error")

        if alone is not None:
            ideal = sorted(clock for clock, kind in alone["clock"].items() if kind == "ideal")
            if not alone["clock"]:
                report.fail(f"sdc:{mode}:ideal", f"{name} creates no clock", item="constraints", subject=name)
            elif ideal:
                report.fail(f"sdc:{mode}:ideal", f"{name} read alone leaves {len(ideal)} of {len(alone['clock'])} "
                            f"clocks ideal: {' '.join(ideal)}", item="constraints", subject=name)
            else:
                report.passed(f"sdc:{mode}:propagated", f"{name} read alone propagates all {len(alone['clock'])} "
                              "clocks", "constraints", name, "", f"{len(alone['clock'])} clocks propagated")

        helper = tables.get("helper")
        if alone is None or helper is None:
            continue
        helper_ideal = [clock for clock, kind in helper["clock"].items() if kind == "ideal"]
        if not helper["port"] or helper["error"] or helper["unmatched"] or not helper["clock"] or helper_ideal:
            report.fail(f"sdc:{mode}:helper", f"the original constraints give {len(helper['port'])} port rows, "
                        f"{len(helper['error'])} errors, {len(helper['unmatched'])} unmatched queries and "
                        f"{len(helper['clock'])} clocks, {len(helper_ideal)} of them ideal",
                        item="constraints", subject=name)
            continue
        if sorted(alone["clock"]) != sorted(helper["clock"]):
            report.fail(f"sdc:{mode}:clocks", f"{name} creates {' '.join(sorted(alone['clock'])) or 'no clock'}, the "
                        f"original constraints {' '.join(sorted(helper['clock']))}", item="constraints",
                        subject=name)
        timed = [key for key, figures in helper["port"].items() if figures != (None, None)]
        differ = []
        worst = 0.0
        for key in sorted(set(alone["port"]) | set(helper["port"])):
            ours, theirs = alone["port"].get(key), helper["port"].get(key)
            if ours is None or theirs is None:
                differ.append(f"{key[0]} in {key[1]} only in the {'helper' if ours is None else 'handoff'} table")
                continue
            for check, mine, original in zip(("setup", "hold"), ours, theirs):
                if (mine is None) != (original is None):
                    differ.append(f"{key[0]} {check} in {key[1]}: {fmt(mine)} against {fmt(original)}")
                elif mine is not None:
                    worst = max(worst, abs(mine - original))
                    if f"{mine:.4f}" != f"{original:.4f}":
                        differ.append(f"{key[0]} {check} in {key[1]}: {mine:+.4f} ns against {original:+.4f} ns")
        figures = (f"{len(helper['port'])} port and scene rows, {len(timed)} with a path, largest difference "
                   f"{worst * 1000:.1f} ps")
        if not timed:
            report.fail(f"sdc:{mode}:timing", "no port has a path", item="constraints", subject=name)
        elif differ:
            for entry in differ[:5]:
                report.fail(f"sdc:{mode}:timing", entry, item="constraints", subject=name)
            print(f"     {len(differ)} differences; {figures}")
        else:
            report.passed(f"sdc:{mode}:timing", f"{name} gives the original's port slacks: {figures}",
                          "constraints", name, "", figures)


def main():
    parser = argparse.ArgumentParser(description="The hand-off views against the routed block.")
    parser.add_argument("--lef", help="abstract of the block")
    parser.add_argument("--def", dest="routed", help="routed DEF")
    parser.add_argument("--model", action="append", default=[], help="Liberty model, in corner order")
    parser.add_argument("--model-libraries", action="append", default=[],
                        help="libraries that a model's session held, in corner order")
    parser.add_argument("--model-sdc", help="constraints that the models were written from")
    parser.add_argument("--sdc", action="append", default=[], help="hand-off SDC (NAME_func.sdc, NAME_shift.sdc)")
    parser.add_argument("--sdc-only", action="store_true", help="check the hand-off SDCs alone")
    parser.add_argument("--tables", required=True, help="folder of the session tables")
    parser.add_argument("--out", help="table of the results")
    args = parser.parse_args()
    if not args.sdc_only and None in (args.lef, args.routed, args.model_sdc):
        parser.error("--lef, --def and --model-sdc are needed unless --sdc-only is given")

    report = Report(args.out)
    if not args.sdc_only:
        if len(args.model) != len(CORNERS):
            report.fail("abstract:model_pins", f"{len(args.model)} models given, expected {len(CORNERS)}")
        check_abstract(report, args.lef, args.routed, args.model)
        check_model_sessions(report, args.model_libraries, args.model_sdc)
        tables = read_tables(report, args.tables)
        check_annotation(report, tables)
        check_ports(report, tables)
        check_latency(report, tables)
    check_constraints(report, args.sdc, args.tables)
    report.write()
    if report.faults:
        print(f"hand-off check: {len(report.faults)} faults")
    sys.exit(1 if report.faults else 0)


if __name__ == "__main__":
    main()
