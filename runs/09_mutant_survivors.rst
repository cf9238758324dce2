Surviving mutants of the top settled, and the bridge's handshake limited to the specified clocks
================================================================================================

The whole sign-off run of the top on ``e276d8e`` left two mutants alive (29 of 30 and 19 of 20),
both argued in the verification plan to change no output. The sign-off command's own proof gives
up after about a minute. These runs replace the argument with proofs, and the second one found a
fault of the APB bridge outside the specified clocks. No RTL, constraint or layout changed, so
the sign-off figures of the README stand.

Injector survivor (19)
----------------------

``rtl/posm_pkg.sv``: bit 0 of ``droppable`` stuck at 0 in ``change > int'(droppable)``.
``make mutant-equiv`` on commit ``d58e179`` proves the synthesized mutant equal to the injector's
RTL and to its own:

::

    mutant-equiv: 19.patch, rtl_ref against the mutant's netlist: eqcheck exit 0
    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free
    mutant-equiv: 19.patch, mutant_ref against the mutant's netlist: eqcheck exit 0

With bit 1 stuck instead (``tests/mutants/19_bit1.patch``) the first proof ends ``NOT-EQUIVALENT
(exit 1)``, so the check fails on a mutant that does change the injector.

Bridge survivor (107)
---------------------

``rtl/posm_apb_bridge.sv``: ``request_edge`` stuck at 1 as the load enable of ``req_addr``.

The equivalence checker, on the bridge, register file and reset synchronizers of one tile against
the mutant's netlist on both clocks, ended after its search budget with exit 2 ("no relation
between the registers was found").

A PDR comparison of every output of the original and the mutated path, with both clocks and both
raw resets free, failed in 39 steps. The trace was read signal by signal. An APB reset pulse in
the middle of an access found the APB side with ``apb_ready`` high and ``core_ready_seen`` low
(the core side had dropped ``core_ready`` on a stale view of an earlier pulse), so the reset kept
``apb_ready``. The APB side went live again two cycles later, while the core side took up the
request that the reset had cut. The next access then overwrote ``hold_addr`` under that request,
and its read completed with the earlier request's error flag. The original bridge therefore
answers one access with another's result in that case. The mutant only makes it visible earlier.
The clocks in the trace tick about once for each other, far from the specified ratio of 11.

Random simulation at real clock periods placed the fault (``scripts/bridge_stress.sh`` on commit
``d58e179``, 200 seeds of 400 us unless stated, APB at 10 ns):

.. list-table::
   :header-rows: 1

   * - Core clock period
     - Seeds passed
     - Reads checked
   * - 909 ps
     - 1,000 of 1,000
     - 4,113,617
   * - 2 ns, 5 ns, 7 ns
     - 200 of 200 each
     - 728,496, 550,591, 481,454
   * - 10 ns
     - 196 of 200
     - 411,256
   * - 13 ns
     - 191 of 200
     - 351,344
   * - 20 ns
     - 200 of 200
     - 294,221

The failing seeds show unaligned reads completing without PSLVERR and returning ``TILE_ID``:

::

    seed 87 failed:
    ERROR: .../posm_bridge_stress_tb.sv:165: unaligned read started at 164595000 completed without PSLVERR, data 504f534d

A first version of the bench counted a ``TILE_ID`` read with PSLVERR as a fault whenever the last
core reset edge lay more than 200 ns before the read's start, with an unsigned difference. Reads
that a later core reset cut then failed at every clock, the specified one included. The check now
compares the edge with the start and allows 40 core cycles.

The proof at the specified clocks was first run as one comparison of all eight outputs, with an
assumption of 10 to 12 core edges in each APB period. PDR proved seven outputs within five
minutes and had not settled the last after an hour, and a second form that assumed the lemma
below proved five of eight in 48 minutes. Both were stopped. The proof was then split into
the two tasks of ``make mutant-formal``, run on the files of commit ``d58e179``:

.. list-table::
   :header-rows: 1

   * - Task
     - Clocks
     - Result
   * - ``lemma``: the same request, and the same address where the register file reads it
     - 10 to 12 core edges per APB period
     - PASS, 31 min 45 s
   * - ``regs``: two register files on such requests give the same outputs
     - core clock only
     - PASS, 15 min 35 s
   * - ``lemma_any_ratio``
     - free
     - FAIL, 38 steps
   * - ``any_ratio``: every output compared
     - free
     - FAIL, 39 steps

An own check of a single-copy property with hierarchical references into the bridge passed at
once. Its model had no assertion left, since the SystemVerilog reader had dropped the references,
so it was discarded. The register-file task first failed because memories start at any value in
the formal model, and then because free address inputs were sampled in the step of the clock
edge. The task now maps memories to registers, which start at zero, and takes the requests from
registers on the same clock, as the bridge gives them.

Outcome
-------

Both survivors are proved not to change any output at the specified clocks. The bridge's reset
handshake loses step when the core clock is near the APB clock. The specification says so
(section Resets and the APB crossing), ``make bridge-stress-near-clocks`` fails and stays in as a
listed miss, and the bridge is not changed, since the product's clocks are fixed.
