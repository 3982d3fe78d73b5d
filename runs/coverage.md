# Line coverage of the top-level testbench

The release asks that the testbench cover 90% of the RTL's lines. We built
the Verilator testbench with `--coverage-line`, ran every short-frame
scenario with it, merged the results and counted the lines of `rtl/` with
`tb/line_coverage.py`.

```
make coverage TB_BUILD=build/xstate/tb TB_JOBS=4
```

The run was made at commit 35bf31d, with no uncommitted change in `rtl/` or
`tb/` (`git status --short` listed only `flow/placement_picture.py`). It
took 2 min 14 s of wall time, the build included, with Verilator 5.046.
All 25 short-frame scenarios passed. `full_rate_16member` is a full-frame
scenario and is not part of this run.

## Result

The total is 1,701 of 1,742 lines, 97.6%, against a minimum of 90%.

```
25 passed, 0 failed
line coverage of rtl/: 1701/1742 lines, 97.6% (minimum 90%)
```

| File | Lines hit | Coverage | Lines missed |
|---|---|---|---|
| `rtl/asic/sram_2kx9.v` | 6/6 | 100.0% | |
| `rtl/asic/sram_512x36.v` | 6/6 | 100.0% | |
| `rtl/common/async_fifo.v` | 66/66 | 100.0% | |
| `rtl/common/bundle_crossing.v` | 20/20 | 100.0% | |
| `rtl/common/clock_activity.v` | 26/26 | 100.0% | |
| `rtl/common/domain_reset.v` | 15/15 | 100.0% | |
| `rtl/common/register_crossing.v` | 40/40 | 100.0% | |
| `rtl/common/sync_bit.v` | 7/7 | 100.0% | |
| `rtl/common/sync_pulse.v` | 13/13 | 100.0% | |
| `rtl/core/core_registers.v` | 95/103 | 92.2% | 94-95, 126-127, 183, 185, 227-228 |
| `rtl/core/crc8.v` | 4/4 | 100.0% | |
| `rtl/core/deskew_buffer.v` | 35/39 | 89.7% | 107-108, 125-126 |
| `rtl/core/gmp_demapper.v` | 249/253 | 98.4% | 338-339, 566-567 |
| `rtl/core/group_reader.v` | 221/221 | 100.0% | |
| `rtl/core/group_resequencer.v` | 278/278 | 100.0% | |
| `rtl/core/lane_monitor.v` | 36/38 | 94.7% | 76-77 |
| `rtl/core/member_framer.v` | 87/87 | 100.0% | |
| `rtl/core/rate_window.v` | 32/32 | 100.0% | |
| `rtl/core/reverse_overhead.v` | 24/24 | 100.0% | |
| `rtl/core/vcat_core.v` | 10/10 | 100.0% | |
| `rtl/lane/lane_receiver.v` | 33/33 | 100.0% | |
| `rtl/lane/lane_registers.v` | 10/12 | 83.3% | 37-38 |
| `rtl/shell/armidale_top.v` | 1/1 | 100.0% | |
| `rtl/shell/clock_plan.v` | 14/14 | 100.0% | |
| `rtl/shell/ddr_output.v` | 2/2 | 100.0% | |
| `rtl/shell/register_master.v` | 66/75 | 88.0% | 190-191, 193-194, 218-219, 228-229, 235 |
| `rtl/shell/right_lane_elastic.v` | 12/12 | 100.0% | |
| `rtl/shell/usb_bridge.v` | 51/52 | 98.1% | 102 |
| `rtl/tx/client_transmitter.v` | 134/142 | 94.4% | 166, 222, 275-276, 308-311 |
| `rtl/tx/lane_scheduler.v` | 88/88 | 100.0% | |
| `rtl/tx/lane_transmitter.v` | 8/8 | 100.0% | |
| `rtl/tx/tx_registers.v` | 12/15 | 80.0% | 37, 39-40 |
| **Total** | **1,701/1,742** | **97.6%** | |

Most missed lines are branches that no scenario provokes. They are the
parity error counter and the peak clear in the deskew buffer, the group and
client overflow counters, a lane clock that stops or stutters during the
lane monitor's 10 µs wait, both clamps of the rate increment in the client
transmitter, and, in the register master, an unknown opcode, a miss on a
bridge register and a target domain that stops or enters reset while an
access is in flight. Five are `default` arms of case statements, which no
state reached in these runs. The rest are register accesses that no scenario
makes: the PSI and peak clear registers and an unused address in
`core_registers`, the realign count in `lane_registers`, and three of the
four client registers in `tx_registers`.

## Files that are not counted

Verilator counts the statements of procedural blocks and leaves out
continuous assignments and instances. Four files contain neither an
`always` nor an `initial` block, so they have no line points and are left
out of the total:

| File | Contents |
|---|---|
| `rtl/core/client_fifo.v` | wrapper around `async_fifo` on `sram_512x36` |
| `rtl/shell/ddr_input.v` | IDDRX2F instances |
| `rtl/shell/reset_plan.v` | `domain_reset` instances |
| `rtl/tx/tx_core.v` | instances and wiring |

For the same reason the continuous assignments of every other file are not
in the count, so `armidale_top.v` shows a single line. The primitive models
in `sim/ecp5` are outside `rtl/` and are not counted. The lines of the
simulation-only checks under `ifndef SYNTHESIS` are counted, because
Verilator does not define `SYNTHESIS`.
