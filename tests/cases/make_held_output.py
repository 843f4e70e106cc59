#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_held_output.py : netlist copy with one output register held
# ----------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+ |[A-Za-z_]\S*)\s*\((.*?)\);", re.M | re.S)
DATA = re.compile(r"\.D\((\\\S+ |[^()\s]+)\)")
OUTPUT = re.compile(r"\.Q\((\\\S+ |[^()\s]+)\)")


def main():
    parser = argparse.ArgumentParser(description="Feed one output register's Q back to its own D.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", default="u_sum.out_data_s8[0]")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        if not name.startswith(args.register + "$") and name != args.register:
            continue
        data = DATA.search(match.group(3))
        output = OUTPUT.search(match.group(3))
        if data is None or output is None:
            sys.exit(f"make_held_output: {name} has no D or no Q")
        start = match.start(3) + data.start(1)
        end = match.start(3) + data.end(1)
        with open(args.output, "w") as handle:
            handle.write(text[:start] + output.group(1) + text[end:])
        print(f"make_held_output: {name} D from {data.group(1).strip()} to its own Q {output.group(1).strip()}")
        return
    sys.exit(f"make_held_output: no register {args.register} in {args.netlist}")


if __name__ == "__main__":
    main()
