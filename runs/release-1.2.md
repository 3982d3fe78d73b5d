# Release 1.2 runs

A release run is `make full` (`flow/full.sh`) from a clean clone of one
commit with an empty `build/`. It places and routes the design on seeds 1
to 4 side by side (nextpnr-ecp5 0.11.1 with every clock target of the LPF,
router1, static placer, no allow-fail option) beside the full-frame,
full-length and netlist simulations of the FPGA mapping and the full-length
runs of the ASIC mapping, then packs the committed seed's bitstream and
runs the routed crossing and I/O register checks on it. The release needs
every clock, hold included, met on the committed seed 1 and on at least one
of seeds 2 to 4, and aims at all four.

```
cd "$(mktemp -d)" && git clone /path/to/armidale-vcat . && git checkout afadb86
make full
```

Both runs were on machines of one kind (15 cores, 47 GB). Run 1 shared
its machine with a CI run and other place-and-route runs.

| Run | Commit | Started (UTC) | Result |
|---|---|---|---|
| 1 | afadb86 | 06:01 | stopped before 07:37 when its machine was shut down, with sim-full, sim-long, sim-long-asic and sim-netlist passed and seed 1 routed (every clock met, the figures of run 2 to the digit), seeds 2 to 4 still routing; its logs went with the machine |
| 2 | afadb86 | 07:38 | `full: PASS in 6813 s`: every seed meets every clock with no hold violation, the bitstream packs, the crossing and I/O register checks pass, and every simulation passes |

Run 2 is the release 1.2 run. It was started on a new machine of the same
kind, from a clean clone of afadb86 with no `build/`. The machine ran
nothing else but a clean-clone CI run of 0f8a833 (a later commit with the
same RTL) in the run's first 12 minutes and `make model` for a minute and a
half at about 09:00.

## What changed since release 1.1

| Change | Commits | Record |
|---|---|---|
| The skew limit drops a group only after 8,192 core cycles (164 µs) over it, counted again at every exclusion; a far distance still drops at once | e5b4bab, 066cf90 | `runs/skew-limit-wait.md` |
| Clock monitor loss timeout of 64 core cycles instead of 256 | 89df23d | `runs/full-length.md`, Idle member lost at and below the skew limit |
| `CLIENT_CONFIG` writes that would share a lane, move an enabled client's lanes or run past lane 15 are refused and counted in `CLIENT_REFUSALS`; a lane stays with its owner in tx until its range lets it go | 0a1aacf, ebffe04, 5ba3bfe | `runs/lane-guard.md`, `runs/lane-rules.md` |
| The tx_r reset is released by two flops placed by BEL attributes beside bank 3; each client FIFO's head word is its block RAMs' output register | dc3a7cd, 3bd72c1 | `runs/tx-right-reset.md` |

## Run 2, at afadb86

It started at 07:38 UTC and ended at 09:31 with `full: PASS in 6813 s`.
Synthesis took 423 s. The simulations ended at 08:21 (sim-full 132 s,
sim-long 1,823 s, sim-long-asic 2,071 s beside them, sim-netlist 623 s).
Placement took 375 to 414 s of annealing after the static placer, and the
seeds finished routing between 08:42 and 09:31, after 3,426 to 6,363 s
each. Every seed met every clock with no hold violation.

```
==== sim-full: PASS (132 s, at 132 s)
==== sim-long: PASS (1823 s, at 1955 s)
==== sim-long-asic: PASS (2071 s, at 2071 s)
==== sim-netlist: PASS (623 s, at 2578 s)
==== pnr-seeds: PASS (6788 s, at 6788 s)
==== pnr: PASS (4 s, at 6792 s)
==== crossing-check: PASS (17 s, at 6809 s)
==== io-register-check: PASS (4 s, at 6813 s)
pnr-seeds: committed seed 1 met, 3 other seed(s) met
full: PASS in 6813 s
```

| Clock | Target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clock | 50.0 | 66.1 | 59.5 | 57.2 | 66.3 |
| lane_clock[0] | 90.0 | 127.0 | 125.6 | 126.1 | 130.8 |
| lane_clock[1] | 90.0 | 112.6 | 118.5 | 122.5 | 123.5 |
| tx_clock | 100.0 | 125.7 | 111.6 | 116.1 | 122.7 |
| tx_right_clock | 100.0 | 202.6 | 209.4 | 199.7 | 216.0 |
| usb_clk | 60.0 | 81.2 | 96.3 | 95.2 | 89.1 |
| sdram_clock | 100.0 | 118.9 | 106.5 | 110.8 | 110.3 |
| osc_clk | 100.0 | 426.4 | 362.7 | 493.1 | 408.7 |
| hold violations |  | 0 | 0 | 0 | 0 |
| router1 |  | 2,681 s | 4,973 s | 5,658 s | 3,645 s |
| router1 iterations |  | 846,069 | 1,001,407 | 1,038,417 | 912,136 |
| wall time |  | 3,426 s | 5,685 s | 6,363 s | 4,381 s |
| result |  | met | met | met | met |

Figures in MHz, missed targets in bold. Router1 and wall times are
nextpnr's own (`Router1 time`) and `/usr/bin/time`'s for the whole
nextpnr run.

| Target | Result | Wall time |
|---|---|---|
| `sim-full` | PASS, 8 full-frame scenarios (among them the five lane guard scenarios and `jc_errors_all_members_full`) | 132 s |
| `sim-long` | PASS, 14 full-length scenarios, no listed miss | 1,823 s |
| `sim-long-asic` | PASS, the same 14 on the ASIC mapping of the clock wrappers | 2,071 s |
| `sim-netlist` | PASS, `netlist_smoke` and `full_rate_16member` on the synthesized netlist | 623 s, 115 s of it the scenarios |
| `pnr-seeds` | PASS: committed seed 1 met, 3 other seeds met | 6,788 s |
| `pnr` | PASS, seed 1 packed (1,665,747 bytes) | 4 s |
| `crossing-check` | PASS on seed 1: 8 domains, 3,491 crossing paths into 2,899 pins, none unmatched or over its bound | 17 s |
| `io-register-check` | PASS on seed 1: 115 port bits, 104 with their registers in the I/O cell (26 behind their input delay), 11 without one by the table, no fault | 4 s |

Synthesis (`make synth`, flattened, 423 s) gives 45,112 LUT4, 4,951 CCU2C
(55,014 LUTs, counting a CCU2C as two) and 48,600 flip-flops, with 149
DP16KD. nextpnr packs it into 58,756 of 83,640 logic cells (70%), 48,451
flip-flops, 149 of 208 block RAMs, 4 multipliers, 2 PLLs and 115 I/O pins
(seed 1's `Device utilisation`).

### What limits each clock

Seed 1's critical path of each clock, from the `Critical path report for
clock` sections of its `nextpnr.log`:

| Clock | Path | Logic, routing (ns) |
|---|---|---|
| core_clock | group 0's reader, from its scan register (88,36) through the distance, minimum and maximum logic into an accumulator's enable | 4.68, 10.45 |
| lane_clock[0] | trace packer 0's capture settings (63,11), 47 columns to channel 3's arrival logic (16,14) | 1.92, 5.96 |
| lane_clock[1] | trace capture FIFO 1's write pointer through its pointer carry chain into its closed flag, within 6 columns | 2.86, 6.03 |
| tx_clock | the tx reset, one net from the tx root in the reset block to lane transmitter 15 | 0.82, 7.14 |
| tx_right_clock | the right elastic FIFO's read pointer through the fetch carry chain, within two columns | 2.24, 2.70 |
| sdram_clock | a trace port flop (21,3) through the controller's command choice and bank 0's activate logic | 1.92, 6.49 |
| usb_clk | the bridge's word count (64,4) out to a LUT beside the readback FIFO (90,3) and back to its byte count (56,3), into the I/O register of `usb_data[1]` | 2.64, 9.68 |
| osc_clk | inside the power-on reset | 0.88, 1.47 |

tx is now limited by its own reset, as tx_r was at release 1.1:

```
Info:   clk-to-q  0.46  0.46 Source resets.transmit.reset_out_TRELLIS_FF_Q.Q
Info:    routing  7.14  7.60 Net tx_reset (58,9) -> (107,93)
```

The tx reset's crossing into the reset input of `right_bank_reset`, bound
by one tx_r period, is 7.30 ns in the crossing check (row 13, release path)
and 7.65 ns with the flop's setup in nextpnr's cross-domain report on
seed 1:

```
Info:    routing  6.84  7.30 Net tx_reset (58,9) -> (121,80)
Info:                          Sink right_elastic.right_reset.stable_TRELLIS_FF_Q.LSR
Info:      setup  0.36  7.65 Source right_elastic.right_reset.stable_TRELLIS_FF_Q.LSR
```

No client FIFO block RAM read port is among the critical paths of any seed.
On the other seeds tx is limited by the tx reset again on seed 3 (0.82 ns
logic, 7.80 ns routing from (46,11) to (113,90), 116.1 MHz), by group 2's
read buffer in front of its client FIFO on seed 2 (1.08 ns logic, 7.87 ns
routing, its longest net 2.85 ns from (30,71) to (61,52), 111.6 MHz), and by
client 0's transmitter into its FIFO's read enable on seed 4 (1.08 ns logic,
7.07 ns routing, 122.7 MHz). The core clock on seeds 2 and 3 (59.5 and
57.2 MHz) is limited by the core register block's request index across the
device into a group (2.12 ns logic, 14.70 and 15.35 ns routing), on seeds 1
and 4 inside a group reader. tx_r is bound inside its elastic FIFO's read
side on every seed (199.7 to 216.0 MHz).

## Before and after

Release 1.1 figures are run 2 of `runs/release-1.1.md` (8ee3897), which
run 3 on another machine gave to the digit.

| Clock | Target | 1.1 seed 1 | 1.2 seed 1 | 1.1 seed 2 | 1.2 seed 2 | 1.1 seed 3 | 1.2 seed 3 | 1.1 seed 4 | 1.2 seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clock | 50.0 | 68.9 | 66.1 | 65.0 | 59.5 | 64.0 | 57.2 | 65.0 | 66.3 |
| lane_clock[0] | 90.0 | 119.4 | 127.0 | 139.1 | 125.6 | 136.6 | 126.1 | 126.7 | 130.8 |
| lane_clock[1] | 90.0 | 121.3 | 112.6 | 112.0 | 118.5 | 105.3 | 122.5 | 127.7 | 123.5 |
| tx_clock | 100.0 | 122.0 | 125.7 | 107.4 | 111.6 | 117.5 | 116.1 | 119.0 | 122.7 |
| tx_right_clock | 100.0 | 121.6 | 202.6 | 151.3 | 209.4 | 143.0 | 199.7 | 122.7 | 216.0 |
| usb_clk | 60.0 | 93.1 | 81.2 | 95.8 | 96.3 | 89.9 | 95.2 | 88.5 | 89.1 |
| sdram_clock | 100.0 | 117.3 | 118.9 | 113.6 | 106.5 | 115.7 | 110.8 | 120.2 | 110.3 |
| router1 iterations | | 824,918 | 846,069 | 1,100,553 | 1,001,407 | 1,064,082 | 1,038,417 | 869,642 | 912,136 |

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| flattened synthesis, LUTs (LUT4 + 2 per CCU2C) | 54,509 | 55,014 |
| flip-flops, flattened synthesis | 48,914 | 48,600 |
| packed logic cells | 58,177 | 58,756 |
| packed flip-flops | 48,765 | 48,451 |
| hierarchical count, LUTs (`make unit-luts`) | 57,214 | 57,869 |

The lane guard adds 473 LUTs to the register block, and the client FIFOs'
head words in the block RAMs' output registers take 576 flip-flops out of
the fabric (*Budgets*, section Multipliers and LUTs).

tx_r gains 57 to 93 MHz on every seed. The lowest figure of each clock
over the four seeds moves from 64.0 to 57.2 MHz for the core clock (still
14% above its 50), from 105.3 to 112.6 for lane_clock[1], from 107.4 to
111.6 for tx, from 88.5 to 81.2 for usb and from 113.6 to 106.5 for sdram.
The usb loss on seed 1 is a detour of the bridge's byte count to a LUT
beside the trace readback FIFO, whose block RAM moved from X 46 to X 102
on row 22 (*Floorplan*, Timing by clock domain). Router1's iteration
counts, which do not depend on the load, are within 10% of release 1.1's
on every seed; its times are from another machine at release 1.1 and are not
compared.

The routed checks read their tables from *Clock and reset plan* and
*Budgets*. Run again on the routed seed 1 of run 2 with those documents as
they stand at the landing, whose later changes are prose, both give the
same result (3,491 crossing paths into 2,899 pins, none unmatched; 104 of
115 port bits in I/O cells, no fault).

## Not run or not checked

- `make model` is not part of `make full`. It passed on a clean clone of
  afadb86 after the release run (handshake, pipeline and counter bank
  models, and each of the twelve broken variants failing as it must,
  1 min 29 s).
- The netlist runs two scenarios with zero delays; the full-length runs are
  in the RTL of both mappings, not on the netlist.
- Nothing checks that the BEL tile of `right_bank_reset` stays beside the
  `lane_r` pins if the pin plan changes.
