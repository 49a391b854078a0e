Run 24: the first 90 MHz build
==============================

Run 24 built the block from the RTL with the 11.111 ns constraints, the RTL
changes that run 23 called for, and the flow changes for L2 to L4 of the
review of release 1.1: placement sees the clock gates' early arrival (L3),
the stream port registers are held beside their pins (L1), the root gate's
region copies stand beside it on its feed from the pin (L2), and one
macro keep-out procedure serves the tree stage and the electrical repair
(L4). The build ran to GDS at commit 0a909b7. Sign-off ran its timing group
alone.

What it showed
--------------

Placement, on ideal clocks and placement estimates at ss with scan flops,
derates and uncertainty, passed every class of endpoint (worst +0.176 ns,
``dec_ready`` to ``emitted_event_reg``) once the output stream's busy flag was
a register of its own (commit 58717da). The first placement had missed by
0.556 ns on the path from ``u_out_stream.in_flight_reg`` in the east to the
root gate's enable, which placement now saw 3.9 ns early.

The tree stage found the clock 0.8 ns later than in release 1.1. Its latest
branch before balancing was 5.636 ns against 4.834 ns, and the branch means
came out at 5.698 to 5.987 ns with 239 delay cells (release 1.1: 4.722 to
5.042 ns, 130 cells). Sign-off then read a mean ``clk`` latency of
5.557 ns at ss against the 5.0 ns of review finding I1. Two causes were read
from the clock paths:

- Placement held the 32 registers that take ``smp_data`` at the west edge,
  so the sample stream's front and its gates followed them there. The
  always-on tree reached 1034 um from the ``clk`` pin to its loads (release
  1.1: 602 um), the sample front's gate was clocked 1.5 ns later than in
  release 1.1, and the clock-slew passes of the tree stage found 27 slow
  nets in their first pass against 9 and did not converge.
- The tree builder moves every clock gate to the centre of its sinks, which
  carried the root gate's copies back to their regions until they were held
  in place (commit 4945fb1). Held at the pin's feed, the root gate drove a
  longer wire to the tree's first buffer (+0.19 ns).

Trials of the tree stage alone on run 24's placement, each about four
minutes:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Latest branch before balancing (ns)
     - Branch means (ns)
     - Delay cells
   * - run 24 (copies beside the root gate, both held)
     - 5.636
     - 5.698 to 5.987
     - 239
   * - copies at their regions, as in release 1.1
     - 5.464
     - 5.543 to 5.827
     - 216
   * - copies beside the root gate, root gate free
     - 5.737
     - 5.811 to 6.079
     - 262
   * - run 24 with slew buffers at their groups' centres
     - 5.801
     - 5.865 to 6.200
     - 246
   * - release 1.1's stage, slew buffers at their groups' centres
     - 5.622
     - 5.712 to 6.018
     - 227

None came near release 1.1, so the cause lay in the placement, and run 25
holds only the output registers.

Post-route stages
-----------------

The post-route repair stopped in the incremental global route (GRT-0703,
no segment at a pin) on the resizer's first setup move, which removes
buffers. The repair now sizes and buffers only (commit 0a909b7), and the
stage passed. Flow figures at ss on the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - tree
     - +0.001
     - +0.008 (scan_en free)
   * - routed
     - -0.013
     - -0.005
   * - post-route repair
     - -0.016
     - +0.052
   * - clock trim
     - +0.055
     - +0.061
   * - electrical repair
     - +0.063
     - +0.060

Sign-off's timing group on the final layout failed two checks. Setup at
ss was -0.035 ns on 12 endpoints, from ``dec_ready`` to
``u_out_stream.count[0]_reg``. The slew limit failed at the input of a clock
repeater that the clock trim had added for ``u_sb1``'s write clock, at 0.974
ns: the antenna diode beside the macro's clock buffer stayed on the
driver's net, which kept its whole length (fixed in commit 6563c23). Hold
was +0.060 ns at ff, skew 0.476 ns, port skew 0.268 ns and clock slew at tt
124 ps, all passing. The other sign-off groups and the own checks were not
run on this build.
