#!/usr/bin/env python3
"""Slow/typical and fast/typical ratios of the kit's cell delays and timing checks at the layout's own operating points,
and the memory derates that follow from them."""

import argparse
import bisect
import collections
import glob
import gzip
import math
import os
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]:*]+|[(){};,]|\\\n', re.S)
VT_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
DELAY_TABLES = ("cell_rise", "cell_fall")
CHECK_TABLES = ("rise_constraint", "fall_constraint")
ASYNCHRONOUS_TYPES = ("clear", "preset")
CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold", "setup_falling": "setup", "hold_falling": "hold"}
TYPICAL_VIEW_MARGIN = 0.10


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    # Some of the kit's simple attributes end at the line without a semicolon.
    text = re.sub(r"^(\s*\w+\s*:\s*[^;{}\n]*[^;{}\s\\])\s*$", r"\1 ;", text, flags=re.M)
    tokens = [token for token in TOKEN.findall(text) if token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ";"
        if following == ":":
            end = tokens.index(";", position + 2)
            stack[-1].attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position + 2)
            args = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes[name] = args
                position = close + 2 if after == ";" else close + 1
        else:
            position += 1
    return root.groups[0]


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(item) for item in value.replace("\\", "").replace('"', "").split(",") if item.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0], {}) if group.args else {}
        self.variables = [template.get(f"variable_{index}") for index in (1, 2)]
        self.index = []
        for number, key in enumerate(("index_1", "index_2")):
            if key in group.attributes:
                self.index.append(numbers(group.attributes[key]))
            elif f"index_{number + 1}" in template:
                self.index.append(template[f"index_{number + 1}"])
        flat = numbers(group.attributes["values"])
        if len(self.index) == 2:
            width = len(self.index[1])
            self.values = [flat[row * width:(row + 1) * width] for row in range(len(self.index[0]))]
        else:
            self.values = [flat]
            self.index = self.index[:1]

    def lookup(self, point):
        coordinates = [point[variable] for variable in self.variables[:len(self.index)]]
        if len(self.index) == 1:
            return interpolate(self.index[0], self.values[0], coordinates[0])
        rows = [interpolate(self.index[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.index[0], rows, coordinates[0])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    lower = upper - 1
    span = axis[upper] - axis[lower]
    return values[lower] + (values[upper] - values[lower]) * (x - axis[lower]) / span


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            library = parse_liberty(path)
            templates = {}
            for group in library.groups:
                if group.kind.endswith("_template") and group.args:
                    template = dict(group.attributes)
                    for key in ("index_1", "index_2"):
                        if key in template:
                            template[key] = numbers(template[key])
                    templates[group.args[0]] = template
            for cell in library.children("cell"):
                self.cells[cell.args[0]] = self.arcs(cell, templates)

    @staticmethod
    def arcs(cell, templates):
        arcs = {}
        pins = []
        for pin in cell.children("pin"):
            pins.append(pin)
        for bus in cell.children("bus"):
            pins.extend(bus.children("pin"))
        for pin in pins:
            for timing in pin.children("timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                related = timing.attributes.get("related_pin", "").strip('"')
                for table in timing.groups:
                    if table.kind in DELAY_TABLES + CHECK_TABLES and "values" in table.attributes:
                        key = (pin.args[0], related, kind, table.kind, timing.attributes.get("when", ""))
                        arcs[key] = Table(table, templates)
        return arcs


def master_family(master):
    match = re.match(r"(.+)_ASAP7_75t_(R|L|SL)$", master)
    return (match.group(1), VT_SUFFIX[match.group(2)]) if match else (None, None)


def library_files(folder, vt, corner):
    return sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{vt}_{corner}_nldm_2*.lib*")))


def read_points(path):
    instances = collections.OrderedDict()
    with open(path) as handle:
        next(handle)
        for line in handle:
            instance, master, pin, direction, value = line.rstrip("\n").split("\t")
            entry = instances.setdefault(instance, {"master": master, "input": {}, "output": {}})
            entry[direction][pin] = float(value)
    return instances


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, math.ceil(fraction * len(ordered)) - 1))]


def measure(args):
    instances = read_points(args.points)
    libraries = {}
    ratios = {(corner, kind): [] for corner in ("SS", "FF") for kind in ("delay", "setup", "hold")}
    used = collections.Counter()
    slews, loads = [], []
    skipped = collections.Counter()
    for instance, entry in instances.items():
        master = entry["master"]
        base, vt = master_family(master)
        if base is None:
            skipped[master] += 1
            continue
        for corner in ("TT", "SS", "FF"):
            if (vt, corner) not in libraries:
                libraries[(vt, corner)] = Library(library_files(args.liberty, vt, corner))
        typical = libraries[(vt, "TT")].cells.get(master)
        if not typical:
            skipped[master] += 1
            continue
        used[master] += 1
        slews.extend(entry["input"].values())
        loads.extend(entry["output"].values())
        for key, table in typical.items():
            pin, related, kind, table_kind, _ = key
            if table_kind in DELAY_TABLES:
                # Tied inputs never switch, and set and clear arcs switch only in reset: the memories have neither.
                if pin not in entry["output"] or not entry["input"].get(related) or kind in ASYNCHRONOUS_TYPES:
                    continue
                point = {"input_net_transition": entry["input"][related],
                         "total_output_net_capacitance": entry["output"][pin]}
                check = "delay"
            else:
                check = CHECK_TYPES.get(kind)
                if check is None or pin not in entry["input"] or related not in entry["input"]:
                    continue
                point = {"constrained_pin_transition": entry["input"][pin],
                         "related_pin_transition": entry["input"][related]}
            # Below the floor a ratio of two small numbers is set by the input slew rather than by the drive, and
            # swings widely: 5 ps arcs of the kit read from 0.44 to 1.71.
            typical_value = table.lookup(point)
            if abs(typical_value) < args.floor:
                continue
            for corner in ("SS", "FF"):
                other = libraries[(vt, corner)].cells[master].get(key)
                if other is None:
                    sys.exit(f"corner_ratios: {master} {key} missing at {corner}")
                value = other.lookup(point)
                if check == "delay":
                    ratios[(corner, check)].append(value / typical_value)
                elif typical_value > 0:
                    ratios[(corner, check)].append(value / typical_value)
    for key, values in ratios.items():
        if not values:
            sys.exit(f"corner_ratios: no {key[1]} arcs measured at {key[0]}")
    return ratios, used, slews, loads, skipped


def derates(ratios):
    # Late delay at the slow corner and early delay at the fast one take the extreme ratio, and the typical view's
    # 10% comes on top. Check requirements never fall below the typical view's, with 10% on top as well.
    margin_up, margin_down = 1 + TYPICAL_VIEW_MARGIN, 1 - TYPICAL_VIEW_MARGIN
    result = {}
    for corner in ("SS", "FF", "TT"):
        delay = ratios.get((corner, "delay"), [1.0])
        setup = ratios.get((corner, "setup"), [1.0])
        hold = ratios.get((corner, "hold"), [1.0])
        result[corner] = {
            "late": max(1.0, max(delay)) * margin_up,
            "early": min(1.0, min(delay)) * margin_down,
            "setup": max(1.0, max(setup)) * margin_up,
            "hold": max(1.0, max(hold)) * margin_up,
        }
    result["bound"] = {
        "late": max(result[corner]["late"] for corner in ("SS", "FF", "TT")),
        "early": min(result[corner]["early"] for corner in ("SS", "FF", "TT")),
        "setup": max(result[corner]["setup"] for corner in ("SS", "FF", "TT")),
        "hold": max(result[corner]["hold"] for corner in ("SS", "FF", "TT")),
    }
    return result


# Derates are written in steps of 0.05, rounded the pessimistic way, so that the small shifts of the extremes from one
# layout to the next stay inside the committed table.
def rounded(value, upward):
    scaled = value * 20
    return (math.ceil(scaled - 1e-9) if upward else math.floor(scaled + 1e-9)) / 20


def write_sdc(path, table, source):
    lines = [
        f"# Generated by flow/corner_ratios.py from {source}; do not edit",
        "# Memory derates by corner: late and early delay, setup and hold requirement",
        "array set sram_derates {",
    ]
    for corner in ("SS", "FF", "TT", "bound"):
        values = table[corner]
        lines.append(f"  {corner} {{late {rounded(values['late'], True):.2f} early {rounded(values['early'], False):.2f}"
                     f" setup {rounded(values['setup'], True):.2f} hold {rounded(values['hold'], True):.2f}}}")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_sdc_table(path):
    table = {}
    with open(path) as handle:
        for match in re.finditer(r"^\s*(\w+) \{late ([\d.]+) early ([\d.]+) setup ([\d.]+) hold ([\d.]+)\}",
                                 handle.read(), re.M):
            table[match.group(1)] = dict(zip(("late", "early", "setup", "hold"), map(float, match.groups()[1:])))
    return table


def summary(ratios, used, slews, loads, skipped):
    lines = [f"cells: {sum(used.values())} instances of {len(used)} masters; not measured: "
             + ", ".join(f"{master} {count}" for master, count in sorted(skipped.items())),
             f"input slew ps: min {min(slews):.1f} p50 {percentile(slews, 0.5):.1f} p99 {percentile(slews, 0.99):.1f}"
             f" max {max(slews):.1f}",
             f"output load fF: min {min(loads):.2f} p50 {percentile(loads, 0.5):.2f} p99 {percentile(loads, 0.99):.2f}"
             f" max {max(loads):.2f}",
             "ratio        arcs      min    p1     p50    p99    max"]
    for (corner, kind), values in sorted(ratios.items()):
        lines.append(f"{corner}/TT {kind:6s} {len(values):8d}  " + "  ".join(
            f"{value:.3f}" for value in (min(values), percentile(values, 0.01), percentile(values, 0.5),
                                          percentile(values, 0.99), max(values))))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("points", help="operating points from flow/operating_points.tcl")
    parser.add_argument("--liberty", required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument("--floor", type=float, default=10.0,
                        help="smallest typical delay, setup or hold value, in ps, whose ratio counts")
    parser.add_argument("--write", help="write the derate table as Tcl here")
    parser.add_argument("--widen", action="store_true", help="keep the written table's more pessimistic figures")
    parser.add_argument("--source", default="the layout's operating points", help="named in the written file")
    parser.add_argument("--compare", help="committed derate table that must be at least as pessimistic")
    parser.add_argument("--report", help="write the ratio summary here")
    parser.add_argument("--check-spread", type=float, default=0.0,
                        help="share added to the setup and hold figures that are written, for their spread between layouts")
    args = parser.parse_args()

    ratios, used, slews, loads, skipped = measure(args)
    table = derates(ratios)
    text = summary(ratios, used, slews, loads, skipped)
    text += "\n" + "\n".join(f"derates {corner}: " + " ".join(f"{key} {value:.4f}" for key, value in values.items())
                             for corner, values in table.items())
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    if args.write:
        # The largest check ratio comes from a few arcs at extreme slews, and moved by up to 12% between the layouts of
        # one netlist, where the delay ratio moved by 2%. A written table can therefore carry a spread on its setup and
        # hold figures, which the comparison with a layout leaves out.
        written = {corner: dict(values) for corner, values in table.items()}
        for values in written.values():
            for key in ("setup", "hold"):
                values[key] *= 1 + args.check_spread
        # A table is only ever widened: a new measurement that asks for less keeps the earlier figure.
        if args.widen and os.path.exists(args.write):
            earlier = read_sdc_table(args.write)
            for corner, values in written.items():
                for key in ("late", "setup", "hold"):
                    values[key] = max(values[key], earlier.get(corner, {}).get(key, 0.0))
                values["early"] = min(values["early"], earlier.get(corner, {}).get("early", 1.0))
        write_sdc(args.write, written, args.source)
    if args.compare:
        committed = read_sdc_table(args.compare)
        failures = []
        for corner, values in table.items():
            if corner not in committed:
                failures.append(f"{corner} missing")
                continue
            for key in ("late", "setup", "hold"):
                if committed[corner][key] + 1e-9 < values[key]:
                    failures.append(f"{corner} {key} {committed[corner][key]:.2f} below measured {values[key]:.4f}")
            if committed[corner]["early"] - 1e-9 > values["early"]:
                failures.append(f"{corner} early {committed[corner]['early']:.2f} above measured {values['early']:.4f}")
        if failures:
            print("corner_derates: FAIL " + "; ".join(failures))
            sys.exit(1)
        print(f"corner_derates: PASS {args.compare} at least as pessimistic as measured")


if __name__ == "__main__":
    main()
