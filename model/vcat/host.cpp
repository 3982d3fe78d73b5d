// Host script: register accesses over the bridge and their expected answers
#include <algorithm>
#include <cstdio>

#include "model.h"
#include "policy.h"

namespace vcat {

namespace {

std::string hex(uint32_t value)
{
    char text[16];
    snprintf(text, sizeof text, "0x%08X", value);
    return text;
}

const char *counter_names[] = {"", "", "FAS_ERRORS", "MFAS_ERRORS", "VCOH_ERRORS", "JC_ERRORS",
                               "PARITY_ERRORS", "", "", "OOF_EVENTS"};

}  // namespace

void Model::queue_access(HostAccess access)
{
    auto place = host_pending.end();
    while (place != host_pending.begin() && (place - 1)->due_fs > access.due_fs)
        --place;
    host_pending.insert(place, access);
}

void Model::queue_read(int64_t due, uint16_t address, ExpectKind kind, const std::string &name, int line)
{
    HostAccess access;
    access.due_fs = due;
    access.address = address;
    access.kind = kind;
    access.name = name;
    access.line = line;
    queue_access(access);
}

void Model::queue_provision(int64_t due, int line)
{
    HostAccess id;
    id.due_fs = due;
    id.address = 0x0000;
    id.kind = EXPECT_EQUAL;
    id.low = 0x41564354;
    id.name = "ID";
    id.line = line;
    queue_access(id);
    id.address = 0x0001;
    id.low = 0x00010000;
    id.name = "VERSION";
    queue_access(id);

    bool touched[GROUPS] = {false, false, false, false};
    for (int i = 0; i < MEMBERS; i++) {
        const MemberSpec &spec = scenario.members[i];
        if (!spec.used || !spec.provision)
            continue;
        HostAccess access;
        access.due_fs = due;
        access.write = true;
        access.address = uint16_t(0x1000 + 16 * i);
        access.data = 0x100u | uint32_t(spec.group);
        access.name = "MEMBER_CONFIG " + std::to_string(i);
        access.line = line;
        queue_access(access);
        provisioned[spec.group] |= uint16_t(1 << i);
        member_group[i] = spec.group;
        touched[spec.group] = true;
    }
    for (int g = 0; g < GROUPS; g++) {
        const ClientSpec &spec = scenario.clients[g];
        if (!spec.used || !spec.configured)
            continue;
        HostAccess access;
        access.due_fs = due;
        access.write = true;
        access.address = uint16_t(0x1200 + 16 * g);
        access.data = 0x80000000u | uint32_t(spec.lanes) << 8 | uint32_t(spec.first);
        access.name = "CLIENT_CONFIG " + std::to_string(g);
        access.line = line;
        queue_access(access);
        client_enabled[g] = true;
        clients[g].enabled = true;
    }
    for (int g = 0; g < GROUPS; g++) {
        if (!touched[g])
            continue;
        disturb(g, due, due + 10 * FS_PER_US, "provisioning at " + std::to_string(due / FS_PER_US) + " us");
        reader_drops(g, due, due + policy::host_write_fs);
        if (!first_credit_given[g])
            ack_credits[g]++;
        first_credit_given[g] = true;
    }
}

void Model::queue_counters(int64_t due, int line)
{
    for (int i = 0; i < MEMBERS; i++) {
        int group = members[i].group;
        if (group < 0 || !((provisioned[group] >> i) & 1))
            continue;
        for (int counter : {2, 3, 4, 5, 6, 9}) {
            HostAccess access;
            access.due_fs = due;
            access.address = uint16_t(0x1000 + 16 * i + counter);
            access.kind = EXPECT_COUNTER;
            access.member = i;
            access.counter = counter;
            access.line = line;
            access.name = std::string(counter_names[counter]) + " member " + std::to_string(i) + " at " +
                          std::to_string(due / FS_PER_US) + " us";
            queue_access(access);
        }
    }
    for (int g = 0; g < GROUPS; g++) {
        if (!scenario.groups[g].used)
            continue;
        HostAccess access;
        access.due_fs = due;
        access.kind = EXPECT_EQUAL;
        access.low = 0;
        access.line = line;
        access.address = uint16_t(0x1105 + 16 * g);
        access.name = "GROUP_OVERFLOWS group " + std::to_string(g) + " at " + std::to_string(due / FS_PER_US) + " us";
        queue_access(access);
        HostAccess resizes = access;
        resizes.address = uint16_t(0x1106 + 16 * g);
        resizes.kind = EXPECT_RESIZES;
        resizes.group = g;
        resizes.name = "GROUP_RESIZES group " + std::to_string(g) + " at " + std::to_string(due / FS_PER_US) + " us";
        queue_access(resizes);
        if (!scenario.clients[g].used)
            continue;
        access.address = uint16_t(0x1202 + 16 * g);
        access.name = "CLIENT_OVERFLOWS client " + std::to_string(g) + " at " + std::to_string(due / FS_PER_US) + " us";
        queue_access(access);
    }
}

int Model::host_request(int64_t now, uint8_t request[8])
{
    advance(now);
    if (host_pending.empty() || host_pending.front().due_fs > now)
        return 0;
    HostAccess access = host_pending.front();
    host_pending.pop_front();
    access.tag = next_tag;
    next_tag = (next_tag + 1) & 0xFF;
    access.issued_fs = now;
    const bool client_register_access = access.opcode < 0 && access.address >= 0x1200 && access.address < 0x1240;
    if (client_register_access && access.write && (access.address & 15) == 0)
        client_config_issued(access, now);
    if (client_register_access && access.kind == EXPECT_CLIENT_CONFIG)
        access.low = client_register[(access.address >> 4) & 3];
    if (client_register_access && access.kind == EXPECT_REFUSALS) {
        access.low = refusal_count[(access.address >> 4) & 3] & 0xFFFF;
        access.high = refusal_reasons[(access.address >> 4) & 3];
    }
    uint32_t data = access.write || access.opcode == 0x42 ? access.data : 0;
    note_request(access, now);
    if (access.trace_force)
        trace_setup.force_issued_fs = now;
    if (access.trace_arm)
        trace_setup.arm_issued_fs = now;

    if (access.write && access.address == 0x0004) {
        if ((data >> 1) & 1)
            core_reset_issued(now);
        else if (!core_resets.empty() && core_resets.back().release_fs == NEVER)
            core_resets.back().release_fs = now;
    }
    request[0] = uint8_t(access.opcode >= 0 ? access.opcode : access.write ? 0x57 : 0x52);
    request[1] = uint8_t(access.tag);
    request[2] = uint8_t(access.address >> 8);
    request[3] = uint8_t(access.address);
    request[4] = uint8_t(data >> 24);
    request[5] = uint8_t(data >> 16);
    request[6] = uint8_t(data >> 8);
    request[7] = uint8_t(data);
    host_issued.push_back(access);
    return 1;
}

void Model::predicted_counter(const HostAccess &access, int64_t now, int64_t &low, int64_t &high)
{
    int64_t cleared = -NEVER;
    for (int64_t release : core_clears)
        if (release <= now && release > cleared)
            cleared = release;
    low = high = 0;
    for (const CounterEvent &event : counter_events) {
        if (event.member != access.member || event.counter != access.counter)
            continue;
        if (event.time_fs < cleared || event.time_fs > now)
            continue;
        high += event.high;
        if (event.certain_fs <= now)
            low += event.low;
    }

    // Each byte of a parity burst is read after the latest member has sent it.
    if (access.counter == 4 || access.counter == 5)
        overhead_parity_counts(access.member, access.counter, now, cleared, low, high);
    if (access.counter != 6)
        return;
    const int group = members[access.member].group;
    for (const ParityBurst &burst : parity_bursts) {
        if (!((burst.mask >> access.member) & 1) || burst.armed_fs < cleared || burst.armed_fs > now)
            continue;
        for (int k = 0; k < burst.bytes; k++) {
            int64_t n = burst.frame + k / frame_bytes;
            int pos = k % frame_bytes;
            if (burst.payload && pos % frame_columns < 16)
                continue;
            int64_t carried = -1;
            for (int i = 0; i < MEMBERS; i++) {
                if (members[i].group != group || !((provisioned[group] >> i) & 1) || !members[i].on)
                    continue;
                int64_t start = members[i].start_of(n);
                carried = start == NEVER || carried == NEVER ? NEVER
                                                            : std::max(carried, start + (pos + 1) * byte_time(members[i].side));
            }
            if (carried < 0 || carried == NEVER || carried > now)
                continue;
            high++;
            bool steady = !disturbed(group, burst.armed_fs) && !disturbed(group, carried);
            bool held = false;
            for (int i = 0; i < MEMBERS; i++)
                if (members[i].group == group && ((provisioned[group] >> i) & 1))
                    held |= !members[i].on || may_be_held(i, carried) || may_be_held(i, now);
            int64_t settle = held ? policy::parity_held_read_settle_fs : policy::parity_read_settle_fs;
            if (steady && carried + settle <= now)
                low++;
        }
    }
}

// A parity error on a VCOH byte rejects the member's packet, counted at its CRC byte, and one on a
// JC byte rejects the member's copy, counted at JC3 while the member is active. Each count is
// certain once the latest member has carried that byte, as for PARITY_ERRORS.
void Model::overhead_parity_counts(int member, int counter, int64_t now, int64_t cleared, int64_t &low,
                                   int64_t &high)
{
    const int group = members[member].group;
    const int column = counter == 4 ? 14 : 15;
    for (const ParityBurst &burst : parity_bursts) {
        if (burst.payload || !((burst.mask >> member) & 1) || burst.armed_fs < cleared || burst.armed_fs > now)
            continue;

        // frames of the rejected packets or copies, taken at their last byte
        std::vector<int64_t> frames;
        for (int k = 0; k < burst.bytes; k++) {
            if (k % frame_columns != column || k % frame_bytes >= 3 * frame_columns)
                continue;
            int64_t n = burst.frame + k / frame_bytes;
            int64_t last = counter == 4 ? n - n % 4 + 3 : n;
            if (frames.empty() || frames.back() != last)
                frames.push_back(last);
        }

        for (int64_t n : frames) {
            const int pos = 2 * frame_columns + column;
            int64_t carried = -1;
            for (int i = 0; i < MEMBERS; i++) {
                if (members[i].group != group || !((provisioned[group] >> i) & 1) || !members[i].on)
                    continue;
                int64_t start = members[i].start_of(n);
                carried = start == NEVER || carried == NEVER ? NEVER
                                                            : std::max(carried, start + (pos + 1) * byte_time(members[i].side));
            }
            if (carried < 0 || carried == NEVER || carried > now)
                continue;
            if (counter == 5 && groups[group].frame(*this, n).sq_of_member[member] < 0)
                continue;
            high++;
            bool steady = !disturbed(group, burst.armed_fs) && !disturbed(group, carried) &&
                          !may_be_held(member, carried);
            bool held = false;
            for (int i = 0; i < MEMBERS; i++)
                if (members[i].group == group && ((provisioned[group] >> i) & 1))
                    held |= !members[i].on || may_be_held(i, carried) || may_be_held(i, now);
            int64_t settle = held ? policy::parity_held_read_settle_fs : policy::parity_read_settle_fs;
            if (steady && carried + settle <= now)
                low++;
        }
    }
}

bool Model::evaluate(const HostAccess &access, const uint8_t response[8], std::string &detail)
{
    int status = response[0];
    int tag = response[1];
    uint16_t address = uint16_t(response[2] << 8 | response[3]);
    uint32_t data = uint32_t(response[4]) << 24 | uint32_t(response[5]) << 16 | uint32_t(response[6]) << 8 |
                    response[7];
    int64_t limit = access.response_limit > 0 ? access.response_limit : policy::response_limit_fs;

    if (tag != access.tag) {
        detail = "tag " + std::to_string(tag) + ", expected " + std::to_string(access.tag);
        return false;
    }
    if (address != access.address) {
        detail = "address " + hex(address) + " in the response";
        return false;
    }
    if (now_fs - response_start(access) > limit) {
        detail = "answered " + std::to_string((now_fs - response_start(access)) / 1000000) +
                 " ns after the previous response or its issue";
        return false;
    }

    if (access.kind == EXPECT_AFTER_RESET) {
        int &state = sequence_state[access.sequence];
        if (status == 0x01) {
            detail = "status 0x01";
            if (state == 1) {
                detail += " after an earlier access was carried out";
                return false;
            }
            return data == 0;
        }
        if (status != 0x00) {
            detail = "status " + std::to_string(status);
            return false;
        }
        state = 1;
        detail = "carried out, read " + hex(data);
        return (data & access.mask) == (uint32_t(access.low) & access.mask);
    }

    if (access.expect_status >= 0 && status != access.expect_status) {
        detail = "status " + std::to_string(status) + ", expected " + std::to_string(access.expect_status);
        return false;
    }
    if (status != 0 || access.write) {
        detail = "status " + std::to_string(status);
        return data == 0;
    }
    if (access.opcode == 0x42) {
        detail = "start address " + hex(data) + " in the header";
        return data == access.data;
    }

    uint32_t previous = 0;
    bool have_previous = false;
    auto found = last_read.find(access.address);
    if (found != last_read.end()) {
        previous = found->second;
        have_previous = true;
    }
    last_read[access.address] = data;

    switch (access.kind) {
    case EXPECT_EQUAL:
        detail = "read " + hex(data) + ", expected " + hex(uint32_t(access.low) & access.mask) + " under mask " +
                 hex(access.mask);
        return (data & access.mask) == (uint32_t(access.low) & access.mask);
    case EXPECT_RANGE:
        detail = "read " + std::to_string(data) + ", expected " + std::to_string(access.low) + " to " +
                 std::to_string(access.high);
        return int64_t(data) >= access.low && int64_t(data) <= access.high;
    case EXPECT_COUNTER: {
        int64_t low = 0, high = 0;
        predicted_counter(access, now_fs, low, high);
        detail = "read " + std::to_string(data) + ", expected " +
                 (low == high ? std::to_string(low) : std::to_string(low) + " to " + std::to_string(high));
        return int64_t(data) >= low && int64_t(data) <= high;
    }
    case EXPECT_DELTA:
        if (!have_previous) {
            detail = "first read " + std::to_string(data);
            return true;
        }
        detail = "went from " + std::to_string(previous) + " to " + std::to_string(data) + ", expected a step of " +
                 std::to_string(access.low);
        return uint32_t(data - previous) == uint32_t(access.low);
    case EXPECT_RESIZES: {
        int g = access.group;
        int64_t low = std::max(ack_toggles[0][g], ack_toggles[1][g]), high = ack_credits[g];
        detail = "read " + std::to_string(data) + ", expected " +
                 (low == high ? std::to_string(low) : std::to_string(low) + " to " + std::to_string(high)) +
                 " from the RS-Ack toggles seen and the changes sent";
        return int64_t(data) >= low && int64_t(data) <= high;
    }
    case EXPECT_TRACE_VALUE: {
        TraceCheck &check = trace_checks[size_t(access.trace_check)];
        check.values[access.trace_value] = data;
        check.have[access.trace_value] = true;
        detail = "read " + hex(data);
        return true;
    }
    case EXPECT_CAUSE:
        detail = "GROUP_STATUS " + hex(data);
        return (((data >> 16) & ~uint32_t(access.low)) & 0xFFFF) == 0;
    case EXPECT_CAUSE_EXACT:
        detail = "GROUP_STATUS " + hex(data) + ", expected cause " + hex(uint32_t(access.low));
        return ((data >> 16) & 0xFFFF) == (uint32_t(access.low) & 0xFFFF);
    case EXPECT_MEMBER:
        return evaluate_member(access, data, detail);
    case EXPECT_TRACE_OVERRUNS:
        return evaluate_overruns(access, data, detail);
    default:
        return evaluate_added(access, data, previous, have_previous, detail);
    }
}

void Model::host_response(int64_t now, const uint8_t response[8])
{
    advance(now);
    responses++;
    if (host_issued.empty()) {
        report.add("response without a request", false, "tag " + std::to_string(response[1]));
        return;
    }
    HostAccess access = host_issued.front();
    host_issued.pop_front();
    std::string detail;
    bool passed = evaluate(access, response, detail);
    last_response_fs = now;
    if (access.client_taken == 1 && (access.data >> 31))
        clients[(access.address >> 4) & 3].enable_answered_fs = now;
    if (access.client_taken == 1)
        for (LaneOwners &entry : lane_owners)
            if (entry.from_fs == access.issued_fs && entry.certain_fs == NEVER)
                entry.certain_fs = now + policy::lane_settle_fs;
    if (response[0] != 0)
        error_answers++;
    if (access.trace_force)
        trace_setup.force_answered_fs = now;
    if (access.trace_arm)
        trace_setup.arm_answered_fs = now;
    if (access.sleeps_member >= 0)
        for (LaneEvent &event : lane_events)
            if (event.member == access.sleeps_member && event.time_fs == access.issued_fs)
                event.until_fs = now;
    if (access.opcode == 0x42) {
        passed = false;
        detail = "a burst read handed back as a register response";
    }
    if (passed && (access.kind == EXPECT_NONE || access.kind == EXPECT_TRACE_VALUE) && access.expect_status == 0) {
        plain_accesses++;
        return;
    }
    report.add(access.name, passed, detail);
}

}  // namespace vcat
