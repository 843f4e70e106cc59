#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_cells.py : spare cluster mix, coverage and connections
# ----------------------------------------------------------------------------
"""Hold the spare clusters of a placed or finished design (DEF) to the spare-cell rule."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_floorplan as floorplan

# ============================================================================
# Rule
# ============================================================================

REACH_UM         = 150.0
TIE_LOADS        = 8
CLOCK_PORT       = "clk"
ENABLE_PORT      = "scan_en"
ROLES            = {"nand2_0": "sg13g2_nand2_1", "nand2_1": "sg13g2_nand2_1",
                    "nor2_0":  "sg13g2_nor2_1",  "nor2_1":  "sg13g2_nor2_1",
                    "inv_0":   "sg13g2_inv_1",   "inv_1":   "sg13g2_inv_1",
                    "mux2_0":  "sg13g2_mux2_1",  "a21o_0":  "sg13g2_a21o_1",
                    "buf_0":   "sg13g2_buf_4",
                    "flop_0":  "sg13g2_sdfrbp_1", "flop_1": "sg13g2_sdfrbp_1"}
TIES             = {"tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi"}
FLOP_TIES        = {"D": "tielo", "RESET_B": "tiehi"}
SPARE            = re.compile(r"^spare_(\d{2,})_([a-z0-9]+_\d+)$")
REGISTER         = re.compile(r"^sg13g2_s?df")

# Discs of radius r that cover a region overlap, and at best (the hexagonal covering) each one covers
# 3 sqrt(3) / 2 r^2 of it. Fewer clusters than the core area outside the macros over that figure cannot bring the
# whole standard-cell area within the reach. The bound is proven for a convex
# region and serves as an estimate for the core less its macros.
COVERED_SHARE    = 3.0 * math.sqrt(3.0) / 2.0

CHECKS           = ("mix", "count", "coverage", "channel", "gates", "ties", "fixed", "flops")


class CheckError(Exception):
    pass


# ============================================================================
# Spare cells
# ============================================================================

class Spares:
    """The spare clusters of a layout, by cluster index and role."""

    def __init__(self, layout):
        self.layout = layout
        self.components = layout.design["components"]
        self.clusters = defaultdict(dict)
        self.unreadable = []
        self.listed = False
        self.list_faults = []
        self.used = set()
        for name in sorted(self.components):
            if not name.startswith("spare_"):
                continue
            match = SPARE.match(name)
            role = match.group(2) if match else None
            if role is None or not (role in ROLES or role.split("_")[0] in TIES):
                self.unreadable.append(name)
                continue
            self.clusters[match.group(1)][role] = name
        if not self.clusters and not self.unreadable:
            raise CheckError("the DEF holds no spare cell")

    def names(self):
        return [name for cluster in self.clusters.values() for name in cluster.values()]

    def flops(self):
        return [(index, cluster[role]) for index, cluster in sorted(self.clusters.items())
                for role in ("flop_0", "flop_1") if role in cluster]

    def gates(self):
        return [(index, cluster[role]) for index, cluster in sorted(self.clusters.items())
                for role in ROLES if role in cluster and not role.startswith("flop")]

    def ties(self):
        return [(index, name) for index, cluster in sorted(self.clusters.items())
                for role, name in sorted(cluster.items()) if role.split("_")[0] in TIES]

    def index_of(self, name):
        return SPARE.match(name).group(1)

    def role_of(self, name):
        return SPARE.match(name).group(2)

    def centre(self, index):
        points = [centre_of(self.components[name], self.layout.macros) for name in self.clusters[index].values()]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def centre_of(component, macros):
    box = floorplan.box_of(component, macros)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def loads_of(layout, net, driver):
    """Pins on a net other than its driver, leaving out the router's antenna diodes."""
    components = layout.design["components"]

    def diode(inst):
        return inst in components and layout.macros[components[inst]["master"]]["class"].endswith("ANTENNACELL")

    return [(inst, pin) for inst, pin in layout.design["nets"][net]["connections"]
            if (inst, pin) != driver and not diode(inst)]


def tie_fault(netlist, net, index, masters):
    """Why a net is not driven by a tie of the cluster, else None."""
    if net is None:
        return "open"
    if net not in netlist.driver:
        return f"on {net}, which has no driver"
    inst, _ = netlist.driver[net]
    master = netlist.master(inst)
    if master not in masters or not inst.startswith(f"spare_{index}_"):
        return f"on {net}, driven by {inst} ({master})"
    return None


# ============================================================================
# Checks
# ============================================================================

def check_mix(layout, spares, netlist):
    failures = [f"{name} is no spare role" for name in spares.unreadable]
    for index, cluster in sorted(spares.clusters.items()):
        missing = [role for role in ROLES if role not in cluster]
        if missing:
            failures.append(f"spare_{index} lacks {' '.join(missing)}")
        for kind in TIES:
            if not any(role.startswith(kind + "_") for role in cluster):
                failures.append(f"spare_{index} has no {kind} cell")
        for role, name in cluster.items():
            wanted = ROLES.get(role) or TIES[role.split("_")[0]]
            if spares.components[name]["master"] != wanted:
                failures.append(f"{name} is {spares.components[name]['master']}, not {wanted}")
    cells = len(spares.names())
    return failures, [f"{len(spares.clusters)} clusters, {cells} cells with their ties"]


def check_count(layout, spares, netlist):
    llx, lly, urx, ury = layout.core
    free = (urx - llx) * (ury - lly)
    for name, component in layout.design["components"].items():
        if layout.macros[component["master"]]["class"] != "BLOCK":
            continue
        box = floorplan.box_of(component, layout.macros)
        free -= max(0.0, min(box[2], urx) - max(box[0], llx)) * max(0.0, min(box[3], ury) - max(box[1], lly))
    least = math.ceil(free / (COVERED_SHARE * layout.reach ** 2))
    count = len(spares.clusters)
    failures = []
    if count < least:
        failures.append(f"{count} clusters, under the {least} that can cover the core")
    return failures, [f"{count} clusters, at least {least} to cover {free:.0f} um2 of core outside the macros "
                      f"within {layout.reach:g} um"]


def farthest(layout, spares, indices):
    """Registers outside the spare cells, the farthest from its nearest cluster of indices, and those beyond reach."""
    centres = {index: spares.centre(index) for index in indices}
    spare_names = set(spares.names())
    worst = (-1.0, None, None)
    beyond = []
    registers = 0
    for name, component in layout.design["components"].items():
        if name in spare_names or not REGISTER.match(component["master"]):
            continue
        registers += 1
        x, y = centre_of(component, layout.macros)
        distance, index = min((math.hypot(x - cx, y - cy), index) for index, (cx, cy) in centres.items())
        if distance > worst[0]:
            worst = (distance, name, index)
        if distance > layout.reach:
            beyond.append(name)
    if registers == 0:
        raise CheckError("the DEF holds no register")
    return registers, worst, beyond


def check_coverage(layout, spares, netlist):
    registers, worst, beyond = farthest(layout, spares, spares.clusters)
    failures = []
    if beyond:
        failures.append(f"{len(beyond)} registers lie beyond {layout.reach:g} um of every cluster, "
                        f"the farthest {worst[1]} at {worst[0]:.1f} um from spare_{worst[2]}")
    return failures, [f"{registers} registers, the farthest {worst[1]} at {worst[0]:.1f} um from spare_{worst[2]}"]


def check_channel(layout, spares, netlist):
    bottom, top = layout.channel()
    lower, upper = layout.bank_rows()
    left = min(layout.boxes[name][0] for name in lower + upper)
    right = max(layout.boxes[name][2] for name in lower + upper)
    inside = []
    for index in sorted(spares.clusters):
        x, y = spares.centre(index)
        if left <= x <= right and bottom <= y <= top:
            inside.append(f"spare_{index} ({x:.2f}, {y:.2f})")
    failures = [] if inside else [f"no cluster centre in the channel x {left:.2f} to {right:.2f}, "
                                  f"y {bottom:.2f} to {top:.2f} um"]
    return failures, [f"channel x {left:.2f} to {right:.2f}, y {bottom:.2f} to {top:.2f} um: "
                      + (", ".join(inside) if inside else "no cluster")]


def check_gates(layout, spares, netlist):
    failures = []
    for index, name in spares.gates():
        if name in spares.used:
            continue
        pins = layout.macros[netlist.master(name)]["pins"]
        for pin, (direction, use) in sorted(pins.items()):
            if use != "SIGNAL":
                continue
            net = layout.pin_of.get((name, pin))
            if direction == "INPUT":
                fault = tie_fault(netlist, net, index, TIES.values())
                if fault:
                    failures.append(f"{name}/{pin} is {fault}, not on a tie of its cluster")
            elif direction == "OUTPUT" and net is not None:
                loads = loads_of(layout, net, (name, pin))
                if loads:
                    failures.append(f"{name}/{pin} drives {len(loads)} pins on {net}")
    note = f"{len(spares.gates())} gates"
    if spares.listed:
        note += f", {sum(name in spares.used for _, name in spares.gates())} listed as used"
    return failures, [note]


def check_ties(layout, spares, netlist):
    failures = []
    most = 0
    for index, name in spares.ties():
        pin = "L_LO" if netlist.master(name) == TIES["tielo"] else "L_HI"
        net = layout.pin_of.get((name, pin))
        if net is None:
            continue
        loads = len(loads_of(layout, net, (name, pin)))
        most = max(most, loads)
        if loads > TIE_LOADS:
            failures.append(f"{name} drives {loads} inputs on {net}, over {TIE_LOADS}")
    return failures, [f"{len(spares.ties())} ties, at most {most} inputs on one"]


def check_fixed(layout, spares, netlist):
    loose = [name for name in spares.names() if spares.components[name]["status"] != "FIXED"]
    failures = []
    if loose:
        failures.append(f"{len(loose)} spare cells are not FIXED, such as {loose[0]} "
                        f"({spares.components[loose[0]]['status']})")
    return failures, []


def check_flops(layout, spares, netlist):
    failures = []
    enable = layout.design["pins"].get(ENABLE_PORT, {}).get("net")
    if enable is None:
        raise CheckError(f"no port {ENABLE_PORT}")
    chained = chain_of(layout, netlist)
    for index, name in spares.flops():
        ties = {} if name in spares.used else FLOP_TIES
        for pin, kind in ties.items():
            fault = tie_fault(netlist, layout.pin_of.get((name, pin)), index, [TIES[kind]])
            if fault:
                failures.append(f"{name}/{pin} is {fault}, not on a {kind} of its cluster")
        net = layout.pin_of.get((name, "SCE"))
        if net is None or (net != enable and netlist.backward(net) != ("PIN", ENABLE_PORT)):
            failures.append(f"{name}/SCE is {'on ' + net if net else 'open'}, not on {ENABLE_PORT}")
        fault = clock_fault(netlist, layout.pin_of.get((name, "CLK")))
        if fault:
            failures.append(f"{name}/CLK is not an ungated leaf of the {CLOCK_PORT} tree: {fault}")
        if name not in chained:
            failures.append(f"{name} is in no scan chain")
    chains = sorted({chained[name] for _, name in spares.flops() if name in chained})
    note = f"{len(spares.flops())} flops in chains {' '.join(map(str, chains)) or 'none'}"
    if spares.listed:
        note += f", {sum(name in spares.used for _, name in spares.flops())} listed as used"
    return failures, [note]


def check_used(layout, spares, netlist):
    failures = list(spares.list_faults)
    for name in sorted(spares.used):
        if not uses_of(layout, spares, netlist, name):
            failures.append(f"{name} is listed as used but is still on its ties with open outputs")

    # Used and free cells by cluster
    by_cluster = defaultdict(list)
    for name in sorted(spares.used):
        by_cluster[spares.index_of(name)].append(spares.role_of(name))
    notes = [f"{len(spares.used)} listed cells in {len(by_cluster)} clusters"]
    notes += [f"spare_{index}: {' '.join(roles)}" for index, roles in sorted(by_cluster.items())]
    free = defaultdict(lambda: defaultdict(int))
    for index, name in spares.gates() + spares.flops():
        if name not in spares.used:
            free[index][kind_of(spares.role_of(name))] += 1
    kinds = list(dict.fromkeys(kind_of(role) for role in ROLES))
    totals = {kind: sum(cluster[kind] for cluster in free.values()) for kind in kinds}
    cells = len(spares.gates()) + len(spares.flops())
    notes.append("free cells " + ", ".join(f"{kind} {totals[kind]}" for kind in kinds)
                 + f", {sum(totals.values())} of {cells} in total")

    # Reach of the free cells, reported only
    gate_kinds = [kind for kind in kinds if kind != "flop" and totals[kind]]
    measures = (("a free flop", [index for index in free if free[index]["flop"]]),
                (f"a free gate of each kind left ({' '.join(gate_kinds)})",
                 [index for index in free if all(free[index][kind] for kind in gate_kinds)]))
    if not gate_kinds:
        measures = measures[:1]
        notes.append("no free gate left")
    for label, indices in measures:
        if not indices:
            notes.append(f"no cluster holds {label}")
            continue
        registers, worst, beyond = farthest(layout, spares, indices)
        notes.append(f"{len(indices)} clusters hold {label}: the farthest register {worst[1]} at {worst[0]:.1f} um "
                     f"from spare_{worst[2]}, {len(beyond)} of {registers} beyond {layout.reach:g} um (not judged)")
    return failures, notes


def kind_of(role):
    return role.split("_")[0]


def uses_of(layout, spares, netlist, name):
    """The pins of a spare gate or flop that leave its spare state: inputs off the ties, outputs with loads."""
    index = spares.index_of(name)
    flop = spares.role_of(name).startswith("flop")
    uses = []
    for pin, (direction, use) in sorted(layout.macros[netlist.master(name)]["pins"].items()):
        if use != "SIGNAL":
            continue
        net = layout.pin_of.get((name, pin))
        if direction == "INPUT" and (not flop or pin in FLOP_TIES):
            masters = [TIES[FLOP_TIES[pin]]] if flop else TIES.values()
            if tie_fault(netlist, net, index, masters):
                uses.append(pin)
        elif direction == "OUTPUT" and net is not None:
            loads = loads_of(layout, net, (name, pin))
            if flop and pin == "Q":
                loads = [(inst, load) for inst, load in netlist.forward(net) if not chain_load(layout, inst, load)]
            if loads:
                uses.append(pin)
    return uses


def chain_load(layout, inst, pin):
    """A load that a spare flop's Q drives as a chain member: the next scan data pin, a scan_out port or a diode."""
    if inst == "PIN":
        return pin.startswith("scan_out")
    master = layout.macros[layout.design["components"][inst]["master"]]
    return pin == "SCD" or master["class"].endswith("ANTENNACELL")


def read_used(path, spares):
    """Read the used spare gates and flops, one name a line, into spares, and keep the faults of the list."""
    faults = []
    first = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if len(words) != 1 or not SPARE.match(words[0]):
            faults.append(f"line {number} is no spare cell name: {text}")
            continue
        name = words[0]
        if name in first:
            faults.append(f"line {number} lists {name} again, first on line {first[name]}")
            continue
        first[name] = number
        cluster = spares.clusters.get(spares.index_of(name), {})
        if cluster.get(spares.role_of(name)) != name or kind_of(spares.role_of(name)) in TIES:
            faults.append(f"line {number}: {name} is no spare gate or flop of the DEF")
            continue
        spares.used.add(name)
    spares.listed = True
    spares.list_faults = faults


def clock_fault(netlist, net):
    """Why a clock pin's net does not reach the clk port through buffers and inverters alone, else None."""
    seen = set()
    while net is not None and net not in netlist.port_in:
        if net in seen:
            return f"{net} loops"
        seen.add(net)
        if net not in netlist.driver:
            return f"{net} has no driver"
        inst, _ = netlist.driver[net]
        through = netlist.pass_through(inst)
        if through is None:
            return f"{net} is driven by {inst} ({netlist.master(inst)})"
        net = netlist.pin_of.get((inst, through[0]))
    if net is None:
        return "open"
    if netlist.port_in[net] != CLOCK_PORT:
        return f"the tree starts at {netlist.port_in[net]}"
    return None


def chain_of(layout, netlist):
    """The chain of every flop reached from a scan_in port through scan data pins."""
    chained = {}
    ports = sorted(name for name in layout.design["pins"] if re.match(r"^scan_in\[\d+\]$", name))
    if not ports:
        raise CheckError("no scan_in port")
    for port in ports:
        index = int(port[8:-1])
        net = layout.design["pins"][port]["net"]
        while net is not None:
            loads = [(inst, pin) for inst, pin in netlist.forward(net) if inst != "PIN" and pin == "SCD"]
            if len(loads) != 1 or loads[0][0] in chained:
                break
            inst = loads[0][0]
            chained[inst] = index
            net = layout.pin_of.get((inst, "Q"))
    return chained


# ============================================================================
# Main
# ============================================================================

def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=None)
    parser.add_argument("--reach", type=float, default=REACH_UM, help="register to cluster centre, um")
    parser.add_argument("--only", default=",".join(CHECKS),
                        help="comma-separated checks: " + ", ".join(CHECKS) + " (used runs whenever --used is given)")
    parser.add_argument("--used", help="file of the spare gates and flops that an ECO has connected, one a line")
    args = parser.parse_args()
    lefs = args.lef or [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
                        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                        os.path.join(kit, "sg13g2_sram", "lef", floorplan.HISTORY_CELL + ".lef"),
                        os.path.join(kit, "sg13g2_sram", "lef", floorplan.PARAM_CELL + ".lef")]
    chosen = args.only.split(",")
    unknown = [name for name in chosen if name not in CHECKS + ("used",)]
    if unknown:
        print(f"spare_cells: FAIL: unknown checks {unknown}")
        return 1
    if "used" in chosen and not args.used:
        print("spare_cells: FAIL: the used check needs --used")
        return 1
    if args.used and "used" not in chosen:
        chosen.append("used")

    print(f"spare_cells: {args.def_file}")
    if args.used:
        print(f"spare_cells: used cells from {args.used}")
    try:
        macros = floorplan.read_lef(lefs)
        design = floorplan.read_def(args.def_file)
        layout = floorplan.Layout(design, macros, {})
        layout.reach = args.reach
        netlist = floorplan.Netlist(layout)
        spares = Spares(layout)
        if args.used:
            read_used(args.used, spares)
    except (OSError, UnicodeDecodeError, CheckError, floorplan.CheckError) as error:
        print(f"spare_cells: FAIL: {error}")
        return 1

    failed = 0
    for name in chosen:
        try:
            failures, notes = globals()[f"check_{name}"](layout, spares, netlist)
        except (CheckError, floorplan.CheckError, KeyError, ValueError, ZeroDivisionError) as error:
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
        print(f"spare_cells: FAIL: {failed} of {len(chosen)} checks")
        return 1
    print(f"spare_cells: PASS: {len(chosen)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
