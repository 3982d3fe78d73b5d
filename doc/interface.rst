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
     - Bank
     - Clock
     - Function
   * - ``osc_clk``
     - 1
     - in
     - LVCMOS33
     - 0
     - (is a clock)
     - 100 MHz board oscillator, PLL reference
   * - ``reset_n``
     - 1
     - in
     - LVCMOS33
     - 4
     - asynchronous
     - board reset, active low
   * - ``member_l``
     - 8
     - in
     - LVDS
     - 7
     - ``member_l_clk``
     - left members 0 to 7, 360 Mb/s DDR
   * - ``member_l_clk``
     - 1
     - in
     - LVDS
     - 7
     - (is a clock)
     - left forwarded clock, 180 MHz, PCLKT7_1
   * - ``member_r``
     - 8
     - in
     - LVDS
     - 2
     - ``member_r_clk``
     - right members 8 to 15, 360 Mb/s DDR
   * - ``member_r_clk``
     - 1
     - in
     - LVDS
     - 2
     - (is a clock)
     - right forwarded clock, 180 MHz, PCLKT2_1
   * - ``overhead_l``
     - 1
     - out
     - LVDS
     - 7
     - core
     - reverse overhead to the line card, left side
   * - ``overhead_r``
     - 1
     - out
     - LVDS
     - 2
     - core
     - reverse overhead to the line card, right side
   * - ``lane_l``
     - 8
     - out
     - LVDS
     - 6
     - tx
     - output lanes 0 to 7, 400 Mb/s DDR
   * - ``lane_l_clk``
     - 1
     - out
     - LVDS
     - 6
     - tx
     - forwarded clock for lanes 0 to 7, 200 MHz
   * - ``lane_r``
     - 8
     - out
     - LVDS
     - 3
     - tx
     - output lanes 8 to 15, 400 Mb/s DDR
   * - ``lane_r_clk``
     - 1
     - out
     - LVDS
     - 3
     - tx
     - forwarded clock for lanes 8 to 15, 200 MHz
   * - ``usb_clk``
     - 1
     - in
     - LVCMOS33
     - 0
     - (is a clock)
     - 60 MHz clock from the USB FIFO bridge, PCLKT0_0
   * - ``usb_data``
     - 8
     - inout
     - LVCMOS33
     - 0
     - ``usb_clk``
     - bridge data
   * - ``usb_rxf_n``
     - 1
     - in
     - LVCMOS33
     - 0
     - ``usb_clk``
     - bridge has a byte for us
   * - ``usb_txe_n``
     - 1
     - in
     - LVCMOS33
     - 0
     - ``usb_clk``
     - bridge can take a byte
   * - ``usb_rd_n``
     - 1
     - out
     - LVCMOS33
     - 0
     - ``usb_clk``
     - read strobe
   * - ``usb_wr_n``
     - 1
     - out
     - LVCMOS33
     - 0
     - ``usb_clk``
     - write strobe
   * - ``usb_oe_n``
     - 1
     - out
     - LVCMOS33
     - 0
     - ``usb_clk``
     - bridge drives ``usb_data``
   * - ``usb_siwu_n``
     - 1
     - out
     - LVCMOS33
     - 0
     - ``usb_clk``
     - send immediate, held high
   * - ``sdram_clk``
     - 1
     - out
     - LVCMOS33
     - 1
     - sdram
     - SDRAM clock, 100 MHz
   * - ``sdram_cke``
     - 1
     - out
     - LVCMOS33
     - 1
     - sdram
     - clock enable
   * - ``sdram_dq``
     - 32
     - inout
     - LVCMOS33
     - 1
     - sdram
     - data
   * - ``sdram_dqm``
     - 4
     - out
     - LVCMOS33
     - 1
     - sdram
     - byte masks
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - 1 each
     - out
     - LVCMOS33
     - 0
     - sdram
     - command
   * - ``sdram_ba``
     - 2
     - out
     - LVCMOS33
     - 0
     - sdram
     - bank address
   * - ``sdram_a``
     - 12
     - out
     - LVCMOS33
     - 0 (bits 9:0), 4 (bits 11:10)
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
count. A column is one slot on all of a client's lanes. The client's bytes
are striped over its lanes a column at a time. Column ``c`` carries bytes
``c * L`` to ``c * L + L - 1`` of the client, on the client's lanes 0 to ``L -
1`` in order, where ``L`` is the lane count. A column is either all data or
all idle.

Every slot whose number is a multiple of 2,048 is a marker column on every
lane of every enabled client. The marker carries the lane's index within its
client, the client number and the fault bit, which is set while the client is
squelched. A receiver deskews a client's lanes on its markers, so a client may
span both output sides. A lane that belongs to no enabled client sends idle
in every slot, markers included.

A client is squelched while its group is not aligned, while the client is not
enabled and while its FIFO fills to its target after the group comes up or
after an underflow. While the tx domain is in reset, every output lane sends
zeros, which carry no markers, so a downstream receiver loses its alignment.
After a tx reset the client resumes at a later byte of its stream, never
repeating one. A squelched
client sends idle columns and markers with the fault bit set, and no data.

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

Host bridge
-----------

The host talks to the receiver through a USB FIFO bridge in synchronous FIFO
mode. The receiver reads a byte on every rising edge of ``usb_clk`` at which
it holds ``usb_rd_n`` low and the bridge holds ``usb_rxf_n`` low. It drives
``usb_oe_n`` low one cycle before it first asserts ``usb_rd_n``. It writes a
byte on every rising edge at which it holds ``usb_wr_n`` low and the bridge
holds ``usb_txe_n`` low.

The host sends 8-byte requests, and the receiver answers each with one 8-byte
response, in order. Multi-byte fields are big-endian.

.. list-table:: Request and response
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - opcode: 0x52 read, 0x57 write
     - status
   * - 1
     - tag
     - tag of the request
   * - 2 to 3
     - register address
     - register address
   * - 4 to 7
     - write data (ignored for a read)
     - read data (0 for a write or an error)

.. list-table:: Response status
   :header-rows: 1

   * - Status
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - the register's clock domain is stopped or in reset, access not done
   * - 0x02
     - no register at this address
   * - 0x03
     - unknown opcode

An access to a domain that is stopped or in reset completes at once with
status 0x01, so a lost clock never blocks the bridge. Each access carries an
internal transfer number as well as the host's tag, and a late acknowledge
from a domain is discarded when its number does not match the access in
progress.

Registers
---------

Registers are 32 bits wide and addressed by word. Bits 15:12 of the address
select the clock domain. Counters are 32 bits, wrap, and are cleared only by
a reset of their domain. Configuration registers are cleared by a reset of
their domain too, so the host writes them again after a core reset. Fields
not listed read as 0, and writes to read-only registers complete without
effect. An address that is not in the tables below answers status 0x02.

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
     - trace capture (not built)

Bridge registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ``ID``
     - R
     - 0x41564354
   * - 0x0001
     - ``VERSION``
     - R
     - 0x00010000
   * - 0x0002
     - ``SCRATCH``
     - RW
     - any value
   * - 0x0003
     - ``DOMAIN_STATUS``
     - R
     - bit ``d`` set when domain ``d`` is running and out of reset (1 core, 2 lane_l, 3 lane_r, 4 tx, 5 sdram)
   * - 0x0004
     - ``DOMAIN_RESET``
     - RW
     - bit ``d`` set holds domain ``d`` in reset (numbering as above)
   * - 0x0005
     - ``ERROR_COUNT``
     - R
     - accesses answered with a status other than 0x00

Core registers
~~~~~~~~~~~~~~

Member ``i`` (0 to 15) has 16 registers at ``0x1000 + 16 * i + r``. Group
``g`` (0 to 3) has 16 at ``0x1100 + 16 * g + r``, and client ``g`` has 16 at
``0x1200 + 16 * g + r``. Client ``g`` always carries group ``g``.

.. list-table:: Member registers
   :header-rows: 1

   * - r
     - Name
     - Access
     - Contents
   * - 0
     - ``MEMBER_CONFIG``
     - RW
     - bit 8 provisioned, bits 1:0 group
   * - 1
     - ``MEMBER_STATUS``
     - R
     - bit 0 in frame, bit 1 MST OK, bit 2 active, bits 7:4 CTRL, bits 11:8 SQ, bit 12 GID
   * - 2
     - ``FAS_ERRORS``
     - R
     - errored frame alignment signals while in frame, the one that declares out of frame included
   * - 3
     - ``MFAS_ERRORS``
     - R
     - frames whose MFAS differed from the expected value while in frame
   * - 4
     - ``VCOH_ERRORS``
     - R
     - control packets with a bad CRC, read from the aligned stream
   * - 5
     - ``JC_ERRORS``
     - R
     - JC copies with a bad CRC on an active member
   * - 6
     - ``PARITY_ERRORS``
     - R
     - deskew buffer reads with a parity error
   * - 7
     - ``PEAK_DELAY``
     - R, write clears
     - largest distance in bytes behind the group's leading member since cleared, taken while the member is included
   * - 8
     - ``PSI``
     - R
     - last payload structure identifier received
   * - 9
     - ``OOF_EVENTS``
     - R
     - transitions from in frame to out of frame

.. list-table:: Group registers
   :header-rows: 1

   * - r
     - Name
     - Access
     - Contents
   * - 0
     - ``GROUP_STATUS``
     - R
     - bit 0 aligned, bit 1 reader running, bits 8:4 active members ``m``, bits 31:16 drop cause of the last drop
   * - 1
     - ``GROUP_MEMBERS``
     - R
     - bits 15:0 provisioned members, bits 31:16 active members
   * - 2
     - ``GROUP_SKEW``
     - R
     - distance in bytes between the earliest and latest provisioned member, updated every 16 core cycles
   * - 3
     - ``GROUP_CN``
     - R
     - Cn of the group frame being read
   * - 4
     - ``GROUP_DROPS``
     - R
     - times the group dropped from aligned
   * - 5
     - ``GROUP_OVERFLOWS``
     - R
     - writes that would have reached unread data
   * - 6
     - ``GROUP_RESIZES``
     - R
     - new active sets applied
   * - 7
     - ``GROUP_LATENCY``
     - R
     - present distance in bytes from the latest provisioned member to the reader

.. list-table:: Drop causes (bits of ``GROUP_STATUS`` 31:16)
   :header-rows: 1

   * - Bit
     - Cause
   * - 16
     - an included member out of frame (a failed idle member is excluded instead)
   * - 17
     - skew above 15,360 bytes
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

.. list-table:: Client registers
   :header-rows: 1

   * - r
     - Name
     - Access
     - Contents
   * - 0
     - ``CLIENT_CONFIG``
     - RW
     - bit 31 enable, bits 12:8 lane count (1 to 16), bits 3:0 first lane
   * - 1
     - ``CLIENT_BYTES``
     - R
     - client bytes written into the client FIFO
   * - 2
     - ``CLIENT_OVERFLOWS``
     - R
     - client FIFO overflows

Lane registers
~~~~~~~~~~~~~~

Lane ``i`` (0 to 7) of a side has 4 registers at ``0x2000 + 4 * i + r`` on
the left and ``0x3000 + 4 * i + r`` on the right.

.. list-table:: Lane registers
   :header-rows: 1

   * - r
     - Name
     - Access
     - Contents
   * - 0
     - ``LANE_STATUS``
     - R
     - bit 0 byte boundary locked, bits 6:4 bit offset
   * - 1
     - ``LANE_REALIGNS``
     - R
     - byte boundary searches started

Transmit registers
~~~~~~~~~~~~~~~~~~

Client ``g`` has 4 registers at ``0x4000 + 4 * g + r``.

.. list-table:: Transmit registers
   :header-rows: 1

   * - r
     - Name
     - Access
     - Contents
   * - 0
     - ``TX_STATUS``
     - R
     - bit 0 squelched, bits 25:16 FIFO fill in entries
   * - 1
     - ``TX_UNDERFLOWS``
     - R
     - data columns wanted with the FIFO empty
   * - 2
     - ``TX_COLUMNS``
     - R
     - data columns sent
   * - 3
     - ``TX_RATE``
     - R
     - NCO increment in use
