#!/usr/bin/env python3
import argparse
import re
import sys

sys.path.insert(0, sys.path[0])
from handoff_sdc import statements, flat  # noqa: E402
from handoff_views import group_end, pins_of  # noqa: E402


# SDC WITH ONE EXCEPTION LESS
def drop_exception(args):
    with open(args.source) as handle:
        header = ''.join(line for line in handle if line.startswith('#'))
    kept = []
    dropped = None
    for statement in statements(args.source):
        if dropped is None and flat(statement).startswith(args.command) and args.match in flat(statement):
            dropped = flat(statement)
            continue
        kept.append(statement)
    if dropped is None:
        sys.exit(f'no {args.command} statement with {args.match} in {args.source}')
    with open(args.out, 'w') as handle:
        handle.write(header + '\n'.join(kept) + '\n')
    print(f'CASE dropped: {dropped}')


# LIBERTY WITH ONE ARC CHANGED
def change_arc(args):
    lines = open(args.source).readlines()
    pins = pins_of(lines)
    if args.pin not in pins:
        sys.exit(f'no pin {args.pin} in {args.source}')
    start, end = pins[args.pin]
    for index in range(start, end):
        if re.match(r'\s*timing\s*\(\s*\)\s*\{', lines[index]):
            close = group_end(lines, index)
            if re.search(rf'timing_type\s*:\s*{args.kind}\b', ''.join(lines[index:close])):
                for row in range(index, close):
                    if lines[row].lstrip().startswith(('values', '"')):
                        lines[row] = re.sub(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?',
                                            lambda m: f'{float(m.group(0)) + args.add:g}', lines[row])
                with open(args.out, 'w') as handle:
                    handle.write(''.join(lines))
                print(f'CASE {args.kind} arc of {args.pin} moved by {args.add:+g} ps')
                return
    sys.exit(f'no {args.kind} arc on {args.pin}')


# ABSTRACT WITH ONE PIN MOVED
def move_pin(args):
    text = open(args.source).read()
    match = re.search(rf'^(\s*PIN {re.escape(args.pin)}\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)', text, re.S | re.M)
    if not match:
        sys.exit(f'no pin {args.pin} with a rectangle in {args.source}')
    x0, y0, x1, y1 = (float(v) for v in match.groups()[1:])
    moved = f'{x0 + args.dx:g} {y0} {x1 + args.dx:g} {y1}'
    with open(args.out, 'w') as handle:
        handle.write(text[:match.start(2)] + moved + text[match.end(5):])
    print(f'CASE pin {args.pin} moved by {args.dx:+g} um')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command_name', required=True)
    one = commands.add_parser('sdc')
    one.add_argument('--source', required=True)
    one.add_argument('--command', default='set_max_delay')
    one.add_argument('--match', required=True)
    one.add_argument('--out', required=True)
    one.set_defaults(run=drop_exception)
    one = commands.add_parser('liberty')
    one.add_argument('--source', required=True)
    one.add_argument('--pin', required=True)
    one.add_argument('--kind', default='setup_rising')
    one.add_argument('--add', type=float, default=20.0)
    one.add_argument('--out', required=True)
    one.set_defaults(run=change_arc)
    one = commands.add_parser('lef')
    one.add_argument('--source', required=True)
    one.add_argument('--pin', required=True)
    one.add_argument('--dx', type=float, default=0.5)
    one.add_argument('--out', required=True)
    one.set_defaults(run=move_pin)
    args = parser.parse_args()
    args.run(args)


if __name__ == '__main__':
    main()
