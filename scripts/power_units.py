#!/usr/bin/env python3
"""Power by unit and by cell class from sign-off's power/instances.tsv, with a second file's difference."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER_COLUMNS = COLUMNS[2:]
CLASSES = ["flops", "clock tree", "clock gates", "memories", "engines", "other logic", "fill and tap"]
NO_UNIT = "(no unit in the name)"
CLOCK_TREE = "(clock tree)"

FLOP_CELL = re.compile(r"_(s?dfr|s?dff|s?dfx|s?dfb|s?edf)")
GATE_CELL = re.compile(r"(slgcp|sdlclkp|dlclkp|lgcp)")
FILL_CELL = re.compile(r"(fill|decap|tap|antenna)")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|cts_|clkinv_)")
CLOCK_CELL = re.compile(r"(clkbuf|clkinv)")
UNIT_NAME = re.compile(r"^(u_[A-Za-z0-9_]+?)(?:[./\[]|$)")


def fail(message):
    print(f"FAIL power_units: {message}")
    sys.exit(1)


def read_instances(path):
    """Rows of one instances.tsv, each checked."""
    path = Path(path)
    if not path.is_file():
        fail(f"no file {path}")
    try:
        lines = path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path} can't be read ({type(error).__name__})")
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    unknown = [name for name in header if name not in COLUMNS]
    if unknown:
        fail(f"{path}: unknown column {', '.join(unknown)}")
    absent = [name for name in COLUMNS if name not in header]
    if absent:
        fail(f"{path}: no column {', '.join(absent)}")
    if len(set(header)) != len(header):
        fail(f"{path}: a column appears twice")
    position = {name: header.index(name) for name in COLUMNS}
    rows = []
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number}: {len(fields)} fields, not {len(header)}")
        instance = fields[position["instance"]]
        cell = fields[position["cell"]]
        if not instance or not cell:
            fail(f"{path} line {number}: no instance or cell name")
        if instance in seen:
            fail(f"{path} line {number}: instance {instance} appears twice")
        seen.add(instance)
        values = {}
        for name in POWER_COLUMNS:
            text = fields[position[name]]
            try:
                value = float(text)
            except ValueError:
                fail(f"{path} line {number}: {name} '{text}' is not a number")
            # Liberty's internal power tables may go below zero, so only a finite value is asked for.
            if not math.isfinite(value):
                fail(f"{path} line {number}: {name} {text} is not a finite power")
            values[name] = value
        parts = values["internal_w"] + values["switching_w"] + values["leakage_w"]
        if abs(parts - values["total_w"]) > 1e-6 * max(parts, values["total_w"]) + 1e-15:
            fail(f"{path} line {number}: total_w {values['total_w']} is not internal + switching + leakage ({parts})")
        rows.append((instance.lstrip("\\"), cell, values["total_w"]))
    if not rows:
        fail(f"{path} has no instance")
    return rows


def cell_class(instance, cell, macros):
    if cell in macros:
        return "engines"
    if cell.startswith("RM_") or "sram" in cell:
        return "memories"
    if FILL_CELL.search(cell):
        return "fill and tap"
    if GATE_CELL.search(cell):
        return "clock gates"
    if FLOP_CELL.search(cell):
        return "flops"
    if CLOCK_NAME.match(instance) or CLOCK_CELL.search(cell):
        return "clock tree"
    return "other logic"


def unit_of(instance, kind):
    # The ECO's cells are named one by one at the top, so they count as one group.
    if instance.startswith("u_eco_"):
        return "u_eco_*"
    found = UNIT_NAME.match(instance)
    if found:
        return found.group(1)
    if kind == "clock tree":
        return CLOCK_TREE
    return NO_UNIT


def tabulate(rows, macros):
    """unit -> class -> mW, and unit -> flop count"""
    table = {}
    flops = {}
    for instance, cell, total in rows:
        kind = cell_class(instance, cell, macros)
        unit = unit_of(instance, kind)
        watts = macros[cell] / 1000.0 if kind == "engines" else total
        table.setdefault(unit, dict.fromkeys(CLASSES, 0.0))[kind] += watts * 1000.0
        flops[unit] = flops.get(unit, 0) + (kind == "flops")
    return table, flops


def unit_order(units):
    named = sorted(unit for unit in units if unit.startswith("u_"))
    return named + [unit for unit in (CLOCK_TREE, NO_UNIT) if unit in units]


def used_classes(*tables):
    return [kind for kind in CLASSES if any(abs(row[kind]) > 0.0 for table in tables for row in table.values())]


def print_table(title, table, flops):
    classes = used_classes(table)
    print(f"### {title}\n")
    print("| unit | total (mW) | " + " | ".join(f"{kind} (mW)" for kind in classes) + " | flops |")
    print("|---" * (len(classes) + 3) + "|")
    sums = dict.fromkeys(classes, 0.0)
    for unit in unit_order(table):
        row = table[unit]
        print(f"| {unit} | {sum(row.values()):.3f} | " + " | ".join(f"{row[kind]:.3f}" for kind in classes)
              + f" | {flops[unit]} |")
        for kind in classes:
            sums[kind] += row[kind]
    print(f"| all | {sum(sums.values()):.3f} | " + " | ".join(f"{sums[kind]:.3f}" for kind in classes)
          + f" | {sum(flops.values())} |\n")
    return sum(sums.values())


def print_difference(before, after, flops_before, flops_after):
    classes = used_classes(before, after)
    empty = dict.fromkeys(CLASSES, 0.0)
    print("### Difference (after minus before)\n")
    print("| unit | before (mW) | after (mW) | change (mW) | " + " | ".join(f"{kind} (mW)" for kind in classes)
          + " | flops |")
    print("|---" * (len(classes) + 5) + "|")
    for unit in unit_order(set(before) | set(after)):
        old = before.get(unit, empty)
        new = after.get(unit, empty)
        print(f"| {unit} | {sum(old.values()):.3f} | {sum(new.values()):.3f} | "
              f"{sum(new.values()) - sum(old.values()):+.3f} | "
              + " | ".join(f"{new[kind] - old[kind]:+.3f}" for kind in classes)
              + f" | {flops_after.get(unit, 0) - flops_before.get(unit, 0):+d} |")
    total_before = sum(sum(row.values()) for row in before.values())
    total_after = sum(sum(row.values()) for row in after.values())
    print(f"| all | {total_before:.3f} | {total_after:.3f} | {total_after - total_before:+.3f} | "
          + " | ".join(f"{sum(after.get(u, empty)[k] for u in after) - sum(before.get(u, empty)[k] for u in before):+.3f}"
                       for k in classes)
          + f" | {sum(flops_after.values()) - sum(flops_before.values()):+d} |\n")


def macro_power(arguments):
    macros = {}
    for text in arguments.macro:
        name, _, value = text.partition("=")
        try:
            macros[name] = float(value)
        except ValueError:
            fail(f"--macro {text}: not NAME=MW")
    for text in arguments.macro_report:
        name, _, path = text.partition("=")
        macros[name] = report_power(path)
    return macros


def report_power(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no report {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
        return float(figures["power_mw"])
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        fail(f"{path} has no power_mw ({type(error).__name__})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", nargs="+", help="instances.tsv, and a second one to compare")
    parser.add_argument("--macro", action="append", default=[], help="NAME=MW for each instance of a hardened block")
    parser.add_argument("--macro-report", action="append", default=[],
                        help="NAME=report.json whose power_mw each instance of NAME draws")
    parser.add_argument("--report", action="append", default=[],
                        help="the run's report.json, one per file, whose power_mw the table must match")
    parser.add_argument("--title", action="append", default=[])
    arguments = parser.parse_args()
    if len(arguments.instances) > 2:
        fail("give one or two instances.tsv")
    if arguments.report and len(arguments.report) != len(arguments.instances):
        fail("give one --report for each instances.tsv")
    macros = macro_power(arguments)

    tables = []
    for index, path in enumerate(arguments.instances):
        rows = read_instances(path)
        table, flops = tabulate(rows, macros)
        title = arguments.title[index] if index < len(arguments.title) else str(path)
        total = print_table(title, table, flops)
        if arguments.report:
            expected = report_power(arguments.report[index])
            # the report's figure includes each hardened block once per instance, as the table does
            if abs(total - expected) > 1e-3 * expected:
                fail(f"{path} adds up to {total:.3f} mW, the report {arguments.report[index]} says {expected:.3f} mW")
            print(f"The table adds up to {total:.3f} mW against the report's {expected:.3f} mW.\n")
        tables.append((table, flops))
    if len(tables) == 2:
        print_difference(tables[0][0], tables[1][0], tables[0][1], tables[1][1])


if __name__ == "__main__":
    main()
