#!/usr/bin/env python3
"""Writes a copy of a GDS with boxes added to its top cell, as a bad input for the layer comparison."""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--box", nargs=5, action="append", required=True, metavar=("LAYER/DATATYPE", "X0", "Y0", "X1", "Y1"),
                        help="a box in um, such as 19/0 390 104 390.5 104.1")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    for layer, x0, y0, x1, y1 in args.box:
        number, datatype = (int(value) for value in layer.split("/"))
        index = layout.layer(number, datatype)
        top.shapes(index).insert(kdb.DBox(float(x0), float(y0), float(x1), float(y1)))
        print("gds_doctor: %s box %s %s %s %s um in %s" % (layer, x0, y0, x1, y1, top.name))

    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    return 0


if __name__ == "__main__":
    sys.exit(main())
