Runs 18 and 19: release 1.1
===========================

Run 18 built the block from a clean clone of commit 6aa0992, with the short
clock tree, the port-skew constraints and the keep-out over each whole edge.
Everything passed sign-off but the electrical check and the record:

.. code-block:: text

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 3 pins over; worst u_sb1.u_mem/din0[10] 0.6226 ns (at most 0.5),
                 u_sb0.u_mem/din0[6] 0.5992 ns (at most 0.5)
    FAIL  record       19 of 20 items passed
            fail excepted_endpoints: 10, recorded as 8 (within 0.02)

Three long data nets into the sample-buffer macros stayed slow through both
electrical rounds. No stronger driver brought them to the target, so each
round put a buffer beside the driver, and the wire behind it stayed whole.
The electrical repair now puts such a buffer halfway to the loads' centre
when that is more than 200 um away (commit 1dade22). The record check
compared the new figures with release 1.0's ``signoff.csv``.

Run 19 is a clean clone of commit dd80c40 (run 18's flow with the pin-access
handler of run 17), built through the clock-trim stage, identical to run 18
up to there. It was then brought to 1dade22 with ``git pull``, and
``make signoff`` redid both electrical rounds, fill, GDS, sign-off, the own
checks and the hand-off set, the stages whose inputs had changed; the stages
before kept their databases. The electrical rounds ended with no net over
0.45 ns. ``signoff run --record`` on that build renewed ``signoff.csv``
(commit 121c574), and the plain run, which still held the old file, failed on
the record alone. Pulled to 121c574, ``make signoff`` in the same clone ran
the plain sign-off again, every own check and the hand-off set, and passed
(``SIGNOFF PASS kvtr_engine: 29 passed``, the lock not applying in a clone
outside the project folder). A clean clone of 121c574 itself was not built.

Release bars
------------

``signoff run signoff/kvtr_engine.toml --release`` (what ``make release``
runs) judged run 19's build from the project's checkout at commit 121c574:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          11 of 11 items passed, 527 s
    PASS  drc          3 of 3 items passed, 979 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kvtr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lines above are a selection; every one of the 30 checks passed, and
``report.json`` says ``"release": true`` with nothing in ``not_run``.
``signoff/pending`` is empty. The main items:

.. code-block:: text

    pass setup/func/ss_100C_1v60: 0.24309 ns, u_out_stream.count[1]_reg/Q to u_root_gate.u_icg/GATE
    pass output_setup/func/tt_025C_1v80: 3.1808 ns, u_core_reset.handshake_q_reg/Q to dec_valid
    pass output_setup/func/ff_n40C_1v95: 4.2404 ns, u_core_reset.handshake_q_reg/Q to dec_valid
    pass hold/func/ff_n40C_1v95: 0.054342 ns, e6_decisions[30]_reg/Q to e5_valid_reg/SCD
    pass hold/func/tt_025C_1v80: 0.15437 ns
    pass hold/func/ss_100C_1v60: 0.43945 ns
    pass setup/shift/ss_100C_1v60: 12.57 ns, axi_wstrb[0] to u_regs.u_active_gate.u_icg/GATE
    pass slew/func/ss_100C_1v60: 0 pins over; worst u_sb0.u_mem/addr0[1] 0.4143 ns (at most 0.5)
    pass capacitance/func/ss_100C_1v60: 0 pins over; worst u_ro.u_mem/dout1[26] 21.57 fF (at most 27.56)
    pass port_skew/func/ss_100C_1v60/clk: 0.21941 ns (at most 0.5), u_core_reset.stage2_reg/CLK at 4.716, mean 4.497
    pass slew/func/tt_025C_1v80: 135.37 ps (at most 150), u_ctrl.slots_used[2]_reg/CLK; 0 of 1914 pins over
    figures: clock_latency_ns=4.5178 clock_skew_ns=0.41312 power_mw=54.045 macro_power_mw=15.400
             ir_drop_pct=0.012889 utilisation_pct=48.013

Own checks
----------

``make signoff`` ran every own check on the same database and netlist and
then built the hand-off set. None failed:

.. code-block:: text

    ok   pin_boundary           323 pin shapes inside the die, every signal pin on the outline
    ok   edge_wires             51818 signal nets routed, 243 shapes within 1.0 um of the outline,
                                243 of them in their pin's approach
    PASS: floorplan and scan targets met
    PASS: 0 of 351794 instances outside the restricted list
    flip-flops 1914, behind a clock gate 1882, share 98.3% (at least 92%)
    slow skew over both clocks 0.413 ns (limit 0.600)
    slow port registers 273, worst -0.140 ns from their clock's mean (limit 0.200)
    fast skew over both clocks 0.212 ns (limit 0.600)
    fast port registers 273, worst +0.104 ns from their clock's mean (limit 0.200)
    scan-shift: PASS, 8 chains of 239 to 240 flops shift 3846 bits exactly
    reset-x: PASS, 11 control outputs known after reset and ID 0x4B560106 read at release edge 4
    clock network (mW): full load 8.9630, idle 1.4231
    POWER PASS: idle 4.00% of full load, highest macro 2.661 mW (estimate)
    ABSTRACT PASS: outline, 208 pins and the obstructions of 8 layers agree with the DEF and GDS
                   and lie inside the outline, clk and cfg_clk USE CLOCK
    ok build/kvtr_engine/handoff/kvtr_engine_func_slow.sdc: 356 port slacks within 0.010 ns of
       flow/sdc/func.sdc at slow, worst +0.0000 ns (and the same for the other five files)
    hand-off set in build/kvtr_engine/handoff: 30 files

The cell listing and short excerpts of the hand-off timing and power reports
are committed as ``r19_release_cells.txt`` and ``r19_release_excerpts.txt``,
written by ``scripts/release_record.py``.

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Figure
     - Release 1.0 (run 15)
     - Release 1.1 (run 19)
   * - I1
     - sign-off's mean clock latency, ss / tt / ff
     - 7.32 / 4.21 / 2.79 ns
     - 4.52 / 2.58 / 1.70 ns
   * - I1
     - delay cells / hold buffers in the final netlist
     - 232 / 315
     - 129 / 241
   * - I1
     - clock network power, full load / idle
     - 9.36 / 1.02 mW
     - 8.96 / 1.42 mW
   * - I1
     - setup at ss / hold at ff
     - +0.250 / +0.051 ns
     - +0.243 / +0.054 ns
   * - I1
     - skew over both clocks, ss / ff (own script)
     - 0.500 / 0.303 ns
     - 0.413 / 0.212 ns
   * - I1
     - port registers from their clock's mean, ss / ff
     - +0.168 / +0.137 ns
     - -0.140 / +0.104 ns
   * - I2
     - ``cfg_clk`` window at the pins
     - 0.103 ns after to 0.123 ns before ``clk``
     - 0.350 ns after to 0.318 ns before ``clk``
   * - I3
     - shapes outside the outline; wires within 1 um not at their pin
     - clock pins 1.0 um below the outline; 42 shapes of 17 nets
     - none; none (243 shapes, all at their pins)
   * - I4
     - hand-off constraints
     - read the sign-off command's procedure file
     - plain numbers for each mode and corner, checked port by port

The clock network power is the timer's clock group (``make power``). Idle
rose because the root gate's registers now sit behind region copies of the
gate, on the always-on tree, which therefore reaches across the die and runs
when the engine idles. Setup at ss misses release 1.0's margin by 7 ps on the
root gate's enable. The shorter tree gave that check 1.09 ns (the gate sees
its clock 3.98 ns before the launching register, against 5.07 ns before), but
the enable path grew by 0.78 ns: its logic still ends in the west half while
the gate stands at the core's centre, and its last buffer drives 178 fF to
the gate and its region copies. A buffer of its own for the copies' enable,
or the enable logic placed around the gate, would recover it and needs a new
build from the tree stage.

Run time
--------

Run 19's first part (a clean clone to the clock-trim stage) and the rest
(53 minutes from the electrical repair to the hand-off set) shared the
machine with other runs, so their times are not comparable with run 15's.
The release run took about 17 minutes beside a second sign-off run.

Not done
--------

- A clean clone of the release commit was not built; run 19's stages up to
  the clock trim come from dd80c40, whose flow files for those stages equal
  the release commit's.
- The pin-access handler of the post-route stages was not needed in run 19
  and is not shown to converge (run 17's record).
- The hand-off Liberty models and timing reports were read by
  ``scripts/integration_figures.py`` for the integration notes only.
