# Cheonan-PRF

Cheonan-PRF is the renamed register file of one GPU shader sub-partition. 32
warps of 64 architectural registers share 1,024 physical registers of 16 lanes
by 32 bits, renamed one instruction a cycle and read from four banks of
single-ported SRAM with SEC-DED per lane. It is built in ASAP7 at 800 MHz at
the SS corner as a top level (`prf_top`) with one rename partition
(`prf_rename`, 16 `fakeregfile_32x46`) and four bank partitions (`prf_bank`,
five `fakeram_256x128` each).

![routed top level](doc/images/prf_top_routed.png)

The top routed in detail on commit `3416636`, before its ECO stage, power
grid left out (`flow/prf_top/picture.tcl` with `TOP_PICTURE_STAGE=route`,
reduced as the `image` target of `flow/prf_top/stages.mk` reduces it): the
four banks in a row, the rename partition below them, the top's logic in
the north strip and round the rename partition.

**Status: first full pass under way, not signed off.** Every level was
built again from the committed files in the session of commits `5d88bce`
to `3416636`, with a trial of the top's next build on `09c0014`
(`runs/2026-12-22-slew-by-pin-eco-clock-wires.rst`). The bank
partition is signed off (SIGNOFF PASS). The rename partition is signed off
(SIGNOFF PASS, recorded on commit `bb6898a`, after its final stage swapped
six drivers to faster flavors; `runs/2026-12-23-vt-swap-top-eco.rst`). The scrub-on-read ECO is signed off (SIGNOFF PASS, recorded; setup +66.8
ps, hold +10.8 ps, port skew 45.8 ps). The top reached global route with the tree stage's
new cut of wide clock nets: no clock pin over the slew limit (was four at
600 ps), -45.1 ps setup and -5.4 ps hold (FF) after repair, no overflow;
routed in detail, it has no router or antenna violation, -10.2 ps setup
and -4.9 ps hold (FF) as extracted, and 486 pins over the slew limit that
its ECO stage is for; it has no GDS or sign-off run yet.
The RTL is frozen at commit `81752ab`: later RTL changes need a reason from
a report, a review or a failing test.

## Targets and results

Bank figures come from commit `5d88bce`, the rename partition's from
`bb6898a` (the build of `5d88bce` with its final stage run again), the
ECO's and the top's from `3416636`, each built from an empty build area (sign-off runs in
`runs/signoff.csv` and `runs/runs.csv`, the rest in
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
| setup at SS, top | 1.25 ns | -10.2 ps as extracted after the detailed route (commit `3416636`), before the ECO stage; +2.9 ps at global route in the trial of `09c0014` | `runs/2026-12-22-slew-by-pin-eco-clock-wires.rst` |
| hold at SS and FF | no violation | bank +11.2 ps, rename +10.8 ps, ECO +10.8 ps in sign-off; top -4.9 ps at FF as extracted after the detailed route | sign-off runs, `runs/2026-12-22-slew-by-pin-eco-clock-wires.rst` |
| SLVT share | at most 28% | bank 12.8%, rename 6.4%, top 9.6% after its clock tree, whole design 10.9% | `make check-physical` |
| utilization | bank 54%, rename 52% | 54.6%, 51.3% placed (58.7%, 52.8% routed, with hold buffers) | `make check-physical` |
| plain channels | at most 12 um | 10.96 um between banks, 10.26 um to the rename stripe | `make check-physical` |
| outline | about 1.5:1, long side north | 483.84 x 322.65 um (1.50) | `make check-physical` |
| cells, bank (estimate 19,000) | limit 38,000 | 14,338 at synthesis (sign-off count), 24,978 routed (about 8,000 hold buffers) | `runs/runs.csv` |
| cells, rename (estimate 20,000) | limit 40,000 | 26,371 at synthesis (sign-off count), 26,682 routed | `runs/runs.csv` |
| cells, top (estimate 15,000) | limit 30,000 | 29,758 at synthesis, 51,107 at global route (taps and fill not counted) | `runs/2026-12-22-slew-by-pin-eco-clock-wires.rst` |
| static IR drop | 3% per rail (2% top, 1% each partition) | bank 0.49% (worst rail); rename 0.60%; top not measured | sign-off runs |
| mutants caught | 26 of 30, 14 of 20 in control | top 29/30, 19/20; bank 26/30, 19/20; rename 30/30, 20/20 | `signoff --only mutants` |
| coverage | 90% of lines and branches | top 100% and 99.7%, bank 100% and 100%, rename 100% and 99.4% | `signoff --only coverage` |
| scan chains flush | every chain | bank 8 of 8, rename 8 of 8; all 56 through the top's detail-routed netlist (commit `3416636`) | `make check-scan` |
| no unknown handshake output after reset | none | none | `make check-xprop` |
| flat timing | every target under the budgets | not run: the top is not routed | `make flat` |

The write-buffer depth `WB_DEPTH` is 3, which comes nearer the bank's
estimate than 2 (11,532 cells).

## Closed and open

Closed in this state: the specification (`doc/interface.rst`, `doc/plan.rst`),
the review table (`doc/design_review.rst`), the RTL of every level at full
size and its freeze, the testbench and reference model with every run
passing, mutants and coverage over their bars at every level, both partitions
routed with GDS and timing views (the rename partition's grid and static
drop now pass), the project's own checks with their failure
demonstrations (`doc/checks.rst`), flat timing and hand-off collection
scripts (`make flat`, `make handoff`), `make signoff`, and CI with coverage.

Open, each with its figure in `signoff/pending`:

- The top has no detail-routed database, GDS, sign-off run or flat timing.
  Its tree stage now cuts clock nets whose sinks span more than 80 um
  (`flow/prf_top/split_clock.tcl`): the global route has no clock pin over
  the slew limit (the build before had four at 600 ps) and 146 data pins
  over it (worst 378.8 ps), which the ECO stage is for. The tree has 241.1
  ps of skew at SS (a south tail to 783.6 ps; was 196.9 ps), and the global
  route after repair is at -45.1 ps setup (scan inputs into `u_bank1`) and
  -5.4 ps hold (FF), with no overflow. The tree's non-default rules now come
  off before the global route, which stopped on GRT-0228 with them. The
  detailed route at twelve threads took 40 minutes and ended with no
  router or antenna violation; as extracted it reads -10.2 ps setup at SS
  (scan_en low), -4.9 ps hold at FF and 486 pins over the 320 ps slew
  limit (worst 448.3 ps, no clock pin). The ECO stage (`make top-eco`),
  which repairs on the routed top and routes it again, stopped on it with
  GRT-0703 inside an incremental global route; it now takes guides from a
  global route of the whole top with the clock wires kept, and that
  version has not been run to its end.
- The next top build starts at the global placement: clock gates whose
  registers span more than 100 um are now cloned (commit `baafbd9`). In a
  trial to the tree the skew at SS fell to 128.6 ps and the setup skew
  report to 356.7 ps; the trial's global route stopped on GRT-0229, and
  the stage now routes the design repair's buffers in an incremental
  session of their own (commit `09c0014`). With that, the trial's global
  route after repair is at +2.9 ps setup and -1.6 ps hold (FF), with no
  overflow and no clock pin over the slew limit (156 data pins, worst 399.0
  ps). `make top-eco TOP_PARTITION_VIEWS=1` then rebuilt the top from
  the global placement at twelve threads on the same flow: after the tree
  128.6 ps of skew at SS, and at global route after repair +4.2 ps setup,
  -6.9 ps hold (FF), no overflow and 132 data pins over the slew limit (no
  clock pin). Its detailed route had just started at landing.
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
fresh clone of commit `8fd5e0f` it took about 18 minutes on the machine of
the session of 2026-12-22 (evening), with a top global route beside it;
the aim is 20 minutes.

`make signoff` rebuilds every level to GDS from a clean checkout, runs the
`signoff` command at every level, builds and signs off the scrub-on-read ECO,
and then runs the project's own checks
(`make checks`) and flat timing (`make flat`). It takes hours and runs outside
CI. Other targets: `make partitions-gds`, `make partition-views`,
`make top-partition-views`, `make top-groute TOP_PARTITION_VIEWS=1`,
`make checks-failure`, `make flat-failure`, `make handoff`, `make top-bumps`
(the top's bump feed points for sign-off), `make eco-source` and
`make eco-function` (the ECO's patched copy and its function checks).
