"""Test inputs of scripts/macro_pads.tcl (make macro-pads-faults).

Writes four small DEF files into the folder given: two register files
(fakeregfile_128x64, one N, one FN) with supply-grid via pads on their M4
supply bars. The kit's LEF puts VSS bars at y = 0 to 96 nm (and every
768 nm above) and VDD bars at y = 384 to 480 nm, from x = 48 to 8312 nm.

  macro_pads_good.def        every pad inside a bar of its own net: passes
  macro_pads_shifted.def     one VSS pad 48 nm above its bar: fails
  macro_pads_wrong_net.def   one VDD pad on a VSS bar of the FN macro: fails
  macro_pads_none.def        no pad over a macro, nothing to judge: fails
"""
import os
import sys

VIA = ("    - VIA45_1_2_58_58 + RECT M4 ( -60 -48 ) ( 60 48 ) + RECT M5 ( -60 -23 ) ( 60 23 )"
       " + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;")


def write(path, vias):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN pads_case ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 30000 40000 ) ;",
             "VIAS 1 ;", VIA, "END VIAS",
             "COMPONENTS 2 ;",
             "    - u_rf_hi fakeregfile_128x64 + FIXED ( 2000 2000 ) N ;",
             "    - u_rf_lo fakeregfile_128x64 + FIXED ( 14000 2000 ) FN ;",
             "END COMPONENTS", "SPECIALNETS 2 ;"]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.append("    - %s ( u_rf_hi %s ) ( u_rf_lo %s ) + USE %s" % (net, net, net, use))
        points = [(x, y) for n, x, y in vias if n == net]
        for i, (x, y) in enumerate(points):
            lines.append("      %s M4 0 + SHAPE STRIPE ( %d %d ) VIA45_1_2_58_58"
                         % ("+ ROUTED" if i == 0 else "NEW", x, y))
        lines[-1] += " ;"
    lines += ["END SPECIALNETS", "END DESIGN"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    good = [("VSS", 7000, 2048), ("VSS", 7000, 2816), ("VDD", 7000, 2432),
            ("VSS", 15000, 2048), ("VDD", 15000, 2432)]
    write(os.path.join(folder, "macro_pads_good.def"), good)
    write(os.path.join(folder, "macro_pads_shifted.def"), good + [("VSS", 7000, 2096)])
    write(os.path.join(folder, "macro_pads_wrong_net.def"), good + [("VDD", 15000, 2048)])
    write(os.path.join(folder, "macro_pads_none.def"), [("VSS", 26000, 20000), ("VDD", 26000, 21000)])


if __name__ == "__main__":
    main()
