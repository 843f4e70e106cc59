#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pipeline_latency.py : register stages from the stepper to the output
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scan_flush

LIMIT_CYCLES     = 16
STEPPER_STATE    = r"^u_stepper\.g_bank\[\d+\]\."
OUTPUT_DATA      = r"^u_sum\.out_data_s8\[\d+\]"
FRAME_VALID      = r"^u_sequencer\.valid_s0\$"
OUTPUT_VALID     = r"^u_sum\.out_valid_s8\$"

FLOP             = re.compile(r"^sg13g2_(s?e?df|dl[hl])\w+$")
MEMORY           = re.compile(r"^RM_IHPSG13_\w+$")
CLOCK_GATE       = re.compile(r"^sg13g2_slgcp_\d+$")
FLOP_DATA        = ("D",)
MEMORY_SKIPPED   = re.compile(r"(CLK|DLY|BIST)")


class CheckError(Exception):
    pass


# ============================================================================
# Register graph
# ============================================================================

def register_graph(netlist):
    """Return the sequential elements and, for each, the set of elements that feed its data inputs."""
    nodes = []
    bit_of = {}
    for name, (cell, _) in sorted(netlist.cells.items()):
        if FLOP.match(cell) or MEMORY.match(cell):
            bit_of[name] = len(nodes)
            nodes.append(name)

    # Support of each net: the sequential elements behind it through logic, as a bit set.
    support = {}

    def net_support(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in support:
                stack.pop()
                continue
            driver = netlist.drivers.get(net)
            if driver is None:
                support[net] = 0
                stack.pop()
                continue
            name, pin = driver
            if name is None:
                inputs = [pin]
            else:
                cell, pins = netlist.cells[name]
                if name in bit_of:
                    support[net] = 1 << bit_of[name]
                    stack.pop()
                    continue
                if CLOCK_GATE.match(cell):
                    raise CheckError(f"the clock gate {name} drives data net {net}")
                outputs = scan_flush.standard_outputs(cell)
                inputs = [each for input_pin, nets in pins.items() if input_pin not in outputs for each in nets]
            pending = [each for each in inputs if each not in support]
            if pending:
                if len(stack) > 4 * len(netlist.cells):
                    raise CheckError(f"a combinational loop through net {net}")
                stack.extend(pending)
                continue
            value = 0
            for each in inputs:
                value |= support[each]
            support[net] = value
            stack.pop()
        return support[start]

    feeders = []
    for name in nodes:
        cell, pins = netlist.cells[name]
        value = 0
        for pin, nets in pins.items():
            if pin in scan_flush.standard_outputs(cell):
                continue
            if FLOP.match(cell) and pin not in FLOP_DATA:
                continue
            if MEMORY.match(cell) and MEMORY_SKIPPED.search(pin):
                continue
            for net in nets:
                value |= net_support(net)
        feeders.append(value)
    return nodes, feeders


def bits(value):
    while value:
        low = value & -value
        yield low.bit_length() - 1
        value ^= low


def stages(nodes, feeders, starts, ends):
    """Shortest and longest register-stage count from any start to each end.

    An element that feeds itself holds state across cycles (an accumulator, a counter, a register with an enable) and
    is no stage of the pipeline, so paths through such elements are left out, apart from the starts and ends.
    """
    holding = {index for index in range(len(nodes)) if feeders[index] >> index & 1}
    successors = [[] for _ in nodes]
    for index, value in enumerate(feeders):
        for source in bits(value):
            if source != index:
                successors[source].append(index)

    # Elements reachable from the starts without passing a holding element
    start_set = set(starts)
    end_set = set(ends)
    reach = set(starts)
    frontier = list(starts)
    while frontier:
        following = []
        for node in frontier:
            if node in holding and node not in start_set:
                continue
            if node in end_set and node not in start_set:
                continue
            for successor in successors[node]:
                if successor not in reach:
                    reach.add(successor)
                    following.append(successor)
        frontier = following

    # Longest and shortest distances over the acyclic part, in topological order
    inner = {node for node in reach if node not in holding or node in start_set or node in end_set}
    indegree = {node: 0 for node in inner}
    edges = {node: [] for node in inner}
    for node in inner:
        if node in end_set and node not in start_set:
            continue
        if node in holding and node not in start_set:
            continue
        for successor in successors[node]:
            if successor in inner and successor not in start_set:
                edges[node].append(successor)
                indegree[successor] += 1
    shortest = {node: 0 for node in start_set}
    longest = {node: 0 for node in start_set}
    queue = [node for node in inner if indegree[node] == 0]
    ordered = 0
    while queue:
        node = queue.pop()
        ordered += 1
        for successor in edges[node]:
            if node in longest:
                longest[successor] = max(longest.get(successor, 0), longest[node] + 1)
                shortest[successor] = min(shortest.get(successor, 1 << 30), shortest[node] + 1)
            indegree[successor] -= 1
            if indegree[successor] == 0:
                queue.append(successor)
    if ordered != len(inner):
        raise CheckError(f"{len(inner) - ordered} pipeline elements lie on a loop without a holding register")
    return {node: (shortest.get(node), longest.get(node)) for node in ends}


# ============================================================================
# Main
# ============================================================================

def select(nodes, pattern, what):
    expression = re.compile(pattern)
    chosen = [index for index, name in enumerate(nodes) if expression.search(name)]
    if not chosen:
        raise CheckError(f"no register matches {what} ({pattern})")
    return chosen


def measure(nodes, feeders, start_pattern, end_pattern, what):
    starts = select(nodes, start_pattern, f"the start of the {what} path")
    ends = select(nodes, end_pattern, f"the end of the {what} path")
    found = stages(nodes, feeders, starts, ends)
    unreached = [nodes[node] for node, (low, _) in found.items() if low is None]
    if unreached:
        raise CheckError(f"{len(unreached)} {what} end registers are not reached from the start, first {unreached[0]}")
    low = min(value[0] for value in found.values())
    high = max(value[1] for value in found.values())
    return len(starts), len(ends), low, high


def main():
    parser = argparse.ArgumentParser(description="Count register stages of the sample pipeline in a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("output", nargs="?", default="build/checks")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.output, exist_ok=True)
    lines = [f"pipeline_latency netlist {args.netlist}"]
    failures = []
    try:
        if not os.path.isfile(args.netlist):
            raise CheckError(f"no netlist {args.netlist}")
        netlist = scan_flush.Netlist(args.netlist)
        netlist.index(scan_flush.standard_outputs)
        nodes, feeders = register_graph(netlist)
        data = measure(nodes, feeders, STEPPER_STATE, OUTPUT_DATA, "data")
        valid = measure(nodes, feeders, FRAME_VALID, OUTPUT_VALID, "valid")
        lines.append(f"{'path':<8} {'starts':>7} {'ends':>5} {'shortest':>9} {'longest':>8}")
        lines.append(f"{'data':<8} {data[0]:>7} {data[1]:>5} {data[2]:>9} {data[3]:>8}")
        lines.append(f"{'valid':<8} {valid[0]:>7} {valid[1]:>5} {valid[2]:>9} {valid[3]:>8}")
        latency = data[3]
        lines.append(f"pipeline_latency_cycles {latency}")
        if latency > LIMIT_CYCLES:
            failures.append(f"the data path takes {latency} register stages, over the limit of {LIMIT_CYCLES}")
        if valid[2] != valid[3] or valid[3] != latency:
            failures.append(f"out_valid follows the frame's S1 valid by {valid[2]} to {valid[3]} stages, "
                            f"the data by {latency}")
    except (CheckError, scan_flush.CheckError) as error:
        failures.append(f"cannot run: {error}")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"pipeline_latency {'FAIL' if failures else 'PASS'} in {time.time() - started:.1f} s")
    with open(os.path.join(args.output, "pipeline_latency.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
