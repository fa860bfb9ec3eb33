from model.alnilam_cf import LANES, Filter, packet_fields

FRAME_START = 0
FRAME_END = 1
WINDOW = 2
TARGET = 3


class Bench:
    def __init__(self, sort_depth=6):
        self.filter = Filter(sort_depth)
        self.trace = []

    @property
    def cycle(self):
        return self.filter.cycle

    def step(self, events=None, packet=None):
        valid = [0] * LANES
        cluster = [0] * LANES
        spad = [0] * LANES
        time = [0] * LANES
        for lane, (cluster_index, spad_index, timestamp) in (events or {}).items():
            valid[lane] = 1
            cluster[lane] = cluster_index
            spad[lane] = spad_index
            time[lane] = timestamp
        cfg = 0
        if packet is not None:
            valid[0] = 1
            cluster[0], spad[0], time[0] = packet_fields(*packet)
            cfg = 1
        out = self.filter.step(valid, cluster, spad, time, cfg)
        self.trace.append(out)
        return out

    def idle(self, count=1):
        for _ in range(count):
            out = self.step()
        return out

    def run_to(self, cycle):
        while self.cycle < cycle:
            self.step()

    def frame_start(self, events=None):
        return self.step(events, (FRAME_START, 0))

    def frame_end(self, events=None):
        """Send frame end, return its cycle."""
        cycle = self.cycle
        self.step(events, (FRAME_END, 0))
        return cycle

    def finish_frame(self, events=None):
        """Frame end, then run to the first gap cycle; return the frame-end cycle."""
        cycle = self.frame_end(events)
        self.run_to(cycle + 2096)
        return cycle

    def to_gap(self):
        """End an open frame, then run to the first gap cycle."""
        if self.filter.frame_state() == "open":
            self.frame_end()
        while self.filter.frame_state() != "gap":
            self.step()

    def close_period(self, events=None):
        """Obeyed frame start from any state; return its cycle s, with s+2 stepped."""
        self.to_gap()
        start = self.cycle
        self.frame_start(events)
        self.idle(2)
        return start

    def error_free(self):
        """No flag reported so far, none gathered and none on its way to the report."""
        pending = any(flags for _, flags in self.filter.reports_pending)
        return not pending and self.filter.gathered == 0 and not any(out["stat_error"] for out in self.trace)

    def completions(self, lane=None):
        found = []
        for cycle, out in enumerate(self.trace):
            for index in range(LANES):
                if out["hist_valid"][index] and lane in (None, index):
                    found.append((cycle, index, out["hist_cluster"][index], out["hist_time"][index], out["hist_count"][index]))
        return found

    def error(self, cycle):
        return self.trace[cycle]["stat_error"]
