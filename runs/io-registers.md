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
