#!/usr/bin/env python3
"""Power, rail currents and drop of both levels at each corner, from sign-off's own runs."""

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

POWER_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
DROP_FIGURES = ("ir_drop_pct", "ir_drop_mv")
VERDICTS = ("PARTIAL", "PASS")
RAILS = ("VDD", "VSS")


def fail(message):
    print(f"FAIL signoff_power: {message}")
    sys.exit(1)


def read_run(folder, corner, checks):
    """The report of one run, held to its verdict, the checks it needed and their figures."""
    path = Path(folder) / "report.json"
    if not path.is_file():
        fail(f"no report {path}")
    try:
        report = json.loads(path.read_text())
        verdict = report["verdict"]
        figures = report["figures"]
        found = {name: report["checks"][name] for name in checks}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path} is damaged ({type(error).__name__}: {error})")
    if verdict not in VERDICTS:
        fail(f"{path}: the run says SIGNOFF {verdict}")
    for name, check in found.items():
        if not isinstance(check, dict) or check.get("status") != "pass":
            status = check.get("status") if isinstance(check, dict) else check
            fail(f"{path}: the {name} check is {status}, not pass")
    wanted = POWER_FIGURES + (DROP_FIGURES if "ir" in checks else ())
    missing = [name for name in wanted if not isinstance(figures, dict) or name not in figures]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    values = {name: figures[name] for name in wanted}
    for name, value in values.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path}: {name} is {value!r}, not a number")
    if values["power_mw"] <= 0:
        fail(f"{path}: power_mw is {values['power_mw']:g}")

    # the run's own corner
    total = next((item.get("text", "") for item in found["power"].get("items", []) if item.get("name") == "total"), "")
    named = re.search(r"\bcorner (\S+)", total)
    if not named:
        fail(f"{path}: the power check names no corner")
    if named.group(1) != corner:
        fail(f"{path}: power at {named.group(1)}, not at {corner}")
    return report, values


def supply_volts(corner):
    found = re.search(r"_(\d+)p(\d+)V_", corner)
    if not found:
        fail(f"the corner {corner} names no supply")
    return float(f"{found.group(1)}.{found.group(2)}")


def rail_drops(report, path):
    """mV and percent of each rail's worst static drop."""
    drops = {}
    for item in report["checks"]["ir"].get("items", []):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        text = re.match(r"([0-9.e+-]+) % .*?, ([0-9.e+-]+) mV at ", item.get("text", ""))
        if found and text:
            drops[found.group(1)] = (float(text.group(2)), float(text.group(1)))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        fail(f"{path} gives no drop on {', '.join(missing)}")
    return drops


def macro_include(arguments):
    """The block's power at one corner, as the setting that the top's variant at that corner includes."""
    report, values = read_run(arguments.report.parent, arguments.corner, ("power",))
    if report.get("top") != arguments.macro:
        fail(f"{arguments.report} is a run of {report.get('top')}, not of {arguments.macro}")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(f"# {arguments.macro} at {arguments.corner}, from {arguments.report}\n"
                             f"[power]\nmacro_mw.{arguments.macro} = {values['power_mw']!r}\n")
    print(f"PASS signoff_power: {arguments.macro} {values['power_mw']:.3f} mW at {arguments.corner}, "
          f"written to {arguments.out}")


def own_power_mw(folder):
    """The summed power of the run's instances, before power.macro_mw is added to the copies."""
    path = Path(folder) / "power" / "instances.tsv"
    try:
        with path.open() as file:
            return 1e3 * sum(float(row["total_w"]) for row in csv.DictReader(file, delimiter="\t"))
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path} can't be read ({type(error).__name__}: {error})")


def summary(arguments):
    rows = []
    for corner, name in arguments.corner:
        volts = supply_volts(name)
        block_folder = arguments.runs / f"power_{corner}_{arguments.block}"
        top_folder = arguments.runs / f"power_{corner}_{arguments.top}"
        block_report, block = read_run(block_folder, name, ("power", "ir"))
        top_report, top = read_run(top_folder, name, ("power", "ir"))

        # Each copy of the block must count with the block's own run at this corner.
        counted = (top["power_mw"] - own_power_mw(top_folder)) / arguments.copies
        if abs(counted - block["power_mw"]) > 1e-4 * block["power_mw"]:
            fail(f"{top_folder / 'report.json'}: each {arguments.block} counts with {counted:.4f} mW, "
                 f"but its run at {name} gives {block['power_mw']:.4f} mW")

        for level, report, values, folder, engine in ((arguments.block, block_report, block, block_folder, ""),
                                                      (arguments.top, top_report, top, top_folder, counted)):
            drops = rail_drops(report, folder / "report.json")
            current = values["power_mw"] / volts
            rows.append({"corner": corner, "level": level, "verdict": report["verdict"], "supply_v": volts,
                         **{name: values[name] for name in POWER_FIGURES}, "engine_mw": engine,
                         "vdd_ma": current, "vss_ma": current,
                         "vdd_drop_mv": drops["VDD"][0], "vdd_drop_pct": drops["VDD"][1],
                         "vss_drop_mv": drops["VSS"][0], "vss_drop_pct": drops["VSS"][1]})

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with arguments.out.open("w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.4f}" if isinstance(value, float) else value for key, value in row.items()})

    print(f"{'corner':<6} {'level':<16} {'total':>8} {'internal':>8} {'switch':>7} {'leakage':>7} {'clock':>7} "
          f"{'seq':>7} {'comb':>6} {'macro':>8} {'engine':>7} {'VDD mA':>7} {'VSS mA':>7} {'VDD mV':>7} {'VSS mV':>7}")
    for row in rows:
        engine = f"{row['engine_mw']:7.2f}" if row["engine_mw"] != "" else f"{'':>7}"
        print(f"{row['corner']:<6} {row['level']:<16} {row['power_mw']:8.2f} {row['internal_power_mw']:8.2f} "
              f"{row['switching_power_mw']:7.2f} {row['leakage_power_mw']:7.3f} {row['clock_power_mw']:7.2f} "
              f"{row['sequential_power_mw']:7.2f} {row['combinational_power_mw']:6.2f} {row['macro_power_mw']:8.2f} "
              f"{engine} {row['vdd_ma']:7.2f} {row['vss_ma']:7.2f} {row['vdd_drop_mv']:7.3f} {row['vss_drop_mv']:7.3f}")
    print("(mW, mA and mV; the top's internal, switching and leakage power are those of its own cells and memories)")

    top_rows = [row for row in rows if row["level"] == arguments.top]
    highest = max(top_rows, key=lambda row: row["power_mw"])
    checked = [row for row in top_rows if row["corner"] == arguments.typical]
    if arguments.check_corners:
        if not checked:
            fail(f"no run at the typical corner {arguments.typical}")
        if highest is not checked[0]:
            checked.append(highest)
        arguments.check_corners.write_text("".join(f"{row['corner']} {row['supply_v']:g}\n" for row in checked))
    listed = ", ".join(f"{row['corner']} {row['power_mw']:.2f} mW {row['vdd_ma']:.2f} mA" for row in top_rows)
    print(f"PASS signoff_power: {arguments.top} {listed}; highest at {highest['corner']}, written to {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    macro = commands.add_parser("macro", help="write a block run's power as the top's power.macro_mw")
    macro.add_argument("--report", required=True, type=Path, help="the block run's report.json")
    macro.add_argument("--corner", required=True, help="the corner's full name")
    macro.add_argument("--macro", required=True, help="the block's name as a macro of the top")
    macro.add_argument("--out", required=True, type=Path, help="the TOML file to write")

    table = commands.add_parser("summary", help="power, currents and drop of every run, as CSV")
    table.add_argument("--runs", required=True, type=Path, help="folder of the power_CORNER_LEVEL runs")
    table.add_argument("--block", required=True)
    table.add_argument("--top", required=True)
    table.add_argument("--copies", type=int, required=True, help="placed copies of the block in the top")
    table.add_argument("--corner", nargs=2, action="append", required=True, metavar=("SHORT", "NAME"))
    table.add_argument("--out", required=True, type=Path, help="results file, CSV")
    table.add_argument("--typical", default="typ", help="the typical corner's short name")
    table.add_argument("--check-corners", type=Path,
                       help="file for the typical corner and the one of highest top power, each with its supply")

    arguments = parser.parse_args()
    if arguments.command == "macro":
        macro_include(arguments)
    else:
        summary(arguments)


if __name__ == "__main__":
    main()
