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
        if (args.size() == 3 && args[2] == "waiting")
            offer = -1;
        else if (args.size() == 4 && args[2] == "offer" && number(args[3]) >= 0 && number(args[3]) < 256)
            offer = int(number(args[3]));
        else if (args.size() != 2)
            domain = -1;
        if (domain < 0) {
            report.add("hold_reset" + where, false, "expected: hold_reset DOMAIN T [offer K | waiting]");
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
        domain_reset(domain, now, duration, command.line, offer);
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
        write.data = (enable ? 0x80000000u : 0u) | uint32_t(spec.lanes) << 8 | uint32_t(spec.first);
        write.line = command.line;
        write.name = "CLIENT_CONFIG " + args[0] + (enable ? " enable" : " disable") + where;
        queue_access(write);
        client_enabled[g] = enable;
        ClientCheck &client = clients[g];
        client.enabled = enable;

        // The group stays up, so only this client is disturbed, from the write until it carries
        // data again. The bytes it sends before the squelch must still follow the source.
        if (!enable) {
            Disturbance event;
            event.start_fs = now;
            event.clean = true;
            event.what = "client " + args[0] + " disabled at " + us(now);
            client.disturbances.push_back(event);
            return true;
        }
        end_disturbance(g, now, "enabled again at " + us(now));
        if (client.state == CLIENT_RUN)
            client.floor_index = client.next_index;
        client.state = CLIENT_WAIT;
        client.candidates.clear();
        client.pending.clear();
        client.column_restart = true;
        client.restart_after_fs = now - policy::latency_limit_fs;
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
    } else if (verb == "check_cn") {
        access.group = index_arg(GROUPS);
        access.address = uint16_t(0x1103 + 16 * access.group);
        access.kind = EXPECT_CN;
        access.name = "GROUP_CN group " + args[0] + where;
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
    if (access.address >= 0x1200 && access.address < 0x1240 && (access.address & 15) == 0) {
        ClientCheck &client = clients[(access.address >> 4) & 3];
        if (access.data >> 31) {
            if (client.disabled_from_fs != NEVER)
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
        return int64_t(upset.member) << 24 | int64_t(upset.address) << 8 | upset.bit;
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
    bool included[MEMBERS];
    for (int i = 0; i < MEMBERS; i++) {
        int group = members[i].group;
        included[i] = group >= 0 && ((provisioned[group] >> i) & 1) && members[i].on &&
                      clock_running(1 + members[i].side, now);
        if (included[i])
            lead[group] = std::min(lead[group], members[i].delay);
    }
    for (int i = 0; i < MEMBERS; i++)
        entry.distance[i] = int16_t(included[i] ? members[i].delay - lead[members[i].group] : -1);
    if (!distance_history.empty() &&
        std::equal(entry.distance, entry.distance + MEMBERS, distance_history.back().distance))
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
            if (taken < std::min(end, access.issued_fs))
                low = std::max(low, distance);
        }
        low = std::max<int64_t>(0, low - policy::skew_tolerance_bytes);
        high += policy::skew_tolerance_bytes;
        detail = "read " + std::to_string(data) + ", expected " + std::to_string(low) + " to " +
                 std::to_string(high) + " since " + us(cleared);
        return int64_t(data) >= low && int64_t(data) <= high;
    }

    case EXPECT_CN: {
        const Group &g = groups[access.group];
        int64_t low = NEVER, high = -1;
        size_t first = g.frames.size() > 400 ? g.frames.size() - 400 : 0;
        for (size_t f = first; f < g.frames.size(); f++) {
            int64_t carried = latest_carry_fs(access.group, g.frames[f].n, 0);
            if (carried < access.issued_fs - policy::cn_window_fs || carried > now_fs)
                continue;
            low = std::min(low, g.frames[f].cn);
            high = std::max(high, g.frames[f].cn);
        }
        detail = "read " + std::to_string(data) + ", expected " + std::to_string(low) + " to " +
                 std::to_string(high) + " from the frames of the last " + us(policy::cn_window_fs);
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
