Cheonan-PRF plan
================

Cheonan-PRF is the renamed register file of one GPU shader sub-partition. It
holds 1,024 physical registers of 16 lanes by 32 bits for 32 warps of 64
architectural registers, so the file runs 2:1 oversubscribed. A register is
taken on a warp's first write of an architectural register and given back
after the last read, which the compiler marks with a release flag. The block
is built in ASAP7 at 800 MHz at the SS corner (0.63 V, 100 C).

The renaming follows the map table and free list of "Superscalar Processors:
Register Renaming, Reorder Buffers, and How Modern Cores Extract ILP"
(section 2.1), with the hardware threads of its section 13.1 taken as warps.
Here renaming virtualizes capacity. It does not remove false dependencies,
because the warp scheduler's scoreboard already orders a warp's reads and
writes.

What is seen at the ports is specified in ``interface.rst``. This document
covers how the block is built.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - macros
     - estimated cells
     - signal layers
   * - top
     - ``prf_top``
     - 1
     - none of its own
     - 15,000
     - M1 to M7
   * - rename partition
     - ``prf_rename``
     - ``u_rename``
     - 16 ``fakeregfile_32x46``
     - 20,000
     - M1 to M5
   * - bank partition
     - ``prf_bank``
     - ``u_bank0`` to ``u_bank3``
     - 5 ``fakeram_256x128`` each
     - 19,000
     - M1 to M6

M8 and M9 carry power only. The clock is ``clk`` and the reset ``rst_n``
(active low, synchronous). The modes are ``func`` (1.25 ns) and ``shift``
(scan shift, 10 ns). The write-buffer depth ``WB_DEPTH`` of ``prf_bank`` is the
sizing parameter (2 or 3). The SRAMs sit behind two wrappers
(``prf_map_ram``, ``prf_bank_ram``) and the clock gates behind one
(``prf_clock_gate``, around ``ICGx1_ASAP7_75t_R``).

A physical register ``p[9:0]`` lives in bank ``p[9:8]`` at row ``p[7:0]``. A
map entry is 11 bits (a valid bit and ``p``), so a warp's map row is 64
entries or 704 bits. Rename macro ``k`` holds entries ``4k`` to ``4k+3`` in its
bits 43:0, entry ``j`` of the macro at bits ``11j+10:11j`` with the valid bit
on top. A bank row is 16 lanes of a (39,32) SEC-DED codeword, 624 of the 640
bits of its five macros. Lane ``L`` sits at row bits ``39L+38:39L`` and macro
``m`` holds row bits ``128m+127:128m``.

Pipeline
--------

We count the clock edges from the one that accepts an instruction at the issue
port.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - what is registered
   * - 1
     - top, north strip
     - issue register
   * - 2
     - rename
     - input register
   * - 3
     - rename
     - map row read from the sixteen macros (data about 220 ps after the edge)
   * - 4
     - rename
     - sources selected from the 704-bit row and bypassed
   * - 5
     - rename
     - allocation, response and read requests
   * - 6
     - top, middle
     - request queues and response FIFO
   * - 7
     - bank
     - request register
   * - 8
     - bank
     - macro read, or write-buffer forward
   * - 9
     - bank
     - corrected data in the read-return register
   * - 10
     - top, north strip
     - two-entry read-return buffer

The operand is taken at the port at edge 11, so the latency is 10 against the
specification's bound of 12. That leaves two cycles for stages that placement
may ask for.

Every partition output is driven by a flop, and every partition input is
captured in a flop before it feeds more than a few gates. Readies that cross a
partition boundary (``req_ready`` from a bank, ``rr_ready`` into a bank) are
flop outputs, and a sender may transfer whenever such a ready was high. This
keeps every path between levels a plain flop-to-flop wire with repeaters, which
the port budgets below rely on.

Rename partition
----------------

The rename partition takes one packet a cycle and never stalls. The top only
issues into it when the request queues and the response FIFO have room.

Map row read
~~~~~~~~~~~~

The input register addresses the warp's row in all sixteen macros at once. The
row comes back after edge 3, and the three sources and the destination are
selected from it by 64-to-1 multiplexers of 11 bits. Their selects are decoded
to one-hot in the input stage and registered with the packet, so each select
bit runs only to the macro that holds its entry, and each macro's share is
OR-ed into the result. With binary selects, each select bit fanned out to all
sixteen macros across 240 um, and the routed partition missed setup by 88 ps on
that path. A write changes at most four entries (the
destination and up to three releases), and because the macros have a bit mask
it writes only those entries, with no read-modify-write. The write lands one
edge after the allocation.

Bypass and the rename loop
~~~~~~~~~~~~~~~~~~~~~~~~~~

A read and a write of one row at the same edge return the old row, so every
earlier instruction of the warp whose write has not reached the macros before
the read must be applied by bypass. That is up to three instructions ahead of
the one being read. Updates of instructions two or more ahead are applied at
edge 4 from a small table of pending writes. The instruction directly ahead is
still being allocated in the same cycle, so its result is applied inside the
allocation stage from its registered outcome.

This makes the allocation stage a one-cycle loop: the mapping, the releases,
the bank choice, the warp's count, the free-register queues, the rotating
pointer and the replay hold of one instruction feed the next one. Everything
that does not depend on the previous instruction is computed at edge 4, and
the loop only compares the three sources and the destination against the
previous instruction's destination and releases, forms a 4-bit mask of source
banks, and picks a bank.

Free map
~~~~~~~~

The 1,024-bit free map is held in flops. Each bank has a short queue of
prefetched free rows that a find-first search over that bank's 256 bits
refills, so the allocation picks among four queue heads and does no search. A
row that is in a queue is not marked free in the map. Up to eight registers
are freed in a cycle: a released read and a moved destination's old register
from each bank. The free count of a bank includes its queue.

Release rules
~~~~~~~~~~~~~

A released source's map entry is cleared at rename time and the warp's count
falls, while the physical register is returned to the free map only when its
bank reports the read done. Because the request queues are in order, a release
that travels with a read is only reported after every earlier read of that
register in that bank. The same holds for the old register of a moved
destination, which travels with the instruction's own read of that bank (there
is always one, since the destination is moved only when its bank is a source
bank).

Configuration
~~~~~~~~~~~~~

Quotas, the mapped counts, the policy, the free counts and the fallback count
live in the rename partition. Configuration packets pass through its pipeline
like instructions, so they act in order. Packets for the top's registers
(error counts and injection) are marked and answered by the top when the
response arrives there.

Bank partition
--------------

Each bank performs one access a cycle on its single-ported macros. A request
is registered at the bank's edge, and the macro read (or the write-buffer
forward) follows at the next edge. The corrected data is registered in the
read-return register one edge later. The read pipeline stalls in place on the
registered ready from the top, and a macro read is started only when a stage
is free to catch its data, because the macro's output is not held after the
next edge.

Both readies that cross the bank's edge are flops, so the bank cannot know
when it starts a read whether the top will take the previous one. A spare
request register behind the head lets ``req_ready`` be a flop at one request
a cycle, and a catch register behind the corrector takes the corrected data
in a cycle in which ``rr_ready`` holds the read-return register. With these
two, a bank reads in every cycle, where a single stage on each side would
read only every second cycle.

Writes arrive at most one a cycle and are always taken. They are encoded on
the way into the write buffer. A read has priority over a drain, and the
buffer drains on a cycle with no read to start, or takes the cycle when all
``WB_DEPTH`` entries are full. A second write to a buffered row replaces the
entry, and a read of a buffered row returns the buffered data. The corrector
sits after the macros and after the forward.

The bank's ports are listed below. A pulse is high for one cycle and counts at
the edge that samples it, like a transfer.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock and synchronous reset. From an edge with ``rst_n`` low,
       ``req_ready``, the valids and the events are low.
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - read request handshake. In an idle bank with ``rr_ready`` high, the
       read return transfers 3 edges after the request.
   * - ``req_row``, ``req_tag``
     - in
     - 8, 8
     - row to read, and the tag returned with it
   * - ``req_release``
     - in
     - 1
     - release of the row read
   * - ``req_free_valid``, ``req_free_row``
     - in
     - 1, 8
     - release of another row (the old register of a moved destination)
   * - ``req_zero``
     - in
     - 1
     - read of an unmapped source, answered with zero data, no event and no
       release pulse
   * - ``wr_valid``, ``wr_row``, ``wr_data``
     - in
     - 1, 8, 512
     - write, taken at every edge with ``wr_valid`` high
   * - ``inj_valid``, ``inj_lane``, ``inj_double``
     - in
     - 1, 4, 1
     - a pulse arms the next write with an error in lane ``inj_lane``
       (double when ``inj_double`` is set). A write at the same edge may take
       it.
   * - ``rr_valid``, ``rr_ready``
     - out, in
     - 1, 1
     - read-return handshake
   * - ``rr_data``, ``rr_tag``, ``rr_err``
     - out
     - 512, 8, 1
     - corrected data, the request's tag, and at least one uncorrectable lane
   * - ``rel_valid``, ``rel_row``
     - out
     - 1, 8
     - one pulse for each request with ``req_release``, with its ``req_row``
   * - ``rel_free_valid``, ``rel_free_row``
     - out
     - 1, 8
     - one pulse for each request with ``req_free_valid``, with its
       ``req_free_row``
   * - ``cor_event``, ``unc_event``
     - out
     - 1, 1
     - one pulse for each read with a corrected lane and no uncorrectable one
       (``cor_event``) or with an uncorrectable lane (``unc_event``), no later
       than two edges after its read return
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan shift enable and the eight chains, stitched in the flow

The release pulses come in request order, each no later than one edge after
the request's read return.

Top level
---------

Request queues and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top holds one request queue per bank, which takes up to three requests a
cycle in operand order and gives one. Because the queues are written five
edges after the issue, the issue ready reserves room for an instruction's
requests in every queue when it is accepted, and the rename output returns
what was not used. The queue depth is set so that a conflict-free stream of
three-source instructions never drops ``iss_ready``.

The response FIFO holds eight responses. Six lie in a store beside the rename
partition, and two wait at the north edge, a head that drives ``iss_rsp_*``
and a skid behind it, like the read-return buffers. ``iss_rsp_ready`` arrives
680 ps into the cycle, so it acts only on those two entries, and the store
sees a registered ready. The credit count takes a response's transfer one edge
late from a register, which costs the eighth entry. A response that finds the
store empty still goes straight to the head.

Writeback
~~~~~~~~~

Each writeback port transfers into a port register, which moves at the next
edge into a lane of three stages and then into the write register of its bank,
which drives the bank for one cycle. When both port registers target one bank,
the ports take turns. The losing port keeps its writeback and drops its ready
for that edge, so a writeback waits at most one edge and never falls behind a
younger one. The lanes move at every edge, and two writebacks granted at one
edge target different banks, so the lanes never meet at a write register.

A read spends four edges in the issue register and the rename partition before
its queue, so without the lanes a writeback would reach its bank three to four
edges ahead of a read issued at the same edge. Writebacks that follow reads of
one bank at the ports would then overtake them, keep the bank's write buffer
full and hold the reads back for as long as the stream lasts. With the lanes
every bank sees its reads and writes in port order, and a conflict-free stream
never fills the write buffer. A writeback reaches its bank five edges after
its transfer, six if it waited at a collision, so a read issued one edge later
still finds the data in the write buffer or the macros. The INJECT pulse to
the banks passes three registers as well, so it meets the writebacks that it
would meet without the lanes, give or take the one edge of a collision.

Read return
~~~~~~~~~~~

Each read return leaves its bank through the bank's registered stage and is
held at the north edge in a two-entry buffer. The ready from the pin is
registered there before it travels to the bank, about 230 um away, and the
second entry catches the beat that the bank sends in the cycle in which that
registered ready falls.

Clock, reset and test
---------------------

``clk`` enters at the centre of the south edge. The top builds a trunk up the
centre line with a branch to each partition's clock pin at the centre of its
north edge. Each partition builds its own tree, and the top balances its own
registers against the partitions' latencies from their timing views.

The top's tree is built and balanced on a clock wire estimate that matches
its global route. The router reads the top's clock nets with about 18% more
capacitance than a plain M5 wire, since each one reaches its pins through M2
and M3, so the tree is timed with 1.3 times M5's resistance and 1.1 times its
capacitance. Each clock gate is placed at the centre of its registers before
the tree is built, and every net longer than 100 um gets repeaters. The
registers north of the banks, those south of them and those in each gap
beside or between the banks hang on taps of their own, and each tap is
balanced on the registers that its tree clocks. The top's global routes
assign layers by resistance along the timing at hand, so that long nets
take the upper layers.

``rst_n`` is registered once in the top, and every partition is reset from
that register. The readies of the issue and writeback ports sample ``rst_n``
directly, so they fall at the edge that captures the reset and rise only once
all logic behind them has left reset. The map macros are not cleared by reset,
so the rename partition writes all 32 rows empty after reset while
``iss_ready`` stays low.

Every register is in a scan chain and every reset is synchronous, because
ASAP7's scan flops have no reset pin. Each partition has eight chains with scan
ports in its RTL, and the top's own registers form sixteen chains, 56 in all.
Each partition chain begins and ends on a plain register of the top
(``scan_in_stage`` and ``scan_out_stage``), so a chain through a partition is
two registers longer than its part inside. These 80 registers are not scan
flops, because they are part of the scan path already. A partition chain
with N scan flops inside is therefore N + 2 registers long, and since only
the SDFH flops invert, its output is inverted when N is odd. N follows from
the stitching by location and changes with each placement, so the scan
check measures every chain's length and parity on the routed netlists. Scan shift
returns to functional mode through a reset. Clock gates sit on the
write-buffer entries, the request queues and the wide pipeline registers, with
their test enable on ``scan_en``.

Each partition's eight chains are stitched by location after placement. The
flops are dealt into eight columns west to east, and each column is walked in
bands of eight rows. Every scan port has its own buffer. The clock tree is
built from ``clk`` with the SRAMs' clock pins taken off. Each SRAM then gets
a buffer of its own beside its clock pins, fed from the same net as a leaf
buffer of the free register tree (one with no clock gate above it) whose flops
are clocked with the flops that drive the SRAM's inputs. Hung on the leaf net
itself, an SRAM 100 um from the leaf's flops broke the clock slew limit there.
Setup and hold are then repaired at the slow and fast corners together, with
the hold of the scan inputs repaired against an arrival 50 ps early, because
their paths hold no logic and the routed tree clocked the chains' first flops
later than global routing estimated. A routed level that still misses timing
on its extracted parasitics is repaired once more and routed again. The SRAMs need 50 ps of hold
at every corner, and in a bank this and scan shift across the clock gates'
branches cost about 8,600 hold buffers.

Floorplan
---------

The north-edge pins are lane-major with lane 0 west, in the operand
collectors' order, so every read-return and writeback port spreads across the
whole width of the die.

The SRAMs keep their drawn orientation (R0, R180, MX or MY only). In a FinFET
process the fins and gates run one way across the die, and a macro turned by
90 degrees cannot be built, even though its abstract can be placed and routed.
A ``fakeram_256x128`` is 16.72 um wide and 84 um tall with its pins on one
long edge. A bank can therefore not be a stripe as wide as the die: a stripe
tall enough for the macros would hold the bank at about a quarter of its
utilization target. Each bank is instead a narrow block, its five macros in a
row along its south edge with their pin edges facing a few microns of free
space, the logic above them, and its data pins on its north edge.

The four banks stand side by side in one row, ``u_bank0`` west to ``u_bank3``
east, under a north strip that holds the top's wide registers and all port
pins. The rename partition sits in a stripe south of the banks, with the
request queues, the steering of the release reports and the counters beside
it.

.. list-table::
   :header-rows: 1

   * - stripe, north to south
     - height (um)
     - contents
   * - north strip
     - see Sizes
     - issue register, writeback input and steering registers, read-return
       buffers, all port pins, and the buses that cross to their lanes
   * - banks
     - bank height
     - ``u_bank0`` to ``u_bank3`` west to east, with 10 um channels between
   * - channel
     - 10
     - repeaters, request and release wires
   * - south stripe
     - rename height
     - ``u_rename`` in the centre, request queues, response FIFO and counters
       at both sides
   * - south strip
     - 12
     - clock, reset and scan pins

The blocks' corners stand on a grid of 1.728 um in x and 2.16 um (eight
rows) in y, which the M4 to M7 tracks share, so that the partitions' pins lie
on the top's tracks. The heights above are therefore rounded up: the channel
under the banks is 10.53 um and the south strip 12.96 um.

Each bank spans only a quarter of the die's width, while its lanes' pins span
all of it. About three quarters of each bank's read return and write data
therefore run east or west to their lanes. Nearly 2,000 such wires cross the
centre line, and they are spread in the north strip on M2, M4 and M6, where
no partition takes any layer. This crossing sets the north strip's height, and
it is the main routing risk of the top. Because the banks touch the north
strip, no data bus runs over a partition.

The requests and release reports run from the south stripe up the channels to
the banks' control pins, and the issue register's outputs run south to the
rename partition over the channels on M7.

Sizes
-----

Partition outlines
~~~~~~~~~~~~~~~~~~

A partition's core area is its standard-cell area at the floorplan, after the
scan flops are swapped in, plus its macros, divided by the utilization target.
The die's width is set by the stripe that the partition fills in the top's
floorplan. The core is that width less a margin of eight rows (2.16 um) on
each side, rounded down to whole sites (0.054 um), and its height is the core
area over that width, rounded up to whole rows (0.27 um).

A bank is 110 um wide. Its five ``fakeram_256x128`` take 83.6 um of the
105.68 um of core, and the 22 um left give each macro's pin edge 4.4 um of
free space. The macros stand in the order R0, MY, R0, MY, R0, so that
``u_ram1`` and ``u_ram2`` face each other across a channel of 8.8 um, as do
``u_ram3`` and ``u_ram4``, while ``u_ram0`` faces a channel of its own at the
west edge. With 2,503 um2 of cells and 7,022 um2 of SRAM, 54% asks for
17,640 um2 of core, which is 167.13 um tall. That leaves 81 um of logic rows
above the macros and their 2 um halo.

The rename partition fills the middle of the south stripe, 240 um wide, with
its sixteen ``fakeregfile_32x46`` in a row along its north edge. Its
3,159 um2 of cells and 1,634 um2 of macros at 52% give 9,218 um2, or 235.66
by 39.15 um.

.. list-table::
   :header-rows: 1

   * - partition
     - cells (um2)
     - macros (um2)
     - target
     - core (um)
     - die (um)
     - after placement
   * - ``prf_bank``
     - 2,503
     - 7,022
     - 54%
     - 105.68 x 167.13
     - 110.00 x 171.45
     - 54.6%
   * - ``prf_rename``
     - 3,159
     - 1,634
     - 52%
     - 235.66 x 39.15
     - 239.98 x 43.47
     - 51.3%

Utilization after placement counts the cells after repair and the macros,
without the taps. The outlines follow the RTL and are recomputed at every
floorplan.

.. list-table::
   :header-rows: 1

   * - partition
     - edge
     - layer
     - pins
   * - ``prf_bank``
     - north
     - M5
     - ``wr_data`` and ``rr_data`` lane by lane, lane 0 west, the other
       ``rr_*`` and ``wr_*`` pins and ``clk`` at the centre
   * - ``prf_bank``
     - west, from 3 um above the south edge
     - M4
     - ``req_*``, ``scan_en``, ``scan_in``
   * - ``prf_bank``
     - east, from 3 um above the south edge
     - M4
     - ``rel_*``, ``cor_event``, ``unc_event``, ``inj_*``, ``rst_n``,
       ``scan_out``
   * - ``prf_rename``
     - north
     - M5
     - ``in_*`` around ``clk`` at the centre, ``rel_*`` of banks 0 and 1
       west of them and of banks 2 and 3 east
   * - ``prf_rename``
     - west
     - M4
     - ``rsp_*``
   * - ``prf_rename``
     - east
     - M4
     - ``req_*``
   * - ``prf_rename``
     - south, centre
     - M5
     - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``

Four banks and three 10 um channels make the bank row 470 um wide, so the
rename partition leaves 115 um on each side of it in the south stripe for the
request queues, the response FIFO and the counters. A margin of at least
5 um at the west and east edges lets the top reach the outer banks' side
pins, and with the blocks' corners on the grid the die is 483.84 um wide. Below the north strip the
die needs 171.45 um for the banks, 10 um for the channel, 43.47 um for the
south stripe and 12 um for the south strip, 236.92 um in all.

Cell counts
~~~~~~~~~~~

The counts at first synthesis are recorded in ``runs/``. The bank came to
14,344 cells with ``WB_DEPTH`` at 3 and 11,532 at 2, against the estimate of
19,000, so the depth stays at 3, the nearer of the two. The rename partition
came to 26,747 cells against 20,000, and the top to 34,374 against 15,000
(the read-return buffers, the writeback path and the request queues alone
hold about 9,400 flops). The planned sizes were then corrected to the first
synthesis, at 14,500 cells for a bank, 26,500 for the rename partition and
30,000 for the top, and the specification's cell limits are twice these
(29,000, 53,000 and 60,000). With the writeback lanes the top
synthesizes to 36,526 cells, 13,240 of them flops
(``runs/2026-12-25-writeback-lanes.rst``).

.. list-table::
   :header-rows: 1

   * - level
     - planned size
     - limit
     - cells counted by sign-off
     - run
   * - ``prf_bank``
     - 14,500
     - 29,000
     - 14,338
     - ``signoff run --record`` on ``e428aa3``
   * - ``prf_rename``
     - 26,500
     - 53,000
     - 26,371
     - ``signoff run --record`` on ``bb6898a``
   * - ``prf_top``
     - 30,000
     - 60,000
     - 29,753
     - ``signoff run --record`` on ``11c273f``

Sign-off counts the cells of the synthesized netlist. The top's count of
29,753 is that of the netlist before the scan stages at the partition edges
(80 flops) were added.

Timing budgets
--------------

The port budgets of the top are the specification's. Inputs of the issue port
arrive 680 ps after the clock, those of the writeback ports 625 ps, and
read-return outputs must reach the pin 500 ps before the next edge. Signals that
run against an interface's flow (the readies and the issue response) get the
same share of the cycle on the outside. Clock, reset and scan ports get 625 ps
in ``func``, and every port 5 ns in ``shift``. Minimum delays are 0.

No timed path runs straight from a port of the top to a partition's pin.
The reset goes through ``rst_q``, and the scan ports go through the scan
stages. ``scan_en`` is wired straight through, but it changes only while the
clock is stopped, between shift and capture, so it has no timed path. Without
those, a scan input would arrive 625 ps after the clock at the top's edge,
cross the top and then need the partition's own 500 ps budget, and a scan
output would leave a partition as late as its 700 ps budget allows and still
have to reach the top's port by 625 ps. The budgets on such a path add up to
more than the cycle, so no top can meet them, and the partitions' scalar
timing views hide this at the top. Note that ``scan_in`` is timed in
``func`` too, because the SDFH Liberty has an SI arc with no condition on SE.
``scan_en`` is held by case analysis in both modes.

Port budgets of the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal between the top and a partition runs from a flop to a flop, with
at most a few gates at the receiving end, so a port budget splits the cycle
between a repeated wire outside and a flop with little logic inside. The
longest such wire is a lane's bus from a bank at one end of the row to its
lane's pins at the other, about 350 um along the north strip and some way
across it. We measured a 450 um run at SS with LVT repeaters, the 5% late
derates and the platform's wire values (``make wire-delay``):

.. list-table::
   :header-rows: 1

   * - repeater pitch
     - layer
     - clock to output (ps)
     - arrival at the far flop (ps)
     - setup (ps)
   * - ``BUFx12f`` every 100 um
     - M7
     - 108.5
     - 273.2
     - 15.7
   * - ``BUFx12f`` every 75 um
     - M7
     - 101.5
     - 297.2
     - 9.7
   * - ``BUFx12f`` every 150 um
     - M7
     - 124.1
     - 274.0
     - 22.7
   * - ``BUFx12f`` every 100 um
     - M5
     - 112.2
     - 320.8
     - 18.1
   * - ``BUFx12f`` every 100 um
     - M4
     - 116.3
     - 340.9
     - 19.6

The clock to output includes the load of the first wire segment. A pitch
of 100 um is the best of those tried, and M4, which carries the horizontal
runs in the strips, is the slowest layer, at 341 ps for the whole run.

A partition input is driven from a flop of the top and gets 500 ps outside.
The whole run on M4 takes 341 ps, detours add about a fifth of the wire
(45 ps), and the skew that the top's tree may leave between its registers and
a partition's is up to 30 ps. That is about 415 ps, and the rest is kept for
routes that cannot take the straight line. The inside keeps
1,250 - 35 - 500 = 715 ps for the port buffer, the few gates of qualification
and the setup of the capturing flop.

A partition output is driven by a flop and gets 700 ps outside, which leaves
515 ps inside. After placement the outputs reach their pins 114 to 204 ps
after the clock in a bank and 127 to 269 ps in the rename partition, so the
inside needs about half of its share. Outside, the wire after the driving flop
takes about 225 ps on M4, and with the detours, the skew and the setup about
320 ps. The remaining 380 ps are for the top's logic in front of its
registers, which sits on the partitions' outputs: the request queues take up
to three writes a cycle steered by ``req_bank``, and the response FIFO is
written from ``rsp_*``.

The release reports run from a bank's flops straight to the rename
partition's, with no register at the top. The two budgets do not add up for
them, so the top times these wires flat. A bank's ``rel_*`` reach its pins
195 ps after the clock and the rename partition needs them 94 ps before the
edge, which leaves over 900 ps for a wire of at most about 250 um.

Power
-----

The top's grid is a mesh on M8 and M9 fed from bumps on a regular pitch, which
sign-off is given as its power sources. Each rail has a bump every 40 um in
both directions, and the VSS bumps sit half a pitch off the VDD ones, so the
two form a checkerboard 28 um apart. A bump's 16 um pad covers two or three
M9 straps of its rail (2 um wide, every 6 um), and sign-off gets nine feed
points along each of them (``signoff/prf_top.bumps.toml``, written by
``make top-bumps`` from the grid).

The M8 and M9 straps are the widest that the deck's 1 um spacing for wide
metal allows at that pitch. Those layers have about the sheet resistance of
M7 (0.4 ohm a square). In a drop analysis of the grid alone, with only the
partitions' power, a mesh of 1.6 um straps every 20 um dropped 8.6%, most of
it under the rename partition.
That partition draws 97 mW in a fifteenth of the die, through its M5 pins.
The top therefore runs its own M6 straps over it at 0.576 um every 2.88 um
(the deck allows at most 0.64 um on M6) and M7 straps at half the pitch of
the rest of the die. The same analysis then read 1.4% (an estimate, without
the top's own cells), and sign-off read 1.35% on VDD and 1.12% on VSS on the
routed top of commit ``e8ab1b3``. The core grid joins each cell rail to each
M7 strap by a via stack whose M3 and M4 pads cross half a micron of tracks,
so the top's cells are kept out from under the M7 straps by placement
blockages (``flow/prf_top/strap_blockages.tcl``); fill covers those sites. The bank grid runs rails on M1 and M2
and straps on M5 and M6, with its pins on M6, and the rename grid ends on M5.
The specification's static-drop limit of 3% per rail is shared out as 2% for
the top and 1% for each partition, since the drops of the levels add. Each
``fakeram_256x128`` is taken at 4 mW and each ``fakeregfile_32x46`` at 1 mW.

Deviations
----------

The bank rule (a destination goes to a bank that none of its sources uses) is
broken in two cases. When no eligible bank has a free register, an unmapped
destination takes a register from the source bank with the most free
registers, and the event is counted in FALLBACK. Without it, every warp can
wait for good on one full bank. A mapped destination in a source bank that
finds no free register in an eligible bank keeps its register, uncounted.
