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

The final top of the release run (commit `e682fe2`), power grid left out
(`make top-image TOP_PARTITION_VIEWS=1`): the four banks in a row, the
rename partition below them, the top's logic in the north strip and round
the rename partition.

## Targets and results

The figures come from the release run (below): the partitions were built
from an empty build area at commit `9085359` and signed off at `e682fe2`,
whose changes leave their inputs as they were, and the top and the ECO were
built at `e682fe2`. The top's figures are its flow's own until its sign-off
run ends; the last signed-off top is that of `11c273f`, before the scan
stages. Every timing and power figure rests on the SRAMs' typical-only
views, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| renames per cycle | at least 0.99 | 1.000 | bench `test=workload` |
| bank accesses per cycle | at least 3.96 | 4.000 | bench `test=workload` |
| issue to last operand | at most 12 cycles | 10 | bench `test=latency` |
| setup at SS, bank partition | 1.25 ns | +66.6 ps | `signoff run signoff/prf_bank.toml`, release run |
| setup at SS, rename partition | 1.25 ns | +19.2 ps | `signoff run signoff/prf_rename.toml`, release run |
| setup at SS, top | 1.25 ns | +11.4 ps in the final stage (release run); sign-off running | `flow/prf_top/final.tcl`, `signoff run signoff/prf_top.toml` |
| setup at SS, ECO bank | 1.25 ns | +49.1 ps | `signoff run signoff/prf_bank_eco.toml`, release run |
| hold at SS and FF | no violation | bank +10.9 ps, rename +11.6 ps, ECO +9.2 ps at FF (sign-off); top +0.3 ps at FF (final stage) | release run |
| clock skew, top registers | measured | 109.6 ps at SS, 69.1 ps at FF (final stage) | release run |
| flat timing | every target under the budgets | FAIL: setup -5.9 ps at SS, hold +0.2 ps at FF; with the ECO bank setup -8.0 ps, hold -1.7 ps; 40 partition budgets broken (release run) | `make flat`, `make flat-eco` |
| static IR drop | 3% per rail (2% top, 1% each partition) | bank 0.49%, rename 0.60%, ECO 0.48% (release run); top 1.35% on `11c273f`, fed at the bumps | sign-off runs |
| cells, bank (planned 14,500) | limit 29,000 | 14,338 at synthesis (sign-off count), 24,969 placed with hold buffers | release run |
| cells, rename (planned 26,500) | limit 53,000 | 26,371 at synthesis, 26,670 placed | release run |
| cells, top (planned 30,000) | limit 60,000 | 29,941 at synthesis with the scan stages (29,753 before); 52,065 in the final top (taps and fill not counted) | release run |
| outlines | bank 110.00 x 171.45, rename 239.98 x 43.47, top 483.84 x 322.65 um | as set, fixed in the flow's settings | floorplan check in CI |
| mutants caught | 26 of 30, 14 of 20 in control | bank 30 of 30 and 20 of 20, rename 30 of 30 and 20 of 20 (release run); top 30 of 30 and 19 of 20, ECO bank 30 of 30 and 20 of 20 | `signoff --only mutants` |
| SLVT share, utilization, channels, skew, scan flush | see the plan | last measured on `11c273f` (`runs/history-11c273f.md`) | `make checks` |

## State

Release 1.0 is under way and not signed off. Its run of `make signoff` began
from an empty build area at commit `9085359` and was restarted at `e682fe2`
after the top's placement stopped on a repeater that it could not legalize
beside the die's edge (`runs/2026-12-24-scan-stages-and-release.rst`). In
it the bank and the rename partition read SIGNOFF PASS (28 checks each) and
the ECO bank SIGNOFF PASS (29 checks, 99.7% unmoved), and all three pass
`signoff run --release`. The top is routed and streamed (setup +11.4 ps,
hold +0.3 ps in its final stage). Its sign-off run misses three items, which
stand in `signoff/pending`: hold -0.66 ps at FF on one endpoint (input port
`rr2_ready` to `u_return2.bank_ready`), port register skew 74.9 ps at SS
against 62.5 (the gated branches of `u_response`), and clock slew 63.5 ps
at TT against 60 on 5 clock pins. The top's verdict is SIGNOFF FAIL with 27
checks passed (DRC, LVS, drop and levels pass). `make checks` passes (scan
flush of every chain, reset, physical, clock trees). `make flat` misses
setup by 5.9 ps at SS on the clock-gating check behind `wb1_valid` (hold
+0.2 ps) and reports 40 partition budgets broken; `make flat-eco` misses
setup by 8.0 ps and hold by 1.7 ps at FF. All stand in `signoff/pending`. The
present commit is therefore not signed off.

Closed since `11c273f`:

- The written budgets now add up on every path across a partition edge
  from or to a top port. A plain register of the top stands at each end of
  every partition scan chain (`scan_in_stage`, `scan_out_stage`), reviewed
  as U1 to U6 in `doc/design_review.rst`. The flat report lists the top's
  side of every partition interface against the partition's budgets.
- The partitions' outlines are fixed numbers in their settings, held by the
  floorplan check, and the limits equal those of RTL freeze.
- Every surviving mutant has a killing test or a written reason
  (`doc/checks.rst`), the corrector's check-bit, single and multi-bit errors
  among them, seen at the read-return port.
- The 21 ps by which a partition's view read better than the partition:
  `write_timing_model` ignores the timing derates.
- Hand-off of every level (`make handoff`), with plain SDC and a check of the
  collected files against sign-off, and the pin order table.
- Flat timing and the hand-off read the clock gates' Liberty without the
  SE condition that left every gated register untimed in shift.

Open:

- The top's three sign-off misses (`signoff/pending`): a hold ECO on the
  routed top, and the late gated clock branches and the clock slew at TT,
  which need the tree stage or an ECO on the clock leaves.
- The release run: the top's sign-off, `make checks`, `make flat`,
  `make flat-eco`, `signoff run --release` on the top, `make handoff` and
  `make handoff-check`, and the partition budget table in the integration
  notes, which needs the release's flat run. The pending row `flat_timing_eco` stays until `make flat-eco`
  passes on a top with the scan stages.
- The partitions' views carry no OCV of the partition's internal paths, so
  a top built on them reads paths into the partitions 5% of the internal
  delay too well; flat timing judges them.
- The 28 ps between the bank and the ECO bank on `11c273f` stay unexplained,
  since those databases are gone. In the release build the two differ by
  1.3 ps on that path.
- The review's U3: the release reports between a bank and the rename
  partition have budgets that do not add up, and are timed flat.
- From before: the top's clock skew cause, cells beside taps under straps,
  duplicated session openings in the top's ECO scripts, no clock gates in
  the rename partition, the latency bound T2, and unknown status flags after
  reset (`runs/history-11c273f.md`).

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

`make signoff` rebuilds every level to GDS from a clean checkout, runs the
`signoff` command at every level, builds and signs off the scrub-on-read ECO,
and then runs the project's own checks (`make checks`) and flat timing
(`make flat`, `make flat-eco`). The partitions' sign-off and the ECO run
beside the top's build. It takes hours and runs outside CI. `make handoff`
builds and collects the views of every level into `build/handoff/`, and
`make handoff-check` compares the collected files with sign-off's figures.
Other targets: `make partitions-gds`, `make partition-views`,
`make top-partition-views`, `make top-groute TOP_PARTITION_VIEWS=1`,
`make checks-failure`, `make flat-failure`, `make handoff-failure`,
`make top-bumps` (the top's bump feed points for sign-off), `make eco-source`
and `make eco-function` (the ECO's patched copy and its function checks).
`python3 scripts/stage_times.py build` lists the wall time of every stage
in a build area.
