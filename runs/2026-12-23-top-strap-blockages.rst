The top routed with the new grid: no cells under the M7 straps
===============================================================

The top built from commit ``4e55a7c`` (new grid and edge rows) reached
global route, and its detailed route was killed at 45 GB three times with
46 markers left (``runs/2026-12-23-top-grid-and-edge-rows.rst``). This
record covers commit ``e8ab1b3``, which keeps the top's cells out from under
the core grid's M7 straps, and the top rebuilt from its global placement
on it (12 threads throughout).

Cause of the markers
--------------------
The iteration-7 marker report of the killed run named VDD or VSS in 45 of
46 markers, 23 of them with a scan-enable leaf net, all on M3 inside the
column of an M7 strap. The core grid joins every cell rail to every M7
strap of its net by a via stack from M2 to M7; its M3 pads measure
0.486 to 0.496 um across the vertical M3 tracks and 0.028 to 0.034 um
along them, at every row boundary under every strap (read from the
database: ``VIA23_1_7_78_78``, ``VIA34_1_7_78_78``). A cell under a strap
therefore has its pins between two pads that no M3 wire crosses. Before
the change about 11,000 of the top's cells stood under straps (scratch
count on the global-route database of ``4e55a7c``), and the rows nearest
the north edge, where the port buffers of 3,221 M5 pins stand, were 73%
full. The stacks of ``c9c6457`` had pads of the same size, so the
placement, not the stacks alone, decides how many such pins there are.

Where the router's memory went was not established: the kills came at the
start of the ninth pass (the first "stubborn tiles" one; one log, written
unflushed, stops in the eighth). The earlier grid's routes went through
such passes with 33 markers left, none of which was checked for supply
nets.

Change
------
``flow/prf_top/strap_blockages.tcl`` puts a placement blockage under each
M7 strap of the core grid (140 straps, one site wider on each side; the
rename grid's own straps over that partition are left out), with the
fixed cells under it (taps, row ends) cut out, since a fixed cell inside a
blockage fails the placement check (849 blockages). They stand from global
placement to the end of the global-route stage and around the ECO's
legalization, and are taken out before fill, which otherwise leaves
blocked sites empty (a scratch fill run on a 2 x 2 um blockage placed no
filler in it).

The first build with them had the clock tree built among them: the
registers north of the banks came out at 882 ps mean insertion at SS
before the balance, against 580 ps on the tree of the run before, and 261
ps of skew after it. That run was stopped in global route. The tree is
now built without the blockages and legalized with them (max displacement
3.4 um).

Results
-------
Clock tree (SS): insertion mean 623.2 ps, skew 154.3 ps (north 76.4,
south 140.2), against 107.5 ps on ``4e55a7c``; at FF skew 109.8 ps.

Global route: no overflow in the full route. The last incremental route of
the stage's repair, after 300 hold buffers, ended with an overflow of 2
(GRT-0116) and stopped the stage; it is now let through with its overflow
in the log. After the repair: setup -50.8 ps at SS with ``scan_en`` low
(TNS -307 ps; the worst path runs from the input port ``rr0_ready``
through two hold buffers to a clock gate's enable, whose clock is 161 ps
earlier than the port's reference register), hold -11.3 ps at FF.

Detailed route (route stage, stopped after iteration 6 by
``flow/prf_top/route.tcl``): markers 22,789, 3,521, 2,390, 56, 11, 11 and
0 in iterations 0 to 6, 0 antenna violations, 32 min 10 s, peak 27.9 GB.
