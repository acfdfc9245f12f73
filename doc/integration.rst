Cheonan-PRF integration notes
=============================

Cheonan-PRF is delivered as one hard block, ``prf_top``, 483.84 by 322.65 um
in ASAP7. It contains four bank partitions (``u_bank0`` to ``u_bank3``, module
``prf_bank``) in a row under a north strip, and one rename partition
(``u_rename``, module ``prf_rename``) in a stripe south of them. Every port
pin is on the north or the south edge. The ports and their behaviour are
specified in ``interface.rst``.

Hand-off views
--------------

``make handoff`` runs the flows of the partitions up to their GDS and views
and then collects every view of every level into ``build/handoff/<level>/``.
``make handoff-collect`` collects what the flows have already left, without
running them. Collection stops with an error when any view of a level is
missing, and it writes a ``SHA256SUMS`` file beside the views.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written by
   * - ``final.gds``
     - layout, streamed from ``final.def`` with the kit's cell GDS
     - ``make <level>-gds`` (KLayout, ``flow/common/level.mk``)
   * - ``<level>.lef``
     - abstract: signal pins, supply pins, obstructions on every own layer
     - ``flow/common/abstract.tcl``
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS, TT and FF, one session a corner
     - ``flow/common/views.tcl``
   * - ``final.v``
     - netlist without taps, fill and decaps
     - ``flow/flat/netlist.tcl`` from ``final.odb``
   * - ``final.spef``
     - parasitics extracted with the platform's rules
     - ``flow/common/final.tcl``
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints of the two modes
     - ``constraints/``

The timing models are written from the routed database with its extracted
parasitics and the propagated clock, so their arcs include the level's own
clock tree. They are written without the input driver of the constraints,
because ``write_timing_model`` would add the driver's delay to every arc.
The constraints source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so a
user's tool must have that file, or an equivalent of the procedure, to read
them.

The top's views are not collected yet, because the top has no routed
database, abstract or timing model. ``make handoff HANDOFF_TOP=1`` adds it,
and fails until all of them exist in ``build/prf_top/``.

Clocks and modes
----------------

The block has one clock, ``clk``, which enters at the centre of the south
edge, and two modes.

.. list-table::
   :header-rows: 1

   * - mode
     - period
     - ``scan_en``
     - port budgets
   * - ``func``
     - 1.25 ns (800 MHz)
     - held low
     - by interface, see below
   * - ``shift``
     - 10 ns (100 MHz)
     - held high
     - 5 ns on every port

Both modes carry 35 ps of setup and 8 ps of hold uncertainty and 5% early and
late derates on cells and nets. The SRAMs have a typical view only, and their
delays are derated by 10% each way instead.

Port delays count from the mean clock arrival at the block's registers
(``at_mean_arrival clk``), not from the clock pin. A register of the block
nearest that mean is named as the reference pin of every input and output
delay, so the budgets below hold whatever insertion delay the tree has. In
the functional mode the outside gets this much of the cycle:

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
   * - issue and issue response (``iss_*``)
     - 680 ps
     - 680 ps
   * - writeback (``wb0_*``, ``wb1_*``)
     - 625 ps
     - 625 ps
   * - read return (``rr0_*`` to ``rr3_*``)
     - 500 ps (the readies)
     - 500 ps
   * - reset and scan (``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``)
     - 625 ps
     - 625 ps

Minimum delays are 0 on every port. The constraints drive every input from a
``BUFx2_ASAP7_75t_R`` and load every output with 4 fF.

Pins
----

The pin order is fixed by ``flow/pins/prf_top.pins``, which
``flow/pins/make_pin_order.py`` generates, and every pin is on M5. Slots count
from the west end of each edge.

The north edge holds 3,221 pins. They are lane-major with lane 0 west, in
the operand collectors' order: each lane gives bits ``32L`` to ``32L+31`` of
``rr0_data``, ``rr1_data``, ``rr2_data``, ``rr3_data``, ``wb0_data`` and
``wb1_data`` in that order. The control pins of every port sit at the centre
line between lanes 7 and 8. From west to east they are the control of
``rr0`` and ``rr2``, ``wb0``, the issue port, the issue response, ``wb1``,
and the control of ``rr1`` and ``rr3``.

The south edge holds 115 pins: ``clk`` at the centre with ``scan_en`` west
of it and ``rst_n`` east of it, and the scan ports of each partition's chains
in pairs (``scan_in`` then ``scan_out``) on both sides. The rename
partition's eight chains keep their inputs west and their outputs east of
the centre.

Scan
----

Every register is scanned, and the block has 56 chains. The flops are
``SDFHx*``, whose only output is ``QN``, so a chain inverts at every flop. A
pattern shifted in comes out inverted once per flop, and the tester must
expect the parity of each chain's length.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - flops a chain
   * - 0 to 7
     - ``u_bank0``
     - 462 or 463
   * - 8 to 15
     - ``u_bank1``
     - 462 or 463
   * - 16 to 23
     - ``u_bank2``
     - 462 or 463
   * - 24 to 31
     - ``u_bank3``
     - 462 or 463
   * - 32 to 39
     - ``u_rename``
     - 373 or 374
   * - 40 to 55
     - top
     - about 622

The lengths are those of the present routed partitions and placed top, and
they change with every new netlist. Clock gates pass the clock while
``scan_en`` is high. Shift changes the state of every register, and the
functional mode is entered again through a reset.

Reset
-----

``rst_n`` is active low and synchronous. It is registered once in the top,
and every partition is reset from that register. After reset the rename
partition clears the map in 32 cycles with ``iss_ready`` low, and the
readies of the writeback ports rise within 8 cycles. The contents of the
banks are not cleared.

Power and layers
----------------

The supplies are ``VDD`` and ``VSS``, with one voltage domain. The top's grid
is a mesh of 2 um straps on M8 and M9 at a pitch of 6 um, which is to be
fed from bumps on a regular pitch, above straps of 0.544 um on M7 at a pitch
of 10.8 um (5.4 um over ``u_rename``) and cell rails on M1 and M2. M8 and M9
carry power only. The rows stop 1.08 um short of the north and south edges,
clear of the port pins there.

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - own grid
     - supply pins
   * - top
     - M2 to M7
     - rails M1, M2, straps M7, mesh M8, M9
     - the M8 and M9 mesh
   * - ``prf_bank``
     - M2 to M6
     - rails M1, M2, straps M5, M6
     - M6
   * - ``prf_rename``
     - M2 to M5
     - rails M1, M2, straps M5
     - M5

The specification allows a static drop of 3% on each rail. It is shared as
2% for the top and 1% for each partition, because the drops of the levels
add. Each ``fakeram_256x128`` is taken at 4 mW and each ``fakeregfile_32x46``
at 1 mW.

Flat timing
-----------

The partitions are timed against port budgets, but the paths between the
levels are only checked whole in flat timing. ``make flat`` writes the
netlist of every level from its ``final.odb``, links the hierarchy in one
OpenSTA session per mode and corner, reads each level's SPEF onto its own
instances (the bank's SPEF four times, with ``-path u_bankN``) and times the
top's constraints on the built trees at the slow (SS) and fast (FF) corners.
The SRAMs get their 10% derates from the session, because the top's
constraints, which hold no SRAM, do not set them. Each partition is also
timed alone on its own constraints, and ``build/flat/routed/flat.rpt`` sets
the two side by side so that the port budgets can be judged. For the paths
into each partition, out of it and inside it, the table gives the worst
setup slack at SS and hold slack at FF of the partition alone and of the
worst of its instances in the flat run. A budget that is too generous shows
as a path that passes alone and misses flat.

The report holds one figure a line (``flat_func_slow_setup_wns_ps -12.3``)
and ends in ``FLAT TIMING PASS`` only with no negative setup or hold slack
in any mode or corner. Each session's folder also holds its worst paths
(``setup.rpt``, ``hold.rpt``) and the worst paths across the partitions'
edges (``boundary_setup.rpt``, ``boundary_hold.rpt``). A session that cannot read a netlist or a SPEF, that
leaves an instance unlinked, or that finds more than 10 loaded drivers
without parasitics fails the run. ``make flat-failure`` shows the check
failing on a missing SPEF and on a clock tightened to 900 ps
(``tests/cases/prf_top.func.tight.sdc``).

The top reads hold on its paths into the partitions, which it times on
their Liberty views, and on its paths from input ports, whose budgets it
takes from its own registers, up to 8.5 ps better than flat timing does
(``runs/2026-12-23-top-patch.rst``). Its final stage therefore repairs
those paths to 15 ps more hold margin than the SDC's
(``flow/prf_top/patch.tcl``). An integration that builds its own top
against the partitions' views needs the same margin.

The partitions' timing views hold scalar setup and hold constraints (no
dependence on the slew at the pin) and no slew limit on their inputs. A
top that drives a partition input over a long wire with a slow slew reads
that path better than flat timing does: 52 ps of setup on ``u_bank1``'s
``scan_in[5]``, about 30 ps of it from the slew. The top's final stage
repeats the nets of partition inputs over 280 ps of slew; paths into the
partitions are judged in flat timing.

Until the top is routed, ``make flat-dev`` runs the same sessions on the
placed top with parasitics estimated from placement. Its top clock is ideal
up to the partitions' clock pins, which get the clock with 30 ps of slew, and
their own trees are propagated below. It reports misses but never a pass.

Known deviations
----------------

These follow from the plan and from the state of the views.

- When no eligible bank has a free register, an unmapped destination takes a
  register in the source bank with the most free registers, and FALLBACK
  counts it. A mapped destination in a source bank that finds no free
  register in an eligible bank keeps its register, uncounted.
- The operand latency bound of 12 cycles holds only when no bank has more
  than one access to perform in a cycle, counted at the bank. A burst of
  writebacks into a bank that is being read can delay its reads by a few
  cycles.
- The SRAMs have typical views only, so every timing figure that involves
  them rests on a 10% derate. They have no layout either, and their cells in
  the GDS are empty.
- The bank's scan port nets are named with brackets, which sign-off's own
  extraction does not keep, so sign-off reads 32 nets of each bank without
  parasitics. The netlists written for hand-off and flat timing keep the
  names.
- Every level is signed off, and flat timing passes with the signed-off
  bank. With the scrub-on-read bank in all four placements, flat timing
  misses setup by 19.0 ps on a scan input path into ``u_bank1``
  (``make flat-eco``), since the top was built against the signed-off
  bank's views; the miss stands in ``signoff/pending`` with its figure.
