#!/usr/bin/env python3
"""Sign-off power by group of cells: power_groups.py DEF TSV REPORT_JSON --lef LEF... --config TOML"""

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

from hold_buffers import Layout, Netlist, is_hold_buffer, is_spare, plain, read_lef, used_spares

GROUPS = ["clock tree", "registers", "clock gates", "hold buffers", "saturation", "spares", "combinational"]

# SATURATION's flops: each lane's two clamp flags and the status word's sticky bit 13
SATURATION_FLOPS = re.compile(r"\.u_lane\.(result|chain)_clamp_q\b|\.u_status\.sticky_q\[5\]")
COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01


def fail(message):
    print("power_groups: FAIL " + message)
    sys.exit(1)


def share(part, whole):
    return "%.2f%%" % (100.0 * part / whole) if whole else "-"


def clock_tree(netlist):
    """Buffers and inverters reached from the clock ports through buffers, inverters and clock gates"""
    layout = netlist.layout
    ports = sorted(pin for net in layout.clock_nets for inst, pin in layout.nets[net]
                   if inst == "PIN" and layout.ports.get(pin) == "INPUT")
    queue = [net for net in layout.clock_nets if any(inst == "PIN" for inst, _ in layout.nets[net])]
    reached = set(queue)
    tree = set()
    while queue:
        net = queue.pop()
        for inst, pin in netlist.loads[net]:
            if inst == "PIN":
                continue
            if netlist.is_repeater(inst) and not is_hold_buffer(inst):
                tree.add(inst)
            elif not netlist.master(inst).startswith("ICG"):
                continue
            for output in netlist.signal_pins(inst, "OUTPUT"):
                following = netlist.pin_net.get((inst, output))
                if following is not None and following not in reached:
                    reached.add(following)
                    queue.append(following)
    return ports, tree, reached


def saturation_logic(netlist, instances):
    """SATURATION's flops, and the combinational cells of their fan-in whose every load lies in that logic"""
    flops = {inst for name, inst in instances.items() if SATURATION_FLOPS.search(name)
             and "CLK" in netlist.lef.get(netlist.master(inst), {}).get("pins", {})}
    cone = set()
    stack = list(flops)
    while stack:
        inst = stack.pop()
        for pin in netlist.signal_pins(inst, "INPUT"):
            if pin in ("CLK", "SE", "SI"):
                continue
            net = netlist.pin_net.get((inst, pin))
            for driver, _ in netlist.drivers.get(net, []):
                master = netlist.master(driver)
                if (driver == "PIN" or driver in cone or driver in flops or is_spare(driver)
                        or "CLK" in netlist.lef.get(master, {}).get("pins", {})
                        or netlist.lef.get(master, {}).get("class", "").startswith("BLOCK")):
                    continue
                cone.add(driver)
                stack.append(driver)

    # Cells that also feed other logic are shared, and stay in their own group
    logic = cone | flops
    changed = True
    while changed:
        changed = False
        for inst in sorted(logic - flops):
            outputs = [netlist.pin_net.get((inst, pin)) for pin in netlist.signal_pins(inst, "OUTPUT")]
            if any(load not in logic for net in outputs for load, _ in netlist.loads.get(net, [])):
                logic.discard(inst)
                changed = True
    return flops, logic


def group_of(netlist, inst, tree, used, saturation=frozenset()):
    master = netlist.master(inst)
    kind = netlist.lef.get(master, {}).get("class", "")
    if master.startswith(("FILLER", "DECAP", "TAPCELL")) or kind in ("CORE SPACER", "CORE WELLTAP"):
        return "physical"
    if kind.startswith("BLOCK"):
        return "macros"
    # A spare that a change has taken joins the group of its function
    if is_spare(inst) and inst not in used:
        return "spares"
    if master.startswith("ICG"):
        return "clock gates"
    if inst in saturation and not is_hold_buffer(inst):
        return "saturation"
    if "CLK" in netlist.lef.get(master, {}).get("pins", {}):
        return "registers"
    if is_hold_buffer(inst) and netlist.is_buffer(inst):
        return "hold buffers"
    if inst in tree:
        return "clock tree"
    return "combinational"


def read_tsv(path):
    rows = {}
    with open(path, newline="") as source:
        reader = csv.reader(source, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell"] + COLUMNS:
            fail("%s starts with %s, not the sign-off columns" % (os.path.basename(path), header))
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 6:
                    raise ValueError("%d fields" % len(row))
                values = [float(value) for value in row[2:]]
                # Internal power can be slightly negative in Liberty, so only NaN and infinity are refused
                if not all(abs(value) < float("inf") for value in values):
                    raise ValueError("a NaN or infinite figure")
            except ValueError as error:
                fail("line %d of %s cannot be parsed (%s): %s" % (number, os.path.basename(path), error,
                                                                  "\t".join(row)[:120]))
            name = plain(row[0])
            if name in rows:
                fail("%s listed twice in %s, line %d" % (name, os.path.basename(path), number))
            rows[name] = (row[1], values)
    return rows


def read_ss_power(path):
    """Per-instance lines of the timer's instance power report: internal, switching and leakage"""
    power = {}
    line_pattern = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
    with open(path) as report:
        for line in report:
            match = line_pattern.match(line)
            if not match:
                continue
            try:
                values = [float(value) for value in match.groups()[:4]]
            except ValueError:
                continue
            power[plain(match.group(5))] = values[:3]
    return power


def macro_budgets(config_path):
    """power.macro_mw of the sign-off configuration and the files it includes"""
    budgets = {}
    pending = [config_path]
    while pending:
        path = pending.pop()
        with open(path, "rb") as source:
            config = tomllib.load(source)
        budgets.update(config.get("power", {}).get("macro_mw", {}))
        includes = config.get("include", [])
        pending.extend([includes] if isinstance(includes, str) else includes)
    return budgets


def plant_toggling(def_path, masters, ss_path, output_path):
    """A copy of the SS report with internal power on the first unused spare flop, as if its tie nets toggled"""
    netlist = Netlist(Layout(def_path), masters)
    used = used_spares(netlist)
    flops = sorted(plain(inst) for inst in netlist.layout.masters
                   if is_spare(inst) and inst not in used and re.search(r"_dff$", inst))
    if not flops:
        sys.exit("power_groups: no unused spare flop to plant on")
    with open(ss_path) as source:
        lines = source.readlines()
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 5 and plain(words[4]) == flops[0]:
            lines[index] = line.replace(words[0], "1.000000e-06", 1)
            break
    else:
        sys.exit("power_groups: %s not in %s" % (flops[0], ss_path))
    with open(output_path, "w") as output:
        output.writelines(lines)
    print("planted internal power on %s" % flops[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("power_tsv")
    parser.add_argument("report_json")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--ss-leakage")
    parser.add_argument("--standard-limit-mw", type=float, help="bar on the standard cells' power on the workload")
    parser.add_argument("--plant-toggling", metavar="OUTPUT", help="copy of the SS report with one spare flop toggling")
    arguments = parser.parse_args()

    if arguments.plant_toggling:
        plant_toggling(arguments.def_file, read_lef(arguments.lef), arguments.ss_leakage, arguments.plant_toggling)
        return

    layout_name = os.path.basename(arguments.def_file)
    try:
        layout = Layout(arguments.def_file)
        masters = read_lef(arguments.lef)
        rows = read_tsv(arguments.power_tsv)
        with open(arguments.report_json) as source:
            report = json.load(source)
        budgets = macro_budgets(arguments.config)
        ss_power = read_ss_power(arguments.ss_leakage) if arguments.ss_leakage else None
        with open(arguments.def_file, "rb") as source:
            layout_sum = hashlib.sha256(source.read()).hexdigest()
    except OSError as error:
        fail("cannot read %s" % error.filename)
    except (ValueError, tomllib.TOMLDecodeError) as error:
        fail("cannot parse an input: %s" % error)

    ss_leakage = {name: values[2] for name, values in ss_power.items()} if ss_power is not None else None

    power_mw = report.get("figures", {}).get("power_mw")
    if not isinstance(power_mw, (int, float)):
        fail("no power_mw figure in %s" % arguments.report_json)

    # The tsv belongs to the layout that the sign-off run judged
    judged = {path: value for path, value in report.get("inputs", {}).items() if path.endswith(".def")}
    if judged and layout_sum not in judged.values():
        fail("%s is not the layout of the sign-off run, which judged %s" % (layout_name, ", ".join(sorted(judged))))

    netlist = Netlist(layout, masters)
    if netlist.unknown_cells:
        fail("%d cells with no LEF, such as %s, in %s" % (len(netlist.unknown_cells), netlist.unknown_cells[0],
                                                         layout_name))

    instances = {plain(inst): inst for inst in layout.masters}
    missing = sorted(set(instances) - set(rows))
    extra = sorted(set(rows) - set(instances))
    renamed = sorted(name for name in set(instances) & set(rows) if rows[name][0] != layout.masters[instances[name]])
    problems = []
    if missing:
        problems.append("%d of the layout's instances missing from %s: %s" % (
            len(missing), os.path.basename(arguments.power_tsv), " ".join(missing[:5])))
    if extra:
        problems.append("%d instances of %s not in the layout: %s" % (
            len(extra), os.path.basename(arguments.power_tsv), " ".join(extra[:5])))
    if renamed:
        problems.append("%d instances with another cell in %s: %s" % (
            len(renamed), os.path.basename(arguments.power_tsv), " ".join(renamed[:5])))

    ports, tree, clock_nets = clock_tree(netlist)
    used = used_spares(netlist)
    saturation_flops, saturation = saturation_logic(netlist, instances)
    if not saturation_flops:
        problems.append("no SATURATION flop (clamp flags and status bit 13) found")
    sums = defaultdict(lambda: [0.0] * 5)
    cells = defaultdict(int)
    groups = {}
    for name, inst in instances.items():
        group = group_of(netlist, inst, tree, used, saturation)
        groups[name] = group
        cells[group] += 1
        if name in rows:
            for index, value in enumerate(rows[name][1]):
                sums[group][index] += value * 1e3
        if ss_leakage is not None:
            sums[group][4] += ss_leakage.get(name, 0.0) * 1e3

    if ss_leakage is not None:
        unmeasured = sorted(name for name, group in groups.items() if group != "physical" and name not in ss_leakage)
        if unmeasured:
            problems.append("%d instances with no SS leakage, such as %s" % (len(unmeasured), unmeasured[0]))

        # Every input of an unused spare hangs on a tie net, so power beyond leakage means the ties were left toggling
        toggling = sorted(name for name, group in groups.items()
                          if group == "spares" and name in ss_power and any(ss_power[name][:2]))
        if toggling:
            problems.append("%d of the spares toggle in the SS leakage session, such as %s, their tie nets not held" % (
                len(toggling), toggling[0]))

    budget_mw = sum(budgets.get(layout.masters[inst], 0.0) for inst in layout.masters
                    if groups[plain(inst)] == "macros")

    # Table
    def row(label, count, values):
        figures = ["%12.4f" % value for value in values[:4]]
        figures.append("%14.4f" % values[4] if ss_leakage is not None else "%14s" % "-")
        return "%-28s %6s %s" % (label, count, " ".join(figures))

    print("%-28s %6s %12s %12s %12s %12s %14s" % ("group", "cells", "internal_mw", "switching_mw", "leakage_mw",
                                                 "total_mw", "ss_leakage_mw"))
    standard = [0.0] * 5
    for group in GROUPS:
        print(row(group, cells[group], sums[group]))
        standard = [a + b for a, b in zip(standard, sums[group])]
    print(row("standard cells", sum(cells[group] for group in GROUPS), standard))
    print(row("macros", cells["macros"], sums["macros"]))
    print("%-28s %6s %12s %12s %12s %12.4f" % ("macro budget (power.macro_mw)", "", "-", "-", "-", budget_mw))
    print(row("fill, tap and decap", cells["physical"], sums["physical"]))
    everything = [sum(sums[group][index] for group in sums) for index in range(5)]
    print(row("all", len(instances), everything))

    total_mw = everything[3] + budget_mw
    difference = total_mw - power_mw
    print()
    print("clock ports %s, %d nets on the clock network, %d of the DEF's %d clock nets" % (
        " ".join(plain(port) for port in ports), len(clock_nets), len(clock_nets & layout.clock_nets),
        len(layout.clock_nets)))
    named = sum(1 for inst in tree if re.match(r"(clock_trunk_|sram_clock_buffer_)", plain(inst)))
    print("clock tree: %d buffers and inverters, %d of them clock_trunk_* or sram_clock_buffer_*" % (len(tree), named))
    figures = report.get("figures", {})
    print("sign-off figures: internal %.4f, switching %.4f, leakage %.4f, power_mw %.4f mW" % (
        figures.get("internal_power_mw", float("nan")), figures.get("switching_power_mw", float("nan")),
        figures.get("leakage_power_mw", float("nan")), power_mw))
    spare_leakage = "%.2f uW, %s of the standard cells' %.4f mW" % (
        sums["spares"][4] * 1e3, share(sums["spares"][4], standard[4]), standard[4]) if ss_leakage is not None else "-"
    print("spares: %d unused cells, %.2f uW at TT, %s of the standard cells' %.4f mW; SS leakage %s" % (
        cells["spares"], sums["spares"][3] * 1e3, share(sums["spares"][3], standard[3]), standard[3], spare_leakage))
    taken = defaultdict(int)
    for inst in used:
        taken[groups[plain(inst)]] += 1
    print("used spares: %d, in the groups of their function%s" % (len(used), ": " + ", ".join(
        "%s %d" % (group, taken[group]) for group in GROUPS if taken[group]) if used else ""))
    print("saturation: %d flops (clamp flags and status bit 13) and %d combinational cells that feed only them, "
          "%.2f uW at TT" % (len(saturation_flops), cells["saturation"] - len(saturation_flops), sums["saturation"][3] * 1e3))
    print("groups %.4f mW with the macro budget, %+.4f mW from power_mw (limit %.2f)" % (total_mw, difference,
                                                                                        TOLERANCE_MW))

    if arguments.standard_limit_mw is not None:
        print("standard cells %.4f mW against the bar of %.3f mW, %+.4f mW" % (
            standard[3], arguments.standard_limit_mw, standard[3] - arguments.standard_limit_mw))
        if standard[3] > arguments.standard_limit_mw:
            problems.append("standard cells draw %.4f mW, over the bar of %.3f mW" % (standard[3],
                                                                                   arguments.standard_limit_mw))
    if abs(difference) > TOLERANCE_MW:
        problems.append("groups sum to %.4f mW, %+.4f mW from power_mw %.4f" % (total_mw, difference, power_mw))
    summary = ("standard cells %.3f mW, hold buffers %.3f mW, SATURATION %.4f mW, %d unused spares %.3f mW, %d used "
               "spares in their groups, of %.3f mW at TT, groups %+.4f mW from power_mw, on %s" % (
                   standard[3], sums["hold buffers"][3], sums["saturation"][3], cells["spares"], sums["spares"][3],
                   len(used), power_mw, difference, layout_name))
    if problems:
        fail("; ".join(problems) + ": " + summary)
    print("power_groups: PASS " + summary)


if __name__ == "__main__":
    main()
