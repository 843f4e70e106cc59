#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_chain_order_cases.py : eleven-chain designs for check_floorplan.py
# ----------------------------------------------------------------------------
"""Add an eleventh chain to the small placed design of make_floorplan_cases.py. The added chain holds a flop
and a spare-like flop whose data and reset are tied. In the good copy it is a clk chain at index 9 and the
axi_clk chain moves to index 10. In the faulty copy it is appended at index 10, after the axi_clk chain.

The files are written beside this script. Run it again after changing it.
"""

import os
import re

from make_floorplan_cases import build

HERE = os.path.dirname(os.path.abspath(__file__))


def insert_after(text, anchor, lines):
    assert text.count(anchor) == 1, anchor
    return text.replace(anchor, anchor + "".join(line + "\n" for line in lines))


def recount(text, section, added):
    match = re.search(rf"^{section} (\d+) ;$", text, re.M)
    return text[:match.start(1)] + str(int(match.group(1)) + added) + text[match.end(1):]


def eleven_chains(axi_last):
    text = build()
    text = insert_after(text, "COMPONENTS 26 ;\n",
                        ["    - core_9_0 sg13g2_sdfrbpq_1 + PLACED ( 1000080 670100 ) N ;",
                         "    - core_9_1 sg13g2_sdfrbp_1 + PLACED ( 1040400 670100 ) N ;"])
    text = insert_after(text, "END COMPONENTS\nPINS 32 ;\n",
                        ["    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL",
                         "      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 1106880 360 ) N ;",
                         "    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL",
                         "      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 1116960 360 ) N ;"])
    text = insert_after(text, "\n    - clk\n", ["      ( core_9_0 CLK ) ( core_9_1 CLK )"])
    text = insert_after(text, "\n    - scan_en\n", ["      ( core_9_0 SCE ) ( core_9_1 SCE )"])
    text = insert_after(text, "\n    - tie_low_net\n", ["      ( core_9_1 D )"])
    text = insert_after(text, "\n    - tie_high_net\n", ["      ( core_9_1 RESET_B )"])
    text = insert_after(text, "END PINS\nNETS 41 ;\n",
                        ["    - scan_in[10]", "      ( PIN scan_in[10] ) ( core_9_0 SCD )", "      + USE SIGNAL ;",
                         "    - core_9_0_q", "      ( core_9_0 Q ) ( core_9_1 SCD )", "      + USE SIGNAL ;",
                         "    - core_9_1_q", "      ( core_9_1 Q ) ( PIN scan_out[10] )", "      + USE SIGNAL ;"])
    text = recount(recount(recount(text, "COMPONENTS", 2), "PINS", 2), "NETS", 3)

    # The ports of chains 9 and 10 trade names, so that the axi_clk chain comes last.
    if axi_last:
        text = re.sub(r"scan_(in|out)\[(9|10)\]", lambda m: f"scan_{m.group(1)}[{19 - int(m.group(2))}]", text)
    return text.replace("make_floorplan_cases.py", "make_chain_order_cases.py")


def main():
    for name, axi_last in (("floorplan_eleven_chains.def", True), ("floorplan_chain_order.def", False)):
        with open(os.path.join(HERE, name), "w") as handle:
            handle.write(eleven_chains(axi_last))


if __name__ == "__main__":
    main()
