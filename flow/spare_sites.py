#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_sites.py : spare cluster centres by register coverage
# ----------------------------------------------------------------------------
"""Choose spare cluster centres so that every register lies within a reach of one.

The input file holds one record a line: 'core X0 Y0 X1 Y1', 'blocked X0 Y0 X1 Y1', 'macro X0 Y0 X1 Y1' (a
blocked box that no cell may overlap), 'first X Y' (a centre that is taken before any other) and 'register X Y', in
microns. The centres are written one 'X Y' a line."""

import argparse
import heapq
import math
import sys
from collections import defaultdict


def read_input(path):
    core, blocked, macros, first, registers = None, [], [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                values = [float(value) for value in fields[1:]]
            except ValueError:
                sys.exit(f"spare_sites: {path}:{number}: not a number in {line.strip()!r}")
            if fields[0] == "core" and len(values) == 4:
                core = values
            elif fields[0] == "blocked" and len(values) == 4:
                blocked.append(values)
            elif fields[0] == "macro" and len(values) == 4:
                blocked.append(values)
                macros.append(values)
            elif fields[0] == "first" and len(values) == 2:
                first.append(values)
            elif fields[0] == "register" and len(values) == 2:
                registers.append(values)
            else:
                sys.exit(f"spare_sites: {path}:{number}: unknown record {line.strip()!r}")
    if core is None or not registers:
        sys.exit(f"spare_sites: {path} gives no core or no register")

    # A register that global placement left over a macro is counted at the nearest point of the macro's edge, where
    # legalization puts it.
    for index, (x, y) in enumerate(registers):
        for x0, y0, x1, y1 in macros:
            if x0 < x < x1 and y0 < y < y1:
                x, y = min(((x0, y), (x1, y), (x, y0), (x, y1)), key=lambda point: math.hypot(point[0] - x, point[1] - y))
                registers[index] = [x, y]
    return core, blocked, first, registers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--reach", type=float, required=True, help="register to cluster centre, um")
    parser.add_argument("--step", type=float, default=10.0, help="pitch of the candidate centres, um")
    parser.add_argument("--margin", type=float, default=25.0, help="clearance of a centre from blocked boxes, um")
    arguments = parser.parse_args()

    core, blocked, first, registers = read_input(arguments.input)
    reach = arguments.reach
    margin = arguments.margin

    # Candidate centres on a grid inside the core, clear of macros and keep-outs
    def free(x, y):
        if not (core[0] + margin <= x <= core[2] - margin and core[1] + margin <= y <= core[3] - margin):
            return False
        return not any(box[0] - margin < x < box[2] + margin and box[1] - margin < y < box[3] + margin
                       for box in blocked)

    candidates = []
    x = core[0] + margin
    while x <= core[2] - margin:
        y = core[1] + margin
        while y <= core[3] - margin:
            if free(x, y):
                candidates.append((x, y))
            y += arguments.step
        x += arguments.step

    # Registers binned by the reach, so that each candidate looks at nine bins
    bins = defaultdict(list)
    for index, (x, y) in enumerate(registers):
        bins[(int(x // reach), int(y // reach))].append(index)

    def covered_by(x, y):
        found = set()
        column, row = int(x // reach), int(y // reach)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in bins.get((column + dx, row + dy), ()):
                    rx, ry = registers[index]
                    if math.hypot(rx - x, ry - y) <= reach:
                        found.add(index)
        return found

    cover = [covered_by(x, y) for x, y in candidates]

    def nearest_free(x, y):
        best = None
        for index, (cx, cy) in enumerate(candidates):
            distance = math.hypot(cx - x, cy - y)
            if distance <= arguments.step * 4 and (best is None or distance < best[0]):
                best = (distance, index)
        return None if best is None else best[1]

    def complete(seeds):
        """Greedy cover of what the seeds leave, then the seeds and fills that add nothing are dropped."""
        centres = list(first)
        uncovered = set(range(len(registers)))
        for x, y in first:
            uncovered -= covered_by(x, y)
        for index in seeds:
            if cover[index] & uncovered:
                centres.append(candidates[index])
                uncovered -= cover[index]

        # Greedy with lazy gains: a popped gain is counted again before it is taken.
        queue = [(-len(found & uncovered), index) for index, found in enumerate(cover) if found & uncovered]
        heapq.heapify(queue)
        while uncovered and queue:
            stale, index = heapq.heappop(queue)
            gain = len(cover[index] & uncovered)
            if gain == 0:
                continue
            if queue and gain < -queue[0][0]:
                heapq.heappush(queue, (-gain, index))
                continue
            centres.append(candidates[index])
            uncovered -= cover[index]

        # A centre whose registers all lie within reach of other centres is dropped, the latest first.
        holders = defaultdict(int)
        reached = [covered_by(x, y) for x, y in centres]
        for found in reached:
            for index in found:
                holders[index] += 1
        kept = list(range(len(centres)))
        for position in reversed(range(len(first), len(centres))):
            if all(holders[index] > 1 for index in reached[position]):
                for index in reached[position]:
                    holders[index] -= 1
                kept.remove(position)
        return [centres[position] for position in kept], uncovered

    # Seeds on a hexagonal lattice whose cells just fit inside the reach, tried at several phases, each completed
    # by the greedy cover. The phase with the fewest centres is kept.
    column_pitch = math.sqrt(3.0) * reach
    row_pitch = 1.5 * reach
    best = None
    phases = 6
    for phase_x in range(phases):
        for phase_y in range(phases):
            seeds = []
            row = 0
            y = core[1] + phase_y * row_pitch / phases
            while y <= core[3]:
                x = core[0] + phase_x * column_pitch / phases + (column_pitch / 2 if row % 2 else 0.0)
                while x <= core[2]:
                    index = nearest_free(x, y)
                    if index is not None:
                        seeds.append(index)
                    x += column_pitch
                y += row_pitch
                row += 1
            centres, uncovered = complete(seeds)
            if best is None or (len(uncovered), len(centres)) < (len(best[1]), len(best[0])):
                best = (centres, uncovered)
    greedy = complete([])
    if (len(greedy[1]), len(greedy[0])) <= (len(best[1]), len(best[0])):
        best = greedy
    centres, uncovered = best

    if uncovered:
        left = sorted(uncovered)[:5]
        sys.exit(f"spare_sites: {len(uncovered)} registers out of reach of every free centre, "
                 f"first at {[registers[index] for index in left]}")

    with open(arguments.output, "w") as handle:
        for x, y in centres:
            handle.write(f"{x:.2f} {y:.2f}\n")
    print(f"spare_sites: {len(centres)} centres cover {len(registers)} registers within {reach:g} um")


if __name__ == "__main__":
    main()
