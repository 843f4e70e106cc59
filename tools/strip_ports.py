# ----------------------------------------------------------------------------
# strip_ports.py : copy of a netlist without some top outputs
# ----------------------------------------------------------------------------

"""Writes a copy of a flat netlist in which the named outputs of its first module are plain wires.

eqcheck compares every output that both designs have, so the scan chain outputs, which the RTL ties low, leave the
netlist as they leave the reference.
"""

import re
import sys


def strip(text, names):
    header = re.search(r"module\s+(\S+)\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit("strip_ports: no module header found")
    ports = [port.strip() for port in header.group(2).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        raise SystemExit(f"strip_ports: no port {' '.join(missing)} in module {header.group(1)}")
    kept = [port for port in ports if port not in names]
    text = text[:header.start(2)] + ", ".join(kept) + text[header.end(2):]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{name};", text, count=1)
        if count != 1:
            raise SystemExit(f"strip_ports: no output declaration of {name}")
    return text


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: strip_ports.py NETLIST OUTPUT PORT...")
    source, target, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, names))


if __name__ == "__main__":
    main()
