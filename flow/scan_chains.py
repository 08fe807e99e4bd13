import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\[\d+:\d+\]|[(){},;.]|\S")

# cells that a hop between registers may pass through; an inverter counts for the polarity
BUFFER_CELLS = re.compile(r"^sg13g2_(buf|dlygate\w*)_")
INVERTER_CELLS = re.compile(r"^sg13g2_inv_")


def fail(message):
    sys.exit(f"scan_chains: {message}")


def read_module(path, name):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    start = re.search(rf"^module {re.escape(name)}\b", text, re.M)
    if not start:
        fail(f"no module {name} in {path}")
    end = text.find("endmodule", start.start())
    if end < 0:
        fail(f"module {name} in {path} has no end")
    tokens = TOKEN.findall(text[start.end():end])
    ports = {}
    instances = {}
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        read_statement(statement, ports, instances, path)
        statement = []
    return ports, instances


def read_statement(words, ports, instances, path):
    if not words:
        return
    if words[0] in ("input", "output"):
        width = 1
        names = words[1:]
        if names and names[0].startswith("["):
            high, low = (int(value) for value in names[0][1:-1].split(":"))
            width = abs(high - low) + 1
            names = names[1:]
        for name in names:
            if name != ",":
                ports[name] = (words[0], width)
        return
    if words[0] in ("wire", "assign", "supply0", "supply1") or words[0].startswith("("):
        if words[0] == "assign":
            fail(f"{path}: assign statements are not read ({' '.join(words[:6])})")
        return
    if len(words) < 3 or words[2] != "(":
        return
    cell, name = words[0], words[1]
    pins = {}
    position = 3
    while position < len(words):
        if words[position] != ".":
            position += 1
            continue
        pin = words[position + 1]
        position += 3
        nets = []
        depth = 0
        while position < len(words):
            word = words[position]
            if word == "(":
                depth += 1
            elif word == ")":
                if depth == 0:
                    break
                depth -= 1
            elif word not in ("{", "}", ","):
                nets.append(word)
            position += 1
        pins[pin] = nets
        position += 1
    instances[name] = (cell, pins)


def bit_nets(nets):
    # a concatenation lists the highest bit first
    return {len(nets) - 1 - index: net for index, net in enumerate(nets)}


class Netlist:
    def __init__(self, path, module, boxes):
        self.ports, self.instances = read_module(path, module)
        self.boxes = boxes
        self.sinks = {}
        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for bit, net in bit_nets(nets).items():
                    key = (name, pin if len(nets) == 1 and cell not in boxes else f"{pin}[{bit}]")
                    if self.is_output(cell, pin):
                        self.drivers[net] = key
                    else:
                        self.sinks.setdefault(net, []).append(key)

    def is_output(self, cell, pin):
        if cell in self.boxes:
            return pin.startswith("scan_out") or pin in self.boxes[cell]["outputs"]
        return pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO")

    def net(self, name, pin):
        cell, pins = self.instances[name]
        if pin in pins:
            return pins[pin][0]
        base, bit = re.match(r"(\w+)\[(\d+)\]$", pin).groups()
        return bit_nets(pins[base]).get(int(bit))

    # the one chain sink that the net reaches, through buffers and inverters
    def next_sink(self, net, chain):
        found = {}
        seen = set()
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            if current.startswith("scan_out["):
                found[("port", current)] = inverted
            for name, pin in self.sinks.get(current, []):
                cell = self.instances[name][0]
                if pin == "SCD" or (cell in self.boxes and pin.startswith("scan_in[")):
                    found[(name, pin)] = inverted
                elif pin == "A" and BUFFER_CELLS.match(cell):
                    pending.append((self.net(name, "X"), inverted))
                elif pin == "A" and INVERTER_CELLS.match(cell):
                    pending.append((self.net(name, "Y"), 1 - inverted))
        if len(found) != 1:
            fail(f"chain {chain}: net {net} reaches {len(found)} chain sinks ({', '.join(map(str, list(found)[:4]))})")
        sink, inverted = next(iter(found.items()))
        if inverted:
            fail(f"chain {chain}: the hop from net {net} to {sink[0]} inverts")
        return sink

    def trace(self, chain, chain_lengths):
        net = f"scan_in[{chain}]"
        if net not in self.sinks and self.ports.get("scan_in", (None, 0))[1] == 1:
            net = "scan_in"
        flops = 0
        through = []
        while True:
            name, pin = self.next_sink(net, chain)
            if name == "port":
                if pin != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {pin}")
                return flops, through
            cell = self.instances[name][0]
            if pin == "SCD":
                flops += 1
                net = self.net(name, "Q")
                if net is None:
                    fail(f"chain {chain}: {name} ({cell}) has no Q connection")
            else:
                bit = int(pin[len("scan_in["):-1])
                through.append((name, bit, chain_lengths[cell][bit]))
                net = self.net(name, f"scan_out[{bit}]")
            if flops > 100000:
                fail(f"chain {chain} does not end")


def trace_level(path, module, boxes, box_lengths):
    netlist = Netlist(path, module, boxes)
    width = netlist.ports.get("scan_in", (None, 0))[1]
    if not width:
        fail(f"{path}: module {module} has no scan_in port")
    return [netlist.trace(chain, box_lengths) for chain in range(width)]


def trace(arguments):
    boxes = {}
    box_lengths = {}
    for entry in arguments.partition or []:
        module, path = entry.split("=", 1)
        ports, _ = read_module(path, module)
        boxes[module] = {"outputs": {name for name, (direction, _) in ports.items() if direction == "output"}}
        box_lengths[module] = [flops for flops, _ in trace_level(path, module, {}, {})]
        print(f"partition {module}: chains of {', '.join(map(str, box_lengths[module]))} flops")
    chains = trace_level(arguments.netlist, arguments.module, boxes, box_lengths)
    for chain, (flops, through) in enumerate(chains):
        total = flops + sum(length for _, _, length in through)
        parts = "".join(f" + {name} chain {bit} ({length})" for name, bit, length in through)
        print(f"chain {chain} length {total}: {flops} flops of {arguments.module}{parts}")
    print(f"longest {max(flops + sum(length for _, _, length in through) for flops, through in chains)}")


def read_lengths(path, pattern):
    lengths = {}
    for line in open(path):
        match = re.match(pattern, line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def compare(arguments):
    traced = read_lengths(arguments.traced, r"chain (\d+) length (\d+):")
    measured = read_lengths(arguments.measured, r"SCAN chain (\d+) length (\d+)$")
    if not traced:
        fail(f"no chain lengths in {arguments.traced}")
    if not measured:
        fail(f"no measured chain lengths in {arguments.measured}")
    before = read_lengths(arguments.before, r"chain (\d+) length (\d+):") if arguments.before else {}
    errors = 0
    for chain in sorted(set(traced) | set(measured)):
        expected = traced.get(chain)
        found = measured.get(chain)
        note = f" (before the change {before[chain]}, {found - before[chain]:+d})" if chain in before and found is not None else ""
        if expected != found:
            print(f"SCAN LENGTH ERROR chain {chain}: shifted through {found}, the layout's netlist has {expected}")
            errors += 1
        else:
            print(f"chain {chain} length {found}{note}")
    if errors:
        print(f"SCAN LENGTH FAIL: {errors} of {len(traced)} chains differ from the layout")
        sys.exit(1)
    print(f"SCAN LENGTH PASS: {len(traced)} chains as in the layout")


parser = argparse.ArgumentParser(description="Scan chains of a routed netlist, traced from each scan_in port to its scan_out port.")
commands = parser.add_subparsers(dest="command", required=True)
trace_parser = commands.add_parser("trace", help="list each chain's length in the netlist")
trace_parser.add_argument("--netlist", required=True)
trace_parser.add_argument("--module", required=True)
trace_parser.add_argument("--partition", action="append", metavar="MODULE=NETLIST",
                          help="a hardened block that the chains pass through, traced in its own netlist")
compare_parser = commands.add_parser("compare", help="compare the lengths that a shift run measured with the traced ones")
compare_parser.add_argument("--traced", required=True)
compare_parser.add_argument("--measured", required=True, help="log of the scan shift run")
compare_parser.add_argument("--before", help="traced lengths of the layout before the change, for the listing")
arguments = parser.parse_args()
trace(arguments) if arguments.command == "trace" else compare(arguments)
