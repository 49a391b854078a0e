Design review
=============

The plan was reviewed twice against the requirements, by working concrete
cases through it. Each row gives the failing case, its severity, the fix now
in the specification, and the test or run that covers it with its present
outcome.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``dec_ready`` low for about four sector times. With one end state for
       both survivor halves, a sector is traced from the next sector's end
       state, or traceback overwrites a reorder slot that is being read.
     - high
     - Traceback starts only with a free reorder slot, and each survivor half
       keeps its own end state, so the forward pass stalls instead.
     - bench run ``test=backpressure`` (``dec_ready`` low for six sector
       times, checked bit-exact): passes on the RTL, and on the synthesized
       and routed netlists in sign-off's gate simulation (runs 6 to 8)
   * - R2
     - Back-to-back sectors with the metric shift changed between them. The
       last symbols of one sector would take the next sector's shift.
     - medium
     - Settings are captured with the sector's first beat and travel with the
       first-symbol flag. Each stage takes its copy when the flag reaches it.
     - bench run ``test=settings``: passes on the RTL and on both netlists
       (runs 6 to 8)
   * - R3
     - ``cfg_rst_n`` falls just before the edge at which a sector takes its
       settings, so asynchronous clears give it a mix of old and default
       values.
     - medium
     - The registers that the core reads are cleared synchronously, after the
       synchronizer, on one edge.
     - bench run ``test=cfg_reset`` (reset in each cycle around a sector
       start): passes on the RTL and on both netlists (runs 6 to 8). The
       equivalence check proves the routed netlist equal to the synthesized
       one register by register, with each register's clock and reset.
   * - R4
     - Windows reach before sample 0 or past the sector's last sample and read
       stale words.
     - medium
     - A start offset of at least one sample, a stated minimum length, zeros
       past the end with ``STATUS.SHORT``, and writing stopped after 256 beats
       with ``STATUS.LONG``.
     - bench runs ``test=ratio`` and ``test=markers``: pass on the RTL and
       on both netlists (runs 6 to 8)
   * - R5
     - Port registers on the always-on branch and behind two gates lie 0.4 ns
       from their clock's mean arrival, outside sign-off's window.
     - medium
     - Port registers are held within 0.2 ns of their clock's mean at every
       corner, as a skew group of their own.
     - skew script on the routed block with extracted parasitics (run 9):
       port registers within +0.190 ns of their clock's mean at the slow
       corner and +0.079 ns at the fast one, after the repair stages took
       delay cells out above the late ones and gave one late leaf the
       largest clock buffer (run 7 missed by 6 ps at +0.206 ns, run 8 read
       +0.199 ns). Sign-off's clocks check passes at 0.174 ns.
   * - R6
     - The window register cannot sit at both sample-buffer read faces when
       they are 875 um apart.
     - low
     - The two macros face each other about 150 um apart near mid-height, and
       the window register between them captures both.
     - slow-corner timing of the read-data to window paths on the routed
       block with extracted parasitics and the derated typical view: +3.55 ns
       from ``u_sb0`` and +3.68 ns from ``u_sb1`` (run 7, not repeated on run 8)
   * - R7
     - ``addr1[7:4]`` of the 32x256 macro are on the south face, beside the
       write port.
     - low
     - The pin-face check reads faces from the LEF, and the halos keep that
       face routable.
     - floorplan check in CI: passes. Global routing finished without
       overflow and detailed routing without violations (runs 6 to 8).
   * - R8
     - The clock pins stood under a survivor macro, so the root would detour
       about 250 um.
     - low
     - The clock pins stand under the gap between the two survivor macros of
       the bottom row (``u_sv3`` and ``u_sv4`` at P = 6), placed from the
       macros' positions.
     - floorplan check in CI (clock pins inside the gap): passes. Mean
       insertion delay on the routed block is 5.96 ns at the slow corner in
       sign-off's measure (run 7). Run 8's tree, with port repeaters and
       regrouped leaves, has a mean of 7.14 ns at ss in sign-off's measure.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - R programmed as 1.100 while the tape runs at 1.102. The true offset
       grows by about one sample over the sector and must pass from label
       P-1 to 0, which in a fixed ring lands one sample early and shifts the
       rest of the sector by a bit.
     - high
     - The ring is centred on the best path by a window shift that moves one
       step at a time, so labels P-1 and 0 of live paths stay 1/P sample
       apart. A path still jumps by a sample where the seam passes it. That
       mostly hits paths far from the best, but the decoded path can jump
       too, and its phase label does not show it.
     - model check on the ``drift`` case: the sectors decode to their bits,
       while a model with the shift held still slips (159 bit errors). In the
       three that must decode cleanly, ``python3 model/gen_cases.py --check``
       (P = 6) counts 13, 15 and 26 jumps by a sample on the decoded path.
       Bench run ``test=drift`` checks the RTL bit-exact: passes. Still open: a
       true start beyond the tolerated start error, and now and then one at
       its negative end, sits on the window's edge before the shift can move,
       and such a sector can come out a symbol off (integration notes,
       *Conditions of use*).
   * - S2
     - The core reset alone falls between clock edges while ``dec_valid`` is
       high, so the downstream logic sees the handshake change mid-cycle. A
       configuration reset can cut a write enable inside a clock gate's setup
       window.
     - medium
     - Handshakes are cleared on clock edges from the synchronizer, and the
       logic behind them one cycle later. The minimum reset length covers
       this sequence.
     - bench runs ``test=core_reset``, ``test=both_resets`` and
       ``test=cfg_reset``, which check that no handshake changes except on a
       clock edge and none accepts a transfer in reset: pass
   * - S3
     - A 10% derate on the macros' typical view does not cover the slow
       corner, where sky130 logic is well over 1.5 times slower.
     - medium
     - The constraints derate the macros late by 1.10 times the measured
       slow-to-typical ratio of the standard cells.
     - the constraints derate the macros late by 1.98 (1.10 times the
       measured ratio of 1.79), checked by a script against the Liberty
       files. Sign-off timing includes it and passes at every corner: +0.104
       ns of setup at ss (run 7) and +0.083 ns (run 8).
   * - S4
     - A settings update needs several register writes, and a sector that
       starts between them decodes with a combination nobody programmed.
     - medium
     - Writes go to a staging bank, and a ``COMMIT`` write copies all of it to
       the active registers on one edge.
     - bench runs ``test=registers`` and ``test=settings``: pass
   * - S5
     - After a core reset in mid-sector, the rest of the sector arrives
       without ``smp_first`` and could be decoded as a short sector of wrong
       symbols.
     - medium
     - After a core reset, beats are discarded until one with ``smp_first``,
       and they give no output (``STATUS.STRAY``).
     - bench run ``test=core_reset`` (the rest of a cut sector is sent
       without ``smp_first`` and must give no output): passes

Review of release 1.0
---------------------

Release 1.0 was read as the chip team that places eight copies of the block
would read it. Each row gives release 1.0's figure, the change, and the
figure of release 1.1 (run 22).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The mean ``clk`` insertion is 7.15 ns at ss and 2.64 ns at ff, more
       than half the period, built from about 13 clkbuf_16 stages, 160 delay
       cells and 228 hold buffers after them. Every nanosecond of it is
       uncommon clock path under the 5% derates, its 4.5 ns spread over the
       corners is what the chip's tree must track, and it costs clock power.
     - high
     - Clock gates copied by register region and placed at their own
       registers, the root gate held above the ``clk`` pin in placement and
       fed from the pin through two repeaters, every clock net held to
       0.35 ns of slew at ss by the tree stage itself, and nets named apart
       from their buffers. Three attempts were judged at the tree stage
       (``runs/r16_tree_and_keepout.rst``).
     - sign-off's mean latency 4.61 ns at ss, 2.63 ns at tt and
       1.74 ns at ff (run 22), with 130 delay cells at the tree stage, and
       128 delay cells and 222 hold buffers in the final netlist (release
       1.0: 232 and 315; run 19: 129 and 241). Clock network power 8.98 mW
       at full load and 1.43 mW idle, from 9.36 and 1.02 mW: idle rose
       because the root gate's region copies sit on the always-on tree.
       Setup at ss +0.675 ns (release 1.0: +0.250 ns), after the tree stage
       moved the root gate's enable logic beside the gate
       (``runs/r20_root_gate_enable.rst``; run 19 read +0.243 ns); hold
       +0.061 ns at ff, skew 0.487 ns, port registers within 0.132 ns of
       their clock's mean.
   * - I2
     - The paths between ``clk`` and ``cfg_clk`` had 0.103 ns and 0.123 ns
       of hold slack at ff, so the chip had to hold ``cfg_clk`` within that
       window of ``clk`` at every copy's pins, over two trees, eight copies
       and three corners.
     - high
     - Both modes' constraints carry 0.25 ns of port skew each way between
       the clocks as inter-clock uncertainty, on top of each clock's own,
       and the flow repairs hold against it.
     - sign-off at every corner in both modes (run 22). With 0.25 ns taken,
       the paths between the clocks keep 0.078 ns (into ``cfg_clk``) and
       0.105 ns (into ``clk``) of hold at ff, so the release supports
       ``cfg_clk`` from 0.355 ns before to 0.328 ns after ``clk``
       (integration notes, *Clocks*).
   * - I3
     - The ``clk`` and ``cfg_clk`` pins reached 1.0 um below the outline in
       the LEF and the GDS, the abstract obstructed from y = -1.0 um, signal
       wires ran within 0.2 um of the south edge, and both clock pins were
       ``USE SIGNAL``.
     - high
     - Both clock pins inside the outline with their outer edge on it and
       ``USE CLOCK``, and a 1 um keep-out on the routing layers that run
       along each edge. The abstract and floorplan checks fail on a shape
       outside the outline or a signal wire in the margin outside its pin's
       approach, and both fail on release 1.0's layout.
     - ``make check-final`` and the abstract check on run 22: every pin on
       the outline, 223 shapes within 1 um of the outline, all in their
       pin's approach; the abstract and GDS inside the outline.
   * - I4
     - The hand-off SDC sourced the sign-off command's procedure file to
       place the port budgets at the mean clock arrival, so the chip team
       could not read it.
     - medium
     - ``make handoff`` writes the constraints of each mode at each corner
       with the mean arrival as a number, from ``scripts/handoff_sdc.tcl``,
       which checks the written file against the flow's port by port.
     - six files in run 22's hand-off set, each checked: every port slack
       moved by the reference register's offset to within 0.0001 ns

Review of release 1.1
---------------------

Release 1.1 was read for the 90 MHz grade. Each row gives the finding, the
change, and where it stands. Release 1.2 (run 29, ``runs/r29_release.rst``)
closed L1, L3 and L4, and release 1.4 (run 31, ``runs/r31_release.rst``) keeps
them closed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Status
   * - L1
     - The worst setup path of release 1.1 runs from the core reset's
       handshake register through a long buffered net and gating logic to
       ``dec_valid`` (about 5.7 ns of data path at ss), and the same register
       gates ``smp_ready``. At 11.111 ns these miss by 1.547 and 0.487 ns
       (``runs/r23_90mhz_failures.rst``).
     - high
     - ``dec_valid`` and ``smp_ready`` leave from flip-flops of their own,
       which take the handshake register's next value with the stream's next
       state, so the handshakes change on the same edges as before (case S2).
       Placement holds the registers that drive the stream outputs beside
       their pins.
     - Closed by run 29. The output ports passed at ss with +1.881 ns
       (release 1.1: +0.675 ns on ``dec_valid``), and ``dec_ready`` into the
       output stream set the worst path (+0.054 ns). In run 31 the worst
       setup path at ss is ``dec_ready`` into ``emitted_event_reg``
       (+0.091 ns). Both flip-flops run
       on the free core clock without a clear: on the gated root clock
       ``dec_valid`` stayed unknown one edge too long in the reset simulation
       of run 28's netlist. The locked bench passes (12 of 12 runs, 520 cycles
       a sector) with 100% of lines and branches and 27 of 30 and 18 of 20
       mutants caught.
   * - L2
     - The clock network draws 1.43 mW in idle against release 1.0's
       1.02 mW, because the root gate's region copies sit on the always-on
       tree, which crosses the die.
     - medium
     - ``make power`` gives the clock network's power by tree level. The
       copies stand beside the root gate on its feed from the pin, and are
       held there while the tree builder runs.
     - Open. Run 31's idle clock network draws 1.794 mW, 1.791 mW of it in
       the always-on part (run 29: 1.910 mW), against the 1.22 mW aim (release 1.1's netlist at
       90 MHz: 1.717 mW). The always-on part holds both ports' trees up to the
       gates, the configuration tree with its balancing chain and the ungated
       port and reset registers; it was not broken down further. Copies at
       their regions gave about 0.19 ns of latency back before balancing but
       not after it (run 27), so they stay beside the root gate.
   * - L3
     - Placement times ideal clocks, so it cannot see that the root gate's
       enable is checked about 4 ns early, and the tree stage moves the
       enable logic after the fact.
     - medium
     - Before the tree, the constraints give each gate's clock pin its early
       arrival from release 1.1's tree (root gate 3.9 ns, the others
       1.0 ns), and the gates' outputs no latency. The output stream's busy
       flag, the one input that missed at the first placement (-0.556 ns),
       is a register of its own.
     - Closed by run 29 (figures of run 29). At placement the gate enables passed with
       +0.284 ns (run 25), and after routing the root gate's enable passes at
       ss with +0.348 ns. The tree stage's move is kept, since the enable can
       still come into it near zero (+0.052 ns in run 25); it moved one cell,
       where run 19 moved three.
   * - L4
     - ``clear_of_macros`` in the tree stage and ``beside_macros`` in the
       electrical repair do the same job in two files.
     - low
     - One procedure in the flow's setup file, used by the tree stage, the
       electrical repair and the clock trim's repeaters.
     - closed (commit bf0505d)
