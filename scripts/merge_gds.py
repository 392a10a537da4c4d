#!/usr/bin/env python3
"""Puts a hardened block's GDS into a top's GDS in place of its empty abstract."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("block")
    parser.add_argument("--cell", required=True, help="the block's cell, empty in the top's GDS")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.top)
    if not layout.has_cell(args.cell):
        sys.exit(f"{args.cell} is not in {args.top}")
    if not layout.cell(args.cell).is_empty():
        sys.exit(f"{args.cell} is already drawn in {args.top}")

    # Cells that both files hold, the kit's among them, are replaced and not
    # added to, since adding would draw every shape of them twice.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(args.block, options)
    if layout.cell(args.cell).is_empty():
        sys.exit(f"{args.block} holds no drawing of {args.cell}")
    layout.write(args.output)


if __name__ == "__main__":
    main()
