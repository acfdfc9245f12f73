Scan stages at the partition edges, fixed outlines and the release run
=====================================================================

Budgets across the partition edges
----------------------------------

``make flat-eco`` of ``11c273f`` missed setup by 19.0 ps in ``func`` at SS
from the top's port ``scan_in[13]`` into ``u_bank1``'s ``scan_in[5]``. The
port has 625 ps of input delay and the bank closes its scan inputs to a
500 ps budget, so by the written budgets no top could meet this path, which
ran straight from the port to the partition. The scan outputs had the same
shape, with the bank delivering by 515 ps against its 700 ps output budget
and the top's port wanting its data 625 ps before the edge. Scan inputs are
timed in ``func`` because the SDFH Liberty has an SI arc with no condition
on SE.

Commit ``9085359`` puts a plain register of the top at each end of every
partition chain (``scan_in_stage``, ``scan_out_stage`` in ``rtl/prf_top.sv``,
80 flops). No timed path now runs straight between a top port and a
partition pin: the reset already went through ``rst_q``, and ``scan_en`` is
held by case analysis in both modes. Each partition chain grows by two
registers and keeps its inversion parity, since the stages do not invert.
The scan flow leaves the stages as plain flops (``flow/common/scan.tcl``),
the floorplan check follows each chain from its port through both stages
(``scripts/check_floorplan.py``, with a failure case that takes a stage
off its port), and the scan shift check counts the stages in each partition
chain (``scripts/check_scan_shift.py``). The top's synthesis went from 29,753
to 29,941 cells. The change was reviewed against the requirements and the
plan alone; the findings are U1 to U6 in ``doc/design_review.rst``.

A setup margin into the partitions, as tried on ``8bd2c80``, or a false path
would only have hidden the inconsistency, so neither was used.

Flat timing now also reports the top's side of every partition interface
against the partition's budgets (``flow/flat/flat.tcl``,
``flow/flat/report.py``). At ``e682fe2`` a broken budget failed ``make flat``
even where the path itself met timing; from ``94dee6b`` on, broken budgets
are listed as ``BROKEN`` lines and counted in a line of their own beside
the timing verdict (``PARTITION BUDGETS``), and they stand as an open item
of the release (README).

Clock gates in shift mode
-------------------------

The kit's clock gates condition their falling CLK to GCLK arc on
``(ENA) + (!ENA * SE)``. With ``scan_en`` held high by case analysis in
``shift``, OpenSTA disables the gate's unconditional arc, so no rising edge
passes the gate and every register behind it goes untimed. Sign-off reads
the views without that condition; flat timing read the kit's views as
shipped, so its ``shift`` sessions timed no gated register, the banks' last
chain flops and the top's ``u_response`` branches among them. The flat
figures in ``shift`` up to ``11c273f`` are therefore incomplete. Since
``5587032`` flat timing and the hand-off read copies without the condition
(``flow/flat/liberty.tcl``). On the placed top's development run the
partitions' ``scan_out`` paths in ``shift``, which were missing from the
budget table, are now timed. On the routed bank alone at SS in ``shift``,
the views as shipped give 9,045.9 ps of setup and 36.3 ps of hold slack and
the mended ones 3,816.6 ps and 21.4 ps, which are sign-off's.

The 21 ps between a view and the bank
-------------------------------------

On ``11c273f`` the top read ``u_bank1``'s ``scan_in[5]`` 52 ps better than
flat timing, about 30 ps of it from the slew at the pin and 21 ps not
explained. We wrote the bank's slow view of the release build twice, once
with the constraints' 5% derates and once with them removed, and timed the
bank alone both ways (``report_checks -from`` the port, scratch script). The
two views are identical, so ``write_timing_model`` ignores
``set_timing_derate``.

.. code-block:: text

   port          data to flop   capture latency   setup   constraint   view
   scan_in[5]    237.4 / 226.1   184.0 / 193.7    27.7    81.1 / 60.1   60.1
   req_row[3]    138.7 / 132.1   173.2 / 182.3    28.0    -6.5 / -22.2  -22.2
   wr_data[100]  101.3 /  96.5   177.3 / 186.6    31.8   -44.2 / -58.3  -58.3

   (ps at SS, derated / not derated; constraint = data - latency + setup)

The view's setup constraint equals the one without derates exactly, and the
bank's own timing with its derates is 21.0 ps tighter on ``scan_in[5]``:
5% of the internal data path plus 5% of the capture clock latency. The top
applies its derates to its own cells and wires, never to a view's check
arcs, so a top timed on the views misses the partitions' share of OCV on
every path into them. That is the 21 ps. The hold constraints lose the same
share the other way, which fits the top reading hold up to 8.5 ps better
than flat timing on ``11c273f`` and its final stage's 15 ps of extra hold
margin, though the hold side was not compared path by path. Flat timing,
which reads the partitions' netlists, has the full derates.

The 28 ps between the bank and the ECO bank
-------------------------------------------

With the top of ``11c273f``, flat timing read the path from ``scan_in[13]``
into ``u_bank1``'s first chain flop at +9.1 ps with the signed-off bank and
at -19.0 ps with the ECO bank. Those databases (bank of ``5d88bce``, ECO of
``3416636``) no longer exist, since the build area was not carried over to
this machine, so the 28 ps could not be traced and stay unexplained. In the
release build (bank of ``9085359``, ECO on it at ``e682fe2``) the same path
inside the two banks, each timed alone on its budgets at SS (scratch
session, ``report_checks -from scan_in[5]``), reads:

.. code-block:: text

                                         bank      ECO bank
   reference register clock (budget)     252.6     260.3
   scan_in[5] to SI of unc_event          244.6     248.3
     four hold buffers, port buffer,
     hold buffer (BUFx2)                  236.1     238.6
   clock at unc_event/CLK                 217.9     224.4
   library setup                           27.7      29.2
   slack alone                            408.0     401.7

   (ps; both chains start on u_read_pipeline.unc_event, and the ECO kept
   the bank's hold buffers on this input)

Seen from the partition pin, as in flat timing, the ECO bank's path is
1.3 ps better (6.5 ps later capture clock, 3.7 ps more data delay, 1.5 ps
more setup), so the ECO itself does not move this path by tens of ps.

Release run
-----------

``make signoff`` was started at 03:17 in a clean checkout of ``9085359``
with an empty build area linked under ``/var/cache``, at the flow's pinned
thread counts (bank 4, rename partition 8, ECO 4, top 12). The partitions
and their views were built there. The top's placement then stopped:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire7836
   [ERROR DPL-0036] Detailed placement failed.

``wire7836``, a BUFx16f of the scan enable tree that ``repair_design`` put
inside ``u_bank0``, had been moved to the bank's west side at x = 2.68 um.
Between the die's edge and the bank's halo the strip is 3.18 um wide, and a
strap blockage and the edge taps leave no gap over 0.67 um in it, so no
site was within the legalizer's reach. The scan stages had changed the
netlist enough for a repeater to land there for the first time.
``e682fe2`` keeps the outer sides of ``u_bank0`` and ``u_bank3`` free of
moved cells (``flow/prf_top/move_out.tcl``). The same placement run from
the saved global placement then met setup at SS by +43.8 ps with scan_en
low.

The run was stopped and started again at ``e682fe2`` on the same build
area at 05:20. Only the top's placement hash changed, so the partitions,
their views and the top's first stages were kept, and the ECO's route
stage, which had been cut off, ran again. The partitions' sign-off runs of
the restarted run are those below.

.. code-block:: text

   level           verdict                      setup SS   hold FF   drop
   prf_bank        SIGNOFF PASS, 28 passed      +66.6 ps   +10.9 ps  0.49%
   prf_rename      SIGNOFF PASS, 28 passed      +19.2 ps   +11.6 ps  0.60%
   prf_bank_eco    SIGNOFF PASS, 29 passed      +49.1 ps    +9.2 ps  0.48%

The bank reads +66.6 ps where the record of ``255fa31`` has +63.0 ps, and
its repair stage added 30 hold buffers and routed again where earlier builds
passed through it. Its outline and inputs are the same, and the cause was
not looked for. Mutants were 30 of 30 (20 of 20 in control) in the bank,
the rename partition and the ECO, with the backdoor bench.

Stage times (``scripts/stage_times.py``, minutes, from each log's birth to
its last change; synthesis not listed):

.. code-block:: text

   prf_bank      groute 8.1   route 31.9   repair 34.0   other 9.3
   prf_rename    groute 2.4   route 21.4   repair 22.3   other 8.2
   prf_bank_eco  route 50.4 (beside the top; repair, routing)   other 2.1
   prf_top       global_place 7.5   place 2.2   cts 8.2   groute 24.0
                 route 47.1   eco 4.6   eco_route 42.7   swap 2.4
                 patch 3.2   patch_route 22.7   swap_patch 2.0
                 final 2.2   gds 0.2   (others 2.8)

The partitions took 1 h 23 min to their views, the bank's two full routes
being most of it. The top took 2 h 51 min from its floorplan to its GDS,
not counting the half hour lost to the failed placement, and 1 h 52 min of
that is detailed routing of the whole die, three times over (route, ECO and
final stages). The first of them stops after six passes and only feeds the
ECO stage's extraction, so it is the first place to save time.

The top
~~~~~~~

.. code-block:: text

   stage                             setup SS (scan_en low)   hold FF
   global route, after repair        -10.8 ps                 +8.6 ps
   detailed route, as extracted      -48.9 ps                 -13.1 ps
   ECO stage, after repair           -36.3 ps                 +10.0 ps
   swaps (78 cells faster)           +15.9 ps                   0.0 ps
   final, after the patch            +11.4 ps                  +0.3 ps

The ECO stage resized 58 cells and repaired 730 pins over the slew limit
(1,563 nets changed) and routed the whole top again to 0 markers. The
final stage's patch repeated 4 partition inputs over 280 ps of slew, put
327 hold buffers on the paths into the partitions and from input ports
(15 ps of extra margin) and routed again (markers 729, 108, 107, 5, 2, 2,
0); its second swap pass took 16 cells faster. The final top has 52,065
cells and 8,771 um2 of cell area, no partition input over 280 ps, and a
register skew of 109.6 ps at SS and 69.1 ps at FF (182.6 and 93.8 ps on
``11c273f``). The tree's latency at the partitions' clock pins is 389 to
421 ps at SS.

``signoff run --release`` was run on the three partition configurations in
the release checkout on the same build area, one job each beside the top's
build (``signoff run signoff/<level>.toml -j 1 --release --out
build/signoff/release.<level>``): ``prf_bank`` SIGNOFF PASS (28 passed),
``prf_rename`` SIGNOFF PASS (28 passed), ``prf_bank_eco`` SIGNOFF PASS (29
passed), nothing open.

The top's sign-off run inside ``make signoff`` (``signoff run
signoff/prf_top.toml -j 4``) found three misses:

.. code-block:: text

   fail hold/func/FF: -0.000657 ns (at least 0), rr2_ready to
        u_return2.bank_ready$_SDFF_PN0_/D; 1 of 22579 endpoints miss
   fail port_skew/func/SS/clk: 0.074858 ns (at most 0.0625),
        u_response.head[13]$_DFFE_PP_/CLK at 0.6508, mean 0.5759;
        34 of 3331 port registers over
   fail slew/func/TT: 63.462 ps (at most 60),
        u_return0.skid_data[490]$_DFF_P_/CLK; 5 of 10030 pins over

The hold path had been listed by the final stage's patch at +4.6 ps and
repaired with 15 ps of extra margin on the incremental route's estimate;
why the margin did not survive the reroute was not established. The late
port registers are on ``u_response``'s gated branches, the late ones on
``11c273f`` as well, and the flow judges clock slew at SS and FF only, so
the TT miss was not seen before sign-off. All three stand in
``signoff/pending`` and are the next work.

The top's verdict was SIGNOFF FAIL with 27 checks passed (failed: slack,
clocks; DRC passed after 91 min). The rest of ``make signoff`` ran on the
scripts of ``5a37c73``, whose changes since ``e682fe2`` touch no build
input: ``make checks`` passed (scan flush, reset, physical, clock trees);
``make flat`` failed on one miss, setup -5.9 ps at SS from ``wb1_valid`` to
the clock-gating check of ``u_writeback.gen_port[1].u_port_gate`` (hold
+0.2 ps at FF), and reported 40 partition budgets broken, most of them hold
at FF on bank inputs and the banks' ``req_ready`` outputs (-120 to -248 ps
against the 515 ps delivery); ``make flat-eco`` failed with setup -8.0 ps at
SS and hold -1.7 ps at FF. These stand in ``signoff/pending``. The release
run ended at about 10:25, 7 h 8 min after its first start.
