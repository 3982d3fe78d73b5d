Microarchitecture
=================

This document fixes the units of the RTL, their files and the signals between
them. The behaviour seen at the ports is in *Receiver interface*, and the line format in *Member interface*.

Conventions
-----------

The RTL is Verilog-2005. Resets are active high and named ``*_reset``. Every
domain reset is asserted asynchronously and released synchronously to its own
clock by ``domain_reset``, and lasts at least 16 cycles of its clock. Flip-flops
that hold only data have no reset. Signals that cross a clock domain do so only
through the modules in ``rtl/common``.

The subsystem (``rtl/core``, ``rtl/asic``) is written as ASIC RTL. Memories are
instances of the SRAM wrappers in ``rtl/asic``, which map to DP16KD on the
FPGA. A clock gate is written as a clock enable. No module in ``rtl/core`` or
``rtl/tx`` instantiates an FPGA primitive. The FPGA-only shell (``rtl/shell``)
holds every primitive: PLL, edge clocks, DDR I/O and LVDS buffers.

Frame size
~~~~~~~~~~

Every module that knows the frame takes ``parameter FRAME_COLUMNS = 256`` and
derives the rest. ``FRAME_COLUMNS`` must be a power of two of at least 64,
which simulation checks:

.. list-table::
   :header-rows: 1

   * - Name
     - Full frame
     - Short frame (CI)
     - Derivation
   * - ``FRAME_COLUMNS``
     - 256
     - 64
     - parameter
   * - ``FRAME_BYTES``
     - 1,024
     - 256
     - 4 x ``FRAME_COLUMNS``
   * - ``POSITION_BITS``
     - 10
     - 8
     - log2 ``FRAME_BYTES``
   * - ``EXTENDED_BITS``
     - 18
     - 16
     - 8 + ``POSITION_BITS``
   * - ``PAYLOAD_BYTES``
     - 960
     - 192
     - 4 x (``FRAME_COLUMNS`` - 16)

An extended position is ``{MFAS[7:0], pos}``. Distances between extended
positions are taken modulo 2^``EXTENDED_BITS`` and read as signed numbers.
The deskew buffer address is the low 14 bits of the extended position for
either frame size, so the buffer always holds 16,384 bytes.

Clock domains
-------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock signal
     - Reset signal
     - Frequency
   * - lane_l, lane_r
     - ``lane_clock[side]``
     - ``lane_reset[side]``
     - 90 MHz (``SCLK``), with a 180 MHz edge clock
   * - core
     - ``core_clock``
     - ``core_reset``
     - 50 MHz
   * - tx
     - ``tx_clock``
     - ``tx_reset``
     - 100 MHz, divided from the left 200 MHz edge clock
   * - tx_r
     - ``tx_right_clock``
     - ``tx_right_reset``
     - 100 MHz from a second PLL, with the right 200 MHz edge clock
   * - sdram
     - ``sdram_clock``
     - ``sdram_reset``
     - 100 MHz
   * - bridge
     - ``bridge_clock``
     - ``bridge_reset``
     - 60 MHz from ``usb_clk``

The tx domain runs every client and lane transmitter. A PLL reaches only the
edge clocks of its own side, and the right side's second divider cannot be
used beside the receive divider, so the right transmit bank takes its edge
clock and its 100 MHz clock from a second PLL on the same oscillator. The
right output lanes cross into tx_r through one 32-bit elastic FIFO in the
shell. The run that decided this is recorded in runs/ (clocking probe).

Common modules (rtl/common)
---------------------------

.. list-table::
   :header-rows: 1

   * - Module
     - Use
   * - ``sync_bit``
     - two-flop synchronizer for a level
   * - ``sync_pulse``
     - toggle-based pulse synchronizer
   * - ``domain_reset``
     - asynchronous assert, synchronous release, 16-cycle minimum
   * - ``async_fifo``
     - Gray-pointer FIFO with the reset handshake below, first-word fall-through
   * - ``bundle_crossing``
     - request and acknowledge handshake for a multi-bit value
   * - ``register_crossing``
     - bridge-side master to domain-side local register bus
   * - ``clock_activity``
     - divider toggle on a monitored clock, and its timeout in the monitoring domain

``async_fifo`` has the parameters ``WIDTH``, ``DEPTH_LOG2`` and ``MEMORY``
(``"registers"`` or ``"sram"``, the latter through ``rtl/asic`` wrappers
chosen by width) and these ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Function
   * - ``write_clock``, ``write_reset``
     - write
     - write domain clock and domain reset
   * - ``write_enable``, ``write_data``
     - write
     - one word is written when ``write_enable`` and ``write_ready``
   * - ``write_ready``
     - write
     - not full and open
   * - ``write_fill``
     - write
     - words in the FIFO as seen by the writer
   * - ``read_clock``, ``read_reset``
     - read
     - read domain clock and domain reset
   * - ``read_enable``, ``read_data``
     - read
     - ``read_data`` is the head word, popped when ``read_enable`` and ``read_valid``
   * - ``read_valid``
     - read
     - not empty and open
   * - ``read_fill``
     - read
     - words in the FIFO as seen by the reader

With ``MEMORY`` set to ``"sram"``, the head word sits in a head register and
the word behind it waits in the SRAM's read register. The reader's pop
decision therefore starts from flops and never waits for the block RAM's
clock to output (about 5 ns), and a pop every cycle is still served. A new
word reaches ``read_valid`` one read clock later than it would with the head
word in the SRAM's read register. ``read_fill`` counts both registers, so it
can reach ``DEPTH`` + 2 while the writer sees a full FIFO.

FIFO reset
~~~~~~~~~~

A crossing FIFO is reset as a unit. Each side has a FIFO reset, which is its
own domain reset (asserted asynchronously, since its own logic is reset too)
or the other side's domain reset, synchronized by two flops. The other side's
reset is therefore both asserted and released synchronously to this side's
clock, so the port flags never change between clock edges while the logic
that samples them is running. While its FIFO reset is asserted, a side clears
its pointer and its copy of the other side's pointer, and shows
``write_ready`` or ``read_valid`` low. A side opens only when its own FIFO
reset is released and it has seen, through two flops, that the other side's
FIFO reset is released too. The 16-cycle minimum of every domain reset lets
the slower side see a reset of the faster one.

When a side's clock is stopped, that side does nothing until the clock
returns. A returning lane clock is always followed by a lane reset hold, so
the side is cleared before it opens.

Register bus
~~~~~~~~~~~~

Each domain with registers has a local bus driven by ``register_crossing``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction (seen by the register block)
     - Function
   * - ``local_strobe``
     - in
     - one-cycle access request
   * - ``local_write``
     - in
     - write when set, read otherwise
   * - ``local_address``
     - in
     - 12-bit word address within the domain
   * - ``local_write_data``
     - in
     - 32 bits
   * - ``local_done``
     - out
     - one cycle, at least one cycle after ``local_strobe``
   * - ``local_read_data``
     - out
     - valid with ``local_done``
   * - ``local_error``
     - out
     - no register at this address, valid with ``local_done``

The bridge side of ``register_crossing`` takes a request toggle with a 4-bit
transfer number and returns an acknowledge toggle with the same number. The
bridge ignores an acknowledge whose number does not match the access in
progress.

Lane domain (rtl/lane)
----------------------

``lane_receiver`` (one per member) takes the four bits of each ``SCLK`` cycle
from the shell, oldest bit in bit 3, finds the byte boundary by searching for
F6 F6 28 28 across all eight bit offsets, and then produces one byte every
second cycle with ``byte_valid``. A pulse on ``realign`` from the core starts
a new search. ``lane_registers`` serves the lane registers.

Each side has one ``clock_activity`` divider, cleared only by power-on reset,
whose toggle is watched by the core.

Core domain (rtl/core)
----------------------

Member path
~~~~~~~~~~~

``member_framer`` reads its member FIFO (it never stalls it), frames on FAS
with the fill rule, and writes every frame byte of an in-frame member to its
deskew buffer at its extended position. The first FAS found gives the MFAS
count, and the frame after it is written at once. In frame is declared when
that frame's FAS is good, so its first bytes are written just before
``in_frame`` rises and ``start_position`` is its first byte. Out of frame is
declared after four consecutive errored FAS, two consecutive frames with an
unexpected MFAS, or a lost lane (the side's clock stopped or its lane domain
in reset). An unexpected MFAS is counted, and the framer keeps its own MFAS
count for the addresses. A member that hunts for two frames and 16 bytes
pulses ``realign`` to its lane receiver. ``FRAME_COLUMNS`` must be a power of
two because the position counter wraps.

``deskew_buffer`` holds 16,384 bytes with even parity per byte, in eight
``sram_2kx9`` instances. It reports, in the core domain:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Function
   * - ``in_frame``
     - 1
     - the member is writing frames
   * - ``write_position``
     - ``EXTENDED_BITS``
     - the next extended position to be written
   * - ``start_position``
     - ``EXTENDED_BITS``
     - the first extended position written since ``in_frame`` rose
   * - ``read_enable``, ``read_position``
     - 1, ``EXTENDED_BITS``
     - from the member's group reader
   * - ``read_data``, ``read_parity_error``
     - 8, 1
     - two cycles after ``read_enable``

It also holds the member's parity error counter and peak delay register.

Group path
~~~~~~~~~~

``group_reader`` (one per group) decides when its group may read and where.
Its reader position advances by one, with ``read_enable``, in a cycle when
every member included in the group has ``write_position`` at least 67 bytes
ahead of the reader, which is the guard of 64 bytes plus the three cycles of
its distance pipeline. A member whose ``write_position`` reaches 16,128 bytes
ahead of the reader (256 bytes short of the buffer) is an overflow. The guard
and overflow checks run on all 16 members every cycle. Skew, latency, the
start point and readmission come from a scanner that visits one member per
cycle and works on one snapshot of all positions per 16-cycle round. Included members are the provisioned members, except an idle member
that has failed. When such a member is excluded, the reader holds its present
distance behind the remaining members. The excluded member is included again
once it is in frame, its ``start_position`` is at or behind the reader and its
``write_position`` is at least the guard ahead. Until then its MST shows
FAIL.

The reader starts when every provisioned member is in frame and the skew is
at most 15,360 bytes. It starts at the first frame start at or after every
member's ``start_position`` and at or after the latest member's
``write_position``, so that it never restarts in data that has since been
overwritten. A ``start_position`` more than 16,384 bytes old is ignored,
because it aliases. Before the group has aligned, any provisioned member
failing drops it. A failed idle member is held out with a distance 48 bytes
larger than measured, and readmitted once its distance is at least 91 bytes
(the threshold plus the age of the snapshot). It drops the group and stops on any cause listed
for ``GROUP_STATUS``, and then starts again by itself.

The bytes that a group reads pass through three units on their way to the
demapper. Each member decodes its own overhead, one crossbar puts every
group's bytes into SQ order, and each group's resequencer runs the control
pipeline of *Resize* on the decoded fields of its members.

Cycle numbers below count from the cycle ``R`` in which a group reader
presents ``read_enable`` and ``read_position``. Every member reads at the
position of the group that ``MEMBER_CONFIG`` assigns it to, so in any cycle
the 16 read bytes can belong to four groups at four different positions.

.. list-table:: Read pipeline
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - ``R``
     - ``group_reader``
     - read position and enable to the deskew buffers of the group's members
   * - ``R`` + 2
     - ``deskew_buffer``
     - read byte and parity error
   * - ``R`` + 3 (stage A)
     - ``member_overhead``
     - registered byte, column, row and MFAS mod 4 of the read; CRC step, field
       capture and pending entry on VCOH and JC bytes
   * - ``R`` + 3 (stage A)
     - ``group_resequencer``
     - APPLY at the first byte of a packet, Cn apply at the first byte of a frame
   * - ``R`` + 4, ``R`` + 5
     - ``column_crossbar``
     - two AND-OR levels of eight members, column to the demapper

``member_overhead`` (one per member) takes its own read byte and the read
stage of the group that issued the read. The member's group field is sampled
with the read in cycle ``R`` and travels with it to stage A, so a byte read
for one group is always decoded and tagged as that group's, even in the
cycles around a host write that moves the member. The unit keeps the CRC of
the VCOH packet and of the JC bytes, and the captured fields. At every
packet's CRC byte it writes whether the packet was good. A good packet also
writes CTRL, SQ, GID and MFI2 into the pending entry, and a bad one leaves
them as they were. A provisioned member that is outside the reader at the
CRC byte is entered as DNU, because a stale entry could still mark it
active. A packet counts only if the member captured it from its first byte,
so the packet that straddles a reader restart is never taken. At JC3 of
every frame the unit keeps Cn and whether this copy was good. It reports a
VCOH error pulse for every bad packet it was included in and a JC error
pulse for every bad copy, which the core counts only while the member is
active.

``column_crossbar`` (one for the core) registers nothing of its own before
the first level, since each member's byte is already a register in its
``member_overhead``. Each group has its own 256 select bits (one per SQ slot
and member), and each output byte of a group is the OR of the member bytes
that its select bits pick. The crossbar also holds the next select bits. The
resequencer writes one member's column of them a cycle after each step of
its set pass, and loads them into the select bits a cycle after APPLY, which
is still 16 columns ahead of the first payload byte that they govern.

A member's select bits in a group are cleared in every cycle in which the
read that reaches stage A next was made for another group, so a byte read
for one group never reaches another group's column. The clear costs one LUT
per group and member, where an AND in the first level would cost one per
select bit. The member decoders hold no group while the core is in reset,
which clears every select bit, so the select bits have no reset of their
own.

``group_resequencer`` (one per group) holds no member data. It makes the
read stage of its group (valid, column, row, MFAS mod 4) and hands it to the
members. At the CRC byte it latches which members are included in the
group. The set pass then runs one member per cycle for 16 cycles, reads the
pending entries through a 16-to-1 multiplexer and counts only the latched
members, so a member held out or readmitted during the pass cannot change
the set. The pass builds the next active set, the SQ-to-member map, the next
select bits, ``m`` and ``P``, and checks that MFI2 and GID agree across the
good entries.

When the first byte of the next packet reaches stage A, APPLY loads the set,
provided that the pass finished, that a packet good on every included member
has been read since the reader started, that the set is good, and that every
member of the new set is read at this byte and has been in frame in every
cycle since the CRC byte. A packet with a bad CRC keeps that member's old
entry and does not hold APPLY back. With one change at a time, an old entry
on a member that the change involves always gives a bad set, and on any
other member it is still correct, so an errored packet on an idle member
neither delays a grow nor drops the group.

A refused APPLY pulses ``bad_set``, which drops the group (cause bit 20). It
clears the live flag in the same cycle, 16 columns before the first payload
byte, so the client never gets a column demapped with either set. The
out-of-frame condition is there because the reader judges a failing member
against the applied set (``active_members``). A new EOS member that fails a
few cycles before APPLY is held out as idle and no longer read, and if it
were applied as active, nothing would drop the group. For example, with the
member's ``in_frame`` low from two cycles before the read of the packet's
first byte, the reader holds it out in the next cycle, that byte was still
read with the member included, and only the refusal drops the group. From
the cycle after APPLY, a failure is judged against the new set and drops the
group at once.

After JC3 the Cn pass visits the applied slots in SQ order and takes Cn from
the first member whose copy was good. When no active member has a good copy,
the previous Cn is kept. The next frame's first byte at stage A applies it,
so Cn is always one frame ahead of the payload it sizes. Both passes must end before the next
frame's first byte reaches stage A. For a frame of 64 columns the last JC
byte (row 2, column 15) is read 113 bytes before the next frame's first byte,
and each pass needs 18 cycles. A stall only adds cycles between reads, so the
limit holds for any stall pattern.

The pipeline depth ``D`` between the read and APPLY is 3 cycles, as before
the decoders moved into the members, and the control pipeline model of
*Resize* has the out-of-frame condition of APPLY as well. The resequencer
passes each payload column to the demapper in SQ order:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Function
   * - ``column_valid``
     - 1
     - a payload column of the group
   * - ``column_frame_start``
     - 1
     - first payload column of a group frame
   * - ``column_data``
     - 16 x 8
     - bytes in SQ order, byte ``s`` in bits ``8s+7:8s``, from ``column_crossbar``
   * - ``column_count``
     - 5
     - ``m`` for this group frame
   * - ``frame_cn``, ``frame_size``
     - 14, 14
     - Cn and ``P`` for this group frame
   * - ``group_live``
     - 1
     - aligned and demapping, set only from a group frame start

The group is aligned once the reader runs, a whole packet has been read with
a good CRC on every provisioned member, MFI2 and GID agree across them, a
valid active set has been applied, and a Cn has been captured.

A member moved to another group by the host changes the provisioned set of
both groups. Both cancel any pass and any APPLY in the cycle of the write,
drop in the next cycle (cause bit 22) and re-form. The bytes that the old
group read before the write still reach stage A as the old group's. The
member's pending entry, which ``MEMBER_STATUS`` shows, still holds the value
from its old group, and the new group cannot apply before a whole packet has
been read with a good CRC on every included member, which rewrites that
entry first.

``gmp_demapper`` (one per group) marks the client bytes of each column with
the sigma-delta rule, compacts them and packs them into client FIFO entries of
exactly ``L`` bytes, ``L`` being the client's lane count. An entry holds 16
bytes and 16 flag bits. Flag bit 0 marks the first entry after the group
became live, so the tx side can discard what it holds from before. The
demapper also sums Cn and counts core cycles over each 16-frame window for
the rate NCO.

``client_fifo`` is an ``async_fifo`` of 512 entries of 144 bits on four
``sram_512x36`` wrappers. The SRAM wrappers have separate write and read
clocks for this use. ``vcat_core`` also carries each client's status (window
Cn sum, window cycles, live, enable and lane range) into the tx domain through
one ``bundle_crossing`` per client.

Tx domain (rtl/tx)
------------------

``client_transmitter`` (one per client) paces the client with a rate NCO,
whose feed-forward comes from the window Cn sum and core cycles, with a fill
term holding the FIFO at its target fill of 4 µs. It sends a data column when
the NCO asks for one and an entry is there, and an idle column otherwise.
``lane_scheduler`` numbers the symbol slots (four per nine ``tx_clock``
cycles), inserts the marker columns and hands each lane its symbol.
``lane_transmitter`` (one per lane) turns 9-bit symbols into four bits per
cycle, oldest bit in bit 3.

Shell (rtl/shell)
-----------------

``armidale_top`` holds the ports, ``clock_plan`` (PLL, edge clock
synchronizers and dividers), ``ddr_input`` and ``ddr_output`` (IDDRX2F and
ODDRX2F with their LVDS buffers), the right-side elastic FIFO, the USB FIFO
bridge and register master, and the SDRAM pins. Simulation models of the
primitives are in ``sim/ecp5``.
