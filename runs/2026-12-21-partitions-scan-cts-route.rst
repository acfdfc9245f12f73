Scan chains, clock trees and routing of the partitions
=====================================================

Both partitions went from their placed databases through four new stages,
each with a database of its own: ``scan.odb`` (chains stitched),
``cts.odb`` (tree built, setup and hold repaired), ``groute.odb`` (global
route, with repair where the routed estimate needed it) and ``route.odb``
(fill and detailed route). ``final.odb``, ``final.def``, ``final.spef`` and
``final.gds`` follow from ``make prf_bank-gds``. The bank ran first, and
the rename partition beside it on four threads each.

Scan chains
-----------

Every ``SDFH`` flop is dealt into one of eight columns of equal count, west
to east, and each column is walked in bands of eight rows, south to north,
turning at each band. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``. The tie cells that the RTL left on ``scan_out`` are removed,
and each scan port gets its own ``BUFx2``, since placement had buffered only
the ports that had a net then. No chain may end on a flop whose D is fed
from an input port through buffers alone, which is how a synchronizer's
first stage would look. The design has none, but 24 input-capture flops of
the bank and 12 of the rename partition matched that test and were kept off
the chain ends.

.. code-block:: text

   prf_bank:   scan: 3700 flops in 8 chains of 462 463 462 463 462 463 462 463
   prf_rename: scan: 2731 flops in 8 chains of 341 341 342 341 341 342 341 342

Clock tree
----------

The SRAMs' clock pins are taken off ``clk`` before ``clock_tree_synthesis``
(``BUFx12`` of the first Vt, sink clustering, clock wires on M5). Each is
then hung on a net of the register tree that has no clock gate above it,
choosing among the nets whose arrival is within 15 ps of the mean clock
arrival of the flops that drive the macro's inputs the one whose driver is
nearest, at most two macro pins a net. The SDC is then read again with
``::clock_tree_built`` set, so that the port delays count from the
registers' mean arrival, and ``repair_design``, ``repair_timing -setup
-hold -hold_margin 10`` and ``detailed_placement`` run at the slow and fast
corners together.

.. code-block:: text

   cts: u_ram1.u_macro/clk on clknet_leaf_4_clk_regs, launches at 280.5 ps, 5.6 ps apart, driver 19.8 um away
   cts: g_map\[6\].u_map_ram.u_macro/wclk on clknet_leaf_45_clk, launches at 216.6 ps, 1.6 ps apart, driver 0.7 um away

The bank's first attempt put each SRAM on the nearest leaf net and stopped
in hold repair with ``RSZ-0060`` (buffer limit) after 3,971 buffers, its
table still at -16.6 ps on ``u_ram1.u_macro/wd_in[115]``. The SRAMs were
the latest sinks of the tree (318.1 ps at ``u_ram1`` against 125.8 ps at
the earliest flop). Choosing the net by the launching flops' arrival put
them on leaf nets again, since those flops sit at about 280 ps, and the
SRAMs stayed the latest sinks (321.6 ps at ``u_ram0``). The second attempt
therefore raised ``-max_buffer_percent`` to 50 and needed 6,370 hold
buffers, with 3,316 endpoints failing hold before repair.
Counted by the pin that each hold buffer of ``cts.odb`` drives, the bank's
repair went mostly to scan shift and to the SRAM inputs: 2,136 buffers
drive an ``SI`` pin, 624 an SRAM pin, 497 a ``D`` pin, and the rest drive
another hold buffer or a gate on the way to those. The SRAMs need 50 ps of
hold at every corner, and shift paths cross between the branches of the
six clock gates, which the tree builder balanced only coarsely (the
earliest flop at 125.8 ps, the flops that drive the SRAMs near 280 ps). In
the rename partition, with no clock gates, 121 of 447 drive an ``SI`` pin
and 19 a macro pin.

Routing
-------

Global route uses M2 to the partition's top layer for signals and M4 up for
the clock, at a layer adjustment of 0.15 in the bank (0.25 gave 218
overflow over the SRAMs before) and 0.25 in the rename partition. Both
routed globally with no overflow. Fill and decap cells of all three Vts go
in before the detailed route, so that the router sees their metal.

.. list-table::
   :header-rows: 1

   * - stage
     - partition
     - setup WNS slow (ps)
     - TNS slow (ps)
     - hold WNS slow (ps)
     - hold WNS fast (ps)
     - hold buffers
   * - scan
     - ``prf_bank``
     - +169.4
     - 0
     -
     - +1.0
     -
   * - tree and repair
     - ``prf_bank``
     - +42.8
     - 0
     - +21.2
     - +7.2
     - 6,370
   * - global route
     - ``prf_bank``
     - +28.6
     - 0
     - +15.2
     - -1.2
     - 2,228
   * - scan
     - ``prf_rename``
     - +157.5
     - 0
     -
     - +0.4
     -
   * - tree and repair
     - ``prf_rename``
     - +103.8
     - 0
     - +19.6
     - +3.9
     - 447
   * - global route
     - ``prf_rename``
     - -37.3
     - -38
     - +19.7
     - +2.0
     - 31

The slack after the scan stage is the worst over both corners. The rename
partition's setup miss at global route is one path,
``lookup_source[12]`` to ``rename_entry[30]``. The next one has -0.9 ps.

The bank's detailed route took 65 minutes on four threads, with 5,905
markers after the first pass, then 842, 519, 5 and none. It used up to
10.9 GB. Extraction of the routed bank (``final.tcl``, the platform's RCX
rules, one SPEF read at both corners) gives:

.. code-block:: text

   cells 25329, cell area 3384 um2
   slow: setup WNS 64.3 ps, TNS 0 ps, hold WNS -49.8 ps
   fast: setup WNS 337.9 ps, TNS 0 ps, hold WNS -33.5 ps
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 237253 um.

Setup improved by 36 ps from global route. The hold misses are all from
the scan inputs into the first flop of their chain. ``scan_in[7]``,
``[4]``, ``[5]`` and ``[2]`` miss at both corners (-49.8 ps at the slow
one) and ``scan_in[1]`` and ``[0]`` at the fast one only. Every other
endpoint has 3.6 ps or more at the fast corner. The port's minimum delay
of 0 counts from the registers' mean arrival (207.9 ps), and the first
flop of chain 7 is clocked at 259.3 ps, behind a clock gate. The SPEF
reader also finds no net for the nets of the ``scan_in[N]_buffer``
instances (``STA-1650``), whose names carry brackets, so those wires are
not annotated. Neither the tree nor the global-route repair reported
these paths, and the cause is not yet found. The next pass should name
the port buffers without brackets, repair hold after the SDC is read
with the tree built and the SPEF read, and then check the scan inputs
again.

The GDS is streamed from a copy of ``final.def`` in ``stream/``, because
KLayout reads every LEF in the DEF's folder and the level's own abstract
lies there (``Duplicate MACRO name: prf_bank``). ``fakeram_256x128`` is
left empty, as the kit ships no layout for it. The views
(``make prf_bank-views``) were written again from ``final.odb`` and its
SPEF with the propagated clock, one corner a session.

The rename partition's detailed route took 86 minutes and up to 14.0 GB,
from 11,343 markers to none. Extracted, it misses setup at the slow corner
on three paths from the lookup registers into ``rename_entry`` (-88.1 ps
from ``lookup_source[12]`` to ``rename_entry[30]``, TNS -137 ps), the path
that already missed by 37.3 ps at global route. Its hold misses are again
only on scan inputs (``scan_in[0]``, ``[1]`` and ``[7]``, -36.1 ps at the
slow corner and -30.0 ps at the fast one).

.. list-table::
   :header-rows: 1

   * - partition
     - setup WNS slow (ps)
     - TNS slow (ps)
     - hold WNS slow (ps)
     - setup WNS fast (ps)
     - hold WNS fast (ps)
     - router markers
     - antenna
     - cells
     - cell area (um2)
   * - ``prf_bank``
     - +64.3
     - 0
     - -49.8
     - +337.9
     - -33.5
     - 0
     - 0
     - 25,329
     - 3,384
   * - ``prf_rename``
     - -88.1
     - -137
     - -36.1
     - +323.9
     - -30.0
     - 0
     - 0
     - 26,217
     - 3,214

Sign-off of the bank
--------------------

``signoff run signoff/prf_bank.toml -j 4 --out build/flow/so_bank_full``
was still running when this was written. Of the checks done by then, lock,
placement, grid, size, structure, design, equiv, lvs, crossings, macros,
routing, electrical, corners, bench, coverage, constrained, sdc,
exceptions, rtl and gatesim passed. Equivalence was proved with
``scan_en`` at 0, and rtl left 1,295 of 12,338 compare points to random
runs.
The failures:

.. code-block:: text

   FAIL  parasitics   32 of 26166 loaded nets have no or partial parasitics
   FAIL  slack        hold/func/SS: -0.044846 ns, scan_in[7] to u_write_buffer.g_entry[2].code[580]$_DFF_P_/SI; 4 of 8080 endpoints miss
   FAIL  clocks       slew/func/TT: 60.685 ps (at most 60), u_read_pipeline.g_lane[7].hit[1]$_DFF_P_/CLK; 2 of 3700 pins over
   ERROR power        the parasitics do not fit the layout (instance scan_out\[4\]_buffer:Y not found)
   ERROR ir           the same

The parasitics, power and ir failures share one cause. The scan port
buffers are named after their ports (``scan_in[4]_buffer``), and the
brackets do not survive the SPEF, so the 32 nets at the sixteen scan ports
stay unannotated. The hold misses are the same scan-input paths as in the
flow's own extraction. Two clock pins at 60.7 ps against the limit of 60 ps
at the typical corner need a slightly stronger leaf. The sign-off of the
rename partition was not started.

The run then passed drc (12,160 markers in 13 rules that stock blocks
break too, on 40 of the die's 198 windows) and was stopped before mutants,
goals, levels, faults and record, so it wrote no report.json. The misses
stand in ``signoff/pending``.

Not done or not checked: the last checks of the bank's sign-off, the whole
sign-off of the rename partition, a fix for the rename loop's setup miss, and the scan
chains themselves, which no check traces (no flush was simulated).
