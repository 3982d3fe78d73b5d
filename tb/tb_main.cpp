// Top-level testbench driver and DPI functions
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Varmidale_tb.h"
#include "Varmidale_tb__Dpi.h"
#include "output_lanes.h"
#include "reverse_overhead.h"
#include "verilated.h"
#include "verilated_cov.h"
#include "vcat_model.h"

#ifndef TB_FRAME_COLUMNS
#error TB_FRAME_COLUMNS must match the FRAME_COLUMNS the design is built with
#endif
#ifndef TB_TRACE_ROW_BITS
#error TB_TRACE_ROW_BITS must match the TRACE_ROW_BITS the design is built with
#endif

namespace {

int model = -1;
uint64_t errors = 0;
constexpr uint64_t PRINTED_ERRORS = 25;

void fail(int64_t now_fs, const std::string &message) {
    if (++errors <= PRINTED_ERRORS)
        std::printf("tb: error at %.3f us: %s\n", now_fs * 1e-9, message.c_str());
    if (errors == PRINTED_ERRORS) std::printf("tb: further errors are counted only\n");
}

bool trace = false;

OutputDecoder outputs(
    [](int client, int kind, int lanes, const uint8_t *bytes, int fault, int64_t now_fs) {
        vm_client_column(model, client, kind, lanes, bytes, fault, now_fs);
    },
    fail,
    [](int lane, unsigned symbol, int64_t data_symbols, int64_t now_fs) {
        vm_lane_slot(model, lane, symbol, data_symbols, now_fs);
    });

// status_led must show the aligned bits of the reverse overhead once both have
// been still for two words.
int led = 0;
int64_t led_changed_fs = 0;
uint64_t led_compared = 0;
constexpr int64_t LED_SETTLE_FS = 11000000000LL;

void reverse_word(int side, uint64_t word, int64_t now_fs) {
    if (trace) std::printf("tb: %.3f us overhead %d word %016llx\n", now_fs * 1e-9, side, (unsigned long long)word);
    vm_reverse_word(model, side, word, now_fs);
    if (side == 0 && now_fs - led_changed_fs > LED_SETTLE_FS) {
        led_compared++;
        if (int((word >> 24) & 15) != led)
            fail(now_fs, "status_led " + std::to_string(led) + " against aligned bits " +
                             std::to_string(int((word >> 24) & 15)));
    }
}

OverheadDecoder overheads[2] = {OverheadDecoder(0, reverse_word, fail), OverheadDecoder(1, reverse_word, fail)};

// host bridge traffic. A burst read's response is collected whole, its
// length known from its header.
std::deque<uint8_t> to_device;
std::deque<uint8_t> request_opcodes;
std::vector<uint8_t> response;
int64_t response_bytes = 0;
int64_t response_length = 8;
int64_t header_fs = 0;
uint64_t requests = 0, responses = 0, discarded_bytes = 0;
uint32_t domain_reset = 0;
int reset_level = 1;

// stall pattern of the bridge chip
uint32_t stall_random = 0x1d872b41;
int stall_percent = 20;
int rx_stall = 0, tx_stall = 0;

int random_percent() {
    stall_random ^= stall_random << 13;
    stall_random ^= stall_random >> 17;
    stall_random ^= stall_random << 5;
    return stall_random % 100;
}

// strict_lanes keeps the output decoder aligned through tx resets from its time on.
int64_t strict_lanes_fs = -1;

void find_strict_lanes(const char *scenario) {
    std::ifstream in(scenario);
    std::string line;
    while (std::getline(in, line)) {
        std::istringstream words(line.substr(0, line.find('#')));
        std::string at, time, verb;
        if (words >> at >> time >> verb && at == "at" && verb == "strict_lanes")
            strict_lanes_fs = int64_t(std::strtod(time.c_str(), nullptr) * 1e9);
    }
}

// A reset of tx restarts the slot count and a reset of core the reverse
// overhead word, so the decoders hunt again from the request on.
void watch_request(const uint8_t *request) {
    unsigned address = (request[2] << 8) | request[3];
    if (request[0] != 0x57 || address != 0x0004) return;
    uint32_t data = (uint32_t(request[4]) << 24) | (request[5] << 16) | (request[6] << 8) | request[7];
    uint32_t changed = data ^ domain_reset;
    domain_reset = data;
    if ((changed & 0x10) && !outputs.strict()) {
        outputs.disturb(0);
        outputs.disturb(1);
    }
    if (changed & 0x02) {
        overheads[0].resync();
        overheads[1].resync();
    }
}

// Timed accesses. A request that the model gates is held back at one byte (its last, or its
// first for the bridge's own reset) until the given number of bridge cycles after the domain's
// reset output falls, counted from the first usb_clk edge after the fall.
uint64_t bytes_queued = 0, bytes_taken = 0;
int64_t usb_edges = 0;
int64_t release_edge[6], release_fs[6] = {-1, -1, -1, -1, -1, -1};
bool gate_active = false, gate_missed = false;
int gate_domain = 0, gate_cycles = 0;
uint64_t gated_byte = 0;
int64_t gate_armed_fs = 0;
int held_domains = 0;
const char *domain_names[] = {"bridge", "core", "lane_l", "lane_r", "tx", "sdram"};
int64_t watched_release_edge = -1;
int watched_domain = -1;

void arm_gate(int gate, int64_t now_fs) {
    if (gate < 0) return;
    if (gate_active) fail(now_fs, "two timed accesses at once");
    gate_active = true;
    gate_domain = (gate >> 8) & 7;
    gate_cycles = gate & 0xff;
    gated_byte = bytes_queued - 8 + (gate_domain ? 7 : 0);
    gate_armed_fs = now_fs;
}

bool gate_holds(int64_t now_fs) {
    if (!gate_active) return false;
    bool released = release_fs[gate_domain] > gate_armed_fs;
    bool open = released && usb_edges >= release_edge[gate_domain] + 1 + gate_cycles;
    if (!open) return bytes_taken == gated_byte;
    gate_active = false;
    if (bytes_taken != gated_byte) {
        fail(now_fs, std::string("timed access to ") + domain_names[gate_domain] +
                         " was not waiting at its byte when the reset ended");
        return false;
    }
    rx_stall = 0;
    std::printf("tb: %.3f us timed access offered %d bridge cycles after the %s reset ended\n", now_fs * 1e-9,
                int(usb_edges - release_edge[gate_domain] - 1), domain_names[gate_domain]);
    return false;
}

const char *plusarg(int argc, char **argv, const char *name) {
    size_t length = std::strlen(name);
    for (int i = 1; i < argc; i++)
        if (argv[i][0] == '+' && !std::strncmp(argv[i] + 1, name, length) && argv[i][1 + length] == '=')
            return argv[i] + 2 + length;
    return nullptr;
}

}  // namespace

// clocks and reset
long long tb_half_period(int clock) { return vm_half_period_fs(model, clock); }

int tb_clock_running(int clock, long long now_fs) { return vm_clock_running(model, clock, now_fs); }

int tb_reset_n(long long now_fs) {
    int level = vm_reset_n(model, now_fs);
    if (!level) {
        outputs.disturb(0);
        outputs.disturb(1);
        overheads[0].resync();
        overheads[1].resync();
        if (reset_level) {
            discarded_bytes += response_bytes;
            response_bytes = 0;
            response_length = 8;
            request_opcodes.clear();
            domain_reset = 0;
        }
    }
    reset_level = level;
    return level;
}

int tb_done(long long now_fs) { return vm_done(model, now_fs); }

// member lanes
int tb_member_bits(int side, long long now_fs) { return vm_member_bits(model, side, now_fs) & 0xff; }

// output lanes and reverse overhead
void tb_lane_bits(int side, int bits, long long now_fs) {
    if (strict_lanes_fs >= 0 && now_fs >= strict_lanes_fs && !outputs.strict()) outputs.set_strict(true);
    outputs.bits(side, bits, now_fs);
}

void tb_overhead_edge(int side, int level, long long now_fs) { overheads[side].edge(level, now_fs); }

// bridge chip
void tb_usb_read(long long now_fs) {
    if (to_device.empty()) {
        fail(now_fs, "bridge read with no byte to give");
        return;
    }
    to_device.pop_front();
    if (++bytes_taken % 8 == 0 && watched_domain >= 0) {
        std::printf("tb: %.3f us first request after the %s reset completed %lld bridge cycles after its release\n",
                    now_fs * 1e-9, domain_names[watched_domain], (long long)(usb_edges - watched_release_edge));
        watched_domain = -1;
    }
}

void tb_usb_write(int byte, long long now_fs) {
    if (response_bytes == 0) {
        header_fs = now_fs;
        response.resize(8);
    }
    if (response_bytes >= int64_t(response.size())) response.resize(size_t(response_length));
    response[size_t(response_bytes++)] = uint8_t(byte);
    bool burst = !request_opcodes.empty() && request_opcodes.front() == 0x42;
    if (response_bytes == 8 && burst && response[0] == 0x00)
        response_length = 8 + int64_t((response[2] << 8) | response[3]) * 1024;
    if (response_bytes < response_length) return;
    responses++;
    if (trace)
        std::printf("tb: %.3f us response %02x tag %02x address %02x%02x data %02x%02x%02x%02x, %lld bytes\n",
                    now_fs * 1e-9, response[0], response[1], response[2], response[3], response[4], response[5],
                    response[6], response[7], (long long)response_bytes);
    if (!request_opcodes.empty()) request_opcodes.pop_front();
    if (burst)
        vm_host_burst(model, now_fs, header_fs, response.data(), response_bytes);
    else
        vm_host_response(model, now_fs, response.data());
    response_bytes = 0;
    response_length = 8;
}

int tb_usb_next(long long now_fs) {
    uint8_t request[8];
    if (vm_host_request(model, now_fs, request)) {
        requests++;
        if (trace)
            std::printf("tb: %.3f us request %02x tag %02x address %02x%02x data %02x%02x%02x%02x\n", now_fs * 1e-9,
                        request[0], request[1], request[2], request[3], request[4], request[5], request[6],
                        request[7]);
        watch_request(request);
        request_opcodes.push_back(request[0]);
        to_device.insert(to_device.end(), request, request + 8);
        bytes_queued += 8;
        arm_gate(vm_request_gate(model), now_fs);
    }
    usb_edges++;

    if (rx_stall) rx_stall--;
    else if (random_percent() < stall_percent / 4) rx_stall = 1 + random_percent() % 8;
    if (tx_stall) tx_stall--;
    else if (random_percent() < stall_percent / 4) tx_stall = 1 + random_percent() % 8;

    bool held = gate_holds(now_fs);
    int rxf_n = to_device.empty() || rx_stall || held ? 1 : 0;
    int txe_n = tx_stall ? 1 : 0;
    int head = to_device.empty() ? 0 : to_device.front();
    return (txe_n << 9) | (rxf_n << 8) | head;
}

void tb_fail(const char *message, long long now_fs) { fail(now_fs, message); }

// held resets and deskew upsets
int tb_hook_hold(long long now_fs) {
    int hold = vm_hold_domains(model, now_fs);
    int changed = hold ^ held_domains;
    held_domains = hold;
    if ((changed & 0x10) && !outputs.strict()) {
        outputs.disturb(0);
        outputs.disturb(1);
    }
    if (changed & 0x02) {
        overheads[0].resync();
        overheads[1].resync();
    }
    return hold;
}

int tb_hook_stall(long long now_fs) {
    static int stalled = 0;
    int stall = vm_sdram_stall(model, now_fs);
    if (stall != stalled)
        std::printf("tb: %.3f us SDRAM command port %s\n", now_fs * 1e-9, stall ? "held not ready" : "released");
    stalled = stall;
    return stall;
}

long long tb_hook_upset(long long now_fs) {
    long long upset = vm_upset(model, now_fs);
    if (upset >= 0 && ((upset & 15) == 9 || (upset & 15) == 10))
        std::printf("tb: %.3f us parity burst armed on member %lld, %lld writes from address 0x%04llx%s\n",
                    now_fs * 1e-9, (upset >> 24) & 15, upset >> 32, (upset >> 8) & 0x3fff,
                    (upset & 15) == 10 ? ", payload columns only" : "");
    else if (upset >= 0)
        std::printf("tb: %.3f us upset of member %lld address 0x%04llx bit %lld\n", now_fs * 1e-9, upset >> 24,
                    (upset >> 8) & 0x3fff, upset & 15);
    return upset;
}

void tb_hook_led(int value, long long now_fs) {
    led = value & 15;
    led_changed_fs = now_fs;
}

void tb_hook_reset(int domain, int level, long long now_fs) {
    vm_reset_edge(model, domain, level, now_fs);
    if (domain == 4) outputs.tx_reset(level, now_fs);
    if (level || domain < 0 || domain > 5) return;
    release_edge[domain] = usb_edges;
    release_fs[domain] = now_fs;
    watched_domain = domain;
    watched_release_edge = usb_edges;
}

// first frame of a live period in a group's demapper
void tb_hook_live(int group, int cn, long long now_fs) {
    std::printf("tb: %.3f us group %d live, first frame Cn %d\n", now_fs * 1e-9, group, cn);
    vm_live_frame(model, group, cn, now_fs);
}

#ifdef TB_MEASURE
// rate samples and the trace ring preset of the long runs
void tb_measure(int kind, int index, long long value, long long now_fs) {
    vm_measure(model, kind, index, value, now_fs);
}

int tb_hook_preset(long long now_fs) {
    int words = vm_trace_preset(model, now_fs);
    if (words > 0) std::printf("tb: %.3f us ring positions preset to word %d\n", now_fs * 1e-9, words);
    return words;
}
#endif

int main(int argc, char **argv) {
    const char *scenario = plusarg(argc, argv, "scenario");
    if (!scenario) {
        std::fprintf(stderr, "usage: %s +scenario=FILE [+usb_stall=PERCENT] [+trace] [+frame_columns]\n", argv[0]);
        return 2;
    }

    model = vm_open(scenario);
    if (model < 0) {
        std::printf("tb: cannot open scenario %s\n", scenario);
        return 1;
    }
    int columns = vm_frame_columns(model);
    for (int i = 1; i < argc; i++)
        if (!std::strcmp(argv[i], "+frame_columns")) {
            std::printf("%d\n", columns);
            return 0;
        }
    if (columns != TB_FRAME_COLUMNS) {
        std::printf("tb: scenario needs FRAME_COLUMNS=%d, this build has %d\n", columns, TB_FRAME_COLUMNS);
        return 1;
    }
    vm_trace_ring(model, int64_t(1) << (9 + TB_TRACE_ROW_BITS));
    find_strict_lanes(scenario);
    if (const char *value = plusarg(argc, argv, "usb_stall")) stall_percent = std::atoi(value);
    for (int i = 1; i < argc; i++)
        if (!std::strcmp(argv[i], "+trace")) trace = true;
    overheads[0].set_bit_time(16 * vm_half_period_fs(model, 0));
    overheads[1].set_bit_time(16 * vm_half_period_fs(model, 0));

    // An RTL $error ends the run here, with the model's report, instead of aborting.
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->fatalOnError(false);
    auto top = std::make_unique<Varmidale_tb>(context.get());

    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    bool ended = context->gotFinish() && !context->gotError();
    int64_t end_fs = context->time();
    top->final();

#if VM_COVERAGE
    const char *coverage = plusarg(argc, argv, "coverage");
    context->coveragep()->write(coverage ? coverage : "coverage.dat");
#endif

    std::printf("tb: ended at %.3f us\n", end_fs * 1e-9);
    outputs.summary();
    for (int side = 0; side < 2; side++)
        std::printf("tb: reverse overhead %s: %llu words, %llu CRC errors, %llu losses of sync\n",
                    side ? "right" : "left", (unsigned long long)overheads[side].words(),
                    (unsigned long long)overheads[side].bad_words(), (unsigned long long)overheads[side].losses());
    std::printf("tb: status_led compared with %llu words\n", (unsigned long long)led_compared);
    std::printf("tb: bridge: %llu requests, %llu responses, %llu bytes queued, %llu response bytes cut by reset\n",
                (unsigned long long)requests, (unsigned long long)responses,
                (unsigned long long)to_device.size(), (unsigned long long)discarded_bytes);
    if (!ended)
        std::printf("tb: error: the run %s\n",
                    context->gotError() ? "was stopped by an RTL assertion" : "ran out of events");
    std::printf("tb: %llu testbench errors\n", (unsigned long long)errors);
    std::fflush(stdout);

    int failed = vm_report(model);
    bool pass = ended && errors == 0 && failed == 0;
    std::printf("tb: RESULT %s\n", pass ? "PASS" : "FAIL");
    std::fflush(stdout);
    return pass ? 0 : 1;
}
