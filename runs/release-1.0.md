# Release 1.0 runs

A release run is `make full` (`flow/full.sh`) from a clean clone of one
commit with an empty `build/`. It places and routes the design on seeds 1
to 4 side by side (nextpnr-ecp5 with every clock target of the LPF,
router1, static placer, no allow-fail option) beside the full-frame,
full-length and netlist simulations, then packs the committed seed's
bitstream and runs the routed crossing and I/O register checks on it. The
release needs every clock, hold included, met on the committed seed 1 and
on at least one of seeds 2 to 4.

```
cd "$(mktemp -d)" && git clone /path/to/armidale-vcat . && git checkout <commit>
make full
```

Three such runs were made. The second and the third passed, and the third,
at 7fcfca1, is the release, because its RTL has the rate window fix
(`runs/tx-rate-hold.md`).

| Run | Commit | Change from the run before | Seed 1 | Other seeds that met | `make full` |
|---|---|---|---|---|---|
| 1 | 86358ea | | tx 99.2 MHz, missed | 3 and 4 | FAIL in 11,060 s |
| 2 | 9240bb0 | transmitter outputs from flops of their own, trace trigger edge registered | met | 3 | PASS in 12,454 s |
| 3 | 7fcfca1 | rate window reload limited to the first window | met | 2 | PASS in 10,209 s |

## Run 2, at 9240bb0

It started at 07:44 UTC and ended at 11:11 with `full: PASS in 12454 s`.
Synthesis took 521 s, the simulations ended at 08:12, and the four seeds
finished routing between 10:04 and 11:11, after 7,900 to 11,906 s each. Run 3
and other work shared the machine from 08:49.

| Clock | Target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clock | 50.0 | 69.5 | 68.6 | 68.8 | 66.1 |
| lane_clock[0] | 90.0 | 127.0 | 120.4 | 129.0 | 117.8 |
| lane_clock[1] | 90.0 | 116.6 | 110.3 | 107.0 | 128.1 |
| tx_clock | 100.0 | 122.4 | **88.2** | 100.6 | 120.2 |
| tx_right_clock | 100.0 | 142.4 | 141.6 | 142.0 | 130.7 |
| usb_clk | 60.0 | 94.9 | 99.3 | 91.8 | 93.4 |
| sdram_clock | 100.0 | 117.0 | 108.1 | 105.8 | **99.5** |
| osc_clk | 100.0 | 422.1 | 387.4 | 397.9 | 411.5 |
| hold violations | | 0 | 0 | 0 | 0 |
| wall time | | 10,100 s | 9,029 s | 7,900 s | 11,906 s |
| result | | met | not met | met | not met |

Figures in MHz, missed targets in bold.

| Target | Result | Wall time |
|---|---|---|
| `sim-full` | PASS, 2 full-frame scenarios | 117 s |
| `sim-long` | PASS, 5 full-length scenarios | 831 s |
| `sim-netlist` | PASS, `netlist_smoke` with its 66 checks | 761 s, 61 s of it the scenario |
| `pnr-seeds` | PASS: committed seed 1 met, 1 other seed met | 12,429 s |
| `pnr` | PASS, seed 1 packed (1,707,048 bytes) | 3 s |
| `crossing-check` | PASS on seed 1: 3,510 crossing paths into 2,904 pins, none unmatched or over its bound | 17 s |
| `io-register-check` | PASS on seed 1: 115 port bits, 103 with their registers in the I/O cell (24 behind their input delay), 12 without one by the table, no fault | 5 s |

The design packs into 61,451 of 83,640 logic cells (73%), 48,267
flip-flops, 149 of 208 block RAMs, 4 multipliers, 2 PLLs and 115 I/O pins
(seed 1).

```
pnr-seeds: committed seed 1 met, 1 other seed(s) met
==== pnr-seeds: PASS (12429 s, at 12429 s)
==== pnr: PASS (3 s, at 12432 s)
==== crossing-check: PASS (17 s, at 12449 s)
==== io-register-check: PASS (5 s, at 12454 s)
full: PASS in 12454 s
```

### What limits each clock

On seed 1 the tx critical path now starts in client 1's NCO, at its fill
and target compare, crosses 22 rows to the state logic and comes back into
the NCO's phase enables. It is the same kind of path as seed 2's miss and
as seed 3's 100.6 MHz:

```
Info:      logic  0.38  2.67 Source transmit.client[1].transmitter.fill_error_..._CCU2_COMB0.F
Info:    routing  2.27  4.95 Net transmit.client[1].transmitter.fill_error_..._DI[10] (123,25) -> (120,47)
Info:    routing  2.11  7.27 Net transmit.client[1].transmitter.squelched_..._D[1] (120,47) -> (116,21)
Info: 1.91 ns logic, 6.26 ns routing
```

Seed 2 has it over 60 rows (fill compare at row 16, state logic at row 76,
phase enables at row 12, 1.91 ns logic and 9.42 ns routing). The state
logic sits next to the client buffer and the NCO near the top of the right
edge, and every step of the NCO needs the state (`RUN`) and gives the state
its carry, so a round trip between them is in one cycle. Registering the
fill compare and taking the carry for the next slot a slot ahead, with the
NCO keeping its own copy of the state, would leave one route between them
per cycle. That was not done for the release.

Seed 4's sdram miss is a single route from the controller's address
register to the I/O register of `sdram_a[11]`, which is in bank 4 at the
bottom of the device, while the controller sits at the top:

```
Info:   clk-to-q  0.46  0.46 Source controller.io_address_TRELLIS_FF_Q_11.Q
Info:    routing  9.48  9.94 Net controller.io_address[11] (10,5) -> (110,95)
Info: 0.56 ns logic, 9.48 ns routing
```

The two address bits on bank 4 (*Pin and bank plan*) need a pipeline
register of their own between the controller and the pin, fed a cycle
earlier. That is not in the release.

On seed 1 the other clocks are limited by a member FIFO's read pointer
into its framer (core, 3.52 ns logic and 10.88 ns routing), the trace
packers' crossing FIFOs (lane), the right transmit reset (tx_r), the
register crossing into the trace control (sdram), and the bridge's request
data into the transmit reset's counter (usb).

## Run 3, at 7fcfca1

It started at 08:49 UTC, while run 2 was routing, and ended at 11:39 with
`full: PASS in 10209 s`. Synthesis took 448 s, the simulations ended at
09:15, and the four seeds finished routing between 10:38 and 11:38, after
6,129 to 9,739 s each.

| Clock | Target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clock | 50.0 | 63.3 | 66.0 | 66.7 | 64.5 |
| lane_clock[0] | 90.0 | 95.2 | 122.2 | 120.5 | 122.5 |
| lane_clock[1] | 90.0 | 106.2 | 102.1 | 107.3 | 119.2 |
| tx_clock | 100.0 | 109.0 | 107.4 | **93.6** | **99.9** |
| tx_right_clock | 100.0 | 152.7 | 132.1 | 143.2 | 136.4 |
| usb_clk | 60.0 | 98.0 | 88.7 | 103.2 | 78.6 |
| sdram_clock | 100.0 | 107.1 | 110.2 | 115.8 | 111.9 |
| osc_clk | 100.0 | 334.6 | 368.7 | 375.4 | 356.1 |
| hold violations | | 0 | 0 | 0 | 0 |
| wall time | | 7,587 s | 9,697 s | 6,129 s | 9,739 s |
| result | | met | met | not met | not met |

Figures in MHz, missed targets in bold.

| Target | Result | Wall time |
|---|---|---|
| `sim-full` | PASS, 2 full-frame scenarios | 98 s |
| `sim-long` | PASS, 6 full-length scenarios (`runs/full-length.md`) | 738 s |
| `sim-netlist` | PASS, `netlist_smoke` | 718 s, 55 s of it the scenario |
| `pnr-seeds` | PASS: committed seed 1 met, 1 other seed met | 10,189 s |
| `pnr` | PASS, seed 1 packed (1,703,814 bytes) | 2 s |
| `crossing-check` | PASS on seed 1: 3,510 crossing paths into 2,904 pins, none unmatched or over its bound | 15 s |
| `io-register-check` | PASS on seed 1: 115 port bits, 103 with their registers in the I/O cell (24 behind their input delay), 12 without one by the table, no fault | 3 s |

The design packs into 61,518 of 83,640 logic cells (73%), 48,271
flip-flops, 149 of 208 block RAMs, 4 multipliers, 2 PLLs and 115 I/O pins
(seed 1). The full-rate 16-member scenario was also run on this run's
netlist by hand and passed (`runs/netlist-smoke.md`).

```
pnr-seeds: committed seed 1 met, 1 other seed(s) met
==== pnr-seeds: PASS (10189 s, at 10189 s)
==== pnr: PASS (2 s, at 10191 s)
==== crossing-check: PASS (15 s, at 10206 s)
==== io-register-check: PASS (3 s, at 10209 s)
full: PASS in 10209 s
```

Seed 1's tx critical path is the round trip between client 1's state
logic and its NCO that run 2 shows (below), here from row 67 up to row 27
and back:

```
Info:   clk-to-q  0.46  0.46 Source transmit.client[1].transmitter.squelched_..._TRELLIS_FF_Q.Q
Info:    routing  3.11  6.28 Net transmit.client[1].transmitter.squelched_..._Z[2] (117,67) -> (121,27)
Info:    routing  2.69  9.18 Net transmit.client[1].transmitter.squelched_..._Z (121,27) -> (118,63)
Info: 1.29 ns logic, 7.89 ns routing
```

Seeds 3 and 4 miss tx on the same round trip, seed 3 from the NCO's fill
compare (1.91 ns logic, 8.77 ns routing over 54 rows) and seed 4 from the
client buffer's fill (1.85 ns logic, 8.16 ns routing). Seed 1's sdram path
is the read port of a trace capture FIFO's block RAM, which the placer put
on row 70, to its head register at row 18:

```
Info:   clk-to-q  5.05  5.05 Source trace.lane_side[0].fifo.sram_storage.slice[0].wide.ram.storage.0.0.DOB11
Info:    routing  4.29  9.34 Net trace.lane_side[0].fifo.sram_storage.slice_read_data[29] (69,70) -> (54,18)
Info: 5.05 ns logic, 4.29 ns routing
```

The block RAM's read port takes 5.05 ns of the 10 ns, so any block RAM of
the sdram domain read straight into a register far from it is close to the
limit. Seed 1's lane_clock[0] (95.2 MHz) is limited inside the same
FIFO's write side, across 23 columns.

## Run 1, at 86358ea

It started at 04:09 UTC and ended at 07:17 with `full: FAIL in 11060 s`.
The simulations ended at 04:23 (`sim-netlist` failed on a testbench file
list without the `DELAYG` model and passed on its re-run at 6624ef4,
`runs/netlist-smoke.md`), and the four seeds finished routing after 8,597
to 10,574 s each. The pack and the routed checks were run on seeds 1 and 4
(PASS).

| Clock | Target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clock | 50.0 | 67.4 | 65.9 | 68.0 | 68.9 |
| lane_clock[0] | 90.0 | 119.2 | 126.7 | 104.4 | 127.2 |
| lane_clock[1] | 90.0 | 118.0 | 114.4 | 102.4 | 103.3 |
| tx_clock | 100.0 | **99.2** | **92.9** | 116.3 | 105.9 |
| tx_right_clock | 100.0 | 148.8 | 127.4 | 181.6 | 126.0 |
| usb_clk | 60.0 | 91.9 | 84.2 | 88.5 | 99.1 |
| sdram_clock | 100.0 | 107.0 | **98.2** | 107.1 | 111.7 |
| osc_clk | 100.0 | 414.1 | 406.7 | 416.0 | 315.1 |
| hold violations | | 0 | 0 | 0 | 0 |
| wall time | | 9,500 s | 10,574 s | 9,545 s | 8,597 s |
| result | | not met | not met | met | met |

The wall times include nine minutes in which every nextpnr process was
stopped for a CI measurement.

### What failed, and the fix

Seed 1's tx critical path ran inside client 3's transmitter, from its phase
sum at row 11 to its pop decision at row 60:

```
Info:   clk-to-q  0.46  0.46 Source transmit.client[3].transmitter.phase_sum_TRELLIS_FF_Q_24.Q
Info:    routing  2.62  3.08 Net transmit.client[3].transmitter.phase_sum[24] (118,11) -> (116,48)
Info:    routing  2.07  5.36 Net transmit.client[3].transmitter.squelched_..._DI_Q[3] (116,48) -> (106,28)
Info:    routing  2.65  8.22 Net transmit.client[3].transmitter.squelched_..._LUT4_D_Z[3] (106,28) -> (119,60)
Info: 1.50 ns logic, 8.58 ns routing
```

The placement showed why. The transmitter's counters, increment and fill
went straight to the tx register block at the top of the right edge, and
its enable and lane range to the lane scheduler, so the register block
pulled the NCO, the counters and the phase sum up to rows 6 to 14 while
the state logic stayed with the client buffer near row 60. Seed 2's tx
path, which ended at a counter's clock enable at row 16, was of the same
kind. Commit 9240bb0 gives those outputs flops of their own: the scheduler
takes the enable and lane range from kept copies of the status, the
column and underflow counters count a cycle after their events from event
flops, and the increment and fill reach the register block through copies
a cycle late.

Seed 2's sdram miss ran from the capture source register through the
16-way event select of the trace control into its state, 9 levels of logic
across 30 columns. The selected edge is now registered first, so an edge
acts a cycle later, which costs nothing for an asynchronous event.

With both changes every scenario still passes (`make ci` at 9240bb0, 70
scenarios, 2 listed misses, 99.0% line coverage).

## Router time

router1 took 6,129 to 11,906 s a seed in runs 2 and 3, against 8,597 to
10,574 s in run 1 and 3,840 to 5,179 s on run I (cddfaea), with a long tail
of overused wires each time. The cause is not found. Two runs shared the
machine for most of their routing, which adds to the later figures.

## CI at the release

`.ci/run` on a clean clone of 6c19423 (the release RTL of 7fcfca1 with the
netlist run's second scenario and documents) with an empty HOME passed in
9 min 44 s, from 11:14 to 11:24, while seeds 2 and 4 of run 3 were still
routing. Later commits change only documents and run records.

| Lane | Targets | Finished at |
|---|---|---|
| 1 | ci-synth, netlist-cells, netlist-cells-broken, clock-check-broken, crossing-check-broken, io-register-check-broken | 547 s |
| 2 | faults (10 caught, 2 gone) | 357 s |
| 3 | coverage (71 passed, 2 listed misses, 99.0% of 2,869 lines) | 584 s |
| 4 | sim-full, sim-broken-reader | 248 s |
| 5 | docs-check, timing-summary-check, lint, pin-check, unit (27 passed), four-state, four-state-broken, sim-broken-sdram | 367 s |

```
==== coverage: PASS (584 s, at 584 s)
line coverage of rtl/: 2841/2869 lines, 99.0% (minimum 90%)
ci: 18 passed, 0 failed in 584 s
```

After the release run had ended, `.ci/run` on a clean clone of cce0c4c
(documents and run records on top of 6c19423) with an empty HOME and
nothing else running passed the same 18 targets in 5 min 20 s, with the
coverage run (320 s) and synthesis with its probes (247 s) the longest
lanes:

```
line coverage of rtl/: 2841/2869 lines, 99.0% (minimum 90%)
ci: 18 passed, 0 failed in 320 s
```

## Not checked

- Timing with the I/O figures of the data sheet, clock insertion delays and
  the DELAYG taps, none of which the Trellis database gives
  (`doc/budgets.rst`).
- The full-length runs on the ASIC mapping of the clock wrappers.
- The bitstream on a device.
