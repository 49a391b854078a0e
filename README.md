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

This is **release 1.0, commit 05cd4e6**. `make signoff` from a clean
checkout of that commit (run 15) builds the routed, filled GDS and the
hand-off set, and on that build `signoff run --release` (`make release`)
gives SIGNOFF PASS in both modes and at every corner with nothing open: 30
checks pass, the lock, the outline and macro-power goals and the record among
them, and frozen, rebuilt, levels and faults do not apply. `signoff/pending`
is empty. Every own check below passes on the same build. Run 15 gave the
figures of run 12, this flow's sign-off at commit d03707c, and of run 13, its
repeat from a clean checkout. The release bars pass on the same build at the
commit that adds the release record too. Every figure names the run that gave it;
the records are in `runs/`, the release run's in `runs/r15_release.rst` with
its cell listing (`runs/r15_release_cells.txt`) and report excerpts
(`runs/r15_release_excerpts.txt`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 75 MHz (13.333 ns) at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | +0.250 ns at ss, +3.117 ns at tt, +4.264 ns at ff, `func` | run 15, sign-off |
| Configuration clock | 37.5 MHz, edge-aligned with `clk` | timed with `clk` as related clocks | run 15, sign-off |
| Hold | 50 ps uncertainty, every corner | +0.051 ns at ff, +0.135 ns at tt, +0.409 ns at ss, both modes | run 15, sign-off |
| Shift mode | 25 MHz tester clock on both ports | setup +13.083 ns at ss; hold as in `func` | run 15, sign-off |
| Throughput | at most 560 cycles a sector | 520 cycles | bench `test=workload` |
| Phase offsets | 6 to 8, nearest to 37,000 instances | P = 6: 43,542 cells after synthesis | run 3 |
| Instances | about 37,000 | 51,837 placed standard cells without fill, taps and diodes; 43,536 after synthesis in sign-off's count | run 15 |
| Outline | 1.6:1, 45% starting utilization, die at most 4,184,000 um2 | 2,587.2 um x 1,617 um die (4,183,502 um2); 47.9% utilization routed (`make check-final`) | run 15 |
| Flip-flops behind clock gates | at least 92% | 98.3% of 1,914 (`make gated-share-final`) | run 15 |
| Cell list | no excluded instance | 0 of 352,176 instances outside the list, fill and taps included (`make listing-final`) | run 15 |
| Clock skew | within 0.6 ns over both clocks | 0.500 ns at ss, 0.303 ns at ff (`make clock-skew-final`) | run 15 |
| Port registers | within 0.2 ns of their clock's mean (review finding R5) | +0.168 ns at ss, +0.137 ns at ff (`make clock-skew-final`); sign-off's clocks check passes at 0.182 ns | run 15 |
| Clock-pin slew | sign-off's 150 ps at tt | 118 ps at tt, none of 1,914 pins over | run 15, sign-off |
| Slew and load | 0.5 ns, Liberty's load limits | 0.417 ns worst at ss (an SRAM address pin), no pin over; 19.2 fF worst SRAM read pin against 27.56 fF | run 15, sign-off |
| Scan | eight chains, lengths within one | 8 chains of 239 and 240; shift simulation passes (`make scan-shift`) | run 15 |
| Reset | no control output unknown after reset | 11 control outputs known at every edge from the fourth after release, the first that can carry a transfer, on the RTL and the routed netlist (`make reset-x`) | run 15 |
| Power at full load | | 54.4 mW (macros 15.4 mW against the 32 mW goal, an estimate), tt | run 15, sign-off |
| Idle power | at most 15% of full load (standard cells) | 2.92% (1.12 of 38.4 mW) (`make power`) | run 15 |
| SRAM power | at most 4 mW a macro (estimate) | 2.66 mW the highest, `u_sv0` to `u_sv4` (`make power`) | run 15 |
| Static IR drop | within 3% per rail | 0.017% (0.31 mV) worst, fed over the met5 pins | run 15, sign-off |
| DRC, LVS, antennas | clean | DRC clean (236 rules), LVS clean, no antenna violation, no router violation | run 15, sign-off |
| Gate simulation | the bench on both netlists | 24 of 24 runs pass, R1 to R4 included | run 15, sign-off |
| Bench, coverage, mutants | sign-off bars | 12 of 12 runs pass; 100% of lines and branches; 27 of 30 and 18 of 20 mutants caught | run 15, sign-off |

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
| `make release` | `signoff run --release` (every goal a bar, nothing may stand open) on what `make signoff` built, into `build/signoff/kvtr_engine-release` |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `droute`, `route-repair`, `clock-trim`, `electrical-repair`, `final`, `gds` | the flow stages, each saving its database under `build/kvtr_engine/`; from routing on, each stage also writes its parasitics at the slow (maximum RC) and fast (minimum RC) corners, extracted with the kit's rules as sign-off extracts them (`electrical-repair` runs two rounds) |
| `make picture` | the small layout picture `runs/layout.png` from the final database (needs ImageMagick's `convert`) |
| `make handoff` (or `make views`) | the hand-off set in `build/kvtr_engine/handoff`: GDS, LEF abstract checked against the DEF and GDS, netlists with and without physical cells, Liberty and worst-path reports for each corner on its own extraction, both modes' SDC, SPEF for each corner, power report, cell listing and SHA256SUMS |
| `python3 model/gen_cases.py --start-error --rate R` | the range of start error, in sixteenths of a sample, that the model decodes cleanly at ratio R |
| `make check-floorplan`, `check-final` | utilization, outline, keep-outs, pin sides, macro orientation, clock pins, chains and routing layers, on the placed and the final database |
| `make listing`, `listing-final` | every instance by cell, none outside the cell list |
| `make gated-share`, `gated-share-final` | share of flip-flops behind a clock gate |
| `make clock-skew`, `clock-skew-final` | skew over both clocks and port-register arrival, at each corner |
| `make scan-shift`, `reset-x`, `power` | scan shift simulation through every chain, four-state reset simulation, idle against full-load and per-macro power |
| `make early` | `signoff run --early` on the placed database |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

CI runs `.ci/run`, which installs what the checks use and calls `make ci`.
The sign-off checks run beside the flow to placement, and the four checks of
the placed database run side by side. A local run from a clean clone of the
release record's commit, with an empty HOME and nothing else on the machine,
took 479 s (8.0 minutes) and passed. Earlier runs on a loaded machine took
about 21 minutes, against the 20-minute aim; synthesis and placement take most
of the time, and their thread count is pinned. A whole `make signoff` took 86
minutes on 15 cores with nothing else running (run 15) and is not part of CI.

## Status

Closed: the specification, interface and review table; the reference model
and cases; the full-size RTL, now frozen; the testbench with twelve runs;
constraints for both modes; the flow from synthesis through routing, three
post-route stages (route repair, clock trim and electrical repair in two
rounds) that extract their parasitics as sign-off does, fill and GDS; the
hand-off set; `make signoff`; release 1.0. On the routed block of run 15
every sign-off check passes under the release bars, and every own check
passes: utilization and outline, cell listing, clock-gated share, clock skew
and port registers, scan shift, four-state reset, idle and per-macro power.
Clean checkouts repeated run 9 (run 10) and run 12 (run 13) byte for byte;
run 15 gave run 12's figures, and its database checksums are in its record
for the next comparison.

What stays thin or open:

- hold at ff is +0.051 ns, and setup at ss +0.250 ns on a clock-gate enable;
- the port registers are 32 ps inside the 0.2 ns limit at ss (+0.168 ns);
- the slowest SRAM address pin has 0.417 ns of slew against 0.5 ns;
- the mean clock insertion is 7.3 ns at ss, more than half the period; a
  shorter tree was tried (see `runs/`) and is not in this flow, so the chip's
  tree must allow for it (`doc/integration.rst`, *Clocks*);
- the `clk` and `cfg_clk` pins reach 1.0 um below the block's outline, and
  the chip must keep its met2 clear of them (`doc/integration.rst`,
  *Outline and pins*);
- the macro paths and macro power rest on the SRAMs' typical view only, so
  sign-off marks them as estimates;
- a sector whose true start lies too far from the programmed `START` can
  come out a symbol late. The model check passes start errors of -6/16 to
  +6/16 sample at R = 1.0, -8/16 to +5/16 at R = 1.1 and -9/16 to +5/16 at
  R = 1.2 (`python3 model/gen_cases.py --start-error --rate R`);
- CI's time depends on the machine's load: 8.0 minutes on an idle machine,
  about 21 minutes on a loaded one, against the 20-minute aim.

## RTL freeze

The RTL is frozen at commit f08a9cb, the reset synchronizer change that run 7
called for. At 45% utilization and 1.6:1, the synthesized area of that commit
(0.2439 mm2 of cells, 0.2559 mm2 with scan, 1.844 mm2 with the macros) gives
a core of 2,567 um by 1,597 um inside a die of 2,587 um by 1,617 um, the
outline used here. Later RTL changes need a reason from a report, a review or
a failing test. The instance count stays above the planned 37,000 at the
smallest accepted P. Known limits of the algorithm and of the tests are
listed in `doc/design_review.rst` and `runs/`.
