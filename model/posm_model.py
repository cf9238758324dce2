"""Bit-exact and cycle-exact reference model of the POS monitor tile and top."""

import binascii

# FRAMING
FLAG = 0x7E
ESC = 0x7D
LANES = 12
MIN_FRAME = 12
INDEX_MAX = 0xFFFF
TAG_MASK = 0xF

# LATENCY AND BACKLOG
TILE_LATENCY = 20
TOP_EXTRA = 2
RESERVE = 4
BOUND = 12
FLAG_EXTRA = RESERVE          # extra flags that one FLAG lane can send
RESERVE_AT_CLOSE = True       # False counts a reserve in G from its first candidate, as the first design did
NUM_SLOTS = 4
FIFO_DEPTH = 16
LOW_BITS = 12

# CRC-32 OF RFC 1662
CRC_GOOD = 0xDEBB20E3

# REGISTER IDS
TILE_ID = 0x504F534D
TOP_ID = 0x504F5354

# CALIBRATION
# Timing that the design rules leave to the implementation. Each value is our
# reading of the rules and must be checked against the RTL once.
START_CYCLES = 3000           # stimulus cycle 0, core cycles after core_rst_n rises
RESET_RELEASE_CYCLES = 2      # internal reset still active this many cycles after core_rst_n rises
REGEN_READY = 13              # regen entry readable from closing-flag cycle + this
RESTUFF_READ = 16             # restuffer reads the regen table in rx cycle + this
EVENT_WRITE = 19              # pending register loaded at the end of rx cycle + this
PENDING_FREES_SAME_CYCLE = True
COUNTER_DELAY = {             # counter includes a word from rx cycle + this
    "FRAMES": 11,
    "BYTES": 11,
    "FCS_ERRORS": 11,
    "ABORTS": 11,
    "RUNTS": 11,
}
SNAP_NOW_DELAY = 27           # stimulus cycle of the SNAP_NOW setup edge to time_snap at the tiles
APB_WRITE_DELAY = 14          # stimulus cycle of a write's setup edge to the new value in use
OUTPUT_GATED_IN_RESET = False
APB_PERIOD_CORE = 11          # APB period in core cycles assumed by the vector files

COUNTER_NAMES = ["FRAMES", "BYTES", "FCS_ERRORS", "ABORTS", "RUNTS"]

# LANE CLASSES
CLS_FLAG = 0
CLS_ESC = 1
CLS_DATA = 2
CLS_EDATA = 3

# INJECTION TYPES
INJ_FLIP = 0
INJ_ABORT = 1
INJ_BADESC = 2
INJ_FLIP3 = 3


class ModelError(Exception):
    pass


# CRC
def crc_register(data):
    return binascii.crc32(bytes(data)) ^ 0xFFFFFFFF


def fcs_bytes(data):
    return list(binascii.crc32(bytes(data)).to_bytes(4, "little"))


def frame_good(data):
    return len(data) >= 4 and crc_register(data) == CRC_GOOD


def with_fcs(payload):
    return list(payload) + fcs_bytes(payload)


def stuff(data):
    wire = []
    for value in data:
        if value in (FLAG, ESC):
            wire += [ESC, value ^ 0x20]
        else:
            wire.append(value)
    return wire


def destuff_stream(wire):
    """Receiver: list of (kind, bytes) for every frame, kind 'flag' or 'abort'."""
    frames = []
    hunting = True
    current = None
    escaped = False
    for byte in wire:
        if byte == FLAG:
            if not hunting and current is not None:
                frames.append(("abort" if escaped else "flag", current))
            hunting = False
            current = None
            escaped = False
            continue
        if hunting:
            continue
        if current is None:
            current = []
        if escaped:
            current.append(byte ^ 0x20)
            escaped = False
        elif byte == ESC:
            escaped = True
        else:
            current.append(byte)
    return frames


def clamp(value, low, high):
    return max(low, min(high, value))


def backlog_next(backlog, count, flags, droppable):
    excess = backlog + count - LANES
    change = clamp(excess - RESERVE, -FLAG_EXTRA * flags, droppable)
    return excess - change, change


def flag_extras(flags, change):
    """Extra flags per FLAG lane for a negative change, filled in lane order."""
    extras = {}
    missing = -change
    for lane in flags:
        if missing <= 0:
            break
        extras[lane] = min(FLAG_EXTRA, missing)
        missing -= extras[lane]
    return extras


def word_to_int(lanes):
    return int.from_bytes(bytes(lanes), "little")


def int_to_word(value):
    return list(value.to_bytes(LANES, "little"))


def encoded(new_value, cls):
    """Bytes for a changed DATA or EDATA byte (EDATA keeps its escape lane)."""
    if cls == CLS_EDATA:
        return [new_value ^ 0x20]
    if new_value in (FLAG, ESC):
        return [ESC, new_value ^ 0x20]
    return [new_value]


class Frame:
    def __init__(self, ident, cycle, lane):
        self.ident = ident
        self.start_cycle = cycle
        self.start_lane = lane
        self.data = []
        self.end = None            # 'flag', 'abort' or None while open
        self.end_cycle = None
        self.tag = None            # set for seg2 frames
        self.masks = {}            # payload index -> XOR mask
        self.kinds = {}            # payload index -> accepted injection type
        self.reserve = False
        self.recovery_hit = False
        self.abort_hit = False
        self.decided = False
        self.replace = False
        self.new_fcs = None
        self.fill = False

    @property
    def length(self):
        return len(self.data)

    @property
    def recovery(self):
        return self.recovery_hit and not self.abort_hit


class Lane:
    __slots__ = ("wire", "cls", "value", "frame", "index", "droppable", "inj")

    def __init__(self, wire, cls, value, frame, index, droppable):
        self.wire = wire
        self.cls = cls
        self.value = value
        self.frame = frame
        self.index = index
        self.droppable = droppable
        self.inj = None            # (slot, type, new value) when accepted


class SlotConfig:
    def __init__(self):
        self.enable = 0
        self.itype = 0
        self.recover = 0
        self.interval = 0
        self.offset = 0
        self.mask = 0

    def read(self, reg):
        if reg == 0:
            return self.enable | (self.itype << 4) | (self.recover << 8)
        return [None, self.interval, self.offset, self.mask][reg]

    def write(self, reg, value):
        if reg == 0:
            self.enable = value & 1
            self.itype = (value >> 4) & 3
            self.recover = (value >> 8) & 1
        elif reg == 1:
            self.interval = value & 0xFFFF
        elif reg == 2:
            self.offset = value & 0xFFFF
        elif reg == 3:
            self.mask = value & 0xFF

    def copy(self):
        other = SlotConfig()
        other.__dict__.update(self.__dict__)
        return other


class Tile:
    """One tile, run over a whole stimulus.

    rx: list of (valid, data) per cycle, reset: list of bool (internal core
    reset active), times: time_count per cycle, snaps: set of cycles with
    time_snap, writes: list of (cycle, address, value) register writes that
    are in use from that cycle (core side).
    """

    def __init__(self, num_slots=NUM_SLOTS):
        self.num_slots = num_slots
        self.ambiguous = []
        self.fifo_probes = {}      # cycle -> queued events seen at its end

    # TOP LEVEL OF ONE RUN
    def run(self, rx, reset, times, snaps=(), writes=()):
        self.cycles = len(rx)
        self.rx = rx
        self.reset = reset
        self.times = times
        self.snaps = set(snaps)
        self.writes = sorted(writes, key=lambda item: item[0])
        self.frames = []
        self.words = [None] * self.cycles
        self.increments = []       # (visible cycle, counter, amount)
        self.regen_writes = []     # (cycle, index, entry)
        self.event_arrivals = []   # (write cycle, slot, record)
        self.regen_late_cycles = []
        self.max_backlog = 0
        self.min_backlog = RESERVE
        self.bounds = [None] * self.cycles
        self.backlogs = [None] * self.cycles
        self.bound_excess = None   # (backlog above the injector's bound, cycle), worst word
        self.overflow = None       # (backlog above B, cycle), first word
        self.latencies = []
        self.destuff()
        self.inject()
        self.regen()
        self.pack()
        self.run_events()
        self.count()
        return self.tx

    def ambiguity(self, text):
        self.ambiguous.append(text)

    def reset_after(self, cycle):
        """True when the reset is active in any cycle of the range."""
        return any(self.reset[c] for c in range(max(cycle[0], 0), min(cycle[1], self.cycles)))

    # DESTUFFER
    def destuff(self):
        hunting = True
        escaped = False
        previous_flag = False
        frame = None
        tag = 0
        for cycle in range(self.cycles):
            if self.reset[cycle]:
                hunting = True
                escaped = False
                previous_flag = False
                frame = None
                tag = 0
                continue
            valid, data = self.rx[cycle]
            if not valid:
                continue
            lanes = []
            started = []
            for lane, byte in enumerate(int_to_word(data)):
                droppable = False
                if byte == FLAG:
                    droppable = previous_flag and not hunting
                    if frame is not None:
                        frame.end = "abort" if escaped else "flag"
                        frame.end_cycle = cycle
                    lanes.append(Lane(byte, CLS_FLAG, byte, frame, None, droppable))
                    hunting = False
                    frame = None
                    escaped = False
                elif hunting:
                    lanes.append(Lane(byte, CLS_DATA, byte, None, None, False))
                elif escaped:
                    value = byte ^ 0x20
                    lanes.append(Lane(byte, CLS_EDATA, value, frame, min(frame.length, INDEX_MAX), False))
                    frame.data.append(value)
                    escaped = False
                else:
                    if frame is None:
                        frame = Frame(len(self.frames), cycle, lane)
                        self.frames.append(frame)
                        started.append(frame)
                    index = min(frame.length, INDEX_MAX)
                    if byte == ESC:
                        lanes.append(Lane(byte, CLS_ESC, byte, frame, index, False))
                        escaped = True
                    else:
                        lanes.append(Lane(byte, CLS_DATA, byte, frame, index, False))
                        frame.data.append(byte)
                previous_flag = byte == FLAG
            # flag lanes belong to no frame
            for item in lanes:
                if item.cls == CLS_FLAG:
                    item.frame = None
            seg2 = None
            if frame is not None and frame in started:
                seg2 = frame
                frame.tag = tag
                tag = (tag + 1) & TAG_MASK
            self.words[cycle] = {"lanes": lanes, "started": started, "seg2": seg2}

    # INJECTOR
    def config_at(self, cycle):
        while self.write_pos < len(self.writes) and self.writes[self.write_pos][0] <= cycle:
            _, address, value = self.writes[self.write_pos]
            self.write_pos += 1
            slot, reg = divmod(address - 0x100, 0x20)
            if address >= 0x100 and 0 <= slot < self.num_slots and reg % 4 == 0 and reg < 0x10:
                config = self.slot_cfg[slot]
                before = config.enable
                config.write(reg // 4, value)
                if reg == 0 and before and not config.enable:
                    self.slot_count[slot] = 0
                    self.slot_armed[slot] = None
            elif address in self.plain_regs:
                self.plain_regs[address] = value & self.plain_masks[address]

    def reset_registers(self):
        self.slot_cfg = [SlotConfig() for _ in range(self.num_slots)]
        self.slot_count = [0] * self.num_slots
        self.slot_armed = [None] * self.num_slots
        self.fires = [0] * self.num_slots
        self.collisions = [0] * self.num_slots
        self.held = [0] * self.num_slots
        self.plain_masks = {0x004: 0x1, 0x00C: 0xFFFFFFFF, 0x018: 0xFFFFFF}
        self.plain_regs = {address: 0 for address in self.plain_masks}

    def inject(self):
        self.reset_registers()
        self.write_pos = 0
        bound = RESERVE
        open_frame = None
        for cycle in range(self.cycles):
            self.config_at(cycle)
            if self.reset[cycle]:
                self.reset_registers()
                bound = RESERVE
                open_frame = None
                continue
            word = self.words[cycle]
            if word is None:
                continue
            lanes = word["lanes"]
            reserved = 4 if RESERVE_AT_CLOSE and open_frame is not None and open_frame.reserve else 0

            # disabled slots restart their counts
            for slot, config in enumerate(self.slot_cfg):
                if not config.enable:
                    self.slot_count[slot] = 0
                    self.slot_armed[slot] = None
            candidates = []
            for lane, item in enumerate(lanes):
                if item.cls == CLS_FLAG:
                    # a flag closes the only frame a slot can be armed for
                    self.slot_armed = [None] * self.num_slots
                    continue
                if item.frame is not None and item.frame is word["seg2"] and item.frame.start_lane == lane \
                        and item.frame.start_cycle == cycle:
                    for slot, config in enumerate(self.slot_cfg):
                        if not config.enable:
                            continue
                        if self.slot_armed[slot] is not None:
                            self.ambiguity("slot %d armed at a new frame, cycle %d" % (slot, cycle))
                        self.slot_count[slot] += 1
                        if self.slot_count[slot] >= max(config.interval, 1):
                            self.slot_armed[slot] = item.frame
                            self.slot_count[slot] = 0
                if item.cls not in (CLS_DATA, CLS_EDATA) or item.frame is None:
                    continue
                hits = [slot for slot in range(self.num_slots)
                        if self.slot_armed[slot] is item.frame and self.slot_cfg[slot].offset == item.index]
                if not hits:
                    continue
                winner = hits[0]
                for slot in hits[1:]:
                    self.collisions[slot] += 1
                    self.slot_armed[slot] = None
                self.slot_armed[winner] = None
                config = self.slot_cfg[winner]
                itype = config.itype
                new_value = item.value ^ config.mask
                if itype in (INJ_FLIP, INJ_FLIP3):
                    if item.cls == CLS_EDATA and new_value == 0x5E:
                        self.held[winner] += 1
                        continue
                    grow = 1 if (item.cls == CLS_DATA and new_value != item.value and new_value in (FLAG, ESC)) else 0
                elif itype == INJ_ABORT:
                    new_value = FLAG
                    grow = 1 if item.cls == CLS_DATA else 0
                else:
                    if new_value == FLAG:
                        self.held[winner] += 1
                        continue
                    grow = 1 if item.cls == CLS_DATA else 0
                recover = config.recover and itype != INJ_ABORT
                candidates.append((lane, winner, itype, new_value, grow, recover, config.mask))
            growth = sum(item[4] for item in candidates)
            needy = {id(lanes[item[0]].frame) for item in candidates if item[5] and not lanes[item[0]].frame.reserve}
            flags = sum(1 for item in lanes if item.cls == CLS_FLAG)
            droppable = sum(1 for item in lanes if item.droppable)
            if candidates and bound + reserved + growth + 4 * len(needy) > BOUND:
                for item in candidates:
                    self.held[item[1]] += 1
                growth = 0
            else:
                for lane, slot, itype, new_value, grow, recover, mask in candidates:
                    item = lanes[lane]
                    self.fires[slot] += 1
                    item.inj = (slot, itype, new_value)
                    item.frame.kinds[item.index] = (itype, new_value)
                    if recover:
                        item.frame.reserve = True
                        item.frame.recovery_hit = True
                    if itype == INJ_ABORT:
                        item.frame.abort_hit = True
                    elif itype == INJ_BADESC:
                        item.frame.masks[item.index] = item.value ^ new_value ^ 0x20
                    else:
                        item.frame.masks[item.index] = item.value ^ new_value
                if not RESERVE_AT_CLOSE:
                    growth += 4 * len(needy)

            # recovery bits of the open and new frames
            new_frame = word["seg2"]
            word["recovery"] = [frame for frame in (open_frame, new_frame) if frame is not None and frame.recovery]

            # a reserve enters G at its frame's closing flag, after the last FCS escape
            closing = open_frame if flags else None
            if RESERVE_AT_CLOSE and closing is not None and closing.reserve:
                growth += 4
            if new_frame is not None or flags:
                open_frame = new_frame
            bound, _ = backlog_next(bound, LANES + growth, flags, droppable)
            if RESERVE_AT_CLOSE and open_frame is not None and open_frame.reserve:
                self.bounds[cycle] = bound + 4
            else:
                self.bounds[cycle] = bound
            if self.bounds[cycle] > BOUND:
                raise ModelError("injector bound above B in cycle %d" % cycle)

    # FCS REGENERATOR
    def regen(self):
        for frame in self.frames:
            if frame.tag is None or frame.end is None:
                continue
            if self.reset_after((frame.start_cycle, frame.end_cycle + REGEN_READY)):
                continue
            # a frame longer than the largest payload index is not re-covered
            recover = frame.recovery and frame.end == "flag" and MIN_FRAME <= frame.length <= INDEX_MAX
            if recover:
                masked = [value ^ frame.masks.get(index, 0) for index, value in enumerate(frame.data)]
                frame.new_fcs = fcs_bytes(masked[:-4])
            entry = (frame.tag, recover, frame.length, frame.new_fcs)
            self.regen_writes.append((frame.end_cycle + REGEN_READY, frame.tag & 3, entry))
        self.regen_writes.sort(key=lambda item: item[0])

    def table_at(self, cycle, index):
        # a core reset clears the table, so entries written before it never match
        cleared = -1
        for earlier in range(min(cycle, self.cycles - 1), -1, -1):
            if self.reset[earlier]:
                cleared = earlier
                break
        entry = None
        for when, position, value in self.regen_writes:
            if when > cycle:
                break
            if position == index and when > cleared:
                entry = value
        return entry

    # RESTUFFER
    def restuff_word(self, cycle, lanes):
        out = []
        for item in lanes:
            frame = item.frame
            if item.cls == CLS_FLAG or frame is None:
                out.append([item.wire])
                continue
            if frame.tag is not None and not frame.decided and frame.end is not None \
                    and item.index >= min(frame.length, INDEX_MAX) - 4:
                frame.decided = True
                entry = self.table_at(cycle + RESTUFF_READ, frame.tag & 3)
                matched = entry is not None and entry[0] == frame.tag
                if matched and entry[1] and frame in self.words[cycle]["recovery"]:
                    frame.replace = True
                elif frame.recovery:
                    if matched and not entry[1]:
                        if frame.end == "flag" and MIN_FRAME <= frame.length <= INDEX_MAX:
                            raise ModelError("recovery frame without a recover entry")
                        if frame.end != "flag" or frame.length < MIN_FRAME:
                            self.ambiguity("recovery runt or aborted frame, cycle %d" % cycle)
                    self.regen_late_cycles.append(cycle)
            if frame.fill:
                out.append([FLAG])
                continue
            fcs_position = item.index - (frame.length - 4) if frame.replace else -1
            if item.cls == CLS_ESC:
                if 0 <= fcs_position < 4 and frame.new_fcs[fcs_position] == 0x5E:
                    out.append([])
                else:
                    out.append([ESC])
                continue
            if 0 <= fcs_position < 4:
                new_value = frame.new_fcs[fcs_position]
                if new_value == item.value:
                    out.append([item.wire])
                elif item.cls == CLS_EDATA and new_value == 0x5E:
                    out.append([0x5E])
                else:
                    out.append(encoded(new_value, item.cls))
                continue
            if item.inj is not None:
                _, itype, new_value = item.inj
                if itype == INJ_ABORT:
                    out.append([ESC, FLAG] if item.cls == CLS_DATA else [FLAG])
                    frame.fill = True
                elif itype == INJ_BADESC:
                    out.append([ESC, new_value] if item.cls == CLS_DATA else [new_value])
                elif new_value == item.value:
                    out.append([item.wire])
                else:
                    out.append(encoded(new_value, item.cls))
                continue
            out.append([item.wire])
        return out

    # PACKER
    def pack(self):
        self.tx = [(0, 0)] * self.cycles
        backlog = RESERVE
        buffer = [(FLAG, None)] * RESERVE
        for cycle in range(self.cycles):
            if self.reset[cycle]:
                backlog = RESERVE
                buffer = [(FLAG, None)] * RESERVE
                continue
            word = self.words[cycle]
            if word is None:
                continue
            lanes = word["lanes"]
            out = self.restuff_word(cycle, lanes)
            count = sum(len(item) for item in out)
            flags = [lane for lane, item in enumerate(lanes) if item.cls == CLS_FLAG]
            droppable = [lane for lane, item in enumerate(lanes) if item.droppable]
            new_backlog, change = backlog_next(backlog, count, len(flags), len(droppable))
            if change > 0:
                for lane in droppable[:change]:
                    out[lane] = []
            elif change < 0:
                for lane, extra in flag_extras(flags, change).items():
                    out[lane] = [FLAG] * (1 + extra)
            stream = []
            first = {}
            for lane, item in enumerate(out):
                if item:
                    first[lane] = len(stream)
                stream += [(byte, cycle) for byte in item]
            self.min_backlog = min(self.min_backlog, backlog + len(stream) - LANES)
            if backlog + len(stream) < LANES:
                raise ModelError("packer underrun in cycle %d" % cycle)
            flushed = self.reset_after((cycle, cycle + EVENT_WRITE + 1))
            for lane, item in enumerate(lanes):
                if item.inj is not None and not flushed:
                    position = backlog + first[lane]
                    record = (item.inj[0], lane, position % LANES, position // LANES, self.times[cycle])
                    self.event_arrivals.append((cycle + EVENT_WRITE, item.inj[0], record))
            combined = buffer + stream
            buffer = combined[LANES:]
            backlog = new_backlog
            if len(buffer) != backlog:
                raise ModelError("packer fill mismatch in cycle %d" % cycle)
            self.backlogs[cycle] = backlog
            excess = backlog - self.bounds[cycle]
            if self.bound_excess is None or excess > self.bound_excess[0]:
                self.bound_excess = (excess, cycle)
            if backlog > BOUND and self.overflow is None:
                self.overflow = (backlog, cycle)
            self.max_backlog = max(self.max_backlog, backlog)
            out_cycle = cycle + TILE_LATENCY
            if out_cycle >= self.cycles or self.reset_after((cycle, out_cycle + (1 if OUTPUT_GATED_IN_RESET else 0))):
                continue
            self.tx[out_cycle] = (1, word_to_int([byte for byte, _ in combined[:LANES]]))
            for byte, origin in combined[:LANES]:
                if origin is not None:
                    self.latencies.append(out_cycle - origin)

        # Both checks come after the loop, so that a run against another bound rule still
        # gives its latencies.
        if self.overflow is not None:
            raise ModelError("packer backlog %d above B in cycle %d" % self.overflow)
        if self.bound_excess is not None and self.bound_excess[0] > 0:
            raise ModelError("packer backlog %d above the injector's bound in cycle %d"
                             % (self.bounds[self.bound_excess[1]] + self.bound_excess[0], self.bound_excess[1]))

    # EVENTS
    def run_events(self):
        self.pending = [None] * self.num_slots
        self.fifo = []
        self.events_lost = 0
        arrivals = {}
        for when, slot, record in self.event_arrivals:
            arrivals.setdefault(when, []).append((slot, record))
        for cycle in range(self.cycles):
            if self.reset[cycle]:
                self.pending = [None] * self.num_slots
                self.fifo = []
                self.events_lost = 0
                continue
            self.event_cycle(arrivals.get(cycle, []))
            if cycle in self.fifo_probes:
                self.fifo_probes[cycle] = list(self.fifo) + [item for item in self.pending if item is not None]
        self.arrivals_after = [(when, slot, record) for when, slot, record in self.event_arrivals
                               if when >= self.cycles]

    def event_cycle(self, new):
        mover = None
        if len(self.fifo) < FIFO_DEPTH:
            for slot in range(self.num_slots):
                if self.pending[slot] is not None:
                    mover = slot
                    break
        moved = self.pending[mover] if mover is not None else None
        if mover is not None:
            self.pending[mover] = None
        seen = set()
        for slot, record in new:
            if slot in seen:
                self.ambiguity("two events of slot %d in one cycle" % slot)
            seen.add(slot)
            occupied = self.pending[slot] is not None or (mover == slot and not PENDING_FREES_SAME_CYCLE)
            if occupied:
                self.events_lost += 1
            else:
                self.pending[slot] = record
        if moved is not None:
            self.fifo.append(moved)

    def settle_events(self):
        for when, slot, record in self.arrivals_after:
            self.event_cycle([(slot, record)])
        self.arrivals_after = []
        for _ in range(2 * self.num_slots + FIFO_DEPTH):
            self.event_cycle([])

    # COUNTERS
    def count(self):
        last_reset = -1
        for cycle in range(self.cycles):
            if self.reset[cycle]:
                last_reset = cycle
        self.last_reset = last_reset
        self.regen_late = sum(1 for cycle in self.regen_late_cycles if cycle > last_reset)
        for cycle in range(self.cycles):
            word = self.words[cycle]
            if word is None:
                continue
            data = sum(1 for item in word["lanes"] if item.cls in (CLS_DATA, CLS_EDATA) and item.frame is not None)
            if data:
                self.increments.append((cycle + COUNTER_DELAY["BYTES"], "BYTES", data))
        for frame in self.frames:
            if frame.end is None:
                continue
            cycle = frame.end_cycle
            if frame.end == "abort":
                self.increments.append((cycle + COUNTER_DELAY["ABORTS"], "ABORTS", 1))
            elif frame.length < MIN_FRAME:
                self.increments.append((cycle + COUNTER_DELAY["RUNTS"], "RUNTS", 1))
            else:
                self.increments.append((cycle + COUNTER_DELAY["FRAMES"], "FRAMES", 1))
                if not frame_good(frame.data):
                    self.increments.append((cycle + COUNTER_DELAY["FCS_ERRORS"], "FCS_ERRORS", 1))
        # a reset clears the counts of words before it
        kept = []
        for when, name, amount in self.increments:
            origin = when - COUNTER_DELAY[name]
            if self.reset_after((origin, when)) or origin <= last_reset:
                continue
            kept.append((when, name, amount))
        self.increments = sorted(kept)
        self.shadow = {name: 0 for name in COUNTER_NAMES}
        self.shadow_time = 0
        for cycle in sorted(self.snaps):
            if cycle <= last_reset or cycle >= self.cycles:
                continue
            self.snapshot(cycle)

    def counters_at(self, cycle):
        values = {name: 0 for name in COUNTER_NAMES}
        for when, name, amount in self.increments:
            if when > cycle:
                break
            values[name] += amount
        return values

    def counters_final(self):
        return self.counters_at(1 << 60)

    def snapshot(self, cycle):
        self.shadow = self.counters_at(cycle)
        self.shadow_time = self.times[cycle] if cycle < self.cycles else None

    def snapshot_final(self, time_value):
        self.shadow = self.counters_final()
        self.shadow_time = time_value

    def low_wraps(self, name):
        """Cycles in which a counter's low part has just wrapped (carry pending)."""
        wraps = []
        total = 0
        for when, counter, amount in self.increments:
            if counter != name:
                continue
            before = total
            total += amount
            if (before >> LOW_BITS) != (total >> LOW_BITS):
                wraps.append(when)
        return wraps

    # REGISTERS AFTER THE RUN
    def read(self, address):
        """Returns (data, error) of an APB read after the run, with its side effects."""
        address &= 0xFFF
        if address == 0x000:
            return TILE_ID, 0
        if address == 0x004:
            return self.plain_regs[0x004] & 1, 0
        if address == 0x008:
            return len(self.fifo), 0
        if address in (0x00C, 0x018):
            return self.plain_regs[address], 0
        if address == 0x010:
            return min(self.regen_late, 0xFFFFFFFF), 0
        if address == 0x014:
            return min(self.events_lost, 0xFFFFFFFF), 0
        if address == 0x01C:
            return None, 0
        if 0x020 <= address <= 0x04C:
            position = (address - 0x020) // 4
            if position < 10:
                value = self.shadow[COUNTER_NAMES[position // 2]]
            else:
                value = self.shadow_time
                if value is None:
                    return None, 0
            return (value & 0xFFFFFFFF, 0) if position % 2 == 0 else ((value >> 32) & 0xFFFF, 0)
        if address == 0x080:
            if not self.fifo:
                self.holding = (0, 0, 0, 0, 0)
                return 0, 0
            self.holding = self.fifo.pop(0)
            self.settle_events()
            slot, lane, egress, offset, _ = self.holding
            return (1 << 31) | (slot << 24) | (lane << 16) | (egress << 8) | offset, 0
        if address == 0x084:
            return self.holding[4] & 0xFFFFFFFF, 0
        if address == 0x088:
            return (self.holding[4] >> 32) & 0xFFFF, 0
        if address >= 0x100:
            slot, reg = divmod(address - 0x100, 0x20)
            if slot < self.num_slots and reg % 4 == 0 and reg <= 0x18:
                reg //= 4
                if reg < 4:
                    return self.slot_cfg[slot].read(reg), 0
                counts = [self.fires, self.collisions, self.held][reg - 4]
                return min(counts[slot], 0xFFFFFFFF), 0
        return 0, 1

    def write(self, address, value):
        """APB write after the run. Returns the error flag."""
        address &= 0xFFF
        if address in (0x000, 0x008, 0x010, 0x014, 0x01C, 0x080, 0x084, 0x088) or 0x020 <= address <= 0x04C:
            return 0
        if address in self.plain_regs:
            self.plain_regs[address] = value & self.plain_masks[address]
            return 0
        if address >= 0x100:
            slot, reg = divmod(address - 0x100, 0x20)
            if slot < self.num_slots and reg % 4 == 0 and reg <= 0x18:
                if reg < 0x10:
                    self.slot_cfg[slot].write(reg // 4, value)
                return 0
        return 1

    def prepare_reads(self):
        self.holding = (0, 0, 0, 0, 0)
        self.settle_events()

    def idle(self):
        """Register state after a core reset, before any traffic."""
        self.reset_registers()
        self.pending = [None] * self.num_slots
        self.fifo = []
        self.arrivals_after = []
        self.events_lost = 0
        self.regen_late = 0
        self.shadow = {name: 0 for name in COUNTER_NAMES}
        self.shadow_time = 0
        self.holding = (0, 0, 0, 0, 0)


def internal_reset(control):
    """Internal core reset per stimulus cycle from the per-cycle core_rst_n low flags."""
    active = []
    last_low = None
    for cycle, low in enumerate(control):
        if low:
            last_low = cycle
        active.append(last_low is not None and cycle - last_low <= RESET_RELEASE_CYCLES)
    return active


class Top:
    """The eight tiles, cross-connect, timebase and top registers."""

    def __init__(self, num_slots=NUM_SLOTS):
        self.tiles = [Tile(num_slots) for _ in range(8)]
        self.xc_sel = list(range(8))
        self.top_regs = {0x004: 0, 0x008: 0, 0x00C: 0, 0x040: 0}
        self.scratch = 0

    def timeline(self, cycles, reset):
        times = []
        value = START_CYCLES - RESET_RELEASE_CYCLES
        for cycle in range(cycles):
            if reset[cycle]:
                value = -1
            times.append(value & ((1 << 48) - 1))
            value += 1
        return times

    def run(self, ports, control, snaps=(), writes=(), xc_writes=()):
        """ports[p] is a list of (valid, data); writes[k] the tile register writes."""
        cycles = len(control)
        self.reset = internal_reset(control)
        self.times = self.timeline(cycles, self.reset)
        outputs = []
        for index, tile in enumerate(self.tiles):
            outputs.append(tile.run(ports[index], self.reset, self.times, snaps,
                                   writes[index] if writes else ()))
        self.ports = [[(0, 0)] * cycles for _ in range(8)]
        selects = list(self.xc_sel)
        xc_writes = sorted(xc_writes)
        for cycle in range(cycles):
            if cycle > 0 and self.reset[cycle - 1]:
                selects = list(range(8))
            while xc_writes and xc_writes[0][0] <= cycle:
                _, port, source = xc_writes.pop(0)
                selects[port] = source
            self.xc_sel_at_end = selects
            source_cycle = cycle - TOP_EXTRA
            if source_cycle < 0:
                continue
            if any(self.reset[c] for c in range(source_cycle, cycle + (1 if OUTPUT_GATED_IN_RESET else 0))):
                continue
            for port in range(8):
                self.ports[port][cycle] = outputs[selects[port]][source_cycle]
        self.xc_sel = selects
        self.cycles = cycles
        if any(self.reset):
            self.scratch = 0
            self.top_regs = {address: 0 for address in self.top_regs}
        return self.ports

    def latency_max(self):
        values = [value for tile in self.tiles for value in tile.latencies]
        return max(values) + TOP_EXTRA if values else None

    # REGISTERS AFTER THE RUN
    def read(self, address):
        block = (address >> 12) & 0xF
        if block < 8:
            return self.tiles[block].read(address & 0xFFF)
        if block != 8:
            return 0, 1
        offset = address & 0xFFF
        if offset == 0x000:
            return TOP_ID, 0
        if offset in (0x004, 0x008):
            return None, 0
        if offset == 0x00C:
            return self.top_regs[0x00C], 0
        if offset == 0x010:
            return 0, 0
        if 0x020 <= offset < 0x040 and offset % 4 == 0:
            return self.xc_sel[(offset - 0x020) // 4], 0
        if offset == 0x040:
            return self.scratch, 0
        return 0, 1

    def write(self, address, value):
        block = (address >> 12) & 0xF
        if block < 8:
            return self.tiles[block].write(address & 0xFFF, value)
        if block != 8:
            return 1
        offset = address & 0xFFF
        if offset in (0x000, 0x004, 0x008, 0x010):
            return 0
        if offset == 0x00C:
            self.top_regs[0x00C] = value
            return 0
        if 0x020 <= offset < 0x040 and offset % 4 == 0:
            self.xc_sel[(offset - 0x020) // 4] = value & 7
            return 0
        if offset == 0x040:
            self.scratch = value
            return 0
        return 1

    def prepare_reads(self):
        for tile in self.tiles:
            tile.prepare_reads()

    def idle(self):
        for tile in self.tiles:
            tile.idle()
