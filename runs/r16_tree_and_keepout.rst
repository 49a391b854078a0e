Run 16: a short clock tree, and a keep-out that global routing could not take
============================================================================

Run 16 is the first build after release 1.0 with four changes: the clock
tree stage reworked for a shorter tree, 0.25 ns of skew each way between
``clk`` and ``cfg_clk`` in both modes' constraints, both clock pins inside
the outline, and a 1 um routing keep-out along every edge. It ran
``make signoff`` from a clean clone of commit 28b4b7f and stopped in global
routing. The tree was judged at the clock-tree stage first, in three
attempts from the same placement.

Where release 1.0's latency came from
-------------------------------------

Run 14 had traced the 7.1 ns of release 1.0's tree to detours: the builder
hung the root gate on a leaf of the ``clk`` port's tree, put the root gate's
own 108 registers and 36 gates under one net, and moved every gate to the
centre of its sinks, so gates whose registers lie in two regions (the
survivor capture gate beside both survivor rows, the sample front end, the
traceback walk) drove one long tree and set the level that every other branch
was padded to.

The tree stage now copies such a gate for each region, on the same enable
and test enable, and places every gate at the centre of its own registers.
A region ends at a gap of more than 150 um between registers. The root gate
keeps only the gates and hands its registers to copies of at most 600 um
each. After the builder, the root gate is fed from the ``clk`` pin through
two clkbuf_16 repeaters. Every clock net is then held to 0.35 ns of slew at
ss on placement estimates: a weaker driver is raised to clkbuf_16, a slow
leaf is regrouped, and each group of slow sinks of an upper net gets a buffer
halfway from the driver. Balancing by delay cells follows as before. Every
net the stage adds is named apart from its buffer (``clkdelay_12_net`` and
``clkdelay_1217603``), which run 14's repeaters were not.

Attempts at the clock-tree stage
--------------------------------

Each attempt ran the whole tree stage on the same placement, with placement
parasitics.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Latest branch before balancing, ss
     - Result
   * - 1
     - as above, the root gate moved to the centre of its gates
     - 5.25 ns
     - setup -0.356 ns on the root gate's enable. Its logic ends beside the
       spot where the placer had put the gate, 1.1 mm away, and 1 ns of the
       path was wire. The slew pass printed nets over 0.35 ns that it did not
       mend (it grouped the sinks of an upper net by side, and groups within
       300 um were left alone).
   * - 2
     - the root gate held at the core's centre above the ``clk`` pin during
       global placement, so that its enable logic is placed around it; slow
       sinks buffered halfway from their driver
     - 4.83 ns
     - setup +0.080 ns, hold +0.048 ns (``scan_en`` free), 130 delay cells
       and 177 hold buffers; no clock pin over 0.35 ns
   * - 3
     - attempt 2 with the builder's H-tree buffered every 250 um
       (``-distance_between_buffers 250``)
     - 5.84 ns
     - stopped after ten balancing rounds. The buffers added a level to the
       ACS and branch-metric trees.

Attempt 2 is the flow's tree. The project's skew script on its database
(placement parasitics):

.. code-block:: text

    slow clk: 1772 flip-flops, arrival 4.497 to 4.802 ns, mean 4.619 ns
    slow cfg_clk: 142 flip-flops, arrival 4.649 to 4.801 ns, mean 4.693 ns
    slow skew over both clocks 0.304 ns (limit 0.600)
    slow port registers 273, worst +0.108 ns from their clock's mean (limit 0.200)
    fast clk: 1772 flip-flops, arrival 1.715 to 1.881 ns, mean 1.783 ns
    fast skew over both clocks 0.167 ns (limit 0.600)
    fast port registers 273, worst +0.076 ns from their clock's mean (limit 0.200)

Release 1.0's tree gave a mean of 7.116 ns at ss at the same stage, with 160
delay cells and 228 hold buffers. Sign-off's equivalence check on a netlist
of this stage passed with the gate copies (``signoff run --only equiv``, 6 of
6 items).

Global routing
--------------

The keep-out first obstructed all four routing layers in a 1 um strip along
every edge, open 0.5 um either side of each pin. Global routing failed:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met2            422233         80024           18.95%             0 /  1 /  7
    met3            401176         59717           14.89%             1 /  0 / 23
    met4            285661         17655            6.18%             1 /  1 /  6
    Total          1533745        252875           16.49%             2 /  2 / 36
    [ERROR GRT-0116] Global routing finished with congestion.

The global router counts a track as blocked over its whole 6.9 um cell where
an obstruction touches it, so the 1 um strip took every crossing track out of
the bottom row of cells. The pins' own cells had no track left (capacity 0,
usage 1), and the channel between the die's south edge and the bottom macro
row, where the AXI and register logic lies, lost the row that run 15's
routes had used. Opening 1 um either side of each pin left 28 overflows, and
2 um on the crossing layers left 33, all in that channel and its row of
cells at the edge.

The keep-out now obstructs only the layers that run along each edge (met1
and met3 on the south and north, met2 and met4 on the west and east), open
1 um either side of each pin. A wire on a crossing layer ends in the strip
only where it reaches a pin, and the floorplan check holds every routed shape
to that. On run 16's tree-stage database with this keep-out, global routing
ended with no overflow after 13 extra iterations, setup +0.080 ns and hold
-0.027 ns with ``scan_en`` free, against release 1.0's +0.072 ns and
+0.051 ns at the same stage. Run 17 builds the whole block with it.
