"""Prefix a hardened level's via cells, so that a parent's GDS merge keeps them apart from its own vias.

usage: klayout -zz -r flow/scripts/gds_prefix.py -rd gds=GDS -rd prefix=PREFIX
"""

import pya

layout = pya.Layout()
layout.read(gds)
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = prefix + cell.name
        renamed += 1
if renamed == 0 and not any(cell.name.startswith(prefix + "VIA_") for cell in layout.each_cell()):
    raise SystemExit(f"gds_prefix: no via cells in {gds}")
layout.write(gds)
print(f"gds_prefix: {renamed} via cells of {gds} renamed with {prefix}")
