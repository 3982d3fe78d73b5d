# First data column after a squelch

*Verification*, section What it checks, says that after alignment and
after every squelch the first data column must be the first client byte of
a group frame that the latest provisioned member has already carried. On
the RTL side this is the demapper's rule (*Microarchitecture*, section Group
path): `group_live` is set only from a group frame start, and flag bit 0
marks the first FIFO entry after the group became live, so the transmitter
drops what it held before. The model applied the rule only after a client
enable. After any other squelch a first column that matched no group frame
set the client to lost without a note, and the next column that started a
frame was taken as the restart, so a receiver that sent a stray column ahead
of a correct restart passed.

`ClientCheck::column` (`model/vcat/checks.cpp`) now counts such a column as
a bad start, as it already did after a client enable, whenever the
disturbance in force allows no wrong byte (errored FAS, a short run of
errored MFAS, a failure at the EOS packet, a re-formation for a held
member, or none). A column that follows wrong data inside a disturbance that
allows wrong bytes is still searched past. A first column for which no
group frame has been carried keeps its own note, and is no longer counted
twice. The markers, the disable and enable handling and the transmitter
side of the model are unchanged.

The ideal receiver of the self-test has a broken variant
(`STRAY_RESTART_COLUMN`) that sends one column of wrong bytes ahead of the
first column of every start. On `restart_after_squelch`, a new scenario in
which two groups with clients of 3 and 2 lanes are squelched by errored FAS
and by two errored MFAS in a row, and then by errored FAS on two members at
once, it gives:

| Model | Sound receiver | Stray column ahead of each start |
|---|---|---|
| release (`checks.cpp` at 1a1f60a) | 112 passed | 112 passed |
| with the restart check | 112 passed | 110 passed, 2 failed |

```
FAIL  client 0 bytes follow the source: 92001 bytes checked, 3 starts, 0 wrong, 2 bad starts; restart matched no group frame at 424.16 us; restart matched no group frame at 881.04 us
FAIL  client 1 bytes follow the source: 64078 bytes checked, 3 starts, 0 wrong, 2 bad starts; restart matched no group frame at 409.17 us; restart matched no group frame at 866.07 us
```

The first start of each client falls inside the provisioning, which allows
wrong bytes, so only the two later ones count. The model's self-test
(`build/model/model_test tests/cases`) now runs the scenario with both
receivers and passed 81 checks.

On the RTL, `restart_after_squelch` passed in the short-frame testbench,
in the `make sim-all TB_JOBS=3` run of the bridge change
(`runs/io-registers.md`, Bridge flags) and again on the release's bridge,
each client with 3 starts and 0 bad starts, and every restart within 50 µs
of its disturbance:

```
PASS  client 0 carries data again after errored FAS on member 1: after 47.87 us, limit 324.84 us
PASS  client 1 carries data again after errored MFAS on member 10: after 33.01 us, limit 311.46 us
PASS  client 0 bytes follow the source: 91353 bytes checked, 3 starts, 0 wrong, 0 bad starts
```

Not checked: a squelch by a client FIFO underflow, which no scenario
provokes, and a restart after a disturbance that allows wrong bytes, where
the first column may still be searched past.
