// Ideal receiver: frames the model's lanes, aligns on MFI, demaps and answers the host
#include <algorithm>
#include <cstdio>

#include "loopback.h"
#include "model.h"
#include "vcat_model.h"

namespace vcat {

namespace {

const uint8_t fas[6] = {0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28};
constexpr int64_t WORD_FS = 5120000000;
constexpr int64_t HOST_POLL_FS = 1000000000;
constexpr int KEEP_FRAMES = 300;
constexpr int64_t SKEW_LIMIT = 15360;

}  // namespace

// The frame after the newest complete one is in progress, or about to start while pos sits at the end.
int64_t Loopback::position_of(int member) const
{
    const Lane &lane = lanes[member];
    return int64_t(lane.newest + 1) * frame_bytes + (lane.pos >= frame_bytes ? 0 : lane.pos);
}

bool Loopback::provisioned(int member, int g) const
{
    return (member_config[member] & 0x100) && int(member_config[member] & 3) == g;
}

int Loopback::run(const std::string &path, bool quiet, int64_t corrupt, bool freeze_rs_ack, Variant broken)
{
    corrupt_at = corrupt;
    hold_rs_ack = freeze_rs_ack;
    variant = broken;
    handle = vm_open(path.c_str());
    if (handle < 0)
        return -1;
    columns = vm_frame_columns(handle);
    frame_bytes = 4 * columns;
    for (Lane &lane : lanes)
        lane.buffer.assign(size_t(frame_bytes), 0);

    const int64_t half[2] = {vm_half_period_fs(handle, 1), vm_half_period_fs(handle, 2)};
    int64_t edge[2] = {half[0], half[1] + 1234567};
    int64_t next_host = 0, next_word = WORD_FS;
    const int64_t end = vm_end_fs(handle);

    while (true) {
        int64_t now = std::min(std::min(edge[0], edge[1]), std::min(next_host, next_word));
        if (now >= end)
            break;
        for (int side = 0; side < 2; side++) {
            if (edge[side] != now)
                continue;
            if (vm_clock_running(handle, 1 + side, now)) {
                int bits = vm_member_bits(handle, side, now);
                for (int lane = 0; lane < 8; lane++)
                    bit(side * 8 + lane, (bits >> lane) & 1, now);
                if (dirty)
                    read_groups(now);
                dirty = false;
            } else {
                for (int lane = 0; lane < 8; lane++) {
                    lanes[side * 8 + lane].locked = false;
                    lanes[side * 8 + lane].frames.clear();
                    lanes[side * 8 + lane].mfi2 = -1;
                    lanes[side * 8 + lane].mfas = -1;
                }
                read_groups(now);
            }
            edge[side] += half[side];
        }
        if (next_host == now) {
            uint8_t request[8], response[8];
            while (vm_host_request(handle, now, request)) {
                uint16_t address = uint16_t(request[2] << 8 | request[3]);
                uint32_t data = uint32_t(request[4]) << 24 | uint32_t(request[5]) << 16 |
                                uint32_t(request[6]) << 8 | request[7];
                int status = 0;
                uint32_t answer = 0;
                if (request[0] == 0x52)
                    answer = register_read(address, status);
                else if (request[0] == 0x57)
                    register_write(address, data, status);
                else
                    status = 3;
                if (status)
                    answer = 0;
                response[0] = uint8_t(status);
                response[1] = request[1];
                response[2] = request[2];
                response[3] = request[3];
                for (int k = 0; k < 4; k++)
                    response[4 + k] = uint8_t(answer >> (24 - 8 * k));
                vm_host_response(handle, now, response);
            }
            next_host += HOST_POLL_FS;
        }
        if (next_word == now) {
            uint16_t mst = 0xFFFF;
            int aligned = 0, ack = 0;
            for (int g = 0; g < 4; g++) {
                const GroupRx &group = groups[g];
                if (group.running && group.have_set && group.have_cn)
                    aligned |= 1 << g;
                ack |= group.rs_ack << g;
                for (int i = 0; i < 16; i++)
                    if (provisioned(i, g) && lanes[i].locked && group.running)
                        mst &= uint16_t(~(1 << i));
                emit(g, now, true);
            }
            uint64_t word = reverse_word(mst, ack, aligned, count++);
            vm_reverse_word(handle, 0, word, now);
            vm_reverse_word(handle, 1, word, now);
            next_word += WORD_FS;
        }
    }
    int failed = quiet ? vm_failures(handle) : vm_report(handle);
    vm_close(handle);
    return failed;
}

void Loopback::bit(int member, int value, int64_t now)
{
    Lane &lane = lanes[member];
    lane.shift = (lane.shift << 1) | uint64_t(value);
    if (!lane.locked) {
        if ((lane.shift & 0xFFFFFFFFFFFFULL) == 0xF6F6F6282828ULL) {
            lane.locked = true;
            lane.byte_bits = 0;
            lane.pos = 6;
            lane.fill = 0;
            lane.bad_fas = 0;
            lane.mfas = -1;
            lane.bad_mfas = 0;
            std::copy(fas, fas + 6, lane.buffer.begin());
        }
        return;
    }
    if (++lane.byte_bits == 8) {
        lane.byte_bits = 0;
        byte(member, uint8_t(lane.shift), now);
    }
}

void Loopback::byte(int member, uint8_t value, int64_t now)
{
    Lane &lane = lanes[member];
    if (lane.pos >= frame_bytes) {
        if (value == 0 && lane.fill < 2) {
            lane.fill++;
            return;
        }
        lane.pos = 0;
        lane.fill = 0;
    }
    lane.buffer[size_t(lane.pos++)] = value;
    if (lane.pos == 6) {
        if (!std::equal(fas, fas + 6, lane.buffer.begin())) {
            lane.fas_errors++;
            if (++lane.bad_fas >= 4) {
                lose_frame(member);
                return;
            }
        } else {
            lane.bad_fas = 0;
        }
    }

    // MFAS against our own count, seeded by the first one after locking
    if (lane.pos == 7) {
        const int limit = variant == OOF_ON_ONE_MFAS ? 1 : 2;
        if (lane.mfas < 0) {
            lane.mfas = value;
        } else if (value != lane.mfas) {
            lane.mfas_errors++;
            if (++lane.bad_mfas >= limit) {
                lose_frame(member);
                return;
            }
        } else {
            lane.bad_mfas = 0;
        }
    }
    if (lane.pos == frame_bytes)
        frame_done(member, now);
}

void Loopback::lose_frame(int member)
{
    Lane &lane = lanes[member];
    lane.locked = false;
    lane.oof_events++;
    lane.frames.clear();
    lane.mfi2 = -1;
    lane.mfas = -1;
    dirty = true;
}

void Loopback::frame_done(int member, int64_t)
{
    Lane &lane = lanes[member];
    int mfas = lane.mfas;
    lane.mfas = (lane.mfas + 1) & 255;
    if (mfas % 4 == 0)
        lane.mfi2 = lane.buffer[14];
    if (lane.mfi2 < 0)
        return;
    int key = lane.mfi2 << 8 | mfas;
    if (lane.newest >= 0) {
        int step = (key - (lane.newest & 0xFFFF)) & 0xFFFF;
        if (step >= 32768)
            step -= 65536;
        key = lane.newest + step;
    } else {
        key += 1 << 20;
    }
    lane.newest = key;
    lane.frames[key] = lane.buffer;
    while (!lane.frames.empty() && lane.frames.begin()->first < key - KEEP_FRAMES)
        lane.frames.erase(lane.frames.begin());
    dirty = true;
}

void Loopback::read_groups(int64_t now)
{
    for (int g = 0; g < 4; g++) {
        GroupRx &group = groups[g];
        std::vector<int> members;
        for (int i = 0; i < 16; i++)
            if (provisioned(i, g))
                members.push_back(i);
        if (members.empty())
            continue;

        bool all_in = true;
        for (int i : members)
            all_in &= lanes[i].locked && !lanes[i].frames.empty();
        if (!all_in) {
            if (group.running) {
                group.running = false;
                group.drops++;
                group.fifo.clear();
                emit(g, now, true);
            }
            continue;
        }

        int start = -(1 << 30);
        int64_t low = INT64_MAX, high = INT64_MIN;
        for (int i : members) {
            if (!lanes[i].locked || lanes[i].frames.empty())
                continue;
            start = std::max(start, lanes[i].frames.begin()->first);
            int64_t position = position_of(i);
            low = std::min(low, position);
            high = std::max(high, position);
        }
        if (high - low > SKEW_LIMIT) {
            if (group.running) {
                group.running = false;
                group.drops++;
                group.fifo.clear();
                emit(g, now, true);
            }
            continue;
        }

        if (!group.running) {
            // start on frames completed from now on, as a real reader would
            for (int i : members)
                start = std::max(start, lanes[i].newest + 1);
            group.next_key = (start + 3) & ~3;
            group.running = true;
            group.stray_due = variant == STRAY_RESTART_COLUMN;
            group.have_set = group.have_cn = group.pending = false;
            if (variant == ACK_ON_REFORM)
                group.have_good = false;
            group.m = 0;
            for (int s = 0; s < 16; s++)
                group.member_at_sq[s] = -1;
        }

        while (true) {
            bool ready = true;
            for (int i : members)
                ready &= lanes[i].frames.count(group.next_key) > 0;
            if (!ready)
                break;
            read_frame(g, group.next_key, now);
            group.next_key++;
        }
    }
}

void Loopback::read_frame(int g, int key, int64_t now)
{
    GroupRx &group = groups[g];
    const int payload_columns = columns - 16;

    // new active set at the packet boundary
    if (key % 4 == 0 && group.pending) {
        int at_sq[16], m = 0, eos = -1, eos_count = 0, fixed = 0;
        bool good = true;
        for (int s = 0; s < 16; s++)
            at_sq[s] = -1;
        for (int i = 0; i < 16; i++) {
            if (!provisioned(i, g) || !carries_payload(group.pending_ctrl[i]))
                continue;
            int s = group.pending_sq[i];
            good &= at_sq[s] < 0;
            at_sq[s] = i;
            m++;
            fixed += group.pending_ctrl[i] == CTRL_FIXED;
            if (group.pending_ctrl[i] == CTRL_EOS) {
                eos = s;
                eos_count++;
            }
        }
        for (int s = 0; s < m; s++)
            good &= at_sq[s] >= 0;
        good &= m > 0 && (fixed == m || (fixed == 0 && eos_count == 1 && eos == m - 1));

        // RS-Ack and GROUP_RESIZES follow the last good set, which a re-form keeps
        if (good && (!group.have_good || m != group.good_m || !std::equal(at_sq, at_sq + 16, group.good_at_sq))) {
            if (!hold_rs_ack)
                group.rs_ack ^= 1;
            group.resizes++;
            std::copy(at_sq, at_sq + 16, group.good_at_sq);
            group.good_m = m;
            group.have_good = true;
        }
        std::copy(at_sq, at_sq + 16, group.member_at_sq);
        group.m = m;
        if (group.have_set && !good) {
            group.fifo.clear();
            group.have_set = false;
            emit(g, now, true);
        }
        group.have_set = good;
    }

    // demap
    if (group.have_set && group.have_cn && group.m > 0) {
        int64_t p = int64_t(group.m) * 4 * payload_columns;
        for (int64_t j = 1; j <= p; j++) {
            if (!gmp_is_data(j, group.cn, p))
                continue;
            int64_t k = (j - 1) / group.m;
            int pos = int((k / payload_columns) * columns + 16 + k % payload_columns);
            int member = group.member_at_sq[(j - 1) % group.m];
            group.fifo.push_back(lanes[member].frames[key][size_t(pos)]);
        }
        emit(g, now, false);
    }

    // Cn of the next frame
    bool found = false;
    for (int s = 0; s < 16; s++) {
        int member = group.have_set ? group.member_at_sq[s] : (provisioned(s, g) ? s : -1);
        auto copy = member < 0 ? lanes[0].frames.end() : lanes[member].frames.find(key);
        if (member < 0 || copy == lanes[member].frames.end())
            continue;
        const std::vector<uint8_t> &frame = copy->second;
        uint8_t jc[2] = {frame[15], frame[size_t(columns + 15)]};
        if (crc8(jc, 2) == frame[size_t(2 * columns + 15)]) {
            if (!found)
                group.cn = int64_t(jc[0] & 0x3F) << 8 | jc[1];
            found = true;
        } else if (group.have_set) {
            lanes[member].jc_errors++;
        }
    }
    group.have_cn |= found;

    // control packet
    if (key % 4 == 3) {
        for (int i = 0; i < 16; i++) {
            if (!provisioned(i, g))
                continue;
            uint8_t packet[12];
            bool complete = true;
            for (int f = 0; f < 4; f++) {
                auto frame = lanes[i].frames.find(key - 3 + f);
                if (frame == lanes[i].frames.end()) {
                    complete = false;
                    break;
                }
                for (int row = 0; row < 3; row++)
                    packet[f * 3 + row] = frame->second[size_t(row * columns + 14)];
            }
            if (!complete)
                continue;
            if (crc8(packet, 11) != packet[11]) {
                lanes[i].vcoh_errors++;
                continue;
            }
            group.pending_ctrl[i] = packet[1] >> 4;
            group.pending_sq[i] = packet[1] & 15;
        }
        group.pending = true;
    }
}

void Loopback::emit(int g, int64_t now, bool marker)
{
    if (!(client_config[g] >> 31))
        return;
    GroupRx &group = groups[g];
    int count_lanes = int(client_config[g] >> 8) & 31;
    uint8_t bytes[16];
    if (marker) {
        int fault = !(group.running && group.have_set && group.have_cn);
        for (int i = 0; i < count_lanes; i++)
            bytes[i] = uint8_t(0x80 | fault << 6 | g << 4 | i);
        vm_client_column(handle, g, 2, count_lanes, bytes, fault, now);
        return;
    }
    // a column of wrong bytes ahead of the first one of a start
    if (group.stray_due && group.fifo.size() >= size_t(count_lanes)) {
        for (int i = 0; i < count_lanes; i++)
            bytes[i] = group.fifo[size_t(i)] ^ 0xA5;
        vm_client_column(handle, g, 1, count_lanes, bytes, 0, now + 10000000);
        group.stray_due = false;
    }
    size_t taken = 0;
    while (group.fifo.size() - taken >= size_t(count_lanes)) {
        for (int i = 0; i < count_lanes; i++) {
            bytes[i] = group.fifo[taken + size_t(i)];
            if (corrupt_at > 0 && ++bytes_out == corrupt_at)
                bytes[i] ^= 0x40;
        }
        taken += size_t(count_lanes);
        vm_client_column(handle, g, 1, count_lanes, bytes, 0, now + 10000000);
    }
    group.fifo.erase(group.fifo.begin(), group.fifo.begin() + long(taken));
}

uint32_t Loopback::register_read(uint16_t address, int &status)
{
    status = 0;
    switch (address) {
    case 0x0000: return 0x41564354;
    case 0x0001: return 0x00010000;
    case 0x0002: return scratch;
    case 0x0003: return 0x3E;
    case 0x0004:
    case 0x0005: return 0;
    default: break;
    }
    if (address >= 0x1000 && address < 0x1100) {
        int member = (address >> 4) & 15;
        const Lane &lane = lanes[member];
        switch (address & 15) {
        case 0: return member_config[member];
        case 2: return lane.fas_errors;
        case 3: return lane.mfas_errors;
        case 4: return lane.vcoh_errors;
        case 5: return lane.jc_errors;
        case 8: return 0x08;
        case 9: return lane.oof_events;
        default: return 0;
        }
    }
    if (address >= 0x1100 && address < 0x1140) {
        int g = (address >> 4) & 3;
        const GroupRx &group = groups[g];
        uint32_t provisioned_mask = 0, active_mask = 0;
        int64_t low = INT64_MAX, high = INT64_MIN;
        for (int i = 0; i < 16; i++) {
            if (!provisioned(i, g))
                continue;
            provisioned_mask |= 1u << i;
            int64_t position = position_of(i);
            low = std::min(low, position);
            high = std::max(high, position);
        }
        for (int s = 0; s < group.m; s++)
            if (group.member_at_sq[s] >= 0)
                active_mask |= 1u << group.member_at_sq[s];
        bool aligned = group.running && group.have_set && group.have_cn;
        switch (address & 15) {
        case 0: return uint32_t(aligned) | uint32_t(group.running) << 1 | uint32_t(group.m) << 4;
        case 1: return provisioned_mask | active_mask << 16;
        case 2: return high >= low ? uint32_t(high - low) : 0;
        case 3: return uint32_t(group.cn);
        case 4: return group.drops;
        case 6: return group.resizes;
        case 7: return 100;
        default: return 0;
        }
    }
    if (address >= 0x1200 && address < 0x1240)
        return (address & 15) == 0 ? client_config[(address >> 4) & 3] : 0;
    if (address >= 0x2000 && address < 0x5000)
        return 0;
    status = 2;
    return 0;
}

void Loopback::register_write(uint16_t address, uint32_t data, int &status)
{
    status = 0;
    if (address == 0x0002)
        scratch = data;
    else if (address == 0x0004)
        ;
    else if (address >= 0x1000 && address < 0x1100 && (address & 15) == 0)
        member_config[(address >> 4) & 15] = data & 0x103;
    else if (address >= 0x1200 && address < 0x1240 && (address & 15) == 0)
        client_config[(address >> 4) & 3] = data & 0x80001F0F;
    else if (address >= 0x1000 && address < 0x5000)
        ;
    else
        status = 2;
}

}  // namespace vcat
