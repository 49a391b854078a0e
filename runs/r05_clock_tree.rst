Run 5: clock tree at P = 6
==========================

The clock-tree stage starts from the placed database of run 4b. The stock
tree with drive-1 clock gates failed first: the root gate's output slew was
1.2 ns, the builder put a chain of 32 buffers behind it, insertion reached
8.9 ns and setup missed by 8.2 ns. The tool's own latency balancing then left
the always-on registers about 1 ns late and ``cfg_clk`` 4.5 ns early.

The stage now upsizes every clock gate to ``sdlclkp_4``, builds the trees
without insertion-delay balancing, buffers each SRAM clock pin, and balances
the branches itself. Every leaf net of both clocks is brought up to the
latest one with delay cells placed ahead of its clock gate (after the gate
the gates' enable checks turned early and missed setup by 4.2 ns). The SDC is
then read again with the tree built, so port budgets count from the mean
arrival, and setup and hold are repaired.

.. code-block:: text

    before setup repair: wns -0.618 tns -0.618
    before hold repair: wns -0.541 tns -18.962
    4_cts: wns 0.011 tns 0.000
    hold worst slack with scan_en free 0.050
    slow skew over both clocks 0.330 ns (limit 0.600)
    slow port registers 273, worst +0.168 ns from their clock's mean (limit 0.200)
    fast skew over both clocks 0.205 ns (limit 0.600)
    fast port registers 273, worst +0.072 ns from their clock's mean (limit 0.200)

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - setup WNS, TNS (``scan_en`` held low)
     - +0.011 ns, 0
     -
   * - hold WNS (``scan_en`` free)
     -
     - +0.050 ns
   * - skew over the flip-flops of both clocks
     - 0.330 ns
     - 0.205 ns
   * - mean insertion delay, ``clk`` and ``cfg_clk``
     - 5.94 ns, 6.03 ns
     - 2.31 ns, 2.31 ns
   * - worst port register from its clock's mean
     - 0.168 ns
     - 0.072 ns
   * - cells added
     - 195 delay cells, 16 SRAM clock buffers, 133 hold buffers
     -

All figures rest on placement parasitics. The SRAM clock pins arrive 0.4 to
1.5 ns ahead of the flip-flops' mean and are outside the skew figure, as in
sign-off's. Setup repair holds ``scan_en`` low, because with it free the path
into the early root gate misses by 3.7 ns, a path that neither sign-off mode
has; hold repair keeps it free so shift paths are repaired. Six pins are still
slightly over the 0.5 ns slew limit (worst 0.54 ns on the ``clk`` port wire),
and the port-register margin at the slow corner is thin (0.168 ns against
0.2 ns). Not run: routing, extraction, sign-off.
