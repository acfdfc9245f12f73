The top's clock taps by region, resistance-aware global routes, and the ECO's extraction
========================================================================================

This record follows ``runs/2026-12-25-writeback-order.rst``. The build area
of those runs was still on the machine, so the partitions' databases and
views, the ECO bank's route stage and the top's placement were kept; the
top's detailed route of ``ad2bd44`` had been stopped before it ended.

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

From ``040b5d3`` the stage routed clean (first pass 4,710 violations, 0
after the passes that follow), and the ECO's sign-off
(``make signoff-eco SIGNOFF_FLAGS=--record``) read::

    SIGNOFF PASS prf_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ECO bank, this run
     - recorded before
   * - setup at SS
     - +75.7 ps
     - +66.8 ps
   * - hold at FF
     - +8.6 ps
     - +10.8 ps
   * - port register skew
     - 45.5 ps
     -
   * - static IR drop (VDD)
     - 0.46%
     -
   * - unmoved share
     - 99.685%
     - 99.688%
   * - mutants caught
     - 30 of 30, 20 of 20 in control
     -

The repair stage added 36 hold buffers and 2 repeaters on extracted wires
and changed 75 nets; every other signal net was routed again on the full
global route, and the clock nets kept the signed-off tree's wires. The
"recorded before" column is the row of ``runs/signoff.csv`` that this run
replaced. The ECO bank's abstract equals the bank's byte for byte
(``make top-partition-gds``).

The top's global route with repairs on its estimate
---------------------------------------------------

On the new tree the design repair in an incremental session, as ``e5f64a7``
ran it, took setup from -89.2 to -345.6 ps and left 471 pins over the slew
limit. Most of them are on nets in the 10 um channel between ``u_rename``
and the banks: a net of ten loads across 80 um there came out on 171 guide
boxes, driven by a ``BUFx2`` at 656 ps of slew, and a ``NAND2x1`` took
330 ps on a 77 um net. The incremental reroute assigns no layers by
resistance. The top's route of that database was stopped in its second pass
(first pass 34,396 violations).

The stage now writes the global route's estimate out as parasitics
(``estimate_parasitics -global_routing -spef_file``), reads it back with the
placement estimate under it for the nets that change, repairs design rules,
setup (``scan_en`` low, 10 ps margin) and hold (10 ps margin) outside any
incremental route, legalizes, and routes the whole top again by resistance
(``480f65d``). A trial of the same sequence on the rename partition's
database ran through without a stop. On the top:

.. list-table::
   :header-rows: 1

   * - step, SS with ``scan_en`` low / FF
     - setup SS
     - hold FF
   * - first global route, before repair
     - -89.2 ps
     - -8.8 ps
   * - the same, written out and read back
     - -82.5 ps
     - -9.5 ps
   * - after the repairs, on that estimate (design: 311 repeaters, 40 cells resized; setup: 7 buffers, 30 cells resized, 5 pin swaps, 2 buffers removed; hold: 591 buffers)
     - +10.0 ps
     - +10.0 ps
   * - second global route by resistance (22 min 57 s)
     - -55.5 ps
     - -15.2 ps

The second route moved the paths from ``u_bank0/req_ready`` into
``gen_queue[0]`` by about 65 ps, and 194 pins read over the slew limit on
its estimate (up to 500 ps). Those are left to the routed ECO stage, which
now repairs on extraction from a session of its own and reroutes only the
nets it changes (``879ff30``, not yet run). Detailed route started at
16:36 at 12 threads; its first pass ended at 17:26 with 35,857 violations
(24,218 on the top of ``4e55a7c``) and its second at 18:07 with 7,785
(5,101). It ended at 18:46 after its seventh pass with 20 markers and no
antenna violation.

The rewritten ECO stage (``879ff30``) then ran from that database. Its
extraction took 1.4 min in its own session, and the repair 10.1 min::

    as extracted:  slow, scan_en low: setup WNS -171.5 ps, TNS -4343 ps, hold WNS 1.4 ps
                   fast, scan_en low: setup WNS 193.0 ps, TNS 0 ps, hold WNS -8.4 ps
    repaired:      slow, scan_en low: setup WNS -25.5 ps, TNS -71 ps, hold WNS 20.2 ps
                   fast, scan_en low: setup WNS 193.0 ps, TNS 0 ps, hold WNS 10.0 ps

905 pins read over the stage's 280 ps slew target as extracted; the
repeater pass added 702 cells on 303 nets, the setup repair 4 buffers and 76
resized cells (48 of them Vt swaps), and the hold repair 402 buffers; 2,164
nets changed, and the incremental global route around them ran through
without a stop and without overflow. Its detailed route of the whole top
started at 18:58 and stood at 4,820 violations at 40% of its first pass at
19:20; the final stage and the GDS follow it in the same build area.

CI
--

From a fresh clone of ``040b5d3`` with an empty HOME, ``.ci/run`` passed in
101 min 57 s, at ``nice 15`` beside the ECO's repair and sign-off and the
top's layout runs.

The project's checks that need no top
-------------------------------------

Run from the build area above while the top was in detailed route:

- ``make check-scan-prf_bank`` on the ECO bank's database: 3,700 scan
  flops, chains 0 to 7 flush at 462 to 463 flops, SCAN SHIFT CHECK PASS;
  ``check-scan-prf_rename``: 2,731 flops, SCAN SHIFT CHECK PASS.
- ``make check-xprop`` on the patched sources: RESET XPROP CHECK PASS.
- ``make check-clocks-prf_bank-SS`` and ``-FF`` on the ECO bank: every one
  of 3,705 clock pins reached, flop skew 62.0 ps at SS and 60.9 ps at FF,
  CLOCK TREE CHECK PASS; the rename partition's at SS and FF pass too.

The scan shift of the top's 56 chains, the physical check and the flat
clock check need the routed top and were not run.
