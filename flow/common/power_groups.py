#!/usr/bin/env python3
"""Power by cell group from the sign-off power table."""

import argparse
import json
import sys

GROUPS = {
    "clock_buffer": "clock network",
    "clock_gate": "clock network",
    "register": "registers",
    "logic": "logic",
    "hold_buffer": "hold buffers",
    "repair_buffer": "repair buffers",
    "macro": "macros",
    "partition": "partitions",
    "tap": "taps and fill",
    "fill": "taps and fill",
}
ORDER = ["clock network", "registers", "logic", "hold buffers", "repair buffers",
         "macros", "partitions", "taps and fill"]
KINDS = ["internal", "switching", "leakage", "fixed"]


def fail(message):
    print(f"FAIL power_groups: {message}")
    sys.exit(1)


def read_table(path, columns):
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != columns:
            fail(f"{path} starts with {header}, expected {columns}")
        rows = []
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"unparsed line {number} of {path}: {line.strip()}")
            rows.append((number, dict(zip(header, fields))))
    return rows


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        fail(f"line {line} of {path} holds {text!r} where a number belongs")


def parse_pairs(pairs, what):
    table = {}
    for pair in pairs:
        name, separator, value = pair.partition("=")
        if not separator or not name or not value:
            fail(f"{what} {pair!r} is not NAME=VALUE")
        table[name] = value
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="per-instance power table (W)")
    parser.add_argument("--classes", required=True, help="per-instance class table")
    parser.add_argument("--out", required=True, help="TSV of power by group (mW)")
    parser.add_argument("--level", required=True)
    parser.add_argument("--fixed", action="append", default=[],
                        help="CELL=MW, a fixed power that the sign-off configuration adds per instance")
    parser.add_argument("--partition", action="append", default=[],
                        help="CELL=REPORT, the partition's own sign-off report")
    parser.add_argument("--total", type=float, help="sign-off power_mw to compare with")
    args = parser.parse_args()

    fixed = {cell: number(value, "--fixed", 0) for cell, value in parse_pairs(args.fixed, "--fixed").items()}
    partition_power = {}
    for cell, report in parse_pairs(args.partition, "--partition").items():
        try:
            with open(report, encoding="utf-8") as handle:
                figures = json.load(handle)["figures"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the figures of {report}: {error}")
        internal = figures["internal_power_mw"]
        switching = figures["switching_power_mw"]
        leakage = figures["leakage_power_mw"]
        partition_power[cell] = {"internal": internal, "switching": switching, "leakage": leakage,
                                 "fixed": figures["power_mw"] - internal - switching - leakage}

    # read both tables
    classes = {}
    for line, row in read_table(args.classes, ["instance", "cell", "class", "vt", "area_um2"]):
        if row["class"] not in GROUPS:
            fail(f"line {line} of {args.classes} has an unknown class {row['class']}")
        # The database escapes brackets in flat names and the power table does not.
        name = row["instance"].replace("\\", "")
        if name in classes:
            fail(f"{name} appears twice in {args.classes}")
        classes[name] = row
    power = read_table(args.power, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    print(f"power_groups: {args.level}, {len(power)} instances with power, {len(classes)} classified")

    # Join them by instance name
    sums = {group: dict.fromkeys(KINDS, 0.0) for group in ORDER}
    cells = dict.fromkeys(ORDER, 0)
    seen = set()
    for line, row in power:
        name = row["instance"].replace("\\", "")
        if name not in classes:
            fail(f"{name} (line {line} of {args.power}) has no class")
        if classes[name]["cell"] != row["cell"]:
            fail(f"{name} is {row['cell']} in the power table and {classes[name]['cell']} in the database")
        seen.add(name)
        group = GROUPS[classes[name]["class"]]
        values = {kind: number(row[f"{kind}_w"], args.power, line) * 1e3
                  for kind in ("internal", "switching", "leakage")}
        total = number(row["total_w"], args.power, line) * 1e3
        if abs(total - sum(values.values())) > 1e-6 + 1e-6 * abs(total):
            fail(f"line {line} of {args.power}: the total is not the sum of its parts")
        values["fixed"] = fixed.get(row["cell"], 0.0)
        if row["cell"] in partition_power:
            values = dict(partition_power[row["cell"]])
        for kind in KINDS:
            sums[group][kind] += values[kind]
        cells[group] += 1
    missing = set(classes) - seen
    if missing:
        fail(f"{len(missing)} instances have no power, such as {sorted(missing)[:3]}")
    for cell in list(fixed) + list(partition_power):
        if not any(row["cell"] == cell for _, row in power):
            fail(f"{cell} is given but no instance of it has power")

    # Write the table
    grand = sum(sum(values.values()) for values in sums.values())
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write("level\tgroup\tcells\tinternal_mw\tswitching_mw\tleakage_mw\tfixed_mw\ttotal_mw\tshare_pct\n")
        rows = [(group, cells[group], sums[group]) for group in ORDER]
        totals = {kind: sum(values[kind] for values in sums.values()) for kind in KINDS}
        rows.append(("total", sum(cells.values()), totals))
        for group, count, values in rows:
            total = sum(values.values())
            share = 100.0 * total / grand if grand else 0.0
            fields = [args.level, group, str(count)] + [f"{values[kind]:.4f}" for kind in KINDS] + \
                [f"{total:.4f}", f"{share:.2f}"]
            handle.write("\t".join(fields) + "\n")
            print(f"  {group:15s} {count:6d} cells {total:9.4f} mW {share:6.2f}%")
    print(f"power_groups: total {grand:.4f} mW, table in {args.out}")
    if args.total is not None and abs(grand - args.total) > 1e-3 * abs(args.total):
        fail(f"total {grand:.4f} mW differs from the sign-off {args.total:.4f} mW by more than 0.1%")


if __name__ == "__main__":
    main()
