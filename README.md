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
| `constraint-check`, `constraint-check-broken` | the committed and the generated constraints against the requirements' clock targets, LVDS standards and bank supplies, and a copy with five planted faults that it must fail |
| `input-path-check` | the check of the `usb_txe_n` path into the fabric passes a small routed probe within the budget and fails it with a long path and three broken inputs |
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
| `faults` | the planted faults of `tests/cases/planted_faults.csv`, each of which lint, the scenarios, the pin check or the constraint check must catch. A constraint fault in the pin plan generator is followed by `make pins`. The scenario run of a fault stops at its first failing scenario, and a line that other edits have moved is followed |

Outside CI: `make model` runs the Murphi models of the resize handshake, the
resequencer's control pipeline and the counter bank (rumur, about 2
minutes). `make full` places and routes the whole design on four seeds side
by side with every clock target (`pnr-seeds`), packs the committed seed's
bitstream (`pnr`), checks the routed delay of every clock crossing
(`crossing-check`), checks that every timed port has its register in the
I/O cell (`io-register-check`), runs the full-frame simulation and the
full-length runs (`sim-long`) and the netlist smoke test (`sim-netlist`, the top-level testbench on the synthesized netlist, 15 minutes after synthesis in the release 1.3 run, kept out of CI because its Verilator build takes most of them), with the place-and-route runs beside the simulations (`flow/full.sh`). Each seed's
summary also gives the longest routed path of `usb_txe_n` from its I/O cell
into the fabric, which nextpnr does not time, and a seed over its budget
fails. `sim-long` builds the testbench at full size
(256 columns, the full trace ring) with its rate measurement and runs the
scenarios of `tests/cases/long` three side by side, all 14 of them in
2,124 s in the release 1.3 run (`runs/release-1.3.md`). The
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

## Release 1.3

Release 1.3 is the RTL of commit `2ec9559`. Its release run is `make full`
from a clean clone of `2ec9559` with an empty `build/`, started at 06:35 UTC
on 23 December and ended at 08:25 with `full: PASS in 6583 s`
(`runs/release-1.3.md`). CI figures come from `.ci/run` on a clean clone of
`4779a24`. Later commits than `2ec9559` change only documents, the
four-state bench's planted fault and the review table, none of which
`make full` runs, and the tables that the routed checks read in *Clock and
reset plan* and *Budgets* are as they were at `2ec9559`. Figures of other
runs name their commit in the run records.

Release 1.3 sends idle on every output lane through a tx reset and a marker
column first after it, sends a column in flight at a range change whole or
not at all, sends slow clients direct in short columns within the latency
limit, checks the `usb_txe_n` path into the fabric on every seed and keeps
it to one LUT, and checks the constraints against the requirements.

Release 1.2 was the RTL of `afadb86`, whose release run passed in 6,813 s
with every clock met on all four seeds (`runs/release-1.2.md`). Release 1.1
was the RTL of `8ee3897` with the crossing check of `fce3592`, and passed
from a clean clone of `afec80c` in 16,303 s (`runs/release-1.1.md`).
Release 1.0 was the RTL of `7fcfca1`, whose release run passed in 10,209 s
on seeds 1 and 2 with tx missed on seeds 3 and 4 (`runs/release-1.0.md`).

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
  Every port is on its pin, bank and I/O standard (`doc/pin_plan.rst`), and
  the constraints carry the requirements' clock targets, LVDS on the
  member, overhead and client pins and the bank supplies
  (`make constraint-check`).
- Place and route of the release (router1, static placer, every clock
  target of the LPF, no allow-fail option): every seed meets every clock
  with no hold violation: the committed seed 1 (core 67.1 MHz against 50, lane 120.2 and
  136.7 against 90, tx 117.7 and tx_r 191.4 against 100, bridge 93.3
  against 60, SDRAM 111.4 against 100), seed 2 (core 67.6, lane 125.4 and
  122.7, tx 101.0, tx_r 181.5, bridge 96.3, SDRAM 112.3), seed 3 (core
  63.3, lane 116.8 and 121.7, tx 118.7, tx_r 185.1, bridge 99.2, SDRAM
  116.4) and seed 4 (core 68.8, lane 125.5 and 127.4, tx 102.7, tx_r 188.5,
  bridge 89.8, SDRAM 120.4).
  Seed 1's bitstream packs (1,693,692 bytes). The design packs into
  60,339 of 83,640 logic cells (72%), 48,772 flip-flops, 149 of 208
  block RAMs and 115 I/O pins.
- The `usb_txe_n` path from its I/O cell into the fabric, which nextpnr
  does not time, is measured on every seed from the routed SDF and is
  2.98 to 3.33 ns against its 8.53 ns, through one LUT to 20 register
  inputs. On release 1.2's bridge it was 9.61 ns routed through 8 LUTs to
  227 register inputs (seed 1 of a layout of this release's other changes
  with release 1.2's bridge, `runs/release-1.3.md`), so a byte that the chip refused could be
  written or one skipped.
- On the routed committed seed every clock crossing is listed,
  synchronized and within its bound in the routed delays (3,485 paths
  into 2,900 pins, the host's tx request synchronizer 1.55 ns and the tx_r
  reset's release path 5.00 ns against 10,
  `make crossing-check`), and every timed port has its register, and every
  member and USB data input and `usb_rxf_n` its input delay, in its own I/O
  cell (104 of 115 port bits, the other 11 untimed by the budget table,
  26 behind their input delay, `make io-register-check`).
- A tx reset sends whole idle symbols on every lane while it lasts, so a
  receiver keeps its symbol alignment and takes no client data from it, and
  the first slot after it is a marker column on every lane that a client
  holds, 0.37 to 0.38 µs after the release in the scenarios against the
  bound of 0.4 µs, before any data and on a range written during the reset
  (`tx_reset_marker_first`, `tx_reset_marker_first_disabled`,
  `tx_reset_range_while_held`, `tx_reset_lanes_idle`, each of which failed
  on the release 1.2 RTL). A column in flight when a write clears the
  enable and moves the range goes out whole on the old range or not at all
  (`lanes_move_in_flight`, `lanes_move_overlap_in_flight`).
- Every client byte leaves within 20 µs of the latest included member,
  slow clients too. A client whose bytes come slowly is sent direct in
  short columns, with no underflow at a constant rate: one byte a frame on
  4 lanes at 64 columns leaves 3.4 to 3.5 µs after the member sent it
  (31.2 µs before), on 2 lanes at 256 columns 3.5 to 3.6 µs (40.5 µs
  before), on 1 lane 2.4 to 2.6 µs with `TX_UNDERFLOWS` 0 (5 in 600 µs
  before), and a client of 0.83 bytes a frame whose first frame has Cn 0
  2.4 to 2.5 µs (26.4 µs before). Every scenario checks the latency of every
  client byte. Fast clients are unchanged within 0.16 µs, and the largest
  latency of the full-length runs is 16.86 µs, with the latest member held
  out (`rules_clock_lost_limit_*_full`).
- An idle member lost at any skew up to the limit of 15,360 bytes is held
  out and its group stays up, by a lane held at one level or by a stopped
  forwarded clock, on either side (*Receiver interface*, Failed members),
  and no sequence of `CLIENT_CONFIG` writes can give a lane to two clients
  or leave a held lane without its markers, as in release 1.2
  (`runs/full-length.md`, `runs/lane-guard.md`, `runs/lane-rules.md`).
- A review of the repair gave rows T1 to T7 of the review table, each with
  its fix and test, and each test failed on the release 1.2 RTL.
- The full trace ring fills from the arm and compares exactly across its
  wrap, and burst reads across the capture's write position return every
  8-word burst wholly old or new (`trace_ring_full`, `trace_readback_overlap`).
- The full-length runs pass on both mappings of the clock wrappers in the
  release run (`sim-long` 14 passed in 2,124 s, `sim-long-asic` 14 passed
  in 2,435 s): the 50 ms drift runs both ways (client FIFO fill 156 to 179
  entries, its mean moving by at most 0.1), capture at 180 MB/s with
  readback, the full ring filled from empty, the full-width ring wrap, loss
  and recovery at full frame, and the held-out member at 9 ms, at 14,387
  bytes and at the limit. The synthesized netlist passes the smoke test and
  the full-rate 16-member scenario (`sim-netlist`), and `sim-full` passes
  its 10 full-frame scenarios.
- CI (`make ci`) passed on a clean clone of `4779a24` with an empty HOME
  in 13 min 26 s, beside the release run's place and route: 99 short-frame scenarios against the bit-exact model with
  one listed miss (`trace_overrun` below), 10 full-frame scenarios, 52
  unit benches, lint, the four-state run, synthesis with the pack check
  and the netlist cell check, the constraint check, the clock, crossing,
  I/O register, input path and SRAM collision probes, and the planted
  faults (12 caught, 2 gone). The scenarios cover 99.1% of the RTL's
  countable lines. Every short-frame scenario passes on the ASIC mapping
  too (`make sim-asic` at `a389724`, whose RTL is the release's, 99 passed
  and the listed miss).
- router1 needed 845,555 to 1,119,159 iterations a seed in the release run
  (3,255 to 5,242 s, `runs/release-1.3.md`).
- No output is unknown after power-on reset in the four-state Icarus run.
  The Murphi models of the resize handshake, the resequencer's control
  pipeline and the counter bank pass, and twelve broken variants fail
  (`make model` at `4779a24`, 1 min 47 s).
- No gated or fabric-divided clock reaches the netlist, and the clock gate
  and divider wrappers map to clock enables and the PLL.
- Each external interface has a timing budget with its assumed figures
  marked (`doc/budgets.rst`), and the hand-off has the pin and bank plan,
  the clock and reset plan, the floorplan of the release run and the
  receiver interface with every case where requests meet.

### Known issues

- tx has little margin on some seeds: seeds 2 and 4 meet it at 101.0 and 102.7 MHz,
  against 117.7 and 118.7 on seeds 1 and 3. The path runs from a
  client FIFO's fill (`core.group[g].fifo.buffer.fill`) through the
  transmitter's fill-against-target compare and its state logic, across
  16 to 47 rows of the device between the compare and the state logic
  (*Floorplan*, Timing by clock domain). Registering the compare a cycle
  ahead would take it off the path, and was not made in this release.
- The slow end of routing (the last 50,000 arcs) still goes mostly to the
  crossbar region: 28% of routings on 8% of the loads, and a third of the
  ripped-up wires in 8% of the tiles, counted on a placement of the netlist
  before the deskew change (`runs/router-time.md`). A region per crossbar
  plane was not tried.
- The ten `usb_txe_n` select LUTs are kept beside the bridge pins by a
  pre-place step (`flow/bridge_region.py`), and the tx_r reset flops by BEL
  attributes beside `lane_r_clk`. The step fails on a netlist without the
  LUTs, but nothing checks either place against the pin plan if the pins
  move. The block RAM output register's behaviour in the 36-bit form rests
  on nextpnr's lowering of PDPW16KD and our DP16KD model, not on a board.
- A slow client (target fill under 8 entries) is sent direct, so its
  columns follow the frames' GMP pattern instead of the NCO's even spread,
  and its entries are short. The first data byte of a burst read that waits
  on the readback FIFO can come up to 3 bridge cycles later than before,
  and a cut burst read still sends the words already fetched (at most two)
  before its 0x00 bytes (*Receiver interface*, Burst read).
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
- Sizes against the estimates: 59,301 LUTs by the hierarchical count at
  `2ec9559` (56,479 in the flattened synthesis, 60,339 packed logic cells)
  against the estimate of 49,700. The group path (18,458 against 7,200)
  and the demappers (16,544 against 8,800) are about twice their
  estimates, and the lane, member and deskew rows are 14,944 under
  (`doc/budgets.rst`, `make unit-luts`). It uses 149 block RAMs against 146
  and 4 multipliers against 8.
- nextpnr's static placer needs the deskew buffer's per-block write
  registers (2,256 flip-flops in all) to spread the block RAMs, and the heap
  placer failed to legalise seed 2 of the same netlist
  (`runs/static-placer-block-rams.md`). Placement is sensitive to how block
  RAMs share nets, and a future change there should be placed before it is
  released.
- A client enabled in the write that gives it new lanes sends data up to
  one marker period (46.08 µs) before its first marker there, which a
  downstream receiver cannot place. *Receiver interface* gives the host the
  procedure that avoids it. Not tested: a core reset during a tx reset, a
  core reset during the lane check (the check then fails rather than
  following the owners), the 16-bit refusal count's wrap, the tx reset
  scenarios at 256 columns, and a slow client in a group of more than one
  member. The tx reset scenarios follow the lanes in the output decoder's
  strict mode, and the older `reset_tx`, `reset_held_tx` and
  `lanes_held_without_enable` still stop decoding at a tx reset, leaving
  their lanes during it to the RTL assertion that the symbol register is
  idle.
- At the skew limit a group rides out 7 exclusions and readmissions while a
  member is held out, and drops with cause bit 21 at a later one (review row
  S2, *Receiver interface*, Failed members). No scenario runs five or more
  at the limit. At 14,387 bytes (320 µs) no group can reach the bound.
- A forwarded clock that stutters (off for several µs, on for a few) is
  never flagged by the clock monitor, and its side's members then crawl and
  overrun the deskew buffer again and again with MST showing OK (review row
  S4). A clock stop shorter than 1.28 µs is not seen at all. Not fixed.
- The return table of *Receiver interface* (Failed members) does not count
  the up to 90 bytes that the reader waits behind a member whose clock
  stopped, so a member returning up to 90 bytes past its bound may be
  readmitted where the table says `HELD` 2. Two members on opposite sides at
  exactly 15,360 bytes read 15,360 or 15,361 depending on the clocks'
  phase, and such a group stays up only because of the skew limit's wait.
  The model's ideal receiver (`loopback.cpp`) still drops at once on skew.
- A lane held at one level is out of frame in `MEMBER_STATUS` within
  91.3 µs, but MST reaches the line card only with the next reverse
  overhead word, up to about 11 µs later (review row S5).
- A frame whose JC copies are all rejected is demapped with the kept Cn, so
  about 1,500 bytes of the next frame reach the client out of place without
  a squelch, as the specification states (`jc_errors_all_members`).
- The right transmit bank's divided clock comes from a second PLL rather than
  a CLKDIVF, so the handover to its edge clock inside the DDR cells is argued,
  not timed (`runs/clocking-probe.md`).
- The I/O budgets take the I/O cell figures from the Trellis timing database
  for speed grade 7, not from the data sheet, and every SDRAM, line card, USB
  bridge and board figure is assumed. The database has no clock insertion
  delay and no DELAYG tap delay, so the member and USB data inputs close on
  the assumption that the delay matches the insertion. The USB bridge
  outputs close only if the primary clock insertion is at most 2.07 ns, and
  `usb_txe_n` only if its delay exceeds the insertion by at most 8.92 ns
  less its routed path (*Budgets*, USB FIFO bridge).
- Not run: more than two scenarios on the netlist (which runs with zero
  delays), and burst reads across the write position of a full-size ring.
  Of each full ring only the 20 blocks after the wrap and the 4 before it
  are read back.
- Only unit benches reach some cases: the cycle window of an APPLY that
  meets a failing member, the counter bank's read ordering, a peak clear in
  the cycle of a new largest sample, and a read in a peak's update cycle.
- The SRAM models compare a read with a write of its word only at the same
  simulation instant. For the crossing FIFOs, whose ports are on two clocks,
  a real macro also fails for edges a setup time apart, and there the FIFO's
  pointers are the only guard (`runs/sram-collision.md`).
- Planted-fault rows 3 and 4 are gone, because their lines left the RTL;
  rows 11 to 14 were drawn since, 13 and 14 in the pin plan generator.
