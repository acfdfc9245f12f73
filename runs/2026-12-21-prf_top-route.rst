Clock tree and routing of the top
=================================

The top was taken from placement through its clock tree and global route
with the routed partitions' views, copied by ``make top-partition-views`` at
12:28 from the bank's views of 10:32 and the rename partition's of 10:55. The
runs were made from the uncommitted tree on top of commit ``1fd8758``, with
the RTL snapshot of the placement record:

.. code-block:: text

   make top-partition-views
   make -f flow/prf_top/stages.mk NUM_CORES=4 TOP_PARTITION_VIEWS=1 TOP_RTL_SNAPSHOT=1 place congestion cts groute
   make -f flow/prf_top/stages.mk NUM_CORES=4 TOP_PARTITION_VIEWS=1 TOP_RTL_SNAPSHOT=1 route final gds image

The global route's hold repair was still running when this record was
written, and the second line has not been run.

The stages after ``place`` are ``cts``, ``groute``, ``route``, ``final``,
``gds`` and ``image`` (``make top-cts`` and so on). Each reads the database
of the one before and hashes the partitions' timing views, so new views run
the top again from ``place``.

Views by corner
---------------

``open.tcl`` reads ``ADDITIONAL_LIBS`` into both corners, so the fast corner
used to time the partitions' pins with the slow view. The copied views now
stay out of ``ADDITIONAL_LIBS``, and ``partition_views.tcl`` reads
``TOP_SLOW_VIEWS`` into the slow corner and ``TOP_FAST_VIEWS`` into the fast
one. With a propagated clock OpenSTA took each corner's setup and hold arcs
from that corner's view (``req_valid`` of a bank: hold 54.5 ps from the fast
view). Only the macro clock tree delay that OpenSTA adds under an ideal clock
still comes from the first view read, so placement's fast-corner hold
figure is not meaningful.

The change of settings ran the top again from the floorplan. Placement came
out at -69.9 ps (TNS -194.3 ps) at SS with ``scan_en`` low, against -3.3 ps
on the placed views, before any clock tree.

Nets across u_bank2
-------------------

Three nets crossed ``u_bank2`` from west to east at global route, which gave
an overflow of 3. Two were pairs of repeaters that repair had put on the
straight line across the bank: each cell was moved to the side of the bank
that kept its own nets shortest, so the two halves of one chain ended on
opposite sides, and the net between them had to cross the bank on a
horizontal layer that the bank takes. ``move_out.tcl`` now moves all cells
of a chain inside one partition to the same side, chosen by the length of
all the chain's nets, and a cell within 5 um of a bank's end leaves through
that end.

The third net was a scan enable branch. Its driver sits in the centre
channel and one of its loads, a branch buffer placed at the middle of its
loads, in the channel east of ``u_bank2``, both half way up the bank. No
choice of side removes that crossing. The global router looked for a way
round only close to the straight line and crossed the bank. Every net with
pins on both long sides of a bank (away from its ends) now has the pins on
the side away from its driver put behind two buffers at the corners of the
bank's nearer end. Placement led 9 nets round in its first repair and one
in its second.

.. code-block:: text

   congestion at placement, before
   congestion: banks           65.88 to  237.33 um, overflow 3
   congestion: inside partitions, horizontal overflow 576 on 3 nets
   after (chains moved together, one buffer at the bank's end)
   congestion: banks           65.88 to  237.33 um, overflow 1
   congestion: inside partitions, horizontal overflow 192 on 1 nets
   global route after the clock tree, congestion iterations 30
   Total         10415245       2237624           21.48%             0 /  0 /  0

The congestion estimate at placement (5 iterations) still crosses the bank
with the last net, which was led round by a single buffer in that run. The
stage's global route after the clock tree had no overflow.

Clock tree
----------

``clk`` enters at the centre of the south edge. ``cts.tcl`` finds the
partitions and their clock pins in the database and places the trunk:
a root buffer at the port, one in the channel north of ``u_rename``, one half
way up the centre channel between ``u_bank1`` and ``u_bank2``, and one at the
channel's north end. From the south trunk buffer come the branch to
``u_rename``'s pin and the tap of the south registers (379 sinks, clock
gates and the flops on none). From the north one come two spines along the
north strip, each with a driver at its two banks' pins, and the tap of the
north registers (35 sinks, most of them clock gates). ``clock_tree_synthesis -clk_nets`` then built the two taps and the
98 clock gates' nets, all BUFx12.

Balancing is by script at the slow corner, from the partitions' views: a
bank adds 215.0 ps at SS (140.6 at FF), the middle of its min and max clock
tree paths, and the rename partition 204.9 ps (135.1). In order, the south
tap was padded with 9 buffers to the north registers' mean. 14 clock gates
whose registers were late by 28 to 152 ps were hung on an earlier net of the
gate-free tree (the four writeback bank gates drive 520 registers each
across the whole die). The registers on 207 leaf nets that were early got a
short chain of their own (170 buffers). Last, each partition's pin was
padded to the registers' mean less its latency.

The gated branches are what the tree builder leaves unbalanced. Before the
gates were hung earlier, the registers spread over 188 ps at SS, a tenth of
them 100 to 140 ps above the median, and setup repair after the tree
started at -168 ps with a TNS of -146 ns. That run was stopped.

.. list-table:: Clock after the tree, estimated on placement
   :header-rows: 1

   * - corner
     - registers
     - insertion mean (ps)
     - skew (ps)
     - 1st to 99th percentile (ps)
     - partition pins (ps)
     - pin with latency, from the mean (ps)
   * - SS
     - 9,950
     - 570.0
     - 104.4
     - 536.5 to 627.1
     - 353.4 rename, 334.0 to 334.5 banks
     - -11.7 rename, -20.9 to -20.4 banks
   * - FF
     - 9,950
     - 346.7
     - 92.6
     - 317.3 to 385.4
     - 211.6 rename, 215.3 to 215.8 banks
     - 0.0 rename, +9.3 to +9.8 banks

The banks' pins are 20 ps early at SS because the last pad buffer was a
32 ps step. The insertion is long, mostly because a clock gate's registers
span the whole die.

Timing
------

Setup is repaired and reported with ``scan_en`` low. At 1.25 ns the
``scan_en`` paths themselves are not real (-903 ps with it free after the
tree), since the functional mode holds it low and shift runs at 10 ns. Hold
is repaired with ``scan_en`` free.

.. list-table:: Timing by stage, SS setup with ``scan_en`` low
   :header-rows: 1

   * - stage
     - WNS SS (ps)
     - TNS SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - overflow
     - cells
     - cell area (um2)
   * - placed, before (placed views, slow view at both corners)
     - -3.3
     - -3.3
     - 
     - +11.8
     - 3
     - 37,184
     - 6,717
   * - placed, routed views by corner, ideal clock
     - -69.9
     - -194.3
     - 
     - -14.9
     - 1
     - 37,219
     - 6,727
   * - clock tree, repaired
     - +4.7
     - 0
     - +2.8
     - -10.6
     - 
     - 52,264
     - 8,035
   * - global route, before repair
     - -123.6
     - -360
     - -43.9
     - -87.9
     - 0
     - 
     - 
   * - global route, after setup repair
     - +1.2
     - 
     - 
     - -66.7 (repair running)
     - 
     - 
     - 

Cell counts leave out the taps. After the tree the level holds 1,920 clock
buffers (the builder's, the trunk and the pads) and 13,120 hold buffers.
Hold repair after the tree started from 5,741 endpoints. Nearly all are
scan paths from one flop's QN to the next flop's SI, where the chain, which
is stitched by location, steps between branches of different clock gates:

.. code-block:: text

   hold at FF after the tree
   333.4  clock network delay (propagated)   launch  gen_queue[1].u_queue.gen_store[0].entry_data[21]
    37.5  QN, 0.8 wire                        capture gen_queue[2].u_queue.gen_store[4].entry_data[26]/SI
   400.6  clock network delay (propagated)
   -10.6  slack (VIOLATED)

The worst setup path at SS after the tree runs from ``iss_rsp_ready`` to
``u_response.north_ready`` (+4.7 ps), and at global route from the writeback
clock gate's enable (-123.6 ps before repair). 181 logic gates break the
320 ps slew limit by at most 33 ps, as at placement.

At global route the clock skew grew: hold at FF went from -10.6 to -87.9 ps
on the routed estimate, with 3,546 endpoints below the 10 ps margin. Hold
repair inside the incremental global route routes the whole grid again after
every buffer (``updateDirtyRoutes`` from ``updateParasitics``, seen with
gdb), at one to four seconds a buffer. A first run stopped after 45 minutes
without finishing its pass. ``estimate_parasitics -global_routing -spef_file``
wrote no file, so repair on a SPEF of the routed estimate could not be
tried, and repair outside the incremental mode called the same update. The
stage now caps hold repair at 400 iterations, which fixes the worst
endpoints only.

Not checked
-----------

Detailed route, fill, extraction, the GDS and the picture have not been run,
because hold at global route is far from met. The stages are written
(``route`` reuses ``flow/common/route.tcl``), but ``final.tcl``, the GDS merge
of the partitions' layouts and the picture are untried. Skew and insertion
were measured on placement estimates after the tree only. The fast-corner
hold at placement is not meaningful (see above). Sign-off was not run on the
top. Every figure here rests on the views of 10:32 and 10:55, and the
partitions were being routed again during these runs.
