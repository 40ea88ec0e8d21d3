"""Bit-exact reference model of the Bandsaw-DTE delay trajectory engine, in ticks."""

import math

MASK32 = (1 << 32) - 1
UNITY_GAIN = 0x8000
UNITY_RECORD_GAIN = 0x800
HISTORY_DEPTH = 2048
DERIVATIVE_DEPTH = 4096
MIN_DURATION = 16
RESET_ROUTE = 0x8421

OP_CHANGE = 0
OP_BIRTH = 1
OP_DEATH = 2
OP_IGNORED = 3


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# Values that would wrap in the RTL's widths raise instead of wrapping.
def check_width(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{what} = {value} does not fit {bits} bits")
    return value


def saturate16(value):
    return max(-32768, min(32767, value))


def clips16(value):
    return not -32768 <= value <= 32767


# Sine table

def quarter_wave_table():
    table = []
    for index in range(257):
        exact = 32767 * math.sin(2 * math.pi * index / 1024)
        # Ties cannot occur here; the check guards the half-away rounding against a changed formula.
        if abs(abs(exact) - math.floor(abs(exact)) - 0.5) < 1e-6:
            raise ArithmeticError(f"quarter-wave entry {index} is too close to a tie")
        magnitude = math.floor(abs(exact) + 0.5)
        table.append(magnitude if exact >= 0 else -magnitude)
    return table


QUARTER_WAVE = quarter_wave_table()


def sine(angle):
    angle &= 1023
    quadrant = angle >> 8
    index = angle & 255
    if quadrant == 0:
        return QUARTER_WAVE[index]
    if quadrant == 1:
        return QUARTER_WAVE[256 - index]
    if quadrant == 2:
        return -QUARTER_WAVE[index]
    return -QUARTER_WAVE[256 - index]


def cosine(angle):
    return sine(angle + 256)


# Interpolator

def farrow_coefficients(order, taps):
    t0, t1, t2, t3 = taps
    if order == 1:
        return [2 * t1, 2 * (t2 - t1)]
    if order == 2:
        return [2 * t1, -t3 + 3 * t2 - t1 - t0, t3 - t2 - t1 + t0]
    if order == 3:
        return [2 * t1, t2 - t0, -t3 + 4 * t2 - 5 * t1 + 2 * t0, t3 - 3 * t2 + 3 * t1 - t0]
    raise ValueError(f"INTERP_ORDER {order} is not 1, 2 or 3")


def interpolate(order, taps, mu):
    if not 0 <= mu < (1 << 16):
        raise ValueError(f"mu {mu} is not 16 bits unsigned")
    coefficients = farrow_coefficients(order, taps)
    accumulator = coefficients[order]
    for power in range(order - 1, -1, -1):
        accumulator = round_shift(accumulator * mu, 16) + coefficients[power]
    return check_width((accumulator + 1) >> 1, 18, "interpolated sample")


# Rotator

def scaled_carrier(phase, gain):
    angle = (phase >> 22) & 1023
    gain_cos = round_shift(gain * cosine(angle), 15)
    gain_sin = round_shift(gain * sine(angle), 15)
    return gain_cos, gain_sin


def rotate(y_i, y_q, phase, gain):
    gain_cos, gain_sin = scaled_carrier(phase, gain)
    r_i = round_shift(y_i * gain_cos - y_q * gain_sin, 15)
    r_q = round_shift(y_i * gain_sin + y_q * gain_cos, 15)
    return check_width(r_i, 18, "rotated I"), check_width(r_q, 18, "rotated Q")


# History sizes and record formats

class Format:
    """Delay limits and record fields of one history size."""

    def __init__(self, depth):
        if depth == HISTORY_DEPTH:
            self.delay_bits = 11
            self.rate_bits = 24
        elif depth == DERIVATIVE_DEPTH:
            self.delay_bits = 12
            self.rate_bits = 23
        else:
            raise ValueError(f"history of {depth} samples is not 2,048 or 4,096")
        self.depth = depth
        self.max_delay = depth - 8
        self.delay_end = (self.max_delay + 1) << 32
        self.rate_shift = 23
        self.delay_shift = self.rate_shift + self.rate_bits

    def check_rate(self, rate):
        if not -(1 << (self.rate_bits - 1)) <= rate < (1 << (self.rate_bits - 1)):
            raise ValueError(f"rate {rate} does not fit the record's {self.rate_bits} bits")
        return rate


FORMATS = {depth: Format(depth) for depth in (HISTORY_DEPTH, DERIVATIVE_DEPTH)}


# Where sample w lives: bank w mod 4 at word (w mod depth) div 4, and in the derivative word v is in
# macro v div 512 of the bank's pair at address v mod 512. The base's bank is one macro, half 0.
def location(sample, depth=HISTORY_DEPTH):
    word = (sample % depth) // 4
    return sample % 4, word // 512, word % 512


# Table words

def encode_header(duration, count, last=False):
    if not 0 <= count <= 16:
        raise ValueError("a segment holds 0 to 16 records")
    return (int(bool(last)) << 63) | (count << 32) | (duration & MASK32)


def decode_header(word):
    return {
        "last": bool(word >> 63 & 1),
        "count": word >> 32 & 0x1F,
        "duration": max(word & MASK32, MIN_DURATION),
    }


def encode_record(op, lane, path, delay=0, rate=0, gain=0, ramp=0, depth=HISTORY_DEPTH):
    form = FORMATS[depth]
    form.check_rate(rate)
    return ((op & 3) << 62 | (lane & 3) << 60 | (path & 3) << 58
            | (delay & ((1 << form.delay_bits) - 1)) << form.delay_shift
            | (rate & ((1 << form.rate_bits) - 1)) << form.rate_shift | (gain & 0xFFF) << 11 | (ramp & 0x7FF))


def phase_rate(rate, carrier_ratio):
    return -round_shift(rate * carrier_ratio, 8) & MASK32


def decode_record(word, carrier_ratio, depth=HISTORY_DEPTH):
    form = FORMATS[depth]
    rate = signed(word >> form.rate_shift, form.rate_bits)
    return {
        "op": word >> 62 & 3,
        "lane": word >> 60 & 3,
        "path": word >> 58 & 3,
        "delay": min(word >> form.delay_shift & ((1 << form.delay_bits) - 1), form.max_delay),
        "rate": rate,
        "phase_rate": phase_rate(rate, carrier_ratio),
        "gain": word >> 11 & 0xFFF,
        "ramp": word & 0x7FF,
    }


# Path state

class Path:
    def __init__(self, depth=HISTORY_DEPTH):
        self.delay_end = FORMATS[depth].delay_end
        self.active = False
        self.dying = False
        self.delay = 0
        self.rate = 0
        self.phase = 0
        self.phase_rate = 0
        self.gain = 0
        self.target = 0
        self.ramp = 0

    def commit(self, record):
        op = record["op"]
        if op == OP_BIRTH:
            self.active = True
            self.dying = False
            self.delay = record["delay"] << 32
            self.phase = 0
            self.gain = 0
        if op in (OP_BIRTH, OP_CHANGE):
            self.rate = record["rate"]
            self.phase_rate = record["phase_rate"]
            self.target = min(record["gain"], UNITY_RECORD_GAIN) * 16
            self.ramp = record["ramp"]
        if op == OP_DEATH and self.active:
            self.target = 0
            self.dying = True

    def clear(self):
        self.active = False
        self.gain = 0

    def advance(self):
        """Moves an active path to the next tick and returns whether its delay was held at a limit."""
        if not self.active:
            return False
        held = False
        following = self.delay + self.rate
        if 0 <= following < self.delay_end:
            self.delay = following
            self.phase = (self.phase + self.phase_rate) & MASK32
        else:
            held = True
        if self.ramp == 0:
            self.gain = self.target
        elif self.gain < self.target:
            self.gain = min(self.gain + self.ramp, self.target)
        elif self.gain > self.target:
            self.gain = max(self.gain - self.ramp, self.target)
        if self.dying and self.gain == 0:
            self.active = False
        return held


# Lane history

class History:
    """Samples written since the lane started running; taps outside the fill count read as zero."""

    def __init__(self, depth=HISTORY_DEPTH):
        self.depth = depth
        self.samples = []
        self.fill = 0

    def write(self, sample):
        if sample is None:
            self.samples = []
            self.fill = 0
        else:
            self.samples.append(sample)
            if len(self.samples) > self.depth:
                del self.samples[0]
            self.fill = min(self.fill + 1, self.depth)

    def tap(self, age):
        if age >= self.fill:
            return (0, 0)
        return self.samples[-1 - age]


class BankedHistory:
    """The same history as the macros hold it, with each path's store of tap reuse.

    read() follows the rules of the specification's section History: a full read opens, in every bank,
    the macro that holds a tap which the fill mask keeps, a hit opens only the macro of the new tap 0,
    and path 0's read at a commit on its tick edge opens every macro. Each macro's read word stays in its
    pin register until the macro is read again, and the tap-order stage takes the register of the half
    that the read's own address names, so a macro that should have been opened and was not gives an old
    word. commit_enables="old" forms path 0's enables at such a commit from its delay before the commit,
    as a design that opens only the macros of the old taps would.
    """

    def __init__(self, depth=HISTORY_DEPTH, commit_enables="all"):
        self.depth = depth
        self.halves = depth // 2048
        self.words = [[[(0, 0)] * 512 for _ in range(self.halves)] for _ in range(4)]
        self.pins = [[(0, 0)] * self.halves for _ in range(4)]
        self.written = 0
        self.fill = 0
        self.stores = [None] * 4
        self.commit_enables = commit_enables

    def write(self, sample):
        bank, half, address = location(self.written, self.depth)
        self.words[bank][half][address] = sample if sample is not None else (0, 0)
        self.written += 1
        if sample is None:
            self.fill = 0
            self.stores = [None] * 4
        else:
            self.fill = min(self.fill + 1, self.depth)

    def taps(self, delay):
        newest = self.written - 1
        return [newest - delay - k for k in range(4)]

    def read(self, path, delay, born=False, commit=False, previous_delay=None):
        """Reads path's taps at the integer delay; returns the masked taps and the macros opened."""
        samples = self.taps(delay)
        live = [delay + k < self.fill for k in range(4)]
        store = self.stores[path]
        hit = store is not None and store[0] == delay and not born and not (path == 0 and commit)
        opened = set()
        if path == 0 and commit:
            if self.commit_enables == "all":
                opened = {(bank, half) for bank in range(4) for half in range(self.halves)}
            else:
                old = self.taps(delay if previous_delay is None else previous_delay)
                opened = {location(sample, self.depth)[:2] for sample in old}
        else:
            for k in range(4):
                if live[k] and (k == 0 or not hit):
                    opened.add(location(samples[k], self.depth)[:2])
        addresses = {}
        for sample in samples:
            bank, _, address = location(sample, self.depth)
            addresses[bank] = address
        for bank, half in opened:
            self.pins[bank][half] = self.words[bank][half][addresses[bank]]
        raw = []
        for k in range(4):
            bank, half, _ = location(samples[k], self.depth)
            raw.append(self.pins[bank][half])
        if hit:
            raw[1:4] = store[1]
        self.stores[path] = (delay, raw[0:3])
        masked = [raw[k] if live[k] else (0, 0) for k in range(4)]
        return masked, opened, hit


def path_output(order, history, path):
    if not path.active:
        return (0, 0)
    whole = path.delay >> 32
    mu = path.delay >> 16 & 0xFFFF
    taps = [history.tap(whole + k) for k in range(4)]
    y_i = interpolate(order, [tap[0] for tap in taps], mu)
    y_q = interpolate(order, [tap[1] for tap in taps], mu)
    return rotate(y_i, y_q, path.phase, path.gain)


# Segment loader

class Loader:
    def __init__(self, depth=HISTORY_DEPTH):
        self.depth = depth
        self.banks = [[0] * 256, [0] * 256]
        self.owned = None
        self.playing = False
        self.commit_tick = None
        self.address = 0
        self.staged = []
        self.staged_header = None
        self.swap_after = set()

    def stage(self, carrier_ratio):
        bank = self.banks[self.owned]
        header = decode_header(bank[self.address])
        self.staged_header = header
        self.staged = [decode_record(bank[(self.address + 1 + n) & 255], carrier_ratio, self.depth)
                       for n in range(header["count"])]

    def start(self, bank, start_tick, carrier_ratio):
        self.owned = bank
        self.playing = True
        self.address = 0
        self.commit_tick = start_tick
        self.stage(carrier_ratio)

    def stop(self):
        self.owned = None
        self.playing = False
        self.commit_tick = None
        self.staged = []
        self.staged_header = None

    def commit(self, tick, carrier_ratio):
        """Returns the staged records and stages the next segment."""
        records = self.staged
        header = self.staged_header
        self.commit_tick = tick + header["duration"]
        if tick in self.swap_after:
            self.owned ^= 1
            self.address = 0
        elif header["last"]:
            self.address = 0
        else:
            self.address = (self.address + 1 + header["count"]) & 255
        self.stage(carrier_ratio)
        return records


# Combiner

def combine(route, lane_enable, sums):
    """Returns the four output words and a mask with bit K set where stream K's I or Q word clipped."""
    streams = []
    saturated = 0
    for stream in range(4):
        total_i = 0
        total_q = 0
        for lane in range(4):
            if route >> (4 * stream + lane) & 1 and lane_enable >> lane & 1:
                total_i += sums[lane][0]
                total_q += sums[lane][1]
        streams.append((saturate16(total_q) & 0xFFFF) << 16 | (saturate16(total_i) & 0xFFFF))
        if clips16(total_i) or clips16(total_q):
            saturated |= 1 << stream
    return streams, saturated


# Whole engine

class Engine:
    """The core of dte_top in tick time: loader, path states, histories, lane sums and combiner."""

    def __init__(self, order=2, depth=HISTORY_DEPTH):
        self.order = order
        self.depth = depth
        self.tick = 0
        self.carrier_ratio = 0
        self.route = RESET_ROUTE
        self.lane_enable = 0
        self.loader = Loader(depth)
        self.paths = [[Path(depth) for _ in range(4)] for _ in range(4)]
        self.histories = [History(depth) for _ in range(4)]
        self.limits = 0
        self.saturated = 0
        self.clip_status = 0
        self.clear_at = None

    def start(self, bank, start_tick):
        self.loader.start(bank, start_tick, self.carrier_ratio)

    def step(self, popped, strobed=True):
        """Runs one tick. popped[lane] is the sample (I, Q) that the lane pops, or None.

        Returns the lane sums, the output words and the streams that clipped, as a mask. The mask of a
        strobed tick is collected in saturated, as ERRORS[17:14] collects it, and replaces clip_status,
        as STATUS[21:18] shows it. A tick without a strobe leaves both as they are.
        """
        tick = self.tick
        if self.clear_at == tick:
            self.loader.stop()
            for lane_paths in self.paths:
                for path in lane_paths:
                    path.clear()
        if self.loader.playing and self.loader.commit_tick == tick:
            staged = {}
            for record in self.loader.commit(tick, self.carrier_ratio):
                if record["op"] != OP_IGNORED:
                    staged[(record["lane"], record["path"])] = record
            for (lane, number), record in staged.items():
                self.paths[lane][number].commit(record)
        sums = []
        for lane in range(4):
            self.histories[lane].write(popped[lane])
            total_i = 0
            total_q = 0
            for number in range(4):
                r_i, r_q = path_output(self.order, self.histories[lane], self.paths[lane][number])
                total_i += r_i
                total_q += r_q
            sums.append((check_width(total_i, 20, "lane sum I"), check_width(total_q, 20, "lane sum Q")))
        streams, saturated = combine(self.route, self.lane_enable, sums)
        if strobed:
            self.saturated |= saturated
            self.clip_status = saturated
        for lane in range(4):
            for number in range(4):
                if self.paths[lane][number].advance():
                    self.limits |= 1 << (4 * lane + number)
        self.tick += 1
        return sums, streams, saturated
