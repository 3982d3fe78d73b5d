// Scenario execution, member bits and the events that disturb groups
#include <algorithm>
#include <cmath>
#include <cstdio>

#include "model.h"
#include "policy.h"

namespace vcat {

namespace {

const char *domain_names[] = {"bridge", "core", "lane_l", "lane_r", "tx", "sdram"};

int domain_number(const std::string &name)
{
    for (int d = 1; d < 6; d++)
        if (name == domain_names[d])
            return d;
    return -1;
}

int64_t number(const std::string &text)
{
    return int64_t(strtoll(text.c_str(), nullptr, 0));
}

std::string us(int64_t fs)
{
    char text[32];
    snprintf(text, sizeof text, "%.2f us", double(fs) / FS_PER_US);
    return text;
}

}  // namespace

uint64_t Model::client_seed(int group) const
{
    uint64_t x = (scenario.seed + 1) * 0x9E3779B97F4A7C15ULL ^ uint64_t(group + 1) * 0xC2B2AE3D27D4EB4FULL;
    x ^= x >> 29;
    return x * 0xBF58476D1CE4E5B9ULL;
}

bool Model::open(const std::string &path)
{
    std::string error;
    if (!scenario.parse(path, error) || !setup(error)) {
        fprintf(stderr, "vcat model: %s\n", error.c_str());
        return false;
    }
    return true;
}

bool Model::setup(std::string &error)
{
    frame_columns = scenario.frame_columns;
    frame_bytes = 4 * frame_columns;
    payload_bytes = 4 * (frame_columns - 16);

    for (int side = 0; side < SIDES; side++)
        sides[side].half_period_fs = llround(NOMINAL_BIT_FS / (1 + scenario.side_ppm[side] * 1e-6));

    // clock stops known ahead, for vm_clock_running
    for (const Command &command : scenario.commands) {
        if (command.verb != "clock_stop" && command.verb != "clock_start")
            continue;
        int side = command.args[0] == "left" || command.args[0] == "0" ? 0 : 1;
        auto &stops = sides[side].stops;
        if (command.verb == "clock_stop")
            stops.push_back({command.time, NEVER});
        else if (!stops.empty() && stops.back().second == NEVER)
            stops.back().second = command.time;
        else {
            error = "clock_start without clock_stop";
            return false;
        }
    }

    for (const Command &command : scenario.commands)
        tracing |= command.verb.compare(0, 6, "trace_") == 0 || command.verb == "check_trace" ||
                   command.verb == "check_overruns";

    for (int i = 0; i < MEMBERS; i++) {
        member_group[i] = -1;
        fas_burst[i] = 0;
        fas_last_frame[i] = -10;
        mfas_burst[i] = 0;
        mfas_last_frame[i] = -10;
    }
    for (int g = 0; g < GROUPS; g++)
        if (scenario.groups[g].used)
            groups[g].setup(*this, g);

    for (int i = 0; i < MEMBERS; i++) {
        const MemberSpec &spec = scenario.members[i];
        MemberTx &member = members[i];
        member.index = i;
        member.side = i / LANES_PER_SIDE;
        member.group = spec.used ? spec.group : -1;
        member.on = spec.used;
        member.delay = spec.delay;
        member.bit_offset = spec.bit_offset >= 0 ? spec.bit_offset : int(client_seed(i + 7) % 8);
        if (spec.delay < 0) {
            error = "member delay must not be negative";
            return false;
        }
    }

    record_lane_owners(0, 0);
    for (int g = 0; g < GROUPS; g++) {
        clients[g].index = g;
        clients[g].lanes = scenario.clients[g].lanes;
        clients[g].first = scenario.clients[g].first;
        if (scenario.groups[g].rate_mbps > 0)
            clients[g].column_period_fs = int64_t(clients[g].lanes * double(FS_PER_US) / scenario.groups[g].rate_mbps);
        if (scenario.clients[g].used && !scenario.groups[g].used) {
            error = "client " + std::to_string(g) + " has no group";
            return false;
        }

    }
    return true;
}

void Model::advance(int64_t now)
{
    if (now > now_fs)
        now_fs = now;
    while (next_command < scenario.commands.size() && scenario.commands[next_command].time <= now_fs)
        execute(scenario.commands[next_command++]);
    timed_checks(now_fs);
    track_distances(now_fs);
}

int64_t Model::half_period(int clock) const
{
    switch (clock) {
    case 0: return 5000000;
    case 1: return sides[0].half_period_fs;
    case 2: return sides[1].half_period_fs;
    case 3: return 8333333;
    default: return 0;
    }
}

int Model::clock_running(int clock, int64_t now) const
{
    if (clock != 1 && clock != 2)
        return 1;
    for (const auto &stop : sides[clock - 1].stops)
        if (now >= stop.first && now < stop.second)
            return 0;
    return 1;
}

int Model::member_bits(int side, int64_t now)
{
    advance(now);
    SideTx &lane_side = sides[side];
    const int64_t bit_fs = lane_side.half_period_fs;

    // A gap in the edges is a stopped clock: the line card picks up its schedule again.
    if (lane_side.last_fs >= 0 && now - lane_side.last_fs > 4 * bit_fs)
        for (int lane = 0; lane < LANES_PER_SIDE; lane++)
            members[side * LANES_PER_SIDE + lane].started = false;
    lane_side.last_fs = now;

    int bits = 0;
    for (int lane = 0; lane < LANES_PER_SIDE; lane++) {
        MemberTx &member = members[side * LANES_PER_SIDE + lane];
        int phase = int(((lane_side.bit_count - member.bit_offset) % 8 + 8) % 8);
        if (phase == 0) {
            member.byte = member.next_byte(*this, now, 8 * bit_fs);
            if (tracing) {
                lane_bytes[member.index].push_back(member.byte);
                lane_times[member.index].push_back(now);
            }
        }
        bits |= ((member.byte >> (7 - phase)) & 1) << lane;
    }
    lane_side.bit_count++;
    return bits;
}

// group timing

int64_t Model::group_skew_fs(int group) const
{
    int64_t low = NEVER, high = -NEVER;
    for (int i = 0; i < MEMBERS; i++) {
        if (members[i].group != group)
            continue;
        low = std::min(low, members[i].delay);
        high = std::max(high, members[i].delay);
    }
    if (low > high)
        return 0;
    return int64_t(double(high - low) * 8 * NOMINAL_BIT_FS * (frame_bytes + 1) / frame_bytes);
}

int64_t Model::reform_limit_fs(int group) const
{
    if (scenario.reform_fs > 0)
        return scenario.reform_fs;
    return policy::reform_base_fs + group_skew_fs(group) + 16 * groups[group].period_fs;
}

int64_t Model::latest_carry_fs(int group, int64_t n, int pos) const
{
    int64_t latest = -1;
    for (int i = 0; i < MEMBERS; i++) {
        if (!((provisioned[group] >> i) & 1) || members[i].group != group || may_be_held(i, now_fs))
            continue;
        int64_t start = members[i].start_of(n);
        if (start == NEVER)
            continue;
        latest = std::max(latest, start + (pos + 1) * byte_time(members[i].side));
    }
    return latest;
}

uint8_t Model::expected_byte(int group, int64_t index) const
{
    uint8_t value = source_byte(client_seed(group), index);
    auto found = corruption[group].find(index);
    return found == corruption[group].end() ? value : uint8_t(value ^ found->second);
}

// The receiver takes Cn for frame n from the first good JC copy of frame n - 1 on its active
// members, and keeps the Cn it has when every copy is rejected.
bool Model::every_copy_rejected(int group, int64_t n) const
{
    const Group &g = groups[group];
    auto rejected = jc_rejected[group].find(n);
    if (rejected == jc_rejected[group].end() || n < g.first_frame || n >= g.first_frame + int64_t(g.frames.size()))
        return false;
    const FrameInfo &frame = g.frames[size_t(n - g.first_frame)];
    uint16_t active = 0;
    for (int s = 0; s < frame.m; s++)
        if (frame.member_at_sq[s] >= 0)
            active |= uint16_t(1 << frame.member_at_sq[s]);
    return active != 0 && (active & ~rejected->second) == 0;
}

int64_t Model::demapped_cn(int group, int64_t n) const
{
    const Group &g = groups[group];
    if (n < g.first_frame || n >= g.first_frame + int64_t(g.frames.size()))
        return -1;
    int64_t f = n;
    while (f > g.first_frame && every_copy_rejected(group, f - 1))
        f--;
    return g.frames[size_t(f - g.first_frame)].cn;
}

// What the demapper sends for a frame that starts at client byte index and is demapped with a
// kept Cn: every position that the kept Cn marks, client byte or stuff (0x00), in order
const Model::Splice *Model::splice_at(int group, int64_t index)
{
    if (jc_rejected[group].empty())
        return nullptr;
    auto cached = splices[group].find(index);
    if (cached != splices[group].end())
        return &cached->second;
    const Group &g = groups[group];
    const FrameInfo *info = g.frame_of_client_byte(index);
    if (!info || info->client_start != index || info->p == 0 || info->m == 0 ||
        info->n + 1 >= g.first_frame + int64_t(g.frames.size()))
        return nullptr;
    int64_t kept = demapped_cn(group, info->n);
    if (kept < 0 || kept == info->cn)
        return nullptr;

    Splice splice;
    splice.frame = info->n;
    splice.next_start = g.frames[size_t(info->n + 1 - g.first_frame)].client_start;
    const int columns = frame_columns - 16;
    for (int64_t j = 1; j <= info->p; j++) {
        if (!gmp_is_data(j, kept, info->p))
            continue;
        bool data = gmp_is_data(j, info->cn, info->p);
        splice.bytes.push_back(data ? expected_byte(group, info->client_start + j * info->cn / info->p - 1) : 0);
        int64_t k = (j - 1) / info->m;
        splice.positions.push_back(int((k / columns) * frame_columns + 16 + k % columns));
    }
    return &splices[group].emplace(index, std::move(splice)).first->second;
}

// disturbances

bool Model::disturbed(int group, int64_t now, bool wrong_bytes_only) const
{
    int64_t tail = group_skew_fs(group) + policy::disturb_tail_fs;
    const int64_t restarted = clients[group].run_since_fs;
    for (const Disturbance &event : clients[group].disturbances) {
        if (event.end_fs != NEVER && restarted != NEVER && restarted > event.end_fs)
            continue;
        if (wrong_bytes_only && event.clean)
            continue;
        if (now >= event.start_fs && (event.end_fs == NEVER || now <= event.end_fs + tail))
            return true;
    }
    return false;
}

void Model::disturb(int group, int64_t start, int64_t end, const std::string &what, bool tx_reset, bool clean)
{
    if (group < 0 || !scenario.groups[group].used)
        return;
    if (!tx_reset)
        reader_may_drop(group, start);
    Disturbance event;
    event.start_fs = start;
    event.end_fs = end;
    event.tx_reset = tx_reset;
    event.clean = clean;
    event.what = what;
    const ClientSpec &client = scenario.clients[group];
    if (end != NEVER && !scenario.groups[group].expect_no_data && client.used && (client.configured || client_enabled[group]))
        event.reform_check = report.add("client " + std::to_string(group) + " carries data again after " + what,
                                        false, "pending");
    clients[group].disturbances.push_back(event);
}

void Model::end_disturbance(int group, int64_t end, const std::string &what)
{
    for (auto event = clients[group].disturbances.rbegin(); event != clients[group].disturbances.rend(); ++event) {
        if (event->end_fs != NEVER || event->member >= 0)
            continue;
        event->end_fs = end;
        if (!scenario.groups[group].expect_no_data && scenario.clients[group].used)
            event->reform_check = report.add("client " + std::to_string(group) + " carries data again after " +
                                             event->what + " and " + what, false, "pending");
        return;
    }
}

// counters

void Model::counter_add(int member, int counter, int64_t time, int64_t low, int64_t high, int64_t certain)
{
    counter_events.push_back({member, counter, time, low, high, certain});
}

void Model::counters_unsettled(int member, int64_t time, int oof_low, int oof_high)
{
    const int64_t unbounded = int64_t(1) << 40;
    for (int counter : {2, 3, 4, 5})
        counter_add(member, counter, time, 0, unbounded, time);
    counter_add(member, 9, time, oof_low, oof_high, time + policy::flag_limit_fs);
}

void Model::record_injection(int kind, int member, int64_t n, int64_t sent, bool counted)
{
    int group = members[member].group;
    // A sleeping member's framer is in reset, so it counts nothing and sets off no trace event.
    if (group < 0 || !((provisioned[group] >> member) & 1))
        return;
    int64_t settle = policy::count_settle_fs;

    // The framer hunts after the fourth errored FAS and sees no more of the burst. The packet or
    // JC copy cut by its return may be read once with a bad CRC.
    if (kind == 2) {
        fas_burst[member] = (fas_last_frame[member] == n - 1) ? fas_burst[member] + 1 : 1;
        fas_last_frame[member] = n;
        int burst = fas_burst[member];
        if (burst <= policy::fas_errors_per_oof)
            counter_add(member, 2, sent, 1, 1, sent + settle);
        if (burst == policy::fas_errors_per_oof) {
            lane_event(member, TRACE_FRAME, sent + 5 * byte_time(members[member].side));
            counter_add(member, 9, sent, 1, 1, sent + settle);
            counter_add(member, 4, sent, 0, 1, sent);
            counter_add(member, 5, sent, 0, 1, sent);
        }
        return;
    }

    // The third errored MFAS in a row falls while the framer hunts. From the fourth on, the framer
    // may regain frame on an errored MFAS and take it as its count, so its counters are left open.
    if (kind == 3) {
        mfas_burst[member] = (mfas_last_frame[member] == n - 1) ? mfas_burst[member] + 1 : 1;
        mfas_last_frame[member] = n;
        lane_event(member, TRACE_MULTIFRAME, sent + 6 * byte_time(members[member].side));
        int burst = mfas_burst[member];
        if (burst <= policy::mfas_errors_per_oof)
            counter_add(member, 3, sent, 1, 1, sent + settle);
        if (burst == policy::mfas_errors_per_oof) {
            counter_add(member, 9, sent, 1, 1, sent + settle);
            counter_add(member, 4, sent, 0, 1, sent);
            counter_add(member, 5, sent, 0, 1, sent);
        }
        if (burst > policy::mfas_errors_per_oof + 1)
            counters_unsettled(member, sent, 0, 1);
        return;
    }

    if (kind == 5)
        jc_rejected[group][n] |= uint16_t(1 << member);
    if (!counted)
        return;
    bool certain = clients[group].state == CLIENT_RUN && !disturbed(group, sent);
    int64_t certain_fs = sent + 4 * groups[group].period_fs + group_skew_fs(group) + settle;
    counter_add(member, kind, sent, certain ? 1 : 0, 1, certain_fs);
}

// scenario commands

void Model::execute(const Command &command)
{
    const std::vector<std::string> &args = command.args;
    const std::string &verb = command.verb;
    const int64_t now = command.time;
    if (execute_added(command) || execute_measure(command))
        return;
    auto member_arg = [&](size_t i) {
        int member = i < args.size() ? int(number(args[i])) : -1;
        return member >= 0 && member < MEMBERS ? member : 0;
    };
    auto group_arg = [&](size_t i) {
        int group = i < args.size() ? int(number(args[i])) : -1;
        return group >= 0 && group < GROUPS ? group : 0;
    };
    auto side_arg = [&](size_t i) { return args[i] == "left" || args[i] == "0" ? 0 : 1; };

    if (verb.compare(0, 6, "trace_") == 0 || verb == "check_trace" || verb == "check_overruns" ||
        verb == "sdram_stall") {
        trace_command(command);
    } else if (verb == "provision" && !args.empty()) {
        for (size_t k = 0; k < args.size(); k++)
            provision_member(member_arg(k), now, command.line);
    } else if (verb == "provision") {
        queue_provision(now, command.line);
    } else if (verb == "write") {
        HostAccess access;
        access.due_fs = now;
        access.write = true;
        access.address = uint16_t(number(args[0]));
        access.data = uint32_t(number(args[1]));
        access.line = command.line;
        if (args.size() == 4 && args[2] == "status")
            access.expect_status = int(number(args[3]));
        access.name = "write " + args[0] + " (line " + std::to_string(command.line) + ")";
        queue_access(access);
    } else if (verb == "read") {
        HostAccess access;
        access.due_fs = now;
        access.address = uint16_t(number(args[0]));
        access.line = command.line;
        access.kind = EXPECT_NONE;
        access.name = "read " + args[0] + " (line " + std::to_string(command.line) + ")";
        for (size_t i = 1; i < args.size(); i++) {
            const std::string &word = args[i];
            if (word == "equals" && i + 1 < args.size()) {
                access.kind = EXPECT_EQUAL;
                access.low = number(args[++i]);
            } else if (word == "mask" && i + 1 < args.size()) {
                access.mask = uint32_t(number(args[++i]));
            } else if (word == "range" && i + 2 < args.size()) {
                access.kind = EXPECT_RANGE;
                access.low = number(args[i + 1]);
                access.high = number(args[i + 2]);
                i += 2;
            } else if (word == "step" && i + 2 < args.size()) {
                access.kind = EXPECT_STEP;
                access.low = number(args[i + 1]);
                access.high = number(args[i + 2]);
                i += 2;
            } else if (word == "delta" && i + 1 < args.size()) {
                access.kind = EXPECT_DELTA;
                access.low = number(args[++i]);
            } else if (word == "status" && i + 1 < args.size()) {
                access.expect_status = int(number(args[++i]));
            } else if (word == "within" && i + 1 < args.size()) {
                access.response_limit = int64_t(strtod(args[++i].c_str(), nullptr) * FS_PER_US);
            } else {
                report.add(access.name, false, "cannot read the expectation " + word);
            }
        }
        queue_access(access);
    } else if (verb == "check_counters") {
        queue_counters(now, command.line);
    } else if (verb == "check_group") {
        int group = group_arg(0);
        HostAccess access;
        access.due_fs = now;
        access.address = uint16_t(0x1100 + 16 * group);
        access.kind = EXPECT_EQUAL;
        access.line = command.line;
        if (args[1] == "aligned") {
            access.mask = 0x1F3;
            access.low = groups[group].active_count() << 4 | 3;
        } else {
            access.mask = 0x1;
            access.low = 0;
        }
        access.name = "group " + args[0] + " " + args[1] + " in GROUP_STATUS (line " + std::to_string(command.line) + ")";
        queue_access(access);
    } else if (verb == "check_members") {
        int group = group_arg(0);
        HostAccess access;
        access.due_fs = now;
        access.address = uint16_t(0x1101 + 16 * group);
        access.kind = EXPECT_EQUAL;
        access.low = int64_t(provisioned[group]) | int64_t(groups[group].active_mask() & provisioned[group]) << 16;
        access.line = command.line;
        access.name = "group " + args[0] + " GROUP_MEMBERS (line " + std::to_string(command.line) + ")";
        queue_access(access);
    } else if (verb == "check_skew") {
        int group = group_arg(0);
        int64_t skew = 0, skew_with_held = 0;
        if (args.size() > 1) {
            skew = skew_with_held = number(args[1]);
        } else {
            skew = included_skew(group, now, false);
            skew_with_held = included_skew(group, now, true);
        }
        HostAccess access;
        access.due_fs = now;
        access.address = uint16_t(0x1102 + 16 * group);
        access.kind = EXPECT_RANGE;
        access.low = std::min(skew, skew_with_held) - policy::skew_tolerance_bytes;
        access.high = std::max(skew, skew_with_held) + policy::skew_tolerance_bytes;
        access.line = command.line;
        access.name = "group " + args[0] + " GROUP_SKEW near " + std::to_string(skew) + " (line " +
                      std::to_string(command.line) + ")";
        queue_access(access);
    } else if (verb == "check_latency") {
        int group = group_arg(0);
        HostAccess access;
        access.due_fs = now;
        access.address = uint16_t(0x1107 + 16 * group);
        access.kind = EXPECT_RANGE;
        access.low = policy::group_latency_low;
        access.high = std::max(policy::group_latency_high,
                               held_latency_bytes(group, now) + policy::skew_tolerance_bytes);
        access.line = command.line;
        access.name = "group " + args[0] + " GROUP_LATENCY (line " + std::to_string(command.line) + ")";
        queue_access(access);
    } else if (verb == "check_cause") {
        int group = group_arg(0);
        HostAccess access;
        access.due_fs = now;
        access.address = uint16_t(0x1100 + 16 * group);
        access.kind = args.size() == 3 && args[2] == "exact" ? EXPECT_CAUSE_EXACT : EXPECT_CAUSE;
        access.low = number(args[1]);
        access.line = command.line;
        access.name = "group " + args[0] + " drop cause within " + args[1] + " (line " + std::to_string(command.line) + ")";
        queue_access(access);
    } else if (verb == "fas_errors") {
        int member = member_arg(0);
        int frames = int(number(args[1]));
        MemberTx &tx = members[member];
        tx.fas_errors_left += frames;
        if (args.size() == 4 && args[2] == "mfas")
            tx.fas_phase = int(number(args[3])) & 3;
        int group = tx.group;
        if (frames >= policy::fas_errors_per_oof) {
            int64_t length = (frames + 6) * groups[group].period_fs;
            if (carries_payload(groups[group].ctrl[member]))
                disturb(group, now, now + length, "errored FAS on member " + args[0], false, true);
            watch_mst(member, now);
            burst_failure(member, now, frames + 4);
        }
    } else if (verb == "mfas_errors") {
        int member = member_arg(0);
        int frames = int(number(args[1]));
        int gap = 1;
        if (args.size() == 4 && args[2] == "gap") {
            gap = std::max(0, int(number(args[3])));
        } else if (args.size() != 2) {
            report.add("mfas_errors on line " + std::to_string(command.line), false, "expected: mfas_errors I N [gap G]");
            return;
        }
        MemberTx &tx = members[member];
        tx.mfas_errors_left += frames;
        tx.mfas_gap = gap;
        int group = tx.group;
        if (gap == 0 && frames >= policy::mfas_errors_per_oof) {
            // A run short enough to end while the framer hunts leaves the payload intact.
            bool clean = frames <= policy::mfas_errors_per_oof + 1;
            int64_t length = (frames + 6) * groups[group].period_fs;
            if (carries_payload(groups[group].ctrl[member]))
                disturb(group, now, now + length, "errored MFAS on member " + args[0], false, clean);
            watch_mst(member, now);
            burst_failure(member, now, frames + 1, frames > policy::mfas_errors_per_oof + 1);
        }
    } else if (verb == "check_resizes") {
        int group = group_arg(0);
        HostAccess access;
        access.due_fs = now;
        access.address = uint16_t(0x1106 + 16 * group);
        access.kind = EXPECT_RESIZES;
        access.group = group;
        access.line = command.line;
        access.name = "group " + args[0] + " GROUP_RESIZES (line " + std::to_string(command.line) + ")";
        queue_access(access);
    } else if (verb == "check_member") {
        queue_member_check(member_arg(0), now, command.line);
    } else if (verb == "jc_errors") {
        members[member_arg(0)].jc_errors_left += int(number(args[1]));
    } else if (verb == "vcoh_errors") {
        if (members[member_arg(0)].vcoh_errors_left == 0)
            vcoh_command_fs[member_arg(0)] = now;
        members[member_arg(0)].vcoh_errors_left += int(number(args[1]));
    } else if (verb == "bit_errors") {
        members[member_arg(0)].bit_errors_left += int(number(args[1]));
    } else if (verb == "fill_extremes") {
        int group = group_arg(0);
        for (MemberTx &member : members)
            if (member.group == group)
                member.extreme_fill_frames = int(number(args[1]));
    } else if (verb == "member_off") {
        member_off(member_arg(0), now);
    } else if (verb == "member_on") {
        int64_t delay = -1;
        if (args.size() == 3 && args[1] == "delay")
            delay = number(args[2]);
        member_on(member_arg(0), now, delay);
    } else if (verb == "clock_stop") {
        clock_stop(side_arg(0), now);
    } else if (verb == "clock_start") {
        clock_start(side_arg(0), now);
    } else if (verb == "grow" || verb == "shrink" || verb == "dnu") {
        int group = group_arg(0);
        int member = member_arg(1);
        if (!scenario.groups[group].lcas || members[member].group != group) {
            report.add(verb + " on line " + std::to_string(command.line), false,
                       "needs an LCAS group and one of its members");
            return;
        }
        ResizeRequest request{verb == "grow", member, now, 0, verb == "dnu"};
        if (args.size() == 4 && args[2] == "fail_at_eos" && verb == "grow")
            request.fail_frames = int(number(args[3]));
        else if (args.size() != 2) {
            report.add(verb + " on line " + std::to_string(command.line), false, "unknown option " + args[2]);
            return;
        }
        groups[group].resize_queue.push_back(request);
    } else if (verb == "domain_reset") {
        int domain = domain_number(args[0]);
        if (domain < 0) {
            report.add("domain_reset on line " + std::to_string(command.line), false, "unknown domain " + args[0]);
            return;
        }
        domain_reset(domain, now, int64_t(strtod(args[1].c_str(), nullptr) * FS_PER_US), command.line);
    } else if (verb == "deprovision") {
        int member = member_arg(0);
        int group = members[member].group;
        HostAccess access;
        access.due_fs = now;
        access.write = true;
        access.address = uint16_t(0x1000 + 16 * member);
        access.data = 0;
        access.line = command.line;
        access.name = "deprovision member " + args[0];
        if (group >= 0 && ((provisioned[group] >> member) & 1) && members[member].on)
            access.sleeps_member = member;
        queue_access(access);
        if (group >= 0) {
            // The MST check rests from here, not from the issue of the write, because a reverse
            // overhead word may come before the bridge takes the write.
            provisioned[group] &= uint16_t(~(1 << member));
            last_config_write_fs = now;
            disturb(group, now, now + 10 * FS_PER_US, "deprovisioning member " + args[0]);
            reader_drops(group, now, now + policy::host_write_fs);
            ack_credits[group]++;
        }
    }
}

// Provisions one member again, which wakes its units and drops its group if its reader runs
void Model::provision_member(int member, int64_t now, int line)
{
    int group = members[member].group;
    if (group < 0) {
        report.add("provision member " + std::to_string(member) + " (line " + std::to_string(line) + ")", false,
                   "the member has no group in the scenario");
        return;
    }
    HostAccess access;
    access.due_fs = now;
    access.write = true;
    access.address = uint16_t(0x1000 + 16 * member);
    access.data = 0x100u | uint32_t(group);
    access.line = line;
    access.name = "MEMBER_CONFIG " + std::to_string(member) + " (line " + std::to_string(line) + ")";
    queue_access(access);
    if ((provisioned[group] >> member) & 1)
        return;
    provisioned[group] |= uint16_t(1 << member);
    member_group[member] = group;
    last_config_write_fs = now;
    disturb(group, now, now + 10 * FS_PER_US, "provisioning member " + std::to_string(member));
    reader_drops(group, now, now + policy::host_write_fs);
    ack_credits[group]++;
}

void Model::member_off(int member, int64_t now)
{
    MemberTx &tx = members[member];
    int group = tx.group;
    if (!tx.on || group < 0)
        return;
    tx.on = false;
    tx.started = false;
    if ((provisioned[group] >> member) & 1) {
        bool steady = clients[group].state == CLIENT_RUN;
        counters_unsettled(member, now, steady ? 1 : 0, 1);
        watch_mst(member, now);
    }
    if (carries_payload(groups[group].ctrl[member]) || groups[group].ctrl[member] == CTRL_ADD)
        disturb(group, now, NEVER, "member " + std::to_string(member) + " failure");
    member_lost(member, now, policy::oof_frames_early * groups[group].period_fs,
                policy::oof_frames_late * groups[group].period_fs);
}

void Model::member_on(int member, int64_t now, int64_t delay)
{
    MemberTx &tx = members[member];
    if (tx.on || tx.group < 0)
        return;
    tx.on = true;
    tx.started = false;
    if (delay >= 0)
        tx.delay = delay;
    end_disturbance(tx.group, now, "its return");
    member_back(member, now);
}

void Model::clock_stop(int side, int64_t now)
{
    bool hit[GROUPS] = {false, false, false, false};
    const bool already_down = now < side_down_until[side];
    side_down_until[side] = NEVER;
    for (int lane = 0; lane < LANES_PER_SIDE; lane++) {
        int member = side * LANES_PER_SIDE + lane;
        lane_event(member, TRACE_LANE, now);
        int group = members[member].group;
        if (group < 0 || !((provisioned[group] >> member) & 1))
            continue;
        counters_unsettled(member, now, clients[group].state == CLIENT_RUN && !already_down ? 1 : 0, 2);
        watch_mst(member, now);
        if (carries_payload(groups[group].ctrl[member]))
            hit[group] = true;
    }
    for (int g = 0; g < GROUPS; g++)
        if (hit[g])
            disturb(g, now, NEVER, std::string(side ? "right" : "left") + " clock stop");
    side_lost(side, now, NEVER);
}

void Model::clock_start(int side, int64_t now)
{
    side_down_until[side] = now + policy::lane_wait_fs;
    for (int g = 0; g < GROUPS; g++) {
        bool open = false;
        for (const Disturbance &event : clients[g].disturbances)
            open |= event.end_fs == NEVER && event.what.find("clock stop") != std::string::npos;
        if (open)
            end_disturbance(g, now, std::string(side ? "right" : "left") + " clock restart");
    }
    for (int lane = 0; lane < LANES_PER_SIDE; lane++)
        member_back(side * LANES_PER_SIDE + lane, now, policy::clock_return_fs);
}

void Model::domain_reset(int domain, int64_t now, int64_t duration, int line, int offer, int after_address)
{
    const int64_t release = now + duration;
    const bool held = offer != NOT_HELD;
    std::string label = std::string(domain_names[domain]) + (held ? " held reset" : " reset");

    HostAccess hold;
    hold.due_fs = now;
    hold.write = true;
    hold.address = 0x0004;
    hold.data = 1u << domain;
    hold.line = line;
    hold.name = "DOMAIN_RESET hold " + std::string(domain_names[domain]);
    if (!held)
        queue_access(hold);

    HostAccess free = hold;
    free.due_fs = release;
    free.data = 0;
    free.name = "DOMAIN_RESET release " + std::string(domain_names[domain]);
    if (!held)
        queue_access(free);

    // accesses right behind the release
    uint16_t address = domain == 1 ? 0x1002 : domain == 2 ? 0x2000 : domain == 3 ? 0x3000 : domain == 4 ? 0x4001 : 0x5001;
    if (domain == 1) {
        for (int i = 0; i < MEMBERS; i++)
            if (members[i].group >= 0 && scenario.members[i].provision) {
                address = uint16_t(0x1002 + 16 * i);
                break;
            }
    }
    if (after_address >= 0)
        address = uint16_t(after_address);
    int sequence = int(sequence_state.size());
    sequence_state[sequence] = 0;
    for (int k = 0; k < 3; k++) {
        HostAccess access;
        access.due_fs = release;
        access.address = address;
        access.kind = EXPECT_AFTER_RESET;
        access.low = 0;
        // TRACE_STATUS reads 0 after an sdram reset, ready included, until the power-up is done.
        access.mask = domain == 1 || domain == 5 ? 0xFFFFFFFF : 0;
        access.expect_status = -1;
        access.sequence = sequence;
        access.line = line;
        access.name = "access " + std::to_string(k + 1) + " after " + label + " release";
        if (held && k == 0) {
            access.due_fs = release - policy::held_access_lead_fs;
            if (offer >= 0) {
                access.gate = domain << 8 | offer;
                access.name += ", offered " + std::to_string(offer) + " bridge cycles after it";
            }
        }
        queue_access(access);
    }

    HostAccess status;
    status.due_fs = release + policy::reprovision_after_release_fs;
    status.address = 0x0003;
    status.kind = EXPECT_EQUAL;
    status.mask = 1u << domain;
    status.low = 1u << domain;
    status.line = line;
    status.name = "DOMAIN_STATUS after " + label;
    queue_access(status);

    if (domain == 1) {
        core_clears.push_back(release);
        HostAccess cleared;
        cleared.due_fs = release + policy::config_check_after_release_fs;
        cleared.address = address & 0xFFF0;
        cleared.kind = EXPECT_EQUAL;
        cleared.low = 0;
        cleared.line = line;
        cleared.name = "MEMBER_CONFIG cleared by the core reset";
        queue_access(cleared);
        for (int g = 0; g < GROUPS; g++) {
            if (!scenario.clients[g].used)
                continue;
            cleared.address = uint16_t(0x1200 + 16 * g);
            cleared.name = "CLIENT_CONFIG " + std::to_string(g) + " cleared by the core reset";
            queue_access(cleared);
        }
        queue_provision(release + policy::reprovision_after_release_fs, line);
        for (int g = 0; g < GROUPS; g++)
            disturb(g, now, release + policy::reprovision_after_release_fs, label);
        for (int g = 0; g < GROUPS; g++)
            if (scenario.groups[g].used)
                reader_drops(g, now, now + policy::host_write_fs);
    } else if (domain == 2 || domain == 3) {
        int side = domain - 2;
        bool hit[GROUPS] = {false, false, false, false};
        const bool already_down = now < side_down_until[side];
        side_down_until[side] = std::max(side_down_until[side], release);
        for (int lane = 0; lane < LANES_PER_SIDE; lane++) {
            int member = side * LANES_PER_SIDE + lane;
            lane_event(member, TRACE_LANE, now);
            int group = members[member].group;
            if (group < 0 || !((provisioned[group] >> member) & 1))
                continue;
            counters_unsettled(member, now, clients[group].state == CLIENT_RUN && !already_down ? 1 : 0, 2);
            watch_mst(member, now);
            if (carries_payload(groups[group].ctrl[member]))
                hit[group] = true;
        }
        for (int g = 0; g < GROUPS; g++)
            if (hit[g])
                disturb(g, now, release, label);
        side_lost(side, now, release);
    } else if (domain == 4) {
        for (int g = 0; g < GROUPS; g++)
            if (scenario.clients[g].used)
                disturb(g, now, release, label, true, strict_lanes);
    }
}

void Model::watch_mst(int member, int64_t now)
{
    int group = members[member].group;
    if (group < 0 || !((provisioned[group] >> member) & 1))
        return;
    for (const MstWatch &watch : mst_watches)
        if (watch.member == member && !watch.done)
            return;
    int check = report.add("MST FAIL for member " + std::to_string(member) + " after " + us(now), false, "pending");
    mst_watches.push_back({member, now, now + policy::flag_limit_fs, check, false});
}

int64_t Model::response_start(const HostAccess &access) const
{
    return std::max(access.issued_fs, last_response_fs);
}

// The core's counters, RS-Ack and configuration restart from the hold.
void Model::core_reset_issued(int64_t now)
{
    core_resets.push_back({now, NEVER});
    for (int g = 0; g < GROUPS; g++) {
        client_register[g] = 0;
        refusal_count[g] = 0;
        refusal_reasons[g] = 1;
    }
    lane_watch_core_resets += lane_watch_on;
    record_lane_owners(now, NEVER);
    for (int g = 0; g < GROUPS; g++) {
        ack_credits[g] = provisioned[g] ? 1 : 0;
        first_credit_given[g] = true;
        ack_toggles[0][g] = ack_toggles[1][g] = 0;
    }
    ack_last[0] = ack_last[1] = -1;
}

// checks that fall due in time

void Model::timed_checks(int64_t now)
{
    held_reforms(now);
    for (int g = 0; g < GROUPS; g++) {
        ClientCheck &client = clients[g];
        for (size_t k = 0; k < client.disturbances.size(); k++) {
            Disturbance &event = client.disturbances[k];
            if (event.reform_check < 0 || event.reformed || event.end_fs == NEVER)
                continue;
            bool later = false;
            for (size_t other = k + 1; other < client.disturbances.size(); other++)
                later |= client.disturbances[other].start_fs <= now &&
                         client.disturbances[other].start_fs < event.end_fs + reform_limit_fs(g);
            if (client.state == CLIENT_RUN && client.last_data_fs > event.end_fs &&
                client.run_since_fs <= now) {
                int64_t back = std::max(client.run_since_fs, event.end_fs) - event.end_fs;
                report.set(event.reform_check, true, "after " + us(back) + ", limit " + us(reform_limit_fs(g)));
                event.reformed = true;
            } else if (later) {
                report.set(event.reform_check, true, "overtaken by a later disturbance");
                event.reformed = true;
            } else if (now > event.end_fs + reform_limit_fs(g)) {
                report.set(event.reform_check, false, "no data within " + us(reform_limit_fs(g)));
                event.reformed = true;
            }
        }

        Group &group = groups[g];
        if (group.hs_state != HS_IDLE && now - group.hs_step_fs > policy::handshake_step_limit_fs) {
            report.set(group.hs_check, false,
                       group.hs_state == HS_ADD_SENT ? "MST never showed the member OK" : "RS-Ack never toggled");
            group.hs_state = HS_IDLE;
        }
    }

    for (MstWatch &watch : mst_watches) {
        if (!watch.done && now > watch.deadline_fs) {
            report.set(watch.check, false, "not flagged within " + us(policy::flag_limit_fs));
            watch.done = true;
        }
    }

    while (!host_issued.empty()) {
        const HostAccess &access = host_issued.front();
        int64_t limit = access.response_limit > 0 ? access.response_limit : policy::response_limit_fs;
        if (now - response_start(access) <= limit)
            break;
        report.add(access.name, false, "no response within " + us(limit));
        host_issued.pop_front();
    }
}

}  // namespace vcat
