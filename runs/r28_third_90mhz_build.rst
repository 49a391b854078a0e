Run 28: the third 90 MHz build, through sign-off
================================================

Run 28 is the flow of commit aca2b9c (run 25's placement and tree, the clock
trim repairing on placement estimates, no congestion allowance). Its stages
up to the post-route repair are run 25's databases, since their inputs are
the same content (the content stamps matched and nothing before the clock
trim was redone); the clock trim, both electrical rounds, fill, GDS, the
whole ``signoff run`` and the own checks ran in a working build. It is the
first 90 MHz build to reach the whole sign-off run and the own checks.

Stages
------

- Clock trim: ``cfg_clk``'s port chain lost one delay cell (0.438 ns later
  than ``clk``), 14 hold buffers, 46 nets rerouted, no congestion. Flow
  figures: setup +0.000 ns, hold +0.057 ns.
- Electrical repair: the first round resized 59 drivers and added 13 buffers
  (8 at SRAM read pins), the second resized 4 and added 2. Two nets stayed
  over 0.45 ns, both into ``u_sb0``'s data inputs (0.610 and 0.478 ns).

Sign-off
--------

``signoff run`` on the final database: SIGNOFF FAIL, 26 checks passed, three
failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup at ss in ``func`` -0.039 ns, ``dec_ready`` to ``dec_data[19]_reg``
       (2 of 4,207 endpoints, -0.063 ns in all); hold +0.060 ns
   * - electrical
     - slew 0.610 ns at ``u_sb0.u_mem/din0[9]`` at ss (limit 0.5), both modes
   * - record
     - the figures moved from the 75 MHz record (period, power, setup, wire
       length, synthesis cells, bench times), as expected before a
       ``--record`` run
   * - clocks
     - pass: mean ``clk`` arrival 4.698 ns at ss, 2.598 ns at tt, 1.723 ns at
       ff (review finding I1: at most 5.0 ns); port registers 0.144 ns from
       ``clk``'s mean at ss (limit 0.5)
   * - drc, lvs, antenna, routing, ir, power, gatesim, bench, coverage, mutants
     - pass; power 64.2 mW at full load (tt)

The ``dec_ready`` path runs 3.27 ns from the port to ``dec_data[19]_reg``
through 12 cells, the slowest a buf_2 with eleven loads (0.595 ns). The
constraints set the port delays against the register nearest the clock's
mean arrival, chosen when they are read: the flow read them before its
extraction and picked another register, so it saw -0.004 ns on the same
path. The net into ``din0[9]`` ran from a driver above ``u_sb0`` to a pin on
its bottom edge; the second electrical round had buffered it halfway, but
the wire still ran round the macro with 75 antenna diodes from earlier
repairs on it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization and outline (``check-final``)
     - pass, 47.8% of the core
   * - cell listing
     - pass, 0 of 350,981 instances outside the list
   * - clock-gated share
     - pass, 98.3% of 1,922 flip-flops
   * - clock skew over both clocks
     - pass, 0.382 ns at ss, 0.169 ns at ff; port registers +0.144 ns at ss,
       +0.090 ns at ff
   * - scan shift
     - pass, 8 chains of 240 and 241 flip-flops
   * - four-state reset
     - **fail**: ``dec_valid`` unknown until 53.332 ns on the netlist, against
       39.999 ns in the RTL
   * - power
     - pass: idle 3.88% of full load, highest macro 3.191 mW (estimate); clock
       network 10.89 mW at full load and 1.628 mW idle, 1.624 mW of it
       always-on (review finding L2 aims at 1.22 mW)

The reset failure is real, not an artefact of the simulation: ``dec_valid``'s
flip-flop ran on the root clock, whose gate enable comes from the stream's
own registers and is unknown until the logic reset, so at power-up the flop
was not clocked on the handshake's edge and could hold a power-up value one
edge longer than the handshake allows. The RTL simulation resolved the
enable and did not show it. ``smp_ready``'s flip-flop, on the free core
clock, passed.

What followed
-------------

- Commit c14506e: ``dec_valid``'s flip-flop runs on the free core clock, like
  ``smp_ready``'s. The root clock runs whenever the stream's count or its next
  value is not zero, so the flop takes the same values as before.
- Commit ac33dd8: a timing ECO stage after the electrical repair. It reads
  the constraints again on the extraction, buffers an SRAM input net over
  0.45 ns beside its pin (taking the nearby diodes), and sizes cells on paths
  with under 0.10 ns of setup. On run 28's routes it buffered the two
  ``u_sb0`` nets and resized 9 cells; the flow then read +0.017 ns of setup
  and no slew violation. Sign-off was not run on that database, since the
  RTL change needs a new build.
- Commit 0fac59c: the same flip-flop without a clear of its own. On the
  placed netlist of c14506e the reset simulation still failed, since the
  cell model turned the cleared flop unknown at a clock edge while the logic
  reset was unknown; held low by the handshake's next value, the flop takes
  the same values without it, as ``smp_ready``'s does. Commit 5e689b2 runs
  the placement repair in a session of its own, after repair_design stopped
  with a segmentation fault in the first placement with c14506e's RTL.
- The hand-off set was not written for run 28.
