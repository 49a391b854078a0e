Run 23: release 1.1 timed at 90 MHz
===================================

Before any change for the 90 MHz grade, we timed release 1.1's signed-off
database (run 22, commit 2a2dbc1) with the 11.111 ns constraints of commit
f074e82: ``clk`` at 11.111 ns, ``cfg_clk`` at 22.222 ns, the same port
budgets in nanoseconds, 5% derates and 0.4 ns of setup uncertainty. The run
used sign-off's own layout and extractions of run 22, one openroad session
for each mode and corner, and wrote every endpoint's worst slack with
``scripts/endpoint_slacks.tcl``. ``scripts/endpoint_classes.py`` sorted the
endpoints into the classes below. Only timing was run. Shift mode stays at
25 MHz and did not change.

.. list-table:: Worst slack by corner
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - func
     - ss
     - -1.547
     - -85.25
     - +0.42
   * - func
     - tt
     - +1.011
     - 0
     - +0.14
   * - func
     - ff
     - +2.04
     - 0
     - +0.061
   * - shift
     - ss
     - +13.25
     - 0
     - +0.42
   * - shift
     - ff
     - +17.46
     - 0
     - +0.06

Setup endpoints at ss
---------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing
     - Worst (ns)
     - Worst path
   * - output ports
     - 78
     - 2
     - -1.547
     - ``u_core_reset.handshake_q_reg`` to ``dec_valid`` (also ``smp_ready``, -0.487)
   * - best-state search
     - 94
     - 39
     - -1.402
     - ``u_window_order.rotate_line[4][1]_reg`` to ``u_best_state.metric_2[18]_reg``
   * - input ports
     - 293
     - 82
     - -1.125
     - ``dec_ready`` to ``emitted_event_reg`` (entries -1.073, head register -0.600, ``smp_valid`` -0.510, ``smp_first`` -0.468)
   * - clock-gate enables
     - 46
     - 1
     - -0.035
     - ``u_out_stream.count[1]_reg`` to ``u_root_gate.u_icg/GATE``
   * - ACS recursion
     - 336
     - 0
     - +0.284
     - ``e6_path_metrics[113]_reg`` to ``e6_decisions[29]_reg``
   * - ``clk`` and ``cfg_clk`` paths
     - 144
     - 0
     - +0.334
     - ``u_out_stream.count[1]_reg`` to ``axi_rdata[8]_reg``
   * - sample buffer (window base)
     - 478
     - 0
     - +0.708
     - ``u_sample_buffer.g_half_reg`` to ``u_sample_buffer.g_base[8]_reg``
   * - interpolators
     - 550
     - 0
     - +1.088
     - ``e1_frac[2]_reg`` to ``u_interp.sum_high[28]_reg``
   * - branch metrics
     - 1064
     - 0
     - +1.761
     - ``e3_levels[6]_reg`` to ``u_bmu.middle[69]_reg``
   * - macro read and write paths
     - 396
     - 0
     - +2.239
     - ``u_sv2.u_mem/dout1[2]`` to ``trace_decisions[18]_reg``
   * - traceback
     - 174
     - 0
     - +2.644
     - ``u_traceback.state[0]_reg`` to ``u_traceback.label[2]_reg``
   * - sector control
     - 161
     - 0
     - +2.644
     - ``u_out_stream.count[1]_reg`` to ``u_ctrl.slots_used[2]_reg``
   * - window order
     - 42
     - 0
     - +7.621
     - (its registers start the best-state paths above)

Asynchronous clears (+3.386 ns), configuration registers (+3.530 ns), the
decision stream's own registers (+4.811 ns), survivor control (+6.381 ns)
and the reset synchronizers (+8.145 ns) have room. At tt every class passes
(worst +1.011 ns, the same ``dec_valid`` path), and at ff hold is as in
release 1.1 (+0.061 ns, sample buffer). Across the two clocks, hold at ff is
+0.078 ns, as before.

What the table decided
----------------------

- Output ports: ``dec_valid`` and ``smp_ready`` were the handshake register
  in the south gated with state in the east and west, about 5.7 ns of data
  path. Both now leave the block from flip-flops that take the handshake
  register's next value (commit 7402055), and placement holds each stream's
  port registers beside its pins (commit bf0505d).
- Best-state search: the rotation select crossed an adder and a decoder and
  fanned out to 132 multiplexer bits before two compare levels. Both states
  of a phase share a window position, so their compare now comes first, on
  the ACS outputs, and only the winners are rotated, by a one-hot select
  decoded a cycle early (commit 7402055). The search keeps its two edges, so
  the shift loop's latency does not change.
- Input ports: the ``dec_ready`` and ``smp_*`` paths ran 0.6 to 1.6 mm from
  their pins, since the registers they feed stood where the rest of their
  logic pulled them. Holding the port registers beside the pins was meant to
  bring that logic to the edge; run 24 showed that holding the ``smp_data``
  registers there cost clock latency, and run 25 holds only the output
  registers.
- Clock-gate enables: placement now sees each gate's clock early (commit
  f074e82). The output stream's busy term into the root gate is its own
  register (commit 58717da, from run 24's first placement).
- The ACS recursion (+0.284 ns), the crossings (+0.334 ns) and the window
  base (+0.708 ns) pass as they stand and are watched from placement on.
