import argparse
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class Unreadable(Exception):
    pass


class Kit:
    def __init__(self, path):
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise Unreadable(f"{path}: {error}")
        lefdef = root.find("reader-options/lefdef")
        if lefdef is None:
            raise Unreadable(f"{path} has no LEF/DEF reader options")
        entries = re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", lefdef.findtext("layer-map", ""))
        if not entries:
            raise Unreadable(f"{path} has no LEF/DEF layer map")
        self.path = path
        self.dbu = float(lefdef.findtext("dbu") or root.findtext("dbu") or 0.001)
        self.layers = {name: (int(layer), int(datatype)) for name, layer, datatype in entries}
        self.names = {}
        for name, number in self.layers.items():
            self.names.setdefault(number, name)
        self.pin_suffix = lefdef.findtext("pins-suffix", ".PIN")
        self.pin_datatype = int(lefdef.findtext("pins-datatype", "0"))
        self.label_suffix = lefdef.findtext("labels-suffix", ".LABEL")
        self.label_datatype = int(lefdef.findtext("labels-datatype", "0"))
        self.outline = lefdef.findtext("cell-outline-layer", "")

        # via connections, from the connectivity symbols
        symbols = {}
        for element in root.findall("connectivity/symbols"):
            match = re.fullmatch(r"\s*(\w+)\s*=\s*'(\d+)/(\d+)'\s*", element.text or "")
            if match:
                symbols[match[1]] = (int(match[2]), int(match[3]))
        self.upward = {}
        for element in root.findall("connectivity/connection"):
            parts = [self.names.get(symbols.get(part.strip())) for part in (element.text or "").split(",")]
            if len(parts) == 3 and None not in parts:
                self.upward[parts[0]] = (parts[1], parts[2])

    def drawing(self, name):
        return self.layers[name]

    def pin(self, name):
        return self.layers.get(name + self.pin_suffix, (self.layers[name][0], self.pin_datatype))

    def label(self, name):
        return self.layers.get(name + self.label_suffix, (self.layers[name][0], self.label_datatype))

    def band(self, pin_layers):
        connections = set()
        for start in pin_layers:
            path, layer = [], start
            while layer in self.upward and len(path) < len(self.upward):
                via, upper = self.upward[layer]
                path.append((layer, via, upper))
                layer = upper
                if layer in pin_layers:
                    connections.update(path)
        return connections


class Shape:
    def __init__(self, layer, kind, numbers):
        self.layer, self.kind, self.numbers = layer, kind, numbers

    def text(self):
        return " ".join(f"{value:g}" for value in self.numbers)


class Pin:
    def __init__(self, name):
        self.name, self.use, self.shapes = name, "SIGNAL", []


class Macro:
    def __init__(self):
        self.size, self.origin, self.foreign, self.pins = None, (0.0, 0.0), (0.0, 0.0), []


class Tokens:
    def __init__(self, text):
        self.words = [word for word in re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;]+', text) if not word.startswith("#")]
        self.index = 0

    def next(self):
        if self.index >= len(self.words):
            raise Unreadable("the LEF ends inside the MACRO")
        self.index += 1
        return self.words[self.index - 1]

    def statement(self, first):
        words = [first]
        while (word := self.next()) != ";":
            words.append(word)
        return words


def number(word):
    try:
        return float(word)
    except ValueError:
        raise Unreadable(f"'{word}' is not a number")


def read_port(tokens, pin):
    layer = None
    while (word := tokens.next()) != "END":
        words = tokens.statement(word)
        if word == "LAYER":
            layer = words[1]
        elif word in ("RECT", "POLYGON"):
            values = words[3:] if words[1:2] == ["MASK"] else words[1:]
            numbers = [number(value) for value in values]
            if layer is None:
                raise Unreadable(f"PIN {pin.name} has a {word} before any LAYER")
            polygon = word == "POLYGON" and len(numbers) >= 6 and len(numbers) % 2 == 0
            if not polygon and not (word == "RECT" and len(numbers) == 4):
                raise Unreadable(f"PIN {pin.name} has a {word} of {len(numbers)} numbers")
            pin.shapes.append(Shape(layer, word, numbers))
        elif word != "CLASS":
            raise Unreadable(f"PIN {pin.name} has a PORT statement {word}, which the check does not read")


def read_pin(tokens, name):
    pin = Pin(name)
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                raise Unreadable(f"PIN {name} does not end with END {name}")
            return pin
        if word == "PORT":
            read_port(tokens, pin)
        elif word == "USE":
            pin.use = tokens.statement(word)[1]
        else:
            tokens.statement(word)


def read_lef(path, cell):
    try:
        with open(path) as stream:
            tokens = Tokens(stream.read())
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    starts = [index for index in range(len(tokens.words) - 1) if tokens.words[index:index + 2] == ["MACRO", cell]]
    if not starts:
        raise Unreadable(f"{path} has no MACRO {cell}")
    tokens.index = starts[0] + 2
    macro = Macro()
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != cell:
                raise Unreadable(f"MACRO {cell} does not end with END {cell}")
            break
        if word == "PIN":
            macro.pins.append(read_pin(tokens, tokens.next()))
        elif word == "OBS":
            while (word := tokens.next()) != "END":
                tokens.statement(word)
        else:
            words = tokens.statement(word)
            if word == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro.size = (number(words[1]), number(words[3]))
            elif word == "ORIGIN" and len(words) == 3:
                macro.origin = (number(words[1]), number(words[2]))
            elif word == "FOREIGN" and len(words) >= 4:
                if len(words) > 4 and words[4] != "N":
                    raise Unreadable(f"FOREIGN {words[1]} is turned {words[4]}, which the check does not read")
                macro.foreign = (number(words[2]), number(words[3]))
            elif word in ("SIZE", "ORIGIN"):
                raise Unreadable(f"MACRO {cell} has an unreadable {word}: {' '.join(words)}")
    if macro.size is None:
        raise Unreadable(f"MACRO {cell} has no SIZE")
    return macro


def read_gds(path, cell, numbers):
    options = db.LoadLayoutOptions()
    options.create_other_layers = False
    layer_map = db.LayerMap()
    for index, (layer, datatype) in enumerate(sorted(numbers)):
        layer_map.map(db.LayerInfo(layer, datatype), index)
    options.layer_map = layer_map
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    top = layout.cell(cell)
    if top is None:
        raise Unreadable(f"{path} has no cell {cell}")
    return layout, top


def flat(layout, top, number):
    index = layout.find_layer(*number)
    return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))


def around(layout, top, number, box):
    index = layout.find_layer(*number)
    return db.Region() if index is None else db.Region(top.begin_shapes_rec_touching(index, box))


def top_labels(layout, top, number):
    index = layout.find_layer(*number)
    if index is None:
        return []
    return [(shape.text_string, db.Point() + shape.text_pos) for shape in top.shapes(index).each(db.Shapes.STexts)]


def extract(top, dbu, metals, vias, connections):
    nets = db.LayoutToNetlist(top.name, dbu)
    for name, region in metals.items():
        nets.register(region, name)
        nets.connect(region)
    for lower, via, upper in connections:
        nets.register(vias[via], via)
        nets.connect(vias[via])
        nets.connect(metals[lower], vias[via])
        nets.connect(vias[via], metals[upper])
    nets.extract_netlist()
    return nets


def names_by_net(nets, metals, labels):
    names = {}
    for layer, entries in labels.items():
        for string, point in entries:
            net = nets.probe_net(metals[layer], point)
            if net is not None:
                names.setdefault(net.cluster_id, set()).add(string)
    return names


def names_at(nets, names, region, point):
    net = nets.probe_net(region, point)
    return set() if net is None else names.get(net.cluster_id, set())


def polygon_of(shape, displacement, dbu):
    values = []
    for index, value in enumerate(shape.numbers):
        scaled = (value + displacement[index % 2]) / dbu
        if abs(scaled - round(scaled)) > 1e-6:
            return None
        values.append(round(scaled))
    if shape.kind == "RECT":
        return db.Polygon(db.Box(*values))
    return db.Polygon([db.Point(values[index], values[index + 1]) for index in range(0, len(values), 2)])


def inside(polygon):
    points = list(polygon.decompose_convex()[0].each_point())
    return db.Point(sum(point.x for point in points) // len(points), sum(point.y for point in points) // len(points))


def check(args, failures):
    kit = Kit(args.layer_map)
    macro = read_lef(args.lef, args.cell)
    if not macro.pins:
        failures.append(f"no pins in MACRO {args.cell} of {args.lef}")

    pin_layers = {shape.layer for pin in macro.pins for shape in pin.shapes if shape.layer in kit.layers}
    connections = kit.band(pin_layers)
    band = pin_layers | {layer for lower, _, upper in connections for layer in (lower, upper)}
    boundaries = [name for name in (kit.outline, "BOUNDARY") if name in kit.layers]
    numbers = {kit.layers[name] for name in boundaries}
    numbers |= {kit.layers[via] for _, via, _ in connections}
    for layer in band:
        numbers |= {kit.drawing(layer), kit.pin(layer), kit.label(layer)}
    layout, top = read_gds(args.gds, args.cell, numbers)
    dbu = layout.dbu
    print(f"abstract: GDS {args.gds}, cell {args.cell}, {dbu:g} um a unit")

    # nets, on each layer alone and through the vias between the pin layers
    # Labels come from the top cell alone: the partition's and the SRAMs' labels name their own ports, which
    # need not be the top's nets.
    metals = {layer: flat(layout, top, kit.drawing(layer)) + flat(layout, top, kit.pin(layer)) for layer in band}
    labels = {layer: top_labels(layout, top, kit.label(layer)) + top_labels(layout, top, kit.pin(layer))
              for layer in band}
    vias = {via: flat(layout, top, kit.layers[via]) for _, via, _ in connections}
    single = {layer: metals[layer].dup() for layer in pin_layers}
    single_nets = extract(top, dbu, single, {}, set())
    single_names = names_by_net(single_nets, single, {layer: labels[layer] for layer in pin_layers})
    band_nets = extract(top, dbu, metals, vias, connections)
    band_names = names_by_net(band_nets, metals, labels)
    ordered = sorted(band, key=lambda layer: kit.drawing(layer))
    span = f"between {ordered[0]} and {ordered[-1]}" if len(ordered) > 1 else f"on {''.join(ordered)}"

    # pins
    # LEF geometry moves by ORIGIN, and the GDS structure sits at FOREIGN's point, both from the macro's origin.
    displacement = (macro.origin[0] - macro.foreign[0], macro.origin[1] - macro.foreign[1])
    total = placed = on_shape = through = 0
    for pin in macro.pins:
        if not pin.shapes:
            failures.append(f"pin {pin.name}: no PORT shape")
        for shape in pin.shapes:
            total += 1
            where = f"pin {pin.name} {shape.layer} {shape.text()}"
            if shape.layer not in kit.layers:
                failures.append(f"{where}: layer {shape.layer} is not in the layer map of {kit.path}")
                continue
            polygon = polygon_of(shape, displacement, dbu)
            if polygon is None:
                failures.append(f"{where}: off the GDS grid of {dbu:g} um")
                continue
            drawing, pin_purpose = kit.drawing(shape.layer), kit.pin(shape.layer)
            metal = around(layout, top, drawing, polygon.bbox()) + around(layout, top, pin_purpose, polygon.bbox())
            uncovered = db.Region(polygon) - metal
            if not uncovered.is_empty():
                failures.append(f"{where}: not on {shape.layer} ({drawing[0]}/{drawing[1]} or "
                                f"{pin_purpose[0]}/{pin_purpose[1]}), {uncovered.area() * dbu * dbu:.6g} of "
                                f"{polygon.area() * dbu * dbu:.6g} um2 uncovered")
                continue
            point = inside(polygon)
            own = names_at(single_nets, single_names, single[shape.layer], point)
            if own == {pin.name}:
                on_shape += 1
                placed += 1
                continue
            if own:
                others = ", ".join(sorted(own - {pin.name}))
                also = "also " if pin.name in own else ""
                failures.append(f"{where}: its {shape.layer} shape {also}carries the label of {others}")
                continue
            net = names_at(band_nets, band_names, metals[shape.layer], point)
            if net == {pin.name} and not args.labels_on_shape:
                through += 1
                placed += 1
            elif net == {pin.name}:
                failures.append(f"{where}: no label on its {shape.layer} shape, {pin.name} only through the vias")
            elif net:
                failures.append(f"{where}: no label on its {shape.layer} shape, and its net {span} carries the "
                                f"label of {', '.join(sorted(net))}")
            else:
                failures.append(f"{where}: no label on its {shape.layer} shape nor on its net {span}")
    print(f"abstract: {on_shape} shapes named by a label on their own shape, {through} through the vias {span}")

    # outline
    width, height = macro.size
    outline = db.Box(round(-macro.foreign[0] / dbu), round(-macro.foreign[1] / dbu),
                     round((width - macro.foreign[0]) / dbu), round((height - macro.foreign[1]) / dbu))
    boundary, source = db.Region(), ""
    for name in boundaries:
        index = layout.find_layer(*kit.layers[name])
        if index is not None and not top.shapes(index).is_empty():
            boundary = db.Region(top.shapes(index))
            source = f"{name} {kit.layers[name][0]}/{kit.layers[name][1]} of {args.cell}"
            break
    if boundary.is_empty():
        whole = db.Layout()
        whole.read(args.gds)
        boundary = db.Region(whole.cell(args.cell).bbox())
        source = f"bounding box of {args.cell}, which has no {' or '.join(boundaries) or 'boundary'} shape"
    box = boundary.bbox()
    if (boundary ^ db.Region(outline)).is_empty():
        verdict = f"outline {width:g}x{height:g} um equals the GDS boundary ({source})"
    else:
        verdict = (f"outline {width:g}x{height:g} um differs from the GDS boundary {box.width() * dbu:g}x"
                   f"{box.height() * dbu:g} um at {box.left * dbu:g} {box.bottom * dbu:g} ({source})")
        failures.append(f"outline {outline.to_dtype(dbu)} against the GDS boundary {box.to_dtype(dbu)} ({source})")
    shapes = f"{placed}" if placed == total else f"{placed} of {total}"
    print(f"abstract: {len(macro.pins)} pins, {shapes} shapes on the GDS, {verdict}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract LEF")
    parser.add_argument("--gds", required=True, help="merged GDS")
    parser.add_argument("--cell", required=True, help="macro and top cell name")
    parser.add_argument("--layer-map", required=True, help="KLayout technology file (.lyt) of the GDS merge")
    parser.add_argument("--labels-on-shape", action="store_true",
                        help="require each pin's label on its own shape, not only on its net through the vias")
    args = parser.parse_args()
    start = time.monotonic()
    failures = []
    try:
        check(args, failures)
    except Unreadable as error:
        failures.append(f"cannot read: {error}")
    for failure in failures:
        print(f"abstract: FAIL {failure}")
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"abstract: {time.monotonic() - start:.1f} s, peak {peak:.0f} MB")
    print(f"abstract: FAIL ({len(failures)})" if failures else "abstract: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
