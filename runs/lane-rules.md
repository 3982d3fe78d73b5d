# Lane rules and the kept Cn at the top level

The lane scenarios (`lanes_moved_from_disabled`, `lanes_overlap_refused`,
`lanes_change_enabled_refused`, `lanes_enable_after_free`, each also at full
frame) and `jc_errors_all_members` were run on two RTL versions with the
testbench and model of 71f6a68: the RTL of 1eb4fc5, which came before the lane
rules, and the same tree merged with the lane guard RTL of 0a1aacf (a local
merge, not a commit of the project).

```
make sim-build FRAME_COLUMNS=64; make sim-build FRAME_COLUMNS=256
tb/run_scenarios.sh build/tb/fc64/Varmidale_tb 64 3 600 "" tests/cases/lanes_*.scn tests/cases/jc_errors_all_members.scn ...
make sim-all TB_JOBS=3; make sim-full TB_JOBS=3      # merged tree
```

## Results

| Scenario (64 and 256 columns) | RTL of 1eb4fc5 | with the lane guard |
|---|---|---|
| `lanes_moved_from_disabled` | FAIL, 12 checks (every `CLIENT_REFUSALS` read, status 2) | PASS |
| `lanes_overlap_refused` | FAIL, 41 checks | PASS |
| `lanes_change_enabled_refused` | FAIL, 48 checks, 70 testbench errors (74 at 256) | PASS |
| `lanes_enable_after_free` | FAIL, 9 checks (`CLIENT_REFUSALS` only) | PASS |
| `jc_errors_all_members` | PASS | PASS |
| `registers_readback` (64 only) | FAIL, 3 checks on `CLIENT_REFUSALS` | PASS |

Without the rules every write is taken, so the overlapping ranges put client 3
on the lanes of running clients:

```
FAIL  CLIENT_CONFIG 3 (line 40): read 0x80000201, expected 0x00000000 from the writes taken
FAIL  client 0 bytes follow the source: 74545 bytes checked, 2 starts, 1 wrong, 0 bad starts; byte 250999 read 0xBF, expected 0xB9 at 321.38 us
FAIL  output lanes follow CLIENT_CONFIG: 397 marker slots with one owner, 215 marker periods of a free lane, 10 wrong; lane 2 symbol 0x100 with 15 data symbols before it at 325.07 us
tb: error at 322.396 us: client 0: column mixes data, idle and markers
```

In the merged tree `make sim-all` passed 85 scenarios with the one listed miss
(`trace_overrun`) and `make sim-full` 7 of 7. The lane guard records a write
that breaks several rules with the lowest code, which the model follows. Two
copies were also run by hand at 64 columns: a model in which a disabled
client holds no lanes failed `lanes_moved_from_disabled` and
`lanes_enable_after_free` on the lane owner check, and a model that demaps
every frame with its own Cn failed `jc_errors_all_members` on the client
bytes and on `check_cn 0 kept`. A `check_cn 0 kept` moved to 380 µs, before
the kept frames, failed as well.

## What the runs show about the lanes

A client that takes lanes sends data as soon as its FIFO has filled, about
5 µs after the enable, while its first marker on those lanes can be up to
46 µs later. The testbench decoder, like a downstream receiver, cannot place
that data. Where the lanes were free it is not decoded, and where they had
just been given up (`lanes_enable_after_free`) the decoder still holds them
for the old client and passes the data on as that client's columns. The
model leaves these columns out and counts them (765 for client 1 and 1,768
for client 3 in `lanes_enable_after_free`), and it lets the new client's
first decoded column start at any byte. The receiver interface does not say
what a downstream receiver sees between a lane's hand-over and the new
client's first marker, as it once did not for a re-enabled client
(`runs/client-restart.md`).

Not run: `make ci`, the coverage build and the netlist and ASIC runs.
