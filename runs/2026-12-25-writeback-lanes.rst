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
(17,680 violations), and that route was in its second pass when this record
was written.

Not checked
-----------

No proof covers the lanes. The arbitration and the lanes are judged by the
bench only. The top's ECO stage's detailed route, its final stage, GDS
and sign-off were not finished in this record.
