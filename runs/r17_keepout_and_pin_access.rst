Run 17: the keep-out through detailed routing, and a pin without access
=======================================================================

Run 17 ran ``make signoff`` from a clean clone of commit 117c5ac, with the
keep-out on the layers along each edge only, open 1 um either side of each
pin. Global routing ended with no overflow, as in run 16's trial, and setup
was +0.080 ns after it. The same routing was repeated on run 16's tree-stage
database with 6 threads while run 17 went on (a trial), and the floorplan
check on its routed database found the openings at the pins too wide:

.. code-block:: text

    FAIL edge_wires  51600 signal nets routed, 292 shapes within 1.0 um of the outline,
         262 of them in their pin's approach, 30 shapes of 14 nets outside it, closest:
         dec_data[11] M1M2_PR (2586.650 833.010 2586.970 833.330) 0.230 um;
         dec_data[11] met2 (2586.740 805.390 2586.880 833.240) 0.320 um; ...

The stream buses have a pin every 2 um, so the openings of 1 um either side
of each pin merged into one over each bus, and the router ran a met2 wire
28 um along the east edge inside the strip to reach ``dec_data[11]``. The
keep-out now obstructs the layers along each edge over the whole edge, with
no opening. The pins lie on the crossing layers and are reached on them.
Run 18 (commit 6aa0992) built the block with it, and the floorplan check on
its routed database passes:

.. code-block:: text

    ok   pin_boundary  323 pin shapes inside the die, every signal pin on the outline
    ok   edge_wires    51600 signal nets routed, 227 shapes within 1.0 um of the outline,
                       227 of them in their pin's approach

Route repair
------------

Run 17 stopped in the route repair's detailed routing, halfway through its
first pass:

.. code-block:: text

    Completing 50% with 609 violations.
    [ERROR DRT-1231] Pin u_regs.emitted_count\[11\]_reg/RESET_B does not have access point

The register (sdfrtp_4) stands in the channel below the bottom macro row,
and the repair had changed cells around it. The post-route stages now catch
this error, move the cell one site inside an incremental global route,
clear its nets' wires and route again (commit dd80c40). On run 17's routed
database that handler moved the register one site to the right, but the
router's second pass in the same session started from 21,911 violations
instead of about 900, as it did after an extra ``pin_access`` call tried
before it. The trial was stopped after that first iteration, so the handler
is not shown to converge. Run 18's route repair, on its own routed database,
met no such pin and routed clean (116 violations after the first pass, none
at the end), and run 19 repeats run 18's stages up to there.
