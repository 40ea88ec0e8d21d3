#!/usr/bin/env python3
"""Set the slack through each partition pin on the partition's Liberty view beside flat timing's."""

import sys

COUNT = 20
SIDES = [("setup", "slow", "max"), ("hold", "fast", "min")]


class ReadError(Exception):
    pass


def group(pin, direction):
    if "/lane_" in pin:
        return "lane inputs"
    return f"core_clk {direction}s"


def read_session(path, view, corner, delay):
    """Slack and direction of each partition pin, and the pins that the session left untimed."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReadError(f"{path}: cannot read: {error.strerror}") from None
    if not lines or lines[-1] != "end":
        raise ReadError(f"{path}: no end line, the file is cut short")
    head = lines[0].split("\t")
    if head[:4] != ["session", view, corner, delay]:
        raise ReadError(f"{path}: not a session of the {view} view at the {corner} corner ({delay})")
    slacks = {}
    untimed = set()
    for line_number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 6 and fields[2] in ("input", "output"):
            try:
                slacks[fields[1]] = (float(fields[3]), fields[2])
            except ValueError:
                raise ReadError(f"{path}: line {line_number}: {fields[3]!r} is no number") from None
        elif fields[0] == "untimed" and len(fields) == 3:
            untimed.add(fields[1])
        else:
            raise ReadError(f"{path}: line {line_number} not understood: {line!r}")
    if not slacks:
        raise ReadError(f"{path}: no slack rows")
    return slacks, untimed


def compare(side, corner, model, flat):
    """Table of the worst pins by the view's slack, and the largest difference over every pin."""
    unmatched = sorted(set(model) - set(flat))
    if unmatched:
        raise ReadError(f"{side}: no flat path through {len(unmatched)} of the pins that the view times: "
                        f"{', '.join(unmatched[:10])}")
    worst = sorted(model, key=lambda pin: (model[pin][0], pin))[:COUNT]
    width = max(len(pin) for pin in worst) + 9
    print(f"{side} at the {corner} corner: the {len(worst)} worst of {len(model)} partition pins by the view's slack")
    print(f"  {'path':{width}}  model (ns)  flat (ns)  difference (ns)")
    for pin in worst:
        slack, direction = model[pin]
        label = f"{pin} ({'out' if direction == 'output' else 'in'})"
        print(f"  {label:{width}}  {slack:10.3f}  {flat[pin][0]:9.3f}  {slack - flat[pin][0]:+15.4f}")
    differences = {pin: model[pin][0] - flat[pin][0] for pin in model}
    groups = {}
    for pin in model:
        groups.setdefault(group(pin, model[pin][1]), []).append(pin)
    for name, pins in sorted(groups.items()):
        first = min(pins, key=lambda pin: model[pin][0])
        largest = max(pins, key=lambda pin: abs(differences[pin]))
        print(f"  {name}, {len(pins)} pins: worst {model[first][0]:.3f} ns on the view and "
              f"{min(flat[pin][0] for pin in pins):.3f} ns flat, largest difference "
              f"{differences[largest]:+.4f} ns ({largest})")
    top = max(worst, key=lambda pin: abs(differences[pin]))
    print(f"  largest difference of the {len(worst)}: {differences[top]:+.4f} ns ({top})")
    print()
    return max(((abs(difference), difference, pin) for pin, difference in differences.items()))


def main(arguments):
    if len(arguments) != 4:
        print("usage: timing_model.py MODEL_SLOW FLAT_SLOW MODEL_FAST FLAT_FAST", file=sys.stderr)
        return 2
    largest = []
    try:
        for (side, corner, delay), model_path, flat_path in zip(SIDES, arguments[0::2], arguments[1::2]):
            model, model_untimed = read_session(model_path, "model", corner, delay)
            flat, flat_untimed = read_session(flat_path, "flat", corner, delay)
            pins = set(model) | model_untimed
            if pins != set(flat) | flat_untimed:
                raise ReadError(f"{side}: the two sessions list different partition pins")
            if model_untimed:
                print(f"note: {side}: {len(model_untimed)} partition pins have no path on the view")
            _, difference, pin = compare(side, corner, model, flat)
            largest.append((abs(difference), difference, pin, side))
    except ReadError as error:
        print(f"timing model: {error}", file=sys.stderr)
        return 1
    _, difference, pin, side = max(largest)
    print(f"largest difference, view less flat, over every pin: {difference:+.4f} ns ({pin}, {side})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
