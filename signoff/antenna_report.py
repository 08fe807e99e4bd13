#!/usr/bin/env python3
"""Antenna results of the stricter deck, and the top's layout without its partition diodes."""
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


def strip_diodes(source, target, pattern):
    text = open(source).read()
    name = re.compile(rf"^\s*-\s+{pattern}\s.*;\s*$")
    lines = []
    removed = 0
    in_components = False
    for line in text.split("\n"):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        if in_components and name.match(line):
            removed += 1
            continue
        lines.append(re.sub(rf" \( {pattern} \S+ \)", "", line))
    if removed == 0:
        print(f"no component matches {pattern} in {source}")
        return 1
    text = "\n".join(lines)
    header = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text.replace(header.group(0), f"COMPONENTS {int(header.group(1)) - removed} ;", 1)
    open(target, "w").write(text)
    print(f"{removed} components removed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    reading = commands.add_parser("report")
    reading.add_argument("database")
    stripping = commands.add_parser("strip")
    stripping.add_argument("source")
    stripping.add_argument("target")
    stripping.add_argument("--pattern", default=r"partition_diode_\d+")
    arguments = parser.parse_args()
    if arguments.command == "report":
        return report(arguments.database)
    return strip_diodes(arguments.source, arguments.target, arguments.pattern)


if __name__ == "__main__":
    sys.exit(main())
