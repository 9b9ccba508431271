#!/usr/bin/env python3
"""Placement picture"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Colour each unit by the leading part of its instance names
GROUPS = [
    ("u_secant_unit", 0xd04040),
    ("u_lattice_file", 0x3070d0),
    ("u_march", 0x40a040),
    ("u_interpolate", 0x40a040),
    ("u_locate", 0x40a040),
    ("u_crossing_pick", 0xc0a020),
    ("u_result", 0xa040c0),
    ("u_lattice_store", 0x3070d0),
    ("u_job_queue", 0xd07030),
    ("u_dispatcher", 0xc0a020),
    ("u_fill_buffer", 0x40a0a0),
    ("u_axi", 0xa040c0),
]
OTHER = 0xb0b0b0
MACRO = 0x303030
TILE = 0xc8c8d8


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draw the placed instances of a DEF, coloured by unit")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    # Read cell sizes from the kit's and the project's abstracts
    lef_dir = os.path.join(PLATFORM, "lef")
    lefs = sorted(os.path.join(lef_dir, name) for name in os.listdir(lef_dir) if name.endswith(".lef"))
    lefs += args.lef
    for path in lefs:
        if not os.path.exists(path):
            sys.exit(f"layout_picture: missing LEF {path}")
    sizes = read_sizes(lefs)

    # Read the die and the placed components
    print(f"layout_picture: reading {args.def_file}")
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.S)

    # Draw one layer a colour
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("PLACEMENT")
    colours = [colour for _, colour in GROUPS] + [OTHER, MACRO, TILE, 0x000000]
    layers = {colour: layout.layer(index + 1, 0) for index, colour in enumerate(dict.fromkeys(colours))}
    top.shapes(layers[0x000000]).insert(db.Box(die[0], die[1], die[2], die[3]))
    count = 0
    missing = set()
    for entry in components.split(";"):
        match = pattern.search(entry)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        colour = MACRO if width * height > 50.0 else OTHER
        if master == "sado_tile":
            colour = TILE
        for prefix, group_colour in GROUPS:
            if name.lstrip("\\").startswith(prefix):
                colour = group_colour if colour == OTHER else colour
                break
        box = db.Box(int(x), int(y), int(x) + int(width * units), int(y) + int(height * units))
        top.shapes(layers[colour]).insert(box)
        count += 1
    if missing:
        sys.exit(f"layout_picture: no LEF size for {sorted(missing)[:5]}")
    print(f"layout_picture: {count} instances")

    # Render the picture
    scratch = args.png + ".gds"
    layout.write(scratch)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(scratch, True)
    view.clear_layers()
    for colour, layer in layers.items():
        info = layout.get_info(layer)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if colour != 0x000000 else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    box = db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units)
    view.zoom_box(box.enlarged(1.0, 1.0))
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    os.remove(scratch)
    print(f"layout_picture: wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
