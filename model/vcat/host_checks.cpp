// Register checks, held resets, planted upsets and the reverse overhead word in every word
#include <algorithm>
#include <cstdio>

#include "model.h"
#include "policy.h"

namespace vcat {

namespace {

const char *domain_names[] = {"bridge", "core", "lane_l", "lane_r", "tx", "sdram"};

int64_t number(const std::string &text)
{
    return int64_t(strtoll(text.c_str(), nullptr, 0));
}

std::string hex(uint32_t value)
{
    char text[16];
    snprintf(text, sizeof text, "0x%08X", value);
    return text;
}

std::string us(int64_t fs)
{
    char text[32];
    snprintf(text, sizeof text, "%.2f us", double(fs) / FS_PER_US);
    return text;
}

bool names_side(const Command &command, int side)
{
    const std::string &verb = command.verb;
    if (verb == "clock_stop" || verb == "clock_start")
        return command.args[0] == (side ? "right" : "left") || command.args[0] == std::to_string(side);
    if (verb == "domain_reset" || verb == "hold_reset")
        return command.args[0] == (side ? "lane_r" : "lane_l") || command.args[0] == "core";
    return false;
}

}  // namespace

bool Model::execute_added(const Command &command)
{
    const std::vector<std::string> &args = command.args;
    const std::string &verb = command.verb;
    const int64_t now = command.time;
    const std::string where = " (line " + std::to_string(command.line) + ")";
    auto index_arg = [&](int limit) {
        int value = int(number(args[0]));
        return value >= 0 && value < limit ? value : 0;
    };

    if (verb == "hold_reset") {
        int domain = -1;
        for (int d = 0; d < 6; d++)
            if (args[0] == domain_names[d])
                domain = d;
        int offer = 0;
        size_t next = 2;
        if (args.size() > 2 && args[2] == "waiting") {
            offer = -1;
            next = 3;
        } else if (args.size() > 3 && args[2] == "offer" && number(args[3]) >= 0 && number(args[3]) < 256) {
            offer = int(number(args[3]));
            next = 4;
        }

        // The accesses behind a core release may go to another core register, read as 0.
        int after_address = -1;
        if (args.size() == next + 1 && domain == 1 && number(args[next]) >= 0x1000 && number(args[next]) < 0x1100) {
            after_address = int(number(args[next]));
            next++;
        }
        if (args.size() != next)
            domain = -1;
        if (domain < 0) {
            report.add("hold_reset" + where, false, "expected: hold_reset DOMAIN T [offer K | waiting] [A]");
            return true;
        }
        int64_t duration = int64_t(strtod(args[1].c_str(), nullptr) * FS_PER_US);
        held_resets.push_back({domain, now, now + duration, false, false});
        if (domain == 0) {
            // The bridge clears ERROR_COUNT, and the first access after it must find it at 0.
            error_answers = 0;
            HostAccess access;
            access.due_fs = now + policy::held_access_lead_fs / 2;
            access.address = 0x0005;
            access.kind = EXPECT_ERRORS;
            access.line = command.line;
            access.name = "ERROR_COUNT after the bridge held reset" + where;
            if (offer >= 0) {
                access.gate = offer;
                access.name += ", offered " + std::to_string(offer) + " bridge cycles after it";
            }
            queue_access(access);
            return true;
        }
        if (domain == 1) {
            core_reset_issued(now);
            core_resets.back().release_fs = now + duration;
        }
        domain_reset(domain, now, duration, command.line, offer, after_address);
        return true;
    }

    if (verb == "upset") {
        int member = index_arg(MEMBERS);
        bool parity = args.size() == 2 && args[1] == "parity";
        std::string name = "upset in the deskew buffer of member " + args[0] + where;
        MemberTx &tx = members[member];
        int group = tx.group;
        if (group < 0 || !tx.on || !tx.started || (args.size() == 2 && !parity && args[1] != "data")) {
            report.add(name, false, "needs a member that is sending, and parity or data");
            return true;
        }

        // A frame two back has been written and, with the latest member further back, not yet read.
        int64_t n = tx.frame - 2;
        int latest = member;
        for (int i = 0; i < MEMBERS; i++)
            if (members[i].group == group && ((provisioned[group] >> i) & 1) && members[i].on &&
                members[i].delay > members[latest].delay)
                latest = i;
        if (members[latest].frame >= n - 1) {
            report.add(name, false, "the latest member is less than three frames behind");
            return true;
        }
        const FrameInfo &info = groups[group].frame(*this, n);
        int s = info.sq_of_member[member];
        const int columns = frame_columns - 16;
        int k = payload_bytes / 2;
        int64_t client_index = -1;
        for (; s >= 0 && info.cn > 0 && k < payload_bytes; k++) {
            int64_t j = int64_t(k) * info.m + s + 1;
            if (gmp_is_data(j, info.cn, info.p)) {
                client_index = info.client_start + j * info.cn / info.p - 1;
                break;
            }
        }
        if (client_index < 0) {
            report.add(name, false, "the member carries no client byte in that frame");
            return true;
        }
        int pos = (k / columns) * frame_columns + 16 + k % columns;
        int position_bits = 0;
        while ((1 << position_bits) < frame_bytes)
            position_bits++;
        int address = int(((info.mfi & 0xFF) << position_bits | uint32_t(pos)) & 0x3FFF);
        int bit = parity ? 8 : int(client_index % 8);
        upsets.push_back({now, member, address, bit, false});
        if (!parity)
            loose_bytes[group][client_index] = uint8_t(1 << bit);
        counter_add(member, 6, now, 1, 1, now + group_skew_fs(group) + policy::count_settle_fs);
        return true;
    }

    if (verb == "parity_burst") {
        int group = int(number(args[0]));
        uint16_t mask = uint16_t(number(args[1]));
        int bytes = int(number(args[2]));
        bool payload = args.size() == 4 && args[3] == "payload";
        std::string name = "parity burst in group " + args[0] + where;
        if (group < 0 || group >= GROUPS || !scenario.groups[group].used || bytes < 1 || bytes > 8192 ||
            clients[group].state != CLIENT_RUN || (args.size() == 4 && !payload)) {
            report.add(name, false, "needs a running group, 1 to 8192 bytes and at most the word payload");
            return true;
        }

        // The burst starts at a group frame that no member has begun, so every byte of it is
        // written after the arm and read once by the running reader.
        int64_t n = -NEVER;
        for (int i = 0; i < MEMBERS; i++) {
            if (!((mask >> i) & 1))
                continue;
            const MemberTx &tx = members[i];
            if (tx.group != group || !((provisioned[group] >> i) & 1) || !tx.on || !tx.started) {
                report.add(name, false, "member " + std::to_string(i) + " is not a sending member of the group");
                return true;
            }
        }
        for (int i = 0; i < MEMBERS; i++)
            if (members[i].group == group && members[i].started)
                n = std::max(n, members[i].frame + 3);
        const FrameInfo &info = groups[group].frame(*this, n);
        int position_bits = 0;
        while ((1 << position_bits) < frame_bytes)
            position_bits++;
        int address = int(((info.mfi & 0xFF) << position_bits) & 0x3FFF);
        for (int i = 0; i < MEMBERS; i++)
            if ((mask >> i) & 1)
                upsets.push_back({now, i, address, payload ? 10 : 9, false, bytes});
        parity_bursts.push_back({group, mask, n, bytes, now, payload});

        // The overhead decoder rejects a JC copy with a parity error on any of its bytes.
        for (int k = 0; k < bytes && !payload; k++)
            if (k % frame_columns == 15 && k % frame_bytes < 3 * frame_columns)
                jc_rejected[group][n + k / frame_bytes] |= mask;
        return true;
    }

    if (verb == "client_off" || verb == "client_on") {
        int g = index_arg(GROUPS);
        const ClientSpec &spec = scenario.clients[g];
        if (!spec.used || number(args[0]) != g) {
            report.add(verb + where, false, "needs a client of the scenario");
            return true;
        }
        bool enable = verb == "client_on";
        HostAccess write;
        write.due_fs = now;
        write.write = true;
        write.address = uint16_t(0x1200 + 16 * g);
        write.client_enable = enable ? 1 : 0;
        write.line = command.line;
        write.name = "CLIENT_CONFIG " + args[0] + (enable ? " enable" : " disable") + where;
        queue_access(write);
        client_enable_changed(g, enable, now, args[0]);
        return true;
    }

    if (verb == "client_config") {
        int g = index_arg(GROUPS);
        int count = int(number(args[1])), first = int(number(args[2]));
        bool on = args[3] == "on";
        int expect = 0;
        if (args.size() == 6 && args[4] == "refused")
            expect = int(number(args[5]));
        if (number(args[0]) != g || count < 0 || count > 31 || first < 0 || first > 15 ||
            (!on && args[3] != "off") || args.size() == 5 || (args.size() == 6 && (expect < 1 || expect > 3))) {
            report.add("client_config" + where, false, "expected: client_config G L F on|off [refused C]");
            return true;
        }
        HostAccess write;
        write.due_fs = now;
        write.write = true;
        write.address = uint16_t(0x1200 + 16 * g);
        write.data = (on ? 0x80000000u : 0u) | uint32_t(count) << 8 | uint32_t(first);
        write.client_expect = expect;
        write.line = command.line;
        write.name = "CLIENT_CONFIG " + args[0] + " lanes " + args[1] + " first " + args[2] + " " + args[3] + where;
        queue_access(write);
        return true;
    }

    if (verb == "check_client") {
        int g = index_arg(GROUPS);
        HostAccess read;
        read.due_fs = now;
        read.line = command.line;
        read.address = uint16_t(0x1200 + 16 * g);
        read.kind = EXPECT_CLIENT_CONFIG;
        read.name = "CLIENT_CONFIG " + args[0] + where;
        queue_access(read);
        read.address = uint16_t(0x1203 + 16 * g);
        read.kind = EXPECT_REFUSALS;
        read.name = "CLIENT_REFUSALS " + args[0] + where;
        queue_access(read);
        return true;
    }

    // The first frame of a group's latest live period, as the demapper's rate window took it
    if (verb == "check_live_cn") {
        int g = index_arg(GROUPS);
        int64_t expected = int64_t(number(args[1]));
        std::string detail = "no live period before " + us(now);
        bool good = false;
        if (!live_frames[g].empty()) {
            const auto &last = live_frames[g].back();
            good = last.second == expected;
            detail = "live from " + us(last.first) + " with Cn " + std::to_string(last.second);
        }
        report.add("group " + args[0] + " live period starts with a frame of Cn " + args[1] + where, good, detail);
        return true;
    }

    if (verb == "watch_lanes") {
        lane_watch_on = true;
        lane_watch_from = now;
        return true;
    }

    if (verb == "strict_lanes") {
        strict_lanes = true;
        return true;
    }

    HostAccess access;
    access.due_fs = now;
    access.line = command.line;
    if (verb == "check_member_status") {
        access.member = index_arg(MEMBERS);
        access.address = uint16_t(0x1001 + 16 * access.member);
        access.kind = EXPECT_MEMBER_STATUS;
        access.name = "MEMBER_STATUS member " + args[0] + where;
    } else if (verb == "check_peak") {
        access.member = index_arg(MEMBERS);
        access.address = uint16_t(0x1007 + 16 * access.member);
        access.kind = EXPECT_PEAK;
        access.name = "PEAK_DELAY member " + args[0] + where;
        if (args.size() > 1) {
            access.peak_value = number(args[1]);
            access.peak_tolerance = args.size() > 2 ? number(args[2]) : policy::skew_tolerance_bytes;
            access.name += " near " + args[1];
        }
    } else if (verb == "check_parity") {
        access.member = index_arg(MEMBERS);
        access.address = uint16_t(0x1006 + 16 * access.member);
        access.kind = EXPECT_COUNTER;
        access.counter = 6;
        access.name = "PARITY_ERRORS member " + args[0] + where;
    } else if (verb == "check_cn") {
        access.group = index_arg(GROUPS);
        access.address = uint16_t(0x1103 + 16 * access.group);
        access.kind = EXPECT_CN;
        access.name = "GROUP_CN group " + args[0] + where;
        access.cn_kept = args.size() == 2 && args[1] == "kept";
        if (args.size() == 2 && !access.cn_kept) {
            report.add("check_cn" + where, false, "expected: check_cn G [kept]");
            return true;
        }
        if (access.cn_kept)
            access.name += " with a kept Cn";
    } else if (verb == "check_errors") {
        access.address = 0x0005;
        access.kind = EXPECT_ERRORS;
        access.name = "ERROR_COUNT" + where;
    } else if (verb == "request") {
        access.opcode = int(number(args[0])) & 0xFF;
        access.write = access.opcode == 0x57;
        access.address = uint16_t(number(args[1]));
        size_t next = 2;
        if (args.size() > 2 && args[2] != "status")
            access.data = uint32_t(number(args[next++]));
        access.expect_status = 0x03;
        if (args.size() == next + 2 && args[next] == "status")
            access.expect_status = int(number(args[next + 1]));
        else if (args.size() != next) {
            report.add("request" + where, false, "expected: request OPCODE A [D] [status S]");
            return true;
        }
        access.name = "request " + args[0] + " to " + args[1] + where;
    } else {
        return false;
    }
    queue_access(access);
    return true;
}

void Model::note_request(const HostAccess &access, int64_t now)
{
    last_gate = access.gate;
    if (!access.write)
        return;
    if (access.sleeps_member >= 0) {
        lane_event(access.sleeps_member, TRACE_FRAME, now);
        lane_event(access.sleeps_member, TRACE_MULTIFRAME, now);
    }
    if (access.client_enable_change != 0) {
        ClientCheck &client = clients[(access.address >> 4) & 3];
        if (access.client_enable_change > 0) {
            // A client enabled with a lane count of 0 carries no data, so no first data is awaited.
            if (client.disabled_from_fs != NEVER && ((access.data >> 8) & 31) != 0)
                client.enable_written(true, now);
            client.disabled_from_fs = NEVER;
        } else if (client.disabled_from_fs == NEVER) {
            client.disabled_from_fs = now + policy::client_off_settle_fs;
            client.was_disabled = true;
            client.enable_written(false, now);
        }
    }
    if (access.address >= 0x1000 && access.address < 0x1100 && (access.address & 15) == 7)
        peak_clears[(access.address >> 4) & 15].push_back(now);
    if ((access.address >= 0x1000 && access.address < 0x1100 && (access.address & 15) == 0) ||
        access.address == 0x0004)
        last_config_write_fs = now;
}

int Model::hold_domains(int64_t now)
{
    advance(now);
    int mask = 0;
    for (const HeldReset &hold : held_resets)
        if (now >= hold.start_fs && now < hold.end_fs)
            mask |= 1 << hold.domain;
    return mask;
}

int64_t Model::take_upset(int64_t now)
{
    advance(now);
    for (Upset &upset : upsets) {
        if (upset.done || upset.due_fs > now)
            continue;
        upset.done = true;
        return int64_t(upset.count) << 32 | int64_t(upset.member) << 24 | int64_t(upset.address) << 8 | upset.bit;
    }
    return -1;
}

void Model::reset_edge(int domain, int level, int64_t now)
{
    advance(now);
    for (HeldReset &hold : held_resets) {
        if (hold.domain != domain)
            continue;
        if (level && now >= hold.start_fs && now < hold.end_fs)
            hold.rose = true;
        if (!level && hold.rose && now >= hold.end_fs && now < hold.end_fs + FS_PER_US)
            hold.fell = true;
    }
}

bool Model::loose_byte(int group, int64_t index, uint8_t value)
{
    auto found = loose_bytes[group].find(index);
    bool flipped = found != loose_bytes[group].end() && value == (expected_byte(group, index) ^ found->second);
    loose_taken += flipped;
    return flipped;
}

// Distance of every included member behind its group's leading member, kept as a history of
// changes for PEAK_DELAY.
void Model::track_distances(int64_t now)
{
    if (now < next_track_fs)
        return;
    next_track_fs = now + FS_PER_US;
    Distances entry;
    entry.time_fs = now;
    int64_t lead[GROUPS] = {NEVER, NEVER, NEVER, NEVER};
    int64_t sure_lead[GROUPS] = {NEVER, NEVER, NEVER, NEVER};
    bool included[MEMBERS], sure[MEMBERS];
    for (int i = 0; i < MEMBERS; i++) {
        int group = members[i].group;
        included[i] = group >= 0 && ((provisioned[group] >> i) & 1) && members[i].on &&
                      clock_running(1 + members[i].side, now);
        sure[i] = included[i] && !may_be_held(i, now);
        if (included[i])
            lead[group] = std::min(lead[group], members[i].delay);
        if (sure[i])
            sure_lead[group] = std::min(sure_lead[group], members[i].delay);
    }

    // A held-out member takes no sample, and one that may lead can only raise the others' distance.
    for (int i = 0; i < MEMBERS; i++) {
        entry.distance[i] = int16_t(included[i] ? members[i].delay - lead[members[i].group] : -1);
        entry.sure[i] = int16_t(sure[i] ? members[i].delay - sure_lead[members[i].group] : -1);
    }
    if (!distance_history.empty() &&
        std::equal(entry.distance, entry.distance + MEMBERS, distance_history.back().distance) &&
        std::equal(entry.sure, entry.sure + MEMBERS, distance_history.back().sure))
        return;
    distance_history.push_back(entry);
}

bool Model::evaluate_added(const HostAccess &access, uint32_t data, uint32_t previous, bool have_previous,
                           std::string &detail)
{
    switch (access.kind) {
    case EXPECT_STEP:
        if (!have_previous) {
            detail = "first read " + std::to_string(data);
            return true;
        }
        detail = "went from " + std::to_string(previous) + " to " + std::to_string(data) + ", expected a step of " +
                 std::to_string(access.low) + " to " + std::to_string(access.high);
        return int64_t(uint32_t(data - previous)) >= access.low && int64_t(uint32_t(data - previous)) <= access.high;

    case EXPECT_ERRORS:
        detail = "read " + std::to_string(data) + ", expected " + std::to_string(error_answers) +
                 " answers with an error status";
        return int64_t(data) == error_answers;

    case EXPECT_MEMBER_STATUS: {
        int i = access.member;
        int group = members[i].group;
        bool provisioned_member = group >= 0 && ((provisioned[group] >> i) & 1);
        uint32_t expected = members[i].on ? 1 : 0;
        uint32_t mask = 0x7;
        // A member outside every provisioned set sleeps, and reads as after a core reset.
        if (!provisioned_member) {
            expected = 0x00000050;
            mask = 0xFFFFFFFF;
        } else {
            const Group &g = groups[group];
            bool running = clients[group].state == CLIENT_RUN && !disturbed(group, now_fs);
            // The active set is only known while the group runs with the member in it.
            running &= members[i].on;
            expected |= (running ? 2u : 0u) | (running && carries_payload(g.ctrl[i]) ? 4u : 0u) |
                        uint32_t(g.ctrl[i]) << 4 | uint32_t(g.sq[i] & 15) << 8;
            mask = running ? 0xFF7 : 0xFF3;
            if (g.spec.gid_mode != 0) {
                expected |= uint32_t(g.spec.gid_mode == 1) << 12;
                mask |= 0x1000;
            }
        }
        mask |= 0xFFFFE000;
        detail = "read " + hex(data) + ", expected " + hex(expected) + " under mask " + hex(mask);
        return (data & mask) == expected;
    }

    case EXPECT_PEAK: {
        int i = access.member;
        int group = members[i].group;
        int64_t cleared = 0;
        for (int64_t clear : peak_clears[i])
            if (clear <= access.issued_fs)
                cleared = std::max(cleared, clear);
        for (int64_t release : core_clears)
            if (release <= access.issued_fs)
                cleared = std::max(cleared, release);
        int64_t low = 0, high = 0;
        const int64_t settle = group >= 0 ? reform_limit_fs(group) : 0;
        for (size_t r = 0; r < distance_history.size(); r++) {
            const Distances &entry = distance_history[r];
            int64_t distance = entry.distance[i];
            int64_t end = r + 1 < distance_history.size() ? distance_history[r + 1].time_fs : now_fs;
            if (distance < 0 || end < cleared)
                continue;
            high = std::max(high, distance);
            int64_t taken = entry.time_fs <= cleared ? cleared + policy::peak_settle_fs : entry.time_fs + settle;
            if (entry.sure[i] >= 0 && taken < std::min(end, access.issued_fs))
                low = std::max(low, int64_t(entry.sure[i]));
        }
        low = std::max<int64_t>(0, low - policy::skew_tolerance_bytes);
        high += policy::skew_tolerance_bytes;
        if (access.peak_value >= 0) {
            low = std::max(low, access.peak_value - access.peak_tolerance);
            high = std::min(high, access.peak_value + access.peak_tolerance);
        }
        detail = "read " + std::to_string(data) + ", expected " + std::to_string(low) + " to " +
                 std::to_string(high) + " since " + us(cleared);
        return int64_t(data) >= low && int64_t(data) <= high;
    }

    case EXPECT_CLIENT_CONFIG:
        detail = "read " + hex(data) + ", expected " + hex(uint32_t(access.low)) + " from the writes taken";
        return data == uint32_t(access.low);

    case EXPECT_REFUSALS: {
        bool reason = ((uint32_t(access.high) >> (data >> 30)) & 1) != 0;
        std::string reasons;
        for (int code = 0; code < 4; code++)
            if ((access.high >> code) & 1)
                reasons += (reasons.empty() ? "" : " or ") + std::to_string(code);
        detail = "read " + hex(data) + ", expected " + std::to_string(access.low) + " refusals, last reason " +
                 reasons;
        return (data & 0xFFFF) == uint32_t(access.low) && reason && (data & 0x3FFF0000) == 0;
    }

    case EXPECT_CN: {
        const Group &g = groups[access.group];
        int64_t low = NEVER, high = -1, own_low = NEVER, own_high = -1;
        bool kept = true;
        std::string unkept;
        size_t first = g.frames.size() > 400 ? g.frames.size() - 400 : 0;
        for (size_t f = first; f < g.frames.size(); f++) {
            int64_t carried = latest_carry_fs(access.group, g.frames[f].n, 0);
            if (carried < access.issued_fs - policy::cn_window_fs || carried > now_fs)
                continue;

            // A frame that the latest member has not begun is not read yet, and its JC copies are
            // not all in.
            bool begun = true;
            for (int i = 0; i < MEMBERS && access.cn_kept; i++)
                if (members[i].group == access.group && ((provisioned[access.group] >> i) & 1) &&
                    !may_be_held(i, now_fs) && members[i].start_of(g.frames[f].n) == NEVER)
                    begun = false;
            if (!begun)
                continue;
            int64_t cn = demapped_cn(access.group, g.frames[f].n);
            low = std::min(low, cn);
            high = std::max(high, cn);
            own_low = std::min(own_low, g.frames[f].cn);
            own_high = std::max(own_high, g.frames[f].cn);
            if (!every_copy_rejected(access.group, g.frames[f].n - 1) && kept)
                unkept = ", frame " + std::to_string(g.frames[f].n) + " started at " + us(carried) + " keeps none";
            kept &= every_copy_rejected(access.group, g.frames[f].n - 1);
        }
        detail = "read " + std::to_string(data) + ", expected " + std::to_string(low) + " to " +
                 std::to_string(high) + " from the frames of the last " + us(policy::cn_window_fs);
        if (access.cn_kept) {
            // The read must fall where every frame of the window keeps one Cn, so it has one value.
            detail += ", whose own Cn are " + std::to_string(own_low) + " to " + std::to_string(own_high);
            if (!kept || low != high)
                detail += ", but not every frame of the window is demapped with a kept Cn" + unkept;
            return high >= 0 && kept && low == high && int64_t(data) == low;
        }
        return high >= 0 && int64_t(data) >= low && int64_t(data) <= high;
    }

    default:
        detail = "read " + hex(data);
        return true;
    }
}

// Reverse overhead, word by word: both sides agree, and MST and the aligned bits follow the
// model wherever it is sure of them.
void Model::check_word_fields(int side, uint64_t word, int64_t now)
{
    int other = 1 - side;
    if (side_word_fs[other] >= 0 && now - side_word_fs[other] < policy::reverse_word_fs &&
        ((side_word[other] >> 16) & 0xFF) == ((word >> 16) & 0xFF)) {
        sides_compared++;
        if (side_word[other] != word && sides_differ++ == 0) {
            char text[96];
            snprintf(text, sizeof text, "%016llX against %016llX at ", (unsigned long long)word,
                     (unsigned long long)side_word[other]);
            sides_note = text + us(now);
        }
    }
    side_word[side] = word;
    side_word_fs[side] = now;
    if (side != 0)
        return;

    uint16_t mst = uint16_t(word >> 32);
    int aligned = int(word >> 24) & 15;

    // last loss and return of each member
    // A member that returns with a new delay may be held out until its group re-forms.
    int64_t lost[MEMBERS], touched[MEMBERS], moved[MEMBERS];
    for (int i = 0; i < MEMBERS; i++)
        lost[i] = touched[i] = moved[i] = -NEVER;
    for (const Command &command : scenario.commands) {
        if (command.time > now)
            break;
        for (int i = 0; i < MEMBERS; i++) {
            bool named = !command.args.empty() && number(command.args[0]) == i && command.args[0] != "left" &&
                         command.args[0] != "right";
            bool member_verb = command.verb == "member_off" || command.verb == "member_on" ||
                               command.verb == "fas_errors" || command.verb == "mfas_errors" ||
                               command.verb == "deprovision";
            bool resize = (command.verb == "grow" || command.verb == "shrink" || command.verb == "dnu") &&
                          command.args.size() > 1 && number(command.args[1]) == i;
            bool side_event = names_side(command, members[i].side) || command.verb == "provision";
            if ((named && member_verb) || resize || side_event)
                touched[i] = command.time;
            if ((named && command.verb == "member_off") ||
                (command.verb == "clock_stop" && names_side(command, members[i].side)))
                lost[i] = command.time;
            if (named && command.verb == "member_on" && command.args.size() == 3)
                moved[i] = command.time;
            if ((named && command.verb == "member_on") ||
                (command.verb == "clock_start" && names_side(command, members[i].side)))
                lost[i] = -NEVER;
        }
    }

    auto quiet = [&](int group) {
        const ClientCheck &client = clients[group];
        return scenario.clients[group].used && !scenario.groups[group].expect_no_data &&
               client.state == CLIENT_RUN && client.run_since_fs <= now - policy::config_settle_fs &&
               !disturbed(group, now);
    };

    if (now - last_config_write_fs >= policy::config_settle_fs) {
        for (int i = 0; i < MEMBERS; i++) {
            int group = members[i].group;
            bool included = group >= 0 && ((provisioned[group] >> i) & 1);
            int want = -1;
            if (!included)
                want = 1;
            else if (lost[i] > -NEVER && now - lost[i] >= policy::flag_limit_fs)
                want = 1;
            else if (lost[i] == -NEVER && quiet(group) && now - touched[i] >= reform_limit_fs(group) &&
                     clients[group].run_since_fs > moved[i] && !may_be_held(i, now))
                want = 0;
            if (want < 0)
                continue;
            mst_checked++;
            if (((mst >> i) & 1) != want && mst_wrong++ == 0)
                mst_note = "member " + std::to_string(i) + (want ? " OK" : " FAIL") + " at " + us(now);
        }
    }

    for (int g = 0; g < GROUPS; g++) {
        if (!scenario.groups[g].used)
            continue;
        int want = -1;
        if (scenario.groups[g].expect_no_data)
            want = 0;
        else if (quiet(g))
            want = 1;
        for (int i = 0; i < MEMBERS; i++)
            if (members[i].group == g && ((provisioned[g] >> i) & 1) && carries_payload(groups[g].ctrl[i]) &&
                lost[i] > -NEVER && now - lost[i] >= policy::flag_limit_fs)
                want = 0;
        if (want < 0)
            continue;
        aligned_checked++;
        if (((aligned >> g) & 1) != want && aligned_wrong++ == 0)
            aligned_note = "group " + std::to_string(g) + (want ? " not aligned" : " aligned") + " at " + us(now);
    }
}

void Model::finish_added()
{
    report.add("reverse overhead sides send the same word", sides_differ == 0 && sides_compared > 0,
               std::to_string(sides_compared) + " pairs compared, " + std::to_string(sides_differ) + " differ" +
                   (sides_note.empty() ? "" : "; " + sides_note));
    report.add("MST in every word", mst_wrong == 0,
               std::to_string(mst_checked) + " member bits checked, " + std::to_string(mst_wrong) + " wrong" +
                   (mst_note.empty() ? "" : "; first " + mst_note));
    report.add("aligned bits in every word", aligned_wrong == 0,
               std::to_string(aligned_checked) + " group bits checked, " + std::to_string(aligned_wrong) +
                   " wrong" + (aligned_note.empty() ? "" : "; first " + aligned_note));

    size_t loose = 0;
    for (const auto &bytes : loose_bytes)
        loose += bytes.size();
    if (loose > 0)
        report.add("client bytes under a data upset", true,
                   std::to_string(loose_taken) + " of " + std::to_string(loose) + " passed on with the bit flipped");
    for (int g = 0; g < GROUPS; g++) {
        if (jc_rejected[g].empty())
            continue;
        const Group &group = groups[g];
        int kept = 0, differ = 0;
        for (const FrameInfo &frame : group.frames) {
            if (!every_copy_rejected(g, frame.n - 1))
                continue;
            kept++;
            differ += demapped_cn(g, frame.n) != frame.cn;
        }
        report.add("group " + std::to_string(g) + " frames demapped with a kept Cn", true,
                   std::to_string(kept) + " frames, " + std::to_string(differ) + " with a Cn other than their own, " +
                       std::to_string(splices_checked[g]) + " of these checked byte by byte");
    }
    for (const Upset &upset : upsets)
        report.add("upset planted in member " + std::to_string(upset.member) + " at " + us(upset.due_fs),
                   upset.done, upset.done ? "" : "the testbench never took it");
    for (const SdramStall &stall : sdram_stalls)
        report.add("SDRAM command port stalled from " + us(stall.start_fs) + " to " + us(stall.end_fs), stall.applied,
                   stall.applied ? "" : "the testbench never held it");
    for (const HeldReset &hold : held_resets)
        report.add(std::string(domain_names[hold.domain]) + " reset held from " + us(hold.start_fs),
                   hold.rose && hold.fell,
                   std::string(hold.rose ? "asserted" : "never asserted") +
                       (hold.fell ? ", released within 1 us of the end" : ", no release seen at the end"));
}

}  // namespace vcat
