// Channel power, its per-channel average and the decibel scale of the power unit
#pragma once

#include <array>
#include <cstdint>

namespace akebia {

// One channelizer output sample as it reaches the power unit
struct ChannelSample {
    uint64_t frame = 0;     // 41 bits
    int channel = 0;
    int32_t i = 0;          // 18-bit two's complement
    int32_t q = 0;
    int epoch = 0;
    bool first = false;
    bool last = false;
};

struct FullPower {
    int channel = 0;
    uint64_t power = 0;     // 36 bits
    uint64_t frame = 0;
    int epoch = 0;
};

struct PowerRecord {
    int channel = 0;
    uint16_t power = 0;     // 1/256 dB below full scale
    uint64_t frame = 0;
    int epoch = 0;
};

class ChannelPower {
public:
    static constexpr int kChannels = 256;
    static constexpr int kAverageShift = 12;
    static constexpr int kFractionBits = 12;
    static constexpr uint16_t kSilent = 65535;

    static uint64_t instant(int32_t i, int32_t q)
    {
        return uint64_t(int64_t(i) * i + int64_t(q) * q);
    }

    // Shift of the exponential average for a frame hold count (fast start after a restart)
    static int shift_for(int hold);

    // Update one channel's average with one |X|^2 and return the new average (36.12 bits)
    uint64_t update(int channel, uint64_t power, int shift)
    {
        uint64_t& average = average_[channel];
        int64_t difference = int64_t(power << kFractionBits) - int64_t(average);
        average = uint64_t(int64_t(average) + (difference >> shift));
        return average;
    }

    uint64_t average(int channel) const { return average_[channel]; }
    void clear() { average_.fill(0); }

    // log2 in Q.10, piecewise with a 32-entry correction, for v > 0
    static int log2q(uint64_t v);

    // 1/256 dB from a distance below full scale in Q.10 octaves
    static uint16_t decibels(int64_t octaves_q10);

    // Record level of an average power (36.12 bits, full scale 2^34)
    static uint16_t record_level(uint64_t average);

private:
    std::array<uint64_t, kChannels> average_{};
};

}  // namespace akebia
