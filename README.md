# Cheonan-PRF

Cheonan-PRF is the renamed register file of one GPU shader sub-partition. 32
warps of 64 architectural registers share 1,024 physical registers of 16 lanes
by 32 bits, renamed one instruction a cycle and read from four banks of
single-ported SRAM with SEC-DED per lane. It is built in ASAP7 at 800 MHz at
the SS corner as a top level (`prf_top`) with one rename partition
(`prf_rename`, 16 `fakeregfile_32x46`) and four bank partitions (`prf_bank`,
five `fakeram_256x128` each).

![placed top level](doc/images/prf_top_placed.png)

**Status: first full pass under way, not signed off.** Every level was
built again from the committed files on commit `255fa31`
(`runs/2026-12-22-rebuild-and-rename-slew.rst`). The bank partition is
signed off (SIGNOFF PASS). The rename partition's whole sign-off run is
OPEN on one listed item (4 pins over the slew limit, worst 471.0 ps). The
top reached global route at -12.8 ps setup and -37.1 ps hold (FF), with 148
pins over the slew limit in the flow's report; its detailed route did not
finish within the session, so the top has no routed database, GDS or
sign-off run yet. The scrub-on-read ECO, rebuilt on the bank of `255fa31`, fails its own
sign-off run: hold -7.7 ps at FF (44 macro data inputs), port skew 63.4 ps
against 62.5, and 4 slew pins (worst 438 ps); on the bank of `bd51573` it
had been OPEN on 4 slew pins only.
The RTL is frozen at commit `81752ab`: later RTL changes need a reason from
a report, a review or a failing test.

## Targets and results

Bank, rename and top figures come from the tree of commit `255fa31`, built
from an empty build area (sign-off runs in `runs/signoff.csv`, top through
global route in `runs/2026-12-22-rebuild-and-rename-slew.rst`); the ECO's
from commit `1d54b2a` on the bank of `bd51573`. Each run record gives its
own commit. The rebuilt bank is not identical to the one of `bd51573`
(setup +63.0 ps in sign-off, was +98.2 ps); the cause was not looked for.
Every timing and power figure rests on the
SRAMs' typical-only views, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| renames per cycle | at least 0.99 | 1.000 | bench `test=workload` |
| bank accesses per cycle | at least 3.96 | 4.000 | bench `test=workload` |
| issue to last operand | at most 12 cycles | 10 | bench `test=latency` |
| setup at SS, bank partition | 1.25 ns | +63.0 ps in sign-off | `signoff run signoff/prf_bank.toml` |
| setup at SS, rename partition | 1.25 ns | +26.7 ps in sign-off and in the flow | `signoff run signoff/prf_rename.toml` |
| setup at SS, top | 1.25 ns | -12.8 ps at global route after repair (estimate), not routed | `runs/2026-12-22-rebuild-and-rename-slew.rst` |
| hold at SS and FF | no violation | bank +11.2 ps, rename +11.1 ps in sign-off; top -37.1 ps at FF at global route | sign-off runs, `runs/2026-12-22-rebuild-and-rename-slew.rst` |
| SLVT share | at most 28% | bank 12.8%, rename 6.4%, top 9.6% after its clock tree, whole design 10.9% | `make check-physical` |
| utilization | bank 54%, rename 52% | 54.6%, 51.3% placed (58.7%, 52.8% routed, with hold buffers) | `make check-physical` |
| plain channels | at most 12 um | 10.96 um between banks, 10.26 um to the rename stripe | `make check-physical` |
| outline | about 1.5:1, long side north | 483.84 x 322.65 um (1.50) | `make check-physical` |
| cells, bank (estimate 19,000) | limit 38,000 | 14,338 at synthesis (sign-off count), 24,978 routed (about 8,000 hold buffers) | `runs/runs.csv` |
| cells, rename (estimate 20,000) | limit 40,000 | 26,371 at synthesis (sign-off count), 26,648 routed | `runs/runs.csv` |
| cells, top (estimate 15,000) | limit 30,000 | 29,758 at synthesis, 53,848 at global route | `runs/2026-12-22-rebuild-and-rename-slew.rst` |
| static IR drop | 3% per rail (2% top, 1% each partition) | bank 0.49% (worst rail); rename 0.60%; top not measured | sign-off runs |
| mutants caught | 26 of 30, 14 of 20 in control | top 29/30, 19/20; bank 26/30, 19/20; rename 30/30, 20/20 | `signoff --only mutants` |
| coverage | 90% of lines and branches | top 100% and 99.7%, bank 100% and 100%, rename 100% and 99.4% | `signoff --only coverage` |
| scan chains flush | every chain | bank 8 of 8, rename 8 of 8; all 56 through the top's globally routed netlist (commit `255fa31`) | `make check-scan` |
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

- The rename partition has 4 pins over the 320 ps slew limit at SS (worst
  471.0 ps), all on one map write-data net that a buffer drives over about
  104 um. The repair stage's repeater pass on nets over the limit as
  extracted reported that net and inserted nothing on it.
- The top's global route leaves 148 pins over the slew limit in the flow's
  report, the worst four clock pins of `gen_queue[1]`'s request registers
  at 600 ps, which the ECO stage (data nets only) does not repair.
- The top has no detail-routed database, GDS, sign-off run or flat timing.
  Rebuilt from placement on commit `255fa31` with no clock net led round a
  bank, its tree has 196.9 ps of skew at SS (a tail of south registers to
  735 ps) and its global route after repair is at -12.8 ps setup and -37.1
  ps hold (FF), with no overflow. The run before (commit `2ae8ba2`) routed
  in detail to 13 violations after nine passes and more than five hours at
  eight threads (`runs/2026-12-22-prf_top-route.rst`). This run's detailed
  route was started and did not finish within the session. `make top-eco`
  repairs slew, setup and hold on the routed top and routes it again, and
  has not been run.
- The scrub-on-read ECO (`doc/eco.rst`, `make eco-gds`), rebuilt on the
  bank of `255fa31`, fails its sign-off run (hold -7.7 ps at FF on 44 macro
  data inputs, port skew 63.4 ps against 62.5 ps, 4 slew pins at up to 438
  ps; `runs/runs.csv`). On the bank of `bd51573` it was routed with 620 cells added, 76 removed and 99.7% of instances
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
