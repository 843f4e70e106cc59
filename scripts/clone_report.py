#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clone_report.py : fanout of every clone group after placement
# ----------------------------------------------------------------------------
"""Read the clone-group report of the placed design and check that every group
reaches at most 24 pins through at most one buffer level, and that no net of a
group drives more than 8 pins.

A group is one driver of a cloned register, the register itself or one of its
clones, with the buffers under it. Every line of the report must parse, and the
report must hold at least one register.
"""

import argparse
import re
import sys

GROUP_LIMIT      = 24
NET_LIMIT        = 8
LEVEL_LIMIT      = 1

REGISTER         = re.compile(r"^register (\S+) clones (\d+)$")
GROUP            = re.compile(r"^group (\S+) levels (\d+) pins (\d+)$")
NET              = re.compile(r"^net (\S+) level (\d+) fanout (\d+)$")


class ReportError(Exception):
    pass


def parse(lines):
    """Return the registers, each with its clone count and its groups."""
    registers = []
    for number, raw in enumerate(lines, start=1):
        line = raw.rstrip("\n")
        if not line.strip():
            continue
        match = REGISTER.match(line)
        if match:
            registers.append({"name": match.group(1), "clones": int(match.group(2)), "groups": []})
            continue
        match = GROUP.match(line)
        if match:
            if not registers:
                raise ReportError(f"line {number} has a group before any register")
            registers[-1]["groups"].append({"driver": match.group(1), "levels": int(match.group(2)),
                                            "pins": int(match.group(3)), "nets": []})
            continue
        match = NET.match(line)
        if match:
            if not registers or not registers[-1]["groups"]:
                raise ReportError(f"line {number} has a net before any group")
            registers[-1]["groups"][-1]["nets"].append((match.group(1), int(match.group(2)),
                                                         int(match.group(3))))
            continue
        raise ReportError(f"line {number} does not parse: {line!r}")
    if not registers:
        raise ReportError("the report holds no register")
    return registers


def check(registers):
    failures = []
    for register in registers:
        groups = register["groups"]
        if len(groups) != register["clones"] + 1:
            failures.append(f"{register['name']} has {register['clones']} clones and {len(groups)} groups")
        for group in groups:
            where = f"group {group['driver']} of {register['name']}"
            if not group["nets"]:
                failures.append(f"{where} lists no net")
            if group["pins"] > GROUP_LIMIT:
                failures.append(f"{where} reaches {group['pins']} pins, over {GROUP_LIMIT}")
            if group["levels"] > LEVEL_LIMIT:
                failures.append(f"{where} has {group['levels']} buffer levels, over {LEVEL_LIMIT}")
            for net, level, fanout in group["nets"]:
                if fanout > NET_LIMIT:
                    failures.append(f"net {net} of {where} drives {fanout} pins, over {NET_LIMIT}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", nargs="?", default="build/rre/reports/clone_groups.rpt")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            registers = parse(handle.readlines())
    except (OSError, ReportError) as error:
        print(f"clone_report: FAIL: {error}")
        return 1

    groups = [group for register in registers for group in register["groups"]]
    nets = [net for group in groups for net in group["nets"]]
    cloned = [register for register in registers if register["clones"] > 0]
    print(f"{'registers':<24} {len(registers):8d}")
    print(f"{'registers with clones':<24} {len(cloned):8d}")
    print(f"{'clones':<24} {sum(register['clones'] for register in registers):8d}")
    print(f"{'groups':<24} {len(groups):8d}")
    print(f"{'largest group pins':<24} {max(group['pins'] for group in groups):8d}")
    print(f"{'largest net fanout':<24} {max(net[2] for net in nets) if nets else 0:8d}")
    print(f"{'deepest buffer level':<24} {max(group['levels'] for group in groups):8d}")

    failures = check(registers)
    for failure in failures:
        print(f"clone_report: FAIL: {failure}")
    if failures:
        return 1
    print(f"clone_report: PASS: every group at most {GROUP_LIMIT} pins, every net at most {NET_LIMIT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
