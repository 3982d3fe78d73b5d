# tx_r reset beside its bank, client FIFO head in the block RAM

## Cause

In the release 1.1 run (`runs/release-1.1.md`, 8ee3897) tx_r fell from
152.7 to 121.6 MHz on seed 1. Its critical path was its own reset: the root
flop of tx_r was a `domain_reset` in `reset_plan`, which the placer left in
the reset block at the top centre, and one net took it to the right elastic
FIFO's read side at the bottom right.

```
Info: 0.82 ns logic, 7.41 ns routing    (tx_right_clock, seed 1, (54,4) -> (117,89))
```

On seed 4 tx was limited by a client FIFO's block RAM read port, whose
5.05 ns clock to output left 3.36 ns for the route to a head register 41
columns away.

## Fix

`tx_right_reset` is now `tx_reset` taken through the two flops of
`right_bank_reset` (rtl/shell), which `right_lane_elastic` instantiates
beside its read side. A free root can sit anywhere along its one route, as
the release run shows, so both flops are placed by BEL attributes in the
tile at X 121, Y 80, next to the I/O cell of `lane_r_clk` and in the middle
of the lane_r pins (Y 53 to 92). The long route is now the crossing from
the tx root into the first synchronizer flop, a new row of the Crossings
table (release path, one tx_r period), and tx_r's own paths start at the
bank. tx_r leaves reset two of its cycles after tx. The assertion stays
asynchronous, the release synchronous to `tx_right_clock`, and the elastic
FIFO's sides still take each other's reset branch through two flops.

The client FIFO's head register is now the output register of its four
DP16KD (`sram_512x36_pipelined`, REGMODE OUTREG, OCEB from the head load,
`async_fifo` parameter `HEAD_IN_SRAM`). It loads on the same condition from
the same read register as the head in flops, so every port of the FIFO, and
with it the transmitter, is cycle-identical. The block RAM's clock to output
is 0.84 ns instead of 5.05 ns (Trellis timing database, speed 7), and the
576 fabric head flops are gone. Yosys does not infer the output register,
so the wrapper instantiates the DP16KD in the FPGA synthesis only, with the
pins that yosys gives `sram_512x36`.

## Out-of-context figures

`make -f flow/flow.mk ooc UNIT=<unit> FREQ=133 SEED=<n> BUILD=build/<own
folder>`, with `EXTRA_RTL=flow/ooc/tx_path.v` for `tx_path`, seeds 1 and 2
side by side, static placer, yosys 0.69 and nextpnr-ecp5 0.11.1. Before is
afec80c, after is dc3a7cd. Every clock of a unit is held to 133 MHz, a third
above the 100 MHz of tx and tx_r, so the core side of the client FIFOs is
held far above its 50 MHz.

| Unit | Clock | Before, seeds 1, 2 | After, seeds 1, 2 |
|---|---|---|---|
| `client_fifo` | read (tx) | 160.3, 163.3 | 184.8, 180.6 |
| `client_fifo` | write (core) | 160.2, 158.1 | 160.4, 160.4 |
| `right_lane_elastic` | tx_right_clock | 201.4, 209.8 | 211.8, 207.8 |
| `right_lane_elastic` | tx_clock | 204.5, 201.5 | 207.5, 200.0 |
| `tx_path` | tx_clock | 151.0, 154.0 | 147.6, 166.3 |
| `tx_path` | tx_right_clock | 207.3, 209.2 | 211.5, 210.1 |
| `tx_path` | core_clock | 136.3, 148.2 | 153.1, 158.9 |

Figures in MHz, every one above 133. Before, the client FIFO's read clock
was limited by the block RAM's read port into the head register on both
seeds:

```
Info:   clk-to-q  5.05  5.05 Source fifo.sram_storage.slice[0].wide.ram.storage.0.0.DOB2
Info: 5.05 ns logic, 1.19 ns routing
```

After, it is the request and fill logic beside the SRAM side (5.41 ns,
2.00 ns logic). In `tx_path` the tx critical paths are the same two kinds
before and after, a transmitter's rate divider into its `new_rate` clear and
its `carry` into the buffer's request (6.0 to 6.8 ns), so seed 1's 3.4 MHz
loss is placement noise rather than the change. tx_r is limited
inside the elastic FIFO's read pointer logic (4.7 ns). Out of context the
tx root reaches the bank flops as a tx to tx_r crossing:

```
Info:   clk-to-q  0.46  0.46 Source transmit.reset_out_TRELLIS_FF_Q.Q
Info:    routing  3.20  3.66 Net tx_reset (75,65) -> (121,80)
```

## Checks

On dc3a7cd: `make ci CI_JOBS=3` passed all 19 targets in 697 s, among them
`unit` (46 passed, five of them new: the FIFO with its head in the macro at
two clock ratios, once in the model and once through the DP16KD model of
`tb/netlist`, each beside a twin with its head in flops whose every port
must agree at every edge, and a planted OCEB tied high, which the bench
caught with 3,443 differing edges), `coverage` (80 short-frame scenarios
passed, `trace_overrun` the listed miss, 99.1% of lines), `sim-full` (2
passed), `four-state` (0 unknown of 174,556 samples, tx_r released at
1.83 µs against tx at 1.81 µs), `lint`, `faults` (10 caught, 2 gone, as
before) and `crossing-check-broken` (the probe now carries a
`right_bank_reset`, 20 crossing paths, and fails with 2 unmatched paths
when the row of the bank reset is taken out). The client transmitter's
equivalence bench against release 1.0 passes unchanged, since the
transmitter itself did not change. `make sim-netlist NETLIST_JOBS=3` on the
netlist of that CI run passed `netlist_smoke` and `full_rate_16member`,
with the 16 output-register block RAMs in the DP16KD model (12 min 42 s in
all, 121 s of it the scenarios). The packed design has 48,232 flip-flops
(48,765 at release 1.1) and 58,079 logic cells (58,177), with 16 of the 149
DP16KD in REGMODE OUTREG.

## Full size

The release 1.2 run (`runs/release-1.2.md`, `make full` at afadb86) placed
and routed the change at full size. On seed 1 tx_r went from 121.6 MHz at
release 1.1 to 202.6, limited inside the elastic FIFO's read side within
two columns (2.24 ns logic, 2.70 ns routing), and the crossing from the tx
root at (58,9) into the reset input of `right_bank_reset` at (121,80) took
7.65 ns (0.82 ns logic, 6.84 ns routing) against its bound of one tx_r
period. tx is now limited on seed 1
by the same kind of route, the tx reset from its root to lane transmitter
15 at the bottom edge (0.82 ns logic, 7.14 ns routing, 125.7 MHz). No
client FIFO block RAM read port is among the critical paths of any seed.

## Not run or not checked

- The output register's behaviour in the 36-bit form, with OCEB enabling
  both halves, rests on nextpnr's lowering of PDPW16KD and on our DP16KD
  model, not on a board.
- The BEL attributes name a tile of the LFE5U-85F. Nothing checks that they
  stay beside the lane_r pins if the pin plan changes.
- `sim-long`, `sim-long-asic` and the routed crossing and I/O register
  checks passed on the whole design in the release 1.2 run; `make sim-asic`
  passed at afadb86 (88 scenarios and the listed miss).
