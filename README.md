# Kankakee-VTR engine

`kvtr_engine` is one joint timing-and-data Viterbi engine of a tape drive
controller. It takes buffered sectors of 512 symbols, sampled asynchronously at
1.0 to 1.2 samples per symbol, and finds the maximum-likelihood path over the
data bit and the sample phase together: interpolators at P = 6 phase offsets,
a 1+D branch-metric unit, 12 add-compare-select units with modulo metrics, a
survivor memory in five SRAM macros and a traceback with a reorder macro. It
is a flat sky130 block (`sky130_fd_sc_hd` and the kit's SRAM macros),
built on the product's restricted cell list. Release 1.4 is signed off at
90 MHz; the same layout serves the 75 MHz product, timed on the 90 MHz
database.

![Routed layout](runs/layout.png)

The signed-off release is **release 1.4, commit a1e74ea**. Run 31 built it:
a fresh clone of commit d1b57ca built by `make signoff` from the RTL to GDS,
brought forward to a1e74ea, which changes only the macro derate check and
the hand-off timing reports, so those reports were written again and the
derate check run on them. `make signoff` passed the whole sign-off run and
every own check and wrote the hand-off set, and `signoff run --release`
from the project's checkout gives SIGNOFF PASS in both modes and at every
corner with nothing open; `signoff/pending` is empty. The later commits
change only documents, records, `runs/signoff.csv` (renewed from run 31
by `signoff run --record`) and the two scripts that read a finished build
for the records (`scripts/release_record.py`,
`scripts/integration_figures.py`). The run record is `runs/r31_release.rst`, with
the table of release 1.3 against release 1.4, its cell listing
(`runs/r31_release_cells.txt`) and report excerpts
(`runs/r31_release_excerpts.txt`).

Release 1.3 (commit 20526a1) is no longer signed off. Its constraints gave
the SRAM macros' clock pins a hold uncertainty alone, which takes the place
of the clock's on both sides, so every setup check at a macro input was
timed without the 0.4 ns of setup uncertainty, in sign-off and in its
hand-off constraint files. Its layout meets those checks with the 0.4 ns
(worst +2.410 ns at ss), but its constraint files fail the macro derate
check. Release 1.2 (commit 8d58162) is not signed off either: its routed
netlist has 87 `clkbuf_16` on data nets, and its early check derate of 1.10
made every macro hold check 5.6 ps easier than the library's figure.
Releases 1.3, 1.2, 1.1 (commit 2a2dbc1, 75 MHz) and 1.0 (commit 05cd4e6)
stay buildable at their commits.

Release 1.4's figures (90 MHz, run 31):

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 90 MHz (11.111 ns) at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | +0.091 ns at ss, +1.917 ns at tt, +2.640 ns at ff, `func` | run 31, sign-off |
| 75 MHz grade | timed on the same database | +1.769 ns at ss, +3.990 ns at tt, +4.634 ns at ff (hand-off reports; not signed off on its own) | run 31, `make handoff` |
| Configuration clock | 45 MHz (22.222 ns), edge-aligned with `clk` | timed with `clk` as related clocks with 0.25 ns of port skew either way; hold between the clocks +0.106 and +0.187 ns at ff | run 31, sign-off |
| Hold | 50 ps uncertainty, at least +0.050 ns at every corner | +0.071 ns at ff, +0.167 ns at tt, +0.354 ns at ss, both modes | run 31, sign-off |
| SRAM setup checks | 0.4 ns uncertainty on every path | the macros' clock pins carry the clocks' 0.4 ns: every macro setup requirement at least +0.604 ns against the library's +0.103 ns; worst macro input +2.092 ns at ss, `func` (hand-off reports) | run 31, `make derate`, `make handoff` |
| SRAM hold checks | at least as strict as the macros' typical view | early check derate 1.0 and 0.11 ns of hold uncertainty at the macros' clock pins: every macro hold requirement +0.054 ns against the library's -0.056 ns, both modes and every hand-off constraint file (`make derate`); worst macro input +0.392 ns at ff | run 31 |
| Shift mode | 25 MHz tester clock on both ports | setup +13.682 ns at ss; hold as in `func` | run 31, sign-off |
| Clock insertion | (review finding I1) at most 5.0 ns mean at ss | 4.814 ns (`cfg_clk`; `clk` 4.751 ns) at ss, 2.739 ns at tt, 1.813 ns at ff (`cfg_clk`) | run 31, sign-off |
| Throughput | at most 560 cycles a sector | 520 cycles | bench `test=workload` |
| Instances | about 37,000 | 42,526 after synthesis in sign-off's count (P = 6) | run 31 |
| Outline | 1.6:1, 45% starting utilization, die at most 4,184,000 um2 | 2,587.2 um x 1,617 um die (4,183,502 um2); 47.7% utilization routed (`make check-final`) | run 31 |
| Boundary | (review finding I3) no shape outside the outline, signal wires 1 um inside it | every pin inside with its outer edge on the outline; 225 wire shapes within 1 um, all at their own pins; abstract and GDS inside the outline | run 31 |
| Flip-flops behind clock gates | at least 92% | 98.3% of 1,922 (`make gated-share-final`) | run 31 |
| Cell list | no excluded instance, no logic cell or buffer of drive 12 or 16 | 0 of 351,596 instances outside the list, fill and taps included; clock nets traced to 2,001 of 2,001 clock pins, no clock buffer or inverter on a data net, 14 clock delay buffers of drive 1 (`clkdlybuf4s25_1`, `clkdlybuf4s18_1`) on data nets (`make listing-final`) | run 31 |
| Clock skew | within 0.6 ns over both clocks | 0.449 ns at ss, 0.215 ns at ff (`make clock-skew-final`) | run 31 |
| Port registers | within 0.2 ns of their clock's mean (review finding R5) | +0.165 ns at ss, +0.114 ns at ff (`make clock-skew-final`); sign-off's port skew 0.169 ns of its 0.5 ns | run 31 |
| Clock-pin slew | sign-off's 150 ps at tt | 117 ps at tt, none of 1,922 pins over | run 31, sign-off |
| Slew and load | 0.5 ns, Liberty's load limits | no pin over either limit at any corner; worst 0.4445 ns at ss, `u_sv3` address | run 31, sign-off |
| Scan | eight chains, lengths within one | 8 chains of 240 and 241; shift simulation passes (`make scan-shift`) | run 31 |
| Reset | no control output unknown after reset | 11 control outputs known from the fourth edge after release on the RTL and the routed netlist (`make reset-x`) | run 31 |
| Power at full load | | 64.2 mW (macros 18.5 mW against the 32 mW goal, an estimate), tt | run 31, sign-off |
| Clock network power | (review finding L2) at most 1.22 mW idle | 10.98 mW at full load, **1.79 mW idle** (1.791 mW always-on), not met (`make power`) | run 31 |
| Idle power | at most 15% of full load (standard cells) | 4.26% (1.91 of 44.90 mW) (`make power`) | run 31 |
| SRAM power | at most 4 mW a macro (estimate) | 3.191 mW the highest, `u_sv0` to `u_sv4` (`make power`) | run 31 |
| Static IR drop | within 3% per rail | 0.018% (0.33 mV) worst | run 31, sign-off |
| DRC, LVS, antennas | clean | DRC clean, LVS clean, no antenna violation, no router violation | run 31, sign-off |
| Gate simulation | the bench on both netlists | 24 of 24 runs pass | run 31, sign-off |
| Bench, coverage, mutants | sign-off bars | 12 of 12 runs pass; 100% of lines and branches; 27 of 30 and 18 of 20 mutants caught | run 31, sign-off |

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
| `make ci` | the test command: lock, design, bench, coverage and mutant checks; the model's self-test; synthesis, floorplan and placement; the floorplan and scan check; `signoff run --early` on the placed database; the cell listing; the clock-gated share; the macro derates |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then the whole `signoff run` and every own check below, the macro derates last since they read the hand-off constraints; fails if any of them fails |
| `make release` | `signoff run --release` (every goal a bar, nothing may stand open) on what `make signoff` built, into `build/signoff/kvtr_engine-release` |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `droute`, `route-repair`, `clock-trim`, `electrical-repair`, `eco`, `final`, `gds` | the flow stages, each saving its database under `build/kvtr_engine/`; from routing on, each stage also writes its parasitics at the slow (maximum RC) and fast (minimum RC) corners, extracted with the kit's rules as sign-off extracts them (`electrical-repair` runs two rounds) |
| `make picture` | the small layout picture `runs/layout.png` from the final database (needs ImageMagick's `convert`) |
| `make handoff` (or `make views`) | the hand-off set in `build/kvtr_engine/handoff`: GDS, LEF abstract checked against the DEF and GDS, netlists with and without physical cells, Liberty and worst-path reports for each corner on its own extraction, the constraints of each mode at each corner with plain port delays (checked against the flow's port by port), the 75 MHz grade's `func` constraints and worst-path reports timed on the same database, SPEF for each corner, power report, cell listing and SHA256SUMS |
| `python3 model/gen_cases.py --start-error --rate R` | the range of start error, in sixteenths of a sample, that the model decodes cleanly at ratio R |
| `make check-floorplan`, `check-final` | utilization, outline, keep-outs, pin sides, macro orientation, clock pins, chains and routing layers, on the placed and the final database |
| `make listing`, `listing-final` | every instance by cell, none outside the cell list; the clock nets traced from both clock ports to every clock pin, and every clock buffer, inverter and delay buffer off them by drive, none of drive 12 or 16 |
| `make derate` | the macros' late derate against the standard cells' slow-to-typical ratio, and every macro setup and hold check as the constraints make it against the macros' Liberty, in both modes and in the hand-off constraints once they exist |
| `make gated-share`, `gated-share-final` | share of flip-flops behind a clock gate |
| `make clock-skew`, `clock-skew-final` | skew over both clocks and port-register arrival, at each corner |
| `make scan-shift`, `reset-x`, `power` | scan shift simulation through every chain, four-state reset simulation, idle against full-load and per-macro power |
| `make early` | `signoff run --early` on the placed database |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

CI runs `.ci/run`, which installs what the checks use and calls `make ci`.
The sign-off checks run beside the flow to placement, and the four checks of
the placed database run side by side with the macro derates. A local run from
a clean clone of commit a1e74ea (release 1.4's flow and checks) with an empty
HOME passed in 11.6 minutes while a flow run shared the machine; one of
commit 0fac59c (release 1.2's RTL) took about 17 minutes under a flow run,
and release 1.0's took 479 s (8.0 minutes) on an idle machine and about 21
minutes on a loaded one, against the 20-minute aim.
Synthesis and placement take most of the time, and their thread count is
pinned. A whole `make signoff` took 86 minutes on 15 cores with nothing else
running (run 15) and is not part of CI.

## Release 1.4

Release 1.4 has the RTL, outline, macros, pins and interface of release 1.3
and its own layout (run 31). The one change is in the constraints of both
modes: the SRAM macros' clock pins carry the clocks' 0.4 ns of setup
uncertainty beside their 0.11 ns of hold uncertainty. A clock uncertainty
set on a pin replaces the clock's for setup and hold alike, and a side that
the pin is not given has none, so release 1.3 timed every macro setup check
without uncertainty. `make derate` now works out the uncertainty at the
macros' clock pins as the timer applies it and fails on release 1.3's
constraints. The hand-off timing reports give the worst setup and hold
slack and path into the macro inputs.

## Release 1.3

Release 1.3 has the RTL, outline, macros, pins, interface and constraints of
release 1.2 apart from two changes, and its own layout (run 30):

- no clock buffer or inverter drives a data net. Synthesis and every
  resizing step have them as don't-use cells, the tree stage releases them
  for the clock-tree builder alone, and the electrical repair tries only the
  driver's own family. The cell listing traces the clock nets from both clock
  ports and fails on a clock cell of drive 12 or 16 off them; on release
  1.2's netlist it finds 87 `clkbuf_16` among 457 clock cells on data nets;
- the SRAM macros' early check derate is 1.0, and their clock pins carry
  0.11 ns of hold uncertainty in place of the clocks' 0.05 ns, so every macro
  hold check is 0.06 ns stricter than the library's figure. Release 1.2's
  1.10 made each 5.6 ps easier. `make derate` compares each macro check, as
  the constraints and the hand-off constraints make it, with the Liberty.

The new layout's first sign-off found two `npc.2` markers, each where an
`o21ai_0` abuts an `and2_0` on its left. The timing ECO stage now moves such
an `and2_0` by a site and stops if a pair is left.

## Release 1.2

Release 1.2 raises the core clock from 75 to 90 MHz on the same outline,
macros, pins, cell list and interface, with the port budgets kept in
nanoseconds. The constraints take the core period from `KVTR_CLK_PERIOD`
(11.111 ns unless set), and `make handoff` writes the 75 MHz grade's
constraints and worst-path reports from the same database. Run 23 timed
release 1.1's database at 11.111 ns and found the misses that decided the
RTL changes (`runs/r23_90mhz_failures.rst`):

- `dec_valid` and `smp_ready` leave from flip-flops of their own, beside
  their pins and on the free core clock, that take the handshake register's
  next value; the best-state search compares before it rotates; the output
  stream's busy flag is a register of its own;
- placement sees the clock gates' early clocks, the root gate's copies stand
  beside it, and `make power` gives the clock network by tree level;
- runs 24 to 28 are the builds on the way (`runs/r24_first_90mhz_build.rst`
  to `runs/r28_third_90mhz_build.rst`): the tree's latency against 5.0 ns,
  congestion in the channel under `u_sv3`, the clock trim's repair, and, in
  run 28, the first whole sign-off run at 90 MHz, which led to the timing
  ECO stage (`make eco`) and to the `dec_valid` flip-flop's clock.

## Status

Closed: the specification, interface and review tables; the reference model
and cases; the full-size RTL; the testbench with twelve runs, locked;
constraints for both modes and both grades; the flow from synthesis through
routing, four post-route stages that extract their parasitics as sign-off
does (post-route repair, clock trim, electrical repair, timing ECO), fill
and GDS; the hand-off set; `make signoff`; releases 1.0 to 1.4. On the
routed block of run 31 every sign-off check passes under the release bars at
90 MHz, and every own check passes. The review of release 1.1 (L1 to L4 in
`doc/design_review.rst`) is closed apart from L2.

What stays thin or open:

- the idle clock network draws 1.79 mW against the 1.22 mW aim of review
  finding L2, 1.791 mW of it in the always-on part (both ports' trees up to
  the gates, the configuration tree with its balancing chain, the ungated
  port and reset registers). Idle power is 4.26% of full load against the
  15% limit;
- sign-off's clock latency is 4.814 ns against the 5.0 ns of review finding
  I1. The tree stage's latency depends on placement, and its slew passes
  can leave slow clock nets after three passes (`runs/r27_tree_trials.rst`);
- setup at ss is +0.091 ns, on the `dec_ready` port path, and the port
  registers stand +0.165 ns from their clock's mean at ss against the
  0.2 ns limit;
- hold at ff is +0.071 ns, and the paths between the clocks keep 0.106 ns
  (into `cfg_clk`) and 0.187 ns (into `clk`) at ff on top of 0.25 ns of port
  skew either way;
- 14 clock delay buffers of drive 1 (13 `clkdlybuf4s25_1`, one
  `clkdlybuf4s18_1`) stand on data nets, placed by the resizer's repair as
  delay cells. The cell list allows them and the listing counts them;
- the poly-cut rule in the timing ECO stage covers the one pair of cells
  that DRC has found (`o21ai_0` with an `and2_0` on its right); other pairs
  with the same fault would show only in DRC;
- in run 31, `make signoff` ran the macro derate check of d1b57ca, which
  did not read the pins' setup uncertainty; the check of a1e74ea was run on
  the same constraints and hand-off files afterwards and passes;
- `make power`'s clock network by level must add up to the timer's clock
  group within 2%; that check has not been seen to fail;
- the post-route stages catch a cell left without pin access (DRT-1231, run
  17) by moving it and routing again; on run 17's database the second
  routing started from 21,911 violations and was not run to the end, so that
  path is not shown to converge. Runs 19 to 31 did not need it;
- the macro paths and macro power rest on the SRAMs' typical view only, so
  sign-off marks them as estimates;
- a sector whose true start lies too far from the programmed `START` can
  come out a symbol late or early. At P = 6 the model check passes start
  errors of -6/16 to +6/16 sample at R = 1.0, -8/16 to +5/16 at R = 1.1 and
  -9/16 to +5/16 at R = 1.2 with 15 sectors a step
  (`python3 model/gen_cases.py --start-error --rate R`); at P = 8 the
  negative ends are one step narrower, so the front end must keep the true
  start within 5/16 sample either way. With 3,000 sectors a step the ends of
  these ranges and of the ratio error's (-0.5% to +0.5%) lose up to about
  one sector in a hundred, mostly to a few bit errors. Some come out a whole
  symbol early instead: about one sector in 1,500 to 3,000 at P = 8's
  negative start ends and at -9/16 for R = 1.2 at P = 6, and about one in
  400 at -0.5% and R = 1.1 at P = 6. One step inward no sector of 3,000 had
  more than one bit wrong, so a front end that must not lose such a sector
  keeps one step inside those ends. About one sector in several hundred has
  a bit error inside the ranges. The ratio error that the model tolerates
  and the 600- and 3,000-sector figures (integration notes, *Conditions of
  use*) come from model runs that are not in the repository;
- CI's time depends on the machine's load (8.0 to about 21 minutes).

## RTL freeze

The RTL is frozen at commit f08a9cb, the reset synchronizer change that run 7
called for. At 45% utilization and 1.6:1, the synthesized area of that commit
(0.2439 mm2 of cells, 0.2559 mm2 with scan, 1.844 mm2 with the macros) gives
a core of 2,567 um by 1,597 um inside a die of 2,587 um by 1,617 um, the
outline used here. Later RTL changes need a reason from a report, a review or
a failing test. The 90 MHz changes (handshake output registers, the
best-state search's compare order and the output stream's busy register)
each have theirs in `runs/r23_90mhz_failures.rst` and
`runs/r24_first_90mhz_build.rst`, and the valid flip-flop's clock in
`runs/r28_third_90mhz_build.rst`. The instance count stays above the planned 37,000 at the
smallest accepted P. Known limits of the algorithm and of the tests are
listed in `doc/design_review.rst` and `runs/`.
