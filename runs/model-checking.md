# Model checking of the resize handshake, the resequencer control pipeline and the counter bank

Command: `make -C model` (rumur v2025.02.02-1 from the Debian package, verifiers built with `cc -O2 -mcx16 -lpthread`, two threads each). The machine was shared with other jobs, load average about 7.

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| handshake | 564,632 | 2,374,912 | 11 s | no error, liveness proved, all covers hit |
| pipeline (2-frame packets) | 5,619,128 | 23,826,128 | 122 s | no error, liveness proved, all covers hit |
| pipeline (1-frame packets) | 8,272,104 | 38,712,864 | 201 s | no error, liveness proved, all covers hit |

The full run took 6 min 4 s of wall time. The one-frame pipeline run is the closest to the five-minute limit per model, and took 194 s on an idle machine.

## Broken variants

Every variant must be reported as failing. The lines below are from `make -C model broken`, run again after `handshake-eos-optional` was added.

```
PASS handshake-ack-on-bad-set fails as it must: line card: RS-Ack toggled with no change waiting for it (0s wall)
PASS handshake-apply-same-packet fails as it must: receiver: no payload on a member it holds active (0s wall)
PASS handshake-eos-optional fails as it must: receiver: payload on a member it holds idle (0s wall)
PASS handshake-no-ack-wait fails as it must: line card: RS-Ack toggled with no change waiting for it (0s wall)
PASS pipeline-apply-at-read fails as it must: crossbar: client byte dropped as stuff (0s wall)
PASS pipeline-deeper-than-capture fails as it must: crossbar: client byte dropped as stuff (0s wall)
PASS pipeline-status-at-crossbar fails as it must: crossbar: byte from a failed member reached the client (0s wall)
```

With rumur taken off the PATH, `run.sh` stops with `FAIL handshake: rumur is not installed` and status 1.

## Counterexamples and fixes

The handshake model as first written found `receiver: client byte lost or repeated`. Member A, the only active member, went out of frame and came back between two aligned reads. No APPLY had run in between, so the receiver still held A active and demapped A's next packet, whose predecessor was lost. We now drop the group at the moment a member that the applied set holds active leaves the reader.

The next run found `receiver: ADD on a DNU member`. A was removed with DNU, came back, and the line card put it back to IDLE and started a grow before any packet went out, so the receiver saw DNU followed by ADD. The line card now sends every CTRL value in at least one packet before the member's next change.

The pipeline model as first written found `crossbar: byte from a failed or unprovisioned member`. A failed for two cycles just after the first byte of a packet was read. The group dropped, but A was back in frame when that byte reached the crossbar, so APPLY brought the group up on the bytes read while A was out. The member valid flags are now read with the bytes and carried through the D stages, APPLY uses the flags of the frame's first byte, and an invalid byte from an active member drops the group.

The first passing pipeline model let the line card change CTRL and the stuffing in any cycle, and took 570 s for 20,369,984 states, 278 s of it exploring and the rest proving liveness. Changes now happen only at the read that sees them, which leaves the receiver's view unchanged.

| Run | States | Time | Result |
|---|---|---|---|
| handshake, first | 1,086 | 0 s | byte lost after a failure between reads |
| handshake, failure drops at once | 122,798 | 1 s | DNU then ADD at the receiver |
| handshake, CTRL held one packet | 564,632 | 10 s | no error |
| pipeline, first | 1,199 | 0 s | bad bytes after fail and return across an apply |
| pipeline, valid flags carried | 20,369,984 | 570 s | no error, over the time limit |
| pipeline, changes at their read | 5,619,128 | 126 s | no error |

## Not checked

Liveness in rumur is "a good state stays reachable", not "a good state is reached". Packets of four frames, more than two members, CRC errors on good members, GID, MFI2 and FIXED groups were not modelled. The pipeline model takes Cn from any member in frame instead of the first good copy in SQ order.

## Counter bank

The counter bank model (`model/counter_bank.m`) was added later and run with the others by `make model` on the same rumur, load average about 7. It passed as first written, with counts modulo 4 (2,891 states), and now keeps them modulo 8 because a take can hold up to four events when reads come every other cycle. A run with counts modulo 16 and an extra invariant showed that no pending count or take goes above four (12,123 states). All models of this run:

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| handshake | 564,632 | 2,374,912 | 10 s | no error |
| pipeline (2-frame packets) | 5,619,128 | 23,826,128 | 122 s | no error |
| pipeline (1-frame packets) | 8,272,104 | 38,712,864 | 195 s | no error |
| counter_bank | 6,091 | 56,143 | 0 s | no error, all five covers hit |

The whole run, broken variants included, took 6 min 3 s of wall time. Bigger sizes did not finish in the 300 s limit:

| Size | States explored at the limit | Result |
|---|---|---|
| 3 words, counts modulo 8 | more than 6,000,000 | time limit |
| 4 words, counts modulo 4 | more than 9,900,000 | time limit |

The five broken variants fail as they must:

```
PASS counter_bank-no-add-forward fails as it must: invariant "no event is lost or counted twice" failed (0s wall)
PASS counter_bank-no-sum-forward fails as it must: load: undefined SRAM data used (0s wall)
PASS counter_bank-ready-early fails as it must: word counted before the clear reached it (0s wall)
PASS counter_bank-take-drops-event fails as it must: invariant "no event is lost or counted twice" failed (0s wall)
PASS counter_bank-take-includes-event fails as it must: invariant "a read returns the events signalled before its strobe" failed (0s wall)
```

The verifier runs two threads, so a variant that breaks two checks can report either one. In an earlier run `counter_bank-no-add-forward` stopped on `load: undefined SRAM data used`, with a read taken in the first cycle after the clear meeting the clear's visit of its word. Likewise `pipeline-apply-at-read` reported `crossbar: byte from a member that carries no payload` in this run.

We made the same five changes to `rtl/core/counter_bank.v` in a scratch copy and ran the counter bank unit bench (Icarus, seed 1, 80,000 cycles) on each. The bench catches all five, the early `ready` only by its answer timing, because word 127, which it leaves uncleared, is unused.

| RTL | Bench result | First error |
|---|---|---|
| as committed | PASS, 7,636 counter reads, 2,898 meets, 2,490 near the sweep | none |
| no forwarding from the add stage | FAIL | cycle 517, `0d6` got `b2`, expected `fb` |
| no forwarding from the registered sum | FAIL | cycle 252, `105` got `2`, expected `4` |
| `ready` one visit early | FAIL | cycle 131, `local_done` out of turn (take 128) |
| take includes the take cycle's event | FAIL | cycle 137, `211` got `45e`, expected `456` |
| take cycle's event dropped | FAIL | cycle 137, `211` got `44f`, expected `456` |

The last row is the fault that `make unit` already plants as `counter_bank_broken`.

Not checked by this model: more than two words, pending count widths and their overflow, more than one event per cycle, writes and status reads, and the `PEAK_DELAY` restart. Its reads can come every other cycle, closer than the six cycles that the bus allows.

## APPLY refuses a member out of frame since the capture

The RTL's APPLY now refuses a set in which an active member was out of frame
at any time since the capture (rule 9 of *Resize*), so the pipeline model
gained that condition, and a cover for a member that is back in frame before
its APPLY. The first versions came close to the five-minute limit:

| Run | Pipeline, 2-frame | Pipeline, 1-frame |
|---|---|---|
| one flag per member, always defined | stopped at 183 s with 15.3 million states explored | not run |
| one flag per member, defined from a CAPTURE to its APPLY | 8,062,568 states, 166 s | stopped by the 300 s limit |
| one flag for the captured set, defined from a CAPTURE to its APPLY | 7,768,168 states, 162 s | 12,348,504 states, 284 s |
| as above, applied set and Cn undefined while the group is down | 1,350,824 states, 24 s | 1,166,856 states, 26 s |

The load average was about 11 during these runs. APPLY reads only whether
some member of the captured set left, so one flag keeps every behaviour of
the table. Nothing reads the applied set or Cn while the group is down, and
the next APPLY writes both, so undefining them loses nothing either.
`make -C model` at commit 3cba69b gave:

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| handshake | 564,632 | 2,374,912 | 9 s | no error, liveness proved, all covers hit |
| pipeline (2-frame packets) | 1,350,824 | 6,179,360 | 24 s | no error, liveness proved, all covers hit |
| pipeline (1-frame packets) | 1,166,856 | 5,595,184 | 26 s | no error, liveness proved, all covers hit |

The whole run took 1 min 39 s. The seven broken variants fail with the same
messages as before. The status variant samples status only at the crossbar,
so it now drops the out-of-frame flag as well. With the applied set
undefined while the group was down, the APPLY-at-read variant first failed
on a read of an undefined Cn instead of a wrong byte, so APPLY now loads Cn
together with the set, as the crossbar did in the same step. The models have
no hold-out of an idle member, so they cannot show why the condition is
needed, and no broken variant drops it. The unit bench of the group path
does that (`make unit`).

## Release

`make model` was run on the tree of 6624ef4, whose `model` directory is
that of 86358ea (the commit changes only `tb/tb.mk`), with the same rumur
v2025.02.02-1, while the release's place-and-route runs shared the
machine.

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| handshake | 564,632 | 2,374,912 | 11 s | no error |
| pipeline (2-frame packets) | 1,350,824 | 6,179,360 | 26 s | no error |
| pipeline (1-frame packets) | 1,166,856 | 5,595,184 | 25 s | no error |
| counter_bank | 6,091 | 56,143 | 0 s | no error |

The state counts are those of 3cba69b and of the counter bank run. The whole
run took 1 min 49 s of wall time (2 min 25 s of user time). All twelve
broken variants failed as they must, with the messages given above, for
example:

```
PASS counter_bank-no-add-forward fails as it must: load: undefined SRAM data used (0s wall)
PASS handshake-eos-optional fails as it must: receiver: payload on a member it holds idle (0s wall)
PASS pipeline-status-at-crossbar fails as it must: crossbar: byte from a failed member reached the client (0s wall)
```

This time `counter_bank-no-add-forward` stopped on the undefined SRAM read,
the other check that it breaks, as in the earlier run noted above.
