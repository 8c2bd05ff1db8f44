#include "gsm_timing.h"

namespace akebia::gsm {

FrameTime split_frame_number(uint32_t fn)
{
    fn %= kHyperframe;
    return FrameTime{fn / (26u * 51u), fn % 26u, fn % 51u};
}

uint32_t join_frame_number(uint32_t t1, uint32_t t2, uint32_t t3)
{
    // Within one superframe of 26 x 51 frames, FN mod 26 and FN mod 51 fix FN
    uint32_t local = t3;
    for (uint32_t k = 0; k < 26; ++k) {
        uint32_t candidate = 51u * k + t3;
        if (candidate % 26u == t2) {
            local = candidate;
            break;
        }
    }
    return (t1 * 26u * 51u + local) % kHyperframe;
}

uint32_t frame_number_from_sch(uint32_t t1, uint32_t t2, uint32_t t3_prime)
{
    uint32_t t3 = 10u * t3_prime + 1u;
    uint32_t difference = (t3 + 26u - t2) % 26u;
    return (51u * difference + t3 + 51u * 26u * t1) % kHyperframe;
}

uint32_t frame_number_add(uint32_t fn, int64_t delta)
{
    int64_t value = (static_cast<int64_t>(fn) + delta) % static_cast<int64_t>(kHyperframe);
    if (value < 0)
        value += kHyperframe;
    return static_cast<uint32_t>(value);
}

int64_t frame_number_diff(uint32_t a, uint32_t b)
{
    int64_t half = kHyperframe / 2;
    int64_t value = (static_cast<int64_t>(a) - static_cast<int64_t>(b)) % static_cast<int64_t>(kHyperframe);
    if (value < -half)
        value += kHyperframe;
    if (value >= half)
        value -= kHyperframe;
    return value;
}

Ts0Slot ts0_slot(uint32_t fn)
{
    int t3 = static_cast<int>(fn % 51u);
    if (t3 == 50)
        return Ts0Slot{Ts0Burst::Idle, -1, 0};

    int group = t3 / 10;
    int offset = t3 % 10;
    if (offset == 0)
        return Ts0Slot{Ts0Burst::Fcch, -1, 0};
    if (offset == 1)
        return Ts0Slot{Ts0Burst::Sch, -1, 0};

    // Frames 2..5 BCCH, 6..9 CCCH 0, then two CCCH blocks per group of ten
    int block = group * 2 + (offset - 2) / 4;
    int burst = (offset - 2) % 4;
    if (block == 0)
        return Ts0Slot{Ts0Burst::Bcch, 0, burst};
    return Ts0Slot{Ts0Burst::Ccch, block - 1, burst};
}

int bcch_tc(uint32_t fn)
{
    return static_cast<int>((fn / 51u) % 8u);
}

int bcch_si_type(uint32_t fn)
{
    // TC 4 and 5 belong to optional types; with SI 1 to 4 only they repeat SI3 and SI4
    static const int kType[8] = {1, 2, 3, 4, 3, 4, 3, 4};
    return kType[bcch_tc(fn)];
}

}  // namespace akebia::gsm
