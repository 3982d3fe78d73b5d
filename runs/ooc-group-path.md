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

## Overhead decoded per member, one crossbar (commit f0bd913)

The resequencer was split into `member_overhead` (one per member),
`column_crossbar` (one for the core) and a `group_resequencer` that keeps
only the control pipeline. Each new unit was run alone with
`make -f flow/flow.mk ooc UNIT=<module> FREQ=67`, which synthesizes with
`synth_ecp5 -nowidelut` at the full frame and routes out of context with
seed 1. The old resequencer was run the same way at commit 0869380. All
meet 67 MHz:

| Unit | Commit | Fmax (routed) | LUT4 | CCU2C | FF | TRELLIS_COMB |
|---|---|---|---|---|---|---|
| `group_resequencer`, old | 0869380 | 104.1 MHz | 3,330 | 22 | 2,575 | 3,400 |
| `group_resequencer` | f0bd913 | 126.6 MHz | 1,016 | 22 | 464 | 1,086 |
| `member_overhead` | f0bd913 | 123.5 MHz | 105 | 0 | 97 | 106 |
| `column_crossbar` | f0bd913 | 302.2 MHz | 5,696 | 0 | 3,584 | 5,697 |

```
Info: Max frequency for clock 'core_clock': 126.61 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock 'core_clock': 123.55 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock 'core_clock': 302.21 MHz (PASS at 67.00 MHz)
```

| Group path | LUT4 | CCU2C | FF |
|---|---|---|---|
| 4 x old `group_resequencer` | 13,320 | 88 | 10,300 |
| 4 x `group_resequencer`, 16 x `member_overhead`, `column_crossbar` | 11,440 | 88 | 6,992 |

The crossbar still holds a 16 x 16 byte plane per group, so it is as large
as the four crossbars were. Clearing a member's select bits when its next
byte belongs to another group costs 64 LUTs in all, because the clear maps
to the flip-flops' local set and reset, where an AND in the first level
would cost one LUT per select bit. The saving is in the decoders, which are
no longer repeated per group, and in the flip-flops.

Out of context, a unit's ports are not routed, and the new split puts
wires between units that used to be inside one: the members' pending
entries into each resequencer's 16-to-1 multiplexer, and the member bytes
into the crossbar. To time them we placed and routed the 16 decoders, the
four resequencers and the crossbar together, wired as in `vcat_core`, from
a wrapper kept outside the repository (11,515 LUT4, 88 CCU2C, 6,856 FF,
11,789 TRELLIS_COMB). It met 67 MHz at 91.2 MHz. The critical path, 10.96
ns, runs from a member's sampled group through its stage multiplexer, the
CRC step and the packet check into the enable of its pending entry.

A synthesis of the whole design that keeps the hierarchy
(`synth_ecp5 -nowidelut -noflatten`, FRAME_COLUMNS 256) went from 46,567
LUT4 and 44,505 flip-flops at 0869380 to 44,631 LUT4 and 41,217 flip-flops
at f0bd913, with 6,244 CCU2C in both. The core glue lost about 500 LUT4 of
that, the multiplexers that picked each member's CTRL, SQ and error pulses
from its group's table.

Not checked: the full design has not been placed and routed with the new
group path, so its effect on the congestion of run B and on the routed core
clock is not known. In the full design the 16 members sit near their deskew
buffers, which the wrapper run does not model.
