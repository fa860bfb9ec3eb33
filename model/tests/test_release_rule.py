import itertools
from collections import deque

import pytest

from model.alnilam_cf import MAX_WAIT, REORDER_ENTRIES, Lane, PipelineError, simulate_lane

# We explore one lane through canonical states. Timestamps are relabelled to
# even ranks that keep their order, so a new event takes an odd rank, which
# covers every order it can have against the events that still matter. Idle
# cycles are explored until the lane is empty and holds no arrival of the last
# three cycles. More idle cycles leave the canonical state unchanged.


def canonical(lane, cycle):
    lane.is_late(cycle, 0)
    values = {t for t, _, _ in lane.incoming} | {t for t, _, _ in lane.waiting}
    values |= {t for _, t in lane.recent}
    if lane.old_max >= 0:
        values.add(lane.old_max)
    if lane.last_key is not None:
        values.add(lane.last_key[0])
    rank = {value: 2 * (index + 1) for index, value in enumerate(sorted(values))}
    return (
        tuple((rank[t], a - cycle) for t, a, _ in lane.incoming),
        tuple(sorted((rank[t], a - cycle) for t, a, _ in lane.waiting)),
        tuple((a - cycle, rank[t]) for a, t in lane.recent),
        rank.get(lane.old_max, -1),
        None if lane.last_key is None else rank[lane.last_key[0]],
    )


def build(state):
    incoming, waiting, recent, old_max, last = state
    lane = Lane(6)
    lane.incoming = [(t, a, None) for t, a in incoming]
    lane.waiting = [(t, a, None) for t, a in waiting]
    lane.recent = deque(recent)
    lane.old_max = old_max
    lane.last_key = None if last is None else (last, -(10**6))
    return lane


def quiescent(state):
    return not state[0] and not state[1] and not state[2]


def advance(state, rank=None):
    """One cycle with an optional arrival; return the next state, accepted flag and the cycle's bounds."""
    lane = build(state)
    lane.release(0)
    accepted = None
    if rank is not None:
        accepted = not lane.is_late(0, rank)
        if accepted:
            lane.accept(0, rank)
    return canonical(lane, 1), accepted, lane.max_occupancy, lane.max_wait


def new_ranks(state):
    top = max([t for t, _ in state[0] + state[1]] + [t for _, t in state[2]] + [state[3], state[4] or 0, 0])
    return range(1, top + 2, 2)


def explore(events):
    """Every pattern of the given number of events that the disorder bound allows."""
    memo = {}

    def search(state, remaining):
        key = (state, remaining)
        if key in memo:
            return memo[key]
        patterns, occupancy, wait = 0, 0, 0
        if remaining == 0:
            while not quiescent(state):
                state, _, cycle_occupancy, cycle_wait = advance(state)
                occupancy = max(occupancy, cycle_occupancy)
                wait = max(wait, cycle_wait)
            memo[key] = (1, occupancy, wait)
            return memo[key]
        options = [rank for rank in new_ranks(state) if rank > state[3]]
        moves = [advance(state, rank) for rank in options]
        if not quiescent(state):
            moves.append(advance(state))
        for next_state, accepted, cycle_occupancy, cycle_wait in moves:
            assert accepted in (None, True)
            count, later_occupancy, later_wait = search(next_state, remaining - (accepted is not None))
            patterns += count
            occupancy = max(occupancy, cycle_occupancy, later_occupancy)
            wait = max(wait, cycle_wait, later_wait)
        memo[key] = (patterns, occupancy, wait)
        return memo[key]

    empty = canonical(Lane(6), 0)
    patterns, occupancy, wait = search(empty, events)
    return patterns, occupancy, wait, len(memo)


def test_eight_event_patterns_within_bound():
    patterns, occupancy, wait, states = explore(8)
    print(f"{patterns} eight-event patterns, {states} lane states, occupancy {occupancy}, wait {wait}")
    assert patterns > 1_000_000
    assert occupancy == REORDER_ENTRIES
    assert wait == MAX_WAIT


def test_unbounded_streams_within_bound():
    # closure over every reachable lane state, so the bounds hold for streams of any length
    start = canonical(Lane(6), 0)
    seen = {start}
    frontier = [start]
    occupancy = wait = 0
    while frontier:
        state = frontier.pop()
        ranks = [rank for rank in new_ranks(state) if rank > state[3]]
        for rank in ranks + [None]:
            next_state, accepted, cycle_occupancy, cycle_wait = advance(state, rank)
            assert accepted in (None, True)
            occupancy = max(occupancy, cycle_occupancy)
            wait = max(wait, cycle_wait)
            if next_state not in seen:
                seen.add(next_state)
                frontier.append(next_state)
    print(f"{len(seen)} reachable lane states, occupancy {occupancy}, wait {wait}")
    assert occupancy == REORDER_ENTRIES
    assert wait == MAX_WAIT


def test_reversed_block_waits_six_cycles():
    result = simulate_lane([(0, 6), (1, 4), (2, 5), (3, 3)])
    assert result["accepted"] == [True] * 4
    assert [(cycle, time) for cycle, time, _ in result["releases"]] == [(5, 3), (6, 4), (7, 5), (8, 6)]
    assert result["max_occupancy"] == 4
    assert result["max_wait"] == 6


def violators(arrivals):
    return [
        any(a_before <= a - 4 and t_before > t for a_before, t_before in arrivals[:index])
        for index, (a, t) in enumerate(arrivals)
    ]


def check_late_rule(arrivals):
    result = simulate_lane(arrivals)
    expected = violators(arrivals)
    assert result["accepted"] == [not flag for flag in expected], arrivals
    kept = sorted((t, a) for (a, t), flag in zip(arrivals, expected) if not flag)
    assert [(time, a) for _, time, a in result["releases"]] == kept
    assert all(cycle - a <= 8 for cycle, _, a in result["releases"])
    return any(expected)


def test_late_rule_full_rate_all_orders():
    violating = 0
    for order in itertools.permutations(range(8)):
        violating += check_late_rule(list(enumerate(order)))
    print(f"{violating} of 40320 orders break the bound")
    assert 0 < violating < 40320


@pytest.mark.parametrize("idle", [1, 2])
def test_late_rule_with_idle_cycle(idle):
    for position in range(1, 7):
        for order in itertools.permutations(range(7)):
            cycles = [index + (idle if index >= position else 0) for index in range(7)]
            check_late_rule(list(zip(cycles, order)))


def test_late_event_forced_in_is_caught():
    lane = Lane(6)
    for cycle, time in ((0, 10), (1, 11), (2, 12), (3, 13)):
        lane.release(cycle)
        lane.accept(cycle, time)
    for cycle in range(4, 7):
        lane.release(cycle)
    lane.accept(6, 5)
    with pytest.raises(PipelineError):
        for cycle in range(7, 12):
            lane.release(cycle)
