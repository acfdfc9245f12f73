Cheonan-PRF integration notes
=============================

Cheonan-PRF is delivered as one hard block, ``prf_top``, 483.84 by 322.65 um
in ASAP7. It contains four bank partitions (``u_bank0`` to ``u_bank3``, module
``prf_bank``) in a row under a north strip, and one rename partition
(``u_rename``, module ``prf_rename``) in a stripe south of them. Every bank
placement holds the bank with scrub on read, an ECO of the signed-off bank
(``eco.rst``). Every port pin is on the north or the south edge. The ports
and their behaviour are specified in ``interface.rst`` with the scrub-on-read
patch applied, as ``make eco-source`` writes it to ``build/eco/src/doc/``.

Hand-off views
--------------

``make handoff`` builds every level to its final database and GDS as ``make
signoff`` builds it: the partitions, the scrub-on-read bank with its views,
and the top. The ECO keeps the bank's outline, pins and abstract, so the top
is placed and routed on the bank's and the rename partition's views, and its
GDS carries the scrub-on-read bank's layout in all four placements. The
top's GDS stage first checks that the ECO bank's abstract equals the bank's,
and sign-off times the top with the scrub-on-read bank's views. It then
writes the views that the flows leave out and collects the views of
``prf_bank_eco``, ``prf_rename`` and ``prf_top`` into
``build/handoff/<level>/``, each folder with a ``SHA256SUMS`` file. ``make
handoff-collect`` does the writing and collecting alone, without running the
flows. Collection fails when a level misses any view, after every missing
file has been listed. The scrub-on-read bank keeps the cell name
``prf_bank`` in its files, since it stands in all four placements. The bank
of the frozen RTL has the same cell name and is not handed over, so that
one layout and one netlist of that name are delivered.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written by
   * - ``<cell>.gds``
     - layout, streamed from ``final.def`` with the kit's cell GDS (the top's
       with the layouts of the scrub-on-read bank and the rename partition
       merged)
     - ``flow/common/gds.mk`` (KLayout)
   * - ``<cell>.lef``
     - abstract: signal pins, supply pins, obstructions on every own layer
     - ``flow/common/abstract.tcl``
   * - ``<cell>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS, TT and FF, one session a corner
     - ``flow/common/views.tcl``, for the top ``flow/handoff/top_view.tcl``
   * - ``<cell>.v``
     - netlist without taps, fill and decaps
     - ``flow/flat/netlist.tcl`` from ``final.odb``
   * - ``<cell>_all_corners.spef``
     - parasitics extracted with the kit's rules, for SS, TT and FF
     - the level's final stage
   * - ``<cell>.func.sdc``, ``<cell>.shift.sdc``
     - constraints of the two modes as plain SDC
     - ``flow/handoff/sdc.tcl``

ASAP7 has one set of extraction rules (``rcx_patterns.rules``) and no slow or
fast RC, so each level has a single SPEF, which serves every corner. Sign-off
extracts with the same rules.

The timing models are written from the routed database with its extracted
parasitics and the propagated clock, so their arcs include the level's own
clock tree. They are written without the input driver of the constraints,
because ``write_timing_model`` would add the driver's delay to every arc. The
top's constraints set the driver in every session, so ``top_view.tcl`` skips
that command while it reads them, and it times the scrub-on-read bank and
the rename partition by their views of the same corner.

The constraints in ``constraints/`` source ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, which an integrator's tools do not have. The hand-off SDC
is resolved from them on the final database. ``flow/handoff/sdc.tcl`` reads
the database and its SPEF at SS, TT and FF, reads the mode's constraints on
the built tree and writes them back with OpenROAD's ``write_sdc``. Every port
delay then names its reference register (the one nearest the mean clock
arrival at all three corners) and every number is written out in ps and fF.
The clock is propagated, and the scan enable is set by case analysis as in
the source. The first lines of each file name the source, the database, the
SPEF and the reference register. A change goes into ``constraints/``, and
``make handoff-collect`` writes the SDC again.

The kit's clock gates (``ICG*`` in its SEQ Liberty) give their falling
``CLK`` to ``GCLK`` arc the condition ``(ENA) + (!ENA * SE)``. With
``scan_en`` held high in the shift mode, OpenSTA takes that condition as
always true and disables the gate's unconditional arc, so no rising clock
edge passes the gate and the registers behind it are timed wrongly.
Sign-off reads the views without that condition, and so do the SDC
generator, the check below and flat timing, from copies that
``flow/flat/liberty.tcl`` writes (``build/handoff_kit/`` for the hand-off,
``build/kit_liberty/`` for flat timing). An integrator who times the block in the
shift mode must make the same edit. On the routed bank at SS in the shift
mode, the kit's views give 9,045.9 ps of setup slack and 36.3 ps of hold
slack, and the mended ones 3,816.6 ps and 21.4 ps, which are sign-off's
figures. The rename partition has no clock gate and reads the same on both.

``make handoff-check`` shows that the collected files reproduce sign-off. For
each level it reads the netlist, the kit's Liberty (and for the top the
collected views of the scrub-on-read bank and the rename partition), the SPEF
and the SDC in a fresh OpenSTA session for each mode and corner that sign-off
reports, and compares the worst setup and hold slack with sign-off's
(``setup_slack_<mode>_<corner>_ns`` and ``hold_slack_<mode>_<corner>_ns`` in
``build/signoff/<level>/report.json``). A difference over 2 ps fails, and so
does a missing file, figure or session, or a report whose inputs do not list
the hash of the collected GDS (a run with ``--only`` lists none). The figures
and the verdict are in ``build/handoff_check/<level>/compare.rpt``. The check
needs a sign-off run of every level on the same databases (``signoff run
signoff/<level>.toml``). ``make handoff-failure`` shows it failing on the
scrub-on-read bank's SDC with the clock period cut from 1,250 to 1,200 ps
(``tests/cases/handoff_period.sed``), on a missing SPEF and on a missing
sign-off report.

On the top whose final stage ran at ``2af655f``
(``runs/2026-12-25-writeback-lanes.rst``) the check passed against whole
sign-off runs in both modes at SS, TT and FF, within 0.57 ps for the
scrub-on-read bank, 0.39 ps for the rename partition and 0.59 ps for the
top. That top's own sign-off still has three misses (``signoff/pending``).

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

The table below gives the order slot by slot. It is generated from the pin
file by ``flow/handoff/pin_order_table.py`` (``make handoff-pin-order``), and
``make handoff-pin-order-check`` fails when the two differ. A bus written
``rr0_tag[0:7]`` takes one slot a bit, bit 0 furthest west, and a row of
several buses gives all the bits of the first bus before the next one.

.. pin order table, generated by flow/handoff/pin_order_table.py

.. list-table::
   :header-rows: 1

   * - edge
     - slots
     - pins
   * - north
     - 0 to 191
     - bits 0 to 31 of ``rr0_data``, ``rr1_data``, ``rr2_data``, ``rr3_data``, ``wb0_data``, ``wb1_data``
   * - north
     - 192 to 383
     - bits 32 to 63 of ``rr0_data``, ``rr1_data``, ``rr2_data``, ``rr3_data``, ``wb0_data``, ``wb1_data``
   * - north
     - 384 to 575
     - bits 64 to 95 of ``rr0_data``, ``rr1_data``, ``rr2_data``, ``rr3_data``, ``wb0_data``, ``wb1_data``
   * - north
     - 576 to 767
     - bits 96 to 127 of ``rr0_data``, ``rr1_data``, ``rr2_data``, ``rr3_data``, ``wb0_data``, ``wb1_data``
   * - north
     - 768 to 959
     - bits 128 to 159 of ``rr0_data``, ``rr1_data``, ``rr2_data``, ``rr3_data``, ``wb0_data``, ``wb1_data``
   * - north
     - 960 to 1151
     - bits 160 to 191 of ``rr0_data``, ``rr1_data``, ``rr2_data``, ``rr3_data``, ``wb0_data``, ``wb1_data``
   * - north
     - 1152 to 1343
     - bits 192 to 223 of ``rr0_data``, ``rr1_data``, ``rr2_data``, ``rr3_data``, ``wb0_data``, ``wb1_data``
   * - north
     - 1344 to 1535
     - bits 224 to 255 of ``rr0_data``, ``rr1_data``, ``rr2_data``, ``rr3_data``, ``wb0_data``, ``wb1_data``
   * - north
     - 1536 to 1546
     - ``rr0_valid``, ``rr0_ready``, ``rr0_tag[0:7]``, ``rr0_err``
   * - north
     - 1547 to 1557
     - ``rr2_valid``, ``rr2_ready``, ``rr2_tag[0:7]``, ``rr2_err``
   * - north
     - 1558 to 1569
     - ``wb0_valid``, ``wb0_ready``, ``wb0_preg[0:9]``
   * - north
     - 1570 to 1583
     - ``iss_valid``, ``iss_ready``, ``iss_cfg``, ``iss_warp[0:4]``, ``iss_slot[0:5]``
   * - north
     - 1584 to 1591
     - ``iss_src0_reg[0:5]``, ``iss_src0_valid``, ``iss_src0_release``
   * - north
     - 1592 to 1599
     - ``iss_src1_reg[0:5]``, ``iss_src1_valid``, ``iss_src1_release``
   * - north
     - 1600 to 1607
     - ``iss_src2_reg[0:5]``, ``iss_src2_valid``, ``iss_src2_release``
   * - north
     - 1608 to 1614
     - ``iss_dst_reg[0:5]``, ``iss_dst_valid``
   * - north
     - 1615 to 1650
     - ``iss_rsp_valid``, ``iss_rsp_ready``, ``iss_rsp_slot[0:5]``, ``iss_rsp_status[0:1]``, ``iss_rsp_preg[0:9]``, ``iss_rsp_data[0:15]``
   * - north
     - 1651 to 1662
     - ``wb1_valid``, ``wb1_ready``, ``wb1_preg[0:9]``
   * - north
     - 1663 to 1673
     - ``rr1_valid``, ``rr1_ready``, ``rr1_tag[0:7]``, ``rr1_err``
   * - north
     - 1674 to 1684
     - ``rr3_valid``, ``rr3_ready``, ``rr3_tag[0:7]``, ``rr3_err``
   * - north
     - 1685 to 1876
     - bits 256 to 287 of ``rr0_data``, ``rr1_data``, ``rr2_data``, ``rr3_data``, ``wb0_data``, ``wb1_data``
   * - north
     - 1877 to 2068
     - bits 288 to 319 of ``rr0_data``, ``rr1_data``, ``rr2_data``, ``rr3_data``, ``wb0_data``, ``wb1_data``
   * - north
     - 2069 to 2260
     - bits 320 to 351 of ``rr0_data``, ``rr1_data``, ``rr2_data``, ``rr3_data``, ``wb0_data``, ``wb1_data``
   * - north
     - 2261 to 2452
     - bits 352 to 383 of ``rr0_data``, ``rr1_data``, ``rr2_data``, ``rr3_data``, ``wb0_data``, ``wb1_data``
   * - north
     - 2453 to 2644
     - bits 384 to 415 of ``rr0_data``, ``rr1_data``, ``rr2_data``, ``rr3_data``, ``wb0_data``, ``wb1_data``
   * - north
     - 2645 to 2836
     - bits 416 to 447 of ``rr0_data``, ``rr1_data``, ``rr2_data``, ``rr3_data``, ``wb0_data``, ``wb1_data``
   * - north
     - 2837 to 3028
     - bits 448 to 479 of ``rr0_data``, ``rr1_data``, ``rr2_data``, ``rr3_data``, ``wb0_data``, ``wb1_data``
   * - north
     - 3029 to 3220
     - bits 480 to 511 of ``rr0_data``, ``rr1_data``, ``rr2_data``, ``rr3_data``, ``wb0_data``, ``wb1_data``
   * - south
     - 0 to 15
     - ``scan_in[16]``, ``scan_out[16]`` to ``scan_in[23]``, ``scan_out[23]``, in pairs
   * - south
     - 16 to 31
     - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[7]``, ``scan_out[7]``, in pairs
   * - south
     - 32 to 47
     - ``scan_in[40]``, ``scan_out[40]`` to ``scan_in[47]``, ``scan_out[47]``, in pairs
   * - south
     - 48 to 56
     - ``scan_in[32:39]``, ``scan_en``
   * - south
     - 57
     - ``clk``
   * - south
     - 58
     - ``rst_n``
   * - south
     - 59 to 66
     - ``scan_out[32:39]``
   * - south
     - 67 to 82
     - ``scan_in[48]``, ``scan_out[48]`` to ``scan_in[55]``, ``scan_out[55]``, in pairs
   * - south
     - 83 to 98
     - ``scan_in[8]``, ``scan_out[8]`` to ``scan_in[15]``, ``scan_out[15]``, in pairs
   * - south
     - 99 to 114
     - ``scan_in[24]``, ``scan_out[24]`` to ``scan_in[31]``, ``scan_out[31]``, in pairs

.. end of the pin order table

The placed top is held to the pin file by ``check_pins`` in
``scripts/check_floorplan.py``. Every port must be on its file's edge and
layer, with no port missing from the file, in the file's order from west to
east and at least two M5 tracks from its neighbour. The check compares the
order, not the position of each slot. CI runs it in ``make ci-floorplan``,
which places the top on stand-in partition abstracts and runs ``make -f
flow/prf_top/stages.mk check``, and ``check-failure``, which must find the
first two north pins swapped. ``make top-check`` runs it on the top's own
placed database. ``make top-pin-table-check`` compares the pin file with its
generator, outside CI.

Scan
----

Every register is in a scan chain, and the block has 56 chains. The flops
are ``SDFHx*``, whose only output is ``QN``, so a chain inverts at every
scan flop. Each of the 40 chains through a partition also passes a plain
register of the top at each end (``scan_in_stage`` and ``scan_out_stage``),
which does not invert. A chain with N scan flops is therefore N + 2
registers long through a partition and N long in the top, and a pattern
comes out inverted when N is odd. After a capture, the first bit shifted out
of a partition chain is the output stage's copy of the chain's last flop
from before the capture, not a captured value.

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

The flop counts are those of the routed partitions and the placed top of
``11c273f``, before the scan stages, and they change with every new netlist;
``make check-scan-prf_top`` measures each chain's length on the routed
netlists. Clock gates pass the clock while ``scan_en`` is high. ``scan_en``
must change only while the clock is stopped, between shift and capture: it
runs straight from its port to every partition and has no timed path in
either mode. Shift changes the state of every register, and the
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
levels are only checked whole in flat timing. ``make flat-eco`` times the
delivered design, the routed top with the scrub-on-read bank in all four
placements (``build/flat/eco/``). ``make flat`` times the same top with the
frozen bank in its place (``build/flat/routed/``), which shows what the ECO
moved. Each writes the netlist of every level from its ``final.odb``, links
the hierarchy in one OpenSTA session per mode and corner, reads each level's
SPEF onto its own instances (the bank's SPEF four times, with ``-path
u_bankN``) and times the top's constraints on the built trees at the slow (SS)
and fast (FF) corners. The SRAMs get their 10% derates from the session,
because the top's constraints, which hold no SRAM, do not set them. Each
partition is also timed alone on its own constraints, and the run's
``flat.rpt`` sets the two side by side so that the port budgets can be judged.
For the paths into each partition, out of it and inside it, the table gives
the worst setup slack at SS and hold slack at FF of the partition alone and of
the worst of its instances in the flat run. A budget that is too generous
shows as a path that passes alone and misses flat.

A second table sets the top's side of every partition interface against the
partition's port budgets, in both modes. For an input it gives the top's
latest and earliest arrival at the first cells inside, and for an output the
top's tightest required time at the driver inside, all in ps after the mean
clock arrival at the partition's registers, which is where its budgets are
referenced. An input must arrive by the input delay and no earlier than the
minimum input delay. An output must be taken by the top at any time after
the period less the setup uncertainty and the output delay, and held no
longer than the hold uncertainty less the minimum output delay. Each broken
budget is listed as a ``BROKEN`` line and counted in the last line
(``PARTITION BUDGETS``), apart from the timing verdict, so that a budget that
the top breaks shows even where the path itself meets timing. The report
also gives the latency that the top's tree gives at each partition's clock
pin (``flat_<mode>_<corner>_<instance>_clock_pin_ps``).

The report holds one figure a line (``flat_func_slow_setup_wns_ps -12.3``)
and ends in ``FLAT TIMING PASS`` only with no negative setup or hold slack
in any mode or corner. Each session's folder also holds its worst paths
(``setup.rpt``, ``hold.rpt``) and the worst paths across the partitions'
edges (``boundary_setup.rpt``, ``boundary_hold.rpt``). A session that cannot read a netlist or a SPEF, that
leaves an instance unlinked, or that finds more than 10 loaded drivers
without parasitics fails the run. ``make flat-failure`` shows the check
failing on a missing SPEF and on a clock tightened to 900 ps
(``tests/cases/prf_top.func.tight.sdc``), and the budget table reporting
broken budgets when the bank's input delay is cut from 500 to 10 ps.

The top reads hold on its paths into the partitions, which it times on
their Liberty views, and on its paths from input ports, whose budgets it
takes from its own registers, up to 8.5 ps better than flat timing does
(``runs/2026-12-23-top-patch.rst``). Its final stage therefore repairs
those paths to 15 ps more hold margin than the SDC's
(``flow/prf_top/patch.tcl``). An integration that builds its own top
against the partitions' views needs the same margin.

The partitions' timing views carry none of the partitions' on-chip variation.
``write_timing_model`` ignores ``set_timing_derate``, so a view's setup and
hold constraints are those of the partition's internal paths without their 5%
derates, and the top's own derates never reach a view's check arcs. On the
bank's ``scan_in[5]`` the view reads 21.0 ps better on setup than the bank's
own timing (``runs/2026-12-24-scan-stages-and-release.rst``). The views also
hold scalar setup and hold constraints (no dependence on the slew at the pin)
and no slew limit on their inputs. A top that drives a partition input over a
long wire with a slow slew reads that path better than flat timing does: 52 ps
of setup on ``u_bank1``'s ``scan_in[5]`` in the top of ``11c273f``, about 30
ps of it from the slew. The top's final stage repeats the nets of partition
inputs over 280 ps of slew; paths into the partitions are judged in flat
timing.

Until the top is routed, ``make flat-dev`` runs the same sessions on the
placed top with parasitics estimated from placement. Its top clock is ideal
up to the partitions' clock pins, which get the clock with 30 ps of slew, and
their own trees are propagated below. It reports misses but never a pass.

Partition budgets
-----------------

Each partition is built and signed off against the port delays of its own
constraints (``constraints/prf_bank.<mode>.sdc``,
``constraints/prf_rename.<mode>.sdc``), counted from the mean clock arrival at
the partition's registers. The tables below set, for each interface and mode,
the budget against the worst arrival that the top gives at the partition's
pins, and the slack between them. The figures are those of
``make flat-eco`` on the top whose final stage ran at ``2af655f``
(``runs/2026-12-25-writeback-lanes.rst``), with the scrub-on-read bank in
all four placements. For an
input, "late" is the latest arrival that the budget allows (the maximum input
delay) and "early" the earliest (the minimum input delay); for an output, they
are the time by which the partition must deliver and the earliest it may
change. A negative slack is a budget that the top breaks: flat timing still
judges the real path, and it is listed in the flat report as a ``BROKEN``
line. The tables are written by ``make flat-budget-doc`` from the report of
``make flat-eco`` (``build/flat/eco/flat.rpt``), the delivered design. The
text between the two markers is generated and is not edited by hand.

A top that is built against the partitions' timing views, as ``prf_top`` is,
needs hold margin at the partition edges beyond its constraints' 8 ps. The
views hold scalar constraints without the partitions' on-chip variation
derates (``write_timing_model`` leaves them out: 60.1 ps in the view against
81.1 ps derated on the bank's ``scan_in[5]``), and flat timing, which times
the partitions' own cells, read hold at FF 7 to 9 ps worse than the top on
paths into the banks' write data (``runs/2026-12-23-top-patch.rst``). The
top's final stage therefore repairs the partitions' inputs, and the registers
at the end of input-port paths, against 15 ps more hold uncertainty
(``flow/prf_top/patch.tcl``). Flat timing also counts the port budgets of the
top from the mean arrival at every register, the partitions' included, which
lies later than the top's own mean: on the top of ``e682fe2``
(``runs/2026-12-24-top-margins.rst``), input paths read about 16 ps less setup
at SS and output paths about 21 ps less hold at FF there than in the top's
sign-off. The final stage keeps 25 ps of extra setup on clock-gate enables
from input ports and 30 ps of hold on the output ports for that reason
(``flow/prf_top/patch_margins.tcl``, ``flow/prf_top/swap.tcl``).

.. partition budget tables, generated by flow/flat/budget_doc.py

.. list-table:: prf_bank, ps after the mean clock arrival at its registers
   :header-rows: 1

   * - interface
     - mode
     - budget, late
     - top, late
     - slack
     - budget, early
     - top, early
     - slack
   * - ``cor_*`` out
     - func
     - 515.0
     - 497.3
     - -17.7
     - 8.0
     - -81.4
     - 89.4
   * - ``cor_*`` out
     - shift
     - 4465.0
     - 9247.3
     - 4782.3
     - 8.0
     - -81.4
     - 89.4
   * - ``inj_*`` in
     - func
     - 500.0
     - 511.7
     - -11.7
     - 0.0
     - -25.8
     - -25.8
   * - ``inj_*`` in
     - shift
     - 5500.0
     - 511.7
     - 4988.3
     - 0.0
     - -25.8
     - -25.8
   * - ``rel_*`` out
     - func
     - 515.0
     - 772.5
     - 257.5
     - 8.0
     - -51.8
     - 59.8
   * - ``rel_*`` out
     - shift
     - 4465.0
     - 9522.5
     - 5057.5
     - 8.0
     - -51.8
     - 59.8
   * - ``req_*`` in
     - func
     - 500.0
     - 455.0
     - 45.0
     - 0.0
     - 11.0
     - 11.0
   * - ``req_*`` in
     - shift
     - 5500.0
     - 455.0
     - 5045.0
     - 0.0
     - 11.0
     - 11.0
   * - ``req_*`` out
     - func
     - 515.0
     - 218.5
     - -296.5
     - 8.0
     - -33.1
     - 41.1
   * - ``req_*`` out
     - shift
     - 4465.0
     - 8968.5
     - 4503.5
     - 8.0
     - -33.1
     - 41.1
   * - ``rr_*`` in
     - func
     - 500.0
     - 287.2
     - 212.8
     - 0.0
     - 18.9
     - 18.9
   * - ``rr_*`` in
     - shift
     - 5500.0
     - 287.2
     - 5212.8
     - 0.0
     - 18.9
     - 18.9
   * - ``rr_*`` out
     - func
     - 515.0
     - 618.6
     - 103.6
     - 8.0
     - 37.2
     - -29.2
   * - ``rr_*`` out
     - shift
     - 4465.0
     - 9368.6
     - 4903.6
     - 8.0
     - 37.2
     - -29.2
   * - ``rst_*`` in
     - func
     - 500.0
     - 623.8
     - -123.8
     - 0.0
     - 119.4
     - 119.4
   * - ``rst_*`` in
     - shift
     - 5500.0
     - 623.8
     - 4876.2
     - 0.0
     - 119.4
     - 119.4
   * - ``scan_*`` in
     - func
     - 500.0
     - 258.7
     - 241.3
     - 0.0
     - -22.8
     - -22.8
   * - ``scan_*`` in
     - shift
     - 5500.0
     - 258.7
     - 5241.3
     - 0.0
     - -22.8
     - -22.8
   * - ``scan_*`` out
     - func
     - 515.0
     - 831.6
     - 316.6
     - 8.0
     - 6.1
     - 1.9
   * - ``scan_*`` out
     - shift
     - 4465.0
     - 9581.6
     - 5116.6
     - 8.0
     - 6.1
     - 1.9
   * - ``unc_*`` out
     - func
     - 515.0
     - 425.8
     - -89.2
     - 8.0
     - -93.1
     - 101.1
   * - ``unc_*`` out
     - shift
     - 4465.0
     - 9175.8
     - 4710.8
     - 8.0
     - -93.1
     - 101.1
   * - ``wr_*`` in
     - func
     - 500.0
     - 946.1
     - -446.1
     - 0.0
     - -14.5
     - -14.5
   * - ``wr_*`` in
     - shift
     - 5500.0
     - 946.1
     - 4553.9
     - 0.0
     - -14.5
     - -14.5

The top's tree reaches the clock pin of ``u_bank0`` 453.7 ps at SS and 295.4 ps at FF, ``u_bank1`` 481.3 ps at SS and 313.3 ps at FF, ``u_bank2`` 484.6 ps at SS and 315.6 ps at FF, ``u_bank3`` 484.7 ps at SS and 315.7 ps at FF.

.. list-table:: prf_rename, ps after the mean clock arrival at its registers
   :header-rows: 1

   * - interface
     - mode
     - budget, late
     - top, late
     - slack
     - budget, early
     - top, early
     - slack
   * - ``in_*`` in
     - func
     - 500.0
     - 262.3
     - 237.7
     - 0.0
     - -1.3
     - -1.3
   * - ``in_*`` in
     - shift
     - 5500.0
     - 262.3
     - 5237.7
     - 0.0
     - -1.3
     - -1.3
   * - ``in_*`` out
     - func
     - 515.0
     - 1065.4
     - 550.4
     - 8.0
     - 17.8
     - -9.8
   * - ``in_*`` out
     - shift
     - 4465.0
     - 9815.4
     - 5350.4
     - 8.0
     - 17.8
     - -9.8
   * - ``rel_*`` in
     - func
     - 500.0
     - 474.1
     - 25.9
     - 0.0
     - 68.9
     - 68.9
   * - ``rel_*`` in
     - shift
     - 5500.0
     - 474.1
     - 5025.9
     - 0.0
     - 68.9
     - 68.9
   * - ``req_*`` out
     - func
     - 515.0
     - 211.5
     - -303.5
     - 8.0
     - 66.8
     - -58.8
   * - ``req_*`` out
     - shift
     - 4465.0
     - 8961.5
     - 4496.5
     - 8.0
     - 66.8
     - -58.8
   * - ``rsp_*`` out
     - func
     - 515.0
     - 408.9
     - -106.1
     - 8.0
     - 81.4
     - -73.4
   * - ``rsp_*`` out
     - shift
     - 4465.0
     - 9158.9
     - 4693.9
     - 8.0
     - 81.4
     - -73.4
   * - ``rst_*`` in
     - func
     - 500.0
     - 413.6
     - 86.4
     - 0.0
     - 161.6
     - 161.6
   * - ``rst_*`` in
     - shift
     - 5500.0
     - 413.6
     - 5086.4
     - 0.0
     - 161.6
     - 161.6
   * - ``scan_*`` in
     - func
     - 500.0
     - 131.2
     - 368.8
     - 0.0
     - 17.7
     - 17.7
   * - ``scan_*`` in
     - shift
     - 5500.0
     - 131.2
     - 5368.8
     - 0.0
     - 17.7
     - 17.7
   * - ``scan_*`` out
     - func
     - 515.0
     - 1175.3
     - 660.3
     - 8.0
     - 52.7
     - -44.7
   * - ``scan_*`` out
     - shift
     - 4465.0
     - 9925.3
     - 5460.3
     - 8.0
     - 52.7
     - -44.7

The top's tree reaches the clock pin of ``u_rename`` 460.8 ps at SS and 277.5 ps at FF.

.. end of the partition budget tables

Known deviations
----------------

These follow from the plan and from the state of the views.

- When no eligible bank has a free register, an unmapped destination takes a
  register in the source bank with the most free registers, and FALLBACK
  counts it. A mapped destination in a source bank that finds no free
  register in an eligible bank keeps its register, uncounted.
- The SRAMs have typical views only, so every timing figure that involves
  them rests on a 10% derate. They have no layout either, and their cells in
  the GDS are empty.
- Flat timing of the delivered design (``make flat-eco``) on the present
  top reads +10.1 ps of setup at SS and -2.8 ps of hold at FF, on two paths
  into ``u_response.skid`` whose clocks arrive up to 147 ps after their
  sources'. The miss is listed in ``signoff/pending`` and is not repaired
  yet.
