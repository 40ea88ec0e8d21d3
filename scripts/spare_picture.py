#!/usr/bin/env python3
"""Picture of a placed or routed level: cells in grey, macros in green, partitions in blue, spare groups in red."""

import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (16, 16, 16)
CELL = (110, 110, 110)
MACRO = (120, 170, 90)
PARTITION = (60, 60, 90)
SPARE = (230, 40, 40)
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


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def place_box(sizes, master, x, y, orient):
    """Box of a placed instance, in microns."""
    size_x, size_y = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    return x, y, x + size_x, y + size_y


class Canvas:
    """Pixels over a window of the die, north up."""

    def __init__(self, west, south, east, north, width):
        self.west, self.south = west, south
        self.per_pixel = (east - west) / width
        self.width = width
        self.height = int((north - south) / self.per_pixel) + 1
        self.pixels = bytearray(BACKGROUND * (self.width * self.height))

    def paint(self, x0, y0, x1, y1, colour, least=1):
        left = int((x0 - self.west) / self.per_pixel)
        right = max(left + least, int((x1 - self.west) / self.per_pixel) + 1)
        bottom = int((y0 - self.south) / self.per_pixel)
        top = max(bottom + least, int((y1 - self.south) / self.per_pixel) + 1)
        for row in range(max(0, bottom), min(self.height, top)):
            line = (self.height - 1 - row) * self.width
            for column in range(max(0, left), min(self.width, right)):
                self.pixels[(line + column) * 3:(line + column) * 3 + 3] = bytes(colour)

    def write(self, path):
        write_png(path, self.width, self.height, self.pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_", help="cells whose names begin so are marked")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef)
        die, components = read_def(arguments.def_file)
    except (OSError, PictureError) as error:
        sys.exit(f"spare picture: {error}")

    west, south, east, north = die
    canvas = Canvas(west, south, east, north, arguments.width)
    paint = canvas.paint
    per_pixel = canvas.per_pixel

    def extent(master, x, y, orient):
        return place_box(sizes, master, x, y, orient)

    unknown = set()
    marked = []
    for name, master, x, y, orient in components:
        if master.startswith(FILL_PREFIXES) or "fill" in master:
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        if name.startswith(arguments.prefix):
            marked.append(extent(master, x, y, orient))
            continue
        x0, y0, x1, y1 = extent(master, x, y, orient)
        colour = PARTITION if master == "dte_lane" else MACRO if y1 - y0 > 20 else CELL
        paint(x0, y0, x1, y1, colour)
    if unknown:
        sys.exit(f"spare picture: no size for {', '.join(sorted(unknown))}")
    if not marked:
        sys.exit(f"spare picture: no cell named {arguments.prefix}* in {arguments.def_file}")

    # Each spare cell is drawn with a margin of four pixels, so that a group shows at any width.
    margin = 4 * per_pixel
    for x0, y0, x1, y1 in marked:
        paint(x0 - margin, y0 - margin, x1 + margin, y1 + margin, SPARE)

    canvas.write(arguments.out)
    print(f"spare picture: {arguments.out}, {canvas.width} x {canvas.height}, {len(marked)} spare cells marked")


if __name__ == "__main__":
    main()
