#!/usr/bin/env python3
import argparse
import csv
import fcntl
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path
from string import Template

ROOT = Path(__file__).resolve().parent.parent
DECK = ROOT / "scripts" / "mtbf_deck.sp"
SECONDS_PER_YEAR = 365.25 * 24 * 3600
GRADES = ("8.51", "7.5")
EDGES = ("rise", "fall", "release")
DATA_EDGES = ("rise", "fall")
SCENE = "func_slow"
CROSSING_COLUMNS = ["crossing", "first_stage", "bits", "coding", "from", "to", "rate_clock", "changes_per_period",
                    "edge"]
SIMULATION_TIMEOUT_S = 300


class Refused(Exception):
    pass


# FIT AND FORMULA

def fit_log(points):
    """Least squares of t = t0 - tau * ln(d) over (d, t) pairs; returns t0, tau and the residuals."""
    if len(points) < 2:
        raise Refused(f"{len(points)} points cannot be fitted")
    xs = [math.log(d) for d, _ in points]
    ys = [t for _, t in points]
    mean_x = sum(xs) / len(xs)
    mean_y = sum(ys) / len(ys)
    spread = sum((x - mean_x) ** 2 for x in xs)
    if spread == 0:
        raise Refused("every point has the same offset")
    slope = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / spread
    t0 = mean_y - slope * mean_x
    residuals = [y - (t0 + slope * x) for x, y in zip(xs, ys)]
    return t0, -slope, residuals


def fit_region(points, t_nominal, settings, label):
    """The longest run of neighbouring points above the floor that is log-linear and metastable: the fit leaves
    no residual above max_residual_tau tau, and every point's clock-to-Q exceeds the nominal by min_excess_tau tau."""
    usable = sorted((d, t) for d, t in points if d >= settings["fit_floor_s"])
    minimum = settings["min_fit_points"]
    best = None
    largest = 0
    for start in range(len(usable)):
        for stop in range(start + 3, len(usable) + 1):
            window = usable[start:stop]
            t0, tau, residuals = fit_log(window)
            if not tau > 0:
                continue
            worst = max(abs(r) for r in residuals)
            if worst > settings["max_residual_tau"] * tau:
                continue
            if min(t for _, t in window) - t_nominal < settings["min_excess_tau"] * tau:
                continue
            largest = max(largest, len(window))
            if len(window) >= minimum and (best is None or (len(window), -worst) > (best[0], -best[3])):
                best = (len(window), window, t0, tau, worst)
    if best is None:
        if len(usable) >= 2 and not fit_log(usable)[1] > 0:
            raise Refused(f"{label}: tau over all {len(usable)} points is not positive")
        raise Refused(f"{label}: {largest} points in the largest log-linear metastable region, "
                      f"at least {minimum} needed")
    count, window, t0, tau, worst = best
    return {"t0_s": t0, "tau_s": tau, "points": count, "d_min_s": window[0][0], "d_max_s": window[-1][0],
            "residual_s": worst}


def window_width(t0, tau, t_nominal, sides=2):
    """Offset window, both sides of the balance point, that leaves Q unresolved at the nominal clock-to-Q."""
    return sides * math.exp((t0 - t_nominal) / tau)


def log_failure_rate(t_r, tau, t_w, f_clock, f_data):
    """Natural log of one synchronizer bit's failure rate in 1/s, the inverse of exp(t_r/tau)/(T_w f_c f_d)."""
    return math.log(t_w) + math.log(f_clock) + math.log(f_data) - t_r / tau


def mtbf_seconds(t_r, tau, t_w, f_clock, f_data):
    return math.exp(-log_failure_rate(t_r, tau, t_w, f_clock, f_data))


def combine_rates(log_rates):
    """Failure rates add; logs in, log out."""
    top = max(log_rates)
    return top + math.log(sum(math.exp(rate - top) for rate in log_rates))


def log10_years(log_rate):
    return (-log_rate - math.log(SECONDS_PER_YEAR)) / math.log(10)


def years_text(log10_value):
    exponent = math.floor(log10_value)
    return f"{10 ** (log10_value - exponent):.2f}e{exponent:+d}"


def gray_shares(bits):
    """Share of a Gray counter's changes that falls on each bit over its whole cycle."""
    states = 1 << bits
    counts = [0] * bits
    for value in range(states):
        change = (value ^ (value >> 1)) ^ (((value + 1) % states) ^ (((value + 1) % states) >> 1))
        for bit in range(bits):
            counts[bit] += (change >> bit) & 1
    return [count / states for count in counts]


# SETTINGS

def load_settings(paths):
    settings = {}
    for path in paths:
        try:
            settings.update(json.loads(Path(path).read_text()))
        except (OSError, ValueError) as error:
            raise Refused(f"settings {path}: {error}")
    return settings


# SIMULATION

def waveform(path, stop_s, step_s):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Refused(f"simulation output: {error}")
    if not lines or lines[0].split() != ["time", "v(q)"]:
        raise Refused(f"simulation output {path}: header {lines[:1]}, expected time and v(q)")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        try:
            if len(fields) != 2:
                raise ValueError
            row = (float(fields[0]), float(fields[1]))
        except ValueError:
            raise Refused(f"simulation output {path}: line {number} cannot be parsed: {line!r}")
        if rows and row[0] <= rows[-1][0]:
            raise Refused(f"simulation output {path}: time goes back at line {number}")
        rows.append(row)
    if len(rows) < 10 or rows[-1][0] < stop_s - step_s:
        raise Refused(f"simulation output {path}: ends at {rows[-1][0] if rows else 0:.4g} s, before {stop_s:.4g} s")
    return rows


def pwl(points):
    return " ".join(f"{time:.15e} {value:.6g}" for time, value in points)


class Simulator:
    def __init__(self, settings, pdk_root, work, cache):
        self.settings = settings
        self.pdk_root = Path(pdk_root)
        self.cache = Path(cache)
        self.run_dir = Path(work)
        self.cache.mkdir(parents=True, exist_ok=True)
        self.run_dir.mkdir(parents=True, exist_ok=True)
        self.template = Template(DECK.read_text())
        self.models = self.pdk_root / settings["models"]
        self.cells = self.pdk_root / settings["cells"]
        spiceinit = self.pdk_root / "ihp-sg13g2/libs.tech/ngspice/.spiceinit"
        for path in (self.models, self.cells, spiceinit):
            if not path.is_file():
                raise Refused(f"kit file {path} is missing")
        # The kit's start-up file loads the compiled device models, and ngspice reads it from the run folder.
        shutil.copy(spiceinit, self.run_dir / ".spiceinit")
        self.step_s = settings["step_ps"] * 1e-12
        self.stop_s = (settings["sample_edge_ns"] + settings["observe_ns"]) * 1e-9
        self.inputs_key = self._inputs_key(spiceinit)
        self.simulated = 0
        self.reused = 0

    def _inputs_key(self, spiceinit):
        digest = hashlib.sha256()
        try:
            version = subprocess.run(["ngspice", "-v"], capture_output=True, text=True, timeout=60).stdout
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Refused(f"ngspice does not start: {error}")
        digest.update(version.encode())
        kit_files = sorted(self.models.parent.glob("*.lib")) + [self.cells, spiceinit]
        kit_files += sorted((self.pdk_root / "ihp-sg13g2/libs.tech/ngspice/osdi").glob("*.osdi"))
        for path in kit_files:
            digest.update(str(path).encode())
            digest.update(path.read_bytes())
        return digest.hexdigest()

    def deck(self, corner, edge, offset_s):
        settings = self.settings
        supply = corner["supply_v"]
        clock_ramp = settings["clock_ramp_ns"] * 1e-9
        data_ramp = settings["data_ramp_ns"] * 1e-9
        first = settings["first_edge_ns"] * 1e-9
        high = settings["clock_high_ns"] * 1e-9
        sample = settings["sample_edge_ns"] * 1e-9
        edge_time = sample + offset_s
        if edge_time - data_ramp / 2 < first + high + clock_ramp / 2 or edge_time + data_ramp / 2 >= self.stop_s:
            raise Refused(f"offset {offset_s * 1e9:.3f} ns puts the {edge} edge outside the run")
        clock = [(0, 0), (first - clock_ramp / 2, 0), (first + clock_ramp / 2, supply),
                 (first + high - clock_ramp / 2, supply), (first + high + clock_ramp / 2, 0),
                 (sample - clock_ramp / 2, 0), (sample + clock_ramp / 2, supply), (self.stop_s, supply)]
        ramp_up = [(0, 0), (edge_time - data_ramp / 2, 0), (edge_time + data_ramp / 2, supply), (self.stop_s, supply)]
        ramp_down = [(t, supply - v) for t, v in ramp_up]
        steady = [(0, supply), (self.stop_s, supply)]
        data, reset = {"rise": (ramp_up, steady), "fall": (ramp_down, steady), "release": (steady, ramp_up)}[edge]
        return self.template.substitute(
            edge=edge, offset_s=f"{offset_s:.15e}", models=self.models, corner=corner["library"], cells=self.cells,
            temperature=corner["temperature_c"], reltol=settings["reltol"], supply=supply, clock_pwl=pwl(clock),
            data_pwl=pwl(data), reset_pwl=pwl(reset), cell=settings["cell"], load_f=f"{settings['load_ff']}f",
            step_s=f"{self.step_s:.6e}", stop_s=f"{self.stop_s:.6e}", output="out.txt")

    def run(self, corner, edge, offset_s):
        text = self.deck(corner, edge, offset_s)
        key = hashlib.sha256((self.inputs_key + text).encode()).hexdigest()
        kept = self.cache / f"{key}.txt"
        if kept.is_file():
            self.reused += 1
            return waveform(kept, self.stop_s, self.step_s)
        output = self.run_dir / "out.txt"
        output.unlink(missing_ok=True)
        (self.run_dir / "deck.sp").write_text(text)
        environment = dict(os.environ, PDK_ROOT=str(self.pdk_root), PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
        # One ngspice at a time on this machine, whichever make target or process asks.
        with open(self.cache / "ngspice.lock", "w") as lock:
            fcntl.flock(lock, fcntl.LOCK_EX)
            try:
                result = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=self.run_dir, capture_output=True,
                                        text=True, timeout=SIMULATION_TIMEOUT_S, env=environment)
            except subprocess.TimeoutExpired:
                raise Refused(f"simulation of {edge} at {offset_s:.6e} s timed out after {SIMULATION_TIMEOUT_S} s")
        (self.run_dir / "ngspice.log").write_text(result.stdout + result.stderr)
        errors = [line for line in (result.stdout + result.stderr).splitlines() if re.search(r"\berror\b", line, re.I)]
        if result.returncode != 0 or errors or not output.is_file():
            detail = errors[:3] or (result.stdout + result.stderr).splitlines()[-3:]
            raise Refused(f"simulation of {edge} at {offset_s:.6e} s failed (exit {result.returncode}): {detail}")
        rows = waveform(output, self.stop_s, self.step_s)
        shutil.copy(output, kept)
        self.simulated += 1
        return rows


def last_crossing(rows, level, after):
    found = None
    for (t1, v1), (t2, v2) in zip(rows, rows[1:]):
        if t2 > after and (v1 - level) * (v2 - level) < 0:
            found = t1 + (level - v1) * (t2 - t1) / (v2 - v1)
    return found


def characterize(simulator, corner_name, corner, edge):
    settings = simulator.settings
    label = f"{corner_name} {edge}"
    supply = corner["supply_v"]
    half = supply / 2
    sample = settings["sample_edge_ns"] * 1e-9
    rises = edge in ("rise", "release")

    # The bisection can land so close to the balance point that Q is still on its way at the end of the run, and
    # there the side of the half supply decides. Every other point must have settled.
    def sample_at(offset_s, settled=True):
        rows = simulator.run(corner, edge, offset_s)
        final = rows[-1][1]
        if settled and abs(final - half) < 0.4 * supply:
            raise Refused(f"{label}: Q is at {final:.3f} V at the end of the run with offset {offset_s:.6e} s")
        return rows, (final > half) == rises

    # CAPTURE BOUNDARY
    early, late = (value * 1e-9 for value in settings["bracket_ns"])
    if not sample_at(early)[1]:
        raise Refused(f"{label}: no capture at {early * 1e9:.3f} ns, so the bracket holds no capture boundary")
    if sample_at(late)[1]:
        raise Refused(f"{label}: still captured at {late * 1e9:.3f} ns, so the bracket holds no capture boundary")
    resolution = settings["resolution_fs"] * 1e-15
    steps = 0
    while late - early > resolution:
        middle = (early + late) / 2
        if sample_at(middle, settled=False)[1]:
            early = middle
        else:
            late = middle
        steps += 1

    # SWEEP
    def decades(spec):
        start, stop, step = spec
        count = int(round((stop - start) / step))
        return [10 ** (start + step * index) for index in range(count + 1)]

    capture = []
    for distance in decades(settings["capture_decades"]):
        rows, took = sample_at(early - distance)
        if not took:
            raise Refused(f"{label}: no capture {distance:.3e} s before the boundary")
        crossing = last_crossing(rows, half, sample)
        if crossing is None:
            raise Refused(f"{label}: Q never crossed {half:.3f} V {distance:.3e} s before the boundary")
        capture.append((distance, crossing - sample))
    retain = []
    for distance in decades(settings["retain_decades"]):
        rows, took = sample_at(late + distance)
        if took:
            raise Refused(f"{label}: captured {distance:.3e} s after the boundary")
        old = 0.0 if rises else supply
        excursion = max(abs(v - old) for t, v in rows if t > sample) / supply
        crossing = last_crossing(rows, half, sample)
        retain.append((distance, None if crossing is None else crossing - sample, excursion))
    rows, took = sample_at(early - settings["nominal_lead_ns"] * 1e-9)
    crossing = last_crossing(rows, half, sample)
    if not took or crossing is None:
        raise Refused(f"{label}: no clean capture {settings['nominal_lead_ns']} ns before the boundary")
    return {"corner": corner_name, "edge": edge, "boundary_s": early, "bisection_steps": steps,
            "bracket_width_s": late - early, "t_cq_nominal_s": crossing - sample, "capture": capture, "retain": retain}


def corner_figures(results):
    """One tau and T_w that bound every edge of a kind: the largest tau and the largest window."""
    nominal = max(result["t_cq_nominal_s"] for result in results)
    tau = max(result["fit"]["tau_s"] for result in results)
    t_w = max(window_width(result["fit"]["t0_s"], result["fit"]["tau_s"], nominal) for result in results)
    return {"tau_s": tau, "t_w_s": t_w, "t_cq_nominal_s": nominal}


# DESIGN

def read_crossings(path):
    try:
        with open(path, newline="") as file:
            reader = csv.DictReader(file, delimiter="\t")
            if reader.fieldnames != CROSSING_COLUMNS:
                raise Refused(f"crossings {path}: columns {reader.fieldnames}, expected {CROSSING_COLUMNS}")
            rows = list(reader)
    except OSError as error:
        raise Refused(f"crossings {path}: {error}")
    for row in rows:
        try:
            row["bits"] = int(row["bits"])
            row["changes_per_period"] = float(row["changes_per_period"])
        except ValueError:
            raise Refused(f"crossings {path}: row {row['crossing']} cannot be parsed")
        if row["coding"] not in ("gray", "single") or row["edge"] not in ("data", "release"):
            raise Refused(f"crossings {path}: row {row['crossing']} has coding {row['coding']}, edge {row['edge']}")
        if row["coding"] == "single" and row["bits"] != 1:
            raise Refused(f"crossings {path}: row {row['crossing']} is single with {row['bits']} bits")
    return rows


def bit_names(row):
    if row["bits"] == 1:
        return [row["first_stage"]]
    return [f"{row['first_stage']}[{bit}]" for bit in range(row["bits"])]


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Refused(f"netlist: {error}")
    instances = {}
    loads = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin not in ("Q", "Q_N", "X", "Y"):
                loads.setdefault(net, []).append((cell, pin))
    if not instances:
        raise Refused(f"netlist {path}: no cells found")
    return instances, loads


def flop_base(name):
    match = re.fullmatch(r"(.*\.stage[12](?:\[\d+\])?)\$_DFF_\w+", name)
    return match.group(1) if match else None


def read_wire_caps(path, nets):
    """Total wire capacitance in fF of the named nets, from the SPEF's name map and D_NET lines."""
    wanted = {net.lstrip("\\").strip() for net in nets}
    names = {}
    caps = {}
    try:
        with open(path) as file:
            for line in file:
                if line.startswith("*D_NET"):
                    fields = line.split()
                    if fields[1] in names:
                        caps[names[fields[1]]] = float(fields[2]) * 1000.0
                elif line.startswith("*") and line[1:2].isdigit():
                    fields = line.split(None, 1)
                    name = fields[1].strip().replace("\\", "") if len(fields) == 2 else ""
                    if name in wanted:
                        names[fields[0]] = name
                elif line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                    raise Refused(f"SPEF {path}: capacitance unit {line.strip()}, expected 1 PF")
    except OSError as error:
        raise Refused(f"SPEF: {error}")
    return caps


def liberty_cell(text, cell):
    start = re.search(r"cell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
    if not start:
        raise Refused(f"Liberty: no cell {cell}")
    return block(text, start.end() - 1)


def block(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise Refused("Liberty: unbalanced braces")


def liberty_pin(cell_text, pin):
    start = re.search(r"\bpin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)\s*\{", cell_text)
    if not start:
        raise Refused(f"Liberty: no pin {pin}")
    return block(cell_text, start.end() - 1)


def pin_capacitance(text, cell, pin):
    found = re.search(r"^\s*capacitance\s*:\s*([\d.eE+-]+)", liberty_pin(liberty_cell(text, cell), pin), re.M)
    if not found:
        raise Refused(f"Liberty: no capacitance on {cell}/{pin}")
    return float(found.group(1)) * 1000.0


def setup_time(text, cell, pin, slew_ns):
    """Worst setup of the pin against the rising clock where both transitions are at most slew_ns."""
    pin_text = liberty_pin(liberty_cell(text, cell), pin)
    worst = None
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_text):
        body = block(pin_text, timing.end() - 1)
        if not re.search(r"timing_type\s*:\s*\"?setup_rising\"?", body):
            continue
        for table in re.finditer(r"(rise|fall)_constraint\s*\(\s*\w+\s*\)\s*\{", body):
            values = block(body, table.end() - 1)
            first = [float(x) for x in re.search(r"index_1\s*\(\s*\"([^\"]+)\"", values).group(1).split(",")]
            second = [float(x) for x in re.search(r"index_2\s*\(\s*\"([^\"]+)\"", values).group(1).split(",")]
            rows = re.findall(r"\"([^\"]+)\"", re.search(r"values\s*\((.*?)\)\s*;", values, re.S).group(1))
            for row_index, row in enumerate(rows):
                for column_index, value in enumerate(row.split(",")):
                    if first[row_index] <= slew_ns + 1e-9 and second[column_index] <= slew_ns + 1e-9:
                        worst = max(worst if worst is not None else -1e9, float(value))
    if worst is None:
        raise Refused(f"Liberty: no setup_rising table on {cell}/{pin}")
    return worst * 1e-9


def read_clock_table(path):
    arrivals = {}
    try:
        with open(path, newline="") as file:
            for row in csv.DictReader(file, delimiter="\t"):
                if row["scene"] == SCENE and row["early_ns"] != "none":
                    arrivals[row["pin"]] = (float(row["early_ns"]) * 1e-9, float(row["late_ns"]) * 1e-9)
    except (OSError, KeyError, ValueError) as error:
        raise Refused(f"clock table {path}: {error}")
    if not arrivals:
        raise Refused(f"clock table {path}: no arrivals at {SCENE}")
    return arrivals


def read_sdc_clocks(path, grade, overrides):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Refused(f"constraints: {error}")
    periods = {}
    for name, period in re.findall(r"^create_clock -name (\S+) -period (\S+)", text, re.M):
        periods[name] = float(grade) if period == "$core_period" else float(period)
    uncertainty = {}
    for value, names in re.findall(r"^set_clock_uncertainty -setup (.+?) \[get_clocks \{?([^}\]]+)\}?\]", text, re.M):
        scaled = re.search(r"\{([\d.]+) \* \$core_period\}", value)
        amount = float(scaled.group(1)) * float(grade) if scaled else float(value)
        for name in names.split():
            uncertainty[name] = amount
    if not periods or set(periods) != set(uncertainty):
        raise Refused(f"constraints {path}: clocks {sorted(periods)} and setup uncertainty on {sorted(uncertainty)}")
    for name, period in overrides.items():
        if name not in periods:
            raise Refused(f"settings: no clock {name} in the constraints")
        periods[name] = float(period)
    return ({name: value * 1e-9 for name, value in periods.items()},
            {name: value * 1e-9 for name, value in uncertainty.items()})


# CHECK

def design_checks(args, settings, crossings, liberty_slow):
    """The crossing list covers every first stage of the netlist, each is the characterized cell, and no first
    stage drives more than the simulated load."""
    faults = []
    instances, loads = read_netlist(args.netlist)
    netlist_stages = {}
    for name, (cell, pins) in instances.items():
        base = flop_base(name)
        if base and ".stage1" in base:
            netlist_stages[base] = (name, cell, pins)
    listed = {bit: row for row in crossings for bit in bit_names(row)}
    for base in sorted(set(netlist_stages) - set(listed)):
        faults.append(("unlisted", f"first stage {base} of the netlist is in no crossing"))
    for base in sorted(set(listed) - set(netlist_stages)):
        faults.append(("missing", f"first stage {base} of crossing {listed[base]['crossing']} is not in the netlist"))
    stages = {}
    nets = {}
    for base in sorted(set(listed) & set(netlist_stages)):
        name, cell, pins = netlist_stages[base]
        second = base.replace(".stage1", ".stage2")
        second_name = next((n for n in instances if flop_base(n) == second), None)
        if cell != settings["cell"]:
            faults.append(("cell", f"first stage {base} is {cell}, and only {settings['cell']} is characterized"))
        if second_name is None:
            faults.append(("second", f"first stage {base} has no second stage {second}"))
            continue
        if instances[second_name][1].get("D") != pins.get("Q"):
            faults.append(("second", f"{second_name} does not take D from {name}"))
        nets[base] = pins.get("Q", "")
        stages[base] = (name, second_name)
    caps = read_wire_caps(args.spef, nets.values())
    worst_load = (0.0, None)
    for base, net in nets.items():
        key = net.lstrip("\\").strip()
        if key not in caps:
            faults.append(("load", f"net {key} of {base} has no parasitics in {args.spef}"))
            continue
        load = caps[key] + sum(pin_capacitance(liberty_slow, cell, pin) for cell, pin in loads.get(net, []))
        worst_load = max(worst_load, (load, base))
        if load > settings["load_ff"]:
            faults.append(("load", f"{base} drives {load:.1f} fF, above the simulated {settings['load_ff']} fF"))
    return faults, stages, worst_load


def main():
    parser = argparse.ArgumentParser(description="Synchronizer MTBF from a transistor-level characterization.")
    parser.add_argument("--settings", action="append", required=True, help="JSON; later files override keys")
    parser.add_argument("--crossings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="slow-corner parasitics")
    parser.add_argument("--clock-table", action="append", required=True, metavar="GRADE=TSV")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cache", help="simulation results kept by the hash of deck and kit; default OUT/cache")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        status = run(args, out)
    except Refused as error:
        print(f"REFUSED {error}")
        print("MTBF FAIL")
        return 1
    return status


def run(args, out):
    settings = load_settings(args.settings)
    crossings = read_crossings(args.crossings)
    tables = {}
    for item in args.clock_table:
        grade, _, path = item.partition("=")
        if grade not in GRADES:
            raise Refused(f"clock table for grade {grade}, expected one of {GRADES}")
        tables[grade] = read_clock_table(path)
    if set(tables) != set(GRADES):
        raise Refused(f"clock tables for grades {sorted(tables)}, expected {GRADES}")
    liberty = {}
    for name, corner in settings["corners"].items():
        path = Path(args.pdk_root) / settings["liberty_dir"] / corner["liberty"]
        try:
            liberty[name] = path.read_text()
        except OSError as error:
            raise Refused(f"Liberty: {error}")
    judged = [name for name, corner in settings["corners"].items() if corner["judged"]]
    if len(judged) != 1:
        raise Refused(f"settings: {len(judged)} corners are judged, expected one")

    # DESIGN
    faults, stages, (worst_load, worst_stage) = design_checks(args, settings, crossings, liberty[judged[0]])
    print(f"netlist: {len(stages)} first stages in {len(crossings)} crossings, every one {settings['cell']}; "
          f"largest load {worst_load:.1f} fF ({worst_stage}), simulated {settings['load_ff']} fF")
    if faults:
        for key, text in faults:
            print(f"FAIL {key}: {text}")
        print("MTBF FAIL")
        return 1

    # CHARACTERIZATION
    simulator = Simulator(settings, args.pdk_root, out / "spice", args.cache or out / "cache")
    results = {}
    for corner_name, corner in settings["corners"].items():
        for edge in settings["edges"]:
            if edge not in EDGES:
                raise Refused(f"settings: unknown edge {edge}")
            result = characterize(simulator, corner_name, corner, edge)
            write_sweep(out / f"sweep_{corner_name}_{edge}.tsv", result)
            fit = fit_region(result["capture"], result["t_cq_nominal_s"], settings, f"{corner_name} {edge}")
            result["fit"] = fit
            results[(corner_name, edge)] = result
            print(f"tau: {corner_name:<8}{edge:<8} tau {fit['tau_s'] * 1e12:7.2f} ps  "
                  f"T_w {window_width(fit['t0_s'], fit['tau_s'], result['t_cq_nominal_s']) * 1e12:7.2f} ps  "
                  f"t_cq {result['t_cq_nominal_s'] * 1e12:6.1f} ps  boundary {result['boundary_s'] * 1e12:8.3f} ps  "
                  f"fit {fit['d_min_s']:.0e}..{fit['d_max_s']:.0e} s, {fit['points']} points, "
                  f"residual {fit['residual_s'] * 1e12:.2f} ps")
    print(f"simulations: {simulator.simulated} run, {simulator.reused} taken from the cache")
    figures = {}
    for corner_name in settings["corners"]:
        for kind, edges in (("data", DATA_EDGES), ("release", ("release",))):
            chosen = [results[(corner_name, edge)] for edge in edges if (corner_name, edge) in results]
            if not chosen:
                raise Refused(f"settings: no {kind} edge characterized at {corner_name}")
            figures[(corner_name, kind)] = corner_figures(chosen)

    # MTBF
    bar = settings["bar_years"]
    verdict = []
    summary = {"characterization": {f"{c} {e}": r for (c, e), r in results.items()}, "mtbf": {}}
    for grade in GRADES:
        periods, uncertainty = read_sdc_clocks(args.sdc, grade, settings.get("clock_ns", {}))
        for corner_name in settings["corners"]:
            setup = setup_time(liberty[corner_name], settings["cell"], "D", settings["setup_slew_ns"])
            lines, block_rates, data_rates = [], [], []
            for row in crossings:
                figure = figures[(corner_name, row["edge"])]
                for clock in (row["to"], row["rate_clock"]):
                    if clock not in periods:
                        raise Refused(f"crossing {row['crossing']}: no clock {clock} in the constraints")
                period = periods[row["to"]]
                shares = gray_shares(row["bits"]) if row["coding"] == "gray" else [1.0]
                rates, worst_t_r = [], None
                for base, share in zip(bit_names(row), shares):
                    first, second = stages[base]
                    try:
                        launch = tables[grade][f"{first}/CLK"][1]
                        capture = tables[grade][f"{second}/CLK"][0]
                    except KeyError as error:
                        raise Refused(f"clock table of grade {grade}: no arrival at {error}")
                    t_r = (period - figure["t_cq_nominal_s"] - setup - (launch - capture)
                           - settings["wire_margin_ns"] * 1e-9 - uncertainty[row["to"]])
                    f_data = share * row["changes_per_period"] / periods[row["rate_clock"]]
                    rates.append(log_failure_rate(t_r, figure["tau_s"], figure["t_w_s"], 1 / period, f_data))
                    worst_t_r = t_r if worst_t_r is None else min(worst_t_r, t_r)
                crossing_rate = combine_rates(rates)
                block_rates.append(crossing_rate)
                if row["edge"] == "data":
                    data_rates.append(crossing_rate)
                lines.append((row, worst_t_r, log10_years(max(rates)), log10_years(crossing_rate)))
            total = log10_years(combine_rates(block_rates))
            data_total = log10_years(combine_rates(data_rates))
            report_grade(grade, corner_name, figures, setup, lines, data_total, total, bar)
            summary["mtbf"][f"{grade} {corner_name}"] = {
                "log10_years_block": total, "log10_years_data": data_total,
                "crossings": {row["crossing"]: {"t_r_s": t_r, "log10_years": years} for row, t_r, _, years in lines}}
            if settings["corners"][corner_name]["judged"] and total < math.log10(bar):
                verdict.append(f"FAIL bar: block MTBF {years_text(total)} years at grade {grade} ns "
                               f"(clk_core {periods['clk_core'] * 1e9:.3f} ns), {corner_name} corner, "
                               f"under the bar of {bar} years")
    (out / "mtbf.json").write_text(json.dumps(summary, indent=1, default=str))
    for line in verdict:
        print(line)
    print("MTBF FAIL" if verdict else "MTBF PASS")
    return 1 if verdict else 0


def write_sweep(path, result):
    with open(path, "w") as file:
        file.write("side\tdistance_s\tt_cq_s\tq_excursion\n")
        for distance, t_cq in result["capture"]:
            file.write(f"capture\t{distance:.3e}\t{t_cq:.6e}\t1\n")
        for distance, t_cq, excursion in result["retain"]:
            file.write(f"retain\t{distance:.3e}\t{'none' if t_cq is None else f'{t_cq:.6e}'}\t{excursion:.4f}\n")


def report_grade(grade, corner_name, figures, setup, lines, data_total, total, bar):
    data = figures[(corner_name, "data")]
    release = figures[(corner_name, "release")]
    print(f"\nMTBF at clk_core {grade} ns, {corner_name} corner: data tau {data['tau_s'] * 1e12:.2f} ps, "
          f"T_w {data['t_w_s'] * 1e12:.2f} ps; release tau {release['tau_s'] * 1e12:.2f} ps, "
          f"T_w {release['t_w_s'] * 1e12:.2f} ps; t_cq {data['t_cq_nominal_s'] * 1e12:.1f} ps, "
          f"setup {setup * 1e12:.1f} ps")
    print(f"{'crossing':<24}{'to':>10}{'bits':>5}{'edge':>8}{'t_r ns':>9}{'worst bit, years':>18}"
          f"{'crossing, years':>17}")
    for row, t_r, bit_years, years in lines:
        print(f"{row['crossing']:<24}{row['to']:>10}{row['bits']:>5}{row['edge']:>8}{t_r * 1e9:9.3f}"
              f"{years_text(bit_years):>18}{years_text(years):>17}")
    print(f"total {grade} ns {corner_name}: data crossings {years_text(data_total)} years, "
          f"block with reset releases {years_text(total)} years, bar {bar} years")


if __name__ == "__main__":
    sys.exit(main())
