# Kankakee-VTR engine

`kvtr_engine` is one joint timing-and-data Viterbi engine of a tape drive
controller. It takes buffered sectors of 512 symbols, sampled asynchronously at
1.0 to 1.2 samples per symbol, and finds the maximum-likelihood path over the
data bit and the sample phase together: interpolators at P = 6 phase offsets,
a 1+D branch-metric unit, 12 add-compare-select units with modulo metrics, a
survivor memory in five SRAM macros and a traceback with a reorder macro. It
is a flat sky130 block (`sky130_fd_sc_hd` and the kit's SRAM macros),
built on the product's restricted cell list. Release 1.3 is signed off at
90 MHz; the same layout serves the 75 MHz product, timed on the 90 MHz
database.

![Routed layout](runs/layout.png)

The signed-off release is **release 1.3, commit 20526a1**. Run 30 built it:
a clean clone of commit f2d10af built by `make` from the RTL to GDS, brought
forward to 20526a1 (the timing ECO stage moves an `and2_0` off an abutting
`o21ai_0`, for rule npc.2), so the ECO stage and everything after it were
built again. On 20526a1, `make signoff` passed the whole sign-off run and
every own check and wrote the hand-off set, and `signoff run --release`
from the project's checkout gives SIGNOFF PASS in both modes and at every
corner with nothing open; `signoff/pending` is empty. The content stamps
show every stage's inputs equal to those of 20526a1, and the later commits
change only documents, records and `runs/signoff.csv` (renewed from run 30
by `signoff run --record`), but a fresh clone was not built from the start. The run record is `runs/r30_release.rst`, with the table of release
1.2 against release 1.3, its cell listing (`runs/r30_release_cells.txt`) and
report excerpts (`runs/r30_release_excerpts.txt`).

Release 1.2 (commit 8d58162) is no longer signed off. Its routed netlist has
87 `clkbuf_16` and 370 other clock buffers, inverters and delay buffers on
data nets. The cell list does not allow a buffer of drive 16 there, and the
listing of that release could not show it. Its constraints set an early check
derate of 1.10 on the SRAM macros, which made every macro hold check 5.6 ps
easier than the library's figure. Release 1.3 mends both on a new layout. Releases 1.2, 1.1 (commit 2a2dbc1, 75 MHz)
and 1.0 (commit 05cd4e6) stay buildable at their commits.

Release 1.3's figures (90 MHz, run 30):

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 90 MHz (11.111 ns) at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | +0.162 ns at ss, +2.014 ns at tt, +2.720 ns at ff, `func` | run 30, sign-off |
| 75 MHz grade | timed on the same database | +1.824 ns at ss, +3.805 ns at tt, +4.452 ns at ff (hand-off reports; not signed off on its own) | run 30, `make handoff` |
| Configuration clock | 45 MHz (22.222 ns), edge-aligned with `clk` | timed with `clk` as related clocks with 0.25 ns of port skew either way; hold between the clocks +0.111 and +0.142 ns at ff | run 30, sign-off |
| Hold | 50 ps uncertainty, at least +0.050 ns at every corner | +0.081 ns at ff, +0.173 ns at tt, +0.427 ns at ss, both modes | run 30, sign-off |
| SRAM hold checks | at least as strict as the macros' typical view | early check derate 1.0 and 0.11 ns of hold uncertainty at the macros' clock pins: every macro hold requirement +0.054 ns against the library's -0.056 ns, both modes and every hand-off constraint file (`make derate`) | run 30 |
| Shift mode | 25 MHz tester clock on both ports | setup +13.718 ns at ss; hold as in `func` | run 30, sign-off |
| Clock insertion | (review finding I1) at most 5.0 ns mean at ss | 4.897 ns (`clk`; `cfg_clk` 4.874 ns) at ss, 2.771 ns at tt, 1.834 ns at ff (`cfg_clk`) | run 30, sign-off |
| Throughput | at most 560 cycles a sector | 520 cycles | bench `test=workload` |
| Instances | about 37,000 | 42,526 after synthesis in sign-off's count (P = 6) | run 30 |
| Outline | 1.6:1, 45% starting utilization, die at most 4,184,000 um2 | 2,587.2 um x 1,617 um die (4,183,502 um2); 47.7% utilization routed (`make check-final`) | run 30 |
| Boundary | (review finding I3) no shape outside the outline, signal wires 1 um inside it | every pin inside with its outer edge on the outline; 243 wire shapes within 1 um, all at their own pins; abstract and GDS inside the outline | run 30 |
| Flip-flops behind clock gates | at least 92% | 98.3% of 1,922 (`make gated-share-final`) | run 30 |
| Cell list | no excluded instance, no logic cell or buffer of drive 12 or 16 | 0 of 351,888 instances outside the list, fill and taps included; clock nets traced to 2,001 of 2,001 clock pins, no clock buffer or inverter on a data net, 16 `clkdlybuf4s25_1` (drive 1) on data nets (`make listing-final`) | run 30 |
| Clock skew | within 0.6 ns over both clocks | 0.368 ns at ss, 0.230 ns at ff (`make clock-skew-final`) | run 30 |
| Port registers | within 0.2 ns of their clock's mean (review finding R5) | +0.125 ns at ss, +0.120 ns at ff (`make clock-skew-final`); sign-off's port skew 0.169 ns of its 0.5 ns | run 30 |
| Clock-pin slew | sign-off's 150 ps at tt | 122 ps at tt, none of 1,922 pins over | run 30, sign-off |
| Slew and load | 0.5 ns, Liberty's load limits | no pin over either limit at any corner; worst 0.444 ns at ss, `u_sb0` address | run 30, sign-off |
| Scan | eight chains, lengths within one | 8 chains of 240 and 241; shift simulation passes (`make scan-shift`) | run 30 |
| Reset | no control output unknown after reset | 11 control outputs known from the fourth edge after release on the RTL and the routed netlist (`make reset-x`) | run 30 |
| Power at full load | | 64.6 mW (macros 18.5 mW against the 32 mW goal, an estimate), tt | run 30, sign-off |
| Clock network power | (review finding L2) at most 1.22 mW idle | 11.31 mW at full load, **1.84 mW idle** (1.839 mW always-on), not met (`make power`) | run 30 |
| Idle power | at most 15% of full load (standard cells) | 4.33% (1.96 of 45.26 mW) (`make power`) | run 30 |
| SRAM power | at most 4 mW a macro (estimate) | 3.191 mW the highest, `u_sv0` to `u_sv4` (`make power`) | run 30 |
| Static IR drop | within 3% per rail | 0.023% (0.41 mV) worst | run 30, sign-off |
| DRC, LVS, antennas | clean | DRC clean, LVS clean, no antenna violation, no router violation | run 30, sign-off |
| Gate simulation | the bench on both netlists | 24 of 24 runs pass | run 30, sign-off |
| Bench, coverage, mutants | sign-off bars | 12 of 12 runs pass; 100% of lines and branches; 27 of 30 and 18 of 20 mutants caught | run 30, sign-off |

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
a clean clone of commit 0c75747 (release 1.3's flow and checks) with an empty
HOME passed in 13.6 minutes while a sign-off run shared the machine; one of
commit 0fac59c (release 1.2's RTL) took about 17 minutes under a flow run,
and release 1.0's took 479 s (8.0 minutes) on an idle machine and about 21
minutes on a loaded one, against the 20-minute aim.
Synthesis and placement take most of the time, and their thread count is
pinned. A whole `make signoff` took 86 minutes on 15 cores with nothing else
running (run 15) and is not part of CI.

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
and GDS; the hand-off set; `make signoff`; releases 1.0 to 1.3. On the
routed block of run 30 every sign-off check passes under the release bars at
90 MHz, and every own check passes. The review of release 1.1 (L1 to L4 in
`doc/design_review.rst`) is closed apart from L2.

What stays thin or open:

- the idle clock network draws 1.84 mW against the 1.22 mW aim of review
  finding L2, 1.839 mW of it in the always-on part (both ports' trees up to
  the gates, the configuration tree with its balancing chain, the ungated
  port and reset registers). Idle power is 4.33% of full load against the
  15% limit;
- sign-off's clock latency is 4.897 ns against the 5.0 ns of review finding
  I1, 0.155 ns later than release 1.2's 4.742 ns. The tree stage's latency
  depends on placement, and the synthesis without clock buffers gave a
  different placement (latest branch 5.290 ns at ss on placement estimates,
  against 5.150 ns in release 1.2); its slew passes can leave slow clock nets
  after three passes (`runs/r27_tree_trials.rst`);
- hold at ff is +0.081 ns, and the paths between the clocks keep 0.111 ns
  (into `cfg_clk`) and 0.142 ns (into `clk`) at ff on top of 0.25 ns of port
  skew either way;
- 16 clock delay buffers (`clkdlybuf4s25_1`, drive 1) stand on data nets,
  placed by the resizer's repair as delay cells. The cell list allows them
  and the listing counts them;
- the poly-cut rule in the timing ECO stage covers the one pair of cells
  that DRC has found (`o21ai_0` with an `and2_0` on its right); other pairs
  with the same fault would show only in DRC;
- release 1.3 was built from a clean clone of f2d10af brought forward to
  20526a1, with every stage's inputs equal by their content stamps; a fresh
  clone was not built from the start;
- `make power`'s clock network by level must add up to the timer's clock
  group within 2%; that check has not been seen to fail;
- the post-route stages catch a cell left without pin access (DRT-1231, run
  17) by moving it and routing again; on run 17's database the second
  routing started from 21,911 violations and was not run to the end, so that
  path is not shown to converge. Runs 19 to 30 did not need it;
- the macro paths and macro power rest on the SRAMs' typical view only, so
  sign-off marks them as estimates;
- a sector whose true start lies too far from the programmed `START` can
  come out a symbol late. At P = 6 the model check passes start errors of
  -6/16 to +6/16 sample at R = 1.0, -8/16 to +5/16 at R = 1.1 and -9/16 to
  +5/16 at R = 1.2 with 15 sectors a step
  (`python3 model/gen_cases.py --start-error --rate R`); at P = 8 the
  negative ends are one step narrower, so the front end must keep the true
  start within 5/16 sample either way. With 600 sectors a step the ends of
  each range lose about one sector in a hundred to a few bit errors, and
  about one in several hundred has a bit error inside them (1 of 600 at
  R = 1.0). The ratio error that the model tolerates (integration notes,
  *Conditions of use*) and the 600-sector figures come from model runs that
  are not in the repository;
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
