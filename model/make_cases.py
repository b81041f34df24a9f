#!/usr/bin/env python3
"""Generate the testbench cases in tests/cases/<kit>/ from the reference model."""

import argparse
import math
import random
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import vd_model as vd  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
KITS = {"asap7": (1000, 10000), "ihp": (5952, 40000)}

# Ring clock at exactly a quarter of the core clock, the slowest core clock that the interface allows
MINIMUM_RATIO_KITS = {"asap7_ratio4": (1000, 4000), "ihp_ratio4": (5952, 23808)}

# Speed grades, generated only when named with --kit, so that the default run writes the release cases
# alone. The 1.2 GHz ASAP7 grade takes 828 ps, the longest multiple of 4 ps under 833 ps whose core edges
# (on even picoseconds) miss every ring edge and ring input change (on odd ones) at both ring periods.
GRADE_KITS = {"asap7_1g2": (828, 10000)}
GRADE_MINIMUM_RATIO_KITS = {"asap7_1g2_ratio4": (828, 3312)}


def kit_periods(kit):
    return {**KITS, **MINIMUM_RATIO_KITS, **GRADE_KITS, **GRADE_MINIMUM_RATIO_KITS}[kit]


def minimum_ratio_kit(kit):
    return kit in MINIMUM_RATIO_KITS or kit in GRADE_MINIMUM_RATIO_KITS


class Arguments(argparse.ArgumentParser):
    """The parser of main, whose --kit also takes the speed grades' kits."""

    def add_argument(self, *names, **options):
        if names == ("--kit",):
            options["choices"] = list(options["choices"]) + sorted(GRADE_KITS) + sorted(GRADE_MINIMUM_RATIO_KITS)
        return super().add_argument(*names, **options)


# Targets in eighths, g0 first
MAIN_TARGET = (10, 7, 4, 2)
SECOND_TARGET = (8, 11, 3, -2)
THIRD_TARGET = (12, 4, -4, -3)
FLAT_TARGET = (8, 8, 0, 0)
NEGATIVE_TARGET = (-32, -32, -32, -32)
POSITIVE_TARGET = (31, 31, 31, 31)
ALTERNATING_TARGET = (31, -32, 31, -32)

# Levels 2 and 3 are both +95, so sample 0 saturates against them on every pair.
SATURATING_TARGET = (-32, -32, 31, 0)

# Level 0 is +96, so every sample 0 lies 65 to 128 eighths below it.
RAISED_TARGET = (-24, -24, -24, -24)

RESET_LINES = 8
TRANSFER_LINES = 8
DRAIN_CLOCKS = 60
SPACING = 16
# The first ring_update after a ring reset comes at ring edge k + 10 or later,
# where ring edge k is the first to sample ring_rst_n high.
RING_RESET_UPDATE = 10


class Channel:
    def __init__(self, rng, noise=2):
        self.rng = rng
        self.noise = noise
        self.history = (0, 0, 0)

    def pair(self, levels, bits=None, noise=None):
        noise = self.noise if noise is None else noise
        b0, b1 = bits if bits else (self.rng.randrange(2), self.rng.randrange(2))
        a1, a2, a3 = self.history
        y0 = levels[8 * b0 + 4 * a1 + 2 * a2 + a3] + self.rng.randint(-noise, noise)
        y1 = levels[8 * b1 + 4 * b0 + 2 * a1 + a2] + self.rng.randint(-noise, noise)
        self.history = (b1, b0, a1)
        return max(-32, min(31, y0)), max(-32, min(31, y1))


class Case:
    def __init__(self, name, kit, steps, seed):
        self.name = name
        self.kit = kit
        self.steps = steps
        self.core_period, self.ring_period = kit_periods(kit)
        self.rng = random.Random(seed)
        self.channel = Channel(self.rng)
        self.core = []
        self.ring = []
        self.levels_after = None
        self.facts = []
        self.mutants = []
        self.watched_mutants = []

    # Clock conversion

    def ring_edge_time(self, j):
        return j * self.ring_period + self.ring_period // 2 + self.core_period // 4

    def core_after_ring(self, j):
        return (self.ring_edge_time(j) - self.core_period // 2) // self.core_period + 1

    def ring_line_at_core(self, k):
        return (k * self.core_period + self.core_period // 2 - self.core_period // 4) // self.ring_period

    def core_span_of_ring(self, lines):
        return math.ceil(lines * self.ring_period / self.core_period)

    # Ring program

    def ring_add(self, count=1, rst_n=1, update=0, data=0, shift=0):
        for _ in range(count):
            self.ring.append(vd.ring_line(rst_n, update, data, shift))

    def ring_until(self, j):
        assert len(self.ring) <= j, f"{self.name}: ring program already at {len(self.ring)}, wanted {j}"
        self.ring_add(j - len(self.ring))

    def ring_shift_word(self, word, bits=vd.RING_BITS):
        for position in range(bits):
            self.ring_add(data=(word >> position) & 1, shift=1)

    def ring_load(self, target):
        self.ring_shift_word(vd.ring_word(target))
        update_line = len(self.ring)
        self.ring_add(update=1)
        return update_line

    def start(self):
        self.ring_add(RESET_LINES, rst_n=0)
        self.ring_add(1)
        self.core_reset_lines = self.core_span_of_ring(RESET_LINES)

    # Target schedule from the handshake alone

    def plan(self, core_count):
        self.ring_until(max(len(self.ring), math.ceil(core_count * self.core_period / self.ring_period) + 1))
        idle = [vd.core_line(1, 0, 0, 0)] * core_count
        levels_after = []

        def observe(kind, index, detector, reset):
            if kind == "core":
                levels_after.append(detector.current)

        vd.simulate(idle, self.ring, self.core_period, self.ring_period, self.steps, observer=observe,
                    datapath=False)
        self.levels_after = levels_after

    def levels_at(self, k):
        return self.levels_after[min(k, len(self.levels_after) - 1)]

    # Core program

    def core_add(self, rst_n, valid, sample0, sample1):
        self.core.append(vd.core_line(rst_n, valid, sample0, sample1))

    def random_sample(self):
        return self.rng.randrange(-32, 32)

    def core_initial_reset(self):
        for _ in range(self.core_reset_lines):
            self.core_add(0, 0, self.random_sample(), self.random_sample())

    def core_idle(self, count):
        for _ in range(count):
            self.core_add(1, 0, self.random_sample(), self.random_sample())

    def core_until(self, k):
        assert len(self.core) <= k, f"{self.name}: core program already at {len(self.core)}, wanted {k}"
        self.core_idle(k - len(self.core))

    def core_pair(self, rst_n=1, valid=1, bits=None, noise=None, samples=None):
        if samples is None:
            samples = self.channel.pair(self.levels_at(len(self.core)), bits, noise)
        self.core_add(rst_n, valid, *samples)

    def core_stream(self, count, gap=0.0, **options):
        for _ in range(count):
            self.core_pair(**options)
            if gap and self.rng.random() < gap:
                self.core_idle(1)

    def core_reset(self, count, **options):
        """Hold rst_n low for count clocks with pairs offered, then none at k + 1."""
        for _ in range(count):
            self.core_pair(rst_n=0, **options)
        self.core_pair(**options)
        self.core_idle(1)

    def finish(self):
        self.core_idle(DRAIN_CLOCKS)
        needed = math.ceil(len(self.core) * self.core_period / self.ring_period) + 1
        self.ring_add(max(0, needed - len(self.ring)))

    # Reference run

    def run(self):
        stats = {
            "latency": {name: set() for name in vd.TAP_NAMES},
            "outputs": {name: 0 for name in vd.TAP_NAMES},
            "accepted": 0,
            "switch_edges": [],
            "load_edges": [],
            "core_reset_edges": 0,
            "ring_reset_edges": 0,
        }
        state = {"in_valid": 0, "switches": 0, "loads": 0}

        def observe(kind, index, detector, reset):
            if kind == "ring":
                stats["ring_reset_edges"] += int(bool(reset))
                return
            core_reset, _ = reset
            stats["core_reset_edges"] += int(bool(core_reset))
            stats["accepted"] += detector.in_valid
            for name, tap in zip(vd.TAP_NAMES, detector.taps):
                if tap.valid:
                    stats["outputs"][name] += 1
                    stats["latency"][name].add(index - tap.tag)
            if detector.switches != state["switches"]:
                stats["switch_edges"].append(index)
            if detector.loads != state["loads"]:
                stats["load_edges"].append(index)
            state["switches"] = detector.switches
            state["loads"] = detector.loads
            stats["metric_wraps"] = max(stats.get("metric_wraps", 0), detector.metric_wraps)
            stats["final_target"] = detector.target

        self.core_words, self.ring_words = vd.simulate(self.core, self.ring, self.core_period, self.ring_period,
                                                       self.steps, observer=observe)
        self.stats = stats
        return stats

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        core_in = [f"{len(self.core):08x}"] + [f"{line:04x}" for line in self.core]
        ring_in = [f"{len(self.ring):08x}"] + [f"{line:01x}" for line in self.ring]
        files = {
            "core_in": core_in,
            "core_out": [f"{word:015x}" for word in self.core_words],
            "ring_in": ring_in,
            "ring_out": [f"{word:01x}" for word in self.ring_words],
        }
        for suffix, lines in files.items():
            (folder / f"{self.name}.{suffix}.hex").write_text("\n".join(lines) + "\n")


# Handshake probes

def handshake_trace(case, ring_lines):
    core_count = math.ceil(len(ring_lines) * case.ring_period / case.core_period) - 1
    idle = [vd.core_line(1, 0, 0, 0)] * core_count
    ring_records = []
    core_records = []

    def observe(kind, index, detector, reset):
        if kind == "ring":
            ring_records.append((index, bool(reset), detector.req, detector.ack_sync[1], detector.loads))
        else:
            core_records.append((index, bool(reset[1]), detector.ack, detector.req, detector.loads))

    vd.simulate(idle, ring_lines, case.core_period, case.ring_period, case.steps, observer=observe, datapath=False)
    return ring_records, core_records


def ring_states(case, ring_lines):
    """Handshake state that each ring edge sees before it acts, with the core's target at that time."""
    core_count = math.ceil(len(ring_lines) * case.ring_period / case.core_period) - 1
    idle = [vd.core_line(1, 0, 0, 0)] * core_count
    after = []

    def observe(kind, index, detector, reset):
        if kind == "ring":
            after.append({"req": detector.req, "ack_sync": detector.ack_sync[1], "ring": detector.ring,
                          "target": detector.target, "reset": bool(reset)})

    vd.simulate(idle, ring_lines, case.core_period, case.ring_period, case.steps, observer=observe, datapath=False)
    return [None] + after[:-1]


def reset_phase(case, update_line, offset):
    """Handshake state seen by the first ring and core edges at which a 4-line ring reset acts."""
    lines = list(case.ring[:update_line + 1])
    while len(lines) < update_line + offset:
        lines.append(vd.ring_line(1, 0, 0, 0))
    lines[update_line + offset:] = [vd.ring_line(0, 0, 0, 0)] * 4
    if offset == 0:
        lines[update_line] = vd.ring_line(0, 1, 0, 0)
    lines += [vd.ring_line(1, 0, 0, 0)] * 6
    ring_records, core_records = handshake_trace(case, lines)

    ring_act = next(i for i, record in enumerate(ring_records) if record[1] and record[0] > update_line)
    _, _, ring_req, ring_ack_sync, _ = ring_records[ring_act - 1]
    first_core = case.core_after_ring(update_line - 1)
    core_act = next(i for i, record in enumerate(core_records) if record[1] and record[0] >= first_core)
    _, _, core_ack, _, loads_before = core_records[core_act - 1]
    req_at_core = core_records[core_act][3]
    loads_at_update = core_records[first_core - 1][4]
    loaded = loads_before != loads_at_update
    return {"ring_req": ring_req, "ring_ack_sync": ring_ack_sync, "core_ack": core_ack,
            "req_at_core": req_at_core, "loaded": loaded}


# The core half of a ring reset acts two core clocks after the pin, long before
# the ring half, so each phase is named by what each domain holds when its own
# reset first acts.
PHASES = {
    "request just raised": lambda s: s["ring_req"] and not s["core_ack"] and not s["loaded"],
    "request and acknowledge high": lambda s: s["ring_req"] and s["core_ack"] and s["req_at_core"],
    "request low, acknowledge still high": lambda s: not s["ring_req"] and s["core_ack"],
}


# Transfer phases
#
# Each phase starts with the edge of the request or acknowledge that names it
# and ends with the next one. Acknowledge falling lasts until the low
# acknowledge has passed the ring's synchronizer.

TRANSFER_PHASES = ("idle", "request rising", "acknowledge rising", "request falling", "acknowledge falling")


def transfer_phase(state):
    """Phase of the whole handshake, from the request and the acknowledge as they are."""
    if state["req"]:
        return "acknowledge rising" if state["ack"] else "request rising"
    if state["ack"]:
        return "request falling"
    if any(state["ack_sync"]):
        return "acknowledge falling"
    return None if any(state["req_sync"]) else "idle"


def ring_phase(state):
    """Phase as the ring logic sees it: its own request, and the acknowledge in its synchronizer.

    A ring edge at the minimum ratio never falls in request rising or request
    falling of the whole handshake, which last under three core clocks each.
    The ring logic meets them as the edges before its synchronizer has taken
    the acknowledge's change.
    """
    newer, older = state["ack_sync"]
    if state["req"]:
        if newer:
            return "acknowledge rising"
        return None if older else "request rising"
    if newer:
        return "request falling" if older else None
    return "acknowledge falling" if older else "idle"


def handshake_states(case, core_lines, ring_lines):
    """Handshake state before every edge, keyed ("core", k) or ("ring", j), and the edges at which each reset acts."""
    states = {}
    acting = {"rst_n": set(), "ring_rst_n core": set(), "ring_rst_n ring": set()}
    last = {"req": 0, "ack": 0, "req_sync": (0, 0), "ack_sync": (0, 0), "ring": 0, "hold": 0, "target": (0, 0, 0, 0),
            "loads": 0}

    def observe(kind, index, detector, reset):
        states[(kind, index)] = last.copy()
        if kind == "core":
            if reset[0]:
                acting["rst_n"].add(index)
            if reset[1]:
                acting["ring_rst_n core"].add(index)
        elif reset:
            acting["ring_rst_n ring"].add(index)
        last.update(req=detector.req, ack=detector.ack, req_sync=tuple(detector.req_sync),
                    ack_sync=tuple(detector.ack_sync), ring=detector.ring, hold=detector.hold,
                    target=detector.target, loads=detector.loads)

    vd.simulate(core_lines, ring_lines, case.core_period, case.ring_period, case.steps, observer=observe,
                datapath=False)
    return states, acting


def idle_core(case, ring_lines):
    return [vd.core_line(1, 0, 0, 0)] * (math.ceil(len(ring_lines) * case.ring_period / case.core_period) - 1)


def first_acting(acting, earliest):
    return min(edge for edge in acting if edge >= earliest)


def first_released(acting, edge):
    while edge in acting:
        edge += 1
    return edge


def check_phases(case):
    """Every named event of a segment must meet its phase in the model's run of the final stimulus."""
    states, acting = handshake_states(case, case.core, case.ring)
    for event, line, phase in case.phase_events:
        if event == "ring_update":
            seen = ring_phase(states[("ring", line)])
        elif event == "rst_n":
            edge = first_acting(acting["rst_n"], line + 2)
            seen = transfer_phase(states[("core", edge)])
            released = first_released(acting["rst_n"], edge)
            assert vd.split_core_line(case.core[released])[1], \
                f"{case.kit} {case.name}: no pair at core edge {released}, the first out of the reset from line {line}"
        else:
            edge = first_acting(acting["ring_rst_n core"], case.core_after_ring(line - 1))
            assert edge <= case.core_after_ring(line + 1), f"{case.kit} {case.name}: ring reset at {line} acts late"
            seen = transfer_phase(states[("core", edge)])
            released = first_released(acting["ring_rst_n ring"], first_acting(acting["ring_rst_n ring"], line + 2))
            assert vd.split_ring_line(case.ring[released])[3], \
                f"{case.kit} {case.name}: no ring_shift at ring edge {released}, the first out of the reset from line {line}"
        assert seen == phase, f"{case.kit} {case.name}: {event} at line {line} meets {seen}, not {phase}"

    # an update that can meet a transfer must also differ from the target in flight
    for event, line, phase in case.phase_events:
        if event == "ring_update" and phase != "idle":
            state = states[("ring", line)]
            assert state["ring"] != state["hold"], f"{case.kit} {case.name}: ring_update at {line} holds the same word"


# Survivor row probes
#
# A stuck decision bit in the multiplexer of row s at position p copies the
# wrong predecessor row at one step. It reaches a tap only if s is on the
# decided path at that step and the two predecessor rows still differ at
# position p - 1. With noiseless pairs the decided path is the sent one, and
# the rows differ for certain when few pairs were accepted between the slot
# and the step, so the probes place pairs at chosen gaps.

ROW_FAULT_KINDS = ("stuck_at_0", "stuck_at_1")


def row_faults(steps, bits=(0, 1)):
    """Stuck decision bits of every row multiplexer.

    Bit 0 is left out at position 2, where it chooses between two rows that
    both hold their constant own pair at position 1, and the two pairs are equal.
    """
    return {(state, position, bit, kind) for state in range(8) for position in range(2, steps + 1)
            for bit in bits for kind in ROW_FAULT_KINDS if not (position == 2 and bit == 0)}


def row_fault_name(fault):
    return "row{}_position{}_decision_bit{}_{}".format(*fault)


class TrellisCopy:
    """Metrics, survivor rows and slot-valid bits after the last probe, advanced with the model's functions."""

    def __init__(self, rows, valid, metrics, history, pending, steps):
        self.rows = rows
        self.valid = valid
        self.metrics = metrics
        self.history = history
        self.pending = pending
        self.steps = steps

    def options(self, levels):
        a1, a2, a3 = self.history
        result = []
        for bits in ((0, 0), (1, 0), (0, 1), (1, 1)):
            b0, b1 = bits
            samples = (max(-32, min(31, levels[8 * b0 + 4 * a1 + 2 * a2 + a3])),
                       max(-32, min(31, levels[8 * b1 + 4 * b0 + 2 * a1 + a2])))
            metrics, decisions = vd.add_compare_select(self.metrics, vd.branch_metrics(*samples, levels))
            result.append((bits, samples, metrics, decisions, 4 * b1 + 2 * b0 + a1))
        return result

    def shown(self, option, interval, wanted):
        """Faults that a pair after this interval shows, if its state stays on the decided path."""
        _, _, _, decisions, state = option
        gaps = self.pending + interval - 1
        decision = decisions[state]
        found = []
        for position in range(max(2, gaps + 2), self.steps + 1):
            index = position - 2 - gaps
            if not self.valid[index]:
                continue
            for bit in (0, 1):
                for kind in ROW_FAULT_KINDS:
                    fault = (state, position, bit, kind)
                    if fault not in wanted:
                        continue
                    faulty = vd.faulty_decision(decision, bit, kind)
                    right = self.rows[4 * (state & 1) + decision][index]
                    wrong = self.rows[4 * (state & 1) + faulty][index]
                    if faulty != decision and right != wrong:
                        found.append(fault)
        return found

    def best(self, levels, wanted):
        best = (0, None, 1, [])
        for option in self.options(levels):
            for interval in range(1, self.steps):
                found = self.shown(option, interval, wanted)
                if len(found) / interval > best[0]:
                    best = (len(found) / interval, option, interval, found)
        return best

    def advance(self, option, interval):
        bits, _, metrics, decisions, _ = option
        steps = self.steps
        rows = self.rows
        valid = self.valid
        for _ in range(self.pending + interval - 1):
            rows = [[vd.own_pair(state)] + rows[state][:steps - 1] for state in range(8)]
            valid = [0] + valid[:steps - 1]
        rows = [[vd.own_pair(state)] + rows[4 * (state & 1) + decisions[state]][:steps - 1] for state in range(8)]
        valid = [1] + valid[:steps - 1]
        b0, b1 = bits
        return TrellisCopy(rows, valid, metrics, (b1, b0, self.history[0]), 0, self.steps)


def trellis_after(case):
    """The model's trellis after the last core line so far, which must leave the pipeline empty."""
    core = case.core
    needed = math.ceil(len(core) * case.core_period / case.ring_period) + 1
    ring = case.ring + [vd.ring_line(1, 0, 0, 0)] * max(0, needed - len(case.ring))
    after = {}

    def observe(kind, index, detector, reset):
        if kind == "core" and index == len(core) - 1:
            after.update(rows=[list(row) for row in detector.rows], valid=list(detector.slot_valid),
                         metrics=list(detector.metrics))

    vd.simulate(core, ring, case.core_period, case.ring_period, case.steps, observer=observe)
    return TrellisCopy(after["rows"], after["valid"], after["metrics"], case.channel.history, 5, case.steps)


def plan_row_probes(case, levels, wanted, limit=8000):
    """Intervals and samples of probe pairs, chosen step by step for the most faults shown per clock."""
    trellis = trellis_after(case)
    wanted = set(wanted)
    chosen = []
    while wanted:
        assert sum(interval for interval, _ in chosen) < limit, \
            f"{case.kit}: {len(wanted)} row faults still unshown after {limit} clocks of probes"
        score, option, interval, found = trellis.best(levels, wanted)
        if not found:
            # Nothing shows from here, so take the short step that leads to the best next one.
            option = max(trellis.options(levels), key=lambda o: trellis.advance(o, 1).best(levels, wanted)[0])
            interval = 1
        trellis = trellis.advance(option, interval)
        case.channel.pair(levels, option[0], 0)
        wanted -= set(found)
        chosen.append((interval, option[1]))
    return chosen


def survivor_record(case):
    """Rows, decisions, best state and tap valids after every core edge of the reference run."""
    record = {"rows": [], "decisions": [], "acs_valid": [], "best": [], "valid": []}

    def observe(kind, index, detector, reset):
        if kind == "core":
            record["rows"].append(tuple(tuple(row) for row in detector.rows))
            record["decisions"].append(tuple(detector.decisions))
            record["acs_valid"].append(detector.acs_valid)
            record["best"].append(detector.finder[2][0])
            record["valid"].append(tuple(tap.valid for tap in detector.taps))

    vd.simulate(case.core, case.ring, case.core_period, case.ring_period, case.steps, observer=observe)
    return record


def row_fault_shows(record, steps, fault, first):
    """Whether the fault changes a tap's output pair at core edge first or later.

    The fault changes only survivor rows, so we follow the cells in which the
    faulty rows differ from the recorded ones, from edge to edge, and look for
    one at the position and best state that a tap selects. A tap selects at
    edge z the rows after edge z - 3, at the best state after edge z - 1, and
    outputs the pair at edge z + 2.
    """
    state, position, bit, kind = fault
    rows = record["rows"]
    depths = vd.tap_depths(steps)
    differing = {}
    for edge in range(1, len(rows) - 5):
        accepted = record["acs_valid"][edge - 1]
        decisions = record["decisions"][edge - 1]
        moved = {}
        for (row, place), value in differing.items():
            if place == steps:
                continue
            if not accepted:
                moved[(row, place + 1)] = value
                continue
            for target in range(8):
                if target & 1 == row >> 2 and decisions[target] == row & 3:
                    moved[(target, place + 1)] = value
        if accepted:
            faulty = vd.faulty_decision(decisions[state], bit, kind)
            if faulty != decisions[state]:
                source = 4 * (state & 1) + faulty
                value = differing.get((source, position - 1), rows[edge - 1][source][position - 2])
                if value != rows[edge][state][position - 1]:
                    moved[(state, position)] = value
                else:
                    moved.pop((state, position), None)
        differing = moved
        if differing and edge + 5 >= first:
            best = record["best"][edge + 2]
            for tap, depth in enumerate(depths):
                if record["valid"][edge + 5][tap] and (best, depth) in differing:
                    return True
    return False


def check_row_probes(case):
    record = survivor_record(case)
    first = case.probe_start
    shown = {fault for fault in row_faults(case.steps) if row_fault_shows(record, case.steps, fault, first)}
    required = row_faults(case.steps, bits=(0,))
    missing = sorted(required - shown)
    assert not missing, f"{case.kit} {case.name}: the probes miss {len(missing)} row faults, first {missing[:4]}"

    # The model's own copies of a sample of the faults must agree: one per state, at spread positions,
    # and bit 0 at position 2, which can never show.
    sample = [(state, 3 + state * (case.steps - 3) // 7, state % 2, ROW_FAULT_KINDS[state // 2 % 2])
              for state in range(8)]
    for fault in sample + [(6, 21, 0, "stuck_at_0"), (3, 2, 0, "stuck_at_1")]:
        core_words, _ = vd.simulate(case.core, case.ring, case.core_period, case.ring_period, case.steps,
                                    mutant=row_fault_name(fault))
        changed = sum(a != b for a, b in zip(core_words[first:], case.core_words[first:]) if a >> 59)
        replayed = row_fault_shows(record, case.steps, fault, first)
        assert bool(changed) == replayed, \
            f"{case.kit}: {row_fault_name(fault)} changes {changed} lines, the row replay says {replayed}"
    bit1 = row_faults(case.steps, bits=(1,))
    case.facts.append(f"every decision bit 0 stuck at 0 or 1 in rows 0 to 7 at positions 3 to {case.steps} "
                      f"({len(required)} faults) changes the outputs of the noiseless pairs, and so do "
                      f"{len(bit1 & shown)} of the {len(bit1)} faults of bit 1")


# The cases

def traffic_start(case, update_line):
    return case.core_after_ring(update_line + TRANSFER_LINES)


def case_workload(case):
    case.start()
    update = case.ring_load(MAIN_TARGET)
    begin = traffic_start(case, update)
    case.plan(begin + 1700)
    case.core_initial_reset()
    case.core_until(begin)
    case.core_stream(1600)
    case.window = (begin, begin + 1600)
    case.finish()
    case.facts.append("target (10, 7, 4, 2) through the ring, then 1600 pairs on consecutive clocks")


def case_gaps(case):
    case.start()
    update = case.ring_load(MAIN_TARGET)
    begin = traffic_start(case, update)
    case.plan(begin + 1600)
    case.core_initial_reset()
    case.core_until(begin)
    case.core_stream(400, gap=0.3)
    case.core_idle(45)
    case.core_stream(150, gap=0.15)
    case.core_idle(70)
    case.core_stream(3)
    case.core_idle(40)
    case.core_stream(1)
    case.core_idle(40)
    case.core_stream(300)

    # survivor row probes
    case.core_idle(6)
    case.probe_start = len(case.core)
    levels = vd.target_levels(MAIN_TARGET)
    for interval, samples in plan_row_probes(case, levels, row_faults(case.steps, bits=(0,))):
        case.core_idle(interval - 1)
        case.core_pair(samples=samples)
    case.finish()
    case.facts.append("random one-clock gaps, gaps of 40 to 70 clocks, a single pair and a stream that stops, "
                      "then noiseless pairs at gaps of 0 to 30 clocks chosen from the model")


def case_core_reset(case):
    case.start()
    update = case.ring_load(MAIN_TARGET)
    begin = traffic_start(case, update)

    # target (1.0, 1.0, 0, 0) is loaded while the first segment runs
    first_segment = begin + 200 + 7 + 250
    update_flat = case.ring_line_at_core(first_segment) - 2
    case.ring_until(update_flat - 24)
    update_flat = case.ring_load(FLAT_TARGET)
    flat_begin = traffic_start(case, update_flat)
    case.plan(flat_begin + 1000)

    case.core_initial_reset()
    case.core_until(begin)
    case.core_stream(200)
    case.core_reset(5)
    case.core_stream(250)
    case.core_until(flat_begin)
    case.core_stream(100)
    case.core_reset(6, samples=(16, 16))
    case.core_stream(60, samples=(16, 16))
    case.core_stream(100, gap=0.2)
    case.core_reset(4)
    case.core_stream(150, gap=0.2)
    case.finish()
    case.facts.append("core resets of 5, 6 and 4 clocks in traffic, pairs offered during reset, none at k + 1")
    case.facts.append("target (1.0, 1.0, 0, 0) with all bits 1 at 2.0 around the 6-clock reset")


def case_ring_reset(case):
    case.start()
    update = case.ring_load(MAIN_TARGET)
    begin = traffic_start(case, update)

    reset_line = update + 30
    case.ring_until(reset_line)
    case.ring_add(5, rst_n=0)
    release = len(case.ring)
    case.ring_add(2)
    # the word shifts from ring edge k + 2, with an update at k + 10 and one after the word
    word = vd.ring_word(SECOND_TARGET)
    first_update = release + RING_RESET_UPDATE
    for position in range(vd.RING_BITS):
        case.ring_add(update=int(len(case.ring) == first_update), data=(word >> position) & 1, shift=1)
    second_update = len(case.ring)
    case.ring_add(update=1)
    end = traffic_start(case, second_update) + 300
    case.plan(end + 100)

    case.core_initial_reset()
    case.core_until(begin)
    case.core_stream(end - begin)
    case.finish()
    case.facts.append("ring reset of 5 ring clocks in traffic, shift from the first edge out of reset (k + 2), "
                      "update at k + 10")
    case.facts.append(f"ring reset lines {reset_line} to {reset_line + 4}, shift from line {reset_line + 7}, "
                      f"update at line {first_update}, new target (8, 11, 3, -2) updated at line {second_update}")


def case_update_in_reset(case):
    case.start()
    update = case.ring_load(MAIN_TARGET)
    begin = traffic_start(case, update)
    reset_begin = begin + 200
    second_update = case.ring_line_at_core(reset_begin) + 4
    case.ring_until(second_update - 24)
    case.ring_load(SECOND_TARGET)
    reset_end = case.core_after_ring(second_update + 14)
    case.plan(reset_end + 400)

    case.core_initial_reset()
    case.core_until(begin)
    case.core_stream(200)
    case.core_reset(reset_end - reset_begin)
    case.core_stream(300, gap=0.1)
    case.finish()
    case.reset_window = (reset_begin, reset_end + 2)
    case.facts.append(f"ring_update at line {second_update} while rst_n is low for {reset_end - reset_begin} clocks")


def case_update_traffic(case):
    case.start()
    update = case.ring_load(MAIN_TARGET)
    begin = traffic_start(case, update)
    second_update = case.ring_line_at_core(begin + 250)
    case.ring_until(second_update - 24)
    case.ring_load(SECOND_TARGET)
    case.ring_add(5)
    third_update = case.ring_load(THIRD_TARGET)
    end = traffic_start(case, third_update) + 300
    case.plan(end + 100)

    case.core_initial_reset()
    case.core_until(begin)
    case.core_stream(end - begin)
    case.finish()
    case.facts.append(f"updates at ring lines {second_update} and {third_update} with a pair on every clock")


def case_update_spacing(case):
    case.start()
    update = case.ring_load(MAIN_TARGET)
    begin = traffic_start(case, update)

    # continuous random shifting, updates 16 ring clocks apart
    case.ring_add(4)
    first = len(case.ring) + 24
    updates = [first + 16 * i for i in range(4)]
    case.ring_until(first - 24)
    while len(case.ring) <= updates[-1]:
        case.ring_add(update=int(len(case.ring) in updates), data=case.rng.randrange(2), shift=1)

    # one more ring_update while the last transfer is still busy
    ring_records, _ = handshake_trace(case, case.ring + [vd.ring_line(1, 0, 0, 0)] * 20)
    busy = next(index + 1 for index, _, req, ack_sync, _ in ring_records
                if index > updates[-1] and (req or ack_sync))
    while len(case.ring) <= busy:
        case.ring_add(update=int(len(case.ring) == busy), data=case.rng.randrange(2), shift=1)

    # one more with the request already low but the acknowledge still high
    states = ring_states(case, case.ring + [vd.ring_line(1, 0, 0, 0)] * 20)
    window = [j for j in range(busy + 1, len(states)) if not states[j]["req"] and states[j]["ack_sync"]]
    assert window, f"{case.kit}: no ring edge with the request low and the acknowledge high"
    late = window[0]
    while late + 1 in window:
        late += 1
    while len(case.ring) <= late:
        case.ring_add(update=int(len(case.ring) == late), data=case.rng.randrange(2), shift=1)
    case.late_update = late
    case.mutants.append("capture_ignores_ack_sync")

    # On IHP and at the minimum ratio the drain counter outlasts this window, so the short request of this
    # mutant is lost there.
    case.watched_mutants.append("request_ignores_ack_sync")

    last = max(updates[-1] + 20, late + SPACING)
    while len(case.ring) <= last:
        case.ring_add(update=int(len(case.ring) == last), data=case.rng.randrange(2), shift=1)
    end = traffic_start(case, last) + 200
    case.plan(end + 100)

    case.core_initial_reset()
    case.core_until(begin)
    case.core_stream(end - begin)
    case.finish()
    case.expected_loads = 1 + len(updates) + 1
    case.facts.append(f"updates at ring lines {updates} and {last}, one at line {busy} during a transfer "
                      f"and one at line {late} with the acknowledge still high")


def case_extremes(case):
    case.start()
    first = case.ring_load(NEGATIVE_TARGET)
    begin = traffic_start(case, first)
    second = case.ring_line_at_core(begin + 300)
    case.ring_until(second - 24)
    second = case.ring_load(POSITIVE_TARGET)
    third = case.ring_line_at_core(traffic_start(case, second) + 300)
    case.ring_until(third - 24)
    third = case.ring_load(ALTERNATING_TARGET)
    fourth = case.ring_line_at_core(traffic_start(case, third) + 300)
    case.ring_until(fourth - 24)
    fourth = case.ring_load(SATURATING_TARGET)
    fifth = case.ring_line_at_core(traffic_start(case, fourth) + 300)
    case.ring_until(fifth - 24)
    fifth = case.ring_load(RAISED_TARGET)
    end = traffic_start(case, fifth) + 300
    case.plan(end + 100)
    case.mutants.append("square0_level3_saturates_at_247")
    case.mutants.append("square0_level0_difference6_stuck_high")

    case.core_initial_reset()
    case.core_until(begin)
    while len(case.core) < end:
        choice = case.rng.random()
        if case.levels_at(len(case.core)) == vd.target_levels(SATURATING_TARGET):
            # near-ties between candidates that both carry a saturated sample 0 term
            case.core_pair(samples=(case.rng.choice((-32, 31, -31, 30)), case.rng.choice((-32, 31, -31, 30))))
        elif case.levels_at(len(case.core)) == vd.target_levels(RAISED_TARGET):
            # A sample 0 near -4.0 is a close match for level 0 once its saturation is lost.
            case.core_pair(samples=(case.rng.randrange(-32, -23), case.random_sample()))
        elif choice < 0.4:
            case.core_pair(noise=4)
        elif choice < 0.7:
            case.core_pair(samples=(case.rng.choice((-32, 31)), case.rng.choice((-32, 31))))
        else:
            case.core_pair(samples=(case.random_sample(), case.random_sample()))
    case.finish()
    case.facts.append("taps all -4.0, all 3.875, alternating, (-4.0, -4.0, 3.875, 0), then all -3.0 with sample 0 "
                      "at -4.0 to -3.0, samples at -4.0 and 3.875")


def case_ties_wrap(case):
    case.start()
    begin = case.core_span_of_ring(RESET_LINES) + 20
    half = max(len(case.ring), case.ring_line_at_core(begin + 200) - 24)
    case.ring_until(half)
    half = case.ring_load((8, 0, 0, 0))
    quarter = case.ring_line_at_core(traffic_start(case, half) + 200) - 24
    case.ring_until(quarter)
    quarter = case.ring_load((4, 4, 0, 0))
    wrap = case.ring_line_at_core(traffic_start(case, quarter) + 200) - 24
    case.ring_until(wrap)
    wrap = case.ring_load(NEGATIVE_TARGET)
    end = traffic_start(case, wrap) + 1200
    case.plan(end + 100)

    case.core_initial_reset()
    case.core_until(begin)
    while len(case.core) < end:
        levels = case.levels_at(len(case.core))
        if levels == vd.target_levels((0, 0, 0, 0)):
            case.core_pair(samples=(case.random_sample(), case.random_sample()))
        elif levels == vd.target_levels((8, 0, 0, 0)):
            case.core_pair(samples=(case.rng.choice((0, 0, 0, 4, -4)), case.rng.choice((0, 0, 0, 4, -4))))
        elif levels == vd.target_levels((4, 4, 0, 0)):
            case.core_pair(samples=(case.rng.choice((4, -4, 0)), case.rng.choice((4, -4, 0))))
        else:
            case.core_pair(samples=(case.rng.choice((-32, 31, -31, 30)), case.rng.choice((-32, 31, -31, 30))))
    case.finish()
    case.facts.append("all-zero target, samples halfway between levels, then taps all -4.0 with samples at the rails")


def case_ring_shift(case):
    case.start()
    case.ring_add(2)
    for _ in range(300):
        case.ring_add(data=case.rng.randrange(2), shift=int(case.rng.random() < 0.8))
    first = len(case.ring)
    case.ring_add(update=1, data=case.rng.randrange(2), shift=1)
    for _ in range(30):
        case.ring_add(data=case.rng.randrange(2), shift=int(case.rng.random() < 0.8))
    second = len(case.ring)
    case.ring_add(update=1)
    for _ in range(20):
        case.ring_add(data=case.rng.randrange(2), shift=1)
    end = case.core_after_ring(len(case.ring))
    case.plan(end + 100)

    case.core_initial_reset()
    case.core_until(case.core_reset_lines + 10)
    case.core_stream(end - len(case.core), gap=0.3, noise=3)
    case.finish()
    case.facts.append(f"300 ring clocks of random shifting without update, updates at lines {first} and {second}")


def case_ring_reset_min(case):
    case.start()
    update = case.ring_load(MAIN_TARGET)
    begin = traffic_start(case, update)

    chosen = []
    for phase, predicate in PHASES.items():
        case.ring_add(3)
        update_line = case.ring_load(SECOND_TARGET)
        offset = next((o for o in range(8) if predicate(reset_phase(case, update_line, o))), None)
        assert offset is not None, f"{case.kit}: no ring reset offset reaches '{phase}'"
        chosen.append((phase, update_line, offset))
        case.ring = case.ring[:update_line]
        if offset == 0:
            case.ring_add(update=1, rst_n=0)
            case.ring_add(3, rst_n=0)
        else:
            case.ring_add(update=1)
            case.ring_add(offset - 1)
            case.ring_add(4, rst_n=0)
        case.ring_add(12)
    last = case.ring_load(THIRD_TARGET)
    end = traffic_start(case, last) + 200
    case.plan(end + 100)

    case.core_initial_reset()
    case.core_until(begin)
    case.core_stream(end - begin)
    case.finish()
    case.phases = chosen
    for name, line, offset in chosen:
        case.facts.append(f"{name}: update at ring line {line}, ring_rst_n low from line {line + offset} for 4 lines")


# Segments of min_ratio alone, one for each event that can meet a transfer

def ring_shift_until(case, line, update_at=()):
    while len(case.ring) < line:
        case.ring_add(update=int(len(case.ring) in update_at), data=case.rng.randrange(2), shift=1)


def ring_view(case, extra=20):
    ring = case.ring + [vd.ring_line(1, 0, 0, 0)] * extra
    states, _ = handshake_states(case, idle_core(case, ring), ring)
    return states


def phase_case_start(case):
    """The main target loaded, then a whole chain of shifting; the line where traffic begins."""
    case.start()
    begin = traffic_start(case, case.ring_load(MAIN_TARGET))
    case.ring_add(4)
    ring_shift_until(case, len(case.ring) + vd.RING_BITS)
    return begin


def traffic_to_end(case, begin, last_update):
    end = traffic_start(case, last_update) + 200
    case.plan(end + 100)
    case.core_initial_reset()
    case.core_until(begin)
    case.core_stream(end - begin)
    case.finish()


def case_update_phases(case):
    begin = phase_case_start(case)

    # a spaced update, then one more at the last ring edge of the phase
    case.phase_events = []
    for phase in TRANSFER_PHASES[1:]:
        spaced = len(case.ring)
        ring_shift_until(case, spaced + 1, update_at=(spaced,))
        states = ring_view(case)
        window = [j for j in range(spaced + 1, spaced + SPACING) if ring_phase(states[("ring", j)]) == phase]
        assert window, f"{case.kit}: no ring edge in {phase} after the update at {spaced}"
        late = window[-1]
        ring_shift_until(case, late + 1, update_at=(late,))
        ring_shift_until(case, late + SPACING)
        case.phase_events += [("ring_update", spaced, "idle"), ("ring_update", late, phase)]
    last = len(case.ring)
    ring_shift_until(case, last + 1, update_at=(last,))
    case.phase_events.append(("ring_update", last, "idle"))
    case.expected_loads = 2 + len(TRANSFER_PHASES) - 1
    traffic_to_end(case, begin, last)
    spaced = [line for _, line, phase in case.phase_events if phase == "idle"]
    case.facts.append(f"updates in idle at ring lines {spaced}, each 16 or more ring clocks after any before it")
    for _, line, phase in case.phase_events:
        if phase != "idle":
            case.facts.append(f"ring_update at line {line} in {phase}")
    case.facts.append("ring_shift on every ring clock")


def case_core_reset_phases(case):
    begin = phase_case_start(case)
    updates = [len(case.ring) + 24 * n for n in range(len(TRANSFER_PHASES) - 1)]
    ring_shift_until(case, updates[-1] + 24, update_at=updates)

    # first acting edge of each core reset, from the handshake alone
    states = ring_view(case)
    starts = []
    for phase, spaced in zip(TRANSFER_PHASES[1:], updates):
        edges = [k for k in range(case.core_after_ring(spaced - 1), case.core_after_ring(spaced + 12))
                 if transfer_phase(states[("core", k)]) == phase]
        assert edges, f"{case.kit}: no core edge in {phase} after the update at {spaced}"
        starts.append((edges[0] - 2, phase))
    quiet = case.core_after_ring(updates[-1] + 12)
    assert transfer_phase(states[("core", quiet)]) == "idle"
    starts.append((quiet - 2, "idle"))

    last = len(case.ring)
    ring_shift_until(case, last + 1, update_at=(last,))
    end = traffic_start(case, last) + 200
    case.plan(end + 100)
    case.core_initial_reset()
    case.core_until(begin)
    case.phase_events = []
    for line, phase in starts:
        case.core_stream(line - len(case.core))
        case.core_reset(5)
        case.phase_events.append(("rst_n", line, phase))
    case.core_stream(end - len(case.core))
    case.finish()
    case.expected_loads = 2 + len(updates)
    for _, line, phase in case.phase_events:
        case.facts.append(f"rst_n low from line {line} for 5 clocks, acting in {phase}")
    case.facts.append("pairs offered during each reset, none at k + 1 and one at k + 2")


def update_and_ring_reset(case, offset):
    """A spaced update, and ring_rst_n low for 4 lines from offset lines after it, then 2 idle lines."""
    spaced = len(case.ring)
    if offset == 0:
        case.ring_add(rst_n=0, update=1)
        case.ring_add(3, rst_n=0)
    else:
        ring_shift_until(case, spaced + offset, update_at=(spaced,))
        case.ring_add(4, rst_n=0)
    case.ring_add(2)
    return spaced + offset


def case_ring_reset_phases(case):
    begin = phase_case_start(case)

    # the first offset at which the core half of the reset first acts in the phase
    case.phase_events = []
    for phase in TRANSFER_PHASES[1:]:
        spaced = len(case.ring)
        saved = list(case.ring)
        for offset in range(8):
            reset_line = update_and_ring_reset(case, offset)
            trial = case.ring + [vd.ring_line(1, 0, 0, 0)] * 6
            case.ring = list(saved)
            states, acting = handshake_states(case, idle_core(case, trial), trial)
            edge = first_acting(acting["ring_rst_n core"], case.core_after_ring(reset_line - 1))
            if transfer_phase(states[("core", edge)]) == phase:
                break
        else:
            raise AssertionError(f"{case.kit}: no ring reset after the update at {spaced} acts in {phase}")
        update_and_ring_reset(case, offset)
        case.phase_events.append(("ring_rst_n", reset_line, phase))
        ring_shift_until(case, spaced + SPACING + 8)

    # one between transfers, with a shift from the first edge out of reset and an update at k + 10
    reset_line = len(case.ring)
    case.ring_add(4, rst_n=0)
    case.ring_add(2)
    quiet_update = reset_line + 4 + RING_RESET_UPDATE
    ring_shift_until(case, quiet_update + SPACING, update_at=(quiet_update,))
    case.phase_events.append(("ring_rst_n", reset_line, "idle"))
    last = case.ring_load(SECOND_TARGET)

    # A reset while the request is rising clears it before the core loads, so that update never loads.
    case.expected_loads = 1 + (len(TRANSFER_PHASES) - 2) + 2
    traffic_to_end(case, begin, last)
    for _, line, phase in case.phase_events:
        case.facts.append(f"ring_rst_n low from line {line} for 4 lines, acting in {phase}")
    case.facts.append("a shift on the first ring edge out of each reset, with an update at k + 10 after the last, "
                      f"new target (8, 11, 3, -2) updated at line {last}")


CASES = {
    "workload": case_workload,
    "gaps": case_gaps,
    "core_reset": case_core_reset,
    "ring_reset": case_ring_reset,
    "update_in_reset": case_update_in_reset,
    "update_traffic": case_update_traffic,
    "update_spacing": case_update_spacing,
    "extremes": case_extremes,
    "ties_wrap": case_ties_wrap,
    "ring_shift": case_ring_shift,
    "ring_reset_min": case_ring_reset_min,
}


def check_specification_limits(case):
    """Resets of at least four clocks, no ring_update within 10 ring clocks of a ring reset's release, and an
    update closer than 16 ring clocks only where the interface ignores it."""
    for lines, split in ((case.core, vd.split_core_line), (case.ring, vd.split_ring_line)):
        levels = [split(line)[0] for line in lines] + [1]
        lows = [j for j in range(len(levels)) if levels[j] == 0 and (j == 0 or levels[j - 1])]
        for low in lows:
            width = levels.index(1, low) - low
            assert width >= 4, f"{case.kit} {case.name}: reset of {width} clocks from line {low}"

    states, acting = handshake_states(case, case.core, case.ring)
    updates = [j for j, line in enumerate(case.ring) if vd.split_ring_line(line)[1]]
    ring_levels = [vd.split_ring_line(line)[0] for line in case.ring]
    for k in (j for j in range(1, len(ring_levels)) if ring_levels[j] and not ring_levels[j - 1]):
        early = [j for j in updates if k <= j < k + RING_RESET_UPDATE]
        assert not early, (f"{case.kit} {case.name}: ring_update at line {early[0]} is ring edge k + {early[0] - k}, "
                           f"where ring edge k = {k} is the first to sample ring_rst_n high")
    for previous, line in zip(updates, updates[1:]):
        state = states[("ring", line)]
        ignored = state["req"] or state["ack_sync"][1] or line in acting["ring_rst_n ring"]
        assert line - previous >= SPACING or ignored, \
            f"{case.kit} {case.name}: ring_update at line {line} is {line - previous} ring clocks after line {previous}"


def check_case(case):
    """Properties that the generated stimulus must have, checked on the model run."""
    stats = case.stats
    depths = dict(zip(vd.TAP_NAMES, vd.tap_depths(case.steps)))
    for name, depth in depths.items():
        assert stats["latency"][name] <= {depth + 9}, f"{case.name}: {name} latency {stats['latency'][name]}"
        assert stats["outputs"][name] > 0, f"{case.name}: no {name} output"
    assert len(case.ring) * case.ring_period >= len(case.core) * case.core_period

    if case.name == "update_in_reset":
        inside = [edge for edge in stats["switch_edges"] if case.reset_window[0] <= edge <= case.reset_window[1]]
        assert len(inside) == 1 and len(stats["switch_edges"]) == 2, stats["switch_edges"]
        assert stats["final_target"] == SECOND_TARGET
    if getattr(case, "phase_events", None):
        check_phases(case)
    check_specification_limits(case)
    if getattr(case, "expected_loads", None) is not None:
        assert len(stats["load_edges"]) == case.expected_loads, f"{case.name}: loads at {stats['load_edges']}"
    if case.name == "update_spacing":
        before = ring_states(case, case.ring)[case.late_update]
        assert not before["req"] and before["ack_sync"], f"{case.kit}: late update outside the window, {before}"
        assert vd.ring_target(before["ring"]) != before["target"], f"{case.kit}: late update holds the target"
    if case.name == "ring_reset_min":
        assert len(stats["load_edges"]) == 4, stats["load_edges"]
        assert stats["final_target"] == THIRD_TARGET

    # every load follows a ring_update within the transfer time
    update_lines = [j for j, line in enumerate(case.ring) if vd.split_ring_line(line)[1]]
    for edge in stats["load_edges"]:
        assert any(case.core_after_ring(j) <= edge <= case.core_after_ring(j + 10) for j in update_lines), \
            f"{case.name}: load at core edge {edge} follows no ring_update"
    if case.name == "gaps":
        check_row_probes(case)
    if case.name == "ring_reset":
        assert stats["final_target"] == SECOND_TARGET
        assert len(stats["load_edges"]) == 3, stats["load_edges"]

    # the RTL mutants that this case is meant to catch must change its outputs
    for mutant in case.mutants + case.watched_mutants:
        core_words, ring_words = vd.simulate(case.core, case.ring, case.core_period, case.ring_period, case.steps,
                                             mutant=mutant)
        differences = sum(a != b for a, b in zip(core_words, case.core_words) if a >> 59)
        differences += sum(a != b for a, b in zip(ring_words, case.ring_words) if a >> 3)
        assert differences or mutant in case.watched_mutants, \
            f"{case.kit} {case.name}: mutant {mutant} gives the same outputs"
        if differences:
            case.facts.append(f"mutant {mutant} changes {differences} compared lines")
        else:
            print(f"       note: mutant {mutant} gives the same outputs on {case.kit}")


# Handshake cases at the minimum clock ratio

CHAINED = ("workload", "update_traffic", "update_spacing", "update_in_reset", "ring_reset", "ring_reset_min",
           "core_reset", "ring_shift", "update_phases", "core_reset_phases", "ring_reset_phases")

PHASE_SEGMENTS = {
    "update_phases": case_update_phases,
    "core_reset_phases": case_core_reset_phases,
    "ring_reset_phases": case_ring_reset_phases,
}


def chain_cases(kit, steps):
    """Generate each case of CHAINED at the kit's periods and play them one after another as one case."""
    core_period, ring_period = kit_periods(kit)
    assert ring_period % core_period == 0, f"{kit}: the ring period is not a whole number of core periods"
    ratio = ring_period // core_period
    chained = Case("min_ratio", kit, steps, seed=0)
    chained.segments = []
    for name in CHAINED:
        if name in CASES:
            case = Case(name, kit, steps, seed=1000 + list(CASES).index(name))
            CASES[name](case)
        else:
            case = Case(name, kit, steps, seed=2000 + list(PHASE_SEGMENTS).index(name))
            PHASE_SEGMENTS[name](case)

        # Idle core lines up to the end of the last ring line, so the next segment starts at the same phase.
        case.core += [vd.core_line(1, 0, 0, 0)] * (ratio * len(case.ring) - len(case.core))
        case.run()
        check_case(case)
        chained.segments.append((case, len(chained.core), len(chained.ring)))
        chained.core += case.core
        chained.ring += case.ring
    chained.run()

    # Each segment starts with both resets low, so from its edge 3 on it must give what it gives alone.
    for case, core_start, ring_start in chained.segments:
        core_words = chained.core_words[core_start + 3:core_start + len(case.core)]
        ring_words = chained.ring_words[ring_start + 3:ring_start + len(case.ring)]
        assert core_words == case.core_words[3:], f"{kit} {case.name}: core outputs differ once chained"
        assert ring_words == case.ring_words[3:], f"{kit} {case.name}: ring outputs differ once chained"
    return chained


def summary_line(kit, case):
    stats = case.stats
    latency = "/".join(str(min(stats["latency"][tap])) for tap in vd.TAP_NAMES)
    line = (f"{kit:6s} {case.name:16s} core {len(case.core):5d} ring {len(case.ring):4d} "
            f"accepted {stats['accepted']:5d} deep {stats['outputs']['deep']:5d} latency {latency} "
            f"switches {len(stats['switch_edges'])} wraps {stats['metric_wraps']}")
    if case.name == "workload":
        first, last = case.window
        line += f" bits_per_clock {2 * stats['accepted'] / (last - first):.3f}"
    return line


def readme(kits, summaries, steps, chains):
    lines = [
        "Generated test cases",
        "====================",
        "",
        "Every file in this folder is generated by ``model/make_cases.py`` from the reference model",
        "``model/vd_model.py``, so it must not be edited by hand. Run ``python3 model/make_cases.py``",
        f"to rebuild the folder. These files were generated with SURVIVOR_STEPS = {steps}.",
        "",
        "Files",
        "-----",
        "",
        "Each kit folder (``asap7``, ``ihp``) holds ``clocks.hex`` with the core period T and the ring",
        "period Tr in ps, one 8-digit word each, and four ``$readmemh`` files per case. The first line",
        "of each input file is its line count (8 digits).",
        "",
        "The folders ``asap7_ratio4`` and ``ihp_ratio4`` hold the same files for the single case",
        "``min_ratio``, in which the ring clock runs at exactly a quarter of the core clock, the lowest",
        "ratio that the interface allows. The core period is the kit's own (1000 ps and 5952 ps), and the",
        "ring period is four times that (4000 ps and 23808 ps), which the model's edge times represent",
        "exactly in whole picoseconds.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - One line per",
        "     - Bits",
        "   * - ``NAME.core_in.hex``",
        "     - core cycle k",
        "     - 13 ``rst_n``, 12 ``in_valid``, 11:6 ``in_sample1``, 5:0 ``in_sample0``",
        "   * - ``NAME.core_out.hex``",
        "     - core edge k",
        "     - 59 check, 56:38 deep, 37:19 mid, 18:0 shallow",
        "   * - ``NAME.ring_in.hex``",
        "     - ring cycle j",
        "     - 3 ``ring_rst_n``, 2 ``ring_update``, 1 ``ring_in``, 0 ``ring_shift``",
        "   * - ``NAME.ring_out.hex``",
        "     - ring edge j",
        "     - 3 check, 0 ``ring_out``",
        "",
        "Each tap field is ``{valid, bits[1:0], error1[7:0], error0[7:0]}``. Lines whose check bit is",
        "0 are not compared. The check bit rises on the edge after the one at which the domain's reset",
        "first acts, which is edge 3 in every case because both resets are low from line 0.",
        "",
        "Timing",
        "------",
        "",
        "Both clocks start low at time 0. Core rising edge k is at k*T + T/2, its stimulus line is",
        "applied at k*T and its expected line is compared at k*T + 3T/4. Ring rising edge j is at",
        "j*Tr + Tr/2 + T/4, its stimulus is applied at j*Tr + T/4 and its expected line is compared at",
        "j*Tr + 3Tr/4 + T/4. No core edge falls on a ring edge or on a ring stimulus change, and the",
        "model stops with an error if a case breaks that. ``scan_en`` and ``scan_in`` are held at 0.",
        "",
        "Cases",
        "-----",
        "",
        f"The latency from the input register to the output register is 13, 19 and {steps + 9} clocks",
        f"(shallow, mid, deep at D = {steps}) for every pair of every case. The workload gives two bits",
        "per clock over its 1600-pair stream.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Kit",
        "     - Core cycles",
        "     - Ring cycles",
        "     - Accepted pairs",
        "     - Deep outputs",
        "     - What it exercises",
    ]
    for name in CASES:
        for kit in kits:
            summary = summaries[(kit, name)]
            lines += [
                f"   * - {name}",
                f"     - {kit}",
                f"     - {summary['core']}",
                f"     - {summary['ring']}",
                f"     - {summary['accepted']}",
                f"     - {summary['deep']}",
                f"     - {'; '.join(summary['facts'])}",
            ]

    lines += [
        "",
        "Minimum clock ratio",
        "-------------------",
        "",
        "The bench may have twelve runs at most, so the handshake cases are played one after another as one",
        "case, ``min_ratio``. The first eight segments are generated by the same code and seed as the case",
        "of their name, at the periods above. The last three exist only here, and each of them places one",
        "kind of event (``ring_update``, ``rst_n`` or ``ring_rst_n``) in every phase of a transfer, with",
        "traffic on every clock. Every segment's core lines are padded with idle lines to the end of its",
        "last ring line, so every segment starts at the same clock phase with both resets low. The",
        "generator checks each segment as it checks the case of its name, and it stops with an error",
        "unless every segment, from its own edge 3 on, gives exactly the outputs that it gives alone.",
        "A mismatch in ``min_ratio`` can therefore be traced to one segment with the first lines below.",
        "Line numbers in the last column count from the start of the segment.",
        "",
        "A transfer is in request rising from the rise of the request to the rise of the acknowledge, in",
        "acknowledge rising until the request falls, in request falling until the acknowledge falls, and",
        "in acknowledge falling until the low acknowledge has passed the ring's synchronizer. A reset is",
        "placed by the handshake state at the first core edge at which it acts. A ``ring_update`` is",
        "placed by what the ring logic sees at the edge that samples it, its request and the two flops of",
        "the acknowledge synchronizer, because at a ratio of exactly four no ring edge falls in request",
        "rising or request falling of the whole handshake. The generator reads these states from the",
        "model's run of the final lines and stops with an error if an event misses its phase.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Segment",
        "     - Kit",
        "     - First core line",
        "     - First ring line",
        "     - Core cycles",
        "     - Ring cycles",
        "     - Accepted pairs",
        "     - What it exercises",
    ]
    for kit, chained in chains.items():
        for case, core_start, ring_start in chained.segments:
            lines += [
                f"   * - {case.name}",
                f"     - {kit}",
                f"     - {core_start}",
                f"     - {ring_start}",
                f"     - {len(case.core)}",
                f"     - {len(case.ring)}",
                f"     - {case.stats['accepted']}",
                f"     - {'; '.join(case.facts)}",
            ]
    lines.append("")
    for kit, chained in chains.items():
        lines.append(f"On {kit}, ``min_ratio`` has {len(chained.core)} core cycles, {len(chained.ring)} ring cycles, "
                     f"{chained.stats['accepted']} accepted pairs and {chained.stats['outputs']['deep']} deep outputs.")
    return "\n".join(lines) + "\n"


def main():
    parser = Arguments(description=__doc__)
    parser.add_argument("--steps", type=int, default=None, help="SURVIVOR_STEPS (default: rtl/vd_pkg.sv or 24)")
    parser.add_argument("--kit", choices=sorted(KITS) + sorted(MINIMUM_RATIO_KITS), action="append")
    parser.add_argument("--case", choices=sorted(CASES), action="append")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()
    steps = args.steps or vd.survivor_steps(ROOT)
    kits = args.kit or list(KITS) + list(MINIMUM_RATIO_KITS)
    names = args.case or list(CASES)

    summaries = {}
    chains = {}
    for kit in kits:
        folder = args.out / kit
        folder.mkdir(parents=True, exist_ok=True)
        core_period, ring_period = kit_periods(kit)
        (folder / "clocks.hex").write_text(f"{core_period:08x}\n{ring_period:08x}\n")

        if minimum_ratio_kit(kit):
            chained = chain_cases(kit, steps)
            for case, core_start, ring_start in chained.segments:
                print(f"{summary_line(kit, case)} from core {core_start} ring {ring_start}", flush=True)
                for fact in case.facts:
                    print(f"       {fact}")
            chained.write(folder)
            print(summary_line(kit, chained), flush=True)
            chains[kit] = chained
            continue

        for index, name in enumerate(CASES):
            if name not in names:
                continue
            case = Case(name, kit, steps, seed=1000 + index)
            CASES[name](case)
            stats = case.run()
            check_case(case)
            case.write(folder)
            print(summary_line(kit, case), flush=True)
            for fact in case.facts:
                print(f"       {fact}")
            summaries[(kit, name)] = {"core": len(case.core), "ring": len(case.ring),
                                      "accepted": stats["accepted"], "deep": stats["outputs"]["deep"],
                                      "facts": case.facts}

    if set(names) == set(CASES) and set(kits) == set(KITS) | set(MINIMUM_RATIO_KITS):
        (args.out / "README.rst").write_text(readme(list(KITS), summaries, steps, chains))

if __name__ == "__main__":
    main()
