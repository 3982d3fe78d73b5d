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
| `crossing-check-broken` | a small routed probe, which the routed crossing check must pass, and five broken inputs it must fail |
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
scenarios of `tests/cases/long` three side by side, eight of them with one
listed miss in 785 s in the release 1.1 run (`runs/full-length.md`). The
place and route of the four seeds takes one to two hours a seed. `make
sim-asic` runs the
short-frame scenarios on the ASIC mapping of the clock wrappers, and `make
sim-long-asic`, which `make full` runs beside `sim-long`, the full-length
ones.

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

## Release 1.1

Release 1.1 is the RTL of commit `8ee3897` with the crossing check of
`fce3592`. Its release run is `make full` from a clean clone of `8ee3897`
with an empty `build/`, started at 20:41 UTC and ended at 22:48 with
`full: FAIL in 7626 s` (`runs/release-1.1.md`). Every simulation passed,
every seed met every clock with no hold violation, the bitstream packed and
the I/O register check passed. The crossing check as committed at `8ee3897`
failed on seed 1's routed files, because it took the delay-only I/O cell of
`usb_txe_n` for a clocked cell, and the fixed check of `fce3592` passes on
the same files. CI figures come from `.ci/run` on a clean clone of
`dda19d7`, whose RTL is that of the release. Later commits change only
documents and flow checks. `make full` from a clean clone of `afec80c` (the
release RTL with the fixed crossing check) passed as a whole on another
machine of the same kind, `full: PASS in 16303 s`, with every seed's clocks
exactly those of the release run, 3,510 crossing paths and 104 of 115 port
bits in I/O cells (run 3 of `runs/release-1.1.md`).
Figures of other runs name their commit in the run records.

Release 1.0 was the RTL of `7fcfca1`, whose release run passed in 10,209 s
on seeds 1 and 2 with tx missed on seeds 3 and 4 (`runs/release-1.0.md`).
Release 1.1 changes the transmitter's NCO and state logic, the SDRAM address
pins and the sdram domain's block RAM read ports, the later change's form,
the SRAM models and their FPGA mapping, a disabled client's lanes, the USB
flag inputs and the crossbar's inputs.

### Met

- The whole function at full size: 16 lane receivers, framers and deskew
  buffers (128 block RAMs, with parity error counters), the peak
  differential delay of every member from the group readers' shared scan,
  one overhead decoder per member and one crossbar shared by the groups,
  4 group readers and resequencers with resize control, 4 GMP demappers
  with client FIFOs and rate NCOs, 16 client lane transmitters, the core
  event counters in one block RAM, trace capture of any four members into
  the SDRAM with its controller, the USB FIFO bridge with a register bus for
  every domain and a burst read of the SDRAM, and the reverse overhead port.
  Every port is on its pin, bank and I/O standard (`doc/pin_plan.rst`).
- Place and route of the release (router1, static placer, every clock
  target of the LPF, no allow-fail option): the committed seed 1 meets every
  clock with no hold violation (core 68.9 MHz against 50, lane 119.4 and
  121.3 against 90, tx 122.0 and tx_r 121.6 against 100, bridge 93.1
  against 60, SDRAM 117.3 against 100), and so do seed 2 (core 65.0, lane
  139.1 and 112.0, tx 107.4, tx_r 151.3, bridge 95.8, SDRAM 113.6), seed 3
  (core 64.0, lane 136.6 and 105.3, tx 117.5, tx_r 143.0, bridge 89.9,
  SDRAM 115.7) and seed 4 (core 65.0, lane 126.7 and 127.7, tx 119.0, tx_r
  122.7, bridge 88.5, SDRAM 120.2).
  Seed 1's bitstream packs (1,669,762 bytes). The design packs into 58,177
  of 83,640 logic cells (69%), 48,765 flip-flops, 149 of 208 block RAMs
  and 115 I/O pins. At release 1.0 tx missed on seeds 3 and 4 (93.6 and
  99.9); the transmitter's round trip between its NCO and its state logic
  no longer limits tx on any seed of the release run.
- On the routed committed seed every clock crossing is listed,
  synchronized and within its bound in the routed delays (3,510 paths into 2,904 pins, `make crossing-check` with the fix of `fce3592`; as committed at `8ee3897` the check failed on the delay-only I/O cell of `usb_txe_n`, which it took for a clocked one), and
  every timed port has its register, and every member and USB data input
  and `usb_rxf_n` its input delay, in its own I/O cell (104 of 115 port bits, the other 11 untimed by the budget table, 26 behind their input delay, `make io-register-check`).
- The later change (a parity error counter and a peak differential delay
  register in every deskew buffer controller) takes 37.1 LUTs per
  controller in the flattened synthesis and 38.9 by the hierarchical count,
  against the specification's limit of 60, a tenth of the requirements'
  600. It was 162.1 and 171.8 at release 1.0, where each controller had its
  own peak register and select of its group's leading position
  (`runs/deskew-additions-luts.md`, attempt 2 at c4cef0d, whose later-change
  RTL is that of the release). The release run above places and routes this
  form. A fresh review of the changed design before its RTL gave rows P1 to
  P14 of the review table, each with its test, and one fault (P4, a sleep
  shorter than 16 cycles) fixed.
- router1 needed 824,918 iterations on seed 1 and 869,642 on seed 4 of
  the release run, against 1,052,353 and 1,102,429 for the release 1.0 RTL
  on the same machine (22% and 21% fewer), and took 2,827 and 3,671 s
  against 5,596 and 7,200 s under a similar load. Seed 3 needed 7% more
  (1,064,082 against 993,092, 5,101 s against 4,643 s) and seed 2 about
  the same (1,100,553 against 1,092,265, 6,338 s against 7,013 s). The
  crossbar's member byte nets,
  3% of the arcs, took 13 to 15% of router1's routings at release 1.0, and
  each member now sends one copy of its byte per group (`runs/router-time.md`).
- CI (`make ci`) passed on a clean clone of `dda19d7` with an empty HOME in
  12 min 43 s beside the release run's routing, and on one of `b2ba3c3`,
  whose later changes are the crossing check's fix and documents, in 8 min
  32 s beside its last seed: 80 short-frame scenarios against the bit-exact
  model with one listed miss (`trace_overrun` below), the full-frame
  scenarios, 41 unit benches, lint, the four-state run, synthesis with the
  pack check and the netlist cell check, the clock, crossing, I/O register
  and SRAM collision probes, and the planted faults (10 caught, 2 gone).
  The scenarios cover 99.1% of the RTL's countable lines.
- A client disabled and enabled in service keeps its lanes and markers
  while disabled, so a receiver downstream stays aligned and the first data
  after the enable starts a column, 4.2 to 5.6 µs plus three column periods
  after the write (*Receiver interface*, section Disabled client;
  `client_disable_enable`, `client_disable_enable_phase`,
  `client_reenable_marker_phase`, `runs/client-restart.md`). The other
  clients stay bit-exact throughout.
- The SRAM models return an unknown word and stop the run when a read meets
  a write of its word, as the macro leaves that read undefined. Every
  scenario, full-length run and unit bench runs with the check, the counter
  bank's one collision is fixed, and both macros map without the collision
  logic (`no_rw_check`), 1,397 LUTs fewer in the flattened synthesis
  (`runs/sram-collision.md`). The deskew buffer gives each of its block
  RAMs its own write registers, without which nextpnr's static placer never
  finished placing (`runs/static-placer-block-rams.md`).
- A parity error on a VCOH or JC byte rejects the packet or copy it belongs
  to, as *Receiver interface* (section Parity errors) now says, and the
  model predicts the counts and the client bytes of a frame whose every JC
  copy is rejected (`parity_burst`, `parity_burst_catchup`,
  `runs/parity-overhead.md`).
- The full-length runs at full size pass (`make sim-long` in the release
  run, `runs/full-length.md`): the 50 ms drift runs both ways, capture at
  180 MB/s with readback, the full-width ring wrap, loss and recovery at
  full frame, and the latest idle member held out at 9 ms and at 14,387
  bytes of skew, where the reader was back at its hold 7,494 µs after the
  loss against the 7,549 µs that *Receiver interface* derives.
- The full trace ring fills from the arm in 186.398 ms with the lanes
  100 ppm fast and 186.436 ms with them 100 ppm slow, against the 186.4 ms
  of *Budgets* and the requirements' 180 ms, and compares exactly across its
  wrap. Burst reads across the capture's write position return every 8-word
  burst wholly old or new, and every full-length scenario passes on the ASIC
  mapping too (`make sim-long` at `a65be74`, `make sim-long-asic` at
  `171eac5`, `runs/full-length.md`).
- The synthesized netlist of the release passes the smoke test and the
  full-rate 16-member scenario in the top-level testbench (`sim-netlist` in
  the release run).
- No output is unknown after power-on reset in the four-state Icarus run.
  Every short-frame scenario passes on the ASIC mapping of the clock
  wrappers (`make sim-asic` at `ca374f2`, release RTL: 80 passed and the
  listed miss; the three that failed at release 1.0 are in
  `runs/asic-mapping.md`).
- The Murphi models of the resize handshake, the resequencer's control
  pipeline and the counter bank pass, and twelve broken variants fail
  (`make model` at `5f818ec`, whose models are those of the release).
- No gated or fabric-divided clock reaches the netlist, and the clock gate
  and divider wrappers map to clock enables and the PLL.
- `usb_rxf_n` has its register and input delay in its I/O cell, and every
  stage of `flow/flow.mk` writes under `BUILD`.
- Each external interface has a timing budget with its assumed figures
  marked (`doc/budgets.rst`), and the hand-off has the pin and bank plan,
  the clock and reset plan, the floorplan of the release run and the
  receiver interface with every case where requests meet.

### Known issues

- The slow end of routing (the last 50,000 arcs) still goes mostly to the
  crossbar region: 28% of routings on 8% of the loads, and a third of the
  ripped-up wires in 8% of the tiles, counted on a placement of the netlist
  before the deskew change. Splitting the demappers' gate enables per byte
  lane did not shorten it, and synthesis merged the decoder's own byte
  register into group 0's copy (`runs/router-time.md`). A region per
  crossbar plane was not tried.
- tx on seed 4 of the release run is limited by a client FIFO's block RAM
  read port (5.05 ns clock-to-output, 119.0 MHz), and tx_r on seed 1 by the
  right transmit reset's route across the device (121.6 MHz, 152.7 at
  release 1.0). Both are changed in the RTL since (the head register in the
  block RAM's output register, the tx_r reset synchronized beside bank 3,
  `runs/tx-right-reset.md`) but not yet placed and routed at full size.
  The output register's behaviour in the 36-bit block RAM form rests on
  nextpnr's lowering of PDPW16KD and our DP16KD model, not on a board.
- While the latest idle member is held out and the next one is more than
  about 400 bytes ahead of it, the clients follow the latest included member
  by more than 20 µs until the reader has closed up: the grace time of
  328 µs plus the excess over 512 bytes at 1.9 bytes per µs. No reader that
  keeps every client byte can close up faster than its 15-of-16 pacing
  allows, which the output lanes' 5.1% of spare slots bound
  (`doc/interface.rst`, Failed members). At 14,387 bytes (320 µs) at full
  frame the reader was back at the capped hold 7,494 µs after the loss.
- While a hold is in force each 32-cycle reader stop still moves the client
  FIFO fill by up to 26 entries and `TX_RATE` by about 2.5%, within the
  stated 41 entries (`runs/tx-rate-hold.md`).
- Listed miss `trace_overrun`: it expects host and line-card load to overrun
  the capture, which the specification's bandwidth cannot do (180 MB/s of
  capture and at most 60 MB/s of readback against 333 MB/s usable). No
  other cause that the specification allows overruns it either
  (*Verification*, section Trace capture), so the overrun indication is
  shown only with the testbench's stall hook.
- Sizes against the estimates: 57,214 LUTs by the hierarchical count at
  `8ee3897` (54,509 in the flattened synthesis, 58,177 packed logic cells,
  69% of the device) against the estimate of 49,700. The group path (18,310
  against 7,200) and the demappers (15,712 against 8,800) are about twice
  their estimates, and the lane, member and deskew rows are 14,944 under
  (`doc/budgets.rst`, `make unit-luts`). It uses 149 block RAMs against 146
  and 4 multipliers against 8.
- nextpnr's static placer needs the deskew buffer's per-block write
  registers (2,256 flip-flops in all) to spread the block RAMs, and the heap
  placer failed to legalise seed 2 of the same netlist
  (`runs/static-placer-block-rams.md`). Placement is sensitive to how block
  RAMs share nets, and a future change there should be placed before it is
  released.
- A disabled client keeps its lane range, so where ranges overlap its lanes
  count as its own, and the host must write its lane count to 0 before
  giving those lanes to another client (*Receiver interface*, Disabled
  client). No scenario gives a disabled client's lanes to another client.
  Overlapping lane ranges of enabled clients and a `CLIENT_CONFIG` lane
  change while the client is enabled are not defined and not tested.
- A frame whose JC copies are all rejected is demapped with the kept Cn, so
  about 1,500 bytes of the next frame reach the client out of place without
  a squelch, as the specification now states. A scenario with `jc_errors`
  on every active member and a read of `GROUP_CN` while a Cn is kept are
  not written.
- The right transmit bank's divided clock comes from a second PLL rather than
  a CLKDIVF, so the handover to its edge clock inside the DDR cells is argued,
  not timed (`runs/clocking-probe.md`).
- The I/O budgets take the I/O cell figures from the Trellis timing database
  for speed grade 7, not from the data sheet, and every SDRAM, line card, USB
  bridge and board figure is assumed. The database has no clock insertion
  delay and no DELAYG tap delay, so the member and USB data inputs close on
  the assumption that the delay matches the insertion. The USB bridge
  outputs close only if the primary clock insertion is at most 2.07 ns.
  `usb_txe_n` must act in the cycle it arrives, so it goes through its I/O
  cell's delay to the fabric and closes only if that delay exceeds the
  insertion by at most 1.24 ns (`runs/io-registers.md`).
- Not run: more than two scenarios on the netlist (which runs with zero
  delays), `make full` with `sim-long-asic` beside `sim-long`, and burst
  reads across the write position of a full-size ring.
- Only unit benches reach some cases: the cycle window of an APPLY that
  meets a failing member, the counter bank's read ordering, a peak clear in
  the cycle of a new largest sample, and a read in a peak's update cycle.
- The SRAM models compare a read with a write of its word only at the same
  simulation instant. For the crossing FIFOs, whose ports are on two clocks,
  a real macro also fails for edges a setup time apart, and there the FIFO's
  pointers are the only guard (`runs/sram-collision.md`).
- Planted-fault rows 3 and 4 are gone, because their lines left the RTL;
  rows 11 and 12 were drawn since.
