"""Write a damaged copy of one hand-off view, for the fault cases of the hand-off checks."""

import argparse
import re
import sys


def lef_outline(text):
    match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not match:
        sys.exit("damage: no SIZE in the LEF")
    return float(match.group(1)), float(match.group(2))


def pin_to_north(text, pin):
    """Every shape of one pin moves to the middle of the north edge."""
    width, height = lef_outline(text)
    block = re.search(rf"^\s*PIN {re.escape(pin)}\n(.*?)^\s*END {re.escape(pin)}\n", text, re.M | re.S)
    if not block:
        sys.exit(f"damage: no pin {pin}")
    rect = f"RECT  {width / 2:.2f} {height - 0.72:.2f} {width / 2 + 0.2:.2f} {height:.2f} ;"
    moved = re.sub(r"RECT\s+[^;]*;", rect, block.group(0))
    return text.replace(block.group(0), moved)


def obstruction_in_keepout(text, layer):
    """One obstruction on a layer reaches into the north-east keep-out."""
    width, height = lef_outline(text)
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\n", text, re.M | re.S)
    if not obstruction:
        sys.exit("damage: no OBS in the LEF")
    heading = re.search(rf"^(\s*)LAYER {re.escape(layer)} ;\n", obstruction.group(0), re.M)
    if not heading:
        sys.exit(f"damage: no obstruction on {layer}")
    rect = f"{heading.group(1)} RECT  {width * 0.9:.2f} {height * 0.9:.2f} {width * 0.95:.2f} {height * 0.95:.2f} ;\n"
    damaged = obstruction.group(0).replace(heading.group(0), heading.group(0) + rect, 1)
    return text.replace(obstruction.group(0), damaged)


def obstruction_dropped(text, layer):
    """The obstruction of one layer is left out."""
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\n", text, re.M | re.S)
    if not obstruction:
        sys.exit("damage: no OBS in the LEF")
    damaged, count = re.subn(rf"^\s*LAYER {re.escape(layer)} ;\n(\s*RECT[^\n]*\n)+", "",
                             obstruction.group(0), flags=re.M)
    if count != 1:
        sys.exit(f"damage: no obstruction on {layer}")
    return text.replace(obstruction.group(0), damaged)


def arc_shifted(text, pin, timing_type, delta):
    """Every value of one check arc of one pin moves by delta."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"damage: no pin {pin}")
    arc = re.compile(rf"timing\(\)\s*\{{[^{{}}]*timing_type\s*:\s*{timing_type}\s*;(?:[^{{}}]*\{{[^{{}}]*\}})*[^{{}}]*\}}",
                     re.S)
    match = arc.search(text, start)
    if not match or text.find("pin(", start + 1, match.start()) >= 0:
        sys.exit(f"damage: pin {pin} has no {timing_type} arc")

    def shift(values):
        numbers = [f"{float(number) + delta:.5f}" for number in values.group(1).split(",")]
        return f'"{",".join(numbers)}"'

    damaged = re.sub(r'"([-0-9.,e]+)"', shift, match.group(0))
    return text[:match.start()] + damaged + text[match.end():]


def pins_swapped(text, pin):
    """Two instances trade the nets on one pin of the same name."""
    connections = list(re.finditer(rf"\.{re.escape(pin)}\(([^()]+)\)", text))
    for first in connections:
        for second in connections[1:8]:
            if second.start() > first.start() and second.group(1) != first.group(1):
                return (text[:first.start()] + f".{pin}({second.group(1)})" + text[first.end():second.start()]
                        + f".{pin}({first.group(1)})" + text[second.end():])
    sys.exit(f"damage: no two connections of pin {pin} to swap")


def net_dropped(text):
    """The first net with a load loses its parasitics."""
    for match in re.finditer(r"^\*D_NET .*?^\*END\n", text, re.M | re.S):
        connections = re.search(r"^\*CONN\n(.*?)^\*(?:CAP|RES|END)", match.group(0), re.M | re.S)
        if connections and len(connections.group(1).strip().splitlines()) >= 2:
            return text[:match.start()] + text[match.end():]
    sys.exit("damage: no net with a load in the SPEF")


def unchanged(text):
    """The view as it is, to stand in for another, such as one corner's model for another's."""
    return text


def port_renamed(text, port):
    """One port name in the constraints is misspelled."""
    damaged, count = re.subn(rf"\b{re.escape(port)}\b", f"{port}_x", text, count=1)
    if count != 1:
        sys.exit(f"damage: no {port} in the constraints")
    return damaged


DAMAGES = {
    "pin-to-north": lambda text, argument: pin_to_north(text, argument),
    "obstruction-in-keepout": lambda text, argument: obstruction_in_keepout(text, argument),
    "obstruction-dropped": lambda text, argument: obstruction_dropped(text, argument),
    "arc-shifted": lambda text, argument: arc_shifted(text, *argument.split(":")[:2], float(argument.split(":")[2])),
    "pins-swapped": lambda text, argument: pins_swapped(text, argument),
    "net-dropped": lambda text, argument: net_dropped(text),
    "port-renamed": lambda text, argument: port_renamed(text, argument),
    "unchanged": lambda text, argument: unchanged(text),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=sorted(DAMAGES))
    parser.add_argument("argument")
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()
    with open(args.source) as stream:
        text = stream.read()
    damaged = DAMAGES[args.kind](text, args.argument)
    if damaged == text and args.kind != "unchanged":
        sys.exit(f"damage: {args.kind} changed nothing")
    with open(args.copy, "w") as stream:
        stream.write(damaged)
    print(f"damage: {args.kind} {args.argument} in {args.copy}")


if __name__ == "__main__":
    main()
