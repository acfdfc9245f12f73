Partitions routed a second time
===============================

Both partitions were taken again from their scan chains through routing, to
clear the misses of the first routed pass and of the bank's first sign-off
run. The RTL is that of commit ``1fd8758``. Every figure below rests on the
SRAMs' typical-only views and is an estimate.

Causes found in the first pass
------------------------------

The 32 scan-port buffers carried names with the port's bus index
(``scan_out[4]_buffer``), which the extracted SPEF does not keep, so 32 nets
had no parasitics and the power and IR checks stopped. The buffers are now
named ``scan_out_4_buffer``.

The two clock pins over the TT slew limit (60.7 ps against 60) sat on a leaf
net that also carried two SRAM clock pins 100 um away, at the south edge of
the bank::

    net clknet_leaf_4_clk_regs sinks 11 driver clkbuf_leaf_4_clk_regs BUFx12_ASAP7_75t_L
      u_ram1.u_macro fakeram_256x128 23274 2160
      u_ram2.u_macro fakeram_256x128 48762 2160
      u_read_pipeline.g_lane\[7\].hit\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L 45522 97470

The same hanging slowed the rename partition's leaf of ``lookup_source`` by
about 25 ps, and that launch was 58 ps later than the capture at
``rename_entry`` on the worst routed path. Each SRAM now gets a buffer of its
own beside its clock pins, fed from the same net as the chosen leaf's buffer.

The scan-input hold misses (bank -44.8 ps, rename -36.1 ps) were all on
``scan_in`` to the first flop of a chain, paths without logic. At global route
the same paths had passed, and after extraction the first flops were clocked
up to 65 ps later against the mean arrival. Their hold is now repaired against
an arrival 50 ps early, in the clock-tree and global-route stages.

Rename select path
------------------

The rename partition's routed miss is on the 64-to-1 selection of the map row.
The worst path spends 285 ps in the buffer tree of one select bit, which
reaches all sixteen macros across 240 um, and lost 51 ps between global and
detailed routing::

    lookup_source[12]$_DFFE_PP_/QN   117.4  358.5
    place4442/Y (BUFx5)               60.4  418.9
    place4441/Y (BUFx3)              127.5  546.4
    place4440/Y (BUFx3)               96.8  643.2
    ...
    rename_entry[30]$_DFFE_PP_/D           1474.3      slack -88.1

Two RTL changes were tried at global route and given up:

- A one-hot select for all 64 entries, registered in the input stage. It
  synthesized to 24,145 cells (26,747 before), but the placer gathered the 256
  select flops and the AND-OR terms at x = 160 to 178 um, pulling all 736 row
  bits there. Global route of the placement overflowed by 10,762 (M2 5,580,
  M4 4,414), and the stage did not finish in 25 minutes.
- The low two bits binary within each macro and a one-hot macro select. It
  placed at +140.9 ps (against +181.9 ps) and its global route stalled in the
  same way.

Global route with ``-resistance_aware`` and 10% critical nets read +3.4 ps
before repair, against +8.1 ps without, and was not taken either. The RTL was
kept. The rename partition's global route now repairs to 60 ps of setup
margin (``GROUTE_SETUP_MARGIN``), since its routed setup comes out about 50 ps
below the estimate. Repair stopped at +33.3 ps there, on the same path.

Repair on the routed database
-----------------------------

A new stage (``flow/common/repair.tcl``) extracts the routed level, and when
it misses setup or hold at either corner, repairs with margins of 10 ps
(setup) and 12 ps (hold), legalizes, takes the wires off every net at a new,
moved or resized cell and routes again. A trial on the first pass's rename
database predicted +17.5 ps after 21 threshold swaps and 234 hold buffers, but
the router then started from its first pass over the whole partition
(1,167,798 markers at the end of it), so the stage costs a whole detailed
route. A level that meets timing as routed passes through unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - bank setup SS
     - bank hold FF
     - rename setup SS
     - rename hold FF
   * - first pass, routed (``c2b5cf0``)
     - +64.3
     - -33.5 (SS -49.8)
     - -88.1
     - -30.0 (SS -36.1)
   * - clock tree
     - +43.4
     - +7.0
     - +130.5 (first pass +103.8)
     - +8.9
   * - global route
     - +0.4
     - -4.9
     - +25.4
     - +3.0
   * - detailed route, extracted
     - +48.9
     - -1.8
     - -7.5
     - +2.9
   * - repaired and routed again (``final``)
     - +45.4
     - +10.3 (SS +21.4)
     - +12.4
     - +6.7 (SS +29.7)

Times in ps. The bank took 5,141 hold buffers at the clock tree and 2,404 at
global route, and routed with 0 markers in 65 minutes at four threads. The
rename partition routed with 0 markers in 39 minutes at eight threads. Both
misses went to the repair stage. There the bank took 424 hold buffers and the
rename partition 192 hold buffers, 18 slew buffers and 3 threshold swaps.

The repair stage's first version kept the wires of unchanged nets. On the
bank the router then stopped on a net whose wires no longer reached their
pins, and crashed::

    Error: checkConnectivity break, net wr_data[466]
    make[1]: *** [flow/common/level.mk:144: build/flow/prf_bank/repair.odb] Segmentation fault

The stage now takes the wires off every signal net and routes from the
guides. Both partitions then routed with 0 markers and 0 antenna violations,
the bank with 24,754 cells (3,343 um2) and the rename partition with 26,452
(3,234 um2). The pictures are ``doc/images/prf_bank_routed.png`` and
``doc/images/prf_rename_routed.png``.

Sign-off
--------

Both partitions then had a whole sign-off run (``signoff run ... -j 4
--record``, figures in ``runs/signoff.csv``)::

    SIGNOFF PASS prf_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN prf_rename (not signed off): 24 passed; open: grid, ir, electrical; ...

In sign-off the bank has +98.2 ps of setup at SS, +11.0 ps of hold, 0.36% of
VDD drop and 0.48% of VSS drop. The rename partition has +12.4 ps of setup
and +10.3 ps of hold, and three open items:

- ``grid``: 1,106 VDD pins and rail shapes in the 4.6 um gap between two map
  macros at x = 73.5 to 78.1 um are cut off, because the M5 straps at 5.4 um
  pitch put only a VSS strap into that gap. The first pass had the same grid.
- ``ir``: VDD stops with the grid, and VSS drops 1.74% against 1% at
  ``g_map[10]``.
- ``electrical``: 21 pins over the 320 ps slew limit at SS (worst 353.7 ps),
  left by the repair stage's reroute, which its own repair did not see.
