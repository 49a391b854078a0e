Run 4: placement at P = 6
=========================

The P = 6 netlist was placed on a floorplan re-derived from its synthesized
area, with the survivor macros as a top row of three and a bottom row of two
around a centred clock gap.

The first placement missed by 7.5 ns. The specification leaves ``scan_en``
free during implementation so that shift paths get hold repair later, and
once it was free the timer saw the path from the port to all 1,963
scan-enable pins. ``repair_design`` had driven them through one chain of 35
buffers, 13.5 ns long.

.. code-block:: text

    3_place: wns -7.538 tns -4043.160
    -7.538 scan_en -> u_sb1.u_write_gate.u_icg

The fix is a scripted scan-enable tree built after stitching: the buffers that
placement put on the net are removed, and one buffer per region of an 8 by 4
grid, fed by one buffer per column, drives the pins. The second placement met
timing.

.. code-block:: text

    3_place: wns 0.274 tns 0.000

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Second placement
   * - slow-corner WNS, TNS (scan_en free, as the flow times it)
     - -7.538 ns, -4,043 ns
     - +0.274 ns, 0
   * - worst slack in func mode (scan_en held at 0, as sign-off holds it)
     -
     - +0.717 ns (``dec_valid`` output)
   * - worst register-to-register slack
     -
     - +1.58 ns (best-state search)
   * - sample-buffer read to window register
     -
     - +3.13 ns (typical SRAM view, estimate)
   * - survivor read to traceback capture
     -
     - +3.95 ns (typical SRAM view, estimate)
   * - hold at the fast corner, ideal clocks, before repair
     -
     - +0.033 ns
   * - utilization (cells, taps and macros over the core)
     - 47%
     - 47.4%
   * - instances without taps
     -
     - 50,306
   * - scan chains
     -
     - 240, 240, 239, 239, 239, 239, 239, 239 (1,914 flops)

``signoff run --early`` on the placed database passes lock, constrained,
exceptions, sdc and placement (taps judged on all 50,298 cells). The cell
listing of the placed netlist finds no instance outside the cell list, and
1,882 of the 1,914 flip-flops (98.3%) are clocked through a clock gate. The
32 others are the two reset synchronizers, the sample input's front and the
AXI4-Lite handshakes, which stay clocked in idle.

Not run: clock tree, hold repair, routing, the shift mode's timing. The
placed timing uses ideal clocks and placement parasitics. The ``dec_valid``
and ``smp_ready`` outputs are gated by the reset handshake register, whose
net is buffered as a long chain, and that is the worst func-mode path.
