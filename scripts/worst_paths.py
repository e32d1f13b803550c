#!/usr/bin/env python3
"""Print the worst paths of a timing report, one line each, for the run records."""
import re
import sys


def paths(text):
    for block in re.split(r'\n(?=Startpoint: )', text):
        start = re.search(r'^Startpoint: (\S+)', block, re.M)
        end = re.search(r'^Endpoint: (\S+)', block, re.M)
        group = re.search(r'^Path Group: (.+)$', block, re.M)
        slack = re.search(r'^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)', block, re.M)
        if not start:
            continue
        if not (end and group and slack):
            sys.exit(f'unparsed path from {start.group(1)}')
        yield float(slack.group(1)), group.group(1), start.group(1), end.group(1)


def main():
    if len(sys.argv) < 3:
        sys.exit('usage: worst_paths.py COUNT REPORT...')
    count = int(sys.argv[1])
    for name in sys.argv[2:]:
        found = sorted(paths(open(name).read()))
        if not found:
            sys.exit(f'{name}: no path')
        print(name)
        for slack, group, start, end in found[:count]:
            print(f'  {slack:+.3f} ns  {group:<12} {start} -> {end}')


main()
