The top's sign-off misses mended in the final stage
===================================================

The release run's top (commit ``e682fe2``, ``runs/2026-12-24-scan-stages-and-release.rst``)
missed three sign-off items, and flat timing missed two. Each was traced on
sign-off's own parasitics and constraints (reports of
``build/signoff/prf_top/timing/``, read in OpenSTA sessions of one corner
each) before any change. The changes are in the top's final stage, which
was run again from the routed top of the ECO stage on the same build area
(``make top-gds TOP_PARTITION_VIEWS=1``, 12 threads, commits ``09cd673`` and
``ae69c20``); nothing before it changed. The partitions and the ECO bank
are those of the release run.

Causes
------

Port register skew, 74.9 ps at SS against 62.5 ps
  All 136 registers more than 45 ps later than the mean were in
  ``u_response``, behind its four clock gates (``u_head_gate``,
  ``u_skid_gate``, the entry gates of stores 4 and 5). Each gate was an
  ``ICGx1`` in RVT fed with 56 ps of slew from a leaf of fanout 20, and took
  69.4 ps. 34 of them are on paths to the output ports ``iss_rsp_*``. A
  what-if on sign-off's session at SS (the gates swapped to SLVT, then also
  their branch buffers) gave 52.9 ps, then 45.5 ps, with no register over.

Clock slew at TT, 63.5 ps against 60 ps on 5 pins
  Two leaf nets drove registers 52 to 58 um from their buffer
  (``clknet_2_2__leaf_u_return0.skid_clock_clone_5``, and two leaves of
  ``u_writeback.gen_bank[2]``'s gate). The slew at the buffer was 17 ps;
  the rest was wire. Sign-off judges clock slew at TT only, and the flow
  loads SS and FF; on those pins TT read 0.92 to 0.93 of SS (68.4 ps at SS
  for 63.4 ps at TT).

Hold -0.66 ps at FF from ``rr2_ready`` to ``u_return2.bank_ready``
  The patch gave the path 15 ps of hold margin with buffers on the port's
  shared net, which also feeds the enable of ``u_return2``'s clock gates.
  The swap pass after the patch's route then sped every cell of that net
  up for the gates' setup (``vt_swaps_patch.tsv``: ``hold17608`` and
  ``hold18860`` RVT to SLVT, ``input64`` and ``wire10713`` LVT to SLVT).
  Its hold floor was meant to stop that at 10 ps, but
  ``flow/common/vt_swap.tcl`` writes its floors and target in seconds
  (``10e-12``) while the session's times, and the slacks that
  ``get_property`` gives, are in ps: every floor was all but zero. The
  bank_ready input has 458.7 ps of setup slack at SS.

Flat setup -5.9 ps (``wb1_valid`` to a clock-gate enable) and flat-eco hold -1.7 ps (``scan_out_stage[24]`` to ``scan_out[24]``)
  Flat timing counts the port budgets from the mean clock arrival of every
  register, the partitions' included. Its reference lies later than the
  top's own mean (631.7 ps against 575.9 ps at SS), so input paths read
  about 16 ps less setup at SS than in the top's sign-off (+10.6 ps there on
  the same path) and output paths about 21 ps less hold at FF (+19.2 ps
  there). The ``wb1_valid`` path also carries three hold buffers on the
  port's shared net.

Changes
-------

``flow/prf_top/patch_margins.tcl``, called from ``patch.tcl``:

- the clock gates behind which port registers arrive more than 50 ps after
  the mean at SS, and the clock buffers between each gate and those
  registers, go to SLVT (no wire changes);
- a clock net with a sink over 60 ps of slew at SS is split by location
  (groups within 30 um), and each group more than 20 um from the driver
  gets a copy of the driver at its centre, fed from the driver's input;
- input-port hold endpoints under 12 ps at FF, with 100 ps of setup to
  give, get one to three BUFx2 (about 8 ps each at FF) at their own input
  pin, so that a later change of the port's shared net leaves them their
  margin;
- output ports under 30 ps of hold at FF, with 100 ps of setup to give, get
  one to three BUFx2 ahead of their output buffer.

``flow/prf_top/swap.tcl``: the top passes the swap floors in ps (hold 10,
setup 30, target 2), and the swaps judge clock-gate enables reached from
input ports against 25 ps of extra setup uncertainty.

The patch found 136 late registers and swapped 24 clock cells (worst port
register from +74.9 to +45.5 ps at SS in its own reading), split 4 groups
off 3 leaf nets, and added 204 hold buffers at 141 input endpoints and 49
output ports (``scan_out[24]`` to ``[39]``, ``rr1_data`` and a few
``rr2_data`` and ``rr3_data`` bits); 785 nets were routed again, with no
DRC marker after the route. The first attempt stopped in the patch
(an OpenSTA assertion when a setup slack was asked for while hold path
ends were still held) and was fixed in ``ae69c20``.

Final stage (flow figures, extracted)
-------------------------------------

=============================  ============  ============
figure                         ``e682fe2``   ``ae69c20``
=============================  ============  ============
setup at SS, scan_en low       +11.4 ps      +19.2 ps
hold at FF                     +0.3 ps       +3.7 ps
register skew at SS            109.6 ps      79.9 ps
register skew at FF            69.1 ps       69.2 ps
=============================  ============  ============

Sign-off and flat timing
------------------------

The final stage took 40 minutes (swap 3.5, patch 3.5, patch route 27.6,
swaps 2.4, final 2.6) and ends with 52,129 cells (8,777 um2), against
52,065 before.

``make flat`` and ``make flat-eco`` ran on the new top with the release
run's partitions and ECO bank (4 threads each, beside the top's sign-off):

==========================  ==============================  ==================
figure                      ``e682fe2``                     ``ae69c20``
==========================  ==============================  ==================
flat, setup at SS           -5.9 ps (FAIL)                  +8.4 ps
flat, hold at FF            +0.2 ps                         +3.7 ps
flat-eco, setup at SS       -8.0 ps (FAIL)                  +6.6 ps
flat-eco, hold at FF        -1.7 ps (FAIL)                  +0.6 ps
verdict                     FAIL, FAIL                      FLAT TIMING PASS, twice
partition budgets broken    40 (flat), 40 (flat-eco)        38 (flat), 40 (flat-eco)
==========================  ==============================  ==================

Shift reads the same hold at FF as ``func``. The broken budgets are
reported beside the verdict, not in it; the tables of ``doc/integration.rst``
give each interface's figures from the flat run. Most are hold at FF on the
banks' ``inj``, ``req`` and ``wr`` inputs (the top delivers up to 20.5 ps
before the partition's 0 ps minimum, flat timing meets them inside the
bank), the banks' ``req_ready`` outputs at SS, and the partitions' scan
outputs, whose hold budgets the scan stages do not need.

The hold of 0.6 ps at FF with the ECO bank is thin: it is on the bank's
paths as flat timing reads them, and it is a pass, not a margin.

Open
----

- ``flow/common/vt_swap.tcl`` keeps its floors in seconds for the
  partitions, whose swaps therefore also ran with floors of about zero.
  Both partitions pass sign-off as built; the file is to be corrected with
  the partitions' next rebuild, which reruns their sign-off.

Sign-off of the top
-------------------

``signoff run signoff/prf_top.toml -j 8 --record`` on the release checkout
at ``3284450`` (the top's final stage of ``ae69c20``; ``signoff/pending``
without the top's rows) read **SIGNOFF PASS, 28 passed** (lock, frozen,
antenna, rebuilt, faults and record not applicable) in 55 minutes, DRC 54
of them (91 in the release run, at -j 4).

===============================  ================================  ================================
item                             ``e682fe2`` (release run)         ``ae69c20``
===============================  ================================  ================================
setup, func, SS                  +10.6 ps                          +19.2 ps
hold, func and shift, FF         -0.66 ps (FAIL)                   +3.7 ps
output hold, FF                  +19.2 ps                          +30.1 ps
port register skew, SS           74.9 ps, 34 over (FAIL)           45.5 ps, 0 over
port register skew, TT and FF    53.1 ps, 42.7 ps                  43.1 ps, 42.8 ps
clock slew, TT                   63.5 ps, 5 pins over (FAIL)       51.0 ps, 0 over
static drop, VDD and VSS         1.35%, 1.12%                      1.35%, 1.12%
mutants                          30 of 30, 19 of 20                30 of 30, 19 of 20
power at TT (workload)           282.7 mW                          283.2 mW
===============================  ================================  ================================

The worst setup path is now a register-to-gate-enable path inside
``u_writeback`` (``gen_port[1].preg[8]`` to a clone of
``gen_bank[0]``'s write gate), and the worst hold path is
``gen_port[1].data[128]`` to ``gen_bank[2].data[128]``. The figures went
to ``runs/signoff.csv`` (``--record``).

Project checks and hand-off on the same build area
--------------------------------------------------

- ``make checks`` passed on the top of ``ae69c20`` (scan flush of every
  chain, reset, physical and clock-tree checks; ``CLOCK TREE CHECK PASS``).
- ``make handoff-collect`` collected every view of the four levels (rc 0),
  the top's views written again from its new final database.
- ``flow/handoff/compare.py`` (the per-level step of ``make handoff-check``)
  passed on the ECO bank (largest difference from sign-off 0.21 ps), the
  bank (0.14 ps), the rename partition (0.49 ps) and, after its sign-off,
  the top (0.75 ps, setup at TT in func), 12 figures each.
