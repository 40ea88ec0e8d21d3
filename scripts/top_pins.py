#!/usr/bin/env python3
"""Write the table of a released top's pins from its routed DEF."""

import argparse
import re
import sys

TOKEN = re.compile(r"[()]|;|[^\s();]+")
COLUMNS = ["name", "use", "layer", "x", "y", "orientation", "x1", "y1", "x2", "y2"]
SUPPLY_USES = {"POWER", "GROUND"}


class DefError(Exception):
    pass


def point(tokens, at):
    """Point ( x y ) at a token index, and the index after it"""
    if tokens[at:at + 1] != ["("] or tokens[at + 3:at + 4] != [")"]:
        raise DefError(f"no point at {' '.join(tokens[at:at + 4])!r}")
    try:
        return (int(tokens[at + 1]), int(tokens[at + 2])), at + 4
    except ValueError:
        raise DefError(f"no whole numbers in {' '.join(tokens[at:at + 4])!r}") from None


def pin_shapes(tokens):
    """Use and shapes of one statement of the PINS section, '- name ... ;' as tokens

    A shape is (layer, x, y, orientation, x1, y1, x2, y2), the rectangle relative to the location of
    its port. A pin without PORT has one port, and a port needs both a location and a rectangle."""
    use = "SIGNAL"
    ports = []
    port = None
    groups = []
    for token in tokens[2:]:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
        else:
            raise DefError(f"{token!r} before the first '+'")
    for group in groups:
        keyword = group[0] if group else ""
        if keyword == "USE":
            use = group[1]
        elif keyword == "PORT":
            port = {"rectangles": [], "place": None}
            ports.append(port)
        elif keyword in ("LAYER", "PLACED", "FIXED", "COVER", "POLYGON", "VIA"):
            if port is None:
                port = {"rectangles": [], "place": None}
                ports.append(port)
            if keyword == "LAYER":
                # Mask, spacing and design rule width may stand between the name and the points
                at = group.index("(") if "(" in group else len(group)
                low, at = point(group, at)
                high, at = point(group, at)
                port["rectangles"].append((group[1], *low, *high))
            elif keyword in ("PLACED", "FIXED"):
                if port["place"] is not None:
                    raise DefError("a port placed twice")
                location, at = point(group, 1)
                if at >= len(group) or group[at] == ";":
                    raise DefError(f"{keyword} without an orientation")
                port["place"] = (*location, group[at])
            elif keyword == "COVER":
                raise DefError("a COVER point, not PLACED or FIXED")
            else:
                raise DefError(f"{keyword} shapes are not read, only LAYER rectangles")
    if not ports:
        raise DefError("no LAYER and no PLACED or FIXED point")
    shapes = []
    for port in ports:
        if port["place"] is None:
            raise DefError("a port without a PLACED or FIXED point")
        if not port["rectangles"]:
            raise DefError("a port without a LAYER")
        x, y, orientation = port["place"]
        for layer, x1, y1, x2, y2 in port["rectangles"]:
            shapes.append((layer, x, y, orientation, x1, y1, x2, y2))
    return use, sorted(shapes)


def read_def(path):
    """Units, die outline and pins of a DEF: pins map each name to (use, shapes) or to the reason
    it cannot be read. Raises DefError where the file has no such sections."""
    units = die = None
    statements = []
    count = None
    with open(path) as handle:
        in_pins = False
        text = []
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    if len(words) < 4 or not words[3].isdigit():
                        raise DefError(f"line {number}: UNITS not understood")
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    tokens = TOKEN.findall(line)
                    die = []
                    at = 1
                    while at < len(tokens) and tokens[at] == "(":
                        corner, at = point(tokens, at)
                        die.extend(corner)
                    if tokens[at:] != [";"] or len(die) < 4:
                        raise DefError(f"line {number}: DIEAREA not understood")
                elif words[:1] == ["PINS"]:
                    if len(words) < 2 or not words[1].isdigit():
                        raise DefError(f"line {number}: PINS without a count")
                    count = int(words[1])
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                in_pins = False
                break
            text.append(line)
            if line.rstrip().endswith(";"):
                statements.append(TOKEN.findall(" ".join(text)))
                text = []
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS line")
    if die is None:
        raise DefError("no DIEAREA")
    if count is None:
        raise DefError("no PINS section")
    if in_pins or text:
        raise DefError("the PINS section has no END PINS")
    if len(statements) != count:
        raise DefError(f"PINS {count} holds {len(statements)} pins")
    pins = {}
    for tokens in statements:
        if len(tokens) < 3 or tokens[0] != "-":
            raise DefError(f"pin statement not understood: {' '.join(tokens[:6])}")
        name = tokens[1]
        if name in pins:
            raise DefError(f"pin {name} twice")
        try:
            pins[name] = pin_shapes(tokens)
        except DefError as error:
            pins[name] = str(error)
    return units, die, pins


def main(arguments):
    parser = argparse.ArgumentParser(description="Write the table of a released top's pins.")
    parser.add_argument("--release", required=True, help="release that the DEF belongs to, such as 1.2.1")
    parser.add_argument("def_file", help="routed DEF of the released top")
    parser.add_argument("table", help="table to write")
    options = parser.parse_args(arguments)
    try:
        units, die, pins = read_def(options.def_file)
    except OSError as error:
        print(f"top_pins: {options.def_file}: {error.strerror}", file=sys.stderr)
        return 1
    except DefError as error:
        print(f"top_pins: {options.def_file}: {error}", file=sys.stderr)
        return 1
    faults = sorted(name for name, pin in pins.items() if isinstance(pin, str))
    for name in faults:
        print(f"top_pins: {options.def_file}: pin {name}: {pins[name]}", file=sys.stderr)
    if faults:
        return 1

    rows = []
    for name in sorted(pins):
        use, shapes = pins[name]
        rows.extend([name, use, *shape] for shape in shapes)
    lines = [
        f"# Pins of release {options.release}'s top, made by scripts/top_pins.py from {options.def_file}",
        "# Lengths in DEF units. Each shape is a rectangle relative to the location of its pin, as in the DEF,",
        "# and a supply pin has a row for each of its shapes.",
        f"units\t{units}",
        "die\t" + "\t".join(str(value) for value in die),
        "\t".join(COLUMNS),
    ]
    lines.extend("\t".join(str(field) for field in row) for row in rows)
    with open(options.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    signals = sum(1 for name in pins if pins[name][0] not in SUPPLY_USES)
    print(f"top_pins: {options.table}: {signals} signal pins, {len(pins) - signals} supply pins, {len(rows)} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
