#!/usr/bin/env python3
"""Print the [power] sources of the top level for its die.

Each rail's bumps stand 40 um apart, each a 16 um pad centred on one of the
rail's M9 straps (VDD straps at x = 14.16 + 20 k, VSS at 4.16 + 20 k), fed at
three points along the pad. Usage: bump_sources.py WIDTH HEIGHT (um).
"""
import sys

PITCH = 40.0
PAD = 16.0
RAILS = {"VDD": (14.16, 20.0), "VSS": (24.16, 40.0)}


def points(width, height, x0, y0):
    x = x0
    while x < width:
        y = y0
        while y + PAD / 2 <= height:
            for offset in (-PAD / 2, 0.0, PAD / 2):
                yield x, y + offset
            y += PITCH
        x += PITCH


def main():
    width, height = (float(value) for value in sys.argv[1:3])
    for rail, (x0, y0) in RAILS.items():
        entries = ['["M9", %.2f, %.2f]' % point for point in points(width, height, x0, y0)]
        print("sources.%s = [" % rail)
        for start in range(0, len(entries), 3):
            print("    " + ", ".join(entries[start:start + 3]) + ",")
        print("]")


if __name__ == "__main__":
    main()
