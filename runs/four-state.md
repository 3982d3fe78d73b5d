# Four-state run of the top level after power-on

The release asks for a short four-state run in Icarus that shows no unknown
control output after reset. We run `armidale_top` with the short frame
(`FRAME_COLUMNS` 64) and the primitive models of `sim/ecp5`, hold `reset_n`
low for 500 ns, and let it run to 40 µs. From the first edge after a
domain's own reset ends, every output port of that domain is sampled 100 ps
after every rising and falling edge of its clock and must be 0 or 1. The
two inout buses may float when released, so for them only X fails.

```
make four-state          # bench in tb/four_state, build in build/four_state
make four-state-broken   # the same bench on a copy with a planted fault
```

Both targets come from `tb/four_state/four_state.mk`. A missing `iverilog` or
`vvp`, a compile error, a time-out, an ERROR line from an RTL assertion or a
log without exactly one PASS line fails the run.

## Stimulus

| Input | Drive |
|---|---|
| `osc_clk` | 100 MHz |
| `reset_n` | low until 500 ns |
| `member_l_clk`, `member_l` | 180 MHz, frames of 256 bytes with FAS and a counting MFAS, no fill, member `m` starting 17m bytes into its frame |
| `member_r_clk`, `member_r` | 180 MHz + 60 ppm, idle zeros |
| `usb_clk` | 60 MHz |
| `usb_rxf_n`, `usb_txe_n` | high (the bridge chip has nothing to send and no room) |
| `usb_data`, `sdram_dq` | not driven by the bench |

## Ports and domains

| Domain | Clock sampled | Ports | Reset ended (µs) | Samples |
|---|---|---|---|---|
| bridge | `usb_clk` | `usb_rd_n`, `usb_wr_n`, `usb_oe_n`, `usb_siwu_n`, `status_led`, `usb_data` (X only) | 0.97 | 4,683 |
| sdram | `sdram_clock` | `sdram_clk`, `sdram_cke`, `sdram_cs_n`, `sdram_ras_n`, `sdram_cas_n`, `sdram_we_n`, `sdram_dqm`, `sdram_ba`, `sdram_a`, `sdram_dq` (X only) | 1.18 | 7,764 |
| core | `core_clock` | `overhead_l`, `overhead_r` | 1.35 | 3,865 |
| tx | `tx_clock` and `tx_edge_clock` | `lane_l`, `lane_l_clk` | 1.81 | 15,276 |
| tx_r | `tx_right_clock` and `tx_right_edge_clock` | `lane_r`, `lane_r_clk` | 1.81 | 15,276 |

The lanes are double data rate, which is why their edge clock is sampled as
well. Both lane domains left reset at 12.93 µs, after the lane monitor's
10 µs wait and hold. The bench fails if any domain, the lane domains
included, is still in reset at the end of the run.

## Result

Run at commit 35bf31d, with no change in `rtl/` or `sim/`, using Icarus 13.0
in about 20 s of wall time. The same bench also passes under the Icarus 12.0
found at `/usr/bin/iverilog`.

```
Icarus Verilog version 13.0 (stable) (v13_0)
tb_four_state: reset released (us): bridge 0.97, core 1.35, sdram 1.18, tx 1.81, tx_r 1.81, lane_l 12.93, lane_r 12.93
tb_four_state: samples per domain: bridge 4683, sdram 7764, core 3865, tx 15276, tx_r 15276
tb_four_state: left lanes locked 11111111, members in frame 0000000011111111, lane resets 00
PASS four-state: 0 unknown of 174572 samples in 40.0 us
```

Icarus compiles the RTL and the models with `-g2012` without a warning. No
unknown was seen, so there was no X to trace back. All eight left members
were found by their aligners and framed, and the idle right members were
not, as expected.

## Planted fault

`make four-state-broken` copies `rtl/` into `build/four_state/broken` and
removes `usb_wr_n <= 1'b1` from the reset branch of `usb_bridge`, so the
write strobe comes from a register that is never initialized while the
chip has no room. The target passes only if the bench fails on that strobe.

| Design | Unknown samples | Exit | Verdict |
|---|---|---|---|
| `rtl/` as committed | 0 of 174,572 | 0 | PASS |
| `usb_wr_n` without reset value | 4,683 of 174,572 | 1 | FAIL, first at 975.1 ns |

```
tb_four_state: 975.100 ns: usb_wr_n is x
FAIL four-state: 4683 unknown of 174572 samples in 40.0 us
four-state-broken: PASS, the bench caught the planted fault
```

Every bridge sample after the reset counts once, so the 4,683 unknowns
match the bridge's 4,683 samples.

## What it does not cover

Only the power-on reset is run. A reset of one domain, a lost clock and
host accesses are left out, and no group or client is provisioned, so the
output lanes carry only idle and squelched columns. The SDRAM outputs are
constants while trace capture is not built. Only the ports are checked, not
the state behind them. Icarus takes the else branch on an X in an `if`
condition and matches no item on an X in a `case`, so an unknown that only
steers a branch can be hidden. The
primitive models start their clocks, dividers and output registers at 0,
so an unknown that the real cells would hold before their first clock is
not modelled. The run uses the short frame only.
