#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mark_cells.py : marks the ECO's added cells on the layout picture
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="circle the cells that the release does not hold")
    parser.add_argument("def_file")
    parser.add_argument("release_cells")
    parser.add_argument("picture", help="picture of exactly the die")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    released = set(open(arguments.release_cells).read().split())
    width, height = (int(value) for value in subprocess.run(
        ["identify", "-format", "%w %h", arguments.picture], capture_output=True, text=True, check=True).stdout.split())

    marks = []
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        if name in released or master.startswith("sg13g2_fill"):
            continue
        column = (int(x) - die[0]) / (die[2] - die[0]) * width
        row = height - (int(y) - die[1]) / (die[3] - die[1]) * height
        marks.append(f"circle {column:.0f},{row:.0f} {column + 5:.0f},{row:.0f}")
    if not marks:
        sys.exit("mark_cells: no added cell found")
    command = ["convert", arguments.picture, "-fill", "none", "-stroke", "white", "-strokewidth", "2"]
    for mark in marks:
        command += ["-draw", mark]
    command += ["-resize", "720x", "-colors", "64", f"PNG8:{arguments.output}"]
    subprocess.run(command, check=True)
    print(f"mark_cells: {len(marks)} added cells marked on {arguments.output}")


if __name__ == "__main__":
    main()
