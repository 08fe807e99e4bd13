#!/usr/bin/env python3
"""Bound on the static drop and DC current density of the supply pin straps of a partition and its top.

Both sign-off analyses feed a net as ideal over its pins, so the pin layers themselves are in
neither. Each pin strap is solved here as a resistor chain from the layout and the two current maps.
"""

import argparse
import csv
import math
import os
import sys
from collections import defaultdict

TOLERANCE_UM = 0.005
IDEAL_PIN_AMPS = 1e-9
POWER_MISMATCH = 0.10
BIN_UM = 20.0


class InputError(Exception):
    pass


def read_lef(path):
    layers = {}
    vias = {}
    order = []
    layer = None
    via = None
    via_layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if layer is None and via is None:
                if keyword == "LAYER" and len(words) == 2:
                    layer = words[1]
                    layers[layer] = {}
                    order.append(layer)
                elif keyword == "VIA" and len(words) in (2, 3):
                    via = words[1]
                    vias[via] = {"layers": [], "cuts": defaultdict(int)}
                continue
            if keyword == "END" and len(words) >= 2 and words[1] in (layer, via):
                layer = via = via_layer = None
                continue
            if layer is not None:
                fields = layers[layer]
                try:
                    if keyword == "TYPE":
                        fields["type"] = words[1].upper()
                    elif keyword == "RESISTANCE" and len(words) >= 3 and words[1].upper() == "RPERSQ":
                        fields["rpersq"] = float(words[2])
                    elif keyword == "RESISTANCE" and words[1] != ";":
                        fields["resistance"] = float(words[1])
                    elif keyword == "DCCURRENTDENSITY" and words[1].upper() == "AVERAGE":
                        fields["limit"] = float(words[2])
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            else:
                if keyword == "RESISTANCE":
                    vias[via]["resistance"] = float(words[1])
                elif keyword == "LAYER":
                    via_layer = words[1]
                    vias[via]["layers"].append(via_layer)
                elif keyword in ("RECT", "POLYGON") and via_layer is not None:
                    vias[via]["cuts"][via_layer] += 1
    if not layers:
        raise InputError(f"{path}: no layers")
    return {"layers": layers, "order": order, "vias": vias}


def def_sections(path):
    sections = defaultdict(list)
    header = {}
    name = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                    name = words[0]
                elif words[0] in ("DESIGN", "UNITS", "DIEAREA"):
                    header[words[0]] = words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                if statement:
                    raise InputError(f"{path}: {name} ends inside a statement")
                name = None
                continue
            for word in words:
                statement.append(word)
                if word == ";":
                    sections[name].append(statement)
                    statement = []
    return header, sections


def read_point(words, index, last, units):
    if words[index] != "(":
        raise InputError(f"point expected at '{' '.join(words[index:index + 4])}'")
    close = words.index(")", index)
    values = words[index + 1:close]
    if len(values) not in (2, 3):
        raise InputError(f"cannot read point '{' '.join(words[index:close + 1])}'")
    x = last[0] if values[0] == "*" else float(values[0]) / units
    y = last[1] if values[1] == "*" else float(values[1]) / units
    return (x, y), close + 1


def via_record(name, fields, units):
    if "PATTERN" in fields or "OFFSET" in fields or "ORIGIN" in fields:
        raise InputError(f"via {name}: PATTERN, OFFSET and ORIGIN are not handled")
    layers = fields["LAYERS"]
    cut = [float(value) / units for value in fields["CUTSIZE"]]
    spacing = [float(value) / units for value in fields.get("CUTSPACING", ["0", "0"])]
    enclosure = [float(value) / units for value in fields.get("ENCLOSURE", ["0"] * 4)]
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
    width = columns * cut[0] + (columns - 1) * spacing[0]
    height = rows * cut[1] + (rows - 1) * spacing[1]
    return {
        "layers": (layers[0], layers[2]),
        "cut_layer": layers[1],
        "cuts": rows * columns,
        "half": (width / 2 + max(enclosure[0], enclosure[2]), height / 2 + max(enclosure[1], enclosure[3])),
    }


def read_def(path, nets, lef):
    header, sections = def_sections(path)
    for key in ("DESIGN", "UNITS", "DIEAREA"):
        if key not in header:
            raise InputError(f"{path}: no {key}")
    units = float(header["UNITS"][3])
    numbers = [float(word) / units for word in header["DIEAREA"] if word.lstrip("-").isdigit()]
    if len(numbers) != 4:
        raise InputError(f"{path}: only a rectangular DIEAREA is handled")
    layout = {"design": header["DESIGN"][1], "die": tuple(numbers), "components": [], "nets": {}}

    vias = {}
    for words in sections["VIAS"]:
        if words[0] != "-":
            continue
        fields = {}
        rects = defaultdict(int)
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] in ("RECT", "POLYGON"):
                rects[words[index + 2]] += 1
                index += 3
            elif words[index] == "+":
                key = words[index + 1]
                index += 2
                values = []
                while words[index] not in ("+", ";"):
                    values.append(words[index])
                    index += 1
                fields[key] = values
            else:
                index += 1
        if "CUTSIZE" in fields:
            vias[words[1]] = via_record(words[1], fields, units)
        elif rects:
            cut_layers = [name for name in rects if lef["layers"].get(name, {}).get("type") == "CUT"]
            if len(cut_layers) != 1:
                raise InputError(f"{path}: via {words[1]} has no single cut layer")
            metals = sorted((name for name in rects if name not in cut_layers), key=lef["order"].index)
            vias[words[1]] = {"layers": (metals[0], metals[-1]), "cut_layer": cut_layers[0],
                              "cuts": rects[cut_layers[0]], "half": (0.0, 0.0)}
        else:
            raise InputError(f"{path}: cannot read via {words[1]}")
    for name, via in lef["vias"].items():
        cut_layers = [layer for layer in via["cuts"] if lef["layers"].get(layer, {}).get("type") == "CUT"]
        if name in vias or len(cut_layers) != 1:
            continue
        metals = sorted((layer for layer in via["layers"] if layer not in cut_layers), key=lef["order"].index)
        vias[name] = {"layers": (metals[0], metals[-1]), "cut_layer": cut_layers[0],
                      "cuts": via["cuts"][cut_layers[0]], "half": (0.0, 0.0),
                      "resistance": via.get("resistance")}

    for words in sections["COMPONENTS"]:
        if words[0] != "-":
            continue
        for index, word in enumerate(words):
            if word in ("FIXED", "PLACED", "COVER"):
                (x, y), after = read_point(words, index + 1, (0.0, 0.0), units)
                layout["components"].append((words[1], words[2], (x, y), words[after]))
                break

    pin_layers = defaultdict(set)
    for words in sections["PINS"]:
        if words[0] != "-" or "NET" not in words:
            continue
        net = words[words.index("NET") + 1]
        for index, word in enumerate(words[:-1]):
            if word == "LAYER":
                pin_layers[net].add(words[index + 1])

    for net in nets:
        layout["nets"][net] = {"use": None, "wires": [], "vias": [],
                               "pin_layers": sorted(pin_layers[net], key=lef["order"].index)}
    for words in sections["SPECIALNETS"]:
        if words[0] != "-" or words[1] not in nets:
            continue
        read_special_net(words, layout["nets"][words[1]], vias, units)

    for net in nets:
        record = layout["nets"][net]
        if not record["pin_layers"]:
            raise InputError(f"{path}: net {net} has no pins")
        if record["use"] not in ("POWER", "GROUND"):
            raise InputError(f"{path}: net {net} is not a special net of USE POWER or GROUND")
        record["pin_layer"] = record["pin_layers"][-1]
    layout["via_kinds"] = vias
    return layout


def read_special_net(words, record, vias, units):
    wire_starts = ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW")
    index = 2
    while index < len(words) and words[index] != "+":
        index += 1
    while index < len(words):
        word = words[index]
        if word == ";":
            return
        if word == "+" and words[index + 1] == "USE":
            record["use"] = words[index + 2]
            index += 3
        elif word == "+" and words[index + 1] in ("RECT", "POLYGON"):
            raise InputError(f"net {words[1]}: special {words[index + 1]} shapes are not handled")
        elif word in wire_starts or (word == "+" and words[index + 1] in wire_starts):
            if word == "+":
                index += 1
            if words[index] == "SHIELD":
                index += 1
            layer = words[index + 1]
            width = float(words[index + 2]) / units
            index += 3
            points = []
            while index < len(words):
                word = words[index]
                if word == "(":
                    point, index = read_point(words, index, points[-1] if points else (0.0, 0.0), units)
                    points.append(point)
                elif word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                elif word in (";", "NEW", "+"):
                    break
                elif word in vias:
                    if not points:
                        raise InputError(f"net {words[1]}: via {word} without a point")
                    if index + 1 < len(words) and words[index + 1] == "DO":
                        raise InputError(f"net {words[1]}: via arrays (DO) are not handled")
                    record["vias"].append((word, points[-1]))
                    index += 1
                else:
                    raise InputError(f"net {words[1]}: cannot read '{' '.join(words[index:index + 6])}'")
            for start, end in zip(points, points[1:]):
                if width > 0:
                    record["wires"].append((layer, width, start, end))
        else:
            index += 1


def read_currents(path):
    records = []
    with open(path) as text:
        rows = csv.reader(text)
        header = next(rows, None)
        if header is None or len(header) != 7 or "Current" not in header[6]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                records.append((row[0], (float(row[1]), float(row[2])), row[3], (float(row[4]), float(row[5])),
                                abs(float(row[6]))))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot read {row}")
    if not records:
        raise InputError(f"{path}: no records")
    return records


def worst_drop(path, volts, use):
    worst = None
    with open(path) as text:
        rows = csv.reader(text)
        header = next(rows, None)
        if header is None or len(header) != 6 or header[5] != "Voltage":
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 6:
                    raise ValueError
                voltage = float(row[5])
                point = (float(row[3]), float(row[4]))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot read {row}")
            drop = volts - voltage if use == "POWER" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, f"{row[0]}/{row[1]}", point)
    if worst is None:
        raise InputError(f"{path}: no records")
    return worst


class Strap:
    def __init__(self, layer, width, start, end, rpersq, label):
        if start[0] != end[0] and start[1] != end[1]:
            raise InputError(f"{layer} strap {start} {end} is not along an axis")
        self.layer = layer
        self.width = width
        self.axis = 0 if start[1] == end[1] else 1
        self.across = start[1 - self.axis]
        self.low = min(start[self.axis], end[self.axis])
        self.high = max(start[self.axis], end[self.axis])
        self.ohms_per_um = rpersq / width
        self.label = label
        self.feeds = []
        self.sinks = []
        self.vias = []
        self.instance = None

    def holds(self, point, margin=TOLERANCE_UM):
        return (abs(point[1 - self.axis] - self.across) <= self.width / 2 + margin
                and self.low - margin <= point[self.axis] <= self.high + margin)

    def place(self, position):
        return (position, self.across) if self.axis == 0 else (self.across, position)

    def solve(self):
        """Drop of every sink below the feeds, which stand at one potential, and the feeds' currents."""
        if not self.feeds:
            raise InputError(f"{where(self.label, self.place(self.low))} to ({self.place(self.high)[0]:.2f}, "
                             f"{self.place(self.high)[1]:.2f}) has no feed")
        feeds = sorted(set(self.feeds))
        feed_current = defaultdict(float)
        worst = (0.0, feeds[0])
        segment = (0.0, feeds[0])
        groups = defaultdict(list)
        for position, current in self.sinks:
            slot = 0
            while slot < len(feeds) and position >= feeds[slot]:
                slot += 1
            groups[slot].append((position, current))

        for slot, sinks in groups.items():
            if slot == 0 or slot == len(feeds):
                source = feeds[0] if slot == 0 else feeds[-1]
                ordered = sorted(sinks, key=lambda sink: abs(sink[0] - source))
                flowing = sum(current for _, current in ordered)
                feed_current[source] += flowing
                drop, here = 0.0, source
                for position, current in ordered:
                    drop += self.ohms_per_um * abs(position - here) * flowing
                    if abs(position - here) > 0 and flowing > segment[0]:
                        segment = (flowing, (here + position) / 2)
                    worst = max(worst, (drop, position))
                    flowing -= current
                    here = position
                continue
            left, right = feeds[slot - 1], feeds[slot]
            ordered = sorted(sinks)
            from_left = sum(current * (right - position) for position, current in ordered) / (right - left)
            feed_current[left] += from_left
            feed_current[right] += sum(current for _, current in ordered) - from_left
            flowing, drop, here = from_left, 0.0, left
            for position, current in ordered + [(right, 0.0)]:
                drop += self.ohms_per_um * (position - here) * flowing
                if position > here and abs(flowing) > segment[0]:
                    segment = (abs(flowing), (here + position) / 2)
                worst = max(worst, (drop, position))
                flowing -= current
                here = position
        return worst, segment, feed_current


class ViaIndex:
    def __init__(self, placed, kinds, cut_layer):
        self.bins = defaultdict(list)
        for number, (name, (x, y)) in enumerate(placed):
            via = kinds[name]
            if via["cut_layer"] == cut_layer:
                self.bins[(int(x // BIN_UM), int(y // BIN_UM))].append((number, (x, y), via))

    def find_record(self, first, second):
        """The via of a record, whose nodes the analysis may put beside the via, though not both off its axes."""
        for point in (first, second, (first[0], second[1]), (second[0], first[1])):
            found = self.find(point)
            if found:
                return found
        return None

    def find(self, point):
        best = None
        column, row = int(point[0] // BIN_UM), int(point[1] // BIN_UM)
        for step_x in (-1, 0, 1):
            for step_y in (-1, 0, 1):
                for number, centre, via in self.bins[(column + step_x, row + step_y)]:
                    if (abs(point[0] - centre[0]) > via["half"][0] + TOLERANCE_UM
                            or abs(point[1] - centre[1]) > via["half"][1] + TOLERANCE_UM):
                        continue
                    distance = math.hypot(point[0] - centre[0], point[1] - centre[1])
                    if best is None or distance < best[0]:
                        best = (distance, number, centre, via)
        return best


def layer_value(lef, layer, key, what):
    value = lef["layers"].get(layer, {}).get(key)
    if value is None:
        raise InputError(f"{layer} has no {what} in the technology LEF")
    return value


def layer_below(lef, layer):
    """The cut layer under a routing layer."""
    below = [name for name in lef["order"][:lef["order"].index(layer)] if lef["layers"][name].get("type") == "CUT"]
    if not below:
        raise InputError(f"no cut layer under {layer}")
    return below[-1]


def via_ohms(lef, via):
    if via.get("resistance") is not None:
        return via["resistance"]
    return layer_value(lef, via["cut_layer"], "resistance", "RESISTANCE") / via["cuts"]


def transform(point, orientation, origin, die):
    width, height = die[2] - die[0], die[3] - die[1]
    x, y = point[0] - die[0], point[1] - die[1]
    if orientation == "N":
        moved = (x, y)
    elif orientation == "S":
        moved = (width - x, height - y)
    elif orientation == "FN":
        moved = (width - x, y)
    elif orientation == "FS":
        moved = (x, height - y)
    else:
        raise InputError(f"orientation {orientation} of a partition is not handled")
    return (origin[0] + moved[0], origin[1] + moved[1])


def pin_vias(records, layer, path):
    """Records between the pin layer and another layer, with the pin end first."""
    found = []
    for first_layer, first, second_layer, second, current in records:
        if first_layer == layer and second_layer == layer and current > IDEAL_PIN_AMPS:
            raise InputError(f"{path}: {layer} carries {current:.3e} A at {first}, so the pins were not fed as ideal")
        if first_layer == layer and second_layer != layer:
            found.append((first, second, current))
        elif second_layer == layer and first_layer != layer:
            found.append((second, first, current))
    return found


def where(name, point):
    return f"{name} ({point[0]:.2f}, {point[1]:.2f})"


class Densities:
    def __init__(self, lef):
        self.lef = lef
        self.worst = {}
        self.counts = defaultdict(int)
        self.single = defaultdict(int)
        self.errors = []

    def judge(self, layer, current, size, place, single=False):
        limit = layer_value(self.lef, layer, "limit", "DCCURRENTDENSITY")
        unit = "cut" if self.lef["layers"][layer].get("type") == "CUT" else "um"
        ratio = current * 1e3 / (limit * size)
        self.counts[layer] += 1
        self.single[layer] += single
        if layer not in self.worst or ratio > self.worst[layer][0]:
            self.worst[layer] = (ratio, current, f"{size:g} {unit}{'s' if unit == 'cut' and size != 1 else ''}",
                                 limit, place)
        if ratio > 1.0:
            self.errors.append(f"{layer} at {place}: {current * 1e3:.3f} mA through {size:g} {unit}, "
                               f"{ratio:.2f} of the limit")

    def judge_vias(self, vias, cut_layer):
        for via, place, current in vias:
            self.judge(via["cut_layer"] if via else cut_layer, current, via["cuts"] if via else 1, place, via is None)

    def rows(self):
        return [[layer, str(self.counts[layer]), str(self.single[layer]), f"{current * 1e3:.4f}", size, f"{limit:g}",
                 f"{ratio:.4f}", place]
                for layer, (ratio, current, size, limit, place) in
                sorted(self.worst.items(), key=lambda item: self.lef["order"].index(item[0]))]


def grid_vias(records, index, name):
    """Via arrays that a level's grid takes its current through, with the records of each added up."""
    currents = defaultdict(float)
    found = {}
    for pin_point, other, current in records:
        match = index.find_record(pin_point, other)
        key = match[1] if match else pin_point
        currents[key] += current
        found[key] = (match[3], where(name, match[2])) if match else (None, where(name, pin_point))
    return [found[key] + (current,) for key, current in currents.items()]


def partition_straps(net, lef, partition, path, densities):
    """The partition's pin straps, each with the current that its grid takes from it."""
    record = partition["nets"][net]
    layer = record["pin_layer"]
    rpersq = layer_value(lef, layer, "rpersq", "RESISTANCE RPERSQ")
    straps = [Strap(*wire[:4], rpersq, "") for wire in record["wires"] if wire[0] == layer]
    if not straps:
        raise InputError(f"{partition['design']} {net}: no {layer} straps")
    records = pin_vias(read_currents(path), layer, path)
    for pin_point, _, current in records:
        owner = next((strap for strap in straps if strap.holds(pin_point)), None)
        if owner is None:
            raise InputError(f"{path}: {layer} node {pin_point} lies on no pin strap")
        owner.sinks.append((pin_point[owner.axis], current))
    index = ViaIndex(record["vias"], partition["via_kinds"], layer_below(lef, layer))
    densities.judge_vias(grid_vias(records, index, partition["design"]), layer_below(lef, layer))
    return straps, sum(current for _, _, current in records)


def place_partitions(net, partition, straps, top):
    """The partition's pin straps at each of its instances in the top."""
    instances = [component for component in top["components"] if component[1] == partition["design"]]
    if not instances:
        raise InputError(f"{top['design']} holds no instance of {partition['design']}")
    placed = []
    for name, _, origin, orientation in instances:
        for local in straps:
            start = transform(local.place(local.low), orientation, origin, partition["die"])
            end = transform(local.place(local.high), orientation, origin, partition["die"])
            strap = Strap(local.layer, local.width, start, end, local.ohms_per_um * local.width,
                          f"{name} {net} {local.layer} strap")
            for position, current in local.sinks:
                moved = transform(local.place(position), orientation, origin, partition["die"])
                strap.sinks.append((moved[strap.axis], current))
            strap.instance = name
            placed.append(strap)
    return placed, len(instances)


def check_net(net, lef, top, partition, top_ir, partition_ir, volts, top_feed, densities):
    top_net = top["nets"][net]
    top_layer = top_net["pin_layer"]
    partition_layer = partition["nets"][net]["pin_layer"]
    if top_net["use"] != partition["nets"][net]["use"]:
        raise InputError(f"{net} is {top_net['use']} at the top and {partition['nets'][net]['use']} in the partition")

    # drops of both analyses
    top_drop = worst_drop(os.path.join(top_ir, f"{net}.voltage.csv"), volts, top_net["use"])
    partition_drop = worst_drop(os.path.join(partition_ir, f"{net}.voltage.csv"), volts, top_net["use"])

    # partition straps at each instance
    straps, partition_current = partition_straps(net, lef, partition,
                                                 os.path.join(partition_ir, f"{net}.current.csv"), densities)
    placed, instances = place_partitions(net, partition, straps, top)
    top_rpersq = layer_value(lef, top_layer, "rpersq", "RESISTANCE RPERSQ")
    top_straps = [Strap(*wire[:4], top_rpersq, f"{top['design']} {net} {top_layer} strap")
                  for wire in top_net["wires"] if wire[0] == top_layer]
    if not top_straps:
        raise InputError(f"{top['design']} {net}: no {top_layer} straps")
    own_vias = []
    for name, point in top_net["vias"]:
        via = top["via_kinds"][name]
        if top_layer not in via["layers"]:
            continue
        strap = next((strap for strap in placed if strap.holds(point)), None)
        if strap is None:
            own_vias.append((name, point))
        elif partition_layer not in via["layers"]:
            raise InputError(f"via {name} at {point} joins {via['layers']} to {strap.label}")
        else:
            strap.feeds.append(point[strap.axis])
            strap.vias.append((point, via))

    worst_partition_pins = (0.0, "")
    for strap in placed:
        (drop, position), (current, middle), feeds = strap.solve()
        via_drop = 0.0
        for point, via in strap.vias:
            flowing = feeds.pop(point[strap.axis], 0.0)
            via_drop = max(via_drop, flowing * via_ohms(lef, via))
            densities.judge(via["cut_layer"], flowing, via["cuts"], where(strap.instance, point))
            owner = next((top_strap for top_strap in top_straps if top_strap.holds(point)), None)
            if owner is None:
                raise InputError(f"via at {point} onto {strap.label} lies on no {top_layer} pin strap")
            owner.sinks.append((point[owner.axis], flowing))
        densities.judge(strap.layer, current, strap.width, where(strap.instance, strap.place(middle)))
        worst_partition_pins = max(worst_partition_pins,
                                   (drop + via_drop, where(strap.instance, strap.place(position))))

    # The top's map draws each partition's current at the middle of its pins, so its vias onto the
    # partitions are left out and the feeds found above stand in for them.
    top_path = os.path.join(top_ir, f"{net}.current.csv")
    own_index = ViaIndex(own_vias, top["via_kinds"], layer_below(lef, top_layer))
    own_records = []
    replaced = 0.0
    for pin_point, other, current in pin_vias(read_currents(top_path), top_layer, top_path):
        if any(strap.holds(other) or strap.holds(pin_point) for strap in placed):
            replaced += current
            continue
        owner = next((strap for strap in top_straps if strap.holds(pin_point)), None)
        if owner is None:
            raise InputError(f"{top_path}: {top_layer} node {pin_point} lies on no pin strap")
        match = own_index.find_record(pin_point, other)
        owner.sinks.append(((match[2] if match else pin_point)[owner.axis], current))
        own_records.append((pin_point, other, current))
    densities.judge_vias(grid_vias(own_records, own_index, top["design"]), layer_below(lef, top_layer))
    drawn = partition_current * instances
    if abs(replaced - drawn) > POWER_MISMATCH * drawn:
        raise InputError(f"the top's analysis gives the partitions {replaced * 1e3:.3f} mA on {net}, their own "
                         f"{drawn * 1e3:.3f} mA, so the two runs are not of the same partition")

    # the top's pin straps
    worst_top_pins = (0.0, "")
    for strap in top_straps:
        feeds = [[strap.low, strap.high]] if top_feed == "both-ends" else [[strap.low], [strap.high]]
        segment = (0.0, strap.low)
        for strap.feeds in feeds:
            (drop, position), flowing, _ = strap.solve()
            segment = max(segment, flowing)
            worst_top_pins = max(worst_top_pins, (drop, where(top["design"], strap.place(position))))
        densities.judge(strap.layer, segment[0], strap.width, where(top["design"], strap.place(segment[1])))

    return {
        "terms": [("top", top_drop[0]), (f"{top_layer} pins", worst_top_pins[0]),
                  (f"{partition_layer} pins", worst_partition_pins[0]), ("partition", partition_drop[0])],
        "places": [f"worst top cell {top_drop[1]}", f"{top_layer} {worst_top_pins[1]}",
                   f"{partition_layer} {worst_partition_pins[1]}", f"worst partition cell {partition_drop[1]}"],
        "current": f"{instances} partitions of {partition_current * 1e3:.3f} mA, {replaced * 1e3:.3f} mA "
                   f"in the top's map",
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="technology LEF with resistances and DCCURRENTDENSITY")
    parser.add_argument("--top", nargs=2, required=True, metavar=("DEF", "IR_DIR"))
    parser.add_argument("--partition", nargs=2, required=True, metavar=("DEF", "IR_DIR"))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--max-drop-pct", type=float, required=True)
    parser.add_argument("--top-feed", choices=["either-end", "both-ends"], default="either-end",
                        help="where the chip joins the top's pin straps")
    arguments = parser.parse_args()

    errors = []
    rails = {}
    densities = None
    try:
        lef = read_lef(arguments.lef)
        densities = Densities(lef)
        top = read_def(arguments.top[0], arguments.nets, lef)
        partition = read_def(arguments.partition[0], arguments.nets, lef)
        for net in arguments.nets:
            rails[net] = check_net(net, lef, top, partition, arguments.top[1], arguments.partition[1],
                                   arguments.volts, arguments.top_feed, densities)
    except (OSError, InputError, KeyError, IndexError, ValueError, StopIteration) as error:
        errors.append(f"cannot be checked: {error}")

    limit = arguments.max_drop_pct / 100 * arguments.volts
    if rails:
        rows = []
        for net, rail in rails.items():
            total = sum(drop for _, drop in rail["terms"])
            rows.append([net] + [f"{drop * 1e3:.3f}" for _, drop in rail["terms"]] +
                        [f"{total * 1e3:.3f}", f"{100 * total / arguments.volts:.2f}%", f"{limit * 1e3:.1f}"])
            if total > limit:
                errors.append(f"{net} drop {total * 1e3:.2f} mV over {limit * 1e3:.1f} mV: " +
                              ", ".join(f"{name} {drop * 1e3:.2f}" for name, drop in rail["terms"]) +
                              f"; {rail['places'][1]}")
        print("static drop in mV, from the top's pins to the partition's cells")
        print_table(["rail"] + [name for name, _ in next(iter(rails.values()))["terms"]] +
                    ["sum", "of supply", "limit"], rows)
        for net, rail in rails.items():
            print(f"{net}: {rail['current']}")
            for place in rail["places"]:
                print(f"  {place}")
    if densities and densities.worst:
        print()
        print("current density, mA per um of width for straps and per cut for vias")
        print_table(["layer", "items", "at one cut", "worst mA", "size", "limit", "ratio", "at (um)"],
                    densities.rows())
        errors.extend(densities.errors)
    print()
    feed = "at both ends" if arguments.top_feed == "both-ends" else "at one end, the worse of the two"
    print("Each pin strap is solved alone as a chain, without the paths through the straps that cross it.")
    print(f"The top's pin straps are fed {feed}. The partition's are fed at every via")
    print("from the top, all at the top's worst drop, and the worst feed via's drop is added to the worst")
    print("point of its strap. Currents are those of the two analyses with ideal pins, held fixed. The four")
    print("drops are added although their worst points lie apart. A via that the DEF does not describe is")
    print("judged as one cut.")
    for error in errors:
        print(f"SUPPLY ERROR {error}")
    print(f"SUPPLY {'FAIL' if errors else 'PASS'}")
    sys.exit(1 if errors else 0)


def print_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


if __name__ == "__main__":
    main()
