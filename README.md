# Cheonan-PRF

Cheonan-PRF is the renamed register file of one GPU shader sub-partition. 32
warps of 64 architectural registers share 1,024 physical registers of 16 lanes
by 32 bits, renamed one instruction a cycle and read from four banks of
single-ported SRAM with SEC-DED per lane. It is built in ASAP7 at 800 MHz at
the SS corner as a top level (`prf_top`) with one rename partition
(`prf_rename`, 16 `fakeregfile_32x46`) and four bank partitions (`prf_bank`,
five `fakeram_256x128` each).

![routed top level](doc/images/prf_top_routed.png)

The final top of commit `e8ab1b3` (after its ECO and final stages), power
grid left out (`make top-image TOP_PARTITION_VIEWS=1`, the `image` target of
`flow/prf_top/stages.mk`): the four banks in a row, the rename partition
below them, the top's logic in the north strip and round the rename
partition.

**Status: first full pass done, not signed off.** Every level has a GDS
and a whole sign-off run. The bank partition is signed off (SIGNOFF PASS,
figures recorded on `255fa31` and equal in every rebuild since). The rename
partition is signed off (SIGNOFF PASS, recorded on commit `bb6898a`, after
its final stage swapped six drivers to faster flavors). The scrub-on-read
ECO is signed off (SIGNOFF PASS, recorded on `3416636`). The top's first
whole sign-off run (commit `c9c6457`) is SIGNOFF FAIL, with 22 checks
passed and seven failed, each with its figure in `signoff/pending`: slack
(-15.5 ps setup, -8.3 ps hold), slew (23 pins), shorts of the rails to
port pins at the north and south edges (routing, LVS), V6 spacing in the
grid's via arrays (DRC), static drop inside the rename partition (7.92%),
and `levels` (the bank's GDS streamed again, judged by a bank run since).
The final stage then repaired setup and hold by threshold-voltage swaps
(commit `e428aa3`); on that final (built on `4235661`) sign-off's timing
checks alone read +3.1 ps setup and -0.56 ps hold on one endpoint, and
`levels` and `equiv` pass; the whole run was not repeated on it.
Flat timing and the flat clock tree run on the final netlists
(`runs/2026-12-23-vt-swap-top-eco.rst`). Commit `4e55a7c` changes the top's
floorplan and grid for the edge shorts, the V6 spacing and the drop; the
top built from it reached global route, and its detailed route was killed
for want of memory (`runs/2026-12-23-top-grid-and-edge-rows.rst`), so the
top's figures below still come from the earlier grid.
The RTL is frozen at commit `81752ab`: later RTL changes need a reason from
a report, a review or a failing test.

## Targets and results

Bank figures come from commit `5d88bce`, the rename partition's from
`bb6898a` (the build of `5d88bce` with its final stage run again), the
ECO's from `3416636`, and the top's and flat figures from `c9c6457` (the
top's global route of `bc83fc2`, its detailed route, ECO and final stages
on the later flow), each from an empty build area (sign-off runs in
`runs/signoff.csv` and `runs/runs.csv`, the rest in
`runs/2026-12-23-vt-swap-top-eco.rst` and
`runs/2026-12-22-slew-by-pin-eco-clock-wires.rst`). The rebuilt bank has
the figures recorded on `255fa31`; the bank of `bd51573` read +98.2 ps of
setup, and the cause of the difference was not looked for.
Every timing and power figure rests on the
SRAMs' typical-only views, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| renames per cycle | at least 0.99 | 1.000 | bench `test=workload` |
| bank accesses per cycle | at least 3.96 | 4.000 | bench `test=workload` |
| issue to last operand | at most 12 cycles | 10 | bench `test=latency` |
| setup at SS, bank partition | 1.25 ns | +63.0 ps in sign-off | `signoff run signoff/prf_bank.toml` |
| setup at SS, rename partition | 1.25 ns | +14.3 ps in sign-off and in the flow (commit `bb6898a`) | `signoff run signoff/prf_rename.toml` |
| setup at SS, top | 1.25 ns | +3.1 ps in sign-off's timing checks after the final stage's swaps (built on `4235661`); -15.5 ps in the whole run and in flat timing of `c9c6457` | `signoff run signoff/prf_top.toml`, `make flat` |
| hold at SS and FF | no violation | bank +11.2 ps, rename +10.8 ps, ECO +10.8 ps in sign-off; top -0.56 ps at FF on one endpoint after the swaps (`4235661`), -8.3 ps on 20 in the whole run of `c9c6457` | sign-off runs, `make flat` |
| SLVT share | at most 28% | bank 12.8%, rename 6.4%, top 9.6% after its clock tree, whole design 10.9% | `make check-physical` |
| utilization | bank 54%, rename 52% | 54.6%, 51.3% placed (58.7%, 52.8% routed, with hold buffers) | `make check-physical` |
| plain channels | at most 12 um | 10.96 um between banks, 10.26 um to the rename stripe | `make check-physical` |
| outline | about 1.5:1, long side north | 483.84 x 322.65 um (1.50) | `make check-physical` |
| cells, bank (estimate 19,000) | limit 38,000 | 14,338 at synthesis (sign-off count), 24,978 routed (about 8,000 hold buffers) | `runs/runs.csv` |
| cells, rename (estimate 20,000) | limit 40,000 | 26,371 at synthesis (sign-off count), 26,682 routed | `runs/runs.csv` |
| cells, top (estimate 15,000) | limit 30,000 | 29,753 at synthesis (sign-off count), 50,842 routed (taps and fill not counted) | `runs/2026-12-23-vt-swap-top-eco.rst` |
| static IR drop | 3% per rail (2% top, 1% each partition) | bank 0.49% (worst rail); rename 0.60%; top 7.92% (VDD, inside `u_rename`, fed at the bumps) | sign-off runs |
| mutants caught | 26 of 30, 14 of 20 in control | top 29/30, 19/20; bank 26/30, 19/20; rename 30/30, 20/20 | `signoff --only mutants` |
| coverage | 90% of lines and branches | top 100% and 99.7%, bank 100% and 100%, rename 100% and 99.4% | `signoff --only coverage` |
| scan chains flush | every chain | bank 8 of 8, rename 8 of 8; all 56 through the top's final netlist (commit `c9c6457`) | `make check-scan` |
| clock tree, whole design | every clock pin reached; skew measured | 27,517 of 27,517 reached; flop skew 141.2 ps at SS, 158.1 ps at FF (commit `c9c6457`) | `make -f flow/checks.mk check-clocks-flat-SS check-clocks-flat-FF` |
| no unknown handshake output after reset | none | none | `make check-xprop` |
| flat timing | every target under the budgets | FAIL on 2 misses after the final stage's swaps (built on `4235661`): setup -7.9 ps at SS (an input port into a write-port gate), hold -6.3 ps at FF (a top-to-bank boundary path); -15.5 and -8.3 ps on `c9c6457` | `make flat` |

The write-buffer depth `WB_DEPTH` is 3, which comes nearer the bank's
estimate than 2 (11,532 cells).

## Closed and open

Closed in this state: the specification (`doc/interface.rst`, `doc/plan.rst`),
the review table (`doc/design_review.rst`), the RTL of every level at full
size and its freeze, the testbench and reference model with every run
passing, mutants and coverage over their bars at every level, both partitions
routed with GDS and timing views (the rename partition's grid and static
drop now pass), the top routed with GDS and a whole sign-off run (not
passed), the project's own checks with their failure
demonstrations (`doc/checks.rst`), flat timing and hand-off collection
scripts (`make flat`, `make handoff`), `make signoff`, and CI with coverage.

Open (the sign-off and flat-timing misses stand with their figures in `signoff/pending`):

- The top's edge rows and power grid. On `c9c6457` the rows ran to 0.27 um
  from the north and south edges, and the M5 port pins there reached over
  the outermost rail, where the grid's via stacks from M2 to M7 put M5
  metal under each M7 strap: sign-off found 162 shorts of VDD or VSS to
  port pins (routing, LVS) and 302 places where M5 bends (DRC). The core
  grid's via stacks broke V6 spacing (60,302 markers), and the static drop
  was 7.92% (VDD) and 4.82% (VSS) against 2%, inside the rename partition,
  which draws 97 mW through M5 pins (the banks counted 0 mW in that run).
  Commit `4e55a7c` starts the rows 1.08 um from those edges, gives the
  stacks a cut pitch of 0.078 um, widens the M8 and M9 mesh to 2 um straps
  every 6 um and puts M6 straps of 0.576 um every 2.88 um and M7 straps
  every 5.4 um over the rename partition (a scratch drop estimate of
  1.38% on VDD without the top's cells). The top built from it reached
  global route with no overflow (+2.1 ps setup, -11.2 ps hold before the
  ECO stage). Its detailed route was killed at about 45 GB three times
  (12 and 8 threads), in the router's seventh iteration with 53 markers
  left, nearly all of them on M3 against the grid's via stacks in the
  north strip and east of the rename partition; the cause was not found,
  and as committed the top's flow stops there on this 47 GB machine. None of these items is closed until that top is routed and
  signed off.
- The top's slack after its ECO stage was -15.5 ps setup at SS (2 endpoints)
  and -8.3 ps hold at FF (20 endpoints, most of them `u_return2.rr_data`,
  whose capture clock is about 74 ps later than the launch); 23 pins over
  the slew limit on drivers that are SLVT already (the worst, 376.1 ps, on
  the output of a scan flop, SDFHx1, whose only size is x1). The ECO stage
  now repairs slew to 280 ps and hold with a 10 ps margin (commits
  `2c29122`, `4e55a7c`), not yet run on a routed top. The ECO stage
  (`flow/prf_top/eco.tcl`, `eco_route.tcl`) repairs on extracted
  parasitics, then routes the whole top again in a session of its own, and
  the new wires cost about 21 ps of setup and 13 ps of hold against the
  repair's estimate. The final stage now also repairs setup and hold by
  threshold-voltage swaps without touching a wire (commit `e428aa3`): on
  the final built so (`4235661`) sign-off reads +3.1 ps setup and -0.56 ps
  hold on one endpoint (`u_return2.rr_data[14]`, all of whose path is RVT
  by then).
- The top's global-route stage now reads its SDC again after the global
  route's estimate (commit `4e55a7c`), as the later stages do after the
  parasitics; no routed top has been built with it yet.
- The top's clock tree: flop skew 141.2 ps at SS across the whole design;
  the timer's setup skew is 250.1 ps.
- The scrub-on-read ECO (`doc/eco.rst`, `make eco-gds`) on the bank of
  `5d88bce` is signed off: its sign-off run (`signoff run
  signoff/prf_bank_eco.toml -j 4 --record`, commit `3416636`) gives
  SIGNOFF PASS with 29 checks passed (setup +66.8 ps, hold +10.8 ps, port skew 45.8 ps, 679 cells added, 76
  removed, 99.7% unmoved). Two stage changes did it: a repair stage on
  extracted parasitics after the route stage, and the clock nets keeping
  the signed-off tree's wires (routed again, one port register came 20 ps
  later and the port skew read 63.0 ps against 62.5). Flat timing with the
  ECO bank (`make flat-eco`) has not been run.
- The rename partition has no clock gates on its wide registers.
- The operand latency bound holds for traffic with at most one access per
  bank per cycle counted at the bank. A burst of writebacks into a bank that
  is also being read can delay its reads past 12 cycles (review finding T2,
  listed in the plan's Deviations).
- The issue response's status and the read returns' error flags are unknown
  after reset until the first transfer (their valids are low).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of every level, one module per file |
| `macros/` | simulation models of the two SRAM macros |
| `model/` | reference model used by the testbench |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | synthesis settings and the implementation stages of each level |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/` | the sources of each level for sign-off |
| `doc/` | plan, interface, review table |
| `eco/` | the scrub-on-read change as RTL and bench patches to a copy |
| `runs/` | run table (`runs.csv`) and run records |
| `scripts/` | the project's own checks |
| `tests/cases/` | inputs written by the project for its own checks |

## Tools

The build needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and the `signoff` command,
which is the project's sign-off and must be installed on the machine. Only
SIGNOFF PASS counts as signed off.

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs the lock, design, bench, mutant and coverage checks of every level,
the bank through global placement with its constraint, supply and macro
checks, the early sign-off of every level, and the floorplan check
(`scripts/check_floorplan.py`) with its failure demonstration. From a
fresh clone of commit `7486324` it took 18 minutes and 27 seconds, with an
empty HOME; the aim is 20 minutes.

`make signoff` rebuilds every level to GDS from a clean checkout, runs the
`signoff` command at every level, builds and signs off the scrub-on-read ECO,
and then runs the project's own checks
(`make checks`) and flat timing (`make flat`). It takes hours and runs outside
CI. Other targets: `make partitions-gds`, `make partition-views`,
`make top-partition-views`, `make top-groute TOP_PARTITION_VIEWS=1`,
`make checks-failure`, `make flat-failure`, `make handoff`, `make top-bumps`
(the top's bump feed points for sign-off), `make eco-source` and
`make eco-function` (the ECO's patched copy and its function checks).
