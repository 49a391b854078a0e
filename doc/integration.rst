Integration notes
=================

``kvtr_engine`` is one Viterbi engine of the tape drive controller, hardened
as a flat sky130 block with its own power grid and eight SRAM macros. The
controller places eight copies, one for each pair of tracks, and joins each to
its front end on the west, its ECC on the east, and the configuration bus,
clocks, resets and test controls on the south. This page gives what the chip
needs to place, supply, clock and time the copies, and the conditions under
which an engine decodes correctly.

Grades
------

Release 1.4 is built and signed off at 90 MHz. The same layout also serves the
75 MHz product. Both grades use one database and one set of hand-off views,
with the same outline, pins, power grid and interface, and the port budgets
are the same in nanoseconds. Only the clock periods that the chip applies
differ.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - ``cfg_clk``
     - Status
   * - 90 MHz
     - 11.111 ns
     - 22.222 ns
     - signed off in ``func`` and ``shift`` at every corner
   * - 75 MHz
     - 13.333 ns
     - 26.666 ns
     - timed in ``func`` on the 90 MHz sign-off database, not signed off on
       its own

Note that the 75 MHz grade is not signed off on its own. ``make handoff``
times the signed-off 90 MHz database a second time with the 75 MHz periods
and writes that grade's constraints and worst-path reports beside the 90 MHz
ones. Every other check of sign-off and of the project's own scripts ran on
the 90 MHz constraints and workload only.
Scan shift runs at 25 MHz in both grades, so the ``shift`` files serve both,
and so do the Liberty models, which hold only the block's own arcs.

The figures are those of release 1.4 (run 31, commit a1e74ea). Run 31 is a
clean clone of commit d1b57ca, built by ``make signoff`` from RTL to GDS. On
that database ``make signoff`` passed sign-off (SIGNOFF PASS, 29 checks) and
every own check and built the hand-off set. The clone was then brought to
commit a1e74ea, which changes only the macro derate check and the hand-off
timing reports (``flow/paths.tcl``), so the timing reports of the hand-off
set were written again and the macro derate check was run again on it.
``signoff run --release`` then passed on the project's checkout. Each
figure is given once, in a table or sentence that names its source. The
sources are sign-off's own run (``build/signoff/kvtr_engine``,
``report.json``), the hand-off set, and the commands named beside the
figures. ``python3 scripts/integration_figures.py`` prints every figure here
that a build holds, for both grades.

.. list-table::
   :header-rows: 1

   * - Grade and mode (run 31, hand-off timing reports)
     - ss setup / hold (ns)
     - tt setup / hold (ns)
     - ff setup / hold (ns)
   * - 90 MHz, ``func``
     - 0.091 / 0.354
     - 1.917 / 0.167
     - 2.640 / 0.071
   * - 75 MHz, ``func``
     - 1.769 / 0.354
     - 3.990 / 0.167
     - 4.634 / 0.071
   * - ``shift``, both grades
     - 13.682 / 0.354
     - 16.506 / 0.167
     - 17.594 / 0.071

The 90 MHz figures are the same as sign-off's own (``report.json``, run 31).
At 75 MHz the worst setup path at ss runs between the clocks, from
``scan_in[5]`` into ``u_regs.write_ready_reg`` on ``cfg_clk``
(``timing/75mhz_func_slow.rpt``).
Hold is the same as at 90 MHz, because hold checks compare the same edges in
both grades.

Hand-off set
------------

``make handoff`` writes the set into ``build/kvtr_engine/handoff/``, each
file from the final database and its three extractions. ``SHA256SUMS`` in the
same folder lists every file, 39 in run 31. The GDS is the one that
sign-off judged (the same SHA-256 as in its ``report.json``). Nothing of the
set is committed except the release run's cell listing and short excerpts of
its timing and power reports, which ``scripts/release_record.py`` writes into
``runs/``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Use
   * - ``kvtr_engine.gds``
     - routed layout with the kit's cell and macro layouts merged in
     - chip layout
   * - ``kvtr_engine.lef``
     - abstract: outline, pins and obstructions
     - placement and routing
   * - ``kvtr_engine.v``
     - routed netlist without the cells that have no signal pin (fill, taps,
       decaps); antenna diodes stay, since the SPEF names their pins
     - simulation, timing with the SPEF
   * - ``kvtr_engine.pg.v``
     - routed netlist of every instance with its supply pins, fill and taps
       included
     - layout against netlist
   * - ``kvtr_engine_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C,
       for both grades
     - chip timing
   * - ``kvtr_engine.max.spef``, ``.nom.spef``, ``.min.spef``
     - parasitics for the slow, typical and fast corners, extracted with the
       kit's OpenRCX rules at maximum, nominal and minimum RC as sign-off does
     - flat timing, power
   * - ``kvtr_engine_MODE_CORNER.sdc``
     - the 90 MHz constraints of ``func`` and ``shift`` at the slow, typical
       and fast corners, with every port delay counted from its clock port
       and that corner's mean register arrival written in
     - the block's budgets, in any timer
   * - ``kvtr_engine_75mhz_func_CORNER.sdc``
     - the same for the 75 MHz grade, ``func`` only
     - as above
   * - ``timing/MODE_CORNER.rpt``, ``timing/75mhz_func_CORNER.rpt``
     - worst setup and hold path of each path group, clock paths expanded,
       the slack between the clocks, the worst setup and hold slack and path
       into the SRAM macros' inputs, and the clock latency, for each grade,
       mode and corner
     - review
   * - ``timing/MODE_CORNER.sdc``, ``timing/75mhz_func_CORNER.sdc``
     - the same constraints as the timer holds them, every name resolved
     - flat timing without the sign-off command
   * - ``kvtr_engine_power.txt``
     - full-load and idle power at 90 MHz from the sustained workload, and
       each macro's
     - power budget
   * - ``kvtr_engine_cells.txt``
     - every cell of ``kvtr_engine.pg.v`` with its count and status against
       the restricted cell list, then the same instances by kind
     - cell-list sign-off

The flow's own constraints (``flow/sdc/func.sdc`` and ``shift.sdc``) take
their port budgets from ``at_mean_arrival``, a procedure that the sign-off
command supplies, which counts each budget from the clock pin of the register
nearest the clock's mean arrival. ``func.sdc`` takes its core period from
``KVTR_CLK_PERIOD`` (11.111 ns unless set), and ``make handoff`` sets 13.333
for the 75 MHz files. The hand-off files state the same budgets as plain
numbers. ``scripts/handoff_sdc.tcl`` measures each clock's mean arrival at
the corner, adds it to each input budget and takes it off each output budget.
At the slow corner of run 31, for example, the 5.3 ns input budget of the
sample stream becomes 5.3 + 4.751 = 10.051 ns after the ``clk`` port's edge
(``kvtr_engine_func_slow.sdc``). The script then times the written file in a
second session and compares every port's slack with the flow's constraints.
The two differ by the reference register's offset under the 5% derates (its
late arrival in setup checks and its early one in hold checks, 0.237 ns
after and 0.238 ns before the mean for ``clk`` at ss in run 31). In run 31
every port moved by exactly that offset, to within 0.0001 ns, in all nine
files, the three 75 MHz files included (``make handoff``). Each file's header
names its database, extraction, mode, corner, grade and clock periods and
gives both means. The 75 MHz files differ from the 90 MHz ones only in the periods, the
reset bounds and the test ports' budgets, which follow the period.

Every constraint file times the SRAM macros as sign-off does. Their only
timing view is typical, so their late delays and setup checks are derated by
1.98 and their early delays by 0.90. Each hold check keeps the library's
figure (early check derate 1.0), and the macro clock pins (``clk0``,
``clk1``) carry 0.11 ns of hold uncertainty in place of the clocks' 0.05 ns.
The same pins also carry the clocks' 0.4 ns of setup uncertainty, because an
uncertainty set on a pin replaces the clock's for setup and hold alike, and a
side that the pin is not given has none. Every macro hold requirement is
therefore +0.054 ns against the library's -0.056 ns, and every macro setup
requirement at least 1.98 x 0.103 + 0.4 = +0.604 ns, in both modes and in
every hand-off constraint file (``make derate`` on the hand-off set of
run 31).

Each hand-off timing report gives the worst setup and hold slack into the
325 input pins of the SRAM macros (the line ``SRAM macro inputs``). In run 31
the worst setup slack is +2.092 ns at ss in the 90 MHz ``func`` files
(+4.314 ns at 75 MHz, +30.981 ns in ``shift``), on ``addr1[7]`` of
``u_sb1.u_mem``, and the worst hold slack is +0.392 ns at ff in every mode and
grade, on ``din0[5]`` of ``u_sv1.u_mem``.

Each Liberty model is written in an OpenROAD session of its own, with only
that corner's cell library and parasitics loaded. With several corners loaded
the fast model takes the slow clock-to-output delays, which hides hold misses
at the chip. The clock ports are modelled without a driver, because the chip
times its own clock buffer into each port. ``write_timing_model`` sets the
SDC's derates and port delays aside, so the models carry no on-chip variation
and the chip applies its own to the block's arcs. The models hold only arcs at
the ports, so the paths between ``clk`` and ``cfg_clk`` inside the block are
not in them (see *Clocks*).

Outline and pins
----------------

Pins are given by their centres from the block's lower left corner, as the
abstract check prints them (``build/flow/reports/abstract_check.txt``, written
by ``make handoff``, run 31).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Centres (um)
   * - west
     - met3
     - ``smp_valid``, ``smp_ready``, ``smp_data[31:0]``, ``smp_first``, ``smp_last``
     - y 772.82 to 844.22
   * - east
     - met3
     - ``dec_valid``, ``dec_ready``, ``dec_data[31:0]``, ``dec_first``, ``dec_last``
     - y 772.82 to 844.22
   * - south
     - met2
     - ``axi_*`` (112 pins)
     - x 52.21 to 1,243.61
   * - south
     - met2
     - ``clk``, ``cfg_clk``
     - x 1,290.07 and 1,299.27
   * - south
     - met2
     - ``rst_n``, ``cfg_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 1,347.11 to 1,390.81
   * - over the core
     - met5
     - ``VPWR``, ``VGND``
     - see *Power grid*

The outline is 2,587.2 um by 1,617.0 um, the same in the LEF and the DEF
(run 31). Every pin lies inside the outline with its outer edge on it, in the
LEF, the DEF and the GDS. In the LEF of run 31 the stream pins are 0.8 um
long on met3, the south pins 0.485 um long on met2, and ``clk`` and
``cfg_clk`` 2 um long on met2. Both clock ports are ``USE CLOCK`` in the
abstract. The abstract obstructs every layer over the outline and nowhere
beyond it.

The block's cells, wells and grid stay 9.9 um inside the outline (GDS
extents in the abstract check, run 31). Its
signal wires keep 1 um from the outline, except where a pin's own wire comes
in: the routing layers that run along each edge are obstructed in a 1 um
strip beside it, and the layers that cross it end there only at a pin. The
floorplan check holds every routed shape to this. In run 31, 225 wire shapes
lie within 1 um of the outline, every one in its own pin's approach
(``make check-final``).

A copy therefore needs no halo. The chip keeps its own shapes outside the
outline, a cell row ending at the block included, and its wires need no more
than each layer's spacing from the outline. The block's nearest wire is
1 um inside it, which covers the widest spacing of met1 to met4, except at
the pins, where the chip's wire lands on the pin and the block's own wire
meets it from inside.

``axi_araddr[1:0]``, ``axi_awaddr[1:0]``, ``axi_arprot``, ``axi_awprot``,
``axi_wdata[31:24]`` and ``axi_wstrb[3]`` are not read inside the block and
carry no load (zero capacitance and no arcs in the models of run 31).

Power grid
----------

The block's supplies are ``VPWR`` and ``VGND``. Its pins are its met5 straps,
which run east to west across the core and alternate between the two nets.
Below them, met4 straps and the met1 rails are internal. The straps below are
from the abstract check of run 31.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Width (um)
     - Pitch (um)
     - Lowest centre, y (um)
     - Extent, x (um)
   * - ``VGND``
     - 59
     - 1.60
     - 27.20
     - 24.48
     - 10.12 to 2,576.92
   * - ``VPWR``
     - 58
     - 1.60
     - 27.20
     - 38.08
     - 10.12 to 2,576.92

The chip must join every strap of both nets. sky130 has no metal above met5,
so the chip's met5 meets the straps in their own layer, either along their
length or where they end, 10.12 um inside the west edge and 10.28 um inside
the east edge. A chip grid at the same 27.2 um pitch can run straight across
each copy when the copy is placed so that its strap centres fall on the
chip's straps of the same net. Note that the abstract obstructs met5 over the
whole outline, so the chip's grid tool must be allowed to draw over the
block's supply pins.

Sign-off fed each net at every one of its met5 pin shapes at the ideal
supply, so its drop leaves out the resistance along the straps from the
points where the chip feeds them.

.. list-table::
   :header-rows: 1

   * - Rail
     - Static drop (run 31, sign-off, tt, 90 MHz)
     - Worst at
   * - ``VPWR``
     - 0.274 mV (0.0152%)
     - ``u_sv3.u_mem``
   * - ``VGND``
     - 0.332 mV (0.0184%)
     - ``clkrelay_217102``, a ``clkbuf_16`` of the clock tree at
       (1,310.08, 456.96) um

The specification allows 3% a rail, 54 mV at 1.8 V, shared between the
block and the chip because their drops add. The block takes 0.33 mV of it,
which leaves the rest to the chip's grid and to the straps themselves. At the
full-load power under *Power* each copy draws 35.7 mA at 1.8 V at 90 MHz.
The drop at 75 MHz was not computed.

Clocks
------

``clk`` and ``cfg_clk`` must come from one source, with ``cfg_clk`` divided
by two and its rising edges on every other rising edge of ``clk``. The
periods are those of the grade (11.111 and 22.222 ns at 90 MHz, 13.333 and
26.666 ns at 75 MHz). The constraints start both clocks at their ports at
time zero, with 0.4 ns of setup and 50 ps of hold uncertainty, and sign-off
assumed a ``clkbuf_8`` driving each port.

Sign-off gives the mean arrival over each clock's registers, measured with
the ``clkbuf_8`` at the port. The models give the range from the port
itself, as their ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.
The clock tree does not depend on the period, so these figures serve both
grades.

.. list-table::
   :header-rows: 1

   * - Corner (run 31)
     - ``clk`` mean (ns)
     - ``clk`` model range (ns)
     - ``cfg_clk`` mean (ns)
     - ``cfg_clk`` model range (ns)
   * - ss 1.60 V 100 C
     - 4.751
     - 3.328 to 4.817
     - 4.814
     - 4.505 to 4.663
   * - tt 1.80 V 25 C
     - 2.626
     - 1.817 to 2.718
     - 2.739
     - 2.570 to 2.655
   * - ff 1.95 V -40 C
     - 1.740
     - 1.193 to 1.808
     - 1.813
     - 1.710 to 1.762

Means are from sign-off's ``clock_arrival`` figures in ``report.json``,
ranges from the rising-edge arcs of the three models. The lower end of the
``clk`` range is the SRAM clock pins, which stand on their own gates ahead of
the register tree. A mean can exceed the model's upper end (``cfg_clk`` at
every corner), because the mean includes the ``clkbuf_8`` at the port and the
model does not. The ``clk`` mean moves by 3.01 ns between ss and ff, and the
chip's tree must track that.

The chip's tree must allow for this latency. Each copy's clock pins are
sinks with the models' insertion delay, so the registers around a copy are
clocked about when its own registers are, and a copy's clock port is fed
early by that much. Without it the ports' hold arcs (next section) cannot be
met. All eight copies have the same tree, so one copy's latency serves for
every copy.

Paths between the clocks are timed inside the block and appear in no model.
The block closes with ``cfg_clk`` anywhere from 0.25 ns before to 0.25 ns
after ``clk`` at its pins, at every corner, in both modes and in both grades,
because the constraints give those paths 0.25 ns of uncertainty on top of
each clock's own. The slack that they keep beyond that is in the timing
reports of the hand-off set (``make handoff``, run 31).

.. list-table::
   :header-rows: 1

   * - Grade and mode (run 31)
     - Corner
     - ``clk`` to ``cfg_clk`` setup / hold (ns)
     - ``cfg_clk`` to ``clk`` setup / hold (ns)
   * - 90 MHz, ``func``
     - ss
     - 0.658 / 1.135
     - 2.417 / 1.130
   * - 90 MHz, ``func``
     - tt
     - 2.879 / 0.342
     - 3.577 / 0.456
   * - 90 MHz, ``func``
     - ff
     - 3.615 / 0.106
     - 4.031 / 0.187
   * - 75 MHz, ``func``
     - ss
     - 1.769 / 1.135
     - 3.528 / 1.130
   * - 75 MHz, ``func``
     - tt
     - 3.990 / 0.342
     - 4.688 / 0.456
   * - 75 MHz, ``func``
     - ff
     - 4.726 / 0.106
     - 5.142 / 0.187
   * - ``shift``, both grades
     - ss, tt, ff
     - hold as in ``func``, setup at least 15.103
     - hold as in ``func``, setup at least 16.862

A ``cfg_clk`` port that rises after ``clk`` takes its lag from the hold of the
paths into ``cfg_clk``, and one that rises first takes its lead from the hold
of the paths into ``clk``. The hold slack is the same in both grades, because
the checks compare the same edges. Release 1.4 therefore supports ``cfg_clk``
at each copy's pins up to 0.356 ns after and 0.437 ns before ``clk`` (0.25 ns
plus the hold slack at ff in run 31), in both grades, each clock's own 50 ps
of uncertainty kept. The chip divides ``cfg_clk`` through a flip-flop and its
own tree, and must keep the two trees within that window at every corner.

Port timing
-----------

The block's constraints give each interface a budget outside the block, in
both directions, and the budgets are the same in both grades. Budgets count
from the mean clock arrival at the block's own registers, so a chip register
clocked as those registers are has the whole budget for its clock-to-output
and wire, or for its wire and setup. The loads and drivers below are those
that sign-off assumed at the ports.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside the block, ``func``
     - Load on each output
     - Driver on each input
   * - sample stream (``smp_*``)
     - ``clk``
     - 5.3 ns
     - 10 fF
     - ``buf_4``
   * - decision stream (``dec_*``)
     - ``clk``
     - 6.7 ns
     - 20 fF
     - ``buf_4``
   * - AXI4-Lite (``axi_*``)
     - ``cfg_clk``
     - 12.0 ns
     - 10 fF
     - ``buf_4``
   * - test (``scan_*``, ``test_mode``)
     - ``clk``
     - half the ``clk`` period (5.556 ns at 90 MHz, 6.667 ns at 75 MHz)
     - 10 fF
     - ``buf_4``
   * - every port, ``shift``
     - both at 40 ns
     - 20.0 ns
     - as in ``func``
     - as in ``func``

Minimum input and output delays are zero throughout. ``rst_n`` and
``cfg_rst_n`` count from their clock port's edge and are bounded inside the
block to one cycle of their own clock (see *Resets*). Every output is driven
by a ``buf_4``. ``smp_ready`` and ``dec_valid`` leave the block from
flip-flops of their own, placed beside their pins and clocked by the free
core clock ahead of the root clock gate.

What the chip's timing sees is in the models, which serve both grades. The
table below collects their arcs by interface, relative to the clock pin's
rising edge, at 10 fF on each output and 20 fF on the decision outputs.
"Latest" is the negated worst setup arc, so an input may change up to that
long after the edge that captures it. "Hold" is the time after the edge until
which an input must stay.

.. list-table::
   :header-rows: 1

   * - Ports (run 31 models)
     - ss latest / hold (ns)
     - ff latest / hold (ns)
     - ss clock to output, max (ns)
     - ff clock to output, min (ns)
   * - ``smp_valid``, ``smp_data``, ``smp_first``, ``smp_last``
     - -0.080 / 3.082
     - 0.130 / 1.191
     -
     -
   * - ``smp_ready``
     -
     -
     - 5.899
     - 2.154
   * - ``dec_ready``
     - 1.250 / 3.162
     - 0.527 / 1.195
     -
     -
   * - ``dec_valid``, ``dec_data``, ``dec_first``, ``dec_last``
     -
     -
     - 6.574
     - 1.979
   * - AXI4-Lite inputs
     - -0.647 / 3.549
     - -0.022 / 1.386
     -
     -
   * - AXI4-Lite outputs
     -
     -
     - 6.598
     - 2.036
   * - ``scan_in``
     - 0.916 / 3.417
     - 0.602 / 1.336
     -
     -
   * - ``scan_out``
     -
     -
     - 7.214
     - 2.246
   * - ``rst_n``, ``cfg_rst_n``
     - 3.765 / none
     - 1.481 / none
     -
     -

Clock-to-output figures are interpolated at the load named above, over both
output edges. A negative "latest" means that the input must arrive that long
before the clock pin rises. The hold arcs are long because they carry the
insertion delay. For example, at ss ``smp_data`` must stay until 3.082 ns
after the ``clk`` pin rises. A front end clocked 4.751 ns after that pin, as
*Clocks* asks, changes its outputs well after that. The resets have a setup
arc to their synchronizers and no hold arc, since the constraints check no
hold on them. ``scan_en`` and ``test_mode`` have no arc to a clock
in the models, because ``func`` holds them by case analysis.

The largest input capacitances in the slow model of run 31 are 55.1 fF on
``cfg_clk``, 52.1 fF on ``clk``, 48.5 fF on ``axi_araddr[3]``, 43.1 fF on
``axi_araddr[4]``, 37.9 fF on ``test_mode``, 35.5 fF on ``scan_en``,
33.4 fF on ``axi_wdata[15]``, 30.1 fF on ``scan_in[7]``, 26.7 fF on
``axi_wdata[5]``, 23.2 fF on ``axi_wdata[14]``, 22.1 fF on ``axi_wdata[9]``
and 20.5 fF on ``axi_wdata[4]``. Every other input is below 20 fF.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and may be asserted
together or alone. Each passes a two-stage synchronizer on its own clock, so
it must stay low for a number of cycles of that clock while the clock runs.
The minimum lengths are those of the interface document (*Resets*):

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - At 90 MHz
     - At 75 MHz
   * - ``rst_n``
     - 4 ``clk`` cycles
     - 44.4 ns
     - 53.3 ns
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - 88.9 ns
     - 106.7 ns

The first transfer after a reset can take place at the fourth edge of the
reset's own clock after it rises. ``smp_ready`` and ``dec_valid`` are low from
the third edge after the reset falls and change on the same edges as the
handshake register inside, since their own flip-flops run on the free core
clock. In ``test_mode`` the synchronizers are bypassed, and the interface
document (*Resets*) gives the edges on which each reset then acts.

Configuration and streams
-------------------------

After ``cfg_rst_n`` rises, software writes ``RATIO``, ``START``, ``LEVELS``
and ``SHIFT`` in any order and then writes 1 to ``COMMIT``. A sector takes the
committed settings when its first beat is accepted. To change the format under
traffic, software stages the new values and commits once, and sectors already
started keep their settings.

The engine never loses a complete sector. Beats before the first
``smp_first`` after a core reset, and sectors cut by a second ``smp_first``,
are discarded and counted in ``STATUS``. Sector numbering between the front
end and the ECC should therefore be checked with ``COUNT``.

Test
----

``scan_en`` and ``test_mode`` must be held low in functional use. The block
holds eight scan chains, chain n running from ``scan_in[n]`` to
``scan_out[n]``. Chains 0 and 1 hold 241 flip-flops and chains 2 to 7 hold
240, 1,922 in all (``build/flow/reports/scan_chains.txt`` and
``make check-final``, run 31).

To shift, the tester holds ``test_mode`` and ``scan_en`` high and both resets
high, and drives one clock of 25 MHz or slower into ``clk`` and ``cfg_clk``
in phase. 241 clocks load or unload every chain. Some chains pass from
``cfg_clk`` to ``clk`` flip-flops without lock-up latches, so the window
between the two ports under *Clocks* holds in shift too. Capture cycles, in which the tester may pulse a reset, are not a
sign-off mode of the block.

Power
-----

Power is measured at tt 1.80 V 25 C with the activity of the testbench's
sustained workload run on the routed netlist. Full load is the window of
back-to-back sectors, idle the 2,000 cycles after it with both clocks running
and no traffic. The macros' power rests on their typical-only Liberty, so
every figure that includes a macro is an estimate. Power was measured at
90 MHz only. The 75 MHz grade has no power run of its own, so no power figure
is given for it.

.. list-table::
   :header-rows: 1

   * - Figure (run 31, 90 MHz)
     - One copy
     - Source
   * - full load, whole block (estimate)
     - 64.19 mW, of it 18.47 mW in the macros
     - sign-off
   * - full load, standard cells
     - 44.90 mW
     - ``make power``
   * - idle, standard cells
     - 1.914 mW, 4.26% of full load (limit 15%)
     - ``make power``
   * - idle, whole block (estimate)
     - 1.990 mW
     - ``make power``
   * - clock network, full load / idle
     - 10.979 / 1.794 mW
     - ``make power``
   * - clock network, always-on part (no gate above it), full load / idle
     - 1.939 / 1.791 mW
     - ``make power``

.. list-table::
   :header-rows: 1

   * - Macro (estimate, run 31, 90 MHz)
     - Full load (mW)
     - Idle (mW)
   * - ``u_sv0.u_mem`` to ``u_sv4.u_mem``
     - 3.191 each
     - 0.0095 each
   * - ``u_sb0.u_mem``
     - 0.981
     - 0.0095
   * - ``u_sb1.u_mem``
     - 1.020
     - 0.0095
   * - ``u_ro.u_mem``
     - 0.434
     - 0.0095

``make power`` runs on the final netlist (``final.v``) with its nominal
extraction (``final.nom.spef``), and its report is ``kvtr_engine_power.txt``
in the hand-off set. The specification allows 4 mW a macro. The clock network
is the timer's clock group: the tree's buffers, delay cells and clock gates
with the switching of every clock net, register clock pins included. The
registers' own internal clock power stays with the sequential cells. Eight
copies draw about 513 mW at full load and 15.9 mW in idle at 90 MHz. When
all eight idle, the root clock gates close, and the always-on branch with the
root gate's copies, the configuration interface and leakage draw power.

Conditions of use
-----------------

The engine is specified for ratios R from 1.0 to 1.2 samples per symbol and
for sectors of at least the minimum length of the specification. Within that,
it decodes correctly only while the true start of a sector lies close enough
to the programmed start (``START``, in steps of 1/6 sample). Further off, the
true path sits at the edge of the phase window until the window has moved,
and a path one sample away fits as well, so the sector comes out one symbol
late (or early, on the negative side) throughout. Near the negative ends of
the tolerated ranges below, an occasional sector already comes out a symbol
early, over the whole sector or over its later part.

The reference model measures the tolerated range. It decodes sectors from
the model's channel with 1 LSB of noise, five seeds at each of three START
values (``START.EXTRA`` 0, 13 and 31), for every start error in sixteenths of
a sample, and a step passes when every sector decodes to the sent bits:

.. code-block:: text

   python3 model/gen_cases.py --start-error --rate 1.0
   python3 model/gen_cases.py --start-error --rate 1.1
   python3 model/gen_cases.py --start-error --rate 1.2

The ranges below are the model's at P = 6, the built configuration, from 15
sectors a step (seeds 900 to 904 at each START value). They do not depend on
the layout or the grade, but they do depend on P. They were measured for
release 1.1 and were not run again for later releases, whose model is
unchanged.

.. list-table::
   :header-rows: 1

   * - R
     - Tolerated start error (sample)
     - First failing steps
   * - 1.0
     - -6/16 to +6/16
     - -7/16 (3 of 15 sectors), +7/16 (13 of 15)
   * - 1.1
     - -8/16 to +5/16
     - -9/16 (1 of 15), +6/16 (5 of 15)
   * - 1.2
     - -9/16 to +5/16
     - -10/16 (1 of 15), +6/16 (2 of 15)

At P = 8, a configuration that the specification accepts, the negative ends
are one step narrower: -5/16 at R = 1.0, -7/16 at R = 1.1 and -8/16 at
R = 1.2. The steps beyond them, -6/16, -8/16 and -9/16, lose 9, 19 and 32 of
600 sectors (seeds 905 to 1104), of which 2, 3 and 6 come out a whole symbol
off.

The ranges are those in which 15 sectors decode, not ranges in which every
sector does. We built 3,000 sectors a step in the same way (seeds 905 to
1904) at each end. The ends lose up to about one sector in a hundred, and
most of those have a few bits wrong. Some, however, come out a whole symbol
early, with over 200 of the 512 bits wrong, which no code sized for a few
bit errors corrects:

.. list-table::
   :header-rows: 1

   * - P
     - R
     - Start error (sample)
     - Sectors with bit errors (of 3,000)
     - Sectors with more than 16 bits wrong
   * - 6
     - 1.0
     - -6/16
     - 2
     - 1, 46 bits (``START.EXTRA`` 13, seed 1684)
   * - 6
     - 1.0
     - +6/16
     - 39
     - none (at most 8 bits)
   * - 6
     - 1.1
     - -8/16
     - 33
     - none (at most 12 bits)
   * - 6
     - 1.1
     - +5/16
     - 14
     - none (at most 8 bits)
   * - 6
     - 1.2
     - -9/16
     - 15
     - 1, a symbol early, 235 bits (``START.EXTRA`` 0, seed 1578)
   * - 6
     - 1.2
     - +5/16
     - 2
     - none (at most 5 bits)
   * - 8
     - 1.0
     - -5/16
     - 4
     - 1, a symbol early, 232 bits (``START.EXTRA`` 13, seed 1195)
   * - 8
     - 1.0
     - +6/16
     - 5
     - none (at most 4 bits)
   * - 8
     - 1.1
     - -7/16
     - 19
     - 1, a symbol early, 257 bits (``START.EXTRA`` 13, seed 1237)
   * - 8
     - 1.1
     - +5/16
     - 0
     - none
   * - 8
     - 1.2
     - -8/16
     - 12
     - 2, a symbol early, 219 and 236 bits (``START.EXTRA`` 0, seeds 1268
       and 1578)
   * - 8
     - 1.2
     - +5/16
     - 0
     - none

One step inside each end that lost a sector with more than 16 bits wrong
(P = 6: -5/16 at R = 1.0 and -8/16 at R = 1.2; P = 8: -4/16, -6/16 and
-7/16), no sector of 3,000 had more than one bit wrong. Even inside the
ranges about one sector in several hundred has a bit error.

The front end must therefore place each sector's true start between 6/16
sample before and 5/16 sample after the programmed START over the whole
ratio range at P = 6, or within 6/16 either way at R = 1.0. At P = 8 it must
keep the true start within 5/16 sample either way. Where a sector a symbol
off, or with tens of bits wrong, must not occur, those negative ends move
one step inward: at P = 6 the true start must then lie within 5/16 sample
either way (5/16 before to 6/16 after at R = 1.0), and at P = 8 between
4/16 before and 5/16 after. Rounding to the 1/P sample steps of START alone
can take up to 1/(2P) sample of that. Noisier signals were not swept.

The programmed ratio may also be off. A ratio error e means that the tape's
true rate is R (1 + e). On the model's own channel (1 LSB of noise, the true
start at START, ``START.EXTRA`` 0, 13 and 31) the model loses no sector over
these ranges at P = 6 or P = 8, with 15 sectors a step (seeds 900 to 904) in
steps of 0.25%:

.. list-table::
   :header-rows: 1

   * - R
     - Tolerated ratio error, P = 6 and 8
     - Lost at -1%, P = 6
     - Lost at -1%, P = 8
   * - 1.0
     - -0.5% to +0.5%
     - 11 of 15 sectors
     - 3 of 15
   * - 1.1
     - -0.5% to +0.5%
     - 6 of 15
     - 2 of 15
   * - 1.2
     - -0.5% to +0.5%
     - 3 of 15
     - none

The true rate must itself lie within 1.0 to 1.2, so at R = 1.0 only positive
errors, and at R = 1.2 only negative ones, are within the specification.
With 3,000 sectors a step (seeds 905 to 1904) the ends of these ranges lose
as follows:

.. list-table::
   :header-rows: 1

   * - P
     - R
     - Ratio error
     - Sectors with bit errors (of 3,000)
     - Sectors with more than 16 bits wrong
   * - 6
     - 1.0
     - +0.5%
     - 1
     - none (1 bit)
   * - 6
     - 1.1
     - -0.5%
     - 47
     - 8, a symbol early over the later part of the sector, 79 to 169
       bits (for example ``START.EXTRA`` 13, seed 1277: 169 bits)
   * - 6
     - 1.1
     - +0.5%
     - 0
     - none
   * - 6
     - 1.2
     - -0.5%
     - 10
     - 1, 19 bits (``START.EXTRA`` 31, seed 1778)
   * - 8
     - 1.0
     - +0.5%
     - 0
     - none
   * - 8
     - 1.1
     - -0.5%
     - 8
     - 2, 17 bits (``START.EXTRA`` 13, seed 1547) and 169 bits a symbol
       early (``START.EXTRA`` 0, seed 1789)
   * - 8
     - 1.1
     - +0.5%
     - 0
     - none
   * - 8
     - 1.2
     - -0.5%
     - 0
     - none

At -0.5% and R = 1.1 about one sector in 400 thus comes out a symbol early at
P = 6. At -0.25%, for R = 1.1 and 1.2 at both P, no sector of 3,000 had more
than one bit wrong, so where such a loss must not occur the front end must
hold the ratio error within -0.25% to +0.5%. With no ratio error at R = 1.0,
1 of 600 sectors (seeds 905 to 1104) has a bit error.

The tolerance depends on the pulse. With a raised-cosine roll-off of 0.5 in
place of the channel's 0.25, R = 1.0 loses 3, 2 and 9 of 102 sectors at
-0.05%, -0.1% and -0.25%, where the true rate is under one sample a symbol,
and none at 0 or above. With that pulse R = 1.1 and 1.2 lose none from -0.25%
to +0.25%. Start and ratio errors together, and other pulses, were not swept.

The model has no command for the ratio sweep or for the runs of 600 and
3,000 sectors. These figures are the model's, from runs whose script is not
in the repository, and the seeds of the roll-off runs are not in it either.
Runs of 102 sectors depend on the seed.

Changes from release 1.3
------------------------

A chip that placed release 1.3 can place release 1.4 in the same spot. The
outline, pins, power grid, macros, interface and RTL are unchanged, so the
chip's connections and its software stay as they are. Release 1.4 is a new
layout, though, because placement is timing-driven and every stage of the
flow read the new constraints. Every file of its hand-off set (GDS, LEF, both
netlists, SPEF, Liberty models, constraints and reports) replaces release
1.3's. Files of the two releases must not be mixed, because the netlists,
parasitics and models describe different layouts.

Release 1.3's constraint files, and its sign-off, timed every setup check at
a macro input without the 0.4 ns of setup uncertainty. Their macro clock pins
carried the 0.11 ns of hold uncertainty alone, so a macro setup requirement
there could be as small as 1.98 x 0.103 = +0.204 ns. Release 1.4's files
give the same pins the 0.4 ns as well, as *Hand-off set* describes, and every
macro setup requirement is at least +0.604 ns. A chip that times the block flat with its own
constraints should take the macro settings from the new files.

Run 30's layout meets the macro setup checks with the 0.4 ns too, with a
worst slack of +2.410 ns at ss in ``func`` at 90 MHz (``flow/paths.tcl`` on
run 30's database with release 1.4's constraints). Release 1.3 is
nevertheless no longer signed off, because its constraint files fail the
macro derate check. Release 1.2 is not signed off either, since its netlist has clock
buffers of drive 16 on data nets and its early check derate of 1.10 eased
every macro hold check.

The figures below are those that a chip's timing and power budgets most
often use. The rest of these notes give release 1.4's only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 30)
     - Release 1.4 (run 31)
   * - 90 MHz ``func`` setup, ss / tt / ff (ns)
     - 0.162 / 2.014 / 2.720
     - 0.091 / 1.917 / 2.640
   * - 90 MHz ``func`` hold, ss / tt / ff (ns)
     - 0.427 / 0.173 / 0.081
     - 0.354 / 0.167 / 0.071
   * - 75 MHz ``func`` setup at ss (ns)
     - 1.824
     - 1.769
   * - ``clk`` mean arrival, ss / ff (ns)
     - 4.897 / 1.796
     - 4.751 / 1.740
   * - ``cfg_clk`` mean arrival, ss / ff (ns)
     - 4.874 / 1.834
     - 4.814 / 1.813
   * - hold between the clocks at ff, into ``cfg_clk`` / into ``clk`` (ns)
     - 0.111 / 0.142
     - 0.106 / 0.187
   * - ``cfg_clk`` window at the pins, after / before ``clk`` (ns)
     - 0.361 / 0.392
     - 0.356 / 0.437
   * - sample inputs, ss latest / hold (ns)
     - 0.153 / 3.533
     - -0.080 / 3.082
   * - ``dec_ready``, ss latest / hold (ns)
     - 1.521 / 3.381
     - 1.250 / 3.162
   * - AXI4-Lite inputs, ss latest / hold (ns)
     - -0.543 / 3.591
     - -0.647 / 3.549
   * - ``smp_ready`` clock to output, ss max / ff min (ns)
     - 5.941 / 2.169
     - 5.899 / 2.154
   * - decision outputs clock to output, ss max / ff min (ns)
     - 6.733 / 2.051
     - 6.574 / 1.979
   * - AXI4-Lite outputs clock to output, ss max / ff min (ns)
     - 6.833 / 2.024
     - 6.598 / 2.036
   * - full load, whole block (estimate)
     - 64.60 mW
     - 64.19 mW
   * - idle, standard cells
     - 1.962 mW (4.33%)
     - 1.914 mW (4.26%)
   * - static drop, worst rail
     - 0.413 mV (``VGND``)
     - 0.332 mV (``VGND``)

Changes from release 1.1
------------------------

The changes from release 1.1 came with release 1.2, and later releases keep
them. The outline, pins, power grid, macros and interface are those of
release 1.1 (abstract check of run 29 against that of run 22, and of run 31
against that of run 30), so a chip that placed release 1.1 can place release
1.4 in the same spot. What changed for the chip is the 90 MHz grade with its
clock periods, hand-off constraints and reports for both grades, a new clock
tree, and the handshake outputs.
``smp_ready`` and ``dec_valid`` now leave from flip-flops of their own beside
their pins on the free core clock, so their clock-to-output arcs are much
shorter, while their edges after a reset are as before. The figures of
release 1.1 below are given only for comparison and must not be used for
release 1.4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 22, built at 75 MHz)
     - Release 1.4 (run 31, built at 90 MHz)
   * - ``clk`` mean arrival at ss
     - 4.521 ns
     - 4.751 ns
   * - ``cfg_clk`` window at the pins, after / before ``clk``
     - 0.328 / 0.355 ns
     - 0.356 / 0.437 ns
   * - ``smp_ready`` clock to output, ss max
     - 9.920 ns
     - 5.899 ns
   * - decision outputs clock to output, ss max
     - 9.595 ns
     - 6.574 ns
   * - full load, whole block (estimate)
     - 54.05 mW at 75 MHz
     - 64.19 mW at 90 MHz
   * - idle, standard cells
     - 1.528 mW at 75 MHz
     - 1.914 mW at 90 MHz
   * - scan chains
     - 239 and 240 flip-flops a chain
     - 240 and 241 flip-flops a chain

Renewing the figures
--------------------

``python3 scripts/integration_figures.py`` prints the figures of these notes
from a build that has been through ``make signoff``, for both grades, and
stops with an error where a file, a report section or a figure is missing,
or where a timing report's clock period is not its grade's. The table names
where each comes from.

.. list-table::
   :header-rows: 1

   * - Figures
     - Source
   * - pins, outline, met5 straps, pins off the outline
     - ``build/flow/reports/abstract_check.txt``, written by ``make handoff``
   * - worst slack, slack between the clocks and into the SRAM macro
       inputs, each grade
     - ``build/kvtr_engine/handoff/timing/*.rpt``, ``make handoff``
   * - model latency ranges, port arcs, input capacitance
     - ``kvtr_engine_slow.lib``, ``_typical.lib``, ``_fast.lib``, ``make handoff``
   * - mean clock arrival, IR drop, full-load power of the block
     - ``report.json`` of the sign-off run
   * - standard-cell, idle and macro power
     - ``kvtr_engine_power.txt``, ``make power``
   * - scan chain lengths
     - ``build/flow/reports/scan_chains.txt``, ``make place``
   * - wire shapes near the outline
     - ``make check-final``, printed only
   * - port offsets of the hand-off constraints
     - ``make handoff``, printed only
   * - macro setup and hold requirements of the hand-off constraints
     - ``make derate``, printed only
   * - tolerated start error
     - ``python3 model/gen_cases.py --start-error --rate R``
   * - tolerated ratio error
     - model runs that are not in the repository (*Conditions of use*)
