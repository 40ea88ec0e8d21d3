#!/usr/bin/env python3
"""Picture of the changed top's east strip: used spares in red, the change's new wires in yellow and its rerouted ones in cyan."""

import argparse
import re
import sys

from spare_picture import CELL, FILL_PREFIXES, MACRO, PARTITION, Canvas, PictureError, place_box, read_def, read_sizes

SPARE = (110, 40, 40)
USED = (240, 40, 40)
NEW_WIRE = (250, 220, 40)
OLD_WIRE = (60, 200, 230)


def read_wires(path, names):
    """Segments of the named nets' routes, in microns."""
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not body:
        raise PictureError(f"{path}: no nets")
    wires = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", body.group(1), re.M | re.S):
        name = match.group(1)
        if name not in names:
            continue
        segments = []
        for piece in re.split(r"\bNEW\b|\+ ROUTED", match.group(2))[1:]:
            previous = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece):
                x = previous[0] if x == "*" else int(x) / scale
                y = previous[1] if y == "*" else int(y) / scale
                if previous is not None:
                    segments.append((previous, (x, y)))
                previous = (x, y)
        wires[name] = segments
    missing = sorted(names - wires.keys())
    if missing:
        raise PictureError(f"{path}: no route for {len(missing)} nets of the change, such as {missing[0]}")
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mapping", required=True, help="the stage's mapping record")
    parser.add_argument("--nets", required=True, help="the stage's list of nets routed again")
    parser.add_argument("--west", default="u_lane0", help="the strip starts east of this instance")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.mapping) as handle:
            used = {line.split("\t")[0] for line in handle if line.strip() and not line.startswith("#")}
        with open(arguments.nets) as handle:
            nets = {line.split()[0] for line in handle if line.strip() and not line.rstrip().endswith("removed")}
        if not used or not nets:
            raise PictureError("no used spare or no net in the stage's records")
        sizes = read_sizes(arguments.lef)
        die, components = read_def(arguments.def_file)
        wires = read_wires(arguments.def_file, nets)
    except (OSError, PictureError) as error:
        sys.exit(f"eco picture: {error}")

    by_name = {name: (master, x, y, orient) for name, master, x, y, orient in components}
    missing = sorted(used - by_name.keys())
    if missing:
        sys.exit(f"eco picture: {len(missing)} used spares are not placed in the DEF, such as {missing[0]}")
    master, x, y, orient = by_name[arguments.west]
    west = x + sizes[master][1 if orient in ("E", "W", "FE", "FW") else 0]
    east = die[2]
    south = die[1]
    north = min(die[3], max(by_name[name][2] for name in used) + 80.0)
    canvas = Canvas(west, south, east, north, arguments.width)
    paint = canvas.paint
    per_pixel = canvas.per_pixel

    def extent(master, x, y, orient):
        return place_box(sizes, master, x, y, orient)

    for name, master, x, y, orient in components:
        if master.startswith(FILL_PREFIXES) or "fill" in master or name in used:
            continue
        if master not in sizes:
            sys.exit(f"eco picture: no size for {master}")
        x0, y0, x1, y1 = extent(master, x, y, orient)
        colour = SPARE if name.startswith("spare_") else PARTITION if master == "dte_lane" \
            else MACRO if y1 - y0 > 20 else CELL
        paint(x0, y0, x1, y1, colour)

    # Rerouted start nets first, then the new ones over them, two pixels wide
    thickness = 2 * per_pixel
    for new in (False, True):
        for name, segments in wires.items():
            if name.startswith("eco_") != new:
                continue
            for (x0, y0), (x1, y1) in segments:
                paint(min(x0, x1), min(y0, y1), max(x0, x1) + thickness, max(y0, y1) + thickness,
                      NEW_WIRE if new else OLD_WIRE)

    margin = 3 * per_pixel
    for name in sorted(used):
        x0, y0, x1, y1 = extent(*by_name[name])
        paint(x0 - margin, y0 - margin, x1 + margin, y1 + margin, USED)

    canvas.write(arguments.out)
    print(f"eco picture: {arguments.out}, {canvas.width} x {canvas.height}, {len(used)} used spares and {len(wires)} nets marked, "
          f"{west:.0f} to {east:.0f} um east and {south:.0f} to {north:.0f} um north")


if __name__ == "__main__":
    main()
