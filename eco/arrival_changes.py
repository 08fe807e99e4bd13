#!/usr/bin/env python3
"""Change in clock arrival at each existing register of the leaves that the change joined."""
import argparse
import sys


def read_report(path):
    sinks = {}
    leaves = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        if words[0] == 'leaf':
            leaves[words[1]] = words[2]
        elif words[0] == 'sink':
            sinks[(words[1], words[2])] = (float(words[3]), float(words[4]))
        else:
            sys.exit('arrival_changes: unread line in %s: %s' % (path, line.strip()))
    return leaves, sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--corner', action='append', nargs=3, metavar=('NAME', 'BEFORE', 'AFTER'), required=True)
    parser.add_argument('--spares', required=True, help='the layout stage\'s list of spares and leaves')
    args = parser.parse_args()

    new_registers = {}
    for line in open(args.spares):
        words = line.split()
        if words and words[0] == 'clock':
            new_registers[words[1]] = words[2]
    if not new_registers:
        sys.exit('arrival_changes: no clock lines in %s' % args.spares)
    leaves = sorted(set(new_registers.values()))

    worst = 0.0
    print('%-36s %-40s %8s %9s %9s %8s' % ('leaf', 'register', 'corner', 'before', 'after', 'change'))
    for name, before_path, after_path in args.corner:
        _, before = read_report(before_path)
        _, after = read_report(after_path)
        for leaf in leaves:
            existing = sorted(inst for (net, inst) in before if net == leaf)
            if not existing:
                sys.exit('arrival_changes: leaf %s has no register in %s' % (leaf, before_path))
            for inst in existing:
                if (leaf, inst) not in after:
                    sys.exit('arrival_changes: %s is no longer on %s in %s' % (inst, leaf, after_path))
                for edge, (old, new) in (('early', (before[(leaf, inst)][0], after[(leaf, inst)][0])),
                                         ('late', (before[(leaf, inst)][1], after[(leaf, inst)][1]))):
                    change = new - old
                    worst = max(worst, abs(change))
                    print('%-36s %-40s %8s %9.4f %9.4f %+8.4f' % (leaf, inst, name + '/' + edge, old, new, change))
    print('arrival_changes: %d leaves, largest change %.4f ns' % (len(leaves), worst))


if __name__ == '__main__':
    main()
