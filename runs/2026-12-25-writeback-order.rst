Writebacks in port order, and the delivered top with the scrub-on-read bank
===========================================================================

Three faults were mended together and laid out once: reads of a bank
starved behind a stream of writebacks, the top was built, streamed and
signed off with the bank from before the scrub-on-read change, and the
project's own checks and CI never judged the scrub-on-read bank.

Reads starved behind writebacks
-------------------------------

A writeback reached its bank three to four edges before a read issued at the
same edge, since a read spends four edges in the issue register and the
rename partition. Writebacks that followed reads of one bank at the ports
therefore overtook them. A full write buffer drains at the edge at which a
write arrives and takes that write, so it stayed full while one write
arrived a cycle, and the read pipeline starts no read while the buffer is
full. The new bench test (``+test=burst``, ``doc/checks.rst``) on the RTL of
``49b2626``, with every access of a bank one cycle apart at the ports:

.. list-table::
   :header-rows: 1

   * - write-buffer depth
     - reads A, B, C of bank 2 at edges 0 to 2, twelve writebacks at 3 to 14
     - largest latency, bursts of up to 60 writebacks
     - largest latency, random conflict-free traffic
   * - 3
     - 10, 10, 20 edges
     - 68
     - 33
   * - 2
     - 10, 21, 21 edges
     - 69
     - 41

The first failure at depth 3::

    BENCH FAIL bench @485: burst: item 387 source 0 (warp 0 r10, bank 2 row 2) returned after 20 edges, above 12

Each writeback port now has a delay line of three registers ahead of its
port register (``rtl/prf_top_writeback.sv``). The line moves with the port
register, so a port that loses a collision stops its line, and the ready's
lookahead reads the line's last stage instead of the pins. The INJECT pulse
to the banks passes three registers too, so it meets the same writebacks.
Every bank then sees its reads and writes in port order, and conflict-free
traffic never fills a write buffer. Holding a writeback by its ready while an
older read of its bank waits was considered and not taken: the top learns a
read's bank only when it leaves the rename partition, so the hold needs an
age count for every waiting write, a read that is younger than a held write
would have to be held as well to keep the read-after-write rule, and the
ready's lookahead would depend on the rename partition's outputs.

With the delay line every operand of ``burst`` and ``latency`` comes back
after 10 edges at depths 3 and 2, in the frozen sources and in the ECO's
patched copy (``make bench-wb2``, sign-off's bench of ``prf_top`` and of
``prf_bank_eco``); every other bench run prints what it printed before. The
top synthesizes to 36,527 cells with 13,240 flops (29,936 before), within
its limit of 60,000.

The delivered top
-----------------

The top is now built on the scrub-on-read bank's views in all four
placements: the ECO flow writes the bank's abstract and its Liberty at SS,
TT and FF (``make eco-views``), ``top-partition-views`` copies them with the
ECO's GDS, and ``signoff/prf_top.toml`` gives sign-off the same views and
the ECO's report. The top's design description lists the ECO's patched copy,
so its bench runs on the delivered design. The hand-off leaves the bank from
before the change out. ``make checks`` runs the scan shift, SLVT,
utilization and clock-tree checks on the ECO bank's database and the
four-state check on the patched sources. ``make ci`` adds the ECO's function
checks, its synthesis and early sign-off, and ``make bench-wb2`` on both
sources.

The ECO keeps the bank's outline, pins and abstract, so the top is placed and
routed on the bank's views and need not wait for the ECO until its GDS
stage, which first checks that the ECO bank's abstract equals the bank's
(``make top-partition-gds``). Sign-off times the top with the ECO bank's
views, as flat timing (``make flat-eco``) does with its netlist and
parasitics.

CI
--

From a fresh clone of ``3e904f3`` with an empty HOME, ``.ci/run`` passed in
50 min 17 s, at ``nice 10`` beside the partitions' layout runs. In it the
top's mutant check on the patched sources caught 30 of 30 and 18 of 20 in
control::

    note: survivor 97 (control): build/eco/src/rtl/prf_bank_write_buffer.sv:156: '!(|entry_valid_next)' inverted, in the logic of u_bank2.u_write_buffer.capture
    note: survivor 98 (control): build/eco/src/rtl/prf_rename_map_write.sv:52: the value after 'write_enable[macro] = 1'b1;' stuck at 1, in the logic of u_rename.g_map[11].u_map_ram.write_ena

A fresh clone of ``04f736a``, with ``scrub_own_row``, passed ``.ci/run`` in
44 min 40 s, also at ``nice 10`` beside the layout runs.

Survivor 98 is the equivalent one of ``doc/checks.rst``. Survivor 97 lived
because, with the capture inverted, a scrub writes back whatever row the
buffer's input register last held, and in banks 0 and 2 the scrub test only
ever read the row that it had just written. The scrub test now also reads a
corrected row right after a write to another row of its bank, in every bank
(``scrub_own_row``, ``doc/checks.rst``). With it the top's mutant run
(``signoff run --only lock,design,bench,mutants`` on the patched copy, 14 min
40 s at ``-j 2``) caught 30 of 30 and 19 of 20, survivor 98 alone left, and
the mutant was caught in every bank in scratch builds.

Layout
------

The machine's build area was empty at the start, so every level was built
again (``make signoff SIGNOFF_FLAGS=--record`` at ``3e904f3`` from 05:22,
the partitions at their pinned 4 and 8 threads). The partitions' stage
inputs are the same by content as in the 2026-12-24 release run, but this
machine ran them about twice as slowly, partly beside the function runs and
CI (bank 163.6 min against 78.6, rename 101.8 against 52.8; route and repair
took most of it).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS
     - hold FF
     - port skew
     - IR drop
     - placed cells
   * - ``prf_bank``
     - SIGNOFF PASS (28)
     - +100.1 ps (+96.2 before)
     - +10.7 ps
     - 46.4 ps
     - 0.47%
     - 24,793
   * - ``prf_rename``
     - SIGNOFF PASS (28)
     - +12.3 ps (+19.2 before)
     - +10.8 ps
     - 27.0 ps
     - 0.60%
     - 26,671

The rename partition, which repeated its build exactly on the previous
machine, differs on this one: its setup moved by 6.9 ps with the same
inputs by content.

The top (36,527 cells at synthesis, 13,240 flops) was placed at 61%
utilization (44,959 cells). Its clock tree stage found 3,453 hold endpoints
and inserted 10,137 hold buffers (62,046 cells); following each hold buffer
chain to its load, 2,947 end on the writeback path's registers, most of them
on the delay line's register-to-register paths, whose stages lie under
different clones of their clock gates. Global route had no overflow, and
before repair read::

    slow, scan_en low: setup WNS -502.8 ps, TNS -46024 ps, hold WNS -66.8 ps
    fast, scan_en low: setup WNS 82.3 ps, TNS 0 ps, hold WNS -84.5 ps

After the design repair the setup repair began at -373.2 ps
(``u_issue.iss_ready``), and its first incremental reroute stopped::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (427, 139) usage=65535 limit=3400

The design repair's reroute once stopped the same way while its buffers
stood inside the partitions, which is why it runs in a session of its own.
With the setup repair at global route reduced to sizing and swaps
(``768dcc8``, started at 09:41) the same first reroute stopped again, on the
same figures before repair::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (442, 16) usage=65535 limit=3300

So the wrap does not come from new buffers. Global route now repairs only
the design rules, and timing is repaired in the routed ECO stage, on
extracted wires and outside an incremental route (``ad2bd44``). The top was
started again from global route at 10:57.

The ECO bank's route stage routed clean (0 violations, 71.9 min). Its repair
stage added 36 hold buffers and 2 repeaters, changed 75 nets and unrouted
every signal net but the clock nets whose pins were unchanged. The full
detailed route's first pass then ended with 55,680 violations and stopped::

    [ERROR DRT-0206] checkConnectivity error.
    Error: repair.tcl, 91 DRT-0206

on ``clknet_2_2_0_u_read_pipeline.catch_clock``, a clock net that had kept
its wires. On that error the stage now clears every clock net's wires and
routes once more (``bffb245``); it was started again from the repair stage
at 10:14.

The bank's and the rename partition's figures above are in
``runs/signoff.csv`` (committed with ``768dcc8``). The ECO's sign-off, which
follows its repair stage, will run on the sources of ``bffb245``; the scrub
test's ``scrub_own_row`` came later, in the landing's bench patch.

Not run in this session on the present design: the top past global route,
its sign-off, the ECO's sign-off, ``make checks``, ``make flat``, ``make
flat-eco`` and the hand-off.

On the second run of the ECO's repair stage (from 10:14) the first full
route stopped on DRT-0206 again, 457 clock nets then lost their wires, and
the second route's first pass stood at 66,926 violations at 80% at 11:40,
against 5,646 after the bank's own first pass. A first pass this far off
points at the nets' guides after the incremental global route rather than at
one broken net; the stage is open.

The top's third global route (design repair only, ``ad2bd44``) ended at
11:48 with no overflow and::

    slow, scan_en low: setup WNS -373.2 ps, TNS -25560 ps, hold WNS -59.9 ps
    fast, scan_en low: setup WNS 127.9 ps, TNS 0 ps, hold WNS -82.0 ps

The worst path runs from ``u_issue.in_src_valid[1]`` to ``u_issue.iss_ready``,
and the leaf buffers of the south clock tap (``clock_tap_south_net_regs``)
read up to 651 ps of slew against the limit of 320 ps. Both are for the
routed ECO stage to repair, or for the tree and placement stages if it cannot.
Detailed route started at 11:48.
