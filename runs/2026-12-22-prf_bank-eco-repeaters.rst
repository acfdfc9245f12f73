Scrub-on-read ECO with repeaters on changed nets
================================================

The ECO's sign-off (``runs/2026-12-21-prf_bank-eco.rst``) was open on four
pins over the 320 ps slew limit, all on the ``head_valid`` register's output
net, which the patch gave a load 110 um from its driver. The extracted slew
was 385.9 ps where the repair's estimate had stayed under its 304 ps
target.

Commit ``2ae8ba2`` made the ECO's route stage give every changed net over
60 um repeaters whatever its estimated slew (``rsz::repair_net_cmd`` on
each of the 1,773 changed nets). It added 17 repeaters. ``make eco-gds``
then ran the route stage again (every signal net rerouted, as before) and
``signoff run signoff/prf_bank_eco.toml -j 4 --record`` signed it off:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 19 pins over; worst u_write_buffer.g_entry[0].code[131]$_DFF_P_/SE 0.3279 ns
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.006326 ns (at least 0), u_write_buffer.g_entry[1].code[133]$_DFF_P_/QN
         to u_ram1.u_macro/wd_in[5]; 14 of 8080 endpoints miss, by 0.03095 ns in all
   SIGNOFF FAIL prf_bank_eco (not signed off): 27 passed; failed: slack; open: electrical

.. list-table::
   :header-rows: 1

   * - figure
     - ECO of ``b7d75bb``
     - with repeaters (``2ae8ba2``)
   * - worst slew at SS (ps)
     - 385.9 (``eco_93/A2``, 4 pins)
     - 327.9 (scan enable leaf, 19 pins)
   * - hold at FF (ps)
     - +2.8
     - -6.3 (14 endpoints at macro data pins)
   * - setup at SS (ps)
     - +97.4
     - +109.6
   * - unmoved share
     - 0.9969
     - 0.9968

The ``head_valid`` net is no longer among the violators, but the route
stage routes every signal net again, and the new route moved a scan enable
leaf net over the limit and 14 macro data inputs under their hold time.
The repair had no margin for either, since both nets were unchanged and
timed on the signed-off bank's extraction.

The change was taken back, so that the ECO returns to the database of
``b7d75bb``, whose single open item is the smaller one. The fix that
follows must not route unchanged nets again (the router has to keep the
unchanged wires, which stopped on ``DRT-1231`` in the first ECO run), or
must repair after the route on the ECO's own extraction.

With the change taken back (commit ``add4638``), ``make eco-gds`` rebuilt the
ECO database and ``signoff run signoff/prf_bank_eco.toml -j 4 --record``
gave SIGNOFF OPEN again, 28 passed and electrical open, with every figure
in ``runs/signoff.csv`` the same as before (hold +2.8 ps, setup +97.4 ps,
unmoved share 0.99685).
