#!/usr/bin/env python3
import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r'^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s+(\S+)\s*\(')
TOOL_STAMP = re.compile(r'generated-by:')
CORE_SOURCE = {'w': 'clk_pll_a', 'n': 'clk_pll_b', 'shift': 'clk_scan'}


def fail(text):
    sys.exit(f'FAIL {text}')


def group_end(lines, start):
    """Index of the line that closes the group opened on lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count('{') - lines[index].count('}')
        if depth == 0:
            return index
    fail(f'group opened on line {start + 1} is never closed')


def timing_groups(lines, start, end):
    """(related_pin, timing_type) of each timing() group between two lines."""
    found = []
    index = start
    while index < end:
        if re.match(r'\s*timing\s*\(\s*\)\s*\{', lines[index]):
            close = group_end(lines, index)
            text = ''.join(lines[index:close])
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', text)
            kind = re.search(r'timing_type\s*:\s*(\w+)', text)
            found.append((related.group(1) if related else '', kind.group(1) if kind else 'combinational'))
            index = close
        index += 1
    return found


def edit_arcs(lines, start, end, choose):
    """Rewrites the tables of a pin's timing groups. choose(text) gives, for the text of a
    group, None or the table names and the function of a value; returns what it gave."""
    edited = []
    index = start
    while index < end:
        if re.match(r'\s*timing\s*\(\s*\)\s*\{', lines[index]):
            close = group_end(lines, index)
            chosen = choose(''.join(lines[index:close]))
            if chosen:
                names, change = chosen
                table = None
                for row in range(index, close):
                    opened = re.match(r'\s*(\w+)\s*\(', lines[row])
                    if opened and opened.group(1) in names:
                        table = opened.group(1)
                    elif table and re.match(r'\s*\}', lines[row]):
                        table = None
                    elif table and not re.match(r'\s*index_', lines[row]):
                        lines[row] = re.sub(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?',
                                            lambda m: f'{change(float(m.group(0))):.6g}', lines[row])
                edited.append(chosen)
            index = close
        index += 1
    return edited


def timing_type(text):
    kind = re.search(r'timing_type\s*:\s*(\w+)', text)
    return kind.group(1) if kind else 'combinational'


def scale_delay_arcs(lines, start, end, early, late, kinds):
    """Scales the delay tables of a pin's arcs of the given types; early or late by group."""
    delays = ('cell_rise', 'cell_fall')
    chosen = edit_arcs(lines, start, end, lambda text: None if timing_type(text) not in kinds else
                       (delays, (lambda value: value * early)) if 'sdf_cond' in text else
                       (delays, (lambda value: value * late)))
    return ['early' if change(1.0) == early else 'late' for _, change in chosen]


def credit_port(lines, start, end, direction, setup, hold):
    """Gives a port's arcs the common path credit of the flat timing, in ps."""
    checks = ('rise_constraint', 'fall_constraint')
    delays = ('cell_rise', 'cell_fall')
    if direction == 'input':
        choose = {'setup_rising': (checks, lambda value: value - setup),
                  'hold_rising': (checks, lambda value: value - hold)}
        return edit_arcs(lines, start, end, lambda text: choose.get(timing_type(text)))
    return edit_arcs(lines, start, end, lambda text: None if timing_type(text) != 'rising_edge' else
                     (delays, (lambda value: value + hold)) if 'sdf_cond' in text else
                     (delays, (lambda value: value - setup)))


def common_path_credits(path, sdc, mode):
    """{port: (setup, hold)} of the ports timed against clk_core_out, from the model session."""
    referred = set(re.findall(r'^set_(?:input|output)_delay .*-clock \[get_clocks \{clk_core_out\}\].*'
                              r'\[get_ports \{([^}]+)\}\]$', open(sdc).read(), re.M))
    if not referred and mode != 'shift':
        fail(f'no port timed against clk_core_out in {sdc}')
    credits = {}
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 5:
            fail(f'unparsed line in {path}: {line.strip()}')
        if fields[0] not in referred:
            continue
        try:
            on_max, on_min, off_max, off_min = map(float, fields[1:])
        except ValueError:
            fail(f'port {fields[0]} timed against clk_core_out has no slack in {path}: {line.strip()}')
        credits[fields[0]] = (on_max - off_max, on_min - off_min)
    missing = referred - set(credits)
    if missing:
        fail(f'no common path credit for {sorted(missing)[:5]} in {path}')
    return credits


def latency_free_ports(sdc):
    """Ports whose paths are bounded by a set_max_delay that ignores clock latency."""
    text = open(sdc).read().replace('\\\n', ' ')
    ports = set()
    for statement in text.splitlines():
        if statement.startswith('set_max_delay') and '-ignore_clock_latency' in statement and ' -to ' not in statement:
            ports.update(re.findall(r'\[get_ports \{([^}]*)\}\]', statement))
    return sorted(ports)


def splice_pins(lines, ideal, names):
    """Replaces the named pin groups by those of the ideal-clock model, with their templates."""
    ideal_pins = pins_of(ideal)
    templates = {}
    for index, line in enumerate(ideal):
        match = re.match(r'\s*lu_table_template\s*\(\s*(\w+)\s*\)', line)
        if match:
            templates[match.group(1)] = ideal[index:group_end(ideal, index) + 1]
    used = set()
    for name in names:
        if name not in ideal_pins:
            fail(f'pin {name} is missing from the model with ideal clocks')
        start, end = pins_of(lines)[name]
        group = ideal[ideal_pins[name][0]:ideal_pins[name][1] + 1]
        used.update(re.findall(r'\((template_\d+)\)', ''.join(group)))
        lines[start:end + 1] = [re.sub(r'\((template_\d+)\)', r'(ideal_\1)', line) for line in group]
    last = max(index for index, line in enumerate(lines) if re.match(r'\s*lu_table_template\s*\(', line))
    last = group_end(lines, last)
    added = []
    for name in sorted(used):
        if name not in templates:
            fail(f'template {name} is missing from the model with ideal clocks')
        added += [line.replace(f'({name})', f'(ideal_{name})', 1) for line in templates[name]]
    lines[last + 1:last + 1] = added


def pins_of(lines):
    """{pin: (first line, last line)} of the pins of the library's one cell."""
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match:
            found[match.group(1)] = (index, group_end(lines, index))
    return found


# LIBERTY
def liberty(args):
    # The timer's own comments are left out, and the header says what they said.
    with open(args.raw) as handle:
        lines = [line for line in handle if not TOOL_STAMP.search(line) and not re.match(r'\s*/\*.*\*/\s*$', line)]
    figures = dict(line.split() for line in open(args.figures))
    area = float(figures['area_um2'])
    leakage_w = float(figures['leakage_w'])
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', ''.join(lines[:40]))
    scale = {'pW': 1e12, 'nW': 1e9, 'uW': 1e6, 'mW': 1e3}.get(unit.group(1) if unit else '')
    if scale is None:
        fail('the model names no leakage unit that the script knows')

    cells = [index for index, line in enumerate(lines) if re.match(r'\s*cell\s*\(', line)]
    if len(cells) != 1:
        fail(f'the model holds {len(cells)} cells, not one')
    cell = cells[0]
    area_lines = [index for index in range(cell, cell + 5) if re.match(r'\s*area\s*:', lines[index])]
    if not area_lines:
        fail('no area in the cell')
    lines[area_lines[0]] = f'    area : {area:.3f};\n    cell_leakage_power : {leakage_w * scale:.1f};\n'

    # The reset pins take their arcs from the model with ideal clocks, since their bound
    # in the constraints ignores clock latency.
    with open(args.ideal) as handle:
        ideal = [line for line in handle if not TOOL_STAMP.search(line) and not re.match(r'\s*/\*.*\*/\s*$', line)]
    free = latency_free_ports(args.sdc)
    if not free:
        fail(f'no port bounded without clock latency in {args.sdc}')
    splice_pins(lines, ideal, free)

    # The forwarded clock must be a clock arc of the mode's core clock source.
    pins = pins_of(lines)
    if 'clk_core_out' not in pins:
        fail('no pin clk_core_out')
    arcs = timing_groups(lines, *pins['clk_core_out'])
    source = CORE_SOURCE[args.mode]
    if (source, 'combinational') not in arcs:
        fail(f'no clock arc {source} -> clk_core_out in mode {args.mode}: {arcs}')

    # The model writes its delay arcs, the clock arc to clk_core_out and every clock to
    # output arc, without the derates that its check arcs carry, so an output would reach
    # the top 5% early at the late edge and late at the early one. The delays are scaled
    # by the constraints' own derates, the early times being those in the groups with an
    # sdf_cond.
    derates = dict(re.findall(r'^set_timing_derate -(early|late) (\S+)$', open(args.sdc).read(), re.M))
    if set(derates) != {'early', 'late'}:
        fail(f'no early and late derate in {args.sdc}')
    early, late = float(derates['early']), float(derates['late'])
    scaled = scale_delay_arcs(lines, *pins['clk_core_out'], early, late, {'combinational'})
    if sorted(scaled) != ['early', 'late']:
        fail(f'clock arc groups to clk_core_out are {scaled}, not one early and one late')
    outputs = 0
    for pin, (start, end) in pins.items():
        if pin == 'clk_core_out' or not re.search(r'direction\s*:\s*output', ''.join(lines[start:end])):
            continue
        groups = scale_delay_arcs(lines, start, end, early, late, {'rising_edge', 'falling_edge'})
        if groups.count('early') != groups.count('late'):
            fail(f'output {pin} has {groups.count("early")} early and {groups.count("late")} late arc groups')
        outputs += bool(groups)
    if not outputs:
        fail('no clock to output arc in the model')

    # The ports timed against clk_core_out share the block's tree with it up to the branch
    # of clk_core_out. Their arcs take the credit that flat timing gives for the shared
    # part, so the model holds for a top that times them against clk_core_out, as the
    # integration notes ask, and only for that.
    credits = common_path_credits(args.credit, args.sdc, args.mode)
    for port, (setup, hold) in sorted(credits.items()):
        start, end = pins[port]
        direction = re.search(r'direction\s*:\s*(\w+)', ''.join(lines[start:end])).group(1)
        if not credit_port(lines, start, end, direction, setup, hold):
            fail(f'port {port} has no arcs for its common path credit')
    largest = max((max(pair) for pair in credits.values()), default=0.0)
    trees = sorted(pin for pin, (start, end) in pins.items()
                   if any(kind == 'max_clock_tree_path' for _, kind in timing_groups(lines, start, end)))
    if source not in trees:
        fail(f'no insertion delay on {source}')
    print(f'LIBERTY {args.mode} {args.corner} clock arc delays to clk_core_out scaled: {scaled}, '
          f'clock to output delays scaled on {outputs} outputs, '
          f'common path credit on {len(credits)} ports up to {largest:.2f} ps, '
          f'arcs with ideal clocks on {free}')
    print(f'LIBERTY {args.mode} {args.corner} area {area:.3f} um2 leakage {leakage_w * 1e6:.1f} uW '
          f'clock arcs {sorted(set(r for r, k in arcs if k == "combinational"))} -> clk_core_out, insertion on {trees}')

    header = (f'/* Generated by make handoff (scripts/handoff_model.tcl, scripts/handoff_views.py) from the\n'
              f'   routed layout in mode {args.mode} at {args.corner}. The area is the outline and the leakage\n'
              f'   the whole block at this corner, both set by the script. The arcs of {", ".join(free)}\n'
              f'   are taken from a model with ideal clocks. The script applies the constraints\'\n'
              f'   derates to the delay arcs, which the timer writes without them, and gives the\n'
              f'   ports timed against clk_core_out the common path credit of the flat timing, so\n'
              f'   that they hold only against clk_core_out. Where an arc comes\n'
              f'   twice, the group with an sdf_cond holds its early times. Do not edit. */\n')
    with open(args.out, 'w') as handle:
        handle.write(header + ''.join(lines))


# LEF
def lef(args):
    with open(args.raw) as handle:
        lines = [line for line in handle if not TOOL_STAMP.search(line)]
    text = ''.join(lines)
    for name, use in (('VDD', 'POWER'), ('VSS', 'GROUND')):
        match = re.search(rf'^\s*PIN {name}\b(.*?)^\s*END {name}\b', text, re.S | re.M)
        if not match or f'USE {use}' not in match.group(1) or 'RECT' not in match.group(1):
            fail(f'supply pin {name} with USE {use} and shapes is missing from the abstract')
    obstruction = re.search(r'^\s*OBS\b(.*?)^\s*END\b', text, re.S | re.M)
    layers = set(re.findall(r'LAYER (M\d)\b', obstruction.group(1))) if obstruction else set()
    missing = [layer for layer in args.routing_layers.split() if layer not in layers]
    if missing:
        fail(f'no obstruction on {missing}')
    print(f'LEF supply pins VDD VSS, obstructions on {sorted(layers)}')
    header = ('# Generated by make handoff (scripts/handoff_lef.tcl, scripts/handoff_views.py) from the\n'
              '# routed layout. Do not edit.\n')
    with open(args.out, 'w') as handle:
        handle.write(header + text)


# PIN ORDER
def def_pins(path):
    """Die box and {pin: dict} of a DEF, rectangles in microns."""
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(v) / units for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.S | re.M)
    if not section:
        fail(f'{path} has no PINS section')
    pins = {}
    for entry in section.group(1).split(';'):
        if not entry.strip():
            continue
        name = re.search(r'-\s+(\S+)\s+\+\s+NET', entry)
        if not name:
            fail(f'unparsed pin entry: {entry.strip()[:80]}')
        place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', entry)
        shapes = re.findall(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry)
        if not place or not shapes:
            fail(f'pin {name.group(1)} has no placement or shape')
        if place.group(3) != 'N':
            fail(f'pin {name.group(1)} is placed {place.group(3)}, which the script does not turn')
        x, y = float(place.group(1)) / units, float(place.group(2)) / units
        rects = [(layer, round(x + float(a) / units, 4), round(y + float(b) / units, 4),
                  round(x + float(c) / units, 4), round(y + float(d) / units, 4)) for layer, a, b, c, d in shapes]
        direction = re.search(r'\+ DIRECTION (\w+)', entry)
        use = re.search(r'\+ USE (\w+)', entry)
        pins[name.group(1)] = {'direction': direction.group(1) if direction else '', 'use': use.group(1) if use else 'SIGNAL',
                               'x': x, 'y': y, 'rects': rects}
    return die, pins


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    _, a, b, c, d = pin['rects'][0]
    gaps = {'west': a - x0, 'east': x1 - c, 'south': b - y0, 'north': y1 - d}
    edge, gap = min(gaps.items(), key=lambda item: item[1])
    if gap > 0.001:
        fail(f'pin {pin["name"]} does not touch the die edge')
    return edge


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def pin_order(args):
    die, pins = def_pins(args.def_file)
    rows = []
    for name, pin in pins.items():
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        if len(pin['rects']) != 1:
            fail(f'pin {name} has {len(pin["rects"])} shapes')
        pin['name'] = name
        edge = edge_of(pin, die)
        layer, a, b, c, d = pin['rects'][0]
        along = (a + c) / 2 if edge in ('south', 'north') else (b + d) / 2
        width = (c - a) if edge in ('south', 'north') else (d - b)
        rows.append((['south', 'east', 'north', 'west'].index(edge), along, natural(name),
                     [name, pin['direction'].lower(), edge, f'{along:.3f}', f'{(a + c) / 2:.3f}', f'{(b + d) / 2:.3f}',
                      layer, f'{width:.3f}']))
    rows.sort(key=lambda row: row[:3])
    with open(args.out, 'w') as handle:
        handle.write(f'# Generated by make handoff (scripts/handoff_views.py) from the routed DEF. Do not edit.\n')
        handle.write(f'# Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um. Positions are pin centres in um from the\n')
        handle.write('# lower left corner of the die, and "along" runs left to right or bottom to top. The\n')
        handle.write('# supplies VDD and VSS are M9 stripes over the block, given in the LEF abstract.\n')
        handle.write('pin,direction,edge,along_um,x_um,y_um,layer,width_um\n')
        for row in rows:
            handle.write(','.join(row[3]) + '\n')
    edges = collections.Counter(row[3][2] for row in rows)
    print(f'PINS {len(rows)} signal pins: ' + ' '.join(f'{edge} {count}' for edge, count in sorted(edges.items())))


# SIMULATION NETLIST
def netlist(args):
    removed = collections.Counter()
    skipping = False
    with open(args.netlist) as source, open(args.out, 'w') as out:
        for line in source:
            if skipping:
                skipping = not line.rstrip().endswith(';')
                continue
            match = PHYSICAL.match(line)
            if match:
                removed[match.group(1)] += 1
                skipping = not line.rstrip().endswith(';')
                continue
            out.write(line)
    print('NETLIST physical cells removed: ' + (' '.join(f'{m} {n}' for m, n in sorted(removed.items())) or 'none, the routed netlist holds none'))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    one = commands.add_parser('liberty')
    one.add_argument('--raw', required=True)
    one.add_argument('--figures', required=True)
    one.add_argument('--ideal', required=True, help='the model written with ideal clocks')
    one.add_argument('--credit', required=True, help='port slacks with and without the common path credit')
    one.add_argument('--sdc', required=True, help='the constraints that the model was written from')
    one.add_argument('--mode', required=True, choices=sorted(CORE_SOURCE))
    one.add_argument('--corner', required=True)
    one.add_argument('--out', required=True)
    one.set_defaults(run=liberty)
    one = commands.add_parser('lef')
    one.add_argument('--raw', required=True)
    one.add_argument('--routing-layers', default='M1 M2 M3 M4 M5 M6 M7 M8 M9')
    one.add_argument('--out', required=True)
    one.set_defaults(run=lef)
    one = commands.add_parser('pins')
    one.add_argument('--def', dest='def_file', required=True)
    one.add_argument('--out', required=True)
    one.set_defaults(run=pin_order)
    one = commands.add_parser('netlist')
    one.add_argument('--netlist', required=True)
    one.add_argument('--out', required=True)
    one.set_defaults(run=netlist)
    args = parser.parse_args()
    args.run(args)


if __name__ == '__main__':
    main()
