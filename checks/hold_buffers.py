#!/usr/bin/env python3
"""Hold buffers of a layout by the kind of path they delay: hold_buffers.py DEF --lef LEF... --limit N"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from spare_cells import spare_use

HOLD_NAME = re.compile(r"^(hold\d+|eco_hold_\d+)$")

CLASSES = ["scan link", "input port", "SRAM input", "output port", "functional register path", "other"]


def plain(name):
    return name.replace("\\", "")


def is_hold_buffer(name):
    return HOLD_NAME.match(name) is not None


# Spare cells for metal-only changes, by the rows of their cluster
SPARE_NAME = re.compile(r"^spare_c(\d+)_([a-z0-9_]+)$")
SPARE_TIE_NET = re.compile(r"^spare_c\d+_lo_[ab]$")
SPARE_ROWS = [["tielo_a", "inv_x1", "inv_x4", "buf_x2", "buf_x4", "nand2", "nor2", "aoi21", "oai21"],
              ["tielo_b", "xor2", "xnor2", "ao22", "dff", "icg", "tiehi"]]
SPARE_KINDS = [kind for row in SPARE_ROWS for kind in row]


def is_spare(name):
    return plain(name).startswith("spare_")


def used_spares(netlist):
    """Spares that a change has taken into the logic, which count as functional cells"""
    layout = netlist.layout
    return set(spare_use(layout.masters, {master: netlist.lef[master]["pins"] for master in netlist.lef},
                         netlist.pin_net, layout.nets))


# Layout
def read_lef(paths):
    """Class and pin directions of every macro in the LEF files"""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "pins": {}}
                    masters[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = ""
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def statements(lines, end_marker):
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
    """Components, ports and net connections of a DEF, with names as the DEF escapes them"""

    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.ports = {}
        self.nets = {}
        self.clock_nets = set()
        with open(path) as lines:
            for line in lines:
                if line.startswith("COMPONENTS "):
                    self._components(lines)
                elif line.startswith("PINS "):
                    self._pins(lines)
                elif line.startswith("NETS "):
                    self._nets(lines)

    def _components(self, lines):
        for statement in statements(lines, "END COMPONENTS"):
            words = statement[0].split()
            self.masters[words[1]] = words[2]

    def _pins(self, lines):
        for statement in statements(lines, "END PINS"):
            words = " ".join(statement).split()
            self.ports[words[1]] = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""

    def _nets(self, lines):
        # Connections stand ahead of the first attribute. The routing after them is skipped.
        name = None
        head = []
        in_head = False
        for line in lines:
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                if name is not None:
                    self._add_net(name, head)
                words = text.split(None, 2)
                name = words[1]
                head = []
                text = words[2] if len(words) > 2 else ""
                in_head = True
            if "USE CLOCK" in text:
                self.clock_nets.add(name)
            if in_head:
                cut = re.search(r"(^|\s)[+;]", text)
                head.append(text[:cut.start()] if cut else text)
                in_head = cut is None
        if name is not None:
            self._add_net(name, head)

    def _add_net(self, name, head):
        self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head))


class Netlist:
    """Drivers and loads of every net, with pin directions from LEF and port directions from DEF"""

    def __init__(self, layout, masters):
        self.layout = layout
        self.lef = masters
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.pin_net = {}
        self.unknown_cells = sorted({master for master in layout.masters.values() if master not in masters})
        for net, terminals in layout.nets.items():
            for inst, pin in terminals:
                if inst == "PIN":
                    direction = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(layout.ports.get(pin), "INOUT")
                else:
                    self.pin_net[(inst, pin)] = net
                    master = masters.get(layout.masters.get(inst, ""))
                    direction = master["pins"].get(pin, "INOUT") if master else "INOUT"
                if direction in ("OUTPUT", "INOUT"):
                    self.drivers[net].append((inst, pin))
                if direction in ("INPUT", "INOUT"):
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.layout.masters.get(inst, "")

    def signal_pins(self, inst, direction):
        master = self.lef.get(self.master(inst))
        if master is None:
            return []
        return [pin for pin, pin_direction in master["pins"].items() if pin_direction == direction]

    def is_repeater(self, inst):
        if inst == "PIN" or not self.master(inst).startswith(("BUF", "HB", "INV")):
            return False
        return len(self.signal_pins(inst, "INPUT")) == 1 and len(self.signal_pins(inst, "OUTPUT")) == 1

    def is_buffer(self, inst):
        return self.is_repeater(inst) and not self.master(inst).startswith("INV")

    def input_net(self, inst):
        pins = self.signal_pins(inst, "INPUT")
        return self.pin_net.get((inst, pins[0])) if len(pins) == 1 else None

    def output_net(self, inst):
        pins = self.signal_pins(inst, "OUTPUT")
        return self.pin_net.get((inst, pins[0])) if len(pins) == 1 else None

    def source(self, terminal, hold_only=False):
        """The first driver upstream of a terminal that is not a buffer or inverter, and the repeaters passed"""
        passed = []
        while self.is_repeater(terminal[0]) and (is_hold_buffer(terminal[0]) or not hold_only):
            inst = terminal[0]
            if inst in passed:
                return None, passed
            passed.append(inst)
            net = self.input_net(inst)
            if net is None or len(self.drivers[net]) != 1:
                return None, passed
            terminal = self.drivers[net][0]
        return terminal, passed

    def endpoints(self, terminals):
        """Loads downstream of the given load terminals, through buffers and inverters"""
        found = []
        seen = set()
        stack = list(terminals)
        while stack:
            terminal = stack.pop()
            inst = terminal[0]
            if not self.is_repeater(inst):
                found.append(terminal)
                continue
            if inst in seen:
                continue
            seen.add(inst)
            net = self.output_net(inst)
            if net is not None:
                stack.extend(self.loads[net])
        return found


# Tracing
class Chains:
    """Each hold buffer with the driver ahead of its chain and the loads after it that are not hold buffers"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.buffers = sorted(inst for inst in netlist.layout.masters if is_hold_buffer(inst))
        self.untraced = {}
        self.parent = {}
        self.children = defaultdict(list)
        self.own_loads = {}
        self.driver = {}
        self.root = {}
        self.downstream = {}

        for inst in self.buffers:
            self._link(inst)
        for inst in self.buffers:
            if inst not in self.untraced and inst not in self.root:
                self._find_root(inst)
        for inst in self.buffers:
            if inst not in self.untraced:
                self._collect(inst)
        for inst in self.buffers:
            if inst not in self.untraced and not self.downstream[inst]:
                self.untraced[inst] = "drives nothing but hold buffers"

    def _link(self, inst):
        netlist = self.netlist
        if netlist.master(inst) not in netlist.lef:
            self.untraced[inst] = "unknown cell %s" % (netlist.master(inst) or "(none)")
            return
        if not netlist.is_buffer(inst):
            self.untraced[inst] = "cell %s is not a buffer" % netlist.master(inst)
            return
        net_in = netlist.input_net(inst)
        net_out = netlist.output_net(inst)
        if net_in is None:
            self.untraced[inst] = "input unconnected"
            return
        if net_out is None:
            self.untraced[inst] = "output unconnected"
            return
        drivers = netlist.drivers[net_in]
        if len(drivers) != 1:
            self.untraced[inst] = "%d drivers on %s" % (len(drivers), plain(net_in))
            return
        if not netlist.loads[net_out]:
            self.untraced[inst] = "output net %s has no load" % plain(net_out)
            return
        driver = drivers[0]
        if is_hold_buffer(driver[0]):
            self.parent[inst] = driver[0]
        else:
            self.driver[inst] = driver
        self.own_loads[inst] = [load for load in netlist.loads[net_out] if not is_hold_buffer(load[0])]
        self.children[inst] = sorted({load[0] for load in netlist.loads[net_out] if is_hold_buffer(load[0])})

    def _find_root(self, inst):
        path = [inst]
        seen = {inst}
        current = inst
        while current in self.parent:
            current = self.parent[current]
            if current in self.untraced:
                for member in path:
                    self.untraced[member] = "behind untraced %s" % plain(current)
                return
            if current in seen:
                for member in path:
                    self.untraced[member] = "in a loop of hold buffers through %s" % plain(current)
                return
            seen.add(current)
            path.append(current)
        for member in path:
            self.root[member] = current

    def _collect(self, inst):
        # Post-order over the tree below inst
        stack = [(inst, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.downstream:
                continue
            children = [child for child in self.children[current] if child not in self.untraced]
            if not expanded:
                stack.append((current, True))
                stack.extend((child, False) for child in children)
                continue
            loads = list(self.own_loads.get(current, []))
            for child in children:
                loads.extend(self.downstream.get(child, []))
            self.downstream[current] = loads

    def chain_members(self):
        members = defaultdict(list)
        for inst, root in self.root.items():
            if inst not in self.untraced and root not in self.untraced:
                members[root].append(inst)
        return members


# Classes
# The strict view takes the first cells outside the chain, as they are. The wide view looks through buffers and
# inverters that are not hold buffers, to the flop or macro pin that a path really starts or ends at.
def driver_kind(netlist, terminal, wide):
    if wide:
        terminal, _ = netlist.source(terminal)
        if terminal is None:
            return "untraced"
    inst, pin = terminal
    if inst == "PIN":
        return "input port" if netlist.layout.ports.get(pin) == "INPUT" else "other"
    if netlist.master(inst).startswith("SDFH") and pin == "QN":
        return "scan QN"
    # The input buffer that the flow places behind a port
    if netlist.is_buffer(inst):
        net = netlist.input_net(inst)
        if net is not None and any(driver[0] == "PIN" and netlist.layout.ports.get(driver[1]) == "INPUT"
                                   for driver in netlist.drivers[net]):
            return "input port"
    return "other"


def load_kind(netlist, terminal):
    inst, pin = terminal
    if inst == "PIN":
        return "output port" if netlist.layout.ports.get(pin) == "OUTPUT" else "other"
    master = netlist.master(inst)
    if master.startswith("fakeram"):
        return "SRAM input"
    if master.startswith("SDFH") and pin == "SI":
        return "SI"
    # The output buffer that the flow places ahead of a port
    if netlist.is_buffer(inst):
        net = netlist.output_net(inst)
        if net is not None and any(load[0] == "PIN" and netlist.layout.ports.get(load[1]) == "OUTPUT"
                                   for load in netlist.loads[net]):
            return "output port"
    if pin == "CLK" or master not in netlist.lef:
        return "other"
    return "logic"


def load_kinds(netlist, loads, wide):
    return {load_kind(netlist, load) for load in (netlist.endpoints(loads) if wide else loads)}


def classify(driver, loads):
    """First class in CLASSES that fits the driver and the set of load kinds"""
    if driver == "scan QN" and loads == {"SI"}:
        return "scan link"
    if driver == "input port":
        return "input port"
    if "SRAM input" in loads:
        return "SRAM input"
    if "output port" in loads:
        return "output port"
    if "logic" in loads and loads <= {"logic", "SI"}:
        return "functional register path"
    return "other"


def scan_links(netlist, used):
    """Every SI pin of a scan flop traced back to a QN, in both views, and the links that pass hold buffers"""
    links = Counter()
    for (inst, pin), net in netlist.pin_net.items():
        if pin != "SI" or not netlist.master(inst).startswith("SDFH"):
            continue
        # Unused spare flops have SI tied low and stay off the chains
        if is_spare(inst) and inst not in used:
            links["spare"] += 1
            continue
        drivers = netlist.drivers[net]
        if len(drivers) != 1:
            links["untraced"] += 1
            continue
        for view in ("strict", "wide"):
            source, passed = netlist.source(drivers[0], hold_only=view == "strict")
            if source is None:
                links["untraced"] += view == "wide"
            elif source[0] != "PIN" and netlist.master(source[0]).startswith("SDFH") and source[1] == "QN":
                links[view] += 1
                links[view + " with hold buffers"] += any(is_hold_buffer(inst) for inst in passed)
            elif view == "wide":
                links["from ports" if source[0] == "PIN" else "from logic"] += 1
    return links


# Spares
def spare_cells(netlist, used):
    """Unused and used spare cells by kind, and the cells on spare tie nets that carry a hold buffer's name"""
    layout = netlist.layout
    kinds = {"unused": Counter(), "used": Counter()}
    clusters = set()
    unknown = []
    for inst in layout.masters:
        if not is_spare(inst):
            continue
        match = SPARE_NAME.match(plain(inst))
        if match is not None and match.group(2) in SPARE_KINDS:
            clusters.add(match.group(1))
            kinds["used" if inst in used else "unused"][match.group(2)] += 1
        else:
            unknown.append(plain(inst))

    # A cell on a spare tie net is a spare whatever its name
    hold_spares = []
    for net, terminals in layout.nets.items():
        if SPARE_TIE_NET.match(plain(net)):
            hold_spares.extend("%s on %s named as a hold buffer" % (plain(inst), plain(net))
                               for inst, _ in terminals if is_hold_buffer(inst))
    return kinds, len(clusters), sorted(unknown), sorted(hold_spares)


# Planted faults
def plant(layout_path, masters, fault, output_path):
    """A copy of the DEF with one hold buffer more, spliced into a bare scan link or driving nothing"""
    layout = Layout(layout_path)
    netlist = Netlist(layout, masters)
    numbers = [int(name[4:]) for name in layout.masters if re.fullmatch(r"hold\d+", name)]
    buffer = "hold%d" % (max(numbers, default=0) + 1)
    new_net = buffer + "_net"

    # The first QN net by name with an SI pin of its own and no hold buffer
    target = None
    for net in sorted(netlist.drivers):
        drivers = netlist.drivers[net]
        loads = netlist.loads[net]
        scan_inputs = [load for load in loads if load_kind(netlist, load) == "SI"]
        if (len(drivers) == 1 and netlist.master(drivers[0][0]).startswith("SDFH") and drivers[0][1] == "QN"
                and len(scan_inputs) == 1 and not any(is_hold_buffer(load[0]) for load in loads)):
            target = (net, drivers[0], scan_inputs[0])
            break
    if target is None:
        sys.exit("hold_buffers: no bare scan link to plant into")
    net, driver, load = target
    cells = Counter(master for inst, master in layout.masters.items() if is_hold_buffer(inst))
    cell = cells.most_common(1)[0][0] if cells else "BUFx2_ASAP7_75t_R"

    with open(layout_path) as source:
        text = source.read()
    placement = re.search(r"^\s+- %s \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)" % re.escape(load[0]),
                          text, re.M)
    component = "    - %s %s + SOURCE TIMING + PLACED ( %s %s ) N ;\n" % (buffer, cell, *placement.groups())
    text = re.sub(r"^COMPONENTS (\d+) ;\n", lambda m: "COMPONENTS %d ;\n%s" % (int(m.group(1)) + 1, component),
                  text, count=1, flags=re.M)

    match = re.search(r"^(    - %s )(.*)$" % re.escape(net), text, re.M)
    if fault == "scan-link":
        line = match.group(2).replace("( %s %s )" % load, "( %s A )" % buffer, 1)
        added = "    - %s ( %s Y ) ( %s %s ) + USE SIGNAL ;\n" % (new_net, buffer, *load)
    else:
        line = match.group(2).replace("( %s %s )" % driver, "( %s %s ) ( %s A )" % (*driver, buffer), 1)
        added = "    - %s ( %s Y ) + USE SIGNAL ;\n" % (new_net, buffer)
    text = text[:match.start(2)] + line + text[match.end(2):]
    text = re.sub(r"^NETS (\d+) ;\n", lambda m: "NETS %d ;\n%s" % (int(m.group(1)) + 1, added),
                  text, count=1, flags=re.M)
    with open(output_path, "w") as output:
        output.write(text)
    if fault == "scan-link":
        print("planted %s between %s %s and %s %s" % (buffer, plain(driver[0]), driver[1], plain(load[0]), load[1]))
    else:
        print("planted %s on %s, its output on %s alone" % (buffer, plain(net), new_net))


def net_statement(text, net):
    """Span of a net's statement in the NETS section, up to its closing semicolon"""
    match = re.search(r"^    - %s .*?;\n" % re.escape(net), text, re.M | re.S)
    if match is None:
        sys.exit("hold_buffers: no net %s to plant into" % plain(net))
    return match.start(), match.end()


def edit_net(text, net, old, new):
    start, end = net_statement(text, net)
    statement = text[start:end]
    if old not in statement:
        sys.exit("hold_buffers: %s not on net %s" % (old, plain(net)))
    return text[:start] + statement.replace(old, new, 1) + text[end:]


def add_net(text, name, terminals):
    added = "    - %s %s + USE SIGNAL ;\n" % (name, " ".join("( %s %s )" % terminal for terminal in terminals))
    return re.sub(r"^NETS (\d+) ;\n", lambda m: "NETS %d ;\n%s" % (int(m.group(1)) + 1, added), text, count=1,
                  flags=re.M)


def plant_spare(layout_path, masters, fault, output_path):
    """A copy of the DEF with a spare buffer named as a hold buffer or spliced in ahead of a chain of them, or a
    spare flop stitched into a scan link"""
    layout = Layout(layout_path)
    netlist = Netlist(layout, masters)
    used = used_spares(netlist)
    kind = "_dff" if fault == "spare-link" else "_buf_x2"
    candidates = sorted(inst for inst in layout.masters
                        if is_spare(inst) and plain(inst).endswith(kind) and inst not in used)
    if not candidates:
        sys.exit("hold_buffers: no unused spare%s to plant" % kind)
    spare = candidates[0]
    with open(layout_path) as source:
        text = source.read()

    if fault == "spare-named":
        numbers = [int(name[4:]) for name in layout.masters if re.fullmatch(r"hold\d+", name)]
        buffer = "hold%d" % (max(numbers, default=0) + 1)
        text, count = re.subn(r"(?<=[\s(])%s(?=\s)" % re.escape(spare), buffer, text)
        if count < 2:
            sys.exit("hold_buffers: %s found %d times in the DEF" % (spare, count))
        message = "planted %s in place of %s, its input still on the spare tie net" % (buffer, plain(spare))
    elif fault == "spare-chain":
        # The first chain by name whose head has a single driver that is not a hold buffer
        chains = Chains(netlist)
        heads = [inst for inst in chains.buffers if inst in chains.driver and inst not in chains.untraced]
        if not heads:
            sys.exit("hold_buffers: no chain of hold buffers to plant ahead of")
        head = heads[0]
        head_pin = netlist.signal_pins(head, "INPUT")[0]
        spare_in = netlist.signal_pins(spare, "INPUT")[0]
        spare_out = netlist.signal_pins(spare, "OUTPUT")[0]

        # The spare's input leaves its tie net for the head's input net, and the spare drives the head
        text = edit_net(text, netlist.pin_net[(spare, spare_in)], "( %s %s )" % (spare, spare_in), "")
        text = edit_net(text, netlist.input_net(head), "( %s %s )" % (head, head_pin), "( %s %s )" % (spare, spare_in))
        text = add_net(text, plain(spare) + "_net", [(spare, spare_out), (head, head_pin)])
        message = "planted %s ahead of hold buffer %s, on %s" % (plain(spare), plain(head),
                                                                   plain(netlist.input_net(head)))
    else:
        # The first bare scan link by name gets the spare flop between its QN and SI, clocked and enabled like the
        # flop that drives it. D stays on the tie net.
        link = None
        for net in sorted(netlist.drivers):
            drivers = netlist.drivers[net]
            loads = netlist.loads[net]
            scan_inputs = [load for load in loads if load_kind(netlist, load) == "SI"]
            if (len(drivers) == 1 and netlist.master(drivers[0][0]).startswith("SDFH") and drivers[0][1] == "QN"
                    and not is_spare(drivers[0][0]) and len(scan_inputs) == 1
                    and not any(is_hold_buffer(load[0]) for load in loads)):
                link = (net, drivers[0][0], scan_inputs[0])
                break
        if link is None:
            sys.exit("hold_buffers: no bare scan link to stitch a spare flop into")
        net, flop, load = link
        for pin in ("SI", "SE", "CLK"):
            text = edit_net(text, netlist.pin_net[(spare, pin)], "( %s %s )" % (spare, pin), "")
        text = edit_net(text, net, "( %s %s )" % load, "( %s SI )" % spare)
        for pin in ("SE", "CLK"):
            text = edit_net(text, netlist.pin_net[(flop, pin)], "( %s %s )" % (flop, pin),
                            "( %s %s ) ( %s %s )" % (flop, pin, spare, pin))
        text = add_net(text, plain(spare) + "_qn", [(spare, "QN"), load])
        message = "planted %s between %s QN and %s SI, on the clock net %s" % (
            plain(spare), plain(flop), plain(load[0]), plain(netlist.pin_net[(flop, "CLK")]))
    with open(output_path, "w") as output:
        output.write(text)
    print(message)


# Report
def fail(message):
    print("hold_buffers: FAIL " + message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=int)
    parser.add_argument("--plant", choices=["scan-link", "dangling", "spare-named", "spare-chain", "spare-link"])
    parser.add_argument("--plant-out")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        if arguments.plant in ("scan-link", "dangling"):
            plant(arguments.def_file, masters, arguments.plant, arguments.plant_out)
            return
        if arguments.plant:
            plant_spare(arguments.def_file, masters, arguments.plant, arguments.plant_out)
            return
        layout = Layout(arguments.def_file)
    except OSError as error:
        fail("cannot read %s" % error.filename)
    layout_name = os.path.basename(arguments.def_file)
    if not layout.masters or not layout.nets:
        fail("no components or nets in %s" % layout_name)
    if arguments.limit is None:
        fail("no limit given")

    netlist = Netlist(layout, masters)
    if netlist.unknown_cells:
        fail("%d cells with no LEF, such as %s, in %s" % (len(netlist.unknown_cells), netlist.unknown_cells[0],
                                                         layout_name))
    chains = Chains(netlist)
    used = used_spares(netlist)

    counts = Counter()
    mixed = Counter()
    lengths = Counter()
    for root, members in sorted(chains.chain_members().items()):
        if driver_kind(netlist, chains.driver[root], True) == "untraced":
            for inst in members:
                chains.untraced[inst] = "no single driver ahead of the chain at %s" % plain(root)
            continue
        lengths[len(members)] += 1
        for view in ("strict", "wide"):
            driver = driver_kind(netlist, chains.driver[root], view == "wide")
            kinds = load_kinds(netlist, chains.downstream[root], view == "wide")
            chain_class = classify(driver, kinds)
            counts[view, "chains", chain_class] += 1
            if len(kinds) > 1:
                mixed[view, "chains"] += 1
                mixed[view, "buffers"] += len(members)
                mixed[view, chain_class] += 1
            # A buffer takes the class of the chain's driver and of the loads below it alone
            for inst in members:
                counts[view, "buffers", classify(driver, load_kinds(netlist, chains.downstream[inst],
                                                                    view == "wide"))] += 1

    # SRAM input buffers by the memory that they feed, in the strict view
    by_memory = Counter()
    for root, members in chains.chain_members().items():
        if root in chains.untraced:
            continue
        for inst in members:
            memories = sorted({netlist.master(load[0]) for load in chains.downstream[inst]
                               if load_kind(netlist, load) == "SRAM input"})
            if memories and classify(driver_kind(netlist, chains.driver[root], False), load_kinds(
                    netlist, chains.downstream[inst], False)) == "SRAM input":
                by_memory[memories[0]] += 1
    memory_count = Counter(master for master in layout.masters.values() if master.startswith("fakeram"))

    total = len(chains.buffers)
    cells = Counter(layout.masters[inst] for inst in chains.buffers)
    print("%d hold buffers in %s, %d components" % (total, layout_name, len(layout.masters)))
    print("cells: " + ", ".join("%s %d" % item for item in sorted(cells.items())))
    print()
    print("%-26s %16s %16s" % ("", "strict", "wide"))
    print("%-26s %8s %7s %8s %7s" % ("class", "buffers", "chains", "buffers", "chains"))
    for name in CLASSES + ["traced"]:
        row = []
        for view in ("strict", "wide"):
            for unit in ("buffers", "chains"):
                row.append(sum(counts[view, unit, each] for each in CLASSES) if name == "traced"
                           else counts[view, unit, name])
        print("%-26s %8d %7d %8d %7d" % (name, *row))
    print("%-26s %8d" % ("untraced", len(chains.untraced)))
    print("%-26s %s" % ("SRAM input, by memory", ", ".join(
        "%s %d on %d" % (master, by_memory[master], memory_count[master]) for master in sorted(memory_count))))

    # Unused spares stand apart from every class above. Used ones are functional cells like any other.
    kinds, clusters, unknown_kinds, hold_spares = spare_cells(netlist, used)
    spares = sum(kinds["unused"].values()) + len(unknown_kinds)
    taken = sum(kinds["used"].values())
    print("%-26s %8d in %d clusters, none of them counted above" % ("spares", spares, clusters))
    for row in SPARE_ROWS:
        print("%-26s %s" % ("", ", ".join("%s %d" % (kind, kinds["unused"][kind]) for kind in row)))
    print("%-26s %8d, among the functional cells%s" % ("used spares", taken, ": " + ", ".join(
        "%s %d" % (kind, kinds["used"][kind]) for kind in SPARE_KINDS if kinds["used"][kind]) if taken else ""))
    print()
    for view in ("strict", "wide"):
        classes = ", ".join("%d %s" % (mixed[view, name], name) for name in CLASSES if mixed[view, name])
        print("mixed chains, %s: %d with %d buffers%s" % (view, mixed[view, "chains"], mixed[view, "buffers"],
                                                          " (%s)" % classes if classes else ""))
    print("chain lengths: " + ", ".join("%d of %d" % (count, length) for length, count in sorted(lengths.items())))

    links = scan_links(netlist, used)
    print("scan links, strict: %d QN to SI, %d with hold buffers" % (links["strict"],
                                                                     links["strict with hold buffers"]))
    print("scan links, wide: %d QN to SI, %d with hold buffers" % (links["wide"], links["wide with hold buffers"]))
    print("SI pins fed from input ports %d, from logic %d, untraced %d, of unused spare flops %d" % (
        links["from ports"], links["from logic"], links["untraced"], links["spare"]))

    for inst, reason in sorted(chains.untraced.items())[:20]:
        print("untraced %s: %s" % (plain(inst), reason))

    for item in hold_spares[:20]:
        print("spare as a hold buffer: " + item)

    problems = []
    if hold_spares:
        problems.append("%d of the spares named or classed as hold buffers, %s" % (len(hold_spares), hold_spares[0]))
    if unknown_kinds:
        problems.append("%d of the spares of no known kind, such as %s" % (len(unknown_kinds), unknown_kinds[0]))
    if chains.untraced:
        first = sorted(chains.untraced)[0]
        problems.append("%d untraced, %s %s" % (len(chains.untraced), plain(first), chains.untraced[first]))
    if total > arguments.limit:
        problems.append("%d over the limit of %d" % (total, arguments.limit))
    summary = "%d hold buffers (limit %d), %d on scan links, %d spares apart and %d used, on %s" % (
        total, arguments.limit, counts["strict", "buffers", "scan link"], spares, taken, layout_name)
    if problems:
        fail("; ".join(problems) + ": " + summary)
    print("hold_buffers: PASS " + summary)


if __name__ == "__main__":
    main()
