Floorplan
=========

The receiver has no region constraints. Only the package pins and the two
PLLs are fixed, and nextpnr's static placer arranges the fabric logic
around them. The placement and block RAM rows below are those of the
release 1.0 run, ``make full`` from a clean clone of commit
``86358ea``, whose place and route step runs seeds 1 to 4 side by side
(``make -f flow/flow.mk pnr-seeds``). Seed 1 is the committed seed, and
every placement figure is from it.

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
     - 56 on SDRAM pins (one of them an ODDRX1F) and 11 on USB bridge pins
   * - Input delays (DELAYG)
     - in the I/O cell of their pin
     - 24: every member input and every USB data pin
   * - Global clock buffers (DCCA)
     - centre of each edge
     - 8

Placement of the units
----------------------

.. figure:: ../runs/release-1.0-placement.png

   Placement of the release 1.0 run, commit ``86358ea``, seed 1, drawn by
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

.. list-table:: Placement of the release 1.0 run, seed 1
   :header-rows: 1

   * - Unit
     - Cells
     - X
     - Y
     - Region
   * - Lane receivers 0 to 7
     - 1,020
     - 2 to 8
     - 14 to 26
     - left edge, beside bank 7
   * - Lane receivers 8 to 15
     - 989
     - 96 to 119
     - 2 to 7
     - top right corner, above bank 2
   * - Lane registers, left
     - 714
     - 14 to 21
     - 11 to 17
     - top left, next to the left receivers
   * - Lane registers, right
     - 742
     - 53 to 59
     - 6 to 14
     - top edge, centre
   * - Trace capture and SDRAM controller
     - 7,065
     - 8 to 90
     - 3 to 15
     - top edge, below banks 0 and 1
   * - Framers and member FIFOs
     - 7,405
     - 11 to 94
     - 8 to 32
     - top third, around block RAM row 22
   * - Deskew buffers
     - 8,561
     - 24 to 103
     - 23 to 47
     - between block RAM rows 22 and 46
   * - Registers, bridge and resets
     - 8,104
     - 30 to 89
     - 13 to 55
     - top and centre
   * - Overhead decoders, resequencers and crossbar
     - 19,146
     - 9 to 66
     - 39 to 74
     - left half of the middle
   * - Group readers
     - 11,008
     - 75 to 118
     - 35 to 56
     - right half of the middle
   * - Demappers and client FIFOs
     - 28,919
     - 9 to 114
     - 59 to 90
     - lower third, around block RAM rows 70 and 82
   * - Client transmitters
     - 5,803
     - 85 to 123
     - 7 to 81
     - right edge, most of its height
   * - Lane scheduler
     - 3,979
     - 62 to 100
     - 80 to 92
     - bottom edge, centre
   * - Lane transmitters
     - 848
     - 65 to 90
     - 80 to 93
     - bottom edge, centre
   * - Right elastic FIFO
     - 347
     - 119 to 124
     - 68 to 88
     - right edge, beside bank 3
   * - Tx registers
     - 762
     - 101 to 114
     - 7 to 15
     - top right

Cells are nextpnr's packed cells (LUT, carry half and flip-flop). The other
4,110 cells are mostly the carry chain ends that nextpnr adds (3,404), the
member inclusion flags, the side monitors and the top level.

The right receivers sit in the corner above their bank rather than beside
it, and their lane registers sit about 50 tiles further left, next to the
register bus. The client transmitters are the widest spread. Their rate
dividers sit high on the right edge, while their column registers sit at
the bottom next to the client FIFO that feeds them. The client FIFOs of
groups 0 and 1 have their block RAMs left of the centre (see `Block RAM
rows`_), so the column registers of clients 0 and 1 sit at X 35 to 63,
more than 50 tiles from their dividers.

Block RAM rows
--------------

.. list-table:: Block RAM rows of the release 1.0 run, seed 1
   :header-rows: 1

   * - Row
     - Used
     - Units
   * - Y 22
     - 52 of 52
     - 48 deskew blocks, trace capture FIFO 0 (X 13), the core counter bank (X 53), the trace readback FIFO (X 73) and the trace writer's buffer (X 80)
   * - Y 46
     - 52 of 52
     - 51 deskew blocks and trace capture FIFO 1 (X 91)
   * - Y 70
     - 32 of 52
     - 29 deskew blocks and three blocks of the client FIFO of group 2 (X 100 to 107)
   * - Y 82
     - 13 of 52
     - the other client FIFO blocks: group 1 at X 22 to 31, group 0 at X 49 to 55, the fourth block of group 2 at X 96 and group 3 at X 114 to 120

The 128 deskew blocks fill the two upper rows and more than half of the
third, which is why the deskew buffers and their framers take the top half.
The client FIFOs take the lower two rows, next to the demappers that write
them and the transmit logic that reads them. Group 2's FIFO is split
between rows 70 and 82 at X 96 to 107, close to the right edge. Row 70 has
20 blocks free and row 82 has 39, so a later unit with block RAM has room
only in the lower half.

I/O banks and edge clocks
-------------------------

Each LVDS side has one bank for its member inputs and one for its output
lanes, and each of those banks has its own edge clock. The pin plan
(*Pin and bank plan*) gives every pin, and the clock plan (*Clock and reset
plan*, section Clocks) gives the frequencies.

.. list-table:: Banks, edge clocks and I/O cells of the release 1.0 run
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
     - ``osc_clk`` (PCLKT0_1), ``usb_clk`` (PCLKT0_0), USB FIFO bridge, SDRAM control and address
     - no edge clock
     - SDRAM control and address in output registers, USB strobes in output registers, USB data in input, output and tristate registers behind DELAYG
   * - 1
     - top, X 69 to 121
     - ``sdram_clk``, ``sdram_cke``, ``sdram_dq``, ``sdram_dqm``
     - no edge clock
     - ``sdram_clk`` from an ODDRX1F, data and masks in I/O registers
   * - 4
     - bottom, X 96 to 121
     - ``reset_n``, ``sdram_a[11:10]``, ``status_led``
     - no edge clock
     - two address bits in output registers

The left side uses both of its CLKDIVF, one for the receiver and one for
the transmitter, and the left PLL's output reaches bank 6's ECLK1 through
the edge clock bridge. The right side has a CLKDIVF in use by the receiver,
and the second cannot serve the transmit bank alongside it. The right
output bank therefore takes both its edge clock and its 100 MHz clock from
the right PLL, and the right lanes cross from tx into tx_r through the
elastic FIFO, as *Clock and reset plan* explains.

Every member input goes through a DELAYG in ECLK_CENTERED mode, and every
USB data pin through one in SCLK_ZEROHOLD mode. nextpnr merges each DELAYG
into the I/O cell of its pin, so the delays take no fabric and cannot be
placed apart from their registers. *Budgets* (section Other I/O timing)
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
     - every clock met its target without them on run I (commit ``cddfaea``) and on seeds 3 and 4 of the release run. The committed seed's tx miss (`Timing by clock domain`_) is the case for a region per client, not yet tried

Every other cell, block RAMs and multipliers included, is placed by the
tools. Region constraints would be the next step if a later change puts a
unit's halves far apart again. The candidates are the transmit units and
the client FIFOs' read side, which we would keep together in the lower
right quarter.

Timing by clock domain
----------------------

The four seeds of the release 1.0 run routed in 8,597 to 10,574 s each.
Seeds 3 and 4 met every clock. The committed seed 1 missed tx by 0.8 MHz,
and seed 2 missed tx (92.9 MHz) and sdram (98.2 MHz).

.. list-table:: Achieved clock frequencies of the release 1.0 run, MHz
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``core_clock``
     - 50
     - 67.4
     - 65.9
     - 68.0
     - 68.9
   * - ``lane_clock[0]``
     - 90
     - 119.2
     - 126.7
     - 104.4
     - 127.2
   * - ``lane_clock[1]``
     - 90
     - 118.0
     - 114.4
     - 102.4
     - 103.3
   * - ``tx_clock``
     - 100
     - 99.2 (missed)
     - 92.9 (missed)
     - 116.3
     - 105.9
   * - ``tx_right_clock``
     - 100
     - 148.8
     - 127.4
     - 181.6
     - 126.0
   * - ``usb_clk``
     - 60
     - 91.9
     - 84.2
     - 88.5
     - 99.1
   * - ``sdram_clock``
     - 100
     - 107.0
     - 98.2 (missed)
     - 107.1
     - 111.7

Every domain is bound by distance more than by logic depth. On the
committed seed the critical paths are these, with routing 64 to 88% of
each:

.. list-table:: Critical path of each clock on seed 1
   :header-rows: 1

   * - Clock
     - Path
     - Logic, routing (ns)
   * - ``core_clock``
     - inside a group reader
     - 3.89, 10.94
   * - ``lane_clock[0]``, ``lane_clock[1]``
     - inside a trace packer's crossing FIFO
     - 2.98, 5.41 and 2.95, 5.52
   * - ``tx_clock``
     - inside client 3's transmitter, from its NCO's phase sum at row 11 to its pop decision at row 60
     - 1.50, 8.58
   * - ``tx_right_clock``
     - from the right transmit reset to its branch flops
     - 0.82, 5.90
   * - ``sdram_clock``
     - from the trigger event synchronizer into trace control
     - 2.33, 7.02
   * - ``usb_clk``
     - from the bridge's request register to a data pad's I/O register
     - 2.85, 8.03

The tx miss is the spread of one transmitter over the lower right quarter,
between its slot request and NCO near the lane scheduler and its pop next
to its client buffer. A region per client, holding the transmitter and its
buffer together, is the placement fix that would follow, with copies of
the pop's inputs beside the buffer as the RTL one.

Not checked
-----------

The unit bands come from one placement, seed 1 of the release 1.0 run.
Other seeds place the units elsewhere within the same broad layout. Seed 2,
for example, puts the lane scheduler and lane transmitters in the bottom
left corner (X 2 to 30) and the client FIFOs of groups 1 and 3 on row 70.
Hold timing
and the handover to the right edge clock inside the DDR cells are outside
this document (*Clock and reset plan*).
