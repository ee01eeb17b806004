# Katsura-SISO model self-test

import dataclasses
import os
import random
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import siso_model as model

A_RANGE = (-184, 184)
GAMMA_RANGE = (-623, 368)
SPREAD_LIMIT = 623
SPAN_LIMIT = 1246
SUM_RANGE = (-1869, 1614)
GAP_LIMIT = 3483

VECTOR_TAP0 = (64, 0)
VECTOR_TAP1 = (10, 17)
VECTOR_AMPLITUDE = 40


def reference_branch_metrics(symbol, config):
    def correlate(tap):
        products = ((symbol[0] * tap[0] + symbol[1] * tap[1]) // 64,
                    (symbol[1] * tap[0] - symbol[0] * tap[1]) // 64)
        return [max(-128, min(127, p)) for p in products]

    def table(c):
        return [(c[0] * model.XC[s] + c[1] * model.XS[s]) // 32 for s in range(8)]

    table_a = table(correlate(config.tap0))
    table_b = table(correlate(config.tap1))
    return {(s_prev, s): table_a[s] + table_b[s_prev] - config.energy[(s - s_prev) % 8]
            for s in range(8) for s_prev in range(8)}


def reference_combine(alpha_prev, gammas, beta, scale):
    sums = {}
    for s in range(8):
        for s_prev in range(8):
            sums[(s_prev, s)] = (alpha_prev[s_prev] - alpha_prev[0]) + gammas[(s_prev, s)] + (beta[s] - beta[0])
    kept = sorted(sums, key=lambda branch: (-sums[branch], 8 * branch[1] + branch[0]))[:4]

    best = kept[0]
    label = best[1] ^ (best[1] >> 1)
    llrs = []
    gaps = []
    for i in range(3):
        bit = (label >> i) & 1
        magnitude = 31
        for other in kept[1:]:
            if ((other[1] ^ (other[1] >> 1)) >> i) & 1 != bit:
                gap = sums[best] - sums[other]
                gaps.append(gap)
                magnitude = min(31, gap * scale // 64)
                break
        llrs.append(-magnitude if bit else magnitude)
    return tuple(llrs), sums, gaps


def spread(values):
    return max(values) - min(values)


def check_window(symbols, head, config, stats):
    # Run the model with 12-bit metrics and the reference with unbounded integers.
    mismatches = []
    model_gammas = [model.branch_metrics(symbol, config) for symbol in symbols]
    wide_gammas = [reference_branch_metrics(symbol, config) for symbol in symbols]
    for k, (gammas, wide) in enumerate(zip(model_gammas, wide_gammas)):
        if any(gammas[8 * s + s_prev] != value for (s_prev, s), value in wide.items()):
            mismatches.append(f"gamma differs at symbol {k}")
        stats["gamma"].extend((min(gammas), max(gammas)))

    # Run the forward pass
    alpha = [0] * 8
    wide_alpha = [0] * 8
    alphas = []
    for k, (gammas, wide) in enumerate(zip(model_gammas, wide_gammas)):
        alphas.append((alpha, wide_alpha))
        for s in range(8):
            candidates = [wide_alpha[s_prev] + wide[(s_prev, s)] for s_prev in range(8)]
            stats["span"] = max(stats["span"], spread(candidates))
        alpha = model.acs_forward(alpha, gammas)
        wide_alpha = [max(wide_alpha[s_prev] + wide[(s_prev, s)] for s_prev in range(8)) for s in range(8)]
        stats["spread"] = max(stats["spread"], spread(wide_alpha))
        if model.normalize(alpha) != [value - wide_alpha[0] for value in wide_alpha]:
            mismatches.append(f"alpha differs at symbol {k}")

    # Run the acquisition
    beta = [0] * 8
    wide_beta = [0] * 8
    for symbol in reversed(head):
        wide = reference_branch_metrics(symbol, config)
        beta = model.acs_backward(beta, model.branch_metrics(symbol, config))
        wide_beta = [max(wide_beta[s] + wide[(s_prev, s)] for s in range(8)) for s_prev in range(8)]
        stats["spread"] = max(stats["spread"], spread(wide_beta))

    # Run the backward pass and combine
    model_llrs = model.detect_window(symbols, head, config)
    for k in range(len(symbols) - 1, -1, -1):
        if model.normalize(beta) != [value - wide_beta[0] for value in wide_beta]:
            mismatches.append(f"beta differs at symbol {k}")
        llrs, sums, gaps = reference_combine(alphas[k][1], wide_gammas[k], wide_beta, config.scale)
        if model_llrs[k] != llrs:
            mismatches.append(f"LLRs differ at symbol {k}: model {model_llrs[k]}, reference {llrs}")
        stats["sum"].extend((min(sums.values()), max(sums.values())))
        stats["gap"] = max([stats["gap"]] + gaps)
        stats["llr"].extend(llrs)

        wide = wide_gammas[k]
        for s_prev in range(8):
            candidates = [wide_beta[s] + wide[(s_prev, s)] for s in range(8)]
            stats["span"] = max(stats["span"], spread(candidates))
        beta = model.acs_backward(beta, model_gammas[k])
        wide_beta = [max(wide_beta[s] + wide[(s_prev, s)] for s in range(8)) for s_prev in range(8)]
        stats["spread"] = max(stats["spread"], spread(wide_beta))
    return mismatches


def check_combine(alpha_prev, gammas, beta, scale):
    wide = {(n & 7, n >> 3): gammas[n] for n in range(64)}
    expected = reference_combine(alpha_prev, wide, beta, scale)[0]
    got = model.combine(alpha_prev, gammas, beta, scale)
    return [] if got == expected else [f"combine gives {got}, reference {expected}"]


def new_stats():
    return {"gamma": [], "spread": 0, "span": 0, "sum": [], "gap": 0, "llr": []}


def vector_config(scale=12):
    energy = model.energy_table(VECTOR_TAP0, VECTOR_TAP1, VECTOR_AMPLITUDE)
    return model.Config(792, VECTOR_TAP0, VECTOR_TAP1, energy, scale)


def random_config(generator):
    def tap():
        return (generator.randrange(-128, 128), generator.randrange(-128, 128))

    energy = tuple(generator.choice((0, 255, generator.randrange(256))) for _ in range(8))
    return model.Config(256, tap(), tap(), energy, generator.randrange(256))


def random_symbols(generator, count):
    values = (-128, 127, -127, 0)
    return [(generator.choice(values) if generator.random() < 0.3 else generator.randrange(-128, 128),
             generator.choice(values) if generator.random() < 0.3 else generator.randrange(-128, 128))
            for _ in range(count)]


def window_cases():
    generator = random.Random(7)
    cases = []

    # Add channel windows
    config = vector_config()
    for es_n0_db, seed in ((6.0, 11), (3.0, 12), (None, 13)):
        symbols, _ = model.channel_symbols(288, VECTOR_TAP0, VECTOR_TAP1, VECTOR_AMPLITUDE, es_n0_db, seed)
        cases.append((symbols[:256], symbols[256:], config))

    # Add full-range stress windows
    for _ in range(10):
        config = random_config(generator)
        symbols = random_symbols(generator, generator.choice((64, 128)))
        cases.append((symbols[:-16], symbols[-16:], config))

    # Add the widest metric spread
    config = model.Config(256, (64, 0), (64, 0), (0,) + (255,) * 7, 12)
    symbols = [(-128, -128)] * 24 + random_symbols(generator, 24)
    cases.append((symbols, [(-128, -128)] * 8, config))
    return cases


def make_combine_case(entries, scale, floor=-300):
    gammas = [floor] * 64
    for n, value in entries.items():
        gammas[n] = value
    return [0] * 8, gammas, [0] * 8, scale


def combine_cases():
    cases = []

    # Tie the fourth and fifth entries
    cases.append(make_combine_case({0: 100, 1: 90, 2: 80, 8 + 3: 50, 16 + 1: 50}, 12))

    # Keep three entries of the best destination and one competitor
    for scale in (0, 12, 16, 64, 128, 255):
        cases.append(make_combine_case({8 * 5: 200, 8 * 5 + 1: 190, 8 * 5 + 2: 185, 8 * 4 + 6: 150}, scale))

    # Draw random sums with frequent ties
    generator = random.Random(3)
    for _ in range(200):
        gammas = [generator.randrange(-20, 20) for _ in range(64)]
        cases.append(([0] * 8, gammas, [0] * 8, generator.choice((12, 16, 64, 128))))
    return cases


def run_checks():
    stats = new_stats()
    mismatches = []
    for symbols, head, config in window_cases():
        mismatches += check_window(symbols, head, config, stats)
    for case in combine_cases():
        mismatches += check_combine(*case)
    return mismatches, stats


def test_table_ranges():
    low = high = 0
    for cr in range(-128, 128):
        for ci in range(-128, 128):
            table = model.point_table((cr, ci))
            low = min(low, min(table))
            high = max(high, max(table))
    print(f"  A over every correlator output: {low} to {high}")
    assert (low, high) == A_RANGE
    assert GAMMA_RANGE == (2 * A_RANGE[0] - 255, 2 * A_RANGE[1])

    generator = random.Random(5)
    for _ in range(20000):
        symbol = (generator.randrange(-128, 128), generator.randrange(-128, 128))
        tap = (generator.randrange(-128, 128), generator.randrange(-128, 128))
        cr, ci = model.correlate(symbol, tap)
        assert -128 <= cr <= 127 and -128 <= ci <= 127
    assert model.correlate((-128, -128), (64, 0)) == (-128, -128)
    assert model.correlate((100, -50), (0, 64)) == (-50, -100)
    assert model.correlate((127, 127), (127, 127)) == (127, 0)


def test_modulo_compare():
    generator = random.Random(9)
    for _ in range(5000):
        base = generator.randrange(1 << 20)
        values = [base + generator.randrange(2048) for _ in range(8)]
        assert model.modulo_max([v & model.METRIC_MASK for v in values]) == max(values) & model.METRIC_MASK
    assert model.modulo_max([4090, 5, 4000, 3]) == 5
    assert model.modulo_max([2047, 0]) == 2047


def test_against_wide_reference():
    started = time.time()
    mismatches, stats = run_checks()
    for line in mismatches[:10]:
        print("  " + line)
    print(f"  {len(mismatches)} mismatches in {time.time() - started:.1f} s")
    print(f"  gamma {min(stats['gamma'])} to {max(stats['gamma'])}, metric spread {stats['spread']}, "
          f"candidate span {stats['span']}, M {min(stats['sum'])} to {max(stats['sum'])}, gap {stats['gap']}")
    assert not mismatches
    assert GAMMA_RANGE[0] <= min(stats["gamma"]) and max(stats["gamma"]) <= GAMMA_RANGE[1]
    assert stats["spread"] <= SPREAD_LIMIT
    assert stats["span"] <= SPAN_LIMIT < 2048
    assert SUM_RANGE[0] <= min(stats["sum"]) and max(stats["sum"]) <= SUM_RANGE[1]
    assert stats["gap"] <= GAP_LIMIT < 4096
    assert -31 <= min(stats["llr"]) and max(stats["llr"]) <= 31


def test_clamp_and_symmetry():
    # Check a best entry that every kept entry agrees with
    case = make_combine_case({8 * 3 + s_prev: 100 - s_prev for s_prev in range(4)}, 0)
    assert model.combine(*case) == (31, -31, 31)

    # Check swapped best and competitor
    for scale, gap, magnitude in ((16, 10, 2), (16, 200, 31), (128, 10, 20), (128, 16, 31), (12, 50, 9)):
        first = make_combine_case({8 * 0: 100, 8 * 1: 100 - gap}, scale)
        second = make_combine_case({8 * 1: 100, 8 * 0: 100 - gap}, scale)
        print(f"  scale {scale}, gap {gap}: {model.combine(*first)} and {model.combine(*second)}")
        assert model.combine(*first) == (magnitude, 31, 31)
        assert model.combine(*second) == (-magnitude, 31, 31)

    # Check a gap that state 0 normalization must recover from wrapped metrics
    alpha = [(4000 + 60 * s) & model.METRIC_MASK for s in range(8)]
    beta = [(4090 - 30 * s) & model.METRIC_MASK for s in range(8)]
    gammas = [0] * 64
    assert model.branch_sums(alpha, gammas, beta)[7] == 420
    assert model.rank_branches(model.branch_sums(alpha, gammas, beta)) == [7, 15, 6, 23]
    assert model.combine(alpha, gammas, beta, 64) == (30, 31, 31)


def test_llr_clamp():
    # Give unopposed bits the clamp, also a clamp of 0
    agreed = make_combine_case({8 * 3 + s_prev: 100 - s_prev for s_prev in range(4)}, 16)
    for clamp in (0, 1, 13, 31):
        print(f"  clamp {clamp}: unopposed {model.combine(*agreed, clamp)}")
        assert model.combine(*agreed, clamp) == (clamp, -clamp, clamp)

    # Keep the gap of an opposed bit, and 31 where the scaled gap passes 31
    for scale, gap, magnitude in ((16, 10, 2), (16, 200, 31), (128, 16, 31), (255, 9, 31), (255, 7, 27), (12, 50, 9)):
        first = make_combine_case({8 * 0: 100, 8 * 1: 100 - gap}, scale)
        second = make_combine_case({8 * 1: 100, 8 * 0: 100 - gap}, scale)
        for clamp in (0, 1, 13, 31):
            assert model.combine(*first, clamp) == (magnitude, clamp, clamp)
            assert model.combine(*second, clamp) == (-magnitude, clamp, clamp)
    print(f"  scale 16, gap 200 at clamp 0: {model.combine(*make_combine_case({0: 100, 8: -100}, 16), 0)}")


def test_llr_clamp_in_frames():
    config = vector_config()
    symbols, _ = model.channel_symbols(792, VECTOR_TAP0, VECTOR_TAP1, VECTOR_AMPLITUDE, 4.0, 31)
    release = model.detect_frame(symbols, config)
    assert config.clamp == 31
    assert model.detect_frame(symbols, dataclasses.replace(config, clamp=31)) == release

    # Change only the LLRs at +31 or -31, keeping their signs
    for clamp in (0, 1, 13):
        changed = 0
        for (_, *llrs), (_, *before) in zip(model.detect_frame(symbols, dataclasses.replace(config, clamp=clamp)), release):
            for llr, old in zip(llrs, before):
                if llr != old:
                    changed += 1
                    assert abs(old) == 31 and abs(llr) == clamp
                    assert clamp == 0 or (llr < 0) == (old < 0)
        print(f"  clamp {clamp}: {changed} of {3 * len(release)} LLRs changed")
        assert changed > 0


def test_clamp_register():
    unit = model.ConfigUnit()
    assert unit.applied.clamp == 31

    # Write the clamp with noise above its five bits
    assert unit.write(model.REG_LLR_CLAMP, 0xFFFFFFE0 | 13, True) == (1, 0)
    assert unit.applied.clamp == 13

    # Flag address 7, not 6
    assert unit.write(0x07, 5, False) is None
    assert unit.write(model.REG_LLR_CLAMP, 0, True) == (2, 1 << model.FLAG_UNKNOWN)
    assert unit.applied.clamp == 0

    # Drop a staged clamp at a frame start
    unit.write(model.REG_LLR_CLAMP, 1, False)
    unit.drop()
    assert unit.write(model.REG_LLR_SCALE, 24, True) == (3, 1 << model.FLAG_DROPPED)
    assert (unit.applied.clamp, unit.applied.scale) == (0, 24)

    # Apply the clamp with the other registers
    config = vector_config()
    for address, value in enumerate(config.registers()):
        unit.write(address, value, False)
    assert unit.write(model.REG_LLR_CLAMP, 31, True) == (4, 0)
    assert unit.applied == config

    # Follow a stream: data before a frame, a packet, a frame cut by a packet
    frame = sum(model.pack_symbol(symbol) << (16 * j) for j, symbol in enumerate([(1, -1), (2, -2), (3, -3), (4, -4)]))
    beats = [(model.TAG_DATA, frame),
             (model.TAG_CONFIG, (model.REG_FRAME_LENGTH << 32) | 8),
             (model.TAG_CONFIG_LAST, (model.REG_LLR_CLAMP << 32) | 7),
             (model.TAG_FRAME, frame),
             (model.TAG_CONFIG_LAST, (model.REG_LLR_CLAMP << 32) | 31)]
    frames, statuses = model.run_stream(beats)
    print(f"  stream: statuses {statuses}, frames {[(c.clamp, len(s)) for c, s in frames]}")
    assert statuses == [(1, 1 << model.FLAG_DISCARDED), (2, 1 << model.FLAG_CUT)]
    assert [(c.frame_length, c.clamp, s) for c, s in frames] == [(8, 7, [(1, -1), (2, -2), (3, -3), (4, -4)])]
    assert model.pack_status(statuses[1]) == 0x48


def test_tie_break():
    case = make_combine_case({0: 100, 1: 90, 2: 80, 8 + 3: 50, 16 + 1: 50}, 12)
    assert model.rank_branches(case[1]) == [0, 1, 2, 11]
    assert model.combine(*case) == (9, 31, 31)

    case = make_combine_case({8 * 6 + 2: 40, 8 * 2 + 6: 40, 8 * 7 + 0: 40, 8 * 1 + 7: 40, 5: 40}, 12)
    assert model.rank_branches(case[1]) == [5, 8 * 1 + 7, 8 * 2 + 6, 8 * 6 + 2]


def test_noise_free_channel():
    # Allow a zero LLR only on a window's first symbol. Its forward pass starts
    # from equal metrics, so the previous symbol is unknown there and two
    # branches with different destinations can sum to the same M.
    for tap1 in (VECTOR_TAP1, (-19, 0), (0, 25)):
        energy = model.energy_table(VECTOR_TAP0, tap1, VECTOR_AMPLITUDE)
        config = model.Config(792, VECTOR_TAP0, tap1, energy, 12)
        symbols, transmitted = model.channel_symbols(792, VECTOR_TAP0, tap1, VECTOR_AMPLITUDE, None, 21)
        results = model.detect_frame(symbols, config)
        assert [r[0] for r in results] == list(range(792))
        wrong = zero = 0
        for (index, *llrs), x in zip(results, transmitted):
            for i in range(3):
                bit = (model.gray(x) >> i) & 1
                if llrs[i] == 0:
                    zero += 1
                    assert index % model.WINDOW_SYMBOLS == 0
                else:
                    wrong += (llrs[i] < 0) != bit
        print(f"  h1 {tap1}: energy {energy}, {wrong} wrong and {zero} zero LLRs of {3 * 792}")
        assert wrong == 0


def test_window_plan():
    assert model.window_plan(792) == [(0, 256, 32), (256, 256, 32), (512, 256, 24), (768, 24, 0)]
    assert model.window_plan(260) == [(0, 256, 4), (256, 4, 0)]
    assert model.window_plan(4) == [(0, 4, 0)]
    plan = model.window_plan(21600)
    assert len(plan) == 85 and plan[-1] == (21504, 96, 0) and plan[-2][2] == 32
    assert model.Config().registers() == [21600, 0x40, 0, 0, 0, 8]
    assert model.pack_llrs((-31, 0, 31)) == 0x1F021
    assert model.pack_symbol((-128, 127)) == 0x807F


def test_faulty_variants_are_detected():
    def ties_to_higher(sums):
        keys = sorted(((m << 6) | n for n, m in enumerate(sums)), reverse=True)
        return [key & 63 for key in keys[:model.KEPT_BRANCHES]]

    def compare_without_wrap(candidates):
        return max(value & model.METRIC_MASK for value in candidates)

    variants = (("ties to the higher branch", "rank_branches", ties_to_higher),
                ("scale shift of 5", "LLR_SCALE_SHIFT", 5),
                ("compare without wrap", "modulo_max", compare_without_wrap))
    for name, attribute, value in variants:
        original = getattr(model, attribute)
        setattr(model, attribute, value)
        try:
            mismatches, _ = run_checks()
        finally:
            setattr(model, attribute, original)
        print(f"  {name}: {len(mismatches)} mismatches")
        assert mismatches


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        print(f"{name} ...")
        started = time.time()
        try:
            function()
        except Exception:
            traceback.print_exc()
            print(f"{name} FAILED")
            failed += 1
        else:
            print(f"{name} ok ({time.time() - started:.1f} s)")
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
