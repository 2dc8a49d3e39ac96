#!/usr/bin/env python3
"""Standard-cell area and count of a flat netlist by unit and by kind.

Registers, macros and the cells that the layout names (clock tree, scan) go to their
unit by hierarchical name. Every other cell goes to the unit of the nearest register or
macro that it feeds, found by a breadth-first walk back from the inputs of all registers
and macros at once. The walk runs in phases, each over the cells that the phases before
it left without a unit:

  1. from the data, enable and reset pins of registers and macros, and from the
     inputs of the cells named to a unit: the cell takes that unit;
  2. from the scan pins (SE, SI): the cell goes to "scan" (scan enable tree, scan path
     hold buffers);
  3. from the output ports: the cell goes to the unit of the port;
  4. from the clock pins: the cell goes to the clock tree.

A cell that none of these reaches feeds no register, macro or port, directly or through
other cells, and is listed under "no load".

A cell equally near two units goes to the one met first in netlist order, and a cell
that feeds several units counts once, so the split of combinational logic is an
approximation; the register and macro split is exact.

Kinds come from the layout's instance-name prefixes first (hold, repair, port and tree
buffers, scan cells), then from the cell master.

Areas come from the LEF of the kit, so the tables need the kit's LEF files as arguments.
The run stops with a non-zero exit on anything it cannot read: a statement of the
netlist that it does not parse, a master without a LEF size, a pin that the master does
not have, a register or macro with no unit, or an output port with no unit.

With --start-def and --core it also gives the starting utilization as the project
measures it after scan insertion: cells with every DFFHQN counted as its SDFH twin
(except the excluded names), plus the tap cells of the given DEF, plus the macros, over
the core area. These rows are added to the CSV under the unit "start additions".
"""

import argparse
import collections
import csv
import fnmatch
import gzip
import re
import sys

# Standard-cell LEF files of the kit carry no pin directions, so outputs go by name.
STD_OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SCAN_PINS = {"SE", "SI"}

CLOCK_TREE = "clock tree and lane clock gates"
SCAN = "scan"
START = "start additions"

# The first pattern that matches gives the unit. Lane-level registers outside the
# units' instances go to the unit that they serve (dfe_lane.sv): the read cadence and
# input spacing registers to the FIFO's read side, the writer entry's decimation fields
# to the half-band decimator, its step to the Farrow, and its frame fields and switch
# flag to the framer, which the aligner's window placement shares.
LANE = r"^g_lane\[\d+\]\.u_lane\."
UNITS = [
    (CLOCK_TREE, r"^(clkbuf_|clkload|cts_|clock_out_delay|tree_delay|\w*clk_delay|scan_leg_clock)"
                 r"|" + LANE + r"u_\w+_gate\."),
    ("ingress FIFO", LANE + r"(u_fifo\.|(read_done|word_valid|produced_count|word|last_time|seen_sample"
                     r"|last_spaced2)\b)|^(timestamp|offer_time)\b"),
    ("half-band decimator", LANE + r"(u_halfband\.|current_dec_[wn]\b)"),
    ("Farrow and multipliers", LANE + r"(u_farrow\.|current_step\b)"),
    ("window aligner and framer", LANE + r"(u_aligner\.|u_\w*framer\.|(current_cp|current_cp_first|current_log2"
                                  r"|switched)\b)"),
    ("egress", LANE + r"u_egress\."),
    ("sequencer", r"^u_sequencer\."),
    ("register file", r"^u_registers\."),
    ("register port", r"^u_cfg_port\."),
    ("clock mux", r"^u_\w*clock_mux\.|^u_duty"),
    ("reset synchronizers", r"^u_\w*reset_sync\w*\."),
    (SCAN, r"^(scan_|lockup)"),
]
UNIT_ORDER = [unit for unit, _ in UNITS] + ["no load", START]

PORT_UNITS = [
    ("egress", r"^fft_(valid|symbol|data)\b"),
    ("register port", r"^cfg_(ack|rdata)\b"),
    (SCAN, r"^scan_out\b"),
    (CLOCK_TREE, r"^clk_core_out$"),
]

# Names that the layout gives to the cells that it adds. Tree buffers come before scan,
# since the scan leg's clock buffer is a tree buffer. buf<n> is the one buffer that
# place.tcl inserts on test_mode by insert_buffer's default name.
KINDS_BY_NAME = [
    ("hold buffers", r"^hold\d+$"),
    ("setup and slew repair", r"^(rebuffer|split|remap|load_slew|wire|max_cap|max_length|gate_sizing|sizeup"
                              r"|swap|fanout)\d+$"),
    ("port buffers", r"^(input|output)\d+$|^buf\d+$"),
    ("tree buffers", r"^(clkbuf_|clkload|cts_|clock_out_delay|tree_delay|\w+_clk_delay\d*$|scan_leg_clock)"),
    ("scan", r"^(scan_|lockup)"),
]
KIND_ORDER = ["flops", "clock gates", "multiplier and adder logic", "muxes and complex gates",
              "buffers and inverters", "other logic", "tie cells", "hold buffers", "setup and slew repair",
              "port buffers", "tree buffers", "scan", "macros", "scan swap adder", "tap cells"]


def kind_by_master(master, is_macro):
    if is_macro:
        return "macros"
    base = master.split("_ASAP7")[0]
    if base.startswith(("DFF", "SDF")):
        return "flops"
    if base.startswith(("DLL", "DHL")):
        return "scan"
    if base.startswith("ICG"):
        return "clock gates"
    if base.startswith(("FA", "HA", "MAJ", "XOR", "XNOR")):
        return "multiplier and adder logic"
    if base.startswith(("AO", "OA")):
        return "muxes and complex gates"
    if base.startswith(("BUF", "INV", "HB", "CKINV")):
        return "buffers and inverters"
    if base.startswith("TIE"):
        return "tie cells"
    if base.startswith(("TAP", "FILLER", "DECAP")):
        return "physical"
    return "other logic"


def is_sequential(master, is_macro):
    return is_macro or master.split("_ASAP7")[0].startswith(("DFF", "SDF", "DLL", "DHL", "ICG"))


class Lef:
    """Size, class and pins (direction, use) of every MACRO in the LEF files."""

    def __init__(self, paths):
        self.area = {}
        self.block = set()
        self.pins = {}      # master -> pin base name -> [direction, use]
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            macro = pin = None
            with opener(path, "rt") as handle:
                for number, line in enumerate(handle, 1):
                    words = line.replace(";", " ; ").split()
                    if not words:
                        continue
                    if words[0] == "MACRO" and len(words) >= 2:
                        macro, pin = words[1], None
                        self.pins.setdefault(macro, {})
                    elif macro is None:
                        continue
                    elif words[0] == "END" and len(words) >= 2 and words[1] == macro:
                        if macro not in self.area:
                            sys.exit(f"{path}:{number}: MACRO {macro} has no SIZE")
                        macro = None
                    elif pin is None and words[0] == "SIZE":
                        if len(words) < 4 or words[2] != "BY":
                            sys.exit(f"{path}:{number}: SIZE of {macro} not understood: {line.strip()}")
                        self.area[macro] = float(words[1]) * float(words[3])
                    elif pin is None and words[0] == "CLASS":
                        if words[1] == "BLOCK":
                            self.block.add(macro)
                    elif words[0] == "PIN" and len(words) >= 2:
                        pin = re.sub(r"\[\d+\]$", "", words[1])
                        self.pins[macro].setdefault(pin, [None, None])
                    elif pin is not None and words[0] == "DIRECTION":
                        self.pins[macro][pin][0] = words[1]
                    elif pin is not None and words[0] == "USE":
                        self.pins[macro][pin][1] = words[1]
                    elif pin is not None and words[0] == "END" and len(words) >= 2 and \
                            re.sub(r"\[\d+\]$", "", words[1]) == pin:
                        pin = None

    def pin_role(self, master, pin):
        """'out', 'clock', 'scan' or 'in' for a pin of a master; None if the master has no such pin."""
        entry = self.pins.get(master, {}).get(pin)
        if entry is None:
            return None
        direction, use = entry
        is_macro = master in self.block
        if direction is not None:
            output = direction == "OUTPUT"
        elif is_macro:
            sys.exit(f"LEF pin {master}/{pin} has no DIRECTION")
        else:
            output = pin in STD_OUTPUT_PINS
        if output:
            return "out"
        if use == "CLOCK" or (is_macro and re.search(r"clk", pin)):
            return "clock"
        if not is_macro and pin in SCAN_PINS and is_sequential(master, False):
            return "scan"
        return "in"


TOKEN = re.compile(r"""
    (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<ident>[A-Za-z_][\w$]*)
  | (?P<number>\d+)
  | (?P<space>\s+)
  | (?P<punct>[()\[\]{},.;:=\#])
  | (?P<bad>.)
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokens_of(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        if kind == "bad":
            raise NetlistError((match.start(), f"unexpected character {match.group()!r}"))
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "ident"
        yield kind, value, match.start()


def read_netlist(path):
    """Cells (master, name, {pin: [nets]}), aliases from assign, ports by direction."""
    text = open(path).read()
    tokens = list(tokens_of_checked(text, path))
    position = 0
    cells = []
    aliases = []
    ports = {"input": [], "output": [], "inout": []}
    widths = {}                     # declared buses, so that a whole bus expands to its bits
    modules = 0

    def fail(message, at=None):
        offset = tokens[min(at if at is not None else position, len(tokens) - 1)][2]
        line = text.count("\n", 0, offset) + 1
        excerpt = text.splitlines()[line - 1].strip()[:160]
        sys.exit(f"{path}:{line}: {message}: {excerpt}")

    def peek(shift=0):
        return tokens[position + shift] if position + shift < len(tokens) else (None, None, len(text))

    def take(expected=None):
        nonlocal position
        token = peek()
        if token[0] is None:
            fail("unexpected end of file", len(tokens) - 1)
        if expected is not None and token[1] != expected:
            fail(f"expected {expected!r}, found {token[1]!r}")
        position += 1
        return token

    def skip_statement():
        while take()[1] != ";":
            pass

    def net_reference():
        """One net, a bit or part select of one, a constant or a concatenation: a list of nets."""
        kind, value, _ = peek()
        if kind == "constant":
            take()
            return []
        if value == "{":
            take()
            nets = []
            while True:
                nets.extend(net_reference())
                if peek()[1] == ",":
                    take()
                    continue
                take("}")
                return nets
        if kind != "ident":
            fail(f"a net expected, found {value!r}")
        take()
        name = value
        if peek()[1] == "[":
            take()
            first = take()[1]
            if peek()[1] == ":":
                take()
                last = take()[1]
                take("]")
                step = 1 if int(last) >= int(first) else -1
                return [f"{name}[{bit}]" for bit in range(int(first), int(last) + step, step)]
            take("]")
            name = f"{name}[{first}]"
        elif name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while peek()[0] is not None:
        kind, word, _ = peek()
        if word == "module":
            modules += 1
            if modules > 1:
                fail("a second module; the netlist must be flat")
            skip_statement()
        elif word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            take()
            width = None
            if peek()[1] == "[":
                take()
                high = int(take()[1])
                take(":")
                low = int(take()[1])
                take("]")
                width = (high, low)
            while True:
                name_kind, name, _ = take()
                if name_kind != "ident":
                    fail(f"a name expected in a declaration, found {name!r}")
                bits = [name]
                if width is not None:
                    widths[name] = width
                    high, low = width
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                if word in ports:
                    ports[word].extend(bits)
                separator = take()[1]
                if separator == ";":
                    break
                if separator != ",":
                    fail(f"unexpected {separator!r} in a declaration")
        elif word == "assign":
            take()
            left = net_reference()
            take("=")
            right = net_reference()
            take(";")
            if len(left) != len(right):
                fail("assign of unequal widths or of a constant is not supported", position - 1)
            aliases.extend(zip(left, right))
        elif word == "endmodule":
            take()
        elif kind == "ident":
            start = position
            master = take()[1]
            if peek()[1] == "#":
                fail("parameterised instance", start)
            name_kind, name, _ = take()
            if name_kind != "ident":
                fail("an instance name expected", start)
            take("(")
            pins = {}
            while peek()[1] != ")":
                if peek()[1] != ".":
                    fail("a positional or unreadable connection", start)
                take(".")
                pin = take()[1]
                take("(")
                nets = [] if peek()[1] == ")" else net_reference()
                take(")")
                if pin in pins:
                    fail(f"pin {pin} connected twice", start)
                pins[pin] = nets
                if peek()[1] == ",":
                    take()
            take(")")
            if peek()[1] != ";":
                fail("an instance that does not end with ');'", start)
            take(";")
            cells.append((master, name, pins))
        else:
            fail(f"a statement not understood (starts with {word!r})")
    if modules != 1:
        sys.exit(f"{path}: {modules} modules, one expected")
    return cells, aliases, ports


def tokens_of_checked(text, path):
    try:
        yield from tokens_of(text)
    except NetlistError as error:
        offset, message = error.args[0]
        line = text.count("\n", 0, offset) + 1
        sys.exit(f"{path}:{line}: {message}")


def first_match(table, name):
    for label, expression in table:
        if re.search(expression, name):
            return label
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--start-def", help="DEF whose TAPCELL components give the tap area")
    parser.add_argument("--core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="core width and height in um, for the starting utilization")
    parser.add_argument("--scan-swap", default="DFFHQNx1:SDFHx1,DFFHQNx2:SDFHx2,DFFHQNx3:SDFHx3",
                        help="flop:scan twin pairs that the scan stage swaps (flow/settings.tcl)")
    parser.add_argument("--scan-exclude",
                        default="u_clock_mux.*,u_core_reset_sync.*,u_dfr_reset_sync.*,u_cfg_reset_sync.*",
                        help="instance patterns that the scan stage keeps (flow/settings.tcl)")
    parser.add_argument("--list-unit", action="append", default=[],
                        help="print the registers and macros of this unit by name pattern")
    arguments = parser.parse_args()
    if bool(arguments.start_def) != bool(arguments.core):
        parser.error("--start-def and --core go together")

    lef = Lef(arguments.lef)
    cells, aliases, ports = read_netlist(arguments.netlist)
    if not cells:
        sys.exit(f"{arguments.netlist}: no cells")

    missing = sorted({master for master, _, _ in cells if master not in lef.area})
    if missing:
        sys.exit(f"{arguments.netlist}: no LEF size for {len(missing)} masters: {', '.join(missing[:10])}")

    # Nets joined by assign statements are one net.
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net
    for left, right in aliases:
        a, b = root(left), root(right)
        if a != b:
            parent[a] = b

    # CONNECTIVITY
    drivers = {}                                # net -> driving cell
    roles = []                                  # per cell: [(role, net)]
    bad_pins = set()
    for index, (master, name, pins) in enumerate(cells):
        cell_roles = []
        for pin, nets in pins.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            role = lef.pin_role(master, base)
            if role is None:
                bad_pins.add(f"{master}/{pin}")
                continue
            for net in nets:
                net = root(net)
                cell_roles.append((role, net))
                if role == "out":
                    if net in drivers:
                        other = cells[drivers[net]][1]
                        sys.exit(f"{arguments.netlist}: net {net} driven by {other} and {name}")
                    drivers[net] = index
        roles.append(cell_roles)
    if bad_pins:
        sys.exit(f"{arguments.netlist}: pins that the LEF masters do not have: {', '.join(sorted(bad_pins)[:10])}")

    # UNITS BY NAME
    unit = [None] * len(cells)
    unnamed_registers = collections.Counter()
    for index, (master, name, pins) in enumerate(cells):
        named = first_match(UNITS, name)
        macro = master in lef.block
        if named:
            unit[index] = named
        elif is_sequential(master, macro):
            unnamed_registers[re.sub(r"\d+", "N", name)] += 1
    if unnamed_registers:
        listing = "\n  ".join(f"{count:6d} {name}" for name, count in unnamed_registers.most_common())
        sys.exit(f"{arguments.netlist}: registers or macros with no unit:\n  {listing}")
    for pattern in arguments.list_unit:
        listed = collections.Counter(re.sub(r"\[\d+\]", "[]", name).split("$")[0]
                                     for (master, name, _), u in zip(cells, unit)
                                     if u and re.search(pattern, u) and is_sequential(master, master in lef.block))
        for name, count in sorted(listed.items()):
            print(f"  {pattern}: {count:5d} {name}", file=sys.stderr)

    # WALK
    # From the seeds' pins of the given roles; the cells found then walk on through all
    # their inputs, so that a chain of buffers ahead of a scan or clock pin stays whole.
    def walk(seeds, pin_roles, label_of):
        queue = collections.deque((index, True) for index in seeds)
        while queue:
            index, is_seed = queue.popleft()
            for role, net in roles[index]:
                if role == "out" or (is_seed and role not in pin_roles):
                    continue
                driver = drivers.get(net)
                if driver is None or unit[driver] is not None:
                    continue
                unit[driver] = label_of(index)
                queue.append((driver, False))

    named_cells = [i for i in range(len(cells)) if unit[i] is not None]
    walk(named_cells, {"in"}, lambda index: unit[index])
    walk(named_cells, {"scan"}, lambda index: SCAN)
    # Output ports: the driver of each port net takes the port's unit, then its fan-in.
    port_seeds = []
    unknown_ports = []
    for port in ports["output"] + ports["inout"]:
        port_unit = first_match(PORT_UNITS, port)
        if port_unit is None:
            unknown_ports.append(port)
            continue
        driver = drivers.get(root(port))
        if driver is not None and unit[driver] is None:
            unit[driver] = port_unit
            port_seeds.append(driver)
    if unknown_ports:
        sys.exit(f"{arguments.netlist}: output ports with no unit: {', '.join(unknown_ports[:10])}")
    walk(port_seeds, {"in", "scan", "clock"}, lambda index: unit[index])
    walk([i for i in range(len(cells)) if unit[i] is not None], {"clock"}, lambda index: CLOCK_TREE)
    for index in range(len(cells)):
        if unit[index] is None:
            unit[index] = "no load"

    # ROWS
    rows = collections.defaultdict(lambda: [0, 0.0])
    for index, (master, name, pins) in enumerate(cells):
        macro = master in lef.block
        kind = None if macro else first_match(KINDS_BY_NAME, name)
        if kind is None:
            kind = kind_by_master(master, macro)
        key = (unit[index], kind)
        rows[key][0] += 1
        rows[key][1] += lef.area[master]

    # STARTING UTILIZATION
    start = None
    if arguments.start_def:
        swap = dict(pair.split(":") for pair in arguments.scan_swap.split(","))
        exclude = [p for p in arguments.scan_exclude.split(",") if p]
        for index, (master, name, pins) in enumerate(cells):
            match = re.match(r"^(DFFHQNx\d)_ASAP7_75t_(\w+)$", master)
            if not match or match.group(1) not in swap or any(fnmatch.fnmatchcase(name, p) for p in exclude):
                continue
            twin = f"{swap[match.group(1)]}_ASAP7_75t_{match.group(2)}"
            if twin not in lef.area:
                sys.exit(f"no LEF size for the scan twin {twin}")
            key = (unit[index], "scan swap adder")
            rows[key][0] += 1
            rows[key][1] += lef.area[twin] - lef.area[master]
        taps = collections.Counter()
        declared = counted = None
        with open(arguments.start_def) as handle:
            for line in handle:
                if declared is None:
                    match = re.match(r"^COMPONENTS (\d+) ;", line)
                    if match:
                        declared, counted = int(match.group(1)), 0
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                match = re.match(r"^\s*- \S+ (\S+)", line)
                if match:
                    counted += 1
                    if match.group(1).startswith("TAPCELL"):
                        taps[match.group(1)] += 1
            else:
                sys.exit(f"{arguments.start_def}: COMPONENTS missing or cut short")
        if counted != declared:
            sys.exit(f"{arguments.start_def}: {counted} of {declared} components read")
        for master, count in taps.items():
            if master not in lef.area:
                sys.exit(f"no LEF size for the tap cell {master}")
            rows[(START, "tap cells")][0] += count
            rows[(START, "tap cells")][1] += count * lef.area[master]
        core = arguments.core[0] * arguments.core[1]
        total = sum(area for (_, kind), (_, area) in rows.items())
        start = 100.0 * total / core

    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["netlist", "unit", "kind", "cells", "area_um2"])
        for (unit_name, kind), (count, area) in sorted(
                rows.items(), key=lambda item: (UNIT_ORDER.index(item[0][0]), KIND_ORDER.index(item[0][1]))):
            writer.writerow([arguments.label, unit_name, kind, count, f"{area:.4f}"])

    # SUMMARY
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    by_kind = collections.defaultdict(lambda: [0, 0.0])
    for (unit_name, kind), (count, area) in rows.items():
        if kind in ("macros", "physical", "scan swap adder", "tap cells"):
            continue
        by_unit[unit_name][0] += count
        by_unit[unit_name][1] += area
        by_kind[kind][0] += count
        by_kind[kind][1] += area
    print(f"{arguments.label}: standard cells by unit")
    for unit_name, (count, area) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        print(f"  {unit_name:32s} {count:8d} {area:10.1f}")
    print(f"{arguments.label}: standard cells by kind")
    for kind, (count, area) in sorted(by_kind.items(), key=lambda item: -item[1][1]):
        print(f"  {kind:32s} {count:8d} {area:10.1f}")
    print(f"  {'total':32s} {sum(c for c, _ in by_kind.values()):8d} {sum(a for _, a in by_kind.values()):10.1f}")
    macros = [(count, area) for (_, kind), (count, area) in rows.items() if kind == "macros"]
    print(f"  {'macros':32s} {sum(c for c, _ in macros):8d} {sum(a for _, a in macros):10.1f}")
    if start is not None:
        adder = sum(area for (_, kind), (_, area) in rows.items() if kind == "scan swap adder")
        flops = sum(count for (_, kind), (count, _) in rows.items() if kind == "scan swap adder")
        tap = rows[(START, "tap cells")]
        print(f"{arguments.label}: start: {flops} DFFHQN to SDFH adds {adder:.1f} um2, {tap[0]} taps "
              f"{tap[1]:.1f} um2, total {total:.1f} um2 on {core:.1f} um2 of core: {start:.2f}%")


if __name__ == "__main__":
    main()
