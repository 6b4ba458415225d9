"""Draws a placed or routed DEF as a PNG, with the cells coloured by unit."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS AND COLOURS
UNITS = [
    ("filter", r"^u_filter\.", 0xE8A33D),
    ("coefficients and output", r"^u_(coef_bank|out_buffer|cor_)", 0xD96C6C),
    ("reference", r"^u_(ref_builder|env_fifo)", 0x62B36F),
    ("capture and Gram", r"^u_(capture|gram_acc)", 0x5B8FD9),
    ("solver", r"^u_solver\.", 0x9B6BD3),
    ("control", r"^u_(ahb_|ctl_|est_command|bus_)", 0x4FC3C8),
]
OTHER_COLOUR = 0x9A9A9A
MACRO_COLOUR = 0x505050
NET_COLOUR = 0x0000FF

# CLOCK NET CLASSES
NET_CLASSES = [
    ("root", 0xFFD800),
    ("trunk", 0x0000FF),
    ("ungated", 0xFF00FF),
]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    def_path = os.environ["IMAGE_DEF"]
    image = os.environ["IMAGE_FILE"]
    width = int(os.environ.get("IMAGE_WIDTH", "800"))
    sizes = lef_sizes(os.environ["IMAGE_LEFS"].split())

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(UNITS)}
    other = layout.layer(20, 0)
    macro = layout.layer(21, 0)
    outline = layout.layer(22, 0)
    patterns = [(re.compile(pattern), layers[name]) for name, pattern, _ in UNITS]

    # Cells named in IMAGE_MARKS get a red square of 16 um, so that an ECO's few cells show
    marked = layout.layer(23, 0)
    marks = set()
    if os.environ.get("IMAGE_MARKS"):
        with open(os.environ["IMAGE_MARKS"]) as names:
            marks = {line.strip().replace("\\", "") for line in names if line.strip()}
    found = 0

    # Wires of the nets named in IMAGE_NETS are drawn 4 um wide, so that a changed clock branch shows.
    # A second word on a line names the net's class, which has a colour of its own.
    wired = layout.layer(24, 0)
    class_layers = {name: layout.layer(25 + index, 0) for index, (name, _) in enumerate(NET_CLASSES)}
    net_layers = {}
    if os.environ.get("IMAGE_NETS"):
        with open(os.environ["IMAGE_NETS"]) as names:
            for line in names:
                words = line.split()
                if not words:
                    continue
                if len(words) > 2 or (len(words) == 2 and words[1] not in class_layers):
                    sys.exit(f"layout image: {line.strip()!r} in {os.environ['IMAGE_NETS']} is not a net "
                             f"and one of the classes {', '.join(class_layers)}")
                net_layers[words[0].replace("\\", "")] = class_layers[words[1]] if len(words) == 2 else wired
    wire_nets = set(net_layers)
    drawn = set()

    # DEF COMPONENTS
    units = 1000.0
    in_components = False
    pending = ""
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = db.Box(numbers[0], numbers[1], numbers[-2], numbers[-1]) * (1000.0 / units)
                frame = db.Region(die) - db.Region(die.enlarged(-2000, -2000))
                top.shapes(outline).insert(frame)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
                if not wire_nets:
                    break
            elif line.startswith("NETS") and wire_nets:
                break
            elif in_components:
                pending += line.strip() + " "
                if not pending.rstrip().endswith(";"):
                    continue
                match = placed.match(pending)
                pending = ""
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in sizes or "tapvpwrvgnd" in master or "fill" in master or "decap" in master:
                    continue
                width_um, height_um = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width_um, height_um = height_um, width_um
                x0 = int(int(x) * 1000.0 / units)
                y0 = int(int(y) * 1000.0 / units)
                box = db.Box(x0, y0, x0 + int(width_um * 1000), y0 + int(height_um * 1000))
                if width_um > 100:
                    top.shapes(macro).insert(box)
                    continue
                clean = name.replace("\\", "")
                layer = next((index for pattern, index in patterns if pattern.search(clean)), other)
                top.shapes(layer).insert(box)
                if clean in marks:
                    top.shapes(marked).insert(db.Box(box.center(), box.center()).enlarged(8000, 8000))
                    found += 1

    # DEF NETS
    if wire_nets:
        point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
        current = None
        with open(def_path) as text:
            in_nets = False
            for line in text:
                if line.startswith("NETS"):
                    in_nets = True
                    continue
                if line.startswith("END NETS"):
                    break
                if not in_nets:
                    continue
                header = re.match(r"^\s*-\s+(\S+)", line)
                if header:
                    current = header.group(1).replace("\\", "")
                if current not in wire_nets:
                    continue
                drawn.add(current)
                previous = None
                for x, y in point.findall(line):
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    if previous:
                        scale = 1000.0 / units
                        segment = db.Box(int(min(previous[0], x) * scale), int(min(previous[1], y) * scale),
                                         int(max(previous[0], x) * scale), int(max(previous[1], y) * scale))
                        top.shapes(net_layers[current]).insert(segment.enlarged(2000, 2000))
                    previous = (x, y)
        if drawn != wire_nets:
            sys.exit(f"layout image: nets {sorted(wire_nets - drawn)} are not in {def_path}")

    # DRAWING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)

    def add(layer, colour, dither):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)

    for name, _, colour in UNITS:
        add(layers[name], colour, 0)
    add(other, OTHER_COLOUR, 0)
    add(macro, MACRO_COLOUR, 2)
    add(outline, 0x000000, 0)
    add(marked, 0xFF0000, 0)
    add(wired, NET_COLOUR, 0)
    for name, colour in reversed(NET_CLASSES):
        add(class_layers[name], colour, 0)
    if marks and found != len(marks):
        sys.exit(f"layout image: {len(marks) - found} of {len(marks)} marked cells are not in {def_path}")
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(image, width, height)


if __name__ == "__main__":
    sys.exit(main())
