#!/usr/bin/env python3
"""Writes one mode's constraints as a single file that sources nothing, with port delays as plain numbers."""

import argparse
import json
import os
import sys
import tkinter

SDC_COMMANDS = [
    "create_clock", "create_generated_clock", "group_path", "set_case_analysis", "set_clock_groups",
    "set_clock_latency", "set_clock_transition", "set_clock_uncertainty", "set_disable_timing", "set_driving_cell",
    "set_false_path", "set_input_transition", "set_load", "set_max_capacitance", "set_max_delay", "set_max_fanout",
    "set_max_transition", "set_min_delay", "set_multicycle_path", "set_propagated_clock", "set_timing_derate",
]
QUERIES = {
    "get_cells": "cells", "get_clocks": "clocks", "get_lib_cells": "lib_cells", "get_nets": "nets",
    "get_pins": "pins", "get_ports": "ports",
}
COLLECTIONS = ["all_clocks", "all_inputs", "all_outputs", "all_registers"]

# Objects travel through the Tcl variables as marked words, so that lists of them can be joined and split.
MARK = "\x01"
SEPARATOR = "\x02"


class ConstraintWriter:
    def __init__(self, helper, corner, arrivals):
        self.helper = os.path.realpath(helper)
        self.corner = corner
        self.arrivals = arrivals
        self.blocks = []
        self.lines = []
        self.emitted = False
        tkinter.wantobjects = False
        self.tcl = tkinter.Tcl()
        self.tcl.eval(f"set ::env(TIMING_CORNER) {{{corner}}}")
        self.tcl.eval("proc ::quote_word {word} { return [list $word] }")
        for name in SDC_COMMANDS:
            self.tcl.createcommand(name, self.command(name))
        for name in ("set_input_delay", "set_output_delay"):
            self.tcl.createcommand(name, self.port_delay(name))
        for name, kind in QUERIES.items():
            self.tcl.createcommand(name, self.query(name, kind))
        for name in COLLECTIONS:
            self.tcl.createcommand(name, self.collection(name))
        self.tcl.createcommand("at_mean_arrival", self.at_mean_arrival)
        self.tcl.eval("rename source ::tcl_source")
        self.tcl.createcommand("source", self.source)

    # Object queries
    def query(self, name, kind):
        def run(*args):
            args = [arg for arg in args if arg != "-quiet"]
            if any(arg.startswith("-") for arg in args):
                raise ValueError(f"{name} {' '.join(args)}: options are not supported")
            patterns = [pattern for arg in args for pattern in self.tcl.splitlist(arg)]
            return tuple(f"{MARK}{kind}{SEPARATOR}{pattern}" for pattern in patterns)
        return run

    def collection(self, name):
        def run(*args):
            if args:
                raise ValueError(f"{name} {' '.join(args)}: options are not supported")
            return (f"{MARK}{name}{SEPARATOR}",)
        return run

    def at_mean_arrival(self, clock):
        return ("-clock", clock, f"{MARK}arrival{SEPARATOR}{clock}")

    def word(self, text):
        elements = self.tcl.splitlist(text) if text else ()
        marked = [element for element in elements if element.startswith(MARK)]
        if not marked:
            return self.tcl.call("::quote_word", text)
        if len(marked) != len(elements):
            raise ValueError(f"objects mixed with plain words: {text!r}")
        groups = {}
        for element in elements:
            kind, name = element[1:].split(SEPARATOR, 1)
            groups.setdefault(kind, []).append(name)
        if len(groups) > 1:
            raise ValueError(f"objects of several kinds in one argument: {', '.join(groups)}")
        kind, names = next(iter(groups.items()))
        if kind in COLLECTIONS:
            return f"[{kind}]"
        query = next(query for query, query_kind in QUERIES.items() if query_kind == kind)
        patterns = " ".join(names)
        if len(names) == 1 and all(character.isalnum() or character in "_*/." for character in patterns):
            return f"[{query} {patterns}]"
        return f"[{query} {{{patterns}}}]"

    def emit(self, line):
        self.lines.append(line)
        self.emitted = True

    def command(self, name):
        def run(*args):
            self.emit(" ".join([name] + [self.word(arg) for arg in args]))
            return ""
        return run

    # Port delays against a clock arrival become plain numbers from the ideal edge.
    def port_delay(self, name):
        def run(*args):
            words = list(args)
            clocks = [word[1:].split(SEPARATOR, 1)[1] for word in words if word.startswith(f"{MARK}arrival")]
            words = [word for word in words if not word.startswith(f"{MARK}arrival")]
            if not clocks:
                self.emit(" ".join([name] + [self.word(word) for word in words]))
                return ""
            clock, corner, arrivals = clocks[0], self.corner, self.arrivals
            if "-max" in words:
                edge = "late"
            elif "-min" in words:
                edge = "early"
            else:
                raise ValueError(f"{name} against an arrival needs -max or -min")
            if clock not in arrivals:
                raise ValueError(f"no arrival of {clock} at {corner}")
            positional = []
            index = 0
            while index < len(words):
                if words[index] in ("-clock", "-reference_pin"):
                    index += 2
                    continue
                if not (words[index].startswith("-") and not is_number(words[index])):
                    positional.append(index)
                index += 1
            if len(positional) != 2 or not is_number(words[positional[0]]):
                raise ValueError(f"{name} {' '.join(words)}: expected a delay and the ports")
            budget = float(words[positional[0]])
            arrival = arrivals[clock][edge]
            plain = budget + arrival if name == "set_input_delay" else budget - arrival
            words[positional[0]] = number(plain)
            self.lines.append(f"# budget {number(budget)} ps, taken against the {edge} arrival of {clock} at "
                              f"{arrivals[clock]['reference']} ({number(arrival)} ps at {corner})")
            self.emit(" ".join([name] + [self.word(word) for word in words]))
            return ""
        return run

    def source(self, path):
        path = os.path.realpath(path)
        if path == self.helper:
            return ""
        if os.path.dirname(path) != self.folder:
            raise ValueError(f"{path} lies outside the constraints' folder")
        self.end_block()
        self.process(path, inlined=True)
        return ""

    def end_block(self):
        if self.emitted:
            self.blocks.append(self.lines)
        self.lines = []
        self.emitted = False

    def process(self, path, inlined=False, note=None):
        previous = self.tcl.eval("info script")
        self.tcl.eval(f"info script {{{path}}}")
        for position, block in enumerate(split_blocks(self.tcl, path)):
            if all(kind == "comment" for kind, _ in block):
                if not (inlined and position == 0):
                    self.blocks.append([text for _, text in block])
                if note and position == 0:
                    self.blocks.append(note)
                continue
            for kind, text in block:
                if kind == "comment":
                    self.lines.append(text)
                else:
                    self.tcl.eval(text)
            self.end_block()
        self.tcl.eval(f"info script {{{previous}}}")

    def write(self, sdc, output):
        self.folder = os.path.dirname(os.path.realpath(sdc))
        note = [
            f"# Standalone copy of {os.path.relpath(sdc)} at {self.corner}, with the files that it sources inlined",
            "# Port delays are plain numbers from the ideal clock edge, and each budget is taken against the arrival",
            f"# of its clock at the reference register of the final layout at {self.corner}, the late arrival for -max",
            f"# and the early one for -min. The numbers therefore hold at {self.corner} alone. Where a set_max_delay",
            "# -ignore_clock_latency times a path that ends at a port, the port delay now counts that arrival, which",
            "# the mode's own constraints leave out.",
        ]
        self.process(os.path.realpath(sdc), note=note)
        with open(output, "w") as handle:
            handle.write("\n\n".join("\n".join(block) for block in self.blocks) + "\n")


def is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def split_blocks(tcl, path):
    blocks = [[]]
    command = ""
    with open(path) as handle:
        for line in handle.read().splitlines():
            if not command and not line.strip():
                if blocks[-1]:
                    blocks.append([])
                continue
            if not command and line.lstrip().startswith("#"):
                blocks[-1].append(("comment", line))
                continue
            command += line + "\n"
            if tcl.call("info", "complete", command) == "1":
                blocks[-1].append(("command", command.rstrip("\n")))
                command = ""
    if command:
        raise ValueError(f"{path} ends inside a command")
    return [block for block in blocks if block]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="mode constraints, such as constraints/larches_bfe_func.sdc")
    parser.add_argument("output")
    parser.add_argument("--corner", required=True, help="name of the corner, such as SS")
    parser.add_argument("--arrivals", required=True, help="clock arrivals at that corner, in JSON")
    parser.add_argument("--helper", required=True, help="the port reference procedures that the constraints source")
    args = parser.parse_args()

    try:
        with open(args.arrivals) as handle:
            arrivals = json.load(handle)
        ConstraintWriter(args.helper, args.corner, arrivals).write(args.sdc, args.output)
    except (OSError, ValueError, tkinter.TclError) as error:
        sys.exit(f"standalone_sdc: {args.sdc}: {error}")


if __name__ == "__main__":
    main()
