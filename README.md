# Cheonan-PRF

Cheonan-PRF is the renamed register file of one GPU shader sub-partition. 32
warps of 64 architectural registers share 1,024 physical registers of 16 lanes
by 32 bits, renamed one instruction a cycle and read from four banks of
single-ported SRAM with SEC-DED per lane. It is built in ASAP7 at 800 MHz at
the SS corner as a top level (`prf_top`) with one rename partition
(`prf_rename`, 16 `fakeregfile_32x46`) and four bank partitions (`prf_bank`,
five `fakeram_256x128` each). A scrub-on-read change of the bank is applied
as an ECO on the bank's signed-off database (`doc/eco.rst`).

![routed top level](doc/images/prf_top_routed.png)

The final top of commit `ae69c20` on the release run's build area, power
grid left out (`make top-image TOP_PARTITION_VIEWS=1`): the four banks in a
row, the rename partition below them, the top's logic in the north strip and
round the rename partition.

## Targets and results

The figures come from the release run's build area
(`runs/2026-12-24-scan-stages-and-release.rst`,
`runs/2026-12-24-top-margins.rst`): the partitions were built from an empty
build area at commit `9085359` and signed off at `e682fe2`; the ECO bank was
built and signed off at `e682fe2`; the top's final stage was built again at
`ae69c20` from the routed top of `e682fe2` and signed off at `3284450`. No
stage's inputs changed between those commits and `3284450` other than the
top's final stage (the flow reruns a stage only when its inputs' content
changes). Every timing and power figure rests on the SRAMs' typical-only
views, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| renames per cycle | at least 0.99 | 1.000 | bench `test=workload` |
| bank accesses per cycle | at least 3.96 | 4.000 | bench `test=workload` |
| issue to last operand | at most 12 cycles | 10 | bench `test=latency` |
| setup at SS, bank partition | 1.25 ns | +66.6 ps | `signoff run signoff/prf_bank.toml`, release run |
| setup at SS, rename partition | 1.25 ns | +19.2 ps | `signoff run signoff/prf_rename.toml`, release run |
| setup at SS, top | 1.25 ns | +19.2 ps (SIGNOFF PASS) | `signoff run signoff/prf_top.toml`, top of `ae69c20` |
| setup at SS, ECO bank | 1.25 ns | +49.1 ps | `signoff run signoff/prf_bank_eco.toml`, release run |
| hold at SS and FF | no violation | bank +10.9 ps, rename +11.6 ps, ECO +9.2 ps at FF; top +3.7 ps at FF (sign-off) | sign-off runs |
| clock skew, top registers | measured | 79.9 ps at SS, 69.2 ps at FF (final stage); port register skew 45.5 ps at SS against 62.5 (sign-off), clock slew 51.0 ps at TT against 60 | final stage, sign-off |
| flat timing | every target under the budgets | PASS: setup +8.4 ps at SS, hold +3.7 ps at FF; with the ECO bank +6.6 ps and +0.6 ps; 38 and 40 partition budgets reported broken beside the verdict | `make flat`, `make flat-eco` on the top of `ae69c20` |
| static IR drop | 3% per rail (2% top, 1% each partition) | bank 0.49%, rename 0.60%, ECO 0.48%; top 1.35% on VDD, 1.12% on VSS, fed at the bumps | sign-off runs |
| cells, bank (planned 14,500) | limit 29,000 | 14,338 at synthesis (sign-off count), 24,969 placed with hold buffers | release run |
| cells, rename (planned 26,500) | limit 53,000 | 26,371 at synthesis, 26,670 placed | release run |
| cells, top (planned 30,000) | limit 60,000 | 29,941 at synthesis with the scan stages; 52,129 in the final top (taps and fill not counted) | release run, final stage of `ae69c20` |
| outlines | bank 110.00 x 171.45, rename 239.98 x 43.47, top 483.84 x 322.65 um | as set, fixed in the flow's settings | floorplan check in CI |
| mutants caught | 26 of 30, 14 of 20 in control | bank 30 of 30 and 20 of 20, rename 30 of 30 and 20 of 20, ECO bank 30 of 30 and 20 of 20 (release run); top 30 of 30 and 19 of 20 (one proved equivalent) | `signoff`, mutants check |
| SLVT share, utilization, channels, skew, scan flush | see the plan | `make checks` passes on the top of `ae69c20`; figures last listed for `11c273f` (`runs/history-11c273f.md`) | `make checks` |

## State

Every level and the ECO bank read SIGNOFF PASS on the release run's build
area: the bank and the rename partition (28 checks each) and the ECO bank
(29 checks, 99.7% of its instances unmoved) in the release run, each also
passing `signoff run --release`; the top (28 checks; DRC, LVS, drop, levels
and goals included) at commit `3284450`, its final stage built at
`ae69c20`. `make checks` passes, and `make flat` and `make flat-eco` read
FLAT TIMING PASS in both modes at SS and FF. `signoff/pending` is empty.
`make handoff-collect` collects every view of the four levels, and the
hand-off timing of every level (`make handoff-check`'s comparison, run level
by level) is within 0.75 ps of sign-off. Each level's own sign-off run passes; release
1.0 is not declared, for the reasons under Open.

Closed in the release work (run records in `runs/`): the written budgets
add up on every path across a partition edge (scan stages, reviewed as U1
to U6 in `doc/design_review.rst`); the outlines are fixed numbers and the
limits equal those of RTL freeze; every surviving mutant has a killing test
or a written reason; the 21 ps between a partition view and the partition
(`write_timing_model` ignores the derates); the hand-off targets
(`make handoff`, plain SDC, `make handoff-check`, pin order table); the
partition budget tables in `doc/integration.rst`; and the top's three
sign-off misses of the release run and the flat misses, mended in the final
stage (`runs/2026-12-24-top-margins.rst`).

Open:

- A release run of `make signoff` from an empty build area at one commit:
  the present figures come from one build area whose top final stage was
  rebuilt at `ae69c20`. Release 1.0 is therefore not declared.
- `signoff run --release` on the top: started at the end of the session, it
  had passed every check up to routing when the session ended, before DRC;
  it is to be run again.
- `flow/common/vt_swap.tcl` wrote its swap floors in seconds while the
  sessions' times are in ps, so the partitions' swaps of the figures above
  ran with floors of about zero (the top passed them in ps). The file now
  takes them in ps; the release run from an empty build area is the first
  build of the partitions with it.
- The partitions' views carry no OCV of their internal paths; flat timing
  judges those paths. Hold with the ECO bank in flat timing is +0.6 ps.
- 38 partition budgets (40 with the ECO bank) are broken by the top and
  met in flat timing; the tables in `doc/integration.rst` list them.
- The review's U3, the 28 ps between the bank and the ECO bank on
  `11c273f` (databases gone), and the older items of
  `runs/history-11c273f.md`.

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
fresh clone of commit `40015ca`, with an empty HOME, it passed in 20 minutes
and 36 seconds beside the top's sign-off run; the aim is 20 minutes.

`make signoff` is the release run. From a clean checkout it rebuilds every
level to GDS, runs the `signoff` command at every level with the release
bars (`--release`: nothing may be open, and the main figures must lie
within 2% of `runs/signoff.csv`; `SIGNOFF_FLAGS=--record` gives plain runs
that renew the record), builds
and signs off the scrub-on-read ECO, runs the project's own checks
(`make checks`) and flat timing (`make flat`, `make flat-eco`) beside the
top's sign-off, and then collects the hand-off views (`make handoff-collect`)
and compares their timing with sign-off's figures (`make handoff-check`).
The partitions' sign-off and the ECO run beside the top's build. It takes
hours and runs outside CI. `make handoff` builds and collects the views of
every level into `build/handoff/`.
Other targets: `make partitions-gds`, `make partition-views`,
`make top-partition-views`, `make top-groute TOP_PARTITION_VIEWS=1`,
`make checks-failure`, `make flat-failure`, `make handoff-failure`,
`make top-bumps` (the top's bump feed points for sign-off), `make eco-source`
and `make eco-function` (the ECO's patched copy and its function checks).
`python3 scripts/stage_times.py build` lists the wall time of every stage
in a build area.
