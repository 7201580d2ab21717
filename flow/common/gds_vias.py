"""Generated vias of a level's GDS under names of the level's own.

The power grid's vias are generated for each level and named by their cut
rows, columns and pitches only, so that two levels can hold vias of one name
and different metal: the partition's VIA45_1_2_58_58 lands on its reorder
macros' 96 nm supply bars with a 120 x 96 nm M4 pad, the top's joins a rail
stack with a 104 x 24 nm one. The stream reads the DEF's vias as cells named
VIA_<name> and then reads the partition's GDS into the same layout, where a
cell of the same name takes the shapes of both. Each level's own vias are
therefore renamed <level>_<name> once its GDS is written, and the stream of a
level that reads other GDS files first checks that none of them holds a cell
under the name of one of its own generated vias.

    python gds_vias.py clash DEF GDS...          exit 1 on a cell of a GDS named as a via of the DEF
    python gds_vias.py rename DEF GDS LEVEL      renames the DEF's vias in GDS, in place
"""
import sys

import klayout.db as db


def generated_vias(def_path):
    """The names in the DEF's VIAS section. A DEF without the section fails."""
    names, inside, ended = [], False, False
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside and words[0] == "VIAS":
                inside = True
            elif inside and words[:2] == ["END", "VIAS"]:
                ended = True
                break
            elif inside and words[0] == "-":
                names.append(words[1])
            elif not inside and words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                break
    if not inside or not ended:
        sys.exit(f"gds_vias: {def_path} has no complete VIAS section")
    if not names:
        sys.exit(f"gds_vias: the VIAS section of {def_path} names no via")
    return names


def clash(def_path, gds_paths):
    own = {"VIA_" + name for name in generated_vias(def_path)}
    found = []
    for path in gds_paths:
        layout = db.Layout()
        layout.read(path)
        found += [f"{path}: {cell.name}" for cell in layout.each_cell() if cell.name in own]
    for line in found:
        print(f"gds_vias: {line} has the name of a via that {def_path} generates")
    print(f"gds_vias: {len(own)} generated vias of {def_path}, {len(gds_paths)} GDS files read, {len(found)} clashes")
    return 1 if found else 0


def rename(def_path, gds_path, level):
    layout = db.Layout()
    layout.read(gds_path)
    names = {cell.name for cell in layout.each_cell()}
    renamed = 0
    for name in generated_vias(def_path):
        old, new = "VIA_" + name, f"{level}_{name}"
        if not layout.has_cell(old):
            continue
        if new in names:
            sys.exit(f"gds_vias: {gds_path} already holds a cell {new}")
        layout.cell(old).name = new
        renamed += 1
    if renamed == 0:
        sys.exit(f"gds_vias: {gds_path} holds none of the vias of {def_path}")
    layout.write(gds_path)
    print(f"gds_vias: {renamed} generated vias of {gds_path} renamed with the prefix {level}_")
    return 0


if __name__ == "__main__":
    if len(sys.argv) >= 3 and sys.argv[1] == "clash":
        sys.exit(clash(sys.argv[2], sys.argv[3:]))
    if len(sys.argv) == 5 and sys.argv[1] == "rename":
        sys.exit(rename(*sys.argv[2:]))
    sys.exit(__doc__)
