// Failed idle members: held out, readmitted, or dropping a group that has not aligned
#include <algorithm>
#include <cstdio>

#include "model.h"
#include "policy.h"

namespace vcat {

namespace {

constexpr unsigned HELD_ZERO = 1;

// Bounds of the receiver interface's delay rule, in bytes
constexpr int64_t READMIT_STEP_BYTES = 40;
constexpr int64_t HELD_STEP_BYTES = 80;
constexpr int64_t HELD_BAND_BYTES = 96;
constexpr int64_t CAPPED_READMIT_BYTES = 416;
constexpr int64_t CAPPED_HELD_BYTES = 456;
constexpr int64_t OVERFLOW_BYTES = 16128;

bool idle_member(const Group &group, int member)
{
    return !carries_payload(group.ctrl[member]) && !carries_payload(group.payload_ctrl[member]);
}

std::string values(unsigned mask)
{
    std::string text;
    for (int v = 0; v < 4; v++)
        if ((mask >> v) & 1)
            text += (text.empty() ? "" : " or ") + std::to_string(v);
    return text;
}

}  // namespace

void Model::member_busy(int member, int64_t until)
{
    member_busy_fs[member] = std::max(member_busy_fs[member], until);
}

Alignment Model::alignment(int group, int64_t early, int64_t late) const
{
    const ClientCheck &client = clients[group];
    if (client.state == CLIENT_RUN && client.run_since_fs != NEVER && client.run_since_fs > possible_drop_fs[group] &&
        client.run_since_fs > restart_fs[group] && client.run_since_fs <= early)
        return ALIGNED;

    const int64_t period = groups[group].period_fs;
    int64_t from = std::max(restart_fs[group], start_unblocked_fs[group]);
    if (start_blockers[group] != 0 || late < from + policy::align_frames_min * period)
        return NOT_ALIGNED;

    // VCOH errors that began before the group started leave it no good packet to align on.
    for (int j = 0; j < MEMBERS; j++) {
        if (members[j].group != group || !((provisioned[group] >> j) & 1))
            continue;
        int64_t packets = (late - now_fs) / (4 * period) + 2;
        if (members[j].vcoh_errors_left > packets && vcoh_command_fs[j] <= restart_fs[group])
            return NOT_ALIGNED;
    }
    return ALIGNMENT_UNKNOWN;
}

IncludedDelays Model::included_delays(int group, int skip, int64_t at) const
{
    IncludedDelays delays;
    for (int j = 0; j < MEMBERS; j++) {
        if (j == skip || members[j].group != group || !((provisioned[group] >> j) & 1) || !members[j].on)
            continue;
        const HeldRecord &record = held[j];
        bool active = record.mode != HELD_NONE && record.mode != HELD_EARLY && at >= record.failed_fs &&
                      at < record.cleared_fs;
        bool certain = !active || at < record.out_early_fs;
        bool beyond = record.back && at >= record.settle_fs && record.settled_values == 8;
        bool possible = certain || (record.back && !beyond) || record.mode == HELD_EITHER || at < record.out_late_fs;
        const int64_t delay = members[j].delay;
        if (certain) {
            delays.certain_low = std::min(delays.certain_low, delay);
            delays.certain_high = std::max(delays.certain_high, delay);
        }
        if (possible) {
            delays.possible_low = std::min(delays.possible_low, delay);
            delays.possible_high = std::max(delays.possible_high, delay);
        }
    }
    return delays;
}

// The hold in force at a time is the one of the last exclusion or readmission, and its grace time
// ends no earlier than this.
int64_t Model::grace_end_early(int group, int64_t at) const
{
    int64_t last = -NEVER;
    for (const HeldEvent &event : held_events[group])
        if (event.time_fs >= held_events_from[group] && event.certain_fs <= at)
            last = std::max(last, event.time_fs);
    return last == -NEVER ? -NEVER : last + policy::hold_grace_fs;
}

// Time by which the reader has certainly closed up to the hold limit behind the latest included
// member, for the holds known so far, even those still to come: the grace time of the last plus
// the reader's lag over 512 bytes at 1.9 bytes per us. The lag counts the held place, the guard,
// the hover and 48 bytes for every hold since the group last had no member held out. After a
// stopped side the held place is further back by what the other side writes before the exclusion.
int64_t Model::held_return_fs(int group, int64_t at, int skip, int64_t skip_from, int64_t *lag_bytes) const
{
    const bool cached = skip < 0 && !lag_bytes;
    if (cached && return_cache_at[group] == at)
        return return_cache_fs[group];

    // A drop of the group may not have happened yet, so the holds count from the earliest failure
    // that may still hold the reader back.
    int64_t place = -NEVER, from = held_events_from[group];
    for (int m = 0; m < MEMBERS; m++) {
        const HeldRecord &record = held[m];
        if (members[m].group != group || (record.mode != HELD_OUT && record.mode != HELD_EITHER) ||
            at < record.failed_fs || at >= record.cleared_fs ||
            (record.back && at >= record.settle_fs && record.settled_values == HELD_ZERO))
            continue;
        place = std::max({place, record.reference_delay, record.stalled_place});
        from = std::min(from, record.failed_fs);
    }
    int64_t result = -NEVER;
    if (place > -NEVER) {
        int holds = 0;
        int64_t last = -NEVER;
        for (const HeldEvent &event : held_events[group]) {
            if (event.time_fs < from || (event.member == skip && event.time_fs >= skip_from))
                continue;
            holds++;
            last = std::max(last, event.latest_fs);
        }
        int64_t latest = included_delays(group, -1, at).certain_high;
        int64_t lag = (latest > -NEVER ? place - latest : 0) + policy::reader_guard_bytes +
                      policy::reader_hover_bytes + policy::hold_step_bytes * holds;
        int64_t excess = std::max<int64_t>(0, lag - policy::hold_limit_bytes);
        if (lag_bytes)
            *lag_bytes = lag;
        if (last > -NEVER)
            result = last + policy::hold_taken_fs + policy::hold_grace_fs +
                     int64_t(double(excess) / policy::catch_up_bytes_per_us * FS_PER_US) +
                     policy::held_return_margin_fs;
    }
    if (cached) {
        return_cache_at[group] = at;
        return_cache_fs[group] = result;
    }
    return result;
}

// GROUP_LATENCY may show the held place until the return time has passed.
int64_t Model::held_latency_bytes(int group, int64_t at) const
{
    int64_t lag = 0;
    if (at < held_return_fs(group, at, -1, NEVER, &lag))
        return lag;
    return 0;
}

// Outcome of a return by the delay rule, as a HELD mask. The rule is decided again at every later
// exclusion or readmission, so the stalls are counted up to `now`. Past the grace time the hold is
// capped, and once the reader has closed up it sits 512 to 547 bytes behind the latest included
// member. A re-formation needs HELD 2 within the skew limit: reform gives 2 for certain, 1 for
// possible, 0 for none.
unsigned Model::held_return_values(int member, int64_t now, int *reform) const
{
    const HeldRecord &record = held[member];
    const int group = members[member].group;
    int64_t delta = record.return_delay - record.reference_delay;
    int stalls_low = 0, stalls_high = 0;
    for (const HeldEvent &event : held_events[group]) {
        if (event.member == member && event.time_fs >= record.failed_fs)
            continue;
        if (event.time_fs >= held_events_from[group] && event.time_fs <= now)
            stalls_high++;
        if (event.time_fs >= record.count_from_fs && event.certain_fs <= now)
            stalls_low++;
    }
    int64_t readmit = READMIT_STEP_BYTES * stalls_low;
    int64_t held_out = HELD_STEP_BYTES * stalls_high + HELD_BAND_BYTES;

    const IncludedDelays included = included_delays(group, member, record.settle_fs);
    if (record.settle_fs >= grace_end_early(group, record.back_fs)) {
        if (included.certain_high > -NEVER)
            readmit = std::min(readmit, included.certain_high + CAPPED_READMIT_BYTES - record.reference_delay);
        if (included.possible_high > -NEVER &&
            record.back_fs >= held_return_fs(group, record.settle_fs, member, record.back_fs))
            held_out = std::min(held_out, included.possible_high + CAPPED_HELD_BYTES - record.reference_delay);
    }

    unsigned values;
    if (delta <= readmit)
        values = -delta >= OVERFLOW_BYTES - 200 ? HELD_ZERO | 8 : HELD_ZERO;
    else if (delta > held_out)
        values = 4;
    else
        values = HELD_ZERO | 4;

    // skew limit, ahead of the latest included member and behind the earliest
    const int64_t limit = policy::skew_limit_bytes, tolerance = policy::skew_tolerance_bytes;
    int reform_value = 2;
    if (included.certain_high > -NEVER && included.certain_high - record.return_delay > limit + tolerance)
        values = 8;
    else if (included.possible_high > -NEVER && included.possible_high - record.return_delay > limit - tolerance)
        values |= 8;
    if (included.certain_low < NEVER && record.return_delay - included.certain_low > limit + tolerance) {
        values = 4;
        reform_value = 0;
    } else if (included.possible_low < NEVER && record.return_delay - included.possible_low > limit - tolerance) {
        values |= 4;
        reform_value = 1;
    }
    if (!(values & 4))
        reform_value = 0;
    else if (values != 4)
        reform_value = std::min(reform_value, 1);
    if (reform)
        *reform = reform_value;
    return values;
}

unsigned Model::held_allowed(int member, int64_t now) const
{
    const HeldRecord &record = held[member];
    if (record.mode == HELD_NONE || now < record.out_early_fs || now >= record.cleared_fs)
        return HELD_ZERO;

    unsigned final_values = 0xF;
    if (record.back && !record.delay_unknown)
        final_values = held_return_values(member, now);

    unsigned allowed = 0;
    if (record.mode == HELD_EARLY) {
        allowed = HELD_ZERO;
    } else {
        if (now < record.out_late_fs)
            allowed |= HELD_ZERO | 2;
        if (!record.back || now < record.back_fs)
            allowed |= now >= record.out_late_fs ? 2 : 0;
        else if (now < record.settle_fs)
            allowed |= 2 | 8 | final_values;
        else
            allowed |= final_values;
        if (record.mode == HELD_EITHER)
            allowed |= HELD_ZERO;
    }
    if (now >= record.drop_fs)
        allowed |= HELD_ZERO;
    return allowed;
}

bool Model::may_be_held(int member, int64_t now) const
{
    return held_allowed(member, now) != HELD_ZERO;
}

// Delays of the members that the reader counts, with or without those that may have been readmitted
int64_t Model::included_skew(int group, int64_t now, bool with_readmitted) const
{
    int64_t low = NEVER, high = -NEVER;
    for (int i = 0; i < MEMBERS; i++) {
        if (members[i].group != group || !((provisioned[group] >> i) & 1) || !members[i].on)
            continue;
        unsigned allowed = held_allowed(i, now);
        if (allowed != HELD_ZERO && !(with_readmitted && (allowed & HELD_ZERO)))
            continue;
        low = std::min(low, members[i].delay);
        high = std::max(high, members[i].delay);
    }
    return high >= low ? high - low : 0;
}

// The start of a group waits for every provisioned member to be in frame, so a member that is out
// holds the group down until it returns.
namespace {

void block_start(Model &model, int group, int member, int64_t start, int64_t end)
{
    for (const Disturbance &event : model.clients[group].disturbances)
        if (event.member == member && event.end_fs == NEVER)
            return;
    if (end == NEVER)
        model.start_blockers[group] |= uint16_t(1 << member);
    else
        model.start_unblocked_fs[group] = std::max(model.start_unblocked_fs[group], start);
    model.disturb(group, start, end, "member " + std::to_string(member) + " out while the group starts");
    model.clients[group].disturbances.back().member = member;
}

}  // namespace

void Model::reader_drops(int group, int64_t now, int64_t late)
{
    return_cache_at[group] = -1;
    restart_fs[group] = std::max(restart_fs[group], now);
    possible_drop_fs[group] = std::max(possible_drop_fs[group], now);
    held_events_from[group] = now;
    possible_clear_fs[group] = std::max(possible_clear_fs[group], now);
    for (int j = 0; j < MEMBERS; j++) {
        if (members[j].group != group || held[j].mode == HELD_NONE || held[j].failed_fs > now)
            continue;
        held[j].drop_fs = std::min(held[j].drop_fs, now);
        held[j].cleared_fs = std::min(held[j].cleared_fs, late);
    }
    for (int j = 0; j < MEMBERS; j++) {
        if (members[j].group != group || !((provisioned[group] >> j) & 1))
            continue;
        bool out = !members[j].on || !clock_running(members[j].side + 1, now) ||
                   (held[j].mode != HELD_NONE && !held[j].back);
        if (out)
            block_start(*this, group, j, now, NEVER);
    }
}

void Model::reader_may_drop(int group, int64_t now)
{
    return_cache_at[group] = -1;
    possible_drop_fs[group] = std::max(possible_drop_fs[group], now);
    possible_clear_fs[group] = std::max(possible_clear_fs[group], now);
    for (int j = 0; j < MEMBERS; j++)
        if (members[j].group == group && held[j].mode != HELD_NONE && held[j].failed_fs <= now)
            held[j].drop_fs = std::min(held[j].drop_fs, now);
}

void Model::idle_member_failed(int member, int64_t now, int64_t early, int64_t late, int64_t back_fs,
                               int64_t settle_fs, bool delay_unknown)
{
    const int group = members[member].group;
    if (group < 0 || !((provisioned[group] >> member) & 1) || !idle_member(groups[group], member))
        return;

    // With no member held out, the reader has closed up and the count of its stalls starts again.
    bool none_held = true, maybe_none_held = true;
    for (int j = 0; j < MEMBERS; j++) {
        if (j == member || members[j].group != group)
            continue;
        unsigned allowed = held_allowed(j, now);
        none_held &= allowed == HELD_ZERO;
        maybe_none_held &= (allowed & HELD_ZERO) != 0;
    }
    if (none_held)
        held_events_from[group] = std::max(held_events_from[group], now);
    if (maybe_none_held)
        possible_clear_fs[group] = std::max(possible_clear_fs[group], now);

    return_cache_at[group] = -1;
    HeldRecord record;
    record.failed_fs = now;
    record.out_early_fs = early;
    record.out_late_fs = late;
    record.reference_delay = members[member].delay;
    for (int j = 0; j < MEMBERS; j++)
        if (j != member && members[j].group == group && ((provisioned[group] >> j) & 1) && members[j].on &&
            !may_be_held(j, now))
            record.reference_delay = std::max(record.reference_delay, members[j].delay);
    record.delay_unknown = delay_unknown;
    record.count_from_fs = possible_clear_fs[group];
    if (back_fs != NEVER) {
        record.back = true;
        record.back_fs = back_fs;
        record.settle_fs = settle_fs;
        record.return_delay = members[member].delay;
    }

    Alignment state = alignment(group, early, late);
    record.mode = state == ALIGNED ? HELD_OUT : state == NOT_ALIGNED ? HELD_EARLY : HELD_EITHER;
    if (record.mode == HELD_EARLY) {
        reader_drops(group, now, late);
    } else {
        record.exclusion_event = int(held_events[group].size());
        held_events[group].push_back({early, record.mode == HELD_OUT ? late : NEVER, member, late});
    }
    held[member] = record;
    if (record.back)
        held[member].settled_values = held_allowed(member, settle_fs);
    if (record.mode != HELD_EARLY && record.back)
        held_events[group].push_back(
            {back_fs, held_allowed(member, settle_fs) == HELD_ZERO ? settle_fs : NEVER, member, settle_fs});
    member_busy(member, record.back ? settle_fs : NEVER);

    if (record.mode != HELD_OUT)
        block_start(*this, group, member, early, record.back ? settle_fs : NEVER);
}

void Model::member_lost(int member, int64_t now, int64_t early_after, int64_t late_after)
{
    const int group = members[member].group;
    if (group < 0 || !((provisioned[group] >> member) & 1))
        return;
    if (idle_member(groups[group], member))
        idle_member_failed(member, now, now + early_after, now + late_after);
    else
        reader_drops(group, now, now + late_after);
}

void Model::side_lost(int side, int64_t now, int64_t back_fs)
{
    for (int lane = 0; lane < LANES_PER_SIDE; lane++) {
        const int member = side * LANES_PER_SIDE + lane;
        const int group = members[member].group;
        if (group < 0 || !((provisioned[group] >> member) & 1) || !members[member].on)
            continue;
        if (!idle_member(groups[group], member)) {
            reader_drops(group, now, now + policy::lane_loss_fs);
            continue;
        }
        int64_t settle = NEVER;
        if (back_fs != NEVER)
            settle = back_fs + policy::clock_return_fs + policy::held_settle_frames * groups[group].period_fs +
                     policy::held_settle_bytes * byte_time(side) + policy::held_settle_fs;
        idle_member_failed(member, now, now, now + policy::lane_loss_fs, back_fs, settle);

        // bytes that the other side writes while the reader still waits for this member
        const int64_t other = byte_time(1 - side);
        if (held[member].failed_fs == now)
            held[member].stalled_place =
                members[member].delay + (policy::side_loss_exclusion_fs + other - 1) / other;
    }
}

void Model::burst_failure(int member, int64_t now, int frames_out, bool delay_unknown)
{
    const int group = members[member].group;
    if (group < 0 || !((provisioned[group] >> member) & 1))
        return;
    const int64_t period = groups[group].period_fs;
    const int64_t late = now + (frames_out + 1) * period;
    if (!idle_member(groups[group], member)) {
        reader_drops(group, now, late);
        return;
    }
    int64_t settle = now + (frames_out + 4 + policy::held_settle_frames) * period +
                     policy::held_settle_bytes * byte_time(members[member].side) + policy::held_settle_fs;
    idle_member_failed(member, now, now + period, late, now + period, settle, delay_unknown);
}

void Model::member_back(int member, int64_t now, int64_t extra_fs)
{
    const int group = members[member].group;
    if (group < 0)
        return;

    ClientCheck &client = clients[group];
    for (Disturbance &event : client.disturbances) {
        if (event.member != member || event.end_fs != NEVER)
            continue;
        event.end_fs = now;
        if (!scenario.groups[group].expect_no_data && scenario.clients[group].used)
            event.reform_check = report.add("client " + std::to_string(group) + " carries data again after " +
                                                event.what + " and its return",
                                            false, "pending");
    }
    if ((start_blockers[group] >> member) & 1) {
        start_blockers[group] &= uint16_t(~(1 << member));
        start_unblocked_fs[group] = std::max(start_unblocked_fs[group], now);
    }

    HeldRecord &record = held[member];
    const int64_t period = groups[group].period_fs;
    return_cache_at[group] = -1;
    if (record.mode == HELD_NONE || record.back) {
        member_busy_fs[member] = now + policy::held_settle_frames * period + extra_fs;
        return;
    }
    record.back = true;
    record.back_fs = now;
    record.return_delay = members[member].delay;
    int64_t lead = std::max<int64_t>(0, record.reference_delay - record.return_delay);
    record.settle_fs = now + policy::held_settle_frames * period +
                       (lead + policy::held_settle_bytes) * byte_time(members[member].side) + policy::held_settle_fs +
                       extra_fs;
    member_busy_fs[member] = record.settle_fs;
    // A readmission that may leave no member held out lets the reader close up again.
    unsigned settled = held_allowed(member, record.settle_fs);
    record.settled_values = settled;
    if (record.mode != HELD_EARLY && settled != 4) {
        held_events[group].push_back({now, settled == HELD_ZERO ? record.settle_fs : NEVER, member, record.settle_fs});
        bool others_held = false;
        for (int j = 0; j < MEMBERS; j++)
            if (j != member && members[j].group == group && !(held_allowed(j, now) & HELD_ZERO))
                others_held = true;
        if (!others_held)
            possible_clear_fs[group] = std::max(possible_clear_fs[group], record.settle_fs);
    }
}

// While the return time has not passed, the reader may still keep its place behind a held-out member.
int64_t Model::held_carry_fs(int group, int64_t n, int pos, int64_t now) const
{
    int64_t latest = -1;
    const bool open = now < held_return_fs(group, now);
    for (int m = 0; m < MEMBERS; m++) {
        const HeldRecord &record = held[m];
        if (members[m].group != group || record.mode == HELD_NONE || record.mode == HELD_EARLY ||
            now < record.failed_fs || (now >= record.out_early_fs && !may_be_held(m, now)))
            continue;

        // A member back in frame may be counted again, readmitted or in a re-formed group.
        if (record.back && now >= record.back_fs && (held_allowed(m, now) & HELD_ZERO)) {
            int64_t start = members[m].start_of(n);
            if (start != NEVER)
                latest = std::max(latest, start + (pos + 1) * byte_time(members[m].side));
        }
        if (!open)
            continue;
        int64_t whole = floor_div(record.reference_delay, frame_bytes);
        int64_t rest = record.reference_delay - whole * frame_bytes;
        const Group &g = groups[group];
        int64_t start = g.frame_start(n + whole) + rest * g.period_fs / (frame_bytes + 1);
        latest = std::max(latest, start + (pos + 1) * byte_time(members[m].side));
    }
    return latest;
}

// A member that shows HELD 2 within the skew limit for 16,384 cycles drops its group, which then
// re-forms with the member in it. The drop is decided once the earliest time has come.
void Model::held_reforms(int64_t now)
{
    for (int m = 0; m < MEMBERS; m++) {
        HeldRecord &record = held[m];
        const int group = members[m].group;
        if (group < 0 || record.reform_done || !record.back || record.delay_unknown ||
            (record.mode != HELD_OUT && record.mode != HELD_EITHER) || now < record.back_fs + policy::held_reform_fs)
            continue;
        record.reform_done = true;
        const int64_t early = record.back_fs + policy::held_reform_fs;
        const int64_t late = record.settle_fs + policy::held_reform_fs + 2 * policy::hold_taken_fs;
        if (record.cleared_fs <= early)
            continue;
        int reform = 0;
        unsigned values = held_return_values(m, record.settle_fs, &reform);
        if (reform == 0)
            continue;

        // Another exclusion or readmission since the return may have let the member in.
        bool others = false;
        for (const HeldEvent &event : held_events[group])
            others |= event.member != m && event.time_fs > record.back_fs && event.time_fs <= late;
        bool certain = reform == 2 && values == 4 && record.mode == HELD_OUT && record.drop_fs == NEVER && !others;

        std::string what = "re-formation for held member " + std::to_string(m);
        disturb(group, early, late, what, false, true);
        if (certain)
            reader_drops(group, early, late);
        else if (reform == 2)
            record.cleared_fs = std::min(record.cleared_fs, late);
        return_cache_at[group] = -1;
    }
}

void Model::queue_member_check(int member, int64_t due, int line)
{
    HostAccess access;
    access.due_fs = due;
    access.address = uint16_t(0x1001 + 16 * member);
    access.kind = EXPECT_MEMBER;
    access.member = member;
    access.line = line;
    access.name = "member " + std::to_string(member) + " HELD and MST in MEMBER_STATUS (line " +
                  std::to_string(line) + ")";
    queue_access(access);
}

bool Model::evaluate_member(const HostAccess &access, uint32_t data, std::string &detail) const
{
    const int member = access.member;
    const int group = members[member].group;
    const unsigned allowed = held_allowed(member, now_fs);
    const int value = int(data >> 13) & 3;
    const bool in_frame = data & 1;
    const bool mst_ok = (data >> 1) & 1;
    char text[96];
    snprintf(text, sizeof text, "MEMBER_STATUS 0x%08X, HELD %d, expected %s", data, value, values(allowed).c_str());
    detail = text;

    if (!((allowed >> value) & 1))
        return false;
    if (value != 0 && mst_ok) {
        detail += ", MST OK while held out";
        return false;
    }
    if (value >= 2 && !in_frame) {
        detail += ", not in frame";
        return false;
    }
    bool settled = allowed == HELD_ZERO && group >= 0 && ((provisioned[group] >> member) & 1) && members[member].on &&
                   now_fs >= member_busy_fs[member] && clock_running(members[member].side + 1, now_fs) &&
                   clients[group].state == CLIENT_RUN && !disturbed(group, now_fs);
    if (settled && !mst_ok) {
        detail += ", MST FAIL in an undisturbed group";
        return false;
    }
    return true;
}

void Model::held_final_checks(int64_t end)
{
    for (int i = 0; i < MEMBERS; i++) {
        int group = members[i].group;
        if (group < 0 || !((provisioned[group] >> i) & 1) || held_allowed(i, end) != 4)
            continue;
        report.add("member " + std::to_string(i) + " held out at the end shows MST FAIL",
                   have_word && ((last_mst >> i) & 1), have_word ? "MST bit clear" : "no reverse word");
    }
}

}  // namespace vcat
