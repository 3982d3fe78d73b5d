# Out-of-context timing of the demapper and the transmit domain

The GMP demapper (one group) and the whole tx domain (`tx_core`: four client
transmitters with their status crossings, the lane scheduler, 16 lane
transmitters and the tx registers) were synthesized alone and placed and
routed out of context on the LFE5U-85F-7BG554. The targets are 67 MHz for
the demapper and 133 MHz for tx, a third above their clocks. For tx a sixth
above 100 MHz (117 MHz) is the least we accept, and we held ourselves to
120 MHz.

```
yosys -p "read_verilog rtl/core/gmp_demapper.v rtl/core/rate_window.v; \
    synth_ecp5 -nowidelut -top gmp_demapper -json build/demap/d.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/demap/d.json \
    --out-of-context --freq 67 --placer static

yosys -p "read_verilog rtl/common/sync_bit.v rtl/common/bundle_crossing.v \
    rtl/tx/client_transmitter.v rtl/tx/lane_scheduler.v rtl/tx/lane_transmitter.v \
    rtl/tx/tx_registers.v rtl/tx/tx_core.v; \
    synth_ecp5 -nowidelut -top tx_core -json build/demap/t.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/demap/t.json \
    --out-of-context --freq 133 --placer static
```

| Unit | Target | Fmax (routed) | LUT4 | CCU2C | FF | TRELLIS_COMB | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| `gmp_demapper` (FRAME_COLUMNS 256) | 67 MHz | 84.3 MHz | 2,393 | 295 | 3,419 | 3,221 | 0 | 0 |
| `tx_core` (four clients, 16 lanes) | 133 MHz | 132.6 MHz | 4,060 | 582 | 4,127 | 5,550 | 0 | 0 |

```
Info: Max frequency for clock 'core_clock': 84.29 MHz (PASS at 67.00 MHz)
ERROR: Max frequency for clock   'tx_clock': 132.61 MHz (FAIL at 133.00 MHz)
```

The "FAIL" line is nextpnr's verdict against the 133 MHz aim. The tx domain
clears the 120 MHz floor by 12.6 MHz and misses the aim by 0.4 MHz.

## Tx runs

Three changes were needed before tx reached this figure.

| Run | Change | tx Fmax | tx TRELLIS_COMB |
|---|---|---|---|
| 1 | first version, four byte rotators, lane owners decoded from the configuration in one cycle | 105.6 MHz | 6,818 |
| 2 | owners decoded over two register stages, two column shifters shared by two clients each and merged by OR | 94.3 MHz | not kept |
| 3 | multiply and target steps of the rate divider by shift registers instead of variable shifts | 112.0 MHz | not kept |
| 4 | slot request and marker flag registered in the scheduler, NCO sum taken a cycle ahead | 132.6 MHz | 5,550 |

Run 1 failed on the lane owner logic, a 5-bit compare and a priority chain
over four clients that started at the status crossing. The configuration is
static, so it now passes two register stages. The same rework replaced the
four 16-byte rotators (about 2,000 LUTs) by two shifters that each serve two
clients in consecutive cycles. Run 2 then failed in the rate divider, where
the multiply and target steps used shifts by the step number. Run 3 failed
on the slot request, decoded from the cycle count, which ran through the
marker compare and the NCO carry into the clear of 128 column flip-flops.
The remaining critical path (7.5 ns) is the compare of a new status window
against the one in use, which starts the divider.

## Demapper

The demapper met 67 MHz on its first routed run after two synthesis fixes.
Table addressing by a computed index had produced eight MULT18X18D and
5,919 TRELLIS_COMB at 41.3 MHz, so each table entry is now written and read
by a decoded index. A loop variable shared between processes gave yosys
conflicting drivers, and every process now has its own. The critical path
(11.9 ns) runs from the member count through the column marks and the entry
carry into the period counter enable.

## Against the budget

The requirements give 2,200 LUTs to each GMP demapper with its client FIFO
and rate NCO, and 150 to each lane transmitter. The demapper alone takes
3,221 TRELLIS_COMB. A hierarchical synthesis of the final tx domain gives
568 LUTs per client transmitter (318 LUT4 and 125 CCU2C), 2,227 for the
lane scheduler, 29 per lane transmitter and 339 for the tx registers. With a
quarter of the scheduler, each client unit comes to about 4,350 LUTs against
2,200, which is a known issue. The lane transmitters are well inside 150.
In the demapper the 16-byte compaction network, the two entry shifters and
the sixteen phase comparisons take most of the LUTs, and the 11-stage column
delay line that covers the table build takes 1,441 of the flip-flops.

## Not checked here

Hold timing and the paths through the ports are not covered out of context.
The client FIFO (`async_fifo` on four `sram_512x36`) is in neither run, so
its four DP16KD are not confirmed here. The demapper was run only at
FRAME_COLUMNS 256.
