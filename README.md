# Cheonan-PRF

Cheonan-PRF is the renamed register file of one GPU shader sub-partition. 32
warps of 64 architectural registers share 1,024 physical registers of 16 lanes
by 32 bits, renamed one instruction a cycle and read from four banks of
single-ported SRAM with SEC-DED per lane. It is built in ASAP7 at 800 MHz at
the SS corner as a top level (`prf_top`) with one rename partition
(`prf_rename`, 16 `fakeregfile_32x46`) and four bank partitions (`prf_bank`,
five `fakeram_256x128` each).

![placed top level](doc/images/prf_top_placed.png)

**Status: trial netlist, not signed off.** Every level is synthesized and
placed on its floorplan at 1.25 ns. Both partitions are also scanned,
clock-tree built and routed with a GDS; the top is placed only.

## Targets and results

Figures come from the tree of commit `c2b5cf0`, through the runs named; each
run record gives its own commit. Placement figures are at SS with ideal
clocks, and every timing figure rests on the SRAMs' typical-only views, so
they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| renames per cycle | at least 0.99 | 1.000 | bench `test=workload` |
| bank accesses per cycle | at least 3.96 | 4.000 | bench `test=workload` |
| issue to last operand | at most 12 cycles | 10 | bench `test=latency` |
| setup at SS, bank partition | 1.25 ns | WNS +172.2 ps placed, +64.3 ps routed | `runs/2026-12-21-partitions-scan-cts-route.rst` |
| setup at SS, rename partition | 1.25 ns | WNS +181.9 ps placed, -88.1 ps routed | `runs/2026-12-21-partitions-scan-cts-route.rst` |
| setup at SS, top | 1.25 ns | WNS -3.3 ps, TNS -3.3 ps (placed, partitions as placed views) | `runs/2026-12-21-prf_top-placement.rst` |
| hold at SS and FF | no violation | routed partitions: only the scan-input paths miss, bank -44.8 ps, rename -36.1 ps; top not measured | `runs/2026-12-21-partitions-scan-cts-route.rst` |
| SLVT share | at most 28% | bank 18.9%, rename 6.3% (placed); top not measured | placement |
| utilization | bank 54%, rename 52% | 54.6%, 51.3% | placement |
| plain channels | at most 12 um | 10.96 um between banks, 10.26 um to the rename stripe | top floorplan |
| outline | about 1.5:1, long side north | 483.84 x 322.65 um (1.50) | top floorplan |
| cells, bank (estimate 19,000) | limit 38,000 | 14,344 at synthesis, 15,898 placed | `runs/2026-12-21-prf_bank-sizing.rst` |
| cells, rename (estimate 20,000) | limit 40,000 | 26,747 at first synthesis, 25,182 placed | `runs/runs.csv` |
| cells, top (estimate 15,000) | limit 30,000 | 29,758 at synthesis, 37,184 placed | `runs/2026-12-21-prf_top-placement.rst` |
| static IR drop | 3% per rail (2% top, 1% each partition) | not measured | |
| mutants caught | 26 of 30, 14 of 20 in control | top 30/30, 19/20; bank 27/29, 19/20; rename 30/30, 20/20 | `signoff --only mutants` |
| coverage | 90% of lines and branches | top 100% and 99.7%, bank 100% and 100%, rename 100% and 99.4% | `signoff --only coverage` |

The write-buffer depth `WB_DEPTH` is 3, which comes nearer the bank's
estimate than 2 (11,532 cells).

## Closed and open

Closed in this state: the specification (`doc/interface.rst`, `doc/plan.rst`),
the review table (`doc/design_review.rst`, findings R1 to R11, S1 to S4 and
T1 to T14), the RTL of every level at full size, the testbench and reference
model with every run passing, mutants and coverage over their bars at every
level, synthesis and placement of every level on its floorplan, and CI.

Open:

- The misses of the bank's first whole sign-off run and the rename
  partition's routed setup stand in `signoff/pending` with their figures and
  causes. The rename partition has not had a whole sign-off run.
- The top has no clock tree, routing or GDS yet, and three repeater nets
  still cross `u_bank2` at global route (overflow 3).
- The project's own checks that sign-off does not make (flat timing across
  the levels, the scan flush, the four-state simulation, the SLVT share, IR
  drop by level) are not written yet.
- The rename partition has no clock gates on its wide registers.
- The operand latency bound holds for traffic with at most one access per
  bank per cycle counted at the bank. A burst of writebacks into a bank that
  is also being read can delay its reads past 12 cycles (review finding T2,
  listed in the plan's Deviations).
- The RTL is not frozen.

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

It runs the lock, design, bench and mutant checks of every level, the bank
through global placement with its constraint, supply and macro checks, the
early sign-off of every level, and the floorplan check (`scripts/check_floorplan.py`)
with its failure demonstration. It takes about 35 minutes on this machine.

Other targets: `make partitions` (both partitions to placement),
`make partition-views` (their LEF and Liberty for the top), `make top-place`,
`make top-check`.
