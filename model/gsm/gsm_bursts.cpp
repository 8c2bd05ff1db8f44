#include "gsm_bursts.h"

#include <stdexcept>

namespace akebia::gsm {

namespace {

const std::array<std::array<uint8_t, 26>, 8> kTrainingSequences = {{
    {0, 0, 1, 0, 0, 1, 0, 1, 1, 1, 0, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 1, 0, 1, 1, 1},
    {0, 0, 1, 0, 1, 1, 0, 1, 1, 1, 0, 1, 1, 1, 1, 0, 0, 0, 1, 0, 1, 1, 0, 1, 1, 1},
    {0, 1, 0, 0, 0, 0, 1, 1, 1, 0, 1, 1, 1, 0, 1, 0, 0, 1, 0, 0, 0, 0, 1, 1, 1, 0},
    {0, 1, 0, 0, 0, 1, 1, 1, 1, 0, 1, 1, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 1, 1, 1, 0},
    {0, 0, 0, 1, 1, 0, 1, 0, 1, 1, 1, 0, 0, 1, 0, 0, 0, 0, 0, 1, 1, 0, 1, 0, 1, 1},
    {0, 1, 0, 0, 1, 1, 1, 0, 1, 0, 1, 1, 0, 0, 0, 0, 0, 1, 0, 0, 1, 1, 1, 0, 1, 0},
    {1, 0, 1, 0, 0, 1, 1, 1, 1, 1, 0, 1, 1, 0, 0, 0, 1, 0, 1, 0, 0, 1, 1, 1, 1, 1},
    {1, 1, 1, 0, 1, 1, 1, 1, 0, 0, 0, 1, 0, 0, 1, 0, 1, 1, 1, 0, 1, 1, 1, 1, 0, 0},
}};

const std::array<uint8_t, 64> kSchTraining = {
    1, 0, 1, 1, 1, 0, 0, 1, 0, 1, 1, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1,
    0, 0, 1, 0, 1, 1, 0, 1, 0, 1, 0, 0, 0, 1, 0, 1, 0, 1, 1, 1, 0, 1, 1, 0, 0, 0, 0, 1, 1, 0, 1, 1,
};

// The 142 fixed bits, most significant bit first, padded with two zeros
const uint8_t kDummyHex[18] = {0xFB, 0x76, 0x0A, 0x4E, 0x09, 0x10, 0x1F, 0x1C, 0x5C,
                               0x5C, 0x57, 0x4A, 0x33, 0x39, 0xE9, 0xF1, 0x2F, 0xA8};

Burst make_dummy()
{
    Burst burst{};
    for (int i = 0; i < 142; ++i)
        burst[kTailBits + i] = (kDummyHex[i / 8] >> (7 - i % 8)) & 1;
    return burst;
}

}  // namespace

const std::array<uint8_t, 26>& training_sequence(int tsc)
{
    if (tsc < 0 || tsc > 7)
        throw std::out_of_range("training sequence code must be 0..7");
    return kTrainingSequences[tsc];
}

const std::array<uint8_t, 64>& sch_training_sequence()
{
    return kSchTraining;
}

const Burst& fcch_burst()
{
    static const Burst burst{};
    return burst;
}

const Burst& dummy_burst()
{
    static const Burst burst = make_dummy();
    return burst;
}

Burst normal_burst(const uint8_t* payload116, int tsc)
{
    const auto& training = training_sequence(tsc);
    Burst burst{};
    for (int i = 0; i < 58; ++i) {
        burst[3 + i] = payload116[i];
        burst[87 + i] = payload116[58 + i];
    }
    for (int i = 0; i < 26; ++i)
        burst[kNormalTrainingStart + i] = training[i];
    return burst;
}

Burst sch_burst(const uint8_t* coded78)
{
    Burst burst{};
    for (int i = 0; i < 39; ++i) {
        burst[3 + i] = coded78[i];
        burst[106 + i] = coded78[39 + i];
    }
    for (int i = 0; i < 64; ++i)
        burst[kSchTrainingStart + i] = kSchTraining[i];
    return burst;
}

std::array<uint8_t, kNormalPayloadBits> normal_payload(const Burst& burst)
{
    std::array<uint8_t, kNormalPayloadBits> payload{};
    for (int i = 0; i < 58; ++i) {
        payload[i] = burst[3 + i];
        payload[58 + i] = burst[87 + i];
    }
    return payload;
}

}  // namespace akebia::gsm
