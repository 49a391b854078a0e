Runs 20 and 21: the root gate's enable logic beside the gate
=============================================================

Run 19 (release 1.1's first candidate) signed off, but setup at ss was
+0.243 ns, 7 ps short of release 1.0's +0.250 ns, on the path from
``u_out_stream.count[1]_reg`` to the root clock gate's enable
(``u_root_gate.u_icg/GATE``).

Cause
-----

The root gate stands at the core's centre above the ``clk`` pin (x 1335,
y 802 um), and its enable is checked against its own clock, which arrives
about 4 ns before the clock of the registers that launch the enable. The
placer timed the design with ideal clocks, so it saw no such check, and it
put the last three gates of the enable logic (``_72514_`` nor3,
``_72516_`` nand3, ``_72517_`` or3) at x 713 to 721 um, beside eleven of
their inputs, which have more than 4 ns of slack. The critical input comes
from the output stream in the east. Run 19's worst path, read from
sign-off's report and the placed cells:

.. code-block:: text

    u_out_stream.count[1]_reg (2415, 1017)  launch at 4.684 ns
    _78113_ (2557, 721)                      7.109 ns
    9 repeaters west along y 510 to 610      place13388 (2556, 609) .. place13380 (855, 517)
    _72514_ _72516_ _72517_ (713..722, 510)  11.787 ns
    3 repeaters back east                    wire17959 (721, 563), wire17958 (889, 729), place12562 (1142, 743)
    u_root_gate.u_icg/GATE (1335, 802)       12.927 ns, required 13.171 ns: +0.243 ns

The path ran about 1.8 mm west and 0.9 mm back east. The slack of each
startpoint into the gate's enable, read at ss on run 19's final database,
showed the outputs of ``u_out_stream`` (+0.24 to +1.31 ns) and
``u_ctrl.slots_used`` (+2.10 to +2.88 ns) as the only tight ones.

Change
------

Commit 8e7cef1 adds *Root gate enable* to the clock-tree stage
(``flow/cts.tcl``), after the trees are built and balanced and before the
data-net and timing repair. It walks back from the root gate along the worst
path into its enable. Each logic cell whose other inputs have at least 1.5 ns
more slack than that path moves to the gate, up to the first cell that does
not, and the resizer takes out the repeaters on that stretch (by name; its
command strips every buffer in the design when given none, hence a guard).
``repair_design`` then buffers the new wires along their new course. A
first attempt took the repeaters out with the odb procedure that the stage
uses for clock buffers, and ``repair_design`` then stopped with a
segmentation fault in ``odb::dbModITerm::getParent``: the placement
repeaters sit in the netlist's module hierarchy, which that procedure does
not update, as far as the stack shows. The stage's content stamp now includes
``flow/route_procs.tcl``, which it sources.

In the run, the stage moved the three gates and took out 13 repeaters:

.. code-block:: text

    root gate enable: _72517_ (sky130_fd_sc_hd__or3_4) moved from (721, 508) um to the gate
    root gate enable: _72516_ (sky130_fd_sc_hd__nand3_4) moved from (713, 511) um to the gate
    root gate enable: _72514_ (sky130_fd_sc_hd__nor3_4) moved from (717, 514) um to the gate
    root gate enable: worst path -1.081 ns before, 3 logic cells moved, 13 repeaters taken out

The flow's own figures, against run 19's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 19
     - Run 20
   * - tree stage, before setup repair
     - -0.367 ns (the root gate's enable)
     - +0.623 ns (``dec_valid``); the enable is not among the 20 worst
   * - tree stage, after repair
     - +0.080 / hold +0.048 ns
     - +0.623 / hold +0.051 ns
   * - global route, after repair
     - +0.080 / hold -0.027 ns
     - +0.286 / hold +0.052 ns, no overflow
   * - detailed route
     - +0.245 / hold +0.013 ns
     - +0.644 / hold +0.024 ns
   * - second electrical round
     - +0.243 / hold +0.054 ns
     - +0.706 / hold +0.061 ns

Run 20
------

Run 20 is the build of commit 319e8bc (8e7cef1 and a comment) from run 19's
placed database, and a clean clone of the same commit built by
``make signoff`` beside it. Their databases are identical from the tree
stage to ``final.odb`` (same checksums); their GDS files differ only in the
time stamps of the library and structure headers. Sign-off failed on one pin:

.. code-block:: text

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 1 pins over; worst u_sb1.u_mem/din0[26] 0.602 ns (at most 0.5)
    pass output_setup/func/ss_100C_1v60: 0.67467 ns, u_core_reset.handshake_q_reg/Q to dec_valid
    pass setup/func/ss_100C_1v60: 0.82034 ns, u_window_order.rotate_line[4][1]_reg/Q to u_best_state.metric_2[18]_reg/D
    pass hold/func/ff_n40C_1v95: 0.061385 ns, u_sample_buffer.shift0[0]_reg/Q to u_sample_buffer.shift1[0]_reg/SCD
    figures: clock_latency_ns=4.6130 clock_skew_ns=0.48708 port_skew_ns=0.30334 clock_slew_ps=130.9

(and the record check, against run 19's ``signoff.csv``). The root gate's
enable is no longer among the worst paths. Every own check of the clean
clone passed: skew 0.487 ns at ss and 0.242 ns at ff, port registers
-0.132 ns at ss and +0.098 ns at ff, 98.3% gated, 0 of 351,744 instances
outside the list, scan shift and reset-x, idle 4.02% of full load, clock
network 8.98 mW at full load and 1.43 mW idle.

The slow net is ``net18048``, one buffer (``slewbuf2_3``, buf_8 at
(170, 873) um) into ``u_sb1``'s ``din0[26]``, 158 fF. ``u_sb1`` is
mirrored, so its pins lie on its top edge (y 1284 um) while its origin is
its lower left corner (51, 887). The electrical repair had placed each new
buffer halfway to the loads' centre, taken from the load instances' origins,
so both rounds put the buffer below the macro and the wire ran round it; the
first round left the net at 0.660 ns, the second at 0.602 ns.

Run 21
------

Commit 87e74b1: the electrical repair takes a load's position from its pin,
and moves a halfway point that falls inside a macro or its 12 um halo to the
nearest side of the halo. Run 21 redid both electrical rounds, fill and GDS
on run 20's build.
The first round left eight nets between 0.45 and 0.50 ns, and the second
repaired them; after it one net stood at 0.476 ns on the flow's extraction
and none over 0.5 ns. ``signoff run --record`` on run 21's build gave SIGNOFF
PASS (28 checks; the lock and the record not applicable) and renewed
``signoff.csv`` (commit 2a2dbc1). The worst slew in sign-off is now
0.431 ns, on ``u_sv3``'s ``addr1[5]``. Run 22, the clean clone of 2a2dbc1
(``r22_release.rst``), rebuilt run 21's ``final.odb`` byte for byte.

Not done
--------

- The move is made after placement, by the tree stage. Placement itself
  still times ideal clocks and cannot see that the root gate's check comes
  4 ns early; a latency model for placement was not tried.
- The tree stage's helper ``clear_of_macros`` and the electrical repair's
  ``beside_macros`` do the same thing in two files. Sharing them needs a
  change to the tree stage's inputs and a rebuild from there, which was left
  for the next change to that stage.
- Run 20's concurrent ``make signoff`` in the trial build and the rerun of
  the electrical stages there overlapped once, so that build's electrical
  stages were deleted and built again before run 21 was judged.
