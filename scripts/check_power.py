#!/usr/bin/env python3
"""Supply grid currents against the technology LEF's DC limits, and the static drop of the
levels added up, from the current and voltage files of sign-off's drop analysis."""

import argparse
import csv
import fnmatch
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

TECH_LEF = (Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell"
            / "lef" / "sg13g2_tech.lef")
BIN_UM = 50.0
# a node may sit this far outside the shape that carries it
TOLERANCE_UM = 0.01
REACH_UM = 5.0


def fail(message):
    print(f"FAIL check_power: {message}")
    sys.exit(1)


class Limit:
    """DCCURRENTDENSITY AVERAGE of one layer: mA per um of width, or mA per cut."""

    def __init__(self, value=None, keys=None, entries=None):
        self.value = value
        self.keys = keys
        self.entries = entries

    def at(self, size):
        if self.value is not None:
            return self.value
        # between two table entries the lower of the two holds
        if size <= self.keys[0]:
            return self.entries[0]
        for index in range(1, len(self.keys)):
            if size < self.keys[index]:
                return min(self.entries[index - 1], self.entries[index])
        return self.entries[-1]

    def describe(self):
        if self.value is not None:
            return f"{self.value:g}"
        return "table " + " ".join(f"{key:g}:{entry:g}" for key, entry in zip(self.keys, self.entries))


def statements(text):
    text = re.sub(r"#[^\n]*", "", text)
    return [part.split() for part in text.split(";")]


def read_tech(path):
    """Layers in order, each with its type, and the DC current limits."""
    order = []
    kinds = {}
    limits = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        order.append(name)
        words = statements(body)
        for index, statement in enumerate(words):
            if statement[:1] == ["TYPE"]:
                kinds[name] = statement[1]
            if statement[:2] != ["DCCURRENTDENSITY", "AVERAGE"]:
                continue
            if len(statement) == 3:
                limits[name] = Limit(value=float(statement[2]))
            elif len(statement) > 3 and statement[2] in ("WIDTH", "CUTAREA"):
                following = words[index + 1]
                if following[:1] != ["TABLEENTRIES"]:
                    fail(f"{path}: layer {name} has a DCCURRENTDENSITY table without entries")
                limits[name] = Limit(keys=[float(word) for word in statement[3:]],
                                     entries=[float(word) for word in following[1:]])
            else:
                fail(f"{path}: layer {name}: DCCURRENTDENSITY {' '.join(statement[2:])} not understood")
    return order, kinds, limits


def read_macros(paths):
    """Size and supply pin shapes of each macro, in microns."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                shapes = []
                layer = None
                for statement in statements(pin.group(2)):
                    if "LAYER" in statement:
                        layer = statement[statement.index("LAYER") + 1]
                    elif statement[:1] == ["RECT"] and layer:
                        numbers = [float(word) for word in statement[1:] if word not in ("MASK",)][-4:]
                        shapes.append((layer, tuple(numbers)))
                pins[pin.group(1)] = shapes
            macros[name] = ((float(size.group(1)), float(size.group(2))), pins)
    return macros


def place(rect, orient, size, origin):
    """A macro's rectangle in the die, for a DEF orientation and placement point."""
    width, height = size
    x0, y0, x1, y1 = rect
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        point = {
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
        }[orient]
        corners.append(point)
    (ax, ay), (bx, by) = corners
    return (origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))


class Grid:
    """Supply shapes and vias of one DEF, by net and layer, in microns."""

    def __init__(self, path, macros):
        text = Path(path).read_text()
        units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        self.shapes = defaultdict(list)
        self.bins = defaultdict(list)
        self.vias = defaultdict(list)
        self.via_bins = defaultdict(list)
        self.uses = {}
        self.via_kinds = self.read_vias(text, units)
        components = self.read_components(text, units, macros)
        self.read_special_nets(text, units, components, macros)
        self.read_pins(text, units)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        return match.group(1) if match else ""

    def read_vias(self, text, units):
        """Cut layer, cut count, cut area and metal shapes around the origin of each via."""
        kinds = {}
        for entry in self.section(text, "VIAS").split(";"):
            words = entry.split()
            if not words or words[0] != "-":
                continue
            name = words[1]
            if "LAYERS" in words:
                at = words.index("LAYERS")
                bottom, cut, top = words[at + 1:at + 4]
                rows, columns = 1, 1
                if "ROWCOL" in words:
                    at = words.index("ROWCOL")
                    rows, columns = int(words[at + 1]), int(words[at + 2])
                at = words.index("CUTSIZE")
                cut_x, cut_y = float(words[at + 1]) / units, float(words[at + 2]) / units
                at = words.index("CUTSPACING")
                space_x, space_y = float(words[at + 1]) / units, float(words[at + 2]) / units
                at = words.index("ENCLOSURE")
                enclosure = [float(word) / units for word in words[at + 1:at + 5]]
                offset = [0.0, 0.0]
                if "OFFSET" in words:
                    at = words.index("OFFSET")
                    offset = [float(words[at + 1]) / units, float(words[at + 2]) / units]
                span_x = columns * cut_x + (columns - 1) * space_x
                span_y = rows * cut_y + (rows - 1) * space_y
                shapes = []
                for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offset), (top, enclosure[2:4], offset)):
                    shapes.append((layer, (ox - span_x / 2 - ex, oy - span_y / 2 - ey, ox + span_x / 2 + ex, oy + span_y / 2 + ey)))
                kinds[name] = (cut, rows * columns, cut_x * cut_y, shapes)
            else:
                rects = re.findall(r"\+\s*(?:RECT\s+)?(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                shapes = [(layer, tuple(int(value) / units for value in (x0, y0, x1, y1))) for layer, x0, y0, x1, y1 in rects]
                kinds[name] = ("", 0, 0.0, [(layer, (min(r[0], r[2]), min(r[1], r[3]), max(r[0], r[2]), max(r[1], r[3])))
                                            for layer, r in shapes])
        return kinds

    def read_components(self, text, units, macros):
        placed = {}
        pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
        for entry in self.section(text, "COMPONENTS").split(";"):
            match = pattern.search(entry)
            if match and match.group(2) in macros:
                placed[match.group(1)] = (match.group(2), (int(match.group(3)) / units, int(match.group(4)) / units),
                                          match.group(5))
        return placed

    def add_shape(self, net, layer, rect):
        index = len(self.shapes[(net, layer)])
        self.shapes[(net, layer)].append(rect)
        for key in self.keys(rect):
            self.bins[(net, layer, key)].append(index)

    @staticmethod
    def keys(rect):
        for bx in range(math.floor(rect[0] / BIN_UM), math.floor(rect[2] / BIN_UM) + 1):
            for by in range(math.floor(rect[1] / BIN_UM), math.floor(rect[3] / BIN_UM) + 1):
                yield bx, by

    def read_special_nets(self, text, units, components, macros):
        for entry in self.section(text, "SPECIALNETS").split(";"):
            words = entry.replace("(", " ( ").replace(")", " ) ").split()
            if not words or words[0] != "-":
                continue
            net = words[1]
            use = re.search(r"\+\s*USE\s+(\w+)", entry)
            self.uses[net] = use.group(1) if use else ""

            # macro pins joined to the net
            header = entry.split("+")[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header):
                chosen = components.values() if instance == "*" else [components[instance]] if instance in components else []
                for master, origin, orient in chosen:
                    size, pins = macros[master]
                    for layer, rect in pins.get(pin, []):
                        self.add_shape(net, layer, place(rect, orient, size, origin))

            # wires and vias, path by path
            for path in re.split(r"\+\s*ROUTED|\bNEW\b", entry)[1:]:
                tokens = path.replace("(", " ( ").replace(")", " ) ").split()
                if len(tokens) < 2:
                    continue
                layer, width = tokens[0], int(tokens[1]) / units
                points = []
                index = 2
                while index < len(tokens):
                    if tokens[index] == "(":
                        x = points[-1][0] if tokens[index + 1] == "*" else int(tokens[index + 1]) / units
                        y = points[-1][1] if tokens[index + 2] == "*" else int(tokens[index + 2]) / units
                        points.append((x, y))
                        index += 4
                        continue
                    if tokens[index] in self.via_kinds and points:
                        x, y = points[-1]
                        self.vias[net].append((x, y, tokens[index]))
                        for shape_layer, (x0, y0, x1, y1) in self.via_kinds[tokens[index]][3]:
                            self.add_shape(net, shape_layer, (x + x0, y + y0, x + x1, y + y1))
                        self.via_bins[(net, math.floor(x / BIN_UM), math.floor(y / BIN_UM))].append(len(self.vias[net]) - 1)
                    index += 1
                half = width / 2
                for (ax, ay), (bx, by) in zip(points, points[1:]):
                    self.add_shape(net, layer, (min(ax, bx) - half, min(ay, by) - half,
                                                max(ax, bx) + half, max(ay, by) + half))

    def read_pins(self, text, units):
        for entry in self.section(text, "PINS").split(";"):
            net = re.search(r"\+\s*NET\s+(\S+)", entry)
            if not net or net.group(1) not in self.uses:
                continue
            for port in re.split(r"\+\s*PORT", entry):
                layer = re.search(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
                if not layer or not placed:
                    continue
                box = [int(value) / units for value in layer.groups()[1:]]
                size = (0.0, 0.0)
                rect = place((box[0], box[1], box[2], box[3]), placed.group(3), size,
                             (int(placed.group(1)) / units, int(placed.group(2)) / units))
                self.add_shape(net.group(1), layer.group(1), rect)

    def widths(self, net, layer, start, end):
        """Widths of the shapes that carry a segment, narrowest first: across its direction."""
        middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
        key = (math.floor(middle[0] / BIN_UM), math.floor(middle[1] / BIN_UM))
        along_x = abs(end[0] - start[0]) >= abs(end[1] - start[1])
        aligned = []
        others = []
        for index in self.bins.get((net, layer, key), []):
            x0, y0, x1, y1 = self.shapes[(net, layer)][index]
            if not (x0 - TOLERANCE_UM <= middle[0] <= x1 + TOLERANCE_UM and y0 - TOLERANCE_UM <= middle[1] <= y1 + TOLERANCE_UM):
                continue
            if (x1 - x0 >= y1 - y0) == along_x:
                aligned.append(y1 - y0 if along_x else x1 - x0)
            else:
                others.append(min(x1 - x0, y1 - y0))
        return sorted(aligned) or sorted(others)

    def cuts(self, net, cut_layer, points):
        """Cut count and cut area of the via nearest to the segment's nodes, on that cut layer."""
        best = None
        for x, y in points:
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    key = (net, math.floor(x / BIN_UM) + dx, math.floor(y / BIN_UM) + dy)
                    for index in self.via_bins.get(key, []):
                        vx, vy, name = self.vias[net][index]
                        cut, count, area, shapes = self.via_kinds[name]
                        if cut == "":
                            rects = [(r[2] - r[0]) * (r[3] - r[1]) for layer, r in shapes if layer == cut_layer]
                            if not rects:
                                continue
                            count, area = len(rects), min(rects)
                        elif cut != cut_layer:
                            continue
                        # The analysis puts a via's nodes on the wires' centre lines, which can lie
                        # outside a large via array's own landing.
                        reach = REACH_UM + max((math.dist(rect[:2], rect[2:]) / 2 for _, rect in shapes), default=0.0)
                        distance = math.dist((vx, vy), (x, y))
                        if distance <= reach and (best is None or distance < best[0]):
                            best = (distance, count, area)
        if best is None:
            return None
        return best[1], best[2]


def level_folder(folder):
    folder = Path(folder)
    return folder / "ir" if (folder / "ir").is_dir() else folder


def density(name, folder, grid, order, kinds, limits, tech):
    """Worst current against its limit on each layer of each net; returns the worst ratio."""
    files = sorted(folder.glob("*.current.csv"))
    if not files:
        fail(f"{name}: no current files in {folder}")
    worst_ratio = 0.0
    failures = []
    print(f"{name}: current density against {Path(tech).name}")
    print(f"  {'net':<6} {'layer':<10} {'limit':>14} {'segments':>9} {'worst mA':>9} {'of limit':>9}  place (um)")
    for path in files:
        net = path.name[:-len(".current.csv")]
        if net not in grid.uses:
            fail(f"{name}: net {net} of {path.name} is not a special net of the layout")
        worst = {}
        counts = defaultdict(int)
        unmatched = defaultdict(int)
        with open(path) as stream:
            for row in csv.DictReader(stream):
                first, second = row["Node0 Layer"], row["Node1 Layer"]
                start = (float(row["Node0 X location"]), float(row["Node0 Y location"]))
                end = (float(row["Node1 X location"]), float(row["Node1 Y location"]))
                milliamps = abs(float(row["Current"])) * 1e3
                if first == second:
                    layer = first
                    widths = grid.widths(net, layer, start, end)
                    if not widths:
                        unmatched[layer] += 1
                        continue
                    if layer not in limits:
                        fail(f"{name}: {layer} has no DCCURRENTDENSITY in the technology LEF")
                    allowed = limits[layer].at(widths[0]) * widths[0]
                else:
                    low, high = sorted((order.index(first), order.index(second)))
                    between = [layer for layer in order[low + 1:high] if kinds.get(layer) == "CUT"]
                    if len(between) != 1:
                        fail(f"{name}: a segment joins {first} and {second}, which no single cut layer joins")
                    layer = between[0]
                    found = grid.cuts(net, layer, (start, end))
                    if found is None:
                        unmatched[layer] += 1
                        continue
                    if layer not in limits:
                        fail(f"{name}: {layer} has no DCCURRENTDENSITY in the technology LEF")
                    count, area = found
                    allowed = limits[layer].at(area) * count
                counts[layer] += 1
                ratio = milliamps / allowed
                if layer not in worst or ratio > worst[layer][0]:
                    worst[layer] = (ratio, milliamps, end)
        for layer in sorted(counts, key=order.index):
            ratio, milliamps, place_at = worst[layer]
            unit = "mA/um" if kinds.get(layer) == "ROUTING" else "mA/cut"
            print(f"  {net:<6} {layer:<10} {limits[layer].describe() + ' ' + unit:>14} {counts[layer]:>9} "
                  f"{milliamps:>9.4f} {100 * ratio:>8.1f}%  ({place_at[0]:.2f}, {place_at[1]:.2f})")
            worst_ratio = max(worst_ratio, ratio)
            if ratio > 1.0:
                failures.append(f"{name} {net} {layer} at {100 * ratio:.0f}% of its limit")
        for layer, count in unmatched.items():
            failures.append(f"{name} {net}: {count} segments on {layer} lie on no shape of the layout")
    return worst_ratio, failures


def drops(folder, grid, supply):
    """Worst static drop of each net, in volts, overall and by instance."""
    found = {}
    for path in sorted(folder.glob("*.voltage.csv")):
        net = path.name[:-len(".voltage.csv")]
        nominal = 0.0 if grid.uses.get(net) == "GROUND" else supply
        by_instance = {}
        with open(path) as stream:
            for row in csv.DictReader(stream):
                instance = row["Instance"].replace("\\", "")
                value = abs(float(row["Voltage"]) - nominal)
                by_instance[instance] = max(value, by_instance.get(instance, 0.0))
        if not by_instance:
            fail(f"{path} holds no voltages")
        found[net] = by_instance
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "RUN", "DEF"),
                        help="a level: its sign-off run folder (or its ir folder) and the DEF that was analysed")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="LEFs of the macros and blocks in the DEFs")
    parser.add_argument("--tech-lef", default=str(TECH_LEF))
    parser.add_argument("--supply", type=float, required=True, help="supply of the analysed corner, volts")
    parser.add_argument("--share", type=float, default=1.0, help="each level's share of the drop, percent")
    parser.add_argument("--stack", nargs=3, metavar=("TOP", "BLOCK", "INSTANCES"),
                        help="add the block's own drop to the top's drop at the block's instances")
    parser.add_argument("--total", type=float, default=2.0, help="limit of the added drop, percent")
    arguments = parser.parse_args()

    order, kinds, limits = read_tech(arguments.tech_lef)
    macros = read_macros(arguments.macro_lef)
    failures = []
    worst_ratio = 0.0
    levels = {}
    for name, run, def_path in arguments.level:
        folder = level_folder(run)
        if not Path(def_path).exists():
            fail(f"{name}: no layout {def_path}")
        grid = Grid(def_path, macros)
        ratio, missed = density(name, folder, grid, order, kinds, limits, arguments.tech_lef)
        worst_ratio = max(worst_ratio, ratio)
        failures += missed
        levels[name] = drops(folder, grid, arguments.supply)

    print(f"static drop at {arguments.supply:g} V, each level's share {arguments.share:g}% (judged by sign-off)")
    for name, nets in levels.items():
        for net, by_instance in nets.items():
            instance, value = max(by_instance.items(), key=lambda item: item[1])
            print(f"  {name:<16} {net:<6} {1e3 * value:8.2f} mV {100 * value / arguments.supply:6.3f}%  at {instance}")
    if arguments.stack:
        top, block, pattern = arguments.stack
        if top not in levels or block not in levels:
            fail(f"--stack names {top} and {block}, which are not both levels")
        print(f"added drop, {top} at {pattern} and {block} inside, limit {arguments.total:g}%")
        for net, by_instance in levels[top].items():
            at_blocks = {instance: value for instance, value in by_instance.items() if fnmatch.fnmatch(instance, pattern)}
            if not at_blocks:
                failures.append(f"{top} {net}: no voltage at an instance named {pattern}")
                continue
            if net not in levels[block]:
                failures.append(f"{block}: no voltage file for {net}")
                continue
            instance, outside = max(at_blocks.items(), key=lambda item: item[1])
            inside = max(levels[block][net].values())
            total = 100 * (outside + inside) / arguments.supply
            print(f"  {net:<6} {1e3 * outside:7.2f} mV at {instance} + {1e3 * inside:7.2f} mV inside = {total:6.3f}%")
            print(f"FIGURE stacked_drop_pct_{net} {total:.3f}")
            if total > arguments.total:
                failures.append(f"{net} drops {total:.2f}% through {top} and {block}, over {arguments.total:g}%")

    print(f"FIGURE current_density_of_limit_pct {100 * worst_ratio:.1f}")
    if failures:
        fail("; ".join(failures))
    print(f"PASS check_power: every grid segment within its DC limit (worst {100 * worst_ratio:.1f}%)"
          + (", added drop within its limit" if arguments.stack else ""))


if __name__ == "__main__":
    main()
