Run 25: the second 90 MHz build
===============================

Run 25 is a clean clone of commit ae64bd9 built with ``make signoff``, with
the flow commits b41fa9e and 3ac4d87 pulled in when its clock trim stopped,
each time rebuilding from that stage. A working build of the same flow one
commit earlier ran about 15 minutes ahead and met each stop first. Against
run 24 it holds only the registers that drive the stream outputs beside
their pins (``smp_ready``, ``dec_valid``, ``dec_first``, ``dec_last``; the
head entry of the decision stream drives ``dec_data`` through a buffer and
is not held), holds back a little less routing capacity in global routing,
and its clock repeaters take nearby antenna diodes with their loads.

Placement and the tree
----------------------

On ideal clocks and placement estimates at ss, with the gates' early clocks,
every class of endpoint passed (``scripts/endpoint_classes.py``):

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ns)
     - Worst path
   * - input ports
     - +0.118
     - ``smp_first`` to ``smp_ready_reg``
   * - clock-gate enables
     - +0.284
     - ``out_busy_reg`` to ``u_root_gate.u_icg/GATE``
   * - best-state search
     - +0.834
     - ``e6_path_metrics[18]_reg`` to ``u_best_state.metric_2[29]_reg``
   * - ACS recursion
     - +1.228
     - ``e6_path_metrics[116]_reg`` to ``e6_decisions[29]_reg``
   * - interpolators
     - +1.258
     - ``e1_frac[0]_reg`` to ``u_interp.sum_high[28]_reg``
   * - output ports
     - +2.072
     - ``dec_data[4]_reg`` to ``dec_data[4]``

The flow's own placement report reads -2.418 ns because it leaves
``scan_en`` free, which in ``func`` is held low. The tree stage came out
0.7 ns earlier than run 24's:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Run 22 (release 1.1)
     - Run 24
     - Run 25
   * - ``clk`` pin to the always-on loads
     - 602 um
     - 1034 um
     - 1047 um
   * - slow clock nets, first to third slew pass
     - 9, 2, 0
     - 26, 14, 8
     - 24, 17, 2
   * - latest branch before balancing
     - 4.834 ns
     - 5.636 ns
     - 5.012 ns
   * - branch means after balancing
     - 4.722 to 5.042 ns
     - 5.698 to 5.987 ns
     - 4.992 to 5.388 ns
   * - delay cells
     - 130
     - 239
     - 178
   * - setup at the end of the stage
     - +0.623 ns
     - +0.001 ns
     - +0.057 ns

Run 24's sign-off read 5.557 ns of mean latency where its tree stage read
5.698 ns at the earliest branch, so run 25's tree points to about 4.85 ns
against the 5.0 ns of review finding I1. That is an estimate: sign-off did
not reach this build.

The root gate's enable came into the tree stage at +0.052 ns on the
propagated tree, so the stage's enable move still acted (one or3 cell moved
beside the gate, three repeaters taken out). With placement seeing the
gate's clock 3.9 ns early (L3) the placer kept the rest of the logic near
the gate, where run 19 had needed three cells moved.

Routing
-------

The first global route of this placement overflowed by 47 tracks in ten
cells (43 on met3), all in the channel between ``u_sv3`` and the south edge,
where the configuration registers, the AXI pins and the clock ports meet;
met3 was 14% used over the core. With 0.40, 0.35, 0.10 and 0.08 held back on
met1 to met4 (commit 4d288ef) it routed with no overflow at 14.5% usage.
Flow figures at ss on the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - global route, after repair
     - -0.045
     - not read
   * - detailed route
     - +0.120
     - +0.013
   * - post-route repair
     - -0.000
     - +0.033
   * - clock trim, repaired on placement estimates
     - +0.040
     - +0.058

Where it stopped
----------------

The clock trim stopped twice. First the resizer's buffer removal joined two
nets that the incremental global route could not rebuild (RSZ-0074), so the
stage's setup repair now sizes and buffers only (commit b41fa9e), as the
post-route repair already does. Then the incremental global route of its
changed nets (two resized cells, four hold buffers and one delay cell
taken out of ``cfg_clk``'s port chain, which runs through that south
channel) ended over capacity (GRT-0116). Allowing the congestion there
(commit 3ac4d87) let the detailed route of the changed nets pass, but the
antenna repair then found a violation on ``active_levels[9]``, a
configuration net in the same channel, and the detailed route after it
refused the congested guides (DRT-0352). That commit was reverted (71f90f1).

The cause lies in the placement: the channel under the lower survivor
macros is 51 um tall and carries the AXI and clock pins, and run 25's
placer filled it with configuration logic. Run 26 keeps logic out of it with
a soft blockage under ``u_sv3`` and ``u_sv4``. Sign-off, the own checks and the
hand-off set were not run on run 25.
