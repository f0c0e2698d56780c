#!/usr/bin/env python3
"""Scan chains traced in a netlist, held to the stitching report or written out in shift order"""

import argparse
import hashlib
import os
import re
import sys

SPARE_FLOP = re.compile(r"spare_c(\d+)_dff$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|//[^\n]*|/\*.*?\*/"
                   r"|(\S)", re.S)


class ChainError(Exception):
    pass


def is_repeater(master):
    return re.match(r"(BUF|INV|HB|CKINVDC)", master) is not None


def is_inverter(master):
    return master.startswith(("INV", "CKINVDC"))


def is_scan_flop(master):
    return master.startswith("SDF")


# Netlist
class Netlist:
    """The flat top module: its port bits, and each instance's master and pin nets"""

    def __init__(self, path):
        self.path = path
        with open(path, "rb") as handle:
            data = handle.read()
        self.sha256 = hashlib.sha256(data).hexdigest()
        self.tokens = []
        for match in TOKEN.finditer(data.decode()):
            escaped, word, number, other = match.groups()
            if escaped is not None:
                self.tokens.append(("name", escaped))
            elif word is not None:
                self.tokens.append(("name", word))
            elif number is not None:
                self.tokens.append(("number", number))
            elif other is not None:
                self.tokens.append(("symbol", other))
        self.position = 0
        self.ports = {}
        self.instances = {}
        self._parse()
        del self.tokens
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.drivers.setdefault(net, []).append((name, pin))
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def _next(self):
        if self.position >= len(self.tokens):
            raise ChainError(f"{self.path} ends inside the module")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _expect(self, symbol):
        kind, value = self._next()
        if kind != "symbol" or value != symbol:
            raise ChainError(f"{self.path}: '{symbol}' expected, '{value}' found")

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def _statement_end(self):
        while self._next() != ("symbol", ";"):
            pass

    def _net(self):
        """The nets of one connection: a name, a bit of one, a constant or a concatenation"""
        kind, value = self._next()
        if (kind, value) == ("symbol", "{"):
            nets = []
            while True:
                nets += self._net()
                kind, value = self._next()
                if value == "}":
                    return nets
                if value != ",":
                    raise ChainError(f"{self.path}: '{value}' inside a concatenation")
        if kind == "number":
            return []
        if kind != "name":
            raise ChainError(f"{self.path}: '{value}' where a net was expected")
        if self._peek() == ("symbol", "["):
            self._next()
            _, index = self._next()
            if self._peek() == ("symbol", ":"):
                raise ChainError(f"{self.path}: part select {value}[{index}:...] on a pin")
            self._expect("]")
            value = f"{value}[{index}]"
        return [value]

    def _parse(self):
        while self._next() != ("name", "module"):
            pass
        _, self.module = self._next()
        self._statement_end()
        while True:
            kind, word = self._next()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout"):
                bits = None
                names = []
                while True:
                    kind, value = self._next()
                    if value == ";":
                        break
                    if value == "[":
                        _, msb = self._next()
                        self._expect(":")
                        _, lsb = self._next()
                        self._expect("]")
                        low, high = sorted((int(msb), int(lsb)))
                        bits = range(low, high + 1)
                    elif kind == "name":
                        names.append(value)
                for name in names:
                    for bit in ([f"{name}[{index}]" for index in bits] if bits is not None else [name]):
                        self.ports[bit] = word
                continue
            if word in ("wire", "supply0", "supply1", "tri"):
                self._statement_end()
                continue
            if kind != "name" or word == "assign":
                raise ChainError(f"{self.path}: statement '{word}' is not an instance")
            master = word
            if self._peek() == ("symbol", "#"):
                raise ChainError(f"{self.path}: {master} has parameters")
            _, name = self._next()
            self._expect("(")
            pins = {}
            while True:
                kind, value = self._next()
                if value == ")":
                    break
                if value == ",":
                    continue
                if value != ".":
                    raise ChainError(f"{self.path}: {name} has a connection by order")
                _, pin = self._next()
                self._expect("(")
                pins[pin] = [] if self._peek() == ("symbol", ")") else self._net()
                self._expect(")")
            self._expect(";")
            self.instances[name] = (master, pins)

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None


# Tracing
class Chains:
    """Every chain from its scan_in port to its scan_out port, with each flop's clock and parity"""

    def __init__(self, netlist, count):
        self.netlist = netlist
        self.count = count
        self.chains = []
        self.clock_cache = {}
        self.enable_cache = {}
        flops = {name for name, (master, _) in netlist.instances.items() if is_scan_flop(master)}
        self.spares = {}
        for name in sorted(flops):
            match = SPARE_FLOP.match(name)
            if match:
                ties = {f"spare_c{match.group(1)}_lo_a", f"spare_c{match.group(1)}_lo_b"}
                pins = {pin: netlist.pin_net(name, pin) for pin in ("CLK", "D", "SE", "SI")}
                self.spares[name] = sorted(pin for pin, net in pins.items() if net not in ties)
        self.used_spares = sorted(name for name, pins in self.spares.items() if pins)
        self.tied_spares = sorted(name for name, pins in self.spares.items() if not pins)
        self.functional = flops - set(self.tied_spares)

        position = {}
        for index in range(count):
            chain = self._trace(index, position)
            self.chains.append(chain)

        problems = []
        for name in sorted(self.functional - set(position)):
            if name in self.spares:
                problems.append(f"used spare flop {name} ({', '.join(self.spares[name])} off its tie nets) "
                                f"is on no chain")
            else:
                problems.append(f"scan flop {name} is on no chain")
        for chain in self.chains:
            for flop in chain["flops"]:
                enable = self._enable(flop["name"])
                if enable:
                    problems.append(f"{flop['name']} on chain {chain['index']}: {enable}")
            clocks = sorted({flop["clock"] for flop in chain["flops"]})
            if len(clocks) != 1:
                problems.append(f"chain {chain['index']} has flops on {', '.join(clocks) or 'no clock'}")
            chain["clock"] = clocks[0] if clocks else "none"
        if problems:
            raise ChainError("; ".join(problems[:3]) + (f" and {len(problems) - 3} more" if len(problems) > 3 else ""))

    def _sinks(self, net):
        """SI pins and scan outputs reached from a net through buffers and inverters, with their inversion"""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversion = stack.pop()
            if current in seen:
                raise ChainError(f"buffers from {net} close a loop at {current}")
            seen.add(current)
            if self.netlist.ports.get(current) == "output" and current.startswith("scan_out["):
                found.append(("port", current, inversion))
            for name, pin in self.netlist.loads.get(current, []):
                master = self.netlist.instances[name][0]
                if is_scan_flop(master) and pin == "SI":
                    found.append(("flop", name, inversion))
                elif is_repeater(master) and pin == "A":
                    output = self.netlist.pin_net(name, "Y")
                    if output:
                        stack.append((output, inversion ^ is_inverter(master)))
        return found

    def _trace(self, index, position):
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if self.netlist.ports.get(scan_in) != "input" or self.netlist.ports.get(scan_out) != "output":
            raise ChainError(f"no input port {scan_in} or no output port {scan_out}")
        flops = []
        net, parity, source = scan_in, 0, scan_in
        while True:
            sinks = self._sinks(net)
            if len(sinks) != 1:
                reached = ", ".join(f"{kind} {name}" for kind, name, _ in sinks[:4])
                place = f"from {source}" if source == scan_in else f"after flop {len(flops)} {source}"
                raise ChainError(f"chain {index} {place} reaches {reached or 'no SI pin and no scan output'}")
            kind, name, inversion = sinks[0]
            parity ^= inversion
            if kind == "port":
                if name != scan_out:
                    raise ChainError(f"chain {index} from {scan_in} ends at {name}")
                return {"index": index, "scan_in": scan_in, "scan_out": scan_out, "flops": flops, "parity": parity}
            if name in position:
                chain, place = position[name]
                raise ChainError(f"{name} repeats: flop {place} of chain {chain} and flop {len(flops) + 1} of "
                                 f"chain {index}")
            position[name] = (index, len(flops) + 1)
            flops.append({"name": name, "parity": parity, "clock": self._clock(name)})
            parity ^= 1
            net = self.netlist.pin_net(name, "QN")
            if net is None:
                raise ChainError(f"chain {index} stops at {name}, whose QN drives nothing")
            source = name

    def _driver(self, net):
        drivers = self.netlist.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None

    def _clock(self, flop):
        """The clock port that reaches a flop's CLK through buffers, inverters and clock gates, '~' if inverted"""
        net = self.netlist.pin_net(flop, "CLK")
        path = []
        while True:
            if net is None:
                root = (None, 0)
                break
            if net in self.clock_cache:
                root = self.clock_cache[net]
                break
            if self.netlist.ports.get(net) == "input":
                root = self.clock_cache[net] = (net, 0)
                break
            driver = self._driver(net)
            master = self.netlist.instances[driver[0]][0] if driver else ""
            if driver and is_repeater(master) and driver[1] == "Y":
                path.append((net, int(is_inverter(master))))
                net = self.netlist.pin_net(driver[0], "A")
            elif driver and master.startswith("ICG") and driver[1] == "GCLK":
                path.append((net, 0))
                net = self.netlist.pin_net(driver[0], "CLK")
            else:
                root = self.clock_cache[net] = (None, 0)
                break
            if len(path) > 256:
                raise ChainError(f"the clock of {flop} loops")
        name, inversion = root
        for walked, step in reversed(path):
            inversion ^= step
            self.clock_cache[walked] = (name, inversion)
        if name is None:
            raise ChainError(f"CLK of {flop} is reached from no clock port through buffers and clock gates")
        return ("~" if inversion else "") + name

    def _enable(self, flop):
        """'' when SE is driven from scan_en through buffers alone, else what drives it"""
        net = self.netlist.pin_net(flop, "SE")
        if net is None:
            return "SE unconnected"
        path = []
        while True:
            if net in self.enable_cache:
                verdict = self.enable_cache[net]
                break
            if net == "scan_en" and self.netlist.ports.get(net) == "input":
                verdict = ""
                break
            driver = self._driver(net)
            if not driver or driver[1] != "Y" or not re.match(r"(BUF|HB)", self.netlist.instances[driver[0]][0]):
                verdict = f"SE net {net} is driven by {driver[0] if driver else 'nothing'}, not by scan_en through buffers"
                break
            path.append(net)
            net = self.netlist.pin_net(driver[0], "A")
            if net is None:
                verdict = f"SE buffer {driver[0]} has an open input"
                break
            if len(path) > 256:
                raise ChainError(f"the scan enable of {flop} loops")
        for walked in path:
            self.enable_cache[walked] = verdict
        return verdict

    def flop_count(self):
        return sum(len(chain["flops"]) for chain in self.chains)


# Stitching report
def read_report(path, count):
    """{chain: (length, clock)} from the 'Scan chain' lines of a log"""
    chains = {}
    for index, length, clock in re.findall(r"^Scan chain\s+(\d+):\s+(\d+) flops(?: on (\S+))?", open(path).read(), re.M):
        if int(index) in chains:
            raise ChainError(f"chain {index} reported twice in {path}")
        chains[int(index)] = (int(length), clock)
    if sorted(chains) != list(range(count)):
        raise ChainError(f"{path} reports chains {sorted(chains)}, not 0 to {count - 1}")
    return chains


def compare_report(chains, report):
    problems = []
    for chain in chains.chains:
        length, clock = report[chain["index"]]
        if length != len(chain["flops"]):
            problems.append(f"chain {chain['index']} has {len(chain['flops'])} flops from scan_in to scan_out, "
                            f"the report gives {length}")
        if clock and clock != chain["clock"]:
            problems.append(f"chain {chain['index']} shifts on {chain['clock']}, the report gives {clock}")
    return problems


# Chain order file
def write_order(chains, path, netlist_name):
    with open(path, "w") as output:
        output.write(f"# Scan chains of {chains.netlist.module} in shift order, traced in {netlist_name} by "
                     f"checks/scan_chains.py\n")
        output.write(f"# netlist sha256 {chains.netlist.sha256}\n")
        output.write("# Flop 1 is the first that scan_in reaches. Parity counts the inversions, modulo 2, from "
                     "scan_in to the flop's SI pin,\n# or to scan_out for the chain; every scan flop inverts from "
                     "SI to QN.\n")
        output.write("# chain INDEX SCAN_IN SCAN_OUT CLOCK FLOPS PARITY\n# flop CHAIN POSITION CLOCK PARITY "
                     "INSTANCE\n")
        for chain in chains.chains:
            output.write(f"chain {chain['index']} {chain['scan_in']} {chain['scan_out']} {chain['clock']} "
                         f"{len(chain['flops'])} {chain['parity']}\n")
            for place, flop in enumerate(chain["flops"], 1):
                output.write(f"flop {chain['index']} {place} {flop['clock']} {flop['parity']} {flop['name']}\n")


def read_order(path):
    """The netlist digest, chain lines and flop lines of a chain order file"""
    digest = None
    chains, flops = [], []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if line.startswith("# netlist sha256 ") and len(fields) == 4:
            digest = fields[3]
        elif not fields or line.startswith("#"):
            continue
        elif fields[0] == "chain" and len(fields) == 7:
            chains.append(tuple(fields[1:]))
        elif fields[0] == "flop" and len(fields) == 6:
            flops.append(tuple(fields[1:]))
        else:
            raise ChainError(f"{path} line {number} is neither a chain nor a flop: {line.strip()}")
    if digest is None or not chains:
        raise ChainError(f"{path} has no netlist digest or no chain")
    return digest, chains, flops


def compare_order(chains, path):
    """Differences between a chain order file and the chains traced in the netlist"""
    digest, file_chains, file_flops = read_order(path)
    problems = []
    if digest != chains.netlist.sha256:
        problems.append(f"{os.path.basename(path)} was traced in another netlist than {chains.netlist.path}")
    traced_chains = [(str(chain["index"]), chain["scan_in"], chain["scan_out"], chain["clock"],
                      str(len(chain["flops"])), str(chain["parity"])) for chain in chains.chains]
    traced_flops = [(str(chain["index"]), str(place), flop["clock"], str(flop["parity"]), flop["name"])
                    for chain in chains.chains for place, flop in enumerate(chain["flops"], 1)]
    for label, written, traced in (("chain", file_chains, traced_chains), ("flop", file_flops, traced_flops)):
        for number, (line, expected) in enumerate(zip(written, traced)):
            if line != expected:
                problems.append(f"{label} line {number + 1} of {os.path.basename(path)} reads '{' '.join(line)}', "
                                f"the netlist gives '{' '.join(expected)}'")
                break
        if len(written) != len(traced):
            problems.append(f"{os.path.basename(path)} has {len(written)} {label} lines, the netlist {len(traced)}")
    return problems


def summary(chains):
    lengths = [len(chain["flops"]) for chain in chains.chains]
    return (f"{chains.count} chains from scan_in to scan_out hold {chains.flop_count()} flops ({min(lengths)} to "
            f"{max(lengths)} a chain), {len(chains.used_spares)} of {len(chains.spares)} spare flops used")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--report", help="log with the stitching report")
    parser.add_argument("--plusargs", help="the simulator's lengths and parities")
    parser.add_argument("--write", help="the chain order, for the hand-off")
    parser.add_argument("--key", default="scan_shift")
    args = parser.parse_args()

    try:
        chains = Chains(Netlist(args.netlist), args.chains)
        if args.report:
            problems = compare_report(chains, read_report(args.report, args.chains))
            if problems:
                raise ChainError("; ".join(problems[:3]) + (f" and {len(problems) - 3} more" if len(problems) > 3
                                                           else ""))
            print(f"scan chains: lengths and clocks as reported in {args.report}")
    except (ChainError, OSError, KeyError, ValueError, IndexError, RecursionError) as error:
        print(f"{args.key}: FAIL {error}")
        return 1
    print(f"scan chains: {summary(chains)}")
    for name in chains.used_spares:
        chain, place = next((chain["index"], place) for chain in chains.chains
                            for place, flop in enumerate(chain["flops"], 1) if flop["name"] == name)
        print(f"scan chains: spare {name} is flop {place} of chain {chain}")

    if args.plusargs:
        with open(args.plusargs, "w") as output:
            for chain in chains.chains:
                output.write(f"+length{chain['index']}={len(chain['flops'])}\n")
                output.write(f"+parity{chain['index']}={chain['parity']}\n")
            output.write(f"+netlist={os.path.basename(args.netlist)}\n")
    if args.write:
        write_order(chains, args.write, os.path.basename(args.netlist))
        print(f"scan chains: order written to {args.write}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
