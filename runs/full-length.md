# Full-length runs at full size

`make sim-long` builds the top-level testbench with 256-column frames,
`TRACE_ROW_BITS` = 12 and the measurement module `tb_measure`, and runs the
five scenarios of `tests/cases/long` three side by side. The checks and their
bounds are described in *Verification*, section Full-length runs. The run
below is at commit 1ebc08d, on the RTL of that commit, with Verilator 5.046
on the 15-core build machine while other jobs ran on it (load average 5.7 to
12 during the run).

```
make sim-long
```

```
PASS  drift_fast_16member  420 s, 52200.0 us simulated, 124.41 us/s
PASS  drift_slow_16member  419 s, 52200.0 us simulated, 124.47 us/s
PASS  loss_recovery_full  113 s, 8200.0 us simulated, 72.31 us/s
PASS  trace_readback_full  166 s, 21000.0 us simulated, 126.42 us/s
PASS  trace_wrap_full  15 s, 2700.0 us simulated, 178.06 us/s
5 passed, 0 failed, 0 listed misses
make sim-long wall 419.74 s
```

The testbench was already built. A build adds about 80 s, so the target
takes about 8.5 minutes from a clean checkout, set by the two drift runs.
The other three run one after another in the third slot and take 294 s
together. Before choosing the run lengths we timed `full_rate_16member`
stretched to 10 ms alone on the same machine: 77 s, 130 µs of simulated time
per second. The release run shares the machine with four place-and-route
runs, so its drift runs may take two or three times as long, still well
inside its 90 minutes. If time is short, the drift scenarios can be cut by
moving their last commands and `end` down, since every check refers to its
own window.

On the same sources `make sim-all TB_JOBS=3` gave 56 passed with
`trace_overrun` listed (4 min 40 s), `make sim-full` passed
`full_rate_16member`, and the model's self-test passed 69 checks, so the
changes to the model's trace check and the SDRAM model leave the CI runs as
they were.

## Figures

| Figure | `drift_slow_16member` | `drift_fast_16member` | Bound |
|---|---|---|---|
| sides, group | +50 / -50 ppm, group -100 ppm | -50 / +50 ppm, group +100 ppm | |
| window | 1.5 to 51.5 ms, 49,999 samples | same | |
| lane byte rate, 16 members | 44.99774 to 45.00226 MB/s, -0.18 to +0.26 ppm from the side's rate | same | 16 bytes and 2 ppm |
| member byte rate, 16 members | 44.95158 to 44.95164 MB/s, -0.51 to +0.82 ppm | 44.96056 to 44.96062 MB/s, -0.76 to +0.58 ppm | 16 bytes, 2 ppm and 2 fill bytes |
| core cycles taking a lane byte | 90.005% | 90.005% | 90.02% |
| reader occupancy | 89.903% (2,247,538 reads, 3 above the frame bytes) | 89.921% (+3) | 64 bytes |
| client output rate | 673.9994 MB/s against 674 (-0.9 ppm) | 673.9997 MB/s (-0.4 ppm) | 400 ppm (20 µs of bytes) |
| client FIFO fill | 155 to 180 entries | 155 to 181 entries | 1 to 511 |
| fill drift, first ms to last ms | 169.4 to 168.5 entries | 167.7 to 168.7 entries | 16 entries |
| `GROUP_LATENCY`, every core cycle | 65 to 71 bytes (1.44 to 1.58 µs) | 66 to 71 bytes | 900 bytes |
| `GROUP_LATENCY` reads at 1.3, 11.5 to 51.5 ms | 67 to 71 bytes | 67 to 70 bytes | 900 bytes |
| end-to-end latency, every client byte | 6.15 to 6.70 µs over 34,829,056 bytes | 6.16 to 6.70 µs over 34,836,304 bytes | 20 µs |
| `TX_UNDERFLOWS` over the window | 0 | 0 | 0 |

Without the rate feed-forward of review row R1 the fill moved by 169 entries
in 40 ms. Here it moved by at most one entry in 50 ms, both ways.

| Figure | `trace_readback_full` | Bound |
|---|---|---|
| capture, members 1, 6 (left), 9, 14 (right), sides +100 ppm | 180.025 MB/s written, the lanes sent 180.018 MB/s (+27 bytes over the window) | 4,608 bytes |
| burst reads, 3 x 64 KB from rows 2,048 on, back to back | 49.536 MB/s, 48.9 to 49.3 MB/s each, unwritten pattern exact | above 0 |
| SDRAM cycles with a data word | 212,286 = 166,478 write + 45,808 read words, 57.39% of all cycles | equal to the words |
| SDRAM efficiency | 79.04% of the busy cycles, busy 72.61% of all | 70% |
| overrun | `TRACE_OVERRUNS` 0, each ring of 45,536 words exact with no gap | 0 |
| beside it | 16-member client at 674 MB/s, occupancy 89.913%, fill 156 to 181 | as above |

`trace_wrap_full` preset every channel to word 2,095,104 at 252.6 µs. Each
channel wrote 3,584 words across the end of its bank (row 4,095, column 511
to row 0), the 2,048 words before the end and the 1,536 after it matched
their member's lane bytes exactly, and the trigger position 511, after the
wrap, and the write position 1,536 were as expected.

`loss_recovery_full` had three groups at full frame: six left members, six
right members, and two left with two right.

| Event | Flagged (MST FAIL) | Client squelched, last data | Fault marker | Re-formed after the return |
|---|---|---|---|---|
| member 3 off at 3,000.37 µs | 49.06 µs | client 0, 38.98 µs | 43.41 µs | 260.50 µs, limit 657.86 µs |
| right clock stopped at 5,000.81 µs | 14.70 µs, members 8 to 15 | client 1, 5.09 µs; client 2, 5.43 µs | 24.53 µs | 291.96 and 264.13 µs |

The other clients carried on with no squelch and no wrong byte, and before
and after the events all three clients kept their fill (148 to 177 entries)
and `GROUP_LATENCY` (66 to 71 bytes) in 1 ms windows.

## Fixes on the way

The first run of `trace_wrap_full` failed with `not wrapped after the
preset, write position 5632`. The hook had added the preset to the ring
positions instead of moving them to 2,048 words before the end, so the
model now hands the testbench the position itself.

The first `trace_readback_full` opened its window before the client carried
data and closed it after the capture had finished, so it failed on the FIFO
fill (0 entries), the output rate and the capture rate (61,688 bytes short).
Its burst reads also outlasted the run. The capture now starts at 1.2 ms and
runs past the window.

The first count of busy SDRAM cycles took the controller's queue in its own
cycle and the data on the bus three cycles later, so an isolated burst
counted busy for three cycles too many, and the run gave 68.3%. The
controller's state is now delayed by its three pin registers. By that count
an isolated write to an open row is busy for its 8 data cycles and an
isolated read for 11 (73%), and the run gives 79.0%.

## Shown to fail

Each check was seen to fail in copies of the tree that were not committed,
on the RTL of 1ebc08d:

| Check | Bad bound or input | Result |
|---|---|---|
| lane byte rate | count slack 0 bytes and 0 ppm | `member 0 lane byte rate: 45.00200 MB/s, expected 45.00270 MB/s (-15.55 ppm)` |
| member byte rate | slack less one byte | `member 0 member byte rate: 44.95796 MB/s of frame bytes, expected 44.95745 MB/s (+11.38 ppm)` |
| core cycles taking a lane byte | limit 90.00% | `90.006% at most, limit 90.00%` |
| reader occupancy | read slack 0 | `89.918% ... (44914 reads, +2)` |
| `GROUP_LATENCY` throughout | limit 60 bytes | `66 to 71 bytes` |
| output rate | slack 0 | `249.9880 MB/s, source 250.0000 MB/s (-48.0 ppm, limit 0 ppm)` |
| FIFO fill bounds | highest 160 | `154 to 177 entries, bounds 1 to 160` |
| FIFO fill drift | the feed-forward taken out (cycles fixed at the nominal 18,222) and the fill term at 0, `drift_slow_16member` cut to a 10 ms window | `mean 160.1 entries in the first ms, 117.6 in the last, limit 16 apart` |
| SDRAM capture rate | slack 0 | `(+27 bytes)` |
| SDRAM readback rate | the scenario without its burst reads | `0.000 MB/s read` |
| data cycles counted once | the count off by one | `212286 cycles with data, 166478 write and 45808 read words` |
| SDRAM efficiency | least 80% | `79.04% of the 72.61% busy cycles carry a data word, least 80%` |
| squelch within 100 µs | limit 30 µs | `last data 38.98 us after it, fault marker after 43.41 us, limit 30.00 us` |
| wrap after the preset | the preset bug above | `not wrapped after the preset` |
| no samples | `loss_recovery_full` on the CI build without `tb_measure` | `rates (line 42): 0 samples since 1500.00 us, the testbench sends none` |

With the feed-forward and the fill term out, the fill bounds still held after
10 ms (105 to 172 entries) and the output rate was within its loose 20 µs
bound (+114 ppm against 2,000), so the drift check is the one that catches
the fault of R1 early.

## Not checked

- The runs are on the RTL of 1ebc08d. The reader's new hold rule and the
  core's clock gates were not in it, and `sim-long` must be run again on the
  release's RTL.
- 50 ms covers the 40 ms in which R1 emptied the FIFO, but not the 82 ms in
  which it overflowed it. The drift check covers that direction instead.
- The client output rate bound (the bytes of 20 µs over the window) is loose
  in short windows. The per-byte latency and the fill checks are the tight
  ones.
- The SDRAM efficiency at this load says little about the bandwidth. Bursts
  often start from an idle bus, so their activate and CAS latency are not
  hidden behind another burst, and it lies below the saturated 83.2% of the
  corrected unit bench count, which stays the bandwidth figure. The
  top level cannot saturate the bus, because the bridge carries at most
  60 MB/s.
- The full trace ring was never filled. Its wrap is shown from a preset
  position, written into `trace_writer`'s counts by the testbench, so a
  fault that only shows after millions of words, or in the arm's clear of
  the counts at full width, is not covered.
- Only one member loss and one clock loss were run at full frame, each at
  one phase of the frame.
- `sim-long` was not run on the ASIC mapping of the clock wrappers.

## Release run at 86358ea

The release ran `sim-long` as part of `make full` (`flow/full.sh`) from a
clean clone of commit 86358ea, with the same Verilator 5.046. It shared the
15-core machine with the synthesis and place-and-route of `pnr-seeds`, which
`make full` runs beside the simulations, and with other work. Every scenario
passed:

```
PASS  drift_fast_16member  551 s, 52200.0 us simulated, 94.81 us/s
PASS  drift_slow_16member  542 s, 52200.0 us simulated, 96.22 us/s
PASS  loss_recovery_full  84 s, 8200.0 us simulated, 98.05 us/s
PASS  trace_readback_full  212 s, 21000.0 us simulated, 99.10 us/s
PASS  trace_wrap_full  31 s, 2700.0 us simulated, 86.39 us/s
5 passed, 0 failed, 0 listed misses
==== sim-long: PASS (639 s, at 752 s)
```

The wall times in the `.status` files are 550.6, 542.5, 83.6, 211.9 and
31.3 s. The target took 639 s, of which the Verilator build of
`build/tb/long` took about 89 s. The drift runs simulated about 95 µs per
second against 124 at 1ebc08d, with synthesis and place and route beside
them, and the whole target still took under 11 minutes.

Most figures are the same as at 1ebc08d to the last digit or within a byte
or a count. The end-to-end latency is 0.05 µs longer at both ends. We did
not trace that to its cycles. The lane scheduler's two-stage shifter
(4ac1a49) adds one 10 ns tx cycle to the byte path and accounts for part of
it. The capture rate is now 15 bytes above what the lanes sent over the
window instead of 27, and the SDRAM efficiency moved from 79.04% to 79.17%.

| Figure | 1ebc08d | 86358ea (release) | Bound |
|---|---|---|---|
| `drift_slow_16member`, `drift_fast_16member` wall time | 419 s, 420 s | 542 s, 551 s | |
| `loss_recovery_full`, `trace_readback_full`, `trace_wrap_full` wall time | 113 s, 166 s, 15 s | 84 s, 212 s, 31 s | |
| `make sim-long` | 420 s, testbench already built | 639 s, build included | |
| member byte rate, slow | 44.95158 to 44.95164 MB/s, -0.51 to +0.82 ppm | same | 16 bytes, 2 ppm and 2 fill bytes |
| member byte rate, fast | 44.96056 to 44.96062 MB/s, -0.76 to +0.58 ppm | same | as above |
| core cycles taking a lane byte | 90.005% | 90.005% | 90.02% |
| reader occupancy, slow / fast | 89.903% (+3) / 89.921% (+3) | 89.903% (+2) / 89.921% (+2) | 64 bytes |
| client output rate, slow / fast | -0.9 ppm / -0.4 ppm | -0.9 ppm / -0.9 ppm | 400 ppm |
| client FIFO fill, slow / fast | 155 to 180 / 155 to 181 entries | 155 to 181 / 156 to 181 entries | 1 to 511 |
| fill drift, slow / fast | 169.4 to 168.5 / 167.7 to 168.7 | 168.9 to 167.5 / 168.3 to 168.0 | 16 entries |
| `GROUP_LATENCY`, every core cycle, slow / fast | 65 to 71 / 66 to 71 bytes | 65 to 71 / 66 to 71 bytes | 900 bytes |
| `GROUP_LATENCY` reads, slow / fast | 67 to 71 / 67 to 70 bytes | 67 to 69 / 68 to 69 bytes | 900 bytes |
| end-to-end latency, slow | 6.15 to 6.70 µs, 34,829,056 bytes | 6.20 to 6.75 µs, 34,829,024 bytes | 20 µs |
| end-to-end latency, fast | 6.16 to 6.70 µs, 34,836,304 bytes | 6.21 to 6.77 µs, 34,836,304 bytes | 20 µs |
| `TX_UNDERFLOWS` over the window | 0 | 0 | 0 |
| trace capture | 180.025 MB/s (+27 bytes) | 180.022 MB/s (+15 bytes) | 4,608 bytes |
| burst readback | 49.536 MB/s, 48.9 to 49.3 MB/s each | same | above 0 |
| SDRAM data words | 212,286 (166,478 write, 45,808 read), 57.39% | 212,283 (166,475 write, 45,808 read), 57.39% | equal to the words |
| SDRAM efficiency | 79.04% of 72.61% busy | 79.17% of 72.49% busy | 70% |
| `TRACE_OVERRUNS`, rings | 0, 45,536 words each with no gap | same | 0 |
| client beside the capture | occupancy 89.913%, fill 156 to 181 | occupancy 89.912%, fill 156 to 180 | |
| ring wrap from word 2,095,104 | 3,584 words per channel exact, write position 1,536 | same, trigger positions 510, 510, 510 and 511 | |

A few lines of the release logs:

```
PASS  group 0 reader occupancy (line 43): 89.903% of core cycles, expected 89.903% from the member byte rate (2247537 reads, +2)
PASS  client 0 FIFO fill drift (line 43): mean 168.9 entries in the first ms, 167.5 in the last, limit 16 apart
PASS  client 0 latency within 20 us: 34829024 bytes, 6.20 to 6.75 us
PASS  SDRAM efficiency (line 46): 79.17% of the 72.49% busy cycles carry a data word, least 70%
PASS  trace channel 3 (line 32) stops after TRACE_POST: write position 1536, expected 1536
PASS  client 1 squelched after the loss at 5000.81 us (line 54): last data 5.23 us after it, fault marker after 24.55 us, limit 100.00 us
```

In `loss_recovery_full` the loss and recovery times moved by at most
0.14 µs:

| Event | Flagged (MST FAIL) | Client squelched, last data | Fault marker | Re-formed after the return |
|---|---|---|---|---|
| member 3 off at 3,000.37 µs, 1ebc08d | 49.06 µs | client 0, 38.98 µs | 43.41 µs | 260.50 µs |
| the same, 86358ea | 49.08 µs | client 0, 38.99 µs | 43.42 µs | 260.58 µs |
| right clock stopped at 5,000.81 µs, 1ebc08d | 14.70 µs | client 1, 5.09 µs; client 2, 5.43 µs | 24.53 µs | 291.96 and 264.13 µs |
| the same, 86358ea | 14.72 µs | client 1, 5.23 µs; client 2, 5.52 µs | 24.55 µs | 292.03 and 264.15 µs |

The clients not using the lost member or clock again carried on with no
squelch and no wrong byte. In the 1 ms windows before and after the events
the three clients kept their fill between 149 and 178 entries and
`GROUP_LATENCY` between 66 and 71 bytes.

The reader's hold rule and the core's clock gates are in 86358ea, so this
run settles the first item of *Not checked* above. The other items stand.
The tree was later moved to 6624ef4 for the netlist run, which changes only
`tb/tb.mk`, so these figures hold for that commit too.

## Release runs at 9240bb0 and 7fcfca1

`make full` ran `sim-long` again from clean clones of 9240bb0 (the
transmitter outputs and the registered trigger edge) and 7fcfca1 (the rate
window reload limited to the first window), each beside its own place and
route and, for most of the 7fcfca1 run, beside the other run's. The
7fcfca1 run has a sixth scenario, `rules_latest_held_skew_full`
(`runs/tx-rate-hold.md`). Every scenario passed in both:

```
9240bb0                                        7fcfca1
PASS  drift_fast_16member  719 s               PASS  drift_fast_16member  646 s
PASS  drift_slow_16member  735 s               PASS  drift_slow_16member  656 s
PASS  loss_recovery_full  126 s                PASS  loss_recovery_full  91 s
PASS  trace_readback_full  230 s               PASS  rules_latest_held_skew_full  94 s
PASS  trace_wrap_full  34 s                    PASS  trace_readback_full  249 s
==== sim-long: PASS (831 s, at 948 s)          PASS  trace_wrap_full  37 s
                                               ==== sim-long: PASS (738 s, at 836 s)
```

At 9240bb0 every measured figure of the table above (not the wall times) is the same as at 86358ea to
the last digit, the trace capture, SDRAM efficiency and loss times
included. At 7fcfca1 the divider sees whole windows, and the client figures
move a little:

| Figure | 9240bb0 | 7fcfca1 | Bound |
|---|---|---|---|
| client output rate, slow / fast | -0.9 ppm / -0.9 ppm | -0.4 ppm / +0.1 ppm | 400 ppm |
| client FIFO fill, slow / fast | 155 to 181 / 156 to 181 entries | 156 to 179 / 157 to 179 entries | 1 to 511 |
| fill drift, slow / fast | 168.9 to 167.5 / 168.3 to 168.0 | 167.8 to 167.9 / 167.9 to 167.9 | 16 entries |
| end-to-end latency, slow | 6.20 to 6.75 µs | 6.22 to 6.71 µs | 20 µs |
| end-to-end latency, fast | 6.21 to 6.77 µs | 6.23 to 6.71 µs | 20 µs |
| trace capture, SDRAM efficiency | 180.022 MB/s, 79.17% | same | 70% |
| member 3 lost, right clock stopped: flagged after | 49.08 µs, 14.72 µs | same | 100 µs |

`rules_latest_held_skew_full` gave a latency of 6.14 to 16.78 µs over
527,256 bytes against its 20 µs after the stated return time.

## Held skew at the limit

The known issue on the 20 µs limit during a catch-up derives up to 8.2 ms
at the skew limit: the grace time of 328 µs plus the excess over 512 bytes
at 1.9 bytes per µs. We ran it at full frame with the measurement build on
the tree of the bridge and restart-check changes, with the group of
`rules_latest_held_skew_full` (two members at 0 and 300 bytes and an idle
member behind them) moved onto the left side with one bit offset, so that
the skew can sit on the limit to the byte (`GROUP_SKEW` read 15,360 and
14,387). Each run took about 100 s for 11.3 ms:

```
tb/run_scenarios.sh build/tb/long/Varmidale_tb 256 1 3600 "" tests/cases/long/rules_latest_held_skew_limit_full.scn
tb/run_scenarios.sh build/tb/long/Varmidale_tb 256 1 3600 "" tests/cases/long/rules_latest_held_skew_14387_full.scn
```

The catch-up time comes from `expect_catch_up`, which takes the first
1 µs sample of `tb_measure` at which the reader's `GROUP_LATENCY` is back at
the capped hold (560 bytes or less) and compares it with the model's return
time for the hold.

At 15,360 bytes the member was never held out. Its lane stopped at
1,000 µs, its write position stopped with it, and the group's skew passed
the limit at once. The group dropped with cause bit 17 (skew above 15,360
bytes) and squelched the client at 1,016.27 µs, while MST FAIL came at
1,021.93 µs. From then on the group waited for the member, as any group does
that drops while a provisioned member is out of frame, and the client
carried no data to the end of the run:

```
FAIL  client 0 fault bit: 0 fault markers inside data, 1 squelches with no disturbance, 0 markers without fault where no data may flow
FAIL  group 0 aligned in GROUP_STATUS (line 52): read 0x00020000, expected 0x00000023 under mask 0x000001F3
FAIL  group 0 catch-up (line 22): GROUP_LATENCY never at or below 560 bytes, -1 at most, the stated return time 9190.99 us
```

The scenario is a listed miss of `make sim-long`. *Receiver interface*,
section Failed members, says that an idle member that fails in an aligned
group is held out and the group stays up, and at the limit the skew check
wins the race. A lane that stops while the member is a full 15,360 bytes
behind always does this, because the hold needs the framer to take the
member out of frame first. With the required 14,387 bytes the member has
973 bytes (21.6 µs) of room, and it was held out:

| Figure | 14,387 bytes | 15,360 bytes |
|---|---|---|
| `GROUP_SKEW` before the loss | 14,387 | 15,360 |
| member lane stopped | 1,000 µs | 1,000 µs |
| MST FAIL after | 47.53 µs | 21.93 µs |
| outcome | held out (`HELD` 1), group up | dropped, cause bit 17, at 16.27 µs |
| `GROUP_LATENCY` at 1,100 µs | 14,232 bytes | 0 (reader stopped) |
| `GROUP_LATENCY` at 3,400, 4,400, 6,600, 8,000 µs | 10,333, 8,413, 4,190, 1,506 bytes | 0 |
| back at the capped hold (560 bytes or less) | 8,494.00 µs, 7,494 µs after the loss | never |
| model's return time | 8,678.88 µs (the reader 185 µs earlier) | 9,190.99 µs |
| derivation, 328 µs + (latency - 512) / 1.9 | 7,549 µs after the loss | about 8.1 ms |
| `GROUP_LATENCY` at 9,500 and 11,100 µs | 514 and 537 bytes | 0 |
| client latency, every byte | 6.11 to 16.77 µs over 664,970 bytes | no data after the drop |

From 3,400 to 8,000 µs `GROUP_LATENCY` fell by 1.92 bytes per µs, against
the 1.9 of the derivation. The reader reached the hold 55 µs sooner than the
derivation's 7,549 µs, which that rate roughly accounts for, since 7,221 µs of
closing up at 1.92 instead of 1.9 bytes per µs saves 75 µs. The 8.2 ms
of the known issue is therefore the figure for a skew the group cannot hold
at all, and the longest catch-up that we have seen is 7.5 ms at 320 µs of
skew.

`expect_catch_up` was seen to fail on a copy of the 14,387-byte scenario
that asked for 300 bytes, which the capped hold never reaches:

```
FAIL  group 0 catch-up (line 22): GROUP_LATENCY never at or below 300 bytes, 14234 at most, the stated return time 8678.88 us
```

Not run: `make sim-long` as a whole with the two new scenarios, the
largest skew below 15,360 bytes at which a loss is still held out, and a
loss by a stopped clock rather than a dead lane, which the framer may take
out of frame sooner or later.
