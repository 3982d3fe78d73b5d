# Trace capture: timing, size, burst read rate and the bugs the first runs found

Trace capture (`rtl/trace/trace_*.v`) and the bridge's burst read were placed
and routed out of context with the flow's `ooc` target, each unit alone, and
synthesized once more with the hierarchy kept to count their cells. The
sdram-domain units aim at 133 MHz, a third above their clock, the bridge at
80 MHz and the packer, which runs on a 90 MHz lane clock, at 133 MHz too.

```
make -f flow/flow.mk ooc UNIT=trace_writer FREQ=133
make -f flow/flow.mk ooc UNIT=register_master FREQ=80
yosys -p "read_verilog -defer rtl/common/*.v rtl/asic/*.v rtl/trace/*.v; \
    hierarchy -top trace_capture; synth_ecp5 -nowidelut -noflatten -top trace_capture; stat"
```

| Unit | Clock | Target | Fmax (routed) |
|---|---|---|---|
| `trace_writer` | sdram | 133 MHz | 134.3 MHz |
| `trace_control` | sdram | 133 MHz | 153.0 MHz |
| `trace_readback` | sdram, bridge | 133 MHz | 148.5 MHz, 148.9 MHz |
| `trace_packer` | lane | 133 MHz | 214.1 MHz |
| `register_master` | bridge | 80 MHz | 124.9 MHz |
| `usb_bridge` | bridge | 80 MHz | 166.5 MHz |

All six runs are at commit 8c50856. The writer's critical path (7.45 ns)
runs from the registered word's channel through the finished test and the
fill index into the channel's finished flag, which leaves it 1% above the
aim and 34% above the 100 MHz clock.

| Part of `trace_capture` (commit 8c50856, `TRACE_ROW_BITS` 12) | LUTs (LUT4 + 2 x CCU2C) | DP16KD |
|---|---|---|
| two `trace_packer` | 2 x 372 | 0 |
| two capture FIFOs (512 x 36) | 2 x 205 | 2 |
| `trace_writer` (and one TRELLIS_DPR16X4) | 1,094 | 1 |
| `trace_control` | 521 | 0 |
| `trace_readback` with its FIFO | 368 | 1 |
| whole `trace_capture` (2,539 LUT4, 313 CCU2C, 1,926 FF) | 3,165 | 4 |

Counting a CCU2C as two LUTs, trace capture is 3,165 LUTs, and with the
912 of `sdram_controller` the unit is 4,077 against the estimate of 3,500.
The CI synthesis of the whole design at 8c50856 has 148 DP16KD, 144 before
and 4 for trace capture.

## The writer's first timing

| Run | Change | `trace_writer` Fmax |
|---|---|---|
| 1 | word popped from a capture FIFO straight into the burst buffer, post-trigger words counted up and compared with `TRACE_POST` | 80.1 MHz |
| 2 | popped word registered before the buffer, post-trigger words counted down from `TRACE_POST` (commit 13e2ba1) | 144.6 MHz |
| 3 | command channel reset, for the four-state run (commit 8c50856) | 134.3 MHz |

```
ERROR: Max frequency for clock 'sdram_clock': 80.13 MHz (FAIL at 133.00 MHz)
Info: Max frequency for clock 'sdram_clock': 144.63 MHz (PASS at 133.00 MHz)
```

Run 1 missed even the 100 MHz clock. Its path ran from the FIFO's head word
through the channel's free-slot test and the pop, into the channel's fill
index, a 24-bit add and a 24-bit compare that set the finished flag. The
register splits the pop from the counters. The free-slot test then has to
count the registered word, which may fill the channel's last free slot,
and a registered word whose channel has just finished is dropped. The
count-down turns the finish test into a compare with 0 or 1.

## Burst read rate

The rate is the data bytes of a burst read over the time from its first
header byte to its last byte, as the model reports it. In
`trace_loss_of_frame` a 4-block read runs while four channels capture, and
four 8-block reads follow the capture.

| Run | USB chip stalls | Rate, during capture | Rate, after capture |
|---|---|---|---|
| `+usb_stall=0` | none | 59.9 MB/s | 59.9 MB/s |
| default | about 18% of cycles, 1 to 8 at a time | 49.9 MB/s | 48.7 to 49.0 MB/s |

Without stalls the bridge sends a byte on every `usb_clk` cycle (60 MB/s),
so the burst read path adds no gap of its own, even beside a full capture.
With the chip's stalls the rate follows the chip. The whole 32 MB memory
would take 0.56 s at 59.9 MB/s.

## What the first runs found

- The writer's queue of full slots had 16 entries and 4-bit pointers, so
  with every slot of every channel full it looked empty. Its assertion
  (write data asked for with no word fetched) stopped the first top-level
  run at 325 µs, when a burst read held the controller long enough for all
  16 slots to fill. The pointers now have 5 bits.
- The SDRAM model's read data came one word early in the first capture
  check. Verilator took the value of a delayed nonblocking assignment
  (`x <= #d v`) when it executed, not when it was scheduled, so each word
  went out with the next word's value. The model now forks a process with
  the value held in an automatic variable. A burst read of words never
  written (`trace_readback ... unwritten`) checks the read alignment since.
- The four-state run found `sdram_a` and `sdram_ba` unknown after reset.
  The controller passes the offered address to the pins while idle, and the
  writer's channel and the burst read's address had no reset. Both are reset
  now, and the run shows 0 unknowns of 174,572 samples.
- Planted fault 5 (`trace_control.v` line 220, reset condition inverted)
  was caught by `make lint sim-all` in a copy of the tree.

## CI

`TB_JOBS=3 flow/ci_targets.sh` with every CI target but `faults`, then
`flow/plant_faults.py run --jobs 1`, at commit 9e76f58. Every target passed
but `sim-all`, where `trace_overrun` failed as below (31 passed, 1 failed),
and all five planted faults were caught. Line coverage of `rtl/` was 97.7%
(2,248 of 2,302 lines), with `trace_writer` and `trace_readback` at 100%.
`trace_control` misses its lane loss event, its overrun and a default
branch, and `trace_packer` the loss of a word.

An earlier run found planted fault 3 gone: the framer's new `multiframe`
port had moved its line from 157 to 158. The port is now declared on the
line of `in_frame`, and the fault is caught again.

## Not run or not reached

- The scenario `trace_overrun` expects an overrun from host load. The
  bridge's 60 MB/s and four channels' 180 MB/s stay well inside what the
  controller gives (75% efficiency, `doc/budgets.rst`), so it fails. The
  overrun path is shown by the unit bench `tb_trace_capture`, whose
  controller stand-in takes a burst every 40 cycles: 23 runs of lost words,
  23 counted, every kept word exact.
- A burst read cut by an sdram reset cannot be made from the host, so only
  the unit bench `tb_burst_read` covers it.
- The lane loss event and its trigger position are not checked at the top
  level.
- No full-size (`TRACE_ROW_BITS` 12) simulation was run, and trace capture
  has not been placed and routed with the whole design.
