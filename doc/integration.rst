Integration notes
=================

``kvtr_engine`` is a flat hardened block with its own power grid, delivered as
GDS, LEF abstract, Liberty timing views, a routed netlist, SPEF and the
constraints of its two modes. The controller places eight copies, one for
each pair of tracks. This page lists what the chip level has to provide and
what it can rely on.

Clocks and resets
-----------------

``clk`` and ``cfg_clk`` must come from one source, with ``cfg_clk`` divided
by two and its rising edges aligned with every other rising edge of ``clk``.
The block times paths between the two clocks as synchronous, so the chip's
tree must keep the two ports within the skew that the block's Liberty view
assumes. Each clock port expects the drive of a ``clkbuf_8``.

``rst_n`` and ``cfg_rst_n`` are asynchronous and may fall or rise at any time.
Each must stay low for at least four cycles of its own clock while that clock
runs (see the interface document). They may be asserted together or alone.

Configuration sequence
----------------------

After ``cfg_rst_n`` rises, software writes ``RATIO``, ``START``, ``LEVELS``
and ``SHIFT`` in any order and then writes 1 to ``COMMIT``. A sector takes the
committed settings when its first beat is accepted. To change the format under
traffic, software stages the new values and commits once; sectors already
started keep their settings.

Streams
-------

The sample port sits on the west edge and expects the front end next to it:
its budget is 5.3 ns of the 13.3 ns cycle outside the block, both ways. The
decision port sits on the east edge, where the ECC is across the die, with
6.7 ns outside the block and a load of 20 fF per pin. The AXI4-Lite port, the
clocks, resets and scan ports are on the south edge, with 12 ns outside the
block on ``cfg_clk``.

The engine never loses a complete sector. Beats before the first
``smp_first`` after a core reset, and sectors cut by a second ``smp_first``,
are discarded and counted in ``STATUS``. Sector numbering between the front
end and the ECC should therefore be checked with ``COUNT``.

Test
----

``scan_en`` and ``test_mode`` must be held low in functional use. In scan
shift both clock ports must carry the tester clock in phase, at 25 MHz or
slower, and both resets must be held high. The eight chains are
``scan_in[n]`` to ``scan_out[n]``.

Power
-----

The block's supplies are ``VPWR`` and ``VGND``, reached on met5 straps over
the core. The SRAM macros' energy per access comes from their typical views
only, so their power figures are estimates. When all eight engines idle, the
root clock gates close and only the always-on branch, the configuration
interface and leakage draw power.

Views
-----

``make views`` writes the hand-off set into ``build/kvtr_engine/handoff/``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``final.gds``
     - layout with the kit's cell and macro layouts merged in
   * - ``kvtr_engine.lef``
     - abstract with signal pins on met2 (south edge) and met3 (east and west
       edges), supply pins on met5, and met1 to met5 obstructed
   * - ``kvtr_engine_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C
   * - ``kvtr_engine.v``
     - routed netlist without fill and taps
   * - ``final.spef``
     - parasitics extracted with the platform's rules
   * - ``kvtr_engine.sdc``
     - functional-mode constraints as the block was closed with them

Each Liberty model is written in a session of its own, with only that
corner's cell library loaded. With several corners loaded, the fast model
took the slow clock-to-output delays, which hides hold misses at the chip
level. The macros' typical view is derated only in the slow model, as in the
block's own constraints.
