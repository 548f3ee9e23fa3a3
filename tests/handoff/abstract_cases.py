import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow/scripts"))
from check_abstract_gds import Kit  # noqa: E402

CELL = "abstract_case"
WIDTH, HEIGHT = 8.0, 6.0


def tracks(tech_lef):
    pitches, widths, layer = {}, {}, None
    with open(tech_lef) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["END"] and words[1:2] == [layer]:
                layer = None
            elif layer and words[:1] == ["PITCH"] and layer not in pitches:
                pitches[layer] = float(words[1])
            elif layer and len(words) == 3 and words[0] == "WIDTH" and words[2] == ";" and layer not in widths:
                widths[layer] = float(words[1])
    return pitches, widths


def layout_of(kit, signals, straps, labels, vias, core_label):
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell(CELL)

    def layer(number):
        return layout.layer(*number)

    for _, box in signals:
        top.shapes(layer(kit.drawing("M5"))).insert(db.DBox(box.left, HEIGHT - 2.0, box.right, HEIGHT))
        top.shapes(layer(kit.pin("M5"))).insert(box)
    for name, box in labels:
        top.shapes(layer(kit.label("M5"))).insert(db.DText(name, box.center().x, box.center().y))
    for _, box, label in straps:
        top.shapes(layer(kit.drawing("M9"))).insert(box)
        if label:
            top.shapes(layer(kit.label("M9"))).insert(db.DText(label, box.center().x, box.center().y))
    top.shapes(layer(kit.drawing("M8"))).insert(db.DBox(0.4, 1.0, 7.6, 1.4))
    top.shapes(layer(kit.layers[kit.outline])).insert(db.DBox(0, 0, WIDTH, HEIGHT))

    # cuts between the M8 strap and the VDD straps, as a via cell
    cut = layout.create_cell(f"{CELL}_via")
    cut.shapes(layer(kit.layers["V8"])).insert(db.DBox(-0.02, -0.02, 0.02, 0.02))
    for x in vias:
        top.insert(db.DCellInstArray(cut.cell_index(), db.DTrans(x, 1.2)))

    # A subcell's own port label on the wire of valid, which the check must not take for the top's net.
    core = layout.create_cell(f"{CELL}_core")
    x = signals[-1][1].center().x
    half = signals[-1][1].width() / 2
    core.shapes(layer(kit.drawing("M5"))).insert(db.DBox(x - half, 1.0, x + half, HEIGHT - 1.9))
    core.shapes(layer(kit.label("M5"))).insert(db.DText(core_label, x, 1.5))
    top.insert(db.DCellInstArray(core.cell_index(), db.DTrans()))
    return layout


def lef_of(signals, straps, width):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {CELL}", f"  FOREIGN {CELL} 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {width:g} BY {HEIGHT:g} ;"]

    def pin(name, direction, use, layer, boxes):
        lines.extend([f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;"])
        for box in boxes:
            lines.extend(["    PORT", f"      LAYER {layer} ;",
                          f"        RECT  {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} ;", "    END"])
        lines.append(f"  END {name}")

    for name, box in signals:
        pin(name, "INPUT", "SIGNAL", "M5", [box])
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin(net, "INOUT", use, "M9", [box for name, box, _ in straps if name == net])
    lines.extend(["  OBS", "    LAYER M5 ;", f"     RECT  0 0 {width:g} {HEIGHT:g} ;", "  END", f"END {CELL}", "",
                  "END LIBRARY", ""])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path, help="folder for the cases")
    parser.add_argument("--layer-map", required=True, help="KLayout technology file (.lyt) of the GDS merge")
    parser.add_argument("--tech-lef", required=True, help="kit technology LEF, for the track pitches")
    args = parser.parse_args()
    kit = Kit(args.layer_map)
    pitches, widths = tracks(args.tech_lef)
    pitch, wire = pitches["M5"], widths["M5"]
    args.out.mkdir(parents=True, exist_ok=True)

    # signal pins on M5 tracks at the north edge, data_in[0] and data_in[1] on neighbouring tracks
    def signal(track):
        x = track * pitch
        return db.DBox(x - wire / 2, HEIGHT - 0.084, x + wire / 2, HEIGHT)

    signals = [("data_in[0]", signal(42)), ("data_in[1]", signal(43)), ("valid", signal(63))]
    straps = [("VDD", db.DBox(0.4, 0.2, 2.0, 5.0), "VDD"), ("VSS", db.DBox(2.4, 0.2, 4.0, 5.0), "VSS"),
              ("VDD", db.DBox(4.4, 0.2, 6.0, 5.0), None)]

    # good pair and its variants
    good = layout_of(kit, signals, straps, signals, [1.2, 5.2], "core_valid")
    good.write(str(args.out / "good.gds"))
    (args.out / "good.lef").write_text(lef_of(signals, straps, WIDTH))

    moved = [(name, box.moved(pitch, 0) if name == "data_in[0]" else box) for name, box in signals]
    (args.out / "moved.lef").write_text(lef_of(moved, straps, WIDTH))

    spaced = [(name, box.moved(pitch, 0) if name == "valid" else box) for name, box in signals]
    (args.out / "space.lef").write_text(lef_of(spaced, straps, WIDTH))

    relabelled = [("data_in[1]" if name == "data_in[0]" else name, box) for name, box in signals]
    layout_of(kit, signals, straps, relabelled, [1.2, 5.2], "core_valid").write(str(args.out / "label.gds"))

    layout_of(kit, signals, straps, signals, [1.2], "core_valid").write(str(args.out / "floating.gds"))

    (args.out / "outline.lef").write_text(lef_of(signals, straps, WIDTH - pitch))

    print(f"abstract cases: written to {args.out}, M5 track pitch {pitch:g} um")


if __name__ == "__main__":
    main()
