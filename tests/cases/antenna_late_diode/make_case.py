#!/usr/bin/env python3
"""Writes a small GDS whose inverter input runs on a 200 um Metal2 wire and whose diode
joins that wire only through Metal3, for the strict antenna check's failing case. The
cells come from the kit's GDS at run time; the result goes to the folder given."""

import os
import sys
from pathlib import Path

import klayout.db as db

KIT_GDS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "gds" / "sg13g2_stdcell.gds"
METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)
VIA = 0.19


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    kit = db.Layout()
    kit.read(str(KIT_GDS))
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("antenna_late_diode")
    for name in ["sg13g2_inv_1", "sg13g2_antennanp"]:
        source = kit.cell(name)
        if source is None:
            sys.exit(f"the kit's GDS has no {name}")
        target = layout.create_cell(name)
        target.copy_tree(source)
    layers = {key: layout.layer(*key) for key in [METAL1, VIA1, METAL2, VIA2, METAL3]}

    def box(layer, x1, y1, x2, y2):
        top.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))

    def via(layer, x, y):
        box(layer, x - VIA / 2, y - VIA / 2, x + VIA / 2, y + VIA / 2)

    # the inverter at the origin; its input pin A is the Metal1 rectangle 0.31 1.52 0.625 1.85
    inverter = layout.cell("sg13g2_inv_1").cell_index()
    top.insert(db.DCellInstArray(inverter, db.DTrans(0.0, 0.0)))
    via(VIA1, 0.4675, 1.685)
    box(METAL2, 0.3, 1.2, 200.3, 2.2)  # 200 um2 of Metal2 on a gate of 0.2418 um2
    via(VIA2, 199.8, 1.7)

    # the diode 20 um further on; its pin A is the Metal1 rectangle 0.405 0.57 1.05 1.16
    diode = layout.cell("sg13g2_antennanp").cell_index()
    top.insert(db.DCellInstArray(diode, db.DTrans(220.0, 0.0)))
    via(VIA1, 220.7275, 0.865)
    box(METAL2, 220.4, 0.6, 221.1, 1.9)
    via(VIA2, 220.75, 1.7)
    box(METAL3, 199.5, 1.4, 221.05, 2.0)  # only Metal3 joins the diode to the gate's wire

    layout.write(str(out / "antenna_late_diode.gds"))


if __name__ == "__main__":
    main()
