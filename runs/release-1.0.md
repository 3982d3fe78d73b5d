# Release 1.0 run

The release run is `make full` (`flow/full.sh`) from a clean clone of commit
`86358ea` with an empty `build/`. It placed and routed the design on seeds 1
to 4 side by side (nextpnr-ecp5 with every clock target of the LPF, router1,
static placer, no allow-fail option) beside the full-frame, full-length and
netlist simulations, then packed the committed seed's bitstream and ran the
routed crossing and I/O register checks on it.

```
cd "$(mktemp -d)" && git clone /path/to/armidale-vcat . && git checkout 86358ea
make full
```

It started at 04:09 UTC and ended after (still routing at the time of writing). 

## Results

Place and route had not finished at the time of writing.

| Target | Result | Wall time |
|---|---|---|
| sim-full | PASS, 2 scenarios | 113 s |
| sim-long | PASS, 5 scenarios | 639 s |
| sim-netlist | FAIL (see below), PASS on its re-run | 38 s, re-run 785 s |

## Report excerpts



## What failed, and the fix

`sim-netlist` failed in 38 s: the netlist build's file list lacked the
model of the 24 DELAYG input delay cells, which the netlist smoke test and
the input delays had each been written without, and which met only at their
merge. Commit `6624ef4` adds the model to `tb/tb.mk` and changes nothing
else. The clone was moved to `6624ef4`, with the same RTL and the same
synthesized netlist, and `make sim-netlist` passed there: 66 of 66 checks,
the same result lines as the RTL run of `netlist_smoke` in `sim-full`, in
785 s (`runs/netlist-smoke.md`).



## CI at the release

Not yet measured with nothing else running.

## Not checked

- Timing with the I/O figures of the data sheet, clock insertion delays and
  the DELAYG taps, none of which the Trellis database gives
  (`doc/budgets.rst`).
- The full-length runs on the ASIC mapping of the clock wrappers, and more
  than one scenario on the netlist.
- The bitstream on a device.
