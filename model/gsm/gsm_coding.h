// Channel coding of the SCH and of BCCH/CCCH blocks (3GPP TS 45.003)
//
// Hard bits are uint8_t 0 or 1. Soft bits are float with the NRZ sign of
// TS 45.004 (bit 0 sends +1): a positive value favours 0, a negative value
// favours 1, the magnitude is the confidence and 0 is an erasure.
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>

namespace akebia::gsm {

// 23-octet layer 2 block of a BCCH or CCCH message
using Message = std::array<uint8_t, 23>;

// Parity (TS 45.003 clauses 4.7 and 4.1.2), p(0) first, already inverted
std::array<uint8_t, 10> sch_parity(const uint8_t* info25);
std::array<uint8_t, 40> fire_parity(const uint8_t* data184);

// Rate 1/2, K = 5 code, G0 = 1 + D3 + D4, G1 = 1 + D + D3 + D4 (TS 45.003 clause 4.1.3).
// The encoder starts in the zero state. coded holds 2 * count bits, c(2k) from G0.
void conv_encode(const uint8_t* input, size_t count, uint8_t* coded);

// Maximum-likelihood decode of 2 * count soft bits whose last 4 input bits are the zero tail.
// Writes count bits (tail included) and returns the number of coded bits whose hard
// decision disagrees with the re-encoded path.
int viterbi_decode(const float* soft, size_t count, uint8_t* output);

// SCH information bits (TS 45.003 clause 4.7, field order of TS 44.018 clause 9.1.30,
// octets sent bit 1 first). BSIC = NCC * 8 + BCC.
struct SchInfo {
    int bsic = 0;
    uint32_t t1 = 0;
    uint32_t t2 = 0;
    uint32_t t3_prime = 0;

    uint32_t frame_number() const;
};

SchInfo sch_info(int bsic, uint32_t fn);
std::array<uint8_t, 25> sch_info_bits(const SchInfo& info);
SchInfo sch_info_from_bits(const uint8_t* info25);

// 25 information bits to 78 coded bits
std::array<uint8_t, 78> sch_encode(const SchInfo& info);

struct SchDecodeResult {
    bool ok = false;      // parity matched
    SchInfo info;
    int corrected = 0;    // coded bits that disagreed with the decoded path
};

SchDecodeResult sch_decode(const float* soft78);

// Message octets to the 184 data bits d(k), octet m bit n (n = 1 is the LSB) at k = 8m + n - 1
std::array<uint8_t, 184> message_bits(const Message& message);
Message message_from_bits(const uint8_t* data184);

// Block coding (TS 45.003 clause 4.1): 184 data, 40 fire parity, 4 tail, 456 coded bits
std::array<uint8_t, 456> xcch_encode(const Message& message);

// Block-diagonal interleaving onto 4 bursts (TS 45.003 clauses 4.1.4 and 4.1.5).
// Each burst has 116 payload bits for normal_burst, with both stealing flags set to 1.
using BurstPayloads = std::array<std::array<uint8_t, 116>, 4>;
BurstPayloads xcch_interleave(const std::array<uint8_t, 456>& coded);
BurstPayloads xcch_encode_bursts(const Message& message);

// Inverse mapping of soft payloads (4 x 116) to the 456 coded soft bits
std::array<float, 456> xcch_deinterleave(const float (&soft)[4][116]);

struct XcchDecodeResult {
    bool ok = false;      // fire code matched
    Message message{};
    int corrected = 0;
};

XcchDecodeResult xcch_decode(const float (&soft)[4][116]);

// Hard bits as full-confidence soft bits
void hard_to_soft(const uint8_t* bits, size_t count, float* soft, float magnitude = 1.0f);

}  // namespace akebia::gsm
