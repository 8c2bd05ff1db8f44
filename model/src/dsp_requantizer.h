// Per-channel gain, AGC and 8-bit requantization into ring words
#pragma once

#include <array>
#include <cstdint>

namespace akebia {

struct RingWord {
    int channel = 0;
    uint64_t time = 0;      // T = frame / 2
    uint64_t data = 0;      // {gain[3:0], I1, Q1, I0, Q0}
    int epoch = 0;
    bool first = false;
    bool last = false;
};

class Requantizer {
public:
    static constexpr int kChannels = 256;

    // 18-bit sample to 8 bits with gain code 0 to 15 (x 2^(code - 10)), rounded and clamped to +-127
    static int quantize(int32_t x, int code)
    {
        int shift = 15 - code;
        int32_t window = x * 32;
        if (shift > 0)
            window += 1 << (shift - 1);
        int32_t value = window >> shift;
        value = value > 127 ? 127 : value;
        value = value < -127 ? -127 : value;
        return int(value);
    }

    // AGC rule on the average before the sample (36.12 bits)
    static inline int next_code(uint64_t average, int code);

    // Gain code for a sample. Codes change only on even frames.
    int select(int channel, uint64_t average, bool even, bool freeze)
    {
        int& code = code_[channel];
        if (!even)
            return code;
        if (override_enable_ && override_[channel] & 16)
            code = override_[channel] & 15;
        else if (!freeze)
            code = next_code(average, code);
        return code;
    }

    void store(int channel, int i0, int q0) { held_[channel] = uint16_t(((i0 & 255) << 8) | (q0 & 255)); }

    uint64_t word(int channel, int i1, int q1) const
    {
        return (uint64_t(code_[channel]) << 32) | (uint64_t(i1 & 255) << 24) |
               (uint64_t(q1 & 255) << 16) | held_[channel];
    }

    int code(int channel) const { return code_[channel]; }
    void clear() { code_.fill(0); }

    void set_override_enable(bool enable) { override_enable_ = enable; }
    void set_override(int channel, int value) { override_[channel] = uint8_t(value & 31); }
    int override_value(int channel) const { return override_[channel]; }

private:
    std::array<int, kChannels> code_{};
    std::array<uint16_t, kChannels> held_{};
    std::array<uint8_t, kChannels> override_{};
    bool override_enable_ = false;
};

inline int Requantizer::next_code(uint64_t average, int code)
{
    uint64_t integer = average >> 12;
    if (integer == 0)
        return code >= 14 ? code : 15;

    int exponent = 63 - __builtin_clzll(integer);
    int below = exponent > 0 ? int((integer >> (exponent - 1)) & 1) : 0;
    int half_octaves = 2 * exponent + below;

    // Keep the code while the sample RMS stays within 1.25 dB below and 1.76 dB above its range
    if (half_octaves >= 55 - 4 * code && half_octaves <= 60 - 4 * code)
        return code;
    int ideal = (29 - exponent) / 2;
    if (exponent > 29)
        ideal = 0;
    return ideal > 15 ? 15 : ideal;
}

}  // namespace akebia
