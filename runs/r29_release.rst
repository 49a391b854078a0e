Run 29: release 1.2 (90 MHz)
============================

Run 29 is a clean clone of commit 0fac59c (the ``dec_valid`` flip-flop on the
free core clock without a clear, the placement repair in its own session,
the timing ECO stage), built by ``make`` from the RTL to GDS. The clone was
then brought forward twice. Commit e034e32 added hold repair to the timing
ECO stage, so the ECO stage and everything after it were built again; commit
8d58162 renewed ``runs/signoff.csv`` from this build by ``signoff run
--record`` in a run of its own, and changes no input of the flow. The content
stamps show every stage's inputs equal to those of commit 8d58162, and the
flow repeats exactly at its pinned thread counts, but a fresh clone of
8d58162 was not built from the start.

On commit 8d58162, ``make signoff`` passed (the whole sign-off run, every own
check and the hand-off set of 39 files) and ``signoff run --release`` gave
SIGNOFF PASS with nothing open. The release run's cell listing is in
``r29_release_cells.txt`` and excerpts of its timing and power reports in
``r29_release_excerpts.txt``.

Release bars
------------

``signoff run signoff/kvtr_engine.toml --release`` (what ``make release``
runs) judged run 29's build from the project's checkout at commit 8d58162,
where the lock is compared. It took about 20 minutes:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          11 of 11 items passed, 643 s
    PASS  drc          3 of 3 items passed, 1103 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kvtr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lines above are a selection; every one of the 30 checks passed, and
``report.json`` says ``"release": true`` with nothing in ``not_run``. The
same run from the clone, where no lock lies beside it, gave 29 passed with
the lock not applicable. ``signoff/pending`` is empty.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - tree stage
     - branch means 4.999 to 5.293 ns at ss on placement estimates, 197 delay
       cells; slew passes 21, 12 and 7 slow nets
   * - post-route repair
     - ``dec_ready`` into the output stream at -0.135 ns at ss with the slow
       corner alone (``scripts/endpoint_slacks.tcl``), 13 endpoints
   * - timing ECO
     - 19 cells resized on the ``dec_ready`` paths, 14 hold buffers; no SRAM
       input net over 0.45 ns
   * - sign-off
     - setup +0.054 ns at ss (``dec_ready`` to ``emitted_event_reg``), hold
       +0.083 ns at ff

Release 1.1 against release 1.2
-------------------------------

Release 1.1 is run 22 at 75 MHz, release 1.2 is run 29 at 90 MHz. Slacks and
clock arrivals are sign-off's (``report.json``), the rest come from the own
checks of each run (``make clock-skew-final``, ``make power``, ``make
gated-share-final``, ``make check-final``) and from counting the final
netlist's delay cells (``clkdelay_*``) and hold buffers (``hold*``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (75 MHz)
     - Release 1.2 (90 MHz)
   * - setup at ss / tt / ff (ns)
     - +0.675 / +3.233 / +4.266
     - +0.054 / +1.867 / +2.602
   * - hold at ss / tt / ff, both modes (ns)
     - +0.422 / +0.138 / +0.061
     - +0.374 / +0.161 / +0.083
   * - shift mode setup at ss (ns)
     - +13.246
     - +14.095
   * - mean ``clk`` arrival at ss / tt / ff (ns)
     - 4.521 / 2.503 / 1.660
     - 4.697 / 2.598 / 1.722
   * - mean ``cfg_clk`` arrival at ss / tt / ff (ns)
     - 4.613 / 2.632 / 1.738
     - 4.742 / 2.702 / 1.789
   * - sign-off's clock latency (I1, at most 5.0 ns)
     - 4.613
     - 4.742
   * - skew over both clocks at ss / ff (ns)
     - 0.487 / 0.242
     - 0.453 / 0.171
   * - port registers from their clock's mean at ss / ff (ns)
     - -0.132 / +0.098
     - +0.142 / +0.105
   * - sign-off's port skew (ns, at most 0.5)
     - 0.303
     - 0.165
   * - between the clocks at ff, hold ``clk`` to ``cfg_clk`` / ``cfg_clk`` to ``clk`` (ns)
     - +0.078 / +0.105
     - +0.119 / +0.168
   * - between the clocks at ss, setup ``clk`` to ``cfg_clk`` / ``cfg_clk`` to ``clk`` (ns)
     - +2.082 / +3.787
     - +1.165 / +2.973
   * - clock network at full load / idle (mW)
     - 8.98 / 1.43
     - 11.28 / 1.91
   * - idle clock network, always-on part (mW)
     - not measured by level
     - 1.907
   * - standard cells at full load / idle (mW), idle share
     - 38.03 / 1.53, 4.02%
     - 45.30 / 2.03, 4.48%
   * - total power at full load, sign-off (mW, tt)
     - 54.0
     - 64.6
   * - macros, sign-off (mW)
     - 15.4
     - 18.5
   * - each macro, ``make power`` (mW)
     - ``u_sv0`` to ``u_sv4`` 2.661, ``u_sb0`` 0.819, ``u_sb1`` 0.851, ``u_ro`` 0.364
     - ``u_sv0`` to ``u_sv4`` 3.191, ``u_sb0`` 0.981, ``u_sb1`` 1.020, ``u_ro`` 0.434
   * - cells after synthesis / placed
     - 43,536 / 52,942
     - 42,435 / 51,743
   * - flip-flops, behind a clock gate
     - 1,914, 98.3%
     - 1,922, 98.3%
   * - utilization (``check-final``)
     - 47.9%
     - 47.8%
   * - delay cells in the tree / hold buffers
     - 128 / 222
     - 191 / 241
   * - instances outside the cell list
     - 0 of 351,749
     - 0 of 350,667
   * - static IR drop (sign-off)
     - 0.013%
     - 0.015%

Review findings of release 1.1
------------------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Release 1.2
   * - L1, decision and ready outputs
     - closed: ``dec_valid`` and ``smp_ready`` leave from flip-flops of their
       own on the free core clock, held beside their pins in placement. The
       output ports pass at ss with +1.881 ns (``dec_data[6]``), against
       +0.675 ns on ``dec_valid`` in release 1.1. The input ``dec_ready`` now
       sets the worst path (+0.054 ns).
   * - L2, idle clock power
     - open: the idle clock network draws 1.910 mW at 90 MHz, 1.907 mW of it
       in the always-on part, against the 1.22 mW aim (release 1.1's netlist
       read 1.717 mW at 90 MHz). The root gate's copies stand beside it, so
       the gated trees, not the always-on one, cross the die; the always-on
       part holds both ports' trees up to the gates, the configuration tree
       with its balancing chain, and the ungated port and reset registers,
       and was not broken down further. Copies at their regions would give
       about 0.19 ns of latency back before balancing (run 27).
   * - L3, clock-gate enables at placement
     - closed: placement sees the gates' early clocks; the root gate's enable
       passes at ss with +0.348 ns after the ECO stage (``out_busy_reg`` to
       the gate, slow corner alone). The tree stage's enable move still acts
       where its test calls for it.
   * - L4, flow hygiene
     - closed: one ``clear_of_macros`` procedure (commit bf0505d).

What stays thin
---------------

- Setup at ss is +0.054 ns, on ``dec_ready`` into the output stream's
  registers. The port gives 6.7 ns of the cycle to the chip, and the
  block's side fans out to the skid buffer's entries and the stream's count.
- The tree stage's latency depends on placement: the latest branch moved by
  0.46 ns between runs 25 and 26 (run 27).
- The idle clock power target of L2 is not met (1.91 against 1.22 mW).
- The clock network's by-level split in ``make power`` must add up to the
  timer's clock group within 2%; that check has not been seen to fail.
