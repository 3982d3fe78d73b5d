# Out-of-context closure of the member path, demapper and tx

The last full routing (full-size-pnr.md) left three problems that this round
fixes in RTL: the core and tx resets were the two most congested nets, the
core critical path ran from the core reset flop through a member FIFO's open
flag and the framer into a deskew buffer, and tx_core met 133 MHz out of
context only by a few hundred kHz. Every run below is `make -f flow/flow.mk
ooc` on the LFE5U-85F-7BG554 with yosys 0.69 and nextpnr-ecp5 0.11.1, seed 1
unless a seed is named. "Before" is commit dd19518, "after" is the head of
this work.

```
make -f flow/flow.mk ooc UNIT=gmp_demapper FREQ=67
make -f flow/flow.mk ooc UNIT=tx_core FREQ=133 SEED=2
make -f flow/flow.mk ooc UNIT=member_array FREQ=67 EXTRA_RTL=flow/ooc/member_path.v
```

## Cause and fix

**Resets.** In the synthesized netlist of dd19518, `core_reset` drives
13,387 flip-flop LSR pins and `tx_reset` 1,827. The member FIFO also used
its read reset in `read_valid`, so the reset flop started a data path that
fanned out across the device. Each unit now instantiates `reset_branch`, one
kept flop set by the domain reset and cleared a cycle after it, and resets
its own flops from that copy. In the synthesis after the change `tx_reset`
drives 45 LSR pins and `core_reset` 5,058, of which 4,836 are in the four
resequencers, which still take the root. There are 122 branches, the largest
being the core register block's with 1,514 pins. The crossing FIFO's open
flags are now flops that sample the synchronizers' first stage, so they
change on the same edges as before and `read_valid` and `write_ready` no
longer start at a reset net. The reasons for not using a global are in
*Clock and reset plan*, section Distribution.

**Member path.** The deskew buffer registers the framer's write once more,
so the route from the framer to the block RAMs has a cycle of its own. One
member out of context hides both problems, because its placement is compact.
We therefore also ran `member_array`, all 16 members with their 128 block
RAMs spread over the device and one core reset, as in the full design. Before
the change its core critical path is the full-design path again, from
`core.reset_out` through a FIFO's fetch and the framer's FAS logic, with
11.46 ns of its 14.49 ns in routing. After it, the critical path is the
deskew buffer's read, from block RAM output through the 8-to-1 select and
parity into `read_parity_error`.

**Demapper.** The packing loop in stage C started at `c_above`, selected
`c_above[count]` 16 ways and added it to `q_m` before the fill sum and the
emit and excess compares. The count `c_column_bytes` is now formed in stage B
from one comparison against `lo_m`, which is the table entry that
`c_above[count]` uses, so no cycle is added. The table build then became
critical, and its wraps now come from compares, both z values are formed
before the wrap is known, and the entry of the last byte is merged by OR
instead of a chain of 16 multiplexers.

**Tx.** Four paths were cut in turn: the lane owner decode got a third
register stage for the coverage of each lane, the shifters take their amounts
a cycle early from the scheduler's registered ranges instead of the clients'
status flops, an idle column is cleared in the scheduler instead of by a
synchronous clear of 128 flops driven by the late `send`, and the rate
divider's window tests are registered. None of these is on the byte path
(*Budgets*, section Latency).

## Figures

| Unit | Target | Fmax before | Fmax after | LUT4 / CCU2C / FF before | after | TRELLIS_COMB before, after |
|---|---|---|---|---|---|---|
| `member_path` (one member) | 67 | 86.8 | 92.7 | 401 / 130 / 468 | 403 / 128 / 496 | 743, 741 |
| `member_array` core (16 members) | 67 | 69.0 | 83.0 | 6,985 / 2,080 / 7,145 | 6,949 / 2,048 / 7,733 | 12,427, 12,327 |
| `member_array` lane 0 / lane 1 | 120 | 109.1 / 108.2 | 151.6 / 151.8 | | | |
| `member_framer` | 67 | 105.9 | 111.0 | 133 / 73 / 180 | 133 / 73 / 181 | 313, 313 |
| `deskew_buffer` | 67 | 93.9 | 98.0 | 197 / 42 / 216 | 192 / 42 / 245 | 299, 294 |
| `gmp_demapper`, seeds 1, 2, 3 | 67 | 82.0, 76.3, 78.1 | 113.7, 114.4, 112.2 | 2,393 / 295 / 3,419 | 2,263 / 306 / 3,425 | 3,221, 3,125 |
| `tx_core`, seeds 1, 2, 3 | 133 | 128.8, 131.1, 131.0 | 142.0, 142.4, 141.6 | 4,059 / 582 / 3,699 | 4,104 / 582 / 3,821 | 5,549, 5,594 |
| `group_reader` | 67 | 107.4 | 104.7 | 1,252 / 280 / 1,395 | 1,251 / 280 / 1,396 | 1,948, 1,949 |

Fmax is nextpnr's routed figure in MHz. LUT4, CCU2C and FF are yosys cell
counts, TRELLIS_COMB is nextpnr's. The member path counts include two
TRELLIS_DPR16X4 for the FIFO storage, and the array 32. The group reader
changed only by its reset branch, and its 2.7 MHz are placement noise. The
same demapper logic routed at 105.8 MHz before a signal was renamed, so a
single run carries several MHz of such noise. `tx_core` at 128.8 MHz before
is lower than the 132.6 MHz of ooc-demapper-tx.md, because that record used
an earlier netlist.

Critical paths after the change, from the nextpnr logs:

| Unit | Start | End | Logic cells | Delay |
|---|---|---|---|---|
| `member_path` | `slice.deskew.block[0].ram.storage.0.0.DOB5` | `slice.deskew.read_parity_error` | 7 | 10.79 ns, 4.28 ns routing |
| `member_array` | `member[5].slice.deskew.block[7].ram.storage.0.0.DOB1` | `member[5].slice.deskew.read_parity_error` | 6 | 12.05 ns, 5.75 ns routing |
| `gmp_demapper` | `fifo_closed` (the `restart` flop) | `period` clock enable | 11 | 8.80 ns, 5.52 ns routing |
| `tx_core` | `scheduler.shift_second` | `scheduler.shifted` | 5 | 7.04 ns, 5.54 ns routing |
| `group_reader` | `scan_start` | `advance` clock enable | 9 | 9.55 ns, 6.85 ns routing |

and before it:

| Unit | Start | End | Logic cells | Delay |
|---|---|---|---|---|
| `member_path` | `slice.fifo.read_pointer` | `oof_events` clock enable | 18 | 11.52 ns, 8.22 ns routing |
| `member_array` | `core.reset_out` | `member[8].slice.framer` state clock enable | 15 | 14.49 ns, 11.46 ns routing |
| `gmp_demapper` | `c_above` | `period` clock enable | 15 | 12.20 ns, 7.89 ns routing |
| `tx_core` | `scheduler` lane range flop | `scheduler.lane_index` | 8 | 7.77 ns, 5.27 ns routing |
| `group_reader` | `acc_start_any` | `position` | 36 | 9.31 ns, 5.10 ns routing |

Logic cells count every LUT4 and carry cell on the path. Two report lines of
the array, before and after:

```
Info: Max frequency for clock 'core_clock': 69.00 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock 'core_clock': 83.02 MHz (PASS at 67.00 MHz)
```

## Tests

`make lint`, `make unit` (12 benches), `make sim-all` (25 short-frame
scenarios against the bit-exact model, reset_core, reset_tx and reset_lane_l
among them), `make sim-full`, `make four-state` and `make four-state-broken`
pass on the final RTL. Two unit benches changed with the RTL. The deskew
bench waits one cycle after its reset, because the buffer's own copy of the
reset ends a cycle later, and it expects `write_position` one cycle after each
write. The FIFO bench checks `read_valid` and `write_ready` against the
synchronized reset flops rather than the old combined reset wires, and its
planted fault now removes the write reset from the read side's open flag.
The bench still catches that fault.

## Not checked

The whole design has not been placed and routed with these changes, so the
full-device figures and the congestion of the reset roots are estimates from
synthesis and from the array. Hold timing is not reported out of context.
The deskew buffer's read select and parity are now the critical path of the
member array at 83.0 MHz, and a full device takes about a third of that back.
It was not changed, because the resequencer expects read data two cycles
after `read_enable`. The resequencers still take the core reset root, and
they hold most of its remaining load.
