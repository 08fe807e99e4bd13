#!/usr/bin/env python3
"""Turn output ports of a flat netlist's top module into plain wires, for an equivalence check."""
import re
import sys


def main():
    source, target, top = sys.argv[1:4]
    names = set(sys.argv[4:])
    text = open(source).read()
    start = re.search(r'\bmodule\s+%s\b' % re.escape(top), text)
    if not start:
        sys.exit('drop_ports: module %s not found' % top)
    head_end = text.index(');', start.end())
    head = text[start.end():head_end]
    for name in names:
        pattern = r'(\(|,)\s*%s\s*(?=,|$)' % re.escape(name)
        head, count = re.subn(pattern, r'\1', head.rstrip())
        if count != 1:
            sys.exit('drop_ports: port %s not found in the header of %s' % (name, top))
    head = re.sub(r',\s*$', '', head).replace('(,', '(')
    body = text[head_end:]
    for name in names:
        body, count = re.subn(r'\boutput(\s*\[[^\]]*\])?\s+%s\s*;' % re.escape(name), r'wire\1 %s;' % name, body, count=1)
        if count != 1:
            sys.exit('drop_ports: declaration of %s not found' % name)
    open(target, 'w').write(text[:start.end()] + head + body)


if __name__ == '__main__':
    main()
