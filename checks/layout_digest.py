#!/usr/bin/env python3
"""Digest of a layout: its components, die area and rows by record, its other sections by sum, and the check of a DEF"""

import argparse
import base64
import hashlib
import re
import struct
import sys

KEY = "layout_digest"
STATUSES = ("PLACED", "FIXED", "COVER", "UNPLACED")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
KINDS = ("cells", "spares", "fillers", "taps", "macros")

# Component attributes that the digest leaves out, with the number of words each takes
ATTRIBUTE_WORDS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1, "GENERATE": 2,
                   "HALO": 4, "ROUTEHALO": 3}

# Statements of a DEF that the digest skips, and sections that it takes by their sum alone. Wiring, pins and vias
# are in these, so a layout whose masks moved fails by the section that changed.
OTHER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID",
                    "COMPONENTMASKSHIFT"}
SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
           "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "BEGINEXT"}

# Difference table
# Three hash functions, each with its own part of the table. A moved or resized component takes two entries and an added
# or removed one takes one. The table names all of them in nearly every case up to about 15 changed components, and
# some of them beyond that.
TABLE_PARTS = 3
TABLE_PART_CELLS = 24
CELL = struct.Struct("<iQQIIIH")


class DefError(Exception):
    pass


def kind_of(name, master):
    if name.startswith("spare_c"):
        return "spares"
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("FILLER", "DECAP")):
        return "fillers"
    if "_ASAP7_75t_" in master:
        return "cells"
    return "macros"


# DEF
def statement(first, lines):
    """Words of one statement, from its first line on to its semicolon"""
    words = first.split()
    while not words or words[-1] != ";":
        line = next(lines, None)
        if line is None:
            raise DefError("the file ends inside the statement '%s'" % " ".join(words[:4]))
        words.extend(line.split())
    return words[:-1]


def component(words, number):
    """(name, master, status, x, y, orient) of one '- name master + ...' statement"""
    if len(words) < 3 or words[0] != "-":
        raise DefError("line %d: cannot parse the component '%s'" % (number, " ".join(words[:4])))
    name, master = words[1], words[2]
    place = None
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise DefError("line %d: cannot parse the component %s at '%s'" % (number, name, words[index]))
        attribute = words[index + 1]
        if attribute in ("PLACED", "FIXED", "COVER"):
            tail = words[index + 2:index + 7]
            if len(tail) < 5 or tail[0] != "(" or tail[3] != ")" or tail[4] not in ORIENTS:
                raise DefError("line %d: cannot parse the placement of %s" % (number, name))
            try:
                place = (attribute, int(tail[1]), int(tail[2]), tail[4])
            except ValueError:
                raise DefError("line %d: cannot parse the placement of %s" % (number, name))
            index += 7
        elif attribute == "UNPLACED":
            place = ("UNPLACED", 0, 0, "N")
            index += 2
        elif attribute == "PROPERTY":
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
        elif attribute in ATTRIBUTE_WORDS:
            if attribute == "HALO" and index + 2 < len(words) and words[index + 2] == "SOFT":
                index += 1
            index += 2 + ATTRIBUTE_WORDS[attribute]
        else:
            raise DefError("line %d: unknown attribute +%s of component %s" % (number, attribute, name))
    if place is None:
        raise DefError("line %d: component %s has no placement status" % (number, name))
    return (name, master) + place


class Layout:
    def __init__(self, path):
        self.units = None
        self.die = None
        self.rows = {}
        self.components = {}
        self.sections = {}
        declared = None
        ended = False
        try:
            handle = open(path)
        except OSError as error:
            raise DefError("cannot read %s: %s" % (path, error.strerror))
        with handle:
            numbered = enumerate(handle, 1)
            lines = (line for _, line in numbered)
            number = 0
            for number, line in numbered:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                head = words[0]
                if head == "UNITS":
                    words = statement(line, lines)
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 4:
                        self.units = int(words[3])
                elif head == "DIEAREA":
                    words = statement(line, lines)
                    points = " ".join(words[1:])
                    if self.die is not None or not re.fullmatch(r"(\( -?\d+ -?\d+ \) ?)+", points):
                        raise DefError("line %d: cannot parse the die area" % number)
                    self.die = " ".join(re.findall(r"-?\d+", points))
                elif head == "ROW":
                    words = statement(line, lines)
                    if len(words) < 6 or words[1] in self.rows:
                        raise DefError("line %d: cannot parse the row '%s'" % (number, " ".join(words[:3])))
                    self.rows[words[1]] = " ".join(words[1:])
                elif head == "COMPONENTS":
                    if declared is not None or len(words) != 3 or words[2] != ";":
                        raise DefError("line %d: cannot parse the COMPONENTS line" % number)
                    declared = int(words[1])
                    self.read_components(numbered, lines)
                elif head in SKIPPED:
                    end = ["ENDEXT"] if head == "BEGINEXT" else ["END", head]
                    section = hashlib.sha256(self.sections.get(head, "").encode())
                    section.update(line.encode())
                    for number, line in numbered:
                        section.update(line.encode())
                        if line.split()[:len(end)] == end:
                            break
                    else:
                        raise DefError("the file ends inside the %s section" % head)
                    self.sections[head] = section.hexdigest()
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                    break
                elif head in OTHER_STATEMENTS:
                    statement(line, lines)
                else:
                    raise DefError("line %d: cannot parse '%s'" % (number, line.strip()[:60]))
        if not ended:
            raise DefError("%s has no END DESIGN line, so it is cut short" % path)
        if self.units is None or self.die is None:
            raise DefError("%s lacks its %s" % (path, "units" if self.units is None else "die area"))
        if not self.rows:
            raise DefError("%s has no rows" % path)
        if declared is None or not self.components:
            raise DefError("%s has no components" % path)
        if declared != len(self.components):
            raise DefError("%s declares %d components and holds %d" % (path, declared, len(self.components)))

    def read_components(self, numbered, lines):
        for number, line in numbered:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                return
            record = component(statement(line, lines), number)
            if record[0] in self.components:
                raise DefError("line %d: component %s stands twice" % (number, record[0]))
            self.components[record[0]] = record
        raise DefError("the file ends inside the COMPONENTS section")

    # Canonical text, one line a record, in name order
    def die_text(self):
        return "UNITS %d DIEAREA %s\n" % (self.units, self.die)

    def rows_text(self):
        return "".join("ROW %s\n" % self.rows[name] for name in sorted(self.rows))

    def components_text(self, kind=None):
        return "".join("%s %s %s %d %d %s\n" % record for name, record in sorted(self.components.items())
                       if kind is None or kind_of(name, record[1]) == kind)

    def summary(self):
        counts = {"components": len(self.components), "rows": len(self.rows)}
        for kind in KINDS:
            counts[kind] = 0
        for status in STATUSES:
            counts[status.lower()] = 0
        for name, record in self.components.items():
            counts[kind_of(name, record[1])] += 1
            counts[record[2].lower()] += 1
        sums = {"die": sha256(self.die_text()), "rows": sha256(self.rows_text()),
                "components": sha256(self.components_text())}
        for kind in KINDS:
            sums[kind] = sha256(self.components_text(kind))
        sums["all"] = sha256(self.die_text() + self.rows_text() + self.components_text())
        for head, value in sorted(self.sections.items()):
            sums["section_" + head] = value
        return counts, sums


def sha256(text):
    return hashlib.sha256(text.encode()).hexdigest()


def short_hash(text, size):
    return int.from_bytes(hashlib.blake2b(text.encode(), digest_size=size).digest(), "little")


# Difference table
# Every component is an entry of name hash, master hash, status, orientation and place, keyed by a hash of all of them.
# Cells hold sums (count) and exclusive ors (the rest) of their entries, so the reference's table less the candidate's
# holds only the entries that differ, and a cell with a count of one and a key that matches its fields is one entry.
def entry(record):
    name, master, status, x, y, orient = record
    return (short_hash(name, 8), short_hash(master, 4), x & 0xFFFFFFFF, y & 0xFFFFFFFF,
            (STATUSES.index(status) << 8) | ORIENTS.index(orient))


def entry_key(fields):
    return int.from_bytes(hashlib.blake2b(struct.pack("<QIIIH", *fields), digest_size=8).digest(), "little")


def entry_cells(key):
    digest = hashlib.blake2b(key.to_bytes(8, "little"), digest_size=4 * TABLE_PARTS).digest()
    return [part * TABLE_PART_CELLS + int.from_bytes(digest[4 * part:4 * part + 4], "little") % TABLE_PART_CELLS
            for part in range(TABLE_PARTS)]


def empty_table():
    return [[0, 0, 0, 0, 0, 0, 0] for _ in range(TABLE_PARTS * TABLE_PART_CELLS)]


def add_entry(table, fields, sign):
    key = entry_key(fields)
    for index in entry_cells(key):
        cell = table[index]
        cell[0] += sign
        cell[1] ^= key
        for position, value in enumerate(fields):
            cell[2 + position] ^= value


def layout_table(layout):
    table = empty_table()
    for record in layout.components.values():
        add_entry(table, entry(record), 1)
    return table


def pack_table(table):
    data = b"".join(CELL.pack(*cell) for cell in table)
    text = base64.b64encode(data).decode()
    return [text[start:start + 96] for start in range(0, len(text), 96)]


def unpack_table(lines):
    try:
        data = base64.b64decode("".join(lines), validate=True)
    except ValueError as error:
        raise DefError("the digest's table cannot be read (%s)" % error)
    if len(data) != CELL.size * TABLE_PARTS * TABLE_PART_CELLS:
        raise DefError("the digest's table holds %d bytes, not %d" % (len(data),
                                                                      CELL.size * TABLE_PARTS * TABLE_PART_CELLS))
    return [list(CELL.unpack_from(data, offset)) for offset in range(0, len(data), CELL.size)]


def peel(reference, candidate):
    """Entries only in the reference and only in the candidate, and whether those are all that differ"""
    table = [[r[0] - c[0]] + [a ^ b for a, b in zip(r[1:], c[1:])] for r, c in zip(reference, candidate)]
    only = {1: [], -1: []}
    found = True
    while found:
        found = False
        for cell in table:
            if cell[0] in (1, -1) and entry_key(tuple(cell[2:])) == cell[1]:
                sign, fields = cell[0], tuple(cell[2:])
                only[sign].append(fields)
                add_entry(table, fields, -sign)
                found = True
    return only[1], only[-1], not any(any(cell) for cell in table)


# Digest file
def write_digest(args):
    layout = Layout(args.def_file)
    counts, sums = layout.summary()
    lines = ["# Generated by checks/layout_digest.py from the final DEF of %s; never edit it by hand." % args.source,
             "# Written with: python3 checks/layout_digest.py write FINAL_DEF --source '%s' --out %s"
             % (args.source, args.out),
             "source %s" % args.source,
             "units %d" % layout.units,
             "die %s" % layout.die]
    lines += ["count %s %d" % (name, value) for name, value in counts.items()]
    lines += ["sha256 %s %s" % (name, value) for name, value in sums.items()]
    lines.append("table %d %d" % (TABLE_PARTS, TABLE_PART_CELLS))
    lines += pack_table(layout_table(layout))
    with open(args.out, "w") as digest:
        digest.write("\n".join(lines) + "\n")
    print("%s: wrote %s, %d components, %d rows, sha256 %s" % (KEY, args.out, counts["components"], counts["rows"],
                                                              sums["all"]))


def read_digest(path):
    digest = {"count": {}, "sha256": {}}
    table_lines = None
    try:
        handle = open(path)
    except OSError as error:
        raise DefError("cannot read the digest %s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if table_lines is not None:
                table_lines.append(words[0])
            elif words[0] in ("count", "sha256") and len(words) == 3:
                digest[words[0]][words[1]] = int(words[2]) if words[0] == "count" else words[2]
            elif words[0] in ("source", "units", "die") and len(words) > 1:
                digest[words[0]] = " ".join(words[1:])
            elif words == ["table", str(TABLE_PARTS), str(TABLE_PART_CELLS)]:
                table_lines = []
            else:
                raise DefError("%s line %d: cannot parse '%s'" % (path, number, line.strip()))
    missing = [field for field in ("source", "units", "die") if field not in digest]
    missing += ["count " + name for name in ("components", "rows") + KINDS if name not in digest["count"]]
    missing += ["sha256 " + name for name in ("die", "rows", "components", "all") + KINDS
                if name not in digest["sha256"]]
    if missing or not table_lines:
        raise DefError("the digest %s lacks %s" % (path, ", ".join(missing) or "its table"))
    digest["table"] = unpack_table(table_lines)
    return digest


# Check
def describe_changes(reference_only, candidate_only, layout, limit, complete):
    """Changed components by kind of change, each as (name, text)"""
    names = {short_hash(name, 8): name for name in layout.components}
    masters = {short_hash(record[1], 4): record[1] for record in layout.components.values()}
    before = {fields[0]: fields for fields in reference_only}
    after = {fields[0]: fields for fields in candidate_only}
    changes = {"moved": [], "turned": [], "new master": [], "new status": [], "added": [], "removed": []}

    def signed(value):
        return value - (1 << 32) if value & 0x80000000 else value

    for name_hash in sorted(set(before) | set(after), key=lambda item: names.get(item, "")):
        old, new = before.get(name_hash), after.get(name_hash)
        name = names.get(name_hash)
        if not complete:
            # Either half of a changed component may still stand in the table, so the kind of change is not known.
            if name:
                changes.setdefault("differs", []).append((name, ""))
            continue
        if old is None:
            changes["added"].append((name, "%s at %d %d" % (masters[new[1]], signed(new[2]), signed(new[3]))))
            continue
        if new is None:
            # A removed component's name is known only by its hash, so its master and place stand for it.
            master = masters.get(old[1], "master %08x" % old[1])
            changes["removed"].append((None, "%s at %d %d (name hash %016x)" % (master, signed(old[2]), signed(old[3]),
                                                                               name_hash)))
            continue
        if old[2:4] != new[2:4]:
            changes["moved"].append((name, "by %d %d" % (signed(new[2]) - signed(old[2]),
                                                         signed(new[3]) - signed(old[3]))))
        if old[4] & 0xFF != new[4] & 0xFF:
            changes["turned"].append((name, "from %s to %s" % (ORIENTS[old[4] & 0xFF], ORIENTS[new[4] & 0xFF])))
        if old[1] != new[1]:
            changes["new master"].append((name, "from %s to %s" % (masters.get(old[1], "another master"),
                                                                   masters[new[1]])))
        if old[4] >> 8 != new[4] >> 8:
            changes["new status"].append((name, "from %s to %s" % (STATUSES[old[4] >> 8], STATUSES[new[4] >> 8])))
    lines = []
    for kind, items in changes.items():
        for name, text in items[:limit]:
            lines.append("  %s: %s" % (kind, " ".join(word for word in (name, text) if word)))
        if len(items) > limit:
            lines.append("  %s: %d more" % (kind, len(items) - limit))
    summary = ", ".join("%s %d" % (kind, len(items)) for kind, items in changes.items() if items)
    first = []
    for items in changes.values():
        first += [name for name, _ in items if name and name not in first]
    return len(set(before) | set(after)), summary, first[:3], lines


def check_parts(args, digest, layout, counts, sums):
    """Only the named parts, such as the die, the rows and the macros, of an earlier release's layout"""
    print("%s: %s against the %s of %s" % (KEY, args.def_file, ", ".join(args.parts), digest["source"]))
    failures = []
    for part in args.parts:
        if part == "die":
            same = layout.die == digest["die"] and sums["die"] == digest["sha256"]["die"]
            print("%-12s %s  %s" % (part, layout.die, "same" if same else "differs from " + digest["die"]))
        elif part in ("rows",) + KINDS:
            same = sums[part] == digest["sha256"][part]
            print("%-12s %10d %10d  %s" % (part, digest["count"][part], counts[part], "same" if same else "differs"))
        else:
            raise DefError("no part %s in a digest" % part)
        if not same:
            failures.append("%s differ%s" % (part, "s" if part == "die" else ""))
    if any(failure.startswith("macros") for failure in failures):
        for name, record in sorted(layout.components.items()):
            if kind_of(name, record[1]) == "macros":
                print("  macro %s %s %s %d %d %s" % record)
    if failures:
        print("%s: FAIL %s" % (KEY, "; ".join(failures)))
        return 1
    print("%s: PASS the %s as in %s" % (KEY, ", ".join(args.parts), digest["source"]))
    return 0


def check(args):
    digest = read_digest(args.digest)
    layout = Layout(args.def_file)
    counts, sums = layout.summary()
    if args.parts:
        return check_parts(args, digest, layout, counts, sums)
    print("%s: %s against the digest of %s" % (KEY, args.def_file, digest["source"]))
    print("%-12s %10s %10s  %s" % ("", "digest", "layout", "content"))
    failures = []
    for name in ("components",) + KINDS + ("rows",):
        same = sums[name] == digest["sha256"][name]
        print("%-12s %10d %10d  %s" % (name, digest["count"][name], counts[name], "same" if same else "differs"))
        if not same and name in KINDS:
            failures.append("%s %s" % (name, "count %d, not %d" % (counts[name], digest["count"][name])
                                       if counts[name] != digest["count"][name] else "differ"))
    if str(layout.units) != digest["units"]:
        failures.insert(0, "units %d, not %s" % (layout.units, digest["units"]))
    if layout.die != digest["die"]:
        failures.insert(0, "die area %s, not %s" % (layout.die, digest["die"]))
    if sums["rows"] != digest["sha256"]["rows"]:
        failures.append("rows %s" % ("count %d, not %d" % (counts["rows"], digest["count"]["rows"])
                                     if counts["rows"] != digest["count"]["rows"] else "differ"))

    sections = sorted({name for name in list(sums) + list(digest["sha256"]) if name.startswith("section_")})
    changed_sections = [name[len("section_"):] for name in sections if sums.get(name) != digest["sha256"].get(name)]
    print("%-12s %s" % ("sections", ", ".join("%s %s" % (name[len("section_"):], "differs" if name[len("section_"):]
                                                          in changed_sections else "same") for name in sections)))
    if changed_sections:
        failures.append("section%s %s differ%s" % ("" if len(changed_sections) == 1 else "s", " ".join(changed_sections),
                                                  "s" if len(changed_sections) == 1 else ""))

    named = ""
    if sums["components"] != digest["sha256"]["components"]:
        reference_only, candidate_only, complete = peel(digest["table"], layout_table(layout))
        changed, summary, first, lines = describe_changes(reference_only, candidate_only, layout, args.limit,
                                                          complete)
        if lines:
            print("\n".join(lines))
        if complete:
            named = "%d component%s differ%s: %s" % (changed, "" if changed == 1 else "s", "s" if changed == 1 else "",
                                                    summary)
        else:
            named = "more components differ than the table can name"
        if first:
            named += " (%s%s)" % ("" if complete else "among them ", ", ".join(first))
    if failures or named or sums["all"] != digest["sha256"]["all"]:
        verdict = "; ".join(([named] if named else []) + failures) or "the sha256 differs"
        print("%s: FAIL %s" % (KEY, verdict))
        return 1
    print("%s: PASS %d components (%s), %d rows, the die area and the sections %s as in %s, sha256 %s"
          % (KEY, counts["components"], ", ".join("%d %s" % (counts[kind], kind) for kind in KINDS),
             counts["rows"], " ".join(name[len("section_"):] for name in sections), digest["source"], sums["all"][:16]))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the digest of a DEF")
    writer.add_argument("def_file")
    writer.add_argument("--source", required=True, help="release, commit and run of the DEF")
    writer.add_argument("--out", required=True)
    checker = commands.add_parser("check", help="check a DEF against a digest")
    checker.add_argument("digest")
    checker.add_argument("def_file")
    checker.add_argument("--limit", type=int, default=10, help="changes listed of each kind")
    checker.add_argument("--parts", type=lambda text: text.split(","), help="compare only these parts, such as die,macros")
    args = parser.parse_args()
    try:
        return write_digest(args) if args.command == "write" else check(args)
    except (DefError, ValueError, OSError) as error:
        print("%s: FAIL %s" % (KEY, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
