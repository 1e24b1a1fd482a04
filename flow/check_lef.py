# Holds the LEF abstract to the GDS: pin names, layers and rectangles against the GDS pin
# shapes and their labels, signal pins on the outline, the outline itself and the obstructions.
# Run by klayout -zz with lef_file, gds_file, layer_map, design_name and obstruction_layers.
import sys

import pya

failures = []


def result(passed, name, detail):
    print("%s  %-12s %s" % ("PASS" if passed else "FAIL", name, detail))
    if not passed:
        failures.append(name)


def microns(box):
    return "(%g %g %g %g)" % (box[0] / 1000, box[1] / 1000, box[2] / 1000, box[3] / 1000)


# LEF: the macro's size, its pins and obstructions, in database units
def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    in_obstructions = False
    layer = None
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        words = line.rstrip(" ;").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obstructions = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(round(float(value) * 1000) for value in words[1:5])
            if in_obstructions:
                macro["obstructions"].setdefault(layer, []).append(box)
            elif pin is not None:
                pin["rects"].append((layer, box))
            else:
                print("FAIL  lef          line %d: a rectangle outside any pin or obstruction" % number)
                sys.exit(1)
        elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] == pin["name"]:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstructions:
            in_obstructions = False
    if macro["size"] is None or not macro["pins"]:
        print("FAIL  lef          %s has no SIZE or no PIN" % path)
        sys.exit(1)
    return macro


# Layer map: drawing, pin and label numbers of each layer, and the outline
def read_layer_map(path):
    layers = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, purpose, number, datatype = words
        if name == "NAME" and purpose.endswith("/PIN"):
            layers.setdefault(purpose.split("/")[0], {})["label"] = (int(number), int(datatype))
        elif purpose == "PIN,LEFPIN":
            layers.setdefault(name, {})["pin"] = (int(number), int(datatype))
        elif purpose.startswith("NET,"):
            layers.setdefault(name, {})["drawing"] = (int(number), int(datatype))
        elif name == "DIEAREA":
            layers["DIEAREA"] = {"outline": (int(number), int(datatype))}
    return layers


lef = read_lef(lef_file)
layer_map = read_layer_map(layer_map)
layout = pya.Layout()
layout.read(gds_file)
top = layout.cell(design_name)
if top is None:
    print("FAIL  gds          no cell %s in %s" % (design_name, gds_file))
    sys.exit(1)


# Pins, labels and the outline are drawn in the top cell itself
def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return []
    return list(top.shapes(index).each())


# GDS pin shapes, each with the labels that sit on it
gds_pins = []
labels_found = 0
for name, numbers in sorted(layer_map.items()):
    if "pin" not in numbers or "label" not in numbers:
        continue
    labels = []
    for shape in shapes(*numbers["label"]):
        if shape.is_text():
            labels.append((shape.text.string, pya.Point(shape.text.x, shape.text.y)))
    labels_found += len(labels)
    for shape in shapes(*numbers["pin"]):
        box = shape.bbox()
        on = sorted({text for text, point in labels if box.contains(point)})
        gds_pins.append({"layer": name, "box": (box.left, box.bottom, box.right, box.top), "labels": on})

# Outline
outline_shapes = [shape.bbox() for shape in shapes(*layer_map["DIEAREA"]["outline"])]
width, height = lef["size"]
if len(outline_shapes) == 1:
    outline = outline_shapes[0]
    result((outline.left, outline.bottom, outline.right, outline.top) == (0, 0, width, height), "outline",
           "LEF SIZE %g by %g um, GDS boundary %s" % (width / 1000, height / 1000, microns((outline.left, outline.bottom, outline.right, outline.top))))
else:
    result(False, "outline", "the GDS has %d boundary shapes on the DIEAREA layer, expected one" % len(outline_shapes))

# Pins: every LEF rectangle has a GDS pin shape, with the pin's label where the GDS labels it
by_shape = {}
for shape in gds_pins:
    by_shape.setdefault((shape["layer"], shape["box"]), []).append(shape)
matched = set()
signal_count = supply_count = 0
for name, pin in sorted(lef["pins"].items()):
    supply = pin["use"] in ("POWER", "GROUND")
    labelled = False
    for layer, box in pin["rects"]:
        found = by_shape.get((layer, box), [])
        if not found:
            named = [shape for shape in gds_pins if name in shape["labels"]]
            where = ", ".join("%s %s" % (shape["layer"], microns(shape["box"])) for shape in named) or "no pin shape with that label"
            result(False, "pin " + name, "LEF %s %s has no GDS pin shape there; the GDS has %s" % (layer, microns(box), where))
            continue
        for shape in found:
            matched.add(id(shape))
            others = [text for text in shape["labels"] if text != name]
            if others:
                result(False, "pin " + name, "LEF %s %s lies on the GDS pin labelled %s" % (layer, microns(box), " ".join(others)))
            if name in shape["labels"]:
                labelled = True
            elif not supply:
                result(False, "pin " + name, "the GDS pin shape at %s %s has no label %s" % (layer, microns(box), name))
        if not supply:
            edges = (box[0] == 0, box[1] == 0, box[2] == width, box[3] == height)
            if not any(edges):
                result(False, "pin " + name, "%s %s does not reach the outline" % (layer, microns(box)))
    if not labelled:
        result(False, "pin " + name, "no GDS label %s on any of its %d shapes" % (name, len(pin["rects"])))
    if supply:
        supply_count += 1
    else:
        signal_count += 1
for shape in gds_pins:
    if id(shape) not in matched:
        names = " ".join(shape["labels"]) or "no label"
        result(False, "gds pin", "%s %s (%s) has no LEF pin rectangle" % (shape["layer"], microns(shape["box"]), names))
for name in sorted({text for shape in gds_pins for text in shape["labels"]} - set(lef["pins"])):
    result(False, "gds label", "%s labels a GDS pin but is no LEF pin" % name)
pin_layers = sorted({layer for pin in lef["pins"].values() for layer, box in pin["rects"]})
result(not [name for name in failures if name.startswith("pin") or name.startswith("gds")], "pins",
       "%d signal and %d supply pins, %d GDS pin shapes and %d labels on %s" % (signal_count, supply_count, len(gds_pins), labels_found, " ".join(pin_layers)))

# Obstructions: the whole outline on every signal layer and on no other
layers = obstruction_layers.split()
whole = [(0, 0, width, height)]
wrong = [layer for layer in layers if lef["obstructions"].get(layer) != whole]
extra = sorted(set(lef["obstructions"]) - set(layers))
result(not wrong and not extra, "obstruction",
       "whole outline on %s%s%s" % (" ".join(layers), "; not so on " + " ".join(wrong) if wrong else "", "; also on " + " ".join(extra) if extra else ""))

# Layers without obstructions hold nothing but pins, so that the top sees every shape there
for layer in sorted(set(pin_layers) - set(layers)):
    drawn = pya.Region(top.begin_shapes_rec(layout.layer(*layer_map[layer]["drawing"])))
    pins = pya.Region()
    for pin in lef["pins"].values():
        for rect_layer, box in pin["rects"]:
            if rect_layer == layer:
                pins.insert(pya.Box(*box))
    outside = (drawn - pins).merged()
    result(outside.is_empty(), "open layer", "%s: %d shapes outside the LEF pins" % (layer, outside.count()))

if failures:
    print("LEF check: %d failed" % len(failures))
    sys.exit(1)
print("LEF check: all passed")
