# Sleep of unprovisioned members and unused groups

The framer, deskew buffer controller and overhead decoder of an
unprovisioned member, and the resequencer of a group without a member, now
sleep: held in reset from a flop in `vcat_core` and behind a clock gate
enabled from a second flop. The demapper's column data line has a gate of
its own, open while the client is enabled and its group has a member. Each
new gate has a `clock_gate_check` in simulation. Synthesis ran at commit
6a1f544, whose netlist 1be08ad does not change, since the check is for
simulation only, and simulation ran at 1be08ad. The baseline is 5b22c1f.

```
make lint unit
make sim-all TB_JOBS=3
make ci-synth
make -f flow/flow.mk ooc UNIT=gmp_demapper FREQ=50
make -f flow/flow.mk ooc UNIT=group_resequencer FREQ=50
make four-state four-state-broken
```

## Simulation

| Run | Result |
|---|---|
| `lint`, FPGA and ASIC mapping | no warning |
| `unit` | 24 of 24 pass, the planted faults of the benches caught |
| `sim-all` | 56 pass, `trace_overrun` fails as listed |
| `four-state` | 0 unknown of 174,572 samples, members 0 to 7 in frame |
| `four-state-broken` | the planted unknown caught |
| ASIC mapping (`build/tb/asic64`), four scenarios | `member_regrouped`, `rules_idle_back_later_host`, `registers_readback` and `four_groups` pass |

The first version of the check skipped every span with the unit's reset
asserted, so it never looked at a sleeping unit, which is in reset all the
time. A copy of the framer with `f6_seen` clocked without `clock_enable`
passed `reverse_overhead_fields`, whose member 3 sends frames without being
provisioned. The check now skips only a span in which the reset rises, and
the same copy fails 16.6 µs into the run:

```
FAIL  reverse_overhead_fields  0 s, RTL assertion: [16600000000] %Error: clock_gate_check.v:24:
  Assertion failed in TOP.armidale_tb.dut.core.member[3].framer.gate_check
```

A second copy wakes a member only while it is provisioned, without waiting
for the reader to let it go, which is the hazard that `member_included` in
the sleep flops covers. `member_regrouped`, which takes an idle member out
of a running group, must fail on the check in `vcat_core` that no sleeping
member is read:

```
FAIL  member_regrouped  4 s, RTL assertion: [450330000000] %Error: vcat_core.v:336: Assertion
  failed in TOP.armidale_tb.dut.core.member[10]: vcat_core: member 10 asleep with a deskew access
```

The four-state bench has no host, so once unprovisioned members slept, none
of its members came into frame (members in frame `0000000000000000`, where
5b22c1f had members 0 to 7). It now forces the core's provisioned bits of
the left members from power on, which brings them into frame again and runs
group 0's reader and resequencer as well, still with no unknown output.

Both copies were scratch copies of the tree and are not committed.

## Synthesis

`make ci-synth` at full frame, the cell counts from yosys and the packed
counts from `nextpnr-ecp5 --pack-only`:

| Figure | 5b22c1f | 6a1f544 | Change |
|---|---|---|---|
| LUT4 (yosys) | 46,562 | 46,883 | +321 |
| TRELLIS_FF (yosys) | 46,333 | 46,393 | +60 |
| TRELLIS_COMB (packed) | 59,848 | 60,165 | +317 |
| TRELLIS_FF (packed) | 46,214 | 46,274 | +60 |
| DP16KD | 149 | 149 | 0 |
| clock pins checked | 46,754 | 46,814 | +60 |
| offending clock nets | 0 | 0 | 0 |

The 60 flops are the two sleep flops of each member and group and the
`line_awake` flop and 4-bit `line_fill` count of each demapper. The LUTs are
where yosys had to AND a gate's clock enable into a flop's own enable. No
gated clock reaches the netlist, and the clock check still sees 17 clock
nets.

Out of context at 50 MHz on seed 1 (`--placer static`, setup only):

| Unit | 5b22c1f | 6a1f544 |
|---|---|---|
| `gmp_demapper` | 107.8 MHz | 112.0 MHz |
| `group_resequencer` | 126.6 MHz | 118.6 MHz |

The resequencer lost 8 MHz but stays well above the core's 67.8 MHz of the
last full run. The whole design was not placed and routed with the gates,
so the full-device core and tx figures of the README are still those of
cddfaea. No tx unit changed.

## Not run

`sim-full`, the whole of `sim-asic`, `coverage`, `faults` and the full
place and route. The ASIC scenarios were run by hand with
`tb/run_scenarios.sh build/tb/asic64/Varmidale_tb 64 3 600 ""` on the four
files above. Two planted-fault rows (6 and 7) no longer apply, because their
demapper lines moved, and rows 11 and 12 were drawn to replace them but not
run.
