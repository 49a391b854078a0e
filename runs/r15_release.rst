Run 15: release 1.0
===================

Run 15 is the release run. ``make signoff`` ran in a fresh clone of commit
05cd4e6 with an empty ``build/`` and the pinned thread counts, from synthesis
to GDS, the whole sign-off run, every own check and the hand-off set. Then
``signoff run signoff/kvtr_engine.toml --release`` (what ``make release``
runs) judged the same build from the project's own checkout at the same
commit, so that the lock check could compare the limits as well. Release 1.0
is commit 05cd4e6.

The flow is the one of runs 12 and 13, and its figures are theirs to the last
digit that sign-off prints. The ``record`` check holds 20 main figures to
``signoff.csv`` of run 12, and all 20 pass with the same values. The
databases of run 12 were not kept on this machine, so the files were not
compared byte for byte. Their SHA-256 sums are given below, so that the next
clean checkout can be compared with them.

.. code-block:: text

    73df5cb4088faa012e9070503baa2510573ec41816f93a627426ba8eab5b4c53  build/kvtr_engine/final.odb
    f01eb4b28db7cfd52d38fa754fe22599bcb7bd27149e33ca643d3969d22a8418  build/kvtr_engine/final.v
    09391f55918d7bbf20f64f7019ed721d1292f05fa5d2d8f30ab07a38188cd70f  build/kvtr_engine/final.gds

The GDS carries the dates of its writing in its headers, so its sum changes
from run to run (run 13).

Release bars
------------

.. code-block:: text

    signoff 1.6d: kvtr_engine (block, sky130hd)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  equiv        6 of 6 items passed, 47 s
    PASS  crossings    3 of 3 items passed, 93 s
    PASS  electrical   19 of 19 items passed, 150 s
    PASS  slack        42 of 42 items passed, 150 s
    PASS  gatesim      24 of 24 items passed, 231 s
    PASS  clocks       16 of 16 items passed, 271 s
    PASS  power        4 of 4 items passed, 285 s
    PASS  ir           2 of 2 items passed, 351 s
    PASS  mutants      2 of 2 items passed, 381 s
    PASS  lvs          11 of 11 items passed, 564 s
    PASS  drc          3 of 3 items passed, 971 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kvtr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lines above are a selection; every one of the 30 checks passed, and
``report.json`` of the run says ``"release": true`` with nothing in
``not_run``. ``signoff/pending`` is empty. Frozen, rebuilt, levels and faults
do not apply to this block (nothing is frozen, no committed view is rebuilt,
no macro is a hardened block and no fault is listed). The plain run inside
``make signoff`` gave the same verdict with 29 checks, since the lock check
does not apply in a clone outside the project folder.

The main items of the release run:

.. code-block:: text

    pass setup/func/ss_100C_1v60: 0.24999 ns (at least 0), u_out_stream.count[1]_reg/Q to u_root_gate.u_icg/GATE
    pass setup/func/tt_025C_1v80: 3.1172 ns (at least 0), dec_ready to emitted_event_reg/D
    pass setup/func/ff_n40C_1v95: 4.2638 ns (at least 0), dec_ready to emitted_event_reg/D
    pass hold/func/ff_n40C_1v95: 0.050811 ns (at least 0), u_window_order.rotate_line[0][2]_reg/Q to u_window_order.rotate_line[1][2]_reg/D
    pass hold/func/tt_025C_1v80: 0.13489 ns (at least 0)
    pass hold/func/ss_100C_1v60: 0.40946 ns (at least 0)
    pass setup/shift/ss_100C_1v60: 13.083 ns (at least 0), axi_araddr[6] to axi_rdata[1]_reg/D
    pass slew/func/ss_100C_1v60: 0 pins over; worst u_sb0.u_mem/addr1[1] 0.4165 ns (at most 0.5)
    pass capacitance/func/ss_100C_1v60: 0 pins over; worst u_ro.u_mem/dout1[14] 19.2 fF (at most 27.56)
    pass port_skew/func/ss_100C_1v60/clk: 0.18188 ns (at most 0.5), ro_write_data[22]_reg/CLK at 6.969, mean 7.151
    pass slew/func/tt_025C_1v80: 117.71 ps (at most 150), u_survivor.write_symbol[0]_reg/CLK; 0 of 1914 pins over
    goals: bench_sector_cycles 520 (at most 560); macro_area_um2 1.5885e+06 (at least 1.588e+06);
           macro_power_mw 15.398 (at most 32); die_area_um2 4.1835e+06 (at most 4.184e+06)
    figures: power_mw=54.445 macro_power_mw=15.398 ir_drop_pct=0.017278 drc_violations=0
             router_violations=0 clock_latency_ns=7.3206 clock_skew_ns=0.42983 utilisation_pct=47.999

The same release run on the same build, from the checkout at commit
57717ce (this record, the integration notes and the README on top of
05cd4e6), gave the same verdict:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 955 s
    SIGNOFF PASS kvtr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks
----------

``make signoff`` ran every own check on the same database and netlist after
its sign-off run, and then built the hand-off set. None failed:

.. code-block:: text

    ok   utilization            47.9% of the core (target 45%, allowed 43 to 51)
    PASS: floorplan and scan targets met
    PASS: 0 of 352176 instances outside the restricted list
    flip-flops 1914, behind a clock gate 1882, share 98.3% (at least 92%)
    slow skew over both clocks 0.500 ns (limit 0.600)
    slow port registers 273, worst +0.168 ns from their clock's mean (limit 0.200)
    fast skew over both clocks 0.303 ns (limit 0.600)
    fast port registers 273, worst +0.137 ns from their clock's mean (limit 0.200)
    scan-shift: PASS, 8 chains of 239 to 240 flops shift 3846 bits exactly
    reset-x: PASS, 11 control outputs known after reset and ID 0x4B560106 read at release edge 4, on the RTL and build/kvtr_engine/final.v
    POWER PASS: idle 2.92% of full load, highest macro 2.661 mW (estimate)
    ABSTRACT PASS: outline, 208 pins and the obstructions of 8 layers agree with the DEF and GDS
    hand-off set in build/kvtr_engine/handoff: 26 files

The cell listing of the final routed netlist (fill, taps and diodes
included) is committed as ``r15_release_cells.txt``, and short excerpts of
the hand-off timing and power reports as ``r15_release_excerpts.txt``. Both
are written by ``scripts/release_record.py`` from the hand-off set, which
stops without writing when the listing does not end in a pass with no
instance outside the list, when the listing's checksum is not the one in the
set's ``SHA256SUMS``, or when a report or a section of one is missing. Each of
those three faults was put into a copy of the set once (a closing line with
one instance outside, one cell's count changed, a timing report removed), and
the script stopped with an error each time, writing nothing.

In the hand-off timing reports the worst ``min`` path of ``func`` at ss is a
removal check (+0.333 ns, ``u_cfg_reset.logic_q_reg`` to a ``RESET_B`` pin),
which sign-off counts apart from hold. Sign-off's hold at ss, +0.409 ns, is a
register-to-register path.

Run time
--------

On 15 cores, with nothing else running: synthesis and floorplan 1.5 minutes,
placement 6, clock tree 2, global route 4, detailed route 22, route repair 8,
clock trim 7, both electrical rounds 11, fill and GDS 2, the sign-off run 15,
own checks and hand-off set 9. The whole ``make signoff`` took 86 minutes,
and the release run another 16.

Not done
--------

- The hand-off set's Liberty models and timing reports were not read back by
  a chip-level flow; they were written and summarised only.
- CI was run locally only after the release run, on the commit that adds
  this record (from a clean clone, empty HOME): it passed in 479 s.
