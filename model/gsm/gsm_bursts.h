// Burst layouts and fixed bit patterns (3GPP TS 45.002 clause 5.2)
#pragma once

#include <array>
#include <cstdint>

namespace akebia::gsm {

constexpr int kBurstBits = 148;
constexpr double kGuardBits = 8.25;
constexpr int kTailBits = 3;
constexpr int kNormalTrainingStart = 61;
constexpr int kNormalTrainingBits = 26;
constexpr int kSchTrainingStart = 42;
constexpr int kSchTrainingBits = 64;
constexpr int kNormalPayloadBits = 116;
constexpr int kSchPayloadBits = 78;

// One bit per element, 0 or 1, in transmission order
using Burst = std::array<uint8_t, kBurstBits>;

// Training sequence codes 0..7 (TS 45.002 clause 5.2.3)
const std::array<uint8_t, 26>& training_sequence(int tsc);

// Extended training sequence of the synchronization burst (TS 45.002 clause 5.2.5)
const std::array<uint8_t, 64>& sch_training_sequence();

// Frequency correction burst, 148 zeros (TS 45.002 clause 5.2.4)
const Burst& fcch_burst();

// Dummy burst with its 142 fixed bits (TS 45.002 clause 5.2.6)
const Burst& dummy_burst();

// Normal burst from 116 payload bits e(0..115) (TS 45.002 clause 5.2.3):
// e(0..57) at bits 3..60, training at 61..86, e(58..115) at 87..144.
// e(57) and e(58) are the stealing flags hl and hu.
Burst normal_burst(const uint8_t* payload116, int tsc);

// Synchronization burst from 78 coded bits (TS 45.002 clause 5.2.5):
// c(0..38) at bits 3..41, extended training at 42..105, c(39..77) at 106..144.
Burst sch_burst(const uint8_t* coded78);

// Payload of a normal burst, the inverse of normal_burst
std::array<uint8_t, kNormalPayloadBits> normal_payload(const Burst& burst);

}  // namespace akebia::gsm
