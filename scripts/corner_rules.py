#!/usr/bin/env python3
"""Write a copy of an OpenRCX rules file with every capacitance scaled for one corner."""

import re
import sys

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
KINDS = {"RESOVER", "OVER", "UNDER", "OVERUNDER", "DIAGUNDER"}

# Lines outside the tables
HEADER_LINES = [
    re.compile(r"^Extraction Rules for OpenRCX$"),
    re.compile(r"^DIAGMODEL (ON|OFF)$"),
    re.compile(r"^LayerCount \d+$"),
    re.compile(rf"^DensityRate( +{NUMBER})+$"),
    re.compile(r"^DensityModel \d+$"),
    re.compile(r"^END DensityModel \d+$"),
]
SECTION = re.compile(r"^Metal (\d+) (\w+)$")
WIDTHS = re.compile(rf"^WIDTH Table (\d+) entries:(( +{NUMBER})*)$")
TABLE = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)(?: UNDER (\d+))?$")
DIST = re.compile(rf"^DIST count (\d+) width ({NUMBER})$")
ROW = re.compile(rf"^({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$")


class RulesError(Exception):
    pass


def table_kind(match, section):
    """Kind of a table by its title line, which must stand in the section of its metal and kind."""
    kind = match.group(2)
    if match.group(4) is not None:
        if kind != "OVER":
            raise RulesError("only an OVER table can name a layer UNDER")
        kind = "OVERUNDER"
    if section is None or (int(match.group(1)), kind) != section:
        raise RulesError(f"a table outside its section, which is {section}")
    return kind


def scale_rules(lines, factor):
    """Scaled lines, and the number of capacitance tables and rows that were scaled."""
    output = []
    section = None
    title = None
    table = None
    rows_left = 0
    tables = rows = 0
    for number, line in enumerate(lines, start=1):
        text = line.strip()
        try:
            if rows_left:
                match = ROW.match(text)
                if not match:
                    raise RulesError(f"{rows_left} rows of the table still to come")
                values = list(match.groups())
                if table != "RESOVER":
                    values[1:3] = [f"{float(value) * factor:.9g}" for value in values[1:3]]
                    rows += 1
                output.append(" ".join(values))
                rows_left -= 1
                continue
            if table is not None:
                if text != "END DIST":
                    raise RulesError("more rows than the table's count")
                table = None
            elif match := DIST.match(text):
                if title is None:
                    raise RulesError("a table without its title line")
                table, title = title, None
                rows_left = int(match.group(1))
                if table != "RESOVER":
                    tables += 1
            elif match := TABLE.match(text):
                title = table_kind(match, section)
            elif match := SECTION.match(text):
                if match.group(2) not in KINDS:
                    raise RulesError(f"unknown kind of table {match.group(2)}")
                section = (int(match.group(1)), match.group(2))
            elif text and not WIDTHS.match(text) and not any(pattern.match(text) for pattern in HEADER_LINES):
                raise RulesError("line not understood")
        except RulesError as error:
            raise RulesError(f"line {number}: {error}: {line.rstrip()!r}") from None
        output.append(line)
    if rows_left or table is not None or title is not None:
        raise RulesError("the file ends inside a table")
    if not tables or not rows:
        raise RulesError("no capacitance table found")
    return output, tables, rows


def main(arguments):
    if len(arguments) != 3:
        print("usage: corner_rules.py RULES FACTOR OUTPUT", file=sys.stderr)
        return 2
    source, factor, target = arguments
    try:
        factor = float(factor)
        if not 0.5 <= factor <= 2.0:
            raise ValueError
    except ValueError:
        print(f"corner_rules: factor {factor!r} is no number between 0.5 and 2", file=sys.stderr)
        return 2
    try:
        with open(source) as handle:
            lines = handle.read().splitlines()
        output, tables, rows = scale_rules(lines, factor)
    except OSError as error:
        print(f"corner_rules: {source}: {error.strerror}", file=sys.stderr)
        return 1
    except RulesError as error:
        print(f"corner_rules: {source}: {error}", file=sys.stderr)
        return 1
    with open(target, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"corner_rules: {target}: capacitance x {factor:g} in {tables} tables, {rows} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
