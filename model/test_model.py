#!/usr/bin/env python3
"""Self-checks of the reference model. Run with python3; --wrong feeds a corrupted frame."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import posm_model as m
from posm_model import FLAG, LANES


def crc_shift(register, data):
    for byte in data:
        register ^= byte
        for _ in range(8):
            register = (register >> 1) ^ (0xEDB88320 if register & 1 else 0)
    return register


def invert(columns):
    """Inverse of a 32 x 32 GF(2) matrix given by the images of the unit vectors."""
    rows = [(columns[bit], 1 << bit) for bit in range(32)]
    inverse = [0] * 32
    basis = {}
    for image, source in rows:
        for pivot in sorted(basis, reverse=True):
            if image >> pivot & 1:
                image ^= basis[pivot][0]
                source ^= basis[pivot][1]
        if image == 0:
            raise AssertionError("singular map")
        basis[image.bit_length() - 1] = (image, source)
    for pivot in sorted(basis):
        image, source = basis[pivot]
        for other in sorted(basis):
            if other > pivot and basis[other][0] >> pivot & 1:
                basis[other] = (basis[other][0] ^ image, basis[other][1] ^ source)
    for bit in range(32):
        image, source = basis[bit]
        while image != 1 << bit:
            low = (image & -image).bit_length() - 1
            if low == bit:
                low = (image & ~(1 << bit)).bit_length() - 1
            image ^= basis[low][0]
            source ^= basis[low][1]
        inverse[bit] = source
    return lambda value: _apply(inverse, value)


def _apply(columns, value):
    result = 0
    for bit in range(32):
        if value >> bit & 1:
            result ^= columns[bit]
    return result


# CRC RESIDUE
def test_crc_residue(wrong=False):
    assert m.binascii.crc32(b"123456789") == 0xCBF43926
    rng = random.Random(1)
    for length in range(1, 200):
        frame = m.with_fcs([rng.randrange(256) for _ in range(length)])
        if wrong and length == 100:
            frame[10] ^= 0x04
        assert m.crc_register(frame) == m.CRC_GOOD, "residue of a %d-byte frame is %08x" % (
            length, m.crc_register(frame))
        assert crc_shift(0xFFFFFFFF, frame) == m.CRC_GOOD


# REGEN BY THE FCS DELTA
def test_regen_delta():
    columns = []
    for bit in range(32):
        columns.append(crc_shift(0, (1 << bit).to_bytes(4, "little")))
    linv = invert(columns)
    rng = random.Random(2)
    for _ in range(200):
        payload = [rng.randrange(256) for _ in range(rng.randint(8, 80))]
        frame = m.with_fcs(payload)
        masks = {rng.randrange(len(payload)): rng.randrange(1, 256) for _ in range(3)}
        masked = [value ^ masks.get(index, 0) for index, value in enumerate(frame)]
        register = m.crc_register(masked)
        old = int.from_bytes(bytes(masked[-4:]), "little")
        new = old ^ linv(register ^ m.CRC_GOOD)
        assert list(new.to_bytes(4, "little")) == m.fcs_bytes(masked[:-4])


# DESTUFFING ROUND TRIP
def test_round_trip():
    rng = random.Random(3)
    frames = []
    wire = [0x11, 0x7D, FLAG]
    for _ in range(60):
        data = [rng.choice([FLAG, m.ESC, rng.randrange(256)]) for _ in range(rng.randint(1, 60))]
        frames.append(data)
        wire += m.stuff(data) + [FLAG] * rng.randint(1, 3)
    assert [data for _, data in m.destuff_stream(wire)] == frames
    wire += [FLAG] * (-len(wire) % LANES)
    rx = [(1, m.word_to_int(wire[index:index + LANES])) for index in range(0, len(wire), LANES)]
    rx += [(0, 0)] * 30
    tile = m.Tile()
    tile.run(rx, [False] * len(rx), list(range(len(rx))))
    assert [frame.data for frame in tile.frames] == frames
    counts = tile.counters_final()
    assert counts["RUNTS"] == sum(1 for data in frames if len(data) < m.MIN_FRAME)
    assert counts["BYTES"] == sum(len(data) for data in frames)


# LATENCY
def test_latency():
    rng = random.Random(4)
    words = [[rng.choice([0x21, 0x22, 0x23]) for _ in range(LANES)] for _ in range(50)]
    words[0][0] = FLAG
    rx = [(1, m.word_to_int(word)) for word in words] + [(0, 0)] * 30
    rx.insert(20, (0, 0))
    tile = m.Tile()
    tx = tile.run(rx, [False] * len(rx), list(range(len(rx))))
    out = []
    for valid, data in tx:
        out += m.int_to_word(data) if valid else []
    assert tx[m.TILE_LATENCY - 1] == (0, 0) and tx[m.TILE_LATENCY][0] == 1
    assert out[:m.RESERVE] == [FLAG] * m.RESERVE
    # the last reserve bytes stay in the packer until the next valid word
    assert out[m.RESERVE:] == [byte for word in words for byte in word][:len(out) - m.RESERVE]
    # lane 11 behind the reserve leaves one word later, one more across the gap
    assert max(tile.latencies) == m.TILE_LATENCY + 1 + 1
    assert m.TILE_LATENCY + m.TOP_EXTRA + (11 + m.BOUND) // LANES + 1 == 24


# PACKER BACKLOG STEP
def test_backlog_step():
    assert m.backlog_next(4, 12, 0, 0) == (4, 0)
    assert m.backlog_next(4, 15, 1, 2) == (5, 2)
    assert m.backlog_next(4, 11, 1, 0) == (4, -1)
    assert m.backlog_next(12, 12, 3, 3) == (9, 3)
    assert m.backlog_next(0, 12, 1, 0) == (4, -4)
    assert m.backlog_next(0, 8, 1, 0) == (0, -4)
    assert m.backlog_next(0, 8, 2, 0) == (4, -8)
    assert m.flag_extras([2, 5, 9], -6) == {2: 4, 5: 2}


# REPEATED RECOVERED FRAMES
def run_tile(case, port):
    """Runs one port of a generated case through a lone tile. Returns (tile, error)."""
    rx = case.ports[port].cycles() + [(0, 0)] * 30
    writes = [(0, address & 0xFFF, value) for op, address, value, _ in case.before
              if op == gen_cases.OP_WRITE and address >> 12 == port]
    writes += [(0, offset, value) for tile, offset, value in case.late_writes if tile == port]
    tile = m.Tile()
    try:
        tile.run(rx, [False] * len(rx), list(range(len(rx))), writes=writes)
    except m.ModelError as error:
        return tile, str(error)
    return tile, None


def part_lows(case, port, tile, error):
    """Lowest backlog of each frame's run on the port, the failing word included."""
    parts = case.repeat_parts[port]
    failed = int(error.split()[-1]) if error and error.startswith("packer underrun") else None
    lows = []
    for number, (shrinks, length, start) in enumerate(parts):
        end = parts[number + 1][2] if number + 1 < len(parts) else len(tile.backlogs)
        values = [value for value in tile.backlogs[start:end] if value is not None]
        if failed is not None and start <= failed < end:
            values.append(tile.min_backlog)
        lows.append((shrinks, min(values) if values else None))
    return lows


def test_repeat_traffic():
    # The first packer rule, one extra flag per FLAG lane, must underrun on the four-shrink frames
    # of port 0 and only there.
    case = gen_cases.CASES["repeat"]()
    results = {}
    try:
        for extra in (1, m.RESERVE):
            m.FLAG_EXTRA = extra
            tile, error = run_tile(case, 0)
            results[extra] = part_lows(case, 0, tile, error), error
            lows = ", ".join("%s for %d shrinks" % (low, shrinks) for shrinks, low in results[extra][0])
            print("  repeat port 0, up to %d extra flags per FLAG lane: min backlog %s, %s"
                  % (extra, lows, error or "no underrun"))
    finally:
        m.FLAG_EXTRA = m.RESERVE
    lows, error = results[1]
    assert error and error.startswith("packer underrun"), "repeat passes with the old clamp"
    assert lows[0][1] >= 0 and lows[1][1] < 0, "the old clamp fails outside the four-shrink frames"
    lows, error = results[m.RESERVE]
    assert error is None and min(low for _, low in lows) >= 0, "repeat with the new clamp: %s" % error


# INJECTOR BOUND
def test_bound_rule():
    # Frame A of the bound case opens after idle flags, which drop its reserve when G takes it at
    # the first candidate. A's four FCS escapes then leave the backlog above the bound.
    case = gen_cases.CASES["bound"]()
    results = {}
    try:
        for at_close in (False, True):
            m.RESERVE_AT_CLOSE = at_close
            results[at_close] = run_tile(case, 0)
    finally:
        m.RESERVE_AT_CLOSE = True
    worst = results[False][0].bound_excess[1]
    for at_close, (tile, error) in results.items():
        excess, cycle = tile.bound_excess
        print("  bound port 0, reserve in G from %s: b %d and b_bound %d in cycle %d, largest b - b_bound %d "
              "(cycle %d), max backlog %d, latency %d, %s"
              % ("the closing flag" if at_close else "the first candidate", tile.backlogs[worst],
                 tile.bounds[worst], worst, excess, cycle, tile.max_backlog,
                 max(tile.latencies) + m.TOP_EXTRA, error or "no error"))
    old, new = results[False][0], results[True][0]
    assert old.bound_excess[0] > 0 and max(old.latencies) + m.TOP_EXTRA > 24, "the first rule holds"
    assert results[True][1] is None and new.bound_excess[0] <= 0 and new.max_backlog <= m.BOUND
    assert max(new.latencies) + m.TOP_EXTRA <= 24
    assert gen_cases.gap_pattern_ok(case.ports[0].cycles())


# LATE RECOVERY CANDIDATE
def late_candidate_run(rng, offset_from_end):
    """A frame whose FCS fills lanes 9 to 11 and lane 0 of the next word, hit by one recovery
    slot at the given FCS byte. Returns (tile, wire frame, frames received at egress)."""
    while True:
        data = m.with_fcs([rng.choice(gen_cases.PLAIN) for _ in range(30)])
        if all(value in gen_cases.PLAIN and value ^ 0x01 in gen_cases.PLAIN for value in data[-4:]):
            break
    port = gen_cases.Port()
    port.flags(2 * LANES)
    port.pad_to_lane((9 - (len(data) - 4)) % LANES)
    port.frame(data[:-4])
    port.flags(4 * LANES)
    rx = port.cycles() + [(0, 0)] * 30
    writes = [(0, 0x100, gen_cases.slot_cfg(m.INJ_FLIP, 1)), (0, 0x108, len(data) - offset_from_end),
              (0, 0x10C, 0x01)]
    tile = m.Tile()
    tile.run(rx, [False] * len(rx), list(range(len(rx))), writes=writes)
    egress = []
    for valid, word in tile.tx:
        egress += m.int_to_word(word) if valid else []
    return tile, data, [frame for kind, frame in m.destuff_stream(egress)]


def test_late_candidate():
    rng = random.Random(6)

    # hit on the first FCS byte, in the word that decides
    tile, data, received = late_candidate_run(rng, 4)
    frame = tile.frames[0]
    assert frame.replace and tile.regen_late == 0
    assert len(received) == 1 and m.frame_good(received[0]) and received[0][:-4] == data[:-4]

    # hit on the last FCS byte, one word after the decision
    tile, data, received = late_candidate_run(rng, 1)
    frame = tile.frames[0]
    assert frame.recovery and frame.new_fcs is not None and not frame.replace and tile.regen_late == 1
    assert received == [data[:-1] + [data[-1] ^ 0x01]]
    print("  first recovery hit on FCS byte 3 after bytes 0 to 2 passed: FCS kept, REGEN_LATE %d"
          % tile.regen_late)


def main():
    wrong = "--wrong" in sys.argv
    tests = [test_crc_residue, test_regen_delta, test_round_trip, test_latency, test_backlog_step,
             test_repeat_traffic, test_bound_rule, test_late_candidate]
    failed = 0
    for test in tests:
        try:
            if test is test_crc_residue:
                test(wrong)
            else:
                test()
            print("PASS", test.__name__)
        except AssertionError as error:
            failed += 1
            print("FAIL", test.__name__, error)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
