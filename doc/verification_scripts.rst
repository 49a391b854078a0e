Verification scripts
====================

The sign-off command runs the testbench, equivalence, timing and the layout
checks, but it does not trace scan chains and does not simulate with unknown
values. Two short scripts of our own cover those gaps. Each builds its own
testbench with Icarus Verilog against the kit's functional cell models, prints
one result line, writes a report to the folder given by ``--out`` and exits
non-zero on any miss. Both take the gate netlist as an argument, normally the
routed ``final.v``.

Scan shift simulation
---------------------

``scripts/scan_shift.py`` first reads the netlist and follows each chain
backwards from ``scan_out[n]``, through assigns, buffers and delay cells, from
the ``Q`` of each scan flop to the net on its ``SCD``, until it reaches
``scan_in[n]``. The trace fails when a chain reaches anything else (another
scan input, a constant, a logic cell or an undriven net), when a flop sits in
two chains or in none, when the lengths differ by more than one, or when a
scan flop's ``SCE`` does not come from ``scan_en``.

The testbench ``tb/scan_shift_tb.sv`` then holds the block in shift mode
(``scan_en`` and ``test_mode`` high, both resets high) and drives one 40 ns
tester clock into ``clk`` and ``cfg_clk``. Every chain gets its own 16-bit
pseudo-random sequence, three times as long as the longest chain, so each chain
is flushed twice. Each bit on ``scan_out[n]`` is compared with the bit sent
into ``scan_in[n]`` exactly as many cycles earlier as the trace counted flops.
A chain passes when no compared bit differs and none is unknown. The flops
start unknown, so the first bits out of each chain are not compared.

On the placed netlist, on one written from the clock-tree database and on the
routed netlists of runs 8 and 9, all eight chains pass:

.. list-table::
   :header-rows: 1

   * - Chain
     - Length
     - Bits compared
     - Mismatches
   * - 0, 1
     - 240
     - 480
     - 0
   * - 2 to 7
     - 239
     - 481
     - 0

Four-state reset simulation
---------------------------

``scripts/reset_x.py`` runs ``tb/reset_x_tb.sv`` twice, on the RTL and on the
gate netlist. The block is in functional mode with every data input at zero and
the AXI4-Lite master idle. ``clk`` runs at 13.333 ns and ``cfg_clk`` toggles on
every rising edge of ``clk`` (26.666 ns). Every register and every SRAM word
starts unknown. Both resets are low from time zero for their minimum length
(four edges of their own clock, see *Resets* in the interface document) and
rise between clock edges.

The testbench samples the control outputs at every rising and falling edge of
``clk``. These are the one-bit outputs of ``kvtr_engine`` (the script reads
the list from the RTL and fails if the testbench misses one) and the two
response codes ``axi_bresp`` and ``axi_rresp``. It checks that:

- every control output is 0 or 1 at every sample from the fourth edge after
  its reset rises, the first that can carry a transfer, for 500 ``clk`` cycles
  after the later release;
- the handshakes (``smp_ready``, ``dec_valid`` and the AXI4-Lite ready and
  valid outputs) are low from the third edge of the reset until the third
  edge after it rises;
- a read of ``ID`` (0x000), offered so that it can be taken at the fourth
  ``cfg_clk`` edge after the configuration reset rises, is taken at that edge
  and returns 0x4B56_0106 (at P = 6, set by ``--phases``) with an OKAY
  response on the next edge.

``scan_out`` is left out, because in functional mode it repeats the last flop
of each chain, which may be a data register without a reset.

The report gives the time from which each output stays known. On the placed
netlist of run 8 the handshakes are known from the third edge of their
reset's clock and the logic's outputs from the fourth, as the interface
document gives, and the routed netlists of runs 29 and 30 give the same
times. Run 28's netlist, with ``dec_valid``'s flip-flop behind the root clock
gate, gave it from 53.332 ns, which the check failed:

.. list-table::
   :header-rows: 1

   * - Output
     - Known from, RTL (ns)
     - Known from, netlist (ns)
   * - ``axi_bresp``, ``axi_rresp``
     - 6.667
     - 6.667
   * - ``smp_ready``, ``dec_valid``
     - 39.999
     - 39.999
   * - ``dec_first``, ``dec_last``
     - 53.332
     - 53.332
   * - ``axi_awready``, ``axi_wready``
     - 13.333
     - 66.665
   * - ``axi_arready``, ``axi_bvalid``, ``axi_rvalid``
     - 66.665
     - 66.665

The routed netlists of runs 8 and 9 give the same times as the placed one,
and their ID read is taken at the fourth edge.

The RTL is more optimistic than the gates where a register with an
asynchronous clear sees a clock edge while its clear is still unknown. The RTL
then takes the next-state value (zero for the write ready), while the gate
model keeps the register unknown until the clear arrives.

Models and their limits
-----------------------

The cell models are compiled with ``FUNCTIONAL`` and a unit delay of 1 ns on
every flip-flop. Gates, buffers and clock gates have no delay, so clock trees
add no skew and no hold race can appear. Hold in shift mode is
checked by static timing in the ``shift`` mode, not here.

The kit's SRAM models read their memory array before they declare it, which
Icarus rejects. Each script writes a copy of the two models under ``--out``
with the declaration moved to the top of the module and changes nothing else.
The copies are never committed.

Icarus cannot read the RTL as written, because several units assign whole
unpacked arrays. The reset script therefore elaborates the RTL files listed in
``design.json`` with yosys (``read_slang``, ``proc`` and ``flatten``, with no
optimization or mapping) and simulates the result. The clock gate and SRAM
wrappers keep their kit cells and models.

Running the scripts
-------------------

.. code-block:: text

   make scan-shift
   make reset-x
   python3 scripts/scan_shift.py --netlist build/kvtr_engine/final.v --out build/flow/scan_shift
   python3 scripts/reset_x.py --netlist build/kvtr_engine/final.v --out build/flow/reset_x

The scan shift simulation takes one to two minutes, most of it in ``vvp``, and
the reset simulation about 20 seconds for both runs.

Power
-----

The sign-off command gives one total power figure from the workload run. Two
power targets of the specification need more than that. The standard-cell
power in idle must stay at or below 15% of the power at full load, and each
SRAM macro must stay at or below 4 mW. ``scripts/power.py`` checks both on a
gate netlist, with ``scripts/power.tcl`` for the power analysis in OpenROAD.

Activity
~~~~~~~~

We take the activity from the testbench's ``workload`` run, simulated with
Verilator on the netlist. The netlist is flat and its names do not follow the
RTL hierarchy, so an RTL run cannot annotate it. ``tb/kvtr_power_top.sv``
instantiates ``kvtr_tb`` unchanged and starts a VCD at the end of the second
decoded sector, which is ahead of the full-load window. The run must end in
``BENCH PASS``, or the script fails.

The run prints three times, which bound the two windows:

.. list-table::
   :header-rows: 1

   * - Window
     - From
     - To
   * - full load
     - ``workload_start_ns``, the last beat of the third decoded sector
     - ``workload_end_ns``, the last beat of the sixteenth
   * - idle
     - ``workload_end_ns``
     - ``idle_end_ns``, 2,000 cycles later, with both clocks running and no traffic

The script cuts the VCD at these times into one file per window. Each file
starts with every value at the start of its window.

Models
~~~~~~

The cell models are written at run time from the ``function`` and ``ff``
groups of the Liberty cells that the netlist uses, with no delay. The
integrated clock gates have a model written by hand: a latch open while
``CLK`` is low on ``GATE | SCE``, and ``GCLK = CLK & latch``. Cells without a
Liberty view (taps and fill) become empty modules, which the script allows
only for instances with no connections. The SRAMs use a copy of the kit's
model. In that copy, the lines that drive X on the read data from 1 ns after
each rising clock edge until the read completes are removed, because a
two-state simulator turns that X into a toggle of every data bit on every
read. Its read messages are switched off. OpenSTA annotates activity by the
name of a cell pin, so the VCD holds the pins of every cell instance, while the
models keep their internal state out of it. The models, the VCDs and the build
stay under ``--out``.

Power analysis
~~~~~~~~~~~~~~

``power.tcl`` reads the typical Liberty (``tt_025C_1v80``, the filtered copy of
the cell list when it exists), the macros' typical Liberty, the netlist and
``flow/sdc/func.sdc`` with propagated clocks, and the SPEF when one is given.
For each window it reads the window's VCD under the engine's scope
(``kvtr_power_top/bench/dut``) and reports power. The standard-cell power is
the sum of the sequential, combinational and clock groups. Each macro's power
comes from ``report_power -instances`` on every ``sky130_sram_*`` instance.
The clock network's power is the clock group alone: the tree's buffers,
delay cells and clock gates, with the switching of every clock net and so of
the register clock pins. The registers' internal clock power is part of the
sequential group and is not split out. A report without a clock group fails.

The clock network is also given by tree level. ``power.tcl`` walks it from
the ``clk`` and ``cfg_clk`` ports through buffers, inverters, delay cells and
clock gates, and counts each cell by the clock gates above it: level 0 is the
always-on part, which keeps running in idle. Each cell's power, its output
net's switching included, comes from ``report_power -instances``, and the
levels must add up to the clock group within 2%. On release 1.1's netlist
run at 90 MHz the idle clock network draws 1.717 mW, 1.714 mW of it at level
0, on release 1.2's (run 29) 1.910 mW, 1.907 mW of it at level 0, and on
release 1.4's (run 31) 1.794 mW, 1.791 mW of it at level 0. The 2% check has
not yet been seen to fail on a bad input.

The script fails when:

- the simulation or the power run fails, or the run does not end in
  ``BENCH PASS``;
- the VCD does not cover both windows, or the run printed no window time;
- fewer than 95% of the pins are annotated from the VCD (a scope that matches
  nothing annotates none);
- a SPEF leaves more than 1% of the drivers without parasitics;
- a report is missing or has a line that it cannot read, or no macro is found;
- idle power is above 15% of full load, or a macro is above 4 mW.

Results
~~~~~~~

On the routed netlist of run 9 (``final.v`` with ``final.spef``; 326 of
52,103 driven nets carry no extracted parasitics, 0.6%) every pin is
annotated:

.. list-table::
   :header-rows: 1

   * - Standard cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - full load
     - 17.153
     - 21.574
     - 0.0002
     - 38.727
   * - idle
     - 0.723
     - 0.395
     - 0.0002
     - 1.118

Idle is 2.89% of full load, against a limit of 15%. Run 8 read 2.87% (1.111
of 38.659 mW) and run 7 2.20% (0.81 of 36.6 mW). Run 8's clock tree has more
buffers than run 7's (port repeaters and regrouped leaves), which is the
likely cause of that step; it was not measured apart. Run 9's stronger
drivers add 0.07 mW at full load. The macros read 2.661 mW at most
(``u_sv0`` to ``u_sv4``), 0.85 mW for the sample buffers and 0.36 mW for the
reorder macro, as estimates from the typical view.

The placed-netlist figures below are from an earlier pass and were not
repeated on runs 8 and 9.

On the placed netlist (``3_place.v``, without parasitics, so with pin
capacitance only) every pin is annotated and the full-load window is 6,732
cycles long:

.. list-table::
   :header-rows: 1

   * - Standard cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - full load
     - 12.359
     - 9.619
     - 0.0002
     - 21.978
   * - idle
     - 0.116
     - 0.0002
     - 0.0002
     - 0.116

Idle is 0.53% of full load, against a limit of 15%.

.. list-table::
   :header-rows: 1

   * - Macro
     - Full load (mW)
     - Idle (mW)
   * - ``u_sv0.u_mem`` to ``u_sv4.u_mem``
     - 2.661 each
     - 0.010
   * - ``u_sb0.u_mem``
     - 0.819
     - 0.010
   * - ``u_sb1.u_mem``
     - 0.851
     - 0.010
   * - ``u_ro.u_mem``
     - 0.364
     - 0.010

The highest is 2.661 mW, against a limit of 4 mW. The survivor macros lead
because their write port is clocked on every symbol of the forward pass and
their read port on every symbol of traceback. These macro figures are
estimates, since they rest on the macros' typical-only Liberty.

Limits
~~~~~~

The simulation has no delays, so glitch power is not counted. Without a SPEF
the wires carry no load, which leaves switching power low. The placed netlist
has no clock tree yet, so its idle figure leaves out the clock buffers of the
always-on branch and the configuration clock. The figures that count come
from ``final.v`` with its extracted parasitics.

Running the script
~~~~~~~~~~~~~~~~~~

.. code-block:: text

   make power
   python3 scripts/power.py --netlist build/kvtr_engine/final.v --spef build/kvtr_engine/final.nom.spef --out build/flow/power

``make power`` keeps the printed report in ``build/flow/power/power.txt``,
which the hand-off set takes. The workload runs at the core period of the
first clock in ``design.json``, the signed-off grade's, unless ``--period``
names another, and the power analysis reads ``func.sdc`` at the same period.
With ``--reuse`` the script stops when the kept simulation ran at another
period, and the hand-off set takes the report only from a run at the
signed-off period. Since the final stage writes one extraction per
corner, the target reads the nominal one (``final.nom.spef``), the same
extraction as sign-off's typical corner. The figures above are from the
single nominal ``final.spef`` that the final stage wrote before.

A run takes about ten minutes: six for the Verilator build, half a minute for
the simulation, two for cutting the VCD and one and a half for OpenROAD. With
``--reuse`` the script takes the simulation already in ``--out``, and
``--windows`` replaces the three window times.

LEF abstract
------------

``make handoff`` writes the abstract with ``write_abstract_lef`` and then
checks it with ``scripts/check_abstract.py`` against the final DEF and GDS,
with the layer map of the platform's KLayout technology. The report is
``build/flow/reports/abstract_check.txt``. The check fails when:

- the macro's name differs from the DEF's design, or its size from the DEF's
  die area;
- a pin is in one file and not the other, or differs in direction, use,
  layer or any rectangle;
- a pin rectangle of the LEF reaches beyond the outline, or a signal pin's
  rectangle stops short of it (the supply straps on met5 lie inside the
  outline and need not reach it);
- ``clk`` or ``cfg_clk`` is not ``USE CLOCK``;
- an obstruction rectangle of the LEF reaches beyond the outline;
- a GDS shape on a routing layer (those with tracks in the DEF) or on an
  obstructed layer lies outside that layer's obstructions and pins;
- the extent of the GDS top cell, flattened and with its texts, or any shape
  on any layer leaves the outline;
- a line of the LEF or of the DEF's pin section cannot be read, or a pin has
  an orientation other than N.

The chip places eight copies of the block, and nothing of a copy may stand
outside its outline, pins included. The report also lists the pins by edge
and group, the met5 straps, and any pin that reaches beyond the outline or
stops short of it, and the integration notes quote it.

Run 15's abstract, DEF and GDS fail the check. Its ``clk`` and ``cfg_clk``
pins reach 1.0 um below the south edge in all three files and are
``USE SIGNAL``, and every obstruction starts at y = -1.0 um. A copy of the
three files with both clock pins raised by 1 um (with their pin shapes and
labels in the GDS), ``USE CLOCK`` and the obstructions starting at y = 0
passes. A run takes about 2.5 seconds.

Floorplan and boundary check
----------------------------

``scripts/check_floorplan.tcl`` holds a database to the floorplan and scan
targets. ``make check-floorplan`` runs it on the placed database in CI and
``make check-final`` on the final one. It prints one line for each of
utilization, the outline's ratio, the macros, their keep-outs, spacing,
orientations and pin faces, the pin sides, the clock pins under the gap of
the bottom survivor row, the block's boundary, the scan chains and the
routing layers, and it fails when any line fails.

Two lines cover the boundary, so that the chip can abut copies of the block
without a halo. ``pin_boundary`` fails when a pin shape reaches beyond the
die, or when a signal pin does not reach the outline with its outer edge.
The supply straps on met5 only have to lie inside. ``edge_wires`` rebuilds
every shape of every routed signal net (segments, vias and patches) and
wants 1 um between each shape and the outline. The only shapes allowed in
that margin are those of a pin's own net inside the pin's approach. The
approach is the pin's box grown by 2 um either way along its edge, reaching
from the outline to 1 um inside it, or to the pin's inner end if that is
deeper. For example, the met2 pin of ``axi_bready`` spans x = 1,190.64 to
1,190.78 um on the south edge, so its approach runs from x = 1,188.64 to
1,192.78 um and from y = 0 to 1 um. The flow's keep-out strip obstructs the
layers that run along each edge and leaves them open 1 um either side of each
pin. The layers that cross the edge stay open, since a wire on them ends in
the strip only to reach a pin, and the approach gives the router 2 um of
room there for a pin's own wire. The
line gives the number of shapes within the margin, how many of them lie in
an approach, and the five closest of the rest. Routing obstructions are not
wires and are not checked. The placed database has no wires, so there the
line only notes that the pins alone were checked.

The database's Tcl interface has no iterator over wire shapes, so the script
decodes each wire itself. On run 15's final database the 344 segments and
patches that it finds within 1 um of the outline are exactly those of a
separate reading of the DEF.

Run 15's layout fails both lines, and every other line passes on it:

.. list-table::
   :header-rows: 1

   * - Database
     - ``pin_boundary``
     - ``edge_wires``
   * - run 15, placed
     - fails: ``clk`` and ``cfg_clk`` 1.000 um beyond the outline
     - wires not checked
   * - run 15, final
     - fails: the same two pins
     - fails: 428 shapes within 1 um, 386 of them in their pin's approach,
       42 shapes of 17 nets outside it
   * - placed with the current pin placement
     - passes: 323 pin shapes
     - wires not checked
   * - run 15, final, with both clock pins raised 1 um and the wires of the
       46 nets removed
     - passes
     - passes: 213 shapes within 1 um, all in their pin's approach

Every shape of run 15 that fails belongs to a port net whose wire runs along
an edge past its pin's approach. The closest is the met3 wire of ``cfg_clk``,
0.19 um above the south edge from x = 1,056.24 to 1,298.96 um. The flow's
keep-out strip now covers every such stretch. With an approach of 1 um, run
15 had 102 shapes of 46 nets outside it. A run takes about 12 seconds on the
final database, most of it spent decoding the wires, and 2 seconds on the
placed one.

Start error
-----------

``python3 model/gen_cases.py --start-error --rate R`` decodes sectors of the
reference model whose true start is off the programmed one and prints the
range of start error that decodes cleanly. With ``--require N`` it fails
unless every error up to N/16 sample either way decodes. The integration
notes give the ranges.

Release record and integration figures
--------------------------------------

Two scripts only read what a build made, and write nothing that a check
relies on. ``scripts/release_record.py`` copies the hand-off set's cell
listing into ``runs/`` under a header that names the run and commit (and the
commit of the clean checkout, with ``--cloned``, where the build was brought
to the release commit by a pull), and
writes short excerpts of the hand-off timing reports (summary lines, the
SRAM macro inputs' worst slacks among them, and the worst setup and hold
path of each mode at each corner) and of the power
report. It stops without writing when the listing does not end in a pass with
no instance outside the list, when the listing's checksum differs from the
one in the set's ``SHA256SUMS``, or when a report or one of its sections is
missing. ``scripts/integration_figures.py`` prints every figure that the
integration notes give, from the three Liberty models, the timing and power
reports, the abstract check, the scan chain report and sign-off's
``report.json``, and stops on a missing file, section or figure. Its timing
figures cover both grades, 90 MHz in both modes and 75 MHz in ``func``, and it
stops when a report's clock period is not its grade's.

Hand-off constraints
--------------------

The flow's constraints count each port delay from the clock pin of one
register, the one nearest the clock's mean arrival, which they find through
the sign-off command's own Tcl file. A chip team cannot read them without that
command, so ``scripts/handoff_sdc.tcl`` writes plain constraints for one mode
at one corner, ``kvtr_engine_MODE_CORNER.sdc`` in the hand-off set. It reads
the final database with that corner's Liberty and extraction
(``final.max.spef`` at slow, ``final.nom.spef`` at typical and
``final.min.spef`` at fast) and ``flow/sdc/MODE.sdc``, and measures each
clock's mean register arrival as sign-off does. Each port delay that counted
from a reference register becomes a delay on ``clk`` or ``cfg_clk`` from the
clock port, with the mean added to an input's budget and taken off an
output's. At the slow corner, for example, the 5.3 ns input budget of the
sample stream becomes 12.451 ns and the 6.7 ns output budget of the decision
stream becomes -0.451 ns. The header names the database, extraction, mode,
corner and clock periods and gives both means. Port lists held in variables or
filters are written out as plain port lists, and the values that the flow's
file works out (the periods, the reset bounds and the test ports' half-period
budget) are written as the numbers that the timer took from it.
``set_propagated_clock`` stands without its condition, the latencies for ideal
clocks before the tree are left out, and every other line is copied. A line of
the flow's file that the script does not know stops it before anything is
written.

The same run then checks the written file. It takes the worst setup and hold
slack at every input and output port under the flow's constraints, times the
written file in a second OpenROAD session and compares the two. The second
session is needed because OpenSTA cannot remove an input delay that has a
reference pin. The slacks are not expected to agree. For a delay with a
reference pin the timer takes the register's late arrival in setup checks and
its early arrival in hold checks, about 5% either side of its mean under the
derates, while the written file counts from the mean. The script prints both
offsets for each clock and expects every port's slack to move by exactly that
much, in the inputs' favour and against the outputs. It fails when a slack
differs from that by more than 0.010 ns, when a port has paths under one file
and none under the other, when nothing could be compared, or when the second
session cannot read the file or warns of a name that matches nothing. ``HANDOFF_SDC_CHECK`` names another file to
check in place of the one just written, which is how the bad inputs below
were tried.

On run 15's routed database all six runs pass, and every port slack moved by
its expected offset to within 0.0001 ns (356 slacks in ``func`` and 354 in
``shift``, where the resets are held by case analysis):

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival, ``clk`` (ns)
     - Mean arrival, ``cfg_clk`` (ns)
     - Reference register, ``clk``, early and late against the mean (ns)
     - Reference register, ``cfg_clk``, early and late against the mean (ns)
   * - slow
     - 7.151
     - 7.321
     - -0.357, +0.358
     - -0.364, +0.368
   * - typical
     - 4.003
     - 4.214
     - -0.200, +0.200
     - -0.211, +0.210
   * - fast
     - 2.641
     - 2.789
     - -0.132, +0.132
     - -0.139, +0.140

The hand-off files therefore give the inputs 0.13 to 0.37 ns more setup and
hold slack than sign-off, and the outputs as much less. ``make handoff`` runs
the script for both modes at each corner, and a run takes about 45 seconds.

The 75 MHz grade is not signed off on its own database. It is timed on the
90 MHz one, so ``make handoff`` runs the script a second time for ``func`` at
each corner with ``KVTR_CLK_PERIOD=13.333``, which ``func.sdc`` takes as its
core period. The script checks that ``clk`` is timed at that period and writes
``kvtr_engine_75mhz_func_CORNER.sdc``, and ``flow/paths.tcl`` writes
``timing/75mhz_func_CORNER.rpt`` in the same way. Scan shift runs at 25 MHz in
both grades, so its files serve both, and the script stops when a period is
asked of ``shift.sdc``. On release 1.1's database, which was built at 75 MHz,
the 75 MHz files agree line for line with that release's hand-off constraints,
apart from the comments. By hand, with ``DESIGN``, ``BUILD`` and ``WORK`` set
as the Makefile sets them:

.. code-block:: text

   VIEW_MODE=func VIEW_CORNER=slow openroad -no_init -no_splash -exit scripts/handoff_sdc.tcl
   KVTR_CLK_PERIOD=13.333 VIEW_MODE=func VIEW_CORNER=slow openroad -no_init -no_splash -exit scripts/handoff_sdc.tcl

Cell listing
------------

``scripts/cell_listing.py`` lists every leaf instance of a flat netlist by
cell and by kind, and fails on a cell that is excluded from the restricted
list or unknown to the filtered Liberty and the kit's LEF. ``make listing``
runs it on the placed netlist, ``make listing-final`` on the routed one, and
the hand-off set keeps the listing of the netlist with fill and taps.

The script then traces the clock nets. It starts at ``clk`` and ``cfg_clk``
and follows every net through cells of one input (buffers, inverters and
delay cells) and through the clock gates, reading pin directions and clock
pins from the filtered Liberty and the macros' Liberty (``--macro-lib``). A
clock pin of a register or macro ends the trace. The report gives the clock
pins reached against every connected clock pin, and a clock pin that is not
reached fails the listing, since the trace would then miss part of the
network. Every clock buffer, clock inverter and clock delay buffer whose output
is not on a clock net is counted by drive, and one of drive 12 or 16 fails.
Clock buffers whose input is a clock net and whose output drives nothing are
the tree builder's balancing loads and are counted apart. Clock nets that
reach a data pin are printed but do not fail.

A pass ends in the line ``PASS: 0 of N instances outside the restricted list,
no clock cell of drive 12 or 16 on a data net``, which the release record
requires.

Macro derates
-------------

``scripts/macro_derate.py`` measures the median slow-to-typical delay ratio of
the standard cells, which the macros' late derate must cover with 10% to
spare, and checks each constraint file's late cell derate on both macros
against it. With ``--macro-lib`` it reads every setup and hold value of the
macros' Liberty and works out each check as the constraint file makes it:
the value times the late (setup) or early (hold) check derate, plus the
uncertainty that applies at the macro's clock pin on that side. It reads
that uncertainty as OpenSTA and OpenROAD apply it: a pin named by any
``set_clock_uncertainty`` (patterns matched against ``u_sram.u_mem/clk0``
and ``clk1``) takes the pin's values in place of the clock's, for setup and
hold alike, and a side that no command on the pin gives has no uncertainty.
Otherwise the pin has ``clk``'s own. Commands between two clocks (``-from``,
``-to``) are left out, since only paths between the clocks take them. A
check fails where it ends up easier than the library's value with ``clk``'s
uncertainty, or where the uncertainty at the pin is less than ``clk``'s own
on that side. A ``set_clock_uncertainty`` line that the script cannot parse
fails, and so does a file that sets no setup or hold uncertainty on ``clk``.
``make derate`` runs it on both modes' constraints and, once the hand-off set
exists, on every hand-off constraint file. CI runs it beside the checks of the
placed database.

Endpoint classes
----------------

``scripts/endpoint_slacks.tcl`` writes every timing endpoint's worst setup
and hold slack, with its startpoint and both clocks, from a database and
its extraction at one mode and corner, or from placement estimates with
ideal clocks when no SPEF is named. ``scripts/endpoint_classes.py`` sorts
them into classes (ports, clock-gate enables, macro paths, crossings between
the clocks and each unit) with their count, failing count and worst path.
It stops on a line without six fields or with a slack that is not a number.
Runs 23 and 25 used them:

.. code-block:: sh

   SLACK_MODE=func SLACK_CORNER=ss_100C_1v60 SLACK_ODB=build/signoff/kvtr_engine/layout/final.odb \
     SLACK_SPEF=build/signoff/kvtr_engine/parasitics/ss_100C_1v60.spef SLACK_OUT=slacks.tsv \
     openroad -no_init -no_splash -exit scripts/endpoint_slacks.tcl
   python3 scripts/endpoint_classes.py slacks.tsv --side max

Seen to fail
------------

Each script was run once on a bad input, built in a scratch folder and never
committed, to see it fail:

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Outcome
   * - ``scan_shift.py``
     - placed netlist with the scan input of one flop in chain 3 tied low
     - fails: chain 3 reaches a constant, 120 scan flops in no chain
   * - ``scan_shift.py``
     - scan inputs swapped between a flop of chain 0 and one of chain 5
     - fails: chains 0 and 5 reach each other's scan input
   * - ``scan_shift.py``
     - test enable of the register file's read-data clock gate tied low
     - trace passes, simulation fails: 481 mismatches and 481 unknown bits on
       chain 4
   * - ``reset_x.py``
     - reset pin of one bit of the output stream's beat count tied high
     - fails: ``dec_valid`` never known
   * - ``reset_x.py``
     - first stage of the configuration reset synchronizer tied high
     - fails: AXI handshakes unknown or high in reset, ID read never taken
   * - ``power.py``
     - an idle window that covers traffic
     - fails: idle 83.36% of full load
   * - ``power.py``
     - a VCD scope that matches nothing
     - fails: 0 of 153,026 pins annotated
   * - ``power.py``
     - an output folder with no passing simulation
     - fails: the workload run on the netlist did not pass
   * - ``check_abstract.py``
     - the abstract with its height cut to the obstructions' top, 1,605.04 um
     - fails: outline differs from the DEF's die, and the GDS's boundary
       shape lies outside the outline
   * - ``check_abstract.py``
     - the abstract with ``smp_data[3]`` renamed ``smp_data[33]``
     - fails: one DEF pin missing from the LEF, one LEF pin not in the DEF
   * - ``check_abstract.py``
     - the abstract without its met4 obstruction
     - fails: 93,713 met4 shapes of the GDS outside the obstructions and pins
   * - ``check_abstract.py``
     - run 15's abstract, DEF and GDS, a real miss
     - fails: ``clk`` and ``cfg_clk`` 1.000 um beyond the outline and
       ``USE SIGNAL``, eight obstructions from y = -1.0 um, GDS extent from
       y = -1.0 um, two met2 pin shapes (69/16) outside the outline
   * - ``check_abstract.py``
     - the passing copy with the pin of ``axi_bready`` raised 0.5 um in the
       LEF and the DEF
     - fails: one signal pin shape stops 0.500 um short of the outline
   * - ``check_abstract.py``
     - the passing copy with the GDS label of ``axi_bready`` moved to
       y = -0.5 um
     - fails: the GDS extent leaves the outline
   * - ``check_floorplan.tcl``
     - run 15's final database, a real miss
     - fails: ``clk`` and ``cfg_clk`` 1.000 um beyond the outline, 42 wire
       shapes of 17 nets within 1 um of the outline outside their pin's
       approach, the closest 0.155 um
   * - ``check_floorplan.tcl``
     - the passing copy of run 15's final database with a met2 wire of
       ``axi_bready`` 2.4 um beside its pin, 0.34 um to 5 um above the edge
     - fails: one shape of one net outside its pin's approach, 0.270 um from
       the outline. The same wire over the pin, or 1.2 um beside it, passes.
   * - ``gen_cases.py --start-error``
     - ``--rate 1.0 --require 7``
     - fails: +7/16 sample leaves 13 of 15 sectors with bit errors
   * - ``release_record.py``
     - run 15's hand-off set with the listing's closing line changed to one
       instance outside the list
     - fails: the listing does not end in a pass with no instance outside
       the list; nothing written
   * - ``release_record.py``
     - the same with one cell's count changed from 1 to 2, closing lines kept
     - fails: the listing's checksum is not the one in ``SHA256SUMS``
   * - ``release_record.py``
     - the same without ``timing/shift_fast.rpt``
     - fails: the report is missing
   * - ``release_record.py``
     - run 30's hand-off set, whose timing reports predate the SRAM inputs'
       summary line
     - fails: summary lines missing in ``timing/func_slow.rpt``
   * - ``integration_figures.py``
     - run 15's ``report.json`` without the ``ir`` check
     - fails: no items of the ir check
   * - ``integration_figures.py``
     - run 15's fast model without its ``min_clock_tree_path`` arcs
     - fails: no rising clock-tree arcs on ``clk``
   * - ``integration_figures.py``
     - run 30's hand-off set, whose timing reports predate the SRAM inputs'
       summary line
     - fails: no slack into the SRAM macro inputs in ``timing/func_slow.rpt``
   * - ``clock_skew.tcl``
     - the routed database of run 7, a real miss
     - fails at the slow corner: 0.757 ns over both clocks, port registers
       +0.206 ns
   * - ``handoff_sdc.tcl``
     - run 15's ``func`` file at the slow corner with the sample stream's
       input budget 0.1 ns higher (12.551 ns)
     - fails: 35 of 356 port slacks off by more than 0.010 ns, worst
       -0.100 ns
   * - ``handoff_sdc.tcl``
     - the same file with the sign of the decision stream's setup output
       delay flipped (0.451 ns)
     - fails: 35 of 356 port slacks off, worst -0.902 ns
   * - ``handoff_sdc.tcl``
     - the same file with ``smp_data[*]`` renamed ``smp_dat[*]``
     - fails: the second session cannot read the file
   * - ``handoff_sdc.tcl``
     - a copy of ``flow/sdc/func.sdc`` with a ``set_clock_latency`` line
       added
     - fails: unparsed line, nothing written
   * - ``handoff_sdc.tcl``
     - release 1.1's database at 75 MHz, the ``func`` file at the slow corner
       with the decision stream's setup output delay 0.1 ns higher (2.279 ns)
     - fails: 35 of 356 port slacks off by more than 0.010 ns, worst
       -0.100 ns
   * - ``handoff_sdc.tcl``
     - the same check given the 90 MHz file
     - fails: 179 of 356 port slacks off, worst -4.444 ns
   * - ``handoff_sdc.tcl``
     - ``KVTR_CLK_PERIOD=13.333`` in ``shift`` mode
     - fails: ``shift.sdc`` times ``clk`` at 40.000 ns
   * - ``handoff_sdc.tcl``
     - a copy of ``flow/sdc/func.sdc`` with a port delay among the latencies
       for ideal clocks
     - fails: unexpected line for ideal clocks, nothing written
   * - ``handoff_sdc.tcl``
     - a copy of ``flow/sdc/func.sdc`` with a command under the period's
       condition
     - fails: only values may be set there, nothing written
   * - ``power.py``
     - ``--reuse`` of a workload run at 13.333 ns, with the period from
       ``design.json``
     - fails: the workload run is not at the 11.111 ns clock
   * - ``Makefile``, hand-off power report
     - a passing power report of a run at 13.333 ns
     - fails: not a run at the 11.111 ns clock
   * - ``integration_figures.py``
     - the 90 MHz ``timing/func_slow.rpt`` in place of
       ``timing/75mhz_func_slow.rpt``
     - fails: clk period 11.111 ns is not the 75 MHz grade's
   * - ``endpoint_classes.py``
     - a line whose slack reads ``abc``
     - fails: the slack is not a number
   * - ``endpoint_classes.py``
     - a line with three fields
     - fails: six fields expected
   * - ``cell_listing.py``
     - run 30's placed netlist with the clock pin of ``active_levels[0]_reg``
       on the flop's own data net
     - fails: 1 clock pins not reached
   * - ``cell_listing.py``
     - release 1.2's routed netlist (commit 8d58162 rebuilt)
     - fails: 87 clock cells of drive 12 or 16 on data nets, of 457 clock
       cells on data nets
   * - ``macro_derate.py``
     - release 1.2's constraints (early check derate 1.10 on both macros)
     - fails: every macro hold requirement at -0.0116 ns with the clocks'
       uncertainty, against the library's -0.0060 ns, both macros in both
       modes
   * - ``macro_derate.py``
     - release 1.3's constraints (commit 20526a1; ``-hold 0.11`` alone on
       the macros' clock pins) and its hand-off constraint file
       ``kvtr_engine_func_slow.sdc``
     - fails: every macro setup requirement at +0.2039 ns with no
       uncertainty at ``clk0``, against the library's +0.5030 ns with
       ``clk``'s 0.4 ns, both macros in both modes and in the hand-off file
   * - ``macro_derate.py``
     - ``func.sdc`` with the pins' setup uncertainty written as a variable
     - fails: unparsed ``set_clock_uncertainty`` line
