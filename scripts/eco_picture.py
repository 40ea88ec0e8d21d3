#!/usr/bin/env python3
"""Picture of the ECO top's east strip: placed cells in grey, macros in green, the ECO's cells in red."""

import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (16, 16, 16)
CELL = (110, 110, 110)
MACRO = (120, 170, 90)
PARTITION = (60, 60, 90)
ADDED = (230, 40, 40)
FILL_PREFIXES = ("FILLER", "TAP", "PHY_")


class PictureError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not body:
        raise PictureError(f"{path}: no units, die area or components")
    scale = float(units.group(1))
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", body.group(1), re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if place:
            x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
            components.append((match.group(1), match.group(2), x, y, place.group(3)))
    return [int(value) / scale for value in die.groups()], components


def read_added(path):
    added = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split(" ")
            if fields[0] == "added" and len(fields) > 1:
                added.add(fields[1])
    if not added:
        raise PictureError(f"{path}: no added cell")
    return added


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--added", required=True, help="the ECO's cell report")
    parser.add_argument("--west", default="u_lane0", help="the strip starts east of this instance")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef)
        die, components = read_def(arguments.def_file)
        added = read_added(arguments.added)
    except (OSError, PictureError) as error:
        sys.exit(f"eco picture: {error}")

    by_name = {name: (master, x, y, orient) for name, master, x, y, orient in components}
    missing = sorted(added - by_name.keys())
    if missing:
        sys.exit(f"eco picture: {len(missing)} added cells are not placed in the DEF, such as {missing[0]}")
    if arguments.west not in by_name or by_name[arguments.west][0] not in sizes:
        sys.exit(f"eco picture: no placed {arguments.west} of known size")
    master, x, y, orient = by_name[arguments.west]
    west = x + sizes[master][1 if orient in ("E", "W", "FE", "FW") else 0]
    east = die[2]
    north = min(die[3], max(by_name[name][2] + 50.0 for name in added))
    south = die[1]
    per_pixel = (east - west) / arguments.width
    width = arguments.width
    height = int((north - south) / per_pixel) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def paint(x0, y0, x1, y1, colour, least=1):
        left = int((x0 - west) / per_pixel)
        right = max(left + least, int((x1 - west) / per_pixel) + 1)
        bottom = int((y0 - south) / per_pixel)
        top = max(bottom + least, int((y1 - south) / per_pixel) + 1)
        for row in range(max(0, bottom), min(height, top)):
            line = (height - 1 - row) * width
            for column in range(max(0, left), min(width, right)):
                pixels[(line + column) * 3:(line + column) * 3 + 3] = bytes(colour)

    unknown = set()
    for name, master, x, y, orient in components:
        if master.startswith(FILL_PREFIXES) or "fill" in master or name in added:
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        colour = PARTITION if master == "dte_lane" else MACRO if size_y > 20 else CELL
        paint(x, y, x + size_x, y + size_y, colour)
    if unknown:
        sys.exit(f"eco picture: no size for {', '.join(sorted(unknown))}")
    for name in sorted(added):
        master, x, y, orient = by_name[name]
        size_x, size_y = sizes.get(master, (1.0, 1.0))
        paint(x - 3.0, y - 3.0, x + size_x + 3.0, y + size_y + 3.0, ADDED, least=4)

    write_png(arguments.out, width, height, pixels)
    print(f"eco picture: {arguments.out}, {width} x {height}, {len(added)} added cells marked, "
          f"{west:.0f} to {east:.0f} um east and {south:.0f} to {north:.0f} um north")


if __name__ == "__main__":
    main()
