"""Bad input for the strict antenna check: a copy of a top GDS without the
antenna diodes that stand directly in its top cell.

usage: python3 strip_edge_diodes.py IN.gds TOPCELL OUT.gds   (with the klayout module)
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[2])
if top is None:
    sys.exit(f"strip_edge_diodes: no cell {sys.argv[2]}")
removed = 0
for inst in list(top.each_inst()):
    if inst.cell.name == "sg13g2_antennanp":
        inst.delete()
        removed += 1
if removed == 0:
    sys.exit("strip_edge_diodes: no diode in the top cell")
layout.write(sys.argv[3])
print(f"strip_edge_diodes: {removed} diodes removed")
