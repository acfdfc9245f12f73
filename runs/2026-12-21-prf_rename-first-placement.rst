First placement of the rename partition
=======================================

The rename partition is a stripe at an aspect ratio of 0.3 with its sixteen
map macros in a row along the north edge, sized for 52% utilization. The
first placement run stopped in electrical repair without writing a
database, because the session that had started it ended. It was run again
from make, which synthesized again (the hash line of the synthesis stage had
changed in ``level.mk``), got the same netlist, and so skipped floorplan,
macros, pins and grid and went straight to placement.

.. code-block:: text

   floorplan: cells 3200 um2, macros 1634 um2, core 175.72 x 52.92 um
   [INFO RSZ-0026] Removed 2649 buffers.
   [INFO GPL-1001] Global placement finished at iteration 422
   [INFO RSZ-0038] Inserted 1633 buffers in 244 nets.
   [INFO RSZ-0098] No setup violations found
   slow: setup WNS 181.8 ps, TNS 0 ps, hold WNS 12.1 ps
   fast: setup WNS 387.4 ps, TNS 0 ps, hold WNS 0.0 ps

Setup closed at SS with 181.8 ps to spare. The worst paths by group:

.. list-table::
   :header-rows: 1

   * - group
     - slack (ps)
     - start
     - end
     - gates
   * - input
     - 181.8
     - ``rst_n``
     - ``fallback_count[4]``
     - 2
   * - internal
     - 224.3
     - ``recent_valid`` (``prf_rename``)
     - ``g_free[0].u_free_bank.free_count[7]`` (``prf_rename_free_bank``)
     - 14
   * - output
     - 285.0
     - ``rsp_valid``
     - ``rsp_valid``
     - 0

The internal path is the rename loop. ``recent_valid`` enters
``prf_rename_allocate`` as ``previous_done``, the bank choice becomes the
take of a free-row queue, and the free count of that bank is updated in the
same cycle. It has about a fifth of the cycle left after placement, before
the clock tree and routing. The reset input reaches its flops through a
buffer tree and two gates, which makes it the worst input path.

The clean rerun from make gave the same numbers cell for cell. The RTL
of the rename loop changed twice more while this was written. The last
build (24,965 cells, core 174.20 x 52.65 um) has +207.5 ps, its worst
internal path runs from ``recent_valid`` to ``previous_hold`` through
eleven gates with 236.9 ps to spare, and its placement is the one in
``doc/images/prf_rename_placed.png``. Both later builds are in
``runs.csv``.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS slow (ps)
     - TNS (ps)
   * - synthesis
     - 26,747
     -
     -
   * - global placement
     -
     - +147.0
     - 0
   * - after repair
     -
     - +177.5
     - 0
   * - legal placement
     - 25,557
     - +181.8
     - 0

SLVT cells are 9.8% of the total, and utilization is 51.3% (52.3% with
taps). The buffers added in placement had no supply connection in this
first run, as in the bank's. Hold at the fast corner is 0.0 ps on the
``rel_row`` inputs, with ideal clocks and no hold repair yet. Scan chains
and congestion were not checked.
