# SDRAM efficiency, recounted

The SDRAM controller bench counted a cycle with data once when
`write_data_next` and `read_data_valid` were both high. Those two words sit
on the bus in different cycles, because a write word leaves the controller
as it goes out and a read word arrives several cycles after it was on the
bus. The bench now adds both, counts the words at the SDRAM model's pins as
well, and fails when the two counts differ by more than the bursts in
flight at the ends of the window.

A copy of the bench with the old count, run for 100,000 cycles at commit
c1572d8, fails that check:

```
MEASURE cycles=100000 data_cycles=73782 share=73.8% bus_words=81842 ...
ERROR 73782 data words at the controller port but 81842 on the SDRAM bus
FAIL sdram_controller reads=1 writes=1 refreshes=138 memory_errors=0 errors=1
```

## Runs

The four runs of *Budgets*, section Trace capture, at commit 6d2ab4c, run
side by side, 4.5 to 5.5 minutes each on a loaded machine:

```
iverilog -g2005 -o build/eff/<run>.vvp -stb_sdram_controller -Ptb_sdram_controller.RUN_CYCLES=1000000 \
    -Ptb_sdram_controller.CAPTURE=<c> -Ptb_sdram_controller.READBACK=<r> -Ptb_sdram_controller.BATCH_WRITES=<b> \
    -Ptb_sdram_controller.SEED=1 tb/unit/tb_sdram_controller.v rtl/trace/sdram_controller.v \
    rtl/trace/sdram_timer.v rtl/shell/sdram_io.v sim/ecp5/*.v && vvp -n build/eff/<run>.vvp
```

| Run | CAPTURE, READBACK, BATCH_WRITES | Before (commit 03816a5) | After |
|---|---|---|---|
| capture alone | 1, 0, 0 | 45.0% | 45.0% |
| writes first | 1, 1, 0 | 75.1% | 83.2% |
| writes batched | 1, 1, 1 | 75.2% | 83.2% |
| readback alone | 0, 1, 0 | 97.9% | 97.9% |

The runs without both kinds of traffic do not change, as expected. Lines of
the writes first run:

```
MEASURE cycles=1000000 data_cycles=832098 share=83.2% bus_words=832101 capture_bursts=56260 offered=56260 readback_bursts=47755 refreshes=1282
MEASURE idle bus cycles between words that turn the bus around=161065, that go the same way=6857
MEASURE worst_capture_wait=49 cycles worst_backlog=1 bursts end_backlog=0,0,0,0
MEASURE capture=180.0 MB/s readback=152.8 MB/s worst_refresh_gap=791 cycles
PASS sdram_controller reads=1 writes=1 refreshes=1292 memory_errors=0 errors=0
```

The same four runs at commit c1572d8, before the idle cycles were split,
gave the same figures. The usable bandwidth goes from 300 to 333 MB/s and
the capture's load from 60% to 54%. Only the typical I/O corner and seed 1
were run at full length.
