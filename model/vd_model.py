"""Cycle-exact reference model of the Indigobird-VD ports, both clock domains."""

import random
import re
from pathlib import Path

DEFAULT_STEPS = 24
METRIC_MASK = 0xFFF
RING_BITS = 24
TAP_NAMES = ("shallow", "mid", "deep")

# Test-only copies of RTL mutants. None of them is on unless a caller names it.
MUTANTS = (
    "capture_ignores_ack_sync",
    "request_ignores_ack_sync",
    "square0_level3_saturates_at_247",
    "square0_level0_difference6_stuck_high",
)

# One decision bit of one survivor row multiplexer, for example row6_position21_decision_bit0_stuck_at_0
ROW_MUTANT = re.compile(r"row([0-7])_position([0-9]+)_decision_bit([01])_(stuck_at_0|stuck_at_1|inverted)")


def row_mutant(mutant):
    match = ROW_MUTANT.fullmatch(mutant or "")
    if not match:
        return None
    state, position, bit, kind = match.groups()
    assert int(position) >= 2, f"{mutant}: position 1 has no multiplexer"
    return int(state), int(position), int(bit), kind


def faulty_decision(decision, bit, kind):
    mask = 1 << bit
    if kind == "stuck_at_0":
        return decision & ~mask
    if kind == "stuck_at_1":
        return decision | mask
    return decision ^ mask


def survivor_steps(root=None):
    root = Path(root) if root else Path(__file__).resolve().parent.parent
    package = root / "rtl" / "vd_pkg.sv"
    if package.exists():
        match = re.search(r"localparam\s+int\s+SURVIVOR_STEPS\s*=\s*(\d+)\s*;", package.read_text())
        if match:
            return int(match.group(1))
    return DEFAULT_STEPS


def tap_depths(steps):
    return (4, 10, steps)


# Number formats

def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def symbol(bit):
    return 1 if bit else -1


def target_levels(target):
    g0, g1, g2, g3 = target
    levels = []
    for index in range(16):
        a0, a1, a2, a3 = (index >> 3) & 1, (index >> 2) & 1, (index >> 1) & 1, index & 1
        levels.append(g0 * symbol(a0) + g1 * symbol(a1) + g2 * symbol(a2) + g3 * symbol(a3))
    return tuple(levels)


def squared_error(difference):
    if abs(difference) >= 64:
        return 255
    return difference * difference // 16


def metric_less(a, b):
    return ((a - b) & METRIC_MASK) >= 2048


def clamp_error(difference):
    return max(-128, min(127, difference))


def ring_word(target):
    word = 0
    for position, tap in enumerate(target):
        word |= (tap & 0x3F) << (6 * position)
    return word


def ring_target(word):
    return tuple(to_signed(word >> (6 * position), 6) for position in range(4))


def own_pair(state):
    # bits[1:0] = {b1, b0} with b0 = bit 1 and b1 = bit 2 of the state
    return (state >> 1) & 3


# Trellis

def branch_metrics(sample0, sample1, levels, mutant=None):
    se0 = [squared_error(sample0 - level) for level in levels]
    if mutant == "square0_level3_saturates_at_247" and se0[3] == 255:
        se0[3] = 247
    if mutant == "square0_level0_difference6_stuck_high" and -127 <= sample0 - levels[0] <= -65:
        # the unit squares the low seven bits, which hold d + 128
        se0[0] = squared_error(sample0 - levels[0] + 128)
    se1 = [squared_error(sample1 - level) for level in levels]
    metrics = []
    for state in range(8):
        b0 = (state >> 1) & 1
        b1 = (state >> 2) & 1
        row = []
        for k in range(4):
            previous = 4 * (state & 1) + k
            row.append(se0[8 * b0 + previous] + se1[8 * b1 + 4 * b0 + (previous >> 1)])
        metrics.append(tuple(row))
    return tuple(metrics)


def pick_candidate(candidates, less=None):
    less = less or metric_less
    for k, value in enumerate(candidates):
        earlier_ok = all(less(value, other) for other in candidates[:k])
        later_ok = not any(less(other, value) for other in candidates[k + 1:])
        if earlier_ok and later_ok:
            return k
    raise AssertionError(f"no consistent winner among {candidates}")


def add_compare_select(metrics, branches):
    new_metrics = []
    decisions = []
    for state in range(8):
        candidates = [(metrics[4 * (state & 1) + k] + branches[state][k]) & METRIC_MASK for k in range(4)]
        k = pick_candidate(candidates)
        decisions.append(k)
        new_metrics.append(candidates[k])
    return new_metrics, decisions


def tree_winner(left, right):
    # Operands are (state, metric). The right one wins only when strictly less.
    return right if metric_less(right[1], left[1]) else left


class Tap:
    def __init__(self, depth, rng):
        self.depth = depth
        garbage = lambda: rng.randrange(4)
        self.delay = [(tuple(garbage() for _ in range(8)), 0, rng.randrange(2)) for _ in range(2)]
        self.select_valid = 0
        self.select_epoch = rng.randrange(2)
        self.select_bits = garbage()
        self.rebuild_valid = 0
        self.rebuild_bits = garbage()
        self.rebuild_levels = (rng.randrange(-128, 129), rng.randrange(-128, 129))
        self.context = (0, 0, 0)
        self.count = 0
        self.valid = 0
        self.bits = 0
        self.error0 = 0
        self.error1 = 0
        self.tag = -1

    def word(self):
        return (self.valid << 18) | (self.bits << 16) | ((self.error1 & 0xFF) << 8) | (self.error0 & 0xFF)


class Detector:
    def __init__(self, steps=None, seed=None, datapath=True, mutant=None):
        assert mutant is None or mutant in MUTANTS or row_mutant(mutant), f"unknown mutant {mutant}"
        self.steps = steps or survivor_steps()
        self.datapath = datapath
        self.mutant = mutant
        self.row_fault = row_mutant(mutant)
        rng = random.Random(seed)
        garbage_bit = (lambda: rng.randrange(2)) if seed is not None else (lambda: 1)

        # core synchronizers
        self.rst_sync = [garbage_bit(), garbage_bit()]
        self.ring_rst_sync = [garbage_bit(), garbage_bit()]
        self.req_sync = [0, 0]

        # target shadow and handshake
        self.target = (0, 0, 0, 0)
        self.current = target_levels(self.target)
        self.previous = self.current
        self.epoch = 0
        self.ack = 0
        self.drain = 0
        self.switch = 0

        # datapath
        self.in_valid = 0
        self.in_samples = (rng.randrange(-32, 32), rng.randrange(-32, 32))
        zero_branches = tuple((0, 0, 0, 0) for _ in range(8))
        self.bmu = [(0, 0, zero_branches) for _ in range(3)]
        self.metrics = [0] * 8
        self.decisions = [rng.randrange(4) for _ in range(8)]
        self.acs_valid = 0
        self.acs_epoch = 0
        self.rows = [[rng.randrange(4) for _ in range(self.steps)] for _ in range(8)]
        self.slot_valid = [0] * self.steps
        self.slot_epoch = [rng.randrange(2) for _ in range(self.steps)]
        self.finder = [[(2 * i, 0) for i in range(4)], [(0, 0), (4, 0)], (rng.randrange(8), 0)]
        self.sample_line = [(rng.randrange(-32, 32), rng.randrange(-32, 32)) for _ in range(self.steps + 8)]
        self.taps = [Tap(depth, rng) for depth in tap_depths(self.steps)]

        # ring domain
        self.ring_rst_sync_r = [garbage_bit(), garbage_bit()]
        self.ack_sync = [0, 0]
        self.ring = 0
        self.hold = rng.randrange(1 << RING_BITS) if seed is not None else 0
        self.req = 0

        # observation counters for tests and case generation
        self.switches = 0
        self.loads = 0
        self.metric_wraps = 0
        self.unwrapped = [0] * 8
        self.edges = 0
        self.in_tag = -1
        self.tag_line = [-1] * (self.steps + 8)

    # Core clock

    def core_edge(self, rst_n, in_valid, sample0, sample1, ring_rst_n):
        reset = not self.rst_sync[1]
        ring_reset = not self.ring_rst_sync[1]
        req_sync = self.req_sync[1]
        self.rst_sync = [rst_n, self.rst_sync[0]]
        self.ring_rst_sync = [ring_rst_n, self.ring_rst_sync[0]]
        self.req_sync = [self.req, self.req_sync[0]]

        if self.datapath:
            self._datapath_edge(reset, in_valid, sample0, sample1)
        self.edges += 1
        self._handshake_edge(ring_reset, req_sync)
        return reset, ring_reset

    def _handshake_edge(self, ring_reset, req_sync):
        if ring_reset:
            self.target = (0, 0, 0, 0)
            self.current = target_levels(self.target)
            self.previous = self.current
            self.epoch = 0
            self.ack = 0
            self.drain = 0
            self.switch = 0
            return

        load = req_sync and not self.ack and self.drain == 0
        next_ack = self.ack
        next_target = self.target
        if load:
            next_target = ring_target(self.hold)
            next_ack = 1
            self.loads += 1
        if not req_sync and self.ack:
            next_ack = 0

        if self.switch:
            self.previous = self.current
            self.current = target_levels(self.target)
            self.epoch ^= 1
            self.drain = self.steps + 8
            self.switches += 1
        else:
            self.drain = max(0, self.drain - 1)

        self.switch = int(bool(load))
        self.ack = next_ack
        self.target = next_target

    def _datapath_edge(self, reset, in_valid, sample0, sample1):
        steps = self.steps

        # error stage and output registers
        for tap in self.taps:
            if reset:
                tap.valid = tap.bits = tap.error0 = tap.error1 = 0
            elif tap.rebuild_valid:
                y0, y1 = self.sample_line[-(8 + tap.depth)]
                tap.tag = self.tag_line[-(8 + tap.depth)]
                tap.valid = 1
                tap.bits = tap.rebuild_bits
                tap.error0 = clamp_error(y0 - tap.rebuild_levels[0])
                tap.error1 = clamp_error(y1 - tap.rebuild_levels[1])
            else:
                tap.valid = 0

        # rebuild with context
        for tap in self.taps:
            if reset:
                tap.rebuild_valid = 0
                tap.context = (0, 0, 0)
                tap.count = 0
                continue
            tap.rebuild_valid = 0
            if tap.select_valid:
                table = self.current if tap.select_epoch == self.epoch else self.previous
                b0 = tap.select_bits & 1
                b1 = (tap.select_bits >> 1) & 1
                c1, c2, c3 = tap.context
                tap.rebuild_levels = (table[8 * b0 + 4 * c1 + 2 * c2 + c3], table[8 * b1 + 4 * b0 + 2 * c1 + c2])
                tap.rebuild_bits = tap.select_bits
                tap.rebuild_valid = int(tap.count >= 2)
                tap.count = min(tap.count + 1, 2)
                tap.context = (b1, b0, c1)

        # select on the best state
        best_state = self.finder[2][0]
        for tap in self.taps:
            pairs, valid, epoch = tap.delay[1]
            tap.select_valid = int(valid and not reset)
            tap.select_epoch = epoch
            tap.select_bits = pairs[best_state]

        # tap delay
        for tap in self.taps:
            position = tap.depth - 1
            pairs = tuple(self.rows[state][position] for state in range(8))
            delayed_pairs, delayed_valid, delayed_epoch = tap.delay[0]
            tap.delay = [
                (pairs, int(self.slot_valid[position] and not reset), self.slot_epoch[position]),
                (delayed_pairs, int(delayed_valid and not reset), delayed_epoch),
            ]

        # best-state finder
        quads, halves, _ = self.finder
        final = tree_winner(halves[0], halves[1])
        halves = [tree_winner(quads[0], quads[1]), tree_winner(quads[2], quads[3])]
        metrics = self.metrics
        quads = [tree_winner((2 * i, metrics[2 * i]), (2 * i + 1, metrics[2 * i + 1])) for i in range(4)]
        self.finder = [quads, halves, final]

        # survivor rows
        rows = self.rows
        new_rows = []
        for state in range(8):
            source = 4 * (state & 1) + self.decisions[state] if self.acs_valid else state
            new_rows.append([own_pair(state)] + rows[source][:steps - 1])
        if self.row_fault and self.acs_valid:
            state, position, bit, kind = self.row_fault
            decision = faulty_decision(self.decisions[state], bit, kind)
            if position <= steps and decision != self.decisions[state]:
                new_rows[state][position - 1] = rows[4 * (state & 1) + decision][position - 2]
        self.rows = new_rows
        if reset:
            self.slot_valid = [0] * steps
        else:
            self.slot_valid = [self.acs_valid] + self.slot_valid[:steps - 1]
        self.slot_epoch = [self.acs_epoch] + self.slot_epoch[:steps - 1]

        # add-compare-select
        stage3_valid, stage3_epoch, branches = self.bmu[2]
        new_metrics, self.decisions = add_compare_select(self.metrics, branches)
        if reset:
            self.metrics = [0] * 8
            self.unwrapped = [0] * 8
        elif stage3_valid:
            self.metrics = new_metrics
            self.unwrapped = [self.unwrapped[4 * (state & 1) + self.decisions[state]]
                              + branches[state][self.decisions[state]] for state in range(8)]
            self.metric_wraps = max(self.metric_wraps, min(self.unwrapped) >> 12)
        self.acs_valid = int(stage3_valid and not reset)
        self.acs_epoch = stage3_epoch

        # branch-metric stages
        stage1 = (int(self.in_valid and not reset), self.epoch,
                  branch_metrics(self.in_samples[0], self.in_samples[1], self.current, self.mutant))
        self.bmu = [stage1] + [(int(valid and not reset), epoch, branches) for valid, epoch, branches in self.bmu[:2]]

        # input register and sample line
        self.sample_line = self.sample_line[1:] + [self.in_samples]
        self.tag_line = self.tag_line[1:] + [self.in_tag]
        self.in_tag = self.edges
        self.in_valid = int(in_valid and not reset)
        self.in_samples = (sample0, sample1)

    def core_outputs(self):
        shallow, mid, deep = (tap.word() for tap in self.taps)
        return (deep << 38) | (mid << 19) | shallow

    # Ring clock

    def ring_edge(self, ring_rst_n, update, ring_in, shift):
        reset = not self.ring_rst_sync_r[1]
        ack_sync = self.ack_sync[1]
        self.ring_rst_sync_r = [ring_rst_n, self.ring_rst_sync_r[0]]
        self.ack_sync = [self.ack, self.ack_sync[0]]

        if reset:
            self.ring = 0
            self.req = 0
            return reset

        next_req = self.req
        capture_blocked = ack_sync and self.mutant != "capture_ignores_ack_sync"
        if update and not self.req and not capture_blocked:
            self.hold = self.ring
            next_req = 1
        elif self.req and (ack_sync or self.mutant == "request_ignores_ack_sync"):
            next_req = 0
        if shift:
            self.ring = (ring_in << (RING_BITS - 1)) | (self.ring >> 1)
        self.req = next_req
        return reset

    def ring_output(self):
        return self.ring & 1


# Stimulus lines and the two clocks

def core_line(rst_n, in_valid, sample0, sample1):
    return (rst_n << 13) | (in_valid << 12) | ((sample1 & 0x3F) << 6) | (sample0 & 0x3F)


def split_core_line(line):
    return ((line >> 13) & 1, (line >> 12) & 1, to_signed(line, 6), to_signed(line >> 6, 6))


def ring_line(rst_n, update, data, shift):
    return (rst_n << 3) | (update << 2) | (data << 1) | shift


def split_ring_line(line):
    return ((line >> 3) & 1, (line >> 2) & 1, (line >> 1) & 1, line & 1)


def first_check_edge(reset_levels):
    first_low = next((index for index, level in enumerate(reset_levels) if level == 0), None)
    return len(reset_levels) if first_low is None else first_low + 3


def simulate(core_lines, ring_lines, core_period, ring_period, steps=None, seed=None, observer=None,
             datapath=True, mutant=None):
    """Run both clocks over the stimulus and return (core words, ring words).

    Each returned word carries the check bit in its top position. The observer,
    if given, is called as observer(kind, index, detector, reset) after every
    edge, with kind "core" or "ring".
    """
    detector = Detector(steps, seed, datapath, mutant)
    count = len(core_lines)
    ring_count = len(ring_lines)
    assert ring_count * ring_period >= count * core_period, "ring lines must cover the core lines"
    assert core_period % 4 == 0 and ring_period % 2 == 0

    core_edges = [(k * core_period + core_period // 2, 0, k) for k in range(count)]
    ring_edges = [(j * ring_period + ring_period // 2 + core_period // 4, 1, j) for j in range(ring_count)]
    ring_changes = {j * ring_period + core_period // 4 for j in range(ring_count)}
    core_times = {time for time, _, _ in core_edges}
    for time, _, _ in ring_edges:
        assert time not in core_times, f"core and ring edges coincide at {time} ps"
    for time in ring_changes:
        assert time not in core_times, f"ring stimulus changes on a core edge at {time} ps"

    core_check = first_check_edge([split_core_line(line)[0] for line in core_lines])
    ring_check = first_check_edge([split_ring_line(line)[0] for line in ring_lines])

    core_words = []
    ring_words = []
    for time, kind, index in sorted(core_edges + ring_edges):
        if kind == 0:
            rst_n, in_valid, sample0, sample1 = split_core_line(core_lines[index])
            ring_index = (time - core_period // 4) // ring_period
            ring_rst_n = split_ring_line(ring_lines[ring_index])[0]
            reset = detector.core_edge(rst_n, in_valid, sample0, sample1, ring_rst_n)
            check = int(index >= core_check)
            core_words.append((check << 59) | detector.core_outputs())
            if observer:
                observer("core", index, detector, reset)
        else:
            reset = detector.ring_edge(*split_ring_line(ring_lines[index]))
            check = int(index >= ring_check)
            ring_words.append((check << 3) | detector.ring_output())
            if observer:
                observer("ring", index, detector, reset)
    return core_words, ring_words


def split_core_word(word):
    """Return (check, {tap name: (valid, bits, error0, error1)})."""
    taps = {}
    for position, name in enumerate(TAP_NAMES):
        tap = (word >> (19 * position)) & 0x7FFFF
        taps[name] = ((tap >> 18) & 1, (tap >> 16) & 3, to_signed(tap, 8), to_signed(tap >> 8, 8))
    return (word >> 59) & 1, taps
