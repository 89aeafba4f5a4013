#!/usr/bin/env python3

import argparse
import re
import sys

PITCH = 50.0        # um between bumps of one rail
PAD = 16.0          # um, square pad
RAILS = ("VSS", "VDD")
M8_PITCH = 6.25     # um between strap pairs on M8 (level)
M9_PITCH = 6.25     # um between strap pairs on M9 (upright)
SPLIT = 3.0         # um from a VSS strap to the VDD strap of its pair
ROW_STEP = 25.0     # um from a VSS bump to the next VDD bump of its row

# Both rails share the bump rows, and along a row VSS and VDD alternate every 25 um. A VDD bump stands
# on the VDD strap of the pair 25 um after the VSS bump's.
VDD_STEP = (ROW_STEP + SPLIT, SPLIT)


def read_def(path):
    """Die size in um and, for each rail, its M9 (upright) and M8 (level) stripes as (centre, low, high)."""
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    box = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)[0]
    stripes = {rail: {"M9": [], "M8": []} for rail in RAILS}
    for net in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
        rail = net.split()[0]
        if rail not in stripes:
            continue
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M8|M9)\s+\d+[^(;]*((?:\(\s*[\d*\s]+\)\s*)+)", net):
            corners, last = [], None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)", points):
                last = (float(x) if x != "*" else last[0], float(y) if y != "*" else last[1])
                corners.append(last)
            for (x1, y1), (x2, y2) in zip(corners, corners[1:]):
                if layer == "M9" and x1 == x2:
                    stripes[rail]["M9"].append((x1 / units, min(y1, y2) / units, max(y1, y2) / units))
                elif layer == "M8" and y1 == y2:
                    stripes[rail]["M8"].append((y1 / units, min(x1, x2) / units, max(x1, x2) / units))
    return box[2] - box[0], box[3] - box[1], stripes


def planned_stripes(width, height, first):
    """The stripes of the plan: VSS and VDD straps in pairs every 6.25 um on M8 and on M9, a VSS pair
    crossing at the first VSS bump."""
    stripes = {}
    for index, rail in enumerate(RAILS):
        column = first[0] % M9_PITCH + index * SPLIT
        row = first[1] % M8_PITCH + index * SPLIT
        columns = [column + M9_PITCH * step for step in range(int((width - 1.0 - column) // M9_PITCH) + 1)]
        rows = [row + M8_PITCH * step for step in range(int((height - 1.0 - row) // M8_PITCH) + 1)]
        stripes[rail] = {"M9": [(x, 0.0, height) for x in columns],
                         "M8": [(y, 0.0, width) for y in rows]}
    return stripes


def bumps(width, height, first):
    """Centres of a rail's bumps on the 50 um lattice from its first bump, with the whole pad on the die."""
    x0, y0 = first
    columns = [x0 + PITCH * step for step in range(int((width - PAD / 2 - x0) // PITCH) + 1)]
    rows = [y0 + PITCH * step for step in range(int((height - PAD / 2 - y0) // PITCH) + 1)]
    return [(x, y) for x in columns for y in rows]


def feed_points(rail, width, height, stripes, first):
    """Three points on the M9 stripe under each bump, at its centre and 6 um above and below. Each bump
    must sit where an M9 and an M8 stripe of its own rail cross."""
    points = []
    for x, y in bumps(width, height, first):
        upright = [(low, high) for centre, low, high in stripes["M9"] if abs(centre - x) < 0.001 and low <= y <= high]
        level = [(left, right) for centre, left, right in stripes["M8"] if abs(centre - y) < 0.001 and left <= x <= right]
        if not upright or not level:
            sys.exit(f"the {rail} bump at ({x:.3f}, {y:.3f}) is not on a crossing of {rail} M8 and M9 stripes")
        low, high = upright[0]
        points += [(x, y + step) for step in (-6.0, 0.0, 6.0) if low <= y + step <= high]
    return points


def main():
    parser = argparse.ArgumentParser(description="Write the top's supply feed points under its bump pads as a [power] table.")
    parser.add_argument("--def", dest="layout", help="the top's DEF, whose M8 and M9 stripes place the bumps")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), default=(490.32, 326.16),
                        help="die size in um where no DEF is given")
    parser.add_argument("--offset", nargs=2, type=float, metavar=("X", "Y"), default=(11.92, 11.08),
                        help="centre of the first VSS bump in um from the die's corner, which the first VSS M9 and M8 "
                             "stripes cross")
    parser.add_argument("--out", default="-")
    args = parser.parse_args()

    if args.layout:
        width, height, stripes = read_def(args.layout)
        source = args.layout
    else:
        width, height = args.die
        stripes = planned_stripes(width, height, args.offset)
        source = (f"the planned grid: a die of {width:g} x {height:g} um, first VSS bump at "
                  f"({args.offset[0]:g}, {args.offset[1]:g}) um")

    lines = [f"# Generated by scripts/power_sources.py from {source}. Do not edit by hand.", "[power]"]
    for rail in RAILS:
        first = args.offset if rail == "VSS" else (args.offset[0] + VDD_STEP[0], args.offset[1] + VDD_STEP[1])
        points = feed_points(rail, width, height, stripes[rail], first)
        if not points:
            sys.exit(f"no bump of {rail}: its M8 and M9 stripes never cross inside the die")
        body = ",\n".join(f'    ["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        lines += [f"sources.{rail} = [", body, "]"]
    text = "\n".join(lines) + "\n"
    if args.out == "-":
        sys.stdout.write(text)
    else:
        with open(args.out, "w") as out:
            out.write(text)


if __name__ == "__main__":
    main()
