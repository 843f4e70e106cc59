#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# area_breakdown.py : standard-cell area by stage, class and unit
# ----------------------------------------------------------------------------
"""Break the standard-cell area of a layout down by flow stage, cell class and unit, and derive its outline."""

import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_floorplan
import power_breakdown
import scan_flush

from power_breakdown import BreakdownError, CLOCK_TREE_NAME, HOLD_NAME, SPARE_NAME

ROOT             = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ============================================================================
# Flow stages
# ============================================================================

FLOW_DIR         = os.path.join(ROOT, "flow")
FIRST_INPUT      = "synth"
LOAD_LINE        = re.compile(r"^load_design\s+([a-z_0-9]+)\s*$", re.M)
SAVE_LINE        = re.compile(r"^save_stage\s+([a-z_0-9]+)\s*$", re.M)
FINISHED_NETLIST = "final.v"

# ============================================================================
# Cell classes
# ============================================================================

SCAN_FLOPS       = "registers, scan flops"
PLAIN_FLOPS      = "registers, plain flops"
HOLD_MUXES       = "hold multiplexers"
LOGIC            = "logic"
SYNTHESIS_BUFFERS = "buffers and inverters, synthesis"
PORT_BUFFERS     = "buffers and inverters, ports"
REPAIR_BUFFERS   = "buffers and inverters, repair"
REBUFFERS        = "buffers and inverters, rebuffer"
CLONE_BUFFERS    = "buffers and inverters, clone fan-out"
OTHER_BUFFERS    = "buffers and inverters, other names"
HOLD_CELLS       = "hold buffers and delay cells"
TREE_BUFFERS     = "clock tree buffers"
CLOCK_GATES      = "clock gates"
SPARE_CELLS      = "spare cells and their ties"
TIE_CELLS        = "tie cells"
ANTENNA_CELLS    = "antenna cells"
CLASSES          = [SCAN_FLOPS, PLAIN_FLOPS, HOLD_MUXES, LOGIC, SYNTHESIS_BUFFERS, PORT_BUFFERS, REPAIR_BUFFERS,
                    REBUFFERS, CLONE_BUFFERS, OTHER_BUFFERS, HOLD_CELLS, TREE_BUFFERS, CLOCK_GATES, SPARE_CELLS,
                    TIE_CELLS, ANTENNA_CELLS]
SRAM             = "SRAM macros"
FILL             = "fill and decap"

SCAN_MASTER      = scan_flush.SCAN_FLOP
BUFFER_MASTER    = re.compile(r"^sg13g2_(buf|inv)_\d+$")
DELAY_MASTER     = re.compile(r"^sg13g2_dly")
GATE_MASTER      = re.compile(r"lgcp")
TIE_MASTER       = re.compile(r"^sg13g2_tie")
ANTENNA_MASTER   = re.compile(r"^sg13g2_antenna")
MUX2_MASTER      = re.compile(r"^sg13g2_mux2_\d+$")
THROUGH_MASTER   = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
PASSING_MASTER   = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$")
XOR_MASTER       = re.compile(r"^sg13g2_xn?or")
MUX_DATA_PINS    = ("A0", "A1")
REGISTER_D       = "D"
REGISTER_Q       = "Q"

# Buffer and inverter origins by the names that synthesis and the layout tool's repairs give them
BUFFER_ORIGINS   = [(SYNTHESIS_BUFFERS, re.compile(r"^_\d+_$")),
                    (PORT_BUFFERS,      re.compile(r"^(input|output)\d+$")),
                    (REPAIR_BUFFERS,    re.compile(r"^(fanout|max_cap|max_length|wire|load_slew)\d+$")),
                    (REBUFFERS,         re.compile(r"^(rebuffer|split)\d+$")),
                    (CLONE_BUFFERS,     re.compile(r"_fanout_\d+$"))]

# ============================================================================
# Outline rule
# ============================================================================

# Lengths in nm, so that rows, sites and the height step are exact.
ASPECT_NUMERATOR = 7
ASPECT_DENOMINATOR = 5
ROW_NM           = 3780
SITE_NM          = 480
SOUTH_NM         = 7560
NORTH_NM         = 10400
WEST_NM          = 13440
EAST_NM          = 12900
HEIGHT_STEP_NM   = 25
TARGET_UTIL      = 56.0
DIE_GOAL_UM2     = 2020000.0

SUPPLY_USES      = ("POWER", "GROUND")
STAGE_BLOCK      = 6


class AreaError(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def more(names):
    return f", and {len(names) - 1} more" if len(names) > 1 else ""


def flow_stages(flow_dir):
    """Stages that save a database, each following the stage whose database its script loads."""
    following = {}
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as handle:
            text = handle.read()
        if not SAVE_LINE.search(text):
            continue
        stage = os.path.splitext(os.path.basename(path))[0]
        loaded = LOAD_LINE.search(text)
        if not loaded:
            raise AreaError(f"{path} saves a stage but has no load_design line")
        if loaded.group(1) in following:
            raise AreaError(f"stages {following[loaded.group(1)]} and {stage} both load {loaded.group(1)}")
        following[loaded.group(1)] = stage
    stages = []
    current = FIRST_INPUT
    while current in following:
        current = following[current]
        if current in stages:
            raise AreaError(f"the stages of {flow_dir} form a loop through {current}")
        stages.append(current)
    if not stages:
        raise AreaError(f"no stage script in {flow_dir} loads {FIRST_INPUT}")
    apart = sorted(set(following.values()) - set(stages))
    if apart:
        raise AreaError(f"stage {apart[0]} of {flow_dir} is not on the chain from {FIRST_INPUT}{more(apart)}")
    return stages


# ============================================================================
# Kit views
# ============================================================================

# Both history SRAMs, so that a layout of either compares with one of the other.
HISTORY_CELLS = ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"]


def kit_lefs():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    return ([os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] +
            [os.path.join(kit, "sg13g2_sram", "lef", cell + ".lef") for cell in HISTORY_CELLS] +
            [os.path.join(kit, "sg13g2_sram", "lef", check_floorplan.PARAM_CELL + ".lef")])


def read_lefs(paths):
    try:
        macros = check_floorplan.read_lef(paths)
    except OSError as error:
        raise AreaError(f"LEF: {error}")
    return {name: macro for name, macro in macros.items() if macro["size"] is not None}


def kind_of_master(macro):
    lef_class = macro["class"]
    if lef_class.startswith("CORE SPACER"):
        return FILL
    if lef_class.startswith("BLOCK"):
        return SRAM
    return "cell"


# ============================================================================
# DEF
# ============================================================================

class Placement:
    """Components of a DEF with their LEF areas, and its ports and the connections of its nets."""

    def __init__(self, path, sizes):
        self.path = path
        self.components = {}
        self.nets = {}
        self.supply_nets = set()
        self.ports = {}
        self.has_nets = False
        self.read()
        self.measure(sizes)

    def fail(self, number, text):
        raise AreaError(f"{self.path}: line {number} does not parse: {text[:100]!r}")

    def read(self):
        try:
            handle = open(self.path)
        except OSError as error:
            raise AreaError(f"DEF: {error}")
        section = None
        net = None
        port = None
        with handle:
            for number, line in enumerate(handle, start=1):
                text = line.strip()
                if section is None:
                    for name in ("COMPONENTS", "PINS", "NETS"):
                        if text.startswith(name + " "):
                            section = name
                    self.has_nets = self.has_nets or section == "NETS"
                    continue
                if text.startswith("END "):
                    if text == f"END {section}":
                        section = None
                    continue
                if section == "COMPONENTS":
                    if text.startswith("- "):
                        fields = text.split()
                        if len(fields) < 3:
                            self.fail(number, text)
                        name = clean(fields[1])
                        if name in self.components:
                            raise AreaError(f"{self.path}: component {name} appears twice")
                        self.components[name] = fields[2]
                    elif text and not text.startswith("+"):
                        self.fail(number, text)
                elif section == "PINS":
                    if text.startswith("- "):
                        port = {"name": clean(text.split()[1]), "fields": []}
                        self.ports[port["name"]] = port
                    elif port is None:
                        self.fail(number, text)
                    port["fields"].extend(text.split())
                elif text.startswith("- "):
                    fields = text.split()
                    net = clean(fields[1])
                    if net in self.nets:
                        raise AreaError(f"{self.path}: net {net} appears twice")
                    self.nets[net] = []
                    net = self.connections(fields[2:], net, number, text)
                elif net is not None and text.startswith("("):
                    net = self.connections(text.split(), net, number, text)
                else:
                    # Wiring and options follow the connections of a routed net.
                    net = None
        if section is not None:
            raise AreaError(f"{self.path}: section {section} has no END")
        if not self.components:
            raise AreaError(f"{self.path}: no COMPONENTS")
        for port in self.ports.values():
            fields = port.pop("fields")
            port["direction"] = self.option(fields, "DIRECTION", "INOUT").lower()
            port["use"] = self.option(fields, "USE", "SIGNAL")

    def connections(self, fields, net, number, text):
        """Add the connections on one line to a net, and return None once its options begin."""
        position = 0
        while position < len(fields):
            field = fields[position]
            if field == "(":
                if position + 3 >= len(fields) or fields[position + 3] != ")":
                    self.fail(number, text)
                instance, pin = fields[position + 1], fields[position + 2]
                self.nets[net].append((None if instance == "PIN" else clean(instance), clean(pin)))
                position += 4
            elif field.startswith("+") or field == ";":
                if self.option(fields[position:], "USE", "SIGNAL") in SUPPLY_USES:
                    self.supply_nets.add(net)
                return None
            else:
                self.fail(number, text)
        return net

    @staticmethod
    def option(fields, key, default):
        for position, field in enumerate(fields[:-1]):
            if field == key:
                return fields[position + 1]
        return default

    def measure(self, sizes):
        self.area = {}
        self.kind = {}
        unsized = [name for name, master in self.components.items() if master not in sizes]
        if unsized:
            name = unsized[0]
            raise AreaError(f"{self.path}: no LEF size for {self.components[name]} of {name}{more(unsized)}")
        for name, master in self.components.items():
            macro = sizes[master]
            self.area[name] = macro["size"][0] * macro["size"][1]
            self.kind[name] = kind_of_master(macro)
        self.cells = {name: master for name, master in self.components.items() if self.kind[name] == "cell"}
        self.cell_area = sum(self.area[name] for name in self.cells)
        self.sram_area = sum(area for name, area in self.area.items() if self.kind[name] == SRAM)
        self.fill_area = sum(area for name, area in self.area.items() if self.kind[name] == FILL)
        self.srams = sum(1 for kind in self.kind.values() if kind == SRAM)
        self.fills = sum(1 for kind in self.kind.values() if kind == FILL)


# ============================================================================
# Connectivity
# ============================================================================

class PlacedDesign(power_breakdown.Design):
    """The connectivity of a DEF, indexed as the power breakdown indexes a netlist."""

    def __init__(self, placement, models):
        self.path = placement.path
        self.cells = {name: master for name, master in placement.components.items()
                      if placement.kind[name] != FILL}
        self.models = models
        self.kinds = {name: power_breakdown.kind_of(models[cell], cell) for name, cell in self.cells.items()}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.index_nets(placement)

    def pin_model(self, name, pin):
        model = self.models[self.cells[name]]
        base = pin.split("[", 1)[0]
        for key in (pin, base):
            if key in model["pins"]:
                return model["pins"][key], key in model["clocks"]
        raise BreakdownError(f"pin {pin} of {name} is not in the Liberty model of {self.cells[name]}")

    def index_nets(self, placement):
        # Supply nets appear among the signal nets of a stage that made cells after the grid.
        signal = {net: connections for net, connections in placement.nets.items()
                  if net not in placement.supply_nets
                  and not any(name is None and placement.ports.get(pin, {}).get("use") in SUPPLY_USES
                              for name, pin in connections)}
        for net, connections in signal.items():
            for name, pin in connections:
                if name is None:
                    port = placement.ports.get(pin)
                    if port is None:
                        raise AreaError(f"{self.path}: net {net} names pin {pin}, which PINS lacks")
                    if port["direction"] == "output":
                        self.loads[net].append((None, pin, False))
                    elif port["direction"] != "input":
                        raise AreaError(f"{self.path}: port {pin} is {port['direction']}, neither input nor output")
                    continue
                if name not in self.cells:
                    raise AreaError(f"{self.path}: net {net} connects {name}, which is no component with pins")
                direction, clock = self.pin_model(name, pin)
                if direction == "output":
                    if net in self.driver:
                        raise BreakdownError(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)
                    self.outputs[name].append(net)
                elif direction == "input":
                    self.loads[net].append((name, pin, clock))
                    self.inputs[name].append((net, pin, clock))
                else:
                    raise BreakdownError(f"pin {pin} of {name} ({self.cells[name]}) has direction {direction}, "
                                         f"neither input nor output")
        for net, connections in signal.items():
            for name, pin in connections:
                if name is None and placement.ports[pin]["direction"] == "input" and net in self.driver:
                    raise BreakdownError(f"input port {pin} is driven by {self.driver[net][0]}")


def netlist_design(placement, netlist, liberty, sizes):
    """The finished netlist's connectivity for a DEF without nets, with the same instances and masters."""
    design = power_breakdown.Design(netlist, liberty)
    expected = {name: master for name, master in placement.components.items() if placement.kind[name] != FILL}
    absent = sorted(name for name in expected if name not in design.cells)
    if absent:
        raise AreaError(f"the netlist lacks instance {absent[0]} of the DEF{more(absent)}")
    extra = sorted(name for name, master in design.cells.items() if name not in expected
                   and not (master in sizes and kind_of_master(sizes[master]) == FILL))
    if extra:
        raise AreaError(f"the DEF lacks instance {extra[0]} of the netlist{more(extra)}")
    differing = sorted(name for name, master in expected.items() if design.cells[name] != master)
    if differing:
        name = differing[0]
        raise AreaError(f"instance {name} is {expected[name]} in the DEF and {design.cells[name]} in the "
                        f"netlist{more(differing)}")
    return design


def through(design, net, inverters=False):
    """The driver behind a chain of buffers and delay cells (and inverters, where asked) that ends on net."""
    pattern = PASSING_MASTER if inverters else THROUGH_MASTER
    for _ in range(len(design.cells) + 1):
        driver = design.driver.get(net)
        if driver is None or not pattern.match(design.cells[driver[0]]):
            return driver
        inputs = design.inputs[driver[0]]
        if len(inputs) != 1:
            return driver
        net = inputs[0][0]
    raise AreaError(f"buffers form a loop through net {net}")


def reached_registers(design, name):
    """Registers whose D pin the output of a cell reaches through buffers and delay cells."""
    registers = set()
    pending = list(design.outputs[name])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin, _ in design.loads.get(net, ()):
            if load is None:
                continue
            if design.kinds[load] == "register" and pin == REGISTER_D:
                registers.add(load)
            elif THROUGH_MASTER.match(design.cells[load]):
                pending.extend(design.outputs[load])
    return registers


def hold_multiplexers(design):
    """MUX2 cells that feed a register's D from its own Q, through buffers on either side."""
    found = {}
    for name, cell in design.cells.items():
        if not MUX2_MASTER.match(cell) or SPARE_NAME.match(name):
            continue
        registers = reached_registers(design, name)
        if not registers:
            continue
        for net, pin, _ in design.inputs[name]:
            if pin not in MUX_DATA_PINS:
                continue
            driver = through(design, net)
            if driver is not None and driver[0] in registers and driver[1] == REGISTER_Q:
                found[name] = driver[0]
                break
    return found


def own_feedback_gates(design, hold_muxes):
    """Registers whose D is driven, through buffers and inverters, by a gate that takes their own Q through
    buffers and inverters: holds that synthesis merged into the logic in front of D, and counters."""
    gates = {}
    for name, kind in design.kinds.items():
        if kind != "register" or SPARE_NAME.match(name):
            continue
        data = [net for net, pin, _ in design.inputs[name] if pin == REGISTER_D]
        if not data:
            continue
        driver = through(design, data[0], inverters=True)
        if driver is None or design.kinds[driver[0]] != "logic" or driver[0] in hold_muxes:
            continue
        for net, _, _ in design.inputs[driver[0]]:
            if through(design, net, inverters=True) == (name, REGISTER_Q):
                gates[name] = driver[0]
                break
    return gates


# ============================================================================
# Classes
# ============================================================================

def class_of(name, master, kind, hold_muxes):
    if SPARE_NAME.match(name):
        return SPARE_CELLS
    if ANTENNA_MASTER.match(master):
        return ANTENNA_CELLS
    if TIE_MASTER.match(master):
        return TIE_CELLS
    if kind == "gate" or GATE_MASTER.search(master):
        return CLOCK_GATES
    if kind == "register":
        return SCAN_FLOPS if SCAN_MASTER.match(master) else PLAIN_FLOPS
    if CLOCK_TREE_NAME.match(name):
        return TREE_BUFFERS
    if HOLD_NAME.match(name) or DELAY_MASTER.match(master):
        return HOLD_CELLS
    if name in hold_muxes:
        return HOLD_MUXES
    if BUFFER_MASTER.match(master):
        for origin, pattern in BUFFER_ORIGINS:
            if pattern.search(name):
                return origin
        return OTHER_BUFFERS
    return LOGIC


class Stage:
    """One saved layout of the flow: its areas, classes and, at the finish, its units."""

    def __init__(self, name, placement):
        self.name = name
        self.placement = placement
        self.design = None
        self.connectivity = None

    def connect(self, models, netlist, liberty, sizes):
        placement = self.placement
        if placement.has_nets:
            self.design = PlacedDesign(placement, models)
            self.connectivity = f"nets of {placement.path}"
        elif netlist:
            self.design = netlist_design(placement, netlist, liberty, sizes)
            self.connectivity = f"netlist {netlist}"
        else:
            raise AreaError(f"{placement.path} has no NETS, and no netlist is given for it")
        self.hold_muxes = hold_multiplexers(self.design)
        self.feedback = own_feedback_gates(self.design, self.hold_muxes)
        self.class_area = dict.fromkeys(CLASSES, 0.0)
        self.class_count = dict.fromkeys(CLASSES, 0)
        for name, master in placement.cells.items():
            group = class_of(name, master, self.design.kinds[name], self.hold_muxes)
            self.class_area[group] += placement.area[name]
            self.class_count[group] += 1

    def release(self):
        """Drop the connectivity of a stage once its classes are counted."""
        self.design = None
        self.placement.nets = {}

    def attribute(self):
        """Standard-cell and SRAM area by unit, with the power breakdown's unit of each cell."""
        design = self.design
        unit_of, cone, gate_weights = power_breakdown.classify(design)
        shares, self.endpoints = power_breakdown.cone_shares(design, cone, unit_of, gate_weights)
        units = [unit for unit, _ in power_breakdown.LOGIC_UNITS] + power_breakdown.OTHER_UNITS
        self.unit_area = dict.fromkeys(units, 0.0)
        self.unit_sram = dict.fromkeys(units, 0.0)
        self.whole = dict.fromkeys(units, 0)
        self.split = dict.fromkeys(units, 0)
        self.by_cone = [0, 0.0]
        self.spread = [0, 0.0]
        self.unreached = [0, 0.0]
        for name, kind in self.placement.kind.items():
            area = self.placement.area[name]
            if kind == FILL:
                continue
            if kind == SRAM:
                self.unit_sram[unit_of[name]] += area
                continue
            if name in unit_of:
                weights = {unit_of[name]: 1.0}
            elif name in gate_weights:
                weights = gate_weights[name]
            else:
                weights = shares[name]
                if weights == power_breakdown.NOTHING_REACHED:
                    self.unreached[0] += 1
                    self.unreached[1] += area
                else:
                    self.by_cone[0] += 1
                    self.by_cone[1] += area
                    if len(weights) > 1:
                        self.spread[0] += 1
                        self.spread[1] += area
            total = sum(weights.values())
            for unit, weight in weights.items():
                self.unit_area[unit] += area * weight / total
                if len(weights) == 1:
                    self.whole[unit] += 1
                else:
                    self.split[unit] += 1


class Layout:
    """A layout's stages in the flow's order, or its finished layout alone."""

    def __init__(self, role, folder, stages, finished_def, netlist):
        self.role = role
        self.folder = folder
        self.stage_names = stages
        self.finished_only = stages is None
        self.finished_def = finished_def
        self.netlist = netlist
        self.stages = []

    def paths(self):
        if self.finished_only:
            return [("finish", self.finished_def)]
        paths = []
        for stage in self.stage_names:
            path = os.path.join(self.folder, f"{stage}.def")
            if not os.path.isfile(path):
                raise AreaError(f"no DEF of stage {stage}: {path}")
            paths.append((stage, path))
        return paths

    def read(self, sizes, library, liberty):
        """Read each stage in turn, keeping the connectivity of the finish alone."""
        paths = self.paths()
        for stage_name, path in paths:
            stage = Stage(stage_name, Placement(path, sizes))
            masters = {master for name, master in stage.placement.components.items()
                       if stage.placement.kind[name] != FILL}
            missing = masters - set(library)
            if missing:
                library.update(power_breakdown.load_models([], missing))
            last = len(self.stages) == len(paths) - 1
            stage.connect(library, self.netlist if last else None, liberty, sizes)
            if last:
                stage.attribute()
            else:
                stage.release()
            self.stages.append(stage)

    @property
    def finish(self):
        return self.stages[-1]

    def steps(self):
        """Cells added, removed and resized at each stage against the stage before."""
        steps = []
        previous = None
        for stage in self.stages:
            cells = stage.placement.cells
            area = stage.placement.area
            if previous is None:
                steps.append(None)
                previous = stage
                continue
            old_cells = previous.placement.cells
            old_area = previous.placement.area
            added = [name for name in cells if name not in old_cells]
            removed = [name for name in old_cells if name not in cells]
            resized = [name for name in cells if name in old_cells and old_cells[name] != cells[name]]
            steps.append({"added": (len(added), sum(area[name] for name in added)),
                          "removed": (len(removed), sum(old_area[name] for name in removed)),
                          "resized": (len(resized), sum(area[name] - old_area[name] for name in resized))})
            previous = stage
        return steps


# ============================================================================
# Outline
# ============================================================================

def up_to(value, step):
    return -(-value // step) * step


def outline_of(rows):
    core_height = rows * ROW_NM
    die_height = up_to(core_height + SOUTH_NM + NORTH_NM, HEIGHT_STEP_NM)
    die_width = die_height * ASPECT_NUMERATOR // ASPECT_DENOMINATOR
    sites = (die_width - WEST_NM - EAST_NM) // SITE_NM
    core_width = sites * SITE_NM
    return {"rows": rows, "sites": sites, "core_width": core_width / 1e3, "core_height": core_height / 1e3,
            "die_width": die_width / 1e3, "die_height": die_height / 1e3,
            "core_area": core_width * core_height / 1e6, "die_area": die_width * die_height / 1e6,
            "east": (die_width - WEST_NM - core_width) / 1e3, "north": (die_height - SOUTH_NM - core_height) / 1e3}


def derive(area, utilization):
    core = area / (utilization / 100.0)
    height = math.sqrt(core * ASPECT_DENOMINATOR / ASPECT_NUMERATOR)
    rows = math.ceil(round(height / (ROW_NM / 1e3), 9))
    return core, height, outline_of(rows)


def rows_within(goal):
    rows = 1
    while outline_of(rows + 1)["die_area"] <= goal:
        rows += 1
    if outline_of(rows)["die_area"] > goal:
        raise AreaError(f"no outline of whole rows fits a die of {goal:,.0f} um2")
    return outline_of(rows)


# ============================================================================
# Report
# ============================================================================

PLACES = {"area": 0}


def um2(value, width=0, sign=False):
    places = PLACES["area"]
    if abs(value) < 0.5 * 10 ** -places:
        value = 0.0
    text = f"{value:+,.{places}f}" if sign else f"{value:,.{places}f}"
    return f"{text:>{width}}"


def um(value):
    """A length on the 5 nm grid, with a third decimal only where it is needed."""
    text = f"{value:,.3f}"
    return text[:-1] if text.endswith("0") else text


def share(part, whole):
    return f"{100.0 * part / whole:6.2f}" if whole else f"{'n/a':>6}"


def section(title):
    print()
    print(title)
    print("-" * len(title))


def unit_label(unit):
    if unit == power_breakdown.PHYSICAL:
        return "ties and antenna"
    return power_breakdown.label_of(unit)


def print_stages(layout):
    steps = layout.steps()
    print(f"  {'stage':<14} {'cells um2':>12} {'cells':>7} {'step um2':>11} {'added':>6} {'added um2':>11} "
          f"{'removed':>7} {'removed um2':>12} {'resized':>7} {'resized um2':>12} {'SRAM um2':>10} {'fill um2':>10}")
    previous = None
    for stage, step in zip(layout.stages, steps):
        placement = stage.placement
        if step is None:
            changes = f"{'':>11} {'':>6} {'':>11} {'':>7} {'':>12} {'':>7} {'':>12}"
        else:
            difference = placement.cell_area - previous.cell_area
            changes = (f"{um2(difference, 11, sign=True)} {step['added'][0]:6,d} {um2(step['added'][1], 11)} "
                       f"{step['removed'][0]:7,d} {um2(step['removed'][1], 12)} {step['resized'][0]:7,d} "
                       f"{um2(step['resized'][1], 12, sign=True)}")
        print(f"  {stage.name:<14} {um2(placement.cell_area, 12)} {len(placement.cells):7,d} {changes} "
              f"{um2(placement.sram_area, 10)} {um2(placement.fill_area, 10)}")
        previous = placement
    first, last = layout.stages[0].placement, layout.finish.placement
    growth = last.cell_area - first.cell_area
    print(f"  {layout.stages[0].name} to {layout.finish.name}: {um2(growth, sign=True)} um2 "
          f"({share(growth, first.cell_area).strip()}%), {len(last.cells) - len(first.cells):+,d} cells")


def print_classes(layout):
    stage = layout.finish
    placement = stage.placement
    total = placement.cell_area
    print(f"  {'class':<38} {'um2':>12} {'%':>6} {'count':>7}")
    for group in CLASSES:
        print(f"  {group:<38} {um2(stage.class_area[group], 12)} {share(stage.class_area[group], total)} "
              f"{stage.class_count[group]:7,d}")
    print(f"  {'standard cells':<38} {um2(total, 12)} {share(total, total)} {len(placement.cells):7,d}")
    print(f"  {SRAM + ', apart':<38} {um2(placement.sram_area, 12)} {'':>6} {placement.srams:7,d}")
    print(f"  {FILL + ', aside':<38} {um2(placement.fill_area, 12)} {'':>6} {placement.fills:7,d}")


def print_hold_notes(layout):
    print(f"  {'stage':<14} {'mux2':>6} {'hold mux2':>10} {'hold um2':>10} {'fed back':>9} {'by XOR':>7} "
          f"{'by other':>9} {'gates um2':>10}")
    for stage in layout.stages:
        muxes = sum(1 for name, master in stage.placement.cells.items()
                    if MUX2_MASTER.match(master) and not SPARE_NAME.match(name))
        gates = set(stage.feedback.values())
        area = sum(stage.placement.area[gate] for gate in gates)
        by_xor = sum(1 for gate in stage.feedback.values() if XOR_MASTER.match(stage.placement.cells[gate]))
        print(f"  {stage.name:<14} {muxes:6,d} {len(stage.hold_muxes):10,d} "
              f"{um2(stage.class_area[HOLD_MUXES], 10)} {len(stage.feedback):9,d} {by_xor:7,d} "
              f"{len(stage.feedback) - by_xor:9,d} {um2(area, 10)}")
    print("  mux2: MUX2 cells outside the spare clusters; hold mux2: those that feed a register's D from its own Q")
    print("  fed back: registers whose D is driven by a gate other than a MUX2 that takes their own Q, with buffers")
    print("  and inverters passed on both sides; by XOR: counters and the like; by other: holds merged into logic;")
    print("  gates um2: the area of those gates, which the classes count in logic")


def print_class_stages(layout):
    stages = layout.stages
    for start in range(0, len(stages), STAGE_BLOCK):
        block = stages[start:start + STAGE_BLOCK]
        print(f"  {'class':<38}" + "".join(f" {stage.name:>12}" for stage in block))
        for group in CLASSES:
            print(f"  {group:<38}" + "".join(f" {um2(stage.class_area[group], 12)}" for stage in block))
        print(f"  {'standard cells':<38}" + "".join(f" {um2(stage.placement.cell_area, 12)}" for stage in block))
        if start + STAGE_BLOCK < len(stages):
            print()


def print_units(layout):
    stage = layout.finish
    total = stage.placement.cell_area
    print(f"  {'unit':<26} {'cells um2':>12} {'%':>6} {'cells':>7} {'shared':>7} {'endpoints':>9} {'SRAM um2':>10}")
    for unit in stage.unit_area:
        endpoints = stage.endpoints.get(unit, 0)
        print(f"  {unit_label(unit):<26} {um2(stage.unit_area[unit], 12)} {share(stage.unit_area[unit], total)} "
              f"{stage.whole[unit]:7,d} {stage.split[unit]:7,d} {endpoints:9,d} {um2(stage.unit_sram[unit], 10)}")
    print(f"  {'total':<26} {um2(sum(stage.unit_area.values()), 12)} {share(total, total)} "
          f"{len(stage.placement.cells):7,d} {'':>7} {sum(stage.endpoints.values()):9,d} "
          f"{um2(sum(stage.unit_sram.values()), 10)}")
    print(f"  placed by fanout cone: {stage.by_cone[0]:,} cells, {um2(stage.by_cone[1])} um2; shared by two or more "
          f"units: {stage.spread[0]:,} cells, {um2(stage.spread[1])} um2; reaching no endpoint: {stage.unreached[0]:,} "
          f"cells, {um2(stage.unreached[1])} um2")


def print_stage_difference(before, after):
    names = [stage.name for stage in after.stages]
    if [stage.name for stage in before.stages] != names:
        raise AreaError("the two layouts have different stages")
    print(f"  {'stage':<14} {'before um2':>12} {'after um2':>12} {'difference':>12} {'%':>7}")
    for old, new in zip(before.stages, after.stages):
        old_area, new_area = old.placement.cell_area, new.placement.cell_area
        print(f"  {new.name:<14} {um2(old_area, 12)} {um2(new_area, 12)} {um2(new_area - old_area, 12, sign=True)} "
              f"{share(new_area - old_area, old_area)}")


def print_class_difference(before, after):
    old, new = before.finish, after.finish
    print(f"  {'class':<38} {'before um2':>12} {'count':>7} {'after um2':>12} {'count':>7} {'difference':>12} "
          f"{'count':>7}")
    rows = [(group, old.class_area[group], old.class_count[group], new.class_area[group], new.class_count[group])
            for group in CLASSES]
    rows.append(("standard cells", old.placement.cell_area, len(old.placement.cells),
                 new.placement.cell_area, len(new.placement.cells)))
    rows.append((SRAM + ", apart", old.placement.sram_area, old.placement.srams,
                 new.placement.sram_area, new.placement.srams))
    rows.append((FILL + ", aside", old.placement.fill_area, old.placement.fills,
                 new.placement.fill_area, new.placement.fills))
    for label, old_area, old_count, new_area, new_count in rows:
        print(f"  {label:<38} {um2(old_area, 12)} {old_count:7,d} {um2(new_area, 12)} {new_count:7,d} "
              f"{um2(new_area - old_area, 12, sign=True)} {new_count - old_count:+7,d}")


def print_class_stage_difference(before, after):
    pairs = list(zip(before.stages, after.stages))
    for start in range(0, len(pairs), STAGE_BLOCK):
        block = pairs[start:start + STAGE_BLOCK]
        print(f"  {'class':<38}" + "".join(f" {new.name:>12}" for _, new in block))
        for group in CLASSES:
            print(f"  {group:<38}" + "".join(f" {um2(new.class_area[group] - old.class_area[group], 12, sign=True)}"
                                             for old, new in block))
        print(f"  {'standard cells':<38}" + "".join(
            f" {um2(new.placement.cell_area - old.placement.cell_area, 12, sign=True)}" for old, new in block))
        if start + STAGE_BLOCK < len(pairs):
            print()


def print_hold_difference(before, after):
    print(f"  {'layout':<8} {'hold mux2':>10} {'hold um2':>10} {'fed back':>9} {'by XOR':>7} {'by other':>9} "
          f"{'gates um2':>10}")
    for layout in (before, after):
        stage = layout.finish
        by_xor = sum(1 for gate in stage.feedback.values() if XOR_MASTER.match(stage.placement.cells[gate]))
        area = sum(stage.placement.area[gate] for gate in set(stage.feedback.values()))
        print(f"  {layout.role:<8} {len(stage.hold_muxes):10,d} {um2(stage.class_area[HOLD_MUXES], 10)} "
              f"{len(stage.feedback):9,d} {by_xor:7,d} {len(stage.feedback) - by_xor:9,d} {um2(area, 10)}")


def print_outline_difference(before, after, utilization, goal):
    print(f"  {'layout':<8} {'cells and SRAMs um2':>20} {'rows':>5} {'sites':>6} {'die um':>22} {'die um2':>11} "
          f"{'against goal':>13}")
    for layout in (before, after):
        placement = layout.finish.placement
        area = placement.cell_area + placement.sram_area
        outline = derive(area, utilization)[2]
        die = f"{um(outline['die_width'])} x {um(outline['die_height'])}"
        print(f"  {layout.role:<8} {um2(area, 20)} {outline['rows']:5d} {outline['sites']:6,d} {die:>22} "
              f"{outline['die_area']:11,.0f} {outline['die_area'] - goal:+13,.0f}")


def print_unit_difference(before, after):
    old, new = before.finish, after.finish
    print(f"  {'unit':<26} {'before um2':>12} {'after um2':>12} {'difference':>12} {'SRAM before':>12} "
          f"{'SRAM after':>11}")
    for unit in new.unit_area:
        print(f"  {unit_label(unit):<26} {um2(old.unit_area[unit], 12)} {um2(new.unit_area[unit], 12)} "
              f"{um2(new.unit_area[unit] - old.unit_area[unit], 12, sign=True)} {um2(old.unit_sram[unit], 12)} "
              f"{um2(new.unit_sram[unit], 11)}")
    old_total, new_total = old.placement.cell_area, new.placement.cell_area
    print(f"  {'total':<26} {um2(old_total, 12)} {um2(new_total, 12)} {um2(new_total - old_total, 12, sign=True)} "
          f"{um2(old.placement.sram_area, 12)} {um2(new.placement.sram_area, 11)}")


def print_outline(area, utilization, goal, placement=None):
    core, height, outline = derive(area, utilization)
    fraction = utilization / 100.0
    width = 75
    label = "cells and SRAMs of the finished layout, fill aside" if placement else "cells and SRAMs, fill aside"
    rows = [(label, f"{um2(area)} um2"),
            (f"core at {utilization:g}% utilization, {um2(area)} / {fraction:g}", f"{core:,.0f} um2"),
            (f"core height at 1.4:1, {height:,.1f} um, in whole rows of {ROW_NM / 1e3:g} um",
             f"{outline['rows']} rows, {um(outline['core_height'])} um"),
            (f"die height, the core with {SOUTH_NM / 1e3:g} um south and {NORTH_NM / 1e3:g} um north, "
             f"on a {HEIGHT_STEP_NM} nm step", f"{um(outline['die_height'])} um"),
            (f"die width, 1.4 x {um(outline['die_height'])} um", f"{um(outline['die_width'])} um"),
            (f"core width, the die less {WEST_NM / 1e3:g} um west and {EAST_NM / 1e3:g} um east, in "
             f"{SITE_NM / 1e3:g} um sites", f"{outline['sites']:,} sites, {um(outline['core_width'])} um"),
            ("core", f"{outline['core_area']:,.0f} um2 "
                     f"({outline['core_width'] / outline['core_height']:.3f}:1)"),
            ("die", f"{outline['die_area']:,.0f} um2")]
    for text, value in rows:
        print(f"  {text:<{width}} {value}")
    print(f"  margins: {um(WEST_NM / 1e3)} um west, {um(outline['east'])} um east, {um(SOUTH_NM / 1e3)} um south, "
          f"{um(outline['north'])} um north")
    print(f"  utilization in the derived core: {100.0 * area / outline['core_area']:.2f}%")

    difference = outline["die_area"] - goal
    verdict = "meets" if difference <= 0 else "misses"
    print(f"  die goal {goal:,.0f} um2: the derived die {verdict} it, {abs(difference):,.0f} um2 "
          f"({100.0 * abs(difference) / goal:.2f}%) {'under' if difference <= 0 else 'over'}")
    budget = rows_within(goal)
    ceiling = math.floor(fraction * budget["core_area"] + 1e-6)
    print(f"  largest die within the goal: {budget['rows']} rows, core {budget['sites']:,} sites x {budget['rows']} "
          f"rows ({um(budget['core_width'])} x {um(budget['core_height'])} um, {budget['core_area']:,.0f} um2), "
          f"die {um(budget['die_width'])} x {um(budget['die_height'])} um ({budget['die_area']:,.0f} um2)")
    print(f"  cells and SRAMs at most {ceiling:,} um2 at {utilization:g}% of that core")
    if placement is not None:
        cells = ceiling - placement.sram_area
        excess = placement.cell_area - cells
        if excess > 0:
            verdict = f"{excess:,.0f} um2 ({100.0 * excess / placement.cell_area:.1f}%) to recover"
        else:
            verdict = f"{-excess:,.0f} um2 to spare"
        print(f"  standard cells at most {cells:,.0f} um2 beside the SRAMs' {placement.sram_area:,.0f} um2, "
              f"against {placement.cell_area:,.0f} um2 in the finished layout: {verdict}")


# ============================================================================
# Main
# ============================================================================

def layout_of(role, folder, finished_def, netlist, finished_only, stages):
    if finished_only or finished_def:
        if not finished_def:
            if not folder:
                raise AreaError(f"the {role} layout needs a folder or a finished DEF")
            finished_def = os.path.join(folder, f"{stages[-1]}.def")
        if not os.path.isfile(finished_def):
            raise AreaError(f"no finished DEF {finished_def}")
        if not netlist and folder and os.path.isfile(os.path.join(folder, FINISHED_NETLIST)):
            netlist = os.path.join(folder, FINISHED_NETLIST)
        return Layout(role, folder, None, finished_def, netlist)
    if not folder:
        raise AreaError(f"the {role} layout needs a folder or a finished DEF")
    if not os.path.isdir(folder):
        raise AreaError(f"no build folder {folder}")
    if not netlist and os.path.isfile(os.path.join(folder, FINISHED_NETLIST)):
        netlist = os.path.join(folder, FINISHED_NETLIST)
    return Layout(role, folder, stages, None, netlist)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", help="build folder of the layout, with a DEF of each stage")
    parser.add_argument("--def", dest="finished_def", help="finished DEF alone, in place of the folder's stages")
    parser.add_argument("--netlist", help="finished netlist, read where the finished DEF has no nets "
                                          "(default the folder's final.v)")
    parser.add_argument("--finished-only", action="store_true",
                        help="read the finished DEF of each layout alone, for a layout without stage DEFs")
    parser.add_argument("--before", help="build folder of the layout to compare against")
    parser.add_argument("--before-def", help="its finished DEF alone")
    parser.add_argument("--before-netlist", help="its finished netlist")
    parser.add_argument("--stages", help="comma-separated stages in order (default the flow's, from flow/*.tcl)")
    parser.add_argument("--lef", action="append", help="LEF file for cell sizes, repeatable (default the kit's "
                                                       "standard cells and the block's two SRAMs)")
    parser.add_argument("--liberty", action="append",
                        help="Liberty file for pin directions, repeatable (default the kit's typical standard "
                             "cells); a macro that the files lack takes the kit's typical SRAM view")
    parser.add_argument("--target-util", type=float, default=TARGET_UTIL, help="utilization of the derived core, %%")
    parser.add_argument("--die-goal", type=float, default=DIE_GOAL_UM2, help="die area goal, um2")
    parser.add_argument("--derive-area", type=float,
                        help="derive the outline for this area of cells and SRAMs (um2), with no layout")
    parser.add_argument("--decimals", type=int, default=0, help="decimal places of the area figures")
    args = parser.parse_args()
    PLACES["area"] = args.decimals

    try:
        if not 0 < args.target_util <= 100:
            raise AreaError(f"--target-util {args.target_util:g} is not a percentage")
        if args.decimals < 0:
            raise AreaError(f"--decimals {args.decimals} is negative")
        if args.derive_area is not None and args.derive_area <= 0:
            raise AreaError(f"--derive-area {args.derive_area:g} is not an area")
        if args.derive_area is not None:
            if args.folder or args.finished_def or args.before or args.before_def:
                raise AreaError("--derive-area takes no layout")
            section("1 Outline derived from the given area")
            print_outline(args.derive_area, args.target_util, args.die_goal)
            print()
            print("area_breakdown: PASS")
            return 0

        stages = args.stages.split(",") if args.stages else flow_stages(FLOW_DIR)
        finished_only = args.finished_only or bool(args.finished_def or args.before_def)
        layouts = [layout_of("after" if args.before or args.before_def else "layout", args.folder,
                             args.finished_def, args.netlist, finished_only, stages)]
        if args.before or args.before_def:
            layouts.insert(0, layout_of("before", args.before, args.before_def, args.before_netlist,
                                        finished_only, stages))

        sizes = read_lefs(args.lef or kit_lefs())
        liberty = args.liberty
        if not liberty:
            if not os.environ.get("PDK_ROOT"):
                raise AreaError("PDK_ROOT is not set and no --liberty is given")
            liberty = [os.path.join(os.environ["PDK_ROOT"], power_breakdown.KIT_LIBRARY)]
        library = {}
        for path in liberty:
            power_breakdown.read_liberty(path, library)
        for layout in layouts:
            layout.read(sizes, library, liberty)

        comparing = len(layouts) > 1
        for number, layout in enumerate(layouts, start=1):
            name = layout.folder or layout.finished_def
            heading = f"{layout.role}: {name}" if comparing else name
            part = 1
            if layout.finished_only:
                section(f"{number}.{part} Finished layout alone, {heading}")
                print(f"  {layout.finished_def}, connectivity from the {layout.finish.connectivity}; "
                      f"no stage DEF read")
            else:
                section(f"{number}.{part} Standard-cell area by stage, {heading}")
                print("  stages in the flow's order, each with its own nets; cells leave fill and decap (LEF class "
                      "CORE SPACER) aside and show the SRAM macros apart")
                print_stages(layout)
            part += 1
            section(f"{number}.{part} Standard-cell area by class at the {layout.finish.name}")
            print_classes(layout)
            part += 1
            section(f"{number}.{part} Hold multiplexers and registers fed back from their own Q")
            print_hold_notes(layout)
            if not layout.finished_only:
                part += 1
                section(f"{number}.{part} Standard-cell area by class and stage (um2)")
                print_class_stages(layout)
            part += 1
            section(f"{number}.{part} Standard-cell area by unit at the {layout.finish.name}")
            print_units(layout)
            part += 1
            section(f"{number}.{part} Outline derived from the {layout.finish.name}")
            print_outline(layout.finish.placement.cell_area + layout.finish.placement.sram_area,
                          args.target_util, args.die_goal, layout.finish.placement)

        if comparing:
            before, after = layouts
            number = len(layouts) + 1
            part = 1
            if not after.finished_only:
                section(f"{number}.{part} Standard-cell area by stage, before and after")
                print_stage_difference(before, after)
                part += 1
            section(f"{number}.{part} Standard-cell area by class at the finish, before and after")
            print_class_difference(before, after)
            part += 1
            section(f"{number}.{part} Hold multiplexers and registers fed back from their own Q at the finish, "
                    f"before and after")
            print_hold_difference(before, after)
            if not after.finished_only:
                part += 1
                section(f"{number}.{part} Difference by class and stage, after less before (um2)")
                print_class_stage_difference(before, after)
            part += 1
            section(f"{number}.{part} Standard-cell area by unit at the finish, before and after")
            print_unit_difference(before, after)
            part += 1
            section(f"{number}.{part} Outline derived from the finish at {args.target_util:g}%, before and after")
            print_outline_difference(before, after, args.target_util, args.die_goal)
    except (AreaError, BreakdownError, scan_flush.CheckError) as error:
        print(f"area_breakdown: FAIL: {error}")
        return 1

    print()
    print("area_breakdown: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
