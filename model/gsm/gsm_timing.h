// TDMA frame, timeslot and 51-multiframe arithmetic (3GPP TS 45.002)
#pragma once

#include <cstdint>

namespace akebia::gsm {

// Bit clock and frame structure (TS 45.002 clause 4.3, TS 45.004 clause 2.1)
constexpr double kBitRateHz = 1625000.0 / 6.0;
constexpr double kBitPeriodSeconds = 6.0 / 1625000.0;
constexpr double kSlotBits = 156.25;
constexpr int kSlotsPerFrame = 8;
constexpr int kFrameBits = 1250;
constexpr double kFramePeriodSeconds = 0.06 / 13.0;

// Frame numbering (TS 45.002 clause 4.3.3)
constexpr uint32_t kHyperframe = 26u * 51u * 2048u;

struct FrameTime {
    uint32_t t1;  // FN div (26 x 51), 0..2047
    uint32_t t2;  // FN mod 26
    uint32_t t3;  // FN mod 51
};

FrameTime split_frame_number(uint32_t fn);

// Inverse of split_frame_number; t2 and t3 must agree with some FN in that superframe
uint32_t join_frame_number(uint32_t t1, uint32_t t2, uint32_t t3);

// FN from the SCH fields, where T3' = (T3 - 1) div 10 and T3 is 1, 11, 21, 31 or 41
uint32_t frame_number_from_sch(uint32_t t1, uint32_t t2, uint32_t t3_prime);

// Modulo-hyperframe arithmetic
uint32_t frame_number_add(uint32_t fn, int64_t delta);

// a - b wrapped to [-kHyperframe/2, kHyperframe/2)
int64_t frame_number_diff(uint32_t a, uint32_t b);

// TS0 of the BCCH carrier, non-combined CCCH (TS 45.002 clause 7, table 3)
enum class Ts0Burst : uint8_t { Fcch, Sch, Bcch, Ccch, Idle };

struct Ts0Slot {
    Ts0Burst kind;
    int block;  // CCCH block 0..8 for Ccch, 0 for Bcch, -1 otherwise
    int burst;  // 0..3 within a BCCH or CCCH block, 0 otherwise
};

Ts0Slot ts0_slot(uint32_t fn);

// TC = (FN div 51) mod 8 (TS 45.002 clause 6.3.1.3)
int bcch_tc(uint32_t fn);

// System information type (1..4) sent in the BCCH block that contains fn
int bcch_si_type(uint32_t fn);

}  // namespace akebia::gsm
