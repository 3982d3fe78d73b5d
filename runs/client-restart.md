# Restart of a re-enabled client

`client_disable_enable` fails at 9f26222 with one check:

```
FAIL  client 1 bytes follow the source: 89001 bytes checked, 3 starts, 0 wrong, 1 bad starts; restart matched no group frame at 509.42 us
```

We traced the demapper of group 1, the client transmitter and the model's
client check with temporary prints (not committed) in a separate build of
9f26222, running `+scenario=tests/cases/client_disable_enable.scn`.

## Cause

The demapper restarts as specified. The enable reaches it at 503.09 µs, the
column data line opens a cycle later and is full at 503.39 µs, where the
packer starts on a column of three client bytes (`a7 05 a2`) with a fill of
0, so the held partial entry is not used. That entry is written at 503.47 µs
with the first flag and period 2, the transmitter flushes up to it, and
sends it at 507.68 µs once the FIFO has reached its target.

The bytes are lost after the transmitter. While the client was disabled its
lanes sent idle in the marker slots from 371.15 µs on, so the testbench's
lane decoder dropped the client's alignment, as a downstream receiver would.
Marker slots come every 2,048 slots (46.08 µs), and the next one is at
509.39 µs, 1.7 µs after the client was unsquelched. The decoder takes no data
before that marker, and the first column it passes on (509.42 µs, `bb 66 78`)
begins at client byte 352104, the last client byte of column 2 of frame 685.
The model asks for the first data column after `client_on` to begin a column,
and so it fails, while every later byte matches.

| Event | Time (µs) |
|---|---|
| `client_on 1` issued | 500.00 |
| demapper enable, line opens | 503.09, 503.11 |
| line full, packing starts on a fresh column | 503.39 |
| first entry written (first flag, period 2) | 503.47 |
| client unsquelched, first entry sent | 507.68 |
| first marker of client 1 after the enable | 509.39 |
| first decoded data column | 509.42 |

The outcome depends on the marker phase and on where the entry that follows
the marker begins. After the second enable the marker at 831.95 µs still
carried the fault bit, so decoding resumed with the first entry and the check
passed. A shift of the group reader's cadence by a cycle moves the entry
boundaries against the columns, which is the likely reason that the
scenario passed before the reader had its own clock gate.

## Status

No RTL was changed. `client_disable_enable` is listed as a known miss. A fix
belongs in the transmitter rather than the demapper: a re-enabled client has
to stay squelched until its first marker has gone out, and since the FIFO
cannot hold up to 46 µs of data, it must then restart at the start of a
column, for example at a FIFO entry that the demapper flags as beginning a
column. The interface specification does not yet say what a downstream
receiver sees between the enable and that marker.

At 7c7304f, `make lint` reports no warning, `make unit` passes 27 of 27
with the planted faults caught, and `make sim-all TB_JOBS=4` gives 70
passed, 0 failed and the 2 listed misses (`client_disable_enable`,
`trace_overrun`).

Not done: the fix itself, a scenario that sweeps the enable time against the
marker phase, and a rerun of the scenario with the group reader of d0b6c33.
