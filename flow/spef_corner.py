#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_corner.py : capacitance of a SPEF scaled to an RC corner
# ----------------------------------------------------------------------------

import argparse
import sys


def scale(source, target, factor):
    nets = 0
    values = 0
    in_caps = False
    for line in source:
        words = line.split()
        if not words:
            target.write(line)
            continue

        keyword = words[0]
        # The date is left empty, so that a rebuild of the same layout writes the same bytes.
        if keyword == "*DATE":
            target.write('*DATE ""\n')
            continue
        if keyword == "*D_NET":
            if len(words) != 3:
                sys.exit(f"spef_corner: unparsed net line: {line.strip()}")
            words[2] = f"{float(words[2]) * factor:.6g}"
            line = " ".join(words) + "\n"
            nets += 1
        elif keyword.startswith("*"):
            in_caps = keyword == "*CAP"
        elif in_caps:
            # Ground capacitance has three fields and a coupling four; the value is the last.
            if len(words) not in (3, 4):
                sys.exit(f"spef_corner: unparsed capacitance line: {line.strip()}")
            words[-1] = f"{float(words[-1]) * factor:.6g}"
            line = " ".join(words) + "\n"
            values += 1
        target.write(line)
    return nets, values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nominal")
    parser.add_argument("corner")
    parser.add_argument("--capacitance", type=float, required=True)
    args = parser.parse_args()

    with open(args.nominal) as source, open(args.corner, "w") as target:
        nets, values = scale(source, target, args.capacitance)
    if nets == 0 or values == 0:
        sys.exit(f"spef_corner: {args.nominal} holds no nets or no capacitance")
    print(f"spef_corner: {args.corner}, {nets} nets, {values} capacitances times {args.capacitance}")


if __name__ == "__main__":
    main()
