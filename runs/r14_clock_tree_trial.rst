Run 14: a shorter clock tree, trial not kept
============================================

The clock tree of runs 5 to 13 has a mean insertion delay of 7.3 ns at ss,
more than half the period. Run 14 tries a tree that places each clock gate at
the centre of its own registers before the tree is built and copies a gate
whose registers lie in two regions, and it feeds the root gate from the
``clk`` pin. It starts from run 12's placement (identical to every run since
run 8) with only ``flow/cts.tcl`` changed, and runs every later stage of
run 12's flow. Sign-off ran its timing, electrical and clock checks only.

Where the 7 ns went
-------------------

On run 9's tree each register sat behind about 13 clkbuf_16 stages and two
clock gates, and most of that depth was detour rather than distance:

- the tree builder hung the root gate on a leaf of the ``clk`` port's own
  tree, which it centres on the always-on registers, so the clock ran about
  2.3 mm of wire to a gate 900 um from the pin (2.48 ns at ss);
- the root gate drove its own 108 registers beside 36 gates, and with 144
  sinks the builder made five levels even for gates 85 um away (2.2 ns);
- the tree builder moves every clock gate to the centre of its sinks, which
  put the survivor capture gate halfway between the two survivor rows, with
  relay buffers behind it. Its latest branch ended at 7.55 ns, and every
  other branch was padded with delay cells up to it.

The trial
---------

Each clock gate is copied by register region (survivor capture north and
south, sample front end, traceback walk) and placed at the centre of its
registers before the tree; the root gate is fed straight from the ``clk``
pin through three clkbuf_16 repeaters, and its own registers go to four
region copies of it. The copies share their gate's enable and scan enable.
At the clock-tree stage (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Figure at the clock-tree stage
     - Run 12's tree
     - Trial
   * - mean ``clk`` insertion, ss / ff
     - 7.116 / 2.786 ns
     - 4.967 / 1.901 ns
   * - delay cells (clkdlybuf4s) / all balancing cells
     - 160 / 234
     - 58 / 167
   * - skew over both clocks, ss / ff
     - 0.394 / 0.195 ns
     - 0.296 / 0.135 ns
   * - worst port register, ss / ff
     - +0.181 / +0.085 ns
     - +0.139 / +0.081 ns
   * - setup WNS at ss, hold WNS at ff
     - +0.211 / +0.005 ns
     - +0.142 / +0.048 ns
   * - hold buffers added
     - 228
     - 104

Three other variants were judged at the same stage and dropped: the gate
copies alone (0.4 ns shorter, since the ACS and branch-metric subtrees were
next in line near 7.0 ns); a halved ACS gate with branch heads resized in
place of small trim cells (hold -0.056 ns, and the halved gate ended behind
a long-net buffer 330 um away); and that resizing on top of the trial (the
shortest tree, 4.75 ns, but 0.551 ns of skew).

Routed and signed off
---------------------

The trial's tree stage names three repeater nets the same as their
instances (``clkroot_1`` to ``clkroot_3``), which makes their SPEF nodes
ambiguous (STA-1652, "pin clkroot_2:26 not found", 158 warnings at the route
repair). The nets were renamed ``clkroot_N_net`` by script on the routed
database before the post-route stages; the tree stage must name them apart.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 12
     - Run 14
   * - setup slack at ss / tt / ff
     - +0.250 / +3.117 / +4.264 ns
     - +0.360 / +3.286 / +4.370 ns
   * - hold slack at ff
     - +0.051 ns
     - +0.059 ns
   * - mean clock latency (sign-off)
     - 7.32 ns
     - 4.81 ns
   * - clock skew (sign-off), port skew
     - 0.430 ns, 0.182 ns
     - 0.272 ns, 0.181 ns
   * - clock-pin slew at tt
     - 118 ps
     - 128 ps
   * - slew at ss
     - 0 pins over, worst 0.417 ns
     - **30 pins over, worst clkbranch_7117475/A 0.592 ns**
   * - own skew script, ss / ff
     - 0.500 / 0.303 ns, port registers +0.168 / +0.137 ns
     - 0.281 / 0.204 ns, port registers +0.128 / +0.142 ns

.. code-block:: text

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 30 pins over; worst clkbranch_7117475/A 0.5915 ns (at most 0.5), ANTENNA_168/DIODE 0.5915 ns (at most 0.5)
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed

The trial improves every timing margin and cuts the insertion delay by a
third, but 30 pins of one long clock net, diodes included, are over the
slew limit at ss. The electrical repair mends data nets only, and the clock
trim adds repeaters only ahead of lone port and SRAM clock buffers, so
nothing in the flow repairs that net. Since the run does not sign off, the
trial is not kept and the flow keeps run 12's tree. To keep it, the tree
stage needs to name its nets apart from its instances and to hold the long
branch nets of the new gate positions to the slew limit (a repeater or a
split, as the route repair does for leaves), and the whole run must then
sign off. DRC, LVS and the other checks were not run on this trial.
