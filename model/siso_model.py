# Katsura-SISO reference model

import math
import random
from dataclasses import dataclass

WINDOW_SYMBOLS = 256
HEAD_SYMBOLS = 32

TAP_SHIFT = 6
POINT_SHIFT = 5
LLR_SCALE_SHIFT = 6
LLR_LIMIT = 31
KEPT_BRANCHES = 4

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


def combine(alpha_prev, gammas, beta, scale):
    sums = branch_sums(alpha_prev, gammas, beta)
    kept = rank_branches(sums)
    best = kept[0]
    label = gray(best >> 3)

    llrs = []
    for i in range(3):
        bit = (label >> i) & 1
        magnitude = LLR_LIMIT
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
        llrs[k] = combine(alpha_prev, gammas, beta, config.scale)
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


def pack_symbol(symbol):
    return ((symbol[0] & 0xFF) << 8) | (symbol[1] & 0xFF)


def pack_llrs(llrs):
    return sum((llr & 0x3F) << (6 * i) for i, llr in enumerate(llrs))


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
