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
router leaves a net without guides alone. The script now routes every net
globally after the repair, and the router keeps the wires that are left.
The first route's extraction missed those 615 nets, so its slack does not
count.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - signed-off bank
     - after the ECO
   * - setup WNS at SS, flow report
     - +45.4 ps
     - RESULT
   * - hold WNS at SS and FF, flow report
     - +21.4 ps, +10.3 ps
     - RESULT
   * - router violations
     - 0
     - RESULT
   * - cells added, removed, moved
     - 
     - RESULT
   * - unmoved share
     - 
     - RESULT
   * - signal wire
     - 237,150 um
     - RESULT

Failed or not checked
---------------------

RESULT
