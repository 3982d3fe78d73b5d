# Short-frame scenarios on the ASIC mapping

`make sim-asic` builds the testbench with `ASIC` defined, so the clock gates
are a latch and an AND gate and the core clock is `tx_clock` divided by two.
At 5738e15 (and at 1a1f60a, `runs/sram-collision.md`) it failed three
scenarios that pass, or miss as listed, on the FPGA mapping. None of the
three is an RTL fault of the ASIC mapping. Two are testbench assumptions that
held on the FPGA clocks only by phase, and the third is a listed miss whose
failure depends on the marker phase, which the ASIC clocks happen to avoid.

## Causes and fixes

`gated_trace_events` failed `MST in every word` with `first member 1 OK at
300.00 us`, the instant of `at 300 deprovision 1`. A temporary print in the
model showed the reverse overhead word checked at 300,000,000,000 fs and the
deprovision write issued at 300,008,321,333 fs, one USB clock later. The
model drops the member from its provisioned set when it runs the command,
but started the MST check's 20 µs rest only when the bridge issued the
write, so a word in between was checked against the new set while the RTL
still rightly showed the old one. On the ASIC mapping the core edges are
whole multiples of 10 ns, and a word fell exactly on the command. On the
FPGA mapping the PLL's core phase moved it off, but a write queued behind
other accesses would open the same window there. The rest now also starts
at a provision or deprovision command (`model/vcat/model.cpp`). With the
RTL planted to keep a deprovisioned member's MST OK, the check still fails,
20 µs after the command: `first member 1 OK at 320.17 us`, 161 of 4,453 bits
wrong.

`rules_held_client_fill` failed `read 0x1107 (line 19): read 114, expected
115 to 180`. `GROUP_LATENCY` under a whole hold is a sawtooth. The reader
gains 1.9 bytes per µs until its round minimum falls below the hold, stops
for about two rounds and jumps back by about 26 bytes. We read it every 2 µs
from 300 to 700 µs in both builds (a scratch scenario, not committed). Both
show the same sawtooth at a different phase, 66 to 70 bytes before the
exclusion and 113 to 143 after it, and the FPGA build read 114 at 500 µs in
that run too, because the extra reads moved its bridge timing. The bound of
115 was never derived. *Microarchitecture* (Group path) gives 110 to about
150 bytes for a reader that trailed the member at the guard, so the
scenario now reads `range 110 180`. With the hold margin planted at 0
instead of 48, the read fails (`read 78, expected 110 to 180`).

`client_disable_enable` is listed as a miss because the release scheduler
sends idle in a disabled client's lanes, so a receiver downstream finds the
client's data only from its next marker, and the miss's own reason says
that whether the first decoded entry starts a column depends on the marker
phase. With the core divided from tx the phase came out right, the scenario
passed, and the known-miss list failed it. The fix is the lane scheduler
change that keeps a disabled client's lanes and markers
(`runs/client-restart.md`). We merged that branch, which takes the scenario
off the list and adds `client_reenable_marker_phase`, and both now pass in
both mappings.

No RTL file was changed by this work beyond that merge, so the files under
way elsewhere (`deskew_buffer.v`, `group_reader.v`, `vcat_core.v`,
`counter_bank.v`, `core_registers.v`) are untouched. The planted faults above
were scratch edits, reverted before the runs.

## Before and after

| Scenario | ASIC before (5738e15) | ASIC after | FPGA before | FPGA after |
|---|---|---|---|---|
| `gated_trace_events` | fail, 1 of 4,465 MST bits wrong | pass, 4,453 bits | pass | pass |
| `rules_held_client_fill` | fail, latency 114 | pass | pass, latency 140 | pass |
| `client_disable_enable` | listed miss passes, so fail | pass | listed miss, 165 passed, 1 failed | pass |
| `client_reenable_marker_phase` | not present | pass | not present | pass |

## Runs

RTL, model and scenarios of 8f0ba62 (472364f adds only a document change),
on the machine shared with other jobs:

| Command | Result | Time |
|---|---|---|
| `TB_JOBS=3 make sim-asic` | 73 passed, 0 failed, 1 listed miss (`trace_overrun`) | 366 s |
| `TB_JOBS=3 make sim-all` | 73 passed, 0 failed, 1 listed miss (`trace_overrun`) | 298 s |
| `make unit` | 30 passed, 0 failed, every planted fault caught | 175 s |
| `make lint` | pass, both mappings | 18 s |
| `make four-state` | `PASS four-state: 0 unknown of 174572 samples in 40.0 us` | 18 s |
| `make docs-check` (at 472364f) | 10 documents, 0 with warnings | 1 s |

## Not run or not checked

- `sim-full`, `coverage`, `faults`, `sim-long` and the netlist smoke test
  were not run on this branch, and the full-length runs have never been run
  on the ASIC mapping.
- The latency bound of 110 bytes is the figure of *Microarchitecture*,
  checked by the dense reads above, not proved. The scenario still reads the
  latency once, so it checks the hold's presence more than the sawtooth's
  floor.
- Other model checks that change their view at a command and rest from the
  issue of its write may have the same window. We only looked at the MST
  check.
