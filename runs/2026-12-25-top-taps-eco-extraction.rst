The top's clock taps by region, resistance-aware global routes, and the ECO's extraction
========================================================================================

This record follows ``runs/2026-12-25-writeback-order.rst``. The build area
of that session was still on the machine, so the partitions' databases and
views, the ECO bank's route stage and the top's placement were kept; the
top's detailed route of that session had been stopped with the session.

The top's clock tail
--------------------

On the top's global route of ``ad2bd44`` the worst setup path
(``u_issue.in_src_valid[1]`` to ``u_issue.iss_ready``, -373.2 ps at SS with
``scan_en`` low) was launched 363 ps later than it was captured. Its clock
came from the south tap's tree through ``clkbuf_3_3_0``, which the tree
builder had placed for a quadrant that lay mostly over the banks, and which
legalization had left at the south-west corner of ``u_bank1``, 120 um west of
the leaves it drove in the gap between ``u_bank1`` and ``u_bank2``. The
south tap's tree served every register below the banks' north edge: 2,576
flops south of the banks and 348 in the gaps between them (the issue, queue,
error and writeback logic that placement put there). Its leaves there read
up to 651 ps of slew against 320.

The tree stage now gives each gap beside or between the banks a tap of its
own, at the centre of its sinks and hung on the trunk's middle buffer, and
the balance brings each tap to the registers' mean on the registers that
its tree clocks (``flow/prf_top/cts.tcl``, ``clock_report.tcl``,
``balance.tcl``). On the same placement, after the tree and its repair:

.. list-table::
   :header-rows: 1

   * - at SS, placement estimate
     - taps north and south (``e30c1fb``)
     - taps by region (``e5f64a7``)
   * - registers south of the banks' north edge
     - 593.7 to 835.6 ps, skew 241.9 ps
     - 620.4 to 743.7 ps, skew 123.3 ps
   * - all registers
     - skew 261.3 ps
     - skew 140.0 ps
   * - setup, ``scan_en`` low
     - -94.8 ps
     - -25.7 ps
   * - hold buffers inserted at the tree
     - 10,137
     - 9,801

The gaps' taps clock 78 (gap between ``u_bank0`` and ``u_bank1``), 113
(centre) and 45 registers (between ``u_bank2`` and ``u_bank3``).

Layers by resistance
--------------------

On the global route of ``e30c1fb`` long nets lay mostly on M2 to M4, with
M7 at 5.5% of its capacity, and the paths from ``u_bank0/req_ready`` into
``gen_queue[0]`` read about 175 ps more data delay than on the placement
estimate. A probe from that top's tree database with the router's
resistance-aware layer assignment (``global_route -resistance_aware``, the
timing of the placement estimate loaded) read, before any repair::

    slow, scan_en low: setup WNS -69.2 ps, TNS -2014 ps, hold WNS -13.3 ps
    fast, scan_en low: setup WNS 222.8 ps, TNS 0 ps, hold WNS -15.8 ps

against -502.8 ps and -84.5 ps at FF without it. The router took 21 min in
place of 7.5, at six threads beside other runs. The top's global route and
the routed ECO stage's global route now assign layers this way; the ECO
stage's global route moved into ``eco.tcl``, which holds the timing, and its
detailed route (``eco_route.tcl``) reads the guides from the database.

On the new tree (``e5f64a7``) the top's global route read, before repair::

    slow, scan_en low: setup WNS -89.2 ps, TNS -617 ps, hold WNS -7.4 ps
    fast, scan_en low: setup WNS 166.4 ps, TNS 0 ps, hold WNS -8.8 ps

The ECO bank's repair stage
---------------------------

The repair stage of the ECO bank extracted the routed wires in its own
session, repaired them, unrouted every signal net but the clock nets whose
pins had not changed, and routed the bank again. With a full global route in
place of the incremental one (``e5f64a7``), its first pass again ended far
off (55,906 violations, against 6,075 in the route stage) and the router
stopped on DRT-0206 on a kept clock net. The route stage, which keeps the
same clock wires and routed clean, extracts nothing, and the partitions'
repair stage, which extracts, unroutes every net. Extraction drops the
router's patches from the wires in memory (``flow/common/repair.tcl`` notes
the same for a partition written from such a session), so the kept clock
wires were broken for the router. The stage now extracts in a session of
its own (``flow/eco/extract.tcl``) and reads the parasitics from its file
(``040b5d3``). The earlier record put the far first pass down to the guides
of the incremental global route; that was not tested, and the extraction
explains both runs.
