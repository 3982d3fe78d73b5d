Floorplan
=========

The receiver has one region constraint, which keeps the ten ``usb_txe_n``
select LUTs of the bridge beside the bridge pins (see `Placement
constraints`_). Otherwise only the package pins, the two PLLs and the two
flops of the tx_r reset synchronizer are fixed, and nextpnr's static placer
arranges the fabric logic around them. The synchronizer
(``right_bank_reset``) is placed by BEL attributes in the tile at X 121,
Y 80, beside the I/O cell of ``lane_r_clk`` (*Clock and reset plan*,
section Distribution).

Every figure below is from the release 1.3 run, ``make full`` from a clean
clone of commit ``2ec9559``, unless it names another run. Its place and
route step runs seeds 1 to 4 side by side (``make -f flow/flow.mk
pnr-seeds``). Seed 1 is the committed seed, and every placement and critical
path figure is from it. The release 1.2 run (``make full`` at ``afadb86``)
and the release 1.1 run (``make full`` at ``8ee3897``), both on seed 1, are
given for comparison.

Device
------

Coordinates are nextpnr's tile grid, with X from 0 at the left edge to 126
at the right and Y from 0 at the top to 95 at the bottom. The facts below
come from the Project Trellis database for the LFE5U-85F (tile grid and I/O
database), and the Used column from seed 1 of the release 1.3 run (its
``nextpnr.log``, placement dump and ``routed.json``, and the synthesized
netlist for the input delays that nextpnr merges into I/O cells).

.. list-table:: Device resources that the floorplan uses, release 1.3 run, seed 1
   :header-rows: 1

   * - Resource
     - Where
     - Used
   * - Block RAM (DP16KD)
     - four rows at Y 22, 46, 70 and 82, 52 blocks each
     - 149 of 208
   * - Multipliers (MULT18X18D)
     - three DSP rows at Y 10, 34 and 58
     - 4, one per resequencer, group 2's on row 34 (X 35) and the other three on row 58 (X 17, 45 and 62)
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

.. figure:: ../runs/release-1.3-placement.png

   Placement of the release 1.3 run, commit ``2ec9559``, seed 1, drawn by
   ``flow/placement_picture.py`` from the dump that
   ``flow/placement_dump.py`` writes before routing. Each tile is coloured
   by the unit with most cells in it: lane receivers orange, trace capture
   and SDRAM dark orange, framers and member FIFOs light blue, deskew
   buffers blue, group readers pink, overhead decoders, resequencers and
   crossbar brown, demappers and client FIFOs green, transmit yellow,
   registers, bridge and resets grey. The release 1.2 picture is kept as
   ``runs/release-1.2-placement.png``.

The data flows from the top of the device to the bottom. The member lanes
enter on the left and right edges near the top, the receive half of the
design fills the top third, and the group path and demappers fill the
middle and the bottom. The transmit logic sits on the right and along the
bottom, between its two output banks. The table gives the band that holds
the middle 80% of each unit's cells (10th to 90th percentile of X and Y),
as ``python3 flow/placement_bands.py build/pnr/seed1/placement.tsv`` prints
it.

.. list-table:: Placement of the release 1.3 run, commit 2ec9559, seed 1
   :header-rows: 1

   * - Unit
     - Cells
     - X
     - Y
     - Region
   * - Lane receivers 0 to 7
     - 995
     - 7 to 17
     - 7 to 17
     - top left, beside the top of bank 7
   * - Lane receivers 8 to 15
     - 1,005
     - 100 to 121
     - 4 to 16
     - top right, beside the top of bank 2
   * - Lane registers, left
     - 738
     - 24 to 31
     - 6 to 12
     - top left
   * - Lane registers, right
     - 731
     - 77 to 85
     - 5 to 14
     - top edge, right of the centre
   * - Trace capture and SDRAM controller
     - 6,785
     - 12 to 111
     - 3 to 16
     - top edge, below banks 0 and 1
   * - Framers and member FIFOs
     - 7,613
     - 6 to 99
     - 12 to 30
     - top quarter, around block RAM row 22
   * - Deskew buffers
     - 5,972
     - 27 to 100
     - 23 to 69
     - between block RAM rows 22 and 70
   * - Registers, bridge and resets
     - 8,820
     - 41 to 95
     - 5 to 66
     - top and centre
   * - Overhead decoders, resequencers and crossbar
     - 18,477
     - 7 to 50
     - 36 to 76
     - left half of the middle
   * - Group readers
     - 11,732
     - 47 to 95
     - 27 to 55
     - centre, upper middle
   * - Demappers and client FIFOs
     - 29,345
     - 10 to 115
     - 52 to 90
     - lower half, around block RAM rows 70 and 82
   * - Client transmitters
     - 6,156
     - 91 to 122
     - 15 to 80
     - right edge, from the top quarter down
   * - Lane scheduler
     - 4,741
     - 82 to 117
     - 80 to 92
     - bottom edge, right of the centre
   * - Lane transmitters
     - 848
     - 81 to 115
     - 81 to 92
     - bottom edge, right of the centre
   * - Right elastic FIFO
     - 359
     - 121 to 124
     - 78 to 87
     - right edge, around the I/O cell of ``lane_r_clk``
   * - Tx registers
     - 762
     - 103 to 113
     - 12 to 19
     - right side, top quarter

Cells are nextpnr's packed cells (LUT, carry half and flip-flop), assigned
to a unit by the name that nextpnr gives them. That name follows the net a
cell drives, so cells on the edge between two units can be counted with
either. As in release 1.2, the receivers' lock logic takes the name of the
lane registers' error inputs (703 cells on the left, 694 on the right),
which is why the lane registers count over 700 cells each. The other 4,078
cells are the carry chain ends that nextpnr adds (3,582), the member
inclusion flags, side monitors, lane reset synchronizer and scan index of
the core (359) and the top level (137). The design places 109,157 cells
against 107,253 in release 1.2.

The layout is that of release 1.2. The changes since then moved these
parts:

- The ten select LUTs of ``usb_txe_n`` sit at X 62 to 65, Y 2 and 3,
  inside the region that ``flow/bridge_region.py`` gives them (X 49 to 67,
  Y 0 to 4) and below the USB data pins at X 56 to 65.
- The tx root (``resets.transmit``) has left the reset block for X 102,
  Y 48, in the middle of the right half, where release 1.2 had it at X 58,
  Y 9. The root of the new transmit lane reset (``resets.transmit_lanes``),
  which now feeds ``right_bank_reset``, is at X 124, Y 8. The right
  elastic FIFO sits around the synchronizer at X 121, Y 80 (Y 78 to 87,
  against Y 83 to 93).
- The lane scheduler counts 4,741 cells against 4,018, for the lane output
  stage's own reset, the settled ranges and the short columns (*Budgets*,
  section Multipliers and LUTs). It and the lane transmitters have moved
  right, to X 82 to 117 and X 81 to 115 (X 62 to 97 and X 66 to 105).
- All four crossbar planes are now on the left. Group 0's plane is at X 26
  to 49, Y 49 to 84, where release 1.2 had it at X 77 to 96, and its byte
  copies sit beside it at X 24 to 44. The copies of groups 1 to 3 are at
  X 9 to 24, beside their planes (X 3 to 28). The band of the overhead
  decoders, resequencers and crossbar therefore ends at X 50 instead of
  X 82, and the overhead decoders sit at X 19 to 51 (X 28 to 65).
- The registers, bridge and resets count 8,820 cells against 6,271 and
  reach down to Y 66 (Y 47), because the core register block's counters
  (2,716 cells) and member status (2,394) stretch down to Y 72. The
  group readers count 11,732 against 14,060. The two units together count
  20,552 against 20,331. The readers' RTL has not changed and the register
  row has grown by the bridge's 53 LUTs (*Budgets*, section Multipliers and
  LUTs), so most of the shift is cells at the edge of the two units that
  now take the register block's net names. The peak store's distributed
  RAM is at X 75 to 78, Y 44 to 47 (X 77 to 79, Y 36 to 38).
- The demappers and client FIFOs count 29,345 cells against 28,422, for
  the short entries, direct sending and the first rate window, and reach up
  to Y 52 (Y 60).
- The deskew band reaches down to Y 69 instead of Y 50, with the same 99
  deskew blocks on rows 22 and 46 and 29 on row 70. Member 14's buffer has
  seven of its eight blocks on row 70 and its cells around Y 71, and
  member 0's has six.
- The right receivers spread left along the top edge (X 100 to 121, Y 4 to
  16, against X 114 to 123, Y 4 to 11), and the right lane registers with
  them (X 77 to 85, against X 89 to 96). The client transmitters sit at
  X 91 to 122, Y 15 to 80, and the tx register block above them at Y 12 to
  19 (Y 18 to 28).
- Group 2's multiplier is still on DSP row 34, now at X 35 (X 14). The
  other three are on row 58.

The I/O registers of ``sdram_a[11:10]`` stay on the top edge at X 69 in
bank 1, as since release 1.1.

Block RAM rows
--------------

.. list-table:: Block RAM rows of the release 1.3 run, commit 2ec9559, seed 1
   :header-rows: 1

   * - Row
     - Used
     - Units
   * - Y 22
     - 52 of 52
     - 49 deskew blocks, trace capture FIFO 0 (X 78), trace capture FIFO 1 (X 96) and the trace readback FIFO (X 107)
   * - Y 46
     - 51 of 52
     - 50 deskew blocks and the core counter bank (X 28)
   * - Y 70
     - 35 of 52
     - 29 deskew blocks, three blocks of group 3's client FIFO (X 84 to 91), the trace writer's buffer (X 93) and two blocks of group 2's client FIFO (X 102 to 109)
   * - Y 82
     - 11 of 52
     - the rest of the four client FIFOs: group 1 at X 46 to 53, group 0 at X 73 to 80, group 3 at X 87 and group 2 at X 102 to 107

The 128 deskew blocks fill most of the two upper rows and more than half of
the third, which is why the deskew buffers and their framers take the top
half. The client FIFOs take the bottom two rows, next to the demappers that
write them and the transmit logic that reads them. Groups 0 and 1 have all
four blocks on row 82, and groups 2 and 3 have two and three on row 70,
where release 1.2 had only one client FIFO block. Every client FIFO is now
in the right half except group 1's (X 46 to 53), while release 1.2 had
those of groups 2 and 3 at X 40 to 55. Both trace capture FIFOs are on
row 22, near the SDRAM pins, but trace capture FIFO 0 is at X 78, 61
columns right of the left receivers that write it (X 22 in release 1.2),
and trace capture FIFO 1 has moved up from row 46 (X 64) to X 96. The
trace writer's buffer has moved from row 22 to row 70 (X 93) and the
counter bank from row 22 to row 46 (X 28). The readback FIFO stays on the
right (X 107, against X 102). Row 22 is full, row 46 has one block free,
row 70 has 17 and row 82 has 41, so a later unit with block RAM has room
mostly in the lower half.

I/O banks and edge clocks
-------------------------

Each LVDS side has one bank for its member inputs and one for its output
lanes, and each of those banks has its own edge clock. The pin plan
(*Pin and bank plan*) gives every pin, and the clock plan (*Clock and reset
plan*, section Clocks) gives the frequencies.

.. list-table:: Banks, edge clocks and I/O cells of the release 1.3 run, commit 2ec9559, seed 1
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
fabric and cannot be placed apart from their registers. *Budgets* (section
Other I/O timing) gives the reason for each mode and the tap counts that the
routed check reads back.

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
   * - The ten ``usb_txe_n`` select LUTs (``bridge.select[*].pick``) in X 49 to 67, Y 0 to 4
     - ``flow/bridge_region.py``, a pre-place step of nextpnr in the pnr rule of ``flow/flow.mk``
     - nextpnr does not time the flag, and without the region its placer pulled the LUTs away from the pins that they load
   * - Other region constraints
     - none
     - every clock met its target without them on seeds 1 to 4 of the release 1.3 run, on seeds 1 to 4 of the release 1.2 run and on seeds 1 to 4 of the release 1.1 run

``usb_txe_n`` goes from its input delay in the I/O cell straight into the
fabric, where it selects the next value of each bridge pin register
(*Budgets*, section USB FIFO bridge). Each of the ten LUT4 cells (eight data
bits, ``usb_wr_n`` and the data release) takes the flag and two values that
the bridge has prepared from its registers, one for a refused byte and one
for a taken byte. Together they load the output registers of the data pins
and ``usb_wr_n``, the tristate registers of the data pins and three flops of
the bridge, 20 register inputs. The path is therefore one LUT and its two
routes, from the I/O cell to the LUT and from the LUT to the register, and
its budget is 8.53 ns. nextpnr does not time it, because the delayed flag
leaves an I/O logic cell that has no clock, so the placer weighs only the
wire length of each LUT and pulls it towards the registers behind its
candidate values. Placed on seed 1 without the region, the LUTs were 3.4 to
3.8 ns of estimated routing from the pins on both sides, and the path took
7.83 ns against its budget, 0.70 ns to spare, where the region brought it to
3.72 ns (``runs/usb-txe-path.md``, placed but not routed).

``flow/bridge_region.py`` runs inside nextpnr before placement
(``--pre-place``). It finds the ten I/O cells that the flag reaches or
starts from (``usb_data``, ``usb_wr_n`` and ``usb_txe_n``) at their
constrained BELs, makes a region from two columns left of the leftmost to
two columns right of the rightmost and from the pins' row down four rows,
and constrains the ten LUTs to it. It stops nextpnr if it finds other than
ten pins or ten LUTs, so a change that renames them cannot drop the
constraint unnoticed. On seed 1 of the release 1.3 run the LUTs sit at X 62
to 65, Y 2 and 3, and the routed path takes 3.33 ns. The routed figure of
every seed is in `Timing by clock domain`_.

Every other cell, block RAMs and multipliers included, is placed by the
tools. More region constraints would be the next step if a later change puts
a unit's halves far apart again. The candidates are the transmit units and
the client FIFOs' read side, which we would keep together in the lower
right quarter.

Timing by clock domain
----------------------

Every seed of the release 1.3 run met every clock with no hold violation.
Seed 1 placed and routed in 6,059 s (5,242 s of it in router1), seed 2 in
4,097 s (3,406 s), seed 3 in 5,782 s (4,963 s) and seed 4 in 4,013 s
(3,255 s), side by side.

.. list-table:: Achieved clock frequencies of the release 1.3 run, commit 2ec9559, MHz
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Release 1.2, seed 1
     - Release 1.1, seed 1
   * - ``core_clock``
     - 50
     - 67.1
     - 67.6
     - 63.3
     - 68.8
     - 66.1
     - 68.9
   * - ``lane_clock[0]``
     - 90
     - 120.2
     - 125.4
     - 116.8
     - 125.5
     - 127.0
     - 119.4
   * - ``lane_clock[1]``
     - 90
     - 136.7
     - 122.7
     - 121.7
     - 127.4
     - 112.6
     - 121.3
   * - ``tx_clock``
     - 100
     - 117.7
     - 101.0
     - 118.7
     - 102.7
     - 125.7
     - 122.0
   * - ``tx_right_clock``
     - 100
     - 191.4
     - 181.5
     - 185.1
     - 188.5
     - 202.6
     - 121.6
   * - ``usb_clk``
     - 60
     - 93.3
     - 96.3
     - 99.2
     - 89.8
     - 81.2
     - 93.1
   * - ``sdram_clock``
     - 100
     - 111.4
     - 112.3
     - 116.4
     - 120.4
     - 118.9
     - 117.3
   * - ``osc_clk``
     - 100
     - 413.6
     - 326.6
     - 338.5
     - 423.2
     - 426.4
     - 374.7

On the committed seed the critical paths are these, from the ``Critical
path report for clock`` sections of ``nextpnr.log``. Routing takes 65 to
81% of each path except those of tx_r and osc, which stay within a few
tiles.

.. list-table:: Critical path of each clock on seed 1 of the release 1.3 run
   :header-rows: 1

   * - Clock
     - Path
     - Logic, routing (ns)
     - Release 1.2, seed 1
   * - ``core_clock``
     - from the client lane count in the core registers (X 100, Y 57) across the device to group 1's demapper at X 19, Y 78, then through its enable logic and clock enable into its FIFO write word (X 23, Y 88)
     - 2.90, 12.01
     - inside group 0's reader, from its scan register through the distance subtraction and the minimum and maximum comparisons (4.68, 10.45)
   * - ``lane_clock[0]``
     - inside trace capture FIFO 0's write side, from one of its flops through the carry chain of its count into another, within 4 columns at the top left (X 21 to 25, Y 2 to 4)
     - 2.89, 5.43
     - from trace packer 0's capture settings, 47 columns to the packer's arrival logic (1.92, 5.96)
   * - ``lane_clock[1]``
     - from a write-side flop of trace capture FIFO 1 (X 121, Y 5), 22 columns to trace packer 1's push logic and a channel flop's enable (X 98 to 101, Y 6 to 11)
     - 1.71, 5.61
     - inside trace capture FIFO 1's write side, within 6 columns (2.86, 6.03)
   * - ``tx_clock``
     - from a read index flop of group 0's client buffer (X 109, Y 69) through four LUTs of the buffer's read side, which go up and down the right side between Y 49 and Y 69, into client 0's transmitter state logic and a state flop (X 111 to 115, Y 40 to 43)
     - 1.92, 6.58
     - the tx reset, a single route from the tx root in the reset block to lane transmitter 15 (0.82, 7.14)
   * - ``tx_right_clock``
     - inside the right elastic FIFO's read side, from a read-side flop through the fetch logic into another, within X 121 to 122, Y 80 to 83
     - 1.92, 3.31
     - the same FIFO's read side, from its read pointer through the fetch carry chain (2.24, 2.70)
   * - ``sdram_clock``
     - inside the trace control, from the captured trigger source (X 60, Y 11) through seven LUTs between X 42 and 64 into its event flag (X 64, Y 11)
     - 1.92, 7.06
     - from a flop of the trace port through the SDRAM controller's command choice, in the top left corner (1.92, 6.49)
   * - ``usb_clk``
     - inside the register master, from one of its flops (X 77, Y 2) through ten LUTs of its access logic, which nextpnr names after the crossings' acknowledge and answer nets, into the enable of another (X 69, Y 9)
     - 2.54, 8.18
     - the bridge's word count out to a LUT beside the trace readback FIFO at X 90 and back, into the I/O register of ``usb_data[1]`` (2.64, 9.68)
   * - ``osc_clk``
     - inside the power-on reset (X 115, Y 7)
     - 0.88, 1.54
     - the same (0.88, 1.47)

These are the report lines of each path's start and end and of its longest
route, on seed 1:

::

   Info: Critical path report for clock '$glbnet$core_clock' (posedge -> posedge):
   Info:   clk-to-q  0.46  0.46 Source core.registers.client_lane_count_TRELLIS_FF_Q_13.Q
   Info:    routing  4.86  7.45 Net core.group[1].demapper.enable_ok (99,59) -> (19,78)
   Info:      setup  0.36  14.90 Source core.group[1].demapper.fifo_write_data_TRELLIS_FF_Q_69.LSR
   Info: 2.90 ns logic, 12.01 ns routing

   Info: Critical path report for clock '$glbnet$lane_clock[0]' (posedge -> posedge):
   Info:   clk-to-q  0.46  0.46 Source trace.lane_side[0].fifo.write_pointer_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_C_CCU2C_A1_COUT_CCU2C_CIN_B1_TRELLIS_FF_Q_1.Q
   Info:    routing  1.01  7.99 Net trace.lane_side[0].fifo.write_pointer_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_C_CCU2C_A1_COUT_CCU2C_CIN_S0[2] (23,2) -> (22,4)
   Info:      setup  0.00  8.32 Source trace.lane_side[0].fifo.read_closed_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_Z_1_D_TRELLIS_FF_Q.DI
   Info: 2.89 ns logic, 5.43 ns routing

   Info: Critical path report for clock '$glbnet$lane_clock[1]' (posedge -> posedge):
   Info:   clk-to-q  0.46  0.46 Source trace.lane_side[1].fifo.read_closed_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_Z_1_D_LUT4_Z_1_D_TRELLIS_FF_Q_3.Q
   Info:    routing  1.47  3.71 Net trace.lane_side[1].fifo.read_closed_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_Q[3] (120,4) -> (99,6)
   Info:      setup  0.00  7.31 Source trace.lane_side[1].fifo.read_closed_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.CE
   Info: 1.71 ns logic, 5.61 ns routing

   Info: Critical path report for clock '$glbnet$tx_clock' (posedge -> posedge):
   Info:   clk-to-q  0.46  0.46 Source core.group[0].fifo.buffer.read_enable_LUT4_D_1_Z_TRELLIS_FF_DI.Q
   Info:    routing  1.51  6.60 Net core.group[0].fifo.buffer.read_enable_LUT4_Z_B_TRELLIS_FF_Q_DI_LUT4_Z_C[3] (110,60) -> (111,43)
   Info:      setup  0.00  8.50 Source transmit.client[0].transmitter.underflow_LUT4_C_D_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
   Info: 1.92 ns logic, 6.58 ns routing

   Info: Critical path report for clock '$glbnet$tx_right_clock' (posedge -> posedge):
   Info:   clk-to-q  0.46  0.46 Source right_elastic.elastic.write_closed_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
   Info:    routing  0.80  1.25 Net right_elastic.elastic.write_closed_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_Q[1] (121,81) -> (121,83)
   Info:      setup  0.00  5.22 Source right_elastic.elastic.write_closed_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
   Info: 1.92 ns logic, 3.31 ns routing

   Info: Critical path report for clock '$glbnet$sdram_clock' (posedge -> posedge):
   Info:   clk-to-q  0.46  0.46 Source trace.control.trigger_source_TRELLIS_FF_DI_1.Q
   Info:    routing  1.91  2.37 Net trace.control.stopped_before_LUT4_A_D[2] (60,11) -> (42,17)
   Info:      setup  0.00  8.98 Source trace.control.stopped_before_LUT4_A_Z_LUT4_D_Z_TRELLIS_FF_DI.DI
   Info: 1.92 ns logic, 7.06 ns routing

   Info: Critical path report for clock '$glbnet$usb_clk$TRELLIS_IO_IN' (posedge -> posedge):
   Info:   clk-to-q  0.46  0.46 Source registers.crossing[4].link.request_toggle_LUT4_B_D_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_1.Q
   Info:    routing  1.10  6.05 Net registers.crossing[5].link.answer_error_LUT4_B_Z_LUT4_Z_D_LUT4_D_Z_LUT4_Z_2_D_LUT4_Z_D_LUT4_Z_2_D[2] (73,6) -> (78,7)
   Info:      setup  0.00  10.72 Source resets.tx_request_sync.data_in_LUT4_A_Z_LUT4_Z_B_CCU2C_B0_S1_LUT4_Z_D_TRELLIS_FF_Q.CE
   Info: 2.54 ns logic, 8.18 ns routing

   Info: Critical path report for clock '$glbnet$osc_clk$TRELLIS_IO_IN' (posedge -> posedge):
   Info:   clk-to-q  0.46  0.46 Source resets.power_on.release_meta_TRELLIS_FF_DI_Q_LUT4_Z_C_TRELLIS_FF_Q.Q
   Info:    routing  0.77  1.23 Net resets.power_on.release_meta_TRELLIS_FF_DI_Q_LUT4_Z_A[2] (115,7) -> (115,7)
   Info:      setup  0.00  2.42 Source resets.power_on.reset_out_TRELLIS_FF_Q.CE
   Info: 0.88 ns logic, 1.54 ns routing

tx is no longer limited by its reset on any seed. The tx root now sits in
the middle of the right half on seed 1 (X 102, Y 48), and the lane output
stage and ``right_bank_reset`` take the transmit lane reset from a root of
their own. The crossing of that reset into ``right_bank_reset`` measures
5.00 ns on seed 1 in the routed crossing check of the run, against its bound
of one tx_r period (row 13, release path, *Clock and reset plan*, section
Crossings), and nextpnr's cross-domain report gives 5.36 ns with the flop's
setup on seed 1 and 5.64, 5.90 and 7.95 ns on seeds 2 to 4.

tx is instead limited by the path between a client buffer and its
transmitter's state logic. On seed 1 it starts at the buffer's read index.
On seeds 2 to 4 it starts at the buffer's fill
(``core.group[g].fifo.buffer.fill``, the client FIFO's fill as the
transmitter sees it) and runs through the transmitter's compare of the fill
against its target, a carry chain, and through the state logic into the
NCO's copy of the state. On seeds 2 and 4 that path leaves 0.10 and 0.26 ns
of the 10 ns period (101.0 and 102.7 MHz), because its cells sit far
apart:

.. list-table:: Cells of the tx critical path on seeds 2 and 4
   :header-rows: 1

   * - Seed
     - Client
     - Fill flops
     - Compare carry chain
     - State logic and end flop
     - Longest route
   * - 2
     - 2
     - X 113 to 115, Y 5 to 7
     - X 116 and 117, Y 5
     - X 107 to 112, Y 52 to 57
     - 3.28 ns, from the compare (117,5) to the state logic (112,52)
   * - 4
     - 0
     - X 116 to 118, Y 40
     - X 116 and 117, Y 36
     - X 107 to 110, Y 56 to 60
     - 1.82 ns, from the compare (117,36) to the state logic (110,56)

The fill is also read by the NCO's fill error and by the copy that the
register block reads, and the placer keeps the fill flops and the compare
beside those, with the NCO on the upper right edge near the tx register
block (Y 2 to 5 on seed 2, Y 30 to 37 on seed 4). The state logic sits 16
to 47 rows lower, beside the client buffer that it pops. On seed 3 the same
path has its cells within 22 rows (fill at X 116, Y 17, state logic at
X 115 to 120, Y 33 to 39) and reaches 118.7 MHz. The report lines of seed 2
come first:

::

   Info: Critical path report for clock '$glbnet$tx_clock' (posedge -> posedge):
   Info:   clk-to-q  0.46  0.46 Source core.group[2].fifo.buffer.fill_TRELLIS_FF_Q_8.Q
   Info:    routing  1.16  1.62 Net client_read_fill[21] (114,7) -> (116,5)
   Info:    routing  3.28  5.93 Net transmit.client[2].transmitter.underflow_LUT4_D_1_B_LUT4_A_B[3] (117,5) -> (112,52)
   Info:    routing  1.23  8.01 Net transmit.client[2].transmitter.underflow_LUT4_D_1_Z_LUT4_D_Z_LUT4_D_Z[2] (112,52) -> (107,57)
   Info:      setup  0.00  9.90 Source transmit.client[2].transmitter.underflow_LUT4_D_1_B_LUT4_A_B_LUT4_B_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI.DI
   Info: 2.75 ns logic, 7.15 ns routing

   Info: Critical path report for clock '$glbnet$tx_clock' (posedge -> posedge):
   Info:   clk-to-q  0.46  0.46 Source core.group[0].fifo.buffer.fill_TRELLIS_FF_Q.Q
   Info:    routing  1.28  1.74 Net client_read_fill[3] (117,40) -> (116,36)
   Info:    routing  1.82  4.53 Net transmit.client[0].transmitter.underflow_LUT4_C_D_LUT4_C_D (117,36) -> (110,56)
   Info:    routing  1.16  6.66 Net transmit.client[0].transmitter.underflow_LUT4_C_Z[3] (110,56) -> (107,60)
   Info:      setup  0.00  9.74 Source transmit.client[0].transmitter.underflow_LUT4_C_D_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI.DI
   Info: 2.68 ns logic, 7.05 ns routing

On seed 1, usb gains 12 MHz over release 1.2 (81.2 to 93.3 MHz). The
bridge's path to the readback FIFO no longer limits it, and its critical
path stays inside the register master within 10 columns. On seed 4 it is
the bridge's path to the readback FIFO again (89.8 MHz), from a bridge flop
at X 67, Y 3 through its word and byte count logic to the FIFO's head
register at X 104, Y 16 (9.02 ns of routing). lane_clock[1] gains 24 MHz on
seed 1. lane_clock[0] loses 7 MHz and is bound inside the write side of
trace capture FIFO 0, which stays at the top left beside the receivers
while the FIFO's block RAM is now at X 78. sdram loses 7.5 MHz to a path
that runs 22 columns through the trace control. The core clock is limited
by the client lane count reaching a demapper across the device on seeds
1, 3 and 4, as in release 1.1, and on seed 2 by a 5.04 ns route into group
0's resequencer. tx_r is bound inside its elastic FIFO on every seed
(181.5 to 191.4 MHz).

The ``usb_txe_n`` path, which nextpnr does not time, is measured on every
seed by ``flow/input_path_check.py`` from the routed design's delays
(``summary.txt`` of each seed). Every seed reaches 20 register inputs, all
clocked by ``usb_clk``, through one select LUT:

.. list-table:: The usb_txe_n input path of the release 1.3 run, against 8.53 ns
   :header-rows: 1

   * - Seed
     - Path
     - Route to the LUT, route from it (ns)
     - Register
   * - 1
     - 3.33 ns
     - 1.93, 1.09
     - output register of ``usb_data[7]``, through ``bridge.select[7].pick``
   * - 2
     - 3.12 ns
     - 1.47, 1.34
     - output register of ``usb_data[0]``, through ``bridge.select[0].pick``
   * - 3
     - 2.99 ns
     - 1.33, 1.35
     - tristate register of ``usb_data[0]``, through ``bridge.select[9].pick``
   * - 4
     - 2.98 ns
     - 1.46, 1.21
     - tristate register of ``usb_data[0]``, through ``bridge.select[9].pick``

Each path adds 0.21 ns of LUT and 0.10 ns of setup to its two routes.

Not checked
-----------

The unit bands come from one placement, seed 1 of the release 1.3 run.
Other seeds place the units elsewhere within the same broad layout, and
the block RAM rows change from seed to seed. The crossing check was run
on seed 1 only, and the figures of seeds 2 to 4 for the crossing into
``right_bank_reset`` are nextpnr's. Which cells moved between the group
readers and the register block was not traced, because the placement dump
of the release 1.2 run is not at hand. The two ends of seed 1's usb path
are register master flops whose names synthesis replaced, so the path is
given by its place and by nextpnr's net names. Hold timing and the
handover to the right edge clock inside the DDR cells are outside this
document (*Clock and reset plan*).
