#!/usr/bin/env python3
"""DC electromigration of the supply grids, from the sign-off command's static currents.

Each record of NET.current.csv joins two nodes and carries a current in amperes. Records on one
layer are wire segments; their width is that of the DEF's special wire that covers both nodes.
Records between layers are vias; their cut count is that of the DEF's via that holds the node.
A segment or via that the DEF does not describe is judged at the layer's minimum width, or as a
single cut, which can only overstate its density. The limits are DCCURRENTDENSITY AVERAGE of the
technology LEF, in mA per um of width for routing layers and in mA per cut for cut layers.
"""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

BIN_UM = 20.0


def read_lef(path):
    layers = []
    kinds = {}
    widths = {}
    limits = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "LAYER" and len(words) == 2 and name is None:
                name = words[1]
                layers.append(name)
            elif name is None:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
            elif words[0] == "TYPE":
                kinds[name] = words[1].rstrip(";")
            elif re.match(r"^\s*WIDTH\s+[0-9.]+\s*;", line):
                widths[name] = float(words[1])
            elif words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
                limits[name] = float(words[2].rstrip(";"))
    order = [layer for layer in layers if kinds.get(layer) in ("ROUTING", "CUT")]
    return order, kinds, widths, limits


def def_statements(path, section):
    inside = False
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == section:
                inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                return
            if not inside:
                continue
            for word in words:
                statement.append(word)
                if word == ";":
                    yield statement
                    statement = []


def read_def(path, net_name):
    units = 1000.0
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
                break

    vias = {}
    for words in def_statements(path, "VIAS"):
        if words[0] != "-":
            continue
        name = words[1]
        fields = {}
        index = 2
        while index < len(words):
            if words[index] == "+":
                key = words[index + 1]
                values = []
                index += 2
                while index < len(words) and words[index] not in ("+", ";"):
                    values.append(words[index])
                    index += 1
                fields[key] = values
            else:
                index += 1
        if "CUTSIZE" not in fields:
            continue
        cut = [float(value) / units for value in fields["CUTSIZE"]]
        spacing = [float(value) / units for value in fields.get("CUTSPACING", ["0", "0"])]
        enclosure = [float(value) / units for value in fields.get("ENCLOSURE", ["0"] * 4)]
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        width = columns * cut[0] + (columns - 1) * spacing[0]
        height = rows * cut[1] + (rows - 1) * spacing[1]
        vias[name] = {
            "cut_layer": fields["LAYERS"][1],
            "cuts": rows * columns,
            "half": (width / 2 + max(enclosure[0], enclosure[2]), height / 2 + max(enclosure[1], enclosure[3])),
        }

    wires = []
    placed = []
    for words in def_statements(path, "SPECIALNETS"):
        if words[0] != "-" or words[1] != net_name:
            continue
        index = 0
        while index < len(words):
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(words):
                layer = words[index + 1]
                width = float(words[index + 2]) / units
                index += 3
                points = []
                while index < len(words) and words[index] not in ("NEW", ";") and not (
                        words[index] == "+" and words[index + 1] in ("USE", "WEIGHT", "SOURCE")):
                    if words[index] == "(":
                        x, y = words[index + 1], words[index + 2]
                        last = points[-1] if points else (0.0, 0.0)
                        point = (last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units)
                        points.append(point)
                        index = words.index(")", index) + 1
                    elif words[index] in vias:
                        placed.append((words[index], points[-1]))
                        index += 1
                    else:
                        index += 1
                for start, end in zip(points, points[1:]):
                    if width > 0:
                        wires.append((layer, width, start, end))
            else:
                index += 1
    return wires, placed, vias


class WireIndex:
    def __init__(self, wires):
        self.bins = defaultdict(list)
        for layer, width, start, end in wires:
            half = width / 2
            box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                   max(start[0], end[0]) + half, max(start[1], end[1]) + half)
            for column in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
                for row in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                    self.bins[(layer, column, row)].append((box, start, end, width))

    def width(self, layer, first, second):
        """Narrowest wire that holds both nodes along its length, or None."""
        found = None
        for box, start, end, width in self.bins[(layer, int(first[0] // BIN_UM), int(first[1] // BIN_UM))]:
            if not all(box[0] - 1e-3 <= point[0] <= box[2] + 1e-3 and box[1] - 1e-3 <= point[1] <= box[3] + 1e-3
                       for point in (first, second)):
                continue
            along_x = start[1] == end[1]
            if (along_x and first[1] != second[1]) or (not along_x and start[0] == end[0] and first[0] != second[0]):
                continue
            found = width if found is None else min(found, width)
        return found


class ViaIndex:
    def __init__(self, placed, vias):
        self.bins = defaultdict(list)
        for number, (name, (x, y)) in enumerate(placed):
            via = vias[name]
            self.bins[(via["cut_layer"], int(x // BIN_UM), int(y // BIN_UM))].append((number, x, y, via))

    def find(self, cut_layer, point):
        """Nearest via of the cut layer whose metal holds the point."""
        best = None
        column, row = int(point[0] // BIN_UM), int(point[1] // BIN_UM)
        for step_x in (-1, 0, 1):
            for step_y in (-1, 0, 1):
                for number, x, y, via in self.bins[(cut_layer, column + step_x, row + step_y)]:
                    if abs(point[0] - x) > via["half"][0] + 1e-3 or abs(point[1] - y) > via["half"][1] + 1e-3:
                        continue
                    distance = math.hypot(point[0] - x, point[1] - y)
                    if best is None or distance < best[0]:
                        best = (distance, number, via)
        return best


def check(level, net, def_path, current_path, lef):
    order, kinds, widths, limits = lef
    wires, placed, vias = read_def(def_path, net)
    if not wires:
        raise ValueError(f"{def_path} has no special wires of {net}")
    wire_index = WireIndex(wires)
    via_index = ViaIndex(placed, vias)

    worst = {}
    guessed = defaultdict(int)
    counted = defaultdict(int)
    via_currents = defaultdict(float)
    via_records = {}

    def judge(layer, ratio, current, where, size):
        counted[layer] += 1
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, current, where, size)

    with open(current_path) as text:
        rows = csv.reader(text)
        header = next(rows)
        if len(header) != 7 or "Current" not in header[6]:
            raise ValueError(f"{current_path}: unexpected columns {header}")
        for record in rows:
            first_layer, second_layer = record[0], record[3]
            first = (float(record[1]), float(record[2]))
            second = (float(record[4]), float(record[5]))
            current = abs(float(record[6])) * 1e3
            if first_layer == second_layer:
                if first_layer not in limits:
                    raise ValueError(f"{first_layer} carries current and has no DCCURRENTDENSITY")
                width = wire_index.width(first_layer, first, second)
                if width is None:
                    width = widths[first_layer]
                    guessed[first_layer] += 1
                judge(first_layer, current / (limits[first_layer] * width), current, first, f"{width:g} um")
                continue
            low, high = sorted((first_layer, second_layer), key=order.index)
            low_point, high_point = (first, second) if low == first_layer else (second, first)
            for cut_layer in order[order.index(low) + 1:order.index(high)]:
                if kinds[cut_layer] != "CUT":
                    continue
                if cut_layer not in limits:
                    raise ValueError(f"{cut_layer} carries current and has no DCCURRENTDENSITY")
                match = via_index.find(cut_layer, low_point) or via_index.find(cut_layer, high_point)
                if match is None:
                    guessed[cut_layer] += 1
                    judge(cut_layer, current / limits[cut_layer], current, low_point, "1 cut")
                    continue
                number, via = match[1], match[2]
                via_currents[number] += current
                via_records[number] = (cut_layer, via, low_point)

    # The solver may split one via array over several records, so an array carries their sum.
    for number, current in via_currents.items():
        cut_layer, via, point = via_records[number]
        judge(cut_layer, current / (limits[cut_layer] * via["cuts"]), current, point, f"{via['cuts']} cuts")

    rows = []
    for layer in sorted(worst, key=order.index):
        ratio, current, where, size = worst[layer]
        rows.append([level, net, layer, str(counted[layer]), str(guessed[layer]), f"{current:.4f}", size,
                     f"{limits[layer]:g}", f"{ratio:.3f}", f"({where[0]:.2f}, {where[1]:.2f})"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--check", nargs=4, action="append", required=True,
                        metavar=("LEVEL", "NET", "DEF", "CURRENT_CSV"))
    arguments = parser.parse_args()

    errors = []
    rows = []
    try:
        lef = read_lef(arguments.lef)
    except OSError as error:
        lef = None
        errors.append(f"cannot read {arguments.lef}: {error}")
    if lef and not lef[3]:
        errors.append(f"{arguments.lef} gives no DCCURRENTDENSITY")
    for level, net, def_path, current_path in arguments.check:
        if errors:
            break
        try:
            found = check(level, net, def_path, current_path, lef)
        except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
            errors.append(f"{level} {net}: cannot be checked: {error}")
            continue
        if not found:
            errors.append(f"{level} {net}: no current records")
        rows.extend(found)
        for row in found:
            if float(row[8]) > 1.0:
                errors.append(f"{level} {net} {row[2]}: {row[5]} mA through {row[6]} at {row[9]}, "
                              f"{row[8]} of the limit")

    header = ["level", "net", "layer", "records", "at minimum", "worst mA", "size", "limit", "ratio", "at (um)"]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print("limits in mA per um of width for wires and per cut for vias; 'at minimum' counts the records "
          "that the DEF does not describe, judged at the layer's minimum width or as one cut")
    for error in errors:
        print(f"EM ERROR {error}")
    print(f"EM {'FAIL' if errors else 'PASS'}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
