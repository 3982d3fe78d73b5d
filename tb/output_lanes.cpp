// Client output lane decoder and deskew
#include "output_lanes.h"

#include <algorithm>
#include <cstdio>

namespace {

// Wait this many slots past the first marker before grouping lanes, so the
// later output side has delivered the same marker column.
constexpr size_t SETTLE_SYMBOLS = 256;
constexpr size_t QUEUE_LIMIT = 3 * MARKER_PERIOD;
constexpr int64_t BIT_GAP_FS = 4000000;
constexpr int64_t SLOT_FS = 22500000;
constexpr int ALIGN_ATTEMPTS = 6;

// A symbol that the tx reset finds in the serializers, the right elastic FIFO or the output
// cells still leaves whole, so idle is asked for only from ten slots after the reset. The
// first marker enters the symbol register within 0.4 us of the release and gets the same
// ten slots to reach the pins.
constexpr int64_t QUIET_MARGIN_FS = 10 * SLOT_FS;
constexpr int64_t FIRST_MARKER_LIMIT_FS = 400000000 + QUIET_MARGIN_FS;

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
    if (last_bits_fs_[side] >= 0 && now_fs - last_bits_fs_[side] > BIT_GAP_FS) {
        if (strict_ && lanes_[side * 8].locked)
            error(now_fs, std::string("forwarded clock of the ") + (side ? "right" : "left") + " lanes stopped for " +
                              std::to_string((now_fs - last_bits_fs_[side]) / 1000000) + " ns");
        disturb(side);
    }
    last_bits_fs_[side] = now_fs;
    if (marker_due_) check_first_marker(now_fs);

    for (int i = 0; i < 8; i++) lane_bit(side * 8 + i, (bits >> i) & 1, now_fs);
}

void OutputDecoder::disturb(int side) {
    for (int i = 0; i < 8; i++) unlock(side * 8 + i);
}

void OutputDecoder::tx_reset(int level, int64_t now_fs) {
    if (!strict_) return;
    if (!level) {
        tx_in_reset_ = false;
        tx_release_fs_ = now_fs;
        return;
    }

    tx_in_reset_ = true;
    tx_quiet_from_fs_ = now_fs + QUIET_MARGIN_FS;
    marker_due_ = false;
    for (OutputLane &state : lanes_) {
        marker_due_ |= state.locked && state.assigned;
        state.after_tx_reset = true;
        state.quiet = false;
        state.reported = false;
    }
}

// After the release the first marker must come soon, and ahead of any data.
void OutputDecoder::check_first_marker(int64_t now_fs) {
    if (tx_in_reset_ || tx_release_fs_ < 0 || now_fs - tx_release_fs_ <= FIRST_MARKER_LIMIT_FS) return;
    error(now_fs, "no marker on any output lane within " + std::to_string(FIRST_MARKER_LIMIT_FS / 1000000) +
                      " ns of the tx reset release");
    marker_due_ = false;
}

void OutputDecoder::quiet_symbol(int lane, SymbolKind kind, unsigned symbol, int64_t now_fs) {
    OutputLane &state = lanes_[lane];
    if (state.reported || kind == SYMBOL_IDLE) return;
    if (kind == SYMBOL_DATA)
        error(now_fs, lane_text(lane) + ": data symbol " + hex(symbol) +
                          (tx_in_reset_ ? " while tx is in reset" : " after the tx reset, ahead of the lane's first marker"));
    else if (kind == SYMBOL_MARKER)
        error(now_fs, lane_text(lane) + ": marker " + hex(symbol) + " while tx is in reset");
    state.reported = true;
}

// The first marker after a tx reset restarts the slot count of its lane.
void OutputDecoder::restart_marker(int lane, unsigned symbol, int64_t now_fs) {
    OutputLane &state = lanes_[lane];
    int client = marker_client(symbol);
    if (marker_due_) {
        std::printf("tb: %.3f us first marker after the tx reset, %.3f us after its release, on %s\n", now_fs * 1e-9,
                    (now_fs - tx_release_fs_) * 1e-9, lane_text(lane).c_str());
        marker_due_ = false;
    }
    state.after_tx_reset = false;
    state.quiet = false;
    state.slot_known = true;
    state.slot = 0;
    if (slot_sink_) slot_sink_(lane, symbol, state.data_symbols, now_fs);
    state.data_symbols = 0;
    state.last_period.clear();
    state.period.assign(1, {uint16_t(symbol | 0x200), now_fs});

    // A client whose range moved while tx was in reset regroups on its new lanes.
    bool same = state.assigned && marker_client(state.marker) == client;
    if (state.assigned && !same) release_lane(lane);
    ClientState &cs = clients_[client];
    if (cs.aligned && std::find(cs.lanes, cs.lanes + cs.lane_count, lane) == cs.lanes + cs.lane_count)
        drop_client(client);
    state.assigned = true;
    state.marker = symbol;
    if (!same) state.queue.clear();
    state.queue.push_back({uint16_t(symbol | 0x200), now_fs});
    if (state.queue.size() > QUEUE_LIMIT) trim_to_last_marker(state.queue);
    assemble(client, now_fs);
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
            if (strict_) state.period.assign(1, {uint16_t(symbol | 0x200), now_fs});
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

    // From shortly after a tx reset the lane carries idle alone until its first marker, whose
    // slot is slot 0 of the restarted count.
    if (state.after_tx_reset && now_fs >= tx_quiet_from_fs_) {
        // every lane of the side at once, so none takes the old slot count from a sibling
        if (!state.quiet) {
            for (int other = lane / 8 * 8; other < lane / 8 * 8 + 8; other++) {
                OutputLane &sibling = lanes_[other];
                if (!sibling.after_tx_reset || sibling.quiet) continue;
                sibling.quiet = true;
                sibling.slot_known = false;
                sibling.period.clear();
                sibling.last_period.clear();
            }
        }
        if (kind == SYMBOL_MARKER && !tx_in_reset_) {
            restart_marker(lane, symbol, now_fs);
            return;
        }
        quiet_symbol(lane, kind, symbol, now_fs);
    }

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

    if (strict_) {
        if (marker_slot) {
            state.last_period.swap(state.period);
            state.period.clear();
        }
        if (state.slot_known)
            state.period.push_back({uint16_t(symbol | (marker_slot ? 0x200 : 0)), now_fs});
        else
            state.period.clear();
    }

    if (kind == SYMBOL_INVALID) {
        error(now_fs, lane_text(lane) + ": invalid symbol " + hex(symbol));
        unlock(lane);
        return;
    }

    if (marker_slot) {
        if (slot_sink_) slot_sink_(lane, symbol, state.data_symbols, now_fs);
        state.data_symbols = 0;
        if (state.quiet && !tx_in_reset_) {
            state.after_tx_reset = false;
            state.quiet = false;
        }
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
        if (strict_) {
            state.last_period.clear();
            state.period.assign(1, {uint16_t(symbol | 0x200), now_fs});
        }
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
    state.period.clear();
    state.last_period.clear();
    for (PhaseTracker &tracker : state.trackers) tracker = PhaseTracker();
}

void OutputDecoder::drop_client(int client) {
    clients_[client].aligned = false;
    clients_[client].early_columns.clear();
}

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
    if (strict_) take_early_columns(client);
}

// Lanes that were free in their previous marker slot may have carried the client's columns
// before its first marker on them. Their slots line up, so those columns are kept and checked
// after the marker like any other.
void OutputDecoder::take_early_columns(int client) {
    ClientState &cs = clients_[client];
    cs.early_columns.clear();
    for (int i = 0; i < cs.lane_count; i++) {
        const OutputLane &state = lanes_[cs.lanes[i]];
        if (state.last_period.size() != size_t(MARKER_PERIOD) || state.period.empty() ||
            state.period.front().time_fs != state.queue.front().time_fs ||
            symbol_kind(state.last_period.front().value & 0x1ff) != SYMBOL_IDLE)
            return;
    }
    for (int slot = 1; slot < MARKER_PERIOD; slot++) {
        std::vector<Symbol> column;
        bool idle = true;
        for (int i = 0; i < cs.lane_count; i++) {
            const Symbol &symbol = lanes_[cs.lanes[i]].last_period[size_t(slot)];
            column.push_back(symbol);
            idle &= symbol_kind(symbol.value & 0x1ff) == SYMBOL_IDLE;
        }
        if (!idle || !cs.early_columns.empty()) cs.early_columns.push_back(column);
    }
    while (!cs.early_columns.empty()) {
        bool idle = true;
        for (const Symbol &symbol : cs.early_columns.back()) idle &= symbol_kind(symbol.value & 0x1ff) == SYMBOL_IDLE;
        if (!idle) break;
        cs.early_columns.pop_back();
    }
    if (!cs.early_columns.empty())
        std::printf("tb: client %d: %zu columns on its new lanes ahead of their first marker\n", client,
                    cs.early_columns.size());
}

// A data column carries k bytes on the client's lanes 0 to k - 1 and idle on the others, and
// a column of k = 0 is idle.
void OutputDecoder::send_column(int client, const Symbol *column, int64_t column_fs, bool early) {
    ClientState &cs = clients_[client];
    std::string name = "client " + std::to_string(client);
    uint8_t bytes[OUTPUT_LANES];
    int data = 0, idle_lane = -1, other = 0;
    for (int i = 0; i < cs.lane_count; i++) {
        unsigned value = column[i].value & 0x1ff;
        switch (symbol_kind(value)) {
        case SYMBOL_DATA:
            if (idle_lane >= 0) {
                error(column_fs, name + ": data on client lane " + std::to_string(i) + " above idle on client lane " +
                                     std::to_string(idle_lane) + (early ? " ahead of its first marker" : ""));
                return;
            }
            bytes[data++] = value & 0xff;
            break;
        case SYMBOL_IDLE:
            if (idle_lane < 0) idle_lane = i;
            break;
        default: other++; break;
        }
    }
    if (other) {
        error(column_fs, name + ": column mixes data, idle and markers" + (early ? " ahead of its first marker" : ""));
    } else if (data) {
        column_sink_(client, 1, data, bytes, cs.fault, column_fs);
        cs.data_columns++;
        if (data < cs.lane_count) cs.short_columns++;
    } else {
        column_sink_(client, 0, cs.lane_count, bytes, cs.fault, column_fs);
    }
    cs.columns++;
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
        int markers = 0, idles = 0, marker_slots = 0, faults = 0, foreign = 0;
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
            default: break;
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
            // In strict mode the lane watch checks every marker slot against the ranges, so idle
            // beside the client's markers is taken as a range that moved onto lanes it shares.
            if (strict_ && markers != cs.lane_count && markers + idles == cs.lane_count) {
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
            for (const std::vector<Symbol> &early : cs.early_columns) {
                int64_t early_fs = 0;
                for (const Symbol &symbol : early) early_fs = std::max(early_fs, symbol.time_fs);
                send_column(client, early.data(), early_fs, true);
            }
            cs.early_columns.clear();
            continue;
        }

        send_column(client, column, column_fs, false);
    }
}

void OutputDecoder::summary() const {
    for (int client = 0; client < CLIENTS; client++) {
        const ClientState &cs = clients_[client];
        std::printf("tb: client %d: %s, %d lanes, %llu columns, %llu data columns (%llu short), aligned %llu times\n",
                    client, cs.aligned ? "aligned" : "not aligned", cs.aligned ? cs.lane_count : 0,
                    (unsigned long long)cs.columns, (unsigned long long)cs.data_columns,
                    (unsigned long long)cs.short_columns, (unsigned long long)cs.alignments);
    }
    std::printf("tb: output lanes locked:");
    for (int lane = 0; lane < OUTPUT_LANES; lane++)
        std::printf(" %c", lanes_[lane].locked ? (lanes_[lane].assigned ? 'C' : 'I') : '-');
    std::printf(" (C client, I idle, - not locked)\n");
}
