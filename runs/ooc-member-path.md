# Out-of-context timing of the member path

Each unit was synthesized alone and placed and routed out of context on the
LFE5U-85F-7BG554, with its inputs and outputs left unplaced. The targets are
67 MHz for the core units (a third above the 50 MHz core clock) and 120 MHz
for the lane receiver (a third above its 90 MHz clock). Every unit met its
target on the first run, so no change to the RTL followed from these runs.

The commands, with `top`, the file list and the target frequency per row:

```
yosys -p "read_verilog <files>; synth_ecp5 -nowidelut -top <top> -json build/member/ooc/<top>.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/member/ooc/<top>.json \
    --out-of-context --freq <target> --placer static
```

| Unit | Files | Target | Fmax (routed) | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|---|---|---|
| `lane_receiver` | lane_receiver.v | 120 MHz | 278.7 MHz | 62 | 16 | 86 | 0 |
| `member_framer` (FRAME_COLUMNS 256) | member_framer.v | 67 MHz | 101.6 MHz | 133 | 73 | 180 | 0 |
| `deskew_buffer` (FRAME_COLUMNS 256) | deskew_buffer.v, sram_2kx9.v | 67 MHz | 94.9 MHz | 197 | 42 | 216 | 8 |
| `core_registers` | core_registers.v | 67 MHz | 104.3 MHz | 4,165 | 710 | 1,558 | 0 |

LUT4, CCU2C and FF are the cell counts from `synth_ecp5`. In nextpnr's terms
the framer takes 313 TRELLIS_COMB, the deskew buffer controller 299 and the
lane receiver 100, well inside the 700, 600 and 250 LUTs that the
requirements give each. Two lines from the deskew buffer run:

```
Info: Max frequency for clock 'core_clock': 94.93 MHz (PASS at 67.00 MHz)
Info: 	              DP16KD:       8/    208     3%
```

The parity counter and peak delay register are included in the deskew buffer
row. Out of context they share the controller with nothing else, so the
figure for the whole controller is the one to hold against the later budget
of a tenth of its LUTs. We did not synthesize the controller without them to
measure their share.

Not checked here: hold timing (out of context it only covers paths between
the unit's own flops), the paths from the group reader's position through
the per-member read multiplexer into the deskew RAMs, which exist only in
`vcat_core`, and the core register block's read multiplexer in its real
placement. `core_registers` is well above its share of the 3,000 LUTs given
for the host bridge, registers and counters, because every status input is a
free port here and its wide read multiplexer is built in full.
