Member interface
================

This is the interface between the line card and the receiver. Each of the 16
members is a byte stream on its own LVDS pair. Its frame mirrors the OTN frame
at a smaller size, chosen so that 16 frames fill exactly one 16 KB deskew
buffer. A group of members carries one client, mapped with GMP and spread byte
by byte over the group's active members in sequence order.

Lanes
-----

Each side of the receiver (left and right) has eight member lanes and one
forwarded clock. A lane runs at 360 Mb/s, double data rate on a 180 MHz clock
that is centre-aligned with the data, so both clock edges sample a bit. Bytes
are sent most significant bit first with no coding and no scrambling. The
lane byte rate is therefore 45 MB/s, and the receiver finds the byte boundary
from the frame alignment signal.

The two sides run from independent clocks, each within 100 ppm of nominal.
Every member of a group has the same long-term frame rate, set by the
group's source, because the line card adds fill bytes between frames to fit
the member onto its lane.

Frame
-----

A frame is 4 rows of 256 columns, 1,024 bytes, sent row by row. Byte
position ``pos`` counts from 0 at row 1 column 1, so ``pos = (row - 1) * 256
+ (column - 1)``.

.. list-table:: Frame layout
   :header-rows: 1

   * - Row
     - Columns 1 to 6
     - Column 7
     - Columns 8 to 14
     - Column 15
     - Column 16
     - Columns 17 to 256
   * - 1
     - FAS
     - MFAS
     - reserved
     - VCOH1
     - JC1
     - payload
   * - 2
     - reserved
     - reserved
     - reserved
     - VCOH2
     - JC2
     - payload
   * - 3
     - reserved
     - reserved
     - reserved
     - VCOH3
     - JC3
     - payload
   * - 4
     - reserved
     - reserved
     - reserved
     - PSI
     - reserved
     - payload

Reserved bytes are sent as 0x00 and ignored by the receiver. The payload is
columns 17 to 256 of each row, 960 bytes per member frame. Payload index
``k`` (0 to 959) counts payload bytes in transmit order, so ``k = (row - 1) *
240 + (column - 17)``.

For simulation the frame can be shortened by a parameter ``FRAME_COLUMNS``
(256 by default), which must be a power of two of at least 64. The overhead
stays in columns 1 to 16, so a frame of ``C`` columns has ``4 * C`` bytes and
``4 * (C - 16)`` payload bytes. The short
frame used in CI has 64 columns, 256 bytes and 192 payload bytes. Every
other figure in this document, and every limit counted in bytes (skew, guard,
buffer size), keeps its value when the frame is shortened.

Frame alignment signal
~~~~~~~~~~~~~~~~~~~~~~

Row 1, columns 1 to 6 carry F6 F6 F6 28 28 28. A frame alignment signal is
errored when any of the six bytes differs.

Inter-frame fill
~~~~~~~~~~~~~~~~

Between two frames the line card sends 0, 1 or 2 fill bytes of value 0x00.
The receiver takes the next frame to start at the first byte after the end of
a frame that is not 0x00, or at the third byte if the first two are both
0x00. A frame never starts with 0x00, because its first byte is F6, so the
rule is exact on an error-free lane.

With one fill byte per frame on average, a member occupies 1,025 byte times
per frame:

.. list-table:: Member rates
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Lane byte rate
     - 360 Mb/s / 8
     - 45.00 MB/s
   * - Member byte rate
     - 45 x 1,024 / 1,025
     - 44.96 MB/s
   * - Frame period
     - 1,025 / 45 MB/s
     - 22.78 µs
   * - Payload rate per member
     - 960 / 22.78 µs
     - 42.15 MB/s

A group whose members sit on opposite sides sees the two lane clocks up to
200 ppm apart. Over one frame that is 1,025 x 200e-6 = 0.21 bytes, well
within the 0 to 2 byte range of the fill, so every member can follow the
group's frame rate.

Multiframe
~~~~~~~~~~

Row 1, column 7 carries MFAS, which counts frames from 0 to 255 and wraps.
The multiframe indicator (MFI) extends it with the 8-bit MFI2 of the VCOH, so
``MFI = MFI2 * 256 + MFAS`` counts 65,536 frames (1.49 s) before it wraps.

Every member of a group sends the same MFI in frames that the line card sent
at the same time. The receiver lines members up by MFAS and byte position, and
checks MFI2 as well, so that two members exactly a multiple of 256 frames
apart are caught.

VCAT overhead
-------------

The VCOH bytes (column 15, rows 1 to 3) form a control packet that spans 4
frames, starting at a frame whose MFAS is a multiple of 4. A packet holds 12
bytes, named by the frame's ``MFAS mod 4`` and the row:

.. list-table:: VCOH control packet
   :header-rows: 1

   * - MFAS mod 4
     - VCOH1
     - VCOH2
     - VCOH3
   * - 0
     - MFI2
     - CTRL (bits 7:4), SQ (bits 3:0)
     - GID (bit 7), reserved (bits 6:0)
   * - 1
     - reserved
     - reserved
     - reserved
   * - 2
     - reserved
     - reserved
     - reserved
   * - 3
     - reserved
     - reserved
     - CRC-8

The CRC-8 covers the 11 bytes before it in the order frame, then row, with
the generator x^8 + x^2 + x + 1, an initial value of 0 and the most
significant bit first. A packet whose CRC fails is ignored as a whole, and the
receiver keeps the member's previous CTRL, SQ and GID.

SQ is the member's sequence number in the group, 0 to 15. GID is one bit of a
pseudo-random group identification pattern, the same on every member of a
group in the same packet. The line card sends a new GID bit in every packet.

.. list-table:: CTRL values
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0x0
     - FIXED
     - Fixed membership, carries payload, no handshake
   * - 0x1
     - ADD
     - Member is about to be added, carries no payload
   * - 0x2
     - NORM
     - Active member, carries payload
   * - 0x3
     - EOS
     - Active member with the highest SQ, carries payload
   * - 0x5
     - IDLE
     - Not an active member, carries no payload
   * - 0xF
     - DNU
     - Do not use: the receiver reported the member failed, carries no payload

Any other code is treated as IDLE and counted as a control error.

A packet applies to the payload of the packet that follows it. A member's
CTRL and SQ received in the packet of frames ``4n`` to ``4n + 3`` decide
whether, and where, that member carries payload in frames ``4n + 4`` to ``4n
+ 7``. Because every member of the group carries its packet at the same MFI,
a change takes effect on every member at the same group frame.

Justification control
---------------------

JC1 to JC3 (column 16, rows 1 to 3) carry Cn, the number of client bytes in
the next group frame, sent on every member of the group:

.. list-table:: JC bytes
   :header-rows: 1

   * - Byte
     - Contents
   * - JC1
     - 00 (bits 7:6), Cn bits 13:8 (bits 5:0)
   * - JC2
     - Cn bits 7:0
   * - JC3
     - CRC-8 over JC1 and JC2

The CRC-8 is the one used by the VCOH. Cn needs 14 bits because the group
frame holds at most 16 x 960 = 15,360 payload bytes.

The receiver takes Cn for group frame ``n + 1`` from the JC bytes of group
frame ``n`` on the active members of frame ``n``, in SQ order, using the
first copy with a good CRC. If no active member has a good CRC, the receiver
uses the Cn of frame ``n`` again and counts a JC error on each active member
whose copy failed. Frame ``n + 1`` is then demapped with a possibly wrong Cn,
exactly as the bit-exact model predicts.

Payload structure identifier
----------------------------

Row 4, column 15 carries the PSI, 0x08 for a GMP-mapped client. The receiver
captures it per member for the host and takes no action on it.

Group frame and GMP
-------------------

A group frame is the set of frames with the same MFI on the group's ``m``
active members. Its payload of ``P = m * 960`` bytes is interleaved byte by
byte in SQ order. Group payload position ``j`` (1 to ``P``) is carried by the
member with ``SQ = (j - 1) mod m`` at payload index ``k = (j - 1) div m``.

GMP places the client's bytes in the group frame in order. Position ``j``
carries a client byte when ``(j * Cn) mod P < Cn``, and a stuff byte (sent as
0x00, ignored) otherwise. Cn lies between 0 and ``P``.

The line card derives Cn from a client of constant rate, so Cn changes by at
most 1 from one group frame to the next, except at a resize, where it follows
the change of ``P``. The receiver's client FIFO holds about 4 µs of the
client, which absorbs this and the spread of Cn across a 16-frame window, but
not a Cn that swings by a large part of a frame from one frame to the next.

Worked example
~~~~~~~~~~~~~~

Take a frame of 17 columns, far shorter than any the RTL accepts, so each
member frame has 4 payload bytes,
and a group of ``m = 2`` members with Cn = 5 in the current frame. Then ``P =
8``:

.. list-table:: A small group frame
   :header-rows: 1

   * - j
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - (j x 5) mod 8
     - 5
     - 2
     - 7
     - 4
     - 1
     - 6
     - 3
     - 0
   * - client byte
     - no
     - c0
     - no
     - c1
     - c2
     - no
     - c3
     - c4
   * - member SQ, index k
     - 0, 0
     - 1, 0
     - 0, 1
     - 1, 1
     - 0, 2
     - 1, 2
     - 0, 3
     - 1, 3

The member with SQ 0 carries stuff, stuff, c2 and c3 in its four payload
bytes, and the member with SQ 1 carries c0, c1, stuff and c4. A receiver that
reads both members at the same position and takes the bytes in SQ order gets
the positions 1 to 8 back in order, keeps those that the rule marks and
recovers c0 to c4.

Resize handshake
----------------

A group is provisioned at the receiver by register, as a set of members. The
line card moves provisioned members between idle and active with a two-ended
handshake modelled on LCAS. The receiver answers with a member status bit
(MST) per member and an RS-Ack bit per group, sent on the reverse overhead
port that the receiver's interface document describes.

MST for a member is OK when the member is provisioned, in frame and included
in its group's running reader. It is FAIL otherwise. RS-Ack toggles each time
the receiver applies a new active set or SQ order to the group.

Grow
~~~~

A member X that is provisioned and sends IDLE is added as follows:

1. The line card sends CTRL = ADD on X, with SQ set to ``m``, the current
   number of active members.
2. The line card waits until MST shows X as OK.
3. In one packet, X sends EOS with SQ ``m``, and the member that sent EOS
   sends NORM. The payload of the next packet is spread over ``m + 1``
   members.
4. The line card waits for RS-Ack to toggle before it starts any other change
   on the group.

Shrink
~~~~~~

An active member Y is removed as follows:

1. In one packet, Y sends IDLE. Every member with an SQ above Y's takes its SQ
   minus 1, and the member that now has the highest SQ sends EOS. The payload
   of the next packet is spread over ``m - 1`` members.
2. The line card waits for RS-Ack to toggle before it starts any other change.

Y keeps sending frames with CTRL = IDLE, so the receiver's reader keeps
trailing it and the read point does not move. Taking Y out of the
provisioned set is a host action at the receiver and re-forms the group.

Failed members
~~~~~~~~~~~~~~

When MST shows an active member as FAIL while the group's other active
members show OK, the line card removes it as for a shrink, with CTRL = DNU in
place of IDLE. The receiver treats DNU as IDLE. A
group of FIXED members has no handshake and never changes its active set.

The line card sends every CTRL value in at least one packet before it
changes the member's CTRL again. A member that was removed with DNU and is OK
again goes back to IDLE, and only a full grow makes it active again.

The receiver checks every applied set. The active members' SQ values must be
0 to ``m - 1`` with none repeated, and EOS must be on exactly the member with
SQ ``m - 1``. A set whose members all send FIXED needs no EOS, while a set
that mixes FIXED with NORM or EOS, or has no active member, is bad. A bad set
drops the group, as described in the receiver's interface document. The
reasons for these rules, and the model checking that found them, are in
*Resize*.
