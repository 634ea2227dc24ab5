#!/usr/bin/env python3
# Figures of releases side by side, from their sign-off runs and checks

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", default=[], metavar="NAME=LABEL",
                    help="a level's configuration and its column label")
parser.add_argument("--signoff", required=True, help="folder of the sign-off runs")
parser.add_argument("--leakage", help="folder of the leakage summaries at SS")
parser.add_argument("--hold", help="folder of the hold buffer summaries")
parser.add_argument("--spares", required=True, help="folder of the spare-cell check logs")
parser.add_argument("--drop", action="store_true", help="add the static IR drop of each level")
parser.add_argument("--outline", action="store_true", help="add the die's width, height and area")
parser.add_argument("--return-wires", action="append", default=[], metavar="NAME=FILE",
                    help="a level's return path wire lengths, from return_wires.tcl")
parser.add_argument("--flat", action="append", default=[], metavar="LABEL=FOLDER",
                    help="flat timing summaries of a release")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

problems = []
lines = []


def say(text):
    print(text)
    lines.append(text)


def figure(level, name):
    path = os.path.join(arguments.signoff, level, "report.json")
    try:
        value = json.load(open(path))["figures"][name]
    except (OSError, KeyError, ValueError) as error:
        problems.append(f"no {name} in {path} ({error})")
        return None
    return value


def table_value(path, match, column):
    try:
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if match(fields):
                return float(fields[column])
    except (OSError, ValueError) as error:
        problems.append(f"cannot read {path} ({error})")
        return None
    problems.append(f"no row in {path}")
    return None


def leakage(level, scope):
    path = os.path.join(arguments.leakage, f"{level}_SS_summary.tsv")
    group, name = scope.split(".")
    return table_value(path, lambda f: len(f) > 3 and f[1] == group and f[2] == name, 3)


def hold_buffers(level, kind):
    path = os.path.join(arguments.hold, f"{level}_hold_summary.tsv")
    if kind == "register":
        # a level with no register-path buffer has no such row
        try:
            text = open(path).read()
        except OSError as error:
            problems.append(f"cannot read {path} ({error})")
            return None
        if "\ttotal\t" not in "\t" + text.replace("\n", "\t"):
            problems.append(f"no total in {path}")
            return None
        match = re.search(r"^register\t(\d+)", text, re.M)
        return float(match.group(1)) if match else 0.0
    return table_value(path, lambda f: f[0] == kind, 1)


def spares(level, item):
    path = os.path.join(arguments.spares, f"{level}.log")
    try:
        text = open(path).read()
    except OSError:
        return None
    found = {
        "clusters": re.search(r"^PASS count: (\d+) complete clusters", text, re.M),
        "cells": re.search(r"^PASS rvt: (\d+) spares", text, re.M),
        "area": re.search(r"^PASS area: ([0-9.]+) um2 of spares", text, re.M),
    }[item]
    if not found:
        problems.append(f"no passed {item} figure in {path}")
        return None
    return float(found.group(1))


return_tables = dict(item.split("=", 1) for item in arguments.return_wires)


def return_wires(level, key):
    if level not in return_tables:
        return None
    path = return_tables[level]
    return table_value(path, lambda f: f[0] == key, 1)


levels = [item.split("=", 1) for item in arguments.level]
rows = []
if arguments.outline:
    rows += [
        ("die width (um)", lambda level: figure(level, "die_width_um"), "%.3f"),
        ("die height (um)", lambda level: figure(level, "die_height_um"), "%.3f"),
        ("die area (um2)", lambda level: figure(level, "die_area_um2"), "%.0f"),
    ]
rows += [
    ("cells (placed)", lambda level: figure(level, "placed_cells"), "%.0f"),
    ("cell area (um2)", lambda level: figure(level, "cell_area_um2"), "%.1f"),
    ("spare clusters", lambda level: spares(level, "clusters"), "%.0f"),
    ("spare cells", lambda level: spares(level, "cells"), "%.0f"),
    ("spare area (um2)", lambda level: spares(level, "area"), "%.1f"),
    ("power (mW)", lambda level: figure(level, "power_mw"), "%.2f"),
]
if arguments.drop:
    rows += [
        ("IR drop (%)", lambda level: figure(level, "ir_drop_pct"), "%.3f"),
        ("IR drop (mV)", lambda level: figure(level, "ir_drop_mv"), "%.2f"),
    ]
if arguments.leakage:
    rows += [
        ("leakage SS (uW)", lambda level: leakage(level, "total.all"), "%.1f"),
        ("  cells (uW)", lambda level: leakage(level, "kind.cells"), "%.1f"),
    ]
if arguments.hold:
    rows += [
        ("hold buffers", lambda level: hold_buffers(level, "total"), "%.0f"),
        ("  register paths", lambda level: hold_buffers(level, "register"), "%.0f"),
    ]
rows += [
    ("setup SS (ps)", lambda level: None if figure(level, "setup_slack_ns") is None
        else 1000 * figure(level, "setup_slack_ns"), "%+.1f"),
    ("hold FF (ps)", lambda level: None if figure(level, "hold_slack_ns") is None
        else 1000 * figure(level, "hold_slack_ns"), "%+.1f"),
]
if return_tables:
    rows += [
        ("return nets", lambda level: return_wires(level, "return_nets"), "%.0f"),
        ("return wire (um)", lambda level: return_wires(level, "return_wire_um"), "%.1f"),
        ("  longest net (um)", lambda level: return_wires(level, "return_longest_um"), "%.1f"),
    ]

say("%-20s" % "" + "".join(" %11s" % label for _, label in levels))
for title, read, style in rows:
    cells = []
    for level, _ in levels:
        value = read(level)
        cells.append(" %11s" % ("-" if value is None else style % value))
    say("%-20s" % title + "".join(cells))

say("")
say("flat timing (ps)     setup SS   hold FF  (worst of func and shift)")
for item in arguments.flat:
    label, folder = item.split("=", 1)
    values = {}
    for run in ("func_SS", "func_FF", "shift_SS", "shift_FF"):
        path = os.path.join(folder, f"{run}.summary")
        try:
            for line in open(path):
                words = line.split()
                if len(words) == 2 and words[0] in ("wns_ns", "hold_wns_ns"):
                    values[(run, words[0])] = float(words[1])
        except OSError as error:
            problems.append(f"cannot read {path} ({error})")
    try:
        setup = min(values[(run, "wns_ns")] for run in ("func_SS", "shift_SS"))
        hold = min(values[(run, "hold_wns_ns")] for run in ("func_FF", "shift_FF"))
        say("%-20s %+9.1f %+9.1f" % (label, 1000 * setup, 1000 * hold))
    except KeyError as error:
        problems.append(f"no {error} in the flat timing of {label}")

with open(arguments.out, "w") as out:
    out.write("\n".join(lines) + "\n")
if problems:
    for problem in problems:
        print(f"FAIL release_compare: {problem}")
    sys.exit(1)
print(f"release_compare: table in {arguments.out}")
