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

`.ci/run` on a clean clone of `aac4496` (the release RTL, later documents
and the netlist file list fix) with an empty HOME passed in 9 min 0 s. The
release run's four nextpnr processes were stopped (SIGSTOP) from 06:25:35
to 06:34:40 so that nothing else ran, and their wall times include those
nine minutes.

| Lane | Targets | Finished at |
|---|---|---|
| 1 | ci-synth, clock-check-broken, crossing-check-broken, io-register-check-broken | 501 s |
| 2 | faults (10 caught, 2 gone) | 323 s |
| 3 | coverage (70 passed, 2 listed misses, 99.0% of 2,843 lines) | 540 s |
| 4 | sim-full, sim-broken-reader | 219 s |
| 5 | docs-check, timing-summary-check, lint, pin-check, unit (27 passed), four-state, four-state-broken, sim-broken-sdram | 333 s |

```
==== coverage: PASS (540 s, finished at 540 s)
line coverage of rtl/: 2815/2843 lines, 99.0% (minimum 90%)
ci: 16 passed, 0 failed in 540 s
```

## Not checked

- Timing with the I/O figures of the data sheet, clock insertion delays and
  the DELAYG taps, none of which the Trellis database gives
  (`doc/budgets.rst`).
- The full-length runs on the ASIC mapping of the clock wrappers, and more
  than one scenario on the netlist.
- The bitstream on a device.
