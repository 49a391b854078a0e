Run 30: release 1.3
===================

Run 30 is a clean clone of commit f2d10af built by ``make signoff`` from the
RTL to GDS. Two faults of release 1.2 called for a new layout: clock buffers
of drive 16 on data nets, and an early check derate that eased the SRAM
macros' hold checks. The first sign-off of the new layout failed DRC on two
``npc.2`` markers, so the clone was brought forward to 20526a1, which adds a
rule for them to the timing ECO stage, and the ECO stage and everything after
it were built again. Commit 9f3e9e6, pulled in between, changed only the
listing and derate scripts and the Makefile's check targets, no stage input.
The content stamps show every stage's inputs equal to those of 20526a1, but
a fresh clone of 20526a1 was not built from the start.

On 20526a1, ``make signoff`` passed the whole sign-off run, every own check,
the hand-off set and the macro derates, and ``signoff run --release`` from
the project's checkout gave SIGNOFF PASS with nothing open. The release run's
cell listing is in ``r30_release_cells.txt`` and excerpts of its timing and
power reports in ``r30_release_excerpts.txt``.

Clock buffers on data nets
--------------------------

The product's cell list removes every logic cell and buffer of drive 12 or 16
and keeps the clock buffers for the clock network. The electrical repair gave
a data buffer the clock buffers as stronger candidates, and above ``buf_8``
the filtered Liberty holds only ``clkbuf_16``. OpenROAD's resizer also took
the clock buffers as buffers for data nets, since nothing kept it from them.
The listing of release 1.2 counted every ``clkbuf`` as allowed, so it could
not show where they stood.

The listing now traces the clock nets from both clock ports and lists every
clock buffer, inverter and delay buffer whose output is not a clock net. On
release 1.2's routed netlist, commit 8d58162 built again (350,667 instances,
191 delay cells in the tree and 241 hold buffers, as in run 29), it fails:

.. code-block:: text

    clock nets: 731, clock pins reached: 2000 of 2000

    clock cells on data nets: 457
    sky130_fd_sc_hd__clkbuf_1                     9  drive 1
    sky130_fd_sc_hd__clkdlybuf4s25_1              8  drive 1
    sky130_fd_sc_hd__clkinv_1                    41  drive 1
    sky130_fd_sc_hd__clkbuf_2                   197  drive 2
    sky130_fd_sc_hd__clkinv_2                     5  drive 2
    sky130_fd_sc_hd__clkbuf_4                    15  drive 4
    sky130_fd_sc_hd__clkinv_4                     2  drive 4
    sky130_fd_sc_hd__clkbuf_8                    93  drive 8
    sky130_fd_sc_hd__clkbuf_16                   87  drive 16
    ...
    FAIL: 87 clock cells of drive 12 or 16 on data nets

Of the 87 ``clkbuf_16``, 56 are the resizer's wire repeaters (``wire*``), 18
the scan-enable tree's region and column buffers after sizing, 11 placement
repair buffers (``place*``) and 2 slew buffers (``load_slew*``). The fix keeps
the clock buffers and inverters out of every sizing and buffering step:
synthesis has them as don't-use cells, every OpenROAD stage sets them
don't-use with the rest of the restriction, and the tree stage releases them
for ``clock_tree_synthesis`` alone. The flow's own clock procedures name
their cells. The electrical repair tries the driver's own family only, and a
net that the family cannot serve gets a ``buf_8``. On run 30's routed
netlist:

.. code-block:: text

    clock nets: 723, clock pins reached: 2001 of 2001

    clock cells on data nets: 16
    sky130_fd_sc_hd__clkdlybuf4s25_1             16  drive 1

    clock cells with an open output on a clock net (balancing loads): 116
    ...
    PASS: 0 of 351888 instances outside the restricted list, no clock cell of drive 12 or 16 on a data net

The 16 ``clkdlybuf4s25_1`` are delay cells that the resizer's repair placed
on data nets. They have a drive of 1 and the cell list keeps them. The 116
balancing loads are the tree builder's, with their inputs on clock nets and
their outputs open.

Macro hold checks
-----------------

Every hold check in the macros' typical view is negative (-0.056 ns), and
release 1.2 set an early check derate of 1.10 on both masters, which made
each 5.6 ps easier instead of harder. The constraints of both modes now keep
the library's figure (early check derate 1.0) and put 0.11 ns of hold
uncertainty on the macros' clock pins in place of the clocks' 0.05 ns.
``scripts/macro_derate.py --macro-lib`` works out each macro check as the
constraints make it and compares it with the library's. On release 1.2's
constraints:

.. code-block:: text

    FAIL: flow/sdc/func.sdc sky130_sram_1kbyte_1rw1r_32x256_8: 126 hold values, worst library -0.0560 ns, hold requirement with uncertainty -0.0116 ns against the library's -0.0060 ns (derate 1.10)
    (the same for the 8x1024 macro and for shift.sdc)

On run 30, with both modes and every hand-off constraint file (``make
derate``):

.. code-block:: text

    ok: flow/sdc/func.sdc sky130_sram_1kbyte_1rw1r_32x256_8: 126 hold values, worst library -0.0560 ns, hold requirement with uncertainty +0.0540 ns against the library's -0.0060 ns (derate 1.00)
    ok: flow/sdc/func.sdc sky130_sram_1kbyte_1rw1r_32x256_8: 126 setup values, worst library +0.1030 ns, setup requirement +0.2039 ns against the library's +0.1030 ns (derate 1.98)
    (the same for the 8x1024 macro, for shift.sdc and for the nine hand-off constraint files: 44 lines, all ok)

Poly cut spacing
----------------

The first sign-off of this layout failed DRC on two ``npc.2`` markers (0.27 um
minimum spacing of the nitride poly cut), at (1089.82, 980.82) and (1375.94,
841.58) um. Both stand where an ``o21ai_0`` abuts an ``and2_0`` on its left in
the same orientation. The two cells' poly cut shapes merge into one with a
0.16 um notch. Release 1.2's final database holds no such pair (the stage's
own search, run on it apart). The timing ECO stage now
finds every such pair, moves the ``and2_0`` by at least a site and stops if a
pair is left after placement. In run 30 it moved ``_43610_`` and ``_47208_``,
and the whole sign-off passed.

.. code-block:: text

    first sign-off:  FAIL  drc  3 of 4 items passed (rule/npc.2: 2)
    after the ECO:   PASS  drc  3 of 3 items passed

Release bars
------------

``signoff run signoff/kvtr_engine.toml --release`` (what ``make release``
runs) judged run 30's build from the project's checkout, where the lock is
compared. It took about 24 minutes:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 195 s
    PASS  sdc          21 of 21 items passed, 372 s
    PASS  lvs          11 of 11 items passed, 816 s
    PASS  drc          3 of 3 items passed, 1410 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kvtr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lines above are a selection; every one of the 30 checks passed, and
``report.json`` says ``"release": true`` with nothing in ``not_run``. The
``make signoff`` run from the clone, where no lock lies beside it, gave 29
passed with the lock not applicable. ``signoff/pending`` is empty. After the
release run, ``runs/signoff.csv`` was renewed from this build by ``signoff
run --record --only bench,size,placement,exceptions,constrained,slack,power,routing,sdc``,
which wrote its 18 figures (setup +0.162 ns, hold +0.081 ns, 42,526 cells
after synthesis); the release run had compared run 29's and passed.

Release 1.2 against release 1.3
-------------------------------

Slacks, clock arrivals and total power are sign-off's (``report.json``), the
rest come from the own checks of each run and from counting the final
netlist's delay cells (``clkdelay_*``) and hold buffers (``hold*``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 29)
     - Release 1.3 (run 30)
   * - setup at ss / tt / ff (ns)
     - +0.054 / +1.867 / +2.602
     - +0.162 / +2.014 / +2.720
   * - hold at ss / tt / ff, both modes (ns)
     - +0.374 / +0.161 / +0.083
     - +0.427 / +0.173 / +0.081
   * - shift mode setup at ss (ns)
     - +14.095
     - +13.718
   * - macro hold requirement, against the library's -0.056 ns (ns)
     - -0.0616
     - +0.054
   * - mean ``clk`` arrival at ss / tt / ff (ns)
     - 4.697 / 2.598 / 1.722
     - 4.897 / 2.711 / 1.796
   * - mean ``cfg_clk`` arrival at ss / tt / ff (ns)
     - 4.742 / 2.702 / 1.789
     - 4.874 / 2.771 / 1.834
   * - sign-off's clock latency (I1, at most 5.0 ns)
     - 4.742
     - 4.897
   * - skew over both clocks at ss / ff (ns)
     - 0.453 / 0.171
     - 0.368 / 0.230
   * - port registers from their clock's mean at ss / ff (ns)
     - +0.142 / +0.105
     - +0.125 / +0.120
   * - sign-off's port skew (ns, at most 0.5)
     - 0.165
     - 0.169
   * - between the clocks at ff, hold ``clk`` to ``cfg_clk`` / ``cfg_clk`` to ``clk`` (ns)
     - +0.119 / +0.168
     - +0.111 / +0.142
   * - between the clocks at ss, setup ``clk`` to ``cfg_clk`` / ``cfg_clk`` to ``clk`` (ns)
     - +1.165 / +2.973
     - +0.713 / +2.390
   * - clock network at full load / idle (mW)
     - 11.28 / 1.91
     - 11.31 / 1.84
   * - standard cells at full load / idle (mW), idle share
     - 45.30 / 2.03, 4.48%
     - 45.26 / 1.96, 4.33%
   * - total power at full load, sign-off (mW, tt)
     - 64.6
     - 64.6
   * - cells after synthesis / placed
     - 42,435 / 51,743
     - 42,526 / 52,329
   * - clock cells on data nets, of them drive 16
     - 457, 87
     - 16 (``clkdlybuf4s25_1``), 0
   * - delay cells in the tree / hold buffers
     - 191 / 241
     - 193 / 265
   * - utilization (``check-final``)
     - 47.8%
     - 47.7%
   * - instances in the routed netlist, outside the cell list
     - 350,667, 0
     - 351,888, 0
   * - static IR drop (sign-off)
     - 0.015%
     - 0.023%

The tree is later than release 1.2's. Synthesis without the clock buffers
gave 91 more cells and a different placement, and the tree stage's latest
branch came to 5.290 ns at ss on placement estimates, against 5.150 ns in
release 1.2. None of the hold buffers of either run drives a macro pin; the
24 more in run 30 were not traced further.

What stays thin
---------------

- Sign-off's clock latency is 4.897 ns against the 5.0 ns of I1, the closest
  of any release.
- The idle clock power target of L2 is not met (1.84 against 1.22 mW).
- The poly cut rule covers the one pair of cells that DRC has found. Other
  pairs with the same fault would show only in DRC.
