Scrub-on-read ECO of the bank, layout
=====================================

The scrub-on-read change (``doc/eco.rst``) was put into the signed-off bank
database ``build/flow/prf_bank/final.odb`` of 16:52, with the RTL patch of
commit ``b87cdc7``. The last run was made from the uncommitted tree on top
of commit ``5783517``:

.. code-block:: text

   make eco-gds NUM_CORES=4
   make eco-signoff

``make eco-gds`` rebuilt the patched copy, found the synthesis up to date
(15,537 cells), and ran the patch, route, final and gds stages. It took
84 minutes, 73 of them in detailed route at four threads.

Patch
-----

``cones.py`` found 635 changed endpoints, the same set in every run:
520 bits of the write buffer's input register, 96 entry code bits that take
the injection, 16 drain select bits, ``entry_valid[0]`` and the enables of
the input register's and entry 0's clock gates. Against the frozen netlist
it found none. The patch adds 620 cells (513 AO22) and removes 76, and
legalization moved none of the others (largest move of a new cell 2.1 um).
A first version that placed every cell at the mean of all its pins drew the
multiplexer to the middle of the bank through its 520-load select, and the
global route then stopped on overflow (``GRT-0116``).

Routing, three attempts
-----------------------

The first route kept the bank's incremental global route around the repair.
It made guides only for the nets changed inside its own session, so the
router left all 615 new nets open. Sign-off of that database also found 12
pins over the 320 ps slew limit at SS, on the ``write_valid`` register's
output net (worst ``_12652_/B``, 328.7 ps). The repair had timed that net
from the signed-off SPEF, whose entry lacked the new loads (162 ps).

The second route ran a global route of every net after the repair and kept
the old wires of unchanged nets. The router stopped 58 minutes in, in its
third pass, on::

   [ERROR DRT-1231] Pin u_write_buffer.g_entry\[2\].code\[196\]$_DFF_P_/SE does not have access point

That flop was not touched by the ECO. The retry added after that run read
the pin from ``route.log``, but a test in OpenROAD showed that the log is
not yet flushed when the error is caught, and the Tcl error carries only
``DRT-1231``. The retry would have found no pin and run the unchanged router
up to three more times.

For the third route, ``route.tcl`` was changed in three places:

- After the signed-off SPEF is read, every net whose pins changed since the
  start (1,773 nets, the new ones included) gets its placement estimate
  back through ``est::estimate_parasitic_net``. Repair then found 12 slew and
  2 capacitance misses and put 31 buffers on 12 nets (20 on 3 nets before),
  resized 10 cells, and added 18 hold buffers.
- Every signal net (25,515) loses its wires, and the router works from the
  new guides alone. With old wires the router's first pass took 21 minutes,
  against 22 minutes here and 23 in the bank's own route, so kept wires
  saved no time and brought the DRT-1231 hazard.
- The DRT-1231 retry captures the router's output with
  ``utl::teeStringBegin`` and ``utl::teeStringEnd`` and reads the pins from
  it. It stops at once when none of the named nets had wires, because a
  rerun would fail the same way. The retry was not needed in this run, so
  only its reading of the message was tried (with ``utl::error`` in a
  scratch session).

The router finished with no violation after 6 passes (6,267 after the
first), and ``check_antennas`` found none.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - signed-off bank
     - first route
     - third route
   * - setup WNS at SS (flow report)
     - +45.4 ps
     - +43.5 ps
     - +28.4 ps
   * - hold WNS at FF (flow report)
     - +10.3 ps
     - +10.3 ps
     - +2.8 ps
   * - open nets
     - 0
     - 615
     - 0
   * - pins over the slew limit at SS
     - 0
     - 12 (worst 328.7 ps)
     - 4 (worst 385.9 ps)

The first route's figures leave out its 615 open nets. The worst setup
path of the third route runs from ``scan_en`` into entry 1's clock gate, and
the worst hold path at FF from ``g_entry[0].code[551]`` to
``g_entry[1].code[551]``.

Sign-off of the third route
---------------------------

``make eco-signoff`` (``signoff run signoff/prf_bank_eco.toml -j 4``,
into ``build/signoff/prf_bank_eco``) ended in ``SIGNOFF FAIL`` after 32
minutes, with 28 checks passed, among them frozen, lvs, routing, drc, equiv,
rtl, gatesim, slack, ir and goals. The
goal gives an unmoved share of 0.99685, and sign-off's timing reads setup
+97.4 ps and hold +2.8 ps. Two checks failed:

- ``electrical``: 4 pins over the 320 ps slew limit at SS, in both modes,
  worst ``eco_93/A2`` at 385.9 ps.
- ``record``: ``runs/signoff.csv`` has no row for ``prf_bank_eco``, because
  that row comes only from a run with ``--record``, which was not made.

The ``write_valid`` net is no longer among the misses. The four pins over
the limit are all on one net, ``_00029_``, driven by the ``QN`` of
``u_read_pipeline.head_valid`` (an SDFHx1 at 45, 31 um). The patch gave it a
new load, ``eco_93/A2``, placed at 52, 137 um, so the net now spans about
110 um. Repair did not buffer it, so its placement estimate was under the
304 ps target of the 5% margin, but extraction reads it at 350 ps at the
driver and 386 ps at ``eco_93/A2``::

   eco_93/A2                               0.320000    0.385918   -0.065918 (VIOLATED)
   place2713/A                             0.320000    0.369136   -0.049136 (VIOLATED)
   u_read_pipeline.head[14]$_DFFE_PP_/SI    0.320000    0.350330   -0.030330 (VIOLATED)
   u_read_pipeline.head_valid$_SDFF_PN0_/QN    0.320000    0.350159   -0.030159 (VIOLATED)

Still to do
-----------

The net needs a buffer in front of ``eco_93``, or a repair of the changed
nets on global-route parasitics before detailed route, and then another
route and sign-off (about 75 and 35 minutes). DRT-1231 did not come up with
every wire removed, so the retry path has not run on a real router error.
