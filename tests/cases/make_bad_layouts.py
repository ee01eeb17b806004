#!/usr/bin/env python3
"""Write the small bad layouts that the layout checks must reject.

Layout files (DEF, GDS, LEF) are built, never committed, so the failing
inputs of the floorplan, layout and view checks are written by this script
into a build folder when a check needs them:

  floorplan_west_lane.def  a lane output (out_valid[0]) on the west edge
  floorplan_far_spares.def standard cells out of reach of every spare group
  layout_short_chain.def   16 scan chains of 10 flops, chain 7 one flop short
  layout_sync_end.def      16 balanced scan chains of 10 flops, chain 0 ending
                           on the first stage of the reset synchronizer
  views_moved_pin.lef      a LEF whose in_valid lies 0.5 um above its GDS pin
  views_moved_pin.gds.txt  the GDS of the same block, in GDSII text form
  views_moved_pin.pins     the pin order of the same block

Usage: make_bad_layouts.py OUT_DIR
"""

import os
import sys

DEF_HEAD = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN katsura_siso ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( {w} {h} ) ;
"""


def west_lane():
    """Two lane pins, one of them on the west edge."""
    pins = [
        ("clk", "INPUT", 300, 30000, "E"),
        ("in_valid", "INPUT", 300, 935000, "E"),
        ("out_valid[0]", "OUTPUT", 300, 1500000, "E"),
        ("out_valid[1]", "OUTPUT", 3739700, 1100000, "W"),
    ]
    text = DEF_HEAD.format(w=3740000, h=1870000)
    text += f"PINS {len(pins)} ;\n"
    for name, direction, x, y, orient in pins:
        text += (f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                 "      + PORT\n"
                 "        + LAYER Metal3 ( -300 -100 ) ( 300 100 )\n"
                 f"        + PLACED ( {x} {y} ) {orient} ;\n")
    return text + "END PINS\nEND DESIGN\n"


def far_spares():
    """Two spare groups in the southwest, and cells far from both."""
    group = [("sg13g2_tiehi", 0), ("sg13g2_tielo", 1920), ("sg13g2_sdfrbpq_1", 3840),
             ("sg13g2_nand2_1", 20640), ("sg13g2_nand2_1", 22560), ("sg13g2_nor2_1", 24480),
             ("sg13g2_nor2_1", 26400), ("sg13g2_inv_1", 28320), ("sg13g2_inv_1", 29760),
             ("sg13g2_mux2_1", 31200)]
    rows = []
    for g, x0 in enumerate((200160, 400320)):
        for i, (master, dx) in enumerate(group):
            rows.append((f"spare_{g}_{i}", master, x0 + dx, 200340))
    for i, (x, y) in enumerate(((250080, 400680), (1600320, 801360), (2999520, 1399860), (2999520, 200340))):
        rows.append((f"cell_{i}", "sg13g2_dfrbp_2", x, y))
    text = DEF_HEAD.format(w=3200000, h=1600000)
    text += f"COMPONENTS {len(rows)} ;\n"
    for name, master, x, y in rows:
        text += f"    - {name} {master} + PLACED ( {x} {y} ) N ;\n"
    return text + "END COMPONENTS\nEND DESIGN\n"


def scan_chains(lengths, names=None):
    """Chains of scan flops on the south edge's scan pins, chain c of lengths[c]
    flops named chain_c_i unless names gives another name for (c, i)."""
    names = names or {}
    chains = len(lengths)
    text = DEF_HEAD.format(w=3200000, h=1600000)
    text += f"PINS {2 * chains} ;\n"
    for c in range(chains):
        for k, (kind, direction) in enumerate((("scan_in", "INPUT"), ("scan_out", "OUTPUT"))):
            x = 20000 + 4800 * (2 * c + k)
            text += (f"    - {kind}[{c}] + NET {kind}_{c} + DIRECTION {direction} + USE SIGNAL\n"
                     f"      + LAYER Metal2 ( -80 0 ) ( 80 400 ) + PLACED ( {x} 0 ) N ;\n")
    text += "END PINS\n"
    text += f"COMPONENTS {sum(lengths)} ;\n"
    for c in range(chains):
        for i in range(lengths[c]):
            text += (f"    - {names.get((c, i), f'chain_{c}_{i}')} sg13g2_sdfrbpq_1 + PLACED "
                     f"( {200160 + 19200 * i} {200340 + 7560 * c} ) N ;\n")
    text += "END COMPONENTS\n"
    nets = []
    for c in range(chains):
        n = lengths[c]
        flop = [names.get((c, i), f"chain_{c}_{i}") for i in range(n)]
        nets.append(f"    - scan_in_{c} ( PIN scan_in[{c}] ) ( {flop[0]} SCD ) ;\n")
        for i in range(n - 1):
            nets.append(f"    - chain_{c}_{i}_q ( {flop[i]} Q ) ( {flop[i + 1]} SCD ) ;\n")
        nets.append(f"    - scan_out_{c} ( {flop[n - 1]} Q ) ( PIN scan_out[{c}] ) ;\n")
    text += f"NETS {len(nets)} ;\n" + "".join(nets) + "END NETS\nEND DESIGN\n"
    return text


def short_chain():
    """16 chains of 10 flops, chain 7 with 9."""
    return scan_chains([9 if c == 7 else 10 for c in range(16)])


def sync_end():
    """16 chains of 10 flops, the last flop of chain 0 a synchronizer's first stage."""
    return scan_chains([10] * 16, {(0, 9): "u_reset_sync.stage[0]"})


# Block of the view case, 20 x 10 um: (name, direction, use, LEF layer,
# GDS layer, LEF rectangle in um, GDS rectangle in nm)
VIEW_PINS = [
    ("clk", "INPUT", "SIGNAL", "Metal3", 30, (0, 1.9, 0.3, 2.1), (0, 1900, 300, 2100)),
    ("in_valid", "INPUT", "SIGNAL", "Metal3", 30, (0, 4.9, 0.3, 5.1), (0, 4400, 300, 4600)),
    ("out_valid[0]", "OUTPUT", "SIGNAL", "Metal3", 30, (19.7, 4.9, 20, 5.1), (19700, 4900, 20000, 5100)),
    ("scan_en", "INPUT", "SIGNAL", "Metal2", 10, (9.9, 0, 10.1, 0.3), (9900, 0, 10100, 300)),
    ("VDD", "INOUT", "POWER", "TopMetal2", 134, (2, 8, 5, 10), (2000, 8000, 5000, 10000)),
]


def num(value):
    return f"{value:g}"


def moved_pin_lef():
    text = ('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n\n'
            "MACRO katsura_siso\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n"
            "  FOREIGN katsura_siso 0 0 ;\n  SIZE 20 BY 10 ;\n")
    for name, direction, use, layer, _, rect, _ in VIEW_PINS:
        text += (f"  PIN {name}\n    DIRECTION {direction} ;\n    USE {use} ;\n    PORT\n"
                 f"      LAYER {layer} ;\n        RECT {' '.join(num(v) for v in rect)} ;\n"
                 f"    END\n  END {name}\n")
    text += ("  OBS\n    LAYER Metal1 ;\n      RECT 1 1 19 9 ;\n  END\n"
             "END katsura_siso\n\nEND LIBRARY\n")
    return text


def boundary(layer, datatype, x0, y0, x1, y1):
    return (f"BOUNDARY\nLAYER {layer}\nDATATYPE {datatype}\n"
            f"XY {x0}: {y0}\n{x0}: {y1}\n{x1}: {y1}\n{x1}: {y0}\n{x0}: {y0}\nENDEL\n\n")


def moved_pin_gds():
    text = ("HEADER 600\nBGNLIB\nLIBNAME katsura_siso\nUNITS 0.001 1e-09\n\n"
            "BGNSTR\nSTRNAME katsura_siso\n\n")
    text += boundary(189, 4, 0, 0, 20000, 10000)
    for name, _, _, _, layer, _, (x0, y0, x1, y1) in VIEW_PINS:
        text += boundary(layer, 0, x0, y0, x1, y1)
        text += boundary(layer, 2, x0, y0, x1, y1)
        text += (f"TEXT\nLAYER {layer}\nTEXTTYPE 25\n"
                 f"XY {(x0 + x1) // 2}: {(y0 + y1) // 2}\nSTRING {name}\nENDEL\n\n")
    return text + "ENDSTR\nENDLIB\n"


def moved_pin_pins():
    return ("#N\n#S\nscan_en              # 10.000 0.150\n#E\n"
            "out_valid[0]         # 19.850 5.000\n#W\n"
            "clk                  # 0.150 2.000\nin_valid             # 0.150 5.000\n")


CASES = {
    "floorplan_west_lane.def": west_lane,
    "floorplan_far_spares.def": far_spares,
    "layout_short_chain.def": short_chain,
    "layout_sync_end.def": sync_end,
    "views_moved_pin.lef": moved_pin_lef,
    "views_moved_pin.gds.txt": moved_pin_gds,
    "views_moved_pin.pins": moved_pin_pins,
}


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for name, make in CASES.items():
        with open(os.path.join(out, name), "w") as f:
            f.write(make())
        print(f"make_bad_layouts: wrote {os.path.join(out, name)}")


if __name__ == "__main__":
    main()
