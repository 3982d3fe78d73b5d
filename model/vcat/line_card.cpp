// Line card: GMP mapping, VCAT distribution, framing, fill and the source side of the handshake
#include <algorithm>
#include <cmath>
#include <cstdio>

#include "model.h"
#include "policy.h"

namespace vcat {

// Frames generated ahead of the undelayed schedule at time 0, so that members up to
// 256 frames plus the skew limit late still find their frames.
constexpr int64_t START_FRAME = 600;
constexpr int STAMP_SLOTS = 2048;

void Group::setup(Model &model, int group_index)
{
    index = group_index;
    spec = model.scenario.groups[group_index];
    const int frame_bytes = model.frame_bytes;
    uint64_t seed = model.client_seed(group_index);

    double nominal = (frame_bytes + 1) * 8 * NOMINAL_BIT_FS;
    period_fs = llround(nominal / (1 + spec.ppm * 1e-6));
    int64_t phase = int64_t(seed % uint64_t(frame_bytes));
    base_fs = -llround(phase * 8 * NOMINAL_BIT_FS) - START_FRAME * period_fs;

    // A client given in bytes per frame keeps that mean exactly, whatever the
    // group's ppm, and its rate follows from the frame period.
    double cn_mean = spec.rate_mbps * 1e6 * (period_fs * 1e-15);
    if (spec.cn_per_frame >= 0) {
        cn_mean = spec.cn_per_frame;
        spec.rate_mbps = cn_mean / (period_fs * 1e-15) * 1e-6;
        model.scenario.groups[group_index].rate_mbps = spec.rate_mbps;
    }
    cn_mean_fixed = uint64_t(cn_mean * 4294967296.0);
    cn_accumulator = (seed >> 20) & 0xFFFFFFFFULL;
    if (spec.cn_phase >= 0)
        cn_accumulator = uint64_t(spec.cn_phase * 4294967296.0);
    gid_state = uint32_t(seed >> 40) & 0x7FF;
    if (gid_state == 0)
        gid_state = 0x5A5;

    // starting packet
    int highest = -1, highest_sq = -1;
    for (int i = 0; i < MEMBERS; i++) {
        const MemberSpec &member = model.scenario.members[i];
        ctrl[i] = CTRL_IDLE;
        sq[i] = policy::idle_sq;
        if (!member.used || member.group != group_index)
            continue;
        if (!member.idle) {
            ctrl[i] = spec.lcas ? CTRL_NORM : CTRL_FIXED;
            sq[i] = uint8_t(member.sq);
            if (member.sq > highest_sq) {
                highest_sq = member.sq;
                highest = i;
            }
        }
    }
    if (spec.lcas && highest >= 0)
        ctrl[highest] = CTRL_EOS;
    for (int i = 0; i < MEMBERS; i++) {
        payload_ctrl[i] = ctrl[i];
        payload_sq[i] = sq[i];
    }

    first_frame = 0;
    frames.clear();
    frames.reserve(4096);
    generate(model);
}

int Group::active_count() const
{
    int count = 0;
    for (int i = 0; i < MEMBERS; i++)
        count += carries_payload(ctrl[i]);
    return count;
}

uint16_t Group::active_mask() const
{
    uint16_t mask = 0;
    for (int i = 0; i < MEMBERS; i++)
        if (carries_payload(ctrl[i]))
            mask |= uint16_t(1 << i);
    return mask;
}

const FrameInfo &Group::frame(Model &model, int64_t n)
{
    if (n < first_frame)
        n = first_frame;
    while (int64_t(frames.size()) <= n + 1 - first_frame)
        generate(model);
    return frames[n - first_frame];
}

const FrameInfo *Group::frame_of_client_byte(int64_t index) const
{
    size_t low = 0, high = frames.size();
    while (high - low > 1) {
        size_t middle = (low + high) / 2;
        if (frames[middle].client_start <= index)
            low = middle;
        else
            high = middle;
    }
    const FrameInfo &found = frames[low];
    if (index < found.client_start || index >= found.client_start + found.cn)
        return nullptr;
    return &found;
}

void Group::generate(Model &model)
{
    FrameInfo info;
    info.n = first_frame + int64_t(frames.size());
    info.generated_fs = model.now_fs;
    // Packets start where MFAS is a multiple of 4, so frame n and its MFI agree modulo 4.
    uint32_t mfi_zero = spec.mfi_start >= 0 ? uint32_t(spec.mfi_start - START_FRAME)
                                            : uint32_t(model.client_seed(index) >> 8);
    mfi_zero &= ~3u;
    info.mfi = uint32_t(mfi_zero + info.n) & 0xFFFF;

    // new packet
    if (info.n % 4 == 0) {
        for (int i = 0; i < MEMBERS; i++) {
            payload_ctrl[i] = frames.empty() ? payload_ctrl[i] : frames.back().packet_ctrl[i];
            payload_sq[i] = frames.empty() ? payload_sq[i] : frames.back().packet_sq[i];
        }
        start_packet(model, model.now_fs, info.n);
        for (int i = 0; i < MEMBERS; i++) {
            info.packet_ctrl[i] = ctrl[i];
            info.packet_sq[i] = sq[i];
        }
        if (spec.gid_mode == 0) {
            int bit = ((gid_state >> 10) ^ (gid_state >> 8)) & 1;
            gid_state = ((gid_state << 1) | uint32_t(bit)) & 0x7FF;
            info.gid = bit;
        } else {
            info.gid = spec.gid_mode == 1;
        }
    } else {
        const FrameInfo &previous = frames.back();
        for (int i = 0; i < MEMBERS; i++) {
            info.packet_ctrl[i] = previous.packet_ctrl[i];
            info.packet_sq[i] = previous.packet_sq[i];
        }
        info.gid = previous.gid;
    }

    // active set of this frame
    info.m = 0;
    for (int i = 0; i < MEMBERS; i++) {
        info.member_at_sq[i] = -1;
        info.sq_of_member[i] = -1;
    }
    for (int i = 0; i < MEMBERS; i++) {
        if (carries_payload(payload_ctrl[i]) && payload_sq[i] < MEMBERS) {
            info.sq_of_member[i] = int8_t(payload_sq[i]);
            info.member_at_sq[payload_sq[i]] = int8_t(i);
            info.m++;
        }
    }
    info.p = int64_t(info.m) * model.payload_bytes;

    // sigma-delta Cn
    cn_accumulator += cn_mean_fixed;
    info.cn = int64_t(cn_accumulator >> 32);
    cn_accumulator &= 0xFFFFFFFFULL;
    if (spec.swing != 0) {
        info.cn += (info.n & 1) ? spec.swing : -spec.swing;
        info.cn = std::max<int64_t>(0, info.cn);
    }
    if (info.cn > info.p) {
        static bool warned = false;
        if (!warned)
            fprintf(stderr, "vcat model: group %d client rate above its payload capacity\n", index);
        warned = true;
        info.cn = info.p;
    }
    info.client_start = frames.empty() ? 0 : frames.back().client_start + frames.back().cn;
    frames.push_back(info);
}

// One change per packet, so every CTRL value goes out in at least one packet before the next.
void Group::start_packet(Model &model, int64_t now, int64_t n)
{
    auto mst_ok = [&](int i) { return model.have_word && !((model.last_mst >> i) & 1); };

    // A DNU member that MST shows OK again goes back to IDLE.
    if (hs_state == HS_IDLE) {
        for (int i = 0; i < MEMBERS; i++) {
            if (ctrl[i] == CTRL_DNU && mst_ok(i)) {
                ctrl[i] = CTRL_IDLE;
                sq[i] = policy::idle_sq;
                return;
            }
        }
    }

    // A grow of a member that is still DNU waits until the line card has sent it as IDLE.
    if (hs_state == HS_IDLE && !resize_queue.empty()) {
        if (resize_queue.front().grow && ctrl[resize_queue.front().member] == CTRL_DNU &&
            now - resize_queue.front().issued_fs < policy::handshake_step_limit_fs)
            return;
        hs_request = resize_queue.front();
        resize_queue.pop_front();
        int member = hs_request.member;
        std::string name = "group " + std::to_string(index) +
                           (hs_request.grow ? " grow" : hs_request.dnu ? " DNU removal of" : " shrink") + " member " +
                           std::to_string(member);
        if (hs_request.grow) {
            if (ctrl[member] != CTRL_IDLE) {
                model.report.add(name, false, "member is not idle at the line card");
                return;
            }
            ctrl[member] = CTRL_ADD;
            sq[member] = uint8_t(active_count());
            hs_state = HS_ADD_SENT;
        } else {
            if (!carries_payload(ctrl[member])) {
                model.report.add(name, false, "member is not active at the line card");
                return;
            }
            remove(model, member, hs_request.dnu ? CTRL_DNU : CTRL_IDLE, now);
        }
        hs_step_fs = now;
        hs_check = model.report.add(name, false, "not finished");
        return;
    }

    if (hs_state == HS_EOS_DUE) {
        int member = hs_request.member;
        for (int i = 0; i < MEMBERS; i++)
            if (ctrl[i] == CTRL_EOS)
                ctrl[i] = CTRL_NORM;
        ctrl[member] = CTRL_EOS;
        hs_state = HS_WAIT_ACK;
        hs_ack_reference = (model.last_rs_ack >> index) & 1;
        hs_step_fs = now;
        model.ack_credits[index]++;

        // failure of the new member from the first frame of the packet that switches it in
        if (hs_request.fail_frames > 0) {
            MemberTx &tx = model.members[member];
            tx.fas_errors_left += hs_request.fail_frames;
            tx.fas_from_frame = n;
            tx.fas_phase = int(n & 3);
            model.disturb(index, now, now + (hs_request.fail_frames + 12) * period_fs,
                          "failure of member " + std::to_string(member) + " at its EOS packet", false, true);
            model.watch_mst(member, now);
        }
    }
}

void Group::remove(Model &model, int member, int code, int64_t now)
{
    int removed = sq[member];
    ctrl[member] = uint8_t(code);
    sq[member] = policy::idle_sq;
    int highest = -1;
    for (int i = 0; i < MEMBERS; i++) {
        if (!carries_payload(ctrl[i]))
            continue;
        if (sq[i] > removed)
            sq[i]--;
        ctrl[i] = CTRL_NORM;
        if (highest < 0 || sq[i] > sq[highest])
            highest = i;
    }
    if (highest >= 0)
        ctrl[highest] = CTRL_EOS;
    hs_state = HS_WAIT_ACK;
    hs_ack_reference = (model.last_rs_ack >> index) & 1;
    hs_step_fs = now;
    model.ack_credits[index]++;
}

int64_t MemberTx::schedule(const Group &group, int64_t n, int frame_bytes) const
{
    int64_t whole = floor_div(delay, frame_bytes);
    int64_t rest = delay - whole * frame_bytes;
    return group.frame_start(n + whole) + rest * group.period_fs / (frame_bytes + 1);
}

int64_t MemberTx::start_of(int64_t n) const
{
    if (stamps.empty())
        return NEVER;
    const FrameStamp &stamp = stamps[size_t(n % STAMP_SLOTS)];
    return stamp.n == n ? stamp.start_fs : NEVER;
}

void MemberTx::start(Model &model, int64_t now, int64_t byte_fs)
{
    const Group &g = model.groups[group];
    const int frame_bytes = model.frame_bytes;
    int64_t zero = schedule(g, 0, frame_bytes);
    frame = floor_div(now - zero, g.period_fs);
    int64_t offset = now - schedule(g, frame, frame_bytes);
    int64_t position = offset / byte_fs;
    fill_left = 0;
    started = true;
    if (stamps.empty())
        stamps.resize(STAMP_SLOTS);
    if (position >= frame_bytes) {
        pos = frame_bytes;
        return;
    }
    pos = int(position);
    stamps[size_t(frame % STAMP_SLOTS)] = {frame, now - position * byte_fs};
}

uint8_t MemberTx::next_byte(Model &model, int64_t now, int64_t byte_fs)
{
    if (!on || group < 0)
        return 0;
    if (!started)
        start(model, now, byte_fs);
    if (fill_left > 0) {
        fill_left--;
        return 0;
    }

    // fill ahead of the next frame
    const int frame_bytes = model.frame_bytes;
    if (pos >= frame_bytes) {
        int64_t target = schedule(model.groups[group], frame + 1, frame_bytes);
        int fill = int(std::floor(double(target - now) / double(byte_fs) + 0.5));
        fill = fill < 0 ? 0 : fill > 2 ? 2 : fill;
        if (extreme_fill_frames > 0) {
            if (fill == 1) {
                fill = extreme_toggle ? 0 : 2;
                extreme_toggle = !extreme_toggle;
            }
            extreme_fill_frames--;
        }
        fill_counts[fill]++;
        frame++;
        pos = 0;
        if (fill > 0) {
            fill_left = fill - 1;
            return 0;
        }
    }

    if (pos == 0)
        begin_frame(model, now);
    return frame_byte(model, frame, pos++);
}

void MemberTx::begin_frame(Model &model, int64_t now)
{
    stamps[size_t(frame % STAMP_SLOTS)] = {frame, now};
    Group &g = model.groups[group];
    const FrameInfo &info = g.frame(model, frame);
    bool provisioned = (model.provisioned[group] >> index) & 1;

    if (fas_errors_left > 0 && frame >= fas_from_frame &&
        (fas_running || fas_phase < 0 || (frame & 3) == fas_phase)) {
        fas_errored_frame = frame;
        fas_running = --fas_errors_left > 0;
        if (!fas_running)
            fas_phase = -1;
        model.record_injection(2, index, frame, now, true);
    }
    if (mfas_errors_left > 0) {
        if (mfas_wait > 0) {
            mfas_wait--;
        } else {
            mfas_errored_frame = frame;
            mfas_errors_left--;
            mfas_wait = mfas_gap;
            model.record_injection(3, index, frame, now, true);
        }
    }
    if (jc_errors_left > 0) {
        jc_errored_frame = frame;
        jc_errors_left--;
        model.record_injection(5, index, frame, now, info.sq_of_member[index] >= 0 && provisioned);
    }
    if (vcoh_errors_left > 0 && frame % 4 == 0) {
        vcoh_errored_packet = frame / 4;
        vcoh_errors_left--;
        model.record_injection(4, index, frame + 3, now, provisioned);
    }

    // payload bit error, placed by a hash of member and frame
    if (bit_errors_left > 0) {
        bit_errors_left--;
        uint64_t hash = uint64_t(source_byte(model.scenario.seed ^ 0xB17E, frame * 16 + index)) |
                        uint64_t(source_byte(model.scenario.seed ^ 0xB17F, frame * 16 + index)) << 8;
        int payload_index = int(hash % uint64_t(model.payload_bytes));
        int columns = model.frame_columns - 16;
        bit_error_frame = frame;
        bit_error_pos = (payload_index / columns) * model.frame_columns + 16 + payload_index % columns;
        bit_error_mask = uint8_t(1 << ((hash >> 12) & 7));
        int s = info.sq_of_member[index];
        if (s >= 0 && info.cn > 0) {
            int64_t j = int64_t(payload_index) * info.m + s + 1;
            if (gmp_is_data(j, info.cn, info.p))
                model.corruption[group][info.client_start + j * info.cn / info.p - 1] ^= bit_error_mask;
        }
    }
}

uint8_t MemberTx::frame_byte(Model &model, int64_t n, int p)
{
    Group &g = model.groups[group];
    const int columns = model.frame_columns;
    const int row = p / columns;
    const int column = p % columns;
    const FrameInfo &info = g.frame(model, n);
    uint8_t flip = (bit_error_frame == n && bit_error_pos == p) ? bit_error_mask : 0;

    // FAS and MFAS
    if (row == 0 && column < 6) {
        uint8_t value = column < 3 ? 0xF6 : 0x28;
        if (fas_errored_frame == n && column == 5)
            value ^= 0x01;
        return value;
    }
    // An errored MFAS differs in its low bits too, so a framer that took it for its count would
    // write the frame into another slot and be caught.
    if (row == 0 && column == 6)
        return uint8_t(info.mfi ^ (mfas_errored_frame == n ? 0xA5u : 0u));

    // VCOH and PSI
    if (column == 14) {
        if (row == 3)
            return 0x08;
        const FrameInfo &head = g.frame(model, n - n % 4);
        uint8_t packet[12] = {0};
        packet[0] = uint8_t(head.mfi >> 8);
        packet[1] = uint8_t(head.packet_ctrl[index] << 4 | (head.packet_sq[index] & 15));
        packet[2] = uint8_t(head.gid << 7);
        packet[11] = crc8(packet, 11);
        if (vcoh_errored_packet == n / 4)
            packet[11] ^= 0x5A;
        return packet[(n % 4) * 3 + row];
    }

    // JC
    if (column == 15) {
        if (row == 3)
            return 0;
        if (!policy::jc_on_idle_members && info.sq_of_member[index] < 0)
            return 0;
        int64_t cn = g.frame(model, n + 1).cn;
        uint8_t jc[3] = {uint8_t((cn >> 8) & 0x3F), uint8_t(cn), 0};
        jc[2] = crc8(jc, 2);
        if (jc_errored_frame == n)
            jc[2] ^= 0xA5;
        return jc[row];
    }

    // payload
    if (column >= 16) {
        int s = info.sq_of_member[index];
        if (s < 0 || info.cn == 0)
            return flip;
        int64_t k = int64_t(row) * (columns - 16) + column - 16;
        int64_t j = k * info.m + s + 1;
        if (!gmp_is_data(j, info.cn, info.p))
            return flip;
        int64_t client_index = info.client_start + j * info.cn / info.p - 1;
        return source_byte(model.client_seed(group), client_index) ^ flip;
    }
    return 0;
}

}  // namespace vcat
