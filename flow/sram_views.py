#!/usr/bin/env python3
"""Corner views of the SRAM macros for the layout flow: sram_views.py --liberty DIR --derates SDC --out DIR NAME..."""

import argparse
import os
import re
import sys

# Which derate of each row scales which table. The flow's slow corner repairs setup and its fast corner repairs
# hold, so the slow view takes the late delay and the fast view the early one.
CORNERS = {
    "ss": {"row": "SS", "delay": "late"},
    "ff": {"row": "FF", "delay": "early"},
}
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}


def read_derates(path):
    rows = {}
    for name, body in re.findall(r"^\s*(\w+)\s*\{([^}]*)\}", open(path).read(), re.M):
        words = body.split()
        rows[name] = {key: float(value) for key, value in zip(words[0::2], words[1::2])}
    for corner in CORNERS.values():
        row = rows.get(corner["row"])
        if row is None or not {"late", "early", "setup", "hold"} <= set(row):
            sys.exit(f"sram_views: no complete {corner['row']} row in {path}")
    return rows


def scaled(text, factor):
    return re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda match: "%.6g" % (float(match.group()) * factor), text)


def corner_view(text, name, suffix, factors):
    lines = text.splitlines(keepends=True)
    output = []
    timing_type = None
    table = None
    in_values = False
    counts = {"delay": 0, "setup": 0, "hold": 0}
    for line in lines:
        if re.match(r"\s*library\s*\(", line):
            line = re.sub(r"library\s*\(\s*" + re.escape(name) + r"\s*\)", f"library({name}_{suffix})", line)
        if re.match(r"\s*timing\s*\(\s*\)", line):
            timing_type = None
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            timing_type = match.group(1)
        match = re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{", line)
        if match and not in_values:
            table = match.group(1)
        kind = None
        if table in ("cell_rise", "cell_fall") and timing_type == "rising_edge":
            kind = "delay"
        elif table in ("rise_constraint", "fall_constraint") and timing_type in CHECKS:
            kind = CHECKS[timing_type]
        if re.match(r"\s*values\s*\(", line):
            in_values = True
            if kind:
                counts[kind] += 1
        if in_values and kind:
            head, sep, tail = line.partition("values")
            line = head + sep + scaled(tail, factors[kind]) if sep else scaled(line, factors[kind])
        if in_values and ")" in line.replace("values (", "", 1):
            in_values = False
        output.append(line)
    return "".join(output), counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--derates", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("names", nargs="+")
    args = parser.parse_args()

    rows = read_derates(args.derates)
    os.makedirs(args.out, exist_ok=True)
    for name in args.names:
        text = open(os.path.join(args.liberty, name + ".lib")).read()
        for suffix, corner in CORNERS.items():
            row = rows[corner["row"]]
            factors = {"delay": row[corner["delay"]], "setup": row["setup"], "hold": row["hold"]}
            view, counts = corner_view(text, name, suffix, factors)
            if f"library({name}_{suffix})" not in view or min(counts.values()) == 0:
                sys.exit(f"sram_views: {name} has no library name, clock-to-output, setup or hold table to scale "
                         f"({counts})")
            path = os.path.join(args.out, f"{name}_{suffix}.lib")
            old = open(path).read() if os.path.exists(path) else None
            if old != view:
                with open(path, "w") as file:
                    file.write(view)
            print(f"sram_views: {name}_{suffix} delay x{factors['delay']:.2f} setup x{factors['setup']:.2f} "
                  f"hold x{factors['hold']:.2f}, tables {counts['delay']}/{counts['setup']}/{counts['hold']}")


if __name__ == "__main__":
    main()
