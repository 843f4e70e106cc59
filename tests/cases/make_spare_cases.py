#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_spare_cases.py : small placed designs for spare_cells.py
# ----------------------------------------------------------------------------
"""Write a small DEF with the history banks, eight registers on one scan chain and six spare clusters whose
flops form a second chain, and one faulty copy of it for each spare-cell check. A further copy carries a metal-only
ECO on three spare cells, with lists of its used cells for --used.

The files are written beside this script. Run it again after changing it.
"""

import os

from make_floorplan_cases import BANKS, HISTORY, escape

HERE      = os.path.dirname(os.path.abspath(__file__))
DIE       = (1020480, 544320)
CORE      = (10080, 11340, 1010400, 532980)
REGISTER  = "sg13g2_sdfrbpq_1"
WIDTHS    = {"sg13g2_sdfrbp_1": 18240, "sg13g2_nand2_1": 1920, "sg13g2_nor2_1": 1920, "sg13g2_inv_1": 1440,
             "sg13g2_mux2_1": 4800, "sg13g2_a21o_1": 3360, "sg13g2_buf_4": 3840, "sg13g2_tielo": 1920,
             "sg13g2_tiehi": 1920, "sg13g2_xor2_1": 4320}

# Cluster rows and ties as the flow builds them
LOWER_ROW = [("flop_0", "sg13g2_sdfrbp_1"), ("nand2_0", "sg13g2_nand2_1"), ("nand2_1", "sg13g2_nand2_1"),
             ("nor2_0", "sg13g2_nor2_1"), ("nor2_1", "sg13g2_nor2_1"), ("inv_0", "sg13g2_inv_1"),
             ("inv_1", "sg13g2_inv_1"), ("tielo_0", "sg13g2_tielo"), ("tiehi_0", "sg13g2_tiehi")]
UPPER_ROW = [("flop_1", "sg13g2_sdfrbp_1"), ("mux2_0", "sg13g2_mux2_1"), ("a21o_0", "sg13g2_a21o_1"),
             ("buf_0", "sg13g2_buf_4"), ("tielo_1", "sg13g2_tielo"), ("tielo_2", "sg13g2_tielo")]
TIE_LOADS = {"tielo_0": [("nand2_0", "A"), ("nand2_0", "B"), ("nand2_1", "A"), ("nand2_1", "B"),
                         ("nor2_0", "A"), ("nor2_0", "B"), ("nor2_1", "A"), ("nor2_1", "B")],
             "tielo_1": [("inv_0", "A"), ("inv_1", "A"), ("mux2_0", "A0"), ("mux2_0", "A1"), ("mux2_0", "S"),
                         ("a21o_0", "A1"), ("a21o_0", "A2"), ("a21o_0", "B1")],
             "tielo_2": [("buf_0", "A"), ("flop_0", "D"), ("flop_1", "D")],
             "tiehi_0": [("flop_0", "RESET_B"), ("flop_1", "RESET_B")]}
TIE_PINS  = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}

# Centres in um: the first lies in the write and tap channel between the bank rows.
CLUSTERS  = [(440, 210), (200, 470), (650, 470), (950, 250), (900, 470), (950, 60)]
REGISTERS = [(350, 200), (450, 200), (550, 200), (950, 150), (950, 350), (150, 480), (300, 480), (700, 480)]

PINS      = [("clk", "INPUT", 505200, 544320), ("scan_en", "INPUT", 905280, 0),
             ("scan_in[0]", "INPUT", 925440, 0), ("scan_out[0]", "OUTPUT", 935520, 0),
             ("scan_in[1]", "INPUT", 945600, 0), ("scan_out[1]", "OUTPUT", 955680, 0)]

# ECO on the spare cells: an A21O of three register outputs, one of them through a spare inverter, feeds a spare
# flop cleared by the core reset, whose Q_N drives a register. The pins named here leave their ties. The A21O is the
# only one of the cluster in the channel, so the free gates of every kind no longer reach the registers beside it.
ECO_NETS  = {"reg_1_q":      [("spare_00_a21o_0", "A1")],
             "reg_2_q":      [("spare_00_a21o_0", "A2")],
             "reg_6_q":      [("spare_02_inv_0", "A")],
             "eco_inverted": [("spare_02_inv_0", "Y"), ("spare_00_a21o_0", "B1")],
             "eco_flag":     [("spare_00_a21o_0", "X"), ("spare_00_flop_0", "D")],
             "rst_n":        [("PIN", "rst_n"), ("spare_00_flop_0", "RESET_B")],
             "eco_flag_n":   [("spare_00_flop_0", "Q_N"), ("reg_3", "D")]}

# Each of these cells leaves its spare state by one pin alone: a gate input, a gate output, a flop's D, RESET_B,
# Q_N, or a Q that drives a register besides the next flop of its chain.
PARTIAL_NETS = {"reg_7_q":           [("spare_05_nand2_0", "A")],
                "partial_y":         [("spare_05_nand2_1", "Y"), ("reg_6", "D")],
                "reg_5_q":           [("spare_04_flop_1", "D")],
                "rst_n":             [("PIN", "rst_n"), ("spare_04_flop_0", "RESET_B")],
                "partial_q_n":       [("spare_05_flop_1", "Q_N"), ("reg_7", "D")],
                "spare_05_flop_0_q": [("reg_0", "D")]}
ECO_PIN   = ("rst_n", "INPUT", 965760, 0)

# Lists of used cells, the first matching its layout and each other with one fault
USED      = ["spare_00_a21o_0", "spare_02_inv_0", "spare_00_flop_0"]
USED_LISTS = {"spare_used.txt":          USED,
              "spare_used_unlisted.txt": USED[:2],
              "spare_used_idle.txt":     USED + ["spare_01_mux2_0"],
              "spare_used_idle_flop.txt": USED + ["spare_01_flop_0"],
              "spare_used_line.txt":     USED[:2] + [USED[2] + " # reset flag"],
              "spare_used_twice.txt":    USED + [USED[0]],
              "spare_used_unknown.txt":  USED + ["spare_09_nand2_0"],
              "spare_used_tie.txt":      USED + ["spare_00_tielo_0"],
              "spare_partial.txt":       ["spare_05_nand2_0", "spare_05_nand2_1", "spare_04_flop_1", "spare_04_flop_0",
                                          "spare_05_flop_1", "spare_05_flop_0"]}


def build(fault=None):
    clusters = list(CLUSTERS)
    registers = list(REGISTERS)
    eco = {"used": ECO_NETS, "partial": PARTIAL_NETS}.get(fault, {})
    pins = PINS + [ECO_PIN] if eco else PINS
    moved = {load for loads in eco.values() for load in loads if load[0].startswith("spare_")}
    status = {}
    if fault == "count":
        clusters = clusters[:4]
    if fault == "far":
        registers[-1] = (420, 500)
    if fault == "channel":
        clusters[0] = (440, 140)
    if fault == "placed":
        status["spare_05_buf_0"] = "PLACED"

    # Cells of each cluster on two rows about its centre
    cells = []
    for index, (x, y) in enumerate(clusters):
        for row, members in ((-1, LOWER_ROW), (0, UPPER_ROW)):
            left = x * 1000 - sum(WIDTHS[master] for _, master in members) // 2
            for role, master in members:
                if fault == "mix" and index == 2 and role == "mux2_0":
                    role, master = "xor2_0", "sg13g2_xor2_1"
                cells.append((f"spare_{index:02d}_{role}", master, left, y * 1000 + row * 3780))
                left += WIDTHS[master]
    flops = [f"reg_{index}" for index in range(len(registers))]
    spare_flops = [f"spare_{index:02d}_flop_{k}" for index in range(len(clusters)) for k in (0, 1)]
    if fault == "flop":
        spare_flops.remove("spare_05_flop_1")

    lines = ["# Written by make_spare_cases.py; do not edit.",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN rre12 ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;",
             f"ROW ROW_0 CoreSite {CORE[0]} {CORE[1]} N DO 2084 BY 1 STEP 480 0 ;",
             f"ROW ROW_1 CoreSite {CORE[0]} {CORE[3] - 3780} FS DO 2084 BY 1 STEP 480 0 ;"]

    components = [f"    - {escape(name)} {HISTORY} + FIXED ( {x} {y} ) {orient} ;" for name, x, y, orient in BANKS]
    components += [f"    - {name} {REGISTER} + PLACED ( {x * 1000} {y * 1000} ) N ;"
                   for name, (x, y) in zip(flops, registers)]
    components += [f"    - {name} {master} + {status.get(name, 'FIXED')} ( {x} {y} ) N ;"
                   for name, master, x, y in cells]
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]

    lines.append(f"PINS {len(pins)} ;")
    for name, direction, x, y in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( {x} {y} ) N ;")
    lines.append("END PINS")

    nets = {"clk": ["( PIN clk )"] + [f"( {name} CLK )" for name in flops],
            "scan_en": ["( PIN scan_en )"] + [f"( {name} SCE )" for name in flops]}
    for chain, members in enumerate((flops, spare_flops)):
        nets[f"scan_in[{chain}]"] = [f"( PIN scan_in[{chain}] )", f"( {members[0]} SCD )"]
        for first, second in zip(members, members[1:]):
            nets[f"{first}_q"] = [f"( {first} Q )", f"( {second} SCD )"]
        nets[f"{members[-1]}_q"] = [f"( {members[-1]} Q )", f"( PIN scan_out[{chain}] )"]
    present = {name for name, *_ in cells}
    for index in range(len(clusters)):
        prefix = f"spare_{index:02d}"
        for role in ("flop_0", "flop_1"):
            clock = "clk"
            if fault == "flop" and index == 4 and role == "flop_0":
                clock = f"{prefix}_tielo_2_net"
            nets.setdefault(clock, []).append(f"( {prefix}_{role} CLK )")
            nets["scan_en"].append(f"( {prefix}_{role} SCE )")
        for tie, loads in TIE_LOADS.items():
            master = "sg13g2_tiehi" if tie.startswith("tiehi") else "sg13g2_tielo"
            if fault == "ties" and index == 1:
                loads = [load for load in loads if load != ("inv_0", "A")]
                if tie == "tielo_0":
                    loads = loads + [("inv_0", "A")]
            net = nets.setdefault(f"{prefix}_{tie}_net", [])
            net.insert(0, f"( {prefix}_{tie} {TIE_PINS[master]} )")
            net += [f"( {prefix}_{role} {pin} )" for role, pin in loads
                    if f"{prefix}_{role}" in present and (f"{prefix}_{role}", pin) not in moved]
    if fault == "output":
        nets["reg_3_d"] = ["( spare_03_nand2_0 Y )", "( reg_3 D )"]
    for name, loads in eco.items():
        nets.setdefault(name, []).extend(f"( {inst} {pin} )" for inst, pin in loads)

    lines.append(f"NETS {len(nets)} ;")
    for name, connections in nets.items():
        lines.append(f"    - {name}")
        for start in range(0, len(connections), 6):
            lines.append("      " + " ".join(connections[start:start + 6]))
        lines.append("      + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def main():
    cases = {"spare_good.def": None,
             "spare_mix.def": "mix",
             "spare_count.def": "count",
             "spare_far.def": "far",
             "spare_channel.def": "channel",
             "spare_ties.def": "ties",
             "spare_output.def": "output",
             "spare_placed.def": "placed",
             "spare_flop.def": "flop",
             "spare_used.def": "used",
             "spare_partial.def": "partial"}
    for name, fault in cases.items():
        with open(os.path.join(HERE, name), "w") as handle:
            handle.write(build(fault))
    for name, cells in USED_LISTS.items():
        with open(os.path.join(HERE, name), "w") as handle:
            handle.write("# Written by make_spare_cases.py; do not edit.\n\n" + "\n".join(cells) + "\n")


if __name__ == "__main__":
    main()
