Tile port budgets from the routed top
=====================================

The tile was rebuilt from an empty build folder on commit ``0c8481b`` and came out as before: flow
WNS +30.2 ps at SS, TNS 0, no overflow, no router violation. Its whole sign-off run then failed only
on stale pending rows, after the port budget entries and the case-analysis reasons went in
(``a79ecfe``): every check passed, with setup +38.0 ps, hold +4.3 ps, IR 0.36% and 20.2 mW.

The top's sign-off timing with the tile's views then showed what the tile's budgets really had to
be. Read in ``func`` at SS against the top's mean clock arrival, at the tile pins:

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Old budget
     - Top delivers or needs
     - New budget
   * - ``rx`` in
     - 520 ps
     - up to 649 ps (455 ps outside, then 2 to 4 hold buffers)
     - 650 ps
   * - ``tx`` out
     - 450 ps
     - 614 ps before the next edge
     - 620 ps
   * - ``time_count``, ``time_snap`` in
     - 300 ps
     - 404 ps
     - 470 ps
   * - ``capture_start`` in
     - 300 ps
     - 464 ps
     - 470 ps
   * - APB in / out
     - 40% / 40%
     - 64% / 56% of 10 ns
     - 65% / 56%

With the new budgets (``9d2847b``) the tile's flow ended at WNS -0.75 ps, and sign-off timing read
setup -0.04 ps (``rx_data[34]`` to ``u_destuff.in_data[34]``) and hold -1.9 ps at FF and -1.5 ps at
SS (``scan_in`` to the first flop of a chain). Repair had run with no setup margin and 10 ps of
hold margin. With 10 ps and 15 ps the flow ended at WNS +7.5 ps and sign-off timing passed every
slack item (54 of 54). The whole run then gave SIGNOFF PASS (commit ``4830def``): setup +9.9 ps
at SS, hold +7.6 ps, IR 0.35% at 20.2 mW, and in the shift-mode variant 0.22% at 11.0 mW. It was
repeated with the same result on ``166de12``, after the flow had merged the tile's GDS again with a
new time stamp and the top's levels check no longer found a tile run that had judged it.

Unchecked here: the flat timing of the tiles in the top, which ``make flat-timing`` covers.
