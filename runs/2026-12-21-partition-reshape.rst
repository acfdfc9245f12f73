Partitions reshaped for one row of banks
========================================

The floorplan now has the four banks side by side under the north strip and
the rename partition in a stripe south of them, so both outlines changed.
Each partition's die width is now set by its place in the top (110 um for a
bank, 240 um for the rename stripe), and the floorplan takes the height from
the utilization target. Both partitions were built from make
(``make partitions``), the bank from its unchanged netlist and the rename
partition from its RTL of 08:03.

The bank's five SRAMs stand in one row on the south edge in R0, MY, R0, MY,
R0. That puts the pin edges of ``u_ram1`` and ``u_ram2``, and of ``u_ram3``
and ``u_ram4``, face to face across shared channels, with ``u_ram0`` facing
a channel of its own at the west edge. Lane data and the read-return and
write controls are on the north edge (M5), lane 0 west, with the clock at
the centre. The requests and scan inputs are low on the west edge and the
releases, events, injection, reset and scan outputs low on the east edge
(M4). The rename partition keeps its macro row on the north edge, with the
packet and the release reports on that edge, responses on the west edge,
requests on the east edge, and reset and scan on the south edge.

.. code-block:: text

   floorplan: cells 2503 um2, macros 7022 um2, core 105.68 x 167.13 um
   macros: u_ram0.u_macro R0 at x 6.534 to 23.254
   macros: u_ram1.u_macro MY at x 23.274 to 39.994
   macros: u_ram2.u_macro R0 at x 48.762 to 65.482
   macros: u_ram3.u_macro MY at x 65.502 to 82.222
   macros: u_ram4.u_macro R0 at x 90.990 to 107.710
   slow: setup WNS 172.2 ps, TNS 0 ps, hold WNS 13.5 ps
   fast: setup WNS 375.2 ps, TNS 0 ps, hold WNS 0.8 ps

   floorplan: cells 3159 um2, macros 1634 um2, core 235.66 x 39.15 um
   slow: setup WNS 181.9 ps, TNS 0 ps, hold WNS 12.5 ps
   fast: setup WNS 365.8 ps, TNS 0 ps, hold WNS -2.4 ps

.. list-table::
   :header-rows: 1

   * - partition
     - core before (um)
     - core after (um)
     - setup WNS slow before (ps)
     - setup WNS slow after (ps)
     - utilization after
     - SLVT after
   * - ``prf_bank``
     - 183.55 x 96.12
     - 105.68 x 167.13
     - +241.5
     - +172.2
     - 54.6%
     - 18.9%
   * - ``prf_rename``
     - 174.20 x 52.65
     - 235.66 x 39.15
     - +207.5
     - +181.9
     - 51.3%
     - 6.3%

The bank lost 69 ps on the ``rr_ready`` input, which now comes in at the
centre of the north edge and reaches ``u_read_pipeline.spare[1]`` through
eight gates and a buffer that drives 55 loads. Its worst internal path
(``u_ram3`` to ``rr_err``) has 305.4 ps. The rename partition's worst path
is still the rename loop, from ``rename_same_warp`` to a free-row queue of
bank 0. Its RTL changed since the last build, so the two figures are not a
like-for-like comparison.

A global route of each placed database (``make prf_bank-congestion``, at a
layer adjustment of 0.25) gives an estimate of the routing:

.. code-block:: text

   prf_bank     M3 47.7%  31 overflow   M5 30.1%  187 overflow   total 218
   prf_rename   M3 42.3%   3 overflow   M4 39.9%    3 overflow   total 6

The bank's overflow is all vertical and lies over the upper half of the
SRAMs and at their top edge (y from 60 to 100 um), where the macro pins'
nets climb to the logic on M5 between the grid's straps. It is one track a
gcell at most.

``make partition-views`` then wrote each partition's abstract and its timing
views at the slow, typical and fast corners, one session a corner, from the
placed database with an ideal clock. The views' SDC leaves out the input
driver. The global-placement checks (``make prf_bank-check-global``) passed
on the reshaped bank in both modes.

Not checked: nothing was routed in detail, so the overflow over the bank's
SRAMs is not known to clear. The 0.6 um strips that the abstracts leave
open along the pins must also stay free of the partition's own wiring once
it is routed, which nothing enforces yet. Hold at the fast corner is not
repaired before the clock tree (-2.4 ps in the rename partition). The
views carry no clock latency, and their clock pin's capacitance is the sum
of the clock pins behind it (2.1 pF in the rename partition, 0.25 pF in the
bank, whose registers are mostly behind clock gates) until a tree is built.
