#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stage_balance.py : worst path of each arithmetic pipeline stage
# ----------------------------------------------------------------------------
"""Read the stage-balance timing report of a layout step and check that the worst
path into every arithmetic stage of the sample pipeline takes at least 60% of the
core clock period at the slow corner.

Paths are grouped by the stage number in the name of their endpoint register
(``_s1`` to ``_s8``). Every line of the report must parse, every arithmetic stage
must have a path, and every endpoint that the header lists must have one, but for
registers whose D input is tied, which the header marks as constant.
"""

import argparse
import re
import sys

CORNER           = "slow"
SHARE            = 0.60
ARITHMETIC       = (1, 3, 4, 5, 6, 7, 8)

HEADER           = re.compile(r"^stage_balance period (\S+) corner (\S+) endpoints (\d+)$")
ENDPOINT_NAME    = re.compile(r"^endpoint (\S+) (timed|constant)$")
STARTPOINT       = re.compile(r"^Startpoint: (\S+)(?: \((.*)\))?$")
ENDPOINT         = re.compile(r"^Endpoint: (\S+)(?: \((.*)\))?$")
DETAIL           = re.compile(r"^\s+\((.*)\)$")
PATH_FIELD       = re.compile(r"^(Path Group|Path Type|Corner|Scene): (\S+)$")
COLUMNS          = re.compile(r"^\s+Delay\s+Time\s+Description$")
RULE             = re.compile(r"^-+$")
ROW              = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+(.+?)\s*$")
PIN_ROW          = re.compile(r"^[\^v] (\S+)/(\S+) \((\S+)\)$")
SLACK            = re.compile(r"^slack \((MET|VIOLATED)\)$")
KNOWN_ROWS       = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock network delay \((ideal|propagated)\)"
                              r"|input external delay|output external delay|data arrival time"
                              r"|data required time|clock uncertainty|clock reconvergence pessimism"
                              r"|library setup time|time borrowed from endpoint)$")
STAGE_NAME       = re.compile(r"_s([0-9])(?:_reg)?(?:\[[0-9]+\])*(?:\$[^.]*)?(?:_clone_[0-9]+)?$")


class ReportError(Exception):
    pass


def stage_of(register):
    match = STAGE_NAME.search(register.replace("\\", "").split(".")[-1])
    return int(match.group(1)) if match else None


def parse(lines):
    """Return the header figures and a list of paths, each a dict."""
    if not lines:
        raise ReportError("the report is empty")
    header = HEADER.match(lines[0].rstrip("\n"))
    if not header:
        raise ReportError(f"line 1 is not the stage_balance header: {lines[0].rstrip()!r}")
    period, corner, endpoints = float(header.group(1)), header.group(2), int(header.group(3))

    names = []
    paths = []
    path = None
    for number, raw in enumerate(lines[1:], start=2):
        line = raw.rstrip("\n")
        if not line.strip():
            continue
        match = ENDPOINT_NAME.match(line)
        if match and path is None:
            names.append((match.group(1).rsplit("/", 1)[0], match.group(2)))
            continue
        match = STARTPOINT.match(line)
        if match:
            if path is not None:
                finish(path, number)
                paths.append(path)
            path = {"start": match.group(1), "rows": [], "fields": {}, "line": number}
            continue
        if path is None:
            raise ReportError(f"line {number} comes before any path: {line!r}")
        match = ENDPOINT.match(line)
        if match:
            path["end"] = match.group(1)
            continue
        if DETAIL.match(line) or COLUMNS.match(line) or RULE.match(line):
            continue
        match = PATH_FIELD.match(line)
        if match:
            path["fields"][match.group(1)] = match.group(2)
            continue
        match = ROW.match(line)
        if match:
            delay, time, text = match.groups()
            if not (PIN_ROW.match(text) or SLACK.match(text) or KNOWN_ROWS.match(text)):
                raise ReportError(f"line {number} has an unknown row: {line!r}")
            path["rows"].append((float(delay) if delay else None, float(time), text))
            continue
        raise ReportError(f"line {number} does not parse: {line!r}")
    if path is not None:
        finish(path, len(lines))
        paths.append(path)
    if len(names) != endpoints:
        raise ReportError(f"the header counts {endpoints} endpoints and lists {len(names)}")
    return period, corner, names, paths


def finish(path, number):
    """Work out the delay of a path from its launch to its data arrival."""
    where = f"the path that starts on line {path['line']}"
    if "end" not in path:
        raise ReportError(f"{where} has no endpoint")
    rows = path["rows"]
    texts = [text for _, _, text in rows]
    if "data arrival time" not in texts:
        raise ReportError(f"{where} has no data arrival time")
    if not any(SLACK.match(text) for text in texts):
        raise ReportError(f"{where} has no slack")
    network = next((i for i, text in enumerate(texts) if text.startswith("clock network delay")), None)
    if network is None or network + 1 >= len(rows):
        raise ReportError(f"{where} has no launch clock")
    launch = rows[network + 1][1]
    arrival = rows[texts.index("data arrival time")][1]
    path["delay"] = arrival - launch
    path["slack"] = next(time for _, time, text in rows if SLACK.match(text))
    path["corner"] = path["fields"].get("Corner", path["fields"].get("Scene"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", nargs="?", default="build/rre/reports/stage_balance.rpt")
    parser.add_argument("--period", type=float, default=7.299, help="core clock period of the layout (ns)")
    args = parser.parse_args()
    period_ns = args.period

    try:
        with open(args.report) as handle:
            lines = handle.readlines()
        period, corner, endpoints, paths = parse(lines)
    except (OSError, ReportError) as error:
        print(f"stage_balance: FAIL: {error}")
        return 1

    failures = []
    if abs(period - period_ns) > 1e-6:
        failures.append(f"the report is timed at {period} ns, not {period_ns} ns")
    if corner != CORNER or any(path["corner"] != CORNER for path in paths):
        failures.append(f"the report is not timed at the {CORNER} corner alone")
    timed = {name for name, kind in endpoints if kind == "timed"}
    constant = {name for name, kind in endpoints if kind == "constant"}
    reached = {path["end"] for path in paths}
    missing = sorted(timed - reached)
    if missing:
        failures.append(f"{len(missing)} endpoints have no path, such as {missing[0]}")
    if reached - timed - constant:
        failures.append(f"paths end on {len(reached - timed - constant)} registers that the header does not list")
    if constant:
        print(f"{len(constant)} endpoints with a tied D have no path and are left out, such as {sorted(constant)[0]}")

    worst = {}
    for path in paths:
        stage = stage_of(path["end"])
        if stage is None:
            failures.append(f"endpoint {path['end']} carries no stage number")
            continue
        if stage not in worst or path["delay"] > worst[stage]["delay"]:
            worst[stage] = path

    floor = SHARE * period_ns
    print(f"{'stage':<6} {'delay_ns':>9} {'share':>7} {'slack_ns':>9}  endpoint")
    for stage in ARITHMETIC:
        if stage not in worst:
            failures.append(f"stage S{stage} has no path")
            print(f"S{stage:<5} {'-':>9} {'-':>7} {'-':>9}  none")
            continue
        path = worst[stage]
        share = path["delay"] / period_ns
        print(f"S{stage:<5} {path['delay']:9.3f} {share:7.1%} {path['slack']:9.3f}  {path['end']}")
        if path["delay"] < floor:
            failures.append(f"stage S{stage} peaks at {path['delay']:.3f} ns, under {floor:.3f} ns")

    for failure in failures:
        print(f"stage_balance: FAIL: {failure}")
    if failures:
        return 1
    print(f"stage_balance: PASS: every arithmetic stage reaches {SHARE:.0%} of {period_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
