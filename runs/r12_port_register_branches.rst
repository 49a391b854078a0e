Run 12: judged port-register branches, and the closure from a clean checkout
==========================================================================

Run 12 starts from run 11's clock-trim database (``5_4_clock_trim.odb``) and
reruns both rounds of the electrical repair with one change (commit
d03707c). A port register more than 0.18 ns behind its clock's mean now gets
the one change to its own branch that brings it nearest the mean: a faster
cell of the tree's set in place of one of its branch's delay cells, or the
largest clock buffer as its leaf driver. Resizing keeps the wires, so each
try is timed on them; a try is kept only if the register ends no more than
0.15 ns early and, inside the 0.2 ns limit, with 0.25 ns of setup slack left
at its input. Fill, GDS, a whole ``signoff run --record`` and every own check
follow on the same database.

.. code-block:: text

    round 1 (5_4_clock_trim -> 5_5_electrical_1)
    port register u_sample_buffer.input_half_reg is +0.237 ns from its clock's mean:
      clkdelay_18617751 sky130_fd_sc_hd__clkdlybuf4s15_1 -> sky130_fd_sc_hd__clkbuf_2, now +0.046 ns
    port-register branches changed: 1
    5_5_electrical_1: setup wns 0.236, hold wns 0.051, slew violations 2
    round 2: port-register branches changed: 0
    5_6_electrical_2: setup wns 0.221, hold wns 0.051, slew violations 0
    nets over 0.45 ns after the repair: 0

The three ``beat_count`` registers share that leaf and moved with it.

Sign-off
--------

The sign-off run (``-j 8 --record``) renewed ``signoff.csv``. It ran on the
committed flow while the run records were still uncommitted, so its report
marks the tree as modified; run 13 below repeats it from a clean clone.

.. code-block:: text

    pass setup/func/ss_100C_1v60: 0.24999 ns, u_out_stream.count[1]_reg/Q to u_root_gate.u_icg/GATE
    pass setup/func/tt_025C_1v80: 3.1172 ns, dec_ready to emitted_event_reg/D
    pass setup/func/ff_n40C_1v95: 4.2638 ns, dec_ready to emitted_event_reg/D
    pass hold/func/ff_n40C_1v95: 0.050811 ns, u_window_order.rotate_line[0][2]_reg/Q to u_window_order.rotate_line[1][2]_reg/D
    pass hold/func/tt_025C_1v80: 0.13489 ns
    pass hold/func/ss_100C_1v60: 0.40946 ns
    pass setup/shift/ss_100C_1v60: 13.083 ns, axi_araddr[6] to axi_rdata[1]_reg/D
    pass slew/func/ss_100C_1v60: 0 pins over; worst u_sb0.u_mem/addr1[1] 0.4165 ns (at most 0.5)
    pass capacitance/func/ss_100C_1v60: 0 pins over; worst u_ro.u_mem/dout1[14] 19.2 fF (at most 27.56)
    pass port_skew/func/ss_100C_1v60/clk: 0.18188 ns (at most 0.5); 0 of 192 port registers over
    pass slew/func/tt_025C_1v80: 117.71 ps (at most 150); 0 of 1914 pins over
    PASS  lvs          11 of 11 items passed, 1710 s
    PASS  drc          3 of 3 items passed, 2823 s
    SIGNOFF PASS kvtr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks on the same database and netlist:

.. code-block:: text

    ok   utilization            47.9% of the core (target 45%, allowed 43 to 51)
    PASS: 0 of 352176 instances outside the restricted list
    flip-flops 1914, behind a clock gate 1882, share 98.3% (at least 92%)
    slow skew over both clocks 0.500 ns (limit 0.600)
    slow port registers 273, worst +0.168 ns from their clock's mean (limit 0.200)
    fast skew over both clocks 0.303 ns (limit 0.600)
    fast port registers 273, worst +0.137 ns from their clock's mean (limit 0.200)
    scan-shift: PASS, 8 chains of 239 to 240 flops shift 3846 bits exactly
    reset-x: PASS, 11 control outputs known after reset and ID 0x4B560106 read at release edge 4
    POWER PASS: idle 2.92% of full load, highest macro 2.661 mW (estimate)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 12
   * - setup slack, ``func``, ss / tt / ff
     - +0.072 / +3.014 / +4.198 ns
     - +0.250 / +3.117 / +4.264 ns
   * - hold slack, ff / tt / ss
     - +0.019 / +0.086 / +0.375 ns
     - +0.051 / +0.135 / +0.409 ns
   * - worst slew at ss, worst SRAM read load
     - 0.424 ns, 19.2 fF
     - 0.417 ns, 19.2 fF
   * - own skew script at ss: skew, worst port register
     - 0.554 ns, +0.190 ns
     - 0.500 ns, +0.168 ns
   * - own skew script at ff
     - 0.241 ns, +0.079 ns
     - 0.303 ns, +0.137 ns
   * - idle power, busiest macro
     - 2.89%, 2.661 mW
     - 2.92%, 2.661 mW

The worst setup path at ss is now a clock-gate enable (the root gate's
``GATE`` pin from ``u_out_stream.count``), at the 0.25 ns that the clock
trims keep on port-register inputs; ``dec_ready`` to ``emitted_event_reg``
gained 0.18 ns at ss, the delay cell that run 9's trim had taken out. Hold at
ff gained 32 ps, since the clock trim's hold repair now reads the
minimum-RC wires. The fast corner's port registers moved from +0.079 to
+0.137 ns, inside the limit.

Run 13: the same commit from a clean checkout
---------------------------------------------

Run 13 is ``make signoff`` in a fresh clone of commit d03707c, with an empty
``build/`` and the pinned thread counts. It rebuilt run 12 exactly: every
database from synthesis to ``final.odb`` and the netlist ``final.v`` are
identical byte for byte to run 12's, and the GDS differs only in the dates of
its library and structure headers (2,700 bytes, equal length). Sign-off gave
the same figures:

.. code-block:: text

    PASS  goals        4 of 4 items passed
    PASS  record       20 of 20 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 2235 s
    SIGNOFF PASS kvtr_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``goals`` holds the die area (4,183,502 um2) to the outline goal and
``record`` every main figure to ``signoff.csv`` of run 12. The lock check does
not apply in a clone outside the project folder; it passes in the project's
own checkout (run 12). The own checks that ``make signoff`` runs after the
sign-off gave run 12's figures: utilization 47.9%, 0 of 352,176 instances
outside the list, 98.3% gated, skew 0.500 ns at ss and 0.303 ns at ff with
port registers at +0.168 and +0.137 ns, eight chains and the reset
simulation passing, and idle power 2.92% of full load with 2.661 mW for
the busiest macro (an estimate). ``make signoff`` reported no failure.
