// Reverse overhead receiver, as the line card runs it
#pragma once
#include <cstdint>
#include <functional>
#include <string>

uint8_t crc8(const uint8_t *bytes, int count);

class OverheadDecoder {
public:
    using WordSink = std::function<void(int side, uint64_t word, int64_t now_fs)>;
    using ErrorSink = std::function<void(int64_t now_fs, const std::string &message)>;

    OverheadDecoder(int side, WordSink word_sink, ErrorSink error_sink)
        : side_(side), word_sink_(word_sink), error_sink_(error_sink) {}

    void set_bit_time(int64_t bit_fs) { bit_fs_ = bit_fs; }
    void edge(int level, int64_t now_fs);
    void resync() { locked_ = false; have_count_ = false; }
    uint64_t words() const { return words_; }
    uint64_t bad_words() const { return bad_words_; }
    uint64_t losses() const { return losses_; }

private:
    void bit(int value, int64_t now_fs);
    bool word_good(uint64_t word) const;

    int side_;
    int64_t bit_fs_ = 80000000;
    int level_ = -1;
    int64_t last_edge_fs_ = 0;
    uint64_t shift_ = 0;
    bool locked_ = false;
    int bits_in_word_ = 0;
    bool have_count_ = false;
    unsigned count_ = 0;
    uint64_t words_ = 0, bad_words_ = 0, losses_ = 0;
    WordSink word_sink_;
    ErrorSink error_sink_;
};
