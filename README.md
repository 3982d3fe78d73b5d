# armidale-vcat

Pre-silicon prototype of the receive half of a multiservice OTN mapper on a
Lattice LFE5U-85F-7BG554. It takes 16 virtually concatenated members on LVDS
at 360 Mb/s, realigns each group across 320 µs of differential delay,
resequences and GMP-demaps up to four clients onto 16 LVDS output lanes at
400 Mb/s, and has a register bus over a USB FIFO bridge. The subsystem is
ASIC-style Verilog at 50 MHz. The I/O shell and host bridge run at full rate.

## Test command

```
make ci
```

`.ci/run` calls it on a clean checkout. It runs, in order:

| Target | What it checks |
|---|---|
| `lint` | Verilator `-Wall` on the whole RTL with the ECP5 primitive models, with the FPGA and the ASIC mapping of the clock wrappers |
| `pin-check` | the committed constraints and pin plan are what `flow/pin_plan.py` writes from the device database |
| `docs-check` | every document renders without a warning |
| `unit` | Icarus unit benches of the member path and crossing FIFOs, and a planted FIFO reset fault they must catch |
| `four-state`, `four-state-broken` | the whole design in Icarus after power-on reset with no unknown output, and a planted unknown it must catch |
| `sim-all` | every short-frame scenario in `tests/cases` in the Verilator top-level testbench against the bit-exact model, where a scenario in `tests/cases/known_misses.txt` must fail and a listed one that passes fails the target |
| `sim-full` | the full-frame scenario |
| `sim-broken-reader` | a build with the deskew guard broken, in which the read-passes-write assertion must fire |
| `sim-broken-sdram` | eleven broken command sequences, each of which the testbench's SDRAM model must stop |
| `coverage` | line coverage of rtl/ over the short-frame scenarios, at least 90% |
| `ci-synth` | yosys `synth_ecp5` of the whole design at full frame size, with cell counts checked and every clock pin traced to a clock input or clock primitive |
| `clock-check-broken` | a small probe with a gated and a divided clock made in fabric, which the clock check must fail |
| `faults` | the planted faults of `tests/cases/planted_faults.csv`, each of which lint, the scenarios or the pin check must catch |

Outside CI: `make model` runs the Murphi models of the resize handshake and
the resequencer's control pipeline (rumur, about 2 minutes), and `make full`
places, routes and packs the whole design and runs the full-frame
simulations. `make sim-asic` runs the short-frame scenarios on the ASIC
mapping of the clock wrappers.

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification: member interface, receiver interface, resize handshake, microarchitecture, clock and reset plan, budgets, pin plan, verification, review table |
| `rtl/` | `core`, `lane`, `tx` and `common` (ASIC-style subsystem), `asic` (wrappers of the SRAM macros, the clock gate and the clock divider), `shell` (FPGA top level, clocking, DDR I/O, bridge) |
| `model/` | Murphi protocol models, and the bit-exact C++ model in `model/vcat` |
| `tb/` | Verilator top-level testbench, Icarus unit benches in `tb/unit` |
| `sim/ecp5/` | simulation models of the ECP5 primitives used |
| `constraints/`, `flow/` | generated LPF, pin plan generator, synthesis and place-and-route flow, planted-fault script |
| `tests/cases/` | scenario files and the planted-fault table |
| `runs/` | records of the runs that decided something |

`build/` is scratch space. It can be a link to a folder elsewhere, and every
stage reruns when the content of its inputs changes.

## Status

Figures below come from commit `0298a73`, except the place-and-route
figures, whose commits are named in `runs/full-size-pnr.md`, and those of
trace capture, whose commits are named in `runs/trace-capture.md`.

### Met

- The whole receive path at full size: 16 lane receivers, framers and deskew
  buffers (128 block RAMs, with parity counters and peak delay registers),
  4 group readers and resequencers with resize control, 4 GMP demappers with
  client FIFOs and rate NCOs, 16 client lane transmitters, the USB FIFO bridge
  with registers for every domain, and the reverse overhead port. Every port
  is on its pin, bank and I/O standard (`doc/pin_plan.rst`, 153 pins).
- The top-level testbench passes every scenario against the bit-exact model:
  25 short-frame scenarios and 1 full-frame scenario, covering skew of 14,387
  and 15,360 bytes accepted and 15,361 rejected, four groups at once, sides
  100 ppm apart, FAS, MFAS, JC and VCOH errors, each domain reset alone, a lost
  and returning forwarded clock, a member back in frame late, members a
  multiframe apart, an idle member failing, and grow and shrink with the
  counterexamples of the protocol models. The scenarios cover 97.6% of the
  RTL's countable lines (`runs/coverage.md`). A clean clone passed `.ci/run`
  in 15 min 9 s.
- Trace capture records the raw lane bytes of any four members into the
  SDRAM as rings, triggers on a member's loss of frame or multiframe, a lane
  or clock loss or the host, and is read back over the bridge with the burst
  read opcode 0x42 at 59.9 MB/s, the bridge's own byte rate, also while a
  capture runs. The top-level scenarios compare every captured byte with
  what the model sent (`runs/trace-capture.md`).
- No output is unknown after power-on reset in the four-state Icarus run
  (`runs/four-state.md`).
- Both Murphi models pass, and seven broken variants fail
  (`runs/model-checking.md`).
- Each hard unit meets 67 MHz alone out of context for the core and about
  133 MHz for the tx units (`runs/ooc-*.md`).

### Open

- Timing of the full device is not met. The design placed with the clock
  targets, but no router run with the targets converged. Routed again without
  them and packed into a bitstream, it met the core clock (55.75 MHz against 50, an 11% margin), both lane
  clocks, the bridge and the SDRAM clock, and missed tx (70.4 MHz against
  100) and tx_r (82.7 MHz against 100). The tx critical path runs from the
  client FIFO's block RAM output through the scheduler into the FIFO's read
  pointer in one cycle. The congestion heatmap puts half of the congestion in
  the resequencers, whose four copies each take all 16 members and repeat
  their decoding (`runs/full-size-pnr.md`). Commit 2b49477 holds the client
  FIFO's head word in flops, which took that path from 82.2 to 119.6 MHz out
  of context; the full design has not been routed again since.
- CI does not pack the bitstream, because place and route takes an hour or
  more, far beyond CI's budget. CI synthesizes the whole design and checks its
  cells, and `make full` places, routes and packs.
- The design is larger than the customer's estimate: about 62,000 LUTs
  against 49,700. The resequencers, demappers and register block are each two
  to three times their estimate (`doc/budgets.rst`). It uses 144 block RAMs
  against the estimate of 146 and 4 multipliers against 8.
- Trace capture is built but has not been placed and routed with the whole
  design, and no simulation has run its full-size ring (`TRACE_ROW_BITS`
  12). With the SDRAM controller it takes 4,077 LUTs against the estimate of
  3,500 (`runs/trace-capture.md`).
- The scenario `trace_overrun` fails and is listed in
  `tests/cases/known_misses.txt`. It expects an overrun from host load,
  which the bridge's 60 MB/s cannot cause beside a four-channel capture.
  `trace_overrun_stalled` makes the overrun at the top level instead, by
  holding the SDRAM controller's command port (`runs/trace-stall.md`). A
  burst read cut by an sdram reset is covered by the unit bench
  `tb_burst_read` only.
- Release items not yet run: hold timing (the nextpnr report has no hold
  figures), the routed-delay check of every clock crossing, the netlist smoke
  test, and full-length runs that show the stated rates over several
  multiframes, including the drift case of the design review over tens of
  milliseconds.
- The right transmit bank's divided clock comes from a second PLL rather than
  a CLKDIVF, so the handover to its edge clock inside the DDR cells is argued,
  not timed (`runs/clocking-probe.md`).
- The top-level tests reach the protocol models' counterexamples at frame
  granularity, not at the models' cycle timing (`doc/verification.rst`).
