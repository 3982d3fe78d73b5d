# Clocking probe: edge clocks and dividers on the LFE5U-85F

Before the shell was written we placed a small design with the same clock and
I/O structure as the receiver, to learn whether nextpnr-ecp5 accepts it on
this device. The probe had two member lanes and the forwarded clock on each
receive bank (bank 7 C/D pairs with the clock on K4, bank 2 with the clock on
K23), two output lanes and a forwarded clock as ODDRX2F on A/B pairs of banks
6 and 3, one reverse overhead output per side, and one EHXPLLL on the 100 MHz
oscillator (E11) giving 200, 100, 100 shifted by 90 degrees and 50 MHz. Every
DDR side had its own ECLKSYNCB and a CLKDIVF dividing by 2.0.

Tools: yosys 0.69 (`synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1
(`--85k --package CABGA554 --speed 7 --placer static --seed 1`), ecppack.

## What failed

The first run stopped in packing:

```
Info: Promoted 'eclk_tl' to bank 6 ECLK0.
Info: Promoted 'eclk_tr' to bank 3 ECLK0.
Info: Promoted 'eclk_rl' to bank 7 ECLK0.
Info: Promoted 'eclk_rr' to bank 2 ECLK0.
ERROR: failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI
```

The device has two CLKDIVF per side, not one per bank. In the Trellis
database the right-side tile ECLK_R holds CLKDIV_R0 and CLKDIV_R1, and the
input mux of CLKDIV0 chooses between G_BANK2ECLK0 and G_BANK3ECLK0 (CLKDIV1
likewise between the two ECLK1). The ECLK_L tile is the same for banks 6 and
7. nextpnr gives every bank its first free edge clock, so both banks of a side
get ECLK0, and their two dividers compete for CLKDIV0. The receive side cannot
do without its divider, because its lane clock must be the forwarded clock
divided in phase.

We then tried to move the transmit side to ECLK1. The packer gives ECLK1 only
to an ECLKSYNCB that is fed by an ECLKBRIDGECS on the left (x = 0) side, and
places a bridge nearest to the PLL that drives it:

| Run | Change | Result |
|---|---|---|
| 1 | one PLL, ECLKSYNCB and CLKDIVF on all four banks | CLKDIV0 conflict on the right, as above |
| 2 | both transmit sides through ECLKBRIDGECS | both bridges put on the left, `Cell 'estl' cannot be bound to bel 'X0/Y46/BRGECLKSYNC1' since it is already bound to cell 'estr'` |
| 3 | left transmit through the bridge, right transmit without a divider, PLL placed by nextpnr | PLL went to the upper right, bridge to the right, hint ECLK0, `failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI` |
| 4 | as 3, PLL pinned to EHXPLL_UL, right bank using the left divided clock | `Unable to route edge clock source 'fast' to pin 'estr.ECLKI' using dedicated routing` |
| 5 | as 4, second PLL (EHXPLL_UR) for the right transmit bank, its CLKOS as the right SCLK | placed, routed and packed |

Run 4 shows that a PLL drives the edge clocks of its own side only, so one
PLL cannot feed both transmit banks. In run 2 the static placer stopped on an
assertion (`ctx->checkBelAvail(bel)` in placer_static.cc), and the message in
the table is from the same run with `--placer heap`. The first try of run 5
stopped on the bridge's unused CLK1 tied low (`Unable to route edge clock
source '$PACKER_GND_NET' to pin 'bl.CLK1' using dedicated routing`), so both
bridge inputs now take the same clock.

## Outcome

Run 5 is the clock plan of the shell:

```
Info: Promoted 'eclk_tl' to bank 6 ECLK1.
Info: Promoted 'eclk_tr' to bank 3 ECLK0.
Info: Promoted 'eclk_rl' to bank 7 ECLK0.
Info: Promoted 'eclk_rr' to bank 2 ECLK0.
Info: 	             EHXPLLL:       2/      4    50%
Info: 	             CLKDIVF:       3/      4    75%
Info: 	           ECLKSYNCB:       4/     10    40%
Info: 	        ECLKBRIDGECS:       1/      2    50%
Info: Max frequency for clock '$glbnet$sclk_tr': 413.39 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock '$glbnet$sclk_tl': 388.20 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock '$glbnet$sclk_rr': 374.39 MHz (PASS at 90.01 MHz)
Info: Max frequency for clock '$glbnet$sclk_rl': 488.04 MHz (PASS at 90.01 MHz)
```

The left PLL is pinned to EHXPLL_UL (X1/Y4) and feeds the left transmit bank
through the left ECLKBRIDGECS, which puts it on ECLK1 and CLKDIV1 of the left
side, so the bank 7 receiver keeps ECLK0 and CLKDIV0. The right transmit bank
has its edge clock from a second PLL, pinned to EHXPLL_UR (X125/Y4), and its
SCLK is that PLL's 100 MHz output, since the right side's CLKDIV1 cannot be
reached through the packer. The two transmit clocks have the same frequency
and an unknown phase, so the right lanes cross into their own domain (tx_r)
through a 32-bit elastic FIFO. The bitstream packed with ecppack.

## Not checked

nextpnr does not time the transfer from SCLK to ECLK inside the DDR cells. On
the right transmit bank SCLK is a PLL output on the primary clock tree rather
than a CLKDIVF output, so its lag behind the edge clock is assumed, not
proven, to be the same sign as on a CLKDIVF bank. The edge clock restart
sequence holds the DDR cells in reset while the edge clocks are stopped, which
fixes the word phase on the left; on the right the phase after a restart is
one of two, both with a full half SCLK period of margin in the simulation
model. Nothing here was run on hardware.
