Top clock estimate, long nets and the first routed top
=====================================================

The run before this one (``runs/2026-12-21-prf_top-clock-balance.rst``)
ended at global route with -128.9 ps of setup at SS and -47.7 ps of hold
at FF after repair, and its detailed route did not finish. This record
covers the run from the top's floorplan on the tree of commit ``2ae8ba2``,
with the partitions' views of the current bank (``bd51573``) and rename
partition (``fb13dd7``) copied again, all top stages at eight threads.

Clock wire estimate
-------------------

A probe on the previous run's clock tree compared the wire capacitance of
its 1,799 clock nets on the placement estimate (M5) with the global
router's estimate. The router read 17.5% more capacitance overall, 19 to
25% in the north strip and 13 to 16% in the middle stripe, and the guides
show pin access on M2 and M3 for every net. We then timed all 9,950
register clock pins on the router's estimate and on placement estimates
with the clock wire's resistance and capacitance scaled:

.. code-block:: text

   clock wire (x M5)      SS mean, rms (ps)   FF mean, rms (ps)   u_bank0 pin SS
   R 1.0, C 1.0           -41.3   48.1        -34.7   41.4        -51.1
   R 1.6, C 1.0            -3.6   25.5         +4.2   23.0         -9.7
   R 1.3, C 1.1            -3.9   22.8         -3.4   21.6        -14.4
   R 1.3, C 1.2           +14.8   25.6         +8.5   22.2         +1.4
   R 1.0, C 1.3           +10.8   21.6         -3.5   19.7         -8.5

(placement estimate less the router's estimate). The tree is now built and
balanced with the clock wire at 1.3 times M5's resistance and 1.1 times its
capacitance. About 22 ps rms stays, since the north strip reads slower than
the middle stripe on the router and one wire value cannot match both.

Other changes
-------------

- Each clock gate is moved to the centre of its registers before the tree.
  ``gen_queue[1]``'s head gate reached its first buffer 169 ps after its
  clock pin in the run before.
- The scan inputs run about 300 um from the south strip to the banks' north
  edges, and unrepeated they took 248 ps (``u_bank0/scan_in[5]``, the
  run's worst setup path at -128.9 ps). The repairs of the tree and global
  route stages now repeat every net over 100 um. After the tree that path
  is at +4.5 ps.
- The clock nets are typed as clock after the tree.

Results
-------

.. list-table:: Tree of ``2ae8ba2``
   :header-rows: 1

   * - stage
     - setup SS, scan_en low (ps)
     - hold FF (ps)
     - skew SS (ps)
     - repeaters and hold buffers
   * - clock tree, after repair
     - -12.7
     - -11.8
     - 199.0
     - 3,098 and 5,784
   * - global route, before repair
     - -129.9
     - -44.1
     -
     -
   * - global route, after repair
     - -20.3
     - -14.4
     -
     - 1,653 and 2,473 more

The global route's figures after repair now agree in sign and size with
the repair's last iteration (hold -16.1 ps at ``u_bank1/inj_valid``), which
the run before did not. The skew after the tree is worse than before (199
ps, a tail of south registers up to 748 ps).

Causes left
-----------

A check of the tree's database found two pairs of ``around_`` buffers, which
the placement stage puts in to lead a data net round a bank, on clock nets:
``around_6`` and ``around_7`` behind a leaf of the south tap (12 registers
at 691 ps in the run before) and ``around_16`` and ``around_17`` behind
``gen_queue[1]``'s head gate. The placement stage ran them on the clock
port's net and a gate's output before the tree existed, when those nets
were still typed as signals. ``move_out.tcl`` now leaves every net with a
clock-pin load alone. Run on the global placement's database, the step led
10 nets round a bank instead of 12, none of them a clock net. The top has
not run again from placement with it.

Detailed route
--------------

The detailed route (``flow/common/route.tcl``, eight threads) started at
04:08 and was still running at the end of the session, with 13 violations
left:

.. code-block:: text

   pass   violations at its end
   0      28,104 (67 min)
   1       4,140 (88 min)
   2       3,302
   3         117
   4          22
   5 to 8  16, 14, 13, 13

The global route had no overflow (21% of the tracks used). The places of
the last violations were not seen, since the router writes its report only
at the end. This database was built before the clock-net fix above, so the
top runs again from placement in any case.
