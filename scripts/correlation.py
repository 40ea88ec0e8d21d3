#!/usr/bin/env python3
"""Set the flow's endpoint slacks beside sign-off's, for the endpoints that sign-off reads worst."""

import sys

COUNT = 20
CHECKS = {"max": {"setup", "output setup", "recovery"}, "min": {"hold", "output hold", "removal"}}
SIDES = [("setup", "slow", "max"), ("hold", "fast", "min")]


class ReadError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReadError(f"{path}: cannot read: {error.strerror}") from None
    if not lines or lines[-1] != "end":
        raise ReadError(f"{path}: no end line, the file is cut short")
    return lines[:-1]


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise ReadError(f"{path}: line {line_number}: {text!r} is no number") from None


def read_signoff(path, delay):
    """Worst slack of each endpoint for one kind of check, and the clock references.

    A row of sta.tsv reads: slack, max or min, the check, 1 at an output port (else 0), the slack
    in ns, the endpoint and the startpoint. An endpoint has a row for each path group it ends.
    """
    worst = {}
    reported = None
    references = {}
    for line_number, line in enumerate(read_lines(path), start=1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if (len(fields) != 7 or fields[1] not in CHECKS or fields[2] not in CHECKS[fields[1]]
                    or fields[3] not in ("0", "1") or not fields[5]):
                raise ReadError(f"{path}: line {line_number} not understood: {line!r}")
            slack = number(fields[4], path, line_number)
            if fields[1] == delay:
                worst[fields[5]] = min(slack, worst.get(fields[5], slack))
        elif fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in CHECKS:
                raise ReadError(f"{path}: line {line_number} not understood: {line!r}")
            if fields[1] == delay:
                reported = number(fields[2], path, line_number)
        elif fields[0] == "reference":
            if len(fields) != 4:
                raise ReadError(f"{path}: line {line_number} not understood: {line!r}")
            references[fields[1]] = fields[2]
    if not worst:
        raise ReadError(f"{path}: no {delay} slack rows")
    if reported is None or abs(reported - min(worst.values())) > 1e-6:
        raise ReadError(f"{path}: the worst {delay} slack {reported} is not that of the rows, "
                        f"{min(worst.values()):.6f}")
    return worst, references


def read_flow(path, corner, delay):
    """Worst slack of each endpoint from the flow's session, and its clock references."""
    lines = read_lines(path)
    head = lines[0].split("\t") if lines else []
    if head[:3] != ["corner", corner, delay]:
        raise ReadError(f"{path}: not a session of the {corner} corner ({delay})")
    worst = {}
    references = {}
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 3 and fields[1]:
            worst[fields[1]] = number(fields[2], path, line_number)
        elif fields[0] == "reference" and len(fields) == 3:
            references[fields[1]] = fields[2]
        else:
            raise ReadError(f"{path}: line {line_number} not understood: {line!r}")
    if not worst:
        raise ReadError(f"{path}: no slack rows")
    return worst, references


def compare(level, side, corner, flow, signoff):
    """Table of the worst endpoints by sign-off slack, with the residuals of the flow."""
    worst = sorted(signoff, key=lambda endpoint: (signoff[endpoint], endpoint))[:COUNT]
    missing = [endpoint for endpoint in worst if endpoint not in flow]
    if missing:
        raise ReadError(f"{level} {side}: {len(missing)} of the {len(worst)} worst endpoints are not timed "
                        f"in the flow: {', '.join(missing)}")
    width = max(len(endpoint) for endpoint in worst)
    print(f"{level}, {side} at the {corner} corner: the {len(worst)} worst of {len(signoff)} endpoints "
          f"by sign-off slack")
    print(f"  {'endpoint':{width}}  sign-off (ns)  flow (ns)  residual (ns)")
    residuals = []
    for endpoint in worst:
        residual = flow[endpoint] - signoff[endpoint]
        residuals.append((residual, endpoint))
        print(f"  {endpoint:{width}}  {signoff[endpoint]:13.3f}  {flow[endpoint]:9.3f}  {residual:+13.3f}")
    largest = max(residuals)
    mean = sum(residual for residual, _ in residuals) / len(residuals)
    print(f"  residual, flow less sign-off: worst {largest[0]:+.3f} ns ({largest[1]}), mean {mean:+.3f} ns, "
          f"least {min(residuals)[0]:+.3f} ns")
    others = len(set(signoff) - set(flow))
    if others:
        print(f"  note: {others} other endpoints of sign-off are not timed in the flow")
    print()


def main(arguments):
    if len(arguments) != 5:
        print("usage: correlation.py LEVEL FLOW_SLOW SIGNOFF_SLOW FLOW_FAST SIGNOFF_FAST", file=sys.stderr)
        return 2
    level = arguments[0]
    try:
        for (side, corner, delay), flow_path, signoff_path in zip(SIDES, arguments[1::2], arguments[2::2]):
            flow, flow_references = read_flow(flow_path, corner, delay)
            signoff, signoff_references = read_signoff(signoff_path, delay)
            for clock, pin in sorted(signoff_references.items()):
                if flow_references.get(clock) != pin:
                    print(f"note: {level} {corner}: {clock} ports refer to {pin} in sign-off and to "
                          f"{flow_references.get(clock, 'nothing')} in the flow")
            compare(level, side, corner, flow, signoff)
    except ReadError as error:
        print(f"correlation: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
