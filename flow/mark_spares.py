#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mark_spares.py : marks the spare clusters on the layout picture
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description="circle each spare cluster on a picture of exactly the die")
    parser.add_argument("def_file")
    parser.add_argument("picture", help="picture of exactly the die")
    parser.add_argument("output")
    parser.add_argument("--used", help="list of used spare cells, whose clusters are circled in yellow")
    arguments = parser.parse_args()
    used = set()
    if arguments.used:
        for line in open(arguments.used):
            if line.strip() and not line.startswith("#"):
                match = re.match(r"(spare_\d+)_", line.strip())
                if not match:
                    sys.exit(f"mark_spares: unreadable used cell {line.strip()}")
                used.add(match.group(1))

    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    width, height = (int(value) for value in subprocess.run(
        ["identify", "-format", "%w %h", arguments.picture], capture_output=True, text=True, check=True).stdout.split())

    clusters = defaultdict(list)
    for name, x, y in re.findall(r"- (spare_\d+)_\S+ \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        clusters[name].append((int(x), int(y)))
    if not clusters:
        sys.exit("mark_spares: no spare cluster found")

    # A circle of 40 um about each cluster's centre
    radius = 40 * units / (die[2] - die[0]) * width
    command = ["convert", arguments.picture, "-fill", "none", "-stroke", "white", "-strokewidth", "3"]
    for cluster, places in sorted(clusters.items()):
        if cluster in used:
            continue
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        column = (x - die[0]) / (die[2] - die[0]) * width
        row = height - (y - die[1]) / (die[3] - die[1]) * height
        command += ["-draw", f"circle {column:.0f},{row:.0f} {column + radius:.0f},{row:.0f}"]
    # Used clusters get a wider yellow ring
    for cluster in sorted(used):
        if cluster not in clusters:
            sys.exit(f"mark_spares: used cluster {cluster} is not in the layout")
        places = clusters[cluster]
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        column = (x - die[0]) / (die[2] - die[0]) * width
        row = height - (y - die[1]) / (die[3] - die[1]) * height
        command += ["-stroke", "yellow", "-strokewidth", "6",
                    "-draw", f"circle {column:.0f},{row:.0f} {column + radius:.0f},{row:.0f}"]
    command += ["-resize", "720x", "-colors", "64", f"PNG8:{arguments.output}"]
    subprocess.run(command, check=True)
    print(f"mark_spares: {len(clusters)} spare clusters marked on {arguments.output}, {len(used)} of them used")


if __name__ == "__main__":
    main()
