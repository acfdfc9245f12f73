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
Global route without overflow (21.0% used), detailed route at twelve
threads in 36.5 minutes with a peak of 27.3 GB: 0 router violations, 0
antenna violations.

Top: swap and final stages (flow of ``030e5c1``)
-----------------------------------------------
The swap session found 143 pins over the 320 ps limit as extracted; 53
drivers were swapped in the first round and one in the second, none taken
back for hold; 5 drivers were SLVT already, and 23 pins stay over the
limit (worst 376.1 ps). Final report on extracted parasitics:

* setup at SS with scan_en low: -15.5 ps (2 endpoints: a write-gate clone's
  enable from ``u_writeback.gen_port[1].preg[8]``, and
  ``gen_queue[0].u_queue.req_row[0]`` from ``u_bank0/req_ready``)
* hold at FF: -8.3 ps, 20 endpoints (19 of them ``u_return2.rr_data[*]``
  from ``u_return2.skid_data[*]``, whose capture clock arrives about 74 ps
  after the launch clock; one scan path, ``u_return2.skid_valid`` to
  ``u_writeback.gen_port[1].preg[5]/SI``)
* 50,842 cells, 8,652 um2 of cells; clock insertion at SS 544.2 to 647.1
  ps at the top's registers (skew 102.9 ps), at FF skew 68.2 ps

The ECO's reroute cost about 21 ps of setup and 13 ps of hold against the
repair's own estimate (+5.5 and +5.1 ps).

Top: sign-off (``signoff run signoff/prf_top.toml -j 6 --record``, commit ``c9c6457``)
--------------------------------------------------------------------------------------
The top's first whole sign-off run. Its timing equals the flow's final
report: setup -15.5 ps at SS (2 of 22,499 endpoints), hold -8.3 ps at FF
in both modes (20 endpoints), 23 pins over the slew limit (worst 376.1
ps). Failed as well:

* ``routing``: 162 shorts, VDD or VSS to port pins on M5 at the north and
  south edges (first ones: ``rr0_data[8]`` to ``[10]`` at x = 6.25 to 6.54
  um, y = 322.38 um). The rows run to y = 322.38 um at the north and from
  y = 0.27 um at the south, and the port pins (M5, 0.384 um deep from the
  die edge, 0.144 um apart) reach over the outermost rail. Where an M7
  strap crosses that rail, the grid's via stack from M2 to M7 puts M5
  metal on the rail, over three or four pins. The router reported no
  violation there. The cure is in the floorplan or the pin stage (rows
  kept clear of the pins' depth, or pins kept off the straps' columns),
  and needs the top built again from that stage.
* ``lvs``: the same shorts, traced as two groups (VDD with
  ``iss_rsp_preg[0]``, ``iss_rsp_status[0]``, ``[1]`` and the rest; VSS with
  ``scan_in[16]``, ``scan_in[52]``, ``scan_out[21]`` and the rest).
* ``ir``: 7.92% drop on VDD and 4.82% on VSS, against 2%, both inside
  ``u_rename`` (240.98, 35.01 um), fed at the 756 bump points. The rename
  partition alone drops 0.60% from its own pins, so most of the drop lies
  between the top's straps and the partition's M5 pins (the top's M6
  stripes over it, 0.288 um wide). The partition counts with the 97.15 mW
  of its own power run.

Passed: lock, size, structure, placement, crossings, design, equiv, grid,
rtl, coverage, bench, parasitics, corners, macros, gatesim, power,
exceptions, clocks, constrained, sdc, mutants.

Scan flush on the final top (``make -f flow/checks.mk check-scan-prf_top``):
all 56 chains flush, chain lengths equal the flop counts (9,950 top flops,
27,481 scan flops in all).
* ``drc``: two rules that stock blocks do not break. V6.S.1-2-3 (V6
  spacing), 60,302 markers in the 324 windows that the deck ran on (of
  1,617), first at (389.73, 53.73 um): the grid's via arrays between M6 and
  M7; the core grid's connection from M2 to M7 has no ``-cut_pitch``.
  M5.AUX.3 ("M5 may not bend"), 302 markers at the north edge (y = 322.35
  um), where the M5 of the grid's via stacks meets the port pins. Both
  need the grid and pin stages changed and the top built again.
* ``levels``: the bank's GDS was streamed again in this session (same
  database, new bytes), and no bank run had judged that file. The bank's
  sign-off was run again for it.

Static power in the run: 125.5 mW. Whole run: about 67 minutes at six
jobs, most of it the DRC deck.

Flat timing (``make flat``, final databases and SPEF of ``c9c6457``):
177,472 cells, no black box, every driver annotated. Func at SS: setup
-15.5 ps, hold +23.2 ps; func at FF: setup +207.9 ps, hold -8.3 ps
(boundary hold -6.3 ps); shift at FF: hold +1.0 ps; each partition alone
as in its own runs (bank +63.0 ps setup at SS, +11.2 ps hold at FF).
FLAT TIMING FAIL on the two misses that the top's sign-off shows.

Clock tree of the whole design flat (``make -f flow/checks.mk
check-clocks-flat-SS check-clocks-flat-FF``): every one of 27,517 clock
pins reached. Flops at SS: insertion 562.4 to 703.6 ps, skew 141.2 ps;
at FF 337.0 to 495.0 ps, skew 158.1 ps; macros at SS 605.3 to 709.2 ps.
The timer's path skew: 250.1 ps setup at SS, 207.3 ps at FF.

Bank sign-off again (``signoff run signoff/prf_bank.toml -j 4 --record``,
commit ``e428aa3``): SIGNOFF PASS, 27 passed, figures equal to the record,
so the bank's GDS as streamed in this session is judged by a run of its
own.

Top: setup and hold by threshold-voltage swap (commit ``e428aa3``, run on ``4235661``)
-------------------------------------------------------------------------------------
The top's hold misses are short paths (a flop, one or two RVT gates, a
flop) with the capture clock later than the launch, and its setup misses
are two paths; neither needs a new cell. The swap session now also takes
the cells of every path under 2 ps of setup at SS (scan_en held low) one
flavor faster, keeping each swap only while the hold slack through the
cell stays at least the lesser of its value and 10 ps, and for each hold
endpoint under 2 ps at FF takes the cell of its worst path with the most
setup slack one flavor slower, while that cell keeps 30 ps of setup and
the endpoint gains (at most four swaps an endpoint). A first version
crashed in the timer (a path end kept across a change of the netlist);
the endpoints are now kept by name.

On the final of ``c9c6457`` (its ECO database): 54 slew swaps as before,
22 cells faster for setup (both endpoints met in one round), 20 cells
slower for hold, 19 of 20 endpoints at 2 ps or more; 95 cells in all,
no wire changed. Final report: setup +2.9 ps at SS, hold -0.6 ps at FF,
50,842 cells. Sign-off on that final (``signoff run signoff/prf_top.toml
--only slack,electrical,levels,equiv -j 4``): setup +3.1 ps, hold -0.56 ps
on one endpoint (``u_return2.skid_data[14]`` to ``u_return2.rr_data[14]``,
every cell of it RVT by then), slew as before, ``equiv`` and ``levels``
passed. The whole run was not repeated on this final.

Flat timing on that final (``make flat``): setup -7.9 ps in func at SS,
from the input port ``wb1_valid`` to the enable of a write-port gate clone
(the flat run takes its port reference register from the whole design,
here one of ``u_bank3``'s write-buffer registers, where the top's own runs
take one of the top's); hold -6.3 ps in func at FF from
``gen_queue[1].u_queue.req_tag[7]`` into ``u_bank1/u_read_pipeline.spare[18]``,
a boundary path whose capture side lies in the bank's own cells, which
the top's swap session sees only through the bank's timing view. Shift
hold at FF +1.0 ps. FLAT TIMING FAIL on these two.

Not done in this session
------------------------
* The top's floorplan, pin and grid stages (edge-pin shorts, V6 spacing,
  the drop into the rename partition): each needs the top built again from
  that stage (about three hours at twelve threads).
* The top's global-route stage reading its SDC after the estimate.
* A whole sign-off run on the swapped final of ``4235661``.
* The routed picture of the final top.
* The opening of the new swap sessions (constraints, extraction, SPEF)
  repeats that of the final and ECO stages of both flows (the duplicates
  tool lists 16 such pairs since ``c6449a2``); one shared procedure would
  serve them, and changing them reruns every level's final stage.
