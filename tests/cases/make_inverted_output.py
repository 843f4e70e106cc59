#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_inverted_output.py : netlist copy with one output port inverted
# ----------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_buf_\d+)(\s+(?:\\\S+ |[A-Za-z_]\S*)\s*\()(.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="Turn the buffer that drives one output port into an inverter.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="out_data[0]")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    drive = f".X({args.port})"
    for match in INSTANCE.finditer(text):
        if drive not in match.group(3):
            continue
        pins = match.group(3).replace(drive, f".Y({args.port})")
        cell = "sg13g2_inv_" + match.group(1).rsplit("_", 1)[1]
        with open(args.output, "w") as handle:
            handle.write(text[:match.start(1)] + cell + match.group(2) + pins + ");" + text[match.end():])
        print(f"make_inverted_output: {match.group(1)} before {args.port} made {cell}")
        return
    sys.exit(f"make_inverted_output: no buffer drives {args.port} in {args.netlist}")


if __name__ == "__main__":
    main()
