# Timing closure of the sdram domain

Run H, the first full place and route with trace capture (runs/full-size-pnr.md),
missed the 100 MHz sdram clock on every seed (79.5 to 88.3 MHz) while its
units had met 133 MHz out of context one by one. The routed critical path
was a capture FIFO's pop loop: the head word at the FIFO's block RAM, at one
side of the top edge, decided the writer's next slot and its overrun test on
the other side, and the result came back across the edge to the FIFO's fetch
logic, 9.58 ns of routing in an 11.92 ns path.

We built an out-of-context composite of the whole domain
(`flow/ooc/sdram_domain.v`: trace capture with its writer, control and
readback, and the SDRAM controller; `sdram_io` is left out because nextpnr
cannot pack its I/O cell registers out of context) and cut every loop that joins
two units with a register at each end. The writer pops the capture FIFOs from
flops beside it, the controller's command port is registered on both sides,
a new head command's row is checked a cycle later, the readback's data and
room test are registered, and the controller counters that `trace_control`
reads are registered (b8267c0). The writer then decides each channel's pass
(disabled, finished, or 3 words free) in flops, so its side choice reads one
flag per channel (3ffeeb1).

| Netlist | Composite at 133 MHz, seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| before (2b5f06f) | 112.0 MHz | 104.7 MHz | not run |
| b8267c0 | 133.3 MHz | 130.2 MHz | not run |
| 3ffeeb1, timed at 150 MHz | 143.0 MHz | 132.6 MHz | 136.7 MHz |

The composite is then limited by the write count loop of the readback
FIFO. In the whole design at cddfaea (run I, seed 1) the sdram clock reached
114.5 MHz against 100. The unit benches, the SDRAM model's checks and every
trace scenario pass at cddfaea (clean-clone CI run). The composite's own
margin above 133 MHz is thin on seed 2, so the other seeds of run I are the
measure of how much the full device takes back.

## Block RAM output registers and the FIFO write count (release 1.0 and after)

In the release run (`runs/release-1.0.md`, run 3) seed 1 reached only
107.1 MHz on the sdram clock. Its critical path was the read port of a
capture FIFO's block RAM, which the placer put on row 70, straight into the
FIFO's head register beside the writer at row 18:

```
Info:   clk-to-q  5.05  5.05 Source trace.lane_side[0].fifo.sram_storage.slice[0].wide.ram.storage.0.0.DOB11
Info:    routing  4.29  9.34 Net trace.lane_side[0].fifo.sram_storage.slice_read_data[29] (69,70) -> (54,18)
```

The read port takes half the cycle, so any route of more than about 4.5 ns
behind it misses. `async_fifo` now has an `OUTPUT_REGISTER` parameter that
puts a register between the SRAM's read register and the head register,
with its own valid flag in the prefetch chain, so a pop every cycle is
still served and the first word arrives one read clock later. Both capture
FIFOs use it, and the writer's burst buffer has the same stage in front of
its head register. yosys 0.69 does not take a register behind an inferred
DP16KD into the block RAM's output register (`REGMODE` stays `NOREG`), so
the stage is a fabric register whose only load is the head register. The
SRAM wrappers are unchanged. The readback FIFO's read port is in the
bridge domain and was left alone.

Out of context the block RAM paths were never the limit. Before and after
the output registers, the domain was limited by the readback FIFO's write
count loop, `write_count` through the full test, `push`, the pointer
increment and the subtraction back into `write_count`, two carry chains in
series. The count and the pointer are now summed for both outcomes of a
push from flops, and `push` only selects, as the read side already did.
This is the same function, and the unit benches show the same push and pop
counts as before. Every `async_fifo` benefits, the lane side of the capture
FIFOs included.

| Netlist | seed 1 | seed 2 | seed 3 | sdram critical path |
|---|---|---|---|---|
| main (1a1f60a) | 135.7 | 135.8 | **132.3** | readback FIFO write count (seeds 1, 3), register bus address into `trace_control` read data (seed 2) |
| output registers (8c52e88) | **127.5** | 137.2 | 143.2 | readback FIFO write count (seeds 1, 2), controller's head row into the command choice (seed 3) |
| and write count (bd27f5b) | 141.8 | 143.3 | **130.8** | register bus address into `trace_control` (seeds 1, 2), controller's command choice (seed 3) |

`make -f flow/flow.mk ooc UNIT=sdram_domain FREQ=133 EXTRA_RTL=flow/ooc/sdram_domain.v
SEED=<n> BUILD=<own folder>`, three seeds side by side, sdram clock in MHz
after routing, below 133 in bold. The lane clocks of the same runs went from
119.0 to 131.6 MHz to 138.2 to 148.4 MHz with the write count change. Seed 3
of the last row:

```
Info:   clk-to-q  0.46  0.46 Source controller.next_command_..._TRELLIS_FF_Q_1.Q
Info:    routing  1.18  1.64 Net controller.next_command_..._DI_Q[0] (70,50) -> (50,50)
Info:    routing  1.21  5.94 Net controller.next_command_..._LUT4_B_Z[1] (70,50) -> (55,49)
Info: 1.71 ns logic, 5.94 ns routing
```

The seeds spread by 10 MHz, so three seeds show no more than that the
domain is still about 133 MHz out of context, now limited by logic inside
the controller and `trace_control` rather than by a FIFO.

### The address bits on bank 4

Seed 4 of run 2 missed by 0.5 MHz on the route from `io_address[11]` at
(10,5) to the I/O register of `sdram_a[11]` at (110,95), 9.48 ns. The
controller already sends every command and address bit through two fabric
registers (`issued_address`, then `io_address`), each with exactly one
load, in front of the I/O cell register, so the route to the pin can take
two cycles. The placer put the second register beside the first. Another
register of the same kind, fed a cycle earlier, cannot be added without
moving the command decision a cycle earlier or every SDRAM pin a cycle
later, and it could be placed the same way. The RTL was therefore not
changed for these two bits. Instead `sdram_a[11:10]` were moved to the first
two pins of bank 1 (E13 and E14, column 69), next to the rest of the address
bits on bank 0, which leaves a route of about 50 columns where bank 4 needed
about 100 columns and 90 rows.

### Checks

At bd27f5b (RTL) and 2cb1352 (benches), beside other jobs on the machine:

| Check | Result | Wall time |
|---|---|---|
| `make lint` | clean, FPGA and ASIC mapping | 26 s |
| `make unit` | 30 passed, 0 failed (27 before, with two output register FIFO runs and one planted fault added) | 3 min 54 s |
| `TB_JOBS=3 make sim-all` | 71 passed, 0 failed, 2 listed misses (`client_disable_enable`, `trace_overrun`), every trace scenario's rings exact against the model | about 11 min, the build included |
| `make sim-broken-sdram` | PASS, all 11 broken command sequences stopped | 16 s |
| `make -f flow/flow.mk io-register-check-broken` | PASS | 12 s |
| `make docs-check` | 10 documents, no warning | 4 s |

The FIFO bench with the output register loaded on every read instead of
when it is free fails (`head word 2 offered, expected 1`), and runs in
`make unit` as `async_fifo_output_register_broken`.

The stall case of `tb_trace_capture` failed its own precondition at first
(`the stall did not end with one FIFO entry freed at a time`: 4 overruns, 4
breaks, none close together). The capture was exact and every run was
counted, but with one more word in each capture FIFO the 60 µs stall ended
at another phase. A stall of 60.022 µs, two lane cycles longer, gives the
case back (5 overruns, 5 breaks, one run one word after the one before), and
the planted packer fault that leaves the second of two close runs unflagged
still fails it (4 overruns against 5 breaks). 60.011 and 60.044 µs do not
reach the case.

### Not checked

The whole design was not placed and routed with these changes, so the
sdram figures of the release seeds are not remeasured, nor is the placement
of the new output registers beside their block RAMs in the full device.
The LUT and flip-flop counts in *Budgets* were not updated (about 100 more
flip-flops). `make -f flow/flow.mk io-register-check-broken` runs on its
own probe and does not see this RTL.
