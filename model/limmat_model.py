import argparse
import random
import sys

UNITS = 320
SLOT_UNITS = 16
DATA_SLOTS = 16
DATA_UNITS = DATA_SLOTS * SLOT_UNITS
TAG_BITS = 26
WRAP = 1 << TAG_BITS
TAG_MASK = WRAP - 1
WRAP_SYMBOLS, WRAP_UNITS = divmod(WRAP, UNITS)
SYMBOL_MOD = 1 << 22
TAGGER_UNITS = 80
METRIC_MAX = 65535
WEIGHT_ONE = 4096
ERASURE = 16


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


# estimator arithmetic

def log2_q12(x):
    if not 0 < x < 1 << 25:
        raise ValueError(f"L(x) needs 0 < x < 2^25, got {x}")
    e = x.bit_length() - 1
    y = (x << (24 - e)) >> 9
    f = 0
    for _ in range(12):
        y = (y * y) >> 15
        bit = 1 if y >= 1 << 16 else 0
        if bit:
            y >>= 1
        f = (f << 1) | bit
    return e * 4096 + f


def estimator_weight(s, b):
    if s == 0:
        return 1
    if b == 0:
        return METRIC_MAX
    d = log2_q12(19 * s) - log2_q12(b)
    if d <= 0:
        return 1
    return min(METRIC_MAX, max(1, (d * 45426) >> 16))


# delays

def normalize_delay(coarse_symbols, coarse_units, fine):
    u = coarse_units + fine
    if u < 0:
        return coarse_symbols - 1, u + UNITS
    if u >= UNITS:
        return coarse_symbols + 1, u - UNITS
    return coarse_symbols, u


def delay_register(ds, du):
    return ((ds & 0x7FF) << 16) | du


def delay_units(ds, du):
    return ds * UNITS + du


class Tracker:
    def __init__(self):
        self.integ = 0
        self.phase = 0

    def update(self, error, kp, ki):
        self.integ = saturate(self.integ + (error << ki), 20)
        self.phase = max(-319 * 4096, min(319 * 4096 + 4095, self.phase + (error << kp) + self.integ))

    @property
    def fine(self):
        return self.phase >> 12


class Estimator:
    def __init__(self, window):
        self.window = window
        self.count = 0
        self.s = 0
        self.b = 0

    def add(self, s_count, b_count):
        """Returns the new weight at the result that completes a window, else None."""
        self.s = min(self.s + s_count, (1 << 20) - 1)
        self.b = min(self.b + b_count, (1 << 20) - 1)
        self.count += 1
        if self.count < self.window:
            return None
        weight = estimator_weight(self.s, self.b)
        self.count = self.s = self.b = 0
        return weight


# time representation

def wrap_base(wrap):
    esym, eoff = divmod(wrap * WRAP, UNITS)
    return esym % SYMBOL_MOD, eoff


def event_wrap(tag, tagger_time, wrap):
    d = signed(tag - tagger_time, TAG_BITS)
    if d < 0 and tag > tagger_time:
        return wrap - 1
    if d >= 0 and tag < tagger_time:
        return wrap + 1
    return wrap


def map_word(esym, x, grid_phase):
    xp = x + UNITS - grid_phase
    assert 1 <= xp < 1 << 27 and xp >> 6 < 1 << 21
    q = ((xp >> 6) * 6710887) >> 25
    off = xp - UNITS * q
    assert 0 <= off < UNITS
    return (esym - 1 + q) % SYMBOL_MOD, off


def split(position):
    return divmod(position, UNITS)


def symbol_field(position):
    return (position // UNITS) % SYMBOL_MOD


# tagger side, cycle by cycle

class Word:
    __slots__ = ("cycle", "channel", "marker", "time", "esym", "x", "event")

    def __init__(self, cycle, channel, marker, time, esym, x, event):
        self.cycle = cycle
        self.channel = channel
        self.marker = marker
        self.time = time
        self.esym = esym
        self.x = x
        self.event = event

    def position(self, grid_phase):
        sym, off = map_word(self.esym, self.x, grid_phase)
        linear = self.time - grid_phase
        assert (linear // UNITS) % SYMBOL_MOD == sym and linear % UNITS == off
        return linear


class Event:
    __slots__ = ("cycle", "channel", "data", "index", "taken", "word")

    def __init__(self, cycle, channel, data, index):
        self.cycle = cycle
        self.channel = channel
        self.data = data
        self.index = index
        self.taken = False
        self.word = None

    @property
    def tag(self):
        return self.data & TAG_MASK

    @property
    def flags(self):
        return self.data >> TAG_BITS


class TaggerConditions:
    """What the tagger side sees in each cycle.  Each entry is a sorted list of
    (first cycle, value) steps."""

    def __init__(self, channels):
        self.channels = channels
        self.enable = [[(0, False)] for _ in range(channels)]
        self.flag_mask = [[(0, 0)] for _ in range(channels)]
        self.latency = [(0, 0x320)]
        self.quiet = [(0, 0x10)]
        self.in_reset = [(0, False)]
        self.time_reset = [(0, False)]

    @staticmethod
    def at(steps, cycle):
        value = steps[0][1]
        for first, step in steps:
            if first > cycle:
                break
            value = step
        return value


class TaggerSide:
    """Capture register at the pins, extension and flop FIFO write one cycle
    later, the tagger time and the markers."""

    def __init__(self, channels):
        self.channels = channels

    def run(self, events, conditions, last_cycle):
        by_cycle = {}
        for event in events:
            by_cycle.setdefault(event.cycle, []).append(event)
        words = [[] for _ in range(self.channels)]
        time_set = False
        tagger_time = 0
        wrap = 0
        capture = [None] * self.channels
        since_write = [0] * self.channels
        steps = sorted({c for c, _ in conditions.latency} | {c for c, _ in conditions.quiet}
                       | {c for c, _ in conditions.in_reset} | {c for c, _ in conditions.time_reset}
                       | {c for lst in conditions.enable for c, _ in lst}
                       | {c for lst in conditions.flag_mask for c, _ in lst})
        state = {}

        def refresh(cycle):
            state["latency"] = conditions.at(conditions.latency, cycle)
            state["quiet"] = conditions.at(conditions.quiet, cycle)
            state["reset"] = conditions.at(conditions.in_reset, cycle)
            state["time_reset"] = conditions.at(conditions.time_reset, cycle)
            state["enable"] = [conditions.at(conditions.enable[ch], cycle) for ch in range(self.channels)]
            state["mask"] = [conditions.at(conditions.flag_mask[ch], cycle) for ch in range(self.channels)]

        refresh(0)
        step_set = set(steps)
        cycle = 0
        while cycle <= last_cycle:
            if cycle in step_set:
                refresh(cycle)
            if state["time_reset"]:
                time_set = False
                tagger_time = 0
                wrap = 0
                capture = [None] * self.channels
                since_write = [0] * self.channels
                cycle += 1
                continue
            accepting = not state["reset"]

            # extension and write of last cycle's capture
            written = [False] * self.channels
            for ch in range(self.channels):
                event = capture[ch]
                if event is None:
                    continue
                w = event_wrap(event.tag, tagger_time, wrap)
                esym, eoff = wrap_base(w)
                word = Word(cycle, ch, False, w * WRAP + event.tag, esym, event.tag + eoff, event)
                event.taken = True
                event.word = word
                words[ch].append(word)
                written[ch] = True

            # markers
            quiet = state["quiet"]
            for ch in range(self.channels):
                if written[ch]:
                    since_write[ch] = 0
                    continue
                if time_set and accepting and state["enable"][ch] and quiet and since_write[ch] >= quiet - 1:
                    tag = (tagger_time - state["latency"]) & TAG_MASK
                    w = event_wrap(tag, tagger_time, wrap)
                    esym, eoff = wrap_base(w)
                    words[ch].append(Word(cycle, ch, True, w * WRAP + tag, esym, tag + eoff, None))
                    since_write[ch] = 0
                else:
                    since_write[ch] = min(since_write[ch] + 1, 255)

            # capture at the pins; the tagger time is loaded from the first accepted event
            capture = [None] * self.channels
            load = None
            for event in sorted(by_cycle.get(cycle, ()), key=lambda e: e.channel):
                if not accepting or not state["enable"][event.channel]:
                    continue
                if event.flags & state["mask"][event.channel]:
                    continue
                capture[event.channel] = event
                if load is None:
                    load = event
            if time_set:
                if tagger_time + TAGGER_UNITS > TAG_MASK:
                    wrap += 1
                tagger_time = (tagger_time + TAGGER_UNITS) & TAG_MASK
            elif load is not None:
                time_set = True
                tagger_time = load.tag
                wrap = 0
            cycle += 1
        return words


def tagger_time_at(first_tag, first_cycle, cycle):
    """Linear tagger time in a cycle, for a time set by an event at the pins in
    first_cycle (the capture register holds it in the same cycle)."""
    return first_tag + TAGGER_UNITS * (cycle - first_cycle - 1)


# accumulator, decision and per-channel results

class Photon:
    __slots__ = ("position", "channel", "weight_low", "weight_high", "sure", "source")

    def __init__(self, position, channel, weight_low, weight_high=None, sure=True, source=None):
        self.position = position
        self.channel = channel
        self.weight_low = weight_low
        self.weight_high = weight_low if weight_high is None else weight_high
        self.sure = sure
        self.source = source


class Symbol:
    __slots__ = ("number", "low", "high", "decision")

    def __init__(self, number):
        self.number = number
        self.low = [0] * DATA_SLOTS
        self.high = [0] * DATA_SLOTS
        self.decision = None

    @property
    def zero(self):
        return not any(self.high)

    @property
    def surely_nonzero(self):
        return any(self.low)


def decide(metrics):
    best = max(metrics)
    if best == 0:
        return ERASURE
    return metrics.index(best)


def robust_decision(low, high):
    """The decision if it is the same for every metric vector between low and high."""
    if low == high:
        return decide(low)
    if not any(high):
        return ERASURE
    for slot in range(DATA_SLOTS):
        if low[slot] == 0:
            continue
        if all(low[slot] > high[j] if j < slot else low[slot] >= high[j]
               for j in range(DATA_SLOTS) if j != slot):
            return slot
    return None


def accumulate(photons):
    """Sums photons into symbols; returns {symbol number: Symbol}."""
    symbols = {}
    for photon in photons:
        number, off = split(photon.position)
        if off >= DATA_UNITS:
            continue
        slot = off // SLOT_UNITS
        symbol = symbols.get(number)
        if symbol is None:
            symbol = symbols[number] = Symbol(number)
        if photon.sure:
            symbol.low[slot] = min(METRIC_MAX, symbol.low[slot] + photon.weight_low)
        symbol.high[slot] = min(METRIC_MAX, symbol.high[slot] + photon.weight_high)
    for symbol in symbols.values():
        symbol.decision = robust_decision(symbol.low, symbol.high)
    return symbols


def symbol_run(symbols):
    """The symbols from the first surely nonzero one to the last possibly
    nonzero one, empty ones included."""
    numbers = [n for n, s in symbols.items() if s.surely_nonzero]
    if not numbers:
        return []
    first = min(numbers)
    last = max(n for n, s in symbols.items() if not s.zero)
    if any(not s.zero and n < first for n, s in symbols.items()):
        raise ValueError("a possibly nonzero symbol before the first sure one leaves the alignment open")
    return [symbols.get(n) or Symbol(n) for n in range(first, last + 1)]


def channel_result(symbol_counts, channel, decision):
    """symbol_counts: per channel (slot counts[16], data total, guard count)."""
    counts, total, guard = symbol_counts[channel]
    if decision == ERASURE:
        return 0, 0, min(511, min(255, total) + min(255, guard)), 0
    s_count = min(15, counts[decision][0])
    b_count = min(511, min(255, total) - s_count + min(255, guard))
    error = counts[decision][1]
    return 1, s_count, b_count, error


def beats(metrics):
    words = []
    for k in range(4):
        word = 0
        for j in range(4):
            word |= (metrics[4 * k + j] & 0xFFFF) << (16 * j)
        words.append(word)
    return words


class LoopModel:
    """Symbol by symbol run of the accumulator, decision, trackers and
    estimators, for runs with TRACK or ADAPT on.  The real design moves an
    item with the delay of whichever update reached the read side first and
    attaches the weight of whichever estimate reached the leaf first; this model
    applies each update from the symbol after the next one."""

    def __init__(self, channels, config, lag=2):
        self.channels = channels
        self.config = config
        self.lag = lag
        self.trackers = [Tracker() for _ in range(channels)]
        self.estimators = [Estimator(config["window"]) for _ in range(channels)]
        self.weights = list(config["weights"])
        self.fines = [[0] * lag for _ in range(channels)]
        self.trace = []

    def delay(self, ch):
        cs, cu = self.config["coarse"][ch]
        fine = self.fines[ch][-self.lag] if self.config["track"][ch] else 0
        return normalize_delay(cs, cu, fine)

    def run(self, raw, first_symbol, last_symbol, coarse_changes=None):
        """raw: per channel sorted list of undelayed positions (events only).
        Returns per-symbol records (number, metrics, decision, photons)."""
        lag = self.lag
        pointers = [0] * self.channels
        pending = []
        records = []
        last = [None] * self.channels
        coarse_changes = dict(coarse_changes or {})
        for number in range(first_symbol, last_symbol + 1):
            if number in coarse_changes:
                for ch, value in coarse_changes[number].items():
                    self.config["coarse"][ch] = value
            while pending and pending[0][0] <= number:
                _, ch, kind, value = pending.pop(0)
                if kind == "weight":
                    self.weights[ch] = value
            counts = []
            metrics = [0] * DATA_SLOTS
            photons = []
            for ch in range(self.channels):
                ds, du = self.delay(ch)
                shift = delay_units(ds, du)
                slots = [[0, 0] for _ in range(DATA_SLOTS)]
                total = guard = 0
                seq = raw[ch]
                end = (number + 1) * UNITS
                while pointers[ch] < len(seq) and seq[pointers[ch]] - shift < end:
                    position = seq[pointers[ch]] - shift
                    pointers[ch] += 1
                    if last[ch] is not None and position < last[ch]:
                        position = last[ch]
                    last[ch] = position
                    sym, off = split(position)
                    if sym < number:
                        continue
                    if off < DATA_UNITS:
                        slot = off // SLOT_UNITS
                        sixteenth = off % SLOT_UNITS
                        metrics[slot] = min(METRIC_MAX, metrics[slot] + self.weights[ch])
                        slots[slot][0] = min(15, slots[slot][0] + 1)
                        slots[slot][1] = saturate(slots[slot][1] + (1 if sixteenth >= 8 else -1), 5)
                        total = min(255, total + 1)
                        photons.append((ch, position, self.weights[ch]))
                    else:
                        guard = min(255, guard + 1)
                counts.append((slots, total, guard))
            decision = decide(metrics)
            results = []
            for ch in range(self.channels):
                decided, s_count, b_count, error = channel_result(counts, ch, decision)
                results.append((decided, s_count, b_count, error))
                if decided and self.config["track"][ch]:
                    self.trackers[ch].update(error, self.config["kp"], self.config["ki"])
                self.fines[ch].append(self.trackers[ch].fine)
                weight = self.estimators[ch].add(s_count, b_count)
                if weight is not None and self.config["adapt"][ch]:
                    pending.append((number + lag, ch, "weight", weight))
            self.trace.append({
                "symbol": number,
                "decision": decision,
                "metrics": metrics,
                "delays": [self.delay(ch) for ch in range(self.channels)],
                "phases": [t.phase for t in self.trackers],
                "integrators": [t.integ for t in self.trackers],
                "weights": list(self.weights),
                "results": results,
            })
            records.append((number, metrics, decision, photons))
        return records


# self test on hand-worked cases

def self_test():
    # L(x): exact powers of two and a few hand values
    for e in range(25):
        assert log2_q12(1 << e) == e * 4096
    assert log2_q12(3) == 4096 + 2395          # log2(1.5) is 2396.006 units, truncated twice
    assert abs(log2_q12(19) / 4096 - 4.2479) < 0.001
    # weights
    assert estimator_weight(0, 0) == 1
    assert estimator_weight(0, 1000) == 1
    assert estimator_weight(5, 0) == 65535
    assert estimator_weight(1, 19) == 1        # 19 S = B
    assert estimator_weight(1, 40) == 1        # d < 0
    w = estimator_weight(512, 256)             # ln(38) = 3.6376 -> 14899 in Q4.12
    assert abs(w - 14899) <= 8, w
    assert estimator_weight(1 << 19, 1) == 65535
    # mapping: worked examples
    assert map_word(0, 0, 0) == (0, 0)
    assert map_word(0, 319, 0) == (0, 319)
    assert map_word(0, 320, 0) == (1, 0)
    assert map_word(0, 100, 101) == (SYMBOL_MOD - 1, 319)
    assert map_word(5, 1000, 40) == (8, 0)
    assert map_word(5, 1001, 40) == (8, 1)
    for xp in list(range(1, 5000)) + list(range((1 << 26) - 5000, (1 << 26) + 640)):
        assert ((xp >> 6) * 6710887) >> 25 == xp // UNITS
    # wrap: 2^26 = 209715 x 320 + 64
    assert (WRAP_SYMBOLS, WRAP_UNITS) == (209715, 64)
    assert wrap_base(1) == (209715, 64)
    assert wrap_base(5) == (209715 * 5 + 1, 0)
    assert wrap_base(-1) == ((-209716) % SYMBOL_MOD, 256)
    t = WRAP - 100
    assert event_wrap(50, t, 0) == 1            # just wrapped tag ahead of the time
    assert event_wrap(WRAP - 10, 20, 1) == 0    # old tag after the time wrapped
    assert event_wrap(t - 800, t, 0) == 0
    esym, eoff = wrap_base(1)
    assert map_word(esym, 10 + eoff, 0) == ((209715 + (74 // 320)) % SYMBOL_MOD, 74)
    # a position on each side of the wrap is continuous
    before = WRAP - 1 - 7
    after = WRAP + 3 - 7
    assert after - before == 4
    # delay: borrow and clamp
    assert normalize_delay(3, 2, -5) == (2, 317)
    assert normalize_delay(3, 318, 5) == (4, 3)
    assert normalize_delay(0, 0, -1) == (-1, 319)
    assert delay_register(-1, 319) == (0x7FF << 16) | 319
    # tracker
    tr = Tracker()
    tr.update(2, 4, 2)
    assert (tr.integ, tr.phase) == (8, 40)
    for _ in range(2000):
        tr.update(15, 15, 7)
    assert tr.phase == 319 * 4096 + 4095 and tr.fine == 319 and tr.integ == (1 << 19) - 1
    for _ in range(2000):
        tr.update(-16, 15, 7)
    assert tr.phase == -319 * 4096 and tr.fine == -319
    # accumulator: saturation, guard slots, two items in one slot
    photons = [Photon(3 * UNITS + 17, 0, 40000), Photon(3 * UNITS + 30, 1, 40000),
               Photon(3 * UNITS + 260, 2, 7), Photon(4 * UNITS + 0, 3, 5), Photon(4 * UNITS + 2, 4, 6)]
    symbols = accumulate(photons)
    assert symbols[3].low[1] == 65535 and sum(symbols[3].low) == 65535
    assert symbols[4].low[0] == 11 and symbols[4].decision == 0
    assert decide([0] * 16) == ERASURE
    assert decide([1, 5, 5] + [0] * 13) == 1
    assert robust_decision([0, 9] + [0] * 14, [3, 9] + [0] * 14) == 1
    assert robust_decision([0, 9] + [0] * 14, [9, 9] + [0] * 14) is None
    # results
    counts = [([[0, 0]] * 3 + [[2, 1]] + [[0, 0]] * 12, 5, 2)]
    assert channel_result(counts, 0, 3) == (1, 2, 5, 1)
    assert channel_result(counts, 0, ERASURE) == (0, 0, 7, 0)
    # tagger side: the time, the extension and the markers
    cond = TaggerConditions(2)
    cond.enable = [[(0, True)], [(0, True)]]
    events = [Event(10, 0, WRAP - 200, 0), Event(14, 0, 120, 1), Event(13, 1, (1 << 26) - 150, 2)]
    words = TaggerSide(2).run(events, cond, 60)
    first = words[0][0]
    assert first.cycle == 11 and first.time == WRAP - 200 and not first.marker
    ev = [w for w in words[0] if not w.marker]
    assert ev[1].time == WRAP + 120 and ev[1].esym == 209715 and ev[1].x == 120 + 64
    markers = [w for w in words[1] if w.marker]
    assert markers and markers[0].time == tagger_time_at(WRAP - 200, 10, markers[0].cycle) - 0x320
    print("limmat_model self test passed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--weight", nargs=2, type=int, metavar=("S", "B"))
    args = parser.parse_args()
    if args.weight:
        print(estimator_weight(*args.weight))
    if args.self_test or not args.weight:
        self_test()
    return 0


if __name__ == "__main__":
    sys.exit(main())
