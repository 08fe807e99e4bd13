#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal


def fail(message):
    print(f"pin_compare: {message}", file=sys.stderr)
    sys.exit(2)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_header(lines, path):
    design = units = None
    for line in lines:
        words = line.split()
        if words[:1] == ["DESIGN"] and len(words) == 3:
            design = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 5:
            units = int(words[3])
        elif words[:1] == ["COMPONENTS"]:
            break
    if design is None:
        fail(f"{path} has no DESIGN line")
    if not units:
        fail(f"{path} has no UNITS line")
    return design, units


def pin_statements(lines, path):
    count = None
    text = []
    found = []
    for line in lines:
        words = line.split()
        if count is None:
            if words[:1] == ["PINS"]:
                if len(words) != 3 or not words[1].isdigit():
                    fail(f"{path}: unread PINS line: {line.strip()}")
                count = int(words[1])
            continue
        if words[:2] == ["END", "PINS"]:
            break
        text += words
        if text and text[-1] == ";":
            found.append(text)
            text = []
    else:
        fail(f"{path} has no PINS section" if count is None else f"{path}: the PINS section has no end")
    if text:
        fail(f"{path}: unread pin: {' '.join(text)[:120]}")
    if len(found) != count:
        fail(f"{path}: the PINS section declares {count} pins and holds {len(found)}")
    return found


def read_pin(words, path):
    unread = f"{path}: unread pin: {' '.join(words)[:120]}"
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        fail(unread)
    name = words[1]
    net = direction = None
    ports = []
    port = None
    i = 2
    end = len(words) - 1
    while i < end:
        if words[i] != "+" or i + 1 >= end:
            fail(unread)
        key = words[i + 1]
        i += 2
        if key in ("NET", "DIRECTION", "USE") and i < end:
            if key == "NET":
                net = words[i]
            elif key == "DIRECTION":
                direction = words[i]
            i += 1
        elif key == "SPECIAL":
            pass
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
        elif key == "LAYER":
            box = words[i + 1:i + 9]
            if len(box) != 8 or box[0::4] != ["(", "("] or box[3::4] != [")", ")"]:
                fail(unread)
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            try:
                rectangle = tuple(int(box[k]) for k in (1, 2, 5, 6))
            except ValueError:
                fail(unread)
            port["shapes"].append((words[i], rectangle))
            i += 9
        elif key in ("FIXED", "PLACED", "COVER"):
            point = words[i:i + 5]
            if len(point) != 5 or point[0] != "(" or point[3] != ")" or port is None or port["place"] is not None:
                fail(unread)
            try:
                port["place"] = (int(point[1]), int(point[2]), point[4])
            except ValueError:
                fail(unread)
            i += 5
        else:
            fail(unread)
    if net is None or direction is None or not ports:
        fail(unread)
    shapes = []
    for port in ports:
        if not port["shapes"] or port["place"] is None:
            fail(f"{path}: pin {name} has a port without a shape or a place")
        x, y, orientation = port["place"]
        shapes += [(layer, rectangle, (x, y), orientation) for layer, rectangle in port["shapes"]]
    return name, net, direction, shapes


def read_def(path, level):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    design, units = read_header(lines, path)
    if design != level:
        fail(f"{path} holds the design {design}, not {level}")
    scale = Decimal(units)

    pins = {}
    for words in pin_statements(lines, path):
        name, net, direction, shapes = read_pin(words, path)
        if name in pins:
            fail(f"{path}: pin {name} is listed twice")
        pins[name] = (net, direction, sorted(
            (layer, tuple(Decimal(v) / scale for v in rectangle), tuple(Decimal(v) / scale for v in place), orientation)
            for layer, rectangle, place, orientation in shapes))
    if not pins:
        fail(f"{path} has no pins")
    return pins


def microns(value):
    if value != round(value, 3):
        fail(f"{value} um cannot be written in whole nanometres")
    return f"{value:.3f}"


def reference_lines(level, pins):
    for name in sorted(pins, key=natural):
        net, direction, shapes = pins[name]
        for layer, rectangle, place, orientation in shapes:
            yield " ".join([level, name, net, direction, layer, *map(microns, rectangle), *map(microns, place),
                            orientation])


def read_reference(path, level, required=True):
    pins = {}
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 12:
            fail(f"{path}:{number}: unread line: {line.strip()}")
        if words[0] != level:
            continue
        name, net, direction, layer = words[1:5]
        try:
            numbers = [Decimal(word) for word in words[5:11]]
        except ArithmeticError:
            fail(f"{path}:{number}: unread line: {line.strip()}")
        entry = pins.setdefault(name, (net, direction, []))
        if entry[:2] != (net, direction):
            fail(f"{path}:{number}: pin {name} changes its net or direction")
        entry[2].append((layer, tuple(numbers[0:4]), tuple(numbers[4:6]), words[11]))
    if not pins and required:
        fail(f"{path} has no pins of the level {level}")
    for entry in pins.values():
        entry[2].sort()
    return pins


def size(rectangle):
    return (rectangle[2] - rectangle[0], rectangle[3] - rectangle[1])


def kind(found, expected):
    if {shape[0] for shape in found} != {shape[0] for shape in expected}:
        return "layer"
    if sorted(size(shape[1]) for shape in found) != sorted(size(shape[1]) for shape in expected):
        return "size"
    return "moved"


def shape_text(shape):
    layer, rectangle, place, orientation = shape
    low_x, low_y, high_x, high_y = (f"{value:.3f}" for value in rectangle)
    return f"{layer} ( {low_x} {low_y} ) ( {high_x} {high_y} ) at ( {place[0]:.3f} {place[1]:.3f} ) {orientation}"


def compare(level, pins, reference, changes=None, changes_path=""):
    counts = {"moved": 0, "layer": 0, "size": 0, "net": 0, "missing": 0, "extra": 0}
    listed = 0
    # A pin listed as changed must have the listed shapes in place of the reference's, and a
    # listed pin that has the reference's shapes is itself an error, so that no row outlives its
    # change.
    for name in sorted(changes or {}, key=natural):
        if name not in reference:
            counts["extra"] += 1
            print(f"extra {level} {name}: listed in {changes_path} but not a pin of the reference")
            continue
        if name in pins and pins[name] == reference[name]:
            counts["moved"] += 1
            print(f"listed {level} {name}: as in the reference, so its rows in {changes_path} must go")
            continue
        if name in pins and pins[name] == changes[name]:
            listed += 1
            print(f"changed {level} {name}: as listed in {changes_path}")
        reference = dict(reference)
        reference[name] = changes[name]
    for name in sorted(set(pins) | set(reference), key=natural):
        if name not in pins:
            counts["missing"] += 1
            net, direction, shapes = reference[name]
            print(f"missing {level} {name}: {net} {direction}, {shape_text(shapes[0])}")
            continue
        if name not in reference:
            counts["extra"] += 1
            net, direction, shapes = pins[name]
            print(f"extra {level} {name}: {net} {direction}, {shape_text(shapes[0])}")
            continue
        net, direction, shapes = pins[name]
        found = shapes
        expected_net, expected_direction, expected = reference[name]
        if (net, direction) != (expected_net, expected_direction):
            counts["net"] += 1
            print(f"net {level} {name}: {net} {direction}, reference {expected_net} {expected_direction}")
            continue
        if found == expected:
            continue
        difference = kind(found, expected)
        counts[difference] += 1
        shift = ""
        if difference == "moved" and len(found) == len(expected) == 1:
            dx = found[0][2][0] - expected[0][2][0]
            dy = found[0][2][1] - expected[0][2][1]
            shift = f" by ( {dx:+.3f} {dy:+.3f} ) um"
        print(f"{difference} {level} {name}{shift}")
        for shape in expected:
            if shape not in found:
                print(f"    reference {shape_text(shape)}")
        for shape in found:
            if shape not in expected:
                print(f"    found     {shape_text(shape)}")

    differ = sum(counts.values())
    total = len(set(pins) | set(reference))
    print(f"pin_compare {level}: {differ} of {total} pins differ from the reference ({counts['moved']} moved, "
          f"{counts['layer'] + counts['size']} on another layer or of another size, {counts['net']} on another net "
          f"or direction, {counts['missing']} missing, {counts['extra']} extra), {listed} changed as listed")
    return 1 if differ else 0


def main():
    parser = argparse.ArgumentParser(
        description="Write the pins of routed DEFs as a reference, or compare one level's pins with it.")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="print the reference lines of each LEVEL=DEF")
    write.add_argument("levels", nargs="+", metavar="LEVEL=DEF")
    check = commands.add_parser("compare", help="compare the pins of a level's DEF with the reference")
    check.add_argument("--reference", required=True)
    check.add_argument("--level", required=True)
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--changes", help="pins that differ from the reference by design, in its format")
    args = parser.parse_args()

    if args.command == "write":
        lines = []
        for item in args.levels:
            level, _, path = item.partition("=")
            if not level or not path:
                fail(f"expected LEVEL=DEF, got {item}")
            lines += reference_lines(level, read_def(path, level))
        for line in sorted(lines, key=lambda line: (line.split()[0], natural(line.split()[1]))):
            print(line)
        return 0

    reference = read_reference(args.reference, args.level)
    changes = read_reference(args.changes, args.level, required=False) if args.changes else None
    return compare(args.level, read_def(args.def_file, args.level), reference, changes, args.changes)


if __name__ == "__main__":
    sys.exit(main())
