# Full-size place and route

The whole design is placed and routed on the LFE5U-85F-7BG554 at the full
frame of 256 columns, with every clock target of the LPF and no allow-fail
option. Tools: yosys 0.69 (`synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1
(`--85k --package CABGA554 --speed 7 --lpf constraints/armidale.lpf
--placer static --router router1`), ecppack. `make full` runs four seeds
side by side (`make -f flow/flow.mk pnr-seeds`), and each run's summary gives
every clock against its target and the hold check, as `flow/timing_summary.py`
reads them from nextpnr's log after routing.

Run I, at commit cddfaea, met every clock target with no hold violation on
the committed seed 1: core 67.8 MHz against 50, lane 118.3 and 120.7
against 90, tx 106.5 and tx_r 126.9 against 100, bridge 97.9 against 60 and
SDRAM 114.5 against 100. ecppack packed its bitstream (1,664,155 bytes, not
committed), and the routed crossing check passed on it: 3,510 crossing paths
into 2,904 pins, none unmatched and none over its bound. Placement and
routing took 3,840 s on one core with up to eleven other jobs on the
machine. Seed 4 met every clock as well. Seed 3 missed tx_clock 99.9 MHz. Seed 2 had not finished routing when this record was written, and its result is not given here.

![placement](full-size-placement.png)

The picture is run I's placement (seed 1), one pixel block per tile,
coloured by the unit with the most cells in it: lane receivers orange, trace
capture and SDRAM dark orange, framers and member FIFOs light blue, deskew
buffers blue, group readers pink, overhead decoders, resequencers and
crossbar brown, demappers and client FIFOs green, transmit yellow, registers,
bridge and resets grey. `flow/placement_picture.py` drew it from the
placement that `flow/placement_dump.py` writes before routing. The lane
receivers, trace capture and SDRAM pins take the top edge, the deskew buffers
the block RAM rows below, the crossbar the left and middle, the readers the
middle, the demappers and client FIFOs the lower rows, and the transmit logic
the right side and the bottom, between its two output banks.

## Runs with every clock target

| Run | Netlist | Seeds | Outcome |
|---|---|---|---|
| F | 87016cd, the RTL of 0298a73 | 1 | routed in 4,898 s, the first run with the targets to converge; tx missed |
| G | a trial merge of the first group path split (9bd662f) onto 85d0277, with the reset branches, the pipelined member, demapper and tx paths and the counter bank, without trace capture | 1 to 4 | seeds 1, 2 and 4 met every clock; seed 3 missed tx by 1.0 MHz |
| H | 2b5f06f, with trace capture and the first tx read buffer | 1 to 4 | tx met on seeds 1 and 2; sdram missed on all; seed 3 stopped when run I started |
| I | cddfaea, with the rest of the tx changes and the sdram pipelining | 1 to 4 | seed 1 met every clock; seed 4 met too; seed 3 missed; seed 2 still routing at the time of writing |

| Clock | Target | B3 (no targets) | F | G seed 1 | G seed 2 | G seed 3 | G seed 4 | H seed 1 | H seed 2 | H seed 4 |
|---|---|---|---|---|---|---|---|---|---|---|
| core_clock | 50 | 55.75 | 54.6 | 71.2 | 70.3 | 70.4 | 72.2 | 70.5 | 69.1 | 69.3 |
| lane_clock[0] | 90 | 118.16 | 127.4 | 137.7 | 145.7 | 138.7 | 142.7 | 124.0 | 120.0 | 124.0 |
| lane_clock[1] | 90 | 101.10 | 108.0 | 135.3 | 144.9 | 149.1 | 146.7 | 127.1 | 114.0 | 116.9 |
| tx_clock | 100 | 70.39 | **66.9** | 100.4 | 102.1 | **99.0** | 107.8 | 113.0 | 116.7 | **93.3** |
| tx_right_clock | 100 | 82.73 | 102.8 | 138.2 | 130.3 | 136.9 | 132.5 | 149.6 | 149.1 | 150.8 |
| usb_clk | 60 | 122.64 | 121.9 | 107.2 | 111.0 | 115.2 | 107.7 | 101.0 | 94.6 | 94.2 |
| sdram_clock | 100 | 395.41 | 449.4 | 363.6 | 420.0 | 451.9 | 425.2 | **83.9** | **88.3** | **79.5** |
| osc_clk | 100 | 454.96 | 426.1 | 400.2 | 388.8 | 364.2 | 311.6 | 391.2 | 384.8 | 389.1 |
| hold violations | | not analysed | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| route wall time | | 4,963 s | 4,898 s | 2,894 s | 2,582 s | 2,173 s | 2,161 s | 4,192 s | 4,382 s | 3,858 s |

Figures in MHz, missed targets in bold. B3 routed run B's placement with no
clock constraint at all (the targets of its nextpnr were 12 MHz), so it is
no sign-off figure. The wall times include placement, about 5 minutes with
the static placer since run F (20 minutes before, with a different
netlist).

Run I, commit cddfaea:

| Clock | Target | I seed 1 | I seed 3 | I seed 4 |
|---|---|---|---|---|
| core_clock | 50 | 67.8 | 73.4 | 67.6 |
| lane_clock[0] | 90 | 118.3 | 119.7 | 116.1 |
| lane_clock[1] | 90 | 120.7 | 108.3 | 115.3 |
| tx_clock | 100 | 106.5 | **99.9** | 114.8 |
| tx_right_clock | 100 | 126.9 | 145.0 | 147.0 |
| usb_clk | 60 | 97.9 | 95.8 | 93.2 |
| sdram_clock | 100 | 114.5 | 104.2 | 109.3 |
| osc_clk | 100 | 362.7 | 428.3 | 372.4 |
| hold violations | | 0 | 0 | 0 |
| wall time | | 3,840 s | 4,243 s | 5,179 s |

## What each run showed, and the fix that followed

Run F, the RTL of the earlier runs, was the first with the targets to
converge (router1, 4,898 s). Its tx critical path started at the tx domain
reset's root flop, went 5.41 ns across the device into a client FIFO's
closed-flag logic, through the transmitter's head test and the FIFO's head
load, and twice more across the device between the FIFO's block RAM at
x = 42 and the transmit logic at x = 100, 13.65 ns of routing in a 14.94 ns
path:

```
clk-to-q  0.46  0.46 Source resets.transmit.reset_out_TRELLIS_FF_Q.Q
routing   5.41  5.87 Net tx_reset (67,8) -> (108,71)
routing   3.85 11.26 Net core.group[3].fifo.fifo.sram_storage.head_load_LUT4_Z_D[1] (106,71) -> (42,84)
routing   3.47 14.94 Net core.group[3].fifo.fifo.sram_storage.head_load (42,84) -> (100,76)
```

Four changes went into run G. The overhead of each member is decoded once,
after deskew, and one crossbar serves the four groups (runs/ooc-group-path.md).
Every unit takes its own copy of its domain reset from `reset_branch`, so
core_reset and tx_reset no longer reach thousands of flops across the
device (runs/ooc-closure.md). The framer's write into the deskew buffer is
registered at the buffer, and the demapper and tx paths were shortened. The
core counters moved into one block RAM with a narrow read path
(runs/ooc-registers.md). The core clock went from 54.6 to 70 to 72 MHz, and
every run routed in 36 to 48 minutes. The tx clock met on three seeds of
four, and its critical path was still the client FIFO's read loop, now
without the reset: the transmitter's pop decision went across the device
to the FIFO's fetch and pointer logic next to its block RAM and back.

Run H added trace capture and the first version of a two-entry read buffer
in flops in front of each client FIFO, fed by a request registered at both
ends (runs/tx-closure.md). The tx clock rose to 113 and 117 MHz on seeds 1
and 2, and missed on seed 4 (93.3 MHz) where the rest of the tx changes were
not yet in. The sdram clock missed on every seed (79.5 to 88.3 MHz). Its
critical path is the same kind of loop in the trace writer: a capture
FIFO's head data decides the writer's next slot and its overrun test, which
pops the FIFO next to its block RAM at the other side of the top edge:

```
clk-to-q  0.46  0.46 Source trace.lane_side[0].fifo.sram_storage.head_data_TRELLIS_FF_Q_32.Q
routing   2.19  2.65 Net trace.fifo_data[32] (64,4) -> (100,4)
routing   3.04 10.15 Net trace.writer.overrun_..._Z[2] (90,5) -> (32,4)
                     Sink trace.lane_side[0].fifo.fetch_LUT4_Z
```

Run I has the rest of the tx changes (every tx and tx_r connection between
units registered at the receiving end) and the sdram domain pipelined the
same way: the capture FIFOs are popped from flops, both ends of the
controller's command port are registered, and the new head's row is checked
a cycle later (runs/sdram-closure.md). The tx clock reached 106.5 MHz on seed 1,
where its critical path is still the client FIFO's read buffer: its valid
flag crosses the device to the FIFO's block RAM side and back (3.88 and
3.62 ns of routing), and the sdram clock reached 114.5 MHz.

## Congestion by unit

The heatmap of router2 (`--router2-heatmap`) was taken once more on run H's
netlist and seed 1, whose placement it reproduced cell for cell, and summed
by the unit that holds most cells of each tile (`flow/congestion_by_unit.py`
on the placement dump). This is a diagnostic run with `--timing-allow-fail`,
stopped after 14 iterations, and router2 did not converge on it (18,519
overused wires at iteration 11, then rising again).

| Unit | Iteration 9, run B (4c68e3a) | Iteration 9, run H's placement (2b5f06f) |
|---|---|---|
| resequencers (now overhead decoders, resequencers and crossbar) | 10,400 of 20,412 (51%) | 16,993 of 37,735 (45%) |
| demappers and client FIFOs | 1,947 (10%) | 7,655 (20%) |
| group readers | 1,447 (7%) | 4,458 (12%) |
| deskew buffers | 2,381 (12%) | 4,256 (11%) |
| transmit | not listed | 616 (2%) |
| trace capture and SDRAM | not built | 277 (1%) |

The two runs differ in netlist and placement, so only the shares compare.
The crossbar keeps a 16 x 16 byte plane per group, as before the split, and
still holds about half of the congestion. What the split removed is the
decoding repeated in four places and the member bytes registered four times,
and with them most of the long nets: router1 now converges in 36 to 73
minutes where it never did before. One crossbar of 16 slots with a rotation
per group would shrink the planes further and was not tried.

## Not checked

- Hold is analysed by nextpnr after routing on its single timing corner,
  and the summary fails on any violation it prints. No other corner is
  analysed.
- The routed crossing check ran on run I's committed seed only
  (`make crossing-check`). It passed: 3,510 crossing paths into 2,904 pins,
  none unmatched and none over its bound. The worst against its bound were
  the member FIFO storage (14.13 of 40 ns) and the client FIFO reset flags
  into tx (6.77 of 10 ns).
- The right transmit bank's handover from its PLL clock to its edge clock
  inside the DDR cells is not timed by nextpnr (`runs/clocking-probe.md`).
- The placer's estimates after placement ran 30 to 45% below the routed
  figures on this design, so no decision was taken on them.
- The bitstream is packed by `make pnr` and not committed.

## Earlier runs (A to E)

These were the first runs of the whole design, at commits 4c68e3a and
18afe76, before the group path split. None with the clock targets converged.

### Synthesis

| Commit | Wall time | LUT4 | CCU2C | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| 4c68e3a | 395 s | 46,382 | 6,091 | 44,173 | 144 | 4 |
| 18afe76 | 376 s | 46,361 | 6,091 | 44,277 | 144 | 4 |

After packing, nextpnr counts 62,186 TRELLIS_COMB of 83,640 (74%), 44,269
flip-flops (52%), 144 DP16KD of 208 (69%), 4 MULT18X18D of 156, 34 IOLOGIC
and 115 I/O pins (commit 4c68e3a).

### Runs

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

### Routed figures (run B3)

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

### Cause of the congestion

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

### Not checked at the time

Hold timing is not in the report that nextpnr writes, so only setup is
summarized. The routed delays of the clock crossings have not been checked.
Runs B2, B3, B4, E and E1 used `--timing-allow-fail` only so that nextpnr keeps
its outputs while timing is open (the sign-off target `make pnr` runs
without it).

## Runs on the way to the release

The tx changes after run I (client buffer enables from flops, a two-stage
lane shifter, a registered gate enable) were routed once on the whole
design, at e893b1e, seed 3 (run T). It met every clock but tx, which fell to
97.0 MHz (core 71.8, lane 120.4 and 114.3, tx_r 128.0, sdram 100.3, usb
89.7, no hold violation, 3,802 s). The old paths were gone from the top of
the list, and the new critical path was the transmitter's pop decision:
10.31 ns, 8.40 of it routing, from a client buffer's head flags up to the
transmitter's state logic about 35 rows away and back down to the buffer's
pop.

```
Info:   clk-to-q  0.46  0.46 Source core.group[1].fifo.buffer.entry_one_TRELLIS_FF_Q_26.Q
Info:    routing  2.57  5.30 Net transmit.client[1].transmitter.enable_LUT4_D_Z[3] (100,67) -> (101,33)
Info:    routing  2.06  7.97 Net transmit.client[1].transmitter.send_LUT4_C_D[1] (101,33) -> (104,57)
Info: 1.92 ns logic, 8.40 ns routing
```

Commit 53f3c49 takes the flush decision from the head a cycle before the
pop, so the head flags no longer reach the pop in the same cycle, and the
pop depends only on the transmitter's own registers and the buffer's valid
flag. Run K routed that change (popfix, seeds 1 and 3) beside run J
(f9d6bf7, every change before it, seeds 1 to 4). Both were stopped while
routing to give the release run the machine: J after about 3,000 s with
65,000 to 140,000 wires still overused, K after about 5,200 s with about
16,000. router1 converged more slowly on these netlists (61,400 packed
logic cells) than on run I's (59,848). Neither run has a routed figure, and
their placement estimates are not results: on run T they were 21 to 35%
below the routed figures (tx 73.3 against 97.0 MHz, sdram 69.9 against
100.3, core 57.0 against 71.8).

## Release run

The release run (86358ea, `runs/release-1.0.md`) routed seeds 1 to 4 in
8,597 to 10,574 s. Seeds 3 and 4 met every clock. The committed seed 1 met
every clock but tx (99.2 MHz), whose critical path now lies inside one
transmitter spread over about 50 rows, no longer in the pop decision that
run T showed. Seed 2 missed tx and sdram.

| Clock | Target | R seed 1 | R seed 2 | R seed 3 | R seed 4 |
|---|---|---|---|---|---|
| core_clock | 50 | 67.4 | 65.9 | 68.0 | 68.9 |
| lane_clock[0] | 90 | 119.2 | 126.7 | 104.4 | 127.2 |
| lane_clock[1] | 90 | 118.0 | 114.4 | 102.4 | 103.3 |
| tx_clock | 100 | **99.2** | **92.9** | 116.3 | 105.9 |
| tx_right_clock | 100 | 148.8 | 127.4 | 181.6 | 126.0 |
| usb_clk | 60 | 91.9 | 84.2 | 88.5 | 99.1 |
| sdram_clock | 100 | 107.0 | **98.2** | 107.1 | 111.7 |
| hold violations | | 0 | 0 | 0 | 0 |
| wall time | | 9,500 s | 10,574 s | 9,545 s | 8,597 s |

## Release runs 2 and 3

Run 2 (9240bb0, the transmitter's outputs from flops of their own and the
trace trigger edge registered) and run 3 (7fcfca1, the rate window fix)
both passed `make full` (`runs/release-1.0.md`). Run 3 is the release.
Their placement estimates tracked the routed figures loosely, as before:
seed 1 of run 2 was estimated at 83.6 MHz for tx and 81.9 for sdram, and
routed at 122.4 and 117.0.

| Clock | Target | 2 seed 1 | 2 seed 2 | 2 seed 3 | 2 seed 4 | 3 seed 1 | 3 seed 2 | 3 seed 3 | 3 seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clock | 50 | 69.5 | 68.6 | 68.8 | 66.1 | 63.3 | 66.0 | 66.7 | 64.5 |
| lane_clock[0] | 90 | 127.0 | 120.4 | 129.0 | 117.8 | 95.2 | 122.2 | 120.5 | 122.5 |
| lane_clock[1] | 90 | 116.6 | 110.3 | 107.0 | 128.1 | 106.2 | 102.1 | 107.3 | 119.2 |
| tx_clock | 100 | 122.4 | **88.2** | 100.6 | 120.2 | 109.0 | 107.4 | **93.6** | **99.9** |
| tx_right_clock | 100 | 142.4 | 141.6 | 142.0 | 130.7 | 152.7 | 132.1 | 143.2 | 136.4 |
| usb_clk | 60 | 94.9 | 99.3 | 91.8 | 93.4 | 98.0 | 88.7 | 103.2 | 78.6 |
| sdram_clock | 100 | 117.0 | 108.1 | 105.8 | **99.5** | 107.1 | 110.2 | 115.8 | 111.9 |
| hold violations | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| wall time | | 10,100 s | 9,029 s | 7,900 s | 11,906 s | 7,587 s | 9,697 s | 6,129 s | 9,739 s |

The three tx misses of runs 2 and 3 are the same round trip inside one
transmitter, between its NCO and its state logic. Run 1's two ran from the
NCO's phase sum to the pop (seed 1) and from the status enable to a
counter's enable (seed 2), which the change of run 2 addressed. The
transmitter's control is the next thing to pipeline.
