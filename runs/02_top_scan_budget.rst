Top placement against a stand-in tile: scan port budgets
========================================================

First placement of the top's own cells, with the tiles as a 97.2 um stand-in abstract, on the
constraints of commit ``90ee760``. It decided the scan port budgets.

Placed timing at SS read WNS -217.8 ps and TNS -5,730 ps. Every failing endpoint was a scan port:
the flow SDC timed ``scan_in`` and ``scan_out`` on ``core_clk`` with a 300 ps budget, and the top's
scan pins reach tiles up to about 800 um away. With the scan ports excluded in a probe, the
functional WNS was +17.7 ps with TNS 0.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack at SS (ps)
   * - ``u_timebase.snap_elapsed[31]``
     - +17.7
   * - time stages (timebase + 1)
     - +22
   * - cross-connect 8:1 mux into the port register
     - +176
   * - tile tx into the cross-connect stage register
     - +624
   * - port register to the tx pin
     - +314

Scan ports carry no function outside shift mode. The flow SDC now times them on the shift clocks
only, and the functional and capture SDCs give them a 100 ps core budget, which leaves most of the
period to the wires (commit ``09b2260``). The latest rx arrival at a tile pin was 517 ps (455 ps of
budget and 62 ps of top wire), which sets the tile's provisional rx budget of 520 ps.
