// Client output lane decoder and deskew
#include "output_lanes.h"

#include <cstdio>

namespace {

// Wait this many slots past the first marker before grouping lanes, so the
// later output side has delivered the same marker column.
constexpr size_t SETTLE_SYMBOLS = 256;
constexpr size_t QUEUE_LIMIT = 3 * MARKER_PERIOD;
constexpr int64_t BIT_GAP_FS = 4000000;
constexpr int64_t SLOT_FS = 22500000;
constexpr int ALIGN_ATTEMPTS = 6;

std::string lane_text(int lane) { return "output lane " + std::to_string(lane); }

std::string hex(unsigned value) {
    char text[16];
    std::snprintf(text, sizeof text, "0x%03x", value);
    return text;
}

void trim_to_last_marker(std::deque<Symbol> &queue) {
    for (size_t i = queue.size(); i-- > 0;) {
        if ((queue[i].value & 0x200) && symbol_kind(queue[i].value & 0x1ff) == SYMBOL_MARKER) {
            queue.erase(queue.begin(), queue.begin() + i);
            return;
        }
    }
    queue.clear();
}

}  // namespace

void OutputDecoder::bits(int side, unsigned bits, int64_t now_fs) {
    if (last_bits_fs_[side] >= 0 && now_fs - last_bits_fs_[side] > BIT_GAP_FS) disturb(side);
    last_bits_fs_[side] = now_fs;

    for (int i = 0; i < 8; i++) lane_bit(side * 8 + i, (bits >> i) & 1, now_fs);
}

void OutputDecoder::disturb(int side) {
    for (int i = 0; i < 8; i++) unlock(side * 8 + i);
}

void OutputDecoder::lane_bit(int lane, int bit, int64_t now_fs) {
    OutputLane &state = lanes_[lane];
    state.window = ((state.window << 1) | bit) & 0x1ff;
    state.bit_count++;
    if (state.bit_count < 9) return;

    int phase = state.bit_count % 9;
    if (!state.locked)
        hunt(lane, state.window, now_fs);
    else if (phase == state.phase)
        locked_symbol(lane, state.window, now_fs);
}

void OutputDecoder::hunt(int lane, unsigned symbol, int64_t now_fs) {
    OutputLane &state = lanes_[lane];
    int phase = state.bit_count % 9;
    PhaseTracker &tracker = state.trackers[phase];
    SymbolKind kind = symbol_kind(symbol);

    // a lane of no enabled client carries idle only
    tracker.idle_run = kind == SYMBOL_IDLE ? tracker.idle_run + 1 : 0;
    if (tracker.idle_run >= MARKER_PERIOD) {
        state.locked = true;
        state.phase = phase;
        state.slot_known = false;
        state.assigned = false;
        check_phase(lane, now_fs);
        return;
    }

    // Lock on two equal markers one period apart with an idle between them.
    // The idle rules out the phase one bit late, which on a squelched lane
    // also shows equal markers one period apart.
    if (kind == SYMBOL_MARKER) {
        if (tracker.armed && tracker.symbols == MARKER_PERIOD - 1 && tracker.idles > 0 &&
            (tracker.marker & 0x3f) == (symbol & 0x3f)) {
            state.locked = true;
            state.phase = phase;
            state.slot_known = true;
            state.slot = 0;
            state.assigned = true;
            state.marker = symbol;
            state.queue.clear();
            state.queue.push_back({uint16_t(symbol | 0x200), now_fs});
            check_phase(lane, now_fs);
            if (state.locked) assemble(marker_client(symbol), now_fs);
            return;
        }
        tracker.armed = true;
        tracker.marker = symbol;
        tracker.symbols = 0;
        tracker.idles = 0;
        return;
    }
    if (!tracker.armed) return;
    tracker.symbols++;
    if (kind == SYMBOL_IDLE) tracker.idles++;
    if (kind == SYMBOL_INVALID || tracker.symbols >= MARKER_PERIOD) tracker.armed = false;
}

void OutputDecoder::locked_symbol(int lane, unsigned symbol, int64_t now_fs) {
    OutputLane &state = lanes_[lane];
    SymbolKind kind = symbol_kind(symbol);
    bool marker_slot = false;

    // a lane of no client takes the slot count from a lane of its side
    if (!state.slot_known) {
        int side = lane / 8;
        for (int other = side * 8; other < side * 8 + 8; other++) {
            const OutputLane &sibling = lanes_[other];
            if (other == lane || !sibling.locked || !sibling.slot_known || sibling.phase != state.phase) continue;
            state.slot_known = true;
            state.slot = other < lane ? (sibling.slot + MARKER_PERIOD - 1) % MARKER_PERIOD : sibling.slot;
            break;
        }
    }

    if (state.slot_known) {
        state.slot = (state.slot + 1) % MARKER_PERIOD;
        marker_slot = state.slot == 0;
    }

    if (kind == SYMBOL_INVALID) {
        error(now_fs, lane_text(lane) + ": invalid symbol " + hex(symbol));
        unlock(lane);
        return;
    }

    if (marker_slot) {
        if (slot_sink_) slot_sink_(lane, symbol, state.data_symbols, now_fs);
        state.data_symbols = 0;
        if (kind == SYMBOL_DATA) {
            error(now_fs, lane_text(lane) + ": data in a marker slot");
            unlock(lane);
            return;
        }
        // A lane that another client takes ends the client it belonged to, which must not
        // take columns from it any longer.
        if (kind == SYMBOL_MARKER && state.assigned && marker_client(state.marker) != marker_client(symbol))
            release_lane(lane);
        if (kind == SYMBOL_MARKER) {
            state.assigned = true;
            state.marker = symbol;
        } else if (!state.assigned) {
            return;
        }
        state.queue.push_back({uint16_t(symbol | 0x200), now_fs});
        if (kind == SYMBOL_IDLE) state.assigned = false;
        if (state.queue.size() > QUEUE_LIMIT) trim_to_last_marker(state.queue);
        assemble(marker_client(state.marker), now_fs);
        return;
    }

    if (kind == SYMBOL_MARKER) {
        if (state.slot_known) {
            error(now_fs, lane_text(lane) + ": marker outside a marker slot");
            unlock(lane);
            return;
        }
        state.slot_known = true;
        state.slot = 0;
        state.assigned = true;
        state.marker = symbol;
        state.queue.clear();
        state.queue.push_back({uint16_t(symbol | 0x200), now_fs});
        assemble(marker_client(symbol), now_fs);
        return;
    }

    if (kind == SYMBOL_DATA) state.data_symbols++;

    // data before the first marker of a newly enabled client is not decoded
    if (!state.assigned) return;
    state.queue.push_back({uint16_t(symbol), now_fs});
    assemble(marker_client(state.marker), now_fs);
}

void OutputDecoder::release_lane(int lane) {
    for (int client = 0; client < CLIENTS; client++) {
        ClientState &cs = clients_[client];
        if (!cs.aligned) continue;
        for (int i = 0; i < cs.lane_count; i++)
            if (cs.lanes[i] == lane) drop_client(client);
    }
}

void OutputDecoder::unlock(int lane) {
    OutputLane &state = lanes_[lane];
    release_lane(lane);
    state.locked = false;
    state.data_symbols = 0;
    state.slot_known = false;
    state.assigned = false;
    state.queue.clear();
    for (PhaseTracker &tracker : state.trackers) tracker = PhaseTracker();
}

void OutputDecoder::drop_client(int client) { clients_[client].aligned = false; }

// Every lane of one side shares the side's bit clock, so all its lanes must
// find the same symbol boundary.
void OutputDecoder::check_phase(int lane, int64_t now_fs) {
    int side = lane / 8;
    for (int other = side * 8; other < side * 8 + 8; other++) {
        if (other == lane || !lanes_[other].locked) continue;
        if (lanes_[other].phase != lanes_[lane].phase) {
            error(now_fs, lane_text(lane) + ": symbol boundary differs from " + lane_text(other));
            unlock(lane);
        }
        return;
    }
}

void OutputDecoder::try_align(int client, int64_t now_fs) {
    ClientState &cs = clients_[client];
    int candidates[OUTPUT_LANES];
    int count = 0;
    size_t longest = 0;
    for (int lane = 0; lane < OUTPUT_LANES; lane++) {
        OutputLane &state = lanes_[lane];
        if (!state.locked || !state.assigned || marker_client(state.marker) != client) continue;
        trim_to_last_marker(state.queue);
        if (state.queue.empty()) continue;
        candidates[count++] = lane;
        if (state.queue.size() > longest) longest = state.queue.size();
    }
    if (count == 0 || longest < SETTLE_SYMBOLS) return;

    // group by the lane field of each head marker
    int by_index[OUTPUT_LANES];
    for (int &lane : by_index) lane = -1;
    bool good = true;
    int64_t first_fs = INT64_MAX, last_fs = INT64_MIN;
    for (int i = 0; i < count; i++) {
        const Symbol &head = lanes_[candidates[i]].queue.front();
        int index = marker_lane(head.value & 0x1ff);
        if (index >= count || by_index[index] >= 0) good = false;
        else by_index[index] = candidates[i];
        if (head.time_fs < first_fs) first_fs = head.time_fs;
        if (head.time_fs > last_fs) last_fs = head.time_fs;
    }
    if (last_fs - first_fs > SLOT_FS * (MARKER_PERIOD / 2)) good = false;

    if (!good) {
        // lanes still locking can look like this for a period or two
        if (++cs.failed_attempts == ALIGN_ATTEMPTS)
            error(now_fs, "client " + std::to_string(client) + ": lanes do not form a client");
        for (int i = 0; i < count; i++) lanes_[candidates[i]].queue.pop_front();
        return;
    }

    cs.aligned = true;
    cs.lane_count = count;
    for (int i = 0; i < count; i++) cs.lanes[i] = by_index[i];
    cs.alignments++;
    cs.failed_attempts = 0;
}

void OutputDecoder::assemble(int client, int64_t now_fs) {
    ClientState &cs = clients_[client];
    if (!cs.aligned) try_align(client, now_fs);
    if (!cs.aligned) return;

    std::string name = "client " + std::to_string(client);
    for (;;) {
        for (int i = 0; i < cs.lane_count; i++)
            if (lanes_[cs.lanes[i]].queue.empty()) return;

        Symbol column[OUTPUT_LANES];
        int64_t column_fs = 0;
        int markers = 0, idles = 0, data = 0, marker_slots = 0, faults = 0, foreign = 0;
        uint8_t bytes[OUTPUT_LANES];
        for (int i = 0; i < cs.lane_count; i++) {
            column[i] = lanes_[cs.lanes[i]].queue.front();
            lanes_[cs.lanes[i]].queue.pop_front();
            unsigned value = column[i].value & 0x1ff;
            if (column[i].time_fs > column_fs) column_fs = column[i].time_fs;
            if (column[i].value & 0x200) marker_slots++;
            switch (symbol_kind(value)) {
            case SYMBOL_MARKER:
                bytes[i] = value & 0xff;
                markers++;
                faults += marker_fault(value);
                if (marker_client(value) != client || marker_lane(value) != i) foreign++;
                break;
            case SYMBOL_IDLE: idles++; break;
            default: bytes[i] = value & 0xff; data++; break;
            }
        }

        if (marker_slots != 0 && marker_slots != cs.lane_count) {
            error(column_fs, name + ": lanes slipped against each other");
            drop_client(client);
            return;
        }

        if (marker_slots) {
            if (idles == cs.lane_count) {
                drop_client(client);
                return;
            }
            if (markers != cs.lane_count) {
                error(column_fs, name + ": marker column incomplete");
                drop_client(client);
                return;
            }
            if (foreign) {
                drop_client(client);
                return;
            }
            if (faults != 0 && faults != cs.lane_count)
                error(column_fs, name + ": fault bit differs between lanes");

            // a lane newly claiming this client regroups it
            int claiming = 0;
            for (int lane = 0; lane < OUTPUT_LANES; lane++)
                if (lanes_[lane].locked && lanes_[lane].assigned &&
                    marker_client(lanes_[lane].marker) == client)
                    claiming++;
            if (claiming != cs.lane_count) {
                drop_client(client);
                return;
            }

            cs.fault = faults ? 1 : 0;
            column_sink_(client, 2, cs.lane_count, bytes, cs.fault, column_fs);
            cs.columns++;
            continue;
        }

        if (data == cs.lane_count) {
            column_sink_(client, 1, cs.lane_count, bytes, cs.fault, column_fs);
            cs.data_columns++;
        } else if (idles == cs.lane_count) {
            column_sink_(client, 0, cs.lane_count, bytes, cs.fault, column_fs);
        } else {
            error(column_fs, name + ": column mixes data, idle and markers");
        }
        cs.columns++;
    }
}

void OutputDecoder::summary() const {
    for (int client = 0; client < CLIENTS; client++) {
        const ClientState &cs = clients_[client];
        std::printf("tb: client %d: %s, %d lanes, %llu columns, %llu data columns, aligned %llu times\n",
                    client, cs.aligned ? "aligned" : "not aligned", cs.aligned ? cs.lane_count : 0,
                    (unsigned long long)cs.columns, (unsigned long long)cs.data_columns,
                    (unsigned long long)cs.alignments);
    }
    std::printf("tb: output lanes locked:");
    for (int lane = 0; lane < OUTPUT_LANES; lane++)
        std::printf(" %c", lanes_[lane].locked ? (lanes_[lane].assigned ? 'C' : 'I') : '-');
    std::printf(" (C client, I idle, - not locked)\n");
}
