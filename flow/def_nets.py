#!/usr/bin/env python3
"""Copy a DEF with only the nets whose names match a pattern, for a picture of them."""
import fnmatch
import re
import sys


def main():
    source, target, pattern = sys.argv[1:4]
    text = open(source).read()
    nets = re.search(r'^NETS (\d+) ;\n(.*?)^END NETS\n', text, re.S | re.M)
    specials = re.search(r'^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n', text, re.S | re.M)
    if not nets or not specials:
        sys.exit('def_nets: %s has no NETS or SPECIALNETS section' % source)
    kept = [net + ';' for net in nets.group(2).split(';') if net.strip() and
            fnmatch.fnmatch(net.split()[1], pattern)]
    if not kept:
        sys.exit('def_nets: no net of %s matches %s' % (source, pattern))
    body = 'NETS %d ;\n%s\nEND NETS\n' % (len(kept), '\n'.join(kept))
    text = text[:nets.start()] + body + text[nets.end():]
    specials = re.search(r'^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n', text, re.S | re.M)
    text = text[:specials.start()] + text[specials.end():]
    open(target, 'w').write(text)
    print('def_nets: %d nets of %s kept' % (len(kept), pattern))


if __name__ == '__main__':
    main()
