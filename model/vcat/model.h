// Line card, host and output checks of the bit-exact model
#ifndef VCAT_MODEL_INTERNAL_H
#define VCAT_MODEL_INTERNAL_H

#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <vector>

namespace vcat {

constexpr int MEMBERS = 16;
constexpr int GROUPS = 4;
constexpr int SIDES = 2;
constexpr int LANES_PER_SIDE = 8;
constexpr int64_t FS_PER_US = 1000000000;
constexpr int64_t NEVER = INT64_MAX / 4;
constexpr int NOT_HELD = -2;

// Lane bit time: 360 Mb/s, one bit per edge of the 180 MHz forwarded clock
constexpr double NOMINAL_BIT_FS = 1e15 / 360e6;

enum Ctrl { CTRL_FIXED = 0x0, CTRL_ADD = 0x1, CTRL_NORM = 0x2, CTRL_EOS = 0x3, CTRL_IDLE = 0x5, CTRL_DNU = 0xF };

inline bool carries_payload(int ctrl) { return ctrl == CTRL_FIXED || ctrl == CTRL_NORM || ctrl == CTRL_EOS; }

// line format
uint8_t crc8(const uint8_t *data, int length);
uint8_t source_byte(uint64_t seed, int64_t index);
bool gmp_is_data(int64_t j, int64_t cn, int64_t p);
int64_t gmp_position(int64_t c, int64_t cn, int64_t p);
uint64_t reverse_word(uint16_t mst, int rs_ack, int aligned, int count);
int64_t floor_div(int64_t a, int64_t b);

// scenario

struct GroupSpec {
    bool used = false;
    double ppm = 0;
    double rate_mbps = 0;
    double cn_per_frame = -1;
    double cn_phase = -1;
    bool lcas = true;
    int gid_mode = 0;  // 0 pseudo-random, 1 all ones, 2 all zeros
    int mfi_start = -1;
    bool expect_no_data = false;
    int swing = 0;
};

struct MemberSpec {
    bool used = false;
    int group = -1;
    int sq = 0;
    bool idle = false;
    int64_t delay = 0;
    int bit_offset = -1;
    bool provision = true;
};

struct ClientSpec {
    bool used = false;
    bool configured = true;  // CLIENT_CONFIG written with the enable set at provision
    int lanes = 1;
    int first = 0;
};

struct Command {
    int64_t time = 0;
    std::string verb;
    std::vector<std::string> args;
    int line = 0;
};

struct Scenario {
    std::string path;
    int frame_columns = 64;
    uint64_t seed = 1;
    int64_t end_fs = 1000 * FS_PER_US;
    int64_t reset_fs = 2 * FS_PER_US;
    int64_t reform_fs = -1;
    double side_ppm[SIDES] = {0, 0};
    GroupSpec groups[GROUPS];
    MemberSpec members[MEMBERS];
    ClientSpec clients[GROUPS];
    std::vector<Command> commands;

    bool parse(const std::string &file, std::string &error);
    bool parse_text(const std::string &text, std::string &error);
};

// check results

struct Check {
    std::string name;
    bool passed = true;
    std::string detail;
};

class Report {
public:
    int add(const std::string &name, bool passed, const std::string &detail = "");
    void set(int index, bool passed, const std::string &detail);
    const std::vector<Check> &checks() const { return list; }
    int failed() const;
    int print(FILE *out) const;

private:
    std::vector<Check> list;
};

// line card

struct FrameInfo {
    int64_t n = 0;
    uint32_t mfi = 0;
    int m = 0;
    int64_t p = 0;
    int64_t cn = 0;
    int64_t client_start = 0;
    int8_t member_at_sq[MEMBERS];
    int8_t sq_of_member[MEMBERS];
    uint8_t packet_ctrl[MEMBERS];
    uint8_t packet_sq[MEMBERS];
    int gid = 0;
    int64_t generated_fs = 0;
};

enum HandshakeState { HS_IDLE, HS_ADD_SENT, HS_EOS_DUE, HS_WAIT_ACK };

struct ResizeRequest {
    bool grow = true;
    int member = 0;
    int64_t issued_fs = 0;
    int fail_frames = 0;
    bool dnu = false;
};

class Model;

class Group {
public:
    int index = 0;
    GroupSpec spec;
    int64_t period_fs = 0;
    int64_t base_fs = 0;
    int64_t first_frame = 0;
    std::vector<FrameInfo> frames;

    uint8_t ctrl[MEMBERS];
    uint8_t sq[MEMBERS];
    uint8_t payload_ctrl[MEMBERS];
    uint8_t payload_sq[MEMBERS];
    uint64_t cn_mean_fixed = 0;  // client bytes per frame, 32 fractional bits
    uint64_t cn_accumulator = 0;
    uint32_t gid_state = 0x5A5;

    std::deque<ResizeRequest> resize_queue;
    HandshakeState hs_state = HS_IDLE;
    ResizeRequest hs_request;
    int64_t hs_step_fs = 0;
    int hs_ack_reference = 0;
    int hs_check = -1;

    void setup(Model &model, int group_index);
    const FrameInfo &frame(Model &model, int64_t n);
    int64_t frame_start(int64_t n) const { return base_fs + n * period_fs; }
    int active_count() const;
    uint16_t active_mask() const;
    const FrameInfo *frame_of_client_byte(int64_t index) const;

private:
    void generate(Model &model);
    void start_packet(Model &model, int64_t now, int64_t n);
    void remove(Model &model, int member, int code, int64_t now);
};

struct FrameStamp {
    int64_t n = -1;
    int64_t start_fs = 0;
};

class MemberTx {
public:
    int index = 0;
    int side = 0;
    int group = -1;
    bool on = false;
    bool started = false;
    int64_t delay = 0;
    int bit_offset = 0;
    int64_t frame = 0;
    int pos = 0;
    int fill_left = 0;
    uint8_t byte = 0;

    int fas_errors_left = 0;
    int64_t fas_from_frame = 0;
    int fas_phase = -1;
    bool fas_running = false;
    int mfas_errors_left = 0;
    int mfas_gap = 1;
    int mfas_wait = 0;
    int jc_errors_left = 0;
    int vcoh_errors_left = 0;
    int bit_errors_left = 0;
    int extreme_fill_frames = 0;
    bool extreme_toggle = false;
    int64_t fas_errored_frame = -1;
    int64_t mfas_errored_frame = -1;
    int64_t jc_errored_frame = -1;
    int64_t vcoh_errored_packet = -1;
    int64_t bit_error_frame = -1;
    int bit_error_pos = -1;
    uint8_t bit_error_mask = 0;

    int fill_counts[3] = {0, 0, 0};
    std::vector<FrameStamp> stamps;

    uint8_t next_byte(Model &model, int64_t now, int64_t byte_fs);
    int64_t schedule(const Group &group, int64_t n, int frame_bytes) const;
    int64_t start_of(int64_t n) const;

private:
    void start(Model &model, int64_t now, int64_t byte_fs);
    void begin_frame(Model &model, int64_t now);
    uint8_t frame_byte(Model &model, int64_t n, int p);
};

struct SideTx {
    int64_t half_period_fs = 0;
    int64_t bit_count = 0;
    int64_t last_fs = -1;
    std::vector<std::pair<int64_t, int64_t>> stops;
};

// host

enum ExpectKind { EXPECT_NONE, EXPECT_EQUAL, EXPECT_RANGE, EXPECT_COUNTER, EXPECT_AFTER_RESET,
                  EXPECT_DELTA, EXPECT_SKEW, EXPECT_GROUP_STATUS, EXPECT_GROUP_MEMBERS, EXPECT_CAUSE,
                  EXPECT_RESIZES, EXPECT_CAUSE_EXACT, EXPECT_MEMBER, EXPECT_STEP, EXPECT_ERRORS,
                  EXPECT_MEMBER_STATUS, EXPECT_PEAK, EXPECT_CN, EXPECT_TRACE_VALUE, EXPECT_TRACE_OVERRUNS,
                  EXPECT_CLIENT_CONFIG, EXPECT_REFUSALS };

struct HostAccess {
    int64_t due_fs = 0;
    bool write = false;
    int opcode = -1;
    uint16_t address = 0;
    uint32_t data = 0;
    int expect_status = 0;  // -1 any
    ExpectKind kind = EXPECT_NONE;
    uint32_t mask = 0xFFFFFFFF;
    int64_t low = 0, high = 0;
    int member = -1, counter = -1, group = -1;
    int sequence = -1;  // reads after a reset release
    int64_t response_limit = 0;
    std::string name;
    int line = 0;
    int gate = -1;  // domain << 8 | bridge cycles after its reset release, for a held reset
    // trace capture: the check it belongs to and the value it keeps there, and a burst read's
    // blocks and least rate in MB/s
    int trace_check = -1;
    int trace_value = -1;
    int blocks = 0;
    double least_rate = 0;
    bool trace_force = false;
    bool unwritten = false;
    bool trace_tail = false;  // the preset words at a ring's end, kept for the comparison
    bool trace_arm = false;   // an arm that the model takes
    bool capture = false;     // every burst of the read wholly from one lap of the capture
    int sleeps_member = -1;  // a MEMBER_CONFIG write that puts an in-frame member to sleep
    int64_t peak_value = -1, peak_tolerance = 0;  // a PEAK_DELAY value given by the scenario
    // CLIENT_CONFIG: an enable-only write (0 or 1) takes the lanes that the register holds at
    // issue, the scenario's expected outcome (0 taken, else the reason code), and the model's
    // decision (1 taken, 0 refused)
    bool cn_kept = false;  // GROUP_CN read while every frame of the window is demapped with a kept Cn
    int client_enable = -1;
    int client_expect = -1;
    int client_taken = -1;
    int client_enable_change = 0;  // 1 enabled, -1 disabled by a write taken
    unsigned client_reasons = 0;
    // filled in on issue
    int tag = 0;
    int64_t issued_fs = 0;
};

struct CounterEvent {
    int member = 0;
    int counter = 0;
    int64_t time_fs = 0;
    int64_t low = 0, high = 0;
    int64_t certain_fs = 0;
};

// trace capture

enum TraceEvent { TRACE_HOST = 0, TRACE_FRAME = 1, TRACE_MULTIFRAME = 2, TRACE_LANE = 3, TRACE_CLOCK = 4 };

// what the host set up at the last arm
struct TraceSetup {
    int member[4] = {-1, -1, -1, -1};
    int event = TRACE_HOST;
    int source = 0;
    int64_t post = 0;
    int64_t armed_fs = -1;
    bool stopped_by_host = false;
    int64_t force_issued_fs = -1;
    int64_t force_answered_fs = -1;
    int64_t preset = 0;  // words before the ring's end at which the testbench starts every channel
    bool preset_taken = false;
    int64_t arm_issued_fs = -1;
    int64_t arm_answered_fs = -1;
};

enum TraceValue { TRACE_RING_VALUE, TRACE_STATUS_VALUE, TRACE_WRITE_VALUE, TRACE_TRIGGER_VALUE, TRACE_VALUES };

struct TraceCheck {
    int channel = 0;
    int gaps = 0;
    TraceSetup setup;
    uint32_t values[TRACE_VALUES] = {0, 0, 0, 0};
    bool have[TRACE_VALUES] = {false, false, false, false};
    int line = 0;
    int overrun_gaps = -1;  // runs of words lost in a stall, once the ring has been compared
    int blocks = 0;         // blocks read from the ring's start, or 0 for the whole ring
    int end_blocks = 0;     // blocks read from the ring's end as well, for a capture that wrapped
    std::vector<uint8_t> tail;  // the preset words or end blocks of the ring, read first
};

// A stretch of a capture that the member sent back to back
struct CapturePiece {
    size_t capture = 0;
    size_t lane = 0;
    size_t length = 0;
};

// Follows a capture through a member's lane bytes from a start, one piece for each stretch
// between gaps, and gives the capture byte where it failed.
bool follow_capture(const std::vector<uint8_t> &lane, const std::vector<uint8_t> &capture, size_t start,
                    int gap_limit, std::vector<CapturePiece> &pieces, size_t &failed_at);

// command port of the SDRAM controller held not ready
struct SdramStall {
    int64_t start_fs = 0;
    int64_t end_fs = 0;
    bool applied = false;
};

struct LaneEvent {
    int member = 0;
    int event = 0;
    int64_t time_fs = 0;
    int64_t until_fs = -1;  // end of the window for an event set off by a host write
};

// long runs: counters sampled every microsecond, as cumulative counts or as the lowest and
// highest value since the sample before (-1 and 2^20 when there was none)

enum MeasureKind { MEASURE_LANE_BYTES, MEASURE_FRAME_BYTES, MEASURE_CORE_CYCLES, MEASURE_READS, MEASURE_FILL,
                   MEASURE_FILL_LOW, MEASURE_FILL_HIGH, MEASURE_LATENCY_LOW, MEASURE_LATENCY_HIGH,
                   MEASURE_SDRAM_CYCLES, MEASURE_SDRAM_DATA, MEASURE_SDRAM_WRITES, MEASURE_SDRAM_READS,
                   MEASURE_SDRAM_BUSY, MEASURE_TRACE_WRAPPED, MEASURE_KINDS };

struct MeasureSample {
    int64_t time_fs = -1;
    int64_t value[MEASURE_KINDS][MEMBERS] = {};
    int64_t client_bytes[GROUPS] = {};
};

struct MeasureWindow {
    int line = 0;
    int64_t from_fs = 0;
    bool started = false;
    MeasureSample first;
    int64_t samples = 0;
    int64_t fill_low[GROUPS], fill_high[GROUPS], latency_low[GROUPS], latency_high[GROUPS];
    int64_t latency_samples[GROUPS] = {};
    std::vector<std::pair<int64_t, int>> fill[GROUPS];
};

struct SquelchWatch {
    int group = 0;
    int64_t from_fs = 0;
    int64_t last_data_fs = -1;
    int64_t marker_fs = -1;
    int line = 0;
};

// time from an arm to each channel's wrap, from the wrapped bits sampled every microsecond
struct WrapWatch {
    TraceSetup setup;
    int64_t wrapped_fs[4] = {-1, -1, -1, -1};
    int64_t before_fs[4] = {-1, -1, -1, -1};  // the sample before, in which the bit was clear
    int64_t last_sample_fs = -1;
    int line = 0;
};

struct CatchUpWatch {
    int group = 0;
    int64_t from_fs = 0;
    int64_t bytes = 0;
    int64_t return_fs = -1;
    int64_t caught_fs = -1;
    int64_t highest = -1;
    int line = 0;
};

// output check

enum ClientState { CLIENT_WAIT, CLIENT_SEARCH, CLIENT_RUN, CLIENT_LOST };

struct Disturbance {
    int64_t start_fs = 0;
    int64_t end_fs = NEVER;
    bool tx_reset = false;
    bool clean = false;  // the receiver can drop without passing on a wrong byte
    std::string what;
    int reform_check = -1;
    int member = -1;  // ended only by this member's return
    bool reformed = false;
};

class ClientCheck {
public:
    int index = 0;
    bool enabled = false;
    int lanes = 1;
    int first = 0;
    bool ever_enabled = false;
    ClientState state = CLIENT_WAIT;
    bool squelched = true;
    int64_t next_index = 0;
    int64_t floor_index = 0;
    std::vector<int64_t> candidates;
    std::vector<uint8_t> pending;
    std::vector<int64_t> pending_arrived;
    int64_t pending_fs = 0;
    bool anywhere = false;
    // After the host enables the client again, it restarts at the first byte of a column carried
    // no earlier than restart_after_fs.
    bool column_restart = false;
    int64_t restart_after_fs = 0;
    int64_t disabled_from_fs = NEVER;
    bool was_disabled = false;
    int64_t columns_while_disabled = 0;
    int64_t data_while_disabled = 0;
    int64_t clear_markers_while_disabled = 0;

    // marker period and first data across a disable and enable
    int64_t marker_watch_fs = NEVER;
    int64_t last_marker_fs = -1;
    int64_t marker_gaps = 0;
    int64_t marker_gap_errors = 0;
    int64_t column_period_fs = 0;
    int64_t enable_issued_fs = NEVER;
    int64_t enable_answered_fs = NEVER;
    bool enable_first_data = false;
    int64_t enables_timed = 0;
    int64_t enable_errors = 0;
    int64_t enable_delay_min = NEVER;
    int64_t enable_delay_max = -NEVER;
    // Lanes given up by a write: columns decoded on them are not the client's until it sends a
    // marker again. Lanes taken since the client last ran: unless their first marker came before
    // the enable, the decoder sees nothing before it, so the restart may be at any byte of a
    // column carried since the enable.
    int64_t released_fs = NEVER;
    int64_t released_columns = 0;
    bool lanes_moved = false;
    int64_t moved_restarts = 0;
    int64_t moved_marker_delay_max = -1;
    int64_t lanes_marked_first = 0;
    // a client that has never been enabled: fault markers only, on the range it holds
    int64_t held_from_fs = NEVER;
    bool ever_held = false;
    int64_t clear_markers_unenabled = 0;
    // inside a frame demapped with a kept Cn: its first client byte and the demapped bytes taken
    int64_t splice_start = -1;
    size_t splice_taken = 0;

    int64_t bytes_checked = 0;
    int64_t mismatches = 0;
    int64_t data_while_squelched = 0;
    int64_t clear_markers = 0;
    bool fault_after_data = false;
    int previous_kind = 0;
    int64_t unexpected_squelch = 0;
    int64_t bad_restarts = 0;
    int64_t restarts = 0;
    int64_t marker_errors = 0;
    int64_t markers = 0;
    int64_t lane_count_errors = 0;
    int64_t latency_checked = 0;
    int64_t latency_late = 0;
    int64_t latency_early = 0;
    int64_t latency_max = 0;
    int64_t latency_min = NEVER;
    int64_t first_run_fs = NEVER;
    int64_t run_since_fs = NEVER;
    int64_t last_data_fs = -1;
    int64_t unexpected_data = 0;
    int64_t data_bytes = 0;
    std::vector<std::string> notes;

    std::vector<Disturbance> disturbances;

    void column(Model &model, int kind, int lane_count, const uint8_t *bytes, int fault, int64_t now);
    void enable_written(bool enable, int64_t now);
    void lanes_changed(int count, int first_lane, double rate_mbps, int64_t now);

private:
    void data_byte(Model &model, uint8_t value, int64_t now);
    void start_search(Model &model, int64_t now);
    void column_starts(Model &model, int64_t now);
    void byte_starts(Model &model, int64_t now);
    void check_latency(Model &model, int64_t index, int64_t now);
    void check_marker_gap(int64_t now);
    void check_enable_delay(int64_t now);
    void check_latency_at(Model &model, int64_t index, int64_t n, int pos, int64_t now);
    void note(const std::string &text);
};

// held-out members

enum HeldMode { HELD_NONE, HELD_OUT, HELD_EARLY, HELD_EITHER };
enum Alignment { NOT_ALIGNED, ALIGNED, ALIGNMENT_UNKNOWN };

// One failure of an idle member and what may follow it. HELD values are kept as a bit mask, bit v
// for value v.
struct HeldRecord {
    HeldMode mode = HELD_NONE;
    int64_t failed_fs = 0;
    int64_t out_early_fs = 0, out_late_fs = 0;
    bool back = false;
    int64_t back_fs = NEVER;
    int64_t settle_fs = NEVER;
    int64_t reference_delay = 0;
    int64_t stalled_place = -NEVER;  // own delay plus the reader's wait before the exclusion
    int64_t return_delay = 0;
    bool delay_unknown = false;
    int exclusion_event = -1;
    int64_t count_from_fs = 0;   // stalls counted for readmission from here
    int64_t drop_fs = NEVER;     // a drop of the group may have cleared it from here
    int64_t cleared_fs = NEVER;  // and has certainly cleared it from here
    bool reform_done = false;    // re-formation for HELD 2 decided
    unsigned settled_values = 0xF;  // HELD mask once settled after the return, as first decided
};

// An exclusion or readmission, from its earliest time, and from when it has certainly happened
struct HeldEvent {
    int64_t time_fs;
    int64_t certain_fs;
    int member;
    int64_t latest_fs;  // latest time at which it may happen
};

// Delays of the members that the reader counts at some time, certainly or possibly
struct IncludedDelays {
    int64_t certain_low = NEVER, certain_high = -NEVER;
    int64_t possible_low = NEVER, possible_high = -NEVER;
};

// Output lane owners after a CLIENT_CONFIG write or a reset, in effect from some time between
// from_fs and certain_fs. owner is the client that holds the lane, or -1 for idle.
struct LaneOwners {
    int64_t from_fs = 0;
    int64_t certain_fs = 0;
    int8_t owner[16];
    int8_t index[16];
};

struct LaneWatch {
    int64_t last_slot_fs = -1;
    int64_t slots = 0;
    int64_t checked = 0;
    int64_t wrong = 0;
    int64_t idle_checked = 0;
};

// model

class Model {
public:
    Scenario scenario;
    Report report;
    int frame_columns = 64;
    int frame_bytes = 256;
    int payload_bytes = 192;
    int64_t now_fs = 0;

    SideTx sides[SIDES];
    MemberTx members[MEMBERS];
    Group groups[GROUPS];
    ClientCheck clients[GROUPS];

    // host's view of the receiver's configuration
    uint16_t provisioned[GROUPS] = {0, 0, 0, 0};
    int member_group[MEMBERS];
    bool client_enabled[GROUPS] = {false, false, false, false};

    // CLIENT_CONFIG as the core holds it after the writes issued so far, and CLIENT_REFUSALS with
    // the reason codes its last refusal may show (bit c for code c)
    uint32_t client_register[GROUPS] = {0, 0, 0, 0};
    uint32_t refusal_count[GROUPS] = {0, 0, 0, 0};
    unsigned refusal_reasons[GROUPS] = {1, 1, 1, 1};
    std::vector<LaneOwners> lane_owners;
    bool lane_watch_on = false;
    int64_t lane_watch_from = 0;
    LaneWatch lane_watch[16];
    std::string lane_note;
    int64_t lane_notes = 0;
    int64_t lane_watch_core_resets = 0;

    // With strict_lanes the output decoder stays aligned through a tx reset, so a wrong byte
    // around one is an error like any other.
    bool strict_lanes = false;

    std::deque<HostAccess> host_pending;
    std::deque<HostAccess> host_issued;
    int next_tag = 1;
    int64_t responses = 0;
    int64_t last_response_fs = 0;
    struct CoreReset { int64_t hold_fs, release_fs; };
    std::vector<CoreReset> core_resets;
    int64_t plain_accesses = 0;
    std::map<uint16_t, uint32_t> last_read;
    std::map<int, int> sequence_state;

    std::vector<CounterEvent> counter_events;
    std::vector<int64_t> core_clears;
    int fas_burst[MEMBERS];
    int64_t fas_last_frame[MEMBERS];
    int mfas_burst[MEMBERS];
    int64_t mfas_last_frame[MEMBERS];

    // reverse overhead
    int64_t words[SIDES] = {0, 0};
    int last_count[SIDES] = {-1, -1};
    int64_t count_steps_good = 0, count_steps_bad = 0, bad_words = 0;
    uint16_t last_mst = 0xFFFF;
    int last_rs_ack = 0, last_aligned = 0;
    bool have_word = false;
    int64_t last_word_fs[SIDES] = {-1, -1};

    // RS-Ack: toggles allowed since the last core reset (the first good set and every change the
    // line card sent), and toggles seen on each side
    int ack_credits[GROUPS] = {0, 0, 0, 0};
    bool first_credit_given[GROUPS] = {false, false, false, false};
    int ack_toggles[SIDES][GROUPS] = {{0, 0, 0, 0}, {0, 0, 0, 0}};
    int ack_last[SIDES] = {-1, -1};
    int64_t ack_errors = 0;
    std::string ack_note;

    struct MstWatch { int member; int64_t from_fs, deadline_fs; int check; bool done; };
    std::vector<MstWatch> mst_watches;

    HeldRecord held[MEMBERS];
    std::vector<HeldEvent> held_events[GROUPS];
    int64_t held_events_from[GROUPS] = {0, 0, 0, 0};
    int64_t possible_clear_fs[GROUPS] = {0, 0, 0, 0};
    int64_t restart_fs[GROUPS] = {0, 0, 0, 0};
    int64_t possible_drop_fs[GROUPS] = {0, 0, 0, 0};
    uint16_t start_blockers[GROUPS] = {0, 0, 0, 0};
    int64_t start_unblocked_fs[GROUPS] = {0, 0, 0, 0};
    int64_t vcoh_command_fs[MEMBERS] = {};
    int64_t member_busy_fs[MEMBERS] = {};
    // trace capture: the lane bytes each member sent, with their times
    bool tracing = false;
    int64_t trace_ring_words = 0;
    std::vector<uint8_t> lane_bytes[MEMBERS];
    std::vector<int64_t> lane_times[MEMBERS];
    std::vector<LaneEvent> lane_events;
    int trace_select[4] = {-1, -1, -1, -1};
    int trace_event = TRACE_HOST;
    int trace_source = 0;
    int64_t trace_post = 0;
    TraceSetup trace_setup;
    std::vector<TraceCheck> trace_checks;
    std::vector<SdramStall> sdram_stalls;

    // long runs
    MeasureSample sample;
    std::vector<MeasureWindow> windows;
    std::vector<SquelchWatch> squelch_watches;
    std::vector<CatchUpWatch> catch_up_watches;
    std::vector<WrapWatch> wrap_watches;
    int64_t samples_seen = 0;

    size_t next_command = 0;
    bool finished_checks = false;
    bool stray_column_reported = false;

    bool open(const std::string &path);
    bool setup(std::string &error);
    void advance(int64_t now);

    int member_bits(int side, int64_t now);
    int host_request(int64_t now, uint8_t request[8]);
    void host_response(int64_t now, const uint8_t response[8]);
    void host_burst(int64_t now, int64_t header_fs, const uint8_t *response, int64_t bytes);
    void reverse(int side, uint64_t word, int64_t now);
    void client_column(int client, int kind, int lanes, const uint8_t *bytes, int fault, int64_t now);
    int clock_running(int clock, int64_t now) const;
    int64_t half_period(int clock) const;
    int final_report();
    void finish_checks();

    // used by the parts
    int64_t byte_time(int side) const { return 8 * sides[side].half_period_fs; }
    int64_t group_skew_fs(int group) const;
    int64_t reform_limit_fs(int group) const;
    bool disturbed(int group, int64_t now, bool wrong_bytes_only = false) const;
    void disturb(int group, int64_t start, int64_t end, const std::string &what, bool tx_reset = false,
                 bool clean = false);
    void end_disturbance(int group, int64_t end, const std::string &what);
    int64_t latest_carry_fs(int group, int64_t n, int pos) const;
    uint8_t expected_byte(int group, int64_t index) const;
    std::map<int64_t, uint8_t> corruption[GROUPS];
    uint64_t client_seed(int group) const;
    void record_injection(int kind, int member, int64_t n, int64_t sent, bool counted);
    void counter_add(int member, int counter, int64_t time, int64_t low, int64_t high, int64_t certain);
    void counters_unsettled(int member, int64_t time, int oof_low, int oof_high);
    void watch_mst(int member, int64_t now);
    void core_reset_issued(int64_t now);
    void lane_event(int member, int event, int64_t time_fs);

    // CLIENT_CONFIG rules and the output lanes
    unsigned client_refusal(int client, uint32_t data) const;
    void client_config_issued(HostAccess &access, int64_t now);
    void client_enable_changed(int client, bool enable, int64_t now, const std::string &where);
    void record_lane_owners(int64_t from, int64_t certain);
    void lane_slot(int lane, unsigned symbol, int64_t data_symbols, int64_t now);
    void finish_lanes();

    // held-out members
    void idle_member_failed(int member, int64_t now, int64_t early, int64_t late, int64_t back_fs = NEVER,
                            int64_t settle_fs = NEVER, bool delay_unknown = false);
    void member_back(int member, int64_t now, int64_t extra_fs = 0);
    void member_lost(int member, int64_t now, int64_t early_after, int64_t late_after);
    void side_lost(int side, int64_t now, int64_t back_fs);
    void burst_failure(int member, int64_t now, int frames_out, bool delay_unknown = false);
    void reader_drops(int group, int64_t now, int64_t late);
    void reader_may_drop(int group, int64_t now);
    void member_busy(int member, int64_t until);
    unsigned held_allowed(int member, int64_t now) const;
    unsigned held_return_values(int member, int64_t now, int *reform = nullptr) const;
    bool may_be_held(int member, int64_t now) const;
    int64_t included_skew(int group, int64_t now, bool with_readmitted) const;
    Alignment alignment(int group, int64_t early, int64_t late) const;
    int64_t held_carry_fs(int group, int64_t n, int pos, int64_t now) const;
    IncludedDelays included_delays(int group, int skip, int64_t at) const;
    int64_t grace_end_early(int group, int64_t at) const;
    int64_t held_return_fs(int group, int64_t at, int skip = -1, int64_t skip_from = NEVER,
                           int64_t *lag_bytes = nullptr) const;
    int64_t held_latency_bytes(int group, int64_t at) const;
    void held_reforms(int64_t now);
    mutable int64_t return_cache_at[GROUPS] = {-1, -1, -1, -1};
    mutable int64_t return_cache_fs[GROUPS] = {0, 0, 0, 0};
    bool evaluate_member(const HostAccess &access, uint32_t data, std::string &detail) const;
    void queue_member_check(int member, int64_t due, int line);
    void held_final_checks(int64_t end);
    // held resets, upsets and the register checks of host_checks.cpp
    struct HeldReset { int domain; int64_t start_fs, end_fs; bool rose, fell; };
    std::vector<HeldReset> held_resets;
    // A burst arms count writes from address on, each of whose parity bit is flipped once written
    // (bit 9), or only those in payload columns (bit 10).
    struct Upset { int64_t due_fs; int member; int address; int bit; bool done; int count = 0; };
    struct ParityBurst { int group; uint16_t mask; int64_t frame; int bytes; int64_t armed_fs; bool payload; };
    std::vector<ParityBurst> parity_bursts;
    std::vector<Upset> upsets;
    int last_gate = -1;
    int64_t error_answers = 0;
    int64_t last_config_write_fs = -NEVER;
    std::vector<int64_t> peak_clears[MEMBERS];
    // distance counts every member that may be included, sure only those certainly included
    struct Distances { int64_t time_fs; int16_t distance[MEMBERS]; int16_t sure[MEMBERS]; };
    std::vector<Distances> distance_history;
    int64_t next_track_fs = 0;
    // A side stays out until then after a clock stop or lane reset, so a second cause adds no loss of frame.
    int64_t side_down_until[2] = {0, 0};
    std::map<int64_t, uint8_t> loose_bytes[GROUPS];
    // JC copies that the receiver rejects, as a member mask per group frame, and the frames that
    // it therefore demaps with a kept Cn, by their first client byte
    struct Splice { int64_t frame; int64_t next_start; std::vector<uint8_t> bytes; std::vector<int> positions; };
    std::map<int64_t, uint16_t> jc_rejected[GROUPS];
    std::map<int64_t, Splice> splices[GROUPS];
    int64_t splices_checked[GROUPS] = {0, 0, 0, 0};
    bool every_copy_rejected(int group, int64_t n) const;
    int64_t demapped_cn(int group, int64_t n) const;
    const Splice *splice_at(int group, int64_t index);
    void overhead_parity_counts(int member, int counter, int64_t now, int64_t cleared, int64_t &low, int64_t &high);
    uint64_t side_word[SIDES] = {0, 0};
    int64_t side_word_fs[SIDES] = {-1, -1};
    int64_t sides_compared = 0, sides_differ = 0, mst_checked = 0, mst_wrong = 0, aligned_checked = 0,
            aligned_wrong = 0;
    std::string sides_note, mst_note, aligned_note;

    bool execute_added(const Command &command);
    bool evaluate_added(const HostAccess &access, uint32_t data, uint32_t previous, bool have_previous,
                        std::string &detail);
    int hold_domains(int64_t now);
    int sdram_stalled(int64_t now);
    bool evaluate_overruns(const HostAccess &access, uint32_t data, std::string &detail) const;
    int64_t take_upset(int64_t now);
    void reset_edge(int domain, int level, int64_t now);
    void note_request(const HostAccess &access, int64_t now);
    void track_distances(int64_t now);
    void check_word_fields(int side, uint64_t word, int64_t now);
    void finish_added();
    void measure(int kind, int index, int64_t value, int64_t now);
    int take_preset(int64_t now);
    bool execute_measure(const Command &command);
    void check_rates(MeasureWindow &window, int64_t now, int line);
    void squelch_column(int client, int kind, int fault, int64_t now);
    void live_frame(int group, int cn, int64_t now);
    void finish_measure();
    bool loose_byte(int group, int64_t index, uint8_t value);
    int64_t loose_taken = 0;

    // first frame of each live period of a group in the demapper, as Cn and time
    std::vector<std::pair<int64_t, int>> live_frames[GROUPS];

private:
    void execute(const Command &command);
    void queue_access(HostAccess access);
    void queue_provision(int64_t due, int line);
    void queue_read(int64_t due, uint16_t address, ExpectKind kind, const std::string &name, int line);
    void queue_counters(int64_t due, int line);
    bool evaluate(const HostAccess &access, const uint8_t response[8], std::string &detail);
    void predicted_counter(const HostAccess &access, int64_t now, int64_t &low, int64_t &high);
    void provision_member(int member, int64_t now, int line);
    void member_off(int member, int64_t now);
    void member_on(int member, int64_t now, int64_t delay);
    void domain_reset(int domain, int64_t now, int64_t duration, int line, int offer = NOT_HELD,
                      int after_address = -1);
    void clock_stop(int side, int64_t now);
    void clock_start(int side, int64_t now);
    void timed_checks(int64_t now);
    int64_t response_start(const HostAccess &access) const;
    void trace_command(const Command &command);
    void check_trace_data(TraceCheck &check, const uint8_t *data, int64_t bytes);
    void check_readback_laps(const HostAccess &access, const uint8_t *data, int64_t bytes, int64_t header_fs);
    int64_t capture_backlog_fs(const TraceSetup &setup, int channel) const;
};

}  // namespace vcat

#endif
