# Kankakee-VTR engine

`kvtr_engine` is one joint timing-and-data Viterbi engine of a tape drive
controller. It takes buffered sectors of 512 symbols, sampled asynchronously at
1.0 to 1.2 samples per symbol, and finds the maximum-likelihood path over the
data bit and the sample phase together: interpolators at P = 6 phase offsets,
a 1+D branch-metric unit, 12 add-compare-select units with modulo metrics, a
survivor memory in five SRAM macros and a traceback with a reorder macro. It
is a flat sky130 block (`sky130_fd_sc_hd` and the kit's SRAM macros) at
75 MHz, built on the product's restricted cell list.

![Placed layout](runs/layout.png)

The design is **not signed off**. It has been taken through placement and
the clock tree; routing, GDS and a whole `signoff` run are the next work. Every
figure below names the run that gave it (records in `runs/`); the flow and
RTL figures come from commit e3ec68c, the clock-tree figures from the
commit that adds `flow/cts.tcl`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner setup | 75 MHz (13.333 ns), ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | +0.011 ns after the tree (+0.717 ns placed, ideal clocks) | run 5 (run 4b), placement parasitics |
| Configuration clock | 37.5 MHz, edge-aligned with `clk` | timed together with `clk` | run 4b |
| Hold, fast corner | 50 ps uncertainty | +0.050 ns after the tree, placement parasitics | run 5 |
| Throughput | at most 560 cycles a sector | 520 cycles | bench `test=workload` |
| Phase offsets | 6 to 8, nearest to 37,000 instances | P = 6: 43,542 cells after synthesis | run 3 |
| Placed instances | about 37,000 | 50,306 without taps (81,882 with them) | run 4b |
| Flip-flops behind clock gates | at least 92% | 98.3% of 1,914 (`make gated-share`) | run 4b (placed netlist) |
| Scan | eight balanced chains | 8 chains of 239 and 240 flip-flops | run 4b |
| Outline | 1.6:1, 45% starting utilization | 2,587 um x 1,617 um die; 44.8% at floorplan, 47.4% placed | run 4b |
| Cell list | no excluded instance | 0 instances outside the list | run 4b (placed netlist) |
| Clock skew | within 0.6 ns over both clocks | 0.330 ns slow, 0.205 ns fast; port registers within 0.168 ns of their clock's mean (`make clock-skew`) | run 5 |
| Idle power | at most 15% of full load | not run | |
| SRAM power | at most 4 mW a macro (estimate) | not run | |
| Static IR drop | within 3% per rail | not run | |
| Bench, coverage, mutants | sign-off bars | 12 of 12 runs pass; 100% lines and branches; 90% and 90% of mutants | `signoff --only lock,design,bench,coverage,mutants` |

## Using it

The documents are in `doc/`: the specification (`doc/specification.rst`),
the interface with every port and register (`doc/interface.rst`), the
integration notes and the design review. The RTL is in `rtl/`, the
self-checking testbench in `tb/`, the bit-exact reference model and case
generator in `model/`, the generated cases in `tests/cases/`, the
implementation flow in `flow/` with constraints in `flow/sdc/`, and the
project's own checks in `scripts/`.

Tools needed: the machine's `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, KLayout and Python 3, with the
sky130A PDK in `$PDK_ROOT` and OpenROAD-flow-scripts' sky130hd platform in
`$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks; the model's self-test; synthesis, floorplan and placement; the floorplan and scan check; `signoff run --early` on the placed database; the cell listing; the clock-gated share |
| `make synth`, `make floorplan`, `make place`, `make cts` | the flow stages, each saving a database under `build/kvtr_engine/` |
| `make clock-skew` | skew over both clocks and port-register arrival, at each corner |
| `make check-floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, clock pins, chains, routing layers |
| `make early` | `signoff run --early` on the placed database |
| `make gated-share`, `make listing` | the clock-gated share of flip-flops and the cell listing of the placed netlist |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

CI runs `.ci/run`, which installs what the checks use and calls `make ci`.

## Status

Closed: the specification, interface and review table; the reference model
and cases; the full-size RTL; the testbench with twelve runs; constraints for
both modes; the cell-list filter; the flow through placement with scan and
through the clock tree. The project's own clock-gated share and cell listing
run in CI, and its skew script runs on the clock-tree database.

Open: routing, GDS, a whole sign-off run in both modes, timing and hold on
extracted parasitics, and the project's own power, scan-shift and four-state
scripts. The instance count stays above the planned 37,000 at the smallest
accepted P.
Known limits of the algorithm and of the tests are listed in
`doc/design_review.rst` and `runs/`.
