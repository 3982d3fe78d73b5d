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

`.ci/run` calls it on a clean checkout. It runs, in order:

| Target | What it checks |
|---|---|
| `docs-check` | every document renders without a warning |
| `timing-summary-check` | the timing summary passes a clean routed log and fails one with hold violations |
| `lint` | Verilator `-Wall` on the whole RTL with the ECP5 primitive models, with the FPGA and the ASIC mapping of the clock wrappers |
| `pin-check` | the committed constraints and pin plan are what `flow/pin_plan.py` writes from the device database |
| `unit` | unit benches (Icarus, and Verilator for the group path): member path, crossing FIFOs, counter bank, SDRAM controller at three I/O corners, trace capture, burst read, group path, each with a planted fault it must catch |
| `four-state`, `four-state-broken` | the whole design in Icarus after power-on reset with no unknown output, and a planted unknown it must catch |
| `sim-all` | every short-frame scenario in `tests/cases` in the Verilator top-level testbench against the bit-exact model. A scenario in `tests/cases/known_misses.txt` must fail, and a listed one that passes fails the target |
| `sim-full` | the full-frame scenario |
| `sim-broken-reader` | a build with the deskew guard broken, in which the read-passes-write assertion must fire |
| `sim-broken-sdram` | eleven broken command sequences, each of which the testbench's SDRAM model must stop |
| `coverage` | line coverage of rtl/ over the short-frame scenarios, at least 90% |
| `ci-synth` | yosys `synth_ecp5` of the whole design at full frame size, cell counts checked, every clock pin traced to a clock input or clock primitive, and the netlist packed for the device with the pin constraints (`nextpnr-ecp5 --pack-only`) |
| `clock-check-broken` | a small probe with a gated and a divided clock made in fabric, which the clock check must fail |
| `crossing-check-broken` | a small routed probe, which the routed crossing check must pass, and four broken inputs it must fail |
| `faults` | the planted faults of `tests/cases/planted_faults.csv`, each of which lint, the scenarios or the pin check must catch |

Outside CI: `make model` runs the Murphi models of the resize handshake, the
resequencer's control pipeline and the counter bank (rumur, about 2
minutes). `make full` places and routes the whole design on four seeds side
by side with every clock target (`pnr-seeds`), packs the committed seed's
bitstream (`pnr`), checks the routed delay of every clock crossing
(`crossing-check`), runs the full-frame simulation and runs the netlist
smoke test (`sim-netlist`), the top-level testbench on the synthesized
netlist, which takes about 11 minutes after synthesis and is kept out of CI
because its Verilator build alone takes about 10 of them. `make sim-asic`
runs the short-frame scenarios on the ASIC mapping of the clock wrappers.

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification: member interface, receiver interface, resize handshake, microarchitecture, clock and reset plan, budgets, pin plan, verification, review table |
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

### Open

- The tx clock has the least margin: 106.5 MHz on the committed seed, with
  its critical path from the client FIFO's read buffer across the device to
  the FIFO's block RAM side and back. Seed 3 of run I missed it by 0.1 MHz
  (99.9), and seed 2 had not finished routing when this was written.
- CI's wall time was measured only while four place-and-route runs and
  other jobs shared the machine (27 min 25 s), above the aim of twenty
  minutes. Its longest targets were synthesis with the pack check (7 min),
  the planted faults (7 min) and coverage (4 min).
- Listed miss: `trace_overrun` expects host and line-card load to overrun
  the capture, which the bandwidth of the specification cannot do (180 MB/s
  of capture and at most 60 MB/s of readback against about 300 MB/s). It
  stays in `tests/cases/known_misses.txt`. The overrun is shown by
  `trace_overrun_stalled`, with the SDRAM controller held not ready from the
  testbench.
- The design is larger than the customer's estimate: 59,848 logic cells after packing (run I) against 49,700
  LUTs. The group path (its crossbar keeps a 16 x 16 byte plane per group),
  the demappers and the register block are each about two to three times
  their estimate, and trace capture with its controller is 16% over
  (`doc/budgets.rst`). It uses 149 block RAMs against the estimate of 146 and
  4 multipliers against 8.
- The crossbar still holds about half of the routing congestion (router2's
  heatmap on run H's placement), and router2 does not converge on this
  design. router1 does, in 40 to 70 minutes.
- While an idle member is held out, the reader keeps its distance behind
  that member's old position. If it was the latest member, the clients lag
  the latest remaining member by the difference, and each further exclusion
  while one is held adds about 48 bytes. In `rules_latest_idle_held`,
  `GROUP_LATENCY` read 1,116 bytes behind the latest member that carries
  data, about 25 µs at 45 MB/s against the limit of 20 µs.
- Release items not yet run: full-length runs that show the stated rates over several multiframes, including the drift
  case of the design review over tens of milliseconds and the full-size
  trace ring (`TRACE_ROW_BITS` 12).
- The right transmit bank's divided clock comes from a second PLL rather than
  a CLKDIVF, so the handover to its edge clock inside the DDR cells is argued,
  not timed (`runs/clocking-probe.md`).
- Only unit benches reach some cases: the cycle window of an APPLY that meets
  a failing member, a frame whose JC copies are all errored, and the counter
  bank's read ordering. The top-level tests reach the protocol models'
  counterexamples at frame granularity.
- The SDRAM I/O budget takes the I/O cell figures from the Trellis timing
  database for speed grade 7, not from the device data sheet, and every
  SDRAM and board figure is assumed (`doc/budgets.rst`).
