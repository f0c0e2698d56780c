#!/usr/bin/env python3
"""Spare cells of a layout: share, use, reach, the trial of finding R22, wiring, and whether they stand as inserted"""

import argparse
import os
import re
import sys
from collections import defaultdict

import numpy

SPARE_NAME = re.compile(r"^spare_c(\d+)_(\w+)$")
LOGIC_REACH = 25.0
FLOP_REACH = 40.0
SHARE_RANGE = (1.0, 3.0)
TRIAL_FLOP = "SDFHx1"
# Each gate of the trial with the flop it is taken beside
TRIAL_GATES = (("NAND2x1", "result"), ("AO22x1", "chain"), ("INVx1", "chain"))
LANE_KINDS = {"tielo_a", "inv_x1", "nand2", "ao22", "dff"}
PLACED = ("PLACED", "FIXED", "FIRM", "COVER")


class DefError(Exception):
    pass


def spare_cluster(name):
    match = SPARE_NAME.match(name)
    return match.group(1) if match else None


def plain(name):
    return name.replace("\\", "")


def cell_kind(master):
    """Master without its threshold suffix, such as INVx1"""
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def tie_nets(name):
    cluster = spare_cluster(name)
    return {"spare_c%s_lo_a" % cluster, "spare_c%s_lo_b" % cluster}


# Spares in use
# A spare is used when an input sits on a net other than its cluster's tie nets, or its output drives a pin. A
# cluster's TIELO output always drives the inputs of the cluster's spares, so it counts as used only when its net
# reaches some other pin, such as a functional input that takes the constant. The hold-buffer and power reports
# take the same rule from here.
def spare_use(instance_masters, lef_pins, pin_net, nets):
    """Each used spare with the pins that show it"""
    used = {}
    for name, master in instance_masters.items():
        if not spare_cluster(name):
            continue
        ties = tie_nets(name)
        evidence = []
        for pin, direction in sorted(lef_pins[master].items()):
            net = pin_net.get((name, pin))
            if net is None:
                continue
            others = [terminal for terminal in nets[net] if terminal != (name, pin)]
            if direction == "INPUT" and plain(net) not in ties:
                evidence.append(pin)
            elif direction == "OUTPUT" and master.startswith("TIELO"):
                if any(terminal[0] == "PIN" or spare_cluster(terminal[0]) != spare_cluster(name)
                       or lef_pins[instance_masters[terminal[0]]].get(terminal[1]) != "INPUT"
                       for terminal in others):
                    evidence.append(pin)
            elif direction == "OUTPUT" and others:
                evidence.append(pin)
        if evidence:
            used[name] = evidence
    return used


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": None, "pins": {}}
                    masters[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = ""
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# DEF
def statements(lines, end_marker):
    """Statements of a DEF section, each as its list of lines"""
    current = None
    for line in lines:
        if line.startswith(end_marker):
            break
        text = line.strip()
        if text.startswith("- "):
            if current is not None:
                yield current
            current = [text]
        elif current is not None:
            current.append(text)
    if current is not None:
        yield current


class Layout:
    def __init__(self, path):
        self.name = os.path.basename(path)
        self.dbu = None
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        declared = {}
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.dbu = int(words[3])
                elif words[:1] == ["COMPONENTS"] or words[:1] == ["PINS"] or words[:1] == ["NETS"]:
                    declared[words[0]] = int(words[1])
                    read = {"COMPONENTS": self._component, "PINS": self._port, "NETS": self._net}[words[0]]
                    for statement in statements(lines, "END " + words[0]):
                        read(statement)
        if self.dbu is None:
            raise DefError("no UNITS line in %s" % self.name)
        found = {"COMPONENTS": len(self.cells), "PINS": len(self.ports), "NETS": len(self.nets)}
        for section in ("COMPONENTS", "PINS", "NETS"):
            if declared.get(section) != found[section]:
                raise DefError("%s declares %s %s and holds %d" % (self.name, section, declared.get(section, "no"),
                                                                    found[section]))

    def _component(self, statement):
        words = " ".join(statement).split()
        for index in range(3, len(words)):
            if words[index - 1] == "+" and words[index] in PLACED + ("UNPLACED",):
                break
        else:
            raise DefError("no placement for component %s in %s" % (words[1], self.name))
        if words[index] == "UNPLACED":
            self.cells[words[1]] = (words[2], "UNPLACED", None, None, None)
            return
        try:
            x, y = int(words[index + 2]), int(words[index + 3])
            orient = words[index + 5]
        except (IndexError, ValueError):
            raise DefError("cannot parse component %s in %s" % (words[1], self.name))
        self.cells[words[1]] = (words[2], words[index], x, y, orient)

    def _port(self, statement):
        words = " ".join(statement).split()
        self.ports[words[1]] = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"

    def _net(self, statement):
        # Connections stand ahead of the first attribute. The routing after them is not read.
        head = []
        for text in statement:
            cut = re.search(r"(^|\s)[+;]", text)
            head.append(text[:cut.start()] if cut else text)
            if cut:
                break
        words = " ".join(head).split(None, 2)
        name, connections = words[1], words[2] if len(words) > 2 else ""
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", connections).strip():
            raise DefError("cannot parse the connections of net %s in %s" % (name, self.name))
        self.nets[name] = terminals
        for terminal in terminals:
            self.pin_net[terminal] = name


# Classes of cells
def cell_role(master, masters):
    lef_class = masters[master]["class"]
    if not lef_class.startswith("CORE"):
        return "macro"
    if lef_class == "CORE SPACER":
        return "filler"
    if lef_class == "CORE WELLTAP":
        return "tap"
    return "standard"


def spare_role(master, masters):
    if masters[master]["class"] in ("CORE TIEHIGH", "CORE TIELOW"):
        return "tie"
    if re.match(r"S?DFF|SDF", master):
        return "flop"
    return "logic"


def centre(cell, masters):
    master, _, x, y, orient = cell
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width * 500.0, y + height * 500.0


# Checks
def drivers(layout, net, masters):
    found = []
    for inst, pin in layout.nets[net]:
        if inst == "PIN":
            if layout.ports.get(pin) in ("INPUT", "INOUT"):
                found.append((inst, pin))
        elif masters[layout.cells[inst][0]]["pins"].get(pin) in ("OUTPUT", "INOUT"):
            found.append((inst, pin))
    return found


def signal_pins(master, masters, direction):
    return sorted(pin for pin, kind in masters[master]["pins"].items() if kind == direction)


def unused_problems(layout, unused, masters):
    """Every input on one of the cluster's tie nets, driven by a TIELO cell alone"""
    problems = []
    for name in sorted(unused):
        master = layout.cells[name][0]
        for pin in signal_pins(master, masters, "INPUT"):
            net = layout.pin_net.get((name, pin))
            if net is None:
                problems.append("%s %s unconnected" % (name, pin))
                continue
            found = drivers(layout, net, masters)
            if len(found) != 1 or found[0][0] == "PIN" or masters[layout.cells[found[0][0]][0]]["class"] != "CORE TIELOW":
                problems.append("%s %s on %s driven by %s" % (
                    name, pin, plain(net), ", ".join("%s %s" % driver for driver in found) or "nothing"))
    return problems


def used_problems(layout, used, masters):
    """Every input on a driven net, and every output driving a net of its own"""
    problems = []
    held = []
    for name in sorted(used):
        master = layout.cells[name][0]
        ties = tie_nets(name)
        inputs = signal_pins(master, masters, "INPUT")
        tied = 0
        for pin in inputs:
            net = layout.pin_net.get((name, pin))
            if net is None:
                problems.append("%s used, %s unconnected" % (name, pin))
                continue
            found = drivers(layout, net, masters)
            if len(found) != 1:
                problems.append("%s used, %s on %s driven by %s" % (
                    name, pin, plain(net), ", ".join("%s %s" % driver for driver in found) or "nothing"))
            if plain(net) in ties:
                tied += 1
                held.append("%s %s" % (name, pin))
        for pin in signal_pins(master, masters, "OUTPUT"):
            net = layout.pin_net.get((name, pin))
            loads = [terminal for terminal in layout.nets[net] if terminal != (name, pin)] if net else []
            if not loads:
                problems.append("%s used, %s drives nothing" % (name, pin))
                continue
            found = drivers(layout, net, masters)
            if len(found) != 1:
                problems.append("%s used, %s on %s with %d drivers" % (name, pin, plain(net), len(found)))
            # A gate whose inputs all stay low is a constant, which the cluster's tie cells give
            if inputs and tied == len(inputs):
                problems.append("%s used, %s drives %s with every input on its tie nets" % (name, pin, plain(net)))
    return problems, held


def held_problems(layout, inserted, dbu):
    problems = []
    now = {name: cell for name, cell in layout.cells.items() if spare_cluster(name)}
    before = {name: cell for name, cell in inserted.cells.items() if spare_cluster(name)}
    if not before:
        problems.append("no spares in %s" % inserted.name)
    for name in sorted(set(now) | set(before)):
        if name not in now:
            problems.append("%s removed" % name)
            continue
        if name not in before:
            problems.append("%s added" % name)
            continue
        (master, status, x, y, orient), (old_master, old_status, old_x, old_y, old_orient) = now[name], before[name]
        if master != old_master:
            problems.append("%s resized from %s to %s" % (name, old_master, master))
        if (x, y) != (old_x, old_y):
            problems.append("%s moved from (%.3f, %.3f) to (%.3f, %.3f)" % (
                name, old_x / dbu, old_y / dbu, x / dbu, y / dbu))
        if orient != old_orient:
            problems.append("%s turned from %s to %s" % (name, old_orient, orient))
        if status != "FIXED" or old_status != "FIXED":
            problems.append("%s %s, %s at insertion" % (name, status, old_status))
    return problems


# Trial of finding R22
# A change to every lane takes, in each lane, the spare flops nearest to the lane's result register and to its chain
# register, the NAND2 nearest the first flop and the AO22 and INVx1 nearest the second, as release 1.4's clamp flags
# did. Lanes take their spares in order, each from what the lanes before it left. The trial starts from the spares as
# placed, used or not, because it judges the plan as the reach targets do.
def lane_registers(layout, masters, prefix):
    """Centre in um and flop count of each lane's result and chain register, keyed by (lane, register)"""
    pattern = re.compile(r"^%su_lane_array\.g_lane\[(\d+)\]\.u_lane\.(result|chain)_q\[\d+\]" % re.escape(prefix))
    found = defaultdict(list)
    for name, cell in layout.cells.items():
        match = pattern.match(plain(name))
        if match and cell[1] in PLACED and "CLK" in masters[cell[0]]["pins"]:
            found[(int(match.group(1)), match.group(2))].append(centre(cell, masters))
    return {key: (numpy.mean(points, axis=0) / layout.dbu, len(points)) for key, points in found.items()}


def trial_selection(lanes, registers, sites, kinds):
    """The spares that each lane takes: (lane, use, spare, distance from what it joins, in um)"""
    taken = set()
    picks = []

    def take(kind, point):
        choices = sorted((abs(sites[name][0] - point[0]) + abs(sites[name][1] - point[1]), name)
                         for name in sites if kinds[name] == kind and name not in taken)
        if not choices:
            raise DefError("no %s spare left for the trial" % kind)
        distance, name = choices[0]
        taken.add(name)
        return name, distance

    for lane in range(lanes):
        flops = {}
        for register in ("result", "chain"):
            name, distance = take(TRIAL_FLOP, registers[(lane, register)][0])
            flops[register] = name
            picks.append((lane, "%s flop" % register, name, distance))
        for kind, register in TRIAL_GATES:
            name, distance = take(kind, sites[flops[register]])
            picks.append((lane, "%s by the %s flop" % (kind, register), name, distance))
    return picks


# Planted faults
def nearest_input(layout, masters, spare):
    """The functional input nearest to a spare, not a clock pin, on a net of functional cells alone"""
    spare_x, spare_y = centre(layout.cells[spare], masters)
    best = None
    for net, terminals in layout.nets.items():
        if spare_cluster(net) or any(spare_cluster(inst) or inst == "PIN" for inst, _ in terminals):
            continue
        for inst, pin in terminals:
            cell = layout.cells[inst]
            if masters[cell[0]]["pins"].get(pin) != "INPUT" or pin in ("CLK", "GCLK"):
                continue
            x, y = centre(cell, masters)
            distance = abs(x - spare_x) + abs(y - spare_y)
            if best is None or distance < best[0]:
                best = (distance, net, inst, pin)
    return best[1:]


def plant(path, masters, fault, spare, output_path):
    """A copy of the DEF with one spare untied, half taken into the logic, removed, moved or resized"""
    layout = Layout(path)
    if spare not in layout.cells:
        sys.exit("spare_cells: no %s in %s to plant into" % (spare, layout.name))

    # A spare that a change has taken gives way to the nearest unused one of its kind
    used = spare_use({name: cell[0] for name, cell in layout.cells.items()},
                     {master: masters[master]["pins"] for master in masters}, layout.pin_net, layout.nets)
    if spare in used:
        kind = SPARE_NAME.match(spare).group(2)
        here = centre(layout.cells[spare], masters)
        others = [(sum(abs(a - b) for a, b in zip(centre(cell, masters), here)), name)
                  for name, cell in layout.cells.items()
                  if spare_cluster(name) and SPARE_NAME.match(name).group(2) == kind and name not in used]
        if not others:
            sys.exit("spare_cells: every %s spare is used" % kind)
        spare = min(others)[1]
    with open(path) as source:
        text = source.read()
    master, _, x, y, _ = layout.cells[spare]
    line = re.compile(r"^    - %s %s .*\n" % (re.escape(spare), re.escape(master)), re.M)
    inputs = signal_pins(master, masters, "INPUT")
    outputs = signal_pins(master, masters, "OUTPUT")

    def replace(old, new):
        nonlocal text
        if text.count(old) != 1:
            sys.exit("spare_cells: '%s' is not found exactly once in %s" % (old, layout.name))
        text = text.replace(old, new)

    def recount(section, change):
        nonlocal text
        text = re.sub(r"^%s (\d+) ;" % section, lambda m: "%s %d ;" % (section, int(m.group(1)) + change),
                      text, count=1, flags=re.M)

    component = line.search(text).group(0)
    if fault == "untied":
        replace(" ( %s %s )" % (spare, inputs[0]), "")
        print("planted: %s %s taken off its tie net and left open" % (spare, inputs[0]))
    elif fault in ("floating", "held-low"):
        # Every input but the last of a held-low spare joins the net of the nearest functional input. A held-low
        # spare also takes that input onto a new net from its output, and a floating one leaves its output open.
        net, inst, pin = nearest_input(layout, masters, spare)
        taken = inputs if fault == "floating" else inputs[:-1]
        for spare_pin in taken:
            replace(" ( %s %s )" % (spare, spare_pin), "")
        joined = "".join(" ( %s %s )" % (spare, spare_pin) for spare_pin in taken)
        if fault == "floating":
            replace("( %s %s )" % (inst, pin), "( %s %s )%s" % (inst, pin, joined))
            print("planted: %s %s on %s, %s left open" % (spare, " ".join(taken), plain(net), outputs[0]))
        else:
            replace("( %s %s )" % (inst, pin), joined.strip())
            recount("NETS", 1)
            text = re.sub(r"^(NETS \d+ ;\n)", lambda m: "%s    - %s_y ( %s %s ) ( %s %s ) + USE SIGNAL ;\n" % (
                m.group(1), spare, spare, outputs[0], inst, pin), text, count=1, flags=re.M)
            print("planted: %s %s on %s, %s into %s %s, %s left on its tie net" % (
                spare, " ".join(taken), plain(net), outputs[0], plain(inst), pin, inputs[-1]))
    elif fault == "removed":
        replace(component, "")
        recount("COMPONENTS", -1)
        text = re.sub(r" ?\( %s \S+ \)" % re.escape(spare), "", text)
        print("planted: %s removed" % spare)
    elif fault == "moved":
        site = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+)", text, re.M).group(1))
        replace(component, component.replace("( %d %d )" % (x, y), "( %d %d )" % (x + 3 * site, y)))
        print("planted: %s moved by three sites" % spare)
    else:
        bigger = master.replace("x1_", "x2_", 1)
        if bigger == master or bigger not in masters:
            sys.exit("spare_cells: no larger twin of %s" % master)
        replace(component, component.replace(" %s " % master, " %s " % bigger, 1))
        print("planted: %s resized to %s" % (spare, bigger))
    with open(output_path, "w") as output:
        output.write(text)


def drop_statements(text, section, names):
    """The DEF text without the statements of the given names in one section, its count lowered to match"""
    lines = text.split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith(section + " "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END " + section))
    kept = []
    dropping = False
    dropped = 0
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            dropping = plain(words[1]) in names
            dropped += dropping
        if not dropping:
            kept.append(line)
        if dropping and line.rstrip().endswith(";"):
            dropping = False
    count = int(lines[start].split()[1])
    head = "%s %d ;" % (section, count - dropped)
    return "\n".join(lines[:start] + [head] + kept + lines[end:]), dropped


def plant_thinned(path, inserted_path, masters, output_path, inserted_output):
    """Copies of the layout and of its insertion DEF without the unused lane clusters"""
    layout = Layout(path)
    used = spare_use({name: cell[0] for name, cell in layout.cells.items()},
                     {master: masters[master]["pins"] for master in masters}, layout.pin_net, layout.nets)
    clusters = defaultdict(set)
    for name in layout.cells:
        if spare_cluster(name):
            clusters[spare_cluster(name)].add(plain(name))
    lane = sorted(cluster for cluster, names in clusters.items()
                  if {SPARE_NAME.match(name).group(2) for name in names} == LANE_KINDS
                  and not any(name in used for name in names))
    if not lane:
        sys.exit("spare_cells: no unused lane cluster in %s to remove" % layout.name)
    cells = set().union(*(clusters[cluster] for cluster in lane))
    nets = {"spare_c%s_%s" % (cluster, tie) for cluster in lane for tie in ("lo_a", "lo_b")}
    for source, target in ((path, output_path), (inserted_path, inserted_output)):
        with open(source) as def_file:
            text = def_file.read()
        text, removed = drop_statements(text, "COMPONENTS", cells)
        if removed != len(cells):
            sys.exit("spare_cells: %d of the %d lane spares found in %s" % (removed, len(cells), source))
        text, _ = drop_statements(text, "NETS", nets)
        with open(target, "w") as output:
            output.write(text)
    print("planted: %d lane clusters, %d spares, removed from the layout and its insertion DEF" % (
        len(lane), len(cells)))


# Report
def fail(message):
    print("spare_cells: FAIL " + message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--inserted", help="DEF of the stage where the spares were inserted")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="", help="instance path of larches_bfe in the level's top")
    parser.add_argument("--lanes", type=int, help="lanes of the level, for the trial")
    parser.add_argument("--plant", choices=["untied", "floating", "held-low", "removed", "moved", "resized", "thinned"])
    parser.add_argument("--spare", help="spare to plant the fault on")
    parser.add_argument("--plant-out")
    parser.add_argument("--plant-inserted-out", help="copy of the insertion DEF for the thinned fault")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        if arguments.plant == "thinned":
            plant_thinned(arguments.def_file, arguments.inserted, masters, arguments.plant_out,
                          arguments.plant_inserted_out)
            return
        if arguments.plant:
            plant(arguments.def_file, masters, arguments.plant, arguments.spare, arguments.plant_out)
            return
        if not arguments.inserted:
            fail("no insertion DEF given")
        if not arguments.lanes:
            fail("no lane count given for the trial")
        layout = Layout(arguments.def_file)
        inserted = Layout(arguments.inserted)
    except OSError as error:
        fail("cannot read %s" % error.filename)
    except DefError as error:
        fail(str(error))
    unknown = sorted({cell[0] for cell in layout.cells.values() if cell[0] not in masters or
                      masters[cell[0]]["size"] is None})
    if unknown:
        fail("%d masters with no LEF size, such as %s, in %s" % (len(unknown), unknown[0], layout.name))

    # Placed standard cells
    def area(cell):
        width, height = masters[cell[0]]["size"]
        return width * height

    standard = {name: cell for name, cell in layout.cells.items()
                if cell[1] in PLACED and cell_role(cell[0], masters) == "standard"}
    spares = {name: cell for name, cell in standard.items() if spare_cluster(name)}
    if not spares or len(spares) == len(standard):
        fail("%d spares and %d other cells in %s" % (len(spares), len(standard) - len(spares), layout.name))
    used = spare_use({name: cell[0] for name, cell in layout.cells.items()},
                     {master: masters[master]["pins"] for master in masters}, layout.pin_net, layout.nets)
    unused = sorted(name for name in spares if name not in used)
    functional = {name: cell for name, cell in standard.items() if name not in spares or name in used}
    standard_area = sum(area(cell) for cell in standard.values())
    print("Placed standard cells are every placed instance except macros, fillers, decaps and taps, spares included.")
    print("Functional cells are the other placed standard cells and the used spares.")
    print("%d placed standard cells, %.1f um2, in %s" % (len(standard), standard_area, layout.name))
    print()

    # Count and area
    kinds = defaultdict(list)
    for name, cell in spares.items():
        kinds[cell_kind(cell[0])].append(name)
    print("%-10s %-18s %6s %10s %5s %5s" % ("cell", "spares", "count", "area um2", "used", "left"))
    for kind in sorted(kinds):
        names = sorted({SPARE_NAME.match(name).group(2) for name in kinds[kind]})
        taken = sum(1 for name in kinds[kind] if name in used)
        print("%-10s %-18s %6d %10.2f %5d %5d" % (kind, ", ".join(names), len(kinds[kind]),
                                                  sum(area(spares[name]) for name in kinds[kind]), taken,
                                                  len(kinds[kind]) - taken))
    spare_area = sum(area(cell) for cell in spares.values())
    clusters = len({spare_cluster(name) for name in spares})
    count_share = 100.0 * len(spares) / len(standard)
    area_share = 100.0 * spare_area / standard_area
    print("%-10s %-18s %6d %10.2f %5d %5d" % ("total", "%d clusters" % clusters, len(spares), spare_area,
                                              len(used), len(unused)))
    print("share of the placed standard cells: %.2f%% by count, %.2f%% by area" % (count_share, area_share))
    print()

    # Used spares
    print("used spares: %d" % len(used))
    if used:
        order = sorted(used, key=lambda name: (cell_kind(spares[name][0]), spares[name][3], spares[name][2], name))
        print("%-20s %-22s %8s %8s %-7s %s" % ("spare", "cell", "x um", "y um", "cluster", "pins"))
        for name in order:
            master, _, x, y, _ = spares[name]
            pins = []
            for pin in signal_pins(master, masters, "INPUT") + signal_pins(master, masters, "OUTPUT"):
                net = layout.pin_net.get((name, pin))
                note = " (low)" if net is not None and plain(net) in tie_nets(name) else ""
                pins.append("%s=%s%s" % (pin, plain(net) if net else "-", note))
            print("%-20s %-22s %8.3f %8.3f %-7s %s" % (name, master, x / layout.dbu, y / layout.dbu,
                                                      "c" + spare_cluster(name), " ".join(pins)))
    print()

    # Reach
    # The distance from every functional cell centre to the nearest spare of each kind, Manhattan, over every spare
    # as placed and over the spares left unused. The targets hold for the spares as placed. What a change leaves is
    # reported beside them, because the change takes the spares nearest its own logic.
    names = sorted(functional)
    points = numpy.array([centre(functional[name], masters) for name in names]) / layout.dbu

    def reach(sites, among=None):
        """Farthest distance to the nearest of the sites, and the index of that cell, over all or some cells"""
        cells = numpy.arange(len(points)) if among is None else among
        if not sites:
            return float("inf"), None
        nearest = numpy.full(len(cells), numpy.inf)
        for site in numpy.array([centre(spares[name], masters) for name in sites]) / layout.dbu:
            nearest = numpy.minimum(nearest, numpy.abs(points[cells] - site).sum(axis=1))
        far = int(nearest.argmax())
        return float(nearest[far]), int(cells[far])

    def where(index):
        return "%s (%.2f, %.2f)" % (plain(names[index]), *points[index]) if index is not None else "none left"

    problems = []
    worst = {}
    worst_left = {}
    print("%-10s %6s %9s %6s %5s %9s  %-52s %s" % ("cell", "spares", "reach um", "limit", "left", "left um",
                                                   "farthest functional cell, at um", "farthest from those left"))
    for kind in sorted(kinds, key=lambda kind: (spare_role(spares[kinds[kind][0]][0], masters), kind)):
        role = spare_role(spares[kinds[kind][0]][0], masters)
        limit = {"logic": LOGIC_REACH, "flop": FLOP_REACH}.get(role)
        left = [name for name in kinds[kind] if name not in used]
        distance, far = reach(kinds[kind])
        left_distance, left_far = reach(left) if len(left) < len(kinds[kind]) else (distance, far)
        over = "*" if limit is not None and left_distance > limit else ""
        print("%-10s %6d %9.1f %6s %5d %8.1f%1s  %-52s %s" % (
            kind, len(kinds[kind]), distance, "%.0f" % limit if limit else "-", len(left), left_distance, over,
            where(far), where(left_far) if left_far != far else "same"))
        if limit is not None:
            worst[role] = max(worst.get(role, (0, "")), (distance, kind))
            worst_left[role] = max(worst_left.get(role, (0, "")), (left_distance, kind))
            if distance > limit:
                problems.append("%s reach %.1f um over %.0f at %s" % (kind, distance, limit, plain(names[far])))
    if any(worst_left[role][0] > {"logic": LOGIC_REACH, "flop": FLOP_REACH}[role] for role in worst_left):
        print("* the spares left lie beyond the target from some functional cell")
    print()

    # Trial of finding R22
    registers = lane_registers(layout, masters, arguments.prefix)
    missing = ["lane %d %s_q" % (lane, register) for lane in range(arguments.lanes) for register in ("result", "chain")
               if (lane, register) not in registers]
    extra = sorted({lane for lane, _ in registers if lane >= arguments.lanes})
    if missing or extra:
        fail("trial of R22: %s in %s" % (", ".join(["no flops of %s" % item for item in missing] +
                                                   ["lane %d beyond the %d lanes" % (lane, arguments.lanes)
                                                    for lane in extra]), layout.name))
    array = numpy.array([index for index, name in enumerate(names)
                         if plain(name).startswith(arguments.prefix + "u_lane_array.")], dtype=int)
    if not len(array):
        fail("trial of R22: no functional cell of %su_lane_array in %s" % (arguments.prefix, layout.name))
    sites = {name: numpy.array(centre(cell, masters)) / layout.dbu for name, cell in spares.items()}
    try:
        picks = trial_selection(arguments.lanes, registers, sites,
                                {name: cell_kind(cell[0]) for name, cell in spares.items()})
    except DefError as error:
        fail("trial of R22: %s" % error)
    taken = {pick[2] for pick in picks}
    print("trial of finding R22: %d lanes take %d spares; reach from the %d functional cells of the lane array" % (
        arguments.lanes, len(taken), len(array)))
    for lane in range(arguments.lanes):
        print("lane %d: %s" % (lane, ", ".join("%s_q %d flops at (%.2f, %.2f)" % (
            register, registers[(lane, register)][1], *registers[(lane, register)][0])
            for register in ("result", "chain"))))
    print("%-4s %-26s %-18s %8s %8s %8s" % ("lane", "takes", "spare", "x um", "y um", "from um"))
    for lane, use, name, distance in picks:
        print("%-4d %-26s %-18s %8.2f %8.2f %8.1f" % (lane, use, name, *sites[name], distance))
    print()
    worst_trial = {}
    trial_problems = []
    print("%-10s %6s %5s %9s %9s %6s  %s" % ("cell", "spares", "taken", "array um", "after um", "limit",
                                           "farthest cell of the lane array after the trial, at um"))
    for kind in sorted(kinds, key=lambda kind: (spare_role(spares[kinds[kind][0]][0], masters), kind)):
        role = spare_role(spares[kinds[kind][0]][0], masters)
        limit = {"logic": LOGIC_REACH, "flop": FLOP_REACH}.get(role)
        if limit is None:
            continue
        left = [name for name in kinds[kind] if name not in taken]
        distance, _ = reach(kinds[kind], array)
        after, far = reach(left, array)
        print("%-10s %6d %5d %9.1f %8.1f%1s %6.0f  %s" % (kind, len(kinds[kind]), len(kinds[kind]) - len(left),
                                                      distance, after, "*" if after > limit else "", limit, where(far)))
        worst_trial[role] = max(worst_trial.get(role, (0, "")), (after, kind))
        if after > limit:
            trial_problems.append("after the trial of R22 %s reach %.1f um over %.0f at %s" % (
                kind, after, limit, where(far)))
    if trial_problems:
        print("* the spares left after the trial lie beyond the target from some cell of the lane array")
    print()

    # Wiring and insertion
    unused_wiring = unused_problems(layout, unused, masters)
    used_wiring, held = used_problems(layout, used, masters)
    inserted_problems = held_problems(layout, inserted, layout.dbu)
    print("wiring of the unused spares: %d problems; of the used spares: %d problems, %d inputs held low on a tie net%s"
          % (len(unused_wiring), len(used_wiring), len(held), " (%s)" % ", ".join(held[:8]) if held else ""))
    print("held as inserted in %s: %d problems" % (inserted.name, len(inserted_problems)))
    problems = inserted_problems + used_wiring + unused_wiring + problems + trial_problems
    if not SHARE_RANGE[0] <= count_share <= SHARE_RANGE[1]:
        problems.append("count share %.2f%% outside %.0f%% to %.0f%%" % (count_share, *SHARE_RANGE))
    for problem in problems:
        print("problem: " + problem)

    summary = ("%d spares in %d clusters, %d used, %.2f%% of %d placed standard cells (%.2f%% of area), "
               "reach %.1f um (%s) and %.1f um (%s), of those left %.1f um (%s) and %.1f um (%s), "
               "after the trial of R22 on %d lanes %.1f um (%s) and %.1f um (%s) from the lane array, on %s" % (
                   len(spares), clusters, len(used), count_share, len(standard), area_share,
                   *worst.get("logic", (0, "none")), *worst.get("flop", (0, "none")),
                   *worst_left.get("logic", (0, "none")), *worst_left.get("flop", (0, "none")),
                   arguments.lanes, *worst_trial.get("logic", (0, "none")), *worst_trial.get("flop", (0, "none")),
                   layout.name))
    if problems:
        more = " and %d more" % (len(problems) - 3) if len(problems) > 3 else ""
        fail("; ".join(problems[:3]) + more + ": " + summary)
    print("spare_cells: PASS " + summary)


if __name__ == "__main__":
    main()
