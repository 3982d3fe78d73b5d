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
