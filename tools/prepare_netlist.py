#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
CONNECTION = re.compile(r'\.\s*[\w$]+\s*\(\s*[^)\s]')
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign',
            'reg', 'supply0', 'supply1', 'tri', 'wand', 'wor'}


def liberty_cells(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            for line in handle:
                match = CELL.match(line)
                if match:
                    cells.add(match.group(1))
    return cells


def statements(handle):
    """Yield (first line, text) for each statement, comments passed through alone."""
    text = []
    for line in handle:
        stripped = line.strip()
        if not text and (not stripped or stripped.startswith('//') or stripped.startswith('/*')):
            yield line, line
            continue
        text.append(line)
        if stripped.endswith(';') or stripped == 'endmodule':
            yield text[0], ''.join(text)
            text = []
    if text:
        raise SystemExit('netlist ends inside a statement: ' + text[0].strip())


def drop_ports(header, ports):
    match = re.match(r'(\s*module\s+\S+\s*\()(.*)(\)\s*;\s*)$', header, re.S)
    if not match:
        raise SystemExit('cannot read the module header')
    names = [name.strip() for name in match.group(2).split(',')]
    missing = ports - set(names)
    if missing:
        raise SystemExit('ports not in the module header: ' + ' '.join(sorted(missing)))
    kept = [name for name in names if name not in ports]
    return match.group(1) + ',\n    '.join(kept) + match.group(3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--remove-port', action='append', default=[])
    parser.add_argument('--top', required=True)
    parser.add_argument('netlist')
    parser.add_argument('output')
    args = parser.parse_args()

    known = liberty_cells(args.liberty)
    if not known:
        raise SystemExit('no cells in the Liberty files')
    ports = set(args.remove_port)
    declared = set()
    dropped = collections.Counter()
    kept = 0
    in_top = False
    seen_top = False

    with open(args.netlist) as source, open(args.output, 'w') as target:
        for first, text in statements(source):
            words = first.split()
            if words and words[0] == 'module':
                in_top = re.match(r'module\s+' + re.escape(args.top) + r'\b', first.strip()) is not None
                if in_top:
                    seen_top = True
                    if ports:
                        text = drop_ports(text, ports)
                target.write(text)
                continue
            if words and words[0] == 'endmodule':
                in_top = False
                target.write(text)
                continue

            # Removed ports stay as wires, so their drivers still load something.
            if in_top and words and words[0] == 'output':
                match = re.match(r'\s*output\s+(\[[^\]]*\]\s*)?(\S+)\s*;', text)
                if match and match.group(2) in ports:
                    declared.add(match.group(2))
                    text = text.replace('output', 'wire', 1)
                target.write(text)
                continue

            match = INSTANCE.match(first)
            if match and match.group(1) not in KEYWORDS:
                cell = match.group(1)
                if cell in known:
                    kept += 1
                elif CONNECTION.search(text[text.index('(') + 1:]):
                    raise SystemExit('unknown cell with connected pins: ' + text.strip()[:200])
                else:
                    dropped[cell] += 1
                    continue
            target.write(text)

    if not seen_top:
        raise SystemExit('no module ' + args.top)
    if declared != ports:
        raise SystemExit('no output declaration for: ' + ' '.join(sorted(ports - declared)))
    print(f'prepare_netlist: {kept} cells kept')
    for cell, count in sorted(dropped.items()):
        print(f'prepare_netlist: dropped {count} {cell} (no Liberty cell, no pin connected)')
    for port in sorted(ports):
        print(f'prepare_netlist: output {port} made a wire')


if __name__ == '__main__':
    sys.exit(main())
