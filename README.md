# Kankakee-VTR engine

`kvtr_engine` is one joint timing-and-data Viterbi engine of a tape drive
controller. It takes buffered sectors of 512 symbols, sampled asynchronously at
1.0 to 1.2 samples per symbol, and finds the maximum-likelihood path over the
data bit and the sample phase together: interpolators at P = 6 phase offsets,
a 1+D branch-metric unit, 12 add-compare-select units with modulo metrics, a
survivor memory in five SRAM macros and a traceback with a reorder macro. It
is a flat sky130 block (`sky130_fd_sc_hd` and the kit's SRAM macros) at
75 MHz, built on the product's restricted cell list.

![Routed layout](runs/layout.png)

The design is **not signed off**. It has been taken from RTL to a routed,
filled GDS, and `signoff run` has been run on it in full, in both modes and at
every corner: verdict SIGNOFF OPEN (26 checks pass; crossings, clocks and
electrical are open), with every failing item listed in `signoff/pending` and
summarised below. Every figure names the run that gave it; the records are in
`runs/`. Runs 6 and 7 come from the RTL of commit
fc81a3f and the flow of the commit that adds this README text.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 75 MHz (13.333 ns) at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | +0.104 ns at ss, +3.015 ns at tt, +4.145 ns at ff, `func` | run 7, sign-off |
| Configuration clock | 37.5 MHz, edge-aligned with `clk` | timed with `clk` as related clocks | run 7, sign-off |
| Hold | 50 ps uncertainty, every corner | +0.017 ns at ff, +0.110 ns at tt, +0.350 ns at ss, both modes | run 7, sign-off |
| Shift mode | 25 MHz tester clock on both ports | setup +13.727 ns at ss; hold as in `func` | run 7, sign-off |
| Throughput | at most 560 cycles a sector | 520 cycles | bench `test=workload` |
| Phase offsets | 6 to 8, nearest to 37,000 instances | P = 6: 43,542 cells after synthesis | run 3 |
| Instances | about 37,000 | 52,557 placed cells without fill, taps and diodes | run 7, sign-off |
| Outline | 1.6:1, 45% starting utilization | 2,587 um x 1,617 um die; 47.8% utilization routed (`make check-final`) | run 7 |
| Flip-flops behind clock gates | at least 92% | 98.3% of 1,914 (`make gated-share-final`) | run 7 |
| Cell list | no excluded instance | 0 of 351,955 instances outside the list, fill and taps included (`make listing-final`) | run 7 |
| Clock skew | within 0.6 ns over both clocks | **0.757 ns at ss, over the limit**, 0.315 ns at ff (`make clock-skew-final`); sign-off's own figure 0.829 ns | run 7 |
| Port registers | within 0.2 ns of their clock's mean (review finding R5) | **+0.206 ns at ss, over the limit by 6 ps**, +0.095 ns at ff; sign-off's clocks check (its window of 0.3 ns) passes at 0.208 ns | run 7 |
| Clock-pin slew | sign-off's 150 ps at tt | **248 ps at tt, 54 of 1,914 pins over** | run 7, sign-off |
| Scan | eight chains, lengths within one | 8 chains of 239 and 240; shift simulation passes (`make scan-shift`) | run 7 |
| Reset | no control output unknown after reset | 11 control outputs known at every edge from the fourth after release, the first that can carry a transfer, on the RTL and the routed netlist (`make reset-x`) | run 7 |
| Power at full load | | 52.4 mW (macros 15.4 mW), tt | run 7, sign-off |
| Idle power | at most 15% of full load (standard cells) | 2.20% (0.81 of 36.6 mW; 323 of 51,691 driven nets without extracted parasitics) (`make power`) | run 7 |
| SRAM power | at most 4 mW a macro (estimate) | 2.66 mW the highest, `u_sv0` to `u_sv4` (`make power`) | run 7 |
| Static IR drop | within 3% per rail | 0.013% (0.23 mV) on each rail, fed over its met5 pins | run 7, sign-off |
| DRC, LVS, antennas | clean | DRC clean (236 rules), LVS clean, no antenna violation, no router violation | run 7, sign-off |
| Gate simulation | the bench on both netlists | 24 of 24 runs pass, R1 to R4 included | run 7, sign-off |
| Bench, coverage, mutants | sign-off bars | 12 of 12 runs pass; 100% of 599 lines and 192 branches; 27 of 30 and 18 of 20 mutants caught | run 7, sign-off |

## Using it

The documents are in `doc/`: the specification (`doc/specification.rst`),
the interface with every port and register (`doc/interface.rst`), the
integration notes with the hand-off views, the design review, and the
project's own verification scripts (`doc/verification_scripts.rst`). The RTL
is in `rtl/`, the self-checking testbench in `tb/`, the bit-exact reference
model and case generator in `model/`, the generated cases in `tests/cases/`,
the implementation flow in `flow/` with constraints in `flow/sdc/`, and the
project's own checks in `scripts/`.

Tools needed: the machine's `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`) and Python 3, with the sky130A PDK in
`$PDK_ROOT` and OpenROAD-flow-scripts' sky130hd platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks; the model's self-test; synthesis, floorplan and placement; the floorplan and scan check; `signoff run --early` on the placed database; the cell listing; the clock-gated share |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then the whole `signoff run` and every own check below; fails if any of them fails |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `droute`, `eco`, `final`, `gds` | the flow stages, each saving its database under `build/kvtr_engine/` |
| `make views` | hand-off views: GDS, abstract LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make check-floorplan`, `check-final` | utilization, outline, keep-outs, pin sides, macro orientation, clock pins, chains and routing layers, on the placed and the final database |
| `make listing`, `listing-final` | every instance by cell, none outside the cell list |
| `make gated-share`, `gated-share-final` | share of flip-flops behind a clock gate |
| `make clock-skew`, `clock-skew-final` | skew over both clocks and port-register arrival, at each corner |
| `make scan-shift`, `reset-x`, `power` | scan shift simulation through every chain, four-state reset simulation, idle against full-load and per-macro power |
| `make early` | `signoff run --early` on the placed database |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

CI runs `.ci/run`, which installs what the checks use and calls `make ci`.
A whole `make signoff` takes about three hours on 15 cores and is not part of
CI.

## Status

Closed: the specification, interface and review table; the reference model
and cases; the full-size RTL; the testbench with twelve runs; constraints for
both modes; the flow from synthesis through routing, post-route repair, fill
and GDS, with the hand-off views; `make signoff`. On the routed block of
run 7, sign-off's slack (setup and hold, both modes, every corner), DRC, LVS,
antennas, routing, IR drop, power, gate simulation, equivalence, structure
and the RTL match pass. The project's own checks pass except the clock skew:
utilization and outline, cell listing, clock-gated share, scan shift,
four-state reset, idle and per-macro power.

Open, each listed with its figure in `signoff/pending` and explained in
`runs/r07_post_route_repair.rst`:

- The first stage of each reset synchronizer also feeds the handshake
  register (sign-off's crossings check). The fix is an RTL change that moves
  the documented reset edges by one.
- `rst_n` and `cfg_rst_n` have no port buffer, because their bound leaves
  0.14 ns for the wire. The constraint is to count from the port's clock
  edge, which needs a rebuild from the floorplan.
- 56 pins over the 0.5 ns slew limit at ss, worst 0.567 ns on the `clk`
  port's wire to the root buffer.
- 54 clock pins over sign-off's 150 ps at tt, worst 248 ps. The tree builder
  needs a slew target.
- The own skew script reads 0.757 ns over both clocks at ss (limit 0.6),
  since the repeaters on the split survivor clock leaves made those registers
  late, and port registers up to +0.206 ns from their clock's mean (limit 0.2).

RTL freeze is not declared yet: the synchronizer change above is the one RTL
change that these runs call for. At 45% utilization and 1.6:1, the
synthesized area (1.844 mm2 with the macros, commit fc81a3f) gives a core of
2,567 um by 1,597 um inside a die of 2,587 um by 1,617 um, the outline used
here. The instance count stays above the planned 37,000 at the smallest
accepted P. Known limits of the algorithm and of the tests are listed in
`doc/design_review.rst` and `runs/`.
