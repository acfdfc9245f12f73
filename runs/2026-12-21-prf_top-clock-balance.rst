Top clock tree and hold, third pass
===================================

The first pass of the top (``runs/2026-12-21-prf_top-route.rst``) stopped in
hold repair at global route with -66.7 ps at FF and 13,120 hold buffers. This
record covers the runs that found the causes, from commit ``922b1d2`` on,
all at four threads with the partitions' routed views copied at 18:27.

Scan stitched by clock branch
-----------------------------

The top's chains were cut into columns by location, so a chain stepped
between the registers of different clock gates at almost every flop, and
each step was a hold miss in shift across two branches of the tree.
``stitch.tcl`` now takes the flops one clock branch at a time (the gate that
drives them, or the port), the branches west to east by the centre of their
registers, each branch walked in 20 um bands. The chains have 98 steps
between branches (196 with the gate clones below). The same commit removes
the tie buffer left driving each of ``scan_out[40]`` to ``[55]`` and gives
the nets of the flow's own buffers names of their own.

.. list-table:: After the tree, placement estimate
   :header-rows: 1

   * - run
     - hold endpoints before repair
     - hold buffers
     - hold FF after repair (ps)
     - setup SS, scan_en low (ps)
   * - first pass (``1fd8758`` tree)
     - 5,741
     - 13,120
     - -10.6
     - +4.7
   * - stitched by branch
     - 3,075
     - 6,944
     - -6.6
     - -1.5
   * - and gates cloned
     - 1,749
     - 5,830
     - -7.0
     - +4.3

The misses that remain after the tree are functional paths between
registers of different branches with little logic between them (request
queue entries, the writeback port registers into the bank registers).

Clock nets at global route
--------------------------

Global route moved hold at FF from -6.6 to -58.0 ps (stitched run) and from
-7.0 to -72.5 ps (with clones). A probe (the tree's database, registers'
clock arrivals averaged for each branch on the placement estimate and again
after ``global_route``) showed where:

.. code-block:: text

   fast corner, mean clock arrival (ps)   placement  global route  change  registers
   gen_queue[0] entry gate                    348.6        361.3     +12.7        27
   free registers (clk)                       350.6        372.1     +21.5       334
   u_return1 head gate                        326.9        410.1     +83.2       521
   u_writeback.gen_port[1] gate               347.4        453.0    +105.6       522

The 14 large gates each clock about 520 registers over up to 450 um. They
were cloned (``clone_gates.tcl``: one copy for each group of at most 80
registers by location, 98 copies), which the sign-off equivalence check
accepted on a test database (``equiv`` 6 of 6). The clones' registers still
moved by 80 to 104 ps, so the size of the trees was not the cause. Tracing
one register of ``u_return0`` stage by stage:

.. code-block:: text

   pin                                   placement  global route (ps, FF)
   clock_trunk_north/A                        93.2     94.2
   clock_tap_north/A                         125.4    150.4
   clkbuf_1_0_1_clock_tap_north_net/A        187.2    245.2
   clkbuf_leaf_1_clock_tap_north_net/A       235.2    314.2
   u_return0.u_skid_gate.u_cell/CLK          309.4    409.3
   u_return0.skid_data[50]/CLK               365.8    471.7

The trunk up the centre channel and the whole south tree read within a few
picoseconds of the placement estimate. Every net of the tree north of the
banks reads slower on the router's estimate, by 8 to 30 ps a stage, where
the north strip's 3,200 pins and the return and writeback buses crowd
M4 to M6.

The tree is therefore balanced again inside the global route stage, on the
router's own estimate, with the incremental router updating the nets that
the new buffers touch (``balance.tcl``, shared with the tree stage, which
also runs the balance twice, since a second pass on the tree's own
estimate still found 24 gates 26 to 76 ps late).

That second balance did not hold. Run inside the global route stage, it
padded the south tap, the rename branch and 103 leaves and hung 61 gates
earlier, but hold at FF only went from -50.1 to -46.6 ps, because the banks'
clock pins, fed from the spines in the channel north of ``u_bank1``, read
28 to 51 ps late against the registers at FF while the balance aims at SS.
Its repair then stopped on inconsistent parasitics (EST-0104), and a
second try, with the incremental route closed after the balance, came out at
-118 ps and stopped the same way. The stage was put back to repair alone,
which is what the figures below come from.

.. list-table:: Tree of ``fb13dd7`` with the global route stage without the second balance
   :header-rows: 1

   * - stage
     - setup SS, scan_en low (ps)
     - hold FF (ps)
     - skew SS (ps)
     - hold buffers
     - cells
   * - clock tree, balanced twice
     - +2.9
     - -7.0
     - 78.1
     - 4,325
     - 
   * - global route, before repair
     - -84.7
     - -50.1
     - 
     - 
     - 
   * - global route, repaired
     - -48.3
     - -8.6
     - 
     - 1,112 more
     - 46,219

Detailed route
--------------

Detailed routing stopped in pin access:

.. code-block:: text

   [WARNING DRT-0418] Term u_bank0/inj_double has no pins on routing grid
   [ERROR DRT-0073] No access point for u_bank0/cor_event (prf_bank).
   [ERROR DRT-0073] No access point for u_rename/req_bank[0] (prf_rename).

The partitions' side pins are on M4 and lay half a track off the top's M4
tracks: the blocks stood on rows (0.27 um) in y, and the M4 tracks of the
top run at 0.012 + 0.048 k um. Moving the blocks by 0.192 um in x did not
help, and disconnecting the two pins only moved the failure to the next
pin. The floorplan now puts the blocks on a grid of eight rows (2.16 um),
which the M4 tracks share, and the top runs again from its floorplan. The
rename stripe's channel grows from 10.26 to 10.53 um.

Not checked
-----------

No top database has been detail-routed from this tree, so the top still
has no GDS, sign-off run or flat timing. The FF figures of the balance at
global route rest on the router's estimate, not on extracted parasitics.

Run from the corrected floorplan
--------------------------------

The top ran again from its floorplan on the tree of ``c4b0a67`` (stages at
four threads). Pin access now found every partition pin, with no pin off the
routing grid. The clock tree came out worse than in the run before it: 175
ps of skew at SS, from a tail of about a hundred south registers up to 694
ps, which the second balance pass left, while setup after the tree was
-22.5 ps with ``scan_en`` low. At global route the repair reached -5.1 ps of
hold inside its incremental route, but the stage's own report after the
route closed gave -47.7 ps at FF and -128.9 ps of setup at SS (four
endpoints, the partitions' ``scan_in`` pins fed from the south strip's
ports).

.. list-table:: Tree of ``c4b0a67``
   :header-rows: 1

   * - stage
     - setup SS, scan_en low (ps)
     - hold FF (ps)
     - skew SS (ps)
   * - clock tree
     - -22.5
     - -2.7
     - 175.1
   * - global route, before repair
     - -101.7
     - -48.2
     - 
   * - global route, after repair (767 hold buffers)
     - -128.9
     - -47.7
     - 

Detailed routing started at 23:33 and was still running after more than 80
minutes at four threads when this record was written. The global route
stage's figures after repair disagree with the repair's own last iteration,
which the next pass has to explain before the top is repaired on its routed
database.
