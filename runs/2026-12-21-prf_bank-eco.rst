Scrub-on-read ECO of the bank, layout
=====================================

The scrub-on-read change (``doc/eco.rst``) was put into the signed-off bank
database ``build/flow/prf_bank/final.odb`` of 16:52, with the RTL patch of
commit ``b87cdc7``. The runs were made from the uncommitted tree on top of
commit ``3e6dae4``:

.. code-block:: text

   make -f flow/eco.mk eco-source
   make -f flow/common/level.mk LEVEL=prf_bank VARIANT=eco NUM_CORES=4 FLOW_RTL=$PWD/build/eco/src/rtl synth
   make -f flow/eco/layout.mk NUM_CORES=4 gds
   make eco-signoff

The synthesis command is the recipe of ``make eco-synth``. The netlist reads
every RTL file from ``build/eco/src/rtl`` and has 15,537 cells in the flow's
statistics, as in ``doc/eco.rst``.

Patch
-----

``cones.py`` found 635 changed endpoints, the same set in every run:
520 bits of the write buffer's input register, 96 entry code bits that take
the injection, 16 drain select bits, ``entry_valid[0]`` and the enables of
the input register's and entry 0's clock gates. Against the frozen netlist
it found none. The first patch added 1,133 cells (520 AND2 and 499 AO21 for
the multiplexer) and placed each at the mean of every cell it connects.
That drew the multiplexer to the middle of the bank through its 520-load
select, and a global route of the whole level then stopped after 15 minutes
on overflow around the new cells (``GRT-0116``). With each cell placed at
the mean of its loads, and each AND2 and AO21 pair merged into an AO22, the
patch adds 620 cells and removes 76, and legalization moved none of the
others (largest move of a new cell 2.1 um).

Sign-off's ``equiv`` and ``frozen`` passed on the patched, unrouted database
for both patches (``--only equiv,frozen``): 3,700 registers, 543 outputs and
695 macro inputs proved equal to the new netlist, with ``scan_en`` at 0.

Repair and routing
------------------

Timing before repair (placement estimate for new nets, the signed-off
extraction for the rest) was -1,290 ps at SS, on the select of the 520
multiplexer bits, driven by one inverter. ``repair_design`` buffered it and
two other nets (20 buffers, 2 cells resized), and ``repair_timing`` found no
setup miss and added 18 hold buffers. 1,154 routed nets lost their wires.

The first route ran ``global_route -start_incremental`` and
``-end_incremental`` around the repair, as the bank's own repair stage does.
The router reported no violation after 54 minutes, but sign-off then found
615 nets open, every one of them a net of the patch. The incremental global
route had made guides only for nets changed inside its own session, and the
router leaves a net without guides alone. That run's flow report
(setup +43.5 ps at SS, hold +10.3 ps at FF) left those nets without
parasitics and does not count.

The second route ran a global route of every net after the repair
(``-allow_congestion``, no overflow report written) and kept the other
wires. Repair gave the same moves (21 buffers, 2 resized cells, 18 hold
buffers). The router stopped 58 minutes in, in its third pass with 206
violations, on DRT-1231::

   [ERROR DRT-1231] Pin u_write_buffer.g_entry\[2\].code\[196\]$_DFF_P_/SE does not have access point

``route.tcl`` now takes the wires off the nets that DRT-1231 names and runs
the router again, but that retry has not run yet.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - signed-off bank
     - ECO, after repair (estimate)
   * - setup WNS at SS
     - +45.4 ps
     - +45.4 ps
   * - hold WNS at SS and FF
     - +21.4 ps, +10.3 ps
     - +21.4 ps, +12.0 ps
   * - cells added and removed
     - 
     - 659 and 76 (620 of the patch, 21 repair and 18 hold buffers)
   * - existing cells moved
     - 
     - none in legalization, 2 resized

Before the repair, the estimate read -1,290 ps at SS. With none of the start's
cells moved and 76 removed, the unmoved share would be 1 - 76 / 24,754 =
0.997, if the router moves none.

Sign-off of the first route
---------------------------

``make eco-signoff`` ran on the first route and was stopped after 8 minutes,
once the opens were clear. Passed: lock, placement, grid, size (14,756 of
38,000 cells), structure, frozen (ports, pins, pin order, outline), design,
macros, slack and corners. Failed:

- ``lvs`` and ``routing``: 615 nets open, all new (for example ``eco_3_Y``).
- ``parasitics``: the same 615 nets without parasitics at SS, TT and FF.
- ``electrical``: 12 pins over the 320 ps slew limit at SS in both modes,
  all on the ``write_valid`` register's output net, which the patch loads
  with 12 pins. The worst is ``_12652_/B`` at 328.7 ps. The placement
  estimate reads that net at 318 ps, but the repair reads it from the
  signed-off SPEF, whose entry lacks the new pins (162 ps), so
  ``repair_design -slew_margin 5`` did not reach it. The second route has
  the same repair.

Not run: drc, gatesim, equiv and rtl on the routed database, power, ir,
crossings, clocks, sdc, constrained, exceptions, bench, coverage, mutants,
goals and record. ``equiv`` and ``frozen`` passed on the patched database
before routing.

Next steps
----------

The nets whose pins changed must be dropped from the SPEF read before repair
(or re-estimated), so that repair sees the ``write_valid`` net's slew. The
route then needs the DRT-1231 retry, about an hour at four threads, and a
whole sign-off run.
