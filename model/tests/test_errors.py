import pytest

from model.tests.bench import FRAME_END, FRAME_START, TARGET, WINDOW, Bench


def flag_after(bench, action):
    """Run one action in the current cycle; return (cycle, flags in a+1, flags in a+2)."""
    cycle = bench.cycle
    action(bench)
    bench.idle(3)
    return bench.error(cycle + 1), bench.error(cycle + 2)


def in_sweep(bench):
    bench.frame_start()
    end = bench.frame_end()
    bench.run_to(end + 16)


def test_bit0_event_while_not_ready():
    bench = Bench()
    in_sweep(bench)
    assert flag_after(bench, lambda b: b.step({5: (1, 0, 0)})) == (0, 1)


def test_bit0_packet_while_not_ready():
    bench = Bench()
    in_sweep(bench)
    assert flag_after(bench, lambda b: b.step(packet=(WINDOW, 100))) == (0, 1)
    assert bench.filter.window_shadow == 16


def test_bit0_ignores_invalid_lanes():
    bench = Bench()
    in_sweep(bench)
    bench.filter.step([0] * 8, [1] * 8, [1] * 8, [1] * 8, 1)
    bench.idle(3)
    assert bench.trace[-1]["stat_error"] == 0


@pytest.mark.parametrize("state", ["gap", "start cycle", "drain"])
def test_bit1_event_outside_frame(state):
    bench = Bench()
    if state == "gap":
        assert flag_after(bench, lambda b: b.step({3: (1, 0, 0)})) == (0, 2)
    elif state == "start cycle":
        assert flag_after(bench, lambda b: b.frame_start({3: (1, 0, 0)})) == (0, 2)
    else:
        bench.frame_start()
        end = bench.frame_end()
        bench.run_to(end + 15)
        assert flag_after(bench, lambda b: b.step({0: (1, 0, 0)})) == (0, 2)


def test_bit2_late_event():
    bench = Bench()
    bench.frame_start()
    for cycle, time in enumerate((100, 90, 80, 70)):
        bench.step({7: (cycle, 0, time)})
    bench.idle(3)
    assert bench.trace[-1]["stat_error"] == 0
    assert flag_after(bench, lambda b: b.step({7: (9, 0, 99)})) == (0, 4)
    assert [item["time"] for item in bench.filter.processed[7]] == [70, 80, 90, 100]


def test_bit2_allows_three_cycles():
    bench = Bench()
    bench.frame_start()
    bench.step({7: (1, 0, 100)})
    bench.idle(2)
    bench.step({7: (1, 1, 50)})
    bench.idle(12)
    assert bench.trace[-1]["stat_error"] == 0


@pytest.mark.parametrize("window", [0, 3, 65, 127])
def test_bit3_window_out_of_range(window):
    bench = Bench()
    assert flag_after(bench, lambda b: b.step(packet=(WINDOW, window))) == (0, 8)
    assert bench.filter.window_shadow == 16


@pytest.mark.parametrize("window", [4, 64, 0x80 | 40])
def test_window_in_range_accepted(window):
    bench = Bench()
    assert flag_after(bench, lambda b: b.step(packet=(WINDOW, window))) == (0, 0)
    assert bench.filter.window_shadow == window & 0x7F


def test_target_takes_low_sixteen_bits():
    bench = Bench()
    assert flag_after(bench, lambda b: b.step(packet=(TARGET, 0xAB1234))) == (0, 0)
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
    assert flag_after(bench, lambda b: b.step(packet=(opcode, 0))) == (0, 8)
    assert (bench.filter.frame_open, bench.filter.frame_end) == before


def test_flags_sticky_and_cleared_by_reset():
    bench = Bench()
    bench.step({1: (0, 0, 0)}, (WINDOW, 1))
    bench.frame_start()
    bench.step({1: (0, 0, 100)})
    bench.idle(3)
    bench.step({1: (0, 0, 10)})
    in_sweep(bench)
    bench.step({1: (0, 0, 0)})
    bench.idle(100)
    assert bench.trace[-1]["stat_error"] == 0xF
    bench.filter.reset()
    assert bench.filter.step([0] * 8, [0] * 8, [0] * 8, [0] * 8, 0)["stat_error"] == 0
