#!/usr/bin/env python3
"""Planted faults for the floorplan check, written into a copy of a placed DEF."""

import argparse
import os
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
def bank_r0(text, options):
    """The first west codebook macro turned R0 (N in DEF), where MY (FN) is wanted."""
    banks = r"(?:fakeram_256x128|fakeram_256x64|fakeram7_256x32)"
    return substitute(rf"^(    - \S+ {banks} \+ \w+ \( \d+ \d+ \)) FN ", r"\1 N ", text)


def halves_swapped(text, options):
    """The first split bank's low and high halves trade columns."""
    placed = re.findall(r"^    - (\S+)\.u_(low|high) fakeram\w+ \+ \w+ \( (-?\d+) ", section(text, "COMPONENTS"),
                        re.MULTILINE)
    halves = {(bank, half): x for bank, half, x in placed}
    if not placed or (placed[0][0], "low") not in halves or (placed[0][0], "high") not in halves:
        sys.exit("plant_floorplan: no bank split into low and high halves")
    bank = placed[0][0]
    for half, other in (("low", "high"), ("high", "low")):
        text = substitute(rf"^(    - {re.escape(bank)}\.u_{half} fakeram\w+ \+ \w+ \( ){halves[(bank, half)]} ",
                          rf"\g<1>{halves[(bank, other)]} ", text)
    return text


def donor_east(text, options):
    """donor_rx_valid moved from the west edge to the east edge at the same height."""
    east = die_corners(text)[2] - 120
    return substitute(r"^(    - donor_rx_valid \+ NET .*?\+ (?:FIXED|PLACED) \( )-?\d+ ", rf"\g<1>{east} ", text)


def signal_m8(text, options):
    """A 10 um M8 wire added to the frame_strobe net in the middle of the die."""
    lx, ly, ux, uy = die_corners(text)
    x = (lx + ux) // 2
    y = (ly + uy) // 2
    wire = f" + ROUTED M8 ( {x} {y} ) ( {x + 10000} * )"
    return substitute(r"^(    - frame_strobe \(.*?)( \+ USE SIGNAL ;)$", rf"\g<1>{wire}\2", text)


def chain_domains(text, options):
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


def wider_die(text, options):
    """The die 2.16 um wider than the frozen outline, on its east side."""
    lx, ly, ux, uy = die_corners(text)
    return substitute(r"^DIEAREA .*?;$", f"DIEAREA ( {lx} {ly} ) ( {ux + 2160} {uy} ) ;", text)


def macro_size(lef_dir, master):
    path = os.path.join(lef_dir, f"{master}.lef")
    try:
        match = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", open(path).read(), re.MULTILINE)
    except OSError:
        match = None
    if not match:
        sys.exit(f"plant_floorplan: no size of {master} in {path}")
    return [float(value) for value in match.groups()]


def strap_gap(text, options):
    """The VDD straps of M5 over the first macro of the given master taken out."""
    if not options.lef_dir or not options.macro:
        sys.exit("plant_floorplan: strap-gap needs --lef-dir and --macro")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE).group(1))
    placed = re.findall(r"^    - (\S+) (fakeram\w+) \+ \w+ \( (-?\d+) (-?\d+) \) (\w+)", section(text, "COMPONENTS"),
                        re.MULTILINE)
    if not placed:
        sys.exit("plant_floorplan: no macro in the layout")
    chosen = [entry for entry in placed if entry[1] == options.macro]
    if not chosen:
        sys.exit(f"plant_floorplan: no {options.macro} in the layout")
    name, master, x, y, orient = chosen[0]
    width, height = (round(value * units) for value in macro_size(options.lef_dir, master))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = int(x), int(y)

    start = text.index("\nSPECIALNETS ")
    vdd = re.compile(r"^    - VDD .*?;$", re.MULTILINE | re.DOTALL).search(text, start)
    stripe = re.compile(r"^      NEW M5 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \1 (\d+) \)\n", re.MULTILINE)
    removed = []

    def over_macro(match):
        strap_x, low, high = (int(value) for value in match.groups())
        overlap = min(high, bottom + height) - max(low, bottom)
        if left < strap_x < left + width and overlap >= height // 2:
            removed.append(strap_x)
            return ""
        return match.group(0)

    kept = stripe.sub(over_macro, vdd.group(0))
    if not removed:
        sys.exit(f"plant_floorplan: no VDD strap over {name}")
    print(f"strap-gap: {len(removed)} VDD straps taken off {name} ({master})")
    return text[:vdd.start()] + kept + text[vdd.end():]


FAULTS = {
    "bank-r0": bank_r0,
    "halves-swapped": halves_swapped,
    "donor-east": donor_east,
    "signal-m8": signal_m8,
    "chain-domains": chain_domains,
    "wider-die": wider_die,
    "strap-gap": strap_gap,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=FAULTS)
    parser.add_argument("source", help="placed DEF")
    parser.add_argument("target", help="DEF with the fault")
    parser.add_argument("--lef-dir", help="folder of the macros' LEF files")
    parser.add_argument("--macro", help="master of the macro that strap-gap takes")
    options = parser.parse_args()
    with open(options.source) as handle:
        text = handle.read()
    planted = FAULTS[options.fault](text, options)
    if planted == text:
        sys.exit(f"plant_floorplan: {options.fault} changed nothing")
    with open(options.target, "w") as handle:
        handle.write(planted)
    print(f"{options.fault}: {FAULTS[options.fault].__doc__}")


if __name__ == "__main__":
    main()
