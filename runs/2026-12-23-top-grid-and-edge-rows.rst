The top's grid and edge rows again, and a detailed route that ran out of memory
================================================================================

The top's first whole sign-off run (``c9c6457``) failed on four items that
only the floorplan and grid stages can mend: shorts of the rails to the
port pins at the north and south edges (routing, LVS), V6 spacing in the
core grid's via stacks (DRC), and a static drop of 7.92% inside the rename
partition (ir). Commit ``4e55a7c`` changes those stages, and the top was
built again from its floorplan. It reached global route; its detailed
route was killed twice for want of memory, so no new final, GDS or
sign-off run exists, and every sign-off figure of the top still comes
from ``c9c6457`` and ``4235661``.

Edge rows and via stacks
------------------------
The rows began one row (0.27 um) in from the north and south edges. The
M5 port pins there are 0.384 um deep, and the via stacks from the M2
rails to the M7 straps put M5 metal on the outermost rail, so each pin
under an M7 strap touched a rail. The rows now begin four rows (1.08 um)
in (``TOP_EDGE_ROWS``), and the clock root is placed on the first row
rather than at 0.27 um. The core grid's M2-to-M7 connection gets a cut
pitch of 0.078 um, which puts the V6 cuts 46 nm apart (the deck wants
45 nm; pdngen's default had them at 34 nm).

Static drop
-----------
Sign-off counts each partition with its own run's power. The rename
partition draws 97.2 mW (its own sign-off run) in 240 x 43 um, about a
fifteenth of the die, and feeds it through M5 pins 0.12 um wide. The bank
partitions counted 0.0 mW in the run of ``c9c6457``, whose bank records
were being rewritten at the time; each bank's own run gives 39.1 mW, so a
complete top run will carry about 156 mW more.

The grid was compared in a scratch drop analysis on the grid stage's
database: the partitions' own power on their instances, no top cells, the
kit's sheet and via resistances, and feed points from ``flow/prf_top/bumps.tcl``.
It read 8.6% on VDD for the grid of ``c9c6457``, against sign-off's 7.92%
with the banks at zero. These figures are estimates.

==========================================  ======================  ======
M8 and M9 mesh                              straps over u_rename    VDD
==========================================  ======================  ======
1.6 um every 20 um                          M6 0.288 um / 10.8 um   8.62%
1.6 um every 20 um                          M6 1.0 um / 5.4 um      3.96%
2.0 um every 10 um                          M6 0.288 um / 10.8 um   5.14%
2.0 um every 10 um                          M6 1.0 um / 5.4 um      2.75%
2.0 um every 10 um                          M6 0.576 um / 2.88 um   2.49%
2.0 um every 8 um                           M6 0.576 um / 2.88 um   2.32%
2.0 um every 6 um                           M6 0.576 um / 2.88 um   1.82%
same, every strap under a pad fed           M6 0.576 um / 2.88 um   1.68%
same, M7 every 5.4 um over u_rename         M6 0.576 um / 2.88 um   1.37%
==========================================  ======================  ======

The M6 straps of 1.0 um were a trial only; the deck allows at most 0.64 um
on M6 (M6.W.2), so 0.576 um was taken. M8 and M9 have about the sheet
resistance of M7 (0.4 ohm a square), which is why their width counts as
much as it does. The straps now run to the die's edge
(``-extend_to_boundary``). Before, the VDD straps of M9 began at 11.47 um
and ended at 313.07 um, and the bumps' south row (VDD) and north row (VSS)
found no strap and were left out. A bump now feeds every M9 strap of its
rail under its 16 um pad: 96 bumps a rail, 2,304 and 2,016 feed points.
On the built grid stage the analysis read 1.38% on VDD (rename
9.7 mV, banks 8.3 to 8.6 mV), with the top's own 28 mW still to come.

Rebuild from the floorplan (commit ``4e55a7c``, 12 threads)
------------------------------------------------------------
Floorplan: die 483.840 x 322.650 um as before, rows from 1.08 um to
321.57 um. Clock tree: flop skew 107.5 ps at SS and 85.6 ps at FF. Global
route with no overflow (M2 31.3%, M7 1.0%). After the global-route
stage's repair: setup +2.1 ps at SS with ``scan_en`` low, hold -11.2 ps at
FF (the stage stops hold repair after 100 iterations and leaves the rest
to the ECO stage), against +4.2 and -6.9 ps on ``bc83fc2``.

The global-route stage now reads the SDC again after the estimate, as the
later stages do. The ECO stage repairs slew to 280 ps (``2c29122``), since
its full reroute took 23 pins past the 320 ps limit on scan flops' outputs,
and keeps a 10 ps hold margin for the flat boundary paths.

Detailed route
--------------
The router's marker counts fell more slowly than on the old grid:

=========  ===================  ==========================
iteration  ECO route, old grid  route, new grid (12 thr.)
=========  ===================  ==========================
0          23,527               24,218
1          3,510                5,101
2          2,538                4,142
3          118                  312
4          18                   101
5          11                   59
6          11                   53
=========  ===================  ==========================

In the seventh iteration (the router's first "guides tiles" pass) memory
rose from 24 GB to 44.9 GB at 40% and the kernel killed the process, both
in the stage and when the stage was repeated with the router writing its
markers after each iteration (a scratch wrapper around ``route.tcl``).
45 of the 46 markers left after the sixth iteration were metal spacing or
shorts on M3 between a signal wire and a VDD or VSS shape, spread over
the north strip (37, y 240 to 321 um, 12 of them on the last rows under
the north-edge pins) and the queues east of the rename partition (9). The core grid's via stacks carry M3 pads 0.486 um long across the
vertical M3 tracks at every rail under every M7 strap; the stacks of
``c9c6457`` had pads of the same size (0.522 um) with more, smaller cuts,
so the pads alone do not explain the difference, and the cause was not
found. A third attempt, at 8 threads, gave the same marker counts in
every iteration and was killed the same way: memory rose from 24 GB to
44 GB within three minutes of the seventh iteration's start, so the
thread count is not the cause. One reading, not tested: that pass builds
its work regions from the guides of the nets that still have markers, and
nearly every marker left names VDD or VSS, whose extent is the whole die.
If so, the markers against the grid's via stacks have to go before that
pass, by the grid or by the placement under the M7 straps.

What was not run
----------------
No ECO stage, final, GDS, sign-off run, flat timing or picture exists for
this grid. The drop figures above are scratch estimates without the top's
cells and are not sign-off's.
