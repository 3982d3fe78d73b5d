# Release 1.1 runs

A release run is `make full` (`flow/full.sh`) from a clean clone of one
commit with an empty `build/`. It places and routes the design on seeds 1
to 4 side by side (nextpnr-ecp5 0.11.1 with every clock target of the LPF,
router1, static placer, no allow-fail option) beside the full-frame,
full-length and netlist simulations, then packs the committed seed's
bitstream and runs the routed crossing and I/O register checks on it. The
release needs every clock, hold included, met on the committed seed 1 and
on at least one of seeds 2 to 4, and aims at all four.

```
cd "$(mktemp -d)" && git clone /path/to/armidale-vcat . && git checkout 8ee3897
make full
```

Every run below was on one machine (15 cores, 47 GB) shared with other
work. The baseline ran beside the first release run and the helpers'
simulations, and the second release run beside a heap placer run, CI and
diagnostic place-and-route runs, so wall times are only roughly comparable.
router1's iteration count does not depend on the load.

| Run | Commit | Started (UTC) | Result |
|---|---|---|---|
| baseline | 1a1f60a (RTL of release 1.0) | 16:58 | `make -f flow/flow.mk pnr-seeds`: every clock of every seed exactly as in release 1.0 run 3 |
| 1 | 5f818ec | 19:08 | stopped at 20:06, no seed left the static placer (`runs/static-placer-block-rams.md`) |
| heap | 74e642f (RTL of 5f818ec) | 20:07 | `PLACER=heap make full`: seed 2 failed to place, seed 1 routed in 1,300,073 iterations and 7,507 s and missed lane_clock[0] (82.0 MHz), seeds 3 and 4 still routing at landing |
| 2 | 8ee3897 | 20:41 | `full: FAIL in 7626 s`: every seed meets every clock with no hold violation, the crossing check as committed fails on an I/O cell without a clock and passes on the same routed seed 1 with the fix of fce3592 |
| 3 | afec80c (RTL of 8ee3897, the crossing check of fce3592) | later, on another machine of the same kind | `full: PASS in 16303 s`: every seed's clocks exactly those of run 2, seeds taking 7,327 to 15,598 s, 3,510 crossing paths, 104 of 115 port bits in I/O cells |

Run 3 is the release 1.1 run that passes as a whole at one commit. It was
made on another machine of the same kind, and its figures are those reported
for that run; its logs are not in this repository. Its seeds took about twice
as long as run 2's on this machine.

## What changed since release 1.0

| Change | Commits | Record |
|---|---|---|
| Transmitter NCO and state logic exchange only flops, outputs cycle-identical to release 1.0 | c6ccd8d, fabf147, 65614f8 | `runs/tx-closure.md` |
| Output register behind every sdram-domain block RAM read port, FIFO write count from both outcomes of a push | 8c52e88, bd27f5b | `runs/sdram-closure.md` |
| `sdram_a[11:10]` on the first two pins of bank 1 instead of bank 4 | e812016 | *Budgets*, Pins |
| Peak delay from the group readers' shared scan into a 16-word peak store, parity pending count of 8 bits | 0eb1534, da4b9c7, c4cef0d | `runs/deskew-additions-luts.md` |
| SRAM models with the collision check, the counter bank's read skipped on its own write, `no_rw_check` | 6494d49, 80c022b, ec88a50 | `runs/sram-collision.md` |
| A disabled client keeps its lanes and markers | c2af18a, 476ea40 | `runs/client-restart.md` |
| `usb_rxf_n` registered in its I/O cell, `usb_txe_n` through its I/O cell's delay | b006bde | `runs/io-registers.md` |
| A copy of each member byte per group for the crossbar | 5e53a0c | `runs/router-time.md` |
| The deskew buffer's write address and word registered per block RAM | 8ee3897 | `runs/static-placer-block-rams.md` |

## Run 2, at 8ee3897

It started at 20:41 UTC and ended at 22:48 with `full: FAIL in 7626 s`.
Synthesis took 401 s and the simulations ended at 21:11. Placement took
545 to 732 s of annealing after the static placer's 562 to 564 iterations,
and the seeds finished routing between 21:58 and 22:47, after 3,815 to
7,196 s each. Every seed met every clock with no hold violation.

```
pnr-seeds: committed seed 1 met, 3 other seed(s) met
==== pnr-seeds: PASS (7599 s, at 7599 s)
==== pnr: PASS (4 s, at 7603 s)
==== crossing-check: FAIL (19 s, at 7622 s)
==== io-register-check: PASS (4 s, at 7626 s)
full: FAIL in 7626 s
```

The crossing check at 8ee3897 fails on seed 1:

```
FAIL clock net unconnected (at usb_txe_n$tr_io$IOL) belongs to no domain of the Clocks table
crossing_check: FAIL, 1 failure(s)
```

`usb_txe_n` now goes through the input delay of its I/O cell with no
register there, and the check took every I/O logic cell for a clocked one.
An I/O cell without a clock is now treated as combinational (fce3592), and
the check passes on the same routed files. So the run failed on this target
alone, and the release is 8ee3897's RTL with the check of fce3592.

| Clock | Target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clock | 50.0 | 68.9 | 65.0 | 64.0 | 65.0 |
| lane_clock[0] | 90.0 | 119.4 | 139.1 | 136.6 | 126.7 |
| lane_clock[1] | 90.0 | 121.3 | 112.0 | 105.3 | 127.7 |
| tx_clock | 100.0 | 122.0 | 107.4 | 117.5 | 119.0 |
| tx_right_clock | 100.0 | 121.6 | 151.3 | 143.0 | 122.7 |
| usb_clk | 60.0 | 93.1 | 95.8 | 89.9 | 88.5 |
| sdram_clock | 100.0 | 117.3 | 113.6 | 115.7 | 120.2 |
| osc_clk | 100.0 | 374.7 | 501.5 | 354.9 | 376.2 |
| hold violations | | 0 | 0 | 0 | 0 |
| router1 | | 2,827 s | 6,338 s | 5,101 s | 3,671 s |
| wall time | | 3,815 s | 7,196 s | 6,051 s | 4,743 s |
| result | | met | met | met | met |

Figures in MHz, missed targets in bold.

| Target | Result | Wall time |
|---|---|---|
| `sim-full` | PASS, 2 full-frame scenarios | 98 s |
| `sim-long` | PASS, 7 full-length scenarios and the listed miss `rules_latest_held_skew_limit_full` | 785 s |
| `sim-netlist` | PASS, `netlist_smoke` and `full_rate_16member` on the synthesized netlist | 895 s, 129 s of it the scenarios |
| `pnr-seeds` | PASS: committed seed 1 met, 3 other seeds met | 7,599 s |
| `pnr` | PASS, seed 1 packed (1,669,762 bytes) | 4 s |
| `crossing-check` | FAIL at 8ee3897 on the I/O cell of `usb_txe_n`; PASS with fce3592 on the same files: 3,510 crossing paths into 2,904 pins, none unmatched or over its bound | 19 s |
| `io-register-check` | PASS on seed 1: 115 port bits, 104 with their registers in the I/O cell (26 behind their input delay), 11 without one by the table, no fault | 4 s |

The design packs into 58,177 of 83,640 logic cells (69%), 48,765
flip-flops, 149 of 208 block RAMs, 4 multipliers, 2 PLLs and 115 I/O pins.

### What limits each clock

The transmitter's round trip no longer limits tx on any seed. On seed 1 the
tx critical path is the transmit register block's read multiplexer, fed
from the register crossing 53 columns away:

```
Info:   clk-to-q  0.46  0.46 Source registers.crossing[4].link.local_address_TRELLIS_FF_Q_3.Q
Info:    routing  4.83  5.29 Net local_address[40] (66,4) -> (119,37)
Info: 1.29 ns logic, 6.91 ns routing
```

On seed 4 it is a client FIFO's block RAM read port, whose 5.05 ns
clock-to-output leaves 3.36 ns for the route to the head register:

```
Info:   clk-to-q  5.05  5.05 Source core.group[0].fifo.fifo.sram_storage.slice[3].wide.ram.storage.0.0.DOB4
Info:    routing  3.36  8.41 Net core.group[0].fifo.fifo.sram_storage.slice_read_data[130] (58,82) -> (99,67)
Info: 5.05 ns logic, 3.36 ns routing
```

The sdram clock is limited by the trace control's event and register
logic on both seeds (117.3 and 120.2 MHz), not by a block RAM read port or
an address pin. tx_r fell from 152.7 to 121.6 MHz on seed 1, limited by the
right transmit reset's route across the device (7.41 ns from (54,4) to
(117,89)). The core clock is limited by a demapper's enable and fill logic
(3.97 ns logic, 10.55 ns routing).

## Before and after

Release 1.0 figures are run 3 of `runs/release-1.0.md` (7fcfca1). The
baseline run on this machine gave every clock of every seed exactly as run
3 did.

| Clock | Target | 1.0 seed 1 | 1.1 seed 1 | 1.0 seed 2 | 1.1 seed 2 | 1.0 seed 3 | 1.1 seed 3 | 1.0 seed 4 | 1.1 seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clock | 50.0 | 63.3 | 68.9 | 66.0 | 65.0 | 66.7 | 64.0 | 64.5 | 65.0 |
| lane_clock[0] | 90.0 | 95.2 | 119.4 | 122.2 | 139.1 | 120.5 | 136.6 | 122.5 | 126.7 |
| lane_clock[1] | 90.0 | 106.2 | 121.3 | 102.1 | 112.0 | 107.3 | 105.3 | 119.2 | 127.7 |
| tx_clock | 100.0 | 109.0 | 122.0 | 107.4 | 107.4 | **93.6** | 117.5 | **99.9** | 119.0 |
| tx_right_clock | 100.0 | 152.7 | 121.6 | 132.1 | 151.3 | 143.2 | 143.0 | 136.4 | 122.7 |
| usb_clk | 60.0 | 98.0 | 93.1 | 88.7 | 95.8 | 103.2 | 89.9 | 78.6 | 88.5 |
| sdram_clock | 100.0 | 107.1 | 117.3 | 110.2 | 113.6 | 115.8 | 115.7 | 111.9 | 120.2 |

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| later change, LUTs per controller, flattened | 162.1 | 37.1 |
| later change, LUTs per controller, hierarchical | 171.8 | 38.9 |
| flattened synthesis, LUTs (LUT4 + 2 per CCU2C) | 57,872 (1a1f60a) | 54,509 |
| flip-flops, flattened synthesis | 48,419 (1a1f60a) | 48,914 |
| packed logic cells | 61,518 | 58,177 |

The later change's figures are the whole design synthesized as committed
and from the copy that `flow/without_later_change.py` writes
(`runs/deskew-additions-luts.md`, attempt 2 at c4cef0d, whose later-change
RTL is that of 8ee3897).

Router time on the same machine, the baseline of the release 1.0 RTL
against run 2:

| Seed | 1.0 router1 | 1.0 iterations | 1.1 router1 | 1.1 iterations |
|---|---|---|---|---|
| 1 | 5,596 s | 1,052,353 | 2,827 s | 824,918 (22% fewer) |
| 2 | 7,013 s | 1,092,265 | 6,338 s | 1,100,553 (1% more) |
| 3 | 4,643 s | 993,092 | 5,101 s | 1,064,082 (7% more) |
| 4 | 7,200 s | 1,102,429 | 3,671 s | 869,642 (21% fewer) |

## Not run or not checked

- The heap placer run did not finish before landing. Its seed 2 did not
  place and its seed 1 missed lane_clock[0] (82.0 MHz, every other clock
  met, core 64.2, tx 104.2, sdram 101.7), after 1,300,073 router1
  iterations against the static placer's 824,918 on the next netlist. It is
  not a release run, and the static placer stays the flow's default.
- The full-length runs on the ASIC mapping, and more than two scenarios on
  the netlist.
- Wall times of the two runs are under different loads. The iteration
  counts are the fair comparison.
