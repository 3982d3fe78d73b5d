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

## Fix: markers kept while disabled

The lane scheduler gave a lane only to an enabled client, so clearing the
enable took the client's lanes away, markers included, and the decoder
dropped the client at the next marker slot. It could only align again on the
first marker after the unsquelch, and whatever went out before that marker
was lost downstream. How much depended on the phase of the write against the
marker slots, and with the write just after a marker slot it was all of the
next 46 µs.

`lane_scheduler` now keeps a flag per client that is set while the client is
enabled and stays set after the enable clears, until the first lane or lane
count changes or tx is reset. A lane is owned by the lowest-numbered client
whose range covers it and whose flag is set. A disabled client is squelched,
so its lanes carry idle columns and markers with the fault bit, and the
decoder stays aligned through the disable. The first data column after the
enable is the demapper's fresh entry, which begins a column, so nothing
depends on the marker phase any more. `client_transmitter.v` is unchanged.

We first let an enabled client win a lane over a disabled one. In a synthesis
of the scheduler alone that cost 773 LUTs as a second priority pass, and 184
LUTs and 92 flip-flops with the claims filtered in an extra register stage,
against a unit already over its share (2,792 LUTs against 2,400 in the
budget table). We kept the plain lowest-client rule instead, so a host that
gives a disabled client's lanes to another client writes the disabled
client's lane count to 0 first (*Receiver interface*, section Client output
lanes).

| Lone `synth_ecp5` of `lane_scheduler` | LUT4 | PFUMX | L6MUX21 | TRELLIS_FF |
|---|---|---|---|---|
| release 1.0 (main at 1a1f60a) | 2,048 | 133 | 0 | 1,764 |
| enabled clients first, second priority pass (c2af18a) | 2,821 | 349 | 81 | 1,792 |
| enabled clients first, registered claims (not committed) | 2,232 | 191 | 0 | 1,876 |
| lowest client wins (476ea40) | 2,088 | 136 | 0 | 1,784 |

The command was `yosys -p "read_verilog rtl/tx/lane_scheduler.v
rtl/common/reset_branch.v; synth_ecp5 -top lane_scheduler; stat"`. The whole
design was not synthesized or placed again, so the effect on tx timing is not
measured. The new logic is one 9-bit compare into the range stage, which
holds only static configuration.

The model now checks, from the disabling write until the first data column
after the enable, that the client's marker columns come one marker period
apart, and that the first data column falls within the re-enable timing of
the receiver interface. `client_reenable_marker_phase` is new. It enables
client 1 six times and client 2 (right side) once, with the write reaching
the core just after a marker slot and with the first data column from 12
slots before to 37 slots after a marker slot.

We ran both scenarios with the model of c2af18a on the RTL of main (release
1.0 scheduler) and on the branch:

| Scenario | release 1.0 scheduler | branch (c2af18a, and 476ea40) |
|---|---|---|
| `client_disable_enable` | 166 pass, 2 fail: bad start at 509.42 µs, marker column 184.32 µs after the one before | 168 pass, 4 marker periods, first data 4.16 to 7.79 µs after the write |
| `client_reenable_marker_phase` | 95 pass, 5 fail: no data between the enable at 324.96 µs and the next disable at 350.01 µs, client 2 first data 45.75 to 46.35 µs after the write | 100 pass, 12 marker periods, first data 4.02 to 5.19 µs after the write |

```
FAIL  client 2 first data after the enable: 1 enables, first data 45.75 us to 46.35 us after the write; marker column at 878.16 us, 92.16 us after the one before
PASS  client 1 keeps its markers while disabled: 11 marker periods checked
PASS  client 1 first data after the enable: 6 enables, first data 4.02 us to 5.19 us after the write
```

The model's figures run from the write's response to its issue, and the
bridge took 0.3 µs to 3 µs from issue to core. For the exact cycle ``S`` we
used a build of c2af18a with temporary prints (not committed). Over the nine
enables of both scenarios the first data column reached the decoder 4.33 to
4.77 µs after ``S``. The transmitter went to FILL 0.1 µs after the first
entry was written, the fill reached its target 120 4.19 to 4.63 µs after
``S``, and the first data column followed 0.12 to 0.27 µs later (the right
side the slowest). These lie inside the derived bound of 4.2 µs to 5.6 µs
plus three column periods.

At 476ea40, with other work running on the machine:

| Command | Result | Time |
|---|---|---|
| `TB_JOBS=3 make sim-all` | 73 passed, 0 failed, 1 listed miss (`trace_overrun`) | 281 s |
| `TB_JOBS=3 make sim-full` | 2 passed, 0 failed | 78 s |
| `make unit` | 27 passed, 0 failed, planted faults caught | 212 s |
| `make lint` | no warning | 21 s |
| `make four-state` | 0 unknown of 174,572 samples in 40 µs | 23 s |
| `make docs-check` | 10 documents, 0 with warnings | 2 s |

Not done: a first data column within 3 slots of a marker slot (the fill
grows only in payload columns, so the unsquelch moves in steps of up to
0.5 µs and the scenario could not place one closer), overlapping ranges of
a disabled and an enabled client, the coverage run, the planted faults,
`sim-asic`, the full-length runs, the netlist smoke test and place and
route. The ideal receiver of the model's self-test still sends no markers
for a disabled client, and no scenario that it runs disables one.
