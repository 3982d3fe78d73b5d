Microarchitecture
=================

This document fixes the units of the RTL, their files and the signals between
them. The behaviour seen at the ports is in *Receiver interface*, and the line format in *Member interface*.

Conventions
-----------

The RTL is Verilog-2005. Resets are active high and named ``*_reset``. Every
domain reset is asserted asynchronously and released synchronously to its own
clock by ``domain_reset``, and lasts at least 16 cycles of its clock. The
lane output stage of tx has a reset of its own, the transmit lane reset, and
tx_r's reset is that reset synchronized by ``right_bank_reset`` beside the
right transmit bank. Each unit
resets its flops from its own ``reset_branch`` copy of the domain reset
(*Clock and reset plan*, section Distribution). Flip-flops that hold only data
have no reset. Signals that cross a clock domain do so only
through the modules in ``rtl/common``.

The subsystem (``rtl/core``, ``rtl/asic``) is written as ASIC RTL. Memories are
instances of the SRAM wrappers in ``rtl/asic``, which map to DP16KD on the
FPGA. A clock gate is an instance of ``clock_gate``, and the flops behind it
are written ``always @(posedge gated_clock) if (clock_enable)``, with no
exception. The ASIC build (``ASIC`` defined) reads this as a latch-based gate,
and the FPGA build as a clock enable on the free clock. The core clock passes
through ``clock_divider``, which divides ``tx_clock`` by two on the ASIC and
passes the PLL's core clock on the FPGA. Both wrappers are described in
*Clock and reset plan*, sections Core clock divider and Clock gates. No
module in ``rtl/core`` or ``rtl/tx`` instantiates an FPGA primitive. The
FPGA-only shell (``rtl/shell``) holds every primitive: PLL, edge clocks, DDR
I/O and LVDS buffers.

SRAM macros
~~~~~~~~~~~

Three macros are used, ``sram_2kx9`` (2,048 words of 9 bits),
``sram_512x36`` (512 words of 36 bits) and ``sram_512x36_pipelined``. Each
is a simple dual-port RAM with a write port and a read port, each on its own
clock, and a registered read. The word read at a rising edge with
``read_enable`` high appears after that edge and holds until the next read.
On the FPGA each macro maps to one DP16KD.

``sram_512x36_pipelined`` adds an output register behind the read register.
It loads the read register's word at a rising edge with ``output_enable``
high, and ``read_data`` is the output register. Yosys does not infer the
DP16KD's own output register, so the wrapper instantiates the block RAM in
the FPGA synthesis (``SYNTHESIS`` defined, ``ASIC`` not) with the pins that
yosys gives ``sram_512x36`` and REGMODE ``OUTREG`` on both halves. Every
simulation uses the model, which is ``sram_512x36`` with a register behind
it. The block RAM's clock to output is then 0.84 ns instead of 5.05 ns
(Trellis timing database, speed 7). Note that the output register's
behaviour in the 36-bit form, with ``OCEB`` enabling both halves, is taken
from nextpnr's lowering of the PDPW16KD primitive and from our testbench
model of the DP16KD, not from a board.

The macro leaves a read undefined when it meets a write of the same address
at the same edge, so a caller must never read a word in the cycle in which
it is written. A read one cycle later returns the new word. Where the two
ports are on different clocks there is no common cycle, and the caller must
not read a word until the write of it has been handed across the crossing.

.. list-table:: Callers and why no read meets a write of its word
   :header-rows: 1

   * - Caller
     - Macros
     - Clocks
     - Gap
   * - ``deskew_buffer``
     - eight ``sram_2kx9``
     - ``core_clock`` on both ports
     - The group reader reads only behind the ``write_position`` that it has seen, which is never past the position written in this cycle, and drops the group once an included member's writer is 16,128 bytes ahead of it, so the read address never comes round to the write.
   * - ``counter_bank``
     - one ``sram_512x36``
     - ``core_clock`` on both ports
     - The read is skipped when the add stage writes the visited word in the same cycle, and the load stage takes that word from the registered sum (Registers and counters).
   * - ``trace_writer``
     - one ``sram_512x36``
     - ``sdram_clock`` on both ports
     - A slot is read only once its last word is written and it has entered the queue, and written again only after its last word was fetched. A new capture starts only once the writer is empty.
   * - ``async_fifo`` with ``MEMORY`` = "sram" (client FIFOs, trace capture and readback FIFOs)
     - ``sram_512x36``, ``sram_512x36_pipelined`` with ``HEAD_IN_SRAM`` (client FIFOs), or ``sram_2kx9`` above 512 words
     - write and read clocks of the crossing
     - A word is read only after the write pointer that covers it has crossed to the read side, and written only after the read pointer that freed it has crossed to the write side.

The simulation models behave as the macro. A read that meets a write of its
address at the same simulation time returns all X and raises ``$error``
with the instance path, the address and the time. In Verilator the error
ends the run, and in the Icarus runs the X and the ``ERROR`` line fail the
check. Each port notes the time and address of its own edges and compares
them with the other port's, so the result does not depend on the order in
which the simulator runs the two blocks. For ports on different clocks the
model compares only edges that fall at the same instant, because it has no
setup window. In the FPGA build the clocks of a crossing are unrelated and
such edges are rare, but on the ASIC mapping ``core_clock`` is divided from
``tx_clock``, so every other edge of the client FIFO's two clocks is shared
and checked.

Because no caller collides, the storage carries the yosys attribute
``no_rw_check``. Without it the flattened synthesis, which sees both ports
of a same-clock caller on one net, builds the old-word read that the model
used to return in fabric around each block RAM.

That fabric also gave each block RAM nets of its own. Without it the eight
block RAMs of a deskew buffer shared every write address and data net, and
nextpnr's static placer kept them piled on one spot and never finished
placing, so ``deskew_buffer`` registers the write address and word once per
block RAM (141 flip-flops a buffer, no LUTs).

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
     - 50 MHz, ``tx_clock`` divided by two on the ASIC
   * - tx
     - ``tx_clock``
     - ``tx_reset``, and ``tx_lane_reset`` for the lane output stage
     - 100 MHz, divided from the left 200 MHz edge clock
   * - tx_r
     - ``tx_right_clock``
     - ``tx_right_reset``, inside ``right_lane_elastic``, from ``tx_lane_reset``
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
can reach ``DEPTH`` + 2 while the writer sees a full FIFO. It sees a new
write one read clock after ``read_valid`` does, because the write pointer is
decoded from Gray code in a register of its own.

With ``OUTPUT_REGISTER`` set to 1, an output register sits between the
SRAM's read register and the head register. It takes nothing but the read
data and feeds nothing but the head register, so the placer can keep it
beside the block RAM. The block RAM's read port takes about 5 ns of its
cycle, and the route to a head register by a reader far away then gets a
cycle of its own. A new word reaches ``read_valid`` one more read clock
later, a pop every cycle is still served, and ``read_fill`` can reach
``DEPTH`` + 3. Trace capture uses it for its capture FIFOs.

With ``HEAD_IN_SRAM`` set to 1 (512 words or fewer, no ``OUTPUT_REGISTER``),
the head register is the output register of ``sram_512x36_pipelined``. It
loads on the same condition as the head register in flops, from the same
read register, so every port of the FIFO behaves exactly as without the
parameter, cycle for cycle. The head word then leaves the block RAM 0.84 ns
after the clock and has the rest of the cycle for the route to its reader.
The client FIFOs use it, which also saves their 576 head flops.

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

A member that is not provisioned and that no group includes sleeps. Its
framer, deskew buffer and overhead decoder are held in reset from the
``member_sleep`` flop in ``vcat_core`` and their clock gates are shut from
``member_awake``, and a group's resequencer sleeps in the same way while the
group has no member and its reader is stopped (*Clock and reset plan*,
section Clock gates).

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

The member's parity error counter and peak delay register are not in the
controller itself. Its ``read_parity_error`` goes to the counter bank and to
the member's overhead decoder, and its
peak delay is measured by the group reader's scan and kept in the peak store
of ``core_registers`` (section Peak delay).

Group path
~~~~~~~~~~

``group_reader`` (one per group) decides when its group may read and where.
Its reader position advances by one, with ``read_enable``, in a cycle when
every member included in the group has ``write_position`` at least 67 bytes
ahead of the reader, which is the guard of 64 bytes plus the three cycles of
its distance pipeline. A member whose ``write_position`` reaches 16,128 bytes
ahead of the reader (256 bytes short of the buffer) is an overflow. The guard
and overflow checks run on all 16 members every cycle. Skew, latency, the
start point, readmission and the peak delay sample come from a scanner that
visits one member per cycle and works on one snapshot of all positions per
16-cycle round. The four readers share the scan index, so they visit the same
member in the same cycle.

The reader starts when every provisioned member is in frame and the skew is
at most 15,360 bytes. It starts at the first frame start at or after every
member's ``start_position`` and at or after the latest member's
``write_position``, so that it never restarts in data that has since been
overwritten. A ``start_position`` more than 16,384 bytes old is ignored,
because it aliases. The reader drops the group and stops on any cause listed
for ``GROUP_STATUS``, and then starts again by itself.

While the reader runs, the included members are the provisioned ones less the
excluded ones. An included member that leaves frame is excluded when the
group is aligned and the member is not active in the applied set. Any other
failure of an included member drops the group, with cause bit 16 when the
group is aligned and bit 24 before. The group's aligned flag stays set from
the first good apply until the reader drops, so "before" means since the
reader last started.

The skew check takes each round's skew over the included members, and the
group drops with cause bit 17 once the skew has been over 15,360 bytes at
every check for 8,192 cycles (164 µs), counted from the later of the first
such check and the last exclusion. A round with a far distance drops it at
once. The delay is there because a member that fails pushes the skew up
before it leaves frame, and at the limit the smallest push is enough:

- A stopped forwarded clock stops every member of its side. The clock
  monitor sees no toggle edge for 64 cycles (an edge comes every 4.4
  cycles), its synchronizer, state and the lane lost flag take a few cycles
  more, so the framers drop out of frame within 2 µs. A member on the other
  side writes 2 x 44.96 = 90 bytes meanwhile.
- A lane held at 0 or 1 with its clock running keeps the framer writing,
  since the framer starts a frame after two fill bytes of 0x00, or at once
  on any other byte. The member then writes 1,026 or 1,024 byte times per
  frame against the group's 1,024 to 1,026, so it slips by at most 2 bytes a
  frame. Out of frame comes at the fourth errored FAS at the latest, 4
  frames and 6 bytes after the loss (4 x 1,026 + 6 = 4,110 byte times,
  91.3 µs), or earlier at two unexpected MFAS in a row. The slip is at most
  10 bytes by then.
- Bad data with the clock running behaves in the same way, because a frame
  can start early only at a byte other than 0x00 in the fill, and late by at
  most the two fill bytes.

Exclusion follows out of frame within a round and the three cycles of the
check, so 164 µs leaves 72 µs of margin over the slowest case. The count
starts again at each exclusion, so that two losses in a row, the second just
before the first is seen, do not add up to the 164 µs.

A stopped clock also stalls the reader behind its latest member until the
loss is seen, then for a round, then while the remaining members write the
48 bytes of the hold, about 1.3 + 0.6 + 1.1 = 3 µs in all, which the client
FIFO's 4 µs of fill covers. The clock monitor's 64-cycle timeout was chosen
for this, because the 256 cycles used before stalled the reader for about
7 µs and underflowed the client. The overflow
check bounds what the delay costs. At the skew limit the earliest member's
distance is the skew plus the reader's distance behind the latest member,
at most 15,360 + 72 + 35 = 15,467 bytes, and the group drops on overflow at
16,128 bytes, which leaves 661 bytes (14.7 µs of writing). A stopped clock
uses at most 90 of them before its members are excluded, and a held lane
at most 10. Each exclusion or readmission while another member is held out
moves the reader back by up to 80 bytes more (*Receiver interface*, section
Failed members), so at the skew limit a group rides out seven of them, with
661 - 90 - 7 x 80 = 11 bytes to spare, and drops on overflow at a later
one. Reads never overtake writes, because the reader advances only
while every included member is at least 67 bytes ahead, and an excluded
member's bytes are not used. Writes never reach unread bytes, because the
overflow check stops the group 256 bytes short of the buffer.

A skew that is over the limit with every member in frame (a member that
drifts, or the skew measured across an exclusion) drops the group 164 µs
later than it would without the delay, with no effect on the data, since
the overflow check guards the buffer meanwhile.

The wait starts at the first check over the limit, and a check within the
limit or a stop of the reader ends it. An exclusion sets its count back to
0 and leaves it waiting. Cause bit 17 is raised 8,193 cycles after the later
of that first check and the cycle of the last exclusion. With no change of
the included set meanwhile, this is the cycle after the 513th check in a
row over the limit.
The two rounds skipped after a change of the included set have no check,
and the wait runs on through them.

The reader never reads in more than 15 of every 16 core cycles. A member
writes 44.96 / 50 = 0.899 bytes a cycle, so the reader can still gain
0.9375 - 0.899 = 0.038 bytes a cycle (1.9 bytes per µs) on its members, 4.26%
of their rate. We do not use the whole 10% of core headroom, because the
output lanes of a client whose lane count equals its member count have only
5.1% of spare slots (see *Budgets*, Output lanes), and the rate NCO must be
able to follow the faster reading.

Every exclusion and every readmission arms a hold. The reader takes the
smallest distance of the included members over the next whole scan round,
adds 48 bytes, and from then on advances only while that smallest distance is
at least the hold. The 48 bytes cover the few bytes that the reader gains
while the round is taken, and put a member that returns with its old delay
past the readmission distance. The hold is taken again at each later
exclusion or readmission while some member is still excluded, and it is
released when none is left. A hold of more than 512 bytes (the hold limit)
is kept for a grace time of 16,384 cycles (328 µs) from the cycle it was
taken, and then set to 512.

The hold is compared with a round minimum that is 20 to 36 cycles old, so the
reader stops and starts a round at a time, and its distance hovers up to
about 32 bytes above the hold while the members write 0.9 bytes per cycle.
A member that failed while the reader trailed it at the guard (67 to 72
bytes) therefore finds the reader 110 to about 150 bytes behind its old place
while the hold is whole. It is readmitted if it returns no later than that
place, since 110 bytes is past the 91 needed, and never if it returns more
than 59 bytes later. The delay rule of *Receiver interface* states 96 bytes to
keep a margin. Each further exclusion or readmission moves the reader back by
48 bytes of hold, less up to 5 bytes that it gains while the new hold is
measured, plus up to 32 bytes of hover, so the rule counts 40 bytes for it on
the readmitted side and 80 on the held-out side.

The hold limit keeps the client within 20 µs of the latest included member.
When the latest member fails and the next one is more than about 400 bytes
ahead of it, the grace time passes, the hold drops to 512 bytes, and the
reader closes up on the remaining members at 1.9 bytes per µs until it is 512
bytes behind the latest of them. At the skew limit the excess is
15,432 - 512 = 14,920 bytes, which takes 7.83 ms with the line card 100 ppm
fast and our oscillator 100 ppm slow. Meanwhile the client runs up to 4.26%
(42,600 ppm) fast. The NCO follows through its fill term, which holds the
client FIFO up to 41 entries (about 1 µs) above its target fill for a client
whose lane count equals its member count, and as far below it for up to two
windows after the return, while the window rate still shows the faster
reading. No client byte is lost or repeated, because the reader only reads
faster. At the limit the reader sits at most 512 bytes plus 35 bytes of hover
and scan age behind the latest included member, 12.2 µs, which leaves 7.8 µs
for the other stages of *Budgets* (Latency). From the exclusion until the
reader has closed up (grace time plus catch-up, at most 8.2 ms) the client
follows the latest included member by more than 20 µs. No reader that keeps
every client byte can do better, since it can only close up by reading
faster than the members write.

Once the hold has been capped, the reader trails the latest included member
by 512 to about 547 bytes, so a returning member is readmitted if its delay
exceeds that member's by at most 512 - 96 = 416 bytes, and never if by more
than 547 - 91 = 456 bytes. A member that was the latest, with the next
member more than about 400 bytes ahead of it, and that comes back after the
grace time, therefore finds the reader past its old place. Readmitting it
would need the reader to move back, which would repeat client bytes. Instead,
an excluded member that shows ``HELD`` 2 (in frame and steady, but less than
91 bytes ahead of the reader) at every visit for 16,384 cycles drops the group
with cause bit 25, and the group re-forms with the member in it, without host
action. This applies only while the member fits the skew limit, that is, while
its distance is at least the round maximum less 15,360 bytes, because a group
that re-formed with a skew over the limit would stay down.

The scanner readmits an excluded member when, in one snapshot, the member was
in frame for a whole round, its ``start_position`` is at or behind the reader
(or aged), its distance is at least 91 bytes and below the overflow limit,
and it fits the skew limit. It fits when its distance lies between the round
maximum less 15,360 bytes and the round minimum plus 15,360 bytes, so that
neither the readmission nor the hold that follows can raise the skew past the
limit or push the member into overflow. The 91 bytes are the threshold plus
24 bytes that the reader can gain between the snapshot and the member
counting again. The same visit writes the member's ``HELD`` code (1 when it
is out of frame or not yet steady, 2 when its distance is below 91 bytes or
below the round maximum less 15,360, 3 otherwise). A readmission clears the code, and so does a
drop, which clears the whole excluded set. A member that came back with more
delay than the reader allows never reaches 91 bytes, because the reader
follows the remaining members and is never moved back. It is taken in by the
re-formation described above, or at any earlier start, since a start waits
for every provisioned member to be in frame and counts them all in its skew
and start point.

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
every frame the unit keeps Cn and whether this copy was good. A packet or a
JC copy is good only when its CRC checks and none of its bytes was read with
a parity error. The parity error of each read travels with the byte to stage
A, and one on any VCOH or JC byte sets ``packet_flawed`` or ``jc_flawed``
until the next packet or frame. We do not leave a byte that is known to
have gone bad in the buffer to the CRC alone. It reports a
VCOH error pulse for every bad packet it was included in and a JC error
pulse for every bad copy, which the core counts only while the member is
active. *Receiver interface*, section Parity errors, gives the counts and
what the client sees.

``column_crossbar`` (one for the core) registers nothing of its own before
the first level, since each member's byte is already a register in its
``member_overhead``. That register is kept in four copies, one per group,
which always load together. Each copy is placed beside its own group's
plane, so a member's byte reaches the planes as four nets of 16 loads
instead of one net of 64 loads spread over the core, which cost router1
much of its rip-up work (run record *Router time on the release netlist*).
Each group has its own 256 select bits (one per SQ slot and member), and
each output byte of a group is the OR of the member bytes that its select
bits pick. The crossbar also holds the next select bits. The resequencer
writes one member's column of them a cycle after each step of its set pass,
and loads them into the select bits a cycle after APPLY, which is still 16
columns ahead of the first payload byte that they govern.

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
the previous Cn is kept, and the demapper marks the next frame's client
bytes with it. A frame whose own Cn differs by one then comes out with stuff
bytes as 0x00 client bytes and client bytes skipped from the first position
where the two values disagree, and one byte more or fewer than it carries. The next frame's first byte at stage A applies it,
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
``L`` bytes, ``L`` being the client's lane count. An entry is written as soon
as it holds ``L`` bytes, or short, with the bytes that it has, once its first
byte has waited 50 core cycles (1 µs). Each entry goes out as one column, so
without the timeout a client of one byte a frame on 4 lanes would hold its
first byte for three frames. The FIFO word is laid out as follows:

.. list-table:: Client FIFO word
   :header-rows: 1

   * - Bits
     - Contents
   * - 127:0
     - client bytes, byte ``i`` in bits ``8i+7:8i``, zero from byte ``k`` up
   * - 128
     - first entry of a live period
   * - 131:129
     - period number
   * - 136:132
     - byte count ``k``, 1 to ``L``
   * - 143:137
     - 0

The first flag lets the tx side discard what it holds from before the group
became live. A short entry counts its ``k`` bytes in ``CLIENT_BYTES`` like
any other, and a restart or an overflow drops a partial entry whether it has
waited or not.

The timeout is decided in stage C, where the packing state is kept. An age
counter starts at the cycle in which stage C puts the first byte of an entry
into the partial entry, and in the 50th cycle after it the partial entry is
written with its byte count as the entry length. A column packed in that
same cycle joins the partial entry first, so its bytes go out in order in
the short entry, or in a whole entry with the rest carried into a new one
when they complete it. Without a column in the cycle the short entry is
made of the partial entry alone, and it passes stages D to F like a column
with no client bytes. Both cases change only the length that follows the
entry down the pipeline and the fill of stage C, so the pipeline depth and
the packing loop are as before. For example, with 4 lanes and one client
byte a frame, every entry is written 1 µs after its byte arrived, with a
count of 1.

The demapper also sums Cn and counts core cycles over each 16-frame window
for the rate NCO (``rate_window``). A new live period has no measured rate,
so at its first frame start the window reports 16 times that frame's Cn over
the nominal cycles of 16 frames. It then reports the sums so far after 1, 2,
4 and 8 frames, scaled by 16, 8, 4 and 2, and after 16 frames whole windows
as before. A single frame is a poor estimate for a slow client, whose Cn
alternates between two values (0 and 1 for 0.83 bytes a frame), but a whole
window is too late for a fast one, whose FIFO would overflow first. Each
report changes the Cn sum and the cycles together, at least a frame apart,
so the divider in tx still sees one stable pair per status.

``client_fifo`` is an ``async_fifo`` of 512 entries of 144 bits on four
``sram_512x36_pipelined`` wrappers, with its head word in their output
registers (``HEAD_IN_SRAM``), read through ``client_buffer``, two entries in
flops on the tx side. The SRAM wrappers have separate write and read clocks
for this use. The buffer and its ports are described under Tx domain. ``vcat_core`` also carries each client's status (window
Cn sum, window cycles, live, enable and lane range) into the tx domain through
one ``bundle_crossing`` per client.

Registers and counters
~~~~~~~~~~~~~~~~~~~~~~

``core_registers`` holds the configuration in flops and takes status straight
from the units. It registers an access at ``local_strobe`` and takes it in the
next cycle, or once the counter bank has finished its clear after a reset. A
``PEAK_DELAY`` access is taken only in its member's update cycle of the peak
store (section Peak delay), up to 15 cycles later. The
read data then passes three registered stages, which pick the member, group or
client, then the register, then the family, so no stage has more than a
16-to-1 multiplexer. ``local_done`` follows four cycles after the take, five
after the strobe.

A ``CLIENT_CONFIG`` write is checked against the lane rules of *Receiver
interface* (section Client output lanes) in its take cycle, so it is applied
in the same cycle as any other write and ``local_done`` keeps its timing. At
the strobe the written range is decoded into a 16-lane mask, along with a
flag for a first lane plus lane count above 16, and each client keeps the
mask of its present range in flops beside its fields. In the take cycle the
write gets code 1 if the client is enabled and the written first lane or lane
count differs from its own, code 2 if the written mask meets the OR of the
other three clients' masks, and code 3 on the flag. The lowest code wins. A
range that runs past lane 15 is decoded up to lane 15, which is all that
another range can share. A refused write leaves the fields and the mask as
they were, adds one to the client's 16-bit refusal count and keeps the code.
A core reset clears both, and ``CLIENT_REFUSALS`` reads them through the same
three stages as ``CLIENT_CONFIG``. The check is a few LUT levels from flops,
and out of context the block's worst path is still the take into the
counter bank, as recorded in runs/ (lane guard).

``counter_bank`` keeps every core counter as a 32-bit word of one
``sram_512x36``. The units give events instead of counts. The framer pulses
its FAS errors, MFAS errors and OOF events, the deskew buffer its read parity
errors, the overhead decoders their VCOH and JC errors, the group reader its
drops and overflows, the resequencer its new active sets, and the demapper
the bytes it writes in each cycle (0 to 16) and its overflows. The bank
registers the events and adds each to a small pending count in flops.

Word ``{family, index}`` holds families 0 to 5 (``FAS_ERRORS``,
``MFAS_ERRORS``, ``VCOH_ERRORS``, ``JC_ERRORS``, ``PARITY_ERRORS``,
``OOF_EVENTS``) for member ``index``. Family 6 holds the group counters at
index ``4k + g`` (drops, overflows and resizes for ``k`` of 0 to 2) and family 7
the client counters at ``4k + g`` (bytes and overflows). 116 of the 128 words
are used, and the sweep visits all 128 so that its address is a plain counter.

A sweep visits one word per cycle, in three stages. Cycle ``T`` is the take.
The pending count goes to a register of its family, the count restarts from
the event of that cycle, and the SRAM is read. In ``T`` + 1 the family's count
is picked and the word arrives. In ``T`` + 2 the two are added, and the sum is
written back and kept in a register. The read in ``T`` misses the write of the
visit taken in ``T`` - 1, which is still in its add stage. The visit taken in
``T`` - 2 writes its word in ``T``, and the macro leaves a read of that word in
the same cycle undefined, so the SRAM read is skipped when the two addresses
match. The word is then taken from the add stage's sum, or from the
registered sum of the visit before it, when their address matches. Only a
host read and a sweep visit can meet like this, because the sweep comes back
to a word only after 128 visits.

A host read is a visit out of turn. The sweep waits for that cycle, and the
registered sum answers the read in ``T`` + 3. Counter reads are at least six
cycles apart in operation, because the next strobe waits for ``local_done``
five cycles after its own strobe, and the register crossing adds more.

The sweep therefore returns to every word within 154 cycles. It advances in
every cycle without a read, and in a window of ``N`` cycles at most ``N`` / 6
(rounded up) are reads. It needs 128 cycles of its own to come round, and
the largest ``N`` with ``N`` - ceil(``N`` / 6) <= 128 is 154 (26 reads). A
host read of the word in between only shortens the interval. A pending count
holds the events of at most one interval, because the event of the take cycle
starts the next count. The counts are sized for 256 cycles, the interval with
a read in every other cycle, which is the closest spacing that the bank
accepts (a simulation assertion stops a run with reads in consecutive
cycles), so they do not depend on the crossing's delay.

The parity error count is sized by that interval and the worst parity error
rate. A parity error is signalled only for a byte that the group reader reads,
two cycles after its ``read_enable``, and a reader reads in at most 15 of
every 16 cycles (its pacing). A member therefore signals at most 16 x 15 =
240 parity errors in 256 cycles, and 145 in the 154 cycles of operation,
which 8 bits hold (255) and 7 bits do not (127). A simulation assertion stops
the run if any pending count would wrap:

.. list-table:: Pending counts
   :header-rows: 1

   * - Counters
     - Fastest events
     - Bits
   * - ``FAS_ERRORS``, ``MFAS_ERRORS``, ``VCOH_ERRORS``, ``JC_ERRORS``, ``OOF_EVENTS``
     - one per frame, and a frame takes at least 256 cycles
     - 2
   * - ``GROUP_DROPS``, ``GROUP_OVERFLOWS``, ``GROUP_RESIZES``
     - a drop at most every 64 cycles (the reader's hold-off), a new set at most once per packet
     - 3
   * - ``PARITY_ERRORS``
     - one per read byte, at most 15 in 16 cycles
     - 8
   * - ``CLIENT_OVERFLOWS``
     - one per cycle
     - 9
   * - ``CLIENT_BYTES``
     - 16 per cycle
     - 13

After a reset the first pass of the sweep, 128 cycles long, adds the pending
counts to zero instead of to the SRAM word, which holds whatever it held
before. The bank's ``ready`` rises after that pass, and ``core_registers``
holds any access until then.

We model check the bank's pipeline in Murphi (``model/counter_bank.m``, run
by ``make model``). The model steps the take, load and add stages cycle by
cycle, with the SRAM words, the pending counts, the take registers and both
forwarding paths, on two words in two families with counts modulo 8. Either
word can have an event in any cycle, a core reset can come in any cycle, and
a read strobe can come in any cycle in which ``core_registers`` holds no
access, so reads can be two cycles apart instead of six. With two words the
sweep also meets its own earlier visit, which never happens with 128. SRAM
data read in the cycle that its word is written, and a word that the clear
has not reached, are undefined in the model, and any use of them stops the
run. The model keeps its own count of the events signalled and checks that
every read returns exactly the events signalled before its strobe (or before
the last clear cycle, for a read held through the clear), that the SRAM word,
the visits in flight and the pending count of each counter always add up to
that count, and that every read is answered three cycles after its take. It
leaves out the widths of the pending counts, which the table above and the
simulation assertion cover, more than one event per cycle, and writes and
status reads, which never reach the bank. A three-word model did not finish
within the five minutes allowed.

Peak delay
~~~~~~~~~~

Each member's ``PEAK_DELAY`` is the largest distance in bytes by which it has
trailed its group's leading member since it was last cleared. We measure it
in the group readers, which already visit one member per cycle, and keep the
16 peaks in a small memory in ``core_registers``, the peak store. One
subtractor per group and one compare for all 16 members do the work, and no
member selects its group's leading position.

All four readers take their scan index from one counter in ``vcat_core``
(``scan_index``), so in every cycle they visit the same member. A reader
visits member ``m`` in cycle ``m`` of a round with ``scan_distance``, the
member's write position less the reader position of the round's snapshot.
In the next cycle it subtracts that from ``round_max``, the largest distance
of the included members in the round before, and registers the difference as
its ``peak_sample``. The two distances are taken from two snapshots 16 cycles
apart, each against its own reader position, so the sample is the member's
distance in the earlier snapshot plus the reader's advance between the two
less the member's own writes, or its distance in the later snapshot plus the
reader's advance less the leading member's writes. A member in frame writes
13 to 16 bytes in 16 cycles (0.899 bytes a cycle, with the jitter of the
member FIFO's crossing), and the reader advances by 0 to 15. A sample
therefore lies between 16 bytes below and 2 bytes above the member's
distance in one of the two snapshots, as long as the member or the leading
member writes. If both stop, for example when their side's clock stops
before the loss is flagged, the reader can still close up to the guard, and
a sample reads up to 15 bytes high. While the reader trails its latest
member at the guard it advances by 13 to 15, and the sample is within 2
bytes. While a hold stops it, or it waits for the guard after a start, a
sample reads up to 16 bytes low, and the peak keeps the larger samples of the
rounds around it. The leading member and the only member of a group read 0
to 2, since a negative difference gives 0.

A reader offers a sample only while it runs, the member is included and in
frame in the snapshot, a whole round has been taken since the last change of
its set (``have_round``), that round had an included member and none far,
and the difference is not negative. A distance is far when its two top bits
differ, a quarter of the extended ring or more (65,536 bytes at full frame).
``have_round`` is cleared in the cycle of every start, drop, exclusion,
readmission or provisioning change (``invalidate``), and the next two round
ends are skipped, so ``round_max`` is never from a snapshot taken before the
reader jumped to its start position or changed its set. The first sample
after such a change comes 35 to 50 cycles later. Otherwise the reader
offers 0. A sample of 0 never raises a peak, so no valid flag is needed, and
``vcat_core`` ORs the four readers' samples into one. This relies on two
rules:

- A member is included in at most one running group. A write that moves a
  member changes both groups' provisioned sets in the same cycle, and each
  reader drops (cause bit 22) and clears ``running`` and ``have_round`` in
  that cycle, whatever the scan phase. The sample offered in the next cycle
  comes only from the old group and was formed before the change. The new
  group offers samples of the member only after a new start. An assertion in
  ``vcat_core`` stops a simulation in which two readers offer a sample in one
  cycle.
- A reader that does not run offers 0. Its sample register is cleared in the
  first cycle with ``running`` low, and the gate shuts one cycle after
  ``reader_awake`` falls, which is never earlier. ``core_reset`` sets
  ``reader_awake``, so every reader is clocked during a core reset and
  clears the register even if it then sleeps. An assertion checks that no
  sleeping reader offers a sample.

A moved member keeps its peak from the old group, and the new group's samples
count towards it from the new start.

The peak store keeps the peaks in a 16 x 17 memory (``EXTENDED_BITS`` - 1
bits, 15 in the CI build), which maps to distributed RAM on the FPGA. It
updates one member per cycle in the order of the scan:

.. list-table:: Peak sample of member ``m``
   :header-rows: 1

   * - Cycle
     - Step
   * - ``c``
     - ``scan_index`` is ``m``
   * - ``c`` + 1
     - each reader's scanner forms ``scan_distance`` of ``m``
   * - ``c`` + 2
     - each reader subtracts it from ``round_max`` and registers the sample
   * - ``c`` + 3
     - the samples are ORed and registered in the store, which reads word ``m``
       (``peak_member`` = ``scan_index`` - 3)
   * - ``c`` + 4
     - update: the store writes back the larger of the word and the sample,
       or the sample alone at a restart

A restart writes the sample instead of the larger value, so a distance of the
update cycle is never lost between the old peak and the new one. It happens
for a host write to ``PEAK_DELAY`` taken in that cycle, and while the counter
bank clears its words after a core reset, which covers the store's first pass
over words that hold whatever they held before. A member that has slept in
any cycle since its last update gets 0 instead. The store keeps a flag per
member (``slept``), set by ``member_sleep_next`` of ``vcat_core`` and cleared
at the member's update, because a sleep can be shorter than the 16 cycles
between two updates. A ``PEAK_DELAY`` read or write is taken only in the
update cycle of its member. A read returns the value written back in that
cycle, and a write restarts the peak there.

A word is read in the cycle before its update and written in its update, while
the memory already reads the next member, and its next read comes 16 cycles
later. A read and a write of one word therefore never fall in one cycle, and
the store needs no forwarding. During a core reset ``scan_index`` stands
still and the store writes nothing, since its update stage is held in reset
until the cycle after ``core_reset`` ends. Its first updates come from
samples that the readers registered during the reset, which are 0, and every
update restarts until the counter bank is ready. An assertion stops a
simulation in which the store would read and write one word in a cycle, or
in which the sampled member does not follow the updated one.

A simulation check in ``vcat_core`` compares every nonzero sample with its
member's distance behind the group's leading member in the write positions
of the cycle and of 40 cycles before, once the group's included members have
been in frame and unchanged for 127 cycles and each has written at least 30
bytes in the 40 cycles. The sample must lie between 19
bytes below the smaller and 5 bytes above the larger of the two, which is the
bound above widened by 3 bytes of write jitter. It also stops a simulation in
which a member receives a sample while no group included it in the cycles of
its scan. A copy of the RTL with 40 bytes added to every sample fails it in
``peak_delay`` after 39 µs.

Tx domain (rtl/tx)
------------------

``client_transmitter`` (one per client) paces the client with a rate NCO,
whose feed-forward comes from the window Cn sum and core cycles, with a fill
term holding the FIFO at its target fill of 4 µs. It sends a data column when
the NCO asks for one and an entry is there, and an idle column otherwise.
A slow client is sent direct instead (section Direct and paced sending).
``lane_scheduler`` numbers the symbol slots (four per nine ``tx_clock``
cycles), inserts the marker columns and hands each lane its symbol. It
works out the owner of each lane from the clients' lane ranges in three
register stages. A client's range counts from its enable until the range
changes or tx is reset, so a disabled client keeps its lanes and its
markers. A lane stays with its owner while the owner's range covers it, and
a free lane goes to the lowest-numbered client whose range covers it
(section Lane hand-over). A client's column carries its entry's byte count
(``column_count``, 1 to 16), and the lanes of the client's range at and
above that count send idle in the slot.
``lane_transmitter`` (one per lane) turns 9-bit symbols into four bits per
cycle, oldest bit in bit 3.

The lane output stage is the scheduler's nine-cycle count, its symbol
register and strobes, the lane transmitters, the right elastic FIFO and the
DDR cells. It takes ``tx_lane_reset`` and keeps running through a tx reset,
loading idle into the symbol register while ``tx_lane_idle`` from
``reset_plan`` is up (*Clock and reset plan*, section Transmit lane reset).
After ``tx_reset`` the scheduler asks for its first slot only when two
statuses of every client have landed, and that slot is a marker column.

In the full device these units do not sit together. The client FIFOs' block
RAMs are placed with the demappers, the scheduler in the middle and the lanes
at both edges, so any connection between two units can take a long route. We
therefore register every such connection at both ends, so that a tx path
needs at most one long route in a cycle.

.. list-table:: Registered connections in tx and tx_r
   :header-rows: 1

   * - From
     - To
     - Registered at the receiving end
   * - client FIFO SRAM side, entry from the block RAMs' output registers
     - ``client_buffer``
     - entry, valid and fill (``landing_*``)
   * - ``client_buffer``
     - client FIFO SRAM side
     - read request (``request_at_fifo``)
   * - status crossing
     - ``client_transmitter``
     - ``status_landed``, ``status_landed_data``
   * - ``lane_scheduler``
     - ``client_transmitter``
     - ``slot_landed``, ``column_load``, ``marker_landed``, ``nco_slot``, ``nco_marker``
   * - ``client_transmitter``
     - ``lane_scheduler``
     - column, byte count, valid, squelch and lane range (``landed_*``)
   * - status crossing
     - ``lane_scheduler``
     - status valid (``status_landed``)
   * - ``reset_plan``
     - ``lane_scheduler``
     - idle request (``idle_landed``)
   * - ``lane_scheduler``
     - ``lane_transmitter``
     - symbol, load and offset (``landed_*``)
   * - ``client_transmitter``, ``client_buffer``
     - ``tx_registers``
     - status and counters (``landed_*``)
   * - ``lane_transmitter``
     - left ``ddr_output``
     - ``held_bits``
   * - ``lane_transmitter``
     - ``right_lane_elastic``
     - ``held_bits``, before the storage
   * - ``right_lane_elastic`` storage
     - right ``ddr_output``
     - ``fifo_bits``, then ``tx_right_bits`` and ``held_bits``

Flags that drive more than about 100 loads are copied, each copy on its own
kept flop: the scheduler's shift steps, the slot request (one copy per
client), and the read index and entry loads of each client FIFO's buffer.

A transmitter's outputs to units far away come from flops that no state
logic shares, so that those units do not pull the NCO and the pop decision
apart. The scheduler takes the enable and lane range from kept copies of the
status. ``TX_COLUMNS`` and ``TX_UNDERFLOWS`` count a cycle after their
events, from event flops, and ``TX_RATE`` and the fill in ``TX_STATUS`` are
copies a cycle late. On the release run's committed seed the NCO sat 50 rows
from the pop, pulled by the register block through these outputs, and that
path limited tx.

NCO and state logic
~~~~~~~~~~~~~~~~~~~

Within one transmitter the NCO and the state logic can be far apart as well.
The state logic stays beside the client buffer, whose flags and fill it
reads and which it pops, while the NCO and the rate divider have been placed
up to 60 rows away. Every step of the NCO needs to know whether the client
is in RUN, and every pop needs the NCO's carry, so the two halves exchange
only flops and a cycle needs at most one route between them:

.. list-table::
   :header-rows: 1

   * - Flop
     - Loaded by
     - Read by
   * - ``carry``
     - the NCO's adder, as bit 24 of ``phase_sum``
     - ``wanted``, and with it the pop
   * - ``nco_run``, ``nco_started``
     - the state logic's next state (``RUN``, and ``FILL`` to ``RUN``)
     - the phase load and clear
   * - ``state_target``, ``rate_known``
     - the divider, as it loads ``target``
     - the fill compare that ends ``FILL``
   * - ``target_high``, ``target_low``
     - the divider, as it loads ``target``
     - the choice of paced or direct sending
   * - ``divider_status_seen``
     - the status landing
     - the divider's start

The phase used to be cleared on the edge that enters RUN, which needed the
fill compare in the NCO's cycle. We now clear it a cycle later, on
``nco_started``, and the adder takes zero in place of the phase in that
cycle, so every sum and every carry are those of the earlier design. While
the client is paced, the outputs are cycle-identical to those of release 1.0
(commit 7fcfca1), which the unit bench ``tb_client_transmitter`` checks by
running both side by side on random status, FIFO heads, fill and slots, with
resets in mid-traffic. The mode flag ``paced`` sits with the state logic, and
the pop takes run and the landed data slot from one flop (``data_slot``)
loaded a cycle ahead, so the mode adds no logic level between the carry and
the pop.

``flow/ooc/crossing_levels.py`` checks the rule on the synthesized netlist of
``tx_path`` (``flow/ooc/tx_path.v``, the four client FIFOs, ``tx_core`` and
the right elastic FIFO). It counts the logic levels between any two
registers of one clock that lie in different blocks, a carry chain counting
as one level, and fails above one. A client FIFO's SRAM side is one block,
its buffer and transmitter another, and each lane transmitter, the
scheduler, the register block and the elastic FIFO one each. The command is
in runs/ (tx closure).

Direct and paced sending
~~~~~~~~~~~~~~~~~~~~~~~~

The target fill is the NCO's increment times 178 slots, so it is under one
entry for a client slower than about ``L`` bytes per 4 µs, and such a client
would run its FIFO dry between its frames' bytes. The transmitter therefore
paces a client only while its target is at least 8 entries (2 columns a
microsecond), and otherwise sends it direct: every entry goes out in the
first slot that is not a marker once it is at the head of the FIFO. A direct
client has no underflow, since an empty FIFO only means that no entry is
due, and it is never squelched for one. Its latency is the demapper's 1 µs
at most and a few slots.

.. list-table:: Transmit states
   :header-rows: 1

   * - State
     - Squelched
     - Sends
     - Leaves for
   * - ``FLUSH``
     - yes
     - nothing, pops entries of older periods
     - ``FILL`` at the first entry of the live period
   * - ``FILL``
     - yes
     - nothing
     - ``RUN`` once the rate is known and the client is direct or the fill has reached the target
   * - ``RUN``
     - no
     - a column at each NCO carry when paced, at each data slot when direct
     - ``HOLD`` when the client turns paced, ``FILL`` at a paced underflow
   * - ``HOLD``
     - no
     - nothing
     - ``RUN`` once the fill reaches the target, or at once if the client turns direct again

Every state goes back to ``FLUSH`` when the client stops running. The mode
is decided from ``state_target``, the state logic's copy of the divider's
target. The divider loads two flags with it, ``target_high`` (8 entries or
more) and ``target_low`` (under 6), and the mode is paced when
``target_high`` is set, or when it was paced and ``target_low`` is clear.
The mode is direct in ``FLUSH``, so a live period starts paced only from a
first target of 8 or more. The gap between 6 and 8 keeps a client whose rate
sits at the threshold from changing mode at every window. A client that
turns paced while it runs waits in ``HOLD`` with idle columns and its markers'
fault bit clear until its fill reaches the target, so the NCO starts from a
full FIFO as after ``FILL``. A client that turns direct changes at once.
The NCO and the fill term run in both modes, so ``TX_RATE`` reads the same
increment either way, and a paced client behaves exactly as before, which
the unit bench checks against release 1.0 with every target at 8 entries or
more. A second run of the bench draws targets of 0 to about 12 entries and
checks the direct sending, the waits in ``HOLD`` and the changes of mode.

Client FIFO read side
~~~~~~~~~~~~~~~~~~~~~

The transmitter never pops the SRAM side of its client FIFO. It pops
``client_buffer``, which ``client_fifo`` instantiates beside the SRAM side
and which is connected so that the placer keeps it next to the transmitter. The buffer holds two
entries in flops (``entry_zero``, ``entry_one``), read through a select by
``read_index``. The buffer asks the SRAM side for entries with
``request``, which is registered again at the SRAM side as that side's
``read_enable``. The SRAM side pops its head word when the registered request
meets ``read_valid``, and the word comes back through the landing register.
An entry thus reaches the buffer three cycles after it is asked for, and the
pop decision, which is late in the transmitter's cycle, only flips the read
index and updates the count.

The 288 entry flops end up spread between the SRAM side's block RAMs and the
transmitter, which can be half the device apart. Their enables
(``load_zero``, ``load_one``) are therefore flops themselves, four kept
copies per entry, set a cycle ahead from the buffer's own copy of the
request. A landing request writes the entry at ``write_index`` whether or
not it brought a word, while the count and the write index move only for a
word that came. The entry written is always free, because held entries and
requests in flight never add up to more than two. The flag bits of the head
(first entry of a period and period number) have their own copy of the read
index, so the transmitter's head test does not share a select with column
bytes.

For example, with both entries full, a pop in cycle 0 makes room, so the
request is set in cycle 1, the SRAM side pops in cycle 2, the word lands in
cycle 3 and is in the buffer in cycle 4. The buffer therefore gives at least
one entry every second cycle, which is the fastest a client can read (slots
are two or three cycles apart). At most two entries are requested, landing
or held at a time, and a request that meets an empty SRAM side simply lands
nothing. The ports keep their meaning:

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``read_data``, ``read_valid``
     - the oldest buffered entry, first-word fall-through as before
   * - ``read_enable``
     - pops that entry when ``read_valid`` is set
   * - ``read_fill``
     - entries in the SRAM side, landing and held, as of three cycles before (new writes a cycle later still)

``read_fill`` is the SRAM side's ``read_fill`` plus the landing and buffered
entries of the same cycle, so it can reach ``DEPTH`` + 4 (516). A reset of the
core alone empties the SRAM side. The buffer sees that reset through
``sync_bit`` on the edge on which the SRAM side closes, drops its entries and
clears its fill, so no entry from before the reset reaches the transmitter.

Slot timing
~~~~~~~~~~~

``lane_scheduler`` counts cycles 0 to 8 and asks for a slot in cycles 4, 6,
8 and 1. Each transmitter keeps its own copy of the request a cycle later
and loads its column at that copy, and the scheduler takes the columns a
further cycle later. Each of the two shifters has two stages. The first
selects the client and shifts by 0 to 3 bytes, the second shifts by 0, 4,
8 or 12 bytes and clears a column that is idle or whose client may not send
(section Lane hand-over), and each serves its two clients in consecutive
cycles. The amounts of both clients of a shifter are taken in the same
cycle from ``covered_start``, the register that also gives the lane
indexes. A cycle before the symbols, each lane decides from its owner's
valid bit, byte count and lane index whether it carries data. The symbols
are ready for the lane transmitters in cycles 2, 4, 6 and 8, which they
take a cycle later again from their own registers.

The count runs from ``tx_lane_reset`` and never stops for a tx reset. While
``tx_reset`` is asserted, and after it until the scheduler starts, no slot
is asked for and the symbol register holds idle, so the lanes send idle in
the slots of the same count.

Lane hand-over
~~~~~~~~~~~~~~

The lane ranges reach ``lane_scheduler`` in the clients' status bundles, one
``bundle_crossing`` per client, so each client's change takes its own time
into tx. When the host moves lanes, the write that frees them (the old
client's lane count 0) and the write that takes them (the new client's range
with its enable) cross independently, and the take must not land first. It
never does, because the bridge spaces two core writes further apart than the
crossings' latencies can differ.

A new ``CLIENT_CONFIG`` value takes this long from the core edge that writes
it to the transmitter's ``status_landed_data``, with a core cycle of 20 ns, a
tx cycle of 10 ns, and a synchronizer output that follows its input after
more than one and at most three cycles of its clock:

.. list-table:: Status latency into tx
   :header-rows: 1

   * - Step
     - Shortest
     - Longest
   * - the demapper registers the status
     - 20 ns
     - 20 ns
   * - the crossing takes the new status
     - 20 ns, at the next core edge
     - 240 ns, a whole handshake after it took the old one
   * - the request passes the tx synchronizer and the data register
     - 20 ns
     - 40 ns
   * - total
     - 60 ns
     - 300 ns

The handshake takes at most 240 ns. The request crosses to tx (30 ns) and is
acknowledged a cycle later (10 ns), the acknowledge crosses back (60 ns) and
clears the request a cycle later (20 ns), and the return to zero takes the
same 120 ns. From ``status_landed_data`` every client passes the same
registers to its lanes (the scheduler's copy in the transmitter,
``landed_*``, the ranges, ``covered`` and the owner), which adds nothing to
the difference. A release therefore lands at most 240 ns later, counted from
its write, than a take does.

Two consecutive core writes are taken at least 560 ns apart. After the first
write's take, ``local_done`` and the acknowledge of ``register_crossing`` take
4 core cycles (80 ns). The acknowledge passes two bridge flops, and
``register_master`` answers a cycle later. ``usb_bridge`` then writes the
8-byte response and reads the 8-byte request of the next access before
``register_master`` issues it, 24 bridge cycles in all (400 ns at 60 MHz).
The request then needs 4 core cycles (80 ns) through the synchronizer, the
strobe and the take. So when the take is the very next access after the
release, the freed lanes are idle for at least 560 + 60 - 300 = 320 ns,
about 14 slots, before the new client's range lands.

A core reset frees every lane at once. Each crossing takes the cleared
status in the first core cycle after the reset, which lands within 60 ns.
The first write after the reset is taken no earlier than 130 ns after it
(three bridge cycles to see the reset end and issue the access, and 80 ns
into the core), so its range lands after 190 ns.

The scheduler does not rely on this timing alone. A lane stays with its owner
while the owner's range covers it, and a free lane goes to the lowest-numbered
client whose range covers it, so a range that lands over another client's
lanes waits for their release while the owner's markers go on. This matters
after a tx reset alone, because each crossing then first delivers the last
status that it took before or during the reset. If the host moves lanes
while tx is held in reset, the old owner's stale range can land beside the
new owner's range and stay until its fresh status lands, within about 300 ns.
The scheduler sends its first slot only after that fresh status, so no
column goes out on a stale range, but the overlap is still there in the
range stage, and the testbench's lane check (*Verification*, section Hooks)
fails such a run.

A column is in flight for six cycles from its slot request to the symbol
register, and its shift and its placement sample the range at different
times within that. A client may therefore send data only while its landed
range has not moved and it has owned every lane of the range for the last 8
cycles (``SETTLE_CYCLES``). Otherwise its column is cleared in the shifter,
so its bytes cannot reach another client's lanes through the OR, and its
lanes are idle in that slot. A range moves only with the enable clear, so
the columns lost are those of a client being stopped, at most the few in
flight as its status lands. A client that gains a lane from another also
waits the 8 cycles, because until then a column of the old owner, shifted
for its old range, can still be on that lane. Markers are not affected.
Trace capture (rtl/trace)
-------------------------

Trace capture is FPGA-only logic at full rate. It packs the lane bytes of
the four chosen members into words on the lane side, carries them into the
sdram domain through one FIFO per side, gathers each channel's words into
bursts of 8 and writes the bursts round the channel's ring. Burst reads from
the bridge share the SDRAM controller with it. The ring layout, registers
and commands are those of *Receiver interface*, section Trace capture.

.. list-table::
   :header-rows: 1

   * - Module
     - Domain
     - Function
   * - ``trace_packer``
     - lane_l, lane_r (one per side)
     - packs the bytes of each channel whose member is on its side into words, one word into the side's FIFO per cycle
   * - ``trace_control``
     - sdram
     - trace registers, capture state, trigger events, run level, epoch and selection for the packers
   * - ``trace_writer``
     - sdram
     - pops both capture FIFOs, keeps the burst buffer and the ring positions, and offers write bursts
   * - ``trace_readback``
     - sdram, bridge
     - takes a burst read command, issues read bursts while its FIFO has room, and passes the words to the bridge
   * - ``trace_capture``
     - all of the above
     - the units above, the capture FIFOs and the choice between write and read bursts at the controller
   * - ``sdram_controller``
     - sdram
     - command queue, bank and refresh timing, power-up sequence
   * - ``sdram_io`` (rtl/shell)
     - sdram
     - SDRAM pins with their registers in the I/O cells

Lane side
~~~~~~~~~

Each ``trace_packer`` sees the eight bytes and byte valid flags of its side.
A channel belongs to the side when it is enabled and bit 3 of its member
number equals the side. Its packer shifts the member's bytes into a word, the
first byte into bits 31:24, and when the fourth byte arrives it moves the
word into the channel's output register. A member delivers a byte every
second lane cycle, so a channel completes a word every 8 lane cycles, and
four channels need at most 4 of them to empty their output registers, one
word per cycle with the lowest channel first. A word that finds its output
register still full, because the FIFO was full, is lost, and the channel's
next word that enters the FIFO carries a gap flag. While the run level is
low the packer clears its words and its gap flags.

When a stall ends, the writer pops a side's FIFO only while the channel of
its head word has a free slot, so a full FIFO can free one entry and wait
again for the next channel's slot. The channels of a side whose members
arrived together complete their words in the same lane cycle, and the lowest
of them takes the freed entry. Its next word then finds the FIFO full again
and is lost, so that channel's ring gets a second run with one word before
it, and the word after the second run carries its own gap flag.

A FIFO entry is 36 bits: epoch, gap flag, channel and word. The epoch is a
bit that toggles at every arm. It travels with the selection, so words still
in a FIFO from an earlier capture are recognised and dropped in the sdram
domain. The FIFOs are ``async_fifo`` with ``MEMORY`` = "sram" and
``OUTPUT_REGISTER`` = 1, 512 entries deep, one ``sram_512x36`` each.

Sdram side
~~~~~~~~~~

``trace_writer`` pops at most one word per cycle, taking the two sides in
turn when both have one. A word is dropped when its epoch is not the current
one, when the capture is not running, or when its channel has finished.
Otherwise it is registered and enters the burst buffer in the next cycle.
The buffer is one ``sram_512x36`` that gives each channel four burst slots
of 8 words. A word whose channel has no free slot stays at the head of its
FIFO until one frees, and the pop decision counts the registered word as
well, because it may fill the channel's last free slot. The registered word
is dropped if the word before it finished its channel. A gap flag counts one
overrun. The register between the pop and the buffer keeps the pop decision
and the channel counters in separate cycles, which took the unit from 80 MHz
to above its aim of 133 MHz out of context (``runs/trace-capture.md``).

Full slots wait in a queue in the order they filled. A fetch stage reads the
queued slots word by word through a prefetch register, an output register and
a head register, the same way as ``async_fifo`` with SRAM storage and its
output register, and the head register drives the controller's
``write_data``. The write command for a slot is offered once
its first word has been fetched, and the slot is free again once its last
word has been fetched. The controller takes a command into its two-entry
queue and asks for the 8 words later with ``write_data_next``, one per cycle
and back to back across bursts, and the fetch stage keeps three words ahead
of it, so bursts to open rows follow each other without a gap. The first
word of a burst is in the head register three cycles after its fetch, while
the controller asks for it five cycles after the fetch at the earliest
(command register, port register, queue, row check, column command).

Each channel counts the words that entered the burst buffer since the arm
(its entry position) and the bursts whose command the controller accepted
(its write position). The trigger takes the entry positions as trigger
positions and loads each channel's count of words still to take with
``TRACE_POST``. The count runs down as words enter, so the test for the end
compares it with 0 or 1 rather than adding and comparing 24 bits, and a
channel finishes at the first burst boundary after it reaches 0.

``trace_control`` takes each event level through a ``sync_bit`` and keeps the
previous value to find its edge. The selected edge is registered before the
state uses it, because the 16-way source select sits with the synchronizers,
so an edge acts a cycle after it is found. An edge found while idle or
stopped is dropped, since the selection changes at the arm. The state moves through idle, arming, armed,
triggered, stopping and stopped. Arming lasts 8 cycles, in which the new
selection and epoch settle at the lane sides before run rises. The status
shows armed from the first arming cycle, so events, host triggers and stops
are taken from that cycle as well. A trigger while arming reaches the writer
before any word has entered, so every channel records position 0, and the
state goes on to triggered when run rises. A stop while arming goes straight
to stopping with run still low. Stopping
lowers run, drops the partial bursts and lasts until the queue of full slots
is empty.

``trace_readback`` takes its command through a ``register_crossing`` of its
own, so a command that is in flight when the sdram domain is reset is
dropped and never carried out after the release. The command carries the
number of blocks less one in bits 30:16 and the start block in bits 14:0. It
issues a read burst whenever the words already in its FIFO, plus those still
due from earlier bursts, leave room for 8 more, so the controller's read
data never waits. The FIFO is an ``async_fifo`` of 512 words into the bridge
domain.

The write and read commands meet at one command port. A write burst goes
first, and a command that has been offered stays offered until the
controller accepts it.

Every path of the sdram domain that joins two units has a register at each
end, because the capture FIFOs sit by their block RAMs at one side of the top
edge and the controller by the SDRAM pins at the other. The writer pops the
capture FIFOs from flops beside it, the command port is registered on both
sides, the controller checks a new head command's row one cycle after it
arrives, and the readback's data and its room test are registered. Each adds
a cycle of latency to a burst and none to the capture rate
(``runs/sdram-closure.md``). For the same reason every block RAM read port
of the domain feeds an output register of its own (the capture FIFOs and the
writer's burst buffer). The readback FIFO's read port is in the bridge
domain at 60 MHz and has none.

Bridge
~~~~~~

``register_master`` checks a burst read (opcode 0x42) like an access, with
the sdram domain's readiness and the controller's ready flag, and sends the
command through the burst read's crossing. Once the command is acknowledged
it answers with the header, and ``usb_bridge`` then sends ``1,024 L`` bytes
from the burst read FIFO. If the sdram domain stops being ready while these
go out, ``usb_bridge`` sends the rest as 0x00 and pulses the cut counter, so
it never waits for words that will not come. Words that it has already taken
from the FIFO (at most two) still go out. It keeps the cut once seen,
because a short reset may be over before the bridge next needs a word, and
the reset has emptied the FIFO and the engine. The sdram clock comes from
the left PLL, whose loss of lock resets the domain too, so a stopped clock
never leaves words behind for the next burst read.

Each edge loads the output registers with the byte for the edge after it.
That byte is the same one again if the USB chip refuses the byte on this
edge and the next one if it takes it, and ``usb_txe_n`` tells which only in
the cycle before this edge, so we keep the flag to one LUT in that cycle. It passes its delay in the I/O cell and is then the
select of ten LUT4 cells next to the pins, one for each pin value, which pick
between two values prepared from registers:

.. list-table:: Registers loaded through ``usb_txe_n``
   :header-rows: 1

   * - Registers
     - Byte refused or none offered
     - Byte taken
   * - ``usb_data`` output registers
     - oldest unsent byte, or the status as the response arrives
     - next unsent byte
   * - ``usb_wr_n`` output register and ``write_n``
     - low while a byte is unsent
     - low while two are
   * - data release registers and ``released``
     - unchanged, low from the response's arrival
     - high once the last byte goes
   * - ``byte_sent``
     - low
     - high

The bridge's other registers follow a cycle later, from ``byte_sent``. Up to
three bytes wait ahead of the pins in ``ahead``, the oldest being the one
offered at the last edge, so the unsent bytes, and with them both candidates,
are known from registers. One byte joins them each cycle from the header
shifter (``message``) or the burst read word (``word``) while fewer than
three are unsent, which keeps the next byte ready at one byte per cycle. The
word is loaded from a prefetch word, and the prefetch word pops the readback
FIFO whenever it is empty, so the FIFO's read side runs from flops and never
from the flag. The first three header bytes go ahead as the response
arrives, the first straight to the pins, and the cycle after the last byte
has gone counts as idle. A response therefore starts and ends on the same
edges as with the flag used directly, and only the first data byte of a
burst read that waits for the FIFO comes up to three cycles later.

For example, if the chip refuses the fourth header byte, the pins keep it,
and in the next cycle ``byte_sent`` is low, so the byte stays the oldest in
``ahead`` and is offered again. If it is taken instead, the fifth byte is
already the second unsent one and goes to the pins on that edge. A testbench
assertion in ``usb_bridge`` checks that a refused byte is offered again
unchanged.

A burst read leaves the bridge at one byte per ``usb_clk`` cycle whenever the
USB chip takes it. The capture side's 512-word FIFOs and the controller keep
up with that while a four-channel capture runs (``trace_loss_of_frame`` with
``+usb_stall=0``: 59.9 MB/s).

SDRAM controller
~~~~~~~~~~~~~~~~

``sdram_controller`` carries out 8-word read and write bursts in the order
it accepts them. It keeps one row open in each bank and closes it only when
a command needs another row of that bank or a refresh is due. The command at
the head of its two-entry queue precharges and activates its bank while the
burst in front of it is still on the bus, so bursts to open rows follow each
other every 8 cycles, and a row change in another bank costs nothing. Every
timing figure is a parameter named after *Budgets*, section SDRAM device
figures, and is counted in sdram cycles by its own small countdown
(``sdram_timer``), one per bank where the figure is per bank.

.. list-table:: ``sdram_controller`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``sdram_clock``, ``sdram_reset``
     - in
     - 1
     - domain clock and reset
   * - ``command_valid``
     - in
     - 1
     - a burst command is offered
   * - ``command_ready``
     - out
     - 1
     - the command is taken at this edge. Driven from flops only, low while ``sdram_reset`` is asserted and in the first cycle after it.
   * - ``command_write``
     - in
     - 1
     - 1 for a write burst, 0 for a read burst
   * - ``command_address``
     - in
     - 23
     - word address of the burst, a multiple of 8: bank in 22:21, row in 20:9, column in 8:0
   * - ``write_data_next``
     - out
     - 1
     - high for 8 consecutive cycles per write burst, in command order and no earlier than the cycle after the command was taken. ``write_data`` must hold the next word of the burst in each of them.
   * - ``write_data``
     - in
     - 32
     - write word, word 0 of the burst first
   * - ``read_data_valid``, ``read_data``
     - out
     - 1, 32
     - the words of a read burst in order, in 8 consecutive cycles. They start ``CAS_LATENCY`` + ``READ_PIPELINE`` = 7 cycles after the read command is issued.
   * - ``ready``
     - out
     - 1
     - the power-up sequence has finished
   * - ``refresh_pulse``
     - out
     - 1
     - one cycle for each auto refresh, those of the power-up sequence included
   * - ``write_bursts``, ``read_bursts``, ``refreshes``
     - out
     - 32 each
     - bursts and refreshes issued since the reset, for ``SDRAM_WRITE_BURSTS``, ``SDRAM_READ_BURSTS`` and ``SDRAM_REFRESHES``
   * - ``io_command``, ``io_bank``, ``io_address``, ``io_mask``, ``io_write_data``, ``io_write_enable``
     - out
     - 4, 2, 12, 4, 32, 1
     - to ``sdram_io``. ``io_command`` is {cs_n, ras_n, cas_n, we_n}.
   * - ``io_read_data``
     - in
     - 32
     - from the input registers of ``sdram_io``

Commands, once taken, are never reordered or dropped, so a read taken after
a write to the same burst returns the words of that write. The requester
chooses which burst goes first. Our trace capture offers writes ahead of
reads.

Each cycle the controller issues at most one SDRAM command, chosen in this
order: the power-up sequence, the refresh, then the head of the queue. The
head issues its read or write when its row is open and ``T_RCD``, the
previous burst (8 cycles) and, for a write, ``READ_TO_WRITE`` allow it. If
its bank has another row open, it precharges once ``T_RAS`` and the last
burst of that bank allow, and if its bank is closed, it activates once
``T_RP``, ``T_RC`` and ``T_RRD`` allow. ``READ_TO_WRITE`` is 12 cycles, the
bus turnaround worked out in *Budgets*, section SDRAM I/O timing. A read
after a write needs no gap.

A refresh falls due every ``REFRESH_INTERVAL`` (780) cycles, counted by a
free-running counter. While it is due the queue waits. The controller
precharges all banks as soon as every open bank allows it, issues one auto
refresh ``T_RP`` later and lets the queue go on ``T_RFC`` after that, with
every row closed.

The command leaves the controller through two registers, the second in step
with the write data, so a write's first word reaches the pins with its
command. ``sdram_io`` adds the I/O cell registers. A read word is caught by
the input register ``CAS_LATENCY`` + 1 cycles after its command left the
output register, and ``READ_PIPELINE`` (4) covers the two command
registers, that extra cycle and ``read_data``.

The second command register (``io_address`` and the others) has nothing
but the I/O cell register behind it, and the first (``issued_address``)
nothing but the second, so the route from the controller to a pin can be
split over two cycles wherever the placer puts the second register. Address
bits 10 and 11 were first on bank 4 at the bottom of the device, and in one
of the release seeds the second register was placed beside the first, so
its route to the pin took 9.48 ns. They are now on the first two pins of
bank 1, next to the rest of the address bits (*Pin and bank plan*).

Power-up and reset
^^^^^^^^^^^^^^^^^^

After ``sdram_reset`` the controller waits ``POWER_UP_WAIT`` cycles
(200 µs) with the SDRAM deselected, precharges all banks, gives two auto
refreshes and sets the mode register (burst length 8, sequential, CAS
latency 3, burst writes). It raises ``ready`` and starts the refresh counter
when the mode register is set. Commands taken before then wait at the head
of the queue.

A reset of the sdram domain alone restarts the controller from the
power-up sequence, whatever the SDRAM was doing. While ``sdram_reset`` is
asserted no command starts: chip select and the masks are preset high and
the clock enable is cleared in the I/O cells, asynchronously, and the data
pins are released. A burst that the reset catches is suspended by the low
clock enable and finishes during the 200 µs wait, with the data bus
released by us. The SDRAM is not refreshed during the reset and the wait,
so its contents are not kept.

SDRAM pins
^^^^^^^^^^

``sdram_io`` (in ``rtl/shell``) holds every register that touches an SDRAM
pin, each in its I/O cell: OFS1P3DX for the command, bank, address, clock
enable and write data, OFS1P3BX for chip select, the masks and the data
output enables, and IFS1P3DX for read data. yosys maps these to flip-flops
marked for the I/O cell, which nextpnr places in the IOLOGIC of the pin and
fails on if it cannot. ``sdram_clk`` is ``sdram_clock`` inverted, from an
ODDRX1F with D0 = 0 and D1 = 1. Every register is clocked by
``sdram_clock``, and ``sdram_capture_clock`` is not needed. The reasons and
the margins are in *Budgets*, section SDRAM I/O timing.

.. list-table:: ``sdram_io`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``sdram_clock``, ``sdram_reset``
     - in
     - 1
     - sdram domain clock and reset
   * - ``io_command``, ``io_bank``, ``io_address``, ``io_mask``
     - in
     - 4, 2, 12, 4
     - from ``sdram_controller``
   * - ``io_write_data``, ``io_write_enable``
     - in
     - 32, 1
     - write word and the data pins' output enable, from ``sdram_controller``
   * - ``io_read_data``
     - out
     - 32
     - input registers, to ``sdram_controller``
   * - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``, ``sdram_ba``, ``sdram_a``, ``sdram_dqm``
     - out
     - 1, 1, 1, 1, 1, 1, 2, 12, 4
     - SDRAM pins, connected straight to the top-level ports
   * - ``sdram_dq``
     - inout
     - 32
     - SDRAM data pins, connected straight to the top-level port

The registers in the I/O cells are packed only if nothing else uses the pin
signal, so the top level must connect these ports to its own ports with no
logic between.

Shell (rtl/shell)
-----------------

``armidale_top`` holds the ports, ``clock_plan`` (PLL, edge clock
synchronizers and dividers), the core clock's ``clock_divider``, ``ddr_input`` and ``ddr_output`` (IDDRX2F and
ODDRX2F with their LVDS buffers), the right-side elastic FIFO, the USB FIFO
bridge and register master, the SDRAM controller and ``sdram_io``, and trace
capture. Simulation models of the primitives are in ``sim/ecp5``.
