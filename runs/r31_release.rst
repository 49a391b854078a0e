Run 31: release 1.4
===================

Run 31 is a fresh clone of commit d1b57ca built by ``make signoff`` from the
RTL to GDS. Release 1.3's constraints timed every setup check at an SRAM
macro input without clock uncertainty, and d1b57ca mends them. The clone was
then brought to a1e74ea, which changes the macro derate check and adds the
SRAM inputs to the hand-off timing reports (``flow/paths.tcl``). No stage of
the layout reads either file, so only the hand-off timing reports were
written again (``make handoff``) and ``make derate`` was run on the new
hand-off set. Run 31's cell listing is in ``r31_release_cells.txt`` and
excerpts of its timing and power reports in ``r31_release_excerpts.txt``.

Macro setup uncertainty
-----------------------

Release 1.3 made the macros' hold checks stricter than the library's figure
with ``set_clock_uncertainty -hold 0.11`` on their clock pins (``clk0``,
``clk1``). OpenSTA, and OpenROAD with it, takes an uncertainty set on a pin
in place of the clock's for setup and hold alike, and a side that the pin is
not given has none. Every setup check at a macro input (address, data, mask,
select and write enable of all eight macros) was therefore timed without the
0.4 ns of setup uncertainty, in both modes, at every corner, in sign-off and
in every hand-off constraint file, since the constraint writer copies the
command as it stands. Both modes now set ``-setup 0.4`` on the same pins
beside ``-hold 0.11``.

The macro derate check compared only the check values with the Liberty, so
it passed. It now works out the uncertainty at the macros' clock pins as the
timer applies it and fails where that is less than ``clk``'s own. On release
1.3's constraints (20526a1) and on its hand-off file
``kvtr_engine_func_slow.sdc``:

.. code-block:: text

    FAIL: func.sdc sky130_sram_1kbyte_1rw1r_32x256_8: 126 setup values, worst library +0.1030 ns, setup requirement +0.2039 ns with 0.000 ns uncertainty at clk0 (derate 1.98) against the library's +0.5030 ns with clk's 0.400 ns
    (the same for the 8x1024 macro, for shift.sdc and for the hand-off file; every hold line ok)

On run 31's constraints and its nine hand-off constraint files, 66 lines, all
ok:

.. code-block:: text

    ok: flow/sdc/func.sdc sky130_sram_1kbyte_1rw1r_32x256_8: 126 setup values, worst library +0.1030 ns, setup requirement +0.6039 ns with 0.400 ns uncertainty at clk0 (derate 1.98) against the library's +0.5030 ns with clk's 0.400 ns
    ok: flow/sdc/func.sdc sky130_sram_1kbyte_1rw1r_32x256_8: 126 hold values, worst library -0.0560 ns, hold requirement +0.0540 ns with 0.110 ns uncertainty at clk0 (derate 1.00) against the library's -0.0060 ns with clk's 0.050 ns

Release 1.3's layout under the mended constraints
--------------------------------------------------

Run 30's final database was timed again with sign-off's extraction at each
corner (``scripts/endpoint_slacks.tcl``), once with release 1.3's
constraints and once with d1b57ca's, in both modes. Every one of the 296
timed macro inputs lost exactly 0.4 ns of setup slack, and no other endpoint
and no hold slack moved. No macro input missed setup, so release 1.3's
layout needed no repair:

.. list-table::
   :header-rows: 1

   * - Worst macro input setup slack (ns)
     - ss
     - tt
     - ff
   * - ``func``, release 1.3's constraints
     - +2.810
     - +6.619
     - +8.146
   * - ``func``, mended constraints
     - +2.410
     - +6.219
     - +7.746
   * - ``shift``, release 1.3's constraints
     - +31.699
     - +35.508
     - +37.035
   * - ``shift``, mended constraints
     - +31.299
     - +35.108
     - +36.635

The worst is ``u_sb1.u_mem/addr1[7]`` from
``u_sample_buffer.g_base[1]_reg`` in every case. The worst macro input hold
slack stayed at +1.180 ns at ss and +0.393 ns at ff
(``u_sv0.u_mem/din0[6]``).

Every stage of the flow from the floorplan on reads the constraints, and
global placement is timing-driven, so a build of d1b57ca gives a new layout: run
31's global placement already differs from run 30's, while synthesis and
the floorplan are equal byte for byte. Run 31 therefore replaces run 30's
layout as the release.

Run 31
------

``make signoff`` passed the whole sign-off run (29 checks, the lock not
applicable in the clone) and every own check. The timing ECO stage's poly cut
rule moved one ``and2_0`` (``_58002_``, off ``_57998_``). The hand-off timing
reports give the SRAM inputs:

.. code-block:: text

    func_slow.rpt:  SRAM macro inputs (325 pins): setup slack 2.092 ns, hold slack 1.215 ns
    func_fast.rpt:  SRAM macro inputs (325 pins): setup slack 7.631 ns, hold slack 0.392 ns
    shift_slow.rpt: SRAM macro inputs (325 pins): setup slack 30.981 ns, hold slack 1.215 ns

The worst setup path at ss is now ``dec_ready`` into ``emitted_event_reg``
(+0.091 ns). Slacks, clock arrivals and total power are sign-off's
(``report.json``), the rest come from the own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 30)
     - Release 1.4 (run 31)
   * - setup at ss / tt / ff (ns)
     - +0.162 / +2.014 / +2.720
     - +0.091 / +1.917 / +2.640
   * - hold at ss / tt / ff, both modes (ns)
     - +0.427 / +0.173 / +0.081
     - +0.354 / +0.167 / +0.071
   * - shift mode setup at ss (ns)
     - +13.718
     - +13.682
   * - worst macro input setup at ss, with 0.4 ns uncertainty (ns)
     - +2.410
     - +2.092
   * - mean ``clk`` arrival at ss / tt / ff (ns)
     - 4.897 / 2.711 / 1.796
     - 4.751 / 2.626 / 1.740
   * - mean ``cfg_clk`` arrival at ss / tt / ff (ns)
     - 4.874 / 2.771 / 1.834
     - 4.814 / 2.739 / 1.813
   * - sign-off's clock latency (I1, at most 5.0 ns)
     - 4.897
     - 4.814
   * - skew over both clocks at ss / ff (ns)
     - 0.368 / 0.230
     - 0.449 / 0.215
   * - port registers from their clock's mean at ss / ff (ns)
     - +0.125 / +0.120
     - +0.165 / +0.114
   * - sign-off's port skew (ns, at most 0.5)
     - 0.169
     - 0.169
   * - between the clocks at ff, hold ``clk`` to ``cfg_clk`` / ``cfg_clk`` to ``clk`` (ns)
     - +0.111 / +0.142
     - +0.106 / +0.187
   * - clock-pin slew at tt (ps)
     - 122
     - 117
   * - clock network at full load / idle (mW)
     - 11.31 / 1.84
     - 10.98 / 1.79
   * - standard cells at full load / idle (mW), idle share
     - 45.26 / 1.96, 4.33%
     - 44.90 / 1.91, 4.26%
   * - total power at full load, sign-off (mW, tt)
     - 64.6
     - 64.2
   * - cells after synthesis / placed
     - 42,526 / 52,329
     - 42,526 / 52,079
   * - clock cells on data nets, of them drive 12 or 16
     - 16, 0
     - 14, 0
   * - delay cells in the tree / hold buffers
     - 193 / 265
     - 177 / 296
   * - utilization (``check-final``)
     - 47.7%
     - 47.7%
   * - instances in the routed netlist, outside the cell list
     - 351,888, 0
     - 351,596, 0
   * - static IR drop (sign-off)
     - 0.023%
     - 0.018%

Release bars
------------

``signoff run signoff/kvtr_engine.toml --release`` (what ``make release``
runs) judged run 31's build from the project's checkout, where the lock is
compared. It took about 23 minutes:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 288 s
    PASS  sdc          21 of 21 items passed, 376 s
    PASS  lvs          11 of 11 items passed, 668 s
    PASS  drc          3 of 3 items passed, 1143 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kvtr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lines above are a selection; every one of the 30 checks passed, and
``report.json`` says ``"release": true`` with nothing in ``not_run``.
``signoff/pending`` is empty. After the release run, ``runs/signoff.csv``
was renewed from this build by ``signoff run --record --only
bench,size,placement,exceptions,constrained,slack,power,routing,sdc``, which
wrote its 18 figures (setup +0.091 ns, hold +0.071 ns, 42,526 cells after
synthesis); the release run had compared run 30's and passed.

What stays thin
---------------

- ``make signoff`` in the clone ran the macro derate check of d1b57ca, which
  did not yet read the pins' setup uncertainty. The check of a1e74ea was run
  on the same constraints and hand-off files afterwards (the 66 lines above).
- Setup at ss is +0.091 ns, 71 ps less than run 30's, on the ``dec_ready``
  port path, and the port registers are +0.165 ns from their clock's mean
  at ss against the 0.2 ns limit.
- The idle clock power target of L2 is not met (1.79 against 1.22 mW).
- Sign-off's clock latency is 4.814 ns against the 5.0 ns of I1.
- The poly cut rule covers the one pair of cells that DRC has found.
- The 31 more hold buffers of run 31 were not traced further.
