import random

import pytest

from model.alnilam_cf import LANES
from model.tests.bench import Bench, WINDOW


def time_ordered_stream(seed, length):
    generator = random.Random(seed)
    streams = []
    for _ in range(LANES):
        time = 0
        events = []
        for _ in range(length):
            time += generator.choice([1, 1, 2, 3, 5, 8, 13, 30])
            events.append((generator.randrange(4), generator.randrange(3), time))
        streams.append(events)
    return streams


def in_order(events, seed):
    generator = random.Random(seed)
    cycle = 0
    placed = []
    for event in events:
        placed.append((cycle, event))
        cycle += 1 + (generator.random() < 0.2)
    return placed


def shuffled_blocks(events, seed):
    # any permutation inside a block of four consecutive cycles meets the bound
    generator = random.Random(seed)
    cycle = generator.randrange(4)
    placed = []
    for start in range(0, len(events), 4):
        block = events[start:start + 4]
        slots = list(range(cycle, cycle + len(block)))
        if generator.random() < 0.5:
            slots.reverse()
        else:
            generator.shuffle(slots)
        placed.extend(zip(slots, block))
        cycle += len(block) + generator.choice([0, 0, 1, 3])
    return placed


def run(streams, arrange, seed, sort_depth=6, window=None):
    bench = Bench(sort_depth)
    if window is not None:
        bench.frame_start()
        bench.step(packet=(WINDOW, window))
        bench.finish_frame()
    schedule = {}
    for lane, events in enumerate(streams):
        for cycle, event in arrange(events, seed + lane):
            schedule.setdefault(cycle, {})[lane] = event
    bench.frame_start()
    origin = bench.cycle
    for offset in range(max(schedule) + 1):
        bench.step(schedule.get(offset))
    bench.finish_frame()
    assert bench.error_free()
    # outputs leave in arrival order, so groups are compared in the order of their completing events
    groups = []
    for lane in range(LANES):
        arrivals = {item["arrival"]: item for item in bench.filter.processed[lane]}
        lane_groups = []
        for cycle, _, cluster, time, count in bench.completions(lane):
            completing = arrivals[cycle - 10]
            assert completing["completed"] and completing["cluster"] == cluster
            lane_groups.append((completing["time"], cluster, time, count))
        groups.append(sorted(lane_groups))
    repeats = [[(item["time"], item["cluster"], item["spad"], item["repeat"]) for item in bench.filter.processed[lane]] for lane in range(LANES)]
    return groups, repeats, origin


@pytest.mark.parametrize("seed", range(6))
@pytest.mark.parametrize("sort_depth", [4, 6, 8])
def test_two_delay_patterns_same_result(seed, sort_depth):
    streams = time_ordered_stream(seed, 300)
    groups_a, repeats_a, _ = run(streams, in_order, seed, sort_depth, window=40)
    groups_b, repeats_b, _ = run(streams, shuffled_blocks, seed, sort_depth, window=40)
    assert sum(map(len, groups_a)) > 50
    assert sum(flag for lane in repeats_a for *_, flag in lane) > 20
    assert groups_a == groups_b
    assert repeats_a == repeats_b


def test_review_case_repeat_kept_when_delayed():
    # P and X share cluster and SPAD 10 LSB apart with three events between
    stream = [(5, 2, 100), (1, 0, 102), (2, 0, 104), (3, 0, 106), (5, 2, 110)]
    in_time = list(enumerate(stream))
    x_delayed = in_time[:4] + [(7, stream[4])]
    x_early = [(0, stream[0]), (1, stream[4]), (2, stream[1]), (3, stream[2]), (4, stream[3])]
    for arrangement in (in_time, x_delayed, x_early):
        bench = Bench(sort_depth=4)
        bench.frame_start()
        origin = bench.cycle
        for offset, event in sorted(arrangement):
            bench.run_to(origin + offset)
            bench.step({3: event})
        bench.idle(12)
        flags = [(item["time"], item["repeat"]) for item in bench.filter.processed[3]]
        assert flags == [(100, False), (102, False), (104, False), (106, False), (110, True)]
    assert bench.error_free()


@pytest.mark.parametrize("sort_depth", range(4, 9))
def test_repeat_span_set_by_sort_depth(sort_depth):
    for between in range(0, 9):
        bench = Bench(sort_depth)
        bench.frame_start()
        events = [(9, 1, 200)] + [(20 + index, 0, 201 + index) for index in range(between)] + [(9, 1, 212)]
        for event in events:
            bench.step({6: event})
        bench.idle(12)
        assert bench.filter.processed[6][-1]["repeat"] == (between < sort_depth)


def test_equal_timestamps_keep_arrival_order():
    bench = Bench()
    bench.frame_start()
    for spad in range(3):
        bench.step({1: (4, spad, 500)})
    bench.idle(12)
    assert [item["spad"] for item in bench.filter.processed[1]] == [0, 1, 2]
