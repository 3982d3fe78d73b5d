# Client rate swing while a hold is in force

The known issues gave a swing of -3.2% to +3.9% in `TX_RATE` of the client
in `rules_latest_held_skew` while a hold is in force, with a period of about
350 µs and no cause. We traced client 0
with the rate trace build (`TB_RATE_TRACE`, `tb/tb_rate_trace.sv`), which
writes the demapper's window values, their landing in tx, each new rate out
of the divider, every frame start at the demapper with the cycles that the
hold kept the reader still, and once a microsecond the NCO increment, target
and fill with their extremes. Nothing in rtl/ was changed for it.

## Cause

`rate_window` reloads `cn_sum` and `cycles` with 16 times the first frame of
every window, not only of the first window after the group goes live. The
`frames == 1` branch is meant for the start-up sequence described in its
comment (nominal window, then the first frame, then whole windows), but
`frames` is set back to 1 at every window, so the whole window stands for one
frame and the divider works from a single frame for the other 15. The trace
shows the pair at every window:

```
W 5753930000 5483 4561 1000     whole window: 16 frames in 4,561 cycles
R 5754780000 11350437 120
W 5760030000 5488 4880 1001     one frame later: 16 x 305 cycles
R 5760860000 10618146 112       6.4% below the rate of the window before
```

A single frame is a poor sample while a hold is in force. The hold is
compared with a round minimum 20 to 36 cycles old, and in these runs every
stop lasts exactly two scan rounds (32 cycles), after which the reader reads
at 15 in 16 until it has given back the 28.7 bytes that the members wrote
meanwhile. At 64 columns that takes 32 x 0.9375 / (0.9375 - 0.8965) = 731.7
cycles, and a 256-byte frame is read in 273 cycles, or 305 with a stop in it,
against 285.6 at the member rate:

```
F 5753910000 999 287695 1232 255765
F 5760010000 1000 288000 1264 256021     305 cycles, 32 of them held
F 5765470000 1001 288273 1264 256277     273 cycles, none held
```

The divider's rate is therefore 4.6% fast or 6.4% slow for 15 frames in 16.
The fill term takes it up within about 23 µs by moving the fill 6.9 entries
for every percent at this client (0.675 of a column per slot, 2^-10 per
entry), and the target fill, which is the rate times 178 slots, moves with the
wrong rate as well. `TX_RATE` is the increment with the fill term in it, so
it shows both the step and the fill's ripple from each stop.

The period is a beat between the window and the reader's stop cycle. A window
is 16 x 285.6 = 4,569 cycles, 6.244 stop cycles, so the first frame of each
window falls 0.244 of a stop cycle later than that of the window before, and
the frames with a stop come back every 1 / 0.244 = 4.1 windows, 374 µs. In
the traces the slow first frames come in pairs every fourth window (in
`rules_held_client_fill` 305, 273, 273, 274, 305, 305, 273, 273, 305, 305
cycles), and the autocorrelation of the divider's output peaks at 366 µs,
four windows of 91.4 µs, in both short-frame runs below. At full frame a
1,024-byte frame holds one or two stops (1,124 or 1,156 cycles against
1,138.9), so the single-frame rate is only 1.3% fast or 1.5% slow, and the
window of 18,222 cycles is 23.31 stop cycles of 781.6, which brings the slow
frames back every 3.2 windows. The trace shows the slow window 3 windows
apart (1.09 ms), from only 6 windows of hold.

Without a hold the reader trails its members at the guard, frames take 282
to 288 cycles, and the same reload moves the rate by -0.3% to +1.5%.

## Figures

Percentages are against the client rate that the demapper wrote in the
phase, fill and target in entries. `TX_RATE` is the lowest and highest
increment of any tx cycle. The scratch copy changes `rate_window` as given
under Fix.

| Run | Phase | Divider % | `TX_RATE` % | Fill | Target |
|---|---|---|---|---|---|
| `rules_latest_held_skew`, RTL | guard, 320 to 515 µs | -0.30 to +1.46 | -1.90 to +1.90 | 105 to 125 | 119 to 121 |
| | hold in grace time, 560 to 845 µs | -6.35 to +4.32 | -10.11 to +5.04 | 79 to 167 | 112 to 125 |
| | catch-up, 950 to 5,540 µs | -0.24 to +0.12 | -1.14 to +1.09 | 117 to 134 | 125 |
| | capped hold, 5,740 to 6,250 µs | -6.55 to +4.71 | -10.45 to +9.05 | 77 to 169 | 112 to 125 |
| same, scratch copy | hold in grace time | -1.70 to +0.09 | -3.78 to +3.13 | 94 to 143 | 118 to 120 |
| | catch-up | -0.02 to +0.01 | -0.98 to +3.31 | 118 to 149 | 125 |
| | capped hold | -0.52 to +0.19 | -2.53 to +2.34 | 102 to 137 | 119 to 120 |
| `rules_latest_held_skew_full` (256 columns), RTL | guard, 500 to 895 µs | -0.11 to +0.17 | -0.99 to +1.19 | 112 to 128 | 120 |
| | hold in grace time, 950 to 1,280 µs | -0.43 to +1.24 | -5.25 to +2.68 | 83 to 134 | 119 to 121 |
| | capped hold, 6,800 to 9,000 µs | -1.52 to +1.35 | -3.84 to +3.14 | 95 to 144 | 118 to 121 |
| same, scratch copy | catch-up | -1.44 to +0.01 | -0.97 to +1.81 | 118 to 140 | 123 to 125 |
| | capped hold | -0.12 to +0.06 | -2.55 to +2.23 | 102 to 136 | 120 |
| `rules_held_client_fill`, RTL | hold, 600 to 1,500 µs | -6.50 to +4.73 | -10.39 to +9.12 | 86 to 190 | 125 to 140 |
| same, scratch copy | hold | -0.50 to +0.22 | -2.68 to +2.53 | 114 to 152 | 133 to 134 |

At 64 columns the fill leaves the stated 41 entries of its target (120 for
60 MB/s on two lanes, 134 for the full client) in both runs, and at full frame
it stays within them. The catch-up itself is clean, because the reader then
reads at exactly 15 in 16 and every frame takes 273 (1,092) cycles. The dip
to 83 entries at full frame comes from the 80 cycles in which the reader stops
while the hold is taken, and the scratch copy has it too (84). The scratch
copy still moves the fill by up to 18 entries either side of its target and
`TX_RATE` by about 2.5%, which is the fill term following the 19 entries (32
cycles of 0.6) that each stop holds back from a 60 MB/s client.

`rules_held_client_fill` holds out a middle member, so the hold stays in force,
and reads the fill of a full client every 5 µs from 1,000 to 1,400 µs. On the
RTL it fails 10 of 81 reads:

```
FAIL  read 0x4000 (line 40): read 11927552, expected 6094848 to 11468800
FAIL  read 0x4000 (line 90): read 5898240, expected 6094848 to 11468800
115 passed, 10 failed
```

that is 182 and 90 entries against 93 to 175, and on the scratch copy all 125
checks pass. It is listed in `tests/cases/known_misses.txt`. The same
scenario at 256 columns and 84 MB/s (a copy not committed) passes on both,
with the fill at 134 to 199 on the RTL and 144 to 190 on the scratch copy
against a target of 168.

## Fix

Reload from the first frame only in the first window after the group goes
live. A flag set at the restart from `!running` and cleared at the next
whole window does it:

```
first_window <= !running;                    (at every window restart)
if (frames == 5'd1 && first_window) begin    (the single-frame reload)
```

The divider then sees whole windows. A window holds 6 or 7 stops at 64
columns, 4,368 + 32 x 6 = 4,560 or 4,592 cycles (4,561 and 4,593 in the
trace) against 4,569, so the rate is within +0.2% and -0.5%, and 23 or 24 at
full frame, 18,212 or 18,244 against 18,222, within +0.06% and -0.12%. For a
60 MB/s client on two lanes that moves the fill by at most 3.6 entries at 64
columns and 0.8 at full frame, where the single frame moves it by 44 and 10.
A rate step then takes a whole window to reach the divider, as the design
assumes for the catch-up. In the first window of the catch-up (853 to 1,030
µs, and 1,290 to 1,700 µs at full frame) the scratch copy's fill reaches 159
and 158 entries, 39 and 38 above its first target of 120, against 154 and
148 on the RTL, whose single frame shows the faster reading a window
earlier. That is the window lag that the stated 41 entries allow for.

## After the fix

The fix went into `rtl/core/rate_window.v` at 7fcfca1 exactly as above, and
the three traced runs were repeated there with the commands below. Every
figure of the scratch copy's rows is reproduced, to the last digit, and all
three scenarios pass (57, 59 and 125 checks). `rules_held_client_fill` left
the listed misses, and `make ci` at 7fcfca1 passes with 71 scenarios and two
listed misses.

| Run | Phase | Divider % | `TX_RATE` % | Fill | Target |
|---|---|---|---|---|---|
| `rules_latest_held_skew` | guard | +0.07 to +0.46 | -1.24 to +1.31 | 110 to 128 | 120 |
| | hold in grace time | -1.70 to +0.09 | -3.78 to +3.13 | 94 to 143 | 118 to 120 |
| | capped hold | -0.52 to +0.19 | -2.53 to +2.34 | 102 to 137 | 119 to 120 |
| `rules_latest_held_skew_full` | hold in grace time | -0.43 to -0.03 | -5.38 to +1.99 | 84 to 135 | 119 to 120 |
| | capped hold | -0.12 to +0.06 | -2.55 to +2.23 | 102 to 136 | 120 |
| `rules_held_client_fill` | hold | -0.50 to +0.22 | -2.68 to +2.53 | 114 to 152 | 133 to 134 |

The fill now stays within 41 entries of its target in every phase of the
three runs. What is left is the ripple of each reader stop, up to 26
entries and about 2.5% of `TX_RATE`, and the dip while the hold is taken.

## Runs

At 1d0941c, with `build/` linked to a build folder of its own:

```
make sim-rate-trace SCENARIO=tests/cases/rules_latest_held_skew.scn
make sim-rate-trace SCENARIO=tests/cases/rules_held_client_fill.scn
make sim-rate-trace FRAME_COLUMNS=256 SCENARIO=tests/cases/long/rules_latest_held_skew_full.scn
python3 tb/rate_trace_summary.py build/tb/rate64/rules_latest_held_skew.rate \
  --phase guard:320:515 --phase grace:560:845 --phase catch-up:950:5540 --phase after:5740:6250
python3 tb/rate_trace_summary.py build/tb/rate256/rules_latest_held_skew_full.rate \
  --phase guard:500:895 --phase grace:950:1280 --phase catch-up:1700:6050 --phase after:6800:9000
python3 tb/rate_trace_summary.py build/tb/rate64/rules_held_client_fill.rate \
  --phase guard:250:415 --phase hold:600:1500
```

`rules_latest_held_skew` and `rules_latest_held_skew_full` pass (57 and 59
checks), and `rules_held_client_fill` fails as above. The full-frame run took
120 s for 9 ms beside the other two. At the same commit, `make sim-all
TB_JOBS=3` gives 70 passed, 0 failed and 3 listed misses
(`client_disable_enable`, `rules_held_client_fill`, `trace_overrun`), and
`rules_latest_held_skew_full` passes on the full-length build
(`build/tb/long`, through `tb/run_scenarios.sh` with the long runs' list of
misses) in 72 s. The scratch copy is rtl/ of 1d0941c with the two lines above,
built with the same testbench files and `+define+TB_RATE_TRACE`, and run on
the same three scenarios. The autocorrelation figures were worked out
from the traces' once-a-microsecond lines with numpy outside the committed
script.

Not checked: the 16-member full-rate client at full frame while a hold is in
force, the ASIC mapping, the whole of `make sim-long` and `make ci` with the
new scenarios, and the full set of scenarios on the scratch copy, so the fix
may still move another scenario. The catch-up start, where the divider lags
the faster reading by a window in both forms, was not looked at beyond the
figures above. The earlier figures of -3.2% to +3.9% and 350 µs have no
recorded run, so they were not reproduced as such.
