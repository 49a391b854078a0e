Run 27: clock-tree trials on the placements of runs 25 and 26
=============================================================

Run 27 is a set of clock-tree stage trials, each the stage's script of
commit 477d72f with one change, run on the placed database of run 25 (no
blockage in the south channel) or of run 26 (soft blockage under ``u_sv3``
and ``u_sv4``). They were run to find why run 26's tree came out 0.4 ns later
than run 25's, and whether a change to the tree could give back that time
with the blockage kept. Figures are the tree stage's own, at ss on placement
estimates: the latest branch before balancing, and the branch means once
balanced. The trial scripts were not committed; each change is described
below.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - Change to the tree stage
     - Latest branch before balancing (ns)
     - Branch means after balancing (ns)
     - Delay cells
   * - run 25
     - run 25
     - none
     - 5.012
     - 4.992 to 5.388
     - 178
   * - 27a
     - run 25
     - root-gate copies at their regions' centres, as in release 1.1
     - 4.827
     - 5.052 to 5.465
     - 230
   * - 27b
     - run 25
     - root-gate copies beside the root gate, each with clkbuf_16 repeaters
       at most 300 um apart towards its tree
     - 5.012
     - 4.992 to 5.388
     - 177
   * - 27c
     - run 25
     - every gate's registers halved while wider than 600 um (half-perimeter),
       not only upper gates'
     - 5.243
     - 5.219 to 5.628
     - 204
   * - 27d
     - run 25
     - 27a and 27c
     - 5.479
     - 5.478 to 5.895
     - 249
   * - run 26
     - run 26
     - none
     - 5.472
     - 5.408 to 5.723
     - 184
   * - 27e
     - run 26
     - as 27a
     - 5.273
     - 5.244 to 5.513
     - 194
   * - 27f
     - run 26
     - as 27b
     - 5.472
     - 5.414 to 5.723
     - 180
   * - 27g
     - run 26
     - as 27c
     - 5.441
     - 5.393 to 5.723
     - 216
   * - 27h
     - run 26
     - as 27d
     - 5.245
     - 5.245 to 5.513
     - 220
   * - 27i
     - run 26
     - gates without gates below them halved while wider than 1200 um
     - 5.311
     - 5.288 to 5.538
     - 183
   * - 27j
     - run 26
     - 27a and 27i
     - 5.112
     - 5.112 to 5.399
     - 183

What the trials show
--------------------

- In run 26's placement the ACS array's clock gate kept all its 168
  registers in one region: they spread over about 950 by 550 um with no gap
  of 150 um to split at, and that one tree came out at 5.472 ns, 0.5 ns after
  the next branch (``u_bmu.data_clk_5``, 4.965 ns). In run 25's placement
  the same registers split at gaps into three regions, the latest of them at
  5.012 ns. That one branch is the 0.4 ns between runs 25 and 26.
- Splitting wide gates further (27c, 27d, 27g to 27j) moved the latest
  branch to another gate each time (``u_interp.data_clk_2``,
  ``u_bmu.u_gate_4`` copies) and never gave earlier branch means than
  run 25: the extra copies load the upper tree, whose slew passes then
  settle differently.
- Repeaters on the root-gate copies' feeds (27b, 27f) changed nothing: the
  three slew passes already buffer those nets, and the latest branch lies
  elsewhere.
- Copies at their regions (27a) put every branch about 0.19 ns earlier
  before balancing, which is the latency that review finding L2's copies
  beside the root gate cost; but balancing then raised the latest branch
  from 4.827 to 5.190 ns over ten rounds, against 5.012 to 5.139 ns in
  run 25, and the balanced means came out 0.06 ns later than run 25's.
  Balancing raises the latest branch by 0.1 to 0.35 ns in every trial,
  since the delay cells load the upper nets that the branches share.

Run 25's placement with the tree stage as it is gives the earliest balanced
tree of all the trials, so the blockage was taken out again (commit
d355ef0), and the global-route capacity of commit 4d288ef with the clock
trim's repair on placement estimates (commit aca2b9c) carry the south
channel. The clock trim of that commit, run on the repaired routes of
run 25 and of run 26, completed both times without congestion (46 and 3
nets rerouted). The tree's sensitivity to placement, and the balancing's
rise above the latest branch, stay open.

Run 26's setup figure
---------------------

The flow read -0.086 ns of setup after run 26's post-route repair, in its
session with both corners loaded. Timed with the slow corner alone, as
sign-off times it (``scripts/endpoint_slacks.tcl`` and
``scripts/endpoint_classes.py`` on ``5_3_route_repair`` with its maximum-RC
extraction), every class passes at ss: the worst endpoint is ``dec_ready``
into ``dec_data[13]_reg`` at +0.025 ns, then the gate enables at +0.301 ns
and the ACS recursion at +0.570 ns. The flow's figure is the more
pessimistic of the two here; sign-off's decides.
