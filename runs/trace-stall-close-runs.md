# trace_overrun_stalled: two runs of lost words one word apart

`trace_overrun_stalled` passed until the USB bridge took its inputs in the
I/O cells (f88203e), which delivers every host request one bridge cycle
later. The arm then reaches the packers at another phase of the lane
bytes, and the check of channel 1 (member 9) failed at byte 4,164 of its
ring, where the stall's gap falls:

```
FAIL  trace channel 1 (line 36) matches member 9: 5568 bytes, differs at byte 4164 from each of 1 starting points
FAIL  TRACE_OVERRUNS against the gaps in the rings (line 39): read 5, but channel 1 was not compared
```

## Cause

The RTL lost two runs of words in channel 1 and flagged both. The model's
check could not follow them. Members 9 and 13 (channels 1 and 3, both on
the right side) now complete their words in the same lane cycle. When the
stall ends, the writer pops the right FIFO only while the channel of the
side's head word has a free burst slot, so the full FIFO freed one entry at
400.19 µs and then waited about 250 ns for a slot of channel 3. Channel 1,
the lower channel, took the single entry. Its next two words found the FIFO
full again and were lost, and the word after them carried a second gap flag.
A print of the right packer's state (lane_r cycles) showed it:

```
400.190 us  ready=1 word_valid=1010 complete=0000 taken=0010 lost=1010
400.201 us  ready=0 word_valid=1000 complete=1010 taken=0000 lost=1010   channel 1 loads the word sent at lane byte 18002
400.291 us  ready=0 word_valid=1010 complete=1010 taken=0000 lost=1000   18006 lost
400.380 us  ready=0 word_valid=1010 complete=1010 taken=0000 lost=1010   18010 lost
400.468 us  ready=1 word_valid=1000 complete=1010 taken=1000 lost=1010   18014 loaded with its gap flag
```

The writer counted overruns at 414.86 µs and 414.89 µs for channel 1, so
`TRACE_OVERRUNS` was right at 5 (one run in each of channels 0, 2 and 3, two
in channel 1). The ring holds the words sent from lane bytes 18002, 18014
and 18018 one after another, which the receiver interface allows, since a
word that cannot enter the FIFO is lost and each run counts once.

The model resumed after a gap only where the next 16 captured bytes had been
sent back to back. With one word kept between the two runs, no such place
exists, so the check failed although the capture was exact. The verification
document already said that the model does not predict how many runs a stall
loses.

## Fix

- The model follows a capture through pieces. When no 16 bytes resume a
  gap, it resumes at the next 16 bytes after a stretch of fewer than 16 and
  places the stretch between the two gaps, whole words first and on the
  word grid of the bytes before the gap (`follow_capture` in
  `model/vcat/trace.cpp`). Channel 1 now reports two gaps of 2,488 and 8
  bytes, which are exactly the words the packer lost.
- The receiver interface states that one stall can leave several runs in a
  ring with as little as one word between them, and the microarchitecture
  explains why.
- `tb_trace_capture` has a 60 µs stall of its controller stand-in, which
  reproduces the phase (channel 0 gets two runs one word apart) and requires
  `TRACE_OVERRUNS` to equal the runs found.
- The model's self-test follows such a capture and refuses it with the kept
  word changed, sent before the gap or written twice.

## Results

| Run | Before | After |
|---|---|---|
| `trace_overrun_stalled` | listed miss, 76 passed, 2 failed | passes, channel 1 with 2 gaps in the stall, `TRACE_OVERRUNS` 5 of 5 |
| `tb_trace_capture` stall case | not present | 5 overruns, 5 breaks, 1 run one word after the one before |
| model self-test | no capture case | 74 passed, 5 of them new |

With the arming change of `runs/trace-arming.md` on top (commit 43e94c3),
`make lint` was clean, `make unit` passed 27 of 27 and `make sim-all
TB_JOBS=3` gave:

```
PASS  trace_overrun_stalled  26 s, 2100.0 us simulated, 81.34 us/s
MISS (listed)  trace_overrun  14 s, model: 48 passed, 2 failed, 0 testbench errors  1300.0 us simulated, 92.00 us/s
60 passed, 0 failed, 1 listed misses
```

## Shown to fail

| Change | Result |
|---|---|
| model without the stretch placement | self-test `FAIL  a capture with one word kept between two runs of lost words is followed: 0 gaps` |
| packer flags a word only if the word before had no gap flag (`word_gap[c] <= lost[c] & ~word_gap[c]`) | `tb_trace_capture` stall case: 4 overruns against 5 breaks, and the slow controller case 14 against 20 (probe `trace_capture_close_runs_broken` in `make unit`) |

## Not checked

The RTL of trace capture did not change, so the unit case passes on the RTL
of f88203e as well. It fails only with the planted packer fault above. The
unit bench finds a break from the byte count, which repeats every 64 words,
so a run of a multiple of 64 words would not be seen there. The top-level
model has no such limit.
