Floorplan
=========

The receiver has no region constraints. Only the package pins, the two
PLLs and the two flops of the tx_r reset synchronizer are fixed, and
nextpnr's static placer arranges the fabric logic around them. The
synchronizer (``right_bank_reset``) is placed by BEL attributes in the tile
at X 121, Y 80, beside the I/O cell of ``lane_r_clk`` (*Clock and reset
plan*, section Distribution).

Every figure below is from the release 1.2 run, ``make full`` from a clean
clone of commit ``afadb86``, unless it names another run. Its place and
route step runs seeds 1 to 4 side by side (``make -f flow/flow.mk
pnr-seeds``). Seed 1 is the committed seed, and every placement and critical
path figure is from it. The release 1.1 run (``make full`` at ``8ee3897``)
and the release 1.0 run (``make full`` at ``7fcfca1``), both on seed 1, are
given for comparison.

Device
------

Coordinates are nextpnr's tile grid, with X from 0 at the left edge to 126
at the right and Y from 0 at the top to 95 at the bottom. The facts below
come from the Project Trellis database for the LFE5U-85F (tile grid and I/O
database), and the Used column from the placed and routed seed 1 of the
release 1.2 run (``nextpnr.log`` and ``routed.json``).

.. list-table:: Device resources that the floorplan uses, release 1.2 run, seed 1
   :header-rows: 1

   * - Resource
     - Where
     - Used
   * - Block RAM (DP16KD)
     - four rows at Y 22, 46, 70 and 82, 52 blocks each
     - 149 of 208
   * - Multipliers (MULT18X18D)
     - three DSP rows at Y 10, 34 and 58
     - 4, one per resequencer, group 2's on row 34 (X 14) and the other three on row 58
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

.. figure:: ../runs/release-1.2-placement.png

   Placement of the release 1.2 run, commit ``afadb86``, seed 1, drawn by
   ``flow/placement_picture.py`` from the dump that
   ``flow/placement_dump.py`` writes before routing. Each tile is coloured
   by the unit with most cells in it: lane receivers orange, trace capture
   and SDRAM dark orange, framers and member FIFOs light blue, deskew
   buffers blue, group readers pink, overhead decoders, resequencers and
   crossbar brown, demappers and client FIFOs green, transmit yellow,
   registers, bridge and resets grey. The release 1.1 picture is kept as
   ``runs/release-1.1-placement.png``.

The data flows from the top of the device to the bottom. The member lanes
enter on the left and right edges near the top, the receive half of the
design fills the top third, and the group path and demappers fill the
middle and the bottom. The transmit logic sits on the right and along the
bottom, between its two output banks. The table gives the band that holds
the middle 80% of each unit's cells (10th to 90th percentile of X and Y),
as ``python3 flow/placement_bands.py build/pnr/seed1/placement.tsv`` prints
it.

.. list-table:: Placement of the release 1.2 run, commit afadb86, seed 1
   :header-rows: 1

   * - Unit
     - Cells
     - X
     - Y
     - Region
   * - Lane receivers 0 to 7
     - 1,002
     - 7 to 15
     - 9 to 18
     - top left, beside the top of bank 7
   * - Lane receivers 8 to 15
     - 998
     - 114 to 123
     - 4 to 11
     - top right corner, beside the top of bank 2
   * - Lane registers, left
     - 729
     - 18 to 27
     - 7 to 13
     - top left
   * - Lane registers, right
     - 735
     - 89 to 96
     - 3 to 9
     - top edge, right of the centre
   * - Trace capture and SDRAM controller
     - 6,791
     - 12 to 106
     - 3 to 15
     - top edge, below banks 0 and 1
   * - Framers and member FIFOs
     - 7,641
     - 5 to 107
     - 13 to 30
     - top quarter, around block RAM row 22
   * - Deskew buffers
     - 5,968
     - 28 to 101
     - 23 to 50
     - between block RAM rows 22 and 46
   * - Registers, bridge and resets
     - 6,271
     - 38 to 85
     - 4 to 47
     - top and centre
   * - Overhead decoders, resequencers and crossbar
     - 18,483
     - 8 to 82
     - 39 to 68
     - left and centre of the middle
   * - Group readers
     - 14,060
     - 41 to 104
     - 28 to 52
     - centre and right, upper middle
   * - Demappers and client FIFOs
     - 28,422
     - 9 to 115
     - 60 to 89
     - lower third, around block RAM rows 70 and 82
   * - Client transmitters
     - 6,251
     - 87 to 123
     - 23 to 85
     - right edge, from the upper middle down
   * - Lane scheduler
     - 4,018
     - 62 to 97
     - 84 to 93
     - bottom edge, centre
   * - Lane transmitters
     - 848
     - 66 to 105
     - 84 to 92
     - bottom edge, right of the centre
   * - Right elastic FIFO
     - 361
     - 120 to 124
     - 83 to 93
     - right edge, beside the bottom of bank 3
   * - Tx registers
     - 762
     - 108 to 117
     - 18 to 28
     - right side, upper quarter

Cells are nextpnr's packed cells (LUT, carry half and flip-flop), assigned
to a unit by the name that nextpnr gives them. That name follows the net a
cell drives, so cells on the edge between two units can be counted with
either. As in release 1.1, the receivers' lock logic takes the name of the
lane registers' error inputs (694 cells on the left, 698 on the right),
which is why the lane registers count over 700 cells each against 56 and
64 in release 1.0. The other 3,913 cells are the carry chain ends that
nextpnr adds (3,464), the member inclusion flags, side monitors and scan
index of the core (301) and the top level.

The layout is that of release 1.1. The changes since then moved these
parts:

- The two flops of ``right_bank_reset`` are in the tile at X 121, Y 80
  (``SLICEA.FF0`` and ``FF1``), as their BEL attributes ask. The rest of
  the right elastic FIFO sits below them at Y 83 to 93, against Y 76 to 93
  in release 1.1, and the tx root (``resets.transmit``) stays in the reset
  block at X 58, Y 9.
- The group readers count 14,060 cells against 11,536 and reach further
  left (X 41, against X 63). Their RTL grew by about 33 LUTs each for the
  skew limit's wait (*Budgets*, section Multipliers and LUTs), and the
  placed cells of the whole design by only 265, so most of the difference
  is cells at the readers' edge that now take their net names. The peak
  store's distributed RAM is at X 77 to 79, Y 36 to 38, still among the
  readers (X 85 to 87, Y 41 to 43 in release 1.1).
- The deskew buffers' band ends at Y 50 instead of Y 66, because 99 of
  their 128 block RAMs are now on rows 22 and 46 (96 in release 1.1) and
  29 on row 70 (32).
- The client transmitters have drawn in to the right edge (X 87 to 123,
  against X 68 to 123) and up to Y 23, and the tx register block above
  them has moved up from Y 27 to 37 to Y 18 to 28. Clients 0 and 1 sit at
  X 89 to 124. Clients 2 and 3 stretch from X 56 to 120, towards the block
  RAMs of their client FIFOs left of the centre (see `Block RAM rows`_).
- Group 2's multiplier is on DSP row 34 (X 14), beside group 2's crossbar
  plane (X 3 to 20, Y 32 to 45). The other three are on row 58, where all
  four were in release 1.1.

The release 1.1 changes against release 1.0 are still in place. The
crossbar's per-group byte copies (512 flip-flops, 128 a group) follow their
plane. The copies for groups 1 to 3 sit at X 15 to 30, beside their planes
on the left (X 3 to 36), and those for group 0 at X 33 to 62, between the
overhead decoders (X 28 to 65) and group 0's plane at X 77 to 96. The I/O
registers of ``sdram_a[11:10]`` are on the top edge at X 69 in bank 1,
where release 1.0 had them at the bottom edge. The right receivers sit in
the top right corner beside their bank, where release 1.0 had them along
the top edge right of the centre.

Block RAM rows
--------------

.. list-table:: Block RAM rows of the release 1.2 run, commit afadb86, seed 1
   :header-rows: 1

   * - Row
     - Used
     - Units
   * - Y 22
     - 52 of 52
     - 48 deskew blocks, trace capture FIFO 0 (X 22), the trace writer's buffer (X 62), the core counter bank (X 80) and the trace readback FIFO (X 102)
   * - Y 46
     - 52 of 52
     - 51 deskew blocks and trace capture FIFO 1 (X 64)
   * - Y 70
     - 30 of 52
     - 29 deskew blocks and one block of group 1's client FIFO (X 98)
   * - Y 82
     - 15 of 52
     - the rest of the four client FIFOs: group 2 at X 40 to 55, group 3 at X 44 to 51, group 1 at X 82 to 89 and group 0 at X 105 to 114

The 128 deskew blocks fill most of the two upper rows and more than half of
the third, which is why the deskew buffers and their framers take the top
half. The client FIFOs take the bottom row, next to the demappers that write
them and the transmit logic that reads them. Three trace blocks are on row
22, near the SDRAM pins, and trace capture FIFO 1 is on row 46 in the
middle of the device, where release 1.1 had every trace block on row 22.
The readback FIFO has moved right from X 46 to X 102, and its fabric with
it (X 73 to 112 along the top edge), which lengthens the bridge's critical
path (see `Timing by clock domain`_). Group 1's client FIFO is right of the
centre again, as in release 1.0, while those of groups 2 and 3 share X 40
to 55. Rows 22 and 46 are full, row 70 has 22 blocks free and row 82 has
37, so a later unit with block RAM has room only in the lower half.

I/O banks and edge clocks
-------------------------

Each LVDS side has one bank for its member inputs and one for its output
lanes, and each of those banks has its own edge clock. The pin plan
(*Pin and bank plan*) gives every pin, and the clock plan (*Clock and reset
plan*, section Clocks) gives the frequencies.

.. list-table:: Banks, edge clocks and I/O cells of the release 1.2 run, commit afadb86, seed 1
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
   * - Both flops of the tx_r reset synchronizer on X121/Y80, SLICEA.FF0 and FF1
     - ``BEL`` attributes in ``right_bank_reset``
     - a root that the placer may move can sit anywhere along its one route, and in the release 1.1 run it stayed in the reset block at the top, where its route limited tx_r
   * - Region constraints
     - none
     - every clock met its target without them on seeds 1 to 4 of the release 1.2 run, on seeds 1 to 4 of the release 1.1 run and on seeds 1 and 2 of the release 1.0 run

Every other cell, block RAMs and multipliers included, is placed by the
tools. Region constraints would be the next step if a later change puts a
unit's halves far apart again. The candidates are the transmit units and
the client FIFOs' read side, which we would keep together in the lower
right quarter.

Timing by clock domain
----------------------

Every seed of the release 1.2 run met every clock with no hold violation.
Seed 1 placed and routed in 3,426 s (2,681 s of it in router1), seed 2 in
5,685 s (4,973 s), seed 3 in 6,363 s (5,658 s) and seed 4 in 4,381 s
(3,645 s), side by side (``runs/release-1.2.md``).

.. list-table:: Achieved clock frequencies of the release 1.2 run, commit afadb86, MHz
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Release 1.1, seed 1
     - Release 1.0, seed 1
   * - ``core_clock``
     - 50
     - 66.1
     - 59.5
     - 57.2
     - 66.3
     - 68.9
     - 63.3
   * - ``lane_clock[0]``
     - 90
     - 127.0
     - 125.6
     - 126.1
     - 130.8
     - 119.4
     - 95.2
   * - ``lane_clock[1]``
     - 90
     - 112.6
     - 118.5
     - 122.5
     - 123.5
     - 121.3
     - 106.2
   * - ``tx_clock``
     - 100
     - 125.7
     - 111.6
     - 116.1
     - 122.7
     - 122.0
     - 109.0
   * - ``tx_right_clock``
     - 100
     - 202.6
     - 209.4
     - 199.7
     - 216.0
     - 121.6
     - 152.7
   * - ``usb_clk``
     - 60
     - 81.2
     - 96.3
     - 95.2
     - 89.1
     - 93.1
     - 98.0
   * - ``sdram_clock``
     - 100
     - 118.9
     - 106.5
     - 110.8
     - 110.3
     - 117.3
     - 107.1
   * - ``osc_clk``
     - 100
     - 426.4
     - 362.7
     - 493.1
     - 408.7
     - 374.7
     - 334.6

Every domain except tx_r and osc is bound by distance more than by logic
depth. On the committed seed the critical paths are these, from
the ``Critical path report for clock`` sections of ``nextpnr.log``, with
routing 68 to 90% of each of those six:

.. list-table:: Critical path of each clock on seed 1 of the release 1.2 run
   :header-rows: 1

   * - Clock
     - Path
     - Logic, routing (ns)
     - Release 1.1, seed 1
   * - ``core_clock``
     - inside group 0's reader, from its scan register (X 88, Y 36) through the distance subtraction and the minimum and maximum comparisons into an accumulator's enable (X 93, Y 55)
     - 4.68, 10.45
     - from the client lane count in the core registers into group 2's demapper (3.97, 10.55)
   * - ``lane_clock[0]``
     - from trace packer 0's synchronized capture settings (X 63, Y 11), 47 columns to the packer's arrival logic of channel 3 (X 16, Y 14) and into trace capture FIFO 0's write side
     - 1.92, 5.96
     - inside trace capture FIFO 0's write side, within 5 columns (2.92, 5.46)
   * - ``lane_clock[1]``
     - inside trace capture FIFO 1's write side, from its write pointer through the pointer carry chain into its closed flag, within 6 columns (X 107 to 112)
     - 2.86, 6.03
     - the same path, within 3 columns (2.92, 5.33)
   * - ``tx_clock``
     - the tx reset, a single route from the tx root in the reset block (X 58, Y 9) to lane transmitter 15 at the bottom edge (X 107, Y 93)
     - 0.82, 7.14
     - from the register crossing at the top centre into the tx register block's read data (1.29, 6.91)
   * - ``tx_right_clock``
     - inside the right elastic FIFO's read side, from its read pointer (X 124, Y 91) through the fetch carry chain into a read-side flop (X 122, Y 89)
     - 2.24, 2.70
     - the tx_r reset, a single route from the reset block (X 54, Y 4) to the right elastic FIFO (0.82, 7.41)
   * - ``sdram_clock``
     - from a flop of the trace port (X 21, Y 3) through the SDRAM controller's command choice and bank 0's activate logic into the enable of a controller register, in the top left corner (X 6 to 21)
     - 1.92, 6.49
     - from the register crossing through the trace control's register decode into its capture enable (2.33, 6.19)
   * - ``usb_clk``
     - inside the bridge, from its word count (X 64, Y 4) out to a LUT beside the trace readback FIFO at X 90 and back to its byte count at X 56, then through the strobe logic into the I/O register of ``usb_data[1]``
     - 2.64, 9.68
     - the bridge's word count through its byte count and strobe logic into the I/O register of ``usb_data[0]`` (2.85, 7.89)
   * - ``osc_clk``
     - inside the power-on reset (X 100, Y 6 to 7)
     - 0.88, 1.47
     - not recorded

The tx_r reset no longer limits tx_r, which gains 81 MHz over release 1.1
on seed 1 and 57 to 93 MHz on every seed, and is bound inside its elastic
FIFO's read side, within two columns, on all four. The long route is now
the crossing from the tx root to the reset input of ``right_bank_reset``
at X 121, Y 80. The routed crossing check of the run measures it at
7.30 ns on seed 1 against its bound of one tx_r period (row 13, release
path, *Clock and reset plan*, section Crossings), and nextpnr's
cross-domain report gives 7.65 ns with the flop's setup on seed 1 and 7.92
to 8.10 ns on seeds 2 to 4. tx itself is now limited by its own reset in
the same way that tx_r was in release 1.1, one net from the root at the
top centre to a lane transmitter at the bottom, with 2.04 ns to spare on
seed 1, and on seed 3 (7.80 ns of routing from X 46, Y 11 to X 113, Y 90,
116.1 MHz). On seed 4 tx is limited instead by client 0's transmitter,
whose carry at X 116, Y 29 reaches the read enable of its client FIFO at
X 67, Y 79 (1.08 ns logic, 7.07 ns routing), and on seed 2 by group 2's
read buffer in front of its client FIFO (1.08 ns logic, 7.87 ns routing,
111.6 MHz). Each client FIFO's head word is now its block RAMs' output
register (``runs/tx-right-reset.md``), and no block RAM read port appears
among the critical paths of any seed. On seeds 2 and 3 the core clock
(59.5 and 57.2 MHz) is limited by the core register block's request index
reaching a group across the device (14.70 and 15.35 ns of routing).

On seed 1, usb lost most, 93.1 to 81.2 MHz. Its path leaves the bridge for a LUT at
X 90, beside the trace readback FIFO, whose block RAM moved from X 46 to
X 102 on row 22, and the two routes there and back take 3.90 ns. The core
clock is bound inside a group reader again, as in release 1.0 (4.95 ns
logic, 10.85 ns routing then), and lane_clock[0] by a 47-column route into
a capture FIFO's packer, the kind of path that limited lane_clock[1] in
release 1.0. lane_clock[1] keeps the path of release 1.1 with 0.70 ns more
routing, and sdram is limited in the top left corner beside the SDRAM
control pins.

Not checked
-----------

The unit bands come from one placement, seed 1 of the release 1.2 run.
Other seeds place the units elsewhere within the same broad layout, and
the block RAM rows change from seed to seed. The crossing check was run
on seed 1 only; the figures of seeds 2 to 4 for the crossing into
``right_bank_reset`` are nextpnr's. Which cells make up the group
readers' 2,524 extra cells was not traced, because the placement dump of
the release 1.1 run is not at hand. Hold timing and the handover to the
right edge clock inside the DDR cells are outside this document (*Clock and
reset plan*).
