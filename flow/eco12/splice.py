#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# splice.py : branches joined to their tapped nets in the routed DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys

JOIN_VIA = "Via2_YX"


def fail(message):
    sys.exit(f"splice: {message}")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"END {name}", start)
    return start, end


def blocks(body):
    """The header line of a section and its items, each starting with '    - '."""
    parts = body.split("\n    - ")
    return parts[0], ["    - " + part for part in parts[1:]]


def item_name(block):
    return block[len("    - "):].split(None, 1)[0]


def main():
    parser = argparse.ArgumentParser(description="join the routed branches to their tapped nets")
    parser.add_argument("routed", help="DEF of the route stage, with branch nets and join pins")
    parser.add_argument("joins", help="join list of the plan: net, host layer, x, y, via")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.routed).read()
    joins = []
    for line in open(arguments.joins):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or fields[4] != JOIN_VIA:
            fail(f"unreadable join line: {line.strip()}")
        joins.append((fields[0], fields[1], int(fields[2]), int(fields[3])))

    # Join pins leave the pin list.
    start, end = section(text, "PINS")
    header, items = blocks(text[start:end])
    kept = [item for item in items if not item_name(item).startswith("eco_join_")]
    if len(items) - len(kept) != len(joins):
        fail(f"{len(items) - len(kept)} join pins for {len(joins)} joins")
    kept[-1] = kept[-1].rstrip("\n") + "\n"
    header = re.sub(r"PINS \d+ ;", f"PINS {len(kept)} ;", header)
    text = text[:start] + header + "\n" + "\n".join(item.rstrip("\n") for item in kept) + "\n" + text[end:]

    # Each branch's pins and wires go to its tapped net, with the via that joins it to the released wire.
    start, end = section(text, "NETS")
    header, items = blocks(text[start:end])
    by_name = {item_name(item): index for index, item in enumerate(items)}
    removed = set()
    for index, (net, host, x, y) in enumerate(joins):
        branch_name = f"eco_branch_{index}"
        if branch_name not in by_name:
            fail(f"no branch {branch_name}")
        target = escaped(net)
        if target not in by_name:
            fail(f"no net {net}")
        branch = items[by_name[branch_name]].rstrip().rstrip(";").rstrip()
        head, _, routing = branch.partition("+ USE SIGNAL")
        pins = [pin for pin in re.findall(r"\(\s*[^()]+?\s*\)", head) if not pin.startswith("( PIN eco_join_")]
        if f"( PIN eco_join_{index} )" not in head:
            fail(f"{branch_name} does not reach its join pin")
        if not pins:
            fail(f"{branch_name} has no cell pin")
        routing = routing.strip()
        if not routing.startswith("+ ROUTED"):
            fail(f"{branch_name} is not routed")
        routing = "NEW" + routing[len("+ ROUTED"):]
        via = f"NEW Metal2 ( {x} {y} ) {JOIN_VIA}"

        released = items[by_name[target]].rstrip()
        if not released.endswith(";"):
            fail(f"net {net} has no end")
        net_head, _, net_routing = released[:-1].rstrip().partition("+ USE SIGNAL")
        if not net_routing.strip():
            fail(f"net {net} has no wires to join")
        net_head = net_head.rstrip() + " " + " ".join(pins) + " "
        joined = f"{net_head}+ USE SIGNAL{net_routing.rstrip()}\n      {via}\n      {routing} ;\n"
        items[by_name[target]] = joined
        removed.add(by_name[branch_name])

    items = [item for index, item in enumerate(items) if index not in removed]
    header = re.sub(r"NETS \d+ ;", f"NETS {len(items)} ;", header)
    text = text[:start] + header + "\n" + "\n".join(item.rstrip("\n") for item in items) + "\n" + text[end:]
    if "eco_join_" in text or "eco_branch_" in text:
        fail("a join pin or branch is left")
    with open(arguments.output, "w") as out:
        out.write(text)
    print(f"splice: {len(joins)} branches joined, {len(items)} nets")


if __name__ == "__main__":
    main()
