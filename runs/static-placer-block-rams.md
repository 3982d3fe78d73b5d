# Static placer stalled on the deskew block RAMs

The first release run of the second release, `make full` from a clean clone
of 5f818ec started at 19:08 UTC, passed its simulations (`sim-full` 114 s,
`sim-long` 661 s, `sim-netlist` 692 s) but none of its four seeds left the
static placer. After 50 minutes and about 8,100 iterations each was still in
the placer's first phase with the block RAM group stuck:

```
Info: ⌁   group RAM pre-spacer utilisation 71.63% (target 70.00%)
...
Info: iter=8134 steplen=2.007532 a=4069.989746 penalty=[7584.38, 7584.38, 7584.38, 7584.38]
Info: overlap: COMB=2.1%, FF=0.3%, RAM=31.5%, MUL=0.0%
```

Seeds 2 to 4 stood at 29.5 to 34.2%. nextpnr's static placer legalises the
block RAMs and multipliers only once their overlap is below 15%, and only
then goes on to the logic, so such a run never ends. The release 1.0
netlist, with the same 149 DP16KD, passed 15% after about 560 iterations
and finished placing in 11 to 13 minutes. The run was stopped at 20:06.

## Cause

We placed one seed of each candidate netlist with the flow's placer and
read the overlap (`nextpnr-ecp5 --placer static --seed 1 --no-route`, the
LPF, each netlist synthesized by `make -f flow/flow.mk synth`):

| Netlist | Block RAM overlap | Result |
|---|---|---|
| release 1.0 RTL (1a1f60a) with the crossbar's per-group byte copies | 0% at 567 iterations | placed |
| 1a1f60a with the peak delay and parity counter of the second form | 0% at 562 | placed |
| 1a1f60a with the sdram-domain output registers | 0% at 569 | placed |
| 1a1f60a with the SRAM collision models and `no_rw_check` | 34.9% at 1,071 and still | stalled |
| 5f818ec without `no_rw_check` | 0% at 562 | placed |
| 5f818ec with `no_rw_check` on `sram_512x36` only | 0% at 560 | placed |
| 5f818ec with a copy of the write address and word per block RAM in `deskew_buffer` | 0% at 563 | placed |

So the stall came with `no_rw_check` on `sram_2kx9`. Without it, yosys put
registers of its own between each block RAM and the deskew buffer's write
logic to build the old-word read on a collision. With it, the eight block
RAMs of a buffer share every write address and data net and differ only in
their write and read enables, so the wirelength pulls them onto one spot,
and the density force, which is the same on cells that sit together, does
not part them. Sixteen such piles left about a third of the block RAM area
overlapped. This is our reading of the figures and of the placer's source,
not a trace of its forces.

## Fix

`deskew_buffer` now registers the write address and word once per block RAM,
in the same cycle as before, each copy kept (`(* keep *)`), so every block
RAM has nets of its own and nothing changes at the ports. That costs 141
flip-flops and no LUTs per buffer (210 flip-flops and 99 LUTs in a synthesis
of `deskew_buffer` alone). The collision logic that `no_rw_check` removed
took 82 LUTs and 108 flip-flops per buffer, so the LUTs saved stay saved and
the flip-flops come back a little over. The release run at 8ee3897 has it.

## The heap placer

While the cause was sought, the same 5f818ec netlist was placed with the
heap placer (`PLACER=heap make full` from a clean clone of 74e642f, whose
RTL is that of 5f818ec). Seed 2 stopped in the heap placer's legaliser:

```
ERROR: Unable to find legal placement for cell 'core.crossbar.group[0].select_TRELLIS_FF_Q_157' of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

Seeds 1, 3 and 4 placed in 536 to 601 s of analytic placement and about
11 minutes of annealing and went on to route. Seed 1 needed 1,300,073
router1 iterations and 7,507 s and missed lane_clock[0] (82.0 MHz), and
seeds 3 and 4 were still routing at landing (`runs/release-1.1.md`). The
static placer with the fix above stays the flow's default.
