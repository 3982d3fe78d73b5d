# Shell and flow bring-up

This records the first runs of the FPGA flow on the whole design and the
checks of the flow's own scripts. Every command was run from the repository
root with yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046 and Icarus 13.

## Lint

`make -f flow/flow.mk lint` runs `verilator --lint-only -Wall --timing` on
all of rtl/ with the models in sim/ecp5 and passes with no warning. The only
waiver (flow/lint.vlt) is SYNCASYNCNET on the domain resets, which are also
sampled through synchronizers in the domains around them. A second run, and a
run after `touch rtl/shell/ddr_input.v`, did nothing, because the input hash
had not changed.

## Synthesis

`make -f flow/flow.mk synth` followed by `ci-synth`:

```
synth wall 399.88 s, max rss 1692840 kB
DP16KD           144  at least 144    ok   deskew buffers 16 x 8 and client FIFOs 4 x 4
MULT18X18D         4  at least 4      ok   rate NCOs of the four clients
LUT4           46382  at least 30000  ok   logic of the framers, readers, resequencers and demappers
TRELLIS_FF     44173  at least 20000  ok   pipeline and state flops
IDDRX2F           16  exactly  16     ok   one per member lane
ODDRX2F           18  exactly  18     ok   16 output lanes and 2 forwarded clocks
EHXPLLL            2  exactly  2      ok   left and right PLL
CLKDIVF            3  exactly  3      ok   two receive sides and the left transmit side
ECLKSYNCB          4  exactly  4      ok   two receive and two transmit edge clocks
```

Synthesis takes 6 min 40 s on one core, which fits the CI budget, so CI
synthesizes the whole design and checks these counts. Placing and routing
does not fit, so the bitstream is packed only by the `pnr` target. The 6,091
CCU2C cells count two LUTs each, so the logic comes to about 58,600 LUTs
against the 49,700 of the requirements' estimate. The design has four
MULT18X18D against eight in the estimate.

## Checks seen to fail

| Check | Bad input | Result |
|---|---|---|
| flow/utilisation_check.py | yosys statistics edited to 136 DP16KD (one deskew buffer missing) | `utilisation_check: unexpected counts for DP16KD`, exit 1 |
| flow/pin_plan.py | `--override lane_l[0]=P6 --override usb_rd_n=E13 --override member_r[3]=C23 --override status_led[2]=` | six errors, nothing written, exit 1 |
| flow/timing_summary.py | the clocking probe's report, which has none of the design's clocks | eight clocks `MISSING` and seven unknown, exit 1 |

The pin plan run printed:

```
pin_plan: member_r[3]: pin C23 already used by member_r[0]
pin_plan: member_r[3]: pin C24 already used by member_r[0]
pin_plan: lane_l[0]: LVDS output on pin P6, which is not on an A/B pair
pin_plan: usb_rd_n: pin E13 is in bank 1, not bank 0
pin_plan: sdram_clk: pin E13 already used by usb_rd_n
pin_plan: status_led[2]: no pin
pin_plan: 6 errors, nothing written
```

## Pins

`python3 flow/pin_plan.py` places 153 pins: 32 in bank 0, 38 in bank 1, 20
in bank 2, 18 in bank 3, 7 in bank 4, 18 in bank 6 and 20 in bank 7. Bank 0
is full.

## Place and route

`make -f flow/flow.mk pnr` (seed 1) was started on the netlist synthesized at
the time above, before the extra output registers of ddr_output and
right_lane_elastic were added. It packed with every FREQUENCY constraint
found and the edge clocks as in the clocking probe, and the static placer
with its refinement took about 20 minutes (SA refinement 513 s). The
estimates after placement were:

| Clock | Target MHz | Seed 1 | Seed 2 |
|---|---|---|---|
| core_clock | 50 | 44.18 | 43.64 |
| tx_clock | 100 | 64.35 | 63.45 |
| tx_right_clock | 100 | 67.14 | 77.69 |
| lane_clock[0] | 90 | 90.99 | 100.68 |
| lane_clock[1] | 90 | 85.99 | 109.36 |
| sdram_clock | 100 | 478.93 | 554.32 |
| osc_clk | 100 | 279.80 | 497.02 |
| usb_clk | 60 | 112.23 | 116.89 |

The router had 39,411 overused wires left after 2,955 s, and the run had not
finished when this record was written, so there is no routed timing and no
bitstream of the whole design yet. Seed 2 was run by hand on the same
netlist to compare placements and was stopped during routing, where it
still had 190,000 overused wires after 1,650 s. The logic fills 74% of the
device's LUTs, which makes routing slow.

Out of context at their target clocks, the shell's own modules have ample
margin (`make -f flow/flow.mk ooc`): right_lane_elastic 155.1 MHz on tx_clock
and 159.9 MHz on tx_right_clock, register_master 145.0 MHz on the bridge
clock, reverse_overhead 281.1 MHz, usb_bridge 296.3 MHz. The failing
tx_right_clock estimate therefore comes from the distance between the FIFO,
which sits with its writer, and bank 3, and the second output register was
added for that. It has not yet been placed and routed.

## Not run

A testbench of the shell alone was run during development (DDR loopback
through the primitive models in Icarus and Verilator, the bridge and register
master with stopped clocks and domain resets, the reverse overhead word
against the line card's CRC), but it is not part of the project's test
suite. No run was made on hardware.
