import random

import pytest

from model.alnilam_cf import LANES
from model.tests.bench import FRAME_END, FRAME_START, TARGET, WINDOW, Bench


def reported(bench, action):
    """Run one action, then the next obeyed frame start s; return stat_error in s+1 and s+2.

    stat_error must hold its value from the action up to s+1.
    """
    first = bench.cycle
    action(bench)
    bench.idle(3)
    start = bench.close_period()
    held = {out["stat_error"] for out in bench.trace[first:start + 2]}
    assert held == {bench.error(first)}, f"stat_error changed before cycle {start + 2}: {held}"
    return bench.error(start + 1), bench.error(start + 2)


def in_sweep(bench):
    bench.frame_start()
    end = bench.frame_end()
    bench.run_to(end + 16)


def changes(bench):
    """Cycles in which stat_error differs from the cycle before, with the new value."""
    values = [out["stat_error"] for out in bench.trace]
    return [(cycle, values[cycle]) for cycle in range(1, len(values)) if values[cycle] != values[cycle - 1]]


# EACH FLAG

def test_bit0_event_while_not_ready():
    bench = Bench()
    in_sweep(bench)
    assert reported(bench, lambda b: b.step({5: (1, 0, 0)})) == (0, 1)


def test_bit0_packet_while_not_ready():
    bench = Bench()
    in_sweep(bench)
    assert reported(bench, lambda b: b.step(packet=(WINDOW, 100))) == (0, 1)
    assert bench.filter.window_shadow == 16


def test_bit0_ignores_invalid_lanes():
    bench = Bench()
    in_sweep(bench)
    assert reported(bench, lambda b: b.trace.append(b.filter.step([0] * 8, [1] * 8, [1] * 8, [1] * 8, 1))) == (0, 0)


@pytest.mark.parametrize("state", ["gap", "drain"])
def test_bit1_event_outside_frame(state):
    bench = Bench()
    if state == "drain":
        bench.frame_start()
        end = bench.frame_end()
        bench.run_to(end + 15)
    assert reported(bench, lambda b: b.step({3 if state == "gap" else 0: (1, 0, 0)})) == (0, 2)


def test_bit1_event_in_start_cycle_reported_by_that_start():
    bench = Bench()
    bench.idle(2)
    start = bench.cycle
    bench.frame_start({3: (1, 0, 0)})
    bench.idle(2)
    assert (bench.error(start + 1), bench.error(start + 2)) == (0, 2)
    assert not any(item["cluster"] == 1 for item in bench.filter.processed[3])
    assert bench.filter.gathered == 0


def test_bit2_late_event():
    bench = Bench()
    bench.frame_start()
    for cycle, time in enumerate((100, 90, 80, 70)):
        bench.step({7: (cycle, 0, time)})
    bench.idle(3)
    assert bench.error_free()
    assert reported(bench, lambda b: b.step({7: (9, 0, 99)})) == (0, 4)
    assert [item["time"] for item in bench.filter.processed[7]] == [70, 80, 90, 100]


def test_bit2_allows_three_cycles():
    bench = Bench()
    bench.frame_start()
    bench.step({7: (1, 0, 100)})
    bench.idle(2)
    bench.step({7: (1, 1, 50)})
    bench.idle(12)
    bench.close_period()
    assert bench.error_free()


@pytest.mark.parametrize("window", [0, 3, 65, 127])
def test_bit3_window_out_of_range(window):
    bench = Bench()
    assert reported(bench, lambda b: b.step(packet=(WINDOW, window))) == (0, 8)
    assert bench.filter.window_shadow == 16


@pytest.mark.parametrize("window", [4, 64, 0x80 | 40])
def test_window_in_range_accepted(window):
    bench = Bench()
    assert reported(bench, lambda b: b.step(packet=(WINDOW, window))) == (0, 0)
    assert bench.filter.window_shadow == window & 0x7F


def test_target_takes_low_sixteen_bits():
    bench = Bench()
    assert reported(bench, lambda b: b.step(packet=(TARGET, 0xAB1234))) == (0, 0)
    assert bench.filter.target_shadow == 0x1234


@pytest.mark.parametrize("state, opcode", [
    ("gap", FRAME_END),
    ("open", FRAME_START),
    ("closing", FRAME_START),
    ("closing", FRAME_END),
    ("drain", FRAME_START),
    ("drain", FRAME_END),
])
def test_bit3_frame_packet_wrong_state(state, opcode):
    bench = Bench()
    if state != "gap":
        bench.frame_start()
    if state in ("closing", "drain"):
        end = bench.frame_end()
        bench.run_to(end + (2 if state == "closing" else 9))
    assert bench.filter.frame_state() == state
    before = (bench.filter.frame_open, bench.filter.frame_end)

    def packet(bench):
        bench.step(packet=(opcode, 0))
        assert (bench.filter.frame_open, bench.filter.frame_end) == before

    assert reported(bench, packet) == (0, 8)


# FRAME PERIODS

def test_report_from_two_cycles_after_start_and_held_for_the_period():
    bench = Bench()
    bench.idle(4)
    bench.step({2: (1, 0, 0)})
    bench.idle(5)
    first = bench.close_period()
    bench.step({2: (1, 0, 0)}, (WINDOW, 2))
    bench.idle(40)
    second = bench.close_period()
    bench.idle(5)
    assert changes(bench) == [(first + 2, 2), (second + 2, 8)]


@pytest.mark.parametrize("offset, reports", [
    (-3, (2, 0)),
    (-1, (2, 0)),
    (0, (2, 0)),
    (1, (0, 8)),
    (2, (0, 8)),
])
def test_errors_near_start_belong_to_one_period(offset, reports):
    # Events in the gap and the start cycle set flag 1, a window packet
    # inside the frame sets flag 3.
    bench = Bench()
    bench.idle(5)
    start = bench.cycle + max(0, -offset)
    while bench.cycle < start:
        bench.step({4: (1, 0, 0)} if bench.cycle == start + offset else None)
    bench.frame_start({4: (1, 0, 0)} if offset == 0 else None)
    while bench.cycle <= start + 3:
        bench.step(packet=(WINDOW, 70) if bench.cycle == start + offset else None)
    following = bench.close_period()
    bench.idle(2)
    assert (bench.error(start + 1), bench.error(start + 2)) == (0, reports[0])
    assert bench.error(following + 1) == reports[0]
    assert bench.error(following + 2) == reports[1]


def test_consecutive_periods_report_only_their_own_flags():
    bench = Bench()
    bench.step(packet=(WINDOW, 1))
    first = bench.close_period({1: (1, 0, 0)})
    bench.step({6: (3, 0, 500)})
    bench.idle(3)
    bench.step({6: (3, 1, 400)})
    second = bench.close_period()
    bench.idle(20)
    third = bench.close_period()
    bench.idle(5)
    assert changes(bench) == [(first + 2, 0xA), (second + 2, 0x4), (third + 2, 0)]


def test_dropped_start_ends_no_period():
    bench = Bench()
    bench.step(packet=(WINDOW, 90))
    bench.frame_start()
    end = bench.frame_end()
    bench.run_to(end + 40)
    bench.frame_start()
    bench.run_to(end + 2095)
    bench.frame_start()
    bench.frame_start()
    bench.idle(3)
    assert bench.filter.frame_state() == "open"
    assert changes(bench) == [(3, 8), (end + 2098, 1)]


@pytest.mark.parametrize("state", ["open", "closing", "drain"])
def test_ignored_start_ends_no_period(state):
    bench = Bench()
    bench.frame_start({7: (1, 0, 0)})
    bench.idle(3)
    if state != "open":
        end = bench.frame_end()
        bench.run_to(end + (3 if state == "closing" else 15))
    assert bench.filter.frame_state() == state
    ignored = bench.cycle
    bench.frame_start()
    bench.idle(3)
    last = bench.close_period()
    assert changes(bench) == [(2, 2), (last + 2, 8)]
    assert ignored < last


def test_reset_clears_gathered_and_reported():
    bench = Bench()
    bench.frame_start({1: (0, 0, 0)})
    bench.step({1: (0, 0, 100)})
    bench.idle(3)
    bench.step({1: (0, 0, 10)}, (WINDOW, 1))
    bench.idle(2)
    assert (bench.trace[-1]["stat_error"], bench.filter.gathered) == (2, 0xC)
    bench.filter.reset()
    bench.trace = []
    bench.idle(3)
    bench.step({5: (0, 0, 0)})
    bench.idle(3)
    start = bench.close_period()
    bench.idle(3)
    assert changes(bench) == [(start + 2, 2)]


def test_words_dropped_at_initialization_reported_by_first_start():
    bench = Bench()
    bench.filter.reset()
    bench.filter.dropped_words()
    bench.idle(10)
    first = bench.close_period()
    bench.idle(10)
    second = bench.close_period()
    bench.idle(2)
    assert changes(bench) == [(first + 2, 1), (second + 2, 0)]


def test_every_error_reported_in_exactly_one_period():
    generator = random.Random(7)
    bench = Bench()
    raised = []
    starts = []
    times = [0] * LANES
    for _ in range(20):
        for _ in range(generator.randrange(1, 8)):
            state = bench.filter.frame_state()
            cycle = bench.cycle
            events = {}
            for lane in range(1, LANES):
                if generator.random() < 0.2:
                    times[lane] += generator.randrange(0, 4)
                    late = generator.random() < 0.05
                    events[lane] = (generator.randrange(8), generator.randrange(16), 0 if late else times[lane])
            packet = None
            if generator.random() < 0.4:
                packet = generator.choice([(FRAME_START, 0), (FRAME_START, 0), (FRAME_END, 0), (WINDOW, 40), (WINDOW, 90)])
            bench.step(events, packet)
            raised.append(bench.filter.word_errors)
            if state == "gap" and packet == (FRAME_START, 0):
                starts.append(cycle)
        if bench.filter.frame_state() == "open" and generator.random() < 0.5:
            bench.frame_end()
            raised.append(bench.filter.word_errors)
        while bench.filter.frame_state() not in ("gap", "open"):
            bench.step({3: (1, 0, 0)} if generator.random() < 0.01 else None)
            raised.append(bench.filter.word_errors)
    bench.idle(2)
    assert len(starts) >= 6

    expected = [0] * (starts[0] + 2)
    bounds = [-1] + starts
    for index, start in enumerate(starts):
        flags = 0
        for cycle in range(bounds[index] + 1, start + 1):
            flags |= raised[cycle]
        following = starts[index + 1] + 2 if index + 1 < len(starts) else len(bench.trace)
        expected += [flags] * (following - start - 2)
    assert [out["stat_error"] for out in bench.trace] == expected
    assert any(expected)
