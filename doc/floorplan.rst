Floorplan
=========

The receiver has no region constraints. Only the package pins, the two
PLLs and the two flops of the tx_r reset synchronizer are fixed, and
nextpnr's static placer arranges the fabric logic around them. The
synchronizer (``right_bank_reset``) is placed by BEL attributes in the tile
at X 121, Y 80, beside the I/O cell of ``lane_r_clk`` (*Clock and reset
plan*, section Distribution). The release 1.1 run below predates it. The placement, block RAM rows and I/O cells below are those of
the release 1.1 run, ``make full`` from a clean clone of commit
``8ee3897``, whose place and route step runs seeds 1 to 4 side by side
(``make -f flow/flow.mk pnr-seeds``). Seed 1 is the committed seed, and
every placement and critical path figure is from it. The release 1.0 run,
``make full`` from a clean clone of commit ``7fcfca1``, is given for
comparison.

Device
------

Coordinates are nextpnr's tile grid, with X from 0 at the left edge to 126
at the right and Y from 0 at the top to 95 at the bottom. The facts below
come from the Project Trellis database for the LFE5U-85F (tile grid and I/O
database) and from the placed design.

.. list-table:: Device resources that the floorplan uses
   :header-rows: 1

   * - Resource
     - Where
     - Used
   * - Block RAM (DP16KD)
     - four rows at Y 22, 46, 70 and 82, 52 blocks each
     - 149 of 208
   * - Multipliers (MULT18X18D)
     - three DSP rows at Y 10, 34 and 58
     - 4, one per resequencer, all on row 58
   * - PLLs (EHXPLLL)
     - one in each corner: UL and UR at Y 4, LL and LR at Y 95
     - UL and UR
   * - Edge clock dividers (CLKDIVF)
     - two on each side, at Y 46
     - three: both on the left, one on the right
   * - Edge clock bridge (ECLKBRIDGECS)
     - at Y 46
     - one, on the left (ECLKBRIDGECS1)
   * - DDR I/O cells (IOLOGIC)
     - left and right edges
     - 16 IDDRX2F, 18 ODDRX2F and the two reverse overhead output registers
   * - I/O registers (SIOLOGIC)
     - top and bottom edges
     - 56 on SDRAM pins (one of them an ODDRX1F) and 13 on USB bridge pins, all on the top edge
   * - Input delays (DELAYG)
     - in the I/O cell of their pin
     - 26: every member input, every USB data pin, ``usb_rxf_n`` and ``usb_txe_n``
   * - Global clock buffers (DCCA)
     - centre of each edge
     - 8

Placement of the units
----------------------

.. figure:: ../runs/release-1.1-placement.png

   Placement of the release 1.1 run, commit ``8ee3897``, seed 1, drawn by
   ``flow/placement_picture.py`` from the dump that
   ``flow/placement_dump.py`` writes before routing. Each tile is coloured
   by the unit with most cells in it: lane receivers orange, trace capture
   and SDRAM dark orange, framers and member FIFOs light blue, deskew
   buffers blue, group readers pink, overhead decoders, resequencers and
   crossbar brown, demappers and client FIFOs green, transmit yellow,
   registers, bridge and resets grey.

The data flows from the top of the device to the bottom. The member lanes
enter on the left and right edges near the top, the receive half of the
design fills the top third, and the group path and demappers fill the
middle and the bottom. The transmit logic sits on the right and along the
bottom, between its two output banks. The table gives the band that holds
the middle 80% of each unit's cells (10th to 90th percentile of X and Y),
as ``flow/placement_bands.py`` prints it from
``build/pnr/seed1/placement.tsv``.

.. list-table:: Placement of the release 1.1 run, seed 1
   :header-rows: 1

   * - Unit
     - Cells
     - X
     - Y
     - Region
   * - Lane receivers 0 to 7
     - 998
     - 10 to 18
     - 11 to 20
     - top left, beside the top of bank 7
   * - Lane receivers 8 to 15
     - 1,020
     - 112 to 123
     - 3 to 14
     - top right corner, beside the top of bank 2
   * - Lane registers, left
     - 735
     - 27 to 34
     - 9 to 16
     - top left
   * - Lane registers, right
     - 716
     - 94 to 100
     - 4 to 11
     - top edge, right of the centre
   * - Trace capture and SDRAM controller
     - 7,123
     - 14 to 106
     - 3 to 16
     - top edge, below banks 0 and 1
   * - Framers and member FIFOs
     - 7,610
     - 7 to 119
     - 11 to 28
     - top quarter, around block RAM row 22
   * - Deskew buffers
     - 5,962
     - 31 to 106
     - 21 to 66
     - between block RAM rows 22 and 70
   * - Registers, bridge and resets
     - 6,632
     - 39 to 76
     - 5 to 55
     - top and centre
   * - Overhead decoders, resequencers and crossbar
     - 18,806
     - 9 to 81
     - 32 to 67
     - left and centre of the middle
   * - Group readers
     - 11,536
     - 63 to 106
     - 24 to 54
     - right half, upper middle
   * - Demappers and client FIFOs
     - 28,969
     - 8 to 111
     - 56 to 88
     - lower third, around block RAM rows 70 and 82
   * - Client transmitters
     - 6,584
     - 68 to 123
     - 33 to 85
     - right edge, middle and lower half
   * - Lane scheduler
     - 3,665
     - 62 to 86
     - 81 to 92
     - bottom edge, centre
   * - Lane transmitters
     - 848
     - 71 to 94
     - 77 to 92
     - bottom edge, right of the centre
   * - Right elastic FIFO
     - 356
     - 118 to 124
     - 76 to 93
     - right edge, beside the lower half of bank 3
   * - Tx registers
     - 762
     - 111 to 120
     - 27 to 37
     - right edge, upper middle

Cells are nextpnr's packed cells (LUT, carry half and flip-flop), assigned
to a unit by the name that nextpnr gives them. That name follows the net a
cell drives, so cells on the edge between two units can be counted with
either. On this seed the receivers' lock logic takes the name of the lane
registers' error inputs, which is why the lane registers count about 700
cells each against 56 and 64 in release 1.0, and the receivers 650 to 680
fewer. The other 4,666 cells are mostly the carry chain ends that nextpnr
adds (3,390), the member inclusion flags, side monitors and scan index of
the core (1,139) and the top level.

The broad layout is that of release 1.0. The changes since then moved
these parts:

- The deskew buffers count 5,962 cells against 8,612. Each block RAM's own
  copy of the write address and word is new (2,608 cells), while the lead
  distances (1,510 cells in release 1.0) and the old-word bypasses that
  ``no_rw_check`` removed are gone. A copy sits a median 5 tiles from its
  block RAM, and 90% of them within 27. With more deskew blocks on row 70
  the band now reaches down to Y 66, against Y 47.
- The peak store (``core.registers.peaks``, 127 cells, its distributed RAM
  at X 85 to 87 and Y 41 to 43) sits among the group readers that give it
  their samples. In release 1.0 the 16 peak registers (1,272 cells) and the
  deskew buffers' lead distances sat along the top right at Y 19 to 31.
- The crossbar's per-group byte copies (512 flip-flops, 128 a group) follow
  their plane. The copies for groups 1 to 3 sit at X 17 to 28, beside their
  planes on the left (X 3 to 27), and those for group 0 at X 38 to 63,
  between the overhead decoders and group 0's plane at X 76 to 93.
- The I/O registers of ``sdram_a[11:10]`` are on the top edge at X 69 in
  bank 1, next to the controller, where release 1.0 had them at the bottom
  edge (X 107 and 110).
- The right receivers sit in the top right corner beside their bank
  instead of along the top edge right of the centre (X 75 to 123, Y 3 to 9).

The client transmitters are again the widest spread, though lower on the
right edge than in release 1.0. The tx register block has moved down from
Y 8 to 17 to Y 27 to 37, the NCOs and fill terms sit below it at Y 35 to 55
(Y 9 to 31 in release 1.0), and the dividers at Y 49 to 77. The column
registers sit with the client buffer that feeds them. The client
FIFOs of groups 1, 2 and 3 have their block RAMs left of the centre (see
`Block RAM rows`_), so the column registers of clients 1 to 3 stretch from
X 38 to 118 (Y 59 to 92), between those block RAMs and their transmitters
on the right edge.

Block RAM rows
--------------

.. list-table:: Block RAM rows of the release 1.1 run, seed 1
   :header-rows: 1

   * - Row
     - Used
     - Units
   * - Y 22
     - 52 of 52
     - 47 deskew blocks, trace capture FIFO 0 (X 24), the core counter bank (X 28), the trace readback FIFO (X 46), the trace writer's buffer (X 87) and trace capture FIFO 1 (X 107)
   * - Y 46
     - 49 of 52
     - 49 deskew blocks
   * - Y 70
     - 33 of 52
     - 32 deskew blocks and one block of group 1's client FIFO (X 37)
   * - Y 82
     - 15 of 52
     - the rest of the four client FIFOs: group 2 at X 19 to 33, group 1 at X 35 to 40, group 3 at X 51 to 62 and group 0 at X 96 to 102

The 128 deskew blocks fill most of the two upper rows and more than half of
the third, which is why the deskew buffers and their framers take the top
half. The client FIFOs take the bottom row, next to the demappers that write
them and the transmit logic that reads them. Every trace block is on row 22
on this seed, near the SDRAM pins, where release 1.0 had the writer's
buffer on row 46 and capture FIFO 0 on row 70. Group 1's client FIFO has
moved left of the centre, beside those of groups 2 and 3, so only group 0's
is on the right. Row 46 has 3 blocks free, row 70 has 19 and row 82 has 37,
so a later unit with block RAM has room mostly in the lower half.

I/O banks and edge clocks
-------------------------

Each LVDS side has one bank for its member inputs and one for its output
lanes, and each of those banks has its own edge clock. The pin plan
(*Pin and bank plan*) gives every pin, and the clock plan (*Clock and reset
plan*, section Clocks) gives the frequencies.

.. list-table:: Banks, edge clocks and I/O cells of the release 1.1 run
   :header-rows: 1

   * - Bank
     - Side, rows or columns
     - Ports
     - Clocking
     - I/O cells
   * - 7
     - left, Y 11 to 44
     - ``member_l``, ``member_l_clk``, ``overhead_l``
     - ``member_l_clk`` on PCLKT7_1, ECLKSYNCB ECLKSYNC0_BK7 drives ECLK7_0 (180 MHz), left CLKDIV0 makes ``lane_clock[0]``
     - 8 IDDRX2F behind DELAYG at Y 11 to 44, ``overhead_l`` in an output register at Y 14
   * - 6
     - left, Y 47 to 92
     - ``lane_l``, ``lane_l_clk``
     - left PLL CLKOP (200 MHz) through the left ECLKBRIDGECS and ECLKSYNCB BRGECLKSYNC1 to ECLK6_1, left CLKDIV1 makes ``tx_clock``
     - 9 ODDRX2F at Y 53 to 92
   * - 2
     - right, Y 11 to 44
     - ``member_r``, ``member_r_clk``, ``overhead_r``
     - ``member_r_clk`` on PCLKT2_1, ECLKSYNC0_BK2 drives ECLK2_0, right CLKDIV0 makes ``lane_clock[1]``
     - 8 IDDRX2F behind DELAYG at Y 11 to 44, ``overhead_r`` in an output register at Y 14
   * - 3
     - right, Y 47 to 92
     - ``lane_r``, ``lane_r_clk``
     - right PLL CLKOP (200 MHz) through ECLKSYNC0_BK3 to ECLK3_0, ``tx_right_clock`` from the same PLL's CLKOS
     - 9 ODDRX2F at Y 53 to 92
   * - 0
     - top, X 4 to 65
     - ``osc_clk`` (PCLKT0_1), ``usb_clk`` (PCLKT0_0), USB FIFO bridge, SDRAM control and ``sdram_a[9:0]``
     - no edge clock
     - SDRAM control and address in output registers, USB strobes in output registers, USB data in input, output and tristate registers behind DELAYG, ``usb_rxf_n`` in an input register behind DELAYG, ``usb_txe_n`` behind a DELAYG alone
   * - 1
     - top, X 69 to 121
     - ``sdram_clk``, ``sdram_cke``, ``sdram_dq``, ``sdram_dqm``, ``sdram_a[11:10]``
     - no edge clock
     - ``sdram_clk`` from an ODDRX1F, data, masks and ``sdram_a[11:10]`` (X 69) in I/O registers
   * - 4
     - bottom, X 96 to 121
     - ``reset_n``, ``status_led``
     - no edge clock
     - none

The left side uses both of its CLKDIVF, one for the receiver and one for
the transmitter, and the left PLL's output reaches bank 6's ECLK1 through
the edge clock bridge. The right side has a CLKDIVF in use by the receiver,
and the second cannot serve the transmit bank alongside it. The right
output bank therefore takes both its edge clock and its 100 MHz clock from
the right PLL, and the right lanes cross from tx into tx_r through the
elastic FIFO, as *Clock and reset plan* explains.

Every member input goes through a DELAYG in ECLK_CENTERED mode, and every
USB data pin and both USB flags through one in SCLK_ZEROHOLD mode. nextpnr
merges each DELAYG into the I/O cell of its pin, so the delays take no
fabric and cannot be placed apart from their registers. *Budgets* (section Other I/O timing)
gives the reason for each mode and the tap counts that the routed check
reads back.

The global clock buffers are ``tx_clock`` and ``lane_clock[0]`` on the
left (LDCC1 and LDCC4), ``lane_clock[1]`` on the right (RDCC4), and
``osc_clk``, ``usb_clk``, ``sdram_clock``, ``core_clock`` and
``tx_right_clock`` at the top (TDCC0, TDCC2, TDCC3, TDCC4 and TDCC5).

Placement constraints
---------------------

.. list-table:: Placement constraints
   :header-rows: 1

   * - Constraint
     - Where it is set
     - Reason
   * - Every port on its pin, bank and I/O standard
     - ``constraints/armidale.lpf``, written by ``flow/pin_plan.py``
     - the board and the pin plan
   * - Left PLL on EHXPLL_UL (X1/Y4)
     - ``BEL`` attribute in ``clock_plan``
     - nextpnr then takes the left edge clock bridge and gives bank 6 its ECLK1, which leaves ECLK0 and CLKDIV0 to the bank 7 receiver
   * - Right PLL on EHXPLL_UR (X125/Y4)
     - ``BEL`` attribute in ``clock_plan``
     - a PLL reaches only the edge clocks of its own side, and bank 3 is on the right
   * - Region constraints
     - none
     - every clock met its target without them on seeds 1 to 4 of the release 1.1 run and on seeds 1 and 2 of the release 1.0 run, whose tx round trip in one transmitter was fixed in the RTL rather than by a region

Every other cell, block RAMs and multipliers included, is placed by the
tools. Region constraints would be the next step if a later change puts a
unit's halves far apart again. The candidates are the transmit units and
the client FIFOs' read side, which we would keep together in the lower
right quarter.

Timing by clock domain
----------------------

The four seeds of the release 1.1 run routed in 3,815 to 7,196 s each, and
every seed met every clock with no hold violation.

.. list-table:: Achieved clock frequencies of the release 1.1 run, MHz
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Release 1.0, seed 1
   * - ``core_clock``
     - 50
     - 68.9
     - 65.0
     - 64.0
     - 65.0
     - 63.3
   * - ``lane_clock[0]``
     - 90
     - 119.4
     - 139.1
     - 136.6
     - 126.7
     - 95.2
   * - ``lane_clock[1]``
     - 90
     - 121.3
     - 112.0
     - 105.3
     - 127.7
     - 106.2
   * - ``tx_clock``
     - 100
     - 122.0
     - 107.4
     - 117.5
     - 119.0
     - 109.0
   * - ``tx_right_clock``
     - 100
     - 121.6
     - 151.3
     - 143.0
     - 122.7
     - 152.7
   * - ``usb_clk``
     - 60
     - 93.1
     - 95.8
     - 89.9
     - 88.5
     - 98.0
   * - ``sdram_clock``
     - 100
     - 117.3
     - 113.6
     - 115.7
     - 120.2
     - 107.1

Every domain is still bound by distance more than by logic depth. On the
committed seed the critical paths are these, with routing 65 to 90% of
each:

.. list-table:: Critical path of each clock on seed 1
   :header-rows: 1

   * - Clock
     - Path
     - Logic, routing (ns)
     - Release 1.0, seed 1
   * - ``core_clock``
     - from the client lane count in the core registers (X 71, Y 67) to group 2's demapper at X 34, then through its fill and excess carry chains into its length enable
     - 3.97, 10.55
     - inside a group reader, through the distance sum (4.95, 10.85)
   * - ``lane_clock[0]``
     - inside trace capture FIFO 0's write side, from its write pointer through the full test into its closed flag, within 5 columns
     - 2.92, 5.46
     - the same FIFO's write side, across 23 columns (3.02, 7.48)
   * - ``lane_clock[1]``
     - the same path inside trace capture FIFO 1, within 3 columns
     - 2.92, 5.33
     - from a right lane receiver's phase into the same FIFO, across 57 columns (2.12, 7.29)
   * - ``tx_clock``
     - from the tx side of the register crossing at the top centre (X 66, Y 4) into the tx register block's read data (X 119, Y 37)
     - 1.29, 6.91
     - inside client 1's transmitter, between its state logic and its NCO (1.29, 7.89)
   * - ``tx_right_clock``
     - the tx_r reset, a single route from the reset block (X 54, Y 4) to the right elastic FIFO's read side (X 117, Y 89)
     - 0.82, 7.41
     - inside the right elastic FIFO (1.71, 4.84)
   * - ``sdram_clock``
     - from the sdram side of the register crossing through the trace control's register decode into its capture enable, along the top edge (X 51 to 68)
     - 2.33, 6.19
     - from capture FIFO 0's block RAM read port on row 70 to its head register (5.05, 4.29)
   * - ``usb_clk``
     - inside the bridge, from its word count through the byte count and strobe logic into the I/O register of ``usb_data[0]``
     - 2.85, 7.89
     - from the register crossings' answer logic into a reset counter's enable (2.75, 7.45)

Apart from the capture FIFOs' write sides, the paths that limited release
1.0 no longer appear. Each transmitter's NCO and state logic now exchange
only flops, so tx is limited by the register crossing's route from the top
centre to the tx register block on the right edge. The sdram critical path
no longer starts at a block RAM read port, since every sdram-domain block
RAM has its output register and every trace block is on row 22, and it runs
through the trace control's register decode near the SDRAM pins. Both lane
clocks are limited inside their own capture FIFO's write side, within a few
tiles. The right transmit domain lost most, 152.7 to 121.6 MHz. It is
limited by its reset, which crosses the device in one route from the reset
block at the top centre to the elastic FIFO at the bottom right, and it
still meets its target by 1.8 ns. Seeds 2 to 4 have the same tx_r path
(5.79 to 7.33 ns of routing). Seed 4's tx path is the read port of a block
RAM of group 0's client FIFO (5.05 ns) and a 3.36 ns route to the head
register 41 columns away, the kind of path that limited sdram in release
1.0.

Both paths are gone from the RTL since this run, which has not been placed
and routed at full size again. The tx_r root now sits beside bank 3 and
takes ``tx_reset`` across the device as a crossing, and the client FIFO's
head register is the block RAM's own output register, whose clock to
output is 0.84 ns (runs/tx-right-reset.md).

Not checked
-----------

The unit bands come from one placement, seed 1 of the release 1.1 run.
Other seeds place the units elsewhere within the same broad layout, and
the block RAM rows change from seed to seed. On seeds 2 to 4 of the same
run one or two trace blocks land on row 46 or 70 again, and the client
FIFOs take other columns of row 82. Hold timing and the handover to the
right edge clock inside the DDR cells are outside this document (*Clock and
reset plan*).
