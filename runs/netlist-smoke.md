# Netlist smoke test

The release asks that the testbench's smoke test pass on the synthesized
netlist. We ran the top-level testbench, with its model and scenario runner
unchanged, on the netlist of the flow's own synthesis run, written out as
Verilog from `build/synth/armidale.json`. How the cells are modelled and
which checks cannot run on a flat netlist is described in *Verification*,
section Netlist smoke test.

```
make sim-netlist        # synth if needed, netlist, Verilator build, netlist_smoke
```

The figures of the committed target come from commit 6ea3c84, with
`build/tb/netlist` removed first and the synthesis of the same tree already
in `build/synth`. The earlier runs in the table were made while the target
was written, on the same netlist. Tools were yosys 0.69 and Verilator 5.046,
and place-and-route runs and other builds shared the 15-core machine (load
average 7 to 20).

## Result

`netlist_smoke` passes on the netlist. It has two groups at 256 columns,
members 0, 1 and 9 in group 0 and members 8 and 2 in group 1, with their
clients on lanes 0 to 2 and 8 to 9, so both input sides and both output
sides carry data. Every one of the 66 model checks has the same outcome on
the netlist and on the RTL, and the client byte counts and latency ranges
are the same to the last digit:

```
PASS  client 0 bytes follow the source: 35619 bytes checked, 1 starts, 0 wrong, 0 bad starts
PASS  client 0 latency within 20 us: 35619 bytes, 6.08 to 6.56 us
PASS  client 1 bytes follow the source: 23694 bytes checked, 1 starts, 0 wrong, 0 bad starts
PASS  client 1 latency within 20 us: 23694 bytes, 6.15 to 6.61 us
66 passed, 0 failed
PASS  netlist_smoke  63 s, 600.0 us simulated, 9.59 us/s
```

No difference between the netlist and the RTL was found. The 66 result
lines of the two logs, read values included, compare equal with `diff`.

## Wall time

| Step | Wall time |
|---|---|
| synthesis (`synth`, shared with `ci-synth`) | 331 s |
| netlist as Verilog (`netlist`) | 7.5 s |
| Verilator build, C++ at -O2 with two jobs | 1,359 s |
| `netlist_smoke` on that build | 37 s |
| Verilator build, C++ at -O1 with four jobs (committed) | 595 to 624 s |
| `netlist_smoke` on that build | 63 to 71 s |
| `netlist_smoke` on the RTL (`build/tb/fc256`) | 4.7 to 6 s |

Verilator reports for the committed build 22 s of elaboration, 298 s of
conversion and 283 s of C++ compilation, with 4.4 GB allocated for the
98,634 cells. The C++ comes in a few huge functions. With -O1 and four jobs
`make sim-netlist` took 688 s after synthesis, the run included (666 s in
an earlier run), against about 23 minutes for -O2 with two jobs. That is still more than half of
CI's aim of twenty minutes, which CI already exceeds (27 min 25 s), so the
target runs in `make full` and not in CI.

## Seen to fail

Three bad inputs, each run once by hand in scratch space:

| Input | Result |
|---|---|
| the netlist with one minterm of one LUT flipped (`INIT` 16'h0f00 to 16'h0f01 in `core.group[0].fifo.fifo.write_pointer_TRELLIS_FF_Q_DI_LUT4_Z`, bit 5 of the client FIFO's write pointer) | FAIL, 6 of 66 model checks |
| `netlist_smoke` with `check_skew 1 123` | FAIL, 1 of 66 |
| `netlist_smoke` with `at 250 hold_reset core 5` | FAIL, testbench error |

The planted LUT broke only group 0, as expected of a fault in its own FIFO:

```
FAIL  group 0 aligned in GROUP_STATUS (line 21): read 0x00800002, expected 0x00000033 under mask 0x000001F3
FAIL  CLIENT_OVERFLOWS client 0 at 500 us: read 0x00000001, expected 0x00000000 under mask 0xFFFFFFFF
FAIL  client 0 bytes follow the source: 252 bytes checked, 3 starts, 3 wrong, 0 bad starts; ...
PASS  client 1 bytes follow the source: 23694 bytes checked, 1 starts, 0 wrong, 0 bad starts
FAIL  netlist_smoke  63 s, model: 60 passed, 6 failed, 0 testbench errors
```

The held reset is refused because it forces a net of `reset_plan`:

```
tb: error at 250.000 us: a held reset forces RTL nets, which the netlist does not have
```

## Not checked

- One scenario only. The short-frame scenarios need `FRAME_COLUMNS` 64 and
  the flow's netlist is built at 256, so they cannot run on it without a
  second synthesis, which would not be the netlist that is placed.
- `netlist_smoke` leaves trace capture idle (the SDRAM controller only
  starts up and refreshes, under the SDRAM model's checks), as well as
  groups 2 and 3, resizes, faults and resets in mid-traffic.
- Held resets, SDRAM stalls, upsets and the RTL assertions do not run on
  the netlist.
- The run has zero delays, so it checks the function of the netlist, not
  its timing.
- The testbench models of `DP16KD`, `MULT18X18D` and `TRELLIS_IO` are our
  own. A difference between them and the silicon would not show here.
  Mixed port widths and every output register mode are refused, not
  modelled.

## Observations

- yosys ships `DP16KD` in `cells_sim.v` and `MULT18X18D`, `EHXPLLL` and
  the DDR and edge clock cells in `cells_bb.v` as black boxes only, and its
  `TRELLIS_IO` model does not build in Verilator on a pad that reaches a
  port.
- The bridge data bus stays as 8 yosys `$_TBUF_` cells in the netlist
  rather than `TRELLIS_IO`, and the pack check of CI accepts it.
- yosys warns of conflicting drivers on `c` in `trace_writer`, an integer
  loop index that two always blocks share. Nothing reads it outside the
  loops, so the netlist is not affected.

## Release run

In the release run (`make full` from a clean clone of commit 86358ea) the
target failed after 38 s, before any simulation. The netlist holds 24
`DELAYG` cells, one ahead of every member `IDDRX2F` and every bridge data
input, and Verilator found no module for them:

```
%Error-MODMISSING: build/synth/armidale_netlist.v:1005517:3: Cannot find file containing module: 'DELAYG'
%Error: Exiting due to 24 error(s)
FAIL  netlist_smoke  testbench not built
==== sim-netlist: FAIL (38 s, at 790 s)
```

The smoke test was written on a branch that did not yet have the input
delays of the shell (fb88e6e). The two met only at the merge (c49d7f6), and
`sim-netlist` was not run again before the release, so the netlist build's
file list never named `sim/ecp5/DELAYG.v`. The RTL runs read that model
already. Commit 6624ef4 adds it to `NETLIST_CELLS` in `tb/tb.mk` and
changes nothing else, so the RTL and the netlist of the release are those
of 86358ea. The clone was moved to 6624ef4 and `make sim-netlist` was run
again in the same build folder, on the netlist that the release's synthesis
had already written.

The re-run passed. The 66 result lines are the same, with `diff`, as those
of `netlist_smoke` on the RTL in the release's `sim-full`:

```
PASS  client 0 latency within 20 us: 35619 bytes, 6.08 to 6.55 us
PASS  client 1 bytes follow the source: 23692 bytes checked, 1 starts, 0 wrong, 0 bad starts
PASS  client 1 latency within 20 us: 23692 bytes, 6.20 to 6.68 us
66 passed, 0 failed
PASS  netlist_smoke  77 s, 600.0 us simulated, 7.80 us/s
```

Client 1 now has 23,692 bytes and a latency of 6.20 to 6.68 µs, against
23,694 bytes and 6.15 to 6.61 µs at 6ea3c84. The RTL run gives the same
figures, so the difference comes from the RTL changes between the two
commits and not from the netlist.

| Step | 6ea3c84 (committed build) | 6624ef4 re-run |
|---|---|---|
| Verilator build, C++ at -O1 with four jobs | 595 to 624 s | 706 s (elaboration 25 s, conversion 326 s, C++ 332 s), 4.7 GB |
| `netlist_smoke` | 63 to 71 s | 77 s |
| `make sim-netlist`, netlist already written | 666 to 688 s | about 785 s |

The re-run shared the machine with the place-and-route runs of the release.
`make full` at 86358ea will end in FAIL because of this target, so the
release's `sim-netlist` pass is the re-run at 6624ef4 and not a part of
one `make full`. The cell model table in *Verification*, section Netlist
smoke test, does not yet list `DELAYG`.

## A second scenario on the netlist

At 7fcfca1 `full_rate_16member` (the full-rate 16-member group over both
sides, 1,500 µs at full frame) was run by hand on the netlist binary that
the `make full` of that commit had built (`build/tb/netlist/Varmidale_tb`
in its clean clone), beside that run's place and route:

```
LOG_DIR=<folder> tb/run_scenarios.sh build/tb/netlist/Varmidale_tb 256 1 5400 "" tests/cases/full_rate_16member.scn
PASS  full_rate_16member  179 s, 1500.0 us simulated, 8.39 us/s
```

Its 118 result lines are the same, with `diff`, as those of the same
scenario on the RTL in that run's `sim-full`, for example:

```
PASS  client 0 bytes follow the source: 602672 bytes checked, 1 starts, 0 wrong, 0 bad starts
PASS  client 0 latency within 20 us: 602672 bytes, 6.25 to 6.72 us
```

`NETLIST_SCENARIOS` now names both scenarios, so `make sim-netlist` takes
about three minutes more. The runs at 9240bb0 and 7fcfca1 had only
`netlist_smoke` in their `make full`.
