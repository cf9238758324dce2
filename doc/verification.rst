Verification plan
=================

The block is verified at four levels: the reference model against its own cases, the RTL and
netlists against the model's cases in one self-checking testbench, the netlists against the RTL by
equivalence, and the test modes by simulations of the routed netlists. The sign-off command runs
the testbench, coverage, mutants and gate-level simulation, and its own equivalence and crossing
checks. The project's own scripts cover what it does not.

Testbench and cases
-------------------

``tb/posm_tb.sv`` drives the top, eight ports wide, from the files of one case in
``tests/cases/``, which ``model/gen_cases.py`` writes from the Python reference model. It compares
every output word with the model's, and measures throughput and latency on frame starts without
the model. In every APB cycle outside an APB reset it also checks that ``apb_pready`` is 1 only in
an access phase and that ``apb_prdata`` is 0 while ``apb_pready`` is 0. In every APB cycle that
follows an edge in an APB reset it checks that all three response outputs are 0.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - every lane busy with injections and recoveries; throughput and latency, and the power
       workload
   * - ``smoke``, ``frames``
     - hand-made short traffic; runts, boundary lengths, shared flags, escapes in every lane and
       runs of escape characters, with all slots of every tile injecting
   * - ``recover``, ``backlog``
     - FCS regeneration with and without recovery in every tile, a late regeneration in four
       tiles, and long runs that hold the packer's backlog high in every tile
   * - ``events``, ``snapshot``
     - the event queue of every tile filled or kept and read back with its time stamps, and
       counter snapshots of every tile
   * - ``resets``
     - each reset alone in mid-traffic, an access to every tile in the core reset and after it, and
       APB resets with an access held on the bus, mapped and unmapped
   * - ``registers``
     - every register's reset value, access type and error response in every tile, the process
       monitor of every tile, and a ``TIME_LO`` and ``TIME_HI`` pair across a carry
   * - ``long``
     - frames of 65,535 to 65,543 bytes with recovery, at and beyond the largest payload index
   * - ``shift``
     - 160 shift cycles with the staggered shift clocks and random inputs; checks nothing, and
       gives the activity for the shift-mode drop analysis, which alone runs it (the sign-off
       command takes twelve bench runs at most, and the other twelve cases check)

Capture windows (two pulses after ``scan_en`` falls) are opened from the stimulus in several
cases, and the outputs are checked across them.

Every tile has its own seeded traffic and slot settings in each case, so that a fault in any tile
shows at its output port or in a register read. Tile 0 keeps its stimulus except in ``frames``,
which adds slots, escape runs and runts after recovered frames to every tile. The test vectors
document lists what each case covers, and the three checks that rest on the specification
instead of the model: the timebase before the stimulus, the ``TIME_LO`` capture after a load,
and the process monitor count, which may be off by one.

Mutants
-------

Each mutant run draws 30 mutants over all modules and 20 in control logic. Before the cases
gave every tile the variety of tile 0, the mutant run of the top caught 15 of 30 and 12 of 20.
Most survivors sat in tiles 1 to 7, where the slots of the ``workload`` case flipped bits with a
mask of 0 and no case read the event queue, the process monitor or the slot registers. Two sat
in the top, in the reset of one time stage beside a tile and in the ``TIME_LO`` capture.

.. list-table::
   :header-rows: 1

   * - Mutant run
     - Limit
     - Before
     - Now
   * - top, all modules
     - 26 of 30
     - 15 of 30
     - 28 of 30 (``d680349``)
   * - top, control logic
     - 14 of 20
     - 12 of 20
     - 16 of 20 (``d680349``)
   * - tile, all modules
     - 26 of 30
     - 30 of 30
     - 27 of 30, one more equivalent (``7944e29``)
   * - tile, control logic
     - 14 of 20
     - 20 of 20
     - 19 of 20 (``7944e29``)

After the time stages took a registered feed, the draw of the top no longer holds the reset of
a time stage. It holds their load select instead, which ``snapshot`` catches. A simulation with
the time stage of tile 2 held in reset by hand fails in ``events`` and ``snapshot``.

The whole sign-off run of the top on ``0cd74ea`` left three survivors (18 of 20 in control
logic). One of them does change a port. With
``core_running_seen`` held at 1 in the bridge of tile 3, an access that meets the one APB cycle in
which the synchronized core reset is low while the core side still reports ready is both refused
and issued. The issued half then completes again with an error in the next cycle, so
``apb_pready`` rises a second time, in the setup phase of a transfer that follows back to back.
The ``resets`` case now starts two reads of tile 3 back to back at that APB edge, and the bench
checks ``apb_pready`` outside access phases. A simulation with that change in every bridge fails
on the second read's setup phase, and passes with the RTL as it is. The whole sign-off run of the
top on ``ecb4670`` then caught it, with the other draws unchanged (29 of 30, 19 of 20), and so
did the whole run on ``e276d8e``. No test was found for the other two, and both are now proved
not to change any output:

- Bit 0 of the droppable count stuck at 0 in the compare of ``backlog_next`` (injector of tile
  7). For an odd count the compare also fires when the change equals the count, and then sets
  the change to the value that it already has. The sign-off command's own proof did not finish
  in its minute. ``make mutant-equiv`` applies ``tests/mutants/19.patch`` to a copy of the RTL,
  synthesizes the mutated injector, and proves that netlist equal both to the injector's RTL and
  to the mutant's own RTL, from a reset, with the equivalence checker (about a second each). With
  bit 1 stuck at 0 instead (``tests/mutants/19_bit1.patch``) the first proof ends NOT-EQUIVALENT.
- ``req_addr`` of the bridge of tile 4 loading in every core cycle. ``make mutant-formal`` proves
  it in two parts with PDR in the formal tools, from a start of zeros, memories included. Task
  ``lemma`` sets the bridge, register file and reset synchronizers of one tile
  (``tests/bridge/posm_regs_path.sv``) beside the same path with the mutated bridge, on free APB
  inputs, free raw resets of both domains and free register-file inputs, with 10 to 12 core edges
  in each APB period (``tests/bridge/clock_ratio.v``, which covers 1.1 GHz against 100 MHz). It
  proves that both copies give the register file the same request, and the same address in the
  request cycle and the one after, which are the two cycles in which the register file reads it.
  Task ``regs`` (``tests/bridge/posm_regs_miter.sv``) proves that two register files given the
  same requests, with addresses that may differ outside those two cycles, give the same outputs.
  Their responses are then the same, so both bridges stay in the same state and every output of
  the two paths agrees. The equivalence checker gave no answer on this pair within its budget,
  and a single PDR comparison of every output of the two paths proved five of the eight outputs
  in 48 minutes and was stopped.

The closure's whole runs drew new mutants. The tile's run on ``7944e29`` caught 27 of 30 (one
more proved equivalent by the command) and 19 of 20, and the top's on ``d680349`` 28 of 30 and 16
of 20. Every survivor is settled, mutant 101 by a case added after the run, and ``make survivors``
(part of ``make signoff``) reruns the searches, proofs and stress runs that settle the others:

.. list-table::
   :header-rows: 1

   * - Run, mutant
     - Change
     - Settled by
   * - tile 2
     - ``count19 != 0`` stuck at 0 in the first-byte write of lane 10 at output byte 7
     - unreachable: ``tests/mutants/2_lane_start.py 10`` searches every lane sequence that the
       restuffer can send from reset (174 states, 1,041 with the bound at 63) and finds lane 10
       starting at byte 10 or later; started from a backlog of 1 it does reach 7
   * - tile 17
     - the core side's outstanding flag never set
     - proved: ``make mutant-formal MUTANT_FORMAL_PATCH=tests/mutants/17_outstanding.patch``,
       ``lemma_any_ratio`` 21 s and ``lemma`` 8 min 03 s, with ``regs``
   * - tile 21, 91; top 95
     - the APB side's ``link_n`` inverted; the core side live without the APB side's link (stuck,
       or inverted in tile 4)
     - caught by the stress bench at 909 ps, 20 of 20 seeds failing on a SCRATCH read that returns
       a write from before a core reset (``tests/mutants/21_link_inverted.patch``,
       ``91_live_early.patch``, ``95_live_inverted.patch``). The bench never resets one domain
       within a few cycles of the other, so it cannot catch them.
   * - top 8
     - bit 2 stuck at 0 in the open-frame byte of lane 8 at offset 2 (tile 4)
     - unreachable: ``tests/mutants/8_open_offset.py`` shows that an open-frame byte in lane 8 has
       an offset of at least 4. The lane and offset were found on the previous top draw, whose
       mutant 8 was the same change in the same unchanged RTL.
   * - top 20
     - bit 23 of ``change`` stuck at 1 in the lower clamp of ``backlog_next`` (tile 5)
     - proved: ``make mutant-equiv MUTANT_PATCH=tests/mutants/20_clamp.patch``, both proofs exit 0
   * - top 102
     - the valid bit of the regenerator's table write stuck at 1 (tile 6)
     - proved: ``make mutant-equiv MUTANT_PATCH=tests/mutants/102_entry_valid.patch`` with the
       regenerator as top, both proofs exit 0
   * - top 108
     - ``req_addr`` loading in every core cycle (tile 4)
     - proved: the mutant of ``tests/mutants/107.patch`` (``make mutant-formal`` and
       ``bridge-formal``)
   * - top 101
     - ``new_recover`` of the lane stream inverted at stage 6 of tile 2
     - caught: only a recovery frame of 12 to 15 bytes whose FCS starts in its first word reads
       the bit, and tile 2's traffic had none. Case ``recover`` now sends a 12-byte recovery frame
       in tile 2 that starts in lane 0 (commit ``1c7e723``). The mutant bench of the top's
       sign-off run fails on it with mutant 101 selected, and passed on the case before the frame
       was added.

On commit ``d58e179``, with the first bridge, task ``lemma`` passed in 32 minutes and task
``regs`` in 16, and with free clocks both the lemma (task ``lemma_any_ratio``, 38 steps) and the
whole comparison (task ``any_ratio``, 39 steps) failed. That counterexample was a fault of the
first bridge's reset handshake at other clock ratios, which the link resets now remove
(specification, section Resets and the APB crossing). The mutant patch applies to the new bridge
unchanged. On commit ``bdafb28`` ``make mutant-formal`` passes ``lemma`` in 13 minutes 25 s and
``regs`` in 16 minutes 46 s, and ``make bridge-formal`` passes ``lemma_any_ratio`` in 34 s and
``any_ratio``, the whole comparison with free clocks, in 86 minutes 40 s, within its budget of
120 minutes (``BRIDGE_FORMAL_SECONDS``). The bridge has not changed since. In the release run on
``d3eeea0``, beside the layouts and both sign-off runs, ``any_ratio`` ran out of that budget with
no answer, and run again alone on the same commit it passed in 82 minutes 35 s. The same happened
in the whole run on ``2c4d31d``; run on ``4165f74``, whose RTL and proof files are the same, beside
that whole run at a load average of about 10, it passed in 71 minutes 5 s. ``make signoff`` now
runs the layout and sign-off steps at a lower priority than the proofs, and ``any_ratio`` still
ran out of its budget in the whole runs on ``180f954`` and ``0a54fe2``, in the second with a full
core of its own. On ``e4b0365``, with a core of its own and a budget of 180 minutes given on the
command line, it passed in 128 minutes 10 s. The AIG that the engine reads is the same in the runs
on ``60599e1``, ``47f6ecd`` and ``e4b0365``, but the PDR engine's anytime schedule gives the
outputs time slices, so its course differs from run to run, and its time is not bounded by the
budget. With that schedule off, two runs took the same course but stayed at frame 33 for over an
hour; with the outputs joined into one, the engine still worked in slices, and one of two such
runs passed in 106 minutes 47 s. The
free-clock lemma found one more fault on the way, in the first version of the new bridge (design
review, V10). Task ``regs`` holds only the core clock, so ``lemma_any_ratio`` and ``regs``
together prove the whole comparison at any clock ratio.

Bridge under resets
-------------------

``make bridge-stress`` runs ``tests/bridge/posm_bridge_stress_tb.sv`` in the simulator on the same
path as above, 200 seeds of 400 us each (``BRIDGE_STRESS_SEEDS`` sets the count), with the
specified 909 ps core clock, and ``make bridge-stress-near-clocks`` runs it with core clocks of
10, 13, 25 and 100 ns against the 10 ns APB clock. Resets of either domain, 0.1 to 40 ns long,
come every 20 to 400 units, where a unit is 1 ns, or a tenth of the core period beyond 10 ns so
that the link can come up between them. The power-on reset lasts two units and 20 ns, and a run
with a core clock beyond 25 ns lasts longer in proportion. Back-to-back accesses are, at random,
a read of ``TILE_ID``, a read of an unaligned address, a write of a new value to SCRATCH or a read
of SCRATCH. A seed fails on a read that returns another access's result, a write that returns
data, a read of SCRATCH that returns a value the register cannot hold (the last accepted write, a
write cut by an APB reset, or 0 after a core reset), an access to a mapped register that ends with
PSLVERR more than 40 core cycles from a core reset edge, an access with no response in 2,000 APB
cycles, or fewer than 100 accepted writes and 100 SCRATCH reads. An access cut by an APB reset is
abandoned, as its master is reset too.

.. list-table::
   :header-rows: 1

   * - Core clock period (APB 10 ns)
     - First bridge (``58be0b0``), 100 seeds
     - Link-reset bridge (``8526aa4``), 200 seeds
     - Accesses answered and checked on ``8526aa4``
   * - 909 ps (specified)
     - 100 of 100
     - 200 of 200
     - 848,081
   * - 10 ns
     - 88 of 100
     - 200 of 200
     - 367,740
   * - 13 ns
     - 85 of 100
     - 200 of 200
     - 341,598
   * - 25 ns
     - 100 of 100
     - 200 of 200
     - 248,029
   * - 100 ns
     - 100 of 100
     - 200 of 200
     - 388,984

On the first bridge, the failing seeds at 10 and 13 ns show unaligned reads that complete
without PSLVERR, reads of ``TILE_ID`` and of SCRATCH that return another access's result, and
writes that return read data. Short stress runs (4 to 6 seeds at each period) passed the
link-reset bridge before commit ``bdafb28``, which stalled on a take at the edge of its own link
reset; the bench's ``resets`` case found it (design review, V11). Two earlier forms of the
stress bench were too weak and were corrected: resets every 20 to 400 ns left no time for the
link to come up with a 100 ns core clock, so that no write was checked there, and resets spaced
by the whole core period met the handshake so seldom at 13 ns that the first bridge passed.

Equivalence
-----------

``make tile-equiv`` and ``make top-equiv`` prove the routed netlists equal to the RTL with the
equivalence checker, from a reset, with ``scan_en`` held at 0 (and ``test_mode`` at 0 at the top)
and ``scan_out`` left out of both designs. The tile's process monitor and, at the top, the eight
tiles are black boxes compared at their pins. A register that no reset sets may hold any value
after the reset, and glitches on clocks and resets are not looked for. CI proves the placed tile.

The proofs also show that nothing but ``scan_out`` depends on ``scan_in`` while scan enable is low,
which the functional and capture constraints of the top rely on.

Each proof was seen to fail on a bad netlist: one AND gate of the tile turned into an OR, and one
XOR gate of the top turned into an XNOR, both gave NOT-EQUIVALENT. An AND gate of the top that
forms ``test_mode & scan_en`` stayed equivalent when turned into an OR, as it should with both
inputs held at 0.

Shift simulation
----------------

``make shift-sim`` (tile) and ``make shift-sim-top`` (the top with the routed netlist in every tile)
run ``scripts/shift_sim.py`` in the four-state simulator with the kit's cell models. It loads a
random pattern through every chain with the four staggered shift clocks and checks, at 16
snapshots and at ``scan_out``, every element against the scan map with its inversions, and the
lockup latches by whether they are open. Scan flops on no chain are reported.

Every functional input takes new random values once per shift cycle, away from the shift edges.
The chains still shift as mapped, and the pins that these changes reach are checked to be only
data inputs of scan flops whose enable is high, enables of clock gates held open, and output
ports. This supports the shift-mode constraints of the top, as a simulation, not a proof.

It also counts toggles per quarter of the shift cycle, over 32 cycles once the chains are full.
The first quarter, from ``shift_clk0`` to ``shift_clk1``, is the busiest at both levels (29.6% of
a cycle's toggles in the tile and 30.3% in the top), so the shift-mode drop analysis takes it.

Capture simulation
------------------

``make capture-sim`` runs ``scripts/capture_sim.py`` on the RTL, the tile netlist and the top with
its tiles. In each of four captures all nine pulse controllers must give exactly two pulses, on
the same ``core_clk`` edges, each falling half a core period after it rises. The probes watch the
clock-root muxes and pulse gates, not the clock pins of single flops.

Four-state reset check
----------------------

``make xcheck`` runs the top's RTL in the four-state simulator from an all-X start, and checks that
no control output is unknown once the reset has acted.

Flat timing and layout targets
------------------------------

``make flat-timing`` times the top with every tile's routed netlist and parasitics in place of its
views, in every mode at SS and FF, and sorts the worst paths into those inside a tile, across a
tile boundary, inside the top and at the ports. ``make targets`` measures what sign-off does not:
SLVT share, hold buffer area, routed tile utilization, tile aspect, channel width, and clock
insertion delay and skew.

``make flat-timing``, ``make tile-budgets`` and ``make abstract-check`` read the parasitics that
the sign-off command extracted for the tile and the top (``build/signoff/NAME/parasitics``), so
they run after both sign-offs. The flow's own extraction, which the router makes from the same
rules, reads other capacitances (specification, section "Closure at the top"): on one layout of the
top it read the timebase and capture inputs of the tiles about 20 ps earlier than sign-off's
parasitics did (run record "Extraction at the top's ECO").

Each script was seen to fail on bad input: a map with two entries swapped or one dropped, a chain
left open, an input wired to a scan enable, a controller giving one pulse, a truncated DEF or
SPEF, a missing report, and a session that ran out of time. The floorplan check's item on
synchronizer stages ahead of a lockup latch fails on the scan map of the tile of ``9b58d62``,
whose monitor synchronizer drove the latch of chain 5.

Known weaknesses
----------------

- The shift simulation is zero-delay. Its input-reach check covers the 32-cycle activity window.
- The packer's assertions fire from a random start state before the reset reaches the tile's
  synchronizer, so the top's gate-level simulation runs the tile's routed netlist, not its RTL.
- The bridge proofs and the stress simulation cover one tile's path in functional mode, with the
  four APB group roots as one clock. The top's bridge, which has the same RTL, is not run alone.
- The formal models and the simulations have no metastability. The link resets' local copies
  (design review, V3) rest on the structure, not on a test.
- The proofs are of safety only. A bridge that stalls shows in the stress bench's 2,000-cycle
  limit and in the bench, as V11 did, not in a proof.
- Top mutant 101 survives: no case sends a recovery frame of 12 to 15 bytes whose FCS starts in
  the frame's first word, in tile 2 (section Mutants).
- ``make tile-budgets`` is judged on each layout of the top. The top's ECO limits every judged tile
  input to 10 ps inside its budget as a path delay for its setup repair, mends what still lies
  within 10 ps by taking out hold buffers or enlarging cells, then measures the inputs again on its
  routed and extracted result and mends again what lies within 3 ps of its budget. Its extraction
  is OpenROAD's, as sign-off's is; the check's margin rests on that agreement.
- No case reaches a word whose lanes from lane 1 on carry more than 16 bytes, where the packer's
  no-change position is negative. The RTL reads it as signed; a bench run with it read unsigned
  also passes every case.
- Toggle counts are per net, without capacitance, and set only the window of the shift-mode drop
  analysis, whose power the sign-off command computes.
