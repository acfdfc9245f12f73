The top's last slew pin and the flat hold misses, by a patch on the routed top
===============================================================================

The top of commit ``e8ab1b3`` (``runs/2026-12-23-top-strap-blockages.rst``)
left one pin over the 320 ps slew limit in sign-off (``_38944_/A``,
333.7 ps) and two hold misses at FF in flat timing (-6.9 ps in func from
``u_writeback.gen_bank[2].data[509]`` into ``u_bank2``, -3.0 ps in shift
from the input port ``rr2_ready``). This record covers commit ``7242b1c``,
whose final stage patches the routed top, and the top's final stage run
again on it from the ECO-stage database of ``e8ab1b3`` (12 threads).

Causes
------
Slew: the final stage's threshold-voltage swaps took 72 of the 73 pins
that the ECO stage's reroute had put over the limit under it. The last
one is on the net of ``u_writeback.gen_bank[3].data[106]``, an SDFHx1 scan
flop that is SLVT already and has no larger size; the net runs from the
flop to an inverter in the channel between ``u_bank1`` and ``u_bank2`` and
11 um north to the next flop's SI. Only a new cell mends it, and a new
cell needs wires.

Flat hold: a scratch timing session on the final of ``e8ab1b3`` read the
same paths in the top's own timing at +0.5 ps (flat -6.9 ps) and +7.1 ps
(flat -1.4 ps) into ``u_bank2``'s write data, where the top times the bank
on its Liberty view, and +3.7 ps from ``rr2_ready`` (flat -3.0 ps), where
flat timing takes its port reference register from the whole design. The
top therefore reads those paths 6.7 to 8.5 ps better than flat timing
does. 46 inputs of the partitions and 19 paths from input ports had less
than 15 ps of hold slack at FF in the top's timing.

Change
------
``flow/prf_top/patch.tcl`` runs between the swap session and the final
stage's reports, on the ECO stage's routed database with the swaps applied
and the swap session's extraction read:

- the nets still over the slew limit get the repeater pass and, where that
  leaves a net as it was, a buffer for its far loads (``repeat_long_nets``,
  as in the ECO stage);
- hold gets 15 ps of margin over the SDC's 8 ps on the partitions' inputs
  (a clock uncertainty of 23 ps on the five partitions' clock pins) and on
  the registers at the end of input ports' paths with less than 15 ps of
  hold slack (the same on their clock pins), and ``repair_timing -hold``
  repairs to it; the uncertainties are taken off again afterwards;
- new and changed cells are legalized with the others held and the strap
  blockages in place, the changed nets lose their wires, and an
  incremental global route started ahead of the changes gives them guides.

``flow/prf_top/patch_route.tcl`` fills the core again and runs the router
in a session without parasitics; the stage stops on any marker left. A
second swap session (``SWAP_STAGE=patch``) then looks again on the
patched route's extraction, and ``final.tcl`` applies its swaps to the
patched database.

A scratch session on the final of ``e8ab1b3`` showed that the incremental
global route gives guides to the changed nets only (2 nets, 9 s to start)
and that the router, given the database with its wires, routes the whole
top again on the kept guides: its first pass took 12 to 13 minutes over
every tile, as in a full route.

Results
-------
Patch: 1 net over the slew limit, 3 cells added on it (2 repeaters and a
buffer for its far load); 65 endpoints under the raised hold margin, 67
hold buffers, hold at FF under the margin from -14.5 ps to 0.0 ps, setup
+16.9 ps at SS with ``scan_en`` low before and after; 138 nets changed,
129 of them given new guides (555 um). Route: markers 126, 17, 16 and 0 in
iterations 0 to 3, 24 min 28 s, peak 27.9 GB, wire length 1,276,120 um.

Second swap session: no pin over the slew limit, no failing setup or hold
endpoint, no swap.

Final stage: setup +16.9 ps at SS with ``scan_en`` low, hold +0.3 ps at FF
(a top register-to-register path, ``u_return0.skid_data[243]`` to
``u_writeback.gen_port[1].data[195]``, as before), no pin over the slew,
capacitance or fanout limits; 52,059 cells (taps and fill not counted),
8,746 um2. Clock at SS: insertion mean 588.0 ps, skew 182.6 ps; at FF skew
93.8 ps. Wall time from the swap session's start to the end of the final
stage: about 56 min.

Flat timing (``make flat NUM_CORES=4``, same build): FLAT TIMING PASS,
setup +9.1 ps in func at SS, hold +0.3 ps in func at FF and +9.1 ps in
shift at FF. The inputs of ``u_bank2`` now read +7.6 ps at FF flat (they
read -6.9 ps before) and those of ``u_bank1`` +8.7 ps.

Own checks on the same build: ``make -f flow/checks.mk
check-scan-prf_top`` flushed all 56 chains (27,481 scan flops);
``check-physical`` passed (SLVT 10.3% at the top, 11.1% over all levels;
channels 10.96 um and 10.53 um); the whole design's clock tree reached all
27,517 clock pins, flop skew 192.6 ps at SS (insertion 575.0 to
767.6 ps) and 123.9 ps at FF.

Where the skew comes from
-------------------------
A scratch timing session on this final at SS listed the top's registers
by clock arrival. The latest, up to 767.6 ps against a mean of 588.0 ps,
are behind clock gates of ``u_response`` (its store entries 1, 3, 4 and
5, its skid and head registers) on the gated branches' leaf nets, placed
in the channel between ``u_bank1`` and ``u_bank2`` (x 238 to 242 um, y 82
to 94 um) and in the channel between the banks and the rename partition
(y 62 to 64 um); a few gated branches of ``u_return0`` and of the issue
queues' head registers follow.
Why these branches came out later after the strap blockages than before
was not established; the tree was not rebuilt in this session.

Cells under the straps: a scratch count on this final found 345 of the
top's cells (taps and fill left out) overlapping a column of the core
grid's M7 straps, where the blockages leave a tap's rows open; before the
blockages there were about 11,000. The patched route ended with no marker.

Sign-off
--------
With the electrical row taken out of ``signoff/pending`` before the run,
``signoff run signoff/prf_top.toml -j 6 --record`` on this build read
SIGNOFF PASS with 29 checks passed (not applicable: frozen, antenna,
rebuilt, faults, record): setup +16.9 ps at SS, hold +0.27 ps at FF, clock
skew 182.6 ps, port skew 52.3 ps, static drop 1.35% (9.4 mV) at 282.7 mW,
no judged DRC marker (428,093 markers in the rules that sign-off does not
judge), 52,059 placed cells. The run took 72 minutes.
The flat-timing row was taken out of ``signoff/pending`` after
``make flat`` passed.

Flat timing with the scrub-on-read bank (``make flat-eco NUM_CORES=4``,
the ECO bank of ``3416636`` in all four placements, on this top): FLAT
TIMING FAIL, setup -19.0 ps in func at SS from the input port
``scan_in[13]`` to the SI of ``u_bank1/u_read_pipeline.unc_event`` (+9.1 ps
on the same endpoint with the signed-off bank); hold +0.3 ps; shift
passes. The ECO bank alone reads +66.7 ps on its input budgets. The top
was built and timed against the signed-off bank's views, not the ECO
bank's. The miss stands in ``signoff/pending`` as ``flat_timing_eco``.

A setup margin into the partitions, tried and dropped
-----------------------------------------------------
A scratch timing session on this final reads the path from ``scan_in[13]``
into ``u_bank1`` at +61.5 ps of setup at SS in the top's own timing (the
bank's Liberty view gives its ``scan_in[5]`` pin 59.1 ps of setup against
the bank's clock pin), where flat timing reads +9.1 ps with the signed-off
bank and -19.0 ps with the ECO bank: the top's view reads this path 52 ps
better than flat timing. The patch was given 40 ps more setup margin on
the partitions' inputs (a setup uncertainty of 75 ps on their clock pins,
repaired with ``scan_en`` low, uncommitted): its repair found no setup
violation, since the path still read +21.5 ps, and the run was stopped in
its route. A margin that reaches this path (about 90 ps) would bring every
partition input under 90 ps of top-view slack into the repair; it was not
tried. The miss stays pending.

Why the top's view reads that path better
-----------------------------------------
A scratch session on the bank's final database at SS, with the view's own
constraints (no input driver), read the path from ``scan_in[5]`` to
``u_read_pipeline.unc_event``'s SI at 237.5 ps, the flop's clock at
183.5 ps and its setup at 27.7 ps, which makes 81.7 ps of setup against
the bank's clock pin; the view written in that session gives
``scan_in[5]`` 60.8 ps (rise) and 59.1 ps (fall). Every constraint in the
views is a scalar: it does not change with the slew at the pin. In the
flat run the top drives that pin with about 52 ps of slew over a long
wire, and the bank's first cell (``hold9651``, 2.3 um from the pin) then
takes about 50 ps where the view session had 20.9 ps. The slew accounts
for about 30 ps of the 52; the other 21 ps (the view against the bank's
own timing) were not explained. Writing the inputs' delays without their
reference register (``set_input_delay 0 -clock clk``) gave the same view.

Slew at the partitions' inputs
------------------------------
The views give the partitions' inputs no slew limit either, so the top's
slew checks leave them out. A scratch count on the final of ``7242b1c``
at SS: of 2,390 partition inputs, 421 read under 40 ps, 1,625 from 40 to
100 ps, 344 over 100 ps and five 280 ps or more (``u_bank2``'s
``req_free_row[4]`` at 320.7 ps, over the cells' 320 ps limit that the
net meets inside the bank). Commit ``11c273f`` gives the nets of
partition inputs over 280 ps the patch's repeater pass, and the final
stage reports such inputs (``final_partition_slew.rpt``).

The final stage again on commit ``11c273f``
-------------------------------------------
From the same ECO-stage database (12 threads). Patch: the last slew net
and the nets of the five partition inputs over 280 ps got 13 cells (one
cell resized); 67 hold buffers at 65 endpoints, as before; 158 nets
changed. Route: markers 247, 25, 21 and 0 in iterations 0 to 3,
22 min 7 s, peak 28.1 GB. The second swap session found nothing to swap.
Final: setup +16.9 ps at SS with ``scan_en`` low, hold +0.3 ps at FF, no
pin over the slew, capacitance or fanout limits, no partition input over
280 ps, 52,069 cells, 8,747 um2; clock skew 182.6 ps at SS and 93.8 ps at
FF, as before.

Flat timing on this build: FLAT TIMING PASS (setup +9.1 ps, hold +0.3 ps
in func at FF, +9.1 ps in shift at FF); with the ECO bank FLAT TIMING FAIL,
setup -19.0 ps in func at SS on the same path as before.

Sign-off on this build (``signoff run signoff/prf_top.toml -j 6 --record``):
SIGNOFF PASS, 29 checks passed (not applicable: frozen, antenna, rebuilt,
faults, record). Scan flush of all 56 chains, the physical checks (SLVT
10.3% at the top, 11.1% over all levels) and the whole design's clock tree
(skew 192.6 ps at SS, 123.9 ps at FF) passed on it as well.
