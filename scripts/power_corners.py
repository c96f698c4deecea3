#!/usr/bin/env python3
"""Power and supply currents of a block and of the top that places it, by corner, from the
router's power reports, with the typical corner set beside sign-off's figures."""

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
KINDS = ("internal", "switching", "leakage", "total")
NUMBER = r"(-?[0-9.]+(?:e[-+]?[0-9]+)?)"
GROUP_ROW = re.compile(r"^(%s)\s+%s\s+%s\s+%s\s+%s\b" % ("|".join(GROUPS), NUMBER, NUMBER, NUMBER, NUMBER))
INSTANCE_ROW = re.compile(r"^\s*%s\s+%s\s+%s\s+%s\s+(\S+)$" % (NUMBER, NUMBER, NUMBER, NUMBER))
# Sign-off's figures of the typical corner; for the top its internal, switching and leakage
# power are those of the top's own cells.
SIGNOFF_FIGURES = {"internal": "internal_power_mw", "switching": "switching_power_mw",
                   "leakage": "leakage_power_mw", "macro": "macro_power_mw", "total": "power_mw"}
# Both tools count switching and leakage alike (see *Integration notes*, Power at each corner).
AGREEING = ("switching", "leakage")


def fail(message):
    print(f"FAIL power_corners: {message}")
    sys.exit(1)


def milliwatts(values):
    return {kind: value * 1e3 for kind, value in zip(KINDS, values)}


def read_report(path, level, corner):
    if not path.is_file():
        fail(f"{level} at {corner}: no report {path}")
    groups = {}
    instances = {}
    blocks = None
    for line in path.read_text().splitlines():
        found = GROUP_ROW.match(line)
        if found:
            groups[found.group(1)] = [float(value) for value in found.groups()[1:]]
            continue
        found = re.match(r"^blocks (\d+)$", line)
        if found:
            blocks = int(found.group(1))
            continue
        found = INSTANCE_ROW.match(line)
        if found:
            instances[found.group(5)] = [float(value) for value in found.groups()[:4]]
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"{level} at {corner}: {path} has no {', '.join(missing)} row")
    if blocks is None:
        fail(f"{level} at {corner}: {path} does not count its blocks")
    if len(instances) != blocks:
        fail(f"{level} at {corner}: {path} lists {len(instances)} of its {blocks} blocks")
    for name, values in list(groups.items()) + list(instances.items()):
        if not all(math.isfinite(value) for value in values):
            fail(f"{level} at {corner}: {name} in {path} is not a number")
    total = groups["Total"]
    if total[3] <= 0:
        fail(f"{level} at {corner}: total power {total[3]:g} W in {path}")
    if abs(sum(total[:3]) - total[3]) > 1e-4 * total[3]:
        fail(f"{level} at {corner}: the kinds in {path} do not add up to the total")
    return groups, list(instances.values())


def level_figures(groups, blocks, block):
    """The level's own cells, less the rows of the placed blocks, plus each block's own power."""
    own = milliwatts(groups["Total"])
    macro = groups["Macro"][3] * 1e3
    for row in blocks:
        for kind, value in milliwatts(row).items():
            own[kind] -= value
        macro -= row[3] * 1e3
    figures = dict(own)
    figures["macro"] = macro
    if blocks:
        for kind in KINDS:
            figures[kind] += len(blocks) * block[kind]
        figures["macro"] += len(blocks) * block["total"]
    own["macro"] = macro
    return figures, own


def signoff_figures(path, level):
    if not path.is_file():
        fail(f"no sign-off report {path} for {level}")
    try:
        found = json.loads(path.read_text())["checks"]["power"]["figures"]
        return {kind: float(found[name]["value"]) for kind, name in SIGNOFF_FIGURES.items()}
    except (KeyError, TypeError, ValueError, json.JSONDecodeError) as error:
        fail(f"sign-off report {path} has no power figure ({error})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path, help="folder of LEVEL_CORNER.txt")
    parser.add_argument("--block", required=True, help="the block's level")
    parser.add_argument("--top", required=True, help="the level that places the block")
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "VOLTS"))
    parser.add_argument("--signoff", nargs=2, action="append", default=[], metavar=("LEVEL", "REPORT"),
                        help="sign-off's report of a level, set beside the reference corner")
    parser.add_argument("--reference", default="typ", help="the corner of sign-off's figures")
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="largest difference from sign-off in switching and leakage power, percent")
    parser.add_argument("--out", required=True, type=Path, help="results file, CSV")
    arguments = parser.parse_args()

    rows = []
    own_figures = {}
    for corner, volts in arguments.corner:
        volts = float(volts)
        groups, blocks = read_report(arguments.reports / f"{arguments.block}_{corner}.txt", arguments.block, corner)
        if blocks:
            fail(f"{arguments.block} at {corner} places {len(blocks)} blocks of its own kind")
        block, _ = level_figures(groups, [], None)
        groups, blocks = read_report(arguments.reports / f"{arguments.top}_{corner}.txt", arguments.top, corner)
        top, own = level_figures(groups, blocks, block)
        own_figures[(arguments.top, corner)] = own
        own_figures[(arguments.block, corner)] = block
        for level, figures in ((arguments.block, block), (arguments.top, top)):
            current = figures["total"] / volts
            rows.append([corner, level, figures["total"], figures["internal"], figures["switching"],
                         figures["leakage"], figures["macro"], current, current])

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with arguments.out.open("w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["corner", "level", "total_mw", "internal_mw", "switching_mw", "leakage_mw", "macro_mw",
                         "vdd_ma", "vss_ma"])
        for row in rows:
            writer.writerow(row[:2] + [f"{value:.4f}" for value in row[2:]])

    print(f"{'corner':<7} {'level':<16} {'total':>9} {'internal':>9} {'switching':>9} {'leakage':>8} "
          f"{'macro':>9} {'VDD':>8} {'VSS':>8}")
    for row in rows:
        print(f"{row[0]:<7} {row[1]:<16} {row[2]:9.2f} {row[3]:9.2f} {row[4]:9.2f} {row[5]:8.4f} "
              f"{row[6]:9.2f} {row[7]:8.2f} {row[8]:8.2f}")
    print("(mW and mA)")

    faults = []
    for level, report in arguments.signoff:
        signoff = signoff_figures(Path(report), level)
        key = (level, arguments.reference)
        if key not in own_figures:
            fail(f"no {arguments.reference} corner for {level}")
        ours = dict(own_figures[key])
        if level == arguments.top:
            ours["total"] = next(row[2] for row in rows if row[0] == arguments.reference and row[1] == level)
            ours["macro"] = next(row[6] for row in rows if row[0] == arguments.reference and row[1] == level)
        parts = []
        for kind in ("total", "macro", "internal", "switching", "leakage"):
            name = f"own {kind}" if level == arguments.top and kind in AGREEING + ("internal",) else kind
            parts.append(f"{name} {ours[kind]:.4f} ({signoff[kind]:.4f})")
        print(f"{arguments.reference} against sign-off, {level}: " + ", ".join(parts) + " mW")
        for kind in AGREEING:
            difference = abs(ours[kind] - signoff[kind])
            if difference > arguments.tolerance / 100 * abs(signoff[kind]):
                faults.append(f"{level} {kind} power {ours[kind]:.4f} mW, sign-off {signoff[kind]:.4f} mW")
    if faults:
        fail(f"at {arguments.reference} against sign-off: " + "; ".join(faults))

    top_rows = {row[0]: row for row in rows if row[1] == arguments.top}
    summary = ", ".join(f"{corner} {row[2]:.2f} mW {row[7]:.2f} mA" for corner, row in top_rows.items())
    print(f"PASS power_corners: {arguments.top} {summary}, written to {arguments.out}")


if __name__ == "__main__":
    main()
