#!/usr/bin/env python3
"""Start positions that one packer lane reaches, over every lane sequence the restuffer can send."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import posm_model as m

LANES = m.LANES
RESERVE = m.RESERVE
EXTRA = m.FLAG_EXTRA
PAYLOAD_LANES = m.MIN_FRAME - 4


# FRAME STATES AT A LANE BOUNDARY
# A frame counts its lanes up to PAYLOAD_LANES, since a regenerated FCS needs MIN_FRAME bytes and
# every byte takes at least one lane. The FCS state holds the FCS bytes sent and whether the escape
# lane of the next one has been sent.
IDLE = ("idle",)


def in_frame(lanes):
    return ("frame", min(lanes, PAYLOAD_LANES))


def in_fcs(done, escape):
    return ("fcs", done, escape)


STATES = [IDLE] + [in_frame(lanes) for lanes in range(1, PAYLOAD_LANES + 1)] \
    + [in_fcs(done, escape) for done in range(5) for escape in (False, True) if not (done == 4 and escape)]


# LANE MOVES
# Each move is (bytes, flag, droppable, next state). A frame lane sends one or two bytes, since an
# injection may add an escape. Only the escape lane of an FCS byte can send nothing, and only in a
# frame that ends at the flag after its four FCS bytes. A flag after a flag is taken both as
# droppable and as kept, which covers the destuffer's rule.
def moves(state):
    if state[0] == "fcs":
        _, done, escape = state
        if escape:
            return [(1, False, False, in_fcs(done + 1, False))]
        if done == 4:
            return [(1, True, False, IDLE)]
        return [(count, False, False, in_fcs(done + 1, False)) for count in (1, 2)] \
            + [(count, False, False, in_fcs(done, True)) for count in (0, 1)]
    result = [(1, True, False, IDLE)]
    if state == IDLE:
        result.append((1, True, True, IDLE))
        result += [(count, False, False, in_frame(1)) for count in (1, 2)]
    else:
        result += [(count, False, False, in_frame(state[1] + 1)) for count in (1, 2)]
        if state[1] >= PAYLOAD_LANES:
            result += moves(in_fcs(0, False))
    return result


# WORD CLASSES
# A word is reduced to what the packer needs: its end state, its byte, flag and droppable counts,
# the same counts for the lanes ahead of the chosen lane, and the chosen lane's own move.
def words(start, lane):
    partial = {(start, 0, 0, 0, None)}
    for index in range(LANES):
        following = set()
        for state, count, flags, drops, ahead in partial:
            for lane_count, flag, drop, after in moves(state):
                mark = (count, flags, drops, lane_count, flag, drop) if index == lane else ahead
                following.add((after, count + lane_count, flags + flag, drops + drop, mark))
        partial = following
    return {(state, count, flags, drops) + ahead for state, count, flags, drops, ahead in partial}


def place(backlog, word):
    """Backlog after the word, the lane's start and bytes, and the RTL's widened start of the lane."""
    _, count, flags, drops, count_ahead, flags_ahead, drops_ahead, lane_count, flag, drop = word
    following, change = m.backlog_next(backlog, count, flags, drops)
    start = backlog + count_ahead
    sent = lane_count
    if change > 0:
        start -= min(change, drops_ahead)
        if drop and change > drops_ahead:
            sent = 0
    elif change < 0:
        start += min(-change, EXTRA * flags_ahead)
        if flag:
            sent += max(0, min(EXTRA, -change - EXTRA * flags_ahead))
    widened = backlog + count_ahead + EXTRA * flags_ahead
    return following, start, sent, widened


# SEARCH
# Every state starts from a core reset with the backlog at the reserve. Words that would take the
# backlog above the bound are left out, because the injector accepts no word that does.
def walk(lane, bound, visit):
    """Call visit(backlog, state, word, placed) for every reachable word; return the state count."""
    classes = {state: words(state, lane) for state in STATES}
    seen = {(RESERVE, state) for state in STATES}
    queue = list(seen)
    while queue:
        backlog, state = queue.pop()
        for word in classes[state]:
            placed = place(backlog, word)
            following = placed[0]
            if following < 0:
                raise m.ModelError("packer underrun after backlog %d in state %s" % (backlog, state))
            if following > bound:
                continue
            visit(backlog, state, word, placed)
            if (following, word[0]) not in seen:
                seen.add((following, word[0]))
                queue.append((following, word[0]))
    return len(seen)


def search(lane, bound):
    starts = {}
    lowest = {"widened": None, "backlog": RESERVE}

    def visit(backlog, state, word, placed):
        following, start, sent, widened = placed
        if sent:
            starts.setdefault(start, (backlog, state, word))
            if lowest["widened"] is None or widened < lowest["widened"]:
                lowest["widened"] = widened
        lowest["backlog"] = min(lowest["backlog"], following)

    states = walk(lane, bound, visit)
    return starts, lowest["widened"], lowest["backlog"], states

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lanes", nargs="*", type=int, default=[10])
    parser.add_argument("--position", type=int, default=7)
    parser.add_argument("--bound", type=int, default=m.BOUND)
    args = parser.parse_args()
    status = 0
    for lane in args.lanes:
        starts, lowest_widened, lowest_backlog, states = search(lane, args.bound)
        found = args.position in starts
        print("lane %d: %d states, lowest backlog %d, starts %d to %d, lowest widened start %d, position %d %s"
              % (lane, states, lowest_backlog, min(starts), max(starts), lowest_widened, args.position,
                 "reached from %s" % (starts[args.position],) if found else "never reached"))
        status |= found
    return status


if __name__ == "__main__":
    sys.exit(main())
