Run 11: post-route stages on the kit's extraction
=================================================

Run 11 reruns every stage after detailed routing with two changes (commits
d1a95b2 and b0dec59): the post-route stages extract their parasitics as
sign-off does, and the clock trims leave alone a port register whose input
path has little setup slack. Routing and everything before it are run 9's
(the clean checkout of run 10 rebuilds them bit for bit). The stages were
renamed by their job in the same commit: ``5_3_route_repair`` (was
``5_3_eco``), ``5_4_clock_trim`` (``5_4_eco2``), ``5_5_electrical_1`` and
``5_6_electrical_2`` (``5_5_eco3`` and ``5_6_eco4``), with their shared
procedures in ``flow/route_procs.tcl`` and ``flow/parasitics.tcl``.

Extraction
----------

Until run 9 the flow extracted with the platform's ``rcx_patterns.rules``, one
nominal set for both corners, and with the via resistances of the platform's
``setRC.tcl``, which gives via3 0.38 ohm and via4 0.006 ohm against the kit's
3.41 and 0.38. Sign-off extracts each corner with the kit's OpenRCX rules,
maximum RC at ss and minimum RC at ff, with the kit's cut resistances.
``scripts/extraction_table.tcl`` times one database at one corner, one
corner a session, with either set. On run 9's final database:

.. list-table::
   :header-rows: 1

   * - Corner
     - Figure
     - Flow, nominal rules (before)
     - Flow, kit rules (after)
     - Sign-off, run 9
   * - ss
     - setup WNS
     - +0.240 ns
     - +0.072 ns
     - +0.072 ns
   * - ss
     - hold WNS
     - +0.334 ns
     - +0.331 ns
     - +0.331 ns
   * - ss
     - worst slew
     - 0.438 ns
     - 0.478 ns
     -
   * - tt
     - setup WNS
     - +2.995 ns
     - +3.014 ns
     - +3.014 ns
   * - tt
     - hold WNS
     - +0.093 ns
     - +0.086 ns
     - +0.086 ns
   * - tt
     - worst slew
     - 0.297 ns
     - 0.307 ns
     -
   * - ff
     - setup WNS
     - +4.083 ns
     - +4.198 ns
     - +4.198 ns
   * - ff
     - hold WNS
     - +0.059 ns
     - +0.019 ns
     - +0.019 ns
   * - ff
     - worst slew
     - 0.247 ns
     - 0.221 ns
     -

The worst slew is the highest slew at any input pin, at
``clkdelay_2117586/A`` (a delay cell of the always-on clock branch) in all
but one case; sign-off's report lists only pins over their own limit, where
the SRAM address pins lead (0.424 ns at ss). With the kit's rules the flow's
figures equal sign-off's to the picosecond, and the SPEF files are identical
to sign-off's. The nominal set read setup 168 ps and hold at ff 40 ps better
than sign-off, and slew at ss 40 ps lower. The flow judged hold on wires
heavier than sign-off's minimum-RC set, which gave the hold fixers 40 ps of
phantom margin at ff.

The post-route stages now write ``STAGE.max.spef`` and ``STAGE.min.spef`` and
read them into the slow and fast corners, and the final stage writes
``final.max.spef``, ``final.nom.spef`` and ``final.min.spef``. Since the
repair now sees sign-off's slew, the electrical repair works above 0.45 ns,
to 0.40 ns. The 50 ps under the 0.5 ns limit is left for the nets that the
last round reroutes and does not judge again.

The worst paths of run 9
------------------------

The setup path at ss, ``dec_ready`` to ``emitted_event_reg/D``, with its
clock paths expanded (sign-off's ss parasitics)::

    7.486 ^ e3_samples[4]_reg/CLK    reference pin of the port budget (late, mean arrival)
    6.700   14.186 ^ input external delay
    0.372   14.705 ^ _77515_/X (buf_4)           port buffer
    0.384   15.090 v _77516_/Y (nand3_4)         pop
    0.222   15.314 ^ _78111_/Y (nor2_4)          pop & dec_last
    ...     19.268 ^ emitted_event_reg/D         nine buffers, 3.95 ns of wire
    20.064 ^ emitted_event_reg/CLK           capture clock, early (6.731 ns after the edge)
    -0.400   clock uncertainty
     0.000   clock reconvergence pessimism
    -0.324   library setup time
     0.072   slack (MET)

Of the 6.633 ns that the 6.7 ns input budget leaves, the uncertainty takes
0.400 ns and the setup time 0.324 ns. The capture register is clocked
0.755 ns before the reference pin. The two clock paths share the tree down
to ``clkbuf_3_1_0_clk_core`` (4.87 ns late), but a port's reference pin earns
no common-path credit, so the 5% late and early derates take about 0.46 ns
on that shared part alone. The rest, 0.30 ns, is the capture register's own
latency, which the post-route repair of run 9 had shortened by taking a
delay cell out of its branch ("port register emitted_event_reg is +0.161 ns
from its clock's mean: clkdelay_19017755 taken out"). The register was inside
the 0.2 ns port-register limit, and the trim cost its input 0.16 ns of setup.
The data path itself is one gate deep and spends 3.95 ns on the wire from the
port buffer to the register.

The hold path at ff is ``scan_in[2]`` to ``u_regs.accepted_count[4]_reg/SCD``
(+0.019 ns). Its input budget counts from the early mean (2.501 ns at
``u_interp.sum_high[51]_reg``), the capture register is clocked 0.36 ns later
through five delay cells of the status gate's branch, and the data path is
a hold buffer and a wire buffer (0.305 ns). The flow's nominal extraction read
that path 40 ps better than sign-off, so no stage repaired it again.

The latest port registers of run 9, ``u_sample_buffer.beat_count``, sit on a
free leaf whose branch is a chain of six clkdlybuf4s50 cells. Run 9 took the
seventh, a clkdlybuf4s15, out of their branch, and they stayed at +0.190 ns.

What follows from these reports:

- the clock trims now leave a port register inside the 0.2 ns limit alone
  where the trim would leave its input less than 0.25 ns of setup slack;
- hold is judged on the minimum-RC extraction, so the stages' own checks (the
  clock trim's hold repair, and the electrical repair's below 0.03 ns) see
  sign-off's figure;
- the derate loss grows with the insertion delay that two paths do not share
  with the port's reference, which is the case for a shorter clock tree.

Run 11's figures
----------------

.. code-block:: text

    routed (kit extraction): setup wns 0.224, hold wns -0.027, slew violations 189
    port register emitted_event_reg is +0.168 ns from its clock's mean, 0.224 ns of setup slack: no delay cell taken out
    5_3_route_repair: setup wns 0.222, hold wns -0.007, slew violations 65
    5_4_clock_trim: setup wns 0.232, hold wns 0.051, slew violations 53
    round 1: pass 1: 70 nets over 0.45 ns ... resized 63 drivers, added 11 buffers (2 at SRAM pins)
    5_5_electrical_1: setup wns 0.236, hold wns 0.051, slew violations 2
    round 2: resized 6 drivers, added 2 buffers
    5_6_electrical_2: setup wns 0.221, hold wns 0.051, slew violations 0
    nets over 0.45 ns after the repair: 0

Sign-off was started on run 11's final database and stopped once run 12 had
replaced it. Every check that had finished passed: electrical, slack,
clocks, corners, parasitics, routing, gate simulation, equivalence, IR and
the rest up to 708 s. DRC and LVS did not finish, and the figures were not
read.

The own skew script failed:

.. code-block:: text

    slow skew over both clocks 0.599 ns (limit 0.600)
    slow port registers 273, worst +0.345 ns from their clock's mean (limit 0.200)
      4 outside the limit, first: {u_sample_buffer.beat_count[6]_reg/CLK +0.344} ...
    FAIL clock skew at slow

On the kit's extraction those four registers measured +0.237 ns after the
clock trim, and the clkdlybuf4s15 above their leaf, about 0.40 ns, would have
put them more than 0.15 ns early, so the trim kept it. The electrical repair
then gave their leaf driver the largest clock buffer, as in run 9. Behind
that weak delay cell the larger input moved them 0.12 ns later, to +0.36 ns
in the flow's own measure. The fix is in run 12.
