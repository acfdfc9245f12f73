First placement of the bank
===========================

The bank went from synthesis to legal placement with ideal clocks, timed at
the slow and fast corners with ``scan_en`` left free. Its core is the SRAM
row plus 10 um of logic rows, as wide as 54% utilization asks for. Setup
closed at SS with margin, and repair found nothing to do after the
timing-driven global placement.

.. code-block:: text

   floorplan: cells 2530 um2, macros 7022 um2, core 184.03 x 96.12 um
   [INFO GPL-1001] Global placement finished at iteration 334
   [INFO RSZ-0038] Inserted 651 buffers in 31 nets.
   [INFO RSZ-0098] No setup violations found
   slow: setup WNS 116.9 ps, TNS 0 ps, hold WNS 12.5 ps
   fast: setup WNS 373.6 ps, TNS 0 ps, hold WNS -11.8 ps

The worst path then ran from the ``rr_ready`` input through eight gates to
the address of ``u_ram0`` (116.9 ps), and the worst internal one from
``access_hit`` in ``prf_bank_read_pipeline`` through fourteen gates to
``rr_err`` (143.6 ps). The bank RTL changed before the rerun below, and the
``rr_ready`` path no longer leads the list there.

A check of the placed database (the new ``make ci-bank-gpl`` checks, run on
this ``place.odb``) found that none of the 1,722 buffers that placement
had added (558 at inputs, 543 at outputs, 621 from repair) had its VDD and
VSS pins on the supply nets, because the grid's global connection ran
before them, and ``check_placement`` does not look at supplies. The flow now runs ``global_connect`` after global placement and
after repair, and global placement has become a stage of its own
(``global.odb``), so that the checks can run there.

The rerun is the clean build from make with the current RTL and the
changed flow:

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - core (um)
     - setup WNS slow (ps)
     - hold WNS fast (ps)
     - SLVT
     - utilization
     - unconnected supply pins
   * - first placement
     - 15,343
     - 184.03 x 96.12
     - +116.9
     - -11.8
     - 21.8%
     - 54.4%
     - 3,444
   * - clean rerun
     - 15,225
     - 183.55 x 96.12
     - +241.5
     - +0.3
     - 19.8%
     - 54.4%
     - 0

Not checked: hold is not repaired before the clock tree, and the -11.8 ps
of the first run sat between write-buffer flops and SRAM data pins, where
the kit's SRAMs need about 50 ps of hold. The 3,560 ``SI`` pins stay open
until the chains are stitched. Nothing was routed, so congestion in the
channels between the SRAMs is unknown.
