#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_views_cases.py : faulty copies of the hand-off views
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys


def pin_block(text, pin):
    """Start and end of one pin group of a Liberty cell."""
    start = text.find(f'pin("{pin}") {{')
    if start < 0:
        sys.exit(f"no pin {pin}")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return start, position + 1
    sys.exit(f"pin {pin} is not closed")


def timing_groups(text, start, end):
    """(start, end) of each timing group within a span."""
    groups = []
    position = start
    while True:
        at = text.find("timing() {", position, end)
        if at < 0:
            return groups
        depth = 0
        for close in range(text.index("{", at), end):
            if text[close] == "{":
                depth += 1
            elif text[close] == "}":
                depth -= 1
                if depth == 0:
                    break
        groups.append((at, close + 1))
        position = close + 1


def shifted_arc(text, pin, share):
    """The late clock-to-output rise of one pin, every entry times 1 + share."""
    start, end = pin_block(text, pin)
    for at, close in timing_groups(text, start, end):
        group = text[at:close]
        if "rising_edge" in group and "sdf_cond" not in group:
            table = re.search(r"cell_rise\(\w+\) \{\s*values\((.*?)\);", group, re.S)
            scaled = re.sub(r"-?\d+\.\d+(e-?\d+)?", lambda m: f"{float(m.group(0)) * (1 + share):.5f}", table.group(1))
            group = group[:table.start(1)] + scaled + group[table.end(1):]
            return text[:at] + group + text[close:]
    sys.exit(f"no late clock-to-output arc on {pin}")


def missing_arc(text, pin, timing_type, related=None):
    start, end = pin_block(text, pin)
    for at, close in timing_groups(text, start, end):
        group = text[at:close]
        if f"timing_type : {timing_type};" in group and (related is None or f'related_pin : "{related}";' in group):
            return text[:at] + text[close:]
    sys.exit(f"no {timing_type} arc on {pin}")


def moved_pin(text, source, pin):
    """The text with one pin group taken from another view."""
    start, end = pin_block(text, pin)
    source_start, source_end = pin_block(source, pin)
    return text[:start] + source[source_start:source_end] + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view_dir")
    parser.add_argument("report_dir")
    parser.add_argument("output_dir")
    parser.add_argument("--top", default="rre")
    parser.add_argument("--test-views", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.output_dir, exist_ok=True)
    top = args.top

    with open(os.path.join(args.view_dir, f"{top}_slow_1p08V_125C.lib")) as handle:
        liberty = handle.read()
    with open(os.path.join(args.output_dir, "views_shifted_arc.lib"), "w") as handle:
        handle.write(shifted_arc(liberty, "out_data[0]", 0.10))
    with open(os.path.join(args.output_dir, "views_missing_arc.lib"), "w") as handle:
        handle.write(missing_arc(liberty, "fb_data[63]", "setup_rising"))

    # One path of the report with its arrival line garbled
    with open(os.path.join(args.report_dir, "views_slow.rpt")) as handle:
        report = handle.read()
    section = report.index("== input smp_data[0] max rise")
    line = report.index("data arrival time", section)
    line_start = report.rindex("\n", 0, line) + 1
    with open(os.path.join(args.output_dir, "views_unparsed.rpt"), "w") as handle:
        handle.write(report[:line_start] + "                         n/a   data arrival time\n"
                     + report[line:].split("\n", 1)[1])

    with open(os.path.join(args.view_dir, f"{top}_func.sdc")) as handle:
        constraints = handle.read()
    with open(os.path.join(args.output_dir, f"{top}_func.sdc"), "w") as handle:
        handle.write(constraints + "source /opt/signoff/sdc.tcl\n")

    # The test view without its hold arc of scan_en to axi_clk, and the functional view with the test view's
    # scan_en pin
    if args.test_views:
        with open(os.path.join(args.view_dir, f"{top}_test_slow_1p08V_125C.lib")) as handle:
            test_liberty = handle.read()
        with open(os.path.join(args.output_dir, "views_test_hold_missing.lib"), "w") as handle:
            handle.write(missing_arc(test_liberty, "scan_en", "hold_rising", "axi_clk"))
        with open(os.path.join(args.output_dir, "views_func_scan_arcs.lib"), "w") as handle:
            handle.write(moved_pin(liberty, test_liberty, "scan_en"))

    with open(os.path.join(args.view_dir, f"{top}.lef")) as handle:
        abstract = handle.read()
    pin = abstract.index("  PIN fb_data[0]\n")
    gate = re.compile(r"ANTENNAGATEAREA ([0-9.]+)").search(abstract, pin)
    with open(os.path.join(args.output_dir, "views_antenna_gate.lef"), "w") as handle:
        handle.write(abstract[:gate.start(1)] + f"{2 * float(gate.group(1)):.6f}" + abstract[gate.end(1):])

    # One north pin moved 10 um into the block
    pin = abstract.index("  PIN fb_valid\n")
    rect = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;").search(abstract, pin)
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    moved = f"RECT  {x0:g} {y0 - 10:g} {x1:g} {y1 - 10:g} ;"
    with open(os.path.join(args.output_dir, "views_pin_inside.lef"), "w") as handle:
        handle.write(abstract[:rect.start()] + moved + abstract[rect.end():])

    print(f"cases written to {args.output_dir}")


if __name__ == "__main__":
    main()
