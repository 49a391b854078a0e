# Kankakee-VTR engine

`kvtr_engine` is one joint timing-and-data Viterbi engine of a tape drive
controller. It takes buffered sectors of 512 symbols, sampled asynchronously at
1.0 to 1.2 samples per symbol, and finds the maximum-likelihood path over the
data bit and the sample phase together: interpolators at P = 6 phase offsets,
a 1+D branch-metric unit, 12 add-compare-select units with modulo metrics, a
survivor memory in five SRAM macros and a traceback with a reorder macro. It
is a flat sky130 block (`sky130_fd_sc_hd` and the kit's SRAM macros),
built on the product's restricted cell list. Release 1.1 is signed off at
75 MHz; main is being closed at 90 MHz, a grade that also serves the 75 MHz
product on the same layout.

![Routed layout](runs/layout.png)

The signed-off release is **release 1.1, commit 2a2dbc1**. Main holds
the work towards release 1.2 at 90 MHz, which is not signed off (see *Main
after release 1.1* below); build commit 2a2dbc1 for the signed-off block.
Run 22 built release 1.1: `make signoff`
in a clean clone of 2a2dbc1 built the block from the RTL to GDS, passed the
whole sign-off run and every own check and wrote the hand-off set, and
`signoff run --release` on that build gives SIGNOFF PASS in both modes and at
every corner with nothing open (30 checks); `signoff/pending` is empty.
Release 1.1 shortens the clock tree (mean insertion 4.61 ns at ss, from
7.32 ns), closes with 0.25 ns of skew either way between the two clock ports,
keeps every shape inside the outline with a 1 um wire keep-out, and hands off
constraints that read without the sign-off command. An earlier candidate,
commit 121c574 (run 19), signed off with 7 ps less setup margin than release
1.0 and was not built from a clean clone; it is superseded. Release 1.0 is
commit 05cd4e6 and stays buildable there. Every figure names the run that
gave it; the records are in `runs/`, the release run's in
`runs/r22_release.rst` with its cell listing (`runs/r22_release_cells.txt`)
and report excerpts (`runs/r22_release_excerpts.txt`).

Release 1.1's figures (75 MHz, run 22):

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 75 MHz (13.333 ns) at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | +0.675 ns at ss (release 1.0: +0.250 ns), +3.233 ns at tt, +4.266 ns at ff, `func` | run 22, sign-off |
| Configuration clock | 37.5 MHz, edge-aligned with `clk` | timed with `clk` as related clocks, with 0.25 ns of port skew either way on top of each clock's uncertainty | run 22, sign-off |
| Hold | 50 ps uncertainty, every corner | +0.061 ns at ff, +0.138 ns at tt, +0.422 ns at ss, both modes | run 22, sign-off |
| Shift mode | 25 MHz tester clock on both ports | setup +13.246 ns at ss; hold as in `func` | run 22, sign-off |
| Clock insertion | (review finding I1) at most 5.0 ns mean at ss | 4.61 ns at ss, 2.63 ns at tt, 1.74 ns at ff (release 1.0: 7.32, 4.21, 2.79 ns) | run 22, sign-off |
| Throughput | at most 560 cycles a sector | 520 cycles | bench `test=workload` |
| Phase offsets | 6 to 8, nearest to 37,000 instances | P = 6: 43,542 cells after synthesis | run 3 |
| Instances | about 37,000 | 43,536 after synthesis in sign-off's count | run 22 |
| Outline | 1.6:1, 45% starting utilization, die at most 4,184,000 um2 | 2,587.2 um x 1,617 um die (4,183,502 um2); 47.9% utilization routed (`make check-final`) | run 22 |
| Boundary | (review finding I3) no shape outside the outline, signal wires 1 um inside it | every pin inside with its outer edge on the outline; 223 wire shapes within 1 um, all at their own pins (`make check-final`); abstract and GDS inside the outline | run 22 |
| Flip-flops behind clock gates | at least 92% | 98.3% of 1,914 (`make gated-share-final`) | run 22 |
| Cell list | no excluded instance | 0 of 351,749 instances outside the list, fill and taps included (`make listing-final`) | run 22 |
| Clock skew | within 0.6 ns over both clocks | 0.487 ns at ss, 0.242 ns at ff (`make clock-skew-final`) | run 22 |
| Port registers | within 0.2 ns of their clock's mean (review finding R5) | -0.132 ns at ss, +0.098 ns at ff (`make clock-skew-final`); sign-off's clocks check passes at 0.303 ns of its 0.5 ns, on the core reset synchronizer (release 1.0: 0.182 ns) | run 22 |
| Clock-pin slew | sign-off's 150 ps at tt | 131 ps at tt (release 1.0: 118 ps), none of 1,914 pins over | run 22, sign-off |
| Slew and load | 0.5 ns, Liberty's load limits | no pin over either limit at any corner; worst 0.431 ns at ss, `u_sv3` address (sign-off's electrical check) | run 22, sign-off |
| Scan | eight chains, lengths within one | 8 chains of 239 and 240; shift simulation passes (`make scan-shift`) | run 22 |
| Reset | no control output unknown after reset | 11 control outputs known at every edge from the fourth after release, the first that can carry a transfer, on the RTL and the routed netlist (`make reset-x`) | run 22 |
| Power at full load | | 54.0 mW (macros 15.4 mW against the 32 mW goal, an estimate), tt | run 22, sign-off |
| Clock network power | (review finding I1) | 8.98 mW at full load, 1.43 mW idle (release 1.0: 9.36 and 1.02 mW) (`make power`) | run 22 |
| Idle power | at most 15% of full load (standard cells) | 4.02% (1.53 of 38.0 mW) (`make power`) | run 22 |
| SRAM power | at most 4 mW a macro (estimate) | 2.66 mW the highest, `u_sv0` to `u_sv4` (`make power`) | run 22 |
| Static IR drop | within 3% per rail | 0.013% (0.23 mV) worst, fed over the met5 pins | run 22, sign-off |
| DRC, LVS, antennas | clean | DRC clean, LVS clean, no antenna violation, no router violation | run 22, sign-off |
| Gate simulation | the bench on both netlists | 24 of 24 runs pass, R1 to R4 included | run 22, sign-off |
| Bench, coverage, mutants | sign-off bars | 12 of 12 runs pass; 100% of lines and branches; 27 of 30 and 18 of 20 mutants caught | run 22, sign-off |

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
| `make handoff` (or `make views`) | the hand-off set in `build/kvtr_engine/handoff`: GDS, LEF abstract checked against the DEF and GDS, netlists with and without physical cells, Liberty and worst-path reports for each corner on its own extraction, the constraints of each mode at each corner with plain port delays (checked against the flow's port by port), the 75 MHz grade's `func` constraints and worst-path reports timed on the same database, SPEF for each corner, power report, cell listing and SHA256SUMS |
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
the placed database run side by side. A local run from a clean clone of
commit 71f90f1 (the 90 MHz RTL and flow) with an empty HOME passed in about
10 minutes while two flow runs shared the machine; one of commit 2a2dbc1
passed in 550 s (9.2 minutes) under a similar load; release 1.0's took 479 s (8.0 minutes) on an
idle machine and about 21 minutes on a loaded one, against the 20-minute aim.
Synthesis and placement take most of the time, and their thread count is
pinned. A whole `make signoff` took 86 minutes on 15 cores with nothing else
running (run 15) and is not part of CI.

## Main after release 1.1

Main holds the 90 MHz grade (`clk` 11.111 ns, `cfg_clk` 22.222 ns, the same
port budgets in nanoseconds), which is not signed off. The constraints take
the core period from `KVTR_CLK_PERIOD` (11.111 ns unless set), and `make
handoff` writes the 75 MHz grade's constraints and worst-path reports from
the same database. Run 23 timed release 1.1's database at 11.111 ns: setup
missed by 1.547 ns at ss on `dec_valid`, by 1.402 ns in the best-state
search, by 1.125 ns on `dec_ready` and by 0.035 ns on the root gate's
enable (`runs/r23_90mhz_failures.rst`). Since then:

- `dec_valid` and `smp_ready` leave from flip-flops of their own, placed
  beside their pins; the best-state search compares the two states of each
  phase before rotating them into window order; the output stream's busy
  flag is a register of its own. The locked bench passes unchanged (12 of 12
  runs, 520 cycles a sector), with 100% of lines and branches and 27 of 30
  and 18 of 20 mutants caught, as in release 1.1;
- placement sees the clock gates' early clocks, the root gate's copies stand
  beside it, one macro keep-out procedure serves every stage, and `make
  power` gives the clock network's power by tree level (review of release
  1.1, L1 to L4 in `doc/design_review.rst`);
- run 24, the first 90 MHz build, reached GDS: sign-off's timing missed setup
  by 0.035 ns at ss and read 5.557 ns of mean clock latency against 5.0 ns,
  since the sample stream's front, held at the west edge, took the always-on
  tree there (`runs/r24_first_90mhz_build.rst`);
- run 25 held only the output registers: its tree came out 0.7 ns earlier
  (branch means 4.99 to 5.39 ns at the tree stage) and it routed with setup
  at -0.000 ns after the post-route repair, but its clock trim stopped on
  congested guides in the channel under `u_sv3` (`runs/r25_second_90mhz_build.rst`);
- run 26 kept logic out of that channel with a soft blockage (the flow on
  main): global routing no longer overflowed, but the tree came out 0.4 ns
  later than run 25's and the clock trim stopped in the resizer, which needs
  a global route for each net it changes while it repairs on extracted wires
  (`runs/r26_south_channel.rst`).

Open for release 1.2: a 90 MHz build through sign-off, the own checks and
the hand-off set; a clock trim whose repair does not depend on global routes
of the nets it changes; the clock latency against 5.0 ns, which moved by
0.4 ns between runs 25 and 26 since the tree stage's slew passes leave up to
six of 27 slow clock nets after three passes; the idle clock power
against 1.22 mW (release 1.1's netlist reads 1.717 mW at 90 MHz, 1.714 mW of
it always-on); the release records, the integration notes for both grades
and a `--record` run. The integration notes and the specification's
implementation figures still describe release 1.1.

## Status

Closed: the specification, interface and review tables; the reference model
and cases; the full-size RTL, frozen; the testbench with twelve runs, now
locked; constraints for both modes; the flow from synthesis through routing,
three post-route stages that extract their parasitics as sign-off does, fill
and GDS; the hand-off set; `make signoff`; releases 1.0 and 1.1. On the
routed block of run 22 every sign-off check passes under the release bars,
and every own check passes: utilization and outline with the boundary, cell
listing, clock-gated share, clock skew and port registers, scan shift,
four-state reset, idle and per-macro power. The review of release 1.0 (I1 to
I4 in `doc/design_review.rst`) is closed by release 1.1, apart from what is
listed below.

What stays thin or open:

- the clock network draws 1.43 mW in idle against release 1.0's 1.02 mW.
  The root gate's registers hang on region copies of it, which sit on
  the always-on tree, so that tree now reaches across the die and runs in
  idle. Idle power is 4.02% of full load against the 15% limit;
- hold at ff is +0.061 ns;
- the cross-clock paths hold 0.25 ns of port skew either way with 0.078 ns
  (into `cfg_clk`) and 0.105 ns (into `clk`) to spare at ff;
- sign-off's port skew is 0.303 ns of its 0.5 ns limit, on the core reset
  synchronizer's second stage (release 1.0: 0.182 ns); the own check, which
  counts the port registers of the data interfaces, reads -0.132 ns at ss;
- the root gate's enable logic is moved beside the gate by the clock-tree
  stage after placement (`runs/r20_root_gate_enable.rst`), since the placer
  times ideal clocks and cannot see that the gate's check comes 4 ns early;
- the post-route stages catch a cell left without pin access (DRT-1231, run
  17) by moving it and routing again; on run 17's database the second
  routing started from 21,911 violations and was not run to the end, so that
  path is not shown to converge. Runs 19 to 22 did not need it;
- the macro paths and macro power rest on the SRAMs' typical view only, so
  sign-off marks them as estimates;
- a sector whose true start lies too far from the programmed `START` can
  come out a symbol late. The model check passes start errors of -6/16 to
  +6/16 sample at R = 1.0, -8/16 to +5/16 at R = 1.1 and -9/16 to +5/16 at
  R = 1.2 (`python3 model/gen_cases.py --start-error --rate R`);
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
`runs/r24_first_90mhz_build.rst`. The instance count stays above the planned 37,000 at the
smallest accepted P. Known limits of the algorithm and of the tests are
listed in `doc/design_review.rst` and `runs/`.
