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

## Full ring, reads across the write position, and the ASIC mapping

Three items of *Not checked* above stood open: the full ring was never
filled, no burst read met the capture's write position, and `sim-long` had
not run on the ASIC mapping. The new checks (`expect_wrap`, `check_trace C
blocks B end E` and `trace_readback ... capture`) are in 116981f and bda069c,
the scenarios in 171eac5, and the targets in 702e2a2 and a65be74, all on the
RTL of afec80c. Verilator 5.046 ran on the 15-core machine beside other
work, with at most four of our simulations at once.

```
LOG_DIR=build/tb/long/ring1 tb/run_scenarios.sh build/tb/long/Varmidale_tb 256 1 7200 "" tests/cases/long/trace_ring_full.scn
make sim-long-asic          # at 171eac5
make sim-long               # at a65be74
make sim-all TB_JOBS=2      # on the sources of 171eac5
make sim-mixed-burst        # at bda069c
make docs-check
```

`trace_ring_full` alone ran on the sources of 171eac5 before its commit.
`make sim-all TB_JOBS=2` gave 82 passed and `trace_overrun` listed (6 min
46 s). bda069c changes only the lap check, after which
`trace_readback_overlap` passed again alone and `sim-mixed-burst` passed.

### Ring filled from the arm

`trace_ring_full` arms four channels at ring position 0 (members 1 and 6 on
the left side at +100 ppm, 9 and 14 on the right at -100 ppm) and captures
until every channel has wrapped. `expect_wrap` bounds each wrap from below
by the ring's 8,388,608 bytes at the side's byte rate after the arm's write
was issued, and from above by the same after its response plus the side's
FIFO time (22.7 µs with two channels a side) and one 1 µs sample.

| Channel | Side | Expected | First sample with the wrap, after the arm | Bounds |
|---|---|---|---|---|
| 0, 2 | left, +100 ppm (45.00450 MB/s) | 186.3949 ms | 186.3979 ms | 186.3949 to 186.4214 ms |
| 1, 3 | right, -100 ppm (44.99549 MB/s) | 186.4322 ms | 186.4359 ms | 186.4322 to 186.4587 ms |

*Budgets* (section Ring depth) derives 186.4 ms for a ring at 45 MB/s
against the requirements' 180 ms. The measured depths lie 3.0 and 3.7 µs
above the bytes' own time, which is the 2.75 µs of the arm through the
bridge, the capture path and the sample. `TRACE_STATUS` read no wrapped bit
at 186.5 ms and all four at 186.8 ms. After a host trigger at 186.9 ms each
channel stopped on its count (trigger positions 2,842 left and 2,421 right,
write positions 3,872 and 3,448 as expected), and each ring was read from
1,024 words before its end to its write position: 4,896 words on the left
and 4,472 on the right, sent from 186,556.56 and 186,593.84 µs, matched
their members byte for byte across the wrap with no gap, and
`TRACE_OVERRUNS` read 0. The run took 1,552 s for 190 ms, 122 µs of
simulated time per second, and the simulator's resident size was about
1 GB at two thirds of the way, most of it the model's record of every lane
byte.

### Burst reads across the write position

`trace_readback_overlap` (short frame, in CI) reads three whole CI rings
back to back from 486 µs while four channels capture. The SDRAM-side reader
runs a FIFO of 488 words ahead of the bridge, and each read meets its writer
in a different way:

| Read | Response | Laps by ring position |
|---|---|---|
| channel 0 | 486.54 to 652.09 µs, 49.5 MB/s | lap 1 from 0, then laps 0 and 1 in turn every burst from 1,472 to about 1,536 as reader and writer pass each other, then lap 0 |
| channel 1 | 652.44 to 821.01 µs, 48.6 MB/s | lap 2 from 0, lap 1 from 432 (the reader passed the writer as its FIFO filled) |
| channel 2 | 821.41 to 989.11 µs, 48.8 MB/s | lap 3 from 0, lap 2 from 272 |

Every one of the 768 bursts was wholly one lap, none stale and none newer
than the bytes sent by the end of its response, and each read had bursts
that the capture wrote while it ran. The rings compared whole after the
stop, and `TRACE_OVERRUNS` read 0. The counts of bursts read before and
after their write in the report are loose, since a read of a whole ring
lasts about a lap, and the lap pattern above is the real evidence.

### Overrun

No top-level cause that the specification allows overruns the capture, by
the arithmetic now in *Verification* (section Trace capture): 240 MB/s at
most against 333 MB/s, a write wait of at most 0.49 µs against a FIFO time
of at least 11.4 µs, and resets and lost clocks that either stop the
capture or are not counted. `trace_one_side_readback` ran the heaviest load
on one FIFO, all four channels on left members at +100 ppm with four
back-to-back burst reads of other rows (48.8 to 49.7 MB/s), and lost no
word (status 0x10FF6, `TRACE_OVERRUNS` 0, every ring exact).
`trace_overrun` stays a listed miss.

### ASIC mapping

`make sim-long-asic` passed every full-length scenario, with the listed
miss failing as listed:

```
PASS  drift_fast_16member  508 s, 52200.0 us simulated, 102.76 us/s
PASS  drift_slow_16member  514 s, 52200.0 us simulated, 101.54 us/s
PASS  loss_recovery_full  80 s, 8200.0 us simulated, 102.35 us/s
PASS  rules_latest_held_skew_14387_full  94 s, 11300.0 us simulated, 119.69 us/s
PASS  rules_latest_held_skew_full  87 s, 9000.0 us simulated, 103.23 us/s
MISS (listed)  rules_latest_held_skew_limit_full  96 s, model: 42 passed, 24 failed, 0 testbench errors
PASS  trace_readback_full  172 s, 21000.0 us simulated, 121.75 us/s
PASS  trace_ring_full  1871 s, 190000.0 us simulated, 101.54 us/s
PASS  trace_wrap_full  23 s, 2700.0 us simulated, 116.64 us/s
8 passed, 0 failed, 1 listed misses
make sim-long-asic wall 2465.48 s
```

The FPGA mapping gave the same list at a65be74, which starts the ring fill
first:

```
PASS  trace_ring_full  1733 s, 190000.0 us simulated, 109.66 us/s
PASS  drift_fast_16member  493 s, 52200.0 us simulated, 105.89 us/s
PASS  drift_slow_16member  491 s, 52200.0 us simulated, 106.37 us/s
...
8 passed, 0 failed, 1 listed misses
make sim-long wall 1738.55 s
```

The two mappings agree to the digit on every trace figure and within a
count or a few nanoseconds elsewhere:

| Figure | FPGA mapping (a65be74) | ASIC mapping (171eac5) | Bound |
|---|---|---|---|
| reader occupancy, slow / fast | 89.903% (-1) / 89.921% (-2) | 89.903% (+1) / 89.921% (-1) | 64 bytes |
| client output rate, slow / fast | -0.4 / +0.1 ppm | -0.4 / +0.1 ppm | 400 ppm |
| client FIFO fill, slow / fast | 156 to 179 / 157 to 179 entries | same | 1 to 511 |
| end-to-end latency, slow | 6.24 to 6.71 µs, 34,828,992 bytes | 6.25 to 6.74 µs, same bytes | 20 µs |
| end-to-end latency, fast | 6.24 to 6.74 µs | 6.23 to 6.72 µs | 20 µs |
| trace capture, SDRAM efficiency | 180.025 MB/s (+27 bytes), 79.08% of 72.57% busy | same | 4,608 bytes, 70% |
| member 3 lost: flagged, last data | 49.08 µs, 38.99 µs | 49.07 µs, 39.15 µs | 111 µs, 100 µs |
| right clock stopped: flagged | 14.72 µs | 14.71 µs | 111 µs |
| held skew 14,387 bytes: back at the hold | 8,495 µs (return time 8,678.88 µs) | same | return time |
| ring wrap after the arm, left / right | 186.3979 / 186.4359 ms | same | as above |

The core clock is `tx_clock` divided by two on the ASIC mapping and measured
50.0000 MHz in both. The ASIC run took 2,465 s with the ring fill started
eighth of nine, and its ring fill alone 1,871 s.

### Time in make full

`flow/full.sh` now runs `sim-long-asic` beside the chain of `sim-full`,
`sim-long` and `sim-netlist`. Each long target is set by its ring fill, 26
to 31 minutes here with the ring first, against the release's 2 hours of
`pnr-seeds`. The chain comes to about 98 + 1,740 + 895 s (the release 1.1
figures for `sim-full` and `sim-netlist`), about 45 minutes, and the ASIC
target runs beside it, so the simulations take six cores beside the four
routers and finish well inside the place and route. Two long targets in a
row would take about 75 minutes before `sim-netlist`, still inside, but with
little room if the machine is busier. In the release 1.2 run
(`runs/release-1.2.md`, `make full` at afadb86) the chain took 132 +
1,823 + 623 s and ended at 2,578 s, `sim-long-asic` took 2,071 s beside
it, and `pnr-seeds` ended at 6,788 s.

### Shown to fail

| Check | Bad input | Result |
|---|---|---|
| lap check of `trace_readback ... capture` | `make sim-mixed-burst`: word 7 of one burst returned from before its write | `1 mixed or foreign ... the first at position 624 has words of laps 1 1 1 1 1 1 1 0` |
| the read meets the capture | scratch copy of `trace_readback_overlap` reading one block 1,200 words ahead of the writer | `meets the capture's writes: 0 bursts read before ..., 0 written after the request` |
| the read ends while the capture runs | scratch copy with the host trigger before the reads | `a trigger or stop may have come before the read ended, so the laps are not known` |
| `expect_wrap` bounds | scratch model expecting 64 words more, `trace_wrap_full` | `0.1859 ms after the arm ..., allowed from 0.1877 to 0.2142 ms` |
| `check_trace ... end E` | scratch model reading the end blocks one block too early, `trace_ring_wrap` | `trace channel 3 (line 30) matches member 11: 4768 bytes, differs at byte 2048` |

The scratch copies were not committed.

### Not checked

- The depth is measured from the arm to the wrap. The time span held by a
  whole ring is not read back, since a burst read of one ring takes 140 ms.
- Only the last 4 and first 20 blocks of each full ring are compared, so a
  fault in the middle rows of a bank would show only through the write
  position and the wrap time.
- The reads across the write position run on the CI ring only. At full size
  the reader and writer pass each other the same way, but it was not run.
- The wall time beside place and route was estimated before the release
  1.2 run, whose figures are above.

## Idle member lost at and below the skew limit

The group reader now lets the skew stay over 15,360 bytes for 8,192 core
cycles, counted again from every exclusion, before it drops the group with
cause bit 17, so that a member whose lane or clock stops is excluded first
(066cf90), and the clock monitor sees a stopped clock after 64 core cycles
instead of 256 (89df23d). We searched the largest skew at which a loss is
still held out on the RTL of 1eb4fc5 (before) and of 066cf90 (after), ran
five new full-frame scenarios on 1eb4fc5, 066cf90 and acc5cf3, which holds
both changes, and drove `group_reader` alone with a new unit bench. The long
testbench was built from each tree with the model of this branch, on the
15-core machine beside other jobs. The list of misses was empty for the
searches, so that every failure shows.

```
make build/tb/long/Varmidale_tb
KNOWN_MISSES=build/search/no_misses.txt tb/run_scenarios.sh build/tb/long/Varmidale_tb 256 3 900 "" SCENARIO...
KNOWN_MISSES=tests/cases/long/known_misses.txt tb/run_scenarios.sh build/tb/long/Varmidale_tb 256 3 900 "" \
    tests/cases/long/rules_clock_lost_*.scn tests/cases/long/rules_lane_lost_below_limit_right_full.scn
```

### Search

Each step ran copies of `rules_latest_held_skew_14387_full` with member 2 at
another delay, cut at 1,250 µs, with `check_member 2` and `check_group 0
aligned` at 1,100 and 1,200 µs. A second search did the same with copies of
`rules_clock_lost_limit_left_full` (idle member 2 on the left, member 9 on
the right 360 bytes ahead of it). The copies stayed in `build/search`. Three
ran at a time, about 12 s each.

| Loss | RTL | Held out at | Dropped (cause bit 17) at |
|---|---|---|---|
| lane stopped (`member_off`), all on the left | 1eb4fc5 | 14,387, 14,874, 14,996, 15,117, 15,239, 15,270, 15,300, 15,330, 15,340, 15,350, 15,355, 15,357, 15,358, 15,359 | 15,360 (squelch at 1,016.27 µs) |
| the same | 066cf90 | 15,360 (MST FAIL 47.53 µs after the loss) | none |
| left clock stopped, members 8 and 9 on the right | 1eb4fc5 | 15,050, 15,100, 15,125, 15,150 | 15,156, 15,162, 15,168, 15,175, 15,200 |
| the same | 066cf90 | 15,360 (`rules_clock_lost_limit_left_full`) | none |

Before the change a dead lane was held out up to one byte below the limit.
So the member's position does not stop with its lane, as the section above
read it. The framer goes on writing the 0x00 bytes, and by the time it took
the member out of frame (42 to 48 µs) its position had slipped by at most one
byte. A stopped clock costs more, because the reader waits behind the
stopped member until it is excluded while the other side writes on, about
205 bytes here. After the change both losses are held out at 15,360 bytes.

### New scenarios

| Scenario | 1eb4fc5 | 066cf90 | acc5cf3 |
|---|---|---|---|
| `rules_clock_lost_limit_left_full` | FAIL, dropped at 693.71 µs, before the loss | FAIL, latency | PASS, 21 s |
| `rules_clock_lost_limit_right_full` | FAIL, not aligned until 2,550.77 µs | FAIL, latency | PASS, 22 s |
| `rules_clock_lost_below_limit_left_full` | FAIL, latency | FAIL, latency | PASS, 21 s |
| `rules_clock_lost_below_limit_right_full` | FAIL, latency | FAIL, latency | PASS, 23 s |
| `rules_lane_lost_below_limit_right_full` | PASS | PASS | PASS, 38 s |

On 066cf90 and acc5cf3 every lost member showed MST FAIL 11.37 µs after a
clock stop (42.09 µs after the lane stop) and `HELD` 1 until its return. No
group dropped (`GROUP_DROPS` 0), no client byte was lost or repeated, and
each returning member was readmitted (`HELD` 0) with `GROUP_SKEW` back at
its delay. With the 256-cycle monitor the clock scenarios failed only on how
far the reader fell behind:

| Figure | 066cf90 | acc5cf3 | Bound |
|---|---|---|---|
| `GROUP_LATENCY` at 1,100 and 1,300 µs | 707 to 730 bytes | 548 to 560 bytes | 605 bytes (470 to 610 checked) |
| back at the capped hold | 1,410 to 1,426 µs | at 1,100 µs | 1,397.63 to 1,398.15 µs |
| client latency, every byte | 5.90 to 19.72 µs | 5.99 to 16.86 µs | 20 µs after the return time |

*Receiver interface*, section Failed members, gives 2 µs from a stopped
clock to the exclusion. With 256 cycles (5.12 µs) the reader waited behind
the stopped member about 5 µs, and the other side wrote about 230 bytes
where the bound allows 90. A copy of 066cf90 with `LOSS_CYCLES` 64 in
`lane_monitor` and `vcat_core` gave the figures of acc5cf3 to the byte. In
`rules_lane_lost_below_limit_right_full` `GROUP_LATENCY` read 14,839, 10,939
and 9,020 bytes at 1,100, 3,400 and 4,400 µs, 1.92 bytes per µs, with client
latency 6.15 to 7.98 µs.

Across two sides a skew of exactly 15,360 bytes reads 15,360 or 15,361 by
the phase of the two lane clocks. On 1eb4fc5 that alone dropped the left
group soon after it aligned and kept the right one from starting, so the two
limit scenarios fail there before the clock stops. After the change each run
over the limit is far shorter than 8,192 cycles.

The model took the held place as the member's delay. After a stopped clock
the reader waits behind the member until it is excluded, so it now adds
what the other side writes in the 2 µs of the specification (90 bytes) to
the lag, which moves the return time from 1,350.26 to 1,397.63 µs here. Its
self-test has a check that gives 771 µs for a stopped clock, and 723 µs,
where it fails, without the change.

### Unit bench

`tb_group_reader_skew` drives `group_reader` at 256 columns with members that
write 0.8992 bytes a cycle.

```
iverilog -g2005 -o build/unit/grs.vvp tb/unit/tb_group_reader_skew.v rtl/core/group_reader.v \
    rtl/common/reset_branch.v rtl/asic/clock_gate.v rtl/asic/clock_gate_check.v && vvp -n build/unit/grs.vvp
```

| Case | 1eb4fc5 | 52784b0 | 066cf90 |
|---|---|---|---|
| 15,360 bytes for 10,000 cycles | no drop | no drop | no drop |
| over the limit, every member in frame (8,192 to 8,256 cycles allowed) | drop after 34 cycles, FAIL | 8,227 cycles | 8,227 cycles |
| over for 8,000 cycles, back, over for 6,000, back, then over | drop at once, FAIL | 8,223 cycles into the last | 8,223 cycles into the last |
| idle member 3 excluded 6,000 cycles into a skew over the limit | drop at once, FAIL | 2,213 cycles after the exclusion, FAIL | 8,192 cycles after it |
| member 100,000 bytes behind the reader | 23 cycles, bit 17 | the same | the same |
| member 70,000 bytes ahead | 5 cycles, bit 21 | the same | the same |
| latest idle member's writes stopped, out of frame 300 cycles later | drop after 35 cycles, FAIL | held out | excluded 3 cycles after, `HELD` 1, group up 11,200 cycles more |
| latest idle member slipping two bytes a frame, out of frame 4,565 cycles later | drop after 435 cycles, FAIL | held out | held out, skew 15,370 at the exclusion |
| earliest idle member's writes stopped | held out | held out | held out |

The bench printed `FAIL tb_group_reader_skew: 5 errors` on 1eb4fc5,
`1 errors` on 52784b0 and `PASS` on 066cf90 (36 s in Icarus), whose group
reader acc5cf3 keeps. A member far ahead is also an overflow, which the
check of every cycle sees first, so only the member behind the reader shows
the far rule's own cause.

On acc5cf3 with the model of this branch `make sim-all TB_JOBS=3` gave 86
passed with `trace_overrun` listed (5 min 35 s), `tb/unit/run_units.sh` 49
passed and 0 failed (5 min 52 s), and the model's self-test passed 92
checks.

`make sim-long` as a whole passed later, with these five runs among its
14, in the release 1.2 run on both mappings of the clock wrappers
(`runs/release-1.2.md`). Not checked: each search used one seed and one loss
time, and the slip before out of frame depends on where in the fill the lane
stops. With the 64-cycle monitor the reader is already at the capped hold
when `expect_catch_up` starts, so the clock scenarios then check the hold
by the `GROUP_LATENCY` range alone. After a stopped clock the reader sits up
to 90 bytes further back than the return table of *Receiver interface*
assumes, so a member returning up to that much later than `D` + 96 + 80 `n`
may be readmitted where the table says `HELD` 2. No scenario returns a member
with a new delay after a clock stop.

