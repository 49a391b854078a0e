Run 26: the south channel kept free
===================================

Run 26 is run 25's flow with a soft placement blockage under ``u_sv3`` and
``u_sv4``, from the core's south edge to the macros (commit c10bd1c), built
from the floorplan on in the working build at that commit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 25
     - Run 26
   * - tree stage, latest branch before balancing
     - 5.012 ns
     - 5.472 ns
   * - tree stage, branch means
     - 4.992 to 5.388 ns
     - 5.408 to 5.723 ns
   * - tree stage, slow clock nets in the three slew passes
     - 24, 17, 2
     - 27, 11, 6
   * - tree stage, setup
     - +0.057 ns
     - -0.007 ns
   * - global route overflow (before any capacity change in run 25)
     - 47
     - 0
   * - global route, setup after repair
     - -0.045 ns
     - -0.152 ns
   * - detailed route, setup / hold
     - +0.120 / +0.013 ns
     - +0.040 / -0.004 ns
   * - post-route repair, setup / hold
     - -0.000 / +0.033 ns
     - -0.086 / -0.020 ns

The channel no longer overflowed in global routing, but the clock came out
0.4 ns later than in run 25 and every later stage had less setup margin.
The clock trim stopped again in the resizer (RSZ-0074, a net with a global
route to one of its two pins, ``net17925``), this time with its setup repair
already limited to sizing and buffering, so the stop is not the buffer
removal alone: the clock trim repairs on the extracted wires, where the
resizer needs a global route for each net that it changes, while the
post-route repair re-estimates every net from placement first and has not
stopped.

Two things follow for the next attempt. The clock trim's repair has to work
from placement estimates like the post-route repair's, or route the nets
that it changes. And the latency moves by 0.4 ns between two placements
that differ only in one channel, because the tree stage's slew passes
find 24 to 27 slow clock nets at their first pass (9 in release 1.1) and add
levels that they do not always resolve in three passes. Sign-off was not
run on run 26.
