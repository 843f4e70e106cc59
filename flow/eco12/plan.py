#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plan.py : taps, spare cells and join points of the rre12 ECO
# ----------------------------------------------------------------------------

import argparse
import math
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco1"))

from find_taps import cell_functions, evaluate, read_netlist  # noqa: E402

WIDTH            = 4096
SEEDS            = (11, 12, 13, 14)
RESET_LOADS_MAX  = 7
JOIN_VIA         = "Via2_YX"
M2_PITCH         = 480
M3_PITCH         = 420
HOST_MARGIN      = 500
FREE_MARGIN      = 260
CUT_MARGIN       = 600
CUT_SPACE        = 315

# Via2_YX: Metal2 enclosure long in y, Metal3 enclosure long in x
VIA_METAL2       = (-105, -145, 105, 145)
VIA_METAL3       = (-145, -100, 145, 100)


def fail(message):
    sys.exit(f"plan: {message}")


def plain(net):
    return net.replace("\\", "")


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, path, liberty):
        self.functions = cell_functions(liberty)
        self.instances = read_netlist(path)

        # Macro buses are written as concatenations, most significant bit first.
        for name, (master, pins) in self.instances.items():
            if not master.startswith("RM_"):
                continue
            for pin, net in list(pins.items()):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    del pins[pin]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            outputs = self.functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or (master.startswith("RM_") and "DOUT" in pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def register(self, name):
        matches = [key for key, (master, pins) in self.instances.items()
                   if key.startswith(name + "$") and "Q" in pins]
        if len(matches) != 1:
            fail(f"{len(matches)} registers named {name}")
        return matches[0]

    def q(self, name):
        return self.instances[self.register(name)][1]["Q"]


def net_word(values, net, mask):
    if net not in values:
        fail(f"net {net} has no value")
    return values[net] & mask


# ============================================================================
# Register-level reference
# ============================================================================

# The handshake decode that the core register file uses, as a function of its registers. The address, state and
# request registers take words biased towards register accesses, since random words almost never decode one.
def biased_registers(netlist, seed):
    generator = random.Random(seed)
    fixed = {}
    samples = {"offset": [], "upper": [], "state": [], "request": [], "active": [], "write": []}
    for _ in range(WIDTH):
        samples["offset"].append(generator.randrange(16))
        samples["upper"].append(0 if generator.random() < 0.6 else generator.randrange(64))
        samples["state"].append(generator.choice((0, 0, 0, 1, 2, 3)))
        samples["request"].append(int(generator.random() < 0.8))
        samples["active"].append(int(generator.random() < 0.8))
        samples["write"].append(int(generator.random() < 0.5))

    def word(values, bit):
        result = 0
        for index, value in enumerate(values):
            if value >> bit & 1:
                result |= 1 << index
        return result

    for bit in range(2, 6):
        fixed[netlist.q(f"u_bridge.hold_addr[{bit}]")] = word(samples["offset"], bit - 2)
    for bit in range(6, 12):
        fixed[netlist.q(f"u_bridge.hold_addr[{bit}]")] = word(samples["upper"], bit - 6)
    fixed[netlist.q("u_csr.state[0]")] = word(samples["state"], 0)
    fixed[netlist.q("u_csr.state[1]")] = word(samples["state"], 1)
    fixed[netlist.q("u_csr.u_request_sync.second_stage")] = word(samples["request"], 0)
    fixed[netlist.q("u_axi_state_sync.second_stage")] = word(samples["active"], 0)
    fixed[netlist.q("u_bridge.hold_write")] = word(samples["write"], 0)
    return fixed


def decode_words(netlist, values, mask):
    bits = {name: net_word(values, netlist.q(name), mask) for name in
            ["u_csr.state[0]", "u_csr.state[1]", "u_csr.u_request_sync.second_stage",
             "u_axi_state_sync.second_stage", "u_bridge.hold_write"]}
    address = {bit: net_word(values, netlist.q(f"u_bridge.hold_addr[{bit}]"), mask) for bit in range(2, 12)}
    upper_zero = mask
    for bit in range(6, 12):
        upper_zero &= ~address[bit]
    memory_select = ~address[11] & address[10] & mask

    def offset_is(value):
        result = mask
        for bit in range(4):
            term = address[bit + 2] if value >> bit & 1 else ~address[bit + 2]
            result &= term
        return result & mask

    idle = ~bits["u_csr.state[0]"] & ~bits["u_csr.state[1]"] & mask
    start = idle & bits["u_csr.u_request_sync.second_stage"] & bits["u_axi_state_sync.second_stage"]
    register_access = start & ~memory_select & mask
    register_write = register_access & upper_zero & bits["u_bridge.hold_write"]
    return {
        "write_status": register_write & offset_is(0x1),
        "status_select": upper_zero & offset_is(0x1),
        "config_select": upper_zero & offset_is(0xD),
    }


# Verilog of the same functions, over the register inputs of a proof module
def decode_verilog(name, register_input):
    address = {bit: register_input(f"u_bridge.hold_addr[{bit}]") for bit in range(2, 12)}
    upper_zero = " & ".join(f"~{address[bit]}" for bit in range(6, 12))

    def offset_is(value):
        return " & ".join(address[bit + 2] if value >> bit & 1 else f"~{address[bit + 2]}" for bit in range(4))

    if name == "write_status":
        return (f"~{register_input('u_csr.state[0]')} & ~{register_input('u_csr.state[1]')} & "
                f"{register_input('u_csr.u_request_sync.second_stage')} & "
                f"{register_input('u_axi_state_sync.second_stage')} & ~(~{address[11]} & {address[10]}) & "
                f"{upper_zero} & {register_input('u_bridge.hold_write')} & {offset_is(0x1)}")
    if name == "status_select":
        return f"{upper_zero} & {offset_is(0x1)}"
    if name == "config_select":
        return f"{upper_zero} & {offset_is(0xD)}"
    fail(f"no reference for {name}")


# ============================================================================
# Proofs
# ============================================================================

PROOFS = []


def identifier(name):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", name)


# The cone of some nets back to registers, macro outputs and ports, as a module whose inputs are those sources.
def cone_module(netlist, nets, module):
    seen = set()
    sources = {}
    assigns = []
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in netlist.driver:
            sources[net] = "port_" + net
            continue
        instance, pin = netlist.driver[net]
        master, pins = netlist.instances[instance]
        if master.startswith("RM_") or pin == "Q" or pin == "Q_N":
            sources[net] = (instance.split("$")[0] + (".q" if pin == "Q" else ".qn")) \
                if not master.startswith("RM_") else f"{instance}.{pin}"
            continue
        function = netlist.functions[master][pin]
        if function in ("0", "1"):
            assigns.append(f"  assign {identifier(net)} = 1'b{function};")
            continue
        expression = re.sub(r"\b([A-Z][A-Z0-9_]*)\b",
                            lambda match: identifier(pins[match.group(1)]) if match.group(1) in pins
                            else match.group(1), function)
        assigns.append(f"  assign {identifier(net)} = "
                       f"{expression.replace('!', '~').replace('*', '&').replace('+', '|')};")
        stack.extend(other for key, other in pins.items() if key != pin)
    inputs = sorted(set(sources.values()))
    lines = [f"module {module} ("]
    lines += [f"  input logic {identifier('s_' + source)}," for source in inputs]
    lines.append(f"  output logic [{len(nets) - 1}:0] y\n);")
    lines += [f"  logic {identifier(net)};" for net in sorted(seen)]
    lines += [f"  assign {identifier(net)} = {identifier('s_' + source)};" for net, source in sources.items()]
    lines += assigns
    lines += [f"  assign y[{index}] = {identifier(net)};" for index, net in enumerate(nets)]
    lines.append("endmodule")
    return "\n".join(lines) + "\n", inputs


def prove(folder, name, netlist, nets, expressions, condition=None, required=True):
    """Proves y[i] == expressions[i] for the nets' cone, under condition where given. Expressions name the cone's
    source inputs through source()."""
    cone, inputs = cone_module(netlist, nets, "netlist_cone")
    ports = ",\n".join(f"  input logic {identifier('s_' + source)}" for source in inputs)
    lines = [f"module proof (\n{ports}\n);", f"  logic [{len(nets) - 1}:0] y;",
             "  netlist_cone u_cone (" + ", ".join(f".{identifier('s_' + s)}({identifier('s_' + s)})"
                                                   for s in inputs) + ", .y(y));"]
    guard = f"!({condition}) || " if condition else ""
    for index, expression in enumerate(expressions):
        lines.append(f"  always_comb assert ({guard}(y[{index}] == ({expression})));")
    lines.append("endmodule")
    source_file = os.path.join(folder, f"proof_{name}.sv")
    with open(source_file, "w") as out:
        out.write(cone + "\n".join(lines) + "\n")
    script = (f"read_verilog -sv -formal {source_file}; hierarchy -top proof; proc; flatten; opt_clean; chformal -lower; "
              "sat -verify -prove-asserts proof")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    log = os.path.join(folder, f"proof_{name}.log")
    with open(log, "w") as out:
        out.write(result.stdout + result.stderr)
    PROOFS.append((name, result.returncode == 0))
    if result.returncode != 0:
        if required:
            fail(f"proof {name} failed, see {log}")
        return None
    return inputs


# ============================================================================
# Taps by function
# ============================================================================

def find_decode_nets(netlist, folder):
    candidates = None
    for seed in SEEDS:
        fixed = biased_registers(netlist, seed)
        values = evaluate(netlist.instances, netlist.functions, WIDTH, seed, fixed)
        mask = (1 << WIDTH) - 1
        targets = decode_words(netlist, values, mask)
        by_value = {}
        for net, value in values.items():
            by_value.setdefault(value & mask, []).append(net)
        found = {}
        for name, word in targets.items():
            found[name] = {(net, 0) for net in by_value.get(word, [])} | \
                          {(net, 1) for net in by_value.get(~word & mask, [])}
        candidates = found if candidates is None else {key: candidates[key] & found[key] for key in candidates}
    chosen = {}
    for name, nets in candidates.items():
        nets = {(net, polarity) for net, polarity in nets if net in netlist.driver
                and netlist.driver[net][1] != "Q"}
        if not nets:
            fail(f"no net carries {name}")
        chosen[name] = sorted(nets)
    return chosen


def prove_decode(netlist, folder, name, net, polarity):
    """Proves one candidate net of a decode function; returns whether it holds."""
    cone, inputs = cone_module(netlist, [net], "probe")
    registers = {source.rsplit(".", 1)[0]: source for source in inputs}

    def register_input(register):
        if register not in registers:
            return "1'b0"
        return identifier("s_" + registers[register])

    expression = decode_verilog(name, register_input)
    if polarity:
        expression = f"~({expression})"
    return prove(folder, f"{name}_{identifier(net)}", netlist, [net], [expression], required=False) is not None


# The register side of each read data bit: the input of the gate that joins it with the memory's read data, proved
# to be what the register loads on a register read.
def find_read_side(netlist, bit, folder):
    flop = netlist.register(f"u_csr.read_data[{bit}]")
    d_net = netlist.instances[flop][1]["D"]
    memory_net = None
    for net, (instance, pin) in netlist.driver.items():
        if netlist.instances[instance][0].startswith("RM_IHPSG13_1P") and pin == f"A_DOUT[{bit}]":
            memory_net = net
    if memory_net is None:
        fail(f"no parameter memory output {bit}")

    # Breadth-first from D, the first gate that reads the memory's bit (through buffers) is the join.
    buffered = {memory_net}
    frontier = [memory_net]
    while frontier:
        net = frontier.pop()
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.instances[instance][0]
            if re.match(r"sg13g2_(buf|dlygate|inv)", master):
                pins = netlist.instances[instance][1]
                out = pins["X"] if "X" in pins else pins["Y"]
                buffered.add(out)
                frontier.append(out)
    join = None
    queue = [d_net]
    visited = set()
    while queue and join is None:
        net = queue.pop(0)
        if net in visited or net not in netlist.driver:
            continue
        visited.add(net)
        instance, pin = netlist.driver[net]
        master, pins = netlist.instances[instance]
        if pin == "Q" or master.startswith("RM_"):
            continue
        if any(pins[other] in buffered for other in pins if other != pin):
            join = instance
            break
        queue.extend(pins[other] for other in pins if other != pin)
    if join is None:
        fail(f"no join of read_data[{bit}] with the memory")
    master, pins = netlist.instances[join]
    if master not in ("sg13g2_a22oi_1", "sg13g2_a22o_1"):
        fail(f"read_data[{bit}] joins the memory in {master}, not an AND-OR")
    memory_pins = ("B1", "B2") if pins["B1"] in buffered or pins["B2"] in buffered else ("A1", "A2")
    register_pins = ("A1", "A2") if memory_pins == ("B1", "B2") else ("B1", "B2")
    data_pin = min(register_pins, key=lambda p: len(netlist.loads.get(pins[p], [])))
    register_net = pins[data_pin]
    if len(netlist.loads.get(register_net, [])) != 1:
        fail(f"the register side of read_data[{bit}] ({register_net}) has other loads")

    cone, inputs = cone_module(netlist, [register_net], "probe")
    if any(source.startswith("u_memory") and "DOUT" in source for source in inputs):
        fail(f"the register side of read_data[{bit}] reads the memory")

    # On a register read, D equals the register side.
    cone, inputs = cone_module(netlist, [d_net, register_net], "probe")
    registers = {source.rsplit(".", 1)[0]: source for source in inputs}

    def register_input(register):
        if register not in registers:
            fail(f"the read path of bit {bit} does not read {register}")
        return identifier("s_" + registers[register])

    address = {b: register_input(f"u_bridge.hold_addr[{b}]") for b in range(6, 12)}
    upper_zero = " & ".join(f"~{address[b]}" for b in range(6, 12))
    condition = (f"{upper_zero} & "
                 f"~{register_input('u_csr.state[0]')} & ~{register_input('u_csr.state[1]')} & "
                 f"{register_input('u_csr.u_request_sync.second_stage')} & "
                 f"{register_input('u_axi_state_sync.second_stage')} & ~(~{address[11]} & {address[10]}) & "
                 f"~{register_input('u_bridge.hold_write')}")
    prove(folder, f"read_side_{bit}", netlist, [d_net, register_net], ["y[1]"], condition)
    # The register side is an OR of active-low terms, one a NAND input each. A new term joins as one more such
    # input, by an AND on an existing input, so that the gate that joins the memory keeps its inputs.
    driver, out_pin = netlist.driver[register_net]
    master, pins = netlist.instances[driver]
    if not re.match(r"sg13g2_nand[234]_", master):
        fail(f"the register side of read_data[{bit}] comes from {master}, not a NAND")
    terms = [(pins[pin], driver, pin) for pin in sorted(pins) if pin != out_pin and pin in "ABCD"]
    return {"net": register_net, "load": (join, data_pin), "flop": flop, "terms": terms}


# Nets that carry a register's output or a port, buffered or not, proved equal to it
def copies_of(netlist, source_net):
    copies = {source_net}
    frontier = [source_net]
    while frontier:
        net = frontier.pop()
        for instance, pin in netlist.loads.get(net, []):
            master, pins = netlist.instances[instance]
            if re.match(r"sg13g2_buf_", master):
                out = pins["X"]
                if out not in copies:
                    copies.add(out)
                    frontier.append(out)
    return sorted(copies)


# ============================================================================
# Layout
# ============================================================================

class Layout:
    def __init__(self, path, nets_of_interest):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        start = text.index("\nCOMPONENTS")
        end = text.index("END COMPONENTS", start)
        self.places = {}
        self.masters = {}
        for match in re.finditer(r"- (\S+) (\S+)(?: \+ \w+ \w+| \+ \w+)*? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                                 text[start:end]):
            name = match.group(1).replace("\\", "")
            self.places[name] = (int(match.group(3)), int(match.group(4)))
            self.masters[name] = match.group(2)
        self.routes = {}
        wanted = {plain(net) for net in nets_of_interest}
        self.occupied = {"Metal2": {}, "Metal3": {}, "Via2": {}}
        for section in ("SPECIALNETS", "NETS"):
            start = text.index(f"\n{section}")
            end = text.index(f"END {section}", start)
            for block in text[start:end].split("\n    - ")[1:]:
                name = block.split(None, 1)[0].replace("\\", "")
                shapes = list(route_shapes(block, section == "SPECIALNETS"))
                if section == "NETS" and name in wanted:
                    self.routes[name] = shapes
                for shape in shapes:
                    self.note(name, shape)

    def note(self, net, shape):
        kind, layer, box = shape[0], shape[1], shape[2]
        for grid_layer in ([layer] if kind == "wire" else via_layers(layer)):
            if grid_layer not in self.occupied:
                continue
            grid = self.occupied[grid_layer]
            for gx in range(box[0] // 5000, box[2] // 5000 + 1):
                for gy in range(box[1] // 5000, box[3] // 5000 + 1):
                    grid.setdefault((gx, gy), []).append(
                        (net, grid_layer, box if kind == "wire" else via_box(layer, box, grid_layer)))

    def clear(self, layer, box, own_net):
        grid = self.occupied[layer]
        for gx in range(box[0] // 5000, box[2] // 5000 + 1):
            for gy in range(box[1] // 5000, box[3] // 5000 + 1):
                for net, _, other in grid.get((gx, gy), []):
                    if net == own_net and layer != "Via2":
                        continue
                    if other[0] < box[2] and box[0] < other[2] and other[1] < box[3] and box[1] < other[3]:
                        return False
        return True


def via_layers(name):
    if name.startswith("Via1"):
        return ["Metal2"]
    if name.startswith("Via2") or name.startswith("via2"):
        return ["Metal2", "Via2", "Metal3"]
    if name.startswith("Via3") or name.startswith("via3"):
        return ["Metal3"]
    return []


# A via's cut, and its enclosure on a metal layer, about its point
def via_box(name, box, layer):
    x = (box[0] + box[2]) // 2
    y = (box[1] + box[3]) // 2
    half = 95 if layer.startswith("Via") else 145
    return (x - half, y - half, x + half, y + half)


WIDTHS = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200,
          "TopMetal1": 1640, "TopMetal2": 2000}


# Shapes of a DEF routing block: wires as boxes with their extension, vias by name and point (a box of 0.8 um
# that covers any of its enclosures), patches as boxes.
def route_shapes(block, special):
    for statement in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER) (\S+)((?:\s+\d+)?)((?:\s*\([^)]*\)\s*(?:\S+)?)+?)"
                                 r"(?=\s+NEW|\s*\+|\s*;|\s*$)", block):
        layer = statement.group(1)
        width = int(statement.group(2)) if statement.group(2).strip() else WIDTHS.get(layer, 200)
        body = statement.group(3)
        points = []
        last = None
        for point in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)(?:\s*(RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+"
                                 r"(-?\d+)\s+(-?\d+)\s*\)|[A-Za-z]\w*))?", body):
            x = last[0] if point.group(1) == "*" else int(point.group(1))
            y = last[1] if point.group(2) == "*" else int(point.group(2))
            last = (x, y)
            extra = point.group(3)
            if extra and extra.startswith("RECT"):
                dx1, dy1, dx2, dy2 = (int(point.group(k)) for k in range(4, 8))
                yield ("wire", layer, (x + dx1, y + dy1, x + dx2, y + dy2), None)
            elif extra:
                yield ("via", extra, (x - 400, y - 400, x + 400, y + 400), (x, y))
            points.append((x, y))
        half = width // 2
        extension = 0 if special else half
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            yield ("wire", layer, (min(x1, x2) - extension if y1 == y2 else min(x1, x2) - half,
                                   min(y1, y2) - extension if x1 == x2 else min(y1, y2) - half,
                                   max(x1, x2) + extension if y1 == y2 else max(x1, x2) + half,
                                   max(y1, y2) + extension if x1 == x2 else max(y1, y2) + half),
                   ((x1, y1), (x2, y2)))


# ============================================================================
# Join points
# ============================================================================

# The part of a tapped net's wire that reaches its driver on Metal1 to Metal3 alone. A branch joins there, so that it
# is tied to the driver before any upper via is made, as the antenna rule needs without a diode.
def driver_side(shapes, driver_box):
    wires = [shape for shape in shapes if shape[0] == "wire" and shape[3] is not None
             and shape[1] in ("Metal1", "Metal2", "Metal3")]
    vias = [shape for shape in shapes if shape[0] == "via"]
    low_vias = [via for via in vias if via[1].startswith(("Via1", "Via2", "via1", "via2"))]
    start = [via[3] for via in low_vias if via[1].startswith(("Via1", "via1"))
             and driver_box[0] <= via[3][0] <= driver_box[2] and driver_box[1] <= via[3][1] <= driver_box[3]]
    if not start:
        return []

    def on_segment(point, wire):
        (x1, y1), (x2, y2) = wire[3]
        return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)

    def layers_of(via):
        name = via[1].lower()
        return ("Metal1", "Metal2") if name.startswith("via1") else ("Metal2", "Metal3")

    reached_points = {(point, "Metal2") for point in start}
    reached_wires = set()
    changed = True
    while changed:
        changed = False
        for via in low_vias:
            layers = layers_of(via)
            if any((via[3], layer) in reached_points for layer in layers):
                for layer in layers:
                    if (via[3], layer) not in reached_points:
                        reached_points.add((via[3], layer))
                        changed = True
        for index, wire in enumerate(wires):
            if index in reached_wires:
                continue
            if any(layer == wire[1] and on_segment(point, wire) for point, layer in reached_points):
                reached_wires.add(index)
                for end in wire[3]:
                    reached_points.add((end, wire[1]))
                for via in low_vias:
                    if on_segment(via[3], wire) and wire[1] in layers_of(via):
                        for layer in layers_of(via):
                            reached_points.add((via[3], layer))
                changed = True
    return [wires[index] for index in sorted(reached_wires)], [via[3] for via in vias]


def join_point(layout, net, driver_box, target):
    result = driver_side(layout.routes.get(plain(net), []), driver_box)
    if not result:
        return None
    wires, via_points = result
    best = None
    for wire in wires:
        (x1, y1), (x2, y2) = wire[3]
        if wire[1] == "Metal2" and x1 == x2:
            anchor_layer = "Metal3"
            low, high = sorted((y1, y2))
            steps = [(x1, y) for y in range(math.ceil((low + HOST_MARGIN) / M3_PITCH) * M3_PITCH,
                                              high - HOST_MARGIN + 1, M3_PITCH)]
        elif wire[1] == "Metal3" and y1 == y2:
            anchor_layer = "Metal2"
            low, high = sorted((x1, x2))
            steps = [(x, y1) for x in range(math.ceil((low + HOST_MARGIN) / M2_PITCH) * M2_PITCH,
                                              high - HOST_MARGIN + 1, M2_PITCH)]
        else:
            continue
        for point in steps:
            if any(abs(point[0] - via[0]) < CUT_MARGIN and abs(point[1] - via[1]) < CUT_MARGIN
                   for via in via_points):
                continue
            enclosure = VIA_METAL3 if anchor_layer == "Metal3" else VIA_METAL2
            pin = (point[0] + enclosure[0], point[1] + enclosure[1], point[0] + enclosure[2],
                   point[1] + enclosure[3])
            keep_out = (pin[0] - FREE_MARGIN, pin[1] - FREE_MARGIN, pin[2] + FREE_MARGIN, pin[3] + FREE_MARGIN)
            cut_out = (point[0] - CUT_SPACE, point[1] - CUT_SPACE, point[0] + CUT_SPACE, point[1] + CUT_SPACE)
            if not layout.clear(anchor_layer, keep_out, None) or not layout.clear("Via2", cut_out, None):
                continue
            distance = abs(point[0] - target[0]) + abs(point[1] - target[1])
            if best is None or distance < best[0]:
                best = (distance, point, wire[1], anchor_layer, pin)
    if best is None:
        return None
    return {"point": best[1], "host": best[2], "layer": best[3], "pin": best[4], "distance": best[0]}


def high_wire(layout, net):
    return [shape for shape in layout.routes.get(plain(net), []) if shape[1] in ("Metal4", "Metal5")
            or shape[1].startswith(("Via3", "Via4", "via3", "via4", "Top"))]


# ============================================================================
# Spare cells
# ============================================================================

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+_\d+)$")


def cell_sizes(lef):
    sizes = {}
    for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
        sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


class Spares:
    def __init__(self, layout):
        self.clusters = {}
        for name, place in layout.places.items():
            match = SPARE.match(name)
            if match and not match.group(2).startswith("tie"):
                self.clusters.setdefault(int(match.group(1)), {})[match.group(2)] = name
        self.layout = layout
        self.used = set()

    def centre(self, cluster):
        points = [self.layout.places[name] for name in self.clusters[cluster].values()]
        return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    def take(self, cluster, kind):
        for role in sorted(self.clusters[cluster]):
            name = self.clusters[cluster][role]
            if role.startswith(kind + "_") and name not in self.used:
                self.used.add(name)
                return name
        return None

    def free(self, cluster, kinds):
        left = [name for name in self.clusters[cluster].values() if name not in self.used]
        needed = {}
        for kind in kinds:
            needed[kind] = needed.get(kind, 0) + 1
        return all(sum(1 for name in left if SPARE.match(name).group(2).startswith(k + "_")) >= count
                   for k, count in needed.items())

    # The cluster with the needed cells that is nearest, in sum, to the given points
    def nearest(self, kinds, points):
        best = None
        for cluster in sorted(self.clusters):
            if not self.free(cluster, kinds):
                continue
            centre = self.centre(cluster)
            cost = sum(abs(centre[0] - p[0]) + abs(centre[1] - p[1]) for p in points)
            if best is None or cost < best[0]:
                best = (cost, cluster)
        if best is None:
            fail(f"no cluster holds {kinds}")
        return best[1]


# ============================================================================
# Plan
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="taps, spare cells and join points of the rre12 ECO")
    parser.add_argument("netlist", help="released netlist")
    parser.add_argument("def_file", help="released DEF")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--register", default="u_csr.fb_waited_flag$_DFF_PP0_",
                        help="the revision 3 register in the synthesized netlist")
    parser.add_argument("--output", required=True, help="folder for the plan")
    arguments = parser.parse_args()
    folder = arguments.output
    os.makedirs(folder, exist_ok=True)
    report = []

    netlist = Netlist(arguments.netlist, arguments.liberty)

    # Decode nets by function, each proved against the register-level decode
    # Random words only suggest a net: each candidate is kept only where the SAT proof holds.
    decode = find_decode_nets(netlist, folder)
    for name in decode:
        decode[name] = [(net, polarity) for net, polarity in decode[name]
                        if prove_decode(netlist, folder, name, net, polarity)]
        if not decode[name]:
            fail(f"no candidate of {name} is proved")
    for name in ("write_status", "status_select", "config_select"):
        positive = [net for net, polarity in decode[name] if polarity == 0]
        negative = [net for net, polarity in decode[name] if polarity == 1]
        report.append(f"{name:16s} true {' '.join(positive) or '-'}; inverted {' '.join(negative) or '-'}")

    read_side = {bit: find_read_side(netlist, bit, folder) for bit in (13, 0)}
    for bit, side in read_side.items():
        report.append(f"read_data[{bit:2d}]    register side {side['net']} into {side['load'][0]}/{side['load'][1]}")

    busy_nets = copies_of(netlist, netlist.q("u_engine.busy"))
    feedback_nets = copies_of(netlist, "fb_valid")[1:]
    strobe_nets = copies_of(netlist, netlist.q("u_bridge.hold_wstrb[1]"))
    data_nets = copies_of(netlist, netlist.q("u_bridge.hold_wdata[13]"))
    if not feedback_nets:
        fail("fb_valid has no port buffer")

    # Core reset leaves: the reset nets of the core flags, with room for one more load
    flag_reset = netlist.instances[netlist.register("u_csr.saturated_flag")][1]["RESET_B"]
    reset_nets = set()
    for register in ("u_csr.saturated_flag", "u_csr.stale_flag", "u_csr.seq_error_flag", "u_csr.fb_dropped_flag",
                     "u_csr.bad_channel_flag", "u_engine.busy"):
        reset_nets.add(netlist.instances[netlist.register(register)][1]["RESET_B"])
    for net, loads in netlist.loads.items():
        if any(pin == "RESET_B" and instance.startswith("u_csr.") for instance, pin in loads):
            reset_nets.add(net)
    reset_nets = sorted(net for net in reset_nets if len(netlist.loads.get(net, [])) <= RESET_LOADS_MAX)
    if not reset_nets:
        fail("no core reset leaf with room")
    # A leaf serves only where it is proved to be the flags' own reset: tie cells of registers without a reset and
    # the other domain's leaves drop out here.
    reset_nets = [net for net in reset_nets
                  if prove(folder, "reset_" + identifier(net), netlist, [net, flag_reset], ["y[1]"], required=False)]
    if not reset_nets:
        fail("no core reset leaf with room is proved equal to the flags' reset")

    tapped = set(busy_nets + feedback_nets + strobe_nets + data_nets + reset_nets)
    for name in decode:
        tapped.update(net for net, _ in decode[name])
    tapped.update(side["net"] for side in read_side.values())
    tapped.update(net for side in read_side.values() for net, _, _ in side["terms"])
    layout = Layout(arguments.def_file, tapped)
    sizes = cell_sizes(arguments.cell_lef)

    def driver_box(net):
        instance = netlist.driver[net][0] if net in netlist.driver else None
        if instance is None:
            fail(f"net {net} has no driver")
        x, y = layout.places[instance]
        width, height = sizes[layout.masters[instance]]
        return (x, y, x + int(width * layout.units), y + int(height * layout.units))

    def centre_of(net):
        box = driver_box(net)
        return ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)

    spares = Spares(layout)

    # The flag and its next-state logic sit in one cluster near the engine's busy flop and the status clear
    write_status_nets = decode["write_status"]
    flag_points = [centre_of(busy_nets[0]), centre_of(write_status_nets[0][0]), centre_of(strobe_nets[-1]),
                   centre_of(data_nets[-1]), centre_of(feedback_nets[0])]
    kinds = ["flop", "nand2", "nor2", "nor2", "a21o"]
    inverted_write_status = [net for net, polarity in write_status_nets if polarity == 1]
    if not inverted_write_status:
        kinds.append("inv")
    flag_cluster = spares.nearest(kinds, flag_points)
    flop = spares.take(flag_cluster, "flop")
    nand_clear = spares.take(flag_cluster, "nand2")
    nor_clear = spares.take(flag_cluster, "nor2")
    nor_hold = spares.take(flag_cluster, "nor2")
    next_state = spares.take(flag_cluster, "a21o")
    centre = spares.centre(flag_cluster)

    connections = []
    taps = {}

    # A pin taps the nearest copy of its signal that has a free join point on its driver side.
    def joinable(inst, nets):
        place = layout.places[inst]
        for net in sorted(nets, key=lambda n: abs(centre_of(n)[0] - place[0]) + abs(centre_of(n)[1] - place[1])):
            if net in taps or join_point(layout, net, driver_box(net), place) is not None:
                return net
        return None

    def tap(inst, pin, nets):
        net = joinable(inst, nets)
        if net is None:
            fail(f"no copy of {pin} for {inst} has a free join point: {' '.join(nets)}")
        taps.setdefault(net, []).append((inst, pin))
        connections.append((inst, pin, "tap", net))

    def new(inst, pin, name):
        connections.append((inst, pin, "new", name))

    tap(nand_clear, "A", strobe_nets)
    tap(nand_clear, "B", data_nets)
    new(nand_clear, "Y", "eco_clear_n")
    if inverted_write_status and joinable(nor_clear, inverted_write_status) is None:
        inverted_write_status = []
    if inverted_write_status:
        tap(nor_clear, "A", inverted_write_status)
    else:
        inverter = spares.take(flag_cluster, "inv")
        tap(inverter, "A", [net for net, _ in write_status_nets])
        new(inverter, "Y", "eco_write_status_n")
        new(nor_clear, "A", "eco_write_status_n")
    new(nor_clear, "B", "eco_clear_n")
    new(nor_clear, "Y", "eco_clear")
    new(nor_hold, "A", "eco_flag_n")
    new(nor_hold, "B", "eco_clear")
    new(nor_hold, "Y", "eco_hold")
    tap(next_state, "A1", feedback_nets)
    tap(next_state, "A2", busy_nets)
    new(next_state, "B1", "eco_hold")
    new(next_state, "X", "eco_flag_next")
    new(flop, "D", "eco_flag_next")
    new(flop, "Q_N", "eco_flag_n")
    tap(flop, "RESET_B", reset_nets)
    report.append(f"flag cluster     {flag_cluster} at {centre[0] / 1000:.1f} {centre[1] / 1000:.1f} um")

    # A term input of the register side whose released wire lies on Metal1 to Metal3, since it is routed again
    def low_term(bit):
        for net, gate, pin in read_side[bit]["terms"]:
            if len(netlist.loads.get(net, [])) == 1 and not high_wire(layout, net):
                return net, gate, pin
        fail(f"no term input of read_data[{bit}] lies on Metal1 to Metal3 alone")

    # STATUS [13]: one more active-low term, (status select and flag) inverted, ANDed into a term input
    term13, gate13, pin13 = low_term(13)
    status_inverted = [net for net, polarity in decode["status_select"] if polarity == 1]
    kinds = ["a21o", "mux2"] + ([] if status_inverted else ["inv"])
    read_cluster = spares.nearest(kinds, [layout.places[gate13]])
    status_term = spares.take(read_cluster, "a21o")
    merge13 = spares.take(read_cluster, "mux2")
    if status_inverted and joinable(status_term, status_inverted) is not None:
        tap(status_term, "A1", status_inverted)
        tap(status_term, "A2", status_inverted)
    else:
        inverter = spares.take(read_cluster, "inv") or fail("no inverter for the status select")
        tap(inverter, "A", [net for net, polarity in decode["status_select"] if polarity == 0])
        new(inverter, "Y", "eco_status_select_n")
        new(status_term, "A1", "eco_status_select_n")
        new(status_term, "A2", "eco_status_select_n")
    new(status_term, "B1", "eco_flag_n")
    new(status_term, "X", "eco_status_term_n")
    connections.append((merge13, "S", "moved", term13))
    new(merge13, "A1", "eco_status_term_n")
    new(merge13, "X", "eco_read_term_13")
    connections.append((gate13, pin13, "new", "eco_read_term_13"))
    report.append(f"read cluster 13  {read_cluster}, term {term13} into {gate13}/{pin13}")

    # CONFIG [0]: one more active-low term, the inverted config select, ANDed into a term input
    term0, gate0, pin0 = low_term(0)
    config_inverted = [net for net, polarity in decode["config_select"] if polarity == 1]
    kinds = ["a21o"] + ([] if config_inverted else ["inv"])
    config_cluster = spares.nearest(kinds, [layout.places[gate0]])
    merge0 = spares.take(config_cluster, "a21o")
    connections.append((merge0, "A1", "moved", term0))
    if config_inverted and joinable(merge0, config_inverted) is not None:
        tap(merge0, "A2", config_inverted)
    else:
        inverter = spares.take(config_cluster, "inv") or fail("no inverter for the config select")
        tap(inverter, "A", [net for net, polarity in decode["config_select"] if polarity == 0])
        new(inverter, "Y", "eco_config_select_n")
        new(merge0, "A2", "eco_config_select_n")
    new(merge0, "X", "eco_read_term_0")
    connections.append((gate0, pin0, "new", "eco_read_term_0"))
    report.append(f"config cluster   {config_cluster}, term {term0} into {gate0}/{pin0}")

    # Join points: each tapped net is joined on its driver side, nearest to its new pins
    joins = {}
    for net, pins in sorted(taps.items()):
        points = [layout.places[inst] for inst, _ in pins]
        target = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
        joins[net] = join_point(layout, net, driver_box(net), target)
        if joins[net] is None:
            fail(f"net {net} has no free join point near its pins")
        point = joins[net]["point"]
        report.append(f"join {net:24s} {joins[net]['host']} at {point[0] / 1000:.3f} {point[1] / 1000:.3f} um, "
                      f"{joins[net]['distance'] / 1000:.1f} um from its pins")

    # Nets whose pins move are routed again whole, so their released wire must lie on Metal1 to Metal3.
    moved = [net for _, _, kind, net in connections if kind == "moved"]
    for net in moved:
        if high_wire(layout, net):
            fail(f"net {net} moves a pin but has wire above Metal3")

    used = sorted(spares.used)
    with open(os.path.join(folder, "plan.tcl"), "w") as out:
        out.write("# Generated by flow/eco12/plan.py from the released netlist and DEF.\n")
        out.write("set eco_used_cells {" + " ".join(used) + "}\n")
        out.write("set eco_connections {\n")
        for inst, pin, kind, net in connections:
            out.write(f"    {{{inst} {pin} {kind} {{{plain(net)}}}}}\n")
        out.write("}\n")
        out.write("set eco_joins {\n")
        for net, join in sorted(joins.items()):
            pin = join["pin"]
            out.write(f"    {{{{{plain(net)}}} {join['layer']} {pin[0]} {pin[1]} {pin[2]} {pin[3]} "
                      f"{join['point'][0]} {join['point'][1]}}}\n")
        out.write("}\n")
        out.write("set eco_rerouted {" + " ".join(f"{{{plain(net)}}}" for net in moved) + "}\n")
    with open(os.path.join(folder, "joins.txt"), "w") as out:
        out.write("# Generated by flow/eco12/plan.py: tapped net, join layer of the host wire, point, via\n")
        for net, join in sorted(joins.items()):
            out.write(f"{plain(net)} {join['host']} {join['point'][0]} {join['point'][1]} {JOIN_VIA}\n")
    with open(os.path.join(folder, "used_cells.txt"), "w") as out:
        out.write("# Generated by flow/eco12/plan.py: spare cells that revision 3 uses\n")
        out.write("\n".join(used) + "\n")
    with open(os.path.join(folder, "hints.lec"), "w") as out:
        out.write("# Generated by flow/eco12/plan.py: the used spare flop is the revision 3 flag register\n")
        out.write(f"word spare_flag = B:@q:{flop}\nword revision3_flag = A:@q:{arguments.register}\n"
                  "map spare_flag = revision3_flag\n")
    with open(os.path.join(folder, "plan.rpt"), "w") as out:
        out.write("\n".join(report) + "\n")
        out.write(f"used cells       {len(used)}: {' '.join(used)}\n")
        held = [name for name, passed in PROOFS if passed]
        out.write(f"proofs           {len(held)} held, {len(PROOFS) - len(held)} candidates rejected: "
                  f"{' '.join(name for name, passed in PROOFS if not passed) or '-'}\n")
    print("\n".join(report))
    print(f"plan: {len(used)} spare cells, {len(taps)} tapped nets, {len(moved)} moved nets")


if __name__ == "__main__":
    main()
