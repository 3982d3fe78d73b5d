# Trace capture at the top level: a stalled controller, an sdram reset and a lane trigger

`trace_overrun` expects four channels and burst reads to overrun the
capture, but 180 MB/s of capture and at most 60 MB/s of readback stay well
inside the controller's 300 MB/s, so it can never pass. It is now listed in
`tests/cases/known_misses.txt`, and `sim-all` reports it as a listed miss
instead of failing. Until then every `sim-all` failed on it, so a planted
RTL fault counted as caught whatever the other scenarios did.

We make the overrun instead by forcing the SDRAM controller's
`command_ready` low for 80 µs (`sdram_stall`). Three scenarios were added:
`trace_overrun_stalled`, `reset_held_sdram` and `trace_trigger_lane`. All
runs are at commit 3e4d062 with `TB_JOBS=4`.

```
make sim-all TB_JOBS=4
make coverage TB_JOBS=4
make sim-full TB_JOBS=4
python3 flow/plant_faults.py run --jobs 1
```

## Results

| Run | Before (fecd5f0) | After (3e4d062) |
|---|---|---|
| `sim-all` | 53 passed, 1 failed | 56 passed, 0 failed, 1 listed miss |
| `sim-full` | not run | 1 passed |
| line coverage of `rtl/` | not run at fecd5f0 | 2,419 of 2,441 lines, 99.1% |
| `trace_control.v`, `trace_packer.v` | lane event, overrun and word loss missed at 9e76f58 | 122 of 123, 36 of 36 |
| planted faults | 5 caught, with `trace_overrun` failing in every run | 5 caught, 3 gone |

```
MISS (listed)  trace_overrun  8 s, model: 48 passed, 2 failed, 0 testbench errors
PASS  read 0x5010 (line 30): went from 378 to 378, expected a step of 0
PASS  trace channel 0 (line 35) matches member 2: 5568 bytes sent from 252.15 us to 431.14 us, 1 gaps (1 in a stall) where 0 outside a stall are allowed, 2488 bytes sent from 344.86 us to 400.12 us
PASS  TRACE_OVERRUNS against the gaps in the rings (line 39): read 4, expected 4 from the rings
PASS  access 1 after sdram held reset release, offered 0 bridge cycles after it: carried out, read 0x00000000
PASS  trace channel 1 (line 39) trigger position 874: word sent at 329.83 us, -0.17 us after the lane loss at 330.00 us, allowed from 307.24 us
```

During the stall no write burst was issued. Each of the four rings lost one
run of 621 to 624 words, sent from about 24.8 µs into the stall to its end,
and `TRACE_OVERRUNS` counted 4. The read in the first bridge cycle after the
held sdram reset was carried out and found `TRACE_STATUS` at 0. On the lane
trigger, the words at the trigger position of the left channels were sent
0.17 µs before the lane_r reset began, and those of the right channels 3.5
and 8.0 µs after it, once their lanes had locked again.

## Shown to fail

Each check was run once on a copy of the tree with one change:

| Change | Result |
|---|---|
| `basic_three_members` and a name with no scenario added to the list | `FAIL  basic_three_members  3 s, listed miss now passes: take it off the list`, `FAIL  no_such_scenario  listed at tests/cases/known_misses.txt:4, but there is no such scenario`, `make sim-all` exit 2 |
| packer's gap flag tied to 0 | `trace_overrun_stalled` fails the overrun bit on all four channels and `TRACE_OVERRUNS ... read 0, expected 4` |
| lane event taken from the lock level instead of its fall | `trace_trigger_lane` fails the trigger position of all four channels (word sent 77.9 µs before the loss) |

The first `trace_overrun_stalled` run also found a fault in the model. With
gaps allowed, the capture of one channel matched from repeated overhead
bytes 180 µs too early, with a gap of 8,224 bytes. The model now keeps the
start with the fewest gaps.

## Not run or not reached

- Planted faults 2, 3 and 4 are gone, because their lines in
  `gmp_demapper.v` and `member_framer.v` no longer match the table. No rows
  were drawn to replace them.
- The specification gives no trigger position rule for a lane loss or a
  clock loss, and does not say how many runs of words a stall loses, when
  the overrun bit and the count change, or how much the writer buffers
  beyond the 512-word FIFO.
- No burst read was issued during a stall.
- `ci-synth`, `lint`, `unit` and the four-state runs were not rerun, since no
  RTL changed.
