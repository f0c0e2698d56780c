#!/usr/bin/env python3
"""Spare cells of a layout: share, reach, wiring, and whether they stand as inserted"""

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
def wiring_problems(layout, spares, masters):
    """Inputs on the cluster's tie nets, outputs and the high tie driving nothing, no spare on a functional net"""
    problems = []
    for name in sorted(spares):
        cluster = spare_cluster(name)
        master = layout.cells[name][0]
        for pin, direction in sorted(masters[master]["pins"].items()):
            if direction not in ("INPUT", "OUTPUT"):
                continue
            net = layout.pin_net.get((name, pin))
            if net is None:
                if direction == "INPUT":
                    problems.append("%s %s unconnected" % (name, pin))
                continue
            others = [terminal for terminal in layout.nets[net] if terminal != (name, pin)]
            outside = [terminal for terminal in others if terminal[0] == "PIN" or spare_cluster(terminal[0]) != cluster]
            if outside:
                problems.append("%s %s on functional net %s with %s %s" % (name, pin, plain(net), plain(outside[0][0]),
                                                                            outside[0][1]))
            elif direction == "INPUT":
                drivers = [terminal for terminal in others
                           if masters[layout.cells[terminal[0]][0]]["pins"].get(terminal[1]) in ("OUTPUT", "INOUT")]
                if len(drivers) != 1 or masters[layout.cells[drivers[0][0]][0]]["class"] != "CORE TIELOW":
                    problems.append("%s %s on %s driven by %s" % (
                        name, pin, plain(net), ", ".join("%s %s" % driver for driver in drivers) or "nothing"))
            elif others and masters[master]["class"] != "CORE TIELOW":
                problems.append("%s %s drives %s %s" % (name, pin, plain(others[0][0]), others[0][1]))
    return problems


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


# Planted faults
def plant(path, masters, fault, spare, output_path):
    """A copy of the DEF with one spare taken into the logic, removed, moved by three sites or resized"""
    layout = Layout(path)
    if spare not in layout.cells:
        sys.exit("spare_cells: no %s in %s to plant into" % (spare, layout.name))
    with open(path) as source:
        text = source.read()
    master, _, x, y, _ = layout.cells[spare]
    line = re.compile(r"^    - %s %s .*\n" % (re.escape(spare), re.escape(master)), re.M)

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
    if fault == "functional":
        # The nearest input of a functional cell that is not a clock pin goes to the spare's output, and the spare's
        # input joins the net that fed it.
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
        _, net, inst, pin = best
        input_pin, output_pin = [next(pin for pin, direction in masters[master]["pins"].items() if direction == kind)
                                 for kind in ("INPUT", "OUTPUT")]
        replace(" ( %s %s )" % (spare, input_pin), "")
        replace("( %s %s )" % (inst, pin), "( %s %s )" % (spare, input_pin))
        recount("NETS", 1)
        text = re.sub(r"^(NETS \d+ ;\n)", lambda m: "%s    - %s_y ( %s %s ) ( %s %s ) + USE SIGNAL ;\n" % (
            m.group(1), spare, spare, output_pin, inst, pin), text, count=1, flags=re.M)
        print("planted: %s between %s and %s %s" % (spare, plain(net), plain(inst), pin))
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


# Report
def fail(message):
    print("spare_cells: FAIL " + message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--inserted", help="DEF of the stage where the spares were inserted")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plant", choices=["functional", "removed", "moved", "resized"])
    parser.add_argument("--spare", help="spare to plant the fault on")
    parser.add_argument("--plant-out")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        if arguments.plant:
            plant(arguments.def_file, masters, arguments.plant, arguments.spare, arguments.plant_out)
            return
        if not arguments.inserted:
            fail("no insertion DEF given")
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
    functional = {name: cell for name, cell in standard.items() if name not in spares}
    if not spares or not functional:
        fail("%d spares and %d functional cells in %s" % (len(spares), len(functional), layout.name))
    standard_area = sum(area(cell) for cell in standard.values())
    print("Placed standard cells are every placed instance except macros, fillers, decaps and taps, spares included.")
    print("%d placed standard cells, %.1f um2, in %s" % (len(standard), standard_area, layout.name))
    print()

    # Count and area
    kinds = defaultdict(list)
    for name, cell in spares.items():
        kinds[cell_kind(cell[0])].append(name)
    print("%-10s %-18s %6s %10s" % ("cell", "spares", "count", "area um2"))
    for kind in sorted(kinds):
        names = sorted({SPARE_NAME.match(name).group(2) for name in kinds[kind]})
        print("%-10s %-18s %6d %10.2f" % (kind, ", ".join(names), len(kinds[kind]),
                                          sum(area(spares[name]) for name in kinds[kind])))
    spare_area = sum(area(cell) for cell in spares.values())
    clusters = len({spare_cluster(name) for name in spares})
    count_share = 100.0 * len(spares) / len(standard)
    area_share = 100.0 * spare_area / standard_area
    print("%-10s %-18s %6d %10.2f" % ("total", "%d clusters" % clusters, len(spares), spare_area))
    print("share of the placed standard cells: %.2f%% by count, %.2f%% by area" % (count_share, area_share))
    print()

    # Reach
    # The distance from every functional cell centre to the nearest spare of each kind, Manhattan
    names = sorted(functional)
    points = numpy.array([centre(functional[name], masters) for name in names]) / layout.dbu
    problems = []
    worst = {}
    print("%-10s %6s %9s %6s  %s" % ("cell", "spares", "reach um", "limit", "farthest functional cell, at um"))
    for kind in sorted(kinds, key=lambda kind: (spare_role(spares[kinds[kind][0]][0], masters), kind)):
        role = spare_role(spares[kinds[kind][0]][0], masters)
        limit = {"logic": LOGIC_REACH, "flop": FLOP_REACH}.get(role)
        sites = numpy.array([centre(spares[name], masters) for name in kinds[kind]]) / layout.dbu
        nearest = numpy.full(len(points), numpy.inf)
        for site in sites:
            nearest = numpy.minimum(nearest, numpy.abs(points - site).sum(axis=1))
        far = int(nearest.argmax())
        reach = float(nearest[far])
        print("%-10s %6d %9.1f %6s  %s (%.2f, %.2f)" % (kind, len(sites), reach, "%.0f" % limit if limit else "-",
                                                        plain(names[far]), *points[far]))
        if limit is not None:
            worst[role] = max(worst.get(role, (0, "")), (reach, kind))
            if reach > limit:
                problems.append("%s reach %.1f um over %.0f at %s" % (kind, reach, limit, plain(names[far])))
    print()

    # Wiring and insertion
    wiring = wiring_problems(layout, spares, masters)
    held = held_problems(layout, inserted, layout.dbu)
    print("wiring: %d problems, held as inserted in %s: %d problems" % (len(wiring), inserted.name, len(held)))
    problems = held + wiring + problems
    if not SHARE_RANGE[0] <= count_share <= SHARE_RANGE[1]:
        problems.append("count share %.2f%% outside %.0f%% to %.0f%%" % (count_share, *SHARE_RANGE))
    for problem in problems:
        print("problem: " + problem)

    summary = ("%d spares in %d clusters, %.2f%% of %d placed standard cells (%.2f%% of area), "
               "reach %.1f um (%s) and %.1f um (%s), on %s" % (
                   len(spares), clusters, count_share, len(standard), area_share, *worst.get("logic", (0, "none")),
                   *worst.get("flop", (0, "none")), layout.name))
    if problems:
        more = " and %d more" % (len(problems) - 3) if len(problems) > 3 else ""
        fail("; ".join(problems[:3]) + more + ": " + summary)
    print("spare_cells: PASS " + summary)


if __name__ == "__main__":
    main()
