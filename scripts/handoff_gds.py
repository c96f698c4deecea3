"""Check a block's hand-off GDS against its abstract LEF."""

import argparse
import struct
import sys

import klayout.db as db

# GDS record types
BGNLIB = 0x01
BGNSTR = 0x05


def gds_dates(path):
    """Count the library and structure records whose dates are not zero."""
    dated = 0
    structures = 0
    with open(path, "rb") as stream:
        while True:
            head = stream.read(4)
            if len(head) < 4:
                break
            length, kind = struct.unpack(">HB", head[:3])
            if length < 4:
                sys.exit(f"gds: bad record length {length} in {path}")
            body = stream.read(length - 4)
            if kind in (BGNLIB, BGNSTR):
                if kind == BGNSTR:
                    structures += 1
                if any(struct.unpack(">12h", body[:24])):
                    dated += 1
    return structures, dated


def read_lef(path, macro):
    """Outline, pin rectangles and obstruction rectangles of one macro, by layer, in um."""
    tokens = []
    with open(path) as stream:
        for line in stream:
            tokens.extend(line.split("#")[0].replace(";", " ; ").split())
    size = None
    pins = {}
    obstructions = {}
    position = 0
    inside = False
    section = None
    pin = None
    layer = None
    while position < len(tokens):
        word = tokens[position]
        if word == "MACRO":
            inside = tokens[position + 1] == macro
            position += 2
            continue
        if not inside:
            position += 1
            continue
        if word == "SIZE":
            size = (float(tokens[position + 1]), float(tokens[position + 3]))
            position += 4
        elif word == "PIN":
            section, pin = "pin", tokens[position + 1]
            position += 2
        elif word == "OBS":
            section = "obs"
            position += 1
        elif word == "LAYER" and section in ("pin", "obs"):
            layer = tokens[position + 1]
            position += 2
        elif word == "RECT" and section in ("pin", "obs"):
            values = tokens[position + 1:position + 5]
            if values and values[0] == "MASK":
                values = tokens[position + 3:position + 7]
            rect = tuple(float(value) for value in values)
            target = pins if section == "pin" else obstructions
            target.setdefault(layer, []).append(rect)
            position += 5
        elif word in ("POLYGON", "PATH"):
            sys.exit(f"gds: {word} in {path} is not read by this check")
        elif word == "END" and section == "pin" and position + 1 < len(tokens) and tokens[position + 1] == pin:
            section = None
            position += 2
        elif word == "END" and section == "obs":
            section = None
            position += 1
        elif word == "END" and position + 1 < len(tokens) and tokens[position + 1] == macro:
            break
        else:
            position += 1
    if size is None:
        sys.exit(f"gds: no macro {macro} in {path}")
    return size, pins, obstructions


def read_layer_map(path):
    """GDS layer and datatypes of each LEF layer's drawn and pin shapes, and of the die
    area, and the routing layers, which are those that take LEF obstructions."""
    layers = {}
    routing = set()
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 4 or fields[0].startswith("#"):
                continue
            name, purposes, number, datatype = fields
            purposes = purposes.split(",")
            if any(purpose in ("NET", "SPNET", "PIN", "LEFPIN", "VIA", "ALL") for purpose in purposes):
                layers.setdefault(name, set()).add((int(number), int(datatype)))
            if "LEFOBS" in purposes:
                routing.add(name)
    return layers, routing


def region_of(rects, dbu):
    region = db.Region()
    for x0, y0, x1, y1 in rects:
        region.insert(db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
    region.merge()
    return region


def drawn_in(layout, top, layer_index, area):
    """The top cell's shapes on one layer, flattened, where they overlap an area."""
    found = db.Region()
    for polygon in area.each():
        iterator = db.RecursiveShapeIterator(layout, top, layer_index, polygon.bbox(), True)
        found.insert(iterator)
    found.merge()
    return found & area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--keepout", action="store_true")
    parser.add_argument("--may-cross", nargs="*", default=[], help="layers that may cross the keep-out")
    args = parser.parse_args()

    faults = []
    structures, dated = gds_dates(args.gds)
    if dated:
        faults.append(f"{dated} library or structure records carry a date")

    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"FAIL gds: top cells {' '.join(tops)}, not {args.top}")
    top = layout.top_cell()

    (width, height), pins, obstructions = read_lef(args.lef, args.top)
    outline = db.Region(db.Box(0, 0, round(width / dbu), round(height / dbu)))
    bbox = top.bbox()
    if not outline.bbox().contains(bbox.p1) or not outline.bbox().contains(bbox.p2):
        faults.append(f"layout reaches {bbox.to_s()} dbu, past the outline {width} x {height} um")

    layer_map, routing = read_layer_map(args.map)
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes.setdefault((info.layer, info.datatype), index)

    # every routing layer's shapes within the abstract's obstructions or pins
    checked = []
    for name in sorted(routing):
        cover = region_of(pins.get(name, []) + obstructions.get(name, []), dbu)
        bare = outline - cover
        if bare.is_empty():
            checked.append(name)
            continue
        outside = db.Region()
        for gds_layer in sorted(layer_map[name]):
            if gds_layer in indexes:
                outside += drawn_in(layout, top, indexes[gds_layer], bare)
        outside.merge()
        if not outside.is_empty():
            box = outside.bbox()
            faults.append(f"{name}: {outside.count()} drawn shapes lie outside the abstract's pins and "
                          f"obstructions, first near ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})")
        checked.append(name)

    # keep-out: north-east, a sixth of the width by a quarter of the height
    keepout_note = ""
    if args.keepout:
        keepout = db.Region(db.Box(round(width * 5 / 6 / dbu), round(height * 3 / 4 / dbu),
                                   round(width / dbu), round(height / dbu)))
        allowed = set()
        for name in args.may_cross:
            allowed |= layer_map.get(name, set())
        intruders = []
        for (number, datatype), index in sorted(indexes.items()):
            if (number, datatype) in allowed or number in {info[0] for info in allowed}:
                continue
            found = drawn_in(layout, top, index, keepout)
            if not found.is_empty():
                intruders.append(f"{number}/{datatype}")
        if intruders:
            faults.append(f"shapes in the keep-out on GDS layers {' '.join(intruders)}")
        keepout_note = f", keep-out clear but for {' '.join(args.may_cross)}"

    figures = (f"{args.top}, {structures} structures, bbox {bbox.width() * dbu:.2f} x {bbox.height() * dbu:.2f} um "
               f"in {width} x {height}, {len(checked)} layers within pins and obstructions{keepout_note}")
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"FAIL gds: {len(faults)} faults, first: {faults[0]}; {figures}")
        sys.exit(1)
    print(f"PASS gds: {figures}")


if __name__ == "__main__":
    main()
