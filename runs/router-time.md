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

# The slow end of routing

The runs in this part were made on the same shared machine, whose load
stayed between 17 and 25, so again only the iterations compare.

## Where the slow end goes

No placed netlist of 5f818ec existed when this run started, so it is made
on the fix's own netlist (5e53a0c, the release 1.0 RTL with the byte copies
of the crossbar). 5f818ec adds the later merges (peak store, parity of the
overhead bytes, transmitter and bridge changes), but its crossbar, member
decoders and demappers are the same RTL. The routed netlist of the fix's
seed 1 above (static placer, 932,168 iterations) was stripped of its routing, that is of the `ROUTING`
attribute of every net and the `route` setting, so that its placement could
be routed again with `--debug`:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/armidale.lpf \
    --router router1 --seed 1 --no-pack --no-place --json placed.json --debug 2>&1 \
  | gzip -1 > debug.txt.gz
zcat debug.txt.gz | flow/router1_arcs.py --after 50000 after50000.tsv
```

The run follows the original closely. It reached 120,000 arcs left at
314,000 iterations (original 304,000), 50,000 at 590,000 (586,000) and
20,000 at 801,000 (801,000). We stopped it at 878,000 iterations with
12,612 arcs queued, to free its slot for the place-and-route runs below, so
the last 12,612 arcs are not counted.

`flow/router1_arcs.py` as committed could not have counted this run,
because nextpnr writes its log to stderr and the script read only what was
piped from stdout. It now says so in its usage, it can start counting at a
given number of arcs left (`--after`), it also counts the wires that each
routing rips up per tile, and it fails on an arc line it cannot read or a
total that disagrees with router1's own iteration count. Fed the plain log
of the original run, it fails with "no arc counted".

From 50,000 arcs left to 12,612, router1 made 288,593 routings, about one
per load of the design (294,990 loads outside the global clocks). The
crossbar's nets took 28% of them on 8% of the loads:

| Nets | Loads | Share of loads | Routings from 50,000 left | Share | Per load | Share from 20,000 left |
|---|---|---|---|---|---|---|
| member byte copies (`core.member_data`, 512 nets) | 8,834 | 3.0% | 40,261 | 14.0% | 4.6 | 15.0% |
| crossbar AND-OR levels (`half_column` and its LUTs) | 11,208 | 3.8% | 28,457 | 9.9% | 2.5 | 10.1% |
| crossbar select bits | 3,216 | 1.1% | 12,777 | 4.4% | 4.0 | 4.6% |
| `line_awake`, 4 nets | 7,327 | 2.5% | 9,069 | 3.1% | 1.2 | 4.6% |
| `reader_awake`, 4 nets | 3,620 | 1.2% | 4,187 | 1.5% | 1.2 | 1.5% |
| demappers' delay lines | 5,632 | 1.9% | 6,085 | 2.1% | 1.1 | 3.7% |
| resequencer resets, 4 nets | 1,760 | 0.6% | 4,451 | 1.5% | 2.5 | 1.9% |

The gate enables are routed about as often as an average load, with one
exception. Group 3's `line_awake` (1,832 loads over columns 2 to 34 and
rows 27 to 71) is the most routed single net of the slow end, 4,694
routings or 2.6 per load, and 1,900 of the 77,593 routings after 20,000
arcs left. The other three are routed 0.7 to 0.85 times per load.

The rip-ups point at one region. Of the 140,275 wires ripped up from
50,000 arcs left, 49% lie in tiles where most cells belong to the
resequencers, overhead decoders and crossbar (18% of the used tiles), and
32% in the block of columns 10 to 39 and rows 40 to 69, which holds 8% of
the used tiles. The 15 most ripped tiles are all crossbar tiles between
columns 27 and 39 and rows 53 to 61. Three of the four crossbar planes sit
there (group 1 around columns 33 to 49 and rows 38 to 61, group 2 columns 15
to 31 and rows 60 to 66, group 3 columns 13 to 20 and rows 37 to 44),
together with the member byte copies of groups 1 to 3, whose nets of 16
loads span only 10 to 16 columns but are routed 3.5 to 5 times each,
because their wires are the ones taken. Group 3's demapper and its
`line_awake` run through the same block. The byte copies of group 0 are
the long ones. Synthesis merges the decoder's own byte register into that
copy, so it has 21 loads and spans up to 68 columns (columns 51 to 98 in
the median), and those nets took 4.4% of the slow end at 4.7 routings per
load.

So the slow end is the crossbar region on the left of the core, not the
gate enables as a class. Commands: `slow_end.py`, `by_signal.py` and
`planes.py` in the run folder group the counts by unit, signal and plane,
and are scratch scripts, not committed.

## One gate per byte lane of the demapper's data line

This is an experiment on top of 5f818ec, on this branch only, and it is not
part of the release run. Commit 95090ae gives each of the 16 byte lanes of
a demapper's column data line (input register, delay line, stages B and C,
112 flops) its own copy of `line_awake` and its own `clock_gate`, and the
phase and rank flops of stages B and C (35 flops) a 17th. Each copy is a
flop of its own with the same reset and the same term
(`enable_ok & group_in_use`), and a `keep` attribute on its always block
keeps synthesis from merging the copies. The original `line_awake` still
drives `line_fill` and the gate check, and synthesis merges it into lane
15's copy, so each demapper has 17 enable flops where it had one, and the
design 64 more flip-flops and 101 fewer LUT4 (46,722 and 44,667).

The slow end points at the crossbar region more than at the gates, so commit
270fc36 also keeps the member decoder's own byte register apart from the
crossbar copies. Synthesis had merged it into group 0's copy, which is why
those nets had 21 loads and spanned half the core. This adds 128
flip-flops (46,850) and gives each copy only its 16 loads in its plane.

Both changes load every flop on exactly the cycles it loaded before. With
each of them, `TB_JOBS=3 make sim-all` gave 80 passed, 0 failed and the
listed miss (`trace_overrun`), `make unit` 41 passed, `make lint` no
warning in either mapping and `make four-state` no unknown in 174,572
samples. `make docs-check` passed with the changed gate table of the clock
and reset plan.

The comparison was meant to be seeds 1 and 2 with the static placer
against the release run of 5f818ec. That run was stopped while it was still
placing (`runs/static-placer-block-rams.md`), and its netlist was placed
again with the HeAP placer (`--placer heap`, now a make variable of the
flow) while the cause was sought. The static placer did not converge on
the gate split's netlists either, since they carry the same deskew buffer. After 10,816 (gate split) and 11,336 (both changes) iterations and
about 55 minutes, its block RAM overlap was still 35% and 30%, as in the
stopped release run's seed 1 (32% after 8,341 iterations), while the fix's
netlist above had converged in 566. We stopped those two runs, and the
runs below use the release run's command with `--placer heap`. HeAP did not
find a legal placement for seed 2 of the release run, seed 3 of the gate
split or seed 1 of both changes ("Unable to find legal placement for cell
'core.crossbar.group[0].select_TRELLIS_FF_Q_159'"), so seeds 1 and 4 are
compared.

All runs below used the release run's command (`--placer heap --router
router1 --seed N`, the LPF, `--report`, `--detailed-timing-report`, the
placement dump) on the netlists synthesized at 95090ae (gate split) and
270fc36 (both changes), and were stopped before the end. The release
columns are seeds 1 and 4 of the release run (74e642f, whose RTL is that of
5f818ec), which were still routing then.

| Arcs queued | release seed 1 | gate split seed 1 | release seed 4 | gate split seed 4 | both changes seed 4 |
|---|---|---|---|---|---|
| arcs to route | 260,327 | 260,743 | 260,107 | 260,641 | 260,196 |
| 200,000 | 153,000 | 125,000 | 144,000 | 166,000 | 152,000 |
| 150,000 | 352,000 | 290,000 | 343,000 | 344,000 | 307,000 |
| 120,000 | 471,000 | 422,000 | 493,000 | 491,000 | 452,000 |
| 100,000 | 553,000 | 510,000 | 622,000 | 588,000 | 544,000 |
| 80,000 | 656,000 | 653,000 | 796,000 | | |
| 50,000 | 850,000 | 897,000 | | | |
| 30,000 | 1,006,000 | 1,087,000 | | | |
| 20,000 | 1,135,000 | | | | |
| stopped at | still running | 1,113,000 (27,531 left) | still running | 682,000 (84,052 left) | 630,000 (84,713 left) |

The table gives the iteration at which router1 first had no more arcs
queued than the first column (`flow/router1_progress.py` on the logs as they stood).
The gate split gave seed 1 10% fewer iterations to 120,000 arcs and 8%
fewer to 100,000, but the gain was gone at 80,000, and from there the split
needed more (6% at 50,000, 8% at 30,000), the same pattern as the fix's
seed 3 above. On seed 4 it needed 15% more to 200,000, the same to
120,000 and 5% fewer to 100,000. With the decoder's byte kept apart as well, seed 4 needed 8%
fewer to 120,000 and 13% fewer to 100,000 than the release, and 8% fewer
than the gate split alone on the same seed. That run was stopped before the
slow end.

So splitting `line_awake` does not shorten the slow end, as the counts of
the slow end suggested, and there is no evidence yet that it shortens
routing at all. Keeping the decoder's byte apart helps the first part of
routing on the one seed that placed, and whether it shortens the slow end
is not known. Both are single seeds of a placer whose result varies a lot
from seed to seed, so the table is weak evidence either way.

## Not finished or not checked

- No run of this part finished routing, so there are no clock figures or
  hold results (`flow/timing_summary.py`) for either change, and none of
  iterations to 0 arcs. The release run's seeds 1 and 4 had not finished
  at the time of writing either.
- Seed 2 has no comparison. The release run's seed 2 and our gate split's
  seed 3 and both changes' seed 1 failed HeAP legalisation on a select flop
  of crossbar plane 0. The static placer did not converge on 5f818ec's
  netlist in three runs, and why it converged on the fix's netlist is not
  known.
- The slow-end counts come from the fix's netlist at 5e53a0c, stopped with
  12,612 arcs queued, on one placement with the static placer. The release
  now places with HeAP, and its slow end was not counted.
- The effect of keeping the decoder's byte apart was measured on seed 4
  only, to 84,713 arcs queued. The crossbar region itself (planes 1 to 3
  and their byte copies in columns 10 to 39, rows 40 to 69) was not
  changed, and spreading it, for example with a region constraint per
  plane, is the next step to try.
- The split gates were checked in simulation with the one gate check of
  the line, which watches `line_awake` and not each copy. The copies are
  equal by construction, so a lane gated by a wrong copy would not show.
  `sim-full`, `coverage`, `faults`, `sim-asic` and `sim-netlist` were not
  run on either change.
