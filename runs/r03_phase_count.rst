Run 3: synthesis at P = 6 and the choice of P
==============================================

The specification accepts 6 to 8 phase offsets and asks for the P that comes
nearest to the planned 37,000 instances. With the mapping that meets timing
(run 1), P = 8 gives about 67,000 placed instances. The same flow at P = 6:

.. list-table::
   :header-rows: 1

   * - Unit
     - P = 8
     - P = 6
   * - ACS array
     - 28,969
     - 21,729
   * - branch metrics
     - 12,880
     - 9,707
   * - interpolators
     - 7,646
     - 5,267
   * - window order and best state
     - 4,628
     - 2,357
   * - rest (buffers, control, registers, output)
     - 4,444
     - 4,482
   * - total after synthesis
     - 58,567
     - 43,542

P = 6 comes nearest, so the RTL default is now 6, with five survivor macros.
The count still stays above the planned 37,000, by about a third, and the
specification's size table gives the measured figures instead of the plan's.
The reference cases were regenerated at P = 6, and the bench, coverage and
mutant checks pass on the new RTL (run of signoff with lock, design, bench,
coverage and mutants: 100% of lines and branches, 90% of the 30 mutants
and 90% of the 20 in control logic caught).
