#!/usr/bin/env python3
# Share of clamped LLRs by SNR

import argparse
import dataclasses
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import siso_model as model

# The testbench's workload channel and LLR scale
H0 = complex(0.92, 0.12)
H1 = complex(0.38, -0.22)
AMPLITUDE = 40.0
LLR_SCALE = 24
FRAME_SYMBOLS = 21600
ENGINES = 2
SYMBOL_RATE_MSYM_S = 128.0 * ENGINES


def quantize(value):
    return model.saturate(model.round_half_up(value), 8)


def bench_config(scale):
    # Repeat the testbench's taps and energy table for the channel
    coupling = H0 * H1.conjugate()
    energy = []
    for d in range(8):
        angle = math.pi * d / 4
        value = AMPLITUDE * (abs(coupling) + coupling.real * math.cos(angle) - coupling.imag * math.sin(angle))
        energy.append(max(0, min(255, model.round_half_up(value))))
    tap0 = (quantize(64 * H0.real), quantize(64 * H0.imag))
    tap1 = (quantize(64 * H1.real), quantize(64 * H1.imag))
    return model.Config(FRAME_SYMBOLS, tap0, tap1, tuple(energy), scale)


def noise_sigma(es_n0_db):
    return AMPLITUDE * math.sqrt((abs(H0) ** 2 + abs(H1) ** 2) / (2 * 10 ** (es_n0_db / 10)))


def bench_symbols(count, es_n0_db, generator):
    # Draw noise as the testbench does, from a sum of twelve uniform values
    sigma = noise_sigma(es_n0_db)
    previous = 0
    sent = []
    received = []
    for _ in range(count):
        current = generator.randrange(8)
        value = AMPLITUDE * (H0 * model.point(current) + H1 * model.point(previous))
        noise_i = sum(generator.random() for _ in range(12)) - 6
        noise_q = sum(generator.random() for _ in range(12)) - 6
        received.append((quantize(value.real + sigma * noise_i), quantize(value.imag + sigma * noise_q)))
        sent.append(current)
        previous = current
    return received, sent


# Fit the model's branch metrics to the channel's log-likelihood,
# -|y - m|^2 / (2 sigma^2) in nats, and return the nats of one metric unit.
# Differences against branch 0 remove what every branch of a symbol shares.
def metric_nats(config, received, sigma, count=2000):
    products = 0.0
    squares = 0.0
    for symbol in received[:count]:
        gammas = model.branch_metrics(symbol, config)
        y = complex(*symbol)
        likelihood = [-abs(y - AMPLITUDE * (H0 * model.point(s) + H1 * model.point(s_prev))) ** 2 / (2 * sigma ** 2)
                      for s, s_prev, _ in model.BRANCHES]
        for n in range(1, 64):
            products += (gammas[n] - gammas[0]) * (likelihood[n] - likelihood[0])
            squares += (gammas[n] - gammas[0]) ** 2
    return products / squares


# Count how the four listed paths end
class ListedPaths:
    def __init__(self):
        self.combine = model.combine
        self.clear()

    def clear(self):
        self.unopposed = 0
        self.one_state = 0
        self.adjacent = 0

    def __call__(self, alpha_prev, gammas, beta, scale, clamp=model.LLR_LIMIT):
        llrs = self.combine(alpha_prev, gammas, beta, scale, clamp)
        kept = model.rank_branches(model.branch_sums(alpha_prev, gammas, beta))
        best = kept[0] >> 3
        self.one_state += all(n >> 3 == best for n in kept[1:])
        self.adjacent += all(((n >> 3) - best) % 8 in (0, 1, 7) for n in kept[1:])
        for i in range(3):
            if all((model.gray(n >> 3) ^ model.gray(best)) >> i & 1 == 0 for n in kept[1:]):
                self.unopposed += 1
        return llrs


def main():
    parser = argparse.ArgumentParser(description="Share of LLRs at the clamp value from the reference model.")
    parser.add_argument("--snr", type=float, nargs="+", default=[4.0, 6.0, 8.0, 10.0], help="Es/N0 in dB")
    parser.add_argument("--symbols", type=int, default=FRAME_SYMBOLS, help="symbols a point, a multiple of 4")
    parser.add_argument("--scale", type=int, default=LLR_SCALE)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--recommend", action="store_true",
                        help="also give the clamp that the wrong signs of unopposed LLRs imply")
    args = parser.parse_args()

    config = bench_config(args.scale)
    config.frame_length = args.symbols
    print(f"clamp_share: taps {config.tap0} {config.tap1}, energy {config.energy}, scale {config.scale}, "
          f"{args.symbols} symbols a point, seed {args.seed}", flush=True)

    # Count inside the model's own combine
    # The counter takes the place of combine in the model module, so the
    # frames run through the model's window code unchanged.
    counter = ListedPaths()
    model.combine = counter

    rows = []
    advice = []
    for es_n0_db in args.snr:
        start = time.time()
        generator = random.Random(f"{args.seed}:{es_n0_db}")
        received, sent = bench_symbols(args.symbols, es_n0_db, generator)
        counter.clear()
        results = model.detect_frame(received, config)

        # Sort LLRs at the clamp value by sign
        clamped = 0
        wrong = 0
        errors = 0
        for index, *llrs in results:
            label = model.gray(sent[index])
            for i, llr in enumerate(llrs):
                mistaken = (llr < 0) != bool(label >> i & 1)
                errors += mistaken
                if abs(llr) == model.LLR_LIMIT:
                    clamped += 1
                    wrong += mistaken
        total = 3 * len(results)
        rows.append((es_n0_db, len(results), total, clamped, counter.unopposed, counter.one_state, counter.adjacent,
                     wrong, errors))

        # Find the unopposed LLRs as those that a clamp of 0 changes
        if args.recommend:
            opened = model.detect_frame(received, dataclasses.replace(config, clamp=0))
            unopposed = 0
            unopposed_wrong = 0
            for (index, *llrs), (_, *zeroed) in zip(results, opened):
                label = model.gray(sent[index])
                for i, (llr, zero) in enumerate(zip(llrs, zeroed)):
                    if llr != zero:
                        unopposed += 1
                        unopposed_wrong += (llr < 0) != bool(label >> i & 1)
            nats = metric_nats(config, received, noise_sigma(es_n0_db))
            advice.append((es_n0_db, total, unopposed, unopposed_wrong, nats,
                           AMPLITUDE / noise_sigma(es_n0_db) ** 2))

        print(f"clamp_share: {es_n0_db:g} dB, {100 * clamped / total:.1f}% clamped, "
              f"{time.time() - start:.1f} s", flush=True)

    # Print the table
    rate_title = f"clamped at {SYMBOL_RATE_MSYM_S:g} Msym/s"
    print()
    print(f"{'Es/N0':>6} {'LLRs':>7} {'clamped':>8} {'unopposed':>10} {'large gap':>10} {'one state':>10} "
          f"{'adjacent':>9} {'wrong':>7} {'bit errors':>11} {rate_title:>24}")
    for es_n0_db, symbols, total, clamped, unopposed, one_state, adjacent, wrong, errors in rows:
        rate = 3 * SYMBOL_RATE_MSYM_S * clamped / total
        print(f"{es_n0_db:4.0f} dB {total:7d} {100 * clamped / total:7.2f}% {100 * unopposed / total:9.2f}% "
              f"{100 * (clamped - unopposed) / total:9.2f}% {100 * one_state / symbols:9.2f}% "
              f"{100 * adjacent / symbols:8.2f}% {100 * wrong / max(clamped, 1):6.2f}% "
              f"{100 * errors / total:10.2f}% {rate:16.0f} M LLR/s")
    print()
    print("clamped: |LLR| = 31, of all LLRs")
    print("unopposed: clamped because no other listed path differs in the bit, of all LLRs")
    print("large gap: clamped because the scaled gap reaches 31, of all LLRs")
    print("one state: symbols whose four listed paths all end in one state, of all symbols")
    print("adjacent: symbols whose listed paths all end in the best path's state or a neighbouring point, of all symbols")
    print("wrong: clamped LLRs whose sign contradicts the sent bit, of the clamped LLRs")
    print("bit errors: LLRs whose sign contradicts the sent bit (0 counts as a 0 bit), of all LLRs")
    if not advice:
        return 0

    # Print the recommended clamps
    print()
    print(f"{'Es/N0':>6} {'unopposed':>10} {'wrong':>7} {'metric unit':>12} {'A/sigma^2':>10} {'LLR unit':>9} "
          f"{'ln((1-p)/p)':>12} {'clamp':>6} {'setting':>8}")
    for es_n0_db, total, unopposed, wrong, nats, analytic in advice:
        share = wrong / unopposed
        unit = nats * (1 << model.LLR_SCALE_SHIFT) / config.scale
        weight = math.log((1 - share) / share) if wrong else math.inf
        setting = min(model.LLR_LIMIT, max(0, round(weight / unit))) if wrong else model.LLR_LIMIT
        print(f"{es_n0_db:4.0f} dB {100 * unopposed / total:9.2f}% {100 * share:6.2f}% {nats:8.4f} nat "
              f"{analytic:6.4f} nat {unit:5.3f} nat {weight:8.2f} nat {weight / unit:6.2f} {setting:8d}")
    print()
    print("unopposed: LLRs that a clamp of 0 changes, of all LLRs")
    print("wrong: unopposed LLRs whose sign contradicts the sent bit (p), of the unopposed LLRs")
    print("metric unit: nats of one unit of the model's branch metric, fitted to the log-likelihood")
    print("A/sigma^2: the same from the amplitude and the noise variance per dimension")
    print(f"LLR unit: nats of one LLR step, the metric unit times 64 / scale ({config.scale})")
    print("clamp: ln((1-p)/p) in LLR units; setting: rounded and limited to 0..31")
    return 0


if __name__ == "__main__":
    sys.exit(main())
