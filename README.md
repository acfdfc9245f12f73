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

The release run's final top (`runs/2026-12-24-release-1.0.rst`), power grid
left out, drawn by `flow/prf_top/picture.tcl` as `make top-image` draws it:
the four banks in a row, the rename partition below them, the top's logic in
the north strip and round the rename partition.

## Release state

Release 1.0 is not declared yet. Its release run, `make signoff` from an
empty build area with pinned thread counts, started at commit `1e15633` and
was resumed at `86d0aef` after two recipe fixes that change no stage input
(`runs/2026-12-24-release-1.0.rst`). In it the bank, the rename partition
and the ECO bank read SIGNOFF PASS with the release bars
(`signoff run --release`: nothing open, figures within 2% of
`runs/signoff.csv`); the bank's first release run failed on the record
alone (its setup moved by 33 ps), so its figures were recorded by a plain
run and committed at `f9e398d`, and its release run then passed. The top
was built to its final stage and GDS in the same run (the flow reads setup
+27.6 ps at SS and hold +5.2 ps at FF). `make flat` and `make flat-eco`
read FLAT TIMING PASS, and `make checks` passed. The top's release
sign-off (its timing, power, mutants and other checks had passed; DRC was
running) and the hand-off collection and comparison were still running
when this was landed, and they are the next work. `signoff/pending` is empty.

## Targets and results

Partition, ECO and flat-timing figures come from the release run
(sign-off with `--release` at `86d0aef` and `f9e398d`). The top's sign-off
figures come from the previous release build area (top final stage of
`ae69c20`, signed off at `3284450`; `runs/history-40ed73a.md`) and are
marked so. Every timing and power figure rests on the SRAMs' typical-only
views, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| renames per cycle | at least 0.99 | 1.000 | bench `test=workload`, sign-off of every level |
| bank accesses per cycle | at least 3.96 | 4.000 | bench `test=workload` |
| issue to last operand | at most 12 cycles | 10, also under writeback bursts at write-buffer depths 3 and 2 | bench `test=latency`, `test=burst`, `make bench-wb2` |
| setup at SS, bank partition | 1.25 ns | +96.2 ps | release run |
| setup at SS, rename partition | 1.25 ns | +19.2 ps | release run |
| setup at SS, ECO bank | 1.25 ns | +87.5 ps | release run |
| setup at SS, top | 1.25 ns | +19.2 ps (previous build area) | `ae69c20`, sign-off at `3284450` |
| hold at FF | no violation | bank +10.1 ps, rename +11.6 ps, ECO bank +3.1 ps (release run); top +3.7 ps (previous build area) | sign-off |
| port register skew | 62.5 ps (5% of the period) | bank 46.4 ps, rename 25.8 ps, ECO bank 45.5 ps (release run); top 45.5 ps (previous build area) | sign-off |
| flat timing | every target under the budgets | PASS (release run): setup +19.3 ps at SS, hold +5.2 ps at FF; with the ECO bank +19.0 ps and +4.8 ps; 40 and 42 partition budgets broken (open, below) | `make flat`, `make flat-eco` |
| static IR drop | 3% per rail (2% top, 1% each partition) | bank 0.49%, rename 0.60%, ECO bank 0.48% (release run); top 1.35% (previous build area) | sign-off |
| cells, bank (planned 14,500) | limit 29,000 | 14,338 at synthesis, 24,791 placed | release run |
| cells, rename (planned 26,500) | limit 53,000 | 26,371 at synthesis, 26,670 placed | release run |
| cells, top (planned 30,000) | limit 60,000 | 29,936 at synthesis (previous build area) | sign-off |
| ECO bank unmoved share | the ECO's own target | 99.7%: 681 cells added, 76 removed, 9 resized, 2 moved | release run |
| mutants caught | 26 of 30, 14 of 20 in control | at release: bank and ECO bank 27 of 30 (the corrector's three, reachable only by the backdoor run, which a release does not count; `doc/checks.rst`) and 20 of 20; rename 30 of 30 and 20 of 20 | release run |
| outlines | bank 110.00 x 171.45, rename 239.98 x 43.47, top 483.84 x 322.65 um | as set, fixed in the flow's settings | floorplan check in CI |

Open:

- The top's release sign-off and the hand-off
  collection and comparison of the release run (to be run again on the
  same build area at the same commit), then the README for 1.0 with the
  release run's figures only.
- 40 partition budgets (42 with the ECO bank) are broken by the top in the
  release run's flat timing, though flat timing passes. The top is
  built and timed against the partitions' timing views, which give the
  partitions' real delays rather than their budgets, so it takes what the
  partitions leave over: the banks' `req_ready` reaches the top's request
  queues through about 850 ps of top wires and logic, against a bank budget that
  lets it arrive 515 ps after the clock (-133 to -239 ps at SS), and so do
  the rename partition's `req_bank` and `rsp_valid` outputs (-211, -150 ps);
  the top delivers the banks' `wr_data`, `inj`, `req` and `scan_in` inputs before the
  0 ps minimum (up to -23 ps at FF), and the reset late (-77 to -93 ps at
  SS), and takes the partitions' scan and read-return outputs later than
  their hold budgets allow (up to -49 ps). A partition rebuilt just to its budgets
  could then fail flat timing. The fix is budgets that the built levels
  meet on both sides, with the partitions signed off against them, or a
  top timed against its budgets; either means a new release run.
- Hold of the ECO bank alone is +3.1 ps at FF in the release run (flat
  timing with it: +4.8 ps).
- The partitions' views carry no OCV of their internal paths; flat timing
  judges those paths.
- The bank did not repeat its previous build exactly (first difference in
  the clock tree stage's detailed placement, with the same inputs by
  content); the release record gives the figures of both.
- The review's U3, and the older items of `runs/history-11c273f.md`.

The build history before this release run is in `runs/history-40ed73a.md`
and `runs/history-11c273f.md`, and in the run records of `runs/`.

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
The top is built on the views of the ECO bank, which stands in all four
placements, and the partitions' and the ECO's sign-off run beside the top's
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
