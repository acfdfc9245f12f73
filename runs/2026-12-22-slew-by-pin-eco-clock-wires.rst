Slew repair by pin, the ECO's repair stage and clock wires, wide top clock nets
===============================================================================

The build area was empty again, so both partitions were built from the
committed files (bank at four threads, rename partition at eight), then the
ECO and the top.

Rename partition: slew repair by pin (commit ``5d88bce``)
---------------------------------------------------------
The 471.0 ps net of commit ``255fa31`` was read again on the routed
database. As routed it was ``g_map[0].u_map_ram.write_data[19]``, driven by
an AND2x6 at x = 147.8 um, and it was on the repair stage's list. In the
repair stage, ``repair_design`` then put a buffer (``wire5682``) into it,
which took the far loads (x = 29.5 to 120.2 um) onto a new net
(``net5665``); the repeater pass, given the old name, worked on the short
part that was left. The stage now keeps the pins over the limit and looks
up the nets that they are on after ``repair_design``
(``slew_pin_nets`` in ``flow/common/slew_nets.tcl``). A net that the
repeater pass leaves as it was gets a buffer for its loads beyond half the
farthest one (``split_far_loads``).

Flow: 71 pins over the flow's 280 ps target as extracted, 34 nets in the
repeater pass, 46 cells added (23 of them by ``split_far_loads``); final
report +14.3 ps setup at SS, +10.8 ps hold at FF, 26,682 cells.

Sign-off (``signoff run signoff/prf_rename.toml -j 4``, not recorded):
SIGNOFF OPEN, 27 passed, electrical open on 2 pins at SS in both modes
(worst 321.7 ps at ``_49380_/B``), both on net ``_22700_``, which an
AO32x1 drives over about 28 um. That net was not on the stage's list (under
280 ps as extracted before the stage) and went over after the stage routed
the partition again. Setup +14.3 ps, hold +10.8 ps, static drop 0.60%.

Bank partition
--------------
This time the routed bank read -2.9 ps of hold at FF before the repair
stage (the run of ``255fa31`` met timing as routed), so the stage repaired
and routed it again. Its final report and sign-off figures equal the
recorded ones: ``signoff run signoff/prf_bank.toml -j 3`` gives SIGNOFF
PASS, 28 passed, +63.0 ps setup, +11.2 ps hold, 24,978 cells, 0.49% drop.

Scrub-on-read ECO (commit ``3416636``)
--------------------------------------
On the rebuilt bank, the ECO of ``255fa31`` had failed on hold (-7.7 ps at
FF on 44 macro data inputs), port skew (63.4 ps against 62.5) and slew (4
pins, 438 ps). Three changes:

1. A repair stage after the route stage (``flow/eco/repair.tcl``): extracted
   parasitics, the slew repair above, ``repair_timing`` with the route
   stage's margins, only new and resized cells free in legalization.
   Routing only the nets whose pins changed or moved was tried first: the
   router stopped on ``checkConnectivity`` on ``wr_data[489]``, a net that
   the repair had not touched, and crashed. The stage therefore routes the
   whole bank again on the incremental global route. That run repaired 728
   hold buffers and one slew net; its sign-off had slack and electrical
   passing and port skew failing at 63.0 ps (SS), 63.9 (TT), 63.8 (FF).
2. The port register ``u_read_pipeline.g_lane[7].macro`` was the latest one
   in both the bank (277.0 ps at SS) and the ECO (297.5 ps), with the same
   clock buffers and loads on its path, so the 20 ps came from the clock
   nets' new wires. The route stage (and the repair stage) now keep the
   wires of the clock nets whose pins are unchanged: 457 nets kept theirs.
3. With that, the repair stage found timing met as routed and no pin over
   the slew limit, and passed the database through.

Sign-off (``signoff run signoff/prf_bank_eco.toml -j 4``): 29 passed; the
only failure was the pending row for the slew pins, which no longer fail,
so the row was removed. Setup +66.8 ps, hold +10.8 ps, port skew 45.8 ps,
679 cells added, 76 removed, 2 moved (99.7% unmoved), 0.48% drop. The run
with ``--record`` then gave SIGNOFF PASS, 29 passed (``runs/signoff.csv``).

Top: wide clock nets (commit ``3416636``)
-----------------------------------------
The top's global route of ``255fa31`` (rebuilt here, same figures) had four
register clock pins at 600 ps of slew. Traced on the global route: one leaf
of ``gen_queue[1]``'s head gate drove registers at x = 120 to 170 um and at
x = 300 to 310 um from one buffer at x = 123 um. The tree builder's
clusters have no size bound: on that tree, 23 clock nets spanned more than
100 um in half-perimeter over all their pins, the trunk and spine nets among
them.
The tree stage now cuts each clock net whose sinks span more than 80 um
(half-perimeter) in halves until each part is within it, with a clock
buffer at each part's centre (``flow/prf_top/split_clock.tcl``), before
the balance and again after it.

After the tree: 13 nets and 32 buffers before the balance, 5 nets and 15
buffers after it; skew at SS 241.1 ps (was 196.9; south tail to 783.6 ps,
was 735.4), mean insertion 583.7 ps; setup +2.8 ps with scan_en low, hold
+8.8 ps at FF (was -16.2).

The global route then stopped in the setup repair with GRT-0228 (an edge's
usage at 65534 against 3,300, a count that wrapped below zero). The tree's
400 non-default rules (double spacing on the gates' and taps' root nets)
now come off before the global route, the remedy known for the router's
heap underflow on clock nets. Global route of commit ``3416636`` (twelve threads): before repair -130.3 ps
setup at SS with scan_en low (was -176.7) and -34.8 ps hold at FF (was
-50.5); after repair -45.1 ps setup and -5.4 ps hold (was -12.8 and
-37.1), no overflow (20.8% of the tracks), 1,367 hold buffers, 51,107 cells
without taps and fill. The flow's electrical report lists 146 pins over
320 ps at SS and no clock pin among them (was 148, four clock pins at 600
ps); the worst is 378.8 ps. The worst setup paths are the scan inputs into
``u_bank1`` (-45.1 ps), launched at 725.2 ps: the SDC's reference register,
chosen near the mean arrival when the stage read it, reads later on the
global route.

The tree's own report still gives 528.0 ps of setup skew, from
``gen_queue[1]``'s request register ``req_release`` (831.9 ps) to
``u_bank1/clk`` (328.4 ps). That gate's registers lie up to 190 um apart
and the gate is not cloned, since ``clone_gates.tcl`` clones by count
(over 80 registers). Cloning by span as well is the next change; it starts
at the global placement stage.

Detailed route of commit ``3416636`` at twelve threads: 40 minutes (peak
36 GB), 3,428 violations after the first pass and none after the last, no
antenna violation. The ECO stage's extraction of it reads -10.2 ps of setup
at SS with scan_en low, -4.9 ps of hold at FF and 486 pins over the 320 ps
slew limit at SS (worst 448.3 ps at ``_39204_/B2``; no clock pin among
them). The ECO stage was started on it; its state at landing is in the
README.

Top: clock gates cloned by span (commit ``baafbd9``)
----------------------------------------------------
``clone_gates.tcl`` now clones a gate whose registers span more than 100 um
in half-perimeter as well as one with more than 80 registers
(``split_by_location`` in ``groups.tcl`` takes the span, and the tree
stage's cut of wide clock nets uses it too). A trial from the global
placement in a folder of its own (``make -f flow/prf_top/stages.mk
OUT=build/prf_top_try TOP_PARTITION_VIEWS=1 NUM_CORES=3 cts``): 16 gates
cloned into 116 copies (214 gates at the tree, was 196); the tree stage
then cut 9 nets with 22 buffers before the balance and 2 with 5 after it.

After the tree, at SS: skew 128.6 ps (north 79.8, south 108.9; was 241.1
with the cut alone and 196.9 before it), insertion 580.5 ps mean and 668.5
ps latest; the setup skew report gives 356.7 ps (``gen_queue[3]``'s
``req_free_row[3]`` at 659.8 ps against ``u_bank3/clk`` at 327.6 ps; was
528.0). Setup -9.3 ps with scan_en low, hold +8.2 ps at FF.

The trial's global route stopped in the setup repair's first reroute with
GRT-0229 (usage 65535 against 3,400), after ``repair_design`` had added
1,150 buffers, though the non-default rules were off. The stage now
legalizes the design repair's buffers, moves them out of the partitions
and routes them in an incremental session of their own before the timing
repair; the trial's global route was started again with that change.

That global route (trial of commit ``09c0014``) ran through: before repair -145.4 ps setup at
SS with scan_en low and -39.3 ps hold at FF; after repair +2.9 ps setup and
-1.6 ps hold, no overflow (20.8% of the tracks), 1,441 hold buffers,
50,284 cells without taps and fill. The flow's electrical report lists 156
pins over 320 ps at SS, none of them a clock pin (worst 399.0 ps at
``_35919_/A1``).

The top's ECO stage on the detail-routed top of ``3416636`` stopped in its
setup repair on GRT-0703 (no routing segment at a pin) inside the
incremental global route that this session had put round the repair. The
stage now repairs without it and takes guides from a global route of the
whole top, the unchanged clock nets keeping their wires as in the bank's
ECO. That version has not been run to its end: ``make top-eco`` then
rebuilt the top from the global placement, as the cloning change asks, and
was still running at landing.

The rebuild by ``make top-eco`` (twelve threads, same flow files as
``09c0014``) reached global route before landing: 128.6 ps of skew at SS
after the tree, and after repair +4.2 ps setup at SS with scan_en low,
-6.9 ps hold at FF, no overflow, 132 pins over 320 ps at SS and no clock
pin among them. Its detailed route had just started at landing.
