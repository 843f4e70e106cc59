#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_scan_cut.py : netlist copy with one scan connection cut
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import scan_flush


def main():
    parser = argparse.ArgumentParser(description="Tie the scan input of the middle flop of one chain low.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    netlist = scan_flush.Netlist(args.netlist)
    netlist.index(scan_flush.standard_outputs)
    flops, _, _ = scan_flush.trace_chain(netlist, args.chain)
    victim = flops[len(flops) // 2]

    # Rewrite the scan input of that one instance and nothing else.
    with open(args.netlist) as handle:
        text = handle.read()
    escaped = "\\" + victim + " " if not re.fullmatch(r"[A-Za-z_]\w*", victim) else victim
    start = text.find(" " + escaped)
    if start < 0:
        sys.exit(f"instance {victim} not found")
    end = text.index(";", start)
    statement, count = re.subn(r"\.SCD\((\\\S+ |[^()\s]+)\)", ".SCD(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"instance {victim} has {count} scan inputs")
    with open(args.output, "w") as handle:
        handle.write(text[:start] + statement + text[end:])
    print(f"chain {args.chain} cut before flop {len(flops) // 2 + 1} of {len(flops)}: {victim}")


if __name__ == "__main__":
    main()
