# The usb_txe_n path, shortened in the bridge

The whole design placed on seed 1 (not routed) took `usb_txe_n` 12.63 ns
from its I/O cell to the `usb_data` output registers against its budget of
8.53 ns, and reached 227 register inputs, the readback FIFO's read side
among them (`runs/input-path-and-constraints.md`). The flag decided
`byte_written`, and from it the word count, the FIFO read and the byte
shifter, in LUTs placed beside the readback FIFO's block RAM.

## Fix

`usb_bridge` now prepares two values for every pin register from
registers alone, one for a refused byte and one for a taken byte, and the
flag is only the select of ten LUT4 cells (eight data bits, `usb_wr_n` and
the data release). They are instances, because synthesis left to itself
shared `byte_written` and put a second LUT behind it. The flag loads the
I/O registers and three flops (`write_n`, `released`, `byte_sent`). Up to
three bytes wait ahead of the pins, and they, the header shifter, the
burst read word and a new prefetch word, which pops the readback FIFO
whenever it is empty, follow the outcome a cycle later from `byte_sent`.
Responses start and end on the same edges as before. Only the first data
byte of a burst read that waits for the FIFO comes up to three cycles
later, and after a cut the words already fetched (at most two) go out
before the zeros.

Placed with the flow's options, the new bridge met the budget by 0.70 ns
only, because nextpnr does not time the flag and the placer pulled the ten
LUTs towards the candidate logic, 3.4 to 3.8 ns of estimated routing from
the pins on both sides. `flow/bridge_region.py` now keeps them within four
rows of the bridge pins (X 49 to 67, Y 0 to 4) before placement.

```
input path usb_txe_n: 3.72 ns from its I/O cell to usb_pad[6].pad$IOL.TXDATA0 against 8.53 ns, met
   routing  1.78  1.78  usb_txe_n$tr_io$IOL.INDD -> bridge.select[6].pick.A
     logic  0.21  1.98  bridge.select[6].pick.A -> bridge.select[6].pick.F
   routing  1.63  3.62  bridge.select[6].pick.F -> usb_pad[6].pad$IOL.TXDATA0
     setup  0.10  3.72  usb_pad[6].pad$IOL.TXDATA0
  20 register inputs reached, clocked by usb_clk
```

All three were synthesized with `make -f flow/flow.mk synth`, placed with
`nextpnr-ecp5 --placer static --seed 1 --no-route --sdf` and checked with
`flow/input_path_check.py`:

| Placed on seed 1 | Path | Register inputs | LUTs in the path | `usb_clk` estimate |
|---|---|---|---|---|
| old bridge (fd35855) | 12.63 ns to `usb_data[0]`, over | 227 | 8 | 66.0 MHz |
| new bridge, no region | 7.83 ns to a data release register, met | 20 | 1 | 87.9 MHz |
| new bridge, region as committed | 3.72 ns to `usb_data[6]`, met | 20 | 1 | 76.8 MHz |

Synthesis gives 133 LUT4 and 60 flops more than before (45,245 and 48,660).

## Tests

The chip model of the testbench raises `usb_txe_n` at random for 1 to 8
edges, starting at about one edge in 20 with the default `+usb_stall=20`,
so every burst read and register response of the scenarios has bytes
refused. A new assertion in `usb_bridge` checks that a refused byte is
offered again unchanged. A copy of the bridge that moves on past a refused
byte failed it at 22.7 us in `registers_readback` and in
`trace_one_side_readback`, and `burst_read_refused_broken` in `make unit`
now requires it to fail in `tb_burst_read`, where the flag is high at one
edge in five. On the same bench the old bridge passes the assertion, and
the byte streams of the two bridges are equal except for the two words of
the cut read.

| Run | Result |
|---|---|
| `make lint` | clean |
| `make unit` | 50 passed, 0 failed |
| burst read and register scenarios | 23 passed, `trace_overrun` a listed miss |
| `make sim-all TB_JOBS=2` | 88 passed, 0 failed, 1 listed miss |
| `trace_loss_of_frame` with `+usb_stall=0` | burst reads at 59.9 MB/s |

## Not run

- No routed run. The figures are nextpnr's placement estimates, which ran
  long on this design before.
- Seeds 2 to 4 were not placed.
- `sim-all` ran on two jobs, not three, beside the placement.

## Routed

A layout of the repair with the old bridge (seed 1, before this change)
routed the path at 9.61 ns through 8 LUTs to 227 register inputs, over its
8.53 ns. The release 1.3 run (`make full` at 2ec9559, with this change)
routed it at 3.33, 3.12, 2.99 and 2.98 ns on seeds 1 to 4, through one
LUT to 20 register inputs (`runs/release-1.3.md`).
