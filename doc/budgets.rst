Budgets
=======

Every size in the receiver follows from three rates: the member lane at
45 MB/s, the core clock at 50 MHz and the output lane at 44.44 M symbols/s.
This document works out the buffer depths, limits and margins from them and
sets the resource and pin counts against the device. Where the requirements
give a figure and our arithmetic gives another, we keep the requirement's
figure as the target and write down both.

Rates
-----

*Member interface* derives the member rates. We use them as
follows, with MB meaning 10^6 bytes throughout.

.. list-table:: Rates
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Lane byte rate
     - 360 Mb/s / 8, one byte every second 90 MHz lane cycle
     - 45.00 MB/s
   * - Member byte rate (frame bytes, fill excluded)
     - 45 x 1,024 / 1,025
     - 44.96 MB/s
   * - Frame period
     - 1,025 / 45 MB/s
     - 22.78 µs
   * - Payload rate of one member
     - 960 / 22.78 µs
     - 42.15 MB/s
   * - Largest client (16 members)
     - 16 x 42.15 MB/s
     - 674.3 MB/s
   * - Output lane symbol rate
     - 400 Mb/s / 9
     - 44.44 M symbols/s

The lane clocks are within 100 ppm of nominal. The board oscillator, which
drives core, tx and sdram, is taken to be within 100 ppm as well (an assumed
figure). A 100 ppm error moves any of the rates above by 0.01%, which is
below every margin in this document except the two that the rate NCO
handles (see `Rate NCO`_).

Core occupancy
--------------

The core reads at most one byte per member per cycle from the member FIFO,
fill bytes included, because the framer drops fill only after reading it.
A lane delivers 45 MB/s into a 50 MHz core, so 45 / 50 = 90% of core cycles
carry a byte. With the lane 100 ppm fast and the oscillator 100 ppm slow
this becomes 90.02%. The reader side of the member FIFO is therefore always
faster than the writer, the framer never stalls the FIFO, and the FIFO only
needs to cover the latency of its own pointer crossing.

Deskew buffer
-------------

Each member writes every frame byte at address ``{MFAS[3:0], pos[9:0]}``,
so its buffer holds 16 frames. That is 16 x 1,024 = 16,384 bytes, stored
with byte parity in eight 2K x 9 blocks. At the member byte rate the buffer
spans 16,384 / 44.96 MB/s = 364.4 µs. The same 16,384 bytes are kept with
the 64-column frame used in CI, where they hold 64 frames.

Distances are taken on the 18-bit extended position ``{MFAS[7:0],
pos[9:0]}``, which wraps after 262,144 bytes (256 frames, 5.83 ms). Read as
signed numbers they are unambiguous up to 131,072 bytes (2.9 ms) either
way, far beyond any skew that a group accepts. A member a whole multiple of
256 frames away looks aligned on MFAS alone, which is why MFI2 is compared
as well.

Skew limit
~~~~~~~~~~

The requirement is 320 µs of differential delay. At the member byte rate that
is 320 µs x 44.96 MB/s = 14,385.95 bytes, or 14.05 frames. The architecture
rounds it to 14,387 bytes, and we test at that figure, which is 320.02 µs at
the nominal rate and 320 µs with the line card 100 ppm fast.

A group accepts up to 15,360 bytes (15 frames, 341.7 µs) between its
earliest and latest provisioned member. The 973 bytes (21.6 µs) above the
required 14,387 cover wander and the line card's own tolerance.

The limit is set by overflow. The reader advances only when every included
member is at least 67 bytes ahead of it, which is the guard of 64 bytes plus
3 bytes for the three cycles by which its distances lag its position. The
earliest member of a group at the limit therefore writes up to 15,360 + 67
= 15,427 bytes ahead of the reader. A write overwrites the byte 16,384
positions behind it, and that byte must already have been read. The reader
declares an overflow, and drops the group, as soon as a member is 16,128
bytes ahead, 256 bytes short of the real overwrite, so that the distance
pipeline and the two-cycle read can never let a stale byte through.

.. list-table:: Deskew buffer margin
   :header-rows: 1

   * - Item
     - Bytes
   * - Buffer
     - 16,384
   * - Largest accepted skew
     - -15,360
   * - Guard
     - -64
   * - Left beyond the guard
     - 960
   * - Distance pipeline allowance
     - -3
   * - Early overflow detection
     - -256
   * - Margin before an overflow is declared
     - 701 (15.6 µs)

The margin matters when the reader stops. If the clock of the latest member
is lost, that member stops writing and the reader stalls behind it, while
the other members go on writing 44.96 bytes per microsecond. The loss is
flagged after 5.3 µs (see `Loss detection`_), or 239 bytes, and drops the
group well before the earliest member reaches the overflow limit. Even at
the 10 µs limit, 450 bytes would fit.

The skew is compared with 15,360 bytes to the byte, because the
``skew_15360_accept`` and ``skew_15361_reject`` cases sit on either side of
it. A member writes 0.9 bytes per core cycle, so positions that are sampled
even a few cycles apart while the reader is stopped shift the measured skew
by several bytes. The positions compared must therefore be taken in the same
cycle, or while the reader runs, when every distance to the reader stays
constant to within the fill.

Loss detection
--------------

A lost forwarded clock or member must be flagged within 100 µs.

.. list-table:: Detection time
   :header-rows: 1

   * - Fault
     - Rule
     - Worst case
   * - Forwarded clock lost
     - no activity toggle edge for 256 core cycles
     - 5.3 µs
   * - Member data lost or corrupted
     - four consecutive errored FAS, the fault starting just after a good one
     - 4 x 22.78 µs = 91.1 µs
   * - Member multiframe lost
     - two consecutive frames with an unexpected MFAS
     - 3 x 22.78 µs = 68.3 µs

The activity toggle changes every 8 lane cycles (88.9 ns), and the loss
timeout of 256 core cycles (5.12 µs) starts at the last edge seen through
the two synchronizer flops, so a lost clock is flagged within 5.3 µs. The
architecture asks for 10 µs in this case, which keeps a reader stalled
behind the lost member clear of the overflow limit, 15.6 µs away at the
largest skew.

The group drops in the cycle in which its member is marked failed, and the
squelch reaches tx through the group status handshake in well under a
microsecond. The slowest case therefore squelches the client 92 µs after
the fault, 8 µs inside the limit. With the 64-column frame used in CI a
frame lasts 5.71 µs, so the FAS rule takes 22.8 µs there.

Latency
-------

Client output must follow the latest member by at most 20 µs. We measure
from a byte at the pins of the latest provisioned member to the same client
byte at an output lane. The stages are:

.. list-table:: Latency
   :header-rows: 1

   * - Stage
     - Derivation
     - Budget
   * - Lane receiver, aligner and member FIFO
     - deserializer, byte alignment and a Gray-pointer crossing
     - 0.3 µs
   * - Framer and deskew guard
     - 64 bytes / 44.96 MB/s = 1.42 µs, plus the framer and reader pipelines and the deskew write register
     - 1.6 µs
   * - Resequencer and demapper
     - crossbar, sigma-delta marking and compaction pipelines
     - 0.3 µs
   * - Client FIFO at its target fill
     - target set in time
     - 4 µs
   * - Transmitter and markers
     - NCO, lane scheduler, serializer and one marker slot
     - 0.5 µs
   * - Total
     -
     - 6.7 µs

The 13.3 µs left against 20 µs is room for the pipelining that timing
closure adds, at 20 ns per core stage and 10 ns per tx stage. The stages
added so far are listed below. On the path of the client bytes, the deskew
buffer's write register adds 20 ns, which the 0.1 µs of rounding in the
framer row already covers, and the tx registers and the second shifter stage
add 30 ns on the left lanes and 40 ns on the right, which the transmitter row
covers. The others act on
configuration, status or reset release.

.. list-table:: Stages added for timing
   :header-rows: 1

   * - Stage
     - Unit
     - Cycles
     - On the byte path
   * - Write port register
     - ``deskew_buffer``
     - 1 core cycle (20 ns)
     - yes
   * - Column byte count formed in stage B
     - ``gmp_demapper``
     - 0, within the existing stage
     - yes
   * - Lane coverage register before the owner decode
     - ``lane_scheduler``
     - 1 tx cycle after a configuration change
     - no
   * - Shift amount register
     - ``lane_scheduler``
     - 0, chosen a cycle ahead
     - no
   * - Window test register before the rate divider
     - ``client_transmitter``
     - 1 tx cycle per new window
     - no
   * - Reset branch in every unit
     - all
     - 1 cycle at each reset release
     - no
   * - Read request and landing registers
     - ``client_fifo``, ``client_buffer``
     - 0, because the buffered entries count in the 4 µs target fill
     - yes
   * - Column, valid and squelch registers
     - ``lane_scheduler``
     - 1 tx cycle (10 ns)
     - yes
   * - Symbol, load and offset registers
     - ``lane_transmitter``
     - 1 tx cycle (10 ns)
     - yes
   * - Lane bits before the elastic storage
     - ``right_lane_elastic``
     - 1 tx cycle (10 ns), right lanes only
     - yes
   * - Slot request copy in each client
     - ``client_transmitter``
     - 0, asked a cycle earlier
     - no
   * - Status register after the crossing
     - ``client_transmitter``
     - 1 tx cycle per status update
     - no
   * - Fill error register before the NCO increment
     - ``client_transmitter``
     - 1 tx cycle in the fill term
     - no
   * - Lane range inputs
     - ``lane_scheduler``
     - 1 tx cycle after a configuration change
     - no
   * - Status inputs of the read select
     - ``tx_registers``
     - 0, the value read is one cycle older
     - no
   * - Entry load enables from flops
     - ``client_buffer``
     - 0, decided a cycle ahead from the buffer's copy of the request
     - yes
   * - Shifter in two stages
     - ``lane_scheduler``
     - 1 tx cycle (10 ns)
     - yes
   * - Gate enable register
     - ``client_transmitter``
     - 1 tx cycle before a new window starts the divider
     - no

The run that measures latency
is the testbench's latency check (``check_latency``). It reads
``GROUP_LATENCY``, the distance from the latest provisioned member to the
reader, which is the part of the budget that a resize or a member failure
could move.

Client FIFO
-----------

A 16-member client carries 674.3 MB/s, which is 674.3 / 50 = 13.49 bytes per
core cycle. The demapper writes at most one entry per cycle. An entry holds
exactly ``L`` client bytes, ``L`` being the lane count, and since ``L`` is at
least the number of active members, no column completes more than one
entry. An entry therefore needs room for 16 bytes and their 16 flag bits,
144 bits, which is four 512 x 36 blocks side by side. Two blocks (72 bits,
8 bytes a cycle) would carry only 400 MB/s.

The FIFO is 512 entries deep. For a 16-lane client that is 512 x 16 = 8,192
bytes, or 8 KB. In time the depth is 512 x ``L`` / (``m`` x 42.15 MB/s),
which is 12.15 µs when the lane count equals the member count and more when
it exceeds it. The target fill of 4 µs (169 entries for a 16-member client)
leaves 8.1 µs of headroom above it and 4 µs below.

The requirements estimate two blocks per demapper and 146 block RAMs in
all. We keep 146 as the customer's estimate and record that the client FIFO
needs four blocks per demapper, which gives 154 (see `Block RAM`_). The
design uses what its function needs.

Output lanes
------------

A lane sends 400 / 9 = 44.44 M symbols/s. One slot in 2,048 is a marker, so
44.44 x 2,047 / 2,048 = 44.42 M slots/s are left for data. One member
carries 42.15 MB/s, so a lane per member is 94.9% full. A 16-lane client has
16 x 44.42 = 710.8 M data slots/s against 674.3 MB/s, also 94.9%. The margin
of 5.1% is far above the 200 ppm by which the line card and our oscillator
can differ.

Rate NCO
--------

One symbol slot lasts 9 / 400 Mb/s = 22.5 ns, which is 2.25 tx cycles or
1.125 core cycles. For every window of 16 group frames the core sends the
sum of Cn over the window (``Cn_sum``) and the core cycles that the window
took (``cycles``). The client rate is ``Cn_sum`` / (``cycles`` x 20 ns), and
each data column carries ``L`` bytes, so the fraction of slots that must
carry data is

   probability = ``Cn_sum`` x 1.125 / (``cycles`` x ``L``)

For example, a 16-member client with Cn = 15,360 in every frame has
``Cn_sum`` = 245,760 and ``cycles`` = 16 x 22.78 µs x 50 MHz = 18,222. With
16 lanes the NCO must send data in 245,760 x 1.125 / (18,222 x 16) = 94.8%
of the slots. The NCO is not advanced in marker slots, so its increment is
larger by 2,048 / 2,047, which gives 94.9%.

The NCO phase has 24 fractional bits, and the transmitter works out the
increment once per window with a sequential divider, in about 60 tx cycles.
Core and tx run from the same oscillator, so the ratio needs no conversion
between clocks. The cycle count of a window is only known to one cycle in
18,222 (55 ppm), but the windows meet end to end, so the error does not
build up in the FIFO. A fill term adds 2^-10 of a column per slot for every
entry above the target and settles in about 1,000 slots (23 µs). The target
itself is the increment times 178 slots, and 178 x 22.5 ns = 4.005 µs.

Drift without the feed-forward
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the case that made the NCO take its rate from the window. With the
line card 100 ppm fast, a 16-member client arrives 67.4 kB/s faster than an
NCO that assumes the nominal frame period. Starting from the target fill of
2,697 bytes, the remaining 5,495 bytes of the 8 KB FIFO fill in 81.5 ms.
With the line card 100 ppm slow the 2,697 bytes drain in 40 ms. The
``drift_100ppm`` case runs both directions with the feed-forward in place.

Trace capture
-------------

Trace capture writes the raw lane bytes of four members, fill included, to
the SDRAM.

.. list-table:: SDRAM bandwidth and depth
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Capture rate
     - 4 x 45 MB/s
     - 180 MB/s
   * - SDRAM peak
     - 32 bits x 100 MHz
     - 400 MB/s
   * - SDRAM usable (75.1% efficiency, measured)
     - 0.751 x 400 MB/s
     - 300 MB/s
   * - Load
     - 180 / 300
     - 60%
   * - Capacity
     - 256 Mbit = 2^25 bytes
     - 33.5 MB
   * - Capture depth
     - 33.5 MB / 180 MB/s
     - 186 ms

The requirements give the depth as about 180 ms, and they assume 70%
efficiency (280 MB/s). We measured the efficiency in the unit bench, which
drives ``sdram_controller`` and ``sdram_io`` into a timed SDRAM model with
the figures below. Each capture channel offers one 8-word burst every
0.711 µs on average (45 MB/s with the lane 100 ppm fast and our clock
100 ppm slow), writing bank ``c`` in sequence, so its row changes every 64
bursts. The readback stream reads bank after bank as fast as the controller
takes it, in rows that capture is not writing, so it also forces row
changes in the bank that a channel is writing. Refresh runs throughout.
Each run lasts 10 ms after the power-up, and the efficiency is the share of
cycles that carry a data word on the bus. The runs are
``tb_sdram_controller`` with ``RUN_CYCLES`` = 1,000,000 and ``CAPTURE``,
``READBACK`` and ``BATCH_WRITES`` as in the table, typical I/O delays,
seed 1.

.. list-table:: SDRAM efficiency (unit bench, 10 ms each)
   :header-rows: 1

   * - Traffic
     - Cycles with data
     - Capture
     - Readback
     - Worst capture wait
     - Largest capture backlog
   * - capture alone
     - 45.0%
     - 180.0 MB/s
     -
     - 13 cycles
     - 1 burst
   * - capture and readback, writes first
     - 75.1%
     - 180.0 MB/s
     - 152.7 MB/s
     - 48 cycles (0.48 µs)
     - 1 burst
   * - capture and readback, writes held until two wait or one has waited 40 cycles
     - 75.2%
     - 180.0 MB/s
     - 153.0 MB/s
     - 90 cycles
     - 2 bursts
   * - readback alone
     - 97.9%
     -
     - 391.4 MB/s
     -
     -

The load is sustained in every run: the controller took all 56,260 capture
bursts offered in 10 ms, and no channel ever had more than two bursts
waiting. The 75.1% with writes first is the figure we use. Most of the
missing quarter is bus turnaround. Each capture burst lands between two
reads, and a write must wait 12 cycles after a read instead of 8 (see `SDRAM
I/O timing`_), so the 5,626 capture bursts per millisecond cost about 22% of
the cycles. Refresh costs about 1.5%, and row changes take the last
percent or so, since most of them are hidden behind the burst on the bus. Holding writes back to pair them gains nothing measurable
and doubles the wait, so trace capture offers its writes first.

Alongside a full capture the controller can therefore give a burst read
about 150 MB/s, far more than the bridge's 60 MB/s, and the capture never
waits more than 0.5 µs for a burst, which is less than one burst of a
channel (0.71 µs).

SDRAM device figures
~~~~~~~~~~~~~~~~~~~~

The memory is a generic 256 Mbit SDR SDRAM organised as 8M x 32 (4 banks,
4,096 rows, 512 columns) and run at 100 MHz, so one cycle is 10 ns. No
particular part is chosen yet, so every figure below is an assumed one,
picked at the slow end of what such parts give at 100 MHz. A time is
rounded up to whole cycles. The controller and the testbench's SDRAM model
both take the cycle counts as parameters under the names in the first
column, and a part chosen later must meet or beat every line.

.. list-table:: SDRAM device figures (all assumed)
   :header-rows: 1

   * - Parameter
     - Figure
     - Time
     - Cycles at 100 MHz
   * - ``CAS_LATENCY``
     - CAS latency
     -
     - 3
   * - ``T_RCD``
     - activate to read or write (tRCD)
     - 20 ns
     - 2
   * - ``T_RP``
     - precharge to activate or refresh (tRP)
     - 20 ns
     - 2
   * - ``T_RAS``
     - activate to precharge, minimum (tRAS)
     - 42 ns
     - 5
   * - ``T_RC``
     - activate to activate in one bank, or refresh to refresh (tRC)
     - 63 ns
     - 7
   * - ``T_RFC``
     - refresh to any command (tRFC)
     - 70 ns
     - 7
   * - ``T_WR``
     - last write data to precharge (tWR)
     - 20 ns
     - 2
   * - ``T_MRD``
     - mode register set to any command (tMRD)
     -
     - 2
   * - ``T_RRD``
     - activate to activate in another bank (tRRD)
     - 14 ns
     - 2
   * - ``REFRESH_INTERVAL``
     - average refresh interval, 8,192 refreshes per 64 ms (7.8125 µs)
     - 7.80 µs
     - 780
   * - ``POWER_UP_WAIT``
     - stable clock and CKE before the first command
     - 200 µs
     - 20,000
   * - ``BURST_LENGTH``
     - burst length, sequential
     -
     - 8
   * - ``T_AC``
     - clock to read data valid (tAC, CAS latency 3)
     - 6.0 ns
     -
   * - ``T_OH``
     - read data hold after the clock (tOH)
     - 2.5 ns
     -
   * - ``T_IS``
     - input setup to the clock (tIS, for address, command, data and mask)
     - 2.0 ns
     -
   * - ``T_IH``
     - input hold after the clock (tIH)
     - 1.0 ns
     -
   * - ``T_HZ``
     - clock to data bus released after a read (tHZ)
     - 6.0 ns
     -

The refresh interval is taken as 780 cycles rather than 781 so that the
oscillator can be 100 ppm slow and the average still stays inside 7.8125
µs. The refresh counter runs freely, so a refresh that waits for a burst
in flight does not lengthen the average. CAS latency 2 would also work at
100 MHz on most parts, but 3 is the setting that every speed grade
accepts. Simulation may give a shorter ``POWER_UP_WAIT`` to the controller
and the model alike, as long as both get the same value.

SDRAM I/O timing
~~~~~~~~~~~~~~~~

Every SDRAM pin has its register in the I/O cell, clocked by
``sdram_clock``, and the SDRAM gets ``sdram_clock`` inverted from an
ODDRX1F. The SDRAM therefore samples our commands and write data in the
middle of their 10 ns cycle, and its read data comes back centred on our
own rising edge. We measure every time from the rising edge of
``sdram_clock`` at the I/O cells that launches a command.

The I/O cell and buffer delays are those that nextpnr times against, from
the *Project Trellis ECP5 database*, section Timing, speed grade 7, cell
types IOLOGIC and PIO (LVCMOS33). They should be checked against the
device data sheet's external switching figures before the board is laid
out. The board figures are assumed.

.. list-table:: I/O delays
   :header-rows: 1

   * - Figure
     - Source
     - Minimum
     - Maximum
   * - output register to I/O buffer (OREG)
     - Trellis, speed grade 7
     - 1.109 ns
     - 1.109 ns
   * - tristate register to I/O buffer (TSREG)
     - Trellis, speed grade 7
     - 0.898 ns
     - 0.898 ns
   * - ODDRX1F to I/O buffer
     - Trellis, speed grade 7
     - 0.861 ns
     - 0.865 ns
   * - LVCMOS33 output buffer to pad
     - Trellis, speed grade 7
     - 1.903 ns
     - 2.433 ns
   * - LVCMOS33 output enable to pad
     - Trellis, speed grade 7
     - 2.158 ns
     - 2.783 ns
   * - LVCMOS33 pad to input register
     - Trellis, speed grade 7
     - 0.956 ns
     - 1.055 ns
   * - input register setup and hold (IREG)
     - Trellis, speed grade 7
     - 0.378 ns setup
     - 0.285 ns hold
   * - board trace, any SDRAM signal
     - assumed
     - 0.5 ns
     - 1.0 ns
   * - clock skew between the I/O cells of banks 0, 1 and 4
     - assumed
     - -0.3 ns
     - 0.3 ns

Each margin below takes the worst combination of minimum and maximum
figures, even though all pins of one device track each other.

.. list-table:: SDRAM I/O budget at 100 MHz, CAS latency 3
   :header-rows: 1

   * - Check
     - Derivation
     - Available
     - Required
     - Margin
   * - SDRAM clock edge
     - 5 + (0.861 to 0.865) + (1.903 to 2.433) + (0.5 to 1.0)
     - 8.26 to 9.30 ns
     -
     -
   * - command, address, mask or data at the SDRAM
     - (1.109) + (1.903 to 2.433) + (0.5 to 1.0)
     - 3.51 to 4.54 ns
     -
     -
   * - setup at the SDRAM
     - 8.26 - 4.54 - 0.3
     - 3.42 ns
     - ``T_IS`` 2.0 ns
     - 1.42 ns
   * - hold at the SDRAM
     - 10 + 3.51 - 9.30 - 0.3
     - 3.91 ns
     - ``T_IH`` 1.0 ns
     - 2.91 ns
   * - read word valid at the input register
     - from 9.30 + 20 + ``T_AC`` + 2.06 to 8.26 + 30 + ``T_OH`` + 1.46
     - 37.36 to 42.22 ns
     -
     -
   * - read setup, captured at 40 ns
     - 40 - 0.3 - 37.36
     - 2.34 ns
     - 0.378 ns
     - 1.96 ns
   * - read hold, captured at 40 ns
     - 42.22 - 40 - 0.3
     - 1.92 ns
     - 0.285 ns
     - 1.64 ns
   * - bus released by the SDRAM after a read
     - 9.30 + 100 + ``T_HZ``
     - 115.30 ns
     -
     -
   * - our write data driven, 12 cycles after the read
     - 120 + 0.898 + 2.158 + 0.5 - 0.3
     - 123.26 ns
     - after 115.30 ns
     - 7.96 ns

The read word is captured by the rising edge 4 cycles (``CAS_LATENCY`` + 1)
after the command left its register, 0.2 ns after the middle of the window.
The 90 degree ``sdram_capture_clock`` of ``clock_plan`` is therefore not
used. It would capture at 42.5 ns, 0.58 ns after the window has closed, and
it could not clock the input registers anyway, because the three registers
of a data pin share one I/O cell and that cell has a single clock.

The turnaround sets the controller's ``READ_TO_WRITE`` to ``CAS_LATENCY`` +
8 + 1 = 12 cycles from a read command to the next write command. With 11
cycles we would start driving at 113.26 ns, 2 ns before the SDRAM lets go.
A read may follow a write directly, because we release the bus 4.68 ns
after the last write word at the latest, while the SDRAM drives no earlier
than two cycles after the read command.

The unit bench (``tb_sdram_controller``) puts these delays between the pins
and its SDRAM model, with the model's read window narrowed by the input
register's setup and hold, and checks ``T_IS``, ``T_IH`` and bus contention
at three corners: typical, late read (clock and input path slow, outputs
fast) and early read (the reverse). All three pass. With ``READ_TO_WRITE``
one cycle shorter the late-read corner fails on contention, which shows
that the check can fail.

Resources
---------

Block RAM
~~~~~~~~~

The device has 208 DP16KD blocks of 18 Kbit.

.. list-table:: Block RAM
   :header-rows: 1

   * - Unit
     - Count
     - Blocks each
     - Blocks
     - Requirements' estimate
   * - Deskew buffer (16,384 x 9 bits)
     - 16
     - 8
     - 128
     - 128
   * - Client FIFO (512 x 144 bits)
     - 4
     - 4
     - 16
     - 8
   * - Trace capture: two capture FIFOs (512 x 36 bits), burst buffer, burst read FIFO
     - 1
     - 4
     - 4
     - 6
   * - Core counter bank (512 x 36 bits)
     - 1
     - 1
     - 1
     - 4 (host bridge, registers and counters)
   * - Total
     -
     -
     - 149 (72%)
     - 146

The member FIFOs, the right-side elastic FIFO and the register crossings
are held in flip-flops and use no block RAM. The core's 116 event counters
take one block (see *Microarchitecture*, section Registers and counters),
while the bridge and the lane and transmit registers keep theirs in
flip-flops. The RTL as it stands instantiates 149 blocks (128 deskew, 16
client FIFO, 1 counter bank, 4 trace capture). The synthesis report gives
the final count, because yosys may also put a small array such as the
demapper's delay line into block RAM.

Multipliers and LUTs
~~~~~~~~~~~~~~~~~~~~

The requirements estimate two multipliers per demapper, eight of the
device's 156 18 x 18 multipliers, and 49,700 LUTs of its 83,640 (59%). These
are estimates, so the design uses what its function needs and we record the
difference. The design needs fewer multipliers than estimated. The rate NCO
divides with shifts and subtractions once per window, and the only product in
the demapper path, the group frame size ``m`` x 960, has a constant factor.
Synthesis maps four products onto MULT18X18D.

The design needs more LUTs than estimated. The table gives each unit's LUTs
from a synthesis that keeps the hierarchy (``synth_ecp5 -nowidelut
-noflatten`` at commit 97cf5a8, counting a CCU2C carry cell as two LUTs).
The flattened synthesis that is placed packs into 62,186 TRELLIS_COMB cells,
74% of the device (runs/full-size-pnr.md). The member path, group path and
core glue rows come from the same synthesis at commit f0bd913, after the
overhead decoding moved into the members, and count each unit's submodules.
The run at 97cf5a8 left the CRC step out of the resequencer, which by the
same count took 3,240 LUTs and with its reader 5,061 per group.

.. list-table:: LUTs per unit against the estimate
   :header-rows: 1

   * - Unit
     - Count
     - LUTs each
     - Estimate each
   * - Lane receiver and word aligner
     - 16
     - 94
     - 250
   * - Member framer, overhead decoder and member FIFO
     - 16
     - 495
     - 700
   * - Deskew buffer controller with parity
     - 16
     - 195
     - 600
   * - Group reader, resequencer with resize control, and a quarter of the crossbar
     - 4
     - 4,263
     - 1,800
   * - GMP demapper, client FIFO and rate NCO
     - 4
     - 3,761
     - 2,200
   * - Client lane transmitter, with the shared lane scheduler spread over 16
     - 16
     - 168
     - 150
   * - Host bridge, registers and counters
     - 1
     - 3,920
     - 3,000
   * - Group read address multiplexers and status (core glue)
     - 1
     - 2,126
     - none
   * - Trace capture and SDRAM controller (commit 8c50856)
     - 1
     - 4,077
     - 3,500

Each member now decodes its own VCOH and JC bytes once (110 LUTs), and one
crossbar serves the four groups. The crossbar still has a 16 x 16 byte plane
for each group (5,696 LUTs), the same logic as the four crossbars before, so
the group path lost about 1,400 LUTs and 3,300 flip-flops and the core glue
about 500 LUTs, while each member's byte now leaves one register instead of
four. The group path is still 2.4 times its estimate. One crossbar of 16
slots with a rotation per group would save about 2,200 LUTs more, but a
group's slots would then move whenever another group's members change, and
it was not tried.

The register row comes from the same kind of synthesis at commit 293b893,
after the core counters moved into one block RAM (runs/ooc-registers.md). At
97cf5a8 it was 6,954 LUTs, with about 200 registers behind one read
multiplexer fed by 32-bit counters from every member. The move also took
2,596 LUTs out of the framers, deskew buffers and demappers, which their
rows, still from 97cf5a8, do not show. The row is 920 LUTs above the
estimate, and 1,254 of its LUTs are the bridge and the lane and transmit
register blocks.

Trace capture comes to 3,165 LUTs and 1,926 flip-flops: the two lane-side
packers take 372 LUTs each, the two capture FIFOs 205 each, the burst
writer 1,094, the registers and trigger logic 521, and the burst read
engine with its FIFO 368. The SDRAM controller adds 912 LUTs, so the unit
is 16% over its estimate. Most of the writer's LUTs are its per-channel
positions and counters (four 21-bit entry positions, 18-bit write
positions, trigger positions and 24-bit post-trigger counts), which a
smaller ``TRACE_ROW_BITS`` would shrink but the full-size ring needs.

The later change adds a parity error counter and a peak differential delay
register to each deskew buffer controller within a tenth of its 600 LUTs.
The limit is therefore 60 LUTs per controller and 960 LUTs in all.

Pins
----

The counts below come from the port table of *Receiver interface* and the bank sizes of the CABGA554 package in the device
database, and they agree with the bank totals of *Pin and bank plan*, which gives every package pin. An LVDS pair counts as two pins.

.. list-table:: Pins per bank
   :header-rows: 1

   * - Bank
     - VCCIO
     - Used
     - In bank
     - Contents
   * - 0 (top)
     - 3.3 V
     - 32
     - 32
     - oscillator, USB FIFO bridge (clock, 8 data, 6 control), SDRAM command, bank and address bits 9:0
   * - 1 (top)
     - 3.3 V
     - 38
     - 40
     - SDRAM clock, CKE, 32 data and 4 masks
   * - 4 (bottom)
     - 3.3 V
     - 7
     - 14
     - SDRAM address bits 11:10, reset and 4 status LEDs
   * - 7 (left)
     - 2.5 V
     - 20
     - 32
     - 8 member C/D pairs, forwarded clock and reverse overhead on 2 of the 8 A/B pairs
   * - 6 (left)
     - 2.5 V
     - 18
     - 48
     - 8 output lanes and their clock on 9 of the 12 A/B pairs
   * - 2 (right)
     - 2.5 V
     - 20
     - 32
     - as bank 7
   * - 3 (right)
     - 2.5 V
     - 18
     - 48
     - as bank 6
   * - 8 (configuration)
     - 
     - 0
     - 13
     -
   * - Total
     -
     - 153
     - 259
     -

The requirements give about 155 pins of 259, and we count 153. Bank 0 is
exactly full, so any further 3.3 V signal goes to bank 4 or to one of the
two spare pins of bank 1.
