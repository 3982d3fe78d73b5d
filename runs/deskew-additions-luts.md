# LUTs of the parity counter and peak delay register

The later change of the requirements adds a parity error counter and a peak
differential delay register to each deskew buffer controller, within a tenth
of their LUTs. We measured what the two cost by synthesizing the units that
hold them with and without them. The RTL is that of commit 6d2ab4c, whose
`deskew_buffer`, `core_registers` and `counter_bank` are unchanged since
5b22c1f.

## Where the additions sit

| Addition | Unit | Logic |
|---|---|---|
| Peak delay register | `deskew_buffer` | `lead_distance` (18-bit subtraction from the group's leading position), `lead_distance_valid`, and `peak_delay` with its 17-bit compare and clear |
| Peak delay readout | `core_registers` | member register 7 (`member_peak`, one of 16 members' 17 bits) and the `peak_clear` decode |
| Parity error counter | `counter_bank`, inside `core_registers` | a 9-bit pending count per member in family 4, its share of the family's take multiplexer, and one SRAM word each |

The parity check itself (the parity bit written with each byte and
`read_parity_error`) is part of the controller before the change, because
the overhead decoder uses it to reject errored VCOH and JC bytes.

## Method

Each unit was synthesized alone with the options of the flow
(`synth_ecp5 -nowidelut`), at full frame size (`FRAME_COLUMNS` 256,
`EXTENDED_BITS` 18), once as committed and once from a scratch copy without
the addition. The scratch copies were written into the build folder and
never committed:

- `deskew_buffer_without_peak`: `deskew_buffer` without the ports
  `group_lead_position`, `peak_enable`, `peak_clear` and `peak_delay` and
  without the block under "Peak distance behind the leading member".
- `core_registers_without_parity`: `.parity_error (16'd0)` on the counter
  bank.
- `core_registers_without`: as above, and also `member_peak` loaded with 0
  and `peak_clear` never set.

```
yosys -p "read_verilog -defer rtl/core/deskew_buffer.v build/luts/deskew_buffer_without_peak.v \
          rtl/common/reset_branch.v rtl/asic/sram_2kx9.v" \
      -p "synth_ecp5 -nowidelut -top <top> -json build/luts/<top>.json" -p "stat"
yosys -p "read_verilog -defer rtl/core/core_registers.v build/luts/<copy>.v rtl/core/counter_bank.v \
          rtl/common/reset_branch.v rtl/common/register_crossing.v rtl/asic/sram_512x36.v" \
      -p "synth_ecp5 -nowidelut -top <top> -json build/luts/<top>.json" -p "stat"
```

LUTs are counted as LUT4 plus two for each CCU2C, as in *Budgets*.

## Results

| Top | LUT4 | CCU2C | LUTs | FF |
|---|---|---|---|---|
| `deskew_buffer` | 190 | 26 | 242 | 213 |
| `deskew_buffer_without_peak` | 161 | 9 | 179 | 177 |
| `core_registers` | 2,379 | 154 | 2,687 | 1,121 |
| `core_registers_without_parity` | 2,061 | 74 | 2,209 | 952 |
| `core_registers_without` | 1,806 | 74 | 1,954 | 917 |

| Addition | LUTs in all | LUTs per controller |
|---|---|---|
| Peak delay register in the controller | 63 each | 63.0 |
| Parity error counter | 478 | 29.9 |
| Peak delay readout and clear | 255 | 15.9 |
| Total | 1,741 | 108.8 |

Against the specification's limit of 60 LUTs per controller (a tenth of the
requirements' 600) the additions are 48.8 LUTs over, and the peak register
inside the controller is over on its own. Against a tenth of the controller
as measured (179 LUTs without the additions, 242 with them) the limit would
be 17.9 or 24.2 LUTs. The target is not met.

## Not run

The figures come from synthesis alone. The flattened whole design may share
or duplicate some of this logic, and no placed count was taken. No cheaper
form was built or measured.
