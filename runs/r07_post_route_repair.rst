Run 7: repair on the routed database and the second whole sign-off run
======================================================================

The misses of run 6 that the layout can mend are repaired on the routed
database by a scripted stage, ``flow/eco.tcl``, between detailed routing and
fill. It reads parasitics extracted in a session of its own
(``flow/extract.tcl``), edits the netlist, repairs on placement estimates,
reroutes only the nets whose pins changed or moved, and repeats antenna
repair. ``signoff run`` was then run in full again (``--record``).

The stage went through three versions before this run:

- Extraction in the same session as the edits left non-orthogonal wires
  (DRT-1010) in the database, and the detailed router stopped on them.
  Extraction drops the router's patches, so it now runs apart.
- Repair on the old extracted parasitics sized new buffers for pin loads
  alone, and setup read -0.95 ns once the changed nets were routed. Repair on
  global-route estimates stopped on nets whose routes it could not rebuild
  (RSZ-0074). Placement estimates, which came within 25 ps of the extracted
  hold figures in run 5, serve.
- Splitting every long clock net also split a net of the upper tree, which
  made the root gate 0.64 ns late. Only leaves into flip-flops (with their
  antenna diodes and dummy loads) and lone SRAM clock buffers are split now.

.. code-block:: text

    routed: setup wns 0.205, hold wns 0.027, slew violations 121
    port registers of u_sample_buffer.u_length_gate.u_icg are +0.235 ns from their clock's mean: clkdelay_16717459 taken out
    port registers of u_sample_buffer.u_front_gate.u_icg are +0.245 ns from their clock's mean: clkdelay_19217484 taken out
    [INFO RSZ-0027] Inserted 57 sky130_fd_sc_hd__buf_4 input buffers.
    [INFO RSZ-0028] Inserted 81 sky130_fd_sc_hd__buf_4 output buffers.
    long clock nets: 11 buffers added
    [INFO RSZ-0032] Inserted 66 hold buffers.
    nets rerouted: 687
    antenna round 2: 0 nets over the ratio
    repaired: setup wns 0.209, hold wns 0.040       (flow view, own extraction)

Sign-off (console excerpt, passing checks left out; run 7 also holds the
shift constraints with both resets high and declares the two clocks related):

.. code-block:: text

    FAIL  crossings    2 of 4 items passed
            fail reset/rst_n: cfg_rst_n to u_cfg_reset.stage1_reg: stage 1 of 2 (u_cfg_reset.stage1_reg) must feed one
                 flip-flop of its own clock and nothing else, and feeds u_cfg_reset.handshake_q_reg, u_cfg_reset.stage2_reg, ...
            fail other/rst_n: rst_n, cfg_rst_n: matches no crossing that an earlier entry has not taken
    FAIL  electrical   16 of 19 items passed
            fail slew/func/ss_100C_1v60: 56 pins over; worst clkbuf_0_clk/A 0.5671 ns (at most 0.5), clksplit_317918/A 0.5633 ns
            fail port_buffers: 2 ports meet logic with no buffer or pad between: cfg_rst_n, rst_n
    PASS  slack        42 of 42 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 247.97 ps (at most 150), u_window_order.rotate_line[6][1]_reg/CLK; 54 of 1914 pins over
    PASS  lvs, drc, antenna, routing, gatesim, equiv, rtl, power, ir, structure, macros, sdc, exceptions, constrained

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - setup slack, ``func``, ss / tt / ff
     - +0.112 / +3.069 / +4.210 ns
     - +0.104 / +3.015 / +4.145 ns
   * - setup slack, ``shift``, ss
     - -11.777 ns
     - +13.727 ns
   * - hold slack, ff / tt / ss
     - -0.018 / +0.064 / +0.350 ns
     - +0.017 / +0.110 / +0.350 ns
   * - slew over 0.5 ns at ss
     - 125 pins, worst 0.749 ns
     - 56 pins, worst 0.567 ns
   * - clock-pin slew at tt, worst
     - 377 ps, 81 pins over 150 ps
     - 248 ps, 54 pins over
   * - port buffers missing
     - 58 ports
     - 2 ports (the resets)
   * - clock skew, port-register spread (sign-off's measure)
     - 0.438 ns, 0.211 ns
     - 0.829 ns, 0.208 ns
   * - own skew script at ss: skew, worst port register
     - 0.566 ns, +0.234 ns
     - 0.757 ns, +0.206 ns
   * - power at full load (tt), of it macros
     - 52.1 mW, 15.4 mW
     - 52.4 mW, 15.4 mW
   * - placed cells, utilization
     - 52,317, 47.8%
     - 52,557, 47.9%
   * - signal wire length, vias
     - 1.725 m, 326,847
     - 1.731 m, 328,094

The run 6 misses that this run closed: the structure allowances, the
unlisted crossings between the related clocks, every port buffer but the two
resets, the shift-mode port-to-port paths from the resets, the shift-mode
exceptions, the SRAM LEF copies, setup and hold at every corner, and the
0.38 ns clock leaf across both survivor rows.

The crossing entry for the resets in shift matched nothing once the shift
constraints hold both resets, and was removed after the first run on this
database. The whole run was then repeated on the same database with the
remaining misses in ``signoff/pending`` (``build/signoff/kvtr_engine``,
recorded in ``signoff.csv``, figures unchanged):

.. code-block:: text

    OPEN  crossings    2 of 3 items passed, 77 s
    OPEN  electrical   16 of 19 items passed, 211 s
    OPEN  clocks       14 of 16 items passed, 390 s
    PASS  lvs          11 of 11 items passed, 1113 s
    PASS  drc          3 of 3 items passed, 1870 s
    SIGNOFF OPEN kvtr_engine (not signed off): 26 passed; open: crossings, clocks, electrical

What this run does not close:

- The first stage of each reset synchronizer also feeds the handshake
  register. That needs an RTL change, which moves the interface's reset edges
  by one, and a new pass from synthesis.
- The reset bound leaves 0.14 ns for the wire from ``rst_n`` and
  ``cfg_rst_n`` to their synchronizers, so the repair leaves them without a
  port buffer. Counting the input delay from the port's clock edge mends it,
  but the constraints feed every stage from the floorplan on.
- Clock-pin slew at tt: the tree's leaves are sized for the 0.5 ns design
  limit. 54 pins are over 150 ps. The tree builder needs a slew target.
- The repeaters on the split survivor leaves made those registers 0.53 ns
  later than the clock's mean at the slow corner, and the own skew script
  reads 0.757 ns over both clocks (limit 0.6). Port registers are within
  +0.206 ns (limit 0.2). A trial that put a copy of the leaf's driver on the
  parent net, instead of a repeater below it, read -0.31 ns of setup at one
  endpoint and gave the copy and its net the same name, which the SPEF reader
  could not tell apart. It was not taken.
