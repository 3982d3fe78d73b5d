# armidale-vcat

Pre-silicon prototype of the receive half of a multiservice OTN mapper on a
Lattice LFE5U-85F-7BG554. It takes 16 virtually concatenated members on LVDS
at 360 Mb/s, realigns each group across 320 µs of differential delay,
resequences and GMP-demaps up to four clients onto 16 LVDS output lanes at
400 Mb/s, with a register bus over a USB FIFO bridge.

## Test command

```
make ci
```

`.ci/run` calls it on a clean checkout. It lints the RTL, runs every
short-frame scenario of the top-level testbench against the bit-exact model,
runs the deliberately broken reader build that the deskew assertion must
catch, and synthesizes the whole design for the device.

## Status

Work in progress; see the sections below as they land.
