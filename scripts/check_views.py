#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py : hand-off views against the layout's own figures
# ----------------------------------------------------------------------------

import argparse
import bisect
import os
import re
import sys

# Interfaces whose every bit is held to the report
SETUP_INPUTS   = ["smp_data", "fb_data", "s_axi_wdata"]
OUTPUTS        = ["out_data", "smp_ready", "s_axi_rdata"]
CLOCKS         = ["clk", "axi_clk"]
SCAN_ENABLE    = "scan_en"

RELATIVE_LIMIT = 0.05
# Below 20 ps a share of the figure means little, so the floor is one picosecond.
ABSOLUTE_FLOOR = 0.001

# Words that only the committed constraints' helpers and sources use
HELPER_WORDS   = ["source", "at_mean_arrival", "mean_clock_arrival", "clock_arrival", "/opt/signoff",
                  "constraints_dir", "info script"]


class CheckError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

TOKEN_RE = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while True:
        match = TOKEN_RE.match(text, position)
        if match is None:
            if text[position:].strip():
                raise CheckError(f"Liberty: unparsed text at offset {position}: {text[position:position + 40]!r}")
            return
        position = match.end()
        comment, string, _, punctuation, word = match.groups()
        if comment is not None or match.group(3) is not None:
            continue
        if string is not None:
            yield string[1:-1]
        elif punctuation is not None:
            yield punctuation
        elif word is not None:
            yield word
        else:
            return


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def walk(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


def parse_liberty(path):
    if not os.path.isfile(path):
        raise CheckError(f"no Liberty file {path}")
    with open(path) as handle:
        stream = list(tokens(handle.read()))

    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(stream):
        name = stream[index]
        if name == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"Liberty {path}: unbalanced braces")
            index += 1
            continue
        following = stream[index + 1] if index + 1 < len(stream) else None
        if following == ":":
            end = stream.index(";", index)
            stack[-1].attributes[name] = " ".join(stream[index + 2:end])
            index = end + 1
        elif following == "(":
            close = stream.index(")", index)
            args = [word for word in stream[index + 2:close] if word != ","]
            after = stream[close + 1] if close + 1 < len(stream) else None
            if after == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].complex.setdefault(name, []).append(args)
                index = close + 2 if after == ";" else close + 1
        else:
            raise CheckError(f"Liberty {path}: unparsed statement at {name!r}")
    if len(stack) != 1 or len(root.groups) != 1:
        raise CheckError(f"Liberty {path}: not one library group")
    return root.groups[0]


def numbers(text):
    return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        variables, indexes = [], []
        name = group.args[0] if group.args else None
        if name != "scalar":
            template = templates.get(name)
            if template is None:
                raise CheckError(f"table {group.kind} names no known template {name}")
            for axis in (1, 2):
                variable = template.attributes.get(f"variable_{axis}")
                if variable is None:
                    break
                index = group.complex.get(f"index_{axis}") or template.complex.get(f"index_{axis}")
                if index is None:
                    raise CheckError(f"table {group.kind}: no index_{axis}")
                variables.append(variable)
                indexes.append(numbers(index[0][0]))
        rows = [numbers(row) for row in group.complex.get("values", [[]])[0]]
        if not rows or not rows[0]:
            raise CheckError(f"table {group.kind}: no values")
        self.variables = variables
        self.indexes = indexes
        self.rows = rows

    def lookup(self, point):
        for variable in self.variables:
            if variable not in point:
                raise CheckError(f"no figure for table axis {variable}")
        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            line = self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows]
            return interpolate(self.indexes[0], line, point[self.variables[0]])
        column = [interpolate(self.indexes[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.indexes[0], column, point[self.variables[0]])


def interpolate(index, values, at):
    if len(index) != len(values):
        raise CheckError("table index and values differ in length")
    if len(index) == 1:
        return values[0]
    slot = min(max(bisect.bisect_right(index, at) - 1, 0), len(index) - 2)
    low, high = index[slot], index[slot + 1]
    return values[slot] + (values[slot + 1] - values[slot]) * (at - low) / (high - low)


class View:
    def __init__(self, path):
        library = parse_liberty(path)
        self.name = library.args[0] if library.args else ""
        self.attributes = library.attributes
        templates = {group.args[0]: group for group in library.find("lu_table_template")}
        cells = library.find("cell")
        if len(cells) != 1:
            raise CheckError(f"Liberty {path}: {len(cells)} cells, not one")
        self.cell = cells[0].args[0] if cells[0].args else ""
        self.pins = {}
        for pin in cells[0].walk("pin"):
            arcs = []
            for timing in pin.find("timing"):
                tables = {group.kind: Table(group, templates) for group in timing.groups}
                arcs.append((timing.attributes, tables))
            self.pins[pin.args[0]] = (pin.attributes, arcs)

    def bits(self, bus):
        found = [name for name in self.pins if name == bus or name.startswith(bus + "[")]
        if not found:
            raise CheckError(f"the view has no pin {bus}")
        return sorted(found, key=lambda name: [int(n) if n.isdigit() else n for n in re.split(r"(\d+)", name)])

    def arcs(self, pin, related, timing_type):
        if pin not in self.pins:
            raise CheckError(f"the view has no pin {pin}")
        return [(attributes, tables) for attributes, tables in self.pins[pin][1]
                if attributes.get("timing_type") == timing_type
                and (related is None or attributes.get("related_pin") == related)]

    def capacitance(self, pin, edge):
        attributes = self.pins[pin][0]
        value = attributes.get(f"{edge}_capacitance", attributes.get("capacitance"))
        if value is None:
            raise CheckError(f"the view gives pin {pin} no capacitance")
        return float(value)


# ============================================================================
# Layout report
# ============================================================================

class Path:
    def __init__(self, title, lines):
        self.title = title
        self.kind = None
        self.launch = []
        self.capture = []
        self.arrival = None
        self.required = None
        part = None
        for line in lines:
            text = line.strip()
            if not text or set(text) == {"-"} or text.startswith("[INFO"):
                continue
            if text.startswith(("Startpoint:", "Endpoint:", "Path Group:", "(")):
                continue
            if text.startswith("Path Type:"):
                self.kind = text.split()[-1]
                continue
            if text.split() == ["Slew", "Delay", "Time", "Description"]:
                part = self.launch
                continue
            if text.startswith("No paths found"):
                raise CheckError(f"{title}: the report found no path")
            match = re.match(r"^((?:-?[0-9.]+\s+){1,3})(.*)$", text)
            if match is None:
                raise CheckError(f"{title}: unparsed line: {text}")
            values = [float(value) for value in match.group(1).split()]
            description = match.group(2)
            if description == "data arrival time":
                if self.arrival is None:
                    self.arrival = values[-1]
                    part = self.capture
                continue
            if re.fullmatch(r"slack \((MET|VIOLATED)\)", description):
                continue
            if description == "data required time":
                self.required = values[-1]
                part = None
                continue
            if part is None:
                raise CheckError(f"{title}: unparsed line: {text}")
            part.append((values, description))
        if self.kind not in ("max", "min") or self.arrival is None:
            raise CheckError(f"{title}: the report holds no whole path")

    def line(self, part, pattern, title):
        for values, description in part:
            if re.fullmatch(pattern, description):
                return values
        raise CheckError(f"{self.title}: no line for {title}")

    def port_slew(self, part, port):
        values = self.line(part, rf"[\^v] {re.escape(port)} \((in|out)\)", f"port {port}")
        if len(values) != 3:
            raise CheckError(f"{self.title}: port {port} has no slew")
        return values[0]

    def clock(self, part):
        """Name and time of the part's clock edge."""
        for values, description in part:
            match = re.fullmatch(r"clock (\S+) \((rise|fall) edge\)", description)
            if match:
                return match.group(1), values[-1]
        raise CheckError(f"{self.title}: no clock edge")

    def last_clock_pin(self):
        times = None
        for values, description in self.capture:
            if description in ("clock uncertainty", "clock reconvergence pessimism"):
                break
            if re.match(r"[\^v] ", description):
                times = values
        if times is None:
            raise CheckError(f"{self.title}: no capture clock pin")
        return times[-1]


def parse_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"no report {path}")
    with open(path) as handle:
        text = handle.read()
    if not text.rstrip().endswith("== end"):
        raise CheckError(f"report {path} is cut short")
    first, _, rest = text.partition("\n")
    if not first.startswith("corner "):
        raise CheckError(f"report {path} names no corner")

    paths = {}
    latency = None
    for block in re.split(r"^== ", rest, flags=re.M)[1:]:
        title, _, body = block.partition("\n")
        if title == "end":
            continue
        if title == "latency":
            latency = parse_latency(body)
            continue
        words = title.split()
        if len(words) != 4 or words[0] not in ("input", "output"):
            raise CheckError(f"report {path}: unparsed section {title!r}")
        paths[tuple(words[1:])] = Path(title, body.split("\n"))
    if latency is None:
        raise CheckError(f"report {path} has no clock latency")
    return first.split()[1], paths, latency


def parse_latency(body):
    """{clock: (min, max)} of rising edges at register clock pins."""
    found = {}
    clock = edge = None
    for line in body.split("\n"):
        text = line.strip()
        if not text or set(text) == {"-"} or text.startswith("[INFO") or text.split() == ["min", "max"]:
            continue
        if text.startswith("Clock "):
            clock = text.split()[1]
        elif "->" in text:
            edge = text.split()[0]
        elif text.endswith("source latency") or "network latency" in text or text.endswith("skew"):
            continue
        elif text.endswith(" latency") and clock and edge == "rise":
            values = text.split()
            if len(values) != 3:
                raise CheckError(f"latency: unparsed line: {text}")
            found[clock] = (float(values[0]), float(values[1]))
        elif not text.endswith(" latency"):
            raise CheckError(f"latency: unparsed line: {text}")
    return found


# ============================================================================
# Constraints
# ============================================================================

def read_constraints(path):
    """Derates and output loads as the hand-off constraints state them."""
    if not os.path.isfile(path):
        raise CheckError(f"no constraints {path}")
    derates = {}
    loads = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "set_timing_derate":
                kinds = [word for word in words if word in ("-cell_delay", "-net_delay", "-cell_check")]
                sides = [word for word in words if word in ("-early", "-late")]
                if len(sides) != 1 or kinds not in ([], ["-cell_delay"], ["-net_delay"], ["-cell_check"]):
                    raise CheckError(f"constraints: unparsed derate: {line.strip()}")
                if kinds in ([], ["-cell_delay"]):
                    derates[sides[0][1:]] = float(words[-1])
            elif words[0] == "set_load":
                match = re.search(r"set_load (?:-pin_load )?([0-9.]+) \[get_ports \{([^}]+)\}\]", line)
                if match is None:
                    raise CheckError(f"constraints: unparsed load: {line.strip()}")
                loads[match.group(2)] = float(match.group(1))
    return derates.get("early", 1.0), derates.get("late", 1.0), loads


# ============================================================================
# Comparison
# ============================================================================

class Comparison:
    def __init__(self):
        self.rows = []

    def add(self, arc, view, block, shown):
        limit = max(RELATIVE_LIMIT * abs(block), ABSOLUTE_FLOOR)
        self.rows.append((arc, view, block, abs(view - block) <= limit, shown))

    def failures(self):
        return [row for row in self.rows if not row[3]]


def clock_slews(paths):
    """Slew at each clock port, as the report's paths give it."""
    slews = {}
    for path in paths.values():
        for part in (path.launch, path.capture):
            for values, description in part:
                match = re.fullmatch(r"[\^v] (\S+) \(in\)", description)
                if match and match.group(1) in CLOCKS and len(values) == 3:
                    slews.setdefault(match.group(1), values[0])
    return slews


def check_inputs(view, paths, comparison):
    for bus in SETUP_INPUTS:
        for number, pin in enumerate(view.bits(bus)):
            for check, delay in (("setup", "max"), ("hold", "min")):
                for edge in ("rise", "fall"):
                    key = (pin, delay, edge)
                    if key not in paths:
                        raise CheckError(f"the report has no {delay} path from {pin} on a {edge}")
                    path = paths[key]
                    clock, edge_time = path.clock(path.capture)
                    arcs = view.arcs(pin, clock, f"{check}_rising")
                    if len(arcs) != 1 or f"{edge}_constraint" not in arcs[0][1]:
                        raise CheckError(f"the view has no {check} {edge} arc of {pin} to {clock}")

                    external = path.line(path.launch, r"([\^v] )?input external delay", "the input delay")[-1]
                    library = path.line(path.capture, rf"library {check} time", "the library check")[0]
                    data_path = path.arrival - external
                    latency = path.last_clock_pin() - edge_time
                    if check == "setup":
                        block = data_path - latency - library
                    else:
                        block = latency + library - data_path
                    point = {"related_pin_transition": path.port_slew(path.capture, clock),
                             "constrained_pin_transition": path.port_slew(path.launch, pin)}
                    figure = arcs[0][1][f"{edge}_constraint"].lookup(point)
                    comparison.add(f"{check} {pin} {edge}", figure, block, number == 0)


def check_outputs(view, paths, loads, early, late, comparison):
    for bus in OUTPUTS:
        for number, pin in enumerate(view.bits(bus)):
            if pin not in loads:
                raise CheckError(f"the constraints set no load on {pin}")
            for delay, side, derate in (("max", "late", late), ("min", "early", early)):
                for edge in ("rise", "fall"):
                    key = (pin, delay, edge)
                    if key not in paths:
                        raise CheckError(f"the report has no {delay} path to {pin} on a {edge}")
                    path = paths[key]
                    clock, edge_time = path.clock(path.launch)
                    arcs = view.arcs(pin, clock, "rising_edge")
                    # With two groups, the early times stand in the one with an sdf_cond.
                    if len(arcs) == 2:
                        arcs = [arc for arc in arcs if ("sdf_cond" in arc[0]) == (side == "early")]
                    if len(arcs) != 1 or f"cell_{edge}" not in arcs[0][1]:
                        raise CheckError(f"the view has no {side} {edge} arc from {clock} to {pin}")

                    # The view leaves the cell derate of its delay arcs to the chip's timer, as for any cell.
                    point = {"input_net_transition": path.port_slew(path.launch, clock),
                             "total_output_net_capacitance": loads[pin] + view.capacitance(pin, edge)}
                    figure = arcs[0][1][f"cell_{edge}"].lookup(point) * derate
                    block = path.arrival - edge_time
                    comparison.add(f"{side} {clock} to {pin} {edge}", figure, block, number == 0)


def check_clocks(view, latency, slews, early, late, comparison):
    for clock in CLOCKS:
        if clock not in latency:
            raise CheckError(f"the report gives no latency of {clock}")
        if clock not in slews:
            raise CheckError(f"the report gives no slew at clock port {clock}")
        for side, block, derate in (("max", latency[clock][1], late), ("min", latency[clock][0], early)):
            arcs = view.arcs(clock, None, f"{side}_clock_tree_path")
            if len(arcs) != 1 or "cell_rise" not in arcs[0][1]:
                raise CheckError(f"the view has no {side}_clock_tree_path of {clock}")
            figure = arcs[0][1]["cell_rise"].lookup({"input_net_transition": slews[clock]}) * derate
            comparison.add(f"{side} insertion {clock}", figure, block, True)


def check_corner(corner_name, view, report_corner):
    if report_corner != corner_name:
        raise CheckError(f"the report is of corner {report_corner}, not {corner_name}")
    check_conditions(corner_name, view)


def check_conditions(corner_name, view):
    if not view.name.endswith(corner_name):
        raise CheckError(f"the view's library {view.name} is not of corner {corner_name}")
    match = re.fullmatch(r"\w+?_(\d+)p(\d+)V_(m?)(\d+)C", corner_name)
    if match is None:
        raise CheckError(f"corner name {corner_name} does not parse")
    voltage = float(f"{match.group(1)}.{match.group(2)}")
    temperature = float(match.group(4)) * (-1 if match.group(3) else 1)
    if abs(float(view.attributes.get("nom_voltage", "nan")) - voltage) > 1e-6 or \
       abs(float(view.attributes.get("nom_temperature", "nan")) - temperature) > 1e-6:
        raise CheckError(f"the view's nominal conditions are not those of {corner_name}")


def check_timing(args):
    view = View(args.liberty)
    report_corner, paths, latency = parse_report(args.report)
    check_corner(args.corner, view, report_corner)
    early, late, loads = read_constraints(args.constraints)

    comparison = Comparison()
    check_inputs(view, paths, comparison)
    check_outputs(view, paths, loads, early, late, comparison)
    check_clocks(view, latency, clock_slews(paths), early, late, comparison)

    # The report times every port of these interfaces in the layout, so each of them must have had its figures.
    compared = {row[0].split()[-2] for row in comparison.rows}
    for pin, _, _ in paths:
        if pin not in compared:
            raise CheckError(f"the view has no figures for {pin}, which the report times")

    print(f"{args.corner}: {len(comparison.rows)} figures; delay arcs taken with the derates of "
          f"{os.path.basename(args.constraints)}, {early} early and {late} late")
    print(f"{'arc':<40} {'view ns':>9} {'layout ns':>9} {'diff':>8}")
    for arc, figure, block, good, shown in comparison.rows:
        if shown or not good:
            share = (figure - block) / abs(block) if block else 0.0
            print(f"{arc:<40} {figure:>9.5f} {block:>9.5f} {share:>+8.2%}{'' if good else '  FAIL'}")
    worst = max(comparison.rows, key=lambda row: abs(row[1] - row[2]))
    print(f"largest difference {worst[1] - worst[2]:+.5f} ns, at {worst[0]}; "
          f"{len(comparison.failures())} figures outside {RELATIVE_LIMIT:.0%} or {ABSOLUTE_FLOOR * 1000:.0f} ps")
    return not comparison.failures()


# ============================================================================
# Constraints read alone
# ============================================================================

def check_constraints(args):
    modes = []
    for path in args.sdc:
        if not os.path.isfile(path):
            raise CheckError(f"no constraints {path}")
        match = re.fullmatch(r"(\w+)_([a-z]+)\.sdc", os.path.basename(path))
        if match is None:
            raise CheckError(f"constraints {path} name no mode")
        modes.append((match.group(2), os.path.basename(path)))
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                code = line.split("#", 1)[0]
                for word in HELPER_WORDS:
                    if re.search(rf"(^|[\s\[;]){re.escape(word)}\b", code):
                        raise CheckError(f"{path}:{number} uses {word}: {line.strip()}")

    # Each file read alone by the layout tool, once with each corner's libraries
    sessions = {}
    for log in args.logs:
        if not os.path.isfile(log):
            raise CheckError(f"no log {log}")
        with open(log) as handle:
            text = handle.read()
        match = re.search(r"^== read (\w+) (\w+)$", text, re.M)
        if match is None:
            raise CheckError(f"log {log} shows no read of the constraints")
        after = text[match.end():]
        faults = [line for line in after.split("\n") if re.search(r"warning|error", line, re.I)]
        clocks = re.search(r"^== clocks (.*)$", after, re.M)
        sessions[match.groups()] = (log, faults, clocks.group(1).split() if clocks else None)

    failed = False
    for mode, name in modes:
        for corner in ("slow", "fast"):
            if (mode, corner) not in sessions:
                raise CheckError(f"no session read {name} at the {corner} corner")
            log, faults, clocks = sessions[(mode, corner)]
            good = not faults and clocks is not None and sorted(clocks) == sorted(CLOCKS)
            print(f"{name} at {corner}: {'reads alone' if good else 'FAIL'}"
                  + (f", clocks {' '.join(clocks)}" if clocks else ", the session ended before its clocks")
                  + "".join(f"\n  {line}" for line in faults[:5]))
            failed |= not good
    return not failed


# ============================================================================
# Scan enable
# ============================================================================

def scan_enable_arcs(view):
    """(pin, timing type, related pin) of every arc that checks scan_en or starts from it."""
    if SCAN_ENABLE not in view.pins:
        raise CheckError(f"the view has no pin {SCAN_ENABLE}")
    found = []
    for pin, (_, arcs) in view.pins.items():
        for attributes, _ in arcs:
            related = attributes.get("related_pin", "").split()
            if pin == SCAN_ENABLE or SCAN_ENABLE in related:
                found.append((pin, attributes.get("timing_type", "combinational"), " ".join(related)))
    return found


def table_span(table):
    values = [value for row in table.rows for value in row]
    return f"{min(values):.5f} to {max(values):.5f}"


def check_scan_enable(args):
    """Both sign-off modes hold scan_en constant, so a functional view must carry no arc of it. The test view
    times it free, and must check it against every clock at both edges."""
    passed = True
    functional = None
    if args.functional:
        functional = View(args.functional)
        check_conditions(args.corner, functional)
        arcs = scan_enable_arcs(functional)
        print(f"{os.path.basename(args.functional)}: {len(arcs)} arcs of {SCAN_ENABLE}"
              + ("" if not arcs else "  FAIL, a functional view must carry none"))
        for pin, timing_type, related in arcs[:10]:
            print(f"  {timing_type} of {pin} against {related}")
        passed &= not arcs

    if args.test:
        test = View(args.test)
        check_conditions(args.corner, test)
        print(f"{os.path.basename(args.test)}: {len(scan_enable_arcs(test))} arcs of {SCAN_ENABLE}")
        for clock in CLOCKS:
            if clock not in test.pins:
                raise CheckError(f"the test view has no clock pin {clock}")
            for check in ("setup", "hold"):
                arcs = test.arcs(SCAN_ENABLE, clock, f"{check}_rising")
                edges = [edge for edge in ("rise", "fall") if len(arcs) == 1 and f"{edge}_constraint" in arcs[0][1]]
                if edges != ["rise", "fall"]:
                    print(f"  {check} of {SCAN_ENABLE} against {clock}: {len(arcs)} arcs, "
                          f"edges {' '.join(edges) or 'none'}  FAIL")
                    passed = False
                    continue
                tables = arcs[0][1]
                print(f"  {check} of {SCAN_ENABLE} against {clock}: rise {table_span(tables['rise_constraint'])} ns, "
                      f"fall {table_span(tables['fall_constraint'])} ns")

        # Both views stand for one block, so they must show the same pins.
        if functional is not None:
            pins = {pin: attributes.get("direction") for pin, (attributes, _) in functional.pins.items()}
            test_pins = {pin: attributes.get("direction") for pin, (attributes, _) in test.pins.items()}
            differing = sorted(set(pins.items()) ^ set(test_pins.items()))
            if functional.cell != test.cell or differing:
                print(f"  cells {functional.cell} and {test.cell}, {len(differing)} pins differ: "
                      f"{', '.join(pin for pin, _ in differing[:10])}  FAIL")
                passed = False
            else:
                print(f"  {len(pins)} pins, as in the functional view")
    return passed


# ============================================================================
# Abstract
# ============================================================================

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER   = "TopMetal1"
CHIP_LAYERS    = ["TopMetal2"]


def check_abstract(args):
    """Outline of the die, signal pins on its edges, supply pins on TopMetal1, and
    every block layer obstructed over the whole outline, with TopMetal2 left free."""
    for path in (args.lef, args.routed_def):
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")
    with open(args.lef) as handle:
        text = handle.read()
    with open(args.routed_def) as handle:
        header = handle.read(200000)

    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", header, re.M)
    if size is None or units is None or die is None:
        raise CheckError("the abstract's SIZE or the DEF's DIEAREA does not parse")
    width, height = float(size.group(1)), float(size.group(2))
    scale = float(units.group(1))
    die_width = (int(die.group(3)) - int(die.group(1))) / scale
    die_height = (int(die.group(4)) - int(die.group(2))) / scale
    faults = []
    if abs(width - die_width) > 1e-3 or abs(height - die_height) > 1e-3:
        faults.append(f"outline {width} x {height} um, die {die_width} x {die_height} um")

    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S)
    signal_pins = 0
    for name, body in pins:
        shapes = []
        layer = None
        for line in body.split("\n"):
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if rect:
                shapes.append((layer, [float(value) for value in rect.groups()]))
        if not shapes:
            faults.append(f"pin {name} has no shape")
            continue
        layers = sorted({layer for layer, _ in shapes})
        if re.search(r"^\s*USE (POWER|GROUND) ;", body, re.M):
            if layers != [SUPPLY_LAYER]:
                faults.append(f"supply pin {name} on {', '.join(layers)}")
            continue
        signal_pins += 1
        if any(layer not in ROUTING_LAYERS[1:5] for layer in layers):
            faults.append(f"pin {name} on {', '.join(layers)}")
        edge = any(x0 <= 0.0 or y0 <= 0.0 or x1 >= width or y1 >= height for _, (x0, y0, x1, y1) in shapes)
        if not edge:
            faults.append(f"pin {name} lies off the outline")

    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    covered = {}
    if obstruction:
        layer = None
        for line in obstruction.group(1).split("\n"):
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if rect:
                x0, y0, x1, y1 = (float(value) for value in rect.groups())
                if x0 <= 0.0 and y0 <= 0.0 and x1 >= width and y1 >= height:
                    covered[layer] = True
                else:
                    covered.setdefault(layer, False)
    for layer in ROUTING_LAYERS:
        if not covered.get(layer):
            faults.append(f"{layer} is not obstructed over the whole outline")
    for layer in CHIP_LAYERS:
        if re.search(rf"^\s*LAYER {layer} ;", text, re.M):
            faults.append(f"the abstract has shapes on {layer}")

    print(f"{os.path.basename(args.lef)}: {width} x {height} um, {signal_pins} signal pins, "
          f"{len(pins) - signal_pins} supply pins, obstructions on {', '.join(layer for layer in covered)}")
    for fault in faults:
        print(f"  {fault}")
    return signal_pins > 0 and not faults


def abstract_shapes(path):
    """Size, pins (direction, use and shapes by layer) and obstructions of a LEF macro, and its antenna lines."""
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    if len(macros) != 1 or size is None:
        raise CheckError(f"{path} does not hold exactly one macro with a SIZE")
    pins = {}
    antennas = 0
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION (\S+) ;", body, re.M)
        use = re.search(r"^\s*USE (\S+) ;", body, re.M)
        shapes = []
        layer = None
        for line in body.split("\n"):
            if re.match(r"\s*ANTENNA", line):
                antennas += 1
                continue
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if rect:
                shapes.append((layer,) + tuple(round(float(value), 4) for value in rect.groups()))
        if direction is None or not shapes:
            raise CheckError(f"{path}: pin {name} has no direction or no shape")
        pins[name] = (direction.group(1), use.group(1) if use else "SIGNAL", sorted(shapes))
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    obstructions = []
    if obstruction:
        layer = None
        for line in obstruction.group(1).split("\n"):
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if rect:
                obstructions.append((layer,) + tuple(round(float(value), 4) for value in rect.groups()))
    if not pins:
        raise CheckError(f"{path} has no pin")
    return macros[0], (float(size.group(1)), float(size.group(2))), pins, sorted(obstructions), antennas


def check_same_abstract(args):
    """The abstract of one layout against another's: the same macro name, size, pin names, directions, uses,
    layers and shapes, and obstructions. Antenna figures follow each layout's routing and are only counted."""
    name, size, pins, obstructions, antennas = abstract_shapes(args.lef)
    reference_name, reference_size, reference_pins, reference_obstructions, reference_antennas = \
        abstract_shapes(args.reference_lef)
    faults = []
    if name != reference_name:
        faults.append(f"macro {name}, reference {reference_name}")
    if size != reference_size:
        faults.append(f"size {size[0]} x {size[1]} um, reference {reference_size[0]} x {reference_size[1]} um")
    for pin in sorted(set(reference_pins) - set(pins)):
        faults.append(f"pin {pin} is missing")
    for pin in sorted(set(pins) - set(reference_pins)):
        faults.append(f"pin {pin} is not in the reference")
    for pin in sorted(set(pins) & set(reference_pins)):
        direction, use, shapes = pins[pin]
        reference_direction, reference_use, reference_shapes = reference_pins[pin]
        if (direction, use) != (reference_direction, reference_use):
            faults.append(f"pin {pin} is {direction} {use}, reference {reference_direction} {reference_use}")
        if shapes != reference_shapes:
            faults.append(f"pin {pin} has {len(shapes)} shapes on {sorted({shape[0] for shape in shapes})}, "
                          f"which differ from the reference's {len(reference_shapes)}")
    if obstructions != reference_obstructions:
        faults.append(f"{len(obstructions)} obstructions differ from the reference's {len(reference_obstructions)}")

    print(f"{os.path.basename(args.lef)} against {args.reference_lef}: macro {name}, {size[0]} x {size[1]} um, "
          f"{len(pins)} pins, {len(obstructions)} obstructions")
    print(f"antenna lines: {antennas}, reference {reference_antennas} (not compared)")
    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  and {len(faults) - 40} more")
    return not faults


# ============================================================================
# Names
# ============================================================================

def gds_top_cells(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise CheckError(f"no GDS reader: {error}")
    layout = kdb.Layout()
    layout.read(path)
    return [cell.name for cell in layout.top_cells()]


def check_names(args):
    """Every view names the block as the build's top: the GDS top cell, the LEF macro, the Liberty library and
    cell, the netlist module, the SPEF design and the constraints' design."""
    found = []
    for path in args.gds:
        found += [(path, "GDS top cell", name) for name in gds_top_cells(path)]
    for path in args.lef:
        text = read_text(path)
        found += [(path, "LEF macro", name) for name in re.findall(r"^MACRO (\S+)$", text, re.M)]
        found += [(path, "LEF foreign cell", name) for name in re.findall(r"^\s*FOREIGN (\S+)", text, re.M)]
    for path in args.liberty:
        view = View(path)
        found.append((path, "Liberty cell", view.cell))
        # The library is the top followed by its mode and corner.
        library = args.top if view.name.startswith(args.top + "_") else view.name
        found.append((path, "Liberty library", library))
    for path in args.netlist:
        text = read_text(path)
        found += [(path, "netlist module", name) for name in re.findall(r"^\s*module\s+([^\s(;]+)", text, re.M)]
    for path in args.spef:
        text = read_text(path, 4096)
        found += [(path, "SPEF design", name) for name in re.findall(r'^\*DESIGN "([^"]*)"', text, re.M)]
    for path in args.sdc:
        text = read_text(path)
        found += [(path, "constraints design", name) for name in re.findall(r"^current_design (\S+)", text, re.M)]

    kinds = {}
    for path, kind, name in found:
        kinds.setdefault(path, []).append((kind, name))
    faults = []
    for path in args.gds + args.lef + args.liberty + args.netlist + args.spef + args.sdc:
        if not kinds.get(path):
            faults.append(f"{os.path.basename(path)} names no design")
    for path, kind, name in found:
        if name != args.top:
            faults.append(f"{os.path.basename(path)}: {kind} {name}")

    print(f"names of {args.top}: {len(found)} in {len(kinds)} files")
    for path in kinds:
        print(f"  {os.path.basename(path):<36} {', '.join(f'{kind} {name}' for kind, name in kinds[path])}")
    for fault in faults:
        print(f"  FAIL {fault}")
    return bool(found) and not faults


def read_text(path, size=-1):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    with open(path) as handle:
        return handle.read(size)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("timing")
    timing.add_argument("--corner", required=True)
    timing.add_argument("--liberty", required=True)
    timing.add_argument("--report", required=True)
    timing.add_argument("--constraints", required=True)
    constraints = commands.add_parser("constraints")
    constraints.add_argument("sdc", nargs="+")
    constraints.add_argument("--logs", nargs="+", required=True)
    abstract = commands.add_parser("abstract")
    abstract.add_argument("lef")
    abstract.add_argument("routed_def")
    same_abstract = commands.add_parser("same-abstract")
    same_abstract.add_argument("lef")
    same_abstract.add_argument("reference_lef")
    scan_enable = commands.add_parser("scan-enable")
    scan_enable.add_argument("--corner", required=True)
    scan_enable.add_argument("--functional")
    scan_enable.add_argument("--test")
    names = commands.add_parser("names")
    names.add_argument("--top", required=True)
    for kind in ("gds", "lef", "liberty", "netlist", "spef", "sdc"):
        names.add_argument(f"--{kind}", nargs="+", default=[])
    args = parser.parse_args()
    if args.command == "scan-enable" and not (args.functional or args.test):
        parser.error("scan-enable needs a functional or a test view")

    checks = {"timing": check_timing, "constraints": check_constraints, "abstract": check_abstract,
              "same-abstract": check_same_abstract, "scan-enable": check_scan_enable, "names": check_names}
    try:
        passed = checks[args.command](args)
    except CheckError as error:
        print(f"check_views: FAIL: {error}")
        sys.exit(1)
    print("check_views: PASS" if passed else "check_views: FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
