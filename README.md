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
| `unit` | unit benches (Icarus, and Verilator for the group path): member path, crossing FIFOs, counter bank, peak store, SRAM models, SDRAM controller at three I/O corners, trace capture, burst read, group path, and the client transmitter against that of release 1.0 in both mappings of the clock gate, each with a planted fault it must catch |
| `four-state`, `four-state-broken` | the whole design in Icarus after power-on reset with no unknown output, and a planted unknown it must catch |
| `sim-full` | the full-frame scenario |
| `sim-broken-reader` | a build with the deskew guard broken, in which the read-passes-write assertion must fire |
| `sim-broken-sdram` | eleven broken command sequences, each of which the testbench's SDRAM model must stop |
| `sram-collision-broken` | the SRAM model bench in Verilator, which passes as written and must be stopped by the models' collision check when a read meets a write of its word |
| `coverage` | every short-frame scenario in `tests/cases` in the Verilator top-level testbench (line-coverage build) against the bit-exact model, and line coverage of rtl/ over them, at least 90%. A scenario in `tests/cases/known_misses.txt` must fail, and a listed one that passes fails the target. `make sim-all` runs the same scenarios in the plain build, outside CI |
| `ci-synth` | yosys `synth_ecp5` of the whole design at full frame size, cell counts checked, every clock pin traced to a clock input or clock primitive, and the netlist packed for the device with the pin constraints (`nextpnr-ecp5 --pack-only`) |
| `netlist-cells`, `netlist-cells-broken` | every cell type of the synthesized netlist has a simulation model in the netlist smoke test's file list, and the list without the `DELAYG` model must fail |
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
scenarios of `tests/cases/long` three side by side. The five of the release
took about 10 minutes on an idle machine (`runs/full-length.md`), and
`rules_latest_held_skew_full`, added since, runs 9 ms in 72 s alone, and `rules_latest_held_skew_14387_full` and `rules_latest_held_skew_limit_full` run 11.3 ms in about 100 s each. `make sim-asic` runs the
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
stage reruns when the content of its inputs changes. Every stage of
`flow/flow.mk` writes under `BUILD` (`build` by default), so
`make -f flow/flow.mk synth BUILD=/scratch/other` leaves `build/` alone, and
the netlist targets of `tb/tb.mk` read the synthesis of the same `BUILD`.

## Release 1.0

Release 1.0 is the RTL of commit `7fcfca1`. Its release run is `make full`
from a clean clone of that commit with an empty `build/`, started at 08:49
UTC and ended at 11:39 with `full: PASS in 10209 s` (`runs/release-1.0.md`,
run 3). The run before it, at `9240bb0`, passed as well, and the rate
window fix of `7fcfca1` is the only RTL change between the two. CI figures
come from `.ci/run` on a clean clone of `cce0c4c` with an empty HOME, whose
RTL is that of the release, and later commits change only documents. Figures of other runs name their commit in the run records.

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
- Place and route of the release (router1, static placer, every clock
  target of the LPF, no allow-fail option): the committed seed 1 meets every
  clock with no hold violation (core 63.3 MHz against 50, lane 95.2 and
  106.2 against 90, tx 109.0 and tx_r 152.7 against 100, bridge 98.0
  against 60, SDRAM 107.1 against 100), and so does seed 2 (core 66.0, lane
  122.2 and 102.1, tx 107.4, tx_r 132.1, bridge 88.7, SDRAM 110.2). Seeds 3
  and 4 miss tx (93.6 and 99.9), below. Seed 1's bitstream packs
  (1,703,814 bytes). The design packs into 61,518 of 83,640 logic cells
  (73%), 48,271 flip-flops, 149 of 208 block RAMs and 115 I/O pins.
- On the routed committed seed every clock crossing is listed,
  synchronized and within its bound in the routed delays (3,510 paths into
  2,904 pins, `make crossing-check`), and every timed port has its
  register, and every member and USB data input its input delay, in its own
  I/O cell (103 of 115 port bits, the other 12 untimed by the budget table,
  `make io-register-check`).
- CI (`make ci`) passed on a clean clone of `cce0c4c` with an empty HOME
  in 5 min 20 s with nothing else running (9 min 44 s at `6c19423` beside
  the last two seeds of the release run): 71 short-frame
  scenarios against the bit-exact model with two listed misses
  (`trace_overrun` below, and `client_disable_enable`, fixed since in the
  lane scheduler, `runs/client-restart.md`), the
  full-frame scenarios, 27 unit benches, lint, the four-state run,
  synthesis with the pack check and the netlist cell check, the clock,
  crossing and I/O register probes, and the planted faults (10 caught, 2
  gone). The scenarios cover 99.0% of the RTL's countable lines. Its lanes
  run side by side, and the longest are the coverage run (320 s) and
  synthesis with its probes (247 s).
- The full-length runs at full size pass (`make sim-long` in the release
  run, `runs/full-length.md`). A 16-member client at 674 MB/s with the sides
  100 ppm apart and the group 100 ppm slow, and again 100 ppm fast, ran for
  50 ms each: every member at its member byte rate within 0.82 ppm, the
  reader in 89.90% and 89.92% of core cycles, the client within 0.4 ppm
  of its source, the client FIFO between 156 and 179 entries with its mean
  moved by at most 0.1 entries, and every client byte out 6.22 to 6.71 µs
  after the latest member carried it. Four members were captured at 180.02 MB/s beside
  burst reads at 49.5 MB/s with no overrun and every ring exact, with 79.2%
  of the SDRAM's busy cycles carrying data. The full-size ring (8 MB a
  channel, 186 ms) wraps at full address width, and a lost member and a
  lost right clock at full frame were flagged after 49.1 and 14.7 µs,
  squelched only their own clients, and the groups re-formed 260 to 292 µs
  after the return.
- The synthesized netlist of the release passes the smoke test
  (`netlist_smoke`, two groups over both sides at 256 columns) and the
  full-rate 16-member scenario at full frame in the top-level testbench,
  the second with the same result lines as the RTL
  (`runs/netlist-smoke.md`).
- No output is unknown after power-on reset in the four-state Icarus run.
- The Murphi models of the resize handshake, the resequencer's control
  pipeline and the counter bank pass, and twelve broken variants fail
  (`make model`, 1 min 49 s, `runs/model-checking.md`).
- No gated or fabric-divided clock reaches the netlist, and the clock gate
  and divider wrappers map to clock enables and the PLL. The units of
  unprovisioned members and of groups without a member (group readers
  included) sleep behind their clock gates, and a disabled client's
  demapper stops its column data line (`runs/clock-gating.md`).
- After the latest idle member is held out, the client returns within 20 µs
  of the latest included member once the reader has closed up, with no byte
  lost or repeated (`rules_latest_idle_held`, `rules_latest_held_skew`). A
  member lost only briefly returns without a hit, and one that comes back
  too late re-forms its group without host action (review rows H1 to H6).
- Each external interface has a timing budget with its assumed figures
  marked (`doc/budgets.rst`), and the hand-off has the pin and bank plan,
  the clock and reset plan, the floorplan of the release run and the
  receiver interface with every case where requests meet.

### Known issues

- The tx clock has little margin on some placements. Seeds 3 and 4 of the
  release miss it (93.6 and 99.9 MHz), as did seed 2 of the run before
  (88.2), and on every seed the tx critical path was a round trip in one
  transmitter between its NCO, near the top of the right edge, and its
  state logic, next to its client buffer (`runs/release-1.0.md`). Since the
  release the two halves exchange only flops, with outputs cycle-identical
  to those of the release (`runs/tx-closure.md`, NCO and state logic). The
  change is timed out of context only, and the whole design has not been
  placed and routed with it.
- The sdram clock depends on the placement. On the release's seed 1 a
  capture FIFO's block RAM on row 70 fed its head register at row 18
  (5.05 ns read port, 107.1 MHz). Every block RAM read port of the sdram
  domain now has an output register of its own (`runs/sdram-closure.md`,
  out of context only, the whole design not placed and routed since).
  Seed 4 of the run before missed SDRAM by 0.5 MHz (99.5) on the route from
  the controller's second address register at the top of the device to the
  I/O register of `sdram_a[11]` in bank 4 at the bottom (9.48 ns).
  `sdram_a[11:10]` are now on bank 1, next to the rest of the address bits.
- router1 takes 6,100 to 11,900 s a seed on the release netlist, against
  3,840 to 5,179 s on run I's (`runs/release-1.0.md`). The crossbar's 128
  member byte nets, 3% of the arcs, took 13 to 15% of its routings, and the
  gate enables came second (`runs/router-time.md`). With a copy of each
  member byte per group, router1 needs 17 to 25% fewer iterations in the
  first half of routing. Seed 1 finished in 11% fewer and met every clock,
  but seed 3 lost the gain after 100,000 arcs left, so the slow end of
  routing is not removed and its nets are not yet known. router2 does not
  converge on this design.
- While the latest idle member is held out and the next one is more than
  about 400 bytes ahead of it, the clients follow the latest included member
  by more than 20 µs until the reader has closed up: the grace time of
  328 µs plus the excess over 512 bytes at 1.9 bytes per µs, up to 8.2 ms at
  the skew limit. No reader that keeps every client byte can close up
  faster than its 15-of-16 pacing allows, which the output lanes' 5.1% of
  spare slots bound (`doc/interface.rst`, Failed members). At 14,387
  bytes (320 µs) at full frame the reader was back at the capped hold
  7,494 µs after the loss, 185 µs ahead of the model's return time
  (`rules_latest_held_skew_14387_full`, `runs/full-length.md`).
- Listed miss `rules_latest_held_skew_limit_full`: at exactly 15,360 bytes
  the latest idle member's position stops with its lane, so the skew passes
  the limit and the group drops (cause bit 17) 16 µs after the loss, before
  the framer takes the member out of frame and the reader could hold it out.
  The group then waits for the member, so its client stays squelched. How
  far below the limit a loss is still held out depends on how soon the
  framer drops the member, and it was not searched.
- While a hold is in force each 32-cycle reader stop still moves the client
  FIFO fill by up to 26 entries and `TX_RATE` by about 2.5%, within the
  stated 41 entries. Before `7fcfca1` the rate window reloaded from one
  frame in every window and the fill left the 41 entries at 64 columns
  (77 to 169 against a target of 120); `rules_held_client_fill` covers it
  (`runs/tx-rate-hold.md`).
- Listed miss `trace_overrun`: it expects host and line-card load to overrun
  the capture, which the specification's bandwidth cannot do (180 MB/s of
  capture and at most 60 MB/s of readback against 333 MB/s usable).
- The later change's parity error counter and peak delay register took
  162.1 LUTs per deskew buffer controller in the release's RTL, against the
  specification's 60 (a tenth of the requirements' 600). Since then a second
  form takes each member's peak sample from the group readers' shared scan
  and keeps the 16 peaks in a small memory in the register block, with the
  parity pending count sized by the counter bank's service interval. It takes
  37.1 LUTs per controller in the flattened synthesis and 38.9 by the
  hierarchical count, 40.8 with its five distributed RAMs counted as 6 LUT
  places each, so the target is met in synthesis (c4cef0d,
  `runs/deskew-additions-luts.md`). The second form has not been placed and
  routed, and the release run has not been repeated with it. A `PEAK_DELAY`
  access now completes 5 to 20 core cycles after its strobe instead of 5
  (`doc/interface.rst`, Core access timing).
- Sizes against the estimates: 59,053 LUTs by the hierarchical count at 7deaa6e (61,451 packed logic cells at the release, 73% of the device) against the estimate of 49,700. The group path (18,401 against 7,200) and the demappers (15,440 against 8,800) are about twice their estimates, and the lane, member and deskew rows are 13,952 under (`doc/budgets.rst`, `make unit-luts`). It uses 149 block RAMs against 146 and 4 multipliers against 8. The hierarchical count gives a deskew buffer controller 165 LUTs while `deskew_buffer` synthesized alone gives 242 to 249, because flattening puts both ports of each `sram_2kx9` on one clock and yosys then builds the macro's old-word read on a write collision in fabric. The placed design is flattened, so it has this logic, 82.1 LUTs and 108 flip-flops per controller (1,314 LUTs in all, flattened synthesis at 7deaa6e with and without `no_rw_check` on `sram_2kx9`, `runs/deskew-additions-luts.md`), which the hierarchical count does not show. It could go if every caller is shown to keep the gap between a write and a read of one word that the macro asks for, and that has not been checked.
- The right transmit bank's divided clock comes from a second PLL rather than
  a CLKDIVF, so the handover to its edge clock inside the DDR cells is argued,
  not timed (`runs/clocking-probe.md`).
- The I/O budgets take the I/O cell figures from the Trellis timing database
  for speed grade 7, not from the data sheet, and every SDRAM, line card, USB
  bridge and board figure is assumed. The database has no clock insertion
  delay and no DELAYG tap delay, so the member and USB data inputs close on
  the assumption, from the vendor's description of the ECLK_CENTERED and
  SCLK_ZEROHOLD modes, that the delay matches the insertion. The USB bridge
  outputs close only if the primary clock insertion is at most 2.07 ns.
  Since the release `usb_rxf_n` has its register and delay in its I/O cell,
  and `usb_txe_n`, which must act in the cycle it arrives, has the delay in
  its I/O cell ahead of the fabric, so it closes only if that delay exceeds
  the insertion by at most 1.24 ns (`runs/io-registers.md`). The design has
  not been placed and routed with the new bridge, so `make io-register-check`
  has not run against the new rows of its table.
- Not run: the full trace ring filled (its wrap is shown from a preset
  position), the full-length runs on the ASIC mapping of the clock
  wrappers, more than two scenarios on the netlist (which runs with zero
  delays), and a burst read of ring positions that capture is writing.
  Overlapping client lane ranges and a `CLIENT_CONFIG` lane change while the
  client is enabled are not defined and not tested; the host must avoid them.
- Only unit benches reach some cases: the cycle window of an APPLY that meets
  a failing member and the counter bank's read ordering. A frame whose JC
  copies are all rejected is reached at the top level through parity errors
  only (`parity_burst`, `parity_burst_catchup`), not through `jc_errors` on
  every active member, and no scenario reads `GROUP_CN` while a Cn is kept.
- The SRAM models compare a read with a write of its word only at the same
  simulation instant. For the crossing FIFOs, whose ports are on two clocks,
  a real macro also fails for edges a setup time apart, and there the FIFO's
  pointers are the only guard (`runs/sram-collision.md`).
- Planted-fault rows 3 and 4 are gone, because their lines left the RTL;
  rows 11 and 12 were drawn since.
