#!/usr/bin/env python3
"""The kit's own IHP SG13G2 views against the open flow platform's copies, as rst tables."""

import argparse
import bisect
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SCRIPT = "scripts/compare_kit_views.py"
CELL_CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MEMORY_CORNERS = {"slow_1p08V_125C": "slow_1p08V_125C", "typ_1p20V_25C": "typ_1p20V_25C",
                  "fast_1p32V_m40C": "fast_1p32V_m55C"}
MEMORIES = ("RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")
LEVELS = ("vamos_engine", "vamos_canceller")
ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TYPES = ("setup_rising", "hold_rising", "recovery_rising", "removal_rising",
                    "setup_falling", "hold_falling")
TABLE_GROUPS = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint",
                "fall_constraint", "rise_power", "fall_power", "power"}


class Failure(Exception):
    pass


def fail(message):
    print(f"FAIL compare_kit_views: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"no {path}")
    return path


# Liberty reading

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\\', re.S)


class Group:
    def __init__(self, kind, args, position):
        self.kind = kind
        self.args = args
        self.position = position
        self.simple = {}
        self.complex = defaultdict(list)
        self.children = []

    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


class Liberty:
    def __init__(self, path):
        self.path = Path(path)
        self.text = need(path).read_text(errors="replace")
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                self.error(position, "unreadable text")
            position = match.end()
            token = match.group()
            if token[0].isspace() or token.startswith("/*") or token.startswith("\\"):
                continue
            self.tokens.append((token, match.start()))
        if position != len(self.text):
            self.error(position, "unreadable text")
        self.index = 0
        groups = self.statements(None)
        libraries = [group for group in groups if group.kind == "library"]
        if len(libraries) != 1:
            raise Failure(f"{self.path}: expected one library group, found {len(libraries)}")
        self.library = libraries[0]
        self.templates = {}
        for kind in ("lu_table_template", "power_lut_template"):
            for template in self.library.find(kind):
                self.templates[template.name()] = template
        self.cells = {cell.name(): cell for cell in self.library.find("cell")}
        self.check_tables(self.library, [])

    def line_ends(self, start, end):
        between = self.text[start:end]
        return "\n" in re.sub(r"\\[ \t]*\r?\n|/\*.*?\*/", "", between, flags=re.S)

    def line(self, position):
        return self.text.count("\n", 0, position) + 1

    def error(self, position, message):
        raise Failure(f"{self.path} line {self.line(position)}: {message}")

    def take(self):
        if self.index >= len(self.tokens):
            end = self.tokens[-1][1] if self.tokens else 0
            self.error(end, "the file ends inside a statement or group")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def statements(self, parent):
        found = []
        while self.index < len(self.tokens):
            token, position = self.tokens[self.index]
            if token == "}":
                if parent is None:
                    self.error(position, "a closing brace without its group")
                self.index += 1
                return found
            self.index += 1
            if token in "{}();:,":
                self.error(position, f"unexpected '{token}'")
            following, _ = self.take()
            if following == ":":
                # A simple attribute ends at ';' or, as many files write it, at the end of its line.
                words = []
                while True:
                    word, at = self.take()
                    if word == ";":
                        break
                    if word in "{}":
                        self.error(at, f"attribute {token} has no closing ';'")
                    words.append(word)
                    if self.index < len(self.tokens) and self.tokens[self.index][0] != ";" \
                            and self.line_ends(at + len(word), self.tokens[self.index][1]):
                        break
                if parent is not None:
                    parent.simple[token] = " ".join(words).strip('"')
            elif following == "(":
                args, current = [], ""
                while True:
                    word, at = self.take()
                    if word == ")":
                        break
                    if word in "{};":
                        self.error(at, f"'{token} (' is not closed")
                    if word == ",":
                        args.append(current)
                        current = ""
                    else:
                        current += word.strip('"') if word.startswith('"') else word
                if current or args:
                    args.append(current)
                after = self.tokens[self.index][0] if self.index < len(self.tokens) else ""
                if after == "{":
                    self.index += 1
                    group = Group(token, args, position)
                    group.children = self.statements(group)
                    found.append(group)
                else:
                    if after == ";":
                        self.index += 1
                    if parent is not None:
                        parent.complex[token].append(args)
            else:
                self.error(position, f"'{token}' is followed by '{following}', not ':' or '('")
        if parent is not None:
            self.error(parent.position, f"group {parent.kind} ({','.join(parent.args)}) is not closed")
        return found

    # Every table's values must fill its indices, else the file is damaged.
    def check_tables(self, group, context):
        for child in group.children:
            where = context + [f"{child.kind}({','.join(child.args)})" if child.args else child.kind]
            if child.kind in TABLE_GROUPS:
                self.table(child, where)
            else:
                self.check_tables(child, where)

    def table(self, group, context=None):
        template = self.templates.get(group.name())
        indices = []
        variables = []
        for number in (1, 2, 3):
            key = f"index_{number}"
            values = group.complex.get(key) or (template.complex.get(key) if template else None)
            if values:
                indices.append(numbers(values[0][0], self, group, key))
                variables.append(template.simple.get(f"variable_{number}", "") if template else "")
        rows = group.complex.get("values")
        where = " ".join(context) if context else group.kind
        if not rows:
            self.error(group.position, f"{where} has no values")
        rows = [numbers(row, self, group, "values") for row in rows[0]]
        if group.name() == "scalar" or not indices:
            if len(rows) != 1 or len(rows[0]) != 1:
                self.error(group.position, f"{where} is scalar but holds {sum(map(len, rows))} values")
            return Table([], [], rows)
        if len(indices) == 1:
            flat = [value for row in rows for value in row]
            if len(flat) != len(indices[0]):
                self.error(group.position, f"{where} holds {len(flat)} values, index_1 has {len(indices[0])}")
            return Table(indices, variables, [flat])
        if len(indices) > 2:
            self.error(group.position, f"{where} has three indices, which this script does not read")
        if len(rows) != len(indices[0]):
            self.error(group.position, f"{where} holds {len(rows)} rows, index_1 has {len(indices[0])}")
        for number, row in enumerate(rows, 1):
            if len(row) != len(indices[1]):
                self.error(group.position,
                           f"{where} row {number} holds {len(row)} values, index_2 has {len(indices[1])}")
        return Table(indices, variables, rows)


def numbers(text, liberty, group, key):
    try:
        return [float(word) for word in text.replace(",", " ").split()]
    except ValueError:
        liberty.error(group.position, f"{group.kind} {key} is not a list of numbers: {text[:60]}")


class Table:
    def __init__(self, indices, variables, rows):
        self.indices = indices
        self.variables = variables
        self.rows = rows

    def points(self):
        return [value for row in self.rows for value in row]

    def same_indices(self, other):
        return self.indices == other.indices

    # bilinear, with linear extrapolation at the edges as timers do
    def at(self, first=None, second=None):
        if not self.indices:
            return self.rows[0][0]
        if len(self.indices) == 1:
            return along(self.indices[0], self.rows[0], first)
        column = [along(self.indices[1], row, second) for row in self.rows]
        return along(self.indices[0], column, first)

    def at_point(self, slew, load):
        coordinates = []
        for variable in self.variables:
            coordinates.append(load if "capacitance" in variable else slew)
        return self.at(*coordinates)

    def on(self, other):
        """This table's values at the other table's index points."""
        if self.same_indices(other):
            return self.points()
        if len(other.indices) == 1:
            return [self.at(x) for x in other.indices[0]]
        return [self.at(x, y) for x in other.indices[0] for y in other.indices[1]]


def along(index, values, x):
    if len(index) == 1:
        return values[0]
    place = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    low, high = index[place - 1], index[place]
    share = (x - low) / (high - low)
    return values[place - 1] + share * (values[place] - values[place - 1])


# cell views

def when_of(group):
    return re.sub(r"\s+", "", group.simple.get("when", ""))


def cell_view(liberty, cell):
    view = {"leakage": None, "arcs": {}, "constraints": {}, "power": {}, "caps": {}}
    if "cell_leakage_power" in cell.simple:
        view["leakage"] = float(cell.simple["cell_leakage_power"])
    for pin in cell.find("pin"):
        name = pin.name()
        direction = pin.simple.get("direction", "")
        if direction == "input":
            caps = {}
            for key in ("capacitance", "rise_capacitance", "fall_capacitance"):
                if key in pin.simple:
                    caps[key] = float(pin.simple[key])
            for key in ("rise_capacitance_range", "fall_capacitance_range"):
                if pin.complex.get(key):
                    caps[key] = [float(value) for value in pin.complex[key][0]]
            view["caps"][name] = caps
        seen = defaultdict(int)
        for timing in pin.find("timing"):
            kind = timing.simple.get("timing_type", "combinational")
            key = (name, timing.simple.get("related_pin", ""), kind, when_of(timing))
            seen[key] += 1
            if seen[key] > 1:
                key = key + (seen[key],)
            tables = {child.kind: liberty.table(child) for child in timing.children
                      if child.kind in TABLE_GROUPS}
            if kind in CONSTRAINT_TYPES:
                view["constraints"][key] = tables
            elif any(kind_name in tables for kind_name in DELAY_TABLES):
                view["arcs"][key] = tables
        seen = defaultdict(int)
        for power in pin.find("internal_power"):
            key = (name, power.simple.get("related_pin", ""), when_of(power))
            seen[key] += 1
            if seen[key] > 1:
                key = key + (seen[key],)
            view["power"][key] = {child.kind: liberty.table(child) for child in power.children
                                  if child.kind in TABLE_GROUPS}
    return view


def max_cap(caps):
    found = []
    for edge in ("rise", "fall"):
        if f"{edge}_capacitance_range" in caps:
            found.append(caps[f"{edge}_capacitance_range"][1])
        elif f"{edge}_capacitance" in caps:
            found.append(caps[f"{edge}_capacitance"])
    return max(found) if found else caps.get("capacitance")


def min_cap(caps):
    found = []
    for edge in ("rise", "fall"):
        if f"{edge}_capacitance_range" in caps:
            found.append(caps[f"{edge}_capacitance_range"][0])
        elif f"{edge}_capacitance" in caps:
            found.append(caps[f"{edge}_capacitance"])
    return min(found) if found else caps.get("capacitance")


def relative(new, old):
    if old is None or new is None or abs(old) < 1e-12:
        return None
    return (new - old) / abs(old)


def mean(values):
    values = [value for value in values if value is not None]
    return sum(values) / len(values) if values else None


def signed_largest(values):
    values = [value for value in values if value is not None]
    return max(values, key=abs) if values else None


def compare_cell(old, new, slew, load):
    """Changes of one cell from the platform's view (old) to the kit's (new)."""
    result = {"arcs": 0, "unmatched": 0}
    arc_means, arc_largest, arc_point = [], [], []
    for key, tables in old["arcs"].items():
        if key not in new["arcs"]:
            result["unmatched"] += 1
            continue
        result["arcs"] += 1
        for kind in DELAY_TABLES:
            if kind not in tables or kind not in new["arcs"][key]:
                continue
            before, after = tables[kind], new["arcs"][key][kind]
            changes = [relative(b, a) for a, b in zip(before.points(), after.on(before)) if a > 1e-6]
            arc_means.append(mean(changes))
            arc_largest.append(signed_largest(changes))
            arc_point.append(relative(after.at_point(slew, load), before.at_point(slew, load)))
    result["unmatched"] += len(set(new["arcs"]) - set(old["arcs"]))
    result["delay_mean"] = mean(arc_means)
    result["delay_largest"] = signed_largest(arc_largest)
    result["delay_point"] = mean(arc_point)

    constraint_point = []
    for key, tables in old["constraints"].items():
        if key not in new["constraints"]:
            result["unmatched"] += 1
            continue
        for kind in ("rise_constraint", "fall_constraint"):
            if kind not in tables or kind not in new["constraints"][key]:
                continue
            before, after = tables[kind], new["constraints"][key][kind]
            constraint_point.append(after.at_point(slew, slew) - before.at_point(slew, slew))
    result["constraint_point"] = mean(constraint_point)

    energy_before = energy_after = 0.0
    for key, tables in old["power"].items():
        if key not in new["power"]:
            result["unmatched"] += 1
            continue
        for kind, before in tables.items():
            after = new["power"][key].get(kind)
            if after is None:
                continue
            energy_before += before.at_point(slew, load)
            energy_after += after.at_point(slew, load)
    result["energy_before"] = energy_before
    result["energy_after"] = energy_after
    result["internal_point"] = relative(energy_after, energy_before)

    result["leakage_before"] = old["leakage"]
    result["leakage_after"] = new["leakage"]
    result["leakage"] = relative(new["leakage"], old["leakage"])

    nominal, largest, smallest = [], [], []
    for pin, caps in old["caps"].items():
        if pin not in new["caps"]:
            result["unmatched"] += 1
            continue
        nominal.append(relative(new["caps"][pin].get("capacitance"), caps.get("capacitance")))
        largest.append(relative(max_cap(new["caps"][pin]), max_cap(caps)))
        smallest.append(relative(min_cap(new["caps"][pin]), min_cap(caps)))
    result["cap_nominal"] = mean(nominal)
    result["cap_max"] = mean(largest)
    result["cap_min"] = mean(smallest)
    return result


# DEF reading

def def_masters(path):
    counts = defaultdict(int)
    inside = False
    with open(need(path)) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    counts[match.group(1)] += 1
    if not counts:
        raise Failure(f"{path} has no COMPONENTS")
    return counts


def design_uses(build):
    """Instances of each master in the whole design, each engine counted where it is placed."""
    by_level = {level: def_masters(Path(build) / level / "final.def") for level in LEVELS}
    copies = by_level["vamos_canceller"].get("vamos_engine", 0)
    if copies == 0:
        raise Failure("the top's DEF places no vamos_engine")
    uses = defaultdict(int)
    for master, count in by_level["vamos_engine"].items():
        uses[master] += copies * count
    for master, count in by_level["vamos_canceller"].items():
        if master != "vamos_engine":
            uses[master] += count
    return uses, by_level, copies


# rst output

def table(headers, rows, title=None):
    rows = [["" if cell is None else str(cell) for cell in row] for row in rows]
    widths = [max([len(header)] + [len(row[number]) for row in rows]) for number, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = []
    if title:
        lines += [f"**{title}**", ""]
    lines += [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def signed(value, digits):
    text = f"{value:+.{digits}f}"
    return text[1:] if float(text) == 0 else text


def percent(value, digits=2):
    return "" if value is None else signed(value * 100, digits)


def picoseconds(value):
    return "" if value is None else signed(value * 1000, 1)


# cells

def cell_section(arguments, output):
    kit_libs, platform_libs = {}, {}
    overrides = dict(item.split("=", 1) for item in arguments.kit_cell_lib)
    for corner in CELL_CORNERS:
        kit_path = overrides.get(corner, Path(arguments.kit) / "libs.ref" / "sg13g2_stdcell" / "lib"
                                 / f"sg13g2_stdcell_{corner}.lib")
        kit_libs[corner] = Liberty(kit_path)
        platform_libs[corner] = Liberty(Path(arguments.platform) / "lib" / f"sg13g2_stdcell_{corner}.lib")
    uses, by_level, copies = design_uses(arguments.build)
    cells = sorted(master for master in uses if master.startswith("sg13g2_"))

    revisions = []
    for corner in CELL_CORNERS:
        for origin, liberty in (("platform", platform_libs[corner]), ("kit", kit_libs[corner])):
            revisions.append([corner, origin, liberty.library.simple.get("revision", "").replace("$", "").strip(),
                              liberty.library.simple.get("date", "").replace("$", "").replace("Date:", "").strip()])
    output.append(table(["corner", "copy", "revision", "date"], revisions, "Standard-cell Liberty files compared"))

    counted = [[level, f"{sum(count for master, count in by_level[level].items() if master.startswith('sg13g2_')):,}",
                str(len([master for master in by_level[level] if master.startswith("sg13g2_")]))]
               for level in LEVELS]
    counted.append([f"design ({copies} engines and the top)", f"{sum(uses[cell] for cell in cells):,}", str(len(cells))])
    output.append(table(["level", "cell instances", "masters"], counted, "Cells counted in the final DEFs"))

    summaries = []
    details = {}
    for corner in CELL_CORNERS:
        rows = []
        weight = defaultdict(float)
        sums = defaultdict(float)
        largest_delay = None
        energy_before = energy_after = leakage_before = leakage_after = 0.0
        for cell in cells:
            in_kit = cell in kit_libs[corner].cells
            in_platform = cell in platform_libs[corner].cells
            if not in_kit and not in_platform:
                rows.append([cell, f"{uses[cell]:,}", "no timing view"] + [""] * 9)
                continue
            if in_kit != in_platform:
                raise Failure(f"{cell} is in one {corner} Liberty file only")
            old = cell_view(platform_libs[corner], platform_libs[corner].cells[cell])
            new = cell_view(kit_libs[corner], kit_libs[corner].cells[cell])
            change = compare_cell(old, new, arguments.slew, arguments.load)
            if change["unmatched"]:
                raise Failure(f"{cell} at {corner}: {change['unmatched']} arcs, power groups or pins "
                              "are in one revision only")
            count = uses[cell]
            for key in ("delay_mean", "delay_point", "constraint_point", "cap_nominal", "cap_max", "cap_min"):
                if change[key] is not None:
                    weight[key] += count
                    sums[key] += count * change[key]
            if change["delay_largest"] is not None and (largest_delay is None
                                                        or abs(change["delay_largest"]) > abs(largest_delay[0])):
                largest_delay = (change["delay_largest"], cell)
            energy_before += count * change["energy_before"]
            energy_after += count * change["energy_after"]
            if change["leakage_before"] is not None and change["leakage_after"] is not None:
                leakage_before += count * change["leakage_before"]
                leakage_after += count * change["leakage_after"]
            rows.append([cell, f"{count:,}", str(change["arcs"]), percent(change["delay_mean"]),
                         percent(change["delay_largest"]), percent(change["delay_point"]),
                         picoseconds(change["constraint_point"]), percent(change["internal_point"]),
                         percent(change["leakage"]), percent(change["cap_nominal"]), percent(change["cap_max"]),
                         percent(change["cap_min"])])
        details[corner] = rows
        weighted = {key: sums[key] / weight[key] if weight[key] else None for key in sums}
        summaries.append([corner, percent(weighted.get("delay_mean")), percent(weighted.get("delay_point")),
                          f"{percent(largest_delay[0])} ({largest_delay[1]})" if largest_delay else "",
                          picoseconds(weighted.get("constraint_point")),
                          percent(relative(energy_after, energy_before)),
                          percent(relative(leakage_after, leakage_before)),
                          f"{leakage_before * 1e-6:.2f} / {leakage_after * 1e-6:.2f}",
                          percent(weighted.get("cap_nominal")), percent(weighted.get("cap_max")),
                          percent(weighted.get("cap_min"))])

    output.append(table(
        ["corner", "delay mean %", "delay at point %", "largest delay %", "flop check ps",
         "internal power %", "leakage %", "leakage uW", "pin cap %", "pin cap max %", "pin cap min %"],
        summaries, "Kit (0.1.4) against platform (0.1.3), weighted by use over the design"))
    output.append(
        f"The point is an input slew of {arguments.slew} ns and a load of {arguments.load * 1000:g} fF. "
        "Delay is cell_rise and cell_fall of every arc. Flop checks are setup, hold, recovery and "
        "removal at that slew on both pins. Internal power is the use-weighted energy per transition "
        "at the point, and leakage the use-weighted cell_leakage_power (platform / kit, the sum over "
        "the design). Pin capacitance is the nominal value, and the maximum and minimum of each "
        "pin's rise and fall capacitance ranges, which a timer takes for setup and for hold.\n")

    # logic of the cells, which gate-level simulation takes from the Liberty
    written, differing = 0, []
    corner = CELL_CORNERS[0]
    for cell in cells:
        if cell not in kit_libs[corner].cells:
            continue
        old, new = {}, {}
        flatten(platform_libs[corner].cells[cell], "", old)
        flatten(kit_libs[corner].cells[cell], "", new)
        for key in sorted(set(old) | set(new)):
            if key.rsplit("/", 1)[1].split("[")[0] not in LOGIC_ATTRIBUTES or old.get(key) == new.get(key):
                continue
            if logic_text(old.get(key, "")) == logic_text(new.get(key, "")):
                written += 1
            else:
                differing.append(f"{cell}{key} {old.get(key)} / {new.get(key)}")
    output.append(
        f"Logic of the used cells at {corner} (function, ff, latch and statetable entries): "
        f"{written} entries are written differently with the same meaning (X' against !X), and "
        f"{len(differing)} differ in meaning" + (": " + "; ".join(differing[:6]) if differing else "") + ".\n")

    headers = ["cell", "uses", "arcs", "delay mean %", "delay largest %", "delay at point %", "flop check ps",
               "internal power %", "leakage %", "pin cap %", "pin cap max %", "pin cap min %"]
    for corner in CELL_CORNERS[:1] if arguments.summary else CELL_CORNERS:
        rows = details[corner]
        title = f"Cells at {corner}"
        if arguments.summary:
            rows = sorted((row for row in rows if row[2] not in ("", "0", "no timing view")),
                          key=lambda row: -int(row[1].replace(",", "")))[:arguments.summary]
            title = f"The {arguments.summary} most used cells with timing arcs at {corner}"
        output.append(table(headers, rows, title))
    return kit_libs, platform_libs


LOGIC_ATTRIBUTES = {"function", "clear", "preset", "next_state", "clocked_on", "enable", "data_in", "table",
                    "three_state", "clear_preset_var1", "clear_preset_var2"}


def logic_text(text):
    text = re.sub(r"\s+", "", text)
    return re.sub(r"([A-Za-z_][A-Za-z_0-9]*)'", r"!\1", text)


# memories

def flatten(group, path, found):
    for key, value in group.simple.items():
        found[f"{path}/{key}"] = value
    for key, values in group.complex.items():
        for number, args in enumerate(values):
            found[f"{path}/{key}[{number}]"] = ",".join(args)
    seen = defaultdict(int)
    for child in group.children:
        label = f"{child.kind}({','.join(child.args)})"
        seen[label] += 1
        if seen[label] > 1:
            label += f"#{seen[label]}"
        flatten(child, f"{path}/{label}", found)


def same_value(first, second):
    if first == second:
        return True
    try:
        one = [float(word) for word in first.replace(",", " ").split()]
        two = [float(word) for word in second.replace(",", " ").split()]
    except ValueError:
        return False
    return len(one) == len(two) and all(abs(a - b) <= 1e-9 * max(1.0, abs(a)) for a, b in zip(one, two))


def memory_section(arguments, output):
    rows = []
    for memory in MEMORIES:
        for corner in CELL_CORNERS:
            memory_corner = MEMORY_CORNERS[corner]
            kit_path = Path(arguments.kit) / "libs.ref" / "sg13g2_sram" / "lib" / f"{memory}_{memory_corner}.lib"
            platform_path = Path(arguments.platform) / "lib" / f"{memory}_{memory_corner}.lib"
            kit = Liberty(kit_path)
            if not platform_path.exists():
                rows.append([memory, memory_corner, "", "the platform has no copy", "", ""])
                continue
            platform = Liberty(platform_path)
            old, new = {}, {}
            flatten(platform.library, "", old)
            flatten(kit.library, "", new)
            differences = 0
            for key in sorted(set(old) | set(new)):
                if key.startswith("/date") or key.startswith("/revision") or key.startswith("/comment"):
                    continue
                if not same_value(old.get(key, "(none)"), new.get(key, "(none)")):
                    differences += 1
                    path = re.sub(r"^/library\([^)]*\)", "", key)
                    rows.append([memory, memory_corner, path, old.get(key, "(none)"), new.get(key, "(none)"), ""])
            rows.append([memory, memory_corner, f"{len(old)} entries compared", "",
                         "", f"{differences} differ"])
    output.append(table(["memory", "corner", "entry", "platform", "kit", "result"], rows,
                        "Memory Liberty, platform against kit"))
    output.append(
        "The platform writes the 256x48's output limit as a quoted number in farads, against the "
        "library's capacitance unit of 1 pF. Sign-off reads the platform's file through a copy of its "
        "own in which the limit is 0.064 pF, the kit's value.\n")

    rows = []
    for memory in MEMORIES:
        kit_lef = Path(arguments.kit) / "libs.ref" / "sg13g2_sram" / "lef" / f"{memory}.lef"
        platform_lef = Path(arguments.platform) / "lef" / f"{memory}.lef"
        need(kit_lef)
        if not platform_lef.exists():
            rows.append([memory, "the platform has no copy, the kit's is read everywhere", ""])
            continue
        if kit_lef.read_bytes() == platform_lef.read_bytes():
            rows.append([memory, "identical bytes", digest(kit_lef)])
            continue
        old, new = read_lef_macros(platform_lef), read_lef_macros(kit_lef)
        rows.append([memory, "differs: " + "; ".join(macro_differences(old[memory], new[memory])), ""])
    output.append(table(["memory", "platform LEF against kit LEF", "sha256 (first 16)"], rows,
                        "Memory LEF"))


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]


# LEF reading

def lef_statements(path):
    text = need(path).read_text(errors="replace")
    text = re.sub(r"#[^\n]*", "", text)
    return text


def read_lef_macros(path):
    macros = {}
    text = lef_statements(path)
    for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obs": defaultdict(list), "text": body}
        size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
        if not size:
            raise Failure(f"{path}: macro {name} has no SIZE")
        macro["size"] = (float(size.group(1)), float(size.group(2)))
        origin = re.search(r"\bORIGIN\s+(\S+)\s+(\S+)\s*;", body)
        if origin:
            macro["origin"] = (float(origin.group(1)), float(origin.group(2)))
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            macro["pins"][pin.group(1)] = shapes_of(pin.group(2), path, name)
        obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
        if obstruction:
            macro["obs"] = shapes_of(obstruction.group(1), path, name)
        macros[name] = macro
    if not macros:
        raise Failure(f"{path} has no MACRO")
    return macros


def shapes_of(text, path, macro):
    shapes = defaultdict(list)
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] in ("PORT", "END", "OBS"):
            words = words[1:]
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = words[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            if len(values) != 4 or layer is None:
                raise Failure(f"{path}: macro {macro} has a RECT that this script cannot read: {statement.strip()}")
            x1, y1, x2, y2 = map(float, values)
            shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] == "POLYGON":
            raise Failure(f"{path}: macro {macro} has a POLYGON, which this script does not read")
    return shapes


def macro_differences(old, new):
    found = []
    if old["size"] != new["size"]:
        found.append(f"size {old['size']} against {new['size']}")
    for pin in sorted(set(old["pins"]) | set(new["pins"])):
        if pin not in old["pins"] or pin not in new["pins"]:
            found.append(f"pin {pin} in one only")
        elif {layer: sorted(rects) for layer, rects in old["pins"][pin].items()} != \
                {layer: sorted(rects) for layer, rects in new["pins"][pin].items()}:
            found.append(f"pin {pin} shapes")
    if {layer: sorted(rects) for layer, rects in old["obs"].items()} != \
            {layer: sorted(rects) for layer, rects in new["obs"].items()}:
        found.append("obstructions")
    return found


# LEF against GDS

def layer_map(path):
    layers = defaultdict(dict)
    for line in need(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#") or len(words) < 4:
            continue
        name, purposes, number, datatype = words[0], words[1], int(words[2]), int(words[3])
        if name == "NAME" and purposes.endswith("/PIN"):
            layers[purposes.split("/")[0]]["label"] = [number, datatype]
        elif "NET" in purposes.split(","):
            layers[name]["drawing"] = [number, datatype]
        elif purposes == "PIN,LEFPIN":
            layers[name]["pin"] = [number, datatype]
        elif name == "DIEAREA":
            layers["boundary"]["drawing"] = [number, datatype]
    for name in ROUTING_LAYERS:
        if not {"drawing", "pin", "label"} <= set(layers[name]):
            raise Failure(f"{path} lacks the drawing, pin or label layer of {name}")
    return dict(layers)


def run_worker(request):
    python = os.environ.get("PYTHON_EXE")
    if not python:
        raise Failure("PYTHON_EXE is not set; the GDS is read with its klayout module")
    finished = subprocess.run([python, __file__, "--gds-worker"], input=json.dumps(request), text=True,
                              capture_output=True)
    if finished.returncode != 0:
        raise Failure(f"the GDS reader failed: {finished.stderr.strip()[-600:]}")
    return json.loads(finished.stdout)


def shapes_section(arguments, output):
    uses, _, _ = design_uses(arguments.build)
    cells = sorted(master for master in uses if master.startswith("sg13g2_"))
    platform_lef = Path(arguments.platform) / "lef"
    kit_ref = Path(arguments.kit) / "libs.ref"
    cell_lef = read_lef_macros(platform_lef / "sg13g2_stdcell.lef")
    kit_cell_lef = read_lef_macros(kit_ref / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef")
    layers = layer_map(Path(arguments.kit) / "libs.tech" / "klayout" / "tech" / "sg13g2.map")

    rows = []
    for cell in cells:
        if cell not in cell_lef or cell not in kit_cell_lef:
            raise Failure(f"{cell} is missing from a cell LEF")
        differences = macro_differences(cell_lef[cell], kit_cell_lef[cell])
        if differences:
            rows.append([cell, "; ".join(differences)])
    kit_text = (kit_ref / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef").read_text()
    platform_text = (platform_lef / "sg13g2_stdcell.lef").read_text()
    changed = [f"{old.strip()} / {new.strip()}" for old, new in
               zip(platform_text.splitlines(), kit_text.splitlines()) if old != new]
    output.append(table(["cell LEF", "result"], rows or [
        [f"{len(cells)} used cells", "same size, pins and obstructions in both; lines that differ (platform / kit): "
         + ("; ".join(changed) if len(changed) <= 4 else f"{len(changed)}")]], "Cell LEF, platform against kit"))

    memory_lefs = {}
    for memory in MEMORIES:
        path = platform_lef / f"{memory}.lef"
        if not path.exists():
            path = kit_ref / "sg13g2_sram" / "lef" / f"{memory}.lef"
        memory_lefs[memory] = read_lef_macros(path)[memory]

    def request_cell(name, macro):
        return {"name": name, "size": macro["size"], "origin": macro["origin"],
                "pins": {pin: dict(shapes) for pin, shapes in macro["pins"].items()},
                "obs": dict(macro["obs"])}

    cell_gds = need(kit_ref / "sg13g2_stdcell" / "gds" / "sg13g2_stdcell.gds")
    jobs = [{"gds": str(cell_gds), "cells": [request_cell(cell, cell_lef[cell]) for cell in cells]}]
    for memory in MEMORIES:
        gds = need(kit_ref / "sg13g2_sram" / "gds" / f"{memory}.gds")
        jobs.append({"gds": str(gds), "cells": [request_cell(memory, memory_lefs[memory])]})
    compare = []
    for memory in MEMORIES:
        platform_gds = Path(arguments.platform) / "gds" / f"{memory}.gds"
        if platform_gds.exists():
            compare.append([memory, str(platform_gds), str(kit_ref / "sg13g2_sram" / "gds" / f"{memory}.gds")])
    platform_cells = Path(arguments.platform) / "gds" / "sg13g2_stdcell.gds"
    compare.append(["sg13g2_stdcell", str(need(platform_cells)), str(cell_gds)])
    answer = run_worker({"layers": layers, "jobs": jobs, "compare": compare})

    rows = []
    totals = defaultdict(float)
    for result in answer["cells"]:
        name = result["name"]
        pins = result["pins"]
        unlabelled = [pin for pin, found in pins.items() if not found["label"]]
        uncovered = {pin: found["uncovered"] for pin, found in pins.items() if found["uncovered"] > 1e-6}
        no_pin_shape = [pin for pin, found in pins.items() if found["pin_shape"] < 1e-6]
        loose = {layer: area for layer, area in result["unblocked"].items() if area > 1e-6}
        totals["cells"] += 1
        totals["pins"] += len(pins)
        totals["unlabelled"] += len(unlabelled)
        totals["uncovered"] += len(uncovered)
        totals["loose"] += 1 if loose else 0
        size = "same" if result["size_matches"] else (
            f"LEF {result['lef_size'][0]:g} x {result['lef_size'][1]:g}, "
            f"GDS {result['gds_size'][0]:g} x {result['gds_size'][1]:g}")
        if not result["size_matches"]:
            totals["sizes"] += 1
        rows.append([name, str(len(pins)), size, ", ".join(unlabelled) or "none",
                     ", ".join(f"{pin} {area:.3f}" for pin, area in sorted(uncovered.items())) or "none",
                     ", ".join(no_pin_shape) or "none",
                     "; ".join(f"{layer} {area:.3f} in {len(result['unblocked_at'][layer])} shapes, first at "
                               + ", ".join(f"({box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f})"
                                           for box in result["unblocked_at"][layer][:2])
                               for layer, area in sorted(loose.items())) or "none",
                     ", ".join(result["extra_labels"][:6]) or "none"])
    headers = ["cell", "pins", "size (LEF against GDS)", "pins without label", "LEF pin area off metal um2",
               "pins without pin shape", "metal outside pins and OBS um2", "GDS labels not in LEF"]
    if arguments.summary:
        flagged = [row for row in rows if row[2] != "same" or row[3:] != ["none"] * 5]
        output.append(table(headers, flagged or [["every cell", "", "same", "none", "none", "none", "none", "none"]],
                            "LEF against the streamed GDS, cells and memories with a finding"))
    else:
        output.append(table(headers, rows, "LEF against the streamed GDS"))
    output.append(
        f"{int(totals['cells'])} masters and {int(totals['pins'])} LEF pins were held to the kit's GDS: "
        f"{int(totals['sizes'])} sizes differ, {int(totals['unlabelled'])} pins have no label of their name, "
        f"{int(totals['uncovered'])} pins claim area where the GDS has no metal of their layer, and "
        f"{int(totals['loose'])} masters have drawn metal that neither a pin nor an obstruction covers. "
        "Memory labels are read with angle brackets as square ones.\n")

    rows = []
    for result in answer["compare"]:
        verdict = "same geometry" if result["same"] else (
            f"{result['cells_differ']} cells differ, XOR area {result['xor_area']:.3f} um2 on "
            + ", ".join(result["xor_layers"]))
        rows.append([result["name"], "identical bytes" if result["bytes_same"] else "bytes differ",
                     str(result["cells"]), str(result["shapes"]), verdict, result.get("header", "")])
    output.append(table(["GDS", "files", "cells", "shapes", "platform against kit", "header records that differ"],
                        rows, "GDS, platform against kit"))


# GDS worker, run in $PYTHON_EXE

def gds_worker():
    import klayout.db as db

    request = json.loads(sys.stdin.read())
    layers = request["layers"]
    answer = {"cells": [], "compare": []}

    def micron_box(layout, rect):
        return db.Box(*(round(value / layout.dbu) for value in rect))

    def region_of(layout, cell, pair, box=None):
        index = layout.find_layer(pair[0], pair[1])
        if index is None:
            return db.Region()
        if box is None:
            return db.Region(cell.begin_shapes_rec(index)).merged()
        return db.Region(cell.begin_shapes_rec_touching(index, box)).merged() & db.Region(box)

    def labels(layout, cell, pair, recursive):
        index = layout.find_layer(pair[0], pair[1])
        found = []
        if index is None:
            return found
        if recursive:
            iterator = cell.begin_shapes_rec(index)
            while not iterator.at_end():
                shape = iterator.shape()
                if shape.is_text():
                    text = shape.text.transformed(iterator.trans())
                    found.append((text.string, text.x, text.y))
                iterator.next()
        else:
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    found.append((shape.text.string, shape.text.x, shape.text.y))
        return found

    def plain(name):
        return name.replace("<", "[").replace(">", "]")

    for job in request["jobs"]:
        layout = db.Layout()
        layout.read(job["gds"])
        scale = 1.0 / layout.dbu
        for wanted in job["cells"]:
            cell = layout.cell(wanted["name"])
            result = {"name": wanted["name"], "pins": {}, "unblocked": {}, "unblocked_at": {}, "extra_labels": []}
            if cell is None:
                raise SystemExit(f"{wanted['name']} is not in {job['gds']}")
            boundary = region_of(layout, cell, layers["boundary"]["drawing"])
            box = boundary.bbox() if not boundary.is_empty() else cell.bbox()
            gds_size = [box.width() * layout.dbu, box.height() * layout.dbu]
            result["gds_size"] = gds_size
            result["lef_size"] = wanted["size"]
            result["size_matches"] = all(abs(a - b) < 0.0005 for a, b in zip(gds_size, wanted["size"]))
            ox, oy = -wanted["origin"][0], -wanted["origin"][1]
            names = set()
            own_labels = {}
            covered = defaultdict(db.Region)
            for pin, shapes in wanted["pins"].items():
                names.add(pin)
                lef_area = uncovered = pin_shape = 0.0
                labelled = False
                for layer, rects in shapes.items():
                    if layer not in layers or "drawing" not in layers[layer]:
                        continue
                    if layer not in own_labels:
                        own_labels[layer] = labels(layout, cell, layers[layer]["label"], True)
                    for rect in rects:
                        box = micron_box(layout, [rect[0] + ox, rect[1] + oy, rect[2] + ox, rect[3] + oy])
                        covered[layer].insert(box)
                        shape = db.Region(box)
                        metal = region_of(layout, cell, layers[layer]["drawing"], box) + \
                            region_of(layout, cell, layers[layer]["pin"], box)
                        lef_area += shape.area() / scale ** 2
                        uncovered += (shape - metal.merged()).area() / scale ** 2
                        pin_shape += region_of(layout, cell, layers[layer]["pin"], box).area() / scale ** 2
                        for text, x, y in own_labels[layer]:
                            if plain(text) == pin and box.contains(db.Point(x, y)):
                                labelled = True
                result["pins"][pin] = {"area": lef_area, "uncovered": uncovered, "pin_shape": pin_shape,
                                       "label": labelled}
            for layer, rects in wanted["obs"].items():
                for rect in rects:
                    covered[layer].insert(micron_box(layout, [rect[0] + ox, rect[1] + oy, rect[2] + ox, rect[3] + oy]))
            for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"):
                drawn = region_of(layout, cell, layers[layer]["drawing"]) + region_of(layout, cell, layers[layer]["pin"])
                loose = drawn.merged() - covered[layer].merged()
                result["unblocked"][layer] = loose.area() / scale ** 2
                if not loose.is_empty():
                    result["unblocked_at"][layer] = [
                        [value * layout.dbu for value in (box.left, box.bottom, box.right, box.top)]
                        for box in sorted(polygon.bbox() for polygon in loose.each())]
            for layer in layers:
                if "label" not in layers[layer]:
                    continue
                for text, _, _ in labels(layout, cell, layers[layer]["label"], False):
                    if plain(text) not in names and plain(text) not in result["extra_labels"]:
                        result["extra_labels"].append(plain(text))
            answer["cells"].append(result)

    for name, first, second in request["compare"]:
        one, two = db.Layout(), db.Layout()
        one.read(first)
        two.read(second)
        result = {"name": name, "bytes_same": open(first, "rb").read() == open(second, "rb").read()}
        result["cells"] = one.cells()
        differ = 0
        shapes = 0
        indexes = {(one.get_info(index).layer, one.get_info(index).datatype) for index in one.layer_indexes()}
        indexes |= {(two.get_info(index).layer, two.get_info(index).datatype) for index in two.layer_indexes()}
        for cell in one.each_cell():
            other = two.cell(cell.name)
            if other is None:
                differ += 1
                continue
            changed = False
            for layer, datatype in sorted(indexes):
                index_one = one.find_layer(layer, datatype)
                index_two = two.find_layer(layer, datatype)
                own = sorted(str(shape) for shape in cell.shapes(index_one).each()) if index_one is not None else []
                theirs = sorted(str(shape) for shape in other.shapes(index_two).each()) if index_two is not None else []
                shapes += len(own)
                changed = changed or own != theirs
            own = sorted(f"{one.cell(instance.cell_index).name} {instance.cplx_trans} {instance.na} {instance.nb}"
                         for instance in cell.each_inst())
            theirs = sorted(f"{two.cell(instance.cell_index).name} {instance.cplx_trans} {instance.na} {instance.nb}"
                            for instance in other.each_inst())
            if changed or own != theirs:
                differ += 1
        differ += len({cell.name for cell in two.each_cell()} - {cell.name for cell in one.each_cell()})
        result["cells_differ"] = differ
        result["shapes"] = shapes
        result["xor_area"] = 0.0
        result["xor_layers"] = []
        if differ:
            top_one, top_two = one.top_cell(), two.top_cell()
            names = {tuple(pair): name for name, purposes in layers.items() for pair in purposes.values()}
            for layer, datatype in sorted(indexes):
                index_one = one.find_layer(layer, datatype)
                index_two = two.find_layer(layer, datatype)
                region_one = db.Region(top_one.begin_shapes_rec(index_one)) if index_one is not None else db.Region()
                region_two = db.Region(top_two.begin_shapes_rec(index_two)) if index_two is not None else db.Region()
                area = (region_one ^ region_two).area() * one.dbu ** 2
                if area > 0:
                    result["xor_area"] += area
                    label = names.get((layer, datatype), "")
                    result["xor_layers"].append(f"{layer}/{datatype}" + (f" ({label})" if label else ""))
        result["same"] = differ == 0
        if not result["bytes_same"]:
            result["header"] = header_differences(first, second)
        answer["compare"].append(result)
    print(json.dumps(answer))


# GDS records before the first structure: library dates, names and units
def header_differences(first, second):
    def records(path):
        found = []
        with open(path, "rb") as stream:
            while True:
                head = stream.read(4)
                if len(head) < 4:
                    break
                length = int.from_bytes(head[:2], "big")
                kind = head[2]
                body = stream.read(length - 4)
                found.append((kind, body))
                if kind == 0x05 or len(found) > 40:
                    break
        return found
    names = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x05: "BGNSTR", 0x06: "STRNAME"}
    one, two = records(first), records(second)
    differing = sorted({names.get(a[0], hex(a[0])) for a, b in zip(one, two) if a != b})
    return ", ".join(differing) if differing else "none before the first structure"


# technology LEF

BLOCK_START = re.compile(r"^(LAYER|VIA|VIARULE|SITE|UNITS|PROPERTYDEFINITIONS|SPACING|NONDEFAULTRULE|MACRO)\b\s*(\S*)",
                         re.I)


def tech_blocks(path):
    text = lef_statements(path)
    blocks = {}
    order = []
    current = None
    pending = ""
    for line in text.splitlines():
        stripped = line.strip()
        if not stripped:
            continue
        if current is None:
            match = BLOCK_START.match(stripped)
            if match and ";" not in stripped:
                current = (match.group(1).upper(), match.group(2) or match.group(1).upper(), stripped)
                body = []
                continue
            pending += " " + stripped
            if ";" in pending:
                words = pending.split()
                blocks[("TOP", words[0])] = {"name": words[0], "statements": [" ".join(words)]}
                order.append(("TOP", words[0]))
                pending = ""
            continue
        if re.match(rf"^END\s+{re.escape(current[1])}\s*$", stripped) or (
                current[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") and stripped == f"END {current[0]}"):
            statements = [" ".join(part.split()) + " ;" for part in " ".join(body).split(";") if part.strip()]
            kind, name, opening = current
            if kind in ("VIA", "VIARULE"):
                statements = with_layers(statements)
            key = (kind, name)
            if kind == "VIARULE":
                key = (kind, tuple(sorted(re.findall(r"LAYER (\S+) ;", " ".join(statements)))))
            blocks[key] = {"name": name, "opening": opening, "statements": statements}
            order.append(key)
            current = None
            continue
        body.append(stripped)
    if current is not None:
        raise Failure(f"{path}: {current[0]} {current[1]} is not closed")
    if not blocks:
        raise Failure(f"{path} holds no technology statements")
    return blocks, order


# Statements of a via or via rule name the layer they follow, since each layer has its own.
def with_layers(statements):
    found = []
    layer = None
    for statement in statements:
        match = re.match(r"LAYER (\S+) ;", statement)
        if match:
            layer = match.group(1)
            found.append(statement)
        else:
            found.append(f"{layer}: {statement}" if layer else statement)
    return found


def def_usage(path):
    text = need(path).read_text(errors="replace")
    usage = {"wires": defaultdict(int), "tracks": defaultdict(set), "viarules": defaultdict(list),
             "widths": defaultdict(set), "stripes": defaultdict(list)}
    for section in ("NETS", "SPECIALNETS"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if not match:
            raise Failure(f"{path} has no {section} section")
        for layer, width in re.findall(r"(?:ROUTED|FIXED|COVER|NEW|SHIELD \S+)\s+(\S+)\s+(\d+)?", match.group(1)):
            usage["wires"][layer] += 1
            if section == "SPECIALNETS" and width:
                usage["widths"][layer].add(int(width))
        if section == "SPECIALNETS":
            stripe = r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
            for layer, width, x1, y1, x2, y2 in re.findall(stripe, match.group(1)):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                usage["stripes"][layer].append((int(width), int(x1), int(y1), int(x2), int(y2)))
    for step, layer in re.findall(r"^TRACKS [XY] \S+ DO \S+ STEP (\d+) LAYER (\S+) ;", text, re.M):
        usage["tracks"][layer].add(int(step))
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if vias:
        for via in re.finditer(r"-\s+(\S+)\s+\+ VIARULE (\S+)(.*?);", vias.group(1), re.S):
            enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", via.group(3))
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", via.group(3))
            usage["viarules"][via.group(2)].append(
                (via.group(1), [int(value) for value in enclosure.groups()] if enclosure else None,
                 layers.groups() if layers else None))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    usage["units"] = int(units.group(1)) if units else 1000
    return usage


def tech_section(arguments, output):
    platform_path = Path(arguments.platform) / "lef" / "sg13g2_tech.lef"
    kit_path = Path(arguments.kit) / "libs.ref" / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"
    old, order = tech_blocks(platform_path)
    new, new_order = tech_blocks(kit_path)
    usages = {level: def_usage(Path(arguments.build) / level / "final.def") for level in LEVELS}
    rows = []
    for key in order + [key for key in new_order if key not in old]:
        before, after = old.get(key), new.get(key)
        if before and after and before["statements"] == after["statements"] and before["name"] == after["name"]:
            continue
        label = f"{key[0]} {before['name'] if before else after['name']}" if key[0] != "TOP" else key[1]
        if before and after and before["name"] != after["name"]:
            label = f"VIARULE {before['name']} / {after['name']}"
        only_old = [s for s in (before or {}).get("statements", []) if s not in (after or {}).get("statements", [])]
        only_new = [s for s in (after or {}).get("statements", []) if s not in (before or {}).get("statements", [])]
        rows.append([label, " ".join(only_old) or ("(none)" if before else "(no such block)"),
                     " ".join(only_new) or ("(none)" if after else "(no such block)"),
                     layout_use(key, before, after, only_old + only_new, usages)])
    output.append(table(["rule", "platform (read by the layouts)", "kit", "in the layouts"], rows,
                        "Technology LEF, platform against kit"))


def layout_use(key, before, after, statements, usages):
    kind, name = key
    words = []
    if kind == "LAYER":
        for level in LEVELS:
            usage = usages[level]
            wires = usage["wires"].get(name, 0)
            text = f"{level}: {wires:,} wire segments"
            if any(statement.startswith("PITCH") for statement in statements) and usage["tracks"].get(name):
                steps = ", ".join(f"{step / usage['units']:g}" for step in sorted(usage["tracks"][name]))
                text += f", tracks every {steps} um"
            if any(statement.startswith("SPACINGTABLE") for statement in statements) and usage["widths"].get(name):
                widths = ", ".join(f"{width / usage['units']:g}" for width in sorted(usage["widths"][name]))
                text += f", supply wires {widths} um wide"
                gap = closest_stripes(usage["stripes"].get(name, []), 50 * usage["units"])
                if gap is not None:
                    text += f", closest parallel pair {gap / usage['units']:g} um apart"
            words.append(text)
    elif kind == "VIARULE":
        names = {rule["name"] for rule in (before, after) if rule}
        minimum = rule_enclosures(after) if after else {}
        for level in LEVELS:
            vias = [via for rule in names for via in usages[level]["viarules"].get(rule, [])]
            if not vias:
                words.append(f"{level}: no via from this rule")
                continue
            units = usages[level]["units"]
            short = 0
            for _, enclosure, layers in vias:
                if not enclosure or not layers:
                    continue
                below, above = minimum.get(layers[0]), minimum.get(layers[2])
                if below and min(enclosure[0], enclosure[1]) / units < min(below) - 1e-9:
                    short += 1
                elif above and min(enclosure[2], enclosure[3]) / units < min(above) - 1e-9:
                    short += 1
            words.append(f"{level}: {len(vias)} generated vias, {short} below the kit's enclosure")
    elif kind == "TOP":
        words.append("names only")
    return "; ".join(words)


# smallest edge gap between parallel stripes that run beside each other for at least the given length
def closest_stripes(stripes, run):
    closest = None
    for number, first in enumerate(stripes):
        for second in stripes[number + 1:]:
            gap = None
            if first[2] == first[4] and second[2] == second[4]:
                overlap = min(max(first[1], first[3]), max(second[1], second[3])) - \
                    max(min(first[1], first[3]), min(second[1], second[3]))
                if overlap >= run:
                    gap = abs(first[2] - second[2]) - (first[0] + second[0]) / 2
            elif first[1] == first[3] and second[1] == second[3]:
                overlap = min(max(first[2], first[4]), max(second[2], second[4])) - \
                    max(min(first[2], first[4]), min(second[2], second[4]))
                if overlap >= run:
                    gap = abs(first[1] - second[1]) - (first[0] + second[0]) / 2
            if gap is not None and gap >= 0 and (closest is None or gap < closest):
                closest = gap
    return closest


def rule_enclosures(rule):
    found = {}
    for statement in rule["statements"]:
        match = re.match(r"(\S+): ENCLOSURE (\S+) (\S+) ;", statement)
        if match:
            found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return found


# one path of sign-off's setup report, before and after

STAGE = re.compile(r"^\s*(\d+)?\s+(?:(\d+\.\d+)\s+)?(\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")


def report_path(path, start):
    text = need(path).read_text(errors="replace")
    blocks = text.split("Startpoint: ")
    for block in blocks[1:]:
        if not block.startswith(start):
            continue
        stages = []
        required = slack = setup = None
        for line in block.splitlines():
            match = STAGE.match(line)
            if match and "data arrival time" not in line:
                fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
                stages.append({"fanout": fanout, "cap": float(cap) if cap else None, "slew": float(slew),
                               "delay": float(delay), "time": float(time), "edge": edge, "pin": pin, "cell": cell})
            if "library setup time" in line:
                setup = float(line.split()[0])
            if "slack" in line:
                slack = float(line.split()[0])
                break
        if slack is None:
            raise Failure(f"{path}: the path from {start} has no slack line")
        arrival = [stage for stage in stages if stage["time"] >= 0]
        return {"stages": stages, "slack": slack, "setup": setup, "arrival": arrival}
    raise Failure(f"{path}: no path from {start}")


def launch_stages(path):
    """Stages of the data path: from the launching flop's clock pin to the captured D pin."""
    stages = path["stages"]
    clock_pins = [number for number, stage in enumerate(stages) if stage["pin"].endswith("/CLK")]
    if not clock_pins:
        raise Failure("the path has no launching clock pin")
    first = clock_pins[0]
    end = next(number for number in range(first + 1, len(stages)) if stages[number]["cap"] is None)
    return stages[first:end + 1]


def path_section(arguments, output, kit_libs, platform_libs):
    before = report_path(arguments.path_before, arguments.path_start)
    after = report_path(arguments.path_after, arguments.path_start)
    old_stages, new_stages = launch_stages(before), launch_stages(after)
    if [stage["pin"] for stage in old_stages] != [stage["pin"] for stage in new_stages]:
        raise Failure("the two reports time different paths from the same start")
    corner = "slow_1p08V_125C"
    if corner not in kit_libs:
        kit_libs[corner] = Liberty(Path(arguments.kit) / "libs.ref" / "sg13g2_stdcell" / "lib"
                                   / f"sg13g2_stdcell_{corner}.lib")
        platform_libs[corner] = Liberty(Path(arguments.platform) / "lib" / f"sg13g2_stdcell_{corner}.lib")
    rows = []
    total_old = total_new = total_library = 0.0
    for number in range(1, len(old_stages)):
        old, new = old_stages[number], new_stages[number]
        if old["cap"] is None:
            continue
        previous = old_stages[number - 1]
        library = library_change(platform_libs[corner], kit_libs[corner], old, previous["slew"])
        total_old += old["delay"]
        total_new += new["delay"]
        if library is not None:
            total_library += library
        rows.append([old["pin"], old["cell"].replace("sg13g2_", ""), f"{old['cap']:.2f}", f"{new['cap']:.2f}",
                     f"{old['delay'] * 1000:.1f}", f"{new['delay'] * 1000:.1f}",
                     f"{(new['delay'] - old['delay']) * 1000:+.1f}",
                     percent(relative(new["delay"], old["delay"]), 1),
                     "" if library is None else f"{library * 1000:+.1f}"])
    rows.append(["data path", "", "", "", f"{total_old * 1000:.1f}", f"{total_new * 1000:.1f}",
                 f"{(total_new - total_old) * 1000:+.1f}", percent(relative(total_new, total_old), 1),
                 f"{total_library * 1000:+.1f}"])
    output.append(table(["pin", "cell", "load fF", "load fF kit", "delay ps", "delay ps kit", "change ps",
                         "change %", "tables alone ps"], rows,
                        f"Worst engine path at {corner}, platform against kit"))
    output.append(
        f"Slack {before['slack']:.4f} ns with the platform's Liberty and {after['slack']:.4f} ns with the "
        f"kit's ({(after['slack'] - before['slack']) * 1000:+.1f} ps), library setup time "
        f"{-before['setup']:.4f} and {-after['setup']:.4f} ns. The last column is the change of the cell's own "
        "table at the stage's load and input slew of the platform run, so the rest of each stage's change "
        "comes from its larger load and slew.\n")


def library_change(old_lib, new_lib, stage, input_slew):
    cell = stage["cell"]
    output_pin = stage["pin"].rsplit("/", 1)[1]
    kind = "cell_rise" if stage["edge"] == "^" else "cell_fall"
    if cell not in old_lib.cells or cell not in new_lib.cells:
        return None
    old = cell_view(old_lib, old_lib.cells[cell])
    new = cell_view(new_lib, new_lib.cells[cell])
    load = stage["cap"] / 1000.0
    best = None
    for key, tables in old["arcs"].items():
        if key[0] != output_pin or kind not in tables or key not in new["arcs"]:
            continue
        value = tables[kind].at_point(input_slew, load)
        error = abs(value - stage["delay"])
        if best is None or error < best[0]:
            best = (error, value, new["arcs"][key][kind].at_point(input_slew, load))
    return None if best is None else best[2] - best[1]


def main():
    if "--gds-worker" in sys.argv:
        gds_worker()
        return
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="folder with vamos_engine/ and vamos_canceller/ final DEFs")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "ihp-sg13g2"))
    parser.add_argument("--kit-cell-lib", action="append", default=[], metavar="CORNER=PATH",
                        help="another file in place of the kit's cell Liberty at CORNER")
    parser.add_argument("--sections", default="cells,memories,shapes,tech,path")
    parser.add_argument("--slew", type=float, default=0.15, help="input slew of the table point, ns")
    parser.add_argument("--load", type=float, default=0.015, help="load of the table point, pF")
    parser.add_argument("--summary", type=int, default=0, metavar="N",
                        help="short tables: the N most used cells at slow and only flagged masters")
    parser.add_argument("--path-before", help="sign-off's setup.rpt with the platform's Liberty")
    parser.add_argument("--path-after", help="sign-off's setup.rpt with the kit's Liberty")
    parser.add_argument("--path-start", default="u_estimator.delay_offset[7]")
    parser.add_argument("--out", help="write here instead of standard output")
    arguments = parser.parse_args()
    for item in arguments.kit_cell_lib:
        if "=" not in item or item.split("=", 1)[0] not in CELL_CORNERS:
            fail(f"--kit-cell-lib takes CORNER=PATH with a corner of {', '.join(CELL_CORNERS)}")
    sections = arguments.sections.split(",")
    unknown = set(sections) - {"cells", "memories", "shapes", "tech", "path"}
    if unknown:
        fail(f"unknown sections {', '.join(sorted(unknown))}")
    if "path" in sections and not (arguments.path_before and arguments.path_after):
        sections.remove("path")

    command = " ".join(["python3", SCRIPT] + [word if re.fullmatch(r"[\w./=,:+-]+", word) else f"'{word}'"
                                              for word in sys.argv[1:]])
    output = [f".. Generated by {SCRIPT} from the kit's and the platform's views and the final DEFs\n"
              f"   in {arguments.build}. Rerun with:\n   {command}\n"]
    kit_libs, platform_libs = {}, {}
    try:
        if "cells" in sections:
            kit_libs, platform_libs = cell_section(arguments, output)
        if "path" in sections:
            path_section(arguments, output, kit_libs, platform_libs)
        if "memories" in sections:
            memory_section(arguments, output)
        if "shapes" in sections:
            shapes_section(arguments, output)
        if "tech" in sections:
            tech_section(arguments, output)
    except Failure as problem:
        fail(str(problem))
    except (OSError, ValueError, KeyError, IndexError) as problem:
        fail(f"{type(problem).__name__}: {problem}")
    text = "\n".join(output)
    if arguments.out:
        Path(arguments.out).write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
