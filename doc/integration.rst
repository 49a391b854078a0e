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

Release 1.2 is built and signed off at 90 MHz. The same layout also serves the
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
ones. The other sign-off checks (layout, electrical, power, simulation) were
run at 90 MHz only. Scan shift runs at 25 MHz in both grades, so the
``shift`` files serve both, and so do the Liberty models, which hold only the
block's own arcs.

The release 1.2 figures are not yet in these notes, because its release run
has not finished. The figures below are release 1.1's, from run 22 (commit
2a2dbc1, a clean checkout built and signed off at 75 MHz), and each table
says so. They show what each figure looks like, but they are not release
1.2's and must not be used for it. Release 1.2 keeps release 1.1's outline,
pins, power grid and macros, and its clock tree and port registers are new
(see *Changes from release 1.1*).

Each figure is given once, in a table that names its source. The sources are
sign-off's own run (``build/signoff/kvtr_engine``, ``report.json``), the
hand-off set, and the commands named beside the figures.
``python3 scripts/integration_figures.py`` prints every figure here that a
build holds, for both grades.

Hand-off set
------------

``make handoff`` writes the set into ``build/kvtr_engine/handoff/``, each
file from the final database and its three extractions. ``SHA256SUMS`` in the
same folder lists every file. The GDS is the one that sign-off judged (the
same SHA-256 as in its ``report.json``). Nothing of the set is committed except
the release run's cell listing and short excerpts of its timing and power
reports, which ``scripts/release_record.py`` writes into ``runs/``.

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
       the slack between the clocks, and the clock latency, for each grade,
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
At the slow corner of run 22, for example, the 5.3 ns input budget of the
sample stream became 5.3 + 4.521 = 9.821 ns after the ``clk`` port's edge.
The script then times the written file in a second session and compares
every port's slack with the flow's constraints. The two differ by the
reference register's offset under the 5% derates (its late arrival in setup
checks and its early one in hold checks, about 5% either side of the mean).
In run 22 every port moved by exactly that offset, to within 0.0001 ns, in
all six files. Each file's header names its database, extraction, mode,
corner and clock periods and gives both means.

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
by ``make handoff``). The figures below are release 1.1's (run 22).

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

The outline was 2,587.2 um by 1,617.0 um in run 22, the same in the LEF and
the DEF. Every pin lies inside the outline with its outer edge on it, in the
LEF, the DEF and the GDS. The stream pins are 0.8 um long on met3, the south
pins 0.485 um long on met2, and ``clk`` and ``cfg_clk`` 2 um long on met2.
Both clock ports are ``USE CLOCK`` in the abstract. The abstract obstructs
every layer over the outline and nowhere beyond it.

The block's cells, wells and grid stay 9.9 um inside the outline. Its
signal wires keep 1 um from the outline, except where a pin's own wire comes
in: the routing layers that run along each edge are obstructed in a 1 um
strip beside it, and the layers that cross it end there only at a pin. The
floorplan check holds every routed shape to this. In run 22, 223 wire shapes
lay within 1 um of the outline, every one on a pin's own net within 2 um of
that pin along the edge (``make check-final``).

A copy therefore needs no halo. The chip keeps its own shapes outside the
outline, a cell row ending at the block included, and its wires need no more
than each layer's spacing from the outline. The block's nearest wire is
1 um inside it, which covers the widest spacing of met1 to met4, except at
the pins, where the chip's wire lands on the pin and the block's own wire
meets it from inside.

``axi_araddr[1:0]``, ``axi_awaddr[1:0]``, ``axi_arprot``, ``axi_awprot``,
``axi_wdata[31:24]`` and ``axi_wstrb[3]`` are not read inside the block and
carry no load.

Power grid
----------

The block's supplies are ``VPWR`` and ``VGND``. Its pins are its met5 straps,
which run east to west across the core and alternate between the two nets.
Below them, met4 straps and the met1 rails are internal. The straps below are
release 1.1's (run 22, abstract check).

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
     - Static drop (release 1.1, run 22, sign-off, tt, 75 MHz)
     - Worst at
   * - ``VPWR``
     - 0.229 mV (0.0127%)
     - ``u_sv3.u_mem``
   * - ``VGND``
     - 0.234 mV (0.013%)
     - ``clkreach_217519``

The specification allows 3% a rail, 54 mV at 1.8 V, shared between the
block and the chip because their drops add. Release 1.1 took 0.23 mV of it,
which left the rest to the chip's grid and to the straps themselves. At the
full-load power of run 22 each copy drew 30.0 mA at 1.8 V.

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

   * - Corner (release 1.1, run 22)
     - ``clk`` mean (ns)
     - ``clk`` model range (ns)
     - ``cfg_clk`` mean (ns)
     - ``cfg_clk`` model range (ns)
   * - ss 1.60 V 100 C
     - 4.521
     - 2.720 to 4.611
     - 4.613
     - 4.322 to 4.477
   * - tt 1.80 V 25 C
     - 2.503
     - 1.481 to 2.636
     - 2.632
     - 2.476 to 2.552
   * - ff 1.95 V -40 C
     - 1.660
     - 0.974 to 1.747
     - 1.738
     - 1.643 to 1.694

Means are from sign-off's ``clock_arrival`` figures, ranges from the
rising-edge arcs of the three models. The lower end of the ``clk`` range is
the SRAM clock pins, which stand on their own gates ahead of the register
tree. A mean can exceed the model's upper end (``cfg_clk``), because the mean
includes the ``clkbuf_8`` at the port and the model does not.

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
reports of the hand-off set (``make handoff``). Run 22 was built at 75 MHz,
and the 90 MHz grade had no timing reports of its own then.

.. list-table::
   :header-rows: 1

   * - Grade and mode (release 1.1, run 22)
     - Corner
     - ``clk`` to ``cfg_clk`` setup / hold (ns)
     - ``cfg_clk`` to ``clk`` setup / hold (ns)
   * - 75 MHz, ``func``
     - ss
     - 2.082 / 1.049
     - 3.787 / 0.974
   * - 75 MHz, ``func``
     - tt
     - 4.153 / 0.327
     - 4.762 / 0.365
   * - 75 MHz, ``func``
     - ff
     - 4.822 / 0.078
     - 5.212 / 0.105
   * - ``shift``
     - ss, tt, ff
     - hold as in ``func``, setup over 15 ns
     - hold as in ``func``, setup over 17 ns

A ``cfg_clk`` port that rises after ``clk`` takes its lag from the hold of the
paths into ``cfg_clk``, and one that rises first takes its lead from the hold
of the paths into ``clk``. The hold checks are the same in both grades,
because they compare the same edges. Run 22 supported ``cfg_clk`` at each
copy's pins up to 0.328 ns after and 0.355 ns before ``clk`` (0.25 ns plus
the hold slack at ff), each clock's own 50 ps of uncertainty kept. The chip
divides ``cfg_clk`` through a flip-flop and its own tree, and must keep the
two trees within that window at every corner.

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

   * - Ports (release 1.1, run 22)
     - ss latest / hold (ns)
     - ff latest / hold (ns)
     - ss clock to output, max (ns)
     - ff clock to output, min (ns)
   * - ``smp_valid``, ``smp_data``, ``smp_first``, ``smp_last``
     - -1.007 / 2.755
     - -0.191 / 1.083
     -
     -
   * - ``smp_ready``
     -
     -
     - 9.920
     - 3.442
   * - ``dec_ready``
     - -0.173 / 2.812
     - 0.098 / 1.114
     -
     -
   * - ``dec_valid``, ``dec_data``, ``dec_first``, ``dec_last``
     -
     -
     - 9.595
     - 2.007
   * - AXI4-Lite inputs
     - -1.256 / 3.362
     - -0.214 / 1.324
     -
     -
   * - AXI4-Lite outputs
     -
     -
     - 6.561
     - 1.928
   * - ``scan_in``
     - 0.932 / 3.139
     - 0.600 / 1.231
     -
     -
   * - ``scan_out``
     -
     -
     - 6.898
     - 2.097

Clock-to-output figures are interpolated at the load named above, over both
output edges. A negative "latest" means that the input must arrive that long
before the clock pin rises. The hold arcs are long because they carry the
insertion delay. For example, in run 22 at ss ``smp_data`` had to stay until
2.755 ns after the ``clk`` pin rose, and a front end clocked 4.521 ns after
that pin, as *Clocks* asks, changed its outputs well after that.

The largest input capacitances in run 22's slow model were 90.3 fF on
``axi_araddr[3]``, 71.8 fF on ``cfg_clk``, 68.7 fF on ``axi_araddr[2]``,
60.8 fF on ``clk``, 33.3 fF on ``scan_en``, 32.3 fF on ``axi_wdata[5]`` and
31.4 fF on ``test_mode``. Every other input was at most 26.7 fF.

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
clock. In ``test_mode`` the synchronizers are bypassed and the resets act
directly.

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
``scan_out[n]``. In release 1.1 chains 0 and 1 held 240 flip-flops and chains
2 to 7 held 239 (``build/flow/reports/scan_chains.txt``, run 22). Release
1.2 has more flip-flops, so its lengths differ.

To shift, the tester holds ``test_mode`` and ``scan_en`` high and both resets
high, and drives one clock of 25 MHz or slower into ``clk`` and ``cfg_clk``
in phase. One clock for each flip-flop of the longest chain loads or unloads
every chain. Some chains pass from ``cfg_clk`` to ``clk`` flip-flops without
lock-up latches, so the window between the two ports under *Clocks* holds in
shift too. Capture cycles, in which the tester may pulse a reset, are not a
sign-off mode of the block.

Power
-----

Power is measured at tt 1.80 V 25 C with the activity of the testbench's
sustained workload run on the routed netlist. Full load is the window of
back-to-back sectors, idle the 2,000 cycles after it with both clocks running
and no traffic. The macros' power rests on their typical-only Liberty, so
every figure that includes a macro is an estimate. Release 1.2 measures power
at 90 MHz only, and the 75 MHz grade has no power run of its own. The
figures below are release 1.1's at 75 MHz.

.. list-table::
   :header-rows: 1

   * - Figure (release 1.1, run 22, 75 MHz)
     - One copy
     - Source
   * - full load, whole block (estimate)
     - 54.05 mW, of it 15.40 mW in the macros
     - sign-off
   * - full load, standard cells
     - 38.03 mW
     - ``make power``
   * - idle, standard cells
     - 1.528 mW, 4.02% of full load (limit 15%)
     - ``make power``
   * - idle, whole block (estimate)
     - 1.604 mW
     - ``make power``
   * - clock network, full load / idle
     - 8.983 / 1.431 mW
     - ``make power``

.. list-table::
   :header-rows: 1

   * - Macro (estimate, release 1.1, run 22)
     - Full load (mW)
     - Idle (mW)
   * - ``u_sv0.u_mem`` to ``u_sv4.u_mem``
     - 2.661 each
     - 0.0095 each
   * - ``u_sb0.u_mem``
     - 0.819
     - 0.0095
   * - ``u_sb1.u_mem``
     - 0.851
     - 0.0095
   * - ``u_ro.u_mem``
     - 0.364
     - 0.0095

``make power`` runs on the final netlist (``final.v``) with its nominal
extraction (``final.nom.spef``), and its report is ``kvtr_engine_power.txt``
in the hand-off set. The specification allows 4 mW a macro. The clock network
is the timer's clock group: the tree's buffers, delay cells and clock gates
with the switching of every clock net, register clock pins included. The
registers' own internal clock power stays with the sequential cells. When all
eight copies idle, the root clock gates close, and the always-on branch, the
region copies of the root gate on it, the configuration interface and leakage
draw power.

Conditions of use
-----------------

The engine is specified for ratios R from 1.0 to 1.2 samples per symbol and
for sectors of at least the minimum length of the specification. Within that,
it decodes correctly only while the true start of a sector lies close enough
to the programmed start (``START``, in steps of 1/6 sample). Further off, the
true path sits at the edge of the phase window until the window has moved,
and a path one sample away fits as well, so the sector comes out one symbol
late (or early, on the negative side) throughout.

The reference model measures the tolerated range. It decodes sectors from
the model's channel with 1 LSB of noise, five seeds at each of three START
values (``START.EXTRA`` 0, 13 and 31), for every start error in sixteenths of
a sample, and a step passes when every sector decodes to the sent bits:

.. code-block:: text

   python3 model/gen_cases.py --start-error --rate 1.0
   python3 model/gen_cases.py --start-error --rate 1.1
   python3 model/gen_cases.py --start-error --rate 1.2

The ranges below are the model's and do not depend on the build or the
grade. They were measured for release 1.1 and were not run again for release
1.2, whose model is unchanged.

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

The front end must therefore place each sector's true start between 6/16
sample before and 5/16 sample after the programmed START over the whole
ratio range, or within 6/16 either way at R = 1.0. Rounding to the 1/6 sample
steps of START alone can take up to 1/12 sample of that. Noisier signals were
not swept.

Changes from release 1.1
------------------------

A chip that placed release 1.1 can place release 1.2 in the same spot. The
outline, pins, power grid, macros and interface are unchanged. What changes
for the chip:

- the 90 MHz grade with its clock periods, and hand-off constraints and
  reports for both grades;
- the clock tree, which was built again, so the insertion delay and the
  window between the two clock ports must be taken from release 1.2's
  figures;
- ``smp_ready`` and ``dec_valid``, which now leave from flip-flops of their
  own beside their pins on the free core clock, so their clock-to-output arcs
  differ (their edges after reset are as before);
- the scan chain lengths.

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
   * - worst slack and slack between the clocks, each grade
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
   * - tolerated start error
     - ``python3 model/gen_cases.py --start-error --rate R``
