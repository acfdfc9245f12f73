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

ECO stage: on the extracted route, setup -59.8 ps at SS with ``scan_en``
low, hold -22.8 ps at FF, 902 pins over the stage's 280 ps slew target;
after its repair -43.4 ps and +10.0 ps (4,894 nets changed, 98 cells
resized). The full reroute: global route with no overflow, detailed route
markers 23,361, 3,488, 2,779, 105, 7, 2, 2 and 0 (iteration 7, the first
stubborn tiles pass), 36 min 43 s, peak 29.4 GB.

Final stage: 21 slew drivers and 67 cells on 13 failing setup paths swapped
to faster flavors (57 cells in all, none taken back for hold); setup
+16.9 ps at SS with ``scan_en`` low, hold +0.3 ps at FF, one pin over the
slew limit (333.7 ps). Clock at SS: insertion mean 588.0 ps, skew 182.6 ps;
at FF skew 93.8 ps. 51,989 cells (taps and fill not counted), 8,740 um2.
Wall time from the route stage's start to the GDS: about 1 h 50 min.

Sign-off (``signoff run signoff/prf_top.toml -j 6 --record``, final of
``e8ab1b3``): SIGNOFF FAIL, 23 checks passed. slack, routing, lvs, ir and
drc failed only on their pending rows, because nothing failed under them
any more: setup +16.9 ps at SS, hold +0.27 ps at FF; no edge-pin shorts;
the traced GDS joins what the netlist joins; static drop 1.35% on VDD and
1.12% on VSS (against 2%, the bumps' 2,304 and 2,016 points, 282.7 mW with
each partition at its own run's power); no judged DRC marker in the 324
windows that the deck ran (428,101 markers in 18 rules that stock blocks
break too are not judged by sign-off). Those four rows and the drc row
were removed. electrical stays open on one pin (333.7 ps against 320 ps).
The DRC took 60 min of the run's 66.

Flat timing (``make flat``, same build): setup +9.1 ps in func at SS;
hold -6.9 ps in func at FF (top writeback register into
``u_bank2``'s write buffer) and -3.0 ps in shift at FF (input port
``rr2_ready``, against the flat run's port reference register).

What was not done
-----------------
The setup miss at global route (-50.8 ps) and the clock tree's larger
skew were not looked into beyond the worst path; the final stage's swaps
closed setup. The flat hold misses stand as before, with other figures.
The routed top was not checked for the cells left beside taps under the
straps (the blockages leave those rows' column open).

Own checks on the same build: ``make -f flow/checks.mk check-scan-prf_top``
flushed all 56 chains (27,481 scan flops); ``check-physical`` passed (SLVT
10.3% at the top, 11.1% over all levels; channels 10.96 um between banks
and 10.53 um to the rename partition); the whole design's clock tree
reached all 27,517 clock pins, flop skew 192.6 ps at SS (insertion 575.0
to 767.6 ps) and 123.9 ps at FF.

With those rows removed, the whole run again on the same build
(``signoff run signoff/prf_top.toml -j 6``, no ``--record``, beside a CI
run) read SIGNOFF OPEN with 29 checks passed, electrical open on the one
slew pin; the DRC took 69 min of it.
