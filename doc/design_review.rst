Design review
=============

The plan was reviewed against the requirements alone, before any design work,
by reviewers who had no part in it. The first pass worked ordinary traffic
through it, the second its limits, errors and mode changes, and the third its
area, pin, routing, timing and power budgets. A second review of the plan
(S1 to S4) followed. Each finding below has its failing case, its severity,
the fix, and the test or run that covers it. Bench runs are named by their
plusargs. The revised plan got a third review (T1 to T14) before its RTL was
integrated.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A retry lets younger instructions of the warp overtake. Warp 7 issues
       i (allocates, warp at quota) and then i+1, which releases r1. If i is
       answered retry and i+1 completes, r1's register is freed, and the
       replayed i reads a register that is gone.
     - high
     - A retry holds the warp in replay: every later instruction of the warp
       is answered retry with no effect until the retried slot is issued
       again.
     - bench ``test=directed``: retry with up to six younger instructions in
       flight
   * - R2
     - Reset leaves stale map rows in the macros while the free map comes out
       all free, so a register still named by warp 5's old map is given to
       warp 9.
     - high
     - After reset the rename partition writes all 32 rows empty with
       ``iss_ready`` low. Shift returns to functional mode through a reset.
     - bench ``test=reset`` (the four-state simulation is not written yet)
   * - R3
     - A released source that is also the destination (r1 = r1 + r2, release
       on r1) is cleared and kept at once, so its register is freed while
       still mapped.
     - high
     - The release is dropped unless the destination is moved to a new
       register, in which case the old one is released after its read.
     - bench ``test=directed``: accumulate
   * - R4
     - A warp at its quota retries a net-zero instruction for good, because
       its own release is not counted. With all free rows in banks that every
       warp's next instruction reads, every warp retries.
     - high
     - Releases are netted against the allocation. The quota sum is capped.
       With no eligible free row, the source bank with the most free rows is
       used and counted.
     - bench ``test=directed`` (netted quota), ``test=full`` (fallback, full quotas)
   * - R5
     - The readies cannot fall in the cycle in which reset is asserted, so a
       packet and a writeback are accepted at the edge that resets the logic
       behind them.
     - medium
     - ``rst_n`` is registered once and the partitions reset from that
       register. The ready flops sample ``rst_n`` directly.
     - bench ``test=reset`` with every valid held high
   * - R6
     - Fixed priority of writeback port 0 holds a port 1 write back without
       bound, so a consumer issued after the write reads stale data.
     - high
     - The ports take turns on a collision, and the interface states that a
       read issued one edge after a writeback's transfer sees the data.
     - bench ``test=writeback``: both ports on one bank with dependent reads
   * - R7
     - An instruction that names one register twice, both with release, frees
       it twice and the row is handed to two destinations.
     - medium
     - Only the last request naming the register carries the release.
     - bench ``test=directed``: duplicate released sources
   * - R8
     - A map write that lands at edge 6 is missed by a rename three
       instructions later, which keeps a register that is then freed.
     - medium
     - The bypass covers every instruction of the warp whose write has not
       reached the macros, and a same-edge read and write returns the old row.
     - bench ``test=directed``: release and redefinition 1 to 5 apart
   * - R9
     - The space from ``u_rename`` to ``u_bank2`` came to 17 um, over the
       12 um limit for plain channels.
     - medium
     - The rename partition takes the whole height of the middle stripe, so
       every plain channel is 10 um.
     - floorplan check in CI (channel widths)
   * - R10
     - The stripe heights added to 280 um, not the stated 290 um.
     - low
     - The table was corrected (superseded by S3's floorplan).
     - floorplan check in CI (outline and aspect)
   * - R11
     - The top cannot be built in 15,000 cells: the read-return buffers,
       writeback registers and steering alone come to about 9,300.
     - low
     - The first synthesis decides the planned size.
     - cell counts at first synthesis in ``runs/``

Two points were left as risks. The two-entry read-return buffer works only if
the bank's read pipeline stalls on the registered ready and starts a macro read
only with a stage free to catch its data. The macro orientation point was
taken up again by S3.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - All 32 quotas at 32 add up to 1,024. Each warp maps 32 registers and
       the free map is empty. Every warp's next instruction is r40 = r1 + r2
       with r1 released: the netted count passes the quota, no bank has a
       free register, and all 32 warps retry for good.
     - high
     - The quota sum is capped at 1,023 and a quota below the warp's mapped
       count is refused, so one register is always free or about to be freed
       by a pending read, and a net-zero instruction can complete.
     - bench ``test=full``: all warps at quota with the sum at 1,023
   * - S2
     - Warp 0 releases r5 (register 300), which is then given to warp 1.
       Warp 0 names r5 with release again. Sent as a read with its stale
       number, it reads warp 1's data and frees register 300 under warp 1.
     - high
     - An unmapped source releases nothing and changes no count. It is sent
       as a zero request, which the bank answers with zero data and its tag.
     - bench ``test=directed``: unmapped released source
   * - S3
     - All bank SRAMs were turned by 90 degrees to face their pins north. In a
       FinFET process fins and gates run one way across the die, so a turned
       macro cannot be built, although its abstract places and routes.
     - high
     - Macros keep R0, R180, MX or MY. Each bank is a narrow block with its
       macros in a row along its south edge, and the four banks stand in one
       row under the north strip (T3 moved them out of two rows of two).
     - floorplan check in CI (macro orientation)
   * - S4
     - r1 = r1 * r2 + r3 with r1 in bank 0, r2 in bank 1 and r3 in bank 2
       keeps its destination in bank 0, a source bank, while bank 3 is idle.
       A stream of them halves the rename rate.
     - medium
     - A mapped destination in a source bank is moved to a new register in an
       eligible bank when one has a free register. The old register is
       released with the instruction's read of that bank, after every earlier
       read of it.
     - bench ``test=directed``: moved destination

Review of the revised plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - With one request register behind a registered ready and one catch
       stage behind the registered read-return ready, a bank starts a read
       only every second cycle, so a conflict-free stream runs at half rate.
     - high
     - The bank has a spare request register and a catch register after the
       corrector, so it reads every cycle.
     - bench ``test=workload`` (renames and bank accesses per cycle)
   * - T2
     - A writeback reaches its bank three to four edges before a read issued
       at the same edge, and a full write buffer stops reads while one write
       arrives in every cycle. Three reads of bank 2 followed by twelve
       writebacks to it, one access of the bank a cycle at the ports, return
       the last read after 20 edges, and with 60 writebacks after 41.
     - high
     - A granted writeback passes a lane of three registers after its port
       register (3,138 flops in the two lanes), and the INJECT pulse is
       delayed to match, so every bank sees its reads and writes in port
       order. A writeback that loses a collision waits in its port register
       with the port's ready low, so it is late by one edge at most.
     - bench ``test=burst`` at ``WB_DEPTH`` 3 and 2, and the colliding cases
       of ``test=writeback``
   * - T3
     - With two rows of banks, 1,024 wires cross the centre line in the
       middle stripe, where the rename partition leaves the top only M6
       (718 tracks).
     - high
     - The banks stand in one row under the north strip, where every
       crossing runs on M2, M4 and M6 with no partition below.
     - top global route (north strip overflow)
   * - T4
     - Two reads of one bank in an instruction whose destination moves: the
       old register rides on the first, is freed and reallocated while the
       second is stalled, and the second reads the new owner's data.
     - high
     - The old register rides on the instruction's last read of that bank,
       and the interface says so.
     - bench ``test=directed``: moved destination with two reads in its bank
   * - T5
     - A late writeback of an older instruction lands in a register that a
       moved destination has already given back to another warp.
     - medium
     - The interface states the write-after-write rule for the scheduler.
     - the bench's scheduler holds an instruction whose destination still
       has a writeback pending
   * - T6
     - With every quota at 31, a warp that needs 32 registers retries for
       good, so "cannot deadlock" needs a precondition.
     - medium
     - The interface states the precondition and the outcome.
     - bench ``test=full``
   * - T7
     - Whether a register released by a read is free for a later instruction
       depends on when the bank performed the read, which the ports do not
       show.
     - medium
     - The interface gives the window in port terms, and the model accepts
       either outcome inside it.
     - reference model
   * - T8
     - The plan named sizes and partition budgets that it did not give.
     - medium
     - Sizes and budgets are derived from the first synthesis and placement.
     - ``runs/`` sizing record
   * - T9
     - A counter clear issued after a read can land before the read is
       counted.
     - low
     - The interface states which reads a clear sees.
     - bench ``test=ecc``
   * - T10
     - A read-return valid reset from the registered reset would allow a
       transfer one edge into reset.
     - low
     - Already held: every port valid has ``rst_n`` in its register's input.
     - bench ``test=reset``
   * - T11
     - A mapped destination that cannot move stays in a source bank, a second
       break of the bank rule that was not listed.
     - low
     - Listed as a deviation, and not counted.
     - bench ``test=directed``
   * - T12
     - A moved destination whose source carries the release could be counted
       as released twice.
     - low
     - The interface counts it once.
     - bench ``test=directed`` (MAPPED before and after)
   * - T13
     - An injection applied in the top before the encoder stores a valid
       codeword, so nothing is corrected.
     - low
     - Already held: the injection travels to the bank and is applied after
       the encoder.
     - bench ``test=ecc``
   * - T14
     - The top's own structures come to 18,000 to 20,000 cells, not 15,000.
     - low
     - The first synthesis decides (28,862 cells before the flow's buffers).
     - ``runs/`` sizing record

Review of the scan stages
-------------------------

Flat timing with the scrub-on-read bank showed that the written budgets could
not all be met where a scan port of the top was wired straight to a
partition's scan pin (U1). The fix, a register of the top at each end of every
partition chain, changes the scan structure, so the plan as changed was
reviewed again against the requirements alone (U2 to U6).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - ``scan_in[13]`` arrives 625 ps after the clock at the top's edge and
       runs straight to ``u_bank1``'s ``scan_in[5]``, which the bank closes
       to a 500 ps input budget. No top can meet both, and the partitions'
       scalar views hid it: flat timing with the scrub-on-read bank missed
       setup by 19.0 ps. The scan outputs have the same shape against the
       700 ps output budget and the top's 625 ps.
     - high
     - Every partition chain begins and ends on a plain register of the top
       (``scan_in_stage``, ``scan_out_stage``), so the top's and the
       partitions' budgets add up on every path across a partition edge
       from or to a top port.
     - ``make flat`` and ``make flat-eco``, whose reports list each
       interface's slack against its budget
   * - U2
     - The plan's widths (four banks, three 10 um channels, 470 um) put the
       outer banks' side pins on the die's edge, where the top cannot reach
       them.
     - medium
     - The plan gives the side margin of at least 5 um that the floorplan
       has, and the built width of 483.84 um.
     - floorplan check in CI (channels, arrangement, outline)
   * - U3
     - The release reports run from a bank's flops to the rename
       partition's. A bank may drive them as late as 515 ps after its clock
       and the rename partition may need them by 500 ps, so the budgets
       leave the wire nothing.
     - medium
     - None in this release. The plan already times these wires flat, where
       they arrive about 195 ps after the clock, and a pin budget for them
       would rebuild every level. The flat report lists both ends against
       their budgets, so a later bank that delivers them later shows there.
     - ``make flat``, ``make flat-eco`` (budget rows ``rel``)
   * - U4
     - The chain length and the inversion that a tester must expect were not
       given, and the stages do not invert while the SDFH flops do.
     - medium
     - The plan states the rule (N + 2 registers, inverted when N is odd)
       and the integration notes give the lengths, which the scan check
       measures on the routed netlists.
     - ``make check-scan-prf_top``
   * - U5
     - ``scan_en`` is still wired straight from the port to every
       partition, against the plan's sentence that no port is, and nothing
       times it.
     - low
     - The sentence now names the timed paths only. ``scan_en`` changes
       with the clock stopped, so it has no timed path, and the integration
       notes state this for the tester.
     - none, a protocol assumption
   * - U6
     - The plan's round sizes (110 um banks, 10 um channels, 115 um) do not
       fall on the 1.728 um block grid.
     - low
     - The flow places every block on the grid, and the plan gives the
       built outline.
     - ``make top-floorplan``, floorplan check in CI
