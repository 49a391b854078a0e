Runs
====

One row for each run that decided something. Slack is at the slow corner
(ss, 1.60 V, 100 C) with 5% derates and 0.4 ns uncertainty, on ideal clocks
and placement parasitics until the clock tree is built, and from sign-off's
extraction on routed runs. Hold is at the fast corner. Cell area is
OpenROAD's design area less the macros, after placement, and sign-off's cell
area on routed runs. The main sign-off figures of the last recorded run are
in ``signoff.csv``, written by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - Run
     - P
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - 1
     - 8
     - placement
     - +1.154
     - 0
     - not run
     - not run
     - not run
     - 0.446
     - :doc:`r01_first_placement_p8`
   * - 2
     - 8
     - placement (standard mapping trial)
     - -2.994
     - -317.8
     - not run
     - not run
     - not run
     - 0.370
     - :doc:`r02_area_mapping_trial`
   * - 3
     - 6
     - synthesis
     -
     -
     -
     -
     -
     - 0.244 (synthesis)
     - :doc:`r03_phase_count`
   * - 4a
     - 6
     - placement
     - -7.538
     - -4,043
     - not run
     - not run
     - not run
     -
     - :doc:`r04_placement_p6`
   * - 4b
     - 6
     - placement
     - +0.274
     - 0
     - +0.033
     - not run
     - not run
     - 0.351
     - :doc:`r04_placement_p6`
   * - 5
     - 6
     - clock tree
     - +0.011
     - 0
     - +0.050
     - not run
     - not run
     - 0.363
     - :doc:`r05_clock_tree`
   * - 6
     - 6
     - routed, GDS, sign-off
     - +0.112 (``func``; ``shift`` -11.777)
     - 0 (``func``)
     - -0.018
     - 0
     - 0
     - 0.328
     - :doc:`r06_first_signoff`
   * - 7
     - 6
     - post-route repair, GDS, sign-off
     - +0.104
     - 0
     - +0.017
     - 0
     - 0
     - 0.330
     - :doc:`r07_post_route_repair`
   * - 8
     - 6
     - RTL freeze, clock tree for slew, two repair stages, GDS, sign-off
     - +0.083
     - 0
     - +0.015
     - 0
     - 0
     - 0.335
     - :doc:`r08_reset_sync_and_clock_tree`
   * - 9
     - 6
     - electrical repair in two rounds, GDS, sign-off: SIGNOFF PASS
     - +0.072
     - 0
     - +0.019
     - 0
     - 0
     - 0.336
     - :doc:`r09_electrical_repair`
   * - 10
     - 6
     - run 9 again from a clean checkout of 6d62b32: SIGNOFF PASS, byte for byte run 9's layout
     - +0.072
     - 0
     - +0.019
     - 0
     - 0
     - 0.336
     - :doc:`r10_clean_checkout`
   * - 11
     - 6
     - post-route stages on the kit's extraction; own skew check failed (port registers +0.345 ns)
     - +0.221 (flow)
     - 0
     - +0.051 (flow)
     - 0
     - not run
     - not read
     - :doc:`r11_kit_extraction`
   * - 12
     - 6
     - judged port-register branches in the electrical repair, GDS, sign-off: SIGNOFF PASS
     - +0.250
     - 0
     - +0.051
     - 0
     - 0
     - 0.336
     - :doc:`r12_port_register_branches`
   * - 13
     - 6
     - run 12 again from a clean checkout of d03707c: SIGNOFF PASS, run 12's layout byte for byte
     - +0.250
     - 0
     - +0.051
     - 0
     - 0
     - 0.336
     - :doc:`r12_port_register_branches`
   * - 14
     - 6
     - shorter clock tree (trial, not kept): electrical fails, 30 clock pins over 0.5 ns
     - +0.360
     - 0
     - +0.059
     - 0
     - not run
     - not read
     - :doc:`r14_clock_tree_trial`
   * - 15
     - 6
     - release 1.0: clean checkout of 05cd4e6 through GDS and the hand-off set; ``signoff run --release``: SIGNOFF PASS, nothing open
     - +0.250
     - 0
     - +0.051
     - 0
     - 0
     - 0.336
     - :doc:`r15_release`
   * - 16
     - 6
     - shorter clock tree and a keep-out on every layer: three tree attempts judged; global routing ended with 36 overflows
     - +0.080 (tree stage)
     - 0
     - +0.048 (tree stage)
     - 36
     - not run
     - not read
     - :doc:`r16_tree_and_keepout`
   * - 17
     - 6
     - keep-out on the layers along each edge, open at the pins: stopped in route repair (DRT-1231); openings merged along the stream buses
     - +0.080 (global route)
     - 0
     - -0.027 (global route)
     - 0
     - not run
     - not read
     - :doc:`r17_keepout_and_pin_access`
   * - 18
     - 6
     - keep-out over each whole edge, through sign-off: electrical fails on three SRAM data pins (0.62 ns)
     - +0.240
     - 0
     - +0.055
     - 0
     - 0
     - 0.336
     - :doc:`r19_release`
   * - 19
     - 6
     - first candidate of release 1.1 (superseded by run 22): run 18 with the electrical repair's buffers halfway along long nets; ``signoff run --release``: SIGNOFF PASS, nothing open
     - +0.243
     - 0
     - +0.054
     - 0
     - 0
     - 0.336
     - :doc:`r19_release`
   * - 20
     - 6
     - root gate's enable logic beside the gate (build of 319e8bc from run 19's placement, and a clean clone of it, identical): electrical fails on one SRAM data pin (0.602 ns)
     - +0.675
     - 0
     - +0.061
     - 0
     - 0
     - 0.336
     - :doc:`r20_root_gate_enable`
   * - 21
     - 6
     - run 20 with the electrical repair's buffers placed by their loads' pins and clear of the macros; ``signoff run --record``: SIGNOFF PASS, ``signoff.csv`` renewed
     - +0.675
     - 0
     - +0.061
     - 0
     - 0
     - 0.336
     - :doc:`r20_root_gate_enable`
   * - 22
     - 6
     - release 1.1: clean clone of 2a2dbc1 through GDS and the hand-off set, identical to run 21; ``signoff run --release``: SIGNOFF PASS, nothing open
     - +0.675
     - 0
     - +0.061
     - 0
     - 0
     - 0.336
     - :doc:`r22_release`
   * - 23
     - 6
     - release 1.1's database (run 22) timed at 11.111 ns, timing only: setup misses at ss on the output ports, the best-state search, the input ports and the root gate's enable
     - -1.547
     - -85.25
     - +0.061
     - not run
     - not run
     - 0.336
     - :doc:`r23_90mhz_failures`
   * - 24
     - 6
     - first 90 MHz build (0a909b7), through GDS, sign-off's timing group only: setup -0.035 ns at ss, a clock repeater's input at 0.97 ns, mean ``clk`` latency 5.557 ns against 5.0
     - -0.035
     - -0.168
     - +0.060
     - 0
     - not run
     - 0.345 (placement)
     - :doc:`r24_first_90mhz_build`
   * - 25
     - 6
     - second 90 MHz build (clean clone of ae64bd9), output port registers only held: tree 0.7 ns earlier; stopped in the clock trim on congested guides in the channel under ``u_sv3`` (DRT-0352)
     - -0.000 (post-route repair, flow)
     - 0
     - +0.033 (flow)
     - 0
     - not run
     - 0.346 (placement)
     - :doc:`r25_second_90mhz_build`
   * - 26
     - 6
     - run 25 with a soft blockage in the channel under ``u_sv3`` and ``u_sv4`` (c10bd1c): no overflow, tree 0.4 ns later; stopped in the clock trim's repair (RSZ-0074)
     - -0.086 (post-route repair, flow)
     - -0.264
     - -0.020 (flow)
     - 0
     - not run
     - 0.346 (placement)
     - :doc:`r26_south_channel`
   * - 27
     - 6
     - clock-tree stage trials on the placements of runs 25 and 26 (root-gate copies at their regions, feed repeaters, wider gates split): none gave earlier balanced branches than run 25's placement with the stage as it is; clock trim of aca2b9c completes on the routes of runs 25 and 26
     - +0.025 (run 26's post-route repair, slow corner alone)
     - not run
     - not run
     - not run
     - not run
     - 0.346 (placement)
     - :doc:`r27_tree_trials`
   * - 28
     - 6
     - third 90 MHz build (aca2b9c; run 25's databases up to the post-route repair), whole sign-off run and own checks: setup -0.039 ns at ss on ``dec_ready``, one SRAM input at 0.610 ns of slew, ``dec_valid`` unknown one edge too long in the reset simulation; mean ``clk`` latency 4.698 ns
     - -0.039
     - -0.063
     - +0.060
     - 0
     - clean
     - 0.330
     - :doc:`r28_third_90mhz_build`
   * - 29
     - 6
     - release 1.2: clean clone of 0fac59c brought forward to e034e32 (hold in the timing ECO) and 8d58162 (``signoff.csv``); ``make signoff`` and ``signoff run --release`` pass at 90 MHz; sign-off's clock latency 4.742 ns
     - +0.054
     - 0
     - +0.083
     - 0
     - clean
     - 0.330
     - :doc:`r29_release`
   * - 30
     - 6
     - release 1.3: clean clone of f2d10af (no clock buffer on a data net, stricter SRAM hold checks) brought forward to 20526a1 (poly cut spacing in the timing ECO); ``make signoff`` and ``signoff run --release`` pass at 90 MHz; sign-off's clock latency 4.897 ns
     - +0.162
     - 0
     - +0.081
     - 0
     - clean
     - 0.327
     - :doc:`r30_release`
   * - 31
     - 6
     - release 1.4: fresh clone of d1b57ca (the SRAM clock pins carry the clocks' 0.4 ns setup uncertainty beside 0.11 ns of hold uncertainty) brought to a1e74ea (macro derate check reads the pins' uncertainty, hand-off reports give the SRAM inputs); ``make signoff`` and ``signoff run --release`` pass at 90 MHz; worst SRAM input setup +2.092 ns at ss; sign-off's clock latency 4.814 ns
     - +0.091
     - 0
     - +0.071
     - 0
     - clean
     - 0.326
     - :doc:`r31_release`
