#!/usr/bin/env python3
"""The earliest delivery at each group of slice inputs, from the table of
flow/reports/slice_inputs.tcl."""

import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: slice_inputs.py TABLE')
    groups = {}
    with open(sys.argv[1]) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        if header != ['slice', 'pin', 'driver', 'earliest_ps', 'mean_clock_ps', 'margin_ps']:
            sys.exit('unexpected header in %s' % sys.argv[1])
        for line in stream:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                sys.exit('unparsed line in %s: %r' % (sys.argv[1], line))
            pin = fields[1].split('/', 1)[1]
            group = 'req_*' if pin.startswith('req_') else re.sub(r'\[\d+\]$', '', pin)
            groups.setdefault(group, []).append((float(fields[5]), fields[1]))
    if not groups:
        sys.exit('no slice input in %s' % sys.argv[1])
    print('%-12s %6s %10s %10s  %s' % ('Inputs', 'Pins', 'Earliest', 'Median', 'Earliest pin'))
    for group, values in sorted(groups.items()):
        values.sort()
        print('%-12s %6d %10.1f %10.1f  %s' % (group, len(values), values[0][0], values[len(values) // 2][0],
                                               values[0][1]))


if __name__ == '__main__':
    sys.exit(main())
