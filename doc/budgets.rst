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
flagged after 1.5 µs (see `Loss detection`_), or 68 bytes, and the member is
excluded or the group drops well before the earliest member reaches the
overflow limit. Even at the 10 µs limit, 450 bytes would fit.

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
     - no activity toggle edge for 64 core cycles
     - 1.5 µs
   * - Member data lost or corrupted
     - four consecutive errored FAS, the fault starting just after a good one
     - 4 x 22.78 µs = 91.1 µs
   * - Member multiframe lost
     - two consecutive frames with an unexpected MFAS
     - 3 x 22.78 µs = 68.3 µs

The activity toggle changes every 8 lane cycles (88.9 ns), and the loss
timeout of 64 core cycles (1.28 µs) starts at the last edge seen through
the two synchronizer flops, so a lost clock is flagged within 1.5 µs. The
architecture asks for 10 µs in this case, and the group reader needs it well
inside the client FIFO's 4 µs (microarchitecture, Group reader).

The group drops in the cycle in which its member is marked failed, and the
squelch reaches tx through the group status handshake in well under a
microsecond. The slowest case therefore squelches the client 92 µs after
the fault, 8 µs inside the limit. With the 64-column frame used in CI a
frame lasts 5.71 µs, so the FAS rule takes 22.8 µs there.

Latency
-------

Client output must follow the latest member by at most 20 µs. We measure
from a byte at the pins of the latest included member (provisioned and not
held out, idle or active) to the same client byte at an output lane. The
stages are:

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
   * - Client FIFO entry
     - the first byte of an entry waits for the other ``L - 1``, at most 1 µs, after which the demapper writes a short entry
     - 1 µs
   * - Client FIFO at its target fill
     - target set in time, for a paced client
     - 4 µs
   * - Transmitter and markers
     - NCO, lane scheduler, serializer and one marker slot
     - 0.5 µs
   * - Total
     -
     - 7.7 µs

A client sent direct (*Receiver interface*, section Client output lanes) has
no target fill, so its bytes wait only for the entry and a free slot, 3.7 µs
in all. A paced client has a target of at least 6 entries, so it carries at
least 6 / (178 x 22.5 ns) = 1.5 columns per µs and its entries fill in
0.67 µs or less. A client that is slow against its lane count would
otherwise wait for whole entries (one byte per 256-column frame on 2 lanes
waits 22.8 µs for its second byte), and a target fill of less than one entry
would let its FIFO run dry between the frames' bytes. Both are why slow
clients are sent direct with short entries.

The 12.3 µs left against 20 µs is room for the pipelining that timing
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
   * - Second pointer register after each synchronizer, for the reset margin
     - ``async_fifo``
     - 1 cycle of the reading side: 20 ns on the member FIFOs, 10 ns on the right lanes, and none on the client FIFO, whose target fill covers it
     - yes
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
``GROUP_LATENCY``, the distance from the latest included member to the
reader, which is the part of the budget that a resize or a member failure
could move. After the latest member is held out, the reader keeps up to 547
bytes (12.2 µs) behind the latest remaining member once it has closed up, so
the total stays at most 12.2 + 5.3 + 1 µs of extra FIFO fill + 0.67 µs of
entry fill = 19.2 µs for a paced client, and less for a direct one. The
return itself, up to 8.2 ms long, is the known exception described in
*Receiver interface* (Failed members).

Client FIFO
-----------

A 16-member client carries 674.3 MB/s, which is 674.3 / 50 = 13.49 bytes per
core cycle. The demapper writes at most one entry per cycle. An entry holds
``L`` client bytes, ``L`` being the lane count, or fewer when the demapper
closes it 1 µs after its first byte. Since ``L`` is at least the number of
active members, no column completes more than one entry. An entry therefore needs room for 16 bytes and their 16 flag bits,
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
each data column of a paced client carries ``L`` bytes, so the fraction of
slots that must carry data is

   probability = ``Cn_sum`` x 1.125 / (``cycles`` x ``L``)

For example, a 16-member client with Cn = 15,360 in every frame has
``Cn_sum`` = 245,760 and ``cycles`` = 16 x 22.78 µs x 50 MHz = 18,222. With
16 lanes the NCO must send data in 245,760 x 1.125 / (18,222 x 16) = 94.8%
of the slots. The NCO is not advanced in marker slots, so the window rate is
scaled by 2,048 / 2,047, which gives 94.9%.

This probability is the window rate. The NCO phase has 24 fractional bits,
and the transmitter works out the window rate once per window with a
sequential divider, in about 60 tx cycles.
Core and tx run from the same oscillator, so the ratio needs no conversion
between clocks. The cycle count of a window is only known to one cycle in
18,222 (55 ppm), but the windows meet end to end, so the error does not
build up in the FIFO. A fill term adds 2^-10 of a column per slot for every
entry above the target and settles in about 1,000 slots (23 µs). The NCO
increment is the window rate plus the fill term, and ``TX_RATE`` reads it.
The target is the window rate times 178 slots, and 178 x 22.5 ns =
4.005 µs. A client is paced by the NCO only while its target is at least 8
entries, entering at 8 and leaving below 6, and is sent direct otherwise.

A live period has no whole window at its start. The core then sends 16
times the first frame's Cn over the nominal window, and after 1, 2, 4 and 8
frames the sums so far scaled up to 16 frames, and whole windows from the
16th frame on. A rate of a byte or so per frame, where one frame's Cn can be
0 or twice the mean, is therefore corrected within two frames.

Drift without the feed-forward
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the case that made the NCO take its rate from the window. With the
line card 100 ppm fast, a 16-member client arrives 67.4 kB/s faster than an
NCO that assumes the nominal frame period. Starting from the target fill of
2,697 bytes, the remaining 5,495 bytes of the 8 KB FIFO fill in 81.5 ms.
With the line card 100 ppm slow the 2,697 bytes drain in 40 ms. The
``drift_100ppm`` case runs both directions with the feed-forward in place,
and the full-length runs ``drift_slow_16member`` and ``drift_fast_16member``
run each direction for 50 ms at full rate. There the mean fill moved by at
most one entry (``make sim-long`` at commit 1ebc08d).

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
   * - SDRAM usable (83.2% efficiency, measured)
     - 0.832 x 400 MB/s
     - 333 MB/s
   * - Load
     - 180 / 333
     - 54%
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
cycles that carry a data word on the bus. The bench counts a word at the
controller's ports and again at the SDRAM model's pins, and the two counts
must agree. The runs are ``tb_sdram_controller`` at commit 6d2ab4c with
``RUN_CYCLES`` = 1,000,000 and ``CAPTURE``, ``READBACK`` and
``BATCH_WRITES`` as in the table, typical I/O delays, seed 1. The writes
first run, for example, is:

.. code-block:: text

   iverilog -g2005 -o writes_first.vvp -stb_sdram_controller \
       -Ptb_sdram_controller.RUN_CYCLES=1000000 -Ptb_sdram_controller.CAPTURE=1 \
       -Ptb_sdram_controller.READBACK=1 -Ptb_sdram_controller.BATCH_WRITES=0 \
       -Ptb_sdram_controller.SEED=1 tb/unit/tb_sdram_controller.v \
       rtl/trace/sdram_controller.v rtl/trace/sdram_timer.v rtl/shell/sdram_io.v sim/ecp5/*.v
   vvp -n writes_first.vvp

.. list-table:: SDRAM efficiency (unit bench at commit 6d2ab4c, 10 ms each)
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
     - 83.2%
     - 180.0 MB/s
     - 152.8 MB/s
     - 49 cycles (0.49 µs)
     - 1 burst
   * - capture and readback, writes held until two wait or one has waited 40 cycles
     - 83.2%
     - 180.0 MB/s
     - 152.8 MB/s
     - 91 cycles
     - 2 bursts
   * - readback alone
     - 97.9%
     -
     - 391.4 MB/s
     -
     -

The load is sustained in every run: the controller took all 56,260 capture
bursts offered in 10 ms, and no channel ever had more than two bursts
waiting. The 83.2% with writes first is the figure we use.

An earlier version of the bench gave 75.1% (commit 03816a5), because it
counted a cycle once when a write word left the controller and a read word
arrived at it in that cycle. The two words are on the bus in different
cycles. A copy of the current bench with the old count fails its own check,
with 73,782 words counted at the ports against 81,842 at the pins in a run
of 100,000 cycles.

Most of the missing 16.8% is bus turnaround. The SDRAM model splits the idle
bus cycles by the words on either side of each gap:

.. list-table:: Idle bus cycles with writes first (commit 6d2ab4c, 1,000,000 cycles)
   :header-rows: 1

   * - Gap
     - Cycles
     - Share of the run
   * - between a read word and a write word, either way round
     - 161,065
     - 16.1%
   * - between two words going the same way
     - 6,857
     - 0.7%

That is 2.9 idle cycles per capture burst. A write must wait 12 cycles after
a read instead of 8 (see `SDRAM I/O timing`_), and the next read's data
comes a CAS latency after its command. Refresh and row changes cost 2.1% in
the readback alone run. With capture the gaps between words going the same
way take only 0.7%, because a gap that ends in a turnaround counts as
turnaround. Holding writes back to pair them gains nothing measurable
and doubles the wait, so trace capture offers its writes first.

Alongside a full capture the controller can therefore give a burst read
about 150 MB/s, far more than the bridge's 60 MB/s, and the capture never
waits more than 0.5 µs for a burst, which is less than one burst of a
channel (0.71 µs).

Ring depth
~~~~~~~~~~

Each channel writes its own bank, and the full-size design gives it the
whole bank as its ring (``TRACE_ROW_BITS`` = 12):

.. list-table:: Trace ring of one channel
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Ring size
     - 4,096 rows x 512 columns = 2^(9 + 12) words
     - 2,097,152 words
   * - Ring in bytes
     - 4 x 2,097,152
     - 8,388,608 bytes (8 MB)
   * - Depth at the lane byte rate
     - 8,388,608 / 45.00 MB/s
     - 186.4 ms
   * - Depth with the lane 100 ppm fast
     - 186.4 ms x (1 - 10^-4)
     - 186.4 ms
   * - Write position
     - 18-bit burst count and 3 zero bits
     - 21 bits
   * - Word address of position ``p`` of channel ``c``
     - ``c`` x 2^21 + ``p``, bank ``c``, row ``p`` / 512, column ``p`` mod 512
     - 23 bits

The four rings together fill the 256 Mbit exactly, and the depth of 186 ms
meets the requirements' 180 ms. After word 2,097,151 (row 4,095, column 511)
a channel goes on at word 0 of its own bank, and its wrapped bit is set. The
full-length run ``trace_wrap_full`` shows this on the full-size build, with
the positions preset 2,048 words before the end (see *Verification*, section
Full-length runs), at commit 1ebc08d.

``trace_ring_full`` fills the rings from position 0 at full rate. The first
1 µs sample with the wrapped bit set came 186.398 ms after the arm's write on
the left side, 100 ppm fast, and 186.436 ms after it on the right side, 100
ppm slow. The ring's bytes take 186.395 and 186.432 ms at those rates, and
the rest is the arm's 2.75 µs through the bridge, the capture path and the
sample. The measured depth therefore agrees with the 186.4 ms above, and
exceeds the requirements' 180 ms. The run is the scenario alone on the
full-size build at commit 171eac5 (``runs/full-length.md``).

The full-length run ``trace_readback_full`` measures the controller in the
whole design: four channels at 180.0 MB/s and three burst reads at 49.5
MB/s, the bridge's rate, for 3.7 ms. 57.4% of the cycles carry a data word,
and the controller has work in 72.6% of them, so 79.0% of its busy cycles
carry data, above the 70% that the requirements assume. A busy cycle counts
from the controller's decision, delayed to the pins, to the last data word.
At this load a burst often starts from an idle bus, so its activate and CAS
latency are not hidden behind another burst's data, which is why the figure
lies below the saturated 83.2% of the unit bench, and the saturated figure
stays the one for the bandwidth. The capture kept every
word with no overrun. The run is ``make sim-long`` at commit 1ebc08d
(``runs/full-length.md``).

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

Other I/O timing
~~~~~~~~~~~~~~~~

Every timed pin outside the SDRAM has its first or last flop in the I/O
cell as well, so its timing does not depend on placement and can be
budgeted by hand. The I/O cell and buffer figures below are the ones that
nextpnr times against, from the *Project Trellis ECP5 database*, section
Timing, speed grade 7, cell types IOLOGIC and PIO. That database has no
figure for the primary clock network, the edge clocks, ECLKSYNCB or
CLKDIVF, and nextpnr reports no clock insertion delay, so each budget below
states the insertion delay that it can tolerate, or for an input behind a
DELAYG the difference between the delay and the insertion. Every figure of
the line card, the USB bridge device and the board is assumed.

.. list-table:: I/O cell delays for the LVDS and bridge pins
   :header-rows: 1

   * - Figure
     - Source
     - Minimum
     - Maximum
   * - LVDS pad to input
     - Trellis, speed grade 7
     - 0.465 ns
     - 0.467 ns
   * - LVDS output to pad
     - Trellis, speed grade 7
     - 1.011 ns
     - 1.013 ns
   * - IDDRX2F data setup and hold to ECLK
     - Trellis, speed grade 7
     - 0.365 ns setup
     - 0.055 ns hold
   * - ODDRX2F ECLK to output
     - Trellis, speed grade 7
     - 1.131 ns
     - 1.141 ns
   * - ODDRX2F data setup to SCLK
     - Trellis, speed grade 7
     - 0.103 ns
     -

The LVCMOS33, OREG, TSREG and IREG figures are those of `SDRAM I/O timing`_.

Member inputs
^^^^^^^^^^^^^

Each side's eight members and its 180 MHz forwarded clock arrive on LVDS.
The clock goes through ECLKSYNCB onto the bank's edge clock. Each member
goes through a DELAYG in ECLK_CENTERED mode into its IDDRX2F, both in the
pin's own I/O cell, and the IDDRX2F samples on both edges and hands four
bits per 90 MHz ``lane_clock`` cycle to the lane receiver. The clock is
centre-aligned, so a bit is 2.778 ns wide and the edge sits 1.389 ns from
either end of it.

Both buffers are LVDS, so without the delay the clock would reach the
IDDRX2F later than the data by the edge clock insertion ``E``, and the
sampling point would move towards the end of the bit. ECLK_CENTERED is the
mode that *ECP5 and ECP5-5G High-Speed I/O Interface* (Lattice technical
note, in its description of the input delay) gives for centred data into
an IDDRX2F on an edge clock: the data delay ``D`` is set to match the edge
clock insertion, so that the edge stays in the middle of the bit at the
register. nextpnr-ecp5 turns the mode into a fixed setting of 11 delay taps
in the cell, which we read back from the packed and routed netlists. The
Trellis database gives neither the delay of a tap nor ``E``, so we cannot
compute ``D`` or ``E`` here, and that they match is assumed from the
vendor's description. The budget therefore carries the difference
``E - D`` as its only unknown.

.. list-table:: Member input budget at 360 Mb/s, per bit
   :header-rows: 1

   * - Item
     - Source
     - Setup side
     - Hold side
   * - half a bit
     -
     - 1.389 ns
     - 1.389 ns
   * - line card clock-to-data skew at its connector
     - assumed
     - -0.200 ns
     - -0.200 ns
   * - connector and board, member pair against clock pair
     - assumed
     - -0.100 ns
     - -0.100 ns
   * - data jitter, 0.10 ns peak to peak
     - assumed
     - -0.050 ns
     - -0.050 ns
   * - forwarded clock duty cycle, 48/52
     - assumed
     - -0.111 ns
     - -0.111 ns
   * - LVDS input buffers, data against clock
     - Trellis
     - -0.002 ns
     - -0.002 ns
   * - IDDRX2F setup, hold
     - Trellis
     - -0.365 ns
     - -0.055 ns
   * - edge clock insertion ``E`` less the ECLK_CENTERED delay ``D``
     - neither in the database, taken as 0 (assumed)
     - +(E - D)
     - -(E - D)
   * - Margin
     -
     - 0.561 ns + (E - D)
     - 0.871 ns - (E - D)

With the delay matching the insertion, the budget closes with 0.56 ns of
setup and 0.87 ns of hold margin. It still closes if the delay falls short
of the insertion by up to 0.87 ns or exceeds it by up to 0.56 ns, so the
match must hold to within that window rather than exactly. Without the
delay the same budget closed only for ``E`` of at most 0.87 ns. The
figures to confirm against the device data sheet before the line card is
laid out are the centred receive interface's setup and hold at the pins
with this delay mode (its External Switching Characteristics), which would
replace the IDDRX2F and ``E - D`` rows.

The word aligner in each lane receiver has no part in this budget. It finds
the byte boundary among the bits that the IDDRX2F delivers, which covers the
unknown word phase of the IDDRX2F and CLKDIVF and the line card's byte
phase, and it hunts again after a slip. It cannot move the sampling point
within a bit, so the bit timing must close as above. The handover from ECLK
to ``lane_clock`` inside the IDDRX2F is fixed by the CLKDIVF on the same edge
clock, and nextpnr does not time it.

Client output lanes
^^^^^^^^^^^^^^^^^^^

Each side's eight lanes and its 200 MHz forwarded clock leave from ODDRX2F
cells of one bank on one edge clock, and the clock cell sends 1010, so its
edges fall on the bit boundaries. A bit is 2.5 ns wide and the receiver
samples 1.25 ns after each clock edge. What we deliver is the skew between a
lane's bit boundary and the clock edge at the connector:

.. list-table:: Lane-to-clock skew at the connector, 400 Mb/s
   :header-rows: 1

   * - Item
     - Source
     - Skew
   * - ODDRX2F ECLK to output, spread between two cells
     - Trellis
     - 0.010 ns
   * - LVDS output buffer, spread
     - Trellis
     - 0.002 ns
   * - edge clock skew between two cells of one bank
     - assumed
     - 0.100 ns
   * - board, lane pair against clock pair
     - assumed
     - 0.050 ns
   * - Total, either sign
     -
     - 0.162 ns

A lane's bits therefore change within 0.16 ns of the forwarded clock's
edges, which leaves the receiver 1.09 ns on either side of its sampling
point for its own setup, hold and cable. Jitter of the transmit PLL is
common to the lanes and their clock and drops out. The register in front of
each ODDRX2F (``held_bits``) meets the cell's SCLK setup as an ordinary path
of ``tx_clock`` or ``tx_right_clock`` in nextpnr.

On the left bank the ODDRX2F's SCLK is the CLKDIVF output of its own edge
clock, so the handover from SCLK to ECLK inside the cell is fixed by the
device. On the right bank SCLK is the right PLL's 100 MHz output on the
primary clock network and ECLK is that PLL's 200 MHz output through
ECLKSYNCB. Their phase at the cells differs by the difference of the two
insertion delays, which neither the database nor nextpnr gives, so the
right bank's handover is argued, not timed, and stays a known issue.

USB FIFO bridge
^^^^^^^^^^^^^^^

The bridge device drives ``usb_clk`` at 60 MHz (16.667 ns), and we clock
every bridge register from it through the primary clock network. No device
is chosen yet, so its figures are assumed, taken at the slow end of what
60 MHz synchronous FIFO bridges give: clock to output 1.0 to 7.15 ns, and
8.0 ns setup and 0 ns hold for ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``
and ``usb_data``. Every board trace is assumed to take 0.5 to 1.0 ns. We
measure from the bridge's clock edge at its pin. Our clock reaches the I/O
cells 1.456 + G to 2.055 + G ns later (board trace, LVCMOS33 input buffer
and the primary clock insertion ``G``, which the database does not give).

The strobes and the data are driven from OREG and TSREG cells. Each data
pin and ``usb_rxf_n`` go through a DELAYG in SCLK_ZEROHOLD mode into an
IREG, both in the pin's own I/O cell. ``usb_txe_n`` is the exception. It
goes through the same delay in its I/O cell but then straight into the
fabric, where it decides the next strobe and data values in the same cycle.
There it is only the select of ten LUT4 cells, one for each data bit,
``usb_wr_n`` and the data release, and each cell picks between two values
that ``usb_bridge`` has prepared from registers, one for a refused byte and
one for a taken byte. The cells load the I/O registers and three flops of
the bridge, 20 register inputs in all, so ``F`` below is one LUT and its
routing. The rest of the bridge follows the outcome a cycle later. Because
nextpnr does not time the flag, its placer would pull the ten cells towards
the rest of the bridge, so ``flow/bridge_region.py`` keeps them within four
rows of the bridge pins before placement.

The two flags differ because of what the bridge must decide before it knows
the outcome of an edge. With ``usb_rxf_n`` registered, we learn a cycle
after an edge whether a byte moved on it, while ``usb_rd_n`` for the next
edge is already in its OREG. That only risks one byte too many, and only at
the end of a request, so ``usb_bridge`` holds ``usb_rd_n`` low only while
the bytes read so far, plus one for an edge still open, leave room for
another byte of the 8. A request still moves at one byte per cycle. For
example, with the flag low throughout, ``usb_rd_n`` is low for exactly the
eight cycles of the request, and after a stall the open edge's byte is
counted once its flag is seen. A late ``usb_txe_n`` cannot be made safe in
the same way. After an edge whose outcome is unknown, the byte offered on
the next edge must be the same one if the bridge was full and the next one
if it was not, so offering either can repeat or skip a byte, and the only
safe choice is to write every other cycle, which halves the burst reads.

nextpnr does not time the ``usb_txe_n`` paths. It treats the output of the
pin's I/O logic cell, which carries the delayed flag into the fabric, as a
register output, and since that cell has no clock, no path starts there.
``make full`` therefore measures them on every seed with
``flow/input_path_check.py``. The script follows the flag from its I/O cell
through the delays that nextpnr writes for the routed design (``--sdf``)
to every register input that it reaches, adding routing, cell delays and
the register's setup as nextpnr's timing report does, and it checks that
every such register is clocked by ``usb_clk``. The longest of these paths
is ``F`` in the budget below. On the probe of ``make input-path-cases``
without the delay, whose flag paths nextpnr does time, both give 4.48 ns.

The bridge may change its data 1.0 ns after its own clock edge, while our
clock reaches the IREG ``G`` later than the pin, so the IREG hold needs the
data delayed by about ``G``. SCLK_ZEROHOLD is the mode that *ECP5 and
ECP5-5G High-Speed I/O Interface* (Lattice technical note, in its
description of the input delay) gives for an SDR input register on a
primary clock: the data delay ``D`` is set to cover the primary clock
insertion and the register's hold, so that the hold required at the pin is
zero. nextpnr-ecp5 turns the mode into a fixed setting of 59 delay taps in
the cell. As for the member inputs, the database gives neither the tap
delay nor ``G``, so the zero hold is assumed from the vendor's description
and the budget carries ``D - G``.

.. list-table:: USB FIFO bridge budget at 60 MHz
   :header-rows: 1

   * - Check
     - Derivation
     - Margin
   * - strobe or data valid at the bridge
     - from 1.456 + G + 1.109 + 1.903 + 0.5 to 2.055 + G + 1.109 + 2.433 + 1.0
     - 4.968 + G to 6.597 + G ns
   * - setup at the bridge
     - 16.667 - 8.0 - (6.597 + G)
     - 2.07 ns - G
   * - hold at the bridge
     - 4.968 + G - 0
     - 4.97 ns + G
   * - data at our input buffer
     - from 1.0 + 0.5 + 0.956 to 7.15 + 1.0 + 1.055
     - 2.456 to 9.205 ns
   * - IREG setup, data delayed by ``D``
     - 16.667 + 1.456 + G - 0.378 - (9.205 + D)
     - 8.54 ns - (D - G)
   * - IREG hold, data delayed by ``D``
     - 2.456 + D - (2.055 + G) - 0.285
     - 0.12 ns + (D - G)
   * - ``usb_txe_n`` setup, delayed by ``D`` and through the fabric in ``F``
     - 16.667 + 1.456 + G - (9.205 + D + F)
     - 8.92 ns - F - (D - G)
   * - ``usb_txe_n`` hold, shortest route ``R`` to a flop of 0.269 ns hold (Trellis)
     - 2.456 + D + R - (2.055 + G) - 0.269
     - 0.13 ns + (D - G) + R

A zero hold at the pin means that ``D - G`` covers the IREG hold and the
spread of the two input buffers, 0.285 + 1.055 - 0.956 = 0.384 ns. The IREG
hold margin is then 0.50 ns, which is the bridge's 1.0 ns minimum clock to
output less the spread of the two board traces, and the IREG setup margin
is 8.16 ns. More generally the data inputs and ``usb_rxf_n`` close for any
``D - G`` from -0.12 to 8.54 ns, so the delay only has to land somewhere in
that window. Before the delay the hold closed for no real ``G`` at all.

``usb_txe_n`` has a narrower window, because the delay that protects its
hold comes out of its setup margin. It closes for any ``D - G`` from
-0.13 ns - ``R`` to 8.92 ns - ``F``, and ``R``, the shortest route from the
I/O cell to a flop, only widens it, so we take ``R`` as 0. At the
zero-hold value of ``D - G`` (0.384 ns) the hold margin is 0.52 ns + ``R``,
and the setup closes as long as ``F`` is at most 8.918 - 0.384 = 8.53 ns.
That is the
budget of the path, and a seed whose ``F`` is over it, or whose figure
cannot be read, fails in ``make full``. The check reads its budget from
this table:

.. list-table:: Input paths through the fabric
   :header-rows: 1

   * - Port
     - Clock
     - Longest path
   * - ``usb_txe_n``
     - ``usb_clk``
     - 8.53 ns

In the release 1.3 run (``make full`` at 2ec9559) ``F`` is 3.33 ns on seed 1 and 2.98 to 3.33 ns over the four seeds, through one LUT to 20 register inputs.

Two parts of this budget are still open. Our outputs close only for a
primary clock insertion ``G`` of up to 2.07 ns, which is assumed until the
data sheet gives ``G``. ``usb_txe_n`` closes only if the SCLK_ZEROHOLD delay
exceeds ``G`` by no more than 8.92 ns - ``F``, which is assumed from the
vendor's description of the mode as for the data inputs.

We drive ``usb_data`` no earlier than one cycle after ``usb_oe_n`` has gone
high, 0.898 + 2.158 ns after our clock edge at the earliest, so the bridge
must release the bus within a cycle of seeing ``usb_oe_n`` high (assumed).

Reverse overhead and other pins
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``overhead_l`` and ``overhead_r`` send 80 ns bits with no clock, and the
line card oversamples them (see *Receiver interface*, section Reverse
overhead). Each pin has its own OREG on ``core_clock``, so both sides see
the same 1.109 + (1.011 to 1.013) ns after the clock at their I/O cells,
and every bit edge moves by far less than the quarter bit (20 ns) that the
decoder tolerates. The OREGs take no reset, so the pins repeat the output of
``reverse_overhead`` one core cycle later, reset included. The last bit of a
word can therefore leave a cycle after a core reset has begun, and the
model's count check takes a word that ends before the release as one sent
before the reset. With a single fabric flop for both pins, the far pin was
7.53 ns of routing away in run I.

``status_led`` is untimed. It drives LEDs through a synchronizer on the
bridge clock. ``reset_n`` is asynchronous and is synchronized in
``reset_plan``. ``usb_siwu_n`` is tied high. ``osc_clk``, ``member_l_clk``,
``member_r_clk`` and ``usb_clk`` are clock inputs.

I/O registers
^^^^^^^^^^^^^

The table lists every placed port with the register that the budgets above
assume in its I/O cell, the clock of that register and the mode of the
DELAYG in front of an input register. ``make
io-register-check`` runs ``flow/io_register_check.py`` on the routed run of
the committed seed (``build/pnr/seed<SEED>/routed.json``). For every port
bit in the LPF it finds the port's I/O buffer and the I/O logic cell at the
same site, and checks that an output is driven from the I/O cell and never
from the fabric, that an input goes into the I/O cell alone, that the cell
is in the mode of its register, and that its clock is the one given.
nextpnr merges a DELAYG into the I/O cell of its pin and keeps only the tap
count (``DELAY.DEL_VALUE``), so the check compares that count with the one
nextpnr writes for the mode in the table (11 for ECLK_CENTERED, 59 for
SCLK_ZEROHOLD, 0 for none). A missing delay fails, and so does a delay on a
pin whose row has none. A row with an input delay and no register is a pin
that reaches the fabric through the delay in its I/O cell, so its input must
go into that cell alone and the cell must have no input register. The check fails on a port placed in the LPF but missing from the table, or the
reverse, on a row it cannot read, and on a netlist that is missing or
cannot be read.

.. list-table:: I/O registers
   :header-rows: 1

   * - Ports
     - I/O register
     - Clock
     - Input delay
   * - ``member_l``
     - IDDRX2F
     - ``lane_clock[0]``
     - ECLK_CENTERED
   * - ``member_r``
     - IDDRX2F
     - ``lane_clock[1]``
     - ECLK_CENTERED
   * - ``lane_l``, ``lane_l_clk``
     - ODDRX2F
     - ``tx_clock``
     - none
   * - ``lane_r``, ``lane_r_clk``
     - ODDRX2F
     - ``tx_right_clock``
     - none
   * - ``overhead_l``, ``overhead_r``
     - OREG
     - ``core_clock``
     - none
   * - ``usb_data``
     - IREG, OREG, TSREG
     - ``usb_clk``
     - SCLK_ZEROHOLD
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``
     - OREG
     - ``usb_clk``
     - none
   * - ``usb_rxf_n``
     - IREG
     - ``usb_clk``
     - SCLK_ZEROHOLD
   * - ``usb_txe_n``
     - none
     -
     - SCLK_ZEROHOLD
   * - ``sdram_clk``
     - ODDRX1F
     - ``sdram_clock``
     - none
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``, ``sdram_ba``, ``sdram_a``, ``sdram_dqm``
     - OREG
     - ``sdram_clock``
     - none
   * - ``sdram_dq``
     - IREG, OREG, TSREG
     - ``sdram_clock``
     - none
   * - ``osc_clk``, ``member_l_clk``, ``member_r_clk``, ``usb_clk``
     - clock
     -
     - none
   * - ``reset_n``, ``status_led``, ``usb_siwu_n``
     - none
     -
     - none

``make io-register-check-broken`` shows that the check fails. It places and
routes ``tests/cases/io_register/io_register_probe.v``, an SDR input behind
a DELAYG in SCLK_ZEROHOLD mode, an LVDS input into an IDDRX2F on an edge
clock behind a DELAYG in ECLK_CENTERED mode, and an output, each with its
register in the I/O cell, and a flag input into the fabric behind a DELAYG
in SCLK_ZEROHOLD mode, which must pass. The same probe must fail with
``PLANT_FABRIC_REGISTER`` defined, whose output register is a fabric flop,
and with ``PLANT_MISSING_DELAY``, which leaves out the three DELAYG cells, and
each failure must name its ports. A copy of the probe's table without its
input and a missing netlist must fail as well. The target takes about half
a minute and runs in CI.

.. list-table:: I/O register check
   :header-rows: 1

   * - Run
     - Port bits
     - In the I/O cell
     - Faults
     - Result
   * - run I (commit cddfaea, seed 1), before the bridge and reverse overhead pins had their registers
     - 115
     - 90
     - 13: ``overhead_l``, ``overhead_r``, ``usb_data[7:0]``, ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, each with no I/O logic cell
     - fail
   * - release 1.2 run (commit afadb86, seed 1)
     - 115
     - 104, 26 of them behind their input delay, and 11 without a register by the table
     - 0
     - pass
   * - release 1.3 run (commit 2ec9559, seed 1)
     - 115
     - 104, 26 of them behind their input delay, and 11 without a register by the table
     - 0
     - pass
   * - probe (commit 1e1bafa)
     - 6
     - 3, two of them behind their input delay
     - 0
     - pass
   * - probe with ``PLANT_FABRIC_REGISTER``
     - 6
     - 2
     - 1: ``data_out`` has no I/O logic cell
     - fail, as required
   * - probe with ``PLANT_MISSING_DELAY``
     - 6
     - 1
     - 2: ``data_in`` has 0 taps, not the 59 of SCLK_ZEROHOLD, and ``lane_in`` 0, not the 11 of ECLK_CENTERED
     - fail, as required
   * - probe with ``flag_in`` (``runs/io-registers.md``, Bridge flags)
     - 7
     - 3, all behind their input delay, and ``flag_in`` behind its delay into the fabric
     - 0
     - pass
   * - the same with ``PLANT_MISSING_DELAY``
     - 7
     - 1
     - 3: the two above, and ``flag_in`` has no I/O logic cell, so its input delay is missing
     - fail, as required

The check of run I was run with ``python3 flow/io_register_check.py --table
doc/budgets.rst --lpf constraints/armidale.lpf --routed
build/pnr/seed1/routed.json``, with the table as it was then, before the
Input delay column. Against the present table run I would also fail on its
24 data inputs without a delay. ``make io-register-check`` passed on the
whole design in the release 1.2 run (commit afadb86, seed 1) and in the
release 1.3 run (commit 2ec9559, seed 1), with every register and input
delay of the table in place (``runs/release-1.2.md``,
``runs/release-1.3.md``).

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
Synthesis maps four products onto MULT18X18D, one in each resequencer.

The design needs more LUTs than estimated. The table gives each unit's LUTs
and flip-flops from a synthesis of the RTL of commit 2ec9559, that of
release 1.3, which keeps the hierarchy. It has 46 distributed RAMs
(TRELLIS_DPR16X4) besides, which the table does not count as LUTs: 32 in the
member FIFOs, 8 in the right lane elastic buffer, 5 in the peak store and
1 in the trace writer. ``make unit-luts`` runs ``synth_ecp5 -nowidelut
-noflatten`` with the read options and top parameters of the flow's
synthesis, at full frame size, and ``flow/unit_luts.py`` sums the cells of
each row. A CCU2C carry cell counts as two LUTs, and every submodule counts
into the unit that instantiates it. The script lists the modules of each row
and fails on a module that has none.

.. list-table:: LUTs per unit against the estimate
   :header-rows: 1

   * - Unit
     - Count
     - LUTs each
     - Estimate each
     - LUTs
     - Estimate
     - Flip-flops
   * - Lane receiver and word aligner
     - 16
     - 94
     - 250
     - 1,504
     - 4,000
     - 1,392
   * - Member framer, overhead decoder and member FIFO
     - 16
     - 422
     - 700
     - 6,752
     - 11,200
     - 4,656
   * - Deskew buffer controller with parity
     - 16
     - 100
     - 600
     - 1,600
     - 9,600
     - 3,360
   * - Group reader, resequencer with resize control, and a quarter of the crossbar
     - 4
     - 4,615
     - 1,800
     - 18,458
     - 7,200
     - 11,616
   * - GMP demapper, client FIFO and rate NCO
     - 4
     - 4,136
     - 2,200
     - 16,544
     - 8,800
     - 19,624
   * - Client lane transmitter, with the shared lane scheduler spread over 16
     - 16
     - 215
     - 150
     - 3,447
     - 2,400
     - 2,531
   * - Host bridge, registers and counters
     - 1
     - 4,832
     - 3,000
     - 4,832
     - 3,000
     - 3,002
   * - Group read address multiplexers and status (core glue)
     - 1
     - 1,513
     - none
     - 1,513
     - 0
     - 76
   * - Trace capture and SDRAM controller
     - 1
     - 4,348
     - 3,500
     - 4,348
     - 3,500
     - 3,077
   * - Clocks, resets, lane monitors, reverse overhead and top glue
     - 1
     - 303
     - none
     - 303
     - 0
     - 231
   * - Total
     -
     -
     -
     - 59,301
     - 49,700
     - 49,565

The design comes to 59,301 LUTs by this count, 9,601 (19%) above the
estimate. The group path and the demappers are 19,002 LUTs over their
estimates, while the lane, member and deskew rows are 14,944 under. Release
1.2 (afadb86) came to 57,869. Since then the short entries, direct sending
and the first rate window added 800 LUTs to the demapper row, the lane
output stage's own reset, the settled ranges and the short columns 553 to
the transmitter row, and the bridge's prepared pin values 53 to the
register row. The block RAMs of the rows agree with the Block RAM table,
149 in all.

The flattened synthesis that is placed (``make synth`` at 2ec9559, in the
release 1.3 run) has 46,429 LUT4 and 5,025 CCU2C, 56,479 LUTs by the same
count, and 48,921 flip-flops, and nextpnr packs it into 60,339 TRELLIS_COMB
cells, 72% of the device, and 48,772 TRELLIS_FF. Release 1.2 (afadb86) had
55,014 LUTs and 48,600 flip-flops and packed into 58,756 cells and 48,451
TRELLIS_FF, and release 1.1 (8ee3897) 54,509 LUTs in 58,177 cells. The first release 1.0 run
(86358ea) had 57,711 LUTs and packed into 61,363 cells. Until ec88a50 that netlist had
logic that this count does not show. ``deskew_buffer`` alone at 86358ea
(``synth_ecp5 -nowidelut``, full frame size) has 194 LUT4, 26 CCU2C and 213
flip-flops, 246 LUTs against the 165 of its row then. Flattening puts the
write and read ports of each ``sram_2kx9`` on one clock, and yosys then
built the macro's old-word read on a write collision in fabric, with the
write delayed by a cycle and forwarded to a read of the same word (82.1 LUTs
and 108 flip-flops per controller, commit 7deaa6e,
runs/deskew-additions-luts.md). In the hierarchical count each ``sram_2kx9``
is a module of its own with two clock ports, so it maps to a bare DP16KD.

The macro leaves a read that meets a write of its word undefined, and every
caller now keeps the gap (*Microarchitecture*, section SRAM macros), so both
macros carry ``no_rw_check`` and the flattened synthesis maps them as in the
hierarchical count. ``make synth`` at ec88a50 has 46,365 LUT4, 5,055 CCU2C
and 46,584 flip-flops, 56,475 LUTs, against 57,872 LUTs and 48,419
flip-flops at 1a1f60a. The 1,397 LUTs and 1,835 flip-flops saved are almost
all in the deskew buffers, 86.5 LUTs and 107.5 flip-flops per controller
(runs/sram-collision.md). This netlist has not been placed.

Each member decodes its own VCOH and JC bytes once (``member_overhead``,
111 LUTs), and one crossbar serves the four groups. The crossbar still has a
16 x 16 byte plane for each group (5,696 LUTs in all), and each group reader
takes 2,140 LUTs and each resequencer 1,051, so the group path is 2.6 times
its estimate. One crossbar of 16 slots with a rotation per group would save
about 2,200 LUTs, but a group's slots would then move whenever another
group's members change, and it was not tried. Each demapper takes 3,030
LUTs, its client FIFO 469 and its rate NCO (``client_transmitter``) 633.

The core counters sit in one block RAM (runs/ooc-registers.md). The register
row is 1,832 LUTs above the estimate: ``core_registers`` takes 1,455, its
counter bank 1,373 with the parity error counters and the peak store 73,
while the bridge, the register master and the lane and transmit register
blocks take 1,931.

Trace capture comes to 3,432 LUTs: the two lane-side packers take 372 LUTs
each, the burst writer 1,174, the registers and trigger logic 508, the
burst read engine with its FIFO 430, and the capture FIFOs with the unit's
own logic 576. The SDRAM controller and its pins add 916, so the unit is 24%
over its estimate. Most of the writer's LUTs are its per-channel positions
and counters (four 21-bit entry positions, 18-bit write positions, trigger
positions and 24-bit post-trigger counts), which a smaller
``TRACE_ROW_BITS`` would shrink but the full-size ring needs.

Parity counter and peak delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The later change adds a parity error counter and a peak differential delay
register to each deskew buffer controller, within a tenth of their LUTs. The
requirements give 600 LUTs per controller, so the limit is 60 LUTs per
controller and 960 in all. Our controller is smaller than the estimate, and
a tenth of its measured size would be between 9.9 LUTs (of 99 without the
additions, by the hierarchical count) and 24.6 (of 246 with them, alone and
flattened). The two figures contradict each
other, so the specification keeps the one derived from the customer's
estimate, 60 LUTs, and this section records the other. Either way the
target is not eased.

In the first form, built for release 1.0, the peak register sat in
``deskew_buffer`` and compared the member with its group's leading position
in every cycle, each member selected that position in ``vcat_core``, and the
host read the peaks through a 16-way select in ``core_registers``. It took
162.1 LUTs per controller flattened as placed and 171.8 by the hierarchical
count (commit 7deaa6e, runs/deskew-additions-luts.md), so it missed the
limit.

The second form takes each member's sample from the group readers' shared
scan, one subtractor per group, and keeps the 16 peaks in the peak store of
``core_registers`` with one compare for all (*Microarchitecture*, Peak
delay). The parity counter keeps its word in the counter bank, with an
8-bit pending count sized by the bank's service interval. We synthesized the
whole design as committed and from the copy that
``flow/without_later_change.py`` writes, flattened and with ``-noflatten``,
at full frame size and with a CCU2C counted as two LUTs (commit c4cef0d,
runs/deskew-additions-luts.md):

.. list-table:: LUTs of the later change, second form, per deskew buffer controller
   :header-rows: 1

   * - Addition
     - Where
     - With, without
     - LUTs per controller
   * - Peak sample
     - ``group_reader``
     - 8,410, 8,303 for 4 groups
     - 6.7
   * - Peak access and read path
     - ``core_registers``
     - 982, 966
     - 1.0
   * - Peak store
     - ``peak_store``
     - 73, 0, and 5 distributed RAMs
     - 4.6
   * - Parity error counter
     - ``counter_bank``
     - 1,406, 980
     - 26.6
   * - Total, hierarchical count
     -
     - 56,805, 56,183
     - 38.9
   * - Total, flattened as placed
     -
     - 55,374, 54,781
     - 37.1

The later change takes 37.1 LUTs per controller flattened and 38.9 by the
hierarchical count, against the limit of 60. Counting each of the peak
store's five distributed RAMs as the 6 LUT places that it takes in a slice
adds 1.9, which gives at most 40.8. The target is met. The hierarchical
count misses the OR of the four readers' samples in ``vcat_core``, about 17
LUTs in all, because constants do not cross a module boundary there.
``deskew_buffer`` has 100 LUTs per controller in both copies. This form was
not placed and routed.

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
     - 40
     - 40
     - SDRAM clock, CKE, 32 data, 4 masks and address bits 11:10
   * - 4 (bottom)
     - 3.3 V
     - 5
     - 14
     - reset and 4 status LEDs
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

The requirements give about 155 pins of 259, and we count 153. Banks 0 and
1 are exactly full, so any further 3.3 V signal goes to bank 4. Address bits
11:10 sat on bank 4 at first, and their route from the controller at the top
to the bottom edge took 9.48 ns of the 10 ns sdram clock period, so they
were moved to the first two pins of bank 1, next to bank 0 and the rest of
the address bits.
