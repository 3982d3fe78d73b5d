Receiver interface
==================

This document describes everything that can be seen at the FPGA's ports and
registers. The line format of the members is in *Member interface*, and the clocks and resets behind the ports are in *Clock and reset plan*.

The receiver takes 16 members on LVDS pairs, eight per side, each side with
its own forwarded clock. It realigns each group, resequences it and demaps one
client per group onto a contiguous range of the 16 output lanes. A host
provisions groups and clients and reads status through a USB FIFO bridge. The
receiver reports member status to the line card on one reverse overhead pair
per side.

Ports
-----

Only the true pin of each LVDS pair appears in the netlist. The complement pin
is placed by the tools, and its name in the pin plan ends in ``_n``.

.. list-table:: Top-level ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - I/O standard
     - Bank (side)
     - Clock
     - Function
   * - ``osc_clk``
     - 1
     - in
     - LVCMOS33
     - 0 (top)
     - (is a clock)
     - 100 MHz board oscillator, PLL reference, PCLKT0_1
   * - ``reset_n``
     - 1
     - in
     - LVCMOS33
     - 4 (bottom)
     - asynchronous
     - board reset, active low
   * - ``member_l``
     - 8
     - in
     - LVDS
     - 7 (left)
     - ``member_l_clk``
     - left members 0 to 7, 360 Mb/s DDR
   * - ``member_l_clk``
     - 1
     - in
     - LVDS
     - 7 (left)
     - (is a clock)
     - left forwarded clock, 180 MHz, PCLKT7_1
   * - ``member_r``
     - 8
     - in
     - LVDS
     - 2 (right)
     - ``member_r_clk``
     - right members 8 to 15, 360 Mb/s DDR
   * - ``member_r_clk``
     - 1
     - in
     - LVDS
     - 2 (right)
     - (is a clock)
     - right forwarded clock, 180 MHz, PCLKT2_1
   * - ``overhead_l``
     - 1
     - out
     - LVDS
     - 7 (left)
     - core
     - reverse overhead to the line card, left side
   * - ``overhead_r``
     - 1
     - out
     - LVDS
     - 2 (right)
     - core
     - reverse overhead to the line card, right side
   * - ``lane_l``
     - 8
     - out
     - LVDS
     - 6 (left)
     - tx
     - output lanes 0 to 7, 400 Mb/s DDR
   * - ``lane_l_clk``
     - 1
     - out
     - LVDS
     - 6 (left)
     - tx
     - forwarded clock for lanes 0 to 7, 200 MHz
   * - ``lane_r``
     - 8
     - out
     - LVDS
     - 3 (right)
     - tx
     - output lanes 8 to 15, 400 Mb/s DDR
   * - ``lane_r_clk``
     - 1
     - out
     - LVDS
     - 3 (right)
     - tx
     - forwarded clock for lanes 8 to 15, 200 MHz
   * - ``usb_clk``
     - 1
     - in
     - LVCMOS33
     - 0 (top)
     - (is a clock)
     - 60 MHz clock from the USB FIFO bridge, PCLKT0_0
   * - ``usb_data``
     - 8
     - inout
     - LVCMOS33
     - 0 (top)
     - ``usb_clk``
     - bridge data
   * - ``usb_rxf_n``
     - 1
     - in
     - LVCMOS33
     - 0 (top)
     - ``usb_clk``
     - bridge has a byte for us
   * - ``usb_txe_n``
     - 1
     - in
     - LVCMOS33
     - 0 (top)
     - ``usb_clk``
     - bridge can take a byte
   * - ``usb_rd_n``
     - 1
     - out
     - LVCMOS33
     - 0 (top)
     - ``usb_clk``
     - read strobe
   * - ``usb_wr_n``
     - 1
     - out
     - LVCMOS33
     - 0 (top)
     - ``usb_clk``
     - write strobe
   * - ``usb_oe_n``
     - 1
     - out
     - LVCMOS33
     - 0 (top)
     - ``usb_clk``
     - bridge drives ``usb_data``
   * - ``usb_siwu_n``
     - 1
     - out
     - LVCMOS33
     - 0 (top)
     - ``usb_clk``
     - send immediate, held high
   * - ``sdram_clk``
     - 1
     - out
     - LVCMOS33
     - 1 (top)
     - sdram
     - SDRAM clock, 100 MHz
   * - ``sdram_cke``
     - 1
     - out
     - LVCMOS33
     - 1 (top)
     - sdram
     - clock enable
   * - ``sdram_dq``
     - 32
     - inout
     - LVCMOS33
     - 1 (top)
     - sdram
     - data
   * - ``sdram_dqm``
     - 4
     - out
     - LVCMOS33
     - 1 (top)
     - sdram
     - byte masks
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - 1 each
     - out
     - LVCMOS33
     - 0 (top)
     - sdram
     - command
   * - ``sdram_ba``
     - 2
     - out
     - LVCMOS33
     - 0 (top)
     - sdram
     - bank address
   * - ``sdram_a``
     - 12
     - out
     - LVCMOS33
     - 0 (top) for bits 9:0, 4 (bottom) for bits 11:10
     - sdram
     - row and column address
   * - ``status_led``
     - 4
     - out
     - LVCMOS33
     - 4
     - bridge
     - alignment of groups 0 to 3

The package pin of every port is in *Pin and bank plan*, which
is generated from the device database together with the constraint file.

Member lanes
------------

Each member lane is sampled on both edges of its side's forwarded clock, which
is centre-aligned with the data. Bit order and framing are those of the
member interface. Members 0 to 7 are on the left and 8 to 15 on the right,
and member ``i`` of a side is bit ``i mod 8`` of that side's port.

Client output lanes
-------------------

Each output lane sends 9-bit symbols at 400 Mb/s, most significant bit first,
so one lane carries 400 / 9 = 44.44 M symbols/s. The forwarded clock of each
side is a 200 MHz clock whose edges coincide with the bit boundaries, so a
receiver samples half a bit after each clock edge. Every lane of both sides
sends its symbols in the same slots, which are numbered from reset.

.. list-table:: Output symbols
   :header-rows: 1

   * - Symbol (9 bits)
     - Name
     - Meaning
   * - ``0 dddddddd``
     - data
     - client byte ``dddddddd``
   * - ``1 0000 0000``
     - idle
     - no client byte in this slot
   * - ``1 1 f cc llll``
     - marker
     - alignment marker: fault ``f``, client ``cc``, lane ``llll`` of the client

Each client owns a contiguous range of lanes, from its first lane for its lane
count ``L``. A column is one slot on all of a client's lanes. The client's
bytes are striped over its lanes a column at a time. A data column carries
the client's next ``k`` bytes, 1 <= ``k`` <= ``L``, on the client's lanes 0
to ``k - 1`` in order, and idle on lanes ``k`` to ``L - 1``. An idle column
is idle on every lane. A receiver takes the data symbols of each column in
lane order, so the client's bytes come out in order.

A column is whole (``k`` = ``L``) unless the client's bytes come slowly. The
demapper writes a client FIFO entry once it holds ``L`` bytes, or 1 µs after
its first byte if it has not filled by then, and each entry goes out as one
column. For example, a client of one byte per 64-column frame (5.7 µs) on 4
lanes sends every byte in a column of its own, on its lane 0.

Every slot whose number is a multiple of 2,048 is a marker column on every
lane that a client holds. The marker carries the lane's index within its
client, the client number and the fault bit, which is set while the client is
squelched. A receiver deskews a client's lanes on its markers, so a client may
span both output sides.

A client's range is its first lane for its lane count, and a lane count of
0 is an empty range. A client holds the lanes of its range from the write
that sets it, whether it is enabled or not, so a disabled client goes on
sending markers. It gives them up when its first lane or lane count is
written with another value, and after a core reset, which clears
``CLIENT_CONFIG``. A tx reset sends idle on every lane while it lasts, and
every client's markers come first on its range after it. A lane outside
every range sends idle in every slot, markers included.

The receiver keeps the ranges of the four clients apart. The core refuses a write to ``CLIENT_CONFIG`` that would break one of
these rules, leaves the register as it was, and records the refusal in
``CLIENT_REFUSALS``:

.. list-table:: Refused ``CLIENT_CONFIG`` writes
   :header-rows: 1

   * - Reason code
     - The write is refused when
   * - 1
     - the client's enable (bit 31) is set, the write keeps it set, and the write changes the first lane or the lane count
   * - 2
     - the written range shares a lane with the range of another client, enabled or not
   * - 3
     - the written lane count is more than 16, or the first lane plus the lane count is more than 16

Where a write breaks more than one rule, the lowest code is recorded. A
refused write is counted in ``CLIENT_REFUSALS`` of the client written to,
completes with status 0x00 and does not count in ``ERROR_COUNT``, and a read
of ``CLIENT_CONFIG`` after it returns the value from before. A write that
only sets or clears the enable is always taken, and so is a write that
clears the enable and changes the lanes at once, since the enable and the
range reach the transmitter together. A data column already on its way when
such a write reaches the transmitter goes out whole on the old range or on
the new one, or not at all, and the order is free. So to move client 1's lanes to client
0, the host writes client 1's ``CLIENT_CONFIG`` with the enable clear and a
lane count of 0, and then writes client 0's new range with the enable set.
A client enabled with a lane count of 0 carries no data, and its lanes can
only be set once its enable is cleared. The
core takes each write in the order that the bridge delivers it, so the write
that frees the lanes is seen by the next one, however closely it follows.
On the output lanes a freed lane goes idle before the client that takes it
sends its first symbol there, so no lane is ever sent by two clients, and
every lane of an enabled or disabled client carries its markers.

A client that is enabled on lanes it has only just taken sends its first
data column within the re-enable timing of section Disabled client, about
5 µs after the write, but its first marker on those lanes can come up to one
marker period (2,048 slots, 46.08 µs) after its range was written. A
downstream receiver cannot place the data that comes before that marker. To
avoid this, the host writes the new range with the enable clear, waits one
marker period after that write completes, and then sets the enable, so that
the client's fault markers are on its lanes before its first data column.

A client is squelched while its group is not aligned, while the client is not
enabled and, if it is paced, while its FIFO fills to its target after the
group comes up or after an underflow. A client sent direct is unsquelched at
its first FIFO entry. A squelched client sends idle columns and markers with
the fault bit set, and no data. A client whose group carries no byte (Cn 0
in every frame) has no first FIFO entry, so it stays squelched, with fault
markers and ``TX_STATUS`` bit 0 set, until its first entry.

A client is sent paced or direct. While the target fill of its window
(*Budgets*, section Rate NCO) is 8 entries or more, the rate NCO spreads its
data columns evenly over the slots, and a column that the NCO wants while
the FIFO is empty is an underflow. Below that the client is sent direct.
Each FIFO entry then goes out in the first slot that is not a marker slot
after it reaches the head of the FIFO, and an empty FIFO is no underflow. A
live period starts paced or direct from its first target. A client changes
to paced sending at a target of 8 entries or more and back to direct
sending below 6. On the change to paced sending it sends idle columns,
unsquelched, until its FIFO reaches the target fill.

While the tx domain is in reset, every output lane sends idle and no
marker. The symbol boundaries stay where they were, so a receiver keeps its
symbol alignment. After the release the lanes stay idle until the transmitter
has the status of every client, and the slot numbering then restarts from
0, so a marker column goes out on every lane that a client holds before any
data (*Clock and reset plan*, section Reset of one domain). After a tx reset
the client resumes at a later byte of its stream, never repeating one.

The lane count must be at least the largest number of active members that
the group will have, because a lane carries 44.44 M symbols/s against 42.15
MB/s from one member. The host is responsible for this, and the receiver
counts a client FIFO overflow if it is not kept.

Reverse overhead
----------------

``overhead_l`` and ``overhead_r`` both send the same 64-bit word, repeated
without gaps, at 12.5 Mb/s (one bit every four core cycles), most significant
bit first and with no clock. The line card oversamples it and locks onto the
sync pattern.

.. list-table:: Reverse overhead word
   :header-rows: 1

   * - Bits
     - Field
     - Contents
   * - 63:48
     - sync
     - 0xF628
   * - 47:32
     - MST
     - bit ``i`` set when member ``i`` is FAIL
   * - 31:28
     - RS-Ack
     - one bit per group, toggled when the group applies a new active set
   * - 27:24
     - aligned
     - one bit per group
   * - 23:16
     - count
     - increments with every word
   * - 15:8
     - reserved
     - 0x00
   * - 7:0
     - CRC-8
     - over bits 47:8, with the generator of the member interface

MST and RS-Ack are defined in the member interface. The word takes 5.12 µs,
so a change reaches the line card within about 11 µs.

Failed members
--------------

A provisioned member fails when its framer goes out of frame or its lane is
lost. What follows depends on whether the group has aligned since its reader
last started, and on whether the member carries payload in the applied set.

.. list-table:: Outcome of a member failure
   :header-rows: 1

   * - Group
     - Failed member
     - Outcome
     - Seen in the registers
   * - reader running, not yet aligned
     - any provisioned member
     - the group drops, and its reader starts again only once every
       provisioned member is in frame
     - drop cause bit 24
   * - aligned
     - active
     - the group drops and re-forms by itself
     - drop cause bit 16, ``GROUP_DROPS``
   * - aligned
     - not active (IDLE, ADD or DNU)
     - the member is held out of the reader and the group stays up
     - ``HELD`` 1, MST FAIL

A failed member stops counting in the group's skew once it is taken out of
the reader, but its skew can pass the limit first, because a member whose
lane or clock stops no longer writes at the group's rate. The skew limit
therefore drops the group only once the skew has stayed above 15,360 bytes
for 8,192 core cycles (164 µs), counted again from every exclusion, which is
longer than the receiver takes to see a member fail:

.. list-table:: Time from a member's loss to its exclusion
   :header-rows: 1

   * - Loss
     - Seen by
     - Worst time
   * - forwarded clock of its side stopped
     - the side's clock monitor (lane lost), no toggle for 64 core cycles
     - 2 µs
   * - lane held at one level, clock running
     - the framer, at the second unexpected MFAS, at the latest at the fourth errored FAS
     - 4 frames and 6 bytes, 91.3 µs
   * - bad data, clock running
     - the framer, at four errored FAS or two unexpected MFAS in a row
     - 91.3 µs

An idle member of an aligned group that fails at any skew up to the limit is
therefore held out and the group stays up, whichever side it is on and
whether it is the latest member or the earliest. Since the count starts
again at each exclusion, losses that follow one another each get the whole
164 µs. A skew that stays over the limit for 164 µs with every included
member in frame drops the group with cause bit 17. The deskew overflow check
(cause bit 21) still acts at once, so no member ever writes over bytes that
the reader has yet to read.

The overflow check bounds how many exclusions and readmissions a group at a
large skew rides out. Each one while another member is held out moves the
reader back by up to 80 bytes (see the delay rule below), and the group drops
with cause bit 21 once its earliest member is 16,128 bytes ahead of the
reader. With ``k`` of them since the last time no member was held out, a
group stays up while its skew is at most 16,128 - 107 - 90 - 80 ``k``
bytes, where 107 bytes is the reader's guard and hover behind the latest
member and 90 bytes what the other side writes while a stopped clock is
seen. That is 15,371 bytes for 7 and 15,291 for 8, so at the skew limit a
group rides out 7 of them, and at 14,387 bytes (320 µs) more than the 15
that a group can have.

A forwarded clock that stops for less than 1.28 µs is not seen. If the line
card then goes on with the bytes where it paused, the side's members are in
frame but later by the bytes they missed, and the group's skew grows by that
much until the fill takes it back at about one byte a frame. If that keeps
the skew over the limit for 164 µs, the group drops with cause bit 17.

So a group that loses a member before it first aligns stays down until that
member is back in frame, or until the host removes it from the provisioned
set. The same holds for a group that drops for any cause while one of its
provisioned members is out of frame.

A held-out member is readmitted by itself, without a hit, once it is back in
frame, the reader has reached the first byte that it wrote since its return,
its write position is at least 91 bytes ahead of the reader, and taking it in
keeps the group's skew within 15,360 bytes. Until then its MST shows FAIL and
``HELD`` shows why. While any member is held out, the reader keeps its
distance behind the members that remain, and every exclusion or readmission
in the group stalls it by another 48 bytes. That hold is kept whole for a
grace time of 328 µs, so a member that is lost only briefly comes back
without a hit, and is then limited to 512 bytes behind the latest included
member. Once no member is held out, the reader closes up to the latest member
again.

Client output follows the latest included member, idle or active, by at most
20 µs. An idle member counts because the reader trails it, so that it can be
grown without a hit. The one exception is the return after the latest
included member is held out while the next one is more than about 400 bytes
ahead of it. After the grace time the reader closes up on the remaining
members, reading at most 15 bytes in 16 core cycles, so it gains on them at
up to 4.26% of the member rate, and the client runs up to 4.26%
(42,600 ppm) fast while it does. The return takes the grace time plus the
excess distance over 512 bytes divided by 1.9 bytes per µs, at most 8.2 ms at
the skew limit, and ``GROUP_LATENCY`` falls steadily meanwhile. The client
FIFO stays within about 41 entries of its target fill (about 1 µs)
throughout. No client byte is lost or repeated. The 20 µs limit is not met
during the return, which is listed as a known issue.

The reader never moves back to wait for a member, so whether a returning
member is readmitted depends on its new delay. Take ``D`` as the largest
delay among the members that were included just before it failed, its own
included, ``R`` as the largest delay among the members included when it
returns, and ``n`` as the number of other exclusions and readmissions in the
group since the last time no member was held out. Delays are in bytes of
extended position. The bounds ``D`` + 40 ``n`` and ``D`` + 96 + 80 ``n`` apply
while the hold is whole, and the smaller of each and ``R`` + 416 or
``R`` + 456 once the grace time has passed and the reader has closed up. Since
``R`` and ``n`` change with every later exclusion or readmission, the outcome
is decided again at each of them.

.. list-table:: Return of a held-out member
   :header-rows: 1

   * - New delay of the member
     - Outcome
   * - at most ``D`` + 40 ``n`` (and ``R`` + 416 after the grace time)
     - readmitted (``HELD`` 3 while the reader reaches its first byte, then 0)
   * - more than ``D`` + 96 + 80 ``n`` (or ``R`` + 456 after the grace time)
     - held out with ``HELD`` 2. After 328 µs of ``HELD`` 2 the group drops
       with cause bit 25 and re-forms with the member in it, if its skew to
       the included members is within 15,360 bytes. Otherwise it stays held
       out until its delay fits.
   * - between the two
     - either, depending on fill and the reader's stall pattern

For example, idle member 9, with a delay of 600 bytes, fails in a group
whose latest member has a delay of 800, with no other member held out. If it
comes back with a delay of up to 800 it is readmitted, about 3 µs after it is
in frame with a delay of 800, and with a smaller delay once the reader has
covered the difference. With a delay of 1,000 it shows ``HELD`` 2, the host
sees MST FAIL although the member is in frame, and 328 µs later the group
drops with cause bit 25 and re-forms with member 9 as its latest member.

In a group whose members have delays of 0, 400 and 1,400 bytes, the idle
member at 1,400 is the latest. When it fails, the reader is about 1,070 bytes
behind the member at 400. If the member comes back within the grace time
with its delay of 1,400, it is readmitted without a hit. Otherwise the reader
closes up to 512 bytes behind the member at 400 in
(1,070 - 512) / 1.9 = 0.29 ms and stays there. A member returning later
with its delay of 1,400 is then 1,000 bytes later than ``R`` = 400, more than
456, so it shows ``HELD`` 2, and the group re-forms 328 µs after that.

When a group drops for another cause and re-forms, every provisioned member
is in the new alignment, a held-out member included, since the reader starts
only once all of them are in frame and the skew is at most 15,360 bytes. A
member that came back too late is therefore taken in at the next re-formation
of its group. The host can force one by taking the member out of the
provisioned set and back in.

A held-out member cannot be grown, because the line card waits for its MST to
show OK. Its pending entry is captured as DNU at every CRC byte while it is
out of the reader, so ``MEMBER_STATUS`` shows CTRL 0xF until it is readmitted
and a whole packet has been read from it.

Host bridge
-----------

The host talks to the receiver through a USB FIFO bridge in synchronous FIFO
mode. The receiver reads a byte on every rising edge of ``usb_clk`` at which
it holds ``usb_rd_n`` low and the bridge holds ``usb_rxf_n`` low. It drives
``usb_oe_n`` low one cycle before it first asserts ``usb_rd_n``, reads
exactly the 8 bytes of one request while ``usb_oe_n`` is low, and takes
``usb_oe_n`` high one cycle after ``usb_rd_n``. It writes a
byte on every rising edge at which it holds ``usb_wr_n`` low and the bridge
holds ``usb_txe_n`` low.

The host sends 8-byte requests, and the receiver answers each in order,
finishing one answer before it reads the next request. A register access is
answered with one 8-byte response. A burst read of the SDRAM is answered
with the same 8-byte header followed by its data. Multi-byte fields are
big-endian.

.. list-table:: Request and response
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - opcode: 0x52 read, 0x57 write, 0x42 burst read
     - status
   * - 1
     - tag
     - tag of the request
   * - 2 to 3
     - register address, or the length of a burst read in blocks of 256 words
     - the same field as in the request
   * - 4 to 7
     - write data (ignored for a read), or the start word address of a burst read
     - read data, or the start word address of a burst read (0 for a write or an error)

.. list-table:: Response status
   :header-rows: 1

   * - Status
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - the register's clock domain is stopped or in reset, access not done. A burst read also gets 0x01 while the SDRAM controller has not finished its power-up sequence.
   * - 0x02
     - no register at this address, or a burst read with a bad length or address
   * - 0x03
     - unknown opcode

An access to a domain that is stopped or in reset completes at once with
status 0x01, so a lost clock never blocks the bridge. Each access carries an
internal transfer number as well as the host's tag, and a late acknowledge
from a domain is discarded when its number does not match the access in
progress.

Burst read
~~~~~~~~~~

A burst read (opcode 0x42) fetches ``L`` blocks of 256 words from the SDRAM,
starting at word address ``A``. ``L`` must be 1 to 32,768, ``A`` must be a
multiple of 256, and ``A + 256 L`` must not exceed 2^23, the number of words
in the memory. Otherwise the status is 0x02. With any status other than 0x00
the response is the header alone. With status 0x00 the header is followed by
``1,024 L`` bytes, which are the words from ``A`` upwards, each sent most
significant byte first. A host can therefore fetch the whole memory with one
request of 32,768 blocks from address 0.

A word address has the bank in bits 22:21, the row in bits 20:9 and the
column in bits 8:0. For example, the request ``42 07 00 08 00 20 00 00``
reads 8 blocks (2,048 words, 8,192 bytes) from the start of bank 1, and the
response begins ``00 07 00 08 00 20 00 00``.

If the sdram domain is reset or its clock stops while the data is being
sent, the bridge sends the words that it has already fetched (at most two),
then the rest of the response as 0x00 bytes, so that the response keeps its
length, and counts the cut in ``READBACK_CUTS``. The host
cannot cause this itself, because its own ``DOMAIN_RESET`` write waits behind
the response, so it follows only a loss of PLL lock.

Trace capture
-------------

Trace capture records the raw bytes of up to four members in the SDRAM, as
the lane receivers deliver them after byte alignment and with the fill
bytes. Each of the four channels takes one member from either side, chosen in
``TRACE_SELECT``, and writes it into a ring of its own. Channel ``c`` uses
bank ``c``, from word address ``c * 2^21`` to ``c * 2^21 + R - 1``, where the
ring size ``R`` is 2^(9 + ``TRACE_ROW_BITS``) words and reads from
``TRACE_RING``. The full-size design has ``TRACE_ROW_BITS`` = 12, which gives
each channel 2,097,152 words (8 MB, 186 ms of one member). The CI build uses
2, which gives 2,048 words (182 µs).

A word holds four lane bytes in the order they arrived, the first in bits
31:24. A burst read of a ring in address order therefore returns the bytes
in the order the line card sent them. Ring positions count words from the
start of the ring, and a channel writes its ring in bursts of 8 words.

A capture runs as follows:

1. The host writes ``TRACE_SELECT``, ``TRACE_TRIGGER`` and ``TRACE_POST``.
   Their values are taken at the next arm, so they can be written at any
   time.
2. Arm (``TRACE_CONTROL`` bit 0) starts every enabled channel at ring
   position 0. ``TRACE_STATUS`` shows armed.
3. The channels write round their rings until the trigger, which is the
   event chosen in ``TRACE_TRIGGER`` or the host's trigger command
   (``TRACE_CONTROL`` bit 2). At the trigger each channel records in
   ``TRACE_TRIGGER_POSITION`` the ring position of its first word after the
   trigger.
4. Each channel then takes ``TRACE_POST`` more words, rounded up to a whole
   burst, and finishes. Once every enabled channel has finished and its last
   burst is written, the capture has stopped.
5. Stop (``TRACE_CONTROL`` bit 1) ends the capture at any time after the arm.
   The words of each channel that do not yet fill a burst, at most 7, are
   dropped.

To read a capture, the host waits for the stopped bit and then reads
``TRACE_WRITE_POSITION`` ``W`` of each channel. If the channel's wrapped bit
is set, its oldest word is at ``W`` and the capture runs round the ring to
``W - 1``. Otherwise it runs from 0 to ``W - 1``. A channel that finished on
its post-trigger count ends at ``W`` = ``T`` + ``TRACE_POST``, rounded up to a
multiple of 8 and taken modulo ``R``, where ``T`` is its trigger position.
For example, with ``TRACE_POST`` = 1,000 and ``T`` = 1,900 in a ring of 2,048
words, the channel stops at ``W`` = 856 (2,900 rounded up to 2,904, less
2,048), and a host that wants the 500 words before the trigger reads from
ring position 1,400.

.. list-table:: Trigger events
   :header-rows: 1

   * - ``TRACE_TRIGGER`` bits 2:0
     - Event
     - Seen as
     - Event byte
   * - 0, 5 to 7
     - none, host trigger only
     -
     -
   * - 1
     - loss of frame of member ``I``
     - in frame (``MEMBER_STATUS`` bit 0) falls
     - last FAS byte of the frame that declares out of frame
   * - 2
     - loss of multiframe of member ``I``
     - the framer's multiframe lock falls, which it does on every unexpected MFAS in frame and on loss of frame
     - the unexpected MFAS byte
   * - 3
     - lane loss of member ``I``
     - byte boundary lock (``LANE_STATUS`` bit 0) falls, on a realign or a lane reset
     -
   * - 4
     - clock loss of side ``S``
     - the side's lane monitor leaves running (clock lost, lane hold or core reset)
     -

The event levels are taken into the sdram domain through two flops, and an
event counts only while the capture is armed and not yet triggered. A word
reaches its ring position through a FIFO of 512 words per side, while the
event travels through the framer and a synchronizer, so the trigger position
is close to the event byte but not exactly on it. Where the event has an
event byte, the first byte of the word at ``T`` was sent on its lane no
later than 1 µs after the event byte, and no earlier than the event byte
less the time in which the channel's side fills 512 words (45.5 µs divided
by the number of enabled channels on that side). For the host trigger the
same rule holds from the moment the write of ``TRACE_CONTROL`` reaches the
receiver to its response.

Capture needs 45 MB/s per channel, 180 MB/s for four, which the SDRAM
carries with room for a burst read at the bridge's 60 MB/s. If a side's FIFO
is nevertheless full, the word that cannot enter is lost. The status shows
overrun until the next arm, ``TRACE_OVERRUNS`` counts one for each run of
lost words of a channel, and the capture carries on, so the ring has a gap
there. The number of runs is not fixed. A FIFO that has just freed an entry
can fill again, so one stall can leave several runs in a channel's ring with
as little as one word kept between two of them, and each of those runs
counts. A lane reset or a lost forwarded clock empties that side's FIFO and
stops its lane bytes, so the last words of its channels before the loss are
not written either. That is not counted as an overrun, and the lane loss
and clock loss events show it.

A burst read may run while a capture is in progress. The capture's writes go
first at the SDRAM controller, and the read takes the slots between them.
Each 8-word burst of the ring is read either before or after the capture
writes it, so a burst read returns old or new bursts but never a mix within
one burst.

.. list-table:: Requests that meet
   :header-rows: 1

   * - Case
     - Outcome
     - Test
   * - arm while armed, or before the controller is ready (``TRACE_STATUS`` bit 16 clear)
     - ignored, the status is unchanged
     - ``trace_loss_of_frame``, ``trace_commands_meet``, ``reset_held_sdram``
   * - stop or trigger command while not armed, a trigger after the trigger, or a stop after a stop
     - ignored, and the trigger positions stay where they are
     - ``trace_commands_meet``
   * - stop and trigger in one write, or a stop in the cycle of a trigger event
     - the stop wins, and no trigger is recorded
     - ``trace_commands_meet``, ``tb_trace_capture``
   * - arm and stop in one write
     - taken as an arm while not armed, and as a stop while armed
     - ``trace_commands_meet``
   * - arm and trigger in one write
     - armed, and no trigger is recorded
     - ``trace_commands_meet``
   * - a trigger event in the cycle of the arm
     - not taken, since ``TRACE_STATUS`` shows armed only from the next cycle
     - ``tb_trace_capture``
   * - a trigger event, host trigger or stop in the 8 sdram cycles after the arm, before the capture runs
     - taken as while armed, since ``TRACE_STATUS`` already shows armed. A trigger gives trigger position 0 in every channel, and a stop ends the capture with nothing written. The bridge answers the arm first, so only a trigger event can arrive this early from outside.
     - ``tb_trace_capture`` (every cycle from 1 to 10 after the arm)
   * - a trigger event and the host trigger together
     - one trigger
     - ``tb_trace_capture``
   * - ``TRACE_SELECT``, ``TRACE_TRIGGER`` or ``TRACE_POST`` written while armed
     - stored and read back, used from the next arm
     - ``trace_commands_meet``
   * - one member selected in two channels
     - both channels capture the same bytes
     - ``trace_ring_wrap``
   * - a channel whose member delivers no bytes (lane not locked, clock lost)
     - the channel writes nothing and never finishes its post-trigger count, so the host stops the capture
     - ``trace_clock_loss``
   * - burst read while capturing
     - carried out, as above
     - ``trace_loss_of_frame`` (an unwritten area of a bank in use), ``trace_one_side_readback`` (other rows of every bank in use), ``trace_readback_overlap`` (ring positions that the capture is writing)
   * - register access during the controller's power-up
     - carried out, with ready clear in ``TRACE_STATUS``
     - ``trace_loss_of_frame``, ``reset_held_sdram``
   * - burst read during the controller's power-up
     - status 0x01, header only
     - ``trace_reset_sdram``, ``reset_held_sdram``
   * - register access or burst read while the sdram domain is stopped or in reset
     - status 0x01, header only, also for a burst read whose length or address is bad
     - ``registers_meet``, ``reset_held_sdram``

While the sdram domain is in reset, the capture and any burst read stop, and
no member traffic waits for them. After the release every trace register
reads as 0 except ``TRACE_RING`` and ``SDRAM_CYCLES``, and the capture is
neither armed nor stopped. The controller then runs its power-up sequence
again, which takes 200 µs, before ready is set and an arm or a burst read is
taken. The SDRAM's contents are not cleared, but they are not refreshed
during the reset and the power-up, and the positions that located a capture
are gone, so a host takes an earlier capture as lost.

Registers
---------

Registers are 32 bits wide and addressed by word. Bits 15:12 of the address
select the clock domain. Counters are 32 bits, wrap, and are cleared only by
a reset of their domain. Configuration registers are cleared by a reset of
their domain too, so the host writes them again after a core reset. Fields
not listed read as 0, and writes to read-only registers complete without
effect. An address that is not in the tables below answers status 0x02. The
reset column gives a field's value after a reset of its domain.

.. list-table:: Address space
   :header-rows: 1

   * - Address
     - Domain
     - Contents
   * - 0x0000 to 0x0FFF
     - bridge
     - identity, domain control
   * - 0x1000 to 0x1FFF
     - core
     - members, groups, clients
   * - 0x2000 to 0x2FFF
     - lane_l
     - left lane receivers
   * - 0x3000 to 0x3FFF
     - lane_r
     - right lane receivers
   * - 0x4000 to 0x4FFF
     - tx
     - client transmitters
   * - 0x5000 to 0x5FFF
     - sdram
     - trace capture

.. list-table:: Access codes
   :header-rows: 1

   * - Code
     - Meaning
   * - R
     - read only, a write completes with status 0x00 and no effect
   * - RW
     - read and write, reads back what was written
   * - RC
     - read, and any write clears it whatever its data. ``PEAK_DELAY``, the only RC register of the core, restarts from its present sample instead of 0 (section Core access timing).
   * - W
     - command, acts at the write and reads as 0

Bridge registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - 31:0
     - R
     - 0x41564354
     - identity
   * - 0x0001
     - ``VERSION``
     - 31:0
     - R
     - 0x00010000
     - version
   * - 0x0002
     - ``SCRATCH``
     - 31:0
     - RW
     - 0
     - any value, with no effect
   * - 0x0003
     - ``DOMAIN_STATUS``
     - 5:1
     - R
     - 0
     - bit ``d`` set when domain ``d`` has a running clock and is out of reset, as seen at the bridge (1 core, 2 lane_l, 3 lane_r, 4 tx, 5 sdram)
   * - 0x0004
     - ``DOMAIN_RESET``
     - 5:1
     - RW
     - 0
     - bit ``d`` set holds domain ``d`` in reset (numbering as above). Bit 0 and bits 31:6 are not stored.
   * - 0x0005
     - ``ERROR_COUNT``
     - 31:0
     - R
     - 0
     - requests answered with a status other than 0x00, burst reads included, up to the response before this read
   * - 0x0006
     - ``READBACK_CUTS``
     - 31:0
     - R
     - 0
     - burst reads whose data was cut by a reset or a stopped clock of the sdram domain

Core registers
~~~~~~~~~~~~~~

Member ``i`` (0 to 15) has a block of 16 addresses at ``0x1000 + 16 * i +
r``. Group ``g`` (0 to 3) has a block of 16 at ``0x1100 + 16 * g + r``, and
client ``g`` a block of 16 at ``0x1200 + 16 * g + r``. The addresses that the
tables below leave out answer status 0x02. Client ``g`` always carries group
``g``.

.. list-table:: Member registers
   :header-rows: 1

   * - r
     - Name
     - Bits
     - Access
     - Reset
     - Contents
   * - 0
     - ``MEMBER_CONFIG``
     - 8
     - RW
     - 0
     - provisioned
   * - 
     -
     - 1:0
     - RW
     - 0
     - group. A write that changes the provisioned set of a group drops that group with cause 22, both the group that a member leaves and the one that it joins. A write of the value held changes nothing.
   * - 1
     - ``MEMBER_STATUS``
     - 0
     - R
     - 0
     - in frame
   * - 
     -
     - 1
     - R
     - 0
     - MST OK, as sent in the reverse overhead
   * - 
     -
     - 2
     - R
     - 0
     - active, the member carries payload in the applied set
   * - 
     -
     - 7:4
     - R
     - 0x5
     - CTRL of the member's last control packet with a good CRC, taken at its CRC byte (IDLE after reset)
   * - 
     -
     - 11:8
     - R
     - 0
     - SQ of the same packet
   * - 
     -
     - 12
     - R
     - 0
     - GID bit of the same packet
   * - 
     -
     - 14:13
     - R
     - 0
     - ``HELD``, the held-out reason in the table below
   * - 2
     - ``FAS_ERRORS``
     - 31:0
     - R
     - 0
     - errored frame alignment signals while in frame, the one that declares out of frame included
   * - 3
     - ``MFAS_ERRORS``
     - 31:0
     - R
     - 0
     - frames whose MFAS differed from the expected value while in frame
   * - 4
     - ``VCOH_ERRORS``
     - 31:0
     - R
     - 0
     - control packets rejected in the aligned stream, for a bad CRC or a parity error on one of their VCOH bytes (section Parity errors)
   * - 5
     - ``JC_ERRORS``
     - 31:0
     - R
     - 0
     - JC copies rejected on an active member, for a bad CRC or a parity error on one of their JC bytes
   * - 6
     - ``PARITY_ERRORS``
     - 31:0
     - R
     - 0
     - deskew buffer reads with a parity error, whatever the byte carries
   * - 7
     - ``PEAK_DELAY``
     - 16:0
     - RC
     - 0
     - largest distance in bytes behind the group's leading member since cleared. It is sampled once every 16 core cycles while the member is included in a running group, from the third whole scan round after the group's last start or change of its included set. The field is ``EXTENDED_BITS`` - 1 bits wide (14:0 in the CI build).
   * - 8
     - ``PSI``
     - 7:0
     - R
     - not reset
     - last payload structure identifier received in frame, undefined after power-on until the first one
   * - 9
     - ``OOF_EVENTS``
     - 31:0
     - R
     - 0
     - transitions from in frame to out of frame

.. list-table:: Held-out reason (``MEMBER_STATUS`` bits 14:13)
   :header-rows: 1

   * - ``HELD``
     - Meaning
   * - 0
     - not held out (included, or the group's reader is stopped)
   * - 1
     - out of frame, or back in frame for less than one 16-cycle scan round
   * - 2
     - back in frame, with its write position less than 91 bytes ahead of the
       reader or more than 15,360 bytes behind the earliest included member
       (it returned with more delay than the reader allows). After 16,384
       cycles of code 2 within the skew limit the group re-forms (cause bit 25).
   * - 3
     - back in frame and far enough ahead, waiting for the reader to reach the
       first byte that it wrote since its return. A member more than 15,360
       bytes ahead of the latest included member, which is beyond the skew
       limit, stays here.

.. list-table:: Group registers
   :header-rows: 1

   * - r
     - Name
     - Bits
     - Access
     - Reset
     - Contents
   * - 0
     - ``GROUP_STATUS``
     - 0
     - R
     - 0
     - aligned, set once the applied set is good and the group has taken its first Cn, at JC3 of the first frame after the APPLY, so up to three reverse overhead words (about 15 µs at full frame) after RS-Ack toggles at the group's formation
   * - 
     -
     - 1
     - R
     - 0
     - reader running
   * - 
     -
     - 8:4
     - R
     - 0
     - active members ``m``
   * - 
     -
     - 25:16
     - R
     - 0
     - drop cause of the last drop, in the table below
   * - 1
     - ``GROUP_MEMBERS``
     - 15:0
     - R
     - 0
     - provisioned members, from ``MEMBER_CONFIG`` at once
   * - 
     -
     - 31:16
     - R
     - 0
     - active members of the applied set
   * - 2
     - ``GROUP_SKEW``
     - 17:0
     - R
     - 0
     - distance in bytes between the earliest and latest included member (every provisioned member in frame while the reader is stopped), updated every 16 core cycles. The field is ``EXTENDED_BITS`` wide (15:0 in the CI build).
   * - 3
     - ``GROUP_CN``
     - 13:0
     - R
     - 0
     - Cn of the group frame being read
   * - 4
     - ``GROUP_DROPS``
     - 31:0
     - R
     - 0
     - times the group dropped from aligned
   * - 5
     - ``GROUP_OVERFLOWS``
     - 31:0
     - R
     - 0
     - writes that would have reached unread data
   * - 6
     - ``GROUP_RESIZES``
     - 31:0
     - R
     - 0
     - new active sets applied
   * - 7
     - ``GROUP_LATENCY``
     - 17:0
     - R
     - 0
     - present distance in bytes from the latest included member to the reader, as wide as ``GROUP_SKEW``

.. list-table:: Drop causes (bits of ``GROUP_STATUS`` 25:16)
   :header-rows: 1

   * - Bit
     - Cause
   * - 16
     - an active member out of frame while the group is aligned
   * - 17
     - skew above 15,360 bytes for 8,192 core cycles (164 µs), or at once when an included member's distance from the reader is a quarter of the extended ring or more ahead or behind (65,536 bytes at full frame)
   * - 18
     - MFI2 differs between members
   * - 19
     - GID differs between members
   * - 20
     - bad active set (SQ or EOS), or a set refused at APPLY because one of its active members left the reader since the control packet was read
   * - 21
     - deskew overflow
   * - 22
     - provisioned set changed by the host
   * - 23
     - client FIFO overflow
   * - 24
     - a provisioned member out of frame before the group aligned
   * - 25
     - re-formation to take in a held-out member that showed ``HELD`` 2 for 16,384 cycles (328 µs)

.. list-table:: Client registers
   :header-rows: 1

   * - r
     - Name
     - Bits
     - Access
     - Reset
     - Contents
   * - 0
     - ``CLIENT_CONFIG``
     - 31
     - RW
     - 0
     - enable
   * - 
     -
     - 12:8
     - RW
     - 0
     - lane count, 1 to 16. With 0 the client carries no data.
   * - 
     -
     - 3:0
     - RW
     - 0
     - first lane. A write that breaks the lane rules of section Client output lanes is refused.
   * - 1
     - ``CLIENT_BYTES``
     - 31:0
     - R
     - 0
     - client bytes written into the client FIFO
   * - 2
     - ``CLIENT_OVERFLOWS``
     - 31:0
     - R
     - 0
     - client FIFO overflows
   * - 3
     - ``CLIENT_REFUSALS``
     - 31:30
     - R
     - 0
     - reason code of the last refused ``CLIENT_CONFIG`` write (section Client output lanes), 0 before any
   * - 
     -
     - 15:0
     - R
     - 0
     - refused ``CLIENT_CONFIG`` writes, a 16-bit count that wraps, which the configuration keeps counting while its group sleeps

Parity errors
~~~~~~~~~~~~~

Every byte that a group reads from a deskew buffer with a parity error adds
one to the member's ``PARITY_ERRORS``. A payload byte is passed on as it was
read, and an errored overhead byte other than VCOH and JC has no effect
besides the count, since the framer takes FAS, MFAS and PSI before the
buffer.

A VCOH or JC byte with a parity error cannot be trusted even when its CRC
checks, so the overhead decoder rejects the member's copy as if its CRC had
failed. A packet with an errored byte is ignored as a whole. It adds one to
``VCOH_ERRORS`` at its CRC byte, keeps the member's previous CTRL, SQ and
GID, and does not count as a good packet for alignment. A JC copy with an
errored byte (JC1, JC2 or JC3) adds one to ``JC_ERRORS`` at JC3 while the
member is active, and the Cn pass skips it. For example, a burst of 4,096
errored bytes on every member of a group with 64-column frames covers 16
frames, so each member counts 4,096 parity errors, 4 VCOH errors and 16 JC
errors.

When every active member's copy of frame ``n`` is rejected, the group
demaps frame ``n + 1`` with the Cn that it used for frame ``n``, as in
*Member interface*, section Justification control. The frame is then exact
only if its own Cn is the same. Otherwise, from the first position where
the two Cn values disagree, the demapper passes on stuff bytes as client
bytes of 0x00 and skips client bytes, and the client gets the kept number of
bytes from the frame instead of its own. The next frame with a good copy
before it is demapped right again, from its first client byte. In 64-column frames of
16 members (``P`` = 3,072) with an own Cn of 2,742 and a kept one of 2,741,
position 66 is stuff under 2,742 and data under 2,741, so the frame's 58th
client byte comes out as 0x00, and 1,521 of its 2,741 bytes are out of
place. The client is not squelched, because the group stays aligned.

Core access timing
~~~~~~~~~~~~~~~~~~

Cycles here are core cycles, counted from the cycle ``S`` in which an access
reaches the core's local register bus (``local_strobe`` in *Microarchitecture*,
section Register bus). Each event is signalled to the counters in one cycle,
and no counter misses an event at any rate that the units can produce, up
to a parity error on every read byte and 16 client bytes a cycle.

A read of a core counter is atomic. It returns one 32-bit value that counts
every event signalled before cycle ``S`` and none from cycle ``S`` on. An
event signalled in cycle ``S`` itself is in the next read of that counter.
No event is lost or counted twice, however reads and events meet. For
example, if member 5 errs its FAS in cycle ``S`` and again 300 cycles later,
a read of its ``FAS_ERRORS`` at ``S`` returns the count without either error,
and a read made after the second one returns two more.

Every other core register is read as it stood in cycle ``S`` + 1, and a
write takes effect at the end of that cycle, except ``PEAK_DELAY``.

The core samples each member's distance behind its group's leading member
once every 16 cycles and updates the member's peak with it in its update
cycle, cycle ``U`` (*Microarchitecture*, section Peak delay). Member ``i``
is updated in the cycles with ``U`` mod 16 = (``i`` + 4) mod 16, counting
cycle 0 as the first cycle with ``core_reset`` low.
A sample is the member's distance in a snapshot of the write positions taken
4 to 19 cycles before ``U``, measured against the leading member of the
snapshot before. It lies between 16 bytes below and 2 bytes above the
member's distance in one of the two snapshots, and within 2 bytes while the
reader trails its latest member at the guard. While the member and the
leading member both stop writing, as when their side's clock stops before the
loss is flagged, it can read up to 15 bytes above. It can read up to 16 bytes low
only while the reader stands still, under a hold or while it waits for the
guard after a start, so a largest distance reached only then reads that much
low. The leading member itself, and the only member of a group, read 0 to 2.
The sample is 0 while the member is not included in a running group, and
for the rest of the scan round in which the group starts or changes its
included set and the two rounds after it (32 to 48 cycles), so a member
included for less than that is not sampled. A ``PEAK_DELAY`` access is taken in the first update cycle of
its member after ``S``, so it completes 5 to 20 cycles after ``S`` instead
of 5. A read returns the peak with the sample of cycle ``U`` included. A
write restarts the peak from the sample of cycle ``U``, so that sample and
every later one count towards the new peak, and every earlier one is dropped
with the old peak. For example, if member 3 trails by 700 bytes, a write to
its ``PEAK_DELAY`` followed by a read returns 700 within 2 bytes, not 0.

After a core reset the core clears every counter word, which takes the
first 128 cycles after ``core_reset`` is released (2.56 µs), cycle 0 being
the first cycle with ``core_reset`` low. A core register access that arrives
meanwhile is held and completes after the clear, as if it had arrived in
cycle 127. A read of a counter then counts the events signalled in cycles 0
to 126, and none before the reset. Every update of a peak during the clear
restarts it, and a ``PEAK_DELAY`` access held through the clear is taken in
the first update cycle of its member from cycle 128 on. No group runs that
early, so the peak reads 0. The register block itself leaves reset
one cycle after ``core_reset``, in cycle 1, which is still before the
earliest access that the register crossing can deliver (cycle 2).

Unprovisioned members and unused groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core stops the units that have nothing to do. A member that is not
provisioned, and that no group still reads, has its framer, deskew buffer
and overhead decoder held in reset. A group with no provisioned member and
no running reader has its resequencer held in reset. A group whose client is
not enabled (``CLIENT_CONFIG`` bit 31 clear, or a lane count of 0 or above
16) keeps its reader, resequencer and demapper running, and only the
demapper's column data stops. We say that such a member or group sleeps.

Configuration registers never sleep, so ``MEMBER_CONFIG`` and
``CLIENT_CONFIG`` are written and read as usual. The registers of a sleeping
unit read as in the table below from the first access after the write that
put it to sleep, since cycle numbers below count from the write's cycle
``S`` and every unit sleeps by ``S`` + 5, before the next access can reach the
core. Writes to read-only registers complete
with status 0x00 and no effect, as for any unit.

.. list-table:: Registers of a sleeping member ``i``
   :header-rows: 1

   * - Register
     - Read
     - Write
   * - ``MEMBER_STATUS``
     - 0x00000050: not in frame, MST FAIL, not active, CTRL 0x5 (IDLE), SQ 0, GID 0, ``HELD`` 0
     - no effect
   * - ``FAS_ERRORS``, ``MFAS_ERRORS``, ``VCOH_ERRORS``, ``JC_ERRORS``, ``PARITY_ERRORS``, ``OOF_EVENTS``
     - the count reached before the member slept, unchanged while it sleeps
     - no effect
   * - ``PEAK_DELAY``
     - 0
     - completes with status 0x00 and has no effect, the peak stays 0
   * - ``PSI``
     - 0x00
     - no effect

Going to sleep is not an out-of-frame event, so ``OOF_EVENTS`` does not
count it. The member's in-frame and multiframe levels fall with the reset,
which trace capture sees as a loss of frame and a loss of multiframe of the
member (trigger events 1 and 2). The member asks its lane for no byte
boundary search while it sleeps, so ``LANE_REALIGNS`` of its lane does not
count while it sleeps. The reverse overhead shows the member as FAIL,
as for any unprovisioned member.

.. list-table:: Registers of a sleeping group ``g``
   :header-rows: 1

   * - Register
     - Read
   * - ``GROUP_STATUS``
     - bits 15:0 read 0 (not aligned, reader stopped, ``m`` = 0). Bits 31:16 keep the cause of the group's last drop, which is bit 22 when the write that removed the last member stopped a running reader.
   * - ``GROUP_MEMBERS``, ``GROUP_SKEW``, ``GROUP_CN``, ``GROUP_LATENCY``
     - 0
   * - ``GROUP_DROPS``, ``GROUP_OVERFLOWS``, ``GROUP_RESIZES``
     - the count reached before the group slept, unchanged
   * - ``CLIENT_BYTES``, ``CLIENT_OVERFLOWS``
     - unchanged while the group sleeps, since nothing is demapped

The exact cycles, for a write of ``MEMBER_CONFIG`` that clears the
provisioned bit of member ``i``, are these. The bit is clear from ``S`` + 2.
If no group reads the member, its units are reset at the end of cycle ``S`` +
2. If a running group includes it, that group's reader stops and drops with
cause bit 22 as before, it includes the member for the last time in cycle
``S`` + 3, and the units are reset at the end of ``S`` + 4. A read issued to
the member in ``S`` + 3 is still served, and the group discards its bytes.
The group sleeps at the end of ``S`` + 3 if the member was its last.

Waking
^^^^^^

A write that provisions member ``i`` wakes its units at the end of cycle
``S`` + 2, and they run from ``S`` + 4 with every state as after a core
reset. The framer hunts for the frame alignment signal in the bytes that the
lane delivers from then on, so the member reads in frame (``MEMBER_STATUS``
bit 0) within two frames and six bytes, about 46 µs at full frame. A
member is therefore never in frame at the moment it is provisioned, even if
its lane carried frames before. ``PEAK_DELAY`` restarts from 0, ``PSI`` reads 0x00 until the first
frame in frame carries it, and the pending entry reads CTRL 0x5 until a good
packet has been read. The counters continue from the values they held. The
group that gains the member drops with cause bit 22 if its reader was
running, and starts again once every provisioned member is in frame, the
woken one included. A group wakes at the end of ``S`` + 3 of the write that
provisions its first member, and its resequencer runs from ``S`` + 5, from
reset, long before its reader can start.

A member that is moved from one group to another stays provisioned and does
not sleep. A member that is taken out and provisioned again wakes as above
once it has slept, and a host cannot make the two writes close enough for it
not to sleep.

Disabled client
^^^^^^^^^^^^^^^

A write that clears the enable of client ``g`` stops the demapper's packing
in cycle ``S`` + 2, so the last client byte written into the FIFO is from a
column packed before then. The column data stops loading at the end of
``S`` + 3. The transmitter squelches the client and flushes. The client holds
its lanes (*Client output lanes*), which carry idle columns and a marker with
the fault bit set in every marker slot, so a downstream receiver stays
aligned on them. While the client is
disabled, ``CLIENT_BYTES`` and ``TX_COLUMNS`` do not change,
``CLIENT_OVERFLOWS`` and ``TX_UNDERFLOWS`` do not count, ``TX_STATUS`` reads
bit 0 set with the FIFO fill falling to 0, and ``TX_RATE`` follows the
group's rate windows less the fill term of the empty FIFO. The group stays aligned, its counters count, and
the other clients are not disturbed.

A write that enables client ``g`` again starts its column data loading at
the end of ``S`` + 3, and the line is full 14 loads later, at the end of
``S`` + 16. The first
client byte is taken from the first column that reaches the packing stage
in cycle ``S`` + 17 or later, and it opens a new FIFO entry with the first
flag set, exactly as after the group comes up. The client is unsquelched once
its FIFO has reached its target fill, or at that entry if it is sent direct.
Its stream resumes at a later byte of
the client, never repeating one, and ``CLIENT_BYTES`` and ``TX_COLUMNS``
continue from the counts they held. Enabling a client whose group has no
provisioned member starts nothing until the group is provisioned and
aligns.

Until the first data column, the lanes go on as while the client was
disabled, with idle columns and fault markers. The first data column carries
the first bytes of the new FIFO entry, which begin a column of the group, and
the first marker after the unsquelch has the fault bit clear. A receiver
that stayed aligned therefore takes the stream from its first byte, whatever
the phase of the write against the marker slots. The time from ``S`` to the
first data column on the lanes is the sum of the steps below, in which
``T`` is the client's column period, ``L`` divided by the client rate (33 ns
for 90 MB/s on 3 lanes).

.. list-table:: Re-enable timing, from cycle ``S`` of the enabling write
   :header-rows: 1

   * - Step
     - Time
   * - column data line full
     - 17 core cycles (0.34 µs)
   * - first FIFO entry written, with ``L`` client bytes or fewer after 1 µs
     - 4 core cycles, plus up to 16 overhead columns (0.36 µs at 45 MB/s per member) and ``T`` while the first client bytes arrive
   * - entry seen by the transmitter
     - 10 tx cycles (0.1 µs)
   * - FIFO at its target fill, for a paced client
     - 178 slots of client data (4.0 µs), within 0.36 µs either way because the overhead columns bring no entry, plus up to ``T``
   * - first data column at the lane pins
     - the NCO's first carry, within ``T`` and one marker slot, and the scheduler and lane pipeline, at most 0.3 µs

The first data column of a paced client therefore follows ``S`` by at least
4.2 µs and by at most 5.6 µs + 3 ``T``, which is 5.7 µs for the example
above. A client sent direct skips the target fill, so its first data column
comes about 4 µs sooner. The steps
assume that the group stays aligned and that the rate window in force
matches the client rate.

Lane registers
~~~~~~~~~~~~~~

Lane ``i`` (0 to 7) of a side has a block of 4 addresses at ``0x2000 + 4 *
i + r`` on the left and ``0x3000 + 4 * i + r`` on the right. The addresses
that the table leaves out answer status 0x02.

.. list-table:: Lane registers
   :header-rows: 1

   * - r
     - Name
     - Bits
     - Access
     - Reset
     - Contents
   * - 0
     - ``LANE_STATUS``
     - 0
     - R
     - 0
     - byte boundary locked
   * - 
     -
     - 6:4
     - R
     - 0
     - bit offset of the byte boundary
   * - 1
     - ``LANE_REALIGNS``
     - 31:0
     - R
     - 0
     - byte boundary searches asked for by the framer since the lane's reset (the search that follows the reset is not counted)

Transmit registers
~~~~~~~~~~~~~~~~~~

Client ``g`` has a block of 4 addresses at ``0x4000 + 4 * g + r``, all of
them in the table below.

.. list-table:: Transmit registers
   :header-rows: 1

   * - r
     - Name
     - Bits
     - Access
     - Reset
     - Contents
   * - 0
     - ``TX_STATUS``
     - 0
     - R
     - 1
     - squelched
   * - 
     -
     - 25:16
     - R
     - 0
     - client FIFO fill in entries
   * - 1
     - ``TX_UNDERFLOWS``
     - 31:0
     - R
     - 0
     - data columns wanted by the NCO with the FIFO empty, in paced sending
   * - 2
     - ``TX_COLUMNS``
     - 31:0
     - R
     - 0
     - data columns sent
   * - 3
     - ``TX_RATE``
     - 24:0
     - R
     - 0
     - NCO increment in use, the window's rate plus the fill term

Trace registers
~~~~~~~~~~~~~~~

The sdram domain has its registers at ``0x5000 + r``. Channel ``c`` is 0 to 3.

.. list-table:: Trace registers
   :header-rows: 1

   * - r
     - Name
     - Bits
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``TRACE_CONTROL``
     - 0
     - W
     -
     - arm
   * - 
     -
     - 1
     - W
     -
     - stop
   * - 
     -
     - 2
     - W
     -
     - host trigger. Commands that meet are in the table of section Trace capture.
   * - 0x001
     - ``TRACE_STATUS``
     - 0
     - R
     - 0
     - armed, from the arm until the capture has stopped
   * - 
     -
     - 1
     - R
     - 0
     - triggered, cleared by the next arm
   * - 
     -
     - 2
     - R
     - 0
     - stopped, with the last burst written, cleared by the next arm
   * - 
     -
     - 3
     - R
     - 0
     - overrun, cleared by the next arm
   * - 
     -
     - 4 + ``c``
     - R
     - 0
     - channel ``c`` has wrapped, cleared by the next arm
   * - 
     -
     - 8 + ``c``
     - R
     - 0
     - channel ``c`` has finished its post-trigger count, cleared by the next arm. For a channel that is not enabled the bit is free, either value.
   * - 
     -
     - 16
     - R
     - 0
     - SDRAM controller ready, set once its power-up sequence is done
   * - 0x002
     - ``TRACE_SELECT``
     - ``8c + 3`` to ``8c``
     - RW
     - 0
     - member of channel ``c``, taken at the arm
   * - 
     -
     - ``8c + 7``
     - RW
     - 0
     - channel ``c`` enabled, taken at the arm
   * - 0x003
     - ``TRACE_TRIGGER``
     - 2:0
     - RW
     - 0
     - event, taken at the arm
   * - 
     -
     - 11:8
     - RW
     - 0
     - member ``I``, or in bit 8 side ``S`` (0 left, 1 right), taken at the arm
   * - 0x004
     - ``TRACE_POST``
     - 23:0
     - RW
     - 0
     - words each channel takes after the trigger, taken at the arm
   * - 0x005
     - ``TRACE_RING``
     - 31:0
     - R
     - ``R``
     - ring size ``R`` in words, 2^(9 + ``TRACE_ROW_BITS``)
   * - 0x006
     - ``TRACE_OVERRUNS``
     - 31:0
     - R
     - 0
     - runs of capture words lost because a side's FIFO was full
   * - 0x008 + ``c``
     - ``TRACE_WRITE_POSITION``
     - 20:0
     - R
     - 0
     - ring position of channel ``c``'s next burst, a multiple of 8. The field is 9 + ``TRACE_ROW_BITS`` bits wide (10:0 in the CI build).
   * - 0x00C + ``c``
     - ``TRACE_TRIGGER_POSITION``
     - 20:0
     - R
     - 0
     - ring position of channel ``c``'s first word after the trigger, as wide as the write position
   * - 0x010
     - ``SDRAM_WRITE_BURSTS``
     - 31:0
     - R
     - 0
     - write bursts issued by the SDRAM controller
   * - 0x011
     - ``SDRAM_READ_BURSTS``
     - 31:0
     - R
     - 0
     - read bursts issued by the SDRAM controller
   * - 0x012
     - ``SDRAM_REFRESHES``
     - 31:0
     - R
     - 0
     - auto refreshes issued by the SDRAM controller, those of its power-up sequence included
   * - 0x013
     - ``SDRAM_CYCLES``
     - 31:0
     - R
     - 0
     - sdram clock cycles since the domain's reset

The SDRAM's data bus is busy for 8 cycles per burst, so its efficiency over
a run is 8 times the change in bursts over the change in ``SDRAM_CYCLES``.

Requests that meet on one register or resource
----------------------------------------------

The bridge takes one request at a time and sends its response before it
reads the next, and a write has taken effect in its domain before its
response is sent. Two host requests therefore never meet inside the
receiver. A request can still meet the hardware that updates the same
register, a reset or a stopped clock of the domain behind it, or the line
card. The tables below give the outcome of each such case, or say that the
order is free, with the test that shows it: a scenario in ``tests/cases``, a
unit bench in ``tb/unit`` (``make unit``) or a Murphi model in ``model``
(``make model``). The trace commands and trigger events are in the table of
section Trace capture.

Host requests and the hardware
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Host requests that meet the hardware
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Outcome
     - Test
   * - a read right behind a write of the same register
     - the value written, as stored (bits that are not stored read as 0). ``PEAK_DELAY`` reads the peak restarted by the write (section Core access timing).
     - ``registers_readback``, ``registers_errors``, ``tb_regs``
   * - a read of a register that follows a configuration write, right behind that write
     - ``GROUP_MEMBERS`` follows ``MEMBER_CONFIG``, and ``DOMAIN_STATUS`` shows a hold from ``DOMAIN_RESET``, by the next request. ``GROUP_STATUS``, ``MEMBER_STATUS`` and the reverse overhead follow as the groups drop and re-form, so the next request may or may not see the change (order free).
     - ``registers_readback``, ``registers_errors``, ``registers_meet``
   * - ``MEMBER_CONFIG`` written with the value it holds
     - nothing changes, and no group drops
     - ``registers_meet``
   * - ``MEMBER_CONFIG`` write that moves a member or changes its provisioned bit
     - each group whose provisioned set changes drops with cause 22 and re-forms by itself. Other groups carry on.
     - ``member_regrouped``, ``rules_idle_back_later_host``
   * - that write in the core cycle of an APPLY
     - no group whose provisioned set changes applies a set in that cycle. Each drops with cause 22, and neither ``GROUP_RESIZES`` nor RS-Ack moves for the cancelled set.
     - ``tb_group_path`` (a member moved in the cycle of an APPLY). The top level cannot place the write in a given core cycle.
   * - ``PEAK_DELAY`` write and a new largest distance of the member
     - cannot meet in one cycle, because the write is taken only in the member's update cycle ``U``. The peak restarts from the sample of ``U``, so a new largest distance of that sample is kept as the new peak, and one of the update before is dropped with the old peak (section Core access timing).
     - ``tb_peak_store``, ``peak_delay``, ``registers_meet``, ``peak_skew_moves``
   * - ``PEAK_DELAY`` read and an update of the same peak
     - the read is taken in the update cycle and returns the peak with that sample included, never the value from before it
     - ``tb_peak_store``, ``peak_delay``, ``peak_skew_moves``
   * - member that leaves its group's included set and comes back
     - no sample while it is held out or out of frame, so the peak keeps its value, and it takes samples again from the first whole round after it is readmitted or the group re-forms
     - ``peak_delay``, ``peak_skew_moves``
   * - ``PEAK_DELAY`` of a member that goes to sleep or wakes
     - the first update after any cycle of sleep writes 0, however short the sleep, and so does every update while it sleeps. It reads 0 and a write has no effect. After waking it restarts from 0 (section Unprovisioned members and unused groups).
     - ``tb_peak_store`` (sleeps of 1 to 20 cycles at every phase), ``gated_member_group``, ``peak_sleep_reset``
   * - ``PEAK_DELAY`` of a member moved to another group
     - the peak keeps its value from the old group and takes the new group's samples once that group has started with the member. The host clears it after the move to see the new group's distances alone. The write that moves the member drops both groups in one cycle, so no two groups offer a sample of the member in one cycle.
     - ``member_regrouped`` (with the simulation check that at most one group offers a sample)
   * - core reset while peaks are held, and a ``PEAK_DELAY`` access in its first cycles
     - every peak restarts during the 128-cycle counter clear, and the access waits as described in section Core access timing and reads 0
     - ``tb_peak_store``, ``peak_sleep_reset``
   * - write to a read-only register while the hardware updates it
     - no effect, status 0x00
     - ``registers_readback``, ``registers_errors``
   * - ``DOMAIN_RESET`` hold or release while another cause holds the same domain (power-on, PLL lock, lane monitor)
     - the domain is in reset while any cause holds it, and is released on its own clock after the last one ends
     - ``reset_lane_r_two_causes`` (lane monitor and ``DOMAIN_RESET``, each letting go first)
   * - read of ``ERROR_COUNT``
     - counts every answer with a status other than 0x00 before its own, which is 0x00
     - ``registers_errors``, ``registers_meet``
   * - one request with an unknown opcode, an address with no register and a stopped domain at once
     - 0x03 for the opcode first. Then, at 0x1000 to 0x5FFF, 0x01 while the domain is stopped or in reset, whatever the address, and 0x02 for a missing register otherwise. A burst read gets 0x01 while the sdram domain is stopped, in reset or not ready, before its length and address are checked.
     - ``registers_meet``, ``registers_errors``

Counters and events
~~~~~~~~~~~~~~~~~~~

.. list-table:: Counters that meet their events
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Outcome
     - Test
   * - read of a core counter and an event in its cycle ``S``
     - the event is in the next read, and no event is lost or counted twice
     - ``tb_counter_bank``, ``model/counter_bank.m``, ``check_counters`` in every scenario, ``parity_burst_payload`` and ``parity_burst`` (parity errors of 16 members in the same cycles, read while they rise, the second with VCOH and JC copies rejected)
   * - read of a core counter and the bank's sweep of the same word in one cycle
     - as above
     - ``tb_counter_bank`` (reads on the sweep), ``model/counter_bank.m``
   * - core reset clear and the events and reads of its 128 cycles
     - events of cycles 0 to 126 are counted, and a read waits and answers as in cycle 127 (section Core access timing)
     - ``tb_counter_bank``, ``model/counter_bank.m``, ``reset_core``, ``reset_held_core``
   * - read of a lane, tx or trace counter and an event in the read's cycle
     - one value of the count, taken in one cycle of the counter's domain. The event is in this read or in the next (order free).
     - ``registers_readback`` (steps and deltas only)
   * - an event while its domain is in reset
     - not counted, and the counter starts again from 0 at the release
     - core and trace counters: ``reset_core``, ``trace_reset_sdram``. Lane and tx counters: not tested.
   * - arm, which clears the triggered and overrun bits, and a trigger or an overrun
     - cannot meet, because an arm is taken only while not armed, when no word is captured and no trigger is taken
     - none needed

Resets and stopped clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset, and a
stopped domain never blocks the bridge. The effect of each reset on traffic
is in *Clock and reset plan*, section Reset of one domain.

.. list-table:: Accesses that meet a reset or a stopped clock
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Outcome
     - Test
   * - access while its domain is in reset or its clock is stopped
     - status 0x01 at once, and nothing is done
     - ``registers_errors``, ``registers_meet``, ``reset_core``, ``reset_lane_l``, ``reset_tx``, ``trace_reset_sdram``
   * - access right behind the ``DOMAIN_RESET`` write that holds its domain
     - status 0x01
     - ``registers_meet``
   * - access in the first bridge cycle after the reset ends, or waiting at the bridge through the reset
     - 0x01 or carried out (order free), never left unanswered and never answered twice. After the first access carried out, none gets 0x01.
     - ``reset_held_core``, ``reset_held_lane_l``, ``reset_held_lane_r``, ``reset_held_tx``, ``reset_held_sdram``, ``reset_held_bridge``, ``tb_regs``, ``tb_async_fifo``
   * - access in the register crossing when its domain's reset begins
     - status 0x01, or 0x00 with the data read before the reset when the domain answered before the bridge saw the reset (order free). A late acknowledge is discarded, and the next access is served normally.
     - ``reset_held_core_in_flight``
   * - access in the first 1.07 µs after its domain's clock stops
     - waits for the bridge's clock watch, then status 0x01
     - ``registers_errors``
   * - burst read whose data is being sent when the sdram domain is reset or its clock stops
     - the rest of the data goes out as 0x00 bytes, and ``READBACK_CUTS`` counts one
     - ``tb_burst_read``. The host cannot cause it, because its ``DOMAIN_RESET`` write waits behind the response.
   * - a request at the bridge when the bridge is reset
     - cannot meet on the board, because the bridge is reset only at power-on. A request waiting at the bridge chip is read after the reset.
     - ``reset_held_bridge``

Values wider than one read
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Values read while they change
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Outcome
     - Test
   * - any 32-bit register while the hardware changes it
     - one value, taken in one cycle of its domain, never a mix of two
     - core counters: ``tb_counter_bank``. Other registers: not tested on their own.
   * - registers that belong together (``TRACE_WRITE_POSITION`` and the wrapped bits, an SDRAM burst count and ``SDRAM_CYCLES``, ``GROUP_STATUS`` and ``GROUP_MEMBERS``)
     - each is read at its own request, and no two registers are taken as one snapshot. A host reads the positions of a capture once it has stopped, after which they do not change.
     - every ``check_trace`` reads after the stop
   * - burst read of ring positions that the capture is writing
     - each burst of 8 words is read before or after the capture writes it, never a mix within one burst
     - ``trace_readback_overlap``
   * - reverse overhead word while MST, RS-Ack or the aligned bits change
     - the fields are taken at the start of each word, so every word is one snapshot under its CRC, and a change goes out in the next word
     - ``reverse_overhead_fields``, and the word decoder in every scenario

Groups and output lanes
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Group and lane resources
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Outcome
     - Test
   * - resize handshake against member failures, reader stalls and an APPLY
     - as in *Resize*
     - the ``resize_*`` scenarios, ``model/handshake.m``, ``model/pipeline.m``, ``tb_group_path``
   * - a ``CLIENT_CONFIG`` write whose range overlaps another client's range, enabled or disabled
     - refused with reason code 2 (section Client output lanes), every client carries on as before
     - ``lanes_overlap_refused``
   * - ``CLIENT_CONFIG`` lanes changed by a write that keeps the enable set
     - refused with reason code 1, the client carries on as before
     - ``lanes_change_enabled_refused``
   * - ``CLIENT_CONFIG`` lanes changed by a write that clears the enable
     - taken, the client stops and holds its new range with fault markers
     - ``lanes_change_enabled_refused``, ``lanes_held_without_enable``
   * - a range written with the enable clear to a client that has never been enabled, and a tx reset while disabled clients hold lanes
     - the client holds its range with fault markers, and after the tx reset every client's markers come back on its range
     - ``lanes_held_without_enable``
   * - the lanes of a disabled client given to another client
     - the host writes the disabled client's lane count 0, then the other client's range. The freed lanes go idle, then carry the new client's markers and data, and no lane is sent by two clients.
     - ``lanes_moved_from_disabled``
   * - an enable in the first access after the write that frees its lanes
     - taken, since the core applies writes in order, with the output as in the row above
     - ``lanes_enable_after_free``
   * - a client enabled in the write that gives it new lanes, or one marker period after its range was written with the enable clear
     - in the first case its data may come before its first marker on the lanes, in the second its markers come first and its data starts at the first byte of a column within the re-enable timing
     - ``lanes_enable_after_free``, ``lanes_change_enabled_refused``
   * - an idle member of an aligned group lost at any skew up to 15,360 bytes, by a lane held at one level or by its side's forwarded clock, on either side, as the latest or the earliest member
     - held out, and the group stays up (section Failed members), because the skew limit waits 164 µs and every such loss is seen sooner
     - ``rules_latest_held_skew_limit_full``, ``rules_clock_lost_limit_left_full``, ``rules_clock_lost_limit_right_full``, ``rules_clock_lost_below_limit_left_full``, ``rules_clock_lost_below_limit_right_full``, ``rules_lane_lost_below_limit_right_full``, ``tb_group_reader_skew``
   * - held-out member readmission against reader stalls and other exclusions
     - as in Failed members: the outcome follows the bounds of the return table, decided again at every exclusion and readmission, with the grace time and the re-formation (cause bit 25)
     - the ``rules_*`` scenarios of held-out members, ``rules_latest_idle_*``, ``rules_two_held``
   * - register access to a sleeping member or group, from the first access after the write that put it to sleep, and right behind the write that wakes it
     - as in section Unprovisioned members and unused groups: a sleeping member reads ``MEMBER_STATUS`` 0x00000050, ``PEAK_DELAY`` and ``PSI`` 0, and holds its counters, a write has no effect, and a woken member reads as after a core reset with its counters kept
     - ``gated_member_group``, ``gated_trace_events``, ``registers_readback``
   * - ``CLIENT_CONFIG`` enable cleared and set again while the group is aligned
     - the client is squelched with its counts held and its markers kept, the group and the other clients carry on, and the client resumes at the first byte of a column, with no byte repeated, within the re-enable timing of section Disabled client
     - ``client_disable_enable``, ``client_reenable_marker_phase``
