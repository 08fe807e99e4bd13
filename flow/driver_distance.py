#!/usr/bin/env python3
"""Distance from each output port to the cell that drives it, and from each clock gate to its registers.

Reads a placed or routed DEF and the LEF files of its cells. Prints one line for every output port and
every clock gate, and exits 1 when a port's driver stands farther from its pin than the bound.
"""

import argparse
import math
import re
import sys


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    macros[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def statements(lines, section):
    inside = False
    text = []
    for line in lines:
        if line.startswith(section + " "):
            inside = True
            continue
        if inside and line.startswith("END " + section):
            break
        if not inside:
            continue
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if not inside:
        raise SystemExit(f"driver_distance: no {section} section")


def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()
    units = None
    for line in lines:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
            break
    if units is None:
        raise SystemExit("driver_distance: no UNITS line")

    components = {}
    for text in statements(lines, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            raise SystemExit(f"driver_distance: unread component: {text[:120]}")
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x) / units, int(y) / units, orient)

    pins = {}
    for text in statements(lines, "PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)", text)
        if not match:
            raise SystemExit(f"driver_distance: unread pin: {text[:120]}")
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if not direction or not place:
            raise SystemExit(f"driver_distance: pin without direction or place: {text[:120]}")
        pins[match.group(1)] = (match.group(2), direction.group(1), int(place.group(1)) / units, int(place.group(2)) / units)

    nets = {}
    for text in statements(lines, "NETS"):
        match = re.match(r"- (\S+)", text)
        if not match:
            raise SystemExit(f"driver_distance: unread net: {text[:120]}")
        head = text.split(" + ")[0]
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
    return components, pins, nets


def centre(component, macros):
    master, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def registers(net, driver, components, nets, driven):
    """Loads of a clock net, followed through the buffers and inverters of its tree."""
    found = []
    for inst, pin in nets[net]:
        if inst in ("PIN", driver):
            continue
        if re.match(r"sg13g2_(buf|inv)_", components[inst][0]) and inst in driven:
            found += registers(driven[inst], inst, components, nets, driven)
        else:
            found.append(inst)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bound", type=float, default=50.0, help="um from a port's pin to its driver")
    parser.add_argument("--gate", default="sg13g2_slgcp_1 sg13g2_lgcp_1", help="clock-gate masters")
    parser.add_argument("--level", default="")
    parser.add_argument("--moved", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="DEFs before and after the clock stage, for each clock gate's move")
    parser.add_argument("--move-bound", type=float, default=100.0, help="um of a move that is counted")
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    components, pins, nets = read_def(args.def_file)
    for name, component in components.items():
        if component[0] not in macros:
            raise SystemExit(f"driver_distance: {name} is a {component[0]}, which no LEF defines")

    far = 0
    ports = 0
    for port, (net, direction, pin_x, pin_y) in sorted(pins.items()):
        if direction != "OUTPUT":
            continue
        ports += 1
        drivers = [(inst, pin) for inst, pin in nets.get(net, [])
                   if inst != "PIN" and pin in macros[components[inst][0]]["outputs"]]
        if len(drivers) != 1:
            print(f"port {port}: {len(drivers)} drivers on net {net}")
            far += 1
            continue
        inst = drivers[0][0]
        x, y = centre(components[inst], macros)
        distance = math.hypot(x - pin_x, y - pin_y)
        verdict = "far" if distance > args.bound else "ok"
        if distance > args.bound:
            far += 1
        print(f"port {port} driver {inst} ({components[inst][0]}) {distance:.1f} um {verdict}")

    driven = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst != "PIN" and pin in macros[components[inst][0]]["outputs"]:
                driven[inst] = net

    gates = args.gate.split()
    for inst, component in sorted(components.items()):
        if component[0] not in gates:
            continue
        gclk = [net for net, terms in nets.items() if (inst, "GCLK") in terms]
        if not gclk and inst.startswith("spare_"):
            continue
        if len(gclk) != 1:
            raise SystemExit(f"driver_distance: clock gate {inst} has no output net")
        loads = [centre(components[load], macros) for load in registers(gclk[0], inst, components, nets, driven)]
        if not loads:
            raise SystemExit(f"driver_distance: clock gate {inst} drives nothing")
        x, y = centre(component, macros)
        middle_x = sum(point[0] for point in loads) / len(loads)
        middle_y = sum(point[1] for point in loads) / len(loads)
        farthest = max(math.hypot(x - point[0], y - point[1]) for point in loads)
        print(f"gate {inst} {len(loads)} loads, {math.hypot(x - middle_x, y - middle_y):.1f} um to their centre, "
              f"{farthest:.1f} um to the farthest")

    if args.moved:
        before, after = (read_def(path)[0] for path in args.moved)
        moves = []
        for inst, component in sorted(after.items()):
            if component[0] not in gates or inst.startswith("spare_"):
                continue
            if inst not in before:
                raise SystemExit(f"driver_distance: clock gate {inst} is not in {args.moved[0]}")
            move = math.hypot(component[1] - before[inst][1], component[2] - before[inst][2])
            moves.append((move, inst))
            print(f"move {inst} {move:.1f} um")
        if not moves:
            raise SystemExit("driver_distance: no clock gate to follow")
        largest, name = max(moves)
        counted = sum(1 for move, _ in moves if move > args.move_bound)
        print(f"clock gates{' of ' + args.level if args.level else ''}: {counted} of {len(moves)} moved more than "
              f"{args.move_bound:g} um in the clock stage, the largest {largest:.1f} um ({name})")

    if ports == 0:
        raise SystemExit("driver_distance: no output port")
    print(f"driver_distance{' ' + args.level if args.level else ''}: {far} of {ports} output ports have a driver "
          f"more than {args.bound:g} um from the pin")
    return 1 if far else 0


if __name__ == "__main__":
    sys.exit(main())
