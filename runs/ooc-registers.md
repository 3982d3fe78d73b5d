# Core register block with the counter bank

The last full synthesis had put 6,954 LUTs into the host bridge, registers
and counters against an estimate of 3,000, and the nets of `core_registers`
were among the most congested of the device. Every 32-bit counter of the core
(kept in the framers, deskew buffers, demappers and in `core_registers`
itself) fed one read multiplexer of about 200 registers. We moved the counters
into `counter_bank`, one `sram_512x36` behind a read-modify-write sweep with a
small pending count per counter, and gave the register read path one
registered stage per level of selection. The design is described in
*Microarchitecture*, section Registers and counters.

## Out of context

Both units were placed and routed alone at 67 MHz, a third above the core
clock, before the change (commit dd19518) and after it (commit 293b893). The
after run of `core_registers` includes the counter bank. The before run does
not include the counters that the framers, deskew buffers and demappers kept,
so the in-hierarchy figures below are the fair comparison.

```
make -f flow/flow.mk ooc UNIT=core_registers FREQ=67
make -f flow/flow.mk ooc UNIT=counter_bank FREQ=67
```

| Unit | Commit | Fmax (routed) | LUT4 | CCU2C | FF | DP16KD | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|
| `core_registers` | dd19518 | 94.1 MHz | 4,277 | 710 | 1,558 | 0 | 5,883 |
| `core_registers` with the bank | 293b893 | 130.6 MHz | 2,349 | 154 | 1,117 | 1 | 2,771 |
| `counter_bank` alone | 293b893 | 124.6 MHz | 1,014 | 148 | 742 | 1 | 1,416 |

LUT4, CCU2C, FF and DP16KD are the cell counts from `synth_ecp5`, and
TRELLIS_COMB is nextpnr's count. Two lines from the runs of `core_registers`:

```
before: Info: Max frequency for clock 'core_clock': 94.09 MHz (PASS at 67.00 MHz)
after:  Info: Max frequency for clock 'core_clock': 130.60 MHz (PASS at 67.00 MHz)
```

Before, the critical path ran from the registered read index through the
read multiplexer into `local_read_data`, 10.6 ns with 8.7 ns of it routing.
After, it runs from the block RAM's read data (5.05 ns clock to output, no
output register) through the forwarding multiplexer into the bank's add
stage, 7.7 ns.

## In the hierarchy

The whole design was synthesized with the hierarchy kept, as for the LUT
table of *Budgets*, at both commits:

```
yosys -p "read_verilog -defer <every file of rtl/>; hierarchy -top armidale_top -chparam FRAME_COLUMNS 256; \
    synth_ecp5 -nowidelut -noflatten -top armidale_top; stat"
```

LUTs count a CCU2C as two. The bridge row sums its modules over their instances, and the unit rows below it give one instance.

| Module | Instances | LUTs before | LUTs after | FF before | FF after |
|---|---|---|---|---|---|
| `core_registers` | 1 | 5,728 | 1,187 | 1,558 | 378 |
| `counter_bank` | 1 | | 1,479 | | 708 |
| `register_master`, `usb_bridge`, `register_crossing`, `lane_registers`, `tx_registers` | 1, 1, 4, 2, 1 | 1,254 | 1,254 | 786 | 786 |
| Host bridge, registers and counters | | 6,982 | 3,920 | 2,344 | 1,872 |
| `member_framer` | 16 | 284 | 178 | 180 | 87 |
| `deskew_buffer` | 16 | 195 | 163 | 108 | 76 |
| `gmp_demapper` | 4 | 2,840 | 2,743 | 3,341 | 3,282 |
| Whole design | | 59,055 | 53,390 | 44,505 | 41,797 |

The register path fell by 3,062 LUTs and the units by 2,596 more, 5,665 in
all with small changes elsewhere. The design now has 145 DP16KD.

## Not checked

The register path is still 920 LUTs above the estimate of 3,000. The three
lane and transmit register blocks and the bridge make up 1,254 of it, and we
did not touch them. The change has not been placed and routed in the full
design, so its effect on the congestion that started it is not measured.
Hold timing is not covered out of context.
