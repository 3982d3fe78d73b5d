# armidale-vcat

Pre-silicon prototype of the receive half of a multiservice OTN mapper on a
Lattice LFE5U-85F-7BG554. It takes 16 virtually concatenated members on LVDS
at 360 Mb/s, realigns each group across 320 µs of differential delay,
resequences and GMP-demaps up to four clients onto 16 LVDS output lanes at
400 Mb/s, has a register bus over a USB FIFO bridge, and captures raw lane
bytes of any four members into 32-bit SDR SDRAM. The subsystem is ASIC-style
Verilog at 50 MHz. The I/O shell, trace capture and host bridge run at full
rate.

## Test command

```
make ci
```

`.ci/run` calls it on a clean checkout. It runs five lanes of targets side by side (`flow/ci_targets.sh`), each lane in turn, with `TB_JOBS` = 4 scenario runs per lane: synthesis and the two probes that synthesize, the planted faults, the coverage run, the full-frame scenarios and the reader probe, and every short check. Each target's log is in `build/ci/`.

| Target | What it checks |
|---|---|
| `docs-check` | every document renders without a warning |
| `timing-summary-check` | the timing summary passes a clean routed log and fails one with hold violations |
| `lint` | Verilator `-Wall` on the whole RTL with the ECP5 primitive models, with the FPGA and the ASIC mapping of the clock wrappers |
| `pin-check` | the committed constraints and pin plan are what `flow/pin_plan.py` writes from the device database |
| `unit` | unit benches (Icarus, and Verilator for the group path): member path, crossing FIFOs, counter bank, SDRAM controller at three I/O corners, trace capture, burst read, group path, each with a planted fault it must catch |
| `four-state`, `four-state-broken` | the whole design in Icarus after power-on reset with no unknown output, and a planted unknown it must catch |
| `sim-full` | the full-frame scenario |
| `sim-broken-reader` | a build with the deskew guard broken, in which the read-passes-write assertion must fire |
| `sim-broken-sdram` | eleven broken command sequences, each of which the testbench's SDRAM model must stop |
| `coverage` | every short-frame scenario in `tests/cases` in the Verilator top-level testbench (line-coverage build) against the bit-exact model, and line coverage of rtl/ over them, at least 90%. A scenario in `tests/cases/known_misses.txt` must fail, and a listed one that passes fails the target. `make sim-all` runs the same scenarios in the plain build, outside CI |
| `ci-synth` | yosys `synth_ecp5` of the whole design at full frame size, cell counts checked, every clock pin traced to a clock input or clock primitive, and the netlist packed for the device with the pin constraints (`nextpnr-ecp5 --pack-only`) |
| `clock-check-broken` | a small probe with a gated and a divided clock made in fabric, which the clock check must fail |
| `crossing-check-broken` | a small routed probe, which the routed crossing check must pass, and four broken inputs it must fail |
| `io-register-check-broken` | a small routed probe with its registers and input delays in the I/O cells, which the I/O register check must pass, and the same probe with its output register in the fabric, the probe without its input delays, a table without one of its ports and a missing netlist, which it must fail |
| `faults` | the planted faults of `tests/cases/planted_faults.csv`, each of which lint, the scenarios or the pin check must catch. The scenario run of a fault stops at its first failing scenario, and a line that other edits have moved is followed |

Outside CI: `make model` runs the Murphi models of the resize handshake, the
resequencer's control pipeline and the counter bank (rumur, about 2
minutes). `make full` places and routes the whole design on four seeds side
by side with every clock target (`pnr-seeds`), packs the committed seed's
bitstream (`pnr`), checks the routed delay of every clock crossing
(`crossing-check`), checks that every timed port has its register in the
I/O cell (`io-register-check`), runs the full-frame simulation and the
full-length runs (`sim-long`) and the netlist smoke test (`sim-netlist`, the top-level testbench on the synthesized netlist, about 11 minutes after synthesis, kept out of CI because its Verilator build alone takes about 10 of them), with the place-and-route runs beside the simulations (`flow/full.sh`). `sim-long` builds the testbench at full size
(256 columns, the full trace ring) with its rate measurement and runs the
five scenarios of `tests/cases/long` three side by side, in about 10 minutes
on an idle machine (`runs/full-length.md`). `make sim-asic` runs the
short-frame scenarios on the ASIC mapping of the clock wrappers.

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification: member interface, receiver interface, resize handshake, microarchitecture, clock and reset plan, budgets, pin plan, floorplan, verification, review table |
| `rtl/` | `core`, `lane`, `tx` and `common` (ASIC-style subsystem), `asic` (wrappers of the SRAM macros, the clock gate and the clock divider), `trace` (trace capture and SDRAM controller), `shell` (FPGA top level, clocking, DDR and SDRAM I/O, bridge) |
| `model/` | Murphi protocol models, and the bit-exact C++ model in `model/vcat` |
| `tb/` | Verilator top-level testbench with its SDRAM model, unit benches in `tb/unit` |
| `sim/ecp5/` | simulation models of the ECP5 primitives used |
| `constraints/`, `flow/` | generated LPF, pin plan generator, synthesis and place-and-route flow, timing, clock and crossing checks, planted-fault script |
| `tests/cases/` | scenario files, the known-miss list, the planted-fault table and the inputs of the flow checks |
| `runs/` | records of the runs that decided something |

`build/` is scratch space. It can be a link to a folder elsewhere, and every
stage reruns when the content of its inputs changes.

## Status

Figures below come from commit `cddfaea`: its clean-clone CI run and its
place-and-route run I (`runs/full-size-pnr.md`). Figures of other runs name
their commit in the run records.

### Met

- The whole function at full size: 16 lane receivers, framers and deskew
  buffers (128 block RAMs, with parity counters and peak delay registers),
  one overhead decoder per member and one crossbar shared by the groups,
  4 group readers and resequencers with resize control, 4 GMP demappers
  with client FIFOs and rate NCOs, 16 client lane transmitters, the core
  event counters in one block RAM, trace capture of any four members into
  the SDRAM with its controller, the USB FIFO bridge with a register bus for
  every domain and a burst read of the SDRAM, and the reverse overhead port.
  Every port is on its pin, bank and I/O standard (`doc/pin_plan.rst`).
- Every clock meets its target with no hold violation on the committed
  seed of the full place and route, with every target of the LPF and no
  allow-fail option (run I, seed 1, in `runs/full-size-pnr.md`): core 67.8
  MHz against 50, lane 118.3 and 120.7 against 90, tx 106.5 and tx_r 126.9
  against 100, bridge 97.9 against 60 and SDRAM 114.5 against 100. The
  bitstream packs, and the routed delay of every clock crossing is within
  its bound (3,510 paths, `make crossing-check`). Seed 4 met every clock
  too (tx 114.8, SDRAM 109.3), so the committed seed and one of three others
  meet, as a release requires. The design packs into 59,848 of 83,640 logic cells (71%), 46,214 flip-flops, 149 of 208
  block RAMs and 115 I/O pins.
- The top-level testbench passes 56 short-frame scenarios and the
  full-frame scenario against the bit-exact model, with one listed miss
  (below). They cover skew of 14,387 and 15,360 bytes accepted and 15,361
  rejected, four groups at once, sides 100 ppm apart, FAS, MFAS, JC and VCOH
  errors, each domain reset alone in mid-traffic with an access in the first
  cycle after it ends (bridge and sdram included), lost and returning clocks
  and members, members held out and readmitted, failure before a group first
  aligns, grow and shrink with the counterexamples of the protocol models, an
  idle member regrouped, every register family and error status over the
  bridge, the reverse overhead word, a parity upset in a deskew buffer, peak
  delay, and trace capture compared byte for byte with the model's lane
  bytes, with triggers, ring wrap, an SDRAM stall that overruns and a burst
  readback at 59.9 MB/s. The scenarios cover 99.3% of the RTL's countable
  lines. A clean clone passed `.ci/run` with an empty HOME in 27 min 25 s, while four place-and-route runs and other jobs shared the machine.
- The full-length runs at full size pass (`make sim-long` at `1ebc08d`,
  `runs/full-length.md`). A 16-member client at 674 MB/s with the sides 100
  ppm apart and the group 100 ppm slow, and again 100 ppm fast, ran for 50
  ms each: every member at its lane and member byte rate within 1 ppm, the
  reader in 89.90% and 89.92% of core cycles, the client at its source rate
  within 1 ppm, the client FIFO between 155 and 181 entries with its mean
  fill moved by at most one entry, `GROUP_LATENCY` 65 to 71 bytes in every
  cycle and every client byte out 6.15 to 6.70 µs after the latest member
  carried it. Four members were captured at 180.0 MB/s beside burst reads at
  49.5 MB/s with no overrun and every ring exact, with 57.4% of the SDRAM
  cycles carrying a data word and 79.0% of the busy ones. The full-size ring
  wraps at full address width, and a lost member and a lost right clock at
  full frame were flagged after 49 and 15 µs, squelched only their own
  clients within 39 µs, and the groups re-formed. `sim-long` takes about 7
  minutes with the testbench built.
- The synthesized netlist of the flow passes the smoke test
  (`netlist_smoke`, two groups over both sides at 256 columns) in the
  top-level testbench with the same 66 model checks and the same results as
  the RTL, and fails with a single LUT minterm flipped
  (`runs/netlist-smoke.md`). Held resets, SDRAM stalls, deskew upsets and
  the RTL assertions cannot run on the flat netlist.
- No output is unknown after power-on reset in the four-state Icarus run.
- The Murphi models of the resize handshake, the resequencer's control
  pipeline and the counter bank pass, and twelve broken variants fail
  (`runs/model-checking.md`).
- No gated or fabric-divided clock reaches the netlist (clock check in CI),
  and the clock gate and divider wrappers map to clock enables and the PLL.
  The units of unprovisioned members and of groups without a member sleep
  in reset behind their clock gates, and a disabled client's demapper stops
  its column data line. At commit 6a1f544 this costs 317 packed logic cells
  and 60 flip-flops in `make ci-synth` against 5b22c1f, and the short-frame
  scenarios pass with a check that no flop behind a shut gate changes
  (`runs/clock-gating.md`). The whole design has not been placed and routed
  with these gates.

### Open

- The tx clock has the least margin: 106.5 MHz on the committed seed of
  run I, with its critical path from a client buffer's landing flag across
  the device to its entries' enables and back. Seed 3 of run I missed it by
  0.1 MHz (99.9), and seed 2 had not finished routing when this was written.
  Later commits take those enables from flops, split the lane scheduler's
  shifter and register the transmitter's clock-gate enable
  (`runs/tx-entry-enables.md`). `tx_path` out of context now reaches 136.8
  to 152.4 MHz on four seeds (132.4 to 139.0 before); the whole design has
  not been routed with them yet.
- CI's wall time was measured only while four place-and-route runs and
  other jobs shared the machine (27 min 25 s), above the aim of twenty
  minutes. Its longest targets were synthesis with the pack check (7 min),
  the planted faults (7 min) and coverage (4 min).
- Listed miss: `trace_overrun` expects host and line-card load to overrun
  the capture, which the bandwidth of the specification cannot do (180 MB/s
  of capture and at most 60 MB/s of readback against about 333 MB/s). It
  stays in `tests/cases/known_misses.txt`. The overrun is shown by
  `trace_overrun_stalled`, with the SDRAM controller held not ready from the
  testbench.
- The later change's parity error counter and peak delay register take
  108.8 LUTs per deskew buffer controller against the specification's 60 (a
  tenth of the requirements' 600), so that target is not met
  (`runs/deskew-additions-luts.md`, commit 6d2ab4c). The peak register in the
  controller takes 63 of them.
- The design is larger than the customer's estimate: 59,848 logic cells after packing (run I) against 49,700
  LUTs. The group path (its crossbar keeps a 16 x 16 byte plane per group),
  the demappers and the register block are each about two to three times
  their estimate, and trace capture with its controller is 16% over
  (`doc/budgets.rst`). It uses 149 block RAMs against the estimate of 146 and
  4 multipliers against 8.
- The crossbar still holds about half of the routing congestion (router2's
  heatmap on run H's placement), and router2 does not converge on this
  design. router1 does, in 40 to 70 minutes.
- When the latest member is idle and held out while the next one is more
  than about 400 bytes ahead of it, the clients follow the latest included
  member by more than 20 µs until the reader has closed up. That takes the
  grace time of 328 µs plus the excess over 512 bytes at 1.9 bytes per µs,
  up to 8.2 ms at the skew limit (`doc/interface.rst`, Failed members). In
  `rules_latest_idle_held`, `GROUP_LATENCY` read 1,143 bytes during the
  grace time, 824 in the catch-up and 521 after it, and the client's
  latency was at most 17.96 µs against the place the model allows
  (`make sim-all` on 1932808). `rules_latest_held_skew` runs the return at
  10,300 bytes of skew, and the 15,360-byte case has not been run.
- The full-length runs were made on the RTL of their own commit, before the
  changes to the reader's hold rule and the core's clock gates, and must be
  repeated on the release's RTL.
- The right transmit bank's divided clock comes from a second PLL rather than
  a CLKDIVF, so the handover to its edge clock inside the DDR cells is argued,
  not timed (`runs/clocking-probe.md`).
- Only unit benches reach some cases: the cycle window of an APPLY that meets
  a failing member, a frame whose JC copies are all errored, and the counter
  bank's read ordering. The top-level tests reach the protocol models'
  counterexamples at frame granularity.
- The I/O budgets take the I/O cell figures from the Trellis timing
  database for speed grade 7, not from the device data sheet, and every
  SDRAM, line card, USB bridge and board figure is assumed
  (`doc/budgets.rst`). The database has no clock insertion delay and no
  DELAYG tap delay. Each member input has a DELAYG in ECLK_CENTERED mode and
  each USB data pin one in SCLK_ZEROHOLD mode, in the pin's own I/O cell,
  and both budgets close on the assumption, from the vendor's description
  of these modes, that the delay matches the insertion. A member input
  still closes with its delay up to 0.87 ns short of the edge clock insertion
  or 0.56 ns over it, and a USB data pin with its delay up to 0.12 ns short
  of the primary clock insertion or 8.54 ns over it. The USB
  bridge outputs still close only if the primary clock insertion is at most
  2.07 ns, and the hold of the flags `usb_rxf_n` and `usb_txe_n`, which go
  through the fabric, is not checked.
- The USB strobes and data and the reverse overhead pins now have their
  registers in the I/O cells, which run I lacked (13 port bits failed
  `io-register-check` on it). No routed run of the design with them and the
  input delays has been made yet, so `io-register-check` has not passed on
  the whole design.
