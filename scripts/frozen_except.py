#!/usr/bin/env python3
"""Write the cells that a functional ECO removed or moved into a sign-off configuration's [frozen] except list."""

import argparse
import sys

MARKER = '  # Cells that the ECO removed or moved, written by scripts/frozen_except.py from its lists'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('config', help='sign-off configuration to rewrite')
    parser.add_argument('lists', nargs='+', help="the ECO's lists of removed or moved cells, a name a line")
    parser.add_argument('--check', action='store_true', help='fail unless the configuration already holds the list')
    args = parser.parse_args()

    # The database escapes the brackets of flat names, and sign-off prints them plain
    names = set()
    for path in args.lists:
        with open(path) as stream:
            names.update(line.strip().replace('\\', '') for line in stream if line.strip())
    names = sorted(names)
    if not names:
        sys.exit(f'frozen_except.py: {" ".join(args.lists)} name no cell')
    with open(args.config) as stream:
        lines = stream.read().split('\n')
    if MARKER not in lines:
        sys.exit(f'frozen_except.py: {args.config} has no line "{MARKER.strip()}" in its except list')
    start = lines.index(MARKER) + 1
    end = start
    while end < len(lines) and lines[end] != ']':
        end += 1
    if end == len(lines):
        sys.exit(f'frozen_except.py: the except list of {args.config} does not end')

    # Eight names a line, each quoted, since a name holds no quote
    entries = []
    for first in range(0, len(names), 8):
        entries.append('  ' + ' '.join(f'"{name}",' for name in names[first:first + 8]))
    text = '\n'.join(lines[:start] + entries + lines[end:])
    if args.check:
        if text != '\n'.join(lines):
            sys.exit(f'frozen_except.py: the except list of {args.config} differs from {" ".join(args.lists)}')
        print(f'{args.config}: {len(names)} cells, as listed')
        return
    with open(args.config, 'w') as stream:
        stream.write(text)
    print(f'{args.config}: {len(names)} cells written')


if __name__ == '__main__':
    main()
