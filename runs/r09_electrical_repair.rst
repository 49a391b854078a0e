Run 9: electrical repair on the routed wires
============================================

Run 9 starts from run 8's second repair stage (``5_4_eco2.odb``, the same
RTL, floorplan, placement, clock tree and routing) and adds one stage,
``flow/eco3.tcl``, run twice by ``make eco3``. Fill, GDS, the hand-off views
and a whole ``signoff run`` (``--record``) follow. Routing and the new stage
ran at 8 threads.

Why run 8 missed
----------------

Run 8's sign-off found 53 pins over the 0.5 ns slew limit at ss, diodes
included, worst 0.612 ns, and one SRAM read pin, ``u_ro.u_mem/dout1[28]``, at
34.9 fF against its 27.56 fF limit. The drivers of those nets had been sized
on placement estimates, before antenna repair hung up to eleven diodes on
some of them. Read in OpenROAD with sign-off's slow-corner extraction, the
routed block had eight nets over 0.5 ns, all driven by buffers that
placement repair had added (``place*``, ``wire*``, ``load_slew*``) at drive
2 to 8; between 0.45 and 0.5 ns there were also NAND and NOR gates at drive
1 and 2 and flops at drive 4.
A ``repair_design`` on the extracted wires was tried in run 8 and
sized its new buffers for pin loads alone, since new nets carry no extracted
wires.

Method
------

Resizing a driver keeps its net and the net's extracted wires, so the timer
can judge each step on them. The stage reads the previous stage's extraction
and, for every data net whose worst load slew is over 0.42 ns, tries the
driver's stronger cells of the same function from the smallest up (a buffer
may also take a clock buffer) and keeps the first that brings the net to
0.38 ns. Three passes follow the load that stronger cells put on the nets
ahead of them. A net that no stronger cell mends (flops already at drive 4,
hold delay cells, gates already at their largest size) gets a buf_8 beside its
driver. An SRAM read pin whose net holds more than 80% of the 27.56 fF limit
gets a buf_8 beside the pin. Only the changed cells are legalized, with the
others locked, and only their nets are rerouted, followed by antenna repair
and a new extraction.

The margin comes from run 8. On the same routed block, sign-off's extraction
read 45 to 65 ps more slew than the flow's on the worst nets, and 4% more on
average on the SRAM data pins. Repairing above 0.42 ns leaves the 0.5 ns limit
that margin.

.. code-block:: text

    round 1 (5_4_eco2 -> 5_5_eco3)
    u_ro.u_mem/dout1[4] drives 24.4 fF (limit 27.6): buffer at 2222.34 1000.96
    u_ro.u_mem/dout1[28] drives 35.5 fF (limit 27.6): buffer at 2372.62 1000.96
    port register u_sample_buffer.beat_count[7]_reg is +0.209 ns from its clock's mean: leaf clkgroup_6017453 sky130_fd_sc_hd__clkbuf_8 -> clkbuf_16
    pass 1: 183 nets over 0.42 ns
    pass 2: 28 nets over 0.42 ns
    pass 3: 23 nets over 0.42 ns
    resized 165 drivers, added 25 buffers (2 at SRAM pins)
    nets rerouted: 509
    antenna pass 1: 2 nets over the ratio
    electrical repair, round 1: setup wns 0.232, hold wns 0.057, slew violations 0   (flow view)
    nets over 0.42 ns after the repair: 12

    round 2 (5_5_eco3 -> 5_6_eco4)
    pass 1: 12 nets over 0.42 ns
    resized 11 drivers, added 1 buffers (0 at SRAM pins)
    nets rerouted: 34
    electrical repair, round 2: setup wns 0.232, hold wns 0.057, slew violations 0   (flow view)
    nets over 0.42 ns after the repair: 1
      0.434 ns net18133 (sky130_fd_sc_hd__buf_8)

The 23 buffers of round 1 sit after eight sdfxtp_4 flops, eight hold delay
cells, three xor2_4, two o21ai_4, one a21oi_4 and one nor2_8. The stage took
14 minutes for round 1 and 6 for round 2.

Trials not kept
---------------

The first version of the stage ran one round and had no port-register step.
On its routed result:

- sign-off's electrical check found one pin over the limit,
  ``u_sb1.u_mem/din0[29]`` at 0.503 ns (0.450 ns in the flow's extraction
  after fill), a net rerouted beside the repaired ones. The second round
  repairs what the first round's rerouting leaves over 0.42 ns;
- the own skew script read four port registers,
  ``u_sample_buffer.beat_count[0,2,3,7]``, at +0.200 ns from the core clock's
  mean at ss, at the limit (run 8: +0.199 ns). The stronger flops load the
  clock leaves and the leaves of resized flops are rerouted, which moved the
  means by a few picoseconds. The branch of those registers has no delay
  cell of its own to take out, so the stage now gives a port register more
  than 0.18 ns late its leaf driver at the largest clock buffer, which
  measured 16 ps earlier on them.

Sign-off
--------

.. code-block:: text

    PASS  electrical   19 of 19 items passed
            slew/func/ss_100C_1v60: 0 pins over; worst u_sb0.u_mem/addr1[1] 0.4243 ns (at most 0.5)
            capacitance/func/ss_100C_1v60: 0 pins over; worst u_ro.u_mem/dout1[14] 19.2 fF (at most 27.56)
    PASS  slack        42 of 42 items passed
            setup/func/ss_100C_1v60: 0.07214 ns, dec_ready to emitted_event_reg/D
    PASS  clocks       16 of 16 items passed
            slew/func/tt_025C_1v80: 117.36 ps (at most 150); 0 of 1914 pins over
            port_skew/func/ss_100C_1v60/clk: 0.17374 ns (at most 0.5); 0 of 192 port registers over
    PASS  crossings    3 of 3 items passed
    PASS  lvs          11 of 11 items passed, 907 s
    PASS  drc          3 of 3 items passed, 1606 s
    SIGNOFF PASS kvtr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The recorded run is ``build/signoff/kvtr_engine`` (``-j 10 --record``), and
its figures are in ``signoff.csv``. ``signoff/pending`` is empty. The own
checks ran on the same final database and netlist: utilization 47.9% and
outline 1.600 (``make check-final``), 0 of 352,112 instances outside the cell
list, 98.3% of 1,914 flip-flops behind a gate, skew 0.554 ns at ss and
0.241 ns at ff with port registers at +0.190 and +0.079 ns, eight scan
chains passing, eleven control outputs known after reset, idle power 2.89%
of full load and 2.661 mW for the busiest macro (estimate).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - slew over 0.5 ns at ss
     - 53 pins, worst 0.612 ns
     - none, worst 0.424 ns (SRAM address pin)
   * - worst SRAM read-pin load at ss
     - 34.9 fF (limit 27.56)
     - 19.2 fF
   * - setup slack, ``func``, ss / tt / ff
     - +0.083 / +3.020 / +4.202 ns
     - +0.072 / +3.014 / +4.198 ns
   * - hold slack, ff / tt / ss
     - +0.015 / +0.080 / +0.371 ns
     - +0.019 / +0.086 / +0.375 ns
   * - own skew script at ss: skew, worst port register
     - 0.541 ns, +0.199 ns
     - 0.554 ns, +0.190 ns
   * - own skew script at ff
     - 0.244 ns, +0.080 ns
     - 0.241 ns, +0.079 ns
   * - standard cells (without fill, taps, diodes), cell area
     - 51,818, 0.3350 mm2
     - 51,844, 0.3363 mm2
   * - power at full load (tt), of it macros
     - 54.4 mW, 15.4 mW
     - 54.5 mW, 15.4 mW

Setup at ss lost 11 ps on the same worst path as in run 8, from
``dec_ready`` to ``emitted_event_reg``; the cause of the 11 ps was not traced.
What stays thin:

- setup at ss (+0.072 ns) and hold at ff (+0.019 ns);
- the port registers, 10 ps inside the 0.2 ns limit at ss;
- the worst slew, 0.424 ns at an SRAM address pin, which the flow's
  extraction puts under the 0.42 ns repair level;
- the flow's own extraction, which reads up to 65 ps less slew than
  sign-off's on long nets; the repair level allows for it, but a new
  placement or routing would need the margin checked again.
