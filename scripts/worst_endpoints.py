#!/usr/bin/env python3
"""Worst setup and hold endpoints of a sign-off run, as reStructuredText tables.

Reads the slack rows that sign-off's timing check writes for each mode and corner
(timing/MODE/CORNER/sta.tsv in the run's folder). Setup counts setup checks at the slow
corner; hold counts hold checks at every corner given. Recovery and removal are left out.
"""

import argparse
import pathlib
import sys


def fail(message):
    print(f"FAIL worst_endpoints: {message}")
    sys.exit(1)


def slack_rows(path):
    if not path.is_file():
        fail(f"no {path}")
    rows = []
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                fail(f"{path}:{number}: unparsed slack row")
            try:
                value = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: slack '{fields[4]}' is not a number")
            rows.append({"side": fields[1], "check": fields[2], "slack": value,
                         "end": fields[5], "start": fields[6]})
    if not rows:
        fail(f"no slack rows in {path}")
    return rows


def worst(rows, side, checks, count):
    chosen = [row for row in rows if row["side"] == side and row["check"] in checks]
    if not chosen:
        fail(f"no {'/'.join(checks)} slack rows")
    chosen.sort(key=lambda row: row["slack"])
    # one row an endpoint, its worst
    seen = set()
    result = []
    for row in chosen:
        if row["end"] in seen:
            continue
        seen.add(row["end"])
        result.append(row)
        if len(result) == count:
            break
    return result


def table(title, rows, with_corner):
    header = ["Endpoint", "Startpoint", "Check"] + (["Corner"] if with_corner else []) + ["Slack (ns)"]
    body = []
    for row in rows:
        cells = [row["end"], row["start"], row["check"]]
        if with_corner:
            cells.append(row["corner"])
        cells.append(f"{row['slack']:+.3f}")
        body.append(cells)
    widths = [max(len(cells[column]) for cells in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    lines = [title, "", rule, line(header), rule] + [line(cells) for cells in body] + [rule]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path, help="a sign-off run's folder")
    parser.add_argument("--title", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--setup-corner", default="slow_1p08V_125C")
    parser.add_argument("--hold-corner", action="append", default=[])
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    hold_corners = args.hold_corner or ["slow_1p08V_125C", "fast_1p32V_m40C"]

    timing = args.run / "timing" / args.mode
    setup = worst(slack_rows(timing / args.setup_corner / "sta.tsv"), "max", ("setup", "output setup"), args.count)
    holds = []
    for corner in hold_corners:
        for row in slack_rows(timing / corner / "sta.tsv"):
            row["corner"] = corner
            holds.append(row)
    hold = worst(holds, "min", ("hold", "output hold"), args.count)

    print(table(f"{args.title}: setup at {args.setup_corner}, {args.mode}", setup, False))
    print()
    print(table(f"{args.title}: hold, {args.mode}", hold, True))


if __name__ == "__main__":
    main()
