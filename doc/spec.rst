POS monitor and error injector
==============================

The POS monitor and error injector (``nebo-posm``) sits behind the OTU4 gearbox of an 8-port 100G
transport tester. Each of its eight identical tiles serves one tester port. A tile takes one 96-bit
word of the POS byte stream per core cycle, checks each frame, counts what it sees, injects errors
at exact bytes under software control, and sends the changed stream on towards the gearbox at the
same rate. The top level holds the eight tiles, an 8x8 egress cross-connect, the APB decode and the
timebase that time-stamps each injected error.

The block is built in ASAP7. The core runs at 1.1 GHz, APB runs at 100 MHz on a separate clock, and
all flops except those listed under `Scan`_ are on a scan chain. The tile is hardened once and
placed eight times.

This document is the plan and the specification. The ports, registers and their behaviour are in
the interface specification. The RTL is frozen (see `RTL freeze`_), and the pipeline depths below
are those of the frozen RTL. The test cases, their runs and what each one covers are listed in the
test vectors document (section Cases).

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module and sign-off name
     - Planned size
     - Signal layers
     - Supply layers
   * - Tile
     - ``posm_tile``
     - 25,000 cells
     - M1 to M6
     - M1, M2, M5, M6 (pins on M6)
   * - Top
     - ``posm_top``
     - 16,000 cells, plus 8 tiles
     - M1 to M7
     - M7 to M9 over the tiles, bumps on M9

- ``posm_top`` instantiates the tiles as ``u_tile0`` to ``u_tile7`` without a generate block, so
  that physical names carry no brackets.
- The locked limits are ``signoff/posm_tile.limits.toml`` and ``signoff/posm_top.limits.toml``.
- One module per file. All storage is flops, and no array exceeds 2,000 bits.

``NUM_SLOTS`` (allowed 4 to 16) is 4. It was set after the first synthesis to the allowed value that
brings the tile nearest 25,000 cells, and even at 4 the tile stays far above that estimate. The
figures below are from synthesis at SS with LVT and RVT cells, before scan. At four slots 11,118 of
the cells are flops.

.. list-table::
   :header-rows: 1

   * - ``NUM_SLOTS``
     - Cells
     - Area (um2)
     - Setup at placement, 909 ps
   * - 8
     - 49,642
     - 7,546
     - missed by 215 ps
   * - 4
     - 42,458
     - 6,668
     - met

At eight slots three deep paths missed: from the packer's event fields into the event queue's lost
count, from the destuffer into the injector's growth count, and from the restuffer into the
compares of the packer's backlog steps.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Waveform (ns)
     - Used in
   * - ``core_clk``
     - ``core_clk``
     - 909 ps
     - 0, 0.4545
     - ``func``, ``capture``
   * - ``apb_clk``
     - ``apb_clk``
     - 10 ns
     - 0, 5
     - ``func``, ``capture``
   * - ``shift_clk0``
     - ``shift_clk[0]``
     - 5 ns
     - 0, 2.5
     - ``shift``
   * - ``shift_clk1``
     - ``shift_clk[1]``
     - 5 ns
     - 1.25, 3.75
     - ``shift``
   * - ``shift_clk2``
     - ``shift_clk[2]``
     - 5 ns
     - 2.5, 5.0
     - ``shift``
   * - ``shift_clk3``
     - ``shift_clk[3]``
     - 5 ns
     - 3.75, 6.25
     - ``shift``

The core period comes from the OPU4 payload: 104.36 Gb/s over 96 bits is 1.087 GHz, rounded
up to 1.1 GHz (909 ps). At that rate the words carry 105.6 Gb/s, so ``rx_valid`` is low in about
1.2% of cycles. ``apb_clk`` is asynchronous to ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks at the group roots
   * - ``func`` (main mode)
     - 0
     - 0
     - ``core_clk`` and ``apb_clk``
   * - ``shift``
     - 1
     - 1
     - ``shift_clk[g]`` on group ``g``
   * - ``capture``
     - 1
     - 0
     - two ``core_clk`` pulses after ``scan_en`` falls

The mode names are also the names of the SDC files and of the sign-off modes. All clocks that the
``shift`` SDC creates have names that start with ``shift_``.

Tile pipeline
-------------

The tile is one pipeline with no backpressure. One word enters and one word leaves in each cycle,
valid or not. Stage ``k`` holds the word that was on ``rx_data`` in cycle ``c`` during cycle
``c + k``, and each row below gives the stages of the registers that a unit holds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - 1
     - ingress register
     - ``rx_valid``, ``rx_data``
   * - 2 to 3
     - ``posm_destuff``
     - lane classes, escape carry, frame state, payload index, segments, tags, droppable flags
   * - 4 to 5
     - ``posm_injector``
     - slot match, priority, hold-back, masks (the lane stream leaves at stage 5)
   * - 6
     - ``posm_compact``
     - seg0 and seg2 bytes with their masks, frame end events
   * - 7
     - ``posm_align``
     - full word and last word of each frame
   * - 8 to 12
     - ``posm_checker``, ``posm_crc_loop``
     - data term, CRC loop, tail step, counters
   * - 8 to 13
     - ``posm_fcs_regen``
     - CRC of the masked bytes, FCS delta, regenerator table (stage 13)
   * - 6
     - ``posm_lane_encode``
     - lane stream reduced to the fields of the back end
   * - 7 to 15
     - ``posm_lane_delay``
     - lane stream delay line, one register per stage
   * - 16 to 17
     - ``posm_restuff``
     - 0, 1 or 2 output bytes per lane, FCS replacement, abort fill
   * - 18 to 19
     - ``posm_packer``
     - backlog loop, drop and expand decisions, prefix sums, scatter, 36-byte buffer
   * - 20
     - egress register
     - ``tx_valid``, ``tx_data``

The restuffer reads the regenerator table in cycle ``c + 16``. The rules under `Latency and
backlog`_ bind the split of the stages. Around the datapath sit ``posm_apb_bridge`` and
``posm_tile_regs`` (the APB slave and the core-clock register file), ``posm_clock_ctrl``,
``posm_procmon_count`` with the ``posm_procmon`` black box, and the wrappers ``posm_clock_gate``,
``posm_clock_mux``, ``posm_sync`` and ``posm_reset_sync``.

Destuffer
~~~~~~~~~

The destuffer puts each lane in one of four classes:

- FLAG, a 0x7E byte.
- ESC, an active escape character. An escape is active when it is not itself the escaped byte of
  the escape before it.
- DATA, a raw data byte.
- EDATA, the byte after an active escape. Its value is the wire byte XOR 0x20.

The escape state carries across words in a one-bit loop. An ESC followed by a flag is an abort. The
flag lane stays a FLAG, closes the aborted frame and may open the next one. After a core reset the
destuffer hunts, and bytes before the first flag belong to no frame.

A word is cut into segments. A frame starts at its first byte, so a frame opened by a flag in
lane 11 is a frame of the next word. Seg0 holds the bytes of the frame that is open at the start of
the word, and that frame may end in the word. Inner frames have their first byte and closing flag
in the word, so they hold at most 11 bytes and are only counted. Seg2 is the frame that starts in
the word and is still open at its end. An ESC lane belongs to the segment of the byte that it
escapes, and an ESC in lane 11 belongs to the frame it is in.

- Each data byte carries its payload index (its 0-based position among the destuffed bytes of its
  frame, 16 bits, saturating at 0xFFFF). An ESC lane carries the index of the byte it escapes.
- A 4-bit frame tag counts seg2 frames. All bytes of a frame that crosses a word boundary carry
  it, and inner frames have no tag.
- A FLAG lane is droppable when the wire byte before it (across words, valid words only) is also a
  flag, which makes it an idle flag. Any FLAG lane can be expanded.

Injector
~~~~~~~~

The injector holds ``NUM_SLOTS`` slots. Each slot has enable, type, recover, interval, offset and
mask registers (see the interface specification, section Slot registers).

- A slot counts seg2 frames while it is enabled, and its count restarts at 0 when it is disabled.
  On the interval-th counted frame (an interval of 0 acts as 1) the slot is armed for that frame
  and the count restarts. Inner frames are never counted or injected.
- An armed slot hits the DATA or EDATA byte of its frame whose payload index equals its offset. It
  disarms when it hits, when it is held back, when it collides and when the frame ends.
- When two slots hit the same byte, the lowest slot number wins. Each other slot counts a collision
  and disarms. The winner is an injection candidate.
- The new value is ``v' = v XOR mask``, where ``v`` is the destuffed value. An abort replaces the
  byte with the abort sequence and ignores the mask.
- A slot can hit an FCS byte, because the injector does not know ``N`` yet. The byte is injected
  like any other unless the frame's FCS is regenerated, in which case the regenerated value is
  sent (see `Restuffer`_).

Each candidate may add bytes at the restuffer (its expansion):

.. list-table::
   :header-rows: 1

   * - Type
     - On a DATA byte
     - On an EDATA byte
   * - bit flip (type 0 or 3)
     - +1 if ``v' != v`` and ``v'`` is 0x7E or 0x7D, else 0
     - 0
   * - abort (type 1)
     - +1 (7D 7E)
     - 0 (its escape character, then 7E)
   * - bad escape (type 2)
     - +1 (7D, ``v'``)
     - 0

A candidate is held back in the cases below, and each hold-back counts one in the slot's HELD
counter.

- A bit flip on an EDATA byte with ``v' = 0x5E`` is held back alone. Sent escaped it would be 7D 7E,
  an abort, and sent raw it would shrink the frame by one byte.
- A bad escape with ``v' = 0x7E`` is held back alone, because 7D 7E would be an abort.
- Word hold-back. Let ``X`` be the sum of the expansions of the word's candidates, plus 4 for each
  frame that holds no reserve yet and gets a candidate with recover set (bit flip or bad escape) in
  this word. The open frame and the new frame of a word count separately. If ``b_bound + X > B``,
  all candidates of the word are held back. Otherwise all of them are accepted (each counts in
  FIRES), and a frame hit by an accepted candidate with recover set now holds its recovery reserve.
  The 4 bytes cover the regenerated FCS, whose four bytes may each need an escape.

``b_bound`` is the injector's upper bound on the packer backlog plus the escapes that the
regenerated FCS of a reserved frame may still add. It is ``b_g + 4 r``, where ``r`` is 1 while the
open frame holds a reserve. ``b_g`` is reset to ``R`` and follows each valid word as
``b_g' = G(b_g, 12 + E + 4 c, F, D)``. ``E`` is the expansion of the word's accepted candidates,
``c`` is 1 when a frame that holds a reserve closes in the word, ``F`` is the number of FLAG lanes
and ``D`` the number of droppable lanes. A reserve therefore enters ``G`` only at the frame's
closing flag, after every byte of its FCS has passed. Counted at the first candidate, as in the
first design, it could be dropped against idle flags ahead of the frame while the escapes came
words later in back-to-back traffic, and a byte could leave two words late. The packer uses the
same function:

.. code-block:: text

   G(b, n, F, D):  u = b + n - 12
                   k = clamp(u - R, -R * F, D)
                   return u - k

A frame is a recovery frame when an accepted bit flip or bad escape of a slot with recover set hit
it, and no accepted abort hit it. Its FCS is regenerated only if it was already a recovery frame in
the word that holds its first FCS byte (see `Restuffer`_), so that its reserve is in ``b_bound``
before any regenerated byte leaves. The lane stream leaves the injector at stage 5 with, for each
lane, the wire byte, class, droppable flag, segment, payload index, frame tag, the accepted
injection (slot, type, ``v'``) and, for each word, the recovery bit of its open and new frames. An
accepted bit flip or bad escape also sends a mask to the compaction, lined up with its byte. It is
``v XOR v'`` for a bit flip and ``v XOR v' XOR 0x20`` for a bad escape, because the far end decodes
the byte after the escape as ``v' XOR 0x20``. A recovered frame with a bad escape therefore arrives
with a good FCS and one changed byte.

Aligner and checker
~~~~~~~~~~~~~~~~~~~

The compaction gives the seg0 bytes with their masks, the seg2 bytes, the seg0 end event (normal
end or abort) and the counts of inner runts and aborts. The aligner folds the bytes of each frame
into 12-byte aligned words with the first byte of the frame in aligned lane 0, and keeps a residue
of up to 11 bytes. Only one frame of 12 bytes or more can end in one ingress word, so the aligner
issues at most one full word and the last word of that frame (1 to 12 bytes) per cycle. Aborted
frames and runts are counted and dropped here, with no CRC.

The CRC loop holds only the state term: ``state' = state * x^96 mod P XOR data``, where the data
term is computed a stage earlier. The tail step, ``final = state * x^(8n) XOR term(last n bytes)``,
sits outside the loop. The FCS is that of RFC 1662 (interface specification, section Stream
format).

The five counters are 48 bits wide, split into a 12-bit low part and a 36-bit high part with a
registered carry. The small low part lets the testbench time a snapshot on a carry cycle. On
``time_snap`` the shadow registers take the high part plus the pending carry, the low part and the
``time_count`` of that cycle, so a snapshot cannot tear.

Every counter includes a word 11 cycles after the word was on ``rx_data``. A frame, FCS error,
abort or runt counts with the word that holds the frame's closing flag. The byte, abort and runt
counts are delayed to the CRC verdict, so all five counters agree. The tile registers ``time_snap``
and ``time_count`` once at its input, and a snapshot for which ``time_snap`` is 1 at the tile's port
in cycle ``s`` therefore covers the words received up to cycle ``s - 11`` and records the
``time_count`` of cycle ``s``.

FCS regenerator
~~~~~~~~~~~~~~~

For each recovery frame that ends with a flag and holds 12 bytes or more, the regenerator runs the
CRC over the frame's bytes XOR their masks. The new FCS is the RFC 1662 FCS of the first ``N - 4``
bytes after the masks. The datapath gets it as a delta, ``Fn = Ftx XOR Linv(R' XOR 0xDEBB20E3)``,
where ``R'`` is the CRC register over all ``N`` masked bytes, ``Ftx`` is the frame's last four
bytes after the masks, and ``Linv`` inverts the zero-preset CRC of four bytes. Both forms give the
same bytes.

The result goes into a table of 4 entries indexed by ``tag[1:0]``. An entry holds valid, the 4-bit
tag, recover, the length ``N`` (16 bits) and the FCS (32 bits), 216 bits in all. Each tagged frame
writes its entry when it ends. Recover is 0 when the frame is not a recovery frame, is a runt, was
aborted or holds more than 65,535 bytes. The last case needs a flag of its own beside the saturating
length, which the destuffer keeps, because a saturated ``N`` cannot place the FCS bytes.

Four entries are enough. A frame with tag ``t`` that closes in word ``F`` is read by the restuffer
no later than ``c_F + 16``. The frame with tag ``t + 4`` must cross four more word boundaries before
it can end, so its entry is written no earlier than ``c_F + 4 + 13``. The full 4-bit tag in each
entry catches a stale entry when a read comes too early.

Restuffer
~~~~~~~~~

For each lane, in order, the restuffer sends 0, 1 or 2 bytes.

- FLAG lanes send 7E. ESC lanes send 7D, except in the FCS shrink case below. A byte whose value did
  not change keeps its wire encoding, including an escape that was not needed.
- A changed byte (new value differs from the decoded value, by injection or FCS replacement) that
  arrived as EDATA stays escaped: its ESC lane is kept and the lane sends ``v' XOR 0x20``.
- A changed byte that arrived as DATA is sent as 7D, ``v' XOR 0x20`` when ``v'`` is 0x7E or 0x7D,
  and as ``v'`` otherwise.
- Abort: a DATA lane sends 7D 7E, and an EDATA lane sends 7E after its escape character. All later
  wire bytes of that frame up to its closing flag are then sent as 0x7E, one byte for one. These
  fill flags can neither be dropped nor expanded.
- Bad escape: a DATA lane sends 7D, ``v'``, and an EDATA lane sends ``v'`` raw after its escape.

FCS replacement. The restuffer reads entry ``tag[1:0]`` at the first lane of a tagged frame whose
payload index is ``N - 4`` or more (an ESC lane counts with the index it carries). If that entry is
valid, has the frame's tag and has recover set, and the lane stream marks the frame as a recovery
frame in that word, the four FCS bytes (indexes ``N - 4 + k``, ``k = 0..3``) get the new values
``Fn[k]``. Otherwise the frame keeps its bytes. A frame whose first recovery candidate hits one of
its own FCS bytes after the first of them has passed therefore keeps its old FCS and counts in
REGEN_LATE. The decision is
taken once per frame, when the first FCS byte or its escape passes. A regenerated byte is encoded
like any changed byte, with one exception: a new value of 0x5E on a byte that arrived as EDATA is
sent raw and its ESC lane sends nothing, a shrink of one byte. The packer's reserve covers it. FCS
replacement wins over an injection on an FCS byte, and the injection still counts and has its event.

REGEN_LATE counts each recovery frame whose FCS was not replaced, once, at its closing flag. Read
literally, this also counts a recovery frame that ends as a runt or with an abort, since such a
frame has no regenerated FCS.

Packer
~~~~~~

The packer holds a backlog of ``b`` bytes (0 to ``B``) in a 36-byte buffer. A core reset sets
``b = R`` with ``R`` flags in the buffer. For each valid word with ``n`` bytes from the restuffer,
``F`` FLAG lanes and ``D`` droppable lanes:

- ``u = b + n - 12`` and ``k = clamp(u - R, -R * F, D)``.
- Drop: for ``k > 0`` the ``k`` lowest-numbered droppable lanes send nothing.
- Expand: for ``k < 0`` the FLAG lanes, in lane order, each send up to ``R`` extra flags (up to
  ``R + 1`` flags in all) until ``-k`` extra flags have been sent. The first FLAG lane sends
  ``min(R, -k)`` extra flags, the next ``min(R, -k - R)``, and so on.
- Reserve: ``b' = u - k``, so the backlog returns towards ``R`` whenever flags allow.
- The output word is the first 12 bytes of the buffer's ``b`` bytes followed by the new bytes.

The word is not short as long as ``b' >= 0``, which the RTL asserts. Only idle flags are dropped,
so each frame keeps a closing flag, which may also open the next frame. An expansion happens only
when ``u < R`` and a drop only when ``u > R``, so ``b' <= max(u, R)`` and the bound ``B`` of the
injector still holds. At most ``B + 24 = 36`` bytes are held before the drop and expand decisions,
which sets the buffer size, and at most ``12 + B`` after them. Invalid words hold
the state and leave as ``tx_valid = 0`` with ``tx_data = 0``.

In steady traffic the backlog sits at ``R``. A byte therefore normally leaves 4 lanes later than it
arrived, and lanes 8 to 11 move into the next output word.

The reserve and the FCS shrink. The reserve exists for the FCS shrink of the restuffer, which is the
only way in which a word can carry fewer bytes than it has lanes apart from a drop. A shrink
removes one byte, only at one of the four FCS bytes of a recovered frame, so a frame shrinks by at
most four bytes. The backlog keeps ``b >= R - P`` after every word, where ``P`` is the number of
shrinks of the frame still open at the end of the word:

- A word without a FLAG lane closes no frame, and its shrinks belong to the open frame. Without an
  expansion ``b' >= min(b, R) - s``, where ``s`` is the word's shrinks, because injections only add
  bytes and a drop never takes the backlog below ``R``.
- A word with a FLAG lane closes the frame that was open at its start, whose shrinks, at most 4,
  were all that kept ``b`` below ``R``. Its first FLAG lane alone can add ``R = 4`` flags, so
  ``b' >= min(R, R - P' + R * F - 4) >= R - P'``, where ``P'`` counts the shrinks of the frame
  that the word leaves open. Frames that start and end inside the word hold at most 11 bytes and
  have no regenerated FCS.

With ``P <= 4 = R`` the backlog never falls below 0, whatever the traffic, and a word never leaves
short. A tester that sends one recovered frame again and again, with escaped FCS bytes that
regenerate as 0x5E and one shared flag, has its reserve refilled at each flag (test case
``repeat``). With one extra flag at a FLAG lane, as in the first design, a frame
that shrinks by four bytes leaves a word short at its second recovered copy, and a frame that
shrinks by two lowers the backlog to 1 once idle flags let the injector accept further copies.
In traffic without idle flags the injector holds back every copy after the second, because each
closed frame's reserve stays in ``b_bound`` until a drop takes it out.

Events
~~~~~~

The packer turns each accepted injection into an event. ``p`` is the backlog ahead of the word plus
the position of the first output byte that the injection changes (interface specification, section
Events) among the bytes that the word sends after the drop and expand decisions. The event holds
the slot, the ingress lane, the egress lane ``p mod 12``, the cycle offset ``p div 12``, and the
ingress time, which is the ``time_count`` of the cycle in which the word was on ``rx_data``. The
event leaves the packer at stage 19, where the registered ``time_count`` holds the value of cycle
``c + 18``, so the event queue counts back 18 cycles.

Each slot has one pending-event register. An event that finds its slot's register full is lost and
counts in EVENTS_LOST. Of two events of one slot in one word, only the one of the lower ingress
lane can be kept, and the other is lost. Each cycle the lowest-numbered full pending register moves
into the event FIFO (16 entries of 64 bits, 1,024 bits) unless the FIFO is full. A pending register
that moves in a cycle can take a new event of its slot in the same cycle.

The FIFO takes one event per cycle and keeps a burst of ``16 + NUM_SLOTS`` events. Software drains
it with three reads per event. With the access time given in the interface specification (section
APB access), the bus drains about one event every 165 ns, near 6 million events per second shared by
the eight tiles. A slot with an interval of 1 on short frames fires far faster than that, and the
surplus is counted as lost.

Latency and backlog
-------------------

The tile latency is fixed at ``L = 20``, the packer reserve ``R = 4`` and the backlog bound ``B = 12``
(``R`` included).

- A word on ``rx_data`` in cycle ``c`` has its bytes on ``tx_data`` in cycle ``c + 20``, in the
  same lanes, when the backlog ahead of them is 0.
- A byte in lane ``i`` with a backlog ``b`` ahead of it leaves in lane ``(i + b) mod 12``, and
  ``floor((i + b) / 12)`` output words after its nominal word (0, 1 or 2). An invalid cycle between
  the two words adds one cycle.
- Invalid words pass at latency ``L`` and leave as ``tx_valid = 0`` with ``tx_data = 0``.
- The top adds 2 cycles: the register beside the tile and the output register after the 8:1 mux.

Accepted gap pattern. ``rx_valid`` is low in at most one of any 8 consecutive cycles, and not in
two cycles in a row. The gearbox needs about one in 85. Beyond this pattern all words still
pass, but a recovered frame may leave with its old FCS (counted in REGEN_LATE), and a byte carried
into the next output word waits for the next valid word.

Longest latency. Let ``e`` be the escapes that the regenerated FCS of the open reserved frame may
still add (at most 4, and 0 without a reserve). The injector's bound keeps ``b + e <= b_bound``
after every word:

- The packer's byte count in a word is ``12 + E`` plus the escapes it sends now, minus its shrinks,
  and the escapes it sends now come out of ``e``.
- ``G`` never falls when its byte count rises, and rises by at most one for each byte added.
  Bytes that the packer sends before the injector counts them (an escape before the closing flag)
  are covered by the reserve's ``4 r``, and the reserve enters ``G`` at the closing flag.
- The packer's flag expansion acts only below ``R`` and leaves ``b' <= R``, so it adds nothing
  ahead of a byte beyond what the bound allows.

The injector accepts a word only with ``b_bound + X <= B``, so a byte in lane 11 has at most
``11 + B`` bytes ahead of it in its nominal output word and leaves at most one output word late.
The longest latency at the top is therefore

.. code-block:: text

   L + 2 + floor((11 + B) / 12) + 1 gap cycle = 20 + 2 + 1 + 1 = 24 cycles

which meets the requirement of 24 cycles. A bound of 13 or more would add a second word of offset
and break it.

Fill-level loop. The packer's backlog register is the one loop of the back end. Stage 18 takes
precomputed steps for both edges of the clamp, ``raise = kept - 12`` with every droppable lane
dropped and ``lower = widened - 12`` with every FLAG lane sending ``R + 1`` flags, so that the loop
holds two adds of 7 bits, two compares with ``R`` and a three-way select. The wider ``lower`` step
(up to ``24 + 4 * 12 - 12 = 60``) adds one bit to the adds of the first design.

Regenerator timing. Let the closing flag of a recovery frame arrive in word ``F``, on ``rx_data``
in cycle ``c_F``. The end of the frame is known at the destuffer, and the result then needs the
compaction, the aligner, the data term, the CRC loop, the tail step, the FCS delta and the table
write. The plan allowed that path to make the entry readable from cycle ``c_F + 14``. As built
it takes stages 6 to 13, so the entry is readable from ``c_F + 13``, one cycle earlier than the
rule below needs.

The restuffer must decide at the first FCS byte of the frame, in word ``X``. The four FCS bytes take
at most 8 wire bytes when all four are escaped, and those fit in the word before ``F`` even when the
flag is in lane 0. So ``X`` is ``F`` or the valid word before it, and with at most one invalid cycle
between them ``c_X >= c_F - 2``. If the restuffer reads the table for word ``X`` in cycle
``c_X + d``, the read is never early when ``c_F - 2 + d >= c_F + 14``, which gives ``d = 16``. The
restuffer therefore reads the table in cycle ``c + 16``, and the restuffer's output register, the
packer and the egress register take stages 17 to 20, which makes the tile latency 20.

Resets and the APB crossing
---------------------------

``core_rst_n`` and ``apb_rst_n`` assert asynchronously and are released in their domain through
``posm_reset_sync`` (two flops, not scanned). All other flops have a synchronous reset or none,
because ASAP7 scan flops have no asynchronous reset.

Each tile and the top have one ``posm_apb_bridge``. It forwards each access to the core-clock
register file with a request toggle (APB to core) and an acknowledge toggle (core to APB), each
through ``posm_sync``. Address, direction and write data are held stable while the request crosses,
and read data and the error flag are held stable by the core side until the acknowledge is seen.
``apb_pready`` stays low until the acknowledge arrives.

Reset handshake. The bridge has a link reset of its own in each domain, made by
``posm_link_reset`` beside the domain's reset synchronizer and clocked by the same raw clock. Its
input is the AND of the two synchronized domain resets, so a reset of either domain starts both
link resets at once, asynchronously. Each gives two outputs:

- ``link_n``, the last of three flops with asynchronous clear. It falls at once when either reset
  starts and rises three edges of its own clock after both domain resets are released. It goes
  to the other side only, through a two-flop synchronizer.
- ``local_n``, a plain flop that takes the second of those flops at each edge. It resets the
  side's own handshake registers. It falls only at a clock edge, so every register that it resets
  sees the same value at each edge, even at the edge when the reset starts. It rises at the same
  edge as ``link_n``.

Each side acts as follows:

- The APB side's ``local_n`` resets the request toggle and its live flag. The core side's resets
  the acknowledge toggle, its live flag, its busy flag and the request pulse.
- A side goes live one cycle after it sees the other side's ``link_n`` high, and only a live side
  issues or takes a request. It stays live until its own ``local_n`` falls.
- ``link_n`` is cleared asynchronously when either reset starts, and it rises at the edge at which
  its side's registers take their reset values for the last time. The one cycle that the other
  side waits covers the different settling of the synchronizer bits. So a live side sees only the
  other side's registers from after the last reset, and both toggles are 0 when the link comes up.
- The APB side's bus state (busy, ``apb_pready``, ``apb_pslverr``, ``apb_prdata``) follows the APB
  reset alone. An access in flight ends with PSLVERR in the cycle after the APB side's live flag
  falls, so even a core reset too short for the APB side's copy of it ends the access.
- The APB side issues an access only when the last request has its acknowledge (both toggles
  equal) or the link has been reset since. An APB reset clears the bus state at once, while the
  core side may still take the last request from the held address and data, which must not change
  under it.
- The core side keeps an outstanding flag from the request that it gives the register file to the
  response, reset only by the core reset. It takes no new request while the flag is set, so that a
  response of an access cut by an APB reset can never answer a later access.
- The result registers (read data and error flag) have no reset and change only when the core side
  takes a response, so a reset of either side cannot change data that the APB side is taking.

No step counts cycles of the other clock, so the handshake holds at any ratio of the two clocks,
in both directions and with resets of either domain at any phase. No access runs twice, runs from
stale address or data, or runs without a request, and no toggle change of a reset is taken for an
access. The first bridge cleared its toggles through cleared flags that each side set from a
view of the other that was two of its own cycles old, which held only with a core clock much
faster than the APB clock. With a 10 ns or 13 ns core clock an access after short resets of both
domains could return another access's result (verification plan, section Bridge under resets).

Reset of the core domain alone.

- The output registers have synchronous resets. ``tx_valid`` and ``tx_data`` read 0 from the
  first core clock edge after ``core_rst_n`` is asserted, so the cycle in which ``core_rst_n``
  falls still shows the old word. The cross-connect select registers return to their reset values
  at the same edge. ``rx_data`` is ignored while the reset is asserted.
- The APB side sees the core reset through a synchronizer and completes each new access with
  PSLVERR after one wait state, without a request, until it sees the reset released. An access in
  flight when the reset starts ends with PSLVERR, except one whose response has already crossed
  back (interface specification, section Reset behaviour). If the core side took it before the
  reset, the reset of the register file, counters and event FIFO undoes it.
- After the release the destuffer hunts, the packer holds ``R`` flags, ``b_bound = R``, the counters
  and the event FIFO are empty, and all registers hold their reset values.

Reset of the APB domain alone.

- The bridge accepts no access, and ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0.
- The core side's link reset clears its toggle and busy flag. An access that the register file
  has already taken still completes there and its result is dropped: a write may take effect, and
  a read of EVENT0 may pop its event.
- The datapath, counters and registers are untouched.

First access after a reset. After an APB reset, the first access waits with ``apb_pready`` low
until both sides are live, and then runs normally. After a core reset, an access is refused with
PSLVERR until the APB side sees the release, at most two core and three APB cycles after
``core_rst_n`` rises, and the accesses after that wait for the link, which comes up within four
cycles of each clock after the APB side's own link reset is released.

The link resets and their flops are not scanned, like the domain reset synchronizers, and sit on
the raw clocks, so that no shift clock reaches them.

Test
----

Clock structure. ``posm_clock_ctrl`` passes ``core_clk`` through ``posm_clock_gate`` with the enable
``~test_mode | pulse_en`` and the test enable tied to 0. This is the pulse clock. Each group root is
``clk_grp[g] = posm_clock_mux(test_mode & scan_en, shift_clk[g], pulse clock)``, and each APB root
is ``apb_grp[g] = posm_clock_mux(test_mode & scan_en, shift_clk[g], apb_clk)``. In ``func`` the gate
is always open and all four roots carry the same clock, which the tree balances together. Register
banks are gated functionally by ``posm_clock_gate`` with its test enable on ``scan_en``.

The kit has no clock mux cell, so ``posm_clock_mux`` is an INVx1 and an AO22x2. This form is not
glitch free, and its select (``test_mode & scan_en``) may only change while both clock inputs are
low, which the tester guarantees.

Capture
~~~~~~~

This is the simplest form of the launch and capture clocking of *Enhanced LCCG: A Novel Test Clock
Generation Scheme for Faster-than-at-Speed Delay Testing* (section II.A): when scan enable falls,
one launch and one capture edge follow, here at the core clock rate.

- The top synchronizes ``scan_en`` into ``core_clk`` once (``posm_sync``) and sends the result, as
  ``capture_start``, through the same number of register stages to each tile and to the top's pulse
  controller. So all nine controllers see the fall in the same cycle.
- The pulse controller runs on ``core_clk`` ahead of its gate, because it must count while the gate
  is closed. It is reset with the core and is not scanned.
- ``capture_start`` is a level. Four cycles after the controller sees it fall, the controller raises
  ``pulse_en`` for two cycles, so two ``core_clk`` pulses reach the groups. At a tile the pulses are
  the 6th and 7th rising ``core_clk`` edges after ``capture_start`` falls. ``pulse_en`` then stays
  low until ``capture_start`` has been 1 again.
- The tester holds the shift clocks low across each ``scan_en`` edge, so the root muxes switch
  between two low inputs.

``scan_en`` settles at all scan enable pins within the two synchronizer cycles and the four-cycle
wait, at least 5.4 ns, before the launch pulse.

Scan
~~~~

The tester drives the four shift clocks of the table under `Clocks and modes`_, each a quarter
period after the one before, so that the current of a shift cycle is spread over four quarters.

- Each flop of a tile belongs to one of four groups. Group ``g`` is clocked from ``shift_clk[g]``
  in all tiles and in the top. The groups hold flop counts within 5% of each other, and each group
  is spread over the whole tile.
- Each tile has 8 chains. Each chain passes groups 0, 1, 2 and 3 in that order, so each boundary
  steps a quarter period later. With the tile's flop count (see `Levels and names`_) a chain is
  about 1,390 flops long.
- A lockup latch (DLLx1, open while the launching group's clock is low) sits at each group
  boundary. The next group captures 1.25 ns after the launch, before the latch opens, so the hold
  margin at each boundary is at least 1.25 ns.
- The clocks are not rotated from tile to tile. A tile whose group order wrapped from
  ``shift_clk3`` to ``shift_clk0`` would read one bit twice at the start of each shift burst.
- Tile ``k`` chain ``c`` is top chain ``8k + c``. The top's flops form four groups and the
  chains 64 to 67.
- Not scanned: the reset synchronizer flops, the capture pulse controller's flops and the flops
  of the APB bridge's link resets, and at the top also the ``capture_start`` synchronizer and its
  stages. All of them run on the raw ``core_clk`` or ``apb_clk``, which no shift clock reaches.
  The chain map lists each one with its rule (19 in a tile, 39 of the top's own). No group's
  segment of a chain ends on a synchronizer stage.
- APB flops shift on ``shift_clk[g]`` through separate root muxes.

The scan ports stand in the RTL (``scan_in`` unused, ``scan_out`` tied 0). The scan script swaps
the flops for SDFH cells after the floorplan and stitches the chains by location after the first
global placement. SDFH has only a QN output, so chains invert, and the chain map records each
inversion.

Top
---

- ``posm_apb_decode`` works on ``apb_clk``. ``apb_paddr[15:12]`` 0 to 7 selects tile ``k`` (which
  sees ``apb_paddr[11:0]``), 8 selects the top registers behind the top's bridge, and other
  values complete at once with PSLVERR. While the synchronized APB reset is asserted the decode
  answers 0 on all three response outputs, as the bridges do.
- The timebase is a 48-bit counter of core cycles. ``time_count`` and ``time_snap`` reach each tile
  through one register stage beside the tile. That stage is fed with the timebase's next value, so
  a tile's ``time_count`` equals the timebase in the same cycle. The next value reaches the stages
  as a second counter register that runs one ahead of the timebase, or as the value being loaded,
  so no adder sits in front of the long wires to the stages. The event time stamps of every tile,
  which the testbench compares, show any difference between the two counters.
- Each tile's ``tx`` (97 bits) is registered beside the tile. Output port ``p`` then takes the
  source tile selected by ``XC_SEL_p`` through an 8:1 mux into its output register.
- ``posm_clock_ctrl`` at the top is the same as in the tile.

Floorplan
---------

Tile
~~~~

Size. The plan started from an estimate of the first synthesis: about 6,000 scan flops at 0.36 um2
and 19,000 other cells at about 0.10 um2, 4,060 um2 in the scan netlist. The clock tree, hold
buffers and repair add 8 to 24% on ASAP7, so the estimate sized from 1.15 times that, 4,670 um2. At 52%
utilization this needed 8,980 um2, and with the keep-out a core of about 95.5 um square.

The synthesized tile is much larger than that estimate, with nearly twice the flops and 1.6 times
the other cells (see `Levels and names`_). The core is therefore sized from the routed four-slot tile. Its
first layout, in a core of 123.93 um, routed at 8,139 um2 of placed cells (53.5%), because repair
with its setup and hold margins added 221 um2 after the core had been sized. At 52% that needs
15,652 um2, and with the 146 um2 keep-out 15,798 um2, a core of 125.7 um. The core is 467 rows by
2,335 sites, 126.09 um square, the size nearest to that which keeps the top's channels between 9.5
and 10 um (see the top's floorplan below). With four rows (1.08 um) of margin on each side the tile
is 128.25 um square, 16,448 um2. Utilization counts placed standard cells with taps (fill and decap
excluded) over the core area less the keep-out.

Keep-out. The 12 x 12 um keep-out at the north-east corner holds ``posm_procmon``. It is rounded up
to whole rows (0.27 um) and sites (0.054 um), which gives 223 sites by 45 rows, 12.04 x 12.15 um.
The monitor's LEF obstructs M1 to M6 over its body, so the tile places no cell, routes no wire and
lays no grid there. Its supply pins are on M6 along its west edge, where the tile's M6 straps end.

Placement follows the data flow from west to east: the destuffer and checker in the west third,
the injector in the middle, and the regenerator, restuffer and packer in the east third. The
register file, bridge and clock controller sit along the south edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - West
     - ``rx_valid``, ``rx_data`` in lane order
     - 97
   * - East, south of the keep-out
     - ``tx_valid``, ``tx_data`` in lane order
     - 97
   * - South
     - APB, ``core_clk`` and ``core_rst_n`` near the middle, timebase, test
     - 157

Lane 0 is the north end of each bus, with the valid bit ahead of it. The west and east pins are on
M4 and the south pins on M5. The east edge below the keep-out is about 112 um long, so 97 pins sit
about 1.15 um apart.

Top
~~~

- The eight tiles stand in one column, tile 0 at the north, all in R0, with channels of at most
  10 um between them. Each tile's ingress pins face the west edge of the die at the tile's row.
- The channels hold no rows and carry wires only. With rows in them the placer filled the channel
  nearest the middle of the strip with logic and hold buffers, and global routing overflowed there.
- A strip 39.744 um wide east of the column holds the cross-connect, the APB decode, the timebase,
  the top registers and the top clock controller.
- The egress pins of all eight ports are on the east edge at mid-height, beside the cross-connect,
  with ``core_clk`` between ports 3 and 4. APB, test and reset pins and ``apb_clk`` are on the
  south edge. The core clock enters at mid-height so that its tree reaches both ends of the column
  equally soon. From the south edge the tree had 821 ps of insertion at SS, and the 5% derates on
  it cost 21% of the top's cell area in hold buffers.
- Each tile's south pins are reached through the channel below it. Vertical trunks run on M3 and M5
  in the strip, with a counted share on M7 over the tiles.
- The rows west of the column hold the rx hold buffers, which the repairs after global placement put
  in. They are kept out of global placement, because registers that the placer put there (time and
  capture stages, a lockup latch) drew a branch of the clock tree round the tiles, and balancing
  padded the whole core tree to match (latency up to 1,058 ps against about 710).
- Each cross-connect stage register, with its reset gate, is moved after global placement a quarter
  of the way from where the placer put it, beside the output multiplexers, towards the tile pin
  that it samples. The 480 um from an end tile to the multiplexers is then shared between the
  tile's cycle and the stage's, and the tile's ``tx`` budget holds (`Tile port budgets`_). Beside
  the tile, the stages' synchronous reset from mid-height missed setup and each short tile path
  took up to ten hold buffers; halfway, the tree builder delayed the whole core tree by 350 ps.

The strip width comes from the trunks. Each tile's egress bus (97 bits) runs as a trunk to the
cross-connect at mid-height, about 3.5 tile pitches (476 um) from the end tiles. A 37.8 um strip
has 1,050 M3 and 787 M5 tracks, about 1,380 at 75% use, against 776 trunk wires plus the APB,
timebase and control nets. A 20 um strip gave 728 tracks, which did not fit. The strip was later
widened to 39.744 um, a multiple of the 1.728 um grid. A 9.99 um channel has about 480 usable
horizontal tracks on M2, M4 and M6 against the 157 south nets of a tile.

Tile corners sit on multiples of 1.728 um in x, a common multiple of the site and of the M3, M5
and M7 track pitches, and of 2.16 um in y, a common multiple of the row and of the M2 and M4 track
pitches, so that the tile's M4 and M5 pins stay on the top's tracks. The tile pitch is
the smallest multiple of 2.16 um that leaves a channel of at least 9.5 um. At 7.83 um the channel
under the middle tile overflowed in global routing where its south pins turn into the strip. The
die follows from
the tile's abstract:

.. list-table::
   :header-rows: 1

   * - Item
     - x (um)
     - y (um)
   * - core margin
     - 1.08
     - 1.08
   * - west rows for the hold buffers of the ``rx`` inputs, and south pin margin
     - 9.288
     - 9.72
   * - tile column (1 tile in x, 8 tiles at a pitch of 138.24 um in y)
     - 128.25
     - 1,095.93
   * - strip, and north gap
     - 39.744
     - 3.24
   * - core margin
     - 1.08
     - 1.08
   * - die
     - 179.442
     - 1,111.05

The channels are 138.24 - 128.25 = 9.99 um. Against the plan's die of about 145 x 870 um, which
assumed 97 um tiles, the die is now about 179 x 1,111 um.

Power
-----

Bump sites lie on a 45 um square grid over the die, VDD and VSS alternating as on a checkerboard,
4 columns by 25 rows. Each bump is given to sign-off as feed points on the M9 straps under
it.

- Tile grid: M1 and M2 rails, M5 vertical and M6 horizontal straps. The M6 straps are the tile's
  supply pins.
- Top grid: M9 vertical and M8 horizontal straps through the bump sites, and M7 straps over each
  tile that join M8 to the tile's M6 pins.

The top's drop analysis takes each tile as a block that draws its power (the tile's own figure on
the virus workload) at the middle of each of its supply pin shapes. With the M6 straps as whole pins,
all of a tile's 28.8 mA entered at the 21 points on its middle line, and the M6 pieces from there to
the nearest M7 straps carried up to 2.4 mA each. That gave 2.54% of drop at the middle of tile 7,
with no such concentration in the tile. The tile therefore also writes an abstract in which each M6
supply strap is a row of abutting pieces, one around each crossing M5 strap of the same net, which
is where the tile's current enters the strap. The drop analysis of the top reads that abstract; the
metal is the same. The layout flow keeps the whole straps, because the grid builder put a via array
on each piece where a top strap crossed a join.

IR budget. Static IR drop may be 3% per rail in total, and the drops of the two levels add.
Functional IR must hold at 1.25 times the power of the virus workload (every byte escaped, every
slot firing). Drop is linear in current, so it is judged at the virus workload's power against
3% / 1.25 = 2.4%, split as 0.6% for the tile and 1.8% for the top. The top gets the larger share
because the current of all eight tiles crosses its M7 to M9 straps from bumps 45 um apart. The
limits files hold these two figures.

Shift IR is judged at the power of the busiest quarter of the shift cycle, taken from the shift
simulation's activity, against the same figures. That is stricter than the requirement (2.4% where
3% is allowed). With four balanced groups the busiest quarter carries the energy of one shift cycle
spread over 5 ns. Before layout that was estimated at a fifth to a third of the functional power.
The sign-off runs measured more, 0.56 of the functional power in the tile and 0.59 in the top, and
the drop still stays within both limits. If shift IR ever binds, it is listed as pending with its
figure against 3%.

Timing budgets
--------------

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with uncertainty of 27 ps for setup
and 8 ps for hold and a 5% OCV derate. A register-to-register path at the core clock has
909 - 27 = 882 ps before derate.

Top port budgets count from the mean clock arrival. The functional ports are timed in ``func`` and
``capture``, the scan ports in ``shift``:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside
     - Left inside (setup, before derate)
   * - ``rx*``
     - input delay 455 ps max, 0 min
     - 427 ps to the tile's ingress register
   * - ``tx*``
     - output delay 410 ps max, 0 min
     - 472 ps from the output register
   * - ``apb_*``
     - 40% of 10 ns, input and output
     - 6 ns less the decode
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 1.5 ns (30% of 5 ns), on ``shift_clk0`` in and ``shift_clk3`` out
     - 3.5 ns less uncertainty

The trunk path from the register beside a tile to an output port's register is the top's longest:
about 100 ps clock to output, 280 ps of buffered wire, 135 ps of mux and 30 ps of setup, 545 ps in
all, or 572 ps with the 5% derate. That leaves about 310 ps of the 882 ps.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's budgets are set from the routed top. ``make tile-budgets`` times the top in ``func`` at
SS with the tile's slow view and reads, at each tile pin, the latest arrival of an input and the
time that the top needs after an output, both against the mean core (or APB) clock arrival of the
top's own registers. An output's figure leaves out the setup uncertainty, which the tile's own
check also takes off. Each budget is the figure of the worst pin in its group, rounded up, with
some margin for the next layout of the top:

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Needed by the routed top (worst pin)
     - Tile budget
   * - ``rx_data``, ``rx_valid``
     - 639 ps: the top's 455 ps of input delay plus the pin-to-pin wire and hold buffers
       (``rx_data[62]`` of tile 7)
     - input 650 ps
   * - ``time_count``, ``time_snap``
     - 389 ps after the edge, from the register stage beside each tile (``time_count[32]`` of
       tile 0)
     - input 500 ps
   * - ``capture_start``
     - 484 ps (tile 0)
     - input 500 ps
   * - APB inputs
     - 6.20 ns: the top's 4 ns plus the way along the column to tile 0
     - input 65% of 10 ns
   * - ``tx_data``, ``tx_valid``
     - the egress stage register needs the data 525 ps before the next edge (tile 7)
     - output 700 ps
   * - APB outputs
     - the top needs 5.50 ns after the pin (tile 0)
     - output 60% of 10 ns
   * - ``scan_in``, ``scan_out`` in ``func`` and ``capture``
     - no function there, bounded at the top by one shift period
     - 100 ps each
   * - scan ports in ``shift``
     - on ``shift_clk0`` in and ``shift_clk3`` out
     - 1.5 ns each

Minimum delays are 0 throughout. The rx wire is short, because each ``rx`` pin of the top faces its
tile pin, but the paths across the tile boundary carry hold buffers. The tile's pins and the top's
registers share only the root of the top's tree, and with the 5% derates on the rest of it a
tile-to-top path into a cross-connect stage needs hold buffers at FF unless its wire is long.

The ``tx`` budget is the one that the tile can least afford: its tx registers launch about 65 ps
after its mean clock arrival and reach the pin 118 ps later, so it cannot give much more than
700 ps. What the top needs there depends on where the cross-connect's stage registers stand (see
`Floorplan`_): left to the global placer, they sat beside the output multiplexers, and the top
needed 683 to 740 ps. The figures above come from the top laid out with the west rows kept out of
global placement, the stage registers moved a quarter of the way towards their tiles, two buffers
ahead of the pulse gate and the ECO's shift-mode session (run record "Top placement kept out of the
west rows, egress stages moved, tile budgets set", section "Two buffers ahead of the pulse gate").
With two buffers instead of four, the top's registers are clocked earlier against the tile pins,
so ``rx`` and ``time_count`` arrived later (609 against 553 ps, 475 against 430 ps) and ``tx`` was
needed later (585 against 624 ps). On the layouts of the closure (tile from ``7944e29``, top from
``d680349``) the time stage beside tile 7 is clocked later, partly through the twin of its clock
leaf (see `Closure at the top`_), and its ``time_count`` arrived 0.84 ps after the 500 ps budget. The budget was left as the tile was
signed off, and the top's ECO now keeps every tile input 10 ps inside its budget as it measures
it (see `Closure at the top`_). The table gives ``make tile-budgets`` on the layouts of the whole
run on ``0a54fe2`` (run record "Long frames, the APB decode in reset and the top ECO's routing"). The
budgets before that (470 ps for the timebase and ``capture_start``, 620 ps for ``tx`` and 56% for
the APB outputs) came from an earlier top with ``core_clk`` on the south edge.

With these budgets the tile's repair keeps 10 ps of setup in hand, because with no setup margin
one ingress path ended 0.04 ps short at sign-off, and 12 ps of hold (see `Hold margins`_).

Shift and functional ports between modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- In ``func`` and ``capture``, ``scan_in`` reaches only scan inputs, which ``scan_en`` low
  deselects, and ``scan_out`` carries no function. The equivalence proofs of the tile and of the
  top, with ``scan_en`` held at 0 and ``scan_out`` left out, find every other output and register
  independent of ``scan_in``. At the top these wires cross the full height of the die, so they are
  bounded by one shift period (5 ns) instead of the core period, and keep their hold checks.
- In ``shift``, the functional inputs reach only the deselected data inputs of scan flops, and the
  tester compares no functional output while it shifts. The APB outputs still follow the APB
  inputs through the decode, with no register between. The shift simulation
  toggles every functional input on every shift cycle and still checks each chain bit for bit. At
  the top these ports are bounded by one shift period, because the APB bus alone takes up to
  2.4 ns to reach tile 0.
- The tile views are written with ``test_mode`` free, so they carry arcs between the tiles' data
  and scan pins and ``core_clk`` or ``apb_clk`` that do not exist in ``shift``. At the top every
  crossing between the shift clocks and ``core_clk`` or ``apb_clk`` is therefore bounded by one
  shift period. The tile's own timing in ``shift`` finds no path from a shift clock into
  ``core_clk`` or ``apb_clk``.
- The reset assertion reaches the synchronizers of the north tiles across the full height of the
  top, so at the top it is bounded by two core periods. The release is judged at the synchronizers.

Closure at the top
~~~~~~~~~~~~~~~~~~

The flow repairs the top with ``test_mode`` and ``scan_en`` free and on global-route wires. On the
extracted layout that left ingress paths up to 47 ps short of setup in ``func`` at SS, because of
the hold buffers in front of them, and tile-to-top paths 8 ps short of hold at FF. A scripted ECO
on the routed top (``scripts/top_eco.tcl``) therefore times ``func`` at both corners on extracted
wires, repairs setup with 40 ps in hand and then hold, and routes again, before the top is
finished, only the nets of the cells that it added, moved or resized; every other wire stays as
the router laid it, so the margins that the ECO reads hold on the result. In the same step the clock leaves get their slew in hand (see Clock slew
below).

Extraction. The ECO writes its database as DEF and extracts it in OpenROAD
(``scripts/extract_def.tcl``), with the platform's extraction rules, and times the SPEF that this
writes. The router's own extraction, with the same rules, read other capacitances: on the routed
top of ``60599e1`` the totals of nets over 2 fF lay between 33% below and 42% above OpenROAD's
(median 5% below), and the clock net of group root 2 read 41.4 fF against 47.7. With that
extraction the ECO read 11.4 ps of hold slack at FF on ``u_top_regs.resp_rdata[15]`` to
``u_apb_bridge.result_rdata[15]``, whose capture clock runs through group root 2, and sign-off found
it 0.15 ps short. OpenROAD's extraction of the same DEF gave sign-off's capacitance on every net of
that top, and the same resistances once the via layers get the platform's values, which the
technology LEF leaves out and the ECO hands over from its own session (run record "Extraction at the
top's ECO"). Loading one corner or both changed nothing on this path: with sign-off's parasitics
the session read -0.07 ps either way.

Hold buffers. The router's hold repair also pads ends that already meet the hold margin. In the
top's global route step it found 527 ends short of the 15 ps margin and added 4,773 buffers, after
which most of them stood on paths with 80 to 140 ps of hold slack at FF; hold buffers were then
15.5% of the top's cell area. Every hold repair of the top (after the tree, at global route and in
the ECO) now adds buffers only where an end misses the margin (see the tools folder's notes), which
added 738 buffers in that step on the same database. Three settings then follow from the counts
and from sign-off:

- The core reset synchronizer is no longer clocked two buffers earlier than the tree builder put
  it. That move had mended an 18 ps setup miss of the synchronous reset tree, measured with the
  padded hold buffers in place; with them gone, it cost about 40 ps of hold on every reset path and
  365 buffers, and the tree meets setup without it.
- The pulse gate has two buffers ahead of it. The later the top's registers are clocked, the more
  buffers the 768 tile-to-top paths into the cross-connect stages need, and the fewer the 776
  ``rx`` inputs need: four left 3,004 hold buffers where five left 3,295. Once the west rows were
  kept out of global placement, four buffers clocked the top's registers 81 ps after the mean
  arrival of all registers at SS, the tiles' included, from which flat timing counts the port
  delays; flat timing then missed ``rx`` hold by 24.1 ps at FF and ``tx`` setup by 3.8 ps at SS.
  Two buffers pass flat timing in every mode, and the top needs fewer hold buffers.
- The ECO repairs ingress hold against a minimum input delay of -25 ps rather than -15. Flat
  timing counts the mean arrival over every register, the tiles' included, and found 81 ``rx``
  inputs up to 3.3 ps short of hold at FF with -15; at -25 they meet, for 272 more buffers.

The ECO has a second session in ``shift``. With two buffers ahead of the pulse gate, sign-off
found five scan inputs of the egress stages, fed from the APB bridge, up to 9.5 ps short of hold
in ``shift`` at FF, a mode that the first session does not time. The second session reads the
shift constraints, keeps the clock network and setup as they are and repairs hold alone, to 20 ps,
because sign-off read these paths about 13 ps worse than the session did.

The top then held 3,276 hold buffers, 7.72% of its cell area. With the west rows kept out of global
placement, the egress stages moved (see `Floorplan`_), two buffers ahead of the pulse gate and the
shift-mode session, it holds 2,117, 5.16% on the layout of ``47f6ecd`` (``make targets``). The
tile's flow keeps the padding repair with a margin of 12 ps (see `Hold margins`_); its 3,940 hold
buffers are 3.86% of its cell area.

Clock slew. Sign-off read the top's clock slew at TT up to 1.2 times what the ECO's session saw
at SS on the router's own extraction, against 60 ps. The ECO therefore enlarges a clock leaf, one size at a time, until its sinks
see 45 ps, and a leaf that is already the largest gets a twin of the same size on the same input,
placed among the farther half of its sinks, which move to the twin. In the closure's layout the
time stages beside tiles 5 and 7 took twins, after the stage beside tile 7 had read 73 ps at
sign-off with a leaf one size larger.

Tile input budgets. In the top's view a tile input ends on the tile's setup arc, which leaves the
timebase inputs over 100 ps of slack, so the setup repair does not look at them; the tile itself
was signed off with each input arriving no later than its budget after the mean clock arrival (see
`Tile port budgets`_). The functional ECO session therefore first gives every judged tile input a
path delay limit, for the session only, that its setup repair meets with 40 ps in hand exactly
when the input arrives 10 ps inside its budget; the limit's required time adds the tile's clock
arrival, uncertainty, pessimism removal and setup arc, which the session reads from the normal
check of each edge. On OpenROAD's extraction of the top of ``60599e1``, ``capture_start`` of tile 0
arrived 525 ps after the mean, against 500, behind 14 small buffers; enlarging cells alone left it
at 505.7 ps, and with the limits the setup repair brought the group to 484.4 ps. The session then
measures, after its hold repair, the
latest arrival at every core-clock input of every tile against the tile's budget, which it reads
from the tile constraints as ``make tile-budgets`` does (``scripts/tile_sdc_budgets.tcl``). Where
an input lies less than 10 ps inside its budget, it takes out a hold buffer on the latest path
whose delay at FF the input's hold slack can spare, keeping 5 ps of hold, or else makes the slowest
buffer or inverter one size larger, and puts it back if that costs the hold margin or does not make
the input earlier. The pass times a changed net on its old wire, and the router then lays it again:
on the top of ``fb2db03`` it left ``capture_start`` of tile 0 at 479 ps, and the routed result read
500.4 ps. After routing and extraction the session therefore measures the inputs again, and while
one lies less than 3 ps inside its budget it runs the pass and the routing of the changed nets
again, up to twice. The latest
path is the later of the rise and fall paths: the tile's setup arc differs between edges, and the
worst-slack path to ``capture_start`` of tile 7 arrived 10 ps before the latest. The flow's hold
repairs can leave more hold buffers on an rx path than its hold needs. On the layout of ``0a54fe2``
some rx paths of tiles 5 to 7 carried four, with about 35 ps of hold slack left in the session,
and ``rx_data[2]`` of tile 7 arrived 23 ps after its 650 ps budget; the pass took out 49 hold
buffers and grew two buffers on ``capture_start`` paths, and the margins that it read held on the
routed layout (see `Tile port budgets`_).

After the tree is built, a register of the top that lies more than 30 ps after the mean arrival is
moved to an earlier net of its own group root. Without this, one time-stage register at the south
edge lay 71 ps after the mean, against the port-register limit of 45 ps.

Hold margins
~~~~~~~~~~~~

Every repair step keeps hold slack beyond the 8 ps of hold uncertainty that the constraints
already hold, because each step times on its own parasitics and sign-off extracts the routed
layout again. The margins below are what each step asks for and why.

.. list-table::
   :header-rows: 1

   * - Step
     - Margin
     - Reason
   * - Tile, repair after the tree and at global route
     - 12 ps
     - The tile's repair pads every end, also those that meet the margin, so the margin sets the
       tile's area. With 15 ps the routed tile of ``0a54fe2`` held 5,695 hold buffers and 53.37%
       utilization, and sign-off read its worst ends inside the tile at +13.1 ps. With 12 ps the
       same netlist routed at 52.35% with 3,940 hold buffers, and sign-off read +8.1 ps. With
       10 ps, on an earlier tile, two scan inputs ended 2 ps short. Padding only the ends that miss,
       as the top does, left a scan input at +2.1 ps and, through the top's placement, a
       ``time_count`` input of tile 7 past its budget.
   * - Top, repair after the tree and at global route
     - 15 ps
     - With 10 ps the top's hold buffers fell from 3,295 to 2,915 cells, but sign-off's hold slack
       fell from 8.8 to 4.0 ps.
   * - Top ECO, functional session, on extracted wires
     - 5 ps
     - The session times the layout on OpenROAD's extraction, which gives sign-off's capacitances
       (see Extraction above), so a small margin suffices, and every buffer it adds costs setup on
       the paths that it has just repaired with 40 ps.
   * - Top ECO, ``rx`` inputs
     - 25 ps below the minimum input delay of 0
     - Flat timing counts the ``rx`` delay from the mean arrival of every register, the tiles'
       included, which the session cannot see. With 15 ps flat timing found 81 ``rx`` inputs up
       to 3.3 ps short of hold at FF; with 25 ps they met, for 272 more hold buffers. With 30 ps
       the ECO put a third buffer on most ``rx`` inputs, which then missed setup by 13.5 ps at SS.
   * - Top ECO, shift session
     - 20 ps
     - Sign-off read the scan paths from the APB bridge to the egress stages up to 13 ps worse
       than the session did while the session used the router's own extraction; the margin was
       set then and is kept.

RTL freeze
----------

The RTL is frozen. The layout and sign-off runs of both levels called for one RTL change after the
freeze: the top's time stages missed setup by 9.3 ps at SS on 104 endpoints behind the timebase's
48-bit increment (sign-off slack report of the top, ``setup/func/SS``), so they now take a second
counter register that runs one ahead (see the top's units above). From here an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

The closure after the first full sign-off changed three parts of the RTL for findings that break a
stated requirement, each with its failing test (design review, section Closure review): the
packer's flag expansion, the injector's bound and the restuffer's FCS decision (the packer reserve
under a repeated frame, and the bound under a late reserve), and the APB bridge's link resets (the
reset handshake at other clock ratios). Two later faults changed it again, each with a failing
case: the destuffer's flag for frames longer than the payload index (the ``long`` case) and the
unmapped APB response during an APB reset (the ``resets`` case).
