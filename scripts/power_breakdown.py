#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py : sign-off power by unit of the block
# ----------------------------------------------------------------------------
"""Break the sign-off power of a layout down by unit, from its per-instance power table and final netlist."""

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scan_flush

# ============================================================================
# Units
# ============================================================================

# Logic units by the first component of an instance name, in the order of the table.
LOGIC_UNITS      = [("u_engine",      "epoch engine"),
                    ("u_stepper",     "trajectory stepper"),
                    ("u_writer",      "history writer"),
                    ("u_reader",      "history reader"),
                    ("g_bank",        "history banks (SRAM)"),
                    ("u_interp",      "Farrow interpolator"),
                    ("u_rotator",     "carrier rotator"),
                    ("u_sum",         "channel summation"),
                    ("u_csr",         "CSR block"),
                    ("u_memory",      "parameter memory"),
                    ("u_sequencer",   "frame sequencer"),
                    ("u_port",        "AXI4-Lite port"),
                    ("u_bridge",      "AXI bridge"),
                    ("synchronizers", "synchronizers")]
PORTS            = "ports"
CLOCK_TREE       = "clock tree buffers"
HOLD             = "hold buffers"
SPARE            = "spare cells"
PHYSICAL         = "fill, ties and antenna"
UNREACHED        = "unreached"
OTHER_UNITS      = [PORTS, CLOCK_TREE, HOLD, SPARE, PHYSICAL, UNREACHED]
NOTHING_REACHED  = {UNREACHED: 1.0}
ENGINE           = "u_engine"

SYNCHRONIZER     = re.compile(r"^(u_core_reset|u_axi_reset|u_\w+_sync)$")
FIRST_COMPONENT  = re.compile(r"^([^.\[]+)")
CLOCK_TREE_NAME  = re.compile(r"^(clkbuf_|clkload|clkinv)")
HOLD_NAME        = re.compile(r"^hold")
SPARE_NAME       = re.compile(r"^spare_")
PHYSICAL_CELL    = re.compile(r"^sg13g2_(fill|decap|antenna|tie|tap)")
FILL_CELL        = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
CONSTANT         = re.compile(r"^\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+$")

COLUMNS          = ("registers", "clock", "logic", "SRAM")
COLUMN_OF_KIND   = {"register": "registers", "gate": "clock", "macro": "SRAM", "logic": "logic",
                    "physical": "logic"}

# ============================================================================
# Sign-off figures
# ============================================================================

TABLE_COLUMNS    = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
GROUP_FIGURES    = [("clock",         "clock_power_mw"),
                    ("sequential",    "sequential_power_mw"),
                    ("combinational", "combinational_power_mw"),
                    ("macro",         "macro_power_mw")]
PART_FIGURES     = [("internal",      "internal_power_mw", "internal_w"),
                    ("switching",     "switching_power_mw", "switching_w"),
                    ("leakage",       "leakage_power_mw", "leakage_w"),
                    ("total",         "power_mw", "total_w")]
GROUP_OF_COLUMN  = {"registers": "sequential_power_mw", "clock": "clock_power_mw",
                    "logic": "combinational_power_mw", "SRAM": "macro_power_mw"}
SUM_TOLERANCE    = 0.005

KIT_LIBRARY      = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
KIT_MACROS       = "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
MACRO_CORNER     = "typ_1p20V_25C"


class BreakdownError(Exception):
    pass


def read_table(path):
    """Rows of the instance power table as name -> (cell, internal, switching, leakage, total), in watts."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise BreakdownError(f"instance table: {error}")
    rows = {}
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise BreakdownError(f"{path}: empty")
        missing = [column for column in TABLE_COLUMNS if column not in header]
        if missing:
            raise BreakdownError(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in TABLE_COLUMNS]
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise BreakdownError(f"{path}: line {number} has {len(row)} fields, not {len(header)}")
            name, cell = row[index[0]], row[index[1]]
            try:
                values = tuple(float(row[position]) for position in index[2:])
            except ValueError:
                raise BreakdownError(f"{path}: line {number} does not parse: {chr(9).join(row)[:120]!r}")
            if not name or not cell:
                raise BreakdownError(f"{path}: line {number} has no instance or cell")
            if name in rows:
                raise BreakdownError(f"{path}: instance {name} appears twice")
            rows[name] = (cell,) + values
    if not rows:
        raise BreakdownError(f"{path}: no instance rows")
    return rows


def read_figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise BreakdownError(f"sign-off report: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise BreakdownError(f"{path}: no figures")
    wanted = [key for _, key in GROUP_FIGURES] + [key for _, key, _ in PART_FIGURES]
    missing = [key for key in wanted if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise BreakdownError(f"{path}: no figure {', '.join(missing)}")
    return figures


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN    = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|(\{)|(\})|(\w+)\s*:\s*([^;{}]*);")


def read_liberty(path, models):
    """Add each cell of a Liberty file to models: its pin directions, clock pins and kind."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise BreakdownError(f"Liberty: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")

    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, arguments, bare, close, attribute, value = match.groups()
        if group is not None:
            name = arguments.strip().strip('"')
            parent = stack[-1] if stack else (None, None)
            stack.append((group, name))
            if group == "cell":
                cell = {"pins": {}, "clocks": set(), "groups": set(), "attributes": set()}
                models[name] = cell
            elif cell is not None and parent[0] == "cell":
                cell["groups"].add(group)
                if group in ("pin", "bus"):
                    cell["pins"].setdefault(name, None)
        elif bare is not None:
            stack.append(("", ""))
        elif close is not None:
            if not stack:
                raise BreakdownError(f"{path}: a closing brace without a group")
            group, _ = stack.pop()
            if group == "cell":
                cell = None
        elif cell is not None and stack:
            group, name = stack[-1]
            value = value.strip().strip('"')
            if group == "cell":
                cell["attributes"].add(attribute)
            elif group in ("pin", "bus") and attribute in ("direction", "clock"):
                # A pin group inside a bus gives the bus its direction when the bus has none of its own.
                owner = name
                if group == "pin" and len(stack) >= 2 and stack[-2][0] == "bus":
                    owner = stack[-2][1]
                if attribute == "direction" and cell["pins"].get(owner) is None:
                    cell["pins"][owner] = value
                if attribute == "clock" and value == "true":
                    cell["clocks"].add(owner)
    if stack:
        raise BreakdownError(f"{path}: {len(stack)} groups left open")


def kind_of(model, cell):
    if PHYSICAL_CELL.match(cell):
        return "physical"
    if "clock_gating_integrated_cell" in model["attributes"]:
        return "gate"
    if "memory" in model["groups"]:
        return "macro"
    if model["groups"] & {"ff", "latch", "ff_bank", "latch_bank"}:
        return "register"
    return "logic"


def load_models(paths, cells):
    """Liberty models of every cell type in cells, with the kit's typical SRAM view for a macro the files lack."""
    models = {}
    for path in paths:
        read_liberty(path, models)
    kit = os.environ.get("PDK_ROOT")
    for cell in sorted(cells - set(models)):
        candidate = os.path.join(kit, KIT_MACROS, f"{cell}_{MACRO_CORNER}.lib") if kit else None
        if candidate and os.path.isfile(candidate):
            read_liberty(candidate, models)
    missing = sorted(cells - set(models))
    if missing:
        raise BreakdownError(f"no Liberty model of {', '.join(missing[:8])}")
    return models


# ============================================================================
# Netlist graph
# ============================================================================

class Design:
    """The final netlist with pin directions, drivers and loads."""

    def __init__(self, path, liberty):
        try:
            self.netlist = scan_flush.Netlist(path)
        except OSError as error:
            raise BreakdownError(f"netlist: {error}")
        except scan_flush.CheckError as error:
            raise BreakdownError(str(error))
        self.cells = {name: cell for name, (cell, _) in self.netlist.cells.items()}
        self.models = load_models(liberty, set(self.cells.values()))
        self.kinds = {name: kind_of(self.models[cell], cell) for name, cell in self.cells.items()}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.index()

    def resolve(self, net):
        seen = 0
        while net in self.netlist.aliases:
            net = self.netlist.aliases[net]
            seen += 1
            if seen > len(self.netlist.aliases):
                raise BreakdownError(f"assign statements form a loop through {net}")
        return net

    def index(self):
        for name, (cell, pins) in self.netlist.cells.items():
            model = self.models[cell]
            for pin, nets in pins.items():
                if pin not in model["pins"]:
                    raise BreakdownError(f"pin {pin} of {name} is not in the Liberty model of {cell}")
                direction = model["pins"][pin]
                connected = [self.resolve(net) for net in nets if net and not CONSTANT.match(net)]
                if not connected:
                    continue
                if direction is None:
                    raise BreakdownError(f"pin {pin} of {name} has no direction in the Liberty model of {cell}")
                if direction not in ("input", "output"):
                    raise BreakdownError(f"pin {pin} of {name} ({cell}) has direction {direction}, "
                                         f"neither input nor output")
                clock = pin in model["clocks"]
                for position, net in enumerate(connected):
                    label = pin if len(connected) == 1 else f"{pin}[{len(connected) - 1 - position}]"
                    if direction == "output":
                        if net in self.driver:
                            raise BreakdownError(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                        self.driver[net] = (name, label)
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, label, clock))
                        self.inputs[name].append((net, label, clock))
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                self.loads[self.resolve(port)].append((None, port, False))
            elif direction != "input":
                raise BreakdownError(f"port {port} is {direction}, neither input nor output")
            elif port in self.driver:
                raise BreakdownError(f"input port {port} is driven by {self.driver[port][0]}")


# ============================================================================
# Attribution
# ============================================================================

def first_component(name):
    return FIRST_COMPONENT.match(name).group(1)


def named_unit(name):
    component = first_component(name)
    if SYNCHRONIZER.match(component):
        return "synchronizers"
    if component in dict(LOGIC_UNITS):
        return component
    return None


def clock_network(design):
    """Logic cells on clock nets: every driver back from a clock pin through single-input cells."""
    tree = set()
    seen = set()
    pending = [net for net, loads in design.loads.items() if any(clock for _, _, clock in loads)]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            continue
        name = driver[0]
        kind = design.kinds[name]
        if kind == "logic":
            tree.add(name)
            inputs = design.inputs[name]
            if len(inputs) == 1:
                pending.append(inputs[0][0])
        elif kind == "gate":
            pending.extend(net for net, _, clock in design.inputs[name] if clock)
    return tree


def clocked_units(design, gate, unit_of):
    """Registers and macros behind a clock gate, counted by unit."""
    counts = defaultdict(int)
    seen = set()
    pending = list(design.outputs[gate])
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, _, clock in design.loads.get(net, ()):
            if name is None or not clock:
                continue
            kind = design.kinds[name]
            if kind in ("register", "macro"):
                counts[unit_of[name]] += 1
            elif kind == "gate":
                pending.extend(design.outputs[name])
        for name, _, _ in design.loads.get(net, ()):
            if name is not None and design.kinds[name] == "logic":
                pending.extend(design.outputs[name])
    return counts


def classify(design):
    """Give each instance a unit or mark it for attribution by its fanout cone."""
    tree = clock_network(design)
    unit_of = {}
    cone = []
    loose_gates = []
    for name, kind in design.kinds.items():
        if SPARE_NAME.match(name):
            unit_of[name] = SPARE
        elif kind == "physical":
            unit_of[name] = PHYSICAL
        elif kind == "gate":
            unit = named_unit(name)
            if unit is None:
                loose_gates.append(name)
            else:
                unit_of[name] = unit
        elif kind == "logic" and (CLOCK_TREE_NAME.match(name) or name in tree):
            unit_of[name] = CLOCK_TREE
        elif kind == "logic" and HOLD_NAME.match(name):
            unit_of[name] = HOLD
        elif named_unit(name) is not None:
            unit_of[name] = named_unit(name)
        elif kind in ("register", "macro"):
            raise BreakdownError(f"{kind} {name} belongs to no unit (first name component "
                                 f"{first_component(name)})")
        else:
            cone.append(name)

    # A clock gate outside every unit, and the logic in front of its enable, are shared by the registers that
    # it clocks.
    gate_weights = {}
    for gate in loose_gates:
        counts = clocked_units(design, gate, unit_of)
        gate_weights[gate] = dict(counts) if counts else {UNREACHED: 1}
    return unit_of, cone, gate_weights


def endpoint_owner(design, name, unit_of):
    if name is None:
        return PORTS
    if design.kinds[name] in ("register", "macro", "gate"):
        return unit_of.get(name, ("gate", name))
    return None


def cone_shares(design, cone, unit_of, gate_weights):
    """For each cone cell, its share of each unit by the endpoints that its fanout reaches through logic."""
    # Endpoints by owner
    endpoints = defaultdict(list)
    for loads in design.loads.values():
        for name, label, clock in loads:
            if clock:
                continue
            owner = endpoint_owner(design, name, unit_of)
            if owner is not None:
                endpoints[owner].append((name, label))

    # Endpoints of one owner take a contiguous range of bits, so a count is one shift, mask and popcount.
    bit_of = {}
    ranges = []
    position = 0
    for owner in sorted(endpoints, key=str):
        start = position
        for endpoint in endpoints[owner]:
            bit_of[endpoint] = position
            position += 1
        ranges.append((owner, start, position - start))

    # Fanout of each logic cell
    logic = [name for name, kind in design.kinds.items() if kind == "logic"]
    own = {}
    successors = {}
    for name in logic:
        mask = 0
        following = set()
        for net in design.outputs[name]:
            for load, label, clock in design.loads.get(net, ()):
                if (load, label) in bit_of:
                    mask |= 1 << bit_of[(load, label)]
                elif load is not None and not clock and design.kinds[load] == "logic":
                    following.add(load)
        own[name] = mask
        successors[name] = following

    # Endpoints reached through logic
    reach = {}
    state = {}
    for root in logic:
        if root in reach:
            continue
        state[root] = 1
        stack = [(root, iter(successors[root]))]
        while stack:
            name, pending = stack[-1]
            deeper = False
            for following in pending:
                status = state.get(following, 0)
                if status == 0:
                    state[following] = 1
                    stack.append((following, iter(successors[following])))
                    deeper = True
                    break
                if status == 1:
                    raise BreakdownError(f"combinational loop through {name} and {following}")
            if deeper:
                continue
            mask = own[name]
            for following in successors[name]:
                mask |= reach[following]
            reach[name] = mask
            state[name] = 2
            stack.pop()

    # Shares by unit
    shares = {}
    for name in cone:
        mask = reach[name]
        counts = defaultdict(float)
        top = mask.bit_length()
        for owner, start, length in ranges:
            if start >= top:
                break
            count = ((mask >> start) & ((1 << length) - 1)).bit_count()
            if not count:
                continue
            if isinstance(owner, tuple):
                weights = gate_weights[owner[1]]
                total = sum(weights.values())
                for unit, weight in weights.items():
                    counts[unit] += count * weight / total
            else:
                counts[owner] += count
        total = sum(counts.values())
        shares[name] = {unit: count / total for unit, count in counts.items()} if total else NOTHING_REACHED
    return shares, {str(owner): length for owner, _, length in ranges}


# ============================================================================
# Breakdown
# ============================================================================

def more(names):
    return f", and {len(names) - 1} more" if len(names) > 1 else ""


class Breakdown:
    def __init__(self, table_path, report_path, netlist_path, liberty):
        self.table_path = table_path
        self.figures = read_figures(report_path)
        self.rows = read_table(table_path)
        self.design = Design(netlist_path, liberty)
        self.check_instances()
        self.unit_of, self.cone, self.gate_weights = classify(self.design)
        self.shares, self.endpoints = cone_shares(self.design, self.cone, self.unit_of, self.gate_weights)
        self.attribute()

    def check_instances(self):
        cells = self.design.cells
        absent = [name for name, row in self.rows.items() if name not in cells and not FILL_CELL.match(row[0])]
        if absent:
            raise BreakdownError(f"the netlist lacks instance {absent[0]} of the power table{more(absent)}")
        unlisted = [name for name, cell in cells.items() if name not in self.rows and not FILL_CELL.match(cell)]
        if unlisted:
            raise BreakdownError(f"the power table lacks instance {unlisted[0]} of the netlist{more(unlisted)}")
        differing = [name for name, cell in cells.items() if name in self.rows and self.rows[name][0] != cell]
        if differing:
            name = differing[0]
            raise BreakdownError(f"instance {name} is {self.rows[name][0]} in the power table and {cells[name]} "
                                 f"in the netlist{more(differing)}")
        self.physical_only = [name for name in self.rows if name not in cells]

    def attribute(self):
        units = [unit for unit, _ in LOGIC_UNITS] + OTHER_UNITS
        self.power = {unit: dict.fromkeys(COLUMNS, 0.0) for unit in units}
        self.whole = dict.fromkeys(units, 0)
        self.split = dict.fromkeys(units, 0)
        self.gates = [0, 0.0]
        self.tree = [0, 0.0]
        self.by_cone = [0, 0.0]
        self.spread = [0, 0.0]
        self.total = 0.0
        for name, row in self.rows.items():
            watts = row[4]
            self.total += watts
            if name not in self.design.cells:
                self.add(PHYSICAL, "logic", watts)
                continue
            kind = self.design.kinds[name]
            column = COLUMN_OF_KIND[kind]
            if kind == "gate":
                self.gates[0] += 1
                self.gates[1] += watts
            if name in self.unit_of:
                unit = self.unit_of[name]
                if unit == CLOCK_TREE:
                    column = "clock"
                    self.tree[0] += 1
                    self.tree[1] += watts
                self.add(unit, column, watts)
            elif name in self.gate_weights:
                self.share(self.gate_weights[name], column, watts)
            else:
                shares = self.shares[name]
                if shares != NOTHING_REACHED:
                    self.by_cone[0] += 1
                    self.by_cone[1] += watts
                    if len(shares) > 1:
                        self.spread[0] += 1
                        self.spread[1] += watts
                self.share(shares, column, watts)

    def add(self, unit, column, watts):
        self.power[unit][column] += watts
        self.whole[unit] += 1

    def share(self, weights, column, watts):
        total = sum(weights.values())
        if len(weights) == 1:
            self.add(next(iter(weights)), column, watts)
            return
        for unit, weight in weights.items():
            self.power[unit][column] += watts * weight / total
            self.split[unit] += 1

    def unit_total(self, unit):
        return sum(self.power[unit].values())


# ============================================================================
# Report
# ============================================================================

def label_of(unit):
    return dict(LOGIC_UNITS).get(unit, unit)


def print_groups(breakdown):
    figures = breakdown.figures
    print(f"  {'group':<24} {'mW':>10}")
    for label, key in GROUP_FIGURES:
        print(f"  {label:<24} {figures[key]:10.3f}")
    groups = sum(figures[key] for _, key in GROUP_FIGURES)
    print(f"  {'sum of the groups':<24} {groups:10.3f}")
    print()
    print(f"  {'part':<24} {'report mW':>10} {'table mW':>10} {'difference':>11}")
    failures = []
    sums = dict.fromkeys([column for _, _, column in PART_FIGURES], 0.0)
    for row in breakdown.rows.values():
        for position, column in enumerate(("internal_w", "switching_w", "leakage_w", "total_w")):
            sums[column] += row[position + 1]
    for label, key, column in PART_FIGURES:
        reported = figures[key]
        table = sums[column] * 1e3
        if reported:
            difference = f"{100.0 * (table - reported) / reported:+10.3f}%"
        else:
            difference = f"{'n/a':>11}"
        print(f"  {label:<24} {reported:10.3f} {table:10.3f} {difference}")
        if reported and abs(table - reported) > SUM_TOLERANCE * abs(reported):
            failures.append(f"{label} power of the instance table {table:.3f} mW is not within "
                            f"{100 * SUM_TOLERANCE:g}% of the report's {reported:.3f} mW")
        elif not reported and abs(table) > 1e-9:
            failures.append(f"{label} power of the instance table {table:.6f} mW against 0 in the report")
    print(f"  {len(breakdown.rows):,} instance rows, {len(breakdown.physical_only):,} of them fill or physical "
          f"cells without a netlist instance")
    return failures


def print_units(breakdown):
    total = breakdown.total
    print(f"  {'unit':<26} {'mW':>9} {'%':>6} {'cells':>7} {'shared':>7} {'endpoints':>9}"
          + "".join(f" {column:>9}" for column in COLUMNS))
    for unit in breakdown.power:
        watts = breakdown.unit_total(unit)
        share = 100.0 * watts / total if total else 0.0
        endpoints = sum(count for owner, count in breakdown.endpoints.items() if owner == unit)
        print(f"  {label_of(unit):<26} {watts * 1e3:9.3f} {share:6.2f} {breakdown.whole[unit]:7d} "
              f"{breakdown.split[unit]:7d} {endpoints:9d}"
              + "".join(f" {breakdown.power[unit][column] * 1e3:9.3f}" for column in COLUMNS))
    columns = {column: sum(breakdown.power[unit][column] for unit in breakdown.power) for column in COLUMNS}
    print(f"  {'total':<26} {total * 1e3:9.3f} {100.0:6.2f} {len(breakdown.rows):7d} {'':>7} "
          f"{sum(breakdown.endpoints.values()):9d}"
          + "".join(f" {columns[column] * 1e3:9.3f}" for column in COLUMNS))
    print(f"  {'sign-off groups':<26} {'':>9} {'':>6} {'':>7} {'':>7} {'':>9}"
          + "".join(f" {breakdown.figures[GROUP_OF_COLUMN[column]]:9.3f}" for column in COLUMNS))


def print_notes(breakdown):
    total = breakdown.total
    unreached = [name for name, shares in breakdown.shares.items() if shares == NOTHING_REACHED]
    lines = [("clock tree buffers", breakdown.tree),
             ("clock gates, in their units", breakdown.gates),
             ("placed by fanout cone", breakdown.by_cone),
             ("shared by two or more units", breakdown.spread),
             ("cone reaching no endpoint", [len(unreached), sum(breakdown.rows[name][4] for name in unreached)])]
    print(f"  {'cells':<30} {'count':>7} {'mW':>9} {'%':>6}")
    for label, (count, watts) in lines:
        share = 100.0 * watts / total if total else 0.0
        print(f"  {label:<30} {count:7d} {watts * 1e3:9.3f} {share:6.2f}")
    # Gates that clock the registers of one unit alone (those that synthesis infers) are counted by unit; a gate
    # across units is named.
    single = defaultdict(lambda: [0, 0])
    for gate, weights in sorted(breakdown.gate_weights.items()):
        registers = sum(weights.values())
        if len(weights) == 1:
            unit = next(iter(weights))
            single[unit][0] += 1
            single[unit][1] += registers
            continue
        units = ", ".join(f"{label_of(unit)} {count}" for unit, count in
                          sorted(weights.items(), key=lambda item: -item[1]))
        print(f"  {gate} is in no unit, so it and the cone of its enable are shared by the {registers} registers "
              f"that it clocks: {units}")
    for unit, (gates, registers) in sorted(single.items(), key=lambda item: -item[1][1]):
        print(f"  {gates} gates in no unit clock {registers} registers of the {label_of(unit)} alone, and count there")


def print_difference(before, after):
    saving = before.total - after.total
    print(f"  {'unit':<26} {'before mW':>10} {'after mW':>10} {'saving mW':>10} {'of saving':>10}")
    for unit in after.power:
        old = before.unit_total(unit) * 1e3
        new = after.unit_total(unit) * 1e3
        share = f"{100.0 * (old - new) / (saving * 1e3):9.2f}%" if saving else f"{'n/a':>10}"
        print(f"  {label_of(unit):<26} {old:10.3f} {new:10.3f} {old - new:10.3f} {share}")
    print(f"  {'total':<26} {before.total * 1e3:10.3f} {after.total * 1e3:10.3f} {saving * 1e3:10.3f}")
    engine = (before.unit_total(ENGINE) - after.unit_total(ENGINE)) * 1e3
    share = f"{100.0 * engine / (saving * 1e3):.1f}%" if saving else "n/a"
    print()
    print(f"engine share of the saving: {engine:.3f} mW of {saving * 1e3:.3f} mW ({share})")


def paths(folder, table, report):
    table = table or (os.path.join(folder, "power", "instances.tsv") if folder else None)
    report = report or (os.path.join(folder, "report.json") if folder else None)
    return table, report


def section(title):
    print()
    print(title)
    print("-" * len(title))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", help="sign-off folder of the layout, with power/instances.tsv and report.json")
    parser.add_argument("--instances", help="instance power table, in place of the folder's")
    parser.add_argument("--report", help="sign-off report, in place of the folder's")
    parser.add_argument("--netlist", required=True, help="final flat netlist of the layout")
    parser.add_argument("--before", help="sign-off folder of the layout to compare against")
    parser.add_argument("--before-instances", help="its instance power table, in place of the folder's")
    parser.add_argument("--before-report", help="its sign-off report, in place of the folder's")
    parser.add_argument("--before-netlist", help="its final netlist")
    parser.add_argument("--liberty", action="append",
                        help="Liberty file for pin directions, repeatable (default: the kit's typical standard "
                             "cells); a macro that the files lack takes the kit's typical SRAM view")
    args = parser.parse_args()

    comparing = any([args.before, args.before_instances, args.before_report, args.before_netlist])
    try:
        liberty = args.liberty
        if not liberty:
            if not os.environ.get("PDK_ROOT"):
                raise BreakdownError("PDK_ROOT is not set and no --liberty is given")
            liberty = [os.path.join(os.environ["PDK_ROOT"], KIT_LIBRARY)]
        table, report = paths(args.signoff, args.instances, args.report)
        if not table or not report:
            raise BreakdownError("give --signoff, or --instances and --report")
        layouts = [("after" if comparing else "layout", table, report, args.netlist)]
        if comparing:
            before_table, before_report = paths(args.before, args.before_instances, args.before_report)
            if not before_table or not before_report or not args.before_netlist:
                raise BreakdownError("a comparison needs --before (or --before-instances and --before-report) "
                                     "and --before-netlist")
            layouts.insert(0, ("before", before_table, before_report, args.before_netlist))

        failures = []
        breakdowns = {}
        for number, (role, table, report, netlist) in enumerate(layouts, start=1):
            breakdown = Breakdown(table, report, netlist, liberty)
            breakdowns[role] = breakdown
            heading = f"{role}: {table}, {netlist}" if comparing else f"{table}, {netlist}"
            section(f"{number}.1 Sign-off power groups, {heading}")
            failures.extend(f"{role}: {failure}" if comparing else failure for failure in print_groups(breakdown))
            section(f"{number}.2 Power by unit (mW, % of the table's total)")
            print_units(breakdown)
            section(f"{number}.3 Clock network and logic placed by fanout cone")
            print_notes(breakdown)
        if comparing:
            section(f"{len(layouts) + 1} Saving by unit, before less after")
            print_difference(breakdowns["before"], breakdowns["after"])
    except BreakdownError as error:
        print(f"power_breakdown: FAIL: {error}")
        return 1

    print()
    if failures:
        for failure in failures:
            print(f"power_breakdown: FAIL: {failure}")
        return 1
    print("power_breakdown: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
