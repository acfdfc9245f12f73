Bank sizing and first cell counts
=================================

The write-buffer depth ``WB_DEPTH`` of ``prf_bank`` is the one sizing
parameter of the partitions, so the first synthesis ran the bank at both
depths side by side (``make bank-sizing``), with the rename partition
synthesized at the same settings (``make prf_rename-synth``). Synthesis is
ORFS's Yosys at the slow corner with LVT, RVT and SLVT, no adder map and
``-noabc``. Each write-buffer entry holds a whole encoded row, so one entry
costs about 630 flops and the cells around them.

.. code-block:: text

   statistics                          cells   logic buffers  flops macros   SLVT
   build/flow/prf_bank_wb2/synth_stat.txt  11532   10991     535   2926      5  31.8%
   build/flow/prf_bank/synth_stat.txt      14344   13597     741   3560      5  26.3%
   build/flow/prf_rename/synth_stat.txt    26747   24081    2649   2690     16  14.4%

.. list-table::
   :header-rows: 1

   * - level
     - estimate (cells)
     - synthesized (cells)
     - cell area (um2)
     - flops
   * - ``prf_bank``, ``WB_DEPTH`` 3
     - 19,000
     - 14,344
     - 2,269
     - 3,560
   * - ``prf_bank``, ``WB_DEPTH`` 2
     - 19,000
     - 11,532
     - 1,861
     - 2,926
   * - ``prf_rename``
     - 20,000
     - 26,747
     - 3,002
     - 2,690

The areas are Yosys's without the macros, whose Liberty areas (1,376 um2 for
a ``fakeram_256x128``, 82 um2 for a ``fakeregfile_32x46``) are taken out.

The bank keeps ``WB_DEPTH`` 3. At that depth it is still a quarter below
its estimate, and the bank's outline is set by the height of its SRAM row,
so the third entry costs width only: about 410 um2 of cells, or some 8 um
of the bank's width at 54% utilization. A deeper buffer takes a longer burst of writebacks into a bank that
is also being read before the reads have to wait for a drain.

The rename partition came out a third above its estimate, 2,649 of its
cells being buffers that Yosys inserted and placement removes first. Its
area is small next to a bank's, so the middle stripe is sized from this
count and the plan's floorplan stands.

Not checked in this run: the netlists were not simulated, and the count is
before the scan swap, which makes every flop an ``SDFH`` and brings the
cell area to 2,530 um2 for the bank and 3,200 um2 for the rename partition
at the floorplan.
