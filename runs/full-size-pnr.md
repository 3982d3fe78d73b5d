# Full-size place and route

These are the first place-and-route runs of the whole design on the
LFE5U-85F-7BG554, at the full frame of 256 columns. Tools: yosys 0.69
(`synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1 (`--85k --package CABGA554
--speed 7 --lpf constraints/armidale.lpf`), ecppack. Timing was expected to
miss at this stage. Every run with the clock targets either diverged or was
still ripping up when stopped. One run that routed run B's placement again,
without the targets, completed in 83 minutes (run B3 below), which gives the
first routed figures: the core, lane, bridge and SDRAM clocks meet their
targets, and both tx clocks miss.

![placement](full-size-placement.png)

The picture is run B's placement (commit 4c68e3a, seed 1), one pixel block
per tile, coloured by the unit with the most cells in it: lane receivers
orange, framers and member FIFOs light blue, deskew buffers blue, group
readers pink, resequencers brown, demappers and client FIFOs green, transmit
yellow, registers, bridge and resets grey. It was drawn by
`flow/placement_picture.py` from nextpnr's written JSON. The deskew buffers
take the block RAM rows across the top, the resequencers the middle and the
demappers the bottom, with the transmit logic between the two output banks.

## Synthesis

| Commit | Wall time | LUT4 | CCU2C | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| 4c68e3a | 395 s | 46,382 | 6,091 | 44,173 | 144 | 4 |
| 18afe76 | 376 s | 46,361 | 6,091 | 44,277 | 144 | 4 |

After packing, nextpnr counts 62,186 TRELLIS_COMB of 83,640 (74%), 44,269
flip-flops (52%), 144 DP16KD of 208 (69%), 4 MULT18X18D of 156, 34 IOLOGIC
and 115 I/O pins (commit 4c68e3a).

## Runs

Every run placed with `--placer static` unless stated. Placement takes about
20 minutes (756 s of it in the annealing refinement). The command of run B,
for example, was:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/armidale.lpf \
    --placer static --router router2 --seed 1 --json build/full/armidale.json \
    --textcfg build/full/armidale.config --report build/full/report.json \
    --write build/full/routed.json --log build/full/nextpnr.log
```

| Run | Netlist | Seed, router | Outcome |
|---|---|---|---|
| A | working tree before 15502fa | 1, router1 | 34,482 wires still overused after 57 min of routing, stopped |
| B | 4c68e3a | 1, router2 | overuse fell from 87,057 wires to 6,894 by iteration 19, then rose to 13,524 by iteration 36, stopped after about 60 min |
| B2 | run B's placement | router2 with heatmaps | 7,446 overused at iteration 22, 19,373 at iteration 38, stopped |
| B3 | run B's placement | router1, without the clock targets | routed in 4,963 s, figures below |
| B4 | run B's placement | as B3, writing the configuration and routed netlist | routed in 3,902 s, packed by ecppack into a 1,646,175-byte bitstream (not committed) |
| C | 4c68e3a | 2, router1 | 23,022 arcs still unrouted after 135 min, still rip-up bound, stopped |
| D | 4c68e3a | 1, heap placer, router2 | 21,609 overused at iteration 9, 22,955 at iteration 15, stopped |
| E | 18afe76 | 1, router2 | 8,813 overused at iteration 13, 14,782 at iteration 22, stopped |
| E1 | 18afe76 | 1, router1 | 236,771 arcs still unrouted after 30 min, about ten times slower than run B3 at the same point, stopped |

The placer's estimates after placement already showed every fabric clock but
the bridge and the SDRAM clock short of target on at least one side:

| Clock | Target | Run B | Run C | Run E |
|---|---|---|---|---|
| core_clock | 50 MHz | 40.17 | 41.57 | 36.54 |
| tx_clock | 100 MHz | 58.48 | 53.50 | 70.12 |
| tx_right_clock | 100 MHz | 61.03 | 59.99 | 68.11 |
| lane_clock[0] | 90 MHz | 95.95 | 78.34 | 77.91 |
| lane_clock[1] | 90 MHz | 75.81 | 84.95 | 108.52 |
| usb_clk | 60 MHz | 98.84 | 117.45 | 119.45 |
| sdram_clock | 100 MHz | 435.54 | 497.02 | 578.70 |

These are placement estimates, not routed figures.

## Routed figures (run B3)

Runs B2 to B4 load run B's placed netlist with `--no-pack --no-place`.
nextpnr does not carry the LPF's FREQUENCY constraints into such a run, so
every clock was timed against its default of 12 MHz. The router therefore
worked for routability alone, and the achieved frequencies below are those
of a routing that was not driven toward the targets. `flow/timing_summary.py`
flags each clock of this report as constrained at 12 MHz, so it cannot be
mistaken for a sign-off run.

| Clock | Target | B3 | B4 | Result |
|---|---|---|---|---|
| core_clock | 50 MHz | 55.75 MHz | 56.80 MHz | met, with 11 to 14% margin |
| lane_clock[0] | 90 MHz | 118.16 MHz | 118.16 MHz | met |
| lane_clock[1] | 90 MHz | 101.10 MHz | 100.63 MHz | met |
| tx_clock | 100 MHz | 70.39 MHz | 69.55 MHz | missed |
| tx_right_clock | 100 MHz | 82.73 MHz | 81.62 MHz | missed |
| usb_clk | 60 MHz | 122.64 MHz | 121.30 MHz | met |
| sdram_clock | 100 MHz | 395.41 MHz | 395.41 MHz | met |
| osc_clk | 100 MHz | 454.96 MHz | 448.43 MHz | met |

B3 and B4 route the same placement with the same router and differ a little,
so the router is not bit-for-bit repeatable here. B4's routed design was
packed:

```
ecppack --compress build/route1/armidale.config build/route1/armidale.bit
```

The tx critical path starts at the client FIFO's block RAM, whose read data
(5.05 ns clock to output, no output register) decides in the same cycle
whether the head entry starts a new period, which feeds the slot scheduler
and then the FIFO's read pointer increment and its fill arithmetic:

```
clk-to-q  5.05  5.05 Source core.group[3].fifo.fifo.sram_storage.slice[3].wide.ram.storage.0.0.DOB3
routing   1.02  6.07 Net client_read_data[561] (26,82) -> (27,80)
...
routing   1.44  8.91 Net transmit.scheduler.slot_marker_LUT4_D_B_... (27,80) -> (41,69)
routing   0.64 10.16 Net core.group[3].fifo.fifo.fetch (41,69) -> (39,68)
```

Commit 2b49477 breaks this loop: the FIFO's read side keeps the head word in
flops, with the next word in the SRAM's read register, and forms both pointer
sums from flops. Out of context, one client FIFO feeding tx_core
(`--out-of-context --freq 133`, `--timing-allow-fail` so the report is kept)
went from 82.18 MHz to 119.60 MHz on the tx clock. The full design has not
been routed again with it. The
core critical path (17.94 ns) runs from the core reset synchronizer through
a member FIFO's read-side open flag, the framer's FAS and byte position logic
and a 4.28 ns route across the device into a deskew buffer.

The targets matter for routability. With them, router1 and router2 both
failed to converge on the same placement, while router1 without them
finished. Timing-driven rip-up towards 100 MHz on the tx paths, which cannot
meet it as written, is the likely reason, so the tx loop above was the first
fix, and the next full run should show whether it lets the router converge
with the targets.

## Cause of the congestion

Run B2 routed run B's placement with `--router2-heatmap`. Summed by unit,
the resequencers held half of the congested wire uses at iteration 9 (10,400
of 20,412), then the deskew buffers (2,381), the demappers (1,947) and the
readers (1,447). The single most congested nets were the two big
asynchronous resets and then, one after another, the 128 bits of
`core.group[0].resequencer.data_a`:

```
core_reset,89
core.member_jc_error_LUT4_Z_10_D_..._LUT4_D_Z[1],69
tx_reset,58
core.group[0].resequencer.data_a[79],55
core.group[0].resequencer.data_a[117],54
```

`data_a` is the resequencer's input register, which holds the read bytes of
all 16 members. The four resequencers registered the same bytes on every
cycle, so synthesis merged their four copies into one, which fed the
crossbars of all four groups: 128 nets with 64 loads each, spread over the
middle of the device. Commit 18afe76 loads each copy only on its own group's
read, so the copies stay apart and next to their crossbars, and all 25
short-frame scenarios pass with it. Run E shows no improvement from that
change in router2's first 22 iterations, so the fix is not enough on its own.

The wiring that remains is inherent in the present split of the work. Each
of the four resequencers takes the bytes of all 16 members and has its own
16 x 16 byte crossbar, and each repeats the VCOH and JC decoding of all 16
members, although a member belongs to one group only. The register block
gathers 32-bit counters from every member into one read multiplexer. The
next step is one decoder per member and one shared crossbar, whose 16 output
slots the groups divide between them, counters kept beside their units with a
narrow read path, and the core and tx resets on global nets.

## Not checked

Hold timing is not in the report that nextpnr writes, so only setup is
summarized. The routed delays of the clock crossings have not been checked.
Runs B2, B3, B4, E and E1 used `--timing-allow-fail` only so that nextpnr keeps
its outputs while timing is open (the sign-off target `make pnr` runs
without it).
