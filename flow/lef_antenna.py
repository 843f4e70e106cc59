#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_antenna.py : antenna gate and diffusion areas on abstract pins
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# ============================================================================
# Cell antenna data
# ============================================================================

MACRO_RE = re.compile(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", re.M | re.S)
PIN_RE   = re.compile(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", re.M | re.S)
AREA_RE  = re.compile(r"^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA) ([-+0-9.eE]+)", re.M)


def cell_areas(lef_files):
    """{master: {pin: (gate, diff)}}. A pin that states one area on several
    layers has one gate or diffusion, so the largest figure counts."""
    areas = {}
    for name in lef_files:
        with open(name) as handle:
            text = handle.read()
        for macro, body in MACRO_RE.findall(text):
            pins = {}
            for pin, pin_body in PIN_RE.findall(body):
                gate = diff = 0.0
                for keyword, value in AREA_RE.findall(pin_body):
                    if keyword == "ANTENNAGATEAREA":
                        gate = max(gate, float(value))
                    else:
                        diff = max(diff, float(value))
                pins[pin] = (gate, diff)
            areas[macro] = pins
    if not areas:
        sys.exit("lef_antenna: no MACRO in the cell LEF files")
    return areas


# ============================================================================
# Routed design
# ============================================================================

def section(text, name):
    match = re.search(rf"^{name} \d+ ;\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
    if match is None:
        sys.exit(f"lef_antenna: the DEF has no {name} section")
    return match.group(1)


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip().startswith("-")]


def port_loads(def_file):
    """{port: [(master, pin)]} of every cell pin on each port's net."""
    with open(def_file) as handle:
        text = handle.read()

    masters = {}
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        masters[words[1]] = words[2]

    port_net = {}
    for statement in statements(section(text, "PINS")):
        words = statement.split()
        if "NET" not in words:
            sys.exit(f"lef_antenna: DEF pin {words[1]} names no net")
        port_net[words[1]] = words[words.index("NET") + 1]

    # Only the connection list before the first '+' of a net matters here.
    connections = {}
    for statement in statements(section(text, "NETS")):
        head = statement.split("+", 1)[0]
        name = head.split()[1]
        connections[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    loads = {}
    for port, net in port_net.items():
        pins = []
        for instance, pin in connections.get(net, []):
            if instance == "PIN":
                continue
            if instance not in masters:
                sys.exit(f"lef_antenna: net {net} names instance {instance}, which COMPONENTS lacks")
            pins.append((masters[instance], pin))
        loads[port] = pins
    return loads


# ============================================================================
# Abstract
# ============================================================================

# The abstract may state a pin's area once for each layer on which the block's
# own wiring reaches the gate, so its largest figure is the whole area.
def stated(body, keyword):
    values = [float(value) for value in re.findall(rf"^\s*{keyword} ([-+0-9.eE]+)", body, re.M)]
    return max(values) if values else None


def agrees(stated_area, area):
    return abs(stated_area - area) <= 1e-3 * max(area, 1e-3)


def annotate(lef_text, loads, areas):
    """Holds the gate and diffusion areas that the abstract states for each
    signal pin to the sums over its net in the routed design, and adds those
    that it leaves out, on the layer of the pin's own shapes."""
    table = []
    faults = []

    def rewrite(match):
        name, body = match.group(1), match.group(2)
        if re.search(r"^\s*USE (POWER|GROUND)", body, re.M):
            return match.group(0)
        if name not in loads:
            sys.exit(f"lef_antenna: abstract pin {name} is not a pin of the DEF")
        layer = re.search(r"^\s*LAYER (\S+) ;", body[body.index("PORT"):], re.M)
        if layer is None:
            sys.exit(f"lef_antenna: abstract pin {name} has no shape")

        gate = diff = 0.0
        for master, pin in loads[name]:
            if master not in areas or pin not in areas[master]:
                sys.exit(f"lef_antenna: no LEF pin {master}/{pin} on the net of {name}")
            gate += areas[master][pin][0]
            diff += areas[master][pin][1]

        added = []
        sources = []
        for keyword, area in (("ANTENNADIFFAREA", diff), ("ANTENNAGATEAREA", gate)):
            stated_area = stated(body, keyword)
            if stated_area is None:
                if area > 0.0:
                    if keyword == "ANTENNAGATEAREA":
                        added.append("    ANTENNAMODEL OXIDE1 ;")
                    added.append(f"    {keyword} {area:.6f} LAYER {layer.group(1)} ;")
                    sources.append("added")
                else:
                    sources.append("none")
            elif agrees(stated_area, area):
                sources.append("stated")
            else:
                faults.append(f"{name}: {keyword} {stated_area:.4f} stated, {area:.4f} on its net")
                sources.append("fault")
        table.append((name, len(loads[name]), gate, diff, "/".join(sources)))

        if not added:
            return match.group(0)
        lines = body.split("\n")
        at = next(index for index, line in enumerate(lines) if line.strip() == "PORT")
        lines[at:at] = added
        return f"  PIN {name}\n" + "\n".join(lines) + f"\n  END {name}"

    text = re.sub(r"^  PIN (\S+)\n(.*?)\n  END \1", rewrite, lef_text, flags=re.M | re.S)
    return text, table, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("routed_def")
    parser.add_argument("output")
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.abstract) as handle:
        lef_text = handle.read()
    text, table, faults = annotate(lef_text, port_loads(args.routed_def), cell_areas(args.cell_lef))
    if not table:
        sys.exit("lef_antenna: the abstract has no signal pins")

    # Diffusion, then gate: stated by the abstract and equal to the net's sum,
    # added here, or none on the net.
    with open(args.report, "w") as handle:
        handle.write(f"{'pin':<24} {'cells':>5} {'gate um2':>10} {'diff um2':>10}  diff/gate\n")
        for name, count, gate, diff, source in table:
            handle.write(f"{name:<24} {count:>5} {gate:>10.4f} {diff:>10.4f}  {source}\n")
    if faults:
        sys.exit("lef_antenna: the abstract disagrees with the routed design\n  " + "\n  ".join(faults))

    with open(args.output, "w") as handle:
        handle.write(text)
    added = sum(source.count("added") for *_, source in table)
    floating = [name for name, count, *_ in table if count == 0]
    print(f"lef_antenna: {len(table)} signal pins held to their nets, {added} areas added, "
          f"{len(floating)} pins without a cell on their net" + (f" ({', '.join(floating)})" if floating else ""))


if __name__ == "__main__":
    main()
