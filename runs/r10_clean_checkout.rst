Run 10: run 9 again from a clean checkout
=========================================

Run 10 is ``make signoff`` in a fresh clone of commit 6d62b32 (run 9's flow
and RTL, with the outline goal of 4,184,000 um2 on the die area and the
macro power goal of 32 mW added to the limits), with ``build/`` a new, empty
folder and the pinned thread counts: four for the stages, eight for routing
and the repair stages, eight sign-off jobs. The run took 3 hours 15 minutes
on 15 cores shared with other runs.

Every stage from synthesis on gave run 9's result. The databases and
netlists are identical byte for byte, the final database included:

.. list-table::
   :header-rows: 1

   * - File
     - Run 9 and run 10
   * - ``synth.v``, ``2_floorplan.odb``, ``3_place.odb``, ``3_place.v``, ``4_cts.odb``
     - identical
   * - ``5_1_grt.odb``
     - different bytes (see below)
   * - ``5_2_route.odb``, ``5_3_eco.odb``, ``5_4_eco2.odb``, ``5_5_eco3.odb``
     - identical
   * - ``5_3_eco.spef`` (without its date line)
     - identical
   * - ``final.odb``
     - identical

The global-route database differs in its bytes, yet the detailed router
built the same routed database from it, so whatever differs does not reach
the layout. It was not traced further.

Sign-off gave ``SIGNOFF PASS`` with 29 checks passing, ``goals`` (the new
outline goal included) and ``record`` (every main figure within 2% of
``signoff.csv``) among them. The lock check does not apply in a clone
outside the project folder, as in CI, since it finds no locked copy to
compare; it passes in the project's own checkout. Every own check passed with run 9's
figures: utilization 47.9%, 0 instances outside the cell list, 98.3% of
1,914 flip-flops gated, skew 0.554 ns at ss and 0.241 ns at ff with port
registers at +0.190 and +0.079 ns, eight scan chains and the reset
simulation. The figures did not move, so ``signoff.csv`` was not renewed for
this run.
