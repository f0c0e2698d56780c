#!/usr/bin/env python3
"""Planted faults for the floorplan check, written into a copy of a placed DEF."""

import re
import sys


def substitute(pattern, replacement, text):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.MULTILINE | re.DOTALL)
    if count != 1:
        sys.exit(f"plant_floorplan: nothing matches {pattern!r}")
    return changed


def die_corners(text):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    return [int(value) for value in match.groups()]


def section(text, name):
    start = text.index(f"\n{name} ")
    return text[start:text.index(f"\nEND {name}", start)]


def net_entry(text, name):
    match = re.search(rf"^    - {re.escape(name)} (.*?) ;$", section(text, "NETS"), re.MULTILINE | re.DOTALL)
    return match.group(1)


def masters(text):
    return dict(re.findall(r"^    - (\S+) (\S+)", section(text, "COMPONENTS"), re.MULTILINE))


def first_scan_flop(text, clock_net, master_of):
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", net_entry(text, clock_net)):
        if pin == "CLK" and master_of.get(inst, "").startswith("SDFH"):
            return inst
    sys.exit(f"plant_floorplan: no scan flop on {clock_net}")


# Faults
def bank_r0(text):
    """The first west codebook bank turned R0 (N in DEF), where MY (FN) is wanted."""
    return substitute(r"^(    - \S+ fakeram_256x128 \+ \w+ \( \d+ \d+ \)) FN ", r"\1 N ", text)


def donor_east(text):
    """donor_rx_valid moved from the west edge to the east edge at the same height."""
    east = die_corners(text)[2] - 120
    return substitute(r"^(    - donor_rx_valid \+ NET .*?\+ (?:FIXED|PLACED) \( )-?\d+ ", rf"\g<1>{east} ", text)


def signal_m8(text):
    """A 10 um M8 wire added to the frame_strobe net in the middle of the die."""
    lx, ly, ux, uy = die_corners(text)
    x = (lx + ux) // 2
    y = (ly + uy) // 2
    wire = f" + ROUTED M8 ( {x} {y} ) ( {x + 10000} * )"
    return substitute(r"^(    - frame_strobe \(.*?)( \+ USE SIGNAL ;)$", rf"\g<1>{wire}\2", text)


def chain_domains(text):
    """A clk flop and a fabric_clk flop trade scan inputs, so two chains cross between the domains."""
    master_of = masters(text)
    compute = first_scan_flop(text, "clk", master_of)
    fabric = first_scan_flop(text, "fabric_clk", master_of)
    first = f"( {compute} SI )"
    second = f"( {fabric} SI )"
    if text.count(first) != 1 or text.count(second) != 1:
        sys.exit(f"plant_floorplan: {compute} or {fabric} has no single SI connection")
    held = "\0"
    return text.replace(first, held).replace(second, first).replace(held, second)


def wider_die(text):
    """The die 2.16 um wider than the frozen outline, on its east side."""
    lx, ly, ux, uy = die_corners(text)
    return substitute(r"^DIEAREA .*?;$", f"DIEAREA ( {lx} {ly} ) ( {ux + 2160} {uy} ) ;", text)


FAULTS = {
    "bank-r0": bank_r0,
    "donor-east": donor_east,
    "signal-m8": signal_m8,
    "chain-domains": chain_domains,
    "wider-die": wider_die,
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: plant_floorplan.py {{{','.join(FAULTS)}}} INPUT_DEF OUTPUT_DEF")
    fault, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    planted = FAULTS[fault](text)
    if planted == text:
        sys.exit(f"plant_floorplan: {fault} changed nothing")
    with open(target, "w") as handle:
        handle.write(planted)
    print(f"{fault}: {FAULTS[fault].__doc__}")


if __name__ == "__main__":
    main()
