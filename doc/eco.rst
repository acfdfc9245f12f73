Scrub on read
=============

Scrub on read is a late change to the bank partition (``prf_bank``). When a
read of a bank finds a lane with a single-bit error, the corrector already
returns the right data, but the error stays in the SRAM, and a second error
in the same lane would make it uncorrectable. With the scrub, the bank writes
the corrected register back to its row through its own write buffer, so the
stored error is gone after the first read that finds it.

The bank partition was signed off before the change, so the change lands as
an ECO on the routed bank. The frozen RTL, bench and scripts stay as they
are, and ``make`` still rebuilds the signed-off database from them. The
change is kept in two patches that ``make eco-source`` applies to a copy in
``build/eco/src/``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``eco/scrub_on_read.patch``
     - the RTL change, in ``prf_bank.sv``, ``prf_bank_write_buffer.sv`` and
       ``prf_bank_read_pipeline.sv``
   * - ``eco/scrub_on_read_bench.patch``
     - the reference model, the new bench test ``scrub``, and the scrub's
       specification in ``interface.rst`` and ``plan.rst``
   * - ``flow/eco.mk``
     - ``eco-source``, ``eco-function``, ``eco-synth``, ``eco-gds``,
       ``eco-views`` and ``eco-signoff``
   * - ``signoff/prf_bank_eco.toml``, ``designs/prf_bank_eco.json``
     - the ECO's sign-off configuration and sources

The bank's ports, outline and macros do not change. Only the bank partition
is touched, and the top and the rename partition see the same pins and the
same protocol.

Normal operation
----------------

Nothing changes for a register without stored errors. A read of a register
with a single-bit error in one or more lanes returns the corrected data and
counts once in CORRECTED, as before. In addition, the bank writes the
corrected data back to the row, re-encoded, as if a writeback had arrived for
it. From then on the row is clean. A read of the register that is issued at
or after the read-return transfer of the scrubbed read finds no error and
does not count.

For example, a writeback is stored with a single-bit error in lane 5 (armed
through INJECT). The first read of the register returns the written data and
CORRECTED rises by one. A second read issued after the first one's return
also returns the written data, and CORRECTED stays where it was. Before the
change, every read counted.

The scrub is best effort. The bank performs it only when its write buffer is
empty, and drops it otherwise. A dropped scrub costs nothing but the error
staying in the row, and the next read that finds the error tries again.

How the bank does it
--------------------

The scrub uses the write buffer's own input register and encoders, and adds
no register. Cycles count from the edge at which the macros are read (the
access):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - what happens
   * - access
     - the macros (or a write-buffer entry) are read, and the codeword goes
       through the corrector in the next cycle
   * - access + 1
     - The corrected data and its row (``rel_row``, which holds the row of
       the access) are taken into the write buffer's input register, unless
       a writeback arrives at the port at this edge or the buffer will not be
       empty after it. The lane flags are registered for the error events,
       as before.
   * - access + 2
     - The flags, gathered across the 16 lanes, give the decision. With a
       corrected lane, no uncorrectable lane and an empty buffer, the input
       register enters the buffer as a write. Otherwise it is dropped.
   * - later
     - the scrub drains to the macros like any write, in a cycle with no
       read or when the buffer is full

The decision at access + 2 uses the same gathered flag that drives
``cor_event``, so the scrub and the count can never disagree. The new logic
is a 2:1 multiplexer in front of each of the 520 bits of the input register
(512 data bits and 8 row bits), its clock-gate enable, and a few gates on the
entry loads and the injection. The flow's synthesis of the patched RTL gives
15,537 cells against 14,343 for the frozen bank, with the same 3,700 flops.
It maps each multiplexer bit to an AND2 and an AO21, which accounts for most
of the 1,194 new cells. By hand, an AO22 a bit with one common inverter for
the select does the same, about 530 cells.

Hard cases
----------

Uncorrectable rows
~~~~~~~~~~~~~~~~~~

A row with any uncorrectable lane is never scrubbed. Writing it back would
store the returned (wrong) data with valid check bits and hide the error for
good. Such a register keeps its error and counts in UNCORRECTABLE at every
read until a writeback replaces it. This holds also for a row that has both a
corrected and an uncorrectable lane. Power-up contents can hold such a row.

Newer writes
~~~~~~~~~~~~

A scrub must never replace data that is newer than the read it came from.
The writes that could be newer are those that reach the bank from the access
on. A write that reaches the bank's input register at the access edge enters
the buffer at access + 1, so the buffer is not empty at the decision and the
scrub is dropped. A write that arrives at access + 1 takes the input register in
place of the scrub, because a write at the port always wins. A write that
arrives at access + 2 or later comes after the scrub into the buffer, and a
write to a buffered row replaces the entry. A write of the same row that
was buffered before the read was returned by the read itself, so the scrub
writes that same data back.

At the ports this means that the writeback rule holds unchanged: a read
issued at least one edge after a writeback's transfer returns the written
data, whatever scrubs were in flight.

Busy write buffer, and a writeback in the same cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scrub enters only an empty buffer, so a full or partly full buffer drops
it, and so does a writeback that arrives at access + 1. A writeback is never
delayed by a scrub, and ``wbN_ready`` is unchanged. Because the scrub needs
an empty buffer, at most one scrub waits in a bank at a time, and it drains
first (it is in the lowest entry). It takes one macro cycle, which the bank
finds in a cycle with no read. Only when writebacks fill the other two
entries before such a cycle comes does the scrub's drain delay a read, by one
cycle. A read of the same row right behind the scrub is served from the
macros, which hold the same data.

The scrub is certain when the bank is quiet: no writeback to the bank
transfers from 8 edges before the read's issue until the read's return
transfer, and every earlier read of the bank had its read-return transfer at
least 8 edges before the read's issue. A writeback reaches the bank's input
register five edges after its transfer (three of them in the top's lanes),
six if its port waited at a collision, and enters the buffer one edge later.
A read reaches the bank's head register six edges after its issue, and its
read return transfers three edges after its access at the earliest. The last
write therefore enters the buffer 2 edges before the issue at the latest,
the bank has no read from 10 edges before the issue until the read arrives,
and three drains empty the buffer by 1 edge after the issue, well ahead of
the access at 7 edges after it or later.

Injection
~~~~~~~~~

An injection armed through INJECT is meant for the next writeback. The scrub
is not a writeback, so it neither takes nor disarms the injection, and the
scrubbed row is stored clean.

Error counts
~~~~~~~~~~~~

The counts keep their meaning: CORRECTED counts reads with a corrected lane
and no uncorrectable one, UNCORRECTABLE counts reads with an uncorrectable
lane, each read at most once. A scrub is not a read and is not counted.

After a scrub, reads issued at or after the scrubbed read's return transfer
do not count. Reads of the same row issued earlier may still count, because
the bank can read the row again before the scrub has entered the buffer. A
second read in the same instruction, or a read issued in the next cycle, is
such a case. A read two cycles behind the scrubbed one in the bank reads the
macros, because the scrub that enters the buffer in that cycle is left out
of the lookup, so it counts too.

Reset
~~~~~

A reset empties the write buffer, so a scrub that has not reached the macros
is lost, like the writebacks in flight. The row keeps its error.

What is seen at the ports and registers
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - port or register
     - with the scrub
   * - ``rrB_data``, ``rrB_err``
     - unchanged: corrected data, and ``rrB_err`` only for an uncorrectable
       lane
   * - CORRECTED
     - A read of a scrubbed register that is issued at or after the
       scrubbed read's return transfer does not count. Earlier reads may
       count.
   * - UNCORRECTABLE
     - unchanged, and such a register is never scrubbed
   * - INJECT
     - the armed injection waits for the next writeback
   * - ``wbN_ready``, ``iss_ready``
     - unchanged, and a scrub never holds a writeback
   * - operand latency
     - unchanged without stored errors, and at most one cycle more for a
       read that meets a scrub's drain in a full buffer
   * - reset
     - a scrub still in the buffer is lost and the row keeps its error

The full text is in the patched ``interface.rst`` (section "Scrub on read",
and the rows on scrubs under "Contention and ordering").

Building and sign-off
---------------------

``make eco-source`` copies ``rtl/``, ``tb/``, ``model/`` and the
specification documents to ``build/eco/src/`` and applies both patches there.
It stops with an error, and leaves no copy, if a patch does not apply
exactly. The copy is rebuilt only when the content of one of its inputs
changes, which a hash in ``build/eco/src/inputs.hash`` records.
``make eco-function`` runs the lock, design and bench checks on the copy into
``build/signoff/eco.prf_bank.function``. ``make ci`` runs it, with
``eco-synth`` and an early sign-off run of the patched bank's netlist
(``ci-eco``).

``signoff/prf_bank_eco.toml`` includes the bank's limits unchanged, so the
ECO is held to the same timing, size and drop limits. Its sources are the
patched copy, and its layout files are the ECO's own (``build/eco/prf_bank/``
with ``synth.v``, ``final.odb`` and ``final.gds``). The ``[frozen]`` table
compares the final layout with the signed-off database
``build/flow/prf_bank/final.odb`` and keeps the ports, the pin shapes, the
pin order and the outline. A goal turns the frozen check's figures into the
share of the start's instances that did not move, which must be at least
0.95::

   1 - (cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)

We tried the table and the goal on a copy of the signed-off database with 10
cells moved by one site. ``frozen`` passed its four items, and the goal gave
0.9996 (10 moved of 24,754).

Flat timing in the four placements of the bank is a check of the top level
and is not part of this configuration.

Verification
------------

The reference model keeps a history of writes for each register. For the
scrub, it adds a record with the read's data and no error when a read with a
corrected lane returns and no newer write of the register exists. Under the
quiet-bank conditions above the record is clean. Otherwise it carries a
"single-bit error or already clean" mark. A read that matches records with
different outcomes counts as possibly corrected, and a read of CORRECTED must
lie between the certain count and the certain count plus those reads. The
data check is unchanged, so a scrub that overwrote newer data shows as wrong
data in a later read.

The bench test ``scrub`` covers the cases below, the first six in every
bank:

- A single-bit error is read twice in a quiet bank. The first read counts,
  the second does not.
- A double-bit error is read twice, and both reads count in UNCORRECTABLE.
- A double-bit injection is armed before a scrub. The scrubbed row reads
  clean afterwards, and the next writeback takes the injection.
- A register of another warp in the same bank is written after the
  corrected row, first with a double-bit and then with a single-bit error,
  so the write buffer's input register holds that other row when the
  corrected row is read. The corrected row counts once over two reads, and
  the other register still counts its own error when it is read.
- A writeback to the same row (for two of the four registers) or to another
  row of the bank (for the other two) races the read, at 25 offsets from
  12 cycles before the read's issue to 12 after it. The register is then
  read twice, and CORRECTED is read.
- A read of another warp's register in the bank comes 0 to 16 cycles before the
  read of the corrected row, across the point from which the scrub is
  certain.
- Forty reads of a corrected row, one a cycle, keep the operand latency at
  10.
- 72 reads of a corrected row meet 72 writebacks from both ports into the
  same bank. All of them counted in the run below, so every scrub was dropped,
  and a quiet read afterwards scrubs the row.

The test ``ecc`` now expects 16 certainly counted corrected reads instead of
20, because its second and third reads of a row follow the first within a
few cycles and may find the row scrubbed.

Runs
~~~~

All runs use the patched copy from ``make -f flow/eco.mk eco-source``.

``signoff run signoff/prf_bank_eco.toml -j 4 --only lock,design,bench --out build/eco/so_function``
passed the lock, the design check and all 12 bench runs (the frozen 11 and
``scrub``), in 5.2 s of simulation. The workload still gives 1.000 renames
and 4.000 bank accesses per cycle, and the operand latency is still 10. The
``scrub`` run reports::

   scrub: operand latency at most 10 in a stream of reads of a corrected row
   scrub: 72 of 72 reads of a corrected row counted in a busy bank
   model: scrubs 136 certain 99 possible, reads that may have counted 179

``make -f Makefile -f flow/eco.mk eco-function`` gave the same three passes.

``signoff run signoff/prf_bank_eco.toml -j 4 --only mutants,coverage --out build/eco/so_mutants``
passed with 100% of lines and branches, 26 of 30 mutants over all modules
and 19 of 20 in control logic, the same as the frozen bank. Four mutants
fell on changed lines and all were caught, the injection's new term and the
gathered flag by the frozen tests and the two on the capture of the input
register only by ``scrub``. The five survivors were in the reset of
``rel_valid``, the corrector and the injection's lane register.

The bench has since gained the directed tests listed under "Mutant
survivors" in ``doc/checks.rst``, and the patch applies to it unchanged.
``signoff run signoff/prf_bank_eco.toml -j 4 --only lock,design,bench,mutants --out build/signoff/mut.prf_bank_eco``
then passed the 12 bench runs and caught 27 of 30 mutants and 20 of 20 in
control logic. The lost reset of ``rel_valid`` (line 153 of the patched read
pipeline) fails ``reset``, and the inverted load of the armed lane (line 94
of the patched write buffer) fails ``ecc``. The three survivors left were the
corrector's, on the same bits as in the frozen bank, which no input at the
ports can show. The directed error cases of ``ecc`` pass with the scrub as
they are, because a scrub changes neither the data nor the error flag of a
read return, and the first read of a new single error counts once.

The ECO's configuration has the same backdoor run as the frozen bank, which
puts errors into the macro models (see "Errors put into the macros" in
``doc/checks.rst``), with the patched bench and model. After
``make -f Makefile -f flow/eco.mk eco-source``,
``signoff run signoff/prf_bank_eco.toml -j 4 --only lock,design,bench,mutants --out build/signoff/mut2.prf_bank_eco -v``
passed the 12 bench runs and the backdoor run, and caught 30 of 30 mutants
and 20 of 20 in control logic. The backdoor run catches the corrector's
three: ``outside`` of lane 7 stuck at 0 (line 50) and the correction of data
bit 5 of lane 0 and of data bit 8 of lane 4 stuck at 0 (line 53). The
design's bench alone still catches 27 of 30, which is what counts at a
release, because sign-off runs the backdoor run only for coverage and
mutants, on RTL. Every one of its 192 corrected reads is scrubbed, and the
model counts 192 certain scrubs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - frozen bank
     - with the scrub
   * - cells in the flow's synthesis statistics
     - 14,343
     - 15,537
   * - flops at synthesis
     - 3,700
     - 3,700
   * - bench runs
     - 11 of 11
     - 12 of 12
   * - backdoor run
     - 1 of 1
     - 1 of 1
   * - mutants, all and control (with the directed tests)
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - mutants, all and control (with the backdoor run)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - lines and branches
     - 100%, 100%
     - 100%, 100%

The new test fails on the frozen RTL. This was shown by sign-off's bench
check on a copy of ``designs/prf_bank_eco.json`` whose RTL files point back
to ``rtl/`` and whose only run is ``+test=scrub``, with the patched bench and
model (``signoff run build/eco/try/prf_bank_unpatched.toml -j 4 --only bench
--out build/eco/so_unpatched``). The run ends in ``BENCH FAIL (253 errors)``,
starting with::

   BENCH FAIL model @268: config addr 5 index 0  read: data 2, expected 1
   BENCH FAIL bench @268: scrub: bank 0 counted 1 and then 1 reads of a corrected row, expected 1 and then 0

Not checked here
~~~~~~~~~~~~~~~~

The physical ECO, and with it gate-level simulation, equivalence, timing and
the ``[frozen]`` comparison, is a separate step. Its outputs are named in
``signoff/prf_bank_eco.toml`` (``build/eco/prf_bank/``). The new path from
the macros through the corrector into the input register is as deep as the
existing one into the read-return register, but it ends at flops placed for
``wr_data``. The input register now also clocks on reads into an empty
buffer, which costs some clock and data power. The 520 new multiplexer
outputs feed flops that are already in the scan chains, and no flop is
added. Sign-off's ``[frozen]`` has no entry for macros alone, so that the
macros stay in place is not checked by this configuration.

Layout
------

The ECO is built by ``make eco-gds``, its views for the top are written by
``make eco-views``, and it is judged by ``make eco-signoff``.
``make eco-synth`` synthesizes the patched copy with the bank's own settings
into ``build/flow/prf_bank_eco/synth.v``. This netlist is ``files.synth`` of
the ECO, so the equivalence check proves the patched database against it.
The layout stages (``flow/eco/layout.mk``) work on a copy of the signed-off
database in ``build/eco/prf_bank/`` and rerun when the content of an input
changes:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - stage
     - what it does
   * - ``patch``
     - finds the changed cones (``flow/eco/cones.py``), adds them to the
       database, removes the gates that no longer drive anything and places
       the new cells beside their loads with every other cell held
       (``flow/eco/patch.tcl``)
   * - ``route``
     - repairs slew, capacitance, setup and hold with the margins of the
       bank's own repair stage, with the nets whose pins changed timed on
       the placement estimate, then routes every signal net again on new
       guides, except the clock nets whose pins are unchanged, which keep
       the signed-off tree's wires (``flow/eco/route.tcl``)
   * - ``repair``
     - extracts the routed wires and repairs what they miss: nets over the
       slew limit get repeaters, or a buffer for their far loads, and
       setup and hold are repaired with the route stage's margins; the
       bank is then routed again on a full global route, clock wires kept
       as above. A bank that meets timing and its slew limit
       as routed passes through unchanged (``flow/eco/repair.tcl``)
   * - ``final``
     - writes ``final.odb`` and ``final.def``, extracts ``final.spef`` and
       reports timing (``flow/eco/final.tcl``)
   * - ``gds``
     - streams ``final.gds`` with the bank's recipe
   * - ``views``
     - writes the abstract ``prf_bank.lef`` (``flow/common/abstract.tcl``)
       and the Liberty at SS, TT and FF (``prf_bank_slow.lib``,
       ``_typical.lib``, ``_fast.lib``, ``flow/common/views.tcl``, one
       session a corner) from ``final.odb`` and ``final.spef``. The top's
       sign-off and hand-off read these, with ``final.gds``, for the bank in
       all four placements. The abstract must equal the bank's, since the
       top is placed and routed on the bank's views.

Finding the cones
~~~~~~~~~~~~~~~~~

Gate and net names of the new netlist have nothing to do with the
database's, but register and macro names match. ``cones.py`` therefore
compares functions, not names. Both netlists are dumped through OpenROAD
(``flow/eco/dump.tcl``) so that their names are escaped alike, and every net
of both is simulated on 16,384 patterns of the same leaves (ports, register
outputs and macro outputs). A net of the new netlist with the same values as
a database net needs no new logic. Each block of 64 patterns has its own
share of ones at every leaf, from 2% to 98%. With even shares only, the
scrub condition (no uncorrectable lane in 16) never occurred, so the load
of buffer entry 0 looked unchanged.

A register, clock-gate or macro input whose function differs is a changed
endpoint. The script copies its cone from the new netlist down to nets that
the database already has. Among equal nets it takes the one nearest the
endpoint's old cone, so that the hold buffers there keep their work, and
otherwise the one nearest its root behind the port buffer. An AND2 that only
feeds an AO21 is merged into an AO22, which halves the multiplexer in front
of the input register. Run against the frozen netlist, the script finds no
changed endpoint, which is the check of the matching itself.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - changed endpoints
     - count
   * - ``write_data`` and ``write_row`` (input register)
     - 520
   * - entry code bits with the injection
     - 96
   * - ``g_drain[*].select``
     - 16
   * - ``entry_valid[0]``, enables of ``u_write_gate`` and entry 0's gate
     - 3

The patch adds 620 cells (513 AO22) and removes 76.

Status
~~~~~~

In the release run of release 1.0 (``runs/2026-12-24-release-1.0.rst``)
the ECO was applied inside ``make signoff`` to the bank built from an empty
build area (commit ``1e15633``, resumed at ``86d0aef`` with no stage input
changed) and signed off with the release bars (``signoff run
signoff/prf_bank_eco.toml -j 4 --release``): ``SIGNOFF PASS`` with 29
checks passed, setup +87.5 ps at SS, hold +3.1 ps at FF, port skew 45.5 ps,
static drop 0.48%, and mutants 27 of 30 and 20 of 20 in control (at a
release the backdoor run does not count, and the corrector's three
survivors stand again; ``doc/checks.rst``, Errors put into the macros). The
patch added 620 cells and removed 76 (635 changed endpoints). The route
stage's repair and routing took 40 minutes at four threads beside the top's
build, and the repair stage found timing and slew met as routed. Sign-off
counts 681 cells added, 76 removed, 9 resized and 2 moved, with 99.7% of
the start's instances unmoved. The bank's worst setup slack goes from
+96.2 ps before the change to +87.5 ps after it, in the same run; the hold
of +3.1 ps at FF is thin, and it is what flat timing with the ECO bank
starts from.

The earlier release build area (bank of ``9085359``, signed off at
``e682fe2``) gave setup +49.1 ps, hold +9.2 ps, port skew 46.1 ps and 675
cells added: the bank itself differed (see the release record).

On the bank of commit ``5d88bce`` the ECO was signed off before
(``signoff run signoff/prf_bank_eco.toml -j 4 --record`` on commit
``3416636``: setup +66.8 ps, hold +10.8 ps, port skew 45.8 ps, 679 cells
added, 76 removed). Before the clock nets kept their wires, the
routed-again tree put one port register 20 ps later and the port skew at
63.0 ps against 62.5. ``runs/2026-12-21-prf_bank-eco.rst`` and
``runs/2026-12-22-slew-by-pin-eco-clock-wires.rst`` have the figures and
the earlier attempts.