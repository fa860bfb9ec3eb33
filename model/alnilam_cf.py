from collections import deque

from model.threshold import order

LANES = 8
CLUSTERS = 256
BACKGROUND_MAX = 4095
TIME_MASK = 0x3FFF

WINDOW_RESET = 16
TARGET_RESET = 0x0100
ORDER_RESET = 5

REORDER_ENTRIES = 4
MAX_WAIT = 6
RELEASE_AGE = 3
LATENCY = 10

CLOSING_CYCLES = 3
SHADOW_LAST = 13
SWEEP_START = 16
SWEEP_CYCLES = 2080
GAP_START = SWEEP_START + SWEEP_CYCLES

OPCODE_FRAME_START = 0
OPCODE_FRAME_END = 1
OPCODE_WINDOW = 2
OPCODE_TARGET = 3

ERROR_NOT_READY = 1
ERROR_OUTSIDE_FRAME = 2
ERROR_LATE = 4
ERROR_PACKET = 8


class PipelineError(Exception):
    pass


class Lane:
    """One lane's late rule, reorder part and repeat history."""

    def __init__(self, sort_depth):
        self.sort_depth = sort_depth
        self.clear_frame()
        self.incoming = []
        self.waiting = []
        self.max_occupancy = 0
        self.max_wait = 0

    def clear_frame(self):
        self.recent = deque()
        self.old_max = -1
        self.history = deque(maxlen=self.sort_depth)
        self.last_key = None

    # STREAM RULE

    def is_late(self, arrival, time):
        while self.recent and self.recent[0][0] <= arrival - 4:
            self.old_max = max(self.old_max, self.recent.popleft()[1])
        return time < self.old_max

    def accept(self, arrival, time, payload=None):
        self.recent.append((arrival, time))
        self.incoming.append((time, arrival, payload))

    # RELEASE RULE

    def release(self, cycle):
        # The read is issued from the pins, so an event is inserted at E(a+2) and
        # is present in cycle a+2 with age 0. The head may leave in that cycle.
        while self.incoming and self.incoming[0][1] + 2 <= cycle:
            entry = self.incoming.pop(0)
            if self.last_key is not None and entry[:2] < self.last_key:
                raise PipelineError(f"cycle {cycle}: event {entry[:2]} inserted behind released {self.last_key}")
            self.waiting.append(entry)
        if not self.waiting:
            return None

        occupancy = len(self.waiting)
        self.max_occupancy = max(self.max_occupancy, occupancy)
        if occupancy > REORDER_ENTRIES:
            raise PipelineError(f"cycle {cycle}: {occupancy} events wait")
        oldest_insertion = min(entry[1] for entry in self.waiting) + 2
        if cycle - oldest_insertion < RELEASE_AGE:
            return None

        head = min(self.waiting, key=lambda entry: entry[:2])
        self.waiting.remove(head)
        if self.last_key is not None and head[:2] < self.last_key:
            raise PipelineError(f"cycle {cycle}: event {head[:2]} released after {self.last_key}")
        wait = cycle - (head[1] + 2)
        self.max_wait = max(self.max_wait, wait)
        if wait > MAX_WAIT:
            raise PipelineError(f"cycle {cycle}: event {head[:2]} waited {wait} cycles")
        self.last_key = head[:2]
        return head

    def empty(self):
        return not self.incoming and not self.waiting


def simulate_lane(arrivals, sort_depth=6):
    """Run one lane's late rule and release rule on (arrival cycle, timestamp) pairs in arrival order."""
    lane = Lane(sort_depth)
    accepted = []
    releases = []
    pending = sorted(arrivals)
    cycle = pending[0][0] if pending else 0
    while pending or not lane.empty():
        release = lane.release(cycle)
        if release is not None:
            releases.append((cycle, release[0], release[1]))
        while pending and pending[0][0] == cycle:
            arrival, time = pending.pop(0)
            late = lane.is_late(arrival, time)
            accepted.append(not late)
            if not late:
                lane.accept(arrival, time)
        cycle += 1
    return {
        "accepted": accepted,
        "releases": releases,
        "max_occupancy": lane.max_occupancy,
        "max_wait": lane.max_wait,
    }


class Filter:
    """Cycle-exact port model of the coincidence filter."""

    def __init__(self, sort_depth=6):
        if not 4 <= sort_depth <= 8:
            raise ValueError("sort_depth must be 4 to 8")
        self.sort_depth = sort_depth
        self.reset()

    def reset(self):
        self.cycle = 0
        self.window_shadow = WINDOW_RESET
        self.target_shadow = TARGET_RESET
        self.window_active = WINDOW_RESET
        self.target_active = TARGET_RESET
        self.sweep_window = WINDOW_RESET
        self.sweep_target = TARGET_RESET
        self.frame_open = False
        self.frame_end = None
        self.stat_error = 0
        self.gathered = 0
        self.word_errors = 0
        self.reports_pending = []
        self.outputs = {}
        self.lanes = [Lane(self.sort_depth) for _ in range(LANES)]
        self.words = [[[0, 0, 0, ORDER_RESET] for _ in range(CLUSTERS)] for _ in range(LANES)]  # first, count, background, order
        self.processed = [[] for _ in range(LANES)]
        self.sweeps = 0

    def frame_state(self, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        if self.frame_end is None:
            return "open" if self.frame_open else "gap"
        since = cycle - self.frame_end
        if since <= 0:
            return "open"
        if since <= CLOSING_CYCLES:
            return "closing"
        if since < SWEEP_START:
            return "drain"
        if since < GAP_START:
            return "sweep"
        return "gap"

    def step(self, valid, cluster, spad, time, cfg):
        cycle = self.cycle
        state = self.frame_state()
        if state == "gap" and self.frame_end is not None:
            self.frame_end = None
            self.frame_open = False

        # PORT OUTPUTS
        while self.reports_pending and self.reports_pending[0][0] <= cycle:
            self.stat_error = self.reports_pending.pop(0)[1]
        completions = self.outputs.pop(cycle, {})
        result = {
            "tdc_ready": int(state != "sweep"),
            "hist_valid": [0] * LANES,
            "hist_cluster": [0] * LANES,
            "hist_time": [0] * LANES,
            "hist_count": [0] * LANES,
            "stat_error": self.stat_error,
        }
        for lane_index, (cluster_index, first, count) in completions.items():
            result["hist_valid"][lane_index] = 1
            result["hist_cluster"][lane_index] = cluster_index
            result["hist_time"][lane_index] = first
            result["hist_count"][lane_index] = count

        # RELEASE AND UPDATE
        # Every release sees the state left by the previous release of its
        # cluster. In the RTL this is what the SRAM bypass at insertion and the
        # snoop into waiting entries provide.
        for lane_index, lane in enumerate(self.lanes):
            entry = lane.release(cycle)
            if entry is not None:
                self._process(lane_index, entry, cycle)

        # INPUT WORDS
        errors = 0
        ready = state != "sweep"
        packet = bool(valid[0]) and bool(cfg)
        for lane_index in range(LANES):
            if not valid[lane_index]:
                continue
            if not ready:
                errors |= ERROR_NOT_READY
                continue
            if lane_index == 0 and packet:
                errors |= self._packet(cluster[0], spad[0], time[0], state)
                continue
            if state not in ("open", "closing"):
                errors |= ERROR_OUTSIDE_FRAME
                continue
            lane = self.lanes[lane_index]
            timestamp = time[lane_index] & TIME_MASK
            if lane.is_late(cycle, timestamp):
                errors |= ERROR_LATE
                continue
            lane.accept(cycle, timestamp, (cluster[lane_index] & 0xFF, spad[lane_index] & 0xF))

        # ERROR FLAGS
        # An obeyed frame start ends the period. The flags of its own words
        # belong to the period it ends and show from two cycles later.
        self.word_errors = errors
        self.gathered |= errors
        if state == "gap" and self.frame_open:
            self.reports_pending.append((cycle + 2, self.gathered))
            self.gathered = 0

        # EDGE
        if self.frame_end is not None:
            since = cycle - self.frame_end
            if since == SHADOW_LAST:
                self.sweep_window = self.window_shadow
                self.sweep_target = self.target_shadow
            if since == SWEEP_START - 1:
                self._sweep()
        self.cycle = cycle + 1
        return result

    def dropped_words(self):
        """Words offered while tdc_ready was 0 in cycles that the model does not step.

        These are the initialization after a reset and a source switch. They set
        flag 0 in the current period.
        """
        self.gathered |= ERROR_NOT_READY

    def _packet(self, cluster, spad, time, state):
        word = (cluster & 0xFF) << 18 | (spad & 0xF) << 14 | (time & TIME_MASK)
        opcode = word >> 24
        payload = word & 0xFFFFFF
        if opcode == OPCODE_FRAME_START:
            if state != "gap":
                return ERROR_PACKET
            self.frame_open = True
            self.frame_end = None
            return 0
        if opcode == OPCODE_FRAME_END:
            if state != "open":
                return ERROR_PACKET
            self.frame_end = self.cycle
            return 0
        if opcode == OPCODE_WINDOW:
            window = payload & 0x7F
            if not 4 <= window <= 64:
                return ERROR_PACKET
            self.window_shadow = window
            return 0
        self.target_shadow = payload & 0xFFFF
        return 0

    def _process(self, lane_index, entry, cycle):
        time, arrival, (cluster, spad) = entry
        lane = self.lanes[lane_index]
        window = self.window_active
        repeat = any(
            old_cluster == cluster and old_spad == spad and time - old_time <= window
            for old_cluster, old_spad, old_time in lane.history
        )
        lane.history.append((cluster, spad, time))

        word = self.words[lane_index][cluster]
        word[2] = min(word[2] + 1, BACKGROUND_MAX)
        completed = False
        if not repeat:
            if word[1] == 0:
                word[0] = time
                word[1] = 1
            elif time - word[0] <= window:
                word[1] += 1
                if word[1] == word[3]:
                    completed = True
                    self.outputs.setdefault(arrival + LATENCY, {})[lane_index] = (cluster, word[0], word[1])
                    word[1] = 0
            else:
                word[0] = time
                word[1] = 1
        self.processed[lane_index].append({
            "arrival": arrival,
            "release": cycle,
            "cluster": cluster,
            "spad": spad,
            "time": time,
            "repeat": repeat,
            "completed": completed,
        })

    def _sweep(self):
        for lane in self.lanes:
            if not lane.empty():
                raise PipelineError(f"cycle {self.cycle}: lane not drained at sweep")
            lane.clear_frame()
        self.window_active = self.sweep_window
        self.target_active = self.sweep_target
        for lane_words in self.words:
            for word in lane_words:
                word[:] = [0, 0, 0, order(word[2], self.window_active, self.target_active)]
        self.sweeps += 1

    def orders(self, lane_index):
        return [word[3] for word in self.words[lane_index]]


def packet_fields(opcode, payload):
    """Lane 0 cluster, SPAD and time fields that carry a configuration packet."""
    word = (opcode & 3) << 24 | (payload & 0xFFFFFF)
    return word >> 18 & 0xFF, word >> 14 & 0xF, word & TIME_MASK
