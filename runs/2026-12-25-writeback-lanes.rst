Writeback lanes behind the port registers
=========================================

With both writeback ports writing one bank, a read issued one or two edges
after a writeback could return the old data, and the writeback at an INJECT
packet's issue edge took the error. Both came from the writeback delay line
of ``ae56f9c``.

Cause
-----

Each port's delay line of three registers sat ahead of its port register
and moved only when that register was empty or granted. The ready's
lookahead saw only the port register's next move, so a port kept taking
writebacks at full rate while the collisions of the ones it had taken still
lay three edges ahead, and each collision lost there stopped every writeback
behind it for one edge. Reads and the INJECT pulse take a fixed number of
edges, so a writeback with k writebacks ahead of it on its port reached its
bank about k edges late. A stand-alone Icarus run of ``prf_top_writeback``
with both ports writing bank 0 from edge 14 shows the line filling while the
write registers run one a cycle::

    edge 14: wb0 transfer preg 16     edge 14: wb1 transfer preg 32
    edge 15: wb0 transfer preg 17     edge 15: wb1 transfer preg 33
    edge 16: wb0 transfer preg 18     edge 16: wb1 transfer preg 34
    edge 17: wb0 transfer preg 19     edge 17: wb1 transfer preg 35
    ...
    edge 28: write reg of bank 0 holds row 37 (loaded at previous edge)

Row 37 transferred at edge 19 and was written at edge 27, eight edges later
instead of four.

Fix
---

The ports transfer into their port registers as before the delay line:
turns on a collision, and the losing port keeps its writeback and drops its
ready (``rtl/prf_top_writeback.sv``, ``2ab946c``). A granted writeback then
passes three stages of its port's lane, which move at every edge, into its
bank's write register. Writebacks granted at one edge target different
banks, so the lanes never meet at a write register. A writeback now waits at
most one edge, and without a collision it reaches its bank at the same edge
as before. In the same run the ports took turns, and no row was written
more than five edges after its transfer::

    edge 14: wb0 transfer preg 16     edge 14: wb1 transfer preg 32
    edge 15: wb0 transfer preg 17     edge 16: wb1 transfer preg 34
    edge 17: wb0 transfer preg 19     edge 18: wb1 transfer preg 36
    ...
    edge 24: write reg of bank 0 holds row 36 (loaded at previous edge)

The INJECT pulse keeps its three registers. The quiet window of the
scrub-on-read change holds as written in ``doc/eco.rst``, now with a
collision's edge inside it.

Tests
-----

The ``writeback`` test now runs the colliding cases first (``c348637``,
``doc/checks.rst``, Colliding writebacks): 288 reads issued 1 to 4 edges
after a writeback W with 0 to 8 writebacks ahead of it on its port, for each
bank and port, and 40 INJECT packets for bank 1 at offsets 3 to 22, single
and double.

.. list-table::
   :header-rows: 1

   * - RTL
     - reads that returned old data
     - injections outside the window
     - result
   * - delay line (``eb382e2``), frozen and patched
     - 96 of 288
     - 40 of 40, each on the writeback at the issue edge
     - BENCH FAIL (136 errors)
   * - lanes (``2ab946c``), frozen and patched
     - 0
     - 0, each on the writeback 3 edges after the issue
     - BENCH PASS

On the old RTL the reads missed with 2 or more writebacks ahead at 1 edge
and 3 or more at 2 edges on the port that lost the first collision, one
more on the other. The first failure::

    BENCH FAIL model @163: port 0 tag 28 register 0: data or error flag wrong (err 0, written err kind 0 lane 0 at edge 152, issue edge 153)

The other tests pass on the lanes with the Verilator bench at ``WB_DEPTH`` 3:
workload (1.000 renames and 4.000 bank accesses a cycle), latency (10),
burst (10), reset, ecc, directed, full and random on the frozen sources, and
scrub, burst, ecc, directed and writeback on the patched copy. The
four-state check (``make check-xprop``) passes on the patched sources.

Layout of the top
-----------------

The top synthesizes to 36,526 cells, 13,240 of them flops, against 36,527
and 13,240 with the delay line. The top's layout of ``480f65d`` and
``879ff30`` is superseded: its ECO stage's detailed route was stopped at
70% of its first pass (12,495 violations) when the session ended, and the
top was laid out again from synthesis on the lanes, at 12 threads, with
the stage scripts of ``879ff30``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS, ``scan_en`` low
     - hold FF
     - other
   * - clock tree
     - +3.4 ps
     - +4.1 ps
     - 8,697 hold buffers, 2,663 of them ending on the lanes and port
       registers
   * - global route, before repair
     - -37.2 ps
     - -71.3 ps
     -
   * - global route, final
     - -151.2 ps (TNS -1.1 ns)
     - -7.3 ps
     - no overflow
   * - detailed route
     -
     -
     - 9 markers after 7 passes (28,013, 3,732, 2,577, 89, 18, 9, 9)

The worst path after the global route runs from the rename partition's
``req_bank[2]`` to the clock gate of a request queue entry, through a
BUFx6f of 179.5 ps on a long net, which the ECO stage is there to repair::

    385.6  843.1 ^ u_rename/req_bank[2] (prf_rename)
    ...
    179.5 1705.9 v _44472_/Y (BUFx6f_ASAP7_75t_SL)
     57.7 1763.6 v wire7842/Y (BUFx6f_ASAP7_75t_L)
          -151.2   slack (VIOLATED)

The ECO stage then stopped in its repair. On the extracted wires it read
-55.9 ps at SS, its slew pass added 1,402 cells on 580 nets over the slew
limit, and the incremental global route that runs under the repair stopped
at the setup repair's first pass::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

It had stopped the same way once before, on the top of ``3416636``. The
stage now runs its repair with no global route in the session and gives the
changed nets guides from a global route of the whole top by resistance, as
the bank's ECO does (``23ba0e2``).

On ``23ba0e2`` the repair ran through. The global route that follows it
routed the 2,969 changed nets (72,596 um) in 1 min 15 s without overflow,
and the nets that keep their wires were left as they were.

.. list-table::
   :header-rows: 1

   * - ECO stage
     - setup SS, ``scan_en`` low
     - hold FF
     - other
   * - as extracted
     - -148.0 ps (TNS -1.4 ns)
     - -17.5 ps
     - 1,851 pins over the 280 ps repair limit
   * - after the repair, on its estimate
     - -18.0 ps, one endpoint (``u_response.north_ready``)
     - +10.0 ps
     - 78 hold buffers, 242 cells resized, 2,969 nets changed

Its detailed route reported 16,709 violations after the first pass and 988
after the second, and stopped in the third::

    [ERROR DRT-1231] Pin u_return2.rr_data\[199\]$_DFF_P_/SE does not have access point
    eco: scan_enable_leaf_397_net loses its wires after DRT-1231

The stage's retry then started the detailed route again from its first pass
(17,680 violations). That route came down to 968 violations by its fifth
pass and stayed at exactly 968 through its 64th, and the stage wrote its
database with them. Of the 968, 543 are shorts, mostly on M2, and 435 of
those lie between a net that the repair added and one that kept its wires.
Most of them sit in the rows just north of the banks' edges (y from 238 to
272 um), where the top's logic meets the banks' pins::

    violation type: Short
        srcs: net:u_return0.bank_data\[328\] net:slew_split_159_net21441
        bbox = (90.0670, 240.9120) - (90.1130, 240.9300) on Layer M2

The legalizer had put the 1,718 new repeaters and hold buffers over the
kept wires of nets that the repair left alone, and the router did not move
those wires out of the way. The route stage, which routes from guides
alone, had left 9 markers after seven passes. The ECO stage now takes the
wires off every signal net after its repair and routes the whole top again
from a global route of all nets by resistance (``25e6558``). The repair
itself is unchanged and gave the same figures again. The global route of
all 65,958 nets took 21 min 19 s and left an overflow of 72 (35 on M6, 25
on M4, 9 on M2), all of it beside the east end of the rename partition
(x from 340 to 360 um, y from 20 to 80 um), where the request queues of
bank 2 sit.

The detailed route from those guides reached no marker after eight passes
(29,157, 3,764, 2,439, 67, 7, 6, 6 and 0) in 1 h 32 min, at 30.5 GB at
the most. The new route cost the timing that the repair had reached on its
estimate. Extracted, the routed top read -267.0 ps at SS with ``scan_en``
low (652 endpoints, TNS -36.6 ns) and -27.2 ps of hold at FF, with 146 pins
over the slew limit. The worst paths start at the rename partition's
``req_bank`` outputs, whose nets the new global route left long and low::

     1   85.3  555.2  478.6  939.6 ^ u_rename/req_bank[4] (prf_rename)
     8   20.5   57.6  231.2 1170.8 ^ wire7188/Y (BUFx16f_ASAP7_75t_SL)
    ...
                            -267.0   slack (VIOLATED)

The final stage's patch repaired hold and slew only. It now repairs setup
too, on the extracted wires of the routed top, gives the changed nets
guides from a global route after the repair rather than an incremental one
during it, and routes the nets that any marker names once more before it
gives up (``bbbd937``).

Two more faults of the final stage showed on that top. The swap pass's
hold part reads each candidate cell's setup slack with ``scan_en`` set and
then taken back, which times the whole top again every time, and after 30
minutes it was still on its 20 hold endpoints. The top's swap pass now
makes no hold swaps and leaves those endpoints to the patch's hold buffers
(``9379e2d``). Then the patch's route stopped at once::

    [ERROR DRT-0222] Pin clkbuf_1_1__f_gen_queue\[2\].u_queue.gen_store\[10\].entry_clock/Y is not visited by any guide

The patch copies a clock buffer next to a group of far sinks, and here
both groups of one queue entry's buffer (8 sinks each, 57 and 61 um away)
went to copies. The buffer was left driving a net with no sink, which the
global route skipped and which still held the guides of its old route. The
patch now takes such a buffer out together with its net (``2af655f``).

On the third try the patch read -231.2 ps at SS with ``scan_en`` low before
its repair. Its repeaters on the 27 nets over the slew limit (58 cells)
took that to -47.9 ps on their estimate, and its setup repair to +11.0 ps
(5 cells resized, one buffer removed). It then added 95 hold buffers at
input endpoints and output ports and repaired hold at 66 endpoints, and
changed 434 nets, which its global route routed in 28 s.

The patch's route kept every other wire and reached no marker after six
passes (1,294, 97, 48, 4, 4 and 0) in 71.6 min, so its retry of the nets
that markers name was not needed. The second swap pass made 23 more cells
faster. The final stage's own extracted timing of the routed top:

.. list-table::
   :header-rows: 1

   * - final stage of ``2af655f``
     - value
   * - setup at SS, ``scan_en`` low
     - +9.7 ps
   * - hold at FF
     - -0.7 ps, ``u_response.store_count[0]`` to ``u_response.skid[2]``,
       whose clocks arrive 327.7 and 475.2 ps after the source
   * - clock pins over the 320 ps slew limit
     - 4, the worst ``clock_tap_gap3_pad_0/A`` at 367.1 ps
   * - register clock skew at SS
     - 316.5 ps (insertion 557.4 to 873.9 ps)
   * - cells, cell area
     - 63,908, 10,493 um2

The scan shift through all 56 chains of this top passes (``make -f
flow/checks.mk check-scan-prf_top``), and so does the physical check (SLVT
8.4% of the top's cells, 11.4% of all levels).

Sign-off and flat timing
------------------------

``make signoff-prf_top SIGNOFF_FLAGS=--record`` on that top (``-j 8``, 2 h)
gave SIGNOFF FAIL with 26 checks passed. It passed the function,
equivalence, crossing, placement, grid, IR drop (1.35% VDD, 1.12% VSS),
LVS, routing, DRC and levels checks, met setup (+6.1 ps at SS in func), and
missed three items::

    FAIL  slack        28 of 30 items passed, 1044 s
            fail hold/func/FF: -0.000664 ns (at least 0), u_response.store_count[0]$_SDFF_PN0_/QN to u_response.skid[2]$_DFF_P_/D; 1 of 29142 endpoints miss
    FAIL  electrical   7 of 13 items passed, 1038 s
            fail slew/func/SS: 4 pins over; worst clock_tap_gap3_pad_0/A 0.3671 ns (at most 0.32), clkbuf_0_u_writeback.gen_bank[1].u_write_gate.gated_clk_clone_4/A 0.3601 ns (at most 0.32)
    FAIL  clocks       9 of 10 items passed, 2522 s
            fail port_skew/func/SS/clk: 0.071421 ns (at most 0.0625), u_issue.in_dst_reg[0]$_DFF_P_/CLK at 0.5667, mean 0.6381; 43 of 3336 port registers over

Flat timing reads the same hold miss a little worse, on two paths into
``u_response.skid``:

.. list-table::
   :header-rows: 1

   * - run
     - setup SS
     - hold FF
     - budgets broken
   * - ``make flat``
     - +9.1 ps
     - -2.8 ps (2 endpoints, TNS -3.5 ps)
     - 54
   * - ``make flat-eco``
     - +10.1 ps
     - -2.8 ps (2 endpoints, TNS -3.5 ps)
     - 51

Every miss sits on the clock tree of this top: the registers of
``u_response.skid`` are clocked up to 147 ps after their sources, the port
registers spread over 71.4 ps, and the ECO stage's route of the whole top
lengthened the clock nets of two clock taps and one write-register gate
clone past the slew limit. They stand in ``signoff/pending``. The next
step is a last ECO on the routed top (hold buffers into ``u_response.skid``,
buffers on the three clock nets, and delay on the early port registers).

Not checked
-----------

No last ECO on the routed top has been written or run yet.

The hand-off views of the three levels (``make handoff-collect``) matched
sign-off within 2 ps in both modes at SS, TT and FF (``make
handoff-check``: HANDOFF TIMING PASS for the scrub-on-read bank, the rename
partition and this top).
