Resize
======

A group grows and shrinks without a hit. The host provisions a set of members
to the group by register, and the line card moves provisioned members between
idle and active with the two-ended handshake of the member interface
specification (section Resize handshake). The receiver takes every member's
CTRL and SQ from the aligned stream, after deskew, so a change reaches all
members at the same group frame. It answers with MST per member and RS-Ack per
group on the reverse overhead port.

Provisioned members are the ones the reader trails, active or idle, so a
resize never moves the read point. Active members are the ones that carry
payload (CTRL of NORM or EOS) in the set that the receiver has applied. A
member can only become active through the handshake, and only a host write
adds it to or removes it from the provisioned set, which re-forms the group.

This document gives the handshake from both ends, the receiver's pipeline
timing, and the rules that the two Murphi models under ``model/`` showed to be
needed. ``make model`` runs them and their broken variants, together with the model of the counter bank.

When a change takes effect
--------------------------

A control packet spans the four frames with MFAS mod 4 = 0 to 3 and applies to
the payload of the next packet. Take a grow that the line card sends in the
packet of frames 8 to 11. The receiver reads member X's ADD in that packet
and nothing changes. When MST shows X as OK, the line card sends EOS on X and
NORM on the old EOS member in, say, frames 12 to 15. The receiver captures
that packet at the CRC byte of frame 15 and applies it when the first byte of
frame 16 reaches the crossbar. Frame 16 is the first group frame with
``m + 1`` members, on both ends. RS-Ack toggles in the same cycle as the
apply. The aligned bit of a forming group rises later, at JC3 of the first
frame after the APPLY, once the group has taken its first Cn. At a group's
formation RS-Ack therefore reaches the line card up to three reverse
overhead words (about 15 µs at full frame) before the aligned bit.

The receiver's control pipeline has two stages.

.. list-table:: Control pipeline of the group resequencer
   :header-rows: 1

   * - Stage
     - When
     - Reads
     - Writes
   * - CAPTURE
     - reader at the CRC byte (MFAS mod 4 = 3, row 3, column 15) and at JC3
       of every frame
     - member packets, provisioned set, failed members
     - PENDING entry per member (CTRL, SQ, GID, MFI2), pending Cn
   * - APPLY
     - first byte of a frame with MFAS mod 4 = 0 at the crossbar, D = 3
       cycles after its read
     - PENDING, the member valid flags of that byte
     - ACTIVE table, SQ-to-member map, m, P, group up, RS-Ack
   * - Cn apply
     - first byte of every frame at the crossbar
     - pending Cn
     - applied Cn

The reader may stall in any cycle. The D stages between read and crossbar
keep moving during a stall, so a stall puts a bubble into the pipeline and
the apply still happens exactly D cycles after the frame's first byte was
read. APPLY reads PENDING in the same clock edge in which CAPTURE may write
it, so it sees the value from before that write.

Line card
---------

The line card runs one procedure at a time per group.

.. list-table:: Line card states
   :header-rows: 1

   * - State
     - Event
     - Action
     - Next state
   * - STEADY
     - host or line card asks to add idle member X
     - ADD on X with SQ m
     - WAIT_MST
   * - STEADY
     - asked to remove active member Y, m at least 2
     - IDLE on Y, renumber the rest, EOS on the new highest
     - WAIT_ACK
   * - STEADY
     - MST FAIL on active member Y, m at least 2, while the group's other active members show OK
     - DNU on Y, renumber the rest, EOS on the new highest
     - WAIT_ACK
   * - STEADY
     - MST OK on a DNU member
     - IDLE on it
     - STEADY
   * - WAIT_MST
     - MST OK on X, and ADD has been sent in at least one packet
     - EOS on X, NORM on the old EOS member
     - WAIT_ACK
   * - WAIT_ACK
     - RS-Ack differs from the value taken at the last acknowledge
     - take the new value as the reference
     - STEADY

A CTRL value is sent in at least one packet before the same member's next
change. The line card samples the reverse word whenever it arrives, so it
can see a change late or miss an intermediate value, never an invented one.
An RS-Ack toggle seen outside WAIT_ACK is an error at the line card, with one
exception. The last good set is empty after a core reset, so a group's first
APPLY toggles RS-Ack and counts in ``GROUP_RESIZES``. The line card takes
that toggle as its reference.

While an aligned group is down for a failed active member, its reader is
stopped, so every member of the group shows MST FAIL and the line card
cannot tell which one to remove. That is why it acts on MST FAIL only while
the group's other active members show OK. The group re-forms with its old
set when the member returns, or without it once the host takes it out of
the provisioned set, after which that member alone shows FAIL.

The line card never removes the last active member. If that member fails,
the group stays down until it is back. A grow whose member fails waits in
WAIT_MST, and a change whose set a failure has made bad waits in WAIT_ACK,
until the failure clears, because the specification allows no other change
before RS-Ack.

Receiver
--------

The receiver keeps a state per member (its last captured CTRL) and per group
(the applied set, the last good set, RS-Ack and group up).

.. list-table:: Receiver group state
   :header-rows: 1

   * - Event
     - Condition
     - Action
   * - APPLY
     - applied set good, and every active member valid at the frame's first
       byte
     - group up, client follows the set, aligned bit set at JC3 of the next frame once its first Cn is taken
   * - APPLY
     - good set that differs from the last good set in its members, their SQ
       or the EOS member
     - toggle RS-Ack, store as last good set
   * - APPLY
     - set bad, an active member not valid, or an active member out of frame
       at any time since the capture
     - group down, client squelched, RS-Ack unchanged
   * - member leaves the reader (out of frame, lost lane or clock)
     - member active in the applied set
     - group down at once
   * - active member's byte at the crossbar
     - member valid flag clear
     - group down at once
   * - host write to the provisioned set
     - any
     - group down, re-forms at the next good APPLY

A set is good when the active members' SQ values are 0 to m − 1 with none
repeated, and exactly one of them carries EOS, the one with SQ m − 1. An
empty set is bad.

MST for a member is OK when it is provisioned, in frame and in the reader,
and FAIL otherwise. A member that comes back in frame joins the reader at
the first position that it has written since, and its MST stays FAIL until
then.

The next table gives the receiver's action for every CTRL value, by the
member's last captured CTRL. "Apply" means the value goes into PENDING as
received. A control error is counted per member, and the value is still
applied, so the set check decides what the group does.

.. list-table:: Receiver action per CTRL value
   :header-rows: 1

   * - Last CTRL
     - FIXED
     - ADD
     - NORM
     - EOS
     - IDLE
     - DNU
     - other codes
   * - IDLE
     - control error
     - apply
     - control error
     - control error
     - apply
     - control error
     - control error, taken as IDLE
   * - ADD
     - control error
     - apply, SQ must stay
     - control error
     - apply
     - apply (grow given up)
     - control error
     - control error, taken as IDLE
   * - NORM or EOS
     - control error
     - control error
     - apply
     - apply
     - apply
     - apply
     - control error, taken as IDLE
   * - DNU
     - control error
     - control error
     - control error
     - control error
     - apply
     - apply
     - control error, taken as IDLE
   * - none (member just joined the reader)
     - control error
     - apply
     - apply
     - apply
     - apply
     - apply
     - control error, taken as IDLE
   * - member outside the reader
     - taken as DNU
     - taken as DNU
     - taken as DNU
     - taken as DNU
     - taken as DNU
     - taken as DNU
     - taken as DNU

FIXED is valid only in a group whose members all send FIXED. Such a group has
no handshake and is outside this document. A packet with a bad CRC keeps the
member's previous entry, as the member interface specification says.

Design rules from the models
----------------------------

The following rules are not in the member interface specification. The
models fail without each of them, or the specification leaves the point open
and the models were written with the rule.

1. The receiver captures a member that is outside the reader (out of frame,
   or back in frame but not yet joined) as DNU. Its packet cannot be read, so
   the stale entry would otherwise still mark it active.
2. The set check requires EOS on exactly the member with SQ m − 1. With only
   "no EOS below the highest", a failed EOS member leaves a set that looks
   good, and the client runs on with a byte missing per group column.
3. RS-Ack toggles only when APPLY yields a good set that differs from the
   last good set. A failure makes the set bad, and the member's return
   restores the same set, so neither toggles. If a bad set also toggled, the
   line card would see a toggle with no change pending, or two toggles that
   cancel while it waits.
4. A failure of a member that the applied set holds active drops the group
   at once, not at the next APPLY.
5. Every member's valid flag is read with its byte and travels through the D
   stages. APPLY brings the group up only if every active member was valid at
   the frame's first byte, and an invalid byte from an active member at the
   crossbar drops the group. Sampling member status at the crossbar instead
   lets bytes read during a short failure out to the client.
6. D must not exceed the number of reads from a frame's first byte to its
   JC3 byte (2 × FRAME_COLUMNS + 15, so 527 at full size and 49 at the
   smallest frame of 17 columns), or CAPTURE overwrites pending Cn before it
   is applied. The CRC byte of the VCOH is one read earlier, so the same
   bound covers CTRL. No stall or bypass is needed while this holds, and the
   RTL should assert it.
7. The line card sends every CTRL value in at least one packet before the
   member's next change. A recovered DNU member that went to IDLE and then
   straight to ADD would otherwise reach the receiver as DNU then ADD.
8. A DNU member that is OK again goes back to IDLE, and only a full grow makes
   it active again. DNU to NORM or EOS is a control error at the receiver.
9. APPLY refuses a set in which an active member has been out of frame at
   any time since the capture, even if it is back and its byte at APPLY is
   valid. The reader holds a failing member out as idle when the applied set
   has it idle, and stops reading it, so applying it as active would leave
   nothing to drop the group. The models have no hold-out and cannot show
   this, and the pipeline model was written with the rule to check that it
   costs no liveness.

Models
------

Both models use two members, A and B, with A active and B idle at the start.

.. list-table:: Model contents
   :header-rows: 1

   * - Model
     - Contents
     - Size
   * - ``handshake.m``
     - line card procedures, one packet per firing on each member, per-member
       forward path of two packets, reverse word as a latest-value register,
       aligned reader with joining after a failure, CAPTURE and APPLY as one
       step, MST, RS-Ack, failure and return of either member, DNU
     - client bytes counted modulo 4, one byte per active member per packet
   * - ``pipeline.m``
     - core cycles with read or stall, D = 3 stages, CAPTURE and APPLY as
       separate stages, PENDING and ACTIVE tables, pending and applied Cn,
       GMP on both ends, crossbar by SQ, member valid flags, members out of
       frame since the capture, failure and return, host provisioning writes,
       line card changes in consecutive packets
     - frames of 4 reads (first byte, 2 payload bytes, overhead byte), packets
       of 2 frames, and a second run with packets of 1 frame, Cn of P or
       P − 1, client bytes counted modulo 4

Both models check that every payload position has exactly one owner (SQ 0
to m − 1, none repeated, EOS only on the highest), that the client bytes come
out in order with none lost or repeated while the group is up, and that the
model cannot deadlock (rumur's stuttering deadlock check). The handshake
model also makes every unexpected CTRL change at the receiver and every
unexpected RS-Ack at the line card an error. Cover properties fail the run if
a state is never reached: a two-member group, a shrink of the first member,
a DNU removal and a grow waiting on a failed member in the handshake model,
and a two-member group, a capture in the cycle of an apply, a stall just
ahead of an apply and a returned member whose bad bytes are still in the
pipeline in the pipeline model.

Rumur's liveness property is weaker than "eventually": it proves that from
every reachable state some state satisfying the property can be reached.
The handshake model proves that a state with the line card in STEADY is
always reachable, and the pipeline model that an up group is. A resize can
still be held forever by a member that keeps failing, which is expected.

Left out of both models:

* more than two members, so a shrink never renumbers a member in the middle
  of the set
* GID, MFI2 and CRC errors on good members
* FIXED groups, a grow that the line card gives up, and both members failed
  at once
* deskew distances and the 64-byte guard (the pipeline model reads a member
  that comes back at once, and the handshake model covers joining), and so
  the reader's hold-out of a failed idle member, which is why rule 9 cannot
  fail in the models
* more than one group, so a member moved between groups
* RS-Ack and MST in the pipeline model, and GMP and Cn in the handshake model
* the first-good-copy rule for Cn (the pipeline model takes Cn from any
  provisioned member in frame, since every member sends the same value)

The first pipeline model let the line card change CTRL and the stuffing in
any cycle. It took 570 s for 20.4 million states, past the five-minute limit.
The line card's CTRL is only seen at the capture and its Cn only at the JC
read, so changes were moved to those reads, which keeps every sequence the
receiver can see and leaves 5.6 million states. The out-of-frame condition
of rule 9 is one flag, defined only from a capture to its APPLY. The applied
set and Cn are undefined while the group is down, because nothing reads them
then, which leaves 1.35 million states. Packets of four frames were
not run. The extra frames would add payload and Cn reads between two
captures, and the two-frame packet already has a Cn apply without a CTRL
apply.

Other choices
-------------

The reader's stall does not hold the D stages, so a stall is a bubble and the
apply stays D cycles after the read. A host write to the provisioned set
drops the group, which comes back at the next APPLY with a good set. In the
handshake model a member that fails loses every packet in flight on it, and
at most one member is out of frame at a time.

Required top-level tests
------------------------

Each counterexample found by the models, on a model as first written or on
a broken variant under ``model/broken/``, is a required test of the
top-level testbench.

.. list-table:: Tests from counterexamples
   :header-rows: 1

   * - Test
     - Found by
     - Counterexample
     - Rule
   * - resize_active_fails_between_packets
     - handshake model as first written
     - A fails and comes back between two aligned reads with no APPLY in
       between. The receiver demapped the next packet with A still active
       and lost the bytes sent while A was out.
     - 4
   * - resize_regrow_after_dnu
     - handshake model as first written
     - A is removed with DNU, comes back, goes to IDLE and is grown again
       before a packet is sent. The receiver saw DNU then ADD.
     - 7
   * - resize_fail_recover_across_apply
     - pipeline model as first written
     - Active A fails for two cycles while the first byte of a packet is in
       the pipeline. It is back in frame when that byte reaches the crossbar,
       so APPLY brought the group up on bytes read while A was out.
     - 5
   * - resize_no_ack_on_failure
     - variant handshake-ack-on-bad-set
     - The only active member fails. The bad set toggled RS-Ack while the
       line card was in STEADY.
     - 3
   * - resize_eos_member_fails
     - variant handshake-eos-optional
     - B fails and returns just as it is switched in with EOS. The packet
       with B taken as DNU leaves A alone with NORM, which passes the weaker
       check, so the bytes on B were dropped.
     - 2
   * - resize_change_before_ack
     - variant handshake-no-ack-wait
     - The line card grows B, shrinks A before the grow's RS-Ack and grows A
       again. The late toggles arrive while it waits for MST.
     - line card waits for RS-Ack
   * - resize_apply_same_packet
     - variant handshake-apply-same-packet
     - The receiver applied a grow packet's CTRL to its own payload and
       looked for a byte on B, which carried none yet.
     - APPLY with the next packet
   * - resize_grow_one_frame_off
     - variant pipeline-apply-at-read
     - ADD then EOS on B with APPLY at the read stage. The last payload bytes
       of the old packet, still in the pipeline, were taken with the new map.
     - APPLY at the crossbar
   * - resize_cn_at_capture_distance
     - variant pipeline-deeper-than-capture
     - Cn changes between two frames with a pipeline one stage deeper than
       the JC3 distance. The next frame's Cn replaced pending Cn before it
       was applied.
     - 6

The testbench runs these with the short frame, with reader stalls placed in
the D cycles around the apply, and checks the client against the bit-exact
model and RS-Ack against the number of applied changes.
