# Release 1.3 run

A release run is `make full` (`flow/full.sh`) from a clean clone of one
commit with an empty `build/`. It places and routes the design on seeds 1
to 4 side by side (nextpnr-ecp5 0.11.1 with every clock target of the LPF,
router1, static placer, no allow-fail option) beside the full-frame,
full-length and netlist simulations of the FPGA mapping and the full-length
runs of the ASIC mapping, then packs the committed seed's bitstream and
runs the routed crossing and I/O register checks on it. Each seed's summary
now also gives the routed `usb_txe_n` path from its I/O cell into the
fabric (`flow/input_path_check.py`), and a seed over its budget fails. The
release needs every clock, hold included, met on the committed seed 1 and
on at least one of seeds 2 to 4, and aims at all four.

```
cd "$(mktemp -d)" && git clone /path/to/armidale-vcat . && git checkout 2ec9559
make full
```

The run was on a machine of 15 cores and 47 GB, beside two clean-clone CI
runs (of 2ec9559 and 4779a24, 14 minutes each), `make sim-asic`,
`make unit-luts` and `make model` in its first hour, and a layout of an
earlier commit of the same repair (below) in its first half hour.

## What changed since release 1.2

| Change | Commits | Record |
|---|---|---|
| The lane output stage (symbol timing, symbol register, serializers, right elastic FIFO, tx_r) has a reset of its own; the host's tx request is synchronized and the lanes go idle at a symbol boundary before `tx_reset` asserts; after the release the slots restart from 0 once two statuses of every client have landed | ca11074 | this record |
| Shift amounts from the register of the lane indexes; a client sends data only once its range has been unchanged and wholly its own for 8 tx cycles; short columns | 68bb471, 5576e16 | this record |
| Short client FIFO entries 1 µs after their first byte; direct sending below a target fill of 8 entries; the first rate window from the sums after 1, 2, 4 and 8 frames | 0592bbe, 2472ce2, 99e3574, b9248e0, 45a3161, b86dc38 | this record |
| The bridge prepares each pin value for a refused and a taken byte, and `usb_txe_n` selects between them in one LUT; a prefetch word pops the readback FIFO; a pre-place step keeps the select LUTs beside the pins | 2b36338, 668d122, 53f5864, 5c96f2f | `runs/usb-txe-path.md` |
| The constraint check, constraint faults in the pin plan generator, and the input path check of every seed | 1300f30, fbf4ec7, 5d947b3, adcd9b1 | `runs/input-path-and-constraints.md` |
| The peak sample assertion's bound where the member and its leading member both pause | 7840b1d | this record |

## A layout of the repair with the old bridge

Seed 1 of the repair's RTL before the bridge change (the integration of
the tx, slow-client and test branches, placed and routed as the pnr rule
does it) met every clock (core 65.0, lane 123.8 and 108.8, tx 115.2, tx_r
189.5, usb 89.0, sdram 109.7 MHz, no hold violation) and failed only the
new input path check, which decided that the bridge change was needed:

```
input path usb_txe_n: 9.61 ns from its I/O cell to trace.readback.fifo.sram_storage.slice[0].genblk1.wide.ram.storage.0.0.CEB against 8.53 ns, OVER
   routing  2.11  6.28  ... -> trace.readback.fifo.fetch_LUT4_Z.D
   routing  2.83  9.31  trace.readback.fifo.fetch_LUT4_Z.F -> ...ram.storage.0.0.CEB
  227 register inputs reached, clocked by usb_clk
```

Its routing took 970,000 iterations and 6,435 s of wall time beside the
helpers' simulations.

## The release run, at 2ec9559

It started at 06:35 UTC on 23 December and ended at 08:25 with
`full: PASS in 6583 s`. Synthesis took 490 s. The simulations ended at
07:29 (sim-full 167 s, sim-long 2,124 s, sim-long-asic 2,435 s beside them,
sim-netlist 912 s). Placement took 336 to 451 s of annealing after the
static placer, and the seeds finished routing between 07:51 and 08:25,
after 4,013 to 6,059 s each. Every seed met every clock with no hold
violation, and the `usb_txe_n` path was within its budget on every seed.

```
==== sim-full: PASS (167 s, at 167 s)
==== sim-long: PASS (2124 s, at 2291 s)
==== sim-long-asic: PASS (2435 s, at 2435 s)
==== sim-netlist: PASS (912 s, at 3203 s)
==== pnr-seeds: PASS (6561 s, at 6561 s)
==== pnr: PASS (3 s, at 6564 s)
==== crossing-check: PASS (16 s, at 6580 s)
==== io-register-check: PASS (3 s, at 6583 s)
pnr-seeds: committed seed 1 met, 3 other seed(s) met
full: PASS in 6583 s
```

| Clock | Target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clock | 50.0 | 67.1 | 67.6 | 63.3 | 68.8 |
| lane_clock[0] | 90.0 | 120.2 | 125.4 | 116.8 | 125.5 |
| lane_clock[1] | 90.0 | 136.7 | 122.7 | 121.7 | 127.4 |
| tx_clock | 100.0 | 117.7 | 101.0 | 118.7 | 102.7 |
| tx_right_clock | 100.0 | 191.4 | 181.5 | 185.1 | 188.5 |
| usb_clk | 60.0 | 93.3 | 96.3 | 99.2 | 89.8 |
| sdram_clock | 100.0 | 111.4 | 112.3 | 116.4 | 120.4 |
| osc_clk | 100.0 | 413.6 | 326.6 | 338.5 | 423.2 |
| hold violations |  | 0 | 0 | 0 | 0 |
| `usb_txe_n` path (8.53 ns) |  | 3.33 ns | 3.12 ns | 2.99 ns | 2.98 ns |
| router1 |  | 5,242 s | 3,406 s | 4,963 s | 3,255 s |
| router1 iterations |  | 1,119,159 | 855,110 | 1,047,280 | 845,555 |
| wall time |  | 6,059 s | 4,097 s | 5,782 s | 4,013 s |
| result |  | met | met | met | met |

Figures in MHz unless given in ns. Router1 and wall times are nextpnr's
own (`Router1 time`) and `/usr/bin/time`'s for the whole nextpnr run.

| Target | Result | Wall time |
|---|---|---|
| `sim-full` | PASS, 10 full-frame scenarios, among them `slow_client_two_lanes_full` and `slow_client_one_lane_full` | 167 s |
| `sim-long` | PASS, 14 full-length scenarios, no listed miss | 2,124 s |
| `sim-long-asic` | PASS, the same 14 on the ASIC mapping of the clock wrappers | 2,435 s |
| `sim-netlist` | PASS, `netlist_smoke` and `full_rate_16member` on the synthesized netlist | 912 s, 138 s of it the scenarios |
| `pnr-seeds` | PASS: committed seed 1 met, 3 other seeds met | 6,561 s |
| `pnr` | PASS, seed 1 packed (1,693,692 bytes) | 3 s |
| `crossing-check` | PASS on seed 1: 8 domains, 3,485 crossing paths into 2,900 pins, none unmatched or over its bound | 16 s |
| `io-register-check` | PASS on seed 1: 115 port bits, 104 with their registers in the I/O cell (26 behind their input delay), 11 without one by the table, no fault | 3 s |

Seed 1's placement is drawn in `runs/release-1.3-placement.png`, and
*Floorplan* gives its unit bands, block RAM rows and critical paths.

Synthesis (`make synth`, flattened, 490 s) gives 46,429 LUT4, 5,025 CCU2C
(56,479 LUTs, counting a CCU2C as two) and 48,921 flip-flops, with 149
DP16KD. nextpnr packs it into 60,339 of 83,640 logic cells (72%), 48,772
flip-flops, 149 of 208 block RAMs, 4 multipliers, 2 PLLs and 115 I/O pins
(seed 1's `Device utilisation`).

The `usb_txe_n` path on seed 1, from its summary:

```
input path usb_txe_n: 3.33 ns from its I/O cell to usb_pad[7].pad$IOL.TXDATA0 against 8.53 ns, met
  20 register inputs reached, clocked by usb_clk
```

The host's tx request synchronizer (row 19, bridge to tx) is 1.55 ns
against 10 in the crossing check, and the tx_r reset's release path from
the transmit lane reset (row 13) 5.00 ns against 10, where release 1.2's
from the tx reset was 7.30 ns.

### What limits each clock

Seed 1's critical path of each clock, from the `Critical path report for
clock` sections of its `nextpnr.log`:

| Clock | Path | Logic, routing (ns) |
|---|---|---|
| core_clock | the register block's copy of a client's lane count to group 1's demapper enable check (99,59), then 4.86 ns across the device to (19,78) into a FIFO word register's reset | 2.90, 12.01 |
| lane_clock[0] | trace capture FIFO 0's write pointer through its carry chain into its closed flag | 2.89, 5.43 |
| lane_clock[1] | trace capture FIFO 1's closed flag logic, one net from (120,4) to (99,6) | 1.71, 5.61 |
| tx_clock | client 0's FIFO read request in the client FIFO buffer (110,60) to the transmitter's state logic (111,43) and back into its underflow flop | 1.92, 6.58 |
| tx_right_clock | inside the right elastic FIFO's write-closed logic, within three rows | 1.92, 3.31 |
| sdram_clock | the trace trigger source through the stop logic, one net from (60,11) to (42,17) | 1.92, 7.06 |
| usb_clk | the register crossings' acknowledge and answer logic in the register master, ten LUTs within (71,2) to (78,9), into a register enable | 2.54, 8.18 |
| osc_clk | inside the power-on reset | 0.88, 1.54 |

On seeds 2 and 4 tx is limited by the client FIFO's fill through the
transmitter's fill-against-target compare, its state logic and back, at
9.90 and 9.74 ns:

```
Info:   clk-to-q  0.46  0.46 Source core.group[2].fifo.buffer.fill_TRELLIS_FF_Q_8.Q
Info:    routing  1.16  1.62 Net client_read_fill[21] (114,7) -> (116,5)
Info:    routing  3.28  5.93 Net transmit.client[2].transmitter.underflow_LUT4_D_1_B_LUT4_A_B[3] (117,5) -> (112,52)
Info: 2.75 ns logic, 7.15 ns routing
```

That compare is the direct and paced sending's exit from its idle wait
(HOLD) and the paced fill wait (FILL). The carry chain sits beside the
FIFO buffer's fill flops and its result crosses 47 rows to the state
logic. Registering it a cycle ahead would take it off the path; it was not
changed after the run.

## Before and after

| Clock | Target | 1.2 seed 1 | 1.3 seed 1 | 1.2 seed 2 | 1.3 seed 2 | 1.2 seed 3 | 1.3 seed 3 | 1.2 seed 4 | 1.3 seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clock | 50.0 | 66.1 | 67.1 | 59.5 | 67.6 | 57.2 | 63.3 | 66.3 | 68.8 |
| lane_clock[0] | 90.0 | 127.0 | 120.2 | 125.6 | 125.4 | 126.1 | 116.8 | 130.8 | 125.5 |
| lane_clock[1] | 90.0 | 112.6 | 136.7 | 118.5 | 122.7 | 122.5 | 121.7 | 123.5 | 127.4 |
| tx_clock | 100.0 | 125.7 | 117.7 | 111.6 | 101.0 | 116.1 | 118.7 | 122.7 | 102.7 |
| tx_right_clock | 100.0 | 202.6 | 191.4 | 209.4 | 181.5 | 199.7 | 185.1 | 216.0 | 188.5 |
| usb_clk | 60.0 | 81.2 | 93.3 | 96.3 | 96.3 | 95.2 | 99.2 | 89.1 | 89.8 |
| sdram_clock | 100.0 | 118.9 | 111.4 | 106.5 | 112.3 | 110.8 | 116.4 | 110.3 | 120.4 |
| router1 iterations | | 846,069 | 1,119,159 | 1,001,407 | 855,110 | 1,038,417 | 1,047,280 | 912,136 | 845,555 |

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| flattened synthesis, LUTs (LUT4 + 2 per CCU2C) | 55,014 | 56,479 |
| flip-flops, flattened synthesis | 48,600 | 48,921 |
| packed logic cells | 58,756 | 60,339 |
| packed flip-flops | 48,451 | 48,772 |
| hierarchical count, LUTs (`make unit-luts`) | 57,869 | 59,301 |
| `usb_txe_n` path, seed 1 | not measured (8 LUTs, 227 register inputs) | 3.33 ns (1 LUT, 20 register inputs) |

The lowest figure of each clock over the four seeds moves from 57.2 to 63.3
MHz for the core clock, from 111.6 to 101.0 for tx, from 81.2 to 89.8 for
usb and from 106.5 to 111.4 for sdram. tx on seeds 2 and 4 is now 1.0% and
2.7% above its target, by the compare above; on seeds 1 and 3 it is 17.7%
and 18.7% above. The tx reset no longer limits tx on any seed, since the
lane transmitters take the transmit lane reset. usb gains on seed 1 from
the bridge's shorter paths.

## Not run or not checked

- `make model` is not part of `make full`. It passed at 4779a24 (the
  release RTL; the models do not read it), with each of the twelve broken
  variants failing as it must, in 1 min 47 s.
- The netlist runs two scenarios with zero delays; the full-length runs are
  in the RTL of both mappings, not on the netlist.
- Nothing checks that the BEL tile of `right_bank_reset` or the region of
  `flow/bridge_region.py` stays beside its pins if the pin plan changes.
- The tx reset, range change and slow-client scenarios run in CI at 64
  columns (two slow-client ones at 256 in `sim-full`); none is among the
  full-length runs.
