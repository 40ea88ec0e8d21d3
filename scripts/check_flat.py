#!/usr/bin/env python3
"""Judge the figures of flat timing sessions against the targets of the specification."""

import argparse
import re
import sys

LANES = range(4)
CLOCKS = ["core_clk", "pclk"] + [f"lane_clk{lane}" for lane in LANES]

# Limits of the specification, and the budgets of its clock plan
GRAY_DELAY_NS = 6.0
GRAY_SKEW_NS = 1.0
CORE_INSERTION_NS = 5.1
CORE_SKEW_NS = 0.8
CORE_PARTITION_SKEW_NS = 0.6
CORE_SPREAD_NS = 0.45
CORE_PARTITION_SPREAD_NS = 0.3
CORE_TO_PARTITION_NS = 1.0
CORE_IN_PARTITION_NS = 2.2
LANE_INSERTION_NS = 2.7
LANE_IN_PARTITION_NS = 1.5
LANE_SKEW_NS = 0.5

# Least distance of the shift-mode clock offset from either end of the partition's padding
OFFSET_MARGIN_NS = 0.2

HEADER = re.compile(r"^session corner=(slow|fast) mode=(func|shift) fault=(\S+) constraints=(\S+)$")
LINE = re.compile(r"^([A-Za-z0-9_.]+)=(-?\d+(?:\.\d+)?)$")
LATENCY = re.compile(r"^set_clock_latency -source (?:-(min|max) )?(-?\d+(?:\.\d+)?) \[get_clocks \{?(\w+)\}?\]$")


def read_padding(path):
    """Offsets of core_clk after lane_clk that the source latencies of the partition's shift SDC
    pad for, or None and the reason they cannot be read"""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return None, f"cannot read: {error.strerror}"
    latency = {}
    for number, line in enumerate(lines, start=1):
        line = line.strip()
        if not line.startswith("set_clock_latency"):
            continue
        match = LATENCY.match(line)
        if not match:
            return None, f"line {number} not understood: {line!r}"
        bound, value, clock = match.groups()
        for end in [bound] if bound else ["min", "max"]:
            latency[clock, end] = float(value)
    missing = [f"{clock} -{end}" for clock in ("core_clk", "lane_clk") for end in ("min", "max")
               if (clock, end) not in latency]
    if missing:
        return None, "no source latency for " + ", ".join(missing)
    low = latency["core_clk", "min"] - latency["lane_clk", "max"]
    high = latency["core_clk", "max"] - latency["lane_clk", "min"]
    return (low, high), None


class Session:
    def __init__(self, path):
        self.path = path
        self.results = []
        self.figures = {}
        self.corner = self.mode = None
        self.read()

    def fail(self, item, text):
        self.results.append((False, item, text))

    def read(self):
        try:
            with open(self.path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            self.fail("file", f"cannot read: {error.strerror}")
            return
        if not lines or not HEADER.match(lines[0]):
            self.fail("file", "no session line")
            return
        self.corner, self.mode, self.fault, self.constraints = HEADER.match(lines[0]).groups()
        if lines[-1] != "end":
            self.fail("file", "no end line, the session stopped early")
        for number, line in enumerate(lines[1:-1], start=2):
            match = LINE.match(line)
            if not match:
                self.fail("file", f"line {number} not understood: {line!r}")
                continue
            self.figures[match.group(1)] = float(match.group(2))

    def get(self, key):
        if key not in self.figures:
            self.fail(key, "missing")
            return None
        return self.figures[key]

    def at_most(self, key, limit, judged=True, kind="limit"):
        value = self.get(key)
        if value is None:
            return
        text = f"{value:.3f} ns, {kind} {limit}"
        if judged:
            self.results.append((value <= limit, key, text))
        else:
            self.results.append((None, key, text + (" met" if value <= limit else " missed") + ", judged at slow only"))

    def at_least(self, key, limit, unit="ns"):
        value = self.get(key)
        if value is not None:
            shown = f"{value:.3f}" if unit == "ns" else f"{value:g}"
            self.results.append((value >= limit, key, f"{shown} {unit}, at least {limit}"))

    def equal(self, key, wanted):
        value = self.get(key)
        if value is not None:
            self.results.append((value == wanted, key, f"{value:g}, must be {wanted}"))

    def offset(self, name, padding):
        earliest = self.get(name + ".earliest")
        latest = self.get(name + ".latest")
        if earliest is None or latest is None:
            return
        if padding is None:
            self.fail(name, "no padding to judge against")
            return
        low, high = padding
        spare = min(earliest - low, high - latest)
        text = (f"{earliest:.3f} to {latest:.3f} ns, padded {low:.3f} to {high:.3f}, {spare:.3f} ns to spare, "
                f"margin {OFFSET_MARGIN_NS}")
        self.results.append((spare >= OFFSET_MARGIN_NS, name, text))

    def judge(self, padding, spine_budget=CORE_TO_PARTITION_NS):
        if self.corner is None:
            return

        # Setup and hold of every clock group, reset checks included. Each clock must have data
        # checks, and the reset groups and unclocked ends are judged where the session found them.
        for check in ("setup", "hold"):
            groups = {key[: -len(".wns")] for key in self.figures
                      if key.startswith(check + ".") and key.endswith(".wns")}
            groups |= {f"{check}.{clock}.data" for clock in CLOCKS}
            for group in sorted(groups):
                self.at_least(group + ".wns", 0.0)
                self.equal(group + ".failing", 0)

        self.equal("unconstrained.endpoints", 0)

        # Hold between the lane and core clocks at the partitions' D pins: cut by the crossing
        # exceptions in the functional mode, timed at the top's clock offset in the shift mode
        for lane in LANES:
            for direction in ("lane_to_core", "core_to_lane"):
                name = f"crossing_hold.lane{lane}.{direction}"
                if self.mode == "func":
                    self.equal(name + ".endpoints", 0)
                else:
                    self.at_least(name + ".endpoints", 1, "endpoints")
                    self.at_least(name + ".worst", 0.0)

        # Clock offset at the partition pins in the shift mode, within the padding of the
        # partition's shift SDC and the margin, every corner
        if self.mode == "shift":
            for lane in LANES:
                self.offset(f"offset.lane{lane}", padding)

        # Gray pointer buses, every corner
        for lane in LANES:
            for bus in ("write", "read"):
                name = f"gray.lane{lane}.{bus}"
                self.equal(name + ".untimed", 0)
                self.at_most(name + ".delay", GRAY_DELAY_NS)
                self.at_most(name + ".skew", GRAY_SKEW_NS)

        # Clock trees, judged at the slow corner and shown at the fast one
        judged = self.corner == "slow"
        core = "clock.core_clk"
        self.at_least(core + ".all.sinks", 1, "sinks")
        self.at_most(core + ".all.insertion", CORE_INSERTION_NS, judged)
        self.at_most(core + ".all.skew", CORE_SKEW_NS, judged)
        self.at_most(core + ".all.spread", CORE_SPREAD_NS, judged, "budget")
        for lane in LANES:
            partition = f"{core}.u_lane{lane}"
            self.at_least(partition + ".sinks", 1, "sinks")
            self.at_most(partition + ".skew", CORE_PARTITION_SKEW_NS, judged)
            self.at_most(partition + ".spread", CORE_PARTITION_SPREAD_NS, judged, "budget")
            self.at_most(partition + ".to_partition", spine_budget, judged, "budget")
            self.at_most(partition + ".in_partition", CORE_IN_PARTITION_NS, judged, "budget")
        for lane in LANES:
            clock = f"clock.lane_clk{lane}"
            self.at_least(clock + ".all.sinks", 1, "sinks")
            self.at_most(f"{clock}.u_lane{lane}.in_partition", LANE_INSERTION_NS, judged)
            self.at_most(f"{clock}.u_lane{lane}.in_partition", LANE_IN_PARTITION_NS, judged, "budget")
            self.at_most(clock + ".all.skew", LANE_SKEW_NS, judged)


def main(argv):
    parser = argparse.ArgumentParser(description="Judge the figures of flat timing sessions.")
    parser.add_argument("--padding", required=True, help="the partition's shift SDC")
    parser.add_argument("--spine-budget", type=float, default=CORE_TO_PARTITION_NS,
                        help="budget of core_clk from the top's pin to the partition pins, in ns")
    parser.add_argument("figures", nargs="+")
    options = parser.parse_args(argv)
    passed = failed = 0
    padding, problem = read_padding(options.padding)
    if padding is None:
        print(f"FAIL: {options.padding} padding: {problem}")
        failed += 1
    else:
        print(f"info: {options.padding} padding: offset {padding[0]:.3f} to {padding[1]:.3f} ns, "
              f"margin {OFFSET_MARGIN_NS} ns")
    for path in options.figures:
        session = Session(path)
        session.judge(padding, options.spine_budget)
        label = f"{session.corner}/{session.mode}" if session.corner else path
        if session.corner and (session.fault != "none" or session.constraints != f"dte_flat_{session.mode}.sdc"):
            label += f" ({session.fault}, {session.constraints})"
        for ok, item, text in session.results:
            print(f"{'info' if ok is None else 'pass' if ok else 'FAIL'}: {label} {item}: {text}")
            passed += ok is True
            failed += ok is False
        if not session.results:
            print(f"FAIL: {path}: nothing judged")
            failed += 1
    print(f"flat timing: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
