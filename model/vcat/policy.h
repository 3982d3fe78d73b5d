// Choices the model makes where the specification leaves the receiver's behaviour open
#ifndef VCAT_POLICY_H
#define VCAT_POLICY_H

#include <cstdint>

namespace vcat {
namespace policy {

constexpr int64_t US = 1000000000;

// output timing
constexpr int64_t latency_limit_fs = 20 * US;

// Loss of a member or clock must be flagged within 100 µs. MST travels in a 5.12 µs word that
// may have just started, so we allow two words on top.
constexpr int64_t flag_limit_fs = 100 * US + 11 * US;

// host bridge. The bridge answers one request at a time, so the limit runs from the later of the
// request's issue and the previous response.
constexpr int64_t response_limit_fs = 50 * US;
constexpr int64_t stopped_response_limit_fs = 5 * US;

// A core reset clears MEMBER_CONFIG and CLIENT_CONFIG, so the host checks them at 0 and writes
// them again.
constexpr int64_t config_check_after_release_fs = 10 * US;
constexpr int64_t reprovision_after_release_fs = 20 * US;

// Every errored FAS seen in frame counts, the one that declares out of frame included, so a
// burst of four or more gives exactly 4.
constexpr int fas_errors_per_oof = 4;

// Two consecutive frames with an unexpected MFAS declare out of frame. Isolated ones are counted
// and change nothing else, because the framer addresses by its own MFAS count.
constexpr int mfas_errors_per_oof = 2;

// reverse overhead word, 64 bits at 12.5 Mb/s
constexpr int64_t reverse_word_fs = 5120 * US / 1000;

// JC bytes are sent on every member of the group, idle ones included.
constexpr bool jc_on_idle_members = true;

// SQ sent by an idle member
constexpr int idle_sq = 0;

// After a tx reset the client may restart at any later byte, because the core keeps writing
// whole entries while the FIFO is closed. After a group drop it restarts at a group frame.
constexpr bool tx_reset_restart_anywhere = true;

// A disturbed client must carry data again within this time plus the group's skew and 16
// group frames after the disturbance ends.
constexpr int64_t reform_base_fs = 200 * US;

// Effects of a disturbance reach the output up to the group's skew plus this time later.
constexpr int64_t disturb_tail_fs = 150 * US;

// Skew and latency reads. Fill moves a member by up to 2 bytes and the member FIFOs of the two
// sides cross at different core cycles, so skew is allowed 8 bytes either way.
constexpr int64_t skew_tolerance_bytes = 8;
constexpr int64_t group_latency_low = 0;
constexpr int64_t group_latency_high = 900;

// A disabled client is squelched this long after the host issues the write, which covers the
// bridge, the status crossing and the transmitter's flush.
constexpr int64_t client_off_settle_fs = 10 * US;

// A CLIENT_CONFIG write reaches the output lanes within this time of its response, so the lanes'
// owners are certain from then on.
constexpr int64_t lane_settle_fs = 5 * US;

// A client keeps its marker columns while it is disabled, so from the disabling write until its
// first data column after the enable they come exactly 2,048 slots of 22.5 ns apart. The
// tolerance is one slot, which covers the lanes' sampling and a tx clock 100 ppm off.
constexpr int64_t marker_period_fs = 2048 * 22500 * US / 1000000;
constexpr int64_t marker_period_tolerance_fs = 22500 * US / 1000000;

// The first data column after an enable leaves the lanes at least 4.2 us and at most 5.6 us plus
// three column periods after the write reaches the core (the receiver interface, section Disabled
// client). The model knows the write only between its issue and its response, so the low bound
// is taken from the issue and the high one from the response.
constexpr int64_t enable_first_data_min_fs = 4200 * US / 1000;
constexpr int64_t enable_first_data_max_fs = 5600 * US / 1000;
constexpr int enable_first_data_columns = 3;

// Each handshake step must be answered within this time.
constexpr int64_t handshake_step_limit_fs = 1000 * US;

// Counter effects of an injection are certain this long after the latest member carried it.
constexpr int64_t count_settle_fs = 30 * US;

// A byte of a parity burst is read within the guard, the hover and the lane's pipeline of the
// latest member carrying it, and its error is counted once read.
constexpr int64_t parity_read_settle_fs = 10 * US;

// With a member held out, a hold can keep the reader up to the skew limit behind the latest
// included member, so the byte is only certain to be read 350 us (15,700 bytes) after it.
constexpr int64_t parity_held_read_settle_fs = 350 * US;

// A group reads a whole packet of four frames before it can align, so it has not aligned until
// four group frames after it last started.
constexpr int align_frames_min = 4;

// A returning member is in frame and readmitted, or shows HELD 2, within this many group frames,
// plus the time the reader needs to cover its distance, plus a fixed margin.
constexpr int held_settle_frames = 10;
constexpr int64_t held_settle_bytes = 200;
constexpr int64_t held_settle_fs = 10 * US;

// Hold behind a held-out member: kept whole for the grace time of 16,384 core cycles, then capped
// at 512 bytes behind the latest included member, which the reader closes up to at 1.9 bytes per
// us. The same 16,384 cycles of HELD 2 re-form the group.
constexpr int64_t hold_grace_fs = 16384 * 20 * US / 1000;
constexpr int64_t held_reform_fs = hold_grace_fs;
constexpr int64_t hold_limit_bytes = 512;
constexpr int64_t hold_step_bytes = 48;
constexpr double catch_up_bytes_per_us = 1.9;
constexpr int64_t skew_limit_bytes = 15360;

// The reader trails the latest member at the guard (up to 72 bytes) and hovers up to 35 bytes
// above its hold, and a hold is taken one scan round after its exclusion or readmission.
constexpr int64_t reader_guard_bytes = 72;
constexpr int64_t reader_hover_bytes = 35;
constexpr int64_t hold_taken_fs = 1 * US;

// Client bytes leave a few us after the reader has read them, so the return time is checked from
// this long after it has passed.
constexpr int64_t held_return_margin_fs = 10 * US;

// Out of frame follows member_off or the start of an FAS burst within these many group frames.
constexpr int oof_frames_early = 2;
constexpr int oof_frames_late = 5;

// A lost clock or a lane reset takes the side's members out of frame within this time.
constexpr int64_t lane_loss_fs = 10 * US;

// The reader waits behind a member of a stopped side until it is excluded, which takes at most
// 2 us, so the members that remain get that much further ahead of it.
constexpr int64_t side_loss_exclusion_fs = 2 * US;

// A restarted clock is seen after the lane monitor's run time and a lane reset hold.
constexpr int64_t clock_return_fs = 30 * US;

// The lane monitor holds a side in reset for its 10 us wait after the clock returns.
constexpr int64_t lane_wait_fs = 10 * US;

// A host write reaches the core within this time of its due time, queued accesses included.
constexpr int64_t host_write_fs = 50 * US;
// A read timed to a held reset's release is queued this long before the release, so that the
// bridge has taken all but its last byte when the reset ends.
constexpr int64_t held_access_lead_fs = 2 * US;

// PEAK_DELAY is allowed the skew tolerance, and a distance counts as taken once the member has
// been included this long after a clear.
constexpr int64_t peak_settle_fs = 10 * US;

// MST and the aligned bits are checked in every word while the model is sure of them: a member
// and its group untouched for the group's re-form time, and a lost member or a dropped group
// once the flag limit has passed. Provisioning changes are given this long to reach the word.
constexpr int64_t config_settle_fs = 20 * US;

// GROUP_CN is the Cn of a frame that the latest member started at most this long before the read.
constexpr int64_t cn_window_fs = 60 * US;

// A burst read must keep up at least 20 MB/s, on top of the usual response limit.
constexpr int64_t burst_byte_fs = 50 * US / 1000;

// The word at a trace trigger position may be sent this long after the event byte.
constexpr int64_t trace_trigger_late_fs = 1 * US;

// A stall of the SDRAM controller overruns the capture for certain once it lasts this many times
// the side's FIFO time, because the writer's own buffer is not given.
constexpr int stall_overrun_fifo_times = 2;

// Long runs. A byte count over a window may be off from the rate by the few bytes in flight in a
// pipeline at either end, so counts get 16 bytes and 2 ppm.
constexpr int64_t count_slack_bytes = 16;
constexpr double count_slack_ppm = 2;

// The reader keeps its distance behind the members to within the guard, so its reads over a window
// match the frame bytes written to within the guard.
constexpr int64_t read_slack_bytes = 64;

// A lane delivers at most 45 MB/s into a 50 MHz core, 90.02% with the lane 100 ppm fast and the
// oscillator 100 ppm slow.
constexpr double core_take_limit = 0.9002;

// Each byte leaves within 20 us of the latest member carrying it, so a client's output over a
// window may differ from its source by the bytes of 20 us.
constexpr int64_t output_slack_fs = latency_limit_fs;

// The client FIFO holds 512 entries and must never run empty or full while the client runs. Its
// mean fill over the first and the last millisecond of a window may differ by 16 entries, a tenth
// of the 4 us target of a 16-member client. The drift that the rate feed-forward removed moved
// it by 169 entries in 40 ms.
constexpr int fill_lowest = 1;
constexpr int fill_highest = 511;
constexpr int fill_drift_entries = 16;
constexpr int64_t fill_mean_fs = 1000 * US;

// Trace capture keeps every word: the SDRAM writes over a window match the lane bytes of the
// selected members to within the two capture FIFOs of 512 words and the writer's 4 x 4 slots of
// 8 words.
constexpr int64_t capture_slack_bytes = 4 * (2 * 512 + 4 * 4 * 8);

// Share of busy SDRAM cycles that carry a data word, against the requirements' 70%
constexpr double sdram_efficiency_least = 0.70;

// A lost member or clock must squelch its clients within the flag limit of the requirements.
constexpr int64_t squelch_limit_fs = 100 * US;

}  // namespace policy
}  // namespace vcat

#endif
