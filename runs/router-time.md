# Router time on the release netlist

router1 took 6,100 to 11,900 s a seed on the release netlist, against 3,840
to 5,179 s on run I's netlist, which had neither the sleep gates nor the
reader's gate. We counted where router1 spends its rip-up work. The
crossbar's 128 input nets, 3% of the arcs, took 13 to 15% of all routings,
and the gate enables came second. Giving each group its own copy of the
member bytes cut the iterations that router1 needs by 17 to 25% in the
first half of routing on seeds 1 and 3. Seed 1 finished in 11% fewer
iterations (932,168 against 1,052,353) and meets every clock, but seed 3
lost its gain after 100,000 arcs left and needed 15% more iterations to
reach 50,000. The fix shortens the early routing and does not remove the
slow end, whose nets are not yet known.

All runs below are on one machine (15 cores, AMD EPYC, 47 GB) shared with
other work, whose load went from 27 down to 9 while they ran, so their wall
times are not compared. router1 prints every 1,000 routed arcs how many are
still queued, and we compare the number of routed arcs (iterations) that it
needs to get the queue down to a given size. That count does not depend on
the load. Every run uses the command of `make -f flow/flow.mk pnr-seeds`
(nextpnr-ecp5 0.11.1, `--placer static --router router1`, the LPF with every
clock target, no allow-fail option).

## Where the rip-up work goes

The baseline is main at 1a1f60a, whose RTL is the release RTL of 7fcfca1,
synthesized once (341 s) and placed and routed on seeds 1 to 4 side by side.
Its 273,919 arcs go down steadily to about 40,000, and from there about
4,000 per 50,000 iterations, with about half of the routings ripping up
another net. Seed 3 ended after 993,092 iterations (router1 4,643 s, 5,720 s
in all, tx 93.6 MHz as in the release run):

```
Info:     700000 |   184564     510958 |  375   625 |     34566|       8.82    2844.64|
Info:     800000 |   225902     569261 |  424   576 |     23292|       5.59    3447.56|
Info:     900000 |   271558     623592 |  404   596 |     15112|       6.79    4051.80|
Info:     950000 |   294175     650975 |  555   445 |     11290|       7.29    4353.20|
```

Seed 1's placement was loaded again (`--no-pack --no-place`, the same LPF)
and routed with `--debug`, whose output names the net of every arc that
router1 routes, and `flow/router1_arcs.py` counted them. `flow/net_fanout.py`
listed every net with its loads, tiles and bounding box before routing. We
stopped the run after 600,000 routings, with 61,841 arcs still queued, so
it does not cover the slow end. Between 220,000 and 600,000 routings these
nets took the following shares:

| Nets | Arcs | Share of arcs | Share of routings |
|---|---|---|---|
| member bytes into the crossbar (`core.member_data`, 128 nets) | about 8,800 | 3.2% | 13 to 15% |
| gate enables (`line_awake`, `reader_awake`, `group_awake`, `member_awake`, the demappers' stage D gate) | about 9,000 | 3.3% | 3.5 to 8% |
| resequencer, reader and scheduler reset branches | about 4,300 | 1.6% | 1.4 to 3.7% |

The shares are lower bounds, because the counts of that run were kept for
the 150 most routed nets only, and a net counts from the first time it is
in that list. The other three quarters of the routings are spread over
thousands of nets.

The member bytes are the crossbar's inputs. Each member's byte was one
register in its `member_overhead`, driving 16 AND gates in each group's
plane of `column_crossbar`. The placer puts each plane next to its own
demapper, and the four demappers sit in four parts of the lower device, so
each of these nets spans most of the core:

```
net                    driver                                        loads tiles  x      y
core.member_data[97]   core.member[12].overhead.data_TRELLIS_FF_Q_4   69    69    10-93  31-76
```

router1 routes every arc of a net from the net's source, and it rips up a
wire by queuing again every arc that runs through it. The arcs of these nets
are long and share their first wires, so a conflict near the source sends
dozens of long arcs back. In the first 220,000 routings, the 108 of these
nets that were among the most routed had been routed 4 to 18 times their
load count.

The gate enables come next. Each demapper's `line_awake` enables the 1,827
flops of its column data line (1,831 loads on 395 to 423 tiles, 30 to 56
columns by 40 to 46 rows), and each `reader_awake` enables 838 flops of a
group reader over up to 107 columns. They were routed about twice as often
as their share of arcs. To see what the gates cost, the release RTL was
synthesized with the FPGA mapping of `clock_gate` giving a constant clock
enable (a scratch copy, not committed, whose behaviour differs) and placed
and routed on seed 1. It has 11,470 fewer arcs and needed 9 to 10% fewer
iterations to reach the same queue. It was stopped at 527,000 iterations
with 64,852 arcs queued. The gates are a second cause, smaller than the
crossbar.

The routed wires of seed 3 show the same region. We counted the general
routing wires (`H00` to `V06`) used in each tile of its routed netlist. The
median tile uses 43, the densest 62, and the 584 densest tiles (5%, at least
56 each) lie between rows 37 and 73 over most of the width. By the unit with
most cells in each, 290 of them hold the resequencers, overhead decoders
and crossbar, 122 the group readers and 93 the demappers. The crossbar's
nets use about a third of the wires in those tiles: 14% the member bytes,
and most of another 20% the AND-OR levels (`half_column`), the select bits
and the resequencers' select writes.

## Fix

Commit 5e53a0c keeps the overhead decoder's byte register in four copies,
one per group, each with a `keep` attribute so that synthesis does not merge
them (`member_overhead`, `column_crossbar`, `vcat_core` and the group path
bench). The copies load on the same condition as the register they stand
for, so no cycle changes. A member's byte now reaches the crossbar as four
nets of 16 loads (one copy also feeds the decoder's own CRC and field
capture, 20 to 23 loads). Synthesis gives 384 more flip-flops, since one
copy takes the place of the original register, and 74 fewer LUT4 (47,690
against 47,764). In seed 1's placement the copies of groups 1 to 3 sit
within 3 to 6 columns of their planes, and the copy of group 0 halfway
between the decoders and its plane.

| Arcs queued | baseline seed 1 | fix seed 1 | baseline seed 3 | fix seed 3 | gates off, seed 1 |
|---|---|---|---|---|---|
| 200,000 | 174,000 | 132,000 | 165,000 | 133,000 | 142,000 |
| 160,000 | 290,000 | 213,000 | 264,000 | 220,000 | 246,000 |
| 120,000 | 403,000 | 304,000 | 376,000 | 332,000 | 361,000 |
| 100,000 | 461,000 | 364,000 | 424,000 | 408,000 | 416,000 |
| 80,000 | 522,000 | 439,000 | 484,000 | 495,000 | 474,000 |
| 50,000 | 661,000 | 586,000 | 608,000 | 697,000 | |
| 30,000 | 818,000 | 707,000 | 733,000 | | |
| 20,000 | 909,000 | 801,000 | 846,000 | | |
| 0 | 1,052,353 | 932,168 | 993,092 | | |

The table gives the iteration at which router1 first had no more arcs
queued than the first column (`flow/router1_progress.py` on the logs). The
gain is largest in the first half of routing. On seed 1 it stays at 10 to
14% to the end. On seed 3, which was stopped at 703,000 iterations with
49,068 arcs queued, it fell from 19% at 200,000 arcs to 4% at 100,000, and
from 80,000 arcs on the fix needed more iterations than the baseline (2%
more at 80,000, 15% more at 50,000). One seed's gain is therefore no
evidence of a shorter release run.

Seed 1 of the fix met every clock with no hold violation
(`flow/timing_summary.py` on its log). Its router1 time was 2,990 s against
the baseline's 5,596 s, but the machine's load was about 10 during the fix
run and 16 to 27 during most of the baseline's, so only the iterations
compare.

| Clock | Target | baseline seed 1 | fix seed 1 |
|---|---|---|---|
| core_clock | 50 | 63.3 | 66.8 |
| lane_clock[0] | 90 | 95.2 | 104.8 |
| lane_clock[1] | 90 | 106.2 | 109.2 |
| tx_clock | 100 | 109.0 | 117.7 |
| tx_right_clock | 100 | 152.7 | 153.7 |
| usb_clk | 60 | 98.0 | 85.6 |
| sdram_clock | 100 | 107.1 | 109.0 |
| hold violations | | 0 | 0 |
| iterations | | 1,052,353 | 932,168 |
| wall time | | 6,828 s | 3,828 s |

Figures in MHz. The baseline's seed 1 gives the same figures as seed 1 of
the release run, since its netlist and placement are the same.

## Simulation of the fix

`make unit` passed 27 of 27 with the group path bench, `TB_JOBS=2 make
sim-all` gave 71 passed, 0 failed and the 2 listed misses, `make lint` gave
no warning for either mapping, and `make four-state` saw no unknown in
174,572 samples. The synthesized netlist passes the utilisation and clock
checks (`flow/utilisation_check.py`, `flow/clock_check.py`, 49,224 clock
pins on 17 nets).

## Not checked

- Only seed 1 of the fix finished. Seed 3 was stopped, and seeds 2 and 4
  were not run, so the release rule of the committed seed and one other
  is not shown for the fix. The bitstream was not packed.
- The arc counts cover the first 600,000 routings of seed 1 only, and the
  slow end of routing, where most of the time goes, was not counted.
- The gates-off run was stopped before the end, and it changes behaviour,
  so it only sizes the gates' share.
- The shares by net are lower bounds from lists of the 150 most routed nets.
  `flow/router1_arcs.py` as committed lists every net, and it and
  `flow/net_fanout.py` are tidied versions of the scripts of these runs,
  checked on small inputs only.
- `sim-full`, `coverage`, `faults`, `sim-asic`, `sim-netlist`, the pack
  check and the crossing check were not run.
- The gate enables of the demappers' column data line and of the readers
  are still one flop each. Splitting each `line_awake` into copies per byte
  lane, each with its own gate, is the next change to try, and it was not
  made.
