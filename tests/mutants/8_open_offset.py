#!/usr/bin/env python3
"""Offsets that a data lane of the open segment can have, over every byte pattern of the lanes ahead."""

import argparse
import itertools
import sys

FLAG, ESC, PLAIN = "flag", "esc", "plain"


# DESTUFFER CLASSES
# Same escape rule as the destuffer: a lane is an active escape when it ends an odd run of 7D
# bytes, counting the carried escape for a run from lane 0, and the lane after it is escaped.
def classes(lanes, carry):
    escape = [byte == ESC for byte in lanes]
    active = []
    for index in range(len(lanes)):
        run_start = index
        while run_start > 0 and escape[run_start - 1] and escape[index]:
            run_start -= 1
        length = index - run_start + 1 if escape[index] else 0
        if run_start == 0 and carry and escape[index]:
            length += 1
        active.append(length % 2 == 1)
    escaped = [carry] + active[:-1]
    result = []
    for byte, is_escaped, is_active in zip(lanes, escaped, active):
        if byte == FLAG:
            result.append("flag")
        elif is_escaped:
            result.append("edata")
        elif is_active:
            result.append("esc")
        else:
            result.append("data")
    return result


def lowest_offset(lane):
    lowest = None
    for carry in (False, True):
        for lanes in itertools.product((FLAG, ESC, PLAIN), repeat=lane + 1):
            kinds = classes(list(lanes), carry)
            if "flag" in kinds[:lane] or kinds[lane] not in ("data", "edata"):
                continue
            offset = sum(kind in ("data", "edata") for kind in kinds[:lane])
            if lowest is None or offset < lowest[0]:
                lowest = (offset, carry, lanes)
    return lowest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lanes", nargs="*", type=int, default=[8])
    parser.add_argument("--offset", type=int, default=2)
    args = parser.parse_args()
    status = 0
    for lane in args.lanes:
        offset, carry, pattern = lowest_offset(lane)
        found = offset <= args.offset
        print("lane %d: lowest open offset %d (carry %d, lanes %s), offset %d %s"
              % (lane, offset, carry, " ".join(pattern), args.offset, "reached" if found else "never reached"))
        status |= found
    return status


if __name__ == "__main__":
    sys.exit(main())
