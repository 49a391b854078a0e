Run 1: first synthesis and placement at P = 8
=============================================

The first full-size netlist, at the planned eight phase offsets, was
synthesized with Kogge-Stone adders and ABC's delay script, then placed with
scan flops, timing-driven global placement and repair on ideal clocks. The
floorplan is the designed one, with the core sized from the synthesized area.

Timing was met at the slow corner with margin, but the design is far larger
than planned. The ACS array came out at 28,960 cells against a plan of 16,000,
the branch-metric unit at 12,876 against 5,500 and the interpolators at 7,641
against 2,800, because the delay script maps every cone into small NAND and
NOR gates.

.. code-block:: text

    57305 3.17E+05 cells
    Design area 2237790 um^2 47% utilization.
    3_place: wns 1.154 tns 0.000
    [INFO FLW-0021] 2247 flops in 8 chains of 280 281

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 58,567 (0.322 mm2)
   * - placed instances without taps
     - about 67,000
   * - slow-corner WNS, TNS (placed, ideal clocks)
     - +1.12 ns, 0
   * - utilization (cells, taps and macros over the core)
     - 47.5%
   * - placement time, four threads
     - 33 minutes

Not run: clock tree, routing, hold repair, the shift mode.
