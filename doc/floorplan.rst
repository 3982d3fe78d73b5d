Floorplan
=========

The receiver has no region constraints. Only the package pins and the two
PLLs are fixed, and nextpnr's static placer arranges the fabric logic
around them. The placement, block RAM rows and timing figures below are
those of run I (commit ``cddfaea``, seed 1, ``make -f flow/flow.mk
pnr-seeds``), described in *Full-size place and route*
(``runs/full-size-pnr.md``). The release run will replace them.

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
     - 4, all on row 58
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
     - 16 IDDRX2F and 18 ODDRX2F
   * - I/O registers (SIOLOGIC)
     - top and bottom edges
     - 55 input or output registers and one ODDRX1F, all on SDRAM pins
   * - Global clock buffers (DCCA)
     - centre of each edge
     - 8

Placement of the units
----------------------

.. figure:: ../runs/full-size-placement.png

   Placement of run I, commit ``cddfaea``, seed 1, drawn by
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
the middle 80% of each unit's cells (10th to 90th percentile of X and Y).

.. list-table:: Placement of run I, seed 1
   :header-rows: 1

   * - Unit
     - Cells
     - X
     - Y
     - Region
   * - Lane receivers 0 to 7
     - 1,003
     - 3 to 11
     - 9 to 23
     - left edge, beside bank 7
   * - Lane receivers 8 to 15
     - 1,002
     - 109 to 123
     - 3 to 9
     - top right corner, above bank 2
   * - Trace capture and SDRAM controller
     - 5,528
     - 16 to 96
     - 3 to 13
     - top edge, below banks 0 and 1
   * - Framers and member FIFOs
     - 7,118
     - 12 to 104
     - 9 to 27
     - top third, around block RAM row 22
   * - Registers, bridge and resets
     - 5,319
     - 22 to 73
     - 5 to 47
     - top left and centre
   * - Deskew buffers
     - 8,627
     - 22 to 103
     - 23 to 48
     - between block RAM rows 22 and 46
   * - Overhead decoders, resequencers and crossbar
     - 17,638
     - 6 to 65
     - 35 to 75
     - left half of the middle
   * - Group readers
     - 12,052
     - 49 to 108
     - 39 to 60
     - centre and right of the middle
   * - Demappers and client FIFOs
     - 28,795
     - 11 to 115
     - 57 to 89
     - lower third, around block RAM rows 70 and 82
   * - Client transmitters
     - 5,625
     - 82 to 123
     - 17 to 89
     - right edge, most of its height
   * - Lane scheduler
     - 3,790
     - 61 to 100
     - 84 to 93
     - bottom edge, centre
   * - Lane transmitters
     - 848
     - 67 to 109
     - 83 to 92
     - bottom edge, centre and right
   * - Right elastic FIFO
     - 325
     - 118 to 124
     - 79 to 91
     - bottom right, beside bank 3
   * - Tx registers
     - 766
     - 109 to 120
     - 11 to 24
     - top right

Cells are nextpnr's packed cells (LUT, carry half and flip-flop). The other
6,585 cells are mostly resets, crossings and the top level, spread over the
device. The client transmitters are the widest spread. Their rate
dividers sit high on the right edge, while their column registers sit with
the scheduler at the bottom. The client FIFOs of groups 2 and 3 have their
block RAMs left of the centre, so their read buffers stretch from there to
the transmitters on the right. That spread is what limited tx on run I (see
`Timing by clock domain`_).

Block RAM rows
--------------

.. list-table:: Block RAM rows of run I, seed 1
   :header-rows: 1

   * - Row
     - Used
     - Units
   * - Y 22
     - 52 of 52
     - 48 deskew blocks, the two trace capture FIFOs, the core counter bank and the trace writer's buffer
   * - Y 46
     - 52 of 52
     - 51 deskew blocks and the trace readback FIFO
   * - Y 70
     - 29 of 52
     - 29 deskew blocks
   * - Y 82
     - 16 of 52
     - the four client FIFOs, four blocks each: groups 2 and 3 at X 33 to 49, groups 1 and 0 at X 84 to 111

The 128 deskew blocks fill the two upper rows and half of the third, which
is why the deskew buffers and their framers take the top half. The client
FIFOs take the bottom row, next to the demappers that write them and the
transmit logic that reads them. Row 70 has 23 blocks free and row 82 has
36, so a later unit with block RAM has room only in the lower half.

I/O banks and edge clocks
-------------------------

Each LVDS side has one bank for its member inputs and one for its output
lanes, and each of those banks has its own edge clock. The pin plan
(*Pin and bank plan*) gives every pin; the clock plan (*Clock and reset
plan*, section Clocks) gives the frequencies.

.. list-table:: Banks, edge clocks and DDR cells of run I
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
     - 8 IDDRX2F at Y 11 to 44
   * - 6
     - left, Y 47 to 92
     - ``lane_l``, ``lane_l_clk``
     - left PLL CLKOP (200 MHz) through the left ECLKBRIDGECS and ECLKSYNCB BRGECLKSYNC1 to ECLK6_1, left CLKDIV1 makes ``tx_clock``
     - 9 ODDRX2F at Y 53 to 92
   * - 2
     - right, Y 11 to 44
     - ``member_r``, ``member_r_clk``, ``overhead_r``
     - ``member_r_clk`` on PCLKT2_1, ECLKSYNC0_BK2 drives ECLK2_0, right CLKDIV0 makes ``lane_clock[1]``
     - 8 IDDRX2F at Y 11 to 44
   * - 3
     - right, Y 47 to 92
     - ``lane_r``, ``lane_r_clk``
     - right PLL CLKOP (200 MHz) through ECLKSYNC0_BK3 to ECLK3_0, ``tx_right_clock`` from the same PLL's CLKOS
     - 9 ODDRX2F at Y 53 to 92
   * - 0
     - top, X 4 to 65
     - ``osc_clk`` (PCLKT0_1), ``usb_clk`` (PCLKT0_0), USB FIFO bridge, SDRAM control and address
     - no edge clock
     - SDRAM control and address in I/O registers
   * - 1
     - top, X 69 to 121
     - ``sdram_clk``, ``sdram_cke``, ``sdram_dq``, ``sdram_dqm``
     - no edge clock
     - ``sdram_clk`` from an ODDRX1F, data and masks in I/O registers
   * - 4
     - bottom, X 96 to 121
     - ``reset_n``, ``sdram_a[11:10]``, ``status_led``
     - no edge clock
     - two address bits in I/O registers

The left side uses both of its CLKDIVF, one for the receiver and one for the
transmitter, and the left PLL's output reaches bank 6's ECLK1 through the
edge clock bridge. The right side
has a CLKDIVF in use by the receiver, and the second cannot serve the
transmit bank alongside it. The right output bank therefore takes both its
edge clock and its 100 MHz clock from the right PLL, and the right lanes
cross from tx into tx_r through the elastic FIFO, as *Clock and reset plan*
explains.

The global clock buffers of run I are ``tx_clock`` and ``lane_clock[0]``
on the left (LDCC1 and LDCC4), ``lane_clock[1]`` on the right (RDCC4), and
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
     - every clock met its target on run I without them

Every other cell, block RAMs and multipliers included, is placed by the
tools. Region constraints would be the next step if a later change puts a
unit's halves far apart again. The candidates are the transmit units and
the client FIFOs' read side, which we would keep together in the lower
right quarter.

Timing by clock domain
----------------------

The table lists the critical path of each clock on run I, seed 1, from
nextpnr's log (``--detailed-timing-report``), with seeds 3 and 4 where they
differ in kind. The period is the path delay of the critical path.

.. list-table:: What limits each clock on run I
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Critical path on seed 1
     - Other seeds
   * - ``core_clock``
     - 50 MHz
     - 67.8 MHz (14.75 ns, 12.42 ns of it routing)
     - a group reader's round test to its ready flag, across the middle of the device
     - seed 3: a deskew block RAM's output into the read parity check (13.63 ns), seed 4: a core register into a demapper's FIFO write data (14.79 ns)
   * - ``lane_clock[0]``
     - 90 MHz
     - 118.3 MHz (8.45 ns)
     - the write side of trace capture FIFO 0, from its closed flag through the push and the count carry chain
     - the same on seed 4, the register crossing into the lane registers' read data on seed 3
   * - ``lane_clock[1]``
     - 90 MHz
     - 120.7 MHz (8.29 ns)
     - the same in trace capture FIFO 1
     - into the write data of capture FIFO 1, from a lane receiver's phase (seed 3) or the packer's settings synchronizer (seed 4)
   * - ``tx_clock``
     - 100 MHz
     - 106.5 MHz (9.39 ns, 8.52 ns routing)
     - a client buffer's landing flag through two LUTs to the enables of its entry flops, crossing the lower right quarter twice
     - the same on seed 3 (10.01 ns, missed), the lane scheduler's shifter on seed 4 (8.71 ns)
   * - ``tx_right_clock``
     - 100 MHz
     - 126.9 MHz (7.88 ns)
     - the tx_r reset root to a reset input, 7.07 ns of routing
     - the same on seeds 3 and 4
   * - ``bridge_clock`` (``usb_clk``)
     - 60 MHz
     - 97.9 MHz (10.22 ns)
     - ``usb_txe_n`` logic into the read enable of the trace readback FIFO's block RAM
     - the bridge's request data (seed 3), a reset synchronizer of the register master into the readback FIFO's head register (seed 4)
   * - ``sdram_clock``
     - 100 MHz
     - 114.5 MHz (8.73 ns)
     - the register crossing's address into the trace control read data
     - the controller's head address (seed 3), the trace writer's block RAM output (seed 4)
   * - ``osc_clk``
     - 100 MHz
     - 362.7 MHz
     - the power-on reset
     -

On seed 1, routing is 65 to 91% of every critical path. The fabric domains
are bound by distance more than by logic depth, which is why the fixes so
far have registered the connections between units rather than shortened
the logic.

Not checked
-----------

The unit bands come from one placement, seed 1 of run I, and other seeds
place the units elsewhere within the same broad layout (seed 3 puts the
client FIFOs of groups 0 and 3 at X 15 to 31 on row 82, for example). The
release run must redraw the picture and the tables. Hold timing and the
handover to the right edge clock inside the DDR cells are outside this
document (*Clock and reset plan*).
