#!/usr/bin/env python3
"""Antenna results of the stricter deck, and a top's layout with an exposed port wire."""
import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree


def report(database):
    root = ElementTree.parse(database).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None or len(categories) == 0:
        print(f"ANTENNA ERROR {database}: no rule categories, the deck did not run")
        return 1
    counts = collections.Counter(item.find("category").text.strip("'") for item in items)
    print(f"{len(categories)} rules checked")
    for rule, count in sorted(counts.items()):
        print(f"{rule:20s} {count}")
    if counts:
        print(f"ANTENNA FAIL: {sum(counts.values())} violations")
        return 1
    print("ANTENNA PASS: no violation")
    return 0


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def layer_shapes(text, layer, skip_net):
    """Boxes of every routed segment on layer of the nets and supply nets other than skip_net."""
    boxes = []
    for section in re.findall(r"^(?:SPECIALNETS|NETS) \d+ ;(.*?)^END (?:SPECIALNETS|NETS)", text, re.M | re.S):
        for block in re.findall(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
            if block[0] == skip_net:
                continue
            for width, rest in re.findall(rf"(?:ROUTED|NEW) {layer} (\d+)?([^\n]*)", block[1]):
                half = int(width) // 2 if width else 100
                points = []
                for point in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
                    previous = points[-1] if points else None
                    if previous is None and "*" in point:
                        continue
                    points.append((previous[0] if point[0] == "*" else int(point[0]),
                                   previous[1] if point[1] == "*" else int(point[1])))
                for start, end in zip(points, points[1:]):
                    boxes.append((min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                  max(start[0], end[0]) + half, max(start[1], end[1]) + half))
    return boxes


def extend_port(source, target, port, length):
    text = open(source).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    pin = re.search(rf"^\s*- {re.escape(port)} \+ NET (\S+) [^;]*?\+ LAYER (\S+) [^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                    text, re.M)
    if pin is None:
        print(f"no placed pin {port} in {source}")
        return 1
    net, layer, x, y = pin.group(1), pin.group(2), int(pin.group(3)), int(pin.group(4))
    routed = re.compile(rf"^(\s*- {re.escape(net)} \([^;]*?\n\s*\+ ROUTED [^\n]*\n)", re.M)
    block = re.search(rf"^\s*- {re.escape(net)} \([^;]*;", text, re.M)
    if routed.search(text) is None or block is None:
        print(f"no routed net {net} in {source}")
        return 1

    # The wire goes on the net's highest routed layer, from the point of that layer's wire
    # nearest the die's edge. Only there does it join the net's gates while its own layer is
    # made, which is when the deck counts it; the pin shape itself is not metal in the layout.
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    wires = {}
    for name, rest in re.findall(r"(?:ROUTED|NEW) (\S+) ([^\n]*)", block.group(0)):
        if name not in order:
            continue
        last = None
        for point in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
            if last is None and "*" in point:
                continue
            here = (int(last[0]) if point[0] == "*" else int(point[0]),
                    int(last[1]) if point[1] == "*" else int(point[1]))
            wires.setdefault(name, []).append(here)
            last = here
    if not wires:
        print(f"no wire of {net} in {source}")
        return 1
    def edge_distance(point):
        return min(point[0] - die[0], die[2] - point[0], point[1] - die[1], die[3] - point[1])

    # The wire leaves the die across the nearest edge that it can reach without crossing a shape
    # of another net on its layer; a supply shape on the way would join the net to diffusion.
    # The points of the layer's wire are tried from the one nearest the die's edge on, and a
    # lower layer of the net only where the highest has no free way. The thick top metals come
    # last, because their ratios are loose enough that 1 mm on TopMetal1 broke no rule on the
    # derivative's top. The twin's verdict shows whether the wire was counted.
    distance = int(length * units)
    margin = units // 5
    exits = []
    for layer in sorted(wires, key=lambda name: (name.startswith("TopMetal"), -order.index(name))):
        obstacles = layer_shapes(text, layer, net)
        for x, y in sorted(set(wires[layer]), key=edge_distance):
            for gap, edge, segment in [
                (x - die[0], (die[0], y - margin, x, y + margin), f"( {x} {y} ) ( {x - distance} * )"),
                (die[2] - x, (x, y - margin, die[2], y + margin), f"( {x} {y} ) ( {x + distance} * )"),
                (y - die[1], (x - margin, die[1], x + margin, y), f"( {x} {y} ) ( * {y - distance} )"),
                (die[3] - y, (x - margin, y, x + margin, die[3]), f"( {x} {y} ) ( * {y + distance} )"),
            ]:
                if not any(overlap(edge, box) for box in obstacles):
                    exits.append((gap, segment))
            if exits:
                break
        if exits:
            break
    if not exits:
        print(f"{net}: no free way off the die from any point of its wire")
        return 1
    segment = min(exits)[1]
    text = routed.sub(lambda match: f"{match.group(1)}      NEW {layer} {segment}\n", text, count=1)
    open(target, "w").write(text)
    print(f"{net}: {length} um of {layer} added at {x / units:.2f} {y / units:.2f}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    reading = commands.add_parser("report")
    reading.add_argument("database")
    extending = commands.add_parser("extend")
    extending.add_argument("source")
    extending.add_argument("target")
    extending.add_argument("--port", required=True)
    extending.add_argument("--length", type=float, required=True, help="um")
    arguments = parser.parse_args()
    if arguments.command == "report":
        return report(arguments.database)
    return extend_port(arguments.source, arguments.target, arguments.port, arguments.length)


if __name__ == "__main__":
    sys.exit(main())
