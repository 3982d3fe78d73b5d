# SRAM collision read

The SRAM macros leave a read of a word undefined when a write of the same
word lands at the same edge, but the models `sram_2kx9` and `sram_512x36`
returned the old word. No simulation could catch a caller that collides, and
the flattened synthesis, which sees both ports of a same-clock caller on one
net, built that old-word read in fabric around every such block RAM. We
made the models behave as the macro, ran every scenario with them, fixed the
one caller that collided, and then mapped the memories without the
collision logic. The rule, the callers and the check are described in
*Microarchitecture*, section SRAM macros.

## The check

A read that meets a write of its address at the same simulation time now
returns all X and raises `$error` with the instance path, the address and
the time (in the simulator's time unit, ps in Icarus and fs in Verilator).
Each port notes the time and address of its own enabled edges and compares
them with the other port's, so it does not matter which of the two
`always` blocks the simulator runs first. The unit bench hits both orders in
Icarus (the report comes from the write port's block) and Verilator (from
the read port's block). The check is under `ifndef SYNTHESIS`, like the
other RTL assertions, and synthesis reads `read_data` straight from the
read register.

For ports on different clocks the model compares only edges at the same
instant, since it has no setup window. The crossing FIFOs are the only
such callers, and their pointers keep a word from being read until its
write has crossed, whatever the phase. In the FPGA build their clocks are
unrelated and edges rarely meet, while in the ASIC mapping `core_clock` is
`tx_clock` divided by two, so every other edge of the client FIFOs' clocks
is compared.

```
make unit                    # tb_sram, and the planted collisions below
make sram-collision-broken   # tb_sram in Verilator, as written and planted
```

## The collision found

The first `make unit` with the new models failed `counter_bank` with 685
reports and no data error, for example

```
ERROR: rtl/asic/sram_512x36.v:74: sram_512x36 tb_counter_bank.dut.counters.words: read of address 17 in the cycle it is written, at 3430000
ERROR: rtl/asic/sram_512x36.v:61: sram_512x36 tb_counter_bank.dut.counters.words: read of address 63 in the cycle it is written, at 4490000
PASS counter_bank seed=1 cycles=80000 counter_reads=6938 status_reads=2108 writes=1091 meets=2720 near_sweep=2105 resets=12 early=12 pokes=9 errors=0
```

(the message was reworded to "meets its write" afterwards). The counter
bank read its SRAM in every cycle (`read_enable` tied high) at the visit
address, while the add stage wrote the word of the visit taken two cycles
before. When a host read and the sweep visit one word two cycles apart, the
read met that write. The load stage already ignored the SRAM word in that
case and took the registered sum, so the counts were right, but the macro
read was undefined. We now skip the read in that cycle
(`read_enable` = `!(add_valid && add_address == visit_address)`), which is
the load stage's own forwarding condition one cycle earlier, so the counter
bank behaves as before. The top-level testbench sees the same collision:
the RTL of 1a1f60a with only the new models stops `registers_readback` at
704.37 µs,

```
%Error: sram_512x36.v:64: Assertion failed in TOP.armidale_tb.dut.core.registers.counters.words: sram_512x36 TOP.armidale_tb.dut.core.registers.counters.words: read of address 1 meets its write at 704370000000
tb: error: the run was stopped by an RTL assertion
```

and passes with the fix. `registers_meet` and `registers_errors` did not
hit it in that build. No other caller reported a collision in any run below.

## Shown to fail

| Check | Planted | Result |
|---|---|---|
| `sram` unit bench (Icarus, `make unit`) | `PLANT` 1: a same-cycle collision on each macro, one at an edge shared by two clocks, each on a word written before | three ERROR lines, every collided read all X, `sram_collision_broken` passes |
| `sram-collision-broken` (Verilator) | the same build | stopped at the first collision, `%Error: ... sram_2kx9 tb_sram.narrow: read of address 5 meets its write at 185000`, exit status 1 |
| the same bench on the models of 1a1f60a | | Icarus and Verilator both print `FAIL tb_sram: collision read gave 1a0 and 58db1afa0, not all X`, and Verilator finishes with status 0, so the target would fail |
| `counter_bank_collision_broken` (`make unit`) | the counter bank with `read_enable` tied high again | the model reports the collision |

The first version of the bench collided across the two clocks on a word
never written, whose old value is X anyway, so the old models passed that
case in Icarus. The planted collision now writes over a known word.

## Runs

Every run is on this branch, with the machine shared with other jobs.

| Command | RTL | Result | Wall time |
|---|---|---|---|
| `make lint` | ec88a50 | pass, both mappings | 29 s |
| `make unit` | ec88a50 | 30 passed, 0 failed | 4 min 2 s |
| `make sram-collision-broken` | ec88a50 | pass | 26 s |
| `TB_JOBS=3 make sim-all` | 80c022b | 71 passed, 0 failed, 2 listed misses | 8 min 46 s |
| `TB_JOBS=3 make coverage` | 11f6633 | 71 passed, 2 listed misses, `line coverage of rtl/: 2875/2903 lines, 99.0%`, both SRAM models 23 of 23 lines | 9 min 25 s |
| `TB_JOBS=2 make sim-full` | ec88a50 | 2 passed | 1 min 57 s |
| `make four-state` | 80c022b | `PASS four-state: 0 unknown of 174572 samples in 40.0 us` | 31 s |
| `make sim-long` | ec88a50 | 6 passed, 0 failed | 11 min 56 s |
| `TB_JOBS=2 make sim-asic` | ec88a50 | 69 passed, 3 failed, 1 listed miss, no collision reported | 9 min 43 s |
| `make -f flow/flow.mk netlist`, `make sim-netlist` | ec88a50, netlist below | `netlist_smoke` 66 and `full_rate_16member` 118 model checks passed, as in the RTL run | 13 min 2 s (scenarios 152 s) |

80c022b and ec88a50 differ in `rtl/` only by the `no_rw_check` attribute
and its comment, which simulation ignores.

The three failures of `sim-asic` are not ours. The ASIC build of 1a1f60a,
without the new models, fails the same two scenarios with the same first
failure and passes the listed miss as well:

```
gated_trace_events      FAIL  MST in every word: 4465 member bits checked, 1 wrong; first member 1 OK at 300.00 us
rules_held_client_fill  FAIL  read 0x1107 (line 19): read 114, expected 115 to 180
client_disable_enable   RESULT PASS (listed miss, so the list fails it)
```

In that build `core_clock` is `tx_clock` divided by two, so every other
edge of the client FIFOs' two clocks falls at one instant and was compared,
and none collided.

## Synthesis

`make -f flow/flow.mk synth` ran on an export of main (1a1f60a) and on a
copy of the branch at ec88a50, each in a folder of its own under the build
folder. `flow/flat_cells.py` counts the flattened netlist's LUT4 (one LUT),
CCU2C (two) and TRELLIS_FF by the instance path in each cell's name, with
array indices folded.

```
python3 flow/flat_cells.py <main copy>/build/synth/armidale.json <branch copy>/build/synth/armidale.json --depth 2
```

| Flattened whole design | LUT4 | CCU2C | LUTs | FF | DP16KD |
|---|---|---|---|---|---|
| 1a1f60a | 47,764 | 5,054 | 57,872 | 48,419 | 149 |
| ec88a50 | 46,365 | 5,055 | 56,475 | 46,584 | 149 |
| Difference | -1,399 | +1 | -1,397 | -1,835 | 0 |

| Instances | LUTs | FF |
|---|---|---|
| `core.member[*]` (framer, overhead decoder, deskew buffer, member FIFO) | -1,683 | -1,736 |
| `core.group[*]` (reader, resequencer, demapper, client FIFO) | +299 | +16 |
| `core.registers` (core registers and counter bank) | +21 | -55 |
| `trace.writer` | -358 | -188 |
| `trace.control` | +336 | +117 |
| `lane_bus[*].registers` and `receiver[*].lane` | +1 | 0 |
| everything else | -13 | +11 |

yosys names a flattened cell after a net next to it, so cells at the
boundary of two units can be counted to either. The pairs that moved this
way with untouched RTL (`lane_bus` and `receiver` swap 859 LUTs) show how
far the split goes wrong, so only sums over neighbours mean much. The deskew
buffers and the group readers that read them together lose 1,384 LUTs and
1,720 flip-flops, 86.5 LUTs and 107.5 flip-flops per controller, against
the 82.1 and 108 of `runs/deskew-additions-luts.md`. The trace writer's
burst buffer and its control lose 22 LUTs and 71 flip-flops. The counter
bank loses 55 flip-flops, and its LUTs are within the noise of ABC, since
the skip adds a 7-bit compare.

Each of the three same-clock callers synthesized alone (`synth_ecp5
-nowidelut`, flattened, default parameters, with `clock_gate` and
`reset_branch` for the deskew buffer) splits the saving without the naming
noise:

| Unit alone | 1a1f60a LUTs | FF | ec88a50 LUTs | FF | Saved LUTs | FF |
|---|---|---|---|---|---|---|
| `deskew_buffer` | 249 | 213 | 166 | 105 | 83 | 108 |
| `counter_bank` | 1,477 | 742 | 1,443 | 708 | 34 | 34 |
| `trace_writer` | 1,212 | 708 | 1,167 | 635 | 45 | 73 |

Sixteen deskew buffers and one of each of the others come to 1,407 LUTs and
1,835 flip-flops, against 1,397 and 1,835 in the whole design.

The flip-flops did not stay saved. With the collision logic gone the eight
block RAMs of each deskew buffer shared every write net, and nextpnr's
static placer stalled on them, so 8ee3897 gives each block RAM its own copy
of the write address and word, 141 flip-flops per buffer and 2,256 in all
(`runs/static-placer-block-rams.md`). The LUTs saved are unchanged.

`flow/flat_cells.py` stops with `FAIL` on a netlist synthesized with
`-noflatten` (`words is a sram_512x36`) and on a missing file.

## Not run or not checked

- The new netlist was not placed, so its timing and packed cells are not
  known. It passed the netlist smoke test, which runs with zero delays.
- `make unit-luts` (the hierarchical count) was not rerun. It had no
  collision logic before, and only the counter bank's compare changes it.
- `sim-asic` fails three scenarios at 1a1f60a as well, and we did not look
  into them.
- The models compare edges at the same simulation instant. A real macro also
  fails for edges a setup time apart, which no simulation here can show, and
  the crossing FIFOs rely on their pointer argument for it.
- The gap in each caller is shown by the scenarios that were run and argued
  in *Microarchitecture*. No proof covers a read that meets a write outside
  them, for example a framer that jumps its write position.
