// CLIENT_CONFIG lane rules, refusals and the owners of the output lanes
#include <algorithm>
#include <cstdio>

#include "model.h"
#include "policy.h"

namespace vcat {

namespace {

std::string us(int64_t fs)
{
    char text[32];
    snprintf(text, sizeof text, "%.2f us", double(fs) / FS_PER_US);
    return text;
}

std::string codes(unsigned reasons)
{
    std::string text;
    for (int code = 0; code < 4; code++)
        if ((reasons >> code) & 1)
            text += (text.empty() ? "" : " or ") + std::to_string(code);
    return text;
}

}  // namespace

// Reason codes that refuse a write of data to CLIENT_CONFIG of client, bit c for code c
unsigned Model::client_refusal(int client, uint32_t data) const
{
    const uint32_t held = client_register[client];
    const int count = int(data >> 8) & 31;
    const int first = int(data & 15);
    const bool moves = ((held ^ data) & 0x1F0F) != 0;
    unsigned reasons = 0;

    if ((held >> 31) && (data >> 31) && moves)
        reasons |= 1u << 1;

    for (int other = 0; other < GROUPS; other++) {
        if (other == client || count == 0)
            continue;
        const int other_count = int(client_register[other] >> 8) & 31;
        const int other_first = int(client_register[other] & 15);
        const int low = std::max(first, other_first);
        const int high = std::min(std::min(first + count, other_first + other_count), 16);
        if (other_count > 0 && low < high)
            reasons |= 1u << 2;
    }

    if (first + count > 16)
        reasons |= 1u << 3;
    return reasons;
}

// A CLIENT_CONFIG write as the bridge hands it to the core. Writes reach the core one at a time
// and in the order of issue, so the register as the model holds it here is the one the core
// checks the write against.
void Model::client_config_issued(HostAccess &access, int64_t now)
{
    const int g = (access.address >> 4) & 3;
    if (access.client_enable >= 0)
        access.data = uint32_t(access.client_enable) << 31 | (client_register[g] & 0x1F0F);
    for (const CoreReset &reset : core_resets)
        if (now >= reset.hold_fs && now < reset.release_fs)
            return;

    // A write that breaks several rules is recorded with the lowest code.
    unsigned reasons = client_refusal(g, access.data);
    reasons &= 0u - reasons;
    access.client_reasons = reasons;
    if (access.client_expect >= 0) {
        bool agrees = access.client_expect == 0 ? reasons == 0 : ((reasons >> access.client_expect) & 1) != 0;
        report.add(access.name + " by the lane rules", agrees,
                   (reasons ? "refused with code " + codes(reasons) : std::string("taken")) + ", the scenario expects " +
                       (access.client_expect ? "code " + std::to_string(access.client_expect) : std::string("it taken")));
    }
    if (reasons) {
        access.client_taken = 0;
        refusal_count[g]++;
        refusal_reasons[g] = reasons;
        return;
    }

    access.client_taken = 1;
    const uint32_t held = client_register[g];
    const uint32_t written = access.data & 0x80001F0F;
    const bool enable = (written >> 31) != 0;
    access.client_enable_change = enable == ((held >> 31) != 0) ? 0 : enable ? 1 : -1;
    client_register[g] = written;
    record_lane_owners(now, NEVER);

    if (!scenario.clients[g].used)
        return;
    const int count = int(written >> 8) & 31, first = int(written & 15);
    if (count != clients[g].lanes || (count > 0 && first != clients[g].first))
        clients[g].lanes_changed(count, first, scenario.groups[g].rate_mbps, now);
    if (access.client_enable < 0 && access.client_enable_change != 0)
        client_enable_changed(g, enable, now, std::to_string(g));
}

// Bookkeeping of the client check when the enable changes: a disabled client is disturbed from
// the write until it carries data again, and only this client, because its group stays up. The
// bytes it sends before the squelch must still follow the source.
void Model::client_enable_changed(int g, bool enable, int64_t now, const std::string &where)
{
    client_enabled[g] = enable;
    ClientCheck &client = clients[g];
    client.enabled = enable;
    if (!enable) {
        Disturbance event;
        event.start_fs = now;
        event.clean = true;
        event.what = "client " + where + " disabled at " + us(now);
        client.disturbances.push_back(event);
        return;
    }
    end_disturbance(g, now, "enabled again at " + us(now));

    // An unconfigured client must carry data within the re-form time of its first enable.
    if (!scenario.clients[g].configured && !client.ever_enabled && !scenario.groups[g].expect_no_data) {
        Disturbance event;
        event.start_fs = event.end_fs = now;
        event.clean = true;
        event.what = "the first enable of client " + where;
        event.reform_check = report.add("client " + where + " carries data after " + event.what + " at " + us(now),
                                        false, "pending");
        client.disturbances.push_back(event);
    }
    client.ever_enabled = true;
    if (client.state == CLIENT_RUN)
        client.floor_index = client.next_index;
    client.state = CLIENT_WAIT;
    client.candidates.clear();
    client.pending.clear();
    client.column_restart = true;
    client.restart_after_fs = now - policy::latency_limit_fs;
}

void ClientCheck::lanes_changed(int count, int first_lane, double rate_mbps, int64_t now)
{
    lanes = count;
    first = first_lane;
    column_period_fs = count > 0 && rate_mbps > 0 ? int64_t(count * double(FS_PER_US) / rate_mbps) : 0;
    released_fs = now;
    held_from_fs = count > 0 ? now : NEVER;
    ever_held |= count > 0;
    lanes_moved = true;
    marker_watch_fs = NEVER;
    last_marker_fs = -1;
}

// Lane owners from the registers, kept only when they change. A client holds its range whether
// enabled or not, and a tx reset leaves the ranges as they are.
void Model::record_lane_owners(int64_t from, int64_t certain)
{
    LaneOwners entry;
    entry.from_fs = from;
    entry.certain_fs = certain;
    std::fill(entry.owner, entry.owner + 16, int8_t(-1));
    std::fill(entry.index, entry.index + 16, int8_t(-1));
    for (int g = 0; g < GROUPS; g++) {
        const int count = int(client_register[g] >> 8) & 31;
        const int first = int(client_register[g] & 15);
        for (int lane = first; lane < first + count && lane < 16; lane++) {
            entry.owner[lane] = int8_t(g);
            entry.index[lane] = int8_t(lane - first);
        }
    }
    if (!lane_owners.empty() && std::equal(entry.owner, entry.owner + 16, lane_owners.back().owner) &&
        std::equal(entry.index, entry.index + 16, lane_owners.back().index))
        return;
    lane_owners.push_back(entry);
}

// One marker slot of a locked output lane, with the data symbols it carried since its last marker
// slot. The owners in force are certain outside the window from a write's issue to its response
// plus the settling time, and inside it either the old or the new owner may show.
void Model::lane_slot(int lane, unsigned symbol, int64_t data_symbols, int64_t now)
{
    advance(now);
    if (lane < 0 || lane >= 16)
        return;
    LaneWatch &watch = lane_watch[lane];
    const int64_t previous = watch.last_slot_fs;
    watch.last_slot_fs = now;
    watch.slots++;
    if (!lane_watch_on || now < lane_watch_from || lane_owners.empty())
        return;

    auto possible = [&](size_t k, int64_t from, int64_t to) {
        return lane_owners[k].from_fs <= to && (k + 1 == lane_owners.size() || lane_owners[k + 1].certain_fs > from);
    };

    const bool marker = (symbol & 0x180) == 0x180;
    const bool idle = symbol == 0x100;
    bool matched = false;
    int owners = 0;
    for (size_t k = 0; k < lane_owners.size(); k++) {
        if (!possible(k, now, now))
            continue;
        owners++;
        const LaneOwners &entry = lane_owners[k];
        if (marker && entry.owner[lane] == int((symbol >> 4) & 3) && entry.index[lane] == int(symbol & 15))
            matched = true;
        if (idle && entry.owner[lane] < 0)
            matched = true;
    }
    if (owners == 1)
        watch.checked++;

    // A lane that is certainly free since the previous marker slot carries no data.
    bool free = previous >= 0 && now - previous <= policy::marker_period_fs + policy::marker_period_tolerance_fs;
    for (size_t k = 0; k < lane_owners.size() && free; k++)
        if (possible(k, previous, now) && lane_owners[k].owner[lane] >= 0)
            free = false;
    if (free) {
        watch.idle_checked++;
        if (data_symbols != 0)
            matched = false;
    }

    if (matched)
        return;
    watch.wrong++;
    if (lane_notes++ < 4) {
        char text[160];
        snprintf(text, sizeof text, "%slane %d symbol 0x%03X with %lld data symbols before it at %s", lane_note.empty() ? "" : "; ",
                 lane, symbol, (long long)data_symbols, us(now).c_str());
        lane_note += text;
    }
}

void Model::finish_lanes()
{
    if (!lane_watch_on)
        return;
    int64_t checked = 0, idle = 0, wrong = 0;
    std::string unchecked;
    for (int lane = 0; lane < 16; lane++) {
        checked += lane_watch[lane].checked;
        idle += lane_watch[lane].idle_checked;
        wrong += lane_watch[lane].wrong;
        if (lane_watch[lane].checked == 0)
            unchecked += " " + std::to_string(lane);
    }
    std::string detail = std::to_string(checked) + " marker slots with one owner, " + std::to_string(idle) +
                         " marker periods of a free lane, " + std::to_string(wrong) + " wrong";
    if (!unchecked.empty())
        detail += ", never checked:" + unchecked;
    if (lane_watch_core_resets > 0)
        detail += ", a core reset during the watch, which the lane owners do not follow";
    report.add("output lanes follow CLIENT_CONFIG", wrong == 0 && unchecked.empty() && lane_watch_core_resets == 0,
               detail + (lane_note.empty() ? "" : "; " + lane_note));
}

}  // namespace vcat
