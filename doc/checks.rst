Cheonan-PRF own checks
======================

Cheonan-PRF is built as a top level (``prf_top``) around four bank partitions
(``u_bank0`` to ``u_bank3``) and one rename partition (``u_rename``). Sign-off
judges each level's function, timing and layout, but a few properties of this
design lie outside what it measures: whether the scan chains shift, whether
the control outputs come out of reset with known values, some floorplan
figures of the specification, and the clock insertion delay of each
partition, which the top's tree has to match. We check these with four
scripts of our own, one mutant survivor with a proof, and a formal proof of
the writeback lanes. Each prints PASS or FAIL for every item, writes its
figures as ``key value`` lines to a report under ``build/checks/``, and exits
non-zero on a miss. A check that cannot run (a missing tool or file, a tool
that stops, an unread line, a time-out) fails.

.. list-table::
   :header-rows: 1

   * - check
     - script
     - make target
     - failure case
   * - scan shift
     - ``scripts/check_scan_shift.py``
     - ``check-scan``
     - ``check-scan-failure``
   * - four-state reset
     - ``scripts/check_reset_xprop.py``
     - ``check-xprop``
     - ``check-xprop-failure``
   * - physical figures
     - ``scripts/check_physical.py``
     - ``check-physical``
     - ``check-physical-failure``
   * - clock trees
     - ``scripts/check_clock_tree.tcl``
     - ``check-clocks``
     - ``check-clocks-failure``
   * - mutant survivor
     - SAT proof in ``flow/checks.mk``, ``tests/cases/map_write_survivor.sv``
     - ``check-survivors``
     - ``check-survivors-failure``
   * - writeback lanes
     - SymbiYosys proof, ``tests/cases/writeback_lanes.sv`` and ``.sby``
     - ``check-lanes``
     - ``check-lanes-failure``

The targets live in ``flow/checks.mk`` and run from the repository root, for
example ``make -f flow/checks.mk checks checks-failure``. By default they read
the scrub-on-read bank (``build/eco/prf_bank/final.odb``), which stands in all
four placements, ``build/flow/prf_rename/final.odb`` and the top's latest
database (``final``, ``route`` or ``cts``, else ``place``), and
``CHECK_BANK_ODB``, ``CHECK_RENAME_ODB`` and ``CHECK_TOP_ODB`` name others.
The bank's utilization target is judged on ``build/flow/prf_bank/place.odb``,
because the ECO starts from the routed bank and keeps its outline. Netlists
are written from the databases without taps, fill and decaps by
``flow/flat/netlist.tcl``.

Scan shift
----------

ASAP7's scan flop ``SDFHx1`` has only a ``QN`` output, so a chain inverts at
every flop. Each partition has 8 chains, and the top has 56: chains 0 to 31
run through the banks (8 each, in bank order), 32 to 39 through the rename
partition, and 40 to 55 through the top's own flops.

The check simulates a level's gate netlist in Icarus with the kit's cell
models in shift mode: ``scan_en`` high, every other input low, and the clock
at 10 ns. Every cycle, each chain gets a bit of its own random sequence. A
chain of L flops then gives at its ``scan_out``, after the edge of cycle t,
the bit shifted in at cycle t - L + 1, inverted when L is odd. The check finds
the L for which this holds in every cycle from the first bit out to the end,
at least 200 cycles. A chain flushes when such an L exists, and the lengths
found for a partition or for the top's own flops must add up to the scan flops
of that netlist, so that every flop is passed exactly once. Any flop without
scan fails the check. The top is simulated with its own netlist and the
netlists of the partitions, which gives all 56 chains.

The kit has Verilog models for its RVT cells only, and the check uses them
for LVT and SLVT cells under their names. Cells have no delay, except that a
flop's output changes 10 ps after its clock edge, so that the clock tree's
buffers do not race the data in the simulator. The check therefore shows the
connections and the polarity of each chain, not its hold timing in shift
mode, which sign-off measures. A chain is searched up to 1.5 times the mean
length of its group, because the flow deals the flops evenly.

Icarus, like the Verilog standard, gives instances and nets one name space.
An instance named like a net of its module fails the check, and so does a net
that both a cell and an ``assign`` drive. The simulator then gets a copy of
the netlist with such instances renamed and such cell outputs left open, so
that the shift can still be reported as the database connects it.

Four-state reset
----------------

The check simulates the RTL of ``prf_top`` that ``designs/prf_top.json``
lists, which is the patched copy in ``build/eco/src/rtl/``, with the macro
models in Icarus, where every register starts unknown. The target runs ``make
eco-source`` first to bring the copy up to date. The clock runs at 1.25 ns,
``rst_n`` is held low for 8 cycles and then released, and every input stays
idle (no valid, every ready high, ``scan_en`` low). From the end of the map
clearing (48 cycles after the release, the interface's bound for
``iss_ready``) for 64 cycles, no handshake output may be X or Z:
``iss_ready``, ``iss_rsp_valid``, ``rr0_valid`` to ``rr3_valid``,
``wb0_ready`` and ``wb1_ready``. The status (``iss_rsp_status``) and the error
flags (``rr0_err`` to ``rr3_err``) are qualified by their valid, like the
data, so the report gives the cycles in which they were unknown without
judging them. It also gives the cycles after the release at which the readies
rose, and which payload fields were still unknown at the end.

Icarus does not read two constructs of the RTL (a named pattern for a packed
struct and a variable index into a packed array of vectors), so the check
elaborates the RTL with Yosys's slang front end, as synthesis does, and
simulates the plain Verilog that it writes. The clock gates stay kit cells
with the kit's model. In that Verilog an ``if`` has become a multiplexer,
which gives X when its select is unknown and its inputs differ, where an RTL
simulator would take the ``else`` branch. The check can therefore report an
X that RTL simulation would hide. It sees only the idle traffic above.

Physical figures
----------------

The check reads the partitions' routed databases and the top's latest one in
OpenROAD, and takes its limits from ``flow/prf_top/config.mk`` and the make
fragment.

.. list-table::
   :header-rows: 1

   * - figure
     - level
     - limit
     - counted
   * - SLVT share
     - every level, and the whole design
     - at most 28%
     - SLVT cells over standard cells, without taps, fill and decaps. Each
       bank counts four times in the whole design.
   * - utilization
     - ``prf_bank``, ``prf_rename``
     - 54% and 52%, within 2 points
     - cells without taps, fill and decaps, plus macros, over the core, on
       the placed database. The target sizes the floorplan, and the routed
       figure, with the clock tree and hold buffers, is reported beside it.
   * - channels
     - ``prf_top``
     - at most 12 um
     - between neighbouring banks and between the bank row and ``u_rename``
   * - outline
     - ``prf_top``
     - 1.5:1 within 0.1, long side north
     - die width over height

The SLVT share is judged on cell counts, and the report gives the share of
cell area as well. The channel and outline measurements are those of
``scripts/check_floorplan.py``, which this check calls.

Clock trees
-----------

The check loads one corner (SS or FF) of the kit's Liberty in a session of
its own, reads the level with its SPEF and its functional constraints, and
propagates the clock. The insertion delay of a register is the late arrival
of the rising clock at its clock pin, and the flops' skew is the spread of
those arrivals. The report gives these for the flops, for the macros and for
the clock gates, together with the setup and hold skew of
``report_clock_skew``, which is taken over timed paths and includes the clock
gates' enable checks. The check passes when every clock pin of a flop or
macro has an arrival of ``clk``. ``CLOCK_MAX_SKEW_PS`` adds a limit on the
flops' skew, which the levels do not set.

A database is read in OpenROAD. The same script runs in OpenSTA on netlists
(``CLOCK_NETLISTS`` and ``CLOCK_TOP`` in place of ``CLOCK_ODB``), with each
partition's SPEF given as ``INSTANCE=FILE``, for flat timing of the whole
design. On the bank's netlist and SPEF it gave the same figures as on its
database.
``check-clocks-flat-SS`` and ``check-clocks-flat-FF`` (part of
``check-clocks``) run it so on the final netlists of the top and both
partitions, with the top's SPEF and each partition's SPEF under its
instance paths (all four banks), against the top's functional
constraints: the insertion delay and skew of the whole design.

Writeback lanes
---------------

``check-lanes`` proves with SymbiYosys that ``prf_top_writeback`` in
``rtl/`` moves writebacks as the plan describes (plan, Writeback). The harness
``tests/cases/writeback_lanes.sv`` instantiates the module and
``tests/cases/writeback_lanes.sby`` runs it with Yices. The proof is
unbounded. It closes by k-induction at 12 clock cycles, and its base case
covers the first 12 cycles after reset. Edges are counted from the edge at
which a writeback transfers at its port. The harness takes a writeback to
have lost a collision when its port's ready is low in the cycle after the
transfer. It proves the following.

- Delivery. The bank's write register takes the writeback at the fourth edge
  after the transfer, or at the fifth when it lost a collision, so the bank
  takes it at the fifth or sixth edge as the plan says. The write goes to
  bank ``preg[9:8]`` with ``preg[7:0]`` as its row and the transferred data.
- Bank writes. In every cycle, a bank's ``wr_valid`` is high exactly when one
  transfer is due there by the rule above, and two are never due at one bank
  in one cycle. So every transfer is written once, and there is no write that
  no transfer caused.
- Waiting. From the second cycle after the release of reset, neither ready
  is low in two cycles in a row, whatever the valids do. A ready is low only
  while both port registers hold writebacks to one bank, and then exactly one
  of the two readies is low. Port 1 waits at the first such collision after reset and
  the ports take turns after that. When both readies are high and the
  transfers at an edge name different banks, both readies stay high.
- Order. Of two writebacks to one bank, the one that transferred at an
  earlier edge is written at an earlier edge. Two that transferred at one
  edge are written at different edges.

The harness derives the contents of the port registers from the ports
alone. A register keeps its writeback while its ready is low and takes the
port's transfer otherwise. Two tracked transfers carry the delivery and order properties.
Free inputs pick each one and one bit of its data at a free index, so the
solver covers every bit of every transfer while the harness keeps one bit
instead of 512. One assertion looks inside the module. It ties the harness's
turn to the arbiter's ``turn``, because the induction cannot otherwise see
which port wins a collision that lies further ahead than its depth. It is
proved with the rest.

The assumptions are on the inputs only. ``rst_n`` is low in the first cycle,
and once it is high it stays high, so a reset in mid-run is not covered.
``rst_n_port`` is high whenever ``rst_n`` is, which holds in ``prf_top``
from the release onwards, since ``rst_n_port`` is the pin there and
``rst_n`` its register. ``scan_en`` is low, which is functional mode. The
writeback ports are free in every cycle, and a valid may fall without a
transfer.

The module keeps its twelve ``prf_clock_gate`` instances. Their kit cell
``ICGx1_ASAP7_75t_R`` is the bench's model (``tb/prf_bench_cells.sv``), a
latch that is open while the clock is low and an AND, as in the kit's own
model. sby runs with ``multiclock on``, so Yosys's ``clk2fflogic`` turns
every gated clock into a clock of its own, derived from ``clk`` and the
gate's enable. The clock comes from ``tests/cases/writeback_lanes_clock.v``,
which flips it at every solver step, as slang does not read
``$global_clock``. The cell itself is not proved here. Its enable timing is
judged by sign-off's slack check, which includes the gating checks.

A cover run must reach six cases, so that no property holds only for want of
a trace. They are a tracked writeback written at once and one written after
a wait, a pair in one bank whose first writeback waited, a pair that
collided, the second collision after reset, and two banks written in one
cycle. On this machine ``check-lanes`` took 72 s, of which the proof took
59 s on two solver processes and the covers 12 s. It writes its figures to
``build/checks/lanes/lanes.rpt``. sby stops an engine after
240 s and the shell stops sby after 300 s, and an undecided or timed-out
proof fails the target.

``check-lanes-failure`` makes two mutant copies of the RTL under
``build/checks/lanes/``. In ``writeback_stopped_lanes.sed`` a lane's valid
bits hold while its port register waits, and in
``writeback_fixed_turn.sed`` the turn never flips. Each runs a bounded check
to 12 cycles that goes on after the first failure. The target passes only
when sby reports FAIL for the named assertion. We saw both fail, counting
the reset edge as edge 1.

- Stopped lanes (22 s). Port 0's writeback to bank 3 transferred at edge 3
  and went ahead at once. Port 0's next one, to bank 1 at edge 5, lost a
  collision, the lane stood still for that edge, and bank 3 was not written
  after edge 7. ``delivered`` and ``write_when_due`` failed there.
- Fixed turn (38 s). Both ports wrote bank 0 at edge 3 and port 0 wrote it
  again at edge 4, so port 1's ready was low after edges 3 and 4
  (``waits_one_edge``). ``turns`` and ``turn_model`` failed at the same edge,
  and ``write_when_due`` later.

Failure cases
-------------

Each ``-failure`` target builds a faulty input from ``tests/cases/`` and
asserts that the check fails for the fault that was put in. A second run on
a missing file must fail as well.

.. list-table::
   :header-rows: 1

   * - target
     - faulty input
     - line asserted
   * - ``check-scan-failure``
     - the bank with the SI pin of the 100th flop of chain 3 tied to
       ``scan_en`` (``scan_cut.tcl``)
     - ``FAIL flush prf_bank: chain 3 not flushed``
   * - ``check-xprop-failure``
     - a copy of ``build/eco/src/rtl/`` whose ``prf_top_return`` has lost
       the reset of its skid register (``reset_removed.sed``)
     - ``FAIL known rr_valid: X or Z``
   * - ``check-physical-failure``
     - the bank with every LVT and RVT buffer and inverter swapped to SLVT
       (``slvt_swap.tcl``), and the top with the floorplan check's faults
       (``floorplan_bad.tcl``)
     - ``FAIL slvt prf_bank``, ``FAIL channels: ... u_bank2-u_bank3 16.96``
   * - ``check-clocks-failure``
     - the bank with one flop's clock pin taken off the tree
       (``clock_cut.tcl``)
     - ``FAIL sinks prf_bank_ss: 1 of 3705 clock pins without a clock arrival``

Operand latency under writeback bursts
--------------------------------------

The interface bounds the operand latency at 12 edges whenever no bank is
accessed twice in one edge at the ports (reads through the issue port, writes
through the writeback ports). The bench's ``burst`` test (``+test=burst``)
drives such traffic one edge at a time and fails every operand that comes
back later, naming its warp, register, bank and row. A step of the traffic is
offered whole, and the next one only after every transfer of it, so a port
that waits never makes two steps meet in one bank. A wait is itself a
failure, because the interface takes every access of such traffic at once.
Read data is checked against the model as in every other test. The test runs
these parts in turn:

- three instructions with one source in bank 2 at edges 0 to 2, then twelve
  writebacks on ``wb0`` to other rows of bank 2 at edges 3 to 14
- every burst of 1 to 8 reads followed by 1 to 60 writebacks, on banks 2
  (``wb0``) and 1 (``wb1``) at once, with each instruction reading both banks
- the same on banks 3 (``wb0``) and 0 (``wb1``) for 1 to 14, 16, 20, 24, 32,
  40, 48 and 60 writebacks
- 3,000 edges of random traffic in which one bank at a time is read for up
  to 8 edges and then written for up to 24, while the other banks are read,
  written or left alone

It prints the latest operand of every burst and ``FIGURE burst_latency_max``.
On the RTL below the run takes about 32,500 cycles, 2 s with sign-off's
Verilator options.

Each bank's write buffer holds ``WB_DEPTH`` entries (3 in the design).
``make bench-wb2`` (``flow/bench.mk``, part of ``make ci``) runs the
``latency`` and ``burst`` tests with two entries in every bank, on the
frozen sources of ``rtl/``, ``tb/`` and ``model/`` (``bench-wb2-rtl``) and on
the ECO's patched copy in ``build/eco/src/`` (``bench-wb2-eco``). Sign-off's
bench may not override a design parameter, so each run compiles a copy of
its ``prf_bank.sv`` whose default is 2, and every other file as it stands,
with Verilator under ``build/bench-wb2-rtl/`` or ``build/bench-wb2-eco/``.
``tb/prf_bench_cells.sv`` models the clock-gate cell there, and
``tb/prf_bench_depth.sv`` is bound into each bank and prints its depth. A
run passes only with ``BENCH PASS``, its latency figure and four banks at
depth 2. A crash, a time-out or a missing line fails it. A build takes
about a minute.

The run lists of the ECO (``designs/prf_bank_eco.json``) and of the top
(``designs/prf_top.json``) hold the twelve runs that sign-off allows. Both
run ``scrub`` and ``burst``, so neither has the fourth random seed.

The test was seen to fail on a top without the writeback lanes (plan,
Writeback), at both depths: three reads of bank 2 followed by twelve
writebacks returned the last operand after 20 edges at depth 3, and bursts of
60 writebacks after 68 (``runs/2026-12-25-writeback-order.rst``). With the
lanes every operand of the test comes back after 10 edges, at depth 3 and 2,
in the design and in the ECO's patched copy.

Colliding writebacks
--------------------

Two rules of the interface depend on a writeback's way to its bank when both
writeback ports write one bank and take turns: a read issued at least one
edge after a writeback's transfer returns the written data, and an INJECT
error lands on a writeback that transfers after the packet's issue edge and
no later than its response, or else on the first one after the response. The
``writeback`` test (``+test=writeback``) runs these cases first, in the
bench's ``test_collide``, so that the run list stays at twelve. The other
port writes the same bank throughout both parts.

- For each bank, writeback W on ``wb0`` and then on ``wb1``, with 0 to 8
  writebacks to the bank ahead of it on its port, and a read of W's register
  issued exactly 1 to 4 edges after W's transfer (288 reads). The model
  takes only W's data.
- A write of INJECT for bank 1, single and double, issued 3 to 22 edges into
  the streams at an edge at which a writeback also transfers (40 cases).
  Every register written by the streams is then read, with the CORRECTED
  count read after each read for a single error. Exactly one register may
  hold the error, and its writeback must lie in the window.

The part fails when a read or an injection misses, when a read is not
issued at its edge, or when the ports collide at fewer edges than planned.
It was seen to fail on a top whose writeback delay line stopped with its
port at every lost collision (``runs/2026-12-25-writeback-lanes.rst``): 96
of the 288 reads returned the old data and all 40 injections landed on the
writeback at the packet's issue edge, 136 errors in all. On the present
RTL, frozen and patched, it passes and adds about 20,000 cycles to the
test.

Last results
------------

The results below were taken on 2026-12-21 from the partitions routed and
repaired at commit ``bd51573`` (``build/flow/prf_bank/final.odb`` and
``build/flow/prf_rename/final.odb``, with their placed databases for
utilization), from the top after its clock tree (``build/prf_top/cts.odb``)
for the physical figures and from the placed top (``place.odb``) for the scan
shift, and from the RTL of the same commit. The top had no routed database at
that commit, so its scan shift and clock tree were not run on one. The bank in
these results is the frozen bank, and they will be replaced by the next run of
``make checks`` on the scrub-on-read bank.

Scan shift at 10 ns:

.. list-table::
   :header-rows: 1

   * - level
     - scan flops
     - chains flushed
     - chain lengths
     - result
   * - ``prf_bank``
     - 3,700
     - 8 of 8
     - 462 to 463
     - PASS
   * - ``prf_rename``
     - 2,731
     - 8 of 8
     - 341 to 342
     - PASS
   * - ``prf_top`` with its partitions (globally routed top)
     - 27,481
     - 56 of 56
     - 341 to 622 (the top's own 621 to 622)
     - PASS

The top was checked on its globally routed database of commit ``fb13dd7``
(``make check-scan-prf_top CHECK_TOP_ODB=build/prf_top/groute.odb``), since
it has no detail-routed one yet. The placed top of the first pass failed
this check on two faults that OpenROAD's Verilog writer brought out: 282
instances had the names of the nets they drove, and ``scan_out[40]`` to
``scan_out[55]`` had a second driver, a buffer behind the RTL's tie cell
that stitching had left on a net named after the port. The flow's buffers
now drive nets of their own names, and stitching removes the cells that
drove only the old scan output net. The names and drivers checks pass, and
every one of the 27,481 flops is passed once.

Four-state reset of the RTL, with ``rst_n`` released at cycle 8: every
handshake output (``iss_ready``, ``iss_rsp_valid``, ``rr0_valid`` to
``rr3_valid``, ``wb0_ready``, ``wb1_ready``) is known from cycle 8 on, and
the check passes. ``wb0_ready`` and ``wb1_ready`` rose 1 cycle after the
release and ``iss_ready`` 33 cycles after it. ``iss_rsp_status`` and
``rr0_err`` to ``rr3_err`` stayed unknown in all 64 watched cycles, because
the response FIFO's head entry and the read-return register have no reset.
Their valids are low then, so no transfer is affected.

Physical figures:

.. list-table::
   :header-rows: 1

   * - level
     - SLVT share
     - utilization, placed (routed)
     - other
   * - ``prf_bank``
     - 12.8% (3,172 of 24,754 cells)
     - 54.6% (58.7%)
     -
   * - ``prf_rename``
     - 6.4% (1,698 of 26,452 cells)
     - 51.3% (52.8%)
     -
   * - ``prf_top`` after its clock tree
     - 9.6% (5,008 of 52,264 cells)
     -
     - channels 10.96 um between banks, 10.26 um to ``u_rename``, die
       483.84 x 322.65 um (1.50:1)
   * - whole design
     - 10.9% (19,394 of 177,732 cells)
     -
     -

The routed bank holds about 8,000 hold buffers, which take its utilization
from 54.6% after placement to 58.7%.

Clock trees, insertion delay of the flops and macros in ps:

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - flops, min to max (mean)
     - flops' skew
     - macros
   * - ``prf_bank``
     - SS
     - 238.3 to 300.3 (255.9)
     - 62.0
     - 275.1 to 305.0
   * - ``prf_bank``
     - FF
     - 132.5 to 194.3 (145.6)
     - 61.8
     - 167.0 to 194.1
   * - ``prf_rename``
     - SS
     - 202.1 to 242.2 (217.2)
     - 40.1
     - 234.4 to 259.5
   * - ``prf_rename``
     - FF
     - 116.7 to 148.1 (129.5)
     - 31.3
     - 136.0 to 158.9

Every clock pin of a flop or macro had an arrival in all four runs (3,705 in
the bank, 2,747 in the rename partition). The bank's spread comes from the
branches behind its clock gates.

Mutant survivors
----------------

Sign-off's mutant check runs the testbench of ``tb/`` once for each fault that
it draws from a level's RTL, and a fault that no run catches is a survivor. We
answer every survivor with a directed test, or show that no input at the ports
can make it visible. The RTL is never changed to remove one. The runs below
used the RTL of the work tree, with the scan stage registers of ``prf_top``,
the bench as it stands and the backdoor run described below. No mutant was
drawn on the scan stage lines, and the draw was the same as in the runs
before. The ``prf_top`` row was measured on the patched copy in
``build/eco/src/``, which ``make eco-source`` writes and the top's
configuration reads. Its control survivor is the map write enable of the
table below.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control
     - command
   * - ``prf_bank``
     - 30 of 30 (27 before), 27 by the design's bench alone
     - 20 of 20 (unchanged)
     - ``signoff run signoff/prf_bank.toml -j 4 --only lock,design,bench,mutants --out build/signoff/mut2.prf_bank -v``
   * - ``prf_bank_eco``
     - 30 of 30 (27 before), 27 by the design's bench alone
     - 20 of 20 (unchanged)
     - ``signoff run signoff/prf_bank_eco.toml -j 4 --only lock,design,bench,mutants --out build/signoff/mut2.prf_bank_eco -v``,
       after ``make -f Makefile -f flow/eco.mk eco-source``
   * - ``prf_top``
     - 30 of 30
     - 19 of 20
     - ``make ci`` at ``cc1d11b`` (``ci-function``), on the patched copy
   * - ``prf_rename``
     - 30 of 30 (not run again)
     - 20 of 20 (not run again)
     - ``signoff run signoff/prf_rename.toml -j 4 --only lock,design,bench,mutants --out build/signoff/mut.prf_rename``

The runs also passed the lock, design and bench checks. The top's sources
are the patched copy, so its draw includes the scrub logic of the bank. One
control mutant of the top, ``spare_valid`` inverted at line 112 of
``prf_bank_read_pipeline.sv``, is found equivalent by sign-off and is not
counted.
The rename partition was not run again, because the backdoor run reaches
only the bank macros and its configuration has no backdoor run.

Directed tests
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - task (run)
     - what it does
     - survivor it catches, and the failure seen
   * - ``reset_in_release_stream`` (``test=reset``)
     - Eight warps take 24 registers each, and then instructions that
       release three registers of one bank keep that bank starting a
       released read at every edge. A one-cycle reset falls into the stream,
       and FREE must read 256 in every bank afterwards. Each bank gets one
       round.
     - ``prf_bank_read_pipeline.sv`` line 147, the reset of ``rel_valid``
       lost. The read cut off by the reset still frees its row after the
       reset: ``FREE 257, status 0, expected 256 to 256``, and later a row
       given out twice.
   * - ``ecc_inject_race`` (``test=ecc``)
     - An INJECT packet that arms a double error and a writeback to a
       register of the same bank meet at every offset from two edges before
       the packet's issue to nine after it, in every bank. The bank's previous
       arming was a double error in another lane. The register must then read
       as written, or with the new error, since the interface lets a
       writeback before the response take the error.
     - ``prf_bank_write_buffer.sv`` line 81, the load of the armed lane
       inverted. At offset 4 the write enters the buffer one cycle after the
       arming and takes the previous lane in every bank:
       ``data or error flag wrong (err 1, ...)``.
   * - ``free_map_holes`` (``test=full``)
     - Rows 0 to 103 of every bank are taken, and rows 80, 82, 85, 87, 88,
       91, 97 and 98 are given back while the prefetch queues are full, so
       they return to the free maps between taken rows. The fill of every
       bank that follows must find each of them.
     - ``prf_rename_free_bank.sv`` line 27 in bank 1, row 80 stuck at 0 in
       the search. The search takes rows 80 and 82 at once and row 80 is
       lost: ``r30 given 767, bank not allowed`` and a retry with free
       registers.
   * - ``scrub_own_row`` (``test=scrub``, patched bench)
     - In every bank, a register is written with a single error, and then a
       register of another warp in the same bank with a double error, and
       in a second round with a single error. The input register of the
       write buffer then holds the other row. The corrected register is read
       twice and the other register once, each alone in a quiet bank.
       CORRECTED must rise by one and then stay, and the other register must
       still count its own error.
     - ``prf_bank_write_buffer.sv`` line 156 of the patched copy in
       ``u_bank2``, the capture of the input register inverted. The scrub
       then stores whatever the input register last held. In the other
       cases of banks 0 and 2 that was always the row being read, with its
       current data, so only the race with a writeback to another row, run
       in banks 1 and 3, caught the mutant there. Here the other register is
       stored clean and the corrected row keeps its error: ``scrub: bank 2
       counted 1 and then 1 reads of a corrected row read after another
       row's write, expected 1 and then 0`` and ``scrub: bank 2 lost the
       double-bit error of a row that was not read``.
   * - ``ecc_port_cases`` (``test=ecc``)
     - Known data is written with a single error in each lane of each bank,
       and with a double error in four lanes of each bank, and read once. The
       bench checks the read return itself: the written data and a low
       ``rrB_err`` for a single error, the data with bits 0 and 1 of the lane
       inverted and a high ``rrB_err`` for a double error, and a rise of one
       in CORRECTED or UNCORRECTABLE.
     - No survivor. It was shown to fail on a copy of the RTL edited by
       ``tests/cases/corrector_faults.sed`` (bit 0 never corrected, no lane
       ever uncorrectable), run as ``+test=ecc`` alone through sign-off's
       bench check: ``ecc: bank 0 lane 0 single error: lane 0 read bc37067b,
       expected bc37067a`` and ``ecc: bank 0 lane 0 double error: rr0_err
       0``.
   * - ``test_backdoor`` (``test=backdoor``, backdoor run only)
     - Errors are put into the stored codeword of a register in the bank
       macros, between its write and its read, in every bank. There are 64
       reads with one check bit inverted in one lane, 128 reads with one
       data bit inverted in every lane (lane L at bit (s + L) mod 32, for s
       from 0 to 31), and 64 reads with three or five bits inverted in one
       lane and a syndrome of 39, 41, 51 or 63. The read return must carry
       the written data with a low ``rrB_err`` and CORRECTED rising by one,
       or, for the last group, the lane as stored with a high ``rrB_err``
       and UNCORRECTABLE rising by one.
     - ``prf_bank_corrector.sv`` line 50, ``outside`` of lane 7 stuck at 0:
       ``backdoor: bank 0 lane 7 code bits 3000000400: rr0_err 0``. Line 53,
       the correction of data bit 5 of lane 0 stuck at 0: ``backdoor: bank 0
       data bit 5 of lane 0, rotated by lane: lane 0 read 60d359f8, expected
       60d359d8``, and of data bit 8 of lane 4: ``lane 4 read da27c8d5,
       expected da27c9d5``. The same three are caught in ``prf_bank_eco``.

The failures of the first four tests and of ``test_backdoor`` are those of
the mutants themselves, in the runs of the table above (``mutants/runs/`` of
each folder). The model records the raced writeback as clean, whatever the
arming, and ``settle_race`` in the bench makes the new error its record when
the read return shows that error.

Errors put into the macros
~~~~~~~~~~~~~~~~~~~~~~~~~~

INJECT can invert only data bits 0 and 1 of a lane, so check-bit errors,
single errors in data bits 1 to 31 and errors of three or more bits cannot
be made at the ports. The backdoor run makes them in the macro models
instead. ``tb/prf_ram_backdoor.sv`` is bound into every instance of
``fakeram_256x128`` and inverts bits of the model's memory array at a falling
edge, after the write buffer has drained the register's write into the
macros and before the read. Bit b of lane L lies in macro (39L + b) / 128 of
the register's bank, at bit (39L + b) mod 128 of the row. The bench then
sets the model's record of that write to a single error, or to an
uncorrectable error in that lane with the stored data.

A syndrome beyond position 38 is flagged as uncorrectable and the lane is
returned as stored, which is what ``prf_bank_corrector.sv`` does. The
interface specifies single and double errors only, so the bench takes this
expectation from the corrector.

Sign-off's design check rejects a design bench that reaches inside the design,
and a bind counts as such. The backdoor run is therefore an extra bench
(``[[extra_bench]]`` in ``signoff/prf_bank.toml``,
``signoff/prf_bank_eco.toml`` and ``signoff/prf_top.toml``): the files of the
design's bench with ``tb/prf_ram_backdoor.sv`` added (the patched copy's for
the ECO and the top), and the single run ``+test=backdoor``. Because of the
bind, the same files find the arrays in the RTL and in the flattened RTL that
the mutant check simulates, where the macro instances are named
``\u_ram0.u_macro`` and ``\u_bank0.u_ram0.u_macro``. The run takes about 1 s
of simulation. Where it runs and where it is skipped:

.. list-table::
   :header-rows: 1

   * - check
     - backdoor run
   * - mutants, on the RTL as Yosys reads it
     - runs, and its catches count
   * - coverage, on the RTL
     - runs, and its points count
   * - bench, on the RTL
     - skipped, because the check runs the design's bench only
   * - gatesim, on the synthesized and the final netlists
     - skipped, because the check runs the design's bench only
   * - mutants at ``--release``
     - skipped, because extra benches do not count at a release

``signoff run signoff/prf_bank.toml -j 4 --only coverage --out
build/signoff/mut2.cov.prf_bank`` built and passed the backdoor run on the RTL
hierarchy beside the design's bench, with 100% of lines and branches, the
same as the design's bench alone. Coverage of ``prf_top`` and
``prf_bank_eco`` with the backdoor run was not run.

Without the backdoor run, the design's bench alone catches 27 of 30 mutants
in ``prf_bank`` and ``prf_bank_eco`` (90%, against a bar of 85%) and 20 of 20
in control logic, which is what binds at a release. The corrector's three
mutants above are then survivors again. A run of ``+test=backdoor`` in a
build without ``tb/prf_ram_backdoor.sv`` fails with ``backdoor: 0 macro
models can be written from the bench, expected 20`` instead of passing
silently.

The test was shown to fail on a copy of the RTL edited by
``tests/cases/corrector_macro_faults.sed`` (a check-bit error never counted
as corrected, data bit 5 never corrected, no syndrome beyond the code). The
copy was run through sign-off's bench check with copies of
``signoff/prf_bank.toml`` and ``designs/prf_bank.json`` whose RTL files point
to the edited copy, whose bench files include ``tb/prf_ram_backdoor.sv`` and
whose only run is ``+test=backdoor`` (``signoff run
build/tbdev2/fault/prf_bank_fault.toml -j 4 --only bench --out
build/signoff/mut2.fault.prf_bank``). Each group failed on its own fault::

   first miss of the group: backdoor: bank 0 lane 0 code bit 32: CORRECTED rose by 0 and UNCORRECTABLE by 0
   backdoor: check-bit errors, 64 of 64 cases failed
   first miss of the group: backdoor: bank 0 data bit 0 of lane 0, rotated by lane: lane 5 read 363c1897, expected 363c18b7
   backdoor: single data-bit errors, 64 of 128 cases failed
   first miss of the group: backdoor: bank 0 lane 0 code bits 0004000003: rr0_err 0
   backdoor: errors with a syndrome beyond the code, 64 of 64 cases failed
   BENCH FAIL (824 errors)

Survivors that the ports cannot show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - place and change
     - reason
   * - ``prf_top``
     - ``prf_rename_map_write.sv`` line 52, the write enable of map macro 11
       stuck at 1
     - Without a hit in that macro its write mask is all zero, and the macro
       writes only masked bits, so the row is left as it was. The read port
       is separate, so no output changes. ``check-survivors`` proves it with
       Yosys's SAT solver on the written row and every other output of the
       map write logic, and fails when the enable is held low instead.
