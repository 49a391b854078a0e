Run 8: synchronizer fix, RTL freeze and a clock tree built for slew
=====================================================================

Run 8 is a full pass from synthesis on the frozen RTL (commit f08a9cb), with
the clock-tree stage rebuilt and the repair stages extended, followed by a
whole ``signoff run`` (``--record``). Placement ran at 8 threads
(``make place NUM_THREADS=8``), the later stages at the Makefile's defaults
(4 threads, routing at 8).

RTL
---

The handshake register of each reset synchronizer took ``stage1 & stage2``,
so the first stage fed a second flip-flop and sign-off's crossings check
failed on both resets. The handshake register now takes stage 2 one edge
later, and the logic register is low only while both the handshake register
and stage 2 are low. The handshakes clear at edge 3 of the reset's clock and
the logic at edge 4, one edge later than before, and both still leave reset
together at edge 3 after release. The interface document, the testbench and
the four-state reset bench follow the new edges, and all twelve bench runs
pass.

The bench does not tell the old synchronizer from the new one. Every check
that moved allows its event one edge later, and the old RTL does each thing
one edge earlier, which those checks still accept. The interface promises
nothing about the edge before, so no check was added.

Synthesis gave 43,501 cells and 0.2439 mm2, the same area to four digits as
before, so the outline stays as it was. This is the RTL freeze.

Clock tree
----------

On the run 7 placement, the tree builder's leaves spanned up to 0.7 mm where a
gate's registers sit beside both survivor rows, and placement estimates gave
99 clock pins over 150 ps at tt. ``flow/cts.tcl`` now adds, in this order:

- clkbuf_16 repeaters at most 400 um apart on each clock port's wire (two on
  ``clk``, whose pin is 917 um from its root buffer). The builder's own
  ``repair_clock_nets`` buffered every long clock wire and put 1.7 ns more on
  some branches in a trial, so it is not used;
- in every tree that has a leaf wider than 300 um, one clkbuf_8 for each group
  of at most 16 sinks within 150 um, on every leaf of that tree, so that the
  tree's registers keep equal depth. A first trial regrouped only the long
  leaves, and their registers ended 0.2 ns later than their siblings;
- a second level in three trees where a leaf driver stood up to 1,279 um from
  its groups, halfway along;
- a buffer for each distant group of clock gates on nets whose sinks see more
  than 0.35 ns at ss. Buffers below a gate were tried and unbalanced that
  gate's tree;
- after timing repair, a trim: a branch more than 0.15 ns after its clock's
  mean loses the delay cell of its own chain that brings it nearest the mean
  (six branches in this run).

.. code-block:: text

    clk port: 917 um to its loads, 2 repeaters
    trees with long leaves: 6, 33 leaves regrouped with 113 buffers
    tree u_survivor.capture_clk: group buffers up to 1279 um from their leaf driver
    long clock nets: 5, 4 buffers added
    branch clkbranch_11417530 is +0.356 ns from its clock's mean: clkdelay_18217747 taken out
    4_cts: wns 0.211 tns 0.000
    branch means at the slow corner (late): 7.341 to 7.750 ns over 71 branches, 240 delay cells

The mean insertion delay rose by about 1 ns at ss, to 7.0 ns, through the port
repeaters and the extra levels.

Routing and repair
------------------

Global routing finished without overflow at 16.0% of the capacity, and
detailed routing reached no violations after three antenna rounds (39 minutes
at 8 threads). The first repair stage (``flow/eco.tcl``) now takes out, for
any port register more than 0.15 ns late, the delay cell of its own chain that
brings it nearest the mean, where before it only looked ahead of clock gates.
It also repeats the clock wire from a port gate to a lone SRAM clock buffer
400 um or more away.

That left the configuration tree 0.32 ns behind the core tree, and the own
skew script read 0.643 ns over both clocks. A second stage
(``flow/eco2.tcl``) reads the first stage's extraction, takes a clkbuf_2 out
of the ``cfg_clk`` port chain and one more cell above late port registers,
repeats one port-repeater wire, repairs hold and setup on the extracted wires
and reroutes the 50 changed nets.

.. code-block:: text

    routed: setup wns 0.359, hold wns 0.008, slew violations 202
    port register sb_write_address\[3\]_reg is +0.369 ns from its clock's mean: clkdelay_21517780 taken out
    long clock nets: 9 buffers added
    nets rerouted: 584
    clock means: clk 7.338 ns, cfg_clk 7.661 ns
    cfg_clk is 0.323 ns later: clkdelay_18117746 taken out of its port chain
    second round: setup wns 0.242, hold wns 0.057, slew violations 46      (flow view)

Two versions of the second stage were not kept. One also ran
``repair_design`` on the extracted wires. Its long-wire buffers were sized
for pin loads alone, and once routed 158 pins reached up to 2.9 ns of slew.
The other repaired hold on placement estimates with 80 ps of margin, and
sign-off then found three scan paths 6 ps short at ff.

Sign-off
--------

.. code-block:: text

    PASS  crossings    3 of 3 items passed
    OPEN  electrical   11 of 19 items passed
            fail slew/func/ss_100C_1v60: 53 pins over; worst u_interp.shift_2[0]_reg/D 0.6122 ns (at most 0.5)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_ro.u_mem/dout1[28] 34.92 fF (at most 27.56)
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
            slew/func/tt_025C_1v80: 117.74 ps (at most 150), u_survivor.write_symbol[0]_reg/CLK; 0 of 1914 pins over
    PASS  lvs          11 of 11 items passed, 1072 s
    PASS  drc          3 of 3 items passed, 1767 s
    SIGNOFF OPEN kvtr_engine (not signed off): 28 passed; open: electrical

The recorded run is ``build/signoff/kvtr_engine``, and its figures are in
``signoff.csv``. The electrical items stand in ``signoff/pending`` with their
figures: the slew items in both modes at ss, and the SRAM output's load at
every corner in both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - crossings
     - reset/rst_n fails (stage 1 feeds two flip-flops)
     - pass
   * - setup slack, ``func``, ss / tt / ff
     - +0.104 / +3.015 / +4.145 ns
     - +0.083 / +3.020 / +4.202 ns
   * - hold slack, ff / tt / ss
     - +0.017 / +0.110 / +0.350 ns
     - +0.015 / +0.080 / +0.371 ns
   * - clock-pin slew at tt, worst
     - 248 ps, 54 pins over 150 ps
     - 118 ps, none over
   * - slew over 0.5 ns at ss
     - 56 pins, worst 0.567 ns
     - 53 pins, worst 0.612 ns (data nets)
   * - port buffers missing
     - 2 (the resets)
     - 0
   * - own skew script at ss: skew, worst port register
     - 0.757 ns, +0.206 ns
     - 0.540 ns, +0.198 ns
   * - own skew script at ff
     - 0.315 ns, +0.095 ns
     - 0.244 ns, +0.080 ns
   * - placed cells, utilization
     - 52,557, 47.9%
     - 51,818 standard cells, 47.9%
   * - power at full load (tt), of it macros
     - 52.4 mW, 15.4 mW
     - 54.4 mW, 15.4 mW

What this run does not close:

- 53 pins over the 0.5 ns slew limit at ss, worst 0.612 ns. They are long
  data nets that the first repair stage sized on placement estimates, before
  antenna repair hung up to nine diodes on some of them. The fix is a repair
  that sizes new buffers for their routed wires, or antenna repair ahead of
  the slew repair.
- ``u_ro.u_mem/dout1[28]`` drives 34.9 fF at ss, over the macro's 27.56 fF
  limit, at every corner. It needs a buffer beside the macro's read port.
- The second repair stage keeps its own copy of the first stage's procedures
  (``flow/eco_procs.tcl``), so that the first stage was not rerun for a
  change of form.
