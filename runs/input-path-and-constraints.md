# The usb_txe_n path and the constraint check

## usb_txe_n into the fabric

*Budgets* closed the `usb_txe_n` setup on 7.68 ns through the fabric, the
flag path of run I, taken before the flag got its input delay. Neither the
timing summary nor the I/O register check read a path from an input, so
`make full` passed whatever that path took.

nextpnr 0.11.1 does not time the path at all since the DELAYG went in. The
probe of `io-register-check-broken`, routed with `--report` and
`--detailed-timing-report`, has no path from its flag `flag_in`, which goes
through a DELAYG into a fabric flop, while the same probe with
`PLANT_MISSING_DELAY` does:

```
probe:                      Info: Max delay posedge $glbnet$lane_clock -> <async>: 1.59 ns
PLANT_MISSING_DELAY:        Info: Max delay <async> -> posedge $glbnet$clock$TRELLIS_IO_IN: 1.26 ns
```

The ECP5 architecture of nextpnr takes every output of an I/O logic cell as
a register output clocked by the cell's CLK, and its timing analysis starts
a path at a register output only when that clock is connected. The flag's
cell has no register and no clock, so no path starts there, and the
detailed net timings have no net of the flag either. An `<async> ->
posedge usb_clk` line in a log of the design would come from another input.

`flow/input_path_check.py` now follows the flag through the SDF that
nextpnr writes for the routed design (`--sdf`). From the flag's I/O cell it
adds routing (interconnect) and cell (IOPATH) delays to every register
input it reaches, and that register's setup, as the timing report does,
taking the largest of each delay's minimum, typical and maximum, and it
fails a register on any clock but `usb_clk`. The budget, 8.53 ns, is read
from *Budgets*, USB FIFO bridge. The pnr rule writes the SDF of each seed,
runs the check after the timing summary and puts both in the seed's
summary, and a seed whose check fails is not met.

`make input-path-cases` places and routes a probe of a bridge flag behind
its delay into next-state logic, two OREGs and fabric flops
(`tests/cases/input_path/txe_probe.v`, seed 1), and commits the SDFs that
`input-path-check` reads in CI:

| Build | Check | nextpnr |
|---|---|---|
| probe, flag behind its DELAYG | 4.61 ns to `usb_data[1]`, 19 register inputs on `usb_clk`, pass | no path |
| `PLANT_LONG_PATH`, ten LUT4 cells in front | 10.18 ns, fail | no path |
| `PLANT_UNDELAYED`, no DELAYG | 4.48 ns | `Max delay <async> -> posedge usb_clk: 4.48 ns` |

The undelayed build is the one case that nextpnr times itself, and the two
figures agree to the digit, which the target checks every time it runs. A
copy of the probe's SDF with the flag's register clock renamed to
`core_clock` failed on that register (by hand). CI's target also fails the
probe without its flag, the SDF without its INTERCONNECT lines, from which
no net could be followed, and a missing file.

### The whole design, placed but not routed

A full route takes more than an hour and belongs to the release run, so the
design of main (f74ef52) was synthesized and placed on seed 1 with the
flow's options and `--no-route --sdf`. The SDF then holds nextpnr's
estimates for every unrouted net, not routed delays. It is 114 MB, and the
check reads it in 16 s with 334 MB:

```
input path usb_txe_n: 12.63 ns from its I/O cell to usb_pad[1].pad$IOL.TXDATA0 against 8.53 ns, OVER
   routing  0.99  0.99  usb_txe_n$tr_io$IOL.INDD -> bridge.txe_delayed_LUT4_D_1.D
   ...
   routing  3.27  4.68  trace.readback.fifo.write_closed_..._LUT4_Z.F -> trace.readback.fifo.write_closed_..._LUT4_C.C
   routing  3.20  8.08  trace.readback.fifo.write_closed_..._LUT4_C.F -> bridge.bytes_next_LUT4_Z_1.D
   ...
  227 register inputs reached, clocked by usb_clk
```

| Registers reached | Inputs | Longest estimate |
|---|---|---|
| `usb_data` output and enable registers | 16 | 11.21 to 12.63 ns |
| `usb_wr_n` output register | 1 | 11.43 ns |
| other bridge registers (state, counts, word, drive) | 91 | up to 10.05 ns |
| readback FIFO read side (`trace.readback.fifo`) | 55 | 10.00 ns |
| bridge request message | 64 | 4.04 ns |

The flag reaches the readback FIFO's read pointer through `stream_read`,
and its path to the data registers runs through LUTs placed beside that
FIFO. The same placement estimates `usb_clk` at 66.0 MHz, where the routed
seed 1 of release 1.2 reached 81.2, so the estimates run long. Even so,
the routed path is unlikely to come within 8.53 ns without a change to the
bridge or its placement, and `make full` will fail the seeds where it does
not.

## Constraints against the requirements

`flow/plant_faults.py` drew constraint faults only in the generated LPF,
which `make pin-check` catches as a difference from the generator's output.
The same fault in `flow/pin_plan.py`, with the LPF written again as `make
pins` does, passed `pin-check`. In a copy of the tree with `usb_clk` at
48 MHz in the generator, and in one with `lane_l` in LVCMOS25:

| Check | `usb_clk` 48 MHz | `lane_l` LVCMOS25 |
|---|---|---|
| `pin-check` | pass | pass |
| `constraint-check` | fail, `usb_clk: constrained at 48 MHz, the requirements give 60 MHz` | fail, `lane_l[0]: LVCMOS25, not LVDS` and the other eight bits |

`flow/constraint_check.py` holds the requirements' clock targets once, and
the timing summary now takes its targets from it. It reads the committed
LPF and the one that the generator writes, and checks every clock target,
LVDS on the member, overhead and client pins and their clocks in the left
and right banks at 2.5 V, and LVCMOS33 for every SDRAM and bridge pin in
the top and bottom banks at 3.3 V, with the bank of each site taken from
the Trellis database. Both LPFs pass: 14 clocks, 115 port bits in 7 banks,
no fault. `constraint-check-broken` fails a copy with five planted faults
and must name each, and a missing file.

The fault script now draws constraint lines in the generator as well (its
port standards, bank supplies and clock targets), with operators for an
LVDS standard and a 2.5 V supply in both forms, and runs `make pins` before
`pin-check` and `constraint-check` for a fault there. Rows 1 to 12 stay.
`plant_faults.py draw --count 2 --seed 13 --under flow/pin_plan.py` added
rows 13 and 14 (`lane_r` and `lane_r_clk` in LVCMOS25). `plant_faults.py
run --only 1 5 13 14` caught all four, rows 13 and 14 by the constraint
check alone.

## Not run

- No routed run of the whole design has the SDF yet, so no routed figure
  of the path exists. *Budgets* leaves it to the next release run.
- A path from the flag straight to an output pin would fail the check as
  an input with no setup check. No probe has one, so that message was not
  seen.

## Routed since

The routed figures came with the release 1.3 run (`make full` at 2ec9559):
2.98 to 3.33 ns over the four seeds, after the bridge change of
`runs/usb-txe-path.md`, and 9.61 ns on a seed 1 layout with the old bridge
(`runs/release-1.3.md`).
