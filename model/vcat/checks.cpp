// Output, reverse overhead and end-of-run checks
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

constexpr size_t MAX_NOTES = 6;
constexpr size_t SEARCH_BYTES = 64;

}  // namespace

void ClientCheck::note(const std::string &text)
{
    if (notes.size() < MAX_NOTES)
        notes.push_back(text);
}

void ClientCheck::column(Model &model, int kind, int lane_count, const uint8_t *bytes, int fault, int64_t now)
{
    // On lanes that the client has given up, the decoder may still hand it the columns of the
    // client that takes them, up to that client's first marker.
    if (now >= released_fs) {
        if (kind != 2 || now < released_fs + policy::lane_settle_fs) {
            released_columns++;
            return;
        }

        // First marker on the new lanes. Where it comes before the enable, the decoder has placed
        // the lanes before any data, so the enable is checked as a plain re-enable.
        if (lanes_moved && !enabled) {
            lanes_moved = false;
            lanes_marked_first++;
            marker_watch_fs = now;
        } else if (lanes_moved) {
            moved_marker_delay_max = std::max(moved_marker_delay_max, now - released_fs);
        }
        released_fs = NEVER;
    }

    // A short data column carries its bytes on the client's lowest lanes.
    const bool short_column = kind == 1 && lane_count > 0 && lane_count < lanes;
    if (lane_count != lanes && !short_column) {
        if (lane_count_errors++ == 0)
            note("column of " + std::to_string(lane_count) + " lanes at " + us(now));
        lane_count = std::min(lane_count, lanes);
    }

    // A disabled client sends no data and no marker without the fault bit.
    if (now >= disabled_from_fs) {
        columns_while_disabled++;
        if (kind == 1 && data_while_disabled++ == 0)
            note("data column at " + us(now) + " while disabled");
        if (kind == 2 && !fault && clear_markers_while_disabled++ == 0)
            note("marker without fault at " + us(now) + " while disabled");
    }

    // markers
    if (kind == 2) {
        markers++;
        if (!fault && !ever_enabled && !model.scenario.clients[index].configured)
            clear_markers_unenabled++;
        check_marker_gap(now);
        bool bad = false;
        for (int i = 0; i < lane_count; i++) {
            uint8_t symbol = bytes[i];
            bad |= !(symbol & 0x80) || (symbol & 15) != i || ((symbol >> 4) & 3) != index ||
                   ((symbol >> 6) & 1) != (fault & 1);
        }
        if (bad && marker_errors++ == 0) {
            char text[96];
            snprintf(text, sizeof text, "marker lane 0 symbol 0x%02X at %s", bytes[0], us(now).c_str());
            note(text);
        }
        if (!fault && model.scenario.groups[index].expect_no_data && clear_markers++ == 0)
            note("marker without fault at " + us(now));
        if (fault) {
            if (!squelched && state == CLIENT_RUN && !model.disturbed(index, now)) {
                unexpected_squelch++;
                note("squelched at " + us(now) + " with no disturbance");
            }
            if (state == CLIENT_RUN)
                floor_index = next_index;
            state = CLIENT_WAIT;
            splice_start = -1;
            candidates.clear();
            pending.clear();
        }
        squelched = fault != 0;
        fault_after_data = fault && previous_kind == 1;
        previous_kind = 2;
        return;
    }
    if (kind != 1) {
        fault_after_data = false;
        previous_kind = kind;
        return;
    }

    if (enable_first_data)
        check_enable_delay(now);

    // A squelched client sends no data, so a fault marker cannot sit inside a run of data.
    if (fault_after_data && previous_kind == 2 && data_while_squelched++ == 0)
        note("fault marker between data columns at " + us(now));
    fault_after_data = false;
    previous_kind = 1;
    last_data_fs = now;
    data_bytes += lane_count;
    if (model.scenario.groups[index].expect_no_data) {
        unexpected_data += lane_count;
        return;
    }

    // A drop that the receiver sees at once (a clean disturbance) may squelch the client and
    // restart it at a later group frame, but never pass on a wrong byte.
    const bool disturbed = model.disturbed(index, now);
    const bool strict = !model.disturbed(index, now, true);
    int i = 0;
    if (state == CLIENT_RUN) {
        for (; i < lane_count; i++) {
            // frames demapped with a kept Cn
            const Model::Splice *splice = nullptr;
            if (splice_start >= 0) {
                splice = &model.splices[index].at(splice_start);
            } else {
                while ((splice = model.splice_at(index, next_index)) && splice->bytes.empty())
                    next_index = splice->next_start;
                if (splice) {
                    splice_start = next_index;
                    splice_taken = 0;
                }
            }

            uint8_t expected = splice ? splice->bytes[splice_taken] : model.expected_byte(index, next_index);
            if (bytes[i] != expected && (splice || !model.loose_byte(index, next_index, bytes[i]))) {
                if ((!disturbed || (strict && i > 0)) && mismatches++ < 3) {
                    char text[160];
                    snprintf(text, sizeof text, "byte %lld read 0x%02X, expected 0x%02X at %s%s",
                             (long long)(next_index + int64_t(splice_taken)), bytes[i], expected, us(now).c_str(),
                             splice ? " (frame demapped with a kept Cn)" : "");
                    note(text);
                }
                splice_start = -1;
                break;
            }
            bytes_checked++;
            if (!splice) {
                check_latency(model, next_index, now);
                next_index++;
                continue;
            }
            check_latency_at(model, next_index + int64_t(splice_taken), splice->frame,
                             splice->positions[splice_taken], now);
            if (++splice_taken == splice->bytes.size()) {
                model.splices_checked[index]++;
                next_index = splice->next_start;
                splice_start = -1;
            }
        }
        if (i == lane_count)
            return;
        state = CLIENT_LOST;
        floor_index = next_index;
        if (i > 0)
            return;
    }

    // restart search, column by column
    ClientState before = state;
    bool counted = false;
    if (state != CLIENT_SEARCH) {
        start_search(model, now);
        counted = candidates.empty() && (before == CLIENT_WAIT || disturbed) && strict;
        if (counted && lanes_moved)
            note("no byte carried since the enable holds the data at " + us(now));
        if (counted && bad_restarts++ < 3)
            note("no group frame holds the data at " + us(now));
    }
    for (i = 0; i < lane_count && !candidates.empty(); i++) {
        size_t offset = pending.size();
        std::vector<int64_t> kept;
        for (int64_t start : candidates)
            if (model.expected_byte(index, start + int64_t(offset)) == bytes[i])
                kept.push_back(start);
        candidates.swap(kept);
        pending.push_back(bytes[i]);
        pending_arrived.resize(offset);
        pending_arrived.push_back(now);
    }
    // The first data column after a squelch, or after the host enables the client again, must
    // already start the restart, so a column that matches none is a failure there and not lost
    // data. Only a column that follows wrong data may still be searched past.
    if (candidates.empty()) {
        if (!counted && (before != CLIENT_LOST || column_restart) && strict && bad_restarts++ < 3)
            note("restart matched no group frame at " + us(now));
        state = CLIENT_LOST;
        pending.clear();
        return;
    }
    if (candidates.size() == 1 || pending.size() >= SEARCH_BYTES) {
        int64_t start = candidates.front();
        state = CLIENT_RUN;
        column_restart = false;
        moved_restarts += lanes_moved;
        lanes_moved = false;
        restarts++;
        run_since_fs = now;
        if (first_run_fs == NEVER)
            first_run_fs = now;
        // A slow client's search can take several columns, so each byte keeps its own arrival.
        for (size_t k = 0; k < pending.size(); k++)
            check_latency(model, start + int64_t(k), pending_arrived[k]);
        bytes_checked += int64_t(pending.size());
        next_index = start + int64_t(pending.size());
        pending.clear();
        candidates.clear();
        return;
    }
    state = CLIENT_SEARCH;
}

void ClientCheck::start_search(Model &model, int64_t now)
{
    candidates.clear();
    pending.clear();
    pending_fs = now;
    const Group &group = model.groups[index];

    anywhere = false;
    if (policy::tx_reset_restart_anywhere) {
        int64_t tail = model.group_skew_fs(index) + policy::disturb_tail_fs;
        for (const Disturbance &event : disturbances)
            if (event.tx_reset && now >= event.start_fs && (event.end_fs == NEVER || now <= event.end_fs + tail))
                anywhere = true;
    }

    if (anywhere) {
        int64_t high = group.frames.back().client_start;
        for (int64_t start = floor_index; start < high; start++)
            candidates.push_back(start);
        return;
    }
    if (column_restart && lanes_moved) {
        byte_starts(model, now);
        return;
    }
    if (column_restart) {
        column_starts(model, now);
        return;
    }
    for (const FrameInfo &frame : group.frames) {
        if (frame.cn == 0 || frame.client_start < floor_index || model.demapped_cn(index, frame.n) != frame.cn)
            continue;
        int64_t carried = model.latest_carry_fs(index, frame.n, 0);
        if (carried >= 0 && carried <= now)
            candidates.push_back(frame.client_start);
    }
}

// First client byte of every column that the latest member carried since the client was
// enabled again, less the 20 us that a column may take to reach the demapper
void ClientCheck::column_starts(Model &model, int64_t now)
{
    const Group &group = model.groups[index];
    const int columns = model.frame_columns - 16;
    for (const FrameInfo &frame : group.frames) {
        if (frame.cn == 0 || frame.m == 0)
            continue;
        int64_t frame_first = model.latest_carry_fs(index, frame.n, 0);
        int64_t frame_last = model.latest_carry_fs(index, frame.n, model.frame_bytes - 1);
        if (frame_first < 0 || frame_first > now || frame_last < restart_after_fs)
            continue;
        for (int k = 0; k < columns * 4; k++) {
            int64_t before = int64_t(k) * frame.m * frame.cn / frame.p;
            int64_t after = int64_t(k + 1) * frame.m * frame.cn / frame.p;
            int64_t start = frame.client_start + before;
            if (after == before || start < floor_index)
                continue;
            int pos = (k / columns) * model.frame_columns + 16 + k % columns;
            int64_t carried = model.latest_carry_fs(index, frame.n, pos);
            if (carried >= restart_after_fs && carried <= now)
                candidates.push_back(start);
        }
    }
}

// Every client byte of a column that the latest member carried since the enable, less the 20 us
// that a column may take to reach the demapper. The decoder misses the data that a client sends
// on newly taken lanes before their first marker, so it may pick the stream up at any byte.
void ClientCheck::byte_starts(Model &model, int64_t now)
{
    const Group &group = model.groups[index];
    const int columns = model.frame_columns - 16;
    for (const FrameInfo &frame : group.frames) {
        if (frame.cn == 0 || frame.m == 0)
            continue;
        int64_t frame_first = model.latest_carry_fs(index, frame.n, 0);
        int64_t frame_last = model.latest_carry_fs(index, frame.n, model.frame_bytes - 1);
        if (frame_first < 0 || frame_first > now || frame_last < restart_after_fs)
            continue;
        for (int k = 0; k < columns * 4; k++) {
            int64_t before = int64_t(k) * frame.m * frame.cn / frame.p;
            int64_t after = int64_t(k + 1) * frame.m * frame.cn / frame.p;
            int pos = (k / columns) * model.frame_columns + 16 + k % columns;
            int64_t carried = model.latest_carry_fs(index, frame.n, pos);
            if (carried < restart_after_fs || carried > now)
                continue;
            for (int64_t start = frame.client_start + before; start < frame.client_start + after; start++)
                if (start >= floor_index)
                    candidates.push_back(start);
        }
    }
}

// From the disabling write until the first data column after the enable, the client's marker
// columns come exactly one marker period apart, unless a tx reset restarts the slot count.
void ClientCheck::check_marker_gap(int64_t now)
{
    const int64_t previous = last_marker_fs;
    last_marker_fs = now;
    if (previous < 0 || now < marker_watch_fs)
        return;
    for (const Disturbance &event : disturbances)
        if (event.tx_reset && event.start_fs <= now && (event.end_fs == NEVER || event.end_fs >= previous))
            return;
    marker_gaps++;
    const int64_t gap = now - previous;
    if ((gap < policy::marker_period_fs - policy::marker_period_tolerance_fs ||
         gap > policy::marker_period_fs + policy::marker_period_tolerance_fs) &&
        marker_gap_errors++ == 0)
        note("marker column at " + us(now) + ", " + us(gap) + " after the one before");
}

// A disable starts the marker watch, and an enable waits for its first data column.
void ClientCheck::enable_written(bool enable, int64_t now)
{
    if (enable) {
        enable_issued_fs = now;
        enable_answered_fs = NEVER;
        enable_first_data = true;
        return;
    }
    if (marker_watch_fs == NEVER)
        marker_watch_fs = now;
    if (enable_first_data && enable_errors++ == 0)
        note("no data between the enable at " + us(enable_issued_fs) + " and the disable at " + us(now));
    enable_first_data = false;
}

// first data column after an enable
void ClientCheck::check_enable_delay(int64_t now)
{
    enable_first_data = false;
    if (last_marker_fs >= 0 && now >= marker_watch_fs &&
        now - last_marker_fs > policy::marker_period_fs + policy::marker_period_tolerance_fs &&
        marker_gap_errors++ == 0)
        note("first data at " + us(now) + ", " + us(now - last_marker_fs) + " after the last marker column");
    marker_watch_fs = NEVER;

    const int64_t earliest = now - std::min(enable_answered_fs, now);
    const int64_t latest = now - enable_issued_fs;
    enables_timed++;
    enable_delay_min = std::min(enable_delay_min, earliest);
    enable_delay_max = std::max(enable_delay_max, latest);
    if (lanes_moved) {
        if (latest < policy::enable_first_data_min_fs && enable_errors++ == 0)
            note("first data on new lanes at " + us(now) + ", " + us(latest) + " after the enable");
        return;
    }
    const int64_t limit = policy::enable_first_data_max_fs + policy::enable_first_data_columns * column_period_fs;
    if ((latest < policy::enable_first_data_min_fs || earliest > limit) && enable_errors++ == 0)
        note("first data at " + us(now) + ", " + us(earliest) + " to " + us(latest) + " after the enable");
}

void ClientCheck::check_latency(Model &model, int64_t client_index, int64_t now)
{
    const FrameInfo *frame = model.groups[index].frame_of_client_byte(client_index);
    if (!frame || frame->m == 0)
        return;
    const int columns = model.frame_columns - 16;
    int64_t j = gmp_position(client_index - frame->client_start, frame->cn, frame->p);
    int64_t k = (j - 1) / frame->m;
    check_latency_at(model, client_index, frame->n, int((k / columns) * model.frame_columns + 16 + k % columns), now);
}

// Latency of the byte at member position pos of group frame n
void ClientCheck::check_latency_at(Model &model, int64_t client_index, int64_t n, int pos, int64_t now)
{
    int64_t carried = model.latest_carry_fs(index, n, pos);
    if (carried < 0)
        return;
    int64_t latency = now - carried;
    // Until the return time has passed, the reader may keep its place behind a held-out member, so
    // lateness counts from that place.
    int64_t held_place = model.held_carry_fs(index, n, pos, now);
    int64_t trailing = now - std::max(carried, held_place);
    latency_checked++;
    latency_max = std::max(latency_max, trailing);
    latency_min = std::min(latency_min, latency);
    if (trailing > policy::latency_limit_fs && latency_late++ == 0) {
        int64_t returned = model.held_return_fs(index, now, -1, NEVER);
        std::string held_note = held_place >= 0 ? " (behind the held place)"
                                : returned > -NEVER ? " (return time " + us(returned) + " passed)" : "";
        note("byte " + std::to_string(client_index) + " left " + us(latency) + " after the latest included member carried it at " +
             us(now) + held_note);
    }
    if (latency < 0 && latency_early++ == 0)
        note("byte " + std::to_string(client_index) + " left before the latest member carried it");
}

void Model::client_column(int client, int kind, int lanes, const uint8_t *bytes, int fault, int64_t now)
{
    advance(now);
    if (client < 0 || client >= GROUPS || !scenario.clients[client].used) {
        if (!stray_column_reported)
            report.add("column for client " + std::to_string(client), false, "client is not in the scenario");
        stray_column_reported = true;
        return;
    }
    clients[client].column(*this, kind, lanes, bytes, fault, now);
    squelch_column(client, kind, fault, now);
}

void Model::live_frame(int group, int cn, int64_t now)
{
    advance(now);
    if (group >= 0 && group < GROUPS)
        live_frames[group].push_back({now, cn});
}

// reverse overhead

void Model::reverse(int side, uint64_t word, int64_t now)
{
    advance(now);
    words[side]++;
    uint8_t body[5] = {uint8_t(word >> 40), uint8_t(word >> 32), uint8_t(word >> 24), uint8_t(word >> 16),
                       uint8_t(word >> 8)};
    if ((word >> 48) != 0xF628 || crc8(body, 5) != uint8_t(word)) {
        bad_words++;
        return;
    }

    // A core reset that the scenario issued between two words restarts the count at 0, and the
    // decoder may miss the first words while it hunts. A word that ends before the release was
    // sent before the reset, because the pins' I/O registers let its last bit out a core cycle
    // after the reset began, so it must still follow the count.
    int count = int(word >> 16) & 0xFF;
    bool across_reset = false;
    int64_t release = NEVER;
    for (const CoreReset &reset : core_resets) {
        if (reset.hold_fs <= now && (reset.release_fs == NEVER || reset.release_fs >= last_word_fs[side])) {
            across_reset = true;
            release = reset.release_fs;
        }
    }
    if (last_count[side] >= 0) {
        bool restarted = across_reset && release != NEVER && now >= release;
        bool good = restarted ? count <= (now - release) / policy::reverse_word_fs
                              : ((count - last_count[side]) & 0xFF) == 1;
        (good ? count_steps_good : count_steps_bad)++;
    }
    last_count[side] = count;
    last_word_fs[side] = now;

    last_mst = uint16_t(word >> 32);
    last_rs_ack = int(word >> 28) & 15;
    last_aligned = int(word >> 24) & 15;
    have_word = true;

    // RS-Ack toggles only for the first good set after a reset and for a change the line card sent
    if (ack_last[side] >= 0 && !(across_reset && release != NEVER)) {
        for (int g = 0; g < GROUPS; g++) {
            if (((last_rs_ack ^ ack_last[side]) >> g) & 1) {
                bool waiting_mst = groups[g].hs_state == HS_ADD_SENT || groups[g].hs_state == HS_EOS_DUE;
                if ((++ack_toggles[side][g] > ack_credits[g] || waiting_mst) && ack_errors++ == 0)
                    ack_note = "group " + std::to_string(g) + " RS-Ack toggled at " + us(now) +
                               (waiting_mst ? " while the line card waited for MST" : " with no change pending");
            }
            if (((last_aligned >> g) & 1) && ack_toggles[side][g] == 0 && ack_errors++ == 0)
                ack_note = "group " + std::to_string(g) + " aligned at " + us(now) + " with no RS-Ack toggle";
        }
    }
    ack_last[side] = last_rs_ack;

    // handshake progress
    for (int g = 0; g < GROUPS; g++) {
        Group &group = groups[g];
        if (group.hs_state == HS_ADD_SENT && now > group.hs_step_fs && !((last_mst >> group.hs_request.member) & 1)) {
            group.hs_state = HS_EOS_DUE;
            group.hs_step_fs = now;
        } else if (group.hs_state == HS_WAIT_ACK && now > group.hs_step_fs &&
                   ((last_rs_ack >> g) & 1) != group.hs_ack_reference) {
            report.set(group.hs_check, true, "RS-Ack toggled " + us(now - group.hs_step_fs) + " after the change");
            group.hs_state = HS_IDLE;
        }
    }

    for (MstWatch &watch : mst_watches) {
        if (watch.done || now < watch.from_fs || !((last_mst >> watch.member) & 1))
            continue;
        report.set(watch.check, true, "flagged after " + us(now - watch.from_fs));
        watch.done = true;
    }
    check_word_fields(side, word, now);
}

// end of run

void Model::finish_checks()
{
    if (finished_checks)
        return;
    finished_checks = true;
    const int64_t end = now_fs;

    for (int g = 0; g < GROUPS; g++) {
        if (!scenario.groups[g].used || !scenario.clients[g].used)
            continue;
        ClientCheck &client = clients[g];
        std::string name = "client " + std::to_string(g);
        std::string notes;
        for (const std::string &text : client.notes)
            notes += "; " + text;

        // A client that has never been enabled sends fault markers on the range it holds and
        // nothing else. One that has held a range for three marker periods must have been seen.
        if (!scenario.clients[g].configured && !client.ever_enabled) {
            const bool held = client.held_from_fs != NEVER && end - client.held_from_fs > 3 * policy::marker_period_fs;
            report.add(name + " never enabled, so fault markers only",
                       client.data_bytes == 0 && client.clear_markers_unenabled == 0 &&
                           (client.ever_held ? !held || client.markers > 0 : client.markers == 0),
                       std::to_string(client.markers) + " markers, " + std::to_string(client.clear_markers_unenabled) +
                           " without fault, " + std::to_string(client.data_bytes) + " data bytes, " +
                           (client.held_from_fs == NEVER ? "no range held at the end"
                                                         : "range held from " + us(client.held_from_fs)) + notes);
            continue;
        }

        if (scenario.groups[g].expect_no_data) {
            report.add(name + " carries no data", client.unexpected_data == 0 && client.markers > 0,
                       std::to_string(client.unexpected_data) + " data bytes, " + std::to_string(client.markers) +
                           " markers");
        } else {
            report.add(name + " bytes follow the source",
                       client.mismatches == 0 && client.bad_restarts == 0 && client.bytes_checked > 0,
                       std::to_string(client.bytes_checked) + " bytes checked, " + std::to_string(client.restarts) +
                           " starts, " + std::to_string(client.mismatches) + " wrong, " +
                           std::to_string(client.bad_restarts) + " bad starts" +
                           (client.moved_restarts ? ", " + std::to_string(client.moved_restarts) + " on new lanes" : "") +
                           (client.moved_marker_delay_max >= 0 ? " (first marker there up to " +
                                                                     us(client.moved_marker_delay_max) + " after the write)" : "") +
                           (client.lanes_marked_first ? ", " + std::to_string(client.lanes_marked_first) +
                                                            " on new lanes marked before the enable" : "") +
                           (client.released_columns ? ", " + std::to_string(client.released_columns) +
                                                          " columns on given-up lanes left out" : "") + notes);
            char text[128];
            snprintf(text, sizeof text, "%lld bytes, %.2f to %.2f us", (long long)client.latency_checked,
                     client.latency_checked ? double(client.latency_min) / FS_PER_US : 0.0,
                     double(client.latency_max) / FS_PER_US);
            report.add(name + " latency within 20 us",
                       client.latency_late == 0 && client.latency_early == 0 && client.latency_checked > 0, text);
            report.add(name + " data flowing at the end",
                       client.state == CLIENT_RUN && end - client.last_data_fs < 50 * FS_PER_US,
                       client.first_run_fs == NEVER ? "never aligned" : "first data at " + us(client.first_run_fs));
        }
        report.add(name + " markers", client.marker_errors == 0 && client.lane_count_errors == 0 && client.markers > 0,
                   std::to_string(client.markers) + " markers" + notes);
        if (client.was_disabled)
            report.add(name + " sends no data while disabled",
                       client.data_while_disabled == 0 && client.clear_markers_while_disabled == 0,
                       std::to_string(client.columns_while_disabled) + " columns seen, " +
                           std::to_string(client.data_while_disabled) + " data columns, " +
                           std::to_string(client.clear_markers_while_disabled) + " markers without fault" + notes);
        if (client.was_disabled) {
            report.add(name + " keeps its markers while disabled",
                       client.marker_gap_errors == 0 && client.marker_gaps > 0,
                       std::to_string(client.marker_gaps) + " marker periods checked" + notes);
            std::string timed = std::to_string(client.enables_timed) + " enables";
            if (client.enables_timed > 0)
                timed += ", first data " + us(client.enable_delay_min) + " to " + us(client.enable_delay_max) +
                         " after the write";
            if (client.enable_first_data)
                timed += ", no data after the enable at " + us(client.enable_issued_fs);
            report.add(name + " first data after the enable",
                       client.enable_errors == 0 && client.enables_timed > 0 && !client.enable_first_data,
                       timed + notes);
        }
        report.add(name + " fault bit",
                   client.data_while_squelched == 0 && client.unexpected_squelch == 0 && client.clear_markers == 0,
                   std::to_string(client.data_while_squelched) + " fault markers inside data, " +
                       std::to_string(client.unexpected_squelch) + " squelches with no disturbance, " +
                       std::to_string(client.clear_markers) + " markers without fault where no data may flow");

        for (const Disturbance &event : client.disturbances)
            if (event.reform_check >= 0 && !event.reformed)
                report.set(event.reform_check, false, "scenario ended first");
    }

    for (MstWatch &watch : mst_watches)
        if (!watch.done)
            report.set(watch.check, false, "scenario ended first");

    // reverse overhead
    report.add("reverse overhead words", words[0] > 0 && words[1] > 0 && bad_words == 0 && count_steps_bad == 0,
               std::to_string(words[0]) + " left, " + std::to_string(words[1]) + " right, " +
                   std::to_string(bad_words) + " bad, " + std::to_string(count_steps_bad) + " count steps wrong of " +
                   std::to_string(count_steps_good + count_steps_bad));
    std::string toggles;
    for (int g = 0; g < GROUPS; g++)
        if (scenario.groups[g].used)
            toggles += " " + std::to_string(ack_toggles[0][g]) + "/" + std::to_string(ack_toggles[1][g]) + "/" +
                       std::to_string(ack_credits[g]);
    report.add("RS-Ack toggles only for applied changes", ack_errors == 0,
               "toggles left/right/allowed per group:" + toggles + (ack_note.empty() ? "" : "; " + ack_note));
    int want_aligned = 0, want_unaligned = 0;
    uint16_t want_ok = 0;
    for (int g = 0; g < GROUPS; g++) {
        if (!scenario.groups[g].used)
            continue;
        if (scenario.groups[g].expect_no_data) {
            want_unaligned |= 1 << g;
            continue;
        }
        if (disturbed(g, end))
            continue;
        want_aligned |= 1 << g;
        for (int i = 0; i < MEMBERS; i++)
            if (((provisioned[g] >> i) & 1) && members[i].on && members[i].group == g && !may_be_held(i, end))
                want_ok |= uint16_t(1 << i);
    }
    char text[128];
    snprintf(text, sizeof text, "aligned 0x%X, expected set 0x%X and clear 0x%X", last_aligned, want_aligned,
             want_unaligned);
    report.add("aligned bits at the end", have_word && (last_aligned & want_aligned) == want_aligned &&
                                              (last_aligned & want_unaligned) == 0, text);
    snprintf(text, sizeof text, "MST 0x%04X, expected OK for 0x%04X", last_mst, want_ok);
    report.add("MST OK at the end", have_word && (last_mst & want_ok) == 0, text);
    held_final_checks(end);

    finish_added();
    finish_lanes();
    finish_measure();

    // host
    report.add("host accesses answered", host_pending.empty() && host_issued.empty(),
               std::to_string(responses) + " responses, " + std::to_string(plain_accesses) + " plain accesses done, " +
                   std::to_string(host_pending.size() + host_issued.size()) + " left");

    // fill
    for (int g = 0; g < GROUPS; g++) {
        bool asked = false;
        for (const Command &command : scenario.commands)
            asked |= command.verb == "fill_extremes" && command.args[0] == std::to_string(g);
        if (!asked)
            continue;
        bool both = true;
        std::string counts;
        for (const MemberTx &member : members) {
            if (member.group != g)
                continue;
            both &= member.fill_counts[0] > 0 && member.fill_counts[2] > 0;
            counts += " " + std::to_string(member.index) + ":" + std::to_string(member.fill_counts[0]) + "/" +
                      std::to_string(member.fill_counts[1]) + "/" + std::to_string(member.fill_counts[2]);
        }
        report.add("group " + std::to_string(g) + " fill at 0 and 2 bytes", both, "member:0/1/2" + counts);
    }
}

int Model::final_report()
{
    finish_checks();
    printf("scenario %s at %.1f us\n", scenario.path.c_str(), double(now_fs) / FS_PER_US);
    return report.print(stdout);
}

}  // namespace vcat
