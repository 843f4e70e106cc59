#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_floorplan_cases.py : small placed designs for check_floorplan.py
# ----------------------------------------------------------------------------
"""Write a small DEF with the block's outline, macros, pins and ten one-to-two
flop scan chains, and one faulty copy of it for each check that it exercises.
The routed copies add wires, a hold cell and two inverters on scan links, an
antenna diode and a fill cell, as the router and its repair leave them.

The files are written beside this script. Run it again after changing it.
"""

import os

HERE      = os.path.dirname(os.path.abspath(__file__))
DIE       = (1635228, 1168020)
OLD_DIE   = (1625280, 1168020)
CORE      = (10080, 11340, 1615200, 1156680)
HISTORY   = "RM_IHPSG13_2P_256x16_c2_bm_bist"
PARAM     = "RM_IHPSG13_1P_256x32_c2_bm_bist"
FLOP      = "sg13g2_sdfrbpq_1"
ARRAY_VIA = "via4_5_2200_440_1_5_410_410"
BANKS     = [("g_history[0].u_bank.u_sram", 10080, 11340, "FS"),
             ("g_history[1].u_bank.u_sram", 450240, 11340, "FS"),
             ("g_history[2].u_bank.u_sram", 10080, 273380, "N"),
             ("g_history[3].u_bank.u_sram", 450240, 273380, "N")]
PARAMS    = [("u_param.u_sram", 10080, 1037900, "N")]
HISTORY_BIST = ([f"{p}_BIST_{s}" for p in "AB" for s in ("CLK", "EN", "MEN", "WEN", "REN")]
                + [f"{p}_BIST_ADDR[{i}]" for p in "AB" for i in range(8)]
                + [f"{p}_BIST_{s}[{i}]" for p in "AB" for s in ("DIN", "BM") for i in range(16)])
PARAM_BIST = ([f"A_BIST_{s}" for s in ("CLK", "EN", "MEN", "WEN", "REN")]
              + [f"A_BIST_ADDR[{i}]" for i in range(8)]
              + [f"A_BIST_{s}[{i}]" for s in ("DIN", "BM") for i in range(32)])

# Pins: name, direction, layer, x, y
PINS = [("clk", "INPUT", "Metal2", 810480, 1167660),
        ("rst_n", "INPUT", "Metal2", 815280, 1167660),
        ("smp_valid", "INPUT", "Metal3", 360, 200000),
        ("smp_ready", "OUTPUT", "Metal3", 360, 220000),
        ("out_valid", "OUTPUT", "Metal3", 1634868, 300000),
        ("fb_valid", "INPUT", "Metal2", 440160, 1167660),
        ("fb_ready", "OUTPUT", "Metal2", 460320, 1167660),
        ("axi_clk", "INPUT", "Metal2", 830400, 1167660),
        ("s_axi_awvalid", "INPUT", "Metal2", 840480, 1167660),
        ("scan_en", "INPUT", "Metal2", 895200, 360)]
PINS += [(f"scan_in[{i}]", "INPUT", "Metal2", 905280 + 20160 * i, 360) for i in range(10)]
PINS += [(f"scan_out[{i}]", "OUTPUT", "Metal2", 915360 + 20160 * i, 360) for i in range(10)]


def flops():
    """Two flops for each core chain and one for the AXI chain; chain 8 holds a synchronizer."""
    cells = {}
    for chain in range(9):
        for step in range(2):
            cells[f"core_{chain}_{step}"] = (1000080 + 40320 * step, 500000 + 18900 * chain, "clk")
    cells["axi_0_0"] = (1200000, 700000, "axi_clk")
    return cells


def routes(connections, places, pin_places):
    """Metal3 and Metal2 wires through the cells and pins of a net, with Via1 at every cell."""
    points = []
    for connection in connections:
        inst, pin = connection[1:-1].split()
        if inst == "PIN":
            points.append(pin_places[pin] + (False,))
        elif inst in places:
            x, y = places[inst]
            points.append((x + 480, y + 1890, True))
    if len(points) < 2:
        return []
    wires = []
    for (ax, ay, _), (bx, by, _) in zip(points, points[1:]):
        wires.append(f"Metal2 ( {ax} {ay} ) Via2_YX")
        if ax != bx:
            wires.append(f"Metal3 ( {ax} {ay} ) ( {bx} * )")
        if ay != by:
            wires.append(f"Metal2 ( {bx} {ay} ) ( * {by} )")
        wires.append(f"Metal2 ( {bx} {ay} ) Via2_YX")
    wires += [f"Metal1 ( {x} {y} ) Via1_YY" for x, y, cell in points if cell]
    return wires


def build(fault=None, routed=False):
    cells = flops()
    chains = [[f"core_{c}_0", f"core_{c}_1"] for c in range(9)] + [["axi_0_0"]]
    pins = list(PINS)
    banks = list(BANKS)
    extra = []
    special_top = "TopMetal1"
    die = DIE

    if fault == "rotated_bank":
        banks[0] = banks[0][:3] + ("N",)
    if fault == "pin_side":
        pins = [("smp_valid", "INPUT", "Metal2", 600000, 1167660) if p[0] == "smp_valid" else p for p in pins]
    if fault == "chain_end":
        chains[8] = [f"core_8_1", f"core_8_0"]
    if fault == "halo":
        extra.append(("stray_cell", "sg13g2_buf_1", 200000, 150000))
    if fault == "top_metal2":
        special_top = "TopMetal2"
    if fault == "die_ratio":
        die = OLD_DIE
        pins = [p[:3] + (OLD_DIE[0] - 360, p[4]) if p[0] == "out_valid" else p for p in pins]

    lines = ["# Written by make_floorplan_cases.py; do not edit.",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN rre ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;",
             f"ROW ROW_0 CoreSite {CORE[0]} {CORE[1]} N DO 3344 BY 1 STEP 480 0 ;",
             f"ROW ROW_1 CoreSite {CORE[0]} {CORE[3] - 3780} FS DO 3344 BY 1 STEP 480 0 ;"]

    components = []
    for name, x, y, orient in banks:
        components.append(f"    - {escape(name)} {HISTORY} + FIXED ( {x} {y} ) {orient} ;")
    for name, x, y, orient in PARAMS:
        components.append(f"    - {escape(name)} {PARAM} + FIXED ( {x} {y} ) {orient} ;")
    for name, (x, y, _) in cells.items():
        components.append(f"    - {name} {FLOP} + PLACED ( {x} {y} ) N ;")
    components.append("    - tie_low sg13g2_tielo + PLACED ( 1100160 400000 ) N ;")
    components.append("    - tie_high sg13g2_tiehi + PLACED ( 1100160 403780 ) N ;")
    if routed:
        extra += [("hold_2", "sg13g2_dlygate4sd3_1", 1060000, 537800),
                  ("invert_6_0", "sg13g2_inv_1", 1060000, 613400),
                  ("invert_6_1", "sg13g2_inv_1", 1062400, 613400),
                  ("antenna_4", "sg13g2_antennanp", 1060000, 575600),
                  ("fill_0", "sg13g2_fill_2", 1100160, 407560)]
    for name, master, x, y in extra:
        components.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
    if routed:
        lines += ["VIAS 1 ;",
                  f"    - {ARRAY_VIA} + VIARULE via4Array + CUTSIZE 190 190 + LAYERS Metal4 Via4 Metal5"
                  " + CUTSPACING 220 220 + ENCLOSURE 5 50 50 5 + ROWCOL 1 5 ;",
                  "END VIAS"]
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]

    pin_lines = []
    for name, direction, layer, x, y in pins:
        pin_lines.append(f"    - {escape(name)} + NET {escape(name)} + DIRECTION {direction} + USE SIGNAL")
        pin_lines.append(f"      + PORT + LAYER {layer} ( -100 -360 ) ( 100 360 ) + FIXED ( {x} {y} ) N ;")
    pin_lines.append("    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER")
    pin_lines.append("      + PORT + LAYER TopMetal1 ( -1100 -572670 ) ( 1100 572670 ) + FIXED ( 23680 584010 ) N ;")
    pin_lines.append("    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND")
    pin_lines.append("      + PORT + LAYER TopMetal1 ( -1100 -572670 ) ( 1100 572670 ) + FIXED ( 61480 584010 ) N ;")
    lines += [f"PINS {len(pins) + 2} ;"] + pin_lines + ["END PINS"]

    nets = {}
    nets["clk"] = ["( PIN clk )"] + [f"( {n} CLK )" for n, c in cells.items() if c[2] == "clk"]
    nets["axi_clk"] = ["( PIN axi_clk )"] + [f"( {n} CLK )" for n, c in cells.items() if c[2] == "axi_clk"]
    nets["scan_en"] = ["( PIN scan_en )"] + [f"( {n} SCE )" for n in cells]
    for index, members in enumerate(chains):
        nets[f"scan_in[{index}]"] = [f"( PIN scan_in[{index}] )", f"( {members[0]} SCD )"]
        for first, second in zip(members, members[1:]):
            nets[f"{first}_q"] = [f"( {first} Q )", f"( {second} SCD )"]
        nets[f"{members[-1]}_q"] = [f"( {members[-1]} Q )", f"( PIN scan_out[{index}] )"]

    # The first stage of chain 8 samples the AXI flop, and its second stage follows it.
    nets["axi_0_0_q"].append("( core_8_0 D )")
    nets.setdefault("core_8_0_q", ["( core_8_0 Q )"]).append("( core_8_1 D )")

    # Hold repair on chain 2, an inverter pair on chain 6 and a diode on chain 4
    if routed:
        nets["core_2_0_q"] = ["( core_2_0 Q )", "( hold_2 A )"]
        nets["hold_2_x"] = ["( hold_2 X )", "( core_2_1 SCD )"]
        nets["core_6_0_q"] = ["( core_6_0 Q )", "( invert_6_0 A )"]
        nets["invert_6_0_y"] = ["( invert_6_0 Y )", "( invert_6_1 A )"]
        nets["invert_6_1_y"] = ["( invert_6_1 Y )", "( core_6_1 SCD )"]
        nets["core_4_0_q"].append("( antenna_4 A )")
    if fault == "chain_split":
        nets["hold_2_x"] = ["( hold_2 X )"]
        nets["core_2_1_scd"] = ["( core_2_1 SCD )"]

    low = ["( tie_low L_LO )"]
    high = ["( tie_high L_HI )"]
    for name, *_ in banks:
        low += [f"( {escape(name)} {pin} )" for pin in HISTORY_BIST]
        high += [f"( {escape(name)} A_DLY )", f"( {escape(name)} B_DLY )"]
    for name, *_ in PARAMS:
        low += [f"( {escape(name)} {pin} )" for pin in PARAM_BIST]
        high += [f"( {escape(name)} A_DLY )"]
    nets["tie_low_net"] = low
    nets["tie_high_net"] = high
    for name in ("smp_valid", "smp_ready", "out_valid", "fb_valid", "fb_ready", "rst_n", "s_axi_awvalid"):
        nets[name] = [f"( PIN {name} )"]

    wiring = {}
    if routed:
        places = {name: (x, y) for name, (x, y, _) in cells.items()}
        places.update({"tie_low": (1100160, 400000), "tie_high": (1100160, 403780)})
        places.update({name: (x, y) for name, _, x, y in extra})
        pin_places = {name: (x, y) for name, _, _, x, y in pins}
        wiring = {name: routes(connections, places, pin_places) for name, connections in nets.items()}

        # A Metal4 and Metal5 spur on clk through the DEF's own via, and a Metal1 patch at a flop pin
        x, y = pin_places["clk"]
        wiring["clk"] += [f"Metal3 ( {x} {y - 20000} ) Via3_XY",
                          f"Metal4 TAPER ( {x} {y - 20000} ) ( * {y - 40000} )",
                          f"Metal4 ( {x} {y - 40000} ) {ARRAY_VIA}",
                          f"Metal5 ( {x} {y - 40000} ) ( {x + 40000} * )"]
        x, y = places["core_0_0"]
        wiring["core_0_0_q"].append(f"Metal1 ( {x + 480} {y + 1890} ) RECT ( -100 -300 100 300 )")

    if fault == "signal_top_metal2":
        x, y = pin_places["scan_en"]
        wiring["scan_en"] += [f"TopMetal2 ( {x} {y + 50000} ) ( {x + 50000} * )",
                              f"TopMetal1 ( {x} {y + 50000} ) TopVia2EWNS"]
    if fault == "metal1_wire":
        (ax, ay), (bx, _) = places["core_5_0"], places["core_5_1"]
        wiring["core_5_0_q"] = [f"Metal1 ( {ax + 480} {ay + 1890} ) ( {bx + 480} * )",
                                f"Metal1 ( {ax + 480} {ay + 1890} ) Via1_YY",
                                f"Metal1 ( {bx + 480} {ay + 1890} ) Via1_YY"]

    lines.append(f"NETS {len(nets)} ;")
    for name, connections in nets.items():
        lines.append(f"    - {escape(name)}")
        for start in range(0, len(connections), 6):
            lines.append("      " + " ".join(connections[start:start + 6]))
        wires = wiring.get(name)
        if not wires:
            lines.append("      + USE SIGNAL ;")
            continue
        lines.append("      + USE SIGNAL")
        lines += [f"      + ROUTED {wires[0]}"] + [f"      NEW {wire}" for wire in wires[1:]]
        lines[-1] += " ;"
    lines.append("END NETS")

    special = []
    for net, offset in (("VDD", 23680), ("VSS", 61480)):
        wires = [f"      + ROUTED {special_top} 2200 + SHAPE STRIPE ( {offset} {CORE[1]} ) ( {offset} {CORE[3]} )"]
        for name, x, y, orient in banks + PARAMS:
            width = 419950 if name.startswith("g_history") else 416640
            strap_y = y + (40000 if net == "VDD" else 60000)
            wires.append(f"      NEW Metal5 2000 + SHAPE STRIPE ( {x + 6000} {strap_y} ) ( {x + width - 6000} {strap_y} )")
        special.append(f"    - {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}")
        special += wires
        special[-1] += " ;"
    lines += ["SPECIALNETS 2 ;"] + special + ["END SPECIALNETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]") if "." in name else name


def main():
    cases = {"floorplan_good.def": (None, False),
             "floorplan_rotated_bank.def": ("rotated_bank", False),
             "floorplan_pin_side.def": ("pin_side", False),
             "floorplan_chain_end.def": ("chain_end", False),
             "floorplan_halo.def": ("halo", False),
             "floorplan_top_metal2.def": ("top_metal2", False),
             "floorplan_die_ratio.def": ("die_ratio", False),
             "floorplan_routed.def": (None, True),
             "floorplan_routed_topmetal2.def": ("signal_top_metal2", True),
             "floorplan_routed_metal1.def": ("metal1_wire", True),
             "floorplan_routed_split.def": ("chain_split", True)}
    for name, (fault, routed) in cases.items():
        with open(os.path.join(HERE, name), "w") as handle:
            handle.write(build(fault, routed))


if __name__ == "__main__":
    main()
