# Trace capture: triggers and stops while arming

`TRACE_STATUS` showed armed from the cycle after an arm, but `trace_control`
ignored trigger events, host triggers and stops for the 8 arming cycles in
which the new selection settles at the lane sides. An event in those cycles
was lost although the host saw the capture armed. Arming now takes events,
triggers and stops like the armed state. A trigger sends the writer its
trigger pulse at once, before any word has entered, so every channel records
position 0, and the state goes on to triggered when run rises. A stop goes
to stopping with run still low, which leaves every ring empty.

`tb_trace_capture` now arms and sends a host trigger or a stop 1 to 10
cycles later, and requires each to be taken exactly when the armed bit
showed in its cycle. The event case taken while arming must record
position 0.

```
tb/unit/run_units.sh
make -f flow/flow.mk ooc UNIT=trace_control FREQ=133
```

| Run | Before (c78377d) | After |
|---|---|---|
| `tb_trace_capture` | the event while arming and 15 of the 16 arming-cycle commands not taken with the armed bit set (`FAIL ... stop 1 cycles after the arm not taken, armed bit 1`). The trigger 1 cycle after the arm met a capture still armed from the event case, so its own arm was ignored. | passes |
| `trace_control` out of context, seed 1, aim 133 MHz | 153.8 MHz | 152.8 MHz |

The before column's bench run used the new bench on the old
`trace_control.v`. The whole design was not placed and routed again, so the
sdram clock's margin in the full design after this change is not measured.
