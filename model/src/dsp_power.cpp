// Channel power and decibel scale
#include "dsp_power.h"

namespace akebia {

namespace {

// round(1024 (log2(1 + (k + 0.5) / 32) - (k + 0.5) / 32))
constexpr int kLogCorrection[32] = {7,  20, 31, 41, 50, 58, 65, 71, 76, 80, 83,
                                    86, 87, 88, 88, 88, 86, 84, 82, 79, 75, 71,
                                    67, 61, 56, 50, 43, 36, 29, 21, 13, 4};

int leading_one(uint64_t v)
{
    return 63 - __builtin_clzll(v);
}

}  // namespace

int ChannelPower::shift_for(int hold)
{
    int age = hold - 1;
    if (age < 1)
        return 0;
    if (age >= (1 << kAverageShift))
        return kAverageShift;
    return leading_one(uint64_t(age));
}

int ChannelPower::log2q(uint64_t v)
{
    int exponent = leading_one(v);
    uint64_t mantissa = exponent >= 10 ? v >> (exponent - 10) : v << (10 - exponent);
    int fraction = int(mantissa & 1023);
    return exponent * 1024 + fraction + kLogCorrection[fraction >> 5];
}

uint16_t ChannelPower::decibels(int64_t octaves_q10)
{
    if (octaves_q10 <= 0)
        return 0;
    int64_t t = octaves_q10;
    int64_t level = (t >> 1) + (t >> 2) + (t >> 9) + (t >> 11);
    return uint16_t(level > 65535 ? 65535 : level);
}

uint16_t ChannelPower::record_level(uint64_t average)
{
    if (average == 0)
        return kSilent;
    return decibels(int64_t(46 * 1024) - log2q(average));
}

}  // namespace akebia
