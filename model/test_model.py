#!/usr/bin/env python3
"""Self-checks of the reference model. Run with python3; --wrong feeds a corrupted frame."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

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


def main():
    wrong = "--wrong" in sys.argv
    tests = [test_crc_residue, test_regen_delta, test_round_trip, test_latency, test_backlog_step]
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
