"""Holds the block's LEF abstract to its GDS: outline, pin names, pin layers and pin shapes."""
import fnmatch
import os
import sys

import klayout.db as db

# sky130 GDS layer of each routing layer, with the drawing, pin and label datatypes
GDS_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING = 20
PIN = 16
LABEL = 5
BOUNDARY = (235, 4)

# Pin sides and layers of the specification (Floorplan, Pins)
SIDES = {
    "west": ["rx_tdata*", "rx_tvalid", "rx_tready"],
    "east": ["cor_tdata*", "cor_tvalid", "cor_tready"],
    "north": ["car0_*", "car1_*", "car2_*", "car3_*", "tx_clk"],
    "south": ["hclk", "scan_clk", "hsel", "hwrite", "hready", "haddr*", "htrans*", "hsize*", "hwdata*",
              "hrdata*", "hreadyout", "hresp", "hresetn", "*_rst_n", "*_stop", "test_mode", "scan_en",
              "scan_in*", "scan_out*"],
}
# The banded floorplan of release 1.0 brings rx_clk in on the west edge, the side columns of
# revision 1.1 at the south centre.
RX_CLK_SIDES = {"banded": "west", "side_columns": "south"}
SIDE_LAYERS = {"west": "met3", "east": "met3", "north": "met2", "south": "met2"}
SUPPLY_LAYER = "met5"
OBSTRUCTED = ["met1", "met2", "met3", "met4"]

failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"FAIL {text}")


def passed(text):
    print(f"pass {text}")


def nm(value):
    return round(float(value) * 1000)


def read_lef(path):
    macro = {"pins": {}, "obstructions": {}, "origin": (0, 0)}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (nm(words[1]), nm(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (nm(words[1]), nm(words[2]))
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "OBS":
                in_obstruction = True
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(nm(value) for value in words[1:5])
                if in_obstruction:
                    macro["obstructions"].setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
    return macro


def side_of(box, width, height):
    left, bottom, right, top = box
    distances = {"west": left, "east": width - right, "south": bottom, "north": height - top}
    return min(distances, key=distances.get), min(distances.values())


def planned_side(name):
    if name == "rx_clk":
        return RX_CLK_SIDES.get(os.environ.get("FLOORPLAN", "banded"))
    for side, patterns in SIDES.items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return side
    return None


def main(lef_path, gds_path):
    macro = read_lef(lef_path)
    layout = db.Layout()
    layout.read(gds_path)
    scale = round(1.0 / (layout.dbu * 1000))

    # OUTLINE
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds_path} has {len(tops)} top cells")
        return
    top = tops[0]
    if top.name == macro.get("name"):
        passed(f"cell {top.name} in both views")
    else:
        fail(f"GDS top cell {top.name}, LEF macro {macro.get('name')}")
    boundary = layout.find_layer(*BOUNDARY)
    boxes = [shape.bbox() for shape in top.shapes(boundary).each()] if boundary is not None else []
    width, height = macro["size"]
    outline = db.Box(0, 0, width * scale, height * scale)
    if macro["origin"] != (0, 0):
        fail(f"LEF origin {macro['origin']} nm, the GDS starts at 0 0")
    if len(boxes) == 1 and boxes[0] == outline:
        passed(f"outline {width / 1000} x {height / 1000} um in both views")
    else:
        fail(f"GDS boundary {boxes}, LEF size {width / 1000} x {height / 1000} um")
    if top.bbox().inside(outline):
        passed("no GDS shape outside the outline")
    else:
        fail(f"GDS shapes reach {top.bbox()}, outside the outline")

    # PIN SHAPES
    lef_shapes = {}
    for name, pin in macro["pins"].items():
        for layer, box in pin["shapes"]:
            key = (layer, tuple(value * scale for value in box))
            if key in lef_shapes:
                fail(f"LEF pins {lef_shapes[key]} and {name} share the shape {key}")
            lef_shapes[key] = name
    gds_shapes = set()
    labels = []
    for layer, number in GDS_LAYERS.items():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is not None:
            pin_boxes = db.Region()
            for shape in top.shapes(pin_layer).each():
                if not shape.is_box():
                    fail(f"GDS pin shape on {layer} is not a rectangle: {shape}")
                    continue
                box = shape.box
                pin_boxes.insert(box)
                gds_shapes.add((layer, (box.left, box.bottom, box.right, box.top)))
            drawing = layout.find_layer(number, DRAWING)
            metal = db.Region(top.shapes(drawing)) if drawing is not None else db.Region()
            bare = pin_boxes - metal.interacting(pin_boxes)
            for polygon in list(bare.each())[:10]:
                fail(f"GDS pin shape at {polygon.bbox()} on {layer} is not drawn on the metal layer")
        label_layer = layout.find_layer(number, LABEL)
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if shape.is_text():
                    labels.append((layer, shape.text.string, shape.text.trans.disp))
    only_lef = set(lef_shapes) - gds_shapes
    only_gds = gds_shapes - set(lef_shapes)
    for layer, box in sorted(only_lef)[:10]:
        fail(f"LEF pin {lef_shapes[(layer, box)]} on {layer} at {box} has no equal GDS pin shape")
    for layer, box in sorted(only_gds)[:10]:
        fail(f"GDS pin shape on {layer} at {box} is in no LEF pin")
    if not only_lef and not only_gds:
        passed(f"{len(gds_shapes)} pin shapes equal in both views, layer by layer")

    # PIN NAMES
    named = {}
    misplaced = 0
    for layer, text, point in labels:
        owners = [name for (shape_layer, box), name in lef_shapes.items()
                  if shape_layer == layer and box[0] <= point.x <= box[2] and box[1] <= point.y <= box[3]]
        if owners != [text]:
            fail(f"GDS label {text} on {layer} lies on the LEF pins {owners or 'none'}")
            misplaced += 1
        named[text] = layer
    missing = sorted(set(macro["pins"]) - set(named))
    extra = sorted(set(named) - set(macro["pins"]))
    if missing:
        fail(f"{len(missing)} LEF pins have no GDS label: {' '.join(missing[:10])}")
    if extra:
        fail(f"{len(extra)} GDS labels name no LEF pin: {' '.join(extra[:10])}")
    if not missing and not extra and not misplaced:
        passed(f"{len(named)} pin names label their own shapes in both views")

    # LAYERS AND SIDES
    wrong = []
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if any(layer != SUPPLY_LAYER for layer, box in pin["shapes"]):
                wrong.append(f"{name} has shapes off {SUPPLY_LAYER}")
            continue
        side = planned_side(name)
        if side is None:
            wrong.append(f"{name} has no planned side")
            continue
        for layer, box in pin["shapes"]:
            found, distance = side_of(box, width, height)
            if found != side or distance != 0 or layer != SIDE_LAYERS[side]:
                wrong.append(f"{name} on {layer} at the {found} edge ({distance / 1000} um in), planned {SIDE_LAYERS[side]} on the {side}")
    for text in wrong[:10]:
        fail(text)
    if not wrong:
        passed("signal pins on their planned sides and layers, supply pins on met5 only")

    # OBSTRUCTIONS
    whole = (0, 0, width, height)
    for layer in OBSTRUCTED:
        if whole in macro["obstructions"].get(layer, []):
            passed(f"{layer} obstructed over the whole block")
        else:
            fail(f"{layer} is not obstructed over the whole block")
    if SUPPLY_LAYER in macro["obstructions"]:
        fail(f"{SUPPLY_LAYER} carries an obstruction, so the chip cannot reach the straps between them")
    else:
        passed(f"{SUPPLY_LAYER} free of obstructions")

    print("LEF CHECK PASSED" if not failures else f"LEF CHECK FAILED: {failures} failures")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: check_lef_gds.py LEF GDS")
    main(sys.argv[1], sys.argv[2])
    sys.exit(1 if failures else 0)
