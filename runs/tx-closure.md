# Tx closure across the device

Out of context the tx domain met 133 MHz, but in the whole design tx_clock
missed 100 MHz. The full-design runs differ from the out-of-context ones in
one thing: the client FIFOs' block RAMs are placed with the demappers, the
transmit logic in the middle of the device and the output lanes at both
edges, so the units of tx sit far apart. This round makes every connection
between tx units tolerate one long route per cycle.

## Cause

The last routed runs of the whole design before this work (four seeds,
placed and routed with the clock targets from the RTL that had the reset
branches and the earlier out-of-context fixes) gave these tx figures:

| Seed | tx_clock | tx_right_clock |
|---|---|---|
| 1 | 100.43 MHz | 138.24 MHz |
| 2 | 102.11 MHz | 130.31 MHz |
| 3 | 98.98 MHz (fail) | 136.86 MHz |
| 4 | 107.83 MHz | 132.54 MHz |

Every tx critical path ran through a client FIFO's read side. Seeds 2 to 4
ran from the transmitter's pop decision across the device to the FIFO's
fetch and head register logic, and seed 2 back again into the clock enables
of the 144 head flops:

```
routing  1.66  2.12 Net transmit.slot_request (62,72) -> (89,72)
logic    0.21  2.96 Source transmit.client[3].transmitter.send_LUT4_Z.F
routing  2.81  7.11 Net core.group[3].fifo.fifo.fetch_LUT4_Z_D[2] (83,75) -> (48,89)
logic    0.21  7.32 Source core.group[3].fifo.fifo.sram_storage.head_load_LUT4_Z.F
routing  2.48  9.79 Net core.group[3].fifo.fifo.sram_storage.head_load (48,89) -> (80,79)
1.29 ns logic, 8.50 ns routing
```

Seed 1 ran from the FIFO's head register through its fill sum into the
transmitter's NCO fill term (3.48 ns logic, 6.48 ns routing). The tx_r
critical path (7.2 to 7.7 ns) was the elastic FIFO's own empty test.

## Fix

The transmitter no longer pops the SRAM side. `client_fifo` now feeds
`client_buffer` (rtl/tx), two entries in flops read through a select, which
asks the SRAM side for entries with a request registered at both ends and
takes the words, the valid flag and the fill through a landing register. At
most two entries are asked for, landing or held, and an entry comes back
four cycles after the pop that made room for it, which covers a pop every
second cycle. The fill now counts the buffer and lags three cycles, and a
core reset alone clears the buffer and the fill through a synchronizer. The
empty test of `async_fifo` compares Gray pointers instead of testing the
subtracted count.

Every other connection between tx units is registered at the receiving end:
the status crossings into the transmitters, the slot request (asked a cycle
earlier, one copy for the NCO and one for the column enables in each
client), the columns, squelch flags and lane ranges into the scheduler, the
symbols into each lane transmitter, the lane bits into the right elastic
FIFO and the transmitter status into the register block. The scheduler's
shift steps, whose flags drove 512 column flops, are copied on kept flops,
as are the buffer's read index and the request twins. The elastic FIFO's
reader registers the storage output before it zeroes it. The fill error of
the NCO is registered before the increment sum. The buffer's synchronizer
of the core reset is a new crossing, listed in *Clock and reset plan*,
section Crossings.

`flow/ooc/crossing_levels.py` checks the rule on the synthesized `tx_path`
netlist, counting the logic levels between registers of one clock in
different blocks (a carry chain counting as one):

```
yosys -p "read_verilog -defer <rtl/*/*.v> flow/ooc/tx_path.v" \
    -p "synth_ecp5 -nowidelut -top tx_path -json build/check/tx_path.json"
python3 flow/ooc/crossing_levels.py build/check/tx_path.json --top tx_path \
    --clock tx_clock --clock tx_right_clock \
    --block 'sram\1=group\[(\d)\]\.fifo(\.fifo(\..*)?|\.branch)?' \
    --block 'reader\1=group\[(\d)\]\.fifo\.buffer(\..*)?' \
    --block 'reader\1=transmit_core\.client\[(\d)\]\.transmitter(\..*)?' \
    --block 'lane\1=transmit_core\.lane\[(\d+)\]\.transmitter(\..*)?' \
    --block 'scheduler=transmit_core\.scheduler(\..*)?' \
    --block 'registers=transmit_core\.registers(\..*)?' \
    --block 'elastic=right_elastic(\..*)?'
```

It passes on the final RTL (16,301 register inputs, 12 block pairs at one
level, none above). On the netlist of the
first step of this work, where the buffer still sat in the SRAM side's
instance and the register block read the transmitters directly, it fails
with 7 to 9 levels between the SRAM side and the transmitters and 5 into
the register block.

## Figures

Out of context at 133 MHz, `make -f flow/flow.mk ooc UNIT=tx_core FREQ=133`
and `UNIT=tx_path EXTRA_RTL=flow/ooc/tx_path.v`, seeds side by side, with
yosys 0.69 and nextpnr-ecp5 0.11.1. `tx_path` is the four client FIFOs,
`tx_core` and the right elastic FIFO. Before is fecd5f0.

| Step | `tx_path` tx_clock, seeds 1, 2, 3 | `tx_path` tx_right_clock | `tx_core` tx_clock, seed 1 |
|---|---|---|---|
| before (fecd5f0) | 115.61, 116.18, not run | 140.15, 135.01 | 142.01 |
| buffer of head and spare inside `client_fifo` (not kept) | 106.50, 110.63 | 151.72, 145.77 | 145.14 |
| as above, empty test on Gray pointers | 113.74, 117.88 | | |
| two-entry buffer read through a select (5ed02cb) | 124.98, 130.68 | 158.91, 163.69 | |
| `client_buffer` on its own, register block inputs registered | 123.02, 129.77, 132.45 | 186.57, 181.98, 158.83 | |
| two copies of the slot request per client | 134.28, 123.85, 138.72 | 185.19, 163.99, 180.93 | 143.06 |
| decoded write pointer registered for the count (final) | 134.84, 135.89, 132.42 | 194.51, 202.31, 202.55 | |

Fmax is nextpnr's routed figure in MHz against the 133 MHz aim. Every clock of
the wrapper is constrained to 133 MHz, so the core clock of the FIFOs' write
side shows as a failure in these runs (121 to 133 MHz), although its target
is 50 MHz. The head and spare version lost because the pop decision drove
`head_free`, the enable of 144 head flops, which the placer put between the
transmitter and the FIFO:

```
routing  1.96  6.34 Net group[3].fifo.head_free_LUT4_Z_D[2] (59,59) -> (37,51)
routing  1.69  8.24 Net group[3].fifo.head_free (37,51) -> (61,54)
```

With the final RTL the tx critical paths are inside one unit each: the
scheduler's shifter (seed 1, 7.42 ns with 5.92 ns routing), the
transmitter's send logic (seed 2, 7.36 ns) and the SRAM side's fetch
(seed 3, 7.55 ns). `tx_path` grew from 6,740 to 7,583 TRELLIS_COMB and from
4,930 to 8,211 flip-flops, most of them the buffers (two entries and a landing
register of 144 bits per client) and the scheduler's 512 column registers.

## Tests

On the final RTL, merged with the current main branch: `make lint` (no
warnings), `make unit` (24 benches, the FIFO bench's planted fault still
caught), `make sim-all TB_JOBS=4` (56 passed, `trace_overrun` a listed
miss), `make sim-full` (`full_rate_16member`, the only full-frame scenario,
passes) and `make four-state` (0 unknown of 174,572 samples). Before the
merge the scenarios passed after every step in the table, except
`trace_overrun`, which failed in the same way on fecd5f0.

No scenario reads the TX_UNDERFLOWS counters, so we counted underflows with
a `$display` in a copy of the tree, not committed. Every short-frame
scenario gives the same count on fecd5f0 and with the buffer (7 in all, in
the clock stop and core reset scenarios, where the FIFO empties), and
`full_rate_16member` gives none in either. Its latency check reads 6.17 to
6.69 µs against 6.11 to 6.63 µs before.

## Not checked

The whole design has not been placed and routed with these changes, so the
full-device tx figures are still the four routed runs above. The out-of-
context runs keep the design compact, which is why the crossing check was
added, but the check relies on the register names that survive synthesis
and assigns a register that lost its name to the instance of its module
that its neighbours belong to. The buffer has no unit bench of its own, so
its credit count and its clear on a core reset are covered only by the
top-level scenarios and the simulation assertion in `client_buffer`. The
transmitter's clock-gate enable, which drives 452 flops, remains on the
critical path of some seeds. Hold timing is not reported out of context.
The `tx_path` before figure of seed 3 was not run.
