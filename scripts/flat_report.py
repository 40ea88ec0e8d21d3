#!/usr/bin/env python3
"""Tables of the Gray pointer buses and the clock trees from the functional flat timing sessions."""

import argparse
import os
import sys

import check_flat

CORNERS = ("slow", "fast")
LANES = check_flat.LANES


class ReportError(Exception):
    pass


def read_session(path, corner):
    session = check_flat.Session(path)
    problems = [f"{item}: {text}" for ok, item, text in session.results if ok is False]
    if problems:
        raise ReportError(f"{path}: " + "; ".join(problems))
    wanted = (corner, "func", "none", "dte_flat_func.sdc")
    found = (session.corner, session.mode, session.fault, session.constraints)
    if found != wanted:
        raise ReportError(f"{path}: session is {' '.join(found)}, expected {' '.join(wanted)}")
    return session


def value(sessions, corner, key):
    figures = sessions[corner].figures
    if key not in figures:
        raise ReportError(f"{sessions[corner].path}: {key} missing")
    return figures[key]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def corner_columns(sessions, key):
    return [f"{value(sessions, corner, key):.3f}" for corner in CORNERS]


def gray_report(sessions):
    rows = []
    for lane in LANES:
        for bus in ("write", "read"):
            name = f"gray.lane{lane}.{bus}"
            bits = value(sessions, "slow", name + ".bits")
            untimed = sum(value(sessions, corner, name + ".untimed") for corner in CORNERS)
            rows.append([f"lane {lane}", bus, f"{bits:g}", f"{untimed:g}",
                         *corner_columns(sessions, name + ".delay"), *corner_columns(sessions, name + ".skew")])
    header = ["lane", "pointer", "bits", "untimed", "delay slow", "delay fast", "skew slow", "skew fast"]
    return [f"Gray pointer buses, functional mode, ns (limits: delay {check_flat.GRAY_DELAY_NS}, "
            f"skew {check_flat.GRAY_SKEW_NS})", ""] + table(header, rows)


def clock_report(sessions):
    trees = [("core_clk", "all"), *[("core_clk", f"u_lane{lane}") for lane in LANES], ("core_clk", "top"),
             *[(f"lane_clk{lane}", "all") for lane in LANES]]
    rows = []
    for clock, part in trees:
        name = f"clock.{clock}.{part}"
        rows.append([clock, part, f"{value(sessions, 'slow', name + '.sinks'):g}",
                     *corner_columns(sessions, name + ".insertion"), *corner_columns(sessions, name + ".skew"),
                     *corner_columns(sessions, name + ".spread")])
    header = ["clock", "sinks of", "sinks", "insertion slow", "insertion fast", "skew slow", "skew fast",
              "spread slow", "spread fast"]
    lines = [f"Clock trees, functional mode, ns (limits at slow: core_clk insertion {check_flat.CORE_INSERTION_NS}, "
             f"skew {check_flat.CORE_SKEW_NS} overall and {check_flat.CORE_PARTITION_SKEW_NS} in a partition, "
             f"lane clock skew {check_flat.LANE_SKEW_NS})", ""] + table(header, rows)

    rows = []
    for lane in LANES:
        for clock in ("core_clk", f"lane_clk{lane}"):
            name = f"clock.{clock}.u_lane{lane}"
            rows.append([clock, f"u_lane{lane}", *corner_columns(sessions, name + ".to_partition"),
                         *corner_columns(sessions, name + ".in_partition")])
    header = ["clock", "partition", "to pin slow", "to pin fast", "inside slow", "inside fast"]
    lines += ["", f"Insertion up to the partition's clock pin and inside it, ns (budgets at slow: core_clk "
              f"{check_flat.CORE_TO_PARTITION_NS} and {check_flat.CORE_IN_PARTITION_NS}, lane clock inside "
              f"{check_flat.LANE_IN_PARTITION_NS})", ""] + table(header, rows)
    return lines


def main(argv):
    parser = argparse.ArgumentParser(description="Tables of the Gray buses and clock trees of flat timing.")
    parser.add_argument("--slow", required=True, help="figures of the functional session at the slow corner")
    parser.add_argument("--fast", required=True, help="figures of the functional session at the fast corner")
    parser.add_argument("--gray", required=True, help="report of the Gray pointer buses to write")
    parser.add_argument("--clocks", required=True, help="report of the clock trees to write")
    options = parser.parse_args(argv)
    try:
        sessions = {"slow": read_session(options.slow, "slow"), "fast": read_session(options.fast, "fast")}
        reports = {options.gray: gray_report(sessions), options.clocks: clock_report(sessions)}
    except ReportError as error:
        print(f"flat report: {error}")
        return 1
    for path, lines in reports.items():
        with open(path + ".new", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        os.replace(path + ".new", path)
        print(f"flat report: {path}, {len(lines)} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
