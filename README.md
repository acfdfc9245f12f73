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

The picture shows the final top of the present design, drawn from the
build of `2af655f` by `flow/prf_top/picture.tcl` as
`make top-image TOP_PARTITION_VIEWS=1` draws it, power grid left out: the
four banks in a row, the rename partition below them, and the top's logic
in the north strip and round the rename partition.

## State

The design is not signed off, and release 1.0 is not declared.

- Function. Every bench test passes on the frozen and on the patched sources
  at `c348637` (Verilator bench, write-buffer depth 3). The top's writeback
  path arbitrates the two ports at their port registers and delays each
  granted writeback through a lane of three stages that never stops
  (`doc/plan.rst`, Writeback). Every bank therefore sees its reads and
  writes in port order. The `burst` test holds every operand to 10 edges
  under writeback bursts at write-buffer depths 3 and 2, and the
  `writeback` test checks reads right behind colliding writebacks and
  INJECT at every offset into colliding streams. A k-induction proof
  (`make -f flow/checks.mk check-lanes`, unbounded) shows that every
  writeback reaches its bank's write register four edges after its
  transfer, or five after a lost collision, that writes to one bank keep
  their order, and that no ready is low two cycles running.
- Delivered design. The top is streamed with the scrub-on-read bank in all
  four placements, and its sign-off configuration and design description
  are those of the delivered design. The ECO keeps the bank's abstract
  byte for byte, so the top is placed and routed on the bank's views beside
  the ECO's build. The bank before the change is not handed over.
  `make checks` judges the ECO bank's database and the patched sources, and
  `make ci` runs the ECO's function checks, its synthesis and early
  sign-off, and the bench at a write-buffer depth of 2 on the frozen and the
  patched sources.
- Partitions. The bank and the rename partition are signed off (SIGNOFF
  PASS at `3e904f3`), and so is the scrub-on-read ECO bank, in this build
  area (`runs/signoff.csv`). The lanes change only the top's RTL, so the
  partitions' layouts and their figures stand. The ECO's bench, coverage and
  mutant checks simulate the whole top, so its sign-off ran again at
  `d79d316`, on the lanes and the present bench: SIGNOFF PASS (29 passed),
  with every recorded figure as before. The scan shift
  of the ECO bank (3,700 flops, 8 chains) and of the rename partition and
  the four-state check on the patched sources pass at `2af655f`, and the
  clock-tree checks of both partitions at SS and FF pass in this build
  area.
- Top. The top is open. It is laid out from synthesis on the lanes
  (36,526 cells) at `2ab946c` (`runs/2026-12-25-writeback-lanes.rst`).
  Its detailed route ended with 9 markers. Its ECO stage read -148.0 ps of
  setup at SS (`scan_en` low) and -17.5 ps of hold at FF on the extracted
  wires and repaired them on its estimate, then took the wires off every
  net and routed the whole top again from a global route of all nets
  (`25e6558`), to no marker. That route read -267.0 ps at SS and -27.2 ps
  at FF as extracted, so the final stage's patch now repairs setup as well
  (`bbbd937`, `9379e2d`, `2af655f`). The final stage of `2af655f` routed
  to no marker and read +9.7 ps of setup at SS (`scan_en` low) and -0.7 ps
  of hold at FF in the flow's own extracted timing, with 4 clock pins over
  the 320 ps slew limit (the worst 367.1 ps at `clock_tap_gap3_pad_0/A`);
  63,908 cells. Its sign-off at `2af655f` (`signoff run --record`) found
  setup met (+6.1 ps at SS), LVS, routing, IR drop (1.35% VDD, 1.12% VSS)
  and every function check passing, and three misses: hold -0.66 ps at FF
  on one endpoint (`u_response.skid[2]`), 4 clock pins over the slew limit
  (worst 367.1 ps at `clock_tap_gap3_pad_0/A`) and port register skew of
  71.4 ps against 62.5 (SIGNOFF FAIL, 26 passed, DRC and levels among
  them; 289.6 mW). Flat timing (`make flat`, `make flat-eco`) reads +9.1 and
  +10.1 ps of setup at SS and -2.8 ps of hold at FF on two paths into
  `u_response.skid`. The hand-off views of every level match sign-off
  within 2 ps (`make handoff-check`, the top's within 0.6 ps). The scan
  shift through all 56 chains of the top and the physical check (outline, channels, SLVT 8.4% of the top's cells and
  11.4% of all levels, utilization) pass. All of these misses stand in
  `signoff/pending`, and a last ECO on the routed top is the next step.

## Targets and results

Figures of the bank and the rename partition come from this build's
sign-off runs at `3e904f3`, and the ECO bank's from its sign-off run at
`d79d316` (`runs/signoff.csv`). The top's come from its sign-off run and
flat timing on the final stage of `2af655f`, in this build area.
Every timing and power figure rests on the SRAMs' typical-only views, so
they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| renames per cycle | at least 0.99 | 1.000 | bench `test=workload`, sign-off of every level |
| bank accesses per cycle | at least 3.96 | 4.000 | bench `test=workload` |
| issue to last operand | at most 12 cycles | 10, also under writeback bursts at write-buffer depths 3 and 2 | bench `test=latency`, `test=burst`, `make bench-wb2` |
| setup at SS, bank partition | 1.25 ns | +100.1 ps | sign-off, this build |
| setup at SS, rename partition | 1.25 ns | +12.3 ps | sign-off, this build |
| setup at SS, ECO bank | 1.25 ns | +75.7 ps | sign-off, this build |
| setup at SS, top | 1.25 ns | +6.1 ps | top sign-off, `2af655f` |
| hold at FF | no violation | bank +10.7 ps, rename +10.8 ps, ECO bank +8.6 ps; top -0.66 ps on 1 endpoint (pending) | sign-off |
| port register skew | 62.5 ps (5% of the period) | bank 46.4 ps, rename 27.0 ps, ECO bank 45.5 ps; top 71.4 ps (pending) | sign-off |
| flat timing | every target under the budgets | setup +10.1 ps, hold -2.8 ps at FF (pending); 51 partition budgets broken | `make flat-eco`, `2af655f` |
| static IR drop | 3% per rail (2% top, 1% each partition) | bank 0.47%, rename 0.60%, ECO bank 0.46%; top 1.35% VDD, 1.12% VSS | sign-off |
| cells, bank (planned 14,500) | limit 29,000 | 14,338 at synthesis, 24,793 placed | sign-off, this build |
| cells, rename (planned 26,500) | limit 53,000 | 26,371 at synthesis, 26,671 placed | sign-off, this build |
| cells, top (planned 30,000) | limit 60,000 | 36,526 at synthesis, 63,908 placed | top synthesis and final stage of `2af655f`, this build |
| ECO bank unmoved share | the ECO's own target | 99.685% | sign-off, this build |
| mutants caught | 26 of 30, 14 of 20 in control | bank, rename and ECO bank 30 of 30 and 20 of 20 (this build); top on the patched sources 30 of 30 and 19 of 20 (its survivor is proved to change no output, `make -f flow/checks.mk check-survivors`) | sign-off; the top's from `make ci` at `cc1d11b` |
| outlines | bank 110.00 x 171.45, rename 239.98 x 43.47, top 483.84 x 322.65 um | as set, fixed in the flow's settings | floorplan check in CI |

Open:

- The present top's three sign-off misses and its flat hold miss (above,
  `signoff/pending`), all on the clock tree's skew or the clock wires of
  the final route, need a last ECO on the routed top. Then the top's
  sign-off again and a release run at one commit.
- The top's ECO stage now routes the whole top again after its repair, and
  that route lost 249 ps of the setup that the repair had reached on its
  estimate. The final stage's patch has to win it back.
- The hold repair at the top's clock tree inserts buffers on the writeback
  stages' register-to-register paths, whose stages sit under different
  clones of their clock gates: 8,697 hold buffers in all on the present
  top, 2,663 of them ending on the lanes and port registers.
- The present top's tree clocks the banks' write registers late: at SS its
  registers' insertion runs from 584.9 to 941.8 ps against a mean of
  648.2 ps (skew 357.6 ps, 99th percentile 746.4 ps), and the latest are the
  write registers of bank 1. This has not been looked into yet.
- The present top has not been judged against the partitions' budgets
  (`doc/integration.rst` lists the 42 that the release run's top broke,
  though its flat timing passed).
- The partitions' views carry no OCV of their internal paths; flat timing
  judges those paths.
- CI takes 48 minutes beside a layout run, against the 20 minutes aimed at.
- The review's U3, and the older items of `runs/history-11c273f.md`.

The build history is in the run records of `runs/`, with
`runs/history-40ed73a.md` and `runs/history-11c273f.md`.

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
the bench at a write-buffer depth of 2 (`make bench-wb2`),
the bank through global placement with its constraint, supply and macro
checks, the early sign-off of every level, and the floorplan check
(`scripts/check_floorplan.py`) with its failure demonstration. From a
fresh clone of commit `cc1d11b`, with an empty HOME, it passed in 47
minutes and 43 seconds, at low priority beside the top's layout run; the
aim is 20 minutes.

`make signoff` is the release run. From a clean checkout it rebuilds every
level to GDS, runs the `signoff` command at every level with the release
bars (`--release`: nothing may be open, and the main figures must lie
within 2% of `runs/signoff.csv`; `SIGNOFF_FLAGS=--record` gives plain runs
that renew the record), builds
and signs off the scrub-on-read ECO, runs the project's own checks
(`make checks`) and flat timing (`make flat`, `make flat-eco`) beside the
top's sign-off, and then collects the hand-off views (`make handoff-collect`)
and compares their timing with sign-off's figures (`make handoff-check`).
The top is placed and routed on the bank's views beside the ECO's build,
which keeps the bank's abstract, and streamed with the ECO bank in all four
placements; the partitions' and the ECO's sign-off run beside the top's
build. It takes hours and runs outside CI. `make handoff` builds and
collects the views of every level that is handed over into
`build/handoff/`, with the ECO bank in place of the bank before the change.
Other targets: `make partitions-gds`, `make partition-views`,
`make top-partition-views`, `make top-groute TOP_PARTITION_VIEWS=1`,
`make checks-failure`, `make flat-failure`, `make handoff-failure`,
`make top-bumps` (the top's bump feed points for sign-off), `make eco-source`
and `make eco-function` (the ECO's patched copy and its function checks),
`make bench-wb2` (the bench with two write-buffer entries in every bank).
`python3 scripts/stage_times.py build` lists the wall time of every stage
in a build area.
