#!/usr/bin/env python3
"""Write a bad case of the floorplan check from a placed DEF, just past one of its bounds.

rows_short  cuts every row in the channel of banks 0 and 1 at its east end to the longest whole
            number of sites under 14 um (13.986 um), or by one site where it is that short already.
keepout_x   moves bank 1 west until the channel's rows stand 0.001 um inside its 2.16 um keep-out.
keepout_y   moves bank 0's row of banks north until the nearest row above bank 0 stands 0.001 um
            inside its 1.08 um keep-out.
"""
import argparse
import re
import sys

KEEPOUT_X = 2160
KEEPOUT_Y = 1080
CHANNEL_ROWS = 14000
MACRO = "fakeregfile_128x64"
ROW = re.compile(r"^(\s*ROW\s+\S+\s+\S+\s+)(-?\d+)\s+(-?\d+)(\s+\S+\s+DO\s+)(\d+)(\s+BY\s+1\s+STEP\s+)(\d+)(\s+0\s*;.*)$")
BANK = re.compile(r"^(\s*-\s+g_bank\\\[(\d+)\\\]\S*\s+" + MACRO + r"\s+\+\s+\w+\s+\(\s+)(-?\d+)\s+(-?\d+)(\s+\)\s+\S+\s*;.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the register file's LEF, for its size")
    parser.add_argument("--case", required=True, choices=["rows_short", "keepout_x", "keepout_y"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    size = None
    with open(args.lef) as lef:
        for line in lef:
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match:
                size = (float(match.group(1)), float(match.group(2)))
                break
    lines = open(args.def_file).read().split("\n")
    units = None
    rows = {}
    banks = {}
    for index, line in enumerate(lines):
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            units = int(match.group(1))
        match = ROW.match(line)
        if match:
            rows[index] = match
        match = BANK.match(line)
        if match:
            banks[int(match.group(2))] = (index, match)
    if size is None or units is None or not rows or 0 not in banks or 1 not in banks:
        sys.exit("bad_floorplan.py: no macro size, units, rows or banks 0 and 1 in the inputs")
    width = round(size[0] * units)
    height = round(size[1] * units)
    scale = units / 1000.0

    def box(bank):
        match = banks[bank][1]
        x, y = int(match.group(3)), int(match.group(4))
        return x, y, x + width, y + height

    def row_box(match):
        x, y = int(match.group(2)), int(match.group(3))
        return x, y, x + int(match.group(5)) * int(match.group(7)), y

    west, east = box(0), box(1)
    channel = [index for index, match in rows.items()
               if west[1] <= row_box(match)[1] < west[3] and row_box(match)[0] >= west[2] and row_box(match)[2] <= east[0]]
    if not channel:
        sys.exit("bad_floorplan.py: no rows in the channel of banks 0 and 1")

    if args.case == "rows_short":
        # The longest whole number of sites under the channel's 14 um, or one site less than the row
        # has where it is already that short.
        site = int(rows[channel[0]].group(7))
        under = int((CHANNEL_ROWS * scale - 1) // site)
        for index in channel:
            match = rows[index]
            count = min(int(match.group(5)) - 1, under)
            lines[index] = "%s%s %s%s%d%s%s%s" % (match.group(1), match.group(2), match.group(3), match.group(4),
                                                count, match.group(6), match.group(7), match.group(8))
        print("rows_short: %d channel rows cut to at most %d sites (%.3f um)" % (len(channel), under, under * site / units))
    elif args.case == "keepout_x":
        row_end = max(row_box(rows[index])[2] for index in channel)
        shift = east[0] - row_end - round(KEEPOUT_X * scale) + 1
        index, match = banks[1]
        lines[index] = "%s%d %s%s" % (match.group(1), int(match.group(3)) - shift, match.group(4), match.group(5))
        print("keepout_x: bank 1 moved west by %d units, %d units from the rows" % (shift, east[0] - shift - row_end))
    else:
        above = [row_box(match)[1] for match in rows.values()
                 if row_box(match)[1] >= west[3] and row_box(match)[0] < west[2] + KEEPOUT_X * scale
                 and row_box(match)[2] > west[0] - KEEPOUT_X * scale]
        if not above:
            sys.exit("bad_floorplan.py: no row above bank 0")
        shift = min(above) - west[3] - round(KEEPOUT_Y * scale) + 1
        moved = [bank for bank in banks if box(bank)[1] == west[1]]
        for bank in moved:
            index, match = banks[bank]
            lines[index] = "%s%s %d%s" % (match.group(1), match.group(3), int(match.group(4)) + shift, match.group(5))
        print("keepout_y: banks %s moved north by %d units, bank 0 %d units below the row above"
              % (" ".join(str(bank) for bank in sorted(moved)), shift, min(above) - west[3] - shift))
    with open(args.out, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
