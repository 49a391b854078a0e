Run 6: routing, GDS and the first whole sign-off run
====================================================

The clock-tree database of run 5 was routed on met1 to met4 with the stages
``flow/groute.tcl`` and ``flow/droute.tcl``, filled and streamed to GDS, and
``signoff run`` was then run in full on it (``--record``). This is the first
pass through every check. Its misses led to the repair stage of run 7.

Global routing held back 45%, 35%, 15% and 10% of met1 to met4 and finished
without overflow, at 15.9% of the capacity. Repair on global-route parasitics
needed 93 buffers and 182 resized cells for slew, one resize for setup and 17
hold buffers. Antenna repair placed 893 diodes and 166 layer jumpers before
detailed routing. The detailed router converged from 20,583 violations to none
in ten passes, and one more antenna round added 217 diodes and a short
rerouting pass (31 minutes at 8 threads in all).

.. code-block:: text

    [INFO GRT-0096] Final congestion report:
    met1            427862         96303           22.51%             0 /  0 /  0
    met2            425940         79262           18.61%             0 /  0 /  0
    met3            403803         54944           13.61%             0 /  0 /  0
    met4            288536         15292            5.30%             0 /  0 /  0
    5_1_grt: wns 0.032 tns 0.000
    antenna round 1: 30 nets over the ratio
    antenna round 2: 0 nets over the ratio
    6_final: wns 0.205 tns 0.000      (flow view, own extraction)

Sign-off (console excerpt, passing checks left out):

.. code-block:: text

    FAIL  structure    4 of 6 items passed
            fail constant_output: 4 constant outputs not listed: axi_bresp[0], axi_bresp[1], axi_rresp[0], axi_rresp[1]
            fail unread_input: 19 unread inputs not listed: axi_araddr[0], axi_araddr[1], axi_arprot[0] ...
    FAIL  crossings    2 of 4 items passed
            fail unlisted/func: 159 crossings with no [[crossing]] entry: active_levels[9]_reg (cfg_clk) to ...
    FAIL  electrical   16 of 19 items passed
            fail slew/func/ss_100C_1v60: 125 pins over; worst wire17490/A 0.7494 ns (at most 0.5)
            fail port_buffers: 58 ports meet logic with no buffer or pad between: axi_araddr[10] ...
    FAIL  slack        40 of 45 items passed
            fail hold/func/ff_n40C_1v95: -0.017856 ns, u_sample_buffer.held_low[1]_reg/Q to sb_write_data[16]_reg/SCD
            fail output_setup/shift/ss_100C_1v60: -11.777 ns, rst_n to smp_ready; 7 of 81 endpoints miss
    ERROR macros       9 of 11 items passed
            error lef/sky130_sram_1kbyte_1rw1r_32x256_8: there is no file build/kvtr_engine/views/...
    FAIL  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 377.33 ps (at most 150), trace_decisions[10]_reg/CLK; 81 of 1914 pins over
    PASS  lvs          11 of 11 items passed, 1197 s
    PASS  drc          3 of 3 items passed, 2134 s
    SIGNOFF FAIL kvtr_engine (not signed off): 23 passed; failed: structure, crossings, macros, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, ``func``, ss / tt / ff
     - +0.112 / +3.069 / +4.210 ns
   * - hold slack, ``func``, ss / tt / ff
     - +0.350 / +0.064 / -0.018 ns
   * - clock skew, port-register spread (sign-off's measure)
     - 0.438 ns, 0.211 ns
   * - clock latency, worst clock-pin slew at tt
     - 5.98 ns, 377 ps
   * - power at full load (tt), of it macros
     - 52.1 mW, 15.4 mW
   * - static IR drop
     - 0.013%
   * - utilization, placed cells
     - 47.8%, 52,317
   * - signal wire length, vias
     - 1.725 m, 326,847

Causes and fixes:

- Structure: the AXI responses are always OKAY, and the address bits below a
  word, the protection bits and the top byte of write data are unread by
  design. They are now listed under ``[[allow]]`` with the interface's reasons.
- Crossings: ``cfg_clk`` is divided from the core clock's source and keeps its
  phase, so the two clocks are declared related.
- Shift-mode output setup: with ``test_mode`` high the resets bypass their
  synchronizers and reach the handshake outputs through the flip-flops' clears,
  a combinational port-to-port path with no budget. The tester holds both
  resets high while shifting, and the shift constraints now say so.
- The SRAM LEF copies that the configuration names had not been written in
  this build folder; they are now targets of their own.
- Port buffers, slew on long wires, the leaf clock nets that span both survivor
  rows, and the one hold miss are repaired on the routed database (run 7).

The own skew script on this database read 0.566 ns over both clocks at the slow
corner and port registers up to +0.234 ns from their clock's mean, over the
0.2 ns of review finding R5. The gate simulations (``gatesim``), LVS, DRC, IR
drop, antennas, routing, equivalence and the RTL match all passed.
