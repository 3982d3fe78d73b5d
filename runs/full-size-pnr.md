# Full-size place and route

These are the first place-and-route runs of the whole design on the
LFE5U-85F-7BG554, at the full frame of 256 columns. Tools: yosys 0.69
(`synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1 (`--85k --package CABGA554
--speed 7 --lpf constraints/armidale.lpf`), ecppack. Every run placed with
`--placer static`. Timing was expected to miss at this stage.

## Synthesis

| Commit | Wall time | LUT4 | CCU2C | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| 4c68e3a | 395 s | 46,382 | 6,091 | 44,173 | 144 | 4 |
| 18afe76 | 376 s | 46,361 | 6,091 | 44,277 | 144 | 4 |

After packing, nextpnr counts 62,186 TRELLIS_COMB of 83,640 (74%), 44,269
flip-flops (52%), 144 DP16KD of 208 (69%), 4 MULT18X18D of 156, 34 IOLOGIC
and 115 I/O pins (commit 4c68e3a).

## First attempts: routing did not converge

| Run | Netlist | Placement, routing | Outcome |
|---|---|---|---|
| A | uncommitted tree of 14:55 | seed 1, router1 | 34,482 wires still overused after 57 min of routing, stopped |
| B | 4c68e3a | seed 1, router2 | overuse fell from 87,057 to 6,894 wires by iteration 19, then rose to 13,524 by iteration 36, stopped after 60 min |
| C | 4c68e3a | seed 2, router1 | RESULT_C |
| D | 4c68e3a | heap placer, router2 | RESULT_D |

The placer's estimates after placement (run B) already showed every fabric
clock but the bridge, the left lane clock and the SDRAM clock short of
target:

```
Info: Max frequency for clock        '$glbnet$tx_right_clock': 61.03 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock         '$glbnet$lane_clock[1]': 75.81 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock         '$glbnet$lane_clock[0]': 95.95 MHz (PASS at 90.00 MHz)
Info: Max frequency for clock              '$glbnet$tx_clock': 58.48 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock            '$glbnet$core_clock': 40.17 MHz (FAIL at 50.00 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 98.84 MHz (PASS at 60.00 MHz)
```

## Cause

We routed run B's placement again with router2's congestion heatmap
(`--router2-heatmap`). After eight iterations the most congested nets were
the two big asynchronous resets and then, one after another, the 128 bits of
`core.group[0].resequencer.data_a`:

```
core_reset,103
tx_reset,63
core.group[0].resequencer.data_a[47],60
core.group[0].resequencer.data_a[26],60
core.group[0].resequencer.data_a[79],57
```

`data_a` is the resequencer's input register, which holds the read bytes of
all 16 members. The four resequencers register the same bytes on every cycle,
so synthesis merged their four copies into one, which then fed the crossbars
of all four groups: 128 nets with 64 loads each, spread over the middle of
the device. The fix in 18afe76 loads each copy only on its own group's read,
so the copies differ and stay next to their crossbars. All 25 short-frame
scenarios pass with it.

## Run on 18afe76

RESULT_MAIN

## Not checked

Hold timing is not in the report that nextpnr writes, so only setup is
summarized. The routed delays of the clock crossings have not been checked.
The runs used `--timing-allow-fail` only so that nextpnr keeps its outputs
while timing is open (the sign-off target `make pnr` runs without it).
