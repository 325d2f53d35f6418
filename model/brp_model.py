# Lambent-BRP reference model

import random

TAPS = 16
SLOTS = 64
RANKS = 8
SUBFIELD = 640
GOLAY_LENGTH = 128
DELAYS = (1, 8, 2, 4, 16, 32, 64)
WEIGHTS = (-1, -1, -1, -1, 1, -1, -1)

SLS = 0
RX_BRP = 1
TX_BRP = 2
ABORT = 3

SHIFT_MAX = 6
ROUNDED_MIN = -512
ROUNDED_MAX = 511
METRIC_MAX = (1 << 24) - 1
TAP_MIN = -32632
TAP_MAX = 32648

WINDOW_DEFAULT = 0x0000_0600
SCHEDULE_DEFAULT = 0x0000_0000

# Ga128 and Gb128 as the specification writes them, +1 as 1, element 0 first
GA128_BITS = 0xC059_CF56_3FA6_CF56_C059_CF56_C059_30A9
GB128_BITS = 0x3FA6_30A9_C059_30A9_C059_CF56_C059_30A9

# TABLE bits not to compare where a slot's content is unknown


class ModelError(Exception):
    pass


# Golay pair

def golay_pair():
    # push an impulse through the recursion, then reverse the responses
    a = [1] + [0] * (GOLAY_LENGTH - 1)
    b = list(a)
    for delay, weight in zip(DELAYS, WEIGHTS):
        delayed = [0] * delay + b[:GOLAY_LENGTH - delay]
        a, b = ([x + weight * y for x, y in zip(a, delayed)],
                [x - weight * y for x, y in zip(a, delayed)])
    ga = [a[GOLAY_LENGTH - 1 - n] for n in range(GOLAY_LENGTH)]
    gb = [b[GOLAY_LENGTH - 1 - n] for n in range(GOLAY_LENGTH)]
    return ga, gb


GA128, GB128 = golay_pair()


def trn_subfield():
    return GA128 + [-v for v in GB128] + GA128 + GB128 + GA128


# correlator

def correlate(samples):
    """Ga and Gb correlation of one sample component, stage by stage."""
    for value in samples:
        if not -128 <= value <= 127:
            raise ModelError(f"sample {value} is not 8-bit")
    a = list(samples)
    b = list(samples)
    for stage, (delay, weight) in enumerate(zip(DELAYS, WEIGHTS), start=1):
        delayed = ([0] * delay + b)[:len(b)]
        a, b = ([x + weight * y for x, y in zip(a, delayed)],
                [x - weight * y for x, y in zip(a, delayed)])

        # check the stage width of 8+k bits
        limit = 1 << (7 + stage)
        for branch, values in (("A", a), ("B", b)):
            if values and (min(values) < -limit or max(values) >= limit):
                raise ModelError(f"stage {stage} {branch} overflows "
                                 f"{8 + stage} bits")
    return a, b


def direct_correlation(samples, sequence, index):
    total = 0
    for m, coefficient in enumerate(sequence):
        position = index - (GOLAY_LENGTH - 1) + m
        if position >= 0:
            total += coefficient * samples[position]
    return total


def tap_position(offset, slot, window, tap):
    return offset + SUBFIELD * slot + 511 + window + tap


# metric arithmetic

def round_component(value, shift):
    if shift:
        value = (value + (1 << (shift - 1))) >> shift
    return max(ROUNDED_MIN, min(ROUNDED_MAX, value))


def measure(chain_taps, shift):
    """Metric and peak of one slot from its taps, chain_taps[c][i] = (I, Q)."""
    energies = []
    for tap in range(TAPS):
        energy = 0
        for taps in chain_taps:
            re, im = taps[tap]
            energy += round_component(re, shift) ** 2
            energy += round_component(im, shift) ** 2
        energies.append(energy)
    metric = min(sum(energies), METRIC_MAX)
    peak = energies.index(max(energies))
    return metric, peak


def rank(metrics):
    order = sorted(range(len(metrics)), key=lambda slot: (-metrics[slot], slot))
    return order[:RANKS]


# AWV schedule

def neighbour_offset(slot):
    if slot % 2:
        return (slot + 1) // 2
    return -(slot // 2)


def pair_rx_id(kind, sls_base, rx_centre, slot):
    if kind == SLS:
        return (sls_base + slot) % SLOTS
    if kind == RX_BRP:
        return (rx_centre + neighbour_offset(slot)) % SLOTS
    return rx_centre


def pair_tx_id(kind, tx_centre, slot):
    if kind == TX_BRP:
        return (tx_centre + neighbour_offset(slot)) % SLOTS
    return tx_centre


# message fields

def message_word(kind, count, offset):
    return (offset << 8) | ((count - 1) << 2) | kind


def message_fields(message):
    return message & 3, ((message >> 2) & 0x3F) + 1, (message >> 8) & 0xFF


def pack_tap(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


class Sweep:
    """What one sweep of the engine shows at the ports and registers."""

    def __init__(self):
        self.kind = 0
        self.count = 0
        self.offset = 0
        self.complete = False
        self.rx_ids = []
        self.tx_ids = []
        self.taps = []
        self.metrics = []
        self.peaks = []
        self.order = []
        self.awv = []
        self.report = []
        self.table = []
        self.registers = []


class Engine:
    def __init__(self, nch):
        if not 1 <= nch <= 3:
            raise ModelError(f"NCH {nch} is outside 1 to 3")
        self.nch = nch
        self.reset()

    def reset(self):
        self.rx_centre = 0
        self.tx_centre = 0
        self.sequence = 0
        self.table = [None] * SLOTS
        self.commit(WINDOW_DEFAULT, SCHEDULE_DEFAULT)

    def window_register(self):
        return (self.shift << 8) | self.window

    def schedule_register(self):
        return self.schedule

    def commit(self, window, schedule):
        self.window = window & 0x3F
        self.shift = min((window >> 8) & 7, SHIFT_MAX)
        self.schedule = schedule & 0x013F_3F3F
        self.sls_base = schedule & 0x3F
        if (schedule >> 24) & 1:
            self.rx_centre = (schedule >> 8) & 0x3F
            self.tx_centre = (schedule >> 16) & 0x3F

    def field_taps(self, streams, offset, count):
        """Taps of every slot, from the stage correlator and held to the direct sums."""
        if len(streams) != self.nch:
            raise ModelError(f"{len(streams)} streams for NCH {self.nch}")
        needed = offset + SUBFIELD * count
        slots = [[] for _ in range(count)]
        for chain, stream in enumerate(streams):
            if len(stream) < needed:
                raise ModelError(f"chain {chain} has {len(stream)} samples, "
                                 f"the field needs {needed}")
            components = ([s[0] for s in stream], [s[1] for s in stream])
            correlated = [correlate(values) for values in components]
            for slot in range(count):
                taps = []
                for tap in range(TAPS):
                    position = tap_position(offset, slot, self.window, tap)
                    pair = []
                    for values, (ga, gb) in zip(components, correlated):
                        value = ga[position - GOLAY_LENGTH] + gb[position]
                        direct = (direct_correlation(values, GA128, position - GOLAY_LENGTH)
                                  + direct_correlation(values, GB128, position))
                        if value != direct:
                            raise ModelError(f"chain {chain} slot {slot} tap {tap}: "
                                             f"stages give {value}, direct sum {direct}")
                        if not TAP_MIN <= value <= TAP_MAX:
                            raise ModelError(f"tap {value} is outside {TAP_MIN} to {TAP_MAX}")
                        pair.append(value)
                    taps.append(tuple(pair))
                slots[slot].append(taps)
        return slots

    def sweep(self, message, streams, complete=True):
        kind, count, offset = message_fields(message)
        if kind == ABORT:
            raise ModelError("an abort does not start a sweep")
        result = Sweep()
        result.kind = kind
        result.count = count
        result.offset = offset
        result.complete = complete
        result.rx_ids = [pair_rx_id(kind, self.sls_base, self.rx_centre, slot)
                         for slot in range(count)]
        result.tx_ids = [pair_tx_id(kind, self.tx_centre, slot) for slot in range(count)]
        result.taps = self.field_taps(streams, offset, count)
        for chain_taps in result.taps:
            metric, peak = measure(chain_taps, self.shift)
            result.metrics.append(metric)
            result.peaks.append(peak)

        # forget slots that a discarded sweep may have ranked
        if not complete:
            for slot in range(count):
                if self.table[slot] != (result.peaks[slot], result.metrics[slot]):
                    self.table[slot] = None
            result.awv = [result.rx_ids[0]]
            return result

        # rank and move the centres
        result.order = rank(result.metrics)
        best = result.order[0]
        if kind == TX_BRP:
            self.tx_centre = result.tx_ids[best]
        else:
            self.rx_centre = result.rx_ids[best]
        self.sequence = (self.sequence + 1) & 0xFF
        for slot in range(count):
            self.table[slot] = (result.peaks[slot], result.metrics[slot])

        result.awv = result.rx_ids + [self.rx_centre]
        result.report = self.report_words(result)
        result.table = self.table_words(count)
        result.registers = self.result_registers(result)
        return result

    def report_words(self, result):
        valid = len(result.order)
        words = [result.kind
                 | (result.count << 8)
                 | (valid << 16)
                 | (self.sequence << 24)
                 | (self.rx_centre << 32)
                 | (self.tx_centre << 40)
                 | (self.window << 48)
                 | (self.shift << 56)
                 | ((self.nch & 3) << 62)]

        # pair words
        for rank_index in range(RANKS):
            if rank_index >= valid:
                words.append(0)
                continue
            slot = result.order[rank_index]
            words.append(result.metrics[slot]
                         | (result.peaks[slot] << 24)
                         | (result.rx_ids[slot] << 32)
                         | (result.tx_ids[slot] << 40)
                         | (slot << 48)
                         | (1 << 63))

        # tap words, two taps a word
        for rank_index in range(RANKS):
            for chain in range(self.nch):
                if rank_index >= valid:
                    words.extend([0] * (TAPS // 2))
                    continue
                taps = result.taps[result.order[rank_index]][chain]
                for word in range(TAPS // 2):
                    low = pack_tap(*taps[2 * word])
                    high = pack_tap(*taps[2 * word + 1])
                    words.append((high << 32) | low)
        return words

    def table_words(self, count):
        words = []
        for slot in range(SLOTS):
            entry = self.table[slot]
            if slot >= count or entry is None:
                words.append(0)
                continue
            peak, metric = entry
            words.append((1 << 31) | (peak << 24) | metric)
        return words

    def result_registers(self, result):
        valid = len(result.order)
        registers = [self.sequence
                     | (result.kind << 8)
                     | (result.count << 16)
                     | (valid << 24)]
        for rank_index in range(RANKS):
            if rank_index >= valid:
                registers.extend([0, 0])
                continue
            slot = result.order[rank_index]
            registers.append((1 << 31)
                             | (slot << 24)
                             | (result.tx_ids[slot] << 16)
                             | (result.rx_ids[slot] << 8)
                             | result.peaks[slot])
            registers.append(result.metrics[slot])
        registers.append(self.rx_centre | (self.tx_centre << 8))
        return registers


# self-check

def fullscale(sequence, polarity):
    # map +1 to +127 and -1 to -128, or the reverse
    high, low = (127, -128) if polarity > 0 else (-128, 127)
    return [high if v > 0 else low for v in sequence]


def unit_subfield_taps(delay, window):
    """Taps of a clean unit subfield through a one-tap channel."""
    reference = trn_subfield()
    stream = [reference[(n - delay) % SUBFIELD] for n in range(SUBFIELD)]
    ga, gb = correlate(stream)
    return [ga[tap_position(0, 0, window, tap) - GOLAY_LENGTH]
            + gb[tap_position(0, 0, window, tap)] for tap in range(TAPS)]


def self_check(log=print):
    """Hold the stage correlator to the direct sums and raise on any fault."""
    failures = []

    # check the pair against the written values and for complementarity
    for name, sequence, bits in (("Ga128", GA128, GA128_BITS), ("Gb128", GB128, GB128_BITS)):
        written = [1 if (bits >> (GOLAY_LENGTH - 1 - n)) & 1 else -1 for n in range(GOLAY_LENGTH)]
        if sequence != written:
            failures.append(f"{name} from the recursion differs from its written value")
    for shift in range(GOLAY_LENGTH):
        total = sum(GA128[n] * GA128[n + shift] + GB128[n] * GB128[n + shift]
                    for n in range(GOLAY_LENGTH - shift))
        expected = 2 * GOLAY_LENGTH if shift == 0 else 0
        if total != expected:
            failures.append(f"pair is not complementary at shift {shift}: {total}")
            break
    log(f"self-check: Ga128 sum {sum(GA128)}, Gb128 sum {sum(GB128)}, "
        f"{'fault' if failures else 'as written and complementary'}")

    # check clean unit subfields at the main path
    for delay, window in ((0, 0), (7, 0), (20, 5), (78, 63)):
        try:
            taps = unit_subfield_taps(delay, window)
        except ModelError as error:
            failures.append(f"unit subfield, delay {delay}: {error}")
            continue
        main = taps[delay - window]
        others = taps[:delay - window] + taps[delay - window + 1:]
        log(f"self-check: unit subfield, delay {delay}, window {window}: "
            f"main tap {main}, other taps {min(others)} to {max(others)}")
        if main != 2 * GOLAY_LENGTH:
            failures.append(f"unit subfield, delay {delay}: tap {main} at the main path, "
                            f"{2 * GOLAY_LENGTH} is due")

    # build random and extreme streams
    rng = random.Random(20261224)
    reference = trn_subfield()
    streams = {
        "random": [rng.randint(-128, 127) for _ in range(3000)],
        "random full scale": [rng.choice((127, -128)) for _ in range(3000)],
        "all +127": [127] * 400,
        "all -128": [-128] * 400,
        "alternating": [127 if n % 2 else -128 for n in range(400)],
        "subfield at +127/-128": fullscale(reference, 1) * 2,
        "subfield at -128/+127": fullscale(reference, -1) * 2,
    }

    # compare every output with the direct sums
    extremes = []
    for name, stream in streams.items():
        try:
            ga, gb = correlate(stream)
        except ModelError as error:
            failures.append(f"{name}: {error}")
            continue
        mismatches = 0
        for n in range(len(stream)):
            if (ga[n] != direct_correlation(stream, GA128, n)
                    or gb[n] != direct_correlation(stream, GB128, n)):
                mismatches += 1
        if mismatches:
            failures.append(f"{name}: {mismatches} of {len(stream)} outputs "
                            f"differ from the direct correlation")
        taps = [ga[n - GOLAY_LENGTH] + gb[n] for n in range(GOLAY_LENGTH, len(stream))]
        extremes.extend([min(taps), max(taps)])
        log(f"self-check: {name}: {len(stream)} samples, {mismatches} mismatches, "
            f"Ga {min(ga)} to {max(ga)}, Gb {min(gb)} to {max(gb)}, taps {min(taps)} to {max(taps)}")

    # check that the full-scale subfields reach the tap extremes
    if extremes and (min(extremes) != TAP_MIN or max(extremes) != TAP_MAX):
        failures.append(f"tap extremes {min(extremes)} and {max(extremes)}, "
                        f"{TAP_MIN} and {TAP_MAX} are due")

    if failures:
        for failure in failures:
            log(f"self-check FAIL: {failure}")
        raise ModelError(f"self-check failed: {len(failures)} faults")
    log("self-check: pass")
