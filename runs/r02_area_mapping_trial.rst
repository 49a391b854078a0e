Run 2: ABC's standard mapping at P = 8
======================================

To see whether the count could come down at P = 8 without cutting the
design, the same RTL was synthesized with Yosys's default adders and ABC's
standard script, and placed on the same floorplan.

The cell count fell to 27,160 (0.211 mm2), close to the plan, but placed
timing missed by almost 3 ns. The failing paths are the designed critical
ones, so the faster mapping is needed wherever it counts.

.. code-block:: text

    3_place: wns -2.994 tns -317.769

.. list-table::
   :header-rows: 1

   * - Failing endpoints (slack under 0)
     - Count
   * - interpolator final sums (E3)
     - 64
   * - window order into the best-state search
     - 52
   * - ACS recursion (path metric to path metric)
     - about 100
   * - sample-buffer window base
     - 11

The worst path runs from the window-order rotation register through the
rotation multiplexers into the first compare level of the best-state search
(15.6 ns of data path). With the delay mapping the same path has margin.

Decision: keep the delay mapping, and size the design with P instead.
