#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_clone_fault.py : netlist copy with one clone fed wrongly
# ----------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+ |[A-Za-z_]\S*)\s*\((.*?)\);", re.M | re.S)
DATA = re.compile(r"\.D\((\\\S+ |[^()\s]+)\)")


def main():
    parser = argparse.ArgumentParser(description="Move the data input of one clone onto another register's data net.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # The first clone takes the data net of the next bit of its register.
    registers = {}
    clones = []
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        data = DATA.search(match.group(3))
        if data is None:
            continue
        if re.search(r"_clone_\d+$", name):
            clones.append((name, match, data))
        else:
            registers[name] = data.group(1)
    if not clones:
        sys.exit("make_clone_fault: the netlist holds no clone")
    name, match, data = sorted(clones, key=lambda clone: clone[0])[0]
    register = re.sub(r"_clone_\d+$", "", name)
    neighbour = re.sub(r"\[(\d+)\](?!.*\[)", lambda bit: f"[{int(bit.group(1)) + 1}]", register)
    if neighbour not in registers:
        sys.exit(f"make_clone_fault: no register {neighbour} beside {register}")
    own = data.group(1)
    target = registers[neighbour]

    start = match.start(3) + data.start(1)
    end = match.start(3) + data.end(1)
    with open(args.output, "w") as handle:
        handle.write(text[:start] + target + text[end:])
    print(f"make_clone_fault: {name} D from {own.strip()} to {target.strip()}, the data of {neighbour}")


if __name__ == "__main__":
    main()
