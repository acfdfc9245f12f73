Rebuild on a new machine, rename slew repair, the top from placement
=====================================================================

The build area of the earlier runs was not available, so every level was
built again from the committed files (``make prf_bank-gds prf_bank-views``,
``make prf_rename-gds prf_rename-views``, ``make top-gds
TOP_PARTITION_VIEWS=1``), the bank at four threads, the rename partition and
the top at eight, as before.

Bank partition
--------------
The rebuilt bank is not the same database as the one signed off on the tree
of ``bd51573``: sign-off reads +63.0 ps of setup at SS (was +98.2), +11.2 ps
of hold (was +11.0) and 3,359 um2 of cells (was 3,343). The cause was not
looked for. Its whole sign-off run on commit ``255fa31``
(``signoff run signoff/prf_bank.toml -j 4 --record``) gives SIGNOFF PASS,
27 checks passed. The first run without ``--record`` failed only its record
check, on the setup figure above.

The repair stage of commit ``255fa31`` (below) was run on the bank again:
the bank has no pin over its slew limit as routed, and its repair, final
database, GDS and three timing views came out identical byte for byte
(md5 of each compared).

Rename partition
----------------
The repair stage now reads the nets over the slew limit as extracted and
gives each repeaters every 50 um with a 20% slew margin after
``repair_design`` (``flow/common/slew_nets.tcl``, shared with the top's ECO
stage). Its first run stopped on a macro pin name
(``g_map[3].u_map_ram.u_macro/wdata_in[8]``), which the reader took for a
port; the reader now takes any pin name and stops when it cannot read every
violation in the report.

As routed on this machine the rename partition had 71 pins over the flow's
280 ps target (worst 465.8 ps). The new pass found 26 such nets and added
11 repeaters, resizing others; after the reroute the flow's final report
gives +26.7 ps setup at SS and +11.1 ps hold at FF, 26,648 cells.

Sign-off (``signoff run signoff/prf_rename.toml -j 3``, not recorded):
SIGNOFF OPEN, 27 passed, open on electrical: 4 pins over 320 ps at SS in
both modes, worst 471.0 ps at ``place3911/A``. All four are on ``net5665``,
which ``wire5682`` (BUFx4f) drives over about 104 um, from x = 133.7 um to
x = 29.4 um, to five buffers and a map macro's write-data pin. The
repeater pass reported a slew violation on that net and inserted nothing,
so the pass does not yet cover this case. The loads lie along one row at
most 31 um apart, so no one wire of the net reaches the 50 um at which the
pass inserts repeaters by length; that reading of the placement was not
tested. A stronger driver or a split of the net is the next change to try. Setup +26.7 ps, hold +11.1 ps,
drop 0.60%, DRC clean.

Top
---
From placement with the clock-net fix of ``9436756``, on the views above.

.. code-block:: text

   stage                         setup SS, scan_en low   hold FF
   clock tree, after repair      +5.5 ps                 -16.2 ps
   global route, before repair   -176.7 ps               -50.5 ps
   global route, after repair    -12.8 ps                -37.1 ps

After the tree (``cts_clock.rpt``): 9,950 registers, 196.9 ps of skew at
SS (north 97.7 ps, south 195.9 ps with a tail to 735.4 ps), mean insertion
578.9 ps. No net was led round a bank. The global route added 3,138 hold
buffers (53,848 cells) and ended with no overflow (21.2% of the tracks).

The global route's own electrical report lists 148 pins over 320 ps at SS;
the worst are four clock pins of ``gen_queue[1]``'s request registers at
600 ps, whose clock arrives 781 ps after the source (the setup skew report
names them against ``u_bank1/clk`` at 328 ps). The ECO stage repairs data
nets only, so these clock pins need a change in the tree stage.

The detailed route started at about 16:10 at eight threads; its state at
the end of the session is in the README.
