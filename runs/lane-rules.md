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

## Lane rules of the reviewed specification

The lane guard RTL merged in ebffe04 follows the lane rules as the
specification gives them since d08580c: code 1 only for a write that keeps
the enable set, and every client holding its range whether enabled or not,
again from the first status after a tx reset. The model of 973c5b4 still
followed the earlier rules, so on main at 64 columns
`lanes_change_enabled_refused` failed 14 checks (the writes at 324 and
325 µs, which clear the enable, were taken by the RTL) and
`lanes_enable_after_free` failed one, the fault markers of client 3 on the
lanes it had moved to while disabled:

```
FAIL  CLIENT_CONFIG 0 (line 53): read 0x00000000, expected 0x80000200 from the writes taken
FAIL  output lanes follow CLIENT_CONFIG: 445 marker slots with one owner, 206 marker periods of a free lane, 3 wrong; lane 12 symbol 0x1F0 with 0 data symbols before it at 739.92 us; ...
```

In f26b268 the model gives code 1 only where the enable is set in the
register and in the write, every client holds the range in its register, and
a tx reset leaves the owners as they were, so `watch_lanes` picks the lanes
up again once the decoders have locked after it. A client whose first marker
on new lanes comes while it is disabled is checked at its next enable as a
plain re-enable (first data at the start of a column, within the re-enable
timing and within a marker period of its last marker). A client enabled in
the write that moves it keeps the looser check and the report gives the
time from the write to its first marker there. `lanes_change_enabled_refused`
now has the two enable-clearing writes taken, followed by an enable with a
lane count of 0, a lane write refused with code 1, the lanes taken with the
enable clear and the enable 100 µs later. The new `lanes_held_without_enable`
gives client 3, never enabled, lanes 14 and 15 with the enable clear, moves
client 1 to lanes 11 to 13 in the write that stops it, holds tx in reset for
2 µs and then enables client 1. The self-test checks the codes and owners of
a series of writes.

```
make -s sim-build FRAME_COLUMNS=64
tb/run_scenarios.sh build/tb/fc64/Varmidale_tb 64 3 1800 "" tests/cases/*.scn
TB_JOBS=3 make sim-full
g++ -std=c++17 -O2 -Imodel/vcat model/vcat/*.cpp -o build/model/model_test; build/model/model_test tests/cases
make docs-check
```

| Run (RTL of main 973c5b4) | model of 973c5b4 | model of f26b268 |
|---|---|---|
| short scenarios, 64 columns | lane, client and tx reset scenarios only: 2 of 9 fail (above) | 86 passed, `trace_overrun` listed miss |
| `make sim-full` | not run | 8 of 8 |
| new `lanes_change_enabled_refused` | FAIL, 21 checks | PASS |
| `lanes_held_without_enable` | FAIL, 11 checks, among them the lane check after the tx reset | PASS |
| model self-test | 4 of the 10 lane rule checks fail | 91 of 91 |
| `make docs-check` | | 10 documents, 0 warnings |

Each new check was also run against a broken copy at 64 columns (scratch
copies under `build/`, not kept):

| Broken copy | Scenario | Result |
|---|---|---|
| core registers refusing with code 1 a write that clears the enable | `lanes_change_enabled_refused`, `lanes_held_without_enable` | FAIL, 16 and 11 checks |
| transmitter holding a range only once its client has been enabled since the tx reset | `lanes_held_without_enable` | FAIL, 4 checks: client 3 sent no markers, 50 wrong lane slots, client 1's first data 38.6 µs after its enable with 3 bad starts |
| same | `lanes_enable_after_free` | PASS, both clients there are enabled before they hold lanes |
| model taking new lanes as placed at their first marker even after the enable | `lanes_enable_after_free`, `lanes_moved_from_disabled` | FAIL, 2 checks each (first data 35 to 40 µs after the enable, a restart off a column start) |

## Enabling a client on new lanes

The runs show both orders that the specification now describes in
*Receiver interface*, section Client output lanes. A client enabled in the
write that gives it lanes sends data before its first marker there, which
the decoder cannot place, and one enabled a marker period after its range
was written with the enable clear starts at a column boundary within the
re-enable timing (64 columns, the same within 0.3 µs at 256):

| Scenario, client | Order | First marker on the lanes after the write | First decoded data after the enable |
|---|---|---|---|
| `lanes_enable_after_free`, client 3 at 400 µs | enable in the same write | 17.2 µs | not timed, any byte |
| `lanes_enable_after_free`, client 1 at 700 µs | enable in the same write | 39.8 µs | 38.6 to 39.8 µs |
| `lanes_change_enabled_refused`, client 2 at 440 µs | enable in the same write | 23.4 µs | 22.6 to 23.5 µs |
| `lanes_enable_after_free`, client 3 at 760 µs | range at 700 µs, enable clear | before the enable | 4.36 to 5.09 µs |
| `lanes_change_enabled_refused`, client 0 at 480 µs | range at 380 µs, enable clear | before the enable | 4.18 to 4.88 µs |
| `lanes_held_without_enable`, client 1 at 700 µs | range at 340 µs, tx reset at 460 µs | before the enable | 4.59 to 5.24 µs |

Not checked: a range written while tx is held in reset, the first marker
slot right after a tx reset (the decoders are still hunting then), a core
reset during `watch_lanes`, and a downstream receiver that needs more than
one marker to lock, for which one marker period is not enough. Not run:
`make ci`, the coverage build, `sim-long`, the netlist and ASIC runs.
