# I/O registers of the timed ports

`flow/io_register_check.py` was first run on the routed netlist of run I
(commit `cddfaea`, seed 1, `runs/full-size-pnr.md`), with the I/O registers
table of *Budgets*:

```
python3 flow/io_register_check.py --table doc/budgets.rst \
    --lpf constraints/armidale.lpf --routed build/pnr/seed1/routed.json
FAIL, overhead_l: no I/O logic cell at X0/Y14/PIOA, so its OREG is in the fabric
FAIL, overhead_r: no I/O logic cell at X126/Y14/PIOA, so its OREG is in the fabric
FAIL, usb_data[0]: no I/O logic cell at X65/Y0/PIOB, so its IREG, OREG, TSREG is in the fabric
...
FAIL, usb_oe_n: no I/O logic cell at X49/Y0/PIOB, so its OREG is in the fabric
115 port bits: 90 with their registers in the I/O cell, 12 without one by the table, 13 fault(s)
io-register-check: FAIL
```

The member inputs, the output lanes and every SDRAM pin passed. The two
reverse overhead pins were driven by one fabric flop in `reverse_overhead`,
7.53 ns of routing away from the left pin. The bridge's strobes were fabric
flops, its data output a multiplexer after fabric flops, and its data input
went straight into the request shift register.

## Fix

| Port | Before | After |
|---|---|---|
| `overhead_l`, `overhead_r` | one fabric flop for both | an OFS1P3DX each in `armidale_top`, on `core_clock`, no reset |
| `usb_rd_n`, `usb_wr_n`, `usb_oe_n` | fabric flops | OFS1P3BX each, loaded with the next value of the fabric flop they copy |
| `usb_data` out, enable | multiplexer and one enable flop in the fabric | OFS1P3DX and OFS1P3BX per pin, with BB pads in `armidale_top` |
| `usb_data` in | raw pin into the request shift register | IFS1P3DX per pin, the shift and `request_valid` one bridge cycle later |
| `usb_rxf_n`, `usb_txe_n` | raw into the fabric | unchanged, by the budget |

`usb_bridge` now computes the next value of every register in one
combinational block, so that the I/O cells can load the same values as the
fabric copies. Everything seen at the pins is unchanged except the request,
which reaches the register master one bridge cycle later.

## Tests

`make lint`, `make unit`, `make four-state` and `make four-state-broken`
passed at `f88203e`, and `make ci-synth` passed with 115 I/O, 46,216
flip-flops and 59,936 logic cells after packing (run I: 46,214 and 59,848).
In the netlist that `nextpnr-ecp5 --pack-only --write` gives at that commit,
every pin of the table above is driven by or feeds an IOLOGIC or SIOLOGIC
cell, and only `usb_rxf_n`, `usb_txe_n` and the tied `usb_siwu_n` touch the
fabric. That was a one-off look at the connections, because the check itself
needs placed cells and fails on the packed netlist (`I/O cell ... is not
placed`).

`sim-all` at first failed `reset_held_core`, on two reverse overhead count
steps, with the overhead registers cleared by `core_reset` and without reset
alike. The model took the last word before the
reset, whose last bit now leaves a core cycle after the reset begins, as the
first word after it. Its count check now takes a word that ends before the
release as an old one, and `reset_held_core` passes. `make sim-all` then
gave 55 passed, 0 failed and 2 listed misses.

`trace_overrun_stalled` fails with the data input registers and passes with
the old bridge and the new overhead registers, so the bridge's extra cycle is
what moves it. Channel 1 differs from member 9 at byte 4164, where the
stall's gap falls. The scenario is listed in `tests/cases/known_misses.txt`
until the cause is found. No place and route of the changed design was run,
so `make io-register-check` has not yet passed on the whole design.

## Input delays

The budgets left two inputs open. The member inputs closed only for an edge
clock insertion of at most 0.87 ns, and the hold of the USB data IREGs did
not close for any real primary clock insertion, because the bridge may
change its data 1.0 ns after its clock edge while our clock reaches the
IREG later. Both are what the ECP5's input delay is for. Every member pin
now goes through a DELAYG in ECLK_CENTERED mode into its IDDRX2F
(`ddr_input`), and every USB data pin through a DELAYG in SCLK_ZEROHOLD mode
into its IFS1P3DX (`usb_bridge`). The flags `usb_rxf_n` and `usb_txe_n`
keep no delay, and their hold in the fabric stays open.

A small probe (one LVDS input on an edge clock and one LVCMOS33 pin with
input, output and tristate registers, each behind a DELAYG) went through
yosys 0.69 and nextpnr-ecp5 0.11.1 placement and routing with no error.
nextpnr merges each DELAYG into the I/O logic cell of its own pin and keeps
only a tap count, which it looks up from the mode:

```
Info: IOLOGIC component g[0].lane_delay connected to PIO Bel X0/Y11/PIOC
Info: IOLOGIC component g[0].usb_delay connected to PIO Bel X65/Y0/PIOB
lane[0]$tr_io$IOL  IOLOGIC  X0/Y11/IOLOGICC   MODE IDDRXN     DELAY.DEL_VALUE 11
g[0].pad$IOL       SIOLOGIC X65/Y0/SIOLOGICB  MODE IREG_OREG  DELAY.DEL_VALUE 59
```

The same probe without the DELAYG cells has `DELAY.DEL_VALUE` 0. A DELAYG
on a pin that feeds only the fabric is packed too (into the SIOLOGIC, the
delayed data leaving through INDD), but nextpnr refuses it on a pin that
the LPF does not place. The tap delay is in neither the Trellis database
nor nextpnr's timing, so no run here gives the delay in nanoseconds.

In the whole design, `make ci-synth` passed at commit `fb88e6e` with 24
DELAYG cells in the synthesis report and 115 I/O, 46,879 TRELLIS_FF and
61,193 TRELLIS_COMB after packing. The pack log places each one at its
pin:

```
Info: IOLOGIC component left_input.lane_cell[0].input_delay connected to PIO Bel X0/Y11/PIOC
Info: IOLOGIC component right_input.lane_cell[7].input_delay connected to PIO Bel X126/Y44/PIOC
Info: IOLOGIC component bridge.data_pin[0].in_delay connected to PIO Bel X65/Y0/PIOB
```

`nextpnr-ecp5 --pack-only --write` of the same netlist, read with a
one-off script, leaves no DELAYG cell, and every input pad with an I/O
logic cell feeds only that cell's PADDI:

| Port | Bits | I/O cell mode | DELAY.DEL_VALUE |
|---|---|---|---|
| `member_l`, `member_r` | 16 | IDDRXN | 11 (ECLK_CENTERED) |
| `usb_data` | 8 | IREG_OREG | 59 (SCLK_ZEROHOLD) |
| `sdram_dq` | 32 | IREG_OREG | 0 |

## Check of the delays

The I/O registers table of *Budgets* has an Input delay column, and
`flow/io_register_check.py` compares the tap count of each cell with the
one nextpnr writes for the mode in the row (11, 59, or 0 for none). The
probe of `io-register-check-broken` now carries both kinds of delay, and a
build with `PLANT_MISSING_DELAY` leaves them out:

| Run of `make io-register-check-broken` at `1e1bafa` | Port bits | In the I/O cell | Faults | Result |
|---|---|---|---|---|
| probe | 6 | 3 (2 behind their delay) | 0 | pass |
| probe with `PLANT_FABRIC_REGISTER` | 6 | 2 | 1 | fail, as required |
| probe with `PLANT_MISSING_DELAY` | 6 | 1 | 2 | fail, as required |
| table without `data_in` | 6 | | 1 | fail, as required |
| missing netlist | | | | fail, as required |

```
FAIL, data_in: data_in$tr_io$IOL has an input delay of 0 taps, not the 59 of a DELAYG in SCLK_ZEROHOLD mode
FAIL, lane_in: lane_in$tr_io$IOL has an input delay of 0 taps, not the 11 of a DELAYG in ECLK_CENTERED mode
```

By hand, the clean probe against a copy of its table with `data_in`'s
delay set to none failed (`has an input delay of 59 taps, where the table
has none`), and copies with an unknown mode or a mode on a clock row failed
on reading the table.

`make lint` (no warning), `make four-state` (0 unknown of 174,572
samples), `make four-state-broken`, `make unit` (26 passed) and `make
sim-all TB_JOBS=3` (59 passed, 0 failed, the 2 listed misses) passed with
the delays in place. The DELAYG model in `sim/ecp5` passes its input
straight through, so the testbenches see the same timing as before.

Not run: a full place and route of the design with the delays, so
`make io-register-check` has still not passed on the whole design, and
nothing confirms the tap delays against the clock insertions. That stays
an assumption of the budgets until the data sheet's figures for these
modes are taken in.
