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

## NCO and state logic, after release 1.0

The release runs (runs 1 to 3 of the release record) missed tx_clock on seeds with
88.2, 93.6 and 99.9 MHz, and on every seed the tx critical path ran inside
one `client_transmitter`, between its NCO near the top of the right edge
and its state logic beside the client buffer. Two paths had logic on both
sides of the long route. The fill and target compare shared the carry chain
of `fill_error` in the NCO, went to the state decode and came back into the
phase enables, because the phase was cleared on the edge that enters RUN.
And `phase_sum[24]` went from the NCO to `wanted`, whose result goes on to
the buffer's pop, so the placer put `wanted` between the two (run 1,
seed 1).

```
Info:   clk-to-q  0.46  0.46 Source transmit.client[1].transmitter.squelched_..._TRELLIS_FF_Q.Q
Info:    routing  3.11  6.28 Net transmit.client[1].transmitter.squelched_..._Z[2] (117,67) -> (121,27)
Info:    routing  2.69  9.18 Net transmit.client[1].transmitter.squelched_..._Z (121,27) -> (118,63)
```

### Fix

The two halves now exchange only flops, each loaded through logic at one
end. `carry` is a flop of its own, bit 24 of the NCO's sum, read only by
`wanted`. The state logic compares the fill with `state_target`, a kept copy
of `target` loaded with it, next to the buffer. The NCO steps on `nco_run`
and `nco_started`, set from the state logic's next state, and on its own
copies of the slot request and marker flag. The phase is cleared a cycle
later than before, on `nco_started`, and the adder takes zero for the phase
in that cycle, so every sum is unchanged. The divider starts on its own copy
of `status_seen`. `run` (state == RUN beside the buffer) and `status_seen`
are kept as well, because at fabf147 synthesis merged them into `nco_run`
and the divider's copy, one flop each again for both halves.

The sum for the next slot is not taken a slot ahead, as the release record
suggested. That would need the increment of the cycle before the slot a
cycle early, which puts the fill term's clamp and the phase sum in one
cycle, and an increment a cycle older would change the outputs.

A count of the word-level cells that lie on both an NCO-to-NCO and a
state-to-state path (yosys `proc; flatten` of the transmitter alone, flops
grouped by name, a script in the build folder, not committed) gives 3 for
7fcfca1 (the `>=` compare, its AND with `rate_known`, and the divider's
start term) and 0 for 65614f8.

### Equivalence

`tb_client_transmitter` (in `make unit`) runs the new module and the one of
7fcfca1 (a generated copy with its module renamed, `tb/unit/reference/make_reference.sh`) side by side on random
status words, heads, fill and slot requests, scheduler-like or random, with
resets in mid-traffic, and compares every output every cycle. On 65614f8,
400,000 cycles in the FPGA mapping of the clock gate and 100,000 in the ASIC
mapping pass:

```
tb_client_transmitter: 400000 cycles, 232896 in RUN, 2091 entries to RUN with a slot in their first cycle, 1675 without, 99342 pops, 3717 underflows
PASS tb_client_transmitter
```

Three planted changes each failed it: no zero for the phase in the first
cycle of RUN (the one `make unit` keeps), `>` for `>=` in the fill compare,
and a phase load that ignores the marker.

### Figures

`make -f flow/flow.mk ooc UNIT=tx_path EXTRA_RTL=flow/ooc/tx_path.v FREQ=133
SEED=<n> BUILD=build/<own folder per seed>`, three seeds side by side,
yosys 0.69 and nextpnr-ecp5 0.11.1. The `ooc` rule needs `EXTRA_RTL` to find
`tx_path`. As before, nextpnr ends with an error because the FIFOs' core
side is held to 133 MHz (120 to 131 MHz against its real 50 MHz).

| RTL | tx_clock, seeds 1, 2, 3 | tx_right_clock, seeds 1, 2, 3 | TRELLIS_FF | TRELLIS_COMB |
|---|---|---|---|---|
| before (1a1f60a, the RTL of 7fcfca1) | 143.41, 142.65, 137.63 | 195.20, 202.27, 205.63 | 8,760 | 7,638 |
| NCO and state split (c6ccd8d) | 147.25, 141.76, 152.44 | 205.00, 188.79, 197.28 | 8,812 | 7,830 |
| divider's own `status_seen` (fabf147) | 143.84, 147.86, 140.79 | 215.47, 204.12, 207.77 | 8,812 | 7,810 |
| `run` and `status_seen` kept (65614f8) | 150.51, 142.17, 152.23 | 210.08, 207.51, 210.53 | 8,820 | 7,827 |

Figures in MHz. The slowest seed goes from 137.6 to 142.2 MHz and the mean
from 141.2 to 148.3 MHz, 42% above 100 MHz. Before, seeds 2 and 3 ended
in the transmitter's state decode and pop, three levels in the transmitter
and five in the buffer (7.01 and 7.27 ns):

```
Source transmit_core.client[2].transmitter.squelched_..._TRELLIS_FF_CE_Q_TRELLIS_FF_Q.Q
Net transmit_core.squelched[2] (71,41) -> (71,41)
Net group[2].fifo.buffer.read_enable_LUT4_Z_B[3] (71,42) -> (72,42)
Sink group[2].fifo.buffer.request_TRELLIS_FF_Q.DI
2.12 ns logic, 4.89 ns routing
```

After, no tx critical path is in a transmitter. At 65614f8 they are the
SRAM side's fetch (seeds 1 and 2, 6.64 and 7.03 ns) and the right elastic
FIFO's write pointer into its closed flag (seed 3, 6.57 ns), and at fabf147
also a block RAM read port into the head register (6.95 ns, 5.05 ns of it
the read port). Out of context the transmitter's halves sit together, so
these runs cannot show the round trip itself, and the gain above is mostly the state decode that `run` and
`carry` take out of the pop. Each transmitter gains about 47 LUTs, 24 of
them the zero for the phase, and 15 flip-flops.
`flow/ooc/crossing_levels.py` with the blocks above passes on the netlist
of 65614f8 (16,613 register inputs).

### Tests

On 65614f8: `make lint` (no warnings), `make unit` (30 passed, the new bench
and its planted fault among them), `TB_JOBS=3 make sim-all` (71 passed, the
two listed misses `client_disable_enable` and `trace_overrun`) and
`make four-state` (0 unknown of 174,572 samples). The same passed on c6ccd8d,
and `make unit` on fabf147.

### Not checked

The whole design has not been placed and routed with this change, so
whether it removes the misses of the release seeds is not known. The bench
compares against one earlier version on random inputs, which is not a proof
of equivalence, and no formal check was run. `sim-full`, `coverage` and
`sim-asic` were not run. The word-level count above depends on register
names and is not part of the flow.
