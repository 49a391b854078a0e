Kankakee-VTR interface
======================

This document gives what is seen at the ports and registers of
``kvtr_engine``, fully enough to verify the block from. The algorithm that
turns samples into decisions is in the specification (:doc:`specification`).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 90 MHz (75 MHz in the 75 MHz product)
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, half of ``clk`` (45 MHz), rising edges on every other ``clk`` rising edge
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - configuration reset, active low
   * - ``smp_valid``, ``smp_ready``
     - in, out
     - 1, 1
     - ``clk``
     - sample stream handshake
   * - ``smp_data``
     - in
     - 32
     - ``clk``
     - four samples, the earliest in bits 7:0
   * - ``smp_first``, ``smp_last``
     - in
     - 1, 1
     - ``clk``
     - first and last beat of a sector
   * - ``dec_valid``, ``dec_ready``
     - out, in
     - 1, 1
     - ``clk``
     - decision stream handshake
   * - ``dec_data``
     - out
     - 32
     - ``clk``
     - eight symbols, the earliest in bits 3:0
   * - ``dec_first``, ``dec_last``
     - out
     - 1, 1
     - ``clk``
     - first and last beat of a decoded sector
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``
     - in, out, in, in
     -
     - ``cfg_clk``
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``cfg_clk``
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ``cfg_clk``
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_arprot[2:0]``
     - in, out, in, in
     -
     - ``cfg_clk``
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``cfg_clk``
     - AXI4-Lite read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - both
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - both
     - scan chains (``scan_out`` is tied low in the RTL and driven by the chains after insertion)

A transfer takes place on a rising clock edge where valid and ready are both
high. A source never withdraws valid or changes data once valid is high until
the transfer. A configuration reset is the exception. The AXI4-Lite master
drops its valids when ``cfg_rst_n`` falls, as AXI4 requires, and a request not
taken by then has no effect. ``scan_en`` and ``test_mode`` are held low in
functional use.

Sample stream
-------------

A beat carries samples x[4w] to x[4w+3] of its sector in bits 7:0, 15:8, 23:16
and 31:24, as two's complement. ``smp_first`` marks beat 0 and ``smp_last``
the last beat; a sector of one beat has both.

Sector rules
~~~~~~~~~~~~

- A sector starts with an accepted beat that has ``smp_first`` set, and ends
  with the first accepted beat after it, or the same beat, that has
  ``smp_last`` set.
- Beats accepted outside a sector (after a reset, or after a ``smp_last``
  without a new ``smp_first``) are discarded and set ``STATUS.STRAY``. They
  produce no output. This is how the rest of a sector that was cut by a core
  reset is dropped.
- A beat with ``smp_first`` inside an open sector abandons the open sector,
  which produces no output, sets ``STATUS.MARKER``, and starts a new sector.
- Beats after the 256th of a sector are accepted and dropped, and set
  ``STATUS.LONG`` once the sector ends. The sector is decoded from its first
  256 beats.
- A sector that reads a sample beyond its last beat is decoded with zeros
  there and sets ``STATUS.SHORT`` (the minimum length is in the
  specification).

The sample buffer holds two sectors. A half is full from its sector's last
beat until its forward pass ends, and the half being filled is never full.
``smp_ready`` is low while both halves are full, and while the core is in
reset. Otherwise it is high. It therefore stays high from a sector's first
beat to its last (beats past the 256th included), and a sector of 156 beats can
be sent back to back.

Settings
~~~~~~~~

A sector takes the active settings (``ACTIVE_*`` below) at the clock edge that
accepts its first beat, and keeps them for its whole decode. A commit on the
same edge is not seen by that sector.

Decision stream
---------------

Every complete sector gives exactly one decoded sector of 64 beats, in the
order the sectors arrived, with ``dec_first`` on beat 0 and ``dec_last`` on
beat 63. Beat w carries symbols 8w to 8w+7, symbol 8w+n in bits 4n+3:4n as
{phase[2:0], bit}: the bit in bit 4n and the phase label in bits 4n+3:4n+1.

``dec_ready`` may be held low for any time. The engine then fills its four
reorder slots, stalls its forward pass, and finally drops ``smp_ready``; no
sector is lost. At a steady rate, with ``dec_ready`` high, the engine takes
one sector in at most 560 cycles.

Registers
---------

The registers are on ``cfg_clk`` through AXI4-Lite, at word addresses. Writes
honour ``axi_wstrb`` byte by byte. Reads of unmapped addresses return zero,
writes to them or to read-only registers are ignored, and every response is
OKAY. Bits outside a register's fields read as zero and ignore writes, and
``COMMIT`` reads as zero. ``axi_*prot`` is ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B56_0106 at P = 6
     - [31:16] 0x4B56, [15:8] version 1, [7:0] P
   * - 0x004
     - ``RATIO``
     - RW
     - 4096 P (24576)
     - [15:0] samples per symbol times 4096 P
   * - 0x008
     - ``START``
     - RW
     - 0
     - [4:0] EXTRA: start offset is P + floor(P/2) + EXTRA, in 1/P sample
   * - 0x00C
     - ``LEVELS``
     - RW
     - 0x0040_00C0
     - [7:0] LEVEL0, [15:8] LEVEL1, [23:16] LEVEL2, signed
   * - 0x010
     - ``SHIFT``
     - RW
     - 5
     - [3:0] branch-metric shift
   * - 0x014
     - ``COMMIT``
     - WO
     -
     - write 1 to bit 0: copy the four staged registers to the active ones
   * - 0x020
     - ``ACTIVE_RATIO``
     - RO
     - 4096 P
     - as ``RATIO``
   * - 0x024
     - ``ACTIVE_START``
     - RO
     - 0
     - as ``START``
   * - 0x028
     - ``ACTIVE_LEVELS``
     - RO
     - 0x0040_00C0
     - as ``LEVELS``
   * - 0x02C
     - ``ACTIVE_SHIFT``
     - RO
     - 5
     - as ``SHIFT``
   * - 0x030
     - ``STATUS``
     - RW1C, RO
     - 0
     - [0] SHORT, [1] LONG, [2] MARKER, [3] STRAY (write 1 to clear); [8] BUSY
   * - 0x034
     - ``COUNT``
     - RO
     - 0
     - [15:0] sectors accepted, [31:16] sectors emitted, both wrapping

``RATIO``, ``START``, ``LEVELS`` and ``SHIFT`` are a staging bank. Writing
them changes nothing in the core. A write of 1 to ``COMMIT`` bit 0 copies all
four to the active bank on one ``cfg_clk`` edge, so a sector sees either all
the old or all the new settings. Software writes the staging registers in any
order, then commits.

``STATUS`` and ``COUNT`` belong to the core. BUSY is high while the engine
holds any sector, from its first beat to its last decision beat. A sector is
counted as accepted when its last beat is taken (abandoned sectors are not
counted), and as emitted when its ``dec_last`` beat is taken.

A flag or a count changes with the beat that causes it (a stray beat, a first
beat that abandons a sector, a last beat or a ``dec_last`` beat). A read taken
two or more ``clk`` edges after the edge that takes that beat shows it. SHORT
is set when the sector's forward pass ends, which is before its first decision
beat. BUSY rises on the edge that takes a first beat, and falls on the edge
that takes a last decision beat when no other sector is held, so a read taken
one or more edges later shows the change. A flag whose event falls on the edge
that takes a clearing write to ``STATUS``, or later, stays set. One whose event
falls before that edge is cleared.

Requests that meet
~~~~~~~~~~~~~~~~~~

- Write channel: ``axi_awready`` and ``axi_wready`` rise together on an edge
  where both valids are high and no write response is waiting, and the next
  edge takes the write. ``axi_bvalid`` rises on the edge that takes the write
  and is held until ``axi_bready``.
- Read channel: ``axi_arready`` is high while no read data is waiting.
  ``axi_rvalid`` rises, and ``axi_arready`` falls, on the edge that takes the
  address, and the data is held until ``axi_rready``.
- A read and a write taken on the same edge, to the same address, return the
  value from before the write. A read taken after the write's edge returns the
  new value.
- Two ports of one macro never use one word in the same cycle, and a reorder
  slot is written only while no output reads it. Neither is visible at the
  ports.

Resets
------

Both resets are asynchronous inputs, active low, and each reaches its domain
through a two-stage synchronizer. Counting the first rising edge of the
reset's own clock after the reset falls as edge 1, the port handshakes are low
from edge 3, the logic with asynchronous clears is cleared at edge 4, and the
registers that are cleared synchronously (the configuration registers) take
their reset values at edge 5. Counting the first edge after the reset rises as
edge 1, the logic and the handshakes leave reset together at edge 3, so the
first transfer can take place at edge 4.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Held low during it
     - Unchanged
   * - ``rst_n``
     - 4 ``clk`` cycles
     - sample buffer, pipeline, survivor state, reorder slots, output stream,
       ``STATUS``, ``COUNT``. Every sector in flight is dropped.
     - ``smp_ready``, ``dec_valid``
     - staging and active registers, AXI4-Lite
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - staging and active registers to their reset values, AXI4-Lite state
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid``
     - the core and sectors in flight

A sector whose first beat is taken during or right around a configuration
reset gets either the old or the reset settings, never a mix, because the
active registers are cleared on one clock edge. After a core reset the first
accepted beat with ``smp_first`` starts a sector; beats before it are stray.
In ``test_mode`` the synchronizers are bypassed. The logic with asynchronous
clears and the AXI4-Lite handshakes then follow the reset inputs at once, the
configuration registers take their reset values at the next ``cfg_clk`` edge,
and ``smp_ready`` and ``dec_valid`` follow at the next ``clk`` edge.
