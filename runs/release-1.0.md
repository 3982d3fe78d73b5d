# Release 1.0 run

The release run is `make full` (`flow/full.sh`) from a clean clone of commit
`86358ea` with an empty `build/`. It placed and routed the design on seeds 1
to 4 side by side (nextpnr-ecp5 with every clock target of the LPF, router1,
static placer, no allow-fail option) beside the full-frame, full-length and
netlist simulations, then packed the committed seed's bitstream and ran the
routed crossing and I/O register checks on it.

```
cd "$(mktemp -d)" && git clone /path/to/armidale-vcat . && git checkout 86358ea
make full
```

It started at 04:09 UTC and ended at 07:17 with `full: FAIL in 11060 s`.
The simulations ended at 04:23, and the place and route of the four seeds
between 06:45 and 07:17, after 8,597 to 10,574 s each. While seed 2 was
still routing, the pack and routed checks were also run by hand on the
finished seeds with the same make targets (`make pnr crossing-check
io-register-check SEED=N`).

## Results

The committed seed 1 met every clock but tx, which it missed by 0.8 MHz,
with no hold violation. Seeds 3 and 4 met every clock with no hold
violation, and seed 2 missed tx (92.9 MHz) and sdram (98.2 MHz). So the
release target, every clock on the committed seed and on at least one of
three others, is not met: two others meet, the committed seed does not.

```
pnr-seeds: committed seed 1 not met, 2 other seed(s) met
==== pnr-seeds: FAIL (11032 s, at 11032 s)
==== pnr: FAIL (0 s, at 11032 s)
==== crossing-check: PASS (23 s, at 11055 s)
==== io-register-check: PASS (5 s, at 11060 s)
full: FAIL in 11060 s
```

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
| wall time | | 9500 s | 10574 s | 9545 s | 8597 s |
| result | | not met | not met | met | met |

Figures in MHz, missed targets in bold. The wall times include placement
(about 15 minutes), and nine minutes from 06:25:35 to 06:34:40 in which
every nextpnr process was stopped for the CI measurement below.

| Target | Result | Wall time |
|---|---|---|
| `sim-full` | PASS, 2 full-frame scenarios | 113 s |
| `sim-long` | PASS, 5 full-length scenarios (`runs/full-length.md`) | 639 s |
| `sim-netlist` | FAIL (below), PASS on its re-run at `6624ef4` | 38 s, re-run 785 s |
| `pnr-seeds` | FAIL: seeds 3 and 4 met, seeds 1 and 2 did not | 8,597 to 10,574 s a seed, 11,032 s in all |
| `pnr` (pack) | seed 1 not packed, because the flow packs only a seed that meets; seeds 3 and 4 packed (1,701,634 and 1,696,723 bytes) | seconds |
| `crossing-check` | PASS on seeds 1 and 4: 3,510 crossing paths into 2,904 pins, none unmatched or over its bound | seconds |
| `io-register-check` | PASS on seeds 1 and 4: 115 port bits, 103 with their registers in the I/O cell (24 behind their input delay), 12 without one by the table, no fault | seconds |

## Report excerpts

Seed 1, the tx critical path. The transmitter of client 3 is spread over
about 50 rows, from its phase sum at row 11 to its pop decision at row 60:

```
Info:   clk-to-q  0.46  0.46 Source transmit.client[3].transmitter.phase_sum_TRELLIS_FF_Q_24.Q
Info:    routing  2.62  3.08 Net transmit.client[3].transmitter.phase_sum[24] (118,11) -> (116,48)
Info:    routing  2.07  5.36 Net transmit.client[3].transmitter.squelched_..._DI_Q[3] (116,48) -> (106,28)
Info:    routing  2.65  8.22 Net transmit.client[3].transmitter.squelched_..._LUT4_D_Z[3] (106,28) -> (119,60)
Info: 1.50 ns logic, 8.58 ns routing
```

Seed 1, the timing summary and the routed checks:

```
tx_clock                      100.0          99.2  UNMET
hold: analysed after routing, 0 violation(s)
crossing_check: 8 domains, 3510 crossing paths into 2904 pins, 0 unmatched
115 port bits: 103 with their registers in the I/O cell (24 of them behind their input delay), 12 without one by the table, 0 fault(s)
```

Critical paths of the committed seed, by clock: core in a group reader
(3.89 ns logic, 10.94 ns routing), lane in the trace packers' FIFOs, tx in
one transmitter (above), tx_r and osc in their reset flops, sdram from the
trigger event synchronizer into trace control, and usb in the bridge to a
data pad's I/O register. Routing is 64 to 88% of each.

## What failed, and the fix

The committed seed missed tx by 0.8 MHz. The pop decision that limited the
tx trial after run I is gone from the top of the list (commit 53f3c49), and
the limit is now the spread of one transmitter's own state logic between
its NCO, near the slot request, and the pop, near its client buffer. Keeping
the pop's inputs in copies beside the buffer, or a region per client for the
transmitter and its buffer, is the next step. It was not tried, because a
run takes over two and a half hours on this netlist and the session ended
before another could finish.

router1 took 8,600 to 9,500 s on the release netlist against 3,840 to
5,179 s on run I's (cddfaea), with a long tail of overused wires. The cause
is not found. The netlist grew by about 1,500 logic cells and 1,900
flip-flops, and the clock gates give many core flops a clock enable of
their own unit, which constrains how flip-flops pack into slices.

## CI at the release

`.ci/run` on a clean clone of `aac4496` (the release RTL, later documents
and the netlist file list fix) with an empty HOME passed in 9 min 0 s. The
release run's four nextpnr processes were stopped (SIGSTOP) from 06:25:35
to 06:34:40 so that nothing else ran, and their wall times include those
nine minutes.

| Lane | Targets | Finished at |
|---|---|---|
| 1 | ci-synth, clock-check-broken, crossing-check-broken, io-register-check-broken | 501 s |
| 2 | faults (10 caught, 2 gone) | 323 s |
| 3 | coverage (70 passed, 2 listed misses, 99.0% of 2,843 lines) | 540 s |
| 4 | sim-full, sim-broken-reader | 219 s |
| 5 | docs-check, timing-summary-check, lint, pin-check, unit (27 passed), four-state, four-state-broken, sim-broken-sdram | 333 s |

```
==== coverage: PASS (540 s, finished at 540 s)
line coverage of rtl/: 2815/2843 lines, 99.0% (minimum 90%)
ci: 16 passed, 0 failed in 540 s
```

## Not checked

- Timing with the I/O figures of the data sheet, clock insertion delays and
  the DELAYG taps, none of which the Trellis database gives
  (`doc/budgets.rst`).
- The full-length runs on the ASIC mapping of the clock wrappers, and more
  than one scenario on the netlist.
- The bitstream on a device.
