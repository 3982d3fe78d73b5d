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

# Scenarios of sleeping units and a disabled client

Three scenarios check the receiver interface's section on unprovisioned
members and unused groups at the top level. The model gained `client_off G`
and `client_on G`, which write `CLIENT_CONFIG` and disturb only that client
from the disable until it carries data again, and `provision I ...`, which
provisions single members again. A member outside every provisioned set now
reads exactly 0x00000050 in `check_member_status` and counts no injected
error. Runs at b0033c7:

```
build/tb/fc64/Varmidale_tb +scenario=tests/cases/client_disable_enable.scn
build/tb/fc64/Varmidale_tb +scenario=tests/cases/gated_member_group.scn
build/tb/fc64/Varmidale_tb +scenario=tests/cases/gated_trace_events.scn
make sim-all TB_JOBS=3
make unit
```

| Scenario | Checks | What the RTL showed |
|---|---|---|
| `client_disable_enable` | 166 pass | client 1 restarted 9.43 µs and 4.85 µs after the two enables, 88,977 bytes exact with 3 starts, 0 data columns while disabled; `CLIENT_BYTES` 21,282 and `TX_COLUMNS` 6,976 held, `TX_STATUS` 0x00000001, group 1 aligned with no drop |
| `gated_member_group` | 162 pass | sleeping members 0x00000050 with `PSI` and `PEAK_DELAY` 0; sleeping group 1 `GROUP_STATUS` 0x00400000, `GROUP_DROPS` one step at the sleep and none after; no count from 6 errored FAS while asleep; `GROUP_RESIZES` 1 before the sleep and 2 after the wake |
| `gated_trace_events` | 87 pass | loss of frame trigger 0.23 µs and loss of multiframe trigger 0.17 µs after the issue of the deprovisioning write, `OOF_EVENTS` unchanged |

`make sim-all TB_JOBS=3` gave 70 passed, 0 failed and the 2 listed misses,
and `make unit` 26 of 26.

`TX_RATE` read 0x00ACD4D0 with client 1 enabled and 0x008FD4D0 while it
was disabled, lower by 116 x 2^14, which is the fill term of an empty FIFO
116 entries below its target. The interface says only that `TX_RATE` keeps
following the group's rate windows, so the scenario asks for at least half
the rate while disabled. The group's rate is constant, so a `TX_RATE` that
froze while disabled would also pass.

Each new check was seen to fail on a scratch copy of the tree (not
committed), the first three copies of ad5d4c2 and the last of b0033c7:

| Copy | Scenario | Result |
|---|---|---|
| demapper given `client_enable` 1 | `client_disable_enable` | FAIL: 5,399 data columns while disabled, `TX_STATUS` 0x00790000, `CLIENT_BYTES` and `TX_COLUMNS` counting |
| `member_sleep` and `group_sleep` held at 0 | `gated_member_group` | FAIL: member 11 reads 0x00000051 with `PSI` 0x08, `PEAK_DELAY` 0x259 on a sleeping member, `GROUP_CN` 0x11D on a sleeping group, 4 FAS errors and 1 OOF event counted while asleep |
| the same | `gated_trace_events` | FAIL: no trigger, both captures never stop |
| `line_ready` tied to 1 in `gmp_demapper` | `client_disable_enable` | FAIL: restart matched no group frame at 834.69 µs |

The stale-line copy first passed. The model took a first data column after a
squelch that matched no group frame as lost and looked again at the next
column, so the stale columns were skipped. After `client_on` the first
column must now match, which b0033c7 adds. The same skip remains after every
other squelch. A packer that kept its partial fill when it started again
passed both before and after the change, so that fault is not seen at the
ports.

The disabled client section says that the transmitter sends idle columns
with fault markers, while the section on client output lanes says that a
lane of no enabled client sends idle in marker slots too. The RTL does the
latter, and the output decoder then drops the client until its markers
return. The model accepts both.

Not run: `sim-full`, `sim-asic` and `coverage` with the new scenarios. A
member moved to another group, which must stay awake, is not tested, because
the model cannot move a member.
