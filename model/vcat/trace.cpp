// Trace capture: the host's trace commands, burst reads and the comparison of a capture
#include <algorithm>
#include <cstdio>
#include <cstring>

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

int64_t number(const std::string &text)
{
    return int64_t(strtoll(text.c_str(), nullptr, 0));
}

// trace registers
constexpr uint16_t TRACE_CONTROL = 0x5000;
constexpr uint16_t TRACE_STATUS = 0x5001;
constexpr uint16_t TRACE_SELECT = 0x5002;
constexpr uint16_t TRACE_TRIGGER = 0x5003;
constexpr uint16_t TRACE_POST = 0x5004;
constexpr uint16_t TRACE_RING = 0x5005;
constexpr uint16_t TRACE_WRITE_POSITION = 0x5008;
constexpr uint16_t TRACE_TRIGGER_POSITION = 0x500C;

// capture FIFO of a side, in words
constexpr int64_t CAPTURE_FIFO_WORDS = 512;

// bytes compared to find where a capture starts or resumes in the lane bytes
constexpr size_t MATCH_BYTES = 16;
constexpr int MAX_STARTS = 256;

// runs of lost words looked for in one channel for each stall
constexpr int GAPS_PER_STALL = 8;

constexpr uint16_t TRACE_OVERRUNS = 0x5006;

constexpr size_t NOT_SENT = SIZE_MAX;

// earliest place from which the bytes were sent, ending no later than until
size_t find_sent(const std::vector<uint8_t> &lane, size_t from, size_t until, const uint8_t *bytes, size_t span)
{
    for (size_t at = from; at + span <= until; at++)
        if (memcmp(&lane[at], bytes, span) == 0)
            return at;
    return NOT_SENT;
}

}  // namespace

bool follow_capture(const std::vector<uint8_t> &lane, const std::vector<uint8_t> &capture, size_t start,
                    int gap_limit, std::vector<CapturePiece> &pieces, size_t &failed_at)
{
    const size_t length = capture.size();
    pieces.assign(1, CapturePiece{0, start, 0});
    size_t i = start, j = 0;
    while (j < length) {
        if (i < lane.size() && lane[i] == capture[j]) {
            pieces.back().length++;
            i++;
            j++;
            continue;
        }
        failed_at = j;
        const int gaps = int(pieces.size()) - 1;
        if (gaps >= gap_limit)
            return false;

        // resume where the next key was sent
        size_t resume = find_sent(lane, i, lane.size(), &capture[j], std::min(MATCH_BYTES, length - j));
        if (resume != NOT_SENT) {
            pieces.push_back(CapturePiece{j, resume, 0});
            i = resume;
            continue;
        }

        // A FIFO that frees one entry and fills again keeps a stretch shorter than the key
        // between two runs of lost words. The capture resumes after the stretch, and the
        // stretch goes in between. Whole words are tried first, on the word grid of the piece
        // before when they can be, since a stall loses whole words.
        if (gaps + 2 > gap_limit)
            return false;
        std::vector<size_t> stretches;
        for (size_t bytes = 4; bytes < MATCH_BYTES; bytes += 4)
            stretches.push_back(bytes);
        for (size_t bytes = 1; bytes < MATCH_BYTES; bytes++)
            if (bytes % 4 != 0)
                stretches.push_back(bytes);
        bool placed = false;
        for (size_t stretch : stretches) {
            if (placed)
                break;
            const size_t next = j + stretch;
            if (next >= length)
                continue;
            const size_t after = find_sent(lane, i, lane.size(), &capture[next], std::min(MATCH_BYTES, length - next));
            if (after == NOT_SENT || after < i + stretch + 1)
                continue;
            size_t at = NOT_SENT;
            for (size_t p = i; p + stretch < after && at == NOT_SENT; p += 4)
                if (memcmp(&lane[p], &capture[j], stretch) == 0)
                    at = p;
            if (at == NOT_SENT)
                at = find_sent(lane, i, after - 1, &capture[j], stretch);
            if (at == NOT_SENT)
                continue;
            pieces.push_back(CapturePiece{j, at, stretch});
            pieces.push_back(CapturePiece{next, after, 0});
            i = after;
            j = next;
            placed = true;
        }
        if (!placed)
            return false;
    }
    return true;
}

void Model::lane_event(int member, int event, int64_t time_fs)
{
    if (tracing)
        lane_events.push_back({member, event, time_fs});
}

void Model::trace_command(const Command &command)
{
    const std::vector<std::string> &args = command.args;
    const std::string &verb = command.verb;
    const int64_t now = command.time;
    const std::string where = " (line " + std::to_string(command.line) + ")";

    HostAccess write;
    write.due_fs = now;
    write.write = true;
    write.line = command.line;

    if (verb == "trace_select") {
        uint32_t value = 0;
        for (int c = 0; c < 4; c++) {
            trace_select[c] = -1;
            if (args[size_t(c)] == "-")
                continue;
            int member = int(number(args[size_t(c)]));
            if (member < 0 || member >= MEMBERS) {
                report.add("trace_select" + where, false, "member " + args[size_t(c)] + " out of range");
                return;
            }
            trace_select[c] = member;
            value |= uint32_t(0x80 | member) << (8 * c);
        }
        write.address = TRACE_SELECT;
        write.data = value;
        write.name = "TRACE_SELECT" + where;
        queue_access(write);
    } else if (verb == "trace_trigger") {
        static const char *kinds[] = {"host", "frame", "multiframe", "lane", "clock"};
        int kind = -1;
        for (int k = 0; k < 5; k++)
            if (args[0] == kinds[k])
                kind = k;
        size_t next = 1;
        int source = 0;
        if (kind >= TRACE_FRAME && kind <= TRACE_LANE && args.size() > 1) {
            source = int(number(args[1]));
            next = 2;
        } else if (kind == TRACE_CLOCK && args.size() > 1 && (args[1] == "left" || args[1] == "right")) {
            source = args[1] == "right";
            next = 2;
        } else if (kind != TRACE_HOST) {
            kind = -1;
        }
        int64_t post = 0;
        if (next + 2 == args.size() && args[next] == "post")
            post = number(args[next + 1]);
        else if (next != args.size())
            kind = -1;
        if (kind < 0 || source < 0 || source >= MEMBERS || post < 0 || post > 0xFFFFFF) {
            report.add("trace_trigger" + where, false,
                       "expected: trace_trigger host|frame I|multiframe I|lane I|clock left|right [post P]");
            return;
        }
        trace_event = kind;
        trace_source = source;
        trace_post = post;
        write.address = TRACE_TRIGGER;
        write.data = uint32_t(kind) | uint32_t(source) << 8;
        write.name = "TRACE_TRIGGER" + where;
        queue_access(write);
        write.address = TRACE_POST;
        write.data = uint32_t(post);
        write.name = "TRACE_POST" + where;
        queue_access(write);
    } else if (verb == "trace_arm" || verb == "trace_stop" || verb == "trace_force") {
        const bool preset = verb == "trace_arm" && args.size() == 2 && args[0] == "preset";
        const int64_t preset_words = preset ? number(args[1]) : 0;
        const bool bad_arm = verb == "trace_arm" && !args.empty() && !(args.size() == 1 && args[0] == "ignored") &&
                             !(preset && preset_words > 0 && preset_words % 256 == 0 && preset_words < trace_ring_words);
        write.address = TRACE_CONTROL;
        write.data = verb == "trace_arm" ? 1 : verb == "trace_stop" ? 2 : 4;
        write.trace_force = verb == "trace_force";
        write.trace_arm = verb == "trace_arm" && !bad_arm && (args.empty() || preset);
        write.name = "TRACE_CONTROL " + verb.substr(6) + where;
        queue_access(write);
        if (bad_arm) {
            report.add("trace_arm" + where, false,
                       "expected: trace_arm [ignored | preset W], W a multiple of 256 below the ring size");
        } else if (verb == "trace_arm" && (args.empty() || preset)) {
            trace_setup = TraceSetup();
            for (int c = 0; c < 4; c++)
                trace_setup.member[c] = trace_select[c];
            trace_setup.event = trace_event;
            trace_setup.source = trace_source;
            trace_setup.post = trace_post;
            trace_setup.armed_fs = now;
            trace_setup.preset = preset_words;
        } else if (verb == "trace_stop") {
            trace_setup.stopped_by_host = true;
        }
    } else if (verb == "check_trace") {
        TraceCheck check;
        check.channel = int(number(args[0]));
        check.line = command.line;
        for (size_t i = 1; i < args.size(); i += 2) {
            if (i + 1 < args.size() && args[i] == "gaps")
                check.gaps = int(number(args[i + 1]));
            else if (i + 1 < args.size() && args[i] == "blocks")
                check.blocks = int(number(args[i + 1]));
            else if (i + 1 < args.size() && args[i] == "end")
                check.end_blocks = int(number(args[i + 1]));
            else
                check.channel = -1;
        }
        const bool bad_end = check.end_blocks != 0 && (check.end_blocks < 0 || check.blocks <= 0 || trace_setup.preset > 0 ||
                                                       int64_t(check.blocks + check.end_blocks) * 256 > trace_ring_words);
        if (check.channel < 0 || check.channel > 3 || trace_ring_words < 256 || check.blocks < 0 ||
            int64_t(check.blocks) * 256 > trace_ring_words || bad_end) {
            report.add("check_trace" + where, false,
                       trace_ring_words < 256 ? "the testbench gave no ring size"
                                              : "expected: check_trace C [gaps N] [blocks B [end E]], no end with a "
                                                "preset, and B + E blocks within the ring");
            return;
        }
        check.setup = trace_setup;
        int index = int(trace_checks.size());
        trace_checks.push_back(check);

        HostAccess read;
        read.due_fs = now;
        read.line = command.line;
        read.kind = EXPECT_TRACE_VALUE;
        read.trace_check = index;
        const uint16_t addresses[TRACE_VALUES] = {TRACE_RING, TRACE_STATUS, uint16_t(TRACE_WRITE_POSITION + check.channel),
                                                  uint16_t(TRACE_TRIGGER_POSITION + check.channel)};
        for (int v = 0; v < TRACE_VALUES; v++) {
            read.address = addresses[v];
            read.trace_value = v;
            read.name = "trace register " + std::to_string(addresses[v]) + where;
            queue_access(read);
        }

        // The whole ring, or its first B blocks after the preset words at its end
        HostAccess burst;
        burst.due_fs = now;
        burst.line = command.line;
        burst.opcode = 0x42;
        burst.trace_check = index;
        const int64_t tail_words = trace_setup.preset > 0 ? trace_setup.preset : int64_t(check.end_blocks) * 256;
        if (check.blocks > 0 && tail_words > 0) {
            burst.blocks = int(tail_words / 256);
            burst.address = uint16_t(burst.blocks);
            burst.data = uint32_t(check.channel) << 21 | uint32_t(trace_ring_words - tail_words);
            burst.response_limit = policy::response_limit_fs + int64_t(burst.blocks) * 1024 * policy::burst_byte_fs;
            burst.trace_tail = true;
            burst.name = "check_trace " + args[0] + " ring end" + where;
            queue_access(burst);
        }
        burst.blocks = check.blocks > 0 ? check.blocks : int(trace_ring_words / 256);
        burst.address = uint16_t(burst.blocks);
        burst.data = uint32_t(check.channel) << 21;
        burst.response_limit = policy::response_limit_fs + int64_t(burst.blocks) * 1024 * policy::burst_byte_fs;
        burst.trace_tail = false;
        burst.name = "check_trace " + args[0] + where;
        queue_access(burst);
    } else if (verb == "sdram_stall") {
        int64_t duration = int64_t(strtod(args[0].c_str(), nullptr) * FS_PER_US);
        if (duration <= 0) {
            report.add("sdram_stall" + where, false, "expected: sdram_stall T, with T above 0");
            return;
        }
        SdramStall stall;
        stall.start_fs = now;
        stall.end_fs = now + duration;
        sdram_stalls.push_back(stall);
    } else if (verb == "check_overruns") {
        HostAccess read;
        read.due_fs = now;
        read.line = command.line;
        read.address = TRACE_OVERRUNS;
        read.kind = EXPECT_TRACE_OVERRUNS;
        read.low = trace_setup.armed_fs;
        read.name = "TRACE_OVERRUNS against the gaps in the rings" + where;
        queue_access(read);
    } else if (verb == "trace_readback") {
        HostAccess burst;
        burst.due_fs = now;
        burst.line = command.line;
        burst.opcode = 0x42;
        burst.data = uint32_t(number(args[0]));
        burst.blocks = int(number(args[1]));
        burst.address = uint16_t(burst.blocks);
        for (size_t i = 2; i < args.size(); i++) {
            if (args[i] == "unwritten")
                burst.unwritten = true;
            else if (args[i] == "status" && i + 1 < args.size())
                burst.expect_status = int(number(args[++i]));
            else if (args[i] == "rate" && i + 1 < args.size())
                burst.least_rate = strtod(args[++i].c_str(), nullptr);
            else if (args[i] == "capture")
                burst.capture = true;
            else
                report.add("trace_readback" + where, false, "unknown option " + args[i]);
        }
        const int64_t position = int64_t(burst.data) & ((int64_t(1) << 21) - 1);
        if (burst.capture && (trace_setup.armed_fs < 0 || trace_ring_words < 256 ||
                              trace_setup.member[burst.data >> 21 & 3] < 0 ||
                              position + int64_t(burst.blocks) * 256 > trace_ring_words)) {
            report.add("trace_readback" + where, false,
                       "capture: the read must lie in the ring of a channel enabled at the last arm");
            burst.capture = false;
        }
        burst.member = burst.capture ? trace_setup.member[burst.data >> 21 & 3] : -1;
        burst.low = trace_setup.armed_fs;
        burst.response_limit = policy::response_limit_fs + int64_t(burst.blocks & 0xFFFF) * 1024 * policy::burst_byte_fs;
        burst.name = "trace_readback " + args[0] + " " + args[1] + where;
        queue_access(burst);
    }
}

int Model::sdram_stalled(int64_t now)
{
    advance(now);
    for (SdramStall &stall : sdram_stalls) {
        if (now >= stall.start_fs && now < stall.end_fs) {
            stall.applied = true;
            return 1;
        }
    }
    return 0;
}

// Every run of lost words is counted once, so the count equals the stall gaps found in the rings
// of every enabled channel of the capture.
bool Model::evaluate_overruns(const HostAccess &access, uint32_t data, std::string &detail) const
{
    const TraceCheck *latest[4] = {nullptr, nullptr, nullptr, nullptr};
    const TraceSetup *setup = nullptr;
    for (const TraceCheck &check : trace_checks) {
        if (check.setup.armed_fs != access.low || check.overrun_gaps < 0)
            continue;
        latest[check.channel] = &check;
        setup = &check.setup;
    }
    if (!setup) {
        detail = "read " + std::to_string(data) + ", but no ring of this capture was compared";
        return false;
    }
    int64_t gaps = 0;
    for (int c = 0; c < 4; c++) {
        if (setup->member[c] < 0)
            continue;
        if (!latest[c]) {
            detail = "read " + std::to_string(data) + ", but channel " + std::to_string(c) + " was not compared";
            return false;
        }
        gaps += latest[c]->overrun_gaps;
    }
    detail = "read " + std::to_string(data) + ", expected " + std::to_string(gaps) + " from the rings";
    return int64_t(data) == gaps;
}

void Model::host_burst(int64_t now, int64_t header_fs, const uint8_t *response, int64_t bytes)
{
    advance(now);
    responses++;
    if (host_issued.empty()) {
        report.add("burst read response without a request", false, "tag " + std::to_string(response[1]));
        return;
    }
    HostAccess access = host_issued.front();
    host_issued.pop_front();
    std::string detail;
    bool passed = access.opcode == 0x42 && evaluate(access, response, detail);
    last_response_fs = now;
    if (response[0] != 0)
        error_answers++;
    if (access.opcode != 0x42)
        detail = "burst read data for a register access";

    int status = response[0];
    int64_t expected = status == 0 ? 8 + int64_t(access.blocks) * 1024 : 8;
    int64_t data_bytes = bytes - 8;
    if (passed && bytes != expected) {
        passed = false;
        detail = std::to_string(bytes) + " bytes, expected " + std::to_string(expected);
    }
    if (passed && status == 0) {
        double seconds = double(now - header_fs) * 1e-15;
        double rate = seconds > 0 ? double(data_bytes) / seconds * 1e-6 : 0;
        char text[128];
        snprintf(text, sizeof text, "%lld bytes in %.1f us, %.1f MB/s", (long long)data_bytes, seconds * 1e6, rate);
        detail = text;
        if (access.least_rate > 0 && rate < access.least_rate) {
            passed = false;
            detail += ", below " + std::to_string(int(access.least_rate)) + " MB/s";
        }
    } else if (passed) {
        detail = "status " + std::to_string(status) + ", header only";
    }
    report.add(access.name, passed, detail);

    // A word never written reads as its address XOR 0xA5A50000 in the SDRAM model.
    if (passed && status == 0 && access.unwritten) {
        int64_t wrong = 0, first_wrong = -1;
        for (int64_t k = 0; k < data_bytes / 4; k++) {
            const uint8_t *word = response + 8 + 4 * k;
            uint32_t value = uint32_t(word[0]) << 24 | uint32_t(word[1]) << 16 | uint32_t(word[2]) << 8 | word[3];
            if (value != ((access.data + uint32_t(k)) ^ 0xA5A50000u)) {
                if (wrong++ == 0)
                    first_wrong = k;
            }
        }
        report.add(access.name + " reads the unwritten pattern", wrong == 0,
                   std::to_string(wrong) + " words wrong" +
                       (wrong ? ", the first at word " + std::to_string(first_wrong) : std::string()));
    }

    if (passed && status == 0 && access.capture)
        check_readback_laps(access, response + 8, data_bytes, header_fs);

    if (passed && status == 0 && access.trace_check >= 0 && access.trace_tail)
        trace_checks[size_t(access.trace_check)].tail.assign(response + 8, response + 8 + data_bytes);
    else if (passed && status == 0 && access.trace_check >= 0)
        check_trace_data(trace_checks[size_t(access.trace_check)], response + 8, data_bytes);
}

void Model::check_trace_data(TraceCheck &check, const uint8_t *data, int64_t bytes)
{
    const std::string name = "trace channel " + std::to_string(check.channel) + " (line " + std::to_string(check.line) + ")";
    for (int v = 0; v < TRACE_VALUES; v++) {
        if (!check.have[v]) {
            report.add(name, false, "a trace register read failed");
            return;
        }
    }
    const uint32_t status = check.values[TRACE_STATUS_VALUE];
    const int64_t ring = trace_ring_words;
    if (check.values[TRACE_RING_VALUE] != uint32_t(ring)) {
        report.add(name + " ring size", false, "TRACE_RING " + std::to_string(check.values[TRACE_RING_VALUE]) +
                                                   ", the build has " + std::to_string(ring));
        return;
    }
    char state[96];
    snprintf(state, sizeof state, "TRACE_STATUS 0x%08X", status);
    if (!(status & 4)) {
        report.add(name + " stopped", false, state);
        return;
    }
    const int member = check.setup.member[check.channel];
    const int64_t expected_bytes = check.blocks > 0 ? int64_t(check.blocks) * 1024 : ring * 4;
    if (member < 0 || bytes != expected_bytes) {
        report.add(name, false, member < 0 ? "channel not selected at the arm" : "blocks not read whole");
        return;
    }

    // Capture, oldest word first. A partial read covers the preset words or the end blocks at the
    // ring's end, if any, and the first B blocks, and the capture must lie inside them.
    const int64_t write = check.values[TRACE_WRITE_VALUE] % ring;
    const bool wrapped = (status >> (4 + check.channel)) & 1;
    const int64_t preset = check.setup.preset;
    const int64_t tail_words = preset > 0 ? preset : int64_t(check.end_blocks) * 256;
    int64_t words = wrapped ? ring : write;
    int64_t oldest = wrapped ? write : 0;
    std::vector<uint8_t> capture;
    if (check.blocks > 0) {
        const int64_t head = bytes / 4;
        std::string wrong;
        if (preset > 0 && !check.setup.preset_taken)
            wrong = "the ring positions were never preset";
        else if (preset > 0 && !wrapped)
            wrong = "not wrapped after the preset";
        else if (tail_words > 0 && !wrapped)
            wrong = "not wrapped, but the ring's end was read";
        else if (tail_words > 0 && int64_t(check.tail.size()) != tail_words * 4)
            wrong = "the ring's end was not read";
        else if (tail_words == 0 && wrapped)
            wrong = "wrapped, but only the ring's start was read";
        else if (write > head || write > ring - tail_words)
            wrong = "write position beyond the blocks read";
        if (!wrong.empty()) {
            report.add(name, false, wrong + ", write position " + std::to_string(write) + ", " + state);
            return;
        }
        words = tail_words + write;
        oldest = (ring - tail_words) % ring;
        capture = check.tail;
        capture.insert(capture.end(), data, data + 4 * write);
    } else {
        capture.resize(size_t(words * 4));
        for (int64_t k = 0; k < words; k++) {
            int64_t word = wrapped ? (write + k) % ring : k;
            memcpy(&capture[size_t(4 * k)], data + 4 * word, 4);
        }
    }
    if (words == 0) {
        report.add(name, false, "empty capture, " + std::string(state));
        return;
    }

    // trigger word, when the trigger fell inside the capture
    const int64_t trigger = check.values[TRACE_TRIGGER_VALUE] % ring;
    const bool triggered = status & 2;
    const int64_t trigger_word = (trigger - oldest + ring) % ring;
    const int64_t trigger_byte = triggered && trigger_word < words ? 4 * trigger_word : -1;

    // Stalls of the controller since the arm. A word lost in one was sent after the stall began,
    // and no later than the side's FIFO time after it ended.
    const TraceSetup &setup = check.setup;
    const int64_t backlog = capture_backlog_fs(setup, check.channel);
    std::vector<const SdramStall *> stalls;
    for (const SdramStall &stall : sdram_stalls)
        if (stall.end_fs > setup.armed_fs && stall.start_fs <= now_fs)
            stalls.push_back(&stall);
    const int gap_limit = check.gaps + GAPS_PER_STALL * int(stalls.size());

    // Find the capture in the member's lane bytes, allowing the gaps of a relock or a stall.
    const std::vector<uint8_t> &lane = lane_bytes[member];
    const std::vector<int64_t> &times = lane_times[member];
    const size_t length = capture.size();
    const size_t key = std::min(MATCH_BYTES, length);
    bool found = false;
    int starts = 0;
    int gaps_used = 0;
    size_t failed_at = 0;
    std::vector<CapturePiece> best;
    // Overhead bytes repeat, so a wrong start can match with a gap. The start with the fewest gaps wins.
    for (size_t start = 0; start + key <= lane.size() && !(found && gaps_used == 0) && starts < MAX_STARTS;
         start++) {
        if (memcmp(&lane[start], &capture[0], key) != 0)
            continue;
        starts++;
        std::vector<CapturePiece> pieces;
        size_t failed = 0;
        if (!follow_capture(lane, capture, start, gap_limit, pieces, failed)) {
            failed_at = std::max(failed_at, failed);
            continue;
        }
        int gaps = int(pieces.size()) - 1;
        if (!found || gaps < gaps_used) {
            found = true;
            gaps_used = gaps;
            best = pieces;
        }
    }
    if (!found) {
        report.add(name + " matches member " + std::to_string(member), false,
                   std::to_string(length) + " bytes, " +
                       (starts ? "differs at byte " + std::to_string(failed_at) + " from each of " +
                                     std::to_string(starts) + " starting points"
                               : std::string("first bytes never sent")));
        return;
    }

    const size_t first = best.front().lane;
    const size_t last = best.back().lane + best.back().length - 1;
    size_t trigger_index = 0;
    std::vector<std::pair<size_t, size_t>> lost;
    for (size_t p = 0; p < best.size(); p++) {
        const CapturePiece &piece = best[p];
        if (trigger_byte >= int64_t(piece.capture) && trigger_byte < int64_t(piece.capture + piece.length))
            trigger_index = piece.lane + size_t(trigger_byte) - piece.capture;
        if (p > 0)
            lost.push_back({best[p - 1].lane + best[p - 1].length, piece.lane});
    }

    // Sort the gaps: whole words sent inside a stall window are an overrun, the rest need gaps N.
    int overrun_gaps = 0, other_gaps = 0;
    std::string gap_list;
    for (const auto &gap : lost) {
        const int64_t from = times[gap.first], to = times[gap.second - 1];
        bool in_stall = false;
        for (const SdramStall *stall : stalls)
            in_stall |= from >= stall->start_fs && to <= stall->end_fs + backlog;
        bool words = (gap.second - gap.first) % 4 == 0;
        overrun_gaps += in_stall && words;
        other_gaps += !(in_stall && words);
        gap_list += ", " + std::to_string(gap.second - gap.first) + " bytes sent from " + us(from) + " to " + us(to);
    }
    report.add(name + " matches member " + std::to_string(member), other_gaps <= check.gaps,
               std::to_string(length) + " bytes sent from " + us(times[first]) + " to " + us(times[last]) + ", " +
                   std::to_string(gaps_used) + " gaps (" + std::to_string(overrun_gaps) + " in a stall) where " +
                   std::to_string(check.gaps) + " outside a stall are allowed" + gap_list);
    check.overrun_gaps = overrun_gaps;

    // overrun from a long stall while the channel ran
    bool overrun_certain = false;
    for (const SdramStall *stall : stalls)
        overrun_certain |= stall->start_fs >= setup.armed_fs &&
                           stall->end_fs - stall->start_fs >= policy::stall_overrun_fifo_times * backlog &&
                           times[first] < stall->start_fs && times[last] > stall->end_fs;
    const bool overrun = status & 8;
    if (overrun_certain || overrun_gaps > 0)
        report.add(name + " overrun in TRACE_STATUS and a gap in the ring", overrun && overrun_gaps > 0,
                   std::string(state) + ", " + std::to_string(overrun_gaps) + " runs of words lost in a stall");
    else if (overrun && stalls.empty())
        report.add(name + " no overrun without a stall", false, state);

    // trigger position against the event byte
    if (triggered && setup.event != TRACE_CLOCK) {
        int64_t low = -1, high = -1;
        if (setup.event == TRACE_HOST) {
            low = setup.force_issued_fs;
            high = setup.force_answered_fs;
        } else if (setup.event == TRACE_LANE) {
            // A lane loss has no event byte, so only the earliest time is known.
            for (const LaneEvent &event : lane_events)
                if (event.member == setup.source && event.event == TRACE_LANE && event.time_fs >= setup.armed_fs) {
                    low = event.time_fs;
                    high = NEVER;
                    break;
                }
        } else {
            for (const LaneEvent &event : lane_events) {
                if (event.member == setup.source && event.event == setup.event && event.time_fs >= setup.armed_fs) {
                    low = high = event.time_fs;
                    if (event.until_fs >= 0)
                        high = event.until_fs;
                    break;
                }
            }
        }
        std::string what = "trigger position " + std::to_string(trigger);
        if (low < 0) {
            report.add(name + " " + what, false, "no trigger event was sent after the arm");
        } else if (trigger_byte < 0) {
            report.add(name + " " + what, false, "outside the capture");
        } else if (high == NEVER) {
            int64_t sent = times[trigger_index];
            report.add(name + " " + what, sent >= low - backlog,
                       "word sent at " + us(sent) + ", " + us(sent - low) + " after the lane loss at " + us(low) +
                           ", allowed from " + us(low - backlog));
        } else {
            int64_t sent = times[trigger_index];
            bool inside = sent >= low - backlog && sent <= high + policy::trace_trigger_late_fs;
            report.add(name + " " + what, inside,
                       "word sent at " + us(sent) + ", event " + us(low) +
                           (high != low ? " to " + us(high) : std::string()) + ", allowed from " +
                           us(low - backlog) + " to " + us(high + policy::trace_trigger_late_fs));
        }
    }

    // write position after the post-trigger count
    if (triggered && !setup.stopped_by_host) {
        int64_t expected = ((trigger + setup.post + 7) / 8 * 8) % ring;
        report.add(name + " stops after TRACE_POST", write == expected,
                   "write position " + std::to_string(write) + ", expected " + std::to_string(expected));
    }
}

// time in which a channel's side fills its capture FIFO
int64_t Model::capture_backlog_fs(const TraceSetup &setup, int channel) const
{
    const int side = setup.member[channel] / LANES_PER_SIDE;
    int channels = 0;
    for (int c = 0; c < 4; c++)
        channels += setup.member[c] >= 0 && setup.member[c] / LANES_PER_SIDE == side;
    return CAPTURE_FIFO_WORDS * 4 * byte_time(side) / std::max(channels, 1);
}

// A burst read beside the capture. Lap k of ring position p holds the member's lane bytes from
// s + 4 (p + k R), where s is the capture's first byte, and a burst never written holds the
// unwritten pattern (lap -1). Every 8-word burst must be wholly one lap, no older than the lap
// that was surely written before the request and no newer than the bytes sent before the last
// data byte.
void Model::check_readback_laps(const HostAccess &access, const uint8_t *data, int64_t bytes, int64_t header_fs)
{
    const std::string name = access.name + " bursts wholly old or new";
    const TraceSetup &setup = trace_setup;
    if (setup.armed_fs != access.low || setup.arm_issued_fs < 0 || setup.arm_answered_fs < 0) {
        report.add(name, false, "the capture was armed again, or its arm not answered, before the read ended");
        return;
    }

    // Once the capture may have stopped, the laps after its last word are never written, so the
    // read must end while the capture runs.
    bool may_stop = setup.stopped_by_host || (setup.force_issued_fs >= 0 && setup.force_issued_fs <= now_fs) ||
                    setup.event == TRACE_CLOCK;
    for (const LaneEvent &event : lane_events)
        may_stop |= setup.event != TRACE_HOST && event.event == setup.event && event.member == setup.source &&
                    event.time_fs >= setup.armed_fs && event.time_fs <= now_fs;
    if (may_stop) {
        report.add(name, false, "a trigger or stop may have come before the read ended, so the laps are not known");
        return;
    }

    const int channel = int(access.data >> 21 & 3);
    const int64_t ring = trace_ring_words;
    const int64_t first_position = int64_t(access.data) & ((int64_t(1) << 21) - 1);
    const int64_t backlog = capture_backlog_fs(setup, channel);
    const std::vector<uint8_t> &lane = lane_bytes[access.member];
    const std::vector<int64_t> &times = lane_times[access.member];
    const int64_t sent = int64_t(lane.size());
    const int64_t bursts = bytes / 32;

    auto word_at = [&](int64_t j, int w) {
        const uint8_t *word = data + 32 * j + 4 * w;
        return uint32_t(word[0]) << 24 | uint32_t(word[1]) << 16 | uint32_t(word[2]) << 8 | word[3];
    };
    auto never_written = [&](int64_t j, int w) {
        const uint32_t address = uint32_t(channel) << 21 | uint32_t(first_position + 8 * j + w);
        return word_at(j, w) == (address ^ 0xA5A50000u);
    };
    auto index_at = [&](int64_t time) {
        return int64_t(std::lower_bound(times.begin(), times.end(), time) - times.begin());
    };

    // first byte of the capture, from the first burst found in the lane bytes
    const int64_t start_low = index_at(setup.arm_issued_fs - backlog);
    const int64_t start_high = index_at(setup.arm_answered_fs + backlog);
    int64_t start = -1;
    for (int64_t j = 0; j < bursts && start < 0; j++) {
        const int64_t position = first_position + 8 * j;
        for (int64_t lap = 0; start < 0; lap++) {
            const int64_t low = start_low + 4 * (position + lap * ring);
            if (low + 32 > sent)
                break;
            const int64_t high = std::min(start_high + 4 * (position + lap * ring), sent - 32);
            for (int64_t i = low; i <= high; i++) {
                if (memcmp(&lane[size_t(i)], data + 32 * j, 32) == 0) {
                    start = i - 4 * (position + lap * ring);
                    break;
                }
            }
        }
    }
    auto lap_index = [&](int64_t position, int64_t lap) { return start + 4 * (position + lap * ring); };

    // lap of each burst
    int64_t wrong = 0, stale = 0, early = 0, read_before = 0, read_after = 0;
    std::string first_wrong, first_late;
    std::vector<std::pair<int64_t, int64_t>> runs;  // first position and lap of each run of bursts
    for (int64_t j = 0; j < bursts; j++) {
        const int64_t position = first_position + 8 * j;
        int64_t lap = -2;
        bool unwritten = true;
        for (int w = 0; w < 8; w++)
            unwritten &= never_written(j, w);
        if (unwritten)
            lap = -1;
        for (int64_t k = 0; lap == -2 && start >= 0 && lap_index(position, k) + 32 <= sent; k++)
            if (memcmp(&lane[size_t(lap_index(position, k))], data + 32 * j, 32) == 0)
                lap = k;

        // a mix: the lap of each word
        if (lap == -2) {
            if (wrong++ == 0) {
                first_wrong = "position " + std::to_string(position) + " has words of laps";
                for (int w = 0; w < 8; w++) {
                    std::string word_lap = never_written(j, w) ? "-1" : "?";
                    for (int64_t k = 0; word_lap == "?" && start >= 0 && lap_index(position + w, k) + 4 <= sent; k++)
                        if (memcmp(&lane[size_t(lap_index(position + w, k))], data + 32 * j + 4 * w, 4) == 0)
                            word_lap = std::to_string(k);
                    first_wrong += " " + word_lap;
                }
            }
            continue;
        }
        if (runs.empty() || runs.back().second != lap)
            runs.push_back({position, lap});

        // The bytes of this lap were sent before the read ended, and those of the next lap were not
        // surely in the ring before the request.
        if (lap >= 0 && times[size_t(lap_index(position, lap))] > now_fs && early++ == 0)
            first_late = "position " + std::to_string(position) + " holds bytes sent after the read";
        if (lap >= 0 && times[size_t(lap_index(position, lap))] >= access.issued_fs)
            read_after++;
        const int64_t next = lap_index(position, lap + 1);
        if (start >= 0 && next + 32 <= sent) {
            const int64_t next_sent = times[size_t(next + 31)];
            if (next_sent + 2 * backlog < access.issued_fs) {
                if (stale++ == 0 && first_late.empty())
                    first_late = "position " + std::to_string(position) + " reads lap " + std::to_string(lap) +
                                 ", but lap " + std::to_string(lap + 1) + " was sent by " + us(next_sent);
            } else if (next_sent <= now_fs) {
                read_before++;
            }
        }
    }

    std::string detail = std::to_string(bursts) + " bursts from position " + std::to_string(first_position);
    for (size_t r = 0; r < runs.size() && r < 8; r++)
        detail += (r ? ", " : ": ") + std::string("lap ") + std::to_string(runs[r].second) + " from " +
                  std::to_string(runs[r].first);
    if (runs.size() > 8)
        detail += ", " + std::to_string(runs.size() - 8) + " more runs";
    detail += ", " + std::to_string(wrong) + " mixed or foreign, " + std::to_string(stale) + " stale, " +
              std::to_string(early) + " from bytes sent after the read";
    if (!first_wrong.empty())
        detail += ", the first at " + first_wrong;
    if (!first_late.empty())
        detail += ", " + first_late;
    report.add(name, wrong == 0 && stale == 0 && early == 0, detail);

    char text[200];
    snprintf(text, sizeof text,
             "%lld bursts read before the capture wrote them while the read ran, %lld written after the request "
             "and read after, response from %s to %s",
             (long long)read_before, (long long)read_after, us(header_fs).c_str(), us(now_fs).c_str());
    report.add(access.name + " meets the capture's writes", start >= 0 && read_before + read_after > 0, text);
}

}  // namespace vcat
