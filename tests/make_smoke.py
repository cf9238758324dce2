#!/usr/bin/env python3
"""Write the hand-made smoke case (no injections) into tests/cases/smoke/."""

import pathlib
import random
import zlib

PORTS = 8
LANES = 12
TRAFFIC_CYCLES = 240
IDLE_CYCLES = 40
TOP_LATENCY = 22
PACK_RESERVE = 4
FLAG = 0x7E
ESCAPE = 0x7D

TOP = 0x8000
PORT_SOURCE = [0, 2, 1, 3, 5, 4, 7, 7]   # cross-connect select of each output port

OP_WRITE = 0
OP_READ = 1
OP_READ_ERROR = 2
OP_WAIT = 3
OP_WRITE_ERROR = 8
OP_END = 15


def stuff(data, extra_escapes=()):
    out = bytearray()
    for index, value in enumerate(data):
        if value in (FLAG, ESCAPE) or index in extra_escapes:
            out += bytes([ESCAPE, value ^ 0x20])
        else:
            out.append(value)
    return out


def make_frame(rng, length, good=True):
    payload = bytearray(rng.randrange(256) for _ in range(length - 4))
    for _ in range(rng.randrange(4)):
        payload[rng.randrange(len(payload))] = rng.choice((FLAG, ESCAPE))
    fcs = zlib.crc32(bytes(payload))
    if not good:
        fcs ^= 0x00010000
    return payload + fcs.to_bytes(4, "little")


class Counters:
    def __init__(self):
        self.frames = 0
        self.bytes = 0
        self.fcs_errors = 0
        self.aborts = 0
        self.runts = 0


def port_stream(port, rng):
    """Return the wire bytes of one port and the counters that its frames give."""
    counters = Counters()
    stream = bytearray()
    if port == 4:
        stream += bytes([0x11, 0x22, 0x33, 0x44, 0x55])    # hunted, belongs to no frame
    stream.append(FLAG)
    lengths = [rng.randrange(12, 80) for _ in range(12)]
    if port == 2:
        lengths[3] = 5
    if port == 0:
        lengths[1] = 12
    while lengths and len(stream) < (TRAFFIC_CYCLES - 20) * LANES:
        length = lengths.pop(0)
        good = not (port == 1 and len(lengths) == 8)
        frame = make_frame(rng, length, good)
        extra = {rng.randrange(length)} if port == 6 else set()
        stream += stuff(frame, extra)
        counters.bytes += length
        if length < 12:
            counters.runts += 1
        else:
            counters.frames += 1
            if not good:
                counters.fcs_errors += 1
        if port == 3 and len(lengths) == 6:
            partial = make_frame(rng, 20)[:9]
            stream.append(FLAG)
            stream += stuff(partial)
            stream += bytes([ESCAPE, FLAG])                 # abort
            counters.bytes += len(partial)
            counters.aborts += 1
        if port != 5:
            stream += bytes([FLAG] * rng.randrange(1, 4))
        else:
            stream.append(FLAG)                             # frames share one flag
    return stream, counters


def valid_pattern(port, rng):
    valid = [1] * TRAFFIC_CYCLES + [0] * IDLE_CYCLES
    if port == 6:
        for cycle in range(5, TRAFFIC_CYCLES, 8):
            valid[cycle] = 0
    if port == 7:
        cycle = 3
        while cycle < TRAFFIC_CYCLES:
            valid[cycle] = 0
            cycle += rng.randrange(8, 30)
    return valid


def word_hex(valid, data):
    value = 0
    for lane, byte in enumerate(data):
        value |= byte << (8 * lane)
    return f"{(valid << 96) | value:025x}"


def op_line(phase, op, address=0, data=0, mask=0):
    return f"{(phase << 92) | (op << 88) | (address << 72) | (data << 40) | (mask << 8):024x}"


def main():
    rng = random.Random(1662)
    cycles = TRAFFIC_CYCLES + IDLE_CYCLES
    words = []
    counters = []
    for port in range(PORTS):
        stream, count = port_stream(port, rng)
        valid = valid_pattern(port, rng)
        needed = sum(valid) * LANES
        assert len(stream) <= needed, f"port {port}: stream too long"
        stream += bytes([FLAG] * (needed - len(stream)))
        egress = bytes([FLAG] * PACK_RESERVE) + bytes(stream)
        ingress_words = []
        egress_words = []
        position = 0
        for cycle in range(cycles):
            if valid[cycle]:
                ingress_words.append((1, stream[position:position + LANES]))
                egress_words.append((1, egress[position:position + LANES]))
                position += LANES
            else:
                ingress_words.append((0, bytes(LANES)))
                egress_words.append((0, bytes(LANES)))
        words.append((ingress_words, egress_words))
        counters.append(count)

    directory = pathlib.Path(__file__).resolve().parent / "cases" / "smoke"
    directory.mkdir(parents=True, exist_ok=True)

    stim = []
    expect = []
    for cycle in range(cycles):
        stim.append("0" + "".join(word_hex(*words[port][0][cycle]) for port in reversed(range(PORTS))))
        fields = []
        for port in reversed(range(PORTS)):
            source = cycle - TOP_LATENCY
            if source < 0:
                fields.append(word_hex(0, bytes(LANES)))
            else:
                fields.append(word_hex(*words[PORT_SOURCE[port]][1][source]))
        expect.append("".join(fields))
    (directory / "stim.hex").write_text("\n".join(stim) + "\n")
    (directory / "expect.hex").write_text("\n".join(expect) + "\n")

    ops = [
        op_line(0, OP_READ, TOP + 0x000, 0x504F5354, 0xFFFFFFFF),
        op_line(0, OP_WRITE, TOP + 0x040, 0x12345678),
        op_line(0, OP_READ, TOP + 0x040, 0x12345678, 0xFFFFFFFF),
        op_line(0, OP_READ_ERROR, 0x9000, 0, 0xFFFFFFFF),
        op_line(0, OP_WRITE_ERROR, 0xF004, 0xFFFFFFFF),
        op_line(0, OP_READ_ERROR, 0x0050, 0, 0xFFFFFFFF),
    ]
    for tile in range(PORTS):
        ops.append(op_line(0, OP_READ, tile << 12, 0x504F534D, 0xFFFFFFFF))
        ops.append(op_line(0, OP_WRITE, (tile << 12) + 0x00C, 0xA5000000 | tile))
    for port, source in enumerate(PORT_SOURCE):
        ops.append(op_line(0, OP_WRITE, TOP + 0x020 + 4 * port, source))
    ops.append(op_line(0, OP_READ, TOP + 0x020 + 4 * 6, 7, 0xFFFFFFFF))

    ops.append(op_line(1, OP_WRITE, TOP + 0x010, 1))
    ops.append(op_line(1, OP_WAIT, 0, 20))
    for tile in range(PORTS):
        base = tile << 12
        count = counters[tile]
        ops.append(op_line(1, OP_READ, base + 0x00C, 0xA5000000 | tile, 0xFFFFFFFF))
        ops.append(op_line(1, OP_READ, base + 0x020, count.frames, 0xFFFFFFFF))
        ops.append(op_line(1, OP_READ, base + 0x024, 0, 0xFFFFFFFF))
        ops.append(op_line(1, OP_READ, base + 0x028, count.bytes, 0xFFFFFFFF))
        ops.append(op_line(1, OP_READ, base + 0x030, count.fcs_errors, 0xFFFFFFFF))
        ops.append(op_line(1, OP_READ, base + 0x038, count.aborts, 0xFFFFFFFF))
        ops.append(op_line(1, OP_READ, base + 0x040, count.runts, 0xFFFFFFFF))
    ops.append(op_line(1, OP_END))
    (directory / "apb.hex").write_text("\n".join(ops) + "\n")


if __name__ == "__main__":
    main()
