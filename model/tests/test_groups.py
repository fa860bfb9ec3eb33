import random
import time

import pytest

from model.alnilam_cf import Filter
from model.tests.bench import TARGET, WINDOW, Bench


def swept_bench(window=16):
    bench = Bench()
    bench.frame_start()
    bench.step(packet=(WINDOW, window))
    bench.finish_frame()
    bench.frame_start()
    return bench


def test_group_latency_and_fields():
    bench = swept_bench()
    start = bench.cycle
    bench.step({5: (77, 1, 400)})
    bench.idle(2)
    bench.step({5: (77, 2, 416)})
    bench.idle(12)
    out = bench.trace[start + 13]
    assert out["hist_valid"] == [0, 0, 0, 0, 0, 1, 0, 0]
    assert (out["hist_cluster"][5], out["hist_time"][5], out["hist_count"][5]) == (77, 400, 2)
    assert bench.completions() == [(start + 13, 5, 77, 400, 2)]
    assert all(value == 0 for out in bench.trace for key in ("hist_cluster", "hist_time", "hist_count")
               for lane, value in enumerate(out[key]) if not out["hist_valid"][lane])


def test_window_edge():
    bench = swept_bench(window=20)
    bench.step({0: (9, 0, 100)})
    bench.step({0: (9, 1, 121)})
    bench.step({0: (9, 2, 141)})
    bench.idle(12)
    # 121 is past the window and reopens, 141 joins it at exactly w
    assert [group[3:] for group in bench.completions(0)] == [(121, 2)]


def test_group_reaches_order_and_closes():
    bench = Bench()
    bench.frame_start()
    for index in range(5):
        bench.step({3: (40, index, 700 + index)})
    bench.step({3: (40, 9, 710)})
    bench.idle(12)
    assert [group[3:] for group in bench.completions(3)] == [(700, 5)]
    assert bench.filter.words[3][40][:2] == [710, 1]


def test_repeat_counts_as_background_only():
    bench = swept_bench()
    bench.step({2: (6, 4, 100)})
    bench.step({2: (6, 4, 101)})
    bench.idle(12)
    assert bench.completions(2) == []
    assert bench.filter.words[2][6][1:3] == [1, 2]


def test_background_saturates():
    bench = Bench()
    bench.frame_start()
    for index in range(4200):
        bench.step({1: (250, index % 16, index * 3)})
    bench.idle(12)
    assert bench.filter.words[1][250][2] == 4095
    bench.step(packet=(TARGET, 0))
    bench.finish_frame()
    assert bench.filter.orders(1)[250] == 5


def test_sweep_writes_every_cluster():
    bench = Bench()
    bench.frame_start()
    for index in range(64):
        bench.step({lane: (index, 0, 20 * index) for lane in range(8)})
    bench.finish_frame()
    for lane in range(8):
        assert bench.filter.orders(lane)[:64] == [2] * 64
        assert [word[1:3] for word in bench.filter.words[lane]] == [[0, 0]] * 256


def test_reset_drops_everything():
    bench = swept_bench(window=40)
    bench.step({4: (1, 0, 10)})
    bench.step({4: (1, 1, 12)}, (TARGET, 5))
    bench.step({4: (1, 2, 1)})
    bench.idle(2)
    model = bench.filter
    model.reset()
    idle = [0] * 8
    outputs = [model.step(idle, idle, idle, idle, 0) for _ in range(20)]
    assert all(out["tdc_ready"] == 1 and out["stat_error"] == 0 and not any(out["hist_valid"]) for out in outputs)
    assert model.gathered == 0
    assert (model.window_shadow, model.window_active, model.target_shadow, model.target_active) == (16, 16, 0x100, 0x100)
    assert model.frame_state() == "gap"
    assert all(order == 5 for lane in range(8) for order in model.orders(lane))


def test_throughput_twenty_thousand_cycles():
    generator = random.Random(1)
    model = Filter()
    model.step([1] + [0] * 7, [0] * 8, [0] * 8, [0] * 8, 1)
    clock = [0] * 8
    begin = time.perf_counter()
    completions = 0
    for _ in range(20000):
        for lane in range(8):
            clock[lane] = min(clock[lane] + generator.randrange(3), 16383)
        out = model.step([1] * 8, [generator.randrange(8) for _ in range(8)],
                         [generator.randrange(16) for _ in range(8)], list(clock), 0)
        completions += sum(out["hist_valid"])
    elapsed = time.perf_counter() - begin
    assert (out["stat_error"], model.gathered) == (0, 0)
    assert completions > 1000
    assert elapsed < 5.0
