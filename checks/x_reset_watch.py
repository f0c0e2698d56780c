#!/usr/bin/env python3
"""Signals that the reset check watches, written as an include file of x_reset_tb.sv for the RTL or a netlist"""
import argparse
import re
import sys

# Label, then a port of the top or a register of larches_bfe
PORTS = ["ctl_in_ready", "ctl_out_valid", "ctl_out_last", "donor_tx_valid", "access_tx_valid"]
REGISTERS = [
    "u_timebase.count_q", "u_timebase.locked_q", "u_timebase.period_q", "u_timebase.length_q",
    "u_timebase.symbol_q", "u_timebase.divide_steps_q", "u_timebase.parity_q", "u_timebase.new_frame_q",
    "u_sequencer.period_valid_q", "u_sequencer.send_count_q", "u_sequencer.send_donor_q",
    "u_sequencer.send_access_q", "u_tx_port.tx_donor_valid_q", "u_tx_port.tx_access_valid_q",
]


def fail(message):
    print(f"x_after_reset: FAIL {message}")
    sys.exit(1)


def label(register):
    unit, name = register.split(".")
    return f"{unit[2:]} {name}"


# Flops of a netlist by register: the instance is named after the register, with a bit index and the synthesis
# suffix ($_DFF_P_ and the like), and its state is read at QN.
def netlist_flops(path, prefix):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    instances = re.findall(r"^\s*[A-Za-z_]\w*\s+\\(\S+)\s*\((.*?)\);", text, re.M | re.S)
    if not instances:
        fail(f"no cell instances in {path}")
    flops = {register: [] for register in REGISTERS}
    for name, pins in instances:
        match = re.fullmatch(r"(.+?)(\[\d+\])?(\$\w+)?", name)
        register = match.group(1)[len(prefix):] if match.group(1).startswith(prefix) else None
        if register in flops:
            if ".QN(" not in pins:
                fail(f"register cell {name} in {path} has no QN pin")
            flops[register].append(name)
    missing = [register for register, names in flops.items() if not names]
    if missing:
        fail(f"no flop of {prefix}{', '.join(missing)} in {path}")
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--top", required=True, help="the level's top module, for the verdict")
    parser.add_argument("--core", help="hierarchical path of larches_bfe in the RTL, such as dut.u_bfe")
    parser.add_argument("--netlist", help="a flat netlist of the level")
    parser.add_argument("--prefix", default="", help="instance prefix of larches_bfe in the netlist")
    arguments = parser.parse_args()
    if (arguments.core is None) == (arguments.netlist is None):
        fail("give the RTL's --core or a --netlist")

    terms = [port for port in PORTS]
    if arguments.netlist:
        flops = netlist_flops(arguments.netlist, arguments.prefix)
        for register in REGISTERS:
            pins = [f"dut.\\{name} .QN" for name in flops[register]]
            terms.append("{" + ", ".join(pins) + "}")
        source = arguments.netlist.rsplit("/", 1)[-1]
        count = sum(len(names) for names in flops.values())
        detail = f"{count} flops"
    else:
        terms += [f"{arguments.core}.{register}" for register in REGISTERS]
        source = "RTL"
        detail = "registers"

    labels = PORTS + [label(register) for register in REGISTERS]
    with open(arguments.output, "w") as handle:
        handle.write(f"// Written by checks/x_reset_watch.py for {arguments.top}, {source}\n")
        handle.write(f"localparam int WATCHED = {len(labels)};\n")
        handle.write(f'localparam string WATCHED_ON = "{arguments.top} {source}";\n')
        handle.write("logic [WATCHED-1:0] unknown;\n")
        handle.write("string names [WATCHED] = '{\n  ")
        handle.write(",\n  ".join(f'"{name}"' for name in labels))
        handle.write("\n};\n")
        for index, term in enumerate(terms):
            handle.write(f"assign unknown[{index}] = $isunknown({term});\n")
    print(f"x_reset_watch: {len(labels)} signals of {arguments.top} ({len(PORTS)} ports, {len(REGISTERS)} "
          f"{detail}) from {source} in {arguments.output}")


if __name__ == "__main__":
    main()
