# Lane guard: CLIENT_CONFIG refusals and lane hand-over in tx

The receiver now refuses a `CLIENT_CONFIG` write that would move an enabled
client's lanes, give a lane to two clients or run past lane 15, and counts it
in `CLIENT_REFUSALS` (*Receiver interface*, section Client output lanes). The
check sits in the take cycle of `core_registers`, so the write timing is
unchanged. In tx, `lane_scheduler` now keeps a lane with its owner while the
owner's range covers it, instead of giving it to the lowest-numbered client
that covers it. The ordering argument for the hand-over is in
*Microarchitecture*, section Lane hand-over. All figures below are from
commit 0a1aacf against 1eb4fc5.

## Size and timing

```
make -f flow/flow.mk ooc UNIT=core_registers FREQ=67
make -f flow/flow.mk ooc UNIT=lane_scheduler FREQ=133
make -f flow/flow.mk unit-luts
```

| Unit | Commit | Fmax (routed, out of context) | LUT4 (nextpnr) | FF | LUTs in the hierarchy |
|---|---|---|---|---|---|
| `core_registers` with the bank | 1eb4fc5 | 104.6 MHz | 2,465 | 1,111 | 982 |
| `core_registers` with the bank | 0a1aacf | 101.1 MHz | 2,933 | 1,290 | 1,453 |
| `lane_scheduler` | 1eb4fc5 | 207.1 MHz | 2,250 | 1,784 | 2,261 |
| `lane_scheduler` | 0a1aacf | 167.3 MHz | 2,321 | 1,784 | 2,328 |

The hierarchy column is `flow/unit_luts.py` (a CCU2C counted as two) for the
module alone. The whole design went from 57,214 to 57,780 LUTs, and the row
"Host bridge, registers and counters" from 4,306 to 4,777 against its
estimate of 3,000. Of the 471 LUTs added to `core_registers`, 84 are carry
chains, mostly the four 16-bit refusal counts, and the rest are the range
decode, the mask compare, the 4-to-1 selection of the written client's
fields for code 1 and the 18-bit refusal word of the read path.

The worst path of `core_registers` is the same before and after, from the
take into the counter bank's pending counts (9.56 ns before, 9.89 ns
after). The new worst path of `lane_scheduler` is the owner stage, from the
registered owner through the keep test, the owner choice and the lane index
subtraction, six LUT levels:

```
Info: Max frequency for clock 'tx_clock': 167.27 MHz (PASS at 133.00 MHz)
Info:   clk-to-q  0.46  0.46 Source owned_next_LUT4_Z_8_D_TRELLIS_FF_Q_2.Q
Info:    routing  0.82  3.79 Net owner_next[24] (67,54) -> (67,53)
Info:                          Sink symbol_next_LUT4_Z_44_C_TRELLIS_FF_Q.DI
Info: 1.71 ns logic, 4.27 ns routing
```

Every flop on that path is inside the scheduler, so the long routes between
tx units do not reach it.

## The testbench's lane check, seen to fail

Two broken copies of the tree were built with `make build/tb/fc64/Varmidale_tb`
and run by hand:

- `core_registers` with `shares_lane` tied to 0, on a scenario (not kept)
  that disables client 1 and then writes `0x80000301` to 0x1210, which
  overlaps client 0's lanes 0 and 1:

  ```
  tb: error at 340.540 us: clients 0 and 1 both hold lanes 0x0002 in tx
  tb: error at 371.080 us: lane 1 of client 1 sends 0x181 in a marker slot
  ```

  The second line shows the new owner rule at work: lane 1 stays with client
  0, whose marker (0x181) it carries.
- `lane_scheduler` with `covered` taken from the landed enable instead of the
  kept range, so that a disabled client's lanes have no owner, on
  `client_disable_enable`:

  ```
  tb: error at 371.080 us: lane 4 of client 1 sends 0x100 in a marker slot
  ```

The second copy also counted the cycles between consecutive takes of
`core_registers`. In `client_disable_enable`, `registers_meet` and
`registers_readback` the closest two takes were 29 core cycles (580 ns)
apart, against the 560 ns that *Microarchitecture* derives as the least.

## Scenarios and checks

| Command | Result |
|---|---|
| `make lint` | clean, FPGA and ASIC mappings |
| `make unit` | 43 passed, 0 failed (two new planted copies of `core_registers` caught) |
| `TB_JOBS=3 make sim-all` | 80 passed, 0 failed, 1 listed miss (`trace_overrun`) |
| `TB_JOBS=3 make sim-full` | 2 passed, 0 failed |
| `make docs-check` | 10 documents, 0 with warnings |
| `TB_JOBS=3 make coverage` | 80 passed, 0 failed, 1 listed miss, line coverage 99.0% (`core_registers` 139 of 142 lines, the refusal lines uncovered) |
| `make ci-synth` | clock check passes, packs into 58,660 TRELLIS_COMB and 48,944 TRELLIS_FF (58,177 and 48,914 in the release 1.1 run) |

`registers_errors` used 0x1203 as the first unmapped client register, which
is now `CLIENT_REFUSALS`, so it reads 0x1204 instead.

## Not checked

No scenario writes a refused `CLIENT_CONFIG` or moves lanes yet, so the
refusals were exercised only by the unit benches, and the hand-over ordering
only by its derivation. The change was not placed and routed in the full
design, and hold timing is not covered out of context. A host that moves
lanes while tx is held in reset can leave a stale range beside the new one
for up to about 300 ns after the reset, which the owner rule rides out but
the lane check reports. No scenario does this.
