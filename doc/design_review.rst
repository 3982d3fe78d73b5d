Design review
=============

The plan was reviewed before any design work by working concrete cases
through it step by step and recomputing its budgets. Every fault below was
shown with a failing case, and the plan was changed to fix it. The revised
plan was then reviewed again in the same way, which found three more. Each
row names the test or run that covers the case. Tests are the scenario files
in ``tests/cases`` run by the top-level testbench, and ``sim-broken-reader``
is the testbench's build with a deliberately broken group reader.

A serious fault loses or corrupts client data, or misses a requirement, in a
case that the receiver must handle. A moderate fault leaves the data intact
but stops the receiver from being managed or from recovering by itself.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A 16-member client with the line card 100 ppm fast. Only an average Cn reached tx, so the NCO assumed the nominal frame period and drained 67 kB/s too slowly. The 8 KB client FIFO overflowed after about 82 ms, and at 100 ppm slow it ran empty after about 40 ms.
     - serious
     - The core sends the Cn sum of each 16-frame window together with the core cycles that the window took. The NCO uses their ratio as feed-forward and a fill term holds its target fill.
     - ``drift_100ppm`` at +100 and -100 ppm with the fill at both extremes, and the full-length runs ``drift_slow_16member`` and ``drift_fast_16member``
     - short-frame run passed (CI run at 4779a24, release 1.3 RTL). The full-length runs passed in the release 1.3 run at 2ec9559 (``make full``, ``runs/release-1.3.md``), on the FPGA and the ASIC mapping of the clock wrappers. Over 50 ms with the group 100 ppm slow and 100 ppm fast, the fill stayed between 156 and 179 entries and its mean moved by at most 0.1 entries
   * - R2
     - A four-member group whose latest member, 200 µs behind the other three, is removed by the handshake. A reader that trailed only the active members either jumped 200 µs ahead, which put about 25 kB of the three members' payload into the 8 KB client FIFO at once, or kept its place 206.7 µs behind them, far beyond 20 µs.
     - serious
     - The reader trails every provisioned member, active or idle. A removed member keeps sending IDLE frames, so a resize never moves the read point. Removing a member from the provisioned set is a host action that re-forms the group.
     - ``resize_grow_shrink``, which shrinks away and grows back the latest member at 320 µs of skew with no byte lost or repeated and latency within 20 µs of the latest provisioned member
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - R3
     - Two members exactly 320 µs apart are 14,387 bytes apart, 51 bytes more than 14 frames. A skew window of 14 whole frames saw their MFIs 15 apart during part of every frame, so the group never aligned or dropped every frame.
     - serious
     - Skew is judged in bytes on extended positions and accepted up to 15,360 bytes, which leaves 960 bytes of the 16,384-byte buffer beyond the guard.
     - ``skew_16member_14387`` and ``skew_15360_accept`` (aligned and bit-exact), ``skew_15361_reject`` (never aligns)
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - R4
     - A member coming into frame 150 µs behind the latest one writes 6,679 bytes behind the reader. On the 16,384-byte ring that looks like 9,705 bytes ahead, so the reader took that member's bytes from 16 frames earlier without any alarm. A member returning after a 1 ms failure did the same.
     - serious
     - Distances are signed and taken on ``{MFAS[7:0], pos}``. A reader starts only at a position that every member has written since it last came into frame.
     - ``member_late_in_frame``, and the testbench assertion that no read passes a write on extended positions, which must fire on ``sim-broken-reader``
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - R5
     - A tx reset alone with the client FIFO's write pointer at 700 and read pointer at 660. The read pointer went to 0, the core saw a full FIFO, and tx replayed up to 700 stale entries. Core and lane resets did the same to their FIFOs, and a member FIFO was read while its writer was in reset.
     - serious
     - Every crossing FIFO is reset as a unit. Each side's reset is carried into the other domain, and both ports stay not ready until both sides are out of reset.
     - ``reset_core``, ``reset_tx`` and ``reset_lane_l`` in mid-traffic, checked against the model, and ``reset_held_core``, ``reset_held_lane_l``, ``reset_held_lane_r``, ``reset_held_tx`` and ``reset_held_bridge``, which add a register access offered in the first bridge cycle after the reset ends
     - passed (CI run at 4779a24, release 1.3 RTL, ``reset_held`` scenarios included)
   * - R6
     - The left forwarded clock stops and comes back. The lane reset froze the activity toggle that the core was watching, so the reset never ended. Counting the hold in core cycles alone let the loss timeout fire during the hold, so the reset repeated every few microseconds.
     - serious
     - Activity comes from a divider on the lane clock that only power-on reset clears. The hold starts after 10 µs of continuous activity, is counted in core cycles, and masks the loss timeout.
     - ``clock_stop_left``, which stops the clock mid-frame and restarts it, with the right side's groups undisturbed and the left side's groups re-formed without host action
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - R7
     - The host reads a lane_l register after the left clock is lost. The access was never acknowledged, so every later access blocked, trace readback included. A plain timeout instead let a late acknowledge be taken as the answer to a newer access.
     - moderate
     - An access to a domain that is stopped or in reset completes at once with status 0x01. Every transfer carries a number, and an acknowledge with the wrong number is discarded.
     - ``clock_stop_left`` (read with the clock stopped) and ``reset_lane_l`` (read in the first cycle after the reset ends)
     - passed (CI run at 4779a24, release 1.3 RTL)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R8
     - Two members of a group exactly one multiframe (256 frames, 5.83 ms) apart. Their MFAS and byte positions match, and the extended MFI was never compared, so the group aligned and delivered bytes from different times.
     - serious
     - MFI2 is read from the aligned stream of every provisioned member and must be equal on all of them. It is checked in every control packet, not only at alignment, and a mismatch drops the group.
     - ``multiframe_apart``
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - R9
     - An idle member that carries no client data fails. Because the reader trailed it and the alignment rules required it in frame, the failure took down a client that was working.
     - serious
     - A failed idle member is left out of the advance and alignment rules, and the reader holds its present distance behind the remaining members. The member is included again only when it is in frame and safely ahead of the reader, and its MST shows FAIL until then.
     - ``idle_member_failure``
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - R10
     - A reset of one domain cleared the FIFO logic in the other domain asynchronously, while running logic there sampled the FIFO's flags. The flags could change between clock edges and leave that logic half-updated or metastable.
     - serious
     - The other side's reset is asserted, as well as released, synchronously into a running domain through two flops. Only a domain's own reset is asserted asynchronously.
     - ``reset_tx``, ``reset_core`` and ``reset_lane_l``, and the testbench's reset checks on ``async_fifo``
     - passed (CI run at 4779a24, release 1.3 RTL)

Protocol models
---------------

The resize handshake, the resequencer's control pipeline and the core
counter bank are model checked in Murphi by ``make model``, which also runs a
broken variant for each rule and expects every variant to fail. *Resize*
gives the rules of the first two and what their models leave out, and
*Microarchitecture*, section Registers and counters, does the same for the
counter bank. Every counterexample, on a model as first written or on a
broken variant, is a required top-level test. The counter bank model passed
as first written, and the cases of its broken variants are covered by the
counter bank's unit bench, which fails on each of them when the same change
is made to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - Handshake model as first written. The only active member fails and returns between two aligned reads with no APPLY in between. The receiver still held it active, demapped its next packet and lost the bytes sent while it was out.
     - serious
     - A failure of a member that the applied set holds active drops the group at once, not at the next APPLY.
     - ``resize_active_fails_between_packets``
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - M2
     - Handshake model as first written. A member removed with DNU returns, goes to IDLE and is grown again before a packet has carried the IDLE, so the receiver sees DNU followed by ADD and rejects the grow.
     - moderate
     - The line card sends every CTRL value in at least one packet before the member's next change.
     - ``resize_regrow_after_dnu``
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - M3
     - Pipeline model as first written. An active member fails for two cycles while the first byte of a packet is in the pipeline and is back in frame when that byte reaches the crossbar. APPLY brought the group up on bytes read while the member was out.
     - serious
     - Each member's valid flag travels with its byte through the pipeline. APPLY needs every active member valid at the frame's first byte, and an invalid byte from an active member drops the group.
     - ``resize_fail_recover_across_apply``
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - M4
     - Broken variant in which the status is sampled at the crossbar. Bytes read during a short failure reach the client.
     - serious
     - As M3.
     - ``resize_fail_recover_across_apply``
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - M5
     - Broken variant in which a bad set toggles RS-Ack. The only active member fails, and the line card sees a toggle while no change is waiting.
     - moderate
     - RS-Ack toggles only for a good set that differs from the last good set.
     - ``resize_no_ack_on_failure``
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - M6
     - Broken variant in which EOS is only required to be absent below the highest SQ. A member that fails as it is switched in with EOS leaves a set that passes, and its bytes are dropped.
     - serious
     - The set check requires EOS on exactly the member with SQ m - 1.
     - ``resize_eos_member_fails``
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - M7
     - Broken variant in which the line card does not wait for RS-Ack. It grows, shrinks and grows again, and the late toggles arrive while it waits for MST.
     - moderate
     - The line card waits for RS-Ack before it starts another change.
     - ``resize_change_before_ack``
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - M8
     - Broken variant in which a packet's CTRL applies to its own payload. The receiver looked for a byte on a member that carried none yet.
     - serious
     - A packet applies to the payload of the next packet.
     - ``resize_apply_same_packet``
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - M9
     - Broken variant in which APPLY happens at the read stage. The last payload bytes of the old packet, still in the pipeline, are taken with the new map.
     - serious
     - APPLY happens when the frame's first byte reaches the crossbar.
     - ``resize_grow_one_frame_off``
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - M10
     - Broken variant with a pipeline one stage deeper than the distance from a frame's first byte to its JC3 byte. The next frame's Cn replaces pending Cn before it is applied.
     - serious
     - The pipeline depth D must not exceed 2 x FRAME_COLUMNS + 15 reads, and the RTL asserts it.
     - ``resize_cn_at_capture_distance``
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - M11
     - Broken counter bank variant without forwarding from the add stage. A read is taken in the cycle after the sweep visited its word, and the load stage takes the SRAM word, which does not yet hold that visit's sum, so the events that the visit took are lost.
     - moderate
     - The load stage takes the add stage's sum when the two addresses match.
     - ``counter_bank`` unit bench, reads near the sweep
     - passed (unit bench in the CI run at 4779a24, release 1.3 RTL)
   * - M12
     - Broken counter bank variant without forwarding from the registered sum. The sweep visits a word two cycles after an earlier visit of it (with 128 words, a read two cycles after the sweep), and the SRAM read meets the earlier visit's write in the same cycle, which the macro leaves undefined.
     - moderate
     - The load stage takes the registered sum when its address matches, ahead of the SRAM data. The SRAM read of that cycle is skipped, so the macro never sees the collision.
     - ``counter_bank`` unit bench, reads near the sweep, with the SRAM model's collision check, and ``counter_bank_collision_broken`` in ``make unit``
     - passed (unit bench in the CI run at 4779a24, release 1.3 RTL; the skipped read in ``make unit`` at ec88a50)
   * - M13
     - Broken counter bank variant in which the event of the take cycle is dropped. An event in the cycle that its word is visited is in neither the count taken nor the next one.
     - moderate
     - The event of the take cycle starts the next pending count.
     - ``counter_bank`` unit bench, and its planted fault ``counter_bank_broken``
     - passed (unit bench in the CI run at 4779a24, release 1.3 RTL)
   * - M14
     - Broken counter bank variant in which the take includes the event of the take cycle. A read strobed in cycle ``S`` also counts the event signalled in ``S``. No event is lost, so only the read's own count shows it.
     - moderate
     - As M13, which puts the cut of every read at its strobe cycle.
     - ``counter_bank`` unit bench, reads of a word with an event in the strobe cycle
     - passed (unit bench in the CI run at 4779a24, release 1.3 RTL)
   * - M15
     - Broken counter bank variant in which ``ready`` rises one visit early. A held read is taken before the clear has reached the last word. In the model that word is a counter and keeps its count from before the reset. In the RTL word 127 is unused, so the fault shows only as a held access answered one cycle early.
     - moderate
     - ``ready`` rises after the visit of word 127.
     - ``counter_bank`` unit bench, accesses held through the clear
     - passed (unit bench in the CI run at 4779a24, release 1.3 RTL)

Review of the shared crossbar
-----------------------------

The change that decodes each member's overhead once and shares one crossbar
between the groups was reviewed in the same way. A minor fault below costs
at most one frame of one client, or is a gap in a model.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - A grow whose new EOS member loses its lane a few cycles before the next packet's first byte reaches APPLY, while the applied set still has it idle. The reader held it out as idle and stopped reading it, the byte at APPLY had still been read with it included, and APPLY made it active. Nothing dropped the group, and the member's slot repeated a stale byte. The review also asked about an errored control packet on an idle member that the change does not involve, a member readmitted between the CRC byte and APPLY, and the new member held out before the set pass reached it.
     - serious
     - The set pass counts the members latched as included at the CRC byte. APPLY refuses a set with an active member that has been out of frame at any time since then, and a refused APPLY drops the group (cause bit 20) and clears the live flag before the packet's payload. A bad packet keeps that member's entry and does not hold APPLY back, because the set check rejects every mix of old and new entries that one change can give, so an errored idle member neither delays a grow nor drops the group.
     - ``tb_group_path``: the failure swept from 10 cycles before to 6 cycles after the read of the packet's first byte, the errored idle member, the readmission, the failure before the pass, and a copy without the out-of-frame condition that must fail
     - unit bench passed in the CI run at 4779a24, release 1.3 RTL. No top-level scenario reaches the window of a few cycles
   * - C2
     - A bad packet leaves a member's pending entry as it was. Had it also left the entry's good bit, the set pass would have counted an entry that this packet did not confirm.
     - moderate
     - The good bit is written at every CRC byte, and the fields only from a good packet. The RTL already did this.
     - ``fas_errors_and_stalls`` (VCOH errors on an active member, no drop) and ``tb_group_path`` (a bad packet whose SQ byte differs)
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - C3
     - A member moved to another group by the host. Reads made for the old group in the three cycles before the write reach stage A after it, so they would be decoded against the new group's read stage, and the old group's select bits would still pick the member's bytes.
     - serious
     - Each read carries the member's group field to stage A. A member's select bits in a group are cleared whenever its next byte at stage A was read for another group. Both groups cancel their passes and any APPLY in the cycle of the write, and drop in the next cycle (cause bit 22).
     - ``tb_group_path`` (owner of the bytes in flight, the select bits, an APPLY in the cycle of the write) and ``member_regrouped``
     - unit bench passed in the CI run at 4779a24, release 1.3 RTL, and ``member_regrouped`` passed on this design
   * - C4
     - A member that fails in the cycles around APPLY. The plan did not say which table decides that a failing member is idle and may be held out.
     - moderate
     - The reader decides from the applied set. From the cycle after APPLY a failure is judged against the new set and drops the group at once, and an earlier one is refused under C1.
     - as C1
     - unit bench passed in the CI run at 4779a24, release 1.3 RTL
   * - C5
     - No active member has a good JC copy in a frame.
     - minor
     - The previous Cn is kept, in the RTL as in the pipeline model. If the line card changed Cn in that frame, that frame of the client is demapped with the old Cn.
     - ``tb_group_path`` (every active copy errored while Cn changes)
     - unit bench passed in the CI run at 4779a24, release 1.3 RTL. At the top level ``parity_burst`` and ``parity_burst_catchup`` reject every copy of several frames through parity errors, and the model predicts the kept Cn (``runs/parity-overhead.md``)
   * - C6
     - The pipeline model has one group, so a move that meets a pass or APPLY in another group is not modelled.
     - minor
     - None in the model. A second group would double its members, and the unit bench and the scenario cover the move instead.
     - ``tb_group_path`` and ``member_regrouped``, as C3
     - open in the model
   * - C7
     - The first packet after a reader restart begins before the restart position.
     - minor
     - A packet counts only if the member captured it from its first byte. The RTL already did this.
     - ``tb_group_path`` (restart at MFAS mod 4 = 2) and every scenario that re-forms a group
     - passed (CI run at 4779a24, release 1.3 RTL)

Review of the hold limit
------------------------

The change that limits the reader's hold behind a held-out member and paces
the reader at 15 reads in 16 cycles was reviewed in the same way, from the
requirements and the changed microarchitecture alone. The first form of the
change capped the hold as soon as it was taken. The rows below are the
faults found in that form, and the fixes are in the design.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - Idle members at delays 0, 400 and 1,400, and the one at 1,400 fails. The round minimum becomes about 1,070 bytes, so the hold was capped at 512 at once, and the reader closed up to 512 to 547 bytes behind the member at 400. When the failed member came back with its old delay of 1,400 it was 453 to 488 bytes behind the reader, showed ``HELD`` 2, and stayed out until a drop for another cause or a host action, although the requirements ask groups to re-form without host action. Once the gap to the next member exceeds about 440 bytes even an instant return failed, because the reader never stalled.
     - serious
     - The hold is kept whole for a grace time of 16,384 cycles (328 µs) before it is capped, so a brief loss returns without a hit. A member that shows ``HELD`` 2 within the skew limit at every visit for 16,384 cycles drops the group with cause bit 25, and the group re-forms with the member in it.
     - ``rules_latest_idle_brief`` (return within the grace time, readmitted, no hit), ``rules_latest_idle_reform`` and ``rules_latest_idle_held`` (return after the catch-up, ``HELD`` 2, cause bit 25, re-formed with the member), ``rules_idle_back_later_reform`` (return with more delay). With the grace time taken out of a copy of the RTL, ``rules_latest_idle_brief`` fails.
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - H2
     - 15,360 bytes of skew, and the latest member, idle, fails. The reader is then 15,432 bytes (343 µs) behind the new latest included member, and reaches 20 µs only after (15,432 - 616) / 1.906 bytes per µs = 7.77 ms. The interface stated the 20 µs rule with no exception.
     - serious
     - None that keeps every client byte, since the reader can close up only by reading faster than the members write. The exception is stated once in *Receiver interface* (Failed members), with the return time (grace time plus the excess over 512 bytes at 1.9 bytes per µs, at most 8.2 ms), and listed as a known issue. The latency check tests 20 µs after the return time, and the return time itself.
     - ``rules_latest_idle_held`` (latency within 20 µs after the stated return time), ``rules_latest_held_skew`` (the return at 10,300 bytes of skew, about 5.96 ms, with the client FIFO fill and the rate), ``rules_held_lost_during_catchup`` (a new hold during the catch-up). With the cap taken out of a copy of the RTL, both of the first two fail the latency check just after the stated return time. The 15,360-byte case is left to the full-length runs.
     - passed (CI run at 4779a24, release 1.3 RTL), 15,360 bytes not run
   * - H3
     - *Budgets* defined ``GROUP_LATENCY`` from the latest provisioned member, while the interface's 20 µs rule referred to the latest included member. Read by that definition, the register would run through zero and go negative while the latest member is held out.
     - minor
     - ``GROUP_LATENCY`` is the distance from the latest included member to the reader, which is what the reader computes from its round minimum over the included members. *Budgets* and the interface now say so.
     - ``rules_latest_idle_held`` (``GROUP_LATENCY`` read while the member is held out, during the catch-up and after the return time)
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - H4
     - Two members held out, and one of them returns with a much smaller delay, 16,100 bytes ahead of the reader. Readmission accepted any distance below 16,128 bytes, and the hold that the readmission arms stalls the reader by up to 48 bytes, which put the member into overflow and dropped a live group for an idle member. It needs a skew beyond the limit.
     - minor
     - A member is readmitted only if its distance lies between the round maximum less 15,360 bytes and the round minimum plus 15,360 bytes, so neither the readmission nor its hold can raise the skew past the limit.
     - ``rules_held_return_beyond_skew`` (two members held, one back about 15,930 bytes ahead of the reader and 15,700 ahead of the latest included member, which stays at ``HELD`` 3 with no drop or overflow). A return 16,100 bytes ahead is not driven, because the reader's hover leaves less margin to the overflow distance than its uncertainty.
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - H5
     - The interface's example of member 9 returning with a delay of 800 no longer held when member 9 was the latest member, since the capped hold left the reader 253 to 288 bytes past its old place.
     - minor
     - The example now states the other delays, and a second example works through the latest member.
     - document only
     - fixed in *Receiver interface*
   * - H6
     - The text said 320 µs for 15,360 bytes, which is 341.6 µs (320 µs is 14,387 bytes), gave 7.8 ms where the worst case is 7.83 ms, and 43,000 ppm where 4.26% is 42,600 ppm.
     - note
     - Figures corrected.
     - document only
     - fixed in *Microarchitecture* and *Receiver interface*

Review of the peak delay and parity counter
-------------------------------------------

The second form of the later change takes each member's peak delay sample
from the group readers' shared scan, keeps the 16 peaks in the peak store of
``core_registers``, and sizes the parity pending count by the counter bank's
service interval. It was reviewed in the same way, from the requirements and
the changed documents alone, before its RTL was checked. Rows P1 to P14 are
the cases worked. A minor fault gives a wrong register value in a case that
the host can cause, and a note is a gap in the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - A group stops with its reader at ``R_old`` and starts again about 1,500 bytes further on. If ``round_max`` of the last stopped round survived the start, the first samples would be measured against the old reader position and read about 1,500 bytes high. The documents did not say that a start is a change of the set, and did not define a far distance.
     - note
     - None in the RTL. The start is an ``invalidate`` that clears ``have_round`` in its own cycle, and the next two round ends are skipped, so no sample uses a round from before the jump. *Microarchitecture* now says so and defines a far distance.
     - ``peak_delay`` (the group drops and restarts twice, and the peaks of the members that stayed are read within 8 bytes afterwards), and the simulation check of every sample in ``vcat_core`` in every scenario
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - P2
     - The sample bound was given only while the reader trails its latest member at the guard. Under a hold, while the reader waits after a start, or with the member FIFO's jitter, a sample can be further off, and the interface gave no bound to verify from.
     - note
     - *Receiver interface* and *Microarchitecture* state that a sample lies between 16 bytes below and 2 bytes above the member's distance in one of the two snapshots, derived from the reader's advance (0 to 15 bytes a round) and a member's writes (13 to 16), and that a largest distance reached only while the reader stands still reads up to 16 bytes low.
     - simulation check in ``vcat_core`` of every nonzero sample against the distance in the write positions now and 40 cycles before, in every scenario. A copy with 40 bytes added to every sample fails it in ``peak_delay``. A unit bench of ``group_reader`` that steps through guard, hold, start and close-up was not written.
     - passed (CI run at 4779a24, release 1.3 RTL), close-up after the hold limit not reached by a short scenario
   * - P3
     - A member moved from group 0, where it trails by 3,000 bytes, to group 1, where it leads. Whether the peak restarts was not stated, and the rule that at most one running group includes a member rested on a cycle relation that was not given.
     - note
     - The peak keeps its value and takes the new group's samples from its start, and the host clears it to see the new group alone (*Receiver interface*, requests that meet). The write changes both provisioned sets in one cycle, and both readers clear ``running`` and ``have_round`` in that cycle whatever the scan phase, so the only sample after it is the old group's, formed before the change.
     - ``member_regrouped`` with the assertion that at most one group offers a sample in a cycle. No scenario reads ``PEAK_DELAY`` after a move, because the model does not place a member in another group.
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - P4
     - A member taken out and provisioned again within 16 cycles could sleep without one of its updates falling in the sleep, and keep its old peak after waking. Separately, *Microarchitecture* said a restart of a sleeping member writes the sample, while the interface said 0.
     - minor
     - The store keeps a flag per member, set by ``member_sleep_next`` and cleared at the member's update, so the first update after any cycle of sleep writes 0. The documents now agree that a sleeping member gets 0.
     - ``tb_peak_store`` (long sleeps and sleeps of 1 to 20 cycles at every phase against a reference), and ``peak_sleep_broken``, the store without the flag, which the bench fails
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - P5
     - A member readmitted and lost again within about 32 cycles is never sampled, while the register text said it is sampled every 16 cycles while included.
     - note
     - The register text now says that samples start from the third whole round after a start or a change of the set, and *Core access timing* gives the 32 to 48 cycles without a sample.
     - document only. The simulation check stops a run in which a member gets a sample while no group includes it. The top level cannot place a loss within 32 cycles of a readmission.
     - fixed in *Receiver interface*
   * - P6
     - A clear taken in the cycle of a new largest distance keeps that distance as the new peak. The access code RC and the rule for a read right behind a write said the register reads 0 or the data written.
     - note
     - RC and the read-behind-write row name ``PEAK_DELAY`` as the exception that restarts from its present sample.
     - ``tb_peak_store`` (clears that meet a new largest sample), ``peak_store_broken`` (a clear that drops the sample, which the bench fails), ``peak_delay`` (a read after a clear returns the present distance)
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - P7
     - A host read of a peak in the cycle of its update.
     - none
     - None needed. The read is taken only in the update cycle and returns the value written back.
     - ``tb_peak_store``, and ``peak_turn_broken``, a read that does not wait for its update, which the bench fails
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - P8
     - A core reset in mid-traffic, with the store's first updates fed from pipeline stages that ran through the reset.
     - note
     - None in the RTL. *Microarchitecture* now says that the readers' samples are 0 after a reset and every update restarts until the counter bank is ready.
     - ``tb_peak_store`` (reset in mid-run, then an access in the first cycle that the register block can take), ``reset_core``, ``make four-state``
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - P9
     - A parity error on every member in every cycle against the counter bank's service interval.
     - none
     - None needed. The pending count holds at most 145 parity errors in the 154 cycles of operation and 240 in the 256 cycles that the bank's read rule allows, against 255.
     - ``tb_counter_bank`` (phases with a parity error on every member in every cycle), and ``counter_bank_parity_width_broken``, a 7-bit count whose wrap assertion fires in the bench
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - P10
     - A counter read meeting an increment of the same word.
     - none
     - None needed. Only the parity count's width changed.
     - ``tb_counter_bank``, ``model/counter_bank.m``
     - passed (CI run at 4779a24, release 1.3 RTL, and ``make model`` at 5f818ec)
   * - P11
     - The scan visits a member in the round in which its group's leading member is excluded or the group drops.
     - note
     - None in the RTL. The change clears ``have_round`` in its own cycle, so the samples of that round and the next are 0. *Microarchitecture* gives the cycle against the sample pipeline.
     - simulation check of every sample in ``vcat_core`` in the ``rules_*`` scenarios, which exclude and readmit members
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - P12
     - A read and a write of one word of the peak store in one cycle, with the SRAM models returning an unknown word on such a collision.
     - none
     - None needed. A word is read the cycle before its write and 16 cycles before its next write, and the store writes nothing in reset.
     - assertion in ``peak_store``, in every unit bench and scenario
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - P13
     - The only member of a group, and the leading member, read 0 to 2 rather than 0.
     - note
     - Stated in *Receiver interface*.
     - ``peak_delay`` (member 0, the leading member, reads 2 against 0 to 8)
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - P14
     - A distance too large for the 17-bit peak.
     - none
     - None needed. A non-negative 18-bit difference is below 2^17, and a running group stays within 16,128 bytes.
     - simulation check of every sample in ``vcat_core``
     - passed (CI run at 4779a24, release 1.3 RTL)

Review of the hold-out at the skew limit and the lane guard
-----------------------------------------------------------

The skew limit now waits 164 µs before it drops a group, so that an idle
member lost at the limit is held out, and the core refuses ``CLIENT_CONFIG``
writes that would share a lane or move an enabled client's lanes. Both
changes were reviewed from the requirements and the changed documents alone,
before their RTL was written, by working the cases below. Rows S1 to S6 are
about the skew limit and L1 to L5 about the lanes. The documents were changed
for each fault before the RTL, and L6 was found later while the lane
scenarios were written. The cases that held up include a loss at the limit
on either side by a stopped clock or a lane held at 0 or 1, the latest or
the earliest member lost, a loss during the catch-up from an earlier hold, a
member returning while held, two members lost on one side or on opposite
sides, an active member lost at the limit, a freeing write followed at once
by a taking one, and writes during a reset or to a group that is down.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - Three idle members at the skew limit fail one after another by bad data, each going out of frame about 68 µs after its first slip, the next one failing just before the previous one is seen. The skew stays over the limit without a break for about 205 µs, so a count that runs from the first over-limit check drops the group at 164 µs, although every member was excluded within 69 µs of its loss.
     - moderate
     - The count starts again at every exclusion, so losses in a row each get the whole 164 µs (*Receiver interface*, Failed members; *Microarchitecture*, the group reader).
     - ``tb_group_reader_skew``: an exclusion restarts the count, a skew over the limit for 8,000 and then 6,000 cycles with a return between does not drop, and one held over drops between 8,192 and 8,256 cycles
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - S2
     - At the skew limit, each exclusion or readmission while another member is held out moves the reader back by up to 80 bytes, and the deskew overflow check drops the group at 16,128 bytes. Eight idle members of one side coming back one by one after a clock loss would drop the group with cause bit 21 at the fourth to seventh readmission, while the documents said the group stays up with no bound.
     - minor
     - The bound is stated in *Receiver interface*, Failed members: with k events since no member was last held out the group stays up while its skew is at most 16,128 - 107 - 90 - 80 k bytes, 15,371 for 7 and 15,291 for 8. At 14,387 bytes (320 µs) no group can reach the bound. The hold at a readmission is not changed.
     - not tested: no scenario runs five or more events at the limit
     - stated, not tested
   * - S3
     - The latest idle member's clock is lost. The reader stands behind it for the 5.12 µs of the clock monitor's timeout, a scan round and the 48 bytes of the hold, about 7 µs without a client byte against the client FIFO's 4 µs, so the client underflows although the group stays up.
     - moderate
     - The clock monitor's timeout is 64 core cycles (1.28 µs) instead of 256, which brings the stall to about 3 µs (*Microarchitecture*, the group reader; *Budgets*, Loss detection).
     - ``rules_clock_lost_limit_left_full``, ``rules_clock_lost_limit_right_full``, ``rules_clock_lost_below_limit_left_full`` and ``rules_clock_lost_below_limit_right_full``, with no squelch outside a disturbance and every client byte compared with the model. With the 256-cycle timeout all four failed on the reader's distance (``GROUP_LATENCY`` 707 to 730 bytes against 605).
     - passed in the release 1.3 run (``make full`` at 2ec9559, ``runs/release-1.3.md``)
   * - S4
     - A forwarded clock stops for less than the monitor's timeout, or stutters (5 µs off, 1 µs on). The first is never seen, and if the line card resumes where it paused the side's members stay in frame but later by the missed bytes. The second keeps the monitor from ever flagging the clock, the members crawl at a sixth of their rate, and the group drops on overflow again and again with MST showing OK.
     - minor
     - The first case is stated in *Receiver interface*, Failed members: the skew grows by the missed bytes, and the group drops with cause bit 17 if that keeps it over the limit for 164 µs. The stuttering clock is a known issue, with no fix in this release.
     - not tested
     - open, listed in the README's known issues
   * - S5
     - A lane held at one level goes out of frame within 91.3 µs, which ``MEMBER_STATUS`` shows within the 100 µs of the requirements, but MST reaches the line card only with the next reverse overhead word, up to about 11 µs later.
     - note
     - None. The requirement's flag is taken as ``MEMBER_STATUS``; the reverse overhead word's timing is unchanged.
     - the loss scenarios check MST FAIL in ``MEMBER_STATUS`` within the model's flag limit
     - note, unchanged
   * - S6
     - The cause bit 17 row said that any member's distance of a quarter of the extended ring drops the group at once. A held-out member whose clock stopped is frozen and the reader passes it within about 2 µs, so its distance wraps, and read literally the group would drop at every such hold-out.
     - minor
     - The row now says an included member's distance, ahead or behind. The RTL already took only included members.
     - the four ``rules_clock_lost_*`` scenarios, whose held-out member stays frozen behind the reader for 700 µs, and ``tb_group_reader_skew`` (a member 100,000 bytes behind the reader drops at once with bit 17 alone)
     - passed (CI run at 4779a24, release 1.3 RTL); the scenarios in the release 1.3 run (``make full`` at 2ec9559, ``runs/release-1.3.md``)
   * - L1
     - Client 1 frees lanes 4 to 7 and client 0 takes them in the next access. Each client's range crosses into tx in its own crossing, so the take can land before the release, and a marker slot in between would show the wrong client's marker or a lane with two owners.
     - minor
     - In tx a lane stays with its owner while the owner's range covers it, and a free lane goes to the lowest client that covers it. Two core writes are at least 560 ns apart against crossings of 60 to 300 ns, so the freed lanes are idle for at least 320 ns before the take lands (*Microarchitecture*, Lane hand-over). A testbench check fails on any lane held by two clients in tx and on any held lane without its marker in a marker slot.
     - ``lanes_enable_after_free``, ``lanes_moved_from_disabled``, and the lane check in every scenario
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - L2
     - Markers were missing on a range written to a client that was never enabled since, on a disabled client's lanes after a tx reset, and on a disabled client's moved range, while the refusal rules treated all of them as owned.
     - minor
     - A client holds its range whether enabled or not, from the write that sets it, and after a tx reset from its first status in tx (*Receiver interface*, Client output lanes).
     - ``lanes_held_without_enable``: a range written with the enable clear to a client never enabled, a disabled client moved in one write, and a tx reset while both hold lanes, with the lane check through the reset
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - L3
     - A write that clears the enable and moves the lanes of an enabled client was refused as a whole by the first reading of code 1, so the client kept sending data.
     - minor
     - Code 1 applies only when the write keeps the enable set. The enable and the range cross into tx together, so tx squelches no later than it moves.
     - ``lanes_change_enabled_refused`` and ``lanes_held_without_enable``
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - L4
     - A client enabled with a lane count of 0 carries no data, and whether it counts as enabled for code 1 was not defined.
     - note
     - Enabled means bit 31 alone, so its lanes can be set only once the enable is cleared.
     - ``lanes_change_enabled_refused``: an enable with a lane count of 0, then a lane write refused with code 1
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - L5
     - The documents did not say which code is recorded for a write that breaks two rules, the bridge status of a refused write, whether ``ERROR_COUNT`` counts it, which client counts it, that the count is 16 bits against the rule of 32-bit counters, or what a sleeping group's client reads.
     - note
     - All stated in *Receiver interface*: the lowest code, status 0x00, no ``ERROR_COUNT``, the client written to, a 16-bit count that keeps counting while its group sleeps, and ``CLIENT_CONFIG`` read back unchanged.
     - ``lanes_change_enabled_refused`` (writes breaking two rules), ``registers_readback`` (``CLIENT_REFUSALS``), ``tb_counter_bank`` (random writes against a reference of the rules)
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - L6
     - A client enabled in the write that gives it new lanes sends data about 5 µs after the enable, but its first marker on those lanes comes at the next marker slot, up to 46 µs later, so a downstream receiver cannot place the data before it. Found while the lane scenarios were written.
     - minor
     - *Receiver interface*, Client output lanes, gives the host a procedure: write the range with the enable clear, wait one marker period (46.08 µs), then enable. A client enabled at once is allowed, and its data before the first marker is stated as lost to a downstream receiver.
     - ``lanes_enable_after_free`` (both orders: the first marker 17 to 40 µs after an immediate enable, and first data 4.18 to 5.24 µs after the enable by the procedure)
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - T1
     - A tx reset while client 0 holds 3 lanes from lane 2 and client 1 2 lanes from lane 10. tx took the lane owners from each client transmitter's copy of the range, which the reset cleared until the first client status landed, so slot 0 after the release was idle on every lane and the first marker came at slot 2,048, 46 µs later. An enabled client's data resumed 4.5 to 11 µs after the release with no marker in front of it. A range written while tx was held in reset ended the same way.
     - serious
     - The slots restart from 0 only once two statuses of every client have landed after the release, the second of which the core offered after it, at most 0.4 µs (*Clock and reset plan*, Reset of one domain). Slot 0 is then a marker column on every held lane.
     - ``tx_reset_marker_first`` (resets of 3 and 30 µs, clients running), ``tx_reset_marker_first_disabled``, ``tx_reset_range_while_held``, each in the strict lane mode of the output decoder. All three failed on the release 1.2 RTL.
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - T2
     - A tx reset in mid-traffic. The reset cleared the serializers asynchronously, so the symbol in flight lost its last bits (a client byte 0xE3 arrived as 0xE2), and the lanes then carried 9-bit zeros, which are data symbols of byte 0x00, in every slot until the next marker.
     - serious
     - The lane output stage (symbol timing, symbol register, serializers, right elastic FIFO, tx_r) has a reset of its own that the host cannot reach. The host's tx request is synchronized, the symbol register loads idle at a symbol boundary, and ``tx_reset`` asserts four cycles later. The lanes send whole idle symbols through the reset.
     - ``tx_reset_lanes_idle`` (a held and a requested reset, a client across both sides), and the assertion in ``lane_scheduler`` that the symbol register is idle while tx is in reset. It failed on the release 1.2 RTL with zeros read as client bytes and data on free lanes.
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - T3
     - Client 2 on 2 lanes from lane 0 is written 0x0000020E and, in the next access, 0x8000020E. The column in the shifter as the new range landed was shifted for the old range and placed by the new owners, so it went out as data 0x00 0x00 on lanes 14 and 15, with lanes 0 and 1 idle. Overlapping ranges put part of a column on one range and part on the other.
     - serious
     - The shift amounts come from the register that gives the lane indexes, and a client sends data only once its range has been unchanged and wholly its own for 8 tx cycles, so a column in flight at a move goes out whole on the old range or not at all.
     - ``lanes_move_in_flight`` (the case above, four moves) and ``lanes_move_overlap_in_flight`` (eight moves onto shared lanes). Both failed on the release 1.2 RTL.
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - T4
     - A client of one byte a frame: on 4 lanes with 64-column frames its bytes left 31.2 µs after the latest member, on 2 lanes with 256-column frames 40.5 µs, against 20. On 1 lane it underflowed 5 times in 600 µs, each a squelch, and a client of 0.83 bytes a frame whose first frame had Cn 0 ran its first window on the fill term alone.
     - serious
     - The demapper writes a short entry 1 µs after its first byte, which goes out as a short column. A client whose target fill is under 8 entries is sent direct, each entry in the first free slot, with no NCO and no underflow. The first rate window takes the sums after 1, 2, 4 and 8 frames (*Budgets*, Latency and Rate NCO).
     - ``slow_client_four_lanes``, ``slow_client_two_lanes_full``, ``slow_client_one_lane``, ``slow_client_one_lane_full``, ``slow_client_first_frame_empty`` and ``short_columns_slow_client``, with every client byte's latency checked against 20 µs in every scenario. All failed on the release 1.2 RTL.
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - T5
     - The ``usb_txe_n`` path from its I/O cell into the fabric was closed in *Budgets* on a figure from before the bridge's flags moved into I/O cells, and nextpnr does not time it. Placed on seed 1 it was 12.63 ns through 8 LUTs to 227 register inputs beside the readback FIFO, against its 8.53 ns, so a refused byte could be written or one skipped.
     - serious
     - ``make full`` measures the path on every seed from nextpnr's SDF and fails a seed over its budget. The bridge prepares each pin value for a refused and a taken byte from registers, and the flag only selects between them in one LUT, 20 register inputs in all, with the readback FIFO popped a cycle later through a prefetch word.
     - ``input-path-check`` in CI (a routed probe within the budget, and a long path and three broken inputs that it must fail), ``burst_read_refused_broken``, and the path on every seed of the release run
     - passed: ``input-path-check`` in the CI run at 4779a24, and 2.98 to 3.33 ns on the four seeds of the release 1.3 run (``make full`` at 2ec9559, ``runs/release-1.3.md``), against 9.61 ns routed with the old bridge
   * - T6
     - A constraint fault made where the constraints are written (``flow/pin_plan.py`` giving ``usb_clk`` 48 MHz, or ``lane_l`` LVCMOS25) passed CI, because the pin check only compared the committed constraints with the generator's output.
     - moderate
     - A constraint check compares the committed and the generated constraints with the requirements' clock targets, I/O standards and bank supplies, and constraint faults are also drawn in the generator.
     - ``constraint-check``, ``constraint-check-broken`` and planted faults 13 and 14
     - passed (CI run at 4779a24, release 1.3 RTL)
   * - T7
     - The right forwarded clock of a group led by a right member pauses for well under 1.28 µs. Members 10 and 13 wrote exactly 30 bytes in the assertion's 40 cycles, so its guard let the pause through, and its bound of 5 bytes above was tighter than the 15 that *Receiver interface*, Core access timing, allows then.
     - minor
     - The assertion allows 15 bytes above, widened by the 3 of write jitter, where the member and its leading member both wrote under 33 bytes in the window. The peak itself was within its specification.
     - ``peak_pause_right`` (pauses of 60 to 140 ns), which stopped on the assertion on both mappings of the clock wrappers on the release 1.2 RTL
     - passed (CI run at 4779a24, release 1.3 RTL)
