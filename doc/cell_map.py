#!/usr/bin/env python3
"""Write the memory and clock-cell map of both kits from the wrappers of each."""

import argparse
import os
import re
import sys

KITS = ("ihp", "sky130")
KIT_TITLES = {"ihp": "IHP SG13G2", "sky130": "sky130"}

# A part other than the base keeps the wrappers that differ in a folder of its own in each kit's set.
PART_TITLES = {"hd": "high-dose derivative"}

# Reasons that the wrappers cannot show, by kit and pin name pattern. The first match wins.
PIN_REASONS = [
    ("ihp", r"[AB]_DLY", "The memory's datasheet recommends tying the delay setting of its internal "
                         "timing to 1."),
    ("ihp", r"[AB]_BIST_EN", "The block has no memory self-test, so the macro takes its functional "
                             "address, data and enables."),
    ("ihp", r"[AB]_BIST_\w+", "Unused while BIST_EN is 0, and tied low so that no input floats."),
]

# outputs that a wrapper leaves open go to wires named so
OPEN = r"unused\w*(\s*\[[^\]]*\])?"

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "if", "else",
            "for", "begin", "end", "case", "generate", "endgenerate", "genvar", "localparam",
            "parameter", "posedge", "negedge", "integer", "function", "task"}


class ParseError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, connections, count, note):
        self.cell = cell
        self.name = name
        self.connections = connections
        self.count = count
        self.note = note


class Wrapper:
    def __init__(self, path, module, widths, inputs, instances):
        self.path = path
        self.module = module
        self.widths = widths
        self.inputs = inputs
        self.instances = instances


# source text

def strip_comments(text):
    """Blank out comments, keeping every offset, and return the line comments by line number."""
    notes = {}
    result = list(text)
    for match in re.finditer(r"/\*.*?\*/|//[^\n]*", text, re.S):
        if match.group(0).startswith("//"):
            line = text.count("\n", 0, match.start()) + 1
            notes[line] = match.group(0)[2:].strip()
        for index in range(match.start(), match.end()):
            if result[index] != "\n":
                result[index] = " "
    return "".join(result), notes


def note_above(text, notes, offset):
    """The comment lines right above the line at offset, joined."""
    line = text.count("\n", 0, offset) + 1
    lines = text.split("\n")
    found = []
    number = line - 1
    while number >= 1 and number in notes and lines[number - 1].strip().startswith("//"):
        found.insert(0, notes[number])
        number -= 1
    return " ".join(found)


def closing_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ParseError("unbalanced parentheses")


def split_top(text, separator=","):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char in "({[":
            depth += 1
        elif char in ")}]":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current.strip())
    return parts


# wrappers

def declared_widths(body):
    widths = {}
    inputs = []
    pattern = r"\b(input|output|inout|wire|reg)\s+(?:wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)"
    for match in re.finditer(pattern, body):
        kind, high, low, name = match.groups()
        widths[name] = abs(int(high) - int(low)) + 1 if high is not None else 1
        if kind == "input":
            inputs.append(name)
    return widths, inputs


def loop_count(body, offset):
    """Copies of an instance at offset: 1, or the trip count of its generate loop."""
    markers = list(re.finditer(r"\b(generate|endgenerate)\b", body[:offset]))
    if not markers or markers[-1].group(1) == "endgenerate":
        return 1
    start = markers[-1].start()
    header = None
    for header in re.finditer(r"\bfor\s*\(([^)]*)\)", body[start:offset]):
        pass
    if header is None:
        raise ParseError("instance inside a generate block without a for loop")
    loop = re.fullmatch(r"\s*(\w+)\s*=\s*(\d+)\s*;\s*\1\s*<\s*(\d+)\s*;\s*\1\s*=\s*\1\s*\+\s*1\s*",
                        header.group(1))
    if not loop:
        raise ParseError(f"generate loop not understood: for ({header.group(1).strip()})")
    return int(loop.group(3)) - int(loop.group(2))


def parse_wrapper(path):
    with open(path) as source:
        text = source.read()
    code, notes = strip_comments(text)
    modules = re.findall(r"\bmodule\s+(\w+)", code)
    if len(modules) != 1 or len(re.findall(r"\bendmodule\b", code)) != 1:
        raise ParseError(f"{path}: expected one module, found {len(modules)}")
    module = modules[0]
    widths, inputs = declared_widths(code)
    instances = []
    for match in re.finditer(r"\b(\w+)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", code):
        cell, name = match.groups()
        if cell in KEYWORDS or name in KEYWORDS:
            continue
        open_paren = code.index("(", match.start(2))
        close = closing_paren(code, open_paren)
        connections = {}
        for item in split_top(code[open_paren + 1:close]):
            connection = re.fullmatch(r"\.(\w+)\s*\((.*)\)", item, re.S)
            if not connection:
                raise ParseError(f"{path}: {name}: connection not understood: {item}")
            connections[connection.group(1)] = " ".join(connection.group(2).split())
        try:
            count = loop_count(code, match.start())
        except ParseError as error:
            raise ParseError(f"{path}: {name}: {error}")
        instances.append(Instance(cell, name, connections, count, note_above(text, notes, match.start())))
    if not instances:
        raise ParseError(f"{path}: {module} instantiates no cell")
    return Wrapper(path, module, widths, inputs, instances)


# connections

def literal(text):
    """Width and value of a sized constant, or None."""
    match = re.fullmatch(r"(\d+)'([bdh])([0-9a-fA-F_]+)", text)
    if match:
        base = {"b": 2, "d": 10, "h": 16}[match.group(2)]
        return int(match.group(1)), int(match.group(3).replace("_", ""), base)
    match = re.fullmatch(r"\{\s*(\d+)\s*\{\s*(.+?)\s*\}\s*\}", text)
    if match:
        inner = literal(match.group(2))
        if inner:
            copies = int(match.group(1))
            value = 0
            for _ in range(copies):
                value = (value << inner[0]) | inner[1]
            return copies * inner[0], value
    return None


def shown_value(width, value):
    if value == 0:
        return "0"
    if value == (1 << width) - 1:
        return "1" if width == 1 else "all 1"
    return f"{width}'b{value:0{width}b}"


def bus(pin, width, low=0):
    return pin if width == 1 and low == 0 else f"{pin}[{low + width - 1}:{low}]"


def signal_width(wrapper, text):
    match = re.fullmatch(r"~?\s*(\w+)(?:\[(\d+)(?::(\d+))?\])?", text)
    if not match or match.group(1) not in wrapper.widths:
        return None
    if match.group(2) is None:
        return wrapper.widths[match.group(1)]
    return 1 if match.group(3) is None else abs(int(match.group(2)) - int(match.group(3))) + 1


def ties_of(wrapper, instance):
    """Tied and open parts of every pin: (pin, bit range text, value text, tied, width of pin)."""
    parts = []
    for pin, text in instance.connections.items():
        constant = literal(text)
        if constant:
            parts.append((pin, bus(pin, constant[0]), shown_value(*constant), "tied", constant[0]))
            continue
        # a choice by a parameter of the wrapper ties the pin for one setting of it
        choice = re.fullmatch(r"([A-Z][A-Z0-9_]*)\s*\?\s*(.+?)\s*:\s*(.+)", text)
        if choice:
            for branch, setting in ((choice.group(2), 1), (choice.group(3), 0)):
                constant = literal(branch)
                if constant:
                    parts.append((pin, bus(pin, constant[0]), f"{shown_value(*constant)} when {choice.group(1)} is {setting}",
                                  "tied", constant[0]))
            continue
        if re.fullmatch(OPEN, text):
            width = signal_width(wrapper, text) if "[" not in text or re.search(r"\[\d+(:\d+)?\]", text) else None
            parts.append((pin, bus(pin, width or 1), "open", "open", width))
            continue
        concatenation = re.fullmatch(r"\{(.*)\}", text)
        if not concatenation:
            continue
        pieces = split_top(concatenation.group(1))
        sizes = []
        for piece in pieces:
            constant = literal(piece)
            width = constant[0] if constant else signal_width(wrapper, piece)
            if width is None:
                raise ParseError(f"{wrapper.path}: {instance.name}.{pin}: width of {piece} not known")
            sizes.append(width)
        total = sum(sizes)
        low = total
        for piece, width in zip(pieces, sizes):
            low -= width
            constant = literal(piece)
            if constant:
                parts.append((pin, bus(pin, width, low), shown_value(*constant), "tied", total))
            elif re.fullmatch(OPEN, piece):
                parts.append((pin, bus(pin, width, low), "open", "open", total))
    return parts


# reasons from the wrappers' own connections

def tied(text, value):
    constant = literal(text) if text else None
    return constant is not None and constant[1] == value


def ihp_ports(instance):
    ports = {}
    for port in "AB":
        write = instance.connections.get(f"{port}_WEN")
        read = instance.connections.get(f"{port}_REN")
        if write is None and read is None:
            continue
        ports[port] = {"writes": write is not None and not tied(write, 0),
                       "reads": read is not None and not tied(read, 0)}
    return ports


# port 0 is read-write with an active-low write enable, port 1 reads only
def sky130_ports(instance):
    ports = {}
    for port in "01":
        select = instance.connections.get(f"csb{port}")
        if select is None:
            continue
        active = not tied(select, 1)
        write = instance.connections.get(f"web{port}")
        read_out = instance.connections.get(f"dout{port}", "")
        writes = active and write is not None and not tied(write, 1)
        reads = active and not tied(write, 0) and not re.fullmatch(OPEN, read_out)
        ports[port] = {"active": active, "writes": writes, "reads": reads}
    return ports


def all_ones(value):
    return value in ("1", "all 1")


def has_mask_input(wrapper):
    return any(re.search(r"mask|strobe|byte", name) for name in wrapper.inputs)


def data_width(wrapper):
    widths = [wrapper.widths[name] for name in ("wr_data", "rd_data") if name in wrapper.widths]
    return max(widths) if widths else None


def address_width(wrapper):
    widths = [wrapper.widths[name] for name in wrapper.inputs if name.endswith("addr")]
    return max(widths) if widths else None


def ihp_reason(wrapper, instance, pin, value, kind):
    match = re.fullmatch(r"([AB])_(\w+)", pin)
    if not match or match.group(2).startswith("BIST_") or match.group(2) == "DLY":
        return None
    port, function = match.groups()
    usage = ihp_ports(instance).get(port)
    if usage is None:
        return None
    role = {(True, False): f"Port {port} only writes.", (False, True): f"Port {port} only reads."}.get(
        (usage["writes"], usage["reads"]))
    if function == "WEN" and value == "0" and usage["reads"]:
        return role
    if function == "REN" and value == "0" and usage["writes"]:
        return role
    if function in ("DIN", "BM") and value == "0" and not usage["writes"]:
        return role
    if function == "BM" and all_ones(value) and usage["writes"] and not has_mask_input(wrapper):
        return "Whole words are written, because the wrapper has no write mask."
    if function == "DOUT" and kind == "open" and not usage["reads"]:
        return role
    return None


def sky130_reason(wrapper, instance, pin, bits, value, kind, pin_width):
    match = re.fullmatch(r"(csb|web|wmask|addr|din|dout)([01])", pin)
    if not match:
        return None
    function, port = match.groups()
    usage = sky130_ports(instance).get(port)
    if usage is None:
        return None
    if not usage["active"]:
        return f"Port {port} is not used."
    if function == "web" and value == "0":
        return f"Port {port} only writes."
    if function == "dout" and kind == "open" and not usage["reads"]:
        return f"Port {port} only writes."
    words = data_width(wrapper)
    if function == "wmask" and all_ones(value) and not has_mask_input(wrapper):
        return "Whole words are written, because the wrapper has no write mask."
    if function in ("wmask", "din", "dout") and words and pin_width:
        macro_bits = pin_width * 8 if function == "wmask" else pin_width
        if words < macro_bits:
            return f"The wrapper's {words}-bit words use the lower {words} bits of the {macro_bits}-bit macro word."
    address = address_width(wrapper)
    if function == "addr" and address and pin_width and pin_width > address and value == "0":
        return f"The wrapper's {address}-bit address uses the lowest {2 ** address} of the " \
               f"macro's {2 ** pin_width} words."
    return None


def sentence(note):
    text = note[0].upper() + note[1:]
    return text if text.endswith(".") else text + "."


def cell_reason(note, pin):
    """A standard cell's asynchronous clear held off is explained by the wrapper's note above it."""
    if re.fullmatch(r"RESET_B|SET_B|RESET|SET", pin) and note:
        return sentence(note)
    return None


def choice_reason(note, value):
    """A pin tied for one setting of a wrapper's parameter is explained by the note above the cell."""
    if " when " in value and note:
        return sentence(note)
    return None


def table_reason(kit, pin):
    for table_kit, pattern, reason in PIN_REASONS:
        if table_kit == kit and re.fullmatch(pattern, pin):
            return reason
    return None


def reasons(kit, wrapper):
    """Rows of (cell, pins, value, reason) for every tied or open pin, grouped by cell, value and reason."""
    rows = {}
    notes = {}
    for instance in wrapper.instances:
        if instance.note:
            notes.setdefault(instance.cell, instance.note)
    missing = []
    for instance in wrapper.instances:
        note = instance.note or notes.get(instance.cell, "")
        for pin, bits, value, kind, pin_width in ties_of(wrapper, instance):
            if kit == "ihp":
                reason = ihp_reason(wrapper, instance, pin, value, kind)
            else:
                reason = sky130_reason(wrapper, instance, pin, bits, value, kind, pin_width)
            reason = reason or cell_reason(note, pin) or choice_reason(note, value) or table_reason(kit, pin)
            if reason is None:
                missing.append(f"{wrapper.path}: {instance.name}.{bits} {kind} at {value} has no reason")
                continue
            key = (instance.cell, value, reason)
            entry = rows.setdefault(key, [])
            if bits not in entry:
                entry.append(bits)
    if missing:
        raise ParseError("\n".join(missing))
    return [(cell, pins, value, reason) for (cell, value, reason), pins in rows.items()]


# specification

def check_plan(plan_path, entries):
    """Every cell that a wrapper instantiates must be named in the specification's section on them."""
    with open(plan_path) as plan:
        text = plan.read()
    section = re.search(r"\nMemories and clock cells\n-+\n(.*?)(\n\S[^\n]*\n-+\n|\Z)", text, re.S)
    if not section:
        raise ParseError(f"{plan_path}: no section 'Memories and clock cells'")
    words = set(re.findall(r"\w+", section.group(1)))
    errors = []
    for entry in entries:
        if not entry.module.startswith(("sram_", "clock_gate", "clock_mux")):
            continue
        for kit in KITS:
            for instance in entry.kits[kit].instances:
                if instance.cell not in words:
                    errors.append(f"{entry.label}: {instance.cell} ({kit}) is not named in {plan_path}")
        if entry.module.startswith("sram_") and entry.module not in words:
            errors.append(f"{entry.module}: not listed in {plan_path}")
    if errors:
        raise ParseError("\n".join(errors))


def users(rtl_dir, module):
    found = []
    for name in sorted(os.listdir(rtl_dir)):
        if not name.endswith(".v"):
            continue
        with open(os.path.join(rtl_dir, name)) as source:
            code, _ = strip_comments(source.read())
        if re.search(rf"^\s*{module}\s+(#\s*\(.*?\)\s*)?\w+\s*\(", code, re.M | re.S):
            found.append(name[:-2])
    return found


# output

class Entry:
    """One wrapper of the base, or of a part where it differs, with its file in each kit."""

    def __init__(self, module, part, kits):
        self.module = module
        self.part = part
        self.kits = kits
        self.label = module if part is None else f"{module} ({PART_TITLES[part]})"

    def title(self):
        return f"``{self.module}``" + ("" if self.part is None else f" ({PART_TITLES[self.part]})")


def selecting_bits(wrapper, cell):
    """Address bits that enable one of several macros, found in their pins other than the address."""
    bits = set()
    for instance in wrapper.instances:
        if instance.cell != cell:
            continue
        for pin, text in instance.connections.items():
            if not re.search(r"addr", pin, re.I):
                bits.update(int(bit) for bit in re.findall(r"\w*addr\[(\d+)\]", text))
    return sorted(bits)


def cells_of(wrapper):
    counts = {}
    for instance in wrapper.instances:
        counts[instance.cell] = counts.get(instance.cell, 0) + instance.count
    shown = []
    for cell, count in counts.items():
        text = cell if count == 1 else f"{count} x {cell}"
        bits = selecting_bits(wrapper, cell) if count > 1 else []
        if len(bits) == 1:
            text += f", address bit {bits[0]} selects the macro"
        elif bits:
            text += f", address bits {', '.join(str(bit) for bit in bits)} select the macro"
        shown.append(text)
    return ", ".join(shown)


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    lines.append("")
    return lines


def write_map(entries, rtl_dir, sources, parts):
    folders = "" if not parts else f", with the {' and '.join(parts)} folder{'s' if len(parts) > 1 else ''} of each,"
    lines = [
        f".. Generated by doc/cell_map.py from the wrappers in {sources['ihp']} and {sources['sky130']}{folders}",
        ".. and the specification. Do not edit: change the wrappers and run make cell-map.",
        "",
        "Memory and clock-cell map",
        "=========================",
        "",
        "Every memory, clock gate, clock mux and synchronizer flop of the design is",
        "instantiated in a wrapper, with one set of wrappers for each kit and the same",
        "module names and ports in both. The table gives the cells that each wrapper",
        "instantiates on each kit, and the RTL modules that use the wrapper.",
        "",
    ]
    for part in parts:
        lines += [
            f"Where the memories of the {PART_TITLES[part]} differ from the base's, its own",
            f"wrappers, under the same module names, are kept in the {part} folder of each kit's",
            "set. Each is listed after the base's wrapper of that name.",
            "",
        ]
    rows = []
    for entry in entries:
        used = ", ".join(f"``{name}``" for name in users(rtl_dir, entry.module)) or "none"
        rows.append([entry.title(), used, cells_of(entry.kits["ihp"]), cells_of(entry.kits["sky130"])])
    lines += list_table(["Wrapper", "Used in", KIT_TITLES["ihp"], KIT_TITLES["sky130"]], rows, [14, 22, 32, 32])
    lines += [
        "Tied and open pins",
        "------------------",
        "",
        "Pins that a wrapper ties to a constant or leaves open, with the value and the",
        "reason. Pins that are driven by logic are not listed.",
        "",
    ]
    for entry in entries:
        rows = []
        for kit in KITS:
            for cell, pins, value, reason in reasons(kit, entry.kits[kit]):
                rows.append([KIT_TITLES[kit], f"``{cell}``", ", ".join(f"``{pin}``" for pin in pins), value, reason])
        lines += [entry.title(), "~" * len(entry.title()), ""]
        if rows:
            lines += list_table(["Kit", "Cell", "Pins", "Value", "Reason"], rows, [10, 26, 28, 8, 28])
        else:
            lines += ["No pin is tied or left open.", ""]
    return "\n".join(lines)


# input

def read_wrappers(folder, errors):
    wrappers = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".v"):
            continue
        try:
            wrapper = parse_wrapper(os.path.join(folder, name))
        except (ParseError, ValueError) as error:
            errors.append(str(error))
            continue
        if wrapper.module != name[:-2]:
            errors.append(f"{wrapper.path}: module {wrapper.module} in a file of another name")
        wrappers[wrapper.module] = wrapper
    return wrappers


def part_folders(folder):
    return [name for name in sorted(os.listdir(folder)) if os.path.isdir(os.path.join(folder, name))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ihp", required=True, help="folder of the IHP wrappers")
    parser.add_argument("--sky130", required=True, help="folder of the sky130 wrappers")
    parser.add_argument("--rtl", required=True, help="folder of the shared RTL")
    parser.add_argument("--plan", required=True, help="the specification")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sources = {"ihp": arguments.ihp, "sky130": arguments.sky130}
    wrappers = {}
    variants = {}
    errors = []
    for kit in KITS:
        wrappers[kit] = read_wrappers(sources[kit], errors)
        variants[kit] = {}
        for part in part_folders(sources[kit]):
            if part not in PART_TITLES:
                errors.append(f"{sources[kit]}/{part}: folder of no known part")
                continue
            variants[kit][part] = read_wrappers(os.path.join(sources[kit], part), errors)

    # both kits, same modules; a part only replaces wrappers of the base
    for kit, other in (KITS, KITS[::-1]):
        for module in sorted(set(wrappers[kit]) - set(wrappers[other])):
            errors.append(f"{module}: in {sources[kit]} but missing from {sources[other]}")
        for part in sorted(variants[kit]):
            for module in sorted(set(variants[kit][part]) - set(variants[other].get(part, {}))):
                errors.append(f"{module}: in {sources[kit]}/{part} but missing from {sources[other]}/{part}")
            for module in sorted(set(variants[kit][part]) - set(wrappers[kit])):
                errors.append(f"{module}: in {sources[kit]}/{part} but not a wrapper of {sources[kit]}")
    parts = sorted(set(variants["ihp"]) | set(variants["sky130"]))
    if not errors:
        entries = []
        for module in sorted(wrappers["ihp"]):
            entries.append(Entry(module, None, {kit: wrappers[kit][module] for kit in KITS}))
            for part in parts:
                if module in variants["ihp"][part]:
                    entries.append(Entry(module, part, {kit: variants[kit][part][module] for kit in KITS}))
        try:
            check_plan(arguments.plan, entries)
            text = write_map(entries, arguments.rtl, sources, parts)
        except ParseError as error:
            errors.append(str(error))
    if errors:
        for error in errors:
            print(f"CELL MAP ERROR {error}")
        print("CELL MAP FAIL")
        return 1

    with open(arguments.out, "w") as output:
        output.write(text)
    print(f"CELL MAP PASS {len(entries)} wrappers, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
