# Out-of-context timing of the group path

The group reader and the group resequencer were each synthesized alone and
placed and routed out of context on the LFE5U-85F-7BG554 at the full frame
(FRAME_COLUMNS 256), with a target of 67 MHz, a third above the 50 MHz core
clock. Both met it on the first run. Later runs followed changes made for
function and size, and both units still meet the target.

The commands, with `top` set to `group_reader` or `group_resequencer`:

```
yosys -p "read_verilog rtl/core/crc8.v rtl/core/group_reader.v rtl/core/group_resequencer.v; \
    chparam -set FRAME_COLUMNS 256 <top>; synth_ecp5 -nowidelut -top <top> -json build/group/<top>.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/group/<top>.json \
    --out-of-context --freq 67 --placer static
```

| Unit | Run | Fmax (routed) | LUT4 | CCU2C | FF | TRELLIS_COMB |
|---|---|---|---|---|---|---|
| `group_reader` | first | 89.6 MHz | 1,100 | 473 | 1,090 | not kept |
| `group_reader` | final | 95.4 MHz | 1,265 | 280 | 1,395 | 1,961 |
| `group_resequencer` | first | 103.7 MHz | 3,201 | 22 | 2,525 | not kept |
| `group_resequencer` | final | 108.3 MHz | 3,318 | 22 | 2,575 | 3,388 |

LUT4, CCU2C and FF are the cell counts from `synth_ecp5`, and TRELLIS_COMB is
nextpnr's count. Two lines from the final runs:

```
Info: Max frequency for clock 'core_clock': 95.37 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock 'core_clock': 108.33 MHz (PASS at 67.00 MHz)
```

In the first reader run, yosys mapped each of the 32 comparisons of a member
distance against the guard and the overflow limit to its own carry chain. We
rewrote the comparisons with a constant as plain logic, which removed about
200 CCU2C cells. The scanner then gained a snapshot of all write positions
per round, so that skew is measured at one instant, which added 305 flops.
The reader's critical path now runs from the scanner's snapshot register
through the distance subtraction and the comparisons that follow it, 10.5 ns
against 14.9 ns. The resequencer's critical path runs from the pending-table
read of the set pass into the enables of the next crossbar selects.

The two units together take about 5,350 TRELLIS_COMB per group against the
1,800 LUTs that the requirements give the group resequencer and resize
control, so the budget is not met. Most of it is structure. The 16 by 16 byte
crossbar alone is 1,408 LUT4 when synthesized by itself, 11 per output bit,
and the count is the same without `-nowidelut`. In the reader, the 16
distance subtractors take 144 CCU2C, and by our estimate the scanner's two
16-way multiplexers of 18 bits take about 540 LUT4. A crossbar shared by the
four groups, which is possible because every member belongs to at most one
group, would save about 2,200 LUTs over the four groups but changes the unit
split, and it was not tried.

Not checked here: hold timing, the paths from the reader's position through
the per-member read multiplexer into the deskew RAMs and from the 16 deskew
buffers into the resequencer's input stage, which exist only in `vcat_core`,
and any seed other than the default.
