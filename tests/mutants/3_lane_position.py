#!/usr/bin/env python3
"""Lowest position that the packer's RTL gives one lane, dropped and expanded lanes included."""

import argparse
import importlib.util
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("lane_start", os.path.join(here, "2_lane_start.py"))
lane_start = importlib.util.module_from_spec(spec)
spec.loader.exec_module(lane_start)
m = lane_start.m


# RTL POSITION
# The packer's RTL sets position = min(high, max(low, limit)), with low = backlog + kept, high =
# backlog + widened and limit = 16 less the bytes from the lane on. It is taken for every lane, as
# a dropped lane keeps its position and the scatter compares it all the same.
def rtl_position(backlog, word):
    _, count, _, _, count_ahead, flags_ahead, drops_ahead, _, _, _ = word
    low = backlog + count_ahead - drops_ahead
    high = backlog + count_ahead + m.FLAG_EXTRA * flags_ahead
    limit = 16 - (count - count_ahead)
    return min(high, max(low, limit))


def search(lane, bound):
    lowest = []

    def visit(backlog, state, word, placed):
        position = rtl_position(backlog, word)
        if not lowest or position < lowest[0][0]:
            lowest[:] = [(position, backlog, state, word)]

    states = lane_start.walk(lane, bound, visit)
    return lowest[0], states

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lanes", nargs="*", type=int, default=[8])
    parser.add_argument("--below", type=int, default=2)
    parser.add_argument("--bound", type=int, default=m.BOUND)
    args = parser.parse_args()
    status = 0
    for lane in args.lanes:
        lowest, states = search(lane, args.bound)
        low = lowest[0] < args.below
        print("lane %d: %d states, lowest position %d from %s, %s %d"
              % (lane, states, lowest[0], lowest[1:], "below" if low else "never below", args.below))
        status |= low
    return status


if __name__ == "__main__":
    sys.exit(main())
