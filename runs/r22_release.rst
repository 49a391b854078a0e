Run 22: release 1.1
===================

Run 22 is a clean clone of commit 2a2dbc1 (the root gate's enable logic
beside the gate, the electrical repair's buffers placed by their loads' pins,
and ``signoff.csv`` from run 21), built by ``make signoff`` from the RTL to
GDS in 98 minutes while a CI run and other checks shared the machine. Its
``final.odb`` is byte for byte run 21's (``r20_root_gate_enable.rst``).
``make signoff`` passed: ``SIGNOFF PASS kvtr_engine: 29 passed`` (the lock not
applying in a clone outside the project folder), every own check, and the
hand-off set of 30 files.

Release bars
------------

``signoff run signoff/kvtr_engine.toml --release`` (what ``make release``
runs) judged run 22's build from the project's checkout at commit 2a2dbc1.
It took about 17 minutes:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          11 of 11 items passed, 564 s
    PASS  drc          3 of 3 items passed, 967 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kvtr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lines above are a selection; every one of the 30 checks passed, and
``report.json`` says ``"release": true`` with nothing in ``not_run``.
``signoff/pending`` is empty.

The main items, from run 22's sign-off:

.. code-block:: text

    pass output_setup/func/ss_100C_1v60: 0.67463 ns, u_core_reset.handshake_q_reg/Q to dec_valid
    pass setup/func/ss_100C_1v60: 0.82031 ns, u_window_order.rotate_line[4][1]_reg/Q to u_best_state.metric_2[18]_reg/D
    pass output_setup/func/tt_025C_1v80: 3.2329 ns
    pass output_setup/func/ff_n40C_1v95: 4.2656 ns
    pass hold/func/ff_n40C_1v95: 0.061385 ns, u_sample_buffer.shift0[0]_reg/Q to u_sample_buffer.shift1[0]_reg/SCD
    pass hold/func/tt_025C_1v80: 0.13842 ns
    pass hold/func/ss_100C_1v60: 0.42191 ns
    pass setup/shift/ss_100C_1v60: 13.246 ns, axi_araddr[6] to axi_rdata[12]_reg/D
    pass slew/func/ss_100C_1v60: 0 pins over; worst u_sv3.u_mem/addr1[5] 0.4308 ns (at most 0.5)
    pass capacitance/func/ss_100C_1v60: 0 pins over; worst u_sv3.u_mem/dout1[3] 21.23 fF (at most 27.56)
    pass port_skew/func/ss_100C_1v60/clk: 0.30336 ns (at most 0.5), u_core_reset.stage2_reg/CLK at 4.825, mean 4.521
    pass slew/func/tt_025C_1v80: 130.91 ps (at most 150), u_ctrl.slots_used[2]_reg/CLK; 0 of 1914 pins over
    figures: clock_latency_ns=4.6128 clock_skew_ns=0.48710 power_mw=54.049 macro_power_mw=15.402
             ir_drop_pct=0.013 utilisation_pct=48.003

Own checks
----------

.. code-block:: text

    ok   edge_wires             51810 signal nets routed, 223 shapes within 1.0 um of the outline,
                                223 of them in their pin's approach
    PASS: floorplan and scan targets met
    PASS: 0 of 351749 instances outside the restricted list
    flip-flops 1914, behind a clock gate 1882, share 98.3% (at least 92%)
    slow skew over both clocks 0.487 ns (limit 0.600)
    slow port registers 273, worst -0.132 ns from their clock's mean (limit 0.200)
    fast skew over both clocks 0.242 ns (limit 0.600)
    fast port registers 273, worst +0.098 ns from their clock's mean (limit 0.200)
    scan-shift: PASS, 8 chains of 239 to 240 flops shift 3846 bits exactly
    reset-x: PASS, 11 control outputs known after reset and ID 0x4B560106 read at release edge 4
    clock network (mW): full load 8.9827, idle 1.4306
    POWER PASS: idle 4.02% of full load, highest macro 2.661 mW (estimate)
    ABSTRACT PASS: outline, 208 pins and the obstructions of 8 layers agree with the DEF and GDS
                   and lie inside the outline, clk and cfg_clk USE CLOCK
    ok build/kvtr_engine/handoff/kvtr_engine_func_slow.sdc: 356 port slacks within 0.010 ns of
       flow/sdc/func.sdc at slow, worst +0.0000 ns (and the same for the other five files)
    hand-off set in build/kvtr_engine/handoff: 30 files

The cell listing and short excerpts of the hand-off timing and power reports
are committed as ``r22_release_cells.txt`` and ``r22_release_excerpts.txt``,
written by ``scripts/release_record.py``.

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Figure
     - Release 1.0 (run 15)
     - Release 1.1 (run 22)
   * - I1
     - sign-off's mean clock latency, ss / tt / ff
     - 7.32 / 4.21 / 2.79 ns
     - 4.61 / 2.63 / 1.74 ns
   * - I1
     - delay cells / hold buffers in the final netlist
     - 232 / 315
     - 128 / 222
   * - I1
     - clock network power, full load / idle
     - 9.36 / 1.02 mW
     - 8.98 / 1.43 mW
   * - I1
     - setup at ss / hold at ff
     - +0.250 / +0.051 ns
     - +0.675 / +0.061 ns
   * - I1
     - skew over both clocks, ss / ff (own script)
     - 0.500 / 0.303 ns
     - 0.487 / 0.242 ns
   * - I1
     - port registers from their clock's mean, ss / ff
     - +0.168 / +0.137 ns
     - -0.132 / +0.098 ns
   * - I2
     - ``cfg_clk`` window at the pins
     - 0.103 ns after to 0.123 ns before ``clk``
     - 0.328 ns after to 0.355 ns before ``clk``
   * - I3
     - shapes outside the outline; wires within 1 um not at their pin
     - clock pins 1.0 um below the outline; 42 shapes of 17 nets
     - none; none (223 shapes, all at their pins)
   * - I4
     - hand-off constraints
     - read the sign-off command's procedure file
     - plain numbers for each mode and corner, checked port by port

Idle clock power rose because the root gate's registers sit behind region
copies of the gate, on the always-on tree. Sign-off's port skew, 0.303 ns on
the core reset synchronizer's second stage, is within its 0.5 ns limit but
above release 1.0's 0.182 ns.

Not done
--------

- The pin-access handler of the post-route stages was not needed in runs 19
  to 22 and is not shown to converge (run 17's record).
- The hand-off Liberty models and timing reports were read by
  ``scripts/integration_figures.py`` for the integration notes only.
