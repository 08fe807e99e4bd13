"""Tables of the AXI clock offset and the link domains' setup slack, from the timing sessions."""

import argparse
import csv
import sys

LINK_PERIOD_NS = 10.0
LINK_SHORTEST_NS = 9.99


def read_session(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def worst(rows, source, target, check, kind="data"):
    for row in rows:
        if (row["from"], row["to"], row["check"], row["kind"]) == (source, target, check, kind):
            if row["slack_ns"] == "none":
                return None
            return float(row["slack_ns"])
    return None


def table(header, rows, widths):
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-slow", required=True)
    parser.add_argument("--top-fast", required=True)
    parser.add_argument("--partition-slow", required=True)
    parser.add_argument("--core", default="core_clk")
    parser.add_argument("--axi", default="axi_clk")
    parser.add_argument("--links", nargs="+", required=True)
    parser.add_argument("--partition-link", default="link_clk")
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    sessions = {"slow": read_session(args.top_slow), "fast": read_session(args.top_fast)}
    partition = read_session(args.partition_slow)
    missing = []

    def figure(rows, source, target, check, label):
        value = worst(rows, source, target, check)
        if value is None:
            missing.append(label)
        return value

    # An offset moves one side's edges against the other's: s_axi_aclk later by d takes d from the
    # setup of AXI-to-core paths and from the hold of core-to-AXI paths, and earlier by d from the
    # setup of core-to-AXI paths and the hold of AXI-to-core paths.
    slacks = {}
    for corner, rows in sessions.items():
        for source, target in ((args.core, args.axi), (args.axi, args.core)):
            for check in ("setup", "hold"):
                slacks[corner, source, check] = figure(rows, source, target, check,
                                                       f"{corner} {source} to {target} {check}")

    links = {}
    for link in args.links:
        links[link] = figure(sessions["slow"], link, link, "setup", f"slow {link} setup")
    links["partition"] = figure(partition, args.partition_link, args.partition_link, "setup",
                                f"slow partition {args.partition_link} setup")

    if missing:
        print("clock-offsets: no path for " + ", ".join(missing), file=sys.stderr)
        return 1

    def ns(value):
        return f"{value:+.3f} ns"

    offset_rows = []
    for label, source, check in (
            (f"``{args.core}`` to ``{args.axi}``, worst setup slack", args.core, "setup"),
            (f"``{args.core}`` to ``{args.axi}``, worst hold slack", args.core, "hold"),
            (f"``{args.axi}`` to ``{args.core}``, worst setup slack", args.axi, "setup"),
            (f"``{args.axi}`` to ``{args.core}``, worst hold slack", args.axi, "hold")):
        offset_rows.append([label] + [ns(slacks[corner, source, check]) for corner in ("slow", "fast")] + [args.run])
    later = {corner: min(slacks[corner, args.core, "hold"], slacks[corner, args.axi, "setup"]) for corner in sessions}
    earlier = {corner: min(slacks[corner, args.core, "setup"], slacks[corner, args.axi, "hold"]) for corner in sessions}
    offset_rows.append(["``s_axi_aclk`` after ``core_clk``, at most"]
                       + [f"{later[corner]:.3f} ns" for corner in ("slow", "fast")] + [args.run])
    offset_rows.append(["``s_axi_aclk`` before ``core_clk``, at most"]
                       + [f"{earlier[corner]:.3f} ns" for corner in ("slow", "fast")] + [args.run])
    print(table(["Figure", "Slow corner", "Fast corner", "Run"], offset_rows, [48, 14, 14, 30]))
    print()

    link_rows = [[f"``{link}``, top's ports", ns(links[link]), args.run] for link in args.links]
    link_rows.append([f"``{args.partition_link}``, in the partition", ns(links["partition"]), args.run])
    print(table(["Link domain", "Setup slack, slow corner", "Run"], link_rows, [34, 24, 30]))
    print()

    # The link ports' budgets are absolute and the link crossings bounded by a maximum delay, so a
    # shorter link period takes its difference from the setup slack within each link domain alone.
    least = min(links.values())
    covered = least >= LINK_PERIOD_NS - LINK_SHORTEST_NS
    print(f"clock-offsets: s_axi_aclk after core_clk at most {min(later.values()):.3f} ns, "
          f"before at most {min(earlier.values()):.3f} ns; least link setup slack {least:+.3f} ns, "
          f"a link period of {LINK_SHORTEST_NS} ns is {'covered' if covered else 'not covered'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
