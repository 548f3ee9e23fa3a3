"""Kit DRC on a clip around changed cells, run by KLayout's Python ($PYTHON_EXE has the klayout module).

    $PYTHON_EXE tests/flow/clip_drc.py GDS --box X0,Y0,X1,Y1 --cell X0,Y0,X1,Y1 --out DIR [--add-m1 X0,Y0,X1,Y1]

Cuts the box out of the GDS (flattened), runs the kit's KLayout deck ($FLOW_HOME/platforms/asap7/drc/asap7.lydrc)
on it, and fails when a marker of an M1, V1 or M2 rule lies within 0.3 um of the cell's outline. Markers of
other rules are listed, not judged: the deck marks the stock cells and the grid in every clip, and cuts at the
clip's edge. --add-m1 adds one M1 rectangle to the clip first, to see the check fail on a bad input.
It stands beside sign-off's DRC, which runs on a draw of windows, for cells that a sizing stage changed.
"""

import argparse
import collections
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

JUDGED = ("M1.", "V1.", "M2.")
MARGIN_UM = 0.3


def box(text):
    values = [float(v) for v in text.split(",")]
    if len(values) != 4:
        raise argparse.ArgumentTypeError("a box is X0,Y0,X1,Y1 in um")
    return db.DBox(*values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--box", type=box, required=True)
    parser.add_argument("--cell", type=box, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--add-m1", type=box)
    args = parser.parse_args()

    deck = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/drc/asap7.lydrc"
    if not deck.is_file():
        print(f"clip drc: FAIL no deck at {deck}")
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    layout = db.Layout()
    layout.read(args.gds)
    source = layout.top_cell()
    clip = layout.cell(layout.clip(source.cell_index(), args.box))
    clip.flatten(True)
    written = db.Layout()
    written.dbu = layout.dbu
    top = written.create_cell("CLIP")
    top.copy_tree(clip)
    if args.add_m1:
        top.shapes(written.layer(19, 0)).insert(args.add_m1)
    clip_gds = out / "clip.gds"
    written.write(str(clip_gds))

    report = out / "clip.lyrdb"
    result = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={clip_gds}",
                             "-rd", f"report_file={report}"], capture_output=True, text=True)
    (out / "deck.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not report.is_file():
        print(f"clip drc: FAIL the deck did not run, see {out / 'deck.log'}")
        return 1

    database = rdb.ReportDatabase("clip")
    database.load(str(report))
    zone = args.cell.enlarged(db.DVector(MARGIN_UM, MARGIN_UM))
    near = collections.Counter()
    total = 0
    for item in database.each_item():
        total += 1
        rule = database.category_by_id(item.category_id()).name().strip()
        for value in item.each_value():
            if value.is_box():
                shape = value.box()
            elif value.is_edge_pair():
                shape = value.edge_pair().bbox()
            elif value.is_polygon():
                shape = value.polygon().bbox()
            elif value.is_edge():
                shape = value.edge().bbox()
            else:
                continue
            if shape.overlaps(zone) or zone.contains(shape.center()):
                near[rule or "(unnamed)"] += 1
                break
    judged = {rule: count for rule, count in near.items() if rule.startswith(JUDGED)}
    print(f"clip drc: {total} markers in the clip; within {MARGIN_UM} um of the cell: {dict(sorted(near.items()))}")
    if judged:
        print(f"clip drc: FAIL M1, V1 or M2 markers beside the cell: {judged}")
        return 1
    print("clip drc: pass, no M1, V1 or M2 marker beside the cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
