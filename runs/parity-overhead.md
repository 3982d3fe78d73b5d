# Parity errors on overhead bytes

`parity_burst` and `parity_burst_catchup` flip the parity bit of every byte
that a burst covers in the deskew buffers of several or all members of a
group. On the RTL of `2eadc56` both failed against the model of the same
commit. Every `PARITY_ERRORS` read was exact, but `VCOH_ERRORS` and
`JC_ERRORS` rose on every member of the burst and two client bytes came out
as 0x00 in each run. The model then gave a parity error no effect but its
count.

## Cause

The overhead decoder (`member_overhead`) takes the parity error of each read
to stage A with the byte and rejects the packet or JC copy that holds an
errored VCOH or JC byte, whatever its CRC. The RTL does this by design, and
the specification did not say so. The counts follow from the burst layout
with 64-column frames:

| Run | Burst | VCOH_ERRORS | JC_ERRORS |
|---|---|---|---|
| `parity_burst` | 600 bytes from MFAS 42 on members 0, 3, 8 | 2 (packets 40 and 44) | 3 (frames 42 to 44) |
| `parity_burst` | 4,096 bytes from MFAS 0 on all 16 | 4 | 16 |
| `parity_burst_catchup` | 8,192 bytes from MFAS 43 on 15 | 9 (packets 40 to 72) | 32 |

The second burst of `parity_burst` rejects every copy of 16 frames, so the
group keeps the Cn of the first one, 2,741, for the next 16. Five of them
have their own Cn of 2,742 (MFI 24513, 24516, 24520, 24524 and 24527). In
each of these, position 66 is stuff under 2,742 and data under 2,741, so
the demapper passes the stuff byte on as the frame's 58th client byte, 0x00,
and from there 1,521 of the frame's 2,741 bytes are out of place. The client
check saw the first wrong byte of the frames at MFI 24513 (byte 1866867,
532.18 µs) and 24520 (byte 1886056, 572.14 µs), and lost and regained the
stream in between. In `parity_burst_catchup` 32 frames keep a Cn of 2,513,
and four have their own of 2,512 (P of 2,880, first difference at
position 47).

The RTL is not changed. The rule is now in *Receiver interface*, section
Parity errors, and in *Microarchitecture*, section Group path.

## Model

The model counts one VCOH error per packet and one JC error per frame with
an errored overhead byte, at the CRC byte and JC3, within the bounds of the
burst's parity errors. Where every active member's JC copy of a frame is
rejected it demaps the next frame with the kept Cn and expects exactly the
bytes that gives.

| Run, all at 64 columns, `build/tb/fc64/Varmidale_tb +scenario=...` | parity_burst | parity_burst_catchup |
|---|---|---|
| `2eadc56` model and RTL | FAIL, 65 checks, 2 wrong client bytes | FAIL, 61 checks, 2 wrong client bytes |
| model of `f70829d`, RTL of `2eadc56` (unchanged there) | PASS, 266 checks, 363,024 bytes, 1 start | PASS, 254 checks, 571,320 bytes, 1 start |
| model of `f70829d`, decoder without the parity terms | FAIL, 65 checks | FAIL, 31 checks |

The new model reports 16 frames with a kept Cn, 5 of them with another Cn,
all 5 checked byte by byte, in `parity_burst`, and 32, 4 and 4 in
`parity_burst_catchup`. The third row is a copy of rtl/ with `!parity` and
`!packet_flawed` taken out of `good_now` and `!jc_flawed` and `!parity` out
of `copy_good`, which is the release decoder. Every `VCOH_ERRORS` and
`JC_ERRORS` read then fails (read 0, expected 4, 6 or 9), and so does the
client check, for example `byte 1866867 read 0x35, expected 0x00 at 532.18
us (frame demapped with a kept Cn)`. The first row is the model that expects
no effect, failing on every such count and on the client bytes.

At `f70829d`, `TB_JOBS=3 make sim-all` passed 76 short-frame scenarios with
the two listed misses `trace_overrun` and `client_disable_enable`,
`make unit` passed 30 benches in 3 min 19 s, `make lint` and `make
docs-check` passed, and the model self-test passed 79 checks. The coverage
run, the full-frame scenarios and the rest of `make ci` were not run.

## Not checked

No scenario reads `GROUP_CN` while a Cn is kept, nor has `jc_errors` on
every active member in one frame, which the model now demaps the same way.
A stuff byte hit by a payload bit error in a frame with a kept Cn would be
expected as 0x00.
