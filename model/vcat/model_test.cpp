// Self-tests of the bit-exact model

// The testbench build compiles every file of this folder into the simulator, whose own main
// would clash with ours, so the file is left empty when Verilator's make flags are set.
#ifndef VM_SC

#include <cmath>
#include <cstdio>
#include <string>
#include <vector>

#include "loopback.h"
#include "model.h"
#include "vcat_model.h"

using namespace vcat;

namespace {

int passed = 0, failed = 0;

void expect(bool condition, const std::string &name, const std::string &detail = "")
{
    printf("%s  %s%s%s\n", condition ? "PASS" : "FAIL", name.c_str(), detail.empty() ? "" : ": ", detail.c_str());
    (condition ? passed : failed)++;
}

bool build(Model &model, const std::string &text)
{
    std::string error;
    model.scenario.path = "inline";
    if (!model.scenario.parse_text(text, error) || !model.setup(error)) {
        printf("scenario error: %s\n", error.c_str());
        return false;
    }
    return true;
}

// Bits of one lane turned back into frames with the receiver's fill rule
struct Framer {
    int frame_bytes = 256;
    uint64_t shift = 0;
    bool locked = false;
    int bits = 0, pos = 0, fill = 0;
    std::vector<uint8_t> current;
    std::vector<std::vector<uint8_t>> frames;
    std::vector<int> fills;
    std::vector<int64_t> starts;
    int64_t frame_start = 0;

    void bit(int value, int64_t now)
    {
        shift = shift << 1 | uint64_t(value);
        if (!locked) {
            if ((shift & 0xFFFFFFFFFFFFULL) == 0xF6F6F6282828ULL) {
                locked = true;
                bits = 0;
                current = {0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28};
                pos = 6;
            }
            return;
        }
        if (++bits < 8)
            return;
        bits = 0;
        uint8_t byte = uint8_t(shift);
        if (pos >= frame_bytes) {
            if (byte == 0 && fill < 2) {
                fill++;
                return;
            }
            fills.push_back(fill);
            fill = 0;
            pos = 0;
            current.clear();
            frame_start = now;
        }
        current.push_back(byte);
        if (++pos == frame_bytes) {
            frames.push_back(current);
            starts.push_back(frame_start);
        }
    }
};

void run_edges(Model &model, int64_t count, std::vector<Framer> *framers, int64_t *time = nullptr)
{
    int64_t edge[2] = {time ? time[0] : 0, time ? time[1] : 0};
    for (int64_t k = 0; k < count; k++) {
        int side = edge[0] <= edge[1] ? 0 : 1;
        int bits = model.member_bits(side, edge[side]);
        if (framers)
            for (int lane = 0; lane < 8; lane++)
                (*framers)[size_t(side * 8 + lane)].bit((bits >> lane) & 1, edge[side]);
        edge[side] += model.sides[side].half_period_fs;
    }
    if (time) {
        time[0] = edge[0];
        time[1] = edge[1];
    }
}

void test_crc_and_gmp()
{
    const char *check = "123456789";
    expect(crc8(reinterpret_cast<const uint8_t *>(check), 9) == 0xF4, "CRC-8 check value 0xF4");

    // worked example of the member interface
    std::vector<int> data;
    for (int j = 1; j <= 8; j++)
        if (gmp_is_data(j, 5, 8))
            data.push_back(j);
    expect(data == std::vector<int>({2, 4, 5, 7, 8}), "GMP positions for P 8 and Cn 5");

    bool inverse = true;
    for (int m = 1; m <= 16 && inverse; m++) {
        int64_t p = m * 192;
        for (int64_t cn = 1; cn <= p && inverse; cn += 1 + cn / 7) {
            for (int64_t c = 0; c < cn; c++) {
                int64_t j = gmp_position(c, cn, p);
                if (j < 1 || j > p || !gmp_is_data(j, cn, p) || j * cn / p != c + 1) {
                    inverse = false;
                    break;
                }
            }
        }
    }
    expect(inverse, "GMP position of every client byte is a data position, in order");

    uint64_t word = reverse_word(0x8001, 0x5, 0xA, 0x7E);
    uint8_t body[5] = {uint8_t(word >> 40), uint8_t(word >> 32), uint8_t(word >> 24), uint8_t(word >> 16),
                       uint8_t(word >> 8)};
    expect((word >> 48) == 0xF628 && crc8(body, 5) == uint8_t(word) && ((word >> 32) & 0xFFFF) == 0x8001 &&
               ((word >> 28) & 15) == 5 && ((word >> 24) & 15) == 0xA && ((word >> 16) & 255) == 0x7E,
           "reverse overhead word fields and CRC");
}

void test_parser()
{
    Scenario good;
    std::string error;
    expect(good.parse_text("frame_columns 64\ngroup 0 rate 10\nmember 3 group 0 sq 0\nclient 0 lanes 1\n"
                           "at 5 provision\nat 6 read 0x1000 equals 0x100\n",
                           error),
           "scenario parses", error);
    const char *bad[] = {"at 5 frobnicate\n", "group 0\nmember 1 group 0\nat 9 provision\nat 5 provision\n",
                         "member 3 group 9\n", "member 3 group 1\n", "frame_columns 8\n", "side left ppm 150\n",
                         "group 0 rate\n", "at 5 grow 0\n"};
    for (const char *text : bad) {
        Scenario scenario;
        std::string why;
        bool accepted = scenario.parse_text(text, why);
        std::string line(text);
        line.erase(line.find_last_not_of('\n') + 1);
        for (char &c : line)
            if (c == '\n')
                c = '|';
        expect(!accepted, "scenario rejected: " + line, why);
    }
}

void test_framing()
{
    Model model;
    if (!build(model, "frame_columns 64\nseed 5\ngroup 0 rate 50 lcas\nmember 0 group 0 sq 0\n"
                      "member 1 group 0 sq 1 delay 77\nmember 2 group 0 idle\n"))
        return expect(false, "framing scenario");
    std::vector<Framer> framers(16);
    run_edges(model, 2 * 8 * 257 * 45, &framers);
    const Framer &lane = framers[1];

    bool sizes = !lane.frames.empty(), fas = true, mfas = true, psi = true, jc = true, fill = true;
    for (size_t f = 0; f < lane.frames.size(); f++) {
        const std::vector<uint8_t> &frame = lane.frames[f];
        sizes &= frame.size() == 256;
        fas &= frame[0] == 0xF6 && frame[1] == 0xF6 && frame[2] == 0xF6 && frame[3] == 0x28 && frame[4] == 0x28 &&
               frame[5] == 0x28;
        if (f > 0)
            mfas &= frame[6] == uint8_t(lane.frames[f - 1][6] + 1);
        psi &= frame[3 * 64 + 14] == 0x08;
        uint8_t code[2] = {frame[15], frame[64 + 15]};
        jc &= crc8(code, 2) == frame[128 + 15] && (frame[15] & 0xC0) == 0;
    }
    for (int value : lane.fills)
        fill &= value >= 0 && value <= 2;
    expect(sizes && lane.frames.size() >= 40, "frames re-framed from the lane bits",
           std::to_string(lane.frames.size()) + " frames");
    expect(fas, "FAS in every frame");
    expect(mfas, "MFAS counts by one");
    expect(psi, "PSI is 0x08");
    expect(jc, "JC CRC good and Cn within 14 bits");
    expect(fill, "fill of 0 to 2 bytes between frames");

    // VCOH packets on the active and the idle member
    bool crc = true, fields = true;
    int packets = 0;
    for (int member : {1, 2}) {
        const Framer &framer = framers[size_t(member)];
        for (size_t f = 0; f + 3 < framer.frames.size(); f++) {
            if (framer.frames[f][6] % 4 != 0)
                continue;
            uint8_t packet[12];
            for (int k = 0; k < 4; k++)
                for (int row = 0; row < 3; row++)
                    packet[k * 3 + row] = framer.frames[f + size_t(k)][size_t(row * 64 + 14)];
            crc &= crc8(packet, 11) == packet[11];
            int ctrl = packet[1] >> 4, sq = packet[1] & 15;
            fields &= member == 1 ? (ctrl == CTRL_EOS && sq == 1) : ctrl == CTRL_IDLE;
            packets++;
        }
    }
    expect(crc && packets > 10, "VCOH CRC good", std::to_string(packets) + " packets");
    expect(fields, "CTRL and SQ as provisioned (EOS on the highest SQ, IDLE on the idle member)");
}

void test_mfas_injection()
{
    Model model;
    if (!build(model, "frame_columns 64\nseed 9\ngroup 0 rate 50 lcas\nmember 0 group 0 sq 0\n"
                      "member 1 group 0 sq 1 delay 40\nat 1 provision\nat 10 mfas_errors 0 3 gap 2\n"
                      "at 10 mfas_errors 1 3 gap 0\n"))
        return expect(false, "MFAS injection scenario");
    std::vector<Framer> framers(16);
    run_edges(model, 2 * 8 * 257 * 45, &framers);

    // errored frames by their distance from the MFAS count of the first frame
    std::vector<size_t> errored[2];
    bool fas = true;
    for (int member : {0, 1}) {
        const Framer &lane = framers[size_t(member)];
        for (size_t f = 0; f < lane.frames.size(); f++) {
            const std::vector<uint8_t> &frame = lane.frames[f];
            fas &= frame[0] == 0xF6 && frame[5] == 0x28;
            if (frame[6] != uint8_t(lane.frames[0][6] + f))
                errored[member].push_back(f);
        }
    }
    auto spacing = [](const std::vector<size_t> &frames, size_t step) {
        bool even = frames.size() == 3;
        for (size_t k = 1; even && k < frames.size(); k++)
            even = frames[k] - frames[k - 1] == step;
        return even;
    };
    expect(fas, "FAS stays good under MFAS errors");
    expect(spacing(errored[0], 3), "gap 2 errors every third MFAS", std::to_string(errored[0].size()) + " errored");
    expect(spacing(errored[1], 1), "gap 0 errors consecutive MFAS", std::to_string(errored[1].size()) + " errored");

    // predicted counts, the third error in a row falling while the framer hunts
    int64_t mfas[2] = {0, 0}, oof[2] = {0, 0};
    bool exact = true;
    for (const CounterEvent &event : model.counter_events) {
        if (event.member > 1 || (event.counter != 3 && event.counter != 9))
            continue;
        exact &= event.low == event.high;
        (event.counter == 3 ? mfas : oof)[event.member] += event.high;
    }
    expect(exact && mfas[0] == 3 && oof[0] == 0, "isolated MFAS errors counted, no out of frame",
           std::to_string(mfas[0]) + " MFAS, " + std::to_string(oof[0]) + " OOF");
    expect(exact && mfas[1] == 2 && oof[1] == 1, "three MFAS errors in a row count two and one out of frame",
           std::to_string(mfas[1]) + " MFAS, " + std::to_string(oof[1]) + " OOF");
}

void test_worked_example()
{
    Model model;
    if (!build(model, "frame_columns 17\nseed 9\ngroup 0 rate 1 lcas\nmember 0 group 0 sq 0 offset 0\n"
                      "member 1 group 0 sq 1 offset 0\n"))
        return expect(false, "worked example scenario");
    Group &group = model.groups[0];
    group.cn_mean_fixed = uint64_t(5) << 32;
    group.cn_accumulator = 0;
    std::vector<Framer> framers(16);
    for (Framer &framer : framers)
        framer.frame_bytes = 68;
    run_edges(model, 2 * 8 * 69 * 20, &framers);

    bool match = false;
    for (size_t f = 0; f < framers[0].frames.size() && !match; f++) {
        const std::vector<uint8_t> &first = framers[0].frames[f];
        // MFAS repeats every 256 frames, so the newest frame with it is the one on the lane
        for (auto it = group.frames.rbegin(); it != group.frames.rend(); ++it) {
            const FrameInfo &info = *it;
            if (uint8_t(info.mfi) != first[6] || info.cn != 5 || info.m != 2)
                continue;
            const std::vector<uint8_t> *second = nullptr;
            for (const std::vector<uint8_t> &other : framers[1].frames)
                if (other[6] == first[6])
                    second = &other;
            if (!second)
                continue;
            auto c = [&](int i) { return source_byte(model.client_seed(0), info.client_start + i); };
            auto at = [](const std::vector<uint8_t> &frame, int k) { return frame[size_t(k * 17 + 16)]; };
            match = at(first, 0) == 0 && at(first, 1) == 0 && at(first, 2) == c(2) && at(first, 3) == c(3) &&
                    at(*second, 0) == c(0) && at(*second, 1) == c(1) && at(*second, 2) == 0 && at(*second, 3) == c(4);
            break;
        }
    }
    expect(match, "worked example: SQ 0 carries stuff, stuff, c2, c3 and SQ 1 carries c0, c1, stuff, c4");
}

void test_fill_rates()
{
    for (int sign : {1, -1}) {
        Model model;
        std::string text = "frame_columns 64\nside left ppm " + std::to_string(100 * sign) + "\ngroup 0 ppm " +
                           std::to_string(-100 * sign) + " rate 30\nmember 0 group 0 sq 0\n";
        if (!build(model, text))
            return expect(false, "fill scenario");
        std::vector<Framer> framers(16);
        run_edges(model, 2 * 8 * 257 * 400, &framers);
        const Framer &lane = framers[0];
        double sum = 0;
        for (size_t k = 10; k < lane.fills.size(); k++)
            sum += lane.fills[k];
        double measured = sum / double(lane.fills.size() - 10);
        double wanted = double(model.groups[0].period_fs) / double(model.byte_time(0)) - 256;
        char detail[96];
        snprintf(detail, sizeof detail, "%.4f measured, %.4f expected", measured, wanted);
        expect(std::fabs(measured - wanted) < 0.01, std::string("mean fill with the lane ") +
                                                        (sign > 0 ? "fast" : "slow") + " against the source",
               detail);
    }

    // both sides 200 ppm apart keep the same frame rate
    Model model;
    if (!build(model, "frame_columns 64\nside left ppm 100\nside right ppm -100\ngroup 0 ppm 30 rate 30\n"
                      "member 0 group 0 sq 0\nmember 8 group 0 sq 1\n"))
        return expect(false, "drift scenario");
    std::vector<Framer> framers(16);
    run_edges(model, 2 * 8 * 257 * 350, &framers);
    int64_t left = int64_t(framers[0].frames.size()), right = int64_t(framers[8].frames.size());
    int64_t worst = 0;
    for (size_t k = 0; k < framers[0].starts.size() && k < framers[8].starts.size(); k++) {
        int64_t gap = framers[0].starts[k] - framers[8].starts[k];
        worst = std::max(worst, gap < 0 ? -gap : gap);
    }
    expect(std::llabs(left - right) <= 1 && worst < 3 * model.byte_time(0),
           "members on sides 200 ppm apart keep the group's frame timing",
           std::to_string(left) + " and " + std::to_string(right) + " frames, worst start difference " +
               std::to_string(worst / 1000000) + " ns");

    // forced extremes, and lockstep of members a whole number of frames apart
    Model extremes;
    if (!build(extremes, "frame_columns 64\ngroup 0 rate 30\nmember 0 group 0 sq 0 offset 1\n"
                         "member 1 group 0 sq 1 delay 15360 offset 1\nat 1 fill_extremes 0 40\n"))
        return expect(false, "extremes scenario");
    std::vector<Framer> lanes(16);
    run_edges(extremes, 2 * 8 * 257 * 100, &lanes);
    int zero = 0, two = 0;
    for (int value : lanes[0].fills) {
        zero += value == 0;
        two += value == 2;
    }
    expect(zero >= 10 && two >= 10, "fill_extremes gives fill 0 and 2",
           std::to_string(zero) + " zeros, " + std::to_string(two) + " twos");
    bool same = lanes[0].fills.size() > 50;
    for (size_t k = 0; k < lanes[0].fills.size() && k < lanes[1].fills.size(); k++)
        same &= lanes[0].starts[k] == lanes[1].starts[k];
    expect(same, "members 60 frames apart on one side start frames on the same edge");
}

void test_handshake()
{
    Model model;
    if (!build(model, "frame_columns 64\ngroup 0 rate 20 lcas\nmember 0 group 0 sq 0\nmember 1 group 0 sq 1\n"
                      "member 2 group 0 idle\nclient 0 lanes 3\nat 1 provision\nat 30 grow 0 2\n"))
        return expect(false, "handshake scenario");
    Group &group = model.groups[0];
    int64_t time[2] = {0, 0};
    auto packet_after = [&](int64_t from) -> const FrameInfo * {
        for (const FrameInfo &info : group.frames)
            if (info.n % 4 == 0 && info.generated_fs > from)
                return &info;
        return nullptr;
    };
    auto word = [&](uint16_t mst, int ack) { model.reverse(0, reverse_word(mst, ack, 1, 0), time[0]); };

    word(0xFFFF, 0);
    run_edges(model, 2 * 8 * 257 * 10, nullptr, time);
    const FrameInfo *add = packet_after(30 * FS_PER_US);
    expect(add && add->packet_ctrl[2] == CTRL_ADD && add->packet_sq[2] == 2 && add->packet_ctrl[1] == CTRL_EOS,
           "grow sends ADD with SQ m on the new member");

    int64_t waited = time[0];
    word(0xFFFF, 0);
    run_edges(model, 2 * 8 * 257 * 12, nullptr, time);
    const FrameInfo *still = packet_after(waited);
    expect(still && still->packet_ctrl[2] == CTRL_ADD && group.hs_state == HS_ADD_SENT,
           "line card waits for MST OK before EOS");

    int64_t ok = time[0];
    word(0xFFF8, 0);
    run_edges(model, 2 * 8 * 257 * 10, nullptr, time);
    const FrameInfo *eos = packet_after(ok);
    bool moved = false;
    for (const FrameInfo &info : group.frames)
        if (eos && info.n >= eos->n + 4 && info.n < eos->n + 8)
            moved = info.m == 3 && info.member_at_sq[2] == 2;
    expect(eos && eos->packet_ctrl[2] == CTRL_EOS && eos->packet_ctrl[1] == CTRL_NORM && eos->packet_sq[2] == 2,
           "after MST OK the new member sends EOS and the old EOS member NORM");
    expect(moved, "payload of the next packet spreads over m + 1 members");

    word(0xFFF8, 1);
    expect(group.hs_state == HS_IDLE && model.report.checks()[size_t(group.hs_check)].passed,
           "RS-Ack toggle completes the grow");

    // shrink the member with SQ 0
    group.resize_queue.push_back({false, 0, time[0]});
    int64_t shrink = time[0];
    run_edges(model, 2 * 8 * 257 * 10, nullptr, time);
    const FrameInfo *idle = packet_after(shrink);
    expect(idle && idle->packet_ctrl[0] == CTRL_IDLE && idle->packet_sq[1] == 0 && idle->packet_ctrl[1] == CTRL_NORM &&
               idle->packet_sq[2] == 1 && idle->packet_ctrl[2] == CTRL_EOS,
           "shrink sends IDLE and renumbers the members above");
    expect(group.hs_state == HS_WAIT_ACK, "shrink waits for RS-Ack");
}

// HELD predictions of a failed idle member, with the client's run standing in for alignment
void test_held()
{
    const std::string base = "frame_columns 64\ngroup 0 rate 60 lcas\nmember 0 group 0 sq 0 delay 0\n"
                             "member 1 group 0 sq 1 delay 300\nmember 9 group 0 idle delay 800\nclient 0 lanes 3\n"
                             "at 20 provision\n";
    const int64_t us = FS_PER_US;
    auto aligned = [](Model &model) {
        model.clients[0].state = CLIENT_RUN;
        model.clients[0].run_since_fs = 200 * FS_PER_US;
    };

    int64_t delays[3] = {800, 1000, 850};
    unsigned wanted[3] = {1, 4, 5};
    const char *names[3] = {"same delay is readmitted", "200 bytes later is held out with HELD 2",
                            "within the band either outcome is allowed"};
    for (int k = 0; k < 3; k++) {
        Model model;
        std::string text = base + "at 300 member_off 9\nat 450 member_on 9 delay " + std::to_string(delays[k]) + "\n";
        if (!build(model, text))
            return expect(false, "held scenario");
        model.advance(250 * us);
        aligned(model);
        model.advance(400 * us);
        bool out = model.held[9].mode == HELD_OUT && model.held_allowed(9, 400 * us) == 2;
        model.advance(460 * us);
        expect(out && model.held_allowed(9, 800 * us) == wanted[k], std::string("held-out member: ") + names[k],
               "HELD mask " + std::to_string(model.held_allowed(9, 800 * us)));
    }

    // The latest member (800, next 300) out from 300 us: the hold is whole until about 640 us and
    // the reader has closed up by the return time, about 740 us.
    Model late;
    if (!build(late, "end 1500\n" + base + "at 300 member_off 9\nat 800 member_on 9\n"))
        return expect(false, "late return scenario");
    late.advance(250 * us);
    aligned(late);
    late.advance(700 * us);
    int64_t returned = late.held_return_fs(0, 700 * us);
    bool kept = late.held_carry_fs(0, 800, 16, 700 * us) >= 0;
    bool left = late.held_carry_fs(0, 800, 16, 780 * us) < 0;
    expect(returned > 720 * us && returned < 770 * us && kept && left,
           "the held place counts for latency until the return time",
           "return time " + std::to_string(returned / us) + " us, held place " + (kept ? "kept" : "lost") +
               " at 700 us and " + (left ? "left" : "kept") + " at 780 us");
    late.advance(810 * us);
    unsigned held_two = late.held_allowed(9, 900 * us);
    late.advance(1250 * us);
    bool reformed = false;
    for (const Disturbance &event : late.clients[0].disturbances)
        reformed |= event.what.find("re-formation") != std::string::npos && event.start_fs >= 1120 * us &&
                    event.end_fs <= 1210 * us;
    expect(held_two == 4 && reformed && late.held_allowed(9, 1250 * us) == 1,
           "after the return time the same delay shows HELD 2 and re-forms the group 328 us later",
           "HELD mask " + std::to_string(held_two) + (reformed ? ", re-formed" : ", no re-formation"));

    // The same member lost with its side's clock: the reader waits for it until it is excluded, so
    // 2 us of writing on the left (90 bytes) put the return time about 47 us later, near 771 us.
    Model stopped;
    if (!build(stopped, "end 1500\n" + base + "at 300 clock_stop right\n"))
        return expect(false, "stopped clock scenario");
    stopped.advance(250 * us);
    aligned(stopped);
    stopped.advance(400 * us);
    int64_t stopped_return = stopped.held_return_fs(0, 400 * us);
    expect(stopped.held[9].mode == HELD_OUT && stopped_return > 760 * us && stopped_return < 785 * us,
           "a stopped side's wait before the exclusion counts in the return time",
           "return time " + std::to_string(stopped_return / us) + " us");

    Model between;
    if (!build(between, "end 1500\n" + base + "at 300 member_off 9\nat 700 member_on 9\n"))
        return expect(false, "catch-up return scenario");
    between.advance(250 * us);
    aligned(between);
    between.advance(710 * us);
    expect(between.held_allowed(9, 800 * us) == 5, "a return during the catch-up allows either outcome",
           "HELD mask " + std::to_string(between.held_allowed(9, 800 * us)));

    // skew limit on both sides
    Model ahead;
    if (!build(ahead, "end 1500\nframe_columns 64\ngroup 0 rate 60 lcas\nmember 0 group 0 sq 0 delay 15500\n"
                      "member 1 group 0 sq 1 delay 15600\nmember 9 group 0 idle delay 15000\nclient 0 lanes 3\n"
                      "at 20 provision\nat 600 member_off 9\nat 700 member_on 9 delay 0\n"))
        return expect(false, "ahead scenario");
    ahead.advance(550 * us);
    aligned(ahead);
    ahead.advance(710 * us);
    expect(ahead.held_allowed(9, 1200 * us) == 8, "a return beyond the skew limit ahead waits with HELD 3",
           "HELD mask " + std::to_string(ahead.held_allowed(9, 1200 * us)));

    Model behind;
    if (!build(behind, "end 1500\n" + base + "at 300 member_off 9\nat 400 member_on 9 delay 15500\n"))
        return expect(false, "behind scenario");
    behind.advance(250 * us);
    aligned(behind);
    behind.advance(800 * us);
    bool any_reform = false;
    for (const Disturbance &event : behind.clients[0].disturbances)
        any_reform |= event.what.find("re-formation") != std::string::npos;
    expect(behind.held_allowed(9, 800 * us) == 4 && !any_reform,
           "a return beyond the skew limit behind shows HELD 2 and re-forms nothing",
           "HELD mask " + std::to_string(behind.held_allowed(9, 800 * us)));

    // failure while VCOH errors keep the group from aligning
    Model early;
    if (!build(early, base + "at 20 vcoh_errors 0 12\nat 100 member_off 9\nat 300 member_on 9\n"))
        return expect(false, "early scenario");
    early.advance(150 * us);
    bool open = false;
    for (const Disturbance &event : early.clients[0].disturbances)
        open |= event.member == 9 && event.end_fs == NEVER;
    early.advance(310 * us);
    bool closed = true;
    for (const Disturbance &event : early.clients[0].disturbances)
        closed &= !(event.member == 9 && event.end_fs == NEVER);
    expect(early.held[9].mode == HELD_EARLY && open && closed && early.held_allowed(9, 200 * us) == 1,
           "failure before alignment drops the group until the member is back");

    // a drop of the group clears HELD, and the member is in the next start
    Model reform;
    if (!build(reform, base + "at 300 member_off 9\nat 400 member_on 9 delay 1200\nat 600 fas_errors 0 5\n"))
        return expect(false, "re-form scenario");
    reform.advance(250 * us);
    aligned(reform);
    reform.advance(590 * us);
    unsigned before = reform.held_allowed(9, 590 * us);
    reform.advance(610 * us);
    expect(before == 4 && reform.held_allowed(9, 700 * us) == 1, "a drop for another cause takes the member back",
           "HELD mask " + std::to_string(before) + " then " + std::to_string(reform.held_allowed(9, 700 * us)));

    // MEMBER_STATUS answers that the check must refuse
    HostAccess access;
    access.member = 9;
    std::string detail;
    reform.now_fs = 590 * us;
    expect(reform.evaluate_member(access, 0x000050F1, detail) && !reform.evaluate_member(access, 0x00000053, detail) &&
               !reform.evaluate_member(access, 0x000050F3, detail) && !reform.evaluate_member(access, 0x000070F1, detail),
           "check_member takes HELD 2 and refuses HELD 0, MST OK while held out and HELD 3");
}

// A capture that loses words in two runs with one word kept between them, as at the end of a
// stall, and captures that no gaps can explain
void test_capture_gaps()
{
    std::vector<uint8_t> lane(4000);
    uint32_t state = 1;
    for (uint8_t &byte : lane) {
        state = state * 1103515245u + 12345u;
        byte = uint8_t(state >> 16);
    }
    auto capture_of = [&](std::initializer_list<std::pair<size_t, size_t>> spans) {
        std::vector<uint8_t> capture;
        for (const auto &span : spans)
            capture.insert(capture.end(), lane.begin() + long(span.first), lane.begin() + long(span.second));
        return capture;
    };
    std::vector<CapturePiece> pieces;
    size_t failed_at = 0;

    std::vector<uint8_t> split = capture_of({{100, 1000}, {2000, 2004}, {2012, 3000}});
    bool followed = follow_capture(lane, split, 100, 8, pieces, failed_at);
    expect(followed && pieces.size() == 3 && pieces[1].lane == 2000 && pieces[1].length == 4 && pieces[2].lane == 2012,
           "a capture with one word kept between two runs of lost words is followed",
           std::to_string(pieces.size() - 1) + " gaps");
    expect(!follow_capture(lane, split, 100, 1, pieces, failed_at), "the two runs need two gaps");

    std::vector<uint8_t> wrong = split;
    wrong[900] ^= 0x5A;
    expect(!follow_capture(lane, wrong, 100, 8, pieces, failed_at), "the kept word changed fails",
           "differs at byte " + std::to_string(failed_at));

    std::vector<uint8_t> early = capture_of({{100, 1000}, {500, 504}, {2012, 3000}});
    expect(!follow_capture(lane, early, 100, 8, pieces, failed_at), "a kept word sent before the gap fails");

    std::vector<uint8_t> twice = capture_of({{100, 1000}, {996, 1000}, {1000, 3000}});
    expect(!follow_capture(lane, twice, 100, 8, pieces, failed_at), "a word written twice fails");
}

// CLIENT_CONFIG writes decided by the lane rules, and the lane owners after the writes taken
void test_lane_rules()
{
    Model model;
    if (!build(model, "frame_columns 64\n"))
        return;
    auto code = [&](int client, uint32_t data) {
        HostAccess access;
        access.write = true;
        access.address = uint16_t(0x1200 + 16 * client);
        access.data = data;
        model.client_config_issued(access, 0);
        return access.client_taken == 1 ? 0 : __builtin_ctz(access.client_reasons);
    };
    auto owner = [&](int lane) { return int(model.lane_owners.back().owner[lane]); };

    code(0, 0x80000200);
    expect(code(0, 0x80000302) == 1 && model.client_register[0] == 0x80000200 && model.refusal_count[0] == 1,
           "an enabled client's lanes moved by a write that keeps the enable: code 1, register kept");
    expect(code(0, 0x00000302) == 0 && model.client_register[0] == 0x00000302,
           "the same move with the enable cleared is taken");
    expect(owner(2) == 0 && owner(4) == 0 && owner(0) == -1, "a disabled client holds its new range");

    expect(code(3, 0x0000020E) == 0 && owner(14) == 3 && owner(15) == 3,
           "a range written with the enable clear to a client never enabled is held");
    expect(code(1, 0x8000030D) == 2 && code(1, 0x0000030D) == 2, "a range over a disabled client's lanes: code 2");

    code(1, 0x80000000);
    expect(code(1, 0x80000206) == 1, "lanes written to a client enabled with a lane count of 0: code 1");
    expect(code(1, 0x00000206) == 0 && code(1, 0x80000206) == 0 && owner(6) == 1,
           "the lanes taken with the enable clear, then the enable alone");
    expect(code(1, 0x80001001) == 1 && model.refusal_reasons[1] == 2,
           "a write that breaks codes 1, 2 and 3 is recorded with code 1");
    expect(code(2, 0x0000110F) == 2, "code 2 ahead of code 3");
    expect(code(3, 0x00000000) == 0 && owner(14) == -1 && code(2, 0x0000110F) == 3,
           "code 3 alone once client 3 gives up lanes 14 and 15");
}

void test_loopback(const std::string &cases)
{
    const char *clean[] = {"basic_three_members", "four_groups", "drift_100ppm", "skew_15360_accept",
                           "skew_15361_reject", "skew_16member_14387", "member_late_in_frame", "multiframe_apart",
                           "resize_grow_shrink", "fas_errors_and_stalls", "resize_active_fails_between_packets",
                           "resize_fail_recover_across_apply", "resize_no_ack_on_failure", "resize_eos_member_fails",
                           "resize_regrow_after_dnu", "resize_change_before_ack", "resize_apply_same_packet",
                           "resize_grow_one_frame_off", "resize_cn_at_capture_distance", "mfas_errors",
                           "restart_after_squelch"};
    for (const char *name : clean) {
        Loopback loopback;
        int result = loopback.run(cases + "/" + name + ".scn", true);
        expect(result == 0, std::string("ideal receiver passes ") + name,
               result < 0 ? "cannot open" : std::to_string(result) + " failed checks");
    }

    // checks seen to fail
    Loopback corrupt;
    expect(corrupt.run(cases + "/basic_three_members.scn", true, 5000) > 0, "one wrong client byte fails the run");
    Loopback frozen;
    expect(frozen.run(cases + "/resize_grow_shrink.scn", true, 0, true) > 0, "RS-Ack that never toggles fails the run");
    Loopback forgetful;
    expect(forgetful.run(cases + "/resize_no_ack_on_failure.scn", true, 0, false, Loopback::ACK_ON_REFORM) > 0,
           "RS-Ack toggled by a re-formed group fails resize_no_ack_on_failure");
    Loopback hasty;
    expect(hasty.run(cases + "/mfas_errors.scn", true, 0, false, Loopback::OOF_ON_ONE_MFAS) > 0,
           "out of frame on one errored MFAS fails mfas_errors");
    Loopback stray;
    expect(stray.run(cases + "/restart_after_squelch.scn", true, 0, false, Loopback::STRAY_RESTART_COLUMN) > 0,
           "a wrong column ahead of each restart fails restart_after_squelch");
}

}  // namespace

int main(int argc, char **argv)
{
    std::string cases = argc > 1 ? argv[1] : "tests/cases";
    test_crc_and_gmp();
    test_parser();
    test_framing();
    test_mfas_injection();
    test_worked_example();
    test_fill_rates();
    test_handshake();
    test_held();
    test_capture_gaps();
    test_lane_rules();
    test_loopback(cases);
    printf("%d passed, %d failed\n", passed, failed);
    return failed != 0;
}

#endif
