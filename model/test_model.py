#!/usr/bin/env python3
"""Self-checks of the reference model against results derived without it."""

import argparse
import random
import sys
import traceback
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import vd_model as vd  # noqa: E402

CORE_PERIOD = 1000
RING_PERIOD = 10000
STEPS = 24
DEPTHS = {"shallow": 4, "mid": 10, "deep": STEPS}
CLEAN_TARGET = (10, 7, 4, 2)
TRAFFIC_START = 500
FIRST_UPDATE = 40


# Reference arithmetic, written from the number formats

def levels_of(target):
    table = []
    for index in range(16):
        bits = [(index >> shift) & 1 for shift in (3, 2, 1, 0)]
        table.append(sum(tap * (1 if bit else -1) for tap, bit in zip(target, bits)))
    return table


def square_error(difference):
    return 255 if abs(difference) >= 64 else (difference * difference) // 16


def saturate(difference):
    return max(-128, min(127, difference))


class Channel:
    def __init__(self, target, seed, noise=0):
        self.table = levels_of(target)
        self.rng = random.Random(seed)
        self.noise = noise
        self.bits = [0, 0, 0]

    def pair(self, b0=None, b1=None):
        b0 = self.rng.randrange(2) if b0 is None else b0
        b1 = self.rng.randrange(2) if b1 is None else b1
        newest, older, oldest = self.bits[-1], self.bits[-2], self.bits[-3]
        y0 = self.table[8 * b0 + 4 * newest + 2 * older + oldest] + self.rng.randint(-self.noise, self.noise)
        y1 = self.table[8 * b1 + 4 * b0 + 2 * newest + older] + self.rng.randint(-self.noise, self.noise)
        self.bits += [b0, b1]
        return (b0, b1), (max(-32, min(31, y0)), max(-32, min(31, y1)))


# Stimulus helpers

def ring_program(loads, length, shifts=None):
    lines = [vd.ring_line(1, 0, 0, 0)] * length
    lines[:8] = [vd.ring_line(0, 0, 0, 0)] * 8
    for update_line, target in loads:
        word = vd.ring_word(target)
        for position in range(24):
            lines[update_line - 24 + position] = vd.ring_line(1, 0, (word >> position) & 1, 1)
        lines[update_line] = vd.ring_line(1, 1, 0, 0)
    return lines


def run(core, ring, observer=None, seed=None, mutant=None):
    ring_needed = -(-len(core) * CORE_PERIOD // RING_PERIOD)
    ring = ring + [vd.ring_line(1, 0, 0, 0)] * max(0, ring_needed - len(ring))
    core_words, ring_words = vd.simulate(core, ring, CORE_PERIOD, RING_PERIOD, STEPS, seed=seed,
                                         observer=observer, mutant=mutant)
    outputs = {name: [] for name in vd.TAP_NAMES}
    for edge, word in enumerate(core_words):
        check, taps = vd.split_core_word(word)
        for name, (valid, bits, error0, error1) in taps.items():
            if check and valid:
                outputs[name].append((edge, bits & 1, bits >> 1, error0, error1))
    return outputs, core_words, ring_words


def accepted_edges(core):
    """Edges at which a pair is accepted, from the reset rule of the interface."""
    fields = [vd.split_core_line(line) for line in core]
    return [k for k in range(2, len(core)) if fields[k][1] and fields[k - 2][0]]


def prologue(length=TRAFFIC_START):
    return [vd.core_line(0, 0, 0, 0)] * 80 + [vd.core_line(1, 0, 0, 0)] * (length - 80)


def clean_stream(target=CLEAN_TARGET, pairs=400, gap=0.0, seed=1, noise=0):
    channel = Channel(target, seed, noise)
    rng = random.Random(seed + 1)
    core = prologue()
    sent = []
    samples = []
    for _ in range(pairs):
        bits, pair = channel.pair()
        core.append(vd.core_line(1, 1, *pair))
        sent.append(bits)
        samples.append(pair)
        while gap and rng.random() < gap:
            core.append(vd.core_line(1, 0, rng.randrange(-32, 32), rng.randrange(-32, 32)))
    core += [vd.core_line(1, 0, 0, 0)] * 60
    ring = ring_program([(FIRST_UPDATE, target)], 60)
    return core, ring, sent, samples


# Tests

def test_noiseless_decisions_and_zero_errors():
    core, ring, sent, _ = clean_stream()
    outputs, _, _ = run(core, ring)
    for name in vd.TAP_NAMES:
        got = [(b0, b1) for _, b0, b1, _, _ in outputs[name]]
        assert got == sent[2:], f"{name}: decisions differ from the sent bits"
        assert all(e0 == 0 and e1 == 0 for *_, e0, e1 in outputs[name]), f"{name}: nonzero error"


def test_latency_is_depth_plus_nine_with_gaps():
    core, ring, sent, _ = clean_stream(pairs=500, gap=0.35, seed=7)
    core += [vd.core_line(1, 0, 0, 0)] * 45 + core[TRAFFIC_START:TRAFFIC_START + 3] + [vd.core_line(1, 0, 0, 0)] * 60
    outputs, _, _ = run(core, ring)
    accepted = accepted_edges(core)
    for name, depth in DEPTHS.items():
        edges = [edge for edge, *_ in outputs[name]]
        assert len(edges) == len(accepted) - 2, f"{name}: {len(edges)} outputs for {len(accepted)} pairs"
        latencies = {out - accept for out, accept in zip(edges, accepted[2:])}
        assert latencies == {depth + 9}, f"{name}: latencies {sorted(latencies)}"


def viterbi_traceback(samples, target):
    """Full-traceback Viterbi with unbounded metrics, started from all states at zero."""
    table = levels_of(target)
    metrics = [0] * 8
    history = []
    for y0, y1 in samples:
        new_metrics = []
        choices = []
        for state in range(8):
            b0, b1 = (state >> 1) & 1, (state >> 2) & 1
            costs = []
            for previous in range(4 * (state & 1), 4 * (state & 1) + 4):
                branch = square_error(y0 - table[8 * b0 + previous])
                branch += square_error(y1 - table[8 * b1 + 4 * b0 + (previous >> 1)])
                costs.append((metrics[previous] + branch, previous))
            cost, previous = min(costs)
            new_metrics.append(cost)
            choices.append(previous)
        metrics = new_metrics
        history.append(choices)
    state = min(range(8), key=lambda s: (metrics[s], s))
    decided = []
    for choices in reversed(history):
        decided.append(((state >> 1) & 1, (state >> 2) & 1))
        state = choices[state]
    return decided[::-1]


def test_deep_tap_matches_full_traceback():
    core, ring, sent, samples = clean_stream(pairs=800, noise=4, seed=3)
    outputs, _, _ = run(core, ring)
    reference = viterbi_traceback(samples, CLEAN_TARGET)
    deep = [(b0, b1) for _, b0, b1, _, _ in outputs["deep"]]
    assert len(deep) == len(samples) - 2
    middle = range(10, len(samples) - 40)
    mismatches = [i for i in middle if deep[i - 2] != reference[i]]
    assert not mismatches, f"deep tap differs from traceback at pairs {mismatches[:10]}"
    errors = sum(reference[i] != sent[i] for i in middle)
    assert errors < len(middle) // 20, f"noise too large for the check: {errors} bit errors"


def test_metrics_wrap_like_unbounded_trellis():
    rng = random.Random(5)
    target = (-32, -32, -32, -32)
    core = prologue()
    samples = []
    for _ in range(600):
        pair = (rng.choice((-32, 31, -31, 30)), rng.choice((-32, 31, -31, 30)))
        samples.append(pair)
        core.append(vd.core_line(1, 1, *pair))
    core += [vd.core_line(1, 0, 0, 0)] * 40
    ring = ring_program([(FIRST_UPDATE, target)], 60)
    metric_log = []

    def observe(kind, index, detector, reset):
        if kind == "core":
            metric_log.append(list(detector.metrics))

    run(core, ring, observer=observe)
    table = levels_of(target)
    metrics = [0] * 8
    for number, edge in enumerate(accepted_edges(core)):
        y0, y1 = samples[number]
        new_metrics = []
        for state in range(8):
            b0, b1 = (state >> 1) & 1, (state >> 2) & 1
            new_metrics.append(min(
                metrics[previous] + square_error(y0 - table[8 * b0 + previous])
                + square_error(y1 - table[8 * b1 + 4 * b0 + (previous >> 1)])
                for previous in range(4 * (state & 1), 4 * (state & 1) + 4)))
        metrics = new_metrics
        model_metrics = metric_log[edge + 4]
        assert model_metrics == [m % 4096 for m in metrics], f"metrics differ after pair {number}"
    assert min(metrics) > 10 * 4096, "the stream did not wrap the metrics often enough"


def test_ring_out_is_ring_in_after_24_shifts():
    rng = random.Random(11)
    ring = [vd.ring_line(0, 0, 0, 0)] * 6
    for _ in range(400):
        ring.append(vd.ring_line(1, int(rng.random() < 0.05), rng.randrange(2), int(rng.random() < 0.8)))
    core = [vd.core_line(0, 0, 0, 0)] * 60 + [vd.core_line(1, 0, 0, 0)] * (len(ring) * 10 - 60)
    _, _, ring_words = run(core, ring)
    shifted = []
    for index, line in enumerate(ring):
        rst_n, _, data, shift = vd.split_ring_line(line)
        in_reset = index >= 2 and not vd.split_ring_line(ring[index - 2])[0]
        if in_reset:
            shifted = []
        elif shift:
            shifted.append(data)
        expected = shifted[-24] if len(shifted) >= 24 else 0
        check = ring_words[index] >> 3
        if check:
            assert ring_words[index] & 1 == expected, f"ring_out wrong after ring edge {index}"
    assert sum(word >> 3 for word in ring_words) > 390


def test_all_zero_target_decides_zeros():
    rng = random.Random(2)
    core = prologue()
    samples = []
    for _ in range(200):
        pair = (rng.randrange(-32, 32), rng.randrange(-32, 32))
        samples.append(pair)
        core.append(vd.core_line(1, 1, *pair))
    core += [vd.core_line(1, 0, 0, 0)] * 40
    outputs, _, _ = run(core, ring_program([], 60))
    for name in vd.TAP_NAMES:
        assert [(b0, b1, e0, e1) for _, b0, b1, e0, e1 in outputs[name]] == \
            [(0, 0, y0, y1) for y0, y1 in samples[2:]], f"{name}: ties not resolved to state 0"


def test_third_pair_after_core_reset_is_first_output():
    target = (8, 8, 0, 0)
    core = prologue()
    core += [vd.core_line(1, 1, 16, 16)] * 100
    reset_at = len(core)
    core += [vd.core_line(0, 1, 16, 16)] * 5 + [vd.core_line(1, 1, 16, 16), vd.core_line(1, 0, 16, 16)]
    core += [vd.core_line(1, 1, 16, 16)] * 60 + [vd.core_line(1, 0, 0, 0)] * 40
    outputs, _, _ = run(core, ring_program([(FIRST_UPDATE, target)], 60))
    first_high = reset_at + 5
    first_accepted = first_high + 2
    for name, depth in DEPTHS.items():
        after = [entry for entry in outputs[name] if entry[0] >= reset_at + 2]
        assert after[0][0] == first_accepted + 2 + depth + 9, f"{name}: first output at {after[0][0]}"
        assert all(entry[1:] == (1, 1, 0, 0) for entry in after), f"{name}: wrong output after reset"
        assert len(after) == 60 - 2


def test_errors_follow_each_pair_target_across_updates():
    first, second = CLEAN_TARGET, (8, 11, 3, -2)
    ring = ring_program([(FIRST_UPDATE, first), (90, second)], 130)
    core = prologue() + [vd.core_line(1, 0, 0, 0)] * 800
    current = []
    run(core, ring, observer=lambda kind, i, d, r: current.append(d.current) if kind == "core" else None)
    switch = next(edge for edge in range(TRAFFIC_START, len(current)) if current[edge] != current[edge - 1])
    assert tuple(current[switch]) == tuple(levels_of(second))

    channels = {first: Channel(first, 4), second: Channel(second, 4)}
    core = prologue()
    sent = []
    bits = [0, 0, 0]
    while len(core) < switch + 200:
        target = second if len(core) >= switch else first
        channel = channels[target]
        channel.bits = bits
        pair_bits, pair = channel.pair()
        bits = channel.bits
        sent.append(pair_bits)
        core.append(vd.core_line(1, 1, *pair))
    core += [vd.core_line(1, 0, 0, 0)] * 60
    outputs, _, _ = run(core, ring)
    for name in vd.TAP_NAMES:
        assert [(b0, b1) for _, b0, b1, _, _ in outputs[name]] == sent[2:], f"{name}: wrong decisions"
        bad = [entry for entry in outputs[name] if entry[3] or entry[4]]
        assert not bad, f"{name}: {len(bad)} pairs rebuilt with the wrong target, first at edge {bad[0][0]}"


def test_errors_agree_with_output_bits_at_extremes():
    rng = random.Random(9)
    seen = set()
    for target in ((-32, -32, -32, -32), (31, 31, 31, 31), (31, -32, 31, -32)):
        core = prologue()
        samples = []
        for _ in range(300):
            pair = (rng.choice((-32, 31, rng.randrange(-32, 32))), rng.choice((-32, 31, rng.randrange(-32, 32))))
            samples.append(pair)
            core.append(vd.core_line(1, 1, *pair))
        core += [vd.core_line(1, 0, 0, 0)] * 40
        outputs, _, _ = run(core, ring_program([(FIRST_UPDATE, target)], 60))
        table = levels_of(target)
        for name in vd.TAP_NAMES:
            decided = []
            for number, (_, b0, b1, error0, error1) in enumerate(outputs[name]):
                decided += [b0, b1]
                if number < 2:
                    continue
                newest, older, oldest = decided[-3], decided[-4], decided[-5]
                y0, y1 = samples[number + 2]
                assert error0 == saturate(y0 - table[8 * b0 + 4 * newest + 2 * older + oldest])
                assert error1 == saturate(y1 - table[8 * b1 + 4 * b0 + 2 * newest + older])
                seen.update((error0, error1))
    assert {127, -128} <= seen, "saturation was not reached both ways"


def test_unknown_power_up_state_is_never_checked():
    core, ring, _, _ = clean_stream(pairs=150, noise=3, seed=8)
    _, reference, reference_ring = run(core, ring)
    for seed in (1, 2, 3):
        _, words, ring_words = run(core, ring, seed=seed)
        assert [w for w in words if w >> 59] == [w for w in reference if w >> 59]
        assert [w for w in ring_words if w >> 3] == [w for w in reference_ring if w >> 3]


def test_square_mutant_changes_only_level3_of_sample0():
    target = (-32, -32, 31, 0)
    table = levels_of(target)
    assert square_error(31 - table[3]) == 255
    normal = vd.branch_metrics(31, -32, table)
    changed = vd.branch_metrics(31, -32, table, "square0_level3_saturates_at_247")
    differing = {(state, k) for state in range(8) for k in range(4) if normal[state][k] != changed[state][k]}
    assert differing == {(0, 3), (4, 3)}, differing
    assert all(normal[state][3] - changed[state][3] == 8 for state in (0, 4))
    clean = levels_of(CLEAN_TARGET)
    assert vd.branch_metrics(5, -7, clean) == vd.branch_metrics(5, -7, clean, "square0_level3_saturates_at_247")


def test_level0_mutant_loses_saturation_between_minus127_and_minus65():
    table = levels_of((-24, -24, -24, -24))
    assert table[0] == 96
    mutant = "square0_level0_difference6_stuck_high"
    for sample0 in range(-31, 32):
        normal = vd.branch_metrics(sample0, 5, table)
        changed = vd.branch_metrics(sample0, 5, table, mutant)
        differing = {(state, k) for state in range(8) for k in range(4) if normal[state][k] != changed[state][k]}
        assert differing == {(0, 0), (4, 0)}, (sample0, differing)
        for state in (0, 4):
            assert normal[state][0] - changed[state][0] == 255 - square_error(sample0 - 96 + 128)

    # -128 and -64 still saturate, and so does every difference of -129 or less
    for level0, sample0 in ((96, -32), (128, 0), (128, -31), (64, 0), (128, -1)):
        table = [level0] + levels_of(CLEAN_TARGET)[1:]
        assert vd.branch_metrics(sample0, 0, table) == vd.branch_metrics(sample0, 0, table, mutant), level0 - sample0
    table = [128] + levels_of(CLEAN_TARGET)[1:]
    assert vd.branch_metrics(1, 0, table) != vd.branch_metrics(1, 0, table, mutant)


def test_row_decision_bit0_at_position2_never_shows():
    # Position 2 takes a predecessor's constant own pair, and the predecessors
    # that differ only in decision bit 0 have the same one.
    core, ring, _, _ = clean_stream(pairs=200, gap=0.3, seed=12, noise=4)
    _, reference, _ = run(core, ring)
    compared = [word for word in reference if word >> 59]
    for state in range(8):
        _, words, _ = run(core, ring, mutant=f"row{state}_position2_decision_bit0_inverted")
        assert [word for word in words if word >> 59] == compared, state
    _, words, _ = run(core, ring, mutant="row5_position2_decision_bit1_inverted")
    assert [word for word in words if word >> 59] != compared


def test_handshake_mutants_change_request_and_capture():
    core = prologue(800)
    ring = ring_program([(FIRST_UPDATE, CLEAN_TARGET)], 80)

    def trace(ring_lines, mutant=None):
        records = []

        def observe(kind, index, detector, reset):
            if kind == "ring":
                records.append((detector.req, detector.ack_sync[1], detector.loads))

        vd.simulate(core, ring_lines, CORE_PERIOD, RING_PERIOD, STEPS, observer=observe, mutant=mutant)
        return records

    # the request waits for the acknowledge, except in the mutant
    normal = trace(ring)
    assert sum(req for req, _, _ in normal) >= 3
    assert sum(req for req, _, _ in trace(ring, "request_ignores_ack_sync")) == 1

    # an update seen with the request low and the acknowledge high is ignored, except in the mutant
    window = [edge + 1 for edge, (req, ack_sync, _) in enumerate(normal) if edge > FIRST_UPDATE and ack_sync and not req]
    assert window, "no ring edge with the request low and the acknowledge high"
    late = list(ring)
    late[window[-1]] = vd.ring_line(1, 1, 0, 0)
    assert trace(late)[-1][2] == 1
    assert trace(late, "capture_ignores_ack_sync")[-1][2] == 2


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


# Deliberately wrong model variants, each of which must fail at least one test

def mutant_plain_compare():
    vd.metric_less = lambda a, b: a < b


def mutant_ties_to_higher():
    def pick(candidates, less=None):
        best = 0
        for k in range(1, 4):
            if not vd.metric_less(candidates[best], candidates[k]):
                best = k
        return best
    vd.pick_candidate = pick


def mutant_single_table():
    original = vd.Detector._handshake_edge

    def handshake(self, ring_reset, req_sync):
        original(self, ring_reset, req_sync)
        self.previous = self.current
    vd.Detector._handshake_edge = handshake


def mutant_no_suppression():
    original = vd.Detector.core_edge

    def core_edge(self, *arguments):
        for tap in self.taps:
            tap.count = 2
        return original(self, *arguments)
    vd.Detector.core_edge = core_edge


def mutant_short_ring():
    vd.RING_BITS = 23


MUTANTS = {name[len("mutant_"):]: value for name, value in globals().items() if name.startswith("mutant_")}


def run_tests(verbose=True):
    failed = []
    for test in TESTS:
        try:
            test()
            if verbose:
                print(f"PASS {test.__name__}")
        except AssertionError as error:
            failed.append(test.__name__)
            if verbose:
                print(f"FAIL {test.__name__}: {error}")
        except Exception:
            failed.append(test.__name__)
            if verbose:
                print(f"FAIL {test.__name__}: crashed")
                traceback.print_exc()
    return failed


def with_mutant(name):
    saved = {key: getattr(vd, key) for key in ("metric_less", "pick_candidate", "RING_BITS")}
    saved_methods = {key: getattr(vd.Detector, key) for key in ("_handshake_edge", "core_edge")}
    MUTANTS[name]()
    try:
        return run_tests(verbose=False)
    finally:
        for key, value in saved.items():
            setattr(vd, key, value)
        for key, value in saved_methods.items():
            setattr(vd.Detector, key, value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutant", choices=sorted(MUTANTS), help="run the tests on one wrong model variant")
    args = parser.parse_args()

    if args.mutant:
        MUTANTS[args.mutant]()
        failed = run_tests()
        print(f"{len(TESTS) - len(failed)} passed, {len(failed)} failed")
        return 1 if failed else 0

    failed = run_tests()
    passed = len(TESTS) - len(failed)

    # each wrong variant must be caught
    for name in sorted(MUTANTS):
        caught = with_mutant(name)
        if caught:
            passed += 1
            print(f"PASS mutant {name} caught by {', '.join(caught)}")
        else:
            failed.append(f"mutant {name}")
            print(f"FAIL mutant {name} passed every test")

    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
