import pytest

from model.tests.bench import TARGET, WINDOW, Bench

PAIR_LANE = 4
PAIR_CLUSTER = 200


def swept_bench():
    """A bench after one empty frame, so every cluster has order 2."""
    bench = Bench()
    bench.frame_start()
    bench.finish_frame()
    return bench


def traffic(cycle):
    """Events on every lane but the pair lane."""
    return {lane: (lane * 10 + cycle % 7, cycle % 16, 2000 + cycle) for lane in range(8) if lane != PAIR_LANE}


def pair_completes(bench, gap):
    """Two events of the pair cluster gap LSB apart in a new frame; True when they form a group."""
    bench.frame_start()
    first = bench.cycle
    bench.step({PAIR_LANE: (PAIR_CLUSTER, 0, 1000)})
    bench.step({PAIR_LANE: (PAIR_CLUSTER, 1, 1000 + gap)})
    bench.idle(10)
    completed = bench.trace[first + 11]["hist_valid"][PAIR_LANE] == 1
    bench.finish_frame()
    return completed


def test_ready_low_for_sweep_only():
    bench = Bench()
    assert bench.step()["tdc_ready"] == 1
    bench.frame_start()
    end = bench.finish_frame()
    bench.step()
    ready = [out["tdc_ready"] for out in bench.trace]
    assert all(ready[:end + 16])
    assert not any(ready[end + 16:end + 2096])
    assert ready[end + 2096] == 1
    assert len(ready) == end + 2097


def test_frame_start_obeyed_from_first_gap_cycle():
    bench = Bench()
    bench.frame_start()
    end = bench.frame_end()
    bench.run_to(end + 2095)
    bench.frame_start()
    bench.frame_start()
    bench.idle(2)
    assert bench.filter.frame_state() == "open"
    assert bench.error(end + 2097) == 0
    assert bench.error(end + 2098) == 1


@pytest.mark.parametrize("offset", [0, 1, 2, 3])
def test_events_after_frame_end_belong_to_frame(offset):
    bench = swept_bench()
    bench.frame_start()
    bench.step({2: (17, 0, 3000)})
    end = bench.cycle
    if offset == 0:
        bench.frame_end({2: (17, 5, 3004)})
    else:
        bench.frame_end()
        bench.run_to(end + offset)
        bench.step({2: (17, 5, 3004)})
    bench.run_to(end + 20)
    out = bench.trace[end + offset + 10]
    assert (out["hist_valid"][2], out["hist_cluster"][2], out["hist_time"][2], out["hist_count"][2]) == (1, 17, 3000, 2)
    assert bench.error_free()


def test_event_after_closing_dropped():
    bench = swept_bench()
    bench.frame_start()
    bench.step({2: (17, 0, 3000)})
    end = bench.frame_end()
    bench.run_to(end + 4)
    bench.step({2: (17, 5, 3004)})
    bench.run_to(end + 20)
    assert not any(out["hist_valid"][2] for out in bench.trace[end:])
    start = bench.close_period()
    assert (bench.error(start + 1), bench.error(start + 2)) == (0, 2)


def test_frame_start_cycle_is_outside_frame():
    bench = swept_bench()
    start = bench.cycle
    bench.frame_start({1: (3, 0, 10)})
    bench.step({1: (3, 1, 12)})
    bench.idle(12)
    assert not any(out["hist_valid"][1] for out in bench.trace[start:])
    assert bench.error(start + 1) == 0
    assert bench.error(start + 2) == 2


@pytest.mark.parametrize("busy", [False, True])
@pytest.mark.parametrize("offset, counts", [(12, True), (13, True), (14, False), (15, False)])
def test_window_packet_deadline(offset, counts, busy):
    bench = swept_bench()
    bench.frame_start()
    end = bench.frame_end()
    for cycle in range(end + 1, end + 16):
        events = traffic(cycle) if busy else {}
        packet = (WINDOW, 40) if cycle == end + offset else None
        bench.run_to(cycle)
        bench.step(events, packet)
    bench.run_to(end + 2096)

    assert bench.filter.window_active == (40 if counts else 16)
    assert pair_completes(bench, 30) == counts
    assert pair_completes(bench, 30) is True


@pytest.mark.parametrize("busy", [False, True])
@pytest.mark.parametrize("offset, counts", [(13, True), (14, False)])
def test_target_packet_deadline(offset, counts, busy):
    # B = 100 at w = 16 gives p2 = 2500 and p3 = 244, so order 2 needs Tc >= 2500
    bench = Bench()
    bench.frame_start()
    for index in range(100):
        bench.step({PAIR_LANE: (PAIR_CLUSTER, index % 16, 40 * index)})
    end = bench.frame_end()
    for cycle in range(end + 1, end + 16):
        events = traffic(cycle) if busy else {}
        packet = (TARGET, 2560) if cycle == end + offset else None
        bench.run_to(cycle)
        bench.step(events, packet)
    bench.run_to(end + 2096)

    assert bench.filter.orders(PAIR_LANE)[PAIR_CLUSTER] == (2 if counts else 3)
    assert pair_completes(bench, 5) == counts


def test_window_change_waits_for_drain():
    bench = Bench()
    bench.frame_start()
    bench.step(packet=(WINDOW, 64))
    bench.finish_frame()
    bench.frame_start()
    bench.step(packet=(WINDOW, 4))
    bench.step({1: (50, 0, 9000)})
    end = bench.frame_end()
    bench.run_to(end + 3)
    bench.step({1: (50, 1, 9050)})
    bench.run_to(end + 20)
    out = bench.trace[end + 13]
    assert (out["hist_valid"][1], out["hist_time"][1]) == (1, 9000)
    bench.run_to(end + 2096)
    assert bench.filter.window_active == 4


def test_frame_clears_last_released_and_history():
    bench = Bench()
    bench.frame_start()
    bench.step({2: (11, 3, 16200)})
    bench.finish_frame()

    # a repeat candidate across the boundary opens a group instead
    bench.frame_start()
    first = bench.cycle
    bench.step({2: (11, 3, 16205)})
    bench.step({2: (11, 4, 16210)})
    bench.idle(12)
    assert bench.trace[first + 11]["hist_valid"][2] == 1
    assert bench.trace[first + 11]["hist_time"][2] == 16205
    bench.finish_frame()

    # timestamps restart low
    bench.frame_start()
    bench.step({2: (11, 3, 3)})
    bench.idle(12)
    assert bench.error_free()
    assert bench.filter.processed[2][-1]["time"] == 3
