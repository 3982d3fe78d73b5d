# Skew limit wait in the group reader

At the skew limit a member whose lane stops also stops its write position,
so the group's skew passed 15,360 bytes before the framer took the member
out of frame. The group reader dropped the group with cause bit 17 about
16 µs after the loss, and `rules_latest_held_skew_limit_full` was a listed
miss. *Receiver interface*, section Failed members, now lets the skew stay
over the limit for 8,192 core cycles (164 µs) before the drop, and a round
with a far distance still drops at once.

`group_reader` gained a flag that follows the skew check at each round and
a 14-bit counter whose top bit ends the wait. The counter runs while the
flag is set and the reader runs, an exclusion sets it back to 0, and a check
within the limit or a stop of the reader clears both. Cause bit 17 is now
the far round at a check, or the top bit of the counter, which is a
flip-flop. Both registers are in the reader's list for the clock gate
check. The wait came at e5b4bab and its restart at each exclusion at
066cf90. The runs below were made on both trees, with the same results
unless a figure says otherwise. `make ci CI_JOBS=3` passed all 19 checks on
both (647 s and 673 s), with 80 short scenarios passed and the
listed miss `trace_overrun`, and the planted faults 10 caught and 2 gone as
before.

## Full-length runs

```
make build/tb/long/Varmidale_tb
tb/run_scenarios.sh build/tb/long/Varmidale_tb 256 1 3600 "" tests/cases/long/rules_latest_held_skew_limit_full.scn
make sim-long TB_LONG_JOBS=3
```

The same scenario was run on the tree of 1eb4fc5 (no wait) and on a copy
of e5b4bab with the wait cut to 16 cycles (`SKEW_WAIT_BITS` 4). Both failed
as the listed miss did, with the client carrying no data after the drop:

| Figure | 1eb4fc5 | wait of 16 cycles | e5b4bab and 066cf90 |
|---|---|---|---|
| result | FAIL, 42 passed, 24 failed | FAIL, 42 passed, 24 failed | PASS, 66 passed |
| `GROUP_LATENCY` at 1,100 µs (line 21) | 0 | 0 | 15,205 bytes |
| group aligned | once, then dropped | once, then dropped | once, up to the end |
| back at the capped hold | never | never | from 9,000 µs, 7,900 µs after 1,100 µs |
| client data columns | 14,192 | 14,201 | 332,486 |

```
PASS  MST FAIL for member 2 after 1000.00 us: flagged after 47.53 us
PASS  read 0x1107 (line 21): read 15205, expected 15160 to 15230
PASS  client 0 latency within 20 us: 664972 bytes, 6.15 to 16.75 us
PASS  group 0 catch-up (line 22): GROUP_LATENCY at or below 560 bytes from 9000.00 us, 7900.00 us after 1100.00 us, the stated return time 9190.99 us (-190.99 us)
```

The scenario took 85 to 107 s alone. `make sim-long` passed all eight
full-length scenarios with no listed miss, three side by side, in 476 s of
wall time at e5b4bab and 466 s at 066cf90.

## Out-of-context timing

```
make -f flow/flow.mk ooc UNIT=group_reader FREQ=67 SEED=<seed>
```

The run places with `--placer static`. The seed moves the result by more
than the change does, so three seeds were run on each tree:

| Seed | 1eb4fc5 | e5b4bab | 066cf90 |
|---|---|---|---|
| 1 | 76.8 MHz | 87.3 MHz | 88.7 MHz |
| 2 | 84.1 MHz | 86.7 MHz | 93.8 MHz |
| 3 | 77.4 MHz | 88.2 MHz | 88.9 MHz |

Synthesis went from 1,455 LUT4, 327 CCU2C and 1,529 flip-flops (2,277
TRELLIS_COMB) at 1eb4fc5 to 1,461 LUT4, 334 CCU2C and 1,544 flip-flops
(2,297 TRELLIS_COMB) at 066cf90. On every tree and seed the critical path
runs in the scanner, from its write sample or the start accumulator through
a carry chain into the round registers or the reader position, and not
through the new counter.

## Not covered

No short-frame scenario reaches the wait, so its counting lines show no
hits in the coverage of `make ci` (3,002 of 3,034 lines, 98.9%, at
066cf90). A wait that ends in a drop was only seen in the 16-cycle copy
above, and the restart at an exclusion was not seen at all, because in the
limit scenario the check after the exclusion already ends the wait. The
exact drop cycle and a skew that stays over the limit with every member in
frame are left to a unit bench of the reader, and the losses by a stopped
forwarded clock at the limit to further full-length scenarios. The clock
monitor still times out after 256 cycles in these trees, not the 64 of the
specification, so the runs say nothing about the 2 µs detection of a
stopped clock.
