// Ideal receiver used to check the model without the RTL
#ifndef VCAT_LOOPBACK_H
#define VCAT_LOOPBACK_H

#include <cstdint>
#include <map>
#include <string>
#include <vector>

namespace vcat {

class Loopback {
public:
    // Runs a scenario against the ideal receiver and returns the model's failure count.
    // A non-zero corrupt_at flips one client byte after that many output bytes, and
    // freeze_rs_ack keeps RS-Ack from toggling. A broken variant weakens the receiver in one way.
    enum Variant { SOUND, ACK_ON_REFORM, OOF_ON_ONE_MFAS, STRAY_RESTART_COLUMN };
    int run(const std::string &path, bool quiet, int64_t corrupt_at = 0, bool freeze_rs_ack = false,
            Variant broken = SOUND);

private:
    struct Lane {
        uint64_t shift = 0;
        bool locked = false;
        int byte_bits = 0;
        int pos = 0;
        int fill = 0;
        int bad_fas = 0;
        int mfas = -1;
        int bad_mfas = 0;
        int mfi2 = -1;
        std::vector<uint8_t> buffer;
        std::map<int, std::vector<uint8_t>> frames;
        int newest = -1;
        uint32_t fas_errors = 0, mfas_errors = 0, oof_events = 0, vcoh_errors = 0, jc_errors = 0;
    };

    struct GroupRx {
        bool running = false;
        bool have_set = false;
        bool have_cn = false;
        int next_key = 0;
        int member_at_sq[16];
        int m = 0;
        int64_t cn = 0;
        uint8_t pending_ctrl[16], pending_sq[16];
        bool pending = false;
        bool have_good = false;
        bool stray_due = false;
        int good_at_sq[16];
        int good_m = 0;
        int rs_ack = 0;
        std::vector<uint8_t> fifo;
        uint32_t drops = 0, resizes = 0;
    };

    int handle = -1;
    int columns = 64;
    int frame_bytes = 256;
    Lane lanes[16];
    GroupRx groups[4];
    uint32_t member_config[16] = {0};
    uint32_t client_config[4] = {0};
    uint32_t scratch = 0;
    int count = 0;
    int64_t bytes_out = 0;
    int64_t corrupt_at = 0;
    bool hold_rs_ack = false;
    Variant variant = SOUND;
    bool dirty = false;

    void bit(int member, int value, int64_t now);
    void byte(int member, uint8_t value, int64_t now);
    void frame_done(int member, int64_t now);
    void lose_frame(int member);
    void read_groups(int64_t now);
    void read_frame(int g, int key, int64_t now);
    void emit(int g, int64_t now, bool marker);
    uint32_t register_read(uint16_t address, int &status);
    void register_write(uint16_t address, uint32_t data, int &status);
    bool provisioned(int member, int g) const;
    int64_t position_of(int member) const;
};

}  // namespace vcat

#endif
