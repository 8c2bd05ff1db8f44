#include "gsm_coding.h"

#include <limits>
#include <vector>

#include "gsm_timing.h"

namespace akebia::gsm {

namespace {

// Remainder of d(D) D^L divided by g(D), inverted, highest power first.
// low_terms holds g(D) without its D^L term.
template <int L>
std::array<uint8_t, L> inverted_parity(const uint8_t* data, size_t count, uint64_t low_terms)
{
    const uint64_t top = uint64_t(1) << (L - 1);
    const uint64_t mask = (top << 1) - 1;
    uint64_t reg = 0;
    for (size_t i = 0; i < count; ++i) {
        bool feedback = ((reg & top) != 0) != (data[i] != 0);
        reg = (reg << 1) & mask;
        if (feedback)
            reg ^= low_terms;
    }
    std::array<uint8_t, L> parity{};
    for (int i = 0; i < L; ++i)
        parity[i] = ((reg >> (L - 1 - i)) & 1) ^ 1;
    return parity;
}

// g(D) = D^10 + D^8 + D^6 + D^5 + D^4 + D^2 + 1
constexpr uint64_t kSchPolynomial = 0x175;

// g(D) = (D^23 + 1)(D^17 + D^3 + 1) = D^40 + D^26 + D^23 + D^17 + D^3 + 1
constexpr uint64_t kFirePolynomial = (uint64_t(1) << 26) | (uint64_t(1) << 23) | (uint64_t(1) << 17) |
                                     (uint64_t(1) << 3) | 1;

// State holds u(k-1) in bit 0 up to u(k-4) in bit 3
inline void encoder_outputs(int state, int bit, int& c0, int& c1)
{
    int u1 = state & 1, u3 = (state >> 2) & 1, u4 = (state >> 3) & 1;
    c0 = bit ^ u3 ^ u4;
    c1 = bit ^ u1 ^ u3 ^ u4;
}

}  // namespace

std::array<uint8_t, 10> sch_parity(const uint8_t* info25)
{
    return inverted_parity<10>(info25, 25, kSchPolynomial);
}

std::array<uint8_t, 40> fire_parity(const uint8_t* data184)
{
    return inverted_parity<40>(data184, 184, kFirePolynomial);
}

void conv_encode(const uint8_t* input, size_t count, uint8_t* coded)
{
    int state = 0;
    for (size_t k = 0; k < count; ++k) {
        int c0, c1;
        int bit = input[k] & 1;
        encoder_outputs(state, bit, c0, c1);
        coded[2 * k] = static_cast<uint8_t>(c0);
        coded[2 * k + 1] = static_cast<uint8_t>(c1);
        state = ((state << 1) | bit) & 15;
    }
}

int viterbi_decode(const float* soft, size_t count, uint8_t* output)
{
    constexpr float kUnreachable = -std::numeric_limits<float>::infinity();
    float metric[16], next[16];
    for (int s = 0; s < 16; ++s)
        metric[s] = s == 0 ? 0.0f : kUnreachable;

    // decision[k][s] is the input bit u(k-4) dropped on entering s, which picks the predecessor
    std::vector<uint16_t> decisions(count);

    for (size_t k = 0; k < count; ++k) {
        float r0 = soft[2 * k], r1 = soft[2 * k + 1];
        uint16_t chosen = 0;
        for (int s = 0; s < 16; ++s) {
            int bit = s & 1;
            int best_from = -1;
            float best = kUnreachable;
            for (int dropped = 0; dropped < 2; ++dropped) {
                int from = (s >> 1) | (dropped << 3);
                if (metric[from] == kUnreachable)
                    continue;
                int c0, c1;
                encoder_outputs(from, bit, c0, c1);
                float value = metric[from] + (c0 ? -r0 : r0) + (c1 ? -r1 : r1);
                if (best_from < 0 || value > best) {
                    best = value;
                    best_from = dropped;
                }
            }
            next[s] = best;
            if (best_from == 1)
                chosen |= uint16_t(1) << s;
        }
        for (int s = 0; s < 16; ++s)
            metric[s] = next[s];
        decisions[k] = chosen;
    }

    // Tail forces the zero state
    int state = 0;
    for (size_t k = count; k-- > 0;) {
        output[k] = static_cast<uint8_t>(state & 1);
        int dropped = (decisions[k] >> state) & 1;
        state = (state >> 1) | (dropped << 3);
    }

    std::vector<uint8_t> recoded(2 * count);
    conv_encode(output, count, recoded.data());
    int disagreements = 0;
    for (size_t i = 0; i < 2 * count; ++i) {
        uint8_t hard = soft[i] < 0.0f ? 1 : 0;
        if (soft[i] != 0.0f && hard != recoded[i])
            ++disagreements;
    }
    return disagreements;
}

uint32_t SchInfo::frame_number() const
{
    return frame_number_from_sch(t1, t2, t3_prime);
}

SchInfo sch_info(int bsic, uint32_t fn)
{
    FrameTime time = split_frame_number(fn);
    SchInfo info;
    info.bsic = bsic & 63;
    info.t1 = time.t1;
    info.t2 = time.t2;
    info.t3_prime = time.t3 == 0 ? 0 : (time.t3 - 1) / 10;
    return info;
}

// Octets of TS 44.018 figure 9.1.30.1, sent bit 1 first:
//   octet 1: BSIC (bits 8..3), T1 bits 10..9 (bits 2..1)
//   octet 2: T1 bits 8..1
//   octet 3: T1 bit 0 (bit 8), T2 (bits 7..3), T3' bits 2..1 (bits 2..1)
//   octet 4: T3' bit 0 (bit 1)
std::array<uint8_t, 25> sch_info_bits(const SchInfo& info)
{
    uint8_t octets[4];
    octets[0] = static_cast<uint8_t>(((info.bsic & 0x3f) << 2) | ((info.t1 >> 9) & 3));
    octets[1] = static_cast<uint8_t>((info.t1 >> 1) & 0xff);
    octets[2] = static_cast<uint8_t>(((info.t1 & 1) << 7) | ((info.t2 & 0x1f) << 2) | ((info.t3_prime >> 1) & 3));
    octets[3] = static_cast<uint8_t>(info.t3_prime & 1);
    std::array<uint8_t, 25> bits{};
    for (int k = 0; k < 25; ++k)
        bits[k] = (octets[k / 8] >> (k % 8)) & 1;
    return bits;
}

SchInfo sch_info_from_bits(const uint8_t* info25)
{
    uint8_t octets[4] = {0, 0, 0, 0};
    for (int k = 0; k < 25; ++k)
        octets[k / 8] |= static_cast<uint8_t>((info25[k] & 1) << (k % 8));
    SchInfo info;
    info.bsic = octets[0] >> 2;
    info.t1 = (uint32_t(octets[0] & 3) << 9) | (uint32_t(octets[1]) << 1) | (octets[2] >> 7);
    info.t2 = (octets[2] >> 2) & 0x1f;
    info.t3_prime = (uint32_t(octets[2] & 3) << 1) | (octets[3] & 1);
    return info;
}

std::array<uint8_t, 78> sch_encode(const SchInfo& info)
{
    std::array<uint8_t, 25> bits = sch_info_bits(info);
    std::array<uint8_t, 10> parity = sch_parity(bits.data());
    uint8_t u[39] = {};
    for (int k = 0; k < 25; ++k)
        u[k] = bits[k];
    for (int k = 0; k < 10; ++k)
        u[25 + k] = parity[k];
    std::array<uint8_t, 78> coded{};
    conv_encode(u, 39, coded.data());
    return coded;
}

SchDecodeResult sch_decode(const float* soft78)
{
    uint8_t u[39];
    SchDecodeResult result;
    result.corrected = viterbi_decode(soft78, 39, u);
    std::array<uint8_t, 10> parity = sch_parity(u);
    result.ok = true;
    for (int k = 0; k < 10; ++k)
        result.ok = result.ok && parity[k] == u[25 + k];
    result.info = sch_info_from_bits(u);
    return result;
}

std::array<uint8_t, 184> message_bits(const Message& message)
{
    std::array<uint8_t, 184> bits{};
    for (int k = 0; k < 184; ++k)
        bits[k] = (message[k / 8] >> (k % 8)) & 1;
    return bits;
}

Message message_from_bits(const uint8_t* data184)
{
    Message message{};
    for (int k = 0; k < 184; ++k)
        message[k / 8] |= static_cast<uint8_t>((data184[k] & 1) << (k % 8));
    return message;
}

std::array<uint8_t, 456> xcch_encode(const Message& message)
{
    std::array<uint8_t, 184> data = message_bits(message);
    std::array<uint8_t, 40> parity = fire_parity(data.data());
    uint8_t u[228] = {};
    for (int k = 0; k < 184; ++k)
        u[k] = data[k];
    for (int k = 0; k < 40; ++k)
        u[184 + k] = parity[k];
    std::array<uint8_t, 456> coded{};
    conv_encode(u, 228, coded.data());
    return coded;
}

// Bit c(k) goes to burst k mod 4, position j = 2((49k) mod 57) + ((k mod 8) div 4);
// positions 0..56 fill e(0..56) and 57..113 fill e(59..115)
static inline void interleave_position(int k, int& burst, int& index)
{
    burst = k % 4;
    int j = 2 * ((49 * k) % 57) + ((k % 8) / 4);
    index = j < 57 ? j : j + 2;
}

BurstPayloads xcch_interleave(const std::array<uint8_t, 456>& coded)
{
    BurstPayloads bursts{};
    for (int k = 0; k < 456; ++k) {
        int burst, index;
        interleave_position(k, burst, index);
        bursts[burst][index] = coded[k];
    }
    for (auto& burst : bursts) {
        burst[57] = 1;
        burst[58] = 1;
    }
    return bursts;
}

BurstPayloads xcch_encode_bursts(const Message& message)
{
    return xcch_interleave(xcch_encode(message));
}

std::array<float, 456> xcch_deinterleave(const float (&soft)[4][116])
{
    std::array<float, 456> coded{};
    for (int k = 0; k < 456; ++k) {
        int burst, index;
        interleave_position(k, burst, index);
        coded[k] = soft[burst][index];
    }
    return coded;
}

XcchDecodeResult xcch_decode(const float (&soft)[4][116])
{
    std::array<float, 456> coded = xcch_deinterleave(soft);
    uint8_t u[228];
    XcchDecodeResult result;
    result.corrected = viterbi_decode(coded.data(), 228, u);
    std::array<uint8_t, 40> parity = fire_parity(u);
    result.ok = true;
    for (int k = 0; k < 40; ++k)
        result.ok = result.ok && parity[k] == u[184 + k];
    result.message = message_from_bits(u);
    return result;
}

void hard_to_soft(const uint8_t* bits, size_t count, float* soft, float magnitude)
{
    for (size_t i = 0; i < count; ++i)
        soft[i] = bits[i] ? -magnitude : magnitude;
}

}  // namespace akebia::gsm
