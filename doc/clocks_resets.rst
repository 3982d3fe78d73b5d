Clock and reset plan
====================

The receiver has seven clock domains. The two lane domains run on the line
card's forwarded clocks, the bridge runs on the USB bridge's clock, and
everything else comes from two PLLs on the board oscillator. Each domain has
its own reset, and every signal that passes between domains goes through
one of the modules in ``rtl/common``.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Domain
     - Clock signal
     - Frequency
     - Source
     - Contents
   * - lane_l
     - ``lane_clock[0]``
     - 90 MHz
     - ``member_l_clk`` (180 MHz, PCLKT7_1), ECLKSYNCB and CLKDIVF by 2
     - IDDRX2F (on the 180 MHz edge clock), lane receivers, member FIFO write side, lane registers
   * - lane_r
     - ``lane_clock[1]``
     - 90 MHz
     - ``member_r_clk`` (180 MHz, PCLKT2_1), ECLKSYNCB and CLKDIVF by 2
     - as lane_l, for members 8 to 15
   * - core
     - ``core_clock``
     - 50 MHz
     - left PLL on ``osc_clk`` (CLKOS3), through ``clock_divider``
     - framers to client FIFO write side, reverse overhead, lane monitors, transmit edge clock restart
   * - tx
     - ``tx_clock``
     - 100 MHz
     - left PLL 200 MHz output, ECLKBRIDGECS, ECLKSYNCB (bank 6) and CLKDIVF by 2
     - client FIFO read side, rate NCOs, lane scheduler, lane transmitters, left ODDRX2F
   * - tx_r
     - ``tx_right_clock``
     - 100 MHz
     - right PLL, whose 200 MHz output drives the bank 3 ECLKSYNCB
     - right elastic FIFO read side with its reset synchronizer (``right_bank_reset``), right ODDRX2F
   * - sdram
     - ``sdram_clock``
     - 100 MHz
     - left PLL, with a copy 2.5 ns (90 degrees) later for read capture
     - trace capture, SDRAM controller
   * - bridge
     - ``bridge_clock``
     - 60 MHz
     - ``usb_clk`` (PCLKT0_0)
     - USB FIFO bridge, register master, bridge registers

The oscillator is taken as 100 MHz (an assumed figure). Both PLLs run their
VCO at 600 MHz from it. Core, tx, tx_r and sdram therefore share one
reference and have no frequency offset between them. The oscillator itself
clocks only the power-on reset. The lane clocks are within 100 ppm of
nominal and independent of each other and of the oscillator. The bridge
clock is independent of everything. The shifted SDRAM clock is generated
but not used, for the reason given in *Budgets*, section SDRAM I/O timing.

tx and tx_r have the same frequency but not a known phase. A PLL reaches
only the edge clocks on its own side of the device, and the right side's
second CLKDIVF is not free alongside the receive divider, so the right
transmit bank gets both its edge clock and its 100 MHz clock from a second
PLL. The ODDRX2F cells of a side must be clocked by that side's own clocks,
so the right lanes take their bits through an elastic FIFO from tx into
tx_r. Its reader starts at a fill of 4 words and then reads every cycle, so
the fill stays where it started. The architecture preferred one tx domain and
allowed for two, and the shell uses two.

When both PLLs have locked, a 32-cycle sequence on the core clock stops
both transmit edge clocks for the first 24 cycles, releases the CLKDIVF and
the DDR output cells from reset at cycle 16, and raises ``tx_edge_ready`` at
cycle 31. The edge clocks then restart together with their DDR cells out of
reset, which fixes the word phase of every output lane. The tx and tx_r
resets wait for ``tx_edge_ready``.

Core clock divider
------------------

On the ASIC the core clock is ``tx_clock`` divided by two. The lane clocks
come from the line card and the bridge clock from the USB chip, so the core
clock is the only subsystem clock that is an exact fraction of another.

On the FPGA the left PLL already makes a 50 MHz core clock (CLKOS3) from the
same 600 MHz VCO as the transmit edge clock, and ``clock_divider`` passes it
through. ``armidale_top`` places the wrapper between ``clock_plan`` and every
user of the core clock, so ``reset_plan``, ``vcat_core``,
``reverse_overhead`` and the register master's activity watch all take
``core_clock`` from it. Only the transmit edge clock restart inside
``clock_plan`` uses the PLL output directly, because ``tx_clock`` is stopped
while the restart runs. The ASIC has no such restart.

.. list-table:: clock_divider ports
   :header-rows: 1

   * - Port
     - Direction
     - ASIC
     - FPGA
   * - ``source_clock``
     - in
     - clock to divide (``tx_clock``)
     - unused
   * - ``reset``
     - in
     - clears the divider flop (power-on reset)
     - unused
   * - ``pll_clock``
     - in
     - unused
     - PLL output at the divided rate (``pll_core_clock``)
   * - ``divided_clock``
     - out
     - toggle flop on ``source_clock``
     - ``pll_clock``

The two builds differ in the phase between core and tx. On the ASIC every
core edge falls on a rising tx edge. On the FPGA the ratio is exact, but the
phase depends on when the transmit CLKDIVF leaves reset and on the delay of
the edge clock path, so it is not known. We rely on neither. Every signal
between core and tx passes an ``async_fifo``, a ``bundle_crossing`` or a
``register_crossing`` (see Crossings), and each of them works at any phase.
No path between the two domains may be timed as synchronous in either build.

A port on the divided clock gets that clock at the boundary, and no module
derives it from ``tx_clock`` itself. ``vcat_core`` takes ``core_clock`` and
``tx_clock`` as separate ports, and each of its other ports belongs to one
clock:

.. list-table:: Clocks of the vcat_core ports
   :header-rows: 1

   * - Ports
     - Clock
   * - ``member_byte``, ``member_byte_valid``, ``member_realign``
     - ``lane_clock[side]``
   * - ``local_*``, ``member_fail``, ``group_rs_ack``, ``group_aligned``, ``side_stopped``, ``lane_hold_reset``
     - ``core_clock``
   * - ``client_read_*``, ``client_status``, ``client_status_valid``
     - ``tx_clock``
   * - ``power_on_reset``, ``lane_reset``, ``core_reset``, ``tx_reset``
     - asserted asynchronously, released on their own clock

``reset_plan`` releases ``core_reset`` on the wrapper's output, so in both
builds the core leaves reset on the clock it runs on.

Clock gates
-----------

The ASIC stops the clock of logic that has nothing to do. Each gate is an
instance of ``clock_gate``, and every flop behind it is written as below,
with its asynchronous reset where it has one:

.. code-block:: verilog

   always @(posedge gated_clock) if (clock_enable)

On the ASIC ``gated_clock`` is the clock through a latch and an AND gate,
and ``clock_enable`` is 1. On the FPGA ``gated_clock`` is the clock itself,
and ``clock_enable`` is ``enable`` or ``test_enable``. The latch is open
while the clock is low, so a rising edge passes the gate exactly when
``enable`` was high before it, which is also what a clock enable samples at
that edge. Both builds therefore load the same flops on the same edges. A
flop on ``gated_clock`` without the ``clock_enable`` condition would break
this, because it would keep running in the FPGA build.

.. list-table:: clock_gate ports
   :header-rows: 1

   * - Port
     - Direction
     - ASIC
     - FPGA
   * - ``clock``
     - in
     - free-running clock
     - free-running clock
   * - ``enable``
     - in
     - opens the gate from the next rising edge
     - as ASIC
   * - ``test_enable``
     - in
     - opens the gate for scan, tied low in the RTL
     - as ASIC
   * - ``gated_clock``
     - out
     - ``clock`` AND the latched enable
     - ``clock``
   * - ``clock_enable``
     - out
     - 1
     - ``enable`` or ``test_enable``

The FPGA build never defines ``ASIC``. Yosys stops at the latch in
``synth_ecp5``, so the ASIC mapping cannot reach the FPGA by mistake. Lint
covers both mappings, and ``make sim-asic`` runs the short-frame scenarios
on the ASIC mapping, with real gates and the core clock divided from tx.

The gates fall into two kinds. A unit with nothing to do sleeps: it is
held in reset and its gate is shut, so its registers read as after a core
reset. These are the member units of an unprovisioned member and the
resequencer of a group without a member. The other gates follow activity
inside a unit that keeps running, and they leave its registers as they
were.

A sleeping unit is controlled by two flops per member and per group in
``vcat_core``, ``member_sleep`` and ``member_awake`` (``group_sleep`` and
``group_awake``), which are complements of each other. ``*_sleep`` is the
root of the unit's reset branches, and ``*_awake`` is its gate enable. Both
are set to sleep by ``core_reset`` and change only on a core edge, so the
FPGA sees a plain clock enable from a flop, and the release of the reset is
timed like that of any branch. The unit leaves reset one cycle after its
gate opens, because the branch adds a flop, and it enters reset at once when
``*_sleep`` rises, one cycle before the gate shuts.

.. list-table:: Gated places
   :header-rows: 1

   * - Unit
     - Gated flops
     - Enable
   * - ``member_framer``, one per member
     - all (88 flop bits at full frame)
     - ``member_awake``: the member is provisioned or a group still includes it
   * - ``deskew_buffer``, one per member
     - all but its ``reset_branch`` (114 flop bits). The eight ``sram_2kx9`` stay on the free clock.
     - ``member_awake``
   * - ``member_overhead``, one per member
     - all (97 flop bits)
     - ``member_awake``
   * - ``group_resequencer``, one per group
     - all (482 flop bits)
     - ``group_awake``: the group has a provisioned member or its reader runs
   * - ``group_reader``, one per group
     - all but its ``reset_branch``. It is gated but not held in reset, so ``GROUP_STATUS`` keeps the cause of the last drop.
     - ``reader_awake``: ``group_awake``, or the host provisions a member of the group. The reader's own copy of the provisioned set is behind its gate, so it cannot wake itself. Unlike the other enables, ``core_reset`` sets it, so that a reader clears its peak sample during the reset (*Microarchitecture*, section Peak delay), and it falls in the first cycle after the reset when the group has no member.
   * - ``gmp_demapper``, one per group, column data line
     - input data register, the 11 stages of the delay line, the data, phase and rank comparisons of stages B and C (1,828 flop bits)
     - ``line_awake``: the client is enabled with a lane count of 1 to 16 and ``group_awake`` is set, registered
   * - ``gmp_demapper``, stages D to F
     - data of stages D, E and F, the partial entry and the FIFO entry (912 flop bits)
     - ``packing``, or a column in stage D, E or F
   * - ``client_transmitter``, one per client
     - rate divider, ``state``, ``phase``, ``column_valid``, the TX_COLUMNS and TX_UNDERFLOWS counters, and ``phase_sum`` (452 of 656 flop bits)
     - registered (``gate_open``): ``running``, a state other than FLUSH, ``column_valid``, the divider busy, a new rate window seen, or a status update landing

A member sleeps only once no group includes it, because the reader may
still read it in the cycle after its provisioned bit clears. The group is
dropped by that write anyway (cause bit 22), so nothing that the sleeping
units would have produced is used. The SRAM macros of the deskew buffer
need no gate, because a macro draws no clock power in a cycle without an
access, and a sleeping member is neither written nor read. The member FIFO
keeps being drained, since ``member_read`` follows ``member_valid``
directly, so a member that wakes starts from fresh bytes. A group's
resequencer sleeps one cycle after its reader stops with no member left.

The group reader of a group without a member is stopped, and its gate
shuts one cycle after ``reader_awake`` falls. It is not held in reset,
because its drop cause must stay readable, and it clears its skew in the
last cycle before the gate shuts, since its next round would come too late.
Some units that could sleep do not. The counter bank keeps its shared sweep and the pending
counts of every member and group, which are a few flops each, and a
sleeping unit simply signals no events, so its counters hold. The column
crossbar is shared by the groups and clears a member's select bits whenever
no group owns its read. The client buffer and the lane scheduler load only
on an entry or a slot. Every lane transmitter keeps running, because a lane
without an enabled client must still send idle symbols, and a gate on the
lane path would add a clock enable to the tx paths with the least margin.

In the demapper the data flops of stages D to F are used only with their
column flags (``d_column``, ``e_column``, ``f_column`` and ``entry_valid``),
which stay on the free clock. That gate is open in the cycle a column is
packed and while the column moves through the stages, so the first column
after a client is enabled again loads fresh data at every stage. The column
data line ahead of them has 14 stages from the input register to stage C.
After its gate opens, ``line_fill`` counts 14 loads before ``line_ready``
lets a column be packed, so no byte that waited in the line while the gate
was shut can reach the client. The frame table, the frame phase, the valid,
start and live flags, the rate window, the counters and the status stay on
the free clock. A client that is enabled in mid-frame therefore starts
packing with the current table at the first column that reaches stage C
once the line is full, 14 cycles after the gate opens.

The transmitter's enable is registered, because it reaches 452 flops, so
the gate follows its terms a cycle late. Shutting late is harmless. Opening
late matters only for the two events that can wake an idle client, and both
are covered. A status update opens the gate in the cycle after it lands,
which is the first in which ``running`` can rise, and a new rate window
starts the divider a cycle later than it would otherwise. Otherwise the
gate shuts only when no gated flop would change at the next edge, apart
from two that are never used in that state. The divider
loads its operands in every IDLE cycle but uses only those it loaded as it
starts, and ``phase_sum`` is read only in RUN, which comes two or more
cycles after the gate opens. The status register stays on the free clock
because it must see the enable return. ``column_data`` stays there too,
because the lane scheduler ORs the columns of all clients, and a gate shut
from reset would leave it unknown. ``increment`` stays on the free clock
because the host reads it as TX_RATE.

For example, when the host clears the enable of client 2, its demapper
stops packing at once, ``line_awake`` falls a cycle later and the data line
stops, the last column leaves stage F a few cycles later, and that gate
shuts too. The status bundle carries the cleared enable to tx, the
transmitter goes to FLUSH at its next edge and clears its column at the
next slot, and its gate shuts until a new rate window arrives or the client
is enabled again. When the host then takes the last member out of group 2,
the reader stops, ``group_awake`` falls and the resequencer sleeps, and
each member framer, deskew buffer and overhead decoder of the group sleeps
as soon as the reader no longer includes it.

Checks in simulation
~~~~~~~~~~~~~~~~~~~~

Every gate added for sleep and for the data line has a
``clock_gate_check`` beside it (``rtl/asic``, simulation only), which
compares the unit's gated flops at each falling clock edge with their value
at the one before. If the gate's enable was low for the rising edge between
them, a change is an error and the scenario fails, unless the unit's reset
was asserted in between. A reset that is held throughout does not excuse a
change, so a sleeping unit is checked too. In the FPGA mapping this catches a flop on ``gated_clock`` that lacks
the ``clock_enable`` condition, and in the ASIC mapping a flop on the wrong
clock. ``vcat_core`` also checks that no sleeping member is read or written
and that no sleeping group reads, which catches an enable that shuts a gate
while its unit is in use. Every short-frame scenario has unprovisioned
members and groups without a member, so both checks run with gates shut in
every scenario, and the scenarios that take a member out and back in
(``member_regrouped``, ``rules_idle_back_later_host``, ``gated_member_group``,
``gated_trace_events``), that disable a client and enable it again
(``client_disable_enable``, ``client_reenable_marker_phase``) and that write an unused member's configuration
(``registers_readback``) run them across the transitions.

Clock check
-----------

CI checks the synthesized netlist for gated or fabric clocks.
``flow/clock_check.py`` reads ``build/synth/armidale.json`` and traces the
driver of every clock pin: CLK of TRELLIS_FF, WCK of TRELLIS_DPR16X4, CLKA
and CLKB of DP16KD, CLK0 to CLK3 of MULT18X18D and ALU54B, SCLK and ECLK of
the DDR cells, and the clock inputs of EHXPLLL, ECLKSYNCB, ECLKBRIDGECS,
CLKDIVF, DCCA and DCSC. A pin passes if its net is driven by an input port
that has a FREQUENCY PORT line in the LPF, by an input buffer on such a
port, or by a clock output of EHXPLLL, ECLKSYNCB, ECLKBRIDGECS, CLKDIVF,
DCCA, DCSC or OSCG. Any other driver fails the check, which then names the
net, its driver and the first pin it clocks. The check also fails on an
undriven clock pin, on a cell type that it does not know, and on a netlist
that is missing or cannot be read. ``ci-synth`` runs it after the cell
counts.

``clock-check-broken`` shows that the check fails. It synthesizes
``tests/cases/clock_check_probe.v``, a gate and a divider through the
wrappers, which must pass. It then synthesizes the same probe with
``PLANT_FABRIC_CLOCKS`` defined, where an AND gate and a toggle flop make
the clocks, and the check must fail it and name both nets. A missing
netlist must fail as well. The target takes a few seconds.

.. list-table:: Clock check at commit 5edb68a (``make ci-synth``, ``make clock-check-broken``)
   :header-rows: 1

   * - Netlist
     - Clock pins
     - Clock nets
     - Offending nets
     - Result
   * - whole design, full frame
     - 45,202
     - 17
     - 0
     - pass
   * - probe through the wrappers
     - 16
     - 2
     - 0
     - pass
   * - probe with ``PLANT_FABRIC_CLOCKS``
     - 18
     - 3
     - 2 (``gated_clock`` from a LUT4, ``half`` from a TRELLIS_FF)
     - fail, as required

The check looks at the synthesized netlist only. nextpnr adds DCCA cells
and global routing afterwards, which the check does not see.

Crossings
---------

Every crossing is listed below. Latency is counted from the source clock
edge that launches a change to the destination edge at which the logic
behind the synchronizer can first use it. The routed bound is the largest
delay allowed from the source flop to the first destination flop.

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - What
     - Module
     - Latency
     - Routed bound
   * - lane_l, lane_r
     - core
     - member bytes
     - ``async_fifo``, 16 x 8 bits in registers, one per member
     - 1 lane + 4 core cycles
     - Gray pointer bits 11.1 ns, storage 40 ns
   * - core
     - lane_l, lane_r
     - member FIFO read pointer
     - same FIFO
     - 1 core + 4 lane cycles
     - Gray pointer bits 11.1 ns
   * - core
     - lane_l, lane_r
     - byte boundary search request (``realign``)
     - ``sync_pulse``
     - 3 lane cycles
     - 11.1 ns
   * - lane_l, lane_r
     - core
     - clock activity toggle
     - ``clock_activity``
     - 3 core cycles
     - 20 ns
   * - lane_l, lane_r
     - core
     - lane domain in reset, which the framers treat as a lost side (``lane_reset_seen``)
     - ``sync_bit``
     - 2 core cycles
     - reset level 20 ns
   * - core
     - tx
     - client entries
     - ``async_fifo``, 512 x 144 bits on four ``sram_512x36``, one per client
     - 1 core + 4 tx cycles, then the SRAM read and the head register
     - Gray pointer bits 10 ns
   * - tx
     - core
     - client FIFO read pointer
     - same FIFO
     - 1 tx + 4 core cycles
     - Gray pointer bits 10 ns
   * - core
     - tx
     - group status, and ``Cn_sum`` and ``cycles`` of each 16-frame window
     - ``bundle_crossing``, one per client
     - 3 tx cycles
     - held value 20 ns, request and acknowledge 10 ns
   * - core
     - tx
     - core reset, which empties the client read buffer with the FIFO
     - ``sync_bit`` in ``client_buffer``, one per client
     - 2 tx cycles
     - 10 ns
   * - tx
     - core
     - acknowledge of the status bundle
     - same ``bundle_crossing``
     - 3 core cycles
     - request and acknowledge 10 ns
   * - tx
     - tx_r
     - right lane bits (32 bits a cycle)
     - ``right_lane_elastic``, ``async_fifo`` of 16 x 32 bits in registers
     - 1 tx + 4 tx_r cycles, then 4 words of fill
     - Gray pointer bits 10 ns, storage 20 ns
   * - tx_r
     - tx
     - elastic FIFO read pointer, which stops the writer only when the FIFO is full
     - same FIFO
     - 1 tx_r + 4 tx cycles
     - Gray pointer bits 10 ns
   * - tx
     - tx_r
     - transmit lane reset (``tx_lane_reset``), which asserts and releases the tx_r reset beside the right bank
     - ``right_bank_reset`` in ``right_lane_elastic``
     - asserted at once, released 2 tx_r cycles after ``tx_lane_reset``, and each unit's copy one cycle later
     - release path one domain period
   * - bridge
     - core, lane_l, lane_r, tx, sdram
     - register access, and the burst read command into sdram
     - ``register_crossing``, one per domain and one more for the burst read
     - 3 local cycles
     - request fields two local periods, toggle one local period
   * - core, lane_l, lane_r, tx, sdram
     - bridge
     - register answer, burst read acknowledge
     - ``register_crossing``
     - 3 bridge cycles
     - answer fields 33 ns, toggle 16.7 ns
   * - core, lane_l, lane_r, tx, sdram
     - bridge
     - clock activity, for answering an access to a stopped domain at once
     - ``clock_activity`` per domain, timeout 64 bridge cycles
     - 1.07 µs after the last toggle edge
     - 16.7 ns
   * - core, lane_l, lane_r, tx, sdram
     - bridge
     - domain in reset (``DOMAIN_STATUS``)
     - ``sync_bit``
     - 2 bridge cycles
     - reset level 16.7 ns
   * - core
     - bridge
     - group alignment for ``status_led``, launched by ``group_aligned_held``, a core flop after the resequencers' ``aligned``
     - ``sync_bit`` in ``armidale_top``
     - 1 core + 2 bridge cycles
     - 16.7 ns
   * - bridge
     - tx
     - host tx reset request (``DOMAIN_RESET`` bit 4), which idles the lanes and then asserts ``tx_reset``
     - ``sync_bit`` in ``reset_plan``
     - 2 tx cycles, then the idle request a cycle later and ``tx_reset`` four cycles later
     - 10 ns
   * - bridge, core, oscillator
     - each domain
     - reset causes (host ``DOMAIN_RESET`` but its tx bit, lane monitor hold, ``tx_edge_ready``, PLL lock, power-on reset)
     - ``domain_reset`` in ``reset_plan``
     - asserted at once, released after 2 + 16 cycles of the domain, and each unit's copy one cycle later
     - release path one domain period
   * - oscillator
     - core, lane_l, lane_r, tx, sdram
     - power-on reset of the activity dividers, released without a synchronizer
     - ``clock_activity``, in the lane monitors and the bridge's domain watch
     - first toggle 8 cycles of the domain after the release, one cycle either way
     - divider release one domain period
   * - core
     - tx and tx_r edge clocks
     - edge clock stop, CLKDIVF and DDR output reset
     - restart sequence in ``clock_plan``
     - changes only while the edge clocks are stopped
     - 8 core cycles (160 ns) from the DDR release to the restart
   * - lane_l, lane_r
     - sdram
     - capture words of the channels on the side
     - ``async_fifo``, 512 x 36 bits on one ``sram_512x36``, one per side
     - 1 lane + 4 sdram cycles, then the SRAM read and the head register
     - Gray pointer bits 10 ns
   * - sdram
     - lane_l, lane_r
     - capture FIFO read pointer
     - same FIFO
     - 1 sdram + 4 lane cycles
     - Gray pointer bits 10 ns
   * - sdram
     - lane_l, lane_r
     - capture run, epoch and channel selection
     - ``sync_bit``, the selection and epoch held while run is high
     - 3 lane cycles
     - 10 ns
   * - core, lane_l, lane_r
     - sdram
     - trigger event levels (in frame, multiframe lock, lane lock, side stopped)
     - ``sync_bit``
     - 3 sdram cycles
     - 10 ns
   * - sdram
     - bridge
     - burst read words
     - ``async_fifo``, 512 x 32 bits on one ``sram_512x36``
     - 1 sdram + 4 bridge cycles, then the SRAM read and the head register
     - Gray pointer bits 10 ns
   * - bridge
     - sdram
     - burst read FIFO read pointer
     - same FIFO
     - 1 bridge + 4 sdram cycles
     - Gray pointer bits 10 ns
   * - sdram
     - bridge
     - SDRAM controller ready
     - ``sync_bit``
     - 2 bridge cycles
     - 16.7 ns
   * - lane_l, lane_r, core, tx, tx_r, sdram, bridge
     - the other side of the FIFO (core, lane_l, lane_r, tx_r, tx, bridge, sdram)
     - reset and closed flag of each side of every ``async_fifo`` above
     - ``async_fifo``, two flops on the other side for each
     - 2 cycles of the other side
     - reset and closed flags one local period

A Gray pointer changes at most once per cycle of its own clock, so a
capturing flop sees either the old or the new value as long as the pointer's
bits arrive within one period of each other. We bound their delay by the
period of the faster of the two clocks, which keeps the skew under one
period on both sides and the latency as counted above. The member FIFO reads
its storage flops straight from the core domain, and those paths must settle
within the two core cycles that the write pointer takes to cross. The
``bundle_crossing`` and ``register_crossing`` hold their value until the
request has passed two destination flops, so their data paths only have to
arrive within two destination periods.

The capture's channel selection and epoch reach the lane sides through
plain two-flop synchronizers. They change only while the run level is low,
and run rises 8 sdram cycles (80 ns) after them, which is more than the
three lane cycles that a synchronizer takes, so every lane side packs with
a settled selection from its first word on.

The member FIFO never fills. The core reads faster than the lane writes,
and the round trip of the pointers is 5 lane cycles plus 5 core cycles,
156 ns, in which a lane delivers fewer than eight bytes against a depth of 16.

Each side of an ``async_fifo`` takes the other side's reset and closed flag
through two flops of its own (see `FIFO reset`_). The reset clears the
pointer that the other side reads at the same moment, so the cleared
pointer and the reset race each other across the crossing. We number the
capturing side's edges from the one that first catches a cleared pointer
bit (edge 0). The side closes one edge after its first reset flop catches
the reset, and the cleared pointer reaches the flags at edge 3, after the
two synchronizer flops and a second register behind them. The side is
therefore safe as long as its first reset flop catches the reset by edge 2.

We bound the reset and closed flag paths by one period of the capturing
side, and the cleared pointer cannot arrive before the reset is launched.
The reset therefore arrives at most one period after the pointer and is
caught by edge 1. If that flop goes metastable and settles to the old
level, it is caught at edge 2, which is still in time. The margin is a whole
cycle of the capturing side beyond the routed bound. Without the second
register the pointer reached the flags at edge 2, and a late settle at edge
2 let one stale word through in the form with storage in registers (see
*Verification*, section Unit benches and other checks). The SRAM form's
head register held the word back for another cycle.

The register costs one cycle of the capturing side on every pointer
crossing, which the latencies above include. Like the synchronizer itself,
it can only make the writer see the FIFO fuller and the reader see it
emptier than it is.

The routed crossing check measures the largest delay of each path on its
own. It cannot measure the skew between the reset path and the pointer
path, which would need their smallest delays as well, and it cannot see
metastability. The margin above rests on the routed bound of the reset
path, on a cleared pointer never arriving before its reset is launched, and
on a synchronizer flop settling within one cycle, which is the usual
assumption behind every two-flop synchronizer in this design.

Every domain reset is released by a flop of its own domain, so it is timed
like any other path of that domain. The asynchronous assertion needs no
timing.

The activity dividers are the exception. The power-on reset releases them
from the oscillator without a synchronizer, because the monitored clock may
be absent at the time. From reset a divider changes only its lowest bit at
its first edge, so a release close to that edge starts the count one cycle
early or late, and a flop that goes metastable settles into one of the same
two states. The monitor sees only the spacing of toggle edges and cannot
tell the difference. We still hold these paths to one period of the
monitored clock, as for the release of a domain reset.

The tx_r reset is the one domain reset that crosses the device as a
crossing rather than inside its domain. ``tx_lane_reset`` leaves its root in
the reset block and reaches the two flops of ``right_bank_reset`` beside
bank 3, which release ``tx_right_reset`` on ``tx_right_clock``. The first
flop may go metastable, as in any two-flop synchronizer, and the second
gives it a cycle to settle. The route only delays the release, and we hold
it to one tx_r period like the other reset causes. The paths from
``tx_right_reset`` to its users then stay near the bank. Before, the root of
tx_r sat in the reset block, and its single route to the elastic FIFO was
the tx_r critical path of the release 1.1 run (7.41 ns of routing on seed 1,
*Floorplan*, section Timing by clock domain). In the release 1.2 run the
crossing into ``right_bank_reset`` from the tx reset measured 7.30 ns on
seed 1 in the routed crossing check, and in the release 1.3 run from
``tx_lane_reset`` 5.00 ns, against its bound of 10 ns.

The host's tx request is the one bit of ``DOMAIN_RESET`` that does not go
straight into a ``domain_reset``. It passes a ``sync_bit`` on ``tx_clock``,
because the lanes must load idle at a known edge before ``tx_reset`` is
asserted. The bit changes only when the host writes the register, so a late
settle of the first flop only delays the idle and the reset by a cycle. Its
path is bounded like any ``sync_bit`` input, by one tx period, and was
1.55 ns on seed 1 of the release 1.3 run.

The resequencer's ``aligned`` is the AND of four core flops (``running``,
``packet_ok``, ``set_valid`` and ``cn_ok``), and it can glitch when two of
them change on the same core edge. ``armidale_top`` therefore registers the
four flags in core (``group_aligned_held``, reset by ``core_reset``) and the
LED synchronizer samples only that flop, so every change it sees is a clean
edge launched by one core flop. The LED follows a group one core cycle
later, which nobody can see.

The routed check of the crossings is a release item, run on the routed
design for the committed seed. It takes every path whose start and end are
clocked from different domains, finds its row in the table above, and fails
on a path that matches no row or whose delay exceeds the bound. A path that
the report leaves untimed counts as unmatched.

Routed crossing check
~~~~~~~~~~~~~~~~~~~~~

``make crossing-check`` runs ``flow/crossing_check.py`` on the run that
``make pnr`` left in ``build/pnr/seed<SEED>``. It reads the Clocks and
Crossings tables of this document and two files that the pnr rule asks
nextpnr for: the routed netlist (``--write routed.json``), which gives each
cell's clock net and the source location that yosys kept, and the report
with ``--detailed-timing-report``, which adds the arrivals at every
clocked input. Either file missing fails the check. nextpnr 0.11.1 writes
both files even when it stops on a missed clock target, as in the
whole-design run below, and the check can look at such a run too.

The check walks back from every clocked input (flop data, enable and reset
pins, LUT RAM write pins, block RAM and DDR cell pins) through the
combinational cells to the cells that launch into it. Each clock pin is
followed back through its global buffer to a clock signal of the Clocks
table, or to the pin that is a domain's whole source (``usb_clk`` for
bridge). The oscillator has no row there and is known by ``osc_clk``. An
input with a launch from another domain gives one crossing path for each
launching domain.

Cell names say little after synthesis. Yosys names most flops after the
logic around them, and the Gray pointer synchronizers of the FIFOs keep no
register name at all. The check therefore takes each cell's source location,
the file and lines of its ``always`` block, and reads the module and the
registers assigned there. Only a cell without a source location is known by
its name. The lines are read from the checkout given by ``--root`` (the
working directory by default), which must hold the sources that the run was
synthesized from. Yosys places every flop at the start of its ``always``
block, so the check fails when a flop's location points anywhere else, as it
will once a file has been edited. A path matches a row when the row's From
holds the launching domain, its To holds the capturing domain, and a part of
its bound covers the registers at both ends:

.. list-table:: Parts of a routed bound
   :header-rows: 1

   * - Module
     - Part
     - Launched by
     - Captured by
   * - ``sync_bit``
     - whole bound
     - any cell
     - ``meta`` of a ``sync_bit``
   * - ``sync_bit``
     - reset level
     - ``reset_out`` of a ``domain_reset``, ``held`` of a ``reset_branch``
     - ``meta`` of a ``sync_bit``
   * - ``sync_pulse``
     - whole bound
     - ``source_toggle``
     - ``toggle_meta``
   * - ``clock_activity``
     - whole bound
     - ``toggle`` of a ``clock_activity``
     - ``meta`` of a ``sync_bit``
   * - ``clock_activity``
     - divider release
     - any flop of a ``domain_reset``
     - ``divider`` and ``toggle`` of a ``clock_activity``
   * - ``async_fifo``, ``right_lane_elastic``
     - Gray pointer bits
     - ``write_gray``, ``read_gray_register``, or ``read_pointer`` (its top bit is the Gray top bit, and yosys may keep one flop for both)
     - ``write_gray_meta``, ``read_gray_meta``
   * - ``async_fifo``, ``right_lane_elastic``
     - storage
     - ``storage``, as LUT RAM or flops
     - any cell
   * - ``async_fifo``, ``right_lane_elastic``
     - reset and closed flags
     - ``held`` of a ``reset_branch``, ``write_closed``, ``read_closed``, or ``reset_out`` of a ``domain_reset``
     - ``read_reset_meta``, ``read_closed_meta``, ``write_reset_meta``, ``write_closed_meta``, or ``meta`` of a ``sync_bit``
   * - ``bundle_crossing``
     - held value
     - ``held_data``
     - ``destination_data``
   * - ``bundle_crossing``
     - request and acknowledge
     - ``request``, ``acknowledge``
     - ``meta`` of a ``sync_bit``
   * - ``register_crossing``
     - request fields
     - any cell
     - ``local_write``, ``local_address``, ``local_write_data``, ``number``
   * - ``register_crossing``
     - toggle
     - any cell
     - ``request_meta``, ``acknowledge_meta``
   * - ``register_crossing``
     - answer fields
     - ``answer_number``, ``answer_data``, ``answer_error``
     - any cell
   * - ``domain_reset``
     - release path
     - any cell
     - any flop of a ``domain_reset``, at its asynchronous reset pin
   * - ``right_bank_reset``
     - release path
     - ``reset_out`` of a ``domain_reset``
     - ``meta`` and ``stable`` of a ``right_bank_reset``
   * - ``clock_plan``
     - whole bound
     - any flop of ``clock_plan``
     - any cell

The module is the first name in the Module column that the check knows, and
"same FIFO" repeats the module of the row above. Each part of the Routed
bound column is a label from the table above followed by an amount, given in
ns, in periods of the capturing domain ("two local periods", "one domain
period") or in cycles of a named domain ("8 core cycles"). Where several
parts match, the one that names registers at more ends wins, then one that
ends in its own module, and then the tightest. A row that is not built has
no bound, and a path that it would claim fails. Note that registers are told
apart only by their ``always`` block. A path from ``write_gray`` into
``read_pointer``, which shares its block with ``write_gray_meta``, would pass
as a Gray pointer bit.

The last alternatives of the FIFO's reset part cover the FIFO as it was
before the reset branches, when each side took the other's domain reset and
closed flag through a ``sync_bit``, as in the run of bdc1070 below. In that
form a domain reset into a ``sync_bit`` also matches the reset level of a
``sync_bit`` row, and the ``sync_bit`` row wins because the path ends in its
own module. The lane resets that the framers see are an example. Note that
the same alternatives let the FIFO row take any other domain reset that
enters a ``sync_bit`` between two of its domains when no ``sync_bit`` row
lists it.

The delay is the arrival that nextpnr reports at the capturing pin, which
adds clock to output, logic and routing but no clock skew or setup. The
report gives one arrival for each launching domain without naming the
domain, and the check takes the worst of them. For a pin that also has a launch from
its own domain, such as a Gray synchronizer flop with its clear, this can
only overstate the crossing. A pin with fewer arrivals than launching
domains has a crossing that nextpnr did not time, and fails.

nextpnr 0.11.1 has no arc from the write clock to the output of a LUT RAM,
and a write into the member FIFO or elastic FIFO storage never reaches the
reader in its timing. For these paths the check adds the slowest WCK to F
delay of the Trellis timing database for the speed grade (0.823 ns at speed
7) to the arrival at the reading flop, which already holds the route from
the LUT RAM output. The ECLKSYNCB stop and CLKDIVF reset pins have no clock
in nextpnr, and of the edge clock restart only the DDR cells' reset pins are
checked.

The check also fails on a clock net that belongs to no domain, a cell type
that it does not know, a table row that it cannot read, and a netlist and
report that place a cell of the critical paths differently.

``crossing-check-broken`` shows that the check fails. It places and routes
``tests/cases/crossing/crossing_probe.v``, an ``async_fifo``, two
``sync_bit``, a ``sync_pulse`` and a ``right_bank_reset`` between a 90 MHz
and a 50 MHz clock, and checks it against the probe's own table in
``tests/cases/crossing``. The same probe with ``PLANT_UNSYNCHRONIZED``
defined takes one level straight into a flop of the other clock, a copy of
the table bounds the Gray pointer bits at 0.5 ns, and another leaves out the
row of the bank reset. Each must fail with the lines in the matching
``.expected`` file, as must a report without its net timings and a missing
netlist. The target takes about 10 seconds.

The probe's table lists the FIFO's reset and closed flags in rows of their
own, and the check fails the probe on them if those rows are taken out. The
probe's figures below come from ``make -f flow/flow.mk crossing-check-broken``
with ``rtl/shell/right_bank_reset.v`` in ``CROSSING_RTL``, on the branch
that added it (runs/tx-right-reset.md).

.. list-table:: Crossing check with the rows above (``make crossing-check-broken``, and the check on two whole-design runs)
   :header-rows: 1

   * - Input
     - Crossing paths
     - Unmatched
     - Over bound
     - Result
   * - probe, against its own table
     - 20
     - 0
     - 0
     - pass
   * - probe with ``PLANT_UNSYNCHRONIZED``
     - 20
     - 1 (into ``other_seen``)
     - 0
     - fail, as required
   * - probe, Gray pointer bits bounded at 0.5 ns
     - 20
     - 0
     - 5
     - fail, as required
   * - probe, table without the row of ``right_bank_reset``
     - 20
     - 2 (into ``meta`` and ``stable``)
     - 0
     - fail, as required
   * - probe report without net timings, missing netlist
     - none read
     - none read
     - none read
     - fail, as required
   * - whole design, seed 1, built from 901fb70
     - 3,506 into 2,900 pins
     - 0
     - 0
     - pass
   * - whole design, seed 1, built from bdc1070 and checked with its sources
     - 2,891 into 2,515 pins
     - 0
     - 0
     - pass
   * - the run of bdc1070 checked with the sources of 901fb70
     - none read
     - none read
     - none read
     - fail, as required (moved flop locations)

Both whole-design runs used router1 and missed timing, so their delays are
not sign-off figures. The run of 901fb70 reached 87.9 MHz on ``tx_clock``
and 89.6 MHz on ``sdram_clock``, and the run of bdc1070 reached 72.1 MHz on
``tx_clock`` and 96.7 MHz on ``tx_right_clock``. In the run of 901fb70
every path matched a row and was within its bound, the trace capture rows
included, and no crossing was left untimed. The largest figures were 14.85
ns of 40 ns for the member FIFO storage, 9.80 ns of 33 ns for the register
answer fields and 2.67 ns of 10 ns for the client FIFO Gray pointer bits.
The FIFO reset and closed flags reached at most 2.16 ns. 2,852 of the 3,506
paths end on a pin with launches from more than one domain, and for them the
figure is an upper bound. ``make crossing-check`` took 23 seconds.

The run of bdc1070 was built before the reset branches, when each FIFO side
took the other side's domain reset and closed flag through a ``sync_bit``,
so we checked it with ``--root`` on an export of the ``rtl`` folder of
bdc1070. Before the rows for them were added, 53 of its paths matched no
row. They now fall as follows:

.. list-table:: Paths of the run of bdc1070 that the earlier table did not list
   :header-rows: 1

   * - Crossing
     - Paths
     - Matched part
     - Worst
     - Bound
   * - FIFO reset and closed flags, each way, for the member, client and elastic FIFOs
     - 14
     - ``async_fifo`` reset and closed flags
     - 7.12 ns (tx to tx_r, from the ``tx_reset`` root)
     - 10 ns
   * - lane reset into core, through a synchronizer flop that yosys shared between the member FIFOs and the framers' ``lane_reset_sync``
     - 2
     - ``sync_bit`` reset level
     - 2.57 ns
     - 20 ns
   * - power-on reset into the activity dividers
     - 28
     - ``clock_activity`` divider release
     - 1.29 ns (into tx)
     - 10 ns
   * - ``bundle_crossing`` acknowledge, tx to core
     - 4
     - ``bundle_crossing`` request and acknowledge
     - 1.29 ns
     - 10 ns
   * - ``right_lane_elastic`` read pointer, tx_r to tx
     - 5
     - ``async_fifo`` Gray pointer bits
     - 2.42 ns
     - 10 ns

In that run the FIFO reset paths came closer to their bound than any other
crossing, because each side took the other side's reset from the domain's
root. With the branches the same paths start inside the FIFO, and their
worst in the run of 901fb70 is 1.92 ns of 10 ns (core to tx). The
``status_led`` paths now have a row of their own (4 paths, worst 4.72 ns of
16.7 ns in the run of 901fb70), apart from the domain reset levels. The
check took 17 seconds on the run of bdc1070.

FIFO reset
----------

A crossing FIFO is reset as a unit. Each side acts on its own copy of its
domain reset (see `Distribution`_), and that copy is what ``tx_reset`` means
in the steps below. Take a tx reset in mid-traffic, with the client FIFO
holding 40 entries:

1. ``tx_reset`` is asserted asynchronously. The read side clears its pointer
   and its copy of the write pointer at once, and ``read_valid`` goes low.
2. Within two core cycles the core side sees ``tx_reset`` through its two
   synchronizer flops. ``write_ready`` goes low at once, and the core side
   clears its own pointer and its copy of the read pointer at the next core
   edge. Entries written in those two cycles are lost with the rest.
3. ``tx_reset`` is released 16 tx cycles or more after it rose. The core side
   sees the release through its two flops and lifts its closed flag. The tx
   side opens when it sees that flag low through its own two flops, and the
   core side opens when it sees the tx side's closed flag low.

Neither side ever counts against a pointer that the other has cleared. Each
side takes its fill two flops after the pointer synchronizer, four flops from
the other side, while the other side's reset reaches the open flag in two.
The open flag samples the first synchronizer flop beside the second, so it
changes on the same edge as the synchronizer's output, and ``read_valid`` and
``write_ready`` start at flops. A cleared pointer can therefore only reach
the flags of a side that is already closed.

The other side's reset is asserted synchronously because that side is
running. If ``tx_reset`` cleared the core side's pointers directly,
``write_ready`` would fall at an arbitrary time within a core cycle. The
demapper, which samples it, could see it change in its setup window and take
half an action, or leave its own flops metastable. Through two flops the
change comes at a core edge, like every other input of the demapper. The
price is two cycles in which the running side may still write or read words
that are then discarded, which does no harm because the FIFO is emptied as a
unit.

When the clock of one side stops, that side does nothing until the clock
returns, and its own reset still takes effect at once because it is
asserted asynchronously. The other side keeps its clock and closes as soon
as the stopped side's reset reaches it. A lane clock is the only clock that
the board can lose in operation, and its return is always followed by a lane
reset hold, so a lane side is cleared before it opens again.

Resets
------

Every domain reset but tx_r's is built in ``reset_plan`` by a
``domain_reset`` from the causes in the table below. It is asserted
asynchronously, released on the domain's own clock through two flops, and
lasts at least 16 cycles of that clock. The power-on reset is ``reset_n``
passed through the same module on the oscillator, which needs no PLL. The
tx domain has two resets, the transmit lane reset ``tx_lane_reset`` of its
lane output stage and ``tx_reset`` of everything else (see `Transmit lane
reset`_). The tx_r reset is ``tx_lane_reset`` passed through the two flops
of ``right_bank_reset`` in the right elastic FIFO, so it has the causes of
the output stage and lasts at least as long, 16 cycles of the same
frequency.

.. list-table:: Reset causes
   :header-rows: 1

   * - Reset
     - Asserted by
     - Released on
   * - power-on reset
     - ``reset_n`` low
     - ``osc_clk``
   * - ``bridge_reset``
     - power-on reset only
     - ``usb_clk``
   * - ``core_reset``
     - power-on reset, left PLL not locked, ``DOMAIN_RESET`` bit 1
     - ``core_clock``
   * - ``lane_reset[side]``
     - power-on reset, the side's lane monitor, ``DOMAIN_RESET`` bit 2 or 3
     - the side's ``lane_clock``
   * - ``tx_lane_reset``
     - power-on reset, ``tx_edge_ready`` low
     - ``tx_clock``
   * - ``tx_reset``
     - ``tx_lane_reset``, ``DOMAIN_RESET`` bit 4 through its synchronizer and four more tx cycles
     - ``tx_clock``, 18 cycles or more after ``tx_lane_reset``
   * - ``tx_right_reset``
     - ``tx_lane_reset``
     - ``tx_right_clock``, two cycles after ``tx_lane_reset``
   * - ``sdram_reset``
     - power-on reset, left PLL not locked, ``DOMAIN_RESET`` bit 5
     - ``sdram_clock``
   * - activity dividers (lane monitors and the bridge's domain watch)
     - power-on reset only
     - their own clocks, without a synchronizer

The activity dividers are released without a synchronizer because their
clock may be absent at the time, and a late first toggle does no harm.

Distribution
~~~~~~~~~~~~

The last flop of each ``domain_reset`` is the root of its domain's reset, and
it drives little beyond the branches. Every unit instantiates one
``reset_branch`` from the domain reset at its input and resets its own flops
from that copy. Each side of an ``async_fifo`` has its own branch. Data flops
still have no reset.

.. list-table:: reset_branch ports
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clock``
     - in
     - the domain clock
   * - ``root_reset``
     - in
     - the domain reset
   * - ``local_reset``
     - out
     - the unit's copy, set at once by ``root_reset`` and cleared on the first clock edge after it is released

A branch is a single flop, marked ``keep`` so that synthesis does not merge
the copies of a domain back into one net. Every copy in a domain is released
on the same edge, one cycle after the root. The release paths from the root
to the branches, and from each branch to its flops, are timed like any other
path of the domain, because nextpnr times an LSR input as it times a data
input. Each of these paths has a whole cycle.

We chose branches because ``core_reset`` and ``tx_reset`` were the two most
congested nets of the first full routing, and the core's critical path
started at the core reset flop. The synthesized netlist of commit dd19518
hangs 13,387 flip-flop LSR pins on ``core_reset`` and 1,827 on ``tx_reset``,
spread over the whole device. With the branches ``tx_reset`` reaches 45 pins
and ``core_reset`` 5,058, of which 4,836 are in the four resequencers, which
still use the root. The largest of the 122 branches is the core register
block's, with 1,514 pins inside that unit (runs/ooc-closure.md). The lane
output stage now takes ``tx_lane_reset``, and in the synthesized
``tx_path`` (the tx units with the client FIFOs' read side) ``tx_reset``
reaches 20 pins and ``tx_lane_reset`` 23, where ``tx_reset`` alone reached
39.

A global net would have been the other way. nextpnr-ecp5 promotes a net to a
global only when it drives at least five clock pins, so a reset would need a
DCCA in the shell, and nextpnr lets only globals 0 to 7 reach fabric inputs
such as LSR. The full-size run already routes its eight clocks on globals 0
to 7, and nextpnr hands out globals in the order of the DCCA names, so a
reset would get one of them only by the accident of its name. We did not try
it, because the branches need no help from the router.

The tx_r domain is small and sits at the right edge, next to bank 3: the
elastic FIFO's read side and the right DDR cells. Its root used to be a
``domain_reset`` in ``reset_plan``, which the placer kept beside the other
roots and the reset causes at the top of the device, because nothing but one
net pulled it towards its users. Its root is now the second flop of
``right_bank_reset``, and both flops are placed by BEL attributes in the
tile at X 121, Y 80, beside the I/O cell of ``lane_r_clk`` and in the middle
of the lane_r pins (Y 53 to 92). A fixed place is needed, because a root
that the placer may move can end up anywhere along its single route, and
tx_r then has a long path of its own again. The attributes name a tile of
the LFE5U-85F, so they must be moved if the right lanes move to other pins.

.. list-table:: right_bank_reset ports
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clock``
     - in
     - ``tx_right_clock``
   * - ``root_reset``
     - in
     - ``tx_lane_reset``, from its root in ``reset_plan``
   * - ``local_reset``
     - out
     - ``tx_right_reset``, set at once by ``root_reset`` and cleared on the second clock edge after it is released

The reset rules hold with the branches:

- Assertion stays asynchronous, because the root sets every branch without a
  clock.
- Release stays synchronous to the domain clock, and every copy lasts one
  cycle longer than its root, so at least 17 cycles. In tx_r the copies
  last three cycles longer than ``tx_lane_reset``.
- Each FIFO side samples the other side's branch, so the handshake of `FIFO
  reset`_ is unchanged.
- The units of a domain leave reset together, one cycle after the root. A
  flop still on the root (the resequencers, the synchronizers of the
  crossings, ``register_crossing`` and the LED flag register in
  ``armidale_top``) can first change on that same edge,
  so whatever it passes on is sampled a cycle later by a unit that is
  already out of reset. No port therefore accepts a transfer while the logic
  behind it is in reset.

Power on
~~~~~~~~

While ``reset_n`` is low every domain and every activity divider is held.
When it rises, the power-on reset ends 18 oscillator cycles later, the
dividers start, and the bridge comes out of reset on ``usb_clk``. Core and
sdram leave reset when the left PLL has locked. The lane output stage and
tx_r wait until both PLLs have locked and the transmit edge clock restart
has finished, and tx_r follows the output stage by two of its cycles. The
rest of tx follows the output stage 18 cycles later, so the lanes already
send idle when the first slot is asked for.
``DOMAIN_RESET`` is a bridge register and clears only with the bridge, so a
domain that the host holds stays held until power-on.

The lane domains come out last. Each lane monitor keeps ``lane_reset``
asserted until its side's clock has run for 10 µs and the hold that follows
has passed. The aligners then search for the byte boundary, the framers
come into frame and the groups form by themselves.

Transmit lane reset
~~~~~~~~~~~~~~~~~~~

The lane output stage keeps running through a tx reset, so a lane never
stops in the middle of a symbol. The stage is the nine-cycle symbol timing
(``cycle``, ``symbol_load`` and ``symbol_offset``) and the symbol register
``lane_symbol`` in ``lane_scheduler``, the 16 ``lane_transmitter``
serializers, both sides of ``right_lane_elastic`` with tx_r, and the DDR
output cells, which take only the reset of the edge clock restart. It is
reset by ``tx_lane_reset``, from the power-on reset and ``tx_edge_ready``,
and the rest of tx by ``tx_reset``, which ``tx_lane_reset`` also asserts.

The host's tx request (``DOMAIN_RESET`` bit 4) enters tx through a
``sync_bit`` in ``reset_plan``. A cycle later ``reset_plan`` raises
``tx_lane_idle``, the scheduler registers it in the output stage, and from
then on the symbol register loads idle (9'h100) at every edge instead of the
scheduler's symbols. Every lane changes to idle on the same edge, so a slot
is either whole on all lanes or idle on all of them, and the symbol that a
serializer is sending leaves whole. The request asserts ``tx_reset`` four
cycles after the synchronizer, a cycle after the symbol register holds idle.
The flops that feed the symbol register may then be cleared asynchronously,
because the register loads only idle. ``tx_lane_idle`` stays up until
``tx_reset`` is released, however short the request, so every lane sends
idle in its usual slots for the whole reset.

After the release the scheduler asks for no slot until two statuses of every
client have landed and every client holds a range (``range_valid`` from its
transmitter). A ``bundle_crossing`` whose destination was reset delivers its
last value once more, and the status crossing held that value through the
reset, so the first status does not show a ``CLIENT_CONFIG`` written while tx
was in reset. The second was taken by the core after the release. The slots
then start at 0 with the marker flag set, so the first column on the lanes
is a marker on every lane of every client's present range. A client's data
can only follow it, because the client needs its status and then its FIFO
fill before it sends.

With the core running, the core side holds its status request through the
reset, so the first status reaches the scheduler three tx cycles after the
release and the second one handshake later. A synchronizer output follows
its input after at most three cycles of its clock, as in *Microarchitecture*,
section Lane hand-over, and a core cycle is two tx cycles, so the steps take
at most:

.. list-table:: Release of tx_reset to the first marker
   :header-rows: 1

   * - Step
     - tx cycles after the release, at most
   * - first status at the scheduler (two synchronizer flops and the acknowledge flop, on a steady request)
     - 3
   * - acknowledge seen in core, request falls
     - 11
   * - request low seen in tx, acknowledge falls
     - 15
   * - acknowledge low seen in core, request rises with a fresh status
     - 23
   * - second status at the scheduler
     - 27
   * - status landed and counted, slots started
     - 30
   * - first slot request (requests are at most three cycles apart)
     - 33
   * - marker column in the symbol register
     - 40

The first marker column therefore enters the symbol register at most 40 tx
cycles (0.4 µs) after ``tx_reset`` is released. In the scenario
``reset_tx`` it took 30. The left lanes start to send it four cycles later,
and the right lanes after the elastic FIFO as well. If the core is in reset
at the release, its crossing offers nothing, and the slots start two
statuses after the core comes out. Those statuses carry the empty ranges
that a core reset leaves, so slot 0 carries no marker, and each client's
markers start on the ranges that the host then writes.

Lane monitor
~~~~~~~~~~~~

Each side's activity toggle comes from a divider on the lane clock that only
the power-on reset clears. It keeps running while the lane domain is held in
reset, which is what lets a side come back after its clock has been lost.
The toggle changes every 8 lane cycles, one edge per 4.4 core cycles on
average. The lane monitor in the core counts in core cycles:

.. list-table:: Lane monitor
   :header-rows: 1

   * - State
     - ``lane_reset``
     - Leaves when
   * - stopped
     - asserted
     - a toggle edge is seen
   * - waiting
     - asserted
     - 500 core cycles (10 µs) have passed, or back to stopped if 16 core cycles pass without an edge or the loss timeout expires
   * - holding
     - asserted
     - 64 core cycles (1.28 µs) have passed, with the loss timeout ignored
   * - running
     - released
     - no toggle edge for 64 core cycles (1.28 µs), back to stopped

The hold is counted in core cycles because the lane domain's own counters
are held in reset, and the loss timeout is ignored during it so that it
cannot restart itself. The 16-cycle gap rule catches a clock that stutters
as it returns, which the 64-cycle timeout is too slow to see. While the
monitor is in any state but running, the side is marked stopped, its eight
members are out of frame, and ``lane_reset`` is asserted. The monitor
starts in stopped after a core reset, so a core reset also takes both lane
domains through the 10 µs wait and the hold again.

Reset of one domain
-------------------

Any domain but the bridge can be reset alone through ``DOMAIN_RESET``, and
the lane domains are also reset by their monitors. No port accepts a
transfer while the logic behind it is in reset. The effect on traffic is:

.. list-table:: Reset of one domain in mid-traffic
   :header-rows: 1

   * - Domain
     - What stops
     - What the host sees
     - How traffic recovers
   * - core
     - Every group drops. The member FIFOs and client FIFOs close on their far side, so tx squelches every client, and a paced client running when the reset comes may count one ``TX_UNDERFLOWS`` as its FIFO closes. Both lane monitors restart, which holds both lane domains in reset. The reverse overhead outputs are held low.
     - ``DOMAIN_STATUS`` bits 1 to 3 clear, core and lane register accesses answered with status 0x01, core counters cleared
     - After release the lane monitors wait 10 µs and hold for 1.28 µs, the aligners and framers lock, the groups re-form, and each client is unsquelched once its FIFO reaches its target fill.
   * - tx
     - From the first symbol boundary three tx cycles after the request leaves its synchronizer, every output lane sends idle symbols in its usual slots, with no markers and no data, and the forwarded clocks keep running. The lane output stage, the right elastic FIFO and tx_r are not reset. The client FIFOs are reset as a unit, and the core side of each client FIFO closes synchronously. The demapper drops client bytes while its FIFO is closed and counts no overflow. Groups stay aligned.
     - ``tx_reset`` is asserted six or seven tx cycles after the write reaches ``DOMAIN_RESET`` (two synchronizer flops and four more), so ``DOMAIN_STATUS`` bit 4 clears and tx register accesses are answered with 0x01 about 60 ns later than for the other domains. tx counters cleared, ``CLIENT_BYTES`` stops counting.
     - After release the slot numbering restarts from 0 once every client's status has landed twice, so the first column is a marker on every client's range, at most 0.4 µs after the release (see `Transmit lane reset`_). The demapper starts each client with a new first entry, and each client is unsquelched once its FIFO reaches its target fill.
   * - lane_l or lane_r
     - The side's lane receivers stop, its member FIFOs close on the core side, and its eight members go out of frame. Groups that use one of them drop. Groups that use only the other side carry on.
     - ``DOMAIN_STATUS`` bit 2 or 3 clear, lane register accesses answered with 0x01, ``OOF_EVENTS`` and ``GROUP_DROPS`` counted, MST FAIL for the side's members
     - After release the aligners search, the members come into frame, and their groups re-form without host action.
   * - sdram
     - Trace capture and the SDRAM controller. The capture FIFOs and the burst read FIFO are reset as a unit, and the lane sides stop packing once they see the capture's run level fall. Member traffic never waits for capture.
     - ``DOMAIN_STATUS`` bit 5 clear, sdram register accesses and burst reads answered with 0x01, trace registers and ``TRACE_OVERRUNS`` cleared
     - After release the controller runs its 200 µs power-up sequence, and the host can then arm a new capture.
   * - bridge
     - Reset only at power-on, with every other domain.
     -
     -

The bridge learns of a domain's reset through two flops and of a stopped
clock through its own activity watch. A register access that reaches the
bridge within two bridge cycles after a reset ends is therefore answered
with status 0x01, and later ones are carried out. Either answer is correct
for an access in the first cycle after the reset, but the access must never
hang or be answered twice. An access made in the first 1.07 µs after a
domain's clock stops waits until the watch times out and is then answered
with 0x01. A request that was in flight when a reset began is dropped by
``register_crossing``, and its late acknowledge is discarded because its
transfer number no longer matches.
