#!/usr/bin/env python3
"""Compare the die and the pins of a top DEF with the table of the released top's pins."""

import argparse
import sys

from top_pins import COLUMNS, SUPPLY_USES, DefError, read_def


class TableError(Exception):
    pass


def read_table(path):
    """Units, die outline and pins of the table, each pin as (use, sorted shapes)"""
    units = die = None
    header = False
    pins = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, start=1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "units" and len(fields) == 2:
                units = int(fields[1])
            elif fields[0] == "die" and len(fields) >= 5 and len(fields) % 2:
                die = [int(value) for value in fields[1:]]
            elif fields == COLUMNS:
                header = True
            elif header and len(fields) == len(COLUMNS):
                name, use, layer, x, y, orientation = fields[:6]
                shape = (layer, int(x), int(y), orientation, *(int(value) for value in fields[6:]))
                pins.setdefault(name, (use, []))
                if pins[name][0] != use:
                    raise ValueError
                pins[name][1].append(shape)
            else:
                raise ValueError
        except ValueError:
            raise TableError(f"line {number} not understood: {line!r}") from None
    for missing, what in ((units, "units"), (die, "die"), (header or None, "column header")):
        if missing is None:
            raise TableError(f"no {what} line")
    if not pins:
        raise TableError("no pins")
    return units, die, {name: (use, sorted(shapes)) for name, (use, shapes) in pins.items()}


def shape_text(shape):
    layer, x, y, orientation, x1, y1, x2, y2 = shape
    return f"{layer} at ({x}, {y}) {orientation}, rectangle ({x1}, {y1}) ({x2}, {y2})"


def differences(found, wanted):
    """How a pin of the DEF differs from its row, or None"""
    found_use, found_shapes = found
    wanted_use, wanted_shapes = wanted
    if found_use != wanted_use:
        return f"use {found_use}, table {wanted_use}"
    if found_shapes == wanted_shapes:
        return None
    if len(found_shapes) == 1 and len(wanted_shapes) == 1:
        return f"{shape_text(found_shapes[0])}; table {shape_text(wanted_shapes[0])}"
    extra = [shape for shape in found_shapes if shape not in wanted_shapes]
    missing = [shape for shape in wanted_shapes if shape not in found_shapes]
    text = f"{len(found_shapes)} shapes, table {len(wanted_shapes)}"
    if extra:
        text += f"; {len(extra)} not in the table, such as {shape_text(extra[0])}"
    if missing:
        text += f"; {len(missing)} of the table missing, such as {shape_text(missing[0])}"
    return text


def unreadable(path, error):
    """An input that cannot be read fails the check"""
    print(f"top pins: {path}: {error.strerror if isinstance(error, OSError) else error}")
    print("top pins: 0 passed, 1 failed")
    return 2


def main(arguments):
    parser = argparse.ArgumentParser(description="Compare a top DEF's die and pins with the released table.")
    parser.add_argument("def_file", help="DEF of the top")
    parser.add_argument("table", help="table of the released pins")
    parser.add_argument("--signals", action="store_true",
                        help="compare the signal pins alone, for a table without supply rows")
    options = parser.parse_args(arguments)

    try:
        units, die, pins = read_table(options.table)
    except (OSError, TableError) as error:
        return unreadable(options.table, error)
    try:
        def_units, def_die, def_pins = read_def(options.def_file)
    except (OSError, DefError) as error:
        return unreadable(options.def_file, error)

    # The derivative's table has no supply rows, because its power grid makes the supply pins at
    # the strap ends after the table is written. The floorplan check holds those pins to their layer
    # and to the die edges.
    if options.signals:
        supplies = [name for name, (use, shapes) in pins.items() if use in SUPPLY_USES]
        if supplies:
            return unreadable(options.table, TableError(f"supply rows in a table of signal pins, such as {supplies[0]}"))
        left = [name for name, pin in def_pins.items() if not isinstance(pin, str) and pin[0] in SUPPLY_USES]
        for name in left:
            del def_pins[name]
        print(f"top pins: {len(left)} supply pins of the DEF not compared")

    passed = failed = 0
    if def_units != units:
        print(f"units: {def_units} per um, table {units}")
        failed += 1
    elif def_die != die:
        print(f"die: {def_die}, table {die}")
        failed += 1
    else:
        passed += 1
    for name in sorted(set(pins) | set(def_pins)):
        if name not in def_pins:
            problem = "in the table, not in the DEF"
        elif name not in pins:
            problem = "in the DEF, not in the table"
        elif isinstance(def_pins[name], str):
            problem = f"not read from the DEF: {def_pins[name]}"
        else:
            problem = differences(def_pins[name], pins[name])
        if problem:
            print(f"pin {name}: {problem}")
            failed += 1
        else:
            passed += 1
    print(f"top pins: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
