#!/usr/bin/env python3
"""Judge the flat timing sessions of a hierarchy and print their summary."""

import argparse
import os
import sys


def read_results(path):
    values = {}
    with open(path) as results:
        for line in results:
            name, _, value = line.rstrip("\n").partition("\t")
            values[name] = value
    return values


def number(values, name):
    value = values.get(name, "none")
    return None if value == "none" else float(value)


def shown(value):
    return "-" if value is None else f"{value:.3f}"


def timing(arguments):
    errors = []
    rows = []
    for path in arguments.results:
        session = os.path.basename(path).removesuffix(".tsv")
        if not os.path.exists(path):
            errors.append(f"{session}: no results, the session did not finish")
            continue
        values = read_results(path)
        if "unclocked" not in values:
            errors.append(f"{session}: results are incomplete")
            continue
        setup = number(values, "setup_wns_all_ns")
        hold = number(values, "hold_wns_all_ns")
        unconstrained = int(values["unconstrained"])
        unclocked = int(values["unclocked"])
        rows.append([session, shown(setup), values["setup_tns_ns"], values["setup_failing"],
                     shown(number(values, "setup_wns_partition_ns")), shown(number(values, "setup_wns_top_ns")),
                     shown(number(values, "setup_wns_boundary_ns")), shown(hold), values["hold_failing"],
                     str(unconstrained), str(unclocked)])
        if setup is None or hold is None:
            errors.append(f"{session}: no constrained path")
        if setup is not None and setup < arguments.setup_margin:
            errors.append(f"{session}: setup slack {setup:.3f} ns under {arguments.setup_margin:.2f} ns, "
                          f"{values['setup_worst_path']}")
        if hold is not None and hold < arguments.hold_margin:
            errors.append(f"{session}: hold slack {hold:.3f} ns under {arguments.hold_margin:.2f} ns, "
                          f"{values['hold_worst_path']}")
        if unconstrained:
            errors.append(f"{session}: {unconstrained} unconstrained endpoints, {values['unconstrained_names']}")
        if unclocked:
            errors.append(f"{session}: {unclocked} register clock pins without a clock, {values['unclocked_names']}")
        if values.get("spare_clock_pins", "0") != "0":
            print(f"{session}: clock pins of spare registers, tied and not counted: {values['spare_clock_pins']}")
        if values.get("unread_inputs"):
            print(f"{session}: unread inputs, not counted as endpoints: {values['unread_inputs']}")
    header = ["session", "setup", "tns", "failing", "in tiles", "in top", "across", "hold", "failing",
              "unconstr.", "unclocked"]
    table(header, rows)
    return verdict("TIMING", errors)


def clock(arguments):
    errors = []
    values = read_results(arguments.results)
    name = arguments.clock
    if not values.get(f"{name}_registers") or int(values[f"{name}_registers"]) == 0:
        return verdict("CLOCK", [f"{name} reaches no register"])
    insertion = number(values, f"{name}_insertion_ns")
    earliest = number(values, f"{name}_earliest_ns")
    latest = number(values, f"{name}_latest_ns")
    mean = number(values, f"{name}_mean_all_ns")
    rows = [[name, values[f"{name}_registers"], shown(insertion), shown(earliest), shown(latest),
             shown(latest - earliest), shown(mean)]]
    if insertion > arguments.max_insertion:
        errors.append(f"{name} insertion delay {insertion:.3f} ns over {arguments.max_insertion} ns at "
                      f"{values[name + '_insertion_pin']}")
    if latest - earliest > arguments.max_skew:
        errors.append(f"{name} skew {latest - earliest:.3f} ns over {arguments.max_skew} ns, from "
                      f"{values[name + '_earliest_pin']} to {values[name + '_latest_pin']}")
    for related in arguments.related:
        if not values.get(f"{related}_registers") or int(values[f"{related}_registers"]) == 0:
            errors.append(f"{related} reaches no register")
            continue
        other_insertion = number(values, f"{related}_insertion_ns")
        other_earliest = number(values, f"{related}_earliest_ns")
        other_latest = number(values, f"{related}_latest_ns")
        other_mean = number(values, f"{related}_mean_all_ns")
        rows.append([related, values[f"{related}_registers"], shown(other_insertion), shown(other_earliest),
                     shown(other_latest), shown(other_latest - other_earliest), shown(other_mean)])
        spread = max(latest, other_latest) - min(earliest, other_earliest)
        print(f"{related} mean arrival {other_mean - mean:+.3f} ns from {name}'s, "
              f"spread over both trees {spread:.3f} ns")
        if other_insertion > arguments.max_insertion:
            errors.append(f"{related} insertion delay {other_insertion:.3f} ns over {arguments.max_insertion} ns")
        if spread > arguments.max_skew:
            errors.append(f"{related} and {name} registers spread over {spread:.3f} ns, more than {arguments.max_skew} ns")
    table(["clock", "registers", "insertion", "earliest", "latest", "skew", "mean"], rows)
    levels = [key for key in values if key.startswith(f"{name}_mean_") and key != f"{name}_mean_all_ns"]
    for key in sorted(levels):
        level = key.removeprefix(f"{name}_mean_").removesuffix("_ns")
        print(f"{name} mean arrival in {level}: {values[key]} ns")
    for key in sorted(key for key in values if key.startswith(f"{name}_insertion_in_")):
        level = key.removeprefix(f"{name}_insertion_in_").removesuffix("_ns")
        print(f"{name} insertion delay in {level}: {values[key]} ns")
    print(f"{name} latest arrival at {values.get(name + '_insertion_pin', '-')}")
    print(f"limits: insertion {arguments.max_insertion} ns, skew {arguments.max_skew} ns "
          "(arrivals midway between early and late; insertion is the latest late arrival)")
    return verdict("CLOCK", errors)


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.rjust(width) if index else cell.ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))


def verdict(name, errors):
    for error in errors:
        print(f"{name} ERROR {error}")
    print(f"{name} {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    checks = parser.add_subparsers(dest="check", required=True)
    timing_parser = checks.add_parser("timing")
    timing_parser.add_argument("results", nargs="+", help="MODE_CORNER.tsv of each session")
    timing_parser.add_argument("--setup-margin", type=float, default=0.0)
    timing_parser.add_argument("--hold-margin", type=float, default=0.0)
    clock_parser = checks.add_parser("clock")
    clock_parser.add_argument("results")
    clock_parser.add_argument("--clock", required=True)
    clock_parser.add_argument("--related", nargs="*", default=[])
    clock_parser.add_argument("--max-insertion", type=float, required=True)
    clock_parser.add_argument("--max-skew", type=float, required=True)
    arguments = parser.parse_args()
    sys.exit(timing(arguments) if arguments.check == "timing" else clock(arguments))


if __name__ == "__main__":
    main()
