#!/usr/bin/env python3
import argparse
import random
import sys
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.alnilam_cf import Filter, packet_fields  # noqa: E402
from model.threshold import order, products  # noqa: E402

SORT_DEPTH = 4
LANES = 8
CLUSTERS = 256
TIME_LIMIT = 1 << 14
CASES = ROOT / "tests" / "cases"

FRAME_START = 0
FRAME_END = 1
WINDOW = 2
TARGET = 3

NOT_READY = 1
OUTSIDE = 2
LATE = 4
PACKET = 8

# COMMAND WORDS
# Each line of a case file is one 256-bit word, opcode in bits 255:248 and
# flags in 247:240. Lanes are packed lane 0 first, as on the ports.
#   DRIVE   cfg 236, valid 235:228, cluster 227:164, SPAD 163:132, time 131:20,
#           lanes whose event completes a group 19:12
#   IDLE    cycle count 31:0, flags as DRIVE
#   STATE   tdc_ready 236, stat_error 235:232, stat_error bits not compared
#           231:228, held until the next STATE
#   HIST    offset 239:236, valid 235:228, cluster 227:164, time 163:52,
#           count 51:28, for the next cycle only
#   RESET   core 0, clock 1, words 2, stop clk_pll 3, set clk_sel 4 to bit 5,
#           core cycles 23:8, clock reset ns 39:24, alternatives 43:40
#   SWITCH  words 0, reversal 7:4; RACE cycles early 3:0; PLL running 0
#   LOOP    reset kind 1:0 and offset step in ns 15:8, up to LOOP_END
OP_HEADER = 0x01
OP_END = 0x02
OP_DRIVE = 0x10
OP_IDLE = 0x11
OP_STATE = 0x12
OP_HIST = 0x13
OP_POWER_UP = 0x20
OP_RESET = 0x21
OP_SWITCH = 0x22
OP_RACE = 0x23
OP_WAIT_SWITCH = 0x24
OP_PLL = 0x25
OP_LOOP_BEGIN = 0x26
OP_LOOP_END = 0x27

FLAG_PAUSE = 1 << 240
FLAG_MEASURE = 1 << 241
FLAG_ALT = 1 << 242
FLAG_FIGURES = 1 << 243
MAGIC = 0xA1C0CF01
COMMAND_LIMIT = 1 << 16

PAUSE_LOOKBACK = 12


def command(op, flags=0, payload=0):
    return op << 248 | flags | payload


def pack(values, width):
    word = 0
    for lane, value in enumerate(values):
        assert 0 <= value < 1 << width
        word |= value << (width * lane)
    return word


class Record:
    """One clk_core cycle: the words on the pins and the outputs the model expects."""

    def __init__(self, cycle, state, valid, cluster, spad, time, cfg, out, measure):
        self.cycle = cycle
        self.state = state
        self.valid = valid
        self.cluster = cluster
        self.spad = spad
        self.time = time
        self.cfg = cfg
        self.ready = out["tdc_ready"]
        self.error = out["stat_error"]
        self.hist = (out["hist_valid"], out["hist_cluster"], out["hist_time"], out["hist_count"])
        self.measure = measure
        self.marks = 0
        self.pause = False

    @property
    def words(self):
        return any(self.valid)

    @property
    def start_only(self):
        return self.cfg and self.valid == [1] + [0] * 7 and (self.cluster[0] >> 6) == FRAME_START

    @property
    def hist_any(self):
        return any(self.hist[0])

    def state_word(self):
        return command(OP_STATE, payload=self.ready << 236 | self.error << 232)

    def hist_word(self, flags=0, offset=0):
        valid, cluster, time, count = self.hist
        return command(OP_HIST, flags, offset << 236 | pack(valid, 1) << 228 | pack(cluster, 8) << 164
                       | pack(time, 14) << 52 | pack(count, 3) << 28)

    def flags(self):
        return (FLAG_PAUSE if self.pause else 0) | (FLAG_MEASURE if self.measure else 0)

    def drive_word(self):
        return command(OP_DRIVE, self.flags(), self.cfg << 236 | pack(self.valid, 1) << 228
                       | pack(self.cluster, 8) << 164 | pack(self.spad, 4) << 132 | pack(self.time, 14) << 20
                       | self.marks << 12)


class Case:
    """Stimulus and expectation of one bench run, built by stepping the model."""

    def __init__(self, name, pll=True, select=1, figures=False):
        self.name = name
        self.rng = random.Random(zlib.crc32(name.encode()))
        self.model = Filter(SORT_DEPTH)
        self.items = [("command", command(OP_POWER_UP, payload=int(pll) | select << 1), True)]
        self.records = {}
        self.seen = [0] * LANES
        self.allowed = 0
        self.figures = figures
        self.select = select
        self.pll = pll
        self.completions = 0
        self.repeats = 0
        self.max_wait = 0
        self.max_occupancy = 0
        self.outputs = []

    # MODEL STEPS
    def _advance(self, events=None, packet=None, measure=False, drop=False):
        valid = [0] * LANES
        cluster = [0] * LANES
        spad = [0] * LANES
        time = [0] * LANES
        cfg = 0
        for lane, (timestamp, cluster_index, spad_index) in (events or {}).items():
            valid[lane] = 1
            cluster[lane] = cluster_index
            spad[lane] = spad_index
            time[lane] = timestamp
        if packet is not None:
            assert not events or 0 not in events
            valid[0] = 1
            cluster[0], spad[0], time[0] = packet_fields(*packet)
            cfg = 1
        cycle = self.model.cycle
        state = self.model.frame_state()
        out = self.model.step(valid, cluster, spad, time, cfg)
        if any(valid) and not out["tdc_ready"] and not drop:
            raise AssertionError(f"{self.name}: word offered while tdc_ready is 0 in cycle {cycle}")
        unexpected = self.model.word_errors & ~self.allowed
        if unexpected:
            raise AssertionError(f"{self.name}: words of cycle {cycle} set unexpected flags {unexpected:#x}")
        for lane in range(LANES):
            if out["hist_valid"][lane]:
                self.outputs.append((lane, out["hist_cluster"][lane], out["hist_time"][lane], out["hist_count"][lane]))
        record = Record(cycle, state, valid, cluster, spad, time, cfg, out, measure)
        self.records[cycle] = record
        self._collect()
        return record

    def _collect(self):
        for lane in range(LANES):
            processed = self.model.processed[lane]
            for entry in processed[self.seen[lane]:]:
                self.repeats += entry["repeat"]
                if entry["completed"]:
                    self.completions += 1
                    self.records[entry["arrival"]].marks |= 1 << lane
            self.seen[lane] = len(processed)
            self.max_wait = max(self.max_wait, self.model.lanes[lane].max_wait)
            self.max_occupancy = max(self.max_occupancy, self.model.lanes[lane].max_occupancy)

    def step(self, events=None, packet=None, measure=False, drop=False):
        record = self._advance(events, packet, measure, drop)
        self.items.append(("cycle", record))
        return record

    def idle(self, count=1):
        for _ in range(count):
            self.step()

    @property
    def cycle(self):
        return self.model.cycle

    def state(self):
        return self.model.frame_state()

    def to_gap(self):
        while self.state() != "gap":
            self.step()

    def quiet(self, count=16):
        """Idle until nothing can still be in flight."""
        self.idle(count)

    def _fresh_model(self):
        self.model.reset()
        self.records = {}
        self.seen = [0] * LANES

    # ACTIONS
    def reset(self, core=True, clock=False, core_cycles=4, clock_ns=100, words=False, pll_stop=False, select=None):
        first = self._advance()
        alternatives = [self._advance(), self._advance()]
        payload = (int(core) | int(clock) << 1 | int(words) << 2 | int(pll_stop) << 3
                   | int(select is not None) << 4 | int(select or 0) << 5
                   | core_cycles << 8 | clock_ns << 24 | len(alternatives) << 40)
        self.items.append(("reset", command(OP_RESET, payload=payload), first, alternatives))
        self._fresh_model()
        if words:
            self.model.dropped_words()
        self.allowed = 0
        if select is not None:
            self.select = select
        if pll_stop:
            self.pll = False

    def switch(self, words=False, reverse=0):
        assert self.state() == "gap"
        self.step()
        self.items.append(("command", command(OP_SWITCH, payload=int(words) | reverse << 4), False))
        if not reverse:
            self.select ^= 1
        if words:
            self.model.dropped_words()

    def race(self, early):
        assert self.state() == "gap"
        self.step()
        self.items.append(("command", command(OP_RACE, payload=early), False))
        self.select ^= 1

    def wait_switch(self):
        self.items.append(("command", command(OP_WAIT_SWITCH), False))

    def set_pll(self, running):
        assert running or self.select == 0
        self.items.append(("command", command(OP_PLL, payload=int(running)), False))
        self.pll = running

    def reset_loop(self, core, clock, step_ns, template):
        payload = int(core) | int(clock) << 1 | step_ns << 8
        self.items.append(("command", command(OP_LOOP_BEGIN, payload=payload), True))
        self._fresh_model()
        template(self)
        self.items.append(("command", command(OP_LOOP_END), True))

    # FRAMES
    def frame_start(self, events=None):
        return self.step(events, (FRAME_START, 0))

    def frame_end(self, events=None):
        record = self.step(events, (FRAME_END, 0))
        return record.cycle

    def close_period(self, events=None):
        """Ends the frame period with an obeyed frame start, from any state, and shows its report."""
        if self.state() == "open":
            self.frame_end()
        self.to_gap()
        record = self.frame_start(events)
        self.idle(3)
        return record.cycle

    def empty_frame(self):
        self.frame_start()
        self.idle(2)
        self.frame_end()
        self.to_gap()

    def play(self, arrivals, packets=None, measure=None, drop=False):
        """Plays per-lane (offset, event) arrivals and lane 0 packets from the current cycle."""
        packets = packets or {}
        cycles = {}
        for lane, items in enumerate(arrivals):
            for offset, event in items:
                assert lane not in cycles.setdefault(offset, {}), f"two events on lane {lane} at {offset}"
                cycles[offset][lane] = event
        length = max(list(cycles) + list(packets) + [-1]) + 1
        for offset in range(length):
            self.step(cycles.get(offset), packets.get(offset), measure is not None and offset in measure, drop)

    def frame(self, streams, mode="random", packets=None, slots=None, measure=None, closing=3, end=True):
        """One frame. The last closing slots of every lane fall after the frame-end packet."""
        packets = dict(packets or {})
        needed = max(len(stream) for stream in streams)
        length = slots or needed + len(packets) + 1
        end_offset = length - closing if end else None
        if end:
            packets[end_offset] = (FRAME_END, 0)
        arrivals = []
        for lane, stream in enumerate(streams):
            free = [offset for offset in range(1, length + 1) if lane != 0 or offset not in packets]
            if len(stream) < len(free):
                tail = free[-closing:] if end else []
                head = sorted(self.rng.sample(free[:len(free) - len(tail)], max(0, len(stream) - len(tail))))
                free = head + tail[:len(stream)]
            arrivals.append(schedule(self.rng, stream, free, mode))
        self.frame_start()
        start = self.cycle
        packets = {offset - 1: packet for offset, packet in packets.items()}
        arrivals = [[(offset - 1, event) for offset, event in lane] for lane in arrivals]
        self.play(arrivals, packets, measure and range(measure[0] - 1, measure[1] - 1))
        return start + end_offset - 1 if end else None

    # OUTPUT
    def _mark_pauses(self):
        """Cycles where the bench may hold the expectation while a switch keeps tdc_ready at 0.

        Nothing may be in flight: no word in the last PAUSE_LOOKBACK cycles but a
        lone frame-start packet. Outputs and flags of later words shift with the
        pause, so only the flags already on their way must be settled.
        """
        segments = [[]]
        for item in self.items:
            if item[0] == "cycle":
                segments[-1].append(item[1])
            elif item[0] == "reset" or (item[0] == "command" and item[2]):
                segments.append([])
        for records in segments:
            for index, record in enumerate(records):
                allowed = record.ready == 1 and record.state in ("gap", "open") and not record.hist_any
                before = records[max(0, index - PAUSE_LOOKBACK):index]
                if any(previous.words and not previous.start_only for previous in before):
                    allowed = False
                if len({other.error for other in records[max(0, index - 1):index + 2]}) > 1:
                    allowed = False
                record.pause = allowed

    def words(self):
        self._mark_pauses()
        words = []
        last_state = None
        idle = None

        def flush():
            nonlocal idle
            if idle is not None:
                words.append(command(OP_IDLE, idle[0], idle[1]))
                idle = None

        for item in self.items:
            if item[0] == "command":
                flush()
                words.append(item[1])
                if item[2]:
                    last_state = None
                continue
            if item[0] == "reset":
                flush()
                _, word, first, alternatives = item
                if (first.ready, first.error) != last_state:
                    words.append(first.state_word())
                if first.hist_any:
                    words.append(first.hist_word())
                words.append(word)
                for offset, alternative in enumerate(alternatives, 1):
                    words.append(alternative.hist_word(FLAG_ALT, offset))
                last_state = None
                continue
            record = item[1]
            state = (record.ready, record.error)
            if state != last_state:
                flush()
                words.append(record.state_word())
                last_state = state
            if record.hist_any:
                flush()
                words.append(record.hist_word())
            if record.words or record.marks:
                flush()
                words.append(record.drive_word())
            elif idle is not None and idle[0] == record.flags() and not record.hist_any:
                idle[1] += 1
            else:
                flush()
                idle = [record.flags(), 1]
        flush()
        words.append(command(OP_END))
        header = command(OP_HEADER, FLAG_FIGURES if self.figures else 0, MAGIC << 208 | (len(words) + 1))
        words.insert(0, header)
        assert len(words) <= COMMAND_LIMIT, f"{self.name}: {len(words)} commands"
        return words

    def write(self, folder):
        words = self.words()
        path = folder / f"{self.name}.hex"
        lines = [f"// Generated by tests/gen_cases.py from model/alnilam_cf.py, do not edit. Run {self.name}."]
        lines += [f"{word:064x}" for word in words]
        path.write_text("\n".join(lines) + "\n")
        cycles = sum(1 for item in self.items if item[0] == "cycle")
        return len(words), cycles


# STREAMS
def schedule(rng, events, slots, mode="random", spread=4):
    """Arrival slots for a time-ordered event list within the disorder bound.

    An event may arrive at most three cycles after any event of its lane with a
    later timestamp. Equal timestamps keep their order, so the time-ordered
    stream is the same for every mode. mode is "order" (no disorder), "random"
    or "max" (always the latest feasible event).
    """
    events = sorted(events, key=lambda event: event[0])
    assert len(events) <= len(slots)
    remaining = list(range(len(events)))
    deadline = {}
    placed = []
    for position, slot in enumerate(slots):
        if not remaining:
            break
        future = slots[position + 1:]
        options = []
        for rank, candidate in enumerate(remaining[:spread]):
            if mode == "order" and rank > 0:
                break
            candidate_time = events[candidate][0]
            if rank > 0 and any(events[other][0] == candidate_time for other in remaining[:rank]):
                continue
            bounds = dict(deadline)
            bounds.pop(candidate, None)
            for other in remaining[:rank]:
                if events[other][0] < candidate_time:
                    bounds[other] = min(bounds.get(other, slot + 3), slot + 3)
            pending = sorted(bounds.values())
            if all(index < len(future) and future[index] <= limit for index, limit in enumerate(pending)):
                options.append((candidate, bounds))
        if mode == "max":
            choice = options[-1]
        elif mode == "order":
            choice = options[0]
        else:
            choice = rng.choice(options)
        candidate, deadline = choice
        placed.append((slot, events[candidate]))
        remaining.remove(candidate)
    assert not remaining, "not enough slots"
    return placed


def check_bound(arrivals):
    """True when (offset, (time, ...)) arrivals keep the disorder bound."""
    ordered = sorted(arrivals)
    for index, (offset, event) in enumerate(ordered):
        for earlier_offset, earlier in ordered[:index]:
            if earlier[0] > event[0] and offset - earlier_offset > 3:
                return False
    return True


def noise(rng, count, first, last, clusters=None, spads=16):
    clusters = clusters or range(CLUSTERS)
    return [(rng.randint(first, last), rng.choice(clusters), rng.randrange(spads)) for _ in range(count)]


def burst(rng, start, cluster, size, spacing):
    spads = rng.sample(range(16), size)
    events = []
    time = start
    for index in range(size):
        events.append((time, cluster, spads[index]))
        time += rng.randint(*spacing) if isinstance(spacing, tuple) else spacing
    return events


def full_stream(rng, count, first, last, burst_every=20, burst_sizes=(2, 5), window=16, clusters=None):
    """count events with bursts of one cluster among random background."""
    events = []
    while len(events) < count:
        if rng.randrange(burst_every) == 0:
            size = min(rng.randint(*burst_sizes), count - len(events))
            spread = max(1, window // max(1, size))
            events += burst(rng, rng.randint(first, last - window), rng.choice(clusters or range(CLUSTERS)), size,
                            (0, spread))
        else:
            events += noise(rng, 1, first, last, clusters)
    return sorted(events, key=lambda event: event[0])


def repeat_background(cluster, count, first, last, rng, spads=16):
    """count photons of one cluster spread over a time range, SPADs cycling so that none repeats."""
    step = (last - first) / max(1, count)
    start = rng.randrange(spads)
    return [(first + int(index * step), cluster, (start + index) % spads) for index in range(count)]


def spread_counts(rng, counts, first, last):
    """Events giving each (cluster, count) pair its background count, time-ordered."""
    events = []
    for cluster, count in counts:
        events += repeat_background(cluster, count, first, last, rng)
    return sorted(events, key=lambda event: event[0])


def thresholds(window, target, limit=4095):
    """Background counts at which the order changes, with their neighbours."""
    values = set()
    previous = order(0, window, target)
    values.add(0)
    for background in range(1, limit + 1):
        current = order(background, window, target)
        if current != previous:
            values.update({background - 1, background, min(limit, background + 1)})
            previous = current
    return sorted(values)


def rounding_edge(order_index, high):
    """Window, target and background counts that put p3 or p4 exactly at its limit.

    The product before the division by 256 lies within 16 of a multiple of 256,
    above it (high) or below. A small error in that product then moves the
    truncated value across the limit and changes the order.
    """
    for background in range(20, 1000):
        for window in range(4, 65):
            mean, pairs, triples, quads = products(background, window)
            product, value, factor = (pairs * mean, triples, 2) if order_index == 3 else (triples * mean, quads, 6)
            remainder = product % 256
            if (high and remainder < 240) or (not high and remainder >= 16):
                continue
            limit = value if high else value - 1
            if limit < 0 or limit % factor or limit // factor > 0xFFFF:
                continue
            target = limit // factor
            if order(background, window, target) == (order_index if high else order_index + 1):
                return window, target, [background - 1, background, background + 1]
    raise AssertionError("no rounding edge")


def probe(rng, cluster, start, window, size=5):
    """size photons of one cluster within the window, distinct SPADs."""
    spacing = max(0, window // (size - 1))
    spads = rng.sample(range(16), size)
    return [(start + index * spacing, cluster, spads[index]) for index in range(size)]


# RUNS
def run_workload():
    case = Case("workload", figures=True)
    rng = case.rng

    # Calibration frame, so that the stretch sees orders 2 to 5.
    streams = []
    for lane in range(LANES):
        hot = rng.sample(range(CLUSTERS), 7)
        counts = [(hot[0], 400), (hot[1], 150), (hot[2], 150), (hot[3], 150), (hot[4], 60), (hot[5], 60), (hot[6], 40)]
        events = spread_counts(rng, counts, 0, 16000)
        events += noise(rng, 300, 0, 16000)
        streams.append(sorted(events, key=lambda event: event[0]))
    case.frame(streams, "random")
    case.to_gap()

    # Sustained stretch, every lane valid in every cycle.
    length = 3000
    streams = [full_stream(rng, length + 3 + (lane > 0), 0, TIME_LIMIT - 40, burst_every=6) for lane in range(LANES)]
    case.frame(streams, "random", slots=length + 4, measure=(1, length + 1))
    case.quiet()
    return case


def run_disorder():
    case = Case("disorder")
    rng = case.rng
    case.empty_frame()

    # Four-event blocks in every arrival order, the pair of each block being its
    # earliest and latest photon, so the latest completes the group.
    blocks = 160
    patterns = [(3, 1, 2, 0), (3, 2, 1, 0), (2, 3, 0, 1), (1, 3, 2, 0), (3, 0, 2, 1), (0, 1, 2, 3)]
    arrivals = []
    for lane in range(LANES):
        items = []
        for block in range(blocks):
            base = 40 + block * 24
            pair = rng.randrange(CLUSTERS)
            others = rng.sample([cluster for cluster in range(CLUSTERS) if cluster != pair], 2)
            spads = rng.sample(range(16), 2)
            events = [(base, pair, spads[0]), (base + 2, others[0], 1), (base + 4, others[1], 2),
                      (base + 6, pair, spads[1])]
            pattern = patterns[block % len(patterns)] if block < 60 else tuple(rng.sample(range(4), 4))
            for position, index in enumerate(pattern):
                items.append((block * 4 + position, events[index]))
        assert check_bound(items)
        arrivals.append(items)
    case.frame_start()
    case.play(arrivals)

    # Dense random disorder over a few clusters, so that same-cluster events
    # wait together and see each other's updates.
    streams = []
    for lane in range(LANES):
        clusters = rng.sample(range(CLUSTERS), 6)
        streams.append(full_stream(rng, 600, 4000, 9000, burst_every=4, clusters=clusters))
    arrivals = [schedule(rng, stream, list(range(len(stream))), "max" if lane % 2 else "random")
                for lane, stream in enumerate(streams)]
    case.play(arrivals)

    # Reversed blocks right at the frame end, the earliest photon arriving at c+3.
    tail = []
    for lane in range(LANES):
        cluster = rng.randrange(CLUSTERS)
        events = [(12000, cluster, 3), (12001, (cluster + 1) & 0xFF, 4), (12002, (cluster + 2) & 0xFF, 5),
                  (12003, cluster, 6)]
        if lane == 0:
            tail.append([(1, events[3]), (2, events[1]), (3, events[0])])
        else:
            tail.append([(offset, events[3 - offset]) for offset in range(4)])
    case.play(tail, packets={0: (FRAME_END, 0)})
    case.quiet()
    return case


def run_frames():
    case = Case("frames")
    rng = case.rng
    case.empty_frame()

    # Frame A ends high, with the worst delays around the frame-end packet.
    keys = [(rng.randrange(CLUSTERS), rng.randrange(16)) for _ in range(LANES)]
    streams = []
    for lane in range(LANES):
        events = noise(rng, 120, 15000, 16300)
        cluster, spad = keys[lane]
        events += [(16370, cluster, spad)]
        partner = (cluster + 7) & 0xFF
        events += [(16376, partner, 2), (16380, partner, 9)]
        events += [(16381, (cluster + 9) & 0xFF, 1), (16383, (cluster + 9) & 0xFF, 4)]
        streams.append(sorted(events, key=lambda event: event[0]))
    case.frame(streams, "max", slots=130)
    case.to_gap()

    # Frame B restarts low. The first photons repeat frame A's last cluster and
    # SPAD, which must neither be late nor repeats.
    case.allowed = OUTSIDE
    case.frame_start({lane: (5, rng.randrange(CLUSTERS), 0) for lane in range(1, LANES)})
    arrivals = []
    for lane in range(LANES):
        cluster, spad = keys[lane]
        other = (spad + 5) % 16
        events = [(2, cluster, spad), (6, cluster, other), (3, (cluster + 3) & 0xFF, 1), (1, (cluster + 4) & 0xFF, 2)]
        events += noise(rng, 60, 10, 2000)
        arrivals.append(schedule(rng, events, list(range(len(events))), "max"))
    case.play(arrivals)

    # Frame B end: c+1 to c+3 belong to the frame, c+4 is dropped even when it
    # would complete a group.
    ends = []
    for lane in range(LANES):
        cluster = rng.randrange(CLUSTERS)
        other = (cluster + 1) & 0xFF
        ends.append([(0, (3000, cluster, 1)), (2, (3010, other, 2)), (3, (3005, (cluster + 2) & 0xFF, 3)),
                     (4, (3002, other, 4)), (5, (3004, cluster, 9))])
    case.play(ends, packets={1: (FRAME_END, 0)})
    case.to_gap()

    # Frame C: events from the cycle after the start, lane 0 carrying events
    # after its own frame-end packet.
    case.frame_start()
    streams = [full_stream(rng, 40, 0, 300, burst_every=3) for _ in range(LANES)]
    arrivals = [schedule(rng, stream, list(range(len(stream))), "max") for stream in streams]
    arrivals[0] = [(offset, event) for offset, event in arrivals[0] if offset != 36]
    case.play(arrivals, packets={36: (FRAME_END, 0)})

    # Frame C had no error, so its period reports none.
    case.close_period()
    case.quiet()
    return case


def run_config():
    case = Case("config")
    rng = case.rng
    case.empty_frame()

    target_frame2 = 24
    probes2 = []
    counts = {}
    for lane in range(LANES):
        values = thresholds(63, target_frame2)
        chosen = values[lane::LANES][:6] + [0, rng.randint(150, 300)]
        clusters = rng.sample(range(CLUSTERS), len(chosen))
        counts[lane] = list(zip(clusters, chosen))
        probes2.append([cluster for cluster, _ in counts[lane]])

    # Frame 1: new window and target reach only the shadow. Pairs 16 and 17
    # apart, a pair 30 apart, and pairs straddling the frame-end packet.
    streams = []
    for lane in range(LANES):
        events = spread_counts(rng, [(cluster, count) for cluster, count in counts[lane] if count], 100, 9000)
        pair = rng.sample([cluster for cluster in range(CLUSTERS) if cluster not in probes2[lane]], 4)
        events += [(9500, pair[0], 1), (9516, pair[0], 2)]
        events += [(9600, pair[1], 1), (9617, pair[1], 2)]
        events += [(9700, pair[2], 1), (9730, pair[2], 2)]
        events += [(9800, pair[3], 3), (9812, pair[3], 4)]
        events += [(9805, (pair[3] + 1) & 0xFF, 3), (9845, (pair[3] + 1) & 0xFF, 4)]
        streams.append(sorted(events, key=lambda event: event[0]))
    end = case.frame(streams, "random", packets={3: (WINDOW, 64), 6: (TARGET, 0x0200)})

    # Packets in the drain: c+5, c+9 and c+13 count, c+14 and c+15 wait.
    packets = {5: (WINDOW, 48), 9: (TARGET, target_frame2), 13: (WINDOW, 63), 14: (TARGET, 0), 15: (WINDOW, 42)}
    while case.cycle <= end + 15:
        case.step(packet=packets.get(case.cycle - end))
    case.to_gap()

    # Frame 2, window 63: every calibrated cluster shows its order, and the
    # counts for the following sweep, window 42 and target 0, are laid down.
    later = thresholds(42, 0)
    streams = []
    probes3 = []
    for lane in range(LANES):
        events = []
        for index, cluster in enumerate(probes2[lane]):
            events += probe(rng, cluster, 200 + index * 200, 63)
        pair = rng.randrange(CLUSTERS)
        events += [(5000, pair, 1), (5050, pair, 2)]
        chosen = later[lane::LANES][:5]
        free = [cluster for cluster in range(CLUSTERS) if cluster not in probes2[lane] and cluster != pair]
        clusters = rng.sample(free, len(chosen))
        probes3.append(clusters)
        events += spread_counts(rng, [(cluster, count) for cluster, count in zip(clusters, chosen) if count],
                                6000, 15000)
        streams.append(sorted(events, key=lambda event: event[0]))
    case.frame(streams, "random")
    case.to_gap()

    # Frame 3, window 42 and target 0.
    streams = []
    for lane in range(LANES):
        events = []
        for index, cluster in enumerate(probes3[lane]):
            events += probe(rng, cluster, 300 + index * 100, 42)
        free = [cluster for cluster in range(CLUSTERS) if cluster not in probes3[lane]]
        pairs = rng.sample(free, 2)
        events += [(2000, pairs[0], 1), (2042, pairs[0], 2), (2100, pairs[1], 1), (2143, pairs[1], 2)]
        streams.append(sorted(events, key=lambda event: event[0]))
    case.frame(streams, "random")
    case.quiet()
    return case


def run_delays():
    case = Case("delays")
    rng = case.rng

    # One time-ordered stream per lane, rich in groups and repeats, with the
    # review's case of a photon and its repeat 10 apart with three events
    # between.
    streams = []
    for lane in range(LANES):
        clusters = rng.sample(range(CLUSTERS), 5)
        events = []
        time = 20
        while len(events) < 260:
            cluster = rng.choice(clusters)
            size = rng.randint(1, 6)
            for _ in range(size):
                events.append((time, cluster, rng.randrange(5)))
                time += rng.randint(1, 4)
            time += rng.randint(0, 6)
        events += [(time + 10, 200, 7), (time + 12, 201, 1), (time + 14, 202, 1), (time + 16, 203, 1),
                   (time + 20, 200, 7)]
        streams.append(sorted(events, key=lambda event: event[0]))

    results = []
    for mode in ("order", "max", "random"):
        before = len(case.outputs)
        case.frame_start()
        arrivals = []
        for lane, stream in enumerate(streams):
            placed = schedule(rng, stream, list(range(len(stream) + 40)), mode)
            arrivals.append(placed)
        case.play(arrivals)
        case.frame_end()
        case.quiet()
        outputs = case.outputs[before:]
        results.append(sorted(outputs, key=lambda output: output[0]))
        case.reset()
    for other in results[1:]:
        for lane in range(LANES):
            assert [o for o in other if o[0] == lane] == [o for o in results[0] if o[0] == lane]
    assert results[0], "delays run produced no group"
    return case


def run_errors():
    case = Case("errors")
    rng = case.rng

    def traffic(count=30, start=100):
        streams = [full_stream(rng, count, start, start + 400, burst_every=3) for _ in range(LANES)]
        arrivals = [schedule(rng, stream, list(range(count + 4)), "random") for stream in streams]
        case.play(arrivals)

    # Periods in a row with different flags. The first ends with an event in
    # the cycle before its start, the second starts with a bad window packet
    # in the cycle after it.
    case.allowed = OUTSIDE | PACKET
    case.idle(3)
    case.step(packet=(WINDOW, 2))
    case.idle(3)
    case.step({3: (100, 10, 1)})
    case.frame_start()
    case.allowed = PACKET | LATE
    case.step(packet=(WINDOW, 70))
    traffic()
    case.step({6: (50, 30, 2)})
    traffic(30, 600)
    case.frame_end()
    case.close_period()

    # Bit 0: words offered during the sweep are dropped, and the dropped frame
    # start ends no period.
    case.allowed = 0
    traffic(30, 1100)
    case.frame_end()
    case.idle(40)
    case.allowed = NOT_READY
    case.step(packet=(FRAME_START, 0), drop=True)
    case.idle(5)
    case.step(packet=(WINDOW, 5), drop=True)
    case.step(packet=(FRAME_END, 0), drop=True)
    case.step({lane: (10, lane, 1) for lane in range(1, LANES)}, drop=True)
    case.to_gap()
    case.allowed = 0
    case.frame_start()
    traffic()
    case.close_period()
    traffic()
    case.quiet()
    case.reset()

    # Bit 1: events in the gap.
    case.allowed = OUTSIDE
    case.idle(3)
    case.step({3: (100, 10, 1)})
    case.idle(4)
    case.frame_start()
    traffic()
    case.quiet()
    case.reset()

    # Bit 1: events in the frame-start cycle, reported by that start. The
    # frame after it has no error.
    case.allowed = OUTSIDE
    case.frame_start({lane: (50, lane, 1) for lane in range(1, LANES)})
    case.allowed = 0
    case.step({lane: (52, lane, 2) for lane in range(LANES)})
    traffic()
    case.close_period()
    traffic()
    case.quiet()
    case.reset()

    # Bit 1: events from c+4 on. Events in the sweep come once bit 1 is set,
    # because they are also offered while tdc_ready is 0.
    case.frame_start()
    traffic()
    end = case.frame_end({lane: (1000, lane + 20, 1) for lane in range(1, LANES)})
    case.step({lane: (1001, lane + 20, 2) for lane in range(LANES)})
    case.step({lane: (1002, lane + 20, 3) for lane in range(LANES)})
    case.step({lane: (1003, lane + 20, 4) for lane in range(LANES)})
    case.allowed = OUTSIDE | NOT_READY
    case.step({lane: (1004, lane + 20, 5) for lane in range(LANES)})
    while case.cycle < end + 15:
        case.step({lane: (1100, lane + 40, 6) for lane in range(LANES)})
    case.idle(30)
    case.step({lane: (1101, lane + 40, 7) for lane in range(LANES)}, drop=True)
    case.to_gap()
    case.frame_start()
    traffic()
    case.quiet()
    case.reset()

    # Bit 2: a-3 is in the bound, a-4 is late. The late photon would complete
    # the five-photon group early if it were accepted.
    case.frame_start()
    case.allowed = LATE
    case.step({lane: (100, lane, 1) for lane in range(LANES)})
    case.step({lane: (200, lane + 8, 1) for lane in range(LANES)})
    case.idle(2)
    case.step({lane: (101, lane, 2) for lane in range(LANES)})
    case.idle(3)
    for index, time in enumerate((300, 302, 304, 306)):
        case.step({lane: (time, lane + 16, index) for lane in range(LANES)})
    case.idle(1)
    case.step({lane: (301, lane + 16, 5) for lane in range(LANES)})
    case.step({lane: (308, lane + 16, 6) for lane in range(LANES)})
    case.quiet()
    case.close_period()
    case.reset()

    # Bit 3: window packets out of range leave the shadow alone.
    case.frame_start()
    case.step(packet=(WINDOW, 21))
    case.allowed = PACKET
    case.step(packet=(WINDOW, 3))
    traffic()
    case.step(packet=(WINDOW, 65))
    case.step(packet=(WINDOW, 0))
    case.step(packet=(WINDOW, 127))
    case.frame_end()
    case.to_gap()
    case.frame_start()
    events = {}
    for lane in range(LANES):
        events[lane] = [(0, (500, lane * 4, 1)), (1, (521, lane * 4, 2)), (2, (600, lane * 4 + 1, 1)),
                        (3, (622, lane * 4 + 1, 2))]
    case.play([events[lane] for lane in range(LANES)])
    case.quiet()
    case.reset()

    # Bit 3: frame packets in the wrong state, which change nothing and end
    # no period.
    for name in ("end_in_gap", "start_in_open", "start_in_closing", "end_in_closing", "start_in_drain",
                 "end_in_drain"):
        case.allowed = 0
        if name == "end_in_gap":
            case.allowed = PACKET
            case.frame_end()
            case.idle(3)
            case.frame_start()
            traffic(10)
        elif name == "start_in_open":
            case.frame_start()
            traffic(10)
            case.allowed = PACKET
            case.frame_start()
            traffic(10, 600)
            case.close_period()
        else:
            case.frame_start()
            traffic(10)
            case.frame_end()
            gap = {"start_in_closing": 2, "end_in_closing": 1, "start_in_drain": 6, "end_in_drain": 8}[name]
            case.idle(gap - 1)
            case.allowed = PACKET
            if name == "start_in_closing":
                case.frame_start({lane: (700, lane, 3) for lane in range(1, LANES)})
            elif name == "start_in_drain":
                case.frame_start()
            else:
                case.frame_end({lane: (700, lane, 3) for lane in range(1, LANES)} if gap < 4 else None)
            case.close_period()
        case.quiet()
        case.reset()
    case.frame_start()
    traffic()
    case.quiet()
    return case


def group_traffic(case, length, start=50, order_size=5):
    """Traffic with bursts that complete groups at order 5."""
    rng = case.rng
    streams = []
    for lane in range(LANES):
        events = noise(rng, length // 2, start, start + length * 6)
        for index in range(length // 12):
            events += burst(rng, start + index * 60 + rng.randrange(20), rng.randrange(CLUSTERS), order_size,
                            (1, 3))
        streams.append(sorted(events, key=lambda event: event[0])[:length])
    arrivals = [schedule(rng, stream, list(range(length)), "random") for stream in streams]
    case.play(arrivals)


def loop_template(case):
    case.frame_start()
    group_traffic(case, 24, 20)
    case.reset()


def measure_switches(case):
    case.switch()
    case.idle(4)
    case.switch()
    case.idle(4)


def errors_at_reset(case):
    """Traffic with a reported flag and a gathered one, up to the reset that follows."""
    case.allowed = OUTSIDE | LATE
    case.frame_start({lane: (10, lane, 1) for lane in range(1, LANES)})
    group_traffic(case, 60)
    case.step({5: (0, 9, 3)})
    group_traffic(case, 30, 2000)
    assert (case.model.stat_error, case.model.gathered) == (OUTSIDE, LATE)


def run_reset_core():
    case = Case("reset_core")
    errors_at_reset(case)
    case.reset(words=True)

    case.frame_start()
    group_traffic(case, 60)
    case.reset()

    case.frame_start()
    group_traffic(case, 40)
    end = case.frame_end()
    case.idle(6)
    case.reset()

    case.frame_start()
    group_traffic(case, 40)
    case.frame_end()
    case.idle(500)
    case.reset(words=True)

    case.frame_start()
    group_traffic(case, 40)
    case.quiet()
    case.reset()
    measure_switches(case)
    case.reset_loop(True, False, 9, loop_template)
    case.frame_start()
    group_traffic(case, 30)
    case.quiet()
    return case


def run_reset_clock():
    case = Case("reset_clock", pll=False, select=0)
    errors_at_reset(case)
    case.reset(core=False, clock=True, words=True)

    case.frame_start()
    group_traffic(case, 40)
    case.frame_end()
    case.to_gap()
    case.set_pll(True)
    case.switch()
    case.frame_start()
    group_traffic(case, 40)
    case.reset(core=False, clock=True)

    case.frame_start()
    group_traffic(case, 40)
    case.reset(core=False, clock=True, pll_stop=True, select=0)

    case.frame_start()
    group_traffic(case, 30)
    case.reset()
    case.set_pll(True)
    measure_switches(case)
    case.reset_loop(False, True, 9, loop_template)
    case.frame_start()
    group_traffic(case, 30)
    case.quiet()
    return case


def run_reset_both():
    case = Case("reset_both")
    errors_at_reset(case)
    case.reset(core=True, clock=True, words=True)

    case.frame_start()
    group_traffic(case, 40)
    case.reset(core=True, clock=True, core_cycles=40)

    case.frame_start()
    group_traffic(case, 30)
    case.quiet()
    case.reset()
    measure_switches(case)
    case.reset_loop(True, True, 9, loop_template)
    case.frame_start()
    group_traffic(case, 30)
    case.quiet()
    return case


def switch_frame(case, length=60):
    """A frame whose last groups complete just before the frame end."""
    case.frame_start()
    group_traffic(case, length, 20)
    case.frame_end()
    case.to_gap()


def run_switch():
    case = Case("switch")
    switch_frame(case)
    case.switch()
    switch_frame(case)
    case.switch()
    switch_frame(case, 30)

    # A frame-start packet in the last cycle with tdc_ready at 1, and one cycle
    # earlier. The switch then waits for the end of that frame's sweep.
    for early in (0, 1):
        case.race(early)
        switch_frame(case, 30)
        case.idle(60)
        case.wait_switch()

    # Reversals of clk_sel during a switch.
    for reverse in (1, 2, 3, 4, 5):
        case.switch(reverse=reverse)
        case.idle(4)
    switch_frame(case, 30)

    # Words and frame starts offered while the switch holds tdc_ready low are
    # dropped and end no period. The period before reports flag 1.
    case.allowed = OUTSIDE
    case.frame_start({lane: (10, lane, 1) for lane in range(1, LANES)})
    case.allowed = 0
    group_traffic(case, 30, 20)
    case.frame_end()
    case.to_gap()
    case.switch(words=True)
    case.frame_start()
    group_traffic(case, 30, 20)
    case.quiet()
    return case


def run_sweep():
    case = Case("sweep")
    rng = case.rng

    # Frame 1, swept at window 4 and target 0xFFFF. Lanes 0 to 3 take one
    # cluster to and past the 12-bit limit, lanes 4 to 7 take clusters to the
    # order boundaries of that setting.
    high = [value for value in thresholds(4, 0xFFFF) if value > 0]
    plans = [[4095], [4096], [4100], [high[6], high[0]], high[1:4], high[4:6], [high[7], 40, 300], [high[8], 900]]
    calibrated = []
    streams = []
    for lane, counts in enumerate(plans):
        clusters = rng.sample(range(CLUSTERS), len(counts))
        calibrated.append(clusters)
        events = spread_counts(rng, list(zip(clusters, counts)), 0, 16300)
        streams.append(events)
    length = max(len(stream) for stream in streams) + 4
    assert length < 4500
    end = case.frame(streams, "order", packets={2: (WINDOW, 4), 5: (TARGET, 0xFFFF)}, slots=length)

    # A frame start in the last sweep cycle is dropped, and the start of the
    # next frame, in the first gap cycle, reports it.
    while case.cycle < end + 2095:
        case.step()
    case.allowed = NOT_READY
    case.step(packet=(FRAME_START, 0), drop=True)
    case.allowed = 0

    # Each following frame shows the order of every cluster counted in the
    # frame before, at that frame's window, and counts clusters to the order
    # boundaries of the next setting. Wide windows and large targets put the
    # boundaries at a few hundred photons, where the products use their high bits.
    # The last four settings sit on the rounding edges of p3 and p4.
    settings = [(window, target, [value for value in thresholds(window, target) if value > 0])
                for window, target in ((64, 0), (64, 0xFFFF), (50, 40000), (37, 9000), (25, 30000))]
    settings += [rounding_edge(order_index, high) for order_index in (3, 4) for high in (True, False)]
    window = 4
    for setting in settings + [None]:
        streams = []
        counted = []
        values = setting[2] if setting else []
        for lane in range(LANES):
            events = []
            for index, cluster in enumerate(calibrated[lane]):
                events += probe(rng, cluster, 100 + index * 80, window)
            chosen = values[lane::LANES]
            free = [cluster for cluster in range(CLUSTERS) if cluster not in calibrated[lane]]
            clusters = rng.sample(free, len(chosen))
            counted.append(clusters)
            events += spread_counts(rng, list(zip(clusters, chosen)), 1000, 16000)
            streams.append(sorted(events, key=lambda event: event[0]))
        if setting:
            case.frame(streams, "random", packets={2: (WINDOW, setting[0]), 5: (TARGET, setting[1])})
            case.to_gap()
            window = setting[0]
            calibrated = counted
        else:
            case.frame(streams, "random")
            case.quiet()
    return case


def run_history():
    case = Case("history")
    rng = case.rng
    case.empty_frame()
    depth = SORT_DEPTH

    case.frame_start()
    for lane_shift in range(2):
        arrivals = []
        for lane in range(LANES):
            items = []
            offset = 0
            base = 100 + lane_shift * 3000
            # Repeat exactly SORT_DEPTH back, then SORT_DEPTH + 1 back.
            for between in (depth - 1, depth):
                cluster = rng.randrange(CLUSTERS)
                spad = rng.randrange(16)
                items.append((offset, (base, cluster, spad)))
                fillers = rng.sample([other for other in range(CLUSTERS) if other != cluster], between)
                for index, filler in enumerate(fillers):
                    items.append((offset + 1 + index, (base + 1 + index, filler, 0)))
                items.append((offset + between + 1, (base + between + 1, cluster, spad)))
                items.append((offset + between + 2, (base + between + 3, cluster, (spad + 1) % 16)))
                offset += between + 20
                base += 200
            # Repeat window edge: exactly w apart is a repeat, w + 1 is not.
            for distance in (16, 17):
                cluster = rng.randrange(CLUSTERS)
                items.append((offset, (base, cluster, 4)))
                items.append((offset + 1, (base + distance, cluster, 4)))
                items.append((offset + 2, (base + distance + 1, cluster, 5)))
                offset += 20
                base += 200
            # Group window edge: exactly w after the first joins, w + 1 opens a new group.
            for distance in (16, 17):
                cluster = rng.randrange(CLUSTERS)
                items.append((offset, (base, cluster, 1)))
                items.append((offset + 1, (base + distance, cluster, 2)))
                items.append((offset + 2, (base + distance + 2, cluster, 3)))
                offset += 20
                base += 200
            # Equal timestamps keep their arrival order, and a repeat chain.
            cluster = rng.randrange(CLUSTERS)
            items += [(offset, (base, cluster, 1)), (offset + 1, (base, cluster, 1)), (offset + 2, (base, cluster, 2)),
                      (offset + 3, (base + 5, cluster, 2)), (offset + 4, (base + 12, cluster, 1)),
                      (offset + 5, (base + 20, cluster, 3))]
            offset += 20
            base += 200
            # One cluster in consecutive cycles under disorder.
            cluster = rng.randrange(CLUSTERS)
            chain = [(base + step, cluster, step % 16) for step in range(0, 24, 2)]
            placed = schedule(rng, chain, list(range(offset, offset + len(chain))), "max")
            items += placed
            offset += len(chain) + 20
            base += 200
            assert check_bound(items)
            arrivals.append(items)
        case.play(arrivals)
    case.frame_end()
    case.quiet()
    return case


RUNS = {
    "workload": run_workload,
    "disorder": run_disorder,
    "frames": run_frames,
    "config": run_config,
    "delays": run_delays,
    "errors": run_errors,
    "reset_core": run_reset_core,
    "reset_clock": run_reset_clock,
    "reset_both": run_reset_both,
    "switch": run_switch,
    "sweep": run_sweep,
    "history": run_history,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench case files from the reference model")
    parser.add_argument("runs", nargs="*", help="runs to write (default all)")
    parser.add_argument("--out", type=Path, default=CASES)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.runs or RUNS:
        case = RUNS[name]()
        commands, cycles = case.write(args.out)
        orders = {count: sum(1 for output in case.outputs if output[3] == count) for count in range(2, 6)}
        print(f"{name:12s} {cycles:6d} cycles {commands:6d} commands {case.completions:5d} groups "
              f"{case.repeats:5d} repeats, wait {case.max_wait}, occupancy {case.max_occupancy}, orders {orders}")


if __name__ == "__main__":
    main()
