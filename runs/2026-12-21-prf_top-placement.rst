Placed timing of the top
========================

The top was placed legally in the one-row floorplan with the partitions'
abstracts and slow timing views (``make top-partition-views``), and timed at
SS with ``scan_en`` held low and ideal clocks. Setup failed by 177.5 ps, and
the 47 failing endpoints all started at the ``iss_rsp_ready`` input.

Cause
-----

``iss_rsp_ready`` arrives 680 ps after the clock, so 535 ps are left inside.
Its pin is at the centre of the north edge, but everything that it acted on
sat in the channel above ``u_rename``, about 260 um south, next to the
response store and the credit counters. Four repeaters took 320 to 340 ps of
that budget before the first gate. Behind them the pop chose the next head
through four gates (the head register, the read pointer, the count and the
store's clock gates), and the response credit for ``iss_ready`` through
eight. The logic was on a late port in the same cycle and far from its pin,
which is an RTL cause. None of the 20 worst paths was a placement problem.

.. code-block:: text

   before: 20 worst setup paths, scan_en low
    1  -177.5 iss_rsp_ready -> u_issue.iss_ready           depth 8  wire 320 ps (47%)  cells x 243-338 y 60-322
    2  -159.6 iss_rsp_ready -> u_response.iss_rsp_data[13] depth 4  wire 328 ps (50%)  cells x 243-284 y 62-322
   12  -119.4 iss_rsp_ready -> u_response.read_pointer[1]  depth 5  wire 314 ps (50%)  cells x 243-284 y 61-322

The other late inputs were reviewed in the same database and left as they
were. ``wb0_valid`` and ``wb1_valid`` reached the writeback readies with
223 ps to spare and ``wbN_preg`` with 262 ps. ``rr0_ready`` to ``rr3_ready``
reached the read-return clock-gate enables with 319 ps or more, because
those buffers sit in the north strip next to their pins.

Fix
---

The response FIFO is now split. The store stays beside ``u_rename``, and two
entries (a head that drives ``iss_rsp_*`` and a skid behind it) take the
responses from it, as the read-return buffers do. ``iss_rsp_ready`` acts on
these two entries only. Both of their clock gates open on early signals, and
within an open cycle the pin selects between loading and holding the head
through one multiplexer. The store sees a registered ready. A response that
finds the store empty and the ready high still goes straight to the head, so
the response comes at the same edge as before.

The credit count for ``iss_ready`` now takes the pop one edge after the
transfer, from a register, so a response is counted one cycle longer. The
FIFO therefore holds 8 responses (6 in the store and 2 at the head) in place
of 7, and a stream of packets still runs at one a cycle.

A first attempt kept the old FIFO and only computed its next state for both
values of the pin. The credit path closed, but the head registers were still
placed next to the store, and the run ended at -132.3 ps.

Two flow changes came with the rerun. Repair now runs a third time, and a
cell that repair puts into a partition is moved to one of the partition's
long sides, never to its ends. A repeater that was moved to the north edge of
a bank left the bank's whole height unbuffered, and the next repair put a new
one into the bank again, so the rounds did not converge. With the ends
allowed, the third round found 122 violations, added 29 buffers and moved
all 29 out again. With long sides only, it moved none, and the worst slew
violation fell from -351 ps to -36 ps.

The side is chosen for each cell on its own, so a few repeater chains now
change sides inside ``u_bank2``. Three nets (two pairs of repeaters between
the bank's west and east channels, and one scan enable branch) cross the bank
from west to east, which gives 576 of horizontal overflow on gcells inside
the bank and 3 in the bank row. Choosing every side a second time, once all
neighbours had moved, only shifted the split along the chains (five nets),
and was dropped.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - WNS SS (ps)
     - TNS SS (ps)
     - hold FF (ps)
     - slew violators (worst, ps)
     - overflow
     - cells
     - cell area (um2)
   * - before
     - -177.5
     - -4,590.8
     - +10.7
     - 172 (-311.8)
     - 0
     - 36,973
     - 6,686
   * - both-way next state, third repair
     - -132.3
     - -3,157.8
     - +7.2
     - 142 (-351.4)
     - not run
     - 37,574
     - 6,751
   * - split FIFO, long-side moves
     - -3.3
     - -3.3
     - +11.8
     - 144 (-35.5)
     - 3
     - 37,184
     - 6,717

Synthesis went from 29,609 cells (4,735 um2) to 29,758 (4,759 um2). The
last row is the database in ``build/prf_top/place.odb``.

.. code-block:: text

   after: worst setup paths, scan_en low
    1    -3.3 rst_q -> u_response.north_ready   1 gate after the reset tree, wire 681 ps (59%)
    2    +1.6 rst_q -> u_return2.bank_ready     1 gate after the reset tree, wire 785 ps (67%)
    4   +44.0 u_issue.iss_ready -> iss_ready    wire 322 ps (66%)
   16   +72.8 u_rename -> u_response.head[11]   wire 155 ps (14%)

The worst paths now run through the fan-out tree of ``rst_q``, which
synthesis and repair built for slew only. Its far leaves are reached about
1 ns after the clock, with one gate left before the flop. That is a
placement cause, and no timing repair runs before the clock tree. The worst
path from ``iss_rsp_ready`` now ends at the registered ready toward the
store with 66.0 ps to spare, and the late writeback and read-return inputs
kept 231 ps and 329 ps.

The bench passed with the changed RTL in ``signoff run signoff/prf_top.toml
--only lock,design,bench,mutants``, and so did the runs for ``prf_bank.toml``
and ``prf_rename.toml``, whose benches include the top. The figures stayed
at renames_per_cycle 1.000, bank_accesses_per_cycle 4.000 and
operand_latency_max 10. ``make top-check`` passed. Overflow counts the top's
stripes in the global route of ``congestion.tcl``, outside the partitions.

Not checked
-----------

The three nets that cross ``u_bank2`` are open. They need the chain to stay
on one side of the bank, or its crossing to be moved into the north strip.
Hold at FF is read through the slow views of the partitions, so at their
pins it means nothing, and the worst figure (writeback input registers at
the pins) is a top-only path. No clock tree was built, so the clock-gate
enables were timed against ideal clocks. The 144 slew violators left are
logic-gate outputs within 36 ps of the 320 ps limit, which repair_design
reports as repaired without changing them. Scan shift was timed only with
``scan_en`` free, as the flow repairs it.
