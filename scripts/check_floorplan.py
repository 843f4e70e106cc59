#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed or routed design against floorplan and scan plan
# ----------------------------------------------------------------------------
"""Hold a placed or routed design (DEF) and the flow settings to the floorplan
and scan targets of the block: outline and utilization, macro places and
orientation, keep-outs, pin sides, scan chains and routing and supply layers.

Cell sizes and pin directions come from the kit's LEF files. Every check runs
unless --only names some, and a check that cannot read what it needs fails.
"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

# ============================================================================
# Targets
# ============================================================================

ASPECT           = 1.4
ASPECT_TOLERANCE = 0.01
DIE_TOLERANCE    = 0.0005
UTILIZATION      = 56.0
UTIL_TOLERANCE   = 2.0
UTIL_CEILING     = 58.0
SCAN_CHAINS      = 10
CHAIN_LIMIT      = 800
CHAIN_BALANCE    = 0.10
DOMAINS          = ("clk", "axi_clk")
SIGNAL_LAYERS    = ("Metal2", "Metal3", "Metal4", "Metal5")
ACCESS_LAYER     = "Metal1"
SUPPLY_LAYERS    = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
PIN_SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER       = "TopMetal2"
SRAM_LAYER       = "Metal5"
HISTORY_CELL     = os.environ.get("RRE_HISTORY_CELL", "RM_IHPSG13_2P_256x16_c2_bm_bist")
PARAM_CELL       = "RM_IHPSG13_1P_256x32_c2_bm_bist"
FB_REACH_UM      = 60.0
CENTRE_SHARE     = 0.05
CONE_DEPTH       = 8
STRAP_SPAN       = 0.9

CHECKS           = ("settings", "outline", "utilization", "macros", "keepouts", "pins", "chains", "layers")


class CheckError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_lef(paths):
    """Return macro name -> {size, class, pins: name -> direction}."""
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
            kind = re.search(r"CLASS\s+([^;]+?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\S+)", pin.group(2))
                use = re.search(r"USE\s+(\S+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INOUT",
                                      use.group(1) if use else "SIGNAL")
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))) if size else None,
                            "class": kind.group(1) if kind else "", "pins": pins}
    return macros


def read_vias(paths):
    """Return via name -> metal layers, from the LEF files that define vias."""
    vias = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
            layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)
            vias[match.group(1)] = {layer for layer in layers if "Metal" in layer}
    return vias


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError("the DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    name = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    design = {"die": tuple(int(v) / scale for v in die.groups()), "rows": [], "components": {},
              "pins": {}, "nets": {}, "special": [], "vias": {}, "scale": scale,
              "name": name.group(1) if name else None}

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, nx, ny, sx, sy = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(nx), int(ny), int(sx) / scale, int(sy) / scale))

    section = section_of(text, "VIAS", required=False)
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", rest)
        shapes = re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", rest)
        design["vias"][name] = {layer for layer in (layers.groups() if layers else shapes) if "Metal" in layer}

    section = section_of(text, "COMPONENTS")
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        design["components"][clean(name)] = {
            "master": master,
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
            "status": place.group(1) if place else "UNPLACED"}

    section = section_of(text, "PINS")
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"\+\s*USE\s+(\S+)", rest)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", rest)
        design["pins"][clean(name)] = {
            "net": clean(net),
            "layers": re.findall(r"\+\s*LAYER\s+(\S+)", rest),
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INOUT"}

    section = section_of(text, "NETS")
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()

        # A routed net lists its wires after the connections, and their points look like connections
        # too, so only the text before the first option is read for them.
        head, options = (re.split(r"\s\+\s", rest, maxsplit=1) + [""])[:2]
        connections = [(clean(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        wires = re.findall(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+(\S+)(.*?)(?=\bNEW\b|\+|$)", options, re.S)
        design["nets"][clean(name)] = {"connections": connections, "wires": wires}

    section = section_of(text, "SPECIALNETS", required=False)
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(.*?)(?=\bNEW\b|$)", rest, re.S):
            layer, width, body = wire.groups()
            points = [(p[0], p[1]) for p in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", body)]
            design["special"].append({"net": clean(name), "layer": layer, "width": int(width) / scale,
                                      "points": points})
    return design


def section_of(text, name, required=True):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        if required:
            raise CheckError(f"the DEF has no {name} section")
        return ""
    return match.group(1)


def read_settings(path, values=None):
    """Return the plain values that the settings file sets, with the flow's overrides.

    A file read after another, as the flow sources a derivative's file after the release's, replaces the values
    that it sets again."""
    values = {} if values is None else values
    with open(path) as handle:
        lines = handle.readlines()
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        match = re.match(r"^set\s+(\w+)\s+(.*)$", line)
        if not match:
            continue
        name, value = match.groups()
        while value.count("{") > value.count("}") and index < len(lines):
            value += " " + lines[index].strip()
            index += 1
        override = re.match(r"^\[setting_from_env\s+(\w+)\s+(\S+)\]$", value)
        if override:
            value = os.environ.get(override.group(1)) or override.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        values[name] = value.strip()
    return values


def read_flow_settings(paths):
    """The settings as the flow reads them, and the chain count of the target.

    Without named files the release's file is read, then the speed grade's or derivative's file that it sources.
    The release's chain count is the target unless a later file sets its own, as a derivative's does."""
    if not paths:
        paths = ["flow/settings.tcl"]
        grades = read_settings(paths[0]).get("grade_settings", "").strip('"')
        for grade in grades.split():
            paths.append(os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(paths[0]))), grade))
    settings = read_settings(paths[0])
    chains = SCAN_CHAINS
    for path in paths[1:]:
        own = read_settings(path)
        if "scan_chains" in own:
            try:
                chains = int(own["scan_chains"])
            except ValueError:
                raise CheckError(f"{path} sets scan_chains to {own['scan_chains']!r}")
        settings.update(own)
    return settings, chains


# ============================================================================
# Geometry
# ============================================================================

def box_of(component, macros):
    master = macros.get(component["master"])
    if master is None or master["size"] is None:
        raise CheckError(f"no LEF size for {component['master']}")
    if component["place"] is None:
        raise CheckError(f"a {component['master']} is not placed")
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def core_of(design):
    if not design["rows"]:
        raise CheckError("the DEF has no rows")
    llx = min(row[0] for row in design["rows"])
    lly = min(row[1] for row in design["rows"])
    urx = max(row[0] + row[2] * row[4] for row in design["rows"])
    ury = max(row[1] + row[3] * 3.78 for row in design["rows"])
    return (llx, lly, urx, ury)


class Layout:
    """The placed design with its macros found by master name."""

    def __init__(self, design, macros, settings, vias=None, scan_chains=SCAN_CHAINS):
        self.design = design
        self.scan_chains = scan_chains
        self.macros = macros
        self.settings = settings
        self.vias = {**(vias or {}), **design["vias"]}
        self.core = core_of(design)
        self.die = design["die"]
        self.banks = sorted((name for name, c in design["components"].items() if c["master"] == HISTORY_CELL))
        self.params = [name for name, c in design["components"].items() if c["master"] == PARAM_CELL]
        self.boxes = {name: box_of(design["components"][name], macros) for name in self.banks + self.params}
        self.halo = float(settings.get("macro_halo", "0"))
        self.pin_of = {}
        for net, info in design["nets"].items():
            for inst, pin in info["connections"]:
                self.pin_of[(inst, pin)] = net

    def bank_rows(self):
        if len(self.banks) != 4:
            raise CheckError(f"{len(self.banks)} instances of {HISTORY_CELL}, expected 4")
        lower = sorted(self.banks, key=lambda n: (self.boxes[n][1], self.boxes[n][0]))[:2]
        upper = sorted(self.banks, key=lambda n: (self.boxes[n][1], self.boxes[n][0]))[2:]
        return sorted(lower, key=lambda n: self.boxes[n][0]), sorted(upper, key=lambda n: self.boxes[n][0])

    def channel(self):
        lower, upper = self.bank_rows()
        return max(self.boxes[n][3] for n in lower), min(self.boxes[n][1] for n in upper)

    def param(self):
        if len(self.params) != 1:
            raise CheckError(f"{len(self.params)} instances of {PARAM_CELL}, expected 1")
        return self.boxes[self.params[0]]


# ============================================================================
# Checks
# ============================================================================

def check_settings(layout):
    s = layout.settings
    failures = []
    expected = {"scan_chains": str(layout.scan_chains), "signal_layers": "Metal2-Metal5",
                "strap_layer": PIN_SUPPLY_LAYER, "sram_layer": SRAM_LAYER,
                "history_cell": HISTORY_CELL, "param_cell": PARAM_CELL}
    for name, value in expected.items():
        if s.get(name) != value:
            failures.append(f"{name} is {s.get(name)!r}, expected {value!r}")
    numbers = {"chain_limit": (None, CHAIN_LIMIT), "chain_balance": (None, CHAIN_BALANCE),
               "target_aspect": (ASPECT, ASPECT), "target_util": (UTILIZATION, UTILIZATION)}
    for name, (low, high) in numbers.items():
        try:
            value = float(s.get(name, "nan"))
        except ValueError:
            value = math.nan
        if math.isnan(value) or (low is not None and value < low) or value > high:
            failures.append(f"{name} is {s.get(name)!r}, outside {low} to {high}")
    clock = s.get("clock_layers", "")
    match = re.match(r"^(Metal\d)-(Metal\d)$", clock)
    if not match or match.group(1) not in SIGNAL_LAYERS or match.group(2) not in SIGNAL_LAYERS:
        failures.append(f"clock_layers is {clock!r}, outside Metal2 to Metal5")
    if s.get("scan_domains", "").split() != list(DOMAINS):
        failures.append(f"scan_domains is {s.get('scan_domains')!r}, expected {' '.join(DOMAINS)}")

    # Settings against the layout at hand
    name = layout.design["name"]
    if name is not None and s.get("design_top") != name:
        failures.append(f"design_top is {s.get('design_top')!r}, the DEF holds {name!r}")
    llx, lly, urx, ury = layout.core
    sizes = (("core width", urx - llx, ("core_sites", "site_width")),
             ("core height", ury - lly, ("core_rows", "row_height")),
             ("die height", layout.die[3] - layout.die[1], ("die_height",)))
    for what, measured, names in sizes:
        try:
            value = math.prod(float(s[name]) for name in names)
        except (KeyError, ValueError):
            failures.append(f"the {what} cannot be read from {' and '.join(names)}")
            continue
        if abs(value - measured) > 0.01:
            failures.append(f"{what} {measured:.2f} um, the settings give {value:.2f} um")
    return failures, []


def check_outline(layout):
    llx, lly, urx, ury = layout.core
    width, height = urx - llx, ury - lly
    aspect = width / height
    failures = []
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        failures.append(f"core aspect {aspect:.3f}, expected {ASPECT} within {ASPECT_TOLERANCE}")
    dx0, dy0, dx1, dy1 = layout.die
    if not (dx0 <= llx and dy0 <= lly and urx <= dx1 and ury <= dy1):
        failures.append("the core reaches outside the die")

    # The chip places the die's outline, so the die itself is held to the ratio.
    die_width, die_height = dx1 - dx0, dy1 - dy0
    die_aspect = die_width / die_height
    if abs(die_aspect - ASPECT) > DIE_TOLERANCE:
        failures.append(f"die aspect {die_aspect:.4f}, expected {ASPECT} within {DIE_TOLERANCE}")
    return failures, [f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}",
                      f"die {die_width:.2f} x {die_height:.2f} um, aspect {die_aspect:.4f}"]


def check_utilization(layout):
    llx, lly, urx, ury = layout.core
    core_area = (urx - llx) * (ury - lly)
    cell_area = 0.0
    macro_area = 0.0
    for name, component in layout.design["components"].items():
        master = layout.macros.get(component["master"])
        if master is None or master["size"] is None:
            raise CheckError(f"no LEF size for {component['master']} of {name}")
        area = master["size"][0] * master["size"][1]
        # Fill cells hold no logic and stay out of the utilization of a finished layout.
        if master["class"].startswith("CORE SPACER"):
            continue
        if master["class"] == "BLOCK":
            macro_area += area
        else:
            cell_area += area
    share = 100.0 * (cell_area + macro_area) / core_area
    failures = []
    notes = [f"utilization {share:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
             f"core {core_area:.0f} um2)"]

    # Until an outline is frozen from it, a layout also shows the die that its cells and SRAMs derive at the
    # target utilization, against the die goal.
    goal = layout.settings.get("die_goal")
    if goal is not None:
        import area_breakdown
        _, _, outline = area_breakdown.derive(cell_area + macro_area, UTILIZATION)
        excess = outline["die_area"] - float(goal)
        notes.append(f"derived die {outline['rows']} rows by {outline['sites']} sites, "
                     f"{outline['die_width']:.2f} x {outline['die_height']:.2f} um, {outline['die_area']:,.0f} um2, "
                     f"{'within' if excess <= 0 else 'over'} the goal of {float(goal):,.0f} um2 by {abs(excess):,.0f} um2")

    # A layout in a held outline (the low-power one) is bounded above only, and a figure below the band that the
    # outline was sized for is area freed.
    ceiling = layout.settings.get("util_ceiling")
    if ceiling is None:
        if abs(share - UTILIZATION) > UTIL_TOLERANCE:
            failures.append(f"utilization {share:.1f}%, expected {UTILIZATION}% within {UTIL_TOLERANCE} points")
        return failures, notes
    try:
        ceiling = float(ceiling)
        freed_below = float(layout.settings["util_freed_below"])
    except (KeyError, ValueError):
        raise CheckError("util_ceiling needs a number, and util_freed_below with it")
    if ceiling > UTIL_CEILING:
        failures.append(f"util_ceiling is {ceiling}, above {UTIL_CEILING}")
    if share > ceiling:
        failures.append(f"utilization {share:.1f}%, above the ceiling of {ceiling}%")
    if share < freed_below:
        freed = (freed_below - share) / 100.0 * core_area
        notes.append(f"area freed: {share:.1f}% is under {freed_below}% of the held core, {freed:.0f} um2 left free")
    return failures, notes


def check_macros(layout):
    failures = []
    llx, lly, urx, ury = layout.core
    lower, upper = layout.bank_rows()
    components = layout.design["components"]
    for name in lower:
        if components[name]["orient"] != "FS":
            failures.append(f"lower bank {name} is {components[name]['orient']}, expected FS (pins north)")
        if abs(layout.boxes[name][1] - lly) > 0.01:
            failures.append(f"lower bank {name} is not on the south edge of the core")
    for name in upper:
        if components[name]["orient"] != "N":
            failures.append(f"upper bank {name} is {components[name]['orient']}, expected N (pins south)")
    for low, high in zip(lower, upper):
        if abs(layout.boxes[low][0] - layout.boxes[high][0]) > 0.01:
            failures.append(f"banks {low} and {high} do not share a column")
    if abs(layout.boxes[lower[0]][0] - llx) > 0.01:
        failures.append("the bank block does not start at the west edge of the core")
    bottom, top = layout.channel()
    channel_rows = float(layout.settings.get("channel_rows", "0"))
    if top - bottom < channel_rows * 3.78:
        failures.append(f"the channel between the bank rows is {top - bottom:.2f} um, "
                        f"under {channel_rows:.0f} rows")

    param = layout.param()
    name = layout.params[0]
    if components[name]["orient"] != "N":
        failures.append(f"parameter memory {name} is {components[name]['orient']}, expected N (pins south)")
    if abs(param[3] - ury) > 0.01 or abs(param[0] - llx) > 0.01:
        failures.append("the parameter memory is not flush with the north-west corner of the core")

    names = layout.banks + layout.params
    for i, first in enumerate(names):
        if components[first]["status"] not in ("FIXED", "FIRM"):
            failures.append(f"macro {first} is {components[first]['status']}, not fixed")
        for second in names[i + 1:]:
            if overlaps(layout.boxes[first], layout.boxes[second]):
                failures.append(f"macros {first} and {second} overlap")

    # BIST ports tied off and the delay pins tied high
    for name in names:
        for pin, (direction, use) in layout.macros[components[name]["master"]]["pins"].items():
            if direction != "INPUT" or not ("_BIST_" in pin or pin.endswith("_DLY")):
                continue
            net = layout.pin_of.get((name, pin))
            drivers = [] if net is None else [components[inst]["master"]
                                              for inst, _ in layout.design["nets"][net]["connections"]
                                              if inst in components]
            wanted = "sg13g2_tiehi" if pin.endswith("_DLY") else "sg13g2_tielo"
            if wanted not in drivers:
                failures.append(f"{name}/{pin} is not tied by {wanted}")
    return failures, []


def check_keepouts(layout):
    failures = []
    zones = []
    for name, box in layout.boxes.items():
        zones.append((name, (box[0] - layout.halo, box[1] - layout.halo, box[2] + layout.halo, box[3] + layout.halo)))
    lower, upper = layout.bank_rows()
    gap = (layout.boxes[lower[0]][2], min(layout.boxes[lower[0]][1], layout.boxes[upper[0]][1]),
           layout.boxes[lower[1]][0], max(layout.boxes[lower[1]][3], layout.boxes[upper[1]][3]))
    bottom, top = layout.channel()
    inside = 0
    examples = []
    for name, component in layout.design["components"].items():
        if layout.macros[component["master"]]["class"] == "BLOCK":
            continue
        box = box_of(component, layout.macros)
        for zone, area in zones:
            if overlaps(box, area):
                inside += 1
                examples.append(f"{name} in the halo of {zone}")
                break
        else:
            if overlaps(box, gap) and not (box[1] >= bottom - 1e-6 and box[3] <= top + 1e-6):
                inside += 1
                examples.append(f"{name} in the gap between the bank columns")
    if inside:
        failures.append(f"{inside} cells lie in keep-outs, such as {examples[0]}")
    return failures, [f"halo {layout.halo} um around {len(zones)} macros"]


def side_of(place, die):
    x, y = place
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    side = min(distances, key=distances.get)
    return side if distances[side] <= 1.0 else None


def check_pins(layout):
    failures = []
    die = layout.die
    bottom, top = layout.channel()
    param = layout.param()
    lower, upper = layout.bank_rows()
    block_east = max(layout.boxes[n][2] for n in lower + upper)
    centre_x = (die[0] + die[2]) / 2
    centre_y = (layout.core[1] + layout.core[3]) / 2
    groups = defaultdict(list)
    for name, pin in layout.design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        side = side_of(pin["place"], die)
        x, y = pin["place"]
        if name.startswith("smp_"):
            rule = side == "west" and bottom <= y <= top
            groups["smp"].append(x if side in ("north", "south") else y)
        elif name.startswith("out_"):
            rule = side == "east" and y < centre_y
        elif name.startswith("fb_"):
            rule = side == "north" and x > param[2]
            groups["fb"].append(x)
        elif name.startswith("s_axi_") or name in ("axi_clk", "axi_rst_n"):
            rule = side == "north"
            groups["axi"].append(x)
        elif name in ("clk", "rst_n"):
            rule = side == "north" and abs(x - centre_x) <= CENTRE_SHARE * (die[2] - die[0])
        elif name.startswith("scan_"):
            rule = side == "south" and x > block_east
        else:
            failures.append(f"pin {name} belongs to no interface")
            continue
        if not rule:
            failures.append(f"pin {name} at ({x:.2f}, {y:.2f}) is off its edge or range ({side})")

        # No pin over a macro that reaches its edge
        for macro, box in layout.boxes.items():
            if side in ("north", "south"):
                near = (die[3] - box[3] if side == "north" else box[1] - die[1]) < 2 * layout.halo + 20.0
                if near and box[0] <= x <= box[2]:
                    failures.append(f"pin {name} lies over {macro}")
            elif side in ("west", "east"):
                near = (box[0] - die[0] if side == "west" else die[2] - box[2]) < 2 * layout.halo + 20.0
                if near and box[1] <= y <= box[3]:
                    failures.append(f"pin {name} lies over {macro}")

    for group in ("smp", "fb", "axi"):
        if not groups[group]:
            failures.append(f"no {group} pins")
    if groups["fb"] and groups["axi"] and max(groups["fb"]) >= min(groups["axi"]):
        failures.append("fb pins do not all lie west of the AXI pins")
    if groups["fb"] and min(groups["fb"]) - param[2] > FB_REACH_UM:
        failures.append(f"the first fb pin is {min(groups['fb']) - param[2]:.1f} um east of the parameter memory")
    return failures, []


class Netlist:
    """Connectivity of the DEF with cell pin directions from LEF."""

    def __init__(self, layout):
        self.layout = layout
        self.components = layout.design["components"]
        self.nets = layout.design["nets"]
        self.pin_of = layout.pin_of
        self.sinks = {}
        self.driver = {}
        self.port_in = {}
        for net, info in self.nets.items():
            sinks = []
            for inst, pin in info["connections"]:
                if inst == "PIN":
                    if layout.design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.port_in[net] = pin
                    else:
                        sinks.append(("PIN", pin))
                    continue
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif direction == "INPUT":
                    sinks.append((inst, pin))
            self.sinks[net] = sinks

    def direction(self, inst, pin):
        master = self.layout.macros.get(self.components[inst]["master"]) if inst in self.components else None
        if master is None:
            raise CheckError(f"no LEF for instance {inst}")
        return master["pins"].get(pin, ("INOUT", "SIGNAL"))[0]

    def master(self, inst):
        return self.components[inst]["master"]

    def pass_through(self, inst):
        """The input and output pin of a one-input, one-output cell, else None."""
        pins = self.layout.macros[self.master(inst)]["pins"]
        inputs = [p for p, (d, u) in pins.items() if d == "INPUT" and u == "SIGNAL"]
        outputs = [p for p, (d, u) in pins.items() if d == "OUTPUT" and u == "SIGNAL"]
        if len(inputs) == 1 and len(outputs) == 1 and not self.is_flop(inst):
            return inputs[0], outputs[0]
        return None

    def is_flop(self, inst):
        return self.master(inst).startswith("sg13g2_sdf")

    def clock_port(self, net, seen=None):
        seen = seen or set()
        if net in seen:
            raise CheckError(f"the clock net {net} loops")
        seen.add(net)
        if net in self.port_in:
            return self.port_in[net]
        if net not in self.driver:
            raise CheckError(f"the clock net {net} has no driver")
        inst, _ = self.driver[net]
        if "gcp" in self.master(inst):
            return self.clock_port(self.pin_of[(inst, "CLK")], seen)
        through = self.pass_through(inst)
        if through is None:
            raise CheckError(f"the clock net {net} is driven by {self.master(inst)}")
        return self.clock_port(self.pin_of[(inst, through[0])], seen)

    def forward(self, net):
        """Loads reached from a net through one-input, one-output cells."""
        reached = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.sinks.get(current, []):
                through = None if inst == "PIN" else self.pass_through(inst)
                if through is not None and through[0] == pin:
                    output = self.pin_of.get((inst, through[1]))
                    if output:
                        frontier.append(output)
                else:
                    reached.append((inst, pin))
        return reached

    def backward(self, net):
        """The driver of a net behind one-input, one-output cells."""
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            inst, _ = self.driver[net]
            through = self.pass_through(inst)
            if through is None:
                return inst
            net = self.pin_of.get((inst, through[0]))
        return None if net is None else ("PIN", self.port_in[net]) if net in self.port_in else None


def check_chains(layout):
    netlist = Netlist(layout)
    flops = sorted(name for name in netlist.components if netlist.is_flop(name))
    if not flops:
        raise CheckError("the design has no scan flop")
    domain = {}
    for flop in flops:
        net = netlist.pin_of.get((flop, "CLK"))
        if net is None:
            raise CheckError(f"{flop} has no clock")
        domain[flop] = netlist.clock_port(net)

    def first_stage(flop):
        frontier = [netlist.pin_of.get((flop, "D"))]
        seen = set()
        sources = constants = 0
        for _ in range(CONE_DEPTH):
            following = []
            for net in frontier:
                if net is None or net in seen or net in netlist.port_in:
                    continue
                seen.add(net)
                driver = netlist.backward(net)
                if driver is None or isinstance(driver, tuple):
                    continue
                master = netlist.master(driver)
                if netlist.is_flop(driver):
                    sources += 1
                    if domain[driver] != domain[flop]:
                        return True
                    continue
                if master.startswith("sg13g2_tie"):
                    sources += 1
                    constants += 1
                    continue
                if layout.macros[master]["class"] == "BLOCK":
                    sources += 1
                    continue
                for pin, (direction, use) in layout.macros[master]["pins"].items():
                    if direction == "INPUT" and use == "SIGNAL" and (driver, pin) in netlist.pin_of:
                        following.append(netlist.pin_of[(driver, pin)])
            frontier = following
        if sources == 0 or sources != constants:
            return False

        # A flop whose reset is tied as well, as a spare flop is, never samples and is no synchronizer.
        reset = netlist.pin_of.get((flop, "RESET_B"))
        holder = None if reset is None else netlist.backward(reset)
        return not (isinstance(holder, str) and netlist.master(holder).startswith("sg13g2_tie"))

    failures = []
    notes = []
    chained = {}
    lengths = defaultdict(list)
    order = []
    for index in range(layout.scan_chains):
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if scan_in not in layout.design["pins"] or scan_out not in layout.design["pins"]:
            failures.append(f"no port {scan_in} or {scan_out}")
            continue
        net = layout.design["pins"][scan_in]["net"]
        members = []
        while True:
            loads = [(inst, pin) for inst, pin in netlist.forward(net)
                     if (inst != "PIN" and pin == "SCD") or (inst == "PIN" and pin.startswith("scan_out"))]
            if len(loads) != 1:
                failures.append(f"chain {index} forks or stops after {len(members)} flops ({len(loads)} next loads)")
                break
            inst, pin = loads[0]
            if inst == "PIN":
                if pin != scan_out:
                    failures.append(f"chain {index} ends on {pin}, not {scan_out}")
                break
            if inst in chained:
                failures.append(f"{inst} is in chains {chained[inst]} and {index}")
                break
            chained[inst] = index
            members.append(inst)
            net = netlist.pin_of.get((inst, "Q"))
            if net is None:
                failures.append(f"chain {index} stops at {inst}, whose Q is open")
                break
        if not members:
            continue
        domains = {domain[m] for m in members}
        if len(domains) != 1:
            failures.append(f"chain {index} crosses the domains {sorted(domains)}")
        if len(members) > CHAIN_LIMIT:
            failures.append(f"chain {index} holds {len(members)} flops, over {CHAIN_LIMIT}")
        if first_stage(members[-1]):
            failures.append(f"chain {index} ends on {members[-1]}, a synchronizer's first stage")
        lengths[sorted(domains)[0]].append(len(members))
        order.append((index, sorted(domains)[0]))
        notes.append(f"chain {index} {sorted(domains)[0]} {len(members)}")

    ranks = [DOMAINS.index(name) if name in DOMAINS else len(DOMAINS) for _, name in order]
    if ranks != sorted(ranks):
        failures.append("chains do not run in the domain order " + ", ".join(DOMAINS) + ": "
                        + " ".join(f"{index}:{name}" for index, name in order))

    missing = [flop for flop in flops if flop not in chained]
    if missing:
        failures.append(f"{len(missing)} flops are in no chain, such as {missing[0]}")
    for name, sizes in lengths.items():
        if name not in DOMAINS:
            failures.append(f"chains run in the clock domain {name}")
        if max(sizes) - min(sizes) > CHAIN_BALANCE * max(sizes):
            failures.append(f"the {name} chains run from {min(sizes)} to {max(sizes)} flops, "
                            f"beyond {CHAIN_BALANCE:.0%}")

    # Scan enable on every flop
    enable = layout.design["pins"].get("scan_en", {}).get("net")
    for flop in flops:
        net = netlist.pin_of.get((flop, "SCE"))
        if net is None or netlist.backward(net) != ("PIN", "scan_en") and net != enable:
            failures.append(f"{flop}/SCE does not come from scan_en")
            break
    return failures, notes


def check_layers(layout):
    failures = []
    for name, pin in layout.design["pins"].items():
        allowed = (PIN_SUPPLY_LAYER,) if pin["use"] in ("POWER", "GROUND") else SIGNAL_LAYERS
        for layer in pin["layers"]:
            if layer not in allowed:
                failures.append(f"pin {name} lies on {layer}")
    wiring = defaultdict(int)
    for name, net in layout.design["nets"].items():
        fault = wiring_fault(layout, net, wiring)
        if fault:
            failures.append(f"net {name} {fault}")
    layers = defaultdict(int)
    for wire in layout.design["special"]:
        layers[wire["layer"]] += 1
        if wire["layer"] not in SUPPLY_LAYERS:
            failures.append(f"supply net {wire['net']} has a wire on {wire['layer']}")
    if not layout.design["special"]:
        failures.append("the DEF has no supply wires")
    supply_pins = [p for p in layout.design["pins"].values() if p["use"] in ("POWER", "GROUND")]
    if not supply_pins:
        failures.append("the block has no supply pins")

    # Metal5 straps across nearly the whole width of every SRAM
    sram_width = float(layout.settings.get("sram_width", "0"))
    scale = layout.design["scale"]
    for name, box in layout.boxes.items():
        crossing = 0
        for wire in layout.design["special"]:
            if wire["layer"] != SRAM_LAYER or abs(wire["width"] - sram_width) > 1e-3 or len(wire["points"]) < 2:
                continue
            (x0, y0), (x1, y1) = wire["points"][0], wire["points"][1]
            if "*" in (x0, y0) or y1 not in ("*", y0):
                continue
            y = int(y0) / scale
            x_end = int(x0) / scale if x1 == "*" else int(x1) / scale
            start, end = sorted((int(x0) / scale, x_end))
            if box[1] < y < box[3] and min(end, box[2]) - max(start, box[0]) >= STRAP_SPAN * (box[2] - box[0]):
                crossing += 1
        if crossing == 0:
            failures.append(f"no {SRAM_LAYER} strap crosses {name}")
    notes = [" ".join(f"{layer}:{count}" for layer, count in sorted(layers.items()))]
    if wiring:
        notes.append("signal wires, patches and vias " + ", ".join(f"{kind}:{count}"
                                                                   for kind, count in sorted(wiring.items())))
    return failures, notes


def wiring_fault(layout, net, wiring):
    """The first wire, patch or via of a net off its layers, else None."""

    # Signals and clocks route on Metal2 to Metal5, below the TopMetal1 straps and the chip's TopMetal2. The
    # router still reaches the cells' Metal1 pins through Via1 and can add Metal1 patches or jogs there, so
    # Metal1 passes only where it lies within one cell of the net, and anywhere else it is a route.
    cells = None
    components = layout.design["components"]
    scale = layout.design["scale"]
    for layer, body in net["wires"]:
        if layer not in SIGNAL_LAYERS and layer != ACCESS_LAYER:
            return f"is routed on {layer}"
        access = []
        point = None
        jump = False
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", body)
        index = 0
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token.startswith("("):
                values = token[1:-1].split()
                if len(values) < 2 or (point is None and "*" in values[:2]):
                    raise CheckError(f"unreadable point {token}")
                previous = None if jump else point
                jump = False
                point = (point[0] if values[0] == "*" else int(values[0]) / scale,
                         point[1] if values[1] == "*" else int(values[1]) / scale)
                if previous is not None:
                    wiring[layer] += 1
                    if layer == ACCESS_LAYER:
                        access.append(("wire", previous, point))
                continue
            if token == "TAPER":
                continue
            if token == "VIRTUAL":
                jump = True
                continue
            if token in ("TAPERRULE", "STYLE", "MASK"):
                index += 1
                continue
            if point is None:
                raise CheckError(f"{token} before the first point of a wire")
            if token == "RECT":
                if index >= len(tokens) or len(tokens[index][1:-1].split()) != 4:
                    raise CheckError("unreadable RECT of a wire")
                dx0, dy0, dx1, dy1 = (int(v) / scale for v in tokens[index][1:-1].split())
                index += 1
                wiring[f"{layer} patch"] += 1
                if layer == ACCESS_LAYER:
                    access.append(("patch", (point[0] + dx0, point[1] + dy0), (point[0] + dx1, point[1] + dy1)))
            else:
                metals = layout.vias.get(token)
                if metals is None:
                    raise CheckError(f"no LEF or DEF definition of the via {token}")
                above = sorted(metals - set(SIGNAL_LAYERS) - {ACCESS_LAYER})
                if above:
                    return f"has a via {token} to {above[0]}"
                kind = re.sub(r"_.*", "", token)
                wiring[kind[:1].upper() + kind[1:]] += 1
                if ACCESS_LAYER in metals:
                    access.append(("via", point, point))

        # Metal1 within one cell of the net
        if access and cells is None:
            cells = [box_of(components[inst], layout.macros) for inst, _ in net["connections"] if inst in components]
        for kind, first, second in access:
            if not any(inside(first, box) and inside(second, box) for box in cells):
                where = f"({first[0]:.3f}, {first[1]:.3f})"
                if second != first:
                    where += f" to ({second[0]:.3f}, {second[1]:.3f})"
                return f"has a {ACCESS_LAYER} {kind} outside its cells at {where}"
    return None


def inside(point, box):
    return box[0] - 1e-6 <= point[0] <= box[2] + 1e-6 and box[1] - 1e-6 <= point[1] <= box[3] + 1e-6


# ============================================================================
# Main
# ============================================================================

def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", nargs="?", default="build/rre/detail_place.def")
    parser.add_argument("--settings", action="append", default=None,
                        help="settings file, repeated in the flow's order (default flow/settings.tcl and the "
                             "file that it sources from RRE_GRADE_SETTINGS)")
    parser.add_argument("--scan-chains", type=int, default=None,
                        help="chain count of the target (default a later settings file's, else the release's)")
    parser.add_argument("--lef", action="append", default=None)
    parser.add_argument("--only", default=",".join(CHECKS), help="comma-separated checks: " + ", ".join(CHECKS))
    args = parser.parse_args()
    lefs = args.lef or [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
                        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                        os.path.join(kit, "sg13g2_sram", "lef", HISTORY_CELL + ".lef"),
                        os.path.join(kit, "sg13g2_sram", "lef", PARAM_CELL + ".lef")]
    chosen = args.only.split(",")
    unknown = [name for name in chosen if name not in CHECKS]
    if unknown:
        print(f"check_floorplan: FAIL: unknown checks {unknown}")
        return 1

    try:
        macros = read_lef(lefs)
        vias = read_vias(lefs)
        design = read_def(args.def_file)
        settings, chains = read_flow_settings(args.settings)
        layout = Layout(design, macros, settings, vias, args.scan_chains or chains)
    except (OSError, CheckError) as error:
        print(f"check_floorplan: FAIL: {error}")
        return 1

    failed = 0
    for name in chosen:
        try:
            failures, notes = globals()[f"check_{name}"](layout)
        except (CheckError, KeyError, ValueError) as error:
            failures, notes = [f"cannot run: {error}"], []
        for note in notes:
            print(f"  {name}: {note}")
        for failure in failures[:20]:
            print(f"  {name}: FAIL: {failure}")
        if len(failures) > 20:
            print(f"  {name}: FAIL: and {len(failures) - 20} more")
        print(f"{name:<12} {'FAIL' if failures else 'PASS'}")
        failed += bool(failures)

    if failed:
        print(f"check_floorplan: FAIL: {failed} of {len(chosen)} checks")
        return 1
    print(f"check_floorplan: PASS: {len(chosen)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
