// CRC, GMP and client source of the member interface
#include <cstdio>

#include "model.h"

namespace vcat {

uint8_t crc8(const uint8_t *data, int length)
{
    uint8_t crc = 0;
    for (int i = 0; i < length; i++) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; bit++)
            crc = (crc & 0x80) ? uint8_t((crc << 1) ^ 0x07) : uint8_t(crc << 1);
    }
    return crc;
}

static uint64_t mix(uint64_t x)
{
    x += 0x9E3779B97F4A7C15ULL;
    x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ULL;
    x = (x ^ (x >> 27)) * 0x94D049BB133111EBULL;
    return x ^ (x >> 31);
}

uint8_t source_byte(uint64_t seed, int64_t index)
{
    return uint8_t(mix(seed ^ mix(uint64_t(index) >> 3)) >> (8 * (index & 7)));
}

bool gmp_is_data(int64_t j, int64_t cn, int64_t p)
{
    return (j * cn) % p < cn;
}

// Position j (1 to P) of client byte c (0 to Cn - 1), the inverse of the sigma-delta rule
int64_t gmp_position(int64_t c, int64_t cn, int64_t p)
{
    return ((c + 1) * p + cn - 1) / cn;
}

uint64_t reverse_word(uint16_t mst, int rs_ack, int aligned, int count)
{
    uint8_t body[5] = {uint8_t(mst >> 8), uint8_t(mst), uint8_t((rs_ack & 15) << 4 | (aligned & 15)),
                       uint8_t(count), 0};
    uint64_t word = 0xF628ULL << 48;
    word |= uint64_t(mst) << 32;
    word |= uint64_t(rs_ack & 15) << 28 | uint64_t(aligned & 15) << 24;
    word |= uint64_t(count & 255) << 16;
    word |= crc8(body, 5);
    return word;
}

int64_t floor_div(int64_t a, int64_t b)
{
    int64_t q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0)))
        q--;
    return q;
}

int Report::add(const std::string &name, bool passed, const std::string &detail)
{
    list.push_back({name, passed, detail});
    return int(list.size()) - 1;
}

void Report::set(int index, bool passed, const std::string &detail)
{
    list[index].passed = passed;
    list[index].detail = detail;
}

int Report::failed() const
{
    int count = 0;
    for (const Check &check : list)
        count += !check.passed;
    return count;
}

int Report::print(FILE *out) const
{
    int passed = 0;
    for (const Check &check : list) {
        fprintf(out, "%s  %s%s%s\n", check.passed ? "PASS" : "FAIL", check.name.c_str(),
                check.detail.empty() ? "" : ": ", check.detail.c_str());
        passed += check.passed;
    }
    fprintf(out, "%d passed, %d failed\n", passed, int(list.size()) - passed);
    return int(list.size()) - passed;
}

}  // namespace vcat
