# Cheonan-PRF

Cheonan-PRF is the renamed register file of one GPU shader sub-partition. 32
warps of 64 architectural registers share 1,024 physical registers of 16 lanes
by 32 bits, renamed one instruction a cycle and read from four banks of
single-ported SRAM with SEC-DED per lane. It is built in ASAP7 at 800 MHz at
the SS corner as a top level (`prf_top`) with one rename partition
(`prf_rename`, 16 `fakeregfile_32x46`) and four bank partitions (`prf_bank`,
five `fakeram_256x128` each).

![placed top level](doc/images/prf_top_placed.png)

**Status: first full pass under way, not signed off.** The bank partition
is signed off (SIGNOFF PASS). The rename partition's whole sign-off run is
OPEN on one listed item (5 pins over the slew limit). The top has been
built again with its clock tree timed on the global router's clock wire
estimate and its long nets repeated, and it reached global route at -20.3
ps setup and -14.4 ps hold (FF). Its detailed route did not finish within
the session, so the top has no routed database, GDS or sign-off run yet. The scrub-on-read ECO is routed on the signed-off bank, and its own
whole sign-off run is OPEN on 4 slew pins. The RTL is frozen at commit
`81752ab`: later RTL changes need a reason from a report, a review or a
failing test.

## Targets and results

Bank figures come from the tree of commit `bd51573`, rename figures from
commit `fb13dd7` (sign-off runs in `runs/signoff.csv`), top figures from
commit `2ae8ba2` through global route (`runs/2026-12-22-prf_top-route.rst`); each run record gives its own commit. The bank's repair stage, run
again with the repair script of `fb13dd7`, gave a database identical byte
for byte to the signed-off one. Every timing and power figure rests on the
SRAMs' typical-only views, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| renames per cycle | at least 0.99 | 1.000 | bench `test=workload` |
| bank accesses per cycle | at least 3.96 | 4.000 | bench `test=workload` |
| issue to last operand | at most 12 cycles | 10 | bench `test=latency` |
| setup at SS, bank partition | 1.25 ns | +98.2 ps in sign-off (+45.4 ps in the flow's own report) | `signoff run signoff/prf_bank.toml` |
| setup at SS, rename partition | 1.25 ns | +12.8 ps in sign-off and in the flow | `signoff run signoff/prf_rename.toml` |
| setup at SS, top | 1.25 ns | -20.3 ps at global route after repair (estimate), not routed | `runs/2026-12-22-prf_top-route.rst` |
| hold at SS and FF | no violation | bank +11.0 ps, rename +10.8 ps in sign-off; top -14.4 ps at FF at global route | sign-off runs, `runs/2026-12-22-prf_top-route.rst` |
| SLVT share | at most 28% | bank 12.8%, rename 6.4%, top 9.6% after its clock tree, whole design 10.9% | `make check-physical` |
| utilization | bank 54%, rename 52% | 54.6%, 51.3% placed (58.7%, 52.8% routed, with hold buffers) | `make check-physical` |
| plain channels | at most 12 um | 10.96 um between banks, 10.26 um to the rename stripe | `make check-physical` |
| outline | about 1.5:1, long side north | 483.84 x 322.65 um (1.50) | `make check-physical` |
| cells, bank (estimate 19,000) | limit 38,000 | 14,338 at synthesis (sign-off count), 24,754 routed (about 8,000 hold buffers) | `runs/runs.csv` |
| cells, rename (estimate 20,000) | limit 40,000 | 26,371 at synthesis (sign-off count), 26,637 routed | `runs/runs.csv` |
| cells, top (estimate 15,000) | limit 30,000 | 29,758 at synthesis, 53,038 at global route (8,256 hold buffers) | `runs/2026-12-22-prf_top-route.rst` |
| static IR drop | 3% per rail (2% top, 1% each partition) | bank 0.36% VDD and 0.48% VSS; rename 0.60% on both rails; top not measured | sign-off runs |
| mutants caught | 26 of 30, 14 of 20 in control | top 29/30, 19/20; bank 26/30, 19/20; rename 30/30, 20/20 | `signoff --only mutants` |
| coverage | 90% of lines and branches | top 100% and 99.7%, bank 100% and 100%, rename 100% and 99.4% | `signoff --only coverage` |
| scan chains flush | every chain | bank 8 of 8, rename 8 of 8; all 56 through the top's globally routed netlist | `make check-scan` |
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

- The rename partition has 5 pins over the 320 ps slew limit at SS (worst
  342.0 ps), on a map write-data net driven from 118 um away.
- The top has no detail-routed database, GDS, sign-off run or flat timing.
  Its clock tree is now built on a clock wire estimate calibrated against
  the global router (the router had read the north strip's clock nets up to
  100 ps slower than the placement estimate), and its long nets are
  repeated every 100 um. Global route after repair is at -20.3 ps setup and
  -14.4 ps hold (FF), where the run before was at -128.9 and -47.7 ps. The
  tree has 199 ps of skew at SS, from a tail of south registers, and two
  pairs of data buffers that the placement stage put on clock nets before
  the tree existed (fixed in the flow after that run, which has not been
  repeated). The detailed route, at eight threads, went from 28,104
  violations after its first pass to 13 after its ninth, more than five
  hours in, and was stopped by the end of the session. `make top-eco` repairs
  slew, setup and hold on the routed top and routes it again, and has not
  been run.
- The scrub-on-read ECO (`doc/eco.rst`, `make eco-gds`) is routed on the
  signed-off bank with 620 cells added, 76 removed and 99.7% of instances
  unmoved. Its own sign-off run (`signoff/prf_bank_eco.toml`) passes 28
  checks, equivalence, frozen placement, routing, DRC, LVS and drop among
  them, with +97.4 ps setup and +2.8 ps hold. It is open on 4 pins over the
  slew limit at SS (worst 385.9 ps), on a net to which the patch added a
  load 110 um away (`runs/2026-12-21-prf_bank-eco.rst`). Repeaters on the
  changed nets fixed that net, but the stage's full reroute then put 19
  other pins over the limit and 14 macro inputs under their hold time
  (`runs/2026-12-22-prf_bank-eco-repeaters.rst`), so the change was taken
  back. Flat timing with the ECO bank (`make flat-eco`) has not been run.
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
(`scripts/check_floorplan.py`) with its failure demonstration. It took 35 minutes on this machine from a
fresh clone, and 46 minutes with flow runs beside it.

`make signoff` rebuilds every level to GDS from a clean checkout, runs the
`signoff` command at every level, builds and signs off the scrub-on-read ECO,
and then runs the project's own checks
(`make checks`) and flat timing (`make flat`). It takes hours and runs outside
CI. Other targets: `make partitions-gds`, `make partition-views`,
`make top-partition-views`, `make top-groute TOP_PARTITION_VIEWS=1`,
`make checks-failure`, `make flat-failure`, `make handoff`, `make top-bumps`
(the top's bump feed points for sign-off), `make eco-source` and
`make eco-function` (the ECO's patched copy and its function checks).
