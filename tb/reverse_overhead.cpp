// Reverse overhead receiver, as the line card runs it
#include "reverse_overhead.h"

#include <cstdio>

uint8_t crc8(const uint8_t *bytes, int count) {
    uint8_t crc = 0;
    for (int i = 0; i < count; i++) {
        crc ^= bytes[i];
        for (int bit = 0; bit < 8; bit++) crc = (crc & 0x80) ? uint8_t((crc << 1) ^ 0x07) : uint8_t(crc << 1);
    }
    return crc;
}

bool OverheadDecoder::word_good(uint64_t word) const {
    if ((word >> 48) != 0xf628) return false;
    uint8_t covered[5];
    for (int i = 0; i < 5; i++) covered[i] = uint8_t(word >> (40 - 8 * i));
    return crc8(covered, 5) == uint8_t(word);
}

// The pin has no clock, so each run between two edges is measured and
// rounded to whole bits. A run far from a whole number of bits, or longer
// than a word, means the sender stopped or glitched, and the receiver hunts.
void OverheadDecoder::edge(int level, int64_t now_fs) {
    if (level_ < 0) {
        level_ = level;
        last_edge_fs_ = now_fs;
        return;
    }
    if (level == level_) return;

    int64_t run = now_fs - last_edge_fs_;
    int64_t bits = (run + bit_fs_ / 2) / bit_fs_;
    int64_t residue = run - bits * bit_fs_;
    if (residue < 0) residue = -residue;
    if (bits == 0 || bits > 64 || residue > bit_fs_ / 4) {
        if (locked_) losses_++;
        locked_ = false;
        have_count_ = false;
        shift_ = 0;
    } else {
        for (int64_t i = 0; i < bits; i++) bit(level_, now_fs);
    }
    level_ = level;
    last_edge_fs_ = now_fs;
}

void OverheadDecoder::bit(int value, int64_t now_fs) {
    shift_ = (shift_ << 1) | uint64_t(value);

    if (!locked_) {
        if (!word_good(shift_)) return;
        locked_ = true;
        bits_in_word_ = 64;
    } else if (++bits_in_word_ < 64) {
        return;
    }
    bits_in_word_ = 0;

    if ((shift_ >> 48) != 0xf628) {
        losses_++;
        locked_ = false;
        have_count_ = false;
        return;
    }
    std::string name = "reverse overhead " + std::string(side_ ? "right" : "left");
    if (!word_good(shift_)) {
        bad_words_++;
        error_sink_(now_fs, name + ": CRC error");
        return;
    }
    unsigned count = (shift_ >> 16) & 0xff;
    if (have_count_ && count != ((count_ + 1) & 0xff))
        error_sink_(now_fs, name + ": count jumped from " + std::to_string(count_) + " to " +
                                std::to_string(count));
    if ((shift_ >> 8) & 0xff) error_sink_(now_fs, name + ": reserved byte not zero");
    count_ = count;
    have_count_ = true;
    words_++;
    word_sink_(side_, shift_, now_fs);
}
