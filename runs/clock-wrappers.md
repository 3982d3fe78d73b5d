# Clock gate and divider wrappers, and the clock check

The core clock now passes through `clock_divider`, each demapper gates its
stages D to F, and each client transmitter gates its rate divider and
transmit state, all through the wrappers in `rtl/asic`. CI traces every
clock pin of the synthesized netlist back to a clock input or clock
primitive. The RTL was run at commit 03bcc37 and the check at 5edb68a, whose
RTL is the same. The baseline is dd19518.

```
make -f flow/flow.mk lint
make unit four-state
make sim-all sim-full sim-asic TB_JOBS=2
make coverage TB_JOBS=3
make -f flow/flow.mk ci-synth
make clock-check-broken
make -f flow/flow.mk ooc UNIT=client_transmitter FREQ=100
make -f flow/flow.mk ooc UNIT=gmp_demapper FREQ=50
```

## Simulation

| Run | Mapping | Result |
|---|---|---|
| `sim-all` | FPGA | 25 of 25 pass |
| `sim-full` | FPGA | 1 of 1 passes |
| `sim-asic` | ASIC, latch and AND gates, core clock divided from tx | 25 of 25 pass |
| `four-state` | FPGA | 0 unknown of 174,572 samples |
| four-state bench with `iverilog -DASIC` | ASIC | 0 unknown of 174,476 samples |
| `unit` | FPGA | 12 of 12 pass |
| `coverage` | FPGA | 97.7% of 1,753 lines |

The four-state run on the ASIC mapping was made by hand with the bench and
models of `make four-state` and `-DASIC` added. It has no make target.

To see that the scenarios notice a wrong gate enable, we built the ASIC
mapping in a copy with the demapper's enable cut down to `packing`, so the
last column of a burst stays in stages D to F when the gate shuts. Both
scenarios that we ran failed on client bytes:

```
FAIL  basic_three_members  3 s, model: 36 passed, 2 failed, 0 testbench errors
FAIL  client 0 bytes follow the source: 1708 bytes checked, 29 starts, 29 wrong, ...
FAIL  four_groups  3 s, model: 143 passed, 8 failed, 0 testbench errors
```

## Synthesis and clock check

| Figure | dd19518 | 5edb68a |
|---|---|---|
| LUT4 | 46,386 | 46,445 |
| TRELLIS_FF | 44,809 | 44,793 |
| clock pins checked | 45,218 | 45,202 |
| clock nets | 17 | 17 |
| offending nets | 0 | 0 |
| `client_transmitter` out of context, 100 MHz target | 135.6 MHz | 149.1 MHz |
| `gmp_demapper` out of context, 50 MHz target | 82.0 MHz | 83.1 MHz |

The gates cost 59 LUT4s in the whole design. Out of context neither unit got
slower. The baseline passes the check as well, since the design had no
gated clock before. The first run of the check on it failed on the `$_TBUF_`
cell of the USB data bus, whose type the script did not know yet, and the
type was then added as one without a clock pin.

```
core_clock                           EHXPLLL clocks.pll_left CLKOS3                      37718
tx_clock                             CLKDIVF clocks.transmit_divider CDIVX                4802
clock_check: 45202 clock pins checked on 17 nets, 0 tied to a constant, 0 offending nets
clock_check: PASS
```

The PLL output is now also named `pll_core_clock`, so we packed the netlist
with `nextpnr-ecp5 --pack-only` and the committed LPF to see that the
`FREQUENCY NET "core_clock"` line still finds its net. It does
(`constraining clock net 'core_clock' to 50.00 MHz`), along with the other
13 clock lines.

`make clock-check-broken` takes about 3 s:

```
clock_check: FAIL, net gated_clock clocks 8 pins (first TRELLIS_FF gated_count_TRELLIS_FF_Q pin CLK) and is driven by LUT4 gated_clock_LUT4_Z pin Z
clock_check: FAIL, net half clocks 8 pins (first TRELLIS_FF divided_count_TRELLIS_FF_Q pin CLK) and is driven by TRELLIS_FF half_TRELLIS_FF_Q pin Q
clock_check: FAIL, [Errno 2] No such file or directory: 'build/clock-check/missing.json'
clock-check-broken: PASS, the check failed both planted clocks and the missing netlist
```

## Not checked

No scenario disables or enables a client while its group is up, because
the model has no such step, so the gates are only seen to open and shut
with columns, provisioning and resets. The full design was not placed and
routed again, and `make faults` was not rerun, although the lines of its
four rows are unchanged.
