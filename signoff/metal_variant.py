#!/usr/bin/env python3
"""Sign-off configuration of a metal-only change, written from the release's configuration."""

import argparse
import re
import sys
import tomllib

KEEP = ["base_layers", "pins", "outline"]


def toml_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def read_change(path):
    change = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[1]:
                sys.exit(f"{path}:{number}: expected a key and a value separated by a tab")
            change[fields[0]] = fields[1]
    for key in ("spare", "register", "d_net", "new_net", "tie_net"):
        if key not in change:
            sys.exit(f"{path}: no {key}")
    return change


def set_file(text, key, value):
    """Replaces one key of the [files] table, keeping every other line as it stands."""
    section = re.search(r"^\[files\]\n(.*?)(?=^\[|\Z)", text, re.M | re.S)
    if section is None:
        sys.exit("the configuration has no [files] table")
    body, count = re.subn(rf"^{key}\s*=.*$", f"{key} = {toml_string(value)}", section.group(1), flags=re.M)
    if count != 1:
        sys.exit(f"[files] holds {count} lines for {key}, expected one")
    return text[:section.start(1)] + body + text[section.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the release's configuration")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the changed layout")
    parser.add_argument("--gds", required=True, help="GDS of the changed layout")
    parser.add_argument("--start", required=True, help="DEF of the release, before the change")
    parser.add_argument("--change", required=True, help="the change as the ECO script recorded it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.config) as source:
        text = source.read()
    original = tomllib.loads(text)
    if "frozen" in original:
        sys.exit(f"{args.config} already has a [frozen] table")
    change = read_change(args.change)

    text = set_file(text, "def", args.def_file)
    text = set_file(text, "gds", args.gds)
    register = change["register"].replace("\\", "")
    reason = (f"metal-only change: the spare buffer {change['spare']} leaves its tie net {change['tie_net']} "
              f"and drives the D input of {register} from net {change['d_net']} through the new net "
              f"{change['new_net']}, so no cell is added, removed or moved")
    # The spare is not listed under except. Base layers, pins and outline see no change in a reconnected spare,
    # and sign-off fails an exception that matches no change.
    frozen = [
        "",
        "# metal-only change, against the release's layout",
        "[frozen]",
        f"start = {toml_string(args.start)}",
        "keep = [" + ", ".join(toml_string(name) for name in KEEP) + "]",
        f"reason = {toml_string(reason)}",
        "",
    ]
    header = f"# Written by signoff/metal_variant.py from {args.config}. Edit those, not this file.\n"
    text = header + text.rstrip("\n") + "\n" + "\n".join(frozen)

    # The result must differ from the release's configuration in the DEF, the GDS and [frozen] alone.
    result = tomllib.loads(text)
    expected = dict(original, files=dict(original["files"], **{"def": args.def_file, "gds": args.gds}))
    frozen_table = result.pop("frozen")
    if result != expected or frozen_table["keep"] != KEEP or frozen_table["start"] != args.start:
        sys.exit("the written configuration differs from the release's in more than the layout and [frozen]")

    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
