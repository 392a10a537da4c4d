import argparse
import re

import klayout.db as db
import klayout.lay as lay

SPARE = re.compile(r"^spare_b(\d+)_")
COMPONENT = re.compile(
    r"^-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)"
)
ROTATED = {"E", "W", "FE", "FW"}
SKIPPED_CLASSES = {"CORE SPACER", "CORE WELLTAP"}

# Layer, fill, frame, frame width
STYLES = {
    "cells": (1, 0x6e6e6e, 0x6e6e6e, 1),
    "spares": (2, 0xffd400, 0xffd400, 1),
    "used": (6, 0xff2020, 0xff2020, 1),
    "banks": (3, None, 0xff8c00, 1),
    "macros": (4, None, 0x40c8ff, 2),
    "die": (5, None, 0xffffff, 2),
}


def read_lef_sizes(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "CORE", "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE" and masters[name]["size"] is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


def read_def(path):
    units = 1000
    die = []
    components = []
    with open(path) as design:
        in_components = False
        statement = ""
        for line in design:
            if not in_components:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    die = list(zip(numbers[0::2], numbers[1::2]))
                elif line.startswith("COMPONENTS"):
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                match = COMPONENT.match(statement.strip())
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
                statement = ""
    return units, die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("image_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=2000)
    parser.add_argument("--window", nargs=2, type=float, metavar=("X0", "X1"),
                        help="draw only x from X0 to X1 (um)")
    parser.add_argument("--used", help="a fix's change report, whose 'spare NAME' lines name the spares drawn in red")
    args = parser.parse_args()

    used = set()
    if args.used:
        with open(args.used) as report:
            used = {words[1] for words in (line.split() for line in report) if len(words) == 2 and words[0] == "spare"}
        if not used:
            raise SystemExit(f"{args.used} names no spare")

    masters = read_lef_sizes(args.lef)
    units, die, components = read_def(args.def_file)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {group: layout.layer(style[0], 0) for group, style in STYLES.items()}

    # Cells by group
    banks = {}
    missing = set()
    for name, master, x, y, orient in components:
        cell = masters.get(master)
        if cell is None or cell["size"] is None:
            missing.add(master)
            continue
        if cell["class"] in SKIPPED_CLASSES:
            continue
        width, height = (round(size * units) for size in cell["size"])
        if orient in ROTATED:
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        spare = SPARE.match(name)
        if cell["class"].startswith("BLOCK"):
            group = "macros"
        elif spare:
            group = "used" if name in used else "spares"
            bank = int(spare.group(1))
            banks[bank] = banks.get(bank, db.Box()) + box
        else:
            group = "cells"
        top.shapes(layers[group]).insert(box)
    if missing:
        raise SystemExit(f"no LEF size for {', '.join(sorted(missing))}")
    if not banks:
        raise SystemExit(f"no spare cells in {args.def_file}")
    drawn = {name for name, *_ in components} & used
    if drawn != used:
        raise SystemExit(f"no such spare in {args.def_file}: {', '.join(sorted(used - drawn))}")

    # Die outline
    if len(die) == 2:
        outline = db.Polygon(db.Box(*die[0], *die[1]))
    else:
        outline = db.Polygon([db.Point(*point) for point in die])
    top.shapes(layers["die"]).insert(outline)

    # Picture window
    die_box = outline.bbox()
    if args.window:
        die_box = db.Box(round(args.window[0] * units), die_box.bottom,
                         round(args.window[1] * units), die_box.top)
    window = die_box.enlarged(die_box.width() // 100, die_box.width() // 100)
    height = round(args.width * window.height() / window.width())
    pixel = window.width() / args.width

    # Bank outlines
    margin = round(max(0.3 * units, 2 * pixel))
    outlines = {bank: box.enlarged(margin, margin) for bank, box in banks.items()}
    for outline_box in outlines.values():
        top.shapes(layers["banks"]).insert(outline_box)

    # Bank numbers
    # A number goes left of its bank, or else right, above or below, wherever
    # it clears the other banks and numbers. It is 12 pixels high at every width.
    size = round(12 * pixel)
    taken = list(outlines.values())
    for bank, box in sorted(outlines.items()):
        label = db.Text(f"b{bank:02d}", db.Trans(), size, 1)
        width = 3 * size
        gap = margin
        middle = box.center().y
        places = [
            (box.left - gap, middle, db.HAlign.HAlignRight, db.VAlign.VAlignCenter,
             db.Box(box.left - gap - width, middle - size // 2, box.left - gap, middle + size // 2)),
            (box.right + gap, middle, db.HAlign.HAlignLeft, db.VAlign.VAlignCenter,
             db.Box(box.right + gap, middle - size // 2, box.right + gap + width, middle + size // 2)),
            (box.center().x, box.top + gap, db.HAlign.HAlignCenter, db.VAlign.VAlignBottom,
             db.Box(box.center().x - width // 2, box.top + gap, box.center().x + width // 2, box.top + gap + size)),
            (box.center().x, box.bottom - gap, db.HAlign.HAlignCenter, db.VAlign.VAlignTop,
             db.Box(box.center().x - width // 2, box.bottom - gap - size, box.center().x + width // 2, box.bottom - gap)),
        ]
        clear = [place for place in places
                 if window.contains(place[4].p1) and window.contains(place[4].p2)
                 and not any(place[4].overlaps(other) for other in taken)]
        x, y, halign, valign, area = (clear or places)[0]
        label.trans = db.Trans(x, y)
        label.halign = halign
        label.valign = valign
        taken.append(area)
        top.shapes(layers["banks"]).insert(label)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#ffffff")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for group, (number, fill, frame, width) in STYLES.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.name = group
        node.frame_color = frame
        node.width = width
        if fill is None:
            node.dither_pattern = 1
        else:
            node.fill_color = fill
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)

    view.save_image_with_options(args.image_file, args.width, height, 1, 1, 0,
                                 window.to_dtype(layout.dbu), False)
    print(f"{len(components)} components, {len(banks)} spare banks, {len(used)} spares in use, "
          f"{args.width} x {height} pixels")


if __name__ == "__main__":
    main()
