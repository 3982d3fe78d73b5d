// Client output lane decoder and deskew
#pragma once
#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

constexpr int OUTPUT_LANES = 16;
constexpr int CLIENTS = 4;
constexpr int MARKER_PERIOD = 2048;

enum SymbolKind { SYMBOL_DATA, SYMBOL_IDLE, SYMBOL_MARKER, SYMBOL_INVALID };

inline SymbolKind symbol_kind(unsigned symbol) {
    if (!(symbol & 0x100)) return SYMBOL_DATA;
    if (symbol == 0x100) return SYMBOL_IDLE;
    if ((symbol & 0x180) == 0x180) return SYMBOL_MARKER;
    return SYMBOL_INVALID;
}

inline int marker_fault(unsigned symbol) { return (symbol >> 6) & 1; }
inline int marker_client(unsigned symbol) { return (symbol >> 4) & 3; }
inline int marker_lane(unsigned symbol) { return symbol & 15; }

struct Symbol {
    uint16_t value;
    int64_t time_fs;
};

// Symbol boundary search for one bit phase of a lane
struct PhaseTracker {
    bool armed = false;
    unsigned marker = 0;
    int symbols = 0;
    int idles = 0;
    int idle_run = 0;
};

struct OutputLane {
    bool locked = false;
    int phase = 0;
    uint64_t bit_count = 0;
    unsigned window = 0;
    PhaseTracker trackers[9];

    // slot position is known once a marker has been seen in lock
    bool slot_known = false;
    int slot = 0;
    bool assigned = false;
    unsigned marker = 0;
    std::deque<Symbol> queue;
    int64_t data_symbols = 0;

    // strict mode: symbols since the lane's last marker slot and in the period before it
    std::vector<Symbol> period;
    std::vector<Symbol> last_period;
    bool after_tx_reset = false;
    bool quiet = false;
    bool reported = false;
};

struct ClientState {
    bool aligned = false;
    int lane_count = 0;
    int lanes[OUTPUT_LANES];
    int fault = 1;
    uint64_t columns = 0;
    uint64_t data_columns = 0;
    uint64_t short_columns = 0;
    uint64_t alignments = 0;
    int failed_attempts = 0;

    // columns sent on newly taken lanes before their first marker, passed on after it
    std::vector<std::vector<Symbol>> early_columns;
};

class OutputDecoder {
public:
    using ColumnSink = std::function<void(int client, int kind, int lanes, const uint8_t *bytes,
                                          int fault, int64_t now_fs)>;
    using ErrorSink = std::function<void(int64_t now_fs, const std::string &message)>;
    using SlotSink = std::function<void(int lane, unsigned symbol, int64_t data_symbols, int64_t now_fs)>;

    OutputDecoder(ColumnSink column_sink, ErrorSink error_sink, SlotSink slot_sink = nullptr)
        : column_sink_(column_sink), error_sink_(error_sink), slot_sink_(slot_sink) {}

    void bits(int side, unsigned bits, int64_t now_fs);
    void disturb(int side);
    void summary() const;

    // Strict mode keeps the lanes aligned through a tx reset, with idle alone on them from the
    // reset until each lane's first marker after it.
    void set_strict(bool on) { strict_ = on; }
    bool strict() const { return strict_; }
    void tx_reset(int level, int64_t now_fs);

private:
    void lane_bit(int lane, int bit, int64_t now_fs);
    void hunt(int lane, unsigned symbol, int64_t now_fs);
    void locked_symbol(int lane, unsigned symbol, int64_t now_fs);
    void unlock(int lane);
    void release_lane(int lane);
    void check_phase(int lane, int64_t now_fs);
    void assemble(int client, int64_t now_fs);
    void try_align(int client, int64_t now_fs);
    void drop_client(int client);
    void restart_marker(int lane, unsigned symbol, int64_t now_fs);
    void quiet_symbol(int lane, SymbolKind kind, unsigned symbol, int64_t now_fs);
    void check_first_marker(int64_t now_fs);
    void send_column(int client, const Symbol *column, int64_t column_fs, bool early);
    void take_early_columns(int client);
    void error(int64_t now_fs, const std::string &message) { error_sink_(now_fs, message); }

    OutputLane lanes_[OUTPUT_LANES];
    ClientState clients_[CLIENTS];
    int64_t last_bits_fs_[2] = {-1, -1};
    ColumnSink column_sink_;
    ErrorSink error_sink_;
    SlotSink slot_sink_;

    bool strict_ = false;
    bool tx_in_reset_ = false;
    int64_t tx_quiet_from_fs_ = -1;
    int64_t tx_release_fs_ = -1;
    bool marker_due_ = false;
    bool marker_seen_ = false;
};
