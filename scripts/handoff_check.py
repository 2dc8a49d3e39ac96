#!/usr/bin/env python3
import argparse
import re
import sys

sys.path.insert(0, sys.path[0])
from handoff_sdc import statements, flat, masked  # noqa: E402
from handoff_views import def_pins  # noqa: E402

EXCEPTIONS = ('set_false_path', 'set_max_delay', 'set_min_delay', 'set_multicycle_path')


class Verdict:
    def __init__(self, name):
        self.name = name
        self.faults = 0

    def passed(self, text):
        print(f'CHECK PASS {text}')

    def failed(self, text):
        print(f'CHECK FAIL {text}')
        self.faults += 1

    def finish(self):
        if self.faults:
            print(f'CHECK FAILED {self.name} with {self.faults} faults')
            sys.exit(1)
        print(f'CHECK PASSED {self.name}')


def number(text):
    if text in ('INF', 'inf', '1e+30'):
        return float('inf')
    if text in ('-INF', '-inf', '-1e+30'):
        return float('-inf')
    return float(text)


def read_timing(path):
    """Worst slacks, port slacks, reference arrivals and clk_core_out arrival of one session."""
    found = {'worst': {}, 'port': {}, 'reference': {}, 'arrival': {}}
    try:
        handle = open(path)
    except OSError:
        sys.exit(f'CHECK FAIL missing timing report {path}')
    for line in handle:
        fields = line.rstrip('\n').split('\t')
        try:
            if fields[0] == 'worst':
                found['worst'][fields[1]] = number(fields[2])
            elif fields[0] == 'port':
                found['port'][fields[1]] = (fields[2], number(fields[3]), number(fields[4]))
            elif fields[0] in ('reference', 'arrival'):
                found[fields[0]][fields[1]] = (number(fields[2]), number(fields[3]))
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError):
            sys.exit(f'CHECK FAIL unparsed line in {path}: {line.strip()}')
    for side in ('setup', 'hold'):
        if side not in found['worst']:
            sys.exit(f'CHECK FAIL no worst {side} slack in {path}')
    if not found['port']:
        sys.exit(f'CHECK FAIL no port slacks in {path}')
    if 'clk_core_out' not in found['arrival']:
        sys.exit(f'CHECK FAIL no clk_core_out arrival in {path}')
    return found


# STAND-ALONE CONSTRAINTS
def check_sdc(args):
    verdict = Verdict(f'stand-alone SDC {args.mode} {args.corner}')
    project = read_timing(args.project + '.tsv')
    alone = read_timing(args.standalone + '.tsv')

    # Both sets of constraints as the timer holds them, reference pins aside.
    held_project = [masked(s) for s in statements(args.project + '.sdc')]
    held_alone = [masked(s) for s in statements(args.standalone + '.sdc')]
    lost = sorted(set(held_project) - set(held_alone))
    added = sorted(set(held_alone) - set(held_project))
    for statement in lost[:5]:
        verdict.failed(f'held by the project, not by the stand-alone SDC: {statement[:160]}')
    for statement in added[:5]:
        verdict.failed(f'held by the stand-alone SDC only: {statement[:160]}')
    if len(held_project) != len(held_alone):
        verdict.failed(f'{len(held_project)} statements held from the project, {len(held_alone)} from the stand-alone SDC')
    if not lost and not added and len(held_project) == len(held_alone):
        verdict.passed(f'{len(held_alone)} statements held alike')

    # The only difference allowed is the reference pin, which moves a port budget by
    # the difference of the two pins' clock arrivals.
    shift = reference_shift(project['reference'], alone['reference'], args.project + '.sdc', args.standalone + '.sdc')
    for side, index in (('setup', 0), ('hold', 1)):
        allowed = 0.001 + shift[index]
        mine, theirs = alone['worst'][side], project['worst'][side]
        text = f'worst {side} {mine:.4f} ps against {theirs:.4f} ps from the project, allowed {allowed:.3f} ps for the reference pins'
        (verdict.passed if abs(mine - theirs) <= allowed else verdict.failed)(text)
    verdict.finish()


def reference_shift(project, alone, project_sdc, alone_sdc):
    """Largest change of reference arrival, late and early, over the clocks that both name."""
    def by_clock(path):
        found = {}
        for statement in statements(path):
            text = flat(statement)
            pin = re.search(r'-reference_pin \[get_pins \{([^}]*)\}\]', text)
            clock = re.search(r'-clock \[get_clocks \{([^}]*)\}\]', text)
            if pin and clock:
                found.setdefault(clock.group(1), set()).add(pin.group(1))
        return found
    ours, theirs = by_clock(alone_sdc), by_clock(project_sdc)
    if set(ours) != set(theirs):
        sys.exit(f'CHECK FAIL reference clocks differ: {sorted(ours)} against {sorted(theirs)}')
    late = early = 0.0
    for clock in ours:
        for a in ours[clock]:
            for b in theirs[clock]:
                late = max(late, abs(alone[a][0] - project[b][0]))
                early = max(early, abs(alone[a][1] - project[b][1]))
    return late, early


# TIMING MODEL
def periods(path):
    """Period of every clock, a generated one from its master, and each port's clocks."""
    period, master, clocks = {}, {}, {}
    for statement in statements(path):
        text = flat(statement)
        name = re.search(r'-name (\S+)', text)
        if text.startswith('create_clock'):
            period[name.group(1)] = float(re.search(r'-period (\S+)', text).group(1))
        elif text.startswith('create_generated_clock'):
            if not re.search(r'-divide_by 1\b', text) or re.search(r'-multiply_by|-edges', text):
                sys.exit(f'CHECK FAIL generated clock that is not divided by 1: {text[:120]}')
            master[name.group(1)] = re.search(r'-master_clock \[get_clocks \{([^}]*)\}\]', text).group(1)
        elif text.startswith(('set_input_delay', 'set_output_delay')):
            clock = re.search(r'-clock \[get_clocks \{([^}]*)\}\]', text).group(1)
            port = re.search(r'\[get_ports \{([^}]*)\}\]$', text)
            if not port:
                sys.exit(f'CHECK FAIL unparsed port delay: {text[:120]}')
            clocks.setdefault(port.group(1), set()).add(clock)
    while any(clock not in period for clock in master):
        for clock, source in master.items():
            if source in period:
                period[clock] = period[source]
    return period, master, clocks


def check_model(args):
    verdict = Verdict(f'timing model {args.mode} {args.corner}')
    block = read_timing(args.flat + '.tsv')
    top = read_timing(args.top + '.tsv')
    period, master, clocks = periods(args.sdc)
    clock_ports = {re.search(r'\[get_ports \{([^}]*)\}\]', flat(s)).group(1) for s in statements(args.sdc)
                   if flat(s).startswith('create_clock')}
    core_period = period['core_clk']
    compared = misses = 0
    missed = []
    worst = (0.0, '')
    for port, (direction, setup, hold) in sorted(block['port'].items()):
        if port in clock_ports or port in ('clk_core_out', 'VDD', 'VSS'):
            continue
        if port not in top['port']:
            verdict.failed(f'port {port} is missing from the top')
            continue
        limit = max(3.0, 0.01 * min((period[c] for c in clocks.get(port, ())), default=300.0))
        for side, mine, theirs in (('setup', setup, top['port'][port][1]), ('hold', hold, top['port'][port][2])):
            if mine == theirs:
                gap = 0.0
            elif float('inf') in (abs(mine), abs(theirs)):
                gap = float('inf')
            else:
                gap = abs(mine - theirs)
            compared += 1
            if gap > limit:
                misses += 1
                missed.append((gap, f'{port} {side} slack {theirs:.2f} ps with the model against {mine:.2f} ps flat, limit {limit:.2f} ps'))
            elif gap > worst[0]:
                worst = (gap, f'{port} {side}')
    # The twelve largest misses are listed, largest first, so that a gross one is never
    # hidden behind many small ones.
    for gap, text in sorted(missed, key=lambda miss: -miss[0])[:12]:
        verdict.failed(text)
    if misses > 12:
        print(f'CHECK NOTE {misses - 12} smaller misses not listed')
    summary = f'{compared - misses} of {compared} port slacks within max(3 ps, 1% of the period), largest gap among them {worst[0]:.2f} ps at {worst[1]}'
    (verdict.failed if misses else verdict.passed)(summary)
    limit = max(3.0, 0.01 * core_period)
    for index, side in ((0, 'late'), (1, 'early')):
        mine, theirs = block['arrival']['clk_core_out'][index], top['arrival']['clk_core_out'][index]
        text = f'clk_core_out {side} arrival {theirs:.2f} ps with the model against {mine:.2f} ps flat, limit {limit:.2f} ps'
        (verdict.passed if abs(mine - theirs) <= limit else verdict.failed)(text)
    verdict.finish()


# TOP WITH THE MODEL
# The top holds the block as its model under the block's own port constraints. The
# core clock is taken back to the clock port that feeds it in the
# mode. Case analysis on inner pins, exceptions on inner clocks and cells, and the
# derates are left out, since the model's arcs already hold them. A port budget with
# a reference pin gets that pin's arrival in the flat run added to its value.
def argument(text, flag):
    """The bracketed argument after a flag, and the text without both."""
    at = text.find(flag + ' ')
    if at < 0:
        return None, text
    start = at + len(flag) + 1
    if text[start] != '[':
        end = text.find(' ', start)
        end = len(text) if end < 0 else end
        return text[start:end], (text[:at] + text[end:]).strip()
    depth = 0
    for index in range(start, len(text)):
        depth += {'[': 1, ']': -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index + 1], (text[:at] + text[index + 1:]).strip()
    sys.exit(f'CHECK FAIL unbalanced brackets: {text[:120]}')


def top_constraints(args):
    block = read_timing(args.flat + '.tsv')
    period, master, clocks = periods(args.sdc)
    source_port = {}
    uncertainty = {}
    kept = []
    for statement in statements(args.sdc):
        text = flat(statement)
        command = text.split()[0]
        if command == 'create_clock':
            name = re.search(r'-name (\S+)', text).group(1)
            source_port[name] = re.search(r'\[get_ports \{([^}]*)\}\]', text).group(1)
            kept.append(text)
        elif command == 'create_generated_clock':
            name = re.search(r'-name (\S+)', text).group(1)
            if not text.endswith('[get_ports {clk_core_out}]'):
                continue
            root = master[name]
            while root in master:
                root = master[root]
            kept.append(f'create_generated_clock -name {name} -source [get_ports {{{source_port[root]}}}] '
                        f'-master_clock [get_clocks {{{root}}}] -divide_by 1 -combinational [get_ports {{clk_core_out}}]')
        elif command == 'set_clock_uncertainty':
            side, value, clock = re.search(r'-(setup|hold) (\S+) (\S+)$', text).groups()
            uncertainty[(clock, side)] = value
            if clock in master and clock != 'clk_core_out':
                continue
            kept.append(text)
        elif command == 'set_propagated_clock':
            clock = re.search(r'get_clocks \{([^}]*)\}', text).group(1)
            if clock not in master or clock == 'clk_core_out':
                kept.append(text)
        elif command == 'set_case_analysis':
            if '[get_ports' in text:
                kept.append(text)
        elif command in ('set_driving_cell', 'set_load'):
            kept.append(text)
        elif command in ('set_timing_derate', 'current_design'):
            continue
        elif command in ('set_input_delay', 'set_output_delay'):
            clock = re.search(r'-clock \[get_clocks \{([^}]*)\}\]', text).group(1)
            # clk_core_out is the model's own output clock, so a budget against it stays
            # on it; the others go back to the clock port.
            root = clock
            while root in master and root != 'clk_core_out':
                root = master[root]
            pin = re.search(r'-reference_pin \[get_pins \{([^}]*)\}\] ', text)
            value = float(text.split()[1])
            sides = [flag for flag in ('-max', '-min') if f' {flag} ' in text] or ['-max', '-min']
            for side in sides:
                shifted = value
                if pin:
                    # The timer launches from the reference pin's late arrival for setup and
                    # captures at its early one, and the other way round for hold.
                    late, early = block['reference'][pin.group(1)]
                    if command == 'set_input_delay':
                        shifted += late if side == '-max' else early
                    else:
                        shifted -= early if side == '-max' else late
                rest = re.sub(r' -(max|min)\b', '', text.replace(pin.group(0) if pin else '\0', ''))
                rest = rest.replace(f'-clock [get_clocks {{{clock}}}]', f'-clock [get_clocks {{{root}}}]')
                words = rest.split()
                kept.append(' '.join([words[0], f'{shifted:.6f}'] + words[2:5] + [side] + words[5:]))
        elif command in EXCEPTIONS:
            if re.search(r'get_clocks \{(%s)\}' % '|'.join(map(re.escape, master)), text):
                continue
            pieces = []
            rest = text
            keep = True
            for flag in ('-from', '-through', '-to'):
                value, rest = argument(rest, flag)
                if value is None:
                    continue
                items = re.findall(r'\[get_(?:ports|clocks) \{[^}]*\}\]', value)
                if not items:
                    keep = False
                    break
                pieces.append(f'{flag} [list {" ".join(items)}]')
            if keep:
                words = rest.split()
                kept.append(' '.join(words[:-1] + pieces + words[-1:]) if command != 'set_false_path'
                            else ' '.join(words + pieces))
        else:
            sys.exit(f'CHECK FAIL no rule for the top: {text[:120]}')
    for clock, root in master.items():
        if clock == 'clk_core_out':
            continue
        while root in master:
            root = master[root]
        for side in ('setup', 'hold'):
            if uncertainty.get((clock, side)) != uncertainty.get((root, side)):
                sys.exit(f'CHECK FAIL {clock} has another {side} uncertainty than {root}')
    with open(args.out_sdc, 'w') as handle:
        handle.write('\n'.join(kept) + '\n')

    # Wrapper with the same ports as the block.
    declarations = []
    with open(args.netlist) as handle:
        for line in handle:
            if re.match(r'\s*(input|output|inout)\b', line):
                declarations.append(line.strip())
            elif declarations and re.match(r'\s*(wire|[A-Za-z_]\w*\s+\\?\S+\s*\()', line):
                break
    names = [re.search(r'(\S+)\s*;$', d).group(1) for d in declarations]
    with open(args.out_verilog, 'w') as handle:
        handle.write('module marshfield_dfe_top (' + ', '.join(names) + ');\n')
        handle.write(''.join(f'  {d}\n' for d in declarations))
        handle.write('  marshfield_dfe u_block (' + ', '.join(f'.{n}({n})' for n in names) + ');\nendmodule\n')
    print(f'TOP {len(names)} ports, {len(kept)} constraints')


# ABSTRACT PINS
def lef_pins(path):
    text = open(path).read()
    size = re.search(r'SIZE (\S+) BY (\S+) ;', text)
    pins = {}
    for match in re.finditer(r'^\s*PIN (\S+)(.*?)^\s*END \1\s*$', text, re.S | re.M):
        rects = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ['LAYER']:
                layer = words[1]
            elif words[:1] == ['RECT']:
                rects.append((layer,) + tuple(round(float(v), 4) for v in words[1:5]))
        pins[match.group(1)] = sorted(rects)
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def check_lef(args):
    verdict = Verdict('abstract pins')
    die, block = def_pins(args.def_file)
    size, abstract = lef_pins(args.lef)
    width, height = die[2] - die[0], die[3] - die[1]
    if size is None or abs(size[0] - width) > 0.0005 or abs(size[1] - height) > 0.0005:
        verdict.failed(f'size {size} against the die {width:.3f} x {height:.3f}')
    else:
        verdict.passed(f'size {size[0]} x {size[1]} um as the die')
    signal = {name: pin for name, pin in block.items() if pin['use'] not in ('POWER', 'GROUND')}
    misses = 0
    for name, pin in sorted(signal.items()):
        rects = sorted((layer, a - die[0], b - die[1], c - die[0], d - die[1]) for layer, a, b, c, d in pin['rects'])
        rects = [(layer,) + tuple(round(v, 4) for v in box) for layer, *box in rects]
        if name not in abstract:
            verdict.failed(f'pin {name} is missing from the abstract')
            misses += 1
        elif abstract[name] != rects:
            verdict.failed(f'pin {name} is {abstract[name]} in the abstract and {rects} in the DEF')
            misses += 1
    extra = sorted(set(abstract) - set(signal) - {'VDD', 'VSS'})
    for name in extra:
        verdict.failed(f'pin {name} is in the abstract only')
    for name in ('VDD', 'VSS'):
        if not abstract.get(name):
            verdict.failed(f'supply pin {name} has no shape in the abstract')
    if not misses and not extra:
        verdict.passed(f'{len(signal)} signal pins alike in name, layer and rectangle')
    verdict.finish()


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    one = commands.add_parser('sdc')
    for name in ('--mode', '--corner', '--project', '--standalone'):
        one.add_argument(name, required=True)
    one.set_defaults(run=check_sdc)
    one = commands.add_parser('top')
    for name in ('--sdc', '--flat', '--netlist', '--out-sdc', '--out-verilog'):
        one.add_argument(name, required=True)
    one.set_defaults(run=top_constraints)
    one = commands.add_parser('model')
    for name in ('--mode', '--corner', '--sdc', '--flat', '--top'):
        one.add_argument(name, required=True)
    one.set_defaults(run=check_model)
    one = commands.add_parser('lef')
    one.add_argument('--def', dest='def_file', required=True)
    one.add_argument('--lef', required=True)
    one.set_defaults(run=check_lef)
    args = parser.parse_args()
    args.run(args)


if __name__ == '__main__':
    main()
