#!/usr/bin/env python3
"""Agreement of the hand-off views with each other, with the final layout and with the frozen pins."""

import argparse
import bisect
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lef_pins  # noqa: E402
import scan_chains  # noqa: E402

KEY = "handoff_views"
SUPPLY_LAYERS = {"M8", "M9"}
BLOCKED_LAYERS = {f"M{number}" for number in range(1, 8)}


class CheckError(Exception):
    pass


# Ports
def bus_ports(bits):
    """{name: (direction, width)} from {bit or port name: direction}, checking that each bus is whole."""
    buses = {}
    for name, direction in bits.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append((index, direction))
    ports = {}
    for base, members in buses.items():
        directions = {direction for _, direction in members}
        indices = sorted(index for index, _ in members if index is not None)
        if len(directions) != 1:
            raise CheckError(f"{base} has bits of several directions")
        if indices and indices != list(range(len(members))):
            raise CheckError(f"{base} has bits {indices[0]} to {indices[-1]} with gaps or repeats")
        ports[base] = (directions.pop(), len(indices) if indices else 0)
    return ports


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^\s*MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not macro or not size:
        raise CheckError(f"{path} has no MACRO with a SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        pins[match.group(1)] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).upper() if use else "SIGNAL",
            "layers": set(re.findall(r"LAYER\s+(\S+)\s*;", body)),
            "rects": [tuple(float(value) for value in rect) for rect in re.findall(
                r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body)],
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    blocked = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))) if obstruction else set()
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins, blocked


def read_netlist(path):
    """The top module's name and {port: (direction, width)}."""
    ports = {}
    with open(path) as handle:
        text = handle.read(1 << 20)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\b(?:wire|endmodule)\b", text, re.S)
    if not module:
        raise CheckError(f"{path}: no module header")
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(3), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return module.group(1), ports


def read_die(path):
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
            if line.startswith("COMPONENTS"):
                break
    raise CheckError(f"{path}: no DIEAREA with units before the components")


# Liberty
def liberty_tokens(text):
    pattern = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)
    for token in pattern.findall(text):
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = list(liberty_tokens(open(path).read()))
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    group.attributes[name] = values
                    if tokens[position] == ";":
                        position += 1
            else:
                raise CheckError(f"{path}: unexpected {tokens[position]!r} after {name}")
        position += 1

    if tokens[0] != "library" or tokens[1] != "(":
        raise CheckError(f"{path} is no Liberty library")
    position = 1
    library = Group("library", arguments())
    position += 1
    body(library)
    return library


class LibertyView:
    def __init__(self, path):
        self.path = path
        library = parse_liberty(path)
        self.templates = {group.args[0]: group for group in library.find("lu_table_template")}
        cells = library.find("cell")
        if len(cells) != 1:
            raise CheckError(f"{path} holds {len(cells)} cells, not one")
        cell = cells[0]
        self.name = cell.args[0]
        self.pins = {}
        bits = {}
        for pin in cell.find("pin"):
            self.pins[pin.args[0]] = pin
            bits[pin.args[0]] = pin.attributes.get("direction", "")
        # Timing groups outside a pin would hold every bit of a bus at once, which the comparison reads bit by bit.
        self.outside = [f"cell {self.name}"] if cell.find("timing") else []
        for bus in cell.find("bus"):
            if bus.find("timing"):
                self.outside.append(f"bus {bus.args[0]}")
            for pin in bus.find("pin"):
                self.pins[pin.args[0]] = pin
                bits[pin.args[0]] = pin.attributes.get("direction", bus.attributes.get("direction", ""))
        self.ports = bus_ports(bits)
        self.supplies = {pin.args[0] for pin in cell.find("pg_pin")}

    def table(self, group, values):
        template = self.templates.get(group.args[0]) if group.args and group.args[0] != "scalar" else None
        rows = [[float(value) for value in row.split(",")] for row in group.attributes["values"]]
        if template is None:
            return rows[0][0]
        variables = [template.attributes.get(f"variable_{number}") for number in (1, 2)]
        indices = []
        for number in (1, 2):
            index = group.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
            indices.append([float(value) for value in index[0].split(",")] if index else None)
        if variables[1] is None:
            return interpolate(indices[0], rows[0] if len(rows) == 1 else [row[0] for row in rows],
                               values[variables[0]])
        column = [interpolate(indices[1], row, values[variables[1]]) for row in rows]
        return interpolate(indices[0], column, values[variables[0]])

    def arcs(self, port, clock, kind, tables, values):
        pin = self.pins.get(port)
        if pin is None:
            raise CheckError(f"{self.path} has no pin {port}")
        found = []
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type") != kind or timing.attributes.get("related_pin") != clock:
                continue
            found += [self.table(group, values) for group in timing.groups if group.kind in tables]
        if not found:
            raise CheckError(f"{self.path}: {port} has no {kind} arc from {clock}")
        return found

    def arc_kinds(self, port):
        """{(timing type, related pin)} of a pin"""
        pin = self.pins.get(port)
        if pin is None:
            raise CheckError(f"{self.path} has no pin {port}")
        return {(timing.attributes.get("timing_type", "combinational"), timing.attributes.get("related_pin", ""))
                for timing in pin.find("timing")}

    def is_clock(self, port):
        return self.pins[port].attributes.get("clock", "false") == "true"

    def capacitance(self, port):
        return float(self.pins[port].attributes.get("capacitance", 0))


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[at], index[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - x0) / (x1 - x0)


# Timing of the final layout
# Each signal port belongs to one kind. Data ports are compared figure by figure, the others by the presence of
# arcs and paths only, for the reason given here, which the log prints with the ports.
UNCOMPARED = {
    "clock": "clock sources, whose model holds tree, pulse width and period arcs and no data arc",
    "held": "held by case analysis in the functional mode, so the layout has no path and the model no arc",
    "reset": "bounded by a max delay that ignores clock latency, which the model writes as a setup arc at the clock "
             "pin including the latency, so only which clocks have an arc is compared, and the max delay path into the "
             "test-mode bypass, which case analysis blocks, ends at no register and has no arc",
}
NO_CLOCK = "(none)"
CLOCK_ARCS = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
FIGURES = {
    ("input", "max"): ("setup", "setup_rising"),
    ("input", "min"): ("hold", "hold_rising"),
    ("output", "max"): ("clock to output, late", "rising_edge"),
    ("output", "min"): ("clock to output, early", "rising_edge"),
}


def path_clock(lines, side):
    """The clock of a path's Startpoint or Endpoint, else NO_CLOCK"""
    head = " ".join(line.strip() for line in lines[:4])
    match = re.search(side + r": \S+ \([^)]*clocked by (\S+?)\)", head)
    return match.group(1) if match else NO_CLOCK


def read_paths(path):
    """{port: (direction, {(delay, clock): paths, each a list of lines})} from the report of checks/views.tcl

    A section of the report holds the paths at one clock, or at every clock where its clock is *.
    """
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("Clocks "):
        raise CheckError(f"{path} does not begin with its clocks")
    clocks = lines[0].split()[1:]
    sections = []
    for line in lines[1:]:
        match = re.fullmatch(r"Port (\S+) (input|output) (max|min) (\S+)", line.strip())
        if match:
            sections.append((match.groups(), []))
        elif sections:
            sections[-1][1].append(line)
        elif line.strip():
            raise CheckError(f"{path}: {line.strip()!r} before the first port")
    ports = {}
    for (name, direction, delay, given), body in sections:
        paths, empty = [], False
        for line in body:
            if line.startswith("Startpoint:"):
                paths.append([])
            if paths:
                paths[-1].append(line)
            elif line.strip() == "No paths found.":
                empty = True
            elif line.strip():
                raise CheckError(f"{path}: {line.strip()!r} at {name} {delay}")
        if empty == bool(paths):
            raise CheckError(f"{path}: {name} {delay} at {given} has {len(paths)} paths and "
                             f"{'a' if empty else 'no'} 'No paths found.'")
        found = ports.setdefault(name, (direction, {}))[1]
        for clock in clocks if given == "*" else [given]:
            found.setdefault((delay, clock), [])
        for lines_of_path in paths:
            clock = path_clock(lines_of_path, "Endpoint" if direction == "input" else "Startpoint")
            if clock == NO_CLOCK and given == "*":
                found.setdefault((delay, clock), [])
            elif clock not in clocks or (given != "*" and clock != given):
                raise CheckError(f"{path}: a {delay} path of {name} at {given} is clocked by {clock}")
            if found[(delay, clock)]:
                raise CheckError(f"{path}: {name} has two {delay} paths at {clock}")
            found[(delay, clock)].append(lines_of_path)
    return ports


def path_figures(lines, port):
    rows = []
    arrival = None
    for line in lines:
        match = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(\S.*)$", line)
        if match:
            rows.append((float(match.group(1)), float(match.group(2)), match.group(3).strip()))
            continue
        match = re.match(r"\s*(-?[\d.]+)\s+data arrival time", line)
        if match and arrival is None:
            arrival = float(match.group(1))
            rows.append((None, arrival, "data arrival time"))
    if arrival is None:
        raise CheckError(f"path through {port} has no data arrival")
    split = next(number for number, row in enumerate(rows) if row[2] == "data arrival time")
    launch, capture = rows[:split], rows[split + 1:]

    def first(part, pattern):
        for delay, time, text in part:
            match = re.fullmatch(pattern, text)
            if match:
                return delay, time, match
        return None

    edge = first(launch, r"clock (\S+) \((rise|fall) edge\)")
    at_port = first(launch, re.escape(port) + r" \((in|out)\)")
    if not edge or not at_port:
        raise CheckError(f"path through {port} has no launching edge or no port line")
    figures = {"launch_clock": edge[2].group(1), "launch_edge": edge[1], "arrival": arrival, "port": at_port[1]}
    capture_edge = first(capture, r"clock (\S+) \((rise|fall) edge\)")
    network = first(capture, r"clock network delay \(\w+\)")
    pessimism = first(capture, r"clock reconvergence pessimism")
    check = first(capture, r"library (setup|hold) time")
    if capture_edge and network and check:
        figures.update(capture_clock=capture_edge[2].group(1), capture_clock_arrival=network[0] + (
            pessimism[0] if pessimism else 0.0), check=check[0])
    return figures


def read_constraints(path):
    text = open(path).read()
    if re.search(r"^\s*source\b", text, re.M) or "$" in re.sub(r"#.*", "", text):
        raise CheckError(f"{path} sources a file or uses a variable")
    derates = dict(((side, kind), float(value)) for side, kind, value in re.findall(
        r"^set_timing_derate -(early|late) -(cell_delay|net_delay) ([\d.]+)\s*$", text, re.M))
    load = re.search(r"^set_load ([\d.]+) \[all_outputs\]", text, re.M)
    factors = {}
    for side in ("early", "late"):
        cell, net = derates.get((side, "cell_delay")), derates.get((side, "net_delay"))
        if cell is None or cell != net:
            raise CheckError(f"{path}: no single {side} derate of cells and nets")
        factors[side] = cell
    if not load:
        raise CheckError(f"{path}: no set_load on all outputs")
    return factors, float(load.group(1))


def compare_figure(view, corner, port, direction, delay, figures, derates, load):
    """(figure, Liberty, derate, layout) of one clocked path"""
    if direction == "input":
        if "check" not in figures:
            raise CheckError(f"the {delay} path from {port} ends at no register check")
        clock = figures["capture_clock"]
        data = figures["arrival"] - figures["port"]
        values = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
        if delay == "max":
            layout = data - figures["capture_clock_arrival"] - figures["check"]
            model = max(view.arcs(port, clock, "setup_rising", ("rise_constraint", "fall_constraint"), values))
        else:
            layout = figures["capture_clock_arrival"] + figures["check"] - data
            model = max(view.arcs(port, clock, "hold_rising", ("rise_constraint", "fall_constraint"), values))
        return FIGURES[(direction, delay)][0], model, 1.0, layout
    clock = figures["launch_clock"]
    layout = figures["arrival"] - figures["launch_edge"]
    values = {"input_net_transition": 0.0, "related_pin_transition": 0.0,
              "total_output_net_capacitance": view.capacitance(port) + load}
    arcs = view.arcs(port, clock, "rising_edge", ("cell_rise", "cell_fall"), values)
    # The model's delay arcs carry no derate: the timer that reads them applies its own, while the checks come
    # derated. The layout's derates are applied here, as a top with the same ones would.
    if delay == "max":
        return FIGURES[(direction, delay)][0], max(arcs), derates["late"], layout
    return FIGURES[(direction, delay)][0], min(arcs), derates["early"], layout


def compare_timing(view, corner, report, kinds, derates, load, tolerance):
    """Rows of (corner, port, clock, figure, Liberty, derate, layout), and the problems found.

    kinds maps each port that is not a data port to its kind in UNCOMPARED.
    """
    rows, problems = [], []
    paths = read_paths(report)
    problems += [f"{corner} Liberty has timing on the {place}" for place in view.outside]
    model_bits = set(view.pins)
    for name in sorted(model_bits - set(paths)):
        problems.append(f"{corner} {name} is a pin of the Liberty but has no section in the layout's report")
    for name in sorted(set(paths) - model_bits):
        problems.append(f"{corner} {name} is a port of the layout but no pin of the Liberty")
    for port in sorted(set(paths) & model_bits):
        direction, sections = paths[port]
        kind = kinds.get(port, "data")
        model_arcs = view.arc_kinds(port)
        clocks = sorted({clock for _, clock in sections})
        timed = sorted(key for key, found in sections.items() if found)

        if kind == "clock":
            if not view.is_clock(port):
                problems.append(f"{corner} {port} is listed as a clock port but is no clock in the Liberty")
            data_arcs = sorted(f"{arc} from {related}" for arc, related in model_arcs if arc not in CLOCK_ARCS)
            if data_arcs:
                problems.append(f"{corner} clock port {port} has data arcs in the Liberty: {', '.join(data_arcs)}")
            for delay, clock in timed:
                problems.append(f"{corner} clock port {port} has a {delay} path at {clock} in the layout")
            continue
        if view.is_clock(port):
            problems.append(f"{corner} {port} is a clock in the Liberty but not listed as a clock port")

        if kind == "held":
            for arc, related in sorted(model_arcs):
                problems.append(f"{corner} held port {port} has a {arc} arc from {related} in the Liberty")
            for delay, clock in timed:
                problems.append(f"{corner} held port {port} has a {delay} path at {clock} in the layout")
            continue

        allowed = {FIGURES[(direction, delay)][1] for delay in ("max", "min")}
        for arc, related in sorted(model_arcs):
            if arc not in allowed or related not in clocks:
                problems.append(f"{corner} {port} has a {arc} arc from {related or 'no pin'} in the Liberty, "
                                f"which the comparison does not read")
        if not timed:
            problems.append(f"{corner} {port} has no path in the layout and is not listed as a clock, held or reset "
                            f"port")
            continue
        for (delay, clock), found in sorted(sections.items()):
            figure, timing_type = FIGURES[(direction, delay)]
            if clock == NO_CLOCK:
                if kind != "reset" or delay != "max":
                    endpoint = re.sub(r"^Endpoint:\s*", "", next(line for line in found[0] if line.startswith("Endpoint")))
                    problems.append(f"{corner} {port} has a {delay} path to {endpoint} at no clock in the layout, "
                                    f"which no arc of the model can hold")
                continue
            in_model = (timing_type, clock) in model_arcs
            if kind == "reset":
                if found and delay == "min":
                    problems.append(f"{corner} reset port {port} has a min path at {clock} in the layout")
                if found and path_clock(found[0], "Startpoint") != NO_CLOCK:
                    problems.append(f"{corner} reset port {port} starts a clocked path at {clock} in the layout")
            if found and not in_model:
                problems.append(f"{corner} {port} {figure} at {clock}: a path in the layout, no arc in the Liberty")
            elif in_model and not found:
                problems.append(f"{corner} {port} {figure} at {clock}: an arc in the Liberty, no path in the layout")
            if not found or not in_model or kind == "reset":
                continue
            try:
                figures = path_figures(found[0], port)
                ends = figures.get("capture_clock") if direction == "input" else figures["launch_clock"]
                if ends != clock:
                    raise CheckError(f"the path reported at {clock} is clocked by {ends}")
                figure, model, factor, layout = compare_figure(view, corner, port, direction, delay, figures,
                                                               derates, load)
            except CheckError as error:
                problems.append(f"{corner} {port} {figure} at {clock}: {error}")
                continue
            rows.append((corner, port, clock, figure, model, factor, layout))
            if abs(model * factor - layout) > tolerance:
                problems.append(f"{corner} {port} {figure}: Liberty {model * factor:.1f} ps, layout {layout:.1f} ps")
    return rows, problems


def port_kind(port):
    return re.sub(r"\[\d+\]$", "", port)


def summary(rows):
    """Lines of the worst difference per port kind and corner"""
    corners = list(dict.fromkeys(row[0] for row in rows))
    worst, counts, bits = {}, {}, {}
    for corner, port, clock, figure, model, factor, layout in rows:
        kind = port_kind(port)
        difference = model * factor - layout
        counts[kind] = counts.get(kind, 0) + 1
        bits.setdefault(kind, set()).add(port)
        if (kind, corner) not in worst or abs(difference) > abs(worst[(kind, corner)][0]):
            worst[(kind, corner)] = (difference, port, figure)
    lines = [f"{'kind':16} {'bits':>4} {'figures':>7} " + " ".join(f"{corner:>8}" for corner in corners)
             + "  worst at"]
    for kind in sorted(counts):
        cells = [worst.get((kind, corner)) for corner in corners]
        at = max((cell for cell in cells if cell), key=lambda cell: abs(cell[0]))
        lines.append(f"{kind:16} {len(bits[kind]):4} {counts[kind]:7} "
                     + " ".join(f"{cell[0]:8.2f}" if cell else f"{'-':>8}" for cell in cells)
                     + f"  {at[1]} {at[2]}")
    return lines


# Hand-off folder
def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def check_manifest(path, listed_paths):
    """Problems of a manifest against the folder that holds it"""
    folder = os.path.dirname(path)
    listed = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        match = re.fullmatch(r"([0-9a-f]{64})  (\S.*)", line.rstrip("\n"))
        if not match:
            raise CheckError(f"{path} line {number} is neither a comment nor a digest")
        listed[match.group(2)] = match.group(1)
    present = set()
    for root, _, names in os.walk(folder):
        present |= {os.path.relpath(os.path.join(root, name), folder) for name in names}
    present.discard(os.path.basename(path))
    problems = [f"the manifest lacks {name}" for name in sorted(present - set(listed))]
    problems += [f"the manifest lists {name}, which the hand-off lacks" for name in sorted(set(listed) - present)]
    problems += [f"{name} differs from its digest in the manifest" for name in sorted(set(listed) & present)
                 if digest(os.path.join(folder, name)) != listed[name]]
    problems += [f"the manifest does not list {name}" for name in listed_paths if name not in listed]
    return len(listed), problems


def named(pairs):
    result = {}
    for pair in pairs:
        name, path = pair.split("=", 1)
        result[name] = path
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--supply-netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the final layout's DEF")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--timing", action="append", default=[], metavar="CORNER=REPORT",
                        help="report of checks/views.tcl at that corner")
    parser.add_argument("--sdc", required=True, help="the standalone functional constraints")
    for kind, reason in UNCOMPARED.items():
        parser.add_argument(f"--{kind}-ports", nargs="*", default=[], help=f"ports {reason}")
    parser.add_argument("--tolerance", type=float, default=3.0)
    parser.add_argument("--top", required=True, help="the level, which every view must name")
    pins_given = parser.add_mutually_exclusive_group(required=True)
    pins_given.add_argument("--frozen-pins", help="pins and size of the release whose pins are frozen")
    pins_given.add_argument("--own-pins", action="store_true", help="the level has no release whose pins it keeps")
    parser.add_argument("--scan-chains", required=True, help="the chain order file of the hand-off")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--listed", nargs="*", default=[], help="files that the manifest must list")
    parser.add_argument("--same", action="append", default=[], metavar="VIEW=LAYOUT",
                        help="a hand-off file that must equal a file of the final layout")
    args = parser.parse_args()

    problems = []
    try:
        libraries, reports = named(args.liberty), named(args.timing)
        if not libraries or set(libraries) != set(reports):
            raise CheckError("each corner needs a Liberty view and a timing report")
        macro, size, pins, blocked = read_lef(args.lef)
        die = read_die(args.layout)
        views = {corner: LibertyView(path) for corner, path in libraries.items()}
        module, netlist = read_netlist(args.netlist)
        supply_module, supply_netlist = read_netlist(args.supply_netlist)
        derates, load = read_constraints(args.sdc)

        names = {"LEF": macro, "netlist": module, "supply netlist": supply_module}
        names.update({f"{corner} Liberty": view.name for corner, view in views.items()})
        if len(set(names.values())) != 1:
            problems.append("block names differ: " + ", ".join(f"{name} in the {view}" for view, name in names.items()))
        elif macro != args.top:
            problems.append(f"the views name the block {macro}, not {args.top}")
        print(f"block {macro} in the LEF, both netlists and {len(views)} Liberty views")

        # Ports of every view
        lef_signals = bus_ports({name: pin["direction"] for name, pin in pins.items()
                                 if pin["use"] not in ("POWER", "GROUND")})
        lef_supplies = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
        signal_views = {"LEF": lef_signals, "netlist": netlist,
                        "supply netlist": {name: port for name, port in supply_netlist.items()
                                           if name not in lef_supplies}}
        signal_views.update({f"{corner} Liberty": view.ports for corner, view in views.items()})
        for name, ports in signal_views.items():
            for port in sorted(set(lef_signals) | set(ports)):
                if port not in ports:
                    problems.append(f"{name} lacks port {port}")
                elif port not in lef_signals:
                    problems.append(f"LEF lacks port {port} of the {name}")
                elif ports[port] != lef_signals[port]:
                    problems.append(f"{port} is {ports[port][0]} of width {ports[port][1]} in the {name}, "
                                    f"{lef_signals[port][0]} of width {lef_signals[port][1]} in the LEF")
        supply_ports = {name for name, port in supply_netlist.items() if port[0] == "inout"}
        if not lef_supplies:
            problems.append("LEF has no supply pin")
        if supply_ports != lef_supplies:
            problems.append(f"supply pins {sorted(lef_supplies)} in the LEF, {sorted(supply_ports)} in the supply netlist")
        for corner, view in views.items():
            if view.supplies != lef_supplies:
                problems.append(f"supply pins {sorted(view.supplies)} in the {corner} Liberty")

        # Abstract
        for name in sorted(lef_supplies):
            if not SUPPLY_LAYERS <= pins[name]["layers"]:
                problems.append(f"supply pin {name} lies on {sorted(pins[name]['layers'])}, not on M8 and M9")
        for name in sorted(name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")):
            rects = pins[name]["rects"]
            if not rects or not all(rect[0] <= 0 or rect[1] <= 0 or rect[2] >= size[0] or rect[3] >= size[1]
                                    for rect in rects):
                problems.append(f"pin {name} does not lie on the block's edge")
        if blocked != BLOCKED_LAYERS:
            problems.append(f"obstructions on {sorted(blocked)}, not on M1 to M7")
        if abs(size[0] - die[0]) > 0.0005 or abs(size[1] - die[1]) > 0.0005:
            problems.append(f"LEF size {size[0]:g} x {size[1]:g} um, die {die[0]:g} x {die[1]:g} um")

        # Pins against the frozen release
        if args.frozen_pins:
            release, frozen_count, pin_problems = lef_pins.compare(args.frozen_pins, args.lef)
            problems += pin_problems
            pins_text = f"{frozen_count} pins and the size as in release {release}"
        else:
            pins_text = f"{len(pins)} pins of its own, none frozen"

        # Scan chain order
        try:
            chains = scan_chains.Chains(scan_chains.Netlist(args.netlist), args.chains)
            problems += scan_chains.compare_order(chains, args.scan_chains)
        except scan_chains.ChainError as error:
            chains = None
            problems.append(f"scan chains of the netlist: {error}")

        # Manifest and source layout
        listed, manifest_problems = check_manifest(args.manifest, args.listed)
        problems += manifest_problems
        for view, layout in named(args.same).items():
            if digest(view) != digest(layout):
                problems.append(f"{view} is not the final layout's {os.path.basename(layout)}")

        # Timing
        kinds = {}
        for kind in UNCOMPARED:
            for port in getattr(args, f"{kind}_ports"):
                if port in kinds:
                    problems.append(f"{port} is listed as {kinds[port]} and as {kind}")
                kinds[port] = kind
        lef_bits = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        problems += [f"{port} is listed as {kind} but is no signal port of the LEF"
                     for port, kind in sorted(kinds.items()) if port not in lef_bits]
        rows = []
        for corner, view in views.items():
            corner_rows, corner_problems = compare_timing(view, corner, reports[corner], kinds, derates, load,
                                                          args.tolerance)
            rows += corner_rows
            problems += corner_problems
        compared = {row[1] for row in rows}
        problems += [f"{port} has no figure at any corner" for port in sorted(lef_bits - compared - set(kinds))]
    except (CheckError, lef_pins.PinError, scan_chains.ChainError, OSError, KeyError, ValueError,
            IndexError) as error:
        print(f"{KEY}: FAIL could not check the views: {error}")
        return 1

    print(f"{'corner':6} {'port':18} {'clock':10} {'figure':24} {'Liberty':>9} {'derate':>6} {'layout':>9} "
          f"{'diff':>6}")
    for corner, port, clock, figure, model, factor, layout in rows:
        print(f"{corner:6} {port:18} {clock:10} {figure:24} {model:9.2f} {factor:6.2f} {layout:9.2f} "
              f"{model * factor - layout:6.2f}")
    print()
    print("Ports without figures, held to the presence of arcs and paths only")
    for kind, reason in UNCOMPARED.items():
        members = [port for port, given in kinds.items() if given == kind]
        print(f"  {kind}: {' '.join(members) if members else 'none'}, {reason}")
    print()
    print(f"Worst difference per port kind and corner, Liberty less layout in ps, tolerance {args.tolerance:g} ps")
    for line in summary(rows):
        print(f"  {line}")
    for problem in problems:
        print(f"problem: {problem}")

    if problems:
        more = f" and {len(problems) - 3} more" if len(problems) > 3 else ""
        print(f"{KEY}: FAIL {'; '.join(problems[:3])}{more}")
        return 1
    worst = max(rows, key=lambda row: abs(row[4] * row[5] - row[6]))
    bits = sum(max(width, 1) for _, width in lef_signals.values())
    print(f"{KEY}: PASS {len(lef_signals)} signal ports ({bits} bits) and {len(lef_supplies)} supply pins agree in "
          f"LEF, netlists and {len(views)} Liberty views; LEF size {size[0]:g} x {size[1]:g} um is the die; "
          f"{pins_text}; scan order of {chains.count} chains "
          f"({chains.flop_count()} flops) as traced in the netlist; {listed} files in the manifest; "
          f"{len(rows)} figures at {len(compared)} ports within {args.tolerance:g} ps of the layout (worst "
          f"{abs(worst[4] * worst[5] - worst[6]):.1f} ps, {worst[0]} {worst[1]} {worst[3]}); "
          f"{len(kinds)} ports held to their arcs only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
