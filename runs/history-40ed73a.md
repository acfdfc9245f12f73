# State of the design at commit 40ed73a

The README's account of the design as it stood at commit `40ed73a`, before
the release run of release 1.0 (`runs/2026-12-24-release-1.0.rst`). The
figures are those of the builds named in each line, made in a build area
(the previous release run's), not the release run's.

### Targets and results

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

### State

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
- `flow/common/vt_swap.tcl` writes its swap floors in seconds while the
  sessions' times are in ps, so the partitions' swaps ran with floors of
  about zero; the top passes them in ps. The file is to be corrected with
  the partitions' next rebuild.
- The partitions' views carry no OCV of their internal paths; flat timing
  judges those paths. Hold with the ECO bank in flat timing is +0.6 ps.
- 38 partition budgets (40 with the ECO bank) are broken by the top and
  met in flat timing; the tables in `doc/integration.rst` list them.
- The review's U3, the 28 ps between the bank and the ECO bank on
  `11c273f` (databases gone), and the older items of
  `runs/history-11c273f.md`.
