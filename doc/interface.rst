POS monitor and error injector: interface
=========================================

A tile is seen through its ingress and egress words, one APB slave, the timebase inputs and the test
ports. The top repeats the ingress and egress ports for eight tester ports, shares one APB slave
and one set of test ports among the tiles, and adds the timebase, the snapshot timer and the egress
cross-connect. Everything below is what a testbench can drive or observe at these ports.

The stream behaviour between ``rx`` and ``tx`` (latency, injection, FCS recovery and packing) is
given in the specification, sections Tile pipeline and Latency and backlog. This document holds
the stream format, the ports, the registers and the outcome of each case in which two requests
meet.

Stream format
-------------

- Lane ``i`` of a 96-bit word is bits ``[8i+7 : 8i]``, and lane 0 is the first byte on the wire.
  Within a byte, bit 0 is the first bit on the wire.
- Flag 0x7E, escape 0x7D. An escaped byte is sent as 0x7D followed by its value XOR 0x20. An abort
  is an escape followed at once by a flag (7D 7E), also across a word boundary.
- A frame is the sequence of destuffed bytes between two flags. Its length ``N`` includes the four
  FCS bytes. Two flags with nothing between them are idle, not a frame.
- After a core reset the tile hunts, and bytes before the first flag belong to no frame.
- The FCS is the FCS-32 of RFC 1662 (section C.3): reflected polynomial 0xEDB88320, register preset
  to 0xFFFFFFFF, sent as the ones' complement of the register, least significant byte first. A frame
  is good when the register, run over all ``N`` bytes, ends at 0xDEBB20E3.
- A runt ends with a flag and has ``N < 12``. It is counted but neither checked nor recovered.
- An aborted frame ends with an abort, at any length including 0. It counts as an abort only.
- The payload index of a byte is its 0-based position among the destuffed bytes of its frame, 16
  bits, saturating at 0xFFFF. The frame length is not limited, and a slot fires at most once per
  frame. A frame of more than 65,535 bytes is not recovered. It leaves with its injected bytes and
  its old FCS, and a recovery frame of that length counts in REGEN_LATE.

On the egress side ``tx_data`` is 0 in all cycles in which ``tx_valid`` is 0, at the tile and at
the top. All outputs are defined in all cycles.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``rx_data[95:0]``
     - in
     - ``core_clk``
     - ingress word
   * - ``rx_valid``
     - in
     - ``core_clk``
     - ingress word valid, no backpressure
   * - ``tx_data[95:0]``
     - out
     - ``core_clk``
     - egress word
   * - ``tx_valid``
     - out
     - ``core_clk``
     - egress word valid
   * - ``core_clk``
     - in
     -
     - core clock, 909 ps
   * - ``core_rst_n``
     - in
     - none
     - core reset, active low, asserted asynchronously
   * - ``apb_clk``
     - in
     -
     - APB clock, 10 ns, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - none
     - APB reset, active low, asserted asynchronously
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - ``apb_clk``
     - APB3 control
   * - ``apb_paddr[11:0]``
     - in
     - ``apb_clk``
     - byte address
   * - ``apb_pwdata[31:0]``
     - in
     - ``apb_clk``
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - ``apb_clk``
     - read data in the cycle in which ``apb_pready`` is 1, 0 otherwise
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - ``apb_clk``
     - APB3 response
   * - ``time_count[47:0]``
     - in
     - ``core_clk``
     - timebase, equal to the top's timebase in the same cycle
   * - ``time_snap``
     - in
     - ``core_clk``
     - snapshot pulse
   * - ``test_mode``
     - in
     - static
     - 1 in ``shift`` and ``capture``
   * - ``scan_en``
     - in
     - static
     - 1 in ``shift``
   * - ``capture_start``
     - in
     - ``core_clk``
     - synchronized scan enable from the top
   * - ``shift_clk[3:0]``
     - in
     -
     - shift clocks of the four groups
   * - ``scan_in[7:0]``
     - in
     - ``shift_clk0``
     - chain inputs (unused in the RTL)
   * - ``scan_out[7:0]``
     - out
     - ``shift_clk3``
     - chain outputs (tied 0 in the RTL)

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``rx0_data[95:0]``, ``rx0_valid`` to ``rx7_data``, ``rx7_valid``
     - in
     - ingress of tile 0 to 7, straight to the tile
   * - ``tx0_data[95:0]``, ``tx0_valid`` to ``tx7_data``, ``tx7_valid``
     - out
     - egress port 0 to 7, from the source that ``XC_SEL_p`` selects
   * - ``core_clk``, ``core_rst_n``
     - in
     - as at the tile
   * - ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata[31:0]``
     - in
     - as at the tile
   * - ``apb_paddr[15:0]``
     - in
     - byte address, see `Address map`_
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - as at the tile
   * - ``test_mode``, ``scan_en``, ``shift_clk[3:0]``
     - in
     - as at the tile
   * - ``scan_in[67:0]``, ``scan_out[67:0]``
     - in, out
     - chain ``8k + c`` is chain ``c`` of tile ``k``, and chains 64 to 67 are the top's

The top's ``tx`` ports carry the selected tile's egress 2 cycles after the tile sent it.

APB access
----------

The slave is APB3, 32 bits wide, on ``apb_clk``. Addresses are byte addresses, and each register
is a 32-bit word at a multiple of 4.

- ``apb_pready`` stays low while the access crosses into the core domain and back. An access takes
  five to six APB cycles in all: the setup cycle, two synchronizer stages each way and the
  registered response. ``apb_pready`` is 1 only in the last cycle of an access phase, so it is 0
  in the setup phase of a transfer that follows another back to back. Register changes take effect in the core domain from the next word after the
  write arrives there.
- An address that maps to no register completes with ``apb_pslverr = 1`` and reads 0. This includes
  addresses that are not a multiple of 4, gaps in the maps below and slots at or above
  ``NUM_SLOTS``.
- Writes to read-only registers are ignored and complete without error. Reads of a write-only
  register return 0.
- Unused bits read 0.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``apb_paddr[15:12]``
     - Target
     - Response
   * - 0 to 7
     - tile ``k``, which sees ``apb_paddr[11:0]``
     - through the tile's bridge
   * - 8
     - top registers
     - through the top's bridge
   * - 9 to 15
     - none
     - completes at once with PSLVERR, reads 0

Tile registers
--------------

Offsets are ``apb_paddr[11:0]``. All counters read here are 0 after a core reset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x504F534D
     - [31:0] identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 PROCMON_EN, bit 1 PROCMON_START (reads 0)
   * - 0x008
     - STATUS
     - RO
     - 0
     - [4:0] event FIFO level, bit 8 PROCMON_BUSY
   * - 0x00C
     - SCRATCH
     - RW
     - 0
     - [31:0]
   * - 0x010
     - REGEN_LATE
     - RO
     - 0
     - [31:0] saturating count
   * - 0x014
     - EVENTS_LOST
     - RO
     - 0
     - [31:0] saturating count
   * - 0x018
     - PROCMON_WINDOW
     - RW
     - 0
     - [23:0] window in core cycles
   * - 0x01C
     - PROCMON_COUNT
     - RO
     - 0
     - [23:0] rising edges of ``osc_div`` in the last window
   * - 0x020, 0x024
     - FRAMES_LO, FRAMES_HI
     - RO
     - 0
     - shadow [31:0], shadow [47:32] in [15:0]
   * - 0x028, 0x02C
     - BYTES_LO, BYTES_HI
     - RO
     - 0
     - as FRAMES
   * - 0x030, 0x034
     - FCS_ERRORS_LO, FCS_ERRORS_HI
     - RO
     - 0
     - as FRAMES
   * - 0x038, 0x03C
     - ABORTS_LO, ABORTS_HI
     - RO
     - 0
     - as FRAMES
   * - 0x040, 0x044
     - RUNTS_LO, RUNTS_HI
     - RO
     - 0
     - as FRAMES
   * - 0x048, 0x04C
     - SNAP_TIME_LO, SNAP_TIME_HI
     - RO
     - 0
     - ``time_count`` at the snapshot, [31:0] and [47:32]
   * - 0x080
     - EVENT0
     - RO, pops
     - 0
     - bit 31 valid, [27:24] slot, [19:16] ingress lane, [11:8] egress lane, [1:0] offset
   * - 0x084
     - EVENT1
     - RO
     - 0
     - held event time [31:0]
   * - 0x088
     - EVENT2
     - RO
     - 0
     - held event time [47:32] in [15:0]
   * - 0x100 + 0x20 s
     - SLOT_CFG
     - RW
     - 0
     - bit 0 enable, [5:4] type, bit 8 recover
   * - 0x104 + 0x20 s
     - SLOT_INTERVAL
     - RW
     - 0
     - [15:0] frames between injections (0 acts as 1, except when written while the slot is
       enabled, see Requests that meet)
   * - 0x108 + 0x20 s
     - SLOT_OFFSET
     - RW
     - 0
     - [15:0] payload index to hit
   * - 0x10C + 0x20 s
     - SLOT_MASK
     - RW
     - 0
     - [7:0] XOR mask
   * - 0x110 + 0x20 s
     - SLOT_FIRES
     - RO
     - 0
     - [31:0] saturating count
   * - 0x114 + 0x20 s
     - SLOT_COLLISIONS
     - RO
     - 0
     - [31:0] saturating count
   * - 0x118 + 0x20 s
     - SLOT_HELD
     - RO
     - 0
     - [31:0] saturating count

Control and process monitor
~~~~~~~~~~~~~~~~~~~~~~~~~~~

PROCMON_EN drives the monitor's ``enable`` input. A CTRL write that sets both PROCMON_EN and
PROCMON_START starts a window, and a write with PROCMON_EN clear starts nothing. PROCMON_BUSY rises,
and the tile counts the synchronized rising edges of ``osc_div`` for PROCMON_WINDOW core cycles. At
the end of the window PROCMON_COUNT takes the count and PROCMON_BUSY falls. PROCMON_COUNT keeps its
value until the next window ends, and a window of 0 sets it to 0 at once. A start while
PROCMON_BUSY is 1 abandons the running window and starts a new one. Clearing PROCMON_EN does not end
a running window. It ends as usual with the edges counted while the monitor was enabled. The
behavioural model toggles ``osc_div`` every 3.7 ns, so a window of ``W`` cycles counts
``W * 0.909 / 7.4`` edges, within one.

Counters and snapshots
~~~~~~~~~~~~~~~~~~~~~~

The tile counts the stream as it arrives on ``rx``, before any injection.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - FRAMES
     - frames of 12 bytes or more that end with a flag, good or not
   * - BYTES
     - destuffed bytes inside any frame (runts and aborted frames included), counted word by word
   * - FCS_ERRORS
     - frames counted in FRAMES that are not good
   * - ABORTS
     - frames ended by an abort, those inside one word included
   * - RUNTS
     - runts

The counters are 48 bits wide and wrap. Software reads them only through snapshots. In each cycle in
which ``time_snap`` is 1, all five counters and that cycle's ``time_count`` are copied to the shadow
registers, which the ``_LO`` and ``_HI`` registers return. A snapshot cannot tear, also on the cycle
in which a low part wraps. The eight tiles get ``time_snap`` in the same cycle, so a sweep over the
tiles saw one snapshot when all eight SNAP_TIME values agree. Each counter includes a word a fixed
number of cycles after the word was on ``rx_data``, and these depths are given in the specification
(section Aligner and checker).

REGEN_LATE counts recovery frames whose FCS was not replaced (specification, section Restuffer).
EVENTS_LOST counts lost events (specification, section Events). Both are read live,
saturate at 0xFFFFFFFF and clear only on a core reset.

Events
~~~~~~

Each accepted injection makes one event record. Reading EVENT0 pops the head of the event FIFO
into a holding register and returns its first word. EVENT1 and EVENT2 then return the held event's
time. A read of EVENT0 on an empty FIFO returns 0 (valid 0), pops nothing and clears the held
event, so EVENT1 and EVENT2 then read 0. STATUS[4:0] gives the FIFO level, 0 to 16.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - valid
     - EVENT0 bit 31
     - 1 when an event was popped
   * - slot
     - EVENT0 [27:24]
     - slot that fired
   * - ingress lane
     - EVENT0 [19:16]
     - lane of the injected byte on ``rx_data``
   * - egress lane
     - EVENT0 [11:8]
     - lane on ``tx_data`` of the first output byte that the injection changes
   * - offset
     - EVENT0 [1:0]
     - output words after the word's nominal output word (0 to 2)
   * - time
     - EVENT1 [31:0], EVENT2 [15:0]
     - ``time_count`` in the cycle in which the word was on ``rx_data``

The egress lane and offset are those of the first output byte that the injection changes. That is
the added escape character when a byte that arrived unescaped leaves escaped, and for a byte that
arrived escaped the byte after its escape character. At the top this byte leaves on the selected
``tx`` port in the egress lane, in cycle ``time + 22 + offset``, or one cycle later when an invalid
cycle falls between its nominal word and the word that carries it.

Slot registers
~~~~~~~~~~~~~~

Slot ``s`` (0 to ``NUM_SLOTS - 1``) has its registers at ``0x100 + 0x20 s``.

.. list-table::
   :header-rows: 1

   * - Type
     - Effect on the hit byte
     - Recover
   * - 0 and 3, bit flip
     - new value ``v XOR mask``
     - allowed
   * - 1, abort
     - abort sequence, rest of the frame sent as flags, mask ignored
     - ignored
   * - 2, bad escape
     - sent as 7D, ``v XOR mask``
     - allowed

A bit flip with a mask of 0 fires, counts and makes its event, but leaves the byte as it was. The
three counters of a slot clear only on a core reset. The arming, hit and hold-back rules are in the
specification (section Injector).

Top registers
-------------

Offsets are within 0x8000.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x504F5354
     - [31:0] identifier
   * - 0x004
     - TIME_LO
     - RW
     - 0
     - [31:0], a write stages the low part of a load, a read captures the timebase
   * - 0x008
     - TIME_HI
     - RW
     - 0
     - [15:0], a write loads the timebase, a read returns the captured [47:32]
   * - 0x00C
     - SNAP_INTERVAL
     - RW
     - 0
     - [31:0] cycles between ``time_snap`` pulses, 0 is off
   * - 0x010
     - SNAP_NOW
     - WO
     -
     - bit 0 = 1 issues one ``time_snap``
   * - 0x020 + 4 p
     - XC_SEL_p
     - RW
     - ``p``
     - [2:0] source tile of output port ``p`` (``p`` = 0 to 7)
   * - 0x040
     - SCRATCH
     - RW
     - 0
     - [31:0]

Timebase
~~~~~~~~

The timebase is a 48-bit counter of core cycles. It is 0 in the first cycle after the top's
internal core reset releases and counts up by one every core cycle, wrapping at 2^48. Each tile
sees the same value as ``time_count`` in the same cycle.

Writing TIME_LO only stages a value. Writing TIME_HI loads ``{TIME_HI, staged TIME_LO}`` into the
timebase, which counts on from the loaded value. Reading TIME_LO captures all 48 bits of the
timebase and returns the low 32, and a following read of TIME_HI returns the captured high 16, so
the pair cannot tear.

Snapshots
~~~~~~~~~

With SNAP_INTERVAL set to ``n``, the top issues a ``time_snap`` pulse every ``n`` cycles. A write to
SNAP_INTERVAL restarts the interval, and the first pulse comes ``n`` cycles after the write takes
effect. A write of 1 to SNAP_NOW bit 0 issues one pulse and leaves the interval as it was.

Cross-connect
~~~~~~~~~~~~~

Output port ``p`` carries the egress of tile ``XC_SEL_p``. One tile can feed several ports. A
change of XC_SEL_p switches the port between two words, so a frame on the port can be cut, and
the word at which the switch happens is not fixed because the write crosses clock domains.

Reset behaviour
---------------

Each domain can be reset alone. The handshake that keeps the two sides of each bridge in step is
described in the specification (section Resets and the APB crossing).

.. list-table::
   :header-rows: 1

   * - Case
     - Seen at the ports
   * - ``core_rst_n`` asserted
     - ``tx_valid`` and ``tx_data`` 0 at the tile and the top from the first core clock edge after
       ``core_rst_n`` falls (the cycle in which it falls still shows the old word), XC_SEL_p back to
       ``p`` at that edge, ``rx`` ignored. Each new APB access completes with PSLVERR after one
       wait state, without crossing, and reads 0. An access that the APB side has not yet issued
       to the core side is refused in the same way once the APB side sees the reset, and only a
       reset too short for the APB side to see lets it wait for the link and run normally. An
       access whose response has already crossed back to the APB side completes normally, up to
       three APB cycles after ``core_rst_n`` falls, and the reset then undoes a write. Any other
       access in flight when the reset starts ends with PSLVERR and leaves no effect, because the
       reset undoes it if the core side had taken it.
   * - after ``core_rst_n`` releases
     - all registers, counters, shadows and slots at their reset values, event FIFO empty, timebase
       0, the tile hunting for a flag
   * - ``apb_rst_n`` asserted
     - from the first ``apb_clk`` edge after ``apb_rst_n`` falls, no access is accepted and
       ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0. An access cut by the reset may
       still run once on the core side, and its result is dropped (a write may take effect, an
       EVENT0 read may pop). Traffic, counters and registers carry on.
   * - first access after ``apb_rst_n`` releases
     - waits with ``apb_pready`` low until both sides of the bridge are live again, then runs
       normally
   * - first access after ``core_rst_n`` releases
     - refused with PSLVERR while the APB side still sees the core reset (at most two core and
       three APB cycles after ``core_rst_n`` rises), then waits with ``apb_pready`` low until both sides of
       the bridge are live, and runs normally

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two slots hit one byte
     - The lowest slot number wins and fires. Each other slot counts one in SLOT_COLLISIONS,
       disarms and makes no event.
   * - a slot hits an FCS byte of a frame whose FCS is regenerated
     - The regenerated value is sent. The slot still counts in SLOT_FIRES and makes its event.
   * - an EVENT0 pop and an event entering the FIFO in one cycle
     - Both take effect. When the FIFO was full before the pop, the waiting event enters in that
       cycle or the next (the order is free), so a second event of the same slot in that cycle may
       be counted as lost.
   * - a new event of a slot in the cycle in which its pending register moves into the FIFO
     - The new event is kept in the pending register.
   * - an APB write to a slot while it is armed
     - Writing enable 0 disarms the slot and restarts its count. Other changes apply from the next
       word, and the frame or count in progress may see the old or the new values (the order is
       free). A nonzero interval written at or below the frames that the enabled slot has counted
       arms it only after its 16-bit count wraps, and an interval of 0 arms it at the next frame.
       Software changes a slot while it is disabled.
   * - SNAP_NOW and an interval pulse in one cycle
     - One ``time_snap`` pulse and one snapshot. The interval continues as before.
   * - a TIME_HI write while the timebase counts
     - The load replaces the count, and all tiles see the loaded value in the same cycle. Events of
       words already inside a tile get their times from the new value, because each tile derives
       the ingress time from ``time_count`` at its packer.
   * - reading TIME_LO and TIME_HI
     - TIME_HI returns the high part captured by the last TIME_LO read, so the pair is one value.
   * - EVENT1 or EVENT2 read before any EVENT0 read
     - Returns the held event's time, 0 after a core reset or after an EVENT0 read of an empty
       FIFO.
   * - PROCMON_START while PROCMON_BUSY
     - The running window is abandoned without a result, and a new window starts.
