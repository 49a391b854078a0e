Kankakee-VTR engine specification
=================================

Kankakee-VTR (``kvtr_engine``) is one joint timing-and-data Viterbi engine of
the tape drive controller. The controller carries eight of them, one for each
pair of tracks of the 16-track head. Each engine takes buffered sectors of 512
symbols, sampled asynchronously at up to 1.2 samples per symbol, and finds the
maximum-likelihood path over the data bit and the sample phase together. It is
built in sky130 (``sky130_fd_sc_hd`` and the kit's SRAM macros) at 90 MHz as
one flat hardened block, on the restricted cell list described below. The
same block serves the 75 MHz product.

The ports, registers and stream formats are specified in the interface
document (:doc:`interface`). This document gives the algorithm exactly, then
the hardware that runs it: pipeline, memories, clocks, resets, scan, cell list,
floorplan and the budgets behind them. The reference model in ``model/``
follows the algorithm section bit for bit.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``NUM_PHASES`` (P)
     - 6 (planned 8, 6 to 8 accepted)
     - quantized phase offsets per sample
   * - ``SYMBOLS``
     - 512
     - symbols per sector
   * - ``RATIO_FRAC``
     - 12
     - fraction bits of the reference position below 1/P sample
   * - ``METRIC_BITS``
     - 11
     - path metric width, modulo arithmetic
   * - ``BM_BITS``
     - 7
     - branch metric width after saturation
   * - ``TRACK_DELAY`` (D)
     - 12
     - symbols between a best state and the window shift it steers

P is a parameter of the RTL and of the model. Every number below that depends
on it is given as a formula, with the value at P = 6, the built
configuration. The choice of P is explained under *Sizes*.

Algorithm
---------

Samples
~~~~~~~

A sector arrives as B beats of four 8-bit two's complement samples, so it holds
samples x[0] to x[4B-1], x[4w] being bits 7:0 of beat w. Any sample index at or
beyond 4B reads as zero. At most 256 beats are kept; later beats of the same
sector are dropped (see *Sector rules* in the interface document).

Reference position
~~~~~~~~~~~~~~~~~~

Positions are counted in units of 1/P sample. The reference position of symbol
k (k = 0 to 511) is

.. math::

   A_k = \mathrm{START} \cdot 2^{12} + k \cdot \mathrm{RATIO}, \qquad
   r_k = \lfloor A_k / 2^{12} \rfloor

where START = P + floor(P/2) + ``START.EXTRA`` is the start offset, the
expected position of symbol 0 (1.5 samples and up), and
RATIO is the register of that name, the ratio R of samples per symbol times
P times 4096. R = 1.0 is RATIO = 24576 and R = 1.2 is RATIO = 29491 at P = 6.
The engine is specified for R from 1.0 to 1.2.

Window shift
~~~~~~~~~~~~

The phase of a path is kept as a label p in 0 to P-1. Label p stands for an
offset o from the reference, in 1/P sample, with o congruent to p modulo P and
o inside the window [s_k, s_k + P - 1]. The window shift s_k is a signed
integer that follows the best path, so that labels P-1 and 0 of live paths lie
1/P apart and a path that drifts past a whole sample changes its label by one,
not its position by a sample.

The window of symbol k starts at position B_k = r_k + s_k. Its slot j
(0 to P-1) is at position B_k + j, and label p sits in slot

.. math::

   j(p) = (p - s_k) \bmod P .

The best state of symbol k is the state with the smallest path metric after
that symbol (modulo compare). Among equal metrics it is the first in window
order, which starts at slot floor(P/2) and runs up through slot P-1, then
slot 0 up to slot floor(P/2) - 1, with bit 0 ahead of bit 1 in each slot. So
when the metrics carry no information (a flat signal, or the first symbols),
the best state sits in the centre and the window holds still.

s_k is -floor(P/2) for k < D, which puts label 0, the programmed start offset,
in the centre slot. For k >= D the shift moves by at most one a symbol, steered
by the best state of symbol k - D:

1. p* is the label of the best state of symbol k - D.
2. e = ((p* - s_{k-D}) mod P) + s_{k-D} - s_{k-1} is the position of that state
   in the window of symbol k - 1.
3. s_k = s_{k-1} + 1 if e >= floor(P/2) + 1, s_{k-1} - 1 if e <= floor(P/2) - 2,
   and s_{k-1} otherwise.

So the best path is held in slot 2 or 3 at P = 6, and the seam between labels
P-1 and 0 stays about half a sample away from it. When s moves up by one, the
label in slot 0 moves to slot P-1, one sample later, and the other labels keep
their positions. That is the only place where a path jumps by a sample. It
mostly hits paths far from the best, but the decoded path can jump too, and its
phase label does not show it. D is fixed so that the hardware can pipeline the
search for the best state. s_k starts again at -floor(P/2) at each sector
start.

Interpolation
~~~~~~~~~~~~~

Slot j reads base sample m = floor((B_k + j) / P) at fraction q = (B_k + j)
mod P, and the interpolated value is

.. math::

   y_j = \mathrm{sat}_8\left( \left( \sum_{t=0}^{3} H_q[t] \, x[m-1+t] + 32 \right) \gg 6 \right)

with an arithmetic shift and saturation to -128 to 127. H_q[t] is the cubic
Lagrange coefficient for taps at -1, 0, 1 and 2 and fraction mu = q/P, times 64,
rounded half away from zero:

.. math::

   h_0 = -\frac{\mu(\mu-1)(\mu-2)}{6},\quad
   h_1 = \frac{(\mu+1)(\mu-1)(\mu-2)}{2},\quad
   h_2 = -\frac{(\mu+1)\mu(\mu-2)}{2},\quad
   h_3 = \frac{(\mu+1)\mu(\mu-1)}{6}

At P = 6, the built configuration, the table is:

.. list-table::
   :header-rows: 1

   * - q
     - H[0]
     - H[1]
     - H[2]
     - H[3]
   * - 0
     - 0
     - 64
     - 0
     - 0
   * - 1
     - -3
     - 57
     - 11
     - -2
   * - 2
     - -4
     - 47
     - 24
     - -3
   * - 3
     - -4
     - 36
     - 36
     - -4
   * - 4
     - -3
     - 24
     - 47
     - -4
   * - 5
     - -2
     - 11
     - 57
     - -3

At P = 8 it is:

.. list-table::
   :header-rows: 1

   * - q
     - H[0]
     - H[1]
     - H[2]
     - H[3]
   * - 0
     - 0
     - 64
     - 0
     - 0
   * - 1
     - -2
     - 59
     - 8
     - -1
   * - 2
     - -4
     - 53
     - 18
     - -3
   * - 3
     - -4
     - 45
     - 27
     - -3
   * - 4
     - -4
     - 36
     - 36
     - -4
   * - 5
     - -3
     - 27
     - 45
     - -4
   * - 6
     - -3
     - 18
     - 53
     - -4
   * - 7
     - -1
     - 8
     - 59
     - -2

The sample of label p is y_{j(p)}. In hardware the P interpolators are fixed
to one fraction each, and their outputs are rotated into label order.

Branch metrics
~~~~~~~~~~~~~~

The channel is 1+D partial response, so a transition from a state with bit b'
into a state with bit b has the ideal level LEVEL[b + b'], programmed as three
signed 8-bit values. For label p and level index v (0, 1 or 2):

.. math::

   \mathrm{bm}_k(p, v) = \min\left(127,\ (y_{j(p)} - \mathrm{LEVEL}[v])^2 \gg \mathrm{SHIFT}\right)

The error is exact (9 bits), its square is 16 bits unsigned, and SHIFT is 0 to
15. That gives 3P metrics a symbol, 18 at P = 6.

States and recursion
~~~~~~~~~~~~~~~~~~~~

A state is (p, b), index i = 2p + b, so there are 2P states. Its six
predecessors are numbered by the decision c = 2t + b' for t = 0, 1, 2 and
b' = 0, 1, with predecessor label p' = (p + t - 1) mod P. t = 0 is a step of
+1/P sample from p-1, t = 1 no step, and t = 2 a step of -1/P sample from p+1.
The candidates are

.. math::

   \Lambda_c = (M_{k-1}(2p' + b') + \mathrm{bm}_k(p, b + b')) \bmod 2^{11}

Path metrics are 11-bit and compared modulo 2^11: a is less than b when bit 10
of (a - b) mod 2^11 is set. Candidate c wins when it is less than every
candidate with a lower number and no candidate with a higher number is less
than it, so ties go to the lowest c. Then M_k(i) is the winner's candidate and
the decision d_k(i) = c, three bits. At the start of a sector M_{-1}(i) = 0 for
every state.

Every state reaches every other in at most floor(P/2) + 1 symbols, so the
spread of the metrics stays under (floor(P/2) + 1) x 127 = 508 at P = 6, and
the modulo compare is exact as long as the spread is under 1024.

Traceback
~~~~~~~~~

After symbol 511 the end state is the best state of symbol 511, as defined
for the window shift. From it the path is traced back: state i_k = 2p_k +
b_k gives the symbol's bit b_k and phase p_k, and with c = d_k(i_k) the state
before it is i_{k-1} = 2((p_k + (c >> 1) - 1) mod P) + (c & 1), down to k = 0.
The decision of symbol 0 is stored but not used.

The output carries, for each symbol, the bit b_k and the phase label p_k. The
phase is the path's offset from the reference modulo one sample, in 1/P
sample.

Sector length
~~~~~~~~~~~~~

The highest sample that symbol k reads is floor((B_k + P - 1) / P) + 2. With
the window shift at its start value, a sector therefore needs

.. math::

   L_{min} = \left\lfloor \frac{r_{511} - \lfloor P/2 \rfloor + P - 1}{P} \right\rfloor + 3

samples, and a path whose window has moved up by s_511 + floor(P/2) needs
that many 1/P samples more. At R = 1.2 and the largest start offset
(START.EXTRA = 31, 6.67 samples) that is 623 samples at P = 6 and 621 at
P = 8, or 156 beats. The
lowest sample read is floor(B_k / P) - 1, which is never below zero because
START is at least 1.5 samples, R is at least 1 and s moves by at most 1/P
sample a symbol. A sector that reads a sample at or beyond 4B is decoded with
zeros there and sets ``STATUS.SHORT``.

Pipeline
--------

The forward path takes seven clock edges from the sample-buffer read to the
survivor write, and one symbol a cycle. Within a sector it never stalls: a
forward pass starts only when its sector is complete in the sample buffer and
its survivor half is free.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register written
     - Work in the cycle before
   * - E0
     - sample-buffer read address (in the macro)
     - window position B_k, word address
   * - E1
     - window register (two words, five samples used)
     - read data after the falling edge, merged with the held word
   * - E2
     - interpolator partial sums
     - base select, constant products, carry-save reduction
   * - E3
     - samples in label order
     - final add, rounding, saturation, rotation
   * - E4
     - branch-metric partial sums
     - errors against the three levels, squares
   * - E5
     - branch metrics
     - final add, shift, saturation
   * - E6
     - path metrics and decisions
     - add, compare, select
   * - E7
     - survivor write (in the macros)
     - decisions to the data pins

The per-sector settings (RATIO, START, LEVELS, SHIFT) are captured when the
sector's first beat is accepted, and travel with the sector: each stage takes
its copy with the first-symbol flag. The best-state search that steers the
window shift runs on the E6 metrics and has D = 12 symbols to reach the
address generator.

Traceback starts when the forward pass has written symbol 511, the best end
state is known and a reorder slot is free. It reads one survivor word a cycle
from address 511 down, and writes the reorder memory one 32-bit word every
eight symbols, from word 63 of its slot down. The forward pass of sector n+2,
which writes the same survivor half as sector n, waits until the traceback of
sector n has read address 0. Each survivor half keeps its own end state.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
     - Port 0 (write)
     - Port 1 (read)
   * - ``u_sb0``, ``u_sb1``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - samples, one sector each, ping-pong
     - sample stream
     - window
   * - ``u_sv0`` to ``u_sv4``
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - decisions, bits 8m+7:8m in ``u_sv``\ m, address 512h + k
     - forward pass
     - traceback
   * - ``u_ro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - output symbols, four slots of 64 words
     - traceback
     - decision stream

Port 0 only writes and port 1 only reads. The sector scheme keeps the two
ports of one macro on different sectors, so no word is written and read in the
same cycle. Each port has its own clock gate, opened only in cycles that use
it, because the macros' Liberty charges energy on every clock edge. The macros
give read data after the falling edge and have only a typical timing view.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Drives
   * - ``clk``
     - 11.111 ns
     - chip clock tree
     - the core, the macros
   * - ``cfg_clk``
     - 22.222 ns
     - divided from the core source, rising edges on every other ``clk`` rising edge
     - AXI4-Lite and the configuration registers
   * - both, in ``shift``
     - 40 ns
     - tester clock, in phase on both ports
     - scan chains

The block is signed off at these periods, the 90 MHz grade. The 75 MHz product
runs the same layout at 13.333 and 26.667 ns; its constraints are written from
the signed-off database and timed there, but that grade is not signed off on
its own. Port budgets are set in nanoseconds by the chip's wires and are the
same for both grades.

The two clocks are synchronous and are timed together, so the core reads the
active configuration registers directly, without synchronizers. The register
bank changes only on a commit or on the configuration reset, each on one
``cfg_clk`` edge, which is also a ``clk`` edge.

``clk`` feeds a root clock gate and a small always-on branch. The always-on
branch holds the reset synchronizer, the idle control and the front of the
sample stream (``smp_ready`` and the beat that is being accepted). The root
gate opens whenever the engine holds a sector or a beat is offered, and closes
a few cycles after the last decision beat. Behind it every pipeline stage,
every memory port and every register bank has its own gate, whose enable is
the valid of the data entering it, so at least 92% of the flip-flops are
behind a clock gate. In idle only the always-on branch, the configuration
interface and leakage draw power, which keeps idle standard-cell power under
15% of full load. All gates are ``sdlclkp`` cells with ``scan_en`` on their
test enable.

Clock skew is held within 0.6 ns over the registers of both clocks, which
needs the configuration tree balanced against the much larger core tree.
Registers on port paths are held within 0.2 ns of their clock's mean arrival
at every corner, because sign-off allows 3% of the period or 500 ps there and
the sample-port registers sit on the always-on branch while the decision-port
registers sit behind two gates.

Resets
------

Each reset passes a two-stage synchronizer on its own clock, and only the
second stage leaves it. A handshake register takes the second stage one edge
later and clears the port handshakes (``smp_ready``, ``dec_valid``, and the
AXI4-Lite ready and valid outputs) synchronously. ``smp_ready`` and
``dec_valid`` leave the block from flip-flops of their own, placed beside
their pins, which take the handshake register's next value together with the
stream's next state, so they change on the same edges as the handshake
register. Both run on the free core clock, not behind the root clock gate,
whose enable is unknown until the logic reset. A logic register, low only
while both the handshake register and the second stage are low, clears the
logic behind them one cycle after the handshakes and releases it on the same
edge as the handshakes. The logic may use
asynchronous clears, since their reset net comes from a register and its
recovery and removal are timed. A handshake therefore never changes between
clock edges, and no port accepts a transfer while the logic behind it is in
reset.

The minimum lengths in the interface document are four cycles of the reset's
own clock: two for the synchronizer, one for the handshakes and one for the
logic. The configuration registers that the core reads are cleared on one
``cfg_clk`` edge, so a sector that starts next to a configuration reset gets
either the old or the reset settings. Nothing in the core depends on the
configuration reset otherwise.

In ``test_mode`` the synchronizers are bypassed, so the tester controls both
resets directly during capture.

The clears act on the reset level. A simulator that starts every register at
zero never sees a falling edge on a reset that is low from time zero, and a
register behind a closed clock gate is then never cleared. The testbench
therefore runs the clocks with both resets high for a few cycles after power-up
and then asserts them.

Scan
----

Every flip-flop is replaced by its sky130 scan equivalent after synthesis, and
the flip-flops are stitched by location into eight chains whose lengths differ
by at most one. ``scan_in[n]`` and ``scan_out[n]`` are chain n. No chain ends
on the first stage of a synchronizer. The cell list bans plain latches, so
there are no lock-up latches. A chain that passes from ``cfg_clk`` to ``clk``
flip-flops relies on the balanced trees and on hold repair in ``shift``, where
both clock ports carry the 25 MHz tester clock in phase. ``scan_en`` is left
free during implementation so that shift paths get hold repair, and is held by
case analysis in the sign-off modes. The tester holds both resets high while it
shifts, since a clear would empty the chains, and the shift mode's constraints
hold them there too. Capture cycles, in which the tester may pulse a reset, are
not a sign-off mode of this block.

Cell list
---------

The product's restricted cell list is applied at build time by a script that
reads the installed ``sky130_fd_sc_hd`` Liberty and LEF, writes a filtered
Liberty for each corner and writes the matching don't-use list. The kit's own
LEF, GDS and decks are used unchanged. Removed are:

- every AND-OR-invert and OR-AND-invert cell with exactly four inputs
  (``a211oi``, ``a22oi``, ``a2bb2oi``, ``a31oi``, ``o211ai``, ``o22ai``,
  ``o2bb2ai``, ``o31ai``), at every drive;
- ``nand4``, ``nor4`` and their inverted-input variants, and the four-input
  multiplexers (``mux4``, ``muxb4to1``);
- every latch except the integrated clock gates ``dlclkp`` and ``sdlclkp``;
- every logic cell, buffer and inverter of drive 12 or 16, clock inverters
  included.

Clock buffers (``clkbuf``) and clock gates of every drive stay, for the clock
network only. Synthesis and every resizing and repair step of the flow have the
clock buffers and inverters as don't-use cells, and only the clock-tree stage
and the flow's own clock procedures place them, so the wide data nets become
trees of buffers of drive 8 or less. Delay cells (``dlygate``, ``dlymetal``,
``clkdlybuf``) stay, since none has a drive of 12 or 16.

A second script lists every instance of the final routed netlist by cell,
including every buffer, clock and hold cell that the tools add, and fails on
any cell outside the list. It also traces the clock nets from ``clk`` and
``cfg_clk`` through buffers, inverters and clock gates to every register and
macro clock pin, and fails unless it reaches every clock pin. Every clock
buffer, clock inverter and clock delay buffer whose output is not a clock net
is listed by drive, and one of drive 12 or 16 fails the listing. A clock
buffer whose input is a clock net and whose output drives nothing is a
balancing load of the tree builder and is listed apart.

Floorplan
---------

The block is a rectangle of 1.6 to 1 with signals on met1 to met4 and the
power grid on met4 and met5. Data flows from west to east.

.. code-block:: text

    N +---------------------------------------------------------------+
      |  input    |  u_sv0     u_sv1     u_sv2  (write faces down) |     |
      |  logic    |  ......... read channel, traceback capture ... | u_ro|
      |  u_sb1 MX |                                                |     |
    W |  window   |  interp -> rotate -> BMU -> ACS ring           | tb  | E
      |  u_sb0 R0 |                                -> decisions    | out |
      |  input    |  ......... read channel, traceback capture ... |     |
      |  logic    |       u_sv3       u_sv4  (write faces up)     |     |
    S +---------------------------------------------------------------+
         axi_*, resets, scan            clk, cfg_clk (u_sv3 to u_sv4 gap)

The sample-buffer macros stand near mid-height at the west, their read faces
(north face of the macro, mirrored for ``u_sb1``) toward each other about
150 um apart, so both feed the window register in the channel between them.
Each read data pin is buffered there. Their write faces look north and south
into room for the input logic. The survivor macros stand in two rows, three
on top and two below, with their write faces toward the central band that holds the interpolators,
the branch-metric unit and the ACS array, and their read faces toward channels
along the core's top and bottom edges, where the traceback's capture registers
sit. Traceback, the reorder macro and the decision stream take the east end.
The ACS units are placed as a folded ring, labels 0 to P/2-1 along one row and
P-1 down to P/2 along the other, so every predecessor is a neighbour.

The 32x256 macro has ``addr1[7:4]`` of its read port on the south face beside
the write port, so the halo and channel scripts keep that face routable for
``u_sb0``, ``u_sb1`` and ``u_ro``. Every macro keeps at least 40 um to the
core edge on faces with pins and 60 um to other macros. The clock pins stand
on the south edge under the gap between ``u_sv3`` and ``u_sv4``, which is
centred on the core, computed from the placed macros, so the root climbs
straight into the central band.

Sizes
~~~~~

The plan expected about 31,000 cells after synthesis at P = 8. Synthesis with
the fast adders and the delay mapping that timing needs gave 58,567 cells at
P = 8 and 43,542 at P = 6, so P is set to 6, the accepted value nearest to the
planned 37,000 instances. The count still stays about a third above the plan.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Area
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8`` (3)
     - 479.78 um x 397.50 um
     - 0.572 mm2
   * - ``sky130_sram_1kbyte_1rw1r_8x1024_8`` (5 at P = 6)
     - 455.30 um x 446.46 um
     - 1.016 mm2
   * - standard cells after synthesis (P = 6)
     - 43,542 cells
     - 0.244 mm2
   * - scan flip-flops over plain ones (1,914)
     - 6.26 um2 each
     - 0.012 mm2

Utilization counts standard cells and macros over the core, as OpenROAD's
``initialize_floorplan`` does. At 45% the 1.844 mm2 need a core of 4.10 mm2,
which at 1.6 to 1 is 2,567 um by 1,597 um, inside a die of 2,587 um by
1,617 um. Two survivor rows of 446 um and two 40 um edge channels leave about
620 um of height for the central band. Survivor decisions take 6P = 36 bits,
so ``u_sv4`` uses four of its eight bits.

Timing budget
-------------

Setup is checked at ss, 1.60 V, 100 C with maximum RC, 5% derates early and
late on cells and nets, and 0.4 ns of uncertainty. Hold is checked at the fast
corner with minimum RC and 50 ps of uncertainty. The macros have only a
typical timing view. They share the logic's process and supply, so at the slow
corner their delays scale like the logic's. The constraints therefore derate
the macros' cell delays and timing checks late by 1.98, which is 1.10 times the
slow-to-typical delay ratio of the standard cells (a median of 1.792, measured
from the kit's Liberty files by a script), rounded up. Their early cell delays
are derated by 0.90.

The macros' early checks keep a derate of 1.0. The library gives a hold of
-0.056 ns on every macro input, and a derate above one would ease a negative
check. Instead the macros' clock pins (``clk0``, ``clk1``) carry 0.11 ns of
hold uncertainty in place of the clocks' 0.05 ns. Every macro hold requirement
is therefore -0.056 + 0.11 = +0.054 ns, 0.06 ns stricter than the library
figure with the clocks' uncertainty alone. An uncertainty set on a pin
replaces the clock's for setup as well as hold, so the same pins carry the
clocks' 0.4 ns of setup uncertainty too, and every setup check at a macro
input has it: the library's worst setup of +0.103 ns becomes a requirement of
1.98 x 0.103 + 0.4 = +0.604 ns.

The ACS recursion is the critical loop: an 11-bit add, an 11-bit modulo
compare, a five-input AND for the one-hot select and a six-input AND-OR, with
each metric fanning out to six units. That is about 8 ns at the slow corner,
inside the (11.111 - 0.4) / 1.05 = 10.2 ns that the 11.111 ns period leaves
after uncertainty and derates (12.3 ns at 75 MHz). A macro's read data
appears after the falling edge, so its capture path starts at 5.56 ns
(6.67 ns at 75 MHz). With the macro's own delay scaled to the slow corner
(about 1.0 ns), the capture flop's setup and the uncertainty, about 3.6 ns
remain for the wires, the input buffers and the merge logic of the window
register, 1.1 ns less than the 4.7 ns at 75 MHz.
