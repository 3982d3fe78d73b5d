Verification
============

Scenario files
--------------

A scenario is a plain text file in ``tests/cases`` with the extension
``.scn``. It describes the line card (sides, groups, members and their
clients), the host's register script and the faults to inject, all in one
place, so that the reference model can both drive the receiver and predict
what it must do. Each line holds one statement, and everything after ``#`` is
a comment. Times are in microseconds of simulation time, and numbers may be
written in decimal or as ``0x`` hexadecimal.

A short example with one group of three left members:

.. code-block:: text

   frame_columns 64
   seed 11
   end 600

   group 0 ppm 10 rate 90 lcas
   member 0 group 0 sq 0 delay 0
   member 1 group 0 sq 1 delay 37
   member 2 group 0 sq 2 delay 300
   client 0 lanes 3 first 0

   at 20 provision
   at 300 check_group 0 aligned
   at 500 check_counters

The first statements set up the run and the line card:

.. list-table:: Setup statements
   :header-rows: 1

   * - Statement
     - Meaning
   * - ``frame_columns C``
     - ``FRAME_COLUMNS`` of the run (17 to 256, 64 in CI)
   * - ``seed S``
     - seed of the client sources, lane bit offsets and frame phases
   * - ``end T``
     - end of the run
   * - ``reset T``
     - ``reset_n`` is held low until ``T`` (2 µs if not given)
   * - ``reform T``
     - time a disturbed client is given to carry data again (derived per group if not given)
   * - ``side left|right ppm P``
     - frequency offset of that side's forwarded clock, within 100 ppm
   * - ``group G ppm P rate R [lcas|fixed] [gid random|ones|zeros] [mfi M] [swing S] [no_data]``
     - group ``G`` with its source offset, its client rate in MB/s, its control mode, its GID pattern and the MFI of the frame sent at time 0. ``swing S`` adds ``S`` to Cn in odd group frames and takes it off in even ones, so Cn changes in every frame. ``no_data`` marks a group that must never align.
   * - ``group G ppm P cn N [cn_phase F] ...``
     - the same with the client rate given as a mean of ``N`` bytes a group frame, which the sigma-delta keeps exactly at any offset, so ``cn 1`` gives Cn 1 in every frame. ``cn_phase F`` starts the sigma-delta at the fraction ``F`` instead of one taken from the seed, which places the frames of a lower Cn.
   * - ``member I group G [sq S] [delay D] [offset B] [idle] [unprovisioned]``
     - member ``I`` of group ``G``, its SQ, its delay in bytes of extended position, the bit offset of its bytes on the lane, whether it starts idle, and whether the host leaves it out of the provisioned set
   * - ``client G lanes L first F``, ``client G unconfigured``
     - output lanes of the client of group ``G``. An unconfigured client is checked like any other, but ``provision`` leaves its ``CLIENT_CONFIG`` at 0, so it holds no lanes until a ``client_config`` write gives it a range.

Members that are not declared send 0x00. A delay ``D`` sends frame ``n`` of the
member when a member with no delay sends frame ``n + D div FRAME_BYTES``, plus
``D mod FRAME_BYTES`` byte times, so two members on one side whose delays differ
by whole frames start their frames on the same clock edge.

Timed statements begin with ``at T`` and must be in time order:

.. list-table:: Timed commands
   :header-rows: 1

   * - Command
     - Action
   * - ``provision [I ...]``
     - reads ``ID`` and ``VERSION``, then writes ``MEMBER_CONFIG`` of every provisioned member and ``CLIENT_CONFIG`` of every client. With member numbers it writes only ``MEMBER_CONFIG`` of those members, which provisions them again after ``deprovision``.
   * - ``client_off G``, ``client_on G``
     - writes ``CLIENT_CONFIG`` of client ``G`` with the lanes the register holds when the write is issued and the enable cleared or set
   * - ``client_config G L F on|off [refused C]``
     - writes ``CLIENT_CONFIG`` of client ``G`` with lane count ``L``, first lane ``F`` and the enable. The model decides by the lane rules whether the write is taken, and the report fails where that differs from the scenario's statement (taken, or refused with code ``C``).
   * - ``check_client G``
     - reads ``CLIENT_CONFIG`` and ``CLIENT_REFUSALS`` of client ``G`` against the writes the model has taken and refused
   * - ``watch_lanes``
     - from now on, checks every marker slot of every output lane against the client that holds the lane
   * - ``write A D [status S]``
     - register write, with the expected status (0x00 if not given)
   * - ``read A [equals V] [mask M] [range L H] [delta D] [step L H] [status S] [within T]``
     - register read with an expected value, range, or step from the previous read of the same address (exact, or between ``L`` and ``H``), the expected status (-1 for any, with 0 data when it is not 0x00) and a response time limit
   * - ``request OP A [D] [status S]``
     - a request with opcode ``OP``, expecting status 0x03 unless given
   * - ``check_errors``
     - reads ``ERROR_COUNT`` against the answers with an error status since power-on or the last bridge reset
   * - ``check_counters``
     - reads the error counters of every provisioned member and the overflow counters of every group and client, and compares them with the model's prediction
   * - ``check_group G aligned|unaligned``
     - reads ``GROUP_STATUS``, expecting the aligned and running bits and ``m``, or the aligned bit clear
   * - ``check_members G``
     - reads ``GROUP_MEMBERS`` against the provisioned and active sets
   * - ``check_skew G [D]``
     - reads ``GROUP_SKEW`` against the delays of the provisioned members, or ``D``
   * - ``check_latency G``
     - reads ``GROUP_LATENCY`` against its bound
   * - ``check_cause G BITS [exact]``
     - reads ``GROUP_STATUS`` and expects no drop cause outside ``BITS`` (bits 31:16, given shifted down), or with ``exact`` the cause field equal to ``BITS``
   * - ``check_member I``
     - reads ``MEMBER_STATUS`` of member ``I`` and compares ``HELD`` and MST OK with the model's prediction
   * - ``check_resizes G``
     - reads ``GROUP_RESIZES`` against the changes predicted so far
   * - ``fas_errors I N [mfas R]``
     - errors the FAS of member ``I`` in ``N`` consecutive frames, starting at the next frame or at the next one with MFAS mod 4 = ``R``
   * - ``mfas_errors I N [gap G]``
     - errors the MFAS of member ``I`` in ``N`` frames, each followed by ``G`` good frames (1 if not given, so the errors are isolated, and 0 for ``N`` errored frames in a row), with the FAS left good
   * - ``jc_errors I N``
     - errors the JC CRC of member ``I`` in ``N`` consecutive frames
   * - ``vcoh_errors I N``
     - errors the VCOH CRC of member ``I`` in ``N`` consecutive packets
   * - ``bit_errors I N``
     - flips one payload bit of member ``I`` in each of ``N`` consecutive frames
   * - ``fill_extremes G N``
     - for ``N`` frames, every member of group ``G`` uses fill of 0 and 2 bytes in turn where it would use 1
   * - ``member_off I``
     - member ``I`` sends 0x00 from now on
   * - ``member_on I [delay D]``
     - member ``I`` picks up its schedule again, with a new delay if given (the member's frames then start ``D`` bytes after the undelayed schedule, as in ``member``)
   * - ``clock_stop left|right``, ``clock_start left|right``
     - stops and restarts that side's forwarded clock
   * - ``grow G I [fail_at_eos N]``, ``shrink G I``, ``dnu G I``
     - adds idle member ``I`` to group ``G``, or removes active member ``I`` with IDLE or DNU, by the handshake. ``fail_at_eos N`` errors the FAS of the new member in ``N`` frames from the first frame of the packet that switches it in with EOS.
   * - ``domain_reset D T``
     - holds domain ``D`` (``core``, ``lane_l``, ``lane_r``, ``tx`` or ``sdram``) in reset through ``DOMAIN_RESET`` for ``T``, then releases it and sends three reads of that domain right behind the release
   * - ``deprovision I``
     - writes ``MEMBER_CONFIG`` of member ``I`` to 0
   * - ``hold_reset D T [offer K | waiting] [A]``
     - holds domain ``D`` (``bridge`` or any of ``domain_reset``) in reset for ``T`` through its reset cause, without the host, and times the first of the three reads so that its last byte is offered ``K`` bridge cycles after the domain's reset output falls (0 if not given), or is waiting before the release. For the bridge the read is of ``ERROR_COUNT``, and its whole request is held back. For the core the three reads go to core register ``A`` if given, which must read 0 after the reset (a counter or ``PEAK_DELAY``).
   * - ``upset I [parity|data]``
     - flips the parity bit, or a data bit, of a stored byte in member ``I``'s deskew buffer that carries a client byte and has been written but not read
   * - ``parity_burst G M N [payload]``
     - flips the parity bit of ``N`` bytes in a row, from the first byte of a group frame that no member of group ``G`` has begun, in the deskew buffer of every member in mask ``M``, each one just after it is written. The members of one group read the same positions in the same cycles, so the errors of all of them fall in the same cycles. With ``payload`` only the bytes of payload columns are flipped.
   * - ``check_parity I``
     - reads ``PARITY_ERRORS`` of member ``I`` against the model's prediction
   * - ``check_member_status I``
     - reads ``MEMBER_STATUS`` against the model's in frame, MST, active, CTRL, SQ and, for a GID of ones or zeros, GID
   * - ``check_peak I [V [T]]``
     - reads ``PEAK_DELAY`` against the largest distance of member ``I`` behind its group's leading member since the last clear, and against ``V`` within ``T`` bytes (8 if not given) where ``V`` is given
   * - ``check_cn G [kept]``
     - reads ``GROUP_CN`` against the Cn of the frames that the latest member started in the last 60 µs. With ``kept`` every one of those frames must be demapped with a kept Cn, and the read must equal it.
   * - ``check_live_cn G N``
     - the first frame of group ``G``'s latest live period, as the demapper's rate window takes it, must have Cn ``N``. It checks the premise of a scenario, not the receiver.
   * - ``trace_select M0 M1 M2 M3``
     - writes ``TRACE_SELECT`` with member ``Mc`` in channel ``c``, or the channel disabled where ``Mc`` is ``-``
   * - ``trace_trigger host|frame I|multiframe I|lane I|clock left|right [post P]``
     - writes ``TRACE_TRIGGER`` with that event and ``TRACE_POST`` with ``P`` (0 if not given)
   * - ``trace_arm [ignored | preset W]``, ``trace_stop``, ``trace_force``
     - writes ``TRACE_CONTROL`` with the arm, stop or trigger command. ``ignored`` marks an arm that the receiver must not take (while armed, or before the controller is ready), so the model keeps the setup of the arm before it. ``preset W`` has the testbench move every channel's ring position to ``W`` words before the end of the ring as soon as the arm has cleared it (``W`` a multiple of 256), which needs the measurement build.
   * - ``check_trace C [gaps N] [blocks B [end E]]``
     - reads ``TRACE_RING``, ``TRACE_STATUS``, and ``TRACE_WRITE_POSITION`` and ``TRACE_TRIGGER_POSITION`` of channel ``C``, then reads channel ``C``'s whole ring with one burst read and compares the capture with the lane bytes of its member, as described below. With ``blocks B`` only the first ``B`` blocks of the ring are read, and the preset words at its end before them, so the capture must lie inside those. Without a preset, ``end E`` reads the last ``E`` blocks of the ring as well, so that a capture that wrapped is compared across its wrap from ``E`` blocks before it to its write position.
   * - ``trace_readback A L [status S] [rate R] [unwritten] [capture]``
     - one burst read of ``L`` blocks from word address ``A``, with the expected status (0x00 if not given) and, for status 0x00, a rate of at least ``R`` MB/s. With ``unwritten`` every word must read as a word the SDRAM model has never stored. With ``capture`` the read lies in the ring of a channel of the last arm while the capture writes it, and every 8-word burst must be wholly one lap of the ring, as described under Trace capture below.
   * - ``sdram_stall T``
     - holds the SDRAM controller's command port not ready for ``T``, as a memory that cannot keep up would
   * - ``check_overruns``
     - reads ``TRACE_OVERRUNS``, which must equal the runs of lost words that ``check_trace`` found in the rings of every enabled channel since the last ``trace_arm``
   * - ``measure_start``, ``check_rates``
     - open and close a measurement window, in which the rates, occupancy, fill and latency of `Full-length runs`_ are checked. They need the measurement build.
   * - ``expect_squelch G``
     - the client of group ``G`` must send its last data column within 100 µs of now and then a marker with the fault bit, given on the line of the loss that should squelch it
   * - ``expect_wrap``
     - given after ``trace_arm``, every enabled channel must wrap within the bounds described under Trace capture below, and the result gives the first 1 µs sample at which its wrapped bit was set. It needs the measurement build.
   * - ``expect_catch_up G B``
     - while a member of group ``G`` is held out, ``GROUP_LATENCY`` must fall to ``B`` bytes or below no later than the return time that the model states for the hold in force now, and the result gives the first 1 µs sample at which it did. It needs the measurement build.

Reference model
---------------

The reference model (``model/vcat``) is a C++ program that plays the line
card and the host and predicts what the receiver sends. It is written from
the member interface and receiver interface documents only, so it checks the
RTL independently. The top-level testbench calls it through the C functions
of ``vcat_model.h``.

Line card
~~~~~~~~~

Each client has a pseudo-random byte source that the model can index at any
byte number. For every group frame the model computes Cn by a sigma-delta of
the client rate against the group's frame rate, maps the client bytes with
GMP into ``P = m * PAYLOAD_BYTES`` positions and deals them out byte by byte
in SQ order. Each member frame carries FAS, MFAS, its part of the VCOH packet
(MFI2, CTRL and SQ, GID, CRC-8), the JC bytes with the Cn of the next group
frame on every member of the group, and PSI 0x08.

Frame timing is kept in absolute time for each group, from the group's
source offset. At the end of every member frame the model picks 0, 1 or 2
fill bytes so that the next frame starts as close as possible to its
scheduled time on that side's lane clock. Members on opposite sides
therefore keep the same long-term frame rate, and their frame starts differ
by less than a byte from the schedule. When a clock stops, the members of
that side pick up the schedule where it stands once the clock returns, so
the frames sent during the stop are lost.

The handshake follows the member interface. A grow sends ADD with SQ ``m``,
waits for MST OK in a reverse overhead word, then sends EOS on the new member
and NORM on the old EOS member, and waits for RS-Ack to toggle. A shrink
sends IDLE on the member, renumbers the members above it and waits for the
toggle. Every step has 1 ms to be answered.

What it checks
~~~~~~~~~~~~~~

Every data column of a client must continue the client's source byte by
byte. After alignment, and after every squelch, the first data column must
be the first client byte of a group frame that the latest provisioned member
has already carried, at or after the last byte that was checked, so no byte
is repeated. A tx reset holds the output lanes at 0 and loses the bytes in flight and the core keeps writing
whole entries, so after it the stream may resume at any later byte. Payload
bit errors that the model injects are expected in the output at the client
byte that they hit.

Each data byte must leave within 20 µs of the time at which the latest
included member carried its group frame position, and never before it.
Markers must carry lane indices 0 to ``L - 1`` and the client number, and a
fault marker must never stand between two data columns.

Faults (member loss, clock stop, a reset, a host change of the provisioned
set) are disturbances of the groups that they touch. A failed idle member
disturbs no group once the group has aligned. A group that drops while one of
its provisioned members is out of frame stays disturbed until that member is
back. While a group is disturbed, and for its skew plus 150 µs
after the disturbance ends, squelches are allowed, and so are wrong bytes until
the client restarts. Outside disturbances both are failures.

A client disabled with ``client_off`` is disturbed from the write until it
carries data again after ``client_on``, and only that client. Squelches are
allowed, but wrong bytes are not, because its group keeps running. From 10 µs
after the disabling write is issued until the enabling one, the client must
send no data column and no marker without the fault bit. After ``client_on``
its first data column must be the first client byte of a group column that
the latest member carried no earlier than 20 µs before the write, at or after
the byte where the client stopped, and from then on it must continue the
source byte by byte. Stale bytes from the demapper's data line would start
the client at a column carried before the disable, and a repeat would start
it below the byte where it stopped, so both fail.

From the disabling write until that first data column, the client's marker
columns must come one marker period (2,048 slots, 46.08 µs) apart, within a
slot, and the first data column must come within a period of the last
marker. A decoder that lost the client's alignment while it was disabled
sees a gap of two periods or more, so this fails when the lanes drop the
markers. The first data column must also fall within the re-enable timing
of the receiver interface, 4.2 µs to 5.6 µs plus three column periods after
the write reaches the core. The model sees the write only between its issue
and its response, so it takes the lower bound from the issue and the upper
from the response, which loosens both by the bridge's latency (0.3 µs to
3 µs in the scenarios). An enable followed by another disable with no data
in between fails as well.

The model keeps ``CLIENT_CONFIG`` of every client as the core holds it, and
takes each write to it in the order of issue, which is the order in which
the bridge delivers them. It refuses a write by the lane rules of the
receiver interface (section Client output lanes), keeps the register, and
counts the refusal with its reason code, the lowest one where a write breaks
two rules at once (for example a new range past lane 15 for an enabled
client). Code 1 needs the enable set both in the register and in the write,
so a write that clears the enable and moves the lanes is taken.
``check_client`` then reads ``CLIENT_CONFIG`` and ``CLIENT_REFUSALS``
exactly, and a refused write must answer with status 0x00, since the status
table has no other code for it. A refused write changes nothing else, so a
refused write that would clear the enable leaves the client running, and a
squelch is then a failure.

The model also keeps which client holds each output lane. Every client holds
the range in its register, enabled or not, from the write that sets it until
a write changes it or a core reset clears it. A tx reset leaves the ranges
as they were. With ``watch_lanes`` the testbench hands the model every marker
slot of every locked lane with a known slot count, with the data symbols the
lane carried since its previous marker slot. A held lane must carry its
client's marker with its index in the range, and a free lane an idle. A lane
that was certainly free since its previous marker slot must have carried no
data. After a write the owners are uncertain from its issue until 5 µs after
its response, and either the old or the new owner may show in that window.
The decoders lose lock during a tx reset and lock again on the markers after
it, so the check picks the lanes up again with the same owners. Every lane
must have been checked at least once while certain, and a core reset during
the watch fails the check, because the model does not follow the owners
through it.

A client that gives up its lanes ignores the columns the decoder hands it
from then until its next marker column at least 5 µs after the write, since
the client that takes the lanes may send data before its first marker there,
and the decoder still counts those lanes as the old client's. Where that
marker column comes while the client is disabled, its new lanes are placed
before any data, and its next enable is checked as any other re-enable. A
client enabled on new lanes before their first marker cannot be seen before
that marker, so its first data column may start at any byte of a column that
the latest member carried no earlier than 20 µs before the enable, at or
after the byte where it stopped. Only the lower bound of the re-enable timing
applies to it, and the marker period check stops at the write that moves its
lanes. The report counts both cases, and for the second gives the longest
time from the write to the first marker on the new lanes. A client of the
scenario that is never enabled must send no data and no marker without the
fault bit, and once it has held a range for three marker periods its markers
must have been seen. A client enabled
with a lane count of 0 carries no data, so no first data column is awaited.

A member outside every provisioned set sleeps, so ``check_member_status``
expects exactly 0x00000050 for it, and errors injected into it are not
counted. A ``deprovision`` of a member that is in frame is a loss of frame
and of multiframe of that member for trace capture, with the event window
from the issue of the write to its response, as for the host trigger.

A burst of errored FAS and a failure at the EOS packet leave the payload
intact, so the receiver can drop the group before any byte of the outage
reaches the client. For these the model allows the squelch but no wrong
byte. Every data column must either continue the client or be the first
column of a restart at a later group frame. This is what catches a group
that demaps a packet with a member that was out while it was read. After each
disturbance the client must carry data again within 200 µs plus the group's
skew plus 16 group frames. A group marked ``no_data`` must never send data
or a marker without the fault bit.

Counters are predicted from what the model injected. A count becomes exact
once the latest provisioned member has carried the errored byte and 30 µs
have passed, and may lag by the injection count before that. Every errored
FAS seen in frame counts, including the fourth one, which declares out of
frame. The framer then hunts and sees no more of the burst, so a burst of
``N`` frames adds ``min(N, 4)`` to ``FAS_ERRORS`` and, for ``N`` of 4 or
more, one to ``OOF_EVENTS``. The packet and JC copy cut by the member's
return may each be read once with a bad CRC. ``JC_ERRORS`` counts every bad
copy on an active member, even when another member's copy was good. A member loss, clock
stop or lane reset leaves the member's error counters without an upper
bound. It adds one to ``OOF_EVENTS`` of a member that was carrying data, or
up to two across a clock stop or lane reset. A core reset clears every core
counter, and ``MEMBER_CONFIG`` and ``CLIENT_CONFIG`` as well. The host reads
both at 0 10 µs after the release and writes them again 10 µs later.
``PARITY_ERRORS``, ``GROUP_OVERFLOWS`` and ``CLIENT_OVERFLOWS`` must stay 0.

An errored MFAS is the expected value XOR 0xA5, which is never the expected
value and differs in its low bits as well, so a framer that took it for its
count would write the frame into another slot. Every errored MFAS seen in
frame adds one to ``MFAS_ERRORS``. Isolated errors (``gap`` of 1 or more)
leave the member in frame and ``OOF_EVENTS`` unchanged, and they never
disturb the group, because the framer addresses by its own MFAS count. A
squelch or a wrong, lost or repeated byte is then a failure. Two errors in a
row take the member out of frame at the second, which adds two to
``MFAS_ERRORS`` and one to ``OOF_EVENTS`` and disturbs the group like a burst
of errored FAS until it re-forms. A third error in a row falls while the
framer hunts and is not counted. From the fourth on, the framer may find
frame again on an errored MFAS and take it as its count, which the
specification leaves open, so the model leaves the member's counters without
an upper bound and allows wrong bytes.

Failed members follow the outcome table of the receiver interface. The
model keeps, per group, whether the reader has certainly aligned (the client
has carried data since the group last started), certainly not aligned, or
either. A group has certainly not aligned until four group frames after its
provisioning, after the start of a disturbance that drops it, or after the
return of a member that its start waits for. Nor has it while a provisioned
member's VCOH CRC has been errored in every packet since then.

The model takes a member out of frame two to five group frames after
``member_off``, one to ``N`` + 5 group frames after ``fas_errors I N`` and
one to ``N`` + 2 after ``mfas_errors I N gap 0``, and within 10 µs of a clock
stop or lane reset. Where the group has certainly not aligned at the latest of these
times, the failure is a disturbance that lasts until the member is back, and
the drop cause is bit 24. Where the group has certainly aligned at the
earliest of them and the member is not active, the member is held out and
nothing is disturbed. Otherwise both outcomes are allowed. To place a
failure before alignment for certain, a scenario keeps the group from
aligning with ``vcoh_errors`` on another member, given at or before the
provisioning, or stops the clock of the member's side within four group
frames of the provisioning.

For a held-out member the model applies the delay rule of the receiver
interface with the delays it sends. For the readmitted bound it counts the
exclusions and readmissions that have certainly happened since the group may
last have had no member held out, and for the held-out bound every one that
may have happened since the group certainly had none. ``check_member`` expects ``HELD`` 1 and MST FAIL while the
member is out, and the rule's value once it is back. While the member may or
may not be out of frame yet, 0 is allowed as well. After a return, 1 and 3
are allowed for ten group frames, plus 10 µs, plus the time in which the
member sends 200 bytes more than the reader must cover to reach its first
byte, and 30 µs more after a clock stop. Where the delay falls between the
two bounds, 0 and 2 are both allowed from then on. A drop of the group clears
``HELD`` of every member and the re-formed group takes every member in, so
``check_member`` expects 0 after a certain drop and allows 0 after a possible
one. MST OK is expected only when the group is undisturbed, the client
carries data and the member has settled. A member that is held out at the end
of the run must show MST FAIL there. A member that may be held out is left
out of the delays for ``check_skew`` and out of the latest member for the
check that no byte leaves early. For the 20 µs limit it counts with its delay
from before the failure, from the failure on, because the reader keeps that
place, and with its own delay from its return on, because it may be counted
again.

The held place counts only until the stated return time has passed. The
model takes it as the grace time (16,384 cycles, 327.68 µs) from the last
exclusion or readmission in the group that it knows of, at the latest time
at which it may happen, plus 1 µs for the scan round in which the hold is
taken, plus the reader's lag over 512 bytes divided by 1.9 bytes per µs,
plus 10 µs for the bytes already past the reader. The lag is the held place
less the latest member that certainly remains included, plus 72 bytes of
guard, 35 of hover and 48 for every exclusion and readmission since the
group may last have had no member held out. From then on every byte must
leave within 20 µs of the latest included member, so a reader that does not
close up, or closes up too slowly, fails the latency check. Until then
``check_latency`` also accepts ``GROUP_LATENCY`` up to the lag. A member lost
with its side's clock or in a lane reset keeps the reader waiting behind it
until it is excluded, which may take 2 µs, so its lag also counts the bytes
that the other side writes meanwhile (90 at 45 MB/s).

The bounds of the delay rule take the capped hold into account. The model
takes the hold as whole when the member has settled before the grace time of
the last exclusion or readmission that had certainly happened by its return
can have ended. Otherwise the readmitted bound is also at most ``R`` + 416,
with ``R`` the latest member that is certainly included, and once the return
time has passed by the member's return the held-out bound is also at most
``R`` + 456, with ``R`` the latest member that may be included. A member
more than 15,360 bytes, plus or minus the skew tolerance, ahead of the
latest included member is expected at ``HELD`` 3, and one as far behind the
earliest at ``HELD`` 2.

A member that is expected at ``HELD`` 2 within the skew limit drops its group
between 327.68 µs after its return and 327.68 µs plus 2 µs after it has
settled. The model treats that as a clean disturbance (squelch allowed, no
wrong byte) after which the client must carry data again, and as a drop of
the group, after which every member is in the re-formed group. Where
``HELD`` 2 is only one of the allowed values, or another member was excluded
or readmitted since the return, the drop is allowed but not required.

Trace capture
^^^^^^^^^^^^^

The model keeps every byte that each declared member sends on its lane,
fill bytes included, with the time it was sent. For ``check_trace`` it
rebuilds the channel's capture from the ring, oldest word first, by the rules
of the receiver interface, and looks for it in the lane bytes of the member
that the channel had at the last ``trace_arm``. The capture must match byte
for byte from its first byte to its last. The lane receiver delivers no
bytes while it searches for the byte boundary, so a capture across a
realign, a lane reset or a clock loss has a gap. ``gaps N`` allows ``N``
places where the capture skips forward in the member's bytes, and any other
difference fails. After a gap the capture resumes where its next 16 bytes
were sent. When fewer than 16 bytes were kept between two gaps, as with one
word between two runs of a stall, the model resumes at the next 16 bytes
after them and places the kept bytes between the two gaps, whole words
first and on the word grid of the bytes before the gap. The kept bytes must
have been sent there, so a changed, repeated or stale word still fails. The capture must not be empty, the status must show
stopped, and ``TRACE_RING`` must be the ring size of the build.

When the trigger is a loss of frame or of multiframe of a member, or the
host trigger, the model also checks the trigger position by the rule of the
receiver interface. The event byte is the last FAS byte of the fourth
errored frame in a row, or the first errored MFAS byte, that the model sent
after the arm, and for the host trigger the window runs from the issue of
the ``TRACE_CONTROL`` write to its response. When the capture stopped on its
post-trigger count (no ``trace_stop`` since the arm), the write position must
be the trigger position plus ``TRACE_POST``, rounded up to a multiple of 8,
modulo the ring size.

A lane loss has no event byte, and the receiver interface gives no rule for
its trigger position. The model checks what does follow from it: the trigger
cannot come before the loss, so the word at the trigger position was sent no
earlier than the loss less the time in which the channel's side fills 512
words. The loss is taken at the start of a lane reset or a clock stop of the
member's side, and the report gives how long after it the word was sent
(0.2 µs before it on the unaffected side in ``trace_trigger_lane``, and
after the relock on the side that was reset). The clock loss event gets no
position check.

No cause that the specification allows can overrun a capture at the top
level. Four channels need 180 MB/s (180.02 MB/s with the lanes 100 ppm
fast), and the host adds at most the bridge's 60 MB/s of burst reads, 240
MB/s against the 333 MB/s that the controller carries with writes first
(*Budgets*, section Trace capture). In the unit bench, with refresh
throughout and a readback of 152.8 MB/s that changes rows in the banks being
written, no write burst waited more than 49 cycles (0.49 µs). A side's
capture FIFO of 512 words lasts 45.5 µs divided by the channels on that
side, at least 11.4 µs with all four channels on one side, which is 23
times that wait. A stalled readback only fills its own FIFO and stops
issuing reads, a cut readback follows a reset or lost clock of the sdram
domain, and that reset stops the capture and leaves it unarmed, while a
lane reset or a lost forwarded clock empties the side's FIFO, which the
specification does not count as an overrun. ``trace_one_side_readback``
runs the heaviest load on one FIFO (four left channels, the left side 100
ppm fast, four burst reads back to back) and loses no word, and
``trace_overrun`` stays a listed miss. The overrun indication is covered by
the unit bench ``tb_trace_capture`` (a controller stand-in that takes a
burst only every 40 cycles, and one stalled for 60 µs) and at the top level
by ``trace_overrun_stalled``, which uses the testbench's stall hook.

We make the overrun with ``sdram_stall``, which
holds the controller's command port so that the capture FIFOs fill. A gap in
a ring counts as an overrun when it skips a whole number of words and its
skipped bytes were sent after a stall began and no later than the side's
FIFO time (as above) after it ended. Such gaps are allowed on top of
``gaps N``. When a stall since the arm lasted at least twice the side's FIFO
time while the channel was capturing, the status must show overrun and the
ring must have at least one such gap. The factor of two leaves room for the
writer's own buffer, whose size the specification does not give. Overrun
without any stall since the arm fails, and so does a stall gap without the
overrun bit. ``check_overruns`` then closes the loop, since every run of lost
words must be counted once and every count must be a gap in a ring.

A burst read must be answered within 50 µs plus 50 ns per data byte (a rate
of 20 MB/s). The model reports the rate of every burst read, data bytes over
the time from the first header byte to the last data byte.

A burst read with ``capture`` is checked against the laps of the ring. With
``s`` the member's first lane byte in the capture, lap ``k`` of ring
position ``p`` holds the bytes from ``s + 4 (p + k R)``. The model finds
``s`` from the first burst that occurs in the lane bytes sent within the
side's FIFO time of the arm's write, and then every 8-word burst of the
response must be exactly one lap, or the pattern of a word never written
(lap -1). A burst that is none of these fails, and the report gives the lap
of each of its words, so a burst read half before and half after its write
shows as two laps. The lap read must also not be stale, meaning the next lap
was sent more than twice the FIFO time before the request, and its bytes
must have been sent before the last data byte. The read must meet the
capture, with at least one burst that the capture wrote while the read ran,
and must end before any trigger or stop can have come, since the laps after
the capture's last word are never written.
``make sim-mixed-burst`` builds the testbench with ``TB_MIX_BURST``, which
makes the SDRAM model return word 7 of the first burst read within 2 µs of
its write as it was before that write, and passes only if
``trace_readback_overlap`` then fails on exactly one mixed burst.

``expect_wrap`` takes the channels' wrapped bits from ``tb_measure`` every
microsecond. A channel cannot wrap before its ring's words (``R``, or ``W``
after ``preset W``) were sent at the side's byte rate after the arm's write
was issued, nor later than that after the arm's response plus the side's
FIFO time and one sample. With the full ring the bounds are about 23 µs
wide, so the check tells a side 100 ppm fast from one 100 ppm slow, which
differ by 37 µs.

``GROUP_SKEW`` is allowed 8 bytes either way, since fill moves a member by up
to 2 bytes and the two sides' member FIFOs cross at different core cycles.
``GROUP_LATENCY`` must lie between 0 and 900 bytes, which is 20 µs at the lane
rate, or up to the held lag before the return time (see above).

``GROUP_RESIZES`` counts every good applied set that differs from the last
good set, the first one after a reset included, and RS-Ack toggles on
exactly those. A drop and re-form with the same set counts nothing. The
model allows one toggle for the first set after power-on or a core reset
and one for each change the line card sends (a shrink, a DNU removal, the
EOS step of a grow). A toggle beyond those, a toggle while the line card
waits for MST, or an aligned bit before the group's first toggle fails the
run. ``check_counters`` and ``check_resizes`` read ``GROUP_RESIZES``, which
must lie between the toggles seen so far and the toggles allowed, so it is
exact once every change has been acknowledged.

Each reverse overhead word must have its sync, a good CRC and a count one
above the word before it on the same side. Across a core reset that the
scenario issued, the count restarts at 0, and the first word seen after the
release may carry any count up to the number of whole words since the
release, because the decoder hunts first. A missing word anywhere else is a
count step error. MST must show FAIL for a lost member within 111 µs (the
100 µs limit plus two words), and at the end of the run the aligned bits and
MST must show every undisturbed group aligned with its members OK.

Every reverse overhead word is also checked against the model's view
wherever it is sure of it. The left and right words with the same count
must be equal. MST must show FAIL for a member outside every provisioned
set and for a lost member once the flag limit has passed, and OK for a
provisioned member whose group carries data undisturbed and that nothing
has touched for the group's re-form time. A member back with a new delay is
expected OK only after its group has started again, because it may be held
out until then. The aligned bit must be set while the group carries data
undisturbed, and clear for a ``no_data`` group and while an active member has
been lost for longer than the flag limit. These checks are skipped for 20 µs
after a write to ``MEMBER_CONFIG`` or ``DOMAIN_RESET``, and for a provision
or deprovision command from the command itself, because the bridge may take
its write some cycles later.

For the accesses right behind a domain's release, each answer must have
status 0x01 until the first one with status 0x00, which must carry the right
data, and no 0x01 may follow it. For the sdram domain they read
``TRACE_STATUS``, which must be 0 because the capture is gone and the
controller has not finished its power-up. The bridge answers one request at a time,
and ``check_counters`` alone queues about a hundred, so each response limit
runs from the later of the request's issue and the previous response. An
access to a stopped domain must be answered within the scenario's ``within``
limit of that time, and every other access within 50 µs of it. A bridge that
stops answering therefore still fails 50 µs after its last response.

``ERROR_COUNT`` must equal the number of answers with a status other than
0x00 since power-on or the last bridge reset, which the model counts as the
responses come in. ``MEMBER_STATUS`` is compared bit for bit, with every
unlisted bit at 0. While the member's group is not carrying data, or the
member is lost, the active bit is left open, since no active set is applied.

``PEAK_DELAY`` is predicted from a history of the included members' delays.
A member's distance is its delay less the smallest delay of the included
members of its group, and a member may be included while it is provisioned, on
and its side's clock runs. It is certainly included only when the model
also rules out that it is held out, and the certain distances are taken
against the smallest delay of the certainly included members. The read must
lie between the largest certain distance that was certainly taken and the
largest distance that may have been, with the skew tolerance on both sides.
A scenario can name the value as well, which narrows the range to it. A distance counts as taken 10 µs after a clear
when it was already in place, and the group's re-form time after it began
otherwise. A write to ``PEAK_DELAY`` clears it, whatever the data, and so
does a core reset.

An upset is counted once in ``PARITY_ERRORS`` of its member. An upset
always hits a payload byte, which the receiver passes on as read, so the
model expects no drop and no squelch, and accepts the client byte under a
data upset either as sent or with the bit flipped. The report says how many
were flipped. Every byte of a parity burst is counted once, and a read of
``PARITY_ERRORS`` must count at least the bytes that the latest member of
the group carried 10 µs before the answer (350 µs while a member of the
group is out or may be held out, since a hold can keep the reader up to the
skew limit behind), if the group ran throughout, and at most those it carried
before the answer.

A burst that covers overhead bytes rejects packets and JC copies by the
rule of *Receiver interface*, section Parity errors. The model counts one
``VCOH_ERRORS`` for each packet of a member in the burst with a VCOH byte
in it, at the packet's CRC byte, and one ``JC_ERRORS`` for each frame with a
JC byte in it on a member that is active in that frame, at JC3. A read
counts each of them within the same bounds as the burst's parity errors, taken
at that byte, and a member that may be held out adds to the upper bound
only. Where every active member's JC copy of a frame is rejected, by a burst
or by ``jc_errors``, the model demaps the next frame with the kept Cn,
position by position, and expects exactly those bytes, stuff bytes as 0x00,
and then the next frame from its first client byte. A restart search never
starts at such a frame. The report gives how many frames kept a Cn, how many
of them with a Cn other than their own, and how many of those the client
check went through byte by byte. ``check_cn`` expects the kept Cn as well.
With ``kept`` it counts only frames that the latest member has begun, since
a frame that only the earlier members have begun is not read yet and its JC
copies are not all in, and it fails where any frame of the window still
uses its own Cn. A read placed there checks the one value that ``GROUP_CN``
must show, the Cn of the group frame being read.

Held resets have the effects of ``domain_reset``. A reset of the bridge
clears ``ERROR_COUNT``, ``SCRATCH`` and ``DOMAIN_RESET`` and must touch no
traffic. The report fails a held reset whose domain reset was not seen to
rise during the hold and fall within 1 µs of its end, and an upset that the
testbench never took.

What it leaves out
~~~~~~~~~~~~~~~~~~

The model does not place a member in another group, so a member moved by
the host, which stays awake, is not tested at the top level.
It does not check the data symbols on a lane while its owner is uncertain,
nor which client's data a downstream receiver would take from a lane that
another client took since its last marker (see the lane scenarios below).
A range that the host writes while tx is held in reset is not tested.
``CLIENT_REFUSALS`` is not read past its wrap at 65,536 refusals.
It does not predict when the receiver aligns, only a bound on it, and
it does not predict ``LANE_STATUS``, ``LANE_REALIGNS``, ``TX_STATUS``,
``TX_RATE``, ``TX_COLUMNS``, ``TX_UNDERFLOWS`` or ``CLIENT_BYTES``, which
scenarios read without a check or with a range only. It has no model of the
output lanes, the USB FIFO chip or the SDRAM, which belong to the testbench.
It checks no upper bound on the trigger position of a lane loss, and no
trigger position at all for a clock loss, because the receiver interface
states neither. It does not predict how many runs of words a stall loses,
only that their count matches the gaps, and it does not compare the data of
a ``trace_readback``. A burst read cut by a reset of the sdram domain cannot
be reached from the host (see *Receiver interface*, section Burst read), so
the scenarios never cut one. The line card sends DNU only when a scenario
asks for it with ``dnu``, not on its own view of MST FAIL, because the
receiver may show every member of a dropped group as FAIL. It sends a
recovered DNU member as IDLE as soon as MST shows it OK, and makes at most
one change per packet, so every CTRL value is sent in at least one packet
before the next. Bit errors are injected only into payload bytes, and one
on a stuff byte of a frame demapped with a kept Cn would still be expected
as 0x00.

Self-test
~~~~~~~~~

``model_test.cpp`` checks the CRC-8 against its check value, the GMP rule
against the worked example of the member interface, the framing, fill and
overhead of the generated lanes, the placement and predicted counts of errored
MFAS, the drift between sides, and each handshake step. It checks the ``HELD``
prediction for a return with the same delay, one 200 bytes later and one
within the band, for a failure before alignment and for a drop for another
cause, and that ``check_member`` refuses wrong answers. For the latest member
of a group it checks the return time, also after a stopped clock, and that
the held place stops counting after it, ``HELD`` 2 and the re-formation for
a return after the catch-up, both outcomes for a return during it, and
``HELD`` 3 and ``HELD`` 2 without a re-formation beyond the skew limit on
either side. It follows a capture
with one word kept between two runs of lost words, and refuses it with the
kept word changed, sent before the gap or written twice. It puts a series of
``CLIENT_CONFIG`` writes through the lane rules and checks the reason code of
each, the register kept on a refusal, the lowest code where several apply,
and the lane owners after the writes taken, among them a move that clears
the enable, a range held by a client never enabled and lanes written to a
client enabled with a lane count of 0. It then runs the
scenarios through an ideal receiver (``loopback.cpp``) that frames the lanes,
checks MFAS against its own count, aligns on MFI, demaps and answers the host.
It shows that a wrong client byte, an RS-Ack that never toggles, an RS-Ack
toggled by a re-formed group (``resize_no_ack_on_failure``), a receiver
that loses frame on one errored MFAS (``mfas_errors``) and one that sends a
wrong column ahead of every start (``restart_after_squelch``) all fail the
run. It is
built and run from the project root with:

.. code-block:: sh

   g++ -std=c++17 -O2 -Imodel/vcat model/vcat/*.cpp -o build/model/model_test
   build/model/model_test tests/cases

The ideal receiver does not model domain resets, clock loss, idle member
exclusion or the lane registers, so the scenarios that need them are not part
of the self-test. It stops a group whenever one of its members is out of
frame, so it never applies a set with a failed member taken as DNU, and a
set check without the EOS rule cannot be shown to fail on it.

Tests from counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~

The nine ``resize_*`` scenarios named in the resize document's table come as
close to each counterexample as the line format and the host allow. Every
one runs with 64-column frames, checks the client against the model outside
and inside its disturbances, and reads ``GROUP_RESIZES`` against the
predicted changes. None of them can place a reader stall in a given core
cycle. Stalls come from the reader catching up with the latest member, and
``fill_extremes`` moves them against the apply.

.. list-table:: What each counterexample test reaches
   :header-rows: 1

   * - Test
     - What it drives
     - What it does not reach
   * - ``resize_active_fails_between_packets``
     - four errored FAS from MFAS mod 4 = 2, so the member is out of frame from the second FAS of a packet and back at its fourth, on the latest member and on a middle one
     - an outage shorter than two frames, since framing needs four errored FAS to lose frame and two good ones to regain it
   * - ``resize_regrow_after_dnu``
     - an active member fails, is removed with DNU, and a grow of it waits until it is back, then goes DNU, IDLE, ADD in three packets
     - a line card that breaks rule 7, which the model never plays
   * - ``resize_fail_recover_across_apply``
     - four errored FAS from MFAS mod 4 = 0 and 1, so the member is out while the first frame of a packet is read and back two frames later, with fill at both extremes
     - an outage of two core cycles around the apply
   * - ``resize_no_ack_on_failure``
     - the only active member lost and returned, then out of frame for two frames, with RS-Ack and ``GROUP_RESIZES`` checked to stay put
     - nothing left out
   * - ``resize_eos_member_fails``
     - four or five errored FAS from the first frame of the EOS packet of a grow, so the new member is captured as DNU at that packet's CRC byte, once on the latest member and once near the earliest
     - a failure that starts and ends within the packet's CRC byte
   * - ``resize_change_before_ack``
     - grow, shrink and grow again asked for at once, with no RS-Ack allowed while the line card waits for MST
     - a line card that does not wait for RS-Ack, which the model never plays
   * - ``resize_apply_same_packet``
     - grow, shrink of a middle member and grow back with most payload positions carrying data and no disturbance
     - nothing left out
   * - ``resize_grow_one_frame_off``
     - a one-member group at its full payload rate growing to two and shrinking back, so the old packet's last bytes carry data at every switch
     - a chosen stall pattern in the D cycles around the apply
   * - ``resize_cn_at_capture_distance``
     - Cn swinging by 20 in every frame through a grow and a shrink
     - a pipeline depth at the JC3 distance, which needs the 17-column frame (49 reads) and a build for it, while CI builds 64 columns (143 reads)

Tests of held-out members
~~~~~~~~~~~~~~~~~~~~~~~~~

The ``rules_*`` scenarios follow the outcome table and the return table of
the receiver interface (Failed members). The ones below cover the hold limit
and its grace time, and the rows of the design review's table that the top
level can reach. All run with 64-column frames, where the reader gains 2.05
bytes per µs on its members (0.9375 against 0.8965 bytes a cycle).

.. list-table:: Scenarios of the hold limit
   :header-rows: 1

   * - Scenario
     - What it drives
     - What it does not reach
   * - ``rules_latest_idle_brief``
     - the latest member, 1,000 bytes behind the next, lost for 140 µs and back with its old delay within the grace time, readmitted with no drop
     - a return in the last 70 µs of the grace time, which the model allows either way
   * - ``rules_latest_idle_held``
     - the same member out for 790 µs: ``GROUP_LATENCY`` during the grace time, during the catch-up and after the return time, then back with its old delay, ``HELD`` 2, cause bit 25 and the re-formed group with the member in it
     - nothing left out
   * - ``rules_latest_idle_reform``
     - the latest member 600 bytes behind the next, back with its old delay after the catch-up, ``HELD`` 2 and the re-formation, with members on both sides
     - a fault marker on the client during the re-formation, which can fall between two markers
   * - ``rules_idle_back_later_reform``
     - a middle member back 200 bytes later than the latest, re-forming the group as its new latest member (the example of the receiver interface)
     - nothing left out
   * - ``rules_idle_between_bounds``
     - a return within the band, where readmission and a re-formation after ``HELD`` 2 are both allowed
     - which of the two happens
   * - ``rules_latest_held_skew``
     - the latest member held at 10,300 bytes of skew, with ``CLIENT_BYTES``, ``TX_COLUMNS``, the FIFO fill in ``TX_STATUS`` and ``GROUP_LATENCY`` read during the catch-up and after the return time (about 5.96 ms)
     - the skew limit itself (15,360 bytes, 7.8 ms of catch-up), which is left to the full-length runs
   * - ``rules_held_return_beyond_skew``
     - two members held, one back 15,700 bytes ahead of the latest included member, which must stay at ``HELD`` 3 with no drop or overflow while the other is readmitted
     - a return within 28 bytes of the overflow distance, since the reader's hover makes the distance uncertain by more
   * - ``rules_held_lost_during_catchup``
     - a second idle member lost 100 µs into the catch-up and back, each change taking a new hold with its own grace time
     - a change in the last cycles of a grace time
   * - ``rules_held_drop_during_catchup``
     - an active member out of frame during the catch-up (cause bit 16), the group down until the held member is back
     - nothing left out
   * - ``rules_held_grow_shrink``
     - a grow of another member during the grace time and a shrink during the catch-up, with no hit
     - a resize while a held member shows ``HELD`` 2
   * - ``rules_two_held``
     - two members held at once, the second readmitted on the bound that the first exclusion widens
     - a cap of the hold, since neither is the latest member
   * - ``rules_held_client_fill``
     - a middle member held out, so the hold stays in force, with the fill of a full client (134 entries of target) read every 5 µs for 400 µs against the stated 41 entries. It failed until the rate window fix at 7fcfca1 (``runs/tx-rate-hold.md``).
     - the same at full frame, where the swing is a quarter as large

Tests of sleeping units
~~~~~~~~~~~~~~~~~~~~~~~

These scenarios follow the receiver interface, section Unprovisioned members
and unused groups. Reads placed right behind a write reach the core as the
next request after the write's response, which is the earliest access that
the host can make after a unit goes to sleep or wakes.

.. list-table:: Scenarios of sleeping units and disabled clients
   :header-rows: 1

   * - Scenario
     - What it drives
     - What it does not reach
   * - ``client_disable_enable``, ``client_disable_enable_phase``
     - client 1 disabled for 170 µs (167 µs in the second, at another marker phase) and for 30 µs while its group stays aligned and clients 0 and 2 carry on. While disabled: ``CLIENT_BYTES``, ``TX_COLUMNS`` and ``TX_UNDERFLOWS`` hold, ``TX_STATUS`` reads squelched with a fill of 0, the group reads aligned with no drop and ``TX_RATE`` is read. After the enable the counts step on from where they held, and the client restarts at a fresh column with no byte repeated.
     - a change of ``TX_RATE`` while disabled, because the group's rate is constant, and the first flag of the new FIFO entry, which is not seen at the ports
   * - ``client_reenable_marker_phase``
     - client 1 disabled and enabled six times and client 2 once, with the write reaching the core just after a marker slot (client 1 and the right-side client 2), and the first data column 12 slots before and 4 to 37 slots after a marker slot. Each disable spans a marker slot.
     - a first data column within 3 slots of a marker slot, which the scenario could not place
   * - ``gated_member_group``
     - a member that has always slept with frames on its lane, and another with 0x00 on it: every member register read, and written where it can be. Two groups that have always slept, one of them with an enabled client. Group 1 put to sleep by taking out both members, errored FAS sent to a sleeping member, and both members provisioned again, each step with reads right behind the writes, then the group forming with both members and ``PSI`` back at 0x08
     - the exact cycles ``S`` + 2 to ``S`` + 5, which the host cannot reach, and a member taken out and back in before it sleeps, which the interface rules out
   * - ``gated_trace_events``
     - an idle member and an active member taken out while in frame, as a loss of frame and a loss of multiframe trigger, with the trigger positions and the ``OOF_EVENTS`` that must not count, and both provisioned again
     - a member moved to another group, which stays awake, because the model cannot move a member between groups

Tests of output lanes
~~~~~~~~~~~~~~~~~~~~~

These scenarios follow the lane rules of the receiver interface, section
Client output lanes, and its table of group and lane resources. All five
share one line card: clients 0 to 2 of three running groups on lanes 0 and
1, 4 to 6 and 9 and 10, and an unconfigured client 3 whose group runs as
well, so that a write taken by mistake puts a running client on the lanes.
Every client is checked byte for byte throughout and ``watch_lanes`` checks
every marker slot. Each has a copy at full frame with the name ending in
``_full``, which ``make sim-full`` runs.

.. list-table:: Scenarios of output lanes
   :header-rows: 1

   * - Scenario
     - What it drives
     - What it does not reach
   * - ``lanes_moved_from_disabled``
     - client 1 disabled, its lane count written 0, lanes 4 to 6 free for three marker slots, then client 3 enabled on them and client 1 enabled on the free lanes 11 to 13 of the other side, with ``CLIENT_CONFIG`` and ``CLIENT_REFUSALS`` read after every write and ``TX_STATUS`` and ``CLIENT_BYTES`` of client 3
     - the enable a marker period after the range, which ``lanes_enable_after_free`` shows
   * - ``lanes_overlap_refused``
     - writes of client 3, disabled with no lanes, whose ranges overlap each running client, all of client 0's range and client 1's range while client 1 is disabled and holds it, writes of disabled client 1 over clients 0 and 2, and a range of client 3, which it holds with the enable clear, refusing client 1. Each must be refused with code 2 and leave every register and client as it was.
     - an overlap refused while the other client is being enabled, since the host cannot place two writes in one core cycle
   * - ``lanes_change_enabled_refused``
     - lane count and first lane changes to free lanes written to enabled clients 0 and 2 with the enable kept set, all refused with code 1 and the clients running on. Ranges that end past lane 15 on disabled client 3 (``F`` + ``L`` of 17 and 18, ``L`` of 17 and 31 from lane 15, whose sum a 5-bit adder would wrap to 0 and 14), refused with code 3. Writes that break codes 1 and 2, 1 and 3, 2 and 3 and all three at once, recorded with the lowest code, and the same writes with the lanes held, which are taken. Then writes that clear the enable and move client 2 or give up client 0's lanes, both taken, client 0 enabled with a lane count of 0 and refused lanes with code 1, given them with the enable clear and enabled two marker periods later, and client 2 moved back with the enable set.
     - the count's wrap at 65,536 refusals
   * - ``lanes_enable_after_free``
     - the write that frees lanes 4 to 6 and the enable that takes them queued together, so the bridge takes the enable as its next request, once with a lane count of 0 and once with a move of the disabled client to lanes 12 to 14. Client 3, enabled in the write that takes lanes 4 to 6, sends data before its first marker there. Moved to lanes 12 to 14 with the enable clear, it sends fault markers there and is enabled 60 µs later, so its first data column must start a column within the re-enable timing and within a marker period of its last marker.
     - a gap of less than one request between the two writes, which the bridge cannot deliver
   * - ``lanes_held_without_enable``
     - client 3, never enabled, given lanes 14 and 15 with the enable clear, which must carry its fault markers and refuse with code 2 a write of client 1 that would also clear client 1's enable. Client 1 stopped and moved from lanes 4 to 6 to 11 to 13 in one write. A tx reset of 2 µs while both hold their lanes disabled, after which ``watch_lanes`` checks the same owners again, and client 1 enabled on its new lanes 240 µs later, checked as a plain re-enable.
     - a range written while tx is held in reset

Tests of the kept Cn
~~~~~~~~~~~~~~~~~~~~

The receiver interface (section Parity errors) keeps the Cn of the last frame
with a good JC copy while every active member's copy is rejected.
``parity_burst`` reaches it through parity errors, and the scenario below
through JC CRC errors.

.. list-table:: Scenarios of the kept Cn
   :header-rows: 1

   * - Scenario
     - What it drives
     - What it does not reach
   * - ``jc_errors_all_members``, ``jc_errors_all_members_full``
     - JC CRC errors on every active member of a three-member group for 30 frames (12 at full frame), whose Cn swings by 20 in every frame, with an idle member's good copies passed over. About half the frames demapped with the kept Cn differ from their own and are checked byte by byte. ``check_cn 0 kept`` reads ``GROUP_CN`` while every frame of its window keeps the Cn, and ``JC_ERRORS`` counts every copy. A second burst leaves one member's copies good, so every frame keeps its own Cn.
     - copies rejected on the active members in different frames, which leaves no frame without a good copy

Tests of slow clients
~~~~~~~~~~~~~~~~~~~~~

A client of a byte or so a group frame fills a FIFO entry of ``L`` bytes
slowly and carries far less than the 4 µs target fill. These scenarios
carry one such client on one active member with no other traffic, and the
per-byte latency check of section What it checks (every byte within 20 µs of
the latest included member) does the main work. Each reads
``TX_UNDERFLOWS`` of its client, which must stay at 0 because the client has
a constant rate, and ``check_live_cn`` confirms the Cn of the frame on which
the group goes live.

.. list-table:: Scenarios of slow clients
   :header-rows: 1

   * - Scenario
     - What it drives
     - What it does not reach
   * - ``slow_client_four_lanes``
     - Cn 1 in every frame on 4 lanes, 64-column frames
     - a group of more than one member
   * - ``slow_client_two_lanes_full``
     - Cn 1 in every frame on 2 lanes, 256-column frames
     - the same
   * - ``slow_client_one_lane``, ``slow_client_one_lane_full``
     - Cn 1 in every frame on 1 lane, with ``TX_UNDERFLOWS`` read at 0 over 600 µs (64 columns) and 1 ms (256 columns) of steady state
     - the same
   * - ``slow_client_first_frame_empty``
     - 0.83 bytes a frame (Cn 0 or 1) on 1 lane, 64-column frames, with Cn 0 in the frame on which the group goes live, so the first rate window starts from nothing
     - a first frame of Cn 0 in a group of higher rate

Testbench
---------

The top-level testbench runs ``armidale_top`` in Verilator against the
reference model. The SystemVerilog top ``armidale_tb`` (``tb/armidale_tb.sv``)
holds the design, a model of the USB FIFO bridge chip
(``tb/usb_fifo_chip.sv``) and the clock generators. It calls into C++ through
DPI. ``tb/tb_main.cpp`` opens the scenario with the model, runs Verilator's
timing loop and passes pins to and from the model, and the decoders of the
output lanes (``tb/output_lanes.cpp``) and of the reverse overhead
(``tb/reverse_overhead.cpp``) turn the design's outputs into the columns and
words that the model checks. The model owns the line card, the host script
and every expected value, and the testbench owns the pins.

Clocks and inputs
~~~~~~~~~~~~~~~~~

Simulation time is kept in femtoseconds, since rounding a 2.78 ns half period
to 1 ps would already be a 360 ppm error. Each clock that enters the FPGA is
toggled by a delay loop whose half period comes from the model, with the
side's or source's offset included, and a clock stops while the model says it
is stopped.

.. list-table:: Clocks made by the testbench
   :header-rows: 1

   * - Clock
     - Nominal
     - Notes
   * - ``osc_clk``
     - 100 MHz
     - reference of the PLL model
   * - ``member_l_clk``, ``member_r_clk``
     - 180 MHz
     - each side's own offset, stops with ``clock_stop``
   * - ``usb_clk``
     - 60 MHz
     - made by the bridge chip on the board

At every edge of a forwarded clock the testbench asks the model for the next
bit of each of the side's eight lanes and changes the lanes a quarter period
later, so the data is centre-aligned. ``reset_n`` is taken from the model
every 10 ns. It starts high and takes the model's level 1 fs after time zero,
because Verilator gives no edge at time zero and the asynchronous resets
would otherwise wait for the first clock edge. Every clock inside the design
comes from the simulation models
of the ECP5 primitives in ``sim/ecp5``. The PLL model makes ideal clocks from
its parameters and does not look at its reference, so an offset or a stop of
``osc_clk`` does not reach the core and tx clocks.

USB FIFO bridge chip
~~~~~~~~~~~~~~~~~~~~

The chip model follows the synchronous FIFO mode of the receiver interface.
It drives ``usb_data`` while ``usb_oe_n`` is low, and changes ``usb_rxf_n``,
``usb_txe_n`` and its data 5 ns after each rising edge of ``usb_clk``. Each
8-byte request of the model's host script is queued, and every 8 bytes the
design writes are handed back to the model as one response. After the
header of a burst read with status 0x00, the chip collects the
``1,024 L`` data bytes that follow and hands them back with the header. Both flags are
also taken high in short random bursts (1 to 8 cycles, about 20% of the
time by default, ``+usb_stall=PERCENT``), so the bridge sees the stalls of a
real chip. The chip flags a read strobe without ``usb_oe_n`` low a cycle
earlier, a write strobe while it drives the bus, and ``usb_siwu_n`` low.
Because the bridge sees ``usb_rxf_n`` a cycle late, the chip also counts the
bytes read while ``usb_oe_n`` is low and fails a ninth byte, which would be
the next request's first, and a window that ends after 1 to 7 bytes. A
window with no byte is allowed, because a bridge reset can end one before
the request's first byte.
Verilator resolves two drivers on ``usb_data`` to their OR, so while
``usb_oe_n`` is low the chip also compares the bus with its own byte, which
shows the bridge driving against it.

SDRAM model
~~~~~~~~~~~

``tb/sdram_model.sv`` stands for the 8M x 32 SDR SDRAM. It takes every
figure of *Budgets*, section SDRAM device figures, as a parameter of the
same name, stores the words written to it and returns them on reads. A word
never written reads as its own address XOR 0xA5A50000. It stops the run with
an error on any of these:

* a command within ``POWER_UP_WAIT`` cycles of the clock enable rising, a
  first command other than a precharge of all banks, or an activate before
  two refreshes and a mode register set have followed it;
* a mode register value other than burst length 8, sequential, CAS latency
  ``CAS_LATENCY`` and burst writes;
* any of ``T_RCD``, ``T_RP``, ``T_RAS``, ``T_RC``, ``T_RFC``, ``T_WR``,
  ``T_MRD`` and ``T_RRD`` broken;
* a read or write to a bank with no open row, an activate of a bank with a
  row open, a refresh or mode register set with a row open;
* a read or write that cuts the previous burst short, or a precharge that
  cuts a read burst or comes within ``T_WR`` of a write burst's last word;
* refresh falling behind, which is two or more refreshes owed at any command,
  counted at one per ``REFRESH_INTERVAL`` from the mode register set;
* a command, address, mask or write data pin changing within ``T_IS``
  before or ``T_IH`` after a rising edge of ``sdram_clk``. A rise of
  ``sdram_cs_n`` or of a mask bit is left out, because it can only turn a
  command into a deselect or mask a byte, which is what the asynchronous
  reset of the sdram domain does to those pins;
* the design driving ``sdram_dq`` while the model does.

The model drives read data from ``T_AC`` after the edge before the one at
which the word is due to ``T_OH`` after it, and an inverted word in between,
so a capture register sampling outside that window gets wrong data. It lets
go of the bus ``T_HZ`` after the edge of the last word, so a write that
starts driving too soon after a read is caught as two drivers. The
simulated pins change exactly at the clock edges, so the testbench delays
the read window by 5.54 ns, the typical clock path (3.78 ns) and read data
path (1.76 ns) of *Budgets*, section SDRAM I/O timing. That puts the
window around the capture edge 40 ns after the command, as the budget
does. While ``sdram_cke`` is low the
model decodes no command. A precharge of all banks after at least
``POWER_UP_WAIT`` cycles without a command starts the power-up checks and the
refresh count again, with the stored words kept. This is how the model sees
a reset of the sdram domain, after which the controller waits again before
it starts.

Output lanes
~~~~~~~~~~~~

Each side's eight lanes are sampled half a bit after every edge of the
side's forwarded clock, where half a bit is measured from the last two edges.
A lane has no byte or symbol boundary of its own, so the decoder tries all
nine bit phases and locks on one of two patterns:

* two markers exactly 2,048 slots apart with the same client and lane fields,
  no invalid symbol between them and at least one idle, or
* 2,048 idles in a row, which is a lane of no enabled client.

The idle is required because a squelched lane one bit late also shows two
equal markers a period apart, with symbols that read as data 0x01 between
them. Once locked, a lane counts slots and must carry a marker or an idle in
every marker slot, never a marker elsewhere and never an invalid code. All
lanes of one side must lock on the same bit phase, and a lane of no client
takes its slot count from a locked lane of its side, so a slipped idle lane
is caught as well.

Lanes are grouped into clients by the client and lane fields of their
markers. A client is formed 256 slots after its first marker arrived, which
leaves time for the later output side, and its lanes must then carry lane
indices 0 to ``L - 1``, at the latest by the sixth marker period. From there a column is taken from all of the
client's lanes at once. A column must be all data, all idle or, in a marker
slot, markers with the same fault bit on every lane. The columns go to the
model in order, each with the time of its last symbol, and for a marker
column the low 8 bits of each lane's marker. A marker column of idles ends
the client, since the client was disabled, and a change of fields or of the
lanes claiming the client forms it again. A marker of another client on one
of a client's lanes ends that client at once, so that two clients never
take columns from one lane. Every marker slot of a locked lane whose slot
count is known also goes to the model, with the number of data symbols the
lane carried since its previous marker slot, for ``watch_lanes``.

A tx reset restarts the slot numbering, and a board reset or a gap of more
than 4 ns in a forwarded clock can move the bit phase. The testbench sees the
first through the host's write to ``DOMAIN_RESET`` and the others directly,
and the side's lanes then hunt again without an error.

Reverse overhead
~~~~~~~~~~~~~~~~

``overhead_l`` and ``overhead_r`` carry no clock. The decoder measures each
run between two edges and rounds it to whole 80 ns bits. A run that is not
within a quarter bit of a whole number, or is longer than a word, puts it
back to hunting. It locks on a 64-bit window with the sync 0xF628 and a good
CRC-8, and from then on takes a word every 64 bits. A word with the sync and
a bad CRC, a count that is not one above the word before, or a reserved byte
other than 0 is an error. Every good word goes to the model. A core reset,
seen through ``DOMAIN_RESET``, a held reset or ``reset_n``, stops the word, so
the decoder hunts again.

Hooks
~~~~~

``tb/tb_hooks.sv`` reaches into the design for what the ports cannot do. A
held reset forces the ``reset_in`` of the domain's ``domain_reset`` in
``reset_plan`` high, with tx_r following tx, so the design sees the same
reset as from ``DOMAIN_RESET`` but the host does not. This is the only way to
reset the bridge alone, and the only way to end a reset while a request
waits at the bridge. After a host release the bridge is still busy with the
write's response, and the next request completed 9 bridge cycles after the
release in ``reset_lane_l``, 10 in ``reset_tx`` and 0 in ``reset_core``
(``make sim-all`` at commit f88203e, where the bridge's data input registers
deliver each request a cycle later than before). The hooks
report every edge of the domain resets. The chip model then holds back the
timed request's last byte (its first for the bridge) until the given number
of ``usb_clk`` edges after the fall, with no stall on that byte, and counts
an error if the bytes before it have not all been taken by then. The log
gives, for every reset release, how many bridge cycles later the next
request was complete.

A stall forces ``command_ready`` of the SDRAM controller low, so the writer
and the burst read path offer commands that are not taken, while refresh
goes on inside the controller. ``trace_overrun_stalled`` reads
``SDRAM_WRITE_BURSTS`` twice during its stall and finds it unchanged. The
report fails a stall that the testbench never applied.

An upset inverts one bit of a ``sram_2kx9`` storage word in the member's
deskew buffer, at the block and word of the deskew address. While the bridge
is in reset, a low ``usb_rd_n`` or ``usb_wr_n`` is an error. From 1 µs into a
core reset the reverse overhead pins must be low, and from 1 µs into a tx
reset every output lane must be at 0, sampled every 100 ns. ``status_led``
must equal the aligned bits of every left reverse overhead word once it has
been still for 11 µs, which is two words. The reset edges
are watched with explicit edge events, because Verilator takes a plain
``always @(signal)`` on another module's net for combinational logic and
runs it at every evaluation.

The lane check watches ``lane_scheduler`` in every tx cycle. It takes each
client's range from the scheduler's range stage, where a range counts from
the client's enable until it changes or tx resets, and fails the run when
two clients' ranges share a lane. In a marker slot, every lane of a range
must carry a marker with its client and its lane index within the client,
checked against the ranges of two cycles before, which are the ones that
the slot's symbols come from. The fault bit is left to the output lane
decoder. The check is not in the netlist build. It was seen to fail on two
broken copies, run by hand: with code 2 of the lane rules removed from
``core_registers`` and a write that overlaps another client's range, and with
the scheduler giving a disabled client's lanes no owner. The runs are
recorded in runs/ (lane guard).

What is checked where
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - bytes, order, latency and fault bits of every client
     - model, from the testbench's columns
   * - symbol codes, marker slots, lane phase, column shape, lane grouping
     - testbench, output lane decoder
   * - reverse overhead CRC, count and reserved byte
     - testbench, then the model for MST, RS-Ack and the aligned bits
   * - register answers, statuses and counters
     - model, from the bridge responses
   * - bridge strobes against the chip's rules, and none during a bridge reset
     - testbench, chip model and hooks
   * - both reverse overhead sides equal, MST and aligned bits in every word
     - model
   * - no read passes a write, FIFO pops, demapper pipeline, counter bank pending counts
     - RTL assertions (``$error`` under ``ifndef SYNTHESIS``)
   * - no lane in the tx ranges of two clients, every held lane's marker in a marker slot
     - testbench, hooks
   * - no SRAM read meets a write of its word
     - SRAM models, which also return X for such a read (*Microarchitecture*, section SRAM macros)

An RTL assertion ends the run at once, and the run then fails with the
model's report printed. A scenario passes only when the model reports no
failed check, the testbench counted no error and the run reached the
scenario's end time.

Running it
~~~~~~~~~~

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - Action
   * - ``sim-build FRAME_COLUMNS=64``
     - builds ``build/tb/fc64/Varmidale_tb``, with ``TRACE_ROW_BITS`` = 2 for every build of the testbench
   * - ``sim SCENARIO=tests/cases/NAME.scn``
     - runs one scenario, log in ``build/tb/fc64/logs/NAME.log``
   * - ``sim-all``
     - runs every scenario with ``frame_columns 64`` in parallel, and prints a line per scenario and ``N passed, N failed, N listed misses``
   * - ``sim-full``
     - the same for the full frame (``FRAME_COLUMNS=256``)
   * - ``sim-broken-reader``
     - builds the design with ``BREAK_READER_GUARD``, which sets the group reader's guard to 0, and passes only if the read-after-write assertion stops the run
   * - ``coverage``
     - runs every short-frame scenario with line coverage, judges each as ``sim-all`` does, merges the results and prints the line coverage of ``rtl/``, failing on a failed scenario or below 90%. This is CI's scenario run
   * - ``sim-broken-sdram``
     - builds a small bench that drives bad command sequences into the SDRAM model, one per run, and passes only if the model stops every one of them with the expected error and lets a good sequence through
   * - ``sim-build-debug``
     - builds with ``--x-assign unique --x-initial unique``, to be run with ``+verilator+rand+reset+2``
   * - ``sim-long`` (outside CI)
     - builds ``build/tb/long/Varmidale_tb`` at full size (256 columns, ``TRACE_ROW_BITS`` = 12, with ``tb_measure``) and runs the scenarios of ``tests/cases/long``, three side by side (``TB_LONG_JOBS``), each with a limit of two hours (``TB_LONG_TIMEOUT``)
   * - ``sim-long-asic`` (outside CI)
     - the same on the ASIC mapping of the clock wrappers, in ``build/tb/long-asic``
   * - ``sim-mixed-burst``
     - builds the design with ``TB_MIX_BURST`` in the SDRAM model and passes only if the lap check of ``trace_readback_overlap`` finds the one mixed burst
   * - ``sim-netlist``
     - builds the testbench on the synthesized netlist in ``build/tb/netlist`` and runs ``NETLIST_SCENARIOS`` (``netlist_smoke`` and ``full_rate_16member`` by default) on it, as described under Netlist smoke test below
   * - ``netlist-cells``, ``netlist-cells-broken``
     - checks that every cell type of the synthesized netlist has a model in the netlist run's file list, and that the check fails on the list without ``DELAYG``
   * - ``sim-rate-trace SCENARIO=...``
     - builds ``build/tb/rateNN/Varmidale_tb`` with ``tb_rate_trace`` and runs the scenario with the rate loop of client 0 traced into ``build/tb/rateNN/NAME.rate``, as described below

``TB_JOBS`` sets the number of runs side by side (all cores by default),
``STOP_AT_FAILURE=1`` starts no further run after the first failure that is
not a listed miss,
``TB_TIMEOUT`` the wall-clock limit of one run in seconds (600 by default),
and ``TB_THREADS`` the Verilator threads of the normal build. A crash, a
time-out, a missing scenario or testbench, or a failed build counts as a
failed scenario. A run can also be started by hand, for example
``build/tb/fc64/Varmidale_tb +scenario=tests/cases/reset_tx.scn +trace``,
where ``+trace`` prints every bridge request and response and every reverse
overhead word, and ``+usb_stall=0`` turns the chip's stalls off.

The rate trace build (``TB_RATE_TRACE``) adds ``tb_rate_trace``, which
follows client 0 from the group reader to the NCO without changing the RTL.
Given ``+rate_trace=FILE``, it writes a line for every new window at the
demapper (``W``), its landing in tx (``L``), every new rate out of the
divider (``R``) and every frame start at the demapper with the cycles that
the hold and the pacing kept the reader still (``F``), and once a
microsecond a line with the read, entry, frame and column counts, the hold,
the rate, target and increment, and the fill with its extremes (``S``).
``tb/rate_trace_summary.py`` turns phases of a trace into the ranges of the
divider's rate and the increment, against the rate that the demapper wrote
in the phase, and of the fill and target. It stops on a line that it cannot
parse and on a phase with fewer than two samples.

Known misses
~~~~~~~~~~~~

A scenario that fails for a known reason stays in ``tests/cases`` and is
listed in ``tests/cases/known_misses.txt``, one to a line, with its name and
a one-line reason. It is never swapped for a scenario that passes. The
runner still runs it, and reports its failure as ``MISS (listed)`` with the
reason, without failing the target. The target does fail when a listed
scenario passes (``listed miss now passes: take it off the list``), when a
listed name has no scenario file or no reason, and when the list is
missing. The environment variable ``KNOWN_MISSES`` names another list. The
list holds ``trace_overrun``,
whose overrun the specification's bandwidth rules out, as described under
Trace capture above. ``client_disable_enable`` was listed until the lane
scheduler kept a disabled client's markers (``runs/client-restart.md``), and
``rules_held_client_fill`` until the rate window fix at 7fcfca1
(``runs/tx-rate-hold.md``).

Full-length runs
~~~~~~~~~~~~~~~~

The release needs the stated rates shown at full size over many
multiframes. ``make sim-long`` runs the scenarios of ``tests/cases/long`` on a
build with full frames, the full trace ring and the measurement module
``tb_measure`` (``tb/tb_measure.sv``). Every microsecond the module hands
the model these counts of the receiver: the lane bytes of each member at the
lane receivers, the frame bytes written to each deskew buffer, core cycles,
the cycles in which each group reader reads, the lowest and highest client
FIFO fill that the transmitter saw since the sample before, the lowest and
highest ``GROUP_LATENCY`` while the reader runs, and the SDRAM model's data
words and busy cycles. A window opened by ``measure_start`` and closed by
``check_rates`` then checks the figures below. Expected rates come from the
scenario (the sides' and the group's ppm, the client rate), never from the
RTL.

.. list-table:: Checks of a measurement window
   :header-rows: 1

   * - Figure
     - Bound
   * - lane bytes of each member
     - the side's rate, 45 MB/s with its ppm, within 16 bytes and 2 ppm
   * - frame bytes of each member (member byte rate)
     - ``FRAME_BYTES`` per group frame period, within 16 bytes and 2 ppm plus 2 fill bytes
   * - core cycles in which a member's lane byte is taken
     - at most 90.02%
   * - reader occupancy, the share of core cycles in which a group reader reads
     - the member byte rate over the measured core clock, within the 64-byte guard and the count slack
   * - ``GROUP_LATENCY``, every core cycle while the reader runs
     - 0 to 900 bytes (20 µs)
   * - output rate of each client
     - the source rate, within the bytes of 20 µs over the window
   * - client FIFO fill, every tx cycle
     - 1 to 511 entries, never empty or full
   * - client FIFO fill drift
     - the means over the first and the last millisecond within 16 entries
   * - SDRAM capture rate
     - the lane bytes of the selected members, within the two capture FIFOs and the writer's slots (4,608 bytes)
   * - SDRAM readback rate
     - above 0
   * - SDRAM cycles with a data word
     - each counted once, so they must equal the write and the read words
   * - SDRAM efficiency, data cycles over busy cycles
     - at least 70%

A busy SDRAM cycle is one in which the controller holds a command or a
refresh is due, or a word is on the bus or on its way after a read command.
The controller's state is delayed by the three registers between its
command decision and the pins, so that both are counted in bus cycles. The drift bound is a tenth of the 169-entry target of a
16-member client. The fault of review row R1 moved the fill by 169 entries in
40 ms, so it fails the drift check within the first 5 ms.

The trace ring of the full-size design holds 2,097,152 words per channel
(see *Budgets*, section Trace capture), which takes 186 ms to fill, and a
burst read of a whole ring 140 ms. ``trace_arm preset W`` therefore has
``tb_measure`` move the write and entry counts of every channel in
``trace_writer`` to ``W`` words before the ring's end right after the arm
clears them, so the capture crosses from the last row of its bank to the
first at full address width within microseconds, and ``check_trace C blocks
B`` reads only the preset words and the first ``B`` blocks. The testbench
writes the counts between two clock edges, so nothing in the RTL is changed
for it. ``trace_ring_full`` fills the rings from position 0 instead, as the
host would, and reads only their last and first blocks with ``check_trace C
blocks B end E``. It is the longest run of ``sim-long``.

.. list-table:: Full-length scenarios
   :header-rows: 1

   * - Scenario
     - What it shows
   * - ``drift_slow_16member``
     - 16 members at full rate (674 MB/s), sides +50 and -50 ppm, the group -100 ppm, a 50 ms window. This is the case of review row R1 that emptied the client FIFO in about 40 ms.
   * - ``drift_fast_16member``
     - the same with the sides swapped and the group +100 ppm, the direction that overflowed the FIFO in about 82 ms
   * - ``trace_readback_full``
     - four members (two per side, sides +100 ppm) captured at 180 MB/s for 3.7 ms beside the same client, with three burst reads of 64 KB from other rows of the channels' banks back to back, then every ring compared for 180 blocks and no overrun
   * - ``trace_wrap_full``
     - every channel preset 2,048 words before the end of its ring and triggered about 500 words after the wrap, with the capture compared across the wrap and the trigger and write positions checked at full width
   * - ``trace_ring_full``
     - four channels armed at ring position 0 with the left side 100 ppm fast and the right 100 ppm slow, captured for 186.6 ms until every channel has wrapped, the time from the arm to each wrap checked with ``expect_wrap``, then a host trigger, and each ring compared from 1,024 words before its wrap to its write position
   * - ``loss_recovery_full``
     - three groups at full frame, a member of the left group lost and returned, then the right forwarded clock stopped and restarted under the right group and a group on both sides. Each loss must be flagged (MST) within 111 µs and squelch only its own clients within 100 µs, and the groups must re-form without the host.
   * - ``rules_clock_lost_limit_left_full``, ``rules_clock_lost_limit_right_full``
     - a group at the skew limit whose latest member, idle, is alone on one side, 360 bytes behind an active member on the other side, when that side's forwarded clock stops. The member must be held out with the group up, ``GROUP_LATENCY`` within the whole hold (605 bytes with the 90 that the other side writes before the exclusion), the reader back at the capped hold by the model's return time, and the member readmitted when the clock returns 700 µs after it stopped.
   * - ``rules_clock_lost_below_limit_left_full``, ``rules_clock_lost_below_limit_right_full``
     - the same with the idle member 15,000 bytes behind
   * - ``rules_lane_lost_below_limit_right_full``
     - ``rules_latest_held_skew_14387_full`` on the right side with the idle member 15,000 bytes behind, run for 3.4 ms of the catch-up
   * - ``rules_latest_held_skew_full``
     - ``rules_latest_held_skew`` at full frame, its catch-up of about 5 ms at 1.92 bytes per µs, and 2.5 ms of the capped hold after the return time, with the register checks of the short-frame scenario
   * - ``rules_latest_held_skew_14387_full``
     - the same with the latest idle member 14,387 bytes (320 µs) behind on the side of the other two, so the catch-up takes about 7.4 ms. ``expect_catch_up`` gives the first microsecond at which ``GROUP_LATENCY`` is back at the capped hold, which must come no later than the model's return time.
   * - ``rules_latest_held_skew_limit_full``
     - the same at the skew limit, 15,360 bytes, where the skew passes the limit before the member leaves frame, so the group stays up only because the skew limit waits 164 µs

Misses of these runs are listed in ``tests/cases/long/known_misses.txt``.

Line coverage is Verilator's, which counts the statements of procedural
blocks and leaves out continuous assignments. Files with no such statement
are listed with no line points.

Speed
~~~~~

The figures below were measured with Verilator 5.046 on the 15-core build
machine while other jobs were running on it, so they are a guide only.

.. list-table:: Simulation speed
   :header-rows: 1

   * - Run
     - Wall time
     - Simulated time per second
   * - one short-frame scenario alone (600 µs)
     - 1.5 to 2.6 s
     - 230 to 400 µs
   * - eight short-frame scenarios side by side, one thread each
     - 3.1 to 6.9 s each
     - 185 to 220 µs
   * - the same eight with ``--threads 2``
     - 10.7 to 21.9 s each
     - 55 to 70 µs
   * - one full-frame scenario (1,500 µs, 16 members)
     - 4.5 s
     - 330 µs
   * - a 16-member full-length run (52.2 ms), three runs side by side
     - 420 s
     - 124 µs
   * - ``trace_ring_full`` (190 ms, four members), beside up to three other runs
     - 1,552 to 1,871 s
     - 102 to 122 µs
   * - a build of the design with the model
     - 75 to 90 s
     -

One thread per run is the default, because the second thread costs more in
synchronization than it gains on a design of this size. With four runs side
by side (``TB_JOBS=4``), every short-frame scenario together took about three
and a half minutes at 1932808, 775 s of run time in all for 65 scenarios, of
which ``rules_latest_held_skew`` (6.25 ms simulated) took 71 s.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``make sim-netlist`` runs the top-level testbench, with the model and the
scenario runner unchanged, on the netlist that synthesis hands to nextpnr.
``make -f flow/flow.mk netlist`` writes ``build/synth/armidale.json`` out
again as Verilog (``build/synth/armidale_netlist.v``), so the netlist is
rewritten whenever the synthesis run is, and synthesis itself only reruns
when the content of its inputs changes. The netlist is flattened and keeps
the frame size of synthesis (``FRAME_COLUMNS`` 256) and the trace ring of
``armidale_top``'s default (``TRACE_ROW_BITS`` 12), and the C++ side of the
testbench is built with the same two values. The scenarios are
``netlist_smoke``, two groups of three and two members over both sides with
their clients on both output sides, aligned, checked and counted within
600 µs, and ``full_rate_16member``, the full-rate 16-member group over
1,500 µs. Both run in ``sim-full`` on the RTL as well. Nothing compares the
two runs' result lines, and where they were compared by hand they were the
same (``runs/netlist-smoke.md``).

The cells come from these models:

.. list-table:: Cell models of the netlist run
   :header-rows: 1

   * - Cells
     - Model
   * - ``LUT4``, ``TRELLIS_FF``, ``TRELLIS_DPR16X4``, ``CCU2C``
     - yosys, ``share/yosys/ecp5/common_sim.vh`` and ``ccu2c_sim.vh``, read in place
   * - ``$_TBUF_`` (the bridge data bus)
     - yosys, ``share/yosys/simcells.v``
   * - ``EHXPLLL``, ``IDDRX2F``, ``ODDRX1F``, ``ODDRX2F``, ``ECLKSYNCB``, ``ECLKBRIDGECS``, ``CLKDIVF``, ``DELAYG``
     - ``sim/ecp5``, the models of the RTL runs, because yosys ships these cells as black boxes
   * - ``DP16KD``, ``MULT18X18D``
     - testbench models in ``tb/netlist``, because yosys ships these cells as black boxes
   * - ``TRELLIS_IO``
     - testbench model in ``tb/netlist``, because the yosys model tests ``T`` for z, which Verilator rejects on a pad that reaches a port

The testbench models cover only the settings that synthesis uses. Block
RAMs have two ports of one width (9 bits in the deskew buffers, 36 bits as
a write and a read port elsewhere) with no output register, and
multipliers have no register. Any other setting stops the run at time zero.
The yosys files ``cells_sim.v`` and ``cells_bb.v`` are not read, since the
first holds only a black box of ``DP16KD`` besides the models above, and
the second only black boxes. ``NO_INCLUDES`` leaves out the yosys mapping
wrappers (``IFS1P3DX`` and the like), which synthesis has already turned
into ``TRELLIS_FF`` and ``TRELLIS_IO``.

``flow/netlist_cells.py`` (``make netlist-cells``, run before the netlist
build and in CI after ``ci-synth``) fails if a cell type of the synthesized
netlist has no ``module`` in the files above. It reads the files without
following their includes, so a model that only an included file holds
counts as missing, and a module inside an ``ifdef`` counts as present.
``$scopeinfo`` needs no model, because yosys writes no Verilog for it.
``make netlist-cells-broken`` runs it on the list without the ``DELAYG``
model, which it must fail.

The testbench is built with ``TB_NETLIST``, which instantiates
``armidale_top`` without parameters and turns off the hooks that need the
RTL hierarchy. A scenario that asks for one of them fails on the netlist
with a testbench error, so nothing is skipped in silence.

.. list-table:: Checks on the netlist
   :header-rows: 1

   * - Check
     - On the netlist
   * - model checks of client bytes, latency, registers, counters and the reverse overhead
     - run
   * - output lane decoder, reverse overhead decoder, bridge chip rules, ``status_led``
     - run, from the ports
   * - no bridge strobe during a bridge reset, reverse overhead outputs held at 0 in a core reset, reset edges for timed accesses
     - run, from ``bridge_reset``, ``core_reset``, ``lane_reset``, ``tx_reset`` and ``sdram_reset``, which the flattened netlist keeps under their names
   * - held resets (``hold_reset``), SDRAM stalls (``sdram_stall``)
     - not run, because they force nets inside ``reset_plan`` and the SDRAM controller
   * - deskew buffer upsets (``upset``)
     - not run, because they write the storage of ``sram_2kx9``, which is a ``DP16KD`` in the netlist
   * - RTL assertions (no read passes a write, FIFO pops, demapper pipeline, counter bank)
     - not run, because synthesis leaves out code under ``ifndef SYNTHESIS``

Flops start at their reset value (the ``TRELLIS_FF`` model) and block RAMs
at their ``INITVAL`` of zero, where the RTL run starts every register at
zero. Every domain is reset at power-on, so this should not show in a
scenario.

The Verilator build of the netlist takes about 10 minutes with four jobs
and C++ at -O1, and ``netlist_smoke`` then runs in about 65 s (9 µs of
simulated time per second, against about 130 on the RTL). That is why the
target runs in ``make full`` and not in CI. ``NETLIST_SCENARIOS``,
``NETLIST_JOBS`` and ``NETLIST_TIMEOUT`` (1,800 s) set the scenarios, the
build and run jobs and the limit of one run.

Unit benches and other checks
-----------------------------

Besides the top-level testbench, CI runs these checks. The unit benches were
written by the designers of the units they test, while the top-level
testbench and the model were written from the specification by others.

.. list-table:: Other checks
   :header-rows: 1

   * - Target
     - What it runs
     - Seen to fail on
   * - ``unit``
     - Icarus benches in ``tb/unit``: the crossing FIFO with each side reset alone in mid-traffic and an access in the first cycle after, in five sizes and clock ratios and in the SRAM form with its output register at two more, in the SRAM form with its head in the macro's output register at two more, each beside a twin with its head in flops whose every port must agree at every edge, and once more through the DP16KD model on the block RAM of the FPGA mapping, every head word checked while it is offered, and half the resets caught two edges late by the other side's reset flops; the framer at 64 and 256 columns; the deskew buffer; the lane receiver at all eight bit offsets; the lane monitor; the core registers through the register crossing, with a refused ``CLIENT_CONFIG`` write of each of the first two reason codes; the counter bank and core read path with every event at its fastest rate, reads landing on events, on the sweep and on the clear, and core resets in mid-run, every answer checked against a reference count, and random ``CLIENT_CONFIG`` writes taken or refused by a reference of the lane rules; the peak store through the core registers, with a sample every cycle in scan order, ``PEAK_DELAY`` reads and clears of random members, sleeps of 1 to 20 cycles at every phase and long ones, and a core reset in mid-run followed by an access in the first cycle the register block takes, every written-back peak and every answer checked against a reference; the group reader at the skew limit, where a skew held over 15,360 bytes with every member in frame must drop the group with cause bit 17 no earlier than 8,192 cycles after it went over and at most 64 cycles later, a skew over the limit for 8,000 and then 6,000 cycles with a return in between must not, an exclusion 6,000 cycles into a skew over the limit must start the 8,192 cycles again, a member 100,000 bytes behind the reader must drop it at once (within 64 cycles) with bit 17 alone, one 70,000 bytes ahead with bit 17 or the overflow, and an idle member that leaves frame with the skew over the limit, 300 cycles after its writes stop as the latest or the earliest member or after 4,565 cycles of slipping two bytes a frame, must be held out with the group up for 10,000 cycles more; the SDRAM controller with ``sdram_io`` and a timed SDRAM model at three I/O delay corners, with the data words at the controller's ports checked against those on the SDRAM bus; trace capture against a controller stand-in that keeps up and one that takes a burst only every 40 cycles, which must lose words, flag every run of them and keep the rest exact, and one stalled for 60 µs, at whose end a side's lower channel takes a single freed FIFO entry and loses its next words again, where each run must be counted exactly once, trigger events in the cycle of a stop, a host trigger and the arming cycles, and a host trigger and a stop in every cycle from 1 to 10 after the arm, each of which must be taken exactly when the armed bit shows in its cycle; burst reads through ``usb_bridge``, ``register_master`` and ``trace_readback`` with every status, and a reset of the sdram domain in the middle of one, with ``usb_txe_n`` high at about one edge in five, where the bridge's assertion that a refused byte is offered again must also fail a bridge that moves on past a refused byte; the SRAM models, on one clock with each word read in the cycle after its write, and across two clocks with a read beside a write of another word at a shared edge and reads 5 ns and 30 ns after a write. A Verilator bench of the group path (member decoders, resequencers and crossbar) against a line card table, covering the cases from the review of the shared crossbar in *Design review*
     - a FIFO whose read side ignores the write side's reset, a FIFO that takes the other side's pointer into its flags one flop after the synchronizer, a FIFO whose output register takes every read, a block RAM whose output register loads at every edge, a counter bank that drops the event of the take cycle, core registers that take a write sharing a lane, and ones that rank reason code 2 above code 1, a parity pending count of 7 bits, a peak store whose clear drops the sample of its update, one without its sleep flags, a ``PEAK_DELAY`` access that does not wait for its member's update, a counter bank that reads the word being written, which the SRAM model must report, the SRAM bench with a collision on each macro and one at an edge shared by two clocks, each of which must read as X and be reported, an SDRAM controller that writes one cycle too soon after a read, a packer that loses words without the gap flag, a trigger event that wins over a stop in its cycle, a bridge that ignores a reset of the sdram domain during a burst read, and an APPLY without the out-of-frame condition (all run every time)
   * - ``sram-collision-broken``
     - the SRAM model bench ``tb_sram`` in Verilator, as written and with its collisions planted
     - the planted build must be stopped by the model's ``$error`` at the first collision (run every time)
   * - ``sim-broken-sdram``
     - eleven broken command sequences into the SDRAM model of the top-level testbench, and one good one
     - each broken sequence must stop the model with its own error (run every time)
   * - ``four-state``
     - the whole design in Icarus for 40 µs after power-on reset, every output port sampled on its domain's clock edges for X or Z. The bench has no host, so it provisions the left members by force, which keeps their units awake.
     - ``four-state-broken``, an output left uninitialized (run every time)
   * - ``ci-synth`` clock check
     - every clock pin of the synthesized netlist traced to a constrained clock input or a clock primitive
     - ``clock-check-broken``, a probe with an AND-gated and a flop-divided clock (run every time)
   * - ``clock_gate_check`` and the sleep checks of ``vcat_core`` (in every scenario)
     - no flop behind a shut gate changes, and no sleeping member or group is read (*Clock and reset plan*, section Clock gates)
     - a framer copy with one flop clocked without ``clock_enable``, and a copy whose members sleep while a group still reads them (scratch copies, ``runs/clock-gating.md``)
   * - peak sample checks of ``vcat_core`` (in every scenario)
     - every nonzero sample within its bound of the member's distance in the write positions now and 40 cycles before, no sample for a member that no group includes, no sample from a sleeping reader and at most one group's sample in a cycle (*Microarchitecture*, section Peak delay)
     - a copy that adds 40 bytes to every sample, in ``peak_delay`` (scratch copy, ``runs/deskew-additions-luts.md``)
   * - ``sim-netlist`` (outside CI, in ``make full``)
     - ``netlist_smoke`` and ``full_rate_16member`` on the synthesized netlist, as described under Netlist smoke test
     - the netlist with one minterm of a LUT in the client FIFO's write pointer flipped, a held reset, and an altered skew expectation (each run once by hand)
   * - ``client_disable_enable``, ``gated_member_group``, ``gated_trace_events``
     - the register values and client output of the receiver interface for sleeping units and a disabled client
     - a copy that ignores the client enable in the demapper, a copy whose members and groups never sleep, and a demapper that packs without waiting for its data line to refill (scratch copies, ``runs/clock-gating.md``)
   * - ``lanes_moved_from_disabled``, ``lanes_overlap_refused``, ``lanes_change_enabled_refused``, ``lanes_enable_after_free``, ``lanes_held_without_enable`` and their ``_full`` copies
     - the lane rules, ``CLIENT_REFUSALS``, the lane owners at every marker slot and through a tx reset, fault markers only from a client never enabled, and the first data of a client enabled on lanes whose markers came first
     - the RTL of 1eb4fc5, which has no ``CLIENT_REFUSALS`` and takes every ``CLIENT_CONFIG`` write, and a model copy in which a disabled client holds no lanes. Against the lane guard RTL, the model of the earlier lane rules (code 1 for any write to an enabled client, lanes held only from an enable), core registers that refuse with code 1 a write that clears the enable, a transmitter that holds a range only once its client has been enabled since the tx reset, and a model copy that takes lanes as placed at their first marker even after the enable (each run once by hand, ``runs/lane-rules.md``)
   * - ``jc_errors_all_members``, ``jc_errors_all_members_full``
     - the kept Cn in the client bytes and ``GROUP_CN``
     - a model copy that demaps every frame with its own Cn, and a ``check_cn 0 kept`` placed before the kept frames (run once by hand, ``runs/lane-rules.md``)
   * - ``client_disable_enable``, ``client_reenable_marker_phase``: marker period and re-enable timing
     - a disabled client's markers one period apart, and its first data column after the enable within the re-enable timing
     - the lane scheduler of release 1.0, which sends idle on a disabled client's lanes (``runs/client-restart.md``)
   * - ``sim-asic`` (outside CI)
     - every short-frame scenario on the ASIC mapping of the clock wrappers
     - a demapper gate without the drain of stages D to F, which corrupted client bytes in two scenarios
   * - ``sim-long-asic`` (outside CI, in ``make full``)
     - the full-length scenarios of ``tests/cases/long`` on the ASIC mapping of the clock wrappers, with the list of known misses of ``sim-long``
     - the checks of the full-length runs, as for ``sim-long``
   * - ``sim-mixed-burst`` (outside CI)
     - ``trace_readback_overlap`` with ``TB_MIX_BURST``, which returns one burst with its last word from before its write
     - the build without the planted mix, in which the scenario passes (the target fails unless the lap check finds exactly one mixed burst)
   * - ``pin-check``
     - the pin plan generator again, compared with the committed constraints and pin plan
     - planted fault 1 of ``tests/cases/planted_faults.csv``
   * - ``constraint-check``
     - the committed constraints, and those that the pin plan generator writes, against the requirements: every clock target (lane clocks at 90 MHz from 180 MHz edge clocks, core at 50, tx and tx_r at 100 from 200 MHz edge clocks, SDRAM at 100, bridge at 60, and the oscillator at 100), LVDS for the members, their forwarded clocks, the reverse overhead and the client lanes with their clocks, on the left and right banks at 2.5 V, and every SDRAM and bridge pin in LVCMOS33 on the top and bottom banks at 3.3 V
     - ``constraint-check-broken``, a copy of the constraints with five planted faults, each of which must be named, and a missing file (run every time), and planted faults 13 and 14
   * - ``input-path-check``
     - the input path check of ``make full`` (*Budgets*, USB FIFO bridge) on the SDF of a small routed probe whose bridge flag goes through its input delay into next-state logic and output registers, within the budget of ``usb_txe_n``
     - the same probe with ten LUTs in the flag's path (10.18 ns against 8.53 ns), the probe without its flag, the SDF without its interconnect delays and a missing file, each with its own message (run every time)
   * - ``docs-check``
     - every document rendered with docutils, failing on any warning
     - a document with an unterminated inline literal
   * - ``faults``
     - each planted fault in a copy of the tree, which lint, the scenarios, the pin check or the constraint check must catch
     - a planted fault in the framer's MFAS rule was first missed, which led to the ``mfas_errors`` scenario, and a fault in the pin plan generator passed the pin check alone

``flow/plant_faults.py draw`` picks the lines of the planted faults at
random from a fixed list of operators and adds them to
``tests/cases/planted_faults.csv``, where rows already drawn stay. An RTL
fault must be caught by lint or a short-frame scenario. A constraint fault
changes a clock target, an LVDS standard or a 2.5 V bank supply, either in
the committed constraints or in the pin plan generator. A fault in the
generator is followed by ``make pins``, so the constraints and the pin plan
agree again and only the constraint check can catch it.

The FIFO bench checks every head word while ``read_valid`` is high, popped
or not, against the next number of the writer's sequence. Its 8-bit
configurations compare the low 8 bits of that number. Before this check, the
bench compared 32 bits of an 8-bit word and the comparison was never true,
so its 8-bit configurations checked no data at all. For half of the resets
it forces the other side's first reset and closed flag flops to miss the
reset for two edges, while the pointer flops catch the cleared pointer at
the first (see *Clock and reset plan*, section Crossings). This models a
late synchronizer by holding a flop, not by any physical delay. The FIFO
that took the pointer into its flags one flop after the synchronizer failed
it in both register configurations, with a word one lap old offered after a
write side reset (for example ``head word 103 offered, expected 119``), and
passed it without the late capture. The SRAM configurations pass it in both
forms.
