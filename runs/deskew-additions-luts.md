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

## Alone against the hierarchical count

The figures above were measured on units synthesized alone and flattened,
while the deskew row of `make unit-luts` (synthesis with `-noflatten`) gives
165 LUTs per controller. We reran both at commit 7deaa6e and found that the
gap is the SRAM wrapper, not the controller. Both runs build `deskew_buffer`
with `FRAME_COLUMNS` 256 and `EXTENDED_BITS` 18, and no port of the instance
in `vcat_core` is tied to a constant. `flow/unit_luts.py` counts a LUT4 as
one LUT and a CCU2C as two, as above, and it counts `sram_2kx9`,
`clock_gate` and `reset_branch` to the deskew row, so no cell is lost
between the two counts.

`sram_2kx9` returns the old word when a read meets a write of the same
address, and the eight blocks have separate `write_clock` and `read_clock`
ports. Flattened, both ports are on `core_clock`, and because the DP16KD
gives no defined result for a read on one port of a word being written on
the other, `memory_libmap` builds the old-word behaviour in fabric. It
delays the write by a cycle and forwards the delayed write to a read of the
same address. From `debug memory_libmap` on the flattened controller:

```
mapping memory deskew_buffer.block[0].ram.storage via $__DP16KD_
  - emulation score: 7
  - emulate read-first behavior
    - emulate transparency with write port 0
```

With `-noflatten` each `sram_2kx9` is mapped as a module of its own, its two
clocks are different nets as far as yosys can tell, and the memory goes into
a DP16KD with emulation score 1 and no extra cells. Keeping `sram_2kx9` as
a module in the standalone run, or setting `no_rw_check` on its `storage`,
gives exactly the cells of the hierarchical count.

| Run at 7deaa6e (6d2ab4c where noted) | LUT4 | CCU2C | LUTs | FF |
|---|---|---|---|---|
| Alone, the command above, at 6d2ab4c | 190 | 26 | 242 | 213 |
| Alone, the command above with `rtl/asic/clock_gate.v` | 197 | 26 | 249 | 213 |
| Alone, `hierarchy -top deskew_buffer -chparam FRAME_COLUMNS 256` first | 194 | 26 | 246 | 213 |
| Alone, `setattr -mod -set keep_hierarchy 1 sram_2kx9` | 114 | 26 | 166 | 105 |
| Alone, `setattr -set no_rw_check 1 sram_2kx9/m:storage` | 113 | 26 | 165 | 105 |
| `make unit-luts`, per instance (1,808 LUT4, 416 CCU2C, 1,680 FF for 16) | 113 | 26 | 165 | 105 |

The first three rows carry the same collision logic. They differ by the
clock gate added since 6d2ab4c and by how ABC happens to cut the logic. In
the hierarchical netlist `clock_gate` keeps one LUT4 for
`enable | test_enable`, because yosys does not carry the constant
`test_enable` into a module that is not flattened, and the controller itself
has 112.

We sorted every LUT4 and CCU2C of the flattened and the hierarchical
controller by the flip-flops and RAM pins it feeds:

| Logic | Flattened | SRAM kept as a module |
|---|---|---|
| Read select of the eight blocks, with the bypass and the parity check | 121 LUT4 | 57 LUT4 |
| Read enables, and the address match of the bypass | 25 LUT4 | 8 LUT4 |
| Write enables | 8 LUT4 | 8 LUT4 |
| Parity of the write byte, read select enable | 4 LUT4 | 4 LUT4 |
| Write and start positions | 3 LUT4, 9 CCU2C | 3 LUT4, 9 CCU2C |
| Peak delay | 33 LUT4, 17 CCU2C | 34 LUT4, 17 CCU2C |
| Total | 194 LUT4, 26 CCU2C | 114 LUT4, 26 CCU2C |

The 108 extra flip-flops are the delayed write address and byte shared by
the eight blocks (19), the delayed parity bit (1), a delayed write enable
per block (8), and per block nine forwarded bits and a match flag (80).

The design that is placed is the flattened one, so this logic is in it. The
flattened synthesis of the whole design has 1,280 forwarding flip-flops and
144 delayed enables and parity bits under `core.member[*].deskew`, and
setting `no_rw_check` on `sram_2kx9` alone takes out 82.1 LUTs and 108
flip-flops per controller:

| Flattened whole design, 7deaa6e | LUT4 | CCU2C | LUTs | FF |
|---|---|---|---|---|
| As `make synth` | 47,683 | 5,058 | 57,799 | 48,415 |
| `setattr -set no_rw_check 1 sram_2kx9/m:storage` after `hierarchy` | 46,371 | 5,057 | 56,485 | 46,687 |
| Difference | 1,312 | 1 | 1,314 | 1,728 |

A controller in the flattened synthesis is therefore about 247 LUTs, close
to the standalone figure, and the 165 of the hierarchical count leaves out its 82 LUTs of
collision logic. The same emulation appears on the counter bank's
`sram_512x36` and the trace writer's buffer, which we did not cost.

## The additions in the whole design

The emulation is in the controller with and without the peak register, so
it drops out of the difference, and the standalone figure for the peak
register is not an overstatement. What the standalone method missed is the
logic outside the three units that exists only for the peak: the group
reader's `leading_position` and `leading_valid`, and the select in each
member of its own group's leading position and valid bit in `vcat_core`. We
built a copy of the RTL without all of the additions and synthesized the
whole design from it both ways, so that these parts are counted too.

`flow/without_later_change.py` writes the copy. It keeps every port, sets
`peak_delay`, `leading_position` and `leading_valid` to zero, ties the
controller's `group_lead_position`, `peak_enable` and `peak_clear` in
`vcat_core`, loads `member_peak` with zero and never sets `peak_clear` in
`core_registers`, and replaces `parity_error` in the counter bank's event
register with zero. The parts can be dropped one at a time with `--drop`.

```
python3 flow/without_later_change.py rtl build/luts/rtl_without
make unit-luts
yosys -q -p "read_verilog -defer <RTL of flow.mk, from build/luts/rtl_without>; \
             hierarchy -top armidale_top -chparam FRAME_COLUMNS 256" \
      -p "synth_ecp5 -nowidelut -noflatten -top armidale_top -json build/luts/without.json"
python3 flow/unit_luts.py --modules build/luts/without.json
yosys -q -p "read_verilog -defer <RTL of flow.mk, from rtl or build/luts/rtl_without>; \
             hierarchy -top armidale_top -chparam FRAME_COLUMNS 256" \
      -p "synth_ecp5 -nowidelut -top armidale_top -json build/luts/<with or without>.json" -p "stat"
```

The flattened runs are the commands of `make synth` with the JSON written
elsewhere, because `flow/synth.ys` always writes `build/synth/armidale.json`.

| Addition, hierarchical count at 7deaa6e | Module | With | Without | LUTs | LUTs per controller |
|---|---|---|---|---|---|
| Peak delay register | `deskew_buffer`, 16 | 2,640 | 1,584 | 1,056 | 66.0 |
| Leading position | `group_reader`, 4 | 8,501 | 8,456 | 45 | 2.8 |
| Group's leading position in each member | `vcat_core` | 2,403 | 1,484 | 919 | 57.4 |
| Peak readout and clear | `core_registers` | 1,216 | 960 | 256 | 16.0 |
| Parity error counter | `counter_bank` | 1,479 | 980 | 499 | 31.2 |
| Modules not edited | `gmp_demapper`, `register_master` | | | -26 | -1.6 |
| Whole design | | 59,053 | 56,304 | 2,749 | 171.8 |

| Flattened whole design at 7deaa6e | LUT4 | CCU2C | LUTs | FF |
|---|---|---|---|---|
| With the additions | 47,683 | 5,058 | 57,799 | 48,415 |
| Without | 45,872 | 4,667 | 55,206 | 47,555 |
| Difference | 1,811 | 391 | 2,593 | 860 |

In the flattened synthesis that is placed, the additions take 2,593 LUTs,
162.1 per controller, and the hierarchical count gives 171.8. Both are well above
the 108.8 found first and the specification's 60. Most of the gap is the
per-member select of the leading position, a 4:1 multiplexer of 19 bits in
each member (919 LUTs), which `-nowidelut` builds from about three LUT4 per
bit. The parts inside the three units agree with the first measurement within a
few LUTs (66.0, 31.2 and 16.0 against 63.0, 29.9 and 15.9). The
`gmp_demapper` and `register_master` rows changed by 28 and 2 LUTs with
their RTL untouched, which shows how far ABC moves between two runs of the
whole design, and the `group_reader` row (40 more CCU2C, 35 fewer LUT4) has
the same noise in it.

The alone runs repeated at 7deaa6e give 246 and 181 for the controller
(65 for the peak register), and 2,688, 2,209 and 1,955 for
`core_registers` with both, without the parity counter and without either.

## Shown to fail

`flow/without_later_change.py` stops with `FAIL` and exit status 1 when a
pattern does not match as often as expected. Run on its own output, it
failed on the peak register's block (0 matches), and it also failed on an
unknown part name and on a folder without `core`.

## Not checked

The flattened figures come from one run each, and no placed count was
taken. We did not check whether every caller of `sram_2kx9` keeps the gap
between a write and a read of the same word that the macro needs, which
`no_rw_check` would rely on, so the 82 LUTs per controller stay in the
design. A cheaper peak from the group reader's per-round scan, which would
also do without the per-member select, is still not built.

## Attempts at a cheaper form

The form above, built for release 1.0, is the first attempt, at 162.1 LUTs
per controller flattened and 171.8 hierarchical against 60. Most of it was
the per-member logic that compared every member with its group's leading
position in every cycle: the subtraction and compare in each controller,
and each member's select of the leading position.

### Second attempt: the peak from the readers' scan, in a peak store

The group readers already visit one member per cycle. In the second form
the four readers share one scan index from `vcat_core`, and each forms a
member's sample as `round_max` of the round before less the member's
`scan_distance`, one 18-bit subtractor per group. `vcat_core` ORs the four
samples, and a 16-word memory in `core_registers` (`peak_store`, 5
`TRELLIS_DPR16X4`) keeps the peaks with one 17-bit compare for all 16. A
`PEAK_DELAY` access waits for its member's update, so the 16-way readout
and the per-member clear go too. The parity pending count is 8 bits, sized
by the counter bank's service interval (*Microarchitecture*, Registers and
counters). The design is in *Microarchitecture* (Peak delay).

`flow/without_later_change.py` now removes the sample in `group_reader`
(`peak_sample` held at 0), the store's effect in `core_registers` (the
read waits for nothing, reads 0 and never clears) and the parity events. The
shared scan index and the reset value of `reader_awake` stay in both copies,
since they cost nothing. We measured the RTL twice, before and after the fix
of review row P4 (a flag per member that holds a sleep until its update), with
the commands of the section above from copies of the RTL:

```
python3 flow/without_later_change.py rtl build/luts/<attempt>/rtl_without
yosys -q -p "read_verilog -defer <every .v of rtl_with or rtl_without>; hierarchy -top armidale_top -chparam FRAME_COLUMNS 256" \
      -p "synth_ecp5 -nowidelut [-noflatten] -top armidale_top -json ...; tee -q -o ... stat"
python3 flow/unit_luts.py --modules <hierarchical json>
```

| Flattened whole design | LUT4 | CCU2C | LUTs | FF | DPR16X4 |
|---|---|---|---|---|---|
| 0eb1534, with | 45,572 | 4,777 | 55,126 | 47,906 | 46 |
| 0eb1534, without | 45,491 | 4,667 | 54,825 | 47,547 | 41 |
| c4cef0d, with | 45,820 | 4,777 | 55,374 | 47,922 | 46 |
| c4cef0d, without | 45,447 | 4,667 | 54,781 | 47,547 | 41 |

| Hierarchical count, c4cef0d | Module | With | Without | LUTs | LUTs per controller |
|---|---|---|---|---|---|
| Peak sample | `group_reader`, 4 | 8,410 | 8,303 | 107 | 6.7 |
| Peak access and read path | `core_registers` | 982 | 966 | 16 | 1.0 |
| Peak store | `peak_store` | 73 | 0 | 73 | 4.6 |
| Parity error counter | `counter_bank` | 1,406 | 980 | 426 | 26.6 |
| Samples ORed | `vcat_core` | 1,514 | 1,514 | 0 | 0 |
| Whole design | | 56,805 | 56,183 | 622 | 38.9 |

| Per controller, against 60 | 0eb1534 | c4cef0d |
|---|---|---|
| Flattened (as placed) | 301 / 16 = 18.8 | 593 / 16 = 37.1 |
| Hierarchical | 598 / 16 = 37.4 | 622 / 16 = 38.9 |
| Peak store's 5 DPR16X4, at 6 LUT places each | +1.9 | +1.9 |

The second form fits. The largest figure, 38.9 hierarchical with the
distributed RAM counted at 6 LUT places each, is 40.8 LUTs per controller,
19.2 under the limit. `deskew_buffer` has 100 LUTs per controller in both
copies (1,600 for 16), down from 165, and the design has 149 block RAMs as
before.

The hierarchical count keeps the OR of the four samples in `vcat_core` in
both copies, because constants do not cross a module boundary there, so it
misses about 17 LUTs (1.1 per controller). The flattened figures of the two
commits differ by 292 LUTs, while the hierarchical count puts the change
between them at 24 LUTs and 16 flip-flops in `peak_store`. Most of that gap
is how ABC cuts the flattened design, which moves by a few hundred LUTs
between runs of nearly the same RTL, so the hierarchical split is the
steadier figure. The parity counter is now the largest part: sixteen 8-bit
pending counts with their increment, and family 4's share of the take
multiplexer.

c4cef0d adds the sample check of `vcat_core` beside the measured RTL, which
is simulation only (`ifndef SYNTHESIS`), so the netlists are those of the
measured copy. Not run: place and route of this form, so no placed count
and no timing of the new paths (reader sample to the store's registered
input across the device, store compare to its write). The shared
`scan_index` now comes from one counter in `vcat_core` and selects the
snapshot word in all four readers, where each reader had its own counter
before, so its fanout crosses the device. If that path limits the core
clock, each reader can register the index locally and the store's
`peak_member` move to `scan_index` - 4, at 16 flip-flops and no LUTs. No
third attempt was needed.

### Checks of the second form

`flow/without_later_change.py` with the new patterns, run on its own output,
stops with `FAIL` at the first part (`peak-sample: 0 matches`), so every
pattern matched the committed RTL exactly as often as expected.

A sample check in `vcat_core` compares every nonzero sample with the
member's distance in the write positions now and 40 cycles before
(*Microarchitecture*, Peak delay). A scratch copy of `group_reader` with
`+ 18'd40` added to `peak_lag` failed it in `peak_delay` after 39.2 µs:

```
vcat_core: peak sample 1326 for member 8, distance 1299 now and 1300 40 cycles before
```

Its first form also failed `clock_stop_left`, with a sample of 7 for the
leading member while its whole side had stopped writing and the reader still
closed up to the guard. That is the one case in which a sample reads high
(up to 15 bytes), so the check now skips cycles in which a member of the
group wrote fewer than 30 bytes in the 40 cycles, and the documents state the
case.
