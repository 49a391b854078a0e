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

On the placed netlist and on one written from the clock-tree database, all
eight chains pass:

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
  valid outputs) are low from the second edge of the reset until the third
  edge after it rises;
- a read of ``ID`` (0x000), offered so that it can be taken at the fourth
  ``cfg_clk`` edge after the configuration reset rises, is taken at that edge
  and returns 0x4B56_0106 (at P = 6, set by ``--phases``) with an OKAY
  response on the next edge.

``scan_out`` is left out, because in functional mode it repeats the last flop
of each chain, which may be a data register without a reset.

The report gives the time from which each output stays known. On the placed
netlist the handshakes are known from the falling edge after the second edge
of reset and the rest after the third, as the interface document gives:

.. list-table::
   :header-rows: 1

   * - Output
     - Known from, RTL (ns)
     - Known from, netlist (ns)
   * - ``axi_bresp``, ``axi_rresp``
     - 6.667
     - 6.667
   * - ``smp_ready``, ``dec_valid``
     - 26.666
     - 26.666
   * - ``axi_awready``, ``axi_wready``
     - 13.333
     - 39.999
   * - ``axi_arready``, ``axi_bvalid``, ``axi_rvalid``, ``dec_first``, ``dec_last``
     - 39.999
     - 39.999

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
