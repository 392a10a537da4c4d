#!/usr/bin/env python3
"""Checks that the top's M6 mesh lands on every slice exactly at the slice's supply pin shapes."""
import argparse
import re
import sys
from pathlib import Path

from feed_points import landings, slice_size


def pin_shapes(lef_path, net):
    """Centres of the net's M5 pin rectangles in the slice's abstract."""
    text = Path(lef_path).read_text()
    pin = re.search(rf"^\s*PIN {net}\n(.*?)^\s*END {net}\n", text, re.S | re.M)
    if not pin:
        sys.exit(f"no pin {net} in {lef_path}")
    centres = set()
    layer = None
    for line in pin.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            if layer != "M5":
                sys.exit(f"{net} has a pin shape on {layer}, expected M5 only")
            centres.add((round((x0 + x1) / 2, 3), round((y0 + y1) / 2, 3)))
    return centres


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--top-def", action="append", required=True, help="a routed top; may repeat")
    parser.add_argument("--instances", default="u_slice0 u_slice1 u_slice2 u_slice3")
    args = parser.parse_args()

    width, height = slice_size(args.slice_lef)
    pins = {net: pin_shapes(args.slice_lef, net) for net in ("VDD", "VSS")}
    failures = 0
    for top_def in args.top_def:
        for instance in args.instances.split():
            points = landings(top_def, instance, width, height)
            for net in ("VDD", "VSS"):
                found = points.get(net, set())
                unlanded = pins[net] - found
                off_pin = found - pins[net]
                status = "ok" if not unlanded and not off_pin and found else "FAIL"
                print(f"{status:4} {top_def} {instance} {net}: {len(pins[net])} pin shapes, "
                      f"{len(found)} landings, {len(unlanded)} shapes without a landing, {len(off_pin)} landings off a shape")
                for x, y in sorted(unlanded)[:3]:
                    print(f"     no landing on the shape at ({x}, {y})")
                for x, y in sorted(off_pin)[:3]:
                    print(f"     landing off every shape at ({x}, {y})")
                if status == "FAIL":
                    failures += 1
    if failures:
        sys.exit(f"LANDINGS FAIL: {failures} slice rails")
    print("LANDINGS PASS")


if __name__ == "__main__":
    main()
