#!/usr/bin/env python3
import argparse
import os
import re
import sys

EDGES = ("south", "east", "north", "west")
FROZEN_EDGES = ("south", "west", "north")
SUPPLY_USES = ("POWER", "GROUND")


class DefError(Exception):
    pass


# DEF READER
# Only the units, the die and the PINS section are read. Every word of a pin
# entry must be understood, so that a pin is never dropped unnoticed.

def read_pins(path):
    units = None
    die = None
    entries = []
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    raise DefError(f"{path}: the die is not a rectangle: {line.strip()}")
                die = points
            elif re.match(r"PINS \d+ ;", line):
                count = int(line.split()[1])
                entries = pin_entries(source, path)
                if len(entries) != count:
                    raise DefError(f"{path}: PINS says {count} pins, {len(entries)} read")
                break
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA ahead of the pins")
    if not entries:
        raise DefError(f"{path}: no PINS section")
    return units, die, [parse_pin(entry, path) for entry in entries]


def pin_entries(source, path):
    entries = []
    words = []
    for line in source:
        if line.startswith("END PINS"):
            if words:
                raise DefError(f"{path}: pin entry without its closing semicolon: {' '.join(words[:4])}")
            return entries
        for word in line.split():
            words.append(word)
            if word == ";":
                entries.append(words)
                words = []
    raise DefError(f"{path}: PINS section without END PINS")


def parse_pin(words, path):
    if words[0] != "-":
        raise DefError(f"{path}: pin entry does not start with '-': {' '.join(words[:4])}")
    pin = {"name": words[1].replace("\\", ""), "use": "SIGNAL", "shapes": [], "place": None}
    position = 2

    def take(count):
        nonlocal position
        if position + count > len(words):
            raise DefError(f"{path}: pin {pin['name']} ends early")
        taken = words[position:position + count]
        position += count
        return taken

    def point():
        opening, x, y, closing = take(4)
        if opening != "(" or closing != ")":
            raise DefError(f"{path}: pin {pin['name']}: expected a point, read {opening} {x} {y} {closing}")
        return int(x), int(y)

    while position < len(words) - 1:
        plus, keyword = take(2)
        if plus != "+":
            raise DefError(f"{path}: pin {pin['name']}: unexpected '{plus}'")
        if keyword in ("NET", "DIRECTION"):
            take(1)
        elif keyword == "USE":
            pin["use"] = take(1)[0]
        elif keyword in ("SPECIAL", "PORT"):
            pass
        elif keyword == "LAYER":
            layer = take(1)[0]
            low = point()
            high = point()
            pin["shapes"].append((layer, low, high))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            place = point()
            orient = take(1)[0]
            if orient != "N":
                raise DefError(f"{path}: pin {pin['name']} has orientation {orient}; only N is read")
            pin["place"] = place
        else:
            raise DefError(f"{path}: pin {pin['name']}: cannot read '+ {keyword}'")
    return pin


# PIN ORDER

def pin_rows(units, die, pins, path):
    x_low, y_low, x_high, y_high = die
    rows = {edge: [] for edge in EDGES}
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            continue
        if pin["place"] is None or len(pin["shapes"]) != 1:
            raise DefError(f"{path}: pin {pin['name']} is unplaced or has {len(pin['shapes'])} shapes")
        layer, (left, bottom), (right, top) = pin["shapes"][0]
        x, y = pin["place"]
        box = (x + left, y + bottom, x + right, y + top)
        touched = [edge for edge, touches in (("west", box[0] == x_low), ("south", box[1] == y_low),
                                              ("east", box[2] == x_high), ("north", box[3] == y_high)) if touches]
        if len(touched) != 1:
            raise DefError(f"{path}: pin {pin['name']} touches {len(touched)} edges of the die")
        edge = touched[0]
        along = (box[0] + box[2]) if edge in ("south", "north") else (box[1] + box[3])
        rows[edge].append({"pin": pin["name"], "edge": edge, "layer": layer, "position": along / 2 / units})
    for edge in EDGES:
        rows[edge].sort(key=lambda row: row["position"])
        for index, row in enumerate(rows[edge]):
            row["index"] = index
    return rows


def write_table(rows, path, source, reference):
    width = max(len(row["pin"]) for edge in EDGES for row in rows[edge])
    lines = [f"# Pin order of {source}, written by scripts/pin_order.py.",
             "# Positions are pin centres in um, from west to east on the south and north",
             "# edges and from south to north on the east and west edges, and the index",
             "# counts from 0 in the same direction. VDD and VSS (M7 straps) are left out."]
    if reference:
        lines.append(f"# South, west and north rows equal those of {reference}, and the east pins keep its order.")
    lines.append(f"{'pin':<{width}}  edge   layer  position  index")
    for edge in EDGES:
        for row in rows[edge]:
            lines.append(f"{row['pin']:<{width}}  {row['edge']:<5}  {row['layer']:<5}  {row['position']:8.3f}  {row['index']:5d}")
    temporary = path + ".new"
    with open(temporary, "w") as table:
        table.write("\n".join(lines) + "\n")
    os.replace(temporary, path)


# REVISION CHECK

def compare(rows, reference_rows):
    faults = []
    for edge in FROZEN_EDGES:
        ours = {row["pin"]: row for row in rows[edge]}
        theirs = {row["pin"]: row for row in reference_rows[edge]}
        for name in sorted(set(theirs) - set(ours)):
            faults.append(f"{edge}: {name} is missing")
        for name in sorted(set(ours) - set(theirs)):
            faults.append(f"{edge}: {name} is not on this edge in the reference")
        for name in sorted(set(ours) & set(theirs)):
            for key in ("layer", "position", "index"):
                if ours[name][key] != theirs[name][key]:
                    faults.append(f"{edge}: {name} {key} {ours[name][key]} against {theirs[name][key]}")
    ours = [row["pin"] for row in rows["east"]]
    theirs = [row["pin"] for row in reference_rows["east"]]
    if ours != theirs:
        if sorted(ours) != sorted(theirs):
            faults.append(f"east: other pins ({len(ours)} against {len(theirs)})")
        else:
            first = next(i for i, (a, b) in enumerate(zip(ours, theirs)) if a != b)
            faults.append(f"east: out of order at index {first}, {ours[first]} where {theirs[first]} stands")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Pin order table of a routed top, read from its DEF")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--reference", help="DEF of revision A, whose south, west and north pins and east order must be kept")
    args = parser.parse_args()

    try:
        rows = pin_rows(*read_pins(args.def_file), args.def_file)
        faults = []
        if args.reference:
            faults = compare(rows, pin_rows(*read_pins(args.reference), args.reference))
    except (DefError, OSError) as error:
        print(f"pin order: {error}", file=sys.stderr)
        faults = None

    if faults is None or faults:
        if os.path.exists(args.output):
            os.remove(args.output)
        for fault in (faults or [])[:20]:
            print(f"pin order: {fault}", file=sys.stderr)
        if faults:
            print(f"pin order: FAIL, {len(faults)} differences from {args.reference}", file=sys.stderr)
        return 1

    write_table(rows, args.output, args.def_file, args.reference)
    counts = ", ".join(f"{len(rows[edge])} {edge}" for edge in EDGES)
    verdict = f", same as {args.reference} but for the east positions" if args.reference else ""
    print(f"pin order: {counts}{verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
