# State of the design at commit 11c273f

The README's account of the design as it stood at commit `109aad4`, before
the scan stages at the partition edges (`9085359`) and the release run. The
figures are those of the builds named in each line, made in a build area
that no longer exists.

## Status

Every level has
a GDS and a whole sign-off run that reads SIGNOFF PASS. The bank partition is signed off (SIGNOFF PASS,
figures recorded on `255fa31` and equal in every rebuild since). The rename
partition is signed off (SIGNOFF PASS, recorded on commit `bb6898a`, after
its final stage swapped six drivers to faster flavors). The scrub-on-read
ECO is signed off (SIGNOFF PASS, recorded on `3416636`). The top is signed off (SIGNOFF PASS, 29 checks passed, recorded on commit
`11c273f`, and on `7242b1c` before it): rebuilt on `e8ab1b3` with its cells
kept out from under the grid's M7 straps, and its final stage run again on
`7242b1c` and `11c273f` (which also repeats the nets of partition inputs
over 280 ps of slew), which
patches the routed top (three cells on the last net over the slew limit, and
15 ps more hold margin into the partitions and from input ports, where the
top reads hold up to 8.5 ps better than flat timing). Flat timing passes
(setup +9.1 ps, hold +0.3 ps). With the scrub-on-read bank in all four
placements, flat timing misses setup by 19.0 ps on one scan input path,
which stands in `signoff/pending` (`runs/2026-12-23-top-patch.rst`).
The RTL is frozen at commit `81752ab`: later RTL changes need a reason from
a report, a review or a failing test.

## Targets and results

Bank figures come from commit `5d88bce`, the rename partition's from
`bb6898a` (the build of `5d88bce` with its final stage run again), the
ECO's from `3416636`, and the top's and flat figures from `11c273f` (the
top rebuilt from its global placement on `e8ab1b3` and its final stage run
again on `11c273f`, on the partitions' builds; sign-off runs in
`runs/signoff.csv` and `runs/runs.csv`, the rest in
`runs/2026-12-23-top-patch.rst`,
`runs/2026-12-23-top-strap-blockages.rst`,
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
| setup at SS, top | 1.25 ns | +16.9 ps in sign-off (commit `11c273f`); +9.1 ps in flat timing | `signoff run signoff/prf_top.toml`, `make flat` |
| hold at SS and FF | no violation | bank +11.2 ps, rename +10.8 ps, ECO +10.8 ps, top +0.27 ps at FF in sign-off (`11c273f`); flat timing +0.3 ps (func) and +9.1 ps (shift) at FF | sign-off runs, `make flat` |
| SLVT share | at most 28% | bank 12.7%, rename 6.4%, top 10.3%, whole design 11.1% (top of `11c273f`) | `make check-physical` |
| utilization | bank 54%, rename 52% | 54.6%, 51.3% placed (58.7%, 52.8% routed, with hold buffers) | `make check-physical` |
| plain channels | at most 12 um | 10.96 um between banks, 10.53 um to the rename stripe (top of `11c273f`) | `make check-physical` |
| outline | about 1.5:1, long side north | 483.84 x 322.65 um (1.50) | `make check-physical` |
| cells, bank (estimate 19,000) | limit 38,000 | 14,338 at synthesis (sign-off count), 24,978 routed (about 8,000 hold buffers) | `runs/runs.csv` |
| cells, rename (estimate 20,000) | limit 40,000 | 26,371 at synthesis (sign-off count), 26,682 routed | `runs/runs.csv` |
| cells, top (estimate 15,000) | limit 30,000 | 29,753 at synthesis (sign-off count), 52,069 routed on `11c273f` (taps and fill not counted) | `runs/2026-12-23-top-patch.rst` |
| static IR drop | 3% per rail (2% top, 1% each partition) | bank 0.49% (worst rail); rename 0.60%; top 1.35% VDD, 1.12% VSS (`e8ab1b3`), 1.35% on the worst rail (`11c273f`), fed at the bumps, 282.7 mW | sign-off runs |
| mutants caught | 26 of 30, 14 of 20 in control | top 29/30, 19/20; bank 26/30, 19/20; rename 30/30, 20/20 | `signoff --only mutants` |
| coverage | 90% of lines and branches | top 100% and 99.7%, bank 100% and 100%, rename 100% and 99.4% | `signoff --only coverage` |
| scan chains flush | every chain | bank 8 of 8, rename 8 of 8; all 56 through the top's final netlist (commit `11c273f`) | `make check-scan` |
| clock tree, whole design | every clock pin reached; skew measured | 27,517 of 27,517 reached; flop skew 192.6 ps at SS, 123.9 ps at FF (commit `11c273f`) | `make -f flow/checks.mk check-clocks-flat-SS check-clocks-flat-FF` |
| no unknown handshake output after reset | none | none | `make check-xprop` |
| flat timing | every target under the budgets | PASS (commit `11c273f`): setup +9.1 ps, hold +0.3 ps (func) and +9.1 ps (shift) at FF; with the ECO bank FAIL, setup -19.0 ps in func at SS (`scan_in[13]` into `u_bank1`) | `make flat`, `make flat-eco` |

## Closed and open

Closed in this state: the specification (`doc/interface.rst`, `doc/plan.rst`),
the review table (`doc/design_review.rst`), the RTL of every level at full
size and its freeze, the testbench and reference model with every run
passing, mutants and coverage over their bars at every level, both partitions
routed with GDS and timing views (the rename partition's grid and static
drop now pass), the top's whole sign-off (SIGNOFF PASS, commit `11c273f`), flat timing
(`make flat`, commit `11c273f`), the project's own checks with their failure
demonstrations (`doc/checks.rst`), flat timing and hand-off collection
scripts (`make flat`, `make handoff`), `make signoff`, and CI with coverage.

Open (the sign-off and flat-timing misses stand with their figures in `signoff/pending`):

- Flat timing with the scrub-on-read bank in all four placements (`make
  flat-eco`): setup -19.0 ps in func at SS from `scan_in[13]` into the
  first flop of a `u_bank1` scan chain (+9.1 ps on the same endpoint with
  the signed-off bank; where the 28 ps come from was not looked into). The
  top was built against the signed-off bank's views, not the ECO bank's,
  and its own timing reads that path 52 ps better than flat timing (+61.5
  ps), so a setup margin of 40 ps into the partitions repaired nothing
  (`signoff/pending`, `runs/2026-12-23-top-patch.rst`).
- The partitions' timing views (`flow/common/views.tcl`,
  `write_timing_model`) have scalar setup and hold constraints and no
  slew limit on their inputs. The top therefore reads a partition input
  driven with a slow slew too well: `scan_in[5]` of `u_bank1` 52 ps better
  on setup than flat timing, about 30 ps of it from the slew; the other
  21 ps were not explained. 344 of the 2,390 partition inputs have over
  100 ps of slew at SS (scratch count, `runs/2026-12-23-top-patch.rst`).
- The top's clock tree after the strap blockages: flop skew 182.6 ps at SS
  on the final (154.3 ps after the tree, against 107.5 ps before the
  blockages); the global-route stage read -50.8 ps of setup before the ECO
  and final stages closed it. The latest registers (up to 767.6 ps against
  a mean of 588.0 ps) are on gated branches of `u_response` placed in the
  channels between `u_bank1` and `u_bank2` and north of the rename
  partition; why the blockages made them later was not established.
- The top's route stage stops the router after iteration 6
  (`flow/prf_top/route.tcl`), since the ECO stage routes the whole top
  again; a top whose route still has markers then is never passed through
  the ECO stage unrouted.
- The strap blockages cut out whole rows of a strap's column where a tap
  stands, so cells can still stand under a strap beside a tap: 345 of the
  final top's cells do (about 11,000 before the blockages); the route has
  no marker.
- The top's final stage routes the whole top again after its patch: the
  router, given the routed database and the new guides of the changed
  nets only, reroutes every tile in its first pass (24.5 min). The swaps
  that follow found nothing to do on the top of `11c273f`, but a reroute
  can again take a weak driver over the slew limit.
- The session openings of the top's ECO and patch scripts and their
  changed-net loops repeat one another (`eco.tcl`, `patch.tcl`,
  `flow/eco/repair.tcl`); `flow/prf_top/extracted.tcl` serves the swap,
  patch and final sessions only, since changing `eco.tcl` reruns the ECO
  stage.
- The scrub-on-read ECO (`doc/eco.rst`, `make eco-gds`) on the bank of
  `5d88bce` is signed off: its sign-off run (`signoff run
  signoff/prf_bank_eco.toml -j 4 --record`, commit `3416636`) gives
  SIGNOFF PASS with 29 checks passed (setup +66.8 ps, hold +10.8 ps, port skew 45.8 ps, 679 cells added, 76
  removed, 99.7% unmoved). Two stage changes did it: a repair stage on
  extracted parasitics after the route stage, and the clock nets keeping
  the signed-off tree's wires (routed again, one port register came 20 ps
  later and the port skew read 63.0 ps against 62.5). Flat timing with the
  ECO bank misses setup (first item).
- The rename partition has no clock gates on its wide registers.
- The operand latency bound holds for traffic with at most one access per
  bank per cycle counted at the bank. A burst of writebacks into a bank that
  is also being read can delay its reads past 12 cycles (review finding T2,
  listed in the plan's Deviations).
- The issue response's status and the read returns' error flags are unknown
  after reset until the first transfer (their valids are low).

