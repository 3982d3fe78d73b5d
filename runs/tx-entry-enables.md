# Tx after run I: buffer entry enables, shifter and gate enable

Run I (commit cddfaea) met tx_clock on seeds 1 and 4, but with the least
margin of any clock: 106.5 MHz on seed 1, 114.8 on seed 4, and a miss on
seed 3 (99.9 MHz against 100). This round reads the tx paths of those three
routed runs and removes the three structures that limited them.

## Cause

On seeds 1 and 3 the critical path was inside one client buffer. A request
lands in the buffer's landing register, and the landed flag and the write
index were decoded into the enables of the two 144-bit entries. The entry
flops are pulled one way by the landing register next to the client FIFO's
block RAMs, and the other way by the transmitter that reads them, so on run I
they were spread over up to 60 columns. The decoded enable was placed among
the entries at one end, and the path crossed the device twice:

```
seed 1, 9.39 ns, 0.88 ns logic, 8.52 ns routing
clk-to-q  0.46  0.46 Source core.group[3].fifo.buffer.fifo_valid_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
routing   3.88  5.57 Net core.group[3].fifo.buffer.fifo_valid_TRELLIS_FF_DI_Q_LUT4_D_Z[1] (107,63) -> (58,86)
routing   3.62  9.39 Net ..._TRELLIS_FF_DI_Q_LUT4_C_Z (58,86) -> (104,62)
                     Sink core.group[3].fifo.buffer.entry_one_TRELLIS_FF_Q_130.CE
seed 3, 10.01 ns, 9.34 ns routing
routing   4.61  5.07 Net core.group[0].fifo.buffer..._TRELLIS_FF_DI_Q[1] (115,59) -> (34,69)
routing   4.72 10.01 Net ..._LUT4_C_1_Z (34,69) -> (115,56)
                     Sink core.group[0].fifo.buffer.entry_zero_TRELLIS_FF_Q_128.CE
```

The client FIFOs of groups 2 and 3 had their block RAMs at X 33 to 49 on
row 82 (seed 1), and groups 0 and 3 at X 15 to 31 on seed 3, while the
transmitters sat on the right edge. On seed 4 the critical path was the lane
scheduler's shifter, five LUT levels from a shift step copy to a column
register, 8.71 ns with a last route of 2.79 ns. Ranking every tx endpoint of
the three runs by its routed arrival (from `detailed_net_timings` of the
reports) gave the same three groups near the top on every seed: the entry
enables (9.1 to 10.0 ns), the client transmitters' clock-gate enable into
the rate divider's enables (8.2 to 9.3 ns), and the shifter (8.2 to 8.9 ns).

Out of context the same RTL reaches 132 to 136 MHz, because `tx_path` keeps
the block RAMs next to the transmitters. It did show the gate enable and the
shifter once the entry enables were fixed, which is how the order of the
steps below came about.

## Fix

- `client_buffer`: the entry enables (`load_zero`, `load_one`) are flops,
  four kept copies per entry, set a cycle ahead from the buffer's own copy
  of the request. A landing request writes the free entry whether or not it
  brought a word, and only a word that came moves the count and the write
  index. The entry written is always free, because held entries and
  requests in flight never add up to more than two. The flag bits of the
  head have their own copy of the read index.
- `lane_scheduler`: each shifter has two stages, the client select with a
  shift of 0 to 3 bytes, then a shift by whole words with the clear of an
  idle column. The symbols reach the lane transmitters a cycle later, so
  `symbol_load` moves to cycles 2, 4, 6 and 8. This adds one tx cycle
  (10 ns) to the byte path (*Budgets*, Stages added for timing).
- `client_transmitter`: the clock-gate enable is a flop (`gate_open`), set
  from the same terms a cycle late, and also in the cycle after a status
  lands, which is the first in which `running` can rise. A new rate window
  starts the divider a cycle later. This is the only change in that file,
  in its own commit (e893b1e), beside the clock gate and NCO work that goes
  on there.

## Figures

Out of context, `make -f flow/flow.mk ooc UNIT=tx_path
EXTRA_RTL=flow/ooc/tx_path.v FREQ=133 SEED=<n> BUILD=<own folder per
seed>`, three seeds side by side, yosys 0.69 and nextpnr-ecp5 0.11.1. Every
clock of the wrapper is constrained to 133 MHz, so the FIFOs' core side
shows as a failure (120 to 135 MHz against its real 50 MHz target).

| Step | tx_clock, seeds 1, 2, 3 | tx_right_clock, seeds 1, 2, 3 | TRELLIS_FF | TRELLIS_COMB |
|---|---|---|---|---|
| before (5b22c1f) | 134.84, 135.89, 132.42 | 194.51, 202.31, 202.55 | 8,211 | 7,583 |
| entry enables from flops (16cd1d6) | 129.17, 128.57, 127.49 | 202.55, 208.12, 201.29 | 8,247 | 7,573 |
| shifter in two stages (4ac1a49) | 135.83, 134.57, 136.15 | 197.24, 201.69, 189.83 | 8,510 | 7,521 |
| gate enable from a flop (e893b1e) | 137.44, 147.45, 152.35 | 179.28, 202.92, 202.76 | 8,514 | 7,529 |

Figures in MHz. The "before" runs reproduce the final figures of
runs/tx-closure.md exactly. The first step alone is slower out of context,
because the buffer was never the limit there: the gate enable, four LUT
levels up to its net of 452 loads and two after it, became the critical
path on all three seeds:

```
logic    0.21  3.98 Source transmit_core.client[0].transmitter.clock_enable_LUT4_Z.F
routing  1.67  5.65 Net transmit_core.client[0].transmitter.clock_enable (64,51) -> (80,47)
setup    0.36  7.84 Source transmit_core.client[0].transmitter.quotient_TRELLIS_FF_Q_39.LSR
```

Seed 4 was run later for the first and last rows only: 139.00 MHz before
and 136.84 MHz after (tx_right_clock 206.87 and 200.24), so over four seeds
the slowest goes from 132.4 to 136.8 MHz and the mean from 135.5 to
143.5 MHz. Seed 4 alone is slower after, by 2.2 MHz, which is within the
spread between seeds.

With all three changes the tx critical paths are inside the transmitter and
its buffer: the state and squelch logic into a counter enable (seed 1,
7.28 ns, seven levels) and the pop decision into the buffer's request
(seeds 2, 3 and 4, 6.56 to 7.31 ns, six or seven levels, two of them in
the buffer). The slowest seed, 136.8 MHz, is 37% above 100 MHz.

`flow/ooc/crossing_levels.py` with the blocks of runs/tx-closure.md passes
on the final `tx_path` netlist (16,165 register inputs, none above one
level between blocks).

## Full design

The whole design was synthesized at e893b1e (543 s) and placed and routed
on seeds 1 and 3 with every clock target (`make -f flow/flow.mk pnr-seeds
SEEDS="1 3"`), while other jobs shared the machine. It packs into 59,771
logic cells and 46,517 flip-flops (59,848 and 46,214 at cddfaea), with the
same 149 block RAMs. The routed figures were not in when this record was
written.

## Tests

On the final RTL: `make lint` (no warnings), `make unit` (24 passed, the
planted faults caught), `make sim-all TB_JOBS=3` (56 passed, `trace_overrun`
a listed miss) and `make four-state` (0 unknown of 174,572 samples, as before). The scenarios ran once, on the
three changes together, not after each step.

## Not checked

- `sim-full` and `coverage` were not run. The line coverage of the new
  buffer and shifter lines is not measured.
- The ASIC mapping (`make sim-asic`) was not run. The gate now opens from a
  flop there too, which the latch-based gate accepts, but no scenario shows
  it.
- The crossing-level check counts levels between instances, so it cannot
  see one instance's registers spread across the device, which is what run
  I showed. The entry enables are now flops, but the head test still runs
  from the entries through the read select and the transmitter's decision
  back to the buffer's count, and its length in the full design depends on
  where the placer puts the entries.
- The next steps in `client_transmitter`, not made here: register
  `running`, and decode the head's first-entry and period flags into two
  flags as an entry lands, so that the pop decision starts one or two levels
  later. Both touch the state machine next to the clock gate work.
