# Katsura-SISO reference model

import math
import random
from dataclasses import dataclass, replace

WINDOW_SYMBOLS = 256
HEAD_SYMBOLS = 32

TAP_SHIFT = 6
POINT_SHIFT = 5
LLR_SCALE_SHIFT = 6
LLR_LIMIT = 31
KEPT_BRANCHES = 4
CLAMP_BITS = 5

METRIC_BITS = 12
METRIC_MASK = (1 << METRIC_BITS) - 1
METRIC_HALF = 1 << (METRIC_BITS - 1)

XC = (32, 23, 0, -23, -32, -23, 0, 23)
XS = (0, 23, 32, 23, 0, -23, -32, -23)

# Branch number n = 8 s + s' joins state s' to state s
BRANCHES = [(n >> 3, n & 7, ((n >> 3) - (n & 7)) & 7) for n in range(64)]


@dataclass
class Config:
    frame_length: int = 21600
    tap0: tuple = (64, 0)
    tap1: tuple = (0, 0)
    energy: tuple = (0,) * 8
    scale: int = 8
    clamp: int = LLR_LIMIT

    # Release 1.0 registers, addresses 0 to 5
    def registers(self):
        taps = [(re & 0xFF) | ((im & 0xFF) << 8) for re, im in (self.tap0, self.tap1)]
        energy_low = sum(self.energy[d] << (8 * d) for d in range(4))
        energy_high = sum(self.energy[4 + d] << (8 * d) for d in range(4))
        return [self.frame_length, taps[0], taps[1], energy_low, energy_high, self.scale]


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def gray(s):
    return s ^ (s >> 1)


def correlate(symbol, tap):
    y_i, y_q = symbol
    h_i, h_q = tap
    cr = saturate((y_i * h_i + y_q * h_q) >> TAP_SHIFT, 8)
    ci = saturate((y_q * h_i - y_i * h_q) >> TAP_SHIFT, 8)
    return cr, ci


def point_table(product):
    cr, ci = product
    return [(cr * XC[s] + ci * XS[s]) >> POINT_SHIFT for s in range(8)]


def tables(symbol, config):
    return point_table(correlate(symbol, config.tap0)), point_table(correlate(symbol, config.tap1))


def gamma(table_a, table_b, energy, s_prev, s):
    return table_a[s] + table_b[s_prev] - energy[(s - s_prev) & 7]


def branch_metrics(symbol, config):
    table_a, table_b = tables(symbol, config)
    energy = config.energy
    return [table_a[s] + table_b[s_prev] - energy[d] for s, s_prev, d in BRANCHES]


def modulo_max(candidates):
    best = candidates[0]
    for value in candidates[1:]:
        if (value - best) & METRIC_MASK < METRIC_HALF:
            best = value
    return best & METRIC_MASK


def acs_forward(alpha, gammas):
    return [modulo_max([alpha[s_prev] + gammas[8 * s + s_prev] for s_prev in range(8)])
            for s in range(8)]


def acs_backward(beta, gammas):
    return [modulo_max([beta[s] + gammas[8 * s + s_prev] for s in range(8)])
            for s_prev in range(8)]


def normalize(metric):
    return [signed(value - metric[0], METRIC_BITS) for value in metric]


def branch_sums(alpha_prev, gammas, beta):
    alpha_norm = normalize(alpha_prev)
    beta_norm = normalize(beta)
    return [alpha_norm[n & 7] + gammas[n] + beta_norm[n >> 3] for n in range(64)]


def rank_branches(sums):
    # Pack M and the inverted branch number into one key, so that the lower
    # branch number ranks first among equal sums.
    keys = sorted(((m << 6) | (63 - n) for n, m in enumerate(sums)), reverse=True)
    return [63 - (key & 63) for key in keys[:KEPT_BRANCHES]]


def combine(alpha_prev, gammas, beta, scale, clamp=LLR_LIMIT):
    sums = branch_sums(alpha_prev, gammas, beta)
    kept = rank_branches(sums)
    best = kept[0]
    label = gray(best >> 3)

    llrs = []
    for i in range(3):
        bit = (label >> i) & 1
        magnitude = clamp
        for n in kept[1:]:
            if (gray(n >> 3) >> i) & 1 != bit:
                gap = sums[best] - sums[n]
                magnitude = min(LLR_LIMIT, (gap * scale) >> LLR_SCALE_SHIFT)
                break
        llrs.append(-magnitude if bit else magnitude)
    return tuple(llrs)


def acquire(head_symbols, config):
    beta = [0] * 8
    for symbol in reversed(head_symbols):
        beta = acs_backward(beta, branch_metrics(symbol, config))
    return beta


def detect_window(symbols, head_symbols, config):
    # Run the forward pass, keeping alpha_k-1 and gamma_k
    alpha = [0] * 8
    stored = []
    for symbol in symbols:
        gammas = branch_metrics(symbol, config)
        stored.append((alpha, gammas))
        alpha = acs_forward(alpha, gammas)

    # Run the backward pass from the acquired beta_L-1
    beta = acquire(head_symbols, config)
    llrs = [None] * len(symbols)
    for k in range(len(symbols) - 1, -1, -1):
        alpha_prev, gammas = stored[k]
        llrs[k] = combine(alpha_prev, gammas, beta, config.scale, config.clamp)
        beta = acs_backward(beta, gammas)
    return llrs


def window_plan(length):
    plan = []
    for start in range(0, length, WINDOW_SYMBOLS):
        size = min(WINDOW_SYMBOLS, length - start)
        head = min(HEAD_SYMBOLS, length - start - size)
        plan.append((start, size, head))
    return plan


def detect_frame(symbols, config):
    results = []
    for start, size, head in window_plan(len(symbols)):
        end = start + size
        window_llrs = detect_window(symbols[start:end], symbols[end:end + head], config)
        results.extend((start + k, *llrs) for k, llrs in enumerate(window_llrs))
    return results


# Configuration registers and their widths
REG_FRAME_LENGTH = 0x00
REG_TAP0 = 0x01
REG_TAP1 = 0x02
REG_ENERGY_LOW = 0x03
REG_ENERGY_HIGH = 0x04
REG_LLR_SCALE = 0x05
REG_LLR_CLAMP = 0x06
REGISTER_BITS = {REG_FRAME_LENGTH: 15, REG_TAP0: 16, REG_TAP1: 16, REG_ENERGY_LOW: 32, REG_ENERGY_HIGH: 32,
                 REG_LLR_SCALE: 8, REG_LLR_CLAMP: CLAMP_BITS}

# Input tags
TAG_DATA = 0
TAG_FRAME = 1
TAG_CONFIG = 2
TAG_CONFIG_LAST = 3

# Status word flags
FLAG_REFUSED = 0
FLAG_UNKNOWN = 1
FLAG_DROPPED = 2
FLAG_CUT = 3
FLAG_DISCARDED = 4


def length_allowed(length):
    return length % 4 == 0 and 0 < length <= 32764


def unpack_tap(word):
    return signed(word, 8), signed(word >> 8, 8)


class ConfigUnit:
    def __init__(self):
        self.applied = Config()
        self.packets = 0
        self.events = 0
        self.staged = {}
        self.unknown = False
        self.open = False

    def report(self, flag):
        self.events |= 1 << flag

    def drop(self):
        if self.open:
            self.report(FLAG_DROPPED)
            self.staged = {}
            self.unknown = False
            self.open = False

    def write(self, address, value, last):
        address &= 0xFF
        if address in REGISTER_BITS:
            self.staged[address] = value & ((1 << REGISTER_BITS[address]) - 1)
        else:
            self.unknown = True
        self.open = not last
        return self.apply() if last else None

    # Apply the written registers together and give the status word
    def apply(self):
        flags = self.events
        if self.unknown:
            flags |= 1 << FLAG_UNKNOWN
        energy = list(self.applied.energy)
        changes = {}
        for address, value in self.staged.items():
            if address == REG_FRAME_LENGTH:
                if length_allowed(value):
                    changes["frame_length"] = value
                else:
                    flags |= 1 << FLAG_REFUSED
            elif address == REG_TAP0:
                changes["tap0"] = unpack_tap(value)
            elif address == REG_TAP1:
                changes["tap1"] = unpack_tap(value)
            elif address in (REG_ENERGY_LOW, REG_ENERGY_HIGH):
                first = 4 * (address - REG_ENERGY_LOW)
                energy[first:first + 4] = [(value >> (8 * d)) & 0xFF for d in range(4)]
            elif address == REG_LLR_SCALE:
                changes["scale"] = value
            elif address == REG_LLR_CLAMP:
                changes["clamp"] = value
        self.applied = replace(self.applied, energy=tuple(energy), **changes)
        self.packets += 1
        self.events = 0
        self.staged = {}
        self.unknown = False
        return self.packets & 0x7FFF, flags


def unpack_beat(data):
    words = [(data >> (16 * j)) & 0xFFFF for j in range(4)]
    return [(signed(word >> 8, 8), signed(word, 8)) for word in words]


# Follow the input stream beat by beat, as the distributor and the
# configuration unit do
def run_stream(beats):
    unit = ConfigUnit()
    frames = []
    statuses = []
    frame = None
    for tag, data in beats:
        if tag == TAG_FRAME:
            unit.drop()
            if frame is not None:
                unit.report(FLAG_CUT)
            frame = (unit.applied, [])
            frames.append(frame)
        elif tag == TAG_DATA:
            if frame is None:
                unit.report(FLAG_DISCARDED)
                continue
        else:
            if frame is not None:
                unit.report(FLAG_CUT)
                frame = None
            status = unit.write(data >> 32, data & 0xFFFFFFFF, tag == TAG_CONFIG_LAST)
            if status is not None:
                statuses.append(status)
            continue

        frame[1].extend(unpack_beat(data))
        if len(frame[1]) == frame[0].frame_length:
            frame = None
    return frames, statuses


def pack_symbol(symbol):
    return ((symbol[0] & 0xFF) << 8) | (symbol[1] & 0xFF)


def pack_llrs(llrs):
    return sum((llr & 0x3F) << (6 * i) for i, llr in enumerate(llrs))


def pack_status(status):
    count, flags = status
    return (count << 5) | flags


def round_half_up(value):
    return math.floor(value + 0.5)


def point(s):
    return complex(math.cos(math.pi * s / 4), math.sin(math.pi * s / 4))


def tap_value(tap):
    return complex(tap[0], tap[1]) / (1 << TAP_SHIFT)


def energy_table(tap0, tap1, amplitude):
    h0 = tap_value(tap0)
    h1 = tap_value(tap1)
    table = []
    for d in range(8):
        value = round_half_up(amplitude * abs(h0 * point(d) + h1) ** 2 / 2)
        table.append(max(0, min(255, value)))
    return tuple(table)


def channel_symbols(count, tap0, tap1, amplitude, es_n0_db, seed):
    # Return the received symbols and the transmitted ones. Es is the received
    # signal energy per symbol, and es_n0_db of None gives a noise-free channel.
    generator = random.Random(seed)
    h0 = tap_value(tap0)
    h1 = tap_value(tap1)
    sigma = 0.0
    if es_n0_db is not None:
        es = amplitude ** 2 * (abs(h0) ** 2 + abs(h1) ** 2)
        sigma = math.sqrt(es / 10 ** (es_n0_db / 10) / 2)

    previous = generator.randrange(8)
    transmitted = []
    received = []
    for _ in range(count):
        current = generator.randrange(8)
        value = amplitude * (h0 * point(current) + h1 * point(previous))
        noise_i = generator.gauss(0.0, sigma) if sigma else 0.0
        noise_q = generator.gauss(0.0, sigma) if sigma else 0.0
        y_i = saturate(round_half_up(value.real + noise_i), 8)
        y_q = saturate(round_half_up(value.imag + noise_q), 8)
        transmitted.append(current)
        received.append((y_i, y_q))
        previous = current
    return received, transmitted
