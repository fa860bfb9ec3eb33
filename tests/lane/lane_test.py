import os
import random
import re
import subprocess
import sys
from collections import deque

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RTL = os.environ.get("LANE_RTL", os.path.join(ROOT, "rtl"))
BUILD = os.path.join(ROOT, "build", "lane")
PDK_LIBS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
SRAM_MODEL = os.path.join(PDK_LIBS, "sky130_sram_macros", "verilog", "sky130_sram_1kbyte_1rw1r_32x256_8.v")
CELL_MODELS = [os.path.join(PDK_LIBS, "sky130_fd_sc_hd", "verilog", name) for name in ("primitives.v", "sky130_fd_sc_hd.v")]
LANE_FILES = ["clock_gate", "sram_256x32", "sort_window", "cluster_state", "event_lane"]


def quiet_sram(path):
    # Same timing as the kit model, without its access messages. A read sampled on
    # the edge of a same-address write returns unknown data, as the macro does.
    text = open(SRAM_MODEL).read()
    text = re.sub(r"\n\s*if \([^\n]*\)\s*\n\s*\$display\([^\n]*;", "", text)
    read = "    if (!csb1_reg)\n       dout1 <= #(DELAY) mem[addr1_reg];"
    collision = ("    if (!csb1_reg && !csb0_reg && !web0_reg && addr0_reg == addr1_reg)\n"
                 "       dout1 <= #(DELAY) {DATA_WIDTH{1'bx}};\n    else" + read[3:])
    if "$display" in text or text.count(read) != 1:
        raise RuntimeError("unexpected layout of the SRAM model")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + text.replace(read, collision))


def word(first, count, background, order):
    return (order - 2) << 29 | background << 17 | count << 14 | first


class Stimulus:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.lines = []
        self.window = 16
        self.last = None

    def cycle(self, rst=0, valid=0, cluster=0, spad=0, time=0, frame_clear=0,
              external=0, read=0, read_address=0, write=0, write_address=0, write_data=0):
        self.lines.append((rst, valid, cluster, spad, time, self.window, frame_clear, external,
                           read, read_address, write, write_address, write_data))

    def sweep(self, clusters):
        self.cycle(external=1)
        for cluster in clusters:
            background = self.random.choice([0, 5, 4093, self.random.randrange(4096)])
            data = word(self.random.randrange(1 << 14), 0, background, self.random.choice([2, 3, 4, 5]))
            self.cycle(external=1, write=1, write_address=cluster, write_data=data)
        self.cycle(external=1)

    def dump(self):
        self.cycle(external=1)
        for cluster in range(256):
            self.cycle(external=1, read=1, read_address=cluster)
        self.cycle(external=1)
        self.cycle(external=1)

    def frame(self, base):
        rng = self.random
        pool = rng.sample(range(256), rng.choice([1, 2, 3, 6]))
        if base:
            cluster, spad, time = self.last
            self.cycle(valid=1, cluster=cluster, spad=spad, time=time + 1)
            pool[0] = cluster
        accepted = []
        start = len(self.lines)
        while base < 15000 and len(self.lines) - start < 1500:
            mode = rng.choice(["mixed", "mixed", "burst", "reversed", "repeat", "idle", "dense"])
            rate = rng.choice([0, 1, 2, 3])
            order = deque()
            for _ in range(rng.randrange(8, 60)):
                arrival = len(self.lines)
                bound = max([time for cycle, time in accepted if cycle <= arrival - 4], default=0)
                if mode == "idle" or (mode != "dense" and rng.random() < 0.15):
                    self.cycle()
                    base += rate
                    continue
                if mode == "reversed":
                    if not order:
                        order.extend([6, 4, 5, 3])
                        base += 8
                    time = base - 8 + order.popleft()
                    cluster, spad = rng.choice(pool[:2]), rng.randrange(16)
                elif mode == "burst":
                    time, cluster, spad = base - rng.randrange(3), pool[0], rng.randrange(16)
                elif mode == "repeat":
                    time, cluster, spad = base - rng.randrange(4), pool[0], rng.randrange(2)
                else:
                    time = base + rng.randrange(-3 * rate - 2, 2)
                    cluster = rng.choice(pool) if rng.random() < 0.9 else rng.randrange(256)
                    spad = rng.randrange(16)
                if rng.random() < 0.04 and bound > 0:
                    time = bound - rng.randrange(1, 6)
                elif time < bound:
                    time = bound + rng.randrange(2)
                time = min(max(time, 0), (1 << 14) - 1)
                self.cycle(valid=1, cluster=cluster, spad=spad, time=time)
                if time >= bound:
                    accepted.append((arrival, time))
                    self.last = (cluster, spad, time)
                if mode != "reversed":
                    base += rate
            base = max([base] + [time for cycle, time in accepted])
        return base


def generate(seed, frames):
    stimulus = Stimulus(seed)
    for _ in range(3):
        stimulus.cycle(rst=1)
    stimulus.sweep(range(256))
    last = 0
    for frame in range(frames):
        stimulus.window = stimulus.random.choice([4, 16, 64, stimulus.random.randrange(4, 65)])
        stimulus.cycle()
        # Odd frames continue from the last timestamp with a repeat candidate of the
        # last event, even frames restart low.
        last = stimulus.frame(last if frame % 2 else 0)
        for _ in range(stimulus.random.randrange(12, 20)):
            stimulus.cycle()
        stimulus.cycle(frame_clear=1)
        stimulus.cycle()
        stimulus.dump()
        if stimulus.random.random() < 0.6:
            stimulus.sweep(stimulus.random.sample(range(256), 40))
    return stimulus


def expect(lines, depth):
    state = {}
    late = set()
    done = {}
    reads = {}
    pending = []
    accepted = []
    history = deque(maxlen=depth)

    def process():
        for arrival, cluster, spad, time, window in sorted(pending, key=lambda event: (event[3], event[0])):
            first, count, background, order = state[cluster]
            repeat = any(c == cluster and s == spad and time - t <= window for c, s, t in history)
            history.append((cluster, spad, time))
            background = min(background + 1, 4095)
            if repeat:
                pass
            elif count == 0 or time - first > window:
                first, count = time, 1
            elif count + 1 == order:
                done[arrival + 10] = (cluster, first, order)
                count = 0
            else:
                count += 1
            state[cluster] = (first, count, background, order)
        pending.clear()

    for cycle, line in enumerate(lines):
        rst, valid, cluster, spad, time, window, frame_clear, external, read, read_address, write, write_address, data = line
        if write:
            process()
            state[write_address] = (data & 0x3FFF, (data >> 14) & 7, (data >> 17) & 0xFFF, (data >> 29) + 2)
        if read:
            process()
            reads[cycle] = state[read_address]
        if valid and not rst:
            if time < max([t for a, t in accepted if a <= cycle - 4], default=0):
                late.add(cycle + 1)
            else:
                accepted.append((cycle, time))
                pending.append((cycle, cluster, spad, time, window))
        if frame_clear:
            process()
            accepted.clear()
            history.clear()
    return late, done, reads


def simulate(stimulus, depth, workdir):
    with open(os.path.join(workdir, "stimulus.txt"), "w") as handle:
        handle.write("".join(" ".join(f"{value:x}" for value in line) + "\n" for line in stimulus.lines))
    sources = [os.path.join(ROOT, "tests", "lane", "lane_tb.sv"), os.path.join(BUILD, "sram_quiet.v")]
    sources += CELL_MODELS + [os.path.join(RTL, name + ".sv") for name in LANE_FILES]
    binary = os.path.join(workdir, "lane_tb.vvp")
    subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", f"-Plane_tb.SORT_DEPTH={depth}",
                    "-o", binary] + sources, check=True, cwd=workdir)
    result = subprocess.run(["vvp", "-n", binary], cwd=workdir, capture_output=True, text=True)
    with open(os.path.join(workdir, "trace.txt")) as handle:
        return result.stdout + result.stderr, [line.split() for line in handle]


def check(seed, depth, frames):
    workdir = os.path.join(BUILD, f"depth{depth}_seed{seed}")
    os.makedirs(workdir, exist_ok=True)
    stimulus = generate(seed, frames)
    late, done, reads = expect(stimulus.lines, depth)
    log, trace = simulate(stimulus, depth, workdir)
    errors = [line for line in log.splitlines() if "ERROR" in line.upper()][:5]
    seen_late = set()
    seen_done = {}
    ages = []
    full = 0
    finished = False
    for record in trace:
        kind, cycle = record[0], int(record[1])
        if any(mark in field for field in record[2:] for mark in "xz"):
            errors.append(f"unknown value in {record}")
        elif kind == "late":
            seen_late.add(cycle)
        elif kind == "done":
            cluster, first, count, delay = (int(field, 16) for field in record[3:])
            if delay > 6 or cycle + delay + 1 in seen_done:
                errors.append(f"bad completion {record}")
            seen_done[cycle + delay + 1] = (cluster, first, count)
        elif kind == "residue":
            errors.append(f"done fields not zero in cycle {cycle}")
        elif kind == "read":
            data = int(record[3], 16)
            first, count, background, order = reads[cycle]
            got = (data & 0x3FFF, (data >> 14) & 7, (data >> 17) & 0xFFF, ((data >> 29) & 3) + 2, data >> 31)
            want = (first if count else got[0], count, background, order, 0)
            if got != want:
                errors.append(f"cluster {record[2]} read in cycle {cycle}: {got}, expected {want}")
        elif kind == "release":
            ages.append(int(record[2]))
            full += record[3] == "1111"
        elif kind == "end":
            finished = True
    if seen_late != late:
        errors.append(f"late flags: extra {sorted(seen_late - late)[:5]}, missing {sorted(late - seen_late)[:5]}")
    for cycle in sorted(set(done) | set(seen_done)):
        if done.get(cycle) != seen_done.get(cycle):
            errors.append(f"output cycle {cycle}: {seen_done.get(cycle)}, expected {done.get(cycle)}")
    if not finished:
        errors.append("simulation did not finish")
    if 6 not in ages or not full or not late or not done:
        errors.append("stimulus missed the worst case (release at age 6, four entries, late events, groups)")
    summary = (f"depth {depth} seed {seed}: {len(stimulus.lines)} cycles, {len(late)} late, {len(done)} groups, "
               f"{ages.count(6)} releases at age 6, {full} with four entries")
    return errors, summary


def main():
    os.makedirs(BUILD, exist_ok=True)
    quiet_sram(os.path.join(BUILD, "sram_quiet.v"))
    seeds = [int(seed) for seed in sys.argv[1:]] or [1]
    depths = [int(depth) for depth in os.environ.get("LANE_DEPTHS", "4 6 8").split()]
    frames = int(os.environ.get("LANE_FRAMES", "4"))
    passed = failed = 0
    for depth in depths:
        for seed in seeds:
            errors, summary = check(seed, depth, frames)
            print(("FAIL " if errors else "PASS ") + summary)
            for error in errors[:10]:
                print("  " + error)
            failed += bool(errors)
            passed += not errors
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
