Threshold-voltage swap for slew, the top's ECO stage, final and sign-off
========================================================================

The build area of the session before was still there, with the top's
global route of commit ``bc83fc2`` (gates cloned by span) done and its
detailed route cut at landing. The top's detailed route was started
first, and the rename partition's open slew item taken up beside it.

Rename partition: slew repair by threshold-voltage swap (commit ``9becc1a``)
----------------------------------------------------------------------------
Net ``_22700_`` (an AO32x1, ``_49378_``, driving an OR2x2 and an OR3x2 about
28 um away) was read on the routed database before the repair stage and
on the final one, each with its own extracted parasitics (SS):

=================  ===========  ===========
                   route stage  final
=================  ===========  ===========
slew at the loads  189.7 ps     321.7 ps
net capacitance    10.8 fF      17.6 fF
net resistance     1.9 kOhm     4.3 kOhm
=================  ===========  ===========

The cells had not moved; the repair stage's second routing of the whole
partition took the net on a longer path. A cell's RVT, LVT and SLVT
layouts in the kit differ only in the implant layer (the LEF macros of
AO32x1 were compared), so the driver can take a faster flavor without any
change of wires. The final stage now does that (``flow/common/vt_swap.tcl``):
a session of its own (``swap.tcl``) extracts the repaired database, swaps the
drivers of the nets over the constraints' slew target (280 ps in the
partitions, the sign-off limit of 320 ps at the top) one flavor a round
for two rounds, takes a swap back if the hold slack through the driver
falls below both its value before and 10 ps, and writes a table that the
final stage applies to the database as read. The decision and the
application are in two sessions because extraction changes the database
in memory (``repair.tcl``).

Rename: 40 pins over 280 ps, 6 drivers swapped in the first round and one
more step in the second (``_49378_`` AO32x1 R to L, ``_26078_`` AND2x6 R to
SL, three buffers L to SL, ``_33070_`` OR3x1 R to L), none taken back for
hold, two drivers without a faster flavor, 30 pins over 280 ps left
(worst 294.2 ps, under the sign-off limit of 320 ps). Final report: +14.3 ps setup at SS, +10.8 ps hold at
FF, 26,682 cells, as before. The timing views and the abstract came out
byte for byte as before; the GDS differs in the six cells.

Bank: no pin over 280 ps as extracted, no swap, the final database byte
for byte as before (and so its views, its sign-off record and the ECO's
inputs).

Sign-off (``signoff run signoff/prf_rename.toml -j 3 --record``): the first
run on ``9becc1a`` had every check passing and failed only because the
pending row ``prf_rename:electrical`` had nothing left under it. The row was
removed (``bb6898a``) and the run repeated: **SIGNOFF PASS, 27 passed**,
setup +14.3 ps, hold +10.8 ps, worst slew 291.1 ps at SS against 320,
static drop 0.60%.

Port budgets' reference register (commit ``79b191f``)
-----------------------------------------------------
The SDCs take the port budgets against the register whose clock arrival
is nearest the mean when the SDC is read (``at_mean_arrival``). The stages
read the SDC before they extract, so the register was chosen on other
wires than those timed. Three sessions on the rename's final database
gave, for the fast corner's setup: SDC then SPEF 350.6 ps, SPEF then SDC
354.0 ps, SDC, SPEF and the SDC again 354.0 ps (the chosen register
differs). The top's ECO stage, the swap sessions and the final stages now
read the SDC again after the parasitics. The top's global-route stage
still reads it before the global route's estimate (the drift of about 140
ps seen on the scan inputs into ``u_bank1`` in the session before); that
stage was not changed in this session, as it would have restarted the top.

Top: detailed route, ECO stage (commit ``bc83fc2`` flow, ``79b191f`` ECO)
-----------------------------------------------------------------------
Detailed route at twelve threads: 45 minutes, 0 router violations, 0
antenna violations, peak 25.6 GB. As extracted, with the SDC read again:

* setup at SS with scan_en low: +0.9 ps; at FF +224.0 ps
* hold at FF: -2.8 ps; at SS +21.8 ps
* 460 pins over the 320 ps slew limit (worst 464.1 ps)

The ECO stage (``flow/prf_top/eco.tcl``): 149 nets over the slew limit, 331
cells added by the repeater pass and ``split_far_loads`` (93 on nets that
the repeater pass left as they were), setup and hold repair with 48 cells
resized; on the repair's estimate +5.5 ps setup (SS, scan_en low) and +5.1
ps hold (FF). 617 nets changed, 51,149 nets lose their wires, 1,920 clock
nets keep theirs, and the top is globally routed and routed again.

The detailed route then ended its first pass with 182,780 violations
(18,874 in the route stage at the same point) and stopped on
``checkConnectivity`` (DRT-0206) on ``clock_leaf_second_pad_61_net``, one of
the kept clock nets. The stage's global route had run (it prints nothing
without ``-verbose``; a test on the rename partition took 29 s), so the
kept clock wires were the difference from the route stage.

Second run (commit ``8fffc9f``): every net loses its wires, the clock nets
too (53,069 nets); the global route has no overflow (21.0% of the
resources used). The router's first pass went as in the route stage (1,743
violations at 20%, against 1,706), and after its sixth pass 33 were left;
in the seventh the session reached 46.7 GB, on a machine of 47 GB, and was
killed. The route stage alone peaked at 25.6 GB; this session still held
the timer with two corners of extracted parasitics and the repair's
state.

Third run (commit ``030e5c1``): the stage runs in two sessions, the repair
(``eco.tcl``, which writes ``eco_repaired.odb`` without wires) and the
route (``eco_route.tcl``, one corner's Liberty and no parasitics).
